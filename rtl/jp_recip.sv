// ============================================================================
// jp_recip.sv -- rail clamp and Newton-Raphson reciprocal
// ============================================================================

module jp_recip (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] frame_cyc,
    input  logic [63:0] rail_value,
    input  logic [3:0]  rail_stale,
    output logic        recip_load,
    output logic [1:0]  recip_rail,
    output logic [15:0] recip_value,
    output logic        recip_mute,
    output logic [3:0]  rail_mute
);

    localparam int          RAILS        = 4;
    localparam logic [15:0] RAIL_MIN     = 16'd8192;
    localparam logic [15:0] RAIL_MAX     = 16'd24576;
    localparam logic [14:0] RAIL_NOMINAL = 15'd16384;

    localparam int PRODUCT_WIDTH = 25;
    localparam int REFINE_WIDTH  = 28;
    localparam int SEED_WIDTH    = 11;
    localparam int FACTOR_WIDTH  = 17;

    // ------------------------------------------------------------------------
    // Rail register
    // ------------------------------------------------------------------------

    // Rail r loads at frame_cyc mod 32 = 8r - 6, the cycle in which
    // frame_cyc[2:0] = 2 and frame_cyc[4:3] = r - 1.
    logic        rail_load;
    logic [1:0]  load_rail;
    logic [15:0] rail_word;
    logic        rail_low;
    logic        rail_high;
    logic [14:0] rail_register;
    logic        rail_register_mute;

    assign rail_load = (frame_cyc[2:0] == 3'd2);
    assign load_rail = frame_cyc[4:3] + 2'd1;
    assign rail_word = rail_value[16*load_rail +: 16];
    assign rail_low  = (rail_word < RAIL_MIN);
    assign rail_high = (rail_word > RAIL_MAX);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rail_register      <= RAIL_NOMINAL;
            rail_register_mute <= 1'b0;
            rail_mute          <= '0;
        end else if (rail_load) begin
            if (rail_low) begin
                rail_register <= RAIL_MIN[14:0];
            end else if (rail_high) begin
                rail_register <= RAIL_MAX[14:0];
            end else begin
                rail_register <= rail_word[14:0];
            end
            rail_register_mute <= rail_low;
            for (int r = 0; r < RAILS; r++) begin
                if (load_rail == 2'(r)) begin
                    rail_mute[r] <= rail_low;
                end
            end
        end
    end

    // rail_stale is not read: jp_rail_fir already holds a stale rail at its
    // last good value.

    // ------------------------------------------------------------------------
    // Seed
    // ------------------------------------------------------------------------

    // From model/rail_design.py: seed for rail_register[14:8] = 32 to 96,
    // 10 fractional bits.
    logic [SEED_WIDTH-1:0] seed_next;
    logic [SEED_WIDTH-1:0] seed;

    always_comb begin
        case (rail_register[14:8])
            7'd32:   seed_next = 11'd2017;
            7'd33:   seed_next = 11'd1956;
            7'd34:   seed_next = 11'd1900;
            7'd35:   seed_next = 11'd1846;
            7'd36:   seed_next = 11'd1796;
            7'd37:   seed_next = 11'd1748;
            7'd38:   seed_next = 11'd1702;
            7'd39:   seed_next = 11'd1659;
            7'd40:   seed_next = 11'd1618;
            7'd41:   seed_next = 11'd1579;
            7'd42:   seed_next = 11'd1542;
            7'd43:   seed_next = 11'd1507;
            7'd44:   seed_next = 11'd1473;
            7'd45:   seed_next = 11'd1440;
            7'd46:   seed_next = 11'd1409;
            7'd47:   seed_next = 11'd1380;
            7'd48:   seed_next = 11'd1351;
            7'd49:   seed_next = 11'd1324;
            7'd50:   seed_next = 11'd1298;
            7'd51:   seed_next = 11'd1273;
            7'd52:   seed_next = 11'd1248;
            7'd53:   seed_next = 11'd1225;
            7'd54:   seed_next = 11'd1203;
            7'd55:   seed_next = 11'd1181;
            7'd56:   seed_next = 11'd1160;
            7'd57:   seed_next = 11'd1140;
            7'd58:   seed_next = 11'd1120;
            7'd59:   seed_next = 11'd1101;
            7'd60:   seed_next = 11'd1083;
            7'd61:   seed_next = 11'd1066;
            7'd62:   seed_next = 11'd1049;
            7'd63:   seed_next = 11'd1032;
            7'd64:   seed_next = 11'd1016;
            7'd65:   seed_next = 11'd1001;
            7'd66:   seed_next = 11'd986;
            7'd67:   seed_next = 11'd971;
            7'd68:   seed_next = 11'd957;
            7'd69:   seed_next = 11'd943;
            7'd70:   seed_next = 11'd930;
            7'd71:   seed_next = 11'd917;
            7'd72:   seed_next = 11'd904;
            7'd73:   seed_next = 11'd892;
            7'd74:   seed_next = 11'd880;
            7'd75:   seed_next = 11'd868;
            7'd76:   seed_next = 11'd857;
            7'd77:   seed_next = 11'd846;
            7'd78:   seed_next = 11'd835;
            7'd79:   seed_next = 11'd824;
            7'd80:   seed_next = 11'd814;
            7'd81:   seed_next = 11'd804;
            7'd82:   seed_next = 11'd794;
            7'd83:   seed_next = 11'd785;
            7'd84:   seed_next = 11'd776;
            7'd85:   seed_next = 11'd767;
            7'd86:   seed_next = 11'd758;
            7'd87:   seed_next = 11'd749;
            7'd88:   seed_next = 11'd741;
            7'd89:   seed_next = 11'd732;
            7'd90:   seed_next = 11'd724;
            7'd91:   seed_next = 11'd716;
            7'd92:   seed_next = 11'd709;
            7'd93:   seed_next = 11'd701;
            7'd94:   seed_next = 11'd694;
            7'd95:   seed_next = 11'd686;
            7'd96:   seed_next = 11'd683;
            default: seed_next = 11'd1024;
        endcase
    end

    // The pipeline below runs every cycle. Each stage settles within eight
    // cycles of a rail register load, so no stage needs an enable.
    always_ff @(posedge clk) begin
        seed <= seed_next;
    end

    // ------------------------------------------------------------------------
    // Product V x r0
    // ------------------------------------------------------------------------

    logic [SEED_WIDTH-1:0][PRODUCT_WIDTH-1:0] product_rows;
    logic [PRODUCT_WIDTH-1:0]                 product_sum_next;
    logic [PRODUCT_WIDTH-1:0]                 product_carry_next;
    logic [PRODUCT_WIDTH-1:0]                 product_sum;
    logic [PRODUCT_WIDTH-1:0]                 product_carry;
    logic [PRODUCT_WIDTH-1:0]                 product;
    logic [FACTOR_WIDTH-1:0]                  factor;

    always_comb begin
        for (int bit_index = 0; bit_index < SEED_WIDTH; bit_index++) begin
            if (seed[bit_index]) begin
                product_rows[bit_index] = PRODUCT_WIDTH'(rail_register) << bit_index;
            end else begin
                product_rows[bit_index] = '0;
            end
        end
    end

    jp_corr_csa_tree #(
        .ROWS  (SEED_WIDTH),
        .WIDTH (PRODUCT_WIDTH)
    ) u_product_tree (
        .rows  (product_rows),
        .sum   (product_sum_next),
        .carry (product_carry_next)
    );

    always_ff @(posedge clk) begin
        product_sum   <= product_sum_next;
        product_carry <= product_carry_next;
    end

    // 2 - V r0 is taken as the complement of V r0, one unit of 2^-24 low,
    // and truncated to 16 fractional bits.
    assign product = product_sum + product_carry;

    always_ff @(posedge clk) begin
        factor <= ~product[PRODUCT_WIDTH-1:8];
    end

    // ------------------------------------------------------------------------
    // Refinement r0 x (2 - V r0)
    // ------------------------------------------------------------------------

    logic [SEED_WIDTH:0][REFINE_WIDTH-1:0] refine_rows;
    logic [REFINE_WIDTH-1:0]               refine_sum_next;
    logic [REFINE_WIDTH-1:0]               refine_carry_next;
    logic [REFINE_WIDTH-1:0]               refine_sum;
    logic [REFINE_WIDTH-1:0]               refine_carry;
    logic [REFINE_WIDTH-1:0]               refined;

    always_comb begin
        for (int bit_index = 0; bit_index < SEED_WIDTH; bit_index++) begin
            if (seed[bit_index]) begin
                refine_rows[bit_index] = REFINE_WIDTH'(factor) << bit_index;
            end else begin
                refine_rows[bit_index] = '0;
            end
        end

        // Rounding to 14 fractional bits
        refine_rows[SEED_WIDTH] = REFINE_WIDTH'(1) << 11;
    end

    jp_corr_csa_tree #(
        .ROWS  (SEED_WIDTH + 1),
        .WIDTH (REFINE_WIDTH)
    ) u_refine_tree (
        .rows  (refine_rows),
        .sum   (refine_sum_next),
        .carry (refine_carry_next)
    );

    always_ff @(posedge clk) begin
        refine_sum   <= refine_sum_next;
        refine_carry <= refine_carry_next;
    end

    assign refined = refine_sum + refine_carry;

    always_ff @(posedge clk) begin
        recip_value <= refined[REFINE_WIDTH-1:12];
    end

    // ------------------------------------------------------------------------
    // Load strobe
    // ------------------------------------------------------------------------

    // The reciprocal of rail r is ready at frame_cyc mod 32 = 8r, six cycles
    // after its rail register load. The rail register still holds rail r
    // then, so it also gives the mute flag.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            recip_load <= 1'b0;
            recip_rail <= '0;
        end else begin
            recip_load <= (frame_cyc[2:0] == 3'd7);
            recip_rail <= frame_cyc[4:3] + 2'd1;
        end
    end

    assign recip_mute = rail_register_mute;

endmodule
