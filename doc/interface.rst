.. ===========================================================================
.. interface.rst -- behaviour at the ports and AXI registers
.. ===========================================================================

===========================
Jargeau-PWM block interface
===========================

This document states what is seen at the ports of ``jargeau_pwm`` and at its
AXI4-Lite registers, with the outcome wherever two requests can meet on one
address or resource. The port list is in the specification, section 6.1, and
the signal chain in section 1.1. A cycle is a ``clk_core`` cycle unless it is
called a configuration cycle (``clk_cfg``).

1. Clocks and resets
====================

1.1 Clocks
----------

``clk_cfg`` runs at half the rate of ``clk_core`` and its rising edge is
aligned with every second rising edge of ``clk_core``. ``clk_rail`` is
asynchronous to both. One fine step is 1/16 of a core cycle (0.462 ns).

1.2 Reset timing
----------------

Each reset port is sampled by a two-flop synchronizer in its own clock
domain, for both assertion and release. A domain is in reset from the second
rising edge of its clock that samples its port low until the second rising
edge that samples it high. Each reset port must be held low for at least two
rising edges of its clock, with the clock running. The only path that does
not wait for the synchronizer is the clear of the PWM output registers by
``rst_core_n`` (section 3.4).

Frame 0 starts in the core cycle that begins at the second rising edge of
``clk_core`` that samples ``rst_core_n`` high. The frame cycle (frame_cyc)
counts from 0 in that cycle to 2815 and wraps. Every core-domain time below
is given in frame_cyc.

The effect of each reset at the ports is given below. SRAM contents survive
every reset and are unknown at power-up.

=========== ===============================================================================
Reset       Effect at the ports
=========== ===============================================================================
rst_core_n  Every ``pwm_level`` and ``pwm_fine`` goes to 0 at once and stays there until
            its channel leaves the safe state. ``s_audio_ready`` is low while the core is
            in reset and until the half-band history is cleared. STATUS shows
            CORE_IN_RESET = 1, ACTIVE_PAGE = 0 and COEF_VALID = 0. UNDERRUN and
            DISCARD read 0. Window accesses are refused. CTRL and SWAP keep their values.
rst_cfg_n   Every AXI ready and valid output is low while in reset. CTRL.OUT_EN and
            SWAP.PAGE return to 0, so every channel enters the safe state at its next
            carrier boundary. The audio stream and the core are not affected.
rst_rail_n  The rail values hold their last good value, flagged in STATUS.RAIL_STALE,
            until the rail filters have refilled (specification, section 5.5). The audio
            and AXI ports are not affected.
=========== ===============================================================================

2. Audio stream
===============

2.1 Handshake
-------------

A word is transferred on a rising edge of ``clk_core`` at which
``s_audio_valid`` and ``s_audio_ready`` are both high. ``s_audio_chan`` is
the channel tag and ``s_audio_data`` the sample (two's complement, full scale
2^23). ``s_audio_ready`` comes from a register and never depends on
``s_audio_valid`` in the same cycle. It is high in a cycle when the input
FIFO holds fewer than 16 words at the start of that cycle, the core is not in
reset, and the half-band history clear had finished in the previous cycle.
The source may raise and drop ``s_audio_valid`` at any time, and a word that
is not transferred is not seen by the block. After a core reset the history
clear ends at frame_cyc = 256 of frame 0 (specification, section 5.2), so
``s_audio_ready`` is first high at frame_cyc = 258 of frame 0, and the first
hand-over that can carry a frame or count an underrun is at frame_cyc = 0 of
frame 1.

2.2 Frames
----------

The source is expected to send channels 0 to 7 in order for every sample
period of 48 kHz. The block collects them into a frame and hands a complete
frame to the data path at each frame_cyc = 0. Words whose tag breaks the order
are discarded up to the next channel 0. The rules, and the exact time by which
a frame must be complete, are given in the specification, section 5.1. In
short, a frame whose channel 7 word is transferred by frame_cyc = 2814, with
the FIFO empty ahead of it and no complete frame waiting, is handed over at
the next frame_cyc = 0.

