// =============================================================================
// config_tb.sv -- AXI ordering, page rules and resets of the configuration
// =============================================================================

module config_tb;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam logic [11:0] ADDR_ID       = 12'h000;
    localparam logic [11:0] ADDR_CTRL     = 12'h004;
    localparam logic [11:0] ADDR_STATUS   = 12'h008;
    localparam logic [11:0] ADDR_SWAP     = 12'h00C;
    localparam logic [11:0] ADDR_UNDERRUN = 12'h010;
    localparam logic [11:0] ADDR_DISCARD  = 12'h014;
    localparam logic [11:0] ADDR_RAIL0    = 12'h018;
    localparam logic [11:0] ADDR_RAIL3    = 12'h024;
    localparam logic [11:0] ADDR_COEF     = 12'h400;
    localparam logic [11:0] ADDR_DEAD_A   = 12'h800;
    localparam logic [11:0] ADDR_DEAD_B   = 12'hC00;

    // Frame period of the half-band's swap point, in core cycles
    localparam int FRAME = 2816;

    // ------------------------------------------------------------------------
    // Clocks: clk_cfg rises with every second rising edge of clk_core
    // ------------------------------------------------------------------------

    logic clk_core = 1'b0;
    logic clk_cfg  = 1'b0;

    always #5 clk_core = ~clk_core;

    initial begin
        #5;
        forever begin
            clk_cfg = ~clk_cfg;
            #10;
        end
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        rst_core_n;
    logic        rst_cfg_n;
    logic        core_rst_n;
    logic        cfg_rst_n;

    logic [11:0] s_axi_awaddr;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [11:0] s_axi_araddr;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready;

    logic        win_req;
    logic [1:0]  win_sel;
    logic        win_we;
    logic [7:0]  win_addr;
    logic [31:0] win_wdata;
    logic [31:0] win_wmask;
    logic        win_ack;
    logic [31:0] win_rdata;
    logic        win_err;

    logic        swap_req;
    logic        swap_pending;
    logic        swap_page;
    logic        swap_done;
    logic        out_enable;
    logic        active_page;
    logic        coef_valid;
    logic [15:0] underrun_count;
    logic [15:0] discard_count;
    logic [63:0] rail_value;
    logic [3:0]  rail_stale;
    logic [3:0]  rail_mute;

    logic [2:0]       acc_valid;
    logic [2:0]       acc_we;
    logic [2:0][7:0]  acc_addr;
    logic [2:0][31:0] acc_wdata;
    logic [2:0][31:0] acc_wmask;
    logic [2:0]       acc_done;
    logic [2:0][31:0] acc_rdata;

    jp_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    jp_reset_sync u_cfg_reset_sync (
        .clk       (clk_cfg),
        .rst_in_n  (rst_cfg_n),
        .scan_mode (1'b0),
        .rst_out_n (cfg_rst_n)
    );

    jp_cfg_regs u_cfg_regs (
        .clk            (clk_cfg),
        .rst_n          (cfg_rst_n),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .win_req        (win_req),
        .win_sel        (win_sel),
        .win_we         (win_we),
        .win_addr       (win_addr),
        .win_wdata      (win_wdata),
        .win_wmask      (win_wmask),
        .win_ack        (win_ack),
        .win_rdata      (win_rdata),
        .win_err        (win_err),
        .swap_req       (swap_req),
        .swap_pending   (swap_pending),
        .swap_page      (swap_page),
        .swap_done      (swap_done),
        .out_enable     (out_enable),
        .core_in_reset  (~core_rst_n),
        .active_page    (active_page),
        .coef_valid     (coef_valid),
        .underrun_count (underrun_count),
        .discard_count  (discard_count),
        .rail_value     (rail_value),
        .rail_stale     (rail_stale),
        .rail_mute      (rail_mute)
    );

    jp_win_core u_win_core (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .win_req        (win_req),
        .win_sel        (win_sel),
        .win_we         (win_we),
        .win_addr       (win_addr),
        .win_wdata      (win_wdata),
        .win_wmask      (win_wmask),
        .win_ack        (win_ack),
        .win_rdata      (win_rdata),
        .win_err        (win_err),
        .active_page    (active_page),
        .swap_pending   (swap_pending),
        .acc_coef_valid (acc_valid[0]),
        .acc_coef_we    (acc_we[0]),
        .acc_coef_addr  (acc_addr[0]),
        .acc_coef_wdata (acc_wdata[0]),
        .acc_coef_wmask (acc_wmask[0]),
        .acc_coef_done  (acc_done[0]),
        .acc_coef_rdata (acc_rdata[0]),
        .acc_a_valid    (acc_valid[1]),
        .acc_a_we       (acc_we[1]),
        .acc_a_addr     (acc_addr[1]),
        .acc_a_wdata    (acc_wdata[1]),
        .acc_a_wmask    (acc_wmask[1]),
        .acc_a_done     (acc_done[1]),
        .acc_a_rdata    (acc_rdata[1]),
        .acc_b_valid    (acc_valid[2]),
        .acc_b_we       (acc_we[2]),
        .acc_b_addr     (acc_addr[2]),
        .acc_b_wdata    (acc_wdata[2]),
        .acc_b_wmask    (acc_wmask[2]),
        .acc_b_done     (acc_done[2]),
        .acc_b_rdata    (acc_rdata[2])
    );

    // ------------------------------------------------------------------------
    // SRAM owners: a free cycle at random, or none while held busy
    // ------------------------------------------------------------------------

    logic [31:0] memory [3][256];
    logic [2:0]  owner_hold;
    logic [2:0]  owner_served;
    int          performed [3];
    int          free_percent;

    initial begin
        for (int owner = 0; owner < 3; owner++) begin
            for (int word = 0; word < 256; word++) begin
                memory[owner][word] = {owner[7:0], word[7:0], 16'h5A5A};
            end
            performed[owner] = 0;
        end
        owner_hold   = '0;
        free_percent = 50;
    end

    always @(posedge clk_core) begin
        for (int owner = 0; owner < 3; owner++) begin
            if (!core_rst_n) begin
                acc_done[owner]     <= 1'b0;
                owner_served[owner] <= 1'b0;
            end else if (acc_done[owner]) begin
                acc_done[owner]     <= 1'b0;
                owner_served[owner] <= 1'b0;
            end else if (acc_valid[owner] && !owner_served[owner] && !owner_hold[owner] && ($urandom_range(99) < free_percent)) begin
                if (acc_we[owner]) begin
                    memory[owner][acc_addr[owner]] = (memory[owner][acc_addr[owner]] & ~acc_wmask[owner]) | (acc_wdata[owner] & acc_wmask[owner]);
                end
                acc_rdata[owner]    <= memory[owner][acc_addr[owner]];
                acc_done[owner]     <= 1'b1;
                owner_served[owner] <= 1'b1;
                performed[owner]++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Half-band stand-in: page swap at each frame point
    // ------------------------------------------------------------------------

    int frame_count;

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            frame_count <= 0;
            active_page <= 1'b0;
            coef_valid  <= 1'b0;
            swap_done   <= 1'b0;
        end else begin
            frame_count <= (frame_count == FRAME - 1) ? 0 : frame_count + 1;
            if ((frame_count == 0) && swap_req && !swap_done) begin
                active_page <= swap_page;
                coef_valid  <= 1'b1;
                swap_done   <= 1'b1;
            end else if (swap_done && !swap_req) begin
                swap_done <= 1'b0;
            end
        end
    end

    assign underrun_count = 16'h1234;
    assign discard_count  = 16'h00A5;
    assign rail_value     = 64'h4000_3FFF_2000_1000;
    assign rail_stale     = 4'b0101;
    assign rail_mute      = 4'b0010;

    // ------------------------------------------------------------------------
    // Protocol checks on every configuration cycle
    // ------------------------------------------------------------------------

    int errors;
    int checks;

    initial begin
        errors = 0;
        checks = 0;
    end

    task automatic fail(input string message);
        errors++;
        $display("config_tb: ERROR at %0t: %s", $time, message);
    endtask

    task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
        checks++;
        if (got !== want) begin
            fail($sformatf("%s: got %h, expected %h", what, got, want));
        end
    endtask

    // Ready and valid low while the configuration domain is in reset
    always @(posedge clk_cfg) begin
        if (!cfg_rst_n && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
            fail("an AXI ready or valid is high during the configuration reset");
        end
    end

    // A swap has finished by frame cycle 4
    always @(posedge clk_core) begin
        if (core_rst_n && (frame_count == 4) && (swap_req || swap_done)) begin
            fail("swap still pending at frame cycle 4");
        end
    end

    // A window request never rises while the acknowledge is high
    logic win_req_last;

    always @(posedge clk_core) begin
        win_req_last <= win_req;
        if (win_req && !win_req_last && win_ack) begin
            fail("window request raised while the acknowledge is still high");
        end
    end

    // Both ways a core reset ends a waiting window access must occur
    int stale_answers;
    int reset_refusals;

    initial begin
        stale_answers  = 0;
        reset_refusals = 0;
    end

    always @(posedge clk_core) begin
        if (core_rst_n && (u_win_core.state == u_win_core.STALE) && win_req) begin
            stale_answers++;
        end
    end

    always @(posedge clk_cfg) begin
        if (cfg_rst_n && (u_cfg_regs.state == u_cfg_regs.WAIT_ACK) && !win_ack && !core_rst_n) begin
            reset_refusals++;
        end
    end

    // ------------------------------------------------------------------------
    // AXI master
    // ------------------------------------------------------------------------

    // Configuration cycle count, and the cycles of the last handshakes
    int cfg_cycle;
    int aw_cycle;
    int w_cycle;
    int ar_cycle;
    int b_cycle;
    int r_cycle;

    initial begin
        cfg_cycle = 0;
    end

    always @(posedge clk_cfg) begin
        cfg_cycle <= cfg_cycle + 1;
    end

    task automatic cfg_cycles(input int count);
        repeat (count) @(posedge clk_cfg);
        #1;
    endtask

    task automatic send_aw(input logic [11:0] addr, input int delay);
        if (delay > 0) begin
            cfg_cycles(delay);
        end
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = addr;
        while (!s_axi_awready) begin
            cfg_cycles(1);
        end
        aw_cycle = cfg_cycle;
        cfg_cycles(1);
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = 'x;
    endtask

    task automatic send_w(input logic [31:0] data, input logic [3:0] strb, input int delay);
        if (delay > 0) begin
            cfg_cycles(delay);
        end
        s_axi_wvalid = 1'b1;
        s_axi_wdata  = data;
        s_axi_wstrb  = strb;
        while (!s_axi_wready) begin
            cfg_cycles(1);
        end
        w_cycle = cfg_cycle;
        cfg_cycles(1);
        s_axi_wvalid = 1'b0;
        s_axi_wdata  = 'x;
        s_axi_wstrb  = 'x;
    endtask

    task automatic take_b(output logic [1:0] resp);
        s_axi_bready = 1'b1;
        while (!s_axi_bvalid) begin
            cfg_cycles(1);
        end
        b_cycle = cfg_cycle;
        resp = s_axi_bresp;
        cfg_cycles(1);
        s_axi_bready = 1'b0;
    endtask

    task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                         input int aw_delay, input int w_delay, output logic [1:0] resp);
        fork
            send_aw(addr, aw_delay);
            send_w(data, strb, w_delay);
        join
        take_b(resp);
    endtask

    task automatic read(input logic [11:0] addr, input int delay, output logic [1:0] resp, output logic [31:0] data);
        if (delay > 0) begin
            cfg_cycles(delay);
        end
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = addr;
        while (!s_axi_arready) begin
            cfg_cycles(1);
        end
        ar_cycle = cfg_cycle;
        cfg_cycles(1);
        s_axi_arvalid = 1'b0;
        s_axi_araddr  = 'x;
        s_axi_rready  = 1'b1;
        while (!s_axi_rvalid) begin
            cfg_cycles(1);
        end
        r_cycle = cfg_cycle;
        resp = s_axi_rresp;
        data = s_axi_rdata;
        cfg_cycles(1);
        s_axi_rready = 1'b0;
    endtask

    task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] want);
        logic [1:0] resp;
        write(addr, data, 4'hF, 0, 0, resp);
        expect_equal($sformatf("write %h response", addr), {30'd0, resp}, {30'd0, want});
    endtask

    task automatic read_expect(input logic [11:0] addr, input logic [1:0] want_resp, input logic [31:0] want_data);
        logic [1:0]  resp;
        logic [31:0] data;
        read(addr, 0, resp, data);
        expect_equal($sformatf("read %h response", addr), {30'd0, resp}, {30'd0, want_resp});
        expect_equal($sformatf("read %h data", addr), data, want_data);
    endtask

    task automatic wait_swap_settled();
        logic [1:0]  resp;
        logic [31:0] data;
        data = 32'd1;
        while (data[0]) begin
            read(ADDR_STATUS, 0, resp, data);
        end
    endtask

    task automatic core_reset(input int core_cycles_low);
        @(posedge clk_core);
        #1;
        rst_core_n = 1'b0;
        repeat (core_cycles_low) @(posedge clk_core);
        #1;
        rst_core_n = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    logic [1:0]  resp_a;
    logic [1:0]  resp_b;
    logic [31:0] data_a;
    int          count_before;

    initial begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        rst_core_n    = 1'b0;
        rst_cfg_n     = 1'b0;
        cfg_cycles(4);
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
        cfg_cycles(4);

        // Registers
        read_expect(ADDR_ID, OKAY, 32'h4A50_0100);
        read_expect(ADDR_CTRL, OKAY, 32'd0);
        read_expect(ADDR_STATUS, OKAY, {20'd0, 4'b0010, 4'b0101, 4'b0000});
        read_expect(ADDR_UNDERRUN, OKAY, 32'h1234);
        read_expect(ADDR_DISCARD, OKAY, 32'h00A5);
        read_expect(ADDR_RAIL0, OKAY, 32'h1000);
        read_expect(ADDR_RAIL3, OKAY, 32'h4000);
        read_expect(12'h028, SLVERR, 32'd0);
        read_expect(12'h3FC, SLVERR, 32'd0);
        write_expect(12'h028, 32'hFFFF_FFFF, SLVERR);
        write_expect(ADDR_ID, 32'hFFFF_FFFF, SLVERR);
        write_expect(ADDR_STATUS, 32'hFFFF_FFFF, SLVERR);
        read_expect(ADDR_ID, OKAY, 32'h4A50_0100);

        // Register latency: the response three cycles after the handshake
        write(ADDR_CTRL, 32'h0, 4'h1, 0, 0, resp_a);
        expect_equal("register write latency", 32'(b_cycle - w_cycle), 32'd3);
        read(ADDR_ID, 0, resp_a, data_a);
        expect_equal("register read latency", 32'(r_cycle - ar_cycle), 32'd3);
        write(ADDR_CTRL, 32'h0, 4'h1, 0, 4, resp_a);
        expect_equal("register write latency after a late W", 32'(b_cycle - w_cycle), 32'd3);

        // AW before W, W before AW, both together
        write(ADDR_CTRL, 32'h1, 4'h1, 0, 5, resp_a);
        expect_equal("AW before W response", {30'd0, resp_a}, {30'd0, OKAY});
        read_expect(ADDR_CTRL, OKAY, 32'h1);
        write(ADDR_CTRL, 32'h0, 4'h1, 5, 0, resp_a);
        expect_equal("W before AW response", {30'd0, resp_a}, {30'd0, OKAY});
        read_expect(ADDR_CTRL, OKAY, 32'h0);
        write(ADDR_CTRL, 32'h1, 4'h1, 0, 0, resp_a);
        expect_equal("AW with W response", {30'd0, resp_a}, {30'd0, OKAY});
        read_expect(ADDR_CTRL, OKAY, 32'h1);
        write(ADDR_CTRL, 32'h0, 4'hE, 0, 0, resp_a);
        read_expect(ADDR_CTRL, OKAY, 32'h1);
        expect_equal("out_enable without a coefficient set", {31'd0, out_enable}, 32'd0);

        // A read and a write of one address at once: the write goes first
        fork
            write(ADDR_CTRL, 32'h0, 4'h1, 0, 0, resp_a);
            read(ADDR_CTRL, 0, resp_b, data_a);
        join
        expect_equal("simultaneous read after write", data_a, 32'h0);

        // Windows: each table, byte strobes, busy owners
        for (int owner = 0; owner < 3; owner++) begin
            logic [11:0] base;
            logic [11:0] addr;
            logic [31:0] want;
            base = (owner == 0) ? ADDR_COEF : (owner == 1) ? ADDR_DEAD_A : ADDR_DEAD_B;
            addr = base + 12'h204 + 12'(4 * owner);
            want = memory[owner][addr[9:2]];
            read_expect(addr, OKAY, want);
            write(addr, 32'hA1B2_C3D4, 4'b0101, 0, 0, resp_a);
            expect_equal("window write response", {30'd0, resp_a}, {30'd0, OKAY});
            want = {want[31:24], 8'hB2, want[15:8], 8'hD4};
            read_expect(addr, OKAY, want);
            expect_equal("window write reached the owner", memory[owner][addr[9:2]], want);
        end

        // Read and write of one window word at once, owner slow
        free_percent = 10;
        fork
            write(ADDR_DEAD_A + 12'h010, 32'hCAFE_0001, 4'hF, 0, 0, resp_a);
            read(ADDR_DEAD_A + 12'h010, 0, resp_b, data_a);
        join
        expect_equal("simultaneous window read after write", data_a, 32'hCAFE_0001);

        // A read that waits behind a window write in progress
        fork
            write(ADDR_DEAD_B + 12'h020, 32'hCAFE_0002, 4'hF, 0, 0, resp_a);
            read(ADDR_DEAD_B + 12'h020, 3, resp_b, data_a);
        join
        expect_equal("window read behind a write", data_a, 32'hCAFE_0002);
        free_percent = 50;

        // Page rules after reset: active page 0, no set valid
        write_expect(ADDR_COEF + 12'h000, 32'h1, SLVERR);
        write_expect(ADDR_COEF + 12'h200, 32'h0001_0000, OKAY);
        read_expect(ADDR_COEF + 12'h000, OKAY, memory[0][0]);
        write_expect(ADDR_SWAP, 32'h1, OKAY);
        write_expect(ADDR_SWAP, 32'h0, SLVERR);
        write_expect(ADDR_COEF + 12'h204, 32'h2, SLVERR);
        write_expect(ADDR_COEF + 12'h004, 32'h2, SLVERR);
        read_expect(ADDR_COEF + 12'h200, OKAY, 32'h0001_0000);
        wait_swap_settled();
        read_expect(ADDR_STATUS, OKAY, {20'd0, 4'b0010, 4'b0101, 4'b0110});
        expect_equal("out_enable with CTRL.OUT_EN low", {31'd0, out_enable}, 32'd0);
        write_expect(ADDR_CTRL, 32'h1, OKAY);
        expect_equal("out_enable with the set valid", {31'd0, out_enable}, 32'd1);
        write_expect(ADDR_COEF + 12'h208, 32'h3, SLVERR);
        write_expect(ADDR_COEF + 12'h008, 32'h3, OKAY);
        expect_equal("shadow page write", memory[0][2], 32'h3);

        // A coefficient write in the cycle after a swap request is accepted
        fork
            write(ADDR_SWAP, 32'h0, 4'h1, 0, 0, resp_a);
            begin
                while (!(s_axi_bvalid && s_axi_bready)) begin
                    cfg_cycles(1);
                end
                write(ADDR_COEF + 12'h00C, 32'h4, 4'hF, 0, 0, resp_b);
            end
        join
        expect_equal("swap request", {30'd0, resp_a}, {30'd0, OKAY});
        expect_equal("coefficient write just after a swap request", {30'd0, resp_b}, {30'd0, SLVERR});
        wait_swap_settled();
        read_expect(ADDR_STATUS, OKAY, {20'd0, 4'b0010, 4'b0101, 4'b0100});

        // Swap to the page already active keeps it and sets the set valid
        write_expect(ADDR_SWAP, 32'h0, OKAY);
        wait_swap_settled();
        read_expect(ADDR_STATUS, OKAY, {20'd0, 4'b0010, 4'b0101, 4'b0100});

        // Core reset: page 0, set not valid, outputs off, CTRL kept
        core_reset(3);
        cfg_cycles(4);
        read_expect(ADDR_STATUS, OKAY, {20'd0, 4'b0010, 4'b0101, 4'b0000});
        read_expect(ADDR_CTRL, OKAY, 32'h1);
        expect_equal("out_enable after a core reset", {31'd0, out_enable}, 32'd0);
        write_expect(ADDR_SWAP, 32'h0, OKAY);
        wait_swap_settled();
        expect_equal("out_enable after the swap that follows a core reset", {31'd0, out_enable}, 32'd1);

        // Window access while the core is in reset: refused at once
        rst_core_n = 1'b0;
        cfg_cycles(3);
        count_before = performed[1];
        write_expect(ADDR_DEAD_A + 12'h040, 32'hDEAD_0001, SLVERR);
        read_expect(ADDR_DEAD_A + 12'h040, SLVERR, 32'd0);
        read_expect(ADDR_STATUS, OKAY, {20'd0, 4'b0010, 4'b0101, 4'b1000});
        expect_equal("no owner access during a core reset", 32'(performed[1]), 32'(count_before));

        // Access in the first cycle after the core reset ends
        fork
            begin
                @(posedge clk_core);
                #1;
                rst_core_n = 1'b1;
            end
            begin
                while (core_rst_n !== 1'b1) begin
                    @(posedge clk_cfg);
                end
                #1;
                write(ADDR_DEAD_A + 12'h044, 32'hBEEF_0001, 4'hF, 0, 0, resp_a);
            end
        join
        expect_equal("window write just after a core reset", {30'd0, resp_a}, {30'd0, OKAY});
        expect_equal("window write just after a core reset, data", memory[1][8'h11], 32'hBEEF_0001);

        // Core reset with a window write waiting for its owner
        for (int length = 1; length <= 4; length++) begin
            for (int phase = 0; phase < 2; phase++) begin
                owner_hold[2] = 1'b1;
                count_before = performed[2];
                fork
                    write(ADDR_DEAD_B + 12'h080, 32'h0BAD_0000 + 32'(length), 4'hF, 0, 0, resp_a);
                    begin
                        while (!acc_valid[2]) begin
                            @(posedge clk_core);
                        end
                        repeat (3 + phase) @(posedge clk_core);
                        core_reset(length);
                        while (core_rst_n !== 1'b0) begin
                            @(posedge clk_core);
                        end
                        while (core_rst_n !== 1'b1) begin
                            @(posedge clk_core);
                        end
                        owner_hold[2] = 1'b0;
                    end
                join
                expect_equal($sformatf("write waiting through a core reset of %0d cycles", length),
                             {30'd0, resp_a}, {30'd0, SLVERR});
                cfg_cycles(6);
                expect_equal("the write cut by a core reset is not performed after it",
                             32'(performed[2]), 32'(count_before));
                write_expect(ADDR_DEAD_B + 12'h084, 32'h600D_0000 + 32'(length), OKAY);
                expect_equal("next write after the core reset", memory[2][8'h21], 32'h600D_0000 + 32'(length));
            end
        end

        // Configuration reset with a window write waiting for its owner
        owner_hold[1] = 1'b1;
        count_before  = performed[1];
        fork
            begin
                s_axi_bready = 1'b0;
                fork
                    send_aw(ADDR_DEAD_A + 12'h0C0, 0);
                    send_w(32'h5555_0001, 4'hF, 0);
                join
            end
            begin
                while (!acc_valid[1]) begin
                    @(posedge clk_core);
                end
                repeat (4) @(posedge clk_core);
                @(posedge clk_cfg);
                #1;
                rst_cfg_n = 1'b0;
                cfg_cycles(3);
                rst_cfg_n = 1'b1;
            end
        join
        expect_equal("window request withdrawn by the configuration reset", {31'd0, win_req}, 32'd0);
        read_expect(ADDR_CTRL, OKAY, 32'd0);

        // Access after the configuration reset, while the withdrawn access
        // still waits for its owner
        fork
            write(ADDR_DEAD_A + 12'h0C4, 32'h5555_0002, 4'hF, 0, 0, resp_a);
            begin
                cfg_cycles(12);
                owner_hold[1] = 1'b0;
            end
        join
        expect_equal("write after the configuration reset", {30'd0, resp_a}, {30'd0, OKAY});
        expect_equal("write after the configuration reset, data", memory[1][8'h31], 32'h5555_0002);
        expect_equal("owner accesses: the withdrawn one and the new one", 32'(performed[1]), 32'(count_before + 2));
        read_expect(ADDR_DEAD_A + 12'h0C4, OKAY, 32'h5555_0002);

        // Configuration reset in the first cycle after the previous one
        rst_cfg_n = 1'b0;
        fork
            begin
                cfg_cycles(2);
                rst_cfg_n = 1'b1;
            end
            begin
                while (cfg_rst_n !== 1'b0) begin
                    @(posedge clk_cfg);
                end
                while (cfg_rst_n !== 1'b1) begin
                    @(posedge clk_cfg);
                end
                #1;
                expect_equal("awready in the first cycle after the reset", {31'd0, s_axi_awready}, 32'd1);
                expect_equal("arready in the first cycle after the reset", {31'd0, s_axi_arready}, 32'd1);
                read_expect(ADDR_ID, OKAY, 32'h4A50_0100);
            end
        join

        // Swap request withdrawn by a configuration reset, well before the
        // next swap point; the core resets above left the set not valid
        while (frame_count != 1) begin
            @(posedge clk_core);
        end
        #1;
        write_expect(ADDR_SWAP, 32'h1, OKAY);
        rst_cfg_n = 1'b0;
        cfg_cycles(2);
        rst_cfg_n = 1'b1;
        cfg_cycles(FRAME);
        read_expect(ADDR_STATUS, OKAY, {20'd0, 4'b0010, 4'b0101, 4'b0000});

        cfg_cycles(10);
        checks++;
        if (stale_answers == 0 || reset_refusals == 0) begin
            fail($sformatf("core reset cases not reached: %0d stale answers, %0d refusals", stale_answers, reset_refusals));
        end
        $display("config_tb: core resets ended a waiting access %0d times in the core, %0d times in the configuration domain",
                 stale_answers, reset_refusals);
        $display("config_tb: %0d checks, %0d errors, end at %0t", checks, errors, $time);
        $display("config: %0d passed, %0d failed", checks - errors, errors);
        if (errors != 0) begin
            $fatal(1, "config_tb: FAILED");
        end
        $finish;
    end

    // Time limit
    initial begin
        #2000000;
        $fatal(1, "config_tb: time limit reached");
    end

endmodule
