.. ===========================================================================
.. plan.rst -- Jargeau-PWM specification, floorplan and clocking
.. ===========================================================================

===============================
Jargeau-PWM block specification
===============================

Jargeau-PWM is an eight-channel noise-shaped PWM modulator with supply and
dead-time correction, for a networked class-D amplifier controller. It takes
eight channels of 24-bit, 48 kHz audio on a valid/ready stream and drives
sixteen half-bridge outputs, two per channel in BD modulation. Each output is
a level plus a 4-bit code for the fine-delay cells of the pad ring. The block
is built in IHP SG13G2 at 135.168 MHz with eight single-port SRAMs. The level
name and top module is ``jargeau_pwm``.

1. Overview
===========

1.1 Data path
-------------

The signal chain of one channel is shown below. Every stage is shared by the
eight channels in time.

#. ``jp_audio_in`` collects one complete frame (channels 0 to 7) from the
   stream and hands it over every 2816 core cycles (48 kHz).
#. ``jp_halfband`` doubles the rate with a symmetric half-band filter of 127
   taps (32 coefficient pairs and a centre tap), one pre-adder and one
   25 x 18 multiply-accumulate. Its history is held in four 256x32 SRAMs and
   its coefficients in a fifth.
#. ``jp_farrow`` brings each channel from 96 kHz to 4.224 MHz with a cubic
   Lagrange (Farrow) interpolator, mu = k/44.
#. ``jp_noise_shaper`` quantizes each sample to one of 513 duty levels with a
   fourth-order noise-shaping loop.
#. ``jp_correct`` scales each duty by the reciprocal of the measured rail
   (from ``jp_rail_cic``, ``jp_rail_fir`` and ``jp_recip``) with error
   feedback of the rounding remainder, and adds the dead-time offsets from
   two 256x32 tables.
#. ``jp_edge_seq`` turns the edge positions into levels and fine codes on a
   2.112 MHz triangular carrier.

``jp_axil`` and ``jp_cfg_regs`` form the AXI4-Lite slave on ``clk_cfg``.
``jp_win_core`` carries SRAM window accesses into the core domain.
``jp_sched`` is the free-running schedule counter of the core domain.

1.2 Units
---------

The units and their memories are listed below.

=============== ========== ============================================ ========================
Module          Clock      Function                                     Memories
=============== ========== ============================================ ========================
jp_sched        clk_core   frame, sub-frame and slot counters           flops
jp_audio_in     clk_core   stream FIFO, frame assembly, underrun        flops (16 words)
jp_halfband     clk_core   half-band interpolator x2                    4 x 256x32 history,
                                                                        1 x 256x32 coefficients
jp_farrow       clk_core   cubic Lagrange interpolator x44              flops
jp_noise_shaper clk_core   fourth-order noise shaper, quantizer         flops
jp_rail_cic     clk_rail   four third-order CIC decimators, R = 32      flops
jp_rail_fir     clk_core   four 64-tap decimating FIR filters, x2       1 x 256x16 history
jp_recip        clk_core   rail clamp, seed table, Newton-Raphson       flops
jp_correct      clk_core   gain multiply, error feedback, dead time     2 x 256x32 tables
jp_edge_seq     clk_core   carrier, BD edges, levels and fine codes     flops
jp_axil         clk_cfg    AXI4-Lite slave                              flops
jp_cfg_regs     clk_cfg    register file, SRAM window requests          flops
=============== ========== ============================================ ========================

The wrappers ``jp_sram_256x32``, ``jp_sram_256x16``, ``jp_clock_gate``,
``jp_sync2`` and ``jp_reset_sync`` hold every kit macro, clock gate and
synchronizer. The top parameter ``FARROW_MULTS`` (1 to 3) sets the number of
Farrow multipliers. Throughput and output values do not depend on it. It is
set to 1, the value nearest the planned 32,000 cells at the first synthesis
(33,960 cells without ABC buffers, against 35,654 at 2 and 36,789 at 3,
runs/cells.rst).

.. include:: plan/internal.rst

2. Clocks and resets
====================

2.1 Clocks
----------

The block has three functional clocks and one test clock.

============ =========== ================ ========================================
Clock        Period (ns) Frequency (MHz)  Source
============ =========== ================ ========================================
clk_core     7.3982      135.168          PWM PLL, enters at the north-east corner
clk_cfg      14.7964     67.584           chip clock generator, clk_core / 2
clk_rail     162.7604    6.144            rail monitors, asynchronous
shift        50.0        20.0             tester, on all three clock ports
============ =========== ================ ========================================

``clk_cfg`` is synchronous to ``clk_core``. Its rising edge is aligned with
every second rising edge of ``clk_core`` at the block's pins. Paths between
the two clocks are timed in one core period, with no synchronizer.
``clk_rail`` is asynchronous. Rail words cross into ``clk_core`` as held
words, qualified by a toggle that a two-flop synchronizer carries.

2.2 Resets
----------

``rst_core_n``, ``rst_cfg_n`` and ``rst_rail_n`` are active low. Each passes
through its own ``jp_reset_sync`` (two flops), which synchronizes both its
assertion and its release to the domain's clock. Every register of a domain
is reset synchronously from that output, so that an SRAM input never changes
inside its setup window and no register of the other synchronous domain
sees an unclocked change. Only the PWM output registers are also cleared
asynchronously by ``rst_core_n`` itself, so that the outputs go low
without a running clock. With ``scan_mode`` = 1 each synchronizer is
bypassed and the reset port drives the domain directly.

The effect of each domain's reset alone is given below. SRAM contents
survive every reset.

=========== ==================================================================
Reset       Effect
=========== ==================================================================
rst_core_n  Every ``pwm_level`` goes low and every ``pwm_fine`` to 0 at once.
            ``s_audio_ready`` falls. The FIFO empties, the schedule restarts
            at frame cycle 0 and the half-band history is cleared (256 cycles,
            all four history SRAMs at once) before ``s_audio_ready`` rises again. The active
            coefficient page returns to 0 and the coefficient set is marked
            not valid, so the outputs stay in the safe state until a page
            swap completes (section 5.8). Rail registers return to nominal.
rst_cfg_n   Registers return to their reset values (outputs disabled). The
            edge sequencer enters the safe state at the next carrier
            boundary. The AXI ready signals stay low while in reset. A window
            request in flight is withdrawn.
