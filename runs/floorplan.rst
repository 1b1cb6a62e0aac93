.. ===========================================================================
.. floorplan.rst -- floorplan, power grid and placement runs
.. ===========================================================================

====================================
Floorplan, power grid and placement
====================================

The block is placed by four stage scripts: ``flow/2_floorplan.tcl``,
``flow/3_scan.tcl``, ``flow/4_pdn.tcl`` and ``flow/5_place.tcl``. The run
recorded here is ``make place`` at FARROW_MULTS = 2 on the netlist of the
complete RTL, in a build folder of its own, with the stage scripts of
commit c916b93 and the RTL as it stood before commit 3630f49 (35,654 cells,
that RTL's count at FARROW_MULTS = 2). It is run P1 of runs/runs.rst. Every figure below comes from
that run unless a section names another. Timing is the estimate of
placement with ideal clocks and wire parasitics from ``flow/corners.tcl``,
not sign-off's extracted figure.

.. figure:: placement.png
   :width: 600

   Placed block, north up. SRAMs in blue, the PLL keep-out in red, halos in
   pink, TopMetal1 stripes in purple. Drawn by ``scripts/picture.py``.

1. Netlist
==========

Synthesis gave the cell counts below (``1_synth.cells``).

======================== ==========
Item                     Count
======================== ==========
cells                    40,719
ABC buffers              5,065
cells without buffers    35,654
flops                    6,189
clock gates              35
SRAMs                    8
======================== ==========

2. Floorplan
============

2.1 Size
--------

The floorplan script removes the 5,065 ABC buffers, counts each flop at the
area of its scan twin (sg13g2_dfrbpq_1 at 63.5 um2 for 49.0 um2) and sizes
the core for 52% of the usable area. Utilization is (cell area with scan +
macro area) / (core area - keep-out area). The core is rounded to whole
rows and sites at 1.3:1, and the die equals the core since the block has
no supply ring. The sizing figures are listed below.

============================== ================
Item                           Value
============================== ================
cell area with scan            654,367 um2
macro area                     374,547 um2
keep-out area                  90,000 um2
core (= die)                   1641.12 x 1262.52 um
core area                      2,071,947 um2
utilization at the floorplan   51.9 %
utilization after placement    53.2 %
============================== ================

Sign-off's own figure counts the keep-out in the core and reads 50.9% on
the placed database.

2.2 SRAMs
---------

The SRAMs are found by master and by instance path and placed as in the
plan. The placed origins are listed below. No SRAM is rotated.

================================================ ========== ========== ======
Instance                                         x (um)     y (um)     Orient
================================================ ========== ========== ======
u_halfband.u_history.u_copy_a_bank0.u_memory     467.84     1143.74    R0
u_halfband.u_history.u_copy_b_bank0.u_memory     884.48     1143.74    R0
u_halfband.u_history.u_copy_a_bank1.u_memory     467.84     924.96     MX
u_halfband.u_history.u_copy_b_bank1.u_memory     884.48     924.96     MX
u_halfband.u_coefficients.u_memory               1224.48    746.18     MX
u_correct.u_table_a.u_memory.u_memory            807.84     0.00       MX
u_correct.u_table_b.u_memory.u_memory            1224.48    0.00       MX
u_rail_fir.u_history.u_memory                    0.00       0.00       MX
================================================ ========== ========== ======

The bank 0 row stands flush with the north edge with its pins facing south.
The bank 1 row is mirrored 100 um below it, so the channel between them
holds the bank muxes and tap registers. Both rows end 40 um west of the
keep-out, where clk_core enters. The coefficient SRAM stands flush with the
east edge 60 um below the bank 1 row, pins facing north. Hard placement
blockages keep cells 15 um off each pin side and 40 um off the other sides
that face logic.

2.3 Keep-out
------------

The 300 x 300 um keep-out in the north-east corner carries a hard placement
blockage and a routing blockage on every routing and cut layer from Metal1
to TopMetal2. The rows end at its west edge, so no rail or grid shape
enters it.

2.4 Pins
--------

Every port stands at the position that ``constraints/pin_order.txt`` gives
it, in the file's order. The segments are listed below. North and south
pins alternate between Metal2 and Metal4. West pins are on Metal3, since
the grid may use Metal5 up to the edge.

=========== ====== ===== ================================== ============
Group       Edge   Pins  Segment (um along the edge)        Pitch (um)
=========== ====== ===== ================================== ============
axi         north  108   40.0 to 427.8                      3.6
core_clock  north  2     1316.2 to 1326.1                   10.0
audio       west   29    y 1073.1 down to 694.4             13.5
scan        west   18    y 568.1 down to 378.8              11.1
rail        south  6     276.8 to 326.8                     10.0
pwm         south  80    366.8 to 767.8                     5.1
=========== ====== ===== ================================== ============

No pin stands on the east edge, on an edge segment that an SRAM covers, or
on the keep-out.

3. Scan
=======

``flow/3_scan.tcl`` runs scan_replace before the grid is built. All 6,189
flops (sg13g2_dfrbpq_1) became sg13g2_sdfrbpq_1. The scan enable and scan
data pins stay open until the chains are stitched, which no stage up to
placement does.

4. Power grid
=============

4.1 Structure
-------------

The grid has the layers and figures below.

================ ============ ============= ===================================
Layer            Width (um)   Pitch (um)    Use
================ ============ ============= ===================================
Metal1           0.44         every row     rails of the cells
Metal5           3.0          20.0          over each SRAM, across its Metal4
                                            VDD!, VDDARRAY! and VSS! bars
TopMetal1        2.2          37.8 per net  vertical, over the core but the
                                            keep-out, the block's supply pins
================ ============ ============= ===================================

.. figure:: floorplan.png
   :width: 600

   Floorplan with the grid, before placement. Drawn by
   ``scripts/picture.py``.

Stacked vias join each TopMetal1 stripe to every rail it crosses, and the
SRAM grid joins Metal4 to Metal5 and Metal5 to TopMetal1. VDDARRAY! is on
VDD. Nothing is drawn on TopMetal2. ``check_power_grid`` finds every shape
of VDD and VSS connected.

4.2 Drop estimate
-----------------

The kit gives Via1 to Via4 20 ohm a cut, so a stack from TopMetal1 to a
rail (five cuts a level) is about 18 ohm, and the stacks set the drop. The
pitch was chosen by the static drop of the placed design in OpenROAD's
analyze_power_grid at the typical corner, with the default activity
(110 mW) and every TopMetal1 stripe as a source. The figures below are
estimates. Sign-off reruns the drop with the workload's activity and the
chip's feed points.

================ ================== ==================
TopMetal1 pitch  VDD worst drop     VSS worst drop
================ ================== ==================
75.6 um          10.8 mV (0.9 %)    23.4 mV (2.0 %)
37.8 um          13.3 mV (1.1 %)    6.1 mV (0.5 %)
================ ================== ==================

The 37.8 um pitch keeps both rails near 1%, which leaves most of the 3%
limit to the chip's grid above the block. The worst VDD node lies in a
dense Farrow cluster near (1183, 473) um.

5. Placement
============

5.1 Options
-----------

``flow/5_place.tcl`` places with timing-driven global placement at a target
density of 0.60, then runs repair_design, legal placement, setup repair at
the slow corner, hold repair at the fast corner and legal placement again.
The three cells that the kit update bans are kept out of repair. The
options were compared on the same grid database; the results are below.

================================== ============ ============ ==============
Global placement                   Slow WNS     Runtime      Global route
                                   (ns)         (stage, s)   overflow
================================== ============ ============ ==============
timing-driven (used)               +0.014       582          0
plain                              -0.873       635          0
timing- and routability-driven     +0.004       606          0
================================== ============ ============ ==============

5.2 Results
-----------

The placed design gave the figures below (``reports/5_place_*.rpt``).

===================================== ==================
Item                                  Value
===================================== ==================
setup WNS, slow_1p08V_125C            +0.014 ns
setup TNS, slow_1p08V_125C            0.000 ns
setup WNS, typ_1p20V_25C              +2.688 ns
hold WNS, fast_1p32V_m40C             -0.0005 ns
placed cells                          38,195
hold buffers inserted                 153
utilization                           53.2 %
global route overflow                 0
Metal2 / Metal3 usage                 41.4 % / 35.7 %
sg13g2_a221oi_1 instances             198
sg13g2_buf_1, sg13g2_dlygate4sd3_1    0, 0
projected ECO changes                 594 (limit 5,729)
===================================== ==================

The target of 5% of the period (WNS no worse than -0.37 ns) is met with
0.38 ns to spare. The projected ECO count takes one change for each
drive-1 buffer and three for each delay cell and each sg13g2_a221oi_1 (one
removal, two additions).

5.3 What binds
--------------

The worst setup slacks at the slow corner, by the units at the two ends of
each path, are listed below.

================================== ===========
Start unit to end unit             Worst (ns)
================================== ===========
u_noise_shaper to u_noise_shaper   +0.014
u_sched to u_audio_in              +0.279
u_sched to u_farrow                +0.394
u_win_core to u_win_core           +0.453
u_sched to u_correct               +0.559
u_halfband to u_halfband           +0.623
================================== ===========

The worst path runs from the noise shaper's ``error_live`` register
through the adder of the single integrator into the state ring
(``ring[826]``). It arrives at 6.80 ns against 6.82 ns required, which
includes 0.36 ns of scan-flop setup. ``error_live`` drives seven loads and
its decode six more through three buffers, so 2.4 ns pass before the
adder's first XOR. That stage has no margin left for the clock tree and
extraction. The schedule counter's
decodes into the audio input, the Farrow unit and the correction unit come
next.

The SRAM read paths keep the slacks below, all above the 0.15 ns that the
plan holds back for the kit update.

=============================== ===========
SRAM read path                  Slack (ns)
=============================== ===========
history to tap registers        +1.03
coefficients to coef_word       +1.05
dead-time tables to edge_pos_a  +0.86
rail history to sample          +1.38
=============================== ===========

6. Checks
=========

6.1 Floorplan check
-------------------

``scripts/check_floorplan.tcl`` holds the placed database and the flow's
settings to the targets: outline, utilization, keep-out, SRAM places and
orientation, every supply pin on its net, pin edges, layers and order,
nothing on TopMetal2, every flop a scan flop, and each chain in one clock
domain once stitched. ``make floorplan-check`` runs it in CI. All 52
checks pass on this run. The chains are not
checked, since they are not stitched yet.

6.2 Sign-off checks
-------------------

``signoff run signoff/jargeau_pwm.toml --only macros,grid,placement``
fails because the configuration names ``8_final.odb``, which no stage has
written yet. The same checks run through a copy of the configuration that
names the placed database pass, as listed below.

=========== ======== ===========================================
Check       Result   Items
=========== ======== ===========================================
macros      PASS     11 of 11 (supplies, LEF, Liberty, model)
grid        PASS     7 of 7 (every supply pin and shape fed)
placement   PASS     3 of 3 (check_placement clean)
=========== ======== ===========================================

``signoff run --early`` on the placed database passes lock, sdc,
constrained and exceptions. It notes 12,378 scan pins without a driver,
which only an early run allows.

6.3 Each script on a bad input
------------------------------

Each script was run once on an input made to be wrong, and stopped as
listed below.

======================== ================================== ===========================================
Script                   Bad input                          Result
======================== ================================== ===========================================
2_floorplan.tcl          pin order file without             pin order file and netlist differ:
                         s_audio_ready                      missing {s_audio_ready}
3_scan.tcl               a flop marked dont_touch           1 flops have no scan twin
4_pdn.tcl                rail SRAM moved into the keep-out  PDN-0233, its SRAM grid has no shapes
5_place.tcl              the floorplan database as input    holds 6189 plain flops and 0 grid shapes
corners.tcl              sourced without flow/settings.tcl  can't read "stdcell_lib(slow)"
utilization.tcl          keep-out blockage deleted          expected one keep-out, found 0
banned_cells.tcl         no database given                  set IN to a database
check_floorplan.tcl      coefficient SRAM turned to R90     orientation and place FAIL, exit 1
check_floorplan.tcl      placement without global_connect   6616 cells open, exit 1
picture.py               database missing                   no layout, exit 1
======================== ================================== ===========================================

The last check_floorplan case was a real fault of an early placement
script, which added repair buffers without joining them to VDD and VSS.
``global_connect`` after legal placement fixed it. The banned-cell limit
itself was not seen to fail: with every buffer swapped to drive 1 and
every delay cell to sg13g2_dlygate4sd3_1 the projection reached 5,431 of
5,729. It was seen to fail later on a scratch copy of run P13's
final database (runs/own_checks.rst, section 3).

7. Open items
=============

The scan chains are not stitched, so the scan-enable tree is not built and
the shift paths are not timed. Hold is repaired here with ideal clocks
only, and 0.5 ps of it is still missing after the last legal placement. The drop figures rest on default activity and on every TopMetal1
stripe as a source. The noise shaper's integrator stage has 0.014 ns at
placement. The sign-off configuration cannot yet point at the placed
database.
