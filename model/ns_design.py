#!/usr/bin/env python3
# =============================================================================
# ns_design.py -- noise-shaper coefficient design and stability sweep
# =============================================================================
"""Derives the loop of section 5.4 and prints the figures quoted there.

Usage: ns_design.py [--search]. The coefficients must equal those of
jp_model.noise_shaper, or the script fails. --search also runs the search
over two-term integrator gains (about three minutes).
"""

import argparse
import itertools
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from jp_model import noise_shaper as ns  # noqa: E402

# Loop targets
SAMPLE_RATE = 4.224e6
BAND = 20e3
ORDER = 4
OUT_OF_BAND_GAIN = 1.2
OSR = SAMPLE_RATE / (2 * BAND)

# Full-scale mapping
STEP = 1 << ns.INPUT_FRACTION
FULL_SCALE_STEPS = 128
LIMIT = 15 << 20
LSB_STEPS = 2.0 ** -ns.STATE_FRACTION

# Largest two-term shift considered
MAX_SHIFT = 24

# Spectrum: 32 ms record with 1 kHz on bin 32, after 1 ms to settle
RECORD = 4224 * 32
SETTLE = 4224
TONE_BIN = 32
DC_BINS = 3
TONE_BINS = 4
BAND_BIN = int(BAND * RECORD / SAMPLE_RATE)

SWEEP_UPDATES = 16384
BEYOND_UPDATES = 8192


# -----------------------------------------------------------------------------
# NTF synthesis
# -----------------------------------------------------------------------------

def optimal_zeros():
    """Zero frequencies (Hz) that minimize in-band noise: Legendre nodes of the band."""
    root = np.sqrt(9 / 49 - 3 / 35)
    nodes = np.array([np.sqrt(3 / 7 - root), np.sqrt(3 / 7 + root)])
    return nodes * BAND


def nyquist_gain(zeros, poles):
    return abs(np.prod(-1 - zeros) / np.prod(-1 - poles))


def maximally_flat_poles(zeros, gain):
    """Poles of the maximally flat high-pass family, with |NTF(-1)| = gain (bisection)."""
    angles = (2 * np.arange(1, ORDER + 1) - 1) * np.pi / ORDER

    def poles_of(x):
        m = 1 - 0.5 * x ** (2 / ORDER) * np.exp(1j * angles)
        p = m - np.sqrt(m * m - 1)
        return np.where(abs(p) > 1, 1 / p, p)

    low, high = 1e-12, 1.0
    for _ in range(200):
        middle = np.sqrt(low * high)
        if nyquist_gain(zeros, poles_of(middle)) > gain:
            high = middle
        else:
            low = middle
    return poles_of(np.sqrt(low * high))


def unit_circle(frequencies):
    return np.exp(2j * np.pi * np.asarray(frequencies) / SAMPLE_RATE)


def response(zeros, poles, frequencies):
    z = unit_circle(frequencies)[:, None]
    return np.prod(z - zeros, axis=1) / np.prod(z - poles, axis=1)


# -----------------------------------------------------------------------------
# Cascade of resonators with distributed feedback and feed-in (b_i = a_i, b5 = 1)
# -----------------------------------------------------------------------------

def loop_matrices(a, c, g):
    """x' = A x + B d with d = u - v; the second integrator of each pair takes the new first."""
    a1, a2, a3, a4 = a
    c1, c2, c3 = c
    g1, g2 = g
    A = np.zeros((4, 4))
    B = np.zeros(4)
    A[0] = [1, -g1, 0, 0]
    B[0] = a1
    A[1] = [0, 1, 0, 0] + c1 * A[0]
    B[1] = a2 + c1 * B[0]
    A[2] = [0, c2, 1, -g2]
    B[2] = a3
    A[3] = [0, 0, 0, 1] + c3 * A[2]
    B[3] = a4 + c3 * B[2]
    return A, B


