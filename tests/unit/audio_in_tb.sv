// =============================================================================
// audio_in_tb.sv -- jp_audio_in against its cycle model
// =============================================================================

module audio_in_tb;

    logic         clk = 1'b0;
    logic         rst_n;
    logic [11:0]  frame_cyc;
    logic [23:0]  s_audio_data;
    logic [2:0]   s_audio_chan;
    logic         s_audio_valid;
    logic         s_audio_ready;
    logic         hist_clear_done;
    logic         frame_load;
    logic [191:0] frame_data;
    logic [15:0]  underrun_count;
    logic [15:0]  discard_count;

    always #5 clk = ~clk;

    jp_sched u_sched (
        .clk       (clk),
        .rst_n     (rst_n),
        .frame_cyc (frame_cyc)
    );

    jp_audio_in u_dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .s_audio_data    (s_audio_data),
        .s_audio_chan    (s_audio_chan),
        .s_audio_valid   (s_audio_valid),
        .s_audio_ready   (s_audio_ready),
        .frame_cyc       (frame_cyc),
        .hist_clear_done (hist_clear_done),
        .frame_load      (frame_load),
        .frame_data      (frame_data),
        .underrun_count  (underrun_count),
        .discard_count   (discard_count)
    );

    initial begin
        string        path;
        string        line;
        int           fd;
        int           fields;
        int           cycle;
        int           failures;
        int           loads;
        logic [3:0]   flags [4];
        logic [11:0]  expect_frame_cyc;
        logic [3:0]   expect_ready;
        logic [3:0]   expect_load;
        logic [191:0] expect_data;
        logic [15:0]  expect_underrun;
        logic [15:0]  expect_discard;
        logic         mismatch;

        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "audio_in_tb: +vectors=FILE is required");
        end
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $fatal(1, "audio_in_tb: cannot open %s", path);
        end

        cycle           = 0;
        failures        = 0;
        loads           = 0;
        rst_n           = 1'b0;
        hist_clear_done = 1'b0;
        s_audio_valid   = 1'b0;
        s_audio_chan    = '0;
        s_audio_data    = '0;

        @(posedge clk);
        while ($fgets(line, fd) != 0) begin
            if (line.len() == 0 || line[0] == "#") begin
                continue;
            end

            // Inputs just after the edge
            #1;
            fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h",
                             flags[0], flags[1], flags[2], flags[3], s_audio_data,
                             expect_frame_cyc, expect_ready, expect_load, expect_data,
                             expect_underrun, expect_discard);
            if (fields != 11) begin
                $fatal(1, "audio_in_tb: bad line %0d: %s", cycle, line);
            end
            rst_n           = flags[0][0];
            hist_clear_done = flags[1][0];
            s_audio_valid   = flags[2][0];
            s_audio_chan    = flags[3][2:0];

            // Outputs just before the next edge
            #8;
            mismatch = 1'b0;
            if (frame_cyc !== expect_frame_cyc || s_audio_ready !== expect_ready[0] || frame_load !== expect_load[0]) begin
                mismatch = 1'b1;
            end
            if (underrun_count !== expect_underrun || discard_count !== expect_discard) begin
                mismatch = 1'b1;
            end
            if (expect_load[0] && frame_data !== expect_data) begin
                mismatch = 1'b1;
            end
            if (expect_load[0]) begin
                loads++;
            end
            if (mismatch) begin
                failures++;
                if (failures <= 10) begin
                    $display("audio_in_tb: cycle %0d frame_cyc %h/%h ready %b/%b load %b/%b underrun %h/%h discard %h/%h (dut/model)",
                             cycle, frame_cyc, expect_frame_cyc, s_audio_ready, expect_ready[0],
                             frame_load, expect_load[0], underrun_count, expect_underrun,
                             discard_count, expect_discard);
                    $display("audio_in_tb:   frame_data %h", frame_data);
                    $display("audio_in_tb:   expected   %h", expect_data);
                end
            end
            cycle++;
            @(posedge clk);
        end

        $display("audio_in_tb: %0d cycles compared, %0d frame hand-overs", cycle, loads);
        $display("audio_in: %0d passed, %0d failed", cycle - failures, failures);
        if (failures != 0 || cycle == 0) begin
            $fatal(1, "audio_in_tb: FAILED");
        end
        $finish;
    end

endmodule
