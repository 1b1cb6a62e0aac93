// =============================================================================
// swap_reset_tb.sv -- coefficient page swap across a core reset
// =============================================================================

module swap_reset_tb;

    import jp_tb_pkg::*;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD = 7.3982;
    localparam real RAIL_PERIOD = 162.7604;

    // Rail clock offset from the core clock, any value off the core edges
    localparam real RAIL_OFFSET = 3.17;

    // Inputs change this long after a rising edge
    localparam real DRIVE_DELAY = 1.0;

    localparam int FRAME_CYCLES = 2816;

    // Power-up reset and the reset that sets up each case, in core edges;
    // an even count keeps the release on the clk_cfg edge it started from
    localparam int POWER_UP_EDGES = 16;
    localparam int SETUP_RESET_EDGES = 4;

    // Core reset of a case: rst_core_n falls two edges before core_rst_n,
    // and six edges sampling it low give six core cycles of reset
    localparam int SYNC_EDGES = 2;
    localparam int CASE_RESET_CYCLES = 6;

    // Frames after the setup reset: the SWAP write in frame 2, the case
    // reset in frame 3; audio frames reach the outputs from frame 1
    localparam int WRITE_FRAME = 2;
    localparam int TAKE_FRAME = WRITE_FRAME + 1;

    // Window of the SWAP write in its frame
    localparam int WRITE_FIRST_CYCLE = 1500;
    localparam int WRITE_LAST_CYCLE = 2500;

    // STATUS read after the case reset
    localparam int STATUS_CYCLE = 100;

    // Frames after the case reset whose outputs are watched
    localparam int WATCH_FRAMES = 2;

    // Reset starts of each phase, frame_cyc -2 to 7 around the swap point
    localparam int FIRST_K = -2;
    localparam int LAST_K = 7;

    // Last reset start whose swap is taken again, phases A and B
    localparam int LAST_RETAKEN_A = 3;
    localparam int LAST_RETAKEN_B = 4;

    // Swap timeline of the setup swap, recorded over frame_cyc 0 to 7 of
    // frame 1: swap_done high, request low, swap_done low, SWAP_PENDING low
    localparam int TIMELINE_FRAME = 1;
    localparam int TIMELINE_CYCLES = 8;
    localparam int TIMELINE_EVENTS = 4;

    // STATUS polls while a swap settles, about two frames
    localparam int MAX_POLLS = 600;

    localparam int CHANNELS = 8;
    localparam int OUTPUTS = 16;
    localparam int COEF_WORDS = 33;
    localparam int PAGE_WORDS = 128;
    localparam int TABLE_WORDS = 256;

    localparam logic [3:0] STATUS_IDLE = 4'b0000;
    localparam logic [3:0] STATUS_PAGE_1 = 4'b0110;
    localparam logic [3:0] STATUS_PAGE_1_PENDING = 4'b0111;
    localparam logic [3:0] STATUS_PAGE_0 = 4'b0100;

    // Write order of the master: address and data in the same cycle
    localparam int ADDRESS_WITH_DATA = 0;

    // ------------------------------------------------------------------------
    // Block under test
    // ------------------------------------------------------------------------

    logic        clk_core;
    logic        clk_cfg;
    logic        clk_rail;
    logic        rst_core_n;
    logic        rst_cfg_n;
    logic        rst_rail_n;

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
    logic        scan_en;
    logic        scan_mode;
    logic [7:0]  scan_in;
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
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // clk_cfg rises with every second clk_core rise
    initial begin
        clk_core = 1'b0;
        clk_cfg  = 1'b0;
        forever begin
            #(CORE_PERIOD / 2.0);
            clk_core = 1'b1;
            clk_cfg  = ~clk_cfg;
            #(CORE_PERIOD / 2.0);
            clk_core = 1'b0;
        end
    end

    // Rail domain held in reset: every rail reads nominal
    initial begin
        clk_rail   = 1'b0;
        rail_bits  = 4'b0000;
        rst_rail_n = 1'b0;
        #(RAIL_OFFSET);
        forever begin
            clk_rail = 1'b1;
            #(RAIL_PERIOD / 2.0);
            clk_rail = 1'b0;
            #(RAIL_PERIOD / 2.0);
        end
    end

    // ------------------------------------------------------------------------
    // Audio source
    // ------------------------------------------------------------------------

    // Zero samples, channels 0 to 7 in order, valid outside a core reset;
    // the tags restart at channel 0 after a core reset
    logic [2:0] audio_chan;

    initial begin
        audio_chan    = 3'd0;
        s_audio_valid = 1'b0;
        s_audio_chan  = 3'd0;
        s_audio_data  = 24'd0;
        forever begin
            @(posedge clk_core);
            if (rst_core_n !== 1'b1) begin
                audio_chan = 3'd0;
            end else if (s_audio_valid && s_audio_ready === 1'b1) begin
                audio_chan = audio_chan + 3'd1;
            end
            #(DRIVE_DELAY);
            s_audio_valid = (rst_core_n === 1'b1);
            s_audio_chan  = audio_chan;
        end
    end

    // ------------------------------------------------------------------------
    // Frame and reset monitor
    // ------------------------------------------------------------------------

    // Values of the core cycle in progress, sampled in its middle
    int          cycle_now;
    int          frame_now;
    logic [15:0] level_last;

    // Set by a case from the fall of rst_core_n on
    bit          case_reset_on;

    // First cycle of the case reset and its length
    int          reset_first_cycle;
    int          reset_first_frame;
    int          reset_cycles;

    // Outputs in the frame before the swap point and in frames 0 and 1
    int          changes_before;
    int          leg_changes [WATCH_FRAMES][OUTPUTS];
    int          active_cycles [WATCH_FRAMES];
    int          first_active_frame;
    int          first_active_cycle;

    // Swap handshake in the core cycles of the timeline frame
    logic [TIMELINE_CYCLES-1:0] done_seen;
    logic [TIMELINE_CYCLES-1:0] request_seen;
    logic [TIMELINE_CYCLES-1:0] pending_seen;

    task automatic clear_case_record();
        case_reset_on      = 1'b0;
        reset_first_cycle  = -1;
        reset_first_frame  = -1;
        reset_cycles       = 0;
        changes_before     = 0;
        first_active_frame = -1;
        first_active_cycle = -1;
        done_seen          = '0;
        request_seen       = '0;
        pending_seen       = '0;
        for (int f = 0; f < WATCH_FRAMES; f++) begin
            active_cycles[f] = 0;
            for (int i = 0; i < OUTPUTS; i++) begin
                leg_changes[f][i] = 0;
            end
        end
    endtask

    initial begin
        cycle_now  = 0;
        frame_now  = -1;
        level_last = '0;
        clear_case_record();
    end

    // Frame count since the last core reset, -1 in reset
    always @(negedge clk_core) begin
        cycle_now = int'(dut.frame_cyc);
        if (dut.core_rst_n !== 1'b1) begin
            // A reset cycle at frame_cyc 0 is the first cycle of a frame
            if (case_reset_on && (reset_cycles == 0)) begin
                reset_first_cycle = cycle_now;
                reset_first_frame = (cycle_now == 0) ? frame_now + 1 : frame_now;
            end
            if (case_reset_on) begin
                reset_cycles++;
            end
            frame_now = -1;
        end else if (cycle_now == 0) begin
            frame_now++;
        end

        // Swap timeline record, from signals inside the block
        if (!case_reset_on && (frame_now == TIMELINE_FRAME) && (cycle_now < TIMELINE_CYCLES)) begin
            done_seen[cycle_now]    = dut.swap_done;
            request_seen[cycle_now] = dut.swap_req;
            pending_seen[cycle_now] = dut.u_cfg_regs.swap_pending;
        end

        // Output record
        if (!case_reset_on && (frame_now == WRITE_FRAME)) begin
            for (int i = 0; i < OUTPUTS; i++) begin
                if (pwm_level[i] != level_last[i]) begin
                    changes_before++;
                end
            end
        end
        if (case_reset_on && (frame_now >= 0) && (frame_now < WATCH_FRAMES)) begin
            for (int i = 0; i < OUTPUTS; i++) begin
                if (pwm_level[i] != level_last[i]) begin
                    leg_changes[frame_now][i]++;
                end
            end
            if ((pwm_level != '0) || (pwm_fine != '0)) begin
                active_cycles[frame_now]++;
                if (first_active_frame < 0) begin
                    first_active_frame = frame_now;
                    first_active_cycle = cycle_now;
                end
            end
        end
        level_last = pwm_level;
    end

    // Phase: frame_cyc of the core cycle that each clk_cfg edge ends
    logic [11:0] cfg_edge_cycle;
    logic        cfg_edge_seen;

    initial begin
        cfg_edge_seen = 1'b0;
    end

    always @(posedge clk_cfg) begin
        if (dut.core_rst_n === 1'b1) begin
            cfg_edge_cycle <= dut.frame_cyc;
            cfg_edge_seen  <= 1'b1;
        end else begin
            cfg_edge_seen <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // AXI master
    // ------------------------------------------------------------------------

    // Cycle stamps of the master are not used here
    localparam longint NO_CYCLE = 0;

    jp_tb_axi_master u_axi (
        .clk         (clk_cfg),
        .bench_cycle (NO_CYCLE),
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

    // Unexpected responses and handshake time-outs
    int axi_unexpected;

    initial begin
        axi_unexpected = 0;
    end

    function automatic void axi_error(input string text);
        axi_unexpected++;
        $display("swap_reset: unexpected AXI answer at frame %0d, frame_cyc %0d: %s", frame_now, cycle_now, text);
    endfunction

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
        logic [1:0]  response;
        int unsigned timeouts;
        timeouts = u_axi.errors;
        u_axi.write(address, data, 4'hF, ADDRESS_WITH_DATA, 0, response);
        if (u_axi.errors != timeouts) begin
            axi_error($sformatf("write to 0x%03h timed out", address));
        end else if (response !== expected) begin
            axi_error($sformatf("write 0x%08h to 0x%03h: response %0d, expected %0d", data, address, response, expected));
        end
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        logic [1:0]  response;
        int unsigned timeouts;
        timeouts = u_axi.errors;
        u_axi.read(address, data, response);
        if (u_axi.errors != timeouts) begin
            axi_error($sformatf("read of 0x%03h timed out", address));
        end else if (response !== OKAY) begin
            axi_error($sformatf("read of 0x%03h: response %0d, expected %0d", address, response, OKAY));
        end
    endtask

    task automatic expect_status(input string when, input logic [3:0] expected);
        logic [31:0] status;
        axi_read(ADDR_STATUS, status);
        if (status[3:0] !== expected) begin
            axi_error($sformatf("STATUS %s: bits 3:0 0x%01h, expected 0x%01h", when, status[3:0], expected));
        end
    endtask

    // Polls STATUS until SWAP_PENDING reads 0
    task automatic wait_swap_taken(input string when, input logic [3:0] expected);
        logic [31:0] status;
        int          polls;
        polls  = 0;
        status = 32'd1;
        while ((status[STATUS_SWAP_PENDING] !== 1'b0) && (polls < MAX_POLLS)) begin
            axi_read(ADDR_STATUS, status);
            polls++;
        end
        if (status[3:0] !== expected) begin
            axi_error($sformatf("STATUS %s after %0d polls: bits 3:0 0x%01h, expected 0x%01h",
                                when, polls, status[3:0], expected));
        end
    endtask

    // ------------------------------------------------------------------------
    // Setup
    // ------------------------------------------------------------------------

    logic [31:0] coefficients [COEF_WORDS];

    // Both tables zero and the default set in both pages. The active page
    // refuses writes, so page 1 is loaded while page 0 is active, then the
    // other way round.
    task automatic load_memories();
        logic [31:0] data;
        for (int w = 0; w < TABLE_WORDS; w++) begin
            axi_write(ADDR_DEAD_A + 12'(4 * w), 32'd0, OKAY);
            axi_write(ADDR_DEAD_B + 12'(4 * w), 32'd0, OKAY);
        end
        for (int page = 1; page >= 0; page--) begin
            for (int j = 0; j < COEF_WORDS; j++) begin
                axi_write(ADDR_COEF + 12'(4 * (PAGE_WORDS * page + j)), coefficients[j], OKAY);
            end
            axi_write(ADDR_SWAP, 32'(page), OKAY);
            wait_swap_taken("after the load swap", (page == 1) ? STATUS_PAGE_1 : STATUS_PAGE_0);
        end

        // Read back of both pages
        for (int page = 0; page < 2; page++) begin
            for (int j = 0; j < COEF_WORDS; j++) begin
                axi_read(ADDR_COEF + 12'(4 * (PAGE_WORDS * page + j)), data);
                if (data !== coefficients[j]) begin
                    axi_error($sformatf("COEF page %0d word %0d: 0x%08h, expected 0x%08h", page, j, data, coefficients[j]));
                end
            end
        end
        axi_write(ADDR_CTRL, 32'h1, OKAY);
    endtask

    // Core reset released at the chosen parity. Frame 0 starts two edges
    // after the release, so a release just after a clk_cfg edge puts the
    // clk_cfg edges at the ends of odd frame cycles (phase A).
    task automatic setup_reset(input bit phase_a);
        @(posedge clk_cfg);
        #(DRIVE_DELAY);
        rst_core_n = 1'b0;
        repeat (SETUP_RESET_EDGES) @(posedge clk_core);
        if (!phase_a) begin
            @(posedge clk_core);
        end
        #(DRIVE_DELAY);
        rst_core_n = 1'b1;
    endtask

    // Phase A when the clk_cfg edges end odd frame cycles
    task automatic measure_phase(output bit phase_a);
        @(posedge clk_cfg);
        @(posedge clk_cfg);
        #(DRIVE_DELAY);
        phase_a = cfg_edge_seen && cfg_edge_cycle[0];
    endtask

    // ------------------------------------------------------------------------
    // Swap timeline
    // ------------------------------------------------------------------------

    // First frame_cyc of each event, -1 when not seen
    typedef int timeline_t [TIMELINE_EVENTS];

    function automatic timeline_t timeline_seen();
        timeline_t events;
        for (int e = 0; e < TIMELINE_EVENTS; e++) begin
            events[e] = -1;
        end
        for (int c = TIMELINE_CYCLES - 1; c >= 0; c--) begin
            if (done_seen[c]) begin
                events[0] = c;
            end
        end
        for (int c = TIMELINE_CYCLES - 1; c >= 1; c--) begin
            if (!request_seen[c]) begin
                events[1] = c;
            end
            if (!pending_seen[c]) begin
                events[3] = c;
            end
        end
        for (int c = TIMELINE_CYCLES - 1; (c > events[0]) && (events[0] >= 0); c--) begin
            if (!done_seen[c]) begin
                events[2] = c;
            end
        end
        return events;
    endfunction

    // Phase A: 1, 2, 3, 4. Phase B: 1, 3, 4, 5.
    function automatic timeline_t timeline_rule(input bit phase_a);
        timeline_t events;
        events[0] = 1;
        events[1] = phase_a ? 2 : 3;
        events[2] = phase_a ? 3 : 4;
        events[3] = phase_a ? 4 : 5;
        return events;
    endfunction

    function automatic string timeline_text(input timeline_t events);
        return $sformatf("swap_done 1 from frame_cyc %0d, request 0 from %0d, swap_done 0 from %0d, SWAP_PENDING 0 from %0d",
                         events[0], events[1], events[2], events[3]);
    endfunction

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    int        cases_passed;
    int        cases_failed;
    int        timelines_matched;
    timeline_t timeline_last;

    function automatic string status_text(input logic [31:0] status);
        return $sformatf("STATUS[3:0] 0x%01h (pending %0d, page %0d, valid %0d, in reset %0d)",
                         status[3:0], status[STATUS_SWAP_PENDING], status[STATUS_ACTIVE_PAGE],
                         status[STATUS_COEF_VALID], status[STATUS_CORE_IN_RESET]);
    endfunction

    task automatic run_case(input bit phase_a, input int k);
        string       name;
        string       problems;
        string       outputs;
        string       expected_text;
        bit          retaken;
        bit          phase_seen;
        int          unexpected_before;
        int          fall_frame;
        int          fall_cycle;
        int          want_cycle;
        int          want_frame;
        int          channels_active;
        int          legs_changed;
        int          total_changes;
        logic [31:0] status;

        name = $sformatf("phase %s k=%0d", phase_a ? "A" : "B", k);
        problems = "";
        unexpected_before = axi_unexpected;
        retaken = (k <= (phase_a ? LAST_RETAKEN_A : LAST_RETAKEN_B));
        clear_case_record();

        // Starting state: page 1 active, set valid, OUT_EN = 1
        setup_reset(phase_a);
        wait (frame_now >= 0);
        expect_status("after the setup reset", STATUS_IDLE);
        axi_write(ADDR_SWAP, 32'h1, OKAY);
        wait_swap_taken("after the swap to page 1", STATUS_PAGE_1);

        // Timeline of the swap to page 1
        timeline_last = timeline_seen();
        if (timeline_last == timeline_rule(phase_a)) begin
            timelines_matched++;
        end

        // SWAP write to page 0 in frame F-1
        if ((frame_now > WRITE_FRAME) || ((frame_now == WRITE_FRAME) && (cycle_now >= WRITE_FIRST_CYCLE))) begin
            problems = {problems, " setup ended after the SWAP write window;"};
        end
        wait ((frame_now == WRITE_FRAME) && (cycle_now == WRITE_FIRST_CYCLE));
        u_axi.next_cycle();
        axi_write(ADDR_SWAP, 32'h0, OKAY);
        expect_status("after the SWAP write", STATUS_PAGE_1_PENDING);
        measure_phase(phase_seen);
        if (phase_seen != phase_a) begin
            problems = {problems, $sformatf(" frame F-1 has phase %s;", phase_seen ? "A" : "B")};
        end
        if ((frame_now != WRITE_FRAME) || (cycle_now > WRITE_LAST_CYCLE)) begin
            problems = {problems, $sformatf(" SWAP write ended at frame %0d, frame_cyc %0d;", frame_now, cycle_now)};
        end

        // Core reset beginning at frame_cyc k of frame F
        want_cycle = (k + FRAME_CYCLES) % FRAME_CYCLES;
        want_frame = (k < 0) ? WRITE_FRAME : TAKE_FRAME;
        fall_cycle = (k - SYNC_EDGES + FRAME_CYCLES) % FRAME_CYCLES;
        fall_frame = (k - SYNC_EDGES < 0) ? WRITE_FRAME : TAKE_FRAME;
        wait ((frame_now == fall_frame) && (cycle_now == fall_cycle));
        case_reset_on = 1'b1;
        rst_core_n    = 1'b0;
        repeat (CASE_RESET_CYCLES) @(posedge clk_core);
        #(DRIVE_DELAY);
        rst_core_n = 1'b1;
        wait (frame_now >= 0);
        if ((reset_first_cycle != want_cycle) || (reset_first_frame != want_frame)) begin
            problems = {problems, $sformatf(" reset began at frame %0d, frame_cyc %0d;", reset_first_frame, reset_first_cycle)};
        end
        if (reset_cycles != CASE_RESET_CYCLES) begin
            problems = {problems, $sformatf(" reset lasted %0d cycles;", reset_cycles)};
        end
        if (changes_before == 0) begin
            problems = {problems, " outputs not running before the reset;"};
        end

        // STATUS in frame 0
        wait ((frame_now == 0) && (cycle_now == STATUS_CYCLE));
        axi_read(ADDR_STATUS, status);
        if (status[3:0] !== (retaken ? STATUS_PAGE_0 : STATUS_IDLE)) begin
            problems = {problems, " STATUS;"};
        end

        // Outputs through frames 0 and 1
        wait (frame_now == WATCH_FRAMES);
        channels_active = 0;
        legs_changed    = 0;
        total_changes   = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            if ((leg_changes[0][2*c] > 0) && (leg_changes[0][2*c+1] > 0)) begin
                channels_active++;
            end
        end
        for (int i = 0; i < OUTPUTS; i++) begin
            if (leg_changes[0][i] + leg_changes[1][i] > 0) begin
                legs_changed++;
            end
            total_changes += leg_changes[0][i] + leg_changes[1][i];
        end
        if (first_active_frame < 0) begin
            outputs = "all outputs 0 in frames 0 and 1";
        end else begin
            outputs = $sformatf("%0d of %0d channels toggled in frame 0, first nonzero in frame %0d at frame_cyc %0d, %0d level changes on %0d outputs in frames 0 and 1",
                                channels_active, CHANNELS, first_active_frame, first_active_cycle, total_changes, legs_changed);
        end
        if (retaken) begin
            expected_text = "swap taken again, STATUS[3:0] 0x4, all channels toggle in frame 0";
            if (channels_active != CHANNELS) begin
                problems = {problems, " outputs;"};
            end
        end else begin
            expected_text = "swap not repeated, STATUS[3:0] 0x0, outputs 0 in frames 0 and 1";
            if ((active_cycles[0] != 0) || (active_cycles[1] != 0)) begin
                problems = {problems, " outputs;"};
            end
        end
        if (axi_unexpected != unexpected_before) begin
            problems = {problems, $sformatf(" %0d unexpected AXI answers;", axi_unexpected - unexpected_before)};
        end

        if (problems == "") begin
            cases_passed++;
            $display("swap_reset %s: reset from frame_cyc %0d, %s, %s; expected %s: pass",
                     name, want_cycle, status_text(status), outputs, expected_text);
        end else begin
            cases_failed++;
            $display("swap_reset %s: reset from frame_cyc %0d, %s, %s; expected %s: FAIL (%s )",
                     name, want_cycle, status_text(status), outputs, expected_text, problems);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    string coefficient_file;

    initial begin
        cases_passed = 0;
        cases_failed = 0;

        // Default coefficient set of the half-band filter
        if (!$value$plusargs("coefficients=%s", coefficient_file)) begin
            $fatal(1, "swap_reset: no +coefficients=FILE given");
        end
        $readmemh(coefficient_file, coefficients);

        // Power-up
        scan_en    = 1'b0;
        scan_mode  = 1'b0;
        scan_in    = 8'h00;
        rst_core_n = 1'b0;
        rst_cfg_n  = 1'b0;
        repeat (POWER_UP_EDGES) @(posedge clk_core);
        #(DRIVE_DELAY);
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
        wait (frame_now >= 0);
        u_axi.next_cycle();

        // Memories once: SRAM contents survive every reset
        load_memories();
        if (axi_unexpected != 0) begin
            cases_failed++;
            $display("swap_reset setup: %0d unexpected AXI answers while loading the memories: FAIL", axi_unexpected);
        end

        // Both phases, reset starts -2 to 7, then the phase's timeline
        for (int phase = 0; phase < 2; phase++) begin
            timelines_matched = 0;
            for (int k = FIRST_K; k <= LAST_K; k++) begin
                run_case(phase == 0, k);
            end
            if (timelines_matched == LAST_K - FIRST_K + 1) begin
                cases_passed++;
                $display("swap_reset phase %s timeline: %s in %0d of %0d setup swaps; expected %s: pass",
                         (phase == 0) ? "A" : "B", timeline_text(timeline_last), timelines_matched,
                         LAST_K - FIRST_K + 1, timeline_text(timeline_rule(phase == 0)));
            end else begin
                cases_failed++;
                $display("swap_reset phase %s timeline: %s (last setup swap), %0d of %0d as expected; expected %s: FAIL",
                         (phase == 0) ? "A" : "B", timeline_text(timeline_last), timelines_matched,
                         LAST_K - FIRST_K + 1, timeline_text(timeline_rule(phase == 0)));
            end
        end

        $display("swap_reset_tb: end at %0.1f us, %0.1f frames", $realtime / 1000.0, $realtime / (FRAME_CYCLES * CORE_PERIOD));
        $display("swap_reset: %0d passed, %0d failed", cases_passed, cases_failed);
        if (cases_failed != 0) begin
            $fatal(1, "swap_reset: FAILED");
        end
        $finish;
    end

    // Time limit, 400 frames; a full run takes about 106
    initial begin
        #(400.0 * FRAME_CYCLES * CORE_PERIOD);
        $display("swap_reset: time limit reached at frame %0d, frame_cyc %0d", frame_now, cycle_now);
        $display("swap_reset: %0d passed, %0d failed", cases_passed, cases_failed + 1);
        $fatal(1, "swap_reset: time limit reached");
    end

endmodule
