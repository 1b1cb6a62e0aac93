// ============================================================================
// jp_tb_audio_source.sv -- audio stream driver and input reference
// ============================================================================

module jp_tb_audio_source (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  longint      bench_cycle,
    output logic [23:0] s_audio_data,
    output logic [2:0]  s_audio_chan,
    output logic        s_audio_valid,
    input  logic        s_audio_ready
);

    import jp_tb_pkg::*;

    typedef struct {
        logic [2:0]  chan;
        logic [23:0] data;
        longint      earliest;
    } word_t;

    // Words still to send, in order
    word_t       send_queue [$];

    // Valid is dropped for one cycle after every word when set
    bit          pause_after_word;

    // Bench cycle of frame cycle 0, kept by the bench top
    longint      origin_cycle;

    // Longest history clear accepted after a core reset, in cycles
    int          clear_limit;

    int unsigned errors;
    int unsigned ready_checks;
    int unsigned accepted_words;

    // Reference of the input unit: FIFO tags, assembly, hand-over
    logic [2:0]  fifo_tags [$];
    logic [23:0] fifo_data [$];
    int          expected_tag;
    logic [23:0] assembly [CHANNELS];
    bit          frame_waiting;
    logic [23:0] waiting_frame [CHANNELS];
    bit          clear_done;
    bit          clear_done_last;
    longint      reset_end_cycle;
    longint      clear_done_cycle;
    int unsigned underrun_count;
    int unsigned discard_count;
    int unsigned frames_handed;
    int unsigned underrun_frames;

    // Frames handed over, as the reference sees them: frame index and samples
    longint      handed_frame [$];
    logic [23:0] handed_data [$];

    // Reset port at the last two rising edges
    logic        port_at_edge [2];

    initial begin
        s_audio_data     = '0;
        s_audio_chan     = '0;
        s_audio_valid    = 1'b0;
        pause_after_word = 0;
        origin_cycle     = 0;
        clear_limit      = 2815;
        errors           = 0;
        ready_checks     = 0;
        accepted_words   = 0;
        underrun_count   = 0;
        discard_count    = 0;
        frames_handed    = 0;
        underrun_frames  = 0;
        port_at_edge[0]  = 1'b0;
        port_at_edge[1]  = 1'b0;
        reset_reference();
    end

    function automatic void report(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR audio at %0.3f us: %s", $realtime / 1000.0, text);
        end
    endfunction

    // Queue one word, not sent before the given bench cycle
    function automatic void send(input logic [2:0] chan, input logic [23:0] data, input longint earliest);
        word_t word;
        word.chan     = chan;
        word.data     = data;
        word.earliest = earliest;
        send_queue.push_back(word);
    endfunction

    function automatic void drop_queue();
        send_queue.delete();
    endfunction

    function automatic void reset_reference();
        fifo_tags.delete();
        fifo_data.delete();
        expected_tag    = 0;
        frame_waiting   = 0;
        clear_done      = 0;
        clear_done_last = 0;
        underrun_count  = 0;
        discard_count   = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            assembly[c] = '0;
        end
    endfunction

    // Head word into the frame under the tag rules
    function automatic void assemble(input logic [2:0] tag, input logic [23:0] data);
        if (int'(tag) == expected_tag) begin
            assembly[tag] = data;
            expected_tag  = (expected_tag + 1) % CHANNELS;
            if (expected_tag == 0) begin
                frame_waiting = 1;
                waiting_frame = assembly;
            end
        end else if (tag == 3'd0) begin
            discard_count += expected_tag;
            assembly[0]   = data;
            expected_tag  = 1;
        end else begin
            discard_count += expected_tag + 1;
            expected_tag  = 0;
        end
    endfunction

    // Inputs change this long after a clock edge
    localparam realtime DRIVE_DELAY = 1.0;

    // Driver: one word at a time, valid held until it is taken
    initial begin
        forever begin
            bit taken;
            @(posedge clk_core);
            taken = s_audio_valid && s_audio_ready && send_queue.size() > 0;
            #(DRIVE_DELAY);
            if (taken) begin
                void'(send_queue.pop_front());
            end
            if (send_queue.size() > 0 && send_queue[0].earliest <= bench_cycle && !(taken && pause_after_word)) begin
                s_audio_valid = 1'b1;
                s_audio_chan  = send_queue[0].chan;
                s_audio_data  = send_queue[0].data;
            end else begin
                s_audio_valid = 1'b0;
            end
        end
    end

    // Reference: one sampled cycle
    always @(posedge clk_core) begin
        longint sampled;
        longint cycle;
        int     frame_cyc;
        bit     in_reset;
        bit     ready_expected;
        bit     pop;

        sampled  = bench_cycle - 1;
        cycle    = sampled - origin_cycle;
        in_reset = !port_at_edge[1];

        if (in_reset) begin
            reset_reference();
            reset_end_cycle = sampled + 1;

            // The reset synchronizer has sampled the port from cycle 2 on
            if (sampled >= 2 && s_audio_ready !== 1'b0) begin
                report($sformatf("s_audio_ready is %b while the core is in reset", s_audio_ready));
            end
        end else begin
            frame_cyc = (cycle >= 0) ? int'(cycle % FRAME_CYCLES) : -1;

            // History clear: learnt from the first ready after reset, within its limit
            if (!clear_done && s_audio_ready === 1'b1) begin
                clear_done       = 1;
                clear_done_last  = 1;
                clear_done_cycle = sampled - 1;
            end
            if (!clear_done && sampled - reset_end_cycle > clear_limit) begin
                report($sformatf("s_audio_ready still low %0d cycles after the core reset", clear_limit));
                clear_done       = 1;
                clear_done_last  = 1;
                clear_done_cycle = sampled;
            end

            // Ready: history clear done in the last cycle and fewer than 16 words held
            ready_expected = clear_done_last && fifo_tags.size() < FIFO_WORDS;
            ready_checks++;
            if (s_audio_ready !== ready_expected) begin
                report($sformatf("s_audio_ready is %b in frame cycle %0d, expected %b (FIFO %0d words)",
                                 s_audio_ready, cycle, ready_expected, fifo_tags.size()));
            end

            // Hand-over at frame cycle 0, on the state at the start of the cycle
            pop = fifo_tags.size() > 0 && !frame_waiting;
            if (frame_cyc == 0 && clear_done) begin
                if (frame_waiting) begin
                    frame_waiting = 0;
                    frames_handed++;
                    handed_frame.push_back(cycle / FRAME_CYCLES);
                    for (int c = 0; c < CHANNELS; c++) begin
                        handed_data.push_back(waiting_frame[c]);
                    end
                end else begin
                    underrun_count++;
                    underrun_frames++;
                end
            end

            // Head word to the frame
            if (pop) begin
                assemble(fifo_tags.pop_front(), fifo_data.pop_front());
            end

            // Accepted word to the FIFO
            if (s_audio_valid && s_audio_ready) begin
                fifo_tags.push_back(s_audio_chan);
                fifo_data.push_back(s_audio_data);
                accepted_words++;
            end

            clear_done_last = clear_done;
        end

        port_at_edge[1] = port_at_edge[0];
        port_at_edge[0] = rst_core_n;
    end

endmodule
