#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys

import numpy as np

import ase_model as model

WAVELET_CYCLES = 3.5
WAVELET_LENGTH = 16
BACK_WALL = 120

PITCH = 192
ROW_BASE = 400 * 16
ROW_STEP = 8
SAMPLES_PER_ROW = 2 * ROW_STEP / 16
GATE_START = 740
SURFACE_DEPTH = 424.0


def wavelet():
    frequency = WAVELET_CYCLES / WAVELET_LENGTH
    values = []
    for i in range(WAVELET_LENGTH):
        window = 0.5 * (1 - math.cos(2 * math.pi * (i + 0.5) / WAVELET_LENGTH))
        values.append(int(round(100 * window * math.sin(2 * math.pi * frequency * (i - 7.5)))))
    return values


def filter_coefficients(taps, scale=2048):
    """Hann-windowed analytic band-pass at the wavelet's frequency in cycles per row."""
    half = (taps - 1) // 2
    frequency = WAVELET_CYCLES / WAVELET_LENGTH * SAMPLES_PER_ROW
    window = np.hanning(taps + 2)[1:-1]
    coef_i = [int(round(scale * window[half + k] * math.cos(2 * math.pi * frequency * k))) for k in range(half + 1)]
    coef_q = [0] + [int(round(scale * window[half + k] * math.sin(2 * math.pi * frequency * k)))
                    for k in range(1, half + 1)]
    return coef_i, coef_q


# geometry, in samples of one-way travel

def element_x(setup, element):
    return element * setup["pitch"] / 16


def row_of_depth(setup, depth):
    return (depth * 16 - setup["row_base"]) / setup["row_step"]


def profile(frame, swing=8.0):
    def depth(x):
        return (SURFACE_DEPTH + swing * np.sin(2 * np.pi * x / 80 + 0.7 + 0.4 * frame)
                + 0.4 * swing * np.cos(2 * np.pi * x / 23 + 0.6 * frame))
    return depth


def specular_path(setup, surface, transmit, channel):
    """Shortest path from the transmit element to the surface and back to the channel, and its amplitude."""
    x = np.linspace(-8, 71, 7901)
    z = surface(x)
    lateral = x * setup["pitch"] / 16
    path = (np.hypot(lateral - element_x(setup, transmit), z) + np.hypot(lateral - element_x(setup, channel), z))
    k = int(np.argmin(path))
    amplitude = 60 + 40 * z[k] / (0.5 * path[k])
    return float(path[k]), int(round(min(amplitude, 100)))


def point_path(setup, point, transmit, channel):
    column, depth = point
    lateral = element_x(setup, column)
    outward = math.hypot(lateral - element_x(setup, transmit), depth)
    return outward + math.hypot(lateral - element_x(setup, channel), depth)


def arrival(setup, path):
    # the wavelet is centred on the travel time
    value = int(round(path)) - setup["gate_start"] - WAVELET_LENGTH // 2
    if not 0 <= value < 4096:
        raise ValueError(f"arrival {value} out of range")
    return value


def surface_echoes(setup, surface, transmit, rng, noise=True):
    lines = []
    for channel in range(model.CHANNELS):
        path, amplitude = specular_path(setup, surface, transmit, channel)
        back = int(rng.integers(30, 46))
        seed = int(rng.integers(1, 65536)) if noise else 0
        lines.append((arrival(setup, path), amplitude, arrival(setup, path + BACK_WALL), back, seed))
    return lines


def point_echoes(setup, points, transmit, rng, amplitude=90):
    lines = []
    for channel in range(model.CHANNELS):
        echo = []
        for point in points:
            echo += [arrival(setup, point_path(setup, point, transmit, channel)), amplitude]
        while len(echo) < 4:
            echo += [0, 0]
        lines.append(tuple(echo) + (int(rng.integers(1, 65536)),))
    return lines


def point_at_row(setup, column, row):
    return column, (setup["row_base"] + row * setup["row_step"]) / 16


# register writes

def elements_word(elements):
    return sum((e & 0x3F) << (8 * j) for j, e in enumerate(elements))


