#!/usr/bin/env python3
# ============================================================================
# throughput.py : cycle model of the queue, grant loop, tracker and fetch
# ============================================================================

import argparse
import dataclasses
import sys
from collections import deque
from dataclasses import dataclass

import rroi_model as model
import workload

SLOTS          = 8
BANKS          = 8
ENTRIES        = 12
BATCH          = 4
PATIENCE       = 8
BEATS          = 64
FILL_DEPTH     = 4
URGENT_AGE     = 8
MEMORY_LATENCY = 100
ADDRESS_STAGES = 5
SETUP_FIRST    = 8
SETUP_INTERVAL = 2
OUTPUT_DELAY   = 9
LAST_BIN       = model.BINS - 1
SAMPLES        = 4 * model.BINS
TARGET         = 1.6
WRITES_A_TILE  = 256


# ---------------------------------------------------------------- policy

@dataclass(frozen=True)
class Policy:
    name:         str  = "rtl08"
    batch_limit:  int  = BATCH
    group_ahead:  bool = False
    batch_ahead:  bool = False
    queued_last:  bool = False
    one_later:    bool = False
    later_guard:  bool = False
    fill_depth:   int  = FILL_DEPTH
    resident:     bool = False
    three_windows: bool = False


RTL08 = Policy()
RTL11 = Policy("rtl11", three_windows=True)
POLICIES = {"rtl08": RTL08, "rtl11": RTL11}

# Candidate tracker and queue changes on the tracker of run 08, alone and
# together. Every variant that fetches beyond the next pass commits the next
# batch and guards the room of the current reach and the next pass.
VARIANTS = (
    RTL08,
    Policy("group", group_ahead=True, later_guard=True),
    Policy("batch", batch_ahead=True, later_guard=True),
    Policy("queued", queued_last=True),
    Policy("batch6", batch_limit=6),
    Policy("grp+bat", group_ahead=True, batch_ahead=True, one_later=True, later_guard=True),
    Policy("two later", group_ahead=True, batch_ahead=True, later_guard=True),
    Policy("gb+queued", group_ahead=True, batch_ahead=True, one_later=True, later_guard=True, queued_last=True),
    Policy("gb,batch6", group_ahead=True, batch_ahead=True, one_later=True, later_guard=True, batch_limit=6),
    Policy("fill2", fill_depth=2),
    Policy("gb,fill2", group_ahead=True, batch_ahead=True, one_later=True, later_guard=True, fill_depth=2),
)

RECOMMENDED = VARIANTS[5]


# ---------------------------------------------------------------- quads

class Quad:
    __slots__ = ("in_map", "tile_x", "tile_y", "spill_x", "spill_y", "uses", "reads", "tiles")

    def __init__(self, sample, width, height):
        self.in_map  = sample.inside
        self.tile_x  = sample.x >> 4
        self.tile_y  = sample.y >> 4
        self.spill_x = (sample.x & 15) == 15 and sample.x + 1 < width
        self.spill_y = (sample.y & 15) == 15 and sample.y + 1 < height

        # bank and word of each pixel read; word bits 4:2 of x and 4:1 of y
        self.reads = []
        self.uses  = 0
        tiles = set()
        for x, y in model.sample_pixels(sample):
            bank = model.pixel_bank(x, y)
            self.reads.append((bank, (x >> 2) & 7, (y >> 1) & 15))
            self.uses |= 1 << bank
            tiles.add((x >> 4, y >> 4))
        self.tiles = tuple(sorted(tiles))

    def fits(self, origin_x, origin_y):
        if not self.in_map:
            return True
        fit_x = self.tile_x == origin_x or (self.tile_x == origin_x + 1 and not self.spill_x)
        fit_y = self.tile_y == origin_y or (self.tile_y == origin_y + 1 and not self.spill_y)
        return fit_x and fit_y


def conflict(first, second):
    if not first.uses & second.uses:
        return False
    for bank, word_x, word_y in first.reads:
        for other_bank, other_x, other_y in second.reads:
            if bank == other_bank and (word_x != other_x or word_y != other_y):
                return True
    return False


class Plan:
    def __init__(self, roi, width, height):
        steps = model.setup(roi)
        corners = [model.sample_point(steps, i, j) for i in (0, 13) for j in (0, 13)]

        self.wx = min(x for x, _ in corners) >> 20
        self.wy = min(y for _, y in corners) >> 20
        last_x = (max(x for x, _ in corners) + 65536) >> 20
        last_y = (max(y for _, y in corners) + 65536) >> 20
        self.span_x = min(3, last_x - self.wx)
        self.span_y = min(3, last_y - self.wy)
        self.key = model.window_key((self.wx, self.wy))

        self.quads = [Quad(sample, width, height) for sample in model.pass_samples(roi, width, height)]
        self.conflicts = {}

    def conflict(self, first, second):
        pair = (first, second) if first < second else (second, first)
        known = self.conflicts.get(pair)
        if known is None:
            known = conflict(self.quads[first], self.quads[second])
            self.conflicts[pair] = known
        return known


def ones(value):
    return bin(value).count("1")


# ---------------------------------------------------------------- engine

