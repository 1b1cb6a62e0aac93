.. ===========================================================================
.. correlation.rst -- wire RC fit and stage margins from run P6
.. ===========================================================================

==============================================
Correlation of estimates with extraction, P6
==============================================

The flow estimates wire parasitics at placement (``estimate_parasitics
-placement``, from ``set_wire_rc``) and at global route
(``estimate_parasitics -global_routing``, from ``set_layer_rc``). Both took
the platform's correlated values until now. This record fits those values
to the kit's extraction of run P6, compares the worst paths at each stage
with extraction and with sign-off, and derives the stage margins from the
differences. The fitted values are in ``flow/wire_rc.tcl`` (commit
3f78951).

1. Inputs
=========

Run P6 is ``make final THREADS=8`` at commit 6798ee4, the repair and final
stages rerun on run P5's routed database. Its final database
``9_final.odb`` is the one that sign-off judged (the same SHA-256 in
sign-off's report), and its SPEF files are the flow's extraction with the
kit's rules (``read_extracted_parasitics`` in ``flow/corners.tcl``),
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner.
The copies of the stage databases beside it are these.

- ``7_route.odb`` is run P5's routed database, the input of P6's repair
  stage.
- ``5_place.odb`` and ``6_cts.odb`` were written at 02:01 and 02:10 by a
  later rerun of stages 2 to 6 in the build folder, not by P5's own
  ``make cts`` at 2eed328. All 42,417 instances of ``6_cts.odb`` are in
  ``7_route.odb``, 42,075 of them at the same place with the same master;
  the rest moved in the routing stage's repair. Their worst setup slacks
  match P5's stage reports (placement +0.465 ns, tree +0.133 ns, section
  5), so they stand for P5's placement and tree here.

The routing guides stored in ``9_final.odb`` and ``7_route.odb`` served
for the global-route estimate. A new ``global_route`` on a copy of the
routed database routed no net, since every net already had wires, so the
stored guides were used as they are.

All analysis ran in OpenROAD 26Q2 at 4 threads from the repository root at
commit 3f78951, with the commands of section 8.

2. Method
=========

Each of the 43,015 routed nets of ``9_final.odb`` gives five figures.

- Extraction. Total capacitance and the sum of all resistors of the net in
  the typical SPEF (278.04 pF and 6.89 Mohm in all).
- Routed length on each layer and the number of vias, from the wires of
  the final database (its DEF). No net has a wire on Metal1. Metal2 to
  Metal5 hold 556,655 um, 783,235 um, 297,617 um and 208,252 um, with
  302,900 vias.
- The placement estimate. Each net's capacitance and resistance as
  ``estimate_parasitics -placement -spef_file`` writes them. Dividing the
  capacitance by the per-um value gives the estimate's Steiner length. The
  estimator also adds the Via1 resistance at every pin.
- The global-route estimate. The same from ``estimate_parasitics
  -global_routing -spef_file``.
- The lengths and vias that the global-route estimate sees on each layer.
  These come from five runs of that estimate, each with a unit value of
  capacitance on one layer, a unit value of resistance on another layer
  (or on the vias) and 1e-12 everywhere else.

Each fit is plain least squares over nets, with no constant term. The
capacitance of a net is modelled as the sum over layers of length times
the layer's value. The resistance is the same sum plus one value for each
via of Via1 to Via4. Nets weigh by their squared error, so long nets, which
set the wire delays, dominate the fit.

