# =============================================================================
# jargeau_pwm.toml -- sign-off configuration of the block
# =============================================================================

include = ["signoff/jargeau_pwm.limits.toml", "signoff/jargeau_pwm.power.toml"]
design = "design.json"
patience = 4

# clk_cfg is clk_core divided by two in the chip, aligned at the block's
# pins, and the paths between them are timed as synchronous
related_clocks = [["clk_core", "clk_cfg"]]

# The database under judgement; -D stage=5_place checks the placed one
[vars]
stage = "9_final"

[files]
synth = "build/jargeau_pwm/1_synth.v"
odb   = "build/jargeau_pwm/$stage.odb"
gds   = "build/jargeau_pwm/$stage.gds"

# Corners
# The kit's cell Liberty (revision 0.1.4), which every flow stage reads
# (flow/settings.tcl), in place of the flow platform's copy (revision
# 0.1.3), which is 0.276 ns faster at the slow corner. The SRAM Liberty is
# the kit's, which the flow reads too. The extraction rules are the kit's.
[[corner]]
name = "slow_1p08V_125C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/jargeau_pwm.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jargeau_pwm.sdc"]

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Scan is inserted in the layout
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en and scan_mode at 0"

# Crossings
[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_cfg_n", "rst_rail_n"]
modes  = ["func"]
reason = "each reset port enters its domain's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n", "rst_rail_n"]
modes  = ["shift"]
reason = "in shift mode scan_mode bypasses the reset synchronizers, so the tester drives each domain's reset directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rail_cic.*toggle*"]
reason = "the rail word toggle crosses from clk_rail to clk_core through jp_sync2"

[[crossing]]
scheme = "qualified"
from   = ["u_rail_cic.*word*", "u_rail_cic.*fill*"]
reason = "rail words are held for 20 rail cycles after each toggle and captured on a synchronized toggle change"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_edge_seq.pwm_level", "u_edge_seq.pwm_fine"]
reason = "the PWM output registers are also cleared asynchronously by rst_core_n, so the outputs go low without a clock; at release the synchronized core reset still holds them at 0 for two clk_core cycles, so their data equals their reset value when the clear ends"

# Constant outputs and unread inputs of the AXI4-Lite slave
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register and window word is 32 bits wide and word-aligned, so address bits 1:0 select nothing"
