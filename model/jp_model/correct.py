# =============================================================================
# correct.py -- gain, error feedback and dead-time reference model
# =============================================================================

CHANNELS = 8
REMAINDER_BITS = 14
DUTY_LIMIT = 256
HALF_STEPS = 512
MIN_PULSE = 16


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
    """Correction of the eight channels, holding each channel's remainder."""

    def __init__(self):
        self.remainder = [0] * CHANNELS

    def gain(self, chan, duty, recip, mute):
        """Scaled duty y' of one channel, updating its remainder."""
        total = duty * recip + self.remainder[chan]
        self.remainder[chan] = total & ((1 << REMAINDER_BITS) - 1)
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
