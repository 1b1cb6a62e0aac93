.. ===========================================================================
.. release.rst -- releases 1.0 and 1.1
.. ===========================================================================

=========================
Releases 1.0 and 1.1
=========================

Release 1.0 is commit 7b79ed6. No tag names it. Run P13 built it from a fresh
clone and signed off both levels with the release bars. Its figures are
those of run P11 (runs/closure.rst, section 13, and runs/eco.rst, section
10) to the last recorded digit.

1. Run
======

Commit 7b79ed6 was cloned into an empty folder, and ``build/`` of the
clone was linked to another empty folder. The command, from the clone's
root, was::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It built every stage of the frozen block from synthesis to the GDS, the
frozen block's views, the kit update, the ECO stage and the ECO's views.
It then ran ``signoff run ... --release`` on ``signoff/jargeau_pwm.toml``
and on ``signoff/jargeau_pwm_eco.toml``, and the own checks of each level.
signoff/pending was empty, so no target was open. The run took 7,571 s
from start to the closing line. A CI run (``.ci/run`` in another fresh
clone of the same commit, empty HOME, default 4 threads) shared the
machine for its first 8 minutes and passed 7 of 7 steps.

An earlier attempt, run P12 at commit 3fc7960, ran the same command. It
was stopped in its repair stage when its machine shut down. Its
checkpoints up to routing had the same MD5 sums as run P11's.

The layout picture ``runs/routed.png`` was drawn again from run P13's
final database by ``$PYTHON_EXE scripts/picture.py
build/jargeau_pwm/9_final.odb PICTURE.png`` in the clone. The new file is
byte for byte the committed picture of run P11 (800 x 616 pixels).

2. Stage times
==============

The stage times of run P13 are listed below, at 8 threads, from the
``*.time`` files of the build folder. The sign-off times are the last
check's end in each run.

=================================== ========
Step                                Time (s)
=================================== ========
synthesis                           25
floorplan, scan, power grid         4
placement                           187
clock tree                          261
routing                             1,642
repair (two antenna rounds)         1,798
final stage                         71
Liberty views, frozen block         72
ECO stage                           1,601
Liberty views, ECO                  59
sign-off of the frozen block        726
sign-off of the ECO                 781
=================================== ========

Routing took 1,642 s against 3,214 s on run P10, and repair 1,798 s
against 4,649 s on run P11, with the same results. The machine's load
during those runs was not recorded. Run P13 had the machine to itself
after CI ended. The Liberty views take three OpenROAD sessions per level,
one per corner. The DRC check ended 726 s and 609 s into the two
sign-offs, against 2,808 s on run P11's ECO sign-off, because a release
leaves out the kit's extra rules (section 6).

3. Sign-off
===========

Both levels closed as follows:

.. code-block:: text

   == signoff run signoff/jargeau_pwm.toml --out build/signoff/jargeau_pwm -j 8 --release
   PASS  electrical   19 of 19 items passed, 144 s
   PASS  slack        39 of 39 items passed, 144 s
   PASS  drc          3 of 3 items passed, 726 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jargeau_pwm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... power_mw=44.366 period_ns=7.3982 setup_slack_ns=0.55983 hold_slack_ns=0.1029 ...

   == signoff run signoff/jargeau_pwm_eco.toml --out build/signoff/jargeau_pwm_eco -j 8 --release
   PASS  electrical   19 of 19 items passed, 124 s
   PASS  corners      17 of 17 items passed, 130 s
   PASS  frozen       4 of 4 items passed, 147 s
   PASS  drc          3 of 3 items passed, 609 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jargeau_pwm_eco: 31 passed; not applicable: rebuilt, levels, faults
   figures: ... power_mw=45.391 period_ns=7.3982 setup_slack_ns=0.27174 hold_slack_ns=0.088014 ... eco_change_share=0.12257

The ``record`` check held every figure of each level to runs/signoff.csv,
which run P11 recorded. Every figure equals its record. The frozen block
has no ``[frozen]`` table, and neither configuration lists a rebuilt
view, a hardened macro or a planted fault, so those checks had nothing to
judge.

