# Coypu-DEMOD test stimulus

import math
import random

import coypu_model
from coypu_model import BEATS, LANE_POINTS, LANES, POINTS


class Source:
    """Seeded source that uses only random.random(), whose sequence is stable across Python versions."""

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def uniform(self):
        return self.generator.random()

    def integer(self, low, high):
        return low + int(self.generator.random() * (high - low + 1))

    def gauss(self, sigma):
        # Box-Muller, the second value is dropped to keep the sequence simple
        u1 = 1.0 - self.generator.random()
        u2 = self.generator.random()
        return sigma * math.sqrt(-2.0 * math.log(u1)) * math.cos(2.0 * math.pi * u2)


def quantize(value):
    return math.floor(value + 0.5)


def clamp12(value):
    return min(max(value, -2048), 2047)


# Window tables

def hann(n):
    return 0.5 - 0.5 * math.cos(2.0 * math.pi * n / POINTS)


def blackman_harris(n):
    angle = 2.0 * math.pi * n / POINTS
    return (0.35875 - 0.48829 * math.cos(angle) + 0.14128 * math.cos(2.0 * angle)
            - 0.01168 * math.cos(3.0 * angle))


def window_table():
    words = []
    for shape in (hann, blackman_harris):
        for n in range(BEATS):
            word = 0
            for k in range(LANES):
                w = min(max(quantize(32768.0 * shape(4 * n + k)), 0), 32768)
                word |= w << (16 * k)
            words.append(word)
    return words


# Phase tables

def dispersion_page0(d):
    return 2.0 * math.pi * 2.5 * ((d - 256) / 256.0) ** 2


def dispersion_page1(d):
    return 0.3 - 2.0 * math.pi * 1.5 * ((d - 200) / 256.0) ** 2


def phase_tables():
    tables = [[], []]
    for curve in (dispersion_page0, dispersion_page1):
        for j in range(BEATS):
            for memory in range(2):
                word = 0
                for h in range(2):
                    phi = curve(4 * j + 2 * memory + h)
                    re = quantize(16384.0 * math.cos(phi)) & 0xFFFF
                    im = quantize(16384.0 * math.sin(phi)) & 0xFFFF
                    word |= (re | im << 16) << (32 * h)
                tables[memory].append(word)
    return tables


def default_tables():
    return {"window": window_table(), "phase": phase_tables()}


# A-line signals

def reflectors(source, tones, noise, phase_error_deg=0.0, i_gain=1.0):
    """512 samples of complex tones (bin, amplitude) with Gaussian noise, as beats of four lanes."""
    phases = [2.0 * math.pi * source.uniform() for _ in tones]
    phi = math.radians(phase_error_deg)
    samples = []
    for n in range(POINTS):
        re = 0.0
        im = 0.0
        for (position, amplitude), start in zip(tones, phases):
            angle = 2.0 * math.pi * position * n / POINTS + start
            re += amplitude * math.cos(angle)
            im += amplitude * math.sin(angle)
        re += source.gauss(noise)
        im += source.gauss(noise)
        samples.append((clamp12(quantize(i_gain * re)),
                        clamp12(quantize(math.cos(phi) * im + math.sin(phi) * re))))
    return to_beats(samples)


def to_beats(samples):
    beats_i = [tuple(samples[4 * n + k][0] for k in range(LANES)) for n in range(BEATS)]
    beats_q = [tuple(samples[4 * n + k][1] for k in range(LANES)) for n in range(BEATS)]
    return beats_i, beats_q


def impulse(position, value):
    samples = [(0, 0)] * POINTS
    samples[position] = value
    return to_beats(samples)


def random_samples(source):
    return to_beats([(source.integer(-2048, 2047), source.integer(-2048, 2047)) for _ in range(POINTS)])


HOLE_BEATS = (0, 5, 37, 127)


def with_holes(aline, beats):
    beats_i, beats_q = aline
    zero = (0,) * LANES
    return ([zero if n in beats else beats_i[n] for n in range(BEATS)],
            [zero if n in beats else beats_q[n] for n in range(BEATS)])


def test_alines():
    alines = []

    # Reflector sums near -6 dBFS
    alines.append(reflectors(Source(101), [(37.3, 420.0), (141.7, 300.0), (300.2, 180.0), (455.9, 110.0)], 6.0))
    alines.append(reflectors(Source(102), [(3.5, 500.0), (97.0, 350.0), (260.4, 200.0)], 6.0))

    # Full scale, clipped at the rails
    alines.append(reflectors(Source(103), [(64.0, 2300.0)], 0.0))

    # Impulse near the window centre
    alines.append(impulse(257, (-2048, 1500)))

    # Random over the whole range
    alines.append(random_samples(Source(105)))

    # Low level, a few LSB
    alines.append(reflectors(Source(106), [(211.6, 3.0)], 1.0))

    # Reflector sum, and the same with holes
    alines.append(reflectors(Source(107), [(12.2, 300.0), (180.5, 400.0), (389.1, 250.0), (501.8, 120.0)], 6.0))
    alines.append(with_holes(alines[6], HOLE_BEATS))
    return alines