At a frame_cyc = 0 without a complete frame, all eight channels underrun
together. The first underrun frame repeats the last frame handed over, and
every later one feeds zero, until a complete frame arrives. Each underrun
frame adds one to UNDERRUN. Underruns are counted only from the first
frame_cyc = 0 at which the history clear after a core reset has finished.
Every word discarded by the order rules adds one to DISCARD, including the
words of a partial frame dropped when the order breaks.

2.3 Back-pressure and overflow
------------------------------

While a complete frame waits for its hand-over, no word leaves the FIFO. A
source more than two frames ahead therefore fills the FIFO and sees
``s_audio_ready`` low until the next frame_cyc = 0, after which the FIFO
drains at one word per cycle. The block never drops a transferred word for
lack of space, so an overflow is not possible inside it. A source that cannot
hold its words must drop them itself. The words it drops break the tag order
and are counted in DISCARD.

3. PWM outputs
==============

3.1 Encoding
------------

``pwm_level[2c]`` is leg A of channel c and ``pwm_level[2c+1]`` is leg B.
``pwm_fine[4i+3:4i]`` belongs to output i. Both leave the block straight from
registers. An output changes level at most once per core cycle. In the cycle
in which ``pwm_level[i]`` changes, ``pwm_fine[4i+3:4i]`` gives the delay of
the edge from the start of that cycle in fine steps (0 to 15), for the pad
ring's fine-delay cells. The fine code also changes to 0 in the cycle in
which its channel enters the safe state (section 3.3). In every other cycle
the fine code holds its value.

3.2 Carrier timing
------------------

The carrier of channel c has 64 cycles (2.112 MHz) and lags channel 0 by 4c
cycles. Its halves start at frame_cyc mod 32 = 4c, rising in even sub-frames
(frame_cyc / 32) and falling in odd ones. The carrier boundary of channel c is
the start of a rising half, at frame_cyc mod 64 = 4c. The level and fine code
of cycle j of a half that starts at frame_cyc = F are at the ports in the
cycle with frame_cyc = F + j + 1 (mod 2816). The edge positions of each half,
and so the level of each leg over it, follow from the signal chain and are
computed by the reference model (``model/jp_model``). The specification,
section 5.7, gives the mapping from a position to the outputs.

3.3 Safe state
--------------

In the safe state both legs of a channel are 0 with fine code 0. Each channel
samples ``out_enable`` = CTRL.OUT_EN AND STATUS.COEF_VALID in the cycle
before its carrier boundary (frame_cyc mod 64 = (4c + 63) mod 64), and enters
or leaves the safe state for the whole carrier that follows. The change is at
the ports from frame_cyc mod 64 = 4c + 1. A change of ``out_enable`` therefore
reaches the ports of every channel within 65 cycles, and the legs never carry
a part of a carrier.

3.4 Reset
---------

``rst_core_n`` clears every PWM output register directly, without a clock,
as soon as it is low. The outputs stay at 0 through the reset and after it,
because every channel starts in the safe state and COEF_VALID is 0 after a
core reset. They leave the safe state only at a carrier boundary after a page
swap has completed and CTRL.OUT_EN is 1 (section 4.5).

4. AXI4-Lite slave
==================

4.1 Protocol
------------

The slave has a 12-bit byte address, 32-bit data and byte strobes, with no
protection signals. Address bits [1:0] are ignored. Responses are OKAY (0)
and SLVERR (2). AW, W and AR each have a holding register of one entry, and
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are high while it is
empty. Every AXI output comes from a register, gated only by the
synchronized configuration reset, so no AXI input reaches an AXI output in
the same cycle.

The slave performs one access at a time. A write is performed when both its
AW and W are held, a read when its AR is held. The holding registers of a
write empty in the cycle after its B transfer, those of a read in the cycle
after its R transfer, so one write and one read can be outstanding at once.
The timing of a register access is given below, in configuration cycles,
counting from the cycle of the handshake that completes the access (the later
of AW and W, or AR).

