.. ===========================================================================
.. own_checks.rst -- the project's own checks beside sign-off
.. ===========================================================================

============
Own checks
============

1. Four-state reset check
=========================

``tests/xprop/run_xprop.sh`` simulates ``jargeau_pwm`` in Icarus 13 with
four-state logic and checks that no control output is unknown after reset.
It reads the RTL files of ``design.json``, or a gate-level netlist given with
``--netlist FILE``. The kit's SRAM models are read with ``FUNCTIONAL``
defined, and the kit's cell models provide the clock gate and, for a
netlist, every cell. It prints one line per check and ends with
``xprop: N passed, N failed``. It exits with 1 on a failure or when the
simulation ends without that line.

1.1 Bench
---------

``tests/xprop/xprop_tb.sv`` drives ``clk_core`` at 7.3982 ns, ``clk_cfg`` at
14.7964 ns with its rising edge on every second rising edge of ``clk_core``,
and ``clk_rail`` at 162.7604 ns, 3.17 ns off the core edges. Through the
power-up reset every input is at a known idle value. ``scan_en``,
``scan_mode``, ``scan_in``, ``s_audio_valid`` and every AXI valid are 0,
and the rail bitstreams come from first-order modulators at fixed duties.
AXI accesses are made by the top-level bench's master
(``tb/jp_tb_axi_master.sv``, since commit 6529b7a), which raises
``s_axi_bready`` and ``s_axi_rready`` for one cycle after the valid.

The run has four phases, listed below. Each reset is released on a falling
edge of its own clock.

============ ====================================== ================= ==============================================
Phase        Reset                                  Held low for      After the release
============ ====================================== ================= ==============================================
power_up     all three, from time 0                 90 core cycles    tables and one coefficient page loaded,
                                                                      outputs enabled, then 8192 core cycles
core_reset   ``rst_core_n`` alone, between edges    16 core cycles    8192 core cycles
cfg_reset    ``rst_cfg_n`` alone                    8 cfg cycles      8192 core cycles
rail_reset   ``rst_rail_n`` alone                   4 rail cycles     8192 core cycles
============ ====================================== ================= ==============================================

Traffic runs through every phase, so each mid-run reset lands on accesses in
flight. The audio source holds ``s_audio_valid`` high, so the FIFO fills and
``s_audio_ready`` falls and rises at each frame. The AXI master is reset with
the block. After the first release it writes both dead-time tables (512
words) and page 1 of the coefficient SRAM with the default set
(``tests/cases/hb_default_coeffs.hex``). It then loops over a SWAP write when
STATUS shows no valid set, a CTRL write with OUT_EN = 1, and reads and writes
of ID, an unmapped word, a read-only register, page 0 of the coefficients and
both tables. The PWM outputs therefore leave the safe state in every phase,
and each reset stops and restarts them.

1.2 Check window
----------------

A domain is in reset from the second rising edge of its clock that samples
its port low (interface, section 1.2), and its registers take their reset
values at the third. The PWM output registers are cleared without a clock
(interface, section 3.4). Every control output is therefore sampled at each
falling edge of its clock from the third rising edge after the power-up reset
falls to the end of the run. No cycle is exempt at a later reset or release,
so the window after each release starts 0 cycles after it.

The outputs and the clocks that sample them are given below.

============ ========================================================================
Clock        Outputs
============ ========================================================================
clk_core     ``s_audio_ready``, ``pwm_level``, ``pwm_fine``, ``scan_out``
clk_cfg      ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``,
             ``s_axi_rvalid``
============ ========================================================================

There is one check for each phase and output (36) and one traffic check for
each phase (4). A traffic check passes when audio words were taken, AXI
accesses were answered with none timed out (1000 configuration cycles for
each handshake, so up to 3,000 for a write and 2,000 for a read), and
``pwm_level`` was high in some cycle.

1.3 Gate-level netlist
----------------------

