# ============================================================================
# rroi_model.py : bit-exact reference model of the rotated ROI pooling
# ============================================================================

import math
from dataclasses import dataclass

CHANNELS    = 8
BINS        = 49
GRID        = 7
SAMPLES     = 14
TILE        = 16
TILE_BYTES  = 2048
QUARTER     = 128
ONE         = 16384


# ---------------------------------------------------------------- angles

def _round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


SINE_TABLE = [_round_half_away(ONE * math.sin(2.0 * math.pi * k / 512)) for k in range(QUARTER)]

# Entry 128 is decoded, not stored: a 7-bit index would wrap it to entry 0.
SINE_TABLE.append(ONE)


def sin_cos(angle):
    quadrant = (angle >> 7) & 3
    index    = angle & 127

    if quadrant == 0:
        return SINE_TABLE[index], SINE_TABLE[QUARTER - index]
    if quadrant == 1:
        return SINE_TABLE[QUARTER - index], -SINE_TABLE[index]
    if quadrant == 2:
        return -SINE_TABLE[index], -SINE_TABLE[QUARTER - index]
    return -SINE_TABLE[QUARTER - index], SINE_TABLE[index]


# ---------------------------------------------------------------- descriptor

@dataclass(frozen=True)
class Roi:
    cx:    int
    cy:    int
    w:     int
    h:     int
    angle: int
    tag:   int


def pack_descriptor(roi):
    return (roi.cx & 0xFFFF) \
        | (roi.cy & 0xFFFF) << 16 \
        | (roi.w & 0xFFFF) << 32 \
        | (roi.h & 0xFFFF) << 48 \
        | (roi.angle & 0x1FF) << 64 \
        | (roi.tag & 0xFFFF) << 80


def unpack_descriptor(word):
    return Roi(cx=word & 0xFFFF,
               cy=(word >> 16) & 0xFFFF,
               w=(word >> 32) & 0xFFFF,
               h=(word >> 48) & 0xFFFF,
               angle=(word >> 64) & 0x1FF,
               tag=(word >> 80) & 0xFFFF)


# ---------------------------------------------------------------- setup

@dataclass(frozen=True)
class Setup:
    ux:  int
    uy:  int
    vx:  int
    vy:  int
    p0x: int
    p0y: int


def setup(roi):
    sine, cosine = sin_cos(roi.angle)

    step_u = (roi.w * 4681) >> 10
    step_v = (roi.h * 4681) >> 10

    ux = (step_u * cosine) >> 10
    uy = (step_u * sine) >> 10
    vx = (step_v * -sine) >> 10
    vy = (step_v * cosine) >> 10

    p0x = (roi.cx << 10) - ((13 * (ux + vx)) >> 1)
    p0y = (roi.cy << 10) - ((13 * (uy + vy)) >> 1)

    return Setup(ux, uy, vx, vy, p0x, p0y)


def sample_point(steps, i, j):
    x = steps.p0x + i * steps.ux + j * steps.vx
    y = steps.p0y + i * steps.uy + j * steps.vy
    return x, y


# ---------------------------------------------------------------- samples

# Quad pixel order: p00, p10, p01, p11
QUAD_OFFSETS = ((0, 0), (1, 0), (0, 1), (1, 1))


@dataclass(frozen=True)
class Sample:
    bin:    int
    index:  int
    x:      int
    y:      int
    fx:     int
    fy:     int
    inside: bool
    reads:  tuple


def sample_coordinates(bin_index, index):
    bx = bin_index % GRID
    by = bin_index // GRID
    return 2 * bx + (index & 1), 2 * by + (index >> 1)


def make_sample(steps, bin_index, index, width, height):
    i, j = sample_coordinates(bin_index, index)
    x, y = sample_point(steps, i, j)

    pixel_x  = x >> 16
    pixel_y  = y >> 16
    fx       = (x >> 10) & 63
    fy       = (y >> 10) & 63
    inside   = 0 <= pixel_x < width and 0 <= pixel_y < height

    reads = (False, False, False, False)
    if inside:
        right  = pixel_x + 1 < width
        bottom = pixel_y + 1 < height
        reads  = (True, right, bottom, right and bottom)

    return Sample(bin_index, index, pixel_x, pixel_y, fx, fy, inside, reads)


