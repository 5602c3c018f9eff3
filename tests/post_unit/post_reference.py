#!/usr/bin/env python3
"""Vectors for the post-processing unit testbenches.

Expected results come from the reference model (model/ase_model.py). The script
also carries its own reading of the Processing chapter for the envelope, peak,
median and normals, and stops if the two disagree.
"""

import argparse
import math
import os
import random
import sys

import numpy as np

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))
import ase_model  # noqa: E402

ROWS = 96
COLUMNS = 64


def sat(value, low, high):
    return max(low, min(high, value))


# the Processing chapter, read independently of the model

def envelope_arguments(column, taps, coef_i, coef_q, shift):
    half = (taps - 1) // 2

    def pixel(r):
        return column[r] if 0 <= r < ROWS else 0

    arguments = []
    for r in range(ROWS):
        i_sum = coef_i[0] * pixel(r)
        q_sum = 0
        for k in range(1, half + 1):
            i_sum += coef_i[k] * (pixel(r - k) + pixel(r + k))
            q_sum += coef_q[k] * (pixel(r - k) - pixel(r + k))
        i_level = sat(i_sum >> shift, -131072, 131071)
        q_level = sat(q_sum >> shift, -131072, 131071)
        arguments.append(i_level * i_level + q_level * q_level)
    return arguments


def first_peak(magnitude, threshold):
    padded = [0] + list(magnitude) + [0]
    for r in range(ROWS):
        centre = padded[r + 1]
        if centre >= threshold and centre >= padded[r] and centre > padded[r + 2]:
            return r, 1
    return 0, 0


