#!/usr/bin/env python3
"""Bit-exact reference model of the Turquoise-VSC volume scan converter."""

import argparse
import sys
from dataclasses import dataclass

import numpy as np

# Frame
HEADER_BEATS = 8
SAMPLE_BEATS = 256
FRAME_BEATS = HEADER_BEATS + SAMPLE_BEATS
HEADER_WORDS = 32
BRICK_SHAPE = (8, 8, 32)

# Fixed point
FRACTION_BITS = 20
ONE = 1 << FRACTION_BITS
WORD_MASK = (1 << 32) - 1

# Levels, sizes along u, v, w
LEVEL_SIZES = ((8, 8, 32), (4, 4, 16), (2, 2, 8))
LEVEL_OFFSETS = (0, 1 << 19, 3 << 19)
LEVEL_SHIFTS = (12, 13, 14)

# Throughput
LANES = 8
CLOCK_HZ = 1.0 / 689.6e-12

TERM_NAMES = ("C0", "Cx", "Cy", "Cz", "Cxx", "Cyy", "Czz", "Cxy", "Cxz", "Cyz")
COORDINATE_NAMES = ("u", "v", "w")


def signed32(value):
    value &= WORD_MASK
    return value - (1 << 32) if value >> 31 else value


def signed32_array(values):
    return ((values + (1 << 31)) & WORD_MASK) - (1 << 31)


def valid_region(level, axis):
    """Coordinates (Q12.20) that no clamp changes on this level: lower <= c < upper."""
    lower = LEVEL_OFFSETS[level]
    upper = lower + (LEVEL_SIZES[level][axis] - 1) * (ONE << level)
    return lower, upper


# Header

@dataclass
class Header:
    tag: int
    size: tuple
    terms: tuple
    origin: tuple = (0, 0, 0)

    @property
    def voxel_count(self):
        size_x, size_y, size_z = self.size
        return size_x * size_y * size_z


def decode_header(words):
    first = words[0]
    size = ((first >> 16) & 31, (first >> 21) & 31, (first >> 26) & 31)
    terms = tuple(
        tuple(signed32(word) for word in words[1 + 10 * c:11 + 10 * c])
        for c in range(3))
    last = words[31]
    origin = (last & 511, (last >> 9) & 511, (last >> 18) & 511)
    return Header(first & 0xFFFF, size, terms, origin)


def encode_header(header):
    if not 0 <= header.tag < 1 << 16:
        raise ValueError(f"tag {header.tag} is not 16 bits")
    if any(not 0 <= n < 32 for n in header.size):
        raise ValueError(f"box size {header.size} is not 5 bits per axis")
    if any(not 0 <= n < 512 for n in header.origin):
        raise ValueError(f"origin {header.origin} is not 9 bits per axis")
    size_x, size_y, size_z = header.size
    words = [header.tag | size_x << 16 | size_y << 21 | size_z << 26]
    for terms in header.terms:
        if len(terms) != 10:
            raise ValueError("a coordinate has ten terms")
        for term in terms:
            if not -(1 << 31) <= term < 1 << 31:
                raise ValueError(f"term {term} is not a signed 32-bit number")
            words.append(term & WORD_MASK)
    origin_x, origin_y, origin_z = header.origin
    words.append(origin_x | origin_y << 9 | origin_z << 18)
    return words


# Frames and deframer

@dataclass
class Brick:
    words: list
    samples: np.ndarray
    short_frame: bool = False
    long_frame: bool = False

    @property
    def header(self):
        return decode_header(self.words)


@dataclass
class DeframeResult:
    bricks: list
    short_frame: bool
    long_frame: bool
    dropped_beats: int
    pending_beats: int

    @property
    def status(self):
        return int(self.short_frame) | int(self.long_frame) << 1


def sample_beat_position(n):
    """Beam x, beam y and first sample of sample beat n."""
    return (n >> 2) & 7, n >> 5, 8 * (n & 3)


def frame_beats(words, samples):
    """The 264 beats of a well-formed frame, as (tdata, tlast)."""
    beats = []
    for k in range(HEADER_BEATS):
        tdata = 0
        for j in range(4):
            tdata |= (words[4 * k + j] & WORD_MASK) << (32 * j)
        beats.append((tdata, False))
    for n in range(SAMPLE_BEATS):
        x, y, z = sample_beat_position(n)
        tdata = 0
        for i in range(8):
            tdata |= int(samples[x, y, z + i]) << (16 * i)
        beats.append((tdata, n == SAMPLE_BEATS - 1))
    return beats


