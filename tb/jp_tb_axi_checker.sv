// ============================================================================
// jp_tb_axi_checker.sv -- AXI4-Lite slave timing checked every cycle
// ============================================================================

module jp_tb_axi_checker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] awaddr,
    input  logic        awvalid,
    input  logic        awready,
    input  logic        wvalid,
    input  logic        wready,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    input  logic        bready,
    input  logic [11:0] araddr,
    input  logic        arvalid,
    input  logic        arready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rvalid,
    input  logic        rready
);

    import jp_tb_pkg::*;

    // Configuration cycles from the completing handshake to the response
    localparam int RESPONSE_CYCLES = 3;

    // Longest window access: the half-band burst (149 configuration cycles) and the crossing
    int          window_limit;

    int unsigned errors;
    int unsigned checked_cycles;
    int unsigned register_responses;
    int unsigned window_responses;
    int          longest_window;

    // Configuration cycle count and reset port at the last two rising edges
    longint      cycle;
    logic        port_at_edge [2];

    // Reference of the slave: holding registers and accesses in progress
    bit          aw_held;
    bit          w_held;
    bit          ar_held;
    logic [11:0] write_address;
    logic [11:0] read_address;
    longint      write_complete;
    longint      read_complete;
    bit          write_waiting;
    bit          read_waiting;
    bit          write_contended;
    bit          read_contended;

    // Last cycle's outputs, for the hold rules
    logic        last_bvalid;
    logic        last_bready;
    logic [1:0]  last_bresp;
    logic        last_rvalid;
    logic        last_rready;
    logic [31:0] last_rdata;
    logic [1:0]  last_rresp;

    initial begin
        window_limit       = 200;
        errors             = 0;
        checked_cycles     = 0;
        register_responses = 0;
        window_responses   = 0;
        longest_window     = 0;
        cycle              = 0;
        port_at_edge[0]    = 1'b0;
        port_at_edge[1]    = 1'b0;
        reset_reference();
        last_bvalid        = 0;
        last_bready        = 0;
        last_bresp         = 0;
        last_rvalid        = 0;
        last_rready        = 0;
        last_rdata         = 0;
        last_rresp         = 0;
    end

    function automatic void report(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR axi at %0.3f us: %s", $realtime / 1000.0, text);
        end
    endfunction

    function automatic void reset_reference();
        aw_held         = 0;
        w_held          = 0;
        ar_held         = 0;
        write_waiting   = 0;
        read_waiting    = 0;
        write_contended = 0;
        read_contended  = 0;
    endfunction

    function automatic bit is_window(input logic [11:0] address);
        return address >= ADDR_COEF;
    endfunction

    // Response timing of one access: exact for a register alone, bounded otherwise
    function automatic void check_response(input string kind, input logic [11:0] address, input longint complete,
                                           input bit contended, input bit valid_now, input bit valid_before);
        longint latency;
        latency = cycle - complete;
        if (valid_now && !valid_before) begin
            if (latency < RESPONSE_CYCLES) begin
                report($sformatf("%s of 0x%03h answered %0d cycles after its handshake, before %0d",
                                 kind, address, latency, RESPONSE_CYCLES));
            end else if (!is_window(address) && !contended && latency != RESPONSE_CYCLES) begin
                report($sformatf("%s of register 0x%03h answered %0d cycles after its handshake, expected %0d",
                                 kind, address, latency, RESPONSE_CYCLES));
            end
            if (is_window(address)) begin
                window_responses++;
                if (latency > longest_window) begin
                    longest_window = int'(latency);
                end
            end else begin
                register_responses++;
            end
        end
        if (!valid_now && !is_window(address) && !contended && latency == RESPONSE_CYCLES) begin
            report($sformatf("%s of register 0x%03h not answered %0d cycles after its handshake",
                             kind, address, RESPONSE_CYCLES));
        end
        if (!valid_now && is_window(address) && latency == window_limit) begin
            report($sformatf("%s of window 0x%03h not answered within %0d cycles", kind, address, window_limit));
        end
    endfunction

    always @(posedge clk) begin
        bit in_reset;
        in_reset = !port_at_edge[1];
        checked_cycles++;

        // Known values
        if (cycle >= 2 && $isunknown({awready, wready, bvalid, arready, rvalid})) begin
            report("a ready or valid output is unknown");
        end
        if (bvalid && $isunknown(bresp)) begin
            report("bresp is unknown with bvalid");
        end
        if (rvalid && $isunknown({rresp, rdata})) begin
            report("rresp or rdata is unknown with rvalid");
        end

        if (in_reset) begin
            // The reset synchronizer has sampled the port from cycle 2 on
            if (cycle >= 2 && (awready || wready || arready || bvalid || rvalid)) begin
                report($sformatf("AXI output high while the configuration domain is in reset (aw %b w %b ar %b b %b r %b)",
                                 awready, wready, arready, bvalid, rvalid));
            end
            reset_reference();
        end else begin
            // Ready while the holding register is empty
            if (awready !== !aw_held || wready !== !w_held || arready !== !ar_held) begin
                report($sformatf("ready (aw %b w %b ar %b), expected (aw %b w %b ar %b)",
                                 awready, wready, arready, !aw_held, !w_held, !ar_held));
            end

            // Responses hold until taken
            if (last_bvalid && !last_bready) begin
                if (!bvalid) begin
                    report("bvalid fell before bready");
                end else if (bresp !== last_bresp) begin
                    report("bresp changed while waiting for bready");
                end
            end
            if (last_rvalid && !last_rready) begin
                if (!rvalid) begin
                    report("rvalid fell before rready");
                end else if (rdata !== last_rdata || rresp !== last_rresp) begin
                    report("rdata or rresp changed while waiting for rready");
                end
            end

            // Response codes: OKAY or SLVERR
            if (bvalid && (bresp == 2'd1 || bresp == 2'd3)) begin
                report($sformatf("bresp %0d is neither OKAY nor SLVERR", bresp));
            end
            if (rvalid && (rresp == 2'd1 || rresp == 2'd3)) begin
                report($sformatf("rresp %0d is neither OKAY nor SLVERR", rresp));
            end

            // No response without a request, and each on time
            if (bvalid && !write_waiting) begin
                report("bvalid with no write outstanding");
            end
            if (rvalid && !read_waiting) begin
                report("rvalid with no read outstanding");
            end
            if (write_waiting) begin
                check_response("write", write_address, write_complete, write_contended, bvalid, last_bvalid);
            end
            if (read_waiting) begin
                check_response("read", read_address, read_complete, read_contended, rvalid, last_rvalid);
            end

            // Holding registers: filled by a handshake, emptied after the response
            if (bvalid && bready) begin
                aw_held       = 0;
                w_held        = 0;
                write_waiting = 0;
            end
            if (rvalid && rready) begin
                ar_held      = 0;
                read_waiting = 0;
            end
            if (awvalid && awready) begin
                aw_held       = 1;
                write_address = awaddr;
            end
            if (wvalid && wready) begin
                w_held = 1;
            end
            if (arvalid && arready) begin
                ar_held      = 1;
                read_address = araddr;
            end

            // Completion: the handshake that leaves the access complete. An access
            // that meets another one not yet answered is only held to the bounds.
            if (aw_held && w_held && !write_waiting) begin
                write_waiting   = 1;
                write_complete  = cycle;
                write_contended = read_waiting && !rvalid;
            end
            if (ar_held && !read_waiting) begin
                read_waiting   = 1;
                read_complete  = cycle;
                read_contended = write_waiting && !bvalid;
            end
            if (write_waiting && read_waiting && write_complete == read_complete) begin
                read_contended = 1;
            end
        end

        last_bvalid = bvalid;
        last_bready = bready;
        last_bresp  = bresp;
        last_rvalid = rvalid;
        last_rready = rready;
        last_rdata  = rdata;
        last_rresp  = rresp;
        port_at_edge[1] = port_at_edge[0];
        port_at_edge[0] = rst_n;
        cycle++;
    end

endmodule
