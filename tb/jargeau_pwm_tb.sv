// ============================================================================
// jargeau_pwm_tb.sv -- self-checking top-level testbench of jargeau_pwm
// ============================================================================

module jargeau_pwm_tb;

    import jp_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    real         core_period_ns;
    real         rail_period_ns;
    real         rail_phase_ns;
    bit          rail_clock_on;
    bit          rail_locked;

    logic        clk_core;
    logic        clk_cfg;
    logic        clk_rail;
    logic        rst_core_n;
    logic        rst_cfg_n;
    logic        rst_rail_n;

    // Core cycle count; it moves just before each clk_core rising edge,
    // so every process woken by that edge sees the number of the new cycle
    longint      bench_cycle;

    // Bench cycle of frame cycle 0 after the last core reset
    longint      origin_cycle;

    // ------------------------------------------------------------------------
    // Ports of the block
    // ------------------------------------------------------------------------

    logic [23:0] s_audio_data;
    logic [2:0]  s_audio_chan;
    logic        s_audio_valid;
    logic        s_audio_ready;
    logic [11:0] s_axi_awaddr;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [11:0] s_axi_araddr;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic [15:0] pwm_level;
    logic [63:0] pwm_fine;
    logic [3:0]  rail_bits;

    // Not checked: after scan insertion the chain outputs carry flop data in functional mode
    logic [7:0]  scan_out;

    jargeau_pwm dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .clk_cfg       (clk_cfg),
        .rst_cfg_n     (rst_cfg_n),
        .clk_rail      (clk_rail),
        .rst_rail_n    (rst_rail_n),
        .s_audio_data  (s_audio_data),
        .s_audio_chan  (s_audio_chan),
        .s_audio_valid (s_audio_valid),
        .s_audio_ready (s_audio_ready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .pwm_level     (pwm_level),
        .pwm_fine      (pwm_fine),
        .rail_bits     (rail_bits),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Bench units
    // ------------------------------------------------------------------------

    jp_tb_axi_master u_axi (
        .clk         (clk_cfg),
        .bench_cycle (bench_cycle),
        .awaddr      (s_axi_awaddr),
        .awvalid     (s_axi_awvalid),
        .awready     (s_axi_awready),
        .wdata       (s_axi_wdata),
        .wstrb       (s_axi_wstrb),
        .wvalid      (s_axi_wvalid),
        .wready      (s_axi_wready),
        .bresp       (s_axi_bresp),
        .bvalid      (s_axi_bvalid),
        .bready      (s_axi_bready),
        .araddr      (s_axi_araddr),
        .arvalid     (s_axi_arvalid),
        .arready     (s_axi_arready),
        .rdata       (s_axi_rdata),
        .rresp       (s_axi_rresp),
        .rvalid      (s_axi_rvalid),
        .rready      (s_axi_rready)
    );

    jp_tb_axi_checker u_axi_check (
        .clk     (clk_cfg),
        .rst_n   (rst_cfg_n),
        .awaddr  (s_axi_awaddr),
        .awvalid (s_axi_awvalid),
        .awready (s_axi_awready),
        .wvalid  (s_axi_wvalid),
        .wready  (s_axi_wready),
        .bresp   (s_axi_bresp),
        .bvalid  (s_axi_bvalid),
        .bready  (s_axi_bready),
        .araddr  (s_axi_araddr),
        .arvalid (s_axi_arvalid),
        .arready (s_axi_arready),
        .rdata   (s_axi_rdata),
        .rresp   (s_axi_rresp),
        .rvalid  (s_axi_rvalid),
        .rready  (s_axi_rready)
    );

    jp_tb_audio_source u_audio (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .bench_cycle   (bench_cycle),
        .s_audio_data  (s_audio_data),
        .s_audio_chan  (s_audio_chan),
        .s_audio_valid (s_audio_valid),
        .s_audio_ready (s_audio_ready)
    );

    jp_tb_rail_source u_rail (
        .clk_rail   (clk_rail),
        .rst_rail_n (rst_rail_n),
        .rail_bits  (rail_bits)
    );

    jp_tb_pwm_checker u_pwm (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .bench_cycle (bench_cycle),
        .pwm_level   (pwm_level),
        .pwm_fine    (pwm_fine)
    );

    jp_tb_rail_reference u_rail_ref (
        .clk_rail    (clk_rail),
        .rst_rail_n  (rst_rail_n),
        .rail_bits   (rail_bits),
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .bench_cycle (bench_cycle)
    );

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------

    string       test_name;
    string       case_name;
    int          step_group;

    // Longest run, in microseconds of simulated time
    real         watchdog_us;

    // Checks of this run: passed and missed
    int unsigned checks_passed;
    int unsigned checks_missed;

    // Bit-exact case: meta words, audio, positions, coefficients and tables
    logic [31:0] case_meta [0:8];
    logic [23:0] case_audio [0:8191];
    logic [31:0] case_coefficients [0:COEF_WORDS - 1];
    logic [31:0] case_table_a [0:255];
    logic [31:0] case_table_b [0:255];
    longint      case_first_frame;
    longint      case_frames;
    longint      case_first_subframe;
    longint      case_subframes;
    int          case_page;

    // Dead-time tables the bench loads
    logic [31:0] table_a [0:255];
    logic [31:0] table_b [0:255];

    // First sample pushed into each frame period, from this frame cycle on
    localparam int PUSH_START_CYCLE = 16;

    // Frame cycle at which ready first rises after a core reset: the
    // history clear ends at 257 and ready is a register
    localparam int CLEAR_READY_CYCLE = 258;

    // Last frame cycle of the half-band burst in which the coefficient SRAM is read
    localparam int BURST_LAST_READ  = 270;

    // Core cycles from a rail output to the stale flag after the rail clock stops
    localparam int STALE_TIMEOUT_CYCLES = 1408;

    initial begin
        core_period_ns = 7.3982;
        rail_period_ns = 162.7604;
        rail_phase_ns  = 41.3377;
        rail_clock_on  = 1;
        rail_locked    = 0;
        test_name      = "workload";
        step_group     = 0;
        watchdog_us    = 4000.0;
        checks_passed  = 0;
        checks_missed  = 0;
        origin_cycle   = 0;
        void'($value$plusargs("period_ns=%f", core_period_ns));
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("group=%d", step_group));
        case_name = (test_name == "rail_reset" || test_name == "core_reset") ? "workload" : test_name;
        void'($value$plusargs("case=%s", case_name));

        // The resets fall after time 0, so that the asynchronous clear of the
        // PWM outputs sees an edge whatever state the block starts in
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
        rst_rail_n = 1'b1;
        #0.5;
        rst_core_n = 1'b0;
        rst_cfg_n  = 1'b0;
        rst_rail_n = 1'b0;
    end

    // Core and configuration clocks: clk_cfg rises with every second clk_core rise
    initial begin
        clk_core    = 1'b0;
        clk_cfg     = 1'b0;
        bench_cycle = 0;
        #1;
        forever begin
            #(core_period_ns / 2.0);
            bench_cycle = bench_cycle + 1;
            clk_core    = 1'b1;
            clk_cfg     = ~clk_cfg;
            #(core_period_ns / 2.0);
            clk_core    = 1'b0;
        end
    end

    // Locked rail clock: 22 core cycles per period, 135.168 / 6.144 MHz
    localparam int      RAIL_CYCLES      = 22;
    localparam int      RAIL_HALF_CYCLES = 11;

    // Locked rail edges come this long after a core edge, well clear of both
    // core edges, so the toggle synchronizer takes each flip at the next core edge
    localparam realtime RAIL_LOCK_DELAY  = 2.0;

    task automatic rail_half_period();
        if (rail_locked) begin
            repeat (RAIL_HALF_CYCLES) begin
                @(posedge clk_core);
            end
            #(RAIL_LOCK_DELAY);
        end else begin
            #(rail_period_ns / 2.0);
        end
    endtask

    // Rail clock, asynchronous, with an odd phase; it can be stopped. A test
    // may lock it to the core clock, so that the bench knows the core cycle
    // of every rail edge (the free-running one slips 4 ps per period at the
    // simulator's 1 ps resolution).
    initial begin
        clk_rail = 1'b0;
        #1;
        #(rail_phase_ns);
        forever begin
            if (rail_clock_on) begin
                clk_rail = 1'b1;
            end
            rail_half_period();
            clk_rail = 1'b0;
            rail_half_period();
        end
    end

    // Frame cycle of each rising rail edge after a rail reset release
    longint      rail_edges [$];
    bit          rail_edges_on;

    initial begin
        rail_edges_on = 0;
    end

    always @(posedge clk_rail) begin
        if (rail_edges_on) begin
            rail_edges.push_back(bench_cycle - origin_cycle);
        end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    function automatic void check(input string review_case, input string text, input bit ok);
        if (ok) begin
            checks_passed++;
            $display("CHECK %s %s: ok", review_case, text);
        end else begin
            checks_missed++;
            $display("CHECK %s %s: MISSED", review_case, text);
        end
    endfunction

    function automatic int unsigned unit_errors();
        return u_axi.errors + u_axi_check.errors + u_audio.errors + u_pwm.errors;
    endfunction

    task automatic finish_run();
        int unsigned errors;
        errors = unit_errors();
        $display("SUMMARY test %s: %0d checks passed, %0d missed; errors: axi %0d, axi rules %0d, audio %0d, pwm %0d",
                 test_name, checks_passed, checks_missed, u_axi.errors, u_axi_check.errors, u_audio.errors, u_pwm.errors);
        $display("SUMMARY output cycles checked: safe %0d, running %0d, bit-exact %0d, in pairs %0d; safe-state exits %0d",
                 u_pwm.safe_checks / OUTPUTS, u_pwm.run_checks / OUTPUTS, u_pwm.exact_checks / OUTPUTS, u_pwm.pair_checks,
                 u_pwm.exits_checked);
        $display("SUMMARY audio ready cycles checked %0d, words accepted %0d, frames handed over %0d, underruns %0d; AXI cycles checked %0d",
                 u_audio.ready_checks, u_audio.accepted_words, u_audio.frames_handed, u_audio.underrun_frames,
                 u_axi_check.checked_cycles);
        if (errors == 0 && checks_missed == 0 && checks_passed > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    initial begin
        #1;
        while ($realtime < watchdog_us * 1000.0) begin
            #10000;
        end
        $display("ERROR watchdog: test %s still running after %0.0f us", test_name, watchdog_us);
        checks_missed++;
        finish_run();
    end

    // ------------------------------------------------------------------------
    // Waits
    // ------------------------------------------------------------------------

    function automatic longint frame_cycle_now();
        return bench_cycle - origin_cycle;
    endfunction

    // Inputs change this long after a clock edge
    localparam realtime DRIVE_DELAY = 1.0;

    // One core or configuration cycle; returns just after the edge
    task automatic core_cycle();
        @(posedge clk_core);
        #(DRIVE_DELAY);
    endtask

    task automatic cfg_cycle();
        @(posedge clk_cfg);
        #(DRIVE_DELAY);
    endtask

    // Wait until the given frame-absolute cycle has started
    task automatic wait_cycle(input longint cycle);
        while (bench_cycle - origin_cycle < cycle) begin
            core_cycle();
        end
    endtask

    // Wait for a configuration cycle that starts at or after the given one
    task automatic wait_cfg_cycle(input longint cycle);
        do begin
            cfg_cycle();
        end while (bench_cycle - origin_cycle < cycle);
    endtask

    // Assertions in the block are judged once the first core reset has
    // reached it. From an all-ones start the core reset synchronizer's output
    // is high until the port's reset has passed its two flops, and the block
    // runs from its start state meanwhile.
    initial begin
        $assertoff;
        wait (rst_core_n === 1'b0);
        wait (rst_core_n === 1'b1);
        repeat (2) begin
            @(posedge clk_core);
        end
        #(DRIVE_DELAY);
        $asserton;
    end

    // Wait for a configuration cycle with frame_cyc in [first, last]
    task automatic wait_cfg_frame_cycle(input int first, input int last);
        do begin
            cfg_cycle();
        end while (((bench_cycle - origin_cycle) % FRAME_CYCLES) < first
                   || ((bench_cycle - origin_cycle) % FRAME_CYCLES) > last);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic release_core_reset();
        @(negedge clk_core);
        rst_core_n = 1'b1;

        // Frame 0 starts at the second rising edge that samples the port high
        origin_cycle         = bench_cycle + 2;
        u_pwm.origin_cycle   = origin_cycle;
        u_pwm.core_running   = 1;
        u_audio.origin_cycle = origin_cycle;
    endtask

    // Core reset asserted in mid-cycle: the outputs must fall without a clock edge
    task automatic assert_core_reset();
        @(negedge clk_core);
        #(core_period_ns / 5.0);
        rst_core_n = 1'b0;
        u_pwm.core_running = 0;
        u_pwm.schedule_coef_valid(bench_cycle, 1'b0, 1'b1);
        #(core_period_ns / 10.0);
        check("S2", "PWM outputs cleared by rst_core_n before any clock edge",
              pwm_level === 16'h0000 && pwm_fine === 64'h0);
        u_audio.drop_queue();
    endtask

    task automatic assert_cfg_reset();
        @(negedge clk_cfg);
        rst_cfg_n = 1'b0;

        // CTRL.OUT_EN clears when the domain enters reset: the second and
        // third rising edges after the port falls
        u_pwm.schedule_out_en(bench_cycle + 1, 1'b0, 1'b0);
        u_pwm.schedule_out_en(bench_cycle + 7, 1'b0, 1'b1);
        u_axi.drop_transfers();
    endtask

    task automatic release_cfg_reset();
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
    endtask

    task automatic assert_rail_reset();
        @(negedge clk_rail);
        rst_rail_n = 1'b0;
    endtask

    task automatic release_rail_reset();
        @(negedge clk_rail);
        rst_rail_n = 1'b1;
    endtask

    // Every domain from reset; the core's frame 0 follows. The core starts
    // once the rail reset has cleared the CIC (its synchronizer takes up to
    // three rail edges from an unknown start), so that a toggle held from the
    // start state never hands the core a word.
    task automatic power_up();
        repeat (3) begin
            @(posedge clk_rail);
        end
        repeat (8) begin
            core_cycle();
        end
        release_rail_reset();
        release_cfg_reset();
        release_core_reset();
        u_pwm.schedule_out_en(0, 1'b0, 1'b1);
        u_pwm.schedule_coef_valid(0, 1'b0, 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        u_axi.read(address, data, response);
        if (response !== OKAY) begin
            u_axi.report($sformatf("read of register 0x%03h answered %0d", address, response));
        end
    endtask

    task automatic read_status(output logic [31:0] status);
        read_register(ADDR_STATUS, status);
    endtask

    // CTRL write; OUT_EN reaches the core with the register, four core cycles after the handshake
    task automatic write_ctrl(input logic [31:0] value, input logic [3:0] strobes);
        fork
            begin
                @(u_axi.write_completed);
                if (strobes[0]) begin
                    u_pwm.schedule_out_en(u_axi.complete_cycle + 4, value[0], 1'b1);
                end
            end
            u_axi.write_expect(ADDR_CTRL, value, strobes, OKAY);
        join
    endtask

    // SWAP write away from a frame boundary; COEF_VALID rises at the next frame cycle 0
    task automatic swap_page(input int page, input logic [1:0] expected);
        longint visible;
        longint boundary;
        wait_cfg_frame_cycle(400, 2000);
        fork
            begin
                @(u_axi.write_completed);
                visible  = u_axi.complete_cycle + 4 - origin_cycle;
                boundary = ((visible + FRAME_CYCLES - 1) / FRAME_CYCLES) * FRAME_CYCLES;
                if (expected == OKAY) begin
                    u_pwm.schedule_coef_valid(origin_cycle + boundary + 1, 1'b1, 1'b1);
                end
            end
            u_axi.write_expect(ADDR_SWAP, page, 4'h1, expected);
        join
    endtask

    // Wait for the swap at the next frame boundary, then check STATUS
    task automatic finish_swap(input int page);
        logic [31:0] status;
        wait_cfg_frame_cycle(64, 200);
        read_status(status);
        check("R2", $sformatf("swap to page %0d done: SWAP_PENDING 0, ACTIVE_PAGE %0d, COEF_VALID 1 (STATUS 0x%03h)",
                              page, page, status[11:0]),
              status[STATUS_SWAP_PENDING] == 1'b0 && status[STATUS_ACTIVE_PAGE] == page[0]
              && status[STATUS_COEF_VALID] == 1'b1);
    endtask

    task automatic load_coefficients(input int page);
        for (int j = 0; j < COEF_WORDS; j++) begin
            u_axi.write_expect(ADDR_COEF + 12'(4 * (128 * page + j)), case_coefficients[j], 4'hF, OKAY);
        end
    endtask

    task automatic load_tables();
        for (int w = 0; w < 256; w++) begin
            u_axi.write_expect(ADDR_DEAD_A + 12'(4 * w), table_a[w], 4'hF, OKAY);
            u_axi.write_expect(ADDR_DEAD_B + 12'(4 * w), table_b[w], 4'hF, OKAY);
        end
    endtask

    // Reset state, default coefficient set on a page, swap, tables, outputs on
    task automatic configure(input int page);
        logic [31:0] status;
        logic [31:0] id;
        read_register(ADDR_ID, id);
        check("R7", $sformatf("ID reads 0x%08h after the resets", id), id === ID_VALUE);
        read_status(status);
        check("S1", $sformatf("STATUS after reset 0x%03h: no swap pending, page 0, coefficient set not valid, core out of reset",
                              status[11:0]),
              status[3:0] === 4'b0000);
        load_coefficients(page);
        swap_page(page, OKAY);
        read_status(status);
        check("R2", $sformatf("SWAP_PENDING set after the SWAP response (STATUS 0x%03h)", status[11:0]),
              status[STATUS_SWAP_PENDING] === 1'b1);
        finish_swap(page);
        check("R4", $sformatf("default half-band set written to page %0d over AXI and made active", page), u_axi.errors == 0);
        load_tables();
        write_ctrl(32'h1, 4'hF);
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // Frame f's words, pushed during frame f - 1 from PUSH_START_CYCLE on
    task automatic push_frame(input longint frame, input logic [23:0] samples [CHANNELS]);
        for (int c = 0; c < CHANNELS; c++) begin
            u_audio.send(3'(c), samples[c], origin_cycle + (frame - 1) * FRAME_CYCLES + PUSH_START_CYCLE);
        end
    endtask

    // Dead-time words: offsets from -12 to +15 fine steps, neighbouring bins differ;
    // the same for every channel when uniform is set
    function automatic void make_tables(input bit uniform);
        for (int w = 0; w < 256; w++) begin
            int channel;
            int bin;
            int rising;
            int falling;
            channel = uniform ? 0 : w / 32;
            bin     = w % 32;
            rising  = -12 + (7 * bin + 3 * channel) % 28;
            falling = 15 - (5 * bin + 11 * channel) % 27;
            table_a[w] = {16'(rising), 16'(falling)};
            table_b[w] = {16'(falling + 2), 16'(rising - 1)};
        end
    endfunction

    function automatic void zero_tables();
        for (int w = 0; w < 256; w++) begin
            table_a[w] = '0;
            table_b[w] = '0;
        end
    endfunction

    function automatic bit load_case(input string name);
        string folder;
        folder = "tests/cases/";
        $readmemh({folder, name, "_meta.hex"}, case_meta);
        if ($isunknown(case_meta[0])) begin
            $display("ERROR case %s: %s%s_meta.hex not read", name, folder, name);
            return 0;
        end
        $readmemh({folder, name, "_audio.hex"}, case_audio);
        $readmemh({folder, "hb_default_coeffs.hex"}, case_coefficients);
        $readmemh({folder, name, "_deadtime_a.hex"}, case_table_a);
        $readmemh({folder, name, "_deadtime_b.hex"}, case_table_b);
        u_pwm.load_positions({folder, name, "_edges.hex"});
        case_first_frame    = case_meta[0];
        case_frames         = case_meta[1];
        case_first_subframe = case_meta[2];
        case_subframes      = case_meta[3];
        case_page           = int'(case_meta[8]);
        for (int w = 0; w < 256; w++) begin
            table_a[w] = case_table_a[w];
            table_b[w] = case_table_b[w];
        end
        $display("NOTE case %s: audio frames %0d from frame %0d, sub-frames %0d from %0d, rails %0d %0d %0d %0d /32, page %0d",
                 name, case_frames, case_first_frame, case_subframes, case_first_subframe,
                 case_meta[4], case_meta[5], case_meta[6], case_meta[7], case_page);
        return 1;
    endfunction

    function automatic void load_default_coefficients();
        $readmemh("tests/cases/hb_default_coeffs.hex", case_coefficients);
    endfunction

    // A set with the newest pair alone at 1.0: y[2n] = x[n] + x[n-63], y[2n+1] = 0.
    // A sample reaches the outputs within a frame instead of 31.5 frames.
    function automatic void load_short_coefficients();
        for (int j = 0; j < COEF_WORDS; j++) begin
            case_coefficients[j] = '0;
        end
        case_coefficients[0] = 32'h0001_0000;
    endfunction

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    // ------------------------------------------------------------------------
    // Common checks
    // ------------------------------------------------------------------------

    // Audio words of the case: frame F_A + j during frame F_A + j - 1
    task automatic schedule_case_audio();
        logic [23:0] samples [CHANNELS];
        for (longint j = 0; j < case_frames; j++) begin
            for (int c = 0; c < CHANNELS; c++) begin
                samples[c] = case_audio[8 * j + c];
            end
            push_frame(case_first_frame + j, samples);
        end
    endtask

    // The same sample on every channel for a run of frames
    task automatic push_constant(input longint first, input longint count, input logic [23:0] value);
        logic [23:0] samples [CHANNELS];
        for (int c = 0; c < CHANNELS; c++) begin
            samples[c] = value;
        end
        for (longint f = first; f < first + count; f++) begin
            push_frame(f, samples);
        end
    endtask

    // UNDERRUN and DISCARD against the input reference, read away from a hand-over
    task automatic check_counters(input string review_case);
        logic [31:0] underruns;
        logic [31:0] discards;
        wait_cfg_frame_cycle(600, 2000);
        read_register(ADDR_UNDERRUN, underruns);
        read_register(ADDR_DISCARD, discards);
        check(review_case, $sformatf("UNDERRUN reads %0d, input reference %0d", underruns, u_audio.underrun_count % 65536),
              underruns === 32'(u_audio.underrun_count % 65536));
        check(review_case, $sformatf("DISCARD reads %0d, input reference %0d", discards, u_audio.discard_count % 65536),
              discards === 32'(u_audio.discard_count % 65536));
    endtask

    // Core cycles after an AR handshake edge in which a register read may sample the core
    localparam int READ_SAMPLE_FIRST = 0;
    localparam int READ_SAMPLE_LAST  = 3;

    // Seed entries of the reciprocal met by rail values read and equal to the reference
    bit          seed_reached [SEED_ENTRIES];

    initial begin
        for (int i = 0; i < SEED_ENTRIES; i++) begin
            seed_reached[i] = 0;
        end
    end

    function automatic int seeds_reached();
        int count;
        count = 0;
        for (int i = 0; i < SEED_ENTRIES; i++) begin
            count += int'(seed_reached[i]);
        end
        return count;
    endfunction

    // Seed entry of a rail word: the rail register holds it clamped to [8192, 24576]
    function automatic int seed_entry(input int value);
        int clamped;
        clamped = (value < RAIL_MIN) ? RAIL_MIN : (value > RAIL_MAX) ? RAIL_MAX : value;
        return (clamped >> 8) - (RAIL_MIN >> 8);
    endfunction

    // One RAIL register against the rail reference, exactly: the word must be
    // the reference's value in a cycle that the read may sample
    task automatic read_rail(input int rail, output logic [31:0] value, output bit exact, output string reference);
        longint first;
        longint last;
        read_register(ADDR_RAIL0 + 12'(4 * rail), value);
        first     = u_axi.complete_cycle + READ_SAMPLE_FIRST;
        last      = u_axi.complete_cycle + READ_SAMPLE_LAST;
        exact     = !$isunknown(value) && value[31:16] == 16'h0 && u_rail_ref.allows(rail, int'(value[15:0]), first, last);
        reference = u_rail_ref.values_in(rail, first, last);
        if (exact) begin
            seed_reached[seed_entry(int'(value[15:0]))] = 1;
        end
    endtask

    // RAIL0 to RAIL3 against the rail reference, and against expected words within a tolerance
    task automatic check_rails(input string review_case, input int expected [RAILS], input int tolerance);
        logic [31:0] value;
        bit          exact;
        string       reference;
        for (int r = 0; r < RAILS; r++) begin
            read_rail(r, value, exact, reference);
            check(review_case, $sformatf("RAIL%0d reads %0d, reference %s, expected %0d +/- %0d", r, value, reference,
                                         expected[r], tolerance),
                  exact && int'(value) >= expected[r] - tolerance && int'(value) <= expected[r] + tolerance);
        end
    endtask

    function automatic int unsigned total_matched();
        int unsigned matched;
        matched = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            matched += u_pwm.matched_halves[c];
        end
        return matched;
    endfunction

    function automatic void report_pulses();
        check("R10", $sformatf("shortest pulse %0d fine steps, none under %0d", u_pwm.shortest_pulse, MIN_PULSE_STEPS),
              u_pwm.short_pulses == 0);
    endfunction

    // ------------------------------------------------------------------------
    // workload: bit-exact against the model over the case
    // ------------------------------------------------------------------------

    task automatic test_workload();
        longint last_cycle;
        int     expected_rails [RAILS];
        real    cycles_per_update;
        if (!load_case(case_name)) begin
            checks_missed++;
            return;
        end
        last_cycle  = SUBFRAME_CYCLES * (case_first_subframe + case_subframes) + 4 * (CHANNELS - 1) + OUTPUT_LATENCY + 1;
        watchdog_us = (real'(last_cycle) * core_period_ns) / 1000.0 + 200.0;
        for (int r = 0; r < RAILS; r++) begin
            u_rail.set_density(r, case_meta[4 + r], 32);
            expected_rails[r] = 1024 * int'(case_meta[4 + r]);
        end

        power_up();
        u_pwm.exit_check = 1;
        configure(case_page);
        schedule_case_audio();
        u_pwm.case_first_half = case_first_subframe;
        u_pwm.case_halves     = case_subframes;
        u_pwm.exact_enabled   = 1;

        // Rails have filled before the first audio frame
        wait_cycle(FRAME_CYCLES * case_first_frame);
        check_rails("R8", expected_rails, 0);

        wait_cycle(last_cycle);
        u_pwm.exact_enabled = 0;
        check("R1 R9 R10 S3 S5", $sformatf("bit-exact: %0d of %0d half-carriers equal the model in every cycle",
                                           total_matched(), 8 * case_subframes),
              total_matched() == 8 * case_subframes);
        cycles_per_update = (total_matched() > 0) ? real'(SUBFRAME_CYCLES * case_subframes) / real'(total_matched()) : 1.0e9;
        $display("FIGURE cycles_per_update %0.3f", cycles_per_update);
        report_pulses();
        check_counters("R6");
    endtask

    // ------------------------------------------------------------------------
    // rail_step, rail_low: a step of the decimated rail against the schedule
    // ------------------------------------------------------------------------

    // STATUS polls around the first fill: bench cycle of each poll and its stale bits
    longint      poll_cycle [$];
    logic [3:0]  poll_stale [$];

    // Frame in which the rail reset ends, so that the rails fill after the audio has passed the half-band
    localparam int RAIL_RELEASE_FRAME = 17;

    // Frames from the rail reset to fresh rails: 67 or 68 words of 704 cycles
    localparam int RAIL_FILL_CYCLES = 68 * 704;

    // Rail ramps: 96 codes per CIC word, so every FIR output moves by about
    // 192 codes, less than the 256 codes of a seed entry. Each ramp starts
    // 36 words below its range, because after a step the FIR output meets
    // the ramp about 32 words late.
    localparam int RAMP_CODES_PER_WORD = 96;
    localparam int RAMP_LEAD_CODES     = 36 * RAMP_CODES_PER_WORD;
    localparam int RAMP_TOP_CODES      = 512;
    localparam int RAMP_WORDS          = 84;
    localparam int RAMP_HOLD_WORDS     = 36;

    // Cycles from a word taken to the ramp's reads: after rail 3's new value
    // (138 + 3 x 128 = 522) and well before the next word (704)
    localparam int RAMP_READ_DELAY     = 540;

    // Rail register load of rail r: frame_cyc mod 32 = 8r - 6 (mod 32); edge register of a half: 28 cycles before it
    function automatic int rail_load_phase(input int rail);
        return (8 * rail - 6 + 32) % 32;
    endfunction

    // Edge register load of the first half of channel c that differs from its pair
    function automatic longint edge_load_of_difference(input int c);
        longint sampled;
        longint relative;
        longint half;
        sampled  = u_pwm.pair_first_difference[c] - origin_cycle;
        relative = sampled - OUTPUT_LATENCY - 4 * c;
        half     = relative / HALF_CYCLES;
        return 32 * half + 4 * c - 28;
    endfunction

    // First rail register load of the rail at or after a frame-absolute cycle
    function automatic longint next_rail_load(input int rail, input longint cycle);
        longint load;
        load = cycle - (cycle % 32) + rail_load_phase(rail);
        if (load < cycle) begin
            load += 32;
        end
        return load;
    endfunction

    // Rail schedule, counted in rising rail edges after the falling edge that
    // releases rst_rail_n: two edges pass the reset synchronizer, and the
    // toggle of word k flips at the end of phase 11, 44 + 32 (k - 1) rail
    // cycles after the synchronized release (section 5.5.1)
    localparam int FIRST_TOGGLE_EDGE = 46;
    localparam int WORD_EDGES        = 32;

    // First output after the rail reset: 3 words with cic_fill = 0, then 64
    // filled words, and outputs follow every second word taken since the core
    // reset, which took no word before the rail reset ended (section 5.5.2)
    localparam int FIRST_OUTPUT_WORD = 68;

    // Core cycles from the cycle in which the toggle flips to the cycle in
    // which the output of rail r is ready and the rail fresh: 141 + 128 r
    // (section 5.5.2)
    localparam int TOGGLE_TO_VALUE_CYCLES = 141;
    localparam int RAIL_OUTPUT_CYCLES     = 128;

    // Cycles from a rail register load to the reciprocal register load (8r - 6 to 8r)
    localparam int RECIP_AFTER_RAIL_LOAD = 6;

    // First frame cycle in which rail r shows the value of a word, from the
    // rail edges recorded since the release
    function automatic longint rail_value_cycle(input int rail, input int word);
        return rail_edges[FIRST_TOGGLE_EDGE - 1 + WORD_EDGES * (word - 1)]
               + TOGGLE_TO_VALUE_CYCLES + RAIL_OUTPUT_CYCLES * rail;
    endfunction

    // Edge register load of channel c that uses a rail register load: the
    // reciprocal register loads at 32 sf + 8r and the edge register of the
    // same sub-frame at 32 sf + 4c + 4
    function automatic longint edge_load_after(input int c, input longint rail_load);
        longint recip_load;
        recip_load = rail_load + RECIP_AFTER_RAIL_LOAD;
        return recip_load - 8 * (c / 2) + 4 * c + 4;
    endfunction

    // Rail reset release on the locked rail clock, at the first falling edge
    // after which the first output of every rail lands at frame_cyc mod 32 in
    // [first, last]. The rails' outputs are 128 cycles apart, so they share
    // that phase.
    task automatic release_rail_reset_at_phase(input int first, input int last);
        longint toggle;
        int     phase;
        do begin
            @(negedge clk_rail);
            toggle = frame_cycle_now() + RAIL_HALF_CYCLES
                     + RAIL_CYCLES * (FIRST_TOGGLE_EDGE - 1 + WORD_EDGES * (FIRST_OUTPUT_WORD - 1));
            phase  = int'((toggle + TOGGLE_TO_VALUE_CYCLES) % SUBFRAME_CYCLES);
        end while (phase < first || phase > last);
        rst_rail_n = 1'b1;
        rail_edges.delete();
        rail_edges_on = 1;
    endtask

    task automatic poll_status_until_fresh(input longint last_cycle);
        logic [31:0] status;
        poll_cycle.delete();
        poll_stale.delete();
        do begin
            read_status(status);
            poll_cycle.push_back(u_axi.complete_cycle - origin_cycle);
            poll_stale.push_back(status[STATUS_RAIL_STALE +: 4]);

            // One idle configuration cycle moves each poll by 10 core cycles
            cfg_cycle();
        end while (status[STATUS_RAIL_STALE +: 4] != 4'h0 && frame_cycle_now() < last_cycle);
    endtask

    // Cycles in which rail r's value may have become visible, from the polls
    function automatic void fresh_bracket(input int rail, output longint first, output longint last);
        first = -1;
        last  = -1;
        for (int k = 1; k < poll_cycle.size(); k++) begin
            if (poll_stale[k - 1][rail] && !poll_stale[k][rail]) begin
                first = poll_cycle[k - 1] + READ_SAMPLE_FIRST + 1;
                last  = poll_cycle[k] + READ_SAMPLE_LAST;
            end
        end
    endfunction

    task automatic test_rail_step(input int group, input bit stop_clock);
        int          gain_rail;
        int          mute_rail;
        int          expected_rails [RAILS];
        int          worst;
        longint      first;
        longint      last;
        longint      visible;
        longint      rail_load;
        longint      edge_load;
        longint      expected_edge;
        longint      stopped;
        logic [31:0] status;
        int          rail;
        real         duty;

        gain_rail   = group;
        mute_rail   = group + 2;
        watchdog_us = stop_clock ? 1800.0 : 850.0;

        // Nominal 80/160; the gain rail steps to 0.8125 (1.625 nominal, clamped to 1.5),
        // the mute rail to 0.2 (40% of nominal)
        for (int r = 0; r < RAILS; r++) begin
            u_rail.set_density(r, 80, 160);
            expected_rails[r] = RAIL_NOMINAL;
        end
        u_rail.set_density(gain_rail, 130, 160);
        u_rail.set_density(mute_rail, 32, 160);
        expected_rails[gain_rail] = 26624;
        expected_rails[mute_rail] = 6554;

        // Channel pairs fed alike: a stepped channel against one of a nominal rail
        for (int c = 0; c < CHANNELS; c++) begin
            if (c / 2 == gain_rail || c / 2 == mute_rail) begin
                u_pwm.pair_reference[c] = c ^ 2;
            end
        end

        // Rail domain held in reset on a rail clock locked to the core clock.
        // The core starts once the rail reset has cleared the CIC, so that it
        // takes no word before the rail reset ends.
        rail_locked = 1;
        repeat (3) begin
            @(posedge clk_rail);
        end
        repeat (8) begin
            core_cycle();
        end
        release_cfg_reset();
        release_core_reset();
        u_pwm.schedule_out_en(0, 1'b0, 1'b1);
        u_pwm.schedule_coef_valid(0, 1'b0, 1'b1);
        u_pwm.exit_check     = 1;
        u_pwm.activity_limit = 80;

        // +0.5 FS on every channel from frame 1, so that it has passed the half-band when the rails fill
        push_constant(1, 45, 24'h400000);
        load_default_coefficients();
        zero_tables();
        configure(1);
        u_pwm.pair_from_cycle = origin_cycle + 8 * FRAME_CYCLES;

        // The first outputs land at frame_cyc mod 32 = 8r - 4 to 8r - 2 of the
        // mute rail r, two to four cycles after its rail register load (8r - 6)
        // and inside the eight cycles (8r - 8 to 8r - 1) in which the pipeline
        // serves rail r. The mute must wait 28 to 30 cycles for the next load;
        // a rail register that loaded in another of those eight cycles would
        // take it a sub-frame early.
        wait_cycle(RAIL_RELEASE_FRAME * FRAME_CYCLES);
        release_rail_reset_at_phase(8 * mute_rail - 4, 8 * mute_rail - 2);

        // Polls from shortly before the fill until every rail is fresh
        wait_cycle(RAIL_RELEASE_FRAME * FRAME_CYCLES + RAIL_FILL_CYCLES - 2200);
        poll_status_until_fresh(RAIL_RELEASE_FRAME * FRAME_CYCLES + RAIL_FILL_CYCLES + 2000);
        check("R15", "every rail fresh after its first fill", poll_stale[poll_stale.size() - 1] == 4'h0);

        // The step reaches every stepped channel within a sub-frame or two
        first = frame_cycle_now();
        while (frame_cycle_now() < first + 2 * FRAME_CYCLES) begin
            bit all_seen;
            all_seen = 1;
            for (int c = 0; c < CHANNELS; c++) begin
                if (u_pwm.pair_reference[c] >= 0 && u_pwm.pair_first_difference[c] < 0) begin
                    all_seen = 0;
                end
            end
            if (all_seen) begin
                break;
            end
            core_cycle();
        end

        // Every stepped channel against the schedule: the output's cycle from
        // the rail edges, the rail register load at or after it, and the edge
        // register load of the first half-carrier that differs from the
        // pair's, exactly
        worst = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            if (u_pwm.pair_reference[c] >= 0) begin
                rail          = c / 2;
                visible       = rail_value_cycle(rail, FIRST_OUTPUT_WORD);
                rail_load     = next_rail_load(rail, visible);
                expected_edge = edge_load_after(c, rail_load);
                fresh_bracket(rail, first, last);
                if (c % 2 == 0) begin
                    check("R15", $sformatf("rail %0d fresh in STATUS from a read of frame cycles %0d to %0d, output ready at %0d by the rail schedule",
                                           rail, first, last, visible),
                          first >= 0 && first <= visible && visible <= last);
                end
                if (u_pwm.pair_first_difference[c] < 0) begin
                    check("R15", $sformatf("channel %0d: rail %0d step seen at the ports", c, rail), 0);
                end else begin
                    edge_load = edge_load_of_difference(c);
                    check("R15", $sformatf("channel %0d (rail %0d): output ready at frame cycle %0d, rail register load %0d, first changed half from the edge register load %0d, expected %0d; %0d cycles, at most 16",
                                           c, rail, visible, rail_load, edge_load, expected_edge, edge_load - rail_load),
                          edge_load == expected_edge && edge_load - rail_load <= 16);
                    // Rail-to-edge latency, from the load of the decimated
                    // rail register, at its write point one cycle before the
                    // rail register load (section 5.5.2), to the load of the
                    // edge register
                    if (edge_load - rail_load + 1 > worst) begin
                        worst = int'(edge_load - rail_load + 1);
                    end
                end
            end
        end
        $display("FIGURE rail_to_edge_cycles %0d", worst);

        // Mute below half the nominal rail: both legs at 50% with zero dead time
        read_status(status);
        check("R8", $sformatf("STATUS 0x%03h: no rail stale, rail %0d muted alone", status[11:0], mute_rail),
              status[STATUS_RAIL_STALE +: 4] == 4'h0 && status[STATUS_RAIL_MUTE +: 4] == 4'(1 << mute_rail));
        check_rails("R8", expected_rails, 0);
        u_pwm.start_duty();
        wait_cycle(frame_cycle_now() + FRAME_CYCLES);
        u_pwm.stop_duty();
        for (int c = 0; c < CHANNELS; c++) begin
            for (int leg = 0; leg < 2; leg++) begin
                duty = u_pwm.duty(2 * c + leg);
                if (c / 2 == mute_rail) begin
                    check("R8", $sformatf("muted channel %0d leg %0d duty %0.5f, expected 0.5", c, leg, duty),
                          duty > 0.49999 && duty < 0.50001);
                end else begin
                    check("R8", $sformatf("channel %0d leg %0d duty %0.5f, away from 0.5 with +0.5 FS", c, leg, duty),
                          duty < 0.45 || duty > 0.55);
                end
            end
        end

        if (stop_clock) begin
            // Rail clock stopped: every rail stale after 1408 cycles without a word, values held
            stopped = frame_cycle_now();
            rail_clock_on = 0;
            do begin
                read_status(status);
            end while (status[STATUS_RAIL_STALE +: 4] != 4'hF && frame_cycle_now() < stopped + 4000);
            check("R8", $sformatf("rail clock stopped: all rails stale after %0d cycles (word period 704, limit 1408 after the last word)",
                                  u_axi.complete_cycle - origin_cycle - stopped),
                  status[STATUS_RAIL_STALE +: 4] == 4'hF
                  && u_axi.complete_cycle - origin_cycle - stopped >= STALE_TIMEOUT_CYCLES - 704
                  && u_axi.complete_cycle - origin_cycle - stopped <= STALE_TIMEOUT_CYCLES + 704 + 16);
            check("R8", $sformatf("rail %0d still muted while stale (STATUS 0x%03h)", mute_rail, status[11:0]),
                  status[STATUS_RAIL_MUTE +: 4] == 4'(1 << mute_rail));
            check_rails("R8", expected_rails, 0);

            // Clock back: fresh with the next output
            stopped = frame_cycle_now();
            rail_clock_on = 1;
            do begin
                read_status(status);
            end while (status[STATUS_RAIL_STALE +: 4] != 4'h0 && frame_cycle_now() < stopped + 6000);
            check("R8", $sformatf("rail clock back: rails fresh after %0d cycles", frame_cycle_now() - stopped),
                  status[STATUS_RAIL_STALE +: 4] == 4'h0);

            // Ramps: rail r sweeps from 8192 + 4096 r less the lead to
            // 12288 + 4096 r, and rail 3 on to 25088, so that the rails
            // together meet the 65 seed entries of the reciprocal. The
            // densities step once per CIC word. After every word, once rail
            // 3's new value has landed, all four RAIL registers are read and
            // compared with the rail reference. The decimated rail follows
            // about 176 us (8.5 frames) late, so the ramp ends with 36 words held.
            begin
                longint taken;
                int     start [RAILS];
                int     stop [RAILS];
                int     level;
                int     reads;
                int     equal;
                bit     exact;
                string  reference;
                logic [31:0] value;

                for (int c = 0; c < CHANNELS; c++) begin
                    u_pwm.pair_reference[c] = -1;
                end
                for (int r = 0; r < RAILS; r++) begin
                    start[r] = RAIL_MIN + 4096 * r - RAMP_LEAD_CODES;
                    stop[r]  = RAIL_MIN + 4096 * (r + 1) + ((r == RAILS - 1) ? RAMP_TOP_CODES : 0);
                end
                reads = 0;
                equal = 0;
                for (int step = 0; step <= RAMP_WORDS + RAMP_HOLD_WORDS; step++) begin
                    for (int r = 0; r < RAILS; r++) begin
                        level = start[r] + RAMP_CODES_PER_WORD * step;
                        u_rail.set_density(r, (level < stop[r]) ? level : stop[r], 32768);
                    end
                    taken = u_rail_ref.words_taken;
                    while (u_rail_ref.words_taken == taken) begin
                        core_cycle();
                    end
                    wait_cycle(u_rail_ref.take_cycle - origin_cycle + RAMP_READ_DELAY);
                    for (int r = 0; r < RAILS; r++) begin
                        read_rail(r, value, exact, reference);
                        reads++;
                        if (exact) begin
                            equal++;
                        end else begin
                            check("R8", $sformatf("ramp word %0d: RAIL%0d reads %0d, reference %s", step, r, value, reference), 0);
                        end
                    end
                end
                check("R8", $sformatf("ramps: %0d of %0d RAIL reads equal the rail reference", equal, reads),
                      reads > 0 && equal == reads);
                for (int r = 0; r < RAILS; r++) begin
                    expected_rails[r] = stop[r];
                end
            end
            check_rails("R8", expected_rails, 64);
            read_status(status);
            check("R8", $sformatf("after the ramps no rail muted or stale (STATUS 0x%03h)", status[11:0]),
                  status[STATUS_RAIL_STALE +: 8] == 8'h00);
            check("R8", $sformatf("reciprocal seed entries met by RAIL values equal to the reference: %0d of %0d",
                                  seeds_reached(), SEED_ENTRIES),
                  seeds_reached() == SEED_ENTRIES);
        end
        report_pulses();
    endtask

    // ------------------------------------------------------------------------
    // core_reset
    // ------------------------------------------------------------------------

    // A sine of its own frequency on each channel, -6 dBFS
    function automatic logic [23:0] sine_sample(input int c, input longint frame);
        real phase;
        phase = 2.0 * 3.14159265358979 * real'(frame) * (500.0 + 700.0 * real'(c)) / 48000.0;
        return 24'($rtoi(4194304.0 * $sin(phase)));
    endfunction

    task automatic push_sines(input longint first, input longint count);
        logic [23:0] samples [CHANNELS];
        for (longint f = first; f < first + count; f++) begin
            for (int c = 0; c < CHANNELS; c++) begin
                samples[c] = sine_sample(c, f);
            end
            push_frame(f, samples);
        end
    endtask

    // Frame after the current one, the first whose words can still be pushed on time
    function automatic longint next_frame();
        return frame_cycle_now() / FRAME_CYCLES + 2;
    endfunction

    // Frames of the workload case compared after the core reset: the audio
    // passes the half-band 31.5 frames after the first case frame
    localparam int CORE_RESET_COMPARE_FRAMES = 38;

    task automatic test_core_reset();
        logic [31:0] status;
        logic [31:0] value;
        logic [1:0]  response;
        longint      frame;
        longint      last_cycle;
        longint      halves;
        localparam logic [31:0] OLD_WORD = 32'h0001_2345;
        localparam logic [31:0] NEW_WORD = 32'h0003_0F0F;

        if (!load_case(case_name)) begin
            checks_missed++;
            return;
        end
        for (int r = 0; r < RAILS; r++) begin
            u_rail.set_density(r, case_meta[4 + r], 32);
        end
        watchdog_us = 1700.0;
        power_up();
        u_pwm.exit_check     = 1;
        u_pwm.activity_limit = 80;
        configure(case_page);

        // A known word in the inactive page 0; audio in mid-traffic
        u_axi.write_expect(ADDR_COEF + 12'(4 * 40), OLD_WORD, 4'hF, OKAY);
        push_sines(next_frame(), 8);

        // Window write waiting for the half-band burst when the core reset arrives
        frame = frame_cycle_now() / FRAME_CYCLES + 1;
        wait_cfg_cycle(frame * FRAME_CYCLES + 20);
        fork
            begin
                u_axi.write(ADDR_COEF + 12'(4 * 40), NEW_WORD, 4'hF, 0, 0, response);
                check("R7", $sformatf("coefficient write waiting for the burst when the core reset came: response %0d, SLVERR expected",
                                      response),
                      response === SLVERR);
            end
            begin
                wait_cycle(frame * FRAME_CYCLES + 100);
                assert_core_reset();
            end
        join

        // In reset: status, counters, refused window accesses
        read_status(status);
        check("S1", $sformatf("in core reset STATUS 0x%03h: CORE_IN_RESET 1, ACTIVE_PAGE 0, COEF_VALID 0", status[11:0]),
              status[STATUS_CORE_IN_RESET] === 1'b1 && status[STATUS_ACTIVE_PAGE] === 1'b0 && status[STATUS_COEF_VALID] === 1'b0);
        read_register(ADDR_UNDERRUN, value);
        check("R6", $sformatf("UNDERRUN reads %0d in core reset", value), value === 32'h0);
        read_register(ADDR_CTRL, value);
        check("S1", $sformatf("CTRL keeps OUT_EN through a core reset (0x%08h)", value), value === 32'h1);
        u_axi.write(ADDR_DEAD_A + 12'(4 * 78), 32'h0123_4567, 4'hF, 0, 0, response);
        check("R7", $sformatf("window write during the core reset: response %0d, SLVERR expected", response), response === SLVERR);
        u_axi.read(ADDR_COEF + 12'(4 * 128), value, response);
        check("R7", $sformatf("window read during the core reset: response %0d, SLVERR expected", response), response === SLVERR);
        repeat (20) begin
            core_cycle();
        end
        release_core_reset();

        // Words offered from the first cycle after the reset; ready rises when
        // the history clear ends. Tags 1 to 3 out of order are discarded, so the
        // case still sees an empty stream before its first frame.
        for (int c = 1; c <= 3; c++) begin
            u_audio.send(3'(c), 24'h7FFFFF, origin_cycle);
        end

        // Window write in the first configuration cycle after the reset ends
        wait_cfg_cycle(0);
        u_axi.write(ADDR_DEAD_A + 12'(4 * 77), table_a[77], 4'hF, 0, 0, response);
        check("R7", $sformatf("window write in the first configuration cycle after the core reset: response %0d", response),
              response === OKAY);
        u_axi.read_expect(ADDR_DEAD_A + 12'(4 * 78), table_a[78], '1, OKAY);
        u_axi.read_expect(ADDR_COEF + 12'(4 * 40), OLD_WORD, '1, OKAY);

        // Outputs stay safe without a completed swap, though OUT_EN is 1
        wait_cycle(2 * FRAME_CYCLES + 500);
        read_status(status);
        check("S1", $sformatf("two frames after the core reset STATUS 0x%03h: ACTIVE_PAGE 0, COEF_VALID 0", status[11:0]),
              status[STATUS_ACTIVE_PAGE] === 1'b0 && status[STATUS_COEF_VALID] === 1'b0 && status[STATUS_CORE_IN_RESET] === 1'b0);
        check("S1", $sformatf("outputs safe after the core reset until a swap: %0d output cycles checked, %0d errors",
                              u_pwm.safe_checks / OUTPUTS, u_pwm.errors),
              u_pwm.errors == 0);

        // The page that survived the reset is selected again without a reload
        for (int j = 0; j < COEF_WORDS; j++) begin
            u_axi.read_expect(ADDR_COEF + 12'(4 * (128 + j)), case_coefficients[j], 32'h0003_FFFF, OKAY);
        end
        swap_page(case_page, OKAY);
        finish_swap(case_page);

        // The case from the reset on: every state the reset clears is checked bit for bit
        u_pwm.activity_limit  = 0;
        halves                = CORE_RESET_COMPARE_FRAMES * SUBFRAMES;
        last_cycle            = SUBFRAME_CYCLES * (case_first_subframe + halves) + 4 * (CHANNELS - 1) + OUTPUT_LATENCY + 1;
        schedule_case_audio();
        u_pwm.case_first_half = case_first_subframe;
        u_pwm.case_halves     = halves;
        u_pwm.exact_enabled   = 1;
        wait_cycle(last_cycle);
        u_pwm.exact_enabled   = 0;
        check("R5 S1", $sformatf("bit-exact after the core reset: %0d of %0d half-carriers equal the model", total_matched(), 8 * halves),
              total_matched() == 8 * halves);
        check("R5", $sformatf("history clear after the core reset: ready rose at frame cycle %0d", u_audio.clear_done_cycle - origin_cycle + 1),
              u_audio.clear_done_cycle - origin_cycle + 1 == CLEAR_READY_CYCLE);
        check_counters("R6");
        report_pulses();
    endtask

    // ------------------------------------------------------------------------
    // cfg_reset
    // ------------------------------------------------------------------------

    task automatic test_cfg_reset();
        logic [31:0] status;
        logic [31:0] value;
        logic [1:0]  response;
        longint      frame;
        localparam logic [31:0] OLD_WORD = 32'h0000_7777;
        localparam logic [31:0] NEW_WORD = 32'h0002_1111;

        watchdog_us = 400.0;
        power_up();
        u_pwm.exit_check = 1;
        load_default_coefficients();
        make_tables(0);
        configure(1);
        u_axi.write_expect(ADDR_COEF + 12'(4 * 41), OLD_WORD, 4'hF, OKAY);
        u_pwm.activity_limit = 80;
        push_sines(next_frame(), 12);

        // Window write waiting for the burst when the configuration reset arrives;
        // frame cycle 100 keeps the OUT_EN change clear of every channel's sampling cycle
        frame = frame_cycle_now() / FRAME_CYCLES + 1;
        wait_cfg_cycle(frame * FRAME_CYCLES + 20);
        fork
            u_axi.write(ADDR_COEF + 12'(4 * 41), NEW_WORD, 4'hF, 0, 0, response);
            begin
                wait_cycle(frame * FRAME_CYCLES + 100);
                assert_cfg_reset();
            end
        join
        check("R7", "write in flight dropped without a response by the configuration reset", u_axi.dropped);
        repeat (8) begin
            cfg_cycle();
        end
        release_cfg_reset();
        u_axi.resume_transfers();
        u_axi.dropped = 0;

        // First cycle after the reset ends (the second edge that samples the
        // port high): ready is high and a window write is served once the core
        // has finished the withdrawn one
        cfg_cycle();
        cfg_cycle();
        u_axi.write(ADDR_DEAD_B + 12'(4 * 90), 32'h0005_FFFB, 4'hF, 0, 0, response);
        check("R7", $sformatf("window write in the first cycle after the configuration reset: response %0d, after frame cycle %0d",
                              response, (u_axi.response_cycle - origin_cycle) % FRAME_CYCLES),
              response === OKAY);
        table_b[90] = 32'h0005_FFFB;
        u_axi.read_expect(ADDR_DEAD_B + 12'(4 * 90), 32'h0005_FFFB, '1, OKAY);
        u_axi.read_expect(ADDR_COEF + 12'(4 * 41), NEW_WORD, '1, OKAY);
        read_register(ADDR_CTRL, value);
        check("R7", $sformatf("CTRL 0x%08h after the configuration reset", value), value === 32'h0);
        read_status(status);
        check("R7", $sformatf("core unaffected by the configuration reset: STATUS 0x%03h", status[11:0]),
              status[3:0] === 4'b0110);

        // Outputs safe from the next carrier, then back on
        wait_cycle(frame_cycle_now() + 3 * CARRIER_CYCLES);
        write_ctrl(32'h1, 4'hF);

        // A swap request withdrawn by a configuration reset before the frame boundary
        frame = frame_cycle_now() / FRAME_CYCLES + 1;
        wait_cfg_cycle(frame * FRAME_CYCLES + 1000);
        u_axi.write_expect(ADDR_SWAP, 32'h0, 4'h1, OKAY);
        wait_cycle(frame * FRAME_CYCLES + 1510);
        assert_cfg_reset();
        repeat (4) begin
            cfg_cycle();
        end
        release_cfg_reset();
        u_axi.resume_transfers();
        cfg_cycle();
        cfg_cycle();
        read_status(status);
        check("R2", $sformatf("STATUS read in the first cycle after the configuration reset: 0x%03h, swap withdrawn", status[11:0]),
              status[STATUS_SWAP_PENDING] === 1'b0 && status[STATUS_ACTIVE_PAGE] === 1'b1);
        wait_cfg_cycle((frame + 1) * FRAME_CYCLES + 200);
        read_status(status);
        check("R2", $sformatf("after the frame boundary STATUS 0x%03h: page 1 still active", status[11:0]),
              status[STATUS_ACTIVE_PAGE] === 1'b1 && status[STATUS_COEF_VALID] === 1'b1);
        read_register(ADDR_SWAP, value);
        check("R2", $sformatf("SWAP reads 0x%08h after the configuration reset", value), value === 32'h0);
        write_ctrl(32'h1, 4'hF);
        wait_cycle(frame_cycle_now() + FRAME_CYCLES);
        check_counters("R6");
        report_pulses();
    endtask

    // ------------------------------------------------------------------------
    // rail_reset: bit-exact across a rail reset in mid-traffic
    // ------------------------------------------------------------------------

    // The rail reset falls where the case's audio has passed the half-band
    // (31.5 frames late), so that a change of gain would show in the positions
    localparam int RAIL_RESET_FRAME = 58;

    task automatic test_rail_reset();
        longint      last_cycle;
        longint      released;
        longint      fresh;
        int          expected_rails [RAILS];
        logic [31:0] status;
        logic [1:0]  response;
        int unsigned halves;
        if (!load_case(case_name)) begin
            checks_missed++;
            return;
        end

        // Compare until two frames after the rails are fresh again
        halves      = (RAIL_RESET_FRAME + 20) * SUBFRAMES - case_first_subframe;
        if (halves > case_subframes) begin
            halves = case_subframes;
        end
        last_cycle  = SUBFRAME_CYCLES * (case_first_subframe + halves) + 4 * (CHANNELS - 1) + OUTPUT_LATENCY + 1;
        watchdog_us = (real'(last_cycle) * core_period_ns) / 1000.0 + 200.0;
        for (int r = 0; r < RAILS; r++) begin
            u_rail.set_density(r, case_meta[4 + r], 32);
            expected_rails[r] = 1024 * int'(case_meta[4 + r]);
        end

        power_up();
        u_pwm.exit_check = 1;
        configure(case_page);
        schedule_case_audio();
        u_pwm.case_first_half = case_first_subframe;
        u_pwm.case_halves     = halves;
        u_pwm.exact_enabled   = 1;

        // Rail reset while a coefficient write waits for the burst; the write is served
        wait_cfg_cycle(RAIL_RESET_FRAME * FRAME_CYCLES + 20);
        fork
            begin
                u_axi.write(ADDR_COEF + 12'(4 * 42), 32'h0001_1111, 4'hF, 0, 0, response);
                check("R8", $sformatf("coefficient write waiting across the rail reset: response %0d", response), response === OKAY);
            end
            begin
                wait_cycle(RAIL_RESET_FRAME * FRAME_CYCLES + 100);
                assert_rail_reset();
                repeat (3) begin
                    @(posedge clk_rail);
                end
                release_rail_reset();
                released = frame_cycle_now();
            end
        join

        // An access right after the rail reset ends
        @(posedge clk_rail);
        @(posedge clk_rail);
        cfg_cycle();
        read_status(status);
        check("R8", $sformatf("STATUS read right after the rail reset ends: 0x%03h, OKAY", status[11:0]), 1);

        // Stale within a word period, values held
        wait_cycle(released + 1500);
        read_status(status);
        check("R8", $sformatf("all rails stale after the rail reset (STATUS 0x%03h)", status[11:0]),
              status[STATUS_RAIL_STALE +: 4] == 4'hF);
        check_rails("R8", expected_rails, 0);

        // Rail 0 fresh with the 67th or 68th word: 351 to 360 us; the other rails follow
        wait_cycle(released + 66 * 704);
        do begin
            read_status(status);
        end while (status[STATUS_RAIL_STALE] && frame_cycle_now() < released + 70 * 704);
        fresh = u_axi.complete_cycle - origin_cycle - released;
        check("R8", $sformatf("rail 0 fresh %0.1f us after the rail reset, 351 to 360 us expected",
                              real'(fresh) * core_period_ns / 1000.0),
              !status[STATUS_RAIL_STALE] && real'(fresh) * core_period_ns >= 350000.0
              && real'(fresh) * core_period_ns <= 361000.0);
        do begin
            read_status(status);
        end while (status[STATUS_RAIL_STALE +: 4] != 4'h0 && frame_cycle_now() < released + 72 * 704);
        check("R8", $sformatf("every rail fresh again (STATUS 0x%03h)", status[11:0]), status[STATUS_RAIL_STALE +: 4] == 4'h0);
        check_rails("R8", expected_rails, 0);

        wait_cycle(last_cycle);
        u_pwm.exact_enabled = 0;
        check("R8", $sformatf("bit-exact across the rail reset: %0d of %0d half-carriers equal the model", total_matched(), 8 * halves),
              total_matched() == 8 * halves);
        report_pulses();
    endtask

    // ------------------------------------------------------------------------
    // axi_order: AXI orders, colliding requests and page rules
    // ------------------------------------------------------------------------

    // Core cycles from the completing handshake to the response, for the last access
    function automatic longint access_latency();
        return u_axi.response_cycle - u_axi.complete_cycle;
    endfunction

    task automatic test_axi_order();
        logic [31:0] value;
        logic [31:0] status;
        logic [1:0]  response;
        logic [1:0]  read_response;
        longint      write_done;
        longint      read_done;

        watchdog_us = 500.0;
        power_up();
        u_pwm.exit_check = 1;
        load_default_coefficients();
        make_tables(0);
        configure(1);
        u_pwm.activity_limit = 80;

        // Page 0 holds the default set too, so either page keeps the outputs defined
        load_coefficients(0);

        // Audio three frames ahead: the FIFO fills and ready falls until the next hand-over
        for (int f = 0; f < 3; f++) begin
            for (int c = 0; c < CHANNELS; c++) begin
                u_audio.send(3'(c), sine_sample(c, f), 0);
            end
        end

        // Register map
        u_axi.read_expect(ADDR_UNMAPPED, 32'h0, '1, SLVERR);
        u_axi.read_expect(12'h3FC, 32'h0, '1, SLVERR);
        u_axi.write_expect(ADDR_UNMAPPED, 32'hFFFF_FFFF, 4'hF, SLVERR);
        u_axi.write_expect(ADDR_ID, 32'h0, 4'hF, SLVERR);
        u_axi.write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR);
        u_axi.write_expect(ADDR_RAIL0, 32'h0, 4'hF, SLVERR);
        u_axi.read_expect(ADDR_ID + 12'h2, ID_VALUE, '1, OKAY);
        write_ctrl(32'h0, 4'hE);
        u_axi.read_expect(ADDR_CTRL, 32'h1, '1, OKAY);
        check("R2", "register map: unmapped and read-only accesses refused, CTRL unchanged without strobe 0",
              u_axi.errors == 0);

        // AW before W, W before AW, both together
        u_axi.write(ADDR_DEAD_A + 12'(4 * 5), 32'h0001_0002, 4'hF, u_axi.ADDRESS_FIRST, 3, response);
        check("R7", $sformatf("AW three cycles before W: response %0d", response), response === OKAY);
        u_axi.write(ADDR_DEAD_B + 12'(4 * 6), 32'hFFFE_0003, 4'hF, u_axi.DATA_FIRST, 3, response);
        check("R7", $sformatf("W three cycles before AW: response %0d", response), response === OKAY);
        u_axi.write(ADDR_DEAD_A + 12'(4 * 7), 32'h0004_FFFC, 4'hF, u_axi.ADDRESS_WITH_DATA, 0, response);
        check("R7", $sformatf("AW and W together: response %0d", response), response === OKAY);
        u_axi.read_expect(ADDR_DEAD_A + 12'(4 * 5), 32'h0001_0002, '1, OKAY);
        u_axi.read_expect(ADDR_DEAD_B + 12'(4 * 6), 32'hFFFE_0003, '1, OKAY);
        u_axi.read_expect(ADDR_DEAD_A + 12'(4 * 7), 32'h0004_FFFC, '1, OKAY);

        // Byte strobes mask the SRAM word
        u_axi.write_expect(ADDR_DEAD_B + 12'(4 * 8), 32'h0011_0033, 4'hF, OKAY);
        u_axi.write_expect(ADDR_DEAD_B + 12'(4 * 8), 32'hFFEE_FFDD, 4'b0101, OKAY);
        u_axi.read_expect(ADDR_DEAD_B + 12'(4 * 8), 32'h00EE_00DD, '1, OKAY);
        u_axi.write_expect(ADDR_COEF + 12'(4 * 60), 32'h0002_A5A5, 4'hF, OKAY);
        u_axi.write_expect(ADDR_COEF + 12'(4 * 60), 32'h0001_5A00, 4'b0010, OKAY);
        u_axi.read_expect(ADDR_COEF + 12'(4 * 60), 32'h0002_5AA5, 32'h0003_FFFF, OKAY);

        // A read and a write of one address in one cycle: the write goes first
        fork
            u_axi.write(ADDR_DEAD_A + 12'(4 * 9), 32'h0007_0008, 4'hF, 0, 0, response);
            u_axi.read(ADDR_DEAD_A + 12'(4 * 9), value, read_response);
        join
        check("R7", $sformatf("window write and read of one word in one cycle: read 0x%08h, the written word", value),
              value === 32'h0007_0008 && response === OKAY && read_response === OKAY);
        fork
            write_ctrl(32'h0, 4'hF);
            u_axi.read(ADDR_CTRL, value, read_response);
        join
        check("R7", $sformatf("CTRL write and read in one cycle: read 0x%08h, the written value", value), value === 32'h0);
        wait_cycle(frame_cycle_now() + 3 * CARRIER_CYCLES);
        write_ctrl(32'h1, 4'hF);

        // A read that meets a window write waiting for the burst follows it
        wait_cfg_frame_cycle(20, 24);
        fork
            begin
                u_axi.write(ADDR_COEF + 12'(4 * 50), 32'h0000_1234, 4'hF, 0, 0, response);
                write_done = bench_cycle;
            end
            begin
                cfg_cycle();
                u_axi.read(ADDR_STATUS, value, read_response);
                read_done = bench_cycle;
            end
        join
        check("R5", $sformatf("coefficient write during the burst answered at frame cycle %0d, after the last coefficient read at %0d",
                              (write_done - origin_cycle) % FRAME_CYCLES, BURST_LAST_READ),
              response === OKAY && (write_done - origin_cycle) % FRAME_CYCLES > BURST_LAST_READ
              && (write_done - origin_cycle) % FRAME_CYCLES < BURST_LAST_READ + 40);
        check("R7", "register read behind a waiting window write answered after it", read_done > write_done);
        u_axi.read_expect(ADDR_COEF + 12'(4 * 50), 32'h0000_1234, 32'h0003_FFFF, OKAY);

        // Coefficient window idle, and both dead-time windows at every slot phase
        wait_cfg_frame_cycle(1000, 1100);
        u_axi.write_expect(ADDR_COEF + 12'(4 * 51), 32'h0003_0001, 4'hF, OKAY);
        check("R5", $sformatf("coefficient write with the half-band idle answered in %0d core cycles", access_latency()),
              access_latency() <= 30);
        for (int k = 0; k < 8; k++) begin
            u_axi.write_expect(ADDR_DEAD_A + 12'(4 * (100 + k)), 32'(k * 65537), 4'hF, OKAY);
            check("R5", $sformatf("dead-time A write answered in %0d core cycles", access_latency()), access_latency() <= 30);
            u_axi.read_expect(ADDR_DEAD_B + 12'(4 * (100 + k)), table_b[100 + k], '1, OKAY);
            check("R5", $sformatf("dead-time B read answered in %0d core cycles", access_latency()), access_latency() <= 30);
            table_a[100 + k] = 32'(k * 65537);
            core_cycle();
        end

        // Responses held while bready and rready stay low
        u_axi.response_stall = 3;
        u_axi.write_expect(ADDR_DEAD_A + 12'(4 * 11), 32'h0009_000A, 4'hF, OKAY);
        u_axi.read_expect(ADDR_DEAD_A + 12'(4 * 11), 32'h0009_000A, '1, OKAY);
        u_axi.read_expect(ADDR_ID, ID_VALUE, '1, OKAY);
        u_axi.response_stall = 0;

        // A second write before the first B is taken waits for the cycle after that B
        // (the rules model checks the ready outputs); a read meanwhile is served
        begin
            bit late [6];
            fork
                u_axi.send_address(ADDR_DEAD_B + 12'(4 * 12), late[0]);
                u_axi.send_data(32'h000B_000C, 4'hF, late[1]);
            join
            fork
                u_axi.send_address(ADDR_DEAD_B + 12'(4 * 13), late[2]);
                u_axi.send_data(32'h000D_000E, 4'hF, late[3]);
                begin
                    u_axi.read(ADDR_DEAD_B + 12'(4 * 12), value, read_response);
                    repeat (6) begin
                        cfg_cycle();
                    end
                    u_axi.take_response(response, late[4]);
                end
            join
            check("R7", $sformatf("read while a write response waits: 0x%08h", value),
                  value === 32'h000B_000C && response === OKAY);
            u_axi.take_response(response, late[5]);
            check("R7", $sformatf("second write accepted after the first B: response %0d", response),
                  response === OKAY && !(late[0] || late[1] || late[2] || late[3] || late[4] || late[5]));
            u_axi.read_expect(ADDR_DEAD_B + 12'(4 * 13), 32'h000D_000E, '1, OKAY);
            table_b[12] = 32'h000B_000C;
            table_b[13] = 32'h000D_000E;
        end

        // Page rules: the active page refuses writes, both pages read
        u_axi.write_expect(ADDR_COEF + 12'(4 * (128 + 3)), 32'h0001_FFFF, 4'hF, SLVERR);
        u_axi.read_expect(ADDR_COEF + 12'(4 * (128 + 3)), case_coefficients[3], 32'h0003_FFFF, OKAY);
        u_axi.read_expect(ADDR_COEF + 12'(4 * 3), case_coefficients[3], 32'h0003_FFFF, OKAY);
        check("R2", "write to the active page refused, both pages read", u_axi.errors == 0);

        // Swap to page 0; a write in the cycle after the request, and a second request 1 us later, are refused
        swap_page(0, OKAY);
        u_axi.write_expect(ADDR_COEF + 12'(4 * 4), 32'h0000_0001, 4'hF, SLVERR);
        read_status(status);
        check("R2", $sformatf("coefficient write in the cycle after the swap request refused; SWAP_PENDING %0d",
                              status[STATUS_SWAP_PENDING]), status[STATUS_SWAP_PENDING] === 1'b1);
        wait_cycle(frame_cycle_now() + 135);
        u_axi.write_expect(ADDR_SWAP, 32'h1, 4'h1, SLVERR);
        finish_swap(0);
        u_axi.read_expect(ADDR_COEF + 12'(4 * 4), case_coefficients[4], 32'h0003_FFFF, OKAY);
        check("R2", "second swap request 1 us later refused with no effect", u_axi.errors == 0);

        // A swap to the active page keeps it; then back to page 1, after a write to page 1 that goes first
        swap_page(0, OKAY);
        finish_swap(0);
        u_axi.write_expect(ADDR_COEF + 12'(4 * (128 + 60)), 32'h0000_0BAD, 4'hF, OKAY);
        swap_page(1, OKAY);
        finish_swap(1);
        u_axi.read_expect(ADDR_COEF + 12'(4 * (128 + 60)), 32'h0000_0BAD, 32'h0003_FFFF, OKAY);

        check("R6", $sformatf("audio three frames ahead: %0d words accepted, none lost, %0d frames handed over",
                              u_audio.accepted_words, u_audio.frames_handed),
              u_audio.accepted_words == 24 && u_audio.frames_handed == 3);
        check_counters("R6");
        check("R7", $sformatf("window responses %0d, longest %0d configuration cycles; register responses %0d",
                              u_axi_check.window_responses, u_axi_check.longest_window, u_axi_check.register_responses),
              u_axi_check.errors == 0);
        report_pulses();
    endtask

    // ------------------------------------------------------------------------
    // underrun: stream faults, a stop on +FS and the return to 50% duty
    // ------------------------------------------------------------------------

    // Frames of the stop test: random samples, then +FS until the stream stops
    localparam int UNDERRUN_RANDOM_FRAMES = 6;
    localparam int UNDERRUN_LAST_FRAME    = 10;

    task automatic test_underrun();
        logic [23:0] value;
        int unsigned seed;
        real         duty;
        real         worst;

        watchdog_us = 500.0;
        power_up();
        u_pwm.exit_check = 1;
        load_short_coefficients();
        zero_tables();

        // Channels c and c + 4 get the same samples and must stay equal
        for (int c = 0; c < 4; c++) begin
            u_pwm.pair_reference[c] = c + 4;
        end
        u_pwm.pair_must_match = 1;
        u_pwm.pair_from_cycle = origin_cycle + 6 * FRAME_CYCLES;
        u_pwm.activity_limit  = 80;

        seed = 32'd12345;
        for (int f = 1; f <= UNDERRUN_LAST_FRAME; f++) begin
            longint during;
            seed  = seed * 32'd1664525 + 32'd1013904223;
            value = (f <= UNDERRUN_RANDOM_FRAMES) ? {seed[31], seed[31], seed[30:9]} : 24'h7FFFFF;
            during = origin_cycle + (f - 1) * FRAME_CYCLES + PUSH_START_CYCLE;

            // Frame 3: a partial frame first; frame 5: a broken tag order first
            if (f == 3) begin
                for (int c = 0; c < 4; c++) begin
                    u_audio.send(3'(c), 24'h123456, during);
                end
            end
            if (f == 5) begin
                u_audio.send(3'd0, 24'h111111, during);
                u_audio.send(3'd1, 24'h222222, during);
                u_audio.send(3'd5, 24'h333333, during);
            end

            // Frame 7 straddles a hand-over: channels 4 to 7 one frame late
            for (int c = 0; c < CHANNELS; c++) begin
                if (f == 7 && c >= 4) begin
                    u_audio.send(3'(c), value, during + FRAME_CYCLES);
                end else begin
                    u_audio.send(3'(c), value, during);
                end
            end
        end
        configure(1);

        // +FS at the outputs; with every odd half-band output 0 the legs average 62.5% and 37.5%
        wait_cycle(9 * FRAME_CYCLES);
        u_pwm.start_duty();
        wait_cycle(11 * FRAME_CYCLES);
        u_pwm.stop_duty();
        for (int c = 0; c < CHANNELS; c++) begin
            check("R6", $sformatf("channel %0d at +FS: leg A %0.4f, leg B %0.4f", c, u_pwm.duty(2 * c), u_pwm.duty(2 * c + 1)),
                  u_pwm.duty(2 * c) > 0.6 && u_pwm.duty(2 * c + 1) < 0.4);
        end

        // The stream stopped on +FS: after one repeated frame the block feeds zero
        wait_cycle(15 * FRAME_CYCLES);
        u_pwm.start_duty();
        wait_cycle(17 * FRAME_CYCLES);
        u_pwm.stop_duty();
        worst = 0.0;
        for (int i = 0; i < OUTPUTS; i++) begin
            duty = u_pwm.duty(i) - 0.5;
            duty = (duty < 0.0) ? -duty : duty;
            if (duty > worst) begin
                worst = duty;
            end
        end
        check("R6", $sformatf("stream stopped on +FS: every leg back to 50%% duty within %0.5f (limit 0.005)", worst),
              worst < 0.005);
        check("S4", $sformatf("partial frame, broken tag order and a frame across a hand-over: channels 0-3 equal channels 4-7 in %0d cycles",
                              u_pwm.pair_checks / 4),
              u_pwm.pair_checks > 0 && u_pwm.errors == 0);
        check("S4", $sformatf("words discarded by the tag rules: %0d, expected 7", u_audio.discard_count), u_audio.discard_count == 7);
        check("S4", $sformatf("hand-overs %0d and underruns %0d by the input reference", u_audio.frames_handed, u_audio.underrun_frames),
              u_audio.frames_handed == UNDERRUN_LAST_FRAME);
        check_counters("R6 S4");
        report_pulses();
    endtask

    initial begin
        #2;
        $display("NOTE test %s, clk_core %0.4f ns, clk_cfg %0.4f ns, clk_rail %0.4f ns",
                 test_name, core_period_ns, 2.0 * core_period_ns, rail_period_ns);
        case (test_name)
            "workload":   test_workload();
            "rail_step":  test_rail_step(step_group, 0);
            "core_reset": test_core_reset();
            "cfg_reset":  test_cfg_reset();
            "rail_reset": test_rail_reset();
            "axi_order":  test_axi_order();
            "underrun":   test_underrun();
            "rail_low":   test_rail_step(1, 1);
            default: begin
                $display("ERROR unknown test %s", test_name);
                checks_missed++;
            end
        endcase
        finish_run();
    end

endmodule
