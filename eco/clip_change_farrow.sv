// =============================================================================
// clip_change_farrow.sv -- CLIP change: flags at the Farrow output
// =============================================================================

// The gate-level change of release 1.3 at the Farrow cluster (clk_core),
// mapped alone and bound to spare cells by eco/map_change.tcl and
// eco/clip_change_gen.py. Each input is an existing net of the kit-update
// ECO netlist (a tap) or a net from the configuration site; each output goes
// to the configuration site. All flops reset synchronously through D, so the
// spare flops keep RESET_B on their tie.
//   frame_cyc[4:0]  u_sched.frame_cyc, register outputs
//   fw_data[24:0]   u_farrow.fw_data, register outputs
//   core_rst_n      the synchronized core reset, nearest branch of its tree
//   clear_req       from the configuration site, high for two core cycles
//   clear_mask[7:0] from the configuration site, u_cfg_regs.u_axil.w_data[7:0]
//   clip[7:0]       the flags, to the read merge at the configuration site

module clip_change_farrow (
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic [4:0]  frame_cyc,
    input  logic [24:0] fw_data,
    input  logic        clear_req,
    input  logic [7:0]  clear_mask,
    output logic [7:0]  clip
);

    // Saturation limit L of the Farrow output (specification, section 4)
    localparam logic signed [24:0] OUTPUT_LIMIT = 25'sd15728640;

    logic       valid;
    logic [2:0] chan;
    logic       at_limit;
    logic [7:0] set_flag;
    logic       clear_seen;
    logic       clear_now;
    logic [7:0] clear_flag;

    // -------------------------------------------------------------------------
    // Saturated output
    // -------------------------------------------------------------------------

    // The Farrow output of channel frame_cyc[4:2] is on fw_data when
    // frame_cyc[1:0] is 0 (fw_valid and fw_chan of jp_farrow).
    assign valid = (frame_cyc[1:0] == 2'd0);
    assign chan = frame_cyc[4:2];
    assign at_limit = (fw_data == OUTPUT_LIMIT) || (fw_data == -OUTPUT_LIMIT);

    always_comb begin
        set_flag = '0;
        if (valid && at_limit) begin
            set_flag[chan] = 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Clear in the first core cycle only
    // -------------------------------------------------------------------------

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            clear_seen <= 1'b0;
        end else begin
            clear_seen <= clear_req;
        end
    end

    assign clear_now = clear_req && !clear_seen;
    assign clear_flag = clear_now ? clear_mask : 8'd0;

    // -------------------------------------------------------------------------
    // Flags
    // -------------------------------------------------------------------------

    // A set wins over a clear in the same core cycle.
    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            clip <= '0;
        end else begin
            clip <= set_flag | (clip & ~clear_flag);
        end
    end

endmodule
