// ============================================================================
// noise_shaper_tb.sv -- unit testbench of jp_noise_shaper against the model
// ============================================================================

module noise_shaper_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD = 7.3982;
    localparam int  CYCLES      = 4000 * 32;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        fw_valid;
    logic [2:0]  fw_chan;
    logic [24:0] fw_data;
    logic        ns_valid;
    logic [2:0]  ns_chan;
    logic [9:0]  ns_duty;
    logic [4:0]  ns_index_a;
    logic [4:0]  ns_index_b;

    jp_noise_shaper dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .fw_valid   (fw_valid),
        .fw_chan    (fw_chan),
        .fw_data    (fw_data),
        .ns_valid   (ns_valid),
        .ns_chan    (ns_chan),
        .ns_duty    (ns_duty),
        .ns_index_a (ns_index_a),
        .ns_index_b (ns_index_b)
    );

    always #(CORE_PERIOD / 2) clk = !clk;

    // ------------------------------------------------------------------------
    // Stimulus from noise_shaper_vectors.py
    // ------------------------------------------------------------------------

    logic [31:0] stimulus [CYCLES];
    string       directory;
    int          cycle;

    initial begin
        if (!$value$plusargs("dir=%s", directory)) begin
            directory = ".";
        end
        $readmemh({directory, "/stimulus.hex"}, stimulus);
    end

    // Inputs change at the falling edge of their cycle
    initial begin
        cycle    = 0;
        rst_n    = 1'b0;
        fw_valid = 1'b0;
        fw_chan  = '0;
        fw_data  = '0;
        forever begin
            @(negedge clk);
            rst_n    = !stimulus[cycle][29];
            fw_valid = stimulus[cycle][28];
            fw_chan  = stimulus[cycle][27:25];
            fw_data  = stimulus[cycle][24:0];
            @(posedge clk);
            cycle = cycle + 1;
            if (cycle == CYCLES) begin
                $display("END %0d", cycle);
                $finish;
            end
        end
    end

    // Outputs are sampled in the middle of their cycle
    always @(negedge clk) begin
        if (ns_valid === 1'b1) begin
            $display("OUT %0d %0d %0d %0d %0d", cycle, ns_chan, ns_duty, ns_index_a, ns_index_b);
        end
        if (ns_valid !== 1'b0 && ns_valid !== 1'b1 && cycle >= 12) begin
            $display("UNKNOWN ns_valid %0d", cycle);
        end
    end

endmodule