rst_rail_n  The CIC integrators and combs clear. The core keeps the last good
            decimated rail values, flagged stale, until the CIC and FIR have
            refilled (section 5.5).
=========== ==================================================================

3. Schedule
===========

``jp_sched`` counts the frame cycle ``frame_cyc`` from 0 to 2815 and wraps.
All core-domain timing follows from it.

============== ============= ==================================================
Period         Cycles        Meaning
============== ============= ==================================================
frame          2816          one input sample of every channel (48 kHz)
half-band      1408          one half-band output of every channel (96 kHz)
sub-frame      32            one update of every channel (4.224 MHz)
slot           4             one channel; channel c owns slot c of a sub-frame
carrier        64            triangular carrier (2.112 MHz)
============== ============= ==================================================

The sub-frame index is ``sf = frame_cyc / 32`` (0 to 87) and the Farrow
phase is ``k = sf mod 44``. The slot of channel c starts at
``frame_cyc mod 32 = 4c``.

The carrier of channel c lags channel 0 by 4c cycles, so every half-carrier
of channel c starts at the first cycle of its slot. The half-carrier that
starts in sub-frame ``sf`` is a rising half (carrier counting up) when ``sf``
is even and a falling half when ``sf`` is odd, for every channel.

Fixed schedule points are given below, as frame cycles or as frame cycles
modulo 32.

=========================== =============================== ==============================
Event                       Cycle                           Unit
=========================== =============================== ==============================
frame hand-over             frame_cyc = 0                   jp_audio_in to jp_halfband
half-band burst             frame_cyc = 3 to 276            jp_halfband
Farrow window push, y[2n]   frame_cyc = 1344                jp_farrow
Farrow window push, y[2n+1] frame_cyc = 2752                jp_farrow
rail register r load        frame_cyc mod 32 = 8r - 6       jp_recip
reciprocal register r load  frame_cyc mod 32 = 8r           jp_recip
edge register c load        frame_cyc mod 32 = 4c + 4       jp_correct to jp_edge_seq
=========================== =============================== ==============================

All cycles modulo 32 are taken modulo 32 again, so the rail register of
rail 0 loads at 26 of the sub-frame before.

``frame_cyc`` is 0 in the first cycle after the synchronized core reset is
released, so frame 0 starts there. No frame is handed over before the
half-band history clear has finished, so frame 0 after a core reset carries
no samples. The sample ``x[n]`` of a channel is the
one handed over at frame_cyc = 0 of frame n.

The Farrow window of a channel after the push of ``y[q]`` is
``(y[q-3], y[q-2], y[q-1], y[q])``. The push of ``y[2n]`` at frame_cyc = 1344
of frame n serves sub-frames 44 to 87 of frame n, and the push of
``y[2n+1]`` at frame_cyc = 2752 serves sub-frames 0 to 43 of frame n+1.
The window registers of channel c take the push at 1363 + 4c and
2771 + 4c, right after their last old read (section 5.3). The
Farrow output of sub-frame ``sf`` interpolates between ``y[q-2]`` and
``y[q-1]`` at mu = k/44.

The edge register of channel c that loads at frame_cyc = 32 sf + 4c + 4
holds the edge positions of the half-carrier that starts at
32 (sf+1) + 4c. It is computed from the noise shaper's output for the Farrow
output of sub-frame sf - 1 and from the reciprocal register of rail c/2
loaded in sub-frame sf.

4. Number formats
=================

=================== ========== ======================================================
Signal              Format     Meaning
=================== ========== ======================================================
audio sample        s24        full scale (FS) = 2^23
half-band output    s25        FS = 2^23, saturated to +/-(2^24 - 1) (one guard bit)
Farrow output       s25        FS = 2^23, saturated to +/-L, L = 15728640
shaper input        s25        1 duty step = 2^16 units, so FS = 128 steps
quantized duty y    s10        -256 to +256 steps (513 levels)
leg duty T          u10        0 to 512 fine steps per half-carrier
rail word           u16        nominal rail = 16384
coefficient         s18        16 fractional bits, in bits [17:0] of the SRAM word
dead-time offset    s16        fine steps (1/16 core cycle)
=================== ========== ======================================================

Full scale maps to a duty amplitude of 128 steps of 256, so a full-scale
sine moves leg A between 25% and 75%. The Farrow output is saturated to
L = 240 steps (1.875 FS), below the 255.3 steps up to which the noise shaper
is proved free of clipping (section 5.4). The clipped tone of 1.41 FS
(181 steps) passes unsaturated.

5. Units
========

.. include:: plan/audio_in.rst
.. include:: plan/halfband.rst
.. include:: plan/farrow.rst
.. include:: plan/noise_shaper.rst
.. include:: plan/rail.rst
.. include:: plan/correct.rst
.. include:: plan/edge_seq.rst
.. include:: plan/config.rst

6. Ports
========

6.1 Port list
-------------

Every port of ``jargeau_pwm`` is listed below.

=================== ===== ======= ========== ===============================================
Port                Dir   Width   Clock      Function
=================== ===== ======= ========== ===============================================
clk_core            in    1                  core clock, 135.168 MHz
rst_core_n          in    1       clk_core   core reset, active low
clk_cfg             in    1                  configuration clock, 67.584 MHz
rst_cfg_n           in    1       clk_cfg    configuration reset, active low
clk_rail            in    1                  rail monitor clock, 6.144 MHz
rst_rail_n          in    1       clk_rail   rail reset, active low
s_audio_data        in    24      clk_core   sample, two's complement
s_audio_chan        in    3       clk_core   channel tag
s_audio_valid       in    1       clk_core   word valid
s_audio_ready       out   1       clk_core   word accepted when valid and ready
s_axi_awaddr        in    12      clk_cfg    write address
s_axi_awvalid       in    1       clk_cfg
s_axi_awready       out   1       clk_cfg
s_axi_wdata         in    32      clk_cfg
s_axi_wstrb         in    4       clk_cfg    byte strobes, also the SRAM bit masks
s_axi_wvalid        in    1       clk_cfg
s_axi_wready        out   1       clk_cfg
s_axi_bresp         out   2       clk_cfg    OKAY (0) or SLVERR (2)
s_axi_bvalid        out   1       clk_cfg
s_axi_bready        in    1       clk_cfg
s_axi_araddr        in    12      clk_cfg    read address
s_axi_arvalid       in    1       clk_cfg
s_axi_arready       out   1       clk_cfg
s_axi_rdata         out   32      clk_cfg
s_axi_rresp         out   2       clk_cfg    OKAY (0) or SLVERR (2)
s_axi_rvalid        out   1       clk_cfg
s_axi_rready        in    1       clk_cfg
pwm_level           out   16      clk_core   output 2c = channel c leg A, 2c+1 = leg B
pwm_fine            out   64      clk_core   pwm_fine[4i+3:4i] belongs to output i
rail_bits           in    4       clk_rail   sigma-delta bitstream of rail r on bit r
scan_en             in    1       shift      scan enable
scan_mode           in    1                  test mode, held at 1 in shift mode
scan_in             in    8       shift      chain inputs
scan_out            out   8       shift      chain outputs
=================== ===== ======= ========== ===============================================

