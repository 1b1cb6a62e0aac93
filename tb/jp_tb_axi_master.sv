// ============================================================================
// jp_tb_axi_master.sv -- AXI4-Lite master tasks for the bench
// ============================================================================

module jp_tb_axi_master (
    input  logic        clk,
    input  longint      bench_cycle,
    output logic [11:0] awaddr,
    output logic        awvalid,
    input  logic        awready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    output logic        wvalid,
    input  logic        wready,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    output logic        bready,
    output logic [11:0] araddr,
    output logic        arvalid,
    input  logic        arready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rvalid,
    output logic        rready
);

    // Write channel order
    localparam int ADDRESS_WITH_DATA  = 0;
    localparam int ADDRESS_FIRST      = 1;
    localparam int DATA_FIRST         = 2;

    // Cycles a handshake may take before the run fails
    int unsigned timeout_cycles;

    // Cycles the master holds bready and rready low after valid
    int unsigned response_stall;

    int unsigned errors;
    int unsigned transfers;

    // Bench cycle that starts at the edge of each handshake; a register
    // access takes effect from complete_cycle + 4 (configuration cycle n + 3)
    longint      address_cycle;
    longint      data_cycle;
    longint      complete_cycle;
    longint      response_cycle;
    event        write_completed;

    // Set by a configuration reset: the transfer in flight is dropped
    bit          aborted;
    bit          dropped;

    initial begin
        awaddr         = '0;
        awvalid        = 1'b0;
        wdata          = '0;
        wstrb          = '0;
        wvalid         = 1'b0;
        bready         = 1'b0;
        araddr         = '0;
        arvalid        = 1'b0;
        rready         = 1'b0;
        timeout_cycles = 8000;
        response_stall = 0;
        errors         = 0;
        transfers      = 0;
        aborted        = 0;
        dropped        = 0;
    end

    // A configuration reset drops every transfer in flight; the master
    // resets with the block and waits for resume_transfers()
    function automatic void drop_transfers();
        aborted = 1;
        awvalid = 1'b0;
        wvalid  = 1'b0;
        arvalid = 1'b0;
        bready  = 1'b0;
        rready  = 1'b0;
    endfunction

    function automatic void resume_transfers();
        aborted = 0;
    endfunction

    function automatic void report(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR axi master at %0.3f us: %s", $realtime / 1000.0, text);
        end
    endfunction

    // Inputs change this long after a clock edge, so that no process of the
    // bench or the block meets a change at the edge itself
    localparam realtime DRIVE_DELAY = 1.0;

    // Every task enters and returns just after a clock edge
    task automatic next_cycle();
        @(posedge clk);
        #(DRIVE_DELAY);
    endtask

    // Address phase of a write
    task automatic send_address(input logic [11:0] address, output bit timed_out);
        int unsigned waited;
        bit          taken;
        awaddr  = address;
        awvalid = 1'b1;
        waited  = 0;
        do begin
            @(posedge clk);
            taken = awready;
            #(DRIVE_DELAY);
            waited++;
        end while (!taken && waited < timeout_cycles && !aborted);
        awvalid       = 1'b0;
        timed_out     = !taken && !aborted;
        address_cycle = bench_cycle;
    endtask

    // Data phase of a write
    task automatic send_data(input logic [31:0] data, input logic [3:0] strobes, output bit timed_out);
        int unsigned waited;
        bit          taken;
        wdata  = data;
        wstrb  = strobes;
        wvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge clk);
            taken = wready;
            #(DRIVE_DELAY);
            waited++;
        end while (!taken && waited < timeout_cycles && !aborted);
        wvalid     = 1'b0;
        timed_out  = !taken && !aborted;
        data_cycle = bench_cycle;
    endtask

    // Write response, taken after response_stall cycles
    task automatic take_response(output logic [1:0] response, output bit timed_out);
        int unsigned waited;
        waited    = 0;
        timed_out = 0;
        while (!bvalid && waited < timeout_cycles && !aborted) begin
            next_cycle();
            waited++;
        end
        if (aborted) begin
            response = 2'bxx;
            return;
        end
        if (!bvalid) begin
            timed_out = 1;
            response  = 2'bxx;
            return;
        end
        response_cycle = bench_cycle;
        repeat (response_stall) begin
            next_cycle();
        end
        bready = 1'b1;
        @(posedge clk);
        response = bresp;
        #(DRIVE_DELAY);
        bready = 1'b0;
    endtask

    // Full write: returns just after the edge of the response handshake
    task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                         input int order, input int gap, output logic [1:0] response);
        bit address_late;
        bit data_late;
        bit response_late;
        address_late = 0;
        data_late    = 0;
        if (order == ADDRESS_WITH_DATA) begin
            fork
                send_address(address, address_late);
                send_data(data, strobes, data_late);
            join
        end else if (order == ADDRESS_FIRST) begin
            send_address(address, address_late);
            repeat (gap) begin
                next_cycle();
            end
            send_data(data, strobes, data_late);
        end else begin
            send_data(data, strobes, data_late);
            repeat (gap) begin
                next_cycle();
            end
            send_address(address, address_late);
        end
        if (aborted) begin
            dropped  = 1;
            response = 2'bxx;
            return;
        end
        complete_cycle = (address_cycle > data_cycle) ? address_cycle : data_cycle;
        -> write_completed;
        take_response(response, response_late);
        transfers++;
        if (aborted) begin
            dropped = 1;
            return;
        end
        if (address_late || data_late || response_late) begin
            report($sformatf("write to 0x%03h: no handshake within %0d cycles (address %0d, data %0d, response %0d)",
                             address, timeout_cycles, address_late, data_late, response_late));
        end
    endtask

    // Full read: returns just after the edge of the data handshake
    task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        int unsigned waited;
        bit          taken;
        araddr  = address;
        arvalid = 1'b1;
        waited  = 0;
        do begin
            @(posedge clk);
            taken = arready;
            #(DRIVE_DELAY);
            waited++;
        end while (!taken && waited < timeout_cycles && !aborted);
        arvalid = 1'b0;
        complete_cycle = bench_cycle;
        if (aborted) begin
            dropped  = 1;
            data     = 'x;
            response = 2'bxx;
            return;
        end
        if (!taken) begin
            report($sformatf("read of 0x%03h: no address handshake within %0d cycles", address, timeout_cycles));
            data     = 'x;
            response = 2'bxx;
            return;
        end
        waited = 0;
        while (!rvalid && waited < timeout_cycles && !aborted) begin
            next_cycle();
            waited++;
        end
        if (aborted) begin
            dropped  = 1;
            data     = 'x;
            response = 2'bxx;
            return;
        end
        if (!rvalid) begin
            report($sformatf("read of 0x%03h: no data within %0d cycles", address, timeout_cycles));
            data     = 'x;
            response = 2'bxx;
            return;
        end
        response_cycle = bench_cycle;
        repeat (response_stall) begin
            next_cycle();
        end
        rready = 1'b1;
        @(posedge clk);
        data     = rdata;
        response = rresp;
        #(DRIVE_DELAY);
        rready = 1'b0;
        transfers++;
    endtask

    // Write that must get the given response
    task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                input logic [1:0] expected);
        logic [1:0] response;
        write(address, data, strobes, ADDRESS_WITH_DATA, 0, response);
        if (response !== expected) begin
            report($sformatf("write 0x%08h to 0x%03h: response %0d, expected %0d", data, address, response, expected));
        end
    endtask

    // Read that must return the given data under the mask, with the given response
    task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input logic [1:0] expected_response);
        logic [31:0] data;
        logic [1:0]  response;
        read(address, data, response);
        if (response !== expected_response) begin
            report($sformatf("read of 0x%03h: response %0d, expected %0d", address, response, expected_response));
        end else if (((data ^ expected) & mask) !== 32'h0) begin
            report($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask));
        end
    endtask

endmodule
