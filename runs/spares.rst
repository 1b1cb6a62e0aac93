.. ===========================================================================
.. spares.rst -- spare cell stage, trials to the tree stage
.. ===========================================================================

===================================
Spare cells, trials T1 to T5
===================================

The spares stage (``flow/4_spares.tcl``) was first run through placement
and the clock tree stage in the working tree before commit e0767e9, with
``make cts THREADS=8``, on the frozen RTL. Each trial below changed one
thing and was judged at the tree stage, on placement estimates. Clock
power is the tree stage's estimate of ``scripts/clock_power.tcl`` at the
typical corner on run P18's workload activity
(``build/signoff/jargeau_pwm/activity/activity.tcl``). On run P18's own
tree-stage database that estimate reads 11.551 mW; run P18's sign-off read
11.645 mW on its final database.

1. Trials
=========

The trials are listed below.

===== ============================================ ======= ========= ========== ====================
Trial Change                                       Spare   clk_core  Clock      SRAM clock bounds
                                                   flops   skew (ns) power (mW) (+- 0.200 ns)
===== ============================================ ======= ========= ========== ====================
T1    2 flops in every general group, the trim as  132     0.341     11.953     4 missed, bank 1
      before                                                                    copy b at -0.723 ns
T2    the trim measures each move once a pin has   132     0.321     not read   met, worst -0.198 ns
      moved up a level
T3    1 flop in every general group                75      0.219     not read   copy b bank 1 at
                                                                                -0.214 ns, missed
T4    the trim takes back a move up that           75      0.219     11.811     met, worst +0.178 ns
      overshoots
T5    a flop in 44 of the 57 groups (plan,         62      0.330     11.747     met, worst +0.065 ns
      section 10.8)
===== ============================================ ======= ========= ========== ====================

T1. The tree stage stopped on its own bounds check. Its trim moved the
clock pins of the bank 1 history SRAMs up the tree one level at a time
without measuring, from a first step of 0.072 ns and 0.084 ns:

.. code-block:: text

   u_halfband.u_history.u_copy_b_bank1.u_memory: one step 0.084 ns, 7 more
   ...
   u_halfband.u_history.u_copy_b_bank1.u_memory    1.422 ns  difference  -0.715 ns
   Error: 6_cts.tcl, 829 clock tree bounds missed: SRAM u_halfband.u_coefficients.u_memory, ...

A level higher up is not one step, and the trim measured after each move
only where the first move had been a move up, not where a move up came
after chain buffers were removed. The fix (T2) measures every move once
the pin has moved up. T3 stopped one move past the target (-0.214 ns); T4
takes such a move back when the pin was nearer before it.

T1 also added 0.402 mW of clock power to the estimate, more than the
0.255 mW left under the plan's 11.9 mW. T4 with one flop a group added
0.260 mW. Between the two, each spare flop costs about 2.5 uW, and the
changed tree about 0.07 mW alone. T5 puts a flop only where the plan's
section 10.8 needs one for reach and adds 0.196 mW.

2. Placement
============

The first placement with the spares failed the floorplan check's chain
balance: the six clk_core chains held 986 to 988 flops. The stitch split
the flops into equal strips and then put each synchronizer's second stage
after its first, so a strip with more first stages grew. The stitch now
weighs a first stage as two flops; the chains then held 986 and 987.

At T5 the floorplan check on the placed database passed every item,
among them:

.. code-block:: text

   ok   spare groups                       57 groups of the general mix
   ok   spares clear of blockages          1345 spares, none in the keep-out or a halo
   ok   spare reach                        19889 row points every 20 um, 4 channel groups, worst 182.9 um, reach 197.0 um
   ok   spare flop reach                   44 groups with a spare flop, worst 182.9 um, reach 197.0 um
   ok   spare tie fanout                   336 tie nets, at most 8 loads
   ok   spare clocks                       clk_cfg for 3 groups beside the configuration cluster, clk_core elsewhere
   ok   spare flops in chains              62 of 62 in chains

``scripts/check_spares.tcl`` passed on T5's tree-stage database (1,345
cells, 2,009 tied pins, 62 clock pins). With 2 flops a group, sign-off's
equiv and structure checks (``--only equiv,structure`` with
``-D stage=5_place``) passed on the placed database: equiv proved 6,363 of
6,363 registers, and structure listed no spare.

3. Checks on a bad input
========================