Channel c uses rail c/2 (integer division).

.. include:: plan/model.rst

8. RTL freeze
=============

The RTL was frozen at commit 77e5e56, and the first full pass to GDS (runs
P5 and P6) called for no RTL change. Releases 1.0 to 1.2 were built from it.
A later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

Commit 40a7b22 changes the RTL for two faults found after release 1.2
(design review, section 5): a swap lost by a core reset that begins just
after the swap is taken (``jp_cfg_regs``, ``jp_win_core``), and a rail
value written at a phase set by ``clk_rail``, so that the rail-to-edge
latency ran from 11 to 46 cycles (``jp_rail_fir``). The block is laid out
again from that RTL (run P25), and the kit update's ECO runs on the new
frozen database.


9. Physical design
==================

9.1 Outline
-----------

The outline is fixed at RTL freeze. Utilization is defined as (standard-cell
area + macro area) / (core area - keep-out area), with every flop counted at
the area of its scan twin. The frozen netlist gives the figures below (stage
2_floorplan of the frozen RTL).

================================ ==================
Figure                           Value
================================ ==================
Standard-cell area with scan     658,402 um2
Macro area (eight SRAMs)         374,547 um2
Keep-out (PWM PLL)               300 x 300 um
Starting utilization             52%
Aspect ratio (width : height)    1.3 : 1
================================ ==================

The core area is then (658,402 + 374,547) / 0.52 + 90,000 = 2,076,440 um2.
The height sqrt(2,076,440 / 1.3) = 1263.8 um is rounded to 334 rows of
3.78 um (1262.52 um), and the width 1.3 x 1262.52 um to 3419 sites of
0.48 um (1641.12 um). The die is 1641.12 x 1262.52 um (2,071,947 um2, keep-out
included), and the block has no supply ring, so the core fills the die. The
starting utilization of the frozen netlist is 52.1% on this outline.
``flow/2_floorplan.tcl`` takes these figures as fixed and reports the
utilization that results. Clock tree, repair and tie cells add area after
placement; the 52% target applies at global placement.

9.2 Decoupling capacitance
--------------------------

The block draws its switching charge from the supply in a short burst after
each clk_core edge. On run P6 the sign-off power on the workload was
56.55 mW at 1.20 V and 135.168 MHz, which is a switched capacitance of
P / (V^2 f) = 290 pF per cycle. Holding the local droop of one cycle's charge
to 5% of the supply by charge sharing alone would need about 20 times that,
5.8 nF. The decap cells of the kit hold a thin-oxide gate of 2.84 um2
(sg13g2_decap_8, 12.7 um2 of cell) or 1.42 um2 (sg13g2_decap_4, 7.26 um2 of
cell). The free sites after placement (about 40% of the core outside the
SRAMs) cannot reach 5.8 nF of decap, so the gates of idle logic carry the
rest, and the flow places decap cells in every free gap of four sites or
more. Filler cells take the gaps of one to three sites. Decap and filler
cells are placed before detailed routing, so the router keeps its wires
clear of the decap cells' Metal1. They draw 0.4 to 0.8 nW of leakage each at
the typical corner.

9.3 Long nets
-------------

Repair judges a net that it has just built on an estimated route, and after
routing on none at all, so every signal net longer than 500 um is cut by
length as well as by its slew. The figure follows from the tightest input
slew limit, 0.595 ns on the SRAM pins at the slow corner. A sg13g2_buf_2
reaches it at 186 fF of load (its slow-corner table gives 0.418 ns at
130 fF and 0.687 ns at 216 fF). With 10% of repair margin and 16 fF of pins,
150 fF are left for the wire. Signal wire is estimated at 0.156 fF/um at
the typical corner (the fit to extraction in runs/correlation.rst),
0.175 fF/um at the slow corner, and the kit update raises it by 10% to
0.192 fF/um, so 780 um would reach the limit. The flow cuts at 500 um,
which also covers the antenna diodes on a long net.

9.4 Clock tree
--------------

The clock trees follow the document "Clock tree plan": buffers sized by
load, clock gates beside their registers, clock-gate and SRAM clock pins
trimmed toward clk_core's ungated registers, a skew goal of 0.30 ns for
clk_core's registers at the slow corner, and clk_cfg and clk_rail arriving
0.09 +- 0.06 ns ahead of clk_core at the crossing registers on placement
estimates.

10. Spare cells
===============

10.1 Purpose
------------

Functional changes after release 1.2 are made in metal only. Release 1.2
places spare cells in the frozen block for them: general groups on a grid,
general groups in the half-band channel, and two sized clusters. This
section sizes them. Its figures come from the sizing case of section 10.2,
mapped alone, and from the slow-corner Liberty of the kit. Section 10.10
lists the figures that the spares stage places and that its check cites.
Figures of the placed block are those of run P19.

10.2 Sizing case
----------------

The sizing case is the next change, made in metal after release 1.2 and
not built now. It adds the register below (RW1C: read, and write one to
clear).

=============== ============ ======= =================== ===========================================
Offset          Name         Access  Reset               Content
=============== ============ ======= =================== ===========================================
0x028           CLIP         RW1C    0x0000_0000         bits [7:0] saturation flag of channel c
                                     (rst_core_n)
0x02C to 0x3FC  unmapped     none                        SLVERR, read data 0
=============== ============ ======= =================== ===========================================

Bit c is set when the Farrow output of channel c is saturated to +L or -L,
with L = 15,728,640 (section 4). The flag reads the output word, so an
output of exactly +L or -L also sets it. The bit stays set until a write
with bit c = 1 and ``s_axi_wstrb[0]`` = 1 clears it. A write with
``s_axi_wstrb[0]`` low has no effect and is answered with OKAY.

