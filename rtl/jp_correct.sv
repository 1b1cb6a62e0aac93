// ============================================================================
// jp_correct.sv -- rail gain, error feedback and dead-time offsets
// ============================================================================

module jp_correct (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [11:0] frame_cyc,

    input  logic        ns_valid,
    input  logic [2:0]  ns_chan,
    input  logic [9:0]  ns_duty,
    input  logic [4:0]  ns_index_a,
    input  logic [4:0]  ns_index_b,

    input  logic        recip_load,
    input  logic [1:0]  recip_rail,
    input  logic [15:0] recip_value,
    input  logic        recip_mute,

    output logic        edge_load,
    output logic [2:0]  edge_chan,
    output logic [9:0]  edge_pos_a,
    output logic [9:0]  edge_pos_b,

    input  logic        acc_a_valid,
    input  logic        acc_a_we,
    input  logic [7:0]  acc_a_addr,
    input  logic [31:0] acc_a_wdata,
    input  logic [31:0] acc_a_wmask,
    output logic        acc_a_done,
    output logic [31:0] acc_a_rdata,

    input  logic        acc_b_valid,
    input  logic        acc_b_we,
    input  logic [7:0]  acc_b_addr,
    input  logic [31:0] acc_b_wdata,
    input  logic [31:0] acc_b_wmask,
    output logic        acc_b_done,
    output logic [31:0] acc_b_rdata
);

    localparam int CHANNELS       = 8;
    localparam int GAIN_WIDTH     = 26;
    localparam int GAIN_ROWS      = 16;
    localparam int REMAINDER_BITS = 14;

    localparam logic [15:0]        RECIP_NOMINAL = 16'd16384;
    localparam logic signed [11:0] DUTY_MAX      = 12'sd256;
    localparam logic signed [11:0] DUTY_MIN      = -12'sd256;
    localparam logic [9:0]         HALF_STEPS    = 10'd512;

    // 2^26 - 49149: the upper ones and the +1 that complete the inverted
    // rows of e2 and 2 e2
    localparam logic [GAIN_WIDTH-1:0] FEEDBACK_CONSTANT = 26'h3FF4003;

    // ------------------------------------------------------------------------
    // Slot phases
    // ------------------------------------------------------------------------

    // Channel c = frame_cyc[4:2] passes one stage per cycle of its slot:
    // operands (phase 0), gain tree and table read (1), rounding (2) and
    // offsets (3). Its edge register loads in phase 0 of the next slot.
    logic [2:0] slot_chan;
    logic       operand_phase;
    logic       multiply_phase;
    logic       round_phase;
    logic       edge_phase;
    logic       rising_half;

    assign slot_chan      = frame_cyc[4:2];
    assign operand_phase  = (frame_cyc[1:0] == 2'd0);
    assign multiply_phase = (frame_cyc[1:0] == 2'd1);
    assign round_phase    = (frame_cyc[1:0] == 2'd2);
    assign edge_phase     = (frame_cyc[1:0] == 2'd3);

    // The half that the edge register serves starts in sub-frame sf + 1; it
    // rises when sf + 1 is even.
    assign rising_half = frame_cyc[5];

    // ------------------------------------------------------------------------
    // Noise-shaper outputs
    // ------------------------------------------------------------------------

    logic [CHANNELS-1:0][9:0] capture_duty;
    logic [CHANNELS-1:0][4:0] capture_index_a;
    logic [CHANNELS-1:0][4:0] capture_index_b;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_capture
        logic       capture_enable;
        logic       capture_clk;
        logic [9:0] duty;
        logic [4:0] index_a;
        logic [4:0] index_b;

        assign capture_enable = (ns_valid && (ns_chan == 3'(c))) || !rst_n;

        jp_clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (capture_enable),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            if (!rst_n) begin
                duty    <= '0;
                index_a <= '0;
                index_b <= '0;
            end else begin
                duty    <= ns_duty;
                index_a <= ns_index_a;
                index_b <= ns_index_b;
            end
        end

        assign capture_duty[c]    = duty;
        assign capture_index_a[c] = index_a;
        assign capture_index_b[c] = index_b;
    end

    // ------------------------------------------------------------------------
    // Operands (phase 0)
    // ------------------------------------------------------------------------

    logic       operand_clk;
    logic [9:0] operand_duty;
    logic [4:0] operand_index_a;
    logic [4:0] operand_index_b;

    jp_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (operand_phase),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        operand_duty    <= capture_duty[slot_chan];
        operand_index_a <= capture_index_a[slot_chan];
        operand_index_b <= capture_index_b[slot_chan];
    end

    // ------------------------------------------------------------------------
    // Reciprocal register
    // ------------------------------------------------------------------------

    // One register serves both channels of a rail: rail r loads at
    // frame_cyc mod 32 = 8r, and its channels 2r and 2r + 1 read it at
    // 8r + 1 and 8r + 5, before rail r + 1 loads at 8r + 8.
    logic        recip_clk;
    logic        recip_enable;
    logic [15:0] recip_register;
    logic        recip_register_mute;

    assign recip_enable = recip_load || !rst_n;

    jp_clock_gate u_recip_gate (
        .clk         (clk),
        .enable      (recip_enable),
        .test_enable (scan_en),
        .gated_clk   (recip_clk)
    );

    always_ff @(posedge recip_clk) begin
        if (!rst_n) begin
            recip_register      <= RECIP_NOMINAL;
            recip_register_mute <= 1'b0;
        end else begin
            recip_register      <= recip_value;
            recip_register_mute <= recip_mute;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && recip_load) begin
            assert ((frame_cyc[2:0] == 3'd0) && (recip_rail == frame_cyc[4:3]));
        end
    end

    // ------------------------------------------------------------------------
    // Gain tree (phase 1)
    // ------------------------------------------------------------------------

    // y x recip + 3 e1 - 3 e2 + e3. With y in two's complement, rows 0 to
    // 8 are positive and row 9 is the inverted row of the sign bit. The
    // constant row holds the +1 of every inverted row.
    logic [REMAINDER_BITS-1:0]            remainder_1 [CHANNELS];
    logic [REMAINDER_BITS-1:0]            remainder_2 [CHANNELS];
    logic [REMAINDER_BITS-1:0]            remainder_3 [CHANNELS];
    logic [REMAINDER_BITS-1:0]            inverted_2;
    logic [GAIN_ROWS-1:0][GAIN_WIDTH-1:0] gain_rows;
    logic [GAIN_WIDTH-1:0]                gain_sum_next;
    logic [GAIN_WIDTH-1:0]                gain_carry_next;

    assign inverted_2 = ~remainder_2[0];

    always_comb begin
        for (int bit_index = 0; bit_index < 9; bit_index++) begin
            if (operand_duty[bit_index]) begin
                gain_rows[bit_index] = GAIN_WIDTH'(recip_register) << bit_index;
            end else begin
                gain_rows[bit_index] = '0;
            end
        end

        if (operand_duty[9]) begin
            gain_rows[9]  = {1'b1, ~recip_register, 9'd0};
            gain_rows[10] = FEEDBACK_CONSTANT | (GAIN_WIDTH'(1) << 9);
        end else begin
            gain_rows[9]  = '0;
            gain_rows[10] = FEEDBACK_CONSTANT;
        end

        gain_rows[11] = GAIN_WIDTH'(remainder_1[0]);
        gain_rows[12] = GAIN_WIDTH'(remainder_1[0]) << 1;
        gain_rows[13] = GAIN_WIDTH'(remainder_3[0]);
        gain_rows[14] = GAIN_WIDTH'(inverted_2);
        gain_rows[15] = GAIN_WIDTH'(inverted_2) << 1;
    end

    jp_corr_csa_tree #(
        .ROWS  (GAIN_ROWS),
        .WIDTH (GAIN_WIDTH)
    ) u_gain_tree (
        .rows  (gain_rows),
        .sum   (gain_sum_next),
        .carry (gain_carry_next)
    );

    logic                  multiply_clk;
    logic [GAIN_WIDTH-1:0] gain_sum;
    logic [GAIN_WIDTH-1:0] gain_carry;
    logic                  gain_mute;

    jp_clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (multiply_phase),
        .test_enable (scan_en),
        .gated_clk   (multiply_clk)
    );

    always_ff @(posedge multiply_clk) begin
        gain_sum   <= gain_sum_next;
        gain_carry <= gain_carry_next;
        gain_mute  <= recip_register_mute;
    end

    // ------------------------------------------------------------------------
    // Rounding and error feedback (phase 2)
    // ------------------------------------------------------------------------

    // The fraction below the duty step is the channel's newest remainder e1;
    // the older ones move to e2 and e3. The remainders rotate once per slot,
    // so entry 0 always belongs to the channel in the gain tree.
    logic                  round_clk;
    logic                  round_enable;
    logic [GAIN_WIDTH-1:0] gain_total;
    logic signed [11:0]    gain_duty;
    logic signed [9:0]     scaled_next;
    logic signed [9:0]     scaled;

    assign round_enable = round_phase || !rst_n;
    assign gain_total   = gain_sum + gain_carry;
    assign gain_duty    = gain_total[GAIN_WIDTH-1:REMAINDER_BITS];

    always_comb begin
        if (gain_mute) begin
            scaled_next = '0;
        end else if (gain_duty > DUTY_MAX) begin
            scaled_next = DUTY_MAX[9:0];
        end else if (gain_duty < DUTY_MIN) begin
            scaled_next = DUTY_MIN[9:0];
        end else begin
            scaled_next = gain_duty[9:0];
        end
    end

    jp_clock_gate u_round_gate (
        .clk         (clk),
        .enable      (round_enable),
        .test_enable (scan_en),
        .gated_clk   (round_clk)
    );

    always_ff @(posedge round_clk) begin
        if (!rst_n) begin
            for (int c = 0; c < CHANNELS; c++) begin
                remainder_1[c] <= '0;
                remainder_2[c] <= '0;
                remainder_3[c] <= '0;
            end
        end else begin
            for (int c = 0; c < CHANNELS - 1; c++) begin
                remainder_1[c] <= remainder_1[c+1];
                remainder_2[c] <= remainder_2[c+1];
                remainder_3[c] <= remainder_3[c+1];
            end
            remainder_1[CHANNELS-1] <= gain_total[REMAINDER_BITS-1:0];
            remainder_2[CHANNELS-1] <= remainder_1[0];
            remainder_3[CHANNELS-1] <= remainder_2[0];
        end
    end

    always_ff @(posedge round_clk) begin
        scaled <= scaled_next;
    end

    // ------------------------------------------------------------------------
    // Dead-time tables
    // ------------------------------------------------------------------------

    // Both tables are read in phase 1 at {channel, index}, in parallel with
    // the gain tree; window accesses take the other cycles.
    logic [31:0] table_a_data;
    logic [31:0] table_b_data;

    jp_corr_table u_table_a (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .path_read (multiply_phase),
        .path_addr ({slot_chan, operand_index_a}),
        .acc_valid (acc_a_valid),
        .acc_we    (acc_a_we),
        .acc_addr  (acc_a_addr),
        .acc_wdata (acc_a_wdata),
        .acc_wmask (acc_a_wmask),
        .acc_done  (acc_a_done),
        .read_data (table_a_data)
    );

    jp_corr_table u_table_b (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .path_read (multiply_phase),
        .path_addr ({slot_chan, operand_index_b}),
        .acc_valid (acc_b_valid),
        .acc_we    (acc_b_we),
        .acc_addr  (acc_b_addr),
        .acc_wdata (acc_b_wdata),
        .acc_wmask (acc_b_wmask),
        .acc_done  (acc_b_done),
        .read_data (table_b_data)
    );

    assign acc_a_rdata = table_a_data;
    assign acc_b_rdata = table_b_data;

    // ------------------------------------------------------------------------
    // Offsets and limits (phase 3)
    // ------------------------------------------------------------------------

    // For |y'| < 256 the leg duties T_A = 256 + y' and T_B - 1 = 255 - y'
    // are bit patterns of y', so each position needs one adder, with the
    // missing 1 of T_B as its carry input. y' = +256 or -256 gives the
    // explicit codes 0 and 512, which take no offset.
    logic               full_a;
    logic               full_b;
    logic [8:0]         duty_a;
    logic [8:0]         duty_b_less_one;
    logic [15:0]        offset_a;
    logic [15:0]        offset_b;
    logic [8:0]         base_a;
    logic [8:0]         base_b;
    logic signed [16:0] position_a;
    logic signed [16:0] position_b;
    logic [9:0]         edge_next_a;
    logic [9:0]         edge_next_b;

    // Clamp to the half-carrier and keep every pulse at least 16 steps long
    function automatic logic [9:0] limit(input logic signed [16:0] position);
        if (position < 17'sd16) begin
            return 10'd0;
        end else if (position > 17'sd496) begin
            return HALF_STEPS;
        end else begin
            return position[9:0];
        end
    endfunction

    assign full_a          = (scaled == DUTY_MAX[9:0]);
    assign full_b          = (scaled == DUTY_MIN[9:0]);
    assign duty_a          = {~scaled[8], scaled[7:0]};
    assign duty_b_less_one = {scaled[8], ~scaled[7:0]};

    // Rising half: falling offset [15:0] after T; falling half: rising
    // offset [31:16] after 512 - T.
    assign offset_a = rising_half ? table_a_data[15:0] : table_a_data[31:16];
    assign offset_b = rising_half ? table_b_data[15:0] : table_b_data[31:16];
    assign base_a   = rising_half ? duty_a : duty_b_less_one;
    assign base_b   = rising_half ? duty_b_less_one : duty_a;

    assign position_a = $signed({offset_a[15], offset_a}) + $signed({8'd0, base_a}) + 17'(!rising_half);
    assign position_b = $signed({offset_b[15], offset_b}) + $signed({8'd0, base_b}) + 17'(rising_half);

    always_comb begin
        if (full_a || full_b) begin
            edge_next_a = (rising_half == full_a) ? HALF_STEPS : 10'd0;
            edge_next_b = (rising_half == full_b) ? HALF_STEPS : 10'd0;
        end else begin
            edge_next_a = limit(position_a);
            edge_next_b = limit(position_b);
        end
    end

    logic edge_clk;

    jp_clock_gate u_edge_gate (
        .clk         (clk),
        .enable      (edge_phase),
        .test_enable (scan_en),
        .gated_clk   (edge_clk)
    );

    always_ff @(posedge edge_clk) begin
        edge_pos_a <= edge_next_a;
        edge_pos_b <= edge_next_b;
        edge_chan  <= slot_chan;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            edge_load <= 1'b0;
        end else begin
            edge_load <= edge_phase;
        end
    end

endmodule
