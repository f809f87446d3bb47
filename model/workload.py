#!/usr/bin/env python3
# ============================================================================
# workload.py : sustained sorted-ROI workload and its expected bins
# ============================================================================

import os

import rroi_model as model

MAP_WIDTH        = 200
MAP_HEIGHT       = 120
GROUPS           = 2
CLUSTER_COLUMNS  = 4
CLUSTER_ROWS     = 3
CLUSTER_SIZE     = 4
CLUSTER_RADIUS   = 6 * 64
SIZE_MIN         = 8 * 64
SIZE_MAX         = 28 * 64
FIXED_ANGLES     = 16
QUEUE_DEPTH      = 12
BATCH_LIMIT      = 4
STARVATION_LIMIT = 8

ROOT       = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROIS_FILE  = os.path.join(ROOT, "tests", "cases", "workload_rois.hex")
BINS_FILE  = os.path.join(ROOT, "tests", "cases", "workload_bins.hex")


# ---------------------------------------------------------------- generator

class Lcg:
    def __init__(self, seed=1):
        self.state = seed

    def next(self):
        self.state = (1103515245 * self.state + 12345) & 0x7FFFFFFF
        return self.state >> 16

    def uniform(self, low, high):
        return low + self.next() % (high - low + 1)


def generate():
    sequence = Lcg(1)
    drafts = []

    # centres and sizes
    for row in range(CLUSTER_ROWS):
        for column in range(CLUSTER_COLUMNS):
            centre_x = (2 * column + 1) * MAP_WIDTH * 64 // (2 * CLUSTER_COLUMNS)
            centre_y = (2 * row + 1) * MAP_HEIGHT * 64 // (2 * CLUSTER_ROWS)

            for _ in range(CLUSTER_SIZE):
                while True:
                    dx = sequence.uniform(-CLUSTER_RADIUS, CLUSTER_RADIUS)
                    dy = sequence.uniform(-CLUSTER_RADIUS, CLUSTER_RADIUS)
                    if dx * dx + dy * dy <= CLUSTER_RADIUS * CLUSTER_RADIUS:
                        break

                width  = sequence.uniform(SIZE_MIN, SIZE_MAX)
                height = sequence.uniform(SIZE_MIN, SIZE_MAX)
                drafts.append([centre_x + dx, centre_y + dy, width, height])

    # every multiple of 22.5 degrees, then drawn codes, shuffled
    angles = [32 * k for k in range(FIXED_ANGLES)]
    angles += [sequence.uniform(0, 511) for _ in range(len(drafts) - FIXED_ANGLES)]
    for i in range(len(angles) - 1, 0, -1):
        j = sequence.uniform(0, i)
        angles[i], angles[j] = angles[j], angles[i]

    # raster order of centres, as the NMS block sends them
    order = sorted(range(len(drafts)), key=lambda n: (drafts[n][1], drafts[n][0], n))

    # tags reach every bit of the field
    rois = []
    for arrival, n in enumerate(order):
        cx, cy, width, height = drafts[n]
        tag = 17 + 1337 * arrival
        rois.append(model.Roi(cx, cy, width, height, angles[n], tag))

    return rois


# ---------------------------------------------------------------- queue order

def choose_batch(entries, last_window, last_key):
    starved = [entry for entry in entries if entry["passed"] >= STARVATION_LIMIT]
    if starved:
        window = starved[0]["window"]
        return [entry for entry in entries if entry["window"] == window][:BATCH_LIMIT]

    same = [entry for entry in entries if entry["window"] == last_window]
    if same:
        return same[:BATCH_LIMIT]

    later = [entry for entry in entries if entry["key"] >= last_key]
    candidates = later if later else entries
    smallest = min(entry["key"] for entry in candidates)
    window = next(entry["window"] for entry in candidates if entry["key"] == smallest)
    return [entry for entry in candidates if entry["window"] == window][:BATCH_LIMIT]


def pass_order(rois, groups=GROUPS, refill_first=True):
    # Arrival timing: all ROIs are offered back to back and set up faster than
    # a pass runs. The first batch starts as soon as the first ROI is in, and
    # every later batch is chosen from a full queue. With refill_first the
    # entry that leaves is replaced before the next choice, else just after it.
    arrivals = [{"roi": n,
                 "window": model.window_origin(roi),
                 "key": model.window_key(model.window_origin(roi)),
                 "passed": 0} for n, roi in enumerate(rois)]

    entries = [arrivals.pop(0)]
    last_window = None
    last_key = 0
    passes = []

    while entries:
        batch = choose_batch(entries, last_window, last_key)

        for entry in entries:
            if entry not in batch:
                entry["passed"] += 1

        for group in range(groups):
            for entry in batch:
                passes.append((entry["roi"], group))

        last_window = batch[-1]["window"]
        last_key = batch[-1]["key"]

        entries = [entry for entry in entries if entry not in batch]
        while arrivals and len(entries) < QUEUE_DEPTH - (0 if refill_first else 1):
            entries.append(arrivals.pop(0))

    return passes


# ---------------------------------------------------------------- files

def canonical_passes(rois, groups=GROUPS):
    ordered = sorted(range(len(rois)), key=lambda n: rois[n].tag)
    return [(n, group) for n in ordered for group in range(groups)]


def bin_lines(rois, passes):
    lines = []
    for n, group in passes:
        roi = rois[n]
        bins = model.pool(roi, MAP_WIDTH, MAP_HEIGHT, group)

        for index, (values, error) in enumerate(bins):
            user, data = model.pack_bin(roi.tag, group, index, error, values)
            last = int(index == model.BINS - 1)
            lines.append("%024x" % (last << 95 | user << 64 | data))

    return lines


def descriptor_lines(rois):
    return ["%032x" % model.pack_descriptor(roi) for roi in rois]


def write_files(rois_path=ROIS_FILE, bins_path=BINS_FILE):
    rois = generate()

    with open(rois_path, "w") as handle:
        handle.write("// generated by model/workload.py: roi_data[127:0] per line, arrival order\n")
        handle.write("\n".join(descriptor_lines(rois)) + "\n")

    # Pass order depends on cycle timing, so passes are listed by tag, then group.
    with open(bins_path, "w") as handle:
        handle.write("// generated by model/workload.py: {bin_tlast, bin_tuser[30:0], bin_tdata[63:0]}"
                     " per line, passes by tag then group, bins in index order\n")
        handle.write("\n".join(bin_lines(rois, canonical_passes(rois))) + "\n")


if __name__ == "__main__":
    write_files()
