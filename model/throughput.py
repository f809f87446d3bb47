#!/usr/bin/env python3
# ============================================================================
# throughput.py : cycle estimate of the sorted-ROI workload
# ============================================================================

import sys
from collections import deque

import rroi_model as model
import workload

SLOTS             = 8
BANKS             = 8
BEATS             = 64
WRITES_PER_TILE   = 256
MEMORY_LATENCY    = 100
FILL_DEPTH        = 2
URGENT_WAIT       = 8
FILL_READY_DELAY  = 2
WINDOW_DELAY      = 1
FRONT_DELAY       = 6
BACK_DELAY        = 11
TARGET            = 1.6
SAMPLES_PER_PASS  = 4 * model.BINS


# ---------------------------------------------------------------- quads

class Quad:
    __slots__ = ("bin", "index", "anchor", "tiles", "reads")

    def __init__(self, sample, group):
        self.bin    = sample.bin
        self.index  = sample.index
        self.anchor = (sample.x >> 4, sample.y >> 4)
        self.reads  = []

        # word within the slot; the tile stands for the slot
        for x, y in model.sample_pixels(sample):
            bank = model.pixel_bank(x, y)
            tile = (group, x >> 4, y >> 4)
            self.reads.append((bank, tile, model.pixel_word(0, x, y)))

        self.tiles = {tile for _, tile, _ in self.reads}


def conflict(first, second):
    for bank, tile, word in first.reads:
        for other_bank, other_tile, other_word in second.reads:
            if bank == other_bank and (tile != other_tile or word != other_word):
                return True
    return False


def bank_words(quads):
    return {(bank, tile, word) for quad in quads for bank, tile, word in quad.reads}


def pass_quads(roi, group):
    samples = model.pass_samples(roi, workload.MAP_WIDTH, workload.MAP_HEIGHT)
    return [Quad(sample, group) for sample in samples]


# ---------------------------------------------------------------- pairing rules

def window_partner(quads, granted, window, first, usable):
    bins = sorted({quads[n].bin for n in window})
    last_open = None
    if len(bins) == 2:
        open_quads = [n for n in window if quads[n].bin == bins[1] and not granted[n]]
        last_open = open_quads[-1]

    for n in window:
        if n <= first or granted[n] or n == last_open:
            continue
        if usable(n) and not conflict(quads[first], quads[n]):
            return n
    return None


def bin_pairs(quads):
    pairs = {}
    for start in range(0, len(quads), 4):
        members = quads[start:start + 4]

        # rows, columns, diagonals; with none free of conflict, a row pair splits
        choice = ((0, 1), (2, 3))
        for pairing in (((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2))):
            if not any(conflict(members[a], members[b]) for a, b in pairing):
                choice = pairing
                break
        for a, b in choice:
            pairs[start + a] = start + b
            pairs[start + b] = start + a
    return pairs


# ---------------------------------------------------------------- engine

