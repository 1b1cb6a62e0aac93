// =============================================================================
// jp_sched.sv -- free-running frame cycle counter
// =============================================================================

module jp_sched (
    input  logic        clk,
    input  logic        rst_n,
    output logic [11:0] frame_cyc
);

    localparam logic [11:0] LAST_CYCLE = 12'd2815;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_cyc <= '0;
        end else if (frame_cyc == LAST_CYCLE) begin
            frame_cyc <= '0;
        end else begin
            frame_cyc <= frame_cyc + 12'd1;
        end
    end

endmodule
