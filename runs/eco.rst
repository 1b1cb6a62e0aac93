.. ===========================================================================
.. eco.rst -- kit update ECO on runs P6 and P11
.. ===========================================================================

=====================================
Kit update ECO, runs P6 and P11
=====================================

Sections 1 to 8 are a trial of the ECO stage ``eco/10_eco.tcl`` on a copy
of run P6's final database, which was not the closure run. P6 was built
with the three banned cells already kept out of repair, so it holds only
the 182 instances of sg13g2_a221oi_1 and no sg13g2_buf_1 or
sg13g2_dlygate4sd3_1, and the resize path of the stage was not exercised
on it. Section 9 is the ECO of the closure run P11, and section 10 its
rerun with the driver resize that section 9 called for.

1. Run
======

The stage ran through make at commit a004f80, at 4 threads, on a scratch
build folder whose ``9_final.odb`` is a copy of run P6's final database.
The command, from the repository root, was::

    make -o $W/mk/9_final.odb eco BUILD=$W/mk THREADS=4

with ``W=/var/cache/jargeau_pwm/work/eco``. The option ``-o`` keeps make
from rebuilding P6's database. make ran ``kit-update`` first
(``scripts/kit_update.py`` at the same commit), which wrote the kit update
files into ``$W/mk/kit_update``. The machine carried other jobs during the
run (load average 14 to 17 on 15 cores).

The stage takes its fill list from ``flow/settings.tcl`` (sg13g2_decap_8,
sg13g2_decap_4, sg13g2_fill_2, sg13g2_fill_1), so the ECO's block holds
decap cells in the free gaps where P6 held sg13g2_fill_8 and sg13g2_fill_4.
Fill and decap cells are left out of every count below.

An earlier attempt at commit a4bbbd1 stopped in its output step. Its
script file had been edited while it ran, and OpenROAD reads a stage
script line by line as it runs it. Its figures are not used here.

2. Counts
=========

The stage's reports (``reports/10_eco_banned_cells.rpt`` and
``10_eco_changes.rpt``) and ``make eco-changes`` (``scripts/eco_changes.py``
on P6's final netlist and the ECO's netlist) give the same counts, listed
below. The base is the frozen block's standard cells without fill, tap,
decap and tie cells, 41,626 cells.

======================= ============ =========
Banned master           Frozen       ECO
======================= ============ =========
sg13g2_a221oi_1         182          0
sg13g2_buf_1            0            0
sg13g2_dlygate4sd3_1    0            0
======================= ============ =========

The changes against the frozen netlist are counted below.

======================= ========= =========================================
Figure                  Count     Notes
======================= ========= =========================================
cells added             593       182 sg13g2_a22oi_1, 182 sg13g2_nor2b_1,
                                  223 hold delay cells (dlygate4sd2_1),
                                  1 slew buffer (buf_2), 5 antenna diodes
cells removed           182       the sg13g2_a221oi_1 instances
cells resized           2         one flop to sdfrbpq_2, one inv_1 to inv_2
changes                 777       1.87% of the base; limit 6,243 (15%)
unchanged cells moved   0         placement compared cell by cell
nets rerouted           1,488
======================= ========= =========================================

The 223 hold delay cells serve the shift mode. Read with each mode's
constraints clean, P6's scan and reset-port paths had under the 0.10 ns
shift-mode margin of the repair stage, down to -0.041 ns.

A comparison of P6's final DEF and netlist with the ECO's, by a scratch
script, found the die area, the 399 rows and the 1,596 lines of the pin
section identical, and the same 6,363 register names in both netlists.

3. Slack
========

The stage extracted P6's final block and the ECO's block with the updated
rules (``rcx/IHP_rcx_patterns.rules`` of the kit update) in a child
session, and scaled capacitance by 1.12 at the slow and 0.88 at the fast
corner as the flow does. The table below gives the worst slack in ns from
``reports/10_eco_timing.rpt``. Total negative slack was 0 everywhere except
the frozen block's shift-mode hold (-0.030 ns typical, -0.080 ns fast).