class Engine:
    def __init__(self, rois, passes, rule, all_resident=False):
        self.rois         = rois
        self.passes       = passes
        self.rule         = rule
        self.all_resident = all_resident

        self.tiles_x = model.tiles_across(workload.MAP_WIDTH)
        self.tiles_y = model.tiles_across(workload.MAP_HEIGHT)

        # slot tag, state, last use, writes done, ready time
        self.slot_tag    = [None] * SLOTS
        self.slot_state  = ["free"] * SLOTS
        self.slot_used   = [-1] * SLOTS
        self.slot_writes = [0] * SLOTS
        self.slot_ready  = [0] * SLOTS

        self.bursts  = deque()
        self.buffers = [deque() for _ in range(BANKS)]

        self.fetches       = 0
        self.reads         = 0
        self.writes        = 0
        self.window_moves  = 0
        self.counts        = {"pair": 0, "single": 0, "window": 0, "tile": 0, "fill": 0}

    # tiles

    def in_map(self, tile):
        _, tx, ty = tile
        return 0 <= tx < self.tiles_x and 0 <= ty < self.tiles_y

    def window_tiles(self, window):
        group, ox, oy = window
        tiles = [(group, ox + dx, oy + dy) for dy in (0, 1) for dx in (0, 1)]
        return [tile for tile in tiles if self.in_map(tile)]

    def slot_of(self, tile):
        for slot in range(SLOTS):
            if self.slot_state[slot] != "free" and self.slot_tag[slot] == tile:
                return slot
        return None

    def resident(self, tile, now):
        if self.all_resident:
            return True
        slot = self.slot_of(tile)
        return slot is not None and self.slot_state[slot] == "ready" and self.slot_ready[slot] <= now

    def pass_window(self, index):
        roi_index, group = self.passes[index]
        wx, wy = model.window_origin(self.rois[roi_index])
        return (group, wx, wy)

    # tracker

    def track(self, now, requested, next_window):
        if self.all_resident:
            return
        current = self.window_tiles(requested)
        following = self.window_tiles(next_window) if next_window else []
        pinned = set(current) | set(following)

        missing = [tile for tile in current + following if self.slot_of(tile) is None]
        if not missing:
            return

        victims = [slot for slot in range(SLOTS)
                   if self.slot_state[slot] != "filling"
                   and (self.slot_state[slot] == "free" or self.slot_tag[slot] not in pinned)]
        if not victims:
            return

        victim = min(victims, key=lambda slot: (self.slot_state[slot] != "free", self.slot_used[slot]))
        self.slot_tag[victim]    = missing[0]
        self.slot_state[victim]  = "filling"
        self.slot_writes[victim] = 0
        self.fetches += 1

        start = now + 1 + MEMORY_LATENCY
        if self.bursts:
            start = max(start, self.bursts[-1][1] + BEATS)
        self.bursts.append([victim, start, 0])

    # read data

    def deliver(self, now, rready):
        if not self.bursts:
            return
        burst = self.bursts[0]
        slot, start, beat = burst
        if now < start + beat:
            return
        # memory holds the beat while rready is low
        if not rready:
            burst[1] += 1
            for later in list(self.bursts)[1:]:
                later[1] = max(later[1], burst[1] + BEATS)
            return

        row = beat >> 2
        for m in range(4):
            bank = model.pixel_bank(4 * (beat & 3) + m, row)
            self.buffers[bank].append((slot, now))

        burst[2] += 1
        if burst[2] == BEATS:
            self.bursts.popleft()

    # grant loop

    def run(self):
        now = FRONT_DELAY
        index = 0
        quads = pass_quads(self.rois[self.passes[0][0]], self.passes[0][1])
        pairs = bin_pairs(quads) if self.rule == "bin" else None
        granted = [False] * len(quads)
        oldest = 0
        requested = self.pass_window(0)
        presented = None
        presented_at = now + WINDOW_DELAY

        while True:
            reserved = set()
            for bank, buffer in enumerate(self.buffers):
                if buffer and (len(buffer) >= FILL_DEPTH or now - buffer[0][1] >= URGENT_WAIT):
                    reserved.add(bank)

            rready = all(len(buffer) < FILL_DEPTH for buffer in self.buffers)

            if presented != requested and now >= presented_at:
                presented = requested

            chosen = []
            if presented != requested:
                self.counts["window"] += 1
            else:
                chosen = self.grant(quads, granted, oldest, pairs, presented, reserved, now)
                if chosen is None:
                    self.window_moves += 1
                    group = presented[0]
                    requested = (group,) + quads[oldest].anchor
                    presented_at = now + WINDOW_DELAY
                    self.counts["window"] += 1
                    chosen = []

            read_banks = set()
            for n in chosen:
                granted[n] = True
                for bank, tile, _ in quads[n].reads:
                    read_banks.add(bank)
                    if not self.all_resident:
                        self.slot_used[self.slot_of(tile)] = now
            self.reads += len(bank_words([quads[n] for n in chosen]))

            for bank, buffer in enumerate(self.buffers):
                if buffer and (bank in reserved or bank not in read_banks):
                    slot, _ = buffer.popleft()
                    self.slot_writes[slot] += 1
                    self.writes += 1
                    if self.slot_writes[slot] == WRITES_PER_TILE:
                        self.slot_state[slot] = "ready"
                        self.slot_ready[slot] = now + FILL_READY_DELAY

            self.deliver(now, rready)

            while oldest < len(quads) and granted[oldest]:
                oldest += 1

            next_window = self.pass_window(index + 1) if index + 1 < len(self.passes) else None
            self.track(now, requested, next_window)

            if oldest == len(quads):
                index += 1
                if index == len(self.passes):
                    return now + 1 + BACK_DELAY
                quads = pass_quads(self.rois[self.passes[index][0]], self.passes[index][1])
                pairs = bin_pairs(quads) if self.rule == "bin" else None
                granted = [False] * len(quads)
                oldest = 0
                requested = self.pass_window(index)
                presented_at = now + 1 + WINDOW_DELAY

            now += 1

    def inside_window(self, quad, presented):
        if self.all_resident:
            return True
        _, ox, oy = presented
        return all(ox <= tx <= ox + 1 and oy <= ty <= oy + 1 for _, tx, ty in quad.tiles)

    def usable(self, quad, presented, reserved, now):
        if not self.inside_window(quad, presented):
            return False
        if not all(self.resident(tile, now) for tile in quad.tiles):
            return False
        return not any(bank in reserved for bank, _, _ in quad.reads)

    def grant(self, quads, granted, oldest, pairs, presented, reserved, now):
        first = quads[oldest]
        if not self.inside_window(first, presented):
            return None

        if not all(self.resident(tile, now) for tile in first.tiles):
            self.counts["tile"] += 1
            return []
        if any(bank in reserved for bank, _, _ in first.reads):
            self.counts["fill"] += 1
            return []

        def usable(n):
            return self.usable(quads[n], presented, reserved, now)

        if self.rule == "window":
            bin_start = 4 * first.bin
            window = [n for n in range(bin_start, min(bin_start + 8, len(quads)))]
            partner = window_partner(quads, granted, window, oldest, usable)
        else:
            partner = pairs[oldest]
            if granted[partner] or partner < oldest or not usable(partner) \
                    or conflict(first, quads[partner]):
                partner = None

        if partner is None:
            self.counts["single"] += 1
            return [oldest]
        self.counts["pair"] += 1
        return [oldest, partner]