The ECO's worst slew at the slow corner is 0.5875 ns at ``A_DIN[23]`` of
``u_correct.u_table_a``, 7.7 ps inside the SRAM's limit of 0.5952 ns, and
the frozen block's is 0.5615 ns at ``A_DIN[10]`` of a half-band history
bank. Sign-off's clock skew figure is 0.751 ns on the frozen block and
0.782 ns on the ECO, against the plan's goal of 0.30 ns for clk_core's
registers, which no check of the specification holds.

4. Own checks
=============

The own checks of both levels passed, and make closed with
``signoff: 12 passed, 0 failed``.

.. code-block:: text

   flush: 8 passed, 0 failed                              (frozen netlist)
   em VDD: 532242 segments, worst 0.229 of the limit ... : pass
   em VSS: 617118 segments, worst 0.141 of the limit ... : pass
   xprop: 40 passed, 0 failed
   check_floorplan: every check passed
     changes                                                       5319  (12.64% of base)
     limit: 15% of base                                            6312
     result                                                     within the limit
   check_banned: PASS, no instance of a banned cell
   flush: 8 passed, 0 failed                              (ECO netlist)
   em VDD: 538237 segments, worst 0.243 of the limit ... : pass
   em VSS: 616974 segments, worst 0.144 of the limit ... : pass
   check_floorplan: every check passed

The ECO stage's reports equal run P11's second ECO: 549 cells added, 171
removed and 4,599 resized, 5,319 changes against 42,081 base cells, one
driver resized for the slew limit, 7,616 nets rerouted, no router marker
and no antenna violation.

5. Corners of the kit update
============================

The ECO's sign-off reads the kit update's cell Liberty and its copy of
the extraction rules, which keeps the kit file's name in a folder of its
own. The corners and parasitics checks of both levels show that sign-off
derives the max and min RC corners from the copy as from the kit's file:

.. code-block:: text

   frozen  corners  note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   frozen  corners  wires/func   wire capacitance is 306.8 pF at slow and 241.1 pF at fast
   ECO     corners  note: slow_1p08V_125C takes the project's own build/jargeau_pwm/kit_update/sg13g2_stdcell_slow_1p08V_125C.lib,
                          build/jargeau_pwm/kit_update/rcx/IHP_rcx_patterns.rules as given
   ECO     corners  note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   ECO     corners  wires/func   wire capacitance is 340.6 pF at slow and 267.6 pF at fast
   ECO     corners  shadowed/slow_1p08V_125C  0 cells of the layout are defined twice in Liberty
   ECO     parasitics slow_1p08V_125C  0 of 43958 loaded nets have no or partial parasitics

The ratio of fast to slow capacitance is 0.786 on both levels, the 0.88
to 1.12 spread. The ECO's wire capacitance is 11.0% above the frozen
block's at both corners, of which 0.6% is its longer wire (1.8359e6
against 1.8246e6 um) and the rest the rules' 1.10 and 1.05 factors.

6. Not run or left out
======================

- The DRC of a release of over 10,000 cells leaves out the kit's extra
  rules: it ran 590 rules. After the release run, ``signoff run CONF
  --only drc --out build/signoff/drc_LEVEL -j 7`` ran on run P13's two
  GDS files, one level beside the other, with the main and the extra
  rules. Each ran 862 rules and found no marker (``PASS drc 3 of 3 items
  passed``, 1,052 s for the frozen block and 1,082 s for the ECO). Those
  runs are partial by their option, and the verdict of the release rests
  on the release run alone.
- The kit's metal density rules were not run (``density was not
  checked``). The block holds filler and decap cells in its rows and no
  metal fill, which is left to the chip.
- The SRAMs are black boxes to DRC and LVS, which check their pins and
  edges only.
- The equivalence and RTL checks compare the functional mode only, and 20
  of 20,535 compare points rest on 20,000 random cycles, not a proof.
- Power leaves out glitch power, since the workload's activity comes from
  a simulation without cell delays.

7. Release 1.0 on the kit's cell Liberty (run B10)
==================================================

