.. ===========================================================================
.. scan.rst -- scan chain stitching and the chain flush
.. ===========================================================================

=========================
Scan chains and the flush
=========================

The placement stage stitches the scan chains after global placement
(``flow/scan_stitch.tcl``, sourced by ``flow/5_place.tcl``). The flush test
(``tests/scan/run_flush.sh``) shifts a pattern through every chain of the
placed netlist. This file records what was run and what was not.

1. Chains
=========

Each clock domain has its own chains, which run from ``scan_in[i]`` to
``scan_out[i]``. The domain of a flop is the clock port at the root of its
CLK pin, through clock gates. The table below gives the chains of the
placed database of the CI run in section 6.

=========== ======== ======= ========== ================================================ ==============================================
Chain       Domain   Flops   Path (um)  First flop                                       Last flop
=========== ======== ======= ========== ================================================ ==============================================
0           clk_core 965     20,744     ``u_edge_seq.half_pos[1]``                       ``u_rail_fir.tap_low``
1           clk_core 966     19,525     ``u_rail_fir.coefficient_low``                   ``u_rail_fir.product_carry[10]``
2           clk_core 965     17,986     ``u_rail_fir.product_carry[6]``                  ``u_rail_fir.accumulator[15]``
3           clk_core 965     19,535     ``u_rail_fir.accumulator[18]``                   ``u_rail_fir.rail_value[37]``
4           clk_core 965     19,546     ``u_audio_in.underrun_count[4]``                 ``u_audio_in.fifo_data[366]``
5           clk_core 966     22,945     ``u_audio_in.fifo_data[371]``                    ``u_win_core.wdata[12]``
6           clk_rail 464     9,097      ``u_rail_cic.integral_1[21]``                    ``u_rail_cic.delay_2[25]``
7           clk_cfg  107     3,203      ``u_cfg_regs.u_axil.rdata_q[4]``                 ``u_cfg_regs.u_axil.w_data[22]``
=========== ======== ======= ========== ================================================ ==============================================

The 8 chains hold all 6,363 scan flops. The stage writes this table to
``build/jargeau_pwm/reports/5_place_chains.rpt``, with the instance names
in full.

Each domain's flops are cut by y into strips of equal count, one strip a
chain. A strip is run as a serpentine of an even number of bands about
40 um high, west to east and back, so that each chain starts and ends on
the west edge, where the scan pins are. The path is the sum of the x and y
steps from flop to flop, a lower bound on the chain's wire.

2. Stitching rules
==================

The stitch connects every scan flop's SCE to ``scan_en``. Repair then
buffers ``scan_en`` and the chain nets to the fanout limit of 8.

The first stage of each synchronizer is followed in its chain by its own
second stage, so it feeds no other flop and ends no chain. The pairs are
``meta_n`` and ``sync_n`` of the three reset synchronizers and ``meta`` and
``sync_out`` of ``u_rail_fir.u_toggle_sync``.

Each chain reaches its ``scan_out`` through an ``sg13g2_and2_1`` with
``scan_en``, 8 cells in all. In functional mode ``scan_en`` is 0, so
``scan_out`` stays 0 as the RTL ties it. The specification budgets the scan
ports in shift mode only, and the gate leaves ``scan_out`` no functional
path to budget.

Synthesis put the 8 ``scan_out`` ports on one tie-low net with 620 other
loads (SRAM BIST inputs and register inputs tied low). The stitch takes the
ports off that net and renames it ``scan_tie_low_0``. Its tie cell stays,
since it drives those loads. A tie cell left with no load would be removed.

3. Constraints
==============

``constraints/jargeau_pwm.sdc`` sets no port delay on the scan ports in
functional mode and holds ``scan_in`` at 0 there by case analysis. Shift and
flow modes keep the delays at 20% of the clock period as before.

The early check on a stitched database showed why. With the delays of the
previous file in functional mode, ``sdc`` failed, since no port budget of
the specification covers the scan ports in that mode. With no delays,
``constrained`` failed on the 8 inputs and 8 outputs. A false path to
``scan_out`` with no delay matched no path. The output gates and the case
analysis on ``scan_in`` passed ``sdc``, ``constrained`` and ``exceptions``.

4. Checks
=========

``scripts/check_floorplan.tcl`` judges the stitched chains on the placed
database. The walks follow repair buffers and inverters, and the output
gates while ``scan_en`` is 1. Its scan checks are listed below.

