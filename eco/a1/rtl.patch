diff --git a/rtl/rbu.sv b/rtl/rbu.sv
index 3b7a43a..a33311a 100644
--- a/rtl/rbu.sv
+++ b/rtl/rbu.sv
@@ -194,6 +194,7 @@ module rbu #(
   logic [6:0]       inject_a;
   logic [6:0]       inject_b;
   logic             inject_double;
+  logic             inject_withdraw;
   logic [LANES-1:0] inject_done;
 
   for (genvar l = 0; l < LANES; l++) begin : g_lane
@@ -227,6 +228,7 @@ module rbu #(
       .inject_a                (inject_a),
       .inject_b                (inject_b),
       .inject_double           (inject_double),
+      .inject_withdraw         (inject_withdraw),
       .inject_done             (inject_done[l])
     );
   end
@@ -296,6 +298,7 @@ module rbu #(
     .inject_a                (inject_a),
     .inject_b                (inject_b),
     .inject_double           (inject_double),
+    .inject_withdraw         (inject_withdraw),
     .inject_done             (inject_done)
   );
 
diff --git a/rtl/rbu_ahb.sv b/rtl/rbu_ahb.sv
index 00db2ed..f4e01ec 100644
--- a/rtl/rbu_ahb.sv
+++ b/rtl/rbu_ahb.sv
@@ -31,7 +31,7 @@ module rbu_ahb #(
   // Bits 7:4 are the base revision and bits 3:0 the metal revision. Each bit
   // has a tie cell of its own, so that a metal revision can move it to a tie
   // of the opposite value.
-  localparam logic [7:0] REVISION_VALUE = 8'hA0;
+  localparam logic [7:0] REVISION_VALUE = 8'hA1;
 
   logic [7:0] revision;
 
diff --git a/rtl/rbu_capture.sv b/rtl/rbu_capture.sv
index b20ddf0..81cb9b0 100644
--- a/rtl/rbu_capture.sv
+++ b/rtl/rbu_capture.sv
@@ -19,6 +19,7 @@ module rbu_capture (
   input  logic [6:0]  inject_a,
   input  logic [6:0]  inject_b,
   input  logic        inject_double,
+  input  logic        inject_withdraw,
   output logic        inject_done,
 
   // LOG WRITE
@@ -65,7 +66,7 @@ module rbu_capture (
       armed <= 1'b0;
       inject_done <= 1'b0;
     end else begin
-      armed <= inject_arm | (armed & ~write_valid);
+      armed <= (inject_arm | (armed & ~write_valid)) & ~inject_withdraw;
       inject_done <= armed & write_valid;
     end
   end
diff --git a/rtl/rbu_lane.sv b/rtl/rbu_lane.sv
index 2824044..2f7755b 100644
--- a/rtl/rbu_lane.sv
+++ b/rtl/rbu_lane.sv
@@ -37,6 +37,7 @@ module rbu_lane #(
   input  logic [6:0]  inject_a,
   input  logic [6:0]  inject_b,
   input  logic        inject_double,
+  input  logic        inject_withdraw,
   output logic        inject_done
 );
 
@@ -61,6 +62,7 @@ module rbu_lane #(
     .inject_a        (inject_a),
     .inject_b        (inject_b),
     .inject_double   (inject_double),
+    .inject_withdraw (inject_withdraw),
     .inject_done     (inject_done),
     .write_valid     (write_valid),
     .write_tag       (write_tag),
diff --git a/rtl/rbu_regs.sv b/rtl/rbu_regs.sv
index 84d3918..d993c24 100644
--- a/rtl/rbu_regs.sv
+++ b/rtl/rbu_regs.sv
@@ -29,6 +29,7 @@ module rbu_regs #(
   output logic [6:0]       inject_a,
   output logic [6:0]       inject_b,
   output logic             inject_double,
+  output logic             inject_withdraw,
   input  logic [LANES-1:0] inject_done
 );
 
@@ -196,12 +197,16 @@ module rbu_regs #(
   logic [3:0]       inject_lane;
   logic             inject_armed;
   logic             inject_write;
+  logic             withdraw_write;
   logic [LANES-1:0] arm_select;
   logic             lane_done;
 
-  // While a fault is armed the register ignores writes, because the lane
-  // already holds the fault and nothing can take it back.
+  // While a fault is armed a write with bit 31 high is ignored, and one with
+  // bit 31 low withdraws the fault. The withdrawal clears the register at
+  // once and every lane's armed bit a cycle later, so a record that the lane
+  // writes in between still takes the fault.
   assign inject_write = serve & host_write & (host_address == INJECT_INDEX) & ~inject_armed;
+  assign withdraw_write = serve & host_write & (host_address == INJECT_INDEX) & inject_armed & ~host_wdata[31];
 
   // A lane number past the last lane selects nothing, and nothing is armed.
   always_comb begin
@@ -224,6 +229,7 @@ module rbu_regs #(
       inject_lane   <= '0;
       inject_armed  <= 1'b0;
       inject_arm    <= '0;
+      inject_withdraw <= 1'b0;
     end else if (inject_write) begin
       inject_a      <= host_wdata[6:0];
       inject_b      <= host_wdata[14:8];
@@ -231,9 +237,11 @@ module rbu_regs #(
       inject_lane   <= host_wdata[23:20];
       inject_armed  <= |arm_select;
       inject_arm    <= arm_select;
+      inject_withdraw <= 1'b0;
     end else begin
-      inject_armed <= inject_armed & ~lane_done;
+      inject_armed <= inject_armed & ~lane_done & ~withdraw_write;
       inject_arm   <= '0;
+      inject_withdraw <= withdraw_write;
     end
   end
 
