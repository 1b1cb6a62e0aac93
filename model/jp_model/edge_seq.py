# =============================================================================
# edge_seq.py -- cycle model of the edge sequencer ports
# =============================================================================
"""Cycle model of jp_edge_seq, written from the specification's section 5.7.

step() takes the inputs of one core cycle and returns the output registers as
they are during that cycle; the state then moves to the next cycle.
"""

CHANNELS = 8
OUTPUTS = 16
FRAME_CYCLES = 2816
SUB_FRAME_CYCLES = 32
HALF_FINE_STEPS = 512
FINE_PER_CYCLE = 16
NO_EDGE = 512


def next_frame_cycle(frame_cyc, rst_n):
    """jp_sched: the frame cycle of the next clock cycle."""
    if not rst_n:
        return 0
    return (frame_cyc + 1) % FRAME_CYCLES


def half_start(channel, frame_cyc):
    """Frame cycle at which the half running in this cycle started."""
    cycle_in_half = (frame_cyc - 4 * channel) % SUB_FRAME_CYCLES
    return (frame_cyc - cycle_in_half) % FRAME_CYCLES, cycle_in_half


def half_is_rising(start):
    """A half that starts in an even sub-frame is rising."""
    return (start // SUB_FRAME_CYCLES) % 2 == 0


def leg_samples(position, rising, cycle):
    """Ideal leg level at each fine step of one cycle of a half."""
    samples = []
    for fine in range(FINE_PER_CYCLE):
        step = FINE_PER_CYCLE * cycle + fine
        if rising:
            samples.append(1 if step < position else 0)
        else:
            samples.append(1 if step >= position else 0)
    return samples


def cycle_output(samples):
    """Level at the end of the cycle, and the fine step from which it holds."""
    level = samples[-1]
    fine = FINE_PER_CYCLE - 1
    while fine > 0 and samples[fine - 1] == level:
        fine -= 1
    return level, fine


class EdgeSequencer:
    """Port model: levels and fine codes for sixteen legs."""

    def __init__(self):
        self.reset_sync = [0, 0]
        self.clear_outputs()
        self.pending = [None] * OUTPUTS
        self.half_position = [None] * OUTPUTS
        self.half_rising = [False] * CHANNELS
        self.safe = [True] * CHANNELS

    def clear_outputs(self):
        self.level = [0] * OUTPUTS
        self.fine = [0] * OUTPUTS

    def outputs(self):
        level = 0
        fine = 0
        for i in range(OUTPUTS):
            level |= self.level[i] << i
            fine |= self.fine[i] << (4 * i)
        return level, fine

    def step(self, rst_port_n, frame_cyc, out_enable, edge_load, edge_chan,
             edge_pos_a, edge_pos_b):
        # The raw port reset clears the outputs without a clock
        if not rst_port_n:
            self.clear_outputs()
        visible = self.outputs()

        # Synchronized reset, two flops behind the raw port
        rst_n = self.reset_sync[1]
        self.reset_sync = [rst_port_n, self.reset_sync[0]]

        if rst_n:
            self.update_outputs(frame_cyc)
        else:
            self.clear_outputs()
        if not rst_port_n:
            self.clear_outputs()

        # Half start in the next cycle: positions, direction and enable
        for channel in range(CHANNELS):
            _, cycle = half_start(channel, frame_cyc)
            if cycle != SUB_FRAME_CYCLES - 1:
                continue
            self.half_position[2 * channel] = self.pending[2 * channel]
            self.half_position[2 * channel + 1] = self.pending[2 * channel + 1]
            if not rst_n:
                continue
            start = (frame_cyc + 1) % FRAME_CYCLES
            rising = half_is_rising(start)
            self.half_rising[channel] = rising
            if rising:
                self.safe[channel] = not out_enable
        if not rst_n:
            self.half_rising = [False] * CHANNELS
            self.safe = [True] * CHANNELS

        if edge_load:
            self.pending[2 * edge_chan] = edge_pos_a
            self.pending[2 * edge_chan + 1] = edge_pos_b
        return visible

    def update_outputs(self, frame_cyc):
        """Output registers for this cycle of every half."""
        for i in range(OUTPUTS):
            channel = i // 2
            if self.safe[channel]:
                self.level[i] = 0
                self.fine[i] = 0
                continue
            position = self.half_position[i]
            if position is None:
                raise ValueError(f"leg {i} leaves the safe state with no edge position")
            _, cycle = half_start(channel, frame_cyc)
            level, fine = cycle_output(
                leg_samples(position, self.half_rising[channel], cycle))
            if level != self.level[i]:
                self.level[i] = level
                self.fine[i] = fine
