.. ===========================================================================
.. runs.rst -- table of the flow runs
.. ===========================================================================

=============
Flow runs
=============

Every run of the flow that decided something is listed below, with its
commit, command and figures. Timing is at the slow corner (1.08 V, 125 C)
for setup and the fast corner (1.32 V, -40 C) for hold, from the flow's own
reports, with 5% derates and 0.22 ns setup uncertainty. Before the clock
tree the clocks are ideal. Area is the standard-cell area without fill.
Records of single runs are in the files named in the last column.

======= =========== ======================== ========== ========= ========= ========= ======== ===== ============ ======================
Run     Commit      Command                  Stage      WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Area (um2)   Record
======= =========== ======================== ========== ========= ========= ========= ======== ===== ============ ======================
P1      c916b93     make place (FM = 2)      placement  +0.014    0.000     -0.0005   0        n/a   654,367 (1)  runs/floorplan.rst
P2      e1761f7     make place THREADS=8     placement  -0.016    -0.086    0.000     0 (2)    n/a   684,056      this file, section 1
P3      77e5e56     make cts THREADS=6       placement  +0.327    0.000     0.000     0 (2)    n/a   684,691      this file, section 2
P3      77e5e56     make cts THREADS=6       clock tree +0.129    0.000     +0.049    n/a      n/a   n/a          this file, section 2
P4      f1498f7     make cts THREADS=6       placement  +0.534    0.000     0.000     0 (2)    n/a   n/a          this file, section 3
P4      f1498f7     make cts THREADS=6       clock tree +0.130    0.000     +0.049    n/a      n/a   759,274      this file, section 3
P4      f1498f7     make final THREADS=8     global rt. -0.018    -0.040    +0.044    0        n/a   n/a          runs/backend.rst
P4      f1498f7     route and final (3)      final      -1.073    -5.903    -0.148    0        0 (4) 760,511      this file, section 4
P5      2eed328     make cts THREADS=8       placement  +0.465    0.000     -0.001    0 (2)    n/a   694,402      runs/first_pass.rst
P5      2eed328     make cts THREADS=8       clock tree +0.133    0.000     +0.049    n/a      n/a   779,203      runs/first_pass.rst
P5      cd285d4     make final THREADS=8     global rt. -0.027    -0.061    +0.051    0        n/a   n/a          runs/first_pass.rst
P5      cd285d4     make final THREADS=8     final      -0.023    -0.053    +0.050    0        0 (5) 782,622      runs/first_pass.rst
P5      f9755a7     signoff run (6)          sign-off   +0.119    0.000     -0.061    0        0 (7) 782,622      runs/first_pass.rst
P6      6798ee4     make final THREADS=8     final      +0.441    0.000     +0.044    0        0 (5) n/a          runs/first_pass.rst
P6      6798ee4     signoff run (6)          sign-off   +0.601    0.000     -0.018    0        (8)   n/a          runs/first_pass.rst
P8      a30f44f     make signoff (9)         placement  +0.677    0.000     0.000     0 (2)    n/a   n/a          runs/closure.rst
P8      a30f44f     make signoff (9)         clock tree +0.384    0.000     +0.060    n/a      n/a   n/a          runs/closure.rst
P8      a30f44f     make signoff (9)         global rt. +0.310    0.000     +0.052    0        n/a   n/a          runs/closure.rst
P8      05363de     make signoff (9)         final      +0.057    0.000     +0.064    0        0 (5) 756,581      runs/closure.rst
P8      0309f99     make signoff (9)         sign-off   +0.333    0.000     +0.078    0        0 (7) 756,581      runs/closure.rst
P9      eba4376     make signoff (10)        placement  +0.496    0.000     +0.002    0 (2)    n/a   694,309      runs/closure.rst
P9      eba4376     make signoff (10)        final      +0.294    0.000     +0.072    0        0 (5) 757,565      runs/closure.rst
P10     884a3dc     make final (11)          placement  +0.496    0.000     +0.002    0 (2)    n/a   694,309      runs/closure.rst
P10     884a3dc     make final (11)          clock tree +0.137    0.000     +0.060    n/a      n/a   748,257      runs/closure.rst
P10     884a3dc     make final (11)          global rt. +0.275    0.000     +0.052    0        n/a   n/a          runs/closure.rst
P10     884a3dc     make final (11)          final      +0.294    0.000     +0.072    0        0 (5) 757,565      runs/closure.rst
P10     884a3dc     make signoff-frozen (11) sign-off   +0.559    0.000     +0.104    0        0 (7) 757,565      runs/closure.rst
P11     dbaa940     make final (12)          global rt. +0.275    0.000     +0.052    0        n/a   n/a          runs/closure.rst
P11     dbaa940     make final (12)          final      +0.295    0.000     +0.072    0        0 (5) 757,802      runs/closure.rst
P11     dbaa940     make signoff-frozen (12) sign-off   +0.560    0.000     +0.103    0        0 (7) 757,802      runs/closure.rst
P11     dbaa940     make eco (13)            ECO        +0.272    0.000     +0.088    0        0 (5) 766,842      runs/eco.rst
P11     dbaa940     make signoff-eco (13)    sign-off   +0.272    0.000     +0.088    0        0 (7) 766,842      runs/eco.rst
P11     1d89c93     make eco (14)            ECO        +0.272    0.000     +0.088    0        0 (5) 766,856      runs/eco.rst
P11     3fc7960     make signoff-eco (14)    sign-off   +0.272    0.000     +0.088    0        0 (7) 766,856      runs/eco.rst
P12     3fc7960     make signoff (16)        global rt. +0.275    0.000     +0.052    0        n/a   n/a          runs/release.rst
P13     7b79ed6     make signoff (15)        placement  +0.496    0.000     +0.002    0 (2)    n/a   694,309      runs/release.rst
P13     7b79ed6     make signoff (15)        clock tree +0.137    0.000     +0.060    n/a      n/a   748,257      runs/release.rst
P13     7b79ed6     make signoff (15)        global rt. +0.275    0.000     +0.052    0        n/a   n/a          runs/release.rst
P13     7b79ed6     make signoff (15)        final      +0.295    0.000     +0.072    0        0 (5) 757,802      runs/release.rst
P13     7b79ed6     make signoff (15)        sign-off   +0.560    0.000     +0.103    0        0 (7) 757,802      runs/release.rst
P13     7b79ed6     make signoff (15)        ECO        +0.272    0.000     +0.088    0        0 (5) 766,856      runs/release.rst
P13     7b79ed6     make signoff (15)        sign-off   +0.272    0.000     +0.088    0        0 (7) 766,856      runs/release.rst
P14     6b2b577     make signoff-frozen (17) final      +0.289    0.000     +0.091    0        0 (5) 742,142      runs/clock_tree.rst
P14     6b2b577     make signoff-frozen (17) sign-off   +0.289    0.000     +0.091    0        0 (7) 742,142      runs/clock_tree.rst
P15     091436d     make signoff (18)        final      +0.289    0.000     +0.091    0        0 (5) 742,142      runs/release.rst
P15R    091436d     make signoff (19)        final      +0.289    0.000     +0.091    0        0 (5) 742,142      runs/release.rst
P15R    091436d     make signoff (19)        sign-off   +0.289    0.000     +0.091    0        0 (7) 742,142      runs/release.rst
P15R    ded2925     make eco-views (19)      ECO        +0.288    0.000     +0.089    0        0 (5) 751,940      runs/release.rst
P15R    b9ee729     make signoff-eco (19)    sign-off   +0.288    0.000     +0.089    0        0 (7) 751,940      runs/release.rst
G       091436d     repair, final (20)       final      +0.289    0.000     +0.092    0        0 (5) 742,627      runs/clock_tree.rst
P16     b9ee729     make signoff (21)        final      +0.289    0.000     +0.091    0        0 (5) 742,142      runs/release.rst
P16     b9ee729     make signoff (21)        sign-off   +0.289    0.000     +0.091    0        0 (7) 742,142      runs/release.rst
P16     b9ee729     make signoff (21)        ECO        +0.288    0.000     +0.089    0        0 (5) 751,940      runs/release.rst
P16     b9ee729     make signoff (21)        sign-off   +0.288    0.000     +0.089    0        0 (7) 751,940      runs/release.rst
D1      b9ee729     signoff --only drc (22)  sign-off   n/a       n/a       n/a       n/a      0 (7) n/a          runs/release.rst
P17     e2477ce     make signoff (23)        final      +0.289    0.000     +0.090    0        0 (5) 742,732      runs/clock_tree.rst
P17     e2477ce     make signoff (23)        sign-off   +0.289    0.000     +0.090    0        0 (7) 742,732      runs/clock_tree.rst
P17     e2477ce     make signoff (23)        ECO        +0.241    0.000     +0.089    0        0 (5) 752,599      runs/clock_tree.rst
P17     e2477ce     make signoff (23)        sign-off   +0.241    0.000     +0.089    0        0 (7) 752,599      runs/clock_tree.rst
P18     ff6e959     make signoff (24)        final      +0.289    0.000     +0.090    0        0 (5) 742,732      runs/clock_tree.rst
P18     ff6e959     make signoff (24)        sign-off   +0.289    0.000     +0.090    0        0 (7) 742,732      runs/clock_tree.rst
P18     ff6e959     make signoff (24)        ECO        +0.241    0.000     +0.089    0        0 (5) 752,599      runs/clock_tree.rst
P18     ff6e959     make signoff (24)        sign-off   +0.241    0.000     +0.089    0        0 (7) 752,599      runs/clock_tree.rst
R1      097bab9     stages by hand (25)      final      +0.334    0.000     +0.094    0        0 (5) n/a          runs/repair.rst
R2      097bab9     stages by hand (25)      ECO        n/a       n/a       n/a       0        0 (5) n/a          runs/repair.rst
T5      e0767e9     make cts (26)            clock tree +0.123    0.000     +0.060    n/a      n/a   n/a          runs/spares.rst
P19     e0767e9     make signoff (27)        clock tree +0.123    0.000     +0.060    n/a      n/a   n/a          runs/spares.rst
P19     1a1d633     make signoff (27)        final      +0.038    0.000     +0.069    0        0 (5) 758,827      runs/spares.rst
T6      0706979     make final (28)          clock tree +0.123    0.000     +0.060    n/a      n/a   n/a          runs/spares.rst
T6      0706979     make final (28)          final      +0.068    0.000     +0.076    0        0 (5) 757,490      runs/spares.rst
T7      b594d92     make final (28)          final      +0.352    0.000     +0.068    0        0 (5) 757,978      runs/spares.rst
P20     b594d92     make signoff (29)        sign-off   +0.352    0.000     +0.068    0        0 (7) 757,978      runs/spares.rst
P20     b594d92     make signoff (29)        ECO        +0.218    0.000     +0.066    0        0 (5) 768,538      runs/spares.rst
P20     b594d92     make signoff (29)        sign-off   +0.218    0.000     +0.066    0        0 (7) 768,538      runs/spares.rst
P22     50fab2b     make signoff (30)        sign-off   +0.352    0.000     +0.068    0        0 (7) 757,978      runs/spares.rst
P22     50fab2b     make signoff (30)        sign-off   +0.218    0.000     +0.066    0        0 (7) 768,538      runs/spares.rst
P21     50fab2b     make signoff (31)        sign-off   +0.352    0.000     +0.068    0        0 (7) 757,978      runs/spares.rst
P21     50fab2b     make signoff (31)        sign-off   +0.218    0.000     +0.066    0        0 (7) 768,538      runs/spares.rst
P23     b44af22     make final (32)          repair     +0.321    0.000     +0.100    n/a      0 (5) n/a          runs/spares.rst
P23     61ab554     make signoff (32)        sign-off   +0.316    0.000     +0.073    0        0 (7) 756,598      runs/spares.rst
P23     61ab554     make signoff (32)        ECO        +0.139    0.000     +0.084    0        0 (5) 766,760      runs/spares.rst
P23     61ab554     make signoff (32)        sign-off   +0.139    0.000     +0.084    0        0 (7) 766,760      runs/spares.rst
P24     16a1005     make signoff (33)        sign-off   +0.316    0.000     +0.073    0        0 (7) 756,598      runs/spares.rst
P24     16a1005     make signoff (33)        sign-off   +0.139    0.000     +0.084    0        0 (7) 766,760      runs/spares.rst
M1      3d7cd9d     make meco-change (34)    change     n/a       n/a       n/a       n/a      n/a   n/a          runs/meco.rst
M2      3d7cd9d     signoff --only (35)      bench      n/a       n/a       n/a       n/a      n/a   n/a          runs/meco.rst
M3      3d7cd9d     trial route (36)         sign-off   +0.138    0.000     +0.084    n/a      0 (7) 766,760      runs/meco.rst
M4      3d7cd9d     signoff --only (37)      equiv      n/a       n/a       n/a       n/a      n/a   n/a          runs/meco.rst
M5      591c984     make meco-change (38)    change     n/a       n/a       n/a       n/a      n/a   n/a          runs/meco.rst
M5      591c984     trial route (39)         sign-off   +0.138    0.000     +0.083    n/a      0 (7) 766,760      runs/meco.rst
P25     40a7b22     make signoff (40)        tree       n/a       n/a       n/a       n/a      n/a   n/a          runs/rtl_fix.rst
P25     127c68e     make signoff (40)        route      +0.179    0.000     +0.051    n/a      12    n/a          runs/rtl_fix.rst
P25     cf8a294     make signoff (40)        route      +0.179    0.000     +0.051    n/a      0 (5) n/a          runs/rtl_fix.rst
P25     cf8a294     make signoff (40)        repair     +0.299    0.000     +0.100    n/a      0 (5) n/a          runs/rtl_fix.rst
P25     cf8a294     signoff run (41)         sign-off   +0.278    0.000     +0.092    0        0 (7) 764,216      runs/rtl_fix.rst
P25     cf8a294     signoff run (42)         sign-off   +0.207    0.000     +0.081    0        0 (7) 773,194      runs/rtl_fix.rst
L1      55a8753     10_eco_limits (43)       ECO limits +0.208    0.000     +0.080    n/a      0 (5) n/a          runs/rtl_fix.rst
P26     55a8753     make signoff-eco (44)    ECO limits +0.208    0.000     +0.080    n/a      0 (5) n/a          runs/rtl_fix.rst
P26     55a8753     make signoff-eco (44)    sign-off   +0.208    0.000     +0.080    0        0 (7) 773,223      runs/rtl_fix.rst
P26     bd6a480     signoff run (46)         sign-off   +0.208    0.000     +0.080    0        0 (7) 773,223      runs/rtl_fix.rst
P27     8546bd0     make signoff (45)        sign-off   +0.278    0.000     +0.092    0        0 (7) 764,216      runs/rtl_fix.rst
P27     8546bd0     make signoff (45)        ECO limits +0.208    0.000     +0.080    n/a      0 (5) n/a          runs/rtl_fix.rst
B1      17945b5     signoff --only (47)      bench      n/a       n/a       n/a       n/a      n/a   n/a          runs/bench.rst
P28     a8a51c0     make signoff (48)        sign-off   +0.278    0.000     +0.092    0        0 (7) 764,216      runs/rtl_fix.rst
P28     a8a51c0     make signoff (48)        sign-off   +0.208    0.000     +0.080    0        0 (7) 773,223      runs/rtl_fix.rst
======= =========== ======================== ========== ========= ========= ========= ======== ===== ============ ======================