A copy of an early placed database (2 flops a group, 200 um pitch) had
``spare_g10_inv_2_1`` moved into the keep-out and ``spare_g10_tie_lo_4``
given 10 loads. Both checks failed, with exit code 1:

.. code-block:: text

   check_spares.tcl:
   FAIL spare places                       moved 1: {spare_g10_inv_2_1 (1343.040 1254.960)}
   FAIL spare tie connections              off their tie net 5: ...
   check_floorplan.tcl:
   FAIL keep-out empty                     1 intruders: spare_g10_inv_2_1
   FAIL spares clear of blockages          1 in the keep-out or a halo: spare_g10_inv_2_1
   FAIL spare tie fanout                   over 8 loads: {spare_g10_tie_lo_4 10}

That copy also failed the reach item of its 200 um grid. A missing
database or manifest fails ``check_spares.tcl`` with ``FAIL inputs``. The
flop reach item was seen to fail on T5's first placement, before the
groups that reach row points without a flop were added (191 points beyond
197 um, worst 261.1 um).

4. Not checked here
===================

The trials ran no routing and no sign-off beyond the items named above.
Run P19 is the first full run with the spares.

5. Structure allowances
=======================

Sign-off's structure check finds no spare cell on the placed database: it
lists no constant output and no unread input beyond the configuration's
own six allowances, since a spare's output has no load and its inputs
are on tie cells. An allowance for the spares was tried on T5's placed
database, which is run P19's (same MD5 sum), with this entry added to
``signoff/jargeau_pwm.toml`` for that run only:

.. code-block:: toml

   [[allow]]
   what   = "constant_output"
   names  = ["spare_*"]
   reason = "spare cells for metal-only changes have every input tied and no load until a change connects them"

``signoff run signoff/jargeau_pwm.toml -D stage=5_place --only structure``
then failed:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 6 s
           fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

So the sign-off configurations name no spare, and their structure check
stands as it was.

6. Run P19 and the clock skew
=============================

Run P19 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit e0767e9. Its stages 1 to 7 ran at e0767e9; their
databases equal the trials' (T5) byte for byte. The repair stage stopped
with EST-0104 (inconsistent parasitics state) at its first
``repair_design``, and ran again at commit 1a1d633, which starts the
estimator only after the stage's own placement estimate. The ECO stage
then stopped with STA-2204 on a spare cell's output without a net
(commit a59b442 mends it). The ECO was started again at a59b442 and
stopped by hand before its end, so run P19 has no ECO, no sign-off and no
record.

The frozen block of run P19, from its own stage reports:

================================== ================== ==================
Figure                             Run P18            Run P19
================================== ================== ==================
setup, slow corner, final stage    +0.289 ns          +0.038 ns
hold, fast corner, final stage     +0.090 ns          +0.069 ns
clk_core skew, final extraction    0.211 ns           0.345 ns
STA-1651 in the repair stage       1,000 (limit hit)  0 in 16 reads
router markers (route, repair)     0, 0               0, 0
standard-cell area, final          742,732 um2        758,827 um2
================================== ================== ==================

