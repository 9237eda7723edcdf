"""Bit-exact reference model of one SEASPRAY-CGR frame, integers only."""

from dataclasses import dataclass, field

import numpy as np

# grid
LAYERS = 3
GRID = 32
TILES = 16
BAND_ROWS = 2
BANK_ROWS_USED = 192
TAPS = 75
ITERATIONS = 8

# slopes
SENSORS = 6
SLOPE_MAP = 26
FRAME_SLOPES = SENSORS * 2 * SLOPE_MAP * SLOPE_MAP
SLOPES_PER_BEAT = 4
FRAME_BEATS = FRAME_SLOPES // SLOPES_PER_BEAT

# estimate stream
ESTIMATES_PER_BEAT = 4
ESTIMATE_BEATS = LAYERS * GRID * GRID // ESTIMATES_PER_BEAT

# number formats
VECTOR_WIDTH = 24
VECTOR_FRACTION = 20
WEIGHT_WIDTH = 18
WEIGHT_FRACTION = 16
SLOPE_WIDTH = 16
SLOPE_FRACTION = 12
STEP_WIDTH = 24
STEP_FRACTION = 20
SHIFT_WIDTH = 6
VECTOR_MIN = -(1 << (VECTOR_WIDTH - 1))
VECTOR_MAX = (1 << (VECTOR_WIDTH - 1)) - 1
STEP_MIN = -(1 << (STEP_WIDTH - 1))
STEP_MAX = (1 << (STEP_WIDTH - 1)) - 1

# weight memory
WEIGHT_WORDS = 128
STENCIL_BASE = 80
SLOPE_WORD_BASE = 96

# EVENTS bits
STEP_SATURATED = 1 << 0
SLOPE_LAST_EARLY = 1 << 1


# number format conversions

def to_signed(value, width):
    """Two's complement field of `width` bits to a Python int."""
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    """Signed int to its `width`-bit two's complement pattern."""
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError(f"{value} does not fit in {width} signed bits")
    return value & ((1 << width) - 1)


def get_field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def get_signed_field(word, low, width):
    return to_signed(get_field(word, low, width), width)


def round_half_even(value, shift):
    """value / 2**shift rounded to nearest, ties to even (numpy int64)."""
    value = np.asarray(value, dtype=np.int64)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = np.int64(1) << (shift - 1)
    round_up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + round_up.astype(np.int64)


def saturate24(value):
    return np.clip(value, VECTOR_MIN, VECTOR_MAX)


def rs24(value, shift):
    """The datapath's write-back: round to nearest even, then saturate."""
    return saturate24(round_half_even(value, shift))


def div(numerator, denominator):
    """Step-size division. Returns (quotient, saturated).

    The quotient has 20 fraction bits and is truncated toward zero, so a
    negative divisor gives -(|n| * 2**20 // |d|), not Python's floor.
    """
    numerator = int(numerator)
    denominator = int(denominator)
    if numerator == 0 or denominator == 0:
        return 0, False

    magnitude = (abs(numerator) << STEP_FRACTION) // abs(denominator)
    quotient = magnitude if (numerator > 0) == (denominator > 0) else -magnitude

    clamped = min(max(quotient, STEP_MIN), STEP_MAX)
    return clamped, clamped != quotient


def slope_to_pattern(slope):
    return to_unsigned(int(slope), SLOPE_WIDTH)


def pattern_to_slope(pattern):
    return to_signed(pattern, SLOPE_WIDTH)


def vector_to_pattern(value):
    return to_unsigned(int(value), VECTOR_WIDTH)


def pattern_to_vector(pattern):
    return to_signed(pattern, VECTOR_WIDTH)


# Floating-point views, for generating inputs and for the convergence check
# only. Nothing in the frame below uses them.

def real_to_fixed(value, fraction, width):
    """Nearest representable value, clamped to the signed range."""
    scaled = int(np.round(float(value) * (1 << fraction)))
    return min(max(scaled, -(1 << (width - 1))), (1 << (width - 1)) - 1)


def fixed_to_real(value, fraction):
    return np.asarray(value, dtype=np.float64) / float(1 << fraction)


# weight memory

@dataclass
class Tap:
    layer: int
    dy: int
    dx: int
    kernel: tuple


