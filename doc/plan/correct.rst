.. ===========================================================================
.. correct.rst -- correction unit
.. ===========================================================================

5.6 Correction
--------------

``jp_correct`` turns the quantized duty y of each channel into the edge
positions of its two legs. It scales y by the reciprocal of the channel's
rail, feeds the rounding remainder back per channel, adds the dead-time
offsets of both legs, limits the positions to the half-carrier and loads the
edge register of ``jp_edge_seq``. Channel c uses rail c/2. One channel passes
through the unit in every slot of 4 cycles.

5.6.1 Schedule
~~~~~~~~~~~~~~

Channel c enters in the cycle with frame_cyc mod 32 = 4c, in sub-frame sf.
Its stages are listed below; each holds its result in a register at the end
of its cycle.

============= ======================= =====================================================
Cycle (4c +)  Stage                   Operation
============= ======================= =====================================================
0             operands                duty and table indices of channel c
1             gain tree               y x reciprocal + feedback in carry-save form; both
                                      dead-time tables read at {c, index}
2             rounding                carry chain; scaled duty y' and the new remainder;
                                      table words registered
3             offsets                 leg duties, offsets, clamp and minimum pulse
4             edge register load      ``edge_load`` high, ``edge_chan`` = c
============= ======================= =====================================================

The operands are the channel's noise-shaper output last taken before
frame_cyc = 32 sf + 4c, that is the last ``ns_valid`` for channel c in a
cycle up to 32 sf + 4c - 1. The noise shaper delivers the output for the
Farrow output of sub-frame sf - 1 within 28 cycles after 32 (sf - 1) + 4c, so
that output is used, and the output for sub-frame sf, which cannot arrive
before 32 sf + 4c, is not. Any arrival delay from 0 to 31 cycles gives the
same result.

The gain tree of channel c reads the reciprocal register, which loads at the
end of each ``recip_load`` cycle. Rail r loads at frame_cyc mod 32 = 8r, so
channel 2r reads it at 8r + 1 and channel 2r + 1 at 8r + 5, both before rail
r + 1 loads at 8r + 8. One register therefore serves the four rails, and an
assertion checks that ``recip_load`` keeps that schedule (``recip_rail`` is
read only there). The rail-to-edge latency follows, as counted in the table
below from the load of the decimated rail register ``rail_value[r]``
(section 5.5.2) to the load of the edge register. Every register of the
path loads at a fixed point of the sub-frame, so the latency does not
depend on the phase of ``clk_rail``.

=========== =============== =============== =============== ============= ==========
Channel     Decimated rail  Rail register   Reciprocal      Edge register Latency
            register loads  loads           register loads  loads
=========== =============== =============== =============== ============= ==========
2r          8r - 7          8r - 6          8r              8r + 4        11 cycles
2r + 1      8r - 7          8r - 6          8r              8r + 8        15 cycles
=========== =============== =============== =============== ============= ==========

Each load is at the end of the cycle given, frame_cyc mod 32.

The edge register of channel c that loads at 32 sf + 4c + 4 holds the edge
positions of the half-carrier that starts at 32 (sf + 1) + 4c. That half
rises when sf + 1 is even, so the offsets stage takes the direction from
frame_cyc[5] (1 for a rising half).

5.6.2 Gain and error feedback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With y the duty (s10), R the reciprocal register (u16, 1.0 = 16384) and
e1, e2 and e3 the channel's last three remainders (u14, e1 the newest), the
rounding stage computes

    total = y R + 3 e1 - 3 e2 + e3,    y' = floor(total / 2^14),    e = total mod 2^14.

The new remainder e becomes e1 of the channel, and e1 and e2 move to e2 and
e3. The rounding error of y' is -e / 2^14 steps. The feedback shapes it by
(1 - z^-1)^3, so y' is y R / 2^14 plus the third difference of the rounding
errors. Its mean is zero, and in band it leaves the SNR of the noise
shaper unchanged to within 0.1 dB (design review R1). Before the clamp y' lies less than 4
steps from y R / 2^14. The remainders are updated in every slot, also while
the rail is muted or y' is clamped. They always lie in 0 to 16383, so the
feedback term lies in -49152 to 65532 and cannot grow. If the rail's mute
flag was set when its reciprocal loaded, y' = 0. Otherwise y' is clamped to
-256 to +256.