def setup_writes(setup, post, tx_count):
    writes = [
        (model.CTRL, ((tx_count - 1) << 4) | 1),
        (model.PITCH, setup["pitch"]),
        (model.ROW_BASE, setup["row_base"]),
        (model.ROW_STEP, setup["row_step"]),
        (model.GATE_START, setup["gate_start"]),
        (model.TX_ELEM, elements_word(setup["tx_elem"])),
        (model.THRESHOLD, post["threshold"]),
        (model.ENV_SHIFT, post["env_shift"]),
        (model.MED_TOL, post["med_tol"]),
        (model.LAMBDA, post["lambda"]),
    ]
    writes += [(model.COEF_I + k, c & 0xFFFF) for k, c in enumerate(post["coef_i"])]
    writes += [(model.COEF_Q + k, c & 0xFFFF) for k, c in enumerate(post["coef_q"]) if k > 0]
    return [(0xFFFF, address, data) for address, data in writes]


# tuning

def frame_image(setup, echoes, wave):
    image = None
    for transmit, lines in enumerate(echoes):
        pixels = model.image_transmit(model.transmit_samples(wave, lines), setup, transmit)
        image = pixels if image is None else image + pixels
    return image


def shift_for(image, post):
    in_phase, quadrature = model.quadrature_filter(image, post)
    largest = int(max(np.abs(in_phase).max(), np.abs(quadrature).max()))
    shift = 0
    while largest >> shift >= 65536:
        shift += 1
    return shift


def threshold_for(magnitude, truth):
    """The threshold that finds the most columns within 2 rows of the true surface, two wrong ones costing one."""
    best = None
    for level in sorted(set(int(v) for v in magnitude.max(axis=0))):
        depth, found = model.first_peaks(magnitude, level)
        good = sum(1 for x in range(model.COLUMNS) if found[x] and abs(depth[x] - truth[x]) <= 2)
        score = 2 * good - sum(found)
        if best is None or score > best[0]:
            best = (score, level)
    return best[1]


def coarse_filter(taps):
    """The pair at a scale of 64, each coefficient moved to the nearest value with its two lowest bits set."""
    coef_i, coef_q = filter_coefficients(taps, 64)
    return [c + (-1, 2, 1, 0)[c % 4] for c in coef_i], [0] + [c + (-1, 2, 1, 0)[c % 4] for c in coef_q[1:]]


def coefficient_flips(post):
    """Every coefficient with one of its 16 bits inverted."""
    for name in ("coef_i", "coef_q"):
        for k in range(1 if name == "coef_q" else 0, len(post[name])):
            for bit in range(16):
                values = list(post[name])
                values[k] = model.signed(values[k] ^ (1 << bit), 16)
                yield name, k, bit, dict(post, **{name: values})


def base_post(taps, lambda_reg=0x0400, med_tol=3):
    coef_i, coef_q = filter_coefficients(taps)
    return {"env_taps": taps, "threshold": 0, "env_shift": 0, "coef_i": coef_i, "coef_q": coef_q,
            "med_tol": med_tol, "lambda": lambda_reg}


def standard_setup(elements):
    return {"tx_count": len(elements), "pitch": PITCH, "row_base": ROW_BASE, "row_step": ROW_STEP,
            "gate_start": GATE_START, "tx_elem": list(elements) + [0] * (4 - len(elements))}


# cases

class Case:

    def __init__(self, name, frames, tx_per_frame, writes, echoes, image, taps):
        self.name = name
        self.frames = frames
        self.tx_per_frame = tx_per_frame
        self.writes = writes
        self.echoes = echoes
        self.image = image
        self.taps = taps


def surface_case(name, taps, elements, frames, image, seed, lambda_reg=0x0400):
    rng = np.random.default_rng(seed)
    wave = wavelet()
    setup = standard_setup(elements)
    echoes = [surface_echoes(setup, profile(f), t, rng) for f in range(frames) for t in elements]
    post = base_post(taps, lambda_reg)
    first = frame_image(setup, echoes[:len(elements)], wave)
    post["env_shift"] = shift_for(first, post)
    truth = [row_of_depth(setup, profile(0)(x)) for x in range(model.COLUMNS)]
    post["threshold"] = threshold_for(model.envelope(first, post), truth)
    return Case(name, frames, len(elements), setup_writes(setup, post, len(elements)), echoes, image, taps)