def pass_samples(roi, width, height):
    steps = setup(roi)
    return [make_sample(steps, bin_index, index, width, height)
            for bin_index in range(BINS) for index in range(4)]


def sample_pixels(sample):
    return [(sample.x + dx, sample.y + dy)
            for (dx, dy), read in zip(QUAD_OFFSETS, sample.reads) if read]


# ---------------------------------------------------------------- arithmetic

def signed_byte(value):
    return ((value & 255) ^ 128) - 128


def interpolate(p00, p10, p01, p11, fx, fy):
    top    = p00 * (64 - fx) + p10 * fx
    bottom = p01 * (64 - fx) + p11 * fx
    return top * (64 - fy) + bottom * fy


def round_bin(total):
    quotient  = total >> 14
    remainder = total & 16383

    if remainder > 8192 or (remainder == 8192 and quotient & 1):
        quotient += 1

    return max(-128, min(127, quotient))


# ---------------------------------------------------------------- pooling

def feature_value(group, x, y, channel):
    return (x * 7 + y * 13 + channel * 29 + group * 53 + ((x ^ y) & 15) * 3) & 255


def pool(roi, width, height, group, pixel=feature_value, error_tiles=frozenset()):
    bins = []
    sums = [0] * CHANNELS
    error = False

    for sample in pass_samples(roi, width, height):
        values = [[0] * CHANNELS for _ in range(4)]

        for corner, (dx, dy) in enumerate(QUAD_OFFSETS):
            if not sample.reads[corner]:
                continue

            pixel_x = sample.x + dx
            pixel_y = sample.y + dy

            if (group, pixel_x >> 4, pixel_y >> 4) in error_tiles:
                error = True
                continue

            for channel in range(CHANNELS):
                values[corner][channel] = signed_byte(pixel(group, pixel_x, pixel_y, channel))

        for channel in range(CHANNELS):
            sums[channel] += interpolate(values[0][channel], values[1][channel],
                                         values[2][channel], values[3][channel],
                                         sample.fx, sample.fy)

        if sample.index == 3:
            bins.append(([round_bin(total) for total in sums], error))
            sums = [0] * CHANNELS
            error = False

    return bins


# ---------------------------------------------------------------- window

def corner_pixels(roi):
    steps = setup(roi)
    corners = [sample_point(steps, i, j) for i in (0, SAMPLES - 1) for j in (0, SAMPLES - 1)]
    return [(x >> 16, y >> 16) for x, y in corners]


def window_origin(roi):
    corners = corner_pixels(roi)
    return min(x for x, _ in corners) >> 4, min(y for _, y in corners) >> 4


def window_key(origin):
    wx, wy = origin
    return 64 * max(0, min(63, wy)) + max(0, min(63, wx))


# ---------------------------------------------------------------- memory

def tiles_across(size):
    return (size + TILE - 1) // TILE


def tile_address(base, group, tile_x, tile_y, tiles_x, tiles_y):
    return base + ((group * tiles_y + tile_y) * tiles_x + tile_x) * TILE_BYTES


def pixel_bank(x, y):
    lx = x & 15
    ly = y & 15
    return (((lx >> 1) ^ (ly >> 1)) & 1) << 2 | (ly & 1) << 1 | (lx & 1)


def pixel_word(slot, x, y):
    lx = x & 15
    ly = y & 15
    return slot << 5 | (ly >> 1) << 2 | lx >> 2


# ---------------------------------------------------------------- output

def pack_bin(tag, group, index, error, values):
    user = (tag & 0xFFFF) | (group & 0xFF) << 16 | (index & 0x3F) << 24 | int(error) << 30

    data = 0
    for channel, value in enumerate(values):
        data |= (value & 255) << (8 * channel)

    return user, data
