# =============================================================================
# correct.py -- gain, error feedback and dead-time reference model
# =============================================================================

CHANNELS = 8
REMAINDER_BITS = 14
DUTY_LIMIT = 256
HALF_STEPS = 512
MIN_PULSE = 16

# Weights of the last three remainders, newest first: 3 e1 - 3 e2 + e3
# shapes the re-rounding error by (1 - z^-1)^3.
FEEDBACK_WEIGHTS = (3, -3, 1)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def limit_position(position):
    """Clamp to the half-carrier, then apply the minimum pulse."""
    if position < MIN_PULSE:
        return 0
    if position > HALF_STEPS - MIN_PULSE:
        return HALF_STEPS
    return position


class Correct:
    """Correction of the eight channels, holding each channel's last remainders."""

    def __init__(self):
        self.remainders = [[0] * len(FEEDBACK_WEIGHTS) for _ in range(CHANNELS)]

    def feedback(self, chan):
        """Term added to the channel's next product."""
        return sum(weight * remainder
                   for weight, remainder in zip(FEEDBACK_WEIGHTS, self.remainders[chan]))

    def gain(self, chan, duty, recip, mute):
        """Scaled duty y' of one channel, updating its remainders."""
        total = duty * recip + self.feedback(chan)
        newest = total & ((1 << REMAINDER_BITS) - 1)
        self.remainders[chan] = [newest] + self.remainders[chan][:-1]
        scaled = total >> REMAINDER_BITS
        if mute:
            return 0
        return min(max(scaled, -DUTY_LIMIT), DUTY_LIMIT)

    def step(self, chan, duty, recip, mute, index_a, index_b, rising_half, table_a, table_b):
        """Edge positions (pos_a, pos_b) of one channel for one half-carrier."""
        scaled = self.gain(chan, duty, recip, mute)
        duty_a = DUTY_LIMIT + scaled
        duty_b = DUTY_LIMIT - scaled

        # Explicit 0% and 100% codes take no offset
        if abs(scaled) == DUTY_LIMIT:
            if rising_half:
                return duty_a, duty_b
            return HALF_STEPS - duty_a, HALF_STEPS - duty_b

        word_a = table_a[(chan << 5) | index_a]
        word_b = table_b[(chan << 5) | index_b]
        if rising_half:
            position_a = duty_a + signed16(word_a)
            position_b = duty_b + signed16(word_b)
        else:
            position_a = HALF_STEPS - duty_a + signed16(word_a >> 16)
            position_b = HALF_STEPS - duty_b + signed16(word_b >> 16)
        return limit_position(position_a), limit_position(position_b)