@dataclass
class SlopeWord:
    weight: int
    oy: int
    ox: int


def encode_tap(tap):
    word = 0
    for output_layer in range(LAYERS):
        word |= to_unsigned(tap.kernel[output_layer], WEIGHT_WIDTH) << (18 * output_layer)
    word |= (tap.dx + 2) << 54
    word |= (tap.dy + 2) << 57
    word |= tap.layer << 60
    return word


def decode_tap(word):
    kernel = tuple(get_signed_field(word, 18 * l, WEIGHT_WIDTH) for l in range(LAYERS))
    dx_code = get_field(word, 54, 3)
    dy_code = get_field(word, 57, 3)
    layer = get_field(word, 60, 2)

    # The hardware gives undefined results for these codes, so we refuse them.
    if dx_code > 4 or dy_code > 4 or layer > 2:
        raise ValueError(f"tap word {word:016x} uses a reserved offset or layer")
    return Tap(layer, dy_code - 2, dx_code - 2, kernel)


def encode_stencil_word(values):
    word = 0
    for layer in range(LAYERS):
        word |= to_unsigned(values[layer], WEIGHT_WIDTH) << (18 * layer)
    return word


def decode_stencil(image):
    """R[l, dy + 1, dx + 1] from words 80 to 88."""
    stencil = np.zeros((LAYERS, 3, 3), dtype=np.int64)
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            word = image[STENCIL_BASE + 3 * (dy + 1) + (dx + 1)]
            for layer in range(LAYERS):
                stencil[layer, dy + 1, dx + 1] = get_signed_field(word, 18 * layer, WEIGHT_WIDTH)
    return stencil


def encode_slope_word(slope_word):
    return (to_unsigned(slope_word.weight, WEIGHT_WIDTH)
            | to_unsigned(slope_word.oy, SHIFT_WIDTH) << 18
            | to_unsigned(slope_word.ox, SHIFT_WIDTH) << 24)


def decode_slope_word(word):
    return SlopeWord(get_signed_field(word, 0, WEIGHT_WIDTH),
                     get_signed_field(word, 18, SHIFT_WIDTH),
                     get_signed_field(word, 24, SHIFT_WIDTH))


def slope_word_address(layer, sensor):
    return SLOPE_WORD_BASE + 6 * layer + sensor


def decode_taps(image):
    return [decode_tap(image[j]) for j in range(TAPS)]


def broadcast_weights(taps, stencil):
    """W[j, l]: the 19-bit weight of tap j for output layer l."""
    weights = np.zeros((len(taps), LAYERS), dtype=np.int64)
    for j, tap in enumerate(taps):
        for output_layer in range(LAYERS):
            weight = tap.kernel[output_layer]
            if tap.layer == output_layer and abs(tap.dy) <= 1 and abs(tap.dx) <= 1:
                weight += stencil[output_layer, tap.dy + 1, tap.dx + 1]
            weights[j, output_layer] = weight
    return weights


# grid, banks and streams

def bank_location(layer, y, x):
    """(bank, row) of grid point (l, y, x)."""
    return y // BAND_ROWS, 64 * layer + 32 * (y % BAND_ROWS) + x


def bank_point(bank, row):
    """Grid point (l, y, x) held in row `row` of bank `bank`."""
    return row // 64, BAND_ROWS * bank + (row // 32) % 2, row % 32