def impulse_case(taps):
    rng = np.random.default_rng(3)
    wave = wavelet()
    setup = standard_setup([32])
    hops = (15, 16, 31, 32, 47, 48)
    lines = [(a0, amplitude, 0, 0, 0) if c in hops else (0, 0, 0, 0, 0)
             for c, (a0, amplitude, _, _, _) in enumerate(surface_echoes(setup, profile(0), 32, rng, noise=False))]
    post = base_post(taps)
    image = frame_image(setup, [lines], wave)
    post["env_shift"] = shift_for(image, post)
    magnitude = model.envelope(image, post)
    post["threshold"] = int(np.percentile(magnitude.max(axis=0), 50))
    return Case("impulse", 1, 1, setup_writes(setup, post, 1), [lines], True, taps)


def edges_case(taps):
    rng = np.random.default_rng(4)
    wave = wavelet()
    setup = {"tx_count": 2, "pitch": PITCH, "row_base": 300 * 16, "row_step": 96, "gate_start": 700,
             "tx_elem": [0, 63, 0, 0]}
    echoes = []
    for transmit in range(2):
        lines = []
        for channel in range(model.CHANNELS):
            early = int(rng.integers(0, 12))
            late = int(rng.integers(1004, 1024))
            lines.append((early, int(rng.integers(60, 101)), late, -int(rng.integers(60, 101)),
                          int(rng.integers(1, 65536))))
        echoes.append(lines)
    post = base_post(taps)
    image = frame_image(setup, echoes, wave)
    post["env_shift"] = shift_for(image, post)
    post["threshold"] = int(np.percentile(model.envelope(image, post).max(axis=0), 50))
    indices = np.concatenate([model.sample_indices(setup, t).ravel() for t in range(2)])
    assert indices.min() < 0 and indices.max() > 1023 and (indices == 0).any() and (indices == 1023).any()
    return Case("edges", 1, 2, setup_writes(setup, post, 2), echoes, True, taps)


def none_found_case(taps):
    case = surface_case("none_found", taps, [32], 1, False, 5)
    setup = standard_setup([32])
    post = base_post(taps)
    post["env_shift"] = dict((a, d) for _, a, d in case.writes)[model.ENV_SHIFT]
    image = frame_image(setup, case.echoes, wavelet())
    highest = int(model.envelope(image, post).max())
    case.writes = [(w, a, highest + 1 if a == model.THRESHOLD else d) for w, a, d in case.writes]
    return case


def points_case(name, taps, groups, seed, lambda_reg=0x0400, med_tol=3, elements=None):
    """Point reflectors, at most two a transmit; groups holds one list of (column, row) a transmit."""
    rng = np.random.default_rng(seed)
    wave = wavelet()
    elements = elements or [32] * len(groups)
    setup = standard_setup(elements)
    echoes = [point_echoes(setup, [point_at_row(setup, c, r) for c, r in group], elements[t], rng)
              for t, group in enumerate(groups)]
    post = base_post(taps, lambda_reg, med_tol)
    image = frame_image(setup, echoes, wave)
    post["env_shift"] = shift_for(image, post)
    magnitude = model.envelope(image, post)
    columns = sorted(set(c for group in groups for c, _ in group))
    column_peak = magnitude.max(axis=0)
    lowest_wanted = min(int(column_peak[c]) for c in columns)
    highest_other = max([int(column_peak[x]) for x in range(model.COLUMNS) if x not in columns] + [0])
    assert highest_other < lowest_wanted, (name, highest_other, lowest_wanted)
    post["threshold"] = (highest_other + lowest_wanted) // 2
    return Case(name, 1, len(groups), setup_writes(setup, post, len(groups)), echoes, False, taps)


