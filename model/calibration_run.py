#!/usr/bin/env python3
# Calibration loop run record

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coypu_model as m
import stimulus as s
from imbalance import gain_and_phase_error, ideal_coefficients, image_ratio

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RECORD = os.path.join(ROOT, "runs", "calibration_model.rst")
LOOP_REGISTERS = 4
ACC_SCALE = float(1 << 24)


def stability_limit(registers):
    """Largest K for which acc[n+1] = acc[n] - K acc[n+1-registers] is stable."""
    return 2.0 * math.sin(math.pi / (2 * (2 * registers - 1)))


def largest_root(gain, registers):
    coefficients = [1.0, -1.0] + [0.0] * (registers - 2) + [gain]
    return max(abs(root) for root in np.roots(coefficients))


def loop_gains(energy):
    """Loop gains of g and p for a four-lane sum of e_i^2 + e_q^2."""
    return 2.0 * energy / ACC_SCALE, energy / ACC_SCALE


def measured_image_db(beats, tone_bin):
    # Compare the main lobes of the tone and its mirror, depth equals bin at fold 0
    spectrum = np.zeros(m.POINTS, complex)
    for j in range(m.BEATS):
        for l in range(m.LANES):
            spectrum[4 * j + l] = beats[j][l][0] + 1j * beats[j][l][1]
    power = np.abs(spectrum) ** 2
    centre = int(round(tone_bin))
    wanted = sum(power[(centre + k) % m.POINTS] for k in range(-3, 4))
    image = sum(power[(-centre + k) % m.POINTS] for k in range(-3, 4))
    return 10.0 * math.log10(image / wanted)


def settle_cycles(history, start, final):
    # Find the first cycle after which the error stays below 1/e of its start value
    limit = abs(final - start) / math.e
    last_outside = 0
    for t, value in enumerate(history):
        if abs(value - final) > limit:
            last_outside = t
    return last_outside + 1


def main():
    print("building the calibration stream")
    tables = s.default_tables()
    stream = s.calibration_stream()

    print("running %d cycles through the model" % len(stream))
    result = m.run_stream(stream, tables, {"enable": 1, "cal_enable": 1})
    outputs = []
    for t, (valid, start, out_i, out_q) in enumerate(result.out):
        if start:
            outputs.append([])
        if valid:
            outputs[-1].append([(out_i[l], out_q[l]) for l in range(m.LANES)])

    print("computing residual imbalance per A-line")
    rows = []
    tone_bin = s.CAL_TONES[0][0]
    for index, aline in enumerate(result.alines):
        if index % 2 and index != len(result.alines) - 1:
            continue
        acc_g, acc_p = result.acc[aline["start"] + m.IQ_OFFSET]
        g = m.coefficient(acc_g)
        p = m.coefficient(acc_p)
        gain_db, skew = gain_and_phase_error(s.CAL_I_GAIN, s.CAL_PHASE_DEG, g, p)
        rows.append((index, aline["start"], g, p, gain_db, skew,
                     20.0 * math.log10(image_ratio(s.CAL_I_GAIN, s.CAL_PHASE_DEG, g, p)),
                     measured_image_db(outputs[index], tone_bin)))

    final_g = m.coefficient(result.acc[-1][0])
    final_p = m.coefficient(result.acc[-1][1])
    ideal_g, ideal_p = ideal_coefficients(s.CAL_I_GAIN, s.CAL_PHASE_DEG)
    final_gain_db, final_skew = gain_and_phase_error(s.CAL_I_GAIN, s.CAL_PHASE_DEG, final_g, final_p)
    final_image = 20.0 * math.log10(image_ratio(s.CAL_I_GAIN, s.CAL_PHASE_DEG, final_g, final_p))
    start_image = 20.0 * math.log10(image_ratio(s.CAL_I_GAIN, s.CAL_PHASE_DEG, 0, 0))

    print("computing loop gain and stability margin")
    energies = []
    for aline in result.alines:
        for n in range(m.BEATS):
            energies.append(sum((aline["i"][n][k] >> 4) ** 2 + (aline["q"][n][k] >> 4) ** 2
                                for k in range(m.LANES)))
    stream_gain_g, stream_gain_p = loop_gains(sum(energies) / len(energies))
    tone_gain_g, tone_gain_p = loop_gains(4 * (2047 >> 4) ** 2)
    peak_gain_g, peak_gain_p = loop_gains(4 * 2 * 128 ** 2)
    limit = stability_limit(LOOP_REGISTERS)
    root_below = largest_root(0.99 * limit, LOOP_REGISTERS)
    root_above = largest_root(1.01 * limit, LOOP_REGISTERS)
    margin = limit / peak_gain_g
    settle_g = settle_cycles([a for a, _ in result.acc], 0, ideal_g * ACC_SCALE)
    settle_p = settle_cycles([b for _, b in result.acc], 0, ideal_p * ACC_SCALE)

    print("final g %d, p %d, image %.1f dB, margin %.1f" % (final_g, final_p, final_image, margin))
    write_record(rows, final_g, final_p, ideal_g, ideal_p, final_gain_db, final_skew, final_image,
                 start_image, stream_gain_g, stream_gain_p, tone_gain_g, tone_gain_p, peak_gain_g,
                 limit, root_below, root_above, margin, settle_g, settle_p, len(stream))
    print("wrote %s" % os.path.relpath(RECORD, ROOT))
    return 0


