#!/usr/bin/env python3
# ============================================================================
# workload.py : sustained and reach workloads and their expected bins
# ============================================================================

import os
import sys
from dataclasses import dataclass

import rroi_model as model

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
GENERATOR = "model/workload.py"


class Lcg:
    def __init__(self, seed=1):
        self.state = seed

    def next(self):
        self.state = (1103515245 * self.state + 12345) & 0x7FFFFFFF
        return self.state >> 16

    def uniform(self, low, high):
        return low + self.next() % (high - low + 1)


@dataclass(frozen=True)
class Case:
    name:   str
    width:  int
    height: int
    groups: int
    rois:   tuple


def arrival_tag(arrival):
    # tags reach every bit of the field
    return (17 + 1337 * arrival) & 0xFFFF


# ---------------------------------------------------------------- footprint

def footprint_tiles(roi):
    # Corners of the rotated rectangle, scaled by 2 * 64 * 16384 so that the
    # table's sine and cosine keep the test exact.
    sine, cosine = model.sin_cos(roi.angle)
    xs = []
    ys = []
    for along_u in (-1, 1):
        for along_v in (-1, 1):
            xs.append(2 * model.ONE * roi.cx + along_u * roi.w * cosine - along_v * roi.h * sine)
            ys.append(2 * model.ONE * roi.cy + along_u * roi.w * sine + along_v * roi.h * cosine)

    scale = 2 * model.ONE * 64 * model.TILE
    return min(xs) // scale, max(xs) // scale, min(ys) // scale, max(ys) // scale


def footprint_window(roi):
    first_x, _, first_y, _ = footprint_tiles(roi)
    return first_x, first_y


def footprint_fits(roi):
    first_x, last_x, first_y, last_y = footprint_tiles(roi)
    return last_x - first_x <= 1 and last_y - first_y <= 1


def footprint_inside_map(roi, width, height):
    sine, cosine = model.sin_cos(roi.angle)
    for along_u in (-1, 1):
        for along_v in (-1, 1):
            x = 2 * model.ONE * roi.cx + along_u * roi.w * cosine - along_v * roi.h * sine
            y = 2 * model.ONE * roi.cy + along_u * roi.w * sine + along_v * roi.h * cosine
            if x < 0 or y < 0 or x >= 2 * model.ONE * 64 * width or y >= 2 * model.ONE * 64 * height:
                return False
    return True


# ---------------------------------------------------------------- reach workload

# The first workload, kept bit for bit as the stress run. Half of its
# footprints break the 2x2-tile rule, and it arrives in raster order.
REACH_WIDTH           = 200
REACH_HEIGHT          = 120
REACH_GROUPS          = 2
REACH_CLUSTER_COLUMNS = 4
REACH_CLUSTER_ROWS    = 3
REACH_CLUSTER_SIZE    = 4
REACH_CLUSTER_RADIUS  = 6 * 64
REACH_SIZE_MIN        = 8 * 64
REACH_SIZE_MAX        = 28 * 64
FIXED_ANGLES          = 16


def generate_reach():
    sequence = Lcg(1)
    drafts = []

    # centres and sizes
    for row in range(REACH_CLUSTER_ROWS):
        for column in range(REACH_CLUSTER_COLUMNS):
            centre_x = (2 * column + 1) * REACH_WIDTH * 64 // (2 * REACH_CLUSTER_COLUMNS)
            centre_y = (2 * row + 1) * REACH_HEIGHT * 64 // (2 * REACH_CLUSTER_ROWS)

            for _ in range(REACH_CLUSTER_SIZE):
                while True:
                    dx = sequence.uniform(-REACH_CLUSTER_RADIUS, REACH_CLUSTER_RADIUS)
                    dy = sequence.uniform(-REACH_CLUSTER_RADIUS, REACH_CLUSTER_RADIUS)
                    if dx * dx + dy * dy <= REACH_CLUSTER_RADIUS * REACH_CLUSTER_RADIUS:
                        break

                width  = sequence.uniform(REACH_SIZE_MIN, REACH_SIZE_MAX)
                height = sequence.uniform(REACH_SIZE_MIN, REACH_SIZE_MAX)
                drafts.append([centre_x + dx, centre_y + dy, width, height])

    # every multiple of 22.5 degrees, then drawn codes, shuffled
    angles = [32 * k for k in range(FIXED_ANGLES)]
    angles += [sequence.uniform(0, 511) for _ in range(len(drafts) - FIXED_ANGLES)]
    for i in range(len(angles) - 1, 0, -1):
        j = sequence.uniform(0, i)
        angles[i], angles[j] = angles[j], angles[i]

    # raster order of centres
    order = sorted(range(len(drafts)), key=lambda n: (drafts[n][1], drafts[n][0], n))

    rois = []
    for arrival, n in enumerate(order):
        cx, cy, width, height = drafts[n]
        rois.append(model.Roi(cx, cy, width, height, angles[n], arrival_tag(arrival)))

    return Case("reach", REACH_WIDTH, REACH_HEIGHT, REACH_GROUPS, tuple(rois))


