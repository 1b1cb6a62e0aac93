.. ===========================================================================
.. rtl_fix.rst -- RTL change after release 1.2, runs P25 to P28
.. ===========================================================================

=====================================
RTL change after release 1.2, run P25
=====================================

Commit 40a7b22 changes the RTL for two faults found after release 1.2
(design review, section 5). The block is laid out again from that RTL by
the flow of release 1.2, and the kit update's ECO runs on the new frozen
database. This record gives the faults, their tests and run P25, the
limit repair that the ECO level then needed (trial L1, run P26), and the
kit update's file names.

1. Faults and tests
===================

Swap lost by a core reset (D1). ``jp_cfg_regs`` dropped ``swap_req`` at the
first ``clk_cfg`` edge that saw ``swap_done``, while STATUS.SWAP_PENDING
(``swap_req`` OR ``swap_done``) still read 1. A core reset that began in the
next one or two core cycles cleared ``swap_done``, ``active_page`` and
``coef_valid``, and no request was left, so the channels stayed in the
safe state. SWAP_PENDING is now ``swap_req`` OR ``swap_wait``, two
``clk_cfg`` registers, and an edge that sees the core in reset raises
``swap_req`` again while ``swap_wait`` is set. ``jp_win_core`` refuses
coefficient writes on the same ``swap_pending``.

Rail value written at the rail clock's phase (D2). ``jp_rail_fir`` wrote
each FIR output to ``rail_value`` at once, at a phase that ``clk_rail``
sets, and ``jp_recip`` loads rail r only at frame_cyc mod 32 = 8r - 6. A
value written in a load's own cycle waited 32 cycles more: 11 to 46 cycles
from the decimated rail register to the edge register. Each output now
waits in a hold register for its rail's write point, 8r - 7, which gives 11
and 15 cycles at every phase.

The tests that fail before the mend and pass after it are listed below.

=================================== =========================== ===========================
Test                                RTL of 96ffeb7              RTL of 40a7b22
=================================== =========================== ===========================
unit swap_reset (20 cases, 22       8 failed: phase A k = 1 to  22 of 22
checks)                             3, phase B k = 2 to 4
unit rail, write point checks       2964 failed (988 values     277963 passed, 0 failed;
                                    off their load phase)       32 of 32 phases
=================================== =========================== ===========================

The locked bench passes on the new RTL (8 of 8 runs), and its rail step
test reports 44 cycles, since it takes the new value's cycle from the
former rule (runs/bench.rst, section 5). The row stays in signoff/pending.

2. Run P25
==========

