// =============================================================================
// jp_hb_mac.sv -- half-band pre-adder, multiply-accumulate and saturation
// =============================================================================

module jp_hb_mac (
    input  logic        gated_clk,
    input  logic [23:0] tap_a,
    input  logic [23:0] tap_b,
    input  logic [17:0] coefficient,
    input  logic        centre,
    input  logic        first,
    input  logic        output_enable,
    output logic [24:0] result
);

    localparam logic [47:0] ROUNDING = 48'd32768;
    localparam logic [24:0] LIMIT = 25'(24'hffffff);

    // Pre-add. The centre tap has no partner, so its copy A tap is zero.
    logic [23:0] near_tap;
    logic [24:0] pair_sum;
    logic [17:0] coefficient_hold;

    assign near_tap = centre ? 24'd0 : tap_a;

    always_ff @(posedge gated_clk) begin
        pair_sum <= {near_tap[23], near_tap} + {tap_b[23], tap_b};
        coefficient_hold <= coefficient;
    end

    // Multiply
    logic [47:0] product_sum;
    logic [47:0] product_carry;

    jp_hb_multiply u_multiply (
        .clk           (gated_clk),
        .multiplicand  (pair_sum),
        .multiplier    (coefficient_hold),
        .product_sum   (product_sum),
        .product_carry (product_carry)
    );

    // Accumulate. The rounding constant is the starting value, so the
    // output needs only a shift.
    logic [47:0] accumulator;
    logic [47:0] base;
    logic [47:0] merged_sum;
    logic [47:0] merged_carry;

    assign base = first ? ROUNDING : accumulator;
    assign merged_sum = base ^ product_sum ^ product_carry;
    assign merged_carry = ((base & product_sum) | (base & product_carry) | (product_sum & product_carry)) << 1;

    always_ff @(posedge gated_clk) begin
        accumulator <= merged_sum + merged_carry;
    end

    // Shift and saturate to +/-(2^24 - 1)
    logic positive_overflow;
    logic negative_overflow;

    assign positive_overflow = ~accumulator[47] & (|accumulator[46:40]);
    assign negative_overflow = accumulator[47] & ~((&accumulator[46:40]) & (|accumulator[39:16]));

    always_ff @(posedge gated_clk) begin
        if (!output_enable) begin
            result <= '0;
        end else if (positive_overflow) begin
            result <= LIMIT;
        end else if (negative_overflow) begin
            result <= -LIMIT;
        end else begin
            result <= accumulator[40:16];
        end
    end

endmodule
