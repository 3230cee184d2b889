# Coypu-DEMOD test stimulus

import math
import random

from coypu_model import BEATS, LANES, POINTS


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
