.. ===========================================================================
.. clock_tree.rst -- clock tree stage before and after its plan
.. ===========================================================================

==============================
Clock tree, before and after
==============================

This record compares the tree stage (``flow/6_cts.tcl``) as it stood at
commit ba24995 with the stage built to the document "Clock tree plan" at
commit cd977e2. Each run started from a copy of run P6's placed database (``5_place.odb`` of run
P6), from the repository root. No run of this record was routed, extracted
or signed off.

1. Runs
=======

The runs are listed below. C0 and C1 ran side by side at 2 threads each.
The wire R and C of the estimates changed in the repository during this
work (commit 616248f, values fitted to run P6's extraction), so B0, which
ran before that commit, is not comparable with the others in latency.

==== ============================== ============ ======= ======================
Run  Stage script                   Wire R and C Threads Rest of the repository
==== ============================== ============ ======= ======================
B0   of commit ba24995              platform     2       commit ba24995
C0   of commit ba24995              fitted       2       commit f8c91b5
C1   of commit cd977e2              fitted       2       commit f8c91b5
C2   of commit a30f44f              fitted       4       commit a30f44f
==== ============================== ============ ======= ======================

The command of C1 was the one below. C2 ran with THREADS and -threads at
4. B0, C0 and C2 ran their stage script from a scratch copy with the same
command otherwise. C2's script is C1's with the hold margin at 0.06 ns
in place of 0.05 ns (commit a30f44f, made by another change after
cd977e2). A first run of cd977e2's script at 4 threads stopped with
``can't read "checet"`` when that commit rewrote the script under it,
since OpenROAD reads its script as it runs.

.. code-block:: text

   IN=<copy of P6's 5_place.odb> OUT=/var/cache/jargeau_pwm/work/cts/6_cts.odb \
       THREADS=2 openroad -exit -no_init -threads 2 flow/6_cts.tcl

B0 gave the same reports as run P6's tree stage, figure for figure
(setup +0.133 ns, hold +0.193 ns and +0.049 ns, skew 0.391 ns).

2. Tree cells by size
=====================

The buffers of the clock trees, as ``scripts/clock_report.tcl`` counts
them by walking each port's tree, are listed below. A leaf buffer drives
a register, SRAM or clock gate pin.

============== ============ ============ ============ ============
Master         C0 trunk     C0 leaf      C1 trunk     C1 leaf
============== ============ ============ ============ ============
sg13g2_buf_16  469          973          255          218
sg13g2_buf_8   33           0            140          1
sg13g2_buf_4   0            0            5            757
Total          1,475                     1,376
============== ============ ============ ============ ============

In C0 the sg13g2_buf_8 are the 33 balance buffers of clk_cfg and
clk_rail. In C1 they are the 35 balance buffers and 106 trunk buffers of
the builder. C1's sg13g2_buf_4 are the builder's 749 and the 13 trim
buffers. C1's sg13g2_buf_16 are 3 fewer than the builder made, since the
trim took 3 of its delay buffers out.
The builder's own count (``6_cts_tree.rpt``) is 1,442 sg13g2_buf_16 in C0,
and 476 sg13g2_buf_16, 749 sg13g2_buf_4 and 106 sg13g2_buf_8 in C1.

3. Skew and insertion delay
===========================

The register latencies of each clock are listed below, in ns, at the
slow and fast corners, as the stage's ``6_cts_clocks.rpt`` gives them
(placement estimates after timing repair, midway between early and late
arrival).

========== ====== ======================== ========================
Clock      Corner C0 min / mean / max      C1 min / mean / max
========== ====== ======================== ========================
clk_core   slow   2.032 / 2.248 / 2.383    2.192 / 2.382 / 2.554
clk_core   fast   0.946 / 1.035 / 1.115    0.925 / 1.029 / 1.122
clk_cfg    slow   2.214 / 2.221 / 2.247    2.285 / 2.294 / 2.322
clk_cfg    fast   0.972 / 0.976 / 0.988    0.992 / 0.999 / 1.011
clk_rail   slow   2.194 / 2.318 / 2.342    2.140 / 2.307 / 2.327
clk_rail   fast   0.954 / 1.009 / 1.022    0.923 / 0.993 / 1.002
========== ====== ======================== ========================

The skew of each clock follows from the table. It is listed below in ns.

========== ====== ====== ====== =============
Clock      Corner C0     C1     Goal
========== ====== ====== ====== =============
clk_core   slow   0.351  0.363  0.30, missed
clk_core   fast   0.169  0.197
clk_cfg    slow   0.033  0.037
clk_rail   slow   0.148  0.187
========== ====== ====== ====== =============

C1 did not reduce clk_core's skew, and its mean insertion delay at the
slow corner is 0.134 ns longer than C0's, although its register tree has
8 or 9 buffers from port to register against 12 or 13. The cause was not
analysed further. For reference, run P6's final database reads 0.421 ns
on these estimates and 0.530 ns on its extraction.

4. clk_cfg and clk_rail at the crossing registers
=================================================

The mean latency of clk_core minus that of the other clock at the
crossing registers is listed below, in ns. C0 balanced to zero, C1 to a
lead of 0.09 ns with a bound of 0.06 ns at the slow corner.

========== ====== ====== ======
Clock      Corner C0     C1
========== ====== ====== ======
clk_cfg    slow   0.047  0.075
clk_cfg    fast   0.066  0.005
clk_rail   slow   -0.046 0.073
clk_rail   fast   0.034  0.013
========== ====== ====== ======

On run P6's final database, the gap between these estimates and
extraction at the slow corner was 0.088 ns for clk_cfg and for clk_rail.
If C1's tree keeps that gap, clk_cfg would reach the crossing registers
about 0.013 ns after clk_core on extraction, and C0's about 0.041 ns
after. Neither was measured.

5. Clock gates
==============

The share of register clock pins behind a clock gate is the same in both
runs, 2,441 of 6,363 (38.4%). The table below gives each gate's registers,
its distance from their centroid before and after C1's move, and the duty
of its enable over the workload. The duty is that of the gate's GATE pin
in the activity that sign-off's power check recorded from the bench's
workload test in its whole run on run P6's final database. Each
gated clock passed the same fraction of clk_core's edges as its enable's
duty. Distances are in um.

=================================== ========= ============== =========== ===========
Gate                                Registers Before         After       Enable duty
=================================== ========= ============== =========== ===========
u_correct.g_capture[0] to [7]       20 each   122.0 to 151.5 4.0 to 22.4 0.031
u_correct.u_edge_gate               23        270.3          5.2         0.250
u_correct.u_multiply_gate           50        102.5          0.6         0.250
u_correct.u_operand_gate            20        363.7          7.8         0.250
u_correct.u_recip_gate              17        46.6           5.8         0.125
u_correct.u_round_gate              346       97.3           0.3         0.250
u_correct.u_table_a.u_read_gate     32        118.4          5.4         0.250
u_correct.u_table_b.u_read_gate     32        311.4          0.7         0.250
u_farrow.u_difference_gate          109       277.1          0.1         0.250
u_farrow.u_sums_gate                171       223.7          0.9         0.250
u_farrow.u_window.g_hold[0] to [15] 25 each   56.6 to 132.5  2.5 to 16.1 0.0004
u_farrow.u_window.u_ring_gate       800       224.9          3.6         0.250
u_halfband.u_clock_gate             281       210.2          1.8         0.098
=================================== ========= ============== =========== ===========

Weighted by their registers, the gated registers see 17.6% of
clk_core's edges on this workload, so 65.3% of the register clock edges
of clk_core remain.

6. Timing after the stage's repair
==================================

Worst slack after the stage's own repair, on placement estimates in the
functional mode, is listed below in ns.

================ ====== ====== ======
Corner           Check  C0     C1
================ ====== ====== ======
slow_1p08V_125C  setup  +0.292 +0.462
slow_1p08V_125C  hold   +0.196 +0.173
fast_1p32V_m40C  setup  +2.921 +2.942
fast_1p32V_m40C  hold   +0.050 +0.049
typ_1p20V_25C    setup  +2.596 +2.557
================ ====== ====== ======

Setup is 0.170 ns better and hold 0.023 ns and 0.001 ns worse, each
within 50 ps. C1's repair inserted 532 hold buffers, and
its banned-cell report lists 531 sg13g2_dlygate4sd3_1 and 1,139
sg13g2_buf_1, which the kit's own list allows since commit e6c48e2. C0
ran with the older list, which kept both out. Standard-cell area is
747,195 um2 in C1 against 779,321 um2 in C0.

7. Clock power
==============

Sign-off's power check was not run on either tree, since neither was
routed. Both were estimated in one scratch OpenROAD session each, with
the stage's corners and constraints, placement estimates, the typical
corner, and the workload activity of section 5 annotated by pin name
(the tree's own nets take the activity that the timer propagates from the
clocks and gates). The results are listed below in mW.

============== ======= =======
Group          C0      C1
============== ======= =======
Clock          27.2    15.0
Sequential     24.9    24.7
Combinational  4.35    4.35
Macro          0.61    0.61
Total          57.1    44.7
============== ======= =======

The same estimate on B0's tree gave 27.5 mW of 57.6 mW. Sign-off's power
check on run P6's final database gave 26.87 mW of 56.55 mW.

8. Stage time
=============

C0 took 658 s and C1 762 s of stage time at 2 threads, side by side on
the same machine. C2 took 834 s at 4 threads while other jobs kept the
machine's load near 12. Run P6's stage took 441 s at 4 threads. The
trim's three latency measurements and the placement between them cost
most of C1's extra time. C2 gave the same tree, skew and setup slack as
C1, and hold slack of +0.173 ns and +0.059 ns.

9. Checks and what was not run
==============================

- The stage's bound check stopped an earlier trial of this plan (on the
  platform's wire values, without the trim, with the lead at 0.16 ns)
  with exit code 1 and the message
  ``clock tree bounds missed: SRAM u_halfband.u_coefficients.u_memory,
  ...``, after writing every report. Five SRAM pins were 0.21 ns to
  0.41 ns late there. The trim's own errors (no ungated register, a move
  that changes nothing, more than 60 trim buffers) were not provoked.