def node_vectors(c):
    """Where an error added at each integrator input lands in the new state."""
    c1, _, c3 = c
    return np.array([[1, c1, 0, 0], [0, 1, 0, 0], [0, 0, 1, c3], [0, 0, 0, 1.0]])


def closed_loop(a, c, g):
    """v = u + x4 + e, so d = -(x4 + e) and the loop filter sees only e."""
    A, B = loop_matrices(a, c, g)
    return A - np.outer(B, [0, 0, 0, 1.0]), B


def realized_ntf(a, c, g):
    A, _ = loop_matrices(a, c, g)
    closed, _ = closed_loop(a, c, g)
    return np.linalg.eigvals(A), np.linalg.eigvals(closed)


def feedback_for_poles(c, g, poles):
    """Feedback gains a placing the closed-loop poles (the characteristic polynomial is linear in a)."""
    target = np.real(np.poly(poles))

    def characteristic(a):
        return np.real(np.poly(closed_loop(a, c, g)[0]))

    base = characteristic(np.zeros(4))
    columns = [characteristic(np.eye(4)[i]) - base for i in range(4)]
    return np.linalg.solve(np.array(columns).T[1:], target[1:] - base[1:])


def resonator_gain(frequency, c):
    """g of a resonator with integrator gain c: cos(w) = 1 - g c / 2."""
    return (2 - 2 * np.cos(2 * np.pi * frequency / SAMPLE_RATE)) / c


def impulse_states(closed, inject, updates):
    """State responses to a unit impulse entering through vector inject."""
    states = np.zeros((updates, 4))
    x = np.array(inject, dtype=float)
    for n in range(updates):
        states[n] = x
        x = closed @ x
    return states


# -----------------------------------------------------------------------------
# Two-term coefficients
# -----------------------------------------------------------------------------

def two_term_values():
    # One term before two, and a sum before a difference of the same value
    values = {}
    for i in range(-2, MAX_SHIFT):
        values.setdefault(2.0 ** -i, ((1, i),))
    for sign in (1, -1):
        for i, j in itertools.combinations(range(-2, MAX_SHIFT), 2):
            values.setdefault(2.0 ** -i + sign * 2.0 ** -j, ((1, i), (sign, j)))
    keys = np.array(sorted(values))
    return keys, [values[k] for k in keys]


TWO_TERM_KEYS, TWO_TERM_TERMS = two_term_values()


def nearest_two_term(x):
    """Nearest sum of two signed powers of two, on a log scale; returns its terms."""
    index = int(np.argmin(abs(np.log(TWO_TERM_KEYS) - np.log(abs(x)))))
    sign = 1 if x > 0 else -1
    return tuple((sign * s, shift) for s, shift in TWO_TERM_TERMS[index])


def terms_text(terms):
    text = ""
    for sign, shift in terms:
        text += ("+" if sign > 0 else "-") + f"2^-{shift}"
    return text.lstrip("+")


def in_band_noise_gain(zeros, poles):
    """Mean |NTF|^2 over 0 to 20 kHz."""
    frequencies = np.linspace(0, BAND, 1001)
    return np.mean(abs(response(zeros, poles, frequencies)) ** 2)


def peak_gain(zeros, poles):
    frequencies = np.linspace(0, SAMPLE_RATE / 2, 20001)
    return abs(response(zeros, poles, frequencies)).max()


# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