# ---------------------------------------------------------------- sustained workload

# A dense aerial scene on a map of 14 x 9 tiles whose last column and row
# are partial: a parking lot of 5 x 2 windows one tile apart, a quay of 5
# windows along the bottom edge, and one lone window.
WORKLOAD_WIDTH     = 216
WORKLOAD_HEIGHT    = 136
WORKLOAD_GROUPS    = 2
WORKLOAD_SEED      = 1
LOT_WINDOWS        = [(x, y) for y in (1, 2) for x in range(2, 7)]
QUAY_WINDOWS       = [(x, 7) for x in range(8, 13)]
LONE_WINDOWS       = [(10, 4)]
WINDOW_ROIS_MIN    = 6
WINDOW_ROIS_MAX    = 11
LENGTH_MIN         = 8 * 64
LENGTH_MAX         = 24 * 64
BREADTH_MIN        = 5 * 64
BREADTH_MAX        = 14 * 64
DISORDER           = 8


def place_in_window(sequence, window, angle, width, height):
    # Centre ranges that keep the smallest corner tile at the window origin
    # and the largest one inside the window, then an exact check.
    origin_x, origin_y = window
    sine, cosine = model.sin_cos(angle)

    for _ in range(200):
        length  = sequence.uniform(LENGTH_MIN, LENGTH_MAX)
        breadth = sequence.uniform(BREADTH_MIN, min(BREADTH_MAX, length))
        half_x = (abs(length * cosine) + abs(breadth * sine)) // (2 * model.ONE) + 1
        half_y = (abs(length * sine) + abs(breadth * cosine)) // (2 * model.ONE) + 1

        low_x  = 16 * 64 * origin_x + half_x
        high_x = min(16 * 64 * (origin_x + 1) + half_x, 16 * 64 * (origin_x + 2) - half_x, 64 * width - half_x) - 1
        low_y  = 16 * 64 * origin_y + half_y
        high_y = min(16 * 64 * (origin_y + 1) + half_y, 16 * 64 * (origin_y + 2) - half_y, 64 * height - half_y) - 1
        if low_x > high_x or low_y > high_y:
            continue

        roi = model.Roi(sequence.uniform(low_x, high_x), sequence.uniform(low_y, high_y),
                        length, breadth, angle, 0)
        if footprint_fits(roi) and footprint_window(roi) == window \
                and footprint_inside_map(roi, width, height):
            return roi

    raise RuntimeError("no placement for angle %d in window %s" % (angle, window))


def disorder(count, sequence, places=DISORDER):
    # Each ROI slips back by up to the given number of places, so none ends
    # more than that far from its sorted position.
    slip = [sequence.uniform(0, places) for _ in range(count)]
    return sorted(range(count), key=lambda n: (n + slip[n], n))


