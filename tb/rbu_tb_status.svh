  // STATUS LATENCY WINDOWS
  // Each status event is placed against a read whose sampled cycle, or hclk edge, is planned before the event,
  // so that the read falls on the set cycle or the cycle before it.
  localparam int SYNC_GUARD_PS = 10;      // a change this close before an edge may be taken one edge later
  localparam int EDGE_RING = 64;
  localparam int IRQ_READS = 8;

  localparam int K_RECORD = 0;
  localparam int K_IMAGE = 1;
  localparam int K_PREDICTION = 2;
  localparam int K_SECOND_PREDICTION = 3;
  localparam int K_VALUE = 4;
  localparam int K_NO_CHECKPOINT = 5;
  localparam int K_DOUBLE = 6;
  localparam int K_SINGLE = 7;
  localparam int K_SINGLE_BEFORE_STALL = 8;
  localparam int K_SINGLE_AFTER_STALL = 9;
  localparam int K_SQUASH = 10;
  localparam int K_RESUME = 11;
  localparam int KINDS = 12;

  // Walk positions of the faulted record and the cycle after the squash in which restore_ready rises.
  localparam int STALL_EARLY_INDEX = 3;
  localparam int STALL_LATE_INDEX = 6;
  localparam int STALL_RELEASE = 12;
  localparam int REPLAY_CYCLES = 24;      // squash to resume with no record to restore and image_out_ready high

  int hclk_rises = 0;
  int hclk_rise_ps[EDGE_RING];
  bit irq_after_rise[EDGE_RING];
  bit [1:0] window_reached[KINDS];
  int guarded_reads = 0;                  // reads that took the later figure's allowance
  int fault_position = 0;
  bit [87:0] fault_record = '0;

  initial begin : status_shifts
    if (!$value$plusargs("status_shift_bit=%d", status_shift_bit)) status_shift_bit = -1;
    if (!$value$plusargs("status_shift=%d", status_shift)) status_shift = 0;
    if (!$value$plusargs("irq_status_shift_bit=%d", irq_status_shift_bit)) irq_status_shift_bit = -1;
    if (!$value$plusargs("irq_status_shift=%d", irq_status_shift)) irq_status_shift = 0;
    if (!$value$plusargs("irq_shift=%d", irq_shift)) irq_shift = 0;
  end

  always @(posedge hclk) begin
    realtime now;
    now = $realtime;
    hclk_rises++;
    hclk_rise_ps[hclk_rises % EDGE_RING] = $rtoi(now * 1000.0 + 0.5);
  end

  always @(negedge hclk) irq_after_rise[hclk_rises % EDGE_RING] = irq;

  function automatic string kind_name(int kind);
    case (kind)
      K_RECORD: return "record past its lane's mark";
      K_IMAGE: return "image over 128 steps after the last one";
      K_PREDICTION: return "prediction outside the window";
      K_SECOND_PREDICTION: return "second prediction for a step";
      K_VALUE: return "value outside the window";
      K_NO_CHECKPOINT: return "mismatch with no complete checkpoint";
      K_DOUBLE: return "double-bit error, first record";
      K_SINGLE: return "single-bit error, first record";
      K_SINGLE_BEFORE_STALL: return "single-bit error read before a stall";
      K_SINGLE_AFTER_STALL: return "single-bit error read after a stall";
      K_SQUASH: return "squash";
      K_RESUME: return "resume";
      default: return "resume";
    endcase
  endfunction

  function automatic int kind_bit(int kind);
    if (kind == K_DOUBLE) return 1;
    if (kind >= K_SINGLE && kind <= K_SINGLE_AFTER_STALL) return 2;
    if (kind >= K_SQUASH) return 3;
    return 0;
  endfunction

  // Cycles from the transfer that the bench drives to the cycle from which STATUS shows the bit, as the
  // interface states them. The ECC kinds count from the mismatching value: squash 4 cycles later, first read
  // in the next cycle, and the reads of a stalled walk as the interface's read rule gives them.
  function automatic int kind_latency(int kind);
    case (kind)
      K_RECORD: return RECORD_STATUS_DELAY;
      K_IMAGE: return IMAGE_STATUS_DELAY;
      K_DOUBLE, K_SINGLE: return SQUASH_LIMIT + 1 + READ_STATUS_DELAY;
      K_SINGLE_BEFORE_STALL: return SQUASH_LIMIT + 1 + STALL_EARLY_INDEX + READ_STATUS_DELAY;
      K_SINGLE_AFTER_STALL: return SQUASH_LIMIT + STALL_RELEASE + 1 + (STALL_LATE_INDEX - WALK_CREDITS) + READ_STATUS_DELAY;
      K_SQUASH: return SQUASH_LIMIT;
      K_RESUME: return SQUASH_LIMIT + REPLAY_CYCLES;
      default: return RESOLVE_STATUS_DELAY;
    endcase
  endfunction

  function automatic int now_in_ps();
    realtime now;
    now = $realtime;
    return $rtoi(now * 1000.0 + 0.5);
  endfunction

  function automatic int clk_period_ps();
    return $rtoi(period_ns * 1000.0 + 0.5);
  endfunction

  function automatic int hclk_period_ps();
    return $rtoi(hclk_period_ns * 1000.0 + 0.5);
  endfunction

  // The cycle that begins at the first rising clk edge at or after a time still to come.
  function automatic int cycle_from(int at_ps);
    int base_ps;
    base_ps = clk_rise_ps[cycle % HISTORY];
    if (at_ps <= base_ps) return cycle;
    return cycle + (at_ps - base_ps + clk_period_ps() - 1) / clk_period_ps();
  endfunction

  // hclk rising edges after after_ps up to and including upto_ps, from the recorded ones.
  function automatic int edges_between(int after_ps, int upto_ps);
    int edges;
    edges = 0;
    for (int k = hclk_rises; k > hclk_rises - EDGE_RING + 1 && k > 0; k--) begin
      if (hclk_rise_ps[k % EDGE_RING] <= after_ps) break;
      if (hclk_rise_ps[k % EDGE_RING] <= upto_ps) edges++;
    end
    return edges;
  endfunction

  // The last recorded rise at or before a time, so that rise k is edge k - base after it.
  function automatic int rise_base(int at_ps);
    for (int k = hclk_rises; k > hclk_rises - EDGE_RING + 1 && k > 0; k--)
      if (hclk_rise_ps[k % EDGE_RING] <= at_ps) return k;
    return -1;
  endfunction

  task automatic wait_core_idle();
    do @(negedge hclk);
    while (now_in_ps() + hclk_period_ps() / 2 < ahb_core_end_ps + 3 * hclk_period_ps());
  endtask

  task automatic wait_until_ps(int at_ps);
    while (now_in_ps() < at_ps) @(negedge hclk);
  endtask

  task automatic clear_status_bits();
    write_ok(A_STATUS, 32'h7, "STATUS clear before a status window");
    status_expected = '0;
    tick(8);
  endtask

  task automatic window_profile();
    steady_profile();
    lanes_on = '0;
    record_limit = 300;
    record_threshold = 1000;
    restore_ready_percent = 100;
    image_out_ready_percent = 100;
  endtask

  // EVENT SET-UP
  int window_step = 0;
  int window_target = 0;

  task automatic lane_zero_records(int records);
    int goal;
    int start;
    goal = head[0] + records;
    start = cycle;
    lanes_on[0] = 1'b1;
    while (head[0] < goal && cycle < start + 1000) tick();
    lanes_on[0] = 1'b0;
    while (pending_valid[0]) tick();
    if (head[0] != goal) fail($sformatf("status window: lane 0 logged %0d records, %0d asked", records - goal + head[0], records));
  endtask

  task automatic core_reset_for_window();
    rst_n = 1'b0;
    #(reset_min_ns());
    rst_n = 1'b1;
    repeat (6) @(negedge hclk);
  endtask

  task automatic prepare_kind(int kind);
    int extra;
    case (kind)
      K_RECORD: begin
        if (!image_seen || head[0] - newest_mark[0] < MARK_LIMIT) begin
          catch_up();
          checkpoint_now(window_target);
          lane_zero_records(MARK_LIMIT);
        end
      end
      K_IMAGE: begin
        lane_percent = 0;
        spacing_limit = 1000;
        step_min = 1;
        step_max = 2;
        latency_min = 1;
        latency_max = 3;
        prediction_percent = 10;
        auto_steps = 1'b1;
        while (cur_step + 1 - last_image_step <= SPACING) tick();
        auto_steps = 1'b0;
        tick(8);
      end
      K_SECOND_PREDICTION: begin
        set_plan(cur_step + 1, PLAN_INPUT | PLAN_HOLD);
        enter_plain_step(window_step);
        tick(4);
      end
      K_NO_CHECKPOINT: begin
        cluster_enable = 1'b0;
        beat_gap_percent = 100;
        core_reset_for_window();
        resume_traffic();
        while (!image_seen) tick();
        tick(4);
        cluster_enable = 1'b0;
        drop_from_queue(cur_step);
        window_step = cur_step;
        send_raw_at(1'b0, cur_step, 128'h1, cycle + 1);
        tick(6);
      end
      K_DOUBLE, K_SINGLE, K_SINGLE_BEFORE_STALL, K_SINGLE_AFTER_STALL, K_SQUASH, K_RESUME: begin
        catch_up();
        checkpoint_now(window_target);
        set_plan(window_target + 1, PLAN_WRONG | PLAN_HOLD);
        enter_plain_step(window_step);
        if (kind < K_SQUASH) begin
          inject(0, 5, 40, kind == K_DOUBLE);
          lanes_on = '0;
          while (pending_valid[0]) tick();
          fault_position = head[0] - 1;
          begin
            entry_t e;
            e = lane_log[0][fault_position % LOG_RING];
            fault_record = {e.address, e.step[7:0], restored_data(e)};
          end
          extra = kind == K_SINGLE_BEFORE_STALL ? STALL_EARLY_INDEX : kind == K_SINGLE_AFTER_STALL ? STALL_LATE_INDEX : 0;
          if (extra > 0) lane_zero_records(extra);
        end
        tick(4);
      end
      default: ;
    endcase
  endtask

  // Drives the transfer that causes the event in cycle at.
  task automatic trigger_kind(int kind, int at);
    int logged;
    case (kind)
      K_RECORD: begin
        logged = head[0];
        wait_cycle(at - 1);
        lanes_on[0] = 1'b1;
        tick();
        lanes_on[0] = 1'b0;
        if (head[0] != logged + 1) fail($sformatf("status window: lane 0 record not accepted in cycle %0d", at));
      end
      K_IMAGE: begin
        checkpoint_at = at;
        wait_cycle(at);
        if (slots.size() == 0 || slots[slots.size()-1].start_cycle != at)
          fail($sformatf("status window: beat 0 not accepted in cycle %0d", at));
      end
      K_PREDICTION: send_raw_at(1'b0, window_base() + WINDOW + 3, random128(), at);
      K_SECOND_PREDICTION: send_raw_at(1'b0, window_step, random128(), at);
      K_VALUE: send_raw_at(1'b1, window_base() + WINDOW + 3, random128(), at);
      K_NO_CHECKPOINT: send_raw_at(1'b1, window_step, 128'h2, at);
      K_SINGLE_BEFORE_STALL, K_SINGLE_AFTER_STALL: begin
        hold_restore = 1'b1;
        send_value_at(window_step, at);
        wait_cycle(at + SQUASH_LIMIT + STALL_RELEASE - 1);
        hold_restore = 1'b0;
      end
      default: send_value_at(window_step, at);
    endcase
  endtask

  task automatic settle_kind(int kind);
    case (kind)
      K_IMAGE: begin
        wait_images_idle();
        window_profile();
      end
      K_SECOND_PREDICTION: begin
        tick(8);
        release_value(window_step);
      end
      K_NO_CHECKPOINT: begin
        tick(10);
        beat_gap_percent = 0;
        resume_traffic();
        while (!first_image_complete) tick();
        tick(30);
      end
      K_DOUBLE, K_SINGLE, K_SINGLE_BEFORE_STALL, K_SINGLE_AFTER_STALL, K_SQUASH, K_RESUME: begin
        wait_rollback_done();
        expect_target(window_target, {"status window, ", kind_name(kind)});
        release_all_values();
      end
      default: ;
    endcase
    tick(12);
  endtask

  // The cycle from which the bench expects the kind's bit, its shift taken off.
  function automatic int expected_set_cycle(int kind);
    int index;
    index = kind_bit(kind);
    if (kind == K_SQUASH) return squash_cycle;
    if (kind == K_RESUME) return resume_cycle;
    return status_rise_cycle[index] - (index == status_shift_bit ? status_shift : 0);
  endfunction

  // STATUS READ AT A PLANNED CYCLE
  // A read shows the cycle that begins at the second clk edge at or after its request edge, or the third when
  // the first synchronizer stage misses the request. Without a setup window that happens only when the two
  // edges nearly meet, so the later cycle is accepted only inside the guard.
  task automatic status_read_window(int kind, int position);
    int start_ps;
    int address_ps;
    int sampled;
    int planned;
    int at;
    int first;
    int index;
    bit both;
    bit [31:0] data;
    bit [3:0] expected;
    bit [3:0] later;
    index = kind_bit(kind);
    prepare_kind(kind);
    if (index < 3) clear_status_bits();
    wait_core_idle();
    for (int k = 2; k < 40; k++) begin
      start_ps = now_in_ps() + k * hclk_period_ps();
      sampled = cycle_from(start_ps + 3 * hclk_period_ps() / 2) + 1;
      planned = sampled + position;
      at = planned - kind_latency(kind);
      if (at >= cycle + 3) break;
    end
    fork
      trigger_kind(kind, at);
      begin
        wait_until_ps(start_ps);
        ahb_now = 1'b1;
        ahb_queue(1'b0, A_STATUS, '0);
        ahb_execute();
      end
    join
    data = ahb_results[0].rdata;
    settle_kind(kind);
    if (ahb_results[0].error || ahb_results[0].aborted) begin
      fail("status window: STATUS read got ERROR");
      return;
    end
    if (expected_set_cycle(kind) != planned)
      fail($sformatf("status window: %s planned to set bit %0d in cycle %0d, the bench expects cycle %0d",
                     kind_name(kind), index, planned, expected_set_cycle(kind)));

    // the sampled cycle of this read
    address_ps = ahb_results[0].address_ps;
    first = ahb_results[0].start_cycle;
    while (first <= ahb_results[0].end_cycle && clk_rise_ps[first % HISTORY] < address_ps + hclk_period_ps()) first++;
    both = clk_rise_ps[first % HISTORY] - (address_ps + hclk_period_ps()) < SYNC_GUARD_PS;
    if (both) guarded_reads++;
    sampled = first + 1;
    if (sampled + 1 > ahb_results[0].end_cycle || sampled <= cycle - HISTORY) begin
      fail($sformatf("status window: STATUS read from cycle %0d to %0d is too short for its window",
                     ahb_results[0].start_cycle, ahb_results[0].end_cycle));
      return;
    end
    expected = sampled <= count_reset_cycle ? 4'd0 : status_history[sampled % HISTORY];
    later = sampled + 1 <= count_reset_cycle ? 4'd0 : status_history[(sampled + 1) % HISTORY];
    if (data[3:0] !== expected && !(both && data[3:0] === later))
      fail($sformatf("status window: STATUS reads %h sampling cycle %0d, expected %h (%s in cycle %0d, bit %0d from cycle %0d)",
                     data, sampled, expected, kind_name(kind), at, index, planned));
    if (planned - sampled == 0 || planned - sampled == 1) window_reached[kind][planned - sampled] = 1'b1;
    if (verbose) note($sformatf("status window: %s, STATUS %h sampling cycle %0d, set cycle %0d", kind_name(kind),
                                data, sampled, planned));
  endtask

  // IRQ_STATUS AND IRQ AROUND A PLANNED EDGE
  // IRQ_STATUS reads at eight consecutive hclk edges, placed so that the set cycle begins between the second and
  // the third address edge, and irq after every edge up to two edges past the last read.
  typedef struct packed {
    int kind;
    int event_cycle;
    int set_cycle;
    int read_edge;
    int irq_edge;
  } measure_t;

  measure_t measured;
  int rtl_rise[4];
  int rtl_fall3;
  int rtl_read;
  int rtl_presented;
  bit rtl_watch = 1'b0;

  task automatic irq_window(int kind, bit measure);
    int start_ps;
    int planned;
    int at;
    int index;
    int set_cycle;
    int set_ps;
    int base;
    int first_rise;
    int last_rise;
    int rises_low;
    int rises_high;
    bit both;
    bit [31:0] results[IRQ_READS];
    int addresses[IRQ_READS];
    index = kind_bit(kind);
    prepare_kind(kind);
    clear_status_bits();
    write_ok(A_IRQ_ENABLE, index < 3 ? 32'd1 << index : 32'h7, "IRQ_ENABLE for a status window");
    wait_core_idle();
    for (int k = 2; k < 40; k++) begin
      start_ps = now_in_ps() + k * hclk_period_ps();
      planned = cycle_from(start_ps + 3 * hclk_period_ps() / 2 + 1);
      at = planned - kind_latency(kind);
      if (at >= cycle + 3) break;
    end
    rtl_rise = '{-1, -1, -1, -1};
    rtl_fall3 = -1;
    rtl_read = -1;
    rtl_presented = -1;
    rtl_watch = measure;
    fork
      trigger_kind(kind, at);
      begin
        wait_until_ps(start_ps);
        ahb_now = 1'b1;
        for (int i = 0; i < IRQ_READS; i++) ahb_queue(1'b0, A_IRQ_STATUS, '0);
        ahb_execute();
        for (int i = 0; i < IRQ_READS; i++) begin
          results[i] = ahb_results[i].rdata;
          addresses[i] = ahb_results[i].address_ps;
        end
        repeat (2) @(negedge hclk);
      end
    join
    last_rise = hclk_rises - 1;
    settle_kind(kind);
    rtl_watch = 1'b0;
    write_ok(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a status window");

    // bit 3 reaches neither IRQ_STATUS nor irq
    if (index == 3) begin
      for (int i = 0; i < IRQ_READS; i++)
        if (results[i] !== 32'd0) fail($sformatf("status window: IRQ_STATUS reads %h around a %s", results[i], kind_name(kind)));
      for (int k = last_rise - IRQ_READS - 1; k <= last_rise; k++)
        if (irq_after_rise[k % EDGE_RING] !== 1'b0) fail($sformatf("status window: irq high around a %s", kind_name(kind)));
      return;
    end

    // edges counted from the clk edge that begins the set cycle, the bench's or, measured, the design's
    set_cycle = measure ? rtl_rise[index] : status_rise_cycle[index];
    if (set_cycle < 0 || set_cycle <= cycle - HISTORY) begin
      fail($sformatf("status window: no set cycle of bit %0d after a %s", index, kind_name(kind)));
      return;
    end
    set_ps = clk_rise_ps[set_cycle % HISTORY];
    base = rise_base(set_ps);
    first_rise = base + 1;
    both = hclk_rise_ps[first_rise % EDGE_RING] - set_ps < SYNC_GUARD_PS;
    if (both) guarded_reads++;
    if (!measure && expected_set_cycle(kind) != planned)
      fail($sformatf("status window: %s planned to set bit %0d in cycle %0d, the bench expects cycle %0d",
                     kind_name(kind), index, planned, expected_set_cycle(kind)));
    measured = '0;
    measured.kind = kind;
    measured.event_cycle = at;
    measured.set_cycle = set_cycle;
    measured.read_edge = -1;
    measured.irq_edge = -1;
    rises_low = 0;
    rises_high = 0;
    for (int i = 0; i < IRQ_READS; i++) begin
      int edge_index;
      bit new_bit;
      bit new_irq;
      int shift;
      edge_index = edges_between(set_ps, addresses[i]);
      if (results[i][index] && measured.read_edge < 0) measured.read_edge = edge_index;
      if (results[i][31] && measured.irq_edge < 0) measured.irq_edge = edge_index - 1;
      if (measure) continue;
      shift = index == irq_status_shift_bit ? irq_status_shift : 0;
      new_bit = edge_index >= STATUS_SYNC_EDGES + shift;
      new_irq = edge_index - 1 >= STATUS_SYNC_EDGES + irq_shift;
      if (edge_index == STATUS_SYNC_EDGES - 1) rises_low++;
      if (edge_index == STATUS_SYNC_EDGES) rises_high++;
      if (results[i][index] !== new_bit && !(both && edge_index == STATUS_SYNC_EDGES + shift && !results[i][index]))
        fail($sformatf("status window: IRQ_STATUS reads %h at hclk edge %0d after cycle %0d, bit %0d expected %0d (%s)",
                       results[i], edge_index, set_cycle, index, new_bit, kind_name(kind)));
      else if (results[i][31] !== new_irq && !(both && edge_index - 1 == STATUS_SYNC_EDGES + irq_shift && !results[i][31]))
        fail($sformatf("status window: IRQ_STATUS reads %h at hclk edge %0d after cycle %0d, irq expected %0d (%s)",
                       results[i], edge_index, set_cycle, new_irq, kind_name(kind)));
      else if ((results[i] & ~(32'h8000_0000 | (32'd1 << index))) !== 32'd0)
        fail($sformatf("status window: IRQ_STATUS reads %h with only bit %0d set (%s)", results[i], index, kind_name(kind)));
    end
    for (int k = base - 1; k <= last_rise && k > last_rise - EDGE_RING + 1; k++) begin
      bit new_irq;
      if (irq_after_rise[k % EDGE_RING] === 1'b1 && measured.irq_edge < 0) measured.irq_edge = k - base;
      if (measure) continue;
      new_irq = k - base >= STATUS_SYNC_EDGES + irq_shift;
      if (irq_after_rise[k % EDGE_RING] !== new_irq && !(both && k - base == STATUS_SYNC_EDGES + irq_shift))
        fail($sformatf("status window: irq %b after hclk edge %0d after cycle %0d, expected %b (%s)",
                       irq_after_rise[k % EDGE_RING], k - base, set_cycle, new_irq, kind_name(kind)));
    end
    if (!measure && (rises_low == 0 || rises_high == 0))
      fail($sformatf("status window: IRQ_STATUS reads of a %s missed edge %0d or %0d after cycle %0d", kind_name(kind),
                     STATUS_SYNC_EDGES - 1, STATUS_SYNC_EDGES, set_cycle));
    else if (!measure) window_reached[kind] = 2'b11;
  endtask

  task automatic status_windows();
    window_profile();
    quiesce();
    resume_traffic();
    foreach (window_reached[kind]) window_reached[kind] = 2'b00;
    for (int kind = 0; kind < KINDS; kind++) begin
      bit [1:0] reached;
      status_read_window(kind, 0);
      status_read_window(kind, 1);
      reached = window_reached[kind];
      irq_window(kind, 1'b0);
      if (reached != 2'b11)
        fail($sformatf("status window: STATUS reads of a %s reached positions %b of the set cycle and the one before",
                       kind_name(kind), reached));
      else note($sformatf("status window: %s checked", kind_name(kind)));
    end
    note($sformatf("status windows: %0d of %0d window reads met the %0d ps guard", guarded_reads, 3 * KINDS, SYNC_GUARD_PS));
    write_ok(A_STATUS, 32'h7, "STATUS clear after the status windows");
    status_expected = '0;
    steady_profile();
  endtask

`ifdef RBU_TB_INTERNAL_CHECKS
  // MEASURED LATENCIES
  // The design's own STATUS bits, the log read of the faulted record on lane 0 and its restore record.
  always @(cycle_done) begin
    if (rtl_watch) begin
      bit [3:0] bits;
      bits = {`RBU_TB_CORE.u_regs.rollback_active, `RBU_TB_CORE.u_regs.status_bits};
      for (int b = 0; b < 4; b++) if (bits[b] === 1'b1 && rtl_rise[b] < 0) rtl_rise[b] = cycle;
      if (rtl_rise[3] >= 0 && bits[3] === 1'b0 && rtl_fall3 < 0) rtl_fall3 = cycle;
      if (`RBU_TB_CORE.g_lane[0].u_lane.u_log.issue === 1'b1 &&
          `RBU_TB_CORE.g_lane[0].u_lane.u_log.head_below === 10'(fault_position) && rtl_read < 0)
        rtl_read = cycle;
      if (seen_restore_valid[0] === 1'b1 && seen_restore_record[87:0] === fault_record && rtl_presented < 0)
        rtl_presented = cycle;
    end
  end

  int latency_differences = 0;

  function automatic void latency_row(string name, string reference, int status_cycles, int status_stated,
                                      int read_edge, int irq_edge, string more);
    string edges_text;
    bit differs;
    differs = status_cycles != status_stated;
    if (read_edge == -2) edges_text = "not shown (not shown) | not affected (not affected)";
    else begin
      edges_text = $sformatf("%0d (3 or 4) | %0d (3 or 4)", read_edge, irq_edge);
      differs |= read_edge != STATUS_SYNC_EDGES || irq_edge != STATUS_SYNC_EDGES;
    end
    if (differs) begin
      more = {more, " | DIFFERS"};
      latency_differences++;
    end
    $display("LATENCY | %-38s | %-26s | %-7s | %s%s", name, reference, $sformatf("%0d (%0d)", status_cycles, status_stated),
             edges_text, more);
  endfunction

  task automatic measure_kind(int kind);
    int index;
    int reference;
    string more;
    index = kind_bit(kind);
    irq_window(kind, 1'b1);
    more = "";
    case (kind)
      K_SQUASH: begin
        latency_row(kind_name(kind), $sformatf("resolve_squash, cycle %0d", squash_cycle), rtl_rise[3] - squash_cycle, 0,
                    -2, -2, "");
        return;
      end
      K_RESUME: begin
        latency_row("resume (bit 3 clear)", $sformatf("resolve_resume, cycle %0d", resume_cycle), rtl_fall3 - resume_cycle, 0,
                    -2, -2, "");
        return;
      end
      K_IMAGE: reference = slots.size() > 0 ? slots[slots.size()-1].start_cycle : -1;
      K_NO_CHECKPOINT: reference = measured.event_cycle;
      default: reference = measured.event_cycle;
    endcase
    if (kind >= K_DOUBLE) begin
      more = $sformatf(" | presented in cycle %0d, set %0d cycles after | bench's read cycle %0d",
                       rtl_presented, rtl_rise[index] - rtl_presented, walk_read_cycle[0][fault_position % LOG_RING]);
      if (walk_read_cycle[0][fault_position % LOG_RING] != rtl_read) begin
        more = {more, " (differs)"};
        latency_differences++;
      end
      latency_row(kind_name(kind), $sformatf("log read, cycle %0d", rtl_read), rtl_rise[index] - rtl_read,
                  READ_STATUS_DELAY, measured.read_edge, measured.irq_edge, more);
    end else
      latency_row(kind_name(kind), $sformatf("accepted, cycle %0d", reference), rtl_rise[index] - reference,
                  kind_latency(kind), measured.read_edge, measured.irq_edge, more);
  endtask

  // Each event of the interface's status latency table once, with the cycle in which the design sets its STATUS
  // bit, the hclk edge at which an IRQ_STATUS read first shows it and the edge at which irq rises, counted from
  // the clk edge that begins the design's set cycle, beside the interface's figures in parentheses.
  task automatic test_latency();
    bring_up();
    window_profile();
    resume_traffic();
    while (!first_image_complete) tick();
    quiesce();
    resume_traffic();
    $display("LATENCY | %-38s | %-26s | %-7s | %s", "event", "reference", "STATUS", "IRQ_STATUS edge | irq edge");
    for (int kind = 0; kind < KINDS; kind++) measure_kind(kind);
    if (latency_differences > 0) fail($sformatf("%0d status latencies differ from the interface", latency_differences));
    final_checks();
  endtask
`else
  task automatic test_latency();
    fail("the latency run reads the design's status bits and needs RBU_TB_INTERNAL_CHECKS");
  endtask
`endif
