.. ===========================================================================
.. repair.rst -- repair stage parasitics, ECO reroute, antenna rounds
.. ===========================================================================

====================================================
Repair stage parasitics and the ECO's reroute, R1-R2
====================================================

This record covers four changes for release 1.2: the port buffers move
from the repair stage to the routing stage, the repair stage reads only
the parasitics that match its netlist, the antenna rounds of the repair
stage and the ECO become one procedure, and the ECO counts the nets that
it did not change but whose wires it rerouted. Run P18 (the document
"Clock tree, before and after", section 11.5) is the reference.

1. Runs
=======

Both runs started from copies of run P18's databases, in a clone of
commit 097bab9 with the changes of this record, from the repository root.
The stages were run directly, not through make. THREADS was not set for
the routing stage and the ECO, so flow/settings.tcl gave them 4 threads
(``-threads 8`` on the command line is overridden there); the repair and
final stages ran with THREADS=8. Another 8-thread job shared
the machine during run R1's routing stage.

==== ============================================ =================== ======== =======
Run  Stages                                       Input               Threads  Time
==== ============================================ =================== ======== =======
R1   7_route, 8_repair, 9_final                   P18's 6_cts.odb     4, 8, 8  (1)
R2   10_eco                                       P18's 9_final.odb   4        2,985 s
==== ============================================ =================== ======== =======

(1) 7_route 3,040 s at 4 threads (P18: 1,590 s at 8). The repair and
final stages are in section 3.

2. Port buffers before routing
==============================

Up to run P18 the repair stage extracted the routed block in a child
session and then ran ``buffer_ports``. The SPEF named each port's net
with the pins that the buffer had taken over, and OpenSTA warned at every
such pin (STA-1651). Run P18's repair stage printed 1,000 of these
warnings and then its message limit; the true count is not known. Those
nets were timed on the RC tree of other pins in that stage.

The routing stage (``flow/7_route.tcl``) now buffers the ports ahead of
global routing, in the flow mode, which leaves scan_en and scan_mode free.
``buffer_ports`` passes over ports whose loads are already buffers, such
as scan_en (two fanout buffers); every switching port still without a
buffer of its own then gets one by name beside its pin. The repair stage
no longer adds port buffers. ``ports_without_buffer`` in
``flow/electrical.tcl`` finds the switching ports without a buffer of
their own; antenna diodes on the port's net are left out, as sign-off
leaves them, and a delay cell counts as a buffer. The routing and repair
stages report the count after their repairs.

Run R1's routing stage added 141 port buffers: 10 input and 128 output
buffers from ``buffer_ports`` and 3 by name. The scan outputs now get
theirs from ``buffer_ports``. Run P18 had 152 (16, 128 and the 8 scan
outputs by name) on the repair stage's netlist.

Run R1's routing stage report says 5 ports without a buffer (scan_in 0,
1, 4, 5 and 7). That count came from a first version of the check, which
counted the antenna diodes of the global-route round as loads; each of
these ports drives a hold delay cell and a diode. The check as committed
gives 0 on run R1's routed database.

3. Parasitics that match the netlist
====================================

The repair stage reads the extraction again after the clock slew sizing,
in each round of the balance step and after the second ``repair_design``
pass. Each read now goes through ``read_matching_parasitics``: it
compares each net's pins and their places (not the masters, since a
resized cell keeps its wires) with those at extraction, writes a copy of
the SPEF without the D_NET sections of the changed nets, reads it for the
three corners, and estimates the changed nets from placement with
``est::estimate_parasitic_net``. The estimator stopped with a segmentation
fault when it was asked for one net before any full estimate in the
session, so the procedure runs ``estimate_parasitics -placement`` first
when none has run. The stage's timing report gives the STA-1651 count
over all reads and the nets estimated at the last read.

Up to run P18 the read after the second ``repair_design`` pass left the
nets that repair built without wire, and gave the nets that it split the
RC tree of their old pins. Those nets are now estimated from placement.

The table gives each stage's own report of run R1 beside run P18's.
Slack is the worst in the functional mode; "global route" is the routing
stage's figure after its repair.

