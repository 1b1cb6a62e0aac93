// =============================================================================
// clip_flags.sv -- sizing model: CLIP flags at the Farrow output
// =============================================================================

// A sizing model for the spare cells, not built into the block. It holds the
// clk_core side of the CLIP register (specification, section 10): one flag
// per channel, set by a saturated Farrow output, cleared by a write-one-to-
// clear from clk_cfg in exactly one core cycle.

module clip_flags (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fw_valid,
    input  logic [2:0]  fw_chan,
    input  logic [24:0] fw_data,
    input  logic        clear_req,
    input  logic [7:0]  clear_mask,
    output logic [7:0]  clip
);

    // Saturation limit L of the Farrow output (specification, section 4)
    localparam logic signed [24:0] OUTPUT_LIMIT = 25'sd15728640;

    // -------------------------------------------------------------------------
    // Saturated output
    // -------------------------------------------------------------------------

    // fw_data holds the output of channel fw_chan in the cycle of fw_valid.
    // An output of exactly +/-L reads as saturated: the word cannot tell it
    // from a clipped one.
    logic       at_limit;
    logic [7:0] set_flag;

    assign at_limit = (fw_data == OUTPUT_LIMIT) || (fw_data == -OUTPUT_LIMIT);

    always_comb begin
        set_flag = '0;
        if (fw_valid && at_limit) begin
            set_flag[fw_chan] = 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Clear in one core cycle
    // -------------------------------------------------------------------------

    // clear_req comes from clk_cfg and is high for two core cycles. It acts
    // in the first, where clear_seen is still low.
    logic       clear_seen;
    logic       clear_now;
    logic [7:0] clear_flag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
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

    // A set wins over a clear in the same cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clip <= '0;
        end else begin
            clip <= set_flag | (clip & ~clear_flag);
        end
    end

endmodule
