// =============================================================================
// jp_audio_in.sv -- audio stream FIFO and frame assembly
// =============================================================================

module jp_audio_in (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [23:0]  s_audio_data,
    input  logic [2:0]   s_audio_chan,
    input  logic         s_audio_valid,
    output logic         s_audio_ready,
    input  logic [11:0]  frame_cyc,
    input  logic         hist_clear_done,
    output logic         frame_load,
    output logic [191:0] frame_data,
    output logic [15:0]  underrun_count,
    output logic [15:0]  discard_count
);

    localparam int DEPTH    = 16;
    localparam int CHANNELS = 8;

    // FIFO storage, head in entry 0
    logic [DEPTH-1:0][23:0] fifo_data;
    logic [DEPTH-1:0][2:0]  fifo_chan;
    logic [4:0]             fill;
    logic [4:0]             write_index;
    logic                   ready_q;
    logic                   push;
    logic                   pop;
    logic                   full_next;
    logic                   filled_next;

    // Frame assembly
    logic [CHANNELS-1:0][23:0] frame_buf;
    logic                      frame_full;
    logic                      frame_full_next;
    logic [2:0]                expect_chan;
    logic [23:0]               head_data;
    logic [2:0]                head_chan;
    logic                      in_order;
    logic                      restart;
    logic [3:0]                lost_words;
    logic [3:0]                discard_add;

    // Hand-over
    logic                      frame_start;
    logic                      repeat_used;

    // Stream handshake
    // ready_q is a register. The AND with the synchronized reset keeps the
    // port low in the first reset cycle, before ready_q itself is cleared.
    assign s_audio_ready = ready_q && rst_n;
    assign push          = s_audio_valid && s_audio_ready;

    // Fill state of the next cycle, without an adder behind the stream inputs
    assign full_next   = ((fill == 5'd16) && !pop) || ((fill == 5'd15) && push && !pop);
    assign filled_next = push || (fill > 5'd1) || ((fill == 5'd1) && !pop);

    // Shift register FIFO
    // Every entry moves one place towards the head on a pop, so the head is
    // always entry 0 and the tag check starts from a register. The first
    // free entry takes the stream word in every cycle, and only a push counts
    // it into the fill, which keeps s_audio_valid off the entry enables.
    assign write_index = pop ? fill - 5'd1 : fill;

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (write_index == 5'(i)) begin
                fifo_data[i] <= s_audio_data;
                fifo_chan[i] <= s_audio_chan;
            end else if (pop && (i < DEPTH - 1)) begin
                fifo_data[i] <= fifo_data[(i + 1) % DEPTH];
                fifo_chan[i] <= fifo_chan[(i + 1) % DEPTH];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill    <= '0;
            ready_q <= 1'b0;
        end else begin
            if (push && !pop) begin
                fill <= fill + 5'd1;
            end else if (pop && !push) begin
                fill <= fill - 5'd1;
            end

            ready_q <= hist_clear_done && !full_next;
        end
    end

    // Pop: a word waits and no complete frame does
    // Kept as a register equal to (fill != 0) && !frame_full, because it
    // enables every FIFO entry.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pop <= 1'b0;
        end else begin
            pop <= filled_next && !frame_full_next;
        end
    end

    // Tag check of the word at the head of the FIFO
    // A channel 0 out of order starts a new frame. Any other tag out of order
    // drops the partial frame and every word up to the next channel 0.
    assign head_data = fifo_data[0];
    assign head_chan = fifo_chan[0];
    assign in_order  = (head_chan == expect_chan);
    assign restart   = (head_chan == 3'd0) && !in_order;

    always_comb begin
        if (in_order) begin
            lost_words = 4'd0;
        end else if (restart) begin
            lost_words = {1'b0, expect_chan};
        end else begin
            lost_words = {1'b0, expect_chan} + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < CHANNELS; c++) begin
            if (pop && (in_order || restart) && (head_chan == 3'(c))) begin
                frame_buf[c] <= head_data;
            end
        end
    end

    assign frame_start = (frame_cyc == 12'd0) && hist_clear_done;

    always_comb begin
        if (pop && in_order && (expect_chan == 3'd7)) begin
            frame_full_next = 1'b1;
        end else if (frame_start) begin
            frame_full_next = 1'b0;
        end else begin
            frame_full_next = frame_full;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expect_chan <= '0;
            frame_full  <= 1'b0;
            discard_add <= '0;
        end else begin
            if (pop && in_order) begin
                expect_chan <= expect_chan + 3'd1;
            end else if (pop && restart) begin
                expect_chan <= 3'd1;
            end else if (pop) begin
                expect_chan <= 3'd0;
            end

            frame_full <= frame_full_next;

            if (pop) begin
                discard_add <= lost_words;
            end else begin
                discard_add <= 4'd0;
            end
        end
    end

    // Frame hand-over at frame_cyc = 0
    // After reset repeat_used is set, so an underrun before the first
    // complete frame feeds zero rather than an unwritten frame.
    always_ff @(posedge clk) begin
        if (frame_start && frame_full) begin
            frame_data <= frame_buf;
        end else if (frame_start && repeat_used) begin
            frame_data <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_load  <= 1'b0;
            repeat_used <= 1'b1;
        end else begin
            frame_load <= frame_start;

            if (frame_start) begin
                repeat_used <= !frame_full;
            end
        end
    end

    // Counters, modulo 2^16
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            underrun_count <= '0;
            discard_count  <= '0;
        end else begin
            if (frame_start && !frame_full) begin
                underrun_count <= underrun_count + 16'd1;
            end

            discard_count <= discard_count + 16'(discard_add);
        end
    end

endmodule
