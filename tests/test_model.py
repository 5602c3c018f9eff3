import math
import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ase_cases  # noqa: E402
import ase_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
SPLINE_BOUND = 0.035

SECOND_DIFFERENCE = np.zeros((62, 64))
for k in range(62):
    SECOND_DIFFERENCE[k, k:k + 3] = [1, -2, 1]
PENALTY = SECOND_DIFFERENCE.T @ SECOND_DIFFERENCE


def float_spline(weights, depths, lambda_reg):
    w = np.asarray(weights, dtype=float)
    return np.linalg.solve(np.diag(w) + lambda_reg / 256 * PENALTY, w * np.asarray(depths, dtype=float))


def spline_error(weights, depths, lambda_reg):
    f, skipped = model.spline(weights, depths, lambda_reg)
    assert not skipped
    exact = float_spline(weights, depths, lambda_reg)
    inside = np.abs(exact) < 127.9
    if not inside.any():
        return 0.0
    return float(np.max(np.abs(np.array(f) / 256 - exact)[inside]))


def random_frames(rng, count):
    columns = np.arange(model.COLUMNS)
    while count:
        span = int(rng.choice([8, 9, 12, 16, 32, 63]))
        kind = rng.integers(0, 7)
        w = np.zeros(model.COLUMNS, dtype=int)
        if kind == 0:
            w = (rng.random(model.COLUMNS) < rng.random()).astype(int)
        elif kind == 1:
            start = rng.integers(0, model.COLUMNS - span)
            w[[start, start + span]] = 1
        elif kind == 2:
            w[:span + 1] = 1
        elif kind == 3:
            w[model.COLUMNS - 1 - span:] = 1
        elif kind == 4:
            w[[0, span]] = 1
        elif kind == 5:
            gap = rng.integers(1, 40)
            start = rng.integers(0, model.COLUMNS - gap)
            w[:] = 1
            w[start:start + gap] = 0
        else:
            w[:] = 1
        shape = rng.integers(0, 4)
        if shape == 0:
            z = rng.integers(0, 96, model.COLUMNS)
        elif shape == 1:
            z = np.where(columns % 2 == 0, 0, 95)
        elif shape == 2:
            z = np.where(columns < rng.integers(0, 64), 0, 95)
        else:
            z = np.clip(np.round(48 + 45 * np.sin(columns / rng.uniform(2, 20) + rng.uniform(0, 6))), 0, 95)
        pick = rng.random()
        lambda_reg = 0xFFFF if pick < 0.3 else 0x100 if pick < 0.4 else int(2 ** rng.uniform(8, 16))
        weights = [int(v) for v in w]
        if model.spline_solvable(weights):
            count -= 1
            yield weights, [int(v) for v in z], lambda_reg


# delays

def test_delay_tables_against_sqrt():
    rng = np.random.default_rng(1)
    for _ in range(40):
        imaging = {"pitch": int(rng.integers(0, 4096)), "row_base": int(rng.integers(0, 65536)),
                   "row_step": int(rng.integers(0, 4096))}
        for row in (0, int(rng.integers(1, 95)), 95):
            depth = min(imaging["row_base"] + row * imaging["row_step"], 65535)
            table = model.delay_table(imaging, row)
            for k, value in enumerate(table):
                exact = math.sqrt((k * imaging["pitch"]) ** 2 + depth ** 2)
                if exact >= 65536:
                    assert value == 65535
                else:
                    assert 0 <= exact - value < 1


def test_sample_index_rounds_to_nearest():
    imaging = {"pitch": 192, "row_base": 6400, "row_step": 8, "gate_start": 740, "tx_elem": [5, 0, 0, 0]}
    index = model.sample_indices(imaging, 0)
    tables = model.delay_tables(imaging)
    for row, column, element in [(0, 0, 0), (17, 5, 63), (95, 63, 0), (50, 31, 32)]:
        total = tables[row, abs(column - element)] + tables[row, abs(column - 5)] - 16 * 740
        assert index[row, column, element] == math.floor(total / 16 + 0.5)