Release 1.0's frozen block was signed off on the flow platform's cell
Liberty (revision 0.1.3), while the flow and the ECO read the kit's
(revision 0.1.4). Commit d3e53e3 names the kit's Liberty in each corner of
``signoff/jargeau_pwm.toml``; the SRAM Liberty and the extraction rules
are the kit's, as before. Run B10 is a whole ``signoff run`` of that
configuration on run P13's frozen database and GDS:

.. code-block:: text

   signoff run signoff/jargeau_pwm.toml --out build/signoff/base10_kitlib -j 8

from a clone of commit d3e53e3 whose build folder was run P13's. Its last
line was ``SIGNOFF FAIL jargeau_pwm (not signed off): 29 passed; failed:
record; not applicable: frozen, rebuilt, levels, faults``. The one failed
check is the record: ``setup_slack_ns: 0.29467, recorded as 0.55983
(within 0.148)``, since runs/signoff.csv holds run P13's figures on
revision 0.1.3. Every design check passed on revision 0.1.4, DRC, LVS,
antennas, IR drop, the bench, gate-level simulation, coverage and mutants
among them (1,483 s at -j 8).

================================ ============ ============ ==========
Figure (report.json)             P13, 0.1.3   B10, 0.1.4   Change
================================ ============ ============ ==========
setup, func, slow (ns)           +0.560       +0.295       -0.265
setup, func, typical (ns)        see (1)      +2.623
setup, func, fast (ns)           see (1)      +2.866
hold, func, slow (ns)            see (1)      +0.236
hold, func, typical (ns)         see (1)      +0.148
hold, func, fast (ns)            +0.103       +0.072       -0.031
setup, shift, slow (ns)          see (1)      +24.785
setup, shift, typical (ns)       see (1)      +26.839
setup, shift, fast (ns)          see (1)      +28.024
hold, shift, slow (ns)           see (1)      +0.236
hold, shift, typical (ns)        see (1)      +0.148
hold, shift, fast (ns)           see (1)      +0.072
power (mW)                       44.37        44.854       +0.49
clock power (mW)                 14.86        15.105       +0.24
clock skew, clk_core (ns)        0.751        0.751        0.000
clock slew (ps)                  87.5         87.9         +0.4
port skew (ns)                   see (1)      0.438
IR drop (%)                      see (1)      0.081
================================ ============ ============ ==========

(1) Run P13's figure is in runs/signoff.csv and its report; it was not
copied into this table.

The 0.265 ns of setup lost is the slower tables of revision 0.1.4
(runs/correlation.rst, section 9). The frozen block still meets every
timing target on the library that it was built on.

8. Release 1.1, runs P15 and P15R
=================================

8.1 Runs
--------

Run P15R is the release run. Commit 091436d was cloned into an empty
folder with an empty ``build/``, and the command from the clone's root
was::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It built every stage of the frozen block, its views, the kit update, the
ECO stage and the ECO's views, then signed off the frozen block with the
release bars and ran its own checks:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 171 s
   PASS  slack        39 of 39 items passed, 701 s
   PASS  drc          3 of 3 items passed, 1290 s
   PASS  ir           2 of 2 items passed, 1710 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jargeau_pwm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   flush: 8 passed, 0 failed
   em: 2 passed, 0 failed
   xprop: 40 passed, 0 failed
   check_floorplan: every check passed
   projected ECO changes            4957
   ECO change limit (15%)           6480

The record check compared the frozen block's figures with run P14's rows
in runs/signoff.csv and found each within 2%.

The ECO built at 091436d kept one antenna violation after its one round
of repair: ``net10754`` on Metal2 at ``output10754/A``, ratio 390.23
against 200 (``10_eco_antenna.rpt``). ``signoff run
signoff/jargeau_pwm_eco.toml --only antenna`` on that database failed the
same net:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 63 s
           fail nets: 1 nets break an antenna rule: net10754 on Metal2 at output10754/A (ratio 390.23, at most 200.00)

