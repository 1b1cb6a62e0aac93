.. ===========================================================================
.. noise_shaper.rst -- fourth-order noise shaper
.. ===========================================================================

5.4 Noise shaper
----------------

``jp_noise_shaper`` quantizes the Farrow output u of each channel to a duty
y of 513 levels (-256 to +256 steps) with a fourth-order noise-shaping loop.
It updates channel c once per sub-frame, when ``fw_valid`` arrives with
``fw_chan`` = c, and holds the loop state of each channel between updates.
One data path serves the eight channels. The input u is s25 with one duty
step = 2^16 units, so full scale (2^23) is 128 steps.

5.4.1 Loop design
~~~~~~~~~~~~~~~~~

The loop is a cascade of integrators with distributed feedback, the
topology of "Low-Power and High-Efficiency Class-D Audio Amplifier Using
Composite Interpolation Filter for Digital Modulators" (section II.2,
Fig. 5, Table 3). Every coefficient is a power of two or a sum of two signed
powers of two, and each pair of integrators is closed into a resonator by a
feedback g. That loop is third order at 1.024 MHz for an 8 kHz band, so it
is not reused. The loop here is designed by the same method for 4.224 MHz
and a 20 kHz band (oversampling ratio 105.6), in the steps below.

#. The noise transfer function (NTF) has two zero pairs at the positions
   that minimize the in-band noise, 0.340 and 0.861 of the band edge
   (6.80 kHz and 17.22 kHz).
#. Its poles are those of the maximally flat high-pass response with an
   out-of-band gain of 1.2. Section II.2 (Table 4) of the reference trades
   this gain against the largest stable input of its one-bit loop and
   chooses 1.2.
#. The loop is realized with every integrator gain at 1. Each state is then
   scaled by a power of two so that its bound (section 5.4.3) is at most
   that of the last state. That sets c1 to c3.
#. Each resonator feedback g is rounded to two terms. The feedback gains
   a1 to a4 are solved for the poles with the rounded g, then rounded to
   two terms.

The quantizer has 513 levels and never overloads in use (section 5.4.3), so
the input is fed to every integrator with the same gain as the feedback
(b_i = a_i) and directly to the quantizer (b5 = 1). The signal transfer
function is then exactly 1 and the loop filter sees only the quantization
error. The reference's one-bit loop feeds the first integrator only.

The coefficients are listed below. ``model/ns_design.py`` derives them and
fails if they differ from the model's.

=========== ============ ======================= =============
Coefficient Designed     Two-term                Value
=========== ============ ======================= =============
a1, b1      0.1589975    2^-3 + 2^-5             0.15625
a2, b2      0.1891251    2^-3 + 2^-4             0.1875
a3, b3      0.2319776    2^-2 - 2^-6             0.234375
a4, b4      0.3058189    2^-2 + 2^-4             0.3125
c1          0.0625       2^-4                    0.0625
c2          0.125        2^-3                    0.125
c3          0.25         2^-2                    0.25
g1          0.0016368    2^-9 - 2^-12            0.001708984
g2          0.0026251    2^-9 + 2^-11            0.002441406
b5          1            1                       1
=========== ============ ======================= =============

The NTF of the two-term loop is compared with the designed one below.

=============================== ================ ================
Figure                          Designed         Two-term loop
=============================== ================ ================
zero frequencies                6800, 17223 Hz   6948, 16609 Hz
pole radii                      0.8790, 0.9479   0.8753, 0.9473
out-of-band gain                1.2000           1.2051
in-band mean of abs(NTF)^2      -74.48 dB        -74.05 dB
l1 norm of the impulse response                  3.3334
=============================== ================ ================

A search over every two-term value of c1 to c3 (``ns_design.py --search``,
85,184 loops) finds 1.22 dB less in-band noise at best, with three more
terms. Powers of two were kept for c1 to c3, so those products cost no
adder, and the noise is far below the other limits of the block.

5.4.2 Arithmetic
~~~~~~~~~~~~~~~~

The states x1 to x4 are s25 with one step = 2^22 units. An update of a
channel with input u computes the following, in this order. ``>>>`` is an
arithmetic shift (rounding towards minus infinity), and every shifted term
is rounded on its own.

