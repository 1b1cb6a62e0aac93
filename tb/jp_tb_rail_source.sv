// ============================================================================
// jp_tb_rail_source.sv -- sigma-delta rail bitstreams of set density
// ============================================================================

module jp_tb_rail_source (
    input  logic       clk_rail,
    input  logic       rst_rail_n,
    output logic [3:0] rail_bits
);

    // Density of rail r is numerator[r] / denominator.
    // Nominal rail (16384) is 16/32 of full density.
    int unsigned numerator [4];
    int unsigned denominator;

    // First-order modulator per rail: bit t of a constant density m/d is
    // floor((t+1)m/d) - floor(tm/d), t counted from the first rising edge
    // after reset release, and a density may change between bits
    longint unsigned accumulator [4];

    // Bits change this long after a rail clock edge
    localparam realtime DRIVE_DELAY = 1.0;

    initial begin
        for (int r = 0; r < 4; r++) begin
            numerator[r]   = 16;
            accumulator[r] = 0;
        end
        denominator = 32;
        rail_bits   = '0;
    end

    // Density change, takes effect from the next bit. A new denominator
    // restarts the modulators.
    function automatic void set_density(input int rail, input int unsigned value, input int unsigned base);
        if (base != denominator) begin
            for (int r = 0; r < 4; r++) begin
                accumulator[r] = 0;
            end
        end
        numerator[rail] = value;
        denominator     = base;
    endfunction

    initial begin
        forever begin
            @(posedge clk_rail);
            #(DRIVE_DELAY);
            for (int r = 0; r < 4; r++) begin
                if (!rst_rail_n) begin
                    accumulator[r] = 0;
                end else begin
                    accumulator[r] += numerator[r];
                    rail_bits[r]   = (accumulator[r] >= denominator);
                    if (accumulator[r] >= denominator) begin
                        accumulator[r] -= denominator;
                    end
                end
            end
        end
    end

endmodule
