.. ===========================================================================
.. integration.rst -- notes for chip integration
.. ===========================================================================

=================================
Jargeau-PWM integration notes
=================================

Jargeau-PWM is delivered as a hard block, ``jargeau_pwm``, for the IHP SG13G2
process. These notes give what the chip must provide at the block's
boundary and which view serves which analysis. The behaviour at the ports
is specified in the Jargeau-PWM block interface and the function in the
Jargeau-PWM block specification.

Release 1.2.1 changes the RTL of release 1.2 (commit 40a7b22): a swap still
pending when the core is reset is taken again (Jargeau-PWM block interface,
section 4.5), and each decimated rail value loads at a fixed point of the
sub-frame, which fixes the rail-to-edge latency at 11 and 15 cycles. Run
P25 lays it out with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in
a fresh clone of commit 40a7b22, which was brought to commit cf8a294 in
the same folder for two fixes of the flow. Run P26 builds the ECO level
again with ``make signoff-eco THREADS=8 SIGNOFF_FLAGS=--record`` at commit
55a8753, on run P25's frozen block. Commit 55a8753 adds a stage to the
ECO, the limit repair on the routed ECO (``eco/10_eco_limits.tcl``). Its
database, ``build/jargeau_pwm/eco/10_eco_limits.odb``, is the ECO's
result. The ECO stage's database, ``build/jargeau_pwm/eco/10_eco.odb``, is
the input of the limit repair.

Release 1.2.1 is signed off at both levels at commit a8a51c0. Its release
run, P28, rebuilt both levels from an empty build folder and closed with
``SIGNOFF PASS jargeau_pwm: 30 passed`` and ``SIGNOFF PASS
jargeau_pwm_eco: 31 passed`` with the release bars, every own check
passing. Its final, ECO and limit repair databases are byte for byte
those of runs P25 and P26, so the figures below that name those runs are
release 1.2.1's. The bench measures the rail-to-edge latency at 15 cycles,
against at most 16.

The figures of sections 3.2, 4, 5, 6.2, 6.3, 7.1, 7.4, 7.5, 7.6 and 8 are
those of release 1.2.1's frozen block and name run P25, whose reports,
views and sign-off they were read from. The figures of section 7.7 are
those of release 1.2.1's ECO and name run P26. Sections 1 and 2 keep
release 1.1's figures (run P15R, commit b9ee729), which were not read
again. Elsewhere, a sentence that names run P15R, or run P23 of release
1.2, compares releases or gives a check that was made on that run only.

Release 1.2 is commit 16a1005. Run P24 signed it off at both levels with
the release bars, and its notes are those of that commit. Release 1.2.1
keeps release 1.2's 1,345 spare cells (section 8) and its clock tree steps
(section 3.2). The tree stage takes out single-load buffers above branches
of late clock gates. The repair stage balances the tree on the extraction
by sizing buffers, then sizes buffers above registers that are not the
latest ones down, for clock power. The outline, pins and pin order are
those of release 1.1. Its sign-off reads the kit's cell Liberty (revision
0.1.4), as every flow stage and the Liberty views do. The notes of release
1.1 are those of commit b9ee729, and those of release 1.0 of commit
7b79ed6.

The release command runs the parts below in order.

=============================== ======================================================
Part of ``make signoff``        What it writes
=============================== ======================================================
``make final``                  stages 1 to 9 of the frozen block, up to its final
                                database, ``build/jargeau_pwm/9_final.odb``
``make views``                  the frozen block's views in
                                ``build/jargeau_pwm/views``
``make eco``                    the kit update's cell Liberty copies in
                                ``build/jargeau_pwm/kit_update``, the ECO stage's
                                database, ``build/jargeau_pwm/eco/10_eco.odb``, and
                                the limit repair's database, which is the ECO's
                                result, ``build/jargeau_pwm/eco/10_eco_limits.odb``
``make eco-views``              the ECO's views in ``build/jargeau_pwm/eco/views``
the frozen block's steps        its sign-off in ``build/signoff/jargeau_pwm`` and the
                                project's own checks of the final database
the ECO's steps                 the ECO's sign-off in
                                ``build/signoff/jargeau_pwm_eco`` and its own checks
=============================== ======================================================

``SIGNOFF_FLAGS=--release`` makes sign-off apply the release bars. A
release leaves out the kit's extra DRC rules (section 1). Run P25's
recording sign-off ran them on the frozen block, 862 KLayout rules in
all, and passed. Run P26's sign-off ran the same 862 rules on
the ECO and passed.

In run P25 every slack item of the frozen block in both modes at the three
corners, the electrical limits, the clocks, DRC, LVS, antennas, power and
static drop passed, and every own check of the level passed. Chain flush
passed 8 of 8 chains, electromigration 2 of 2 nets, the four-state reset
check 40 of 40 items, and the floorplan and scan check and check_spares
every item. The banned-cell projection gave 4,699 ECO changes against the
limit of 6,702. In run P26 every slack item of the ECO in both modes at the
three corners, every slew, capacitance and fanout item, the clocks, DRC,
LVS, antennas, power and static drop passed. Its own checks passed 6 of 6:
the change count, the banned-cell check, chain flush 8 of 8 chains,
electromigration 2 of 2 nets, the floorplan and scan check and
check_spares. The ECO made 4,897 cell changes, 11.38% of the base (limit
6,454), and holds no banned instance.

1. Outline and placement
========================

The block is a rectangle of 1641.12 x 1262.52 um (2,071,947 um2, 1.3:1),
with the die equal to the core (run P15R abstract and sign-off). The
300 x 300 um square in its north-east corner, from x = 1341.12 um and
y = 962.52 um to the corner, is kept free for the PWM PLL. Every routing
and cut layer of the block, Metal1 to TopMetal2, has a routing blockage
there, and a placement blockage covers it (run P15R final DEF). The
abstract has no obstruction there (section 7.3). TopMetal2 belongs to the
chip over the whole block.