======= ================ ============= ============ ============ ===========
Mode    Corner           Setup before  Setup after  Hold before  Hold after
======= ================ ============= ============ ============ ===========
func    slow 1.08 V      +0.171        +0.252       +0.223       +0.323
func    typical 1.20 V   +2.438        +2.385       +0.118       +0.174
func    fast 1.32 V      +2.857        +2.857       +0.048       +0.093
shift   slow 1.08 V      +25.984       +25.982      +0.008       +0.323
shift   typical 1.20 V   +27.518       +27.516      -0.017       +0.174
shift   fast 1.32 V      +28.418       +28.418      -0.041       +0.093
======= ================ ============= ============ ============ ===========

With the kit's own rules, P6's final stage read +0.441 ns setup at the
slow corner (runs/first_pass.rst). The updated rules take 0.270 ns of that.
The setup repair resized two cells for the three endpoints under its
0.20 ns margin, the worst being ``u_halfband.frame_index[2]``. After the
remap, and before any repair, the session's own timing (extraction for
unchanged nets, none for the new ones) moved no worst slack by more than
0.016 ns.

The electrical limits were not repaired. The extracted ECO block has 14
pins over the slew limit and 1 over the capacitance limit, against 15 and
1 on the frozen block with the updated rules.

4. Change list
==============

``make -o $W/mk/9_final.odb -o $W/mk/eco/10_eco.odb eco-changes
BUILD=$W/mk`` wrote ``$W/mk/eco/10_eco_changes.txt``, which lists all 777
changes. An excerpt follows, with the columns narrowed::

    change    instance                                 frozen master     ECO master
    added     ANTENNA_226                              -                 sg13g2_antennanp
    added     eco_a22oi_1                              -                 sg13g2_a22oi_1
    added     eco_nor2b_1                              -                 sg13g2_nor2b_1
    added     hold10519                                -                 sg13g2_dlygate4sd2_1
    added     load_slew10518                           -                 sg13g2_buf_2
    removed   _32791_                                  sg13g2_a221oi_1   -
    resized   \u_halfband.read_step[4]$_SDFFE_PN0P_    sg13g2_sdfrbpq_1  sg13g2_sdfrbpq_2
    resized   _49214_                                  sg13g2_inv_1      sg13g2_inv_2

``reports/10_eco_replaced.rpt`` names the two cells that replace each
removed sg13g2_a221oi_1 (for example ``_32791_`` by ``eco_a22oi_1`` and
``eco_nor2b_1``).

5. Stage time
=============

The stage took 5,938 s at 4 threads, against the target of 60 minutes.
The steps ended at the times below, in seconds from the stage's start.

=================================== ========
Step                                Done at
=================================== ========
extraction of the frozen block      166
replacement                         260
repair                              391
placement                           498
detailed route                      3,521
antenna repair and second route     5,737
database, DEF, netlist, GDS         5,754
extraction of the ECO               5,930
=================================== ========

Detailed routing took 85% of the stage. The first route ended with no
marker and 4 nets over the antenna ratio; the diodes for them cost a second
route of 2,216 s. Each route spends over 10 minutes in pin access and
repeats its passes over the whole block, however few nets changed.

6. Checks of the ECO's own scripts
==================================

The remap of sg13g2_a221oi_1 into sg13g2_a22oi_1 and sg13g2_nor2b_1 was
proved for all 32 input values with the kit's typical Liberty functions by
``bash tests/eco/remap_equiv.sh`` (Yosys SAT miter, "SUCCESS"). With the
nor2b_1's inputs swapped, ``bash tests/eco/remap_equiv.sh wrong`` fails
("proof did fail", exit 1) on the input values all 0.

``scripts/eco_changes.py`` was seen to fail on three bad inputs made from
P6's final netlist. With every sg13g2_buf_2 and sg13g2_buf_16 changed to
sg13g2_buf_4 and every sg13g2_nand2_1 to sg13g2_nand2_2 it counts 9,938
resized cells, 23.87% of the base of 41,626, and exits with 1. A netlist
with one statement that is not a declaration or an instance, and a
missing netlist, each exit with 2.

7. Resize path on a made-up database
====================================