def design():
    zero_frequencies = optimal_zeros()
    zeros = np.concatenate([unit_circle(zero_frequencies), unit_circle(-zero_frequencies)])
    poles = maximally_flat_poles(zeros, OUT_OF_BAND_GAIN)

    # Unscaled realization, every integrator gain 1
    unit_c = np.ones(3)
    unit_g = [resonator_gain(zero_frequencies[0], 1.0), resonator_gain(zero_frequencies[1], 1.0)]
    unit_a = feedback_for_poles(unit_c, unit_g, poles)
    closed, B = closed_loop(unit_a, unit_c, unit_g)
    unit_bound = 0.5 * abs(impulse_states(closed, -B, 20000)).sum(axis=0)

    # Scale each state by a power of two so that none exceeds the quantizer state x4
    scale = 2.0 ** np.floor(np.log2(unit_bound[3] / unit_bound))
    c = [scale[i + 1] / scale[i] for i in range(3)]
    c_terms = [nearest_two_term(x) for x in c]

    # Resonator feedback from the zeros, then feedback gains for the poles
    g = [resonator_gain(zero_frequencies[0], c[0]), resonator_gain(zero_frequencies[1], c[2])]
    g_terms = [nearest_two_term(x) for x in g]
    g_quantized = [ns.coefficient_value(t) for t in g_terms]
    a = feedback_for_poles(c, g_quantized, poles)
    a_terms = [nearest_two_term(x) for x in a]

    return {
        "zero_frequencies": zero_frequencies, "zeros": zeros, "poles": poles,
        "unit_a": unit_a, "unit_g": unit_g, "unit_bound": unit_bound, "scale": scale,
        "c": c, "g": g, "a": a,
        "c_terms": tuple(c_terms), "g_terms": tuple(g_terms), "a_terms": tuple(a_terms),
    }


def search_integrator_gains(target):
    """Ranks every two-term mantissa of c1, c2, c3 by the in-band noise of the quantized loop."""
    mantissas = [k for k in TWO_TERM_KEYS if 0.5 <= k < 1]
    target_noise = in_band_noise_gain(target["zeros"], target["poles"])
    results = []
    for m in itertools.product(mantissas, repeat=3):
        c = [m[i] * target["c"][i] * 2 for i in range(3)]
        g = [ns.coefficient_value(nearest_two_term(resonator_gain(target["zero_frequencies"][0], c[0]))),
             ns.coefficient_value(nearest_two_term(resonator_gain(target["zero_frequencies"][1], c[2])))]
        a = [ns.coefficient_value(nearest_two_term(x)) for x in feedback_for_poles(c, g, target["poles"])]
        zeros, poles = realized_ntf(a, c, g)
        if abs(poles).max() >= 1:
            continue
        noise = 10 * np.log10(in_band_noise_gain(zeros, poles) / target_noise)
        terms = sum(len(nearest_two_term(x)) for x in list(c) + g + a)
        results.append((noise, terms, (zeros, poles), c))
    return sorted(results, key=lambda r: r[0])


# -----------------------------------------------------------------------------
# Fixed-point loop runs
# -----------------------------------------------------------------------------

def run_loop(inputs):
    """Runs the bit-exact loop on each row of inputs (s25 words); returns duties and extremes."""
    cases, updates = inputs.shape
    states = tuple(np.zeros(cases, dtype=np.int64) for _ in range(4))
    count = np.zeros(cases, dtype=np.int64)
    duty = np.zeros((cases, updates), dtype=np.int64)
    state_peak = np.zeros((cases, 4), dtype=np.int64)
    excursion = np.zeros(cases, dtype=np.int64)
    clips = np.zeros(cases, dtype=np.int64)
    longest = np.zeros(cases, dtype=np.int64)
    clears = np.zeros(cases, dtype=np.int64)
    for n in range(updates):
        u = inputs[:, n]
        w = u + (states[3] >> (ns.STATE_FRACTION - ns.INPUT_FRACTION))
        excursion = np.maximum(excursion, abs(w))
        duty[:, n], clip, states, new_count = ns.update(states, count, u)
        clips += clip
        longest = np.maximum(longest, new_count)
        clears += clip & (new_count == 0)
        count = new_count
        for i in range(4):
            state_peak[:, i] = np.maximum(state_peak[:, i], abs(states[i]))
    return {"duty": duty, "state_peak": state_peak, "excursion": excursion,
            "clips": clips, "longest": longest, "clears": clears}


