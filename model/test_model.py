"""Self-checks of the reference model and of the committed cases."""

import filecmp
import os
from fractions import Fraction

# one BLAS thread, the scripts do no large matrix work
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402
import pytest

import make_cases
import seaspray_model as model

CASES = make_cases.DEFAULT_OUTPUT


def exact_rs24(value, shift):
    """rs24 from Python's own half-to-even rounding of a fraction."""
    rounded = round(Fraction(value, 1 << shift))
    return min(max(rounded, model.VECTOR_MIN), model.VECTOR_MAX)


def workload_inputs(frame=0):
    path = os.path.join(CASES, "workload")
    image = model.read_hex(os.path.join(path, "weights.hex"))
    pupil = model.pupil_from_lines(model.read_hex(os.path.join(path, f"pupil{frame}.hex")))
    slopes = model.slopes_from_beats(model.read_hex(os.path.join(path, f"frame{frame}.hex")))
    return image, pupil, slopes


# rs24

@pytest.mark.parametrize("value, expected", [
    (0x18, 2), (0x28, 2), (0x38, 4), (0x08, 0),
    (-0x08, 0), (-0x18, -2), (-0x28, -2), (-0x38, -4),
    (0x17, 1), (0x19, 2), (-0x17, -1), (-0x19, -2),
])
def test_rs24_rounds_to_nearest_even(value, expected):
    assert int(model.rs24(value, 4)) == expected


def test_rs24_saturates_both_ways():
    top = model.VECTOR_MAX
    bottom = model.VECTOR_MIN
    assert int(model.rs24(top << 16, 16)) == top
    assert int(model.rs24((top << 16) + (1 << 15), 16)) == top
    assert int(model.rs24((top + 1) << 16, 16)) == top
    assert int(model.rs24(1 << 50, 16)) == top
    assert int(model.rs24(bottom << 16, 16)) == bottom
    assert int(model.rs24((bottom << 16) - (1 << 15), 16)) == bottom
    assert int(model.rs24((bottom - 1) << 16, 16)) == bottom
    assert int(model.rs24(-(1 << 50), 16)) == bottom


def test_rs24_matches_fractions():
    random = np.random.RandomState(1)
    values = random.randint(-(1 << 45), 1 << 45, size=20000, dtype=np.int64)
    values[::7] &= ~np.int64(0xFFFF)
    values[::7] |= 0x8000
    for shift in (8, 16, 20):
        got = model.rs24(values, shift)
        for value, result in zip(values[:4000], got[:4000]):
            assert int(result) == exact_rs24(int(value), shift)


# div

def test_div_zero_rules():
    assert model.div(0, 12345) == (0, False)
    assert model.div(12345, 0) == (0, False)
    assert model.div(0, 0) == (0, False)
    assert model.div(0, -5) == (0, False)