=================================== ================== ==================
Figure                              Run P18            Run R1
=================================== ================== ==================
global route, setup slow / fast     +0.301 / +2.948 ns +0.301 / +2.880 ns
global route, hold slow / fast      +0.220 / +0.052 ns +0.221 / +0.049 ns
routing stage, markers / antennas   0 / 19 nets        0 / 17 nets
repair, extracted, setup slow       +0.284 ns          +0.321 ns
repair, extracted, hold fast        +0.009 ns          +0.007 ns
repair, after, setup slow / fast    +0.284 / +2.934 ns +0.328 / +2.876 ns
repair, after, hold slow / fast     +0.273 / +0.100 ns +0.255 / +0.100 ns
repair, STA-1651 warnings           1,000, limit hit   24 in 11 reads (1)
repair, antenna nets by round       9, 0               6, 1, 0
repair, markers                     0                  0
repair, nets rerouted               2,042              1,594
repair, balance skew start / end    0.412 / 0.192 ns   0.426 / 0.354 ns
final, setup slow / fast            +0.289 / +2.892 ns +0.334 / +2.879 ns
final, hold slow / fast             +0.272 / +0.090 ns +0.273 / +0.094 ns
final, clk_core skew slow           0.211 ns           0.373 ns
stage time, repair / final          1,408 / 68 s       1,652 / 63 s
=================================== ================== ==================

(1) The 24 warnings came from the read after the second ``repair_design``
pass, on 4 nets (2 warnings a net at each corner), such as
``u_correct.u_table_b.memory_rdata[23]``. The database escapes the
brackets of these names and the SPEF escapes dots and brackets, so the
first version of ``spef_without`` did not match them and left their old
D_NET sections in. The committed version compares names without escapes.
A session on run R1's routed database ran ``flow/8_repair.tcl`` as
committed up to and including that read (extraction, clock slew sizing,
balance step, both ``repair_design`` passes) and reported 11 reads, 0
STA-1651 warnings and 153 nets estimated at the last read. The rest of
the stage was not run again with it.

Run R1 misses the clock skew goal of 0.30 ns: 0.373 ns at the slow
corner on the final extraction, against run P18's 0.211 ns. The balance
step kept 28 moves (run P18: 48) and left the latest registers at
2.284 ns, where no candidate buffer moved them. Run R1's routed block
differs from run P18's from global routing on, since the port buffers are
placed before it. The latest registers, ``u_halfband.u_mac.pair_sum[20]`` to
``[24]`` and ``u_halfband.u_history.tap_b[13]`` to ``[15]`` at 2.304 ns to
2.306 ns, hang on the leaf ``clkbuf_leaf_12_u_halfband.gated_clk``
(sg13g2_buf_4): on the final extraction its input wire takes 0.098 ns and
the cell 0.304 ns, against 0.022 ns and 0.219 ns on the placement
estimate (``scripts/clock_skew_detail.tcl`` on run R1's final database).
Why the balance step left that leaf was not found. Release 1.2 rebuilds
the block from the floorplan, so its own runs will route differently
again; the skew goal has to be checked there.

4. Clock slew report
====================

The clock slew step sizes up a slow clock pin's driver with
``swapMaster``. The stage now reads the extraction again after the sizing,
before it looks for pins still over the limit and before it writes the
figures after sizing, and the report's header says so. Nets split by a
clock slew buffer are estimated from placement.

A scratch session on run P18's routed database and its repair-stage
extraction, after ``global_route -start_incremental`` as in the stage,
sized ``delaybuf_11_clk_core`` (the driver of
``u_correct.u_table_a.u_memory.u_memory/A_CLK``) from sg13g2_buf_4 to
sg13g2_buf_8. The clock pin's slew read 0.2457 ns before, 0.1414 ns after
the sizing, and 0.1414 ns after the extraction was read again. The
driven net kept its wire capacitance of 98.33 fF and the input net its
12.06 fF through the sizing. On this build the timer kept the resized
nets' parasitics, so run P18's figures after sizing (0.141 ns on that pin)
already included them. Which nets it drops on a resize was not looked
into further; the read is kept so that the figures do not depend on it.

Run R1's report sized 2 drivers (P18: 3) and added no clock slew buffer.

5. Antenna rounds
=================

``flow/antenna.tcl`` holds ``repair_antenna_rounds``, which the repair
stage and the ECO source. It checks the routed wires and repairs them in
rounds until no net is left, at most the stage's round count: fill out,
one iteration of ``repair_antennas`` with the stage's diode cell, fill
back, ``global_connect``, ``check_placement``, the stage's own
``detailed_route`` call, and the check again. It returns the counts
before the first round and after each. Both stages keep 3 rounds and
sg13g2_antennanp. The Makefile lists the file in REPAIR_HELPERS, and
``eco/eco.mk`` makes the ECO's hash depend on it and on
``scripts/eco_rerouted.py``.

Run R2, the ECO with the procedure, wrote a DEF and a netlist byte for
byte run P18's (MD5 e428fe45b678817231254d0b3fc4f15d and
c923a710e66a959c26da8ac6822a36e5), and its timing report has run P18's
figures: setup +0.241 ns and hold +0.294 ns at the slow corner, setup
+2.898 ns and hold +0.089 ns at the fast corner (functional mode), 4
antenna nets before repair and 0 after one round, 0 router markers.