def sine(amplitude_steps, frequency, updates, phase=0.0):
    t = np.arange(updates) / SAMPLE_RATE
    return np.round(amplitude_steps * STEP * np.sin(2 * np.pi * frequency * t + phase)).astype(np.int64)


def blackman_harris(n):
    k = 2 * np.pi * np.arange(n) / n
    return 0.35875 - 0.48829 * np.cos(k) + 0.14128 * np.cos(2 * k) - 0.01168 * np.cos(3 * k)


def in_band_snr(duty):
    spectrum = abs(np.fft.rfft(duty * blackman_harris(len(duty)))) ** 2
    tone = spectrum[TONE_BIN - TONE_BINS:TONE_BIN + TONE_BINS + 1].sum()
    noise_bins = np.ones(BAND_BIN + 1, dtype=bool)
    noise_bins[:DC_BINS + 1] = False
    noise_bins[TONE_BIN - TONE_BINS:TONE_BIN + TONE_BINS + 1] = False
    return 10 * np.log10(tone / spectrum[:BAND_BIN + 1][noise_bins].sum())


def predicted_snr(amplitude_steps, zeros, poles):
    """Sine power over in-band noise for white quantizer noise of one step."""
    noise = (1 / 12) * (BAND / (SAMPLE_RATE / 2)) * in_band_noise_gain(zeros, poles)
    return 10 * np.log10(amplitude_steps ** 2 / 2 / noise)