def bit_threshold(image, post, truth):
    """A column's largest magnitude as the threshold, so that a change of one LSB there moves the result.

    Levels are tried in the order of threshold_for's score until inverting any coefficient bit changes the words.
    """
    magnitude = model.envelope(image, post)
    ranked = []
    for level in sorted(set(int(v) for v in magnitude.max(axis=0))):
        depth, found = model.first_peaks(magnitude, level)
        good = sum(1 for x in range(model.COLUMNS) if found[x] and abs(depth[x] - truth[x]) <= 2)
        ranked.append((2 * good - sum(found), level))
    for _, level in sorted(ranked, reverse=True):
        trial = dict(post, threshold=level)
        words = model.post_process(image, trial, 0)[0]
        if all(model.post_process(image, flipped, 0)[0] != words for *_, flipped in coefficient_flips(trial)):
            return level
    raise ValueError("no threshold shows every coefficient bit")


def coefficients_case(taps):
    rng = np.random.default_rng(11)
    wave = wavelet()
    setup = standard_setup([32])
    echoes = [surface_echoes(setup, profile(f), 32, rng) for f in range(3)]
    truth = [[row_of_depth(setup, profile(f)(x)) for x in range(model.COLUMNS)] for f in range(3)]

    # frame 0: the scaled pair
    image = frame_image(setup, echoes[:1], wave)
    post = base_post(taps)
    post["coef_i"], post["coef_q"] = coarse_filter(taps)
    post["env_shift"] = shift_for(image, post)
    post["threshold"] = bit_threshold(image, post, truth[0])
    writes = setup_writes(setup, post, 1)

    # frame 1: every coefficient inverted, which leaves the envelope nearly as it was, so that each bit is seen
    # at both values
    image = frame_image(setup, echoes[1:2], wave)
    post["coef_i"] = [~c for c in post["coef_i"]]
    post["coef_q"] = [0] + [~c for c in post["coef_q"][1:]]
    post["env_shift"] = shift_for(image, post)
    post["threshold"] = bit_threshold(image, post, truth[1])
    writes += [(4, model.COEF_I + k, c & 0xFFFF) for k, c in enumerate(post["coef_i"])]
    writes += [(4, model.COEF_Q + k, c & 0xFFFF) for k, c in enumerate(post["coef_q"]) if k > 0]
    writes += [(4, model.ENV_SHIFT, post["env_shift"]), (4, model.THRESHOLD, post["threshold"])]

    # frame 2: the filter outputs shifted until every magnitude is below 128, where an error of a few LSB in a
    # square moves a peak
    image = frame_image(setup, echoes[2:], wave)
    while model.envelope(image, post).max() >= 128:
        post["env_shift"] += 1
    threshold = threshold_for(model.envelope(image, post), truth[2])
    writes += [(8, model.ENV_SHIFT, post["env_shift"]), (8, model.THRESHOLD, threshold)]
    return Case("coefficients", 3, 1, writes, echoes, False, taps)


def silence_case(taps):
    """Transmits of zero samples under the scaled pair of the coefficients case and then under its inverse.

    Every product of a zero pixel must come out exactly zero. A negative Booth digit then leaves a row of ones
    that only its increment cancels, so carries run through every column of the product's adder rows.
    """
    setup = standard_setup([32])
    echoes = [[(0, 0, 0, 0, 0)] * model.CHANNELS for _ in range(2)]

    post = base_post(taps)
    post["coef_i"], post["coef_q"] = coarse_filter(taps)

    # threshold 0 finds a pixel of any non-zero magnitude, because every other magnitude is zero
    post["env_shift"] = 0
    post["threshold"] = 0
    writes = setup_writes(setup, post, 1)

    # frame 1: every coefficient inverted, written during its capture
    writes += [(4, model.COEF_I + k, ~c & 0xFFFF) for k, c in enumerate(post["coef_i"])]
    writes += [(4, model.COEF_Q + k, ~c & 0xFFFF) for k, c in enumerate(post["coef_q"]) if k > 0]
    return Case("silence", 2, 1, writes, echoes, False, taps)


