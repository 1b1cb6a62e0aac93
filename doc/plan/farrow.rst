.. ===========================================================================
.. farrow.rst -- cubic Lagrange interpolator
.. ===========================================================================

5.3 Farrow interpolator
-----------------------

``jp_farrow`` raises the rate of every channel from 96 kHz to 4.224 MHz
with a cubic Lagrange interpolator in Farrow form. It holds the half-band
outputs of each channel until their push, keeps a window of four samples
per channel, and computes one output every 4 cycles, channel c of
sub-frame sf on ``fw_data`` with ``fw_valid`` high at frame_cyc =
32 sf + 4c. The output interpolates between y[q-2] and y[q-1] of the window
(y[q-3], y[q-2], y[q-1], y[q]) at mu = k/44, with k = sf mod 44
(section 3). ``FARROW_MULTS`` (1 to 3, default 1) sets the number of
multipliers. The outputs are the same for every value.

5.3.1 Arithmetic
~~~~~~~~~~~~~~~~

With (p0, p1, p2, p3) the window, the Lagrange polynomial through
t = -1, 0, 1, 2 is z = p1 + c1 mu + c2 mu^2 + c3 mu^3, where
6 c3 = -p0 + 3p1 - 3p2 + p3, 2 c2 = p0 - 2p1 + p2 and
6 c1 = -2p0 - 3p1 + 6p2 - p3. The unit computes 6 c3, 2 c2 and 6 c1 exactly
from three differences, runs Horner's rule on the integer k with the powers
of 44 folded into shift-add constants, and divides by 6 x 44^3 = 511104
once at the end.

