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

![Routed frozen block, release 1.2.1, runs P25 and P28 (one database)](runs/routed_p25.png)

Release 1.2.1 is release 1.2 with two faults of the RTL mended (commit
40a7b22; doc/design_review.rst, section 5): a coefficient page swap was
lost when a core reset began just after the swap was taken, and the
decimated rail register loaded at a phase that the rail clock set, so the
rail-to-edge latency ran from 11 to 46 cycles. SWAP_PENDING now holds
until the swap has finished, and a core reset before that point repeats
the swap (doc/interface.rst, section 4.5). Each rail value now loads at a
fixed point of the sub-frame, one cycle before the reciprocal's rail
register, so the latency is 11 and 15 cycles at every rail clock phase
(doc/plan.rst, sections 5.5.2 and 5.6.1). Each mend has a unit test that
fails before it (swap_reset: 8 of 22 checks fail on the old RTL; rail: 988
values off their load point).

The block was laid out again from that RTL by release 1.2's flow, with two
flow fixes that the new placement needed (runs/rtl_fix.rst): the clock
tree trim takes a group back by a trim buffer when another move removed
its first net (commit 127c68e), and the routing stage blocks each SRAM on
Metal2 to Metal4 outside its pin band, so that the global router no longer
plans a clock leaf across the coefficient SRAM (commit cf8a294). The ECO
ends with a limit repair on the routed ECO database (eco/10_eco_limits.tcl,
commit 55a8753). On the ECO stage's extraction it resizes each buffer that
drives a net within 10% of a slew or capacitance limit, routes those nets
again and extracts again, and its database is the ECO's result. In run
P26 it resized two sg13g2_buf_2 (8 SRAM loads each) to sg13g2_buf_8, and
the worst slew became 0.5195 ns against 0.5952 ns.

The bench's rail step test measures the rail-to-edge latency from the
write point of the decimated rail register, one cycle before the rail
register load (doc/plan.rst, section 5.5.2), to the edge register load:
15 cycles against at most 16 (runs/bench.rst, section 6). No row is
pending, so signoff/pending is removed.

Release 1.2.1 is signed off at both levels at commit a8a51c0, and later
commits change documents only. Its release run, P28, built both levels in
a fresh clone of 17945b5 with an empty build folder, was pulled to a8a51c0
(documents and runs/signoff.csv only, so no stage ran again), and ran the
steps of `make signoff THREADS=8 SIGNOFF_FLAGS=--release` with the frozen
sign-off beside the ECO stages (runs/rtl_fix.rst, section 8). It closed
with

    SIGNOFF PASS jargeau_pwm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff-frozen: 7 passed, 0 failed
    SIGNOFF PASS jargeau_pwm_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff-eco: 7 passed, 0 failed

The record check held both levels to runs/signoff.csv (17 of 17 and 18 of
18 figures). Run P28's final, ECO and limit repair databases are byte for
byte those of runs P25 and P26, and its views equal theirs but for the
dates in the SPEF and GDS. The ECO's clk_core skew, 0.305 ns, misses the
plan's goal of 0.30 ns, which is not a target of the specification.

## Status

The table gives the targets of the specification and the plan's clock
goals for release 1.2.1 and release 1.2. Slack is sign-off's, on extracted
parasitics with 5% derates and the specification's uncertainty, on the
kit's cell Liberty (0.1.4). Each ECO column is on the kit update's corners
and extraction rules. Release 1.2.1's frozen figures are run P25's
recording sign-off and stage reports, its ECO figures run P26's sign-off,
own checks and stage reports; run P28's sign-off reports give the same
figures at both levels but for the rail-to-edge figure (15 cycles) and
the RTL simulation's run time; release 1.2's are run P23's
sign-off and own checks, with the stage reports of the same run, and the
release run P24's verdicts. Release 1.1's figures are in the notes of
commit 96ffeb7. runs/runs.rst lists every run.

