--- a/rtl/sfc.sv
+++ b/rtl/sfc.sv
@@ -177,7 +177,7 @@
 
   logic [23:0]       set_frame_time;
   logic [15:0]       set_line_time;
-  logic [23:0]       set_thresholds;
+  logic [27:0]       set_thresholds;
   logic [4*24-1:0]   set_sustain;
   logic [4*4-1:0]    set_counts;
   logic [4*14*8-1:0] set_centers;
--- a/rtl/sfc_budget.sv
+++ b/rtl/sfc_budget.sv
@@ -15,7 +15,7 @@
   // SETTINGS (hclk flops, stable while commit_req is high)
   input  logic [23:0]         set_frame_time,
   input  logic [15:0]         set_line_time,
-  input  logic [23:0]         set_thresholds,
+  input  logic [27:0]         set_thresholds,     // HYSTERESIS in 27:24
   input  logic [4*24-1:0]     set_sustain,
   input  logic [4*4-1:0]      set_counts,
   input  logic [4*14*8-1:0]   set_centers,
@@ -32,7 +32,7 @@
 );
 
   localparam logic [23:0] FRAME_TIME_RESET = 24'hFF_FFFF;
-  localparam logic [23:0] THRESHOLDS_RESET = 24'hC0_8040;
+  localparam logic [27:0] THRESHOLDS_RESET = 28'h0C0_8040;
   localparam logic [15:0] COUNTS_RESET     = 16'h8ACE;
 
   typedef enum logic [3:0] {
@@ -83,7 +83,7 @@
   logic snapshot_valid;
   logic [23:0]       snap_frame_time;
   logic [15:0]       snap_line_time;
-  logic [23:0]       snap_thresholds;
+  logic [27:0]       snap_thresholds;
   logic [4*24-1:0]   snap_sustain;
   logic [4*4-1:0]    snap_counts;
   logic [4*14*8-1:0] snap_centers;
@@ -117,7 +117,7 @@
   // SETTINGS IN USE
   logic [23:0] frame_time_used;
   logic [15:0] line_time_used;
-  logic [23:0] thresholds_used;
+  logic [27:0] thresholds_used;
   logic [1:0]  band;
   logic [23:0] sustain_used;
   logic [1:0]  page_index;
@@ -182,6 +182,8 @@
   logic [28:0] addend;
   logic [3:0]  count_bits;
   logic [3:0]  page_count;
+  logic [2:0]  threshold_counted;   // counted at the last decision
+  logic [2:0]  threshold_reached;
   logic        fits;
   logic        fit_found;
   logic [1:0]  fit_page;
@@ -193,6 +195,20 @@
   assign trial = {1'b0, remainder} - {2'd0, divisor};
   assign fits = need[29:24] == '0 && need[23:0] <= frame_time_used;
 
+  // BAND HYSTERESIS
+  // HYSTERESIS reads 0 until the first snapshot, because the snapshot flops
+  // have no reset.
+  logic [3:0] hysteresis;
+  logic [8:0] apl_raised;
+
+  assign hysteresis = thresholds_used[27:24];
+  assign apl_raised = {1'b0, apl} + {5'd0, hysteresis};
+
+  for (genvar k = 0; k < 3; k++) begin : g_threshold
+    assign threshold_reached[k] = apl >= thresholds_used[8*k +: 8]
+                                  || (threshold_counted[k] && apl_raised >= {1'b0, thresholds_used[8*k +: 8]});
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       state <= STATE_TAKE;
@@ -204,6 +220,7 @@
       cfg_valid <= 1'b0;
       cfg_word <= '0;
       page_index <= '0;
+      threshold_counted <= '0;
     end else begin
       cfg_valid <= 1'b0;
       if (frame_start) begin
@@ -278,9 +295,10 @@
         end
 
         STATE_BAND: begin
-          band <= 2'(apl >= thresholds_used[7:0])
-                + 2'(apl >= thresholds_used[15:8])
-                + 2'(apl >= thresholds_used[23:16]);
+          band <= 2'(threshold_reached[0])
+                + 2'(threshold_reached[1])
+                + 2'(threshold_reached[2]);
+          threshold_counted <= threshold_reached;
           page_index <= '0;
           fit_found <= 1'b0;
           state <= STATE_FIT_LOAD;
--- a/rtl/sfc_regs.sv
+++ b/rtl/sfc_regs.sv
@@ -40,7 +40,7 @@
   // SETTINGS
   output logic [23:0]         set_frame_time,
   output logic [15:0]         set_line_time,
-  output logic [23:0]         set_thresholds,
+  output logic [27:0]         set_thresholds,     // HYSTERESIS in 27:24
   output logic [4*24-1:0]     set_sustain,
   output logic [4*4-1:0]      set_counts,
   output logic [4*14*8-1:0]   set_centers,
@@ -50,7 +50,7 @@
 
   localparam logic [31:0] ID_VALUE         = 32'h5346_4301;
   localparam logic [23:0] FRAME_TIME_RESET = 24'hFF_FFFF;
-  localparam logic [23:0] THRESHOLDS_RESET = 24'hC0_8040;
+  localparam logic [27:0] THRESHOLDS_RESET = 28'h0C0_8040;
   localparam logic [15:0] COUNTS_RESET     = 16'h8ACE;   // 8, 10, 12, 14 from page 3 down
 
   localparam logic [4:0] WORD_ID         = 5'd0;
@@ -387,7 +387,7 @@
     if (!settings_reset_n) begin
       set_thresholds <= THRESHOLDS_RESET;
     end else begin
-      set_thresholds <= ahb_hwdata[23:0];
+      set_thresholds <= ahb_hwdata[27:0];
     end
   end
 
@@ -463,7 +463,7 @@
         WORD_STATUS:     read_data = {27'd0, fifo_empty, mbist_hold_sync, pixel_reset, tables_invalid, commit_pending};
         WORD_FRAME_TIME: read_data = {8'd0, set_frame_time};
         WORD_LINE_TIME:  read_data = {16'd0, set_line_time};
-        WORD_THRESHOLDS: read_data = {8'd0, set_thresholds};
+        WORD_THRESHOLDS: read_data = {4'd0, set_thresholds};
         WORD_COUNTS:     read_data = {4'd0, set_counts[15:12], 4'd0, set_counts[11:8],
                                       4'd0, set_counts[7:4], 4'd0, set_counts[3:0]};
         5'd8, 5'd9, 5'd10, 5'd11: read_data = {8'd0, set_sustain[phase_word[1:0]*24 +: 24]};
