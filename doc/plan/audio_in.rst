.. ===========================================================================
.. audio_in.rst -- audio input unit
.. ===========================================================================

5.1 Audio input
---------------

``jp_audio_in`` takes channel-tagged words from the audio stream, assembles
them into frames of eight samples and hands one frame to ``jp_halfband`` at
every frame boundary (frame_cyc = 0). A frame is handed over only when it is
complete, with channels 0 to 7 in order, so the eight channels of the block
always stay on the same sample.

Stream FIFO. A word is accepted on a rising edge of ``clk_core`` at which
``s_audio_valid`` and ``s_audio_ready`` are both high. It enters a FIFO of
16 words, each holding the tag and the sample (27 bits). The FIFO is a shift
register with its head in entry 0, so the tag check starts from a register.
The first free entry takes the stream word in every cycle, and only an
accepted word is counted into the fill, so ``s_audio_valid`` drives no entry
enable. ``s_audio_ready`` is a register, high in a cycle when
``hist_clear_done`` was high in the previous cycle and the FIFO holds fewer
than 16 words at the start of the cycle. It is ANDed with the synchronized
core reset, so it is low in every cycle in which that reset is low.

Frame assembly. While no complete frame waits, the head word leaves the
FIFO in every cycle and is checked against the expected tag, which starts at
0 after reset. The rules are given below.

=============================== ===================================== ====================
Head word                       Action                                Words discarded
=============================== ===================================== ====================
tag = expected tag              stored, expected tag + 1              0
tag = 0, expected tag e > 0     partial frame dropped, word stored    e
                                as channel 0, expected tag 1
any other tag, expected tag e   partial frame and word dropped,       e + 1
                                expected tag 0
=============================== ===================================== ====================

With the expected tag at 0, every word with a non-zero tag is therefore
discarded, up to the next channel 0. When channel 7 is stored the frame is
complete and waits for the hand-over. While it waits, no word leaves the
FIFO, so a source more than two frames ahead sees ``s_audio_ready`` fall.

Hand-over. In the cycle with frame_cyc = 0, if ``hist_clear_done`` is high,
the unit decides on the state at the start of that cycle. A complete frame is
copied into ``frame_data`` and released. Otherwise all eight channels
underrun together. The first underrun frame after a complete one repeats the
last frame handed over, and every later one feeds zero (design review R6).
After a core reset the first underrun feeds zero. ``frame_load`` is high in
the next cycle (frame_cyc = 1) with ``frame_data`` valid, in every frame that
starts with ``hist_clear_done`` high, and in no other. Before
``hist_clear_done`` rises no frame is loaded and no underrun is counted.

Timing of a word. A word accepted in cycle t can leave the FIFO in cycle
t + 1 at the earliest, one word per cycle. The frame is complete at the end
of the cycle in which its channel 7 leaves the FIFO. A frame whose channel 7
leaves the FIFO by the end of frame_cyc = 2815 is handed over at the next
frame_cyc = 0, so a channel 7 accepted at frame_cyc = 2814, with the FIFO
empty and no frame waiting, is still on time. A word accepted during a
hand-over, at frame_cyc = 0 or 1, goes into the FIFO like any other. If a
complete frame was waiting at frame_cyc = 0, the words behind it start to
leave the FIFO at frame_cyc = 1. If the hand-over was an underrun, assembly
never paused and the partial frame goes on growing.

Counters. The two counters are 16 bits wide, count modulo 2^16 and are
cleared only by the core reset. They are listed below.

=============== ================================================== ========================
Counter         Counts                                             Visible
=============== ================================================== ========================
underrun_count  frames handed over as underruns (repeat or zero)   from frame_cyc = 1
discard_count   words accepted and dropped by the assembly rules   two cycles after the
                                                                   word leaves the FIFO
=============== ================================================== ========================

Every accepted word is either handed over in a frame, counted in
``discard_count``, or still in the FIFO or the partial frame. A core reset
empties the FIFO and drops the partial frame and any waiting frame.

Verification. ``tests/unit/run_audio_in.sh`` compares the unit with the
cycle model ``jp_model.audio_in`` in every cycle (ready, hand-over, frame
data and both counters) over three seeded runs of about 180,000 cycles each.
The runs cover steady traffic, bursts against back-pressure, a stall of four
frames, tag faults and two core resets in mid-traffic, with a word offered in
the first cycle in which ``s_audio_ready`` can be high after a reset. The
script runs Verilator, or Icarus in four states with the argument
``icarus``.
