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
1             gain tree               y x reciprocal + remainder in carry-save form; both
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
below from the load of the rail register to the load of the edge register.

=========== ====================== ====================== ================= ==========
Channel     Rail register loads    Reciprocal register    Edge register     Latency
            (end of cycle)         loads                  loads
=========== ====================== ====================== ================= ==========
2r          8r - 6                 8r                     8r + 4            10 cycles
2r + 1      8r - 6                 8r                     8r + 8            14 cycles
=========== ====================== ====================== ================= ==========

The edge register of channel c that loads at 32 sf + 4c + 4 holds the edge
positions of the half-carrier that starts at 32 (sf + 1) + 4c. That half
rises when sf + 1 is even, so the offsets stage takes the direction from
frame_cyc[5] (1 for a rising half).

5.6.2 Gain and error feedback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With y the duty (s10), R the reciprocal register (u16, 1.0 = 16384) and e[c]
the channel's remainder (u14), the rounding stage computes

    total = y R + e[c],    y' = floor(total / 2^14),    e[c] = total mod 2^14.

The remainder is the fraction that y' leaves out. Adding it to the channel's
next product feeds the rounding error back, so the error is shaped by
(1 - z^-1) and its mean is zero (design review R1). The remainder is updated
in every slot, also while the rail is muted. If the rail's mute flag was set
when its reciprocal loaded, y' = 0. Otherwise y' is clamped to -256 to +256.

The product is formed in one carry-save tree of twelve rows of 25 bits:
rows 0 to 8 for the bits of y, the inverted row and its +1 for the sign bit,
and the remainder. The carry chain of the next stage gives total. The eight
remainders sit in a rotating register that moves once per slot, so the
remainder in its head always belongs to the channel in the gain tree.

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
below 16            0 (no edge: the leg stays at its level before)
16 to 496           unchanged
above 496           512 (no edge: the leg stays at its level after)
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
gain tree               sum, carry and mute (51 bits)  frame_cyc mod 4 = 1
rounding                remainders (112 bits), y'      frame_cyc mod 4 = 2, or reset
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
Cases met: explicit code, duty clamped, muted       626, 610, 248 edges
Cases met: position clamped, minimum pulse          955, 45 legs
Total                                               3698 passed, 0 failed
=================================================== ==========================

The first synthesis of the unit alone, as in section 5.5.4, gave 2693 cells
with 464 flops and 15 clock gates, plus the two SRAMs. The longest paths at
the slow corner without wires are 5.38 ns from the SRAM output to the read
data register and 4.38 ns in logic (frame_cyc[5], with a 0.5 ns input delay,
through the offset adder and the limit to the positions).
