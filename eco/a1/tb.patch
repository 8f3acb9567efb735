--- a/tb/rbu_tb_model.svh
+++ b/tb/rbu_tb_model.svh
@@ -32,6 +32,7 @@
   localparam int COUNTERS = LANES + 8;     // CAPTURED per lane, then the eight unit counters
   localparam int HISTORY = 256;
   localparam int TRACE = 1024;
+  localparam int UNLIMITED = 32'h7fff_ffff;  // a cycle no run reaches
 
   localparam int RELEASE_SLACK = FIRST_TRANSFER_EDGE - 2;  // readies low up to this many edges after rst_n rises
   localparam int COMMIT_SLACK = 12;       // cycles the commit step may lag the values received
@@ -231,6 +232,8 @@
   bit [6:0] inject_b = '0;
   bit inject_double = 1'b0;
   int inject_applied_step = 0;
+  int inject_from_cycle = 0;              // first cycle whose record can take the fault
+  int inject_last_cycle = UNLIMITED;      // serve cycle of a withdrawal, the last cycle whose record can take it
 
   // SLOTS
   slot_t slots[$];
@@ -588,6 +591,8 @@
       walk_last_read[l] = -1000;
     end
     inject_active = 1'b0;
+    inject_from_cycle = 0;
+    inject_last_cycle = UNLIMITED;
     last_valid = 1'b0;
     for (int c = 0; c < COUNTERS; c++) begin
       expected_count[c] = 0;
@@ -1226,7 +1231,7 @@
       expect_protocol_error($sformatf("lane %0d record %0d past its mark", lane, head[lane] - newest_mark[lane] + 1),
                             cycle + RECORD_STATUS_DELAY);
     // positions of 72 or more flip nothing, and a equal to b flips one bit
