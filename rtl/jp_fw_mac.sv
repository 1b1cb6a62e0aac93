// =============================================================================
// jp_fw_mac.sv -- pipelined multiply-add by the Farrow phase k
// =============================================================================

module jp_fw_mac #(
    parameter int WIDTH    = 45,
    parameter int ADD_ROWS = 1
) (
    input  logic                          clk,
    input  logic signed [WIDTH-1:0]       multiplicand,
    input  logic [5:0]                    multiplier,
    input  logic [ADD_ROWS-1:0][WIDTH-1:0] addends,
    output logic signed [WIDTH-1:0]       result
);

    localparam int PRODUCT_ROWS = 6;
    localparam int ROWS = PRODUCT_ROWS + ADD_ROWS;

    // Partial products of the unsigned 6-bit multiplier
    logic [ROWS-1:0][WIDTH-1:0] rows;

    for (genvar bit_index = 0; bit_index < PRODUCT_ROWS; bit_index++) begin : g_product
        assign rows[bit_index] = multiplier[bit_index] ? WIDTH'(multiplicand <<< bit_index) : '0;
    end

    for (genvar row = 0; row < ADD_ROWS; row++) begin : g_addend
        assign rows[PRODUCT_ROWS+row] = addends[row];
    end

    // Carry-save cycle
    logic [WIDTH-1:0] tree_sum;
    logic [WIDTH-1:0] tree_carry;
    logic [WIDTH-1:0] sum_hold;
    logic [WIDTH-1:0] carry_hold;

    jp_fw_csa_tree #(
        .ROWS  (ROWS),
        .WIDTH (WIDTH)
    ) u_tree (
        .rows  (rows),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    always_ff @(posedge clk) begin
        sum_hold <= tree_sum;
        carry_hold <= tree_carry;
    end

    // Carry-chain cycle
    assign result = sum_hold + carry_hold;

endmodule