The order of the feedback was chosen with the chain model (section 7.4.2),
a 1 kHz tone at -1 dBFS measured from 20 Hz to 20 kHz. The noise shaper
alone gives 138.0 dB. The results after the correction are given below.

=================== =========== =========== =========== =========== ===========
Rail word           Reciprocal  No feedback First order Second      Third order
                                                        order
=================== =========== =========== =========== =========== ===========
16384 (nominal)     16383       138.0 dB    88.6 dB     132.5 dB    138.0 dB
16386               16381       138.0 dB    89.8 dB     134.2 dB    138.0 dB
16400               16367       138.0 dB    105.6 dB    135.1 dB    138.0 dB
14746 (90%)         18204       57.7 dB     105.1 dB    135.9 dB    138.0 dB
18022 (110%)        14895       56.5 dB     100.9 dB    133.7 dB    138.0 dB
=================== =========== =========== =========== =========== ===========

First-order feedback (e1 alone) leaves 88.6 to 105.6 dB and is worst near
the nominal rail. The reciprocal of 16384 is 16383 (section 5.5.3), so the remainder falls by y in every
update and wraps at y / 16384 of the update rate, up to 29 kHz, and
(1 - z^-1) leaves those wraps in band. Second-order feedback (2 e1 - e2)
leaves 132.5 to 135.9 dB, so at the nominal rail its own in-band noise is
about 2.5 times the shaper's. Third order is the lowest order that leaves the SNR of the shaper
alone at every rail, and it is used. An exact reciprocal of 16384 at the
nominal rail would cure that rail alone, and more remainder bits would gain
nothing, because the remainder already holds every bit of y R below the
duty step.

The cost of the third order is out of band. It needs two more remainders
per channel and four more rows in the gain tree. y' stays within 4 steps
of y R / 2^14 instead of 1 (3.9 steps measured), and the noise gain at half
the update rate is 8 instead of 2. A duty within 4 steps of +256 or -256 can
therefore meet the clamp and the explicit codes of section 5.6.3 in some
updates where first order would not. The clamp error is not fed back.

The product and the feedback are formed in one carry-save tree of sixteen
rows of 26 bits: rows 0 to 8 for the bits of y, the inverted row of the
sign bit, e1, 2 e1, e3, the inverted rows of e2 and 2 e2 (14 bits each), and
one constant row. The constant row is 2^26 - 49149, which completes the two
inverted rows of e2 (their upper ones and their +1), plus 2^9 for a
negative y, the +1 of the sign row. 26 bits hold total exactly for every
duty of -256 to +256 and every reciprocal word. The carry chain of the next stage gives total.
The remainders of the eight channels sit in a rotating register of eight
42-bit entries that moves once per slot, so the entry in its head always
belongs to the channel in the gain tree.

5.6.3 Edge positions
~~~~~~~~~~~~~~~~~~~~

The leg duties are T_A = 256 + y' and T_B = 256 - y' (0 to 512). When y' is
+256 or -256 they are the explicit codes 0 and 512, which take no offset. The
positions are then as given below.

=============== ======================= =======================
Half            Leg A                   Leg B
=============== ======================= =======================
rising          P = T_A                 P = T_B
falling         Q = 512 - T_A           Q = 512 - T_B
=============== ======================= =======================

Otherwise each leg reads its table word at {c, index}: leg A at
{c, ``ns_index_a``}, leg B at {c, ``ns_index_b``}. The word holds the rising
offset in bits [31:16] and the falling offset in bits [15:0], s16 in fine
steps. A rising half has a falling edge at P = T + falling offset. A falling
half has a rising edge at Q = 512 - T + rising offset. Each position is then
limited as given below.

=================== ===================================================
Position            Result
=================== ===================================================
below 16            0 (the whole half takes the level after the edge)
16 to 496           unchanged
above 496           512 (the whole half keeps the level before the edge)
=================== ===================================================

This clamps the position to the half-carrier and makes every pulse at
least 16 fine steps (one core cycle, 7.4 ns) long (design review R10), also
across the boundary of two halves. A pulse that spans a boundary starts at
position 0 of the new half only when the old half ended at the other level,
and its far edge then lies at 16 or later, so every cycle carries at most
one level change and ``jp_edge_seq`` never drops a pulse. T_A and T_B - 1
are bit patterns of y', so each leg needs one adder, with the 1 of T_B as its
carry input.