class Engine:
    def __init__(self, case, policy=RTL08, trace=False):
        self.policy  = policy
        self.trace   = trace
        self.plans   = [Plan(roi, case.width, case.height) for roi in case.rois]
        self.tiles_x = model.tiles_across(case.width)
        self.tiles_y = model.tiles_across(case.height)
        self.groups  = case.groups
        self.passes  = len(self.plans) * case.groups

        # queue entries: ROI index, arrival number, batch and done flags, pass count
        self.entry_roi     = [None] * ENTRIES
        self.entry_arrival = [0] * ENTRIES
        self.entry_batch   = [False] * ENTRIES
        self.entry_done    = [False] * ENTRIES
        self.entry_passed  = [0] * ENTRIES
        self.arrivals      = 0
        self.choice_due    = None
        self.choice_result = None
        self.last_known    = False
        self.last_window   = (0, 0)
        self.last_key      = 0
        self.group         = 0
        self.next_valid    = False
        self.next_wide_x   = False
        self.next_wide_y   = False
        self.pass_valid    = False
        self.pass_roi      = None
        self.pass_group    = 0
        self.batch_sizes   = []
        self.ahead_due     = None
        self.ahead_result  = None
        self.committed     = None

        # sampler
        self.running       = False
        self.walk_active   = False
        self.walk_bin      = 0
        self.point_valid   = False
        self.point_bin     = 0
        self.stage_valid   = False
        self.stage_bin     = 0
        self.first_bin     = 0
        self.second_bin    = 0
        self.pending       = [False] * 8
        self.run_roi       = None
        self.request_valid = False
        self.request       = (0, 0, 0)
        self.recompute     = False
        self.window_match  = False

        # tracker
        self.slot_state    = ["free"] * SLOTS
        self.slot_tag      = [None] * SLOTS
        self.recency       = list(range(SLOTS))
        self.current       = None
        self.ahead         = None
        self.inputs_moved  = True
        self.wanted_any    = False
        self.wanted_tile   = None
        self.wanted_pinned = 0
        self.wanted_window = 0
        self.wanted_kept   = 0
        self.wanted_current = False
        self.wanted_level  = 0
        self.wanted_protected = [0, 0]
        self.wanted_queued = 0
        self.ahead_room    = False
        self.later_room    = False
        self.settling      = True
        self.fetch_valid   = False
        self.fetch_slot    = 0
        self.fetch_tile    = None
        self.win_valid     = False
        self.win           = (0, 0, 0)
        self.win_ready     = [False] * 4

        # fetch: address stages, read address slice, bursts, read slice, buffers
        self.stages        = [None] * ADDRESS_STAGES
        self.address       = None
        self.bursts        = deque()
        self.rready        = False
        self.beat          = None
        self.beat_count    = [0] * SLOTS
        self.buffers       = [deque() for _ in range(BANKS)]
        self.age           = [0] * BANKS
        self.urgent        = [False] * BANKS
        self.received      = 0
        self.fill_done     = None

        # figures
        self.now           = 1
        self.handed        = 0
        self.fetches       = 0
        self.fetched       = set()
        self.moves         = 0
        self.reads         = 0
        self.last_grant    = 0
        self.counts        = dict.fromkeys(("pair", "single", "single_conflict", "between", "sampler",
                                            "window", "tile", "fill", "output"), 0)

    # ------------------------------------------------------------ queue

    def entry_window(self, index):
        plan = self.plans[self.entry_roi[index]]
        return plan.wx, plan.wy

    def choose(self, excluded=(), last_window=None, last_key=None):
        candidates = [n for n in range(ENTRIES) if self.entry_roi[n] is not None and n not in excluded]
        if last_window is None:
            last_known, last_window, last_key = self.last_known, self.last_window, self.last_key
        else:
            last_known = True

        def rank(n):
            if self.entry_passed[n] >= PATIENCE:
                return (0,)
            plan = self.plans[self.entry_roi[n]]
            same = last_known and (plan.wx, plan.wy) == last_window
            return (1, not same, plan.key < last_key, plan.key)

        least = min(rank(n) for n in candidates)
        leader = min((n for n in candidates if rank(n) == least), key=lambda n: self.entry_arrival[n])
        window = self.entry_window(leader)
        plan = self.plans[self.entry_roi[leader]]
        return window, plan.key

    def members(self, window):
        same = sorted((n for n in range(ENTRIES)
                       if self.entry_roi[n] is not None and self.entry_window(n) == window),
                      key=lambda n: self.entry_arrival[n])
        return same[:self.policy.batch_limit]

    def queue_step(self, pass_ready):
        now = self.now
        valid = [roi is not None for roi in self.entry_roi]
        batch_running = any(self.entry_batch)

        # batch choice: five registered stages, decided on the entries at its start
        choice_start = not batch_running and self.choice_due is None and any(valid)
        batch_start = self.choice_due == now

        if batch_start:
            members, window, key = self.choice_result
            members = [n for n in members if self.entry_roi[n] is not None]
            pending = [n in members for n in range(ENTRIES)]
            group_now = 0
        else:
            pending = [self.entry_batch[n] and not self.entry_done[n] for n in range(ENTRIES)]
            group_now = self.group

        load = any(pending) and (not self.pass_valid or pass_ready)
        pick = None
        if any(pending):
            pick = min((n for n in range(ENTRIES) if pending[n]), key=lambda n: self.entry_arrival[n])
        group_end = load and not any(pending[n] for n in range(ENTRIES) if n != pick)
        last_group = group_now == self.groups - 1
        leaving = pick if load and last_group else None

        # setup hands over the next ROI into the lowest free entry
        write = None
        if not all(valid) and self.arrivals < len(self.plans) \
                and now >= SETUP_FIRST + SETUP_INTERVAL * self.arrivals:
            write = valid.index(False)

        # register updates
        if choice_start:
            self.choice_due = now + 5
            if self.committed is not None:
                window, key, _ = self.committed
                self.committed = None
            else:
                window, key = self.choose()
            self.choice_result = (self.members(window), window, key)

        # next batch committed while the current one runs: its window is
        # fetched ahead, so later ROIs of the current window wait for it
        if self.policy.batch_ahead:
            if self.ahead_due == now:
                window, key = self.ahead_result
                self.committed = (window, key, self.need_of(self.members(window)))
                self.ahead_due = None
            others = [n for n in range(ENTRIES) if valid[n] and not self.entry_batch[n]]
            due = self.group == self.groups - 1
            if batch_running and due and others and self.committed is None and self.ahead_due is None \
                    and not batch_start:
                self.ahead_due = now + 5
                self.ahead_result = self.choose(excluded=[n for n in range(ENTRIES) if self.entry_batch[n]],
                                                last_window=self.last_window, last_key=self.last_key)
        if batch_start:
            self.choice_due = None
            members = self.choice_result[0]
            self.batch_sizes.append(len(members))
            for n in range(ENTRIES):
                if valid[n] and n not in members and self.entry_passed[n] < PATIENCE:
                    self.entry_passed[n] += 1
            self.last_known = True
            self.last_window = self.choice_result[1]
            self.last_key = self.choice_result[2]
            batch_base = [n in members for n in range(ENTRIES)]
            done_base = [False] * ENTRIES
        else:
            batch_base = self.entry_batch
            done_base = self.entry_done

        batch_next = [batch_base[n] and n != leaving for n in range(ENTRIES)]
        if group_end:
            done_next = [False] * ENTRIES
        else:
            done_next = [done_base[n] or (load and n == pick) for n in range(ENTRIES)]

        if load:
            self.pass_valid = True
            self.pass_roi = self.entry_roi[pick]
            self.pass_group = group_now
            self.handed += 1
        elif pass_ready:
            self.pass_valid = False

        if group_end:
            self.group = 0 if last_group else group_now + 1
        else:
            self.group = group_now

        waiting = [n for n in range(ENTRIES) if batch_next[n] and not done_next[n]]
        self.next_valid = bool(waiting)
        self.next_wide_x = any(self.plans[self.entry_roi[n]].span_x for n in waiting)
        self.next_wide_y = any(self.plans[self.entry_roi[n]].span_y for n in waiting)

        if leaving is not None:
            self.entry_roi[leaving] = None
        if write is not None:
            self.entry_roi[write] = self.arrivals
            self.entry_arrival[write] = self.arrivals
            self.entry_passed[write] = 0
            self.arrivals += 1

        self.entry_batch = batch_next
        self.entry_done = done_next

    def need_of(self, entries):
        wide_x = any(self.plans[self.entry_roi[n]].span_x for n in entries)
        wide_y = any(self.plans[self.entry_roi[n]].span_y for n in entries)
        return 1 | (2 if wide_x else 0) | (4 if wide_y else 0) | (8 if wide_x and wide_y else 0)

    def next_window(self):
        # look-ahead of the next pass: the batch window and the group register
        need = 1 | (2 if self.next_wide_x else 0) | (4 if self.next_wide_y else 0) \
            | (8 if self.next_wide_x and self.next_wide_y else 0)
        return self.next_valid, self.last_window[0], self.last_window[1], self.group, need

    def later_windows(self):
        # next group of the running batch, then the committed next batch
        levels = []
        batch = [n for n in range(ENTRIES) if self.entry_batch[n]]
        wide = any(max(self.plans[self.entry_roi[n]].span_x, self.plans[self.entry_roi[n]].span_y) > 1
                   for n in batch)
        if self.policy.later_guard and wide:
            return [(False, 0, 0, 0, 0), (False, 0, 0, 0, 0)]
        if self.policy.group_ahead and batch and self.group + 1 < self.groups:
            levels.append((True, self.last_window[0], self.last_window[1], self.group + 1, self.need_of(batch)))
        else:
            levels.append((False, 0, 0, 0, 0))
        if self.policy.batch_ahead and self.committed is not None:
            window, _, need = self.committed
            levels.append((True, window[0], window[1], 0, need))
        else:
            levels.append((False, 0, 0, 0, 0))

        # one window beyond the next pass: the next group, else the next batch
        if self.policy.one_later:
            levels = [levels[0] if levels[0][0] else levels[1], (False, 0, 0, 0, 0)]
        return levels

    # ------------------------------------------------------------ tracker

    def in_map(self, tile_x, tile_y):
        return 0 <= tile_x < self.tiles_x and 0 <= tile_y < self.tiles_y

    def slot_of(self, tile):
        for slot in range(SLOTS):
            if self.slot_state[slot] != "free" and self.slot_tag[slot] == tile:
                return slot
        return None

    def tracker_tiles(self):
        # tiles 0 to 3 of the requested window, 4 to 7 of the next pass
        tiles = []
        current = self.current
        if current is not None and current[0]:
            _, x, y, group, reach_x, reach_y, span_x, span_y = current
            for quadrant in range(4):
                dx = quadrant & 1
                dy = quadrant >> 1
                column = span_x == 3 or x + dx - reach_x <= span_x
                row = span_y == 3 or y + dy - reach_y <= span_y
                tiles.append(((group, x + dx, y + dy), column and row))
        else:
            tiles += [(None, False)] * 4

        for level in (self.ahead or [(False, 0, 0, 0, 0)] * 3):
            valid, x, y, group, need = level
            for quadrant in range(4):
                if valid:
                    tiles.append(((group, x + (quadrant & 1), y + (quadrant >> 1)), bool(need >> quadrant & 1)))
                else:
                    tiles.append((None, False))
        return tiles

    def tracker_step(self, fetch_ready):
        tiles = self.tracker_tiles()

        match = []
        missing = []
        for tile, wanted in tiles:
            inside = tile is not None and self.in_map(tile[1], tile[2])
            slot = self.slot_of(tile) if inside else None
            match.append(slot)
            missing.append(wanted and inside and slot is None)

        # slots of the current reach, kept from look-ahead fetches
        kept = 0
        current = self.current
        if current is not None and current[0]:
            _, x, y, group, reach_x, reach_y, span_x, span_y = current
            for slot in range(SLOTS):
                if self.slot_state[slot] == "free":
                    continue
                tag_group, tag_x, tag_y = self.slot_tag[slot]
                column = tag_x >= reach_x and (span_x == 3 or tag_x - reach_x <= span_x)
                row = tag_y >= reach_y and (span_y == 3 or tag_y - reach_y <= span_y)
                if tag_group == group and column and row:
                    kept |= 1 << slot

        # tiles 0 to 3 are the requested window, 4 to 7 the next pass, 8 to 11
        # the next group and 12 to 15 the next batch, fetched in that order
        fetchable = [missing[n] and (n < 4 or self.ahead_room) and (n < 8 or self.later_room)
                     for n in range(len(tiles))]
        chosen = fetchable.index(True) if any(fetchable) else None

        pinned_window = 0
        pinned = 0
        protected = [0, 0]
        for n, (tile, wanted) in enumerate(tiles):
            if wanted and match[n] is not None:
                if n < 8:
                    pinned |= 1 << match[n]
                else:
                    protected[(n >> 2) - 2] |= 1 << match[n]
                if n < 4:
                    pinned_window |= 1 << match[n]

        # victim from the registered choice and the live slot states
        occupied = sum(1 << slot for slot in range(SLOTS) if self.slot_state[slot] != "free")
        ready = sum(1 << slot for slot in range(SLOTS) if self.slot_state[slot] == "ready")
        free = ~occupied & 0xFF
        spare = ready & ~self.wanted_pinned & ~self.wanted_kept
        ahead_only = ready & ~self.wanted_window & ~self.wanted_kept
        replaceable = free | spare | (ready & ~self.wanted_window if self.wanted_current else 0)
        group_tiles, batch_tiles = self.wanted_protected
        unneeded = spare & ~group_tiles & ~batch_tiles

        # a fetch may take the tiles of later levels only, the latest first
        if self.wanted_level == 0:
            classes = [unneeded, spare & ~group_tiles, spare, ahead_only, replaceable]
        elif self.wanted_level == 1:
            classes = [unneeded, spare & ~group_tiles, spare]
        elif self.wanted_level == 2:
            classes = [unneeded, spare & ~group_tiles]
        else:
            classes = [unneeded]
        candidates = next((mask for mask in classes if mask), 0)

        victim = None
        if free:
            victim = (free & -free).bit_length() - 1
        elif candidates:
            unqueued = candidates & ~self.wanted_queued
            if unqueued:
                candidates = unqueued
            victim = next(slot for slot in self.recency if candidates >> slot & 1)

        launch = self.wanted_any and not self.settling and not self.inputs_moved \
            and not self.fetch_valid and (free | candidates) != 0 and not self.policy.resident

        # window entries for the grant loop
        win_ready = [False] * 4
        for quadrant in range(4):
            tile = tiles[quadrant][0]
            inside = tile is not None and self.in_map(tile[1], tile[2])
            slot = match[quadrant]
            win_ready[quadrant] = not inside or (slot is not None and self.slot_state[slot] == "ready") \
                or self.policy.resident

        # room for the next pass
        span_x = current[6] if current is not None else 0
        span_y = current[7] if current is not None else 0
        reach_tiles = (span_x + 1) * (span_y + 1)
        covered = ones(self.wanted_kept) + ones(free | (ready & ~self.wanted_pinned & ~self.wanted_kept))

        # register updates
        fetch_fire = self.fetch_valid and fetch_ready
        request = None
        if fetch_fire:
            request = (self.fetch_slot, self.fetch_tile)

        if launch:
            self.fetch_valid = True
            self.fetch_slot = victim
            self.fetch_tile = self.wanted_tile
            self.slot_state[victim] = "filling"
            self.slot_tag[victim] = self.wanted_tile
            self.fetches += 1
            self.fetched.add(self.wanted_tile)
            if self.trace:
                print("TR %d fetch g%d %d,%d slot %d" % (self.now, self.wanted_tile[0], self.wanted_tile[1],
                                                           self.wanted_tile[2], victim))
        elif fetch_fire:
            self.fetch_valid = False

        if self.fill_done is not None:
            self.slot_state[self.fill_done] = "ready"

        touched = [slot for slot in self.recency if self.wanted_pinned >> slot & 1]
        self.recency = [slot for slot in self.recency if not self.wanted_pinned >> slot & 1] + touched

        self.settling = launch
        self.ahead_room = covered > reach_tiles

        # Later windows leave room for the whole reach of the current pass
        # and the tiles the next pass still lacks, so a filling slot is never
        # the only place left for either.
        if self.policy.later_guard:
            narrow = span_x <= 1 and span_y <= 1
            lacking = reach_tiles - ones(self.wanted_kept) + sum(missing[4:8])
            self.later_room = narrow and ones(free | (ready & ~self.wanted_pinned & ~self.wanted_kept)) > lacking
        else:
            self.later_room = True
        self.wanted_any = any(fetchable)
        self.wanted_tile = tiles[chosen][0] if chosen is not None else None
        self.wanted_pinned = pinned
        self.wanted_window = pinned_window
        self.wanted_kept = kept
        self.wanted_current = any(missing[:4])
        self.wanted_level = chosen >> 2 if chosen is not None else 0
        self.wanted_protected = protected
        self.wanted_queued = self.queued_tiles() if self.policy.queued_last else 0

        self.win_valid = current is not None and current[0]
        self.win = (current[1], current[2], current[3]) if current is not None else (0, 0, 0)
        self.win_ready = win_ready
        return request

    def queued_tiles(self):
        # slots whose tile some queued ROI still needs
        mask = 0
        for slot in range(SLOTS):
            if self.slot_state[slot] == "free":
                continue
            group, tile_x, tile_y = self.slot_tag[slot]
            for n in range(ENTRIES):
                if self.entry_roi[n] is None:
                    continue
                if self.entry_batch[n] and group < self.group:
                    continue
                plan = self.plans[self.entry_roi[n]]
                if plan.wx <= tile_x <= plan.wx + 1 and plan.wy <= tile_y <= plan.wy + 1:
                    mask |= 1 << slot
                    break
        return mask

    def tracker_inputs(self):
        # registered copies of the sampler's request and the queue's look-ahead
        plan = self.plans[self.run_roi] if self.run_roi is not None else None
        if plan is not None:
            current = (self.request_valid, self.request[0], self.request[1], self.request[2],
                       plan.wx, plan.wy, plan.span_x, plan.span_y)
        else:
            current = (False, 0, 0, 0, 0, 0, 0, 0)
        ahead = (self.next_window(),) + tuple(self.later_windows())
        return current, ahead

    # ------------------------------------------------------------ grant loop

    def position_quad(self, position):
        bin_index = self.first_bin if position < 4 else self.second_bin
        return 4 * bin_index + (position & 3)

    def eligible(self, plan, index, reserved):
        quad = plan.quads[index]
        origin_x, origin_y, _ = self.request
        if not quad.fits(origin_x, origin_y):
            return False
        for tile_x, tile_y in quad.tiles:
            if not self.win_ready[2 * (tile_y - origin_y) + (tile_x - origin_x)]:
                return False
        return not quad.uses & reserved

    def grant(self, reserved):
        # arbiter: oldest quad A and a partner B of the two-bin window
        pending_first = [p for p in range(4) if self.pending[p]]
        if not self.window_match or not pending_first:
            return False, [], False, 0, False

        plan = self.plans[self.run_roi]
        oldest = pending_first[0]
        first = self.position_quad(oldest)
        if not self.eligible(plan, first, reserved):
            return False, [], False, 0, False

        # a partner never takes the last open quad of the younger bin
        open_second = sum(self.pending[4:])
        partner = None
        blocked = False
        for position in range(oldest + 1, 8):
            if not self.pending[position]:
                continue
            if position >= 4 and open_second == 1:
                continue
            index = self.position_quad(position)
            if not self.eligible(plan, index, reserved):
                continue
            if plan.conflict(first, index):
                blocked = True
                continue
            partner = position
            break

        taken = [oldest] if partner is None else [oldest, partner]
        shift = len(pending_first) == 1 or (len(pending_first) == 2 and partner is not None and partner < 4)
        uses = plan.quads[first].uses
        if partner is not None:
            uses |= plan.quads[self.position_quad(partner)].uses
        return True, taken, shift, uses, blocked

    def stall_cause(self, reserved):
        if not self.running:
            return "between"
        if not any(self.pending[:4]):
            return "sampler"
        if not self.window_match or self.recompute or self.misfit():
            return "window"
        plan = self.plans[self.run_roi]
        oldest = next(p for p in range(4) if self.pending[p])
        quad = plan.quads[self.position_quad(oldest)]
        origin_x, origin_y, _ = self.request
        for tile_x, tile_y in quad.tiles:
            if not self.win_ready[2 * (tile_y - origin_y) + (tile_x - origin_x)]:
                return "tile"
        return "fill"

    def misfit(self):
        pending_first = [p for p in range(4) if self.pending[p]]
        if not pending_first:
            return None
        quad = self.plans[self.run_roi].quads[self.position_quad(pending_first[0])]
        if quad.fits(self.request[0], self.request[1]):
            return None
        return quad

    def moved_origin(self, quad):
        def axis(tile, spill, origin):
            last = tile + int(spill)
            if tile < origin:
                return tile
            if last > origin + 1:
                return last - 1
            return origin
        return (axis(quad.tile_x, quad.spill_x, self.request[0]),
                axis(quad.tile_y, quad.spill_y, self.request[1]))

    # ------------------------------------------------------------ fetch

    def fetch_step(self, request, fill_pop):
        # address pipeline: five stages, then the read address slice
        advance = not (self.stages[-1] is not None and self.address is not None)
        address_fire = self.address is not None
        load_address = self.stages[-1] is not None and self.address is None

        # read data: the memory answers 100 cycles after the address, in order
        beat_take = False
        if self.rready and self.bursts and self.bursts[0][1] <= self.now:
            beat_take = True

        # pushes of the beat registered last cycle
        push = [False] * BANKS
        beat = self.beat
        if beat is not None:
            slot, number = beat
            row_bit = (number >> 2) & 1
            for bank in range(BANKS):
                push[bank] = ((bank >> 1) & 1) == row_bit

        counts = [len(buffer) for buffer in self.buffers]
        depth = self.policy.fill_depth
        room = all(counts[bank] + int(push[bank]) + int(self.rready) < depth for bank in range(BANKS))

        # slots whose last beat is in and whose writes have all left the buffers
        buffered = 0
        for buffer in self.buffers:
            for slot in buffer:
                buffered |= 1 << slot
        finished = self.received & ~buffered
        done = (finished & -finished).bit_length() - 1 if finished else None

        # register updates: buffers
        for bank in range(BANKS):
            head_valid = counts[bank] > 0
            pop = fill_pop >> bank & 1 and head_valid
            count_pushed = counts[bank] + int(push[bank])
            if pop:
                self.urgent[bank] = push[bank] and counts[bank] == depth
            else:
                self.urgent[bank] = count_pushed == depth or (head_valid and self.age[bank] >= URGENT_AGE - 1)
            if pop or not head_valid:
                self.age[bank] = 0
            elif self.age[bank] != URGENT_AGE:
                self.age[bank] += 1
            if pop:
                self.buffers[bank].popleft()
            if push[bank]:
                self.buffers[bank].append(beat[0])

        if done is not None:
            self.received &= ~(1 << done)
        if beat is not None and beat[1] == BEATS - 1:
            self.received |= 1 << beat[0]
        self.fill_done = done

        self.beat = None
        if beat_take:
            burst = self.bursts[0]
            slot = burst[0]
            self.beat = (slot, self.beat_count[slot])
            self.beat_count[slot] = (self.beat_count[slot] + 1) % BEATS
            burst[2] += 1
            burst[1] = self.now + 1
            if burst[2] == BEATS:
                self.bursts.popleft()
                if self.bursts:
                    self.bursts[0][1] = max(self.bursts[0][1], self.now + 1)
        self.rready = room

        if address_fire:
            self.bursts.append([self.address, self.now + MEMORY_LATENCY, 0])
            self.address = None
        if load_address:
            self.address = self.stages[-1]
        if advance:
            self.stages = [request[0] if request is not None else None] + self.stages[:-1]
        return advance

    # ------------------------------------------------------------ cycle

    def run(self, limit=2000000):
        while self.now < limit:
            # sampler and queue hand-off
            pass_done = self.running and not self.walk_active and not self.point_valid \
                and not self.stage_valid and not any(self.pending)
            start = self.pass_valid and not self.running
            pass_roi = self.pass_roi
            pass_group = self.pass_group

            # grant, with urgent fills holding their banks
            reserved = 0
            fill_valid = 0
            for bank in range(BANKS):
                if self.buffers[bank]:
                    fill_valid |= 1 << bank
                    if self.urgent[bank]:
                        reserved |= 1 << bank
            granted, taken, grant_shift, read_banks, blocked = self.grant(reserved)
            fill_pop = fill_valid & ~read_banks

            if granted:
                self.last_grant = self.now
                self.reads += ones(read_banks)
                if len(taken) == 2:
                    self.counts["pair"] += 1
                else:
                    self.counts["single"] += 1
                    self.counts["single_conflict"] += int(blocked)
            else:
                self.counts[self.stall_cause(reserved)] += 1

            # sampler terms
            empty_shift = not any(self.pending[:4]) and (any(self.pending[4:]) or self.stage_valid)
            shift = grant_shift or empty_shift
            stage_load = self.point_valid and (shift or not self.stage_valid)
            walk_load = self.walk_active and (not self.point_valid or stage_load)
            misfit = self.misfit() if self.running and not self.recompute else None
            move = misfit is not None
            request_load = start or move
            window_match = self.request_valid and not request_load and not pass_done and self.win_valid \
                and self.win == self.request

            # registered inputs of the tracker, and the address stage's ready
            current, ahead = self.tracker_inputs()
            fetch_ready = not (self.stages[-1] is not None and self.address is not None)

            # units
            self.queue_step(pass_done)
            request = self.tracker_step(fetch_ready)
            self.inputs_moved = current != self.current or ahead != self.ahead
            self.current = current
            self.ahead = ahead
            self.fetch_step(request, fill_pop)

            # sampler registers
            if start:
                self.run_roi = pass_roi
                if self.trace:
                    plan = self.plans[pass_roi]
                    print("TR %d start roi %d g%d win %d,%d" % (self.now, pass_roi, pass_group, plan.wx, plan.wy))
            self.running = start or (self.running and not pass_done)

            walk_bin = self.walk_bin
            if start:
                self.walk_active = True
                self.walk_bin = 0
            elif walk_load:
                self.walk_bin += 1
                if walk_bin == LAST_BIN:
                    self.walk_active = False

            point_bin = self.point_bin
            if walk_load:
                self.point_bin = walk_bin
            self.point_valid = walk_load or (self.point_valid and not stage_load)

            for position in taken:
                self.pending[position] = False
            if shift:
                self.pending = self.pending[4:] + [self.stage_valid] * 4
                self.first_bin = self.second_bin
                self.second_bin = self.stage_bin
            if stage_load:
                self.stage_bin = point_bin
            self.stage_valid = stage_load or (self.stage_valid and not shift)

            if start:
                plan = self.plans[pass_roi]
                self.request = (plan.wx, plan.wy, pass_group)
            elif move:
                self.moves += 1
                origin = self.moved_origin(misfit)
                if self.trace:
                    print("TR %d move to %d,%d" % (self.now, origin[0], origin[1]))
                self.request = origin + (self.request[2],)
            self.request_valid = start or (self.request_valid and not pass_done)
            self.recompute = move
            self.window_match = window_match

            self.now += 1
            if self.handed == self.passes and not self.pass_valid and not self.running:
                break

        return self.last_grant + OUTPUT_DELAY - 1


