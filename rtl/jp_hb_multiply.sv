// =============================================================================
// jp_hb_multiply.sv -- 25 x 18 Booth multiplier to carry-save form
// =============================================================================

module jp_hb_multiply (
    input  logic        clk,
    input  logic [24:0] multiplicand,
    input  logic [17:0] multiplier,
    output logic [47:0] product_sum,
    output logic [47:0] product_carry
);

    localparam int DIGITS = 9;
    localparam int ROW_BITS = 27;

    // Sign-extension constant: every row is stored with its sign bit
    // inverted, which adds 2^26 per row. The sum of those offsets, scaled
    // by each row's weight 4^i, is taken back here as one constant.
    localparam logic [47:0] SIGN_OFFSET = 48'(-(48'h15555 << 26));

    function automatic logic [95:0] compress(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
        logic [47:0] sum;
        logic [47:0] carry;
        sum = x ^ y ^ z;
        carry = ((x & y) | (x & z) | (y & z)) << 1;
        return {sum, carry};
    endfunction

    logic [18:0]        multiplier_ext;
    logic [ROW_BITS-1:0] single;
    logic [ROW_BITS-1:0] double;
    logic [47:0]        rows [DIGITS+1];
    logic [47:0]        negate_bits;

    assign multiplier_ext = {multiplier, 1'b0};
    assign single = ROW_BITS'($signed(multiplicand));
    assign double = ROW_BITS'($signed({multiplicand, 1'b0}));

    // Radix-4 Booth rows
    always_comb begin
        negate_bits = '0;
        for (int i = 0; i < DIGITS; i++) begin
            logic [2:0]          triplet;
            logic                negative;
            logic                use_single;
            logic                use_double;
            logic [ROW_BITS-1:0] magnitude;
            logic [ROW_BITS-1:0] row;

            triplet = multiplier_ext[2*i +: 3];
            negative = triplet[2];
            use_single = triplet[1] ^ triplet[0];
            use_double = (triplet == 3'b100) | (triplet == 3'b011);
            magnitude = ({ROW_BITS{use_single}} & single) | ({ROW_BITS{use_double}} & double);
            row = magnitude ^ {ROW_BITS{negative}};
            rows[i] = 48'({~row[ROW_BITS-1], row[ROW_BITS-2:0]}) << (2 * i);
            negate_bits[2*i] = negative;
        end
        rows[DIGITS] = SIGN_OFFSET | negate_bits;
    end

    // Carry-save tree, ten rows to two
    logic [47:0] level1 [7];
    logic [47:0] level2 [5];
    logic [47:0] level3 [4];
    logic [47:0] level4 [3];
    logic [47:0] sum;
    logic [47:0] carry;

    always_comb begin
        {level1[0], level1[1]} = compress(rows[0], rows[1], rows[2]);
        {level1[2], level1[3]} = compress(rows[3], rows[4], rows[5]);
        {level1[4], level1[5]} = compress(rows[6], rows[7], rows[8]);
        level1[6] = rows[9];

        {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
        {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
        level2[4] = level1[6];

        {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
        level3[2] = level2[3];
        level3[3] = level2[4];

        {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];

        {sum, carry} = compress(level4[0], level4[1], level4[2]);
    end

    always_ff @(posedge clk) begin
        product_sum <= sum;
        product_carry <= carry;
    end

endmodule
