#!/usr/bin/env python3
# Reference model self-checks

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coypu_model as m
import stimulus as s
from imbalance import image_ratio, ideal_coefficients

# Largest error against a float transform, in output LSB per component
LANE_TOLERANCE = 3.0
TRANSFORM_TOLERANCE = 4.0
RMS_TOLERANCE = 1.5

# Pins to pins, in core cycles
LATENCY = 302

TABLES = s.default_tables()


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def complex_array(values):
    return np.array([v[0] + 1j * v[1] for v in values])


def random_block(source, count, amplitude):
    return [(source.integer(-amplitude, amplitude), source.integer(-amplitude, amplitude))
            for _ in range(count)]


def idle_pins():
    return (0, 0, (0,) * m.LANES, (0,) * m.LANES)


def aline_pins(aline, holes=(), start_beats=(0,)):
    beats_i, beats_q = aline
    return [(0 if n in holes else 1, 1 if n in start_beats else 0, beats_i[n], beats_q[n])
            for n in range(m.BEATS)]


def output_alines(result):
    found = []
    for t, (valid, start, out_i, out_q) in enumerate(result.out):
        if start:
            found.append((t, []))
        if valid:
            found[-1][1].append([(out_i[l], out_q[l]) for l in range(m.LANES)])
        else:
            check(out_i == (0,) * m.LANES and out_q == (0,) * m.LANES, "data not zero at cycle %d" % t)
    return found


# Saturation

def test_saturation():
    check(m.neg16(-32768) == 32767, "neg16(-32768) = %d" % m.neg16(-32768))
    check(m.neg16(32767) == -32767, "neg16(32767)")
    check(m.neg16(0) == 0, "neg16(0)")
    check(m.minus_j((-32768, 5)) == (5, 32767), "-j rotation of -32768")
    check(m.minus_j((100, -200)) == (-200, -100), "-j rotation")
    check(m.sat(2048, 12) == 2047 and m.sat(-2049, 12) == -2048, "sat12")

    # Saturate the accumulator at both rails
    iq = m.IqCorrection(acc_g=(1 << 21) - 10, acc_p=-(1 << 21) + 10)
    iq.s_g = -100
    iq.s_p = 100
    iq.clock(m.IDLE_BEAT, 1)
    check(iq.acc_g == (1 << 21) - 1, "acc_g upper rail %d" % iq.acc_g)
    check(iq.acc_p == -(1 << 21), "acc_p lower rail %d" % iq.acc_p)


# Complex multiply rounding

def test_cmul_rounding():
    one = (16384, 0)
    for a in ((-32768, -32768), (32767, -32768), (1, -1), (0, 0)):
        check(m.cmul(a, one) == a, "identity %r" % (a,))

    # Round half up, at the product's half LSB
    half = (8192, 0)
    for x, expected in ((1, 1), (-1, 0), (3, 2), (-3, -1), (2, 1), (-2, -1)):
        check(m.cmul((x, 0), half) == (expected, 0), "half of %d gave %r" % (x, m.cmul((x, 0), half)))
    check(m.cmul((8191, 0), (1, 0)) == (0, 0), "just below +0.5 LSB")
    check(m.cmul((-8193, 0), (1, 0)) == (-1, 0), "just below -0.5 LSB")

    # Saturate the rotated full-scale corner
    check(m.cmul((-32768, -32768), (0, 16384)) == (32767, -32768), "corner times j")
    check(m.cmul((-32768, 32767), (-16384, 0)) == (32767, -32767), "corner times -1")
    check(m.cmul((-32768, -32768), (0, -16384)) == (-32768, 32767), "corner times -j")


# Twiddle tables

