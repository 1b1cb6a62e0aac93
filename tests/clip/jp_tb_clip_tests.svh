// ============================================================================
// jp_tb_clip_tests.svh -- CLIP register tests, included in the bench top
// ============================================================================

    // ------------------------------------------------------------------------
    // CLIP register (specification, section 11)
    // ------------------------------------------------------------------------

    localparam logic [11:0] ADDR_CLIP  = 12'h028;
    localparam int          CLIP_FLAGS = 8;

    // Cases of tests/clip/gen_clip_cases.py
    localparam string CLIP_SHORT_SET = "tests/cases/clip_coeffs.hex";

    // Stage actions of clip_levels_stages.hex
    localparam int ACTION_PLAIN        = 0;
    localparam int ACTION_ZERO_BIT     = 1;
    localparam int ACTION_STROBE_LOW   = 2;
    localparam int ACTION_BACK_TO_BACK = 3;
    localparam int ACTION_INTERLEAVE   = 4;
    localparam int LEVEL_STAGES        = 64;

    // Frame cycle of the read after a stage's saturations (all before 1900)
    localparam int STAGE_READ_CYCLE = 2000;

    // Sub-frame of the saturation in the timing case: k = 0 of sub-frame 44
    localparam int TIMING_SUBFRAME = 44;

    // Strobes of the writes with s_axi_wstrb[0] low, one per channel
    localparam logic [3:0] LOW_STROBES [CLIP_FLAGS] = '{4'hE, 4'h0, 4'h2, 4'h4, 4'h8, 4'hC, 4'hA, 4'h6};

    // Masks of the workload's clears, in turn
    localparam logic [7:0] WORKLOAD_MASKS [8] = '{8'hFF, 8'h55, 8'hAA, 8'h0F, 8'hF0, 8'h3C, 8'hC3, 8'h81};

    // Frame cycles of the workload's reads and clears, in turn
    localparam int WORKLOAD_POLLS = 4;
    localparam int WORKLOAD_POLL_CYCLES [WORKLOAD_POLLS] = '{300, 1000, 1700, 2400};
    localparam int WORKLOAD_DENSE_FIRST = 32;
    localparam int WORKLOAD_DENSE_STEP  = 70;

    jp_tb_clip_reference u_clip_ref (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .clk_cfg     (clk_cfg),
        .rst_cfg_n   (rst_cfg_n),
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

    // Phase of clk_cfg: its rising edges start the bench cycles of this parity
    int          clip_cfg_parity;

    // Flags read set at least once, over a run
    logic [7:0]  clip_seen;

    // Stages of clip_levels
    logic [31:0] clip_stages [0:LEVEL_STAGES - 1];

    // The simulator has no unknown values: words that a file must fill are
    // first set to values that no case word has
    localparam logic [31:0] NOT_READ_WORD   = 32'hFFFF_FFFF;
    localparam logic [23:0] NOT_READ_SAMPLE = 24'h800000;
    localparam logic [23:0] NOT_READ_OTHER  = 24'h7FFFFF;
    localparam logic [9:0]  NOT_READ_EDGE   = 10'h3FF;

    // ------------------------------------------------------------------------
    // Cases, origin and the CLIP accesses
    // ------------------------------------------------------------------------

    // The model's saturations of a case, and the short set where the case uses it
    function automatic bit clip_load_sets(input string name, input bit short_set);
        string folder;
        folder = "tests/cases/";
        if (!u_clip_ref.load_sets({folder, name, "_sets.hex"})) begin
            $display("ERROR case %s: %s%s_sets.hex not read", name, folder, name);
            return 0;
        end
        if (short_set) begin
            for (int j = 0; j < COEF_WORDS; j++) begin
                case_coefficients[j] = NOT_READ_WORD;
            end
            $readmemh(CLIP_SHORT_SET, case_coefficients);
            for (int j = 0; j < COEF_WORDS; j++) begin
                if (case_coefficients[j] == NOT_READ_WORD) begin
                    $display("ERROR case %s: %s not read", name, CLIP_SHORT_SET);
                    return 0;
                end
            end
        end
        $display("NOTE case %s: %0d sub-frames of saturations%s", name, u_clip_ref.set_subframes,
                 clip_text(short_set, ", short half-band set", ""));
        return 1;
    endfunction

    // Words of a case that its files must fill
    function automatic void clip_prefill_case();
        for (int w = 0; w < 9; w++) begin
            case_meta[w] = NOT_READ_WORD;
        end
        for (int w = 0; w < 8192; w++) begin
            case_audio[w] = NOT_READ_SAMPLE;
        end
        for (int w = 0; w < 256; w++) begin
            case_table_a[w] = NOT_READ_WORD;
            case_table_b[w] = NOT_READ_WORD;
        end
    endfunction

    // Every sample of an audio file read: every sample is a valid word, so
    // the file is read twice over two different fills, and a word that keeps
    // both fills was not read
    function automatic bit clip_audio_read(input string file, input int words);
        bit kept [8192];
        bit ok;
        ok = words <= 8192;
        for (int w = 0; ok && w < words; w++) begin
            kept[w] = case_audio[w] == NOT_READ_SAMPLE;
            case_audio[w] = NOT_READ_OTHER;
        end
        $readmemh(file, case_audio);
        for (int w = 0; ok && w < words; w++) begin
            ok = !(kept[w] && case_audio[w] == NOT_READ_OTHER);
        end
        return ok;
    endfunction

    // Every word of the case read: meta, audio and, with positions, the
    // tables and the last compared position
    function automatic bit clip_case_read(input string name, input bit positions);
        bit ok;
        ok = case_meta[0] != NOT_READ_WORD && case_meta[8] != NOT_READ_WORD
             && case_meta[1] > 0 && case_meta[1] <= 1024;
        if (ok) begin
            ok = clip_audio_read({"tests/cases/", name, "_audio.hex"}, 8 * int'(case_meta[1]));
        end
        if (ok && positions) begin
            for (int w = 0; ok && w < 256; w++) begin
                ok = case_table_a[w] != NOT_READ_WORD && case_table_b[w] != NOT_READ_WORD;
            end
            ok = ok && u_pwm.case_position[OUTPUTS * case_meta[3] - 1] != NOT_READ_EDGE;
        end
        if (!ok) begin
            $display("ERROR case %s: a file of the case in tests/cases/ not read in full", name);
        end
        return ok;
    endfunction

    // A case of the locked format, each file checked as read
    function automatic bit clip_load_full_case(input string name);
        clip_prefill_case();
        for (int w = 0; w < 262144; w++) begin
            u_pwm.case_position[w] = NOT_READ_EDGE;
        end
        return load_case(name) && clip_case_read(name, 1);
    endfunction

    // Meta and audio of a case without positions (clip_timing)
    function automatic bit clip_load_case(input string name);
        string folder;
        folder = "tests/cases/";
        clip_prefill_case();
        $readmemh({folder, name, "_meta.hex"}, case_meta);
        $readmemh({folder, name, "_audio.hex"}, case_audio);
        if (!clip_case_read(name, 0)) begin
            return 0;
        end
        case_first_frame    = case_meta[0];
        case_frames         = case_meta[1];
        case_first_subframe = case_meta[2];
        case_subframes      = case_meta[3];
        case_page           = int'(case_meta[8]);
        return clip_load_sets(name, 1);
    endfunction

    // The reference follows the frame cycles of the last core reset
    task automatic clip_follow_core();
        u_clip_ref.origin_cycle = origin_cycle;
        u_clip_ref.sets_on      = 1;
    endtask

    task automatic clip_wait_judged(input int unsigned reads);
        while (u_clip_ref.reads_judged < reads) begin
            core_cycle();
        end
    endtask

    // Text for a choice; a string ternary of literals would pad them
    function automatic string clip_text(input bit choice, input string when_set, input string when_clear);
        if (choice) begin
            return when_set;
        end
        return when_clear;
    endfunction

    function automatic string response_name(input logic [1:0] response);
        if (response === OKAY) begin
            return "OKAY";
        end
        if (response === SLVERR) begin
            return "SLVERR";
        end
        return $sformatf("%b", response);
    endfunction

    // Frame and frame cycle of a frame-absolute cycle
    function automatic string clip_when(input longint cycle);
        return $sformatf("frame %0d cycle %0d", cycle / FRAME_CYCLES, cycle % FRAME_CYCLES);
    endfunction

    // One read of CLIP at an address of its word, judged against the reference
    task automatic clip_read_at(input string label, input logic [11:0] address, input logic [1:0] expected_response,
                                output logic [31:0] value);
        logic [1:0]  response;
        int unsigned seen;
        seen = u_clip_ref.reads_seen;
        u_axi.read(address, value, response);
        if (u_clip_ref.reads_seen != seen + 1) begin
            check("CLIP", $sformatf("%s: read of 0x%03h not seen on the bus as one CLIP read", label, address), 0);
            return;
        end
        clip_wait_judged(seen + 1);
        check("CLIP", $sformatf("%s: read of 0x%03h answered %s, %s expected; %s", label, address,
                                response_name(response), response_name(expected_response), u_clip_ref.last_read_text),
              response === expected_response && u_clip_ref.last_read_ok);
        if (response === OKAY && !$isunknown(value[7:0])) begin
            clip_seen |= value[7:0];
        end
    endtask

    task automatic clip_read(input string label, input logic [1:0] expected_response, output logic [31:0] value);
        clip_read_at(label, ADDR_CLIP, expected_response, value);
    endtask

    // A read that must also give the stated flags
    task automatic clip_expect(input string label, input logic [7:0] expected);
        logic [31:0] value;
        clip_read(label, OKAY, value);
        check("CLIP", $sformatf("%s: flags 0x%02h, 0x%02h expected", label, value[7:0], expected),
              value === {24'h0, expected});
    endtask

    // One write of CLIP; the reference takes its clear from the bus
    task automatic clip_write(input string label, input logic [31:0] data, input logic [3:0] strobes,
                              input logic [1:0] expected_response);
        logic [1:0] response;
        u_axi.write(ADDR_CLIP, data, strobes, 0, 0, response);
        check("CLIP", $sformatf("%s: write 0x%08h strobes %b answered %s, access in %s, %s expected", label, data,
                                strobes, response_name(response), clip_when(u_clip_ref.last_write_access - origin_cycle),
                                response_name(expected_response)),
              response === expected_response);
    endtask

    // A write and a read of CLIP completing in one cycle: the write goes first
    task automatic clip_write_and_read(input string label, input logic [7:0] mask, input logic [7:0] expected);
        logic [31:0] value;
        fork
            clip_write({label, ", write"}, {24'hFFFFFF, mask}, 4'hF, OKAY);
            clip_read({label, ", read"}, OKAY, value);
        join
        check("CLIP", $sformatf("%s: read beside the write of 0x%02h gives 0x%02h, 0x%02h expected", label, mask,
                                value[7:0], expected),
              value === {24'h0, expected});
    endtask

    // Every CLIP read of the run judged, none missed
    task automatic clip_finish(input string label, input int unsigned least_first, input int unsigned least_second,
                                input int unsigned least_before);
        clip_wait_judged(u_clip_ref.reads_seen);
        check("CLIP", $sformatf("%s: %0d CLIP reads against the reference, %0d missed; %0d writes, %0d saturations, %0d bits cleared",
                                label, u_clip_ref.reads_judged, u_clip_ref.read_misses, u_clip_ref.writes_seen,
                                u_clip_ref.set_events, u_clip_ref.bits_cleared),
              u_clip_ref.reads_seen > 0 && u_clip_ref.reads_judged == u_clip_ref.reads_seen
              && u_clip_ref.read_misses == 0);
        check("CLIP", $sformatf("%s: saturations of a cleared bit in the clear's first core cycle %0d, in its second %0d, in the cycle before %0d (at least %0d, %0d, %0d)",
                                label, u_clip_ref.set_wins, u_clip_ref.second_cycle_sets, u_clip_ref.sets_just_before,
                                least_first, least_second, least_before),
              u_clip_ref.set_wins >= least_first && u_clip_ref.second_cycle_sets >= least_second
              && u_clip_ref.sets_just_before >= least_before);
    endtask

    // ------------------------------------------------------------------------
    // Clears aimed at a saturation
    // ------------------------------------------------------------------------

    // Frame cycle of channel c's one saturation in a frame, from the model; -1
    // unless there is exactly one
    function automatic longint clip_event(input longint frame, input int chan);
        longint found;
        int     count;
        found = -1;
        count = 0;
        for (int sf = 0; sf < SUBFRAMES; sf++) begin
            longint s;
            s = frame * SUBFRAMES + sf;
            if (s < u_clip_ref.set_subframes && u_clip_ref.sets[s][chan]) begin
                count++;
                found = SUBFRAME_CYCLES * s + 4 * chan;
            end
        end
        return (count == 1) ? found : -1;
    endfunction

    // True when a frame cycle is the first core cycle of a configuration cycle
    function automatic bit clip_cfg_first(input longint frame_cycle);
        return ((origin_cycle + frame_cycle) % 2) == clip_cfg_parity;
    endfunction

    // A clear whose window starts at a frame cycle: the write's handshake
    // completes two core cycles before it (configuration cycle n + 2)
    task automatic clip_clear_window(input string label, input longint window, input logic [7:0] mask);
        longint start;
        start = window - 4;
        if (!clip_cfg_first(window) || frame_cycle_now() >= start) begin
            check("CLIP", $sformatf("%s: window at %s cannot be reached", label, clip_when(window)), 0);
            return;
        end
        wait_cfg_cycle(start);
        clip_write(label, {24'h0, mask}, 4'h1, OKAY);
        check("CLIP", $sformatf("%s: clear window at %s, aimed at %s", label,
                                clip_when(u_clip_ref.last_write_access - origin_cycle), clip_when(window)),
              u_clip_ref.last_write_access - origin_cycle == window);
    endtask

    // Window of a clear aimed at the saturation at frame cycle t: with the
    // saturation in the window (its first or its second core cycle), or in
    // the core cycle or configuration cycle just before it
    function automatic longint clip_window_for(input longint t, input bit in_window);
        if (clip_cfg_first(t)) begin
            return in_window ? t : t + 2;
        end
        return in_window ? t - 1 : t + 1;
    endfunction

    // Ten frames of clears aimed at the saturations of the timing case, one
    // saturation per channel and frame; CLIP read after each frame's saturations
    task automatic clip_window_sweep(input string part);
        string phase;
        for (int i = 0; i < 10; i++) begin
            longint frame;
            logic [7:0] expected;
            string      label;
            frame = case_first_frame + 1 + i;
            phase = clip_text(clip_cfg_first(clip_event(frame, 0)), "first", "second");
            expected = 8'hFF;
            if (i < 8) begin
                int     j;
                int     k;
                bit     j_in;
                longint tj;
                longint tk;
                j    = i % 4;
                k    = j + 4;
                j_in = (i < 4);
                tj   = clip_event(frame, j);
                tk   = clip_event(frame, k);
                label = $sformatf("%s, frame %0d: saturation of channel %0d %s the clear's window, channel %0d %s, %s core cycle",
                                  part, frame, j, clip_text(j_in, "in", "just before"), k,
                                  clip_text(j_in, "just before", "in"), phase);
                if (tj < 0 || tk < 0) begin
                    check("CLIP", {label, ": one saturation per channel in the model"}, 0);
                    continue;
                end
                clip_clear_window({label, ", first clear"}, clip_window_for(tj, j_in), 8'(1 << j));
                clip_clear_window({label, ", second clear"}, clip_window_for(tk, !j_in), 8'(1 << k));
                expected[j_in ? k : j] = 1'b0;
            end else begin
                int     j;
                bit     j_in;
                longint tj;
                j    = (i == 8) ? 3 : 4;
                j_in = (i == 8);
                tj   = clip_event(frame, j);
                label = $sformatf("%s, frame %0d: clear of all bits with channel %0d's saturation %s its window, %s core cycle",
                                  part, frame, j, clip_text(j_in, "in", "just before"), phase);
                if (tj < 0) begin
                    check("CLIP", {label, ": one saturation per channel in the model"}, 0);
                    continue;
                end
                clip_clear_window(label, clip_window_for(tj, j_in), 8'hFF);
                expected = j_in ? 8'hF8 : 8'hE0;
            end
            wait_cfg_cycle(frame * FRAME_CYCLES + STAGE_READ_CYCLE);
            clip_expect(label, expected);
        end
    endtask

    // ------------------------------------------------------------------------
    // clip_levels: +L, -L and +-(L-1) on each channel, with the PWM outputs
    // compared bit-exact
    // ------------------------------------------------------------------------

    // Interleaved CLIP, coefficient and table accesses around a stage with
    // flags 0x56 (channels 1, 2, 4 and 6)
    task automatic clip_interleave(input longint frame, input logic [7:0] flags);
        logic [31:0] value;
        logic [1:0]  response;
        logic [1:0]  read_response;
        longint      write_done;
        longint      read_done;
        localparam logic [31:0] PAGE0_WORD_A = 32'h0001_2345;
        localparam logic [31:0] PAGE0_WORD_B = 32'h0002_0F0F;

        // The same table words again, so that the positions stay the model's
        u_axi.write_expect(ADDR_DEAD_A + 12'(4 * 70), table_a[70], 4'hF, OKAY);
        clip_expect("after a DEAD_A write", flags);
        u_axi.write_expect(ADDR_COEF + 12'(4 * 7), PAGE0_WORD_A, 4'hF, OKAY);
        clip_write("between window accesses", 32'h0000_0002, 4'hF, OKAY);
        flags[1] = 1'b0;
        u_axi.read_expect(ADDR_DEAD_B + 12'(4 * 70), table_b[70], '1, OKAY);
        clip_read_at("at byte offset 0x02B, address bits [1:0] ignored", ADDR_CLIP + 12'h3, OKAY, value);
        check("CLIP", $sformatf("read at 0x02B gives 0x%02h, 0x%02h expected", value[7:0], flags), value === {24'h0, flags});
        clip_write_and_read("CLIP write and read in one cycle", 8'h04, flags & ~8'h04);
        flags[2] = 1'b0;

        // A CLIP read beside a table write, in one cycle
        fork
            u_axi.write_expect(ADDR_DEAD_B + 12'(4 * 71), table_b[71], 4'hF, OKAY);
            clip_read("beside a DEAD_B write", OKAY, value);
        join
        check("CLIP", $sformatf("read beside a DEAD_B write gives 0x%02h, 0x%02h expected", value[7:0], flags),
              value === {24'h0, flags});

        // Behind a coefficient write that waits for the half-band burst: a
        // CLIP read, performed after it, and a CLIP clear, accepted after its B
        wait_cfg_frame_cycle(20, 24);
        fork
            begin
                u_axi.write(ADDR_COEF + 12'(4 * 8), PAGE0_WORD_B, 4'hF, 0, 0, response);
                write_done = bench_cycle;
            end
            begin
                cfg_cycle();
                clip_read("behind a coefficient write waiting for the burst", OKAY, value);
                read_done = bench_cycle;
            end
            begin
                cfg_cycle();
                cfg_cycle();
                clip_write("clear waiting behind the coefficient write", 32'h0000_0010, 4'h1, OKAY);
            end
        join
        check("CLIP", $sformatf("CLIP read answered after the waiting coefficient write (%s, %s), flags 0x%02h, 0x%02h expected",
                                clip_when(write_done - origin_cycle), clip_when(read_done - origin_cycle), value[7:0], flags),
              response === OKAY && read_done > write_done && value === {24'h0, flags});
        check("CLIP", $sformatf("CLIP clear performed after the waiting coefficient write (%s, %s)",
                                clip_when(write_done - origin_cycle), clip_when(u_clip_ref.last_write_access - origin_cycle)),
              u_clip_ref.last_write_access > write_done);
        flags[4] = 1'b0;
        clip_expect("after the clear behind the coefficient write", flags);
        u_axi.read_expect(ADDR_COEF + 12'(4 * 7), PAGE0_WORD_A, 32'h0003_FFFF, OKAY);
        u_axi.read_expect(ADDR_COEF + 12'(4 * 8), PAGE0_WORD_B, 32'h0003_FFFF, OKAY);
        clip_write("last clear of the interleaved stage", 32'h0000_00FF, 4'h1, OKAY);
        clip_expect("after the last clear", 8'h00);
        check("CLIP", "coefficient and table accesses interleaved with CLIP accesses answered as expected", u_axi.errors == 0);
    endtask

    task automatic test_clip_levels();
        longint last_cycle;
        int     stages;
        if (!clip_load_full_case(case_name) || !clip_load_sets(case_name, 1)) begin
            checks_missed++;
            return;
        end
        for (int i = 0; i < LEVEL_STAGES; i++) begin
            clip_stages[i] = NOT_READ_WORD;
        end
        $readmemh({"tests/cases/", case_name, "_stages.hex"}, clip_stages);
        stages = 0;
        while (stages < LEVEL_STAGES && clip_stages[stages] != NOT_READ_WORD) begin
            stages++;
        end
        if (stages == 0) begin
            check("CLIP", "stages of the levels case read", 0);
            return;
        end
        last_cycle  = SUBFRAME_CYCLES * (case_first_subframe + case_subframes) + 4 * (CHANNELS - 1) + OUTPUT_LATENCY + 1;
        watchdog_us = (real'(last_cycle) * core_period_ns) / 1000.0 + 200.0;
        for (int r = 0; r < RAILS; r++) begin
            u_rail.set_density(r, case_meta[4 + r], 32);
        end

        power_up();
        clip_follow_core();
        clip_seen = '0;
        u_pwm.exit_check = 1;
        schedule_case_audio();
        configure(case_page);
        check("CLIP", $sformatf("configuration done in %s, before the compared half-carriers from %s",
                                clip_when(frame_cycle_now()), clip_when(SUBFRAME_CYCLES * case_first_subframe)),
              frame_cycle_now() + 2 * CARRIER_CYCLES < SUBFRAME_CYCLES * case_first_subframe);
        u_pwm.case_first_half = case_first_subframe;
        u_pwm.case_halves     = case_subframes;
        u_pwm.exact_enabled   = 1;
        clip_expect("before any saturation", 8'h00);

        for (int i = 0; i < stages; i++) begin
            longint     frame;
            logic [7:0] flags;
            int         action;
            int         j;
            string      label;
            frame  = longint'(clip_stages[i][23:8]);
            flags  = clip_stages[i][7:0];
            action = int'(clip_stages[i][31:24]);
            j      = 0;
            for (int c = 0; c < CLIP_FLAGS; c++) begin
                if (flags[c]) begin
                    j = c;
                end
            end
            label = $sformatf("stage %0d, frame %0d", i, frame);
            wait_cfg_cycle(frame * FRAME_CYCLES + STAGE_READ_CYCLE);
            clip_expect({label, ": flags set by the stage's saturations"}, flags);
            case (action)
                ACTION_ZERO_BIT: begin
                    clip_write({label, ": clear with every bit but channel's own"}, ~{24'h0, flags}, 4'hF, OKAY);
                    clip_expect({label, ": bit kept by a clear with its data bit 0"}, flags);
                    clip_write({label, ": clear of the set bit"}, {24'h0, flags}, 4'h1, OKAY);
                    clip_expect({label, ": cleared"}, 8'h00);
                end
                ACTION_STROBE_LOW: begin
                    clip_write({label, ": write of ones with s_axi_wstrb[0] low"}, 32'hFFFF_FFFF, LOW_STROBES[j], OKAY);
                    clip_expect({label, ": no effect without strobe 0"}, flags);
                    clip_write({label, ": first of two clears back to back, no bit"}, 32'h0000_0000, 4'h1, OKAY);
                    clip_write({label, ": second of two clears back to back"}, {24'h0, flags}, 4'h1, OKAY);
                    clip_expect({label, ": cleared by the second clear"}, 8'h00);
                end
                ACTION_BACK_TO_BACK: begin
                    clip_write({label, ": first of two clears back to back"}, 32'h0000_0033, 4'h1, OKAY);
                    clip_write({label, ": second of two clears back to back"}, 32'h0000_0044, 4'h1, OKAY);
                    clip_expect({label, ": each of two clears back to back acted"}, flags & ~8'h77);
                    clip_write({label, ": third clear"}, 32'h0000_0080, 4'h1, OKAY);
                    clip_write({label, ": fourth clear, back to back"}, 32'h0000_0008, 4'h1, OKAY);
                    clip_expect({label, ": cleared"}, 8'h00);
                end
                ACTION_INTERLEAVE: begin
                    clip_interleave(frame, flags);
                end
                default: begin
                    clip_write({label, ": clear of every bit"}, 32'h0000_00FF, 4'h1, OKAY);
                    clip_expect({label, ": cleared"}, 8'h00);
                end
            endcase
        end

        wait_cycle(last_cycle);
        u_pwm.exact_enabled = 0;
        check("R1 CLIP", $sformatf("bit-exact with the short set: %0d of %0d half-carriers equal the model in every cycle",
                                   total_matched(), 8 * case_subframes),
              total_matched() == 8 * case_subframes);
        check("CLIP", $sformatf("every flag read set at least once (0x%02h)", clip_seen), clip_seen == 8'hFF);
        report_pulses();
        check_counters("R6");
        clip_finish("clip_levels", 0, 0, 0);
    endtask

    // ------------------------------------------------------------------------
    // clip_timing: the clear's window against the saturation in both phases
    // of clk_cfg, the core reset and the configuration reset
    // ------------------------------------------------------------------------

    // Configuration reset that meets a CLIP write in its access cycle: the
    // port falls before the handshake edge, so the domain is in reset from
    // the next edge, which starts the access cycle
    task automatic clip_write_into_cfg_reset(input string label);
        logic [1:0] response;
        cfg_cycle();
        fork
            u_axi.write(ADDR_CLIP, 32'h0000_00FF, 4'h1, 0, 0, response);
            begin
                #(core_period_ns);
                rst_cfg_n = 1'b0;
                u_pwm.schedule_out_en(bench_cycle + 1, 1'b0, 1'b0);
                u_pwm.schedule_out_en(bench_cycle + 7, 1'b0, 1'b1);
                @(posedge clk_cfg);
                #(DRIVE_DELAY / 2.0);
                u_axi.drop_transfers();
            end
        join
        check("CLIP", {label, ": write dropped without a response"}, u_axi.dropped);
        repeat (8) begin
            cfg_cycle();
        end
        release_cfg_reset();
        u_axi.resume_transfers();
        u_axi.dropped = 0;
        cfg_cycle();
        cfg_cycle();
    endtask

    task automatic test_clip_timing();
        logic [31:0] status;
        logic [31:0] value;
        longint      frame;
        int          parity_before;
        if (!clip_load_case(case_name)) begin
            checks_missed++;
            return;
        end
        watchdog_us = 1200.0;
        for (int r = 0; r < RAILS; r++) begin
            u_rail.set_density(r, case_meta[4 + r], 32);
        end

        // Outputs stay in the safe state (CTRL.OUT_EN 0): only the flags are judged
        power_up();
        clip_follow_core();
        clip_seen = '0;
        cfg_cycle();
        clip_cfg_parity = int'(bench_cycle % 2);
        schedule_case_audio();
        load_coefficients(case_page);
        swap_page(case_page, OKAY);
        finish_swap(case_page);
        check("CLIP", $sformatf("short set active in %s, before the first audio frame", clip_when(frame_cycle_now())),
              frame_cycle_now() < case_first_frame * FRAME_CYCLES);
        clip_expect("before any saturation", 8'h00);
        parity_before = int'((origin_cycle + clip_event(case_first_frame + 1, 0)) % 2);
        clip_window_sweep("after power-up");

        // Core reset while the saturations of channels 0 to 7 are in flight
        frame = case_first_frame + 12;
        wait_cfg_cycle(frame * FRAME_CYCLES + 1000);
        clip_expect("before the core reset", 8'hFF);
        wait_cycle(frame * FRAME_CYCLES + TIMING_SUBFRAME * SUBFRAME_CYCLES - 6);
        assert_core_reset();
        repeat (4) begin
            core_cycle();
        end
        read_status(status);
        check("CLIP", $sformatf("STATUS 0x%03h in the core reset: CORE_IN_RESET 1", status[11:0]),
              status[STATUS_CORE_IN_RESET] === 1'b1);
        clip_read("read in the core reset", SLVERR, value);
        check("CLIP", $sformatf("read in the core reset gives 0x%08h, 0 expected", value), value === 32'h0);
        clip_write("clear in the core reset", 32'h0000_00FF, 4'h1, SLVERR);
        fork
            clip_write("clear in the core reset, beside a read", 32'h0000_00FF, 4'hF, SLVERR);
            clip_read("read in the core reset, beside a clear", SLVERR, value);
        join
        clip_read("read at the end of the core reset", SLVERR, value);

        // Release so that the saturations fall into the other core cycle of clk_cfg
        // release_core_reset waits for the next falling edge and sets frame
        // cycle 0 two cycles after it; the saturations are at even frame cycles
        do begin
            @(negedge clk_core);
        end while (int'((bench_cycle + 3) % 2) == parity_before);
        release_core_reset();
        clip_follow_core();
        check("CLIP", "saturations after the core reset in the other core cycle of the configuration cycle",
              int'((origin_cycle + SUBFRAME_CYCLES * TIMING_SUBFRAME) % 2) != parity_before);

        // First configuration cycle after the reset ends: a clear and a read, both served
        wait_cfg_cycle(0);
        fork
            clip_write("clear in the first configuration cycle after the core reset", 32'h0000_00FF, 4'hF, OKAY);
            clip_read("read in the first configuration cycle after the core reset", OKAY, value);
        join
        check("CLIP", $sformatf("flags after the core reset 0x%08h, 0 expected", value), value === 32'h0);
        read_status(status);
        check("CLIP", $sformatf("STATUS 0x%03h after the core reset: CORE_IN_RESET 0", status[11:0]),
              status[STATUS_CORE_IN_RESET] === 1'b0);

        // The page survived; one swap, and the same audio from the new frame 0
        schedule_case_audio();
        swap_page(case_page, OKAY);
        finish_swap(case_page);
        for (longint f = 1; f <= case_first_frame; f++) begin
            wait_cfg_cycle(f * FRAME_CYCLES + STAGE_READ_CYCLE);
            clip_expect($sformatf("frame %0d after the core reset, no saturation yet", f), 8'h00);
        end
        clip_window_sweep("after the core reset");

        // Configuration reset across the saturations: the core keeps setting flags
        frame = case_first_frame + 12;
        wait_cfg_cycle(frame * FRAME_CYCLES + 1000);
        clip_write("clear before the configuration reset", 32'h0000_00FF, 4'h1, OKAY);
        clip_expect("cleared before the configuration reset", 8'h00);
        wait_cycle(frame * FRAME_CYCLES + 1300);
        assert_cfg_reset();
        wait_cycle(frame * FRAME_CYCLES + 1600);
        release_cfg_reset();
        u_axi.resume_transfers();
        cfg_cycle();
        cfg_cycle();
        clip_expect("first configuration cycle after a configuration reset across the saturations", 8'hFF);

        // Configuration reset alone keeps the flags; a clear beside a read after it
        frame = frame + 1;
        wait_cycle(frame * FRAME_CYCLES + 1800);
        assert_cfg_reset();
        repeat (8) begin
            cfg_cycle();
        end
        release_cfg_reset();
        u_axi.resume_transfers();
        cfg_cycle();
        cfg_cycle();
        clip_write_and_read("first configuration cycle after a configuration reset", 8'h0F, 8'hF0);

        // A write that meets the configuration reset in its access cycle clears nothing
        frame = frame + 1;
        wait_cfg_cycle(frame * FRAME_CYCLES + 1800);
        clip_expect("before a write into a configuration reset", 8'hFF);
        clip_write_into_cfg_reset("clear meeting the configuration reset in its access cycle");
        clip_expect("after a write that met the configuration reset", 8'hFF);

        // A rail reset leaves the flags; an access right after it ends
        frame = frame + 1;
        wait_cfg_cycle(frame * FRAME_CYCLES + 1800);
        clip_write("clear before the rail reset", 32'h0000_0011, 4'h1, OKAY);
        clip_expect("before the rail reset", 8'hEE);
        assert_rail_reset();
        repeat (3) begin
            @(posedge clk_rail);
        end
        release_rail_reset();
        @(posedge clk_rail);
        @(posedge clk_rail);
        cfg_cycle();
        clip_expect("right after the rail reset ends", 8'hEE);

        // The last saturations: every flag set again, then cleared
        frame = frame + 1;
        wait_cfg_cycle(frame * FRAME_CYCLES + STAGE_READ_CYCLE);
        clip_expect("saturations of the last frame", 8'hFF);
        clip_write("last clear", 32'h0000_00FF, 4'h1, OKAY);
        clip_expect("after the last clear", 8'h00);
        check("CLIP", $sformatf("AXI master errors %0d", u_axi.errors), u_axi.errors == 0);
        clip_finish("clip_timing", 9, 9, 9);
    endtask

    // ------------------------------------------------------------------------
    // clip_workload: the default set driven past L, PWM outputs bit-exact, CLIP
    // read and cleared four times a frame
    // ------------------------------------------------------------------------

    task automatic test_clip_workload();
        longint     last_cycle;
        longint     last_frame;
        logic [7:0] model_flags;
        logic [31:0] value;
        int         polls;
        if (!clip_load_full_case(case_name) || !clip_load_sets(case_name, 0)) begin
            checks_missed++;
            return;
        end
        last_cycle  = SUBFRAME_CYCLES * (case_first_subframe + case_subframes) + 4 * (CHANNELS - 1) + OUTPUT_LATENCY + 1;
        last_frame  = last_cycle / FRAME_CYCLES;
        watchdog_us = (real'(last_cycle) * core_period_ns) / 1000.0 + 200.0;
        for (int r = 0; r < RAILS; r++) begin
            u_rail.set_density(r, case_meta[4 + r], 32);
        end

        // Channels whose Farrow output reaches +-L in the model
        model_flags = '0;
        for (int s = 0; s < u_clip_ref.set_subframes; s++) begin
            model_flags |= u_clip_ref.sets[s][7:0];
        end

        power_up();
        clip_follow_core();
        clip_seen = '0;
        u_pwm.exit_check = 1;
        schedule_case_audio();
        configure(case_page);
        check("CLIP", $sformatf("configuration done in %s, before the compared half-carriers from %s",
                                clip_when(frame_cycle_now()), clip_when(SUBFRAME_CYCLES * case_first_subframe)),
              frame_cycle_now() + 2 * CARRIER_CYCLES < SUBFRAME_CYCLES * case_first_subframe);
        u_pwm.case_first_half = case_first_subframe;
        u_pwm.case_halves     = case_subframes;
        u_pwm.exact_enabled   = 1;

        // Four accesses a frame, and one every 70 cycles in a frame with
        // saturations, so that clears fall inside the bursts at every phase
        // of the 32-cycle sub-frame; every second clear moves by one
        // configuration cycle, so that both core cycles meet saturations
        polls = 0;
        for (longint f = case_first_frame + 1; f < last_frame; f++) begin
            bit busy;
            int count;
            busy = 0;
            for (int sf = 0; sf < SUBFRAMES; sf++) begin
                if (f * SUBFRAMES + sf < u_clip_ref.set_subframes && u_clip_ref.sets[f * SUBFRAMES + sf][7:0] != 8'h00) begin
                    busy = 1;
                end
            end
            count = busy ? (FRAME_CYCLES - WORKLOAD_DENSE_FIRST) / WORKLOAD_DENSE_STEP : WORKLOAD_POLLS;
            for (int p = 0; p < count; p++) begin
                longint at;
                string  label;
                at    = busy ? WORKLOAD_DENSE_FIRST + WORKLOAD_DENSE_STEP * p + 2 * ((p / 2) % 2) : WORKLOAD_POLL_CYCLES[p];
                label = clip_when(f * FRAME_CYCLES + at);
                wait_cfg_cycle(f * FRAME_CYCLES + at);
                if (p % 2 == 0) begin
                    clip_read(label, OKAY, value);
                end else begin
                    clip_write(label, {24'h0, WORKLOAD_MASKS[polls % 8]}, 4'h1, OKAY);
                end
                polls++;
            end
        end

        wait_cycle(last_cycle);
        u_pwm.exact_enabled = 0;
        check("R1 R9 CLIP", $sformatf("bit-exact through the saturations: %0d of %0d half-carriers equal the model in every cycle",
                                      total_matched(), 8 * case_subframes),
              total_matched() == 8 * case_subframes);
        check("CLIP", $sformatf("flags read set 0x%02h, channels saturated in the model 0x%02h", clip_seen, model_flags),
              clip_seen == model_flags && model_flags != 8'h00 && model_flags != 8'hFF);
        report_pulses();
        check_counters("R6");
        clip_finish("clip_workload", 0, 1, 1);
    endtask