A clear written from ``clk_cfg`` is seen in two core cycles. It acts in
exactly one, the first. A saturation in any core cycle from the write's
acceptance to the clear's effect leaves the bit set, since a set wins over
a clear in the same cycle. The flags are ``clk_core`` registers reset by the
core reset; a configuration reset alone leaves them. While the core domain
is in reset, an access to CLIP completes with SLVERR and has no effect; a
read returns 0.

The change has two parts, one at each site.

- At the Farrow output stage (``clk_core``): eight flags, the set logic fed
  by ``fw_valid``, ``fw_chan`` and ``fw_data``, and one flop that lets the
  clear act in the first core cycle only.
- Beside ``jp_cfg_regs`` (``clk_cfg``): the decode of word index 10, the
  clear request, SLVERR during a core reset and the merge of the flags into
  the read data.

Seventeen new nets run between the two sites: the eight flags to the read
merge, and the clear request and write data bits [7:0] to the flags.

A sizing model of the change holds each part in one module:
``spares/clip_flags.sv`` and ``spares/clip_decode.sv``. The model is not
the design and is not in design.json. ``make spare-sizing`` maps each
module alone with the synthesis settings of stage 1 (the slow-corner
Liberty, the kit's dont-use list, the flop mapping and the ABC script at
the core period), stops if a mapped cell is one that the late kit update
bans, and prints the cells by type. Its result is below (from run SP1,
``make spare-sizing``, 3 s).

==================== ========== ===========
Cell                 clip_flags clip_decode
==================== ========== ===========
sg13g2_dfrbpq_1      9          0
sg13g2_a21oi_1       9          1
sg13g2_a22oi_1       1          0
sg13g2_and2_1        1          0
sg13g2_and3_1        0          1
sg13g2_inv_1         17         4
sg13g2_nand2_1       1          1
sg13g2_nand2b_1      1          8
sg13g2_nand3_1       0          8
sg13g2_nand4_1       10         1
sg13g2_nor2_1        5          3
sg13g2_nor3_1        0          1
sg13g2_nor4_1        4          0
sg13g2_o21ai_1       8          0
sg13g2_or4_1         0          1
sg13g2_tiehi         1          0
cells                67         29
flops                9          0
ties                 1          0
gates                57         29
ABC buffers          0          0
==================== ========== ===========

The change needs 9 ``clk_core`` flops and 86 gates: 57 gates at the Farrow
output stage and 29 beside ``jp_cfg_regs``. The tie of ``clip_flags`` holds
the reset pins of the mapped flops; a spare flop's reset pin is held by its
own tie already, so the change needs no tie of its own. The first estimate
was 8 flops and about 45 gates at the Farrow output stage. The mapping
adds a flop for the one-cycle clear and 12 gates, of which 8 invert
the write data bits.

10.3 Splice budget and grid pitch
---------------------------------

A spare gate put into an existing net cuts it in two. The old driver then
drives a wire of length L to the spare, and the spare drives a wire of
length L back to the old loads. The splice adds two delays: the old
driver's delay into the new wire less its delay into the old loads alone,
and the whole delay of the spare. A metal-only change cannot resize either
cell.

``python3 spares/splice_budget.py`` times both stages with the tables of
the kit's slow-corner Liberty (sg13g2_stdcell_slow_1p08V_125C), worst arc
and worst edge. The old drivers are drive-1 cells: the register output of
sg13g2_sdfrbpq_1, sg13g2_inv_1 and sg13g2_nand2_1. The spares are the
weakest of the mix: sg13g2_o21ai_1, sg13g2_xor2_1 and sg13g2_xnor2_1, which
the kit has at drive 1 only. The inputs are below.

============================== ==========================================================
Input                          Value
============================== ==========================================================
signal wire                    0.156 fF/um and 1.34 ohm/um at the typical corner (stage
                               estimates fitted to extraction)
slow corner                    capacitance x 1.12: 0.175 fF/um
kit update                     capacitance x 1.10 more: 0.192 fF/um
old driver's input slew        0.1875 ns: the clock slew limit of 0.150 ns at the typical
                               corner, times 1.25 for the slow corner
spare's input slew             the old driver's output slew and the wire's step response
                               (2.2 times its Elmore delay), added as squares
old loads                      5.6 fF, two drive-1 inputs
wire delay                     Elmore, wire resistance times half its capacitance plus
                               the far-end load
============================== ==========================================================

The splice cost at the slow corner is below (from run SP1,
``python3 spares/splice_budget.py``, 1 s). Driver and spare columns are those of
the worst pair on the kit update's wire.

========= ============= ============= =========== =========== ======================
L (um)    Release 1.2   Kit update    Driver (ns) Spare (ns)  Worst pair
          wire (ns)     wire (ns)
========= ============= ============= =========== =========== ======================
50        0.378         0.396         0.076       0.320       nand2_1 to xor2_1
100       0.557         0.590         0.153       0.437       nand2_1 to xor2_1
150       0.740         0.797         0.206       0.592       nand2_1 to o21ai_1
200       0.933         1.009         0.274       0.734       nand2_1 to o21ai_1
250       1.126         1.222         0.343       0.879       nand2_1 to o21ai_1
300       1.322         1.439         0.412       1.027       nand2_1 to o21ai_1
350       1.520         1.654         0.482       1.173       nand2_1 to o21ai_1
400       1.717         1.870         0.552       1.318       nand2_1 to o21ai_1
========= ============= ============= =========== =========== ======================

A register output costs less than the worst pair: 0.850 ns at 200 um on
the kit update's wire (0.172 ns on sg13g2_sdfrbpq_1 and 0.678 ns on
sg13g2_o21ai_1).

Budget. The worst setup slack of release 1.2 is +0.29 ns, below the cost of
any splice, so spares are not meant for every net. The budget of one
splice is 1.0 ns, about one seventh of the core period of 7.398 ns. A net
qualifies when its worst setup slack at the slow corner of the kit update
is at least 1.2 ns: the budget plus the repair stage's setup margin of
0.20 ns against extraction. Such nets are register outputs above all, and
the nets of the ``clk_cfg`` domain, whose paths within that domain have a
period of 14.796 ns. A tap, which adds a load and no gate, costs only the
first of the two delays. The later change's specification names each
tapped or spliced net and its slack.

