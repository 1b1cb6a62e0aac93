// =============================================================================
// jp_fw_csa_tree.sv -- carry-save reduction of rows to two
// =============================================================================

module jp_fw_csa_tree #(
    parameter int ROWS  = 3,
    parameter int WIDTH = 8
) (
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

    // Rows left after a number of 3:2 levels
    function automatic int rows_after(input int count, input int levels);
        int remaining;
        remaining = count;
        for (int level = 0; level < levels; level++) begin
            remaining = 2 * (remaining / 3) + remaining % 3;
        end
        return remaining;
    endfunction

    function automatic int level_count(input int count);
        int levels;
        levels = 0;
        while (rows_after(count, levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count(ROWS);

    // Every sum is taken modulo 2^WIDTH
    logic [WIDTH-1:0] level_rows [LEVELS+1][ROWS];

    for (genvar row = 0; row < ROWS; row++) begin : g_input
        assign level_rows[0][row] = rows[row];
    end

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int COUNT  = rows_after(ROWS, level);
        localparam int GROUPS = COUNT / 3;
        localparam int NEXT   = 2 * GROUPS + COUNT % 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_adder
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;
            logic [WIDTH-1:0] majority;

            assign a = level_rows[level][3*group];
            assign b = level_rows[level][3*group+1];
            assign c = level_rows[level][3*group+2];
            assign majority = (a & b) | (a & c) | (b & c);
            assign level_rows[level+1][2*group] = a ^ b ^ c;
            assign level_rows[level+1][2*group+1] = majority << 1;
        end

        for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
            assign level_rows[level+1][row-GROUPS] = level_rows[level][row];
        end

        for (genvar row = NEXT; row < ROWS; row++) begin : g_unused
            assign level_rows[level+1][row] = '0;
        end
    end

    assign sum = level_rows[LEVELS][0];

    if (ROWS > 1) begin : g_carry
        assign carry = level_rows[LEVELS][1];
    end else begin : g_no_carry
        assign carry = '0;
    end

endmodule