.. code-block:: text

   w     = u + (x4 >>> 6)                                   s26
   r     = (w + 2^15) >>> 16                                s10, -260 to 260
   clip  = r > 256 or r < -256
   y     = min(max(r, -256), 256)                           duty output
   d     = sat(u - y * 2^16, 2^18 - 1)                      s19, 2^16 per step
   x1'   = sat(x1 + 8d + 2d - (x2 >>> 9) + (x2 >>> 12), 2^24 - 1)
   x2'   = sat(x2 + (x1' >>> 4) + 8d + 4d, 2^24 - 1)
   x3'   = sat(x3 + (x2 >>> 3) + 16d - d - (x4 >>> 9) - (x4 >>> 11), 2^24 - 1)
   x4'   = sat(x4 + (x3' >>> 2) + 16d + 4d, 2^24 - 1)
   sat(v, m) = min(max(v, -m), m)

The terms in d are a_i d on the state grid (d has 6 fewer fractional bits),
so they are exact. x2' takes the new x1' and x4' the new x3', which places
each resonator's zeros on the unit circle. The sums before saturation fit
in 26 bits.

Clipping. A channel counts its clipped updates in a row. The 64th clipped
update in a row writes zero to all four states and to the count, in place
of x1' to x4', so a loop that has run into the quantizer's end restarts from
rest. An update that does not clip sets the count to zero. The duty output
of every update is y.

5.4.3 Saturation limit and stability
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Farrow output is saturated to L = 15 x 2^20 = 15,728,640, which is
240 steps or 1.875 FS. The loop is stable for every input sequence within
+/-L, by the argument below, and the clipped 12 kHz tone of 1.41 FS
(181 steps) passes unsaturated.

While no update clips, the quantizer error e = y - (u + x4) lies within
1/2 + 2^-16 steps (the second part from x4 >>> 6), and y = u + x4 + e, so
d = -(x4 + e). The states are then a linear response to e and to the
truncation of the shifted terms. The sum of the magnitudes of each impulse
response gives the bounds below, for any input.

====== ============== ================= ================
State  Bound (steps)  From truncation   Saturation level
====== ============== ================= ================
x1     0.7674         2.0e-5            4.0
x2     0.9399         2.2e-5            4.0
x3     0.9957         1.8e-5            4.0
x4     1.1667         1.4e-5            4.0
====== ============== ================= ================

With abs(u) at most L and abs(x4) at most 1.1667 steps, the quantizer input
u + x4 stays within 241.17 steps, 15.33 steps inside the clip level of
256.5. No update clips, so the bound holds for the next update as well,
starting from the zero state after reset. The bound also keeps every state
below its saturation level by a factor of 3.4, and abs(d) below
1.67 steps, far inside its limit of 4 steps. Neither saturation nor the
clear acts in use. The argument holds for inputs up to 255.3 steps, and L
leaves 15 steps of that for a margin.

5.4.4 Results
~~~~~~~~~~~~~

``model/ns_design.py`` runs the model's arithmetic (section 5.4.2) and
prints the figures below. The in-band SNR is taken over 20 Hz to 20 kHz
from a 32 ms record of a 1 kHz sine after 1 ms of settling, with a
Blackman-Harris window. Distortion products count as noise. The white-noise
prediction assumes an error of one step, uniform and white, shaped by the
NTF.

=========== ================= ========== ============== ====================
Level       Amplitude (steps) dBFS       SNR (dB)       White-noise
                                                        prediction (dB)
=========== ================= ========== ============== ====================
-60 dBFS    0.128             -60.00     81.3           84.2
-20 dBFS    12.80             -20.00     119.9          124.2
-3 dBFS     90.62             -3.00      136.8          141.2
full scale  128.0             0.00       139.7          144.2
1.41 FS     181.0             3.01       142.2          147.2
L           240.0             5.46       144.8          149.7
=========== ================= ========== ============== ====================

The peak SQNR is 144.8 dB, at L. The stability sweep of the same script runs
147 inputs within +/-L for 16384 updates each, as listed below. No update
clipped, and every state stayed within its bound.

