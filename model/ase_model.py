import math

import numpy as np

CHANNELS = 64
COLUMNS = 64
ROWS = 96
SAMPLES = 1024
LANES = 16
PARTITIONS = 4
ENV_TAPS = 11

SPLINE_MIN_POINTS = 2
SPLINE_MIN_SPAN = 8
LAMBDA_MIN = 0x0100

# register addresses
ID = 0x00
CTRL = 0x01
STATUS = 0x02
ERROR = 0x03
PITCH = 0x04
ROW_BASE = 0x05
ROW_STEP = 0x06
GATE_START = 0x07
TX_ELEM = 0x08
THRESHOLD = 0x09
ENV_SHIFT = 0x0A
MED_TOL = 0x0B
LAMBDA = 0x0C
RB_ADDR = 0x0D
RB_DATA = 0x0E
ENV_TAPS_REG = 0x0F
COEF_I = 0x10
COEF_Q = 0x30

RESET_VALUES = {CTRL: 0, PITCH: 0, ROW_BASE: 0, ROW_STEP: 0, GATE_START: 0, TX_ELEM: 0,
                THRESHOLD: 0x3FFFF, ENV_SHIFT: 0, MED_TOL: 0, LAMBDA: 0x100, RB_ADDR: 0}

WRITE_MASKS = {CTRL: 0x31, PITCH: 0xFFF, ROW_BASE: 0xFFFF, ROW_STEP: 0xFFF, GATE_START: 0x3FF,
               TX_ELEM: 0x3F3F3F3F, THRESHOLD: 0x3FFFF, ENV_SHIFT: 0x1F, MED_TOL: 0x7F,
               LAMBDA: 0xFFFF, RB_ADDR: 0xFFFF}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, low, high):
    return low if value < low else high if value > high else value


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def round_divide(numerator, denominator):
    # nearest, halves away from zero; the denominator is positive
    quotient = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -quotient if numerator < 0 else quotient


# settings

class Registers:

    def __init__(self, env_taps=ENV_TAPS):
        self.env_taps = env_taps
        self.values = dict(RESET_VALUES)
        for k in range(32):
            self.values[COEF_I + k] = 0
            self.values[COEF_Q + k] = 0

    def write(self, address, data):
        half = (self.env_taps - 1) // 2
        if address in WRITE_MASKS:
            self.values[address] = data & WRITE_MASKS[address]
        elif COEF_I <= address <= COEF_I + half:
            self.values[address] = data & 0xFFFF
        elif COEF_Q + 1 <= address <= COEF_Q + half:
            self.values[address] = data & 0xFFFF

    def imaging(self):
        elements = self.values[TX_ELEM]
        return {
            "tx_count": ((self.values[CTRL] >> 4) & 3) + 1,
            "pitch": self.values[PITCH],
            "row_base": self.values[ROW_BASE],
            "row_step": self.values[ROW_STEP],
            "gate_start": self.values[GATE_START],
            "tx_elem": [(elements >> (8 * j)) & 0x3F for j in range(4)],
        }

    def post(self):
        half = (self.env_taps - 1) // 2
        return {
            "env_taps": self.env_taps,
            "threshold": self.values[THRESHOLD],
            "env_shift": self.values[ENV_SHIFT],
            "coef_i": [signed(self.values[COEF_I + k], 16) for k in range(half + 1)],
            "coef_q": [0] + [signed(self.values[COEF_Q + k], 16) for k in range(1, half + 1)],
            "med_tol": self.values[MED_TOL],
            "lambda": self.values[LAMBDA],
        }


# delays

def row_depth(imaging, row):
    return min(imaging["row_base"] + row * imaging["row_step"], 65535)


def delay_table(imaging, row):
    a = imaging["pitch"]
    b = row_depth(imaging, row)
    return [min(math.isqrt((k * a) ** 2 + b * b), 65535) for k in range(COLUMNS)]


def delay_tables(imaging):
    return np.array([delay_table(imaging, r) for r in range(ROWS)], dtype=np.int64)