The block is placed unrotated, north up, so that ``clk_core`` enters next to
the PLL and the PWM and rail pins face the pad ring's fine-delay cells,
power-stage pads and rail-monitor pads on the south side. ``clk_core`` is
a Metal2 pin on the north edge centred at x = 1316.64 um, 24.48 um west
of the keep-out. ``rst_core_n`` stands next to it at
x = 1325.76 um (run P15R abstract, checked as in section 2).

The rows hold filler and decap cells, and the block holds no metal fill.
Metal fill and the kit's density rules are the chip's. Sign-off of run
P15R ran the kit's main DRC rules, 590 KLayout rules, on its GDS and found
no marker. It left out the kit's extra rules, as it does for a release of
over 10,000 cells, and the density rules. The extra rules were not run on
run P15R's GDS.

2. Pins
=======

The agreed pin order is the committed file ``constraints/pin_order.txt``.
The network audio receiver connects on the west edge, the AXI4-Lite
master on the north edge, and the pad ring's power-stage and rail-monitor
pads on the south edge. No pin stands on the east edge. The floorplan
script reads the file, so the layout follows it.

The order along each edge is listed below, one row for each line of the
file. North and south run west to east, west runs north to south. A bus
written name[a:b] stands for bits a to b in that order.

====== =========== ===============================================================================
Edge   Group       Pins in order
====== =========== ===============================================================================
north  axi         s_axi_awaddr[0:11] s_axi_awvalid s_axi_awready
north  axi         s_axi_wdata[0:31] s_axi_wstrb[0:3] s_axi_wvalid s_axi_wready
north  axi         s_axi_bresp[0:1] s_axi_bvalid s_axi_bready
north  axi         s_axi_araddr[0:11] s_axi_arvalid s_axi_arready
north  axi         s_axi_rdata[0:31] s_axi_rresp[0:1] s_axi_rvalid s_axi_rready
north  axi         clk_cfg rst_cfg_n
north  core_clock  clk_core rst_core_n
west   audio       s_audio_valid s_audio_ready s_audio_chan[2:0] s_audio_data[23:0]
west   scan        scan_en scan_mode
west   scan        scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]
west   scan        scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5]
west   scan        scan_in[6] scan_out[6] scan_in[7] scan_out[7]
south  rail        clk_rail rst_rail_n rail_bits[0:3]
south  pwm         pwm_level[0] pwm_fine[0:3] pwm_level[1] pwm_fine[4:7]
south  pwm         pwm_level[2] pwm_fine[8:11] pwm_level[3] pwm_fine[12:15]
south  pwm         pwm_level[4] pwm_fine[16:19] pwm_level[5] pwm_fine[20:23]
south  pwm         pwm_level[6] pwm_fine[24:27] pwm_level[7] pwm_fine[28:31]
south  pwm         pwm_level[8] pwm_fine[32:35] pwm_level[9] pwm_fine[36:39]
south  pwm         pwm_level[10] pwm_fine[40:43] pwm_level[11] pwm_fine[44:47]
south  pwm         pwm_level[12] pwm_fine[48:51] pwm_level[13] pwm_fine[52:55]
south  pwm         pwm_level[14] pwm_fine[56:59] pwm_level[15] pwm_fine[60:63]
====== =========== ===============================================================================

The pin groups of run P15R's LEF abstract are listed below, with the
centres of their first and last pins along the edge. The pin order file is
unchanged since release 1.0 (commit 7b79ed6), and the table above holds for
release 1.1.

=========== ====== ===== ======================================= =================
Group       Edge   Pins  First to last pin centre (um)           Layers
=========== ====== ===== ======================================= =================
axi         north  108   x 40.32 to 422.88, west of the SRAMs    Metal2 and Metal4
core_clock  north  2     x 1316.64 to 1325.76, by the keep-out   Metal2 and Metal4
audio       west   29    y 1073.10 down to 694.26                Metal3
scan        west   18    y 568.26 down to 378.84                 Metal3
rail        south  6     x 276.96 to 326.40                      Metal2 and Metal4
pwm         south  80    x 371.52 to 762.72                      Metal2 and Metal4
=========== ====== ===== ======================================= =================

``scripts/check_pin_order.py`` reads a LEF abstract and the pin order file.
It fails unless every signal pin of the abstract is in the file and the
reverse, each pin touches its own edge and no other, and the pins of each
edge follow the file's order. On run P15R's abstract,
``python3 scripts/check_pin_order.py build/jargeau_pwm/views/jargeau_pwm.lef
constraints/pin_order.txt`` passed all 243 signal pins (110 north, 86
south, 47 west, none east), with 0 pins out of order on each edge and exit
0. The floorplan check of run P15R's own checks also found the pin order as
in the file. The script's tests on changed inputs were made in release 1.0
on run P10's files and were not repeated for release 1.1. The script
failed, with exit 1, on both.

- The abstract with the shapes of ``pwm_level[0]`` and ``pwm_level[1]``
  exchanged gave 2 problems, ``pwm_fine[0]`` at 375.36 um after
  ``pwm_level[0]`` at 395.52 um and ``pwm_level[1]`` at 371.52 um after
  ``pwm_fine[3]`` at 391.20 um.
- The pin order file with ``s_audio_valid`` and ``s_audio_ready`` exchanged
  gave 1 problem, ``s_audio_valid`` at y = 1073.10 um after
  ``s_audio_ready`` at y = 1059.66 um.

Each port is timed with a ``sg13g2_buf_4`` driver and a 20 fF load, so a
longer chip wire needs a repeater close to the pin. Sign-off's electrical
check requires a buffer inside the block at every port that switches. On
run P15R it found no port that reaches logic without a buffer between.

3. Clocks and resets
====================

3.1 Clocks
----------

The clocks at the block's pins are listed below.

============ =========== =====================================================
Clock        Period (ns) Requirement at the pin
============ =========== =====================================================
clk_core     7.3982      from the PWM PLL
clk_cfg      14.7964     clk_core divided by 2, rising edge aligned with every
                         second rising edge of clk_core (section 3.2)
clk_rail     162.7604    from the rail monitors, asynchronous
all three    50.0        tester clock in shift mode (scan_mode = 1)
============ =========== =====================================================

The constraints give every clock an uncertainty of 0.22 ns for setup and
0.05 ns for hold.

