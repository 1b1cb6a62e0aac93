.. ===========================================================================
.. signoff_first.rst -- first sign-off checks of a routed block
.. ===========================================================================

===================================
First sign-off checks, routed block
===================================

The routed block of run P4 (runs/runs.rst, section 4; commit f1498f7, before
the scan chains were stitched) was given to sign-off for the checks that
need no simulation. Its final database and GDS were copied into
``build/jargeau_pwm`` as ``8_final_p4.odb`` and ``8_final_p4.gds``, and two
runs were made:

.. code-block:: text

   signoff run signoff/jargeau_pwm.toml -D stage=8_final_p4 \
       --only timing,placement,macros,grid,routing,structure,size \
       --out build/signoff_p4 -j 6
   signoff run signoff/jargeau_pwm.toml -D stage=8_final_p4 \
       --only drc,lvs --out build/signoff_p4_decks -j 6

The function checks (gatesim, equiv, rtl, crossings), antenna, power, IR
drop and the project checks were not run on this block. The DRC run had
not ended when this record was written.

1. Results
==========

The verdicts are listed below, with the first run's lines.

.. code-block:: text

   PASS  size         2 of 2 items passed, 11 s
   ERROR structure    0 of 1 items passed, 14 s
   PASS  placement    3 of 3 items passed, 22 s
   FAIL  parasitics   0 of 3 items passed, 119 s
   PASS  corners      12 of 12 items passed, 120 s
   FAIL  slack        32 of 39 items passed, 120 s
   FAIL  electrical   6 of 19 items passed, 121 s
   PASS  grid         7 of 7 items passed, 236 s
   PASS  macros       11 of 11 items passed, 214 s
   PASS  exceptions   3 of 3 items passed, 216 s
   FAIL  clocks       20 of 22 items passed, 216 s
   PASS  sdc          22 of 22 items passed, 217 s
   FAIL  constrained  17 of 19 items passed, 225 s
   FAIL  routing      5 of 6 items passed, 413 s
   FAIL  lvs          10 of 11 items passed, 613 s

The figures of the run were setup slack -0.903 ns and hold slack -0.100 ns
(functional mode, slow corner), clock latency 2.40 ns, clock skew 0.59 ns,
port skew 0.27 ns, 1,579,743 um of signal wire on Metal2 to Metal5 and
nothing above, 14,008 timed endpoints and 8 exceptions.

2. Causes and fixes
===================

Each failing item is given below with its cause and the fix.

- structure: Yosys could not read the final netlist, because the clock
  balance buffer ``clk_cfg_balance_108456`` had the name of a net. Fixed in
  flow/6_cts.tcl, which now names the net ``..._net``. Not yet rerun.
- parasitics: 36 of 40,347 loaded nets had no parasitics, all of them the
  balance chains' nets (``clk_rail_balance_*``). Expected to go with the same
  fix. Not yet rerun.
- slack, setup: -0.903 ns from ``u_halfband.burst_active`` to
  ``u_halfband.frame_index[2]``, 9 endpoints. Drive-1 and drive-2 cells drive
  long wires with slews of 1.2 to 1.4 ns, and the capture clock is 0.35 ns
  early. The routing stage repairs nothing on extracted parasitics. Open.
- slack, hold: -0.100 ns from ``u_win_core.wmask[24]`` to the coefficient
  SRAM's A_BM[24], 8 endpoints. The SRAM mask inputs need up to 0.785 ns of
  hold, and there is no hold repair after routing. Open.
- electrical, slew: 7,083 pins over, worst an SRAM A_DLY pin at 340.9 ns.
  One tie cell drives 6,437 pins (the reset pins of flops without reset,
  SRAM A_DLY and bit masks). The floorplan stage needs repair_tie_fanout.
  Open.
- electrical, capacitance: A_DOUT[16] of dead-time table B drives 81.67 fF
  (at most 64). Its read register stands too far from the pin. Open.
- clocks: two clock pins of the half-band's clear registers see 166 ps of
  slew at the typical corner (at most 150). Open.
- constrained: 12,726 scan data and enable pins were unconstrained, since
  run P4 had no chains. The flow stitches them since commit 7b24ea8.
- routing and lvs, shorts: 10 shorts of VSS with pins on Metal2 and Metal4
  at the north and south edges (for example s_axi_awaddr[2] on Metal2 at
  47.04, 1262.45 um), seen again by LVS as one short of VSS with
  s_axi_wdata[9] and s_axi_awaddr[2]. The pins touch the supply shapes at
  the die edge. Pin placement must keep clear of them. Open.
