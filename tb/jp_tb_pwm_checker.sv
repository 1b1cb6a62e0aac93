// ============================================================================
// jp_tb_pwm_checker.sv -- PWM port checks in every core cycle
// ============================================================================

module jp_tb_pwm_checker (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  longint      bench_cycle,
    input  logic [15:0] pwm_level,
    input  logic [63:0] pwm_fine
);

    import jp_tb_pkg::*;

    // Channel state for the carrier at the ports
    typedef enum int {
        STATE_UNKNOWN,
        STATE_SAFE,
        STATE_RUN
    } state_t;

    // Timeline of out_enable inside the block, in bench cycles
    typedef struct {
        longint from_cycle;
        bit     value;
        bit     known;
    } enable_event_t;

    enable_event_t out_en_events [$];
    enable_event_t coef_valid_events [$];

    // Bench cycle in which frame cycle 0 starts
    longint      origin_cycle;
    bit          core_running;

    // Channel state at the ports and the state sampled for the next carrier
    state_t      state [CHANNELS];
    state_t      next_state [CHANNELS];
    longint      next_state_cycle [CHANNELS];

    // Bit-exact case: first half-carrier index and count, positions
    bit          exact_enabled;
    longint      case_first_half;
    longint      case_halves;
    logic [9:0]  case_position [0:262143];

    // Longest run without a level change at a running output (0: not checked)
    int          activity_limit;

    // A channel leaving the safe state shows level 1 with fine code 0 on both legs
    bit          exit_check;
    int unsigned exits_checked;

    // Pair comparison: channel c against a channel fed with the same samples,
    // at the same point of its own carrier (4 cycles per channel apart)
    int          pair_reference [CHANNELS];
    bit          pair_must_match;
    longint      pair_from_cycle;
    longint      pair_first_difference [CHANNELS];
    int unsigned pair_checks;
    logic [15:0] level_history [64];
    logic [63:0] fine_history [64];

    int unsigned errors;
    int unsigned safe_checks;
    int unsigned run_checks;
    int unsigned exact_checks;

    // Halves of each channel whose every cycle matched, and those checked
    int unsigned matched_halves [CHANNELS];
    int unsigned checked_halves [CHANNELS];
    bit          half_ok [CHANNELS];

    // Edge times in fine steps since frame cycle 0, per output
    longint      last_edge_time [OUTPUTS];
    bit          edge_seen [OUTPUTS];
    longint      quiet_cycles [OUTPUTS];
    longint      shortest_pulse;
    int unsigned short_pulses;
    logic [15:0] last_level;
    logic [3:0]  last_fine [OUTPUTS];

    // Duty measurement: fine steps high, per output, over a window
    longint      high_steps [OUTPUTS];
    longint      window_cycles;
    bit          measuring;

    initial begin
        for (int c = 0; c < CHANNELS; c++) begin
            state[c]            = STATE_SAFE;
            next_state[c]       = STATE_SAFE;
            next_state_cycle[c] = -1;
            matched_halves[c]   = 0;
            checked_halves[c]   = 0;
            half_ok[c]          = 1;
            pair_reference[c]   = -1;
            pair_first_difference[c] = -1;
        end
        for (int i = 0; i < OUTPUTS; i++) begin
            edge_seen[i]    = 0;
            high_steps[i]   = 0;
            last_fine[i]    = 0;
            quiet_cycles[i] = 0;
        end
        origin_cycle    = 0;
        core_running    = 0;
        exact_enabled   = 0;
        case_first_half = 0;
        case_halves     = 0;
        activity_limit  = 0;
        exit_check      = 0;
        exits_checked   = 0;
        pair_must_match = 0;
        pair_from_cycle = 0;
        pair_checks     = 0;
        errors          = 0;
        safe_checks     = 0;
        run_checks      = 0;
        exact_checks    = 0;
        shortest_pulse  = 1 << 30;
        short_pulses    = 0;
        last_level      = '0;
        window_cycles   = 0;
        measuring       = 0;
    end

    function automatic void report(input string text);
        errors++;
        if (errors <= 30) begin
            $display("ERROR pwm at %0.3f us: %s", $realtime / 1000.0, text);
        end
    endfunction

    function automatic void load_positions(input string file);
        $readmemh(file, case_position);
    endfunction

    // --------------------------------------------------------------------
    // Enable timeline
    // --------------------------------------------------------------------

    function automatic void schedule_out_en(input longint from_cycle, input bit value, input bit known);
        enable_event_t entry;
        entry.from_cycle = from_cycle;
        entry.value      = value;
        entry.known      = known;
        out_en_events.push_back(entry);
    endfunction

    function automatic void schedule_coef_valid(input longint from_cycle, input bit value, input bit known);
        enable_event_t entry;
        entry.from_cycle = from_cycle;
        entry.value      = value;
        entry.known      = known;
        coef_valid_events.push_back(entry);
    endfunction

    // Value of a timeline in a bench cycle: {known, value}
    function automatic logic [1:0] timeline_at(ref enable_event_t events [$], input longint cycle);
        logic [1:0] result;
        result = 2'b10;
        foreach (events[k]) begin
            if (events[k].from_cycle <= cycle) begin
                result = {events[k].known, events[k].value};
            end
        end
        return result;
    endfunction

    // out_enable = CTRL.OUT_EN AND COEF_VALID, as {known, value}
    function automatic logic [1:0] enable_at(input longint cycle);
        logic [1:0] out_en;
        logic [1:0] coef_valid;
        out_en     = timeline_at(out_en_events, cycle);
        coef_valid = timeline_at(coef_valid_events, cycle);
        if ((out_en[1] && !out_en[0]) || (coef_valid[1] && !coef_valid[0])) begin
            return 2'b10;
        end
        if (out_en[1] && coef_valid[1]) begin
            return 2'b11;
        end
        return 2'b00;
    endfunction

    // --------------------------------------------------------------------
    // Measurements
    // --------------------------------------------------------------------

    function automatic void start_duty();
        for (int i = 0; i < OUTPUTS; i++) begin
            high_steps[i] = 0;
        end
        window_cycles = 0;
        measuring     = 1;
    endfunction

    function automatic void stop_duty();
        measuring = 0;
    endfunction

    // Duty of output i over the window, 0 to 1
    function automatic real duty(input int i);
        if (window_cycles == 0) begin
            return 0.0;
        end
        return real'(high_steps[i]) / real'(window_cycles * FINE_STEPS);
    endfunction

    // --------------------------------------------------------------------
    // Expected waveform of a bit-exact case
    // --------------------------------------------------------------------

    // Leg value at a fine step of a half with edge position p
    function automatic logic leg_value(input logic [9:0] position, input bit rising, input int step);
        if (rising) begin
            return logic'(step < int'(position));
        end
        return logic'(step >= int'(position));
    endfunction

    // Port level and the fine step from which it holds, for a cycle of a half
    function automatic void expected_output(input int i, input longint half, input int cycle_in_half,
                                            output logic level, output logic [3:0] fine);
        logic [9:0] position;
        bit         rising;
        int         step;
        position = case_position[(half - case_first_half) * OUTPUTS + i];
        rising   = (half % 2 == 0);
        step     = FINE_STEPS * cycle_in_half;
        level    = leg_value(position, rising, step + FINE_STEPS - 1);
        fine     = 4'd15;
        while (fine > 0 && leg_value(position, rising, step + int'(fine) - 1) == level) begin
            fine = fine - 4'd1;
        end
    endfunction

    // --------------------------------------------------------------------
    // Checks of one sampled cycle
    // --------------------------------------------------------------------

    // Samples taken at a rising edge belong to the cycle before it
    always @(posedge clk_core) begin
        longint     sampled;
        longint     cycle;
        int         frame_cyc;
        logic       level;
        logic [3:0] fine;
        logic       level_expected;
        logic [3:0] fine_expected;
        longint     relative;
        longint     half;
        int         cycle_in_half;
        longint     edge_time;
        bit         changed;
        logic [1:0] enable;

        sampled   = bench_cycle - 1;
        cycle     = sampled - origin_cycle;
        frame_cyc = int'(cycle % FRAME_CYCLES);

        // Safe state through a core reset and until its synchronizer releases
        if (!rst_core_n || !core_running || cycle < 0) begin
            for (int c = 0; c < CHANNELS; c++) begin
                state[c]            = STATE_SAFE;
                next_state_cycle[c] = -1;
            end
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                // Carrier boundary: the state sampled two cycles before takes over
                if (next_state_cycle[c] == sampled) begin
                    if (exit_check && state[c] == STATE_SAFE && next_state[c] == STATE_RUN) begin
                        exits_checked++;
                        if (pwm_level[2 * c +: 2] !== 2'b11 || pwm_fine[8 * c +: 8] !== 8'h00) begin
                            report($sformatf("channel %0d left the safe state in frame cycle %0d with levels %b fine 0x%02h, expected 11 and 0",
                                             c, cycle, pwm_level[2 * c +: 2], pwm_fine[8 * c +: 8]));
                        end
                    end
                    state[c]            = next_state[c];
                    next_state_cycle[c] = -1;
                end

                // Last cycle before the carrier boundary: out_enable is sampled
                if (frame_cyc % CARRIER_CYCLES == (4 * c + CARRIER_CYCLES - 1) % CARRIER_CYCLES) begin
                    enable = enable_at(sampled);
                    next_state[c]       = !enable[1] ? STATE_UNKNOWN : (enable[0] ? STATE_RUN : STATE_SAFE);
                    next_state_cycle[c] = sampled + 2;
                end
            end
        end

        for (int i = 0; i < OUTPUTS; i++) begin
            int c;
            c       = i / 2;
            level   = pwm_level[i];
            fine    = pwm_fine[4 * i +: 4];
            changed = (level !== last_level[i]);

            // Duty: the new level holds from its fine step
            if (measuring) begin
                if (level && !changed) begin
                    high_steps[i] += FINE_STEPS;
                end else if (level && changed) begin
                    high_steps[i] += FINE_STEPS - fine;
                end else if (!level && changed) begin
                    high_steps[i] += fine;
                end
            end

            if (state[c] == STATE_SAFE) begin
                safe_checks++;
                if (level !== 1'b0 || fine !== 4'd0) begin
                    report($sformatf("output %0d not in the safe state in frame cycle %0d: level %b fine %0d",
                                     i, cycle, level, fine));
                end
                edge_seen[i]    = 0;
                quiet_cycles[i] = 0;
            end

            if (state[c] == STATE_RUN) begin
                run_checks++;
                if ($isunknown({level, fine})) begin
                    report($sformatf("output %0d unknown in frame cycle %0d", i, cycle));
                end

                // Fine code holds while the level holds
                if (!changed && fine !== last_fine[i]) begin
                    report($sformatf("output %0d fine code moved from %0d to %0d without a level change in frame cycle %0d",
                                     i, last_fine[i], fine, cycle));
                end

                // Pulse width between consecutive edges
                if (changed) begin
                    edge_time = cycle * FINE_STEPS + fine;
                    if (edge_seen[i]) begin
                        if (edge_time - last_edge_time[i] < shortest_pulse) begin
                            shortest_pulse = edge_time - last_edge_time[i];
                        end
                        if (edge_time - last_edge_time[i] < MIN_PULSE_STEPS) begin
                            short_pulses++;
                            report($sformatf("output %0d pulse of %0d fine steps ends in frame cycle %0d",
                                             i, edge_time - last_edge_time[i], cycle));
                        end
                    end
                    last_edge_time[i] = edge_time;
                    edge_seen[i]      = 1;
                    quiet_cycles[i]   = 0;
                end else begin
                    quiet_cycles[i]++;
                    if (activity_limit > 0 && quiet_cycles[i] == activity_limit) begin
                        report($sformatf("output %0d has not changed level for %0d cycles in frame cycle %0d",
                                         i, activity_limit, cycle));
                    end
                end
            end

            // Bit-exact comparison against the case
            if (exact_enabled && core_running && cycle >= 0) begin
                relative      = cycle - OUTPUT_LATENCY - 4 * c;
                half          = (relative >= 0) ? relative / HALF_CYCLES : -1;
                cycle_in_half = (relative >= 0) ? int'(relative % HALF_CYCLES) : 0;
                if (half >= case_first_half && half < case_first_half + case_halves) begin
                    exact_checks++;
                    expected_output(i, half, cycle_in_half, level_expected, fine_expected);
                    if (level_expected === last_level[i]) begin
                        fine_expected = last_fine[i];
                    end
                    if (level !== level_expected || fine !== fine_expected) begin
                        half_ok[c] = 0;
                        report($sformatf("output %0d half %0d cycle %0d (frame cycle %0d): level %b fine %0d, expected %b %0d",
                                         i, half, cycle_in_half, cycle, level, fine, level_expected, fine_expected));
                    end
                    if (i % 2 == 1 && cycle_in_half == HALF_CYCLES - 1) begin
                        checked_halves[c]++;
                        if (half_ok[c]) begin
                            matched_halves[c]++;
                        end
                        half_ok[c] = 1;
                    end
                end
            end
        end

        // Pair comparison: the later channel now, the earlier one lag cycles ago
        level_history[sampled % 64] = pwm_level;
        fine_history[sampled % 64]  = pwm_fine;
        for (int c = 0; c < CHANNELS; c++) begin
            int     reference;
            int     later;
            int     earlier;
            longint lag;
            reference = pair_reference[c];
            if (reference >= 0 && core_running && sampled >= pair_from_cycle) begin
                later   = (reference > c) ? reference : c;
                earlier = (reference > c) ? c : reference;
                lag     = 4 * (later - earlier);
                pair_checks++;
                if (level_history[(sampled - lag) % 64][2 * earlier +: 2] !== pwm_level[2 * later +: 2]
                    || fine_history[(sampled - lag) % 64][8 * earlier +: 8] !== pwm_fine[8 * later +: 8]) begin
                    if (pair_first_difference[c] < 0) begin
                        pair_first_difference[c] = (c == later) ? sampled : sampled - lag;
                    end
                    if (pair_must_match) begin
                        report($sformatf("channel %0d differs from channel %0d, fed the same samples, in frame cycle %0d",
                                         c, reference, ((c == later) ? sampled : sampled - lag) - origin_cycle));
                    end
                end
            end
        end

        if (measuring) begin
            window_cycles++;
        end
        last_level = pwm_level;
        for (int i = 0; i < OUTPUTS; i++) begin
            last_fine[i] = pwm_fine[4 * i +: 4];
        end
    end

endmodule
