#!/usr/bin/env python3
"""Writes the test cases under tests/cases/ from the reference model."""

import argparse
import os
import sys

# one BLAS thread, the scripts do no large matrix work
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import seaspray_model as model  # noqa: E402

GENERATOR = "model/make_cases.py"
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")

# slope_last beat of each frame, where a case ends a frame early
LAST_BEATS = {"short": [999, None], "small": [1001]}

ALL_TAPS = [(m, dy, dx) for m in range(model.LAYERS) for dy in range(-2, 3) for dx in range(-2, 3)]


# pupils

def annulus(inner, outer, center=15.5):
    y, x = np.mgrid[0:model.GRID, 0:model.GRID]
    radius = np.hypot(y - center, x - center)
    return ((radius >= inner) & (radius <= outer)).astype(np.int64)


def workload_pupil():
    return np.stack([annulus(3.5, 13.0), annulus(2.5, 14.5), annulus(1.5, 15.8)])


# weight images

def fixed_weight(value):
    return model.real_to_fixed(value, model.WEIGHT_FRACTION, model.WEIGHT_WIDTH)


def weight_image(kernels, stencil, slope_words, tap_order):
    """kernels[(l, m, dy, dx)] and stencil[l, dy + 1, dx + 1] are integers."""
    image = [0] * model.WEIGHT_WORDS
    for j, (m, dy, dx) in enumerate(tap_order):
        kernel = tuple(kernels[(l, m, dy, dx)] for l in range(model.LAYERS))
        image[j] = model.encode_tap(model.Tap(m, dy, dx, kernel))

    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            values = [int(stencil[l, dy + 1, dx + 1]) for l in range(model.LAYERS)]
            image[model.STENCIL_BASE + 3 * (dy + 1) + (dx + 1)] = model.encode_stencil_word(values)

    for layer in range(model.LAYERS):
        for sensor in range(model.SENSORS):
            image[model.slope_word_address(layer, sensor)] = model.encode_slope_word(slope_words[layer][sensor])
    return image


def shuffled_taps(random):
    order = [ALL_TAPS[i] for i in random.permutation(len(ALL_TAPS))]
    assert order != ALL_TAPS
    return order


def laplacian_stencil(strengths):
    shape = np.array([[-0.5, -1.0, -0.5], [-1.0, 6.0, -1.0], [-0.5, -1.0, -0.5]])
    return np.stack([np.vectorize(fixed_weight)(strength * shape) for strength in strengths])


def covariance_kernels(scale, width, coupling, stencil, margin):
    """Smooth layer-to-layer kernels, symmetric in the sense
    K(l, m, dy, dx) = K(m, l, -dy, -dx), with each layer's centre tap set so
    that its row of the operator is diagonally dominant by `margin`."""
    kernels = {}
    for l in range(model.LAYERS):
        for m, dy, dx in ALL_TAPS:
            shape = np.exp(-(dy * dy + dx * dx) / (2.0 * width * width))
            kernels[(l, m, dy, dx)] = fixed_weight(scale * coupling[l][m] * shape)

    for l in range(model.LAYERS):
        off_centre = 0
        for m, dy, dx in ALL_TAPS:
            if (m, dy, dx) == (l, 0, 0):
                continue
            weight = kernels[(l, m, dy, dx)]
            if m == l and abs(dy) <= 1 and abs(dx) <= 1:
                weight += stencil[l, dy + 1, dx + 1]
            off_centre += abs(weight)
        kernels[(l, l, 0, 0)] = int(np.ceil(margin * off_centre)) - int(stencil[l, 1, 1])

    for (l, m, dy, dx), value in kernels.items():
        assert kernels[(m, l, -dy, -dx)] == value
    return kernels


def star_slope_words(weights, distances, base_shift, star_angle):
    """Shifts from guide-star directions and layer distances, one word per (layer, sensor)."""
    words = []
    for layer in range(model.LAYERS):
        row = []
        for sensor in range(model.SENSORS):
            angle = np.radians(star_angle + 60.0 * sensor)
            oy = base_shift + int(np.round(distances[layer] * np.sin(angle)))
            ox = base_shift + int(np.round(distances[layer] * np.cos(angle)))
            row.append(model.SlopeWord(fixed_weight(weights[layer][sensor]), oy, ox))
        words.append(row)
    return words