def dbfs(amplitude_steps):
    return 20 * np.log10(amplitude_steps / FULL_SCALE_STEPS)


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--search", action="store_true", help="search two-term integrator gains")
    options = parser.parse_args()

    d = design()
    print(f"Noise-shaper design: order {ORDER}, {SAMPLE_RATE / 1e6} MHz, band {BAND / 1e3:.0f} kHz, "
          f"OSR {OSR:.1f}, out-of-band gain {OUT_OF_BAND_GAIN}")
    print()

    # Coefficients against the model's
    derived = (d["a_terms"], d["c_terms"], d["g_terms"])
    model = (ns.COEFF_A, ns.COEFF_C, ns.COEFF_G)
    print("Coefficient  ideal         two-term          value")
    for name, ideal, terms in [("a1", d["a"][0], ns.COEFF_A[0]), ("a2", d["a"][1], ns.COEFF_A[1]),
                               ("a3", d["a"][2], ns.COEFF_A[2]), ("a4", d["a"][3], ns.COEFF_A[3]),
                               ("c1", d["c"][0], ns.COEFF_C[0]), ("c2", d["c"][1], ns.COEFF_C[1]),
                               ("c3", d["c"][2], ns.COEFF_C[2]),
                               ("g1", d["g"][0], ns.COEFF_G[0]), ("g2", d["g"][1], ns.COEFF_G[1])]:
        print(f"{name:12s} {ideal:<13.7f} {terms_text(terms):17s} {ns.coefficient_value(terms):.9f}")
    print("b_i = a_i (i = 1..4), b5 = 1, so the signal transfer function is 1")
    print(f"state scale from the unscaled loop (c = 1): {d['scale']}")
    if derived != model:
        print("FAIL: derived coefficients differ from jp_model.noise_shaper")
        print(f"  derived {derived}")
        return 1
    print()

    a = [ns.coefficient_value(t) for t in ns.COEFF_A]
    c = [ns.coefficient_value(t) for t in ns.COEFF_C]
    g = [ns.coefficient_value(t) for t in ns.COEFF_G]
    zeros, poles = realized_ntf(a, c, g)
    target_noise = in_band_noise_gain(d["zeros"], d["poles"])
    realized_noise = in_band_noise_gain(zeros, poles)
    realized_frequencies = np.sort(abs(np.angle(zeros)))[::2] * SAMPLE_RATE / (2 * np.pi)
    print("NTF                        target              two-term loop")
    print(f"zeros (Hz)                 {d['zero_frequencies'][0]:7.0f} {d['zero_frequencies'][1]:7.0f}"
          f"     {realized_frequencies[0]:7.0f} {realized_frequencies[1]:7.0f}")
    print(f"pole radii                 {np.sort(abs(d['poles']))[0]:.4f} {np.sort(abs(d['poles']))[-1]:.4f}"
          f"       {np.sort(abs(poles))[0]:.4f} {np.sort(abs(poles))[-1]:.4f}")
    print(f"out-of-band gain           {peak_gain(d['zeros'], d['poles']):.4f}"
          f"              {peak_gain(zeros, poles):.4f}")
    print(f"in-band mean |NTF|^2 (dB)  {10 * np.log10(target_noise):.2f}"
          f"             {10 * np.log10(realized_noise):.2f}")
    print()

    # Bounds: |e| <= 1/2 + 2^-16 steps, each truncation node within its LSB range
    closed, B = closed_loop(a, c, g)
    updates = 20000
    error_gain = abs(impulse_states(closed, -B, updates)).sum(axis=0)
    error_peak = 0.5 + 2.0 ** -ns.INPUT_FRACTION
    node_range = [1, 1, 2, 1]
    truncation = sum(node_range[i] * abs(impulse_states(closed, node_vectors(c)[i], updates)).sum(axis=0)
                     for i in range(4))
    bound = error_peak * error_gain + truncation * LSB_STEPS
    ntf_l1 = 1 + error_gain[3]
    print("State bound with no clipping (steps); saturation at "
          f"{ns.STATE_LIMIT * LSB_STEPS:.3f} steps")
    for i in range(4):
        print(f"  x{i + 1}  {bound[i]:.4f}  (quantizer error {error_peak * error_gain[i]:.4f}, "
              f"truncation {truncation[i] * LSB_STEPS:.2e})")
    print(f"NTF impulse response l1 norm {ntf_l1:.4f}")
    headroom = ns.DUTY_LIMIT + 0.5 - LIMIT / STEP - bound[3] - 2.0 ** -ns.INPUT_FRACTION
    print(f"saturation limit L = {LIMIT} = {LIMIT / STEP:.0f} steps = {LIMIT / STEP / FULL_SCALE_STEPS:.4f} FS")
    print(f"quantizer input at most L + {bound[3]:.4f} steps, {headroom:.3f} steps inside the clip level")
    print(f"loop error |d| at most {bound[3] + error_peak:.4f} steps, limit "
          f"{ns.DIFFERENCE_LIMIT / STEP:.3f} steps")
    if headroom <= 0 or bound.max() >= ns.STATE_LIMIT * LSB_STEPS:
        print("FAIL: the bound does not keep the loop out of clipping and saturation")
        return 1
    print()

    # In-band SNR through the fixed-point loop
    levels = [("-60 dBFS", FULL_SCALE_STEPS * 10 ** -3), ("-20 dBFS", FULL_SCALE_STEPS * 0.1),
              ("-3 dBFS", FULL_SCALE_STEPS * 10 ** -0.15), ("full scale", FULL_SCALE_STEPS),
              ("1.41 FS", FULL_SCALE_STEPS * np.sqrt(2)), ("L", LIMIT / STEP)]
    frequency = TONE_BIN * SAMPLE_RATE / RECORD
    inputs = np.array([sine(amplitude, frequency, SETTLE + RECORD) for _, amplitude in levels])
    run = run_loop(inputs)
    print(f"In-band SNR, {frequency:.0f} Hz sine, 20 Hz to 20 kHz, Blackman-Harris window")
    print("level        amplitude (steps)  dBFS     SNR (dB)  white-noise prediction (dB)")
    for (name, amplitude), duty in zip(levels, run["duty"]):
        print(f"{name:12s} {amplitude:17.3f}  {dbfs(amplitude):6.2f}   {in_band_snr(duty[SETTLE:]):7.1f}"
              f"   {predicted_snr(amplitude, zeros, poles):7.1f}")
    print(f"peak SQNR at L: {in_band_snr(run['duty'][-1][SETTLE:]):.1f} dB")
    print()

    # Stability sweep up to L
    dc_levels = np.concatenate([np.linspace(-LIMIT, LIMIT, 121).astype(np.int64), [-LIMIT + 1, LIMIT - 1]])
    sweep = [np.full(SWEEP_UPDATES, v, dtype=np.int64) for v in dc_levels]
    names = [f"DC {v / STEP:+.2f}" for v in dc_levels]
    for f in [20, 100, 1e3, 5e3, 12e3, 20e3, 40e3, 100e3]:
        for phase in [0, np.pi / 2]:
            sweep.append(np.clip(sine(LIMIT / STEP, f, SWEEP_UPDATES, phase), -LIMIT, LIMIT))
            names.append(f"sine L {f / 1e3:g} kHz")
    sweep.append(sine(FULL_SCALE_STEPS * np.sqrt(2), 12e3, SWEEP_UPDATES, np.pi / 4))
    names.append("12 kHz 1.41 FS")
    generator = np.random.default_rng(1)
    for _ in range(4):
        sweep.append(generator.integers(-LIMIT, LIMIT + 1, SWEEP_UPDATES))
        names.append("uniform random, +/-L")
    for period in [2, 44, 212]:
        square = np.where((np.arange(SWEEP_UPDATES) // (period // 2)) % 2 == 0, LIMIT, -LIMIT)
        sweep.append(square.astype(np.int64))
        names.append(f"square +/-L, {period} updates")
    run = run_loop(np.array(sweep))
    peak = run["state_peak"].max(axis=0) * LSB_STEPS
    print(f"Stability sweep: {len(sweep)} inputs within +/-L, {SWEEP_UPDATES} updates each")
    print(f"  DC levels {len(dc_levels)}, sines at L {16}, 12 kHz at 1.41 FS, random 4, square 3")
    print(f"  largest state (steps)      {peak[0]:.4f} {peak[1]:.4f} {peak[2]:.4f} {peak[3]:.4f}")
    print(f"  largest quantizer input    {run['excursion'].max() / STEP:.4f} steps")
    print(f"  clipped updates            {run['clips'].sum()}")
    if run["clips"].sum() or (peak > bound + 1e-9).any():
        print("FAIL: a sweep input clipped or exceeded the bound")
        return 1
    print()

    # Beyond L: the extremes of s25, to exercise clipping and the clear
    top = (1 << 24) - 1
    beyond = [np.full(BEYOND_UPDATES, top, dtype=np.int64), np.full(BEYOND_UPDATES, -(1 << 24), dtype=np.int64)]
    beyond_names = ["DC 2^24 - 1", "DC -2^24"]
    for period in [8, 64, 254, 1024]:
        square = np.where((np.arange(BEYOND_UPDATES) // (period // 2)) % 2 == 0, top, -(1 << 24))
        beyond.append(square.astype(np.int64))
        beyond_names.append(f"square s25 extremes, {period} updates")
    run = run_loop(np.array(beyond))
    print("Inputs beyond L (not reachable from the Farrow)")
    print("input                            clipped  longest run  clears  largest state (steps)")
    for name, clips, longest, clears, states in zip(beyond_names, run["clips"], run["longest"],
                                                    run["clears"], run["state_peak"]):
        print(f"{name:32s} {clips:7d}  {longest:11d}  {clears:6d}  {states.max() * LSB_STEPS:.3f}")
    print()

    if options.search:
        results = search_integrator_gains(d)
        chosen = [r for r in results if all(np.log2(x) == round(np.log2(x)) for x in r[3])]
        print(f"Search over two-term c1..c3: {len(results)} stable loops")
        print(f"  best in-band noise against the target {results[0][0]:+.3f} dB "
              f"({results[0][1]} terms, out-of-band gain {peak_gain(*results[0][2]):.4f})")
        print(f"  powers of two (this design)       {chosen[0][0]:+.3f} dB ({chosen[0][1]} terms)")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
