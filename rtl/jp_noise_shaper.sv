// =============================================================================
// jp_noise_shaper.sv -- fourth-order noise shaper, eight channels
// =============================================================================

module jp_noise_shaper (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fw_valid,
    input  logic [2:0]  fw_chan,
    input  logic [24:0] fw_data,
    output logic        ns_valid,
    output logic [2:0]  ns_chan,
    output logic [9:0]  ns_duty,
    output logic [4:0]  ns_index_a,
    output logic [4:0]  ns_index_b
);

    localparam int POSITIONS = 32;
    localparam int STEPS = 4;
    localparam logic signed [24:0] STATE_LIMIT = 25'sd16777215;
    localparam logic signed [26:0] DIFFERENCE_LIMIT = 27'sd262143;
    localparam logic signed [9:0] DUTY_LIMIT = 10'sd256;
    localparam logic [5:0] LAST_COUNT = 6'd63;

    // -------------------------------------------------------------------------
    // Loop state: a 32-position ring, one position per cycle
    // -------------------------------------------------------------------------

    // Each channel owns four consecutive positions, in the order x3, x4, x1,
    // x2, and the ring turns once per sub-frame, so position 0 holds piece j
    // of the channel updated at F in cycle F + 3 + j. The new value of that
    // piece enters at position 31 in the same cycle. Bits 26:25 of the four
    // pieces hold the live flag and the clip count:
    // {live, count[5]}, count[4:3], count[2:1], {count[0], 0}. Bit 26 is
    // kept apart so that only it is reset: a channel whose live flag is
    // clear reads as zero.
    logic [POSITIONS-1:0][25:0] ring;
    logic [POSITIONS-1:0]       ring_live;
    logic [26:0]                tail;
    logic                       clear_pieces;

    // The pieces of a channel that is not live are cleared as they enter
    // positions 1 to 4 at the end of cycle F + 1, so the integrators read
    // them without a live gate in front of their adders.
    always_ff @(posedge clk) begin
        ring <= {tail[25:0], ring[POSITIONS-1:1]};
        if (clear_pieces) begin
            ring[1][24:0] <= '0;
            ring[2][24:0] <= '0;
            ring[3][24:0] <= '0;
            ring[4][24:0] <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ring_live <= '0;
        end else begin
            ring_live <= {tail[26], ring_live[POSITIONS-1:1]};
        end
    end

    // -------------------------------------------------------------------------
    // Cycle F: input
    // -------------------------------------------------------------------------

    logic               in_valid;
    logic [2:0]         in_chan;
    logic signed [24:0] in_u;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= fw_valid;
        end
    end

    always_ff @(posedge clk) begin
        in_chan <= fw_chan;
        in_u <= fw_data;
    end

    // -------------------------------------------------------------------------
    // Cycle F + 1: quantizer, clip count, dead-time indices
    // -------------------------------------------------------------------------

    // The channel's pieces x3, x4, x1, x2 are at positions 2 to 5
    logic               live;
    logic [5:0]         count;
    logic signed [24:0] x4_now;

    assign live = ring_live[2];
    assign count = live ? {ring[2][25], ring_live[3], ring[3][25], ring_live[4], ring[4][25], ring_live[5]} : 6'd0;
    assign x4_now = live ? ring[3][24:0] : '0;

    // Old pieces of a channel that is not live
    assign clear_pieces = in_valid && !live;

    logic signed [25:0] quantizer_input;
    logic signed [9:0]  rounded;
    logic               clip;
    logic signed [9:0]  duty;
    logic [5:0]         next_count;
    logic               next_live;

    assign quantizer_input = 26'(in_u) + 26'(x4_now >>> 6) + 26'sd32768;
    assign rounded = quantizer_input[25:16];
    assign clip = (rounded > DUTY_LIMIT) || (rounded < -DUTY_LIMIT);
    assign next_count = clip ? count + 6'd1 : 6'd0;
    assign next_live = !(clip && (count == LAST_COUNT));

    always_comb begin
        duty = rounded;
        if (rounded > DUTY_LIMIT) begin
            duty = DUTY_LIMIT;
        end
        if (rounded < -DUTY_LIMIT) begin
            duty = -DUTY_LIMIT;
        end
    end

    // index_b = 31 - index_a, plus one unless u is a multiple of 2^20 (at most 31)
    logic [4:0] index_a;
    logic [4:0] index_b;

    assign index_a = {~in_u[24], in_u[23:20]};

    always_comb begin
        index_b = ~index_a;
        if ((in_u[19:0] == 20'd0) && (index_a != 5'd0)) begin
            index_b = ~index_a + 5'd1;
        end
    end

    logic               quant_valid;
    logic signed [24:0] quant_u;
    logic signed [9:0]  quant_duty;
    logic [7:0]         quant_extra;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            quant_valid <= 1'b0;
            ns_valid <= 1'b0;
        end else begin
            quant_valid <= in_valid;
            ns_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        quant_u <= in_u;
        quant_duty <= duty;
        quant_extra <= {next_live, next_count, 1'b0};
        ns_chan <= in_chan;
        ns_duty <= duty;
        ns_index_a <= index_a;
        ns_index_b <= index_b;
    end

    // -------------------------------------------------------------------------
    // Cycle F + 2: loop error d = u - y
    // -------------------------------------------------------------------------

    logic signed [26:0] difference;
    logic signed [18:0] limited;

    assign difference = 27'(quant_u) - (27'(quant_duty) <<< 16);

    always_comb begin
        limited = difference[18:0];
        if (difference > DIFFERENCE_LIMIT) begin
            limited = DIFFERENCE_LIMIT[18:0];
        end
        if (difference < -DIFFERENCE_LIMIT) begin
            limited = -DIFFERENCE_LIMIT[18:0];
        end
    end

    // Held for the four integrator steps of the channel
    logic signed [18:0] error_d;
    logic [7:0]         error_extra;

    always_ff @(posedge clk) begin
        if (quant_valid) begin
            error_d <= limited;
            error_extra <= quant_extra;
        end
    end

    // -------------------------------------------------------------------------
    // Cycles F + 2 to F + 5: partial sums, x3, x4, x1, x2
    // -------------------------------------------------------------------------

    // Each integrator sum is split over two cycles. The rows of old pieces,
    // and of d from cycle F + 3 on, are added one cycle ahead, where the
    // pieces sit one position further on. The new piece from position 31,
    // and the rows of d for x3', are added in the integrator's own cycle.
    logic [STEPS-1:0] step;
    logic [STEPS-1:1] partial_step;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step <= '0;
        end else begin
            step <= {step[STEPS-2:0], quant_valid};
        end
    end

    // Partial sum of piece j in the cycle before step[j], x3' by default
    assign partial_step = step[STEPS-2:0];

    // Old pieces, already cleared unless the channel was live
    logic signed [24:0] old_now;
    logic signed [24:0] old_next;
    logic signed [24:0] old_third;
    logic signed [25:0] d_wide;

    assign old_now = ring[1][24:0];
    assign old_next = ring[2][24:0];
    assign old_third = ring[4][24:0];
    assign d_wide = 26'(error_d);

    // Partial sums
    // x3': x3 + (x2 >>> 3) - (x4 >>> 9) - (x4 >>> 11)
    // x4': x4 + 16d + 4d
    // x1': x1 + 8d + 2d - (x2 >>> 9) + (x2 >>> 12)
    // x2': x2 + 8d + 4d
    logic signed [25:0] partial_sum;
    logic signed [25:0] partial;

    always_comb begin
        partial_sum = 26'(old_now) + 26'(old_third >>> 3) - 26'(old_next >>> 9)
                      - 26'(old_next >>> 11);
        if (partial_step[1]) begin
            partial_sum = 26'(old_now) + (d_wide <<< 4) + (d_wide <<< 2);
        end
        if (partial_step[2]) begin
            partial_sum = 26'(old_now) + (d_wide <<< 3) + (d_wide <<< 1)
                          - 26'(old_next >>> 9) + 26'(old_next >>> 12);
        end
        if (partial_step[3]) begin
            partial_sum = 26'(old_now) + (d_wide <<< 3) + (d_wide <<< 2);
        end
    end

    always_ff @(posedge clk) begin
        partial <= partial_sum;
    end

    // -------------------------------------------------------------------------
    // Cycles F + 3 to F + 6: one integrator per cycle, x3, x4, x1, x2
    // -------------------------------------------------------------------------

    // New pieces of this update at position 31
    logic signed [24:0] new_last;

    assign new_last = ring[POSITIONS-1][24:0];

    // x3' = partial + 16d - d
    // x4' = partial + (x3' >>> 2)
    // x1' = partial
    // x2' = partial + (x1' >>> 4)
    logic signed [25:0] sum;
    logic signed [24:0] saturated;
    logic [1:0]         extra;

    always_comb begin
        sum = partial + (d_wide <<< 4) - d_wide;
        extra = error_extra[7:6];
        if (step[1]) begin
            sum = partial + 26'(new_last >>> 2);
            extra = error_extra[5:4];
        end
        if (step[2]) begin
            sum = partial;
            extra = error_extra[3:2];
        end
        if (step[3]) begin
            sum = partial + 26'(new_last >>> 4);
            extra = error_extra[1:0];
        end
    end

    always_comb begin
        saturated = sum[24:0];
        if (sum > 26'(STATE_LIMIT)) begin
            saturated = STATE_LIMIT;
        end
        if (sum < -26'(STATE_LIMIT)) begin
            saturated = -STATE_LIMIT;
        end
    end

    // Positions of other channels, and every position while no update runs,
    // go round unchanged
    assign tail = (step != '0) ? {extra, saturated} : {ring_live[0], ring[0]};

    // -------------------------------------------------------------------------
    // Channel order
    // -------------------------------------------------------------------------

    logic [2:0] next_chan;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_chan <= '0;
        end else if (in_valid) begin
            next_chan <= in_chan + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && in_valid) begin
            assert (in_chan == next_chan)
            else $error("jp_noise_shaper: channel %0d out of order", in_chan);
        end
    end

endmodule
