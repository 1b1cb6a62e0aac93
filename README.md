# Jargeau-PWM

Jargeau-PWM is an eight-channel noise-shaped PWM modulator with supply and
dead-time correction, for a networked class-D amplifier controller. It takes
eight channels of 24-bit, 48 kHz audio on a valid/ready stream, interpolates
them to 4.224 MHz (half-band filter, then a cubic Farrow stage), quantizes
them with a fourth-order noise shaper, scales each duty by the reciprocal of
its measured supply rail, adds dead-time offsets, and drives sixteen
half-bridge outputs (two per channel, BD modulation) as a level plus a 4-bit
fine-delay code. An AXI4-Lite slave loads coefficients and tables. The block
is built for IHP SG13G2 at 135.168 MHz with eight SRAMs.

![Routed block](runs/routed.png)

The block is **not signed off**. The committed flow has been run to a
routed block without router markers (run P4, runs/runs.rst), on which
sign-off's timing still misses: setup by 0.903 ns and hold by 0.100 ns. The
whole sign-off run is open; a first part of it was run on that block. The
scan chains are stitched in the flow since commit 7b24ea8, after run P4.
CI (`make ci`) passed in a fresh clone at 576d86a: 7 steps passed, 0
failed.

## Status

Each figure names the run that made it; runs/ holds the records.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 135.168 MHz (7.3982 ns), slow corner with OCV | after the clock tree: setup +0.130 ns (flow estimate, not extracted) | `make cts THREADS=6` at f1498f7 (run P4, runs/runs.rst) |
| Placed timing within 5% of the period (WNS >= -0.37 ns) | +0.534 ns with a 0.5 ns repair margin: met | same |
| Hold at the fast corner | +0.049 ns after the clock tree (flow estimate) | same |
| About 32,000 cells | 35,314 without ABC buffers (40,115 with), FARROW_MULTS = 1, the nearest setting | `make cts` at f1498f7; runs/cells.rst |
| Utilization 52% (cells + macros over core less keep-out) | 51.9% at the floorplan, 53.4% placed, 57.2% after the tree | same; runs/floorplan.rst |
| Outline 1.3:1, 300 x 300 um keep-out NE | 1641.12 x 1262.52 um, keep-out blocked on every layer | runs/floorplan.rst |
| One channel update every four cycles | 4 cycles (FIGURE cycles_per_update) | `signoff run --only design,bench,coverage,mutants` at 306fa6d (runs/bench.rst) |
| Rail-to-edge latency at most 16 cycles | 14 cycles (10 for channel 2r) | same |
| Bench bit-exact against the reference model | 45,056 of 45,056 half-carriers equal | same, test=workload |
| Coverage 90% of lines and branches | lines 96.3%, branches 94.8% | same |
| Mutants 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20; both survivors shown to change no output | same |
| Scan: full scan, eight chains | eight chains (six clk_core of 965 to 966 flops, clk_rail 464, clk_cfg 107); flush test 8 of 8 on the placed netlist | runs/scan.rst (after run P4) |
| Setup and hold in both modes, three corners, extracted | sign-off: setup -0.903 ns (func, slow), hold -0.100 ns (func, slow) and -0.089 ns (fast); shift setup +27.36 ns | runs/signoff_first.rst, on run P4's routed block |
| Signals on Metal1 to Metal5 only | routed on Metal2 to Metal5, no overflow, no router marker | same, runs/backend.rst |
| Slew, capacitance and fanout | 7,083 pins over slew, behind one tie cell of 6,437 pins: not met | runs/signoff_first.rst |
| Clock slew at most 150 ps (typical) | 166 ps on 2 of 6,363 pins: not met | same |
| Antennas | not checked (checker did not end on that net) | runs/backend.rst |
| Static IR drop within 3% per rail | not yet run; placed estimate 1.1% VDD, 0.5% VSS | runs/floorplan.rst |
| DRC and LVS clean | LVS: one short of VSS with two edge pins (router: 10 such shorts); DRC not ended | same |
| ECO: no banned cell, at most 15% cells changed | 182 sg13g2_a221oi_1 in the frozen flow: projected 546 changes against 5,993 allowed | `make cts` at f1498f7 (run P4), scripts/banned_cells.tcl |

## Open

- Sign-off has not run whole. The checks that failed on run P4's routed
  block are listed in signoff/pending with their figures and causes
  (runs/signoff_first.rst). Gate-level simulation of the final netlist,
  equivalence, RTL match, crossings, antennas, power, IR drop and DRC have
  not run on a routed block.
- The flow needs, before the next routed run: repair_tie_fanout in the
  floorplan stage (one tie cell drives 6,437 pins), timing repair on
  extracted parasitics after detailed routing, pin shapes clear of the edge
  supply shapes, and the antenna check back in the routing stage.
- RTL freeze is not declared.
- The cell count is 35,314 without ABC buffers, 10% above the estimate of
  32,000, with FARROW_MULTS at its lowest setting (runs/cells.rst).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's front end (`signoff run signoff/jargeau_pwm.toml
--only lock,design,bench,coverage,mutants`), the unit tests, the four-state
reset check, the check that the bench's cases equal the model's, the flow
through global placement, the floorplan check and sign-off's early
constraint check on the placed database. It closes with a line
`ci: N passed, N failed`. In a fresh clone it took about 30 minutes.

Other targets:

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | one flow stage each, a checkpoint in build/jargeau_pwm/ |
| `make cts`, `route`, `final` | clock tree, routing, final database and GDS |
| `make cells` | synthesis at FARROW_MULTS = 1, 2 and 3 |
| `make early` | sign-off's constraint check on the netlist |
| `make signoff` | every sign-off check on the final database |
| `bash tests/unit/run_all.sh` | the unit tests of each RTL unit against its model |
| `bash tests/xprop/run_xprop.sh` | four-state reset check in Icarus |
| `python3 model/gen_cases.py --check` | the bench's cases equal the model's |

A stage is rebuilt when the content of its inputs changes. THREADS (default
4) is passed to every tool.

## Tools

The project needs the machine's sign-off command `signoff` (only its
SIGNOFF PASS counts as signed off), Yosys 0.69 with read_slang, OpenROAD
26Q2 with OpenSTA, Verilator 5.046, Icarus Verilog 13, KLayout 0.30, Python 3
with numpy, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` and the IHP SG13G2
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/ihp-sg13g2` (its
technology files are used where they lie).

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `jargeau_pwm` |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact Python reference model, filter and loop design scripts |
| constraints/ | SDC of both modes, agreed pin order |
| flow/ | one Yosys or OpenROAD script per stage |
| scripts/ | own checks: utilization, banned cells, floorplan, EM, picture |
| signoff/ | sign-off configuration and the specification's locked limits |
| doc/ | specification (plan.rst), interface, integration notes, review record |
| runs/ | run records, pictures, report excerpts |
| tests/ | cases written by the model, unit tests, four-state check |