``set_layer_rc`` serves only the global-route estimate, so its values are
fitted on the lengths and vias that this estimate sees. Those lengths
differ from the routed ones on Metal2, where the estimate draws each pin's
stub. It sees 1,035,455 um of Metal2 against 556,655 um routed, and
396,586 vias against 302,900. Metal3 to Metal5 read within 4.4% of the routed lengths (792,790
um, 310,712 um, 210,166 um). For reference, the same fit on the routed
lengths alone gives the physical values, 0.435 to 0.442 ohm/um on each of
Metal2 to Metal5 and 20.07 ohm a via (the kit's LEF gives 20 ohm), and
0.136, 0.158, 0.131 and 0.161 fF/um.

``set_wire_rc`` is fitted on the placement estimate's Steiner lengths,
with the pin resistance set to the fitted Via1 value, for signal nets
(42,453) and clock nets (562, the nets that the estimate times with the
clock values) apart.

3. Fitted values
================

The fitted values of the typical corner are listed below beside the
platform's, in the Liberty units of ``set_layer_rc``. The slow and fast
corners keep taking them with capacitance scaled by 1.12 and 0.88 in
``flow/corners.tcl``.

================ ========================= =========================
Item             Platform R / C            Fitted R / C
================ ========================= =========================
Metal1           8.546E-03 / 1E-10         kept
Metal2           2.535E-03 / 1.691E-04     5.892E-04 / 8.744E-05
Metal3           1.543E-03 / 1.828E-04     4.815E-04 / 1.579E-04
Metal4           6.314E-04 / 1.665E-04     4.930E-04 / 1.299E-04
Metal5           6.841E-04 / 8.574E-05     4.969E-04 / 1.605E-04
Via1 to Via4     2.0E-03                   1.472E-02
Wires, signal    2.073E-03 / 1.731E-04     1.340E-03 / 1.560E-04
Wires, clock     2.486E-03 / 1.448E-04     1.408E-03 / 1.405E-04
================ ========================= =========================

Resistance is in kohm/um (kohm a via), capacitance in pF/um. TopVia1 and
TopVia2 keep the platform's values, since nothing is routed above Metal5.

4. Fit quality
==============

The ratio of the estimate's sum to the extraction's sum over the nets of
each group is listed below, before (platform values) and after the fit.
The estimates are those that the estimators themselves wrote on
``9_final.odb``, at the typical corner. A layer's group is the nets with
more than 80% of their routed length on that layer and at least 20 um of
wire.

================ ====== =============== =============== =============== ===============
Nets             Count  Placement C     Placement R     Global rt. C    Global rt. R
================ ====== =============== =============== =============== ===============
All              43,015 1.098 to 0.992  0.581 to 0.658  1.402 to 1.042  0.723 to 1.029
Signal           42,453 1.099 to 0.991  0.566 to 0.653  1.402 to 1.041  0.718 to 1.029
Clock            562    1.052 to 1.021  1.232 to 0.881  1.394 to 1.088  0.970 to 1.014
Mostly Metal2    848    1.227 to 1.108  0.693 to 0.816  1.593 to 0.886  1.094 to 1.119
Mostly Metal3    1,982  1.064 to 0.960  0.972 to 0.866  1.272 to 1.016  0.997 to 1.036
Mostly Metal4    426    1.290 to 1.164  1.642 to 1.208  1.316 to 1.015  0.740 to 1.027
Mostly Metal5    385    1.111 to 1.001  1.652 to 1.187  0.640 to 1.038  0.732 to 0.981
Under 20 um      24,388 1.069 to 0.964  0.279 to 0.549  2.085 to 1.286  0.610 to 1.103
Over 200 um      1,376  1.082 to 0.979  1.621 to 1.172  1.047 to 0.996  1.044 to 0.994
================ ====== =============== =============== =============== ===============

Over all nets the median ratio per net went from 1.707 to 1.109 for the
global-route capacitance and from 0.665 to 1.098 for its resistance, and
from 1.101 to 0.994 for the placement capacitance. The placement
resistance stays low on short nets (median 0.572), since their
resistance is mostly vias, which a length cannot model. The global-route
estimate still reads 29% high on nets under 20 um, whose stubs to the
routing cells' centres are longer than their wires.

5. Worst paths at each stage
============================

The worst slack of each database under each parasitic source is listed
below (ns, functional mode, constraints read with ``::clock_tree_built``
set, except the placement database, which is timed with ideal clocks as
its stage does). Sign-off's figures are those of its report for P6's final
database (run with ``signoff run signoff/jargeau_pwm.toml -j 10 --record``
at 6798ee4).

=========== ======================= ======== ========== ========= ========= =========
Database    Parasitics              Wire RC  Setup slow Hold slow Hold typ. Hold fast
=========== ======================= ======== ========== ========= ========= =========
5_place.odb placement, ideal clocks platform +0.465     +0.096    +0.035    -0.001
5_place.odb placement, ideal clocks fitted   +0.710     +0.057    +0.011    -0.022
6_cts.odb   placement               platform +0.133     +0.193    +0.113    +0.047
6_cts.odb   placement               fitted   +0.365     +0.150    +0.069    +0.015
7_route.odb global route            platform -0.026     +0.208    +0.087    -0.023
7_route.odb global route            fitted   +0.425     +0.090    +0.019    -0.045
9_final.odb placement               platform +0.221     +0.229    +0.122    +0.050
9_final.odb placement               fitted   +0.482     +0.224    +0.120    +0.056
9_final.odb global route            platform -0.026     +0.119    +0.003    -0.058
9_final.odb global route            fitted   +0.425     +0.202    +0.110    +0.041
9_final.odb extraction              n/a      +0.441     +0.227    +0.116    +0.044
9_final.odb sign-off                n/a      +0.601     +0.262    +0.147    +0.072
=========== ======================= ======== ========== ========= ========= =========

The 20 endpoints with the worst setup slack on extraction at the slow
corner are listed below with their slack (ns) under each source. Pl. and
GR are the placement and global-route estimates on ``9_final.odb``; S5 is
the placement stage's database with its estimate and ideal clocks; S6 is
the tree stage's database with the placement estimate. P is the
platform's wire RC, F the fitted one. The global-route estimate of
``7_route.odb`` gives the same slack as that of ``9_final.odb`` at all 20
endpoints, consistent with P6's repair leaving the nets of those paths
unchanged.

== =========================================== ======== ====== ====== ====== ====== ====== ====== ====== ====== ======
#  Endpoint                                    Sign-off Extr.  Pl. P  Pl. F  GR P   GR F   S5 P   S5 F   S6 P   S6 F
== =========================================== ======== ====== ====== ====== ====== ====== ====== ====== ====== ======
1  ``u_farrow.u_window.window[797]$_DFF_P_/D`` +0.656   +0.441 +0.221 +0.482 +0.053 +0.599 +0.513 +0.809 +0.133 +0.422
2  ``u_farrow.u_window.window[768]$_DFF_P_/D`` +0.660   +0.445 +0.403 +0.627 +0.080 +0.719 +0.749 +1.000 +0.349 +0.595
3  ``u_farrow.u_window.window[787]$_DFF_P_/D`` +0.677   +0.451 +0.278 +0.514 +0.066 +0.646 +0.728 +0.983 +0.243 +0.503
4  ``u_noise_shaper.ring[807]$_DFF_P_/D``      +0.727   +0.498 +0.500 +0.672 +0.147 +0.530 +0.620 +0.768 +0.500 +0.671
5  ``u_noise_shaper.ring[810]$_DFF_P_/D``      +0.732   +0.502 +0.510 +0.681 +0.140 +0.527 +0.640 +0.790 +0.510 +0.680
6  ``u_noise_shaper.ring[809]$_DFF_P_/D``      +0.732   +0.502 +0.504 +0.675 +0.129 +0.516 +0.634 +0.781 +0.504 +0.675
7  ``u_correct.edge_pos_a[4]$_SDFF_PP0_/D``    +0.756   +0.505 +0.458 +0.576 -0.026 +0.427 +0.570 +0.710 +0.244 +0.365
8  ``u_noise_shaper.ring[806]$_DFF_P_/D``      +0.734   +0.505 +0.502 +0.672 +0.028 +0.508 +0.578 +0.725 +0.446 +0.596
9  ``u_correct.edge_pos_a[6]$_SDFF_PP0_/D``    +0.764   +0.513 +0.485 +0.600 +0.008 +0.440 +0.586 +0.724 +0.267 +0.386
10 ``u_correct.edge_pos_a[0]$_SDFF_PP0_/D``    +0.764   +0.513 +0.487 +0.602 +0.017 +0.441 +0.600 +0.736 +0.272 +0.390
11 ``u_correct.edge_pos_a[2]$_SDFF_PP0_/D``    +0.771   +0.520 +0.489 +0.604 +0.015 +0.448 +0.593 +0.730 +0.275 +0.394
12 ``u_correct.edge_pos_a[7]$_SDFF_PP0_/D``    +0.771   +0.520 +0.493 +0.607 +0.028 +0.453 +0.594 +0.731 +0.276 +0.394
13 ``u_correct.edge_pos_a[5]$_SDFF_PP0_/D``    +0.772   +0.521 +0.481 +0.596 +0.014 +0.448 +0.584 +0.722 +0.267 +0.386
14 ``u_correct.edge_pos_a[1]$_SDFF_PP0_/D``    +0.780   +0.528 +0.487 +0.602 -0.013 +0.425 +0.592 +0.729 +0.272 +0.391
15 ``u_correct.edge_pos_a[3]$_SDFF_PP0_/D``    +0.780   +0.529 +0.491 +0.606 +0.002 +0.439 +0.596 +0.733 +0.276 +0.394
16 ``u_noise_shaper.ring[808]$_DFF_P_/D``      +0.756   +0.531 +0.524 +0.694 +0.086 +0.552 +0.613 +0.762 +0.474 +0.627
17 ``u_noise_shaper.ring[822]$_DFF_P_/D``      +0.757   +0.533 +0.525 +0.697 +0.091 +0.545 +0.639 +0.800 +0.518 +0.668
18 ``u_noise_shaper.ring[821]$_DFF_P_/D``      +0.764   +0.540 +0.535 +0.704 +0.073 +0.534 +0.636 +0.798 +0.535 +0.682
19 ``u_noise_shaper.ring[813]$_DFF_P_/D``      +0.766   +0.540 +0.537 +0.706 +0.099 +0.553 +0.634 +0.786 +0.505 +0.654
20 ``u_noise_shaper.ring[812]$_DFF_P_/D``      +0.769   +0.543 +0.548 +0.716 +0.114 +0.558 +0.645 +0.802 +0.522 +0.670
== =========================================== ======== ====== ====== ====== ====== ====== ====== ====== ====== ======

The 20 endpoints with the worst hold slack on extraction (the worst of the
three corners) are listed below in the same way.

== ========================================================== ======== ====== ====== ====== ====== ====== ====== ======
#  Endpoint                                                   Sign-off Extr.  Pl. P  Pl. F  GR P   GR F   S6 P   S6 F
== ========================================================== ======== ====== ====== ====== ====== ====== ====== ======
1  ``u_halfband.u_history.u_copy_b_bank0.u_memory/A_ADDR[3]`` +0.073   +0.044 +0.051 +0.056 -0.005 +0.041 +0.058 +0.060
2  ``u_halfband.u_history.u_copy_b_bank1.u_memory/A_ADDR[3]`` +0.075   +0.046 +0.059 +0.060 +0.004 +0.043 +0.065 +0.064
3  ``u_correct.u_table_a.u_memory.u_memory/A_ADDR[1]``        +0.072   +0.050 +0.144 +0.104 +0.113 +0.086 +0.144 +0.104
4  ``u_farrow.h2[3]$_DFFE_PP_/SCD``                           +0.083   +0.051 +0.081 +0.081 +0.094 +0.075 +0.081 +0.081
5  ``u_noise_shaper.in_chan[1]$_DFF_P_/SCD``                  +0.081   +0.051 +0.118 +0.080 +0.088 +0.048 +0.118 +0.080
6  ``u_farrow.h2[0]$_DFFE_PP_/SCD``                           +0.083   +0.051 +0.080 +0.081 +0.095 +0.079 +0.080 +0.081
7  ``u_farrow.h1[3]$_DFFE_PP_/SCD``                           +0.086   +0.054 +0.091 +0.088 +0.107 +0.082 +0.091 +0.088
8  ``u_correct.u_table_a.u_memory.u_memory/A_ADDR[4]``        +0.077   +0.055 +0.134 +0.096 +0.123 +0.077 +0.134 +0.096
9  ``u_farrow.u_window.g_hold[7].value[17]$_DFF_P_/D``        +0.085   +0.055 +0.138 +0.087 +0.076 +0.062 +0.138 +0.087
10 ``u_correct.g_capture[1].duty[2]$_DFF_P_/SCD``             +0.077   +0.056 +0.062 +0.062 +0.060 +0.065 +0.062 +0.062
11 ``u_win_core.win_rdata[30]$_DFFE_PP_/SCD``                 +0.088   +0.057 +0.088 +0.077 +0.125 +0.067 +0.088 +0.077
12 ``u_correct.g_capture[2].duty[8]$_DFF_P_/SCD``             +0.079   +0.058 +0.069 +0.067 +0.055 +0.058 +0.069 +0.067
13 ``u_correct.g_capture[2].duty[9]$_DFF_P_/SCD``             +0.078   +0.058 +0.056 +0.057 +0.056 +0.060 +0.056 +0.057
14 ``u_correct.g_capture[2].duty[3]$_DFF_P_/SCD``             +0.078   +0.058 +0.067 +0.066 +0.057 +0.057 +0.067 +0.066
15 ``u_correct.g_capture[2].duty[2]$_DFF_P_/SCD``             +0.078   +0.058 +0.067 +0.066 +0.051 +0.055 +0.067 +0.066
16 ``u_correct.g_capture[2].index_a[0]$_DFF_P_/SCD``          +0.079   +0.059 +0.077 +0.071 +0.060 +0.058 +0.077 +0.071
17 ``u_correct.g_capture[2].duty[6]$_DFF_P_/SCD``             +0.079   +0.059 +0.054 +0.056 +0.057 +0.060 +0.054 +0.056
18 ``u_audio_in.fifo_data[201]$_DFFE_PP_/D``                  +0.090   +0.059 +0.081 +0.073 +0.091 +0.072 +0.081 +0.073
19 ``u_correct.g_capture[0].duty[6]$_DFF_P_/SCD``             +0.079   +0.059 +0.062 +0.064 +0.061 +0.073 +0.062 +0.064
20 ``u_correct.g_capture[2].index_a[1]$_DFF_P_/SCD``          +0.080   +0.060 +0.075 +0.071 +0.058 +0.056 +0.075 +0.071
== ========================================================== ======== ====== ====== ====== ====== ====== ====== ======

Five endpoints in ``u_halfband`` (``frame_index[2]`` to ``[4]``,
``burst_active``, ``u_mac.pair_sum[12]``) lie outside the worst 20 on
extraction (+0.57 ns to +0.79 ns) but show the largest estimate errors.
The placement estimate reads them 2.1 ns to 2.2 ns above extraction, the
fitted global-route estimate 0.55 ns to 0.81 ns above. On the path to
``frame_index[2]`` the net driven by ``_57621_`` loads its driver with
0.161 pF on extraction at the slow corner, 0.148 pF on the fitted
global-route estimate and 0.049 pF on the fitted placement estimate. Its
wire runs far longer than its Steiner tree, which no per-um value
corrects.

Sign-off reads every endpoint higher than the flow's own timing of the
same extraction. Over the worst 20 setup endpoints it reads 0.215 ns to
0.251 ns higher (0.035 ns to 0.283 ns over the worst 100, 0.187 ns in the
mean). Over the worst 20 hold endpoints it reads 0.020 ns to 0.032 ns
higher (0.016 ns to 0.036 ns over the worst 100), and in the shift
mode the reset synchronizers' inputs read -0.0387 ns in the flow and
-0.0177 ns at sign-off at the fast corner. Both read the same wire
capacitance (311.40 pF at the slow corner). The cause of the gap was not
looked into here.

6. Derived margins
==================

A stage's margin has to cover the amount by which that stage's view of a
path exceeds the final extraction. The table below gives that amount as
the largest over the worst 20 endpoints (setup at the slow corner, hold
the worst of three corners), with the mean beside it, for the fitted and
the platform's wire RC. The derived margin is the fitted column's largest
figure rounded up to the next 0.05 ns for setup and 0.01 ns for hold.
Sign-off's own reading lies above the flow's extraction by the amounts of
section 5, which stay as a reserve and are not counted.

================== =========== ==================== ==================== ========== ==========
Check and stage    Margin now  Excess, fitted RC    Excess, platform RC  Derived    Database
================== =========== ==================== ==================== ========== ==========
Setup, placement   0.50 ns     +0.555 (mean +0.272) +0.304 (mean +0.108) 0.60 ns    5_place
Setup, global rt.  0.0 ns      +0.274 (mean +0.006) -0.350 (mean -0.452) 0.30 ns    9_final
Hold, tree         0.05 ns     +0.053 (mean +0.019) +0.093 (mean +0.028) 0.06 ns    6_cts
Hold, repair       0.05 ns     +0.006 (P6's worst)  n/a                  0.01 ns    reports
================== =========== ==================== ==================== ========== ==========

The reasons are these.

- Setup at placement. The placement stage times with ideal clocks. Over
  the worst 20 endpoints its view exceeds extraction by up to 0.555 ns
  with the fitted values. Of that, the estimate itself accounts for up to
  0.182 ns (placement estimate on ``9_final.odb``), and the clock tree for
  the rest. The tree stage's view of the same endpoints, with propagated
  clocks, is 0.254 ns lower in the mean. With the platform's values the
  estimate reads lower and 0.35 ns would do. The fitted values raise the
  placement stage's worst slack by 0.245 ns, so the margin has to rise
  with them. The ``u_halfband`` detours of section 5 (2.2 ns) are beyond
  any margin and are left to the global-route and repair stages.
- Setup at global route. With the platform's values the global-route
  estimate reads 0.350 ns to 0.542 ns below extraction over the worst 20
  endpoints, which is the gap seen on runs P5 and P6, and which served as
  a hidden margin. With the fitted values it is unbiased in the mean
  (+0.006 ns) but scattered, up to +0.274 ns over the worst 20 and
  +0.288 ns at the 95th percentile of the worst 100. A margin of 0.30 ns
  replaces the hidden one.
- Hold at the tree. The placement estimate with propagated clocks
  exceeds extraction by up to 0.053 ns over the worst 20 hold endpoints
  and the worst 100 with the fitted values, against 0.093 ns (0.210 ns
  over the worst 100) with the platform's. The present 0.05 ns margin is
  short by 0.003 ns with the fitted values and by 0.043 ns with the
  platform's.
- Hold at repair. The repair stage times the flow's own extraction. On
  P6 its last view of the fast corner (+0.050 ns after repair,
  ``8_repair_timing.rpt``) became +0.044 ns on the final extraction, a
  change of 0.006 ns. Sign-off reads 0.016 ns to 0.036 ns above the
  flow's extraction at the worst 100 hold endpoints, so the derived need
  against sign-off is nil. P6 rerouted only 574 nets, so this rests on
  one small reroute. The shift mode's reset paths (-0.0387 ns in the flow) are a
  repair that did not happen, not a correlation gap, and no margin
  covers them.

The setup margin of the repair stage (0.20 ns) was not derived here. On
P6 the worst slack moved by +0.002 ns between the repair's last view
(+0.439 ns) and the final extraction (+0.441 ns). The 0.19 ns of run P5
named in ``flow/8_repair.tcl`` has no database here to check.

7. What was not run
===================

- No flow stage was rerun with the fitted values. The margins of section
  6 rest on P6's databases timed again, not on a run that used them, and
  the stage scripts keep their present margins.
- The fit and the comparison use one block and one run. The fit was not
  checked on a second layout.
- Only the functional mode was timed for setup. The shift mode was timed
  for hold on extraction only (section 5).
- The cause of the gap between sign-off and the flow's timing of the same
  extraction (section 5) was not looked into when this record was first
  written. Section 9 gives it.
- The placement and tree databases come from a rerun that matches P5's
  (section 1), not from P5's own stage run.

8. Commands
===========

Every command ran from the repository root as ``openroad -exit -no_init
-threads 4 SCRIPT`` on the databases of run P6. Each script starts with
the flow's own set-up, with the wire RC file given in ``RC_SCRIPT`` in
place of the platform's (a run-time copy of ``flow/corners.tcl`` with that
one line changed).

.. code-block:: tcl

   source flow/settings.tcl
   read_db $::env(ODB)
   source $corners_copy                 ;# flow/corners.tcl, RC from $::env(RC_SCRIPT)
   set ::SIGNOFF_MODE func
   set ::clock_tree_built 1             ;# left unset for 5_place.odb
   read_sdc $sdc_file
   set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

The per-net estimates were written with these commands.

.. code-block:: tcl

   estimate_parasitics -placement      -spef_file place.spef
   estimate_parasitics -global_routing -spef_file global.spef

The lengths and vias that the global-route estimate sees came from five
runs of the second command, each after these settings with one layer (or
the vias) at 1e-3 and all else at 1e-12.

.. code-block:: tcl

   set_layer_rc -layer Metal2 -resistance 1e-12 -capacitance 1e-3
   set_layer_rc -layer Metal3 -resistance 1e-3  -capacitance 1e-12

Endpoint slacks were read with the parasitics of each source in place,
the extraction being P6's three SPEF files read with ``read_spef
-corner``.

.. code-block:: tcl

   find_timing_paths -path_delay max -corner slow_1p08V_125C \
       -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack
   find_timing_paths -path_delay min -corner $corner \
       -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack

The SPEF files and the final database's DEF were read per net, and the
least-squares fits were solved, in Python with numpy. Sign-off's
endpoint slacks were read from its timing output for P6
(``timing/MODE/CORNER/sta.tsv`` under sign-off's build folder).

9. The gap between sign-off and the flow
========================================

Section 7 left open why sign-off reads setup above the flow's own timing
of the same extraction. The cause is the cell Liberty. The flow reads the
kit's cell Liberty (revision 0.1.4, November 2025, under the kit's
``libs.ref``). Sign-off, with no ``lib`` given in its corners, reads the
flow platform's copy (revision 0.1.3, June 2025). The two differ in the
delay tables of some cells, in capacitance ranges, and in syntax.

Run P8's final database was timed with the flow's own extraction
(``9_final.CORNER.spef``) in two OpenROAD sessions that differed only in
the cell Liberty (a scratch script on ``flow/settings.tcl`` and
``flow/corners.tcl``, 2 threads). The worst slacks are listed below in ns.

================ ===== ============== ============== ==============
Corner           Mode  Check          Kit, 0.1.4     Platform, 0.1.3
================ ===== ============== ============== ==============
slow_1p08V_125C  func  setup          +0.057         +0.333
slow_1p08V_125C  func  hold           +0.220         +0.247
fast_1p32V_m40C  func  setup          +2.883         +2.887
fast_1p32V_m40C  func  hold           +0.064         +0.078
typ_1p20V_25C    func  setup          +2.589         +2.651
typ_1p20V_25C    func  hold           +0.122         +0.141
slow_1p08V_125C  shift hold           +0.220         +0.247
fast_1p32V_m40C  shift hold           +0.064         +0.078
================ ===== ============== ============== ==============

With the platform's copy the flow's extraction gives sign-off's own
figures of run P8 (setup +0.333 ns, hold +0.078 ns) to the picosecond. The
whole 0.276 ns between the final stage's setup (+0.057 ns) and sign-off's
is the Liberty revision, not extraction. The flow's margins therefore
work against the newer, slower tables and hold that 0.276 ns in reserve at
sign-off. The ECO's cell Liberty copies (``make kit-update``) are made from
the kit's revision 0.1.4, so the ECO is signed off against it, while the
frozen block is signed off against sign-off's default.