def workload_weights(random, scale, width, coupling, strengths, margin, distances, star_angle):
    stencil = laplacian_stencil(strengths)
    kernels = covariance_kernels(scale, width, coupling, stencil, margin)
    slope_weights = 0.05 + 0.2 * random.random_sample((model.LAYERS, model.SENSORS))
    slope_words = star_slope_words(slope_weights, distances, 3, star_angle)

    shifts = [(w.oy, w.ox) for row in slope_words for w in row]
    assert len(set(shifts)) == len(shifts) and min(min(s) for s in shifts) < 0
    assert np.all(stencil != 0)
    return weight_image(kernels, stencil, slope_words, shuffled_taps(random)), slope_words


# slopes

SCREEN_SIZE = 128
SCREEN_MARGIN = 40


def phase_screen(random, size=SCREEN_SIZE, outer_scale=40.0):
    """Von Karman screen, unit rms."""
    frequency = np.fft.fftfreq(size)
    radial = np.hypot(*np.meshgrid(frequency, frequency, indexing="ij"))
    amplitude = (radial ** 2 + outer_scale ** -2) ** (-11.0 / 12.0)
    noise = random.standard_normal((size, size)) + 1j * random.standard_normal((size, size))
    screen = np.real(np.fft.ifft2(noise * amplitude))
    return screen / screen.std()


def subaperture_mask():
    a, c = np.mgrid[0:model.SLOPE_MAP, 0:model.SLOPE_MAP]
    radius = np.hypot(a - 12.5, c - 12.5)
    return (radius >= 2.5) & (radius <= 13.2)


def fried_slopes(phase):
    """Slopes of a 27 x 27 node phase, in the geometry of the right-hand side."""
    sx = 0.5 * ((phase[:-1, 1:] - phase[:-1, :-1]) + (phase[1:, 1:] - phase[1:, :-1]))
    sy = 0.5 * ((phase[1:, :-1] - phase[:-1, :-1]) + (phase[1:, 1:] - phase[:-1, 1:]))
    return sx, sy


def screen_slopes(screens, layer_strengths, slope_words, random, rms, noise):
    """Stream-order slopes of all sensors looking through the layer screens."""
    nodes = model.SLOPE_MAP + 1
    maps = np.zeros((model.SENSORS, 2, model.SLOPE_MAP, model.SLOPE_MAP))
    for sensor in range(model.SENSORS):
        phase = np.zeros((nodes, nodes))
        for layer in range(model.LAYERS):
            word = slope_words[layer][sensor]
            top = SCREEN_MARGIN + word.oy
            left = SCREEN_MARGIN + word.ox
            phase += layer_strengths[layer] * screens[layer][top:top + nodes, left:left + nodes]
        maps[sensor] = fried_slopes(phase)

    maps *= rms / maps.std()
    maps += noise * random.standard_normal(maps.shape)
    maps *= subaperture_mask()
    return quantize_slopes(maps)


def quantize_slopes(maps):
    flat = np.asarray(maps, dtype=np.float64).reshape(-1)
    return np.array([model.real_to_fixed(v, model.SLOPE_FRACTION, model.SLOPE_WIDTH) for v in flat],
                    dtype=np.int64)


def moved_screen(screen, dy, dx):
    """The screen carried by (dy, dx) grid steps, fractions included."""
    frequency = np.fft.fftfreq(screen.shape[0])
    fy, fx = np.meshgrid(frequency, frequency, indexing="ij")
    phase = np.exp(-2j * np.pi * (fy * dy + fx * dx))
    return np.real(np.fft.ifft2(np.fft.fft2(screen) * phase))


def flowing_screens(random, frames, wind):
    """Frozen flow: layer l moves by wind[l] grid steps a frame."""
    screens = [phase_screen(random) for _ in range(model.LAYERS)]
    return [[moved_screen(screen, frame * wind[layer][0], frame * wind[layer][1])
             for layer, screen in enumerate(screens)] for frame in range(frames)]


# checks on the generated data

def double_rounding_points(image, pupil, slopes):
    """Pupil points where rounding each sensor's term before the sum changes b."""
    words = model.decode_slope_words(image)
    maps = model.slope_maps(slopes)
    single = model.right_hand_side(slopes, words, pupil)
    double = np.zeros_like(single)
    for layer in range(model.LAYERS):
        for sensor in range(model.SENSORS):
            word = words[layer][sensor]
            term = word.weight * model.fried_sum(maps[sensor, 0], maps[sensor, 1], word.oy, word.ox)
            double[layer] += model.round_half_even(term, 8)
    double = pupil * model.saturate24(double)
    return int(np.count_nonzero(double != single)), int(pupil.sum())


