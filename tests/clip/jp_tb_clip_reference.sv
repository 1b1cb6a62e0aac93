// ============================================================================
// jp_tb_clip_reference.sv -- CLIP flags reference, checked at every read
// ============================================================================

module jp_tb_clip_reference (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_cfg,
    input  logic        rst_cfg_n,
    input  longint      bench_cycle,
    input  logic [11:0] awaddr,
    input  logic        awvalid,
    input  logic        awready,
    input  logic [31:0] wdata,
    input  logic [3:0]  wstrb,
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

    // CLIP: byte offset 0x028, word index 10 (address bits [1:0] ignored)
    localparam logic [9:0] CLIP_WORD = 10'd10;
    localparam int         FLAGS     = 8;

    // A response is valid from configuration cycle n + 3, one cycle after the
    // access cycle n + 2. Seen at the clk_cfg edge that ends n + 3, the access
    // cycle starts this many core cycles before that edge.
    localparam int ACCESS_BEFORE_RESPONSE = 4;

    // The read returns the flags of the second core cycle of the access
    // cycle (the specification, section 11.2)
    localparam int READ_SAMPLE_CYCLE = 1;

    // The reference judges each core cycle this many cycles late, so that a
    // clear learnt from its response (4 cycles after it acts) is in time
    localparam int LAG = 8;

    // Core cycles of history kept for the reads
    localparam int HISTORY = 256;

    // Sub-frames of saturations that a case can give
    localparam int SET_SUBFRAMES = 16384;

    // ------------------------------------------------------------------------
    // Saturations of the model, set by the test
    // ------------------------------------------------------------------------

    // Bit c of word S: the Farrow output of channel c in sub-frame S (frame
    // cycle 32 S + 4 c after the core reset) is +L or -L in the model. Words
    // past the file keep a value that no two-digit word can have, since the
    // simulator has no unknown values.
    localparam logic [FLAGS:0] NOT_READ = 9'h100;
    logic [FLAGS:0] sets [0:SET_SUBFRAMES - 1];
    int          set_subframes;
    bit          sets_on;

    // Bench cycle of frame cycle 0 after the last core reset
    longint      origin_cycle;

    // ------------------------------------------------------------------------
    // Reference state
    // ------------------------------------------------------------------------

    // rst_core_n at the clk_core edge that starts each bench cycle
    logic        port_sample [HISTORY];
    bit          port_known [HISTORY];

    // Clear mask acting in each bench cycle, and the flags during it
    logic [FLAGS - 1:0] clear_mask [HISTORY];
    logic [FLAGS - 1:0] flag_history [HISTORY];

    // Sets and clears of the last judged cycle
    logic [FLAGS - 1:0] last_set;
    logic [FLAGS - 1:0] last_clear;

    // Last bench cycle judged, and the flags of the cycle after it
    longint      judged;
    logic [FLAGS - 1:0] flags;

    // Statistics
    int unsigned set_events;
    int unsigned set_wins;
    int unsigned second_cycle_sets;
    int unsigned sets_just_before;
    int unsigned bits_cleared;
    int unsigned writes_seen;
    int unsigned reads_seen;
    int unsigned reads_judged;
    int unsigned read_misses;

    // The last CLIP write and read on the bus: first core cycle of the access,
    // response, and for a read the verdict against the reference
    longint      last_write_access;
    logic [1:0]  last_write_response;
    logic [FLAGS - 1:0] last_write_mask;
    longint      last_read_access;
    bit          last_read_ok;
    string       last_read_text;

    // ------------------------------------------------------------------------
    // Bus tracking on clk_cfg: holding registers and responses
    // ------------------------------------------------------------------------

    logic        cfg_port_at_edge [2];
    bit          aw_held;
    bit          w_held;
    bit          ar_held;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobes;
    logic [11:0] read_address;
    logic        last_bvalid;
    logic        last_rvalid;

    typedef struct {
        longint      sample;
        logic [31:0] data;
        logic [1:0]  response;
    } read_t;

    read_t       pending_reads [$];

    initial begin
        set_subframes       = 0;
        sets_on             = 0;
        origin_cycle        = 0;
        judged              = -1;
        flags               = '0;
        set_events          = 0;
        set_wins            = 0;
        second_cycle_sets   = 0;
        sets_just_before    = 0;
        last_set            = '0;
        last_clear          = '0;
        bits_cleared        = 0;
        writes_seen         = 0;
        reads_seen          = 0;
        reads_judged        = 0;
        read_misses         = 0;
        last_write_access   = -1;
        last_write_response = 2'b00;
        last_write_mask     = '0;
        last_read_access    = -1;
        last_read_ok        = 0;
        last_read_text      = "";
        cfg_port_at_edge[0] = 1'b0;
        cfg_port_at_edge[1] = 1'b0;
        last_bvalid         = 1'b0;
        last_rvalid         = 1'b0;
        reset_bus();
        for (int i = 0; i < HISTORY; i++) begin
            port_sample[i]  = 1'b0;
            port_known[i]   = 0;
            clear_mask[i]   = '0;
            flag_history[i] = '0;
        end
    end

    function automatic void reset_bus();
        aw_held = 0;
        w_held  = 0;
        ar_held = 0;
    endfunction

    function automatic int slot(input longint cycle);
        return int'(cycle % HISTORY);
    endfunction

    function automatic bit is_clip(input logic [11:0] address);
        return address[11:2] == CLIP_WORD;
    endfunction

    // Saturation masks of a case, from its _sets.hex file; false when unread
    function automatic bit load_sets(input string file);
        for (int s = 0; s < SET_SUBFRAMES; s++) begin
            sets[s] = NOT_READ;
        end
        $readmemh(file, sets);
        set_subframes = 0;
        while (set_subframes < SET_SUBFRAMES && sets[set_subframes] != NOT_READ) begin
            set_subframes++;
        end
        return set_subframes > 0;
    endfunction

    // Flags that the model's Farrow outputs set in a bench cycle
    function automatic logic [FLAGS - 1:0] sets_in(input longint cycle);
        longint frame_cycle;
        longint sub_frame;
        int     chan;
        frame_cycle = cycle - origin_cycle;
        if (!sets_on || frame_cycle < 0 || frame_cycle % 4 != 0) begin
            return '0;
        end
        sub_frame = frame_cycle / 32;
        chan      = int'((frame_cycle % 32) / 4);
        if (sub_frame >= set_subframes) begin
            return '0;
        end
        return sets[sub_frame][chan] ? FLAGS'(1 << chan) : '0;
    endfunction

    // True for a bench cycle already judged and still in the history
    function automatic bit in_history(input longint cycle);
        return cycle <= judged && cycle > judged - HISTORY && cycle >= 0;
    endfunction

    // ------------------------------------------------------------------------
    // Core cycles, judged LAG cycles late
    // ------------------------------------------------------------------------

    always @(posedge clk_core) begin
        longint     cycle;
        bit         in_reset;
        logic [FLAGS - 1:0] set;
        logic [FLAGS - 1:0] clear;

        port_sample[slot(bench_cycle)] = rst_core_n;
        port_known[slot(bench_cycle)]  = 1;

        // The synchronized reset during cycle s is the port at the edge that
        // starts cycle s - 1 (two flops). Before the first samples the core
        // counts as in reset.
        cycle = bench_cycle - 1 - LAG;
        if (cycle >= 1) begin
            in_reset = !port_known[slot(cycle - 1)] || port_sample[slot(cycle - 1)] !== 1'b1;
            set      = sets_in(cycle);
            clear    = clear_mask[slot(cycle)];
            clear_mask[slot(cycle)]   = '0;
            flag_history[slot(cycle)] = flags;
            if (in_reset) begin
                flags = '0;
                set   = '0;
                clear = '0;
            end else begin
                // A set of a cleared bit in the clear's cycle, in the next
                // cycle (the window's second), and in the cycle before it
                set_events        += $countones(set);
                set_wins          += $countones(set & clear);
                second_cycle_sets += $countones(set & last_clear);
                sets_just_before  += $countones(last_set & clear);
                bits_cleared      += $countones(flags & clear & ~set);
                flags = (flags & ~clear) | set;
            end
            last_set   = set;
            last_clear = clear;
            judged = cycle;
        end

        // Reads whose sample cycle has been judged
        while (pending_reads.size() > 0 && pending_reads[0].sample <= judged) begin
            judge_read(pending_reads.pop_front());
        end
    end

    function automatic void judge_read(input read_t read);
        logic [FLAGS - 1:0] expected;
        bit                 ok;
        expected = flag_history[slot(read.sample)];
        if (!in_history(read.sample)) begin
            ok = 0;
            last_read_text = $sformatf("sample cycle %0d out of the reference's history", read.sample - origin_cycle);
        end else if (read.response === SLVERR) begin
            ok = (read.data === 32'h0);
            last_read_text = $sformatf("SLVERR with read data 0x%08h, 0 expected (reference flags 0x%02h)",
                                       read.data, expected);
        end else if (read.response === OKAY) begin
            ok = read.data === {24'h0, expected};
            last_read_text = $sformatf("OKAY 0x%08h, reference 0x%08h in frame %0d cycle %0d",
                                       read.data, {24'h0, expected}, (read.sample - origin_cycle) / FRAME_CYCLES,
                                       (read.sample - origin_cycle) % FRAME_CYCLES);
        end else begin
            ok = 0;
            last_read_text = $sformatf("response %b, neither OKAY nor SLVERR", read.response);
        end
        last_read_ok = ok;
        reads_judged++;
        if (!ok) begin
            read_misses++;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Configuration cycles: CLIP accesses on the bus
    // ------------------------------------------------------------------------

    always @(posedge clk_cfg) begin
        bit in_reset;
        int clear_slot;
        in_reset = !cfg_port_at_edge[1];

        if (in_reset) begin
            // Transfers in progress are dropped without a response
            reset_bus();
        end else begin
            // A response first seen at this edge: its access cycle started
            // ACCESS_BEFORE_RESPONSE core cycles ago
            if (bvalid && !last_bvalid && aw_held && w_held && is_clip(write_address)) begin
                writes_seen++;
                last_write_access   = bench_cycle - ACCESS_BEFORE_RESPONSE;
                last_write_response = bresp;
                last_write_mask     = write_strobes[0] ? write_data[FLAGS - 1:0] : '0;
                clear_slot          = slot(last_write_access);
                clear_mask[clear_slot] = clear_mask[clear_slot] | last_write_mask;
            end
            if (rvalid && !last_rvalid && ar_held && is_clip(read_address)) begin
                read_t read;
                reads_seen++;
                last_read_access = bench_cycle - ACCESS_BEFORE_RESPONSE;
                read.sample      = last_read_access + READ_SAMPLE_CYCLE;
                read.data        = rdata;
                read.response    = rresp;
                pending_reads.push_back(read);
            end

            // Holding registers: emptied by the response, filled by a handshake
            if (bvalid && bready) begin
                aw_held = 0;
                w_held  = 0;
            end
            if (rvalid && rready) begin
                ar_held = 0;
            end
            if (awvalid && awready) begin
                aw_held       = 1;
                write_address = awaddr;
            end
            if (wvalid && wready) begin
                w_held        = 1;
                write_data    = wdata;
                write_strobes = wstrb;
            end
            if (arvalid && arready) begin
                ar_held      = 1;
                read_address = araddr;
            end
        end

        last_bvalid = bvalid;
        last_rvalid = rvalid;
        cfg_port_at_edge[1] = cfg_port_at_edge[0];
        cfg_port_at_edge[0] = rst_cfg_n;
    end

endmodule
