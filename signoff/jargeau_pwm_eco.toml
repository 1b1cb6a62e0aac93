# =============================================================================
# jargeau_pwm_eco.toml -- sign-off configuration of the kit update's ECO
# =============================================================================

# A configuration of its own beside signoff/jargeau_pwm.toml, since an
# included file can't replace that file's database and GDS, and signoff
# validate takes no -D to check a variant's own file. Modes, macros,
# crossings, allowances and the inserted scan are those of
# signoff/jargeau_pwm.toml and change with it.
include = ["signoff/jargeau_pwm.limits.toml", "signoff/jargeau_pwm.power.toml"]
design = "design.json"
patience = 4

# clk_cfg is clk_core divided by two in the chip, aligned at the block's
# pins, and the paths between them are timed as synchronous
related_clocks = [["clk_core", "clk_cfg"]]

# The ECO's result (the limit repair on the routed ECO) and its GDS; the
# synthesized netlist is the frozen one
[files]
synth = "build/jargeau_pwm/1_synth.v"
odb   = "build/jargeau_pwm/eco/10_eco_limits.odb"
gds   = "build/jargeau_pwm/eco/10_eco_limits.gds"

# Corners of the kit update, written by make kit-update
# The cell Liberty marks the banned cells dont_use. The extraction rules
# keep the kit file's name in a folder of their own, so that the max and
# min RC corners get sign-off's spread on them as on the kit's file.
[[corner]]
name = "slow_1p08V_125C"
lib  = "build/jargeau_pwm/kit_update/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx  = "build/jargeau_pwm/kit_update/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib  = "build/jargeau_pwm/kit_update/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx  = "build/jargeau_pwm/kit_update/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "build/jargeau_pwm/kit_update/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx  = "build/jargeau_pwm/kit_update/rcx/IHP_rcx_patterns.rules"

# The frozen block
# Logic is not kept: sg13g2_a221oi_1 has no other size, and the ECO puts
# sg13g2_a22oi_1 and sg13g2_nor2b_1 in its place, a change of structure
# that the logic comparison does not allow. The check equiv still proves
# the ECO's netlist equal to the synthesized one.
[frozen]
start = "build/jargeau_pwm/9_final.odb"
keep  = ["ports", "pins", "pin_order", "outline"]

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

# Goals of the ECO
# Cells added, removed or resized: at most 15% of the frozen block's cells.
# The base is the frozen block's placed cells by sign-off's count (no
# fill, decap or tap), the ECO's placed cells less those added plus those
# removed; on run P6's block 42,923 cells, so 6,438 changes.
# No banned instance: sign-off counts no master, so make eco-banned-check
# (scripts/check_banned.py) holds the ECO's database to it.
[[goal]]
figure = "eco_change_share"
value  = "(cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max    = 0.15