The run was therefore stopped after the frozen block's own checks, before
its ECO steps. Commit ded2925 makes the ECO stage repeat its antenna
rounds until no net is left, at most three, as the repair stage does. It
changes no input of the frozen block. The clone was brought to ded2925,
and from its root

.. code-block:: text

   make eco-views THREADS=8
   make signoff-eco THREADS=8 SIGNOFF_FLAGS=--release

rebuilt the ECO and its views on the clone's own frozen database and
signed it off at commit b9ee729, which adds run P15's ECO record to
runs/signoff.csv. A first ``make signoff-eco`` at ded2925, started before
run P15 had recorded the ECO, passed 30 checks and failed only the record
check against release 1.0's ECO rows (power_mw 41.793 against 45.391,
eco_change_share 0.12001 against 0.12257), with own checks 5 of 6. The
second, at b9ee729, is the release's. It closed with:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 179 s
   PASS  electrical   19 of 19 items passed, 286 s
   PASS  frozen       4 of 4 items passed, 332 s
   PASS  drc          3 of 3 items passed, 1212 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jargeau_pwm_eco: 31 passed; not applicable: rebuilt, levels, faults
   check_banned: PASS, no instance of a banned cell
   flush: 8 passed, 0 failed
   em: 2 passed, 0 failed
   check_floorplan: every check passed
   signoff-eco: 6 passed, 0 failed

Run P15 recorded the ECO's figures. It ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` at 091436d in an empty build folder. Its first
repair stage stopped after the first detailed route:

.. code-block:: text

   Signal 11 received
    2# odb::dbBlockCallBackObj::removeOwner() in /usr/local/bin/openroad.bin
    3# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin
   make: *** [Makefile:127: build/jargeau_pwm/8_repair.odb] Error 1

The same command, from a clone of the same commit given that build
folder, reran the repair stage on the same routed database and passed.
Run P15R's repair stage passed at its first run. The cause lies in the
tool and was not found. After its frozen views, run P15 was switched to
``make signoff-eco THREADS=8 SIGNOFF_FLAGS=--record`` at ded2925, which
rebuilt the ECO and recorded its figures. Run P15's frozen block was not
signed off; its final database has the same MD5 sum as run P15R's
(c1977da4488cfced9fdb46f0a7a5b353), and its final stage's clock report
equals run P14's to the last digit.

8.2 Figures
-----------

Sign-off's figures of run P15R are listed below against release 1.0 on the
same cell Liberty (run B10 for the frozen block, run P13 for the ECO).

================================ ============ ============ ============ ============
Figure (report.json)             Frozen, B10  Frozen, P15R ECO, P13     ECO, P15R
================================ ============ ============ ============ ============
setup, func, slow (ns)           +0.295       +0.289       +0.272       +0.288
setup, func, typical (ns)        +2.623       +2.614       +2.551       +2.552
setup, func, fast (ns)           +2.866       +2.891       +2.860       +2.897
hold, func, slow (ns)            +0.236       +0.285       +0.265       +0.289
hold, func, typical (ns)         +0.148       +0.162       +0.153       +0.169
hold, func, fast (ns)            +0.072       +0.091       +0.088       +0.089
setup, shift, slow (ns)          +24.785      +24.558      +25.94       +25.757
hold, shift, fast (ns)           +0.072       +0.091       +0.088       +0.089
power (mW)                       44.854       41.254       45.391       41.793
clock power (mW)                 15.105       11.543       15.39        11.824
clock skew, clk_core (ns)        0.751        0.409        0.782        0.433
clock slew (ps)                  87.9         98.3         86.4         106.6
port skew (ns)                   0.438        0.269        see (1)      0.293
IR drop (%)                      0.081        0.069        0.082        0.070
placed cells                     43,369       43,202       43,747       43,609
ECO changes (share of base)                                5,319        5,196
                                                           (12.64%)     (12.40%)
================================ ============ ============ ============ ============

(1) Not copied from run P13's report into this record. Run B10 is release
1.0's frozen database on the kit's cell Liberty (section 7). Both ECO
columns are on the kit update's corners. Release 1.1's clock is 23.6%
below release 1.0's on the frozen block and 23.2% below on the ECO, and
both meet the goal of at most 11.9 mW. The skew goal of 0.30 ns is missed
at both levels.

