import argparse
import multiprocessing
import pathlib
import sys
import time
from fractions import Fraction

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ase_model as model  # noqa: E402

SPANS = (1, 2, 4, 8)
LAMBDAS = range(model.LAMBDA_MIN, 0x10000)
BLOCK = 256
THRESHOLD = Fraction(273, 10000)

# depth pairs
LEVELS = (0, 16, 32, 48, 64, 80, 95)
PAIRS = ([(first, second) for first in LEVELS for second in LEVELS]
         + [(level, level + step) for level in LEVELS for step in (-2, 2) if 0 <= level + step < model.ROWS]
         + [(95, 46), (46, 95)])

# random set
RANDOM_FRAMES = 1000000
RANDOM_BLOCK = 1000
RANDOM_SEED = 1
RANDOM_SPANS = (8, 9, 12, 16, 32, 63)

SECOND_DIFFERENCE = np.zeros((model.COLUMNS - 2, model.COLUMNS))
for k in range(model.COLUMNS - 2):
    SECOND_DIFFERENCE[k, k:k + 3] = [1, -2, 1]
PENALTY = SECOND_DIFFERENCE.T @ SECOND_DIFFERENCE


def solve(weights, depths, lambda_reg):
    """Depth words of the model's two passes, and the largest |y|, |u| and |f| if the frame is solved."""
    # spline() skips spans below the minimum, so its two passes are called here for every frame
    words, tail, internals = model.spline_factor(weights, depths, lambda_reg)
    f = model.spline_back(words, tail)
    depth = [model.sat(model.round_shift(v, model.FRAC_F - 8), -32768, 32767) for v in f]
    peaks = (0, 0, 0)
    if model.spline_solvable(weights):
        peaks = (max(abs(v) for v in internals["y"]), max(abs(v) for v in internals["u"]), max(abs(v) for v in f))
    return depth, peaks


def merge_peaks(first, second):
    return tuple(max(a, b) for a, b in zip(first, second))


# two-point sweep

def placements(span):
    return ((0, span), (model.COLUMNS - 1 - span, model.COLUMNS - 1))


def two_point_error(first, second, first_depth, second_depth, lambda_reg):
    """Largest |depth - line| in 1/(256 span) row with its column, over columns whose line is within 127.9 rows."""
    span = second - first
    weights = [0] * model.COLUMNS
    depths = [0] * model.COLUMNS
    weights[first] = weights[second] = 1
    depths[first] = first_depth
    depths[second] = second_depth
    f, peaks = solve(weights, depths, lambda_reg)

    worst = (0, None)
    for x in range(model.COLUMNS):
        line = first_depth * span + (second_depth - first_depth) * (x - first)
        if 10 * abs(line) >= 1279 * span:
            continue
        error = abs(f[x] * span - 256 * line)
        if error > worst[0]:
            worst = (error, x)
    return worst, peaks


def sweep_block(task):
    span, first, second, start = task
    frames = 0
    over = 0
    worst = (Fraction(0), None)
    peaks = (0, 0, 0)
    for lambda_reg in range(start, min(start + BLOCK, LAMBDAS.stop)):
        for first_depth, second_depth in PAIRS:
            (error, column), frame_peaks = two_point_error(first, second, first_depth, second_depth, lambda_reg)
            rows = Fraction(error, 256 * span)
            frames += 1
            over += rows > THRESHOLD
            if rows > worst[0]:
                worst = (rows, (lambda_reg, "%d,%d" % (first, second), "%d,%d" % (first_depth, second_depth), column))
            peaks = merge_peaks(peaks, frame_peaks)
    return span, frames, over, worst, peaks


# random solved frames

def random_frame(rng):
    columns = np.arange(model.COLUMNS)
    while True:
        span = int(rng.choice(RANDOM_SPANS))
        kind = rng.integers(0, 8)
        w = np.zeros(model.COLUMNS, dtype=int)
        if kind == 0:
            w = (rng.random(model.COLUMNS) < rng.random()).astype(int)
        elif kind == 1:
            start = rng.integers(0, model.COLUMNS - span)
            w[[start, start + span]] = 1
        elif kind == 2:
            w[[0, span]] = 1
        elif kind == 3:
            w[[model.COLUMNS - 1 - span, model.COLUMNS - 1]] = 1
        elif kind == 4:
            w[:span + 1] = 1
        elif kind == 5:
            w[model.COLUMNS - 1 - span:] = 1
        elif kind == 6:
            gap = rng.integers(1, 40)
            start = rng.integers(0, model.COLUMNS - gap)
            w[:] = 1
            w[start:start + gap] = 0
        else:
            w[:] = 1

        shape = rng.integers(0, 4)
        if shape == 0:
            z = rng.integers(0, model.ROWS, model.COLUMNS)
        elif shape == 1:
            z = np.where(columns % 2 == 0, 0, 95)
        elif shape == 2:
            z = np.where(columns < rng.integers(0, model.COLUMNS), 0, 95)
        else:
            z = np.clip(np.round(48 + 45 * np.sin(columns / rng.uniform(2, 20) + rng.uniform(0, 6))), 0, 95)

        pick = rng.random()
        lambda_reg = 0xFFFF if pick < 0.3 else 0x100 if pick < 0.4 else int(2 ** rng.uniform(8, 16))
        weights = [int(v) for v in w]
        if model.spline_solvable(weights):
            return weights, [int(v) for v in z], lambda_reg


