#!/usr/bin/env python3
# =============================================================================
# rail_design.py -- rail FIR coefficients and reciprocal seed table
# =============================================================================

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from jp_model import rail  # noqa: E402

# Rates
RAIL_CLOCK_HZ = 6.144e6
CIC_DECIMATION = 32
CIC_ORDER = 3
FIR_RATE_HZ = RAIL_CLOCK_HZ / CIC_DECIMATION
FIR_TAPS = 64

# FIR targets
PASS_EDGE_HZ = 20000.0
STOP_EDGE_HZ = 48000.0
STOP_WEIGHT = 10.0
GRID_POINTS = 4000
COEFFICIENT_ONE = 1 << 15

# Seed table and Newton-Raphson formats
RAIL_MIN = 8192
RAIL_MAX = 24576
RAIL_ONE = 16384
SEED_INDEX_SHIFT = 8
SEED_FRACTION_BITS = 10


def cic_response(frequency):
    """Magnitude of the third-order CIC, normalized to 1 at DC."""
    x = np.pi * np.asarray(frequency, dtype=float) / RAIL_CLOCK_HZ
    ratio = np.ones_like(x)
    nonzero = x != 0
    ratio[nonzero] = np.sin(CIC_DECIMATION * x[nonzero]) / (CIC_DECIMATION * np.sin(x[nonzero]))
    return np.abs(ratio) ** CIC_ORDER


def fir_response(coefficients, frequency):
    taps = np.arange(len(coefficients))
    phase = np.exp(-2j * np.pi * np.outer(frequency, taps) / FIR_RATE_HZ)
    return np.abs(phase @ coefficients)


def design_fir():
    """Weighted least-squares symmetric FIR with CIC droop compensation."""
    frequency = np.linspace(0.0, FIR_RATE_HZ / 2, GRID_POINTS)
    half = FIR_TAPS // 2
    offsets = half - 0.5 - np.arange(half)
    basis = 2.0 * np.cos(2.0 * np.pi * np.outer(frequency, offsets) / FIR_RATE_HZ)

    passband = frequency <= PASS_EDGE_HZ
    stopband = frequency >= STOP_EDGE_HZ
    desired = np.zeros_like(frequency)
    weight = np.zeros_like(frequency)
    desired[passband] = 1.0 / cic_response(frequency[passband])
    weight[passband] = 1.0
    weight[stopband] = STOP_WEIGHT

    solution, *_ = np.linalg.lstsq(basis * weight[:, None], desired * weight, rcond=None)
    return np.concatenate([solution, solution[::-1]])


def quantize_fir(coefficients):
    """16-bit coefficients with 15 fractional bits summing exactly to 2^15."""
    quantized = np.round(coefficients * COEFFICIENT_ONE).astype(np.int64)
    half = FIR_TAPS // 2

    # The two centre taps take the rounding residue, so DC gain is exactly 1.
    residue = COEFFICIENT_ONE - int(quantized.sum())
    quantized[half - 1] += residue // 2
    quantized[half] += residue // 2
    return quantized


def fir_figures(quantized):
    frequency = np.linspace(0.0, FIR_RATE_HZ / 2, 20001)
    fir = fir_response(quantized / COEFFICIENT_ONE, frequency)
    total = fir * cic_response(frequency)
    passband = frequency <= PASS_EDGE_HZ
    stopband = frequency >= STOP_EDGE_HZ
    return {
        "sum": int(quantized.sum()),
        "largest": int(np.abs(quantized).max()),
        "absolute_sum": int(np.abs(quantized).sum()),
        "pass_high_db": 20 * np.log10(total[passband].max()),
        "pass_low_db": 20 * np.log10(total[passband].min()),
        "stop_db": 20 * np.log10(fir[stopband].max()),
        "delay_us": (FIR_TAPS - 1) / 2 / FIR_RATE_HZ * 1e6,
    }


def design_seeds():
    """Seed per interval of 256 codes, minimizing the largest |1 - V r0|."""
    one = 1 << (14 + SEED_FRACTION_BITS)
    seeds = []
    for index in range(RAIL_MIN >> SEED_INDEX_SHIFT, (RAIL_MAX >> SEED_INDEX_SHIFT) + 1):
        low = index << SEED_INDEX_SHIFT
        high = min(low + (1 << SEED_INDEX_SHIFT) - 1, RAIL_MAX)
        values = np.arange(low, high + 1, dtype=np.int64)
        best_seed = None
        best_error = None
        for seed in range(one // (high + 1) - 2, one // low + 3):
            error = np.max(np.abs(1.0 - values * seed / one))
            if best_error is None or error < best_error:
                best_seed = seed
                best_error = error
        seeds.append(best_seed)
    return seeds


def seed_figures(seeds):
    one = 1 << (14 + SEED_FRACTION_BITS)
    values = np.arange(RAIL_MIN, RAIL_MAX + 1, dtype=np.int64)
    first = RAIL_MIN >> SEED_INDEX_SHIFT
    seed_of = np.array([seeds[(value >> SEED_INDEX_SHIFT) - first] for value in values])
    seed_error = np.max(np.abs(1.0 - values * seed_of / one))

    results = np.array([rail.recip(int(value))[0] for value in values], dtype=float)
    relative = results * values / (RAIL_ONE * RAIL_ONE) - 1.0
    return {
        "entries": len(seeds),
        "width": max(seeds).bit_length(),
        "seed_error": seed_error,
        "worst_low": relative.min(),
        "worst_high": relative.max(),
        "worst_value": int(values[np.argmax(np.abs(relative))]),
    }


def main():
    coefficients = quantize_fir(design_fir())
    fir = fir_figures(coefficients)
    seeds = design_seeds()

    print("FIR: 64 taps, 192 kHz to 96 kHz, CIC droop compensated")
    print(f"  coefficient sum        {fir['sum']} (2^15)")
    print(f"  largest coefficient    {fir['largest']}")
    print(f"  sum of magnitudes      {fir['absolute_sum']}")
    print(f"  CIC and FIR, 0-20 kHz  {fir['pass_low_db']:+.4f} dB to {fir['pass_high_db']:+.4f} dB")
    print(f"  FIR, 48-96 kHz         {fir['stop_db']:.1f} dB")
    print(f"  group delay            {fir['delay_us']:.1f} us")

    half = coefficients[:FIR_TAPS // 2]
    print("  taps 0 to 31 (tap 63 - k equals tap k):")
    for row in range(0, len(half), 8):
        print("   " + " ".join(f"{int(value):6d}" for value in half[row:row + 8]))

    matches = True
    if list(int(value) for value in half) != list(rail.FIR_COEFFICIENTS):
        print("FIR coefficients differ from jp_model.rail.FIR_COEFFICIENTS")
        matches = False

    if seeds != list(rail.SEED_TABLE):
        print("seed table differs from jp_model.rail.SEED_TABLE")
        matches = False

    if matches:
        figures = seed_figures(seeds)
        print(f"Seed table: {figures['entries']} entries of {figures['width']} bits, "
              f"index V[14:8] from {RAIL_MIN >> SEED_INDEX_SHIFT}")
        print(f"  largest seed error |1 - V r0|       {figures['seed_error']:.5f}")
        print(f"  reciprocal error over 8192..24576   {figures['worst_low']:+.3e} to "
              f"{figures['worst_high']:+.3e} (worst at {figures['worst_value']})")

    print("  seeds:")
    for row in range(0, len(seeds), 8):
        print("   " + " ".join(f"{value:5d}" for value in seeds[row:row + 8]))

    return 0 if matches else 1


if __name__ == "__main__":
    sys.exit(main())