=============================================== ================================
Inputs                                          Result
=============================================== ================================
123 DC levels from -L to +L, with -L+1 and L-1  largest states 0.375, 0.511,
                                                0.585, 0.748 steps (all inputs)
16 sines of amplitude L, 20 Hz to 100 kHz       largest quantizer input
                                                240.61 steps (all inputs)
12 kHz sine of 1.41 FS (the clipped tone)       no update clipped
4 uniform random sequences within +/-L
3 square waves +/-L, periods 2, 44, 212
=============================================== ================================

Inputs beyond L cannot come from the Farrow. The same script drives the
extremes of s25 to show the clipping count and the clear at work, as listed
below (8192 updates each).

==================================== ========= ============ ====== =============
Input                                Clipped   Longest run  Clears Largest state
==================================== ========= ============ ====== =============
DC 2^24 - 1                          0         0            0      0.177
DC -2^24                             0         0            0      0.000
square 2^24 - 1 and -2^24, period 8  0         0            0      0.091
same, period 64                      0         0            0      0.092
same, period 254                     208       63           2      4.000
same, period 1024                    0         0            0      0.188
==================================== ========= ============ ====== =============

With the period of 254 updates, the quantizer clips through most of each
half period, the states run to saturation, and the clear restarts the loop
twice. In the other cases the loop follows u to the quantizer's end without
clipping.

5.4.5 Dead-time indices
~~~~~~~~~~~~~~~~~~~~~~~

The dead-time tables are indexed by the unquantized leg duties, 256 + u/2^16
steps for leg A and 256 - u/2^16 for leg B, divided by 16 and rounded down.
They are computed from the same update's u, so quantization noise never
switches the offsets.

.. code-block:: text

   index_a = (u >>> 20) + 16                       = {~u[24], u[23:20]}
   index_b = min((2^24 - u) >>> 20, 31)

index_a lies in 0 to 31 for every s25 value. index_b reaches 32 only at
u = -2^24, where it is clamped to 31.

5.4.6 Pipeline
~~~~~~~~~~~~~~

An update whose ``fw_valid`` is high in cycle F passes the registers below.
The outputs are registered, and ``ns_valid`` is high in cycle F + 2 with
``ns_chan`` = ``fw_chan`` of cycle F. That is within the 28 cycles of
section 1.3.

========= ================================== ==========================================
Cycle     Register loaded at the end         Logic in front of it
========= ================================== ==========================================
F         u, channel                         none
F + 1     the outputs, y, u, clip count,     x4 from the ring, 26-bit carry chain,
          ring positions 1 to 4              clamp, indices, count and live flag,
                                             clear of the old pieces
F + 2     d, new count, partial sum of x3'   11-bit carry chain and saturation, 4-row
                                             carry-save sum and 26-bit carry chain
F + 3     ring position 31: x3', partial     3-row sum, 26-bit carry chain and
          sum of x4'                         saturation, partial sum
F + 4     ring position 31: x4', partial     the same, with x3' from position 31
          sum of x1'
F + 5     ring position 31: x1', partial     the same
          sum of x2'
F + 6     ring position 31: x2'              the same, with x1' from position 31
========= ================================== ==========================================

Each integrator sum of section 5.4.2 is split over two cycles, as listed
below. The partial sum holds the rows of old pieces and, except for x3',
the rows of d. It is added in the cycle before the integrator's own cycle,
which adds at most two more rows and saturates. The rows of d for x3' wait
for that cycle, since d is loaded only at the end of cycle F + 2. Both sums
are taken modulo 2^26, so the split gives the bits of the single sum, which
fits in 26 bits.

===== ================================================ =======================
Piece Partial sum, cycle F + 2 + j                     Cycle F + 3 + j
===== ================================================ =======================
x3'   x3 + (x2 >>> 3) - (x4 >>> 9) - (x4 >>> 11)       partial + 16d - d
x4'   x4 + 16d + 4d                                    partial + (x3' >>> 2)
x1'   x1 + 8d + 2d - (x2 >>> 9) + (x2 >>> 12)          partial
x2'   x2 + 8d + 4d                                     partial + (x1' >>> 4)
===== ================================================ =======================