def random_block(block):
    rng = np.random.default_rng([RANDOM_SEED, block])
    worst = (0.0, None)
    over = 0
    peaks = (0, 0, 0)
    for k in range(RANDOM_BLOCK):
        weights, depths, lambda_reg = random_frame(rng)
        f, frame_peaks = solve(weights, depths, lambda_reg)
        w = np.asarray(weights, dtype=float)
        exact = np.linalg.solve(np.diag(w) + lambda_reg / 256 * PENALTY, w * np.asarray(depths, dtype=float))
        error = np.where(np.abs(exact) < 127.9, np.abs(np.array(f) / 256 - exact), 0.0)
        column = int(np.argmax(error))
        over += error[column] > float(THRESHOLD)
        if error[column] > worst[0]:
            points = [x for x in range(model.COLUMNS) if weights[x]]
            place = "%d,%d" % (points[0], points[-1]) if len(points) == 2 else "%d points" % len(points)
            worst = (float(error[column]), (lambda_reg, place, "frame %d" % (block * RANDOM_BLOCK + k), column))
        peaks = merge_peaks(peaks, frame_peaks)
    return RANDOM_BLOCK, over, worst, peaks


# summary

def summary(results, peaks):
    row = "%-8s %9s %11s %10s  %-7s %-9s %-12s %-7s %12s"
    lines = [
        "Generated by model/spline_sweep.py.",
        "",
        "Two accepted columns at either end, LAMBDA 0x%04X to 0x%04X, %d depth pairs. Random solved frames, "
        "seed %d." % (LAMBDAS.start, LAMBDAS.stop - 1, len(PAIRS), RANDOM_SEED),
        "",
        row % ("set", "frames", "worst rows", "worst LSB", "LAMBDA", "columns", "depths", "column", "over 0.0273"),
    ]
    for name, (frames, over, (rows, where)) in results.items():
        place = ("-",) * 4
        if where is not None:
            place = ("0x%04X" % where[0],) + where[1:]
        lines.append(row % ((name, frames, "%.4f" % rows, "%.1f" % (rows * 256)) + place + (over,)))
    lines.append("")
    lines.append("Solved frames: |y| up to %.1f, |u| up to %.1f, |f| up to %.1f rows." % (
        peaks[0] / 2 ** model.FRAC_Y, peaks[1] / 2 ** model.FRAC_Y, peaks[2] / 2 ** model.FRAC_F))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--output", type=pathlib.Path)
    args = parser.parse_args()

    results = {}
    for span in SPANS:
        results["span %d" % span] = (0, 0, (Fraction(0), None))
    results["random"] = (0, 0, (0.0, None))
    solved_peaks = (0, 0, 0)
    began = time.monotonic()

    def add(name, frames, over, worst):
        total, count, best = results[name]
        results[name] = (total + frames, count + over, worst if worst[0] > best[0] else best)

    sweep_tasks = [(span, first, second, start) for span in SPANS for first, second in placements(span)
                   for start in range(LAMBDAS.start, LAMBDAS.stop, BLOCK)]

    # a worker exception is raised again here, which stops the pool and the script
    with multiprocessing.Pool(min(args.workers, 4)) as pool:
        for span, frames, over, worst, peaks in pool.imap(sweep_block, sweep_tasks):
            add("span %d" % span, frames, over, worst)
            solved_peaks = merge_peaks(solved_peaks, peaks)
        for frames, over, worst, peaks in pool.imap(random_block, range(RANDOM_FRAMES // RANDOM_BLOCK)):
            add("random", frames, over, worst)
            solved_peaks = merge_peaks(solved_peaks, peaks)

    text = summary(results, solved_peaks)
    sys.stdout.write(text)
    print("Run time %.0f s." % (time.monotonic() - began))
    if args.output:
        args.output.write_text(text)


if __name__ == "__main__":
    main()
