--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -1,7 +1,9 @@
 // AHB-Lite slave of the top. Top registers answer without wait states; a lane register or
 // histogram access goes to its row's bridge and holds hreadyout low until the bridge reports,
-// which it does at the latest when the shared wait count reaches the bridge timeout. Word
-// transfers only, and an error always takes the two-cycle response.
+// which it does at the latest one cycle after the shared wait count reaches the bridge timeout
+// (two when the bridge sends its request at the limit). Word transfers only, and an error always
+// takes the two-cycle response. An address that maps to nothing and a write to a read-only top
+// register get the error response too.
 
 module ahb_slave (
   input             hclk,
@@ -62,6 +64,13 @@
   wire lane_region = (haddr[15:11] == 5'b00010);
   wire histogram_region = (haddr[15:13] == 3'b100);
 
+  // Top register words 0 to 5 (ID to HISTOGRAM_CONTROL) are mapped; ID, DESKEW_STATUS and
+  // LANE_STATUS are read-only
+  wire top_mapped = top_region & (haddr[11:2] <= 10'd5);
+  wire top_read_only = top_region & ((haddr[11:2] == 10'd0) | (haddr[11:2] == 10'd2) |
+                                     (haddr[11:2] == 10'd3));
+  wire unmapped = ~(top_mapped | lane_region | histogram_region);
+
   wire row_done = access_done[row];
   wire row_error = access_error[row];
 
@@ -87,7 +96,7 @@
             row <= lane_region ? haddr[10:8] : haddr[12:10];
             write <= hwrite;
             top_select <= top_region;
-            if (~word_size | (histogram_region & hwrite)) begin
+            if (~word_size | (histogram_region & hwrite) | unmapped | (top_read_only & hwrite)) begin
               state <= ERROR_FIRST;
               hreadyout <= 1'b0;
               hresp <= 1'b1;
