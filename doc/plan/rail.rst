.. ===========================================================================
.. rail.rst -- rail monitor and reciprocal units
.. ===========================================================================

5.5 Rail monitor and reciprocal
-------------------------------

Each of the four supply rails is measured by a sigma-delta monitor outside
the block, which sends one bit per ``clk_rail`` cycle on ``rail_bits[r]``. A
bit of 1 counts as +1 and a bit of 0 as 0, so the bit density is the rail
voltage over the monitor's full scale, and the nominal rail has density 0.5.
``jp_rail_cic`` decimates each bitstream by 32 to 192 kHz in the rail domain.
``jp_rail_fir`` takes the words into ``clk_core`` and decimates them by 2 to
96 kHz with a 64-tap low-pass filter. ``jp_recip`` clamps each decimated rail
once per sub-frame and computes its reciprocal for ``jp_correct``
(section 5.6). The word format is the same at every step: u16, density 1.0 =
32768, nominal rail = 16384.

5.5.1 CIC decimators
~~~~~~~~~~~~~~~~~~~~

``jp_rail_cic`` holds four third-order CIC decimators (R = 32, M = 1) with a
DC gain of 32768. All its sums wrap at 16 bits, which holds the largest word
exactly. Its figures are given below.

=============================== =============================================
Figure                          Value
=============================== =============================================
Input rate                      6.144 MHz, one bit per rail
Output rate                     192 kHz, one word per rail every 32 cycles
Response                        ((1 - z^-32) / (1 - z^-1))^3, 94 bits long
Word after reset                y[k] = sum over j = 0 to 93 of h[j] b[32k - 4 - j]
Words with ``cic_fill`` = 0     3 after each rail reset
Integrators and comb delays     3 + 3 per rail, 16 bits each
=============================== =============================================

Here b[t] is the bit taken in the t-th rail cycle after the synchronized rail
reset is released (t = 0 is the first) and k = 1, 2, ... counts the words.
Each integrator adds the register of the one before it, so the integrators
add three cycles of delay. Word k is therefore exact only when its 94 bits all
follow the reset, which is true from k = 4 on. For a constant input the
first three words hold 13.7%, 80.0% and 99.997% of the settled value, and
they go out with ``cic_fill`` = 0. A bitstream of density m/32 built as
b[t] = floor((t + 1) m / 32) - floor(t m / 32) has exactly m ones in every
32 consecutive bits, so every filled word equals 1024 m.

Word schedule. A 5-bit phase counts the rail cycles from the reset. In
phase 31 each word register takes its rail's third integral. In phases 0 to
11 a single subtractor runs the twelve comb steps in place, rail 0 first,
three steps per rail. ``cic_toggle`` flips, and ``cic_fill`` loads, at the
end of phase 11, together with the last comb step. ``cic_word`` and
``cic_fill`` then hold for 20 rail cycles (3.26 us) before the next word
starts to replace them. The adders are ripple-carry, because the rail period
is 163 ns.

Rail reset. ``rst_rail_n`` clears the integrators, the comb delays, the
words and the toggle. If the toggle was 1, the core sees it change and takes
a word of zeros with ``cic_fill`` = 0, which marks every rail stale at once.
Otherwise the first word after the reset marks them stale 44 rail cycles
later.

5.5.2 Decimating filters
~~~~~~~~~~~~~~~~~~~~~~~~

Word capture. ``cic_toggle`` passes through a ``jp_sync2``. When its output
differs from the value of the cycle before, ``cic_word`` and ``cic_fill`` are
copied into core registers. The first three cycles after a core reset only
fill the synchronizer and take no word: the toggle it then shows may be an
old one, whose word may be changing in the comb steps. The constraints must hold the paths from
``cic_word``, ``cic_fill`` and ``cic_toggle`` to their first core registers
to one core period (datapath only). The data then arrive at least one core
period before the copy, and they are held for 3.26 us after the toggle.

History. The last 64 words of rail r are held in the 256x16 SRAM at address
{r, index}. Each word taken is written to the four rails in four cycles, at
the index after the previous one (the index wraps at 64 and starts at 0 after
a core reset).

Filter. After every second word taken since the core reset, and only when 64
words with ``cic_fill`` = 1 have been taken since the last word with
``cic_fill`` = 0 or the last core reset, each rail's output is computed as

    rail_value[r] = min(max(floor((S + 2^14) / 2^15), 0), 65535),
    S = sum over k = 0 to 63 of h[k] x[n - k],

where x[n] is the newest word of rail r. A rail's output is ready 141 +
128 r core cycles after ``cic_toggle`` flips (plus one cycle at some
synchronizer phases). The sum is exact: the product of each 16-bit word and
coefficient is formed as a high and a low byte product, two cycles per tap,
in one carry-save tree (nine rows), one carry chain and a 33-bit
accumulator. The four rails take 512 cycles and five more to drain, well
inside the 704-cycle word period. A word that arrives meanwhile waits, so
its effect on the stale flags never overtakes an output.

