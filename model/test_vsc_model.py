"""Tests of the reference model."""

import math
import unittest

import numpy as np

import vsc_model as model

ONE = model.ONE


def random_terms(rng, scale):
    """Ten signed terms, each drawn from [-scale, scale), clipped to 32 bits."""
    low = max(-scale, -(1 << 31))
    high = min(scale, (1 << 31) - 1)
    return tuple(int(t) for t in rng.integers(low, high, size=10))


def random_header(rng, size, scale):
    terms = tuple(random_terms(rng, scale) for _ in range(3))
    return model.Header(int(rng.integers(0, 1 << 16)), size, terms)


def interior_header(rng, size):
    """A header whose coordinates stay near the middle of the brick."""
    terms = []
    for centre, span in ((3.5, 0.7), (3.5, 0.7), (15.5, 2.0)):
        first = [int(x) for x in rng.integers(-int(span * ONE), int(span * ONE), 3)]
        second = [int(x) for x in rng.integers(-ONE // 40, ONE // 40, 6)]
        start = int(centre * ONE) - sum(f * (n - 1) for f, n in zip(first, size)) // 2
        terms.append(tuple([start] + first + second))
    return model.Header(int(rng.integers(0, 1 << 16)), size, tuple(terms))


def random_samples(rng):
    return rng.integers(0, 1 << 16, size=model.BRICK_SHAPE).astype(np.uint16)


def header_with(size, u=(0,) * 10, v=(0,) * 10, w=(0,) * 10, tag=0x1234):
    return model.Header(tag, size, (tuple(u), tuple(v), tuple(w)))


class PyramidTest(unittest.TestCase):

    def test_rounded_means_by_hand(self):
        level0 = np.zeros(model.BRICK_SHAPE, dtype=np.int64)
        level0[0:2, 0:2, 0:2] = np.arange(1, 9).reshape(2, 2, 2)
        level0[2:4, 0:2, 0:2] = np.array([1, 1, 1, 0, 0, 0, 0, 0]).reshape(2, 2, 2)
        level0[0:2, 2:4, 0:2] = np.array([1, 1, 1, 1, 0, 0, 0, 0]).reshape(2, 2, 2)
        level0[0:2, 0:2, 2:4] = np.array([3, 3, 3, 3, 0, 0, 0, 0]).reshape(2, 2, 2)
        levels = model.pyramid(level0, reference=True)

        # 36/8, 3/8, 4/8 and 12/8, rounded half up
        self.assertEqual(levels[1][0, 0, 0], 5)
        self.assertEqual(levels[1][1, 0, 0], 0)
        self.assertEqual(levels[1][0, 1, 0], 1)
        self.assertEqual(levels[1][0, 0, 1], 2)
        self.assertEqual(int(levels[1].sum()), 8)

        # (5 + 1 + 2) / 8
        self.assertEqual(levels[2][0, 0, 0], 1)
        self.assertEqual(int(levels[2].sum()), 1)

    def test_shapes(self):
        levels = model.pyramid(np.zeros(model.BRICK_SHAPE, dtype=np.uint16))
        self.assertEqual([level.shape for level in levels],
                         [(8, 8, 32), (4, 4, 16), (2, 2, 8)])

    def test_full_scale(self):
        levels = model.pyramid(np.full(model.BRICK_SHAPE, 0xFFFF, dtype=np.uint16),
                               reference=True)
        for level in levels:
            self.assertTrue((level == 0xFFFF).all())

    def test_arrays_match_loops(self):
        rng = np.random.default_rng(11)
        for _ in range(4):
            samples = random_samples(rng)
            reference = model.pyramid(samples, reference=True)
            fast = model.pyramid(samples)
            for slow_level, fast_level in zip(reference, fast):
                np.testing.assert_array_equal(slow_level, fast_level)


class CoordinateTest(unittest.TestCase):

    def test_closed_form_by_hand(self):
        terms = (5, 2, 3, 7, 11, 13, 17, 19, 23, 29)
        self.assertEqual(model.coordinate(terms, 3, 2, 1), 311)
        self.assertEqual(model.coordinate(terms, 4, 2, 1), 407)
        self.assertEqual(model.local_differences(terms, 3, 2, 1), (96, 115, 151))

    def test_wrap_around(self):
        top = (1 << 31) - 1
        self.assertEqual(model.coordinate((top, 1, 0, 0, 0, 0, 0, 0, 0, 0), 1, 0, 0),
                         -(1 << 31))
        self.assertEqual(model.local_differences((0, top, 0, 0, 1, 0, 0, 0, 0, 0), 1, 0, 0),
                         (-(1 << 31), 0, 0))
        # 435 (k (k - 1) / 2 at k = 30) times 2^30 is 108 full turns plus 3/4
        self.assertEqual(model.coordinate((0, 0, 0, 0, 0, 0, 1 << 30, 0, 0, 0), 0, 0, 30),
                         -(1 << 30))

    def test_stepper_matches_closed_form(self):
        rng = np.random.default_rng(5)
        cases = [((7, 5, 6), 1 << 31), ((9, 4, 3), 1 << 24), ((31, 2, 31), 1 << 31),
                 ((2, 31, 3), 1 << 28), ((1, 1, 1), 1 << 31), ((5, 6, 7), 1 << 20)]
        for size, scale in cases:
            header = random_header(rng, size, scale)
            visited = 0
            for (i, j, k), values, differences in model.step_box(header):
                expected = [model.coordinate(t, i, j, k) for t in header.terms]
                self.assertEqual(list(values), expected, (size, i, j, k))
                expected = [model.local_differences(t, i, j, k) for t in header.terms]
                self.assertEqual(list(differences), expected, (size, i, j, k))
                visited += 1
            self.assertEqual(visited, header.voxel_count)

    def test_stepper_visits_x_fastest(self):
        header = header_with((3, 2, 2))
        order = [index for index, _, _ in model.step_box(header)]
        i, j, k = model.box_indices((3, 2, 2))
        self.assertEqual(order, list(zip(i.tolist(), j.tolist(), k.tolist())))
        self.assertEqual(order[:4], [(0, 0, 0), (1, 0, 0), (2, 0, 0), (0, 1, 0)])

    def test_arrays_match_closed_form(self):
        rng = np.random.default_rng(6)
        for scale in (1 << 31, 1 << 22):
            header = random_header(rng, (8, 7, 9), scale)
            i, j, k = model.box_indices(header.size)
            for terms in header.terms:
                values = model.coordinate_array(terms, i, j, k)
                differences = model.local_differences_array(terms, i, j, k)
                for n in range(len(i)):
                    index = (int(i[n]), int(j[n]), int(k[n]))
                    self.assertEqual(int(values[n]), model.coordinate(terms, *index))
                    self.assertEqual(tuple(int(d[n]) for d in differences),
                                     model.local_differences(terms, *index))


class LevelPairTest(unittest.TestCase):

    def test_footprint_edges(self):
        cases = [
            (0, (0, 0)),
            (ONE - 1, (0, 0)),
            (ONE, (0, 0)),
            (ONE + (1 << 12), (0, 1)),
            (ONE + (ONE >> 1), (0, 128)),
            (2 * ONE - 1, (0, 255)),
            (2 * ONE, (1, 0)),
            (3 * ONE, (1, 128)),
            (4 * ONE - 1, (1, 255)),
            (4 * ONE, (1, 255)),
            (6 * ONE, (1, 255)),
            ((1 << 31) - 1, (1, 255)),
            (1 << 31, (1, 255)),
        ]
        for m, expected in cases:
            self.assertEqual(model.level_pair(m), expected, hex(m))

    def test_magnitudes(self):
        self.assertEqual(model.footprint([-(1 << 31), 0, 5]), 1 << 31)
        self.assertEqual(model.footprint([3, -ONE, ONE - 1]), ONE)
        self.assertEqual(model.footprint([0] * 9), 0)
        self.assertEqual(model.level_pair(model.footprint([5, -(1 << 31), 7])), (1, 255))
        self.assertEqual(model.level_pair(model.footprint([-(2 * ONE), 0, ONE])), (1, 0))

    def test_array_matches_scalar(self):
        rng = np.random.default_rng(7)
        edges = [0, ONE - 1, ONE, 2 * ONE - 1, 2 * ONE, 4 * ONE - 1, 4 * ONE,
                 (1 << 31) - 1, 1 << 31]
        m = np.concatenate([np.array(edges, dtype=np.int64),
                            rng.integers(0, 1 << 31, 2000),
                            rng.integers(0, 8 * ONE, 2000)])
        level, blend = model.level_pair_array(m)
        for n in range(len(m)):
            self.assertEqual((int(level[n]), int(blend[n])), model.level_pair(int(m[n])))


class LevelCoordinateTest(unittest.TestCase):

    def test_clamp_at_valid_edges(self):
        u, w = 0, 2
        cases = [
            # level 0, beams 0 to 7 and samples 0 to 31
            (0, u, 0, (0, 0)),
            (0, u, -1, (0, 0)),
            (0, u, int(3.25 * ONE), (3, 64)),
            (0, u, 7 * ONE - (1 << 12) - 1, (6, 254)),
            (0, u, 7 * ONE - (1 << 12), (6, 255)),
            (0, u, 7 * ONE, (6, 255)),
            (0, u, 9 * ONE, (6, 255)),
            (0, w, 30 * ONE, (30, 0)),
            (0, w, 31 * ONE, (30, 255)),
            # level 1, 0.5 to 6.5 and 0.5 to 30.5
            (1, u, ONE // 2, (0, 0)),
            (1, u, ONE // 2 - 1, (0, 0)),
            (1, u, ONE // 2 + (1 << 13), (0, 1)),
            (1, u, int(6.5 * ONE) - (1 << 13) - 1, (2, 254)),
            (1, u, int(6.5 * ONE) - (1 << 13), (2, 255)),
            (1, u, int(6.5 * ONE), (2, 255)),
            (1, w, ONE // 2, (0, 0)),
            (1, w, int(30.5 * ONE), (14, 255)),
            # level 2, 1.5 to 5.5 and 1.5 to 29.5
            (2, u, int(1.5 * ONE), (0, 0)),
            (2, u, int(1.5 * ONE) - 1, (0, 0)),
            (2, u, int(3.5 * ONE), (0, 128)),
            (2, u, int(5.5 * ONE) - (1 << 14) - 1, (0, 254)),
            (2, u, int(5.5 * ONE), (0, 255)),
            (2, w, int(25.5 * ONE), (6, 0)),
            (2, w, int(29.5 * ONE), (6, 255)),
            (2, w, int(1.5 * ONE), (0, 0)),
        ]
        for level, axis, c, expected in cases:
            self.assertEqual(model.level_coordinate(c, level, axis), expected,
                             (level, axis, c / ONE))

    def test_offset_does_not_wrap(self):
        # -2^31 minus the offset must stay negative and clamp low
        for level in (1, 2):
            self.assertEqual(model.level_coordinate(-(1 << 31), level, 0), (0, 0))
            self.assertEqual(model.level_coordinate(-(1 << 31), level, 2), (0, 0))
        self.assertEqual(model.level_coordinate((1 << 31) - 1, 2, 0), (0, 255))

    def test_valid_regions(self):
        figures = {(0, 0): (0, 7), (1, 0): (0.5, 6.5), (2, 0): (1.5, 5.5),
                   (0, 2): (0, 31), (1, 2): (0.5, 30.5), (2, 2): (1.5, 29.5)}
        for (level, axis), (lower, upper) in figures.items():
            self.assertEqual(model.valid_region(level, axis),
                             (int(lower * ONE), int(upper * ONE)))
            self.assertEqual(model.valid_region(level, 1), model.valid_region(level, 0))

    def test_array_matches_scalar(self):
        rng = np.random.default_rng(8)
        c = np.concatenate([np.array([-(1 << 31), (1 << 31) - 1, 0, -1], dtype=np.int64),
                            rng.integers(-(1 << 31), 1 << 31, 500),
                            rng.integers(-2 * ONE, 34 * ONE, 500)])
        for level in range(3):
            for axis in range(3):
                corner, fraction = model.level_coordinate_array(c, level, axis)
                for n in range(len(c)):
                    self.assertEqual((int(corner[n]), int(fraction[n])),
                                     model.level_coordinate(int(c[n]), level, axis))


class InterpolationTest(unittest.TestCase):

    def test_lerp_by_hand(self):
        self.assertEqual(model.lerp(0, 0xFFFF, 255), 0xFEFF)
        self.assertEqual(model.lerp(0xFFFF, 0, 255), 0x100)
        self.assertEqual(model.lerp(100, 0, 128), 50)
        self.assertEqual(model.lerp(3, 0, 128), 2)
        self.assertEqual(model.lerp(0, 3, 128), 2)
        self.assertEqual(model.lerp(10, 11, 127), 10)
        self.assertEqual(model.lerp(10, 11, 128), 11)
        self.assertEqual(model.lerp(777, 5, 0), 777)

    def test_lerp_stays_between_inputs(self):
        rng = np.random.default_rng(9)
        a = rng.integers(0, 1 << 16, 200000)
        b = rng.integers(0, 1 << 16, 200000)
        f = rng.integers(0, 256, 200000)
        result = model.lerp(a, b, f)
        self.assertTrue((result >= np.minimum(a, b)).all())
        self.assertTrue((result <= np.maximum(a, b)).all())
        extremes = [(0, 0xFFFF), (0xFFFF, 0), (0, 1), (1, 0)]
        for low, high in extremes:
            for fraction in range(256):
                value = model.lerp(low, high, fraction)
                self.assertTrue(min(low, high) <= value <= max(low, high))

    def test_trilinear_by_hand(self):
        samples = np.zeros((2, 2, 2), dtype=np.int64)
        samples[1, 1, 1] = 2
        # along x first: lerp(0, 2, 64) = 1, then lerp(0, 1, 128) = 1 and lerp(0, 1, 192) = 1
        self.assertEqual(model.trilinear(samples, (0, 0, 0), (64, 128, 192)), 1)

        x, y, z = np.meshgrid(np.arange(4), np.arange(4), np.arange(6), indexing="ij")
        ramp = 1024 * x + 256 * y + 4 * z
        self.assertEqual(model.trilinear(ramp, (1, 2, 3), (64, 128, 192)), 1935)


class VoxelTest(unittest.TestCase):

    def test_constant_brick(self):
        rng = np.random.default_rng(12)
        levels = model.pyramid(np.full(model.BRICK_SHAPE, 12345, dtype=np.uint16))
        for scale in (1 << 31, 1 << 22):
            header = random_header(rng, (5, 4, 3), scale)
            self.assertTrue((model.box_voxels(header, levels) == 12345).all())

    def test_level_centres_on_a_ramp(self):
        x, y, z = np.meshgrid(np.arange(8), np.arange(8), np.arange(32), indexing="ij")
        levels = model.pyramid(1000 * z)
        u = (int(3.5 * ONE),) + (0,) * 9
        pairs = [(0, (0, 0)), (ONE + ONE // 2, (0, 128)), (2 * ONE, (1, 0)),
                 (3 * ONE, (1, 128)), (5 * ONE, (1, 255))]
        for spread, pair in pairs:
            # the footprint comes from dz of v, which moves nothing in a one-voxel box
            v = (int(3.5 * ONE), 0, 0, spread, 0, 0, 0, 0, 0, 0)
            w = (int(15.5 * ONE),) + (0,) * 9
            header = header_with((1, 1, 1), u, v, w)
            trace = model.voxel_trace(header, levels, 0, 0, 0)
            self.assertEqual((trace.level, trace.blend), pair)
            self.assertEqual(trace.samples, (15500, 15500))
            self.assertEqual(trace.value, 15500)

    def test_arrays_match_scalar(self):
        rng = np.random.default_rng(13)
        headers = [random_header(rng, (6, 5, 4), 1 << 31),
                   random_header(rng, (7, 3, 5), 1 << 23),
                   interior_header(rng, (9, 8, 7)),
                   interior_header(rng, (12, 12, 16))]
        for header in headers:
            samples = random_samples(rng)
            levels = model.pyramid(samples)
            voxels = model.box_voxels(header, levels)
            reference = model.pyramid(samples, reference=True)
            expected = [model.voxel_value(header, reference, *index)
                        for index, _, _ in model.step_box(header)]
            self.assertEqual(voxels.tolist(), expected)


def frame(words, samples, tlast_at=None, extra=0):
    """Beats of one frame, cut short or lengthened."""
    beats = model.frame_beats(words, samples)
    if tlast_at is not None:
        beats = beats[:tlast_at + 1]
        beats[-1] = (beats[-1][0], True)
    if extra:
        beats[-1] = (beats[-1][0], False)
        beats += [((n + 1) * 0x1111, n == extra - 1) for n in range(extra)]
    return beats


class DeframerTest(unittest.TestCase):

    def setUp(self):
        rng = np.random.default_rng(14)
        self.words = [[int(w) for w in rng.integers(0, 1 << 32, 32)] for _ in range(4)]
        self.samples = [random_samples(rng) for _ in range(4)]

    def assertBrick(self, brick, number):
        self.assertEqual(brick.words, self.words[number])
        np.testing.assert_array_equal(brick.samples, self.samples[number])

    def test_good_frames(self):
        beats = frame(self.words[0], self.samples[0]) + frame(self.words[1], self.samples[1])
        result = model.deframe(beats)
        self.assertEqual(len(result.bricks), 2)
        self.assertBrick(result.bricks[0], 0)
        self.assertBrick(result.bricks[1], 1)
        self.assertEqual(result.status, 0)
        self.assertEqual((result.dropped_beats, result.pending_beats), (0, 0))

    def test_beat_layout(self):
        samples = np.zeros(model.BRICK_SHAPE, dtype=np.uint16)
        samples[5, 2, 17] = 0xABCD
        words = list(range(100, 132))
        beats = model.frame_beats(words, samples)
        # word 4k + j of header beat k in bits 32j + 31:32j
        self.assertEqual((beats[1][0] >> 64) & 0xFFFFFFFF, 106)
        # beam x 5, y 2, samples 16 to 23: beat 4 (8 y + x) + 2
        self.assertEqual(beats[8 + 86][0], 0xABCD << 16)
        self.assertEqual(sum(1 for _, last in beats if last), 1)
        self.assertTrue(beats[263][1])

    def test_short_frame(self):
        beats = frame(self.words[0], self.samples[0], tlast_at=99)
        beats += frame(self.words[1], self.samples[1])
        result = model.deframe(beats)
        self.assertEqual(len(result.bricks), 2)
        brick = result.bricks[0]
        self.assertTrue(brick.short_frame)
        self.assertFalse(brick.long_frame)
        self.assertEqual(brick.words, self.words[0])
        expected = self.samples[0].copy()
        for n in range(92, 256):
            x, y, z = model.sample_beat_position(n)
            expected[x, y, z:z + 8] = 0
        np.testing.assert_array_equal(brick.samples, expected)
        self.assertBrick(result.bricks[1], 1)
        self.assertFalse(result.bricks[1].short_frame)
        self.assertEqual(result.status, 1)

    def test_header_only_frame(self):
        beats = frame(self.words[0], self.samples[0], tlast_at=7)
        result = model.deframe(beats + frame(self.words[1], self.samples[1]))
        brick = result.bricks[0]
        self.assertTrue(brick.short_frame)
        self.assertEqual(brick.words, self.words[0])
        self.assertFalse(brick.samples.any())
        self.assertBrick(result.bricks[1], 1)
        self.assertEqual(result.status, 1)

    def test_frame_cut_inside_its_header(self):
        result = model.deframe(frame(self.words[0], self.samples[0], tlast_at=2))
        brick = result.bricks[0]
        self.assertTrue(brick.short_frame)
        self.assertEqual(brick.words, self.words[0][:12] + [0] * 20)
        self.assertFalse(brick.samples.any())

    def test_long_frame(self):
        beats = frame(self.words[0], self.samples[0], extra=6)
        beats += frame(self.words[1], self.samples[1])
        result = model.deframe(beats)
        self.assertEqual(len(result.bricks), 2)
        self.assertTrue(result.bricks[0].long_frame)
        self.assertFalse(result.bricks[0].short_frame)
        self.assertBrick(result.bricks[0], 0)
        self.assertBrick(result.bricks[1], 1)
        self.assertEqual(result.dropped_beats, 6)
        self.assertEqual(result.status, 2)

    def test_missing_tlast_swallows_the_next_frame(self):
        beats = frame(self.words[0], self.samples[0])
        beats[263] = (beats[263][0], False)
        beats += frame(self.words[1], self.samples[1])
        beats += frame(self.words[2], self.samples[2])
        result = model.deframe(beats)
        self.assertEqual(len(result.bricks), 2)
        self.assertTrue(result.bricks[0].long_frame)
        self.assertBrick(result.bricks[0], 0)
        self.assertBrick(result.bricks[1], 2)
        self.assertEqual(result.dropped_beats, 264)
        self.assertEqual(result.status, 2)

    def test_flags_are_sticky(self):
        beats = frame(self.words[0], self.samples[0], tlast_at=50)
        beats += frame(self.words[1], self.samples[1], extra=1)
        beats += frame(self.words[2], self.samples[2])
        result = model.deframe(beats)
        self.assertEqual([(b.short_frame, b.long_frame) for b in result.bricks],
                         [(True, False), (False, True), (False, False)])
        self.assertEqual(result.status, 3)

    def test_unfinished_frame(self):
        beats = frame(self.words[0], self.samples[0]) + frame(self.words[1], self.samples[1])[:40]
        result = model.deframe(beats)
        self.assertEqual(len(result.bricks), 1)
        self.assertEqual(result.pending_beats, 40)

    def test_header_round_trip(self):
        header = model.Header(0xBEEF, (31, 0, 7),
                              (tuple(range(-5, 5)), tuple(range(10)),
                               ((1 << 31) - 1, -(1 << 31)) + (3,) * 8),
                              (511, 3, 383))
        words = model.encode_header(header)
        self.assertEqual(words[0], 0xBEEF | 31 << 16 | 0 << 21 | 7 << 26)
        self.assertEqual(words[21:23], [0x7FFFFFFF, 0x80000000])
        self.assertEqual(words[31], 511 | 3 << 9 | 383 << 18)
        self.assertEqual(model.decode_header(words), header)
        words[0] |= 1 << 31
        self.assertEqual(model.decode_header(words).size, (31, 0, 7))


class OutputTest(unittest.TestCase):

    def test_odd_voxel_count(self):
        beats = model.output_beats(0xBEEF, [1, 2, 3, 4, 5])
        self.assertEqual(beats, [(0xBEEF_0000_0002_0001, False),
                                 (0xBEEF_0001_0004_0003, False),
                                 (0xBEEF_0002_0000_0005, True)])

    def test_even_voxel_count(self):
        beats = model.output_beats(7, [0xFFFF, 0])
        self.assertEqual(beats, [(0x0007_0000_0000_FFFF, True)])

    def test_odd_box_end_to_end(self):
        rng = np.random.default_rng(15)
        header = interior_header(rng, (3, 3, 3))
        brick = model.Brick(model.encode_header(header), random_samples(rng))
        conversion = model.convert(brick)
        self.assertEqual(len(conversion.voxels), 27)
        self.assertEqual(len(conversion.beats), 14)
        last, tlast = conversion.beats[-1]
        self.assertTrue(tlast)
        self.assertEqual(last, header.tag << 48 | 13 << 32 | int(conversion.voxels[26]))
        self.assertEqual(sum(1 for _, flag in conversion.beats if flag), 1)

    def test_empty_box(self):
        rng = np.random.default_rng(16)
        for size in ((0, 5, 5), (5, 0, 5), (5, 5, 0), (0, 0, 0)):
            header = interior_header(rng, (5, 5, 5))
            header.size = size
            brick = model.Brick(model.encode_header(header), random_samples(rng))
            conversion = model.convert(brick)
            self.assertEqual(len(conversion.voxels), 0)
            self.assertEqual(conversion.beats, [])
            self.assertEqual(list(model.step_box(header)), [])


class ThroughputTest(unittest.TestCase):

    def test_voxel_rate(self):
        self.assertEqual(model.voxel_rate(2304), 8)
        self.assertEqual(model.voxel_rate(2112), 8)
        self.assertAlmostEqual(model.voxel_rate(2111), 7.9962, places=4)
        self.assertAlmostEqual(model.voxel_rate(190), 0.7197, places=4)

    def test_volume_rate(self):
        # 512 x 512 x 384 voxels in far-field bricks of 2,304 voxels
        bricks = [2304] * 43691
        self.assertAlmostEqual(model.volume_rate(bricks), 115.2, places=1)
        self.assertAlmostEqual(model.volume_rate([190, 2304], clock_hz=552e6),
                               1e6, places=3)


class GeometryTest(unittest.TestCase):
    """Beam coordinate u = atan(x/z) / 0.01 rad, stepped from a box at x = 0, z = 200."""

    @staticmethod
    def beam(x, z):
        return math.atan(x / z) / 0.01

    def stepped_error(self, mixed):
        beam = self.beam
        x, z = 0, 200
        first_x = beam(x + 1, z) - beam(x, z)
        first_z = beam(x, z + 1) - beam(x, z)
        second_xx = beam(x + 2, z) - 2 * beam(x + 1, z) + beam(x, z)
        second_zz = beam(x, z + 2) - 2 * beam(x, z + 1) + beam(x, z)
        second_xz = beam(x + 1, z + 1) - beam(x + 1, z) - beam(x, z + 1) + beam(x, z)
        if not mixed:
            second_xz = 0.0
        u = [beam(x, z), first_x, 0.0, first_z, second_xx, 0.0, second_zz, 0.0, second_xz, 0.0]
        terms = tuple(int(round(t * ONE)) for t in u)
        header = header_with((13, 1, 25), u=terms)
        stepped = {index: values[0] for index, values, _ in model.step_box(header)}
        return stepped[(12, 0, 24)] / ONE - beam(12, 224)

    def test_mixed_term(self):
        with_mixed = self.stepped_error(mixed=True)
        without = self.stepped_error(mixed=False)
        print(f"\n    voxel x = 12, z = 224: error {with_mixed:+.3f} beam with the xz term, "
              f"{without:+.3f} without", end=" ")
        self.assertLess(abs(with_mixed), 0.1)
        self.assertGreater(abs(without), 0.5)


if __name__ == "__main__":
    unittest.main()