``scripts/clock_skew_detail.tcl`` on run P19's final database and SPEF
gives the limits of the skew: 12 of the 16 Farrow window hold gates
(``u_farrow.u_window.g_hold[N]``) carry their registers at 2.17 ns to
2.24 ns, and the half-band gate's tap registers (leaf
``clkbuf_leaf_10_u_halfband.gated_clk``) start at 1.890 ns, against a mean
of 2.016 ns. The tree stage's trim reported those hold gates 0.17 ns to
0.19 ns late and left them as built ("no buffer serves its pin alone and no
level above takes it"). The balance step sizes only buffers with
registers alone below, so no buffer above a gate is a candidate; it ended
at 0.296 ns on the repair stage's extraction, and the reroute after repair
added 0.049 ns.

.. figure:: routed_p19.png
   :width: 100%

   Run P19's final database (stages 8 and 9 at commit 1a1d633), spare
   groups and clusters marked in green. Drawn by ``$PYTHON_EXE
   scripts/picture.py build/jargeau_pwm/9_final.odb runs/routed_p19.png
   800`` with the script of commit cbba00d, which draws the spare layer
   on top.

Two changes to the balance step were tried on run P19's routed database,
in the working tree at 6 threads, and were not committed:

- try: after the rounds, up to 12 single moves at the ends of the spread
  (the smallest subtree above the latest register sized up, or above the
  earliest sized down), each kept only where it narrows the skew. The
  step ended at 0.289 ns instead of 0.296 ns; the stage was stopped there.
- try2: the same, with buffers above clock gates as candidates (a gate's
  registers counted below the buffers above it). The step ended at
  0.205 ns, and the final stage's extraction read 0.243 ns, which meets
  the goal, but setup slack fell to +0.000 ns at
  ``u_halfband.coef_addr[0]`` (-0.001 ns in the final stage's summary),
  against +0.369 ns on the repair stage's own extraction.

The skew goal stands in ``signoff/pending``. The setup margin of run P19's
final stage (+0.038 ns) is also far below run P18's and is not yet
explained; both are the next work, before release 1.2's recording run.

7. The skew and setup fixes, trials T6 and T7
=============================================

Both trials start from run P19's placed database (stages 1 to 5 at
e0767e9, copied with their hash files), at 8 threads.

Trial T6 is ``make final THREADS=8`` with the tree stage of commit
0706979 and the repair stage of 1a1d633. The tree stage's trim first
takes out single-load buffers above branches that hold only late groups
(commit 958938d; the buffer nearest its load goes, and a first move up a
level past the target is taken back, commit 0706979). Its trim report
(``6_cts_trim.rpt``) lists nine such buffers. The one above the Farrow
window hold gates reads:

.. code-block:: text

   shared branch: delaybuf_33_clk_core (0.132 ns) taken out above 18 groups,
     late 0.131 to 0.177 ns before, 0.010 to 0.057 ns after

The 18 groups are the 16 hold gates and two SRAMs below the same branch.
At 958938d, where the lowest such buffer went, the level buffer
``clkbuf_2_1_0_clk_core`` was taken out, the sg13g2_buf_4 above it then
drove the level's wire, and the gates moved by 0.073 ns only; 11 of them
stayed 0.073 ns to 0.105 ns late (that tree stage ran once, in a clone
that was stopped in routing). No group is left as built in T6.

Trial T7 is T6's routed database with the repair stage of commit b594d92
(one ``repair_design`` pass, with the estimator started after the balance
step), then the final stage. Figures from the stages' own reports:

=================================== =========== =========== ===========
Figure                              Run P19     Trial T6    Trial T7
=================================== =========== =========== ===========
clk_core skew, tree stage estimate  0.330 ns    0.260 ns    0.260 ns
balance step end, repair stage      0.296 ns    0.242 ns    0.242 ns
clk_core skew, final extraction     0.345 ns    0.229 ns    0.215 ns
setup, slow corner, final stage     +0.038 ns   +0.068 ns   +0.352 ns
hold, fast corner, final stage      +0.069 ns   +0.076 ns   +0.068 ns
EST-0027 in the repair stage        1           1           0
antenna rounds, repair stage        1           1           2
repair stage run time               1,547 s     1,443 s     1,858 s
standard-cell area, final           758,827 um2 757,490 um2 757,978 um2
router markers                      0           0           0
=================================== =========== =========== ===========

T6 meets the skew goal but keeps the low setup margin. In T6 the worst
path is again the one into ``u_halfband.coef_addr[0]``. On run P19's final
database that path crosses four sg13g2_buf_1 repeaters that the repair
stage added; the path reads +0.038 ns on the final extraction and +0.686
ns when every net of it takes the placement estimate instead
(``estimate_parasitics -placement`` on the final database), so its
routed wires are heavier than their estimate. Trial T7 repairs with
those nets' wires in the model from the start and ends at +0.352 ns.
Trial T7's repair and final stages are those of commit b594d92, which
run P20 takes over (section 8).

The ECO stage of commit a59b442 also ran to its end on run P19's final
database (``nice -n 19 make eco THREADS=8``, 1,641 s), the first ECO with
the spare cells in: +0.110 ns of setup at the slow corner and +0.062 ns of
hold at the fast corner on its own extraction with the updated rules, 0
router markers, 5,129 changes (12.00% of the base, limit 6,413). It was
not signed off.

8. Runs P20 to P22: record and release
======================================

Run P20 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clone
of commit b594d92, on trial T7's checkpoints of stages 1 to 9 (the same
input hashes: T6 and T7 ran the committed tree and repair stages). A
first start ran without the locked limits beside the clone ("N/A lock")
and was stopped during its first sign-off; the run was started again with
them. It built the views, the kit update, the ECO and the ECO's views,
and signed off both levels:

