# =============================================================================
# rail.py -- rail CIC, FIR and reciprocal reference model
# =============================================================================

CIC_DECIMATION = 32
CIC_FILL_WORDS = 3
WORD_MASK = 0xFFFF

# From model/rail_design.py: taps 0 to 31; tap 63 - k equals tap k.
FIR_COEFFICIENTS = (
    0, 0, 0, 0, -1, -1, 1, 4,
    3, -6, -17, -10, 23, 53, 23, -74,
    -136, -34, 198, 297, 20, -466, -580, 72,
    1011, 1071, -368, -2226, -2164, 1318, 7000, 11373,
)
FIR_TAPS = 64
FIR_HISTORY = 64
FIR_FILL_WORDS = 64
RAIL_NOMINAL = 16384
RAILS = 4

# From model/rail_design.py: seed for V[14:8] = 32 to 96, 10 fractional bits.
SEED_TABLE = (
    2017, 1956, 1900, 1846, 1796, 1748, 1702, 1659,
    1618, 1579, 1542, 1507, 1473, 1440, 1409, 1380,
    1351, 1324, 1298, 1273, 1248, 1225, 1203, 1181,
    1160, 1140, 1120, 1101, 1083, 1066, 1049, 1032,
    1016, 1001, 986, 971, 957, 943, 930, 917,
    904, 892, 880, 868, 857, 846, 835, 824,
    814, 804, 794, 785, 776, 767, 758, 749,
    741, 732, 724, 716, 709, 701, 694, 686,
    683,
)
RAIL_MIN = 8192
RAIL_MAX = 24576
SEED_FIRST_INDEX = RAIL_MIN >> 8


def fir_tap(tap):
    """Coefficient of tap 0 to 63."""
    if tap < FIR_TAPS // 2:
        return FIR_COEFFICIENTS[tap]
    return FIR_COEFFICIENTS[FIR_TAPS - 1 - tap]


def cic(bits):
    """Words of one rail from its bits after rail reset: list of (word, fill)."""
    integrators = [0, 0, 0]
    delays = [0, 0, 0]
    words = []
    for cycle, bit in enumerate(bits):
        if cycle % CIC_DECIMATION == CIC_DECIMATION - 1:
            value = integrators[2]
            for stage in range(3):
                difference = (value - delays[stage]) & WORD_MASK
                delays[stage] = value
                value = difference
            fill = 1 if len(words) >= CIC_FILL_WORDS else 0
            words.append((value, fill))

        # Each integrator adds the previous one's register
        integrators[2] = (integrators[2] + integrators[1]) & WORD_MASK
        integrators[1] = (integrators[1] + integrators[0]) & WORD_MASK
        integrators[0] = (integrators[0] + bit) & WORD_MASK
    return words


class RailFir:
    """Decimating FIR of the four rails, one call per word taken from the CIC."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.history = [[0] * FIR_HISTORY for _ in range(RAILS)]
        self.write_index = 0
        self.output_due = False
        self.filled = 0
        self.value = [RAIL_NOMINAL] * RAILS
        self.stale = [1] * RAILS

    def timeout(self):
        self.stale = [1] * RAILS

    def word(self, words, fill):
        """Take one word per rail; return the rails whose value was written."""
        if fill:
            self.filled = min(self.filled + 1, FIR_FILL_WORDS)
        else:
            self.filled = 0
            self.stale = [1] * RAILS

        newest = self.write_index
        for r in range(RAILS):
            self.history[r][newest] = words[r]
        self.write_index = (newest + 1) % FIR_HISTORY

        due = self.output_due
        self.output_due = not self.output_due
        if not due or self.filled < FIR_FILL_WORDS:
            return []

        for r in range(RAILS):
            total = 0
            for tap in range(FIR_TAPS):
                total += fir_tap(tap) * self.history[r][(newest - tap) % FIR_HISTORY]
            rounded = (total + (1 << 14)) >> 15
            self.value[r] = min(max(rounded, 0), WORD_MASK)
            self.stale[r] = 0
        return list(range(RAILS))


def recip(rail_value):
    """Reciprocal of a rail word: (recip_value, mute), 1.0 = 16384."""
    mute = 1 if rail_value < RAIL_MIN else 0
    clamped = min(max(rail_value, RAIL_MIN), RAIL_MAX)
    seed = SEED_TABLE[(clamped >> 8) - SEED_FIRST_INDEX]

    # Newton-Raphson step r1 = r0 (2 - V r0); 2 - V r0 is taken as ~(V r0)
    product = (clamped * seed) & ((1 << 25) - 1)
    correction = (~product >> 8) & ((1 << 17) - 1)
    refined = ((seed * correction + (1 << 11)) >> 12) & WORD_MASK
    return refined, mute