To run the resize path on thousands of instances, a scratch copy of P6's
final database had 2,500 sg13g2_buf_2 (none on a clock net) swapped to
sg13g2_buf_1 and all 794 sg13g2_dlygate4sd2_1 swapped to
sg13g2_dlygate4sd3_1, by odb swapMaster. The swapped masters no longer
match the routed wires, and extraction of this copy wrote a SPEF that
OpenROAD could not read. The stage's script up to the end of placement
(section "Reroute" and later left out) therefore ran on it without
parasitics, at commit a004f80 and 4 threads, as
``IN=$W/synth/9_final.odb OUT=$W/synth/eco/10_eco.odb
KIT_UPDATE=$W/mk/kit_update openroad -exit -no_init -threads 4
$W/synth/10_eco_pre.tcl``.

It resized 2,500 drive-1 buffers and 794 delay cells and remapped 182
sg13g2_a221oi_1 in 369 s, and left no banned instance. Hold repair added
187 cells in the functional mode and 577 in the shift mode. The changes
were 1,128 added, 182 removed and 3,294 resized, 4,604 in all, or 11.06% of
the base. Legalization placed the 4,422 new and resized cells without a
failure; one moved 100.3 um. Without parasitics these hold repairs are not
what the stage would do on the closure run's database. The route and the
outputs were not run on this copy.

8. Not run
==========

- Sign-off was not run on the ECO's database, so sign-off's ``frozen``
  check and its own extraction have not judged it.
- The closure run's database did not exist during this trial.

9. ECO of run P11
=================

The ECO ran on run P11's frozen final database with ``make eco THREADS=8``
in the clone of commit dbaa940, side by side with the frozen block's
sign-off. make ran ``kit-update`` first. The stage took 3,980 s at
8 threads: detailed routing ended at 2,750 s with no marker after 4
optimization iterations (9,797, 2,906, 2,905, 14 and 0 violations), so the
reroute of marked nets had nothing to do, and the antenna repair of 2 nets
with its second route ended at 3,843 s.

9.1 Counts
----------

The stage's reports give the counts below. The base is the frozen block's
standard cells without fill, tap, decap and tie cells, 42,081 cells.

======================= ============ =========
Banned master           Frozen       ECO
======================= ============ =========
sg13g2_dlygate4sd3_1    885          0
sg13g2_buf_1            3,713        0
sg13g2_a221oi_1         171          0
======================= ============ =========

The changes against the frozen block are listed below.

======================= ========= =========================================
Figure                  Count     Notes
======================= ========= =========================================
cells added             549       171 sg13g2_a22oi_1 and 171
                                  sg13g2_nor2b_1 of the remaps, 204 hold
                                  delay cells (dlygate4sd2_1), 3 antenna
                                  diodes
cells removed           171       the sg13g2_a221oi_1 instances
cells resized           4,598     3,713 drive-1 buffers, 885 delay cells
changes                 5,318     12.64% of the base; limit 6,312 (15%)
unchanged cells moved   0
nets rerouted           7,614
======================= ========= =========================================

``scripts/eco_changes.py`` on the frozen and the ECO netlists, as ``make
eco-changes`` runs it, gives the same counts ("within the limit"). An
excerpt of its list follows, with the columns narrowed::

    change    instance        frozen master          ECO master
    added     ANTENNA_104     -                      sg13g2_antennanp
    added     eco_a22oi_1     -                      sg13g2_a22oi_1
    added     eco_nor2b_1     -                      sg13g2_nor2b_1
    added     hold11297       -                      sg13g2_dlygate4sd2_1
    removed   _33256_         sg13g2_a221oi_1        -
    resized   fanout10000     sg13g2_buf_1           sg13g2_buf_2
    resized   hold10064       sg13g2_dlygate4sd3_1   sg13g2_dlygate4sd2_1

9.2 Slack
---------

The worst slack in ns of ``reports/10_eco_timing.rpt`` is listed below,
on the stage's own extraction with the updated rules. Total negative slack
is 0 in every row but the hold before repair.