.. code-block:: text

   SIGNOFF PASS jargeau_pwm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS jargeau_pwm_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: 12 passed, 2 failed

The two failed steps are ``scripts/check_spares.tcl`` on the final and
the ECO database:

.. code-block:: text

   FAIL spare status                       not fixed 2: {spare_g52_sdfrbp_1_1 PLACED} {spare_ch4_sdfrbp_1_1 PLACED}

Both flops stand at their manifest places with their masters and
orientations. ``spare_ch4_sdfrbp_1_1`` turned PLACED in the routing stage
(run P19's routing stage did the same), ``spare_g52_sdfrbp_1_1`` in the
repair stage; the routing stage's antenna report lists the latter's SCE
pin. Which command sets the status was not found. Commit 9edd52c sets such
spares back to FIRM in the final stage and the ECO
(``flow/spare_status.tcl``, report ``9_final_spare_status.rpt`` and
``10_eco_spare_status.rpt``); a session that ran the procedure on run
P20's repair stage database set the two back, and check_spares then passed
every item on that database.

``make crossings`` stopped on run P20's final database: 1,045 drivers
without parasitics, over the script's limit of 100. 1,009 of them are
outputs of spare cells, which have no net. Commit 9edd52c counts only
drivers whose net has a load, with a limit of 0. On run P20's final
database it passes (0 of 1,045 with a load); on the same database with
run P19's slow SPEF it fails:

.. code-block:: text

   crossing_paths.tcl: 30 drivers with loads and without parasitics (limit 0) in
   /tmp/badspef/9_final.slow_1p08V_125C.spef, first clkbuf_leaf_3_clk_core/X
   clock_slew_buffer_110636/X delaybuf_13_clk_core/X ...

Run P20's figures are in the README's status table and in the
integration notes. runs/signoff.csv at commit 50fab2b is run P20's
record.

Run P22 is ``nice -n 19 make signoff THREADS=8 SIGNOFF_FLAGS=--record``
at 50fab2b, on run P20's checkpoints of stages 1 to 8 (the same input
hashes), from 16:18:46 to 17:39:32 UTC beside run P21. It reran the final
stage, the views, the ECO and both sign-offs. The final stage set the two
spare flops back (``spare cells set back to FIRM: 2``), the ECO none. Its
final and ECO netlists have the MD5 sums of run P20's, every figure of
both sign-off reports equals run P20's, and the runs/signoff.csv that it
wrote is byte for byte the one at 50fab2b. Every step passed:

.. code-block:: text

   SIGNOFF PASS jargeau_pwm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS jargeau_pwm_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   check_spares: every check passed   (final and ECO databases)
   signoff: 14 passed, 0 failed

In run P20 the repair stage counted STA-1651 0 times in 18 reads of the
extraction, and the ECO changed the wires of 1,127 of its 36,946
untouched nets (``10_eco_rerouted.rpt``); run P22's ECO gives the same
count.

Run P21 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh
clone of 50fab2b with an empty build folder, from 16:18:39 to 18:37:29
UTC (8,330 s; run P22 ran beside it at ``nice -n 19`` until 17:39). Stage
times: synthesis 25 s, placement 202 s, clock tree 417 s, routing 1,711 s,
repair 1,902 s, final 64 s, ECO 1,798 s. It closed with:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jargeau_pwm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_spares: every check passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jargeau_pwm_eco: 31 passed; not applicable: rebuilt, levels, faults
   check_spares: every check passed
   signoff: 14 passed, 0 failed

Its final and ECO databases (``9_final.odb``, ``eco/10_eco.odb``) and
netlists have the MD5 sums of run P22's, and every figure of its two
sign-off reports equals run P20's and P22's. Release 1.2 is run P21.

9. Clock power: the recovery step, run P23
==========================================

Run P20's frozen block drew 11.928 mW of clock power against the plan's
goal of 11.9 mW. The repair stage's balance step sizes the tree buffers
above late registers up. Run P20's final tree held 9 sg13g2_buf_16 and
314 sg13g2_buf_8 on ``clk_core``, against none and 294 on the tree
stage's database (``scripts/clock_power.tcl`` at 2c3b1c6, whose tree
stage equals run P20's). A step down from sg13g2_buf_8 to buf_4 saves about 6.6 uW at the
typical corner on the workload (Liberty internal energy and input load),
and from buf_16 to buf_8 about 12 uW. On the tree stage's database of
commit 2c3b1c6, ``scripts/clock_power.tcl`` with the workload activity
gave a sg13g2_buf_8 of ``clk_core`` 7.6 uW of internal power on average
and a sg13g2_buf_4 3.3 uW (clock group 11.757 mW on placement estimates).

