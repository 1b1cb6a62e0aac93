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
P1      8bace2f     make place (FM = 2)      placement  +0.014    0.000     -0.0005   0        n/a   654,367 (1)  runs/floorplan.rst
P2      e1761f7     make place THREADS=8     placement  -0.016    -0.086    0.000     0 (2)    n/a   684,056      this file, section 1
======= =========== ======================== ========== ========= ========= ========= ======== ===== ============ ======================

(1) Cell area with every flop counted as its scan twin, from the floorplan's
sizing. (2) From the placement stage's global-route estimate.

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
