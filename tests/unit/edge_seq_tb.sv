// =============================================================================
// edge_seq_tb.sv -- jp_edge_seq against its cycle model
// =============================================================================

module edge_seq_tb;

    logic        clk = 1'b0;
    logic        rst_port_n;
    logic        rst_n;
    logic [11:0] frame_cyc;
    logic        out_enable;
    logic        edge_load;
    logic [2:0]  edge_chan;
    logic [9:0]  edge_pos_a;
    logic [9:0]  edge_pos_b;
    logic [15:0] pwm_level;
    logic [63:0] pwm_fine;

    always #5 clk = ~clk;

    jp_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_port_n),
        .scan_mode (1'b0),
        .rst_out_n (rst_n)
    );

    jp_sched u_sched (
        .clk       (clk),
        .rst_n     (rst_n),
        .frame_cyc (frame_cyc)
    );

    jp_edge_seq u_dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_port_n (rst_port_n),
        .frame_cyc  (frame_cyc),
        .out_enable (out_enable),
        .edge_load  (edge_load),
        .edge_chan  (edge_chan),
        .edge_pos_a (edge_pos_a),
        .edge_pos_b (edge_pos_b),
        .pwm_level  (pwm_level),
        .pwm_fine   (pwm_fine)
    );

    initial begin
        string       path;
        string       line;
        int          fd;
        int          fields;
        int          cycle;
        int          failures;
        logic [11:0] expect_frame_cyc;
        logic [15:0] expect_level;
        logic [63:0] expect_fine;
        logic [3:0]  load_fields [4];

        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "edge_seq_tb: +vectors=FILE is required");
        end
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $fatal(1, "edge_seq_tb: cannot open %s", path);
        end

        cycle    = 0;
        failures = 0;
        rst_port_n = 1'b0;
        out_enable = 1'b0;
        edge_load  = 1'b0;
        edge_chan  = '0;
        edge_pos_a = '0;
        edge_pos_b = '0;

        // Reset long enough to fill the synchronizer, as the model assumes
        repeat (3) @(posedge clk);
        while ($fgets(line, fd) != 0) begin
            if (line.len() == 0 || line[0] == "#") begin
                continue;
            end

            // Inputs just after the edge
            #1;
            fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h",
                             load_fields[0], load_fields[1], load_fields[2], load_fields[3],
                             edge_pos_a, edge_pos_b, expect_frame_cyc, expect_level, expect_fine);
            if (fields != 9) begin
                $fatal(1, "edge_seq_tb: bad line %0d: %s", cycle, line);
            end
            rst_port_n = load_fields[0][0];
            out_enable = load_fields[1][0];
            edge_load  = load_fields[2][0];
            edge_chan  = load_fields[3][2:0];

            // Outputs just before the next edge
            #8;
            if (frame_cyc !== expect_frame_cyc || pwm_level !== expect_level || pwm_fine !== expect_fine) begin
                failures++;
                if (failures <= 10) begin
                    $display("edge_seq_tb: cycle %0d frame_cyc %h/%h level %h/%h fine %h/%h (dut/model)",
                             cycle, frame_cyc, expect_frame_cyc, pwm_level, expect_level, pwm_fine, expect_fine);
                end
            end
            cycle++;
            @(posedge clk);
        end

        $display("edge_seq_tb: %0d cycles compared", cycle);
        $display("edge_seq: %0d passed, %0d failed", cycle - failures, failures);
        if (failures != 0 || cycle == 0) begin
            $fatal(1, "edge_seq_tb: FAILED");
        end
        $finish;
    end

endmodule
