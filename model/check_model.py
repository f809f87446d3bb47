#!/usr/bin/env python3
# ============================================================================
# check_model.py : self-checks of the reference model and workload
# ============================================================================

import math
import sys
import traceback

import rroi_model as model
import workload


def uniform(value):
    return lambda group, x, y, channel: value & 255


def ramp_x(group, x, y, channel):
    return x & 255


# ---------------------------------------------------------------- angles

def check_sine_table():
    table = model.SINE_TABLE
    assert len(table) == 129
    assert table[0] == 0
    assert table[32] == 6270
    assert table[64] == 11585
    assert table[127] == 16383
    assert table[128] == 16384
    assert all(table[k] < table[k + 1] for k in range(128))

    for k in range(128):
        exact = 16384 * math.sin(2 * math.pi * k / 512)
        assert abs(table[k] - exact) <= 0.5


def check_angle_symmetry():
    for angle in range(512):
        sine, cosine = model.sin_cos(angle)
        mirror_sine, mirror_cosine = model.sin_cos((512 - angle) % 512)
        turned_sine, turned_cosine = model.sin_cos((angle + 128) % 512)

        assert mirror_sine == -sine and mirror_cosine == cosine, angle
        assert turned_sine == cosine and turned_cosine == -sine, angle
        assert abs(sine * sine + cosine * cosine - (1 << 28)) < (1 << 16), angle

    assert model.sin_cos(0) == (0, 16384)
    assert model.sin_cos(128) == (16384, 0)
    assert model.sin_cos(256) == (0, -16384)
    assert model.sin_cos(384) == (-16384, 0)


# ---------------------------------------------------------------- setup

def check_descriptor():
    roi = model.Roi(cx=0x1234, cy=0xFEDC, w=0x0380, h=0x0700, angle=0x1A5, tag=0xBEEF)
    word = model.pack_descriptor(roi)
    assert (word >> 64) & 0x1FF == 0x1A5
    assert (word >> 80) & 0xFFFF == 0xBEEF
    assert model.unpack_descriptor(word) == roi

    reserved = word | (0x7F << 73) | (0xFFFFFFFF << 96)
    assert model.unpack_descriptor(reserved) == roi


def check_steps():
    # centre (10, 10), 14 x 14 pixels: steps of 65520 / 65536 pixel
    steps = model.setup(model.Roi(640, 640, 896, 896, 0, 0))
    assert (steps.ux, steps.uy, steps.vx, steps.vy) == (65520, 0, 0, 65520)
    assert (steps.p0x, steps.p0y) == (229480, 229480)

    turned = model.setup(model.Roi(640, 640, 896, 896, 128, 0))
    assert (turned.ux, turned.uy, turned.vx, turned.vy) == (0, 65520, -65520, 0)
    assert (turned.p0x, turned.p0y) == (1081240, 229480)

    first = model.pass_samples(model.Roi(640, 640, 896, 896, 128, 0), 100, 100)[0]
    assert (first.x, first.y, first.fx, first.fy) == (16, 3, 31, 32)


def check_sample_geometry():
    for angle in range(0, 512, 7):
        roi = model.Roi(50 * 64, 40 * 64, 20 * 64, 10 * 64, angle, 0)
        steps = model.setup(roi)
        theta = 2 * math.pi * angle / 512

        for i, j in ((0, 0), (13, 0), (0, 13), (13, 13), (6, 9)):
            u = (i - 6.5) * 20 / 14
            v = (j - 6.5) * 10 / 14
            x = 50 + u * math.cos(theta) - v * math.sin(theta)
            y = 40 + u * math.sin(theta) + v * math.cos(theta)

            fixed_x, fixed_y = model.sample_point(steps, i, j)
            assert abs(fixed_x / 65536 - x) < 0.02, (angle, i, j)
            assert abs(fixed_y / 65536 - y) < 0.02, (angle, i, j)


# ---------------------------------------------------------------- pooling

def check_uniform_map():
    roi = model.Roi(2560, 1920, 1500, 900, 77, 3)
    for value in (-128, -1, 0, 5, 127):
        for values, error in model.pool(roi, 100, 80, 0, uniform(value)):
            assert values == [value] * model.CHANNELS
            assert not error


def check_ramp_bins():
    # pixel value x: bin 0 averages 3.5, 3.5, 4.5, 4.5; bin 6 sums to 261888
    bins = model.pool(model.Roi(640, 640, 896, 896, 0, 0), 100, 100, 0, ramp_x)
    assert bins[0][0] == [4] * 8
    assert bins[1][0] == [6] * 8
    assert bins[6][0] == [16] * 8


def check_outside_samples():
    # centre x 6.0: column 0 lies at x = -0.5 and reads zero, column 1 at x = 0.5
    roi = model.Roi(384, 640, 896, 896, 0, 0)
    first = model.pass_samples(roi, 50, 50)[0]
    assert first.x == -1 and not first.inside

    expected = {6: 3, 5: 2, 7: 4, -5: -2, -7: -4}
    for value, half in expected.items():
        bins = model.pool(roi, 50, 50, 0, uniform(value))
        assert bins[0][0] == [half] * 8, (value, bins[0][0])


def check_edge_masks():
    # one pixel wide map: p10 and p11 read zero, so an inside sample keeps half its weight
    roi = model.Roi(384, 640, 896, 896, 0, 0)
    bins = model.pool(roi, 1, 50, 0, uniform(8))
    assert bins[0][0] == [2] * 8
    assert bins[1][0] == [0] * 8