def median_test(depth, found, tolerance):
    accepted = []
    for x in range(COLUMNS):
        if not found[x]:
            accepted.append(0)
            continue
        near = sorted(depth[y] for y in (x - 2, x - 1, x + 1, x + 2) if 0 <= y < COLUMNS and found[y])
        accepted.append(1 if not near or abs(depth[x] - near[(len(near) - 1) // 2]) <= tolerance else 0)
    return accepted


def normal(slope):
    root = math.isqrt((65536 + slope * slope) << 16)
    normal_x = (abs(slope) << 22) // root
    return (-normal_x if slope > 0 else normal_x), (1 << 30) // root


# case data

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def image_words(image):
    """Three banks of 512 words: row r of column x in bank r / 32, word 8x + (r mod 32) / 4."""
    banks = [[0] * 512 for _ in range(3)]
    for x in range(COLUMNS):
        for r in range(ROWS):
            banks[r // 32][8 * x + (r % 32) // 4] |= (int(image[r][x]) & 0xFFFF) << (16 * (r % 4))
    return banks[0] + banks[1] + banks[2]


def image_from_surface(rng, surface, noise, amplitude=9000):
    """Image [r][x] with a short echo at each column's depth (None: no echo)."""
    image = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    for x in range(COLUMNS):
        for r in range(ROWS):
            value = rng.gauss(0, noise) if noise else 0.0
            if surface[x] is not None:
                offset = r - surface[x]
                value += amplitude * math.exp(-offset * offset / 6.0) * math.cos(1.9 * offset)
            image[r][x] = sat(int(round(value)), -32768, 32767)
    return image


def hilbert_pair(taps):
    """An in-phase low pass and an antisymmetric quadrature filter, 2^13 scale."""
    half = (taps - 1) // 2
    coef_i = [0] * 12
    coef_q = [0] * 12
    for k in range(half + 1):
        window = 0.54 + 0.46 * math.cos(math.pi * k / (half + 1))
        coef_i[k] = int(round(8192 * window * math.cos(1.9 * k)))
        if k:
            coef_q[k] = int(round(8192 * window * math.sin(1.9 * k)))
    return coef_i, coef_q


def settings_lines(post):
    return ([post["threshold"], post["env_shift"], post["med_tol"], post["lambda"]]
            + list(post["coef_i"]) + [0] * (12 - len(post["coef_i"]))
            + list(post["coef_q"]) + [0] * (12 - len(post["coef_q"])))


def make_post(taps, threshold, shift, tolerance, lambda_value, coef_i, coef_q):
    half = (taps - 1) // 2
    return {"env_taps": taps, "threshold": threshold, "env_shift": shift, "med_tol": tolerance,
            "lambda": lambda_value, "coef_i": coef_i[:half + 1], "coef_q": [0] + coef_q[1:half + 1]}


def front_results(image, post):
    """Root arguments, depths, found and accepted flags, checked against the model."""
    taps = post["env_taps"]
    coef_i = list(post["coef_i"]) + [0] * 12
    coef_q = list(post["coef_q"]) + [0] * 12
    arguments = []
    depth = []
    found = []
    for x in range(COLUMNS):
        column = [int(image[r][x]) for r in range(ROWS)]
        column_arguments = envelope_arguments(column, taps, coef_i, coef_q, post["env_shift"])
        z, f = first_peak([math.isqrt(v) for v in column_arguments], post["threshold"])
        arguments += column_arguments
        depth.append(z)
        found.append(f)
    accepted = median_test(depth, found, post["med_tol"])

    magnitude = ase_model.envelope(image, post)
    model_depth, model_found = ase_model.first_peaks(magnitude, post["threshold"])
    model_accepted = ase_model.median_test(model_depth, model_found, post["med_tol"])
    own_magnitude = np.array([math.isqrt(v) for v in arguments]).reshape(COLUMNS, ROWS).T
    if not (np.array_equal(own_magnitude, magnitude) and depth == model_depth and found == model_found
            and accepted == model_accepted):
        raise SystemExit("envelope, peak or median differ from the reference model")
    return arguments, depth, found, accepted


# cases

def front_case(name, rng, taps, style):
    if style == "random":
        image = np.array([[rng.randint(-32768, 32767) for _ in range(COLUMNS)] for _ in range(ROWS)])
        coef_i = [rng.randint(-32768, 32767) for _ in range(12)]
        coef_q = [rng.randint(-32768, 32767) for _ in range(12)]
        post = make_post(taps, rng.randint(0, 1 << 17), rng.randint(12, 31), rng.randint(0, 127), 256, coef_i, coef_q)
    elif style == "extreme":
        image = np.array([[rng.choice((-32768, 32767)) for _ in range(COLUMNS)] for _ in range(ROWS)])
        coef_i = [rng.choice((-32768, 32767)) for _ in range(12)]
        coef_q = [rng.choice((-32768, 32767)) for _ in range(12)]
        post = make_post(taps, rng.randint(0, (1 << 18) - 1), rng.choice((0, 1, 17, 18, 19, 20)), rng.randint(0, 3),
                         256, coef_i, coef_q)
    elif style == "silent":
        image = np.zeros((ROWS, COLUMNS), dtype=np.int64)
        coef_i = [rng.randint(-32768, 32767) for _ in range(12)]
        coef_q = [rng.randint(-32768, 32767) for _ in range(12)]
        post = make_post(taps, 0, 0, 0, 256, coef_i, coef_q)
    else:
        phase = rng.uniform(0, 2 * math.pi)
        surface = [40 + 18 * math.sin(phase + x / 9.0) if rng.random() > 0.12 else rng.uniform(8, 88)
                   for x in range(COLUMNS)]
        image = image_from_surface(rng, surface, noise=300)
        coef_i, coef_q = hilbert_pair(taps)
        post = make_post(taps, 3000, 14, 3, 256, coef_i, coef_q)

    arguments, depth, found, accepted = front_results(image, post)
    folder = os.path.join(args.output, name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "image.hex"), image_words(image), 16)
    write_lines(os.path.join(folder, "settings.hex"), settings_lines(post), 5)
    write_lines(os.path.join(folder, "arguments.hex"), arguments, 10)
    write_lines(os.path.join(folder, "columns.hex"), [z | f << 7 | a << 8 for z, f, a in zip(depth, found, accepted)], 3)
    write_lines(os.path.join(folder, "accepted.hex"), [sum(accepted)], 2)
    print(f"{name}: found {sum(found)} accepted {sum(accepted)}")


def normals_case(name, rng, style):
    if style == "smooth":
        phase = rng.uniform(0, 2 * math.pi)
        depth = [int(256 * (40 + 18 * math.sin(phase + x / 9.0))) for x in range(COLUMNS)]
    elif style == "steep":
        depth = [rng.choice((-32768, 32767)) for _ in range(COLUMNS)]
    else:
        depth = [rng.randint(-32768, 32767) for _ in range(COLUMNS)]
    found = [rng.randint(0, 1) for _ in range(COLUMNS)]
    accepted = [f & rng.randint(0, 1) for f in found]
    column_depth = [rng.randint(0, 95) for _ in range(COLUMNS)]
    frame = rng.randint(0, 127)

    normal_list = ase_model.normals(depth, False)
    if normal_list != [normal(g) for g in ase_model.slopes(depth)]:
        raise SystemExit("normals differ from the reference model")
    solved = [ase_model.surface_word(depth[x], *normal_list[x], x, accepted[x], found[x], False, frame)
              for x in range(COLUMNS)]
    skipped = [ase_model.surface_word(256 * column_depth[x] if accepted[x] else 0, 0, 16384, x, accepted[x], found[x],
                                      True, frame) for x in range(COLUMNS)]
    folder = os.path.join(args.output, name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "depth.hex"), depth, 4)
    write_lines(os.path.join(folder, "ring.hex"), [column_depth[x] | found[x] << 7 | accepted[x] << 8
                                                   for x in range(COLUMNS)], 3)
    write_lines(os.path.join(folder, "frame.hex"), [frame], 2)
    write_lines(os.path.join(folder, "solved.hex"), solved, 16)
    write_lines(os.path.join(folder, "skipped.hex"), skipped, 16)
    print(f"{name}: frame {frame}")


def surface_profile(rng, style):
    phase = rng.uniform(0, 2 * math.pi)
    if style == "smooth":
        return [40 + 18 * math.sin(phase + x / 9.0) if rng.random() > 0.1 else rng.uniform(8, 88)
                for x in range(COLUMNS)]
    if style == "steep":
        return [8 + 1.25 * x + 3 * math.sin(phase + x / 3.0) for x in range(COLUMNS)]
    if style == "sparse":
        return [30 + 20 * math.sin(phase + x / 12.0) if rng.random() < 0.2 else None for x in range(COLUMNS)]
    if style == "gap":
        ends = set(rng.sample(range(0, 10), 3)) | set(rng.sample(range(54, 64), 3))
        return [50 + x / 4.0 if x in ends else None for x in range(COLUMNS)]
    if style == "narrow":
        first = rng.randint(0, 56)
        return [45.0 if first <= x < first + 8 else None for x in range(COLUMNS)]
    if style == "single":
        chosen = rng.randint(0, 63)
        return [60.0 if x == chosen else None for x in range(COLUMNS)]
    if style == "alternate":
        return [10.0 if x % 2 else 50.0 for x in range(COLUMNS)]
    return [None] * COLUMNS


def post_frame(rng, taps, style, frame):
    """One frame's image, settings and expected words; the model may reject extreme draws."""
    for _ in range(50):
        surface = surface_profile(rng, style)
        image = image_from_surface(rng, surface, noise=200)
        coef_i, coef_q = hilbert_pair(taps)
        lambda_value = rng.choice((0, 0x80, 0x100, 0x1234, 0xFFFF, rng.randint(0x100, 0xFFFF)))
        post = make_post(taps, 3000, 14, rng.randint(1, 6), lambda_value, coef_i, coef_q)
        front_results(image, post)
        try:
            words, detail = ase_model.post_process(image, post, frame)
        except OverflowError:
            continue
        return image, post, words, detail
    raise SystemExit(f"no usable frame for style {style}")


def post_case(name, rng, taps, styles, repeat=False):
    """Frames in order; with repeat, every frame reuses the first one's image and settings."""
    images = []
    settings = []
    words = []
    status = []
    for frame, style in enumerate(styles):
        if not repeat or frame == 0:
            image, post, frame_words, detail = post_frame(rng, taps, style, frame)
        else:
            frame_words, detail = ase_model.post_process(image, post, frame)
        images += image_words(image)
        settings += settings_lines(post)
        words += frame_words
        status.append(int(detail["skipped"]) | sum(detail["accepted"]) << 1)
        if repeat and frame:
            continue
        print(f"{name} frame {frame} ({style}): found {sum(detail['found'])} accepted {sum(detail['accepted'])}"
              f" skipped {int(detail['skipped'])} lambda {post['lambda']:#06x}")
    folder = os.path.join(args.output, name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "frames.hex"), [len(styles)], 4)
    write_lines(os.path.join(folder, "image.hex"), images, 16)
    write_lines(os.path.join(folder, "settings.hex"), settings, 5)
    write_lines(os.path.join(folder, "words.hex"), words, 16)
    write_lines(os.path.join(folder, "status.hex"), status, 2)


def spline_case(name, rng, count):
    """Random solved frames for the spline alone: every factor word and every depth."""
    lambdas = []
    ring = []
    factors = []
    depths = []
    while len(lambdas) < count:
        density = rng.choice((0.05, 0.2, 0.5, 0.9, 1.0))
        weights = [1 if rng.random() < density else 0 for _ in range(COLUMNS)]
        style = rng.randint(0, 3)
        if style == 0:
            depth = [rng.randint(0, 95) for _ in range(COLUMNS)]
        elif style == 1:
            depth = [0 if x % 2 else 95 for x in range(COLUMNS)]
        elif style == 2:
            step = rng.randint(0, 63)
            depth = [10 if x < step else 85 for x in range(COLUMNS)]
        else:
            phase = rng.uniform(0, 2 * math.pi)
            depth = [int(47 + 47 * math.sin(phase + x / rng.uniform(2, 20))) for x in range(COLUMNS)]
        lambda_value = rng.choice((rng.randint(0, 0x100), rng.randint(0x100, 0xFFFF), 0xFFFF, 0x100))
        if not ase_model.spline_solvable(weights):
            continue
        try:
            words, tail = ase_model.spline_factor(weights, depth, lambda_value)[:2]
            f = ase_model.spline_back(words, tail)
        except OverflowError:
            continue
        lambdas.append(lambda_value)
        found = [w | (rng.random() < 0.3) for w in weights]
        ring += [depth[x] | found[x] << 7 | weights[x] << 8 for x in range(COLUMNS)]
        factors += words
        depths += [sat((v + 128) >> 8, -32768, 32767) for v in f]
    folder = os.path.join(args.output, name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "frames.hex"), [count], 4)
    write_lines(os.path.join(folder, "lambda.hex"), lambdas, 4)
    write_lines(os.path.join(folder, "ring.hex"), ring, 3)
    write_lines(os.path.join(folder, "factors.hex"), factors, 16)
    write_lines(os.path.join(folder, "depths.hex"), depths, 4)
    print(f"{name}: {count} frames")


parser = argparse.ArgumentParser()
parser.add_argument("--output", required=True)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

generator = random.Random(args.seed)
for taps in (11, 15, 23):
    for style in ("echo", "random", "extreme", "silent"):
        front_case(f"front_{taps}_{style}", generator, taps, style)
for style in ("smooth", "steep", "random"):
    normals_case(f"normals_{style}", generator, style)
post_case("post_solved", generator, 15, ["smooth", "steep", "smooth", "gap"])
post_case("post_skipped", generator, 15, ["none", "single", "narrow", "alternate", "sparse", "smooth"])
for taps in (11, 23):
    post_case(f"post_{taps}", generator, taps, ["smooth", "narrow"])
post_case("post_wrap", generator, 15, ["single"] * 130, repeat=True)
spline_case("spline_random", generator, 300)
