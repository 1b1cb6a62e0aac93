#!/usr/bin/env python3
# =============================================================================
# farrow_vectors.py -- stimulus and bit-exact check of jp_farrow
# =============================================================================

import itertools
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from jp_model import farrow  # noqa: E402
from jp_model.farrow import Farrow  # noqa: E402

FRAME = 2816
SUB_FRAME = 32
SLOT = 4
CHANNELS = 8
PHASES = 44
FIRST_RELEASE = 10
FRAMES = 10
# The second reset starts one cycle before the even push reaches the windows
MID_RESET_START = FIRST_RELEASE + 5 * FRAME + 1391
MID_RESET = (MID_RESET_START, MID_RESET_START + 6)
CYCLES = FIRST_RELEASE + FRAMES * FRAME
BURST = (2, 1343)
EVEN_SERVES = 44 * SUB_FRAME
TOP = (1 << 24) - 1
ERROR_BOUND = 0.841
RANDOM_WINDOWS = 3000
SEED = 7


def in_reset(cycle):
    return cycle < FIRST_RELEASE or MID_RESET[0] <= cycle < MID_RESET[1]


def since_release(cycle):
    release = MID_RESET[1] if cycle >= MID_RESET[1] else FIRST_RELEASE
    return cycle - release


def sample(rng, mode, chan, index):
    """Half-band output number index of a channel in one of the test modes."""
    if mode == "random":
        return rng.randint(-TOP, TOP)
    if mode == "extremes":
        return TOP if (index + chan) % 4 < 2 else -TOP
    if mode == "alternate":
        return TOP if (index + chan) % 2 else -TOP
    if mode == "small":
        return rng.randint(-3, 3)
    return rng.choice([-TOP, TOP, 0, 1, -1, TOP - 1, -TOP + 1])


def stimulus():
    """Per cycle: (reset, hb_valid, hb_chan, hb_phase, hb_data)."""
    rng = random.Random(SEED)
    rows = [(1, 0, 0, 0, 0) if in_reset(cycle) else (0, 0, 0, 0, 0) for cycle in range(CYCLES)]
    modes = ["random", "extremes", "alternate", "small", "edges"]
    frame_starts = sorted({FIRST_RELEASE + f * FRAME for f in range(FRAMES)}
                          | {MID_RESET[1] + f * FRAME for f in range(FRAMES)})
    for start in frame_starts:
        if start + FRAME > CYCLES or in_reset(start):
            continue
        # No burst in the first frame after a reset, and none in one later frame
        first_after_reset = start in (FIRST_RELEASE, MID_RESET[1])
        if first_after_reset or (start - FIRST_RELEASE) == 3 * FRAME:
            continue
        if start < MID_RESET[0] < start + FRAME:
            continue
        writes = [(c, p) for c in range(CHANNELS) for p in range(2)]
        writes += [rng.choice(writes) for _ in range(3)]
        rng.shuffle(writes)
        cycles = sorted(rng.sample(range(BURST[0], BURST[1] + 1), len(writes)))
        for (chan, phase), offset in zip(writes, cycles):
            mode = modes[(chan + (start // FRAME)) % len(modes)]
            value = sample(rng, mode, chan, 2 * (start // FRAME) + phase)
            rows[start + offset] = (0, 1, chan, phase, value)
    return rows


def expected(rows):
    """(cycle, chan, z) of every fw_valid outside reset."""
    model = Farrow()
    outputs = []
    for cycle, (reset, valid, chan, phase, data) in enumerate(rows):
        if reset:
            model = Farrow()
            continue
        position = since_release(cycle)
        frame_cyc = position % FRAME

        # y[2n] serves sub-frames 44 to 87, y[2n+1] the next frame's 0 to 43
        if frame_cyc == EVEN_SERVES:
            model.push_held(0)
        if frame_cyc == 0 and position >= FRAME:
            model.push_held(1)
        if frame_cyc % SLOT == 0:
            sub_frame = frame_cyc // SUB_FRAME
            chan_out = (frame_cyc // SLOT) % CHANNELS
            outputs.append((cycle, chan_out, model.output(chan_out, sub_frame % PHASES)))
        if valid:
            model.hold(chan, phase, data)
    return outputs


def exact(window, k):
    mu = Fraction(k, PHASES)
    p0, p1, p2, p3 = window
    return (p0 * (-mu * (mu - 1) * (mu - 2) / 6) + p1 * ((mu + 1) * (mu - 1) * (mu - 2) / 2)
            + p2 * (-(mu + 1) * mu * (mu - 2) / 2) + p3 * ((mu + 1) * mu * (mu - 1) / 6))


def rounding_error():
    """Largest |z' - exact Lagrange value| over the test windows, all phases."""
    rng = random.Random(SEED)
    windows = [list(w) for w in itertools.product([-TOP, -1, 0, 1, TOP], repeat=4)]
    windows += [[rng.randint(-TOP, TOP) for _ in range(4)] for _ in range(RANDOM_WINDOWS)]
    worst = Fraction(0)
    for window in windows:
        c3, t, m = farrow.coefficients(window)
        for k in range(PHASES):
            h0 = ((c3 * k + farrow.SECOND_SCALE * t) * k + farrow.FIRST_SCALE * m) * k
            total = farrow.scaled_sum(h0, window[1])
            worst = max(worst, abs((total >> farrow.GRID_BITS) - exact(window, k)))
    return len(windows), float(worst)


def generate(directory):
    rows = stimulus()
    with open(Path(directory) / "stimulus.hex", "w") as file:
        for reset, valid, chan, phase, data in rows:
            word = (reset << 30) | (valid << 29) | (chan << 26) | (phase << 25) | (data & 0x1FFFFFF)
            file.write(f"{word:08x}\n")
    outputs = expected(rows)
    limited = sum(1 for _, _, z in outputs if abs(z) == farrow.OUTPUT_LIMIT)
    writes = sum(row[1] for row in rows)
    print(f"farrow_vectors: {len(rows)} cycles, {writes} half-band writes, {len(outputs)} expected "
          f"outputs, {limited} at the saturation limit")


def check(directory, log):
    outputs = expected(stimulus())
    seen = []
    ended = False
    for line in open(log):
        fields = line.split()
        if fields and fields[0] == "OUT":
            cycle, chan, data = (int(f) for f in fields[1:4])
            if in_reset(cycle):
                continue
            data = data - (1 << 25) if data >> 24 else data
            seen.append((cycle, chan, data))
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
    print(f"farrow: {min(len(seen), len(outputs))} outputs compared (cycle, channel, value), "
          f"{failures} failures")
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


def check_rounding():
    count, worst = rounding_error()
    print(f"farrow rounding: {count} windows x {PHASES} phases, largest error {worst:.3f} LSB "
          f"(bound {ERROR_BOUND})")
    return 0 if worst < ERROR_BOUND else 1


if __name__ == "__main__":
    if sys.argv[1] == "generate":
        generate(sys.argv[2])
        sys.exit(0)
    if sys.argv[1] == "rounding":
        sys.exit(check_rounding())
    sys.exit(check(sys.argv[2], sys.argv[3]))