6. Nets that the ECO rerouted without touching them
===================================================

6.1 Run P18's ECO
-----------------

The ECO destroys the wires of each net whose pins changed: a cell added,
removed, resized, moved or turned on it. On run P18 these were 7,400
nets: 6,997 of the frozen block's 43,429 and 403 new ones. The wires of
the frozen block's DEF and the ECO's DEF were compared net by net. Of
the 36,432 untouched nets, 35,341 keep every segment and 1,091 have other
wires (869 signal nets, 222 clock nets). Eleven of them keep no segment
of their frozen wires; the others keep part.

The guides stored in both databases show that global routing gave no
untouched net new guides: ``global_route -end_incremental`` changed the
guides of 1,500 touched nets and of none of the others. The 1,091 nets
were rerouted by the detailed router. Each ``detailed_route`` call runs
its passes over the whole block (the ECO's track assignment covers
307,031 wires); where a changed net's new wires meet an untouched net's,
the router rips up both and routes them again. Run R2 wrote the wires
after the first detailed route: 1,090 of the 1,091 nets changed there,
and 1 in the antenna round. No net was rerouted for a router marker. The
share of the fill, which comes out and goes back before each detailed
route, was not told apart from the router's.

6.2 The path that lost 47 ps
----------------------------

Run P18's worst ECO path, ``u_noise_shaper.partial[0]`` to
``u_noise_shaper.ring[806]``, holds cells that the ECO changed:
``place5951`` is a banned sg13g2_buf_1 that the ECO resizes to
sg13g2_buf_2, and two loads of the net of ``_42508_/Y`` (``_11741_``,
``rebuffer10609`` and ``rebuffer10610``) are too. The net of
``_42385_/Y`` (``_11618_``) is untouched and keeps every segment.

Timed at the slow corner with the kit update's Liberty and the updated
rules' extraction, the path reads +0.0856 ns on the frozen wires and
+0.2409 ns after the ECO (two OpenSTA sessions on run P18's
``9_final.odb`` with ``10_eco_frozen`` SPEF and on ``10_eco.odb`` with
``10_eco`` SPEF). The kit update alone takes the path from sign-off's
+0.289 ns on the kit's own Liberty to +0.086 ns; place5951 takes
0.432 ns there as sg13g2_buf_1, and the ECO's resize gives back 0.141 ns
of it. The table below gives the
path's nets whose capacitance moved by more than 0.25 fF between the two
extractions (typical corner SPEF, the same rules).

========== ===================== ========= ======== ========
Net        Driver                Wires     Frozen   ECO
========== ===================== ========= ======== ========
_11047_    _41813_               same      13.34 fF 12.63 fF
_11609_    _42376_               same      5.24 fF  6.29 fF
_11611_    _42378_               touched   11.70 fF 8.58 fF
_11615_    _42382_               same      2.80 fF  3.50 fF
_11618_    _42385_               same      6.72 fF  7.13 fF
_11623_    _42390_               same      3.60 fF  3.15 fF
_11741_    _42508_               touched   14.95 fF 14.30 fF
_11853_    _42620_               same      7.00 fF  8.24 fF
_12036_    _42803_               rerouted  3.20 fF  3.48 fF
_12125_    _42892_               touched   1.92 fF  2.37 fF
net5951    place5951             touched   45.01 fF 40.29 fF
net5947    place5947             same      50.14 fF 54.61 fF
========== ===================== ========= ======== ========

