#!/usr/bin/env python3
import filecmp
import math
import random
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import rot_model as model  # noqa: E402

SIZES = (32, 64)
CASES = ROOT / "tests" / "cases"
BUILD = ROOT / "build" / "model"

# bounds in samples, a quarter of an output level, measured over 1000
# random lines at both sizes with a margin of about 20 %
FORWARD_ERROR = 2.5
ROUND_TRIP_ERROR = 24
ROUND_TRIP_RMS = 5.5
INTEGER_SHIFT_ERROR = 26


def random_line(rng, points, low=-32768, high=32767):
    return [rng.randint(low, high) for _ in range(points)]


def natural_order(spectrum):
    stages = model.log2_points(len(spectrum))
    return [complex(*spectrum[model.bitrev(k, stages)]) for k in range(len(spectrum))]


class Rounding(unittest.TestCase):

    def test_rne(self):
        cases = [((3, 1), 2), ((1, 1), 0), ((-1, 1), 0), ((-3, 1), -2),
                 ((5, 2), 1), ((6, 2), 2), ((10, 2), 2), ((-6, 2), -2),
                 ((-10, 2), -2), ((7, 0), 7), ((8191, 14), 0), ((8193, 14), 1),
                 ((24576, 14), 2), ((-8192, 14), 0)]
        for (value, shift), expected in cases:
            self.assertEqual(model.rne(value, shift), expected, (value, shift))

    def test_sat16(self):
        self.assertEqual(model.sat16(40000), 32767)
        self.assertEqual(model.sat16(-40000), -32768)
        self.assertEqual(model.sat16(-32768), -32768)
        self.assertEqual(model.sat16(123), 123)


class SineTable(unittest.TestCase):

    def test_ends(self):
        self.assertEqual(len(model.TABLE), 257)
        self.assertEqual(model.TABLE[0], 0)
        self.assertEqual(model.TABLE[256], 16384)

    def test_no_entry_near_tie(self):
        # the closest entry (i = 7) lies 4e-4 from a tie, far beyond the
        # error of a double-precision sine
        for i in range(257):
            exact = 16384 * math.sin(2 * math.pi * i / 1024)
            self.assertGreater(abs(exact - math.floor(exact) - 0.5), 1e-6, i)
            self.assertLessEqual(abs(model.TABLE[i] - exact), 0.5, i)

    def test_symmetry(self):
        for phase in range(1024):
            self.assertEqual(model.sine(phase), -model.sine((1024 - phase) % 1024), phase)
            self.assertEqual(model.sine(phase), model.sine((512 - phase) % 1024), phase)
            self.assertEqual(model.cosine(phase), model.sine((phase + 256) % 1024), phase)
            self.assertEqual(model.cosine(phase), model.cosine((1024 - phase) % 1024), phase)

    def test_quarter_turns_exact(self):
        self.assertEqual(model.cmul((1234, -567), 0), (1234, -567))
        self.assertEqual(model.cmul((1234, -567), 256), (567, 1234))
        self.assertEqual(model.cmul((1234, -567), 512), (-1234, 567))
        self.assertEqual(model.cmul((1234, -567), 768), (-567, -1234))


class Transforms(unittest.TestCase):

    def test_forward_matches_fft(self):
        import numpy
        rng = random.Random(101)
        for points in SIZES:
            worst = 0.0
            for _ in range(200):
                line = random_line(rng, points)
                got = numpy.array(natural_order(model.forward(line)))
                error = got - numpy.fft.fft(line) / points
                worst = max(worst, numpy.abs(error.real).max(), numpy.abs(error.imag).max())
            self.assertLessEqual(worst, FORWARD_ERROR, points)

    def test_inverse_matches_ifft(self):
        import numpy
        rng = random.Random(102)
        for points in SIZES:
            for _ in range(100):
                spectrum = [(rng.randint(-400, 400), rng.randint(-400, 400))
                            for _ in range(points)]
                got = numpy.array([complex(*v) for v in model.inverse(spectrum)])
                expected = numpy.fft.ifft(natural_order(spectrum)) * points
                self.assertLess(numpy.abs(got - expected).max(), 8, points)

    def test_round_trip(self):
        rng = random.Random(103)
        for points in SIZES:
            square_sum = 0
            count = 0
            for _ in range(200):
                line = random_line(rng, points)
                result = [re for re, _ in model.inverse(model.forward(line))]
                errors = [a - b for a, b in zip(result, line)]
                self.assertLessEqual(max(map(abs, errors)), ROUND_TRIP_ERROR, points)
                square_sum += sum(e * e for e in errors)
                count += points
            self.assertLessEqual(math.sqrt(square_sum / count), ROUND_TRIP_RMS, points)

    def test_forward_halving_does_not_overflow(self):
        for points in SIZES:
            for line in ([32767] * points, [-32768] * points,
                         [32767 if n % 2 else -32768 for n in range(points)]):
                for re, im in model.forward(line):
                    self.assertTrue(-32768 <= re <= 32767 and -32768 <= im <= 32767)


