#!/usr/bin/env python3
import argparse
import math
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import rot_model as model  # noqa: E402

POINTS = 64
MARGIN = POINTS // 16
ANGLES = (0, 5, 10, 30, 45, -15)
TRANSLATIONS = ((0.0, 0.0, 0.0), (0.5, -0.5, 0.5))

# bounds on the error of pixels entered as 4p, in output levels, about 10 %
# above the largest figures measured over the images and rotations below.
# The RMS bound applies to each class of image.
MAX_ERROR_BOUND = 36
RMS_ERROR_BOUND = 5.8
FAR_COLUMNS = 16


def coef_register(value):
    return round(value * (1 << model.COEF_FRACTION)) & 0xFFFF


def trans_register(pixels):
    return round(pixels * (1 << model.TRANS_FRACTION)) & 0xFFFF


def rotation_set(degrees, translations):
    angle = math.radians(degrees)
    shear = coef_register(-math.tan(angle / 2))
    return (shear, coef_register(math.sin(angle)), shear,
            *(trans_register(t) for t in translations), MARGIN)


# images

def dark_lines(rows=(), columns=(), diagonal=False):
    image = numpy.full((POINTS, POINTS), model.PIXEL_MAX)
    image[list(rows), :] = 0
    image[:, list(columns)] = 0
    if diagonal:
        numpy.fill_diagonal(image, 0)
    return image