Reach and pitch. The reach is the longest wire whose splice fits the
budget: 197 um on the kit update's wire (217 um on release 1.2's). The
later change signs off on the kit update's corners, so the reach is
197 um. On a square grid the farthest point lies one pitch from its nearest
group in Manhattan distance, so the pitch is the reach rounded down to
10 um: 190 um. A point inside the grid then has at least 2 groups within
the reach, and 2.15 on average (2 x 197^2 / 190^2).

10.4 General groups
-------------------

The general group's mix is below. Each cell type covers one kind of
change, and the drive-2 size is used wherever the kit has one, so drive 1
remains only for the three types that the kit has at drive 1 alone and for
the delay cell.

======================= ===== =====================================================
Cell                    Count Use
======================= ===== =====================================================
sg13g2_inv_2            2     inversion, a repeater pair
sg13g2_nand2_2          2     AND and OR with inversion
sg13g2_nor2_2           2     AND and OR with inversion
sg13g2_a21oi_2          1     AND-OR, a gated set or clear
sg13g2_o21ai_1          1     OR-AND
sg13g2_mux2_2           1     select, a load enable
sg13g2_xor2_1           1     parity, compare, a conditional inversion
sg13g2_xnor2_1          1     equality compare
sg13g2_buf_4            1     repeater or driver of a long new net
sg13g2_dlygate4sd1_1    1     hold fix on a changed path
sg13g2_tielo            4     the 25 held inputs, 7, 6, 6 and 6 loads
======================= ===== =====================================================

A group has 13 gates and 4 ties: 17 cells and 188.7 um2. A group that
holds a spare flop (section 10.8) adds one sg13g2_sdfrbp_1 and one
sg13g2_tiehi for its reset pin, and its data input joins the tielo nets:
19 cells and 264.9 um2. No cell of the mix is one that the late kit update
bans (sg13g2_dlygate4sd3_1, every drive-1 buffer and the five-input
AND-OR-invert cells, that is sg13g2_buf_1 and sg13g2_a221oi_1), so the
kit-update ECO keeps every spare.

The grid covers the core with one more column and one more line than the
core holds whole pitches, centred, so that every edge lies within half a
pitch of a grid line: 9 columns and 7 lines on the 1641.12 x 1262.52 um
core. A grid point on a macro, a halo or the keep-out moves to the nearest
legal place within half a pitch on each axis, or is dropped; a point in
the half-band channel is left to the channel groups. Within the reach of a
point inside the grid there are at least 2 groups: 26 gates. The placed
count is 53 grid groups (section 10.9).

10.5 Channel groups
-------------------

The half-band channel between the two history SRAM rows is 100 um high,
with 70 um of rows between the pin halos, and runs from x = 423.04 um to
1341.12 um across the halos. Metal1 to Metal4 cannot cross the SRAMs, so a
wire from a general group outside reaches the channel only through its
mouths, and the channel's middle lies 450 um or more from a mouth. No
group outside reaches the bank muxes and tap registers.

The tap registers sit beside the 24 read data bits of each word that have
a load (bits 24 to 31 are read by nothing), so no cell of a channel group
stands within 50 um of one of those 96 read data outputs. Those pins leave
free windows only at the channel's ends and in its middle. The channel
groups go at the ends of the free windows, the first at the window end
nearest the half-band MAC, and more until every channel row point lies
within the reach of one: 4 groups, each with a spare flop, and the worst
channel point 182.9 um from its nearest group (spares stage report).

10.6 Clusters
-------------

