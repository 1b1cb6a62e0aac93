.. ===========================================================================
.. design_review.rst -- faults found in the plan and their coverage
.. ===========================================================================

==================
Plan review record
==================

The plan was reviewed before design work by reviewers with no part in it,
who had only the requirements and the plan. They worked cases by reading and
arithmetic. A second review added cases S1 to S5. Each finding below has its
fix in the specification (doc/plan.rst) and names the test or run that
covers it. Bench runs are named as in design.json (``test=NAME``). Every
test, script and run named below exists. Each named bench test passed in
run P13's sign-off at commit 7b79ed6 (bench check, 13 of 13 items). The
model scripts and the other runs named were not rerun for run P13.

1. Findings
===========

The findings of the first review are listed below.

===== ======== =============================================== ============================================== =====================================================
Case  Severity Failing case                                    Fix                                            Covered by
===== ======== =============================================== ============================================== =====================================================
R1    serious  The gain multiply re-rounds each duty and its   Third-order error feedback of the rounding     model/analysis.py (in-band SNR at 90% and 110% rail,
               white error limits in-band SNR near 79 dB.      remainder per channel in jp_correct; first     with and without feedback); bench test=workload
                                                               order left tones in band near the nominal
                                                               rail (88.6 dB) and second order 132.5 dB.
                                                                                                              (rails 14/32 and 18/32, bit-exact)
R2    serious  Coefficient writes during a pending swap land   One active-page register in clk_core; swap     bench test=axi_order (two swap requests 1 us
               in the page about to go active; page state in   pending bit; writes to the active page and     apart, write after a swap request, write to the
               two domains disagrees after one reset.          coefficient writes while pending get SLVERR.   active page)
R3    serious  The reference's third-order loop at 1.024 MHz   Fourth-order loop designed by the reference's  model/ns_design.py (NTF zeros, out-of-band gain,
               cannot be moved to 4.224 MHz and 20 kHz.        method for 4.224 MHz and 20 kHz, two           in-band SNR, stability sweep)
                                                               resonators (section 5.4).
R4    minor    The reference's first-stage table is a 14-tap   Default half-band set of 127 taps in the       model/halfband_design.py (response); bench loads it
               even-length filter, not a half-band.            table's 18-bit format (section 5.2).           over AXI in every run
R5    minor    AXI writes to a gated unit's SRAM never         SRAM clocks ungated; every gate's enable       bench test=axi_order (coefficient window access
               complete; the history clear stalls.             covers pending requests.                       while the half-band is busy and idle);
                                                                                                              test=core_reset (history clear)
R6    serious  A stopped stream repeats +0.8 FS forever: 80%   Repeat the last frame once, then feed zero;    bench test=underrun
               of the rail as DC across the load.              count underruns.
R7    serious  A toggle handshake performs an access nobody    Level request and acknowledge cleared by       bench test=core_reset and test=cfg_reset (window
               issued after one domain's reset.                either reset; SLVERR for an access caught by   write waiting across each reset, access in the first
                                                               a core reset.                                  cycle after release)
R8    serious  After a rail reset the decimated rail reads     Hold the last good value, flagged stale, until bench test=rail_reset and test=rail_low (rail at
               0.56 to 0.72 of true; a low rail gives gain 4;  CIC and FIR have refilled; clamp to 0.5 to     40%, rail clock stopped)
               a stopped rail is never flagged.                1.5 of nominal and mute below; stale after
                                                               1408 cycles without a word.
R9    serious  The clipped 12 kHz pattern reaches 1.41 FS and  Guard bit, saturation before the shaper,       model/ns_design.py (stability at the saturation
               winds up the loop.                              full scale at 128 of 256 steps, saturating     limit); bench test=workload (pattern on one channel,
                                                               integrators, state cleared after sustained     bit-exact)
                                                               clipping.
R10   minor    100% duty clamps to 511 and leaves a 0.92 ns    Explicit 0% and 100% codes; no pulse shorter   bench test=workload (DC at +FS and -FS, pulse
               notch at every carrier peak.                    than 16 fine steps (7.4 ns).                   widths checked)