def assemble_brick(frame):
    """Header words and samples of the beats of one frame; missing beats read as zero."""
    words = [0] * HEADER_WORDS
    samples = np.zeros(BRICK_SHAPE, dtype=np.uint16)
    for position, tdata in enumerate(frame):
        if position < HEADER_BEATS:
            for j in range(4):
                words[4 * position + j] = (tdata >> (32 * j)) & WORD_MASK
        else:
            x, y, z = sample_beat_position(position - HEADER_BEATS)
            for i in range(8):
                samples[x, y, z + i] = (tdata >> (16 * i)) & 0xFFFF
    return Brick(words, samples)


def deframe(beats):
    """Split a beat stream into bricks as the deframer does.

    A frame ends at tlast or at its 264th beat. An early tlast pads the frame
    with zero beats (short). A 264th beat without tlast closes the brick, and
    every beat after it up to and including the next tlast is dropped (long).
    """
    bricks = []
    frame = []
    dropping = False
    short_frame = False
    long_frame = False
    dropped = 0

    for tdata, tlast in beats:
        if dropping:
            dropped += 1
            dropping = not tlast
            continue

        frame.append(tdata)
        if not tlast and len(frame) < FRAME_BEATS:
            continue

        brick = assemble_brick(frame)
        if len(frame) < FRAME_BEATS:
            brick.short_frame = True
            short_frame = True
        elif not tlast:
            brick.long_frame = True
            long_frame = True
            dropping = True
        bricks.append(brick)
        frame = []

    return DeframeResult(bricks, short_frame, long_frame, dropped, len(frame))


# Pyramid