| Target | Release 1.2.1 frozen, P25 | Release 1.2.1 ECO, P26 | Release 1.2 frozen, P23 | Release 1.2 ECO, P23 |
|---|---|---|---|---|
| Outline 1.3:1 with a 300 x 300 um keep-out NE; die at most 2,072,000 um2 | 1641.12 x 1262.52 um, 2,071,947 um2; keep-out blocked on every layer | same outline, pins and pin order (frozen check, 4 of 4 items) | 1641.12 x 1262.52 um, 2,071,947 um2; keep-out blocked on every layer | same outline, pins and pin order (frozen check, 4 of 4 items) |
| Utilization 52% at the start (cells + macros over core less keep-out) | 52.4% at the floorplan with the spare cells; sign-off's figure over the whole core 54.96% | sign-off's figure over the whole core 55.40% | 52.11% at the floorplan, 53.01% with the spare cells; sign-off's figure over the whole core 54.59% | sign-off's figure over the whole core 55.08% |
| About 32,000 cells | 40,562 at synthesis by sign-off's count; 35,644 logic cells without ABC's buffers; 44,685 placed | 45,054 placed | 40,203 and 35,261 at synthesis (same netlist); 44,262 placed, 1,345 of them spare cells | 44,696 placed |
| Setup, func, slow / typical / fast (135.168 MHz) | +0.278 / +2.553 / +2.868 ns | +0.208 / +2.496 / +2.873 ns | +0.316 / +2.590 / +2.884 ns | +0.139 / +2.631 / +2.886 ns |
| Hold, func, slow / typical / fast | +0.266 / +0.155 / +0.092 ns | +0.285 / +0.168 / +0.080 ns | +0.187 / +0.110 / +0.073 ns | +0.247 / +0.157 / +0.084 ns |
| Scan shift 20 MHz, setup, slow / typical / fast | +25.75 / +27.32 / +28.26 ns | +26.53 / +27.85 / +28.58 ns | +24.93 / +26.89 / +28.03 ns | +26.16 / +27.60 / +28.45 ns |
| Scan shift, hold, slow / typical / fast | +0.266 / +0.155 / +0.092 ns | +0.246 / +0.155 / +0.080 ns | +0.187 / +0.110 / +0.073 ns | +0.247 / +0.157 / +0.084 ns |
| Slew, capacitance and fanout | every limit met (19 of 19 items) | every limit met (19 of 19 items, sign-off at bd6a480 on run P26's database); worst slew 0.5195 ns against 0.5952 ns | every limit met (19 of 19 items) | every limit met (19 of 19 items) |
| Clock slew at most 150 ps (typical) | 103.5 ps | 113.6 ps | 101.6 ps | 105.8 ps |
| Power (workload, typical corner) | 42.113 mW | 42.645 mW | 41.655 mW | 42.203 mW |
| Clock power, goal at most 11.9 mW for the frozen block | 11.733 mW | 12.026 mW | 11.614 mW (first build, run P20: 11.928 mW) | 11.901 mW (run P20: 12.219 mW) |
| clk_core register skew, plan's goal 0.30 ns (sign-off's clock_skew_ns) | 0.274 ns | **0.305 ns, missed by 0.005 ns** | 0.208 ns | 0.228 ns |
| Clock tree buffers | 1,373 (clk_core 1,232: 251 buf_8, 931 buf_4, 50 buf_2) | the frozen tree, not counted again | 1,364 (clk_core 1,226: 6 buf_16, 238 buf_8, 936 buf_4, 46 buf_2) | the frozen tree, not counted again |
| Port skew at port registers | 0.167 ns | 0.186 ns | 0.122 ns | 0.126 ns |
| Static IR drop within 3% per rail | 0.081% (0.98 mV) | 0.082% (0.98 mV) | 0.055% (0.65 mV) | 0.056% (0.67 mV) |
| DC electromigration within the kit's limits | 0.145 (VDD), 0.145 (VSS) of the limit | 0.162 (VDD), 0.145 (VSS) of the limit | 0.180 (VDD), 0.141 (VSS) of the limit | 0.155 (VDD), 0.136 (VSS) of the limit |
| DRC, LVS, antennas, router | DRC 0, LVS clean, no antenna violation, no router marker | DRC 0, LVS clean, no antenna violation, no router marker | DRC 0, LVS clean, no antenna violation, no router marker | DRC 0, LVS clean, no antenna violation, no router marker |
| One update every four cycles; rail-to-edge at most 16 cycles | 4; 15 cycles in the bench (run P28), 11 and 15 cycles by the schedule (rail unit test, every phase) | 4; 15 cycles (run P28) | 4; 14 cycles | 4; 14 cycles |
| Bench, gate-level simulation, coverage, mutants | 13 of 13, 16 of 16, 97.6% lines, 96.9% branches, 28 of 30 and 19 of 20 mutants | same RTL; gate-level simulation 16 of 16 | 13 of 13, 16 of 16, 97.7% lines, 97.0% branches, 29 of 30 and 19 of 20 mutants | same RTL; gate-level simulation 16 of 16 |
| Full scan, eight chains | 8 chains, 6,490 flops in chains, flush 8 of 8 on the final netlist | flush 8 of 8 on the ECO netlist | 8 chains, 6,425 flops (62 of them spare), flush 8 of 8 on the final netlist | flush 8 of 8 on the ECO netlist |
| ECO: no banned instance, at most 15% changed | projected 4,699 changes against 6,702 | 4,897 changes, 11.38% of the base by the stage's report (sign-off's share 10.95%); no banned instance (check_banned) | projected 4,702 changes against 6,639 | no banned instance; 4,972 changes, 11.66% (limit 6,395) |
| Sign-off verdict, own checks | run P28: SIGNOFF PASS with the release bars (30 passed), own checks 7 of 7 | run P28: SIGNOFF PASS with the release bars (31 passed), own checks 7 of 7 | run P24: SIGNOFF PASS with the release bars (30 passed), 7 of 7; run P23 (recording): SIGNOFF PASS (29 passed), 7 of 7 | run P24: SIGNOFF PASS with the release bars (31 passed), 7 of 7; run P23: SIGNOFF PASS (30 passed), 7 of 7 |