def test_twiddles():
    check(m.twiddle(0, 128) == (16384, 0), "W0")
    check(m.twiddle(32, 128) == (0, -16384), "W_128^32")
    check(m.twiddle(64, 128) == (-16384, 0), "W_128^64")
    check(m.twiddle(96, 128) == (0, 16384), "W_128^96")
    for n in (128, 512):
        for k in range(n):
            angle = 2.0 * math.pi * k / n
            for value in (16384.0 * math.cos(angle), -16384.0 * math.sin(angle)):
                distance = abs(value - math.floor(value) - 0.5)
                check(distance > 1e-6, "rounding tie at W_%d^%d" % (n, k))
    for k in range(128):
        check(m.twiddle(k, 128) == m.twiddle(4 * k, 512), "W_128^%d differs from W_512^%d" % (k, 4 * k))


# Lane transform against a float DFT

def test_lane_transform():
    source = s.Source(11)
    worst = 0.0
    for trial in range(20):
        block = random_block(source, m.LANE_POINTS, 16000 if trial % 2 else 32767)
        result = m.lane_transform(block)
        got = np.zeros(m.LANE_POINTS, complex)
        for c in range(m.LANE_POINTS):
            got[m.bitrev7(c)] = result[c][0] + 1j * result[c][1]
        error = got - np.fft.fft(complex_array(block)) / m.LANE_POINTS
        worst = max(worst, np.max(np.abs(error.real)), np.max(np.abs(error.imag)))
    print("  lane transform: largest error %.3f LSB (limit %.1f)" % (worst, LANE_TOLERANCE))
    check(worst <= LANE_TOLERANCE, "lane transform error %.3f LSB" % worst)


def test_transform():
    source = s.Source(12)
    worst = 0.0
    worst_rms = 0.0
    for trial in range(10):
        samples = random_block(source, m.POINTS, 32767 if trial % 3 == 0 else 12000)
        z = [[samples[4 * n + k] for k in range(m.LANES)] for n in range(m.BEATS)]
        error = (complex_array(m.natural_order(m.fft512(z)))
                 - np.fft.fft(complex_array(samples)) / m.POINTS)
        worst = max(worst, np.max(np.abs(error.real)), np.max(np.abs(error.imag)))
        worst_rms = max(worst_rms, float(np.sqrt(np.mean(np.abs(error) ** 2))))
    print("  transform: largest error %.3f LSB (limit %.1f), rms %.3f (limit %.1f)"
          % (worst, TRANSFORM_TOLERANCE, worst_rms, RMS_TOLERANCE))
    check(worst <= TRANSFORM_TOLERANCE, "transform error %.3f LSB" % worst)
    check(worst_rms <= RMS_TOLERANCE, "transform rms error %.3f LSB" % worst_rms)

    # Place a tone exactly on every lane exchange output
    for b in (0, 1, 127, 128, 200, 300, 383, 384, 511):
        samples = [(m.sat(math.floor(16000 * math.cos(2 * math.pi * b * n / 512) + 0.5), 16),
                    m.sat(math.floor(16000 * math.sin(2 * math.pi * b * n / 512) + 0.5), 16))
                   for n in range(m.POINTS)]
        z = [[samples[4 * n + k] for k in range(m.LANES)] for n in range(m.BEATS)]
        spectrum = complex_array(m.natural_order(m.fft512(z)))
        peak = int(np.argmax(np.abs(spectrum)))
        check(peak == b, "tone at bin %d peaks at %d" % (b, peak))
        check(abs(abs(spectrum[b]) - 16000) < 4, "tone at bin %d has magnitude %.1f" % (b, abs(spectrum[b])))


# Unwrap order

def test_unwrap_order():
    positions = [[(m.bitrev7(c) + 128 * lane, 0) for lane in range(m.LANES)] for c in range(m.LANE_POINTS)]
    for fold in (0, 1, 2, 3, 4, 5, 100, 127, 128, 255, 256, 383, 508, 509, 510, 511):
        depth = m.unwrap(positions, fold)
        for j in range(m.BEATS):
            for l in range(m.LANES):
                expected = (4 * j + l + fold) % m.POINTS
                check(depth[j][l][0] == expected,
                      "fold %d beat %d lane %d holds bin %d, not %d" % (fold, j, l, depth[j][l][0], expected))

    # Give every bank one write per cycle and every group one word per bank
    for c in range(m.LANE_POINTS):
        k = m.bitrev7(c)
        check(sorted((k + lane) % 4 for lane in range(m.LANES)) == [0, 1, 2, 3], "write bank clash at %d" % c)