Run P25 is a fresh clone of 40a7b22 with an empty build folder and one
command, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, started at
17:19:22 UTC. Synthesis gave 40,570 cells (35,654 without ABC's buffers),
367 more than release 1.2; the hold registers of the rail values are 64
flops. Placement closed at +0.516 ns on its estimate.

The tree stage stopped on its own bounds check after 1,350 s:

.. code-block:: text

   u_correct.u_table_a.u_memory.u_memory: one step 0.140 ns, -1 more
     u_correct.u_table_a.u_memory.u_memory: moved up past the target; moved back, 0.066 ns from the target
   ...
   SRAM u_correct.u_table_a.u_memory.u_memory minus clk_core mean -0.612 ns, bound +- 0.200 ns: MISSED
   Error: 6_cts.tcl, 1001 clock tree bounds missed: SRAM u_correct.u_table_a.u_memory.u_memory

The dead-time table A SRAM and its read gate shared one leaf. The trim's
first pass moved the SRAM's pin up a level, past the target. The read
gate's move then took out the leaf's buffer, which now drove the gate
alone, and destroyed its net. Taking the SRAM back reconnected its pin to
the handle of that destroyed net, and the SRAM ended 0.612 ns early.
Commit 127c68e keeps the first nets by name, and a group whose first net
is gone goes back by a trim buffer. The same folder, pulled to 127c68e,
ran the same command again at 17:51:20 UTC; stages 1 to 5 kept their
checkpoints, since their inputs' content had not changed. The tree stage
then passed:

.. code-block:: text

   u_correct.u_table_a.u_memory.u_memory: moved up past the target; its first net was taken out, so a trim buffer moves it back
   SRAM u_correct.u_table_a.u_memory.u_memory minus clk_core mean 0.108 ns, bound +- 0.200 ns: met
   clk_core skew 0.303 ns, goal 0.300 ns: missed

The tree stage's skew is a placement estimate; the repair stage balances
the tree on the extraction.

The routing stage then ran for 5,295 s and ended with 12 router markers,
all Metal5 shorts between one clock leaf and the VDD and VSS stripes over
the coefficient SRAM:

.. code-block:: text

   violation type: Short
           srcs: net:VDD net:clknet_7_120__leaf_clk_core_regs
           bbox = (1595.6200, 818.6800) - (1595.8200, 821.6800) on Layer Metal5
   ...
   router markers        12
   antenna nets          19 before repair, not checked after it

The first detailed route had none. The antenna check found 19 nets, and the
repair added 31 diodes, one of them on that leaf, whose driver
(``clkbuf_7_120__f_clk_core_regs``, y = 678.6 um) lies south of the SRAM
(y = 746.18 to 864.96 um) and one of whose loads (``leafsplit_6``,
y = 890.4 um) lies north of it. The global router then planned the leaf up
the SRAM's last column on Metal4 (guide x = 1627.2 to 1641.12 um,
y = 705.6 to 892.8 um), where the SRAM's own obstructions on Metal2 to
Metal4 leave gaps. The detailed router cannot pass there. It crossed the
stripes on Metal5 and stayed at 7 to 12 shorts for 64 iterations. The
repair stage was stopped at its start.

Commit cf8a294 blocks each SRAM on Metal2 to Metal4 in the routing stage,
but for a 5 um band along its signal pins, so that the global router plans
around the SRAMs. The folder, pulled to cf8a294, ran the same command a
third time at 20:00:12 UTC, from the routing stage.

3. Results
==========

The third run went through to the end of the ECO's views. The recording
sign-off of the frozen block closed with

