# =============================================================================
# audio_in.py -- cycle model of the audio input ports
# =============================================================================
"""Cycle model of jp_audio_in, written from the specification's section 5.1.

step() takes the inputs of one core cycle and returns the outputs as they are
during that cycle; the state then moves to the next cycle.
"""

CHANNELS = 8
FIFO_DEPTH = 16
COUNT_MODULO = 1 << 16


class AudioIn:
    """Port model: stream FIFO, frame assembly, hand-over and counters."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.fifo = []
        self.ready = 0
        self.expect = 0
        self.assembly = [None] * CHANNELS
        self.frame_waiting = None
        self.frame_load = 0
        self.frame_data = None
        self.repeat_used = True
        self.underrun_count = 0
        self.discard_count = 0
        self.discard_pending = 0

    def outputs(self, rst_n):
        return {
            "s_audio_ready": self.ready if rst_n else 0,
            "frame_load": self.frame_load,
            "frame_data": self.frame_data,
            "underrun_count": self.underrun_count,
            "discard_count": self.discard_count,
        }

    def step(self, rst_n, valid, chan, data, frame_cyc, hist_clear_done):
        visible = self.outputs(rst_n)
        if not rst_n:
            self.reset()
            return visible

        push = valid and visible["s_audio_ready"]
        pop = len(self.fifo) > 0 and self.frame_waiting is None
        frame_start = frame_cyc == 0 and hist_clear_done

        # Counters see last cycle's discards one cycle late
        self.discard_count = (self.discard_count + self.discard_pending) % COUNT_MODULO
        self.discard_pending = 0

        # Hand-over decided on the state at the start of the cycle
        self.frame_load = 1 if frame_start else 0
        if frame_start:
            if self.frame_waiting is not None:
                self.frame_data = list(self.frame_waiting)
                self.frame_waiting = None
                self.repeat_used = False
            else:
                self.underrun_count = (self.underrun_count + 1) % COUNT_MODULO
                if self.repeat_used:
                    self.frame_data = [0] * CHANNELS
                self.repeat_used = True

        # One word from the head of the FIFO into the frame
        if pop:
            word_chan, word_data = self.fifo.pop(0)
            self.assemble(word_chan, word_data)

        if push:
            self.fifo.append((chan, data))

        self.ready = 1 if hist_clear_done and len(self.fifo) < FIFO_DEPTH else 0
        return visible

    def assemble(self, word_chan, word_data):
        if word_chan == self.expect:
            self.assembly[word_chan] = word_data
            self.expect = (self.expect + 1) % CHANNELS
            if self.expect == 0:
                self.frame_waiting = list(self.assembly)
        elif word_chan == 0:
            # The partial frame is lost; this word starts a new one
            self.discard_pending = self.expect
            self.assembly[0] = word_data
            self.expect = 1
        else:
            # The partial frame and this word are lost, up to the next channel 0
            self.discard_pending = self.expect + 1
            self.expect = 0
