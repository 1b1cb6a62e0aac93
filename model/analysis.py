#!/usr/bin/env python3
# =============================================================================
# analysis.py -- system figures of the chain model
# =============================================================================
"""Prints the system figures of the whole chain, each with its unit.

Usage: analysis.py [--frames N]
"""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import halfband_design  # noqa: E402
from jp_model import chain, farrow, rail  # noqa: E402
from jp_model.correct import Correct, REMAINDER_BITS  # noqa: E402
from jp_model.halfband import OUTPUT_LIMIT  # noqa: E402
from jp_model.noise_shaper import CLIP_UPDATES, STATE_FRACTION, NoiseShaper  # noqa: E402

# Rates
SAMPLE_RATE_HZ = 48000.0
UPDATE_RATE_HZ = SAMPLE_RATE_HZ * chain.SUB_FRAMES
CORE_CLOCK_HZ = SAMPLE_RATE_HZ * chain.FRAME_CYCLES
BAND_HZ = 20000.0

# Tone for the SNR figures: 48 frames hold one period, so a whole number
# of periods fits the record and the tone falls on one FFT bin.
TONE_HZ = 1000.0
TONE_DBFS = -1.0
PERIOD_FRAMES = 48
SETTLE_FRAMES = 96
RECORD_FRAMES = 960
TONE_GUARD_BINS = 4
DC_GUARD_BINS = 4

# Rails for the SNR figures (exact rail words, 1.0 = 16384)
RAIL_NOMINAL = 16384
RAIL_LOW = 14746
RAIL_HIGH = 18022

# Rail words whose reciprocals lie within a few codes of 1.0
NEAR_NOMINAL = (16383, 16386, 16390, 16400)
SNR_RAILS = (RAIL_NOMINAL, RAIL_LOW, RAIL_HIGH) + NEAR_NOMINAL

# Stress runs
STRESS_FRAMES = 200
STATE_STEP = 1 << STATE_FRACTION

# Latency run
IMPULSE_FRAME = 10
LATENCY_FRAMES = 60
PORT_LATENCY_CYCLES = 1
FINE_PER_CYCLE = 16


class CorrectWithoutFeedback(Correct):
    """Correction with plain rounding: one half instead of the remainders."""

    def feedback(self, chan):
        return 1 << (REMAINDER_BITS - 1)


class CorrectFirstOrder(Correct):
    """Error feedback of the newest remainder alone, shaped by 1 - z^-1."""

    def feedback(self, chan):
        return self.remainders[chan][0]


class CorrectSecondOrder(Correct):
    """Error feedback 2 e1 - e2, shaped by (1 - z^-1)^2."""

    def feedback(self, chan):
        newest, older, _ = self.remainders[chan]
        return 2 * newest - older


# Error feedback variants compared with the model's own, on the same duty
FEEDBACK_VARIANTS = (
    ("second order", CorrectSecondOrder),
    ("first order", CorrectFirstOrder),
    ("none", CorrectWithoutFeedback),
)


class RecordingShaper(NoiseShaper):
    """Noise shaper that keeps the largest magnitude of each loop state."""

    def __init__(self):
        super().__init__()
        self.largest = [0] * len(self.states[0])
        self.clears = 0

    def step(self, chan, z):
        before = self.count[chan]
        result = super().step(chan, z)
        if before == CLIP_UPDATES - 1 and not any(self.states[chan]):
            self.clears += 1
        self.largest = [max(largest, abs(state)) for largest, state in zip(self.largest, self.states[chan])]
        return result


def blackman_harris(length):
    n = np.arange(length)
    phase = 2.0 * np.pi * n / length
    return (0.35875 - 0.48829 * np.cos(phase) + 0.14128 * np.cos(2 * phase)
            - 0.01168 * np.cos(3 * phase))