R11   minor    Nothing bounds the ECO's change count until     The frozen flow reports the three cells'       scripts/banned_cells.tcl at placement, routing,
               the ECO runs.                                   counts and the projected change count.         repair and final stage (runs P6 to P11; on P11
                                                                                                              5,111 projected against 6,505 allowed)
R12   serious  A rotated coefficient SRAM has its supply bars  No SRAM is rotated.                            signoff --only macros,grid,placement on the placed
               parallel to the Metal5 stripes.                                                                database
R13   serious  scan_en held in both modes keeps one value;     Shift mode holds only scan_mode = 1.           signoff --early in both modes (sdc, constrained)
               its tree is never timed.
R14   minor    Sign-off's utilization counts the keep-out.     One definition, measured by the project's own  scripts/utilization.tcl at floorplan and placement
                                                               script.
R15   minor    Rail register loaded 8 cycles before slot 2r    Load it 6 cycles before slot 2r: 10 and 14     bench test=rail_step (FIGURE rail_to_edge_cycles)
               leaves no latency margin.                       cycles.
R16   minor    Cell estimate before mapping is 1.3 times low.  Count at first synthesis for FARROW_MULTS =    runs/cells.rst (make cells)
                                                               1, 2 and 3 without ABC buffers.
===== ======== =============================================== ============================================== =====================================================

2. Second review
================

The cases of the second review are listed below.

===== ======== =============================================== ============================================== =====================================================
Case  Severity Failing case                                    Fix                                            Covered by
===== ======== =============================================== ============================================== =====================================================
S1    serious  A core reset alone returns the active page to   Outputs stay in the safe state after a core    bench test=core_reset
               0, which may hold random data.                  reset until a page swap completes; a swap may
                                                               select either page.
S2    serious  Asynchronous reset assertion changes SRAM       Synchronous reset from a synchronizer of both  design structure (jp_reset_sync); bench
               inputs inside their setup window and upsets     edges; only the PWM output registers clear     test=core_reset, test=cfg_reset, test=rail_reset
               the other synchronous domain.                   asynchronously.
S3    serious  A full-scale MLS drives the half-band output    Wide accumulators; saturation of half-band and bench test=workload (MLS channel, bit-exact);
               to 2.4 FS, which wraps in sign.                 Farrow outputs; loop stable at the limit.      unit test tests/unit/run_halfband.sh
S4    serious  A partly received frame leaves channels one     Hand over only complete frames in order;       bench test=underrun
               sample apart for ever.                          otherwise all channels underrun; discard up
                                                               to the next channel 0.
S5    minor    Quantizer noise switches the dead-time index    Index from the unquantized duty.               bench test=workload (tables with differing
               and adds unshaped noise in band.                                                               neighbouring bins, bit-exact)
===== ======== =============================================== ============================================== =====================================================

3. Review of the spare cells
============================

This review worked the specification's spare cells (section 10) by reading
and arithmetic. Nothing was run for the review; each row names the test or
run that covers it. The case ids of this section are local to it and do not
refer to those of section 2. Of the coverage named below, ``make
spare-sizing`` (run SP1), ``spares/splice_budget.py``, the floorplan
check's spare items (tie loads, reach; passed on the final databases of
runs P20 and P23) and sign-off's electrical check on release 1.2's frozen
and kit update ECO databases (runs P20 and P23, 19 of 19 items at each
level) have run.
Everything named for the later metal-only change has not: that change is
a later job, so its bench and sign-off are not written.

The findings are listed below.

===== ======== =============================================== ============================================== =====================================================
Case  Severity Failing case                                    Fix                                            Covered by
===== ======== =============================================== ============================================== =====================================================
S1    serious  A group has 29 spare inputs. One tielo and one  Enough tie cells that no tie net has more than signoff electrical on release 1.2's frozen and kit
               tiehi put 15 or more loads on one tie net, over 8 loads: 4 tielo a general group and one       update ECO databases; the floorplan check counts the
               the fanout limit of 8, on 40 to 80 dont-touch   tiehi where it holds a spare flop, 44 and 20   loads of every tie net
               nets that repair cannot split. Sign-off's       in the clusters (section 10.7).
               electrical check fails.