def test_div_truncates_toward_zero():
    one = 1 << 20
    assert model.div(1, 3) == (one // 3, False)
    assert model.div(1, -3) == (-(one // 3), False)
    assert model.div(2, -3) == (-((2 * one) // 3), False)
    assert model.div(5, -7)[0] != (5 * one) // -7
    assert model.div(3 << 40, 2 << 40) == (3 * one // 2, False)


def test_div_clamps():
    big = 1 << 40
    one = 1 << 20
    assert model.div(model.STEP_MAX, one) == (model.STEP_MAX, False)
    assert model.div(8 * big, big) == (model.STEP_MAX, True)
    assert model.div(8 * big, -big) == (model.STEP_MIN, False)
    assert model.div(9 * big, -big) == (model.STEP_MIN, True)
    assert model.div(1 << 62, 1) == (model.STEP_MAX, True)
    assert model.div(8 * one - 1, one) == (8 * one - 1, False)


# streams and memory words

def test_estimate_beat_order():
    x = np.arange(model.LAYERS * model.GRID * model.GRID, dtype=np.int64).reshape(3, 32, 32) - 1500
    beats = model.estimate_beats(x)
    assert len(beats) == model.ESTIMATE_BEATS

    def lanes(beat):
        return [model.pattern_to_vector((beat >> (24 * lane)) & 0xFFFFFF) for lane in range(4)]

    assert lanes(beats[0]) == [x[0, 0, 0], x[0, 2, 0], x[0, 4, 0], x[0, 6, 0]]
    assert lanes(beats[1]) == [x[0, 8, 0], x[0, 10, 0], x[0, 12, 0], x[0, 14, 0]]
    assert lanes(beats[4]) == [x[0, 0, 1], x[0, 2, 1], x[0, 4, 1], x[0, 6, 1]]
    assert lanes(beats[4 * 32]) == [x[0, 1, 0], x[0, 3, 0], x[0, 5, 0], x[0, 7, 0]]
    assert lanes(beats[767]) == [x[2, 25, 31], x[2, 27, 31], x[2, 29, 31], x[2, 31, 31]]
    assert (beats[0] & 0xFFFFFF) == (-1500) & 0xFFFFFF
    assert np.array_equal(model.estimate_from_beats(beats), x)


def test_slope_beat_order():
    slopes = (np.arange(model.FRAME_SLOPES, dtype=np.int64) % 65536) - 32768
    beats = model.slope_beats(slopes)
    assert len(beats) == model.FRAME_BEATS
    assert beats[0] & 0xFFFF == slopes[0] & 0xFFFF
    assert (beats[0] >> 48) & 0xFFFF == slopes[3] & 0xFFFF
    assert np.array_equal(model.slopes_from_beats(beats), slopes)

    maps = model.slope_maps(slopes)
    sensor, axis, row, column = 4, 1, 7, 19
    assert maps[sensor, axis, row, column] == slopes[((2 * sensor + axis) * 26 + row) * 26 + column]


def test_weight_words():
    tap = model.Tap(layer=2, dy=-2, dx=1, kernel=(-1, 0x1FFFF, -(1 << 17)))
    word = model.encode_tap(tap)
    assert word == (0x3FFFF | 0x1FFFF << 18 | 0x20000 << 36 | 3 << 54 | 0 << 57 | 2 << 60)
    assert model.decode_tap(word) == tap
    with pytest.raises(ValueError):
        model.decode_tap(word | 3 << 60)
    with pytest.raises(ValueError):
        model.decode_tap(word | 5 << 54)

    slope_word = model.SlopeWord(weight=-3, oy=-32, ox=31)
    word = model.encode_slope_word(slope_word)
    assert word == (0x3FFFD | 0x20 << 18 | 0x1F << 24)
    assert model.decode_slope_word(word) == slope_word


def test_stencil_added_only_on_own_layer_near_taps():
    stencil = np.arange(1, 28, dtype=np.int64).reshape(3, 3, 3)
    taps = [model.Tap(1, -1, 1, (10, 20, 30)), model.Tap(1, 2, 0, (10, 20, 30))]
    weights = model.broadcast_weights(taps, stencil)
    assert list(weights[0]) == [10, 20 + stencil[1, 0, 2], 30]
    assert list(weights[1]) == [10, 20, 30]


# equations against plain loops

def test_fried_sum_matches_equation():
    random = np.random.RandomState(2)
    sx = random.randint(-3000, 3000, size=(26, 26))
    sy = random.randint(-3000, 3000, size=(26, 26))

    def at(slope_map, a, c):
        return int(slope_map[a, c]) if 0 <= a < 26 and 0 <= c < 26 else 0

    for oy, ox in [(3, 3), (-4, 9), (31, -32), (0, 0)]:
        fast = model.fried_sum(sx, sy, oy, ox)
        for y in range(32):
            for x in range(32):
                a, c = y - oy, x - ox
                expected = (at(sx, a, c - 1) - at(sx, a, c) + at(sx, a - 1, c - 1) - at(sx, a - 1, c)
                            + at(sy, a - 1, c) + at(sy, a - 1, c - 1) - at(sy, a, c) - at(sy, a, c - 1))
                assert fast[y, x] == expected


def test_operator_matches_equation():
    image, pupil, _ = workload_inputs()
    taps = model.decode_taps(image)
    weights = model.broadcast_weights(taps, model.decode_stencil(image))
    random = np.random.RandomState(3)
    v = pupil * random.randint(-(1 << 22), 1 << 22, size=(3, 32, 32))
    result = model.apply_operator(taps, weights, v, pupil)

    def at(layer, y, x):
        return int(v[layer, y, x]) if 0 <= y < 32 and 0 <= x < 32 else 0

    for l, y, x in [(0, 0, 0), (1, 15, 16), (2, 31, 5), (0, 16, 3), (2, 2, 29)]:
        acc = sum(int(weights[j, l]) * at(tap.layer, y + tap.dy, x + tap.dx) for j, tap in enumerate(taps))
        expected = exact_rs24(acc, 16) if pupil[l, y, x] else 0
        assert result[l, y, x] == expected


# cases

def test_cases_are_current(tmp_path):
    make_cases.main(["--output", str(tmp_path)])
    names = sorted(os.listdir(tmp_path))
    assert names == ["pupil_change", "saturate", "short", "small", "weights_b", "workload", "zero"]
    for name in names:
        generated = sorted(os.listdir(tmp_path / name))
        committed = sorted(f for f in os.listdir(os.path.join(CASES, name)) if f != "README.rst")
        assert generated == committed
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, os.path.join(CASES, name), generated,
                                                   shallow=False)
        assert not mismatch and not errors


def test_workload_reproduces_expectation():
    image, pupil, slopes = workload_inputs()
    result = model.run_frame(image, pupil, slopes)
    assert model.estimate_beats(result.x_out) == model.read_hex(os.path.join(CASES, "workload", "expect0.hex"))


def test_floor_rounding_changes_workload(monkeypatch):
    image, pupil, slopes = workload_inputs()
    expected = model.read_hex(os.path.join(CASES, "workload", "expect0.hex"))

    def floor(value, shift):
        return np.asarray(value, dtype=np.int64) >> shift

    monkeypatch.setattr(model, "round_half_even", floor)
    wrong = model.estimate_beats(model.run_frame(image, pupil, slopes).x_out)
    differing = sum(1 for a, b in zip(wrong, expected) if a != b)
    assert differing > 100


def test_per_sensor_rounding_changes_workload():
    image, pupil, slopes = workload_inputs()
    changed, points = make_cases.double_rounding_points(image, pupil, slopes)
    assert changed > points // 4


def test_short_frame_zeroes_missing_slopes():
    image, pupil, slopes = workload_inputs()
    truncated = model.truncate_frame(slopes, 999)
    assert np.array_equal(truncated[:4000], slopes[:4000]) and not np.any(truncated[4000:])
    assert np.any(slopes[4000:])
    short = model.run_frame(image, pupil, slopes, last_beat=999)
    full = model.run_frame(image, pupil, slopes, last_beat=model.FRAME_BEATS - 1)
    assert short.events == model.SLOPE_LAST_EARLY and full.events == 0
    assert not np.array_equal(short.x_out, full.x_out)


def test_small_frame_is_one_point():
    path = os.path.join(CASES, "small")
    image = model.read_hex(os.path.join(path, "weights.hex"))
    pupil = model.pupil_from_lines(model.read_hex(os.path.join(path, "pupil0.hex")))
    slopes = model.slopes_from_beats(model.read_hex(os.path.join(path, "frame0.hex")))
    last_beat = make_cases.LAST_BEATS["small"][0]
    result = model.run_frame(image, pupil, slopes, last_beat=last_beat)
    assert np.count_nonzero(result.b) == 1 and np.count_nonzero(result.x_out) == 1
    assert result.iterations[0].alpha == 3 << 19
    assert make_cases.low_bits_count(image, pupil, slopes, last_beat) == 1


def test_zero_frame_stays_zero():
    image, pupil, _ = workload_inputs()
    result = model.run_frame(image, pupil, np.zeros(model.FRAME_SLOPES, dtype=np.int64))
    assert not np.any(result.x_out) and result.events == 0
    assert all(step.rr == 0 and step.pq == 0 and step.alpha == 0 for step in result.iterations)
