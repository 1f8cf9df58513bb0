--- a/rtl/control_registers.v
+++ b/rtl/control_registers.v
@@ -49,7 +49,8 @@
     localparam ADDR_WINDOW_BASE     = 5'h07;
     localparam ADDR_UNCLIPPED_PEAKS = 5'h08;
 
-    localparam [31:0] ID_VALUE = 32'h50430000 + CARRIERS;
+    // Revision 1 in bits 15:8
+    localparam [31:0] ID_VALUE = 32'h50430100 + CARRIERS;
 
     wire       register_space = (access_addr[13:5] == 9'd0);
     wire [4:0] index          = access_addr[4:0];
--- a/rtl/crest_reducer.v
+++ b/rtl/crest_reducer.v
@@ -77,8 +77,9 @@
 
     wire delay_tail_active;
     wire window_tail_active;
+    wire windows_held;
 
-    wire busy        = (carrier_keyed != 8'd0) || window_in_flight;
+    wire busy        = (carrier_keyed != 8'd0) || windows_held;
     wire base_wanted = busy || delay_tail_active;
 
     // The delay line and the search start and stop at frame boundaries, so
@@ -94,13 +95,13 @@
             search_enable <= 1'b1;
         end else if (frame_phase[3]) begin
             base_enable   <= base_wanted;
-            search_enable <= base_wanted && (clip_enable || window_in_flight);
+            search_enable <= base_wanted && (clip_enable || windows_held);
         end
     end
 
     always @(posedge clk) begin
         search_was_on <= search_enable;
-        window_enable <= core_rst_next || window_in_flight || window_tail_active;
+        window_enable <= core_rst_next || windows_held || window_tail_active;
     end
 
     wire restart = search_enable && !search_was_on;
@@ -178,7 +179,7 @@
         .slot_held        (slot_held),
         .slot_weight      (slot_weight),
         .slot_start       (slot_start),
-        .window_in_flight (window_in_flight),
+        .window_in_flight (windows_held),
         .unclipped_event  (unclipped_event)
     );
 
@@ -220,7 +221,7 @@
         .slot_weight        (slot_weight),
         .window_fb_rdata    (window_fb_rdata),
         .window_apply_rdata (window_apply_rdata),
-        .window_in_flight   (window_in_flight),
+        .window_in_flight   (windows_held),
         .feedback_sum       (feedback_sum),
         .apply_sum          (apply_sum),
         .apply_pending      (apply_pending),
@@ -240,6 +241,11 @@
         .scaled_q          (scaled_q)
     );
 
+    // The flag seen by the register guards and STATE also covers the apply
+    // and write-back of the last windowed sample, because the write-back
+    // address depends on the window length.
+    assign window_in_flight = windows_held || apply_pending || writeback_pending;
+
     // ------------------------------------------------------------------------
     // Delay line
     // ------------------------------------------------------------------------
--- a/rtl/peak_search.v
+++ b/rtl/peak_search.v
@@ -74,7 +74,9 @@
     // ------------------------------------------------------------------------
 
     // Samples squared before the search clock restarted are not valid, so
-    // the first two comparisons after a restart are ignored.
+    // the first two comparisons after a restart are ignored. The restart
+    // cycle itself still sees the state frozen when the clock stopped, so
+    // it clears the candidate and masks the peak and the table read.
     reg [1:0] primed;
 
     always @(posedge clk) begin
@@ -101,9 +103,9 @@
             candidate <= 1'b0;
             peak_q    <= 1'b0;
         end else begin
-            peak_q <= frame_phase[0] && candidate && !rising && clip_enable;
+            peak_q <= frame_phase[0] && candidate && !rising && clip_enable && !restart;
             if (frame_phase[0]) begin
-                candidate <= candidate_next;
+                candidate <= candidate_next && !restart;
             end
         end
     end
@@ -124,7 +126,7 @@
         if (core_rst) begin
             excess_en_q <= 1'b0;
         end else begin
-            excess_en_q <= frame_phase[0] && candidate_next;
+            excess_en_q <= frame_phase[0] && candidate_next && !restart;
         end
     end
 
