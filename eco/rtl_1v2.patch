--- a/rtl/control_registers.v
+++ b/rtl/control_registers.v
@@ -49,8 +49,16 @@
     localparam ADDR_WINDOW_BASE     = 5'h07;
     localparam ADDR_UNCLIPPED_PEAKS = 5'h08;
 
-    // Revision 1 in bits 15:8
-    localparam [31:0] ID_VALUE = 32'h50430100 + CARRIERS;
+    localparam [7:0] CARRIER_COUNT = CARRIERS;
+
+    // Revision in bits 15:8, from tie cells that metal alone can change
+    wire [7:0] revision;
+
+    revision_straps #(
+        .REVISION (8'd2)
+    ) u_revision (
+        .revision (revision)
+    );
 
     wire       register_space = (access_addr[13:5] == 9'd0);
     wire [4:0] index          = access_addr[4:0];
@@ -192,7 +200,7 @@
     always @(*) begin
         read_value = 32'd0;
         case (index)
-            ADDR_ID:              read_value = ID_VALUE;
+            ADDR_ID:              read_value = {16'h5043, revision, CARRIER_COUNT};
             ADDR_CONTROL:         read_value = {31'd0, clip_enable_q};
             ADDR_STATUS:          read_value = {16'd0, bist_fail_ram, 2'b00, bist_fail, bist_done, sticky_q};
             ADDR_STATE:           read_value = {22'd0, bist_busy, window_in_flight, carrier_keyed};
--- a/rtl/revision_straps.v
+++ b/rtl/revision_straps.v
@@ -0,0 +1,36 @@
+// ============================================================================
+// revision_straps.v  Revision field from tie cells
+// ============================================================================
+
+module revision_straps #(
+    parameter [7:0] REVISION = 8'd2
+) (
+    output wire [7:0] revision
+);
+
+    wire [7:0] high;
+    wire [7:0] low;
+
+    // Each bit has a tie-high and a tie-low cell side by side in the layout,
+    // so that a change of metal alone moves the bit from one to the other.
+    sg13g2_tiehi u_high_0 (.L_HI(high[0]));
+    sg13g2_tiehi u_high_1 (.L_HI(high[1]));
+    sg13g2_tiehi u_high_2 (.L_HI(high[2]));
+    sg13g2_tiehi u_high_3 (.L_HI(high[3]));
+    sg13g2_tiehi u_high_4 (.L_HI(high[4]));
+    sg13g2_tiehi u_high_5 (.L_HI(high[5]));
+    sg13g2_tiehi u_high_6 (.L_HI(high[6]));
+    sg13g2_tiehi u_high_7 (.L_HI(high[7]));
+
+    sg13g2_tielo u_low_0 (.L_LO(low[0]));
+    sg13g2_tielo u_low_1 (.L_LO(low[1]));
+    sg13g2_tielo u_low_2 (.L_LO(low[2]));
+    sg13g2_tielo u_low_3 (.L_LO(low[3]));
+    sg13g2_tielo u_low_4 (.L_LO(low[4]));
+    sg13g2_tielo u_low_5 (.L_LO(low[5]));
+    sg13g2_tielo u_low_6 (.L_LO(low[6]));
+    sg13g2_tielo u_low_7 (.L_LO(low[7]));
+
+    assign revision = (high & REVISION) | (low & ~REVISION);
+
+endmodule
