// ============================================================================
// jp_corr_csa_tree.sv -- carry-save reduction of partial-product rows
// ============================================================================

module jp_corr_csa_tree #(
    parameter int ROWS  = 3,
    parameter int WIDTH = 8
) (
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

    // Rows left after a number of 3:2 levels
    function automatic int rows_after(input int levels);
        int count;
        count = ROWS;
        for (int level = 0; level < levels; level++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int count;
        int levels;
        count  = ROWS;
        levels = 0;
        while (count > 2) begin
            count  = count - count / 3;
            levels = levels + 1;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    // Each group of three rows becomes a sum row and a shifted carry row;
    // the rows left over pass to the next level unchanged. Sums wrap at
    // WIDTH bits.
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int IN_ROWS  = rows_after(level);
        localparam int GROUPS   = IN_ROWS / 3;
        localparam int OUT_ROWS = rows_after(level + 1);

        logic [WIDTH-1:0] level_in  [IN_ROWS];
        logic [WIDTH-1:0] level_out [OUT_ROWS];

        for (genvar row = 0; row < IN_ROWS; row++) begin : g_in
            if (level == 0) begin : g_first
                assign level_in[row] = rows[row];
            end else begin : g_next
                assign level_in[row] = g_level[level-1].level_out[row];
            end
        end

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;
            logic [WIDTH-1:0] majority;

            assign a        = level_in[3*group];
            assign b        = level_in[3*group+1];
            assign c        = level_in[3*group+2];
            assign majority = (a & b) | (a & c) | (b & c);

            assign level_out[2*group]   = a ^ b ^ c;
            assign level_out[2*group+1] = majority << 1;
        end

        for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
            assign level_out[row-GROUPS] = level_in[row];
        end
    end

    if (LEVELS == 0) begin : g_no_level
        assign sum = rows[0];
        if (ROWS > 1) begin : g_two_rows
            assign carry = rows[1];
        end else begin : g_one_row
            assign carry = '0;
        end
    end else begin : g_levels
        assign sum   = g_level[LEVELS-1].level_out[0];
        assign carry = g_level[LEVELS-1].level_out[1];
    end

endmodule