3.2 Alignment of clk_cfg with clk_core
--------------------------------------

Paths between ``clk_cfg`` and ``clk_core`` are timed as synchronous paths
in one core period, with no synchronizer. The block is timed with the two
rising edges aligned at its pins, and each clock tree is measured from its
own pin. The chip must deliver the edge of ``clk_cfg`` within the window
that the slack of these crossing paths leaves. A ``clk_cfg`` edge that
arrives late by t takes t from the setup slack of the paths from
``clk_cfg`` to ``clk_core`` and from the hold slack of the paths from
``clk_core`` to ``clk_cfg``. An early edge takes it from the other two.

The tree stage balances ``clk_cfg`` and ``clk_rail`` to lead
``clk_core`` by 0.09 ns +- 0.06 ns at the crossing registers on placement
estimates (Clock tree plan, section 5), with a clock wire resistance of
0.8 ohm/um in the estimate (``flow/wire_rc.tcl``). The tree stage's clock
report of run P25 (``reports/6_cts_clocks.rpt``) gives ``clk_cfg``
0.097 ns and ``clk_rail`` 0.096 ns ahead of ``clk_core`` at the crossing
registers at the slow corner on these estimates. The repair stage then
sizes ``clk_core``'s tree buffers on the extraction toward its register
mean (``flow/clock_balance.tcl``), and sizes buffers above registers that
are not the latest ones down where the skew allows, which saves clock
power and moves those registers later. The project's clock report of
run P25's final stage, on its extraction (``reports/9_final_clocks.rpt``),
gives the register clock latencies below, in ns, midway between early and
late arrival, from each clock's pin to its registers' clock pins.

==================================== ======================== ========================
Figure                               slow_1p08V_125C          fast_1p32V_m40C
==================================== ======================== ========================
clk_core, min / mean / max           1.941 / 2.108 / 2.215    0.777 / 0.849 / 0.915
clk_cfg, min / mean / max            1.986 / 2.009 / 2.057    0.851 / 0.860 / 0.876
clk_rail, min / mean / max           1.976 / 2.009 / 2.034    0.846 / 0.861 / 0.869
clk_core minus clk_cfg at crossings  +0.110                   -0.011
clk_core minus clk_rail at crossings +0.146                   -0.001
==================================== ======================== ========================

With the two edges aligned at the pins, ``clk_cfg`` thus reaches the
crossing registers 0.110 ns before ``clk_core`` at the slow corner and
0.011 ns after it at the fast corner, in the mean latency of each clock at
its registers on the crossing paths (46 of them for ``clk_cfg``). Release
1.2 had ``clk_cfg`` 0.052 ns before and 0.026 ns after ``clk_core`` (run
P23), and release 1.1 0.028 ns and 0.060 ns after it (run P15R). The skew
of ``clk_core`` over its 5,916 register clock pins, the 60 spare flops on
``clk_core`` among them, is 0.274 ns at the slow corner on this extraction
(sign-off: 0.2742 ns), within the goal of 0.30 ns (Clock tree plan,
section 4). Release 1.2 had 0.208 ns and release 1.1 0.409 ns. The slacks
below already hold these differences.

The worst crossing paths of run P25's final database are listed below.
They come from ``scripts/crossing_paths.tcl`` at commit 55a8753, run by
hand with the command and environment that ``make crossings`` uses, one
OpenROAD session of 2 threads for each corner and mode. The script finds
the worst paths from each clock to the other with ``find_timing_paths``,
in a session of one corner with that corner's SPEF, in each mode, with
the flow's constraints. These are OpenROAD's figures on the final stage's
extraction, not sign-off's. In the functional mode the 12 slacks of the
table below are also those of run P25's sign-off slack file at the same
endpoints, to 0.001 ns. ``make crossings`` writes its reports as
``build/jargeau_pwm/reports/crossings_MODE_CORNER.rpt``.

=============== ============== ============== ============== ==============
Corner, func    Setup cfg to   Setup core to  Hold cfg to    Hold core to
                core (ns)      cfg (ns)       core (ns)      cfg (ns)
=============== ============== ============== ============== ==============
slow_1p08V_125C +2.851         +2.386         +0.343         +0.635
typ_1p20V_25C   +4.623         +4.341         +0.209         +0.349
fast_1p32V_m40C +5.590         +5.477         +0.155         +0.156
=============== ============== ============== ============== ==============

The worst path in each direction is listed below. The two paths from
``clk_core`` to ``clk_cfg`` are the same at the three corners. The two
paths from ``clk_cfg`` to ``clk_core`` change between the corners.

===== ========================================================== ====================================================
Check Worst path, cfg to core                                    Worst path, core to cfg
===== ========================================================== ====================================================
Setup ``u_cfg_regs.u_axil.aw_addr[10]`` to ``u_win_core.sel[1]`` ``u_core_reset_sync.sync_n`` to
      (slow and typical corners), ``u_cfg_regs.win_req`` to      ``u_cfg_regs.u_axil.state[2]`` (every corner)
      ``u_win_core.wdata[31]`` (fast corner)
Hold  ``u_cfg_regs.u_axil.w_data[30]`` to                        ``u_halfband.swap_done`` to ``u_cfg_regs.swap_wait``
      ``u_win_core.wdata[30]`` (slow and fast corners),          (every corner)
      ``u_cfg_regs.u_axil.w_data[31]`` to
      ``u_win_core.wdata[31]`` (typical corner)
===== ========================================================== ====================================================

The hold slacks at the fast corner bind. The chip must deliver the rising
edge of ``clk_cfg`` at most 0.15 ns after that of ``clk_core`` (hold from
``clk_core`` to ``clk_cfg``, +0.156 ns) and at most 0.15 ns before it
(hold from ``clk_cfg`` to ``clk_core``, +0.155 ns). Release 1.2 allowed
0.11 ns after and 0.21 ns before (run P23), and release 1.1 0.11 ns after
and 0.20 ns before. The worst hold path from ``clk_core`` to ``clk_cfg``
ends at ``u_cfg_regs.swap_wait``, a register that release 1.2.1 adds
(commit 40a7b22). Setup leaves at least 2.38 ns either way at every
corner. In the shift mode the same hold paths and slacks bind. The ECO's
window is in section 7.7.