def check_rounding():
    cases = {
        0: 0, 8191: 0, 8192: 0, 8193: 1, 3 * 8192: 2, 5 * 8192: 2, 7 * 8192: 4,
        -8192: 0, -8193: -1, -3 * 8192: -2, -5 * 8192: -2,
        127 * 16384 + 8192: 127, 128 * 16384: 127, -128 * 16384: -128, -129 * 16384: -128,
        -128 * 16384 - 8192: -128,
    }
    for total, expected in cases.items():
        assert model.round_bin(total) == expected, (total, model.round_bin(total), expected)


def check_error_flags():
    # centre (16, 8): bin columns 0 to 3 touch tile (0, 0), columns 4 to 6 lie in tile (1, 0)
    roi = model.Roi(1024, 512, 896, 896, 0, 0)
    bins = model.pool(roi, 100, 100, 1, uniform(20), error_tiles={(1, 0, 0)})

    for index, (values, error) in enumerate(bins):
        column = index % 7
        assert error == (column <= 3), index
        if column <= 2:
            assert values == [0] * 8
        if column >= 4:
            assert values == [20] * 8

    clean = model.pool(roi, 100, 100, 0, uniform(20), error_tiles={(1, 0, 0)})
    assert not any(error for _, error in clean)


# ---------------------------------------------------------------- memory

def check_window():
    roi = model.Roi(640, 640, 896, 896, 0, 0)
    assert model.window_origin(roi) == (0, 0)

    edge = model.Roi(384, 2000, 896, 896, 0, 0)
    assert model.window_origin(edge) == (-1, 1)
    assert model.window_key((-1, 1)) == 64
    assert model.window_key((70, 3)) == 3 * 64 + 63


def check_banks():
    for y in range(32):
        for x in range(32):
            banks = {model.pixel_bank(x + dx, y + dy) for dx, dy in model.QUAD_OFFSETS}
            assert len(banks) == 4, (x, y)

    for beat in range(64):
        row = beat >> 2
        for m in range(4):
            x = 4 * (beat & 3) + m
            bank = (((m >> 1) ^ (row >> 1)) & 1) << 2 | (row & 1) << 1 | (m & 1)
            assert model.pixel_bank(x, row) == bank
            assert model.pixel_word(5, x, row) == 5 << 5 | (row >> 1) << 2 | (beat & 3)

    assert model.tile_address(0x800, 1, 2, 3, 13, 8) == 0x800 + ((8 + 3) * 13 + 2) * 2048


# ---------------------------------------------------------------- workloads

def case_lines(name, kind):
    with open(workload.case_file(name, kind)) as handle:
        lines = [line.strip() for line in handle]
    assert lines[0].startswith("// generated by model/workload.py"), (name, kind)
    return lines[1:]


def compare_case_files(case):
    assert case_lines(case.name, "rois") == workload.descriptor_lines(case)
    assert case_lines(case.name, "map") == workload.map_lines(case)
    bins = case_lines(case.name, "bins")
    assert len(bins) == len(case.rois) * case.groups * model.BINS
    assert bins == workload.bin_lines(case)


def check_footprint():
    # 20 x 10 pixels at (16, 16): corners from x = 6 to 26, tiles 0 and 1
    roi = model.Roi(16 * 64, 16 * 64, 20 * 64, 10 * 64, 0, 0)
    assert workload.footprint_tiles(roi) == (0, 1, 0, 1)
    assert workload.footprint_fits(roi) and workload.footprint_window(roi) == (0, 0)

    # turned a quarter, the 20 pixels run down: y from 6 to 26
    turned = model.Roi(24 * 64, 16 * 64, 20 * 64, 10 * 64, 128, 0)
    assert workload.footprint_tiles(turned) == (1, 1, 0, 1)

    # 40 pixels wide spans three tile columns
    wide = model.Roi(40 * 64, 8 * 64, 40 * 64, 4 * 64, 0, 0)
    assert not workload.footprint_fits(wide)
    assert not workload.footprint_inside_map(model.Roi(4 * 64, 8 * 64, 10 * 64, 4 * 64, 0, 0), 100, 100)


def check_disorder():
    sequence = workload.Lcg(5)
    order = workload.disorder(500, sequence)
    assert sorted(order) == list(range(500))
    assert max(abs(place - n) for place, n in enumerate(order)) <= workload.DISORDER
    assert order != list(range(500))


def check_reach_case():
    case = workload.generate_reach()
    assert (case.width, case.height, case.groups, len(case.rois)) == (200, 120, 2, 48)
    assert all(512 <= roi.w <= 1792 and 512 <= roi.h <= 1792 for roi in case.rois)
    assert {0, 32, 64, 128, 256, 384} <= {roi.angle for roi in case.rois}
    assert [(roi.cy, roi.cx) for roi in case.rois] == sorted((roi.cy, roi.cx) for roi in case.rois)
    compare_case_files(case)


def check_workload_case():
    case = workload.generate_workload()
    numbers = workload.figures(case)
    assert case.width % 16 and case.height % 16 and case.groups == 2
    assert 96 <= len(case.rois) <= 160
    assert numbers["footprints_in"] == len(case.rois)
    assert numbers["density"] >= 8
    assert numbers["displacement"] <= workload.DISORDER
    assert all(workload.footprint_inside_map(roi, case.width, case.height) for roi in case.rois)
    assert {32 * k for k in range(16)} <= {roi.angle for roi in case.rois}
    assert len({roi.tag for roi in case.rois}) == len(case.rois)
    compare_case_files(case)


# ---------------------------------------------------------------- runner

def main():
    checks = [value for name, value in sorted(globals().items()) if name.startswith("check_")]
    failed = 0

    for check in checks:
        try:
            check()
            print("pass  %s" % check.__name__)
        except Exception:
            failed += 1
            print("FAIL  %s" % check.__name__)
            traceback.print_exc(limit=2, file=sys.stdout)

    print("check_model: %d passed, %d failed" % (len(checks) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