class PhaseRamp(unittest.TestCase):

    def test_shift_formula(self):
        for points in SIZES:
            self.assertEqual(model.line_shift(0x4000, 0, 0, points),
                             (-(points - 1) * 128) % (256 * points))
            self.assertEqual(model.line_shift(0, 0xFF80, 3, points), 256 * points - 128)

    def test_dc_and_nyquist(self):
        rng = random.Random(104)
        for points in SIZES:
            for _ in range(50):
                coef, trans = rng.randint(0, 0xFFFF), rng.randint(0, 0xFFFF)
                line = rng.randrange(points)
                phase_list = model.phases(coef, trans, line, points)
                self.assertEqual(phase_list[0], 0)
                spectrum = model.forward(random_line(rng, points))
                rotated = model.rotate(spectrum, phase_list)
                self.assertEqual(rotated[0], spectrum[0])
                self.assertEqual(rotated[1][1], 0)

    def test_phase_against_float(self):
        for points in SIZES:
            stages = model.log2_points(points)
            for shift_register in (1, 128, 255, 777, 256 * points - 1):
                phase_list = model.phases(0, shift_register, 0, points)
                for p in range(points):
                    bin_index = model.signed_bin(p, stages)
                    exact = -1024 * bin_index * shift_register / (256 * points)
                    difference = (phase_list[p] - exact) % 1024
                    self.assertLessEqual(min(difference, 1024 - difference), 0.5)

    def test_integer_shift_is_cyclic(self):
        rng = random.Random(105)
        for points in SIZES:
            for _ in range(50):
                line = [4 * rng.randint(0, model.PIXEL_MAX) for _ in range(points)]
                pixels = rng.randrange(points)
                result = model.engine_line(line, 0, 256 * pixels, rng.randrange(points), points)
                for n in range(points):
                    self.assertLessEqual(abs(result[(n + pixels) % points] - line[n]),
                                         INTEGER_SHIFT_ERROR)
            line = [4 * rng.randint(0, model.PIXEL_MAX) for _ in range(points)]
            for row in (0, points // 2 - 1, points - 1):
                pixels = row - (points - 2) // 2
                result = model.engine_line(line, 0x4000, 0x0080, row, points)
                for n in range(points):
                    self.assertLessEqual(abs(result[(n + pixels) % points] - line[n]),
                                         INTEGER_SHIFT_ERROR)

    def test_positive_shift_moves_up(self):
        for points in SIZES:
            line = [16384 if n == 3 else 0 for n in range(points)]
            result = model.engine_line(line, 0, 0x0200, 0, points)
            self.assertEqual(max(range(points), key=lambda n: result[n]), 5)


class Tiles(unittest.TestCase):

    def test_flat_tile_unchanged(self):
        sets = ([0, 0, 0, 0, 0, 0, 2], [0xFA67, 0x0B1D, 0xFA67, 0x0340, 0xFE80, 0x00C0, 0])
        for points in SIZES:
            size = model.output_size(points)
            for level in (0, 1, 2048, 3000, model.PIXEL_MAX):
                pixels = [[level] * points for _ in range(points)]
                for params in sets:
                    result = model.rotate_tile(pixels, params, points)
                    self.assertEqual(result, [[level] * size for _ in range(size)])

    def test_trim_follows_margin(self):
        points = 32
        rng = random.Random(106)
        pixels = [[rng.randint(0, model.PIXEL_MAX) for _ in range(points)] for _ in range(points)]
        full = model.rotate_tile(pixels, [0, 0, 0, 0, 0, 0, 0], points)
        shifted = model.rotate_tile(pixels, [0, 0, 0, 0, 0, 0, 3], points)
        self.assertEqual([row[3:] for row in full[3:]], [row[:-3] for row in shifted[:-3]])
        largest = model.rotate_tile(pixels, [0, 0, 0, 0, 0, 0, 0xF], points)
        self.assertEqual(largest, model.rotate_tile(pixels, [0, 0, 0, 0, 0, 0, 4], points))

    def test_zero_set_is_near_identity(self):
        points = 32
        rng = random.Random(107)
        pixels = [[rng.randint(0, model.PIXEL_MAX) for _ in range(points)] for _ in range(points)]
        result = model.rotate_tile(pixels, [0, 0, 0, 0, 0, 0, 0], points)
        worst = max(abs(result[y][x] - pixels[y][x])
                    for y in range(len(result)) for x in range(len(result)))
        self.assertLessEqual(worst, 3 * ROUND_TRIP_ERROR // 4)


class Vectors(unittest.TestCase):

    def test_vectors_up_to_date(self):
        BUILD.mkdir(parents=True, exist_ok=True)
        with tempfile.TemporaryDirectory(dir=BUILD) as folder:
            subprocess.run([sys.executable, str(CASES / "gen_cases.py"), "--out", folder],
                           check=True, stdout=subprocess.DEVNULL)
            for points in SIZES:
                fresh = Path(folder) / f"p{points}"
                committed = CASES / f"p{points}"
                names = sorted(path.name for path in fresh.iterdir())
                self.assertEqual(names, sorted(path.name for path in committed.iterdir()))
                match, mismatch, errors = filecmp.cmpfiles(fresh, committed, names, shallow=False)
                self.assertEqual(mismatch + errors, [], f"p{points} vectors are stale")
                self.assertEqual(len(match), 10)


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(result.failures) + len(result.errors) + len(result.skipped)
    passed = result.testsRun - failed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
