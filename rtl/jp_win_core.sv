// =============================================================================
// jp_win_core.sv -- SRAM window accesses in the core domain
// =============================================================================

module jp_win_core (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        win_req,
    input  logic [1:0]  win_sel,
    input  logic        win_we,
    input  logic [7:0]  win_addr,
    input  logic [31:0] win_wdata,
    input  logic [31:0] win_wmask,
    output logic        win_ack,
    output logic [31:0] win_rdata,
    output logic        win_err,

    input  logic        active_page,
    input  logic        swap_pending,

    output logic        acc_coef_valid,
    output logic        acc_coef_we,
    output logic [7:0]  acc_coef_addr,
    output logic [31:0] acc_coef_wdata,
    output logic [31:0] acc_coef_wmask,
    input  logic        acc_coef_done,
    input  logic [31:0] acc_coef_rdata,

    output logic        acc_a_valid,
    output logic        acc_a_we,
    output logic [7:0]  acc_a_addr,
    output logic [31:0] acc_a_wdata,
    output logic [31:0] acc_a_wmask,
    input  logic        acc_a_done,
    input  logic [31:0] acc_a_rdata,

    output logic        acc_b_valid,
    output logic        acc_b_we,
    output logic [7:0]  acc_b_addr,
    output logic [31:0] acc_b_wdata,
    output logic [31:0] acc_b_wmask,
    input  logic        acc_b_done,
    input  logic [31:0] acc_b_rdata
);

    localparam logic [1:0] SEL_COEF = 2'd0;
    localparam logic [1:0] SEL_A    = 2'd1;
    localparam logic [1:0] SEL_B    = 2'd2;

    typedef enum logic [2:0] {
        STALE,
        IDLE,
        CHECK,
        BUSY,
        DONE
    } state_t;

    state_t state;

    // Copy of the request
    logic [1:0]  sel;
    logic        we;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic [31:0] wmask;

    logic        abandoned;
    logic        refused;
    logic        owner_done;
    logic [31:0] owner_rdata;

    always_ff @(posedge clk) begin
        if ((state == IDLE) && win_req) begin
            sel   <= win_sel;
            we    <= win_we;
            addr  <= win_addr;
            wdata <= win_wdata;
            wmask <= win_wmask;
        end
    end

    // Page rules
    // The active page is never written, and no coefficient is written while
    // a swap is pending, so a filter output never mixes two sets.
    always_comb begin
        refused = 1'b0;

        if (sel == 2'd3) begin
            refused = 1'b1;
        end else if ((sel == SEL_COEF) && we && (swap_pending || (addr[7] == active_page))) begin
            refused = 1'b1;
        end
    end

    always_comb begin
        case (sel)
            SEL_A: begin
                owner_done  = acc_a_done;
                owner_rdata = acc_a_rdata;
            end

            SEL_B: begin
                owner_done  = acc_b_done;
                owner_rdata = acc_b_rdata;
            end

            default: begin
                owner_done  = acc_coef_done;
                owner_rdata = acc_coef_rdata;
            end
        endcase
    end

    // Handshake
    // A request still high in STALE, the first cycle after reset, was issued
    // before the reset, so it is answered with an error and never performed.
    // A request that falls while its owner is busy was withdrawn by a
    // configuration reset. The owner finishes and no acknowledge is given.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state          <= STALE;
            win_ack        <= 1'b0;
            win_err        <= 1'b0;
            abandoned      <= 1'b0;
            acc_coef_valid <= 1'b0;
            acc_a_valid    <= 1'b0;
            acc_b_valid    <= 1'b0;
        end else begin
            case (state)
                STALE: begin
                    if (win_req) begin
                        state   <= DONE;
                        win_ack <= 1'b1;
                        win_err <= 1'b1;
                    end else begin
                        state <= IDLE;
                    end
                end

                IDLE: begin
                    if (win_req) begin
                        state <= CHECK;
                    end
                end

                CHECK: begin
                    if (!win_req) begin
                        state <= IDLE;
                    end else if (refused) begin
                        state   <= DONE;
                        win_ack <= 1'b1;
                        win_err <= 1'b1;
                    end else begin
                        state          <= BUSY;
                        abandoned      <= 1'b0;
                        acc_coef_valid <= (sel == SEL_COEF);
                        acc_a_valid    <= (sel == SEL_A);
                        acc_b_valid    <= (sel == SEL_B);
                    end
                end

                BUSY: begin
                    if (!win_req) begin
                        abandoned <= 1'b1;
                    end

                    if (owner_done) begin
                        acc_coef_valid <= 1'b0;
                        acc_a_valid    <= 1'b0;
                        acc_b_valid    <= 1'b0;

                        if (abandoned || !win_req) begin
                            state <= IDLE;
                        end else begin
                            state   <= DONE;
                            win_ack <= 1'b1;
                            win_err <= 1'b0;
                        end
                    end
                end

                DONE: begin
                    if (!win_req) begin
                        state   <= IDLE;
                        win_ack <= 1'b0;
                        win_err <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if ((state == BUSY) && owner_done) begin
            win_rdata <= owner_rdata;
        end
    end

    // One copy for every owner, one valid each
    assign acc_coef_we    = we;
    assign acc_coef_addr  = addr;
    assign acc_coef_wdata = wdata;
    assign acc_coef_wmask = wmask;
    assign acc_a_we       = we;
    assign acc_a_addr     = addr;
    assign acc_a_wdata    = wdata;
    assign acc_a_wmask    = wmask;
    assign acc_b_we       = we;
    assign acc_b_addr     = addr;
    assign acc_b_wdata    = wdata;
    assign acc_b_wmask    = wmask;

endmodule