def settings_case(taps):
    rng = np.random.default_rng(9)
    wave = wavelet()
    elements = [16, 48]
    setup = standard_setup(elements)
    post = base_post(taps)
    first_echoes = [surface_echoes(setup, profile(0), t, rng) for t in elements]
    first = frame_image(setup, first_echoes, wave)
    post["env_shift"] = shift_for(first, post)
    truth = [row_of_depth(setup, profile(0)(x)) for x in range(model.COLUMNS)]
    post["threshold"] = threshold_for(model.envelope(first, post), truth)
    writes = setup_writes(setup, post, 2)

    # frame 0: deeper rows for imaging from frame 1, then a stiffer spline from frame 0
    writes += [(0, model.ROW_BASE, ROW_BASE + 16 * 8), (1, model.LAMBDA, 0x4000)]

    # frame 1 transmit 0: swapped transmit elements and a later gate for frame 2, so transmit 1 of frame 1 must
    # still use element 48; a tighter median test and a lower threshold from frame 1
    writes += [(4, model.TX_ELEM, elements_word(elements[::-1])), (4, model.GATE_START, GATE_START + 20),
               (4, model.MED_TOL, 1), (4, model.THRESHOLD, post["threshold"] * 3 // 4)]

    timeline = [dict(setup), dict(setup, row_base=ROW_BASE + 16 * 8),
                dict(setup, row_base=ROW_BASE + 16 * 8, tx_elem=elements[::-1] + [0, 0],
                     gate_start=GATE_START + 20)]
    echoes = list(first_echoes)
    for frame in (1, 2):
        frame_setup = timeline[frame]
        echoes += [surface_echoes(frame_setup, profile(frame), t, rng) for t in frame_setup["tx_elem"][:2]]
    return Case("settings", 3, 2, writes, echoes, False, taps)


def build_cases(taps=model.ENV_TAPS):
    return [
        surface_case("workload", taps, [8, 24, 40, 56], 3, False, 1),
        surface_case("single", taps, [32], 4, True, 2),
        impulse_case(taps),
        edges_case(taps),
        none_found_case(taps),
        points_case("one_point", taps, [[(40, 50)]], 6),
        points_case("two_points", taps, [[(0, 40), (1, 44)]], 7, lambda_reg=0xFFFF, med_tol=10),
        points_case("alternating", taps, [[(10, 20), (11, 70)], [(12, 20), (13, 70)], [(40, 30), (41, 80)],
                                           [(42, 30), (43, 80)]], 8, elements=[12, 12, 42, 42]),
        settings_case(taps),
        surface_case("backpressure", taps, [32], 3, False, 10),
        coefficients_case(taps),
        silence_case(taps),
    ]


# files

def simulate(case):
    return model.run_case(case.frames, case.tx_per_frame, case.writes, wavelet(), case.echoes, case.taps)


def case_files(case):
    words, image, details = simulate(case)
    files = {
        "meta.hex": [case.frames, case.tx_per_frame, len(case.writes), int(case.image)],
        "regs.hex": [f"{w:04x}{a:02x}{d:08x}" for w, a, d in case.writes],
        "wavelet.hex": [f"{v & 0xFF:02x}" for v in wavelet()],
        "echo.hex": [f"{a0:03x}{m0 & 0xFF:02x}{a1:03x}{m1 & 0xFF:02x}{s:04x}"
                     for lines in case.echoes for a0, m0, a1, m1, s in lines],
        "surface.hex": [f"{w:016x}" for w in words],
    }
    files["meta.hex"] = [f"{v:08x}" for v in files["meta.hex"]]
    if case.image:
        files["image.hex"] = [f"{int(image[r, x]) & 0xFFFF:04x}" for x in range(model.COLUMNS)
                              for r in range(model.ROWS)]
    return {name: "".join(line + "\n" for line in lines) for name, lines in files.items()}, details


def summary(case, details):
    parts = []
    for frame, detail in enumerate(details):
        parts.append(f"frame {frame}: found {sum(detail['found'])}, accepted {sum(detail['accepted'])}"
                     + (", skipped" if detail["skipped"] else ""))
    return f"{case.name}: " + "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the surface extractor.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--env-taps", type=int, default=model.ENV_TAPS)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    for case in build_cases(args.env_taps):
        if args.names and case.name not in args.names:
            continue
        files, details = case_files(case)
        folder = pathlib.Path(args.out) / case.name
        folder.mkdir(parents=True, exist_ok=True)
        for stale in folder.glob("*.hex"):
            if stale.name not in files:
                stale.unlink()
        for name, text in files.items():
            (folder / name).write_text(text)
        print(summary(case, details))
    return 0


if __name__ == "__main__":
    sys.exit(main())