def estimate_beats(x):
    """The 768 beats of 96 bits that carry the estimate x[l, y, x]."""
    beats = []
    for row in range(BANK_ROWS_USED):
        for group in range(TILES // ESTIMATES_PER_BEAT):
            beat = 0
            for lane in range(ESTIMATES_PER_BEAT):
                layer, y, column = bank_point(4 * group + lane, row)
                beat |= vector_to_pattern(x[layer, y, column]) << (VECTOR_WIDTH * lane)
            beats.append(beat)
    return beats


def estimate_from_beats(beats):
    x = np.zeros((LAYERS, GRID, GRID), dtype=np.int64)
    for index, beat in enumerate(beats):
        row, group = divmod(index, TILES // ESTIMATES_PER_BEAT)
        for lane in range(ESTIMATES_PER_BEAT):
            layer, y, column = bank_point(4 * group + lane, row)
            x[layer, y, column] = pattern_to_vector(get_field(beat, VECTOR_WIDTH * lane, VECTOR_WIDTH))
    return x


def slope_beats(slopes):
    """Stream order slopes to the 2,028 beats of 64 bits on slope_data."""
    beats = []
    for beat_index in range(FRAME_BEATS):
        beat = 0
        for lane in range(SLOPES_PER_BEAT):
            slope = slopes[SLOPES_PER_BEAT * beat_index + lane]
            beat |= slope_to_pattern(slope) << (SLOPE_WIDTH * lane)
        beats.append(beat)
    return beats


def slopes_from_beats(beats):
    slopes = np.zeros(FRAME_SLOPES, dtype=np.int64)
    for beat_index, beat in enumerate(beats):
        for lane in range(SLOPES_PER_BEAT):
            slopes[SLOPES_PER_BEAT * beat_index + lane] = pattern_to_slope(
                get_field(beat, SLOPE_WIDTH * lane, SLOPE_WIDTH))
    return slopes


def slope_maps(slopes):
    """Stream order to maps[g, axis, row, column] (axis 0 is x, 1 is y)."""
    return np.asarray(slopes, dtype=np.int64).reshape(SENSORS, 2, SLOPE_MAP, SLOPE_MAP)


def truncate_frame(slopes, last_beat):
    """Slopes of a frame whose slope_last came on beat `last_beat`.

    A short frame reads as zero from the first missing beat on.
    """
    kept = np.array(slopes, dtype=np.int64)
    kept[SLOPES_PER_BEAT * (last_beat + 1):] = 0
    return kept


# right-hand side

def slope_window(slope_map, row_offset, column_offset):
    """window[y, x] = slope_map[y + row_offset, x + column_offset], zero off the map."""
    window = np.zeros((GRID, GRID), dtype=np.int64)
    rows = np.arange(GRID) + row_offset
    columns = np.arange(GRID) + column_offset
    row_ok = (rows >= 0) & (rows < SLOPE_MAP)
    column_ok = (columns >= 0) & (columns < SLOPE_MAP)
    window[np.ix_(row_ok, column_ok)] = slope_map[np.ix_(rows[row_ok], columns[column_ok])]
    return window


def fried_sum(sx, sy, oy, ox):
    """S_g(l, y, x) for one sensor's maps and the layer's shift (oy, ox).

    With a = y - oy and c = x - ox, sx(a, c - 1) is the window at row offset
    -oy and column offset -ox - 1, and so on.
    """
    def at(slope_map, da, dc):
        return slope_window(slope_map, -oy + da, -ox + dc)

    return (at(sx, 0, -1) - at(sx, 0, 0) + at(sx, -1, -1) - at(sx, -1, 0)
            + at(sy, -1, 0) + at(sy, -1, -1) - at(sy, 0, 0) - at(sy, 0, -1))


def rhs_sums(slopes, slope_words):
    """Exact sums over the sensors of w(g, l) * S_g, 28 fraction bits."""
    maps = slope_maps(slopes)
    sums = np.zeros((LAYERS, GRID, GRID), dtype=np.int64)
    for layer in range(LAYERS):
        for sensor in range(SENSORS):
            word = slope_words[layer][sensor]
            sums[layer] += word.weight * fried_sum(maps[sensor, 0], maps[sensor, 1], word.oy, word.ox)
    return sums


def right_hand_side(slopes, slope_words, pupil):
    return pupil * rs24(rhs_sums(slopes, slope_words), 8)


def decode_slope_words(image):
    return [[decode_slope_word(image[slope_word_address(layer, sensor)])
             for sensor in range(SENSORS)] for layer in range(LAYERS)]


# operator

def shifted(plane, dy, dx):
    """out[y, x] = plane[y + dy, x + dx], zero outside the grid."""
    out = np.zeros_like(plane)
    out[max(0, -dy):GRID - max(0, dy), max(0, -dx):GRID - max(0, dx)] = \
        plane[max(0, dy):GRID - max(0, -dy), max(0, dx):GRID - max(0, -dx)]
    return out


def operator_sum(taps, weights, v):
    """acc(l, y, x) = sum over taps of W_j(l) * v(m_j, y + dy_j, x + dx_j), exact."""
    acc = np.zeros((LAYERS, GRID, GRID), dtype=np.int64)
    for j, tap in enumerate(taps):
        source = shifted(v[tap.layer], tap.dy, tap.dx)
        for output_layer in range(LAYERS):
            acc[output_layer] += weights[j, output_layer] * source
    return acc


def apply_operator(taps, weights, v, pupil):
    return pupil * rs24(operator_sum(taps, weights, v), WEIGHT_FRACTION)


def dot(u, v):
    """64-bit dot product with 40 fraction bits. It cannot wrap (60 bits at most)."""
    return int(np.sum(u * v, dtype=np.int64))


# one frame

@dataclass
class Iteration:
    rr: int
    pq: int
    alpha: int
    beta: int = None
    rr_next: int = None


@dataclass
class FrameResult:
    x_out: np.ndarray
    events: int
    b: np.ndarray
    start_rr: int
    iterations: list = field(default_factory=list)
    # x_1 .. x_8 and x_out, kept for the convergence check
    iterates: list = field(default_factory=list)


def update(x, r, p, q, alpha, beta, pupil):
    """The pending update that every operator pass applies as it reads a point."""
    one = 1 << STEP_FRACTION
    x_new = pupil * rs24(x * one + alpha * p, STEP_FRACTION)
    r_new = pupil * rs24(r * one - alpha * q, STEP_FRACTION)
    p_new = pupil * rs24(r_new * one + beta * p, STEP_FRACTION)
    return x_new, r_new, p_new


def run_frame(image, pupil, slopes, warm_x=None, last_beat=None):
    """One frame from a 128-word weight image, pupil[l, y, x], 8,112 stream-order
    slopes and the bank's x field (None after a compute reset)."""
    pupil = np.asarray(pupil, dtype=np.int64)
    events = 0
    if last_beat is not None and last_beat < FRAME_BEATS - 1:
        slopes = truncate_frame(slopes, last_beat)
        events |= SLOPE_LAST_EARLY

    taps = decode_taps(image)
    weights = broadcast_weights(taps, decode_stencil(image))
    one = 1 << STEP_FRACTION

    # right-hand side
    b = right_hand_side(slopes, decode_slope_words(image), pupil)

    # starting pass
    if warm_x is None:
        x = np.zeros((LAYERS, GRID, GRID), dtype=np.int64)
    else:
        x = pupil * np.asarray(warm_x, dtype=np.int64)
    acc = operator_sum(taps, weights, x)
    r = pupil * rs24(b * (1 << WEIGHT_FRACTION) - acc, WEIGHT_FRACTION)
    p = r.copy()
    q = np.zeros_like(r)
    rr = dot(r, r)
    result = FrameResult(x_out=None, events=events, b=b, start_rr=rr)

    # iterations
    alpha, beta = 0, 0
    for i in range(1, ITERATIONS + 1):
        x, r, p = update(x, r, p, q, alpha, beta, pupil)
        q = apply_operator(taps, weights, p, pupil)
        pq = dot(p, q)
        result.iterates.append(x)

        alpha, saturated = div(rr, pq)
        if saturated:
            result.events |= STEP_SATURATED
        step = Iteration(rr=rr, pq=pq, alpha=alpha)

        if i < ITERATIONS:
            r_next = pupil * rs24(r * one - alpha * q, STEP_FRACTION)
            rr_next = dot(r_next, r_next)
            beta, saturated = div(rr_next, rr)
            if saturated:
                result.events |= STEP_SATURATED
            step.beta = beta
            step.rr_next = rr_next
            rr = rr_next
        result.iterations.append(step)

    # output pass
    result.x_out = pupil * rs24(x * one + alpha * p, STEP_FRACTION)
    result.iterates.append(result.x_out)
    return result


# case files

def write_hex(path, values, digits, generator):
    with open(path, "w") as out:
        out.write(f"// generated by {generator}\n")
        for value in values:
            out.write(f"{int(value):0{digits}x}\n")


def read_hex(path):
    values = []
    with open(path) as source:
        for line in source:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def pupil_to_lines(pupil):
    """Index l * 1024 + y * 32 + x."""
    return [int(bit) for bit in np.asarray(pupil).reshape(-1)]


def pupil_from_lines(lines):
    return np.asarray(lines, dtype=np.int64).reshape(LAYERS, GRID, GRID)
