// =============================================================================
// jp_cfg_regs.sv -- configuration registers and SRAM window requests
// =============================================================================

module jp_cfg_regs (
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

    output logic        win_req,
    output logic [1:0]  win_sel,
    output logic        win_we,
    output logic [7:0]  win_addr,
    output logic [31:0] win_wdata,
    output logic [31:0] win_wmask,
    input  logic        win_ack,
    input  logic [31:0] win_rdata,
    input  logic        win_err,

    output logic        swap_req,
    output logic        swap_pending,
    output logic        swap_page,
    input  logic        swap_done,
    output logic        out_enable,

    input  logic        core_in_reset,
    input  logic        active_page,
    input  logic        coef_valid,
    input  logic [15:0] underrun_count,
    input  logic [15:0] discard_count,
    input  logic [63:0] rail_value,
    input  logic [3:0]  rail_stale,
    input  logic [3:0]  rail_mute
);

    localparam logic [31:0] ID_VALUE = 32'h4A50_0100;

    // Register word index, address bits [9:2]
    localparam logic [7:0] INDEX_ID       = 8'd0;
    localparam logic [7:0] INDEX_CTRL     = 8'd1;
    localparam logic [7:0] INDEX_STATUS   = 8'd2;
    localparam logic [7:0] INDEX_SWAP     = 8'd3;
    localparam logic [7:0] INDEX_UNDERRUN = 8'd4;
    localparam logic [7:0] INDEX_DISCARD  = 8'd5;
    localparam logic [7:0] INDEX_RAIL0    = 8'd6;
    localparam logic [7:0] INDEX_RAIL1    = 8'd7;
    localparam logic [7:0] INDEX_RAIL2    = 8'd8;
    localparam logic [7:0] INDEX_RAIL3    = 8'd9;

    typedef enum logic [1:0] {
        IDLE,
        WAIT_ACK_LOW,
        WAIT_ACK
    } state_t;

    state_t state;

    // Access bus from the AXI slave
    logic        reg_start;
    logic        reg_write;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic [3:0]  reg_wstrb;
    logic        reg_done;
    logic        reg_error;
    logic [31:0] reg_rdata;

    // Registers
    logic        out_en;
    logic        swap_wait;

    // Decode
    logic        window;
    logic [7:0]  index;
    logic        reg_mapped;
    logic        reg_writable;
    logic [31:0] reg_value;
    logic        window_refused;

    jp_axil u_axil (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .reg_start     (reg_start),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_wstrb     (reg_wstrb),
        .reg_done      (reg_done),
        .reg_error     (reg_error),
        .reg_rdata     (reg_rdata)
    );

    // Address decode
    assign window = (reg_addr[11:10] != 2'b00);
    assign index  = reg_addr[9:2];

    always_comb begin
        reg_mapped   = 1'b1;
        reg_writable = 1'b0;
        reg_value    = '0;

        case (index)
            INDEX_ID: begin
                reg_value = ID_VALUE;
            end

            INDEX_CTRL: begin
                reg_writable = 1'b1;
                reg_value    = {31'd0, out_en};
            end

            INDEX_STATUS: begin
                reg_value = {20'd0, rail_mute, rail_stale, core_in_reset, coef_valid, active_page, swap_pending};
            end

            INDEX_SWAP: begin
                reg_writable = 1'b1;
                reg_value    = {31'd0, swap_page};
            end

            INDEX_UNDERRUN: begin
                reg_value = {16'd0, underrun_count};
            end

            INDEX_DISCARD: begin
                reg_value = {16'd0, discard_count};
            end

            INDEX_RAIL0: begin
                reg_value = {16'd0, rail_value[15:0]};
            end

            INDEX_RAIL1: begin
                reg_value = {16'd0, rail_value[31:16]};
            end

            INDEX_RAIL2: begin
                reg_value = {16'd0, rail_value[47:32]};
            end

            INDEX_RAIL3: begin
                reg_value = {16'd0, rail_value[63:48]};
            end

            default: begin
                reg_mapped = 1'b0;
            end
        endcase
    end

    // Page swap request
    // The request falls when the half-band's swap_done is seen, and the swap
    // stays pending until swap_done is seen low again. A core reset clears
    // swap_done, so a swap still pending when it is seen is requested again
    // and taken at frame_cyc 0 after the reset.
    assign swap_pending = swap_req || swap_wait;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_en    <= 1'b0;
            swap_req  <= 1'b0;
            swap_wait <= 1'b0;
            swap_page <= 1'b0;
        end else begin
            if (reg_start && reg_write && !window && (index == INDEX_CTRL) && reg_wstrb[0]) begin
                out_en <= reg_wdata[0];
            end

            if (reg_start && reg_write && !window && (index == INDEX_SWAP) && reg_wstrb[0] && !swap_pending) begin
                swap_req  <= 1'b1;
                swap_page <= reg_wdata[0];
            end else if (core_in_reset) begin
                swap_req  <= swap_req || swap_wait;
                swap_wait <= 1'b0;
            end else if (swap_req && swap_done) begin
                swap_req  <= 1'b0;
                swap_wait <= 1'b1;
            end else if (swap_wait && !swap_done) begin
                swap_wait <= 1'b0;
            end
        end
    end

    assign out_enable = out_en && coef_valid;

    // Window request, a level held until the core acknowledges
    // A new request waits for the acknowledge of the last one to fall. The
    // core domain in reset refuses the access at once.
    assign window_refused = core_in_reset;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state   <= IDLE;
            win_req <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (reg_start && window && !window_refused) begin
                        if (win_ack) begin
                            state <= WAIT_ACK_LOW;
                        end else begin
                            state   <= WAIT_ACK;
                            win_req <= 1'b1;
                        end
                    end
                end

                WAIT_ACK_LOW: begin
                    if (window_refused) begin
                        state <= IDLE;
                    end else if (!win_ack) begin
                        state   <= WAIT_ACK;
                        win_req <= 1'b1;
                    end
                end

                WAIT_ACK: begin
                    if (win_ack || window_refused) begin
                        state   <= IDLE;
                        win_req <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign win_sel   = reg_addr[11:10] - 2'd1;
    assign win_we    = reg_write;
    assign win_addr  = reg_addr[9:2];
    assign win_wdata = reg_wdata;
    assign win_wmask = {{8{reg_wstrb[3]}}, {8{reg_wstrb[2]}}, {8{reg_wstrb[1]}}, {8{reg_wstrb[0]}}};

    // Answer to the AXI slave
    // An acknowledge that meets a core reset still counts, because the access
    // was performed.
    always_comb begin
        reg_done  = 1'b0;
        reg_error = 1'b0;
        reg_rdata = '0;

        if (reg_start && !window) begin
            reg_done = 1'b1;

            if (!reg_mapped) begin
                reg_error = 1'b1;
            end else if (reg_write && !reg_writable) begin
                reg_error = 1'b1;
            end else if (reg_write && (index == INDEX_SWAP) && reg_wstrb[0] && swap_pending) begin
                reg_error = 1'b1;
            end else if (!reg_write) begin
                reg_rdata = reg_value;
            end
        end else if (reg_start && window && window_refused) begin
            reg_done  = 1'b1;
            reg_error = 1'b1;
        end else if ((state == WAIT_ACK) && win_ack) begin
            reg_done  = 1'b1;
            reg_error = win_err;

            if (!win_err && !reg_write) begin
                reg_rdata = win_rdata;
            end
        end else if ((state != IDLE) && window_refused) begin
            reg_done  = 1'b1;
            reg_error = 1'b1;
        end
    end

endmodule