Two clusters hold the sizing case at least twice over, each at its site.
Each holds every cell type of its module's mapping in twice the mapped
count, so that the later change can bind its mapped cells one for one, and
one sg13g2_buf_4 for each new net that leaves the site, also twice over.
A drive-1 output may drive 0.3 pF, which is 1,560 um of the kit update's
wire. The two clusters stand 1,663 um apart (Manhattan, between their box
centres in run P19's spares stage), so each new net between them is driven
by a sg13g2_buf_4 of the cluster at its source. A sg13g2_buf_4 may drive
1.2 pF, more than the 558 fF of a wire across the whole block (2,904 um,
half the die's perimeter); the slew of each such net is checked by the
later change's sign-off.

- The Farrow cluster stands beside the registers ``u_farrow.fw_data``. Its
  flops are on ``clk_core``.
- The configuration cluster stands beside the cells of ``jp_cfg_regs``
  outside ``jp_axil``. It holds no flop; the general groups there hold
  ``clk_cfg`` flops.

The spares within reach of each site are below. The first column is the
mapped module (section 10.2), the second the cluster; the general groups
within reach (at least 4 flops and 26 gates) come on top.

======================= ============ ============ ======
Farrow output stage     clip_flags   Cluster      Times
======================= ============ ============ ======
flops (sg13g2_sdfrbp_1) 9            18           2
sg13g2_a21oi_1          9            18           2
sg13g2_a22oi_1          1            2            2
sg13g2_and2_1           1            2            2
sg13g2_inv_1            17           34           2
sg13g2_nand2_1          1            2            2
sg13g2_nand2b_1         1            2            2
sg13g2_nand4_1          10           20           2
sg13g2_nor2_1           5            10           2
sg13g2_nor4_1           4            8            2
sg13g2_o21ai_1          8            16           2
sg13g2_buf_4, new nets  8            16           2
function cells          74           148          2
ties                    (1)          44
======================= ============ ============ ======

======================= ============ ============ ======
Beside jp_cfg_regs      clip_decode  Cluster      Times
======================= ============ ============ ======
sg13g2_a21oi_1          1            2            2
sg13g2_and3_1           1            2            2
sg13g2_inv_1            4            8            2
sg13g2_nand2_1          1            2            2
sg13g2_nand2b_1         8            16           2
sg13g2_nand3_1          8            16           2
sg13g2_nand4_1          1            2            2
sg13g2_nor2_1           3            6            2
sg13g2_nor3_1           1            2            2
sg13g2_or4_1            1            2            2
sg13g2_buf_4, new nets  9            18           2
function cells          38           76           2
ties                    0            20
======================= ============ ============ ======

The Farrow cluster is 192 cells and 2,736 um2, the configuration cluster
96 cells and 911 um2 (cell areas of the kit's Liberty). The mapped flop
sg13g2_dfrbpq_1 is held by a spare sg13g2_sdfrbp_1, its scan twin with a
Q_N output.

10.7 Ties
---------

Every spare input that is not a clock or scan pin is held by a tie cell.
Reset pins are held high by sg13g2_tiehi, every other input low by
sg13g2_tielo. No tie net has more than 8 loads, the kit Liberty's default
fanout limit, which sign-off holds. Each level's loads are split evenly
over as many ties as that needs: 4 tielo a general group, and 1 tiehi
more where it holds a flop; 44 in the Farrow cluster (3 high for 18 reset
pins, 41 low for 322 inputs) and 20 in the configuration cluster (156
inputs). The spare gates, ties and tie nets are dont-touch, so repair
does not split a tie net; the count of ties is therefore fixed here. The
floorplan check counts the loads of every tie net.

10.8 Spare flops
----------------

Every spare flop is a sg13g2_sdfrbp_1, a scan flop with reset. Its clock
pin is on the tree of its region: ``clk_cfg`` in a grid group whose box
centre lies within the reach of the configuration cluster's, ``clk_core``
in every other group and in the Farrow cluster. Its data input is held low
and its reset pin high by the ties of its group. Its scan input and scan
enable are stitched into the chain of its domain, so a change that uses a
spare flop keeps full scan. The spare flops are sinks of the clock trees
and are balanced with them.

Spare flops are fixed but not dont-touch. The scan stitch, the tree
builder and repair must connect and buffer their SCD, SCE and CLK pins,
which OpenROAD refuses on a dont-touch cell (ODB-0370 in the tree
builder, RSZ-3006 in repair). The project's spare check holds their master
and place in the final and kit-update ECO databases instead.

Their number is set by the clock power goal of 11.9 mW for the frozen
block. Run P18's frozen block read 11.645 mW at sign-off, which leaves
0.255 mW. The tree stage's estimate on run P18's activity
(``scripts/clock_power.tcl``, runs/spares.rst) rose by 0.402 mW with 2
flops in every general group (132 spare flops) and by 0.260 mW with 1 in
every group (75), about 2.5 uW a spare flop on top of 0.07 mW that the
changed tree costs alone. So only some groups hold a flop: every grid
group whose line and column sum to an even number (a checkerboard, which
puts a flop within one pitch of every point inside the grid), every
channel group, and, where macros and the keep-out took grid points, the
grid group that reaches most of the row points still without a flop,
until every row point has a spare flop within the reach. That gives 44
groups with a flop: 27 on the checkerboard, 13 added and the 4 channel
groups. With the 18 flops of the Farrow cluster there are 62 spare flops,
and the tree stage's estimate rose by 0.196 mW (runs/spares.rst).

10.9 Cost
---------

The cost of the spares is below, from the spares and tree stages of run
P19 (commit e0767e9), and for power from the sign-off of runs P20 and
P23 (commits b594d92 and 61ab554, typical corner, workload activity,
sign-off's power per instance).

================================== ================================================
Item                               Value
================================== ================================================
general groups                     57: 53 on the grid, 4 in the channel
groups with a spare flop           44
cells                              1,345: 1,057 in general groups, 192 and 96 in
                                   the clusters; 3.3% of the 40,203 synthesized
                                   cells
spare flops (clock tree sinks)     62: 60 on clk_core, 2 on clk_cfg
area                               17,755.7 um2
starting utilization               52.11% before, 53.01% after the spares
clock power                        +0.196 mW on the tree stage's estimate
                                   (runs/spares.rst, trial T5); frozen block
                                   11.928 mW in run P20 against 11.645 mW in
                                   run P18, over the goal of 11.9 mW, and
                                   11.614 mW in run P23, where the repair
                                   stage sizes tree buffers down where the
                                   skew allows (runs/spares.rst, section 9)
power of the spare cells           0.362 mW in runs P20 and P23, nearly all
                                   of it the spare flops' clock pins
leakage power                      0.0002 mW of the spare cells in runs P20
                                   and P23
================================== ================================================

The outline stays (section 9.1). The clock power goal of the frozen block
is at most 11.9 mW.

10.10 Placement figures
-----------------------

The figures that the spares stage implements and that its check cites are
below. Cell names leave out the kit's prefix sg13g2.

=================== ============================================================================
Figure              Value
=================== ============================================================================
SPLICE_BUDGET       1.0 ns a splice; nets with 1.2 ns of setup slack or more qualify
REACH               197 um, Manhattan, on the kit update's wire (0.192 fF/um)
GRID_PITCH          190 um, square grid over the standard-cell area clear of SRAMs, halos and
                    keep-out
GROUP_MIX           2 inv_2, 2 nand2_2, 2 nor2_2, 1 a21oi_2, 1 o21ai_1, 1 mux2_2, 1 xor2_1,
                    1 xnor2_1, 1 buf_4, 1 dlygate4sd1_1; 4 tielo
GROUP_FLOP          1 sdfrbp_1 and 1 tiehi, in every channel group, in grid groups of even
                    line and column sum, and in the grid groups that reach row points still
                    without a flop within REACH
TIE_LOADS_MAX       8 loads a tie net; reset pins high, other inputs low
CHANNEL_GROUPS      general groups in the half-band channel at the ends of the windows clear
                    of 50 um round each read data output that has a load, the first nearest
                    the MAC, until every channel row point is within REACH of one
CLUSTER_FARROW      beside u_farrow.fw_data, clk_core: 18 sdfrbp_1, 18 a21oi_1, 2 a22oi_1,
                    2 and2_1, 34 inv_1, 2 nand2_1, 2 nand2b_1, 20 nand4_1, 10 nor2_1,
                    8 nor4_1, 16 o21ai_1, 16 buf_4; 3 tiehi and 41 tielo
CLUSTER_CFG         beside jp_cfg_regs outside jp_axil: 2 a21oi_1, 2 and3_1, 8 inv_1,
                    2 nand2_1, 16 nand2b_1, 16 nand3_1, 2 nand4_1, 6 nor2_1, 2 nor3_1,
                    2 or4_1, 18 buf_4; 20 tielo
FLOP_CLOCK          clk_cfg in grid groups within REACH of the configuration cluster (box
                    centres), clk_core elsewhere
FLOP_SCAN           SCD and SCE stitched into the chain of the region
=================== ============================================================================

10.11 Metal-only change
-----------------------

A change made on the spares follows these steps.

#. Its specification names each net it taps or splices, with the net's
   worst setup slack at the slow corner of the kit update. A spliced net
   has at least 1.2 ns of slack (section 10.3); a tapped net at least the
   added delay of its new wire and the 0.20 ns margin. Register outputs are
   tapped first.
#. The RTL and testbench change is a patch in ``eco/``, applied to copies
   of ``rtl/`` and ``tb/``, which stay frozen. The bench of the change
   runs on the patched copies.
#. The change is mapped alone, as in section 10.2, and each mapped cell is
   bound to a spare of the same master within reach of its site.
#. The ECO script finds the spare cells and the nets by query, connects
   them, and routes the changed nets on Metal1 to Metal5. No cell is added,
   moved, resized or removed, so an antenna violation is repaired by a
   layer change, not a diode.
#. The block has no metal fill (fill is left to the chip), so no fill is
   redone.

The change signs off with the configuration ``jargeau_pwm_meco``. It holds
the same locked limits as the block and the kit update's corners. Its
``files.synth`` is the netlist synthesized from the patched RTL. Its
``[frozen]`` table starts from release 1.2's kit-update ECO database and
keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``, so
the base layers freeze at that database, which the change starts from.

11. Release 1.3: clip status register
=====================================

Release 1.3 adds the CLIP status register of section 10.2 to the block. The
change comes after the base layers froze at release 1.2's kit-update ECO
database, so it is made in metal only, from the spare cells of section 10.
The frozen RTL (commit 77e5e56), the locked testbench and every input of
release 1.2's stages stay as they are. The change signs off as a third level,
``jargeau_pwm_meco``, on the kit update's corners.

The change below was bound to release 1.2's ECO database and netlist. Its
scripts, patches and configuration run at commit 96ffeb7. The RTL change of
section 8 (commit 40a7b22) lays the block out again, so those base layers
are no longer the block's, and the third level is not part of the current
build.

11.1 Register map
-----------------

The register map gains one register, below. The unmapped range shrinks to
0x02C to 0x3FC.

=============== ============ ======= =================== ===========================================
Offset          Name         Access  Reset               Content
=============== ============ ======= =================== ===========================================
0x028           CLIP         RW1C    0x0000_0000         bits [7:0] saturation flag of channel c,
                                     (rst_core_n)        bits [31:8] read 0
0x02C to 0x3FC  unmapped     none                        SLVERR, read data 0
=============== ============ ======= =================== ===========================================

Bit c is set when the Farrow output word of channel c equals +L or -L, with
L = 15,728,640 (section 4). The word is read where ``jp_noise_shaper`` takes
it: ``fw_data`` in a core cycle with ``frame_cyc[1:0]`` = 0, for channel
``frame_cyc[4:2]``. A word of exactly +L or -L cannot be told from a
saturated one, so it sets the bit too. A word of +(L - 1) or -(L - 1) does
not. A flag covers every Farrow output from the last clear of its bit, or
from the end of the last core reset.

11.2 Behaviour in core and configuration cycles
------------------------------------------------

A CLIP access is performed in one configuration cycle, the cycle in which
the register file performs every register access (cycle n + 2 of the
sequence in the interface document, section 4.1). That cycle spans two core
cycles, since ``clk_cfg`` is ``clk_core`` divided by two. The two core
cycles form the clear's window.

A write with ``s_axi_wstrb[0]`` = 1 clears every bit c whose write data
bit c is 1. The clear acts at the end of the first core cycle of the window
and not again at the end of the second. A set wins over a clear in the same
core cycle. A saturation in either core cycle of the window therefore
leaves the bit set, and so does any saturation after the window. A
saturation before the window, including one between the AXI handshakes and
the window, is cleared. Bits [31:8] of the write data, and the other three
byte strobes, have no effect.

The outcome of each CLIP access is given below.

======================================== ========== =============================================
Access                                   Response   Effect
======================================== ========== =============================================
read                                     OKAY       read data {24'd0, flags}, the flags as they
                                                    stand in the second core cycle of the window
write, ``s_axi_wstrb[0]`` = 1            OKAY       bits with write data 1 cleared (above)
write, ``s_axi_wstrb[0]`` = 0            OKAY       none
read while the core is in reset          SLVERR     read data 0
write while the core is in reset         SLVERR     none
======================================== ========== =============================================

The core is in reset while STATUS.CORE_IN_RESET is 1. That bit and the flags
come from the same synchronized core reset, so an access either sees the
reset or is served in full.

The resets act on CLIP as below.

=========== ==============================================================================
Reset       Effect on CLIP
=========== ==============================================================================
rst_core_n  Every flag clears while the synchronized core reset is low, and no saturation
            sets one. A CLIP access in that time gets SLVERR and has no effect. An access
            in the first configuration cycle after the reset ends is served, and reads 0
            unless a saturation has already set a flag.
rst_cfg_n   The flags keep their values and keep collecting saturations. An access in
            flight is dropped without a response (interface document, section 6), and a
            write that meets the reset in its access cycle clears nothing. An access in
            the first configuration cycle after the reset ends is served normally.
rst_rail_n  No effect.
=========== ==============================================================================

Two clears cannot fall into one window. The register file performs one
access at a time and accepts the next write only after the B transfer of
the last (interface document, section 4.1), so back-to-back clears are
performed at least four configuration cycles apart, and each acts once.

11.3 RTL change
---------------

The change is the patch ``eco/patches/rtl.patch``, which ``make meco-src``
applies to a copy of the RTL under ``build/jargeau_pwm/meco/src``. The design
file ``design_meco.json`` lists the copies. The modules change as below.

=============== ==========================================================================
Module          Change
=============== ==========================================================================
jp_clip_flags   New, ``clk_core``. Eight flags ``clip`` and one flop ``clear_seen``,
                reset synchronously by the core reset. ``clear_seen`` holds the clear
                request of the last core cycle, so that the clear acts in the first core
                cycle of the window only. The flags read ``fw_valid``, ``fw_chan`` and
                ``fw_data`` of ``jp_farrow``.
jp_cfg_regs     Decodes word index 10 as CLIP: writable, read value {24'd0, clip}, SLVERR
                while ``core_in_reset`` is 1. Drives the clear request ``clip_clear``, high
                in the access cycle of a CLIP write with ``s_axi_wstrb[0]`` = 1 outside both
                resets, and the clear mask ``clip_clear_mask``, write data bits [7:0].
jargeau_pwm     Instantiates ``jp_clip_flags`` as ``u_clip_flags`` beside ``u_farrow`` and
                joins it to ``u_cfg_regs``.
=============== ==========================================================================

The model and the testbench change in the same way, as the patches
``eco/patches/model.patch`` and ``eco/patches/tb.patch`` on copies. The
locked testbench probes 0x028 as an unmapped address. Its copy probes 0x02C.

11.4 Change at gate level
-------------------------

A metal-only change cannot resynthesize the block, so the difference
between the frozen netlist and the patched RTL is written by hand as two
small modules, one a site, whose ports are existing nets (taps) and flop D
pins that the change drives anew (splices). Equivalence of the changed
netlist with the patched RTL, synthesized with stage 1's settings, is
sign-off's check at the third level.

- ``eco/clip_change_farrow.sv`` (``clk_core``, beside ``u_farrow.fw_data``):
  the valid cycle from ``frame_cyc[1:0]``, the channel from
  ``frame_cyc[4:2]``, the compare of ``fw_data`` with +L and -L, the eight
  flags and ``clear_seen``. It taps the 25 ``fw_data`` registers, the five
  ``frame_cyc`` registers and a branch of the synchronized core reset.
- ``eco/clip_change_cfg.sv`` (``clk_cfg``, beside ``jp_cfg_regs``): the
  decode of an access to word index 10 in the access cycle (``reg_start``
  with the write or read state bit, on ``ar_addr`` in the read state and
  ``aw_addr`` otherwise, as ``jp_axil`` selects it), the clear request, and
  three splices into ``jp_axil``'s response registers. Each ``rdata_q[c]`` D pin gets its old net ORed with flag c in a
  CLIP read, and the SLVERR bit of ``rresp_q`` and ``bresp_q`` gets its old
  net ANDed with the inverse of a CLIP access outside a core reset. The
  frozen logic loads 0 into ``rdata_q`` and SLVERR into the response bits
  for an access to index 10, which was unmapped, and 0 into all of them in a
  configuration reset, so the OR and the AND give the patched RTL's values
  exactly. ``eco/check_splices.py`` proves these premises on the frozen
  netlist.

Synthesis coded ``jp_axil``'s state one-hot in three flops. In the kit-update
ECO netlist ``state[2]`` is high in the write state (its output net is
``u_cfg_regs.reg_write``) and ``state[1]`` in the read state. A gate-level
simulation of that netlist with one AXI write and one read showed both.

Sign-off's equivalence check compares the next-state logic of each
register for every value of the other registers, reachable or not. Two
rules follow, both found by a trial of the whole change (runs M3 and M5):

- The decode follows the RTL term by term, not only on the reachable
  one-hot states. A first decode took ``aw_addr`` alone for a write and
  left the write bit out of the read data. Where both state bits are high
  it gave other next states for the nine new registers and the nine
  spliced ones.
- The check pairs registers by name, and a spare flop keeps its instance
  name. The synthesized netlist of the patched RTL, which is the check's
  reference, therefore has its nine new registers renamed after the spare
  flops that hold them (``eco/name_flags.py``, from the change list's
  binding). Nothing else changes in it. Without the rename the nine
  registers had no partner.

``eco/map_change.tcl`` maps each module alone with stage 1's script,
restricted to the masters that the free spares within reach of its site
offer (the cluster, and the general groups whose box centres lie within the
197 um reach of section 10.3). Where a master runs out, the cells over the
count are mapped again without it. The mapped flop sg13g2_dfrbpq_1 is held
by a spare sg13g2_sdfrbp_1. ``eco/clip_change_gen.py`` binds every mapped
cell to a free spare of its master, nearest the site and the cluster
first, gives each net between the sites a sg13g2_buf_4 of the cluster at
its source, and writes ``eco/clip_change_list.txt``. Three ``frame_cyc``
registers lie 695 to 787 um from the Farrow site. A direct tap would cost
their nets 1.09 to 1.16 ns against 0.61 to 0.74 ns of slack, so each is
tapped by a spare sg13g2_buf_4 of the general group nearest the register,
which drives the new net to the site. The other two have no branch with
room for the four or five loads of a direct tap, so they are tapped the
same way. ``eco/check_change_list.py`` rebuilds the two modules from the
bound spares and proves them equal.

No net of the change drives more than 8 loads, the kit Liberty's default
fanout limit that sign-off holds, since a spare cannot be resized or
buffered once it is bound. The mapping's buffering step is held to 8 loads
(ABC's default is 10), and a tap takes the nearest branch of the tapped
register's buffer tree that has room for its new loads. An antenna diode
counts as capacitance, not as a load. The first change list, which had
neither rule, put 9 to 13 loads on five nets in a trial route (run M3).

11.5 Spares, nets and slack
---------------------------

The tables below are generated from the change list and from the slack of
the tapped nets on release 1.2's kit-update ECO database
(``make meco-change``, run M1 at commit 3d7cd9d, kit update corners, one
corner a session).

.. include:: clip_change.rst

Every tapped net and spliced pin keeps a margin of at least +0.352 ns after
its cost. The splices reach further than the reach of section 10.3: the
response registers lie 196 to 338 um from the configuration cluster, so a
splice costs 1.01 to 1.58 ns, above the budget of 1.0 ns. Their D pins have
2.08 to 3.33 ns of setup slack, which covers it. The core reset is tapped at
a buffer branch, not at the synchronizer's output gate, which drives every
core reset path.

11.6 Hold of the new paths
--------------------------

The new paths are of three kinds. Register to register inside the Farrow
site (``fw_data`` and ``frame_cyc`` to the flags, and the flags to
themselves) pass three to five spare gates and their wires. The clear
request and mask (``clk_cfg`` to ``clk_core``) and the flags to the read
registers (``clk_core`` to ``clk_cfg``) each cross about 1,650 um of wire
and a sg13g2_buf_4. The spare flops are sinks of the clock tree of their
region and balanced with it (section 10.8), so no new path starts or ends
on an unbalanced clock. A first estimate with the change applied and
placement parasitics gave +0.25 ns of hold or more on the flags at the fast
corner, with no delay cell. Should sign-off find a hold miss, the spare
sg13g2_dlygate4sd1_1 of a general group within reach can be spliced in by
metal as well.

11.7 Reset of the flag flops
----------------------------

The flags and ``clear_seen`` are reset synchronously by the core reset, as
every other core register (section 2.2): the reset enters their D logic
from a tap of the synchronized core reset net. The spare flops' own reset
pins stay on their tie cells, high, since the reset is not asynchronous.
Their clock, scan input and scan enable pins stay as release 1.2 connected
them, so the flops stay in their scan chains. Each flag's output net is
the scan chain net from the flop to the next flop's scan input, which the
change also loads with its own gates.
