// =============================================================================
// jp_fw_window.sv -- Farrow holding registers and rotating sample windows
// =============================================================================

module jp_fw_window (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             hb_valid,
    input  logic [2:0]       hb_chan,
    input  logic             hb_phase,
    input  logic [24:0]      hb_data,
    input  logic             rotate,
    input  logic             push,
    input  logic             push_phase,
    input  logic [2:0]       head_chan,
    output logic [3:0][24:0] head_window
);

    localparam int CHANNELS = 8;
    localparam int HOLDS = 2 * CHANNELS;
    localparam int TAPS = 4;
    localparam logic [2:0] FULL = 3'd4;

    // -------------------------------------------------------------------------
    // Holding registers, one per channel and phase
    // -------------------------------------------------------------------------

    // A flag marks a holding register written since reset; an unwritten one
    // is pushed as zero, so the data bits need no reset.
    logic [HOLDS-1:0]       written;
    logic [HOLDS-1:0][24:0] hold;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            written <= '0;
        end else if (hb_valid) begin
            written[{hb_chan, hb_phase}] <= 1'b1;
        end
    end

    for (genvar index = 0; index < HOLDS; index++) begin : g_hold
        logic        write;
        logic        hold_clk;
        logic [24:0] value;

        assign write = hb_valid && ({hb_chan, hb_phase} == 4'(index));

        jp_clock_gate u_gate (
            .clk         (clk),
            .enable      (write),
            .test_enable (scan_en),
            .gated_clk   (hold_clk)
        );

        always_ff @(posedge hold_clk) begin
            value <= hb_data;
        end

        assign hold[index] = value;
    end

    // -------------------------------------------------------------------------
    // Windows: a ring of eight channels, rotated after each read of the head
    // -------------------------------------------------------------------------

    // The head leaves for the tail, shifted by one sample when it is pushed.
    // Each entry keeps its own fill count (pushes since reset, up to 4), and
    // the older positions of a window that is not yet full read as zero.
    logic [CHANNELS-1:0][TAPS-1:0][24:0] window;
    logic [CHANNELS-1:0][2:0]            fill;
    logic                                ring_clk;
    logic [24:0]                         incoming;
    logic [TAPS-1:0][24:0]               tail_window;
    logic [2:0]                          tail_fill;

    jp_clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (rotate),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

    assign incoming = written[{head_chan, push_phase}] ? hold[{head_chan, push_phase}] : '0;

    always_comb begin
        tail_window = window[0];
        tail_fill = fill[0];
        if (push) begin
            tail_window = {incoming, window[0][3], window[0][2], window[0][1]};
            if (fill[0] != FULL) begin
                tail_fill = fill[0] + 3'd1;
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        for (int entry = 0; entry < CHANNELS - 1; entry++) begin
            window[entry] <= window[entry+1];
        end
        window[CHANNELS-1] <= tail_window;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill <= '0;
        end else if (rotate) begin
            for (int entry = 0; entry < CHANNELS - 1; entry++) begin
                fill[entry] <= fill[entry+1];
            end
            fill[CHANNELS-1] <= tail_fill;
        end
    end

    // -------------------------------------------------------------------------
    // Head window
    // -------------------------------------------------------------------------

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_read
        assign head_window[tap] = (3'(tap) + fill[0] >= FULL) ? window[0][tap] : '0;
    end

endmodule