def test_partial_sums_fit_twelve_bits():
    imaging = {"pitch": 0, "row_base": 0, "row_step": 0, "gate_start": 0, "tx_elem": [0, 0, 0, 0]}
    for level in (-128, 127):
        sums = model.partial_sums(np.full((64, 1024), level), imaging, 0)
        assert sums.min() >= -2048 and sums.max() <= 2047


# envelope, peak and median

def test_first_peak_rules():
    magnitude = np.zeros((model.ROWS, model.COLUMNS), dtype=np.int64)
    magnitude[0, 0] = 10
    magnitude[5:8, 1] = 10
    magnitude[95, 2] = 10
    magnitude[3, 3] = 9
    depth, found = model.first_peaks(magnitude, 10)
    assert (depth[:4], found[:4]) == ([0, 7, 95, 0], [1, 1, 1, 0])


def test_median_keeps_lower_of_alternating_depths():
    depth = [10 if x % 2 == 0 else 50 for x in range(model.COLUMNS)]
    accepted = model.median_test(depth, [1] * model.COLUMNS, 5)
    # column 62 sees 10, 50 and 50, so its median is 50
    assert accepted == [1 if x % 2 == 0 and x != 62 else 0 for x in range(model.COLUMNS)]
    spaced = [1 if x % 2 == 0 else 0 for x in range(model.COLUMNS)]
    depth = [10 if x % 4 == 0 else 50 for x in range(model.COLUMNS)]
    assert sum(model.median_test(depth, spaced, 5)) == 0


def test_envelope_saturates_before_magnitude():
    post = ase_cases.base_post(15)
    image = np.zeros((model.ROWS, model.COLUMNS), dtype=np.int64)
    image[40, :] = 32767
    magnitude = model.envelope(image, post)
    assert magnitude.max() <= math.isqrt(2 * 131072 ** 2)


# spline

def test_spline_against_float_solve():
    rng = np.random.default_rng(2024)
    worst = max(spline_error(*frame) for frame in random_frames(rng, 600))
    assert worst <= SPLINE_BOUND, worst


def test_spline_worst_placements():
    depths = [0 if x % 2 else 95 for x in range(model.COLUMNS)]
    for lambda_reg in (0x100, 0x6400, 0xFFFF):
        for start in (0, 55):
            weights = [1 if x in (start, start + 8) else 0 for x in range(model.COLUMNS)]
            assert spline_error(weights, depths, lambda_reg) <= SPLINE_BOUND


