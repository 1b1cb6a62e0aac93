// ============================================================================
// farrow_tb.sv -- unit testbench of jp_farrow against the model
// ============================================================================

module farrow_tb #(
    parameter int FARROW_MULTS = 2
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD = 7.3982;
    localparam int  CYCLES      = 10 + 10 * 2816;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        scan_en;
    logic [11:0] frame_cyc;
    logic        hb_valid;
    logic [2:0]  hb_chan;
    logic        hb_phase;
    logic [24:0] hb_data;
    logic        fw_valid;
    logic [2:0]  fw_chan;
    logic [24:0] fw_data;

    jp_farrow #(
        .FARROW_MULTS (FARROW_MULTS)
    ) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .frame_cyc (frame_cyc),
        .hb_valid  (hb_valid),
        .hb_chan   (hb_chan),
        .hb_phase  (hb_phase),
        .hb_data   (hb_data),
        .fw_valid  (fw_valid),
        .fw_chan   (fw_chan),
        .fw_data   (fw_data)
    );

    always #(CORE_PERIOD / 2) clk = !clk;

    // ------------------------------------------------------------------------
    // Stimulus from farrow_vectors.py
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

    // Schedule counter, as jp_sched
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_cyc <= '0;
        end else if (frame_cyc == 12'd2815) begin
            frame_cyc <= '0;
        end else begin
            frame_cyc <= frame_cyc + 12'd1;
        end
    end

    // Inputs change at the falling edge of their cycle
    initial begin
        cycle    = 0;
        scan_en  = 1'b0;
        rst_n    = 1'b0;
        hb_valid = 1'b0;
        hb_chan  = '0;
        hb_phase = 1'b0;
        hb_data  = '0;
        forever begin
            @(negedge clk);
            rst_n    = !stimulus[cycle][30];
            hb_valid = stimulus[cycle][29];
            hb_chan  = stimulus[cycle][28:26];
            hb_phase = stimulus[cycle][25];
            hb_data  = stimulus[cycle][24:0];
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
        if (fw_valid === 1'b1) begin
            $display("OUT %0d %0d %0d", cycle, fw_chan, fw_data);
        end
    end

endmodule