.. code-block:: text

   SIGNOFF OPEN jargeau_pwm (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   goals: fail bench_max_rail_to_edge_cycles: 44 (at most 16)

and its own checks passed 7 of 7. Two sign-off runs beside the recording
run, ``signoff run signoff/jargeau_pwm.toml --out build/so_preview_frozen
-j 6`` and ``signoff run signoff/jargeau_pwm_eco.toml --out
build/so_preview_eco -j 6`` on the same databases, gave the figures
below; the frozen one equals the recording run's but for the record
check, which it ran against release 1.2's runs/signoff.csv.

=================================== =============== =============== =============== ===============
Figure                              Frozen, P23     Frozen, P25     ECO, P23        ECO, P25
=================================== =============== =============== =============== ===============
Setup, slow corner                  +0.316 ns       +0.278 ns       +0.139 ns       +0.207 ns
Hold, fast corner                   +0.073 ns       +0.092 ns       +0.084 ns       +0.081 ns
clk_core skew (goal 0.30 ns)        0.208 ns        0.274 ns        0.228 ns        0.305 ns
Clock power                         11.614 mW       11.733 mW       11.901 mW       12.026 mW
Power                               41.655 mW       42.113 mW       42.203 mW       42.644 mW
Worst slew, slow corner             met             0.5392 ns       met             0.7096 ns
                                                    (limit 0.5952)                  (3 pins over)
Placed cells                        44,262          44,685          44,696          45,054
ECO changes                                                         4,972           4,897
=================================== =============== =============== =============== ===============

The ECO's three slew misses are at A_DIN[17] of the bank 1 history SRAMs,
on net10866, which ``fanout10867`` (sg13g2_buf_2) drives to 8 loads. The
stage's own report reads ``electrical violations, after repair  slew 0``
and ``electrical violations, after ECO  slew 3``: the limit repair comes
before the detailed route, which moved 1,094 untouched nets' wires
(``10_eco_rerouted.rpt``, largest rise +24.12 fF). A repair round after
the route is the next step; signoff/pending lists the misses. The ECO's
clk_core skew is 0.005 ns over the plan's goal.

The picture ``runs/routed_p25.png`` (800 x 616 pixels) is run P25's final
database, drawn by ``$PYTHON_EXE scripts/picture.py
build/jargeau_pwm/9_final.odb runs/routed_p25.png 800`` at cf8a294.

4. Kit update file names
========================

The kit update's ``layer_rc.tcl`` began with a comment that named the
checkout's absolute path of ``flow/wire_rc.tcl``. The ECO stage hashes
that file, so its hash changed with the folder, and a clone in another
folder ran the ECO again (design review, case C9). Commit 8546bd0 names
the source from the repository root, in ``layer_rc.tcl`` and in
``kit_update.rpt``. ``python3 scripts/kit_update.py`` at 8546bd0, run
into a scratch folder, wrote the same Liberty copies, banned list,
dont_use list and extraction rules as run P25's kit update, byte for
byte; only the comment line and the report line differ. Run P27's clone,
in another folder, wrote its kit update at 8546bd0 through ``make eco``;
its ``layer_rc.tcl``, Liberty copies, banned list, dont_use list and
extraction rules equal the scratch folder's byte for byte.

5. Limit repair on the routed ECO, trial L1
===========================================

Run P25's ECO left three pins over the slew limit after its detailed
route (section 3). The ECO stage resizes drivers for limits on its placed
cells, before that route, and the route then moves wires of nets whose
pins it did not change. Commit 55a8753 adds a stage after the ECO,
``eco/10_eco_limits.tcl``, on the routed ECO database. It reads the ECO
stage's extraction with the updated rules, lists the nets with a pin
within the repair margins (10% of the slew and capacitance limits, as the
ECO stage uses), resizes each buffer that drives one to sg13g2_buf_8,
legalizes only those cells, routes their nets again, repairs antennas,
extracts again and repeats, at most three rounds. The kit update's setup,
which both ECO stages need, moved unchanged from ``eco/10_eco.tcl`` to
``eco/kit_session.tcl``. The ECO's result is now
``build/jargeau_pwm/eco/10_eco_limits.odb``, which the ECO's sign-off
configuration, its views and its own checks read.

Trial L1 ran the stage by hand at 4 threads on run P25's ECO database,
with the working tree of 55a8753. The flow-mode list held two nets, each
with a pin above 90% of the slew limit, at the kit update's slow corner
only:

======== ================= =================== ============================================
Net      Driver            Loads               Worst pin before (limit 0.5952 ns)
======== ================= =================== ============================================
net10866 ``fanout10867``   8 SRAM A_DIN pins   0.7096 ns, A_DIN[17] of copy b, bank 1
net10864 ``fanout10865``   8 SRAM A_DIN pins   0.5988 ns, A_DIN[12] of copy b, bank 1
======== ================= =================== ============================================

Both drivers were sg13g2_buf_2 and became sg13g2_buf_8. One round
cleared every pin, and the second round found no net within the margins.
The stage's report (``10_eco_limits_timing.rpt``):

.. code-block:: text

   electrical violations, routed ECO    slew 3 capacitance 0
   electrical violations, round 1       slew 0 capacitance 0
   drivers resized                      2 (10_eco_limits_resized.rpt)
   antenna nets by round                0
   router markers                       0
   stage run time                       2644 s at 4 threads

The worst slew after the round is 0.5195 ns (A_DIN[5] of a dead-time
table, limit 0.5952 ns), read in a separate OpenROAD session on the
stage's extraction. Slack moved by at most 2 ps: functional setup at the
slow corner +0.207 to +0.208 ns, hold at the fast corner +0.081 to
+0.080 ns, shift hold at the fast corner +0.081 to +0.080 ns. The
detailed route over the whole block took 31 minutes of the 44 at 4
threads. Trial L1 ran no sign-off; run P26 below signs the stage off in
the flow.

6. Run P26, the ECO level with the limit repair
===============================================

Run P26 is ``make signoff-eco THREADS=8 SIGNOFF_FLAGS=--record`` in run
P25's folder, pulled to 55a8753, from 01:50 to 04:22 UTC (9,124 s). Stages
1 to 9 and the frozen views were not rebuilt, since their inputs' content
did not change. The ECO stage ran again (3,921 s), because its script now
sources ``eco/kit_session.tcl``. Its database and netlist equal run P25's
byte for byte (SHA-256 of ``10_eco.odb`` f9927a65..., of ``10_eco.v``
bbb71588...). The limit repair took 1,601 s at 8 threads, resized the same
two buffers as trial L1 and ended with the same slack to 1 ps.

The ECO's sign-off closed with

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
         fail  pending/slew/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   OPEN  goals        3 of 4 items passed
   SIGNOFF FAIL jargeau_pwm_eco (not signed off): 28 passed; failed: electrical; open: goals; not applicable: rebuilt, levels, faults, record

Every slew, capacitance and fanout item passed. The worst slew at the
slow corner is 0.5195 ns against 0.5952 ns (A_DIN[5] of a dead-time
table). The check failed only on the row of signoff/pending that listed
run P25's three misses. Commit 732c35e removes the row, and ``signoff run
signoff/jargeau_pwm_eco.toml --only electrical --out
build/so_eco_electrical -j 4`` on run P26's database, at that commit, gave
``PASS  electrical   19 of 19 items passed``. The whole sign-off of the
level on run P26's database at bd6a480, ``signoff run
signoff/jargeau_pwm_eco.toml --out build/so_eco_final -j 8``, closed with

.. code-block:: text

   SIGNOFF OPEN jargeau_pwm_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

with the record check against run P26's recorded figures (18 of 18
items). The goals check is open on the bench goal of section 3, as at the
frozen level. The own checks of run P26 passed
6 of 6: change list 4,897 changes (11.38% of 43,030, limit 6,454), no
banned instance, chain flush 8 of 8, electromigration 2 of 2, floorplan
and scan, spare cells. The two resized buffers are cells that the ECO
stage added, so the change count is unchanged. The run recorded the ECO's
figures into runs/signoff.csv (commit 732c35e).