def in_band_snr_db(signal, rate_hz):
    """SNR of the tone against everything else from DC to 20 kHz."""
    signal = np.asarray(signal, dtype=float)
    signal = signal - signal.mean()
    length = signal.size
    spectrum = np.abs(np.fft.rfft(signal * blackman_harris(length))) ** 2
    bin_hz = rate_hz / length
    tone_bin = int(round(TONE_HZ / bin_hz))
    band_bin = int(BAND_HZ / bin_hz)
    tone = spectrum[tone_bin - TONE_GUARD_BINS:tone_bin + TONE_GUARD_BINS + 1].sum()
    noise_bins = np.ones(band_bin + 1, dtype=bool)
    noise_bins[:DC_GUARD_BINS + 1] = False
    noise_bins[tone_bin - TONE_GUARD_BINS:tone_bin + TONE_GUARD_BINS + 1] = False
    noise = spectrum[:band_bin + 1][noise_bins].sum()
    return 10.0 * np.log10(tone / noise)


def in_band_error_db(duty, loop_input):
    """In-band power of the shaper input over that of its error (duty - input)."""
    reference = np.asarray(loop_input, dtype=float) / chain.DUTY_UNITS
    error = np.asarray(duty, dtype=float) - reference
    window = blackman_harris(reference.size)
    band_bin = int(BAND_HZ / (UPDATE_RATE_HZ / reference.size))
    reference_power = (np.abs(np.fft.rfft(reference * window))[1:band_bin + 1] ** 2).sum()
    error_power = (np.abs(np.fft.rfft(error * window))[1:band_bin + 1] ** 2).sum()
    return 10.0 * np.log10(reference_power / error_power)


def default_coefficients():
    return gen_cases.read_words(gen_cases.CASES / gen_cases.COEFFICIENT_FILE)


def zero_tables():
    return [0] * gen_cases.TABLE_WORDS, [0] * gen_cases.TABLE_WORDS


def tone_frames(frames):
    tone = gen_cases.sine(TONE_HZ, TONE_DBFS, frames)
    return [[int(sample)] * chain.CHANNELS for sample in tone]


def run_one_channel(frames, rail_word, correct=None, shaper=None, channel=0):
    table_a, table_b = zero_tables()
    model = chain.Chain(default_coefficients(), table_a, table_b, [rail_word] * chain.RAILS,
                        correct, shaper)
    return model.run(frames, channels=[channel])


def scaled_duties(correct, duty, recip):
    """Scaled duty y' of one channel for every duty of a run."""
    return np.array([correct.gain(0, int(value), recip, 0) for value in duty], dtype=np.int64)


def snr_figures(record_frames):
    """In-band SNR of the 1 kHz tone at the shaper output and after the correction.

    Each rail word runs through the chain with the model's error feedback;
    the variants are applied to the same duty sequence, with the model's
    own feedback checked against the chain first.
    """
    # One more frame, so that the positions of the last rows exist
    frames = tone_frames(SETTLE_FRAMES + record_frames + 1)
    first = chain.SUB_FRAMES * SETTLE_FRAMES
    rows = slice(first, first + chain.SUB_FRAMES * record_frames)

    shaper_db = None
    figures = []
    for rail_word in SNR_RAILS:
        result = run_one_channel(frames, rail_word)
        duty = result.duty[:, 0]
        if shaper_db is None:
            shaper_db = in_band_snr_db(duty[rows], UPDATE_RATE_HZ)

        # Differential duty 2 y' of the two legs, one value per half-carrier
        high = chain.high_steps(result.positions[rows.start + chain.HALF_DELAY:
                                                 rows.stop + chain.HALF_DELAY],
                                rows.start + chain.HALF_DELAY)
        differential = high[:, 0] - high[:, 1]

        recip, _ = rail.recip(rail_word)
        scaled = scaled_duties(Correct(), duty, recip)
        assert np.array_equal(differential, 2 * scaled[rows]), \
            "chain: leg duties do not follow the scaled duty"

        # Distance of y' from the exact product y R / 2^14, in duty steps
        exact = duty[rows] * recip / float(1 << REMAINDER_BITS)
        snr_db = {"third order": in_band_snr_db(differential, UPDATE_RATE_HZ)}
        distance = {"third order": np.abs(scaled[rows] - exact).max()}
        for name, variant in FEEDBACK_VARIANTS:
            scaled = scaled_duties(variant(), duty, recip)
            snr_db[name] = in_band_snr_db(2 * scaled[rows], UPDATE_RATE_HZ)
            distance[name] = np.abs(scaled[rows] - exact).max()
        figures.append((rail_word, recip, snr_db, distance))
    return shaper_db, figures


