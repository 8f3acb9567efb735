--- a/tb/rbu_tb_ahb.svh
+++ b/tb/rbu_tb_ahb.svh
@@ -282,9 +282,12 @@
     hwdata = ahb_reset_hwdata;
   end
 
-  // hreadyout rises within three hclk edges of hresetn falling
-  always @(negedge hclk)
+  // hreadyout rises, and irq falls, within three hclk edges of hresetn falling
+  always @(negedge hclk) begin
     if (hresetn === 1'b0 && hclk_reset_edges >= 3 && hreadyout !== 1'b1) fail("hreadyout low in an AHB reset");
+    if (hresetn === 1'b0 && hclk_reset_edges >= 3 && irq !== 1'b0)
+      fail("irq high after the third hclk edge of an AHB reset");
+  end
 
 `ifdef RBU_TB_INTERNAL_CHECKS
   // READ DATA CROSSING
--- a/tb/rbu_tb_tests.svh
+++ b/tb/rbu_tb_tests.svh
@@ -1329,7 +1329,7 @@
   localparam int EDGE_GAP_PS = 10;
 
   // hclk edges from the data edge of a core register write to its request
-  localparam int WRITE_REQUEST_EDGES = 0;
+  localparam int WRITE_REQUEST_EDGES = 3;
 
   bit clocks_planned = 1'b0;
   int clk_ps;
@@ -1490,7 +1490,9 @@
   // Waits for a falling hclk edge at which the time delta_ps ahead lies lag_low_ps to lag_high_ps before a rising
   // clk edge, and returns the lag found. Where the plan moves hclk's phase, the bench picks a clean lag in the window
   // at random for each access and moves the phase until an edge gives exactly that lag, so that the accesses of a
-  // sweep meet many phases of clk even where the walk alone would repeat one.
+  // sweep meet many phases of clk even where the walk alone would repeat one. An edge that meets a falling clk edge
+  // is skipped, because the bench's cycle count changes at that instant in either order, and a sweep that starts
+  // there finds no time in its first clk cycle.
   task automatic align_phase(input int lag_low_ps, input int lag_high_ps, input int delta_ps, input string what,
                              output int lag);
     int waits;
@@ -1504,7 +1506,8 @@
       waits++;
       t_ps = now_ps();
       lag = lag_at(t_ps + delta_ps);
-      if (lag >= lag_low_ps && lag <= lag_high_ps && (!phase_moves || lag == target)) break;
+      if (lag >= lag_low_ps && lag <= lag_high_ps && (!phase_moves || lag == target) &&
+          lag_at(t_ps) != clk_ps - clk_high_ps) break;
       if (waits >= ALIGN_WAIT_EDGES) begin
         fail($sformatf("%s: no falling hclk edge within %0d placed a time %0d ps ahead %0d to %0d ps before a rising clk edge",
                        what, ALIGN_WAIT_EDGES, delta_ps, lag_low_ps, lag_high_ps));
@@ -1887,9 +1890,9 @@
   // A reset swept across a read or write of INJECT in steps of a quarter clk cycle, from the falling hclk edge that
   // presents the address to three hclk cycles past the end of an uncut access, which covers the return of the
   // handshake. A read must end with ERROR or with the whole value. After a core reset INJECT must read 0. After an
-  // AHB reset alone it must hold the old value if the reset fell before the address edge (the master is idle at that
-  // edge), the old or the written value if it fell after the data edge, and one of those or the hwdata of the reset
-  // if it fell between the two (C3). The next access, to another core register, is taken at the first hclk edge.
+  // AHB reset alone it must hold the old value if the reset fell before the data edge (the master is idle at the
+  // address edge if it fell before that), and the old or the written value if it fell after the data edge. The next
+  // access, to another core register, is taken at the first hclk edge.
   // Each access starts in one sixth of the clk period, given by window.
   task automatic handshake_sweep(input bit write, input bit core, input bit fabric, input int window);
     string what;
@@ -1903,7 +1906,7 @@
     int hclk_last;
     int errors;
     int okays;
-    int outcomes[4];                      // old, written, hwdata of the reset, cleared
+    int outcomes[3];                      // old, written, cleared
     int lag_low_ps;
     bit [31:0] data;
     bit error;
@@ -1959,18 +1962,16 @@
       if (error) fail($sformatf("INJECT read after %s at %0d ps got ERROR", what, offset));
       else if (core) begin
         if (data !== 32'd0) fail($sformatf("INJECT reads %h after %s at %0d ps, not 0", data, what, offset));
-        outcomes[3]++;
-      end else if (!write || hclk_index == 0) begin
+        outcomes[2]++;
+      end else if (!write || hclk_index <= 1) begin
         if (data !== TORN_READ_VALUE)
           fail($sformatf("INJECT reads %h after %s at %0d ps (hclk cycle %0d), not %h", data, what, offset, hclk_index,
                          TORN_READ_VALUE));
         outcomes[0]++;
       end else if (data === TORN_READ_VALUE) outcomes[0]++;
       else if (data === CUT_WRITE_VALUE) outcomes[1]++;
-      else if (data === RESET_HWDATA && hclk_index == 1) outcomes[2]++;
-      else fail($sformatf("INJECT reads %h after %s at %0d ps (hclk cycle %0d), not %h or %h%s", data, what, offset,
-                          hclk_index, TORN_READ_VALUE, CUT_WRITE_VALUE,
-                          hclk_index == 1 ? $sformatf(" or the hwdata of the reset %h", RESET_HWDATA) : ""));
+      else fail($sformatf("INJECT reads %h after %s at %0d ps (hclk cycle %0d), not %h or %h", data, what, offset,
+                          hclk_index, TORN_READ_VALUE, CUT_WRITE_VALUE));
     end
 
     // every cycle of each clock from the address on
@@ -1978,49 +1979,167 @@
       if (clk_hits[i] == 0) fail($sformatf("%s: no reset fell in clk cycle %0d of the access", what, i));
     for (int i = 0; i <= hclk_last && i < 32; i++)
       if (hclk_hits[i] == 0) fail($sformatf("%s: no reset fell in hclk cycle %0d of the access", what, i));
-    note($sformatf("%s: %0d points %0d ps apart over %0d clk and %0d hclk cycles, %0d ERROR or cut, %0d OKAY; INJECT old %0d, written %0d, hwdata of the reset %0d, cleared %0d",
+    note($sformatf("%s: %0d points %0d ps apart over %0d clk and %0d hclk cycles, %0d ERROR or cut, %0d OKAY; INJECT old %0d, written %0d, cleared %0d",
                    what, points, step_ps, clk_last + 1, hclk_last + 1, errors, okays, outcomes[0], outcomes[1],
-                   outcomes[2], outcomes[3]));
+                   outcomes[2]));
     note($sformatf("%s: addresses %s", what, align_stats()));
     ahb_reset_hwdata = '0;
   endtask
 
-  // C3: an AHB reset between the edge that takes the address of an INJECT write and the edge that takes its data,
-  // in 100 ps steps at four phases of clk, a quarter of its period apart. INJECT must then hold the old value, the written one or the hwdata that the
-  // bus carries in the reset.
-  task automatic c3_sweep();
-    int outcomes[3];
-    int half_ps;
+  // AHB RESET INSIDE A CORE WRITE
+  // INJECT stores 20 bits: a, b, double, lane and armed. WRITE_NEW_VALUE arms lane 5 with positions 74 and 85,
+  // which flip nothing, and differs from WRITE_OLD_VALUE in each of the 20, so a word torn between the two
+  // matches neither. The lanes are held off while it is armed, and a core reset disarms it.
+  localparam bit [31:0] WRITE_OLD_VALUE = 32'h00a0_2a35;
+  localparam bit [31:0] WRITE_NEW_VALUE = 32'h8051_554a;
+
+  // The read is taken at the fourth hclk edge after the core reset, the first that must answer OKAY.
+  task automatic disarm_inject();
+    rst_n = 1'b0;
+    #(reset_min_ns());
+    rst_n = 1'b1;
+    while (core_release_hclk_edges < 3) @(negedge hclk);
+    ahb_now = 1'b1;
+    read_expect(A_INJECT, 32'd0, INJECT_FIELDS, "INJECT after a core reset");
+  endtask
+
+  // A write of WRITE_NEW_VALUE to INJECT, after one of WRITE_OLD_VALUE if pair is set, presented at the falling hclk
+  // edge where the caller stands, with hresetn falling offset_ps after its address edge for the minimum length.
+  // The first write's handshake ends at an hclk edge that depends on the phase of clk, so the fall is placed from
+  // the falling edge at which the master presents the second address with hready high.
+  task automatic write_reset_point(input bit pair, input int offset_ps, output int address_ps, output int fall_ps);
+    int cut;
+    int edge_ps;
+    cut = pair ? 1 : 0;
+    edge_ps = now_ps();
+    ahb_now = 1'b1;
+    fork
+      begin
+        if (pair) ahb_queue(1'b1, A_INJECT, WRITE_OLD_VALUE);
+        ahb_queue(1'b1, A_INJECT, WRITE_NEW_VALUE);
+        ahb_execute();
+      end
+      begin
+        #0.01;
+        while (ahb_results.size() <= cut || ahb_results[cut].start_cycle == 0) begin
+          @(negedge hclk);
+          edge_ps = now_ps();
+          #0.01;
+        end
+        address_ps = edge_ps + $rtoi(500.0 * hclk_period_ns + 0.5);
+        #(real'(address_ps + offset_ps - now_ps()) / 1000.0);
+        hresetn = 1'b0;
+        fall_ps = now_ps();
+        #(reset_min_ns());
+        hresetn = 1'b1;
+      end
+    join
+  endtask
+
+  // hresetn falls in steps of step_ps from the address edge of an INJECT write to three hclk edges past its request,
+  // with the master driving RESET_HWDATA from the fall. Each point's first address is presented in the next sixth of
+  // the clk period. With pair set the write is the second of two back to back,
+  // and the first, which ended before the second's address edge, must stay in effect. INJECT is read at the first
+  // hclk edge after the reset, which must answer ERROR, and again once that ERROR has ended, which must answer OKAY
+  // with exactly the old or the written word: the old one if the fall came before the data edge, and the written
+  // one if the write had ended OKAY before the fall.
+  // The simulation has no setup window, so the first synchronizer stage always takes a fall at the next hclk edge,
+  // and the row of the interface's table for a fall inside that window never arises here. The points lie 50 ps off
+  // the hclk edges, so that no fall meets an edge.
+  task automatic write_reset_sweep(input bit pair, input int step_ps);
+    string what;
+    string summary;
+    int cut;
+    int hclk_ps;
+    int points;
+    int taken;
+    int outcomes[WRITE_REQUEST_EDGES + 4][2]; // by hclk cycle of the fall from the address edge: old, written
+    bit [LANES-1:0] saved_lanes;
+    bit [31:0] first_value;               // INJECT before the writes
     bit [31:0] data;
     bit error;
-    half_ps = $rtoi(500.0 * hclk_period_ns + 0.5);
+    cut = pair ? 1 : 0;
+    what = pair ? "the second of two INJECT writes" : "an INJECT write";
+    first_value = pair ? TORN_READ_VALUE : WRITE_OLD_VALUE;
+    hclk_ps = $rtoi(1000.0 * hclk_period_ns + 0.5);
     quiesce();
+    saved_lanes = lanes_on;
+    lanes_on = '0;
     ahb_reset_hwdata = RESET_HWDATA;
-    foreach (outcomes[i]) outcomes[i] = 0;
+    foreach (outcomes[i]) outcomes[i] = '{0, 0};
+    points = 0;
+    taken = 0;
     align_stats_clear();
-    for (int phase = 0; phase < 4; phase++)
-      for (int offset = half_ps + 50; offset < 3 * half_ps; offset += 100) begin
-        int clk_index;
-        int hclk_index;
-        bit master_free;
-        cut_access(1'b1, 1'b0, 1'b1, offset, window_low(phase, 4), clk_index, hclk_index, master_free);
-        if (hclk_index != 1) fail($sformatf("C3: bench placed the AHB reset in hclk cycle %0d of the write", hclk_index));
-        read_from_first_edge(1'b0, 12'(counter_address(C_ROLLBACKS)), expected_count[C_ROLLBACKS], '1,
-                             $sformatf("C3, an AHB reset %0d ps into a write", offset));
-        ahb_read(A_INJECT, data, error);
-        data = data & INJECT_FIELDS;
-        if (error) fail($sformatf("C3: INJECT read after an AHB reset %0d ps into a write got ERROR", offset));
-        else if (data === TORN_READ_VALUE) outcomes[0]++;
-        else if (data === CUT_WRITE_VALUE) outcomes[1]++;
-        else if (data === RESET_HWDATA) outcomes[2]++;
-        else fail($sformatf("C3: INJECT reads %h after an AHB reset %0d ps into a write (clk lag %0d ps), not %h, %h or %h",
-                            data, offset, window_low(phase, 4), TORN_READ_VALUE, CUT_WRITE_VALUE, RESET_HWDATA));
+
+    // the writes with no reset
+    write_ok(A_INJECT, first_value, "INJECT");
+    if (pair) ahb_queue(1'b1, A_INJECT, WRITE_OLD_VALUE);
+    ahb_queue(1'b1, A_INJECT, WRITE_NEW_VALUE);
+    ahb_execute();
+    read_expect(A_INJECT, WRITE_NEW_VALUE, INJECT_FIELDS, {"INJECT after ", what, " with no reset"});
+    disarm_inject();
+    data = 32'd0;
+
+    for (int offset = 50; offset < (WRITE_REQUEST_EDGES + 4) * hclk_ps; offset += step_ps) begin
+      int address_ps;
+      int fall_ps;
+      int index;
+      bit ended;
+      string where;
+      string seen;
+      if (data !== first_value) write_ok(A_INJECT, first_value, "INJECT");
+      align_to_clk(window_low(points % 6, 6));
+      write_reset_point(pair, offset, address_ps, fall_ps);
+      points++;
+      where = $sformatf("%s with hresetn falling %0d ps after its address edge", what, offset);
+      if (pair && (!ahb_results[0].done || ahb_results[0].error))
+        fail($sformatf("the first of two INJECT writes did not end OKAY before the reset (%s)", where));
+      index = (fall_ps - address_ps) / hclk_ps;
+      ended = ahb_results[cut].done && !ahb_results[cut].error && ahb_results[cut].end_ps < fall_ps;
+
+      // INJECT at the first edge after the reset and once the ERROR has ended
+      if (hclk === 1'b1) @(negedge hclk);
+      ahb_now = 1'b1;
+      ahb_read(A_INJECT, data, error);
+      if (ahb_results[0].fabric_edge != 1)
+        fail($sformatf("bench took the first address after %s at edge %0d", where, ahb_results[0].fabric_edge));
+      else if (!error) fail($sformatf("INJECT read at edge 1 after %s ended OKAY", where));
+      ahb_read(A_INJECT, data, error);
+      if (ahb_results[0].fabric_edge < 4)
+        fail($sformatf("bench took the second address after %s at edge %0d", where, ahb_results[0].fabric_edge));
+
+      // the whole word against the table
+      data = data & INJECT_FIELDS;
+      if (error) fail($sformatf("INJECT read at edge %0d after %s got ERROR", ahb_results[0].fabric_edge, where));
+      else if (data !== WRITE_OLD_VALUE && data !== WRITE_NEW_VALUE) begin
+        seen = "";
+        if (data === RESET_HWDATA) seen = " but the hwdata of the reset";
+        else if (pair && data === TORN_READ_VALUE) seen = ", so the first write was lost";
+        fail($sformatf("INJECT reads %h after %s, neither the old word %h nor the written one %h%s", data, where,
+                       WRITE_OLD_VALUE, WRITE_NEW_VALUE, seen));
+      end else if (index == 0 && data !== WRITE_OLD_VALUE)
+        fail($sformatf("INJECT took the write after %s, which fell before the data edge", where));
+      else if (ended && data !== WRITE_NEW_VALUE)
+        fail($sformatf("INJECT lost a write that had ended OKAY (%s)", where));
+      else begin
+        outcomes[index][data === WRITE_NEW_VALUE ? 1 : 0]++;
+        if (data === WRITE_NEW_VALUE) taken++;
+      end
+      if (error || data[31]) begin
+        disarm_inject();
+        data = 32'd0;
       end
-    note($sformatf("C3: INJECT old %0d, written %0d, hwdata of the reset %0d; addresses %s", outcomes[0], outcomes[1],
-                   outcomes[2], align_stats()));
+    end
+
+    summary = "";
+    foreach (outcomes[i]) summary = {summary, $sformatf(" %0d/%0d", outcomes[i][0], outcomes[i][1])};
+    note($sformatf("AHB reset inside %s: %0d points %0d ps apart, old/written by hclk cycle of the fall from the address edge:%s",
+                   what, points, step_ps, summary));
+    note($sformatf("AHB reset inside %s: addresses in each sixth of the clk period in turn, %s", what, align_stats()));
+    if (taken == 0) fail($sformatf("no AHB reset inside %s let the write take effect", what));
     ahb_reset_hwdata = '0;
+    lanes_on = saved_lanes;
   endtask
-
   task automatic test_reset();
     bit [31:0] data;
     bit error;
@@ -2073,9 +2192,10 @@
     handshake_sweep(1'b1, 1'b0, 1'b1, 3);
     handshake_sweep(1'b1, 1'b1, 1'b1, 4);
 
-    // an AHB reset just after a core write was requested, and C3
+    // an AHB reset just after a core write was requested, and across a write and the second of two
     cut_write_sweep();
-    c3_sweep();
+    write_reset_sweep(1'b0, 100);
+    write_reset_sweep(1'b1, 200);
 
     random_profile(0);
     resume_traffic();