The kit's flop and latch models have no delay from clock to Q. A flop behind
a clock gate or a clock buffer then sees its edge a few delta cycles after a
flop on the ungated clock has changed, and takes the new data. With
``--netlist`` the script writes a copy of the kit's cell models into its work
folder (``build/xprop``) in which every ``Q`` and ``Q_N`` output of a flop or
latch has a delay of 0.1 ns. Clock gates and combinational cells keep zero
delay. On the synthesized netlist, which has clock gates but no clock tree,
the unchanged models gave the same 40 lines. A netlist with a clock tree has
not been run.

1.4 Results
-----------

The runs are listed below. The netlist was written by ``make synth`` with
FARROW_MULTS = 2 (36,506 cells without buffers, 6,414 flops, 35 clock gates,
8 SRAMs). The lines of the RTL and netlist runs were identical, high-cycle
counts included.

=============================================================== ====================== ===========
Input                                                           Result                 Run time
=============================================================== ====================== ===========
RTL of ``design.json``                                          40 passed, 0 failed    31 s
netlist of ``make synth``                                       40 passed, 0 failed    279 s
RTL copy without the reset of ``ar_full`` in ``jp_axil``        32 passed, 8 failed    52 s
RTL of ``design.json``, bench's AXI master (6529b7a)            40 passed, 0 failed    34 s
RTL copy without the reset of ``bvalid_q``, bench's AXI master  32 passed, 8 failed
=============================================================== ====================== ===========

The first three rows were run with the check's own AXI driver, before commit
6529b7a; the last two with the bench's AXI master, whose lines on the RTL
were identical to the driver's. Note that the master ends its wait for
``s_axi_bvalid`` or ``s_axi_rvalid`` when the valid is unknown, so such an
access counts as answered in the traffic check. The output check of that
valid still fails it.

The run on a bad input was made on a copy of the RTL in a scratch folder with
one line removed from the reset branch of ``jp_axil``. Its failing lines
were these.

.. code-block:: text

   xprop power_up s_axi_arready: 24098 of 24143 cycles unknown, first at 706.5 ns: FAIL
   xprop power_up traffic: 160 audio words taken, 563 AXI accesses answered, 19 timed out, outputs running in 34041 cycles: FAIL
   xprop core_reset s_axi_arready: 4104 of 4104 cycles unknown, first at 357260.5 ns: FAIL
   xprop: 32 passed, 8 failed

1.5 Not covered
---------------

Scan mode (``scan_mode`` = 1) is not simulated. ``scan_out`` is tied low in
the RTL and in the netlist before scan insertion, so its check shows only
that. No netlist after scan insertion, clock tree or routing has been run. A
stopped rail clock is not simulated. The data outputs (``s_axi_rdata``,
``s_axi_bresp`` and ``s_axi_rresp``) are not checked.

2. Electromigration check
=========================

``scripts/em_check.py`` checks the DC current of every segment of the supply
grid against the kit's limits. It reads a sign-off run folder (default
``build/signoff/jargeau_pwm``). The ``ir`` check writes
``ir/NET.current.csv`` for each supply net, and the run exports the layout to
``layout/final.def``. It prints one line per supply net with its worst
ratio of current to limit and ends with ``em: N passed, N failed``. It exits
with 1 on a failure.

2.1 Input
---------

Each row of ``NET.current.csv`` is one resistor of the solver
(``analyze_power_grid -enable_em``). It holds the layer and position in um of
both nodes and the current in A. Nodes on one layer give a wire segment.
Nodes on two routing layers give a via through the cut layer between them.

The limits are DCCURRENTDENSITY AVERAGE of the technology LEF
(``$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef``), in mA per um of
width for a routing layer and in mA per cut for a cut layer. They are listed
below.

============================== =============== ===============================
Layer                          Limit           Unit
============================== =============== ===============================
Metal1                         1               mA per um
Metal2 to Metal5               2               mA per um
TopMetal1                      15              mA per um
TopMetal2                      16              mA per um
Via1 to Via4                   0.4             mA per cut
TopVia1                        1.4             mA per cut
TopVia2                        10              mA per cut
============================== =============== ===============================

2.2 Width and cuts
------------------

