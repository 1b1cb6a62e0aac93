.. ===========================================================================
.. halfband.rst -- half-band interpolator
.. ===========================================================================

5.2 Half-band interpolator
--------------------------

``jp_halfband`` doubles the sample rate of every channel from 48 kHz to
96 kHz with a symmetric half-band filter of 127 taps (32 coefficient pairs
and a centre tap). One pre-adder and one 25 x 18 multiply-accumulate serve
the eight channels in a burst of 274 cycles after each frame hand-over. The
history is held in four 256x32 SRAMs and the coefficients in a fifth.

Arithmetic. The sample ``x[n]`` of a channel is the one handed over at
frame_cyc = 0 of frame n. With ``g_j`` the pair coefficients and ``c`` the
centre coefficient of the active page, the burst of frame n computes two
outputs of every channel as follows.

.. code-block:: text

   p_j       = x[n-j] + x[n-63+j]                      j = 0 .. 31
   A_even    = sum over j = 0 .. 31 of g_j * p_j
   A_odd     = c * x[n-31]
   y[2n]     = saturate((A_even + 2^15) >>> 16)
   y[2n+1]   = saturate((A_odd + 2^15) >>> 16)
   saturate(v) = min(max(v, -(2^24 - 1)), 2^24 - 1)

Every step is exact integer arithmetic, and ``>>>`` is an arithmetic shift
(division by 2^16 rounded towards minus infinity). The widths are listed
below.

================= ======== ==============================================
Quantity          Format   Range
================= ======== ==============================================
x                 s24      -2^23 to 2^23 - 1
g_j, c            s18      -2^17 to 2^17 - 1, 16 fractional bits
p_j (pre-add)     s25      -2^24 to 2^24 - 2
g_j * p_j         s43      magnitude at most 2^41
accumulator       s48      -2^47 to 2^47 - 1
y                 s25      -(2^24 - 1) to 2^24 - 1, FS = 2^23
================= ======== ==============================================

The accumulator cannot overflow for any input and any 18-bit coefficient
set. Each product has a magnitude of at most 2^24 x 2^17 = 2^41, so a sum
of 32 products lies within +/-2^46, and adding the rounding constant 2^15
keeps every partial sum within +/-(2^46 + 2^15). That is inside the 48-bit
range of +/-2^47. The centre product is at most 2^40. The largest sum,
2^46, occurs with every coefficient at -2^17 and every sample at -2^23, and
the unit test runs that case. The output is saturated, not wrapped, because
a full-scale input can reach 2.6 FS at y[2n] with the default set (the sum
of the magnitudes of its even-phase taps is 2.60).

Samples before the first burst after a core reset count as zero. While
``coef_valid`` is low, both outputs of every channel are 0, and the history
still advances.

Default coefficient set. ``tests/cases/hb_default_coeffs.hex`` holds the
default page, 33 words with g_0 to g_31 at words 0 to 31 and c at word 32.
``model/halfband_design.py`` generates it with numpy. It fits the passband
of the half-band response (0 to 20 kHz at 96 kHz) with Lawson's weighted
least squares, so the stopband (28 to 48 kHz) mirrors it. Each coefficient
is rounded to the 18-bit signed word with 16 fractional bits of the
first-stage coefficient table of "Low-Power and High-Efficiency Class-D
Audio Amplifier Using Composite Interpolation Filter for Digital
Modulators" (section II.1, Table 1). That table itself is a 14-tap
even-length filter and is not a half-band set. The words whose rounding
residuals are nearest one half are then moved by one step, so that the pair
coefficients sum to exactly 32768 (0.5) and the DC gain of both phases is
exactly 1. The centre word is 65536 (1.0). The five outermost pair words
round to zero, so 107 taps are non-zero. The response of the quantized set
is given below.

=============================================== ===================
Figure (quantized set)                          Value
=============================================== ===================
passband ripple, 0 to 20 kHz                    0.00068 dB peak to peak
stopband attenuation, 28 to 48 kHz              87.0 dB
image rejection, tones 0 to 20 kHz              87.0 dB
sum of pair words                               32768
centre word                                     65536
=============================================== ===================

The image of a tone at f appears at 48 kHz - f. Because the centre word is
exactly one half of the gain and every other even tap is zero, the
quantized filter is still an exact half-band filter, so the passband and
stopband errors are equal.

Memories. Copies A and B of a bank hold the same samples, so that both taps
of a pair are read in one cycle, one from each copy. The memories are laid
out as shown below.