def sample_indices(imaging, transmit):
    """Sample index read by element e for pixel (x, r): array [row][column][element]."""
    tables = delay_tables(imaging)
    columns = np.arange(COLUMNS)
    distance = np.abs(columns[:, None] - np.arange(CHANNELS)[None, :])
    chain = tables[:, distance]
    tx_element = imaging["tx_elem"][transmit]
    tx_delay = tables[:, np.abs(columns - tx_element)] - 16 * imaging["gate_start"]
    return (chain + tx_delay[:, :, None] + 8) >> 4


# imaging

def partial_sums(samples, imaging, transmit):
    """Partial sums P_p of every pixel: array [partition][row][column]."""
    index = sample_indices(imaging, transmit)
    inside = (index >= 0) & (index < SAMPLES)
    channel = np.broadcast_to(np.arange(CHANNELS), index.shape)
    picked = np.where(inside, samples[channel, np.clip(index, 0, SAMPLES - 1)], 0)
    return picked.reshape(ROWS, COLUMNS, PARTITIONS, LANES).sum(axis=3).transpose(2, 0, 1)


def image_transmit(samples, imaging, transmit):
    """The pixel values of one transmit: array [row][column]."""
    return partial_sums(samples, imaging, transmit).sum(axis=0)


# envelope and peak

def quadrature_filter(image, post):
    """Exact filter sums I and Q of every pixel, before the shift."""
    half = (post["env_taps"] - 1) // 2
    padded = np.zeros((ROWS + 2 * half, COLUMNS), dtype=np.int64)
    padded[half:half + ROWS] = image
    in_phase = post["coef_i"][0] * padded[half:half + ROWS]
    quadrature = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    for k in range(1, half + 1):
        before = padded[half - k:half - k + ROWS]
        after = padded[half + k:half + k + ROWS]
        in_phase = in_phase + post["coef_i"][k] * (before + after)
        quadrature = quadrature + post["coef_q"][k] * (before - after)
    return in_phase, quadrature


def envelope(image, post):
    """Magnitudes m[r][x] of every column."""
    in_phase, quadrature = quadrature_filter(image, post)
    limit = 1 << 17
    in_phase = np.clip(in_phase >> post["env_shift"], -limit, limit - 1)
    quadrature = np.clip(quadrature >> post["env_shift"], -limit, limit - 1)
    power = in_phase * in_phase + quadrature * quadrature
    return np.array([[math.isqrt(int(v)) for v in row] for row in power], dtype=np.int64)


def first_peaks(magnitude, threshold):
    depth = [0] * COLUMNS
    found = [0] * COLUMNS
    for x in range(COLUMNS):
        m = [0] + [int(v) for v in magnitude[:, x]] + [0]
        for r in range(ROWS):
            if m[r + 1] >= threshold and m[r + 1] >= m[r] and m[r + 1] > m[r + 2]:
                depth[x] = r
                found[x] = 1
                break
    return depth, found


# median test

