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

    // Bit index since the first rising edge after reset release
    longint unsigned bit_index;

    initial begin
        for (int r = 0; r < 4; r++) begin
            numerator[r] = 16;
        end
        denominator = 32;
        bit_index   = 0;
        rail_bits   = '0;
    end

    // Density change, takes effect from the next bit
    function automatic void set_density(input int rail, input int unsigned value, input int unsigned base);
        numerator[rail] = value;
        denominator     = base;
    endfunction

    // Bit t of density m/d is floor((t+1)m/d) - floor(tm/d).
    function automatic logic stream_bit(input longint unsigned t, input int unsigned m);
        longint unsigned high;
        longint unsigned low;
        high = ((t + 1) * m) / denominator;
        low  = (t * m) / denominator;
        return logic'(high != low);
    endfunction

    // Bits change this long after a rail clock edge
    localparam realtime DRIVE_DELAY = 1.0;

    initial begin
        forever begin
            @(posedge clk_rail);
            #(DRIVE_DELAY);
            if (!rst_rail_n) begin
                bit_index = 0;
            end else begin
                for (int r = 0; r < 4; r++) begin
                    rail_bits[r] = stream_bit(bit_index, numerator[r]);
                end
                bit_index = bit_index + 1;
            end
        end
    end

endmodule