S2    serious  On a 200 um grid a point has 2 groups within    General grid plus two sized clusters, at the   the sizing case mapped alone, cells by type (make
               200 um on average, 4 to 6 flops. The mapped     Farrow output stage and beside jp_cfg_regs,    spare-sizing, run SP1), against the spares within
               CLIP change needs 9 flops and 57 gates at the   each holding its part of the mapped change     reach of each site (specification, section 10.6)
               Farrow output, so it does not fit even once.    twice over by cell type (section 10.6).
S3    serious  A clear written in clk_cfg is stable for two    The clear acts in exactly one core cycle, the  release 1.3 bench test=clip_timing (a saturation in
               clk_core cycles. A saturation in the first core first; a set wins over a clear, so a           each core cycle of a clear's window, both clk_cfg
               cycle sets the bit, and the second cycle's      saturation in any core cycle from the write's  phases) and test=clip_levels (clears back to back);
               clear wipes it.                                 acceptance to the clear's effect leaves the    passed in run M2 (section 4)
                                                               bit set (sections 10.2 and 11.2).
S4    serious  A reach of 60 um ignored driver delay. A splice Reach budgeted as a splice at the weakest      the splice delay at the slow corner in the
               adds two wires: about 0.35 ns on the old        spare's Liberty delay: 1.0 ns, 197 um, pitch   specification's derivation (python3
               drive-1 driver and 0.54 ns on a sg13g2_o21ai_1  190 um; spares for nets with 1.2 ns of slack,  spares/splice_budget.py, run SP1: 0.933 ns at 200 um,
               at 200 um, about 0.9 ns against +0.29 ns of     register outputs first; the later change's     1.009 ns on the kit update's wire); the later
               worst slack, and the metal-only change cannot   specification names the tapped nets and their  change's sign-off setup and hold
               resize.                                         slack (section 10.3).
S5    serious  The middle of the half-band channel is 450 to   General groups inside the channel, outside     the floorplan check's distance from every standard
               600 um from a mouth, and Metal1 to Metal4       50 um of the read data outputs where the tap   cell row region to its nearest group, channel
               cannot cross the SRAMs, so no general group     registers stand, the first beside the MAC:     included
               reaches the bank muxes and tap registers.       4 in run P19, every channel point within
                                                               182.9 um of one (section 10.5).
===== ======== =============================================== ============================================== =====================================================

The minor points are listed below.

- A general group is 17 cells and 188.7 um2, 19 cells and 264.9 um2 with
  a spare flop. The 1,345 spare cells of 57 groups and the two clusters
  cost 0.90 points of starting utilization in runs P19 and P20 (52.11% to 53.01%),
  above the first estimate of 0.7 to 0.8 points: the grid needs 53 groups
  to reach every row and the mapped change is larger than the first
  count. The outline stays. Covered by: the spares stage's utilization
  report and the floorplan check at placement.
- The saturation limit is cited from the specification's number formats
  (section 4): L = 15,728,640. Covered by: the bench of the later change.
- An access to CLIP during a core reset completes with SLVERR and has no
  effect. Covered by: the bench of the later change (an access in a core
  reset, and in the first cycle after it).
- The base layers freeze at release 1.2's kit update ECO database, which the
  later change starts from (``frozen.start``, ``base_layers`` kept). Covered
  by: the later change's sign-off, frozen check.
- The later change repairs antennas by layer changes, since it cannot add
  diodes. Covered by: the later change's sign-off, antenna check.
- The block has no metal fill (fill is left to the chip), so no fill is
  redone.

4. Review of the CLIP change
============================

The CLIP change of release 1.3 (specification, section 11) was worked case
by case against the kit-update ECO netlist and database of release 1.2,
while its change list was bound. Each finding below has its fix in section
11 and names its test or run. The case ids are local to this section. Runs
M1 (``make meco-change``) and M2 (``signoff run`` of
``signoff/jargeau_pwm_meco.toml`` with ``--only
lock,design,bench,coverage,mutants``: bench 11 of 11, mutants 29 of 30 and
19 of 20) ran on the sources of commit 3d7cd9d, and trials M3 to M5 on
later change lists (runs/meco.rst). The third level's sign-off has not
passed yet, so every row that names it is still open. The change was bound
to release 1.2's database, which the RTL change of section 5 replaces, so
its level is not part of the current build.