The coefficients are fixed, symmetric (h[63 - k] = h[k]), 16-bit with 15
fractional bits, and sum to exactly 2^15, so the DC gain is 1. They are
designed by ``model/rail_design.py`` as a weighted least-squares fit that
also compensates the droop of the CIC, and listed below for k = 0 to 31.

===== ======= ======= ======= ======= ======= ======= ======= =======
k     +0      +1      +2      +3      +4      +5      +6      +7
===== ======= ======= ======= ======= ======= ======= ======= =======
0     0       0       0       0       -1      -1      1       4
8     3       -6      -17     -10     23      53      23      -74
16    -136    -34     198     297     20      -466    -580    72
24    1011    1071    -368    -2226   -2164   1318    7000    11373
===== ======= ======= ======= ======= ======= ======= ======= =======

The figures of the design script for these coefficients are given below.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
CIC and FIR gain, 0 to 20 kHz       -0.0007 dB to +0.0017 dB
FIR gain, 48 to 96 kHz              -79.4 dB at most
FIR group delay                     31.5 words, 164.1 us
Sum of magnitudes                   57100 (1.74 x 2^15)
=================================== ==========================================

Decimated rail registers. ``rail_value[r]`` is the decimated rail register
of rail r, which RAIL0 to RAIL3 read. It is written only at the rail's write
point, the cycle with frame_cyc mod 32 = (8r - 7) mod 32, one cycle before
``jp_recip`` loads the rail (section 5.5.3). An output waits in a hold
register until then, and an output ready in the write point's own cycle is
written in that cycle. The new value is therefore seen from the first cycle
with frame_cyc mod 32 = (8r - 6) mod 32 that is at or after the cycle in
which the output is ready, 0 to 31 cycles later, whatever the phase of
``clk_rail``. The hold registers and ``rail_value`` reset to 16384.

With the CIC, the delay from a change of the rail to ``rail_value`` is about
176 us, so the correction follows rail ripple well below 1 kHz only.

Stale rails. A rail is flagged in ``rail_stale`` while its value is not
fresh. Its value then holds. The rules are given below.

======================================================= ===================================
Event                                                   Effect
======================================================= ===================================
core reset                                              every rail 16384, stale; fill
                                                        count 0
word taken with ``cic_fill`` = 0 (rail reset)           every rail stale, value held;
                                                        fill count 0
no word taken for 1408 core cycles (10.4 us)            every rail stale, value held
output ready (only with 64 filled words)                that rail not stale; its value
                                                        written at its next write point
======================================================= ===================================

After a rail reset the rails are therefore fresh again with the 67th or
68th word (3 + 64, and one more when the output pairing requires it), 351 us
to 360 us after the reset ends. After a core reset the SRAM history is not
trusted either, and the same 64 words are needed. The word held across a
core reset is never taken again. With the rail clock stopped the flag rises
1409 cycles after the last word was taken, which the unit test measures as
1411 cycles after the toggle. The stale flags of the four rails always
change together except at outputs. A rail is fresh from its output on, up
to 31 cycles before ``rail_value`` shows the new value, and a value held
across a stale event is the last output before it.

5.5.3 Reciprocal
~~~~~~~~~~~~~~~~

Rail register. One pipeline serves the four rails in turn. In the cycle
with frame_cyc mod 32 = (8r - 6) mod 32, the cycle after the write point of
``rail_value[r]``, the rail register loads ``rail_value[r]`` clamped to [8192, 24576] (0.5 to 1.5 of nominal). A rail
below 8192 loads 8192 and is muted, and its flag in ``rail_mute`` is set;
the flag is cleared at the rail's next load above the limit. The rail
register resets to 16384, not muted. ``rail_stale`` is not used here, since
``jp_rail_fir`` already holds a stale rail at its last good value.

Newton-Raphson step. The reciprocal r1 = r0 (2 - V r0) of the clamped rail
V (1.0 = 2^14) is computed in the stages below; each stage is one cycle and
holds one table, one carry-save tree or one carry chain.

======= ===================== =============================================================
Cycle   Stage                 Operation
======= ===================== =============================================================
8r - 5  rail register         V, 15 bits, and the mute flag
8r - 4  seed                  r0 = SEED[V[14:8] - 32], 11 bits, 10 fractional bits
8r - 3  V x r0, tree          11 rows of V, sum and carry of 25 bits
8r - 2  V x r0, carry chain   p = V r0 mod 2^25 (24 fractional bits); F = NOT p[24:8]
8r - 1  r0 x F, tree          11 rows of F and the rounding row 2^11, 28 bits
8r      r0 x F, carry chain   recip_value = (r0 F + 2^11)[27:12], 1.0 = 16384
======= ===================== =============================================================

