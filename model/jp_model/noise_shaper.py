# =============================================================================
# noise_shaper.py -- bit-exact model of the fourth-order noise shaper
# =============================================================================

import numpy as np

CHANNELS = 8

# Formats: input u in 2^-16 duty steps, loop states in 2^-22 duty steps
INPUT_FRACTION = 16
STATE_FRACTION = 22
STATE_LIMIT = (1 << 24) - 1
DIFFERENCE_LIMIT = (1 << 18) - 1
DUTY_LIMIT = 256
ROUNDING = 1 << (INPUT_FRACTION - 1)
CLIP_UPDATES = 64

# Shift-add coefficients as (sign, shift): value = sum of sign * 2^-shift
COEFF_A = (((1, 3), (1, 5)),
           ((1, 3), (1, 4)),
           ((1, 2), (-1, 6)),
           ((1, 2), (1, 4)))
COEFF_C = (((1, 4),), ((1, 3),), ((1, 2),))
COEFF_G = (((1, 9), (-1, 12)),
           ((1, 9), (1, 11)))

# Dead-time index
INDEX_SHIFT = 20
INDEX_LAST = 31


def coefficient_value(terms):
    return sum(sign * 2.0 ** -shift for sign, shift in terms)


def shift_add(terms, x):
    """Sum of sign * (x >>> shift), each term rounded towards minus infinity."""
    total = 0
    for sign, shift in terms:
        total = total + sign * (x >> shift)
    return total


def saturate(x, limit):
    return np.minimum(np.maximum(x, -limit), limit)


def difference_term(terms, d):
    """a_i * d on the 2^-22 grid: d is on the 2^-16 grid, so every term is exact."""
    return shift_add(terms, d << (STATE_FRACTION - INPUT_FRACTION))


def update(states, count, u):
    """One loop update.

    states is (x1, x2, x3, x4) and count the channel's run of clipped
    updates. Works elementwise on numpy int64 arrays or on integers.
    Returns (duty, clip, states, count) after the update.
    """
    x1, x2, x3, x4 = states
    a1, a2, a3, a4 = COEFF_A
    c1, c2, c3 = COEFF_C
    g1, g2 = COEFF_G

    # Quantizer: y = u + x4, rounded to a duty step
    w = u + (x4 >> (STATE_FRACTION - INPUT_FRACTION))
    raw = (w + ROUNDING) >> INPUT_FRACTION
    clip = (raw > DUTY_LIMIT) | (raw < -DUTY_LIMIT)
    duty = saturate(raw, DUTY_LIMIT)

    # Loop error d = u - y on the input grid
    d = saturate(u - duty * (1 << INPUT_FRACTION), DIFFERENCE_LIMIT)

    # Integrators: resonator pairs (x1, x2) and (x3, x4)
    n1 = saturate(x1 + difference_term(a1, d) - shift_add(g1, x2), STATE_LIMIT)
    n2 = saturate(x2 + shift_add(c1, n1) + difference_term(a2, d), STATE_LIMIT)
    n3 = saturate(x3 + shift_add(c2, x2) + difference_term(a3, d) - shift_add(g2, x4),
                  STATE_LIMIT)
    n4 = saturate(x4 + shift_add(c3, n3) + difference_term(a4, d), STATE_LIMIT)

    # Sustained clipping clears the loop
    clear = clip & (count == CLIP_UPDATES - 1)
    keep = np.logical_not(clear)
    new_states = tuple(x * keep for x in (n1, n2, n3, n4))
    new_count = (count + 1) * (clip & keep)
    return duty, clip, new_states, new_count


def dead_time_indices(u):
    """Table indices of legs A and B from the unquantized duties 256 +/- u / 2^16."""
    index_a = (u >> INDEX_SHIFT) + 16
    index_b = np.minimum(((1 << 24) - u) >> INDEX_SHIFT, INDEX_LAST)
    return index_a, index_b


class NoiseShaper:
    """Noise shaper of the eight channels, holding each channel's loop state."""

    def __init__(self):
        self.states = [(0, 0, 0, 0) for _ in range(CHANNELS)]
        self.count = [0] * CHANNELS

    def step(self, chan, z):
        """Updates channel chan with the Farrow output z; returns (duty, index_a, index_b)."""
        assert -(1 << 24) <= z < (1 << 24)
        duty, _, states, count = update(self.states[chan], self.count[chan], z)
        self.states[chan] = tuple(int(x) for x in states)
        self.count[chan] = int(count)
        index_a, index_b = dead_time_indices(z)
        return int(duty), int(index_a), int(index_b)