Commit b44af22 adds ``recover_clock_power`` (``flow/clock_balance.tcl``)
to the repair stage, after the balance step, on the same extraction. It
takes the balance step's candidates, tree buffers with only ``clk_core``
registers below them, and sizes each down one step where every register
below it lies 0.02 ns or more before the latest register at the start
of the step. A move is undone when a register below it ends past that
ceiling, a clock pin below it exceeds the stage's clock slew limit of
0.17 ns, or a path from a register below it falls under 0.30 ns of setup
slack (or under its own slack, where that was lower). A round that widens
the skew is undone whole. The step can therefore only move registers
that are not the latest ones later, so it does not widen the skew on the
stage's extraction. Hold repair, which runs after it, mends the hold
paths into the later registers. The report is
``8_repair_clock_power.rpt``:

.. code-block:: text

   clk_core at slow_1p08V_125C: 1154 tree buffers with registers alone below, latest register 2.162 ns, ceiling 2.142 ns, setup floor 0.300 ns
   start: min 1.920 mean 1.995 max 2.162 skew 0.242 ns, worst setup 0.340 ns, worst hold 0.047 ns
   round 1: 74 moves kept, 2 undone, min 1.981 mean 2.053 max 2.139 skew 0.158 ns
   round 2: 48 moves kept, 29 undone, min 1.991 mean 2.067 max 2.146 skew 0.154 ns
   round 3 undone: 133 moves gave skew 0.192 ns against 0.154 ns
   end: min 1.991 mean 2.067 max 2.146 skew 0.154 ns, worst setup 0.321 ns, worst hold 0.030 ns, 122 moves kept

The 122 moves are 79 sg13g2_buf_8 to buf_4, 40 sg13g2_buf_4 to buf_2 and
3 sg13g2_buf_16 to buf_8. The largest is ``clkbuf_1_0_0_clk_core_regs``
above 1,749 registers, which moved them from 1.925 to 2.049 ns to 1.991
to 2.115 ns. Since the early registers move later and the latest stay,
the step also narrows the skew on the stage's extraction from 0.242 ns
to 0.154 ns. The mean register latency grows by 0.072 ns at the slow
corner. The balance step before it kept 58 moves (34 sg13g2_buf_4 to
buf_8, 9 sg13g2_buf_8 to buf_16, 9 sg13g2_buf_8 to buf_4, 6 sg13g2_buf_4
to buf_2), and the step took 250 s of the stage's 2,756 s at 8 threads.

Commit 61ab554 also makes ``restore_spare_status`` stop on a spares
manifest line that starts with ``cell`` and does not parse, and on a
manifest without such lines. On the final database of the trial below,
the manifest of the spares stage parsed whole; a copy of it with one
malformed ``cell`` line, and ``/dev/null``, both stopped the procedure:

.. code-block:: text

   FAILED .../bad.txt: restore_spare_status: unparsed line in .../bad.txt: cell spare_bad sg13g2_inv_2 12.0 ab N
   FAILED /dev/null: restore_spare_status: no cell line in /dev/null

Run P23 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit
61ab554. Its build folder holds stages 1 to 7 of ``make final THREADS=8``
at commit 2c3b1c6 (the flow files of stages 1 to 7 are the same at
61ab554, so their hashes match), and stages 8 and 9 of ``make final
THREADS=8`` in a work tree with the flow files of b44af22, whose repair
stage hash equals 61ab554's. Run P23 reran the final stage, since
``flow/spare_status.tcl`` changed, and built the views, the kit update,
the ECO and the ECO's views, then signed off both levels.
It closed with:

.. code-block:: text

   SIGNOFF PASS jargeau_pwm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_spares: every check passed
   SIGNOFF PASS jargeau_pwm_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   check_spares: every check passed
   signoff: 14 passed, 0 failed

Sign-off's figures of run P23 against run P20 are listed below.