The spare cells of release 1.2 (spares stage report and run P23's reports):

| Figure | Release 1.2, P23 |
|---|---|
| Spare cells | 1,345: 53 grid groups and 4 channel groups of 13 gates and 4 sg13g2_tielo, a spare flop with a sg13g2_tiehi in 44 of the 57 groups, the Farrow cluster (192 cells, 18 flops) and the configuration cluster (96 cells) |
| Area | 17,755.7 um2 of cells |
| Utilization at the start | 52.11% without, 53.01% with the spare cells (floorplan check band passed) |
| Tree sinks | 62 spare flops: 60 on clk_core, 2 on clk_cfg; clk_core 5,852 register sinks |
| Clock power | +0.196 mW on the tree stage's estimate (trial T5); frozen block 11.614 mW (run P20: 11.928 mW, run P18: 11.645 mW); spare cells 0.362 mW, nearly all of it the spare flops' clock pins |
| Checks | floorplan and scan check (CI and final databases), check_spares on the final and ECO databases, chain flush through the spare flops |

## Open

- Two make commands in one build folder race on the stage hash files:
  `make signoff-frozen` started in the same second as `make eco` in run
  P28 stopped at once, since both wrote `1_synth.hash.new`
  (runs/rtl_fix.rst, section 8). Run one make command per folder at a
  time while it checks its hashes.
- Mutant 23 (`u_recip.rail_load` inverted) survives the locked bench on
  the new RTL; the rail unit test catches it (runs/bench.rst, section 5).
- The ECO's clk_core register skew is 0.305 ns (runs P25 and P26), 0.005 ns
  over the plan's goal of 0.30 ns; the frozen block has 0.274 ns. The ECO
  does not balance the clock tree again on the kit update's extraction,
  and the limit repair does not touch the tree.
- The limit repair (eco/10_eco_limits.tcl) resizes buffers only. A net
  within 10% of a limit whose driver is not a buffer is listed in
  `10_eco_limits_resized.rpt` and left for sign-off's electrical check.
  The lock-and-legalize steps and the router marker count are written in
  both ECO stages, and the stage routes the whole block again for two
  nets (1,601 s at 8 threads in run P26).
- The ECO's setup slack in release 1.2 was +0.139 ns, against +0.218 ns in release 1.2's
  first build (run P20) and +0.241 ns in run P18. The path runs from
  `u_noise_shaper.partial[0]` to `u_noise_shaper.ring[816]`; run P17's
  ECO was bound by the same launch register. The recovery step sized
  `clkbuf_3_7_0_clk_core_regs`, above the launch register and 470 others,
  from sg13g2_buf_8 to buf_2 in two rounds, so the path launches later;
  its capture branch was sized down too. The step holds 0.30 ns of setup
  on the frozen block's extraction only, not on the kit update's
  corners.
- SRAM clock pins on the final extraction lie up to 0.185 ns after
  clk_core's register mean at the slow corner (the half-band coefficient
  SRAM, run P23's final clock report), against 0.287 ns in run P20. The
  plan bounds them at 0.20 ns on the tree stage's estimate. Setup and
  hold at the SRAM pins are met in sign-off.
- The spare flops are not dont_touch: the tools refuse to connect or
  buffer their pins. OpenROAD set two of them PLACED without moving them
  in run P20; the final stage and the ECO set them back
  (flow/spare_status.tcl), and check_spares holds master, place,
  orientation, status, ties and clocks. The procedure mends the status
  after the routing and repair stages that change it, not within them,
  so a detailed placement between could move such a flop; check_spares
  would then fail.
- In flow/electrical.tcl, `electrical_nets` tests a pin's net only
  against "", not NULL. It reads pins that the slew and capacitance
  reports name, which have nets.
- The ECO's detailed router reroutes nets that the ECO did not touch: on
  run P18, 1,091 of 36,432 (222 of them clock nets), none with new
  guides, 1,090 in its first detailed route. The stage counts them in
  `10_eco_rerouted.rpt`; it does not hold their wires ("Repair stage
  parasitics and the ECO's reroute, R1-R2", section 6). The limit repair
  stage checks slew and capacitance on the extraction after that route,
  and again after its own route (run P26: second round empty).
- Run P15's first repair stage stopped with a segmentation fault in
  OpenROAD's global router (`grt::GlobalRouter::endIncremental`) right
  after its first detailed route. The same stage, rerun unchanged on the
  same inputs, passed, and run P15R's passed at its first run
  (runs/release.rst, section 8). The cause is in the tool and was not
  found.
- Three mutants survive the locked bench (numbers 23, 25 and 92,
  runs/bench.rst), within the specification's bar.
- Still listed from earlier runs: the rail filter delays 176 us; two bench
  runs lock the rail clock to the core clock; the cell count is 10% above
  the estimate of 32,000 (runs/cells.rst).
- In flow/6_cts.tcl the leaf move and leaf split walks still repeat the
  sizing walk, the line that places an instance centred on a point stands
  three times and the Liberty buffer test four times.
- A release leaves out the kit's extra DRC rules, which sign-off leaves
  out of a release of over 10,000 cells. Run P23's recording sign-off ran
  them at both levels (862 KLayout rules) and passed. The metal density
  rules were not run. The block has no metal fill, which is left to the
  chip.
- The metal-only clip status register is release 1.3's job, not in this
  build (section "Release 1.3 CLIP change, not in this build").

## Release 1.3 CLIP change, not in this build

Release 1.3 is to add the CLIP status register (doc/plan.rst, section 11;
doc/interface.rst, section 4.6) by a metal-only change on release 1.2's
kit-update ECO database, signed off as a third level, `jargeau_pwm_meco`.
The RTL change of release 1.2.1 lays the block out again, so release
1.2's base layers are no longer the block's, and the change is not part
of `make signoff` or CI. Its files stay in the tree and run at commit
96ffeb7, on release 1.2's database: eco/patches/, eco/11_meco.tcl,
eco/meco_*.tcl, eco/meco_*.py, eco/meco_*.mk, eco/views_meco.mk,
eco/clip_change_*, eco/map_change.tcl, eco/name_flags.py,
eco/check_change_list.py, eco/check_splices.py, eco/release_1_2.sha256,
scripts/check_meco_spares.tcl, scripts/tap_slack.tcl, scripts/tap_cost.py,
tests/clip/, design_meco.json and signoff/jargeau_pwm_meco.toml. The RTL
patch still applies to the RTL of 40a7b22 (`patch -p1 --dry-run`, with
line offsets), but the change list is bound to release 1.2's netlist and
spare places.

At 96ffeb7 the change was specified, patched into copies of the RTL,
model and bench (run M2: bench 11 of 11, mutants 29 of 30 and 19 of 20),
mapped and bound to 147 spares (run M5's change list: 10 splices, 138 new
nets, 40,201 um), and proved equal to the patched RTL by sign-off's
equivalence check (6 of 6 items). Trial M5 routed it with the router's
incremental mode and passed 29 checks of the level's sign-off; the
antenna check failed on 8 long new nets (ratio up to 599 against 200),
and about 100 untouched nets were rerouted against the goal of 0. Runs M1
to M5 are in runs/runs.rst and runs/meco.rst.

## Release 1.2

Release 1.2 is commit 16a1005. It adds 1,345 spare cells for metal-only
changes to the frozen block (doc/plan.rst, section 10) and is built on the
clock balance step of commit ff6e959, with a clock power recovery step in
the repair stage (commit b44af22). A fresh clone of 16a1005 with an empty
build folder ran one command (run P24, 23:00:41 to 01:18:32 UTC, 8,271 s at 8 threads):

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

which built both levels and closed with these lines:

    SIGNOFF PASS jargeau_pwm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jargeau_pwm_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff: 14 passed, 0 failed

Every own check of both levels passed, and the record check held both
levels to 16a1005's runs/signoff.csv (17 of 17 and 18 of 18 items). Run
P24's final and ECO databases and netlists are byte for byte run P23's,
and every figure of its two sign-off reports equals run P23's but the
RTL simulation's run time, so the status table below stands for run P24.

Run P23 (`make signoff THREADS=8 SIGNOFF_FLAGS=--record` at 61ab554, on
the checkpoints of stages 1 to 8 of the same flow files) recorded
runs/signoff.csv, which commit 16a1005 carries. Both of its levels passed
sign-off and every own check passed:

    SIGNOFF PASS jargeau_pwm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jargeau_pwm_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: 14 passed, 0 failed

Release 1.2 meets every target of the specification and the plan's clock
goals: clk_core skew 0.208 ns frozen and 0.228 ns after the ECO (goal
0.30 ns), and the frozen block's clock power 11.614 mW (goal 11.9 mW).
signoff/pending is empty. The RTL is frozen from commit 77e5e56.

A first build of release 1.2, commit 50fab2b (runs P20 to P22), passed
sign-off at both levels with the release bars but drew 11.928 mW of clock
power. Its repair stage's balance step sizes 43 tree buffers up (run
P23's report of the same step, on a routed database with run P20's input
hashes). The recovery step sizes buffers above registers that are not
the latest ones down by one step, which saved 0.314 mW and narrowed the
skew (runs/spares.rst, section 9). It moves clk_core's registers 0.07 ns later on average, and
the ECO's setup slack fell from +0.218 ns to +0.139 ns, on a noise
shaper path of the kind that also bound run P17's ECO
(`u_noise_shaper.partial[0]` to `u_noise_shaper.ring[816]`), whose
launch clock is now later.

Release 1.1 is commit b9ee729 (run P16, section "Release 1.1"), and
release 1.0 is commit 7b79ed6 (run P13, section "Release 1.0").

Release 1.2 adds to the flow of commit ff6e959:

- The spares stage (flow/4_spares.tcl) between the power grid and global
  placement, the specification's section 10, the review rows of the spare
  cells (doc/design_review.rst, section 3), the floorplan check's spare
  items and `scripts/check_spares.tcl` (runs/spares.rst).
- The tree stage's trim takes out a single-load buffer above a branch of
  late clock gates only (commits 958938d and 0706979). Run P19's twelve
  Farrow window hold gates, which set its skew at 0.345 ns, end 0.010 to
  0.057 ns late on the tree stage's estimate (trial T6).
- The repair stage repairs electrical limits in one pass, with the
  estimator started after the balance step (commit b594d92): setup
  +0.352 ns against +0.068 ns with the two passes (trial T7).
- The routing stage buffers the ports ahead of global routing; the repair
  stage reads the extraction only for nets whose pins it was extracted
  with (STA-1651 0 in run P20), estimates the rest from placement, and
  shares its antenna rounds with the ECO (flow/antenna.tcl); the ECO
  reports the nets that it rerouted without touching them (runs R1 and
  R2, "Repair stage parasitics and the ECO's reroute, R1-R2").
- `make crossings` counts only drivers with loads among those without
  wire, since the spare cells' outputs have no net (commit 9edd52c).
- The final stage and the ECO set spare flops that OpenROAD left PLACED
  back to FIRM (commit 9edd52c); the procedure stops on a spares manifest
  line that it cannot parse (commit 61ab554).
- The repair stage's clock power recovery (commit b44af22): after the
  balance step, tree buffers above clk_core registers that lie 0.02 ns or
  more before the latest one are sized down one step at a time, as long
  as no register passes that ceiling, no clock pin exceeds 0.17 ns of
  slew and paths from the moved registers keep 0.30 ns of setup slack. In
  run P23 it kept 122 moves (79 sg13g2_buf_8 to buf_4, 40 buf_4 to buf_2,
  3 buf_16 to buf_8) and took the stage's skew from 0.242 ns to
  0.154 ns; clock power fell from 11.928 mW (run P20) to 11.614 mW.

runs/spares.rst, sections 6 to 9, holds runs P19 to P24 and the trials.
CI (`.ci/run` in a fresh clone of 16a1005, empty HOME) passed 7 of 7 in
587 s.
doc/integration.rst describes release 1.2.

## Release 1.1

Release 1.1 is commit b9ee729. It changes the clock tree and the frozen
block's sign-off Liberty, and mends the ECO's antenna repair:

- The sign-off configuration of the frozen block names the kit's cell
  Liberty (revision 0.1.4), which every flow stage and the ECO read
  (commit d3e53e3).
- The clock tree stage (commit 6b2b577) builds with sg13g2_buf_4 as the
  builder's root buffer, macro clusters of 60 um, leaf buffers moved to
  their sinks, one leaf per net that drives both buffers and registers,
  leaf and trunk drivers sized to their load, SRAM and gate pins moved up
  a level where late, and a clock wire resistance of 0.8 ohm/um in the
  estimate. Six tree-stage trials chose it (runs/clock_tree.rst, section
  11). The repair stage sizes a slow clock pin's driver before it adds a
  buffer.
- The loop that reads slew and capacitance violators is one proc,
  `electrical_nets` in flow/electrical.tcl, which the repair stage and the
  ECO source, working to the repair margins (10%). The repair stage's two
  repeated reads of the flow mode's constraints are gone.
- The ECO stage repeats its antenna rounds until no net is left, at most
  three (commit ded2925). Run P15's ECO at 091436d kept one net after its
  one round (net10754 on Metal2, ratio 390.23 against 200), and sign-off's
  antenna check failed it.
- scripts/clock_power.tcl estimates the clock group's power from a
  workload activity file.

runs/signoff.csv holds the frozen block's figures of run P14 (commit
6b2b577, whose flow differs from 091436d's only in the text of a report
step) and the ECO's figures of run P15. Run P15 (`make signoff THREADS=8
SIGNOFF_FLAGS=--record` at 091436d, then `make signoff-eco THREADS=8
SIGNOFF_FLAGS=--record` at ded2925) built a final database byte for byte
equal to run P15R's, and its final stage's clock report equals run P14's
to the last digit. The record checks of runs P15R and P16 passed at both
levels (17 of 17 items, 18 of 18 items at the ECO). runs/routed_p15.png is
the final database of runs P15, P15R and P16 (runs/release.rst, sections 8
and 9).

The hand-off views of both levels (GDS, netlist, LEF, Liberty and SPEF at
three corners, plain SDC of each mode) are in build/jargeau_pwm/views and
build/jargeau_pwm/eco/views, and doc/integration.rst describes them for
release 1.1.

## After release 1.1

The repair stage gained a clock balance step after the release
(flow/clock_balance.tcl, commits 12fd6b6, 796fd91 and 5cd6b44). On the
routed database's extraction at the slow corner, it sizes a clk_core tree
buffer with only registers and tree buffers below it one step up when its
registers lie more than 0.06 ns after the mean on average, and one step
down when they lie more than 0.06 ns before it. A move is undone when its
registers end further from the mean or a clock pin below it exceeds the
stage's clock slew limit of 0.17 ns (runs/clock_tree.rst, sections 11.3
and 11.4).
Stages 1 to 7 are those of release 1.1.

Run P17 (`make signoff THREADS=8 SIGNOFF_FLAGS=--record` at e2477ce, on
run P16's checkpoints of stages 1 to 7) passed both levels:

    SIGNOFF PASS jargeau_pwm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jargeau_pwm_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: 12 passed, 0 failed

| Figure | Frozen, P16 (release 1.1) | Frozen, P17 | ECO, P16 (release 1.1) | ECO, P17 |
|---|---|---|---|---|
| clk_core register skew, goal 0.30 ns | 0.409 ns | 0.211 ns | 0.433 ns | 0.222 ns |
| Clock power, goal at most 11.9 mW | 11.543 mW | 11.645 mW | 11.824 mW | 11.924 mW |
| Power | 41.254 mW | 41.357 mW | 41.793 mW | 41.894 mW |
| Setup, func, slow / typical / fast | +0.289 / +2.614 / +2.891 ns | +0.289 / +2.617 / +2.892 ns | +0.288 / +2.552 / +2.897 ns | +0.241 / +2.552 / +2.896 ns |
| Hold, func, slow / typical / fast | +0.285 / +0.162 / +0.091 ns | +0.272 / +0.157 / +0.090 ns | +0.289 / +0.169 / +0.089 ns | +0.294 / +0.165 / +0.089 ns |
| Clock slew (typical) | 98.3 ps | 99.4 ps | 106.6 ps | 106.9 ps |
| Port skew | 0.269 ns | 0.134 ns | 0.293 ns | 0.141 ns |
| IR drop | 0.069% | 0.069% | 0.070% | 0.070% |
| Tree buffers (clk_core buf_4 / buf_8 / buf_16) | 1,345 (912 / 292 / 2) | 1,345 (883 / 308 / 15) | the frozen tree | the frozen tree |
| ECO changes | | | 5,196 (12.40%) | 5,201 (12.41%) |

SRAM clock pins lie within 0.144 ns of the register mean, and clk_cfg and
clk_rail reach the crossing registers 0.029 ns and 0.004 ns after clk_core
at the slow corner. A recording sign-off runs the kit's extra DRC rules,
which passed at both levels. Commit ff6e959 records run P17's figures in
runs/signoff.csv and takes the skew row out of signoff/pending. CI
(`.ci/run` in a fresh clone of ff6e959, empty HOME) passed 7 of 7 in
605 s.

Run P18 is a fresh clone of ff6e959 with an empty build folder and one
command, `make signoff THREADS=8 SIGNOFF_FLAGS=--release`, from 04:02:12
to 06:04:20 UTC (7,328 s). It closed with:

    SIGNOFF PASS jargeau_pwm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jargeau_pwm_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff: 12 passed, 0 failed

The record checks passed at both levels (17 of 17 and 18 of 18 items),
with no target open in signoff/pending. Its final and ECO databases are
byte for byte run P17's, so the table above stands for run P18
(runs/clock_tree.rst, section 11.5). runs/routed_p17.png is that final
database. The integration notes describe release 1.1, not this tree.

For release 1.2 the routing stage buffers the ports ahead of global
routing, and the repair stage no longer does. The repair stage reads the
extraction only for nets whose pins it was extracted with, estimates the
rest from placement, and reports OpenSTA's STA-1651 count. The repair
stage and the ECO share their antenna rounds (flow/antenna.tcl), and the
ECO reports the nets that it rerouted without touching them
(`10_eco_rerouted.rpt`). Runs R1 and R2 tried these changes on run P18's
databases ("Repair stage parasitics and the ECO's reroute, R1-R2").

## Release 1.0

Release 1.0 is commit 7b79ed6. No tag names it in the repository. From a
fresh clone of that commit with an empty build folder, run P13 ran

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

which rebuilt both levels and closed with these lines (runs/release.rst):

    SIGNOFF PASS jargeau_pwm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jargeau_pwm_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff: 12 passed, 0 failed

Its frozen block was signed off on the flow platform's copy of the cell
Liberty (revision 0.1.3), while the flow and the ECO read the kit's
(revision 0.1.4). Run B10 signed off run P13's frozen database with the
kit's Liberty (commit d3e53e3; runs/release.rst, section 7). Every design
check passed, and the verdict was `SIGNOFF FAIL jargeau_pwm: 29 passed;
failed: record`, since the record then held run P13's setup of +0.560 ns
on revision 0.1.3. On revision 0.1.4 release 1.0's frozen block has setup
+0.295 ns and hold +0.072 ns, 44.854 mW of which 15.105 mW clock, clk_core
skew 0.751 ns and clock slew 87.9 ps (run B10). The ECO of release 1.0
left a worst slew of 0.5875 ns at A_DIN[23] of a dead-time table SRAM,
7.7 ps inside its limit; release 1.1's ECO repairs to the 10% margin.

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
| `make eco` | the ECO stage on the frozen final database (eco/10_eco.tcl), then the limit repair on its routed database (eco/10_eco_limits.tcl), whose database `eco/10_eco_limits.odb` is the ECO's result |
| `make eco-changes`, `eco-banned-check`, `eco-views` | the ECO's change list against the frozen netlist, its banned-instance check, its hand-off views |
| `make signoff` | both levels: the frozen block and its views, the ECO and its views, then every sign-off check and the own checks of each level (`SIGNOFF_FLAGS=--record` records the figures) |
| `make signoff-frozen`, `make signoff-eco` | the same for one level |
| `make cells` | synthesis at FARROW_MULTS = 1, 2 and 3 |
| `make early` | sign-off's constraint check on the netlist |
| `make crossings` | worst paths between clk_cfg and clk_core of the frozen block and the ECO, one OpenROAD session a corner and mode (integration notes, section 3.2) |
| `make spare-sizing` | the sizing case of the spare cells (spares/clip_flags.sv, spares/clip_decode.sv) mapped alone, cells by type |
| `bash tests/unit/run_all.sh` | the unit tests of each RTL unit against its model |
| `bash tests/xprop/run_xprop.sh` | four-state reset check in Icarus |
| `python3 model/gen_cases.py --check` | the bench's cases equal the model's |

The own checks of the frozen block are the chain flush test on the final
netlist, the DC electromigration check of sign-off's supply currents, the
four-state reset check, the floorplan and scan check on the final database
and the banned-cell projection. The ECO adds its change count against 15%
and its banned-instance check. Both levels add `scripts/check_spares.tcl`, which holds
every spare cell to the spares stage's manifest. A stage is rebuilt when the content of its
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
| scripts/ | own checks: utilization, banned cells, floorplan, EM, plain SDC, pin order, banned instances, ECO changes, nets the ECO rerouted; kit update; power sources; congestion map; picture |
| signoff/ | sign-off configurations of the frozen block and the ECO, and the specification's locked limits |
| doc/ | specification (plan.rst), interface, integration notes, review record |
| runs/ | run records, pictures, report excerpts |
| tests/ | cases written by the model, unit tests, four-state check |
