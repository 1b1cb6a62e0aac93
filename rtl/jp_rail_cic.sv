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

    // ------------------------------------------------------------------------
    // Decimation count
    // ------------------------------------------------------------------------

    // A word is taken in every 32nd cycle. The first two words after reset
    // still hold bits from before it (the response spans 94 bits), so
    // cic_fill rises with the third.
    logic [4:0] phase;
    logic       word_cycle;
    logic [1:0] words_taken;

    assign word_cycle = (phase == 5'd31);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase       <= '0;
            words_taken <= '0;
            cic_fill    <= 1'b0;
            cic_toggle  <= 1'b0;
        end else begin
            phase <= phase + 5'd1;
            if (word_cycle) begin
                if (words_taken != 2'd2) begin
                    words_taken <= words_taken + 2'd1;
                end
                cic_fill   <= (words_taken == 2'd2);
                cic_toggle <= !cic_toggle;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Integrators and combs
    // ------------------------------------------------------------------------

    // All sums wrap at 16 bits, which holds the largest word (32768). The
    // three integrators and three combs settle within one 163 ns cycle, so
    // each integrator adds the next one's new value.
    for (genvar r = 0; r < RAILS; r++) begin : g_rail
        logic [15:0] integral_1;
        logic [15:0] integral_2;
        logic [15:0] integral_3;
        logic [15:0] integral_1_next;
        logic [15:0] integral_2_next;
        logic [15:0] integral_3_next;
        logic [15:0] delay_1;
        logic [15:0] delay_2;
        logic [15:0] delay_3;
        logic [15:0] difference_1;
        logic [15:0] difference_2;
        logic [15:0] difference_3;

        assign integral_1_next = integral_1 + 16'(rail_bits[r]);
        assign integral_2_next = integral_2 + integral_1_next;
        assign integral_3_next = integral_3 + integral_2_next;

        assign difference_1 = integral_3_next - delay_1;
        assign difference_2 = difference_1 - delay_2;
        assign difference_3 = difference_2 - delay_3;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                integral_1 <= '0;
                integral_2 <= '0;
                integral_3 <= '0;
                delay_1    <= '0;
                delay_2    <= '0;
                delay_3    <= '0;
                cic_word[16*r +: 16] <= '0;
            end else begin
                integral_1 <= integral_1_next;
                integral_2 <= integral_2_next;
                integral_3 <= integral_3_next;
                if (word_cycle) begin
                    delay_1 <= integral_3_next;
                    delay_2 <= difference_1;
                    delay_3 <= difference_2;
                    cic_word[16*r +: 16] <= difference_3;
                end
            end
        end
    end

endmodule
