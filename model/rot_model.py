import math

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
PIXEL_MAX = 4095

PHASES = 1024
QUARTER = 256
TABLE_FRACTION = 14
COEF_FRACTION = 14
TRANS_FRACTION = 8
SHEAR_SHIFT = COEF_FRACTION + 1 - TRANS_FRACTION

INPUT_SCALE = 4


def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat16(value):
    return SAMPLE_MIN if value < SAMPLE_MIN else SAMPLE_MAX if value > SAMPLE_MAX else value


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def log2_points(points):
    stages = points.bit_length() - 1
    if points < 4 or points != 1 << stages:
        raise ValueError(f"transform length {points} is not a power of two from 4 up")
    return stages


def bitrev(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def sine_table():
    table = [round((1 << TABLE_FRACTION) * math.sin(2 * math.pi * i / PHASES))
             for i in range(QUARTER + 1)]
    table[QUARTER] = 1 << TABLE_FRACTION
    return table


TABLE = sine_table()


def sine(phase):
    quadrant, rest = divmod(phase % PHASES, QUARTER)
    if quadrant == 0:
        return TABLE[rest]
    if quadrant == 1:
        return TABLE[QUARTER - rest]
    if quadrant == 2:
        return -TABLE[rest]
    return -TABLE[QUARTER - rest]


def cosine(phase):
    return sine((phase + QUARTER) % PHASES)


def cmul(sample, phase):
    a, b = sample
    c = cosine(phase)
    s = sine(phase)
    return (sat16(rne(a * c - b * s, TABLE_FRACTION)),
            sat16(rne(a * s + b * c, TABLE_FRACTION)))


def twiddle_exponent(offset, block):
    b1 = 1 if offset & (block // 2) else 0
    b2 = 1 if offset & (block // 4) else 0
    return (offset % (block // 4)) * (b1 + 2 * b2)


def apply_twiddles(values, block, sign):
    step = PHASES // block
    for i, value in enumerate(values):
        exponent = twiddle_exponent(i % block, block)
        if exponent:
            values[i] = cmul(value, (sign * step * exponent) % PHASES)


class SaturationCount:
    """Counts sat16 events of the inverse transform, for the test generator."""

    def __init__(self):
        self.events = 0

    def clip(self, value):
        result = sat16(value)
        if result != value:
            self.events += 1
        return result


def _clip(counter):
    return counter.clip if counter is not None else sat16


# forward transform

def halving_stage(values, half):
    for start in range(0, len(values), 2 * half):
        for i in range(start, start + half):
            (a_re, a_im), (c_re, c_im) = values[i], values[i + half]
            values[i] = (sat16(rne(a_re + c_re, 1)), sat16(rne(a_im + c_im, 1)))
            values[i + half] = (sat16(rne(a_re - c_re, 1)), sat16(rne(a_im - c_im, 1)))


def halving_stage_minus_j(values, half, block):
    for start in range(0, len(values), 2 * half):
        for i in range(start, start + half):
            (a_re, a_im), (c_re, c_im) = values[i], values[i + half]
            if (i + half) % block >= 3 * block // 4:
                values[i] = (sat16(rne(a_re + c_im, 1)), sat16(rne(a_im - c_re, 1)))
                values[i + half] = (sat16(rne(a_re - c_im, 1)), sat16(rne(a_im + c_re, 1)))
            else:
                values[i] = (sat16(rne(a_re + c_re, 1)), sat16(rne(a_im + c_im, 1)))
                values[i + half] = (sat16(rne(a_re - c_re, 1)), sat16(rne(a_im - c_im, 1)))


def forward(line):
    points = len(line)
    stages = log2_points(points)
    values = [(sample, 0) for sample in line]

    stage = 1
    while stage <= stages:
        block = points >> (stage - 1)
        halving_stage(values, block // 2)
        if stage == stages:
            break
        halving_stage_minus_j(values, block // 4, block)
        if block >= 8:
            apply_twiddles(values, block, -1)
        stage += 2
    return values


# phase ramp

def line_shift(coef, trans, line, points):
    coef = signed16(coef)
    trans = signed16(trans)
    return (rne(coef * (2 * line - (points - 1)), SHEAR_SHIFT) + trans) % (256 * points)


def signed_bin(index, stages):
    bin_index = bitrev(index, stages)
    return bin_index - (1 << stages) if bin_index >= 1 << (stages - 1) else bin_index


def phases(coef, trans, line, points):
    stages = log2_points(points)
    shift = line_shift(coef, trans, line, points)
    return [rne(-signed_bin(p, stages) * shift, stages - 2) % PHASES
            for p in range(points)]


def rotate(spectrum, phase_list):
    points = len(spectrum)
    nyquist = bitrev(points // 2, log2_points(points))
    result = [cmul(value, phase) for value, phase in zip(spectrum, phase_list)]
    result[nyquist] = (result[nyquist][0], 0)
    return result


# inverse transform

def saturating_stage(values, half, clip):
    for start in range(0, len(values), 2 * half):
        for i in range(start, start + half):
            (a_re, a_im), (c_re, c_im) = values[i], values[i + half]
            values[i] = (clip(a_re + c_re), clip(a_im + c_im))
            values[i + half] = (clip(a_re - c_re), clip(a_im - c_im))


def saturating_stage_plus_j(values, half, block, clip):
    for start in range(0, len(values), 2 * half):
        for i in range(start, start + half):
            (a_re, a_im), (c_re, c_im) = values[i], values[i + half]
            if (i + half) % block >= 3 * block // 4:
                values[i] = (clip(a_re - c_im), clip(a_im + c_re))
                values[i + half] = (clip(a_re + c_im), clip(a_im - c_re))
            else:
                values[i] = (clip(a_re + c_re), clip(a_im + c_im))
                values[i + half] = (clip(a_re - c_re), clip(a_im - c_im))


def inverse(spectrum, counter=None):
    points = len(spectrum)
    stages = log2_points(points)
    clip = _clip(counter)
    values = list(spectrum)

    if stages % 2:
        saturating_stage(values, 1, clip)

    for stage in range(stages - 1 - stages % 2, 0, -2):
        block = points >> (stage - 1)
        if block >= 8:
            apply_twiddles(values, block, +1)
        saturating_stage(values, block // 4, clip)
        saturating_stage_plus_j(values, block // 2, block, clip)
    return values


# engine and tile

def engine_line(samples, coef, trans, line, points, counter=None):
    if len(samples) != points:
        raise ValueError(f"line of {len(samples)} samples, expected {points}")
    spectrum = forward(samples)
    rotated = rotate(spectrum, phases(coef, trans, line, points))
    return [re for re, _ in inverse(rotated, counter)]


def output_size(points):
    return points * 7 // 8


def clamp_margin(margin, points):
    return min(margin & 0xFFFF, points // 8)


def rotate_tile(pixels, params, points, scale=INPUT_SCALE, counter=None):
    """Rotate one tile.

    pixels holds rows of pixels, pixels[row][column]. params holds the seven
    register values COEF1, COEF2, COEF3, TRANS1, TRANS2, TRANS3 and MARGIN.
    A scale other than 4 is only for the accuracy study.
    """
    coefs = params[0:3]
    translations = params[3:6]
    margin = clamp_margin(params[6], points)
    scale_shift = scale.bit_length() - 1

    rows = [engine_line([scale * pixel for pixel in pixels[row]],
                        coefs[0], translations[0], row, points, counter)
            for row in range(points)]

    columns = [engine_line([rows[row][column] for row in range(points)],
                           coefs[1], translations[1], column, points, counter)
               for column in range(points)]

    result = [engine_line([columns[column][row] for column in range(points)],
                          coefs[2], translations[2], row, points, counter)
              for row in range(points)]

    size = output_size(points)
    return [[min(max(rne(result[margin + y][margin + x], scale_shift), 0), PIXEL_MAX)
             for x in range(size)]
            for y in range(size)]