One partial-sum adder and one integrator adder serve the four pieces, one
per cycle, so they serve a new channel every 4 cycles. The rows of each
cycle are selected by the cycle.

The live flag acts ahead of both adders. At the end of cycle F + 1 the
channel's four pieces move into positions 1 to 4, and their state bits
(24:0) are loaded as zero unless the channel is live. The adders then read
the ring with no gate in front of them. The clear drives 100 flop inputs
and has the whole of cycle F + 1 for it.

Storage. The states are held in a ring of 32 positions of 27 bits that
moves by one position every cycle, so it turns once per sub-frame. Each
channel owns four consecutive positions, holding x3, x4, x1 and x2 in that
order. In cycle F + 3 + j position 0 holds piece j of the channel, and its
new value enters at position 31. Every other position goes round unchanged,
apart from the clear at the end of cycle F + 1. The reads are from fixed
positions (2 to 5 in cycle F + 1, 1, 2 and 4 in cycles F + 2 to F + 5, and
31 in cycles F + 4 and F + 6), so no read needs a multiplexer. Bits 26:25
of the four pieces hold the live flag and the clip count: {live, count[5]},
count[4:3], count[2:1] and {count[0], 0}.

The positions of a channel are fixed relative to its slot, so the unit
relies on ``fw_valid`` every 4 cycles in channel order, as ``jp_farrow``
drives it (section 5.3). An assertion checks that order.

Reset. A core reset clears bit 26 of the 32 positions, which holds the
live flag of every channel, and the pipeline's valid bits. A channel whose
live flag is clear reads as zero for every state and the count, and its
next update writes the flag again. The clear after 64 clipped updates
writes the flag as 0. ``ns_valid`` is low until 2 cycles after the first
``fw_valid``, and ``fw_valid`` high in the first cycle after the reset is
taken.

Ports. The ports of ``jp_noise_shaper`` are listed below.

================= ===== ====== ================================================
Port              Dir   Width  Function
================= ===== ====== ================================================
clk               in    1      ``clk_core``
rst_n             in    1      synchronized core reset
fw_valid          in    1      one Farrow output
fw_chan           in    3      its channel
fw_data           in    25     u, s25
ns_valid          out   1      one update, 2 cycles after ``fw_valid``
ns_chan           out   3      its channel
ns_duty           out   10     y, s10, -256 to +256
ns_index_a        out   5      dead-time table index of leg A
ns_index_b        out   5      dead-time table index of leg B
================= ===== ====== ================================================

Model. ``jp_model.noise_shaper.NoiseShaper`` holds the state of the eight
channels. Its method ``step(chan, u)`` performs one update and returns
(y, index_a, index_b). The function ``update`` holds the arithmetic of one
update on integers or numpy arrays, and ``ns_design.py`` runs it.

Verification. ``tests/unit/run_noise_shaper.sh`` runs the unit under
Verilator (or Icarus, four-state) and compares every output with the model,
bit for bit, in duty, both indices, channel and cycle. The run covers 4000
updates of each channel: random inputs within +/-L, a 20 kHz sine at L, DC
steps that include +/-L and the s25 extremes, random full-range s25 input,
multiples of 2^20 and their neighbours (the index edges), the 12 kHz tone
of 1.41 FS, a ramp over the whole s25 range, and a square wave of the s25
extremes with a half period of 288 updates that clips 230 updates and
clears its channel 3 times. It starts in the first cycle after reset and has
a second reset in mid-traffic, two cycles after an input. It compares 31996
outputs and passes under both simulators.

Synthesis. The unit alone, synthesized with the commands of
``flow/1_synth.tcl``, has 4,818 cells, 4,731 of them without buffers, and
1,001 flops. OpenSTA at the slow corner (1.08 V, 125 C) with ideal clocks,
no wires, 0.22 ns uncertainty and 5% derates gives a worst slack of
2.761 ns. That path is the integrator of x3', from the register of d
through the 3-row sum, carry chain and saturation to ring position 31
(4.22 ns). The partial sums follow with 2.856 ns of slack, the quantizer
with 2.977 ns and the clear with 5.477 ns.
