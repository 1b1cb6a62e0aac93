// ============================================================================
// flush_tb.sv -- scan chain flush of the placed netlist
// ============================================================================
//
// Shift mode: scan_mode = 1, scan_en = 1, resets held inactive and one 20 MHz
// clock on clk_core, clk_cfg and clk_rail. Each chain shifts the same
// pattern, 0011 repeated with an 8-bit marker in the middle, and scan_out[i]
// must give it back delayed by the chain's length.
// Plusargs: +length0=N to +length7=N (the chain lengths).

`timescale 1ns / 1ps

module flush_tb;

    // Shift clock
    localparam real SHIFT_PERIOD = 50.0;

    // Pattern
    localparam int PATTERN_LENGTH = 96;
    localparam int MARKER_START   = 44;
    localparam logic [7:0] MARKER = 8'b1110_1000;

    localparam int CHAINS = 8;

    logic clk;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

    // Placed netlist
    jargeau_pwm dut (
        .clk_core      (clk),
        .rst_core_n    (1'b1),
        .clk_cfg       (clk),
        .rst_cfg_n     (1'b1),
        .clk_rail      (clk),
        .rst_rail_n    (1'b1),
        .s_audio_data  (24'd0),
        .s_audio_chan  (3'd0),
        .s_audio_valid (1'b0),
        .s_audio_ready (),
        .s_axi_awaddr  (12'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_bresp   (),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (12'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .pwm_level     (),
        .pwm_fine      (),
        .rail_bits     (4'd0),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Pattern bit k: 0011 repeated, the marker at MARKER_START
    function automatic logic pattern_bit(int k);
        if (k < 0 || k >= PATTERN_LENGTH) begin
            return 1'b0;
        end
        if (k >= MARKER_START && k < MARKER_START + 8) begin
            return MARKER[7 - (k - MARKER_START)];
        end
        return k[1];
    endfunction

    int lengths [CHAINS];
    int errors [CHAINS];
    int checked [CHAINS];
    int longest;
    int passed;
    int failed;

    initial begin
        clk = 1'b0;
        scan_in = '0;

        // Chain lengths
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, lengths[chain])) begin
                $display("flush: no length for chain %0d", chain);
                $finish;
            end
            if (lengths[chain] > longest) begin
                longest = lengths[chain];
            end
            errors[chain] = 0;
            checked[chain] = 0;
        end

        // Shift: scan_in changes and scan_out is sampled with the clock low
        for (int cycle = 0; cycle < longest + PATTERN_LENGTH; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern_bit(cycle);
            end
            #(SHIFT_PERIOD / 2);
            clk = 1'b1;
            #(SHIFT_PERIOD / 2);
            clk = 1'b0;
            #1;

            // After cycle + 1 edges, scan_out holds the bit shifted in
            // length edges earlier.
            for (int chain = 0; chain < CHAINS; chain++) begin
                int k;
                k = cycle + 1 - lengths[chain];
                if (k >= 0 && k < PATTERN_LENGTH) begin
                    checked[chain]++;
                    if (scan_out[chain] !== pattern_bit(k)) begin
                        errors[chain]++;
                    end
                end
            end
        end

        // Verdict
        passed = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] == 0 && checked[chain] == PATTERN_LENGTH) begin
                passed++;
                $display("chain %0d: %0d flops, %0d bits checked, pass", chain, lengths[chain], checked[chain]);
            end else begin
                failed++;
                $display("chain %0d: %0d flops, %0d bits checked, %0d wrong, FAIL", chain, lengths[chain],
                         checked[chain], errors[chain]);
            end
        end
        $display("flush: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

// Clock gate model
// The kit's Liberty gives this cell no function that Yosys can read, so the
// netlist's clock gates take this model: the enable is latched while CLK is
// low and gates CLK.

module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