SETTINGS_SETS = (
    {"win_page": 0, "phase_page": 0, "fold": 0},
    {"win_page": 1, "phase_page": 1, "fold": 100},
    {"win_page": 0, "phase_page": 0, "fold": 100},
    {"win_page": 1, "phase_page": 0, "fold": 3},
)


# Calibration stream

CAL_ALINES = 24
CAL_I_GAIN = 1.1
CAL_PHASE_DEG = 3.0
CAL_TONES = [(23.4, 1150.0), (133.8, 450.0)]
CAL_NOISE = 6.0
CAL_HOLES = {3: (0,), 9: (17, 64), 16: (127,)}
CAL_GAP_AFTER = 11
CAL_GAP_CYCLES = 40


def calibration_stream():
    """Pins per cycle: (in_valid, in_start, in_i lanes, in_q lanes)."""
    source = Source(201)
    junk = Source(202)
    stream = []
    for a in range(CAL_ALINES):
        beats_i, beats_q = reflectors(source, CAL_TONES, CAL_NOISE, CAL_PHASE_DEG, CAL_I_GAIN)
        holes = CAL_HOLES.get(a, ())
        for n in range(BEATS):
            valid = 0 if n in holes else 1
            if valid:
                lanes_i, lanes_q = beats_i[n], beats_q[n]
            else:
                # Drive junk on holes, the block must take them as zero
                lanes_i = tuple(junk.integer(-2048, 2047) for _ in range(LANES))
                lanes_q = tuple(junk.integer(-2048, 2047) for _ in range(LANES))
            stream.append((valid, 1 if n == 0 else 0, lanes_i, lanes_q))
        if a == CAL_GAP_AFTER:
            for _ in range(CAL_GAP_CYCLES):
                stream.append((0, 0, (0,) * LANES, (0,) * LANES))
    return stream


# Limit tables: page 0 passes samples unchanged, page 1 drives the multipliers into their clamps

LIMIT_WINDOW = (32768, 65535)


def limit_window_table():
    words = []
    for w in LIMIT_WINDOW:
        words.extend([sum(w << (16 * k) for k in range(LANES))] * BEATS)
    return words