def stress_figures(stress_frames):
    """Bounds of the chain on the clipped 12 kHz pattern and on the sequence."""
    pair_words, centre_word = coefficient_values()
    sequence, start, _ = gen_cases.loudest_mls_segment(pair_words, centre_word, stress_frames)
    stimuli = [
        ("clipped 12 kHz pattern (+FS, +FS, -FS, -FS)", gen_cases.clipped_pattern(stress_frames)),
        (f"full-scale maximum-length sequence, samples {start} on", sequence),
    ]
    figures = []
    for name, samples in stimuli:
        frames = [[int(sample)] * chain.CHANNELS for sample in samples]
        frames += [[0] * chain.CHANNELS] * SETTLE_FRAMES
        shaper = RecordingShaper()
        result = run_one_channel(frames, RAIL_NOMINAL, shaper=shaper)
        even = np.array(result.halfband_even)[:, 0]
        odd = np.array(result.halfband_odd)[:, 0]
        halfband_peak = max(np.abs(even).max(), np.abs(odd).max()) / gen_cases.FULL_SCALE
        farrow_out = result.farrow[:, 0]
        duty = result.duty[:, 0]

        # Loop error in band while the stimulus runs, after the filters have filled
        rows = slice(chain.SUB_FRAMES * SETTLE_FRAMES, chain.SUB_FRAMES * stress_frames)
        figures.append((name, {
            "half-band peak": (halfband_peak, "FS"),
            "half-band outputs saturated": (int(np.sum(np.abs(even) == OUTPUT_LIMIT)
                                                + np.sum(np.abs(odd) == OUTPUT_LIMIT)), "outputs"),
            "Farrow peak": (np.abs(farrow_out).max() / gen_cases.FULL_SCALE, "FS"),
            "Farrow outputs saturated": (int(np.sum(np.abs(farrow_out) == farrow.OUTPUT_LIMIT)), "outputs"),
            "duty range": (f"{int(duty.min())} to {int(duty.max())}", "steps"),
            "duty at +/-256": (int(np.sum(np.abs(duty) == chain.DUTY_LIMIT)), "sub-frames"),
            "largest loop state (saturation at 4.0)": (max(shaper.largest) / STATE_STEP, "steps"),
            "loop clears after sustained clipping": (shaper.clears, "clears"),
            "in-band loop error, below the loop input": (in_band_error_db(duty[rows], farrow_out[rows]), "dB"),
            "largest |duty| in the last frame of silence": (int(np.abs(duty[-chain.SUB_FRAMES:]).max()),
                                                            "steps"),
        }))
    return figures


def coefficient_values():
    words = default_coefficients()
    pair_words = [chain.signed_word(word, 18) for word in words[:halfband_design.PAIRS]]
    centre_word = chain.signed_word(words[halfband_design.PAIRS], 18)
    return pair_words, centre_word


def halfband_figures():
    pair_words, centre_word = coefficient_values()
    ripple_db, attenuation_db, rejection_db = halfband_design.figures(pair_words, centre_word)
    taps = halfband_design.impulse_response(pair_words, centre_word)
    return [
        ("passband ripple, 0 to 20 kHz", ripple_db, "dB peak to peak"),
        ("stopband attenuation, 28 to 48 kHz", attenuation_db, "dB"),
        ("image rejection, tones 0 to 20 kHz", rejection_db, "dB"),
        ("largest output for a +/-FS input (sum of |even-phase taps|)", np.abs(taps[0::2]).sum(), "FS"),
        ("group delay", (halfband_design.TAPS - 1) / 2 / halfband_design.OUTPUT_RATE_HZ * 1e6, "us"),
    ]