======= ================ ============= ============ ============ ===========
Mode    Corner           Setup frozen  Setup ECO    Hold frozen  Hold ECO
======= ================ ============= ============ ============ ===========
func    slow 1.08 V      +0.094        +0.272       +0.217       +0.265
func    typical 1.20 V   +2.570        +2.563       +0.140       +0.153
func    fast 1.32 V      +2.855        +2.858       +0.075       +0.088
shift   slow 1.08 V      +24.500       +25.942      +0.217       +0.265
shift   typical 1.20 V   +26.679       +27.500      +0.140       +0.153
shift   fast 1.32 V      +27.934       +28.393      +0.075       +0.088
======= ================ ============= ============ ============ ===========

With the kit's rules the frozen block read +0.295 ns at the slow corner
(runs/closure.rst, section 13); the updated wire capacitance takes
0.201 ns. The resizes alone gave it back (+0.247 ns after replacement),
since the drive-2 buffers are faster than the drive-1 ones they replace.
After the delay cells' resize to sg13g2_dlygate4sd2_1 hold read
-0.099 ns at the fast corner (total -1.643 ns); hold repair brought it to
+0.100 ns before routing.

The stage counted 3 slew violations on the frozen block with the updated
rules, and 2 after its repair. Both are A_DIN[21] of the two dead-time
table SRAMs, one net of 139 fF (132 fF of wire) that a sg13g2_buf_2 of
the placement stage (``place8084``) drives 421 um along the south edge.
repair_design left that net.

9.3 Fix of the slew miss, not run in a full ECO
-----------------------------------------------

Sign-off of the ECO failed its electrical check on those two pins (section
9.4). The ECO stage now resizes the buffer that drives such a net to
sg13g2_buf_8 after repair_design (commit 433c726). That block of the
script was run alone in a scratch OpenROAD session on the ECO's database
and SPEF, in the flow mode: it resized one driver (``place8084``), left no
pin over a slew or capacitance limit, and the slew at the two A_DIN[21]
pins fell from 0.599 and 0.595 ns to 0.185 and 0.173 ns at the slow corner
on the same extraction. The whole ECO stage has not been rerun with it,
so neither the reroute of that net nor sign-off has judged the fix.

9.4 Sign-off of the ECO
-----------------------

``make signoff-eco THREADS=14 SIGNOFF_FLAGS=--record`` built the ECO's
views and ran its sign-off and own checks. The DRC deck, the last step of
the sign-off, ended 2,229 s after its start. It closed as follows:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 167 s
     fail slew/func/slow_1p08V_125C: 2 pins over; worst u_correct.u_table_a.u_memory.u_memory/A_DIN[21]
       0.5987 ns (at most 0.5952), u_correct.u_table_b.u_memory.u_memory/A_DIN[21] 0.5955 ns (at most 0.5952)
     fail slew/shift/slow_1p08V_125C: (the same two pins)
   PASS  frozen       4 of 4 items passed
   SIGNOFF FAIL jargeau_pwm_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=45.391 ... setup_slack_ns=0.27176 hold_slack_ns=0.087939 ...
   result                                                     within the limit
   check_banned: PASS, no instance of a banned cell
   flush: 8 passed, 0 failed
   em VDD: 538223 segments, worst 0.243 of the limit ... : pass
   em VSS: 616974 segments, worst 0.144 of the limit ... : pass
   check_floorplan: every check passed
   signoff-eco: 5 passed, 1 failed

Every slack item passed on the updated corners: setup +0.272 ns at the slow
corner, hold +0.088 ns at the fast corner, in both modes. Power on the
workload is 45.39 mW (clock 15.39 mW) and the static IR drop 0.082%. DRC
found no marker and LVS matched. The figures were recorded in
runs/signoff.csv. The electrical miss stands in signoff/pending as the
first attempt; the fix of section 9.3 has not been run through the stage.

10. Second ECO of run P11
=========================

``make eco THREADS=8`` ran again on run P11's frozen final database, in
the same clone pulled to commit 1d89c93. Only the ECO stage was rebuilt,
since no input of the frozen stages had changed. The stage now resizes a
buffer that drives a net over a slew or capacitance limit to sg13g2_buf_8
after repair_design (section 9.3). It took 3,791 s at 8 threads. The
reports of ``reports/10_eco_timing.rpt`` read as follows:

.. code-block:: text

   electrical violations, frozen        slew 3 capacitance 0
   electrical violations, after repair  slew 0 capacitance 0
   electrical violations, after ECO     slew 0 capacitance 0
   drivers resized for limits           1
   nets rerouted                        7616
   antenna nets before repair           2
   antenna nets after repair            0
   router markers                       0

The resized driver is ``place8084`` (sg13g2_buf_2 to sg13g2_buf_8). The
change list gained that one resize and is otherwise the list of section
9.1.

======================= ========= =========================================
Figure                  Count     Notes
======================= ========= =========================================
cells added             549       as in section 9.1
cells removed           171       the sg13g2_a221oi_1 instances
cells resized           4,599     3,713 drive-1 buffers, 885 delay cells,
                                  1 driver resized for the slew limit
changes                 5,319     12.64% of 42,081; limit 6,312 (15%)
unchanged cells moved   0
======================= ========= =========================================

The stage's own extraction gave setup +0.272 ns at the slow corner and
hold +0.088 ns at the fast corner, the figures of section 9.2 to the last
digit. Detailed routing ended at 2,316 s with no marker, and the antenna
repair of 2 nets and its second route at 3,660 s.

``make signoff-eco THREADS=7 SIGNOFF_FLAGS=--record`` then built the ECO's
views and ran the sign-off and the own checks at commit 3fc7960, side by
side with run P12. It closed as follows:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 243 s
   PASS  slack        39 of 39 items passed, 252 s
   PASS  frozen       4 of 4 items passed, 289 s
   PASS  drc          3 of 3 items passed, 2808 s
   SIGNOFF PASS jargeau_pwm_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=45.391 ... setup_slack_ns=0.27174 hold_slack_ns=0.088014 ... eco_change_share=0.12257
   result                                                     within the limit
   check_banned: PASS, no instance of a banned cell
   flush: 8 passed, 0 failed
   em: 2 passed, 0 failed
   check_floorplan: every check passed
   signoff-eco: 6 passed, 0 failed

The ECO is signed off on this run. The slew at ``A_DIN[21]`` no longer
leads the report. The worst slew at the slow corner is now 0.5875 ns at
``A_DIN[23]`` of ``u_table_a`` against 0.5952 ns, 7.7 ps or 1.3% inside
the limit. That margin is thin, and a later ECO that adds load on the
south edge can use it up. Power on the workload is 45.39 mW (clock
15.39 mW), the static drop 0.082% on VDD and 0.045% on VSS, and the worst
electromigration share 0.243 of the limit. DRC found no marker and LVS
matched. The figures were recorded in runs/signoff.csv, which differ from
section 9.4's by at most 0.09% (hold slack). The row of section 9.4 was
removed from signoff/pending.

11. Kit update script on bad inputs
===================================

``scripts/kit_update.py`` was run at commit 7b79ed6 on the installed kit
and on the two hand-made cases of ``tests/cases/kit_update``, each into a
scratch folder, as ``python3 scripts/kit_update.py OUT`` with
``--liberty`` or ``--rules`` for the cases. On the kit it exited with 0 and
found the three banned cells. On each case it exited with 1 and wrote no
output folder:

.. code-block:: text

   slowest delay gate: sg13g2_dlygate4sd3_1 (0.6650 ns)
   drive-1 buffers: sg13g2_buf_1 (4.42 kohm)
   5-input AND-OR-invert cells: sg13g2_a221oi_1 (!((A1*A2)+(B1*B2)+C1))
   TopMetal1      6   1.05     13    157      152
   rows scaled 1158, of which non-zero 932; levels unchanged: TopMetal2

   --liberty tests/cases/kit_update/no_aoi5.lib
   kit_update: no 5-input AND-OR-invert cell among the 4 cells of the Liberty

   --rules tests/cases/kit_update/no_topmetal1.rules
   kit_update: tests/cases/kit_update/no_topmetal1.rules: no capacitance table for TopMetal1

The script reads every figure before it writes a file, so a kit without a
named cell or layer leaves no partial update behind.