======================== ==============================================================
Check                    Passes when
======================== ==============================================================
scan enable              every scan flop's SCE is on ``scan_en``, not inverted
scan chain i             the chain ends on ``scan_out[i]``, not inverted, in one domain
scan flops in chains     every scan flop is in exactly one chain
synchronizers in chains  each first stage is followed by its own second stage
scan chain balance       the chains of one domain differ by one flop at most
======================== ==============================================================

On a copy of a stitched database with the SCD of
``u_core_reset_sync.sync_n`` moved to the tie-low net and one SCE opened,
five checks failed: scan enable (1 SCE off ``scan_en``), scan chain 5
(283 flops, then no scan data load), scan flops in chains (5680 of 6363),
synchronizers in chains (``meta_n`` followed by ``scan_out[5]``) and
balance.

5. Flush test
=============

``tests/scan/run_flush.sh`` writes the netlist of a placed database with
``write_verilog`` (``build/jargeau_pwm/5_place.odb`` by default) and takes
the chain lengths from the same database. ``tests/scan/flush_tb.sv`` holds
``scan_mode`` and ``scan_en`` at 1 and the three resets at 1, and drives one
20 MHz clock on ``clk_core``, ``clk_cfg`` and ``clk_rail``. Every chain
shifts 96 bits, 0011 repeated with the marker 11101000 at bit 44, and the
bench compares ``scan_out[i]`` with the pattern delayed by the chain's
length. A chain one flop short or long fails on the marker. The run prints
one line per chain and ``flush: N passed, N failed``, and exits with 1 on
a failure.

The simulator is Verilator 5.046 (``--binary --timing``), with cell models
that Yosys writes from the kit's typical Liberty. The kit's Verilog models
use primitives that Verilator does not take, and in Icarus they lose bits
behind a clock tree until Q has a delay. Liberty gives the clock gate
``sg13g2_slgcp_1`` no function, so the bench models it (enable latched
while CLK is low). The SRAMs are port-only modules, since shift mode reads
nothing from them. Models, build and run took 48 s at 4 threads.

The runs are listed below.

========================================== ============================== =========================== ======
Netlist                                    Change                         Result                      Exit
========================================== ============================== =========================== ======
CI run of section 6                        none                           flush: 8 passed, 0 failed   0
CI run of section 6                        SCD of the last flop of chain  flush: 7 passed, 1 failed   1
                                           7 moved to the net before the  (chain 7: 46 of 96 bits
                                           previous flop (one flop short) wrong)
========================================== ============================== =========================== ======

6. CI run
=========

``make ci THREADS=4`` ran in a fresh clone of commit a414a46 with these
files applied, and ended with ``ci: 7 passed, 0 failed``. The figures of
its placement stage are listed below, beside those of the project's build
of run P4, placed before the chains were stitched.

========================================= ============ ============
Figure                                    P4           CI run
========================================= ============ ============
Slow-corner setup WNS (ns)                +0.534       +0.493
Fast-corner hold WNS (ns)                 -0.000       0.000
Standard-cell area (um2)                  684,720      684,294
Utilization (%)                           53.45        53.42
Placement stage time (s)                  541 (1)      683 (2)
========================================= ============ ============

(1) At 6 threads. (2) At 4 threads, beside other jobs.

Its floorplan check passed every check, the scan checks of section 4
included. The early check on the placed database passed ``lock``,
``exceptions`` (3 of 3), ``constrained`` (19 of 19) and ``sdc`` (22 of 22).

7. Open items
=============

- The flush has run on the placed netlist only. The netlist after the clock
  tree and routing has not been simulated.
- Placement times in functional mode, where ``scan_en`` is 0. Whether its
  hold repair covers the shift paths from Q to SCD was not examined. The
  clock tree and routing stages repair hold in the flow mode, which times
  them.
- ``scan_en`` drives 6,406 pins unbuffered in the placed database.
  Placement repairs in functional mode, where ``scan_en`` is held at 0, and
  its ``repair_design`` leaves that net alone. The clock tree stage runs
  ``repair_design`` in the flow mode, which should buffer it. That stage was
  not run with the stitched chains.
- The clock tree and routing stages switch to the flow mode with
  ``unset_case_analysis`` on ``scan_en`` and ``scan_mode`` only. The case
  analysis that functional mode now sets on ``scan_in`` is not unset
  there, so their hold repair would leave the 8 paths from ``scan_in``
  untimed. This is read from the scripts and was not run.
- The comment in ``flow/5_place.tcl`` that says the scan pins stay open
  describes the netlist before global placement only.