def latency_figures():
    """Hand-over of x[n] to the edges that carry it."""
    silent = [[0] * chain.CHANNELS for _ in range(LATENCY_FRAMES)]
    impulse = [list(frame) for frame in silent]
    impulse[IMPULSE_FRAME] = [gen_cases.POSITIVE_FULL_SCALE] * chain.CHANNELS
    table_a, table_b = zero_tables()
    results = []
    for frames in (silent, impulse):
        model = chain.Chain(default_coefficients(), table_a, table_b, [RAIL_NOMINAL] * chain.RAILS)
        results.append(model.run(frames, channels=[0]))
    quiet, response = results
    hand_over = chain.FRAME_CYCLES * IMPULSE_FRAME

    # Main response: the Farrow output that equals the sample, and the shaper's delay
    peak_sub_frame = int(np.argmax(response.farrow[:, 0]))
    lags = range(0, 8)
    reference = response.farrow[:, 0] / chain.DUTY_UNITS
    correlation = [np.dot(reference[:-8], response.duty[lag:len(reference) - 8 + lag, 0]) for lag in lags]
    shaper_lag = int(np.argmax(correlation))
    main_half = peak_sub_frame + shaper_lag + chain.HALF_DELAY
    main_cycles = chain.SUB_FRAME_CYCLES * main_half + PORT_LATENCY_CYCLES - hand_over

    # First edge that differs from the silent run at all
    differs = np.nonzero((quiet.positions[:, 0:2] != response.positions[:, 0:2]).any(axis=1))[0]
    first_half = int(differs[0])
    position = int(min(response.positions[first_half, 0:2]))
    first_cycles = (chain.SUB_FRAME_CYCLES * first_half + position // FINE_PER_CYCLE
                    + PORT_LATENCY_CYCLES - hand_over)
    return [
        ("Farrow output equal to the sample, sub-frames after the hand-over",
         peak_sub_frame - chain.SUB_FRAMES * IMPULSE_FRAME, "sub-frames"),
        ("noise-shaper delay of the main response", shaper_lag, "sub-frames"),
        ("hand-over to the port start of the half-carrier that carries the sample (channel 0)",
         main_cycles, f"cycles ({main_cycles / CORE_CLOCK_HZ * 1e6:.1f} us)"),
        ("hand-over to the first port edge that differs for a +FS impulse (channel 0)",
         first_cycles, f"cycles ({first_cycles / CORE_CLOCK_HZ * 1e6:.1f} us)"),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--frames", type=int, default=RECORD_FRAMES,
                        help="SNR record length in frames, a multiple of 48 from 240 on")
    arguments = parser.parse_args()
    assert arguments.frames % PERIOD_FRAMES == 0 and arguments.frames >= 5 * PERIOD_FRAMES

    print("Default half-band set")
    for name, value, unit in halfband_figures():
        print(f"  {name:58s} {value:10.4f} {unit}")

    print(f"In-band SNR, {TONE_HZ / 1e3:.0f} kHz at {TONE_DBFS:.0f} dBFS, 20 Hz to 20 kHz, "
          f"{arguments.frames} frames")
    shaper_db, figures = snr_figures(arguments.frames)
    print(f"  noise-shaper output (duty y) {shaper_db:6.1f} dB")
    names = ["third order"] + [name for name, _ in FEEDBACK_VARIANTS]
    print("  after correction, SNR in dB by error feedback, and largest |y' - y R / 2^14| in steps")
    print(f"  {'rail word':>10s} {'recip':>6s} " + " ".join(f"{name:>13s}" for name in names)
          + " " + " ".join(f"{name:>13s}" for name in names))
    for rail_word, recip, snr_db, distance in figures:
        print(f"  {rail_word:10d} {recip:6d} " + " ".join(f"{snr_db[name]:13.1f}" for name in names)
              + " " + " ".join(f"{distance[name]:13.3f}" for name in names))

    print(f"Stress runs, {STRESS_FRAMES} frames each, then {SETTLE_FRAMES} frames of silence")
    for name, values in stress_figures(STRESS_FRAMES):
        print(f"  {name}")
        for label, (value, unit) in values.items():
            text = f"{value:.3f}" if isinstance(value, float) else str(value)
            print(f"    {label:50s} {text:>12s} {unit}")

    print("Latency")
    for name, value, unit in latency_figures():
        print(f"  {name:84s} {value:6d} {unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
