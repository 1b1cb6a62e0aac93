// =============================================================================
// jp_axil.sv -- AXI4-Lite slave, one access at a time
// =============================================================================

module jp_axil (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    output logic        reg_start,
    output logic        reg_write,
    output logic [11:0] reg_addr,
    output logic [31:0] reg_wdata,
    output logic [3:0]  reg_wstrb,
    input  logic        reg_done,
    input  logic        reg_error,
    input  logic [31:0] reg_rdata
);

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    typedef enum logic [1:0] {
        IDLE,
        WRITE,
        READ
    } state_t;

    state_t state;

    // Holding registers, one per channel
    logic        aw_full;
    logic [11:0] aw_addr;
    logic        w_full;
    logic [31:0] w_data;
    logic [3:0]  w_strb;
    logic        ar_full;
    logic [11:0] ar_addr;

    // Responses
    logic        bvalid_q;
    logic [1:0]  bresp_q;
    logic        rvalid_q;
    logic [1:0]  rresp_q;
    logic [31:0] rdata_q;

    logic aw_take;
    logic w_take;
    logic ar_take;
    logic b_take;
    logic r_take;
    logic write_waiting;
    logic read_waiting;

    // Port handshakes
    // Every ready and valid comes from a register. The AND with the
    // synchronized reset holds them low in the first reset cycle too.
    assign s_axi_awready = !aw_full && rst_n;
    assign s_axi_wready  = !w_full && rst_n;
    assign s_axi_arready = !ar_full && rst_n;
    assign s_axi_bvalid  = bvalid_q && rst_n;
    assign s_axi_rvalid  = rvalid_q && rst_n;
    assign s_axi_bresp   = bresp_q;
    assign s_axi_rresp   = rresp_q;
    assign s_axi_rdata   = rdata_q;

    assign aw_take = s_axi_awvalid && s_axi_awready;
    assign w_take  = s_axi_wvalid && s_axi_wready;
    assign ar_take = s_axi_arvalid && s_axi_arready;
    assign b_take  = s_axi_bvalid && s_axi_bready;
    assign r_take  = s_axi_rvalid && s_axi_rready;

    always_ff @(posedge clk) begin
        if (aw_take) begin
            aw_addr <= s_axi_awaddr;
        end

        if (w_take) begin
            w_data <= s_axi_wdata;
            w_strb <= s_axi_wstrb;
        end

        if (ar_take) begin
            ar_addr <= s_axi_araddr;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aw_full <= 1'b0;
            w_full  <= 1'b0;
            ar_full <= 1'b0;
        end else begin
            if (aw_take) begin
                aw_full <= 1'b1;
            end else if (b_take) begin
                aw_full <= 1'b0;
            end

            if (w_take) begin
                w_full <= 1'b1;
            end else if (b_take) begin
                w_full <= 1'b0;
            end

            if (ar_take) begin
                ar_full <= 1'b1;
            end else if (r_take) begin
                ar_full <= 1'b0;
            end
        end
    end

    // Access order
    // A write goes first when a write and a read are both waiting.
    assign write_waiting = aw_full && w_full && !bvalid_q;
    assign read_waiting  = ar_full && !rvalid_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state     <= IDLE;
            reg_start <= 1'b0;
            bvalid_q  <= 1'b0;
            rvalid_q  <= 1'b0;
            bresp_q   <= RESP_OKAY;
            rresp_q   <= RESP_OKAY;
            rdata_q   <= '0;
        end else begin
            reg_start <= 1'b0;

            case (state)
                IDLE: begin
                    if (write_waiting) begin
                        state     <= WRITE;
                        reg_start <= 1'b1;
                    end else if (read_waiting) begin
                        state     <= READ;
                        reg_start <= 1'b1;
                    end
                end

                WRITE: begin
                    if (reg_done) begin
                        state    <= IDLE;
                        bvalid_q <= 1'b1;
                        bresp_q  <= reg_error ? RESP_SLVERR : RESP_OKAY;
                    end
                end

                READ: begin
                    if (reg_done) begin
                        state    <= IDLE;
                        rvalid_q <= 1'b1;
                        rresp_q  <= reg_error ? RESP_SLVERR : RESP_OKAY;
                        rdata_q  <= reg_rdata;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase

            if (b_take) begin
                bvalid_q <= 1'b0;
            end

            if (r_take) begin
                rvalid_q <= 1'b0;
            end
        end
    end

    // Access to the register file, held for the whole access
    assign reg_write = (state == WRITE);
    assign reg_addr  = (state == READ) ? ar_addr : aw_addr;
    assign reg_wdata = w_data;
    assign reg_wstrb = w_strb;

endmodule