The cycle is frame_cyc mod 32 in which the stage's register holds the
result. F = NOT p[24:8] is 2 - p minus 2^-24, truncated to 16 fractional
bits, so no negation is needed. The stages after the rail register run in
every cycle without an enable, because the rail register holds rail r from
8r - 5 to 8r + 2.

Seed table. The table has 65 entries of 11 bits, one for each 256 codes of
V from 8192 to 24576 (the last entry serves 24576 alone). Each entry is the
integer that minimizes the largest deviation of V r0 from 1 over its codes,
which is at most 0.0155. The entries come from ``model/rail_design.py`` and are typed
into ``rtl/jp_recip.sv``. Over every code of the clamped range the relative
error of ``recip_value`` against 2^28 / V lies between -2.53 x 10^-4 (at
V = 8448) and +4.3 x 10^-5, and ``recip_value`` lies between 10922 and 32760.

Outputs. ``recip_load`` is high in the cycle with frame_cyc mod 32 = 8r, with
``recip_rail`` = r, ``recip_value`` and ``recip_mute`` valid. So the rail
register of rail r loads 6 cycles before ``recip_load``, and the reciprocal
register in ``jp_correct`` loads at the end of the ``recip_load`` cycle.
After a core reset ``recip_load`` is low in the first cycle (frame_cyc = 0),
and the first rail register load of rail 0 is at frame_cyc = 26.

5.5.4 Verification and synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/unit/run_rail.sh`` runs ``jp_rail_cic``, ``jp_rail_fir`` and two
``jp_recip`` on asynchronous clocks (162.8002 ns and 7.3982 ns) and compares
every output with ``jp_model.rail``, bit for bit. It runs under Verilator,
or under Icarus for a four-state run (``run_rail.sh icarus``). The
bitstreams are density patterns m/32 (m = 0, 1, 8, 15, 16, 24, 31, 32), then
first-order sigma-delta streams of a 0.5 +/- 0.15 sine on rails 0 to 2 and a
ramp from 0.5 to 0.2 on rail 3 (which mutes it). The run includes a rail
reset, 25 us with the rail clock stopped and a core reset, each in
mid-traffic. The core reset ends while ``cic_toggle`` is 1 and the combs of
the next word are running.
The rail clock runs 244 ppm below 6.144 MHz, so the filter outputs drift
through every phase of the sub-frame. Each change of ``rail_value[r]`` must
be first seen at frame_cyc mod 32 = (8r - 6) mod 32, each output at the
first write point after it, and ``jp_recip`` must load it in that cycle.
The second ``jp_recip`` is fed every rail word from 0 to 65535. The last run,
on the RTL of commit 40a7b22, gave the results below, the same under both
simulators.

=================================================== ==========================
Check                                               Result
=================================================== ==========================
CIC words equal to the model, with their timing     767 of 767
Filled density words equal to 1024 m                93 of 93
Rail value sequences equal to the model             4 rails, 1020 values
Stale flag sequences equal to the model             4 rails
Write points: outputs at each of 32 phases, wait    1012 values loaded 1 cycle after
0 to 31 cycles                                      their write, 32 of 32 phases
Stale after the rail clock stopped                  1411 cycles after the toggle
Reciprocal loads equal to the model                 all, 65536 words swept
Total                                               277963 passed, 0 failed
=================================================== ==========================

The first synthesis of each unit alone (Yosys with the flow's settings, slow
Liberty at 1.08 V and 125 C, SRAM as a black box) and OpenSTA at 7.3982 ns
with 0.22 ns uncertainty and 5% derates, without wires and with 0.5 ns input
delays, gave the figures below. ``jp_rail_cic`` is timed at 162.7604 ns with
the 70 ns input delay of ``rail_bits``; its register-to-register figure is at
7.3982 ns, the target that synthesis uses for the whole block. The figures
are estimates before placement.

=============== ======= ====== ===========================================================
Unit            Cells   Flops  Longest path
=============== ======= ====== ===========================================================
jp_rail_cic     2714    462    72.5 ns from the 70 ns input delay; 4.72 ns register to register
jp_rail_fir     2687    342    5.24 ns, SRAM output to sample register; 4.49 ns in logic
jp_recip        2734    149    3.25 ns, seed register through the refinement tree
jp_sync2        7       2
jp_reset_sync   4       2
=============== ======= ====== ===========================================================

The cell counts include ABC's buffers. The rail domain is above its plan
(1,500 cells), because its 192 integrator bits and 192 comb-delay bits need a
flop, a synchronous reset gate and an adder or enable bit each.
