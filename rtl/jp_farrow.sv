// =============================================================================
// jp_farrow.sv -- cubic Lagrange interpolator, 96 kHz to 4.224 MHz
// =============================================================================

module jp_farrow #(
    parameter int FARROW_MULTS = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [11:0] frame_cyc,
    input  logic        hb_valid,
    input  logic [2:0]  hb_chan,
    input  logic        hb_phase,
    input  logic [24:0] hb_data,
    output logic        fw_valid,
    output logic [2:0]  fw_chan,
    output logic [24:0] fw_data
);

    localparam logic [11:0] FRAME_CYCLES = 12'd2816;
    localparam logic [6:0]  PHASES = 7'd44;

    // The pipeline reads a window 13 cycles before its output. A channel's
    // window takes y[2n] right after its read for sub-frame 43 and y[2n+1]
    // right after its read for sub-frame 87, so outputs of sub-frames 42,
    // 43, 86 and 87 never see the sample pushed at frame_cyc 1344 or 2752.
    localparam logic [11:0] READ_AHEAD = 12'd13;
    localparam logic [6:0]  LAST_EVEN_SUB_FRAME = 7'd43;
    localparam logic [6:0]  LAST_ODD_SUB_FRAME = 7'd87;
    localparam logic [11:0] PRIMED_CYCLE = 12'd14;

    // Slot phases of the pipeline (frame_cyc mod 4, output at 0); step 1
    // starts in phase 1
    localparam logic [1:0] PHASE_DIFFERENCE = 2'd3;
    localparam logic [1:0] PHASE_SUMS = 2'd0;
    localparam logic [1:0] PHASE_STEP2 = 2'd0;
    localparam logic [1:0] PHASE_STEP3 = 2'd3;
    localparam logic [1:0] PHASE_H2 = 2'd2;
    localparam logic [1:0] PHASE_H1 = 2'd1;
    localparam logic [1:0] PHASE_OUTPUT = 2'd3;

    // Word widths
    localparam int H2_BITS = 35;
    localparam int H1_BITS = 40;
    localparam int H0_BITS = 45;
    localparam int SCALE_BITS = 35;
    localparam int GRID_BITS = 8;
    localparam logic signed [26:0] OUTPUT_LIMIT = 27'sd15728640;

    logic [1:0] phase;

    assign phase = frame_cyc[1:0];

    // -------------------------------------------------------------------------
    // Schedule: outputs decode straight from frame_cyc
    // -------------------------------------------------------------------------

    assign fw_valid = (phase == 2'd0);
    assign fw_chan = frame_cyc[4:2];

    // Output whose window is read in this cycle
    logic [11:0] target;
    logic [11:0] target_raw;
    logic [6:0]  target_sub_frame;
    logic [5:0]  target_k;

    assign target_raw = frame_cyc + READ_AHEAD;
    assign target = (target_raw >= FRAME_CYCLES) ? target_raw - FRAME_CYCLES : target_raw;
    assign target_sub_frame = target[11:5];
    assign target_k = (target_sub_frame >= PHASES) ? 6'(target_sub_frame - PHASES) : target_sub_frame[5:0];

    // -------------------------------------------------------------------------
    // Holding registers and windows
    // -------------------------------------------------------------------------

    logic             read;
    logic             push;
    logic             push_phase;
    logic [3:0][24:0] window;

    assign read = (phase == PHASE_DIFFERENCE);
    assign push_phase = (target_sub_frame == LAST_ODD_SUB_FRAME);
    assign push = read && ((target_sub_frame == LAST_EVEN_SUB_FRAME) || push_phase);

    jp_fw_window u_window (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .hb_valid    (hb_valid),
        .hb_chan     (hb_chan),
        .hb_phase    (hb_phase),
        .hb_data     (hb_data),
        .rotate      (read),
        .push        (push),
        .push_phase  (push_phase),
        .head_chan   (target[4:2]),
        .head_window (window)
    );

    // -------------------------------------------------------------------------
    // Coefficient stage, differences (T - 13)
    // -------------------------------------------------------------------------

    logic               difference_clk;
    logic signed [25:0] e0;
    logic signed [25:0] e1;
    logic signed [25:0] e2;
    logic signed [24:0] difference_p1;
    logic [5:0]         difference_k;

    jp_clock_gate u_difference_gate (
        .clk         (clk),
        .enable      (read),
        .test_enable (scan_en),
        .gated_clk   (difference_clk)
    );

    always_ff @(posedge difference_clk) begin
        e0 <= 26'($signed(window[2])) - 26'($signed(window[0]));
        e1 <= 26'($signed(window[2])) - 26'($signed(window[1]));
        e2 <= 26'($signed(window[2])) - 26'($signed(window[3]));
        difference_p1 <= window[1];
        difference_k <= target_k;
    end

    // -------------------------------------------------------------------------
    // Coefficient stage, sums (T - 12) and the operands carried forward
    // -------------------------------------------------------------------------

    // C3 = 6 c3, T = 2 c2, M = 6 c1 of the Lagrange polynomial
    logic               sums_clk;
    logic signed [27:0] c3;
    logic signed [26:0] c2_half;
    logic signed [28:0] c1_sixfold;
    logic signed [24:0] sums_p1;
    logic [5:0]         sums_k;
    logic signed [24:0] step_p1;
    logic [5:0]         step_k;
    logic signed [24:0] scale_p1;

    jp_clock_gate u_sums_gate (
        .clk         (clk),
        .enable      (phase == PHASE_SUMS),
        .test_enable (scan_en),
        .gated_clk   (sums_clk)
    );

    always_ff @(posedge sums_clk) begin
        c3 <= 28'(e0) - 28'(e2) - 28'(e1) - (28'(e1) <<< 1);
        c2_half <= (27'(e1) <<< 1) - 27'(e0);
        c1_sixfold <= (29'(e0) <<< 1) + (29'(e1) <<< 1) + 29'(e1) + 29'(e2);
        sums_p1 <= difference_p1;
        sums_k <= difference_k;
        step_p1 <= sums_p1;
        step_k <= sums_k;
        scale_p1 <= step_p1;
    end

    // -------------------------------------------------------------------------
    // Horner steps on FARROW_MULTS multipliers
    // -------------------------------------------------------------------------

    // Step 1: H2 = C3 k + 132 T    (132 T = 128 T + 4 T)
    // Step 2: H1 = H2 k + 1936 M   (1936 M = 2048 M - 128 M + 16 M)
    // Step 3: H0 = H1 k
    logic signed [H2_BITS-1:0] h2;
    logic signed [H1_BITS-1:0] h1;
    logic signed [H0_BITS-1:0] h0;

    logic signed [H0_BITS-1:0]  step1_multiplicand;
    logic signed [H0_BITS-1:0]  step2_multiplicand;
    logic signed [H0_BITS-1:0]  step3_multiplicand;
    logic [3:0][H0_BITS-1:0]    step1_addends;
    logic [3:0][H0_BITS-1:0]    step2_addends;
    logic [3:0][H0_BITS-1:0]    step3_addends;
    logic signed [H0_BITS-1:0]  c1_wide;

    // -128 M = (~M << 7) + 2^7
    assign c1_wide = H0_BITS'(c1_sixfold);
    assign step1_multiplicand = H0_BITS'(c3);
    assign step1_addends[0] = H0_BITS'(c2_half) <<< 7;
    assign step1_addends[1] = H0_BITS'(c2_half) <<< 2;
    assign step1_addends[2] = '0;
    assign step1_addends[3] = '0;
    assign step2_multiplicand = H0_BITS'(h2);
    assign step2_addends[0] = c1_wide <<< 11;
    assign step2_addends[1] = (~c1_wide) <<< 7;
    assign step2_addends[2] = c1_wide <<< 4;
    assign step2_addends[3] = H0_BITS'(128);
    assign step3_multiplicand = H0_BITS'(h1);
    assign step3_addends = '0;

    logic signed [H0_BITS-1:0] step1_result;
    logic signed [H0_BITS-1:0] step2_result;
    logic signed [H0_BITS-1:0] step3_result;

    if (FARROW_MULTS == 1) begin : g_one_multiplier
        logic signed [H0_BITS-1:0] multiplicand;
        logic [5:0]                multiplier;
        logic [3:0][H0_BITS-1:0]   addends;
        logic signed [H0_BITS-1:0] result;

        always_comb begin
            multiplicand = step1_multiplicand;
            multiplier = sums_k;
            addends = step1_addends;
            if (phase == PHASE_STEP2) begin
                multiplicand = step2_multiplicand;
                addends = step2_addends;
            end
            if (phase == PHASE_STEP3) begin
                multiplicand = step3_multiplicand;
                multiplier = step_k;
                addends = step3_addends;
            end
        end

        jp_fw_mac #(
            .WIDTH    (H0_BITS),
            .ADD_ROWS (4)
        ) u_mac (
            .clk          (clk),
            .multiplicand (multiplicand),
            .multiplier   (multiplier),
            .addends      (addends),
            .result       (result)
        );

        assign step1_result = result;
        assign step2_result = result;
        assign step3_result = result;
    end else if (FARROW_MULTS == 2) begin : g_two_multipliers
        logic signed [H0_BITS-1:0] multiplicand;
        logic [5:0]                multiplier;
        logic [1:0][H0_BITS-1:0]   addends;
        logic signed [H0_BITS-1:0] result;
        logic signed [H1_BITS-1:0] step2_wide;

        // Multiplier 0 takes steps 1 and 3
        always_comb begin
            multiplicand = step1_multiplicand;
            multiplier = sums_k;
            addends = step1_addends[1:0];
            if (phase == PHASE_STEP3) begin
                multiplicand = step3_multiplicand;
                multiplier = step_k;
                addends = step3_addends[1:0];
            end
        end

        jp_fw_mac #(
            .WIDTH    (H0_BITS),
            .ADD_ROWS (2)
        ) u_mac_steps_1_3 (
            .clk          (clk),
            .multiplicand (multiplicand),
            .multiplier   (multiplier),
            .addends      (addends),
            .result       (result)
        );

        jp_fw_mac #(
            .WIDTH    (H1_BITS),
            .ADD_ROWS (4)
        ) u_mac_step2 (
            .clk          (clk),
            .multiplicand (H1_BITS'(h2)),
            .multiplier   (sums_k),
            .addends      ({step2_addends[3][H1_BITS-1:0], step2_addends[2][H1_BITS-1:0],
                            step2_addends[1][H1_BITS-1:0], step2_addends[0][H1_BITS-1:0]}),
            .result       (step2_wide)
        );

        assign step1_result = result;
        assign step2_result = H0_BITS'(step2_wide);
        assign step3_result = result;
    end else begin : g_three_multipliers
        logic signed [H2_BITS-1:0] step1_wide;
        logic signed [H1_BITS-1:0] step2_wide;

        jp_fw_mac #(
            .WIDTH    (H2_BITS),
            .ADD_ROWS (2)
        ) u_mac_step1 (
            .clk          (clk),
            .multiplicand (H2_BITS'(c3)),
            .multiplier   (sums_k),
            .addends      ({step1_addends[1][H2_BITS-1:0], step1_addends[0][H2_BITS-1:0]}),
            .result       (step1_wide)
        );

        jp_fw_mac #(
            .WIDTH    (H1_BITS),
            .ADD_ROWS (4)
        ) u_mac_step2 (
            .clk          (clk),
            .multiplicand (H1_BITS'(h2)),
            .multiplier   (sums_k),
            .addends      ({step2_addends[3][H1_BITS-1:0], step2_addends[2][H1_BITS-1:0],
                            step2_addends[1][H1_BITS-1:0], step2_addends[0][H1_BITS-1:0]}),
            .result       (step2_wide)
        );

        jp_fw_mac #(
            .WIDTH    (H0_BITS),
            .ADD_ROWS (1)
        ) u_mac_step3 (
            .clk          (clk),
            .multiplicand (step3_multiplicand),
            .multiplier   (step_k),
            .addends      (step3_addends[0]),
            .result       (step3_result)
        );

        assign step1_result = H0_BITS'(step1_wide);
        assign step2_result = H0_BITS'(step2_wide);
    end

    // Results, each held until its next step
    always_ff @(posedge clk) begin
        if (phase == PHASE_H2) begin
            h2 <= step1_result[H2_BITS-1:0];
        end
        if (phase == PHASE_H1) begin
            h1 <= step2_result[H1_BITS-1:0];
        end
        h0 <= step3_result;
    end

    // -------------------------------------------------------------------------
    // Division by 511104: terms H0 >>> (36 - digit) of R, p1 2^8 and 2^7
    // -------------------------------------------------------------------------

    localparam int SCALE_ROWS = 12;

    logic [SCALE_ROWS-1:0][SCALE_BITS-1:0] scale_rows;
    logic [SCALE_BITS-1:0]                 scale_sum;
    logic [SCALE_BITS-1:0]                 scale_carry;
    logic [SCALE_BITS-1:0]                 scale_sum_hold;
    logic [SCALE_BITS-1:0]                 scale_carry_hold;

    // A negative digit is ~term + 1; both ones share the constant row with
    // the rounding constant 2^7
    assign scale_rows[0] = SCALE_BITS'(h0 >>> 11);
    assign scale_rows[1] = SCALE_BITS'(h0 >>> 16);
    assign scale_rows[2] = ~SCALE_BITS'(h0 >>> 18);
    assign scale_rows[3] = SCALE_BITS'(h0 >>> 20);
    assign scale_rows[4] = SCALE_BITS'(h0 >>> 22);
    assign scale_rows[5] = ~SCALE_BITS'(h0 >>> 24);
    assign scale_rows[6] = SCALE_BITS'(h0 >>> 26);
    assign scale_rows[7] = SCALE_BITS'(h0 >>> 28);
    assign scale_rows[8] = SCALE_BITS'(h0 >>> 34);
    assign scale_rows[9] = SCALE_BITS'(h0 >>> 36);
    assign scale_rows[10] = SCALE_BITS'(scale_p1) <<< GRID_BITS;
    assign scale_rows[11] = SCALE_BITS'((1 << (GRID_BITS - 1)) + 2);

    jp_fw_csa_tree #(
        .ROWS  (SCALE_ROWS),
        .WIDTH (SCALE_BITS)
    ) u_scale_tree (
        .rows  (scale_rows),
        .sum   (scale_sum),
        .carry (scale_carry)
    );

    always_ff @(posedge clk) begin
        scale_sum_hold <= scale_sum;
        scale_carry_hold <= scale_carry;
    end

    logic [SCALE_BITS-1:0] scale_total;
    logic signed [26:0]    interpolated;

    assign scale_total = scale_sum_hold + scale_carry_hold;

    always_ff @(posedge clk) begin
        interpolated <= scale_total[SCALE_BITS-1:GRID_BITS];
    end

    // -------------------------------------------------------------------------
    // Saturation and output
    // -------------------------------------------------------------------------

    // Outputs up to T = 12 after a reset come from reads made in the reset
    logic               primed;
    logic signed [24:0] saturated;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            primed <= 1'b0;
        end else if (frame_cyc == PRIMED_CYCLE) begin
            primed <= 1'b1;
        end
    end

    always_comb begin
        saturated = interpolated[24:0];
        if (interpolated > OUTPUT_LIMIT) begin
            saturated = OUTPUT_LIMIT[24:0];
        end
        if (interpolated < -OUTPUT_LIMIT) begin
            saturated = -OUTPUT_LIMIT[24:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fw_data <= '0;
        end else if (phase == PHASE_OUTPUT) begin
            fw_data <= primed ? saturated : '0;
        end
    end

endmodule
