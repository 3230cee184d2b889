# Coypu-DEMOD reference model

import math
from collections import namedtuple

LANES = 4
BEATS = 128
POINTS = 512
LANE_POINTS = 128
LATENCY = 302
TAG_W = 12

# Pins to the iq_correct output register: input register plus two stages
IQ_OFFSET = 3

ACC_W = 22
COEF_SHIFT = 12

DEFAULT_SETTINGS = {
    "enable": 1,
    "cal_enable": 0,
    "win_page": 0,
    "phase_page": 0,
    "fold": 0,
    "rolloff_enable": 0,
}


# Fixed-point helpers

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if value < low:
        return low
    if value > high:
        return high
    return value


def neg16(value):
    return sat(-value, 16)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def bitrev7(index):
    result = 0
    for bit in range(7):
        result = (result << 1) | ((index >> bit) & 1)
    return result


def half(a, b, sign):
    return ((a[0] + sign * b[0]) >> 1, (a[1] + sign * b[1]) >> 1)


def minus_j(a):
    return (a[1], neg16(a[0]))


def twiddle(m, n):
    angle = 2.0 * math.pi * m / n
    return (math.floor(16384.0 * math.cos(angle) + 0.5),
            math.floor(-16384.0 * math.sin(angle) + 0.5))


def cmul(a, w):
    re = (a[0] * w[0] - a[1] * w[1] + 8192) >> 14
    im = (a[0] * w[1] + a[1] * w[0] + 8192) >> 14
    return (sat(re, 16), sat(im, 16))


TWIDDLE_128 = [twiddle(m, 128) for m in range(128)]
TWIDDLE_512 = [twiddle(m, 512) for m in range(512)]


# IQ correction

def iq_correct_sample(x_i, x_q, g, p):
    t_i = x_i * g + x_q * p
    t_q = x_i * p - x_q * g
    return sat(x_i + (t_i >> 12), 12), sat(x_q + (t_q >> 12), 12)


def error_products(y_i, y_q):
    e_i = y_i >> 4
    e_q = y_q >> 4
    return e_i * e_i - e_q * e_q, e_i * e_q


def coefficient(acc):
    return acc >> COEF_SHIFT


# One beat between units: frame flags, tag and four lanes of I and Q
Beat = namedtuple("Beat", "frame start sample tag i q")

IDLE_BEAT = Beat(0, 0, 0, 0, (0,) * LANES, (0,) * LANES)


class IqCorrection:
    """Stage 1 (x), stage 2 (y) and the four-register calibration loop."""

    def __init__(self, acc_g=0, acc_p=0, step_sign=-1):
        self.acc_g = acc_g
        self.acc_p = acc_p
        self.step_sign = step_sign
        self.x = IDLE_BEAT
        self.y = IDLE_BEAT
        self.d_g = (0,) * LANES
        self.d_p = (0,) * LANES
        self.s_g = 0
        self.s_p = 0

    def clock(self, x_next, cal_enable, load_g=None, load_p=None):
        # Update the coefficients, a register load wins over the loop
        if load_g is not None:
            acc_g = signed(load_g, 10) << COEF_SHIFT
        elif cal_enable:
            acc_g = sat(self.acc_g + self.step_sign * self.s_g, ACC_W)
        else:
            acc_g = self.acc_g
        if load_p is not None:
            acc_p = signed(load_p, 10) << COEF_SHIFT
        elif cal_enable:
            acc_p = sat(self.acc_p + self.step_sign * self.s_p, ACC_W)
        else:
            acc_p = self.acc_p

        # Sum the lanes
        s_g = sum(self.d_g)
        s_p = sum(self.d_p)

        # Form the error products of valid samples only
        if self.y.sample:
            products = [error_products(self.y.i[k], self.y.q[k]) for k in range(LANES)]
            d_g = tuple(product[0] for product in products)
            d_p = tuple(product[1] for product in products)
        else:
            d_g = (0,) * LANES
            d_p = (0,) * LANES

        # Correct the samples with the coefficients of this cycle
        g = coefficient(self.acc_g)
        p = coefficient(self.acc_p)
        corrected = [iq_correct_sample(self.x.i[k], self.x.q[k], g, p) for k in range(LANES)]
        y = self.x._replace(i=tuple(c[0] for c in corrected), q=tuple(c[1] for c in corrected))

        self.acc_g, self.acc_p = acc_g, acc_p
        self.s_g, self.s_p = s_g, s_p
        self.d_g, self.d_p = d_g, d_p
        self.y = y
        self.x = x_next