3.3 Resets
----------

Each reset is active low and asynchronous at its pin. It passes through a
two-flop synchronizer in its own domain, for both its assertion and its
release. A domain is in reset from the second rising edge of its clock
that samples its pin low until the second rising edge that samples it
high, so each reset must be held low for at least two rising edges of its
own clock with that clock running (Jargeau-PWM block interface, section
1.2). The only path that does not wait for the synchronizer is the clear of
the PWM output registers by ``rst_core_n``, which sets every ``pwm_level``
and ``pwm_fine`` to 0 at once, without a clock. With ``scan_mode`` = 1 each
synchronizer is bypassed and the reset pin drives its domain directly.

The effect of each domain's reset and what the chip must do around it are
listed below.

=========== ========= ================================================ ===============================================
Reset       Clock     Effect in the block                              What the chip must do
=========== ========= ================================================ ===============================================
rst_core_n  clk_core  PWM outputs 0 at once, and in the safe state     Run clk_core during the reset. After each core
                      until a page swap completes while CTRL.OUT_EN    reset, firmware writes SWAP with the page to
                      is 1. ``s_audio_ready`` low until the history    use (the SRAM pages survive the reset), so
                      clear ends, first high at frame_cyc = 258 of     that COEF_VALID is set. Audio words in the
                      frame 0. ACTIVE_PAGE, COEF_VALID, UNDERRUN and   FIFO and in a partial frame are lost. A window
                      DISCARD return to 0. A waiting window access     write answered with SLVERR at a core reset
                      gets SLVERR.                                     may have been performed, so firmware writes
                                                                       it again.
rst_cfg_n   clk_cfg   AXI ready and valid outputs low. CTRL.OUT_EN     Run clk_cfg during the reset. Reset the
                      and SWAP.PAGE return to 0, so every channel      AXI4-Lite master together with rst_cfg_n,
                      enters the safe state at its next carrier        since transfers in progress are dropped
                      boundary. The audio stream and the core are not  without a response. Firmware writes
                      affected.                                        CTRL.OUT_EN again after the reset.
rst_rail_n  clk_rail  The rail filters clear. The core keeps the last  Run clk_rail during the reset. The PWM
                      good rail values, flagged in STATUS.RAIL_STALE,  outputs continue with the held rail values.
                      until the filters have refilled. Audio and AXI
                      are not affected.
=========== ========= ================================================ ===============================================

The domains may be reset in any order and each alone. Each end of the
window handshake between ``clk_cfg`` and ``clk_core`` recovers from the
other's reset (Jargeau-PWM block specification, section 5.8). At power-up
the chip holds all three resets low while the three clocks run for at
least two rising edges of each, and releases them in any order. The
outputs stay at 0 until firmware has loaded a coefficient page, written
SWAP and set CTRL.OUT_EN.

In functional mode the constraints bound each reset pin's path to its
synchronizer, and that of ``rst_core_n`` to the clear of the PWM output
registers, to one core period (7.3982 ns) from the pin, with no hold or
removal check. The clear is released while the synchronized core reset
still holds those registers low. In shift mode each reset pin is data of
the tester clock, timed at the scan budget with setup and hold at every
register that it reaches (section 6.3).

4. Port timing
==============

The port budgets of the specification are given below, as the delay outside
the block, counted from the mean clock arrival at the block's registers.

============== ======== ========== ============ ===========================
Ports          Clock    Input (ns) Output (ns)  Edge
============== ======== ========== ============ ===========================
s_audio_*      clk_core 3.0        3.0          west
s_axi_*        clk_cfg  6.0        6.0          north
pwm_*          clk_core            4.0          south
rail_bits      clk_rail 70.0                    south
all, shift     shift    10.0       10.0         20% of the 50 ns period
============== ======== ========== ============ ===========================

``pwm_level`` and ``pwm_fine`` leave the block straight from registers. The
fine code of an output changes only in the cycle in which its level changes
or in which its channel enters the safe state (Jargeau-PWM block interface,
section 3). The mean clock arrival at the
block's registers on run P25, from its sign-off (the reference register of
each clock, nearest its mean), is listed below. The final stage's clock
report of run P25 (section 3.2) gives the same figures to the last digit
at the slow and fast corners.

================ ================ ================ ================
Clock            slow_1p08V_125C  typ_1p20V_25C    fast_1p32V_m40C
================ ================ ================ ================
clk_core (ns)    2.108            1.300            0.849
clk_cfg (ns)     2.009            1.258            0.860
clk_rail (ns)    2.009            1.259            0.861
================ ================ ================ ================

Sign-off holds every register on a port path within 0.5 ns of its clock's
mean arrival in the functional mode (4.88 ns for ``clk_rail``). On run
P25 the farthest is 0.114 ns from it, ``u_edge_seq.pwm_fine[56]`` of
``clk_core`` at the slow corner (release 1.2: 0.067 ns, release 1.1:
0.080 ns).

5. Power
========

The block has one supply, VDD, and one ground, VSS, at 1.2 V nominal. Its
supply pins are the TopMetal1 stripes, which run north to south over the
whole core but the keep-out, 2.2 um wide, VDD and VSS alternating, one pair
every 37.8 um. Run P25's abstract holds 43 VDD stripes, the first centred
at x = 28.9 um, and 44 VSS stripes, the first centred at x = 10.0 um. The
eight stripes of each net that end at the keep-out stop at y = 960.88 um.
The chip feeds the stripes from its own TopMetal2 straps, which run east
to west across the block.

The block's static drop is judged with the chip's TopMetal2 straps assumed
at the positions below, each net every 100 um, counted from the die's south
edge. Each net is fed at every crossing of its straps with its own stripes.
The stripes that end at the keep-out are fed only below it.

===== ================================ ============ ============
Net   Strap centres, y (um)            Strap pitch  Feed points
===== ================================ ============ ============
VDD   50 + k x 100, from 50 to 1250    100 um       535
VSS   100 + k x 100, from 100 to 1200  100 um       504
===== ================================ ============ ============