======================= ============================================================
Event                   Configuration cycle
======================= ============================================================
register written        end of cycle n + 2
BVALID or RVALID high   from cycle n + 3, until the response is taken
next AW, W or AR ready  the cycle after the B or R transfer
======================= ============================================================

A register read returns the core-domain fields as they stand in the second
core cycle of cycle n + 2. If that core cycle is the first cycle of a core
reset, CORE_IN_RESET reads 1 and the other core-domain fields read as they
stood before the reset. An access that completes while another is being
performed is performed in the cycle after that access's BVALID or RVALID
first goes high, or in its own cycle n + 2 if that is later.

A window access follows the same steps and then waits for the core to
acknowledge it, so its response comes later (section 4.4).

4.2 Register map
----------------

The registers and windows are listed below. Reset values are those after the
reset of the domain that holds the field.

=============== ============ ======= =================== ===========================================
Offset          Name         Access  Reset               Content
=============== ============ ======= =================== ===========================================
0x000           ID           RO      0x4A50_0100         block identifier
0x004           CTRL         RW      0x0000_0000         bit 0 OUT_EN (rst_cfg_n)
0x008           STATUS       RO      see 4.3             page, coefficient set, reset and rail flags
0x00C           SWAP         RW      0x0000_0000         bit 0 PAGE, a write requests a swap
0x010           UNDERRUN     RO      0x0000_0000         bits [15:0] underrun frames, mod 2^16
0x014           DISCARD      RO      0x0000_0000         bits [15:0] discarded words, mod 2^16
0x018           RAIL0        RO      nominal (16384)     bits [15:0] decimated rail 0, u16
0x01C           RAIL1        RO      nominal (16384)     bits [15:0] decimated rail 1
0x020           RAIL2        RO      nominal (16384)     bits [15:0] decimated rail 2
0x024           RAIL3        RO      nominal (16384)     bits [15:0] decimated rail 3
0x028           CLIP         RW1C    0x0000_0000         bits [7:0] saturation flags, release 1.3
                                     (rst_core_n)        (section 4.6); unmapped before it
0x02C to 0x3FC  unmapped     none                        SLVERR, read data 0
0x400 to 0x7FC  COEF         RW                          coefficient SRAM, 256 words, two pages
0x800 to 0xBFC  DEAD_A       RW                          dead-time table of leg A, 256 words
0xC00 to 0xFFC  DEAD_B       RW                          dead-time table of leg B, 256 words
=============== ============ ======= =================== ===========================================

Unused register bits read 0. A write to a read-only register has no effect
and is answered with SLVERR. A write to CTRL or SWAP with ``s_axi_wstrb[0]``
low has no effect and is answered with OKAY. UNDERRUN and DISCARD are reset
by ``rst_core_n`` only and count on through a configuration reset.

4.3 STATUS
----------

The fields of STATUS are given below. The fields held in the core domain take
their reset values from ``rst_core_n``.

======= ================ =========== ==================================================
Bits    Field            Reset       Meaning
======= ================ =========== ==================================================
0       SWAP_PENDING     0           a swap was requested and has not finished
1       ACTIVE_PAGE      0           coefficient page read by the half-band filter
2       COEF_VALID       0           a swap has completed since the last core reset
3       CORE_IN_RESET    1 in reset  the core domain is in reset
7:4     RAIL_STALE[3:0]  0xF         rail r holds its last good value
11:8    RAIL_MUTE[3:0]   0           rail r is below its range, its channels are muted
31:12                    0
======= ================ =========== ==================================================

4.4 SRAM windows
----------------

A window access reaches the SRAM through its owner in the core, which
performs it in a cycle in which the data path does not use that SRAM. The
data path is never delayed by a window access. Write strobes mask the bytes of
the SRAM word. The three windows are described below.

======== ======================== ========================================= =============================
Window   Word address w           Word content                              Wait for the data path
======== ======================== ========================================= =============================
COEF     (offset - 0x400) / 4     bits [17:0] coefficient, s18 with 16      at most 264 cycles
         page = w[7]              fractional bits, bits [31:18] stored
                                  and read back, not used by the filter