===== ======== =============================================== ============================================== =====================================================
Case  Severity Failing case                                    Fix                                            Covered by
===== ======== =============================================== ============================================== =====================================================
C1    serious  The locked bench probes 0x028 as unmapped. On   The bench's copy probes 0x02C, the first       bench test=axi_order on the copy (run M2)
               the patched design a read there answers OKAY,   unmapped word (section 11.1).
               and test=axi_order fails.
C2    serious  A CLIP read in the access cycle meets the       The read term of the ``rdata_q`` splice needs  eco/check_splices.py (the old D logic loads 0 in a
               synchronized configuration reset. The frozen    both domains out of reset (section 11.4).      configuration reset, run M1); sign-off's equiv at
               logic loads 0, but an OR of the flag into the                                                  the third level
               D pin loads the flag.
C3    serious  Synthesis coded jp_axil's state one-hot. The    The write and read bits found by a gate-level  eco/check_splices.py, which fails with the two bits
               bits' meaning is the tool's, and the wrong bit  simulation of the ECO netlist, named once in   swapped (run M1); sign-off's equiv
               decodes a read as a write.                      the generator (section 11.4).
C4    serious  Three ``frame_cyc`` registers lie 695 to 787 um Each tapped by a spare sg13g2_buf_4 of the     the tapped nets' slack table (run M1, worst margin
               from the Farrow site. A direct tap costs 1.09   general group nearest the register (section    +0.352 ns); sign-off's setup at the third level
               to 1.16 ns against 0.61 to 0.74 ns of slack.    11.4).
C5    serious  The core reset tapped at its synchronizer's     Tapped at a buffer branch nearest each site    the tapped nets' slack table (run M1); sign-off's
               output gate, a drive-1 cell on every reset      (section 11.5).                                setup at the third level
               path, leaves -0.193 ns on the path to
               ``rdata_q[0]`` (placement estimate).
C6    minor    The response registers lie 196 to 338 um from   Accepted where the D pin's slack covers the    the tapped nets' slack table (run M1: splice margins
               the configuration cluster, beyond the reach of  cost: 2.08 to 3.33 ns of slack (section        +0.363 to +2.117 ns)
               197 um. A splice there costs up to 1.58 ns.     11.5).
C7    minor    The sizing model read one address, but the      The mapping is restricted to the masters of    make meco-change (run M1): 40 gates mapped and bound
               slave holds the write's and the read's in two   the free spares within reach, with a second    at the configuration site
               registers. The decode needs 40 gates, not 29,   round without a master that runs out (section
               and the cluster has 2 or4_1 and 2 nor3_1.       11.4).
C8    minor    The locked bench detects an unread case file    The new runs check their own reads. The locked +case=clip_missing ends in BENCH FAIL; the locked
               by ``$isunknown``, which never fires under      runs keep the gap, since the bench is locked.  runs' gap stays (listed in the README)
               Verilator: a missing case file only warns.