# Window and correction arithmetic

def test_window_and_correction():
    table = [0] * 256
    table[5] = 32768 | (65535 << 16) | (1 << 32) | (16384 << 48)
    y_i = [[0] * 4 for _ in range(m.BEATS)]
    y_q = [[0] * 4 for _ in range(m.BEATS)]
    y_i[5] = [-2048, 2047, -1, 2047]
    y_q[5] = [2047, -2048, 1, -2048]
    z = m.window(y_i, y_q, 0, table)
    check(z[5] == [(-32768, 32752), (32767, -32768), (-1, 0), (16376, -16384)], "window corners %r" % (z[5],))

    check(m.iq_correct_sample(2047, 2047, 511, 511) == (2047, 2047), "correction saturates high")
    check(m.iq_correct_sample(-2048, 2047, 511, -512) == (-2048, 2047), "correction saturates mixed")
    check(m.iq_correct_sample(1000, -600, -100, 40) == (1000 + ((1000 * -100 + -600 * 40) >> 12),
                                                       -600 + ((1000 * 40 + 600 * -100) >> 12)),
          "correction formula")
    check(m.error_products(-1, 17) == (1 - 1, -1), "error products floor")
    check(m.error_products(2047, -2048) == (127 * 127 - 128 * 128, 127 * -128), "error products range")


# Calibration loop delay and step

def test_loop_delay_and_step():
    source = s.Source(21)
    base_i = [tuple(source.integer(-1500, 1500) for _ in range(4)) for _ in range(m.BEATS)]
    base_q = [tuple(source.integer(-1500, 1500) for _ in range(4)) for _ in range(m.BEATS)]
    changed = 40
    other_i = list(base_i)
    other_i[changed] = (2047,) * 4
    settings = {"enable": 1, "cal_enable": 1}
    first = m.run_stream(aline_pins((base_i, base_q)), TABLES, settings)
    second = m.run_stream(aline_pins((other_i, base_q)), TABLES, settings)
    y_first = first.alines[0]["i"]
    y_second = second.alines[0]["i"]
    differing = [n for n in range(m.BEATS) if y_first[n] != y_second[n]]
    check(differing[0] == changed, "changed sample at %d" % differing[0])
    check(differing[1] == changed + 4, "first corrected sample to see it is %d beats later" % (differing[1] - changed))

    # Step by exactly the four-lane sum of one sample
    pins = [idle_pins()] * 10
    pins[2] = (1, 1, (1000, -300, 0, 64), (200, 50, -700, 0))
    pins += [(0, 0, (0,) * 4, (0,) * 4)] * 130
    result = m.run_stream(pins, TABLES, settings)
    expected_g = -sum(m.error_products(a, b)[0] for a, b in zip(pins[2][2], pins[2][3]))
    expected_p = -sum(m.error_products(a, b)[1] for a, b in zip(pins[2][2], pins[2][3]))
    changes = [t for t in range(1, len(result.acc)) if result.acc[t] != result.acc[t - 1]]
    check(changes == [2 + 6], "coefficient changed in cycles %r, expected [8]" % changes)
    check(result.acc[8] == (expected_g, expected_p), "step %r, expected %r" % (result.acc[8], (expected_g, expected_p)))


def calibration_residuals(step_sign):
    stream = s.calibration_stream()
    result = m.run_stream(stream, TABLES, {"enable": 1, "cal_enable": 1}, step_sign=step_sign)
    ratios = []
    for aline in result.alines:
        g, p = (m.coefficient(value) for value in result.acc[aline["start"] + m.IQ_OFFSET])
        ratios.append(image_ratio(s.CAL_I_GAIN, s.CAL_PHASE_DEG, g, p))
    g, p = (m.coefficient(value) for value in result.acc[-1])
    ratios.append(image_ratio(s.CAL_I_GAIN, s.CAL_PHASE_DEG, g, p))
    return ratios, g, p


