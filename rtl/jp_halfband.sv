// =============================================================================
// jp_halfband.sv -- half-band interpolator by two, eight channels
// =============================================================================

module jp_halfband (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [11:0]  frame_cyc,
    input  logic         frame_load,
    input  logic [191:0] frame_data,
    output logic         hist_clear_done,
    output logic         hb_valid,
    output logic [2:0]   hb_chan,
    output logic         hb_phase,
    output logic [24:0]  hb_data,
    input  logic         swap_req,
    input  logic         swap_page,
    output logic         swap_done,
    output logic         active_page,
    output logic         coef_valid,
    input  logic         acc_valid,
    input  logic         acc_we,
    input  logic [7:0]   acc_addr,
    input  logic [31:0]  acc_wdata,
    input  logic [31:0]  acc_wmask,
    output logic         acc_done,
    output logic [31:0]  acc_rdata
);

    localparam int STAGES = 6;
    localparam logic [5:0] LAST_PAIR = 6'd31;
    localparam logic [5:0] CENTRE = 6'd32;

    // -------------------------------------------------------------------------
    // Coefficient pages
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active_page <= 1'b0;
            coef_valid <= 1'b0;
            swap_done <= 1'b0;
        end else if (!swap_req) begin
            swap_done <= 1'b0;
        end else if (frame_cyc == 12'd0 && !swap_done) begin
            active_page <= swap_page;
            coef_valid <= 1'b1;
            swap_done <= 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // History clear after reset
    // -------------------------------------------------------------------------

    logic       clear_active;
    logic [7:0] clear_addr;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_active <= 1'b1;
            clear_addr <= 8'd0;
            hist_clear_done <= 1'b0;
        end else begin
            if (clear_active) begin
                clear_addr <= clear_addr + 8'd1;
            end
            if (clear_addr == 8'd255) begin
                clear_active <= 1'b0;
            end
            hist_clear_done <= ~clear_active;
        end
    end

    // -------------------------------------------------------------------------
    // Burst sequencer
    // -------------------------------------------------------------------------

    logic       frame_pending;
    logic       burst_start;
    logic       burst_active;
    logic       write_phase;
    logic [1:0] write_slot;
    logic [2:0] read_chan;
    logic [5:0] read_step;
    logic [5:0] frame_index;
    logic       read_cycle;
    logic       centre_step;
    logic       last_read;

    assign burst_start = frame_pending & ~clear_active & ~burst_active;
    assign read_cycle = burst_active & ~write_phase;
    assign centre_step = (read_step == CENTRE);
    assign last_read = centre_step & (read_chan == 3'd7);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_pending <= 1'b0;
        end else if (frame_load) begin
            frame_pending <= 1'b1;
        end else if (burst_start) begin
            frame_pending <= 1'b0;
        end
    end

    // Write the eight new samples in four cycles, then read 33 steps per channel
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            burst_active <= 1'b0;
            write_phase <= 1'b0;
            write_slot <= 2'd0;
            read_chan <= 3'd0;
            read_step <= 6'd0;
            frame_index <= 6'd0;
        end else if (burst_start) begin
            burst_active <= 1'b1;
            write_phase <= 1'b1;
        end else if (write_phase) begin
            write_slot <= write_slot + 2'd1;
            if (write_slot == 2'd3) begin
                write_phase <= 1'b0;
            end
        end else if (read_cycle) begin
            if (centre_step) begin
                read_step <= 6'd0;
                read_chan <= read_chan + 3'd1;
            end else begin
                read_step <= read_step + 6'd1;
            end
            if (last_read) begin
                burst_active <= 1'b0;
                frame_index <= frame_index + 6'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // History port registers
    // -------------------------------------------------------------------------

    logic [3:0] next_hist_enable;
    logic       next_hist_write;
    logic [7:0] next_addr_a;
    logic [7:0] next_addr_b;
    logic [3:0] hist_enable;
    logic       hist_write;
    logic       hist_zero;
    logic [1:0] hist_slot;
    logic [7:0] hist_addr_a;
    logic [7:0] hist_addr_b;

    // Enable bits: copy A bank 0, copy B bank 0, copy A bank 1, copy B bank 1.
    // The centre step reads copy B only.
    always_comb begin
        next_hist_enable = 4'b0000;
        next_hist_write = 1'b0;
        next_addr_a = {read_chan[1:0], frame_index - read_step};
        next_addr_b = {read_chan[1:0], frame_index + 6'd1 + read_step};
        if (clear_active) begin
            next_hist_enable = 4'b1111;
            next_hist_write = 1'b1;
            next_addr_a = clear_addr;
            next_addr_b = clear_addr;
        end else if (write_phase) begin
            next_hist_enable = 4'b1111;
            next_hist_write = 1'b1;
            next_addr_a = {write_slot, frame_index};
            next_addr_b = {write_slot, frame_index};
        end else if (read_cycle) begin
            next_hist_enable[0] = ~read_chan[2] & ~centre_step;
            next_hist_enable[1] = ~read_chan[2];
            next_hist_enable[2] = read_chan[2] & ~centre_step;
            next_hist_enable[3] = read_chan[2];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hist_enable <= 4'b0000;
            hist_write <= 1'b0;
            hist_zero <= 1'b0;
        end else begin
            hist_enable <= next_hist_enable;
            hist_write <= next_hist_write;
            hist_zero <= clear_active;
        end
    end

    always_ff @(posedge clk) begin
        hist_addr_a <= next_addr_a;
        hist_addr_b <= next_addr_b;
        hist_slot <= write_slot;
    end

    // -------------------------------------------------------------------------
    // Coefficient port registers and window access
    // -------------------------------------------------------------------------

    logic       coef_enable;
    logic       coef_write;
    logic [7:0] coef_addr;
    logic [1:0] access_stage;
    logic       access_busy;
    logic       access_start;

    assign access_busy = (|access_stage) | acc_done;
    assign access_start = acc_valid & ~access_busy & ~read_cycle;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            coef_enable <= 1'b0;
            coef_write <= 1'b0;
            access_stage <= 2'b00;
            acc_done <= 1'b0;
        end else begin
            coef_enable <= read_cycle | access_start;
            coef_write <= access_start & acc_we;
            access_stage <= {access_stage[0], access_start};
            acc_done <= access_stage[1];
        end
    end

    always_ff @(posedge clk) begin
        coef_addr <= read_cycle ? {active_page, 1'b0, read_step} : acc_addr;
    end

    // -------------------------------------------------------------------------
    // Step pipeline
    // -------------------------------------------------------------------------

    // Stage k is loaded at the end of the k-th cycle after the start cycle
    logic [STAGES-1:0] pipe_valid;
    logic [1:0]        pipe_bank;
    logic [STAGES-1:0] pipe_centre;
    logic [STAGES-2:0] pipe_first;
    logic [STAGES-1:0] pipe_last;
    logic [2:0]        pipe_chan [STAGES];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pipe_valid <= '0;
            pipe_bank <= '0;
            pipe_centre <= '0;
            pipe_first <= '0;
            pipe_last <= '0;
            for (int k = 0; k < STAGES; k++) begin
                pipe_chan[k] <= 3'd0;
            end
        end else begin
            pipe_valid <= {pipe_valid[STAGES-2:0], read_cycle};
            pipe_bank <= {pipe_bank[0], read_chan[2]};
            pipe_centre <= {pipe_centre[STAGES-2:0], centre_step};
            pipe_first <= {pipe_first[STAGES-3:0], (read_step == 6'd0) | centre_step};
            pipe_last <= {pipe_last[STAGES-2:0], (read_step == LAST_PAIR) | centre_step};
            pipe_chan[0] <= read_chan;
            for (int k = 1; k < STAGES; k++) begin
                pipe_chan[k] <= pipe_chan[k-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hb_valid <= 1'b0;
            hb_chan <= 3'd0;
            hb_phase <= 1'b0;
        end else begin
            hb_valid <= pipe_valid[STAGES-1] & pipe_last[STAGES-1];
            hb_chan <= pipe_chan[STAGES-1];
            hb_phase <= pipe_centre[STAGES-1];
        end
    end

    // -------------------------------------------------------------------------
    // Clock gate of the data path
    // -------------------------------------------------------------------------

    logic gate_enable;
    logic gated_clk;

    assign gate_enable = burst_active | (|pipe_valid) | acc_valid;

    jp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // -------------------------------------------------------------------------
    // Sample write data
    // -------------------------------------------------------------------------

    // frame_data holds from the hand-over to the next one, so the samples
    // are taken from it directly in the write phase.
    logic [23:0] wdata_bank0;
    logic [23:0] wdata_bank1;

    always_comb begin
        wdata_bank0 = frame_data[24*hist_slot +: 24];
        wdata_bank1 = frame_data[96 + 24*hist_slot +: 24];
        if (hist_zero) begin
            wdata_bank0 = 24'd0;
            wdata_bank1 = 24'd0;
        end
    end

    // -------------------------------------------------------------------------
    // Memories and data path
    // -------------------------------------------------------------------------

    logic [23:0] tap_a;
    logic [23:0] tap_b;
    logic [31:0] coef_rdata;
    logic [31:0] coef_word;

    jp_hb_history u_history (
        .clk         (clk),
        .gated_clk   (gated_clk),
        .enable      (hist_enable),
        .write       (hist_write),
        .addr_a      (hist_addr_a),
        .addr_b      (hist_addr_b),
        .wdata_bank0 (wdata_bank0),
        .wdata_bank1 (wdata_bank1),
        .bank_select (pipe_bank[1]),
        .tap_a       (tap_a),
        .tap_b       (tap_b)
    );

    // Window write data comes straight from the window registers, which
    // hold it until acc_done.
    jp_sram_256x32 u_coefficients (
        .clk    (clk),
        .enable (coef_enable),
        .write  (coef_write),
        .addr   (coef_addr),
        .wdata  (acc_wdata),
        .wmask  (acc_wmask),
        .rdata  (coef_rdata)
    );

    always_ff @(posedge gated_clk) begin
        coef_word <= coef_rdata;
    end

    assign acc_rdata = coef_word;

    jp_hb_mac u_mac (
        .gated_clk     (gated_clk),
        .tap_a         (tap_a),
        .tap_b         (tap_b),
        .coefficient   (coef_word[17:0]),
        .centre        (pipe_centre[2]),
        .first         (pipe_first[4]),
        .output_enable (coef_valid),
        .result        (hb_data)
    );

endmodule