=============== ========== ==============================================
SRAM            Address    Word
=============== ========== ==============================================
history A0, B0  {c[1:0],   x[m] of channel c (0 to 3) at index m mod 64,
                index}     bits [23:0], bits [31:24] zero
history A1, B1  {c[1:0],   the same for channels 4 to 7
                index}
coefficients    128 p + j  word j of page p (p = 0, 1, j = 0 to 32),
                           coefficient in bits [17:0]
=============== ========== ==============================================

The index n of the current sample counts bursts modulo 64 from 0 at core
reset. Writing x[n] at index n overwrites x[n-64], which no output needs.
Coefficient words 33 to 127 of each page are not read.

Burst. ``frame_load`` at frame_cyc = 1 marks ``frame_data`` valid, and the
write phase begins two cycles later. The samples are taken from
``frame_data`` as the SRAMs write them, so ``frame_data`` must hold until the
end of frame_cyc = 7. ``jp_audio_in`` holds it until the next hand-over. The
cycles of a burst are given below, as the cycles in which each access is
started.

================= ============================================================
frame_cyc         Activity
================= ============================================================
1                 ``frame_load``
3 to 6            write phase, slot k (started at 3 + k) writes x[n] of
                  channels k and k + 4 at index n into all four SRAMs
7 to 270          264 read steps, step s of channel c started at 7 + 33 c + s
45 + 33 c         y[2n] of channel c on ``hb_data`` (``hb_phase`` = 0)
46 + 33 c         y[2n+1] of channel c (``hb_phase`` = 1)
3 to 276          data-path clock enabled (274 cycles, 9.7% of a frame)
================= ============================================================

The write phase comes before every read, so a bank is never written in a
cycle in which it is read. Each read step sends the addresses below, with
n the index of the burst and p the active page.

=========== ======================== ======================== ============
Step s      Copy A (bank c[2])       Copy B (bank c[2])       Coefficient
=========== ======================== ======================== ============
0 to 31     {c[1:0], (n - s) mod 64} {c[1:0], (n + 1 + s)     128 p + s
                                     mod 64}
32 (centre) not read                 {c[1:0], (n + 33) mod    128 p + 32
                                     64}, which is x[n-31]
=========== ======================== ======================== ============

Pipeline. A step started in cycle I passes the registers below. Each stage
holds at most one partial-product tree or one carry chain.

====== ========================== ==========================================
Cycle  Register loaded at the end Logic in front of it
====== ========================== ==========================================
I      SRAM port registers        6-bit index adders, enables
I + 1  (SRAM inputs sampled)      wires to the SRAM pins
I + 2  tap A, tap B, coefficient  SRAM clock-to-output (5.13 to 5.30 ns),
                                  then the bank mux only (bank c[2])
I + 3  p (s25), coefficient hold  copy A tap forced to 0 at the centre step,
                                  25-bit pre-adder
I + 4  product, carry-save        radix-4 Booth rows and a ten-row 3:2 tree
       (2 x 48 bits)              (five levels), exact modulo 2^48
I + 5  accumulator (48 bits)      one 3:2 level and a 48-bit carry chain,
                                  2^15 instead of the accumulator at steps
                                  0 and 32
I + 6  ``hb_data`` and controls   shift and saturation
====== ========================== ==========================================

The tap registers stand right after the bank mux with nothing else in that
stage, because the SRAM clock-to-output leaves about 0.9 ns of the cycle.
Starting the accumulator at 2^15 adds the rounding constant without a
separate adder. The Booth rows hold each row's sign bit inverted, and one
constant row removes the offset this adds, so no row needs sign extension.

History clear. After core reset the unit writes zeros to addresses 0 to 255
of all four history SRAMs in frame_cyc 0 to 255. ``hist_clear_done`` is
high from frame_cyc = 257 until the next core reset. A ``frame_load`` that
arrives during the clear waits, and its burst writes in frame_cyc 257 to
260 with its outputs at 299 + 33 c and 300 + 33 c. ``jp_audio_in`` raises
no ``frame_load`` before ``hist_clear_done``, so this does not occur in the
block.

Coefficient pages. ``active_page`` and ``coef_valid`` reset to 0. In a cycle
with frame_cyc = 0, if ``swap_req`` is high and ``swap_done`` is low,
``active_page`` takes ``swap_page`` and ``coef_valid`` and ``swap_done``
rise. ``swap_done`` falls in the cycle after ``swap_req`` is seen low. A
burst runs within frame_cyc 2 to 531 and a swap happens only at
frame_cyc = 0, so no output mixes two coefficient sets. The burst of the
frame that starts with the swap uses the new page.