# Framer

class Framer:
    def __init__(self):
        self.beat = None
        self.hole_count = 0
        self.start_count = 0
        self.aline_count = 0
        self.errors = {"start_in_aline": 0, "hole": 0, "stray_beat": 0}

    def step(self, valid, start, data_i, data_q, regs):
        if self.beat is None:
            if not (regs["enable"] and start):
                if regs["enable"] and valid:
                    self.errors["stray_beat"] = 1
                return IDLE_BEAT
            self.beat = 0
            self.aline_count = (self.aline_count + 1) & 0xFFFFFFFF
            self.tag = make_tag(regs)
            first = 1
        else:
            self.beat += 1
            first = 0
            if start:
                self.errors["start_in_aline"] = 1
                self.start_count = min(self.start_count + 1, 0xFFFF)

        if not valid:
            self.errors["hole"] = 1
            self.hole_count = min(self.hole_count + 1, 0xFFFF)
            data_i = (0,) * LANES
            data_q = (0,) * LANES
        beat = Beat(1, first, 1 if valid else 0, self.tag, tuple(data_i), tuple(data_q))

        if self.beat == BEATS - 1:
            self.beat = None
        return beat


def make_tag(regs):
    return ((regs["win_page"] & 1)
            | (regs["phase_page"] & 1) << 1
            | (regs["fold"] & 0x1FF) << 2
            | (regs["rolloff_enable"] & 1) << 11)


def tag_fields(tag):
    return {
        "win_page": tag & 1,
        "phase_page": (tag >> 1) & 1,
        "fold": (tag >> 2) & 0x1FF,
        "rolloff_enable": (tag >> 11) & 1,
    }


# Window

def window(y_i, y_q, page, table):
    z = []
    for n in range(BEATS):
        word = table[(page << 7) | n]
        lanes = []
        for k in range(LANES):
            w = (word >> (16 * k)) & 0xFFFF
            lanes.append((sat((y_i[n][k] * w) >> 11, 16), sat((y_q[n][k] * w) >> 11, 16)))
        z.append(lanes)
    return z


# Lane transform

def radix22(data, base, n):
    if n == 2:
        a = data[base]
        b = data[base + 1]
        data[base] = half(a, b, 1)
        data[base + 1] = half(a, b, -1)
        return

    halfway = n // 2
    quarter = n // 4

    # Butterfly across halves
    for i in range(halfway):
        a = data[base + i]
        b = data[base + i + halfway]
        data[base + i] = half(a, b, 1)
        data[base + i + halfway] = half(a, b, -1)

    # Rotate the last quarter by -j
    for i in range(3 * quarter, n):
        data[base + i] = minus_j(data[base + i])

    # Butterfly across quarters of each half
    for h in range(2):
        b0 = base + h * halfway
        for i in range(quarter):
            a = data[b0 + i]
            b = data[b0 + i + quarter]
            data[b0 + i] = half(a, b, 1)
            data[b0 + i + quarter] = half(a, b, -1)

    # Apply the twiddles, quarter q takes W_N^(i*r(q))
    step = LANE_POINTS // n
    for q, r in enumerate((0, 2, 1, 3)):
        for i in range(quarter):
            index = base + q * quarter + i
            data[index] = cmul(data[index], TWIDDLE_128[i * r * step])

    for q in range(4):
        radix22(data, base + q * quarter, quarter)


