# =============================================================================
# farrow.py -- bit-exact model of the cubic Lagrange interpolator
# =============================================================================

CHANNELS = 8
PHASES = 44
SAMPLE_LIMIT = (1 << 24) - 1

# Output saturation limit L: 240 duty steps, 1.875 FS
OUTPUT_LIMIT = 15 << 20

# Horner constants: 132 = 3 x 44, 1936 = 44^2, 511104 = 6 x 44^3
SECOND_SCALE = 132
FIRST_SCALE = 1936
DIVISOR = 511104

# Division by 511104: H0 x R / 2^44 with R = 34419973 in ten signed digits,
# each term H0 >>> (36 - digit) on a grid of 2^-8 output units
RECIPROCAL = 34419973
RECIPROCAL_DIGITS = ((1, 25), (1, 20), (-1, 18), (1, 16), (1, 14),
                     (-1, 12), (1, 10), (1, 8), (1, 2), (1, 0))
TERM_SHIFT = 36
GRID_BITS = 8

# Word widths (signed), checked on every output
WIDTHS = {"e": 26, "C3": 28, "T": 27, "M": 29, "H2": 35, "H1": 40, "H0": 45, "S": 35}


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def coefficients(window):
    """(C3, T, M) = (6 c3, 2 c2, 6 c1) of z = p1 + c1 mu + c2 mu^2 + c3 mu^3."""
    p0, p1, p2, p3 = window
    e0 = p2 - p0
    e1 = p2 - p1
    e2 = p2 - p3
    c3 = e0 - e2 - 3 * e1
    t = 2 * e1 - e0
    m = 2 * e0 + 3 * e1 + e2
    for value in (e0, e1, e2):
        assert fits(value, WIDTHS["e"])
    assert fits(c3, WIDTHS["C3"]) and fits(t, WIDTHS["T"]) and fits(m, WIDTHS["M"])
    return c3, t, m


def interpolate(window, k):
    """Saturated output z of window (y[q-3], y[q-2], y[q-1], y[q]) at mu = k/44."""
    assert 0 <= k < PHASES
    for sample in window:
        assert abs(sample) <= SAMPLE_LIMIT
    c3, t, m = coefficients(window)

    # Horner in k, with the powers of 44 folded into the constants
    h2 = c3 * k + SECOND_SCALE * t
    h1 = h2 * k + FIRST_SCALE * m
    h0 = h1 * k
    assert fits(h2, WIDTHS["H2"]) and fits(h1, WIDTHS["H1"]) and fits(h0, WIDTHS["H0"])

    # z = p1 + H0 / 511104, rounded
    total = scaled_sum(h0, window[1])
    assert fits(total, WIDTHS["S"])
    z = total >> GRID_BITS
    return max(-OUTPUT_LIMIT, min(OUTPUT_LIMIT, z))


def scaled_sum(h0, p1):
    """S = sum of sign x (H0 >>> (36 - digit)) + p1 2^8 + 2^7, so that z' = S >>> 8."""
    total = sum(sign * (h0 >> (TERM_SHIFT - digit)) for sign, digit in RECIPROCAL_DIGITS)
    return total + (p1 << GRID_BITS) + (1 << (GRID_BITS - 1))


class Farrow:
    """Windows of the eight channels and the interpolation of section 5.3.

    push() takes a sample into a channel's window. hold() and push_held()
    model the holding registers: hold() stores a half-band output by phase,
    and push_held(phase) pushes the held sample of that phase into every
    window, as at the push points of section 3. Everything starts at zero,
    as after a core reset.
    """

    def __init__(self):
        self.window = [[0, 0, 0, 0] for _ in range(CHANNELS)]
        self.held = [[0, 0] for _ in range(CHANNELS)]

    def push(self, chan, y):
        assert abs(y) <= SAMPLE_LIMIT
        self.window[chan] = self.window[chan][1:] + [y]

    def hold(self, chan, phase, y):
        assert abs(y) <= SAMPLE_LIMIT
        self.held[chan][phase] = y

    def push_held(self, phase):
        for chan in range(CHANNELS):
            self.push(chan, self.held[chan][phase])

    def output(self, chan, k):
        """Output of sub-frame phase k: between y[q-2] and y[q-1] at mu = k/44."""
        return interpolate(self.window[chan], k)
