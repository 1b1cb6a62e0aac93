# =============================================================================
# halfband.py -- bit-exact model of the half-band interpolator
# =============================================================================

PAIRS = 32
HISTORY = 2 * PAIRS
CHANNELS = 8
COEFFICIENT_WORDS = PAIRS + 1
SAMPLE_BITS = 24
COEFFICIENT_BITS = 18
FRACTION_BITS = 16
ROUNDING = 1 << (FRACTION_BITS - 1)
OUTPUT_LIMIT = (1 << SAMPLE_BITS) - 1
ACCUMULATOR_BITS = 48


def coefficient(word):
    """Signed value of bits [17:0] of a coefficient word."""
    value = word & ((1 << COEFFICIENT_BITS) - 1)
    if value >> (COEFFICIENT_BITS - 1):
        value -= 1 << COEFFICIENT_BITS
    return value


def round_and_saturate(accumulator):
    """saturate_to_s25((acc + 2^15) >>> 16), limit +/-(2^24 - 1)."""
    bound = 1 << (ACCUMULATOR_BITS - 1)
    assert -bound <= accumulator + ROUNDING < bound
    value = (accumulator + ROUNDING) >> FRACTION_BITS
    return max(-OUTPUT_LIMIT, min(OUTPUT_LIMIT, value))


class HalfBand:
    """Eight-channel half-band interpolator by two.

    coeff_words holds the 33 words of one coefficient page: g_0 to g_31,
    then the centre coefficient. Each call of frame() takes the eight s24
    samples x[n] of one frame and returns y[2n] and y[2n+1] of every
    channel. The history starts at zero, as after the clear.
    """

    def __init__(self, coeff_words):
        self.load(coeff_words)
        self.history = [[0] * HISTORY for _ in range(CHANNELS)]

    def load(self, coeff_words):
        assert len(coeff_words) == COEFFICIENT_WORDS
        self.pairs = [coefficient(word) for word in coeff_words[:PAIRS]]
        self.centre = coefficient(coeff_words[PAIRS])

    def frame(self, samples8, coefficients_valid=True):
        """Returns (y_even8, y_odd8). With coefficients_valid False both are 0."""
        assert len(samples8) == CHANNELS
        y_even = []
        y_odd = []
        for channel, sample in enumerate(samples8):
            assert -(1 << (SAMPLE_BITS - 1)) <= sample < (1 << (SAMPLE_BITS - 1))

            # history[k] = x[n - k]
            history = self.history[channel]
            history.insert(0, sample)
            history.pop()

            even = 0
            for j, g in enumerate(self.pairs):
                even += g * (history[j] + history[HISTORY - 1 - j])
            odd = self.centre * history[PAIRS - 1]

            if coefficients_valid:
                y_even.append(round_and_saturate(even))
                y_odd.append(round_and_saturate(odd))
            else:
                y_even.append(0)
                y_odd.append(0)
        return y_even, y_odd
