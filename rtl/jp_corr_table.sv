// ============================================================================
// jp_corr_table.sv -- dead-time table with its window port
// ============================================================================

module jp_corr_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        path_read,
    input  logic [7:0]  path_addr,
    input  logic        acc_valid,
    input  logic        acc_we,
    input  logic [7:0]  acc_addr,
    input  logic [31:0] acc_wdata,
    input  logic [31:0] acc_wmask,
    output logic        acc_done,
    output logic [31:0] read_data
);

    // ------------------------------------------------------------------------
    // Window access
    // ------------------------------------------------------------------------

    // A window access takes any cycle in which the data path does not read.
    // It is done two cycles later, with the read data registered.
    logic take;
    logic taken;
    logic busy;

    assign take = acc_valid && !busy && !path_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            taken    <= 1'b0;
            acc_done <= 1'b0;
            busy     <= 1'b0;
        end else begin
            taken    <= take;
            acc_done <= taken;
            busy     <= take || (busy && !acc_done);
        end
    end

    // ------------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------------

    logic        memory_enable;
    logic        memory_write;
    logic [7:0]  memory_addr;
    logic [31:0] memory_rdata;

    assign memory_enable = path_read || take;
    assign memory_write  = take && acc_we;
    assign memory_addr   = path_read ? path_addr : acc_addr;

    jp_sram_256x32 u_memory (
        .clk    (clk),
        .enable (memory_enable),
        .write  (memory_write),
        .addr   (memory_addr),
        .wdata  (acc_wdata),
        .wmask  (acc_wmask),
        .rdata  (memory_rdata)
    );

    // ------------------------------------------------------------------------
    // Read data register
    // ------------------------------------------------------------------------

    // The memory output arrives late in the cycle after a read, so it is
    // registered before any use. The gate opens after every read, from the
    // data path or the window.
    logic read_last;
    logic read_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_last <= 1'b0;
        end else begin
            read_last <= path_read || (take && !acc_we);
        end
    end

    jp_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_last),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= memory_rdata;
    end

endmodule
