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

![Routed frozen block, run P13](runs/routed.png)

Release 1.0 is commit 7b79ed6. Both levels are **signed off**
on run P13, one `make signoff THREADS=8 SIGNOFF_FLAGS=--release` in a fresh
clone of that commit with an empty build folder. The frozen block gave
`SIGNOFF PASS jargeau_pwm` (30 checks passed) and the late kit update's
ECO gave `SIGNOFF PASS jargeau_pwm_eco` (31 checks passed), both with the
release bars, and every own check of both levels passed (`signoff: 12
passed, 0 failed`). The RTL is frozen from commit 77e5e56.

Release 1.1 (a leaner clock tree, and the frozen block signed off on the
kit's cell Liberty) is **not made**. Its flow is commit 6b2b577. Its first
routed run, P14, signed off the frozen block (SIGNOFF PASS, clock power
11.54 mW) but misses the skew goal (0.409 ns); the ECO and the release run
are still to come (section Release 1.1).

## Status

The table gives the targets of the specification against run P13 at
commit 7b79ed6 (runs/release.rst). Run P13 reproduced every figure that
run P11 recorded in runs/signoff.csv (runs/closure.rst, section 13, and
runs/eco.rst, section 10). Slack is sign-off's, on extracted parasitics
with 5% derates and the specification's uncertainty. The ECO column is on
the kit update's corners and extraction rules. runs/runs.rst lists every
run.

| Target (specification) | Frozen block, run P13 (7b79ed6) | ECO, run P13 (7b79ed6) |
|---|---|---|
| Outline 1.3:1 with a 300 x 300 um keep-out NE; die at most 2,072,000 um2 | 1641.12 x 1262.52 um, 2,071,947 um2; keep-out blocked on every layer | same outline, pins and pin order (sign-off's frozen check, 4 of 4) |
| Utilization 52% at the start (cells + macros over core less keep-out) | 52.1% at the floorplan, 57.13% routed; sign-off's figure over the whole core 54.65% | 57.59% routed; sign-off's figure 55.09% |
| About 32,000 cells | 40,203 cells at synthesis by sign-off's count (synth_cells, FARROW_MULTS = 1); the project's count of 35,263 leaves out ABC's 4,940 buffers (build/jargeau_pwm/1_synth.cells); 43,369 placed cells without fill | 43,747 placed cells without fill |
| Setup at the slow corner, func (135.168 MHz) | +0.560 ns | +0.272 ns |
| Setup, typical and fast corners, func | +2.692 ns, +2.868 ns | +2.551 ns, +2.860 ns |
| Hold at the slow, typical and fast corners, func | +0.260 ns, +0.165 ns, +0.103 ns | +0.265 ns, +0.153 ns, +0.088 ns |
| Scan shift 20 MHz, setup, slow / typical / fast | +24.84 ns, +26.88 ns, +28.05 ns | +25.94 ns, +27.50 ns, +28.39 ns |
| Scan shift, hold, slow / typical / fast | +0.260 ns, +0.165 ns, +0.103 ns | +0.265 ns, +0.153 ns, +0.088 ns |
| Slew, capacitance and fanout | every limit met (19 of 19 items) | every limit met (19 of 19 items); worst slew 0.5875 ns against 0.5952 ns at A_DIN[23] of a dead-time table |
| Clock slew at most 150 ps (typical) | 87.5 ps | 86.4 ps |
| Power (workload, typical corner) | 44.37 mW, of which clock 14.86 mW | 45.39 mW, of which clock 15.39 mW |
| Static IR drop within 3% per rail | 0.079% (0.95 mV), fed at the chip's strap crossings | 0.082% (0.98 mV) |
| DC electromigration within the kit's limits | worst 0.229 (VDD) and 0.141 (VSS) of the limit, Metal1 rails | worst 0.243 (VDD) and 0.144 (VSS) of the limit |
| DRC and LVS clean | DRC 0 markers, LVS clean | DRC 0 markers, LVS clean |
| Signals on Metal1 to Metal5 only, antennas | Metal2 to Metal5, no router marker, no antenna violation | no router marker, no antenna violation |
| One channel update every four cycles; rail-to-edge at most 16 cycles | 4 cycles; 14 cycles | 4 cycles; 14 cycles |
| Bench on RTL and netlists | 13 of 13 bench items, gatesim 16 of 16 | 13 of 13 bench items, gatesim 16 of 16 |
| Coverage 90% of lines and branches | lines 97.7%, branches 97.0% | same RTL |
| Mutants 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 (survivors listed in runs/bench.rst) | same RTL |
| Equivalence and RTL match | equiv and rtl pass | equiv and rtl pass |
| Full scan, eight chains | 8 chains, 6,363 flops; flush test 8 of 8 on the final netlist | 8 chains, 6,363 flops; flush test 8 of 8 on the ECO netlist |
| ECO: no banned instance, at most 15% changed | frozen block holds 885 sg13g2_dlygate4sd3_1, 3,713 sg13g2_buf_1, 171 sg13g2_a221oi_1; projected 5,111 changes against 6,505 | no banned instance; 549 added, 171 removed, 4,599 resized: 5,319 changes, 12.64% of 42,081 (limit 6,312) |
| Sign-off verdict | SIGNOFF PASS with the release bars (30 passed), own checks 6 of 6 | SIGNOFF PASS with the release bars (31 passed), own checks 6 of 6 |

Run P13 took 7,571 s at 8 threads. Its stage times were 25 s synthesis,
4 s floorplan, scan replacement and power grid, 187 s placement, 261 s
clock tree, 1,642 s routing, 1,798 s repair (two antenna rounds), 71 s
final stage and 1,601 s ECO. Sign-off took 726 s for the frozen block and
781 s for the ECO. A release leaves out the kit's extra DRC rules, which
ran without a marker on run P13's GDS files in a separate `--only drc`
run. CI (`.ci/run`, which calls `make ci`) in a fresh
clone of commit 7b79ed6 with an empty HOME passed 7 of 7 steps in 8
minutes, beside run P13.

## Open

- The plan's clock skew goal of 0.30 ns for clk_core's registers is
  missed: 0.751 ns at the slow corner on run P13, as on run P11 (0.673 ns
  on run P10), and sign-off's skew figure is 0.782 ns on the ECO. The
  cause is mostly leaf buffers placed far from their registers across an
  SRAM bank and the repair stage's clock slew buffers
  (runs/clock_tree.rst, section 10, which also gives the proposal for the
  next full run). Sign-off's clock checks pass.
- Release 1.0's frozen block was signed off on the platform copy of the
  cell Liberty (0.1.3). Commit d3e53e3 moved its sign-off to the kit's
  0.1.4, where release 1.0 reads +0.295 ns of setup (run B10); the
  record in runs/signoff.csv still holds the 0.1.3 figures until the next
  recorded run.
- Two mutants survive (numbers 25 and 92, runs/bench.rst), within the
  specification's bar.
- Still listed from earlier runs: the rail filter delays 176 us; two bench
  runs lock the rail clock to the core clock; the cell count is 10% above
  the estimate of 32,000 (runs/cells.rst).
- The ECO's worst slew is 0.5875 ns at A_DIN[23] of a dead-time table
  SRAM, 7.7 ps inside the limit of 0.5952 ns (run P13, runs/release.rst).
  The south-edge SRAM inputs have little slew margin left.
- The violator-reading loop and the repeated constraint reads are mended
  at commit 6b2b577 for release 1.1; release 1.0 (7b79ed6) keeps them.
- The release run left out the kit's extra DRC rules, which sign-off
  leaves out of a release of over 10,000 cells. A separate `--only drc`
  run on run P13's two GDS files ran the main and extra rules (862) and
  found no marker (runs/release.rst, section 6). The metal density rules
  were not run. The block has no metal fill, which is left to the chip.

## Release 1.0

Release 1.0 is commit 7b79ed6. No tag names it in the repository. From a
fresh clone of that commit with an empty build folder, run P13 ran

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

which rebuilt both levels and closed with these lines (runs/release.rst):

    SIGNOFF PASS jargeau_pwm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jargeau_pwm_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff: 12 passed, 0 failed

signoff/pending was empty. The hand-off views of both levels are built by
`make views` and `make eco-views` and listed in doc/integration.rst,
section 7. The commits after it up to 08c4bc0 change only the records
and documents.

Release 1.0 on the kit's cell Liberty. The frozen block was signed off on
the flow platform's copy of the cell Liberty (revision 0.1.3), while the
flow and the ECO read the kit's (revision 0.1.4). Run B10 signed off run
P13's frozen database with `signoff/jargeau_pwm.toml` naming the kit's
Liberty (commit d3e53e3; runs/release.rst, section 7). Every design check
passed. The verdict was `SIGNOFF FAIL jargeau_pwm: 29 passed; failed:
record`, since the record holds run P13's setup of +0.560 ns on revision
0.1.3 and run B10 read +0.295 ns. On revision 0.1.4 release 1.0's frozen
block has setup +0.295 ns and hold +0.072 ns (slow and fast corner,
functional mode), 44.854 mW of which 15.105 mW clock, clk_core skew
0.751 ns and clock slew 87.9 ps (run B10).

## Release 1.1

Release 1.1 is not made. What has landed (commit 6b2b577):

- The clock tree stage builds with sg13g2_buf_4 as the builder's root
  buffer, macro clusters of 60 um, leaf buffers moved to their sinks, one
  leaf per net that drives both buffers and registers, leaf and trunk
  drivers sized to their load, SRAM and gate pins moved up a level where
  late, and a clock wire resistance of 0.8 ohm/um in the estimate. Six
  tree-stage trials chose it (runs/clock_tree.rst, section 11): 1,345 tree
  buffers (997 sg13g2_buf_4, 348 sg13g2_buf_8) against release 1.0's
  1,375, skew 0.261 ns and clock 11.55 mW on the tree stage's estimates.
- The repair stage sizes a slow clock pin's driver up in place before it
  adds a buffer, and reports each pin's slew and arrival before and after.
- The loop that reads slew and capacitance violators is one proc,
  `electrical_nets` in flow/electrical.tcl, which the repair stage and the
  ECO source. It lists every net with a pin within the repair margins
  (10%) of its limit, so the ECO's resizing works to the flow's margin.
  It was seen to list 4 nets on run P13's frozen database and 9 on its
  ECO at 10%, and none at 0%, which is what the old loop found. The repair
  stage's two repeated reads of the flow mode's constraints are gone.
- scripts/clock_power.tcl estimates the clock group's power on a workload
  activity file; on run P13's final database it gave 15.144 mW against
  sign-off's 15.105 mW.

Run P14 is `make signoff-frozen THREADS=8 SIGNOFF_FLAGS=--record` at
commit 6b2b577 in a build folder that started empty. Its final stage's
clock report on extraction, at the slow corner: clk_core skew 0.409 ns
(release 1.0: 0.751 ns), goal 0.30 ns **still missed**; every SRAM clock
pin within 0.140 ns of the register mean (bound 0.20 ns); clk_cfg 0.028 ns
after clk_core at the crossing registers. The repair stage sized 3 clock
drivers up and added no clock slew buffer. scripts/clock_power.tcl on its
typical SPEF, with run P13's workload activity, gave 11.58 mW of clock
(goal at most 11.9 mW) and 41.18 mW in all. The final stage read setup
+0.289 ns and hold +0.091 ns.

Run P14's sign-off of the frozen block on the kit's Liberty closed with
`SIGNOFF PASS jargeau_pwm: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record` (record is not judged in a run that records), and
its own checks with `signoff-frozen: 6 passed, 0 failed`. Sign-off's
figures, against release 1.0 on the same Liberty (run B10): clock power
11.543 mW against 15.105 mW (-23.6%; 22.3% below release 1.0's 14.86 mW
on 0.1.3), power 41.254 mW against 44.854 mW, clk_core skew 0.409 ns
against 0.751 ns, clock slew 98.3 ps against 87.9 ps (limit 150 ps), setup
+0.289 ns against +0.295 ns (6 ps worse, not yet examined), hold
+0.091 ns against +0.072 ns, port skew 0.269 ns against 0.438 ns, IR drop
0.069% against 0.081%. runs/signoff.csv holds run P14's frozen figures;
the ECO's rows are still run P13's. Run P14's layout is
runs/routed_p14.png and its excerpts are in runs/clock_tree.rst, section
11.1. Commit f6ec43d rewrote the repair stage's clock slew step without a
change of behaviour (its report byte-identical on run P13's database), so
the next run rebuilds from the repair stage.

Open for release 1.1: the ECO on the new frozen database, the skew goal of 0.30 ns (0.409 ns on P14's extraction), the
fresh-clone release run, the records of both levels in runs/signoff.csv,
and the integration notes' move to release 1.1.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's front end (`signoff run signoff/jargeau_pwm.toml
--only lock,design,bench,coverage,mutants`), the unit tests, the four-state
reset check, the check that the bench's cases equal the model's, the flow
through global placement, the floorplan check and sign-off's early
constraint check on the placed database. It closes with a line
`ci: N passed, N failed`.

Other targets:

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | one flow stage each, a checkpoint in build/jargeau_pwm/ |
| `make cts`, `route`, `repair`, `final` | clock tree, routing, repair on extracted parasitics, final database and GDS |
| `make views` | hand-off views of the frozen block in build/jargeau_pwm/views: GDS, netlist, LEF abstract, Liberty and SPEF at three corners, a plain SDC per mode |
| `make kit-update` | the late kit update's files from the installed kit: banned cells, Liberty copies, scaled wire RC and extraction rules |
| `make eco` | the ECO stage on the frozen final database (eco/10_eco.tcl) |
| `make eco-changes`, `eco-banned-check`, `eco-views` | the ECO's change list against the frozen netlist, its banned-instance check, its hand-off views |
| `make signoff` | both levels: the frozen block and its views, the ECO and its views, then every sign-off check and the own checks of each level (`SIGNOFF_FLAGS=--record` records the figures) |
| `make signoff-frozen`, `make signoff-eco` | the same for one level |
| `make cells` | synthesis at FARROW_MULTS = 1, 2 and 3 |
| `make early` | sign-off's constraint check on the netlist |
| `bash tests/unit/run_all.sh` | the unit tests of each RTL unit against its model |
| `bash tests/xprop/run_xprop.sh` | four-state reset check in Icarus |
| `python3 model/gen_cases.py --check` | the bench's cases equal the model's |

The own checks of the frozen block are the chain flush test on the final
netlist, the DC electromigration check of sign-off's supply currents, the
four-state reset check, the floorplan and scan check on the final database
and the banned-cell projection. The ECO adds its change count against 15%
and its banned-instance check. A stage is rebuilt when the content of its
inputs changes. THREADS (default 4) is passed to every tool.

## Tools

The project needs the machine's sign-off command `signoff` (only its
SIGNOFF PASS counts as signed off), Yosys 0.69 with read_slang, OpenROAD
26Q2 with OpenSTA, Verilator 5.046, Icarus Verilog 13, KLayout 0.30, Python 3
with numpy, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` and the IHP SG13G2
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/ihp-sg13g2` (its
technology files are used where they lie; `FLOW_HOME` must be set).

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `jargeau_pwm` |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact Python reference model, filter and loop design scripts |
| constraints/ | SDC of both modes, agreed pin order |
| flow/ | one Yosys or OpenROAD script per stage, the fitted wire RC |
| eco/ | the late kit update's ECO stage and the make fragments of the kit update, the ECO and the views |
| scripts/ | own checks: utilization, banned cells, floorplan, EM, plain SDC, pin order, banned instances, ECO changes; kit update; power sources; congestion map; picture |
| signoff/ | sign-off configurations of the frozen block and the ECO, and the specification's locked limits |
| doc/ | specification (plan.rst), interface, integration notes, review record |
| runs/ | run records, pictures, report excerpts |
| tests/ | cases written by the model, unit tests, four-state check |
