# Quadrature imbalance figures

import math


def corrected_terms(i_gain, phase_deg, g, p):
    """Corrected I and Q of x_i = a cos t, x_q = sin(t + phi) as A cos t + B sin t and C cos t + D sin t."""
    phi = math.radians(phase_deg)
    g = g / 4096.0
    p = p / 4096.0
    a = i_gain
    return ((1 + g) * a + p * math.sin(phi), p * math.cos(phi),
            (1 - g) * math.sin(phi) + p * a, (1 - g) * math.cos(phi))


def image_ratio(i_gain, phase_deg, g, p):
    """Amplitude of the image over the wanted tone, for coefficients g and p in LSB."""
    a, b, c, d = corrected_terms(i_gain, phase_deg, g, p)
    wanted = math.hypot(a + d, c - b)
    image = math.hypot(a - d, c + b)
    return image / wanted


def gain_and_phase_error(i_gain, phase_deg, g, p):
    """Residual I/Q gain ratio in dB and quadrature error in degrees."""
    a, b, c, d = corrected_terms(i_gain, phase_deg, g, p)
    gain_db = 20.0 * math.log10(math.hypot(a, b) / math.hypot(c, d))
    skew = math.degrees(math.atan2(d, c) - math.atan2(b, a)) - 90.0
    return gain_db, skew


def ideal_coefficients(i_gain, phase_deg):
    """Real g and p that cancel the image exactly."""
    phi = math.radians(phase_deg)
    a = i_gain
    m11 = a + math.cos(phi)
    m12 = math.sin(phi)
    m21 = -math.sin(phi)
    m22 = a + math.cos(phi)
    r1 = math.cos(phi) - a
    r2 = -math.sin(phi)
    det = m11 * m22 - m12 * m21
    return (r1 * m22 - m12 * r2) / det, (m11 * r2 - r1 * m21) / det
