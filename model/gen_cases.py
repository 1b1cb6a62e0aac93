#!/usr/bin/env python3
# =============================================================================
# gen_cases.py -- bit-exact testbench cases from the chain model
# =============================================================================
"""Writes the testbench cases into tests/cases/.

Usage: gen_cases.py [--out DIR] [--check DIR]

With --check the cases are generated into a scratch folder and compared
file by file with those in DIR (default tests/cases). The exit status is 1
when any file differs or is missing.
"""

import argparse
import filecmp
import sys
import tempfile
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from jp_model import chain, farrow  # noqa: E402
from jp_model.halfband import OUTPUT_LIMIT  # noqa: E402

CASES = ROOT / "tests" / "cases"
COEFFICIENT_FILE = "hb_default_coeffs.hex"
GENERATOR = "model/gen_cases.py"

# Audio formats
SAMPLE_RATE_HZ = 48000.0
FULL_SCALE = 1 << 23
POSITIVE_FULL_SCALE = FULL_SCALE - 1
NEGATIVE_FULL_SCALE = -FULL_SCALE

# Dead-time tables
TABLE_WORDS = 256
BINS = 32

# Maximum-length sequence x^15 + x^14 + 1
MLS_DEGREE = 15
MLS_TAP = 14

# Coefficient page the bench loads and swaps to
COEFFICIENT_PAGE = 1

# Workload case: F_A leaves about 500 us for the rails to settle
WORKLOAD_FIRST_FRAME = 24
WORKLOAD_AUDIO_FRAMES = 24
WORKLOAD_DENSITIES = (16, 14, 18, 16)

# The half-band centre is 31.5 frames late, so the comparison runs until
# the last audio frame has passed the largest taps.
WORKLOAD_TAIL_FRAMES = 40

def sine(frequency_hz, level_dbfs, frames):
    amplitude = FULL_SCALE * 10.0 ** (level_dbfs / 20.0)
    n = np.arange(frames)
    values = np.round(amplitude * np.sin(2.0 * np.pi * frequency_hz * n / SAMPLE_RATE_HZ))
    return np.clip(values, NEGATIVE_FULL_SCALE, POSITIVE_FULL_SCALE).astype(np.int64)


def clipped_pattern(frames):
    """+FS, +FS, -FS, -FS: samples of a 12 kHz sine of 1.41 FS (design review R9)."""
    pattern = [POSITIVE_FULL_SCALE, POSITIVE_FULL_SCALE, NEGATIVE_FULL_SCALE, NEGATIVE_FULL_SCALE]
    return np.array([pattern[n % 4] for n in range(frames)], dtype=np.int64)


def constant(value, frames):
    return np.full(frames, value, dtype=np.int64)


def mls_sequence():
    """One period of the full-scale maximum-length sequence, as +FS and -FS."""
    mask = (1 << MLS_DEGREE) - 1
    state = mask
    values = []
    for _ in range(mask):
        bit = ((state >> (MLS_DEGREE - 1)) ^ (state >> (MLS_TAP - 1))) & 1
        state = ((state << 1) | bit) & mask
        values.append(POSITIVE_FULL_SCALE if bit else NEGATIVE_FULL_SCALE)
    return np.array(values, dtype=np.int64)