``scripts/power_sources.tcl`` writes these points from the routed database
into ``signoff/jargeau_pwm.power.toml``, and must be run again when the
stripes move. The committed points lie on the stripes of run P15R's
abstract, stripe for stripe. A chip grid with a wider strap pitch or other
positions changes the block's drop, which must then be measured again
with the chip's crossings.

The specification allows 3% of the supply per rail for the static drop,
and the chip's own drop down to the crossings adds to the block's. Sign-off
measured the drop with the workload's activity at the typical corner
(42.113 mW on run P25, of which 11.733 mW in the clock trees) and these feed
points. The results and the share left to the chip's grid are given below.

===== ================ ================ ========================= =================================
Rail  Block drop (mV)  Block drop (%)   Left to the chip (% / mV) Worst current to EM limit ratio
===== ================ ================ ========================= =================================
VDD   0.976            0.081            2.919 / 35.0              0.145 (Metal1)
VSS   0.502            0.042            2.958 / 35.5              0.145 (Metal1)
===== ================ ================ ========================= =================================

The drops are those of run P25's sign-off. The worst VDD node is at
(1631.57, 609.07) um, near the east edge, at the register
``u_noise_shaper.ring[339]``. The worst VSS node is at (1462.50, 370.74) um,
at the register ``u_noise_shaper.ring[230]``. The electromigration ratios
come from ``scripts/em_check.py`` on the per-segment currents of run P25's
sign-off, which passed on both nets. The worst segments are Metal1 wires
0.26 um wide, with 0.0377 mA on VDD and 0.03759 mA on VSS against a limit
of 0.26 mA. Release 1.1 had 0.830 mV on VDD and 0.493 mV on VSS (run
P15R).

6. Test
=======

6.1 Scan mode
-------------

Scan is full scan with eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``,
shifted at 20 MHz with ``scan_mode`` = 1 and ``scan_en`` = 1. The tester
drives one 20 MHz clock on ``clk_core``, ``clk_cfg`` and ``clk_rail``. With
``scan_mode`` = 1 the reset synchronizers are bypassed, so each reset pin
drives its domain directly, and the clock gates pass the clock while
``scan_en`` is high. Each chain reaches its ``scan_out`` through an AND
gate with ``scan_en``, so every ``scan_out`` is 0 in functional mode. The
chains are stitched in the layout, each within one clock domain, and start
and end on the west edge.

6.2 Chains
----------

The chains of run P25's final database are listed below, as
``tests/scan/run_flush.sh build/jargeau_pwm/9_final.odb`` reports them in
the ``signoff`` target (``build/scan_flush_final/chains.rpt``). The flush
test of that netlist passed 8 of 8 chains, with 96 bits checked on each.

====== ============ ============ ========== ======= ==========
Chain  Input        Output       Domain     Flops   Path (um)
====== ============ ============ ========== ======= ==========
0      scan_in[0]   scan_out[0]  clk_core   986     21,410
1      scan_in[1]   scan_out[1]  clk_core   986     19,556
2      scan_in[2]   scan_out[2]  clk_core   986     18,910
3      scan_in[3]   scan_out[3]  clk_core   986     19,741
4      scan_in[4]   scan_out[4]  clk_core   986     20,103
5      scan_in[5]   scan_out[5]  clk_core   986     24,569
6      scan_in[6]   scan_out[6]  clk_rail   464     9,582
7      scan_in[7]   scan_out[7]  clk_cfg    110     3,947
====== ============ ============ ========== ======= ==========

The 8 chains hold all 6,490 scan flops: the design's 6,428 and the 62
spare flops (section 8). The longest chain needs 986 shift cycles,
49.3 us at 20 MHz. The path is the sum of the x and y steps from flop to
flop, a lower bound on the chain's wire.

6.3 Items at the pins
---------------------

Hold in the shift mode passes at every corner in run P25's sign-off. At
the fast corner sign-off's worst path of each endpoint leaves the slacks
below on the paths from the test and reset pins, which the tester drives
directly.

============== ============ ==================================================
Pin            Hold (ns)    Worst endpoint
============== ============ ==================================================
rst_core_n     +0.292       ``u_core_reset_sync.meta_n``
rst_cfg_n      +0.241       ``u_cfg_reset_sync.meta_n``
rst_rail_n     +0.248       ``u_rail_reset_sync.meta_n``
scan_in        +0.174       ``u_rail_fir.product_carry[7]``, scan data input
scan_en        +0.309       ``u_rail_fir.rail_hold[16]``, scan enable input
============== ============ ==================================================

The removal check of ``rst_core_n`` at the PWM output registers leaves
+0.470 ns at the fast corner in the shift mode. Sign-off found no port
without a buffer, the eight ``scan_out`` ports included.

The electrical check of run P25's sign-off passed in both modes at every
corner, the scan enable tree included. The repair stage checks the
electrical limits with ``scan_en`` and ``scan_mode`` left free, since the
functional mode holds ``scan_en`` at 0 and leaves the nets of that tree
unchecked. The worst capacitance of run P25 is 50.81 fF against 64 fF, at
an SRAM output at the slow corner. The chip's driver of ``scan_en`` sees
only the port buffer.

7. Views
========

7.1 Files
---------

The views of the frozen block are written into ``build/jargeau_pwm/views``
and those of the ECO into ``build/jargeau_pwm/eco/views``, with the same
file names. ``make views`` and ``make eco-views`` write them
(``eco/views.mk``), and ``make signoff-frozen`` and ``make signoff-eco``
write them before their checks. They are listed below.

======= =================================== ========================= ========================================
View    File                                Corner and mode           Source
======= =================================== ========================= ========================================
GDS     ``jargeau_pwm.gds``                 all                       copy of the final stage's or the ECO's
                                                                      GDS, with the kit's cell and SRAM layouts
Netlist ``jargeau_pwm.v``                   all                       copy of the final stage's or the ECO's
                                                                      netlist, without fill cells
LEF     ``jargeau_pwm.lef``                 all                       ``flow/views.tcl``, typical session
Liberty ``jargeau_pwm_CORNER.lib``          CORNER, functional mode   ``flow/views.tcl``, one session a corner
SPEF    ``jargeau_pwm_CORNER.spef``         CORNER                    copy of the final stage's or the ECO's
                                                                      extraction of that corner