=================================== =============== ===============
Figure                              ECO, P25        ECO, P26
=================================== =============== ===============
Setup, func, slow corner            +0.207 ns       +0.208 ns
Hold, fast corner                   +0.081 ns       +0.080 ns
Worst slew, slow corner             0.7096 ns       0.5195 ns
(limit 0.5952 ns)                   (3 pins over)   (none over)
clk_core skew (goal 0.30 ns)        0.305 ns        0.305 ns
Clock power                         12.026 mW       12.026 mW
Power                               42.644 mW       42.645 mW
Cell area (sign-off)                773,194 um2     773,223 um2
ECO changes                         4,897           4,897
=================================== =============== ===============

The clk_core skew stays 0.005 ns over the plan's goal. The limit repair
does not touch the clock tree, and the ECO does not balance the tree again
on the kit update's extraction.

7. Run P27, a fresh clone
=========================

Run P27 is ``make signoff THREADS=8`` in a fresh clone of 4e1b7a4 with an
empty build folder, started at 01:00 UTC. It was stopped at 03:24 UTC at
the start of the ECO stage, since the ECO's scripts had changed since
4e1b7a4, and the clone was pulled to 8546bd0. ``make signoff-frozen
THREADS=8`` then ran the frozen level's sign-off and own checks (3,337 s),
and ``make eco eco-views THREADS=8`` the kit update, both ECO stages and
the ECO's views (6,047 s). The stages did not run again after the pull,
since their inputs' content had not changed.

=========================== ===================================================
Output                      Run P27 against runs P25 and P26
=========================== ===================================================
``9_final.odb``, ``.v``     equal byte for byte to run P25's
Frozen views                Liberty, LEF, netlist and SDC equal byte for byte;
                            SPEF equal but for the date line; GDS equal but
                            for the dates of its 258 library and structure
                            records
``10_eco.odb``, ``.v``      equal byte for byte to runs P25 and P26
``10_eco_limits.odb``,      equal byte for byte to run P26's
``.v``, ``.def``
ECO views                   as the frozen views, against run P26's
=========================== ===================================================

