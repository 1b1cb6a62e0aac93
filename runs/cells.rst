.. ===========================================================================
.. cells.rst -- first synthesis at every Farrow multiplier count
.. ===========================================================================

==================================
First synthesis and cell counts
==================================

The complete RTL was synthesized at ``FARROW_MULTS`` = 1, 2 and 3 to choose
the setting nearest the planned 32,000 cells. The same netlists were timed at
the slow corner and their constraints checked by ``signoff run --early``.

1. Run
======

The run is described below. It was repeated in a clean checkout of the
commit named here and gave the same counts to the cell.

=============== ============================================================
Item            Value
=============== ============================================================
Commit          8bace2f
Command         ``make -j3 cells THREADS=2``
Netlists        ``build/cells/farrow_mults_N/1_synth.v``
Synthesis       Yosys 0.69 with read_slang, flat, Booth multipliers,
                Kogge-Stone carry chains
Mapping         ABC ``map`` for delay at 7398 ps, then buffering and sizing
Library         sg13g2_stdcell_slow_1p08V_125C, SRAMs as black boxes
Run time        65 s, 69 s and 70 s, the three runs in parallel
=============== ============================================================

2. Cell counts
==============

The counts below are instances of the flat netlist. ABC's buffers
(``sg13g2_buf_*``) are counted apart and left out of the planned-size figure.
Every other instance is included: the 8 SRAMs, the 2 tie cells and the 35
clock gates. Areas are taken from Yosys's ``1_synth.stat`` to three
digits, without the SRAMs (374,547 um2) and without ABC's buffers.

============ ======== =========== ===================== ======= =============
FARROW_MULTS Cells    ABC buffers Cells without buffers Flops   Area (um2)
============ ======== =========== ===================== ======= =============
1            38,767   4,807       33,960                6,114   547,000
2            40,719   5,065       35,654                6,189   565,000
3            41,983   5,194       36,789                6,249   577,000
============ ======== =========== ===================== ======= =============

``FARROW_MULTS`` = 1 comes nearest to 32,000 cells, 1,960 cells (6.1%)
above it. No setting reaches the planned size. The second multiplier adds
1,694 cells and the third 1,135. The plan's estimate at 2 was 34,500 cells
before mapping, against 35,654 mapped. At 1 the 6,114 flops take
300,000 um2, 55% of the cell area.

3. Slow-corner timing of the netlists
=====================================

Each netlist was timed by ``make synth-timing`` (``flow/synth_timing.tcl``)
in functional mode at 1.08 V and 125 C, with ideal clocks, no wire load,
5% derates and 0.22 ns setup uncertainty. The figures are estimates before
placement.

============ ========== ========== ========== ========== ==========
FARROW_MULTS Setup WNS  Setup TNS  Setup      Hold WNS   Hold
             (ns)       (ns)       endpoints  (ns)       endpoints
============ ========== ========== ========== ========== ==========
1            +0.398     0.000      0          -0.598     380
2            -0.157     -3.550     24         -0.598     380
3            +0.534     0.000      0          -0.598     380
============ ========== ========== ========== ========== ==========

The worst setup path of all three netlists starts at
``u_noise_shaper.error_live`` and ends in ``u_noise_shaper.ring``
(6.588 ns arrival against 6.99 ns required at 1). The flop drives 64 loads
without a buffer, since ABC buffers only the logic between registers, and
its clock-to-output alone takes 1.354 ns at 1 and 1.882 ns at 2. This is the
cause of the miss at 2. Placement's design repair buffers that net.

The worst path of each other group at ``FARROW_MULTS`` = 1 is listed below.

============ =============================================== ==========
Group        Worst endpoint                                  Slack (ns)
============ =============================================== ==========
clk_cfg      ``u_cfg_regs.u_axil.rdata_q[5]``                +4.73
clk_rail     ``u_rail_cic.integral_1[47]``                   +89.54
reset bound  ``u_edge_seq.pwm_fine[0]``, asynchronous clear  +6.44
============ =============================================== ==========

Every hold miss is an SRAM input: 208 on A_DIN, 96 on A_BM, 64 on A_ADDR
and 12 on A_MEN, A_REN and A_WEN, 355 of them on the 256x32 macros and 25 on
the 256x16. The macros' slow-corner hold time is 0.785 ns, against 0.237 ns
of flop clock-to-output. Hold repair in layout must add up to 0.6 ns on
these pins.

4. Constraint check
===================

``signoff run signoff/jargeau_pwm.toml --early`` was run on the netlist at 1
into ``build/signoff_early``. Its results are listed below, with SIGNOFF
PARTIAL, the best verdict of an early run. The netlist at 2, checked in a
clean checkout where the lock could not be compared, passed sdc,
constrained and exceptions alike.

=========== ======== ==============================================
Check       Result   Items
=========== ======== ==============================================
lock        pass     2 of 2
sdc         pass     22 of 22, in func and shift modes
constrained pass     19 of 19, in func and shift modes
exceptions  pass     3 of 3 (7 exceptions, each with its reason)
=========== ======== ==============================================

The run timed 13,510 endpoints, with 304 under an exception and 7.3982 ns
as the longest maximum delay. The check was seen to fail once: with the
rail crossing made a full false path in place of its bounded delay,
``constrained`` failed on ``crossings/func`` (no bound on the paths to
``u_rail_fir.u_toggle_sync.meta`` and 65 more).

5. Recount after the correction change
======================================

Commit 3630f49 gave jp_correct third-order error feedback. The counts were
taken again at commit 6063244 with the same command in a clean checkout,
and are listed below with the netlists' slow-corner timing.

============ ======== =========== ===================== ======= ========== ==========
FARROW_MULTS Cells    ABC buffers Cells without buffers Flops   Setup WNS  Hold
                                                                (ns)       endpoints
============ ======== =========== ===================== ======= ========== ==========
1            39,831   4,915       34,916                6,339   +0.335     380
2            41,547   5,041       36,506                6,414   +0.521     380
3            42,730   5,232       37,498                6,474   +0.347     380
============ ======== =========== ===================== ======= ========== ==========

``FARROW_MULTS`` = 1 is still the nearest setting, 2,916 cells (9.1%) above
32,000. The worst setup path still ends in ``u_noise_shaper.ring``. The
early check of the netlist at 1 passed lock, sdc, constrained and
exceptions as in section 4, with 13,960 timed endpoints.

6. Flow through placement
=========================

``make ci-flow THREADS=8`` was run once in a clean checkout of commit
c75871c (``FARROW_MULTS`` = 2 from the RTL at that commit). It reached
``5_place.odb`` in 8 min 47 s, of which synthesis took 58 s and placement
456 s. ``signoff run --early`` on that database passed sdc (22 items),
constrained (19) and exceptions (3), with 14,110 timed endpoints. It noted
12,828 scan pins without a driver, since the chains are not stitched in
that database, so the scan ports and the held-enable rule were not judged.

7. Not run
==========

The netlists of sections 3 and 5 were not placed, so wires, clock trees,
design repair and hold repair are absent from their figures. The typical and fast corners were
not timed here. An early run on a netlist judges no taps and, with scan not
yet inserted, does not judge whether the scan enable is held in every mode
(design review R13). That part of the check waits for a database with
stitched chains.