def rail_count(values):
    values = np.asarray(values)
    return int(np.count_nonzero((values == model.VECTOR_MIN) | (values == model.VECTOR_MAX)))


def step_clamps(result):
    """Signs of the step sizes that sit on a clamp value."""
    found = set()
    for step in result.iterations:
        for value in (step.alpha, step.beta):
            if value == model.STEP_MAX:
                found.add(+1)
            if value == model.STEP_MIN:
                found.add(-1)
    return found


# writing a case

def real(value, fraction):
    return float(model.fixed_to_real(value, fraction))


def write_steps(path, result, title):
    dot_fraction = 2 * model.VECTOR_FRACTION
    lines = [f"// generated by {GENERATOR}",
             f"// {title}",
             f"// events 0x{result.events:02x}",
             f"start rr={result.start_rr} ({real(result.start_rr, dot_fraction):.9g})",
             "iteration rr pq alpha beta"]
    for i, step in enumerate(result.iterations, start=1):
        beta = "-" if step.beta is None else f"{step.beta} ({real(step.beta, model.STEP_FRACTION):.9g})"
        lines.append(f"{i} rr={step.rr} ({real(step.rr, dot_fraction):.9g})"
                     f" pq={step.pq} ({real(step.pq, dot_fraction):.9g})"
                     f" alpha={step.alpha} ({real(step.alpha, model.STEP_FRACTION):.9g})"
                     f" beta={beta}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_case(directory, name, image, pupils, frames, last_beats=None, weights_file="weights.hex"):
    """Runs the frames in order, each warm from the one before, and writes the files."""
    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    last_beats = last_beats or [None] * len(frames)
    model.write_hex(os.path.join(path, weights_file), image, 16, GENERATOR)

    warm_x = None
    results = []
    for frame, (pupil, slopes, last_beat) in enumerate(zip(pupils, frames, last_beats)):
        warm = model.run_frame(image, pupil, slopes, warm_x, last_beat)
        cold = model.run_frame(image, pupil, slopes, None, last_beat)
        warm_x = warm.x_out

        model.write_hex(os.path.join(path, f"pupil{frame}.hex"), model.pupil_to_lines(pupil), 1, GENERATOR)
        model.write_hex(os.path.join(path, f"frame{frame}.hex"), model.slope_beats(slopes), 16, GENERATOR)
        model.write_hex(os.path.join(path, f"expect{frame}.hex"), model.estimate_beats(warm.x_out), 24, GENERATOR)
        model.write_hex(os.path.join(path, f"cold{frame}.hex"), model.estimate_beats(cold.x_out), 24, GENERATOR)
        model.write_hex(os.path.join(path, f"events{frame}.hex"), [warm.events], 2, GENERATOR)
        start = "cold start" if frame == 0 else f"warm from frame {frame - 1}"
        write_steps(os.path.join(path, f"steps{frame}.txt"), warm, f"case {name}, frame {frame}, {start}")
        results.append(warm)
    return results


# cases

def make_workload(random):
    # A negative scale makes every off-centre weight negative. That spreads the
    # spectrum to about 18:1 on these pupils, so all eight iterations still count.
    image, slope_words = workload_weights(
        random, scale=-0.04, width=1.0,
        coupling=[[1.0, 0.4, 0.2], [0.4, 1.0, 0.4], [0.2, 0.4, 1.0]],
        strengths=[0.04, 0.05, 0.06], margin=1.05,
        distances=[1.4, 4.0, 6.5], star_angle=15.0)
    screens = flowing_screens(random, 3, wind=[(0.05, 0.1), (0.15, -0.2), (-0.3, 0.25)])
    frames = [screen_slopes(screens[f], [0.8, 0.5, 0.35], slope_words, random, rms=0.06, noise=0.006)
              for f in range(3)]
    return image, workload_pupil(), frames


def make_weights_b(random):
    image, _ = workload_weights(
        random, scale=0.03, width=1.3,
        coupling=[[1.0, 0.3, 0.1], [0.3, 1.0, 0.3], [0.1, 0.3, 1.0]],
        strengths=[0.07, 0.03, 0.05], margin=1.2,
        distances=[1.0, 3.0, 5.5], star_angle=40.0)
    return image


def changed_pupil(pupil):
    """Clears a spider vane and some inner points, sets points past the edge."""
    changed = pupil.copy()
    changed[0, 15:17, :] = 0
    changed[1, :, 20:22] = 0
    changed[2, 12:20, 12:20] = 1
    changed[0, 29:31, 10:22] = 1
    changed[1] |= annulus(14.5, 15.6)
    assert np.any(changed < pupil) and np.any(changed > pupil)
    return changed


def make_saturate(random):
    """A small, indefinite operator and slopes at full scale.

    Layers 0 and 1 have a small positive centre tap and layer 2 a small negative
    one. Frame 0 drives layers 0 and 1 (pq > 0) and frame 1 drives layer 2
    (pq < 0), so the step size clamps at both ends and x, r and p run to the rails.
    """
    centre = [0.02, 0.015, -0.025]
    kernels = {}
    for l in range(model.LAYERS):
        for m, dy, dx in ALL_TAPS:
            kernels[(l, m, dy, dx)] = fixed_weight(centre[l]) if (m, dy, dx) == (l, 0, 0) else 0
    for l, m, dy, dx in list(kernels):
        if (m, dy, dx) != (l, 0, 0) and l <= m:
            value = int(random.randint(-40, 41))
            kernels[(l, m, dy, dx)] = value
            kernels[(m, l, -dy, -dx)] = value
    stencil = laplacian_stencil([0.001, 0.0015, 0.002])

    strong, weak = 1.9, 0.01
    weights = [[strong if sensor < 3 else weak for sensor in range(model.SENSORS)],
               [strong if sensor < 3 else weak for sensor in range(model.SENSORS)],
               [weak if sensor < 3 else strong for sensor in range(model.SENSORS)]]
    slope_words = star_slope_words(weights, [0.0, 2.0, 4.0], 3, 0.0)
    image = weight_image(kernels, stencil, slope_words, shuffled_taps(random))

    full_scale = 7.9 * (1 << model.SLOPE_FRACTION)
    frames = []
    for driven in (range(0, 3), range(3, 6)):
        maps = np.zeros((model.SENSORS, 2, model.SLOPE_MAP, model.SLOPE_MAP), dtype=np.int64)
        for sensor in driven:
            maps[sensor] = random.randint(-full_scale, full_scale + 1, size=maps[sensor].shape)
        frames.append(maps.reshape(-1))
    return image, frames


def make_zero(workload_image):
    """Zero kernels and stencils with the workload's taps and slope words."""
    image = list(workload_image)
    for j in range(model.TAPS):
        tap = model.decode_tap(image[j])
        image[j] = model.encode_tap(model.Tap(tap.layer, tap.dy, tap.dx, (0, 0, 0)))
    for word in range(model.STENCIL_BASE, model.STENCIL_BASE + 9):
        image[word] = 0
    return image


# The small frame's slope_last beat leaves word 251 unwritten. Its first slope,
# 4,016, is y row 24, column 12 of sensor 2, and the shifts below put it at
# places 12, 6 and 1 of a 13-slope beat in layers 0, 1 and 2.
SMALL_BOUNDARY_SLOPE = 4016
SMALL_BOUNDARY_SHIFTS = [(2, -1), (-4, 5), (-6, 0)]


def make_small(workload_image, weight=768):
    """One x slope of one LSB, which only sensor 1 sees, in layer 0 alone.

    Of the slope's four points in layer 0 only (26, 23) is inside the pupil,
    and b there is -3 LSB, so the frame solves for a single point. rr is 9 and
    pq is 6, and every low bit of the dividend 9 * 2**20 counts in alpha.
    Sensor 2 has weights in every layer but no slopes, so only a slope that
    the reader fails to return as zero reaches its terms.
    """
    image = list(workload_image)
    for layer in range(model.LAYERS):
        for sensor in range(model.SENSORS):
            image[model.slope_word_address(layer, sensor)] = model.encode_slope_word(model.SlopeWord(0, 0, 0))
        oy, ox = SMALL_BOUNDARY_SHIFTS[layer]
        image[model.slope_word_address(layer, 2)] = model.encode_slope_word(model.SlopeWord(weight, oy, ox))
    image[model.slope_word_address(0, 1)] = model.encode_slope_word(model.SlopeWord(weight, 2, -1))

    slopes = np.zeros(model.FRAME_SLOPES, dtype=np.int64)
    sensor, axis, row, column = 1, 0, 24, 24
    slopes[((2 * sensor + axis) * model.SLOPE_MAP + row) * model.SLOPE_MAP + column] = 1
    return image, [slopes]


def boundary_points(image, pupil):
    """Pupil points in each layer that the small frame's boundary slope reaches."""
    slopes = np.zeros(model.FRAME_SLOPES, dtype=np.int64)
    slopes[SMALL_BOUNDARY_SLOPE] = 1
    maps = model.slope_maps(slopes)
    words = model.decode_slope_words(image)
    return [int(np.count_nonzero(pupil[layer] * model.fried_sum(maps[2, 0], maps[2, 1], words[layer][2].oy,
                                                               words[layer][2].ox)))
            for layer in range(model.LAYERS)]


exact_div = model.div


def coarse_div(numerator, denominator):
    """The step division with the low four bits of the numerator dropped."""
    numerator = int(numerator)
    kept = abs(numerator) >> 4 << 4
    return exact_div(kept if numerator >= 0 else -kept, denominator)


def low_bits_count(image, pupil, slopes, last_beat):
    """Points of x_out that change when the division drops the numerator's low bits."""
    exact = model.run_frame(image, pupil, slopes, None, last_beat)
    model.div = coarse_div
    try:
        coarse = model.run_frame(image, pupil, slopes, None, last_beat)
    finally:
        model.div = exact_div
    return int(np.count_nonzero(exact.x_out != coarse.x_out))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=DEFAULT_OUTPUT, help="folder of the cases")
    arguments = parser.parse_args(argv)
    output = arguments.output

    # Legacy RandomState: its streams are frozen across numpy versions.
    random = np.random.RandomState(20240607)

    image, pupil, frames = make_workload(random)
    results = write_case(output, "workload", image, [pupil] * 3, frames)
    for frame, slopes in enumerate(frames):
        changed, points = double_rounding_points(image, pupil, slopes)
        print(f"workload frame {frame}: per-sensor rounding changes b at {changed} of {points} pupil points")
        assert changed > points // 4
    for frame, result in enumerate(results):
        assert result.events == 0
        assert rail_count(result.b) == 0 and all(rail_count(x) == 0 for x in result.iterates)

    changed = changed_pupil(pupil)
    write_case(output, "pupil_change", image, [pupil, changed], frames[:2])

    image_b = make_weights_b(random)
    write_case(output, "weights_b", image_b, [pupil], frames[:1], weights_file="weights_b.hex")

    saturate_image, saturate_frames = make_saturate(random)
    results = write_case(output, "saturate", saturate_image, [pupil] * 2, saturate_frames)
    for frame, result in enumerate(results):
        clamps = step_clamps(result)
        print(f"saturate frame {frame}: events 0x{result.events:02x}, step clamps {sorted(clamps)}, "
              f"b at the rails {rail_count(result.b)}, x_out at the rails {rail_count(result.x_out)}")
        assert result.events & model.STEP_SATURATED and (+1, -1)[frame] in clamps
        assert rail_count(result.b) > 0 and rail_count(result.x_out) > 0

    zero_image = make_zero(image)
    zero_frames = [np.zeros(model.FRAME_SLOPES, dtype=np.int64), frames[0]]
    results = write_case(output, "zero", zero_image, [pupil] * 2, zero_frames)
    assert not np.any(results[0].x_out) and results[0].start_rr == 0
    assert all(step.pq == 0 and step.alpha == 0 for step in results[1].iterations)
    assert results[1].start_rr > 0

    results = write_case(output, "short", image, [pupil] * 2, frames[:2], last_beats=LAST_BEATS["short"])
    assert results[0].events == model.SLOPE_LAST_EARLY

    small_image, small_frames = make_small(image)
    results = write_case(output, "small", small_image, [pupil], small_frames, last_beats=LAST_BEATS["small"])
    assert results[0].events == model.SLOPE_LAST_EARLY
    assert np.count_nonzero(results[0].b) == 1 and results[0].start_rr == 9
    assert min(boundary_points(small_image, pupil)) > 0
    changed = low_bits_count(small_image, pupil, small_frames[0], LAST_BEATS["small"][0])
    print(f"small frame 0: dropping the dividend's low bits changes x_out at {changed} points")
    assert changed > 0

if __name__ == "__main__":
    main()