DEAD_A   (offset - 0x800) / 4     bits [31:16] rising-edge offset, bits     at most one cycle
         w = {channel, index}     [15:0] falling-edge offset, s16 in fine
                                  steps
DEAD_B   (offset - 0xC00) / 4     as DEAD_A, for leg B                      at most one cycle
======== ======================== ========================================= =============================

The order of the coefficients in a page is given in the specification,
section 5.2, and the use of the dead-time words in section 5.6. A window
write takes effect from the next read of that word by the data path, and the
data path never sees half of a written word.

4.5 Coefficient pages
---------------------

The half-band filter reads the page in STATUS.ACTIVE_PAGE. Firmware writes
the other page and then writes SWAP with the page to use. The rules are given
below.

==================================================== ===============================================
Access                                               Outcome
==================================================== ===============================================
COEF write to the active page                        SLVERR, not performed
COEF write while SWAP_PENDING = 1                    SLVERR, not performed
COEF read of either page                             OKAY
SWAP write with s_axi_wstrb[0] = 1 while             OKAY, SWAP_PENDING = 1 from the response on
SWAP_PENDING = 0
SWAP write with s_axi_wstrb[0] = 1 while             SLVERR, no effect
SWAP_PENDING = 1
==================================================== ===============================================

The swap takes effect at the next frame_cyc = 0, where ACTIVE_PAGE takes
SWAP.PAGE and COEF_VALID is set. A half-band output never mixes two
coefficient sets. A swap to the page that is already active keeps it and
sets COEF_VALID.

The swap finishes at the first ``clk_cfg`` rising edge that sees the
half-band's acknowledge low again. That is the edge at the end of
frame_cyc = 3 when the ``clk_cfg`` edges end the odd frame cycles, and the
edge at the end of frame_cyc = 4 when they end the even ones. SWAP_PENDING
is 0 from the next frame cycle on, frame_cyc = 4 or 5. A core reset that
begins (section 1.2) while SWAP_PENDING is still 1, up to frame_cyc = 3 or 4
by the phase of ``clk_cfg``, makes the swap pending again, and it takes
effect at frame_cyc = 0 of frame 0 after the reset. A core reset that begins
later finds the swap finished. After such a reset ACTIVE_PAGE is 0 and
COEF_VALID is 0, so the outputs stay in the safe state until a swap
completes. Firmware can then select the page that survived the reset with
one SWAP write, without loading it again.

4.6 CLIP
--------

CLIP exists from release 1.3. Bit c is set when the Farrow output of
channel c is saturated to +L or -L (L = 15,728,640, 1.875 FS), and stays set
until firmware clears it. A write with ``s_axi_wstrb[0]`` = 1 clears each bit
whose write data bit is 1 (write one to clear). The bits are listed below.

======= ================ ============ ==================================================
Bits    Field            Reset        Meaning
======= ================ ============ ==================================================
7:0     CLIP[7:0]        0            channel c's Farrow output reached +L or -L since
                         (rst_core_n) the last clear of bit c or the last core reset
31:8                     0
======= ================ ============ ==================================================

The outcome of each access is given below.

======================================== ========== =============================================
Access                                   Response   Effect
======================================== ========== =============================================
read                                     OKAY       the flags
write, ``s_axi_wstrb[0]`` = 1            OKAY       bits with write data 1 cleared
write, ``s_axi_wstrb[0]`` = 0            OKAY       none
any access while CORE_IN_RESET = 1       SLVERR     none, read data 0
======================================== ========== =============================================

The write is performed in configuration cycle n + 2 (section 4.1), which
spans two core cycles. The clear acts at the end of the first of them. A
saturation in either of the two core cycles, or later, leaves its bit set,
so firmware never loses an event by clearing. A saturation before them is
cleared with the bit. The flags are reset by ``rst_core_n`` only and count
on through a configuration reset.

A flag says that a channel clipped, not how often. To watch a channel,
firmware reads CLIP, handles the set bits, and writes those bits back to
clear them. A bit that is set again before the clear's effect stays set,
and is seen at the next read.

