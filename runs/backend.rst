.. ===========================================================================
.. backend.rst -- clock tree, routing and final stage runs
.. ===========================================================================

==================================
Clock tree, routing and final data
==================================

The placed block is finished by three stage scripts: ``flow/6_cts.tcl``,
``flow/7_route.tcl`` and ``flow/8_final.tcl``. The final stage streams the
GDS with ``flow/stream_gds.py``, and ``scripts/clock_report.tcl`` measures
the clock trees. The run recorded here is ``make final THREADS=8`` in
``build/jargeau_pwm`` on the placed database of 19:34 (complete RTL,
FARROW_MULTS = 1, commit f1498f7, run P4 of runs/runs.rst). Its tree
stage ran at 6 threads. Its routing stage
reached a routed, marker-free block, then stayed in the antenna check
(section 2.3). The detailed route and the final stage were therefore run
again from that stage's global-route checkpoint, with the same script
text and the antenna check left out, in a scratch folder. Timing below is
the flow's own estimate in the functional mode unless a table says
otherwise. None of it is sign-off's figure.

1. Clock tree
=============

1.1 Settings
------------

The tree builder ran with the settings below.

============================== =====================================
Setting                        Value
============================== =====================================
buffers offered                sg13g2_buf_2, _4, _8, _16
root buffer                    sg13g2_buf_16
leaf cluster size              8 sinks
leaf cluster diameter          60 um
buffer distance                100 um
dummy loads                    none (CTS-0118 otherwise)
============================== =====================================

The kit limits every pin to a fanout of 8, clock nets too, so the leaf
clusters hold 8 sinks at most. The builder characterized the tree with
sg13g2_buf_16 alone and placed only that size (1,369 buffers).

1.2 Trees
---------

Each clock is rooted at its own port: clk_core on the north edge beside
the keep-out, clk_cfg on the north edge west of it and clk_rail on the
south edge. The eight SRAM clock pins hang on the ungated clk_core net.
The builder splits that net into one tree for the SRAMs and the 35 clock
gates and one for the registers, whose deepest branch has 12 to 13
buffers. The figures below come from ``scripts/clock_report.tcl`` at the
end of the stage. Latency is the mean of early and late arrival at each
register's clock pin, and skew is the spread of those latencies.

============ ================ ======= ======= ======= ======= =======
Clock        Corner           Sinks   Min     Mean    Max     Skew
============ ================ ======= ======= ======= ======= =======
clk_core     slow             5,792   2.304   2.516   2.685   0.381
clk_core     fast             5,792   1.148   1.227   1.358   0.210
clk_cfg      slow             107     2.551   2.559   2.589   0.038
clk_cfg      fast             107     1.136   1.141   1.156   0.020
clk_rail     slow             464     2.525   2.539   2.553   0.027
clk_rail     fast             464     1.102   1.110   1.123   0.021
============ ================ ======= ======= ======= ======= =======

All times are in ns. The SRAM clock pins see 2.472 to 2.820 ns at the slow
corner and 1.221 to 1.366 ns at the fast corner.

1.3 Clock balance
-----------------

clk_cfg and clk_core are timed as synchronous paths. In shift mode one
tester clock drives all three clock ports, so clk_rail must arrive with
clk_core too. The stage measures each clock's mean latency at the
registers on paths to and from clk_core, and puts a chain of sg13g2_buf_8
at the root of the earlier clock. One buffer adds 0.093 ns at the slow
corner. The results are listed below, as clk_core's mean minus the
clock's.

============ ========== ============== ============== ==============
Clock        Buffers    Before, slow   After, slow    After, fast
============ ========== ============== ============== ==============
clk_cfg      19         +1.721 ns      -0.039 ns      +0.080 ns
clk_rail     19         +1.767 ns      -0.018 ns      +0.111 ns
============ ========== ============== ============== ==============

The chains are balanced at the slow corner. At the fast corner the trees
speed up a little more than the chains, which leaves about 0.1 ns.

1.4 Repair after the tree
-------------------------

The SDC is read again once the tree is built, so the port budgets count
from the new mean arrival. Hold is repaired first in the flow mode, which
leaves scan_en, scan_mode and scan_in free, so that the shift paths and
the reset bypass get their hold buffers. Setup and hold are then repaired
in the functional mode. Setup is not repaired in the flow mode. There
scan_mode switches at the core period, and the reset bypass and scan_mode
paths to the AXI ready outputs missed by up to 3.3 ns, which no mode sees.
A first run that repaired setup in the flow mode took 34 minutes on those
paths. Flow-mode hold repair found 365 endpoints and added 577 buffers
with a margin of 0.05 ns. The functional mode then found no hold miss.

The stage ended with the slack below, on placement parasitics.

================ ============ ============
Corner           Setup (ns)   Hold (ns)
================ ============ ============
slow             +0.130       +0.117
fast             +2.954       +0.049
typical          +2.512
================ ============ ============

Utilization by the plan's definition rose from 53.45% after placement to
57.21%. The stage ran in 567 s at 6 threads.

2. Routing
==========

2.1 Global route
----------------

Signals and clocks are routed on Metal2 to Metal5. Metal1 carries only
the cells' pins and the rails, and nothing is routed on TopMetal1 or
TopMetal2. The global router keeps part of each layer's capacity free, as
listed below with the resulting usage.

