// =============================================================================
// jp_edge_seq.sv -- carrier halves, BD edges, levels and fine codes
// =============================================================================

module jp_edge_seq (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_port_n,
    input  logic [11:0] frame_cyc,
    input  logic        out_enable,
    input  logic        edge_load,
    input  logic [2:0]  edge_chan,
    input  logic [9:0]  edge_pos_a,
    input  logic [9:0]  edge_pos_b,
    output logic [15:0] pwm_level,
    output logic [63:0] pwm_fine
);

    localparam int CHANNELS = 8;
    localparam int OUTPUTS  = 16;

    // Positions waiting for the next half (output 2c = leg A, 2c+1 = leg B)
    logic [OUTPUTS-1:0][9:0] next_pos;

    // Running half of each channel
    logic [OUTPUTS-1:0][9:0]  half_pos;
    logic [CHANNELS-1:0]      half_rising;
    logic [CHANNELS-1:0]      safe;

    // Schedule decode
    logic [CHANNELS-1:0]      half_last;
    logic [CHANNELS-1:0]      next_rising;
    logic [CHANNELS-1:0][4:0] half_cycle;

    // Next output values
    logic [OUTPUTS-1:0]       level_next;
    logic [OUTPUTS-1:0][3:0]  fine_next;

    // Edge positions from the correction unit
    always_ff @(posedge clk) begin
        for (int c = 0; c < CHANNELS; c++) begin
            if (edge_load && (edge_chan == 3'(c))) begin
                next_pos[2*c]   <= edge_pos_a;
                next_pos[2*c+1] <= edge_pos_b;
            end
        end
    end

    // Cycle within the half and direction of the next half
    // Channel c starts its halves at frame_cyc mod 32 = 4c, so the next half
    // of channel 0 starts in the next sub-frame and those of channels 1 to 7
    // in the current one. A half rises in an even sub-frame.
    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            half_cycle[c] = frame_cyc[4:0] - 5'(4 * c);
            half_last[c]  = (half_cycle[c] == 5'd31);

            if (c == 0) begin
                next_rising[c] = frame_cyc[5];
            end else begin
                next_rising[c] = !frame_cyc[5];
            end
        end
    end

    // Half start: positions, direction and enable
    always_ff @(posedge clk) begin
        for (int c = 0; c < CHANNELS; c++) begin
            if (half_last[c]) begin
                half_pos[2*c]   <= next_pos[2*c];
                half_pos[2*c+1] <= next_pos[2*c+1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            half_rising <= '0;
            safe        <= '1;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (half_last[c]) begin
                    half_rising[c] <= next_rising[c];
                end

                if (half_last[c] && next_rising[c]) begin
                    safe[c] <= !out_enable;
                end
            end
        end
    end

    // Level and fine code of each leg
    // The level is the leg's state at the end of the cycle. The edge falls in
    // cycle pos[9:4] at fine step pos[3:0], and pos = 512 gives no edge.
    for (genvar i = 0; i < OUTPUTS; i++) begin : g_leg
        logic [5:0] cycle_wide;
        logic [5:0] edge_cycle;
        logic       before_edge;
        logic       edge_here;

        assign cycle_wide  = {1'b0, half_cycle[i/2]};
        assign edge_cycle  = half_pos[i][9:4];
        assign before_edge = (cycle_wide < edge_cycle);
        assign edge_here   = (cycle_wide == edge_cycle);

        assign level_next[i] = half_rising[i/2] ? before_edge : !before_edge;
        assign fine_next[i]  = edge_here ? half_pos[i][3:0] : 4'd0;
    end

    // Output registers
    // The raw port reset also clears them without a clock, so the outputs are
    // low for the whole of a core reset.
    always_ff @(posedge clk or negedge rst_port_n) begin
        if (!rst_port_n) begin
            pwm_level <= '0;
            pwm_fine  <= '0;
        end else if (!rst_n) begin
            pwm_level <= '0;
            pwm_fine  <= '0;
        end else begin
            for (int i = 0; i < OUTPUTS; i++) begin
                if (safe[i/2]) begin
                    pwm_level[i]       <= 1'b0;
                    pwm_fine[4*i +: 4] <= 4'd0;
                end else if (level_next[i] != pwm_level[i]) begin
                    pwm_level[i]       <= level_next[i];
                    pwm_fine[4*i +: 4] <= fine_next[i];
                end
            end
        end
    end

endmodule