=================================== =========== =========== =========== ===========
Figure                              P20 frozen  P23 frozen  P20 ECO     P23 ECO
=================================== =========== =========== =========== ===========
clock power (mW), goal 11.9 frozen  11.928      11.614      12.219      11.901
power (mW)                          41.980      41.655      42.528      42.203
clk_core skew (ns), goal 0.30       0.215       0.208       0.233       0.228
clk_core mean arrival, slow (ns)    2.004       2.078       n/a         2.148
setup, func, slow (ns)              +0.352      +0.316      +0.218      +0.139
hold, func, fast (ns)               +0.068      +0.073      +0.066      +0.084
clock slew, typical (ps)            101.6       101.6       106.4       105.8
port skew (ns)                      0.123       0.122       0.122       0.126
standard-cell area (um2)            757,978     756,598     768,538     766,760
ECO changes                                                 5,024       4,972
=================================== =========== =========== =========== ===========

The frozen block's clock power is 0.286 mW under the goal. The clock
trees keep 1,364 buffers; ``clk_core``'s are 6 sg13g2_buf_16, 238 buf_8,
936 buf_4 and 46 buf_2 (run P20: 9, 314, 897 and 6). SRAM clock pins lie
within 0.185 ns of the register mean on the final extraction (run P20:
0.287 ns), and ``clk_cfg``'s registers at the crossings 0.052 ns before
``clk_core``'s at the slow corner (run P20: 0.020 ns after).

The ECO's setup slack falls by 0.079 ns. Its worst path starts at the
launch register of run P17's ECO worst path (runs/clock_tree.rst,
section 11.4) and ends at ``u_noise_shaper.ring[816]``. The recovery step sized
``clkbuf_3_7_0_clk_core_regs``, above the launch register
``u_noise_shaper.partial[0]`` and 470 other registers, from sg13g2_buf_8
to buf_4 in round 1 and to buf_2 in round 2; the launch clock reaches
the register at 2.289 ns on the ECO's sign-off report. The step's setup
floor of 0.30 ns holds on the frozen block's extraction (the worst path
from the 471 registers read +0.411 ns before round 1, +0.388 ns after it
and +0.374 ns after round 2), not on the kit update's corners, where wire
capacitance grows by 10%.

The ECO's hold slack at the fast corner of the frozen block, on the
updated rules, is +0.071 ns before repair and +0.084 ns after the ECO
(``10_eco_timing.rpt``). The ECO rerouted 1,144 untouched nets
(``10_eco_rerouted.rpt``; run P20: 1,127).

``make crossings`` on run P23's databases (4 threads, at 61ab554) gives
the windows of the integration notes: ``clk_cfg`` at most 0.11 ns after
and 0.21 ns before ``clk_core`` on the frozen block, 0.11 ns after and
0.19 ns before on the ECO (run P20: 0.18 and 0.24 ns, 0.13 and 0.22 ns).

The picture ``runs/routed_p23.png`` (800 x 616 pixels) is run P23's final
database before the final stage's rerun, drawn by ``$PYTHON_EXE
scripts/picture.py build/jargeau_pwm/9_final.odb runs/routed_p23.png
800`` at 2c3b1c6 with the flow files of b44af22. The rerun changed only
the spare status procedure, whose new lines stop on a bad manifest and
change nothing on a good one; it set ``spare_ch4_sdfrbp_1_1`` back to
FIRM at its place (``9_final_spare_status.rpt``), and the ECO set none
back.

10. Run P24: release
====================

Run P24 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh
clone of 16a1005 with an empty build folder, from 23:00:41 to 01:18:32
UTC (8,271 s). Stage times: synthesis 26 s, placement 236 s, clock tree
375 s, routing 1,695 s, repair 2,212 s, final 61 s, ECO 1,672 s. It
closed with:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jargeau_pwm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_spares: every check passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jargeau_pwm_eco: 31 passed; not applicable: rebuilt, levels, faults
   check_spares: every check passed
   signoff: 14 passed, 0 failed

Its routing, repair, final and ECO databases (``7_route.odb``,
``8_repair.odb``, ``9_final.odb``, ``eco/10_eco.odb``) and its final and
ECO netlists have the MD5 sums of run P23's, and every figure of its two
sign-off reports equals run P23's but ``rtl_simulation_s``. Release 1.2
is run P24. CI (``.ci/run`` in a fresh clone of 16a1005 with an empty
HOME) passed 7 of 7 in 587 s.