========== ============ ===========
Layer      Adjustment   Usage
========== ============ ===========
Metal2     0.65         44.6 %
Metal3     0.50         39.1 %
Metal4     0.15         10.6 %
Metal5     0.15         6.5 %
========== ============ ===========

Global route left no overflow on any layer (2,250,324 um, 40,264 nets,
1 min 56 s). The stage stops on any overflow.

2.2 Repair at global route
--------------------------

The global-route estimate reads setup well below the tree stage's
placement estimate, as expected before extraction. The stage repairs in
the same order as the tree stage. The slack before and after is listed
below.

================================ ============ ============
Check                            Before (ns)  After (ns)
================================ ============ ============
slow setup, worst                -2.424       -0.018
slow setup, total                -32.438      -0.040
slow hold, worst                 -0.240       +0.217
fast hold, worst                 -0.193       +0.044
fast hold, total                 -2.223       0.000
================================ ============ ============

2.3 Antennas, fill and detailed route
-------------------------------------

Fill cells (sg13g2_fill_1 to _8) are placed before detailed routing.
Decap cells are left out, since next to some cells they break M1.b. The
detailed router's markers by iteration are listed below.

========== ============
Iteration  Markers
========== ============
0          8,325
1          1,714
2          1,152
3          21
4          0
========== ============

Detailed routing took 22 min at 8 threads and left 1,579,834 um of wire
(Metal2 461,385, Metal3 684,757, Metal4 246,669, Metal5 187,022, none
above) and 258,551 vias.

The antenna check of the make run ended after 27 minutes with one thread
busy, and found 88 nets (113 pins) over the ratios. Its diode repair was
still running at 21:00. The placed netlist ties 6,437 pins to the output
of one sg13g2_tiehi (the reset pins of the flops that have no reset, and
the SRAMs' A_DLY and bit-mask pins). On an earlier placement with a
6,263-pin tie net, one checker thread was seen working on that net alone.
There, repair_antennas at global route ran for 25 minutes and
check_antennas after detailed routing for over 45 minutes, neither
ending. Antenna repair at global route is therefore left out. The routing
stage now writes its checkpoint first and runs the check in a child
session that is stopped after 2,400 s, with one round of repair. Only the
path where that session gives no result has been run. The tie net also
breaks the kit's fanout limit of 8.

3. Final data
=============

The final stage wrote 8_final.odb, a DEF, a netlist without fill cells,
the GDS and the SPEF files of the three corners in 133 s at 8 threads.
The GDS holds 251 cells, every signal via of the DEF (for example 116,210
Via2_YX and 76,948 Via1_YY, counted in the GDS) and 249 pin labels. Each
pin is drawn on its metal's drawing (0) and pin (2) purposes, with its
label on purpose 25. Given a layer map without the via layers, the
streaming script stopped with exit code 1 and wrote no GDS.

The timing on parasitics extracted with the kit's rules, scaled by 1.12
and 0.88 at the slow and fast corners, is listed below.

================ ============ ============ ============ ============
Corner           Setup (ns)   Setup TNS    Hold (ns)    Hold TNS
================ ============ ============ ============ ============
slow             -1.073       -5.903       -0.148       -1.169
fast             +2.946       0.000        -0.121       -0.952
typical          +2.373       0.000
================ ============ ============ ============ ============

The worst setup paths run inside u_halfband, from burst_active to
frame_index (-1.073 ns) and from frame_index to hist_addr_b (-0.589 ns).
Their cause was not examined. The SPEF reader could not find some inner
nodes of the balance chains (STA-1652, over 1,000 messages), so those nets
may lack parasitics. After extraction clk_cfg and clk_rail arrive 0.197
and 0.232 ns after clk_core at the slow corner.

4. Run times
============

The run times per stage are listed below.

==================================== ========== ============
Stage                                Threads    Time
==================================== ========== ============
6_cts                                6          567 s
7_route, global route and repair     8          about 9 min
7_route, fill and detailed route     8          1,434 s
8_final                              8          133 s
==================================== ========== ============

5. Earlier runs
===============

The stages were first run on a development placement (47,000 cells, 17:46
netlist). Four faults found there changed the scripts.

- Setup repair in the flow mode worked on paths that no mode has (section
  1.4) and took 34 minutes. It now runs in the functional mode only.
- detailed_route stopped with DRT-0509 on -bottom_routing_layer. The
  layers now come from set_routing_layers alone.
- global_connect skips cells marked do-not-touch, so the balance buffers
  are released before it.
- The antenna checker did not end (section 2.3).

6. Open items
=============

- 88 nets break the antenna ratios, and the routed database of section 3
  has no diodes (section 2.3).
- The tree uses sg13g2_buf_16 only. Smaller leaf buffers would save area
  and clock power, and were not tried.
- Setup misses by 1.073 ns and hold by 0.148 ns on extracted parasitics
  (section 3). These are the final stage's own figures. Sign-off has not
  been run on this database.
- Shift-mode timing was not reported by the flow. Hold repair in the flow
  mode covers the shift paths inside each clock, and the balance covers
  the clocks' crossings, but neither was measured in shift mode.