SDC     ``jargeau_pwm_func.sdc``            functional mode, every    ``scripts/write_plain_sdc.tcl``
                                            corner
SDC     ``jargeau_pwm_shift.sdc``           shift mode, every corner  ``scripts/write_plain_sdc.tcl``
======= =================================== ========================= ========================================

The sources of the two sets are listed below.

=============== =================================== ===================================================
Item            Frozen block                        ECO
=============== =================================== ===================================================
Database        ``build/jargeau_pwm/9_final.odb``   ``build/jargeau_pwm/eco/10_eco_limits.odb``, the
                                                    limit repair's database
GDS, netlist    ``9_final.gds``, ``9_final.v``      ``eco/10_eco_limits.gds``, ``eco/10_eco_limits.v``
SPEF            ``9_final.CORNER.spef``             ``eco/10_eco_limits.CORNER.spef``, extracted with
                                                    the kit update's rules
Cell Liberty    the kit's                           the kit update's copies in
                                                    ``build/jargeau_pwm/kit_update``, under the kit's
                                                    file names
SRAM Liberty    the kit's                           the kit's
=============== =================================== ===================================================

The corners of the SPEF and Liberty views are listed below. The SPEF of
every corner holds the same extraction with its capacitance scaled.

================= ========================= ======================== ===================
CORNER            Cell Liberty              SRAM Liberty             SPEF capacitance
================= ========================= ======================== ===================
slow_1p08V_125C   1.08 V, 125 C             1.08 V, 125 C            1.12 x extracted
typ_1p20V_25C     1.20 V, 25 C              1.20 V, 25 C             1.00 x extracted
fast_1p32V_m40C   1.32 V, -40 C             1.32 V, -55 C            0.88 x extracted
================= ========================= ======================== ===================

The view for each analysis of the chip is listed below.

============================================= ================================================================
Analysis                                      Views
============================================= ================================================================
Chip timing, functional mode, one corner      Liberty of that corner with the chip's own constraints
Chip setup and hold at every corner           Liberty of each corner. On run P25 slow_1p08V_125C binds
                                              setup (+0.278 ns) and fast_1p32V_m40C binds hold
                                              (+0.092 ns) in sign-off.
Block timing at the chip level, either mode   netlist, SPEF of the corner, SDC of the mode
Shift mode at the chip level                  netlist, SPEF and ``jargeau_pwm_shift.sdc``, since the Liberty
                                              model holds the functional mode only
Placement and routing                         LEF abstract
Layout merge, DRC and LVS                     GDS and netlist
============================================= ================================================================

7.2 Liberty models
------------------

``flow/views.tcl`` runs once per corner, in an OpenROAD session that loads
only that corner's cell and SRAM Liberty and its SPEF. With several corners
in one session the fast model takes the slow corner's clock-to-output
delays, which would hide hold misses at the chip level. The session reads
the functional mode of ``constraints/jargeau_pwm.sdc`` (``scan_en`` and
``scan_mode`` at 0) with propagated clocks and writes the model with
``write_timing_model``. For the ECO the session reads the kit update's cell
Liberty copies, named by ``LIBERTY_DIR``, and stops if a copy is missing.

Each model holds the setup and hold checks of every input against its
clock, the clock-to-output arcs of every output as tables over the output
load, and the insertion delay of each clock pin as minimum and maximum
clock tree path arcs. VDD and VSS are ``pg_pin`` groups, so the signal pins
are those of the RTL. The model leaves out the port delays, port loads and
derates of the constraints. It also leaves out their ``sg13g2_buf_4``
driver on every input, so the chip times its own driver into the model's
pin capacitance. The shift mode is not modelled.

7.3 LEF abstract
----------------

The abstract is 1641.12 x 1262.52 um with every signal pin as placed in the
layout and the supply pins VDD and VSS, which include the TopMetal1
stripes of section 5. Its obstructions follow the block's own shapes on
Metal1 to TopMetal1, merged across gaps of up to 10 routing pitches. Each
signal pin is kept clear of obstruction by its layer's minimum spacing, so
that the chip's router can reach it. The keep-out square of section 1 has
no obstruction on any layer, and TopMetal2 has none over the whole block.

The abstract's outline is the full rectangle, since its obstructions do
not describe the notch of the keep-out to a placer. The chip must place the
PWM PLL inside that rectangle and allow the overlap.

7.4 Constraints
---------------

``constraints/jargeau_pwm.sdc`` is the block's own file for both modes. It
selects the mode from ``SIGNOFF_MODE``, sets propagated clocks when
``clock_tree_built`` is 1, and sources a Tcl file of the sign-off installation
for the mean clock arrival at the block's registers, so other tools cannot
read it. The views hold a plain SDC of each mode instead.

``scripts/write_plain_sdc.tcl`` reads the constraints in one mode on the
final database, with the three corners and their SPEF, and writes what the
session holds with ``write_sdc``. Every figure is a number, every object a
named port, pin or clock, and the clocks are propagated. The port delays
keep the specification's budgets and count from the clock arrival at a
named register clock pin (``-reference_pin``), the register nearest the
mean arrival of its clock at every corner. On run P25 these are the
registers below, the same in both modes (``views/jargeau_pwm_func.sdc`` and
``views/jargeau_pwm_shift.sdc``).

============ =====================================================
Clock        Reference pin
============ =====================================================
clk_core     ``u_correct.g_capture[5].index_a[2]$_DFF_P_/CLK``
clk_cfg      ``u_cfg_reset_sync.sync_n$_DFF_P_/CLK``
clk_rail     ``u_rail_cic.delay_3[56]$_SDFFE_PN0P_/CLK``
============ =====================================================

The plain SDC keeps the input driving cell, the output load, the case
analysis of the mode, the derates and the exceptions of the block's file.
Its pin names are those of the block's netlist, so a tool that reads it
at the chip level must read it in the block's own scope.

7.5 Checks of the views
-----------------------