def median_test(depth, found, tolerance):
    accepted = [0] * COLUMNS
    for x in range(COLUMNS):
        if not found[x]:
            continue
        near = sorted(depth[y] for y in (x - 2, x - 1, x + 1, x + 2) if 0 <= y < COLUMNS and found[y])
        if not near or abs(depth[x] - near[(len(near) - 1) // 2]) <= tolerance:
            accepted[x] = 1
    return accepted


# smoothing spline

PENALTY_DIAGONAL = [1, 5] + [6] * 60 + [5, 1]
PENALTY_FIRST = [0, -2] + [-4] * 61 + [-2]

# fraction bits
FRAC_D = 32
FRAC_E = 30
FRAC_Y = 30
FRAC_F = 16
FIELD_E1 = 19
FIELD_E2 = 20
FIELD_U = 15

RANGES = {
    "d": (0, 7 << FRAC_D),
    "t": (-4 << FRAC_D, 0),
    "e1": (-2 << FRAC_E, 0),
    "e2": (0, 1 << FRAC_E),
    "y": (-(1 << (9 + FRAC_Y)), 1 << (9 + FRAC_Y)),
    "u": (-(1 << (6 + FRAC_Y)), 1 << (6 + FRAC_Y)),
    "f": (-(1 << 31), (1 << 31) - 1),
}


def spline_solvable(weights):
    points = [x for x in range(COLUMNS) if weights[x]]
    return len(points) >= SPLINE_MIN_POINTS and points[-1] - points[0] >= SPLINE_MIN_SPAN


def _check(name, value, low_ok=True):
    low, high = RANGES[name]
    if not (low <= value <= high) or (not low_ok and value == low):
        raise OverflowError(f"spline {name} out of range: {value}")


def spline_factor(weights, depths, lambda_reg):
    """Forward pass: factor words and the two unstored values u_62 and u_63 (16 fraction bits)."""
    mu = round_divide(1 << 38, max(lambda_reg, LAMBDA_MIN))
    d = [0] * COLUMNS
    r = [0] * COLUMNS
    e1 = [0] * COLUMNS
    e2 = [0] * COLUMNS
    y = [0] * COLUMNS
    u = [0] * COLUMNS
    t = [0] * COLUMNS
    for i in range(COLUMNS):
        diagonal = (PENALTY_DIAGONAL[i] << FRAC_D) + (4 * mu if weights[i] else 0)
        data = mu * depths[i] if weights[i] else 0
        if i == 0:
            d[i] = diagonal
            y[i] = data
        else:
            t[i] = (PENALTY_FIRST[i] << FRAC_D) - 4 * e1[i - 1]
            e2[i] = r[i - 2] if i >= 2 else 0
            if i < 63:
                e1[i] = round_shift(t[i] * r[i - 1], FRAC_D)
            else:
                e1[i] = sat(round_divide(t[i] << FRAC_E, d[i - 1]), -2 << FRAC_E, 0)
            d[i] = diagonal - round_shift(e1[i] * t[i], FRAC_E) - 4 * e2[i]
            if i < 63:
                y[i] = data - round_shift(t[i] * u[i - 1], FRAC_D) - (u[i - 2] if i >= 2 else 0)
            else:
                y[i] = data - round_shift(e1[i] * y[i - 1], FRAC_E) - u[i - 2]
            _check("t", t[i])
            _check("e1", e1[i])
            _check("e2", e2[i])
        _check("d", d[i], low_ok=False)
        _check("y", y[i])
        if i < 62:
            r[i] = round_divide(1 << (FRAC_E + FRAC_D), d[i])
            u[i] = round_shift(y[i] * r[i], FRAC_E)
            _check("u", u[i])
    tail = [sat(round_divide(y[i] << (FRAC_F + FRAC_D - FRAC_Y), d[i]), -(1 << 31), (1 << 31) - 1)
            for i in (62, 63)]
    words = []
    for i in range(COLUMNS):
        field_e1 = round_shift(e1[i], FRAC_E - FIELD_E1)
        field_e2 = round_shift(e2[i], FRAC_E - FIELD_E2)
        field_u = sat(round_shift(u[i], FRAC_Y - FIELD_U), -(1 << 21), (1 << 21) - 1) if i < 62 else 0
        words.append((field_e1 & 0x1FFFFF) | (field_e2 << 21) | ((field_u & 0x3FFFFF) << 42))
    internals = {"mu": mu, "d": d, "r": r, "t": t, "e1": e1, "e2": e2, "y": y, "u": u}
    return words, tail, internals


def factor_fields(word):
    return signed(word, 21), (word >> 21) & 0x1FFFFF, signed(word >> 42, 22)


def spline_back(words, tail):
    """Backward pass: f in 16 fraction bits."""
    fields = [factor_fields(w) for w in words]
    f = [0] * COLUMNS
    f[63] = tail[1]
    f[62] = tail[0] - round_shift(fields[63][0] * f[63], FIELD_E1)
    for i in range(61, -1, -1):
        f[i] = (2 * fields[i][2] - round_shift(fields[i + 1][0] * f[i + 1], FIELD_E1)
                - round_shift(fields[i + 2][1] * f[i + 2], FIELD_E2))
    for v in f:
        _check("f", v)
    return f


def spline(weights, depths, lambda_reg):
    """Depths f in 1/256 row, and whether the solve was skipped."""
    if not spline_solvable(weights):
        return [256 * depths[x] if weights[x] else 0 for x in range(COLUMNS)], True
    words, tail = spline_factor(weights, depths, lambda_reg)[:2]
    f = spline_back(words, tail)
    return [sat(round_shift(v, FRAC_F - 8), -32768, 32767) for v in f], False


# normals

def normal(slope):
    root = math.isqrt((65536 + slope * slope) << 16)
    normal_z = (1 << 30) // root
    normal_x = (abs(slope) << 22) // root
    return (-normal_x if slope > 0 else normal_x), normal_z


def slopes(f):
    g = [0] * COLUMNS
    g[0] = f[1] - f[0]
    g[63] = f[63] - f[62]
    for x in range(1, 63):
        g[x] = (f[x + 1] - f[x - 1]) >> 1
    return g


def normals(f, skipped):
    if skipped:
        return [(0, 16384)] * COLUMNS
    return [normal(g) for g in slopes(f)]


# surface words

def surface_word(depth, normal_x, normal_z, point, accepted, found, skipped, frame):
    return ((depth & 0xFFFF) | ((normal_x & 0xFFFF) << 16) | ((normal_z & 0xFFFF) << 32) | (point << 48)
            | (accepted << 54) | (found << 55) | (int(skipped) << 56) | ((frame & 0x7F) << 57))


def post_process(image, post, frame):
    """Surface words of one frame, and the intermediate results."""
    magnitude = envelope(image, post)
    depth, found = first_peaks(magnitude, post["threshold"])
    accepted = median_test(depth, found, post["med_tol"])
    f, skipped = spline(accepted, depth, post["lambda"])
    normal_list = normals(f, skipped)
    words = [surface_word(f[x], normal_list[x][0], normal_list[x][1], x, accepted[x], found[x], skipped,
                          frame) for x in range(COLUMNS)]
    detail = {"magnitude": magnitude, "depth": depth, "found": found, "accepted": accepted, "f": f,
              "skipped": skipped, "normals": normal_list}
    return words, detail


# case samples

def noise_sequence(seed, count=SAMPLES):
    values = np.zeros(count, dtype=np.int64)
    if seed == 0:
        return values
    state = seed
    for s in range(count):
        out = state & 1
        state >>= 1
        if out:
            state ^= 0xB400
        values[s] = (state & 7) - 4
    return values


def channel_samples(wavelet, arrival0, amplitude0, arrival1, amplitude1, seed):
    index = np.arange(SAMPLES)
    total = noise_sequence(seed)
    for arrival, amplitude in ((arrival0, amplitude0), (arrival1, amplitude1)):
        offset = index - arrival
        inside = (offset >= 0) & (offset < len(wavelet))
        shape = np.where(inside, np.asarray(wavelet, dtype=np.int64)[np.clip(offset, 0, len(wavelet) - 1)], 0)
        total = total + ((amplitude * shape) >> 7)
    return np.clip(total, -128, 127)


def transmit_samples(wavelet, echo_lines):
    """Samples [channel][sample] of one transmit from its 64 echo lines."""
    return np.array([channel_samples(wavelet, *line) for line in echo_lines], dtype=np.int64)


# frames

def run_case(frames, tx_per_frame, writes, wavelet, echoes, env_taps=ENV_TAPS):
    """Surface words of every frame and the image after the last frame.

    writes holds (when, address, data) in order, echoes one list of 64 echo lines a transmit sent.
    A write made while transmit t of frame f is captured reaches imaging from frame f+1 on and
    post-processing from frame f on.
    """
    registers = Registers(env_taps)
    pending = list(writes)
    while pending and pending[0][0] == 0xFFFF:
        registers.write(pending[0][1], pending[0][2])
        pending.pop(0)
    words = []
    image = None
    details = []
    sent = 0
    for frame in range(frames):
        imaging = registers.imaging()
        for transmit in range(tx_per_frame):
            samples = transmit_samples(wavelet, echoes[sent])
            sent += 1
            pixels = image_transmit(samples, imaging, transmit)
            image = pixels if transmit == 0 else image + pixels
            while pending and pending[0][0] == 4 * frame + transmit:
                registers.write(pending[0][1], pending[0][2])
                pending.pop(0)
        frame_words, detail = post_process(image, registers.post(), frame)
        words.extend(frame_words)
        details.append(detail)
    return words, image, details