def lane_transform(samples):
    """128 complex samples in, results in bit-reversed order out."""
    data = list(samples)
    radix22(data, 0, LANE_POINTS)
    return data


def lane_exchange(lane_results):
    """Position c of the four lanes in, X[bitrev7(c) + 128m] for m = 0..3 out."""
    positions = []
    for c in range(LANE_POINTS):
        b1 = bitrev7(c)
        z = [lane_results[0][c]]
        for k in range(1, LANES):
            z.append(cmul(lane_results[k][c], TWIDDLE_512[k * b1]))
        e0 = half(z[0], z[2], 1)
        e1 = half(z[0], z[2], -1)
        e2 = half(z[1], z[3], 1)
        e3 = half(z[1], z[3], -1)
        f3 = minus_j(e3)
        positions.append([half(e0, e2, 1), half(e1, f3, 1), half(e0, e2, -1), half(e1, f3, -1)])
    return positions


def fft512(z):
    lane_results = [lane_transform([z[n][k] for n in range(BEATS)]) for k in range(LANES)]
    return lane_exchange(lane_results)


def natural_order(positions):
    spectrum = [None] * POINTS
    for c in range(LANE_POINTS):
        for m in range(LANES):
            spectrum[bitrev7(c) + 128 * m] = positions[c][m]
    return spectrum


# Unwrap

def unwrap(positions, fold):
    # Write every bin to its bank and address
    banks = [[None] * LANE_POINTS for _ in range(LANES)]
    for c in range(LANE_POINTS):
        k = bitrev7(c)
        for m in range(LANES):
            banks[(k + m) % 4][32 * m + (k >> 2)] = positions[c][m]

    # Read aligned groups from the group holding the fold offset
    first_group = fold >> 2
    groups = []
    for step in range(BEATS):
        group = (first_group + step) % BEATS
        groups.append([banks[(i + (group >> 5)) % 4][group] for i in range(LANES)])

    # Rotate pairs of groups into depth order, the first group closes the wrap
    rotation = fold & 3
    depth = []
    for j in range(BEATS):
        pair = groups[j] + groups[(j + 1) % BEATS]
        depth.append(pair[rotation:rotation + LANES])
    return depth


# Phase correction

def phase_coefficient(tables, page, j, lane):
    word = tables[lane >> 1][(page << 7) | j]
    shift = 32 * (lane & 1)
    return (signed(word >> shift, 16), signed(word >> (shift + 16), 16))


def phase_correct(depth, page, tables):
    return [[cmul(depth[j][l], phase_coefficient(tables, page, j, l)) for l in range(LANES)]
            for j in range(BEATS)]


# Roll-off

def rolloff_gain(curve, d):
    word = curve[d >> 5]
    base = word & 0xFFFF
    slope = signed(word >> 16, 16)
    return min(max(base + ((slope * (d & 31)) >> 5), 0), 0xFFFF)


def rolloff(beats, curve, enable):
    if not enable:
        return beats
    result = []
    for j in range(BEATS):
        lanes = []
        for l in range(LANES):
            gain = rolloff_gain(curve, 4 * j + l)
            x = beats[j][l]
            lanes.append((sat((x[0] * gain + 8192) >> 14, 16), sat((x[1] * gain + 8192) >> 14, 16)))
        result.append(lanes)
    return result


# Units after IQ correction

def process_corrected(y_i, y_q, tag, tables, curve=None):
    fields = tag_fields(tag)
    z = window(y_i, y_q, fields["win_page"], tables["window"])
    positions = fft512(z)
    depth = unwrap(positions, fields["fold"])
    corrected = phase_correct(depth, fields["phase_page"], tables["phase"])
    return rolloff(corrected, curve, fields["rolloff_enable"])