C9    minor    The kit update's layer_rc.tcl names the         scripts/kit_update.py names its sources from   the kit update's files of two checkouts in other
               checkout's absolute path, so the ECO stage's    the repository root, from release 1.2.1 on.    folders, compared byte for byte (runs/rtl_fix.rst,
               content hash changes with the folder and the    Release 1.2's metal-only stage, run at         section 4)
               ECO reruns for 28 minutes.                      96ffeb7, keeps its SHA-256 check of the old
                                                               file.
C10   serious  Taps put 9 to 13 loads on five nets (two        A tap takes the nearest branch with room for   sign-off's electrical check: 5 pins over in trial M3,
               frame_cyc buffers, the read state bit and two   its loads; frame_cyc[3], frame_cyc[4] and the  19 of 19 items in trial M5; make meco-change (the
               mapped nets), over the fanout limit of 8 that a read state bit come through a spare buf_4; the generator stops on a net over 8 loads)
               spare cannot be buffered out of.                mapping buffers to 8 loads (11.4).
C11   serious  Sign-off's equivalence check compares next      The decode selects the address as jp_axil      equiv: 18 registers differed in run M4; 6 of 6 items
               states for every value of the state flops. A    does, and gates the read data with the write   in trial M5's sign-off
               decode on aw_addr alone for a write differs     bit (11.4).
               where both one-hot bits are high.
C12   serious  The check pairs registers by name, and a spare  The reference netlist's nine new registers are equiv in trial M3: nine registers without a partner;
               flop keeps its own: the nine flags have no      named after their spares (eco/name_flags.py,   trial M5: 6 of 6 items
               partner.                                        11.4).
C13   serious  Long new nets on Metal3 and Metal4 break the    Open: repair by layer changes only.            sign-off's antenna check (trials M3 and M5: 8 nets
               antenna ratio of 200 at spare gate inputs (up   repair_antennas -jumper_only inserted no       each)
               to 599).                                        jumper on a database routed in detail.
C14   minor    The router's incremental mode moves untouched   Open: the stage holds untouched nets as        trial M3: 100 untouched nets moved, 76 of them clock
               nets' wires, the clock trees' among them.       special wires in a scratch session; it has not nets; trial M5: 104 (goal 0)
                                                               converged on the whole list.
===== ======== =============================================== ============================================== =====================================================

The copy of a locked file changes only in the lines below.

=========================== ================================================ ==============
Copied file                 Change                                           Section
=========================== ================================================ ==============
tb/jp_tb_pkg.sv             ``ADDR_UNMAPPED`` 0x028 becomes 0x02C            11.1 (C1)
tb/jargeau_pwm_tb.sv        one include line of tests/clip/                  11.3
                            jp_tb_clip_tests.svh and a blank line before
                            the run dispatch
tb/jargeau_pwm_tb.sv        three case items: clip_levels, clip_timing,      11.3
                            clip_workload
=========================== ================================================ ==============

No locked check is removed or changed.


5. Faults found after release 1.2
=================================

Two faults of the RTL were found against the interface and the statement of
work after release 1.2, each with its failing case. Both are mended in the
RTL, and the block is laid out again (run P25). The case ids are local to
this section.

===== ======== =============================================== ============================================== =====================================================
Case  Severity Failing case                                    Fix                                            Covered by
===== ======== =============================================== ============================================== =====================================================
D1    serious  A swap is taken at frame_cyc 0 and the core     SWAP_PENDING is ``swap_req`` OR ``swap_wait``, unit test swap_reset: the core reset begins at
               reset begins at frame_cyc 2. ``jp_cfg_regs``    both clk_cfg registers. A clk_cfg edge that    frame_cyc -2 to 7 of the take in both clk_cfg
               has already dropped ``swap_req`` on seeing      sees the core in reset raises ``swap_req``     phases (20 cases, 22 checks); on the RTL before the
               ``swap_done``, the reset clears ``swap_done``,  again while ``swap_wait`` is set. Interface,   mend 8 fail (k = 1 to 3 and 2 to 4 by phase)
               ``active_page`` and ``coef_valid``, and the     section 4.5, gives the frame cycle from which
               swap is lost while STATUS still showed it       the swap is finished (3 or 4, by the clk_cfg
               pending. The channels stay in the safe state.   phase).
D2    serious  A FIR output written to ``rail_value`` in the   ``rail_value[r]`` loads only at frame_cyc mod  unit test rail: every value change at its write
               cycle of ``jp_recip``'s load of that rail is    32 = 8r - 7, one cycle before the rail         point, every output at the first write point after
               missed for 32 cycles: 11 to 46 cycles from the  register (specification, sections 5.5.2 and    it, FIR outputs at all 32 phases; it fails on the
               decimated rail register to the edge register,   5.6.1): 11 and 15 cycles at every phase of     module before the mend. Bench test=rail_step:
               against at most 16.                             ``clk_rail``.                                  15 cycles (FIGURE rail_to_edge_cycles)
===== ======== =============================================== ============================================== =====================================================