def large_coefficient(d):
    # Every eighth depth takes a corner of the range, the rest turn at magnitude 2
    corners = ((32767, 32767), (-32768, 32767), (-32768, -32768), (32767, -32768))
    if d % 8 == 0:
        return corners[(d // 8) % 4]
    phi = 2.0 * math.pi * 37 * d / POINTS
    return (quantize(32767.0 * math.cos(phi)), quantize(32767.0 * math.sin(phi)))


def limit_phase_tables(overrides=None):
    """overrides maps depth to a coefficient on page 1."""
    overrides = overrides or {}
    tables = [[], []]
    for page in range(2):
        for j in range(BEATS):
            for memory in range(2):
                word = 0
                for h in range(2):
                    d = 4 * j + 2 * memory + h
                    if page == 0:
                        re, im = 16384, 0
                    else:
                        re, im = overrides.get(d, large_coefficient(d))
                    word |= ((re & 0xFFFF) | (im & 0xFFFF) << 16) << (32 * h)
                tables[memory].append(word)
    return tables


# Eighth-turn twiddles of the 8-point stages at their rounding steps

EIGHTH_TURNS = (coypu_model.TWIDDLE_128[16], coypu_model.TWIDDLE_128[48])
ROUNDING_MARGIN = 8
EDGE_ALINES = 4


def eighth_turn_inputs(samples):
    """Inputs of the W8^1 and W8^3 products of one lane, by (block, position), from the model's own transform."""
    found = {}
    levels = []
    plain_radix = coypu_model.radix22
    plain_cmul = coypu_model.cmul

    def radix(data, base, n):
        levels.append([base, n, 0])
        plain_radix(data, base, n)
        levels.pop()

    def product(a, w):
        level = levels[-1]
        if level[1] == 8:
            if w in EIGHTH_TURNS:
                found[(level[0] // 8, level[2])] = (a, w)
            level[2] += 1
        return plain_cmul(a, w)

    # Wrap the model's stage and multiply for this call only, so the trace follows its own order
    coypu_model.radix22 = radix
    coypu_model.cmul = product
    try:
        coypu_model.lane_transform(samples)
    finally:
        coypu_model.radix22 = plain_radix
        coypu_model.cmul = plain_cmul
    return found


def near_step(value):
    residue = (value + 8192) % 16384
    return residue < ROUNDING_MARGIN or residue >= 16384 - ROUNDING_MARGIN


def rounding_steps(found):
    count = 0
    for a, w in found.values():
        count += near_step(a[0] * w[0] - a[1] * w[1])
        count += near_step(a[0] * w[1] + a[1] * w[0])
    return count


def tone_positions():
    """Lane bin that feeds each eighth-turn product."""
    positions = {}
    for k in range(LANE_POINTS):
        tone = [(quantize(1000.0 * math.cos(2.0 * math.pi * k * n / LANE_POINTS)),
                 quantize(1000.0 * math.sin(2.0 * math.pi * k * n / LANE_POINTS))) for n in range(LANE_POINTS)]
        for key, (a, _) in eighth_turn_inputs(tone).items():
            if abs(complex(*a)) > 500.0:
                positions[key] = (k, complex(*a) / 1000.0)
    return positions


def step_sums(c, limit):
    return [x for x in range(-limit, limit + 1) if near_step(c * x)]


def step_target(source, w, sums):
    # Pick a product input whose real or imaginary result sits on a rounding step
    c = abs(w[0])
    s = sums[source.integer(0, len(sums) - 1)]
    t = source.integer(-300, 300)
    if source.integer(0, 1):
        # real part: w[0]*ar - w[1]*ai = c*s
        sign_r, sign_i = w[0] // c, -w[1] // c
    else:
        # imaginary part: w[1]*ar + w[0]*ai = c*s
        sign_r, sign_i = w[1] // c, w[0] // c
    return complex(t, sign_i * (s - sign_r * t))


def edge_lane(source, positions, scale, iterations=24):
    """128 lane samples (sample units) whose eighth-turn products sit on rounding steps."""
    c = abs(EIGHTH_TURNS[0][0])
    sums = step_sums(c, 2600)
    keys = sorted(positions)
    goals = {key: step_target(source, EIGHTH_TURNS[key[1] == 7], sums) for key in keys}
    coefficients = {key: goals[key] / (scale * positions[key][1]) for key in keys}
    best = (-1, None)
    for _ in range(iterations):
        samples = []
        for n in range(LANE_POINTS):
            value = 0j
            for key in keys:
                angle = 2.0 * math.pi * positions[key][0] * n / LANE_POINTS
                value += coefficients[key] * complex(math.cos(angle), math.sin(angle))
            samples.append((clamp12(quantize(value.real)), clamp12(quantize(value.imag))))
        found = eighth_turn_inputs([(scale * i, scale * q) for i, q in samples])
        steps = rounding_steps(found)
        if steps > best[0]:
            best = (steps, samples)
        for key in keys:
            error = goals[key] - complex(*found[key][0])
            coefficients[key] += error / (scale * positions[key][1])
    return best


def edge_alines(count=EDGE_ALINES, seed=401):
    """A-lines for the flat window page (z = 16 y), every lane with products on rounding steps."""
    source = Source(seed)
    positions = tone_positions()
    alines = []
    steps = []
    for _ in range(count):
        lanes = []
        for k in range(LANES):
            count_on_steps, samples = edge_lane(source, positions, LIMIT_WINDOW[0] >> 11)
            lanes.append(samples)
            steps.append(count_on_steps)
        beats_i = [tuple(lanes[k][n][0] for k in range(LANES)) for n in range(BEATS)]
        beats_q = [tuple(lanes[k][n][1] for k in range(LANES)) for n in range(BEATS)]
        alines.append((beats_i, beats_q))
    return alines, steps


# Saturating tones for the limit window and phase pages

SATURATION_FOLDS = (0, 101, 258, 3, 77, 510, 200, 31)
SATURATION_TONES = 2
SATURATION_AMPLITUDE = 1000.0
SATURATION_TARGETS = tuple((lane, part, sign) for lane in range(LANES) for part in (0, 1) for sign in (1, -1))


def tone_aline(tones):
    """512 samples of complex tones (bin, amplitude, phase), clipped to 12 bits."""
    samples = []
    for n in range(POINTS):
        value = 0j
        for position, amplitude, start in tones:
            angle = 2.0 * math.pi * position * n / POINTS + start
            value += amplitude * complex(math.cos(angle), math.sin(angle))
        samples.append((clamp12(quantize(value.real)), clamp12(quantize(value.imag))))
    return to_beats(samples)


def saturation_plan(seed=451):
    """Tones, fold offsets and the depth and direction that each tone must drive into a clamp."""
    source = Source(seed)
    plan = []
    index = 0
    for fold in SATURATION_FOLDS:
        tones = []
        aims = []
        for _ in range(SATURATION_TONES):
            lane, part, sign = SATURATION_TARGETS[index % len(SATURATION_TARGETS)]
            d = 4 * ((37 * index + 11) % BEATS) + lane
            tones.append(((d + fold) % POINTS, SATURATION_AMPLITUDE, 2.0 * math.pi * source.uniform()))
            aims.append((d, part, sign))
            index += 1
        plan.append((tone_aline(tones), fold, aims))
    return plan


def aim_coefficient(sample, part, sign):
    # Turn the depth sample onto the chosen axis at a gain of two
    angle = (0.0 if sign > 0 else math.pi) + (0.5 * math.pi if part else 0.0)
    turn = angle - math.atan2(sample[1], sample[0])
    return (quantize(32767.0 * math.cos(turn)), quantize(32767.0 * math.sin(turn)))


# Full-scale samples for the correction clamps

def full_scale_aline(seed=461):
    source = Source(seed)
    rails = (-2048, 2047)
    samples = []
    for n in range(POINTS):
        if n % 5 == 0:
            samples.append((rails[source.integer(0, 1)], rails[source.integer(0, 1)]))
        else:
            samples.append((source.integer(-2048, 2047), source.integer(-2048, 2047)))
    return to_beats(samples)


CORRECTION_CORNERS = ((511, 511), (-512, -512), (511, -512), (-512, 511))


# Imbalanced signals that hold the calibration accumulators at their rails

def rail_aline(ratio, seed):
    """A real tone with the other component at ratio times it. A negative ratio puts the tone on Q and pushes g
    and p up, a positive one puts it on I and pushes them down."""
    source = Source(seed)
    start = 2.0 * math.pi * source.uniform()
    samples = []
    for n in range(POINTS):
        lead = quantize(1900.0 * math.cos(2.0 * math.pi * 23.4 * n / POINTS + start))
        follow = quantize(ratio * lead)
        samples.append((follow, lead) if ratio < 0 else (lead, follow))
    return to_beats(samples)


RAIL_CASES = ((-0.5, 511, 471), (0.5, -512, 472))


# Roll-off curves as (BASE, SLOPE) per segment of 32 depths. The first reaches
# every clamp and rounding case of the gain, the second is a smooth compensation
# from 1.0 at depth 0 to about 3.0 at depth 511.

ROLLOFF_TEST_CURVE = (
    (16384, 0),
    (16384, 8000),
    (40000, 20000),
    (1000, -32768),
    (0, 32767),
    (60000, 32767),
    (8192, 0),
    (65535, -1),
    (30000, -30000),
    (16384, 0),
    (12000, 12345),
    (50000, 20000),
    (10000, -20000),
    (32768, 0),
    (3000, 5000),
    (65535, 32767),
)

ROLLOFF_SMOOTH_CURVE = tuple((16384 + 2048 * segment, 2048) for segment in range(16))

ROLLOFF_CURVES = (ROLLOFF_TEST_CURVE, ROLLOFF_SMOOTH_CURVE)


def curve_words(curve):
    return [(base & 0xFFFF) | (slope & 0xFFFF) << 16 for base, slope in curve]


# Roll-off stimulus: one full-scale tone on a depth where the test curve's gain
# is clamped near 4, turned so that both components of the depth sample clip

ROLLOFF_TONES = ((180, 45.0), (240, 225.0))
ROLLOFF_AMPLITUDE = 2000.0
ROLLOFF_NOISE = 4.0


def noisy_tone(position, start, noise):
    samples = []
    for n in range(POINTS):
        angle = 2.0 * math.pi * position * n / POINTS + start
        samples.append((clamp12(quantize(ROLLOFF_AMPLITUDE * math.cos(angle) + noise[n][0])),
                        clamp12(quantize(ROLLOFF_AMPLITUDE * math.sin(angle) + noise[n][1]))))
    return to_beats(samples)


def rolloff_alines(tables, seed=501):
    """A-lines for settings set 0, where depth d holds bin d."""
    source = Source(seed)
    alines = []
    for depth, target in ROLLOFF_TONES:
        noise = [(source.gauss(ROLLOFF_NOISE), source.gauss(ROLLOFF_NOISE)) for _ in range(POINTS)]

        # Measure the angle that the tone takes through the data path, then turn it
        beats = coypu_model.run_aline(*noisy_tone(depth, 0.0, noise), tables)
        sample = beats[depth >> 2][depth & 3]
        start = math.radians(target) - math.atan2(sample[1], sample[0])
        alines.append(noisy_tone(depth, start, noise))
    return alines
