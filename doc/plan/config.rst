.. ===========================================================================
.. config.rst -- configuration interface units
.. ===========================================================================

5.8 Configuration interface
---------------------------

The configuration interface is an AXI4-Lite slave on ``clk_cfg`` with a
register file and three windows onto the core-domain SRAMs. ``jp_cfg_regs``
holds ``jp_axil``, the registers and the window request. ``jp_win_core``
takes window accesses into ``clk_core`` and hands them to the SRAM owners.
The register map and every outcome seen at the AXI port are given in the
interface document (``doc/interface.rst``). Paths between the two clocks are
timed in one core period, with no synchronizer.

AXI slave. ``jp_axil`` has one holding register for each of AW, W and AR.
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are high while the
holding register is empty. Each is a register ANDed with the synchronized
configuration reset, so no AXI input reaches a ready output through logic.
A write is complete when both AW and W are held, a read when AR is held.
The slave performs one access at a time through the access bus below, and
when a write and a read are both complete in the same cycle the write goes
first. The holding registers empty when the response is taken.

The access bus between ``jp_axil`` and ``jp_cfg_regs`` is listed below. These
signals are internal to ``jp_cfg_regs``.

=============== ============ ====== =================================================
Signal          From         Width  Meaning
=============== ============ ====== =================================================
reg_start       jp_axil      1      strobe, an access starts with the bus fields valid
reg_write       jp_axil      1      1 for a write, held for the whole access
reg_addr        jp_axil      12     byte address, bits [1:0] ignored
reg_wdata       jp_axil      32
reg_wstrb       jp_axil      4
reg_done        jp_cfg_regs  1      strobe, the access has finished
reg_error       jp_cfg_regs  1      SLVERR, valid with reg_done
reg_rdata       jp_cfg_regs  32     read data, valid with reg_done
=============== ============ ====== =================================================

A register access finishes in the cycle of ``reg_start``. A window access
raises ``win_req`` at the end of that cycle and finishes in the cycle in
which ``win_ack`` is seen high. If ``win_ack`` is still high from an earlier
access, the request waits for it to fall. While ``core_in_reset`` is high a
window access finishes at once with SLVERR, and an access already waiting
for ``win_ack`` finishes with SLVERR and drops ``win_req``. An acknowledge
seen in the same cycle as ``core_in_reset`` still counts, because the access
was performed.

Window handshake. ``win_req`` is a level, with ``win_sel``, ``win_we``,
``win_addr``, ``win_wdata`` and ``win_wmask`` stable while it is high.
``win_wmask`` has eight bits for each strobe of ``s_axi_wstrb``.
Outside a core reset, ``win_ack`` falls only after ``win_req`` has fallen,
and ``win_req`` rises only while ``win_ack`` is low. The states of
``jp_win_core`` are given below.

======== =========================================================================
State    Action
======== =========================================================================
STALE    state after a core reset, for one cycle. A request still high was issued
         before the reset and is answered with an error, never performed.
IDLE     a rising request is copied into core registers (address, data, mask,
         window, direction).
CHECK    a withdrawn request returns to IDLE. The page rules are checked, and a
         refused access is answered with an error. Otherwise ``acc_valid`` of
         the window's owner rises.
BUSY     ``acc_valid`` is held until the owner's ``acc_done``. If the request
         falls meanwhile, the access is marked withdrawn. At ``acc_done`` a
         withdrawn access returns to IDLE without an acknowledge, any other
         raises ``win_ack`` with the read data.
DONE     ``win_ack`` is held until the request falls.
======== =========================================================================

Every owner sees the same copy of address, data and mask, and only the
selected one sees ``acc_valid``. The owners perform the access in a cycle in
which their data path does not use the SRAM (sections 5.2 and 5.6).

Page rules. The coefficient window holds two pages of 128 words, page =
word address bit 7. A coefficient write is refused when its page is
``active_page`` or while ``swap_pending`` is high (design review R2). Reads
of either page are allowed. ``jp_win_core`` checks the rules when it takes
the request. ``swap_pending`` cannot rise while a window access is in
progress, because ``jp_cfg_regs`` performs one access at a time.

Page swap. A write to SWAP with ``s_axi_wstrb[0]`` set raises ``swap_req``
and sets ``swap_page`` to bit 0 of the data, unless a swap is pending,
which gives SLVERR. ``swap_pending`` (STATUS.SWAP_PENDING) is ``swap_req``
OR ``swap_wait``, both ``clk_cfg`` registers. ``jp_halfband`` takes the swap
at the next frame_cyc = 0, where ``active_page`` and ``coef_valid`` load and
``swap_done`` rises. At the first ``clk_cfg`` edge that sees ``swap_done``,
``jp_cfg_regs`` drops ``swap_req`` and sets ``swap_wait``, and ``swap_done``
falls in the next core cycle. The swap finishes at the first ``clk_cfg``
edge that sees ``swap_done`` low, where ``swap_wait`` clears. A core reset
clears ``swap_done``, ``active_page`` and ``coef_valid``. So at a ``clk_cfg``
edge that sees the core in reset, ``swap_wait`` clears and ``swap_req`` is
raised again if ``swap_wait`` was set, and the swap is taken again at
frame_cyc = 0 of frame 0 (interface, section 4.5). A swap may select the page that is already active, which keeps the page and
sets ``coef_valid``. ``out_enable`` is ``CTRL.OUT_EN`` AND ``coef_valid``.

Resets. Either domain's reset clears its own end of the handshake, and each
end recovers from the other's reset as shown below.

=========== ======================================================================
Reset       Window handshake
=========== ======================================================================
rst_core_n  ``jp_win_core`` and the owners reset and ``win_ack`` falls.
            ``jp_cfg_regs`` answers a waiting access with SLVERR, either when it
            sees ``core_in_reset`` or, after a reset too short to be seen on
            ``clk_cfg``, from the STALE state. The access is never performed
            after the reset.
rst_cfg_n   ``win_req`` falls and the AXI slave empties. An access not yet taken
            by ``jp_win_core`` is not performed. An access already handed to its
            owner is completed by the owner and its answer dropped. A new
            request waits for ``win_ack`` to be low.
=========== ======================================================================

Verification. ``tests/unit/run_config.sh`` runs ``jp_cfg_regs`` and
``jp_win_core`` with stand-in SRAM owners that take a free cycle at random,
and a stand-in of the half-band's swap point every 2816 core cycles, on
clocks in the ratio 2 to 1. It checks each order of AW and W, a read and a
write of one address at once, the page rules, each reset with a window write
waiting, an access in the first cycle after each reset, the response latency
of register accesses, and that no AXI ready or valid is high during the
configuration reset. The script runs Verilator with three seeds, or Icarus in
four states with the argument ``icarus``.

``tests/unit/run_swap_reset.sh`` runs the whole block. With both pages
loaded, page 1 active and ``CTRL.OUT_EN`` = 1, it requests a swap to page 0
and starts a core reset at frame_cyc -2 to 7 of the frame that takes it, in
both ``clk_cfg`` phases. After each reset it reads STATUS at frame_cyc 100
of frame 0 and watches the PWM outputs through frames 0 and 1. It also
checks the cycles of ``swap_done``, ``swap_req`` and SWAP_PENDING in
frame_cyc 0 to 7 of a swap. Its last run, on the RTL of commit 40a7b22,
passed 22 of 22 checks; on the RTL before that commit 8 failed.