Nets with the same wires change by coupling to neighbours that were
rerouted. The frozen block's extraction of ``_11618_`` on the kit's own
rules is 6.11 fF, so of its 1.02 fF more after the ECO, 0.61 fF come from
the updated rules and 0.41 fF from its neighbours. One net of the path,
``_12036_``, is an untouched net that the detailed router rerouted. The
figures of 3.0 fF and 1.4 fF in the document "Clock tree, before and
after", section 11.4, compare run P17's ECO with run P16's, which started
from different frozen blocks.

6.3 What the ECO changes
------------------------

The ECO still destroys the wires of the touched nets only. The router
cannot be kept from rerouting others in the same session: the
sign-off tool's notes on closing (sections "ECOs" and "ihp-sg13g2, at
size") record that it moves neighbours and clock trunks, that the wire
type FIXED and dont_touch change nothing, and that FIXED wires stall it.
Holding the other wires needs a scratch session from the DEF with each
held net made special; that was not tried.

The ECO now counts them. It writes the frozen DEF and guides before its
changes, the DEF and guides after the first detailed route and the marker
reroute, and after its extraction runs ``scripts/eco_rerouted.py``, which
writes ``10_eco_rerouted.rpt``: the count of untouched nets with changed
wires, the first step that changed each (marker reroute, global route,
detailed route, antenna rounds), signal and clock, their capacitance
change on the updated rules' extraction, and the change of the worst
setup slack at each one's driver between the frozen block and the ECO
(functional mode, worst of the three corners). That slack also moves with
the ECO's other changes on the same paths. The timing report gives the
count. Run R2's report:

.. code-block:: text

   untouched nets with changed wires                1091
   step               signal    clock      all
   marker reroute          0        0        0
   global route            0        0        0
   detailed route        868      222     1090
   antenna rounds          1        0        1
   of them with no frozen segment kept                11
   capacitance change, sum (fF)                    57.46
   capacitance change, largest rise (fF)           20.17
   capacitance change, largest fall (fF)           -5.92
   setup slack change at their drivers, worst (ns)   -0.256  clknet_leaf_161_clk_core_regs
   setup slack at their drivers, lowest (ns)       0.241  _12036_
   nets without a slack figure                        99

The largest rise, 20.17 fF, is on ``net10493``, which keeps 95% of its
segments. The lowest slack among them, +0.241 ns, is the block's worst
path of section 6.2 through ``_12036_``. The worst slack change,
-0.256 ns, is at the driver of a clock leaf net, whose slack is that of
the worst path launched by its registers, and so is not the reroute's
alone. The 99 nets without a slack figure are unconstrained or driven by
a port.

7. Checks on bad inputs
=======================

Each check that this record adds was run once on a bad input:

- STA-1651 count: a scratch session on run P18's routed database inserted
  a buffer on net ``_00001_`` after the extraction and read the whole
  extraction again: 6 warnings counted (2 a corner). The matching read of
  the same netlist gave 0 and estimated 2 nets.
- ``spef_without``: a SPEF cut at 5,000,000 bytes stopped it with
  "unparsed D_NET section at character 4998149".
- ``ports_without_buffer``: run P18's ``6_cts.odb``, before any port
  buffer, gave 141 ports; run P18's ``9_final.odb`` gave 1
  (``s_audio_data[23]``, which drives a hold delay cell and a fanout
  buffer, and no buffer of its own).
- ``eco_rerouted.py``: a DEF cut before its NETS section exited with 2
  ("no complete NETS section"), and a slack file with three fields on a
  line exited with 2.

8. Not run
==========

- The ECO on run R1's final database, and sign-off of either level on run
  R1. Run R2 ran the ECO on run P18's final database.
- The whole repair stage with the committed ``spef_without``: run R1's
  repair stage ran the first version (section 3), and the committed one
  ran up to the stage's last read of the extraction.
- The routing stage with the committed ``ports_without_buffer``: run R1's
  routing stage ran the first version (section 2).
- Stages 1 to 6: run R1 started from run P18's tree-stage database, whose
  inputs the changes of this record do not touch.
- A trial of holding the untouched nets' wires (section 6.3).