def downsample(level):
    """Rounded mean of every 2x2x2 box, in plain loops (the reference)."""
    size_x, size_y, size_z = level.shape
    coarse = np.zeros((size_x // 2, size_y // 2, size_z // 2), dtype=np.int64)
    for x in range(size_x // 2):
        for y in range(size_y // 2):
            for z in range(size_z // 2):
                total = 0
                for a in (0, 1):
                    for b in (0, 1):
                        for c in (0, 1):
                            total += int(level[2 * x + a, 2 * y + b, 2 * z + c])
                coarse[x, y, z] = (total + 4) >> 3
    return coarse


def downsample_array(level):
    size_x, size_y, size_z = level.shape
    boxes = np.asarray(level, dtype=np.int64).reshape(
        size_x // 2, 2, size_y // 2, 2, size_z // 2, 2)
    return (boxes.sum(axis=(1, 3, 5)) + 4) >> 3


def pyramid(samples, reference=False):
    """Levels 0, 1 and 2 of a brick, as int64 arrays indexed [x][y][z]."""
    step = downsample if reference else downsample_array
    level0 = np.asarray(samples, dtype=np.int64)
    level1 = step(level0)
    level2 = step(level1)
    return [level0, level1, level2]


# Voxel coordinates

def coordinate(terms, i, j, k):
    c0, cx, cy, cz, cxx, cyy, czz, cxy, cxz, cyz = terms
    value = (c0 + i * cx + j * cy + k * cz
             + i * (i - 1) // 2 * cxx + j * (j - 1) // 2 * cyy
             + k * (k - 1) // 2 * czz
             + i * j * cxy + i * k * cxz + j * k * cyz)
    return signed32(value)


def local_differences(terms, i, j, k):
    _, cx, cy, cz, cxx, cyy, czz, cxy, cxz, cyz = terms
    dx = cx + i * cxx + j * cxy + k * cxz
    dy = cy + j * cyy + i * cxy + k * cyz
    dz = cz + k * czz + i * cxz + j * cyz
    return signed32(dx), signed32(dy), signed32(dz)


def box_indices(size):
    """Voxel indices i, j, k of a box in visiting order, x fastest."""
    size_x, size_y, size_z = size
    k, j, i = np.meshgrid(np.arange(size_z), np.arange(size_y),
                          np.arange(size_x), indexing="ij")
    return i.ravel(), j.ravel(), k.ravel()


def coordinate_array(terms, i, j, k):
    c0, cx, cy, cz, cxx, cyy, czz, cxy, cxz, cyz = (np.int64(t) for t in terms)
    value = (c0 + i * cx + j * cy + k * cz
             + i * (i - 1) // 2 * cxx + j * (j - 1) // 2 * cyy
             + k * (k - 1) // 2 * czz
             + i * j * cxy + i * k * cxz + j * k * cyz)
    return signed32_array(value)


def local_differences_array(terms, i, j, k):
    _, cx, cy, cz, cxx, cyy, czz, cxy, cxz, cyz = (np.int64(t) for t in terms)
    dx = cx + i * cxx + j * cxy + k * cxz
    dy = cy + j * cyy + i * cxy + k * cyz
    dz = cz + k * czz + i * cxz + j * cyz
    return signed32_array(dx), signed32_array(dy), signed32_array(dz)


def step_box(header):
    """Walk the box with forward differences, as the coordinate unit does.

    Each coordinate keeps four 32-bit registers (value, dx, dy, dz) at the
    voxel, at the start of the row and at the start of the plane. Yields
    ((i, j, k), values, differences) with the values and the nine
    differences read as signed.
    """
    size_x, size_y, size_z = header.size
    if header.voxel_count == 0:
        return

    def wrap(value):
        return value & WORD_MASK

    seconds = [dict(zip(TERM_NAMES, terms)) for terms in header.terms]
    plane = [[wrap(t[0]), wrap(t[1]), wrap(t[2]), wrap(t[3])] for t in header.terms]

    for k in range(size_z):
        row = [list(registers) for registers in plane]
        for j in range(size_y):
            voxel = [list(registers) for registers in row]
            for i in range(size_x):
                values = tuple(signed32(registers[0]) for registers in voxel)
                differences = tuple(
                    tuple(signed32(d) for d in registers[1:]) for registers in voxel)
                yield (i, j, k), values, differences

                # step along x
                for c, term in enumerate(seconds):
                    value, dx, dy, dz = voxel[c]
                    voxel[c] = [wrap(value + dx), wrap(dx + term["Cxx"]),
                                wrap(dy + term["Cxy"]), wrap(dz + term["Cxz"])]

            # step along y
            for c, term in enumerate(seconds):
                value, dx, dy, dz = row[c]
                row[c] = [wrap(value + dy), wrap(dx + term["Cxy"]),
                          wrap(dy + term["Cyy"]), wrap(dz + term["Cyz"])]

        # step along z
        for c, term in enumerate(seconds):
            value, dx, dy, dz = plane[c]
            plane[c] = [wrap(value + dz), wrap(dx + term["Cxz"]),
                        wrap(dy + term["Cyz"]), wrap(dz + term["Czz"])]


# Level pair and blend

def footprint(differences):
    """Largest magnitude of the nine signed differences, as an unsigned number."""
    return max(abs(d) for d in differences)


def level_pair(m):
    """Finer level L of the pair (L, L + 1) and the blend t in 256ths."""
    if m < ONE:
        return 0, 0
    position = m.bit_length() - 1
    q = (m >> (position - 8)) & 255
    if position == FRACTION_BITS:
        return 0, q
    if position == FRACTION_BITS + 1:
        return 1, q
    return 1, 255


def level_pair_array(m):
    position = np.full(m.shape, FRACTION_BITS, dtype=np.int64)
    for bit in range(FRACTION_BITS + 1, 32):
        position += m >= (1 << bit)
    q = (m >> (position - 8)) & 255
    level = (position > FRACTION_BITS).astype(np.int64)
    blend = np.where(m < ONE, 0, np.where(position > FRACTION_BITS + 1, 255, q))
    return level, blend


# Level coordinates

def level_coordinate(c, level, axis):
    """Lower corner and fraction (8 bits) of coordinate c on a level, clamped.

    The offset is subtracted from the signed coordinate without wrapping.
    """
    size = LEVEL_SIZES[level][axis]
    c8 = (c - LEVEL_OFFSETS[level]) >> LEVEL_SHIFTS[level]
    c8 = min(max(c8, 0), 256 * (size - 1) - 1)
    return c8 >> 8, c8 & 255


def level_coordinate_array(c, level, axis):
    size = LEVEL_SIZES[level][axis]
    c8 = (c - LEVEL_OFFSETS[level]) >> LEVEL_SHIFTS[level]
    c8 = np.clip(c8, 0, 256 * (size - 1) - 1)
    return c8 >> 8, c8 & 255


# Interpolation

def lerp(a, b, f):
    return a + ((f * (b - a) + 128) >> 8)


def trilinear(samples, corner, fractions):
    x0, y0, z0 = corner
    fu, fv, fw = fractions
    along_z = []
    for c in (0, 1):
        along_y = []
        for b in (0, 1):
            low = int(samples[x0, y0 + b, z0 + c])
            high = int(samples[x0 + 1, y0 + b, z0 + c])
            along_y.append(lerp(low, high, fu))
        along_z.append(lerp(along_y[0], along_y[1], fv))
    return lerp(along_z[0], along_z[1], fw)


def trilinear_array(samples, corner, fractions):
    x0, y0, z0 = corner
    fu, fv, fw = fractions
    along_z = []
    for c in (0, 1):
        along_y = []
        for b in (0, 1):
            low = samples[x0, y0 + b, z0 + c]
            high = samples[x0 + 1, y0 + b, z0 + c]
            along_y.append(lerp(low, high, fu))
        along_z.append(lerp(along_y[0], along_y[1], fv))
    return lerp(along_z[0], along_z[1], fw)


# Voxels

@dataclass
class VoxelTrace:
    index: tuple
    coordinates: tuple
    differences: tuple
    footprint: int
    level: int
    blend: int
    corners: tuple
    fractions: tuple
    samples: tuple
    value: int


def voxel_trace(header, levels, i, j, k):
    """One voxel by the scalar reference, with its intermediate values."""
    coordinates = tuple(coordinate(terms, i, j, k) for terms in header.terms)
    differences = tuple(local_differences(terms, i, j, k) for terms in header.terms)
    m = footprint([d for triple in differences for d in triple])
    level, blend = level_pair(m)

    corners = []
    fractions = []
    samples = []
    for current in (level, level + 1):
        pairs = [level_coordinate(c, current, axis) for axis, c in enumerate(coordinates)]
        corner = tuple(pair[0] for pair in pairs)
        fraction = tuple(pair[1] for pair in pairs)
        corners.append(corner)
        fractions.append(fraction)
        samples.append(trilinear(levels[current], corner, fraction))

    value = lerp(samples[0], samples[1], blend)
    return VoxelTrace((i, j, k), coordinates, differences, m, level, blend,
                      tuple(corners), tuple(fractions), tuple(samples), value)


def voxel_value(header, levels, i, j, k):
    return voxel_trace(header, levels, i, j, k).value


def box_footprints(header):
    """Footprint of every voxel in visiting order (vectorized)."""
    i, j, k = box_indices(header.size)
    m = np.zeros(i.shape, dtype=np.int64)
    for terms in header.terms:
        for difference in local_differences_array(terms, i, j, k):
            m = np.maximum(m, np.abs(difference))
    return m


def box_voxels(header, levels):
    """Every voxel of the box in visiting order (vectorized), as uint16."""
    if header.voxel_count == 0:
        return np.zeros(0, dtype=np.uint16)
    i, j, k = box_indices(header.size)
    coordinates = [coordinate_array(terms, i, j, k) for terms in header.terms]
    level, blend = level_pair_array(box_footprints(header))

    results = []
    for current in range(3):
        pairs = [level_coordinate_array(c, current, axis)
                 for axis, c in enumerate(coordinates)]
        corner = tuple(pair[0] for pair in pairs)
        fraction = tuple(pair[1] for pair in pairs)
        results.append(trilinear_array(levels[current], corner, fraction))

    finer = np.where(level == 0, results[0], results[1])
    coarser = np.where(level == 0, results[1], results[2])
    return lerp(finer, coarser, blend).astype(np.uint16)




# Output beats

def output_beats(tag, voxels):
    """Output beats of one brick as (tdata, tlast), two voxels a beat."""
    count = len(voxels)
    beat_count = (count + 1) // 2
    beats = []
    for n in range(beat_count):
        low = int(voxels[2 * n])
        high = int(voxels[2 * n + 1]) if 2 * n + 1 < count else 0
        tdata = low | high << 16 | n << 32 | tag << 48
        beats.append((tdata, n == beat_count - 1))
    return beats


@dataclass
class Conversion:
    header: Header
    voxels: np.ndarray
    beats: list


def convert(brick):
    header = decode_header(brick.words)
    voxels = box_voxels(header, pyramid(brick.samples))
    return Conversion(header, voxels, output_beats(header.tag, voxels))


# Throughput

def voxel_rate(voxels):
    """Voxels per cycle that a stream of bricks of this size keeps up."""
    return min(LANES, voxels / FRAME_BEATS)


def volume_rate(brick_voxels, clock_hz=CLOCK_HZ):
    """Volumes per second for a volume made of bricks of the given sizes.

    Each brick takes the longer of its 264 input beats and its share of the
    eight lanes.
    """
    cycles = sum(max(FRAME_BEATS, voxels / LANES) for voxels in brick_voxels)
    return clock_hz / cycles


# Beat files

def read_beats_hex(path):
    """Input beats of a case file: 33 hex digits a line, bit 128 is tlast."""
    beats = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                value = int(text, 16)
                beats.append((value & ((1 << 128) - 1), bool(value >> 128)))
    return beats


# Command line

def show_rate(arguments):
    print(f"{'voxels':>8} {'voxels/cycle':>13} {'cycles/brick':>13}")
    for voxels in arguments.voxels:
        rate = voxel_rate(voxels)
        print(f"{voxels:8d} {rate:13.3f} {max(FRAME_BEATS, voxels / LANES):13.1f}")
    bricks = arguments.voxels * arguments.count
    total = sum(bricks)
    rate = volume_rate(bricks, arguments.clock)
    print(f"volume of {len(bricks)} bricks, {total} voxels: {rate:.1f} volumes/s "
          f"at {arguments.clock / 1e9:.4f} GHz")


def show_frames(arguments):
    result = deframe(read_beats_hex(arguments.path))
    print(f"{'brick':>5} {'tag':>6} {'size':>10} {'voxels':>7} {'beats':>6}  flags")
    for number, brick in enumerate(result.bricks):
        header = brick.header
        flags = " ".join(name for name, flag in
                         (("short", brick.short_frame), ("long", brick.long_frame)) if flag)
        size = "x".join(str(n) for n in header.size)
        print(f"{number:5d} {header.tag:#06x} {size:>10} {header.voxel_count:7d} "
              f"{(header.voxel_count + 1) // 2:6d}  {flags}")
    print(f"status {result.status:#x}, {result.dropped_beats} beats dropped, "
          f"{result.pending_beats} beats in an unfinished frame")


def show_trace(arguments):
    result = deframe(read_beats_hex(arguments.path))
    brick = result.bricks[arguments.brick]
    header = brick.header
    levels = pyramid(brick.samples)
    print(f"tag {header.tag:#06x}, size {header.size}, origin {header.origin}")
    for name, terms in zip(COORDINATE_NAMES, header.terms):
        print(f"  {name}: " + " ".join(f"{t:#010x}" for t in (x & WORD_MASK for x in terms)))
    print(f"{'i':>3} {'j':>3} {'k':>3} {'u':>10} {'v':>10} {'w':>10} {'m':>10} "
          f"{'L':>2} {'t':>3} {'corner L':>12} {'frac L':>12} {'corner L+1':>12} "
          f"{'frac L+1':>12} {'r L':>6} {'r L+1':>6} {'voxel':>6}")
    i, j, k = box_indices(header.size)
    limit = len(i) if arguments.limit is None else min(arguments.limit, len(i))
    for n in range(limit):
        trace = voxel_trace(header, levels, int(i[n]), int(j[n]), int(k[n]))
        corners = [",".join(str(x) for x in corner) for corner in trace.corners]
        fractions = [",".join(str(x) for x in fraction) for fraction in trace.fractions]
        u, v, w = (c & WORD_MASK for c in trace.coordinates)
        print(f"{i[n]:3d} {j[n]:3d} {k[n]:3d} {u:#010x} {v:#010x} {w:#010x} "
              f"{trace.footprint:#010x} {trace.level:2d} {trace.blend:3d} "
              f"{corners[0]:>12} {fractions[0]:>12} {corners[1]:>12} {fractions[1]:>12} "
              f"{trace.samples[0]:6d} {trace.samples[1]:6d} {trace.value:6d}")


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Turquoise-VSC reference model: brick rates, frame lists "
                    "and voxel traces of case files.")
    commands = parser.add_subparsers(dest="command", required=True)

    rate = commands.add_parser("rate", help="voxel rate of bricks and the volume rate")
    rate.add_argument("voxels", type=int, nargs="+", help="voxels in a brick's box")
    rate.add_argument("--count", type=int, default=1,
                      help="bricks of each listed size in one volume (default 1)")
    rate.add_argument("--clock", type=float, default=CLOCK_HZ,
                      help="core clock in Hz (default 1.4501e9)")
    rate.set_defaults(action=show_rate)

    frames = commands.add_parser("frames", help="list the bricks of an input beat file")
    frames.add_argument("path", help="input beats, such as tests/cases/NAME.in.hex")
    frames.set_defaults(action=show_frames)

    trace = commands.add_parser("trace", help="intermediate values of every voxel of a brick")
    trace.add_argument("path", help="input beats, such as tests/cases/NAME.in.hex")
    trace.add_argument("--brick", type=int, default=0, help="brick number in frame order")
    trace.add_argument("--limit", type=int, help="voxels to show (default all)")
    trace.set_defaults(action=show_trace)

    arguments = parser.parse_args(argv)
    arguments.action(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
