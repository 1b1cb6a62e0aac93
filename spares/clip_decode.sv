// =============================================================================
// clip_decode.sv -- sizing model: CLIP decode and read merge
// =============================================================================

// A sizing model for the spare cells, not built into the block. It holds the
// clk_cfg side of the CLIP register (specification, section 10) beside
// jp_cfg_regs: the decode of word index 10, the clear request to the core,
// SLVERR while the core is in reset, and the merge of the flags into the
// read data. base_error and base_rdata are the answer of the register file
// without CLIP. Address bits [1:0] and byte strobes 1 to 3 play no part.

module clip_decode (
    input  logic        reg_start,
    input  logic        reg_write,
    input  logic [11:2] reg_addr,
    input  logic        reg_wstrb_0,
    input  logic        core_in_reset,
    input  logic        base_error,
    input  logic [7:0]  base_rdata,
    input  logic [7:0]  clip,
    output logic        clear_req,
    output logic        reg_error,
    output logic [7:0]  reg_rdata
);

    localparam logic [7:0] INDEX_CLIP = 8'd10;

    logic       window;
    logic [7:0] index;
    logic       clip_access;
    logic       clip_read;

    // -------------------------------------------------------------------------
    // Decode
    // -------------------------------------------------------------------------

    assign window = (reg_addr[11:10] != 2'b00);
    assign index = reg_addr[9:2];
    assign clip_access = reg_start && !window && (index == INDEX_CLIP);
    assign clip_read = clip_access && !reg_write && !core_in_reset;

    // Byte 0 holds the flags; a write with its strobe low has no effect.
    assign clear_req = clip_access && reg_write && reg_wstrb_0 && !core_in_reset;

    // -------------------------------------------------------------------------
    // Answer
    // -------------------------------------------------------------------------

    // Index 10 is unmapped without CLIP, so the base answer is SLVERR there.
    assign reg_error = clip_access ? core_in_reset : base_error;
    assign reg_rdata = base_rdata | (clip_read ? clip : 8'd0);

endmodule