``scripts/check_plain_sdc.tcl`` runs in ``sta`` on the netlist with the
typical Liberty. It reads the plain SDC alone in that session and the
block's own constraints in the same mode in a second, clean ``sta``
session. It fails unless the plain file holds no ``source`` command, no
variable outside braces, no Tcl command and no sign-off name, and both
sessions give the same clocks (name, period, propagation and source pin)
and the same constrained endpoints, found path by path for setup and hold.
``make views`` and ``make eco-views`` run it after each SDC, and a failed
check deletes that SDC.

On run P25 both files passed. The functional mode has 3 clocks and 13,536
constrained endpoints (13,602 for setup, 13,449 for hold), the shift mode 3
clocks of 50 ns and 20,073 endpoints, in both sessions. The check's tests
on changed inputs were made in release 1.0 on run P10's
``jargeau_pwm_func.sdc`` and were not repeated for release 1.1. The check
failed, with exit 1, on both changed copies.

- Without the two output delays of ``pwm_level[0]`` it found 13,342
  endpoints against 13,343, the missing one being ``pwm_level[0]``.
- With ``source /opt/signoff/sdc.tcl`` as its first line it found a source
  command and an installation name on line 1.

``scripts/check_pin_order.py`` judges the abstract's pins (section 2).

7.6 Views of release 1.2.1's frozen block (run P25)
---------------------------------------------------

The views were written from run P25's final database and SPEF by ``make
signoff``, whose target builds ``make views`` before its checks. The
figures of the Liberty models are listed below, for a rising clock edge
and, at ``pwm_level[0]``, a rising output. The insertion delays are the
models' minimum and maximum clock tree paths. The run time is the one that
``make views`` records beside each model.

================= ======================= ====================== ====================== ============
CORNER            clk_core to             clk_core insertion,    clk_cfg insertion,     Run time (s)
                  pwm_level[0], rising    min to max (ns)        min to max (ns)
                  at 20 fF (ns)
================= ======================= ====================== ====================== ============
fast_1p32V_m40C   1.102                   0.697 to 0.857         0.830 to 0.871         22
typ_1p20V_25C     1.668                   1.040 to 1.265         1.212 to 1.275         52
slow_1p08V_125C   2.668                   1.657 to 2.001         1.935 to 2.034         28
================= ======================= ====================== ====================== ============

Release 1.1's models gave ``clk_core`` 0.665 to 0.881 ns at the fast
corner and 1.584 to 2.023 ns at the slow corner (run P15R), so the tree of
release 1.2.1 spreads less. Release 1.2's fast model gave 1.063 ns from
``clk_core`` to ``pwm_level[0]`` (run P23). The clock-to-output delay is
interpolated at 20 fF between the table points at 1.0 and 23.4 fF. The
typical session includes the LEF abstract. Both plain SDC files passed
their check (section 7.5). Each Liberty session reported 1,045 drivers
without parasitics in the final stage's SPEF. These are 1,009 outputs of
spare cells, which have no net, and 36 drivers without a load. The
crossing report of section 3.2 counts them the same way, 0 of them with a
load.

7.7 Views of release 1.2.1's ECO (run P26)
------------------------------------------

``make eco-views`` writes the ECO's views from
``build/jargeau_pwm/eco/10_eco_limits.odb``, its SPEF and the kit update's
cell Liberty copies. The limit repair reads the ECO stage's extraction,
resizes the buffers that drive a net within the repair margins of a slew
or capacitance limit, routes those nets again and extracts again. In run
P26 the ECO stage's database held 3 slew violations at the kit update's
slow corner. The limit repair resized 2 buffers from ``sg13g2_buf_2`` to
``sg13g2_buf_8``, each with 8 loads, in one round, and left no slew or
capacitance violation (``eco/reports/10_eco_limits_timing.rpt``).

The ECO's sign-off holds its ports, pins, pin order and outline to those of
the frozen block (the ``frozen`` check of its configuration, 4 of 4 items
in run P26), so the ECO's abstract and pin table are those of section 2. On
the ECO's corners, with the kit update's cell Liberty and extraction rules,
run P26's sign-off gives a setup slack of +0.208 ns at the slow corner and
a hold slack of +0.080 ns at the fast corner. Its clk_core register skew
is 0.305 ns, 0.005 ns over the plan's goal of 0.30 ns, which the frozen
block meets with 0.274 ns (section 3.2). The ECO's Liberty views are
written from those cell Liberty copies, so chip timing with the ECO's views
must also use the kit update's cell Liberty and rules. The base layers
freeze at this database (section 8).

The figures of the ECO's Liberty models of run P26 are listed below, as in
section 7.6. The first two load points of these models' tables are 1.0 and
46.8 fF, and the clock-to-output delay at 20 fF is interpolated between
them.

================= ======================= ====================== ====================== ============
CORNER            clk_core to             clk_core insertion,    clk_cfg insertion,     Run time (s)
                  pwm_level[0], rising    min to max (ns)        min to max (ns)
                  at 20 fF (ns)
================= ======================= ====================== ====================== ============
fast_1p32V_m40C   1.087                   0.714 to 0.884         0.837 to 0.880         29
typ_1p20V_25C     1.643                   1.059 to 1.306         1.224 to 1.291         64
slow_1p08V_125C   2.631                   1.689 to 2.063         1.957 to 2.062         28
================= ======================= ====================== ====================== ============

Each of these Liberty sessions reported 1,045 drivers without parasitics,
as in section 7.6. The worst crossing paths of the ECO are listed below.
They come from the script of section 3.2, run the same way on run P26's
ECO database, with its SPEF and with ``LIBERTY_DIR`` set to the kit
update's copies in ``build/jargeau_pwm/kit_update``. In the functional
mode the 12 slacks are also those of run P26's sign-off slack file at the
same endpoints, to 0.001 ns.

=============== ============== ============== ============== ==============
Corner, func    Setup cfg to   Setup core to  Hold cfg to    Hold core to
                core (ns)      cfg (ns)       core (ns)      cfg (ns)
=============== ============== ============== ============== ==============
slow_1p08V_125C +1.741         +2.497         +0.305         +0.678
typ_1p20V_25C   +3.994         +4.387         +0.192         +0.372
fast_1p32V_m40C +5.279         +5.489         +0.144         +0.171
=============== ============== ============== ============== ==============

