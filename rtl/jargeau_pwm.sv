// ============================================================================
// jargeau_pwm.sv -- eight-channel noise-shaped PWM modulator, top level
// ============================================================================

module jargeau_pwm #(
    parameter int FARROW_MULTS = 1
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_cfg,
    input  logic        rst_cfg_n,
    input  logic        clk_rail,
    input  logic        rst_rail_n,

    input  logic [23:0] s_audio_data,
    input  logic [2:0]  s_audio_chan,
    input  logic        s_audio_valid,
    output logic        s_audio_ready,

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

    output logic [15:0] pwm_level,
    output logic [63:0] pwm_fine,

    input  logic [3:0]  rail_bits,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    logic core_rst_n;
    logic cfg_rst_n;
    logic rail_rst_n;

    jp_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    jp_reset_sync u_cfg_reset_sync (
        .clk       (clk_cfg),
        .rst_in_n  (rst_cfg_n),
        .scan_mode (scan_mode),
        .rst_out_n (cfg_rst_n)
    );

    jp_reset_sync u_rail_reset_sync (
        .clk       (clk_rail),
        .rst_in_n  (rst_rail_n),
        .scan_mode (scan_mode),
        .rst_out_n (rail_rst_n)
    );

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    logic [11:0] frame_cyc;

    jp_sched u_sched (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .frame_cyc (frame_cyc)
    );

    // ------------------------------------------------------------------------
    // Audio input
    // ------------------------------------------------------------------------

    logic         hist_clear_done;
    logic         frame_load;
    logic [191:0] frame_data;
    logic [15:0]  underrun_count;
    logic [15:0]  discard_count;

    jp_audio_in u_audio_in (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .s_audio_data    (s_audio_data),
        .s_audio_chan    (s_audio_chan),
        .s_audio_valid   (s_audio_valid),
        .s_audio_ready   (s_audio_ready),
        .frame_cyc       (frame_cyc),
        .hist_clear_done (hist_clear_done),
        .frame_load      (frame_load),
        .frame_data      (frame_data),
        .underrun_count  (underrun_count),
        .discard_count   (discard_count)
    );

    // ------------------------------------------------------------------------
    // Half-band interpolator
    // ------------------------------------------------------------------------

    logic        hb_valid;
    logic [2:0]  hb_chan;
    logic        hb_phase;
    logic [24:0] hb_data;
    logic        swap_req;
    logic        swap_pending;
    logic        swap_page;
    logic        swap_done;
    logic        active_page;
    logic        coef_valid;

    logic        acc_coef_valid;
    logic        acc_coef_we;
    logic [7:0]  acc_coef_addr;
    logic [31:0] acc_coef_wdata;
    logic [31:0] acc_coef_wmask;
    logic        acc_coef_done;
    logic [31:0] acc_coef_rdata;

    jp_halfband u_halfband (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .frame_cyc       (frame_cyc),
        .frame_load      (frame_load),
        .frame_data      (frame_data),
        .hist_clear_done (hist_clear_done),
        .hb_valid        (hb_valid),
        .hb_chan         (hb_chan),
        .hb_phase        (hb_phase),
        .hb_data         (hb_data),
        .swap_req        (swap_req),
        .swap_page       (swap_page),
        .swap_done       (swap_done),
        .active_page     (active_page),
        .coef_valid      (coef_valid),
        .acc_valid       (acc_coef_valid),
        .acc_we          (acc_coef_we),
        .acc_addr        (acc_coef_addr),
        .acc_wdata       (acc_coef_wdata),
        .acc_wmask       (acc_coef_wmask),
        .acc_done        (acc_coef_done),
        .acc_rdata       (acc_coef_rdata)
    );

    // ------------------------------------------------------------------------
    // Farrow interpolator and noise shaper
    // ------------------------------------------------------------------------

    logic        fw_valid;
    logic [2:0]  fw_chan;
    logic [24:0] fw_data;

    jp_farrow #(
        .FARROW_MULTS (FARROW_MULTS)
    ) u_farrow (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .frame_cyc (frame_cyc),
        .hb_valid  (hb_valid),
        .hb_chan   (hb_chan),
        .hb_phase  (hb_phase),
        .hb_data   (hb_data),
        .fw_valid  (fw_valid),
        .fw_chan   (fw_chan),
        .fw_data   (fw_data)
    );

    logic       ns_valid;
    logic [2:0] ns_chan;
    logic [9:0] ns_duty;
    logic [4:0] ns_index_a;
    logic [4:0] ns_index_b;

    jp_noise_shaper u_noise_shaper (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .fw_valid   (fw_valid),
        .fw_chan    (fw_chan),
        .fw_data    (fw_data),
        .ns_valid   (ns_valid),
        .ns_chan    (ns_chan),
        .ns_duty    (ns_duty),
        .ns_index_a (ns_index_a),
        .ns_index_b (ns_index_b)
    );

    // ------------------------------------------------------------------------
    // Rail monitor
    // ------------------------------------------------------------------------

    logic [63:0] cic_word;
    logic        cic_fill;
    logic        cic_toggle;
    logic [63:0] rail_value;
    logic [3:0]  rail_stale;
    logic [3:0]  rail_mute;

    jp_rail_cic u_rail_cic (
        .clk        (clk_rail),
        .rst_n      (rail_rst_n),
        .rail_bits  (rail_bits),
        .cic_word   (cic_word),
        .cic_fill   (cic_fill),
        .cic_toggle (cic_toggle)
    );

    jp_rail_fir u_rail_fir (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .frame_cyc  (frame_cyc),
        .cic_word   (cic_word),
        .cic_fill   (cic_fill),
        .cic_toggle (cic_toggle),
        .rail_value (rail_value),
        .rail_stale (rail_stale)
    );

    logic        recip_load;
    logic [1:0]  recip_rail;
    logic [15:0] recip_value;
    logic        recip_mute;

    jp_recip u_recip (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .frame_cyc   (frame_cyc),
        .rail_value  (rail_value),
        .rail_stale  (rail_stale),
        .recip_load  (recip_load),
        .recip_rail  (recip_rail),
        .recip_value (recip_value),
        .recip_mute  (recip_mute),
        .rail_mute   (rail_mute)
    );

    // ------------------------------------------------------------------------
    // Correction
    // ------------------------------------------------------------------------

    logic       edge_load;
    logic [2:0] edge_chan;
    logic [9:0] edge_pos_a;
    logic [9:0] edge_pos_b;

    logic        acc_a_valid;
    logic        acc_a_we;
    logic [7:0]  acc_a_addr;
    logic [31:0] acc_a_wdata;
    logic [31:0] acc_a_wmask;
    logic        acc_a_done;
    logic [31:0] acc_a_rdata;
    logic        acc_b_valid;
    logic        acc_b_we;
    logic [7:0]  acc_b_addr;
    logic [31:0] acc_b_wdata;
    logic [31:0] acc_b_wmask;
    logic        acc_b_done;
    logic [31:0] acc_b_rdata;

    jp_correct u_correct (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .frame_cyc   (frame_cyc),
        .ns_valid    (ns_valid),
        .ns_chan     (ns_chan),
        .ns_duty     (ns_duty),
        .ns_index_a  (ns_index_a),
        .ns_index_b  (ns_index_b),
        .recip_load  (recip_load),
        .recip_rail  (recip_rail),
        .recip_value (recip_value),
        .recip_mute  (recip_mute),
        .edge_load   (edge_load),
        .edge_chan   (edge_chan),
        .edge_pos_a  (edge_pos_a),
        .edge_pos_b  (edge_pos_b),
        .acc_a_valid (acc_a_valid),
        .acc_a_we    (acc_a_we),
        .acc_a_addr  (acc_a_addr),
        .acc_a_wdata (acc_a_wdata),
        .acc_a_wmask (acc_a_wmask),
        .acc_a_done  (acc_a_done),
        .acc_a_rdata (acc_a_rdata),
        .acc_b_valid (acc_b_valid),
        .acc_b_we    (acc_b_we),
        .acc_b_addr  (acc_b_addr),
        .acc_b_wdata (acc_b_wdata),
        .acc_b_wmask (acc_b_wmask),
        .acc_b_done  (acc_b_done),
        .acc_b_rdata (acc_b_rdata)
    );

    // ------------------------------------------------------------------------
    // Edge sequencer
    // ------------------------------------------------------------------------

    logic out_enable;

    jp_edge_seq u_edge_seq (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .rst_port_n (rst_core_n),
        .frame_cyc  (frame_cyc),
        .out_enable (out_enable),
        .edge_load  (edge_load),
        .edge_chan  (edge_chan),
        .edge_pos_a (edge_pos_a),
        .edge_pos_b (edge_pos_b),
        .pwm_level  (pwm_level),
        .pwm_fine   (pwm_fine)
    );

    // ------------------------------------------------------------------------
    // Configuration interface
    // ------------------------------------------------------------------------

    logic        win_req;
    logic [1:0]  win_sel;
    logic        win_we;
    logic [7:0]  win_addr;
    logic [31:0] win_wdata;
    logic [31:0] win_wmask;
    logic        win_ack;
    logic [31:0] win_rdata;
    logic        win_err;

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
        .acc_coef_valid (acc_coef_valid),
        .acc_coef_we    (acc_coef_we),
        .acc_coef_addr  (acc_coef_addr),
        .acc_coef_wdata (acc_coef_wdata),
        .acc_coef_wmask (acc_coef_wmask),
        .acc_coef_done  (acc_coef_done),
        .acc_coef_rdata (acc_coef_rdata),
        .acc_a_valid    (acc_a_valid),
        .acc_a_we       (acc_a_we),
        .acc_a_addr     (acc_a_addr),
        .acc_a_wdata    (acc_a_wdata),
        .acc_a_wmask    (acc_a_wmask),
        .acc_a_done     (acc_a_done),
        .acc_a_rdata    (acc_a_rdata),
        .acc_b_valid    (acc_b_valid),
        .acc_b_we       (acc_b_we),
        .acc_b_addr     (acc_b_addr),
        .acc_b_wdata    (acc_b_wdata),
        .acc_b_wmask    (acc_b_wmask),
        .acc_b_done     (acc_b_done),
        .acc_b_rdata    (acc_b_rdata)
    );

    // ------------------------------------------------------------------------
    // Scan ports
    // ------------------------------------------------------------------------

    // Chains are stitched in the layout; until then the outputs are held low.
    assign scan_out = '0;

endmodule