5. Requests that meet
=====================

The outcome of every case in which two requests meet on one address or
resource is given below.

==================================================== ==================================================
Case                                                 Outcome
==================================================== ==================================================
AW before W                                          AW is held and AWREADY stays low. The write is
                                                     performed when W arrives.
W before AW                                          W is held and WREADY stays low. The write is
                                                     performed when AW arrives.
AW and W in one cycle                                both are taken in that cycle
a second write before the first B is taken           not accepted until the cycle after that B
a read and a write complete in one cycle,            the write is performed first, so the read
one address                                          returns the written value (registers and windows)
a read completes while a write is performed          the read follows it, and the reverse
(or the reverse)
window access and the data path on one SRAM          the data path goes first, the access waits
                                                     (section 4.4)
window access to the half-band history or the        not possible, these SRAMs have no window
rail SRAM
SWAP write and COEF writes                           the accesses are performed in order. A COEF write
                                                     after the SWAP response and before SWAP_PENDING
                                                     clears gets SLVERR. A COEF write before the SWAP
                                                     write finishes first.
SWAP write and the frame boundary                    the swap takes effect at the next frame_cyc = 0
CLIP clear and a saturation of the same channel      the bit stays set when the saturation falls into
                                                     either core cycle of the access cycle or later
                                                     (section 4.6), and is cleared when it is earlier
CTRL.OUT_EN write and a carrier                      each channel follows at its next carrier boundary
audio words faster than the frames                   back-pressure (section 2.3), no word lost
audio words slower than the frames                   underrun of all channels together (section 2.2)
audio word transferred during a frame hand-over      it joins the FIFO and the next frame
==================================================== ==================================================

6. Resets against accesses
==========================

The outcome of each reset for an access in flight, and for an access in the
first cycle after the reset ends, is given below.

=========== ====================================================== ==================================================
Reset       Access in flight                                       Access in the first cycle after the reset
=========== ====================================================== ==================================================
rst_core_n  Audio words in the FIFO and in a partial or waiting    ``s_audio_ready`` stays low until the history
            frame are lost. A register access is served. A         clear has finished. The first word transferred
            window access waiting for the core gets SLVERR. A      after it is taken normally, and a frame starts
            write may have reached the SRAM before the reset,      with channel 0. A window access in the first
            never after it. A window access issued during the      configuration cycle after the reset ends is
            reset gets SLVERR at once and is not performed.        performed normally.
rst_cfg_n   AXI transfers in progress are dropped without a        AWREADY, WREADY and ARREADY are high in the
            response, so the master must be reset with the block.  first cycle, and the access is served. A window
            A window access not yet taken by the core is not       access first waits for the core to finish a
            performed. One already handed to its SRAM owner is     withdrawn one.
            performed and its answer dropped. A swap request not
            yet taken is withdrawn. One taken at frame_cyc = 0 in
            the same cycle stays, and STATUS shows the result.
rst_rail_n  No effect on audio or AXI accesses.                    No effect.
=========== ====================================================== ==================================================

7. Verification
===============

The unit tests below check these statements at the ports of the units, not at
the ports of ``jargeau_pwm``. Each script runs Verilator, or Icarus in four
states with the argument ``icarus``.

======================== ====================================================================
Test                     Checks
======================== ====================================================================
run_audio_in.sh          sections 2.1 to 2.3, cycle by cycle against ``jp_model.audio_in``,
                         with core resets in mid-traffic
run_edge_seq.sh          sections 1.2 and 3.1 to 3.4, cycle by cycle against
                         ``jp_model.edge_seq``
run_config.sh            sections 4.1 to 4.5, 5 and 6 for the AXI and window cases, with
                         stand-in SRAM owners and a stand-in swap point
======================== ====================================================================

The unit tests do not check the window waits of section 4.4, which depend on
the owners in ``jp_halfband`` and ``jp_correct``, the effect of ``rst_rail_n``,
or the path from ``CTRL.OUT_EN`` through the core to the PWM ports.