def generate_workload():
    sequence = Lcg(WORKLOAD_SEED)
    windows = LOT_WINDOWS + QUAY_WINDOWS + LONE_WINDOWS
    counts = [sequence.uniform(WINDOW_ROIS_MIN, WINDOW_ROIS_MAX) for _ in windows]

    # every multiple of 22.5 degrees, then drawn codes, shuffled
    total = sum(counts)
    angles = [32 * k for k in range(FIXED_ANGLES)]
    angles += [sequence.uniform(0, 511) for _ in range(total - FIXED_ANGLES)]
    for i in range(len(angles) - 1, 0, -1):
        j = sequence.uniform(0, i)
        angles[i], angles[j] = angles[j], angles[i]

    drafts = []
    for window, count in zip(windows, counts):
        for _ in range(count):
            drafts.append(place_in_window(sequence, window, angles[len(drafts)], WORKLOAD_WIDTH, WORKLOAD_HEIGHT))

    # window-key order of footprints, raster of centres within a window
    def sort_key(roi):
        return model.window_key(footprint_window(roi)), roi.cy, roi.cx

    ordered = sorted(drafts, key=sort_key)
    arrival = [ordered[n] for n in disorder(len(ordered), sequence)]

    rois = [model.Roi(roi.cx, roi.cy, roi.w, roi.h, roi.angle, arrival_tag(n)) for n, roi in enumerate(arrival)]
    return Case("workload", WORKLOAD_WIDTH, WORKLOAD_HEIGHT, WORKLOAD_GROUPS, tuple(rois))


CASES = {"workload": generate_workload, "reach": generate_reach}


# ---------------------------------------------------------------- case figures

def displacement(case):
    # distance of each ROI from its place in window-key order
    keys = [model.window_key(footprint_window(roi)) for roi in case.rois]
    ranked = sorted(range(len(keys)), key=lambda n: (keys[n], n))
    position = {n: place for place, n in enumerate(ranked)}

    # among equal keys any order is sorted, so take the nearest place
    worst = 0
    for n, key in enumerate(keys):
        same = [position[m] for m in range(len(keys)) if keys[m] == key]
        low = min(same)
        high = max(same)
        worst = max(worst, max(low - n, n - high, 0))
    return worst


def figures(case):
    windows = {}
    for roi in case.rois:
        windows.setdefault(footprint_window(roi), []).append(roi)

    return {
        "rois":          len(case.rois),
        "windows":       len(windows),
        "density":       len(case.rois) / len(windows),
        "footprints_in": sum(footprint_fits(roi) for roi in case.rois),
        "setup_differs": sum(model.window_origin(roi) != footprint_window(roi) for roi in case.rois),
        "angles":        len({roi.angle for roi in case.rois}),
        "displacement":  displacement(case),
    }


# ---------------------------------------------------------------- files

def case_file(name, kind):
    return os.path.join(CASES_DIR, "%s_%s.hex" % (name, kind))


def canonical_passes(case):
    ordered = sorted(range(len(case.rois)), key=lambda n: case.rois[n].tag)
    return [(n, group) for n in ordered for group in range(case.groups)]


def bin_lines(case):
    lines = []
    for n, group in canonical_passes(case):
        roi = case.rois[n]
        bins = model.pool(roi, case.width, case.height, group)

        for index, (values, error) in enumerate(bins):
            user, data = model.pack_bin(roi.tag, group, index, error, values)
            last = int(index == model.BINS - 1)
            lines.append("%024x" % (last << 95 | user << 64 | data))

    return lines


def descriptor_lines(case):
    return ["%032x" % model.pack_descriptor(roi) for roi in case.rois]


def map_lines(case):
    return ["%x" % case.width, "%x" % case.height, "%x" % case.groups]


def file_text(case, kind):
    if kind == "rois":
        title = "roi_data[127:0] per line, arrival order"
        lines = descriptor_lines(case)
    elif kind == "bins":
        # Pass order depends on cycle timing, so passes are listed by tag, then group.
        title = "{bin_tlast, bin_tuser[30:0], bin_tdata[63:0]} per line, passes by tag then group, bins in index order"
        lines = bin_lines(case)
    else:
        title = "map width, map height (pixels), channel groups"
        lines = map_lines(case)

    return "// generated by %s: %s\n" % (GENERATOR, title) + "\n".join(lines) + "\n"


def write_case(case):
    for kind in ("rois", "bins", "map"):
        with open(case_file(case.name, kind), "w") as handle:
            handle.write(file_text(case, kind))


def main():
    for name, generate in CASES.items():
        case = generate()
        write_case(case)
        numbers = figures(case)
        print("%-9s %3d ROIs, %2d windows, %.2f ROIs a window, %d footprints in their window, "
              "%d setup windows differ, %d angle codes, displacement %d"
              % (name, numbers["rois"], numbers["windows"], numbers["density"], numbers["footprints_in"],
                 numbers["setup_differs"], numbers["angles"], numbers["displacement"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