8.3 Not run
-----------

The release leaves out the kit's extra DRC rules and the metal density
rules. Run P15's recording sign-off of the ECO, whose database has the
same MD5 sum as run P15R's, ran the extra rules and passed its drc check
(3 of 3 items, 3,131 s). Run D1 ran them on the frozen block's GDS
after the release: ``signoff run signoff/jargeau_pwm.toml --only drc --out
build/signoff_drc_extra -j 4`` in run P15R's clone at b9ee729 passed its
drc check (3 of 3 items, 862 rules of the kit's KLayout deck, no
violation, 1,994 s). The metal density rules were run at neither level.
The second crossing analysis of the integration notes was repeated after
the release by ``make crossings`` (commit 550f1e4, 2 threads) on run
P15R's final and ECO databases (integration notes, sections 3.2 and 7.7).
The picture ``runs/routed_p15.png`` was drawn by
``$PYTHON_EXE scripts/picture.py build/jargeau_pwm/9_final.odb
runs/routed_p15.png`` in run P15R's clone at 091436d (800 x 616 pixels).

9. Release 1.1, run P16
=======================

9.1 Run
-------

Run P16 is release 1.1's run in one command. Commit b9ee729 was cloned
into an empty folder, ``build/`` of the clone was an empty folder, and the
command from the clone's root was::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It ran from 01:43:41 to 03:42:40 UTC on 2026-12-23 and exited with status
0. From the repair stage on, run P17 (runs/clock_tree.rst, section 11.4)
shared the machine at
``nice -n 19``. It built every stage of the frozen block, its views, the
kit update, the ECO stage and the ECO's views, then signed off both levels
with the release bars and ran the own checks of each level. It closed
with:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 656 s
   PASS  ir           2 of 2 items passed, 794 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jargeau_pwm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   flush: 8 passed, 0 failed
   em: 2 passed, 0 failed
   xprop: 40 passed, 0 failed
   check_floorplan: every check passed
   projected ECO changes            4957
   ECO change limit (15%)           6480
   PASS  frozen       4 of 4 items passed, 145 s
   PASS  drc          3 of 3 items passed, 466 s
   PASS  ir           2 of 2 items passed, 787 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jargeau_pwm_eco: 31 passed; not applicable: rebuilt, levels, faults
     changes                                                       5196  (12.40% of base)
   check_banned: PASS, no instance of a banned cell
   flush: 8 passed, 0 failed
   em: 2 passed, 0 failed
   check_floorplan: every check passed
   signoff: 12 passed, 0 failed

The record checks compared the frozen block with run P14's rows and the
ECO with run P15's rows in runs/signoff.csv. The routing stage's database
has the MD5 sum 214f1890fc6180ff6003d595e1e4452c and the final database
c1977da4488cfced9fdb46f0a7a5b353, as in runs P15 and P15R. The ECO
database's MD5 sum is cb49425c5f6fbe0d98d2e65b9e52f5dd. Every figure of
section 8.2 is the same in run P16's two ``report.json`` files to the
digits given there, so that table stands for run P16 too.

9.2 Stage times
---------------

The stage times of run P16 are listed below, at 8 threads, from the
``*.time`` files of the build folder. The sign-off times are the last
check's end in each sign-off.

=================================== ========
Step                                Time (s)
=================================== ========
synthesis                           23
floorplan, scan, power grid         5
placement                           196
clock tree                          292
routing                             1,415
repair                              1,122
final stage                         73
ECO stage                           1,974
sign-off of the frozen block        794
sign-off of the ECO                 787
=================================== ========

The whole run took 7,139 s. Run P15R's stages, on a machine shared with
run P15, took up to three times as long (routing 3,731 s, repair 2,477 s).

9.3 Not run
-----------

The release leaves out the kit's extra DRC rules and the metal density
rules. Run D1 ran the extra rules on the same frozen GDS (section 8.3);
run P15's recording sign-off ran them on the same ECO database. The
density rules were not run.