Coefficient window. An access on ``acc_valid`` is started in a cycle in which
the burst starts no coefficient read (every cycle except frame_cyc 7 to 270
of a burst). It is performed at the end of the next cycle, and ``acc_done``
is high three cycles after the start, with ``acc_rdata`` valid in the same
cycle. ``acc_wdata`` and ``acc_wmask`` drive the SRAM directly, so they must
hold until ``acc_done``. ``acc_valid`` high in the cycle after ``acc_done``
is a new access. An access waits at most 264 cycles. The page rules are
checked in ``jp_win_core``.

Clock gating. The tap, coefficient, pre-add, multiplier, accumulator and
``hb_data`` registers run on the output of a ``jp_clock_gate``. Its enable
is high during the burst and its pipeline and while ``acc_valid`` is high,
and its test enable is ``scan_en``. The SRAM clocks, the port registers and
all control registers run on ``clk``, so the history clear and window
accesses never wait for the gated clock.

Ports. The ports of ``jp_halfband`` are listed below (section 1.3 gives
their meaning between units).

================= ===== ====== ================================================
Port              Dir   Width  Function
================= ===== ====== ================================================
clk               in    1      ``clk_core``
rst_n             in    1      synchronized core reset
scan_en           in    1      test enable of the clock gate
frame_cyc         in    12     frame cycle
frame_load        in    1      ``frame_data`` valid
frame_data        in    192    x[n] of channel c in bits [24c+23:24c]
hist_clear_done   out   1      history clear finished
hb_valid          out   1      one output
hb_chan           out   3      its channel
hb_phase          out   1      0 for y[2n], 1 for y[2n+1]
hb_data           out   25     s25, saturated
swap_req          in    1      page swap request (level)
swap_page         in    1      page to make active
swap_done         out   1      swap performed (level)
active_page       out   1      page in use
coef_valid        out   1      a page has been made active since reset
acc_valid         in    1      window access, held until ``acc_done``
acc_we            in    1      1 for a write
acc_addr          in    8      coefficient SRAM word address
acc_wdata         in    32     write data
acc_wmask         in    32     bit mask of the write
acc_done          out   1      access performed
acc_rdata         out   32     read data, valid with ``acc_done``
================= ===== ====== ================================================

Model. ``jp_model.halfband.HalfBand(coeff_words)`` computes the arithmetic
above per frame. Its method ``frame(samples8)`` takes the eight samples of
one frame and returns the eight values of y[2n] and of y[2n+1].

Verification. ``tests/unit/run_halfband.sh`` checks that the committed
default set equals the generator's output, runs the unit with the kit's
SRAM and clock-gate models (``FUNCTIONAL``) and compares every output with
the model, bit for bit, in value, channel, phase and cycle. It runs 366
frames: random full-range samples on the default set and on a random 18-bit
set, 140 frames of the largest accumulator sum, 162 frames of a full-scale
maximum-length sequence (degree 23) on the default set, a core reset in
mid-burst, five page swaps, and four page loads over the window. Each word
is written in two halves with complementary bit masks, during a burst or
during the history clear, and read back.
It also checks ``hist_clear_done``, the 274 gated clock edges of a frame
without window traffic, and that no control output is unknown after reset.
Under Verilator 5.046 the run gives 18,751 checks passed and none failed.
The sequence gives 2,592 outputs, of which 24 are saturated. An output
stage that wraps instead fails 1,802 checks. With the argument ``icarus``
the same test runs under Icarus 13 in four-state logic. No gate-level or
scan simulation has been run on this unit.

Synthesis estimate. ``jp_halfband`` alone was synthesized with the
project's synthesis recipe (Yosys with Booth and Kogge-Stone mapping, ABC
at 7.398 ns on the slow Liberty) and timed with OpenSTA at 7.3982 ns with
0.22 ns uncertainty, 5% derates, ideal clocks and no wires. The SRAMs are
Liberty black boxes, so the figures below are estimates before placement.

=============================================== ===================
Figure                                          Value
=============================================== ===================
cells without ABC buffers (with them)           4,077 (4,173)
flip-flops                                      395
standard-cell area                              53,834 um^2
SRAM to tap register, arrival and slack         5.53 ns, 1.43 ns
SRAM to coefficient register, arrival           5.38 ns
multiplier stage, arrival                       4.64 ns
accumulator stage, arrival                      4.19 ns
pre-add stage, arrival                          3.65 ns
=============================================== ===================
