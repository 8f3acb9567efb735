--- a/rtl/rbu_ahb.sv
+++ b/rtl/rbu_ahb.sv
@@ -67,6 +67,7 @@
   logic        enable_write;
   logic [2:0]  irq_enable;
   logic [2:0]  enable_value;
+  logic [1:0]  write_wait;    // hclk edges left before a core write's request
   logic [31:0] local_rdata;
 
   assign transfer    = hsel & htrans[1] & hready;
@@ -163,17 +164,30 @@
     end
   end
 
+  // A core write's data is taken once, at the edge that ends its first data
+  // phase cycle, and its request waits three more edges. An AHB reset that
+  // fell before that data edge, even inside the first synchronizer stage's
+  // setup window, has then reached ahb_reset and holds the request off.
+  always_ff @(posedge hclk) begin
+    if (ahb_reset)
+      write_wait <= '0;
+    else if (transfer)
+      write_wait <= (core_access && hwrite && !refuse) ? 2'd3 : 2'd0;
+    else if (write_wait != 2'd0)
+      write_wait <= write_wait - 2'd1;
+  end
+
   // The request rises only once the acknowledge of the previous access has
-  // been seen low, and the write data is taken from the data phase with it.
+  // been seen low.
   always_ff @(posedge hclk) begin
     if (ahb_reset || abort || complete)
       host_request <= 1'b0;
-    else if (pending && !acknowledge_seen)
+    else if (pending && !acknowledge_seen && write_wait == 2'd0)
       host_request <= 1'b1;
   end
 
   always_ff @(posedge hclk) begin
-    if (pending && !host_request)
+    if (write_wait == 2'd3)
       host_wdata <= hwdata;
   end
 