.. code-block:: text

   e0 = p2 - p0        e1 = p2 - p1        e2 = p2 - p3
   C3 = e0 - e2 - 3 e1                                 6 c3
   T  = 2 e1 - e0                                      2 c2
   M  = 2 e0 + 3 e1 + e2                               6 c1
   H2 = C3 k + 132 T                                   132 = 3 x 44
   H1 = H2 k + 1936 M                                  1936 = 44^2
   H0 = H1 k                                           6 x 44^3 z = 511104 p1 + H0
   S  = sum of sign_i (H0 >>> (36 - s_i)) + p1 2^8 + 2^7
   z' = S >>> 8
   z  = min(max(z', -L), L)                            L = 15 x 2^20

Every step up to H0 is exact. The division by 511104 multiplies by
R = 34419973, which is 2^44 / 511104 rounded to the nearest integer, written
as ten signed digits sign_i 2^(s_i):
R = 2^25 + 2^20 - 2^18 + 2^16 + 2^14 - 2^12 + 2^10 + 2^8 + 2^2 + 2^0.
Each digit gives one term H0 >>> (36 - s_i), rounded towards minus infinity
on a grid of 2^-8 output LSB, so the constant multiply is a sum of twelve
rows and needs no multiplier. Before saturation z' differs from the exact
value p1 + H0/511104 by less than 0.841 LSB: 0.5 from the final rounding,
0.310 from R (0.321 x max abs(H0) / 2^44) and 0.031 from the ten rounded
terms (eight rounded down, two up, 2^-8 each). ``tests/unit/farrow_vectors.py
rounding`` measures at most 0.817 LSB over every window of the values
-(2^24 - 1), -1, 0, 1 and 2^24 - 1 and 3,000 random windows, at all 44
phases. The widths below hold for every window of s25 samples within
+/-(2^24 - 1), from the sum of the magnitudes of each quantity's weights, at
the worst k.

=========== ========= =============================
Quantity    Format    Largest magnitude
=========== ========= =============================
e0, e1, e2  s26       2^25 - 2
C3          s28       8 (2^24 - 1)
T           s27       4 (2^24 - 1)
M           s29       12 (2^24 - 1)
H2          s35       2^33.04
H1          s40       2^38.67
H0          s45       2^43.95
S           s35       2^33.6
z'          s27       1.25 (2^24 - 1) + 1
z           s25       L = 15,728,640
=========== ========= =============================

L is 240 duty steps or 1.875 FS, chosen in section 5.4.3 so that the noise
shaper is stable for every input within +/-L. The largest interpolated
value of a window within +/-(2^24 - 1) is 1.25 times its largest sample (at
mu = 1/2), so a half-band output above 192 steps can be saturated here.
The clipped 12 kHz tone of 1.41 FS (181 steps) passes unsaturated.

5.3.2 Holding registers and windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hb_data`` with ``hb_valid`` high is written into the holding register of
its channel and phase (16 registers of 25 bits). A holding register keeps
its value until the half-band writes it again.

The eight windows form a ring that turns by one channel at the end of every
window read (frame_cyc mod 4 = 3), so each read takes the window at the head
and the head moves to the tail. A window is pushed on its way to the tail:
its samples move by one and the held sample of its channel enters as
y[q]. Channel c is pushed with y[2n] after its read for sub-frame 43, at
the end of frame_cyc 1363 + 4c, and with y[2n+1] after its read for
sub-frame 87, at the end of frame_cyc 2771 + 4c. These are the first reads
after the push points of section 3 (1344 and 2752) that no longer need the
old window, because the pipeline (section 5.3.3) reads a window 13 cycles
before its output. Every output uses the window that section 3 gives it.

A core reset clears one written flag per holding register and a 3-bit fill
count per window, not the 1,200 data bits. A push takes zero from a holding
register whose flag is clear, and the read gives zero for each of the
4 - fill oldest positions of the head window. The fill count of a window
rises by one at each push up to 4. This gives the same outputs as clearing
every register.

5.3.3 Pipeline
~~~~~~~~~~~~~~

The output of channel c at T = 32 sf + 4c passes the registers below. Each
stage of a multiplier, and of the division, holds one carry-save tree or one
carry chain. The schedule is
fixed, so ``fw_valid`` = (frame_cyc mod 4 = 0) and ``fw_chan`` =
frame_cyc[4:2] are decoded from ``frame_cyc`` directly, and only ``fw_data``
is a register of this unit.

====== ============================== ================================================
Cycle  Register loaded at the end     Logic in front of it
====== ============================== ================================================
T - 13 e0, e1, e2, p1, k              head window, fill mask, three 26-bit
                                      carry chains
T - 12 C3, T, M, p1, k                carry-save sums of 3 to 4 rows, carry chains
T - 11 step 1 sum and carry           6 partial-product rows of C3 k, 2 rows of 132 T
T - 10 H2                             35-bit carry chain
T - 8  step 2 sum and carry           6 rows of H2 k, 3 rows of 1936 M, 2^7
T - 7  H1                             40-bit carry chain
T - 5  step 3 sum and carry           6 rows of H1 k
T - 4  H0                             45-bit carry chain
T - 3  scale sum and carry            10 terms of R, p1 2^8, one constant row
T - 2  z'                             35-bit carry chain
T - 1  ``fw_data``                    saturation to +/-L
====== ============================== ================================================

Multipliers. A step uses its multiplier for the carry-save cycle and the
carry-chain cycle that follows. Step 1, step 2 and step 3 of the channels
start in cycles with frame_cyc mod 4 = 1, 0 and 3, so one multiplier can
serve all three steps. The steps are assigned as below, and each multiplier
is as wide as its widest step. H2, H1 and H0 each have their own register,
loaded only in its step's carry-chain cycle.

============= ============================= =====================================
FARROW_MULTS  Multiplier 0                  Multiplier 1, 2
============= ============================= =====================================
1             steps 1, 2, 3 (45 bits)
2             steps 1 and 3 (45 bits)       step 2 (40 bits)
3             step 1 (35 bits)              step 2 (40 bits), step 3 (45 bits)
============= ============================= =====================================

The first outputs after a core reset (T = 0, 4, 8 and 12 of frame 0) come
from reads made before the reset ended, so ``fw_data`` is forced to 0 for
them. The windows are empty then, and the model gives 0 as well.
``fw_valid`` is also high during the reset, when frame_cyc is held at 0,
and the noise shaper ignores it there.

Clock gating. The storage and the coefficient stage run on the outputs of
``jp_clock_gate`` cells, each with ``scan_en`` as its test enable, as
listed below. The multipliers and the output stage, which work in three
cycles of every four, and the flags and fill counts run on ``clk``.

======================== ============================ =================================
Gate                     Registers                    Enable
======================== ============================ =================================
holding (16)             one holding register         ``hb_valid`` with its channel and
                         (25 bits)                    phase
window ring              the eight windows            frame_cyc mod 4 = 3
                         (800 bits)
coefficient, difference  e0 to e2, p1, k (109 bits)   frame_cyc mod 4 = 3
coefficient, sums        C3, T, M, p1, k and the      frame_cyc mod 4 = 0
                         later p1 and k (171 bits)
======================== ============================ =================================

Ports. The ports of ``jp_farrow`` are listed below.

================= ===== ====== ================================================
Port              Dir   Width  Function
================= ===== ====== ================================================
clk               in    1      ``clk_core``
rst_n             in    1      synchronized core reset
scan_en           in    1      test enable of the clock gates
frame_cyc         in    12     frame cycle
hb_valid          in    1      one half-band output
hb_chan           in    3      its channel
hb_phase          in    1      0 for y[2n], 1 for y[2n+1]
hb_data           in    25     s25
fw_valid          out   1      frame_cyc mod 4 = 0
fw_chan           out   3      frame_cyc[4:2]
fw_data           out   25     z, s25 within +/-L
================= ===== ====== ================================================

Model. ``jp_model.farrow.Farrow`` holds the windows and the holding
registers of the eight channels. ``push(chan, y)`` shifts y into a window,
``hold(chan, phase, y)`` and ``push_held(phase)`` model the holding
registers, and ``output(chan, k)`` returns z. ``jp_model.farrow.interpolate``
holds the arithmetic of one output.

Verification. ``tests/unit/run_farrow.sh`` first checks the rounding bound
above, then runs the unit for ``FARROW_MULTS`` = 1, 2 and 3 under Verilator
(or Icarus, four-state) with the kit's clock-gate cell model, and compares
every output with the model, bit for bit, in value, channel and cycle. The
run covers 10 frames: random full-range samples, runs of +/-(2^24 - 1) that
drive the output to +/-L (722 saturated outputs), small values, the first
frame after a reset without half-band outputs and one later frame without
them, holding registers written twice in a frame, and a second core reset
one cycle before a push reaches the windows. It compares 7039 outputs for
each value of ``FARROW_MULTS``, and all three pass under both simulators.

Synthesis. The unit alone, synthesized with the commands of
``flow/1_synth.tcl`` and timed by OpenSTA at the slow corner (1.08 V,
125 C) with ideal clocks, no wires, 0.22 ns uncertainty, 5% derates and
1.0 ns of input and output delay, gives the figures below. The cell counts
leave out ABC's buffers.

============= ======== ======= ============ =========== ================
FARROW_MULTS  Cells    Flops   Clock gates  ABC buffers Worst slack (ns)
============= ======== ======= ============ =========== ================
1             9,596    1,833   19           287         2.06
2             11,289   1,908   19           276         2.02
3             12,283   1,968   19           199         1.94
============= ======== ======= ============ =========== ================

The worst path starts at ``frame_cyc`` (the read target and phase). The
worst path between registers has 2.69 ns of slack.

