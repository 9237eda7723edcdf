#!/usr/bin/env python3
"""Residual norms of the fixed-point frames against float64 CG on the same operator."""

import argparse
import os
import sys

# one BLAS thread, the scripts do no large matrix work
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import seaspray_model as model  # noqa: E402
from make_cases import DEFAULT_OUTPUT, LAST_BEATS  # noqa: E402

# saturate and zero are built to break CG (indefinite and zero operators)
CONVERGING_CASES = ["workload", "pupil_change", "weights_b", "short"]


def real_operator(image, pupil):
    taps = model.decode_taps(image)
    weights = model.fixed_to_real(model.broadcast_weights(taps, model.decode_stencil(image)),
                                  model.WEIGHT_FRACTION)
    mask = model.fixed_to_real(pupil, 0)

    def apply(v):
        out = np.zeros_like(v)
        for j, tap in enumerate(taps):
            source = model.shifted(v[tap.layer], tap.dy, tap.dx)
            for layer in range(model.LAYERS):
                out[layer] += weights[j, layer] * source
        return mask * out

    return apply


def float_cg(apply, b, x, iterations):
    """Plain CG. Returns the residual norm after 0 .. iterations steps."""
    r = b - apply(x)
    p = r.copy()
    rr = float(np.sum(r * r))
    norms = [np.sqrt(rr)]
    for _ in range(iterations):
        q = apply(p)
        alpha = rr / float(np.sum(p * q))
        x = x + alpha * p
        r = r - alpha * q
        rr_next = float(np.sum(r * r))
        p = r + (rr_next / rr) * p
        rr = rr_next
        norms.append(np.sqrt(rr))
    return norms


def compare_frame(image, pupil, slopes, warm_x, last_beat):
    result = model.run_frame(image, pupil, slopes, warm_x, last_beat)
    apply = real_operator(image, pupil)
    b = model.fixed_to_real(result.b, model.VECTOR_FRACTION)
    start = np.zeros_like(b) if warm_x is None else model.fixed_to_real(pupil * warm_x, model.VECTOR_FRACTION)

    reference = float_cg(apply, b, start, model.ITERATIONS)

    # The fixed-point iterate after k steps is x_{k+1}, and x_out after eight.
    starts = [start] + [model.fixed_to_real(x, model.VECTOR_FRACTION) for x in result.iterates[1:]]
    true_norms = [np.linalg.norm(b - apply(x)) for x in starts]

    dot_scale = float(1 << model.VECTOR_FRACTION)
    recursive = [result.start_rr] + [step.rr_next for step in result.iterations[:-1]]
    recursive = [np.sqrt(float(rr)) / dot_scale for rr in recursive] + [None]
    return result, reference, recursive, true_norms, np.linalg.norm(b)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=DEFAULT_OUTPUT)
    arguments = parser.parse_args()

    worst = 0.0
    for name in CONVERGING_CASES:
        path = os.path.join(arguments.cases, name)
        weights_file = "weights_b.hex" if name == "weights_b" else "weights.hex"
        image = model.read_hex(os.path.join(path, weights_file))
        frames = sorted(f for f in os.listdir(path) if f.startswith("frame"))
        last_beats = LAST_BEATS.get(name, [None] * len(frames))

        warm_x = None
        for frame in range(len(frames)):
            pupil = model.pupil_from_lines(model.read_hex(os.path.join(path, f"pupil{frame}.hex")))
            slopes = model.slopes_from_beats(model.read_hex(os.path.join(path, f"frame{frame}.hex")))
            result, reference, recursive, true_norms, b_norm = compare_frame(
                image, pupil, slopes, warm_x, last_beats[frame])
            warm_x = result.x_out

            start = "cold" if frame == 0 else "warm"
            print(f"\n{name} frame {frame} ({start}), |b| = {b_norm:.4g}")
            print(f"{'step':>4} {'float64 CG':>12} {'fixed |r|':>12} {'fixed |b-Ax|':>13}")
            for k in range(model.ITERATIONS + 1):
                fixed = "-" if recursive[k] is None else f"{recursive[k]:.4g}"
                print(f"{k:>4} {reference[k]:>12.4g} {fixed:>12} {true_norms[k]:>13.4g}")
            reduction = true_norms[-1] / true_norms[0]
            print(f"reduction over 8 steps: fixed {reduction:.3g}, float64 {reference[-1] / reference[0]:.3g}")
            worst = max(worst, reduction)

    print(f"\nworst fixed-point reduction over all frames: {worst:.3g}")
    return 0 if worst < 0.1 else 1


if __name__ == "__main__":
    sys.exit(main())