def loudest_mls_segment(pair_words, centre_word, frames):
    """Segment of the sequence that drives the half-band output furthest past its limit.

    A random segment of a few tens of samples rarely lines up with the signs
    of the largest taps. The segment is chosen where it does, so that the
    short run saturates the half-band output (the most outputs past the
    limit, then the highest peak).
    """
    taps = np.zeros(4 * len(pair_words) - 1)
    for j, word in enumerate(pair_words):
        taps[2 * j] = word
        taps[-1 - 2 * j] = word
    taps[len(taps) // 2] = centre_word
    limit = float(OUTPUT_LIMIT) * (1 << 16)
    sequence = mls_sequence()
    best_start = 0
    best_score = (0, 0.0)
    for start in range(len(sequence) - frames):
        # The first underrun frame repeats the last sample
        segment = np.append(sequence[start:start + frames], sequence[start + frames - 1])
        upsampled = np.zeros(2 * len(segment))
        upsampled[::2] = segment
        output = np.abs(np.convolve(upsampled, taps))
        score = (int(np.sum(output > limit)), float(output.max()))
        if score > best_score:
            best_start = start
            best_score = score
    return sequence[best_start:best_start + frames], best_start, best_score[1] / limit * 2.0


def dead_time_tables():
    """Offsets of -24 to +28 fine steps, different in neighbouring bins (review S5)."""
    table_a = []
    table_b = []
    for index in range(TABLE_WORDS):
        c = index // BINS
        b = index % BINS
        rising_a = -24 + (5 * b + 9 * c) % 41
        falling_a = 20 - (7 * b + 3 * c) % 37
        rising_b = -12 + (11 * b + 5 * c) % 31
        falling_b = 28 - (3 * b + 13 * c) % 47
        table_a.append(((rising_a & 0xFFFF) << 16) | (falling_a & 0xFFFF))
        table_b.append(((rising_b & 0xFFFF) << 16) | (falling_b & 0xFFFF))

    # Each half of a word differs from the same half in the next bin
    for table in (table_a, table_b):
        for index in range(TABLE_WORDS):
            if index % BINS != BINS - 1:
                assert (table[index] ^ table[index + 1]) & 0xFFFF
                assert (table[index] ^ table[index + 1]) >> 16
    return table_a, table_b


def read_words(path):
    return [int(line, 16) for line in path.read_text().split("\n")
            if line.strip() and not line.startswith("//")]


def write_words(path, words, digits, description):
    mask = (1 << (4 * digits)) - 1
    lines = [f"// {path.name}: generated by {GENERATOR}, do not edit. {description}"]
    lines += [f"{int(word) & mask:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


class Case:
    """One bench case: stimulus, rails and the compared sub-frames."""

    def __init__(self, name, first_frame, audio, densities, first_sub_frame, sub_frames):
        self.name = name
        self.first_frame = first_frame
        self.audio = audio
        self.densities = densities
        self.first_sub_frame = first_sub_frame
        self.sub_frames = sub_frames

    def meta_words(self):
        return [self.first_frame, len(self.audio), self.first_sub_frame, self.sub_frames,
                *self.densities, COEFFICIENT_PAGE]


def workload_audio(pair_words, centre_word):
    """Eight channels of stimulus. The sequence sits on rail 1 (gain 1.14),
    where it reaches the explicit 0% and 100% codes."""
    frames = WORKLOAD_AUDIO_FRAMES
    mls, mls_start, mls_peak = loudest_mls_segment(pair_words, centre_word, frames)
    columns = [
        sine(1000.0, -1.0, frames),
        sine(3000.0, -6.0, frames),
        mls,
        sine(15000.0, -1.0, frames),
        clipped_pattern(frames),
        sine(7000.0, -20.0, frames),
        constant(POSITIVE_FULL_SCALE, frames),
        constant(NEGATIVE_FULL_SCALE, frames),
    ]
    return np.stack(columns, axis=1), mls_start, mls_peak


def run_case(case, coeff_words, table_a, table_b):
    """Chain signals of the whole run and the positions of the compared window."""
    end = case.first_sub_frame + case.sub_frames
    frames = chain.handed_over_frames(case.audio, case.first_frame, -(-end // chain.SUB_FRAMES))
    rails = chain.settled_rail_values(case.densities)
    model = chain.Chain(coeff_words, table_a, table_b, rails)
    result = model.run(frames)
    window = result.positions[case.first_sub_frame:end]
    assert (window >= 0).all() and (window <= chain.HALF_STEPS).all()
    return result, window, rails


def write_case(out, case, window, table_a, table_b):
    write_words(out / f"{case.name}_meta.hex", case.meta_words(), 8,
                "F_A, N_A, S0, N_S, m0 to m3, coefficient page.")
    write_words(out / f"{case.name}_audio.hex", case.audio.reshape(-1), 6,
                f"Frames {case.first_frame} to {case.first_frame + len(case.audio) - 1}, channels 0 to 7.")
    write_words(out / f"{case.name}_edges.hex", window.reshape(-1), 3,
                f"Sub-frames {case.first_sub_frame} to {case.first_sub_frame + case.sub_frames - 1}, "
                "outputs 0 to 15.")
    write_words(out / f"{case.name}_deadtime_a.hex", table_a, 8, "Leg A, index {channel, bin}.")
    write_words(out / f"{case.name}_deadtime_b.hex", table_b, 8, "Leg B, index {channel, bin}.")


def summary(case, result, window, rails):
    """Counts that show what the compared window exercises."""
    rows = slice(case.first_sub_frame - chain.HALF_DELAY,
                 case.first_sub_frame + case.sub_frames - chain.HALF_DELAY)
    duty = result.duty[rows]
    even = np.array(result.halfband_even)
    print(f"{case.name}: audio frames {case.first_frame} to {case.first_frame + len(case.audio) - 1}, "
          f"sub-frames {case.first_sub_frame} to {case.first_sub_frame + case.sub_frames - 1}, "
          f"rail words {rails}")
    print(f"  half-band outputs at the saturation limit   {int(np.sum(np.abs(even) == OUTPUT_LIMIT))}")
    print(f"  Farrow outputs at the saturation limit      "
          f"{int(np.sum(np.abs(result.farrow[rows]) == farrow.OUTPUT_LIMIT))}")
    for c in range(chain.CHANNELS):
        legs = window[:, 2 * c:2 * c + 2]
        print(f"  channel {c}: duty {int(duty[:, c].min()):5d} to {int(duty[:, c].max()):4d}, "
              f"bins A {len(set(result.index_a[rows, c])):2d} B {len(set(result.index_b[rows, c])):2d}, "
              f"positions 512 {int(np.sum(legs == 512)):4d}, 0 {int(np.sum(legs == 0)):4d}")


def workload_case(pair_words, centre_word):
    audio, mls_start, mls_peak = workload_audio(pair_words, centre_word)
    print(f"maximum-length sequence: samples {mls_start} on, unsaturated peak {mls_peak:.2f} FS")
    first = chain.SUB_FRAMES * WORKLOAD_FIRST_FRAME
    last_frame = WORKLOAD_FIRST_FRAME + WORKLOAD_AUDIO_FRAMES + WORKLOAD_TAIL_FRAMES
    return Case("workload", WORKLOAD_FIRST_FRAME, audio, WORKLOAD_DENSITIES,
                first, chain.SUB_FRAMES * last_frame - first)


def generate(out):
    coeff_words = read_words(CASES / COEFFICIENT_FILE)
    pair_words = [chain.signed_word(word, 18) for word in coeff_words[:32]]
    centre_word = chain.signed_word(coeff_words[32], 18)
    table_a, table_b = dead_time_tables()

    case = workload_case(pair_words, centre_word)
    result, window, rails = run_case(case, coeff_words, table_a, table_b)
    write_case(out, case, window, table_a, table_b)
    summary(case, result, window, rails)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--check", type=Path, nargs="?", const=CASES, default=None)
    arguments = parser.parse_args()

    if arguments.check is None:
        generate(arguments.out)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch))
        differ = []
        for path in sorted(Path(scratch).glob("*.hex")):
            committed = arguments.check / path.name
            if not committed.exists() or not filecmp.cmp(path, committed, shallow=False):
                differ.append(path.name)
    for name in differ:
        print(f"gen_cases: {arguments.check / name} differs from the model")
    if not differ:
        print(f"gen_cases: every case file in {arguments.check} equals the model's")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