def test_spline_straight_line_is_kept():
    depths = [20 + x // 2 for x in range(model.COLUMNS)]
    f, skipped = model.spline([1] * model.COLUMNS, depths, 0x6400)
    exact = float_spline([1] * model.COLUMNS, depths, 0x6400)
    assert not skipped and np.max(np.abs(np.array(f) / 256 - exact)) <= SPLINE_BOUND


def test_spline_skip_rules():
    depths = list(range(model.COLUMNS))
    for points in ([], [30], [3, 10], [0, 1], [62, 63]):
        weights = [1 if x in points else 0 for x in range(model.COLUMNS)]
        f, skipped = model.spline(weights, depths, 0x100)
        assert skipped
        assert f == [256 * depths[x] if x in points else 0 for x in range(model.COLUMNS)]
    assert not model.spline([1 if x in (3, 11) else 0 for x in range(model.COLUMNS)], depths, 0x100)[1]


def test_review_case_would_be_inaccurate():
    weights = [1, 1] + [0] * 62
    depths = [10, 50] + [0] * 62
    assert model.spline(weights, depths, 0xFFFF)[1]
    words, tail, internals = model.spline_factor(weights, depths, 0x6400)
    assert internals["d"][63] < 2 ** 32 * 2e-6
    f = model.spline_back(words, tail)
    exact = float_spline(weights, depths, 0x6400)
    inside = np.abs(exact) < 127.9
    error = np.max(np.abs(np.array([model.sat(model.round_shift(v, 8), -32768, 32767) for v in f]) / 256
                          - exact)[inside])
    assert error > SPLINE_BOUND


def test_lambda_below_range_is_clamped():
    weights = [1 if x % 3 == 0 else 0 for x in range(model.COLUMNS)]
    depths = [(7 * x) % 96 for x in range(model.COLUMNS)]
    assert model.spline(weights, depths, 0x0040) == model.spline(weights, depths, 0x0100)


def test_factor_word_fields():
    weights = [1] * model.COLUMNS
    depths = [40 + (x % 5) for x in range(model.COLUMNS)]
    words, _, internals = model.spline_factor(weights, depths, 0x0800)
    for i in (2, 30, 61):
        e1, e2, u = model.factor_fields(words[i])
        assert abs(e1 / 2 ** 19 - internals["e1"][i] / 2 ** 30) <= 2 ** -20
        assert abs(e2 / 2 ** 20 - internals["e2"][i] / 2 ** 30) <= 2 ** -21
        assert abs(u / 2 ** 15 - internals["u"][i] / 2 ** 30) <= 2 ** -16
    assert model.factor_fields(words[63])[2] == 0


# normals

def test_normals_against_float():
    worst = 0.0
    for g in range(-65535, 65536):
        normal_x, normal_z = model.normal(g)
        slope = g / 256
        length = math.sqrt(1 + slope * slope)
        worst = max(worst, abs(normal_x + slope / length * 16384), abs(normal_z - 16384 / length))
        assert abs(normal_x) <= 16384 and 0 < normal_z <= 16384
    assert worst < 1.0, worst


def test_slopes_at_the_ends():
    f = [0] * model.COLUMNS
    f[0], f[1], f[62], f[63] = 32767, -32768, -32768, 32767
    g = model.slopes(f)
    assert (g[0], g[1], g[63]) == (-65535, (f[2] - f[0]) >> 1, 65535)


# surface words and samples

def test_surface_word_layout():
    word = model.surface_word(-256, -3, 16384, 63, 1, 1, False, 130)
    assert word & 0xFFFF == 0xFF00
    assert (word >> 16) & 0xFFFF == 0xFFFD
    assert (word >> 32) & 0xFFFF == 16384
    assert (word >> 48) & 0x3F == 63
    assert (word >> 54) & 7 == 3
    assert word >> 57 == 2


def test_noise():
    assert not model.noise_sequence(0).any()
    values = model.noise_sequence(0xACE1)
    assert values.min() >= -4 and values.max() <= 3 and len(set(values.tolist())) == 8
    state = 0xACE1
    for s in range(5):
        state = (state >> 1) ^ (0xB400 if state & 1 else 0)
        assert values[s] == (state & 7) - 4


def test_samples_saturate():
    samples = model.channel_samples([127] * 16, 10, 127, 12, 127, 0)
    assert samples[9] == 0 and samples[10] == 126 and samples[12] == 127 and samples[30] == 0


# cases

@pytest.fixture(scope="module")
def fresh(tmp_path_factory):
    out = tmp_path_factory.mktemp("cases")
    generated = {}
    for case in ase_cases.build_cases():
        files, details = ase_cases.case_files(case)
        generated[case.name] = (case, files, details)
        for name, text in files.items():
            (out / case.name).mkdir(exist_ok=True)
            (out / case.name / name).write_text(text)
    return generated


def test_case_files_match_generation(fresh):
    # a model case has a meta.hex; the other folders hold the inputs of the layout checks' own tests
    committed = sorted(p.name for p in CASES.iterdir() if (p / "meta.hex").exists())
    assert committed == sorted(fresh)
    for name, (_, files, _) in fresh.items():
        assert sorted(p.name for p in (CASES / name).iterdir()) == sorted(files)
        for file, text in files.items():
            assert (CASES / name / file).read_text() == text, f"{name}/{file}"


def test_case_outcomes(fresh):
    def frames(name):
        return fresh[name][2]

    assert sum(frames("none_found")[0]["found"]) == 0 and frames("none_found")[0]["skipped"]
    assert sum(frames("one_point")[0]["accepted"]) == 1 and frames("one_point")[0]["skipped"]
    two = frames("two_points")[0]
    assert [x for x in range(model.COLUMNS) if two["accepted"][x]] == [0, 1] and two["skipped"]
    assert dict((a, d) for _, a, d in fresh["two_points"][0].writes)[model.LAMBDA] == 0xFFFF
    alternating = frames("alternating")[0]
    assert sum(alternating["found"]) - sum(alternating["accepted"]) >= 4 and not alternating["skipped"]
    # the 11-tap filter of the built size finds 38 to 44 columns a frame here
    for detail in frames("workload"):
        assert sum(detail["found"]) >= 36 and not detail["skipped"]
    impulse = fresh["impulse"][0].echoes[0]
    assert [c for c, line in enumerate(impulse) if line[1] or line[3]] == [15, 16, 31, 32, 47, 48]
    assert all(line[4] == 0 for line in impulse)
    assert total_size(CASES) < 8 * 2 ** 20


def total_size(folder):
    return sum(p.stat().st_size for p in folder.rglob("*") if p.is_file())


def test_settings_copy_rules_show(fresh):
    case = fresh["settings"][0]
    expected, _, _ = model.run_case(case.frames, case.tx_per_frame, case.writes, ase_cases.wavelet(),
                                    case.echoes)
    last = 4 * (case.frames - 1) + case.tx_per_frame - 1
    moved = 0
    for index, (when, address, data) in enumerate(case.writes):
        if when == 0xFFFF:
            continue
        for shift in (-4, 4):
            new_when = when + shift if when + shift >= 0 else 0xFFFF
            if new_when != 0xFFFF and new_when > last:
                continue

            # a post-processing write in frame 0 already reaches frame 0, so moving it before the start is no change
            if new_when == 0xFFFF and address in (model.LAMBDA, model.MED_TOL, model.THRESHOLD):
                continue
            writes = list(case.writes)
            writes[index] = (new_when, address, data)
            writes.sort(key=lambda item: -1 if item[0] == 0xFFFF else item[0])
            words, _, _ = model.run_case(case.frames, case.tx_per_frame, writes, ase_cases.wavelet(),
                                         case.echoes)
            assert words != expected, (address, when, new_when)
            moved += 1
    assert moved == 11


def test_settings_frame_keeps_its_elements(fresh):
    # transmit 1 of frame 1 imaged with the elements written during transmit 0 must change the frame's words
    case = fresh["settings"][0]
    expected, _, _ = model.run_case(case.frames, case.tx_per_frame, case.writes, ase_cases.wavelet(),
                                    case.echoes)
    registers = model.Registers()
    for when, address, data in case.writes:
        if when == 0xFFFF or when < 4:
            registers.write(address, data)
    copied = registers.imaging()
    for when, address, data in case.writes:
        if when == 4:
            registers.write(address, data)
    written = dict(copied, tx_elem=registers.imaging()["tx_elem"])
    assert written["tx_elem"][1] != copied["tx_elem"][1]

    def frame_words(second):
        image = sum(model.image_transmit(model.transmit_samples(ase_cases.wavelet(), case.echoes[2 + t]),
                                         (copied, second)[t], t) for t in range(2))
        return model.post_process(image, registers.post(), 1)[0]

    assert frame_words(copied) == expected[64:128]
    assert frame_words(written) != expected[64:128]


def test_coefficients_case_shows_every_bit(fresh):
    case, _, _ = fresh["coefficients"]
    registers = model.Registers(case.taps)
    posts = []
    images = []
    for frame in range(3):
        for when, address, data in case.writes:
            if when == (0xFFFF if frame == 0 else 4 * frame):
                registers.write(address, data)
        posts.append(registers.post())
        images.append(ase_cases.frame_image(ase_cases.standard_setup([32]), case.echoes[frame:frame + 1],
                                            ase_cases.wavelet()))

    # frame 0 has the two lowest bits of every coefficient set, and frame 1 inverts every bit
    first, second = [p["coef_i"] + p["coef_q"][1:] for p in posts[:2]]
    assert all(c & 3 == 3 for c in first)
    assert all(b == ~a for a, b in zip(first, second))

    for frame in (0, 1):
        expected = model.post_process(images[frame], posts[frame], frame)[0]
        flips = 0
        for name, k, bit, flipped in ase_cases.coefficient_flips(posts[frame]):
            assert model.post_process(images[frame], flipped, frame)[0] != expected, (frame, name, k, bit)
            flips += 1
        assert flips == 16 * case.taps

    assert model.envelope(images[2], posts[2]).max() < 128
