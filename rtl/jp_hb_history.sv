// =============================================================================
// jp_hb_history.sv -- half-band history SRAMs, bank mux, tap registers
// =============================================================================

module jp_hb_history (
    input  logic        clk,
    input  logic        gated_clk,
    input  logic [3:0]  enable,
    input  logic        write,
    input  logic [7:0]  addr_a,
    input  logic [7:0]  addr_b,
    input  logic [23:0] wdata_bank0,
    input  logic [23:0] wdata_bank1,
    input  logic        bank_select,
    output logic [23:0] tap_a,
    output logic [23:0] tap_b
);

    localparam logic [31:0] FULL_MASK = '1;

    logic [31:0] rdata_a0;
    logic [31:0] rdata_b0;
    logic [31:0] rdata_a1;
    logic [31:0] rdata_b1;

    // Copies A and B of bank 0 (channels 0 to 3)
    jp_sram_256x32 u_copy_a_bank0 (
        .clk    (clk),
        .enable (enable[0]),
        .write  (write),
        .addr   (addr_a),
        .wdata  ({8'd0, wdata_bank0}),
        .wmask  (FULL_MASK),
        .rdata  (rdata_a0)
    );

    jp_sram_256x32 u_copy_b_bank0 (
        .clk    (clk),
        .enable (enable[1]),
        .write  (write),
        .addr   (addr_b),
        .wdata  ({8'd0, wdata_bank0}),
        .wmask  (FULL_MASK),
        .rdata  (rdata_b0)
    );

    // Copies A and B of bank 1 (channels 4 to 7)
    jp_sram_256x32 u_copy_a_bank1 (
        .clk    (clk),
        .enable (enable[2]),
        .write  (write),
        .addr   (addr_a),
        .wdata  ({8'd0, wdata_bank1}),
        .wmask  (FULL_MASK),
        .rdata  (rdata_a1)
    );

    jp_sram_256x32 u_copy_b_bank1 (
        .clk    (clk),
        .enable (enable[3]),
        .write  (write),
        .addr   (addr_b),
        .wdata  ({8'd0, wdata_bank1}),
        .wmask  (FULL_MASK),
        .rdata  (rdata_b1)
    );

    // Bank mux into the tap registers. The SRAM clock-to-output leaves
    // about 0.9 ns in this cycle, so nothing else may join this stage.
    always_ff @(posedge gated_clk) begin
        tap_a <= bank_select ? rdata_a1[23:0] : rdata_a0[23:0];
        tap_b <= bank_select ? rdata_b1[23:0] : rdata_b0[23:0];
    end

endmodule