# ---------------------------------------------------------------- three windows

def reach_mask(plan):
    # window quadrants that the reach of one ROI covers
    wide_x = plan.span_x > 0
    wide_y = plan.span_y > 0
    return 1 | (2 if wide_x else 0) | (4 if wide_y else 0) | (8 if wide_x and wide_y else 0)


def reaches_three(plan):
    return plan.span_x > 1 or plan.span_y > 1


class Engine11(Engine):
    # three tracker windows, and a next batch committed while a batch runs

    def __init__(self, case, policy=RTL11, trace=False):
        super().__init__(case, policy, trace)

        # queue: choice pipeline, formed batch, commit, running batch
        self.choice_start_at  = None
        self.choice_commit    = False
        self.choice_plan      = None
        self.chosen_window    = (0, 0)
        self.chosen_key       = 0
        self.members_register = []
        self.batch_formed     = False
        self.commit_tried     = False
        self.committed_valid  = False
        self.committed_window = (0, 0)
        self.committed_key    = 0
        self.committed_need   = 0
        self.batch_need       = 0
        self.batch_wide       = False
        self.next_register    = (False, 0, 0, 0, 1)

        # tracker: later window stage and room registers
        self.later_any        = False
        self.later_needed     = 0
        self.later_tile       = None
        self.later_room       = False
        self.reach_count      = 0
        self.reach_narrow     = True
        self.ahead_lack       = 0

        # figures of deferred ROIs
        self.commits          = 0
        self.commit_open      = False
        self.commit_window    = None
        self.deferred         = []
        self.launches         = []
        self.batch_of         = {}
        self.batch_members    = []
        self.roi_end          = {}

    # ------------------------------------------------------------ queue

    def oldest(self, entries):
        return min(entries, key=lambda n: self.entry_arrival[n]) if entries else None

    def queue_step(self, pass_ready):
        now = self.now
        valid = [roi is not None for roi in self.entry_roi]
        batch_running = any(self.entry_batch)
        last_index = self.groups - 1

        # One ranking pipeline forms a batch between batches and commits the
        # next batch once in each batch's last group.
        choice_idle = self.choice_start_at is None
        outside = [n for n in range(ENTRIES) if valid[n] and not self.entry_batch[n]]
        form_start = not batch_running and not self.batch_formed and choice_idle and any(valid)
        commit_due = batch_running and self.group == last_index and not self.commit_tried and choice_idle
        commit_start = commit_due and bool(outside)
        step = now - self.choice_start_at if self.choice_start_at is not None else None
        form_done = step == 5 and not self.choice_commit
        commit_done = step == 5 and self.choice_commit

        # a formed batch starts when its first pass is handed out
        pass_free = not self.pass_valid or pass_ready
        formed = self.batch_formed or form_done
        batch_start = formed and pass_free

        if batch_start:
            members = list(self.members_register)
            pending = [n in members for n in range(ENTRIES)]
            group_now = 0
        else:
            members = []
            pending = [self.entry_batch[n] and not self.entry_done[n] for n in range(ENTRIES)]
            group_now = self.group

        load = any(pending) and pass_free
        pick = self.oldest([n for n in range(ENTRIES) if pending[n]])
        group_end = load and not any(pending[n] for n in range(ENTRIES) if n != pick)
        last_group = group_now == last_index
        leaving = pick if load and last_group else None

        if pass_ready and self.pass_valid and self.pass_group == last_index:
            self.roi_end[self.pass_roi] = now

        # setup hands over the next ROI into the lowest free entry
        write = None
        if not all(valid) and self.arrivals < len(self.plans) \
                and now >= SETUP_FIRST + SETUP_INTERVAL * self.arrivals:
            write = valid.index(False)

        batch_base = [n in members for n in range(ENTRIES)] if batch_start else self.entry_batch
        done_base = [False] * ENTRIES if batch_start else self.entry_done
        batch_next = [batch_base[n] and n != leaving for n in range(ENTRIES)]
        if group_end:
            done_next = [False] * ENTRIES
        else:
            done_next = [done_base[n] or (load and n == pick) for n in range(ENTRIES)]
        group_next = (0 if last_group else group_now + 1) if group_end else group_now

        # next pass: a waiting pass of the batch, else the formed batch's first
        waiting = [n for n in range(ENTRIES) if batch_next[n] and not done_next[n]]
        upcoming = bool(waiting) or (formed and not batch_start)
        # A left entry keeps its record, and its arrival number is its ROI.
        following = self.oldest(waiting if waiting else self.members_register)
        window = self.last_window if waiting and not batch_start else self.chosen_window
        need = reach_mask(self.plans[self.entry_arrival[following]]) if following is not None else 1
        next_register = (upcoming, window[0], window[1], group_next if waiting else 0, need)

        # register updates: choice pipeline
        if step == 3:
            _, window, key = self.choice_plan
            self.chosen_window = window
            self.chosen_key = key
        if step == 4:
            self.members_register = self.choice_plan[0]
        if step == 5:
            self.choice_start_at = None

        if form_start or commit_start:
            candidates = outside if commit_start else [n for n in range(ENTRIES) if valid[n]]
            if self.committed_valid and not commit_start:
                window, key = self.committed_window, self.committed_key
            else:
                excluded = [n for n in range(ENTRIES) if n not in candidates]
                window, key = self.choose(excluded=excluded)
            same = sorted((n for n in candidates if self.entry_window(n) == window),
                          key=lambda n: self.entry_arrival[n])
            self.choice_plan = (same[:self.policy.batch_limit], window, key)
            self.choice_start_at = now
            self.choice_commit = commit_start
            if commit_start:
                self.commit_open = True
                self.commit_window = window

        if commit_done:
            need = 0
            for n in self.members_register:
                need |= reach_mask(self.plans[self.entry_roi[n]])
            self.committed_window = self.chosen_window
            self.committed_key = self.chosen_key
            self.committed_need = need
            self.commits += 1
            if self.trace:
                print("TR %d commit win %d,%d need %x" % (now, self.chosen_window[0], self.chosen_window[1], need))
        if form_start:
            self.commit_open = False
        if form_done and self.trace:
            print("TR %d batch %s win %d,%d" % (now, ",".join(str(self.entry_roi[n]) for n in self.members_register),
                                                self.chosen_window[0], self.chosen_window[1]))

        if batch_start:
            self.commit_tried = False
            self.committed_valid = False
        else:
            self.commit_tried = self.commit_tried or commit_due
            self.committed_valid = self.committed_valid or commit_done
        self.batch_formed = formed and not pass_free

        if batch_start:
            self.batch_sizes.append(len(members))
            self.batch_members.append([self.entry_roi[n] for n in members])
            for n in members:
                self.batch_of[self.entry_roi[n]] = len(self.batch_sizes) - 1
            for n in range(ENTRIES):
                if valid[n] and n not in members and self.entry_passed[n] < PATIENCE:
                    self.entry_passed[n] += 1
            self.last_known = True
            self.last_window = self.chosen_window
            self.last_key = self.chosen_key
            need = 0
            for n in members:
                need |= reach_mask(self.plans[self.entry_roi[n]])
            self.batch_need = need
            self.batch_wide = any(reaches_three(self.plans[self.entry_roi[n]]) for n in members)

        if load:
            self.pass_valid = True
            self.pass_roi = self.entry_roi[pick]
            self.pass_group = group_now
            self.handed += 1
        elif pass_ready:
            self.pass_valid = False

        self.group = group_next
        self.next_register = next_register

        if leaving is not None:
            self.entry_roi[leaving] = None
        if write is not None:
            plan = self.plans[self.arrivals]
            if self.commit_open and (plan.wx, plan.wy) == self.last_window and self.commit_window != self.last_window:
                resident = {self.slot_tag[slot] for slot in range(SLOTS) if self.slot_state[slot] != "free"}
                self.deferred.append((self.arrivals, now, resident))
            self.entry_roi[write] = self.arrivals
            self.entry_arrival[write] = self.arrivals
            self.entry_passed[write] = 0
            self.arrivals += 1

        self.entry_batch = batch_next
        self.entry_done = done_next

    # ------------------------------------------------------------ tracker

    def tracker_inputs(self):
        plan = self.plans[self.run_roi] if self.run_roi is not None else None
        if plan is not None:
            current = (self.request_valid, self.request[0], self.request[1], self.request[2],
                       plan.wx, plan.wy, plan.span_x, plan.span_y)
        else:
            current = (False, 0, 0, 0, 0, 0, 0, 0)

        # later window: the running batch in its next group, else the window
        # committed during it, in group 0
        further = self.pass_group != self.groups - 1
        later_valid = self.pass_valid and not self.batch_wide and (further or self.committed_valid)
        if further:
            later = (later_valid, self.last_window[0], self.last_window[1], self.pass_group + 1, self.batch_need)
        else:
            later = (later_valid, self.committed_window[0], self.committed_window[1], 0, self.committed_need)
        return current, (self.next_register, later)

    def reach_holds(self, current, tile):
        _, _, _, group, reach_x, reach_y, span_x, span_y = current
        tag_group, tag_x, tag_y = tile
        column = tag_x >= reach_x and (span_x == 3 or tag_x - reach_x <= span_x)
        row = tag_y >= reach_y and (span_y == 3 or tag_y - reach_y <= span_y)
        return tag_group == group and column and row

    def inside_count(self, start, span, limit):
        return sum(1 for tile in range(start, start + span + 1) if 0 <= tile < limit)

    def tracker_step(self, fetch_ready):
        current = self.current if self.current is not None else (False, 0, 0, 0, 0, 0, 0, 0)
        following, later = self.ahead if self.ahead is not None else ((False, 0, 0, 0, 1), (False, 0, 0, 0, 0))

        # tiles 0 to 3 of the requested window, 4 to 7 of the next pass and
        # 8 to 11 of the later window, each with its window's valid and need
        tiles = []
        valid, x, y, group, reach_x, reach_y, span_x, span_y = current
        for quadrant in range(4):
            dx = quadrant & 1
            dy = quadrant >> 1
            column = span_x == 3 or x + dx - reach_x <= span_x
            row = span_y == 3 or y + dy - reach_y <= span_y
            tiles.append(((group, x + dx, y + dy), valid, valid and column and row))
        for level_valid, level_x, level_y, level_group, need in (following, later):
            for quadrant in range(4):
                tile = (level_group, level_x + (quadrant & 1), level_y + (quadrant >> 1))
                tiles.append((tile, level_valid, level_valid and bool(need >> quadrant & 1)))

        match = []
        missing = []
        for tile, _, wanted in tiles:
            inside = self.in_map(tile[1], tile[2])
            slot = self.slot_of(tile) if inside else None
            match.append(slot)
            missing.append(wanted and inside and slot is None)

        # slots held by the current reach
        kept = 0
        if valid:
            for slot in range(SLOTS):
                if self.slot_state[slot] != "free" and self.reach_holds(current, self.slot_tag[slot]):
                    kept |= 1 << slot

        # the first two windows pin every resident tile of their 2x2 window
        pinned_window = 0
        pinned = 0
        needed_later = 0
        for n in range(12):
            if match[n] is None or not tiles[n][1]:
                continue
            if n < 4:
                pinned_window |= 1 << match[n]
            if n < 8:
                pinned |= 1 << match[n]
            elif tiles[n][2]:
                needed_later |= 1 << match[n]

        # choice of the first two windows; the later window has its own
        fetchable = missing[:4] + [m and self.ahead_room and not self.settling for m in missing[4:8]]
        chosen = fetchable.index(True) if any(fetchable) else None
        later_missing = missing[8:12]
        later_chosen = later_missing.index(True) if any(later_missing) else 0

        # victim classes from the registered masks and the live slot states
        occupied = sum(1 << slot for slot in range(SLOTS) if self.slot_state[slot] != "free")
        ready = sum(1 << slot for slot in range(SLOTS) if self.slot_state[slot] == "ready")
        free = ~occupied & 0xFF
        use_later = not self.wanted_any and self.later_any
        for_window = self.wanted_any and self.wanted_current
        reach_class = ready & self.wanted_kept & ~self.wanted_window
        ahead_class = ready & self.wanted_pinned & ~self.wanted_window & ~self.wanted_kept
        later_class = ready & self.later_needed & ~self.wanted_pinned & ~self.wanted_kept
        unneeded = ready & ~self.later_needed & ~self.wanted_pinned & ~self.wanted_kept
        if unneeded:
            candidates = unneeded
        elif later_class and not use_later:
            candidates = later_class
        elif ahead_class and for_window:
            candidates = ahead_class
        else:
            candidates = reach_class if for_window else 0

        victim = None
        if free:
            victim = (free & -free).bit_length() - 1
        elif candidates:
            victim = next(slot for slot in self.recency if candidates >> slot & 1)

        launch = (self.wanted_any or self.later_any) and not self.settling and not self.inputs_moved \
            and not self.fetch_valid and (free | candidates) != 0 and not self.policy.resident
        launch_tile = self.later_tile if use_later else self.wanted_tile
        level = 2 if use_later else (0 if self.wanted_current else 1)

        # window entries for the grant loop
        win_ready = [False] * 4
        for quadrant in range(4):
            tile = tiles[quadrant][0]
            inside = self.in_map(tile[1], tile[2])
            slot = match[quadrant]
            win_ready[quadrant] = not inside or (slot is not None and self.slot_state[slot] == "ready") \
                or self.policy.resident

        # room: spare slots against the tiles the current reach lacks, tiles
        # outside the map counting as held, and for the later window also
        # the next pass's lacking tiles outside the current reach
        reach_count = 0
        if valid:
            reach_count = self.inside_count(reach_x, span_x, self.tiles_x) * self.inside_count(reach_y, span_y, self.tiles_y)
        narrow = not valid or (span_x <= 1 and span_y <= 1)
        ahead_lack = sum(1 for n in range(4, 8) if missing[n] and not (valid and self.reach_holds(current, tiles[n][0])))
        spare = ones(free | (ready & ~self.wanted_pinned & ~self.wanted_kept))
        covered = ones(self.wanted_kept) + spare

        # register updates
        fetch_fire = self.fetch_valid and fetch_ready
        request = None
        if fetch_fire:
            request = (self.fetch_slot, self.fetch_tile)

        if launch:
            self.fetch_valid = True
            self.fetch_slot = victim
            self.fetch_tile = launch_tile
            self.slot_state[victim] = "filling"
            self.slot_tag[victim] = launch_tile
            self.fetches += 1
            self.fetched.add(launch_tile)
            self.launches.append((self.now, launch_tile))
            if self.trace:
                print("TR %d fetch g%d %d,%d slot %d level %d" % (self.now, launch_tile[0], launch_tile[1],
                                                                    launch_tile[2], victim, level))
        elif fetch_fire:
            self.fetch_valid = False

        if self.fill_done is not None:
            self.slot_state[self.fill_done] = "ready"

        touched = [slot for slot in self.recency if self.wanted_pinned >> slot & 1]
        self.recency = [slot for slot in self.recency if not self.wanted_pinned >> slot & 1] + touched

        later_any = any(later_missing) and self.later_room and not self.settling
        self.settling = launch
        self.ahead_room = covered > self.reach_count
        self.later_room = self.reach_narrow and covered > self.reach_count + self.ahead_lack
        self.reach_count = reach_count
        self.reach_narrow = narrow
        self.ahead_lack = ahead_lack
        self.later_any = later_any
        self.later_needed = needed_later
        self.later_tile = tiles[8 + later_chosen][0]
        self.wanted_any = any(fetchable)
        self.wanted_tile = tiles[chosen][0] if chosen is not None else None
        self.wanted_pinned = pinned
        self.wanted_window = pinned_window
        self.wanted_kept = kept
        self.wanted_current = any(missing[:4])

        self.win_valid = valid
        self.win = (x, y, group)
        self.win_ready = win_ready
        return request

    # ------------------------------------------------------------ figures

    def deferral_fetches(self):
        # refetches of tiles that were resident when a deferred ROI arrived,
        # made before its last pass ended and needed by no other member
        deferred = {roi for roi, _, _ in self.deferred}
        counted = set()
        for roi, arrival, resident in self.deferred:
            batch = self.batch_of.get(roi)
            end = self.roi_end.get(roi, self.now)
            plan = self.plans[roi]
            own = self.reach_tiles(plan)
            others = set()
            for member in self.batch_members[batch] if batch is not None else ():
                if member not in deferred:
                    others |= self.reach_tiles(self.plans[member])
            for cycle, tile in self.launches:
                if arrival < cycle <= end and tile in own and tile in resident and tile not in others:
                    counted.add((batch, tile))
        return len(counted)

    def reach_tiles(self, plan):
        mask = reach_mask(plan)
        tiles = set()
        for group in range(self.groups):
            for quadrant in range(4):
                tile_x = plan.wx + (quadrant & 1)
                tile_y = plan.wy + (quadrant >> 1)
                if mask >> quadrant & 1 and self.in_map(tile_x, tile_y):
                    tiles.add((group, tile_x, tile_y))
        return tiles