The solver meshes the merged shapes of a net, so a segment need not follow
the centre line of a wire. The supply shapes are read from the DEF (special
wires, via enclosures and supply pins) and from the LEF pins of every placed
cell and SRAM. The width of a segment is the width across it of the widest
shape that holds both ends. When no shape holds both, it is the narrower of
the widest shapes at either end. When an end lies on no shape, it is the
layer's minimum width. A via row takes the cut count of the placed via that
holds either node, and one cut when none does. Both fallbacks can only make
the check stricter, and each line gives how often they were used.

The check fails on a missing file (the technology LEF, the DEF, or the CSV of
any supply net of the DEF), on a layer that is not a routing layer of the
technology LEF, on a row or header that cannot be read (a value that is not a
finite number), on two routing layers without one cut layer between them, on
a LEF or DEF construct that it does not read (a DCCURRENTDENSITY table, a via
PATTERN, a POLYGON) and on a component whose master is in no LEF read.

2.3 Results
-----------

No sign-off run of ``jargeau_pwm`` has reached the ``ir`` check yet, so the
check has not been run on the block. The CSV columns were taken from a small
run of OpenROAD's ``analyze_power_grid -enable_em``, the command that
sign-off's ``ir`` check uses, on the flow's ``gcd`` design for IHP SG13G2,
routed in a scratch folder with the kit's typical Liberty. The runs on those
files are listed below.

=============================================================== =====================================================
Input                                                           Result
=============================================================== =====================================================
VDD and VSS as written                                          2 passed, 0 failed. VDD worst 0.324 (0.0843 mA on
                                                                Metal1 0.26 um wide), VSS worst 0.289
one Via4 current raised from 0.1453 mA to 2.5 mA                1 passed, 1 failed. VDD worst 1.250 (2.5 mA against
(5 cuts, 2.0 mA)                                                2.0 mA on Via4, 5 cuts), exit 1
VSS.current.csv removed                                         1 passed, 1 failed, file not found
one node layer changed to Metal9                                1 passed, 1 failed, not a routing layer
one current changed to ``n/a``                                  1 passed, 1 failed, row not read
=============================================================== =====================================================

The shape reading was also run on the DEF that sign-off exported from a
placed database of ``jargeau_pwm`` with its power grid (38,203 components).
It read every shape in 7 s, and each of the 3,264 Via4 arrays of the SRAM
grid lies on a Metal4 supply pin of an SRAM as placed (orientations N and
FS).

In the ``gcd`` files no segment fell back to the minimum width. Two vias of
VDD and six of VSS were judged as one cut, each with a current below
0.012 mA. Those solver resistors join mesh nodes a few um from the via.

3. Banned-cell projection and case check on bad inputs
======================================================

Two own checks had not been seen to fail on a bad input until now. The
runs below used the scripts of commit 7b79ed6 (the banned-cell check in run
P13's clone, the case check at commit 0473606, which changes no script),
with scratch inputs outside the repository.

``scripts/banned_cells.tcl`` projects the ECO's change count from the
banned cells of a database and exits with 1 above 15% of its cells. Run
P13's final database projects 5,111 changes against a limit of 6,505 and
passes. A scratch copy had 736 buffers of drive 2 to 16 off the clock nets
swapped to sg13g2_buf_1 (odb ``swapMaster``) and 1,000 unconnected
sg13g2_buf_1 instances added. The check then failed with exit 1:

.. code-block:: text

   sg13g2_buf_1                     5449     5449
   cells (no fill, no macros)      44369
   projected ECO changes            6847
   ECO change limit (15%)           6655
   banned_cells: projected ECO changes exceed the limit

``python3 model/gen_cases.py --check DIR`` writes the bench's cases from
the model into a scratch folder and compares them with the files in DIR. A
copy of ``tests/cases`` with one value of ``workload_edges.hex`` changed
(line 2, ``113`` to ``110``) failed with exit 1:

.. code-block:: text

   gen_cases: /tmp/badcases/workload_edges.hex differs from the model