5.6.4 Dead-time tables and windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables of leg A and leg B are two ``jp_sram_256x32``. The data path reads
both in the cycle with frame_cyc mod 4 = 1. Their outputs arrive late in the
next cycle, so they are registered before the offsets stage. The window ports
``acc_a_*`` and ``acc_b_*`` are served as given below.

=================== ===============================================================
Step                Timing
=================== ===============================================================
taken               first cycle with ``acc_valid`` high, frame_cyc mod 4 not 1 and
                    no access of that port in progress; the SRAM access is in
                    that cycle, so the wait is at most one cycle
``acc_done``        high for one cycle, two cycles after the access
``acc_rdata``       the word read, valid with ``acc_done`` (after a write, the
                    last word read)
next access         ``acc_valid`` is read again from the cycle after ``acc_done``
=================== ===============================================================

A write takes effect for every later read, and a data-path read never meets
a window access in the same cycle, so it never sees half of a written word.

5.6.5 Clock gates and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage loads in one cycle of the slot, so the data-path registers sit
behind ``jp_clock_gate`` cells, each with ``test_enable`` = ``scan_en``. The
gates are listed below. The SRAM clocks, ``edge_load`` and the window
control stay on the ungated ``clk``.

======================= ============================== =========================================
Gate                    Registers                      Enable
======================= ============================== =========================================
capture (8)             duty and indices of channel c  ``ns_valid`` with ``ns_chan`` = c, or
                        (20 bits)                      reset
operands                duty and indices (20 bits)     frame_cyc mod 4 = 0
reciprocal              register and mute (17 bits)    ``recip_load``, or reset
gain tree               sum, carry and mute (53 bits)  frame_cyc mod 4 = 1
rounding                remainders (336 bits), y'      frame_cyc mod 4 = 2, or reset
                        (10 bits)
offsets                 positions and channel          frame_cyc mod 4 = 3
                        (23 bits)
read data (2)           table word (32 bits)           a read of that table in the cycle before,
                                                       from the data path or a window
======================= ============================== =========================================

The gates of registers with a reset are open during reset. A core reset
clears the captured outputs (duty 0, indices 0), the remainders, the window
control and ``edge_load``, and sets the reciprocal register to 16384, not
muted. The first ``edge_load`` after a reset is at frame_cyc = 4, for
channel 0. The other registers are written before they are used. The tables
keep their contents.

5.6.6 Verification and synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/unit/run_correct.sh`` runs ``jp_correct`` under Verilator, or under
Icarus for a four-state run (``run_correct.sh icarus``), for four frames with
a core reset in mid-traffic and compares every edge register
load with ``jp_model.correct``, bit for bit, and every window read with the
table contents. Noise-shaper outputs arrive 0 to 31 cycles after their slot,
3% of them are left out, and reciprocals cover 0 to 65535 with 10% muted.
Both tables are written in full through the windows, then read and written
with random masks while the data path runs. A window access starts in the
first cycle after each reset. Edges that read a table word not yet written
are counted as skipped. The last runs gave the results below under both
simulators.

=================================================== ==========================
Check                                               Result
=================================================== ==========================
Edge register loads, one per slot outside reset     2809
Positions equal to the model                        2486 of 2486 (323 skipped)
Window accesses in free cycles, reads correct       1212 of 1212
Cases met: explicit code, duty clamped, muted       627, 619, 248 edges
Cases met: position clamped, minimum pulse          956, 49 legs
Cases met: total beyond 25 bits (signed)            2 edges
Total                                               3698 passed, 0 failed
=================================================== ==========================

The check was also run against faulty versions. With the weight of e1 at 1
instead of 3 in the RTL it failed 1127 checks. With a model of second-order
feedback (2 e1 - e2) against the RTL it failed 1305, and with the tree 25
bits wide it failed 2. The testbench's workload run on the whole RTL, with
the case regenerated from this model, found 45,056 of 45,056 half-carriers
equal to the case in every cycle. The same run against the case of
first-order feedback found 22,239.

The synthesis of the unit alone, as in section 5.5.4, gave 3798 cells with
689 flops and 15 clock gates, the two SRAMs included. The same run on the
first-order unit gave 2673 cells with 464 flops, so the third order adds
1125 cells (17,800 um^2), of which 225 are flops. The longest paths at
the slow corner without wires are 5.38 ns from the SRAM output to the read
data register and 4.41 ns in logic (frame_cyc[5], with a 0.5 ns input delay,
through the offset adder and the limit to the positions). The gain tree
takes 3.34 ns and the rounding stage 3.49 ns.
