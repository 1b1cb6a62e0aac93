# =============================================================================
# rtl.patch -- CLIP register RTL change of release 1.3
# =============================================================================
#
# Applied with patch -p1 from the root of the copies of rtl/, tb/ and model/.
--- a/rtl/jargeau_pwm.sv
+++ b/rtl/jargeau_pwm.sv
@@ -161,7 +161,7 @@
     );
 
     // ------------------------------------------------------------------------
-    // Farrow interpolator and noise shaper
+    // Farrow interpolator, CLIP flags and noise shaper
     // ------------------------------------------------------------------------
 
     logic        fw_valid;
@@ -184,6 +184,21 @@
         .fw_data   (fw_data)
     );
 
+    logic [7:0] clip;
+    logic       clip_clear;
+    logic [7:0] clip_clear_mask;
+
+    jp_clip_flags u_clip_flags (
+        .clk        (clk_core),
+        .rst_n      (core_rst_n),
+        .fw_valid   (fw_valid),
+        .fw_chan    (fw_chan),
+        .fw_data    (fw_data),
+        .clear_req  (clip_clear),
+        .clear_mask (clip_clear_mask),
+        .clip       (clip)
+    );
+
     logic       ns_valid;
     logic [2:0] ns_chan;
     logic [9:0] ns_duty;
@@ -376,6 +391,8 @@
         .swap_page      (swap_page),
         .swap_done      (swap_done),
         .out_enable     (out_enable),
+        .clip_clear     (clip_clear),
+        .clip_clear_mask (clip_clear_mask),
         .core_in_reset  (~core_rst_n),
         .active_page    (active_page),
         .coef_valid     (coef_valid),
@@ -383,7 +400,8 @@
         .discard_count  (discard_count),
         .rail_value     (rail_value),
         .rail_stale     (rail_stale),
-        .rail_mute      (rail_mute)
+        .rail_mute      (rail_mute),
+        .clip           (clip)
     );
 
     jp_win_core u_win_core (
--- a/rtl/jp_cfg_regs.sv
+++ b/rtl/jp_cfg_regs.sv
@@ -38,6 +38,8 @@
     output logic        swap_page,
     input  logic        swap_done,
     output logic        out_enable,
+    output logic        clip_clear,
+    output logic [7:0]  clip_clear_mask,
 
     input  logic        core_in_reset,
     input  logic        active_page,
@@ -46,7 +48,8 @@
     input  logic [15:0] discard_count,
     input  logic [63:0] rail_value,
     input  logic [3:0]  rail_stale,
-    input  logic [3:0]  rail_mute
+    input  logic [3:0]  rail_mute,
+    input  logic [7:0]  clip
 );
 
     localparam logic [31:0] ID_VALUE = 32'h4A50_0100;
@@ -62,6 +65,7 @@
     localparam logic [7:0] INDEX_RAIL1    = 8'd7;
     localparam logic [7:0] INDEX_RAIL2    = 8'd8;
     localparam logic [7:0] INDEX_RAIL3    = 8'd9;
+    localparam logic [7:0] INDEX_CLIP     = 8'd10;
 
     typedef enum logic [1:0] {
         IDLE,
@@ -175,6 +179,11 @@
                 reg_value = {16'd0, rail_value[63:48]};
             end
 
+            INDEX_CLIP: begin
+                reg_writable = 1'b1;
+                reg_value    = {24'd0, clip};
+            end
+
             default: begin
                 reg_mapped = 1'b0;
             end
@@ -207,6 +216,13 @@
 
     assign out_enable = out_en && coef_valid;
 
+    // CLIP clear request to the core, a write of ones to clear
+    // The flags are clk_core registers: the request is held for the one
+    // clk_cfg cycle of the access, and needs both domains out of reset.
+    assign clip_clear = reg_start && reg_write && !window && (index == INDEX_CLIP) && reg_wstrb[0] &&
+                        !core_in_reset && rst_n;
+    assign clip_clear_mask = reg_wdata[7:0];
+
     // Window request, a level held until the core acknowledges
     // A new request waits for the acknowledge of the last one to fall. The
     // core domain in reset refuses the access at once.
@@ -275,6 +291,8 @@
                 reg_error = 1'b1;
             end else if (reg_write && (index == INDEX_SWAP) && reg_wstrb[0] && swap_pending) begin
                 reg_error = 1'b1;
+            end else if ((index == INDEX_CLIP) && core_in_reset) begin
+                reg_error = 1'b1;
             end else if (!reg_write) begin
                 reg_rdata = reg_value;
             end
--- /dev/null
+++ b/rtl/jp_clip_flags.sv
@@ -0,0 +1,70 @@
+// =============================================================================
+// jp_clip_flags.sv -- CLIP register flags, set by Farrow saturation
+// =============================================================================
+
+module jp_clip_flags (
+    input  logic        clk,
+    input  logic        rst_n,
+    input  logic        fw_valid,
+    input  logic [2:0]  fw_chan,
+    input  logic [24:0] fw_data,
+    input  logic        clear_req,
+    input  logic [7:0]  clear_mask,
+    output logic [7:0]  clip
+);
+
+    // Saturation limit L of the Farrow output
+    localparam logic signed [24:0] OUTPUT_LIMIT = 25'sd15728640;
+
+    // -------------------------------------------------------------------------
+    // Set: an output word of +L or -L
+    // -------------------------------------------------------------------------
+
+    // The word cannot tell an output of exactly +/-L from a saturated one.
+    logic       at_limit;
+    logic [7:0] set_flag;
+
+    assign at_limit = (fw_data == OUTPUT_LIMIT) || (fw_data == -OUTPUT_LIMIT);
+
+    always_comb begin
+        set_flag = '0;
+        if (fw_valid && at_limit) begin
+            set_flag[fw_chan] = 1'b1;
+        end
+    end
+
+    // -------------------------------------------------------------------------
+    // Clear: the first core cycle of the request
+    // -------------------------------------------------------------------------
+
+    // clear_req comes from clk_cfg and stays high for two core cycles. It
+    // acts in the first, where clear_seen is still low.
+    logic       clear_seen;
+    logic       clear_now;
+    logic [7:0] clear_flag;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            clear_seen <= 1'b0;
+        end else begin
+            clear_seen <= clear_req;
+        end
+    end
+
+    assign clear_now = clear_req && !clear_seen;
+    assign clear_flag = clear_now ? clear_mask : 8'd0;
+
+    // -------------------------------------------------------------------------
+    // Flags
+    // -------------------------------------------------------------------------
+
+    // A set wins over a clear in the same cycle.
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            clip <= '0;
+        end else begin
+            clip <= set_flag | (clip & ~clear_flag);
+        end
+    end
+
+endmodule