# ---------------------------------------------------------------- report

def estimate(rois, passes, rule, all_resident=False):
    engine = Engine(rois, passes, rule, all_resident)
    cycles = engine.run()
    samples = SAMPLES_PER_PASS * len(passes)

    return {
        "samples_per_cycle": samples / cycles,
        "cycles":            cycles,
        "fetches":           engine.fetches,
        "tiles_per_pass":    engine.fetches / len(passes),
        "stalls":            engine.counts["window"] + engine.counts["tile"] + engine.counts["fill"],
        "window":            engine.counts["window"],
        "tile":              engine.counts["tile"],
        "fill":              engine.counts["fill"],
        "single":            engine.counts["single"],
        "pair":              engine.counts["pair"],
        "moves":             engine.window_moves,
        "reads_per_pass":    engine.reads / len(passes),
        "writes":            engine.writes,
    }


def compulsory_tiles(rois, passes):
    tiles = set()
    for roi_index, group in passes:
        for quad in pass_quads(rois[roi_index], group):
            tiles |= quad.tiles
    return len(tiles)


def main():
    rois = workload.generate()
    passes = workload.pass_order(rois)
    rules = (("window", "two-bin window"), ("bin", "per-bin pairing"))

    # engine runs
    rows = []
    for rule, title in rules:
        rows.append((title, estimate(rois, passes, rule)))
    for rule, title in rules:
        rows.append((title + ", resident", estimate(rois, passes, rule, all_resident=True)))

    print("Workload: %d ROIs, %d passes, map %dx%d, memory latency %d cycles, fill buffer depth %d"
          % (len(rois), len(passes), workload.MAP_WIDTH, workload.MAP_HEIGHT, MEMORY_LATENCY, FILL_DEPTH))
    print()
    print("%-27s %8s %7s %7s %7s %7s %7s %7s %7s %7s"
          % ("pairing", "samp/cyc", "cycles", "fetches", "t/pass", "stall", "window", "tile", "fill", "single"))
    for title, r in rows:
        print("%-27s %8.3f %7d %7d %7.2f %7d %7d %7d %7d %7d"
              % (title, r["samples_per_cycle"], r["cycles"], r["fetches"], r["tiles_per_pass"],
                 r["stalls"], r["window"], r["tile"], r["fill"], r["single"]))

    # budgets
    cycles_per_pass = SAMPLES_PER_PASS / TARGET
    bank_slots = cycles_per_pass * BANKS
    compulsory = compulsory_tiles(rois, passes)

    print()
    print("Budgets per pass at %.1f samples per cycle: %.1f cycles, %d bank slots"
          % (TARGET, cycles_per_pass, bank_slots))
    print("%-27s %10s %10s %10s %10s %10s %10s"
          % ("pairing", "reads", "fill slots", "bank t/p", "axi t/p", "needed t/p", "bank bound"))
    for title, r in rows[:2]:
        left = bank_slots - r["reads_per_pass"]
        needed = compulsory / len(passes)
        bound = BANKS * SAMPLES_PER_PASS / (r["reads_per_pass"] + needed * WRITES_PER_TILE)
        print("%-27s %10.1f %10.1f %10.2f %10.2f %10.2f %10.3f"
              % (title, r["reads_per_pass"], left, left / WRITES_PER_TILE,
                 cycles_per_pass / BEATS, needed, bound))
    print()
    print("Distinct tiles read by the workload: %d (%.2f per pass)" % (compulsory, compulsory / len(passes)))
    print("Window moves: %d (two-bin window), %d (per-bin pairing)" % (rows[0][1]["moves"], rows[1][1]["moves"]))
    print()
    print("stall: cycles of a running pass without a grant, split into window (window")
    print("change), tile (tile not ready) and fill (bank held by an urgent fill write).")
    print("single: cycles with one grant. resident: every tile present, no fetch.")
    print("bank t/p: new tiles per pass that the bank slots left over can write.")
    print("bank bound: samples per cycle if every bank slot served the reads and the")
    print("fill writes of the tiles the workload needs, each tile fetched once.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