The worst setup path from ``clk_cfg`` to ``clk_core`` is
``u_cfg_regs.u_axil.aw_addr[10]`` to ``u_win_core.sel[1]`` at every corner,
and the worst one from ``clk_core`` to ``clk_cfg`` is
``u_core_reset_sync.sync_n`` to ``u_cfg_regs.u_axil.rdata_q[29]`` at every
corner. The worst hold paths from ``clk_cfg`` to ``clk_core`` run from
``u_cfg_regs.u_axil.w_data`` to ``u_win_core.wdata``, bit 30 at the fast
corner, and are the same in the shift mode. In the functional mode the
worst hold path from ``clk_core`` to ``clk_cfg`` is
``u_halfband.swap_done`` to ``u_cfg_regs.swap_wait`` at every corner. In
the shift mode it is the path from the input ``scan_in[7]``, timed against
``clk_core``, to the scan data input of ``u_cfg_regs.u_axil.rdata_q[3]``,
with +0.141 ns at the fast corner.

With the ECO's views the chip must deliver the rising edge of ``clk_cfg``
at most 0.17 ns after that of ``clk_core`` in the functional mode
(+0.171 ns) and at most 0.14 ns after it in the shift mode (+0.141 ns). It
must deliver it at most 0.14 ns before that of ``clk_core`` in both modes
(+0.144 ns). An edge between 0.14 ns before and 0.14 ns after that of
``clk_core`` meets the windows of both levels in both modes (section 3.2).
Setup leaves at least 1.74 ns either way at every corner.

The ECO made 4,897 cell changes in run P26, 11.38% of the frozen block's
43,030 standard cells without fill, taps, decaps and ties (limit 15%,
6,454), as ``make eco-changes`` counts them on the limit repair's netlist.
Sign-off gives a share of 10.95% on its own base. The 2 buffers that the
limit repair resized are cells that the ECO stage added, so the count is
the ECO stage's. The ECO holds no banned instance (``make
eco-banned-check``). Release 1.1's ECO is described in the notes of commit
b9ee729.

8. Spare cells and metal-only changes
=====================================

Release 1.2.1 holds the spare cells of release 1.2 for functional changes
made in metal only. The figures below are run P25's spares stage report
(``reports/4_spares.rpt``) and its own checks of the final database, with
run P26's own checks of the ECO database. On both databases check_spares
found every spare cell of the manifest present, fixed, at its place and
with its inputs on their tie nets. The base layers of the block freeze at
the kit-update ECO database, which is the limit repair's database,
``build/jargeau_pwm/eco/10_eco_limits.odb``. A later change starts from
that database, connects spare cells and routes its nets on Metal1 to
Metal5, and adds, moves, resizes and removes no cell. The chip's base
layers can then be frozen with the ECO's GDS. The specification gives the
sizing and the procedure (Jargeau-PWM block specification, section 10).

8.1 Where and which
-------------------

The spares stage (``flow/4_spares.tcl``) places them after the power grid
and before global placement, fixed, so that placement, the clock tree,
repair and the ECO work around them. Every spare cell and tie net is named
``spare_<group>_...``. The groups are listed below.

=================== ======= =============================================================
Groups              Count   Content
=================== ======= =============================================================
grid, ``spare_gNN`` 53      the general mix (13 gates, 4 tielo) on a 190 um grid clear of
                            the SRAMs, their halos and the keep-out
channel,            4       the general mix in the half-band channel, clear of the
``spare_chN``               history SRAMs' read data outputs by 50 um
Farrow cluster,     1       148 cells for the CLIP change at the Farrow output stage,
``spare_farrow``            18 of them flops, and 44 ties
configuration       1       76 gates for the CLIP decode and read merge beside
cluster,                    ``jp_cfg_regs``, and 20 ties
``spare_cfg``
=================== ======= =============================================================

The general mix is 2 sg13g2_inv_2, 2 sg13g2_nand2_2, 2 sg13g2_nor2_2, 1
sg13g2_a21oi_2, 1 sg13g2_o21ai_1, 1 sg13g2_mux2_2, 1 sg13g2_xor2_1, 1
sg13g2_xnor2_1, 1 sg13g2_buf_4 and 1 sg13g2_dlygate4sd1_1. 44 of the 57
general groups also hold one sg13g2_sdfrbp_1 and its sg13g2_tiehi, so that
every row of the block has a spare flop within 197 um. In all there are
1,345 spare cells of 17,755.7 um2, among them 62 spare flops. No spare is
a cell that the kit update bans.

Every spare input is tied, reset pins high and other inputs low, with at
most 8 loads on a tie net. Spare outputs are open. The spare gates, ties
and tie nets are dont-touch in the database; the spare flops are fixed but
not dont-touch, since the tools must connect their clock and scan pins.
Each spare flop is clocked by the tree of its region (``clk_cfg`` for the
2 flops beside the configuration cluster, ``clk_core`` for the other 60)
and stitched into its domain's scan chain, so it is a sink of the tree,
counted in the clock power, and shifted by the tester.

8.2 How a metal-only change uses them
-------------------------------------

A change taps register outputs or nets whose slack covers a splice: a
spare gate put into a net adds two wires, and at the reach of 197 um the
splice costs up to 1.0 ns at the slow corner of the kit update, so a
spliced net needs 1.2 ns of setup slack (specification, section 10.3). The
RTL and testbench change is a patch in ``eco/`` applied to copies, mapped
alone and bound to spares of the same master within reach of its site. Its
sign-off configuration, ``jargeau_pwm_meco``, has the same limits, the kit
update's corners, and a ``[frozen]`` table that starts from release 1.2's
kit-update ECO database and keeps its base layers, ports, pins, pin order
and outline. Its change list is bound to release 1.2's netlist and spare
places, so this level is not part of ``make signoff`` for release 1.2.1.
An antenna violation on a new net is repaired by a layer change, not a
diode. The chip must expect the block's metal layers, its
views and its timing to change with such a change; its pins and outline do
not.