def simple_table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    table = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        table.append("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
    table.append(rule)
    return table


def write_record(rows, final_g, final_p, ideal_g, ideal_p, final_gain_db, final_skew, final_image,
                 start_image, stream_gain_g, stream_gain_p, tone_gain_g, tone_gain_p, peak_gain_g,
                 limit, root_below, root_above, margin, settle_g, settle_p, cycles):
    lines = []
    add = lines.append
    add("Calibration loop in the reference model")
    add("=======================================")
    add("")
    add("This record is generated by ``model/calibration_run.py`` from the reference model.")
    add("Regenerate it with::")
    add("")
    add("    python3 model/calibration_run.py")
    add("")
    add("Stimulus and setup")
    add("------------------")
    add("")
    add("The stream is the testbench's calibration stream (``tests/cases/cal_stream.hex``):")
    add("%d A-lines in %d cycles, two reflector tones (bins %.1f and %.1f, amplitudes %d and %d LSB)"
        % (s.CAL_ALINES, cycles, s.CAL_TONES[0][0], s.CAL_TONES[1][0], s.CAL_TONES[0][1], s.CAL_TONES[1][1]))
    add("with Gaussian noise of %.0f LSB rms. The I path has a gain of %.2f against 1.00 on Q, and Q leads"
        % (s.CAL_NOISE, s.CAL_I_GAIN))
    add("by a quadrature error of %.1f degrees. The A-lines run back to back except for one gap of %d cycles,"
        % (s.CAL_PHASE_DEG, s.CAL_GAP_CYCLES))
    add("and four beats are holes (one of them a start with ``in_valid`` low). ``CTRL`` is ``ENABLE`` and")
    add("``CAL_ENABLE`` with settings set 0, and both accumulators start at 0.")
    add("")
    add("The loop is simulated cycle by cycle with its four registers (coefficient, corrected sample,")
    add("error products, four-lane sum), so a corrected sample changes the coefficient of the sample four")
    add("cycles later. Each cycle the accumulators take ``acc <= sat22(acc - S)``, which is a step of")
    add("2^-24 of the coefficient per unit of the four-lane sum.")
    add("")
    add("Convergence")
    add("-----------")
    add("")
    add("g and p are the applied coefficients (LSB = 1/4096) at the first beat of each A-line. The gain and")
    add("phase columns are the residual I/Q imbalance that these coefficients leave on the stimulus. The")
    add("image column is the same residual as the image-to-tone amplitude ratio, and the measured column")
    add("compares the main lobes of the first tone and its mirror in the A-line's model output, which the")
    add("noise floor limits to about -60 dB.")
    add("")
    header = ("A-line", "cycle", "g", "p", "gain (dB)", "phase (deg)", "image (dB)", "measured (dB)")
    body = [("%d" % index, "%d" % start, "%d" % g, "%d" % p, "%.3f" % gain_db, "%.3f" % skew,
             "%.1f" % image_db, "%.1f" % measured_db)
            for index, start, g, p, gain_db, skew, image_db, measured_db in rows]
    lines.extend(simple_table(header, body))
    add("")
    add("After the stream the registers read as below. The ideal values cancel the image exactly and")
    add("are not reachable with 10-bit coefficients and a noisy error signal.")
    add("")
    start_gain_db, start_skew = gain_and_phase_error(s.CAL_I_GAIN, s.CAL_PHASE_DEG, 0, 0)
    lines.extend(simple_table(
        ("quantity", "after the stream", "ideal", "at g = p = 0"),
        [("CAL_G", "0x%08x (%d)" % (final_g & 0xFFFFFFFF, final_g), "%.1f" % (ideal_g * 4096), "0"),
         ("CAL_P", "0x%08x (%d)" % (final_p & 0xFFFFFFFF, final_p), "%.1f" % (ideal_p * 4096), "0"),
         ("gain error (dB)", "%.3f" % final_gain_db, "0", "%.3f" % start_gain_db),
         ("phase error (deg)", "%.3f" % final_skew, "0", "%.3f" % start_skew),
         ("image (dB)", "%.1f" % final_image, "none", "%.1f" % start_image)]))
    add("")
    add("The final values are g = %d and p = %d. The error of g stays below 1/e of its start from cycle %d"
        % (final_g, final_p, settle_g))
    add("on and that of p from cycle %d." % settle_p)
    add("")
    add("Loop gain and stability")
    add("-----------------------")
    add("")
    add("For small errors the coefficient obeys ``acc[n+1] = acc[n] - K acc[n-3]``, since the sample")
    add("corrected with ``acc[n-3]`` reaches the accumulator in cycle n. Its characteristic polynomial is")
    add("``z^4 - z^3 + K``, which is stable for 0 < K < 2 sin(pi/14). The loop gain of g is")
    add("``K = 2 sum(e_i^2 + e_q^2) / 2^24`` over the four lanes, and that of p is half of it.")
    add("")
    lines.extend(simple_table(
        ("case", "K of g", "K of p"),
        [("this stream, mean", "%.5f" % stream_gain_g, "%.5f" % stream_gain_p),
         ("full-scale complex tone", "%.5f" % tone_gain_g, "%.5f" % tone_gain_p),
         ("every lane at (-128, -128), peak", "%.5f" % peak_gain_g, "%.5f" % (peak_gain_g / 2)),
         ("stability limit, four registers", "%.5f" % limit, "%.5f" % limit)]))
    add("")
    add("The largest root has magnitude %.4f at 0.99 of the limit and %.4f at 1.01 of it (numpy roots)."
        % (root_below, root_above))
    add("The peak loop gain leaves a margin of %.1f (%.1f dB) to the limit, so the four-cycle delay does"
        % (margin, 20.0 * math.log10(margin)))
    add("not shape the response and the loop settles as a first-order loop with a time constant of about")
    add("1/K cycles, %d for g and %d for p on this stream, against %d and %d measured above. A fifth"
        % (round(1.0 / stream_gain_g), round(1.0 / stream_gain_p), settle_g, settle_p))
    add("register would lower the limit to %.3f and shift every coefficient update by one cycle, so the"
        % stability_limit(5))
    add("RTL would no longer match the expected output of the calibration stream.")
    add("")
    add("Not covered")
    add("-----------")
    add("")
    add("The run uses one stimulus level and one imbalance. The jitter of g and p around their final")
    add("values comes from the tones' beat products in the error signal and is not averaged further.")
    add("The register-port timing of ``CAL_G`` and ``CAL_P`` writes is not part of this run, and the RTL")
    add("is compared with these figures only through the testbench's calibration case.")

    os.makedirs(os.path.dirname(RECORD), exist_ok=True)
    with open(RECORD, "w") as record:
        record.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