(1) Cell area with every flop counted as its scan twin, from the floorplan's
sizing. (2) From the placement stage's global-route estimate. (3) Detailed
route and final stage rerun from P4's global-route checkpoint with the
antenna check left out (runs/backend.rst). Timing on the final stage's own
extraction, not sign-off's. Hold is the slow corner's; the fast corner's is
-0.121 ns. (4) Router markers; the kit's DRC deck not yet run.
(5) Router markers. (6) The whole sign-off run on P5's final database;
slack is sign-off's own, in both modes at every corner, and the hold
figure is the shift mode's. (7) The kit's DRC deck. (8) See
runs/first_pass.rst, section 4. (9) ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in a fresh clone: stages 1 to 7 at a30f44f, the
repair stage onward at 05363de, sign-off at 0309f99 (runs/closure.rst,
section 9). Hold at global route and later stages is the fast corner's in
the functional mode; at sign-off, the worst of both modes. (10) The same
command in a fresh clone of eba4376; a machine stop ended it during the
sign-off and removed its build folder (runs/closure.rst, section 11).
(11) ``make final THREADS=8`` in a fresh clone of 884a3dc, then
``make signoff-frozen`` and ``make eco`` (runs/closure.rst, section 11).
(12) Run P10's checkpoints to the routing stage, then ``make final
THREADS=8`` at dbaa940, which reran the repair and final stages
(runs/closure.rst, section 13). (13) The ECO stage on run P11's final
database, on its own extraction with the kit update's rules, and the ECO's
sign-off on the updated corners (runs/eco.rst, section 9). (14) The ECO stage
rerun on the same database with the driver resize for slew limits, and its
sign-off, which passed (runs/eco.rst, section 10). (15) ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` in a fresh clone of 7b79ed6 with an empty build
folder: every stage of the frozen block, the ECO, both levels' views,
sign-off with the release bars and the own checks of both levels. The
first sign-off row is the frozen block's, the second the ECO's, on the
kit update's corners. Release 1.0 (runs/release.rst). (16) The same command
with ``SIGNOFF_FLAGS=--release`` in a fresh clone of 3fc7960. A machine
stop ended it in the repair stage. Its checkpoints up to routing had the
same MD5 sums as run P11's, so its figures are run P10's. (17) ``make signoff-frozen THREADS=8
SIGNOFF_FLAGS=--record`` at 6b2b577 in an empty build folder, the first
run of release 1.1's clock tree on the kit's cell Liberty
(runs/clock_tree.rst, section 11.1). (18) ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` at 091436d in an empty build folder; its repair
stage stopped once with a tool crash and passed when rerun, and after the
frozen views the run went on with ``make signoff-eco`` at ded2925
(runs/release.rst, section 8). Its final database equals run P15R's.
(19) ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone
of 091436d with an empty build folder; the frozen block's sign-off row is
that run's. Its ECO was rebuilt at ded2925 and signed off with ``make
signoff-eco THREADS=8 SIGNOFF_FLAGS=--release`` at b9ee729 in the same clone
(runs/release.rst, section 8). Release 1.1. (20) The repair and final
stages of the working tree with the clock balance step, at 4 threads on a
copy of run P15's routing stage database (runs/clock_tree.rst, section
11.3). (21) ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh
clone of b9ee729 with an empty build folder, in one command: every stage,
both levels' views and sign-off with the release bars. Release 1.1
(runs/release.rst, section 9). Its final database and its sign-off
figures equal run P15R's.
(22) ``signoff run signoff/jargeau_pwm.toml --only drc --out
build/signoff_drc_extra -j 4`` on run P15R's frozen GDS, with the kit's
extra DRC rules, which a release leaves out (runs/release.rst, section
8.3). (23) ``nice -n 19 make signoff THREADS=8 SIGNOFF_FLAGS=--record``
at e2477ce, the repair stage's clock balance step, on run P16's
checkpoints of stages 1 to 7, whose input hashes are the same at both
commits; the ECO rows are sign-off's figures (runs/clock_tree.rst,
section 11.4). (24) ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a
fresh clone of ff6e959 with an empty build folder, in one command; its
final and ECO databases equal run P17's byte for byte (runs/clock_tree.rst,
section 11.5).
(25) The routing, repair and final stages (R1) and the ECO stage (R2)
run by hand on run P18's databases with the working tree of 097bab9,
at 4 and 8 threads ("Repair stage parasitics and the ECO's reroute,
R1-R2", section 1). (26) The spare cell trials T1 to T5 ran to the tree
stage; T5's placed and tree-stage databases equal run P19's (runs/spares.rst,
sections 2 and 6). (27) ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
in a fresh clone of e0767e9; the repair and final stages ran again at
1a1d633 after a stop, and the ECO was stopped by hand, so P19 has no
sign-off (runs/spares.rst, section 6). (28) Run P19's checkpoints of
stages 1 to 5, then ``make final THREADS=8`` with the tree stage of
0706979; T7 reran the repair and final stages on T6's routed database
with the repair stage of b594d92, in the working tree before that commit
(runs/spares.rst, section 7).
(29) ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at b594d92 on
trial T7's checkpoints of stages 1 to 9; its final stage is T7's row
above. Both levels SIGNOFF PASS; check_spares failed at both levels on
the status of two spare flops (runs/spares.rst, section 8).
(30) ``nice -n 19 make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at
50fab2b on run P20's checkpoints of stages 1 to 8; the first row is the
frozen block's sign-off, the second the ECO's. Its figures and record
equal run P20's, and every step passed (runs/spares.rst, section 8).
(31) ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone
of 50fab2b with an empty build folder, in one command; its databases
equal run P22's byte for byte. The first build of release 1.2
(runs/spares.rst, section 8).
(32) Stages 1 to 7 of ``make final THREADS=8`` at 2c3b1c6 and stages 8
and 9 with the flow files of b44af22 in the same build folder, then
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at 61ab554, which reran
the final stage; the first row is the repair stage's own report after
repair, the sign-off rows are the frozen block's and the ECO's. Area is
sign-off's cell area. Both levels SIGNOFF PASS, 14 of 14 steps
(runs/spares.rst, section 9).
(33) ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone
of 16a1005 with an empty build folder, in one command; its databases
equal run P23's byte for byte. Release 1.2 (runs/spares.rst, section 10).
(34) The CLIP change mapped, bound, rebuilt, proved and its tapped nets
timed on release 1.2's kit-update ECO database, at 4 threads. (35)
``signoff run signoff/jargeau_pwm_meco.toml --only
lock,design,bench,coverage,mutants -j 4``. (36) Change list v1 routed by the
router's incremental mode (the steps of eco/meco_trial_route.tcl), then the
whole sign-off of the level on it; the DRC column is the kit's deck, the
area sign-off's cell area, unchanged from run P23's ECO. (37) Equiv alone on
run M3's database with the renamed reference netlist. (38) Change list v3,
and equiv on the change connected without routing (6 of 6 items). (39)
Change list v3 routed as in (36) at 8 threads, then the whole sign-off of
the level: 29 passed, antenna failed (8 nets).
(40) ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
40a7b22 with an empty build folder; the tree stage stopped on its SRAM
bound, the folder was pulled to 127c68e and the command run again, the
routing stage ended with 12 router markers, and the folder was pulled to
cf8a294 and the command run a third time from the routing stage. The
route rows are the routing stage's own reports at the slow corner for
setup and the fast corner for hold (runs/rtl_fix.rst). (41) ``signoff run
signoff/jargeau_pwm.toml --out build/so_preview_frozen -j 6`` on run P25's
final database, beside the recording run; area is sign-off's cell area.
(42) ``signoff run signoff/jargeau_pwm_eco.toml --out
build/so_preview_eco -j 6`` on run P25's ECO database; the recording run's
ECO sign-off gave the same figures. (43) ``eco/10_eco_limits.tcl`` run by
hand at 4 threads on run P25's ECO database, with the working tree of
55a8753; slack from the stage's extraction with the kit update's rules.
(44) ``make signoff-eco THREADS=8 SIGNOFF_FLAGS=--record`` in run P25's
folder pulled to 55a8753; the ECO stage's database equals run P25's byte
for byte (runs/rtl_fix.rst, section 6). (45) ``make signoff THREADS=8`` in
a fresh clone of 4e1b7a4 with an empty build folder, stopped at the start
of the ECO stage, pulled to 8546bd0, then ``make signoff-frozen
THREADS=8`` and ``make eco eco-views THREADS=8``; its final database
equals run P25's byte for byte (runs/rtl_fix.rst, section 7). (46)
``signoff run signoff/jargeau_pwm_eco.toml --out build/so_eco_final -j 8``
at bd6a480 on run P26's ECO database: SIGNOFF OPEN, open on the bench goal
alone.
(47) ``signoff run signoff/jargeau_pwm.toml --only design,bench,goals
--record --out build/so_rec_frozen -j 3``, and the same with
``signoff/jargeau_pwm_eco.toml`` and ``build/so_rec_eco``, in run P25's
folder pulled to 17945b5: bench 13 of 13 and 15 cycles at both levels,
written to runs/signoff.csv. The goals check gave ERROR at both levels,
because such a run measures no layout figure (``die_area_um2``); its
rail-to-edge item passed.
(48) The release run: a fresh clone of 17945b5 with an empty build folder,
``make final views THREADS=8``, pulled to a8a51c0, then ``make
signoff-frozen THREADS=6 SIGNOFF_FLAGS=--release`` beside ``make eco
eco-views THREADS=8``, then ``make signoff-eco THREADS=8
SIGNOFF_FLAGS=--release``: SIGNOFF PASS at both levels, own checks 7 of 7
at each (runs/rtl_fix.rst, section 8).

1. Run P2
=========

P2 is the first run of the committed flow in the project's own build folder
at FARROW_MULTS = 1, from synthesis to placement. Its stage times at
8 threads were 55 s for synthesis, 4 s floorplan, 2 s scan replacement, 5 s
power grid and 469 s placement. Its worst path is the one that P1 found:

.. code-block:: text

   Startpoint: u_noise_shaper.error_live$_DFFE_PP_
   Endpoint: u_noise_shaper.ring[814]$_DFF_P_
     0.482    0.482 ^ u_noise_shaper.error_live$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
     0.306    0.787 ^ place8549/X (sg13g2_buf_4)
     ...
     0.072    6.835 v _58117_/Y (sg13g2_nand2_2)
              6.835   data arrival time
   u_noise_shaper -> u_noise_shaper    -0.016    10 failing endpoints

The select decode of ``error_live`` takes 2.4 ns before the integrator's
adder starts. The fix is an RTL change in the noise shaper that takes the
decode out of the adder's stage. Placement meets the 5% target (-0.37 ns),
but the clock tree and extraction need more margin on this stage.

2. Run P3
=========

P3 is P2 after two RTL changes. The rail filter writes its rail values with
constant indices (commit 9b61701), and the noise shaper splits each
integrator sum over two cycles with the select decode one cycle ahead
(commits 519ef0c and 77e5e56). Synthesis gave 35,314 cells without ABC
buffers (40,115 with them) in 82 s, and placement took 507 s at 6 threads.
The noise shaper's stage moved from -0.016 ns to +0.327 ns and is still the
worst, now from ``u_noise_shaper.partial[1]`` to ``u_noise_shaper.ring``.
The worst unit pairs are listed below (``reports/5_place_units.rpt``).

.. code-block:: text

   u_noise_shaper -> u_noise_shaper              0.327          0
   u_sched -> u_correct                          0.481          0
   u_sched -> u_farrow                           0.534          0
   u_farrow -> u_farrow                          0.561          0

Utilization by the plan's definition is 53.44%, and the global-route
estimate has no overflow (Metal2 41.9%, Metal3 36.2%). The count of banned
cells is 182 ``sg13g2_a221oi_1`` and none of the other two, for a projected
ECO change count of 546 against 5,684 allowed.

The clock tree stage of P3 took 772 s at 6 threads. Its report
(``reports/6_cts_clocks.rpt``) gives clk_core a mean register latency of
2.516 ns and a skew of 0.381 ns at the slow corner (0.210 ns at the fast
corner) over 5,792 sinks. clk_cfg and clk_rail are within 0.04 ns of
clk_core's mean at their crossing registers at the slow corner and within
0.11 ns at the fast corner. After the tree's repair the estimates are setup
+0.129 ns at the slow corner and hold +0.049 ns at the fast corner.

3. Run P4
=========

P4 is P3 with a setup margin of 0.5 ns in the placement stage's repair, to
hold back the clock tree's skew. Placement took 541 s and the clock tree
567 s at 6 threads. The placed estimate rose from +0.327 ns to +0.534 ns.
After the tree and its repair the estimate is +0.130 ns for setup at the
slow corner and +0.049 ns for hold at the fast corner, as in P3: the
tree's repair stops at the same figure. Utilization by the plan's
definition is 57.21% after the tree (53.4% placed), with 39,955 cells
without fill and macros.

Sign-off's layout checks of the placed database of P4 were run with
``signoff run signoff/jargeau_pwm.toml -D stage=5_place --only
macros,grid,placement --out build/signoff_place``:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 8 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  macros       11 of 11 items passed, 39 s
   figures: die_area_um2=2.0719e+06 core_area_um2=2.0719e+06 cell_area_um2=6.8472e+05

4. Run P4, routed
=================

The routed block of P4 (runs/backend.rst) has no global-route overflow and
no router marker after five detailed-route iterations (1,434 s at 8
threads). Its final stage's extracted timing misses setup by 1.073 ns at the
slow corner, inside the half-band unit:

.. code-block:: text

   Startpoint: u_halfband.burst_active$_SDFFE_PN0P_
   Endpoint: u_halfband.frame_index[2]$_SDFFE_PN0P_
     2.494 ^ u_halfband.burst_active$_SDFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
     1.239    1.252    3.746 ^ u_halfband.burst_active$_SDFFE_PN0P_/Q
     1.386    1.193    5.423 ^ _54872_/Y (sg13g2_nor2_2)
     1.324    1.589    9.083 v _57651_/Y (sg13g2_nand2_2)
             10.202   data arrival time
     2.142    9.540   clock network delay (propagated)
             -1.073   slack (VIOLATED)

Drive-1 and drive-2 cells drive about 0.2 pF each, with slews of 1.2 to
1.4 ns, and the capture clock arrives 0.35 ns before the launch clock. The
stage after detailed routing repairs neither slew nor setup on extracted
parasitics, which is the fix to make next. Hold misses by 0.148 ns at the
slow corner and 0.121 ns at the fast corner. The antenna check was not
run: one ``sg13g2_tiehi`` drives 6,437 pins (the reset pins of flops without
reset, SRAM A_DLY and bit masks), which also breaks the kit's fanout limit
of 8, and the checker had not ended after 45 minutes on that net.

Sign-off's size and placement checks pass on this database. Its structure
check could not read the final netlist, because a balance buffer of the
clock tree stage has the same name as a net
(``clk_cfg_balance_108456``).