def steps(kind):
    row, column = numpy.mgrid[0:POINTS, 0:POINTS]
    if kind == "vertical":
        bright = column >= POINTS // 2
    elif kind == "horizontal":
        bright = row >= 29
    elif kind == "quadrants":
        bright = (column >= POINTS // 2) != (row >= 3 * POINTS // 8)
    else:
        bright = (abs(row - 30) < 12) & (abs(column - 34) < 9)
    return numpy.where(bright, model.PIXEL_MAX, 0)


def random_tile(seed):
    return numpy.random.default_rng(seed).integers(0, model.PIXEL_MAX + 1, (POINTS, POINTS))


def images():
    return {
        "lines": [dark_lines(columns=(20,)), dark_lines(rows=(40,)),
                  dark_lines(rows=(16, 40), columns=(12, 33, 50)),
                  dark_lines(diagonal=True)],
        "steps": [steps(kind) for kind in ("vertical", "horizontal", "quadrants", "square")],
        "random": [random_tile(seed) for seed in (1, 2, 3, 4)],
    }


# floating-point references

def float_shear(image, coef, trans, along_rows, quantized):
    lines = image if along_rows else image.T
    spectrum = numpy.fft.fft(lines, axis=1)
    if quantized:
        stages = model.log2_points(POINTS)
        order = [model.bitrev(p, stages) for p in range(POINTS)]
        phase = numpy.zeros((POINTS, POINTS))
        for line in range(POINTS):
            phase[line, order] = model.phases(coef, trans, line, POINTS)
        spectrum *= numpy.exp(2j * numpy.pi * phase / model.PHASES)
    else:
        frequencies = numpy.fft.fftfreq(POINTS) * POINTS
        shifts = (model.signed16(coef) / (1 << model.COEF_FRACTION)
                  * (numpy.arange(POINTS) - (POINTS - 1) / 2)
                  + model.signed16(trans) / (1 << model.TRANS_FRACTION))
        spectrum *= numpy.exp(-2j * numpy.pi * numpy.outer(shifts, frequencies) / POINTS)
    spectrum[:, POINTS // 2] = spectrum[:, POINTS // 2].real
    result = numpy.fft.ifft(spectrum, axis=1).real
    return result if along_rows else result.T


def float_rotation(image, params, quantized=False):
    result = numpy.asarray(image, dtype=float)
    for coef, trans, along_rows in ((params[0], params[3], True),
                                    (params[1], params[4], False),
                                    (params[2], params[5], True)):
        result = float_shear(result, coef, trans, along_rows, quantized)
    size = model.output_size(POINTS)
    margin = params[6]
    return numpy.clip(result[margin:margin + size, margin:margin + size], 0, model.PIXEL_MAX)


# comparison

def columns_from_dark(reference):
    distance = numpy.full(reference.shape, POINTS)
    for row, values in enumerate(reference):
        dark = numpy.flatnonzero(values < model.PIXEL_MAX / 2)
        if dark.size:
            distance[row] = numpy.abs(numpy.arange(len(values))[:, None] - dark).min(axis=1)
    return distance


def compare(job):
    image, params, scale = job
    got = numpy.array(model.rotate_tile(image.tolist(), params, POINTS, scale=scale))
    reference = float_rotation(image, params)
    error = numpy.abs(got - reference)
    arithmetic = numpy.abs(got - float_rotation(image, params, quantized=True))
    distance = columns_from_dark(reference)
    far = error[distance >= FAR_COLUMNS]
    return {
        "max": float(error.max()),
        "square": float(numpy.mean(error ** 2)),
        "arithmetic": float(arithmetic.max()),
        "far": float(far.max()) if far.size else 0.0,
    }


def flat_tiles_unchanged():
    changed = 0
    for level in range(model.PIXEL_MAX + 1):
        line = [4 * level] * POINTS
        for coef, trans, row in ((0, 0, 0), (0x0B1D, 0x0080, 17), (0x8000, 0x7FFF, POINTS - 1)):
            changed += model.engine_line(line, coef, trans, row, POINTS) != line
    for level in (0, 1, 2047, 4094, model.PIXEL_MAX):
        tile = [[level] * POINTS for _ in range(POINTS)]
        size = model.output_size(POINTS)
        result = model.rotate_tile(tile, (0, 0, 0, 0, 0, 0, MARGIN), POINTS)
        changed += result != [[level] * size for _ in range(size)]
    return changed


def main():
    parser = argparse.ArgumentParser(
        description="Accuracy of the bit-exact model against a floating-point rotation.")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()

    scenarios = [rotation_set(angle, shift) for angle in ANGLES for shift in TRANSLATIONS]
    classes = images()
    jobs = [(name, scale, image, params)
            for scale in (4, 8)
            for name, group in classes.items()
            for image in group
            for params in scenarios]
    with ProcessPoolExecutor(max_workers=args.workers) as pool:
        results = list(pool.map(compare, [(image, params, scale)
                                          for _, scale, image, params in jobs]))

    summary = {}
    for (name, scale, _, _), result in zip(jobs, results):
        summary.setdefault((name, scale), []).append(result)
        summary.setdefault(("all", scale), []).append(result)

    failures = []
    for name in (*classes, "all"):
        for scale in (4, 8):
            group = summary[name, scale]
            label = f"{name}_{scale}p" if name != "all" else f"{scale}p"
            worst = max(r["max"] for r in group)
            rms = math.sqrt(sum(r["square"] for r in group) / len(group))
            print(f"accuracy {label} max_error_levels {worst:.2f}")
            print(f"accuracy {label} rms_error_levels {rms:.3f}")
            print(f"accuracy {label} max_arithmetic_error_levels "
                  f"{max(r['arithmetic'] for r in group):.2f}")
            if name == "lines":
                print(f"accuracy {label} max_error_levels_from_{FAR_COLUMNS}_columns "
                      f"{max(r['far'] for r in group):.2f}")

            within = worst <= MAX_ERROR_BOUND and rms <= RMS_ERROR_BOUND
            if scale == 4 and not within:
                failures.append(f"{label} error {worst:.2f} levels (rms {rms:.3f}) "
                                "breaks the bound")
            if scale == 8 and name == "all" and within:
                failures.append("8p stays within the bound, which then does not "
                                "separate 4p from 8p")

    print(f"accuracy bound_max_error_levels {MAX_ERROR_BOUND}")
    print(f"accuracy bound_rms_error_levels {RMS_ERROR_BOUND}")

    changed = flat_tiles_unchanged()
    print(f"accuracy flat_cases_changed {changed}")
    if changed:
        failures.append(f"{changed} flat lines or tiles came back changed")

    for failure in failures:
        print(f"accuracy FAIL {failure}")
    print(f"accuracy {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
