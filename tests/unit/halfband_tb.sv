// =============================================================================
// halfband_tb.sv -- unit testbench of jp_halfband against the model
// =============================================================================

`timescale 1ns / 1ps

module halfband_tb;

    localparam real PERIOD_NS = 7.3982;
    localparam int FRAME_CYCLES = 2816;
    localparam int MAX_FRAMES = 1024;
    localparam int WORDS = 33;
    localparam int OUTPUTS = 16;
    localparam int FARROW_PUSH = 1344;
    localparam int CLEAR_DONE_CYCLE = 257;
    localparam int FIRST_OUTPUT = 45;
    localparam int FIRST_OUTPUT_AFTER_CLEAR = 299;
    localparam int CHANNEL_STEPS = 33;
    localparam int GATED_EDGES = 274;
    localparam logic [24:0] LIMIT = 25'h0ffffff;

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [11:0]  frame_cyc;
    logic         frame_load = 1'b0;
    logic [191:0] frame_data = '0;
    logic         hist_clear_done;
    logic         hb_valid;
    logic [2:0]   hb_chan;
    logic         hb_phase;
    logic [24:0]  hb_data;
    logic         swap_req = 1'b0;
    logic         swap_page = 1'b0;
    logic         swap_done;
    logic         active_page;
    logic         coef_valid;
    logic         acc_valid = 1'b0;
    logic         acc_we = 1'b0;
    logic [7:0]   acc_addr = '0;
    logic [31:0]  acc_wdata = '0;
    logic [31:0]  acc_wmask = '0;
    logic         acc_done;
    logic [31:0]  acc_rdata;

    jp_halfband dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .frame_cyc       (frame_cyc),
        .frame_load      (frame_load),
        .frame_data      (frame_data),
        .hist_clear_done (hist_clear_done),
        .hb_valid        (hb_valid),
        .hb_chan         (hb_chan),
        .hb_phase        (hb_phase),
        .hb_data         (hb_data),
        .swap_req        (swap_req),
        .swap_page       (swap_page),
        .swap_done       (swap_done),
        .active_page     (active_page),
        .coef_valid      (coef_valid),
        .acc_valid       (acc_valid),
        .acc_we          (acc_we),
        .acc_addr        (acc_addr),
        .acc_wdata       (acc_wdata),
        .acc_wmask       (acc_wmask),
        .acc_done        (acc_done),
        .acc_rdata       (acc_rdata)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // Schedule counter as jp_sched counts
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_cyc <= 12'd0;
        end else if (frame_cyc == 12'(FRAME_CYCLES - 1)) begin
            frame_cyc <= 12'd0;
        end else begin
            frame_cyc <= frame_cyc + 12'd1;
        end
    end

    // Data path clock activity
    int gated_edges = 0;

    always @(posedge dut.gated_clk) begin
        gated_edges++;
    end

    // -------------------------------------------------------------------------
    // Vectors
    // -------------------------------------------------------------------------

    int           frames;
    int           reset_cycle [MAX_FRAMES];
    bit           swap_flag [MAX_FRAMES];
    bit           swap_target [MAX_FRAMES];
    bit           load_flag [MAX_FRAMES];
    bit           load_page [MAX_FRAMES];
    int           load_set [MAX_FRAMES];
    bit           mls_flag [MAX_FRAMES];
    logic [191:0] samples [MAX_FRAMES];
    logic [24:0]  expected [MAX_FRAMES][OUTPUTS];
    logic [31:0]  sets [3 * WORDS];

    task automatic read_vectors(input string dir);
        int           fd;
        int           fields;
        int           reset_value;
        int           swap_value;
        int           target_value;
        int           load_value;
        int           page_value;
        int           set_value;
        int           mls_value;
        logic [24:0]  output_value;
        logic [191:0] sample_value;
        $readmemh("tests/cases/hb_default_coeffs.hex", sets, 0, WORDS - 1);
        $readmemh({dir, "/sets.hex"}, sets, WORDS, 3 * WORDS - 1);
        fd = $fopen({dir, "/frames.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/frames.txt", dir);
        frames = 0;
        while (!$feof(fd) && frames < MAX_FRAMES) begin
            fields = $fscanf(fd, "%d %d %d %d %d %d %d %h\n", reset_value, swap_value, target_value,
                             load_value, page_value, set_value, mls_value, sample_value);
            if (fields == 8) begin
                reset_cycle[frames] = reset_value;
                swap_flag[frames] = swap_value[0];
                swap_target[frames] = target_value[0];
                load_flag[frames] = load_value[0];
                load_page[frames] = page_value[0];
                load_set[frames] = set_value;
                mls_flag[frames] = mls_value[0];
                samples[frames] = sample_value;
                frames++;
            end
        end
        $fclose(fd);
        fd = $fopen({dir, "/expected.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/expected.txt", dir);
        for (int f = 0; f < frames; f++) begin
            for (int k = 0; k < OUTPUTS; k++) begin
                fields = $fscanf(fd, "%h", output_value);
                expected[f][k] = output_value;
            end
        end
        $fclose(fd);
    endtask

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;
    int saturated = 0;
    int latest_output = 0;
    int unknown_cycles = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) $display("FAIL %s", what);
        end
    endtask

    // -------------------------------------------------------------------------
    // Coefficient window
    // -------------------------------------------------------------------------

    // Each word is written in two halves with complementary masks and
    // garbage in the masked-off half, then read back.
    int          access_op;
    bit          access_active = 1'b0;
    int          access_page;
    int          access_set;

    task automatic present_access(input int op);
        int          word;
        logic [31:0] value;
        word = op % WORDS;
        value = sets[access_set * WORDS + word];
        acc_valid = 1'b1;
        acc_addr = 8'(128 * access_page + word);
        if (op < WORDS) begin
            acc_we = 1'b1;
            acc_wmask = 32'h0000ffff;
            acc_wdata = {~value[31:16], value[15:0]};
        end else if (op < 2 * WORDS) begin
            acc_we = 1'b1;
            acc_wmask = 32'hffff0000;
            acc_wdata = {value[31:16], ~value[15:0]};
        end else begin
            acc_we = 1'b0;
            acc_wmask = 32'h0;
            acc_wdata = 32'hdeadbeef;
        end
    endtask

    task automatic step_access(input int f);
        if (access_active && acc_done) begin
            if (access_op >= 2 * WORDS) begin
                check(acc_rdata == sets[access_set * WORDS + access_op % WORDS],
                      $sformatf("frame %0d read-back page %0d word %0d: %h", f, access_page, access_op % WORDS, acc_rdata));
            end
            access_op++;
            if (access_op < 3 * WORDS) begin
                present_access(access_op);
            end else begin
                access_active = 1'b0;
                acc_valid = 1'b0;
            end
        end else if (!access_active && load_flag[f] && frame_cyc == 12'd0) begin
            access_active = 1'b1;
            access_page = int'(load_page[f]);
            access_set = load_set[f];
            access_op = 0;
            present_access(0);
        end
    endtask

    // -------------------------------------------------------------------------
    // Frame sequence
    // -------------------------------------------------------------------------

    task automatic release_reset;
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
    endtask

    initial begin
        string dir;
        int    count;
        bit    swap_asked;
        bit    after_reset;
        bit    clearing_frame;
        int    output_cycle;
        logic [9:0] control;

        if (!$value$plusargs("vectors=%s", dir)) dir = "build/unit/halfband";
        read_vectors(dir);
        $display("halfband_tb: %0d frames from %s", frames, dir);
        release_reset();
        after_reset = 1'b1;

        for (int f = 0; f < frames; f++) begin
            count = 0;
            swap_asked = 1'b0;
            clearing_frame = after_reset;
            gated_edges = 0;
            forever begin
                @(negedge clk);

                // Control outputs are known in every cycle after reset
                control = {hist_clear_done, hb_valid, hb_chan, hb_phase, swap_done, active_page, coef_valid, acc_done};
                if ((^control) === 1'bx) begin
                    unknown_cycles++;
                end

                // Outputs in order, channel by channel, even before odd
                if (hb_valid && reset_cycle[f] == 0) begin
                    check(count < OUTPUTS, $sformatf("frame %0d: more than %0d outputs", f, OUTPUTS));
                    if (count < OUTPUTS) begin
                        check({hb_chan, hb_phase} == 4'(count) && hb_data == expected[f][count],
                              $sformatf("frame %0d output %0d: chan %0d phase %0d data %h, expected %h",
                                        f, count, hb_chan, hb_phase, hb_data, expected[f][count]));
                    end
                    if (mls_flag[f] && (hb_data == LIMIT || hb_data == -LIMIT)) saturated++;
                    if (int'(frame_cyc) > latest_output) latest_output = int'(frame_cyc);
                    output_cycle = (clearing_frame ? FIRST_OUTPUT_AFTER_CLEAR : FIRST_OUTPUT) + CHANNEL_STEPS * (count / 2) + count % 2;
                    check(int'(frame_cyc) == output_cycle && int'(frame_cyc) < FARROW_PUSH,
                          $sformatf("frame %0d output %0d at cycle %0d, expected %0d", f, count, frame_cyc, output_cycle));
                    count++;
                end

                // History clear after reset
                if (after_reset && frame_cyc == 12'(CLEAR_DONE_CYCLE - 1)) begin
                    check(!hist_clear_done, $sformatf("frame %0d: hist_clear_done early", f));
                end
                if (frame_cyc == 12'(CLEAR_DONE_CYCLE)) begin
                    check(hist_clear_done, $sformatf("frame %0d: hist_clear_done low", f));
                    after_reset = 1'b0;
                end

                step_access(f);

                // Page swap request, answered at the next frame hand-over
                if (swap_flag[f] && !swap_asked && frame_cyc == 12'd1500) begin
                    swap_req = 1'b1;
                    swap_page = swap_target[f];
                    swap_asked = 1'b1;
                end
                if (swap_req && swap_done) begin
                    check(active_page == swap_page && coef_valid, $sformatf("frame %0d: swap", f));
                    swap_req = 1'b0;
                end

                frame_load = (frame_cyc == 12'd1);
                frame_data = samples[f];

                if (reset_cycle[f] != 0 && frame_cyc == 12'(reset_cycle[f])) begin
                    rst_n = 1'b0;
                    frame_load = 1'b0;
                    release_reset();
                    after_reset = 1'b1;
                    break;
                end
                if (frame_cyc == 12'(FRAME_CYCLES - 1)) begin
                    if (reset_cycle[f] == 0) begin
                        check(count == OUTPUTS, $sformatf("frame %0d: %0d outputs", f, count));
                    end
                    if (!clearing_frame && !load_flag[f]) begin
                        check(gated_edges == GATED_EDGES, $sformatf("frame %0d: %0d gated clock edges", f, gated_edges));
                    end
                    break;
                end
            end
        end

        $display("halfband_tb: latest output at frame cycle %0d, saturated MLS outputs %0d", latest_output, saturated);
        check(saturated > 0, "no saturated output in the MLS frames");
        check(unknown_cycles == 0, $sformatf("control outputs unknown in %0d cycles", unknown_cycles));
        $display("halfband_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "halfband_tb failed");
        $finish;
    end

endmodule
