// ============================================================================
// jp_rail_cic.sv -- four third-order CIC rail decimators
// ============================================================================

module jp_rail_cic (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  rail_bits,
    output logic [63:0] cic_word,
    output logic        cic_fill,
    output logic        cic_toggle
);

    localparam int RAILS = 4;

    // Ripple-carry sum. The rail clock period is 163 ns, so the prefix
    // adders that synthesis builds for '+' would only add area here.
    function automatic logic [15:0] ripple_sum(
        input logic [15:0] a,
        input logic [15:0] b,
        input logic        carry_in
    );
        logic [15:0] sum;
        logic        carry;
        carry = carry_in;
        for (int i = 0; i < 16; i++) begin
            sum[i] = a[i] ^ b[i] ^ carry;
            carry  = (a[i] & b[i]) | (carry & (a[i] ^ b[i]));
        end
        return sum;
    endfunction

    // ------------------------------------------------------------------------
    // Integrators
    // ------------------------------------------------------------------------

    // Each integrator adds the previous one's register; all sums wrap at
    // 16 bits, which holds the largest word (32768).
    logic [RAILS-1:0][15:0] integral_1;
    logic [RAILS-1:0][15:0] integral_2;
    logic [RAILS-1:0][15:0] integral_3;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            integral_1 <= '0;
            integral_2 <= '0;
            integral_3 <= '0;
        end else begin
            for (int r = 0; r < RAILS; r++) begin
                integral_1[r] <= ripple_sum(integral_1[r], 16'(rail_bits[r]), 1'b0);
                integral_2[r] <= ripple_sum(integral_2[r], integral_1[r], 1'b0);
                integral_3[r] <= ripple_sum(integral_3[r], integral_2[r], 1'b0);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decimation and comb schedule
    // ------------------------------------------------------------------------

    // In phase 31 every word register takes its rail's third integral. In
    // phases 0 to 11 one subtractor runs the twelve comb steps in place,
    // rail by rail, and the toggle flips with the last one. The words are
    // then stable for 20 rail cycles, which covers the core-side capture.
    logic [4:0] phase;
    logic       take;
    logic       comb_active;
    logic [1:0] comb_rail;
    logic [1:0] comb_stage;
    logic       comb_last;
    logic [1:0] words_taken;

    assign take      = (phase == 5'd31);
    assign comb_last = comb_active && (comb_rail == 2'd3) && (comb_stage == 2'd2);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase       <= '0;
            comb_active <= 1'b0;
            comb_rail   <= '0;
            comb_stage  <= '0;
            words_taken <= '0;
            cic_fill    <= 1'b0;
            cic_toggle  <= 1'b0;
        end else begin
            phase <= phase + 5'd1;

            if (take) begin
                comb_active <= 1'b1;
                comb_rail   <= '0;
                comb_stage  <= '0;
            end else if (comb_active) begin
                if (comb_stage == 2'd2) begin
                    comb_stage <= '0;
                    comb_rail  <= comb_rail + 2'd1;
                end else begin
                    comb_stage <= comb_stage + 2'd1;
                end
            end

            // The first three words still hold bits from before the reset
            // (the response spans 94 bits and the integrators add 3 cycles).
            if (comb_last) begin
                comb_active <= 1'b0;
                cic_toggle  <= !cic_toggle;
                cic_fill    <= (words_taken == 2'd3);
                if (words_taken != 2'd3) begin
                    words_taken <= words_taken + 2'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Combs
    // ------------------------------------------------------------------------

    logic [RAILS-1:0][15:0] delay_1;
    logic [RAILS-1:0][15:0] delay_2;
    logic [RAILS-1:0][15:0] delay_3;
    logic [15:0]            comb_word;
    logic [15:0]            comb_delay;
    logic [15:0]            comb_difference;

    always_comb begin
        case (comb_stage)
            2'd0:    comb_delay = delay_1[comb_rail];
            2'd1:    comb_delay = delay_2[comb_rail];
            default: comb_delay = delay_3[comb_rail];
        endcase
    end

    assign comb_word       = cic_word[16*comb_rail +: 16];
    assign comb_difference = ripple_sum(comb_word, ~comb_delay, 1'b1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            delay_1  <= '0;
            delay_2  <= '0;
            delay_3  <= '0;
            cic_word <= '0;
        end else begin
            for (int r = 0; r < RAILS; r++) begin
                if (take) begin
                    cic_word[16*r +: 16] <= integral_3[r];
                end else if (comb_active && (comb_rail == 2'(r))) begin
                    cic_word[16*r +: 16] <= comb_difference;
                    case (comb_stage)
                        2'd0:    delay_1[r] <= comb_word;
                        2'd1:    delay_2[r] <= comb_word;
                        default: delay_3[r] <= comb_word;
                    endcase
                end
            end
        end
    end

endmodule