def run_aline(in_i, in_q, tables, win_page=0, phase_page=0, fold=0, g=0, p=0,
              holes=(), rolloff_enable=0, curve=None):
    """One A-line with the calibration off and fixed coefficients g, p."""
    y_i = []
    y_q = []
    for n in range(BEATS):
        row_i = []
        row_q = []
        for k in range(LANES):
            x_i = 0 if n in holes else in_i[n][k]
            x_q = 0 if n in holes else in_q[n][k]
            corrected = iq_correct_sample(x_i, x_q, g, p)
            row_i.append(corrected[0])
            row_q.append(corrected[1])
        y_i.append(row_i)
        y_q.append(row_q)
    tag = make_tag({"win_page": win_page, "phase_page": phase_page, "fold": fold,
                    "rolloff_enable": rolloff_enable})
    return process_corrected(y_i, y_q, tag, tables, curve)


# Cycle stream through the whole block

StreamResult = namedtuple("StreamResult", "out alines acc stats")


def run_stream(stream, tables, settings=None, events=None, revision="base", curve=None, step_sign=-1):
    """Map pins per core cycle to output pins per core cycle.

    stream[t] = (in_valid, in_start, in_i lanes, in_q lanes) on the pins in cycle t.
    events[t] = register accesses performed in cycle t (CTRL fields, fold,
    "cal_g"/"cal_p" raw write data), seen from cycle t + 1 on.
    out[t] = (out_valid, out_start, out_i lanes, out_q lanes) on the pins in cycle t.
    acc[t] = (acc_g, acc_p) held during cycle t.
    step_sign = +1 turns the loop into positive feedback, for the self-checks only.
    """
    regs = dict(DEFAULT_SETTINGS)
    regs.update(settings or {})
    events = events or {}
    framer = Framer()
    iq = IqCorrection(signed(regs.pop("cal_g", 0), 10) << COEF_SHIFT,
                      signed(regs.pop("cal_p", 0), 10) << COEF_SHIFT, step_sign)
    if revision == "base":
        regs["rolloff_enable"] = 0

    total = len(stream) + LATENCY + BEATS
    idle_pins = (0, 0, (0,) * LANES, (0,) * LANES)
    acc = []
    alines = []
    collecting = None

    for t in range(total):
        # Collect the corrected beats of each A-line
        acc.append((iq.acc_g, iq.acc_p))
        if iq.y.frame:
            if iq.y.start:
                collecting = {"start": t - IQ_OFFSET, "tag": iq.y.tag, "i": [], "q": []}
                alines.append(collecting)
            collecting["i"].append(iq.y.i)
            collecting["q"].append(iq.y.q)

        # Frame the registered pins
        pins = stream[t - 1] if 1 <= t <= len(stream) else idle_pins
        x_next = framer.step(pins[0], pins[1], pins[2], pins[3], regs)

        # Clock the correction and apply this cycle's register accesses
        access = events.get(t, {})
        iq.clock(x_next, regs["cal_enable"], access.get("cal_g"), access.get("cal_p"))
        for name, value in access.items():
            if name in regs and not (name == "rolloff_enable" and revision == "base"):
                regs[name] = value

    out = [(0, 0, (0,) * LANES, (0,) * LANES)] * total
    for aline in alines:
        beats = process_corrected(aline["i"], aline["q"], aline["tag"], tables, curve)
        for j in range(BEATS):
            t = aline["start"] + LATENCY + j
            out[t] = (1, 1 if j == 0 else 0,
                      tuple(beats[j][l][0] for l in range(LANES)),
                      tuple(beats[j][l][1] for l in range(LANES)))

    stats = dict(framer.errors)
    stats.update(hole_count=framer.hole_count, start_count=framer.start_count,
                 aline_count=framer.aline_count)
    return StreamResult(out, alines, acc, stats)


# Register read view of the coefficients

def read_coefficient(acc):
    return coefficient(acc) & 0xFFFFFFFF
