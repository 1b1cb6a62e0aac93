// ============================================================================
// rail_tb.sv -- unit testbench of the rail path against the model
// ============================================================================

module rail_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // The rail clock runs at 6.1425 MHz, 244 ppm below 6.144 MHz, so the FIR
    // outputs, 64 rail cycles apart, drift by 0.34 core cycles each across
    // the 32-cycle schedule of the rail write points.
    localparam real CORE_PERIOD  = 7.3982;
    localparam real RAIL_PERIOD  = 162.8002;
    localparam int  RAIL_CYCLES  = 24576;
    localparam int  SWEEP_STEPS  = 16384;

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    logic        clk_core = 1'b0;
    logic        clk_rail = 1'b0;
    logic        rst_core_n;
    logic        rst_rail_n;
    logic [11:0] frame_cyc;
    logic [3:0]  rail_bits;

    logic [63:0] cic_word;
    logic        cic_fill;
    logic        cic_toggle;
    logic [63:0] rail_value;
    logic [3:0]  rail_stale;

    logic        chain_load;
    logic [1:0]  chain_rail;
    logic [15:0] chain_value;
    logic        chain_mute;
    logic [3:0]  chain_rail_mute;

    logic [63:0] sweep_value;
    logic        sweep_load;
    logic [1:0]  sweep_rail;
    logic [15:0] sweep_recip;
    logic        sweep_mute;
    logic [3:0]  sweep_rail_mute;

    jp_rail_cic u_cic (
        .clk        (clk_rail),
        .rst_n      (rst_rail_n),
        .rail_bits  (rail_bits),
        .cic_word   (cic_word),
        .cic_fill   (cic_fill),
        .cic_toggle (cic_toggle)
    );

    jp_rail_fir u_fir (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .frame_cyc  (frame_cyc),
        .cic_word   (cic_word),
        .cic_fill   (cic_fill),
        .cic_toggle (cic_toggle),
        .rail_value (rail_value),
        .rail_stale (rail_stale)
    );

    jp_recip u_chain_recip (
        .clk         (clk_core),
        .rst_n       (rst_core_n),
        .frame_cyc   (frame_cyc),
        .rail_value  (rail_value),
        .rail_stale  (rail_stale),
        .recip_load  (chain_load),
        .recip_rail  (chain_rail),
        .recip_value (chain_value),
        .recip_mute  (chain_mute),
        .rail_mute   (chain_rail_mute)
    );

    // A second reciprocal unit sees every rail word from 0 to 65535
    jp_recip u_sweep_recip (
        .clk         (clk_core),
        .rst_n       (rst_core_n),
        .frame_cyc   (frame_cyc),
        .rail_value  (sweep_value),
        .rail_stale  (4'd0),
        .recip_load  (sweep_load),
        .recip_rail  (sweep_rail),
        .recip_value (sweep_recip),
        .recip_mute  (sweep_mute),
        .rail_mute   (sweep_rail_mute)
    );

    // ------------------------------------------------------------------------
    // Stimulus from rail_check.py
    // ------------------------------------------------------------------------

    logic [3:0] bit_stimulus   [RAIL_CYCLES];
    logic [0:0] reset_stimulus [RAIL_CYCLES];
    int         stop_cycle;
    int         stop_ns;
    int         core_reset_cycle;
    int         core_reset_length;
    string      directory;

    initial begin
        int file;

        if (!$value$plusargs("dir=%s", directory)) begin
            directory = ".";
        end
        $readmemh({directory, "/bits.hex"}, bit_stimulus);
        $readmemh({directory, "/rail_reset.hex"}, reset_stimulus);
        file = $fopen({directory, "/params.txt"}, "r");
        void'($fscanf(file, "%d %d %d %d", stop_cycle, stop_ns, core_reset_cycle, core_reset_length));
        $fclose(file);
    end

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    int rail_cycle = 0;
    int core_cycle = 0;
    int sweep_step = 0;

    always #(CORE_PERIOD / 2) clk_core = !clk_core;

    // The rail clock stops once, for stop_ns, to let the rail go stale
    initial begin
        #(RAIL_PERIOD / 3);
        forever begin
            if (rail_cycle == stop_cycle) begin
                #(stop_ns * 1.0);
            end
            #(RAIL_PERIOD / 2) clk_rail = 1'b1;
            #(RAIL_PERIOD / 2) clk_rail = 1'b0;
        end
    end

    always @(posedge clk_rail) begin
        rail_cycle <= rail_cycle + 1;
    end

    always @(negedge clk_rail) begin
        if (rail_cycle < RAIL_CYCLES) begin
            rail_bits  <= bit_stimulus[rail_cycle];
            rst_rail_n <= !reset_stimulus[rail_cycle][0];
        end
    end

    initial begin
        // The core reset ends after the rail domain has seen its reset, so
        // the toggle is known when the core starts to sample it.
        rst_rail_n = 1'b0;
        rst_core_n = 1'b0;
        repeat (40) @(negedge clk_core);
        rst_core_n = 1'b1;
        $display("CORE_RELEASE %0d %0d", core_cycle, cic_toggle);

        wait (rail_cycle == core_reset_cycle);
        @(negedge clk_core);
        rst_core_n = 1'b0;
        $display("CORE_RESET %0d", core_cycle);

        // The sweep repeats the words that the reset may have cut off
        sweep_step = (sweep_step >= 2) ? sweep_step - 2 : 0;
        repeat (core_reset_length) @(negedge clk_core);
        rst_core_n = 1'b1;
        $display("CORE_RELEASE %0d %0d", core_cycle, cic_toggle);
    end

    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
        if (!rst_core_n) begin
            frame_cyc <= '0;
        end else if (frame_cyc == 12'd2815) begin
            frame_cyc <= '0;
        end else begin
            frame_cyc <= frame_cyc + 12'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Reciprocal sweep
    // ------------------------------------------------------------------------

    // New words at frame_cyc mod 32 = 27, after rail 0's load at 26: rail r
    // gets 4 step + r, so the four rails cover every word once.
    initial begin
        sweep_value = '0;
    end

    always @(negedge clk_core) begin
        if (rst_core_n && frame_cyc[4:0] == 5'd27 && sweep_step < SWEEP_STEPS) begin
            for (int r = 0; r < 4; r++) begin
                sweep_value[16*r +: 16] = 16'(4 * sweep_step + r);
            end
            $display("SWEEP %0d %0d", core_cycle, sweep_step);
            sweep_step = sweep_step + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    logic        toggle_seen = 1'b0;
    logic [63:0] rail_value_seen;
    logic [3:0]  rail_stale_seen;
    int          core_at_rail_edge;

    // Words are logged with the core cycle of the rail edge that made them
    always @(posedge clk_rail) begin
        core_at_rail_edge = core_cycle;
    end

    always @(negedge clk_rail) begin
        if (cic_toggle !== toggle_seen) begin
            $display("WORD %0d %0d %0d %0d %0d %0d %0d", rail_cycle, core_at_rail_edge, cic_fill,
                     cic_word[15:0], cic_word[31:16], cic_word[47:32], cic_word[63:48]);
            toggle_seen = cic_toggle;
        end
    end

    always @(negedge clk_core) begin
        for (int r = 0; r < 4; r++) begin
            if (rail_value[16*r +: 16] !== rail_value_seen[16*r +: 16] || rail_stale[r] !== rail_stale_seen[r]) begin
                $display("RAIL %0d %0d %0d %0d", core_cycle, r, rail_value[16*r +: 16], rail_stale[r]);
            end
        end
        rail_value_seen = rail_value;
        rail_stale_seen = rail_stale;

        // FIR outputs, from inside the filter, before their write point
        if (u_fir.output_valid === 1'b1) begin
            $display("FIR %0d %0d %0d %0d", core_cycle, frame_cyc, u_fir.output_rail, u_fir.rail_next);
        end

        if (chain_load === 1'b1) begin
            $display("CHAIN %0d %0d %0d %0d %0d", core_cycle, chain_rail, chain_value, chain_mute,
                     chain_rail_mute[chain_rail]);
        end
        if (sweep_load === 1'b1) begin
            $display("RECIP %0d %0d %0d %0d %0d", core_cycle, sweep_rail, sweep_recip, sweep_mute,
                     sweep_rail_mute[sweep_rail]);
        end
    end

    // ------------------------------------------------------------------------
    // End
    // ------------------------------------------------------------------------

    initial begin
        wait (sweep_step == SWEEP_STEPS && rail_cycle >= RAIL_CYCLES - 2);
        repeat (40) @(negedge clk_core);
        $display("END %0d %0d", core_cycle, rail_cycle);
        $finish;
    end

    initial begin
        #50ms;
        $display("TIMEOUT");
        $finish;
    end

endmodule