# ---------------------------------------------------------------- report

def estimate(case, policy=RTL11, trace=False):
    engine = (Engine11 if policy.three_windows else Engine)(case, policy, trace)
    cycles = engine.run()
    counts = engine.counts
    sizes = engine.batch_sizes
    three = policy.three_windows
    return {
        "case":           case.name,
        "policy":         policy.name,
        "groups":         case.groups,
        "commits":        engine.commits if three else None,
        "deferred":       len(engine.deferred) if three else None,
        "extra":          engine.deferral_fetches() if three else None,
        "rate":           SAMPLES * engine.passes / cycles,
        "cycles":         cycles,
        "passes":         engine.passes,
        "fetches":        engine.fetches,
        "distinct":       len(engine.fetched),
        "tiles_per_pass": engine.fetches / engine.passes,
        "moves":          engine.moves,
        "batches":        len(sizes),
        "batch_size":     sum(sizes) / len(sizes),
        "reads_per_pass": engine.reads / engine.passes,
        "two":            counts["pair"],
        "conflict":       counts["single_conflict"],
        "one_other":      counts["single"] - counts["single_conflict"],
        "pass_change":    counts["between"] + counts["sampler"],
        "window":         counts["window"],
        "tile":           counts["tile"],
        "fill":           counts["fill"],
        "output":         counts["output"],
    }


