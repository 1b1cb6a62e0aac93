# =============================================================================
# chain.py -- whole-block model from audio to edge positions
# =============================================================================
"""Frame n starts at core cycle 2816 n, counted from the first cycle after
the synchronized core reset is released, and sub-frame S at cycle 32 S.
Row H of the position table holds the positions of the sixteen outputs in
the half-carriers that start in sub-frame H (channel c at cycle 32 H + 4c).
They come from the Farrow output of sub-frame H - 2 and from the
reciprocal register loaded in sub-frame H - 1.
"""

import numpy as np

from . import rail
from .audio_in import AudioIn
from .correct import Correct
from .farrow import Farrow
from .halfband import HalfBand
from .noise_shaper import NoiseShaper

# Schedule
CHANNELS = 8
OUTPUTS = 16
RAILS = 4
FRAME_CYCLES = 2816
SUB_FRAME_CYCLES = 32
SUB_FRAMES = 88
FARROW_PHASES = 44
HALF_STEPS = 512
DUTY_LIMIT = 256
DUTY_UNITS = 1 << 16
HALF_DELAY = 2
NO_ROW = -1

# Rail bitstreams
DENSITY_STEPS = 32
SETTLE_WORDS = 256

# Bench stimulus timing; hist_clear_done rises at frame_cyc 257 of frame 0
PUSH_START_CYCLE = 16
HISTORY_CLEAR_DONE_CYCLE = 257


def rail_of(channel):
    return channel // 2


def density_bits(density, count, first=0):
    """Rail bitstream of density m/32: bit t = floor((t+1)m/32) - floor(tm/32)."""
    return [((t + 1) * density) // DENSITY_STEPS - (t * density) // DENSITY_STEPS
            for t in range(first, first + count)]


def settled_rail_values(densities):
    """Decimated rail word of each rail once the CIC and FIR have filled."""
    fir = rail.RailFir()
    streams = [rail.cic(density_bits(m, SETTLE_WORDS * rail.CIC_DECIMATION)) for m in densities]
    history = []
    for index in range(SETTLE_WORDS):
        words = [stream[index][0] for stream in streams]
        fill = min(stream[index][1] for stream in streams)
        if fir.word(words, fill):
            history.append(list(fir.value))

    # Constant input gives a constant word once the FIR history is full
    settled = history[-1]
    assert all(values == settled for values in history[-8:])
    return settled


def handed_over_frames(audio, first_frame, frame_count):
    """Samples handed over in frames 0 to frame_count - 1 under the bench protocol.

    audio holds N_A frames of eight samples. Frame first_frame + j is pushed
    during frame first_frame + j - 1, channels 0 to 7 in order, from
    PUSH_START_CYCLE on. The audio input model decides every hand-over,
    so underrun repeats and zeros follow its rules.
    """
    port = AudioIn()
    frames = []
    queue = []
    for frame in range(frame_count):
        pushed = frame + 1 - first_frame
        if 0 <= pushed < len(audio):
            queue = [(c, int(audio[pushed][c])) for c in range(CHANNELS)]
        handed = None
        for frame_cyc in range(FRAME_CYCLES):
            cycle = frame * FRAME_CYCLES + frame_cyc
            valid = 1 if queue and frame_cyc >= PUSH_START_CYCLE else 0
            chan, data = queue[0] if valid else (0, 0)
            visible = port.step(1, valid, chan, data & 0xFFFFFF, frame_cyc,
                                cycle >= HISTORY_CLEAR_DONE_CYCLE)
            if valid and visible["s_audio_ready"]:
                queue.pop(0)
            if visible["frame_load"]:
                handed = [signed_word(word, 24) for word in visible["frame_data"]]
        assert not queue, f"frame {frame}: stream words not taken"
        frames.append(handed if handed is not None else [0] * CHANNELS)
    return frames


def signed_word(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


class ChainResult:
    """Signals of one run, one row per sub-frame."""

    def __init__(self, sub_frames):
        self.farrow = np.zeros((sub_frames, CHANNELS), dtype=np.int64)
        self.duty = np.zeros((sub_frames, CHANNELS), dtype=np.int64)
        self.index_a = np.zeros((sub_frames, CHANNELS), dtype=np.int64)
        self.index_b = np.zeros((sub_frames, CHANNELS), dtype=np.int64)
        self.positions = np.full((sub_frames, OUTPUTS), NO_ROW, dtype=np.int64)
        self.halfband_even = []
        self.halfband_odd = []


class Chain:
    """Half-band, Farrow, noise shaper and correction of the eight channels.

    rails is either four constant rail words or a function of the sub-frame
    returning the four rail words whose reciprocals load in that sub-frame.
    correct and shaper replace the unit models, for variants in the analysis.
    """

    def __init__(self, coeff_words, table_a, table_b, rails, correct=None, shaper=None):
        self.halfband = HalfBand(coeff_words)
        self.farrow = Farrow()
        self.shaper = shaper if shaper is not None else NoiseShaper()
        self.correct = correct if correct is not None else Correct()
        self.table_a = list(table_a)
        self.table_b = list(table_b)
        if callable(rails):
            self.rails = rails
        else:
            constant = list(rails)
            self.rails = lambda sub_frame: constant
        self.reciprocal_cache = {}

    def reciprocal(self, rail_value):
        if rail_value not in self.reciprocal_cache:
            self.reciprocal_cache[rail_value] = rail.recip(rail_value)
        return self.reciprocal_cache[rail_value]

    def run(self, frames, channels=range(CHANNELS)):
        """Runs frames x[0..N-1] (eight samples each); returns a ChainResult."""
        sub_frames = SUB_FRAMES * len(frames)
        result = ChainResult(sub_frames)
        for n, samples in enumerate(frames):
            y_even, y_odd = self.halfband.frame(samples)
            result.halfband_even.append(y_even)
            result.halfband_odd.append(y_odd)
            for sf in range(SUB_FRAMES):
                # y[2n] serves sub-frames 44 to 87, y[2n+1] from the next frame on
                if sf == FARROW_PHASES:
                    for c in channels:
                        self.farrow.push(c, y_even[c])
                self.sub_frame(result, n * SUB_FRAMES + sf, sf % FARROW_PHASES, channels)
            for c in channels:
                self.farrow.push(c, y_odd[c])
        return result

    def sub_frame(self, result, sub_frame, phase, channels):
        half = sub_frame + HALF_DELAY
        rail_values = self.rails(half - 1)
        for c in channels:
            z = self.farrow.output(c, phase)
            duty, index_a, index_b = self.shaper.step(c, z)
            result.farrow[sub_frame, c] = z
            result.duty[sub_frame, c] = duty
            result.index_a[sub_frame, c] = index_a
            result.index_b[sub_frame, c] = index_b
            if half >= result.positions.shape[0]:
                continue
            recip, mute = self.reciprocal(rail_values[rail_of(c)])
            rising = half % 2 == 0
            position_a, position_b = self.correct.step(
                c, duty, recip, mute, index_a, index_b, rising, self.table_a, self.table_b)
            result.positions[half, 2 * c] = position_a
            result.positions[half, 2 * c + 1] = position_b


def high_steps(positions, first_sub_frame=0):
    """Fine steps at level 1 in each half: pos in a rising half, 512 - pos in a falling one."""
    rows = np.arange(positions.shape[0]) + first_sub_frame
    rising = (rows % 2 == 0)[:, None]
    return np.where(rising, positions, HALF_STEPS - positions)
