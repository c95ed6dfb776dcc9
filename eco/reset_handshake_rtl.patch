diff --git a/rtl/ahb_slave.v b/rtl/ahb_slave.v
index 9ca0112..e09ae4b 100644
--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -1,8 +1,9 @@
 // AHB-Lite slave of the top. Top registers answer without wait states; a lane register or
 // histogram access goes to its row's bridge and holds hreadyout low until the bridge reports,
-// which it does at the latest when the shared wait count reaches the bridge timeout. Word
-// transfers only, and an error always takes the two-cycle response. Release 1.1: an address that
-// maps to nothing and a write to a read-only top register get the error response too.
+// which it does at the latest one cycle after the shared wait count reaches the bridge timeout
+// (two when the bridge sends its request at the limit). Word transfers only, and an error always
+// takes the two-cycle response. An address that maps to nothing and a write to a read-only top
+// register get the error response too.
 
 module ahb_slave (
   input             hclk,
diff --git a/rtl/crossing_reset.v b/rtl/crossing_reset.v
index fee5742..2540c74 100644
--- a/rtl/crossing_reset.v
+++ b/rtl/crossing_reset.v
@@ -1,6 +1,9 @@
 // One side of the reset and flush handshake between two clock domains.
 // A side stays pending after its own reset until it has seen the partner flush, and flushes while the
 // partner is in reset or still pending. The partner's flags pass a synchronizer before any logic uses them.
+// The side clears its pointer or toggle at the very edge at which its flush flag rises or its pending
+// flag falls, so that the partner never sees either flag change together with the old pointer or
+// toggle, and it performs no access at that edge.
 module crossing_reset (
   input clk,
   input local_reset,
@@ -16,6 +19,7 @@ module crossing_reset (
   wire partner_reset_sync;
   wire partner_pending_sync;
   wire partner_flush_sync;
+  wire flush_next;
   wire busy;
   reg busy_delayed;
 
@@ -28,21 +32,24 @@ module crossing_reset (
   );
 
   // flush and pending flags
+  assign flush_next = partner_reset_sync | partner_pending_sync;
+
   always @(posedge clk) begin
-    flush <= partner_reset_sync | partner_pending_sync;
+    flush <= flush_next;
     pending <= local_reset | (pending & ~partner_flush_sync);
   end
 
-  // The hold lasts one cycle past the flags, so that partner pointer bits that resolve a cycle
-  // later than the flag have settled before the side resumes.
-  assign busy = local_reset | pending | flush;
+  // The hold covers the edge that sets the flush flag and lasts one cycle past the flags, so that
+  // partner pointer bits that resolve a cycle later than the flag have settled before the side resumes.
+  assign busy = local_reset | pending | flush | flush_next;
 
   always @(posedge clk)
     busy_delayed <= busy;
 
   assign hold = busy | busy_delayed;
 
-  // clear on the partner's reset, or while the partner flushes and ignores ours
-  assign clear = flush | (pending & partner_flush_sync);
+  // clear while the partner is in reset or recovering, from the edge that raises the flush flag on,
+  // and at the edge at which this side leaves pending on the partner's flush
+  assign clear = flush_next | (pending & partner_flush_sync);
 
 endmodule
diff --git a/rtl/lane_bridge.v b/rtl/lane_bridge.v
index d9f086b..3ec9ca7 100644
--- a/rtl/lane_bridge.v
+++ b/rtl/lane_bridge.v
@@ -1,8 +1,8 @@
 // hclk side of one row: the handshakes to the lane's registers and to the row's histogram, the
 // histogram clear and freeze, and the lane clock watch. Every crossing of the row starts and ends
 // beside the row, so only synchronous hclk paths run to the AHB region. A lane access that times
-// out keeps its request frozen, and the lane then answers every access with an error until its
-// acknowledge catches up or it is reset.
+// out after its request went out keeps the request frozen, and the bridge then answers every lane
+// access with an error until the acknowledge catches up or the lane is reset.
 
 module lane_bridge (
   input             hclk,
@@ -181,7 +181,7 @@ module lane_bridge (
               state <= WAIT_IDLE;
           end else if (histogram_start) begin
             histogram_access <= 1'b1;
-            if (host_flush | histogram_open) begin
+            if (host_flush | (histogram_open & ~host_hold)) begin
               access_done <= 1'b1;
               access_error <= 1'b1;
             end else
@@ -211,14 +211,16 @@ module lane_bridge (
             state <= WAIT_ACK;
         end
 
+        // The flush comes first: the edge that raised it cleared the request, so the
+        // acknowledge may match the cleared request without answering it
         default: begin
-          if (acknowledged) begin
+          if (partner_flush) begin
             state <= IDLE;
             access_done <= 1'b1;
-          end else if (partner_flush) begin
+            access_error <= 1'b1;
+          end else if (acknowledged) begin
             state <= IDLE;
             access_done <= 1'b1;
-            access_error <= 1'b1;
           end else if (access_timeout) begin
             state <= IDLE;
             access_done <= 1'b1;
@@ -242,7 +244,9 @@ module lane_bridge (
     access_read_data <= histogram_access ? histogram_data : reg_rdata;
 
   // Histogram clear and freeze
-  assign clear_busy = clear_wanted | (clear_request != clear_ack_sync);
+  // While the hclk side holds for a reset handshake, the two toggles are cleared at different
+  // times, and their difference is no running clear.
+  assign clear_busy = clear_wanted | ((clear_request != clear_ack_sync) & ~host_hold);
 
   always @(posedge hclk) begin
     if (!hresetn) begin
@@ -254,13 +258,15 @@ module lane_bridge (
     end
   end
 
-  // Lane clock running: lane_active toggled within the last 64 hclk cycles
+  // Lane clock running: lane_active toggled within the last 64 hclk cycles. The previous value
+  // follows the synchronizer through hresetn as well, so only a change seen after the reset counts.
+  always @(posedge hclk)
+    active_previous <= active_sync;
+
   always @(posedge hclk) begin
-    if (!hresetn) begin
-      active_previous <= 1'b0;
+    if (!hresetn)
       active_age <= 7'd64;
-    end else begin
-      active_previous <= active_sync;
+    else begin
       if (active_sync != active_previous)
         active_age <= 7'd0;
       else if (~active_age[6])