COLUMNS = (("grp", "groups", "%3d"), ("samp/cyc", "rate", "%8.3f"), ("cycles", "cycles", "%7d"),
           ("fetches", "fetches", "%7d"), ("dist", "distinct", "%4d"), ("t/pass", "tiles_per_pass", "%6.2f"),
           ("batches", "batches", "%7d"), ("b.size", "batch_size", "%6.2f"), ("moves", "moves", "%5d"),
           ("defer", "deferred", "%5d"), ("extra", "extra", "%5d"),
           ("two", "two", "%6d"), ("confl", "conflict", "%6d"), ("one", "one_other", "%5d"),
           ("pass", "pass_change", "%5d"), ("window", "window", "%6d"), ("tile", "tile", "%6d"),
           ("fill", "fill", "%5d"), ("output", "output", "%6d"))


def cell(form, value):
    if value is None:
        return "%*s" % (len(form % 0), "-")
    return form % value


def print_table(rows):
    print("%-10s %-9s " % ("policy", "case") + " ".join("%*s" % (len(form % 0), title)
                                                     for title, _, form in COLUMNS))
    for row in rows:
        print("%-10s %-9s " % (row["policy"], row["case"]) + " ".join(cell(form, row[key])
                                                                      for _, key, form in COLUMNS))