-    if (inject_active && inject_lane == lane) begin
+    if (inject_active && inject_lane == lane && cycle >= inject_from_cycle && cycle <= inject_last_cycle) begin
       int flips;
       flips = 0;
       if (inject_a < 7'd72) begin
--- a/tb/rbu_tb_tests.svh
+++ b/tb/rbu_tb_tests.svh
@@ -816,7 +816,7 @@
     inject(3, 40, 40, 1'b1);
     inject(4, 127, 120, 1'b1);
 
-    // a write while armed is ignored, and so is a zero written to armed
+    // a write with bit 31 high while armed is ignored, and a zero written to armed withdraws the fault
     lanes_on[LANES-3] = 1'b0;
     lanes_on[LANES-2] = 1'b0;
     while (pending_valid[LANES-3] || pending_valid[LANES-2]) tick();
@@ -825,17 +825,12 @@
     write_ok(A_INJECT, (32'd1 << 31) | (32'(LANES - 2) << 20) | (32'd1 << 16) | (32'd30 << 8) | 32'd31, "INJECT while armed");
     read_expect(A_INJECT, first, 32'h80f1_7f7f, "INJECT after a write while armed");
     write_ok(A_INJECT, 32'd0, "INJECT zero while armed");
-    read_expect(A_INJECT, first, 32'h80f1_7f7f, "INJECT after writing zero while armed");
-    inject_active = 1'b1;
-    inject_lane = LANES - 3;
-    inject_a = 7'd17;
-    inject_b = 7'd0;
-    inject_double = 1'b0;
+    read_expect(A_INJECT, first & 32'h7fff_ffff, 32'h80f1_7f7f, "INJECT after writing zero while armed");
     lanes_on[LANES-2] = 1'b1;
     tick(40);
     lanes_on[LANES-3] = 1'b1;
-    while (inject_active) tick();
-    read_expect(A_INJECT, first & 32'h7fff_ffff, 32'h80f1_7f7f, "INJECT after use");
+    tick(40);
+    read_expect(A_INJECT, first & 32'h7fff_ffff, 32'h80f1_7f7f, "INJECT after the withdrawn lane logged");
 
     // a lane number past the last stores the fields and arms nothing
     write_ok(A_INJECT, (32'd1 << 31) | (32'(LANES) << 20) | 32'd9, "INJECT past the last lane");
@@ -1166,6 +1161,13 @@
 
     // every position of every lane, against the bit-exact restore check
     ecc_sweep();
+
+    // withdrawal of an armed fault, and the revision that carries it
+    withdraw_idle_lanes();
+    withdraw_around_record();
+    rearm_after_withdrawal();
+    armed_write_ignored();
+    revision_register();
     final_checks();
   endtask
 
@@ -2506,6 +2508,276 @@
     final_checks();
   endtask
 
+  // WITHDRAWAL OF AN ARMED FAULT
+  // Every fault here flips two old data bits, so the rollback that ends each task shows on the restore port which
+  // record took it, and ECC_UNCORRECTABLE counts it.
+  localparam bit [31:0] INJECT_ARMED = 32'h8000_0000;
+  localparam int WITHDRAW_OFFSET_LOW = -5;  // first record from S-5 to S+3 around the withdrawal's serve cycle S
+  localparam int WITHDRAW_OFFSET_HIGH = 3;
+  localparam int REARM_OFFSET_LOW = -4;     // first record after a withdrawal from S2-4 to S2+3, S2 serving a new arm
+  localparam int REARM_OFFSET_HIGH = 3;
+  localparam int ARMED_POLLS = 3;
+
+  function automatic bit [31:0] double_fault(int lane, int position);
+    return INJECT_ARMED | (32'(lane) << 20) | (32'd1 << 16) | (32'((position + 32) % 64) << 8) | 32'(position % 64);
+  endfunction
+
+  function automatic void model_arm(bit [31:0] value, int from);
+    inject_active = 1'b1;
+    inject_lane = int'(value[23:20]);
+    inject_a = value[6:0];
+    inject_b = value[14:8];
+    inject_double = value[16];
+    inject_from_cycle = from;
+  endfunction
+
+  task automatic hold_lanes();
+    bit busy;
+    lanes_on = '0;
+    do begin
+      busy = 1'b0;
+      for (int l = 0; l < LANES; l++) busy |= pending_valid[l];
+      if (busy) tick();
+    end while (busy);
+  endtask
+
+  task automatic arm_held_lane(bit [31:0] value);
+    write_ok(A_INJECT, value, "INJECT");
+    read_expect(A_INJECT, value, 32'h80f1_7f7f, "INJECT armed");
+    model_arm(value, cycle);
+  endtask
+
+  task automatic withdraw_held_lane(bit [31:0] fault, bit [31:0] value);
+    write_ok(A_INJECT, value, "INJECT withdrawal");
+    inject_active = 1'b0;
+    read_expect(A_INJECT, fault & 32'h7fff_ffff, 32'h80f1_7f7f, "INJECT after a withdrawal");
+  endtask
+
+  task automatic log_lane_records(int lane, int records);
+    int goal;
+    int start;
+    goal = head[lane] + records;
+    start = cycle;
+    lanes_on[lane] = 1'b1;
+    while (head[lane] < goal && cycle < start + 1000) tick();
+    lanes_on[lane] = 1'b0;
+    while (pending_valid[lane]) tick();
+    if (head[lane] < goal)
+      fail($sformatf("lane %0d logged %0d of %0d records", lane, records - goal + head[lane], records));
+  endtask
+
+  task automatic log_record_at(int lane, int at);
+    int logged;
+    logged = head[lane];
+    if (cycle >= at) fail($sformatf("lane %0d record planned for cycle %0d, already past", lane, at));
+    wait_cycle(at - 1);
+    lanes_on[lane] = 1'b1;
+    tick();
+    lanes_on[lane] = 1'b0;
+    if (head[lane] != logged + 1) fail($sformatf("lane %0d record not accepted in cycle %0d", lane, at));
+  endtask
+
+  // Waits for a falling hclk edge from which a core register write's request edge comes a third of a clk period or
+  // more before a rising clk edge, so that the first synchronizer stage takes it there, and returns the cycle in
+  // which a write presented at this edge is served.
+  task automatic align_core_write(output int serve);
+    int lag;
+    wait_core_idle();
+    align_phase(clk_period_ps() / 3, clk_period_ps() / 3 + window_width() - 1, request_delta_ps(), "core write", lag);
+    serve = cycle_from(now_in_ps() + request_delta_ps()) + 1;
+  endtask
+
+  // The write planned by align_core_write, presented at once, beside one record of a held lane in cycle at. The
+  // serve cycle is then found again from the write's address edge.
+  task automatic write_beside_record(bit [31:0] value, int serve, int lane, int at, string what);
+    int request_ps;
+    int first;
+    fork
+      begin
+        ahb_now = 1'b1;
+        ahb_queue(1'b1, A_INJECT, value);
+        ahb_execute();
+      end
+      log_record_at(lane, at);
+    join
+    if (ahb_results[0].error || ahb_results[0].aborted) fail($sformatf("%s write got ERROR", what));
+    request_ps = ahb_results[0].address_ps + request_delta_ps() - hclk_period_ps() / 2;
+    first = ahb_results[0].start_cycle;
+    while (first <= ahb_results[0].end_cycle && clk_rise_ps[first % HISTORY] < request_ps) first++;
+    if (first + 1 != serve) fail($sformatf("%s write served in cycle %0d, planned for %0d", what, first + 1, serve));
+  endtask
+
+  task automatic rollback_over_faults(int a, int planned, string what);
+    tick(5);
+    send_value_at(planned, cycle + 1);
+    wait_squash();
+    expect_target(a, what);
+    wait_rollback_done();
+    tick(10);
+    check_counter(C_ECC_CORRECTED);
+    check_counter(C_ECC_UNCORRECTABLE);
+    check_counter(C_RESTORED);
+    check_status();
+  endtask
+
+  // A fault armed on a lane that logs nothing is withdrawn by a write with bit 31 low, on every lane in turn. The
+  // traffic and the rollback that follow must leave both ECC counters and the ECC status bits as they were.
+  task automatic withdraw_idle_lanes();
+    int a;
+    int planned;
+    bit [31:0] corrected;
+    bit [31:0] uncorrectable;
+    bit [31:0] data;
+    bit error;
+    catch_up();
+    quiesce();
+    write_ok(A_STATUS, 32'h6, "STATUS clear");
+    status_expected[2:1] = 2'b00;
+    resume_traffic();
+    hold_lanes();
+    checkpoint_now(a);
+    set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
+    enter_plain_step(planned);
+    ahb_read(12'(counter_address(C_ECC_CORRECTED)), corrected, error);
+    if (error) fail("ECC_CORRECTED read got ERROR");
+    ahb_read(12'(counter_address(C_ECC_UNCORRECTABLE)), uncorrectable, error);
+    if (error) fail("ECC_UNCORRECTABLE read got ERROR");
+    for (int lane = 0; lane < LANES; lane++) begin
+      bit [31:0] fault;
+      fault = double_fault(lane, 9 * lane + 2);
+      arm_held_lane(fault);
+      tick(20);
+      read_expect(A_INJECT, fault, 32'h80f1_7f7f, "INJECT armed on a lane that logs nothing");
+      withdraw_held_lane(fault, lane % 2 == 0 ? 32'd0 : 32'h00f1_7f7f);
+    end
+    lanes_on = '1;
+    tick(100);
+    rollback_over_faults(a, planned, "rollback over lanes whose faults were withdrawn");
+    ahb_read(12'(counter_address(C_ECC_CORRECTED)), data, error);
+    if (error || data !== corrected)
+      fail($sformatf("ECC_CORRECTED moved from %0d to %0d over withdrawn faults", corrected, data));
+    ahb_read(12'(counter_address(C_ECC_UNCORRECTABLE)), data, error);
+    if (error || data !== uncorrectable)
+      fail($sformatf("ECC_UNCORRECTABLE moved from %0d to %0d over withdrawn faults", uncorrectable, data));
+    read_expect(A_STATUS, 32'h0, 32'h6, "STATUS after withdrawn faults");
+    read_expect(A_INJECT, double_fault(LANES - 1, 9 * (LANES - 1) + 2) & 32'h7fff_ffff, 32'h80f1_7f7f,
+                "INJECT after traffic over withdrawn faults");
+  endtask
+
+  // A withdrawal served in cycle S, with the armed lane's first record accepted in each cycle from S-5 to S+3. The
+  // record takes the fault when it comes in S or earlier. The write withdraws the fault and keeps its fields, unless
+  // armed has already cleared two cycles after the record, and then it is an ordinary write that arms nothing. Two
+  // more records follow on the lane, so that a fault left behind would show in the rollback.
+  task automatic withdraw_around_record();
+    int a;
+    int planned;
+    int point;
+    catch_up();
+    hold_lanes();
+    checkpoint_now(a);
+    set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
+    enter_plain_step(planned);
+    point = 0;
+    for (int offset = WITHDRAW_OFFSET_LOW; offset <= WITHDRAW_OFFSET_HIGH; offset++) begin
+      int lane;
+      int serve;
+      bit [31:0] fault;
+      bit [31:0] withdrawal;
+      string what;
+      lane = point % LANES;
+      fault = double_fault(lane, 7 * point + 1);
+      withdrawal = (32'(lane) << 20) | (32'd1 << 16) | (32'd71 << 8) | 32'd70;
+      what = $sformatf("INJECT withdrawal with the first record in S%s%0d", offset < 0 ? "-" : "+",
+                       offset < 0 ? -offset : offset);
+      arm_held_lane(fault);
+      align_core_write(serve);
+      inject_last_cycle = serve;
+      write_beside_record(withdrawal, serve, lane, serve + offset, what);
+      if (inject_active != (offset > 0))
+        fail($sformatf("%s: the bench model leaves the fault to another record than the interface", what));
+      inject_active = 1'b0;
+      inject_last_cycle = UNLIMITED;
+      read_expect(A_INJECT, offset <= -3 ? withdrawal : fault & 32'h7fff_ffff, 32'h80f1_7f7f, what);
+      log_lane_records(lane, 2);
+      point++;
+    end
+    rollback_over_faults(a, planned, "rollback over withdrawals around a first record");
+    lanes_on = '1;
+  endtask
+
+  // The withdrawn lane armed again, with the arming write served in cycle S2 and the lane's first record after the
+  // withdrawal accepted in each cycle from S2-4 to S2+3. The new fault goes to exactly one record, the first accepted
+  // from S2+1 on. Where that is not the first record, INJECT is polled with the lane held off and must read armed.
+  task automatic rearm_after_withdrawal();
+    int a;
+    int planned;
+    int point;
+    catch_up();
+    hold_lanes();
+    checkpoint_now(a);
+    set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
+    enter_plain_step(planned);
+    point = 0;
+    for (int offset = REARM_OFFSET_LOW; offset <= REARM_OFFSET_HIGH; offset++) begin
+      int lane;
+      int serve;
+      bit [31:0] withdrawn;
+      bit [31:0] fault;
+      string what;
+      lane = (point + 3) % LANES;
+      withdrawn = double_fault(lane, 5 * point + 3);
+      fault = double_fault(lane, 5 * point + 20);
+      what = $sformatf("INJECT armed again, first record after withdrawal in S2%s%0d", offset < 0 ? "-" : "+",
+                       offset < 0 ? -offset : offset);
+      arm_held_lane(withdrawn);
+      withdraw_held_lane(withdrawn, 32'd0);
+      align_core_write(serve);
+      model_arm(fault, serve + 1);
+      write_beside_record(fault, serve, lane, serve + offset, what);
+      if (inject_active != (offset <= 0))
+        fail($sformatf("%s: the bench model leaves the fault to another record than the interface", what));
+      if (offset <= 0) begin
+        for (int poll = 0; poll < ARMED_POLLS; poll++) read_expect(A_INJECT, fault, 32'h80f1_7f7f, what);
+        log_lane_records(lane, 1);
+        if (inject_active) fail($sformatf("%s: the lane's next record did not take the fault", what));
+      end
+      read_expect(A_INJECT, fault & 32'h7fff_ffff, 32'h80f1_7f7f, {what, ", after its record"});
+      log_lane_records(lane, 2);
+      point++;
+    end
+    rollback_over_faults(a, planned, "rollback over arms after withdrawals");
+    lanes_on = '1;
+  endtask
+
+  // A write with bit 31 high while armed, for the armed lane or another, is ignored and withdraws nothing: the other
+  // lane's records stay clean and the armed lane's next record takes the fault.
+  task automatic armed_write_ignored();
+    int a;
+    int planned;
+    catch_up();
+    hold_lanes();
+    checkpoint_now(a);
+    set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
+    enter_plain_step(planned);
+    for (int lane = 0; lane < LANES; lane += 3) begin
+      bit [31:0] fault;
+      int other;
+      fault = double_fault(lane, 11 * lane + 4);
+      other = (lane + 1) % LANES;
+      arm_held_lane(fault);
+      write_ok(A_INJECT, double_fault(lane, 11 * lane + 21), "INJECT with bit 31 high while armed");
+      write_ok(A_INJECT, double_fault(other, 11 * lane + 9), "INJECT for another lane while armed");
+      read_expect(A_INJECT, fault, 32'h80f1_7f7f, "INJECT after writes with bit 31 high while armed");
+      log_lane_records(other, 2);
+      read_expect(A_INJECT, fault, 32'h80f1_7f7f, "INJECT after another lane logged");
+      log_lane_records(lane, 2);
+      if (inject_active) fail($sformatf("lane %0d logged no record for its fault", lane));
+      read_expect(A_INJECT, fault & 32'h7fff_ffff, 32'h80f1_7f7f, "INJECT after its fault was applied");
+    end
+    rollback_over_faults(a, planned, "rollback over faults after writes while armed");
+    lanes_on = '1;
+  endtask
+
   // PROTOCOL ERRORS
   task automatic protocol_step(string what);
     tick(12);
