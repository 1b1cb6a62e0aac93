// =============================================================================
// clip_change_cfg.sv -- CLIP change: decode and read merge at jp_cfg_regs
// =============================================================================

// The gate-level change of release 1.3 at the configuration cluster
// (clk_cfg), mapped alone and bound to spare cells by eco/map_change.tcl
// and eco/clip_change_gen.py. It has no flop. Each input is an existing net
// of the kit-update ECO netlist (a tap), a net now on a spliced flop's D pin,
// or a flag from the Farrow site. Taps, all in u_cfg_regs.u_axil:
//   reg_start                  reg_start, the first cycle of an access
//   state_write, state_read    two bits of state (the generator names them)
//   aw_addr[11:2], ar_addr[11:2], w_strb_0 (w_strb[0])
//   core_rst_n, cfg_rst_n      the synchronized resets, nearest branches
// clear_mask[7:0] is w_data[7:0] itself and has no gate: the generator
// drives each bit to the Farrow site from a buffer that taps w_data.

module clip_change_cfg (
    input  logic         reg_start,
    input  logic         state_write,
    input  logic         state_read,
    input  logic [11:2]  aw_addr,
    input  logic [11:2]  ar_addr,
    input  logic         w_strb_0,
    input  logic         core_rst_n,
    input  logic         cfg_rst_n,
    input  logic [7:0]   clip,
    input  logic [7:0]   rdata_d_old,
    input  logic         rresp_1_d_old,
    input  logic         bresp_1_d_old,
    output logic         clear_req,
    output logic [7:0]   rdata_d_new,
    output logic         rresp_1_d_new,
    output logic         bresp_1_d_new
);

    // Word index of CLIP, byte offset 0x028
    localparam logic [9:0] INDEX_CLIP = 10'd10;

    logic [11:2] reg_addr;
    logic        index_hit;
    logic        hit_w;
    logic        hit_r;
    logic        read_merge;
    logic        ok;

    // -------------------------------------------------------------------------
    // Decode
    // -------------------------------------------------------------------------

    // The decode follows jp_axil and jp_cfg_regs term by term: the address
    // is the read's in the read state and the write's otherwise, and the
    // read data needs the write bit low. The reachable states are one-hot,
    // but sign-off's equivalence check compares next-state logic for every
    // value of the state flops, so a shorter decode (aw_addr alone for a
    // write) fails it where both bits are high.
    assign reg_addr  = state_read ? ar_addr : aw_addr;
    assign index_hit = (reg_addr == INDEX_CLIP);

    // reg_start is high in the first cycle of an access only, so each hit
    // lasts one clk_cfg cycle, the one in which jp_axil loads its answer.
    assign hit_w = reg_start && state_write && index_hit;
    assign hit_r = reg_start && state_read && index_hit;
    assign read_merge = hit_r && !state_write;
    assign ok = core_rst_n && cfg_rst_n;

    // Byte 0 holds the flags; a write with its strobe low has no effect.
    assign clear_req = hit_w && w_strb_0 && ok;

    // -------------------------------------------------------------------------
    // Splices into the answer registers of jp_axil
    // -------------------------------------------------------------------------

    // rdata_q[7:0]: index 10 is unmapped in the frozen block, so in the
    // cycle of a read hit the old D logic loads 0, and at any other time
    // the hit is low; an OR with the flags is then the whole change. ok
    // keeps the synchronous reset of rdata_q and gives read data 0 in a
    // core reset.
    assign rdata_d_new = rdata_d_old | ({8{read_merge && ok}} & clip);

    // rresp_q[1] and bresp_q[1]: the old D logic loads SLVERR (1) for the
    // unmapped index; the AND turns it into OKAY unless the core domain is
    // in reset. In a configuration reset the old D net is 0 already.
    assign rresp_1_d_new = rresp_1_d_old && !(hit_r && core_rst_n);
    assign bresp_1_d_new = bresp_1_d_old && !(hit_w && core_rst_n);

endmodule