- Clock slew was measured afterwards in a scratch session with only the
  typical corner's Liberty and wire values, on placement estimates. C1
  has three SRAM clock pins over the specification's clock slew limit of
  150 ps, those of
  ``u_halfband.u_history.u_copy_b_bank0``, ``u_copy_b_bank1`` and
  ``u_halfband.u_coefficients`` (0.165, 0.164 and 0.160 ns). One
  sg13g2_buf_4 leaf of the SRAM tree drives all three. The worst
  register clock pin is 0.105 ns, and 8 register pins are over 0.100 ns.
  C0 has no clock pin over 0.100 ns. The stage's leaf buffer applies to
  the SRAM tree's leaves too, and nothing in the stage judges clock slew.
  The repair stage's clock slew step takes every clock pin that
  ``all_registers -clock_pins`` returns, SRAM pins included, over 0.17 ns
  at the slow corner, and puts an sg13g2_buf_8 beside it. These three
  read 0.271 ns to 0.274 ns at the slow corner here. That stage was not
  run on this tree.
- No run of this record was routed, so the extracted skew, insertion
  delay and crossing differences of the new tree, sign-off's ``clocks``
  check and its power on the workload are not known.
- The skew goal of 0.30 ns was missed (0.363 ns).

10. Skew of run P8 on extraction
================================

