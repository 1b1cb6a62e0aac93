// ============================================================================
// correct_tb.sv -- unit testbench of jp_correct against the model
// ============================================================================

module correct_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD = 7.3982;
    localparam int  CYCLES      = 4 * 2816;
    localparam int  MAX_WINDOW  = 4096;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        scan_en;
    logic [11:0] frame_cyc;

    logic        ns_valid;
    logic [2:0]  ns_chan;
    logic [9:0]  ns_duty;
    logic [4:0]  ns_index_a;
    logic [4:0]  ns_index_b;
    logic        recip_load;
    logic [1:0]  recip_rail;
    logic [15:0] recip_value;
    logic        recip_mute;

    logic        edge_load;
    logic [2:0]  edge_chan;
    logic [9:0]  edge_pos_a;
    logic [9:0]  edge_pos_b;

    logic        acc_a_valid;
    logic        acc_b_valid;
    logic        acc_we;
    logic [7:0]  acc_addr;
    logic [31:0] acc_wdata;
    logic [31:0] acc_wmask;
    logic        acc_a_done;
    logic        acc_b_done;
    logic [31:0] acc_a_rdata;
    logic [31:0] acc_b_rdata;

    jp_correct dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .frame_cyc   (frame_cyc),
        .ns_valid    (ns_valid),
        .ns_chan     (ns_chan),
        .ns_duty     (ns_duty),
        .ns_index_a  (ns_index_a),
        .ns_index_b  (ns_index_b),
        .recip_load  (recip_load),
        .recip_rail  (recip_rail),
        .recip_value (recip_value),
        .recip_mute  (recip_mute),
        .edge_load   (edge_load),
        .edge_chan   (edge_chan),
        .edge_pos_a  (edge_pos_a),
        .edge_pos_b  (edge_pos_b),
        .acc_a_valid (acc_a_valid),
        .acc_a_we    (acc_we),
        .acc_a_addr  (acc_addr),
        .acc_a_wdata (acc_wdata),
        .acc_a_wmask (acc_wmask),
        .acc_a_done  (acc_a_done),
        .acc_a_rdata (acc_a_rdata),
        .acc_b_valid (acc_b_valid),
        .acc_b_we    (acc_we),
        .acc_b_addr  (acc_addr),
        .acc_b_wdata (acc_wdata),
        .acc_b_wmask (acc_wmask),
        .acc_b_done  (acc_b_done),
        .acc_b_rdata (acc_b_rdata)
    );

    always #(CORE_PERIOD / 2) clk = !clk;

    // ------------------------------------------------------------------------
    // Stimulus from correct_check.py
    // ------------------------------------------------------------------------

    logic [23:0] ns_stimulus     [CYCLES];
    logic [19:0] recip_stimulus  [CYCLES];
    logic [0:0]  reset_stimulus  [CYCLES];
    logic [87:0] window_requests [MAX_WINDOW];
    string       directory;
    int          window_count;
    int          cycle;

    initial begin
        int file;

        if (!$value$plusargs("dir=%s", directory)) begin
            directory = ".";
        end
        $readmemh({directory, "/ns.hex"}, ns_stimulus);
        $readmemh({directory, "/recip.hex"}, recip_stimulus);
        $readmemh({directory, "/reset.hex"}, reset_stimulus);
        $readmemh({directory, "/window.hex"}, window_requests);
        file = $fopen({directory, "/window.count"}, "r");
        void'($fscanf(file, "%d", window_count));
        $fclose(file);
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
        cycle   = 0;
        scan_en = 1'b0;
        rst_n   = 1'b0;
        forever begin
            @(negedge clk);
            rst_n       = !reset_stimulus[cycle][0];
            ns_valid    = ns_stimulus[cycle][23];
            ns_chan     = ns_stimulus[cycle][22:20];
            ns_duty     = ns_stimulus[cycle][19:10];
            ns_index_a  = ns_stimulus[cycle][9:5];
            ns_index_b  = ns_stimulus[cycle][4:0];
            recip_load  = recip_stimulus[cycle][19];
            recip_rail  = recip_stimulus[cycle][18:17];
            recip_mute  = recip_stimulus[cycle][16];
            recip_value = recip_stimulus[cycle][15:0];
            @(posedge clk);
            cycle = cycle + 1;
            if (cycle == CYCLES) begin
                $display("END %0d", cycle);
                $finish;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window master
    // ------------------------------------------------------------------------

    // One access at a time, held until done. No access starts within eight
    // cycles of a reset; after a reset the next one starts in the first
    // cycle out of reset.
    function automatic logic reset_ahead(input int from);
        for (int k = from; k < from + 8 && k < CYCLES; k++) begin
            if (reset_stimulus[k][0]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    initial begin
        int gap;

        acc_a_valid = 1'b0;
        acc_b_valid = 1'b0;
        acc_we      = 1'b0;
        acc_addr    = '0;
        acc_wdata   = '0;
        acc_wmask   = '0;
        for (int request = 0; request < window_count; request++) begin
            gap = int'(window_requests[request][79:72]);
            @(negedge clk);
            while (gap > 0 || reset_ahead(cycle)) begin
                if (reset_stimulus[cycle][0]) begin
                    gap = 0;
                end else if (gap > 0) begin
                    gap = gap - 1;
                end
                @(negedge clk);
            end

            acc_a_valid = !window_requests[request][82];
            acc_b_valid = window_requests[request][82];
            acc_we      = window_requests[request][81];
            acc_addr    = window_requests[request][71:64];
            acc_wdata   = window_requests[request][63:32];
            acc_wmask   = window_requests[request][31:0];
            do begin
                @(posedge clk);
                #0.5;
            end while (!(acc_a_done || acc_b_done));

            if (acc_a_done) begin
                $display("DONE %0d 0 %0d", cycle, acc_a_rdata);
            end else begin
                $display("DONE %0d 1 %0d", cycle, acc_b_rdata);
            end
            @(negedge clk);
            acc_a_valid = 1'b0;
            acc_b_valid = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        if (edge_load === 1'b1) begin
            $display("EDGE %0d %0d %0d %0d", cycle, edge_chan, edge_pos_a, edge_pos_b);
        end
    end

endmodule