def test_calibration_converges():
    ratios, g, p = calibration_residuals(-1)
    ideal_g, ideal_p = ideal_coefficients(s.CAL_I_GAIN, s.CAL_PHASE_DEG)
    print("  converging loop: g %d, p %d (ideal %.1f, %.1f), image %.1f dB at start, %.1f dB at end"
          % (g, p, ideal_g * 4096, ideal_p * 4096, 20 * math.log10(ratios[0]), 20 * math.log10(ratios[-1])))
    check(abs(g - ideal_g * 4096) <= 8, "g = %d, far from %.1f" % (g, ideal_g * 4096))
    check(abs(p - ideal_p * 4096) <= 8, "p = %d, far from %.1f" % (p, ideal_p * 4096))
    check(20 * math.log10(ratios[-1]) < -40.0, "residual image %.1f dB" % (20 * math.log10(ratios[-1])))
    check(max(ratios[12:]) < ratios[0] / 10, "residual not settled in the second half")


def test_calibration_wrong_sign_diverges():
    ratios, g, p = calibration_residuals(+1)
    print("  adding the sum: g %d, p %d, image %.1f dB at start, %.1f dB at end"
          % (g, p, 20 * math.log10(ratios[0]), 20 * math.log10(ratios[-1])))
    check(ratios[-1] > 2 * ratios[0], "residual did not grow with the wrong sign")
    check(g in (511, -512) or p in (511, -512), "no coefficient ran to its rail")


# Framing and latency

def test_stream_framing():
    alines = s.test_alines()
    for gap in (0, 1, 20, 64, 127, 128, 129, 160):
        pins = [idle_pins()] * 3 + aline_pins(alines[0]) + [idle_pins()] * gap + aline_pins(alines[1])
        result = m.run_stream(pins, TABLES, {"enable": 1, "fold": 100})
        found = output_alines(result)
        check([t for t, _ in found] == [3 + LATENCY, 3 + 128 + gap + LATENCY], "output starts with gap %d" % gap)
        for index, (t, beats) in enumerate(found):
            check(len(beats) == m.BEATS, "gap %d A-line %d has %d beats" % (gap, index, len(beats)))
            check(beats == m.run_aline(*alines[index], TABLES, fold=100), "gap %d A-line %d differs" % (gap, index))

    # Take holes as zero, whatever the pins carry
    pins = aline_pins(alines[6], holes=s.HOLE_BEATS)
    result = m.run_stream(pins, TABLES)
    found = output_alines(result)
    check(len(found) == 1 and len(found[0][1]) == m.BEATS, "holes changed the output framing")
    check(found[0][1] == m.run_aline(*alines[7], TABLES), "holes not taken as zero")
    check(result.stats["hole_count"] == 4 and result.stats["hole"] == 1, "hole count %r" % result.stats)

    # Ignore a misplaced start and a stray beat
    pins = [(1, 0, (7,) * 4, (7,) * 4)] + aline_pins(alines[0], start_beats=(0, 50))
    result = m.run_stream(pins, TABLES)
    found = output_alines(result)
    check(len(found) == 1 and found[0][0] == 1 + LATENCY, "misplaced start restarted the A-line")
    check(found[0][1] == m.run_aline(*alines[0], TABLES), "misplaced start changed the data")
    check(result.stats["start_count"] == 1 and result.stats["stray_beat"] == 1, "error flags %r" % result.stats)

    # Honour a start without valid
    pins = aline_pins(alines[0], holes=(0,))
    result = m.run_stream(pins, TABLES)
    check(output_alines(result)[0][1] == m.run_aline(*alines[0], TABLES, holes=(0,)), "start with a hole")

    # Ignore every beat while disabled
    result = m.run_stream(aline_pins(alines[0]), TABLES, {"enable": 0})
    check(not output_alines(result) and result.stats["stray_beat"] == 0, "disabled block produced output")

    # Take settings at the accepted start only
    pins = aline_pins(alines[0]) + aline_pins(alines[1])
    result = m.run_stream(pins, TABLES, events={60: {"fold": 100, "win_page": 1}})
    found = output_alines(result)
    check(found[0][1] == m.run_aline(*alines[0], TABLES), "setting changed an A-line in flight")
    check(found[1][1] == m.run_aline(*alines[1], TABLES, win_page=1, fold=100), "setting not taken at the next start")


