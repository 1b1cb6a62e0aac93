#!/usr/bin/env python3
# =============================================================================
# noise_shaper_vectors.py -- stimulus and bit-exact check of jp_noise_shaper
# =============================================================================

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from jp_model.farrow import OUTPUT_LIMIT  # noqa: E402
from jp_model.noise_shaper import NoiseShaper  # noqa: E402

CYCLES = 4000 * 32
FIRST_RELEASE = 10
# The reset starts two cycles after an input of channel 5 and lasts 7 cycles
MID_RESET = (FIRST_RELEASE + 100 * 32 + 22, FIRST_RELEASE + 100 * 32 + 29)
SLOT = 4
CHANNELS = 8
LATENCY = 2
SAMPLE_RATE = 4.224e6
STEP = 1 << 16
TOP = (1 << 24) - 1
BOTTOM = -(1 << 24)
SEED = 11
LAST_RUN = 63


def in_reset(cycle):
    return cycle < FIRST_RELEASE or MID_RESET[0] <= cycle < MID_RESET[1]


def schedule_position(cycle):
    """Cycles since the last reset release, or None in reset."""
    if in_reset(cycle):
        return None
    release = MID_RESET[1] if cycle >= MID_RESET[1] else FIRST_RELEASE
    return cycle - release


def channel_input(chan, update, rng):
    """Input u of update number update of a channel."""
    if chan == 0:
        return rng.randint(-OUTPUT_LIMIT, OUTPUT_LIMIT)
    if chan == 1:
        return round(OUTPUT_LIMIT * math.sin(2 * math.pi * 20e3 * update / SAMPLE_RATE))
    if chan == 2:
        levels = [0, OUTPUT_LIMIT, -OUTPUT_LIMIT, TOP, BOTTOM, 1, -1, 12345678]
        return levels[(update // 150) % len(levels)]
    if chan == 3:
        # Square wave of the s25 extremes near the lower NTF zero: clipping
        # runs of 64 and clears after about 1450 updates
        return TOP if (update // 288) % 2 == 0 else BOTTOM
    if chan == 4:
        return rng.randint(BOTTOM, TOP)
    if chan == 5:
        # Multiples of 2^20 and their neighbours: dead-time index edges
        base = rng.randint(-16, 15) << 20
        return max(BOTTOM, min(TOP, base + rng.choice([-1, 0, 0, 1])))
    if chan == 6:
        return round(128 * math.sqrt(2) * STEP * math.sin(2 * math.pi * 12e3 * update / SAMPLE_RATE + math.pi / 4))
    return BOTTOM + (update * 12345) % (TOP - BOTTOM + 1)


def stimulus():
    """Per cycle: (reset, valid, chan, data), as the Farrow drives them."""
    rng = random.Random(SEED)
    updates = [0] * CHANNELS
    rows = []
    for cycle in range(CYCLES):
        position = schedule_position(cycle)
        if position is None:
            # frame_cyc is held at 0 in reset, so the Farrow shows channel 0
            rows.append((1, 1, 0, 0))
            continue
        if position % SLOT:
            rows.append((0, 0, 0, 0))
            continue
        chan = (position // SLOT) % CHANNELS
        data = channel_input(chan, updates[chan], rng)
        updates[chan] += 1
        rows.append((0, 1, chan, data))
    return rows


def expected(rows, counts=None):
    """(cycle, chan, duty, index_a, index_b) of every ns_valid."""
    shaper = NoiseShaper()
    outputs = []
    counts = counts if counts is not None else {}
    for cycle, (reset, valid, chan, data) in enumerate(rows):
        if reset:
            shaper = NoiseShaper()
            continue
        if not valid:
            continue
        run = shaper.count[chan]
        duty, index_a, index_b = shaper.step(chan, data)
        if run == LAST_RUN and shaper.states[chan] == (0, 0, 0, 0):
            counts["clears"] = counts.get("clears", 0) + 1
        if shaper.count[chan]:
            counts["clipped"] = counts.get("clipped", 0) + 1
        seen = cycle + LATENCY - 1
        if seen < len(rows) and not rows[seen][0]:
            outputs.append((cycle + LATENCY, chan, duty, index_a, index_b))
    return outputs


def generate(directory):
    rows = stimulus()
    with open(Path(directory) / "stimulus.hex", "w") as file:
        for reset, valid, chan, data in rows:
            word = (reset << 29) | (valid << 28) | (chan << 25) | (data & 0x1FFFFFF)
            file.write(f"{word:08x}\n")
    counts = {}
    outputs = expected(rows, counts)
    print(f"noise_shaper_vectors: {len(rows)} cycles, {len(outputs)} expected outputs, "
          f"{counts.get('clipped', 0)} clipped updates, {counts.get('clears', 0)} clears")


def check(directory, log):
    outputs = expected(stimulus())
    seen = []
    ended = False
    for line in open(log):
        fields = line.split()
        if fields and fields[0] == "OUT":
            cycle, chan, duty, index_a, index_b = (int(f) for f in fields[1:6])
            duty = duty - 1024 if duty >= 512 else duty
            seen.append((cycle, chan, duty, index_a, index_b))
        if fields and fields[0] == "END":
            ended = True
    failures = 0
    for index in range(max(len(seen), len(outputs))):
        want = outputs[index] if index < len(outputs) else None
        got = seen[index] if index < len(seen) else None
        if want != got:
            failures += 1
            if failures <= 10:
                print(f"  output {index}: expected {want}, got {got}")
    if not ended:
        print("  simulation did not reach its end")
        failures += 1
    checked = min(len(seen), len(outputs))
    print(f"noise_shaper: {checked} outputs compared (cycle, channel, duty, both indices), "
          f"{failures} failures")
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    if sys.argv[1] == "generate":
        generate(sys.argv[2])
        sys.exit(0)
    sys.exit(check(sys.argv[2], sys.argv[3]))