def print_legend():
    print()
    print("Cycles from the first ROI accepted to the last bin at the port, bin_tready high.")
    print("two, confl, one: cycles granting two samples, one because the partner conflicts,")
    print("one for another reason. pass: cycles between passes and filling the sampler's")
    print("window. window: window moves. tile: oldest quad waits for a tile. fill: an urgent")
    print("fill holds a bank of the oldest quad. output: output FIFO almost full.")
    print("dist: distinct tiles fetched. t/pass: tile fetches a pass. b.size: ROIs a batch.")
    print("moves: window moves. defer: ROIs of the running window that arrived after the")
    print("commit of the next batch. extra: fetches of tiles that were resident when such an")
    print("ROI arrived, made again for it.")


def print_budgets(cases):
    # bank time and read port at the target, per pass
    cycles = SAMPLES / TARGET
    print()
    print("Budgets a pass at %.1f samples per cycle: %.1f cycles, %d bank cycles, %.2f tiles over AXI"
          % (TARGET, cycles, BANKS * cycles, cycles / BEATS))
    print("%-9s %9s %9s %9s %9s %9s %9s" % ("case", "reads", "left", "bank t/p", "distinct", "bound", "resident"))
    for case in cases:
        row = estimate(case)
        resident = estimate(case, Policy("resident", resident=True))
        left = BANKS * cycles - row["reads_per_pass"]
        distinct = row["distinct"] / row["passes"]
        bound = BANKS * SAMPLES / (row["reads_per_pass"] + distinct * WRITES_A_TILE)
        print("%-9s %9.1f %9.1f %9.2f %9.2f %9.3f %9.3f"
              % (case.name, row["reads_per_pass"], left, left / WRITES_A_TILE, distinct, bound, resident["rate"]))
    print("reads: bank words read a pass. left: bank cycles left for fill writes. bank t/p: new")
    print("tiles a pass that they can write. distinct: distinct tiles fetched, a pass. bound: samples")
    print("per cycle if the bank cycles served the reads and each of those tiles once. resident:")
    print("samples per cycle with every tile resident and the present grant loop.")


def set_latency(cycles):
    global MEMORY_LATENCY
    MEMORY_LATENCY = cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", choices=sorted(workload.CASES), action="append")
    parser.add_argument("--policy", choices=sorted(POLICIES), action="append")
    parser.add_argument("--groups", type=int, action="append")
    parser.add_argument("--trace", action="store_true")
    parser.add_argument("--variants", action="store_true")
    parser.add_argument("--budgets", action="store_true")
    parser.add_argument("--latency", type=int, default=MEMORY_LATENCY,
                        help="cycles from the address handshake to the first beat (default %(default)s, the bench's)")
    arguments = parser.parse_args()
    set_latency(arguments.latency)

    names = arguments.case or ["workload", "reach"]
    cases = [workload.CASES[name]() for name in names]
    if arguments.groups:
        cases = [dataclasses.replace(case, groups=groups) for case in cases for groups in arguments.groups]
    if arguments.variants:
        policies = VARIANTS
    else:
        policies = [POLICIES[name] for name in arguments.policy or ["rtl11"]]
    rows = [estimate(case, policy, arguments.trace) for policy in policies for case in cases]
    print_table(rows)
    print_legend()
    if arguments.budgets:
        print_budgets(cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