# Roll-off

def test_rolloff():
    curve = [(16384 + 1000 * s_) | ((-320 * (s_ % 3)) & 0xFFFF) << 16 for s_ in range(16)]
    curve[15] = 65500 | (4000 << 16)
    check(m.rolloff_gain(curve, 0) == 16384, "gain at depth 0")
    check(m.rolloff_gain(curve, 32 + 31) == 17384 + ((-320 * 31) >> 5), "interpolated gain")
    check(m.rolloff_gain(curve, 511) == 65535, "gain clamps at 65535")
    beats = [[(32767, -32768)] * 4 for _ in range(m.BEATS)]
    scaled = m.rolloff(beats, curve, 1)
    check(scaled[0][0] == (32767, -32768) and scaled[127][3] == (32767, -32768), "roll-off saturation")
    small = [[(100, -100)] * 4 for _ in range(m.BEATS)]
    check(m.rolloff(small, curve, 1)[8][0] == ((100 * 17384 + 8192) >> 14, (-100 * 17384 + 8192) >> 14), "roll-off rounding")
    check(m.rolloff(small, curve, 0) == small, "roll-off applied with tag[11] = 0")

    # Keep the base revision free of roll-off
    pins = aline_pins(s.test_alines()[0])
    base = output_alines(m.run_stream(pins, TABLES, {"rolloff_enable": 1}, curve=curve))
    final = output_alines(m.run_stream(pins, TABLES, {"rolloff_enable": 1}, revision="final", curve=curve))
    check(base[0][1] == m.run_aline(*s.test_alines()[0], TABLES), "base revision applied roll-off")
    check(final[0][1] == m.run_aline(*s.test_alines()[0], TABLES, rolloff_enable=1, curve=curve), "final revision roll-off")


def test_rolloff_curve_edges():
    curve = [0] * 16
    curve[0] = 16384
    curve[1] = 1000 | (-32768 & 0xFFFF) << 16
    curve[2] = 40000 | (-3 & 0xFFFF) << 16
    curve[3] = 8192
    check(m.rolloff_gain(curve, 32) == 1000 and m.rolloff_gain(curve, 33) == 0, "gain clamps at 0")
    check(m.rolloff_gain(curve, 64) == 40000, "BASE read as signed")
    check(m.rolloff_gain(curve, 65) == 39999 and m.rolloff_gain(curve, 95) == 39997,
          "slope product not rounded towards minus infinity")

    # Unity passes every value, half gain rounds halves up
    values = [(-32768, 32767), (-1, 1), (0, -12345), (32767, -32768)]
    beats = [[values[(j + l) % 4] for l in range(m.LANES)] for j in range(m.BEATS)]
    scaled = m.rolloff(beats, curve, 1)
    check(scaled[:8] == beats[:8], "unity gain changed a sample")
    odd = [[(3, -3)] * m.LANES for _ in range(m.BEATS)]
    check(m.rolloff(odd, curve, 1)[24][0] == (2, -1), "half rounded other than up")


# Tables

def test_tables():
    for page in range(2):
        for n in range(m.BEATS):
            word = TABLES["window"][128 * page + n]
            for k in range(4):
                check(0 <= (word >> (16 * k)) & 0xFFFF <= 32768, "window word %d" % (128 * page + n))
    for memory in range(2):
        for word in TABLES["phase"][memory]:
            for h in range(2):
                re = m.signed(word >> (32 * h), 16)
                im = m.signed(word >> (32 * h + 16), 16)
                check(abs(math.hypot(re, im) - 16384) < 1.5, "phase coefficient magnitude %d %d" % (re, im))


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        print("RUN  %s" % name)
        try:
            test()
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
        else:
            print("PASS %s" % name)
    print("%d of %d checks passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