Run P8's clock report on the final stage's extraction
(``9_final_clocks.rpt``) gives clk_core's register skew as 0.632 ns at
the slow corner. Its tree stage reported 0.435 ns on placement estimates
(``6_cts_clocks.rpt``), so run P8 had missed the 0.30 ns goal already at
the tree stage. The 0.363 ns of section 3 is run C1's, on run P6's placed
database. This section finds where the rest of the skew comes from and
proposes the fix for the next full run. Run P8 is ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` with stages 1 to 7 at commit
a30f44f and the repair stage onward at commit 05363de (runs/closure.rst).

Every figure of this section is at the slow corner (slow_1p08V_125C), in
the functional mode, for the rising clock, midway between early and late
arrival as the project's clock report measures it. A figure "on
extraction" comes from the SPEF files that run P8's final stage wrote. A
figure "on estimates" comes from ``estimate_parasitics -placement`` with
the wire R and C of ``flow/wire_rc.tcl``, unless a clock wire resistance
is named. Latencies are in ns.

10.1 Runs
---------

``scripts/clock_skew_detail.tcl`` (commit 5a3f803) walks clk_core's
tree from the port and takes the arrival at every pin of the tree. It
checks that each register's arrival equals the clock report's latency
within 0.001 ns. It reports the histogram of register arrivals, the
branches, the earliest and latest 20 registers with the wire and cell
delay of each level, the SRAM clock pins, the pins over the repair stage's
clock slew limit, the leaf nets that reach far from their driver, and the
tree nets whose stage delay changes most between the estimates and
extraction. The runs of this section are listed below. Each read copies
of run P8's files, and each ran at 2 threads from the repository root of
a scratch clone.

==== =============================================== ===================================
Run  Database and parasitics                          Clock wire resistance of the estimate
==== =============================================== ===================================
K1   P8's ``9_final.odb``, estimates and extraction   fitted, 1.408 ohm/um
K2   P8's ``6_cts.odb``, estimates                    fitted, 1.408 ohm/um
K3   as K1                                            0.5, 0.65, 0.8 and 1.0 ohm/um
==== =============================================== ===================================

The command of K1 was the one below. K2 leaves out SPEF, and K3 adds
``CLOCK_R=<ohm/um>``.

.. code-block:: text

   THREADS=2 IN=<copy of P8's 9_final.odb> SPEF=<copy of P8's 9_final> \
       OUT=<report> openroad -exit -no_init -threads 2 scripts/clock_skew_detail.tcl

K1 reproduces the final stage's clock report figure for figure (2.000,
2.254 and 2.633 ns, skew 0.632 ns), and K2 the tree stage's (2.182,
2.400 and 2.618 ns, skew 0.435 ns).

10.2 Arrivals on estimates and on extraction
--------------------------------------------

The register arrivals of clk_core are summarized below. The port net is
the port's driving cell and the net to the first buffer, and the wire and
cell columns are the mean of the rest of each path.

============================ ====== ====== ====== ====== ======== ====== ======
Run and parasitics           Min    Mean   Max    Skew   Port net Wires  Cells
============================ ====== ====== ====== ====== ======== ====== ======
K2, tree stage, estimates    2.182  2.400  2.618  0.435  0.324    0.085  1.991
K1, final, estimates         2.184  2.401  2.623  0.439  0.324    0.085  1.992
K1, final, extraction        2.000  2.254  2.633  0.632  0.250    0.071  1.934
============================ ====== ====== ====== ====== ======== ====== ======

The repair stage changed the estimated skew by 0.004 ns. The change to
0.632 ns appears only on extraction. Per register, extraction reads
0.146 ns earlier than the estimates on the mean, with a standard deviation
of 0.045 ns, from 0.237 ns earlier to 0.116 ns later (run K1).

The registers per 0.05 ns bin are listed below.

================ ============== ============== ===============
Bin (ns)         K2 estimates   K1 estimates   K1 extraction
================ ============== ============== ===============
2.000 to 2.050   0              0              2
2.050 to 2.100   0              0              10
2.100 to 2.150   0              0              81
2.150 to 2.200   2              2              199
2.200 to 2.250   24             24             2,309
2.250 to 2.300   2              1              2,846
2.300 to 2.350   199            207            165
2.350 to 2.400   3,269          3,256          143
2.400 to 2.450   1,772          1,750          25
2.450 to 2.500   364            372            0
2.500 to 2.550   0              17             3
2.550 to 2.600   140            132            3
2.600 to 2.650   20             31             6
================ ============== ============== ===============

On extraction 5,155 of the 5,792 registers lie within 0.10 ns (2.20 ns to
2.30 ns). The skew is set by the two tails.

The earliest and the latest 20 registers on extraction fall in the groups
below (run K1). Levels count the buffers and gates from the port.

============================================ ===== ================================= ====== ============== ==============
Registers                                    Count Leaf driver                       Levels Estimates      Extraction
============================================ ===== ================================= ====== ============== ==============
half-band gate, on a trunk sg13g2_buf_8      2     ``clkbuf_3_0_0`` and              9      2.184, 2.187   2.000, 2.022
                                                   ``clkbuf_3_7_0`` of the gated
                                                   clock
ungated, on a builder sg13g2_buf_16          18    ``clkbuf_7_*__f_clk_core_regs``   14     2.204 to 2.233 2.082 to 2.109
``g_capture[1]`` of the correction           8     ``clkbuf_2_*__f`` of its clock    15     2.621 to 2.623 2.423 to 2.425
ungated, behind ``clock_slew_buffer_410813`` 3     repair stage, sg13g2_buf_8        16     2.601          2.528
ungated, behind ``clock_slew_buffer_110810`` 3     repair stage, sg13g2_buf_8        16     2.505          2.559
ungated, behind ``clock_slew_buffer_210811`` 6     repair stage, sg13g2_buf_8        16     2.517          2.632 to 2.633
============================================ ===== ================================= ====== ============== ==============

The first two groups are the first 20, the last four the last 20. The
levels of the earliest register (``u_halfband.u_mac.result[13]``) and of
the latest (``u_halfband.pipe_centre[3]``) are listed below, wire then
cell delay in ns. The wire of level 1 holds the port's driving cell.

===== ========================================= ============== ============= =============
Level Cell                                      Master         Estimates     Extraction
===== ========================================= ============== ============= =============
1     ``clkbuf_0_clk_core``                     sg13g2_buf_16  0.415, 0.287  0.297, 0.242
2     ``clkbuf_1_0_0_clk_core``                 sg13g2_buf_8   0.007, 0.162  0.005, 0.149
3     ``clkbuf_leaf_4_clk_core``                sg13g2_buf_4   0.032, 0.240  0.021, 0.253
4     ``trim_1``                                sg13g2_buf_4   0.011, 0.174  0.013, 0.190
5     ``u_halfband.u_clock_gate.u_gate``        sg13g2_slgcp_1 0.000, 0.212  0.000, 0.210
6     ``clkbuf_0_u_halfband.gated_clk``         sg13g2_buf_16  0.001, 0.166  0.002, 0.163
7     ``clkbuf_1_0_0_u_halfband.gated_clk``     sg13g2_buf_8   0.007, 0.134  0.005, 0.129
8     ``clkbuf_2_0_0_u_halfband.gated_clk``     sg13g2_buf_8   0.008, 0.139  0.004, 0.136
9     ``clkbuf_3_0_0_u_halfband.gated_clk``     sg13g2_buf_8   0.004, 0.171  0.004, 0.165
sink  ``u_halfband.u_mac.result[13]``                          0.017         0.010
total                                                          2.187         2.000
===== ========================================= ============== ============= =============

===== ========================================= ============== ============= =============
Level Cell                                      Master         Estimates     Extraction
===== ========================================= ============== ============= =============
1     ``delaybuf_65_clk_core``                  sg13g2_buf_16  0.258, 0.243  0.215, 0.233
2     ``delaybuf_66_clk_core``                  sg13g2_buf_16  0.019, 0.119  0.014, 0.117
3     ``delaybuf_67_clk_core``                  sg13g2_buf_16  0.003, 0.101  0.002, 0.099
4     ``delaybuf_68_clk_core``                  sg13g2_buf_16  0.005, 0.104  0.004, 0.102
5     ``delaybuf_69_clk_core``                  sg13g2_buf_16  0.009, 0.107  0.007, 0.104
6     ``clkbuf_regs_0_clk_core``                sg13g2_buf_16  0.009, 0.101  0.006, 0.099
7     ``clkbuf_0_clk_core_regs``                sg13g2_buf_16  0.001, 0.110  0.002, 0.107
8     ``clkbuf_1_0_0_clk_core_regs``            sg13g2_buf_8   0.008, 0.125  0.005, 0.127
9     ``clkbuf_1_0_1_clk_core_regs``            sg13g2_buf_8   0.009, 0.131  0.008, 0.132
10    ``clkbuf_2_1_0_clk_core_regs``            sg13g2_buf_8   0.008, 0.134  0.005, 0.129
11    ``clkbuf_3_3_0_clk_core_regs``            sg13g2_buf_8   0.010, 0.133  0.009, 0.133
12    ``clkbuf_4_6_0_clk_core_regs``            sg13g2_buf_8   0.007, 0.131  0.005, 0.138
13    ``clkbuf_5_13_0_clk_core_regs``           sg13g2_buf_8   0.008, 0.163  0.006, 0.167
14    ``clkbuf_7_53__f_clk_core_regs``          sg13g2_buf_16  0.010, 0.137  0.011, 0.137
15    ``clkbuf_leaf_213_clk_core_regs``         sg13g2_buf_4   0.001, 0.164  0.002, 0.259
16    ``clock_slew_buffer_210811``              sg13g2_buf_8   0.007, 0.141  0.044, 0.204
sink  ``u_halfband.pipe_centre[3]``                            0.001         0.002
total                                                          2.517         2.632
===== ========================================= ============== ============= =============

10.3 Where the extra skew comes from
------------------------------------

The registers are grouped below by the port's load that their path takes,
by gate, and by the cell that drives them (run K1). ``clkbuf_0_clk_core``
roots the builder's tree of the clock gates and SRAM pins,
``delaybuf_65_clk_core`` the chain ahead of the register tree. Each figure
is the group's min, mean and max arrival.

================================================== ===== ===================== =====================
Group                                              Count Estimates             Extraction
================================================== ===== ===================== =====================
gated, builder sg13g2_buf_4 leaf                   1,417 2.319, 2.423, 2.460   2.146, 2.231, 2.336
gated, builder sg13g2_buf_16 drives registers      1,014 2.306, 2.445, 2.623   2.118, 2.253, 2.425
gated, trunk sg13g2_buf_8 drives registers         2     2.184, 2.186, 2.187   2.000, 2.011, 2.022
gated, behind a repair-stage clock slew buffer     8     2.523, 2.524, 2.524   2.384, 2.385, 2.385
ungated, builder sg13g2_buf_4 leaf                 3,313 2.332, 2.378, 2.491   2.211, 2.264, 2.347
ungated, builder sg13g2_buf_16 drives registers    25    2.203, 2.223, 2.270   2.082, 2.104, 2.125
ungated, behind a repair-stage clock slew buffer   13    2.403, 2.525, 2.601   2.314, 2.567, 2.633
================================================== ===== ===================== =====================

Without the 21 registers behind the repair stage's clock slew buffers,
the skew is 0.439 ns on estimates and 0.424 ns on extraction (run K1).
Without them, extraction reads 0.015 ns less skew than the estimates.
With them it reads 0.193 ns more, since six of them, behind
``clock_slew_buffer_210811``, arrive at 2.633 ns, 0.208 ns after the next
latest register. Each cause found is given below with its figures.

Repair-stage clock slew buffers. The repair stage (``flow/8_repair.tcl``)
puts an sg13g2_buf_8 ahead of every clock pin over 0.17 ns of slew on its
extraction, at the centroid of those pins, and nothing rebalances the tree
afterwards. On run P8 it added the six listed below (run K1). Each adds a
level of 0.13 ns to 0.24 ns to its pins. The table gives the net that
feeds each buffer, its pin span and its routed length in um.

================================ =================================== ===== ====== ======= ============== ==============
Buffer                           Fed by                              Sinks Span   Routed  Estimates      Extraction
================================ =================================== ===== ====== ======= ============== ==============
``clock_slew_buffer_110810``     ``clkbuf_leaf_216``, sg13g2_buf_4   3     203.6  521.0   2.505          2.559
``clock_slew_buffer_210811``     ``clkbuf_leaf_213``, sg13g2_buf_4   6     195.1  614.2   2.517          2.632 to 2.633
``clock_slew_buffer_310812``     ``clkbuf_7_78__f``, sg13g2_buf_16   1     573.8  1,171.6 2.403          2.314
``clock_slew_buffer_410813``     ``clkbuf_leaf_215``, sg13g2_buf_4   3     200.3  360.7   2.601          2.528
``clock_slew_buffer_510814``     ``clkbuf_leaf_5``, sg13g2_buf_4     3     414.5  531.8   2.757 to 2.770 2.607 to 2.617
``clock_slew_buffer_610815``     ``clkbuf_leaf_8``, sg13g2_buf_4     8     196.1  312.2   2.523 to 2.524 2.384 to 2.385
================================ =================================== ===== ====== ======= ============== ==============

Buffer 510814 drives the three SRAM clock pins of section 10.4, the others
drive registers. ``clkbuf_leaf_8`` belongs to the half-band gate's tree,
the other feeding buffers to clk_core's own. The five sg13g2_buf_4 that
feed them are leaf buffers of the builder.

Leaf buffers across an SRAM. The registers behind buffers 110810 to
410813 and 610815 sit in the 100 um channel between the history SRAMs'
bank 0 and bank 1 rows ("Floorplan, power grid and placement", section
2.2). The buffers, placed at their registers' centroid, lie at
y = 1,071.6 um to 1,086.8 um (run K1). The builder placed the leaf
buffers above them below the 40 um blockage under the bank 1 row, about
190 um from their registers (188 um to 195 um in trial T1's leaf move
report, section 10.6). On estimates each of these leaves drove about
200 um of wire. Routed, the wire goes round the bank on Metal4 and Metal5
and is 2.6 to 3.1 times its span. On extraction ``clkbuf_leaf_213`` takes
0.259 ns against 0.164 ns on estimates, and the buffer below it 0.204 ns
against 0.141 ns. Its six registers arrive 0.115 ns later than estimated,
while the ungated registers with a builder leaf arrive 0.114 ns earlier
on the mean.

The port's net. The port drives two loads, ``delaybuf_65_clk_core`` near
the port and ``clkbuf_0_clk_core`` near the centre of the block. The net
spans 1,380.3 um and is routed for 1,462.5 um on Metal2 and Metal3 (run
K1). The estimate reads 0.415 ns to ``clkbuf_0_clk_core`` and 0.258 ns to
``delaybuf_65_clk_core``, extraction 0.297 ns and 0.215 ns. With the
slower edge that the estimate gives, ``clkbuf_0_clk_core`` itself takes
0.287 ns on estimates and 0.242 ns on extraction. Every clock gate and
SRAM hangs below ``clkbuf_0_clk_core``, so on extraction all of them move
about 0.11 ns earlier against the ungated registers. The estimate takes
1.408 ohm per um of span for a clock wire, fitted on the tree's nets
("Correlation of estimates with extraction, P6", section 3). The routed
wire has 0.44 ohm/um on each of Metal2 to Metal5 (same record, section 2),
so 1,462.5 um of it hold about 0.64 kohm before their vias, against
1.94 kohm in the estimate. On run P8 this shift widens neither end of the
skew. Apart from the clock slew buffers both extremes are gated, and the
shift moves them alike.

Registers that skip the leaf level. The builder hangs some registers on a
buffer that also drives buffers. The two earliest registers of the block
hang on the half-band gated tree's sg13g2_buf_8 at level 9, where the
rest of that gate's registers have an sg13g2_buf_4 leaf at level 10. They
lead the mean of that gate's 281 registers by 0.19 ns on estimates
(2.375 ns) and 0.22 ns on extraction (2.229 ns). 25 ungated registers
likewise hang on the builder's sg13g2_buf_16 at level 14, 0.16 ns ahead
of the ungated registers with a leaf on both parasitics (run K1).

Clock gates the trim cannot reach. On run P8 the trim left 18 gate and
SRAM groups as built (``6_cts_trim.rpt``), since their pin shares its net
with others. The builder clusters the gates and SRAM pins by up to 4
within 833 um (its log, CTS-0029). ``g_capture[1]`` is the latest of
them, 2.616 ns on the tree stage's estimates (run K2) and 2.422 ns on the
mean on extraction (run K1), the latest register group apart from the
clock slew buffers.

The other candidates were looked at and add nothing here. The balance
chains lie on clk_cfg and clk_rail, not on clk_core. The tree holds no
hold buffer. Its cells are the builder's ``clkbuf_*`` and ``delaybuf_*``,
the trim's ``trim_*``, the 35 gates and the six clock slew buffers. No
clock wire of the tree other than the port's net changes by more than
0.04 ns between the estimates and extraction, so the lower metal layers
add no delay of their own. The long routes that the table above lists
cost their delay through the load on the weak leaf buffers.

10.4 The three late SRAM clock pins
-----------------------------------

The clock pins of ``u_halfband.u_coefficients``,
``u_copy_b_bank0`` and ``u_copy_b_bank1`` arrive 0.363, 0.353 and
0.353 ns after the register mean on extraction (run K1), and 0.370,
0.358 and 0.356 ns after it on estimates. At the tree stage they were
0.185 ns to 0.196 ns late on estimates (run K2). Their path is
listed below, wire then cell delay in ns, for the coefficient SRAM.

===== ============================= ============== ============= =============
Level Cell                          Master         Estimates     Extraction
===== ============================= ============== ============= =============
1     ``clkbuf_0_clk_core``         sg13g2_buf_16  0.415, 0.287  0.297, 0.242
2-6   ``delaybuf_60`` to ``_64``    sg13g2_buf_16  0.011, 0.501  0.012, 0.493
7     ``clkbuf_1_1_0_clk_core``     sg13g2_buf_8   0.001, 0.125  0.001, 0.118
8-15  ``delaybuf_25``, ``_24``,     sg13g2_buf_16  0.053, 0.929  0.045, 0.913
      ``_22``, ``_23``, ``_18`` to
      ``_21``
16    ``clkbuf_leaf_5_clk_core``    sg13g2_buf_4   0.003, 0.205  0.002, 0.223
17    ``clock_slew_buffer_510814``  sg13g2_buf_8   0.008, 0.212  0.019, 0.237
sink  ``u_coefficients``                           0.025         0.015
total                                              2.770         2.617
===== ============================= ============== ============= =============

Levels 2 to 6 and 8 to 15 are summed, and the rows add up to the total
within 0.005 ns of rounding. The three pins are late for three reasons.

- The builder clustered the three SRAM pins, whose net spans 619 um
  (``clock_slew_net_510813``, run K1), under one sg13g2_buf_4 leaf
  (``clkbuf_leaf_5_clk_core``), the drive of a register cluster 60 um
  across. Their slew was 0.271 ns to 0.274 ns at the slow corner on the
  tree stage's estimates (run K2), and they arrived 0.185 ns to 0.196 ns
  after the register mean there.
- The trim could not move them, since their pins share that leaf's net.
  It had removed one chain buffer from the coefficient SRAM's own branch
  and then stopped (``6_cts_trim.rpt``).
- The repair stage found them over its 0.17 ns clock slew limit and put
  ``clock_slew_buffer_510814`` (sg13g2_buf_8) at their centroid,
  x = 1,209.4 um, y = 1,064.1 um (run K1). The buffer adds a level. Their
  estimated arrival went from 2.585 ns to 2.596 ns (run K2) to 2.757 ns to
  2.770 ns (run K1), 0.17 ns later. The buffer still drives the 619 um
  net, and their slew on extraction is 0.171 ns to 0.174 ns (run K1),
  still over the repair stage's limit.

The other five SRAM pins hang on the builder's sg13g2_buf_16 delay buffers
(the two copy-a banks share one) and lie within 0.117 ns of the register
mean on extraction (run K1).

10.5 Clock wire resistance of the estimate
------------------------------------------

Run K3 repeats K1 with other clock wire resistances in the estimate, on
the same tree and the same extraction. The table below gives, per
register, extraction minus the estimate, without the 21 registers behind
the clock slew buffers, and the port net's two wires.

================= ============ =================== =================== ===================
Clock wire R      Mean change  Standard deviation  Port net to         Port net to
(ohm/um)                                           ``clkbuf_0``        ``delaybuf_65``
================= ============ =================== =================== ===================
1.408 (fitted)    -0.147       0.044               0.415               0.258
1.0               -0.109       0.025               0.377               0.264
0.8               -0.094       0.022               0.360               0.269
0.65              -0.083       0.023               0.348               0.272
0.5               -0.072       0.026               0.336               0.276
extraction                                         0.297               0.215
================= ============ =================== =================== ===================

At 0.8 ohm/um the estimate follows extraction register by register with
half the scatter of the fitted value (0.022 ns against 0.044 ns). The
difference between the port net's two wires is 0.091 ns at 0.8 ohm/um,
0.157 ns at the fitted value, and 0.082 ns on extraction. The tree
builder and the trim balance on this estimate, so an error here becomes
skew after routing.

10.6 Trials of the tree stage
-----------------------------

The stage was run in a scratch clone of commit 80ce3b2 (whose
``flow/6_cts.tcl`` is that of commit a30f44f, run P8's) on a copy of run
P8's ``5_place.odb``, with a modified copy of the stage script
(``flow/6_cts_trial.tcl`` in that clone, not committed), at 2 threads.
T1 and T2 each ran beside another job of 2 threads, T3 and T4 beside each
other. The command of T1 was the one below. The other trials set the
variables of the table.

.. code-block:: text

   TRIAL_MACRO_DIAMETER=60 TRIAL_LEAF_MOVE=60 \
       IN=<copy of P8's 5_place.odb> OUT=<scratch>/t1/6_cts.odb \
       THREADS=2 openroad -exit -no_init -threads 2 flow/6_cts_trial.tcl

The trials are listed below.

===== ==================================================================
Trial Change against run P8's tree stage
===== ==================================================================
T0    builder option ``-macro_clustering_size 1``
T1    builder option ``-macro_clustering_max_diameter 60``, and each
      clock buffer that drives only sinks and lies more than 60 um from
      their centroid is moved to it and legalized
T2    T1, with the builder's clock wire resistance at 0.8 ohm/um
T3    T1, and each net that drives both buffers and registers gets one
      sg13g2_buf_4 leaf at its registers' centroid
T4    T3, with the builder's clock wire resistance at 0.8 ohm/um
===== ==================================================================

T0 crashed in the builder (signal 11 in ``odb::dbTable<_dbNet>::create``,
after CTS-0024 reported an empty sink region for the macro net), so one
sink per cluster is not usable with this OpenROAD. T1 moved 39 buffers,
among them the three history-channel leaves from 188 um to 195 um to under
8 um of their registers (``6_cts_leaf_move.rpt``).

The figures of each tree on estimates are listed below, with the fitted
clock wire resistance and with 0.8 ohm/um (section 10.5). Each row is a
run of ``scripts/clock_skew_detail.tcl`` on the trial's ``6_cts.odb``, as
K2, with ``CLOCK_R=0.8`` for the second kind. The SRAM column gives the
earliest and latest SRAM pin against the register mean. "Slew" counts the
register and SRAM pins over the repair stage's 0.17 ns. "Far leaves"
counts the sg13g2_buf_4 leaf nets with a sink more than 120 um from the
driver pin. "Trim left" counts the gate and SRAM groups that the trim left
as built (``6_cts_trim.rpt``).

======== ============ ====== ====== ====== ====== ================ ===== ====== =====
Tree     Clock wire R Min    Mean   Max    Skew   SRAM pins        Slew  Far    Trim
         (ohm/um)                                                        leaves left
======== ============ ====== ====== ====== ====== ================ ===== ====== =====
P8 (K2)  1.408        2.182  2.400  2.618  0.435  -0.049 to +0.196 3     11     18
P8 (K2)  0.8          2.077  2.347  2.521  0.444  -0.091 to +0.152 3     11     18
T1       1.408        2.075  2.256  2.370  0.295  -0.032 to +0.169 0     1      5
T1       0.8          2.001  2.206  2.337  0.336  -0.060 to +0.141 0     1      5
T2       1.408        2.075  2.264  2.370  0.295  +0.050 to +0.161 0     1      3
T2       0.8          2.001  2.215  2.337  0.336  +0.030 to +0.132 0     1      3
T3       1.408        2.192  2.256  2.365  0.173  -0.032 to +0.169 0     1      5
T3       0.8          2.122  2.207  2.308  0.187  -0.060 to +0.140 0     1      5
T4       1.408        2.206  2.265  2.368  0.162  +0.050 to +0.160 0     1      3
T4       0.8          2.131  2.215  2.308  0.178  +0.029 to +0.132 0     1      3
======== ============ ====== ====== ====== ====== ================ ===== ====== =====

The worst register or SRAM pin slew is 0.274 ns on P8's tree (the three
SRAM pins), 0.116 ns on T1 and T2, and 0.110 ns on T3 and T4. T2 and T4
were built on the 0.8 ohm/um estimate, so their own stage reports give
the second of their rows. T3 added a leaf buffer on 25 nets. Its
earliest registers are no longer the two half-band registers of section
10.3, and its skew is 0.173 ns, against 0.295 ns for T1.

The stage's own reports of each tree are listed below (worst slack after
the stage's repair in the functional mode, setup at the slow corner and
hold at the fast corner, on the stage's own estimates).

======== ======== ======== ============ ============== =====================
Tree     Setup    Hold     Tree buffers Cell area      Stage time
======== ======== ======== ============ ============== =====================
P8       +0.384   +0.060   1,352        746,569 um2    761 s at 8 threads
T1       +0.344   +0.059   1,341        744,675 um2    862 s at 2 threads
T2       +0.362   +0.059   1,348        744,243 um2    783 s at 2 threads
T3       +0.345   +0.059   1,366        744,956 um2    825 s at 2 threads
T4       +0.361   +0.059   1,373        744,590 um2    810 s at 2 threads
======== ======== ======== ============ ============== =====================

Setup is 0.02 ns to 0.04 ns lower than on P8's tree, for a reason not
examined. Every trial met the balance bound of clk_cfg and clk_rail (T4
0.048 ns and 0.120 ns against the target of 0.09 ns +- 0.06 ns) and the
SRAM bound of 0.20 ns.

10.7 Proposed fix for the next full run
---------------------------------------

The fix proposed for the next full run is T4's, in the three parts below.
Each changes a stage input, so none is committed here.

1. ``flow/6_cts.tcl``, the tree. Give the builder
   ``-macro_clustering_max_diameter 60``, the register clusters'
   diameter, in place of its 833 um default. After the builder's
   legalization, move each clock buffer that drives only sinks and lies
   more than 60 um from their centroid to that centroid, and legalize
   again. Then give each clock net that drives both buffers and registers
   one sg13g2_buf_4 at its registers' centroid for those registers, and
   legalize. All three come before the trim, which then balances the
   result. On run P8's placement they moved 39 buffers, added 25 and took
   the estimated skew from 0.435 ns to 0.173 ns (T3 against K2). The
   repair stage's clock slew buffers account for the 0.193 ns by which
   run P8's extracted skew exceeds its estimated skew (section 10.3). The
   register pins that they serve read under 0.17 ns on P8's tree-stage
   estimates too, so the estimate alone does not show them. Their cause
   was the far-reaching sg13g2_buf_4 leaf. P8's tree had 11 leaves that
   reach beyond 120 um, among them the five that feed the clock slew
   buffers (run K2), and T3 has one, at 131 um.
2. ``flow/wire_rc.tcl``, the estimate. Set the clock wire resistance to
   0.8 ohm/um in place of 1.408 ohm/um. On run P8's final database this
   halves the scatter between the estimate and extraction per register
   (0.044 ns to 0.022 ns, run K3), and it reads the port's long net as
   extraction does within 0.01 ns between its two loads. The tree built
   on it (T4) gives 0.178 ns on its own estimate. The lead of clk_cfg and
   clk_rail over clk_core (0.09 ns, "Clock tree plan", section 5) was
   derived from the fitted value's gap to extraction. It must be measured
   again on the next run's extraction before it is changed.
3. ``flow/8_repair.tcl``, the clock slew step. Where it still finds a
   clock pin over its limit, a buffer at the pins adds a level that no
   step rebalances, 0.13 ns to 0.24 ns on run P8. The step should first
   size up the driving leaf buffer in place (sg13g2_buf_4 to
   sg13g2_buf_8), and it should report each pin's arrival before and after
   with the clock report's measure. This part was not prototyped, since
   its effect shows only after routing.

The fix leaves three SRAM pins, those of ``u_coefficients``,
``u_copy_b_bank0`` and ``u_copy_b_bank1``, on one sg13g2_buf_16 delay
buffer that reaches 427 um (T3), 0.13 ns to 0.17 ns after the register
mean on estimates. Their slew there is under 0.116 ns, and the builder's
clustering did not separate them. One sink per macro cluster
(``-macro_clustering_size 1``) was tried for that and crashed the builder
(T0).

10.8 Checks and what was not run
--------------------------------

- ``scripts/clock_skew_detail.tcl`` checks each register's arrival
  against the project's clock report within 0.001 ns. Every run of this
  section passed it. The script was seen to stop with exit code 1 on bad
  inputs, with a SPEF base that does not exist (``no SPEF
  <base>.slow_1p08V_125C.spef``), with IN unset (``set IN``) and with a
  database path that does not exist (``no database``). The agreement
  check itself was not provoked.
- No trial was routed, extracted or signed off, and the repair stage was
  not run on any trial. The trials' skew on extraction, their clock slew
  after routing, the repair stage's clock slew buffers on them, their
  timing on extraction, sign-off's ``clocks`` check and their clock power
  are not known. All trial figures are placement estimates.
- The clock wire resistance of 0.8 ohm/um was tested only on run P8's
  final database against its own extraction (run K3). It was not tested on
  another block or run.
- The crossing-register differences of clk_cfg and clk_rail on extraction
  were not measured for any trial, and the lead was not derived again for
  the new resistance.
- The upsizing of the repair stage's clock slew step (part 3) was not
  prototyped.
- T0 (one sink per macro cluster) crashed in the builder. The cause in
  the builder was not examined.
- The 0.30 ns goal was met by T1, T3 and T4 on their own estimates and by
  none on extraction, which no trial has.

11. Tree trials for release 1.1 (A to F)
========================================

Release 1.0's tree (run P13) had 1,375 tree buffers, 435 of them
sg13g2_buf_16 on clk_core, and sign-off gave its clock 15.105 mW of
44.854 mW at the typical corner on the kit's cell Liberty (run B10,
runs/release.rst section 7). The trials below ran the tree stage on a copy
of run P13's ``5_place.odb``, each at 4 threads, from a scratch copy of
the working tree on the way to commit 6b2b577, with the stage script
changed as the table says. Each kept the changes of the rows above it
unless named.

===== ======================================================================
Trial Stage script
===== ======================================================================
A     section 10.7 parts 1 and 2: macro clusters of 60 um, leaf buffers moved
      to their sinks, one sg13g2_buf_4 leaf per net that drives both
      buffers and registers, clock wire resistance 0.8 ohm/um; root buffer
      sg13g2_buf_16 as in release 1.0
B     A with root buffer sg13g2_buf_8
C     B, and leaf drivers that drive only registers sized down to
      sg13g2_buf_4, and SRAM or gate pins that share a late net moved up a
      level by the trim; crashed at once on a wrong method name, run again
D     C's script with root buffer sg13g2_buf_4
E     D, and trunk sg13g2_buf_4 that drive 3 buffers or more, or a net over
      100 um, sized up to sg13g2_buf_8; pins moved up a level are measured
      after each move
F     E's script with root buffer sg13g2_buf_8
===== ======================================================================

Figures at the slow corner on the stage's placement estimates (its clock
report, ``6_cts_clocks.rpt``). Clock power is ``scripts/clock_power.tcl``
on the stage's database at the typical corner with run P13's workload
activity (its sign-off run's ``activity/activity.tcl``), placement
estimates. The same script on run P13's final database and typical SPEF
gave 15.144 mW, and on its tree-stage database 15.077 mW, against
sign-off's 15.105 mW on the kit's Liberty (run B10).

===== ===== ====== ====== ============= ============ ======= ===== =====================
Trial Skew  Mean   Setup  SRAM bound    Tree         Clock   Time  Bounds of the stage
      (ns)  (ns)   (ns)   (+-0.20 ns)   buffers      (mW)    (s)
===== ===== ====== ====== ============= ============ ======= ===== =====================
A     0.207 2.212  +0.147 met           1,375        14.742  381   met
B     0.270 2.211  +0.178 +0.283 missed 1,374        12.188  379   SRAM bound missed
D     0.295 2.451  +0.139 -0.200 missed 1,373        10.861  278   SRAM bound missed
C, F  0.270 2.212  +0.178 met           1,369        11.979  339   met
E     0.261 2.135  +0.207 met           1,345        11.551  342   met
===== ===== ====== ====== ============= ============ ======= ===== =====================

C's second run and F gave the same figures, since F's trunk step finds no
sg13g2_buf_4 trunk on a tree with a sg13g2_buf_8 root.

What each step did:

- The root buffer is the builder's buffer for subtree tops, delay buffers
  and the last level above the leaves. sg13g2_buf_16 there (A) kept the
  clock at 14.7 mW; sg13g2_buf_8 (B) took 2.55 mW off and sg13g2_buf_4 (D)
  another 1.33 mW.
- On D, the latest registers (2.660 ns) hung below a last-level
  sg13g2_buf_4 that took 0.296 ns, against 0.13 ns for the sg13g2_buf_8
  above it (``scripts/clock_skew_detail.tcl`` on D's database). E sized
  206 such trunk buffers up and took the skew to 0.261 ns and the mean
  latency to 2.135 ns.
- In B the two copy-b history banks shared a leaf net, and the trim,
  which could only remove a buffer that serves a pin alone, left them
  0.283 ns late. Moving a pin up a level mended it in C (7 moves). On D
  three blind moves overshot (table A's SRAM went from +0.342 ns to
  -0.200 ns), so E measures after each move.
- C sized 109 leaf drivers down to sg13g2_buf_4. E has no such driver
  left, since its root buffer is already sg13g2_buf_4.

E is committed (6b2b577). Its 1,345 tree buffers are 997 sg13g2_buf_4
and 348 sg13g2_buf_8 on the three clocks (clk_core 913 and 293). By level and master they are
listed by ``scripts/clock_power.tcl``; that listing was not kept for the
trial and comes with the next full run.

No trial was routed or extracted.

11.1 Run P14, trial E routed and signed off
-------------------------------------------

Run P14 is ``make signoff-frozen THREADS=8 SIGNOFF_FLAGS=--record`` at
commit 6b2b577 in a build folder that started empty. Stage times: 22 s
synthesis, 175 s placement, 266 s tree, 1,356 s routing, 1,046 s repair,
61 s final. Its final stage's clock report (``9_final_clocks.rpt``, slow
corner, extraction):

.. code-block:: text

   clock      corner             sinks     min    mean     max    skew
   clk_cfg    slow_1p08V_125C      107   1.971   2.003   2.082   0.111
   clk_core   slow_1p08V_125C     5792   1.868   2.008   2.276   0.409
   clk_rail   slow_1p08V_125C      464   1.964   2.010   2.028   0.064
   clk_cfg    slow_1p08V_125C         45     2.014     1.986      -0.028
   buffers in the clock trees: 1345

Every SRAM clock pin lies within 0.140 ns of the register mean there
(copy-b banks +0.140 and +0.139 ns). The repair stage sized 3 clock
drivers up (two copy-a banks from 0.199 ns to 0.132 ns of slew) and added
no clock slew buffer (``8_repair_clock_slew.rpt``). Sign-off closed with:

.. code-block:: text

   SIGNOFF PASS jargeau_pwm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff-frozen: 6 passed, 0 failed

with clock power 11.543 mW, power 41.254 mW, clock skew 0.409 ns, clock
slew 98.3 ps, setup +0.289 ns and hold +0.091 ns. The skew goal of
0.30 ns is missed on extraction; the estimate had read 0.261 ns.
``runs/routed_p14.png`` is P14's final database, drawn by
``$PYTHON_EXE scripts/picture.py build/jargeau_pwm/9_final.odb
runs/routed_p14.png`` (800 x 616 pixels) at commit f6ec43d, whose flow
files other than the repair stage's text equal 6b2b577's.
