.. ===========================================================================
.. internal.rst -- signals between the units
.. ===========================================================================

1.3 Signals between units
-------------------------

Every core-domain unit has the ports ``clk`` (``clk_core``) and ``rst_n``,
the synchronized core reset, active low, used as a synchronous reset.
``frame_cyc[11:0]`` comes from ``jp_sched`` as a register. Strobes are
high for exactly one cycle. A value named ``x[c]`` is a flattened vector,
channel or rail 0 in the low bits.

=================== ============= ============= ====== ================================================
Signal              From          To            Width  Meaning
=================== ============= ============= ====== ================================================
frame_cyc           jp_sched      all core      12     frame cycle, 0 to 2815
frame_load          jp_audio_in   jp_halfband   1      strobe at frame_cyc = 1
frame_data          jp_audio_in   jp_halfband   192    channel c in [24c+23:24c], held to the next load
hist_clear_done     jp_halfband   jp_audio_in   1      history clear after core reset has finished
hb_valid            jp_halfband   jp_farrow     1      one half-band output
hb_chan             jp_halfband   jp_farrow     3      its channel
hb_phase            jp_halfband   jp_farrow     1      0: y[2n] (pairs), 1: y[2n+1] (centre tap)
hb_data             jp_halfband   jp_farrow     25     s25, saturated
fw_valid            jp_farrow     jp_noise_sh.  1      at frame_cyc = 32 sf + 4c for channel c
fw_chan             jp_farrow     jp_noise_sh.  3
fw_data             jp_farrow     jp_noise_sh.  25     s25, saturated
ns_valid            jp_noise_sh.  jp_correct    1      within 28 cycles after fw_valid
ns_chan             jp_noise_sh.  jp_correct    3
ns_duty             jp_noise_sh.  jp_correct    10     quantized duty y, s10, -256 to +256
ns_index_a          jp_noise_sh.  jp_correct    5      dead-time index of leg A (unquantized duty)
ns_index_b          jp_noise_sh.  jp_correct    5      dead-time index of leg B (unquantized duty)
cic_word            jp_rail_cic   jp_rail_fir   64     rail r in bits [16r+15:16r], held (clk_rail)
cic_fill            jp_rail_cic   jp_rail_fir   1      0 while the CIC refills after rail reset
cic_toggle          jp_rail_cic   jp_sync2      1      flips with each new cic_word
rail_value          jp_rail_fir   jp_recip      64     decimated rail r, u16, nominal 16384
rail_stale          jp_rail_fir   jp_recip      4      rail r holds its last good value
recip_load          jp_recip      jp_correct    1      reciprocal register of rail recip_rail loads
recip_rail          jp_recip      jp_correct    2
recip_value         jp_recip      jp_correct    16     u16, 1.0 = 16384
recip_mute          jp_recip      jp_correct    1      rail below range: mute its channels
edge_load           jp_correct    jp_edge_seq   1      at frame_cyc mod 32 = 4c + 4 (mod 32)
edge_chan           jp_correct    jp_edge_seq   3
edge_pos_a          jp_correct    jp_edge_seq   10     leg A edge position, 0 to 512 fine steps
edge_pos_b          jp_correct    jp_edge_seq   10     leg B edge position, 0 to 512 fine steps
out_enable          jp_cfg_regs   jp_edge_seq   1      CTRL.OUT_EN and coefficient set valid
=================== ============= ============= ====== ================================================

SRAM windows. ``jp_cfg_regs`` (clk_cfg) drives a level request with its
address, data and mask; ``jp_win_core`` (clk_core) copies them into core
registers when it takes the request, hands the access to the unit that owns
the SRAM and raises a level acknowledge when the access is done. Each owner
has the port below and performs the access in a cycle in which its own data
path does not use the SRAM.

=================== ============= ============= ====== ================================================
Signal              From          To            Width  Meaning
=================== ============= ============= ====== ================================================
win_req             jp_cfg_regs   jp_win_core   1      level request
win_sel             jp_cfg_regs   jp_win_core   2      0: coefficients, 1: dead time A, 2: dead time B
win_we              jp_cfg_regs   jp_win_core   1      1: write
win_addr            jp_cfg_regs   jp_win_core   8      word address
win_wdata           jp_cfg_regs   jp_win_core   32
win_wmask           jp_cfg_regs   jp_win_core   32     bit mask, from s_axi_wstrb
win_ack             jp_win_core   jp_cfg_regs   1      level acknowledge
win_rdata           jp_win_core   jp_cfg_regs   32     read data, valid while win_ack is high
win_err             jp_win_core   jp_cfg_regs   1      access refused (page rules), valid with win_ack
acc_valid           jp_win_core   owner         1      held until acc_done
acc_we              jp_win_core   owner         1      copy of win_we, held with acc_valid
acc_addr            jp_win_core   owner         8      copy of win_addr, held with acc_valid
acc_wdata           jp_win_core   owner         32     copy of win_wdata, held with acc_valid
acc_wmask           jp_win_core   owner         32     copy of win_wmask, held with acc_valid
acc_done            owner         jp_win_core   1      strobe: the access was performed
acc_rdata           owner         jp_win_core   32     read data, valid with acc_done
=================== ============= ============= ====== ================================================

Coefficient pages. ``jp_cfg_regs`` drives ``swap_req`` (level) and
``swap_page``; ``jp_halfband`` holds ``active_page`` and ``coef_valid`` and
answers with ``swap_done`` (level). The swap takes effect at the next frame
hand-over (frame_cyc = 0), where ``swap_done`` rises. ``swap_req`` falls
when ``swap_done`` is seen, and ``swap_done`` falls after it.

Core status to ``jp_cfg_regs`` (synchronous, no synchronizer):
``core_in_reset``, ``active_page``, ``coef_valid``, ``swap_done``,
``underrun_count[15:0]``, ``discard_count[15:0]``, ``rail_value``,
``rail_stale``, ``rail_mute``.