The frozen level's sign-off closed with

.. code-block:: text

   SIGNOFF OPEN jargeau_pwm (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   signoff-frozen: 7 passed, 0 failed

and its figures equal run P25's but the RTL simulation's run time (15.6 s
against 17.3 s); the record check held them to run P25's recorded figures.
The ECO level's sign-off was not run again in run P27: its database is
run P26's, whose sign-off at bd6a480 is in section 6. The stage times at 8
threads were 37 s for synthesis, 331 s placement, 741 s clock tree,
3,736 s routing, 3,471 s repair, 136 s final, 4,319 s for the ECO stage
and 1,476 s for the limit repair, with other runs on the machine.

8. Run P28, the release run
===========================

Run P28 is the release run of release 1.2.1. It started from a fresh
clone of 17945b5 with an empty build folder, at 07:09 UTC:

.. code-block:: text

   make final views THREADS=8
   git pull (to a8a51c0, which changes documents and runs/signoff.csv only)
   make signoff-frozen THREADS=6 SIGNOFF_FLAGS=--release
   make eco eco-views THREADS=8        (beside the frozen sign-off)
   make signoff-eco THREADS=8 SIGNOFF_FLAGS=--release

These are the steps of ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``,
with the frozen level's sign-off run beside the ECO stages to shorten the
run. The frozen sign-off ran at 6 threads, so that the two jobs used 14 of
the 15 cores. No stage ran again after the pull, since no stage's inputs
had changed. The first start of ``make signoff-frozen``, at the same
second as ``make eco``, stopped at once:

.. code-block:: text

   mv: cannot stat 'build/jargeau_pwm/1_synth.hash.new': No such file or directory
   make: *** [Makefile:73: build/jargeau_pwm/1_synth.hash] Error 1

Both make commands wrote the same temporary hash file. The frozen sign-off
was started again at 10:30 UTC, while the ECO's limit repair ran, and
passed. Two make commands in one build folder are not safe while they
check their hashes.

=========================== ===================================================
Output                      Run P28 against runs P25, P26 and P27
=========================== ===================================================
``9_final.odb``, ``.v``     equal byte for byte to run P25's
Frozen views                Liberty, LEF, netlist and SDC equal byte for byte;
                            SPEF equal but for the date line; GDS equal but
                            for the dates of its 258 library and structure
                            records
``10_eco.odb``, ``.v``      equal byte for byte to runs P25 and P26
``10_eco_limits.odb``,      equal byte for byte to run P26's
``.v``, ``.def``
ECO views                   as the frozen views, against run P26's (256
                            GDS records)
=========================== ===================================================

Both levels closed with the release bars:

.. code-block:: text

   SIGNOFF PASS jargeau_pwm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff-frozen: 7 passed, 0 failed
   SIGNOFF PASS jargeau_pwm_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff-eco: 7 passed, 0 failed

The record check held 17 of 17 figures of the frozen block and 18 of 18
of the ECO to runs/signoff.csv. Every figure of the two reports equals
that of run P27's frozen sign-off and of the ECO's sign-off at bd6a480
but the RTL simulation's run time and the rail-to-edge figures, which are
15 cycles against 44:

=================================== =============== ===============
Figure                              Frozen, P28     ECO, P28
=================================== =============== ===============
Setup slack, slow corner            +0.278 ns       +0.208 ns
Hold slack                          +0.092 ns       +0.080 ns
Power (workload, typical)           42.113 mW       42.645 mW
Cell area                           764,216 um2     773,223 um2
Rail-to-edge, bench                 15 cycles       15 cycles
Cycles per update                   4               4
ECO changes                         n/a             4,897 (11.38%)
=================================== =============== ===============

The stage times were 37 s for synthesis, 361 s placement, 759 s clock
tree, 3,662 s routing, 3,240 s repair, 93 s final, 3,536 s for the ECO
stage and 1,488 s for the limit repair. Each level's sign-off with its own
checks took 1,992 s for the frozen block at 6 threads and 1,594 s for the
ECO at 8 threads.
