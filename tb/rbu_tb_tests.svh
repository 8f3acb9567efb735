  // COMMON SEQUENCES
  task automatic bring_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_idle();
    #20;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge hclk);
  endtask

  task automatic wait_cycle(int target_cycle);
    while (cycle < target_cycle) tick();
  endtask

  // Forces a checkpoint at the next step and waits until its 16th beat is in.
  task automatic checkpoint_now(output int step);
    int start;
    start = cycle;
    wait_images_idle();
    checkpoint_at = cycle + 1;
    while (!(image_state == IMAGE_BEATS && image_beat == 1) && cycle < start + 2000) tick();
    step = image_step;
    wait_images_idle();
    tick();
  endtask

  task automatic enter_plain_step(output int step);
    int previous;
    int start;
    previous = cur_step;
    start = cycle;
    step_at = cycle + 1;
    while (cur_step == previous && cycle < start + 200) tick();
    if (cur_step == previous) fail("bench could not enter a step");
    step = cur_step;
  endtask

  task automatic expect_target(int step, string what);
    if (target_step != step) fail($sformatf("%s: rollback went to step %0d, the case needs step %0d", what, target_step, step));
  endtask

  task automatic finish_run();
    tick(4);
    $display("BENCH summary: %0d cycles, %0d rollbacks (%0d retargets), %0d resumes, %0d values in rollbacks, %0d predictions written, %0d predictions in a squash cycle, %0d predictions on re-execution, commit step %0d",
             cycle, rollback_count, retarget_count, resume_count, rollback_values, predictions_written,
             squash_cycle_predictions, reentry_predictions, commit_abs);
    $write("BENCH counters:");
    for (int i = 0; i < COUNTERS; i++) $write(" %s %0d", counter_name(i), expected_count[i]);
    $write("\n");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  task automatic steady_profile();
    lane_percent = 100;
    lanes_on = '1;
    record_limit = 255;
    record_threshold = 200;
    spacing_limit = SPACING;
    auto_steps = 1'b0;
    auto_checkpoints = 1'b0;
    back_to_back = 1'b0;
    beat_gap_percent = 0;
    prediction_percent = 100;
    mismatch_percent = 0;
    latency_min = 4;
    latency_max = 16;
    restore_ready_percent = 70;
    image_out_ready_percent = 75;
  endtask

  task automatic random_profile(int variant);
    lanes_on = '1;
    record_limit = 255;
    record_threshold = pick(120, 240);
    spacing_limit = SPACING;
    auto_steps = 1'b1;
    auto_checkpoints = 1'b1;
    back_to_back = 1'b0;
    case (variant % 3)
      0: begin
        lane_percent = pick(60, 100);
        step_min = 2; step_max = 24;
        interval_min = 1; interval_max = 8;
        beat_gap_percent = 25;
        prediction_percent = 60;
        mismatch_percent = 4;
        latency_min = 4; latency_max = 220;
        restore_ready_percent = 60;
        image_out_ready_percent = 60;
      end
      1: begin
        lane_percent = pick(30, 90);
        step_min = 1; step_max = 6;
        interval_min = 4; interval_max = 40;
        beat_gap_percent = 10;
        prediction_percent = 35;
        mismatch_percent = 6;
        latency_min = 2; latency_max = 90;
        restore_ready_percent = 35;
        image_out_ready_percent = 80;
      end
      default: begin
        lane_percent = 95;
        step_min = 8; step_max = 20;
        interval_min = 1; interval_max = 2;
        back_to_back = 1'b1;
        beat_gap_percent = 0;
        prediction_percent = 80;
        mismatch_percent = 3;
        latency_min = 10; latency_max = 300;
        restore_ready_percent = 85;
        image_out_ready_percent = 50;
      end
    endcase
  endtask

  // WORKLOAD
  task automatic test_workload();
    int depths[6] = '{2, 5, 12, 8, 1, 10};
    int cycles_a;
    real capture_rate;
    real restore_rate;
    if (!$value$plusargs("cycles=%d", cycles_a)) cycles_a = 16000;
    bring_up();
    steady_profile();
    restore_ready_percent = 100;
    image_out_ready_percent = 100;
    auto_checkpoints = 1'b1;
    back_to_back = 1'b1;
    latency_min = 24;
    latency_max = 160;
    cluster_enable = 1'b1;
    while (!first_image_complete) tick();
    tick(40);

    // sustained capture, images back to back
    measure_capture = 1'b1;
    measure_restore = 1'b1;
    tick(cycles_a);

    // rollbacks of several depths, restore_ready high
    foreach (depths[i]) begin
      int planned;
      planned = max_entered + 2;
      set_plan(planned, PLAN_WRONG | PLAN_HOLD);
      while (cur_step < planned + depths[i]) tick();
      tick(5);
      send_value_at(planned, cycle + 1);
      wait_squash();
      expect_target(planned, "workload rollback");
      wait_rollback_done();
      tick(200);
    end
    measure_capture = 1'b0;
    measure_restore = 1'b0;

    if (capture_cycles == 0 || restore_cycles == 0) fail("workload measured no capture or restore window");
    else begin
      capture_rate = real'(capture_records) / real'(capture_cycles);
      restore_rate = real'(restore_records) / real'(restore_cycles);
      $display("FIGURE capture_per_cycle %0.3f", capture_rate);
      $display("FIGURE restore_per_cycle %0.3f", restore_rate);
      $display("FIGURE squash_latency %0d", squash_latency_max);
      $display("FIGURE restore_latency %0d", restore_latency_max);
      $display("FIGURE cycles %0d", cycle);
      if (capture_records != longint'(LANES) * capture_cycles)
        fail($sformatf("capture rate %0d records in %0d cycles, below %0d a cycle", capture_records, capture_cycles, LANES));
      if (restore_records != longint'(LANES) * restore_cycles)
        fail($sformatf("restore rate %0d records in %0d cycles, below %0d a cycle", restore_records, restore_cycles, LANES));
    end
    final_checks();
  endtask

  // RANDOM ROLLBACKS
  task automatic test_rollback();
    int seed_value;
    int cycles_b;
    int checkpoint_step;
    int planned;
    int values_in_rollback;
    int rollbacks_before;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    if (!$value$plusargs("cycles=%d", cycles_b)) cycles_b = 40000;
    bring_up();
    random_profile(seed_value);
    mismatch_percent = 0;
    cluster_enable = 1'b1;
    tick(300);

    // long rollback with values arriving during the walk, then predictions for re-executed steps
    auto_checkpoints = 1'b0;
    record_threshold = 250;
    lane_percent = 100;
    checkpoint_now(checkpoint_step);
    planned = max_entered + 1;
    set_plan(planned, PLAN_WRONG | PLAN_HOLD);
    set_plan(planned + 1, PLAN_INPUT | PLAN_HOLD);
    set_plan(planned + 2, PLAN_INPUT | PLAN_HOLD);
    while ((head[0] - newest_mark[0] < 240 || max_entered < planned + 2) && cycle < 20000) tick();
    restore_ready_percent = 20;
    rollbacks_before = rollback_count;
    send_value_at(planned, cycle + 1);
    wait_squash();
    expect_target(checkpoint_step, "long rollback");
    values_in_rollback = 0;
    while (unit_rollback) begin
      if (resolve_valid && resolve_kind) values_in_rollback++;
      tick();
    end
    note($sformatf("long rollback took %0d cycles with %0d values arriving", cycle - squash_cycle, values_in_rollback));
    if (values_in_rollback == 0) fail("no value arrived during the long rollback");
    wait_rollback_done();
    auto_steps = 1'b1;
    while (cur_step < planned + 3 && cycle < 100000) tick();
    release_value(planned + 1);
    release_value(planned + 2);
    if (reentry_predictions == 0) fail("no prediction was written for a re-executed step");

    // random traffic with mismatches
    random_profile(seed_value);
    tick(cycles_b);
    if (rollback_count < rollbacks_before + 5) fail($sformatf("only %0d rollbacks in the random phase", rollback_count - rollbacks_before));
    final_checks();
  endtask

  // IMAGES IN FLIGHT, R1, R8 AND THE SECOND REVIEW'S CASES 2 AND 3
  task automatic image_case(int offset, bit use_next);
    int a;
    int s1;
    int x;
    int base;
    int mismatch;
    int expected;
    catch_up();
    checkpoint_now(a);
    if (use_next) set_plan(a + 1, PLAN_INPUT | PLAN_HOLD);
    else set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(s1);
    x = s1 + 1;
    if (use_next) set_plan(x, PLAN_WRONG | PLAN_HOLD);
    else set_plan(x, PLAN_INPUT | PLAN_HOLD);
    tick(8);
    base = cycle + 6;
    if (use_next) send_value_at(s1, base - 2);
    checkpoint_at = base;
    mismatch = use_next ? x : s1;
    if (offset < 2 && use_next) fail("bench case needs the prediction of the image's step");
    while (cycle < base + offset - 1) tick();
    if (image_state == IMAGE_FIRST && offset > 0) fail("beat 0 was not accepted where the case needs it");
    send_value_at(mismatch, base + offset);
    wait_squash();
    expected = (use_next && offset >= 14) ? x : a;
    expect_target(expected, $sformatf("mismatch %0d cycles after beat 0 (step %0d)", offset, mismatch));
    wait_rollback_done();
    release_all_values();
    tick(20);
  endtask

  // A slot that a squash frees is complete again only after its own 16th beat. Checkpoint c stays the
  // target while d, then e in d's slot, come and go. An older checkpoint is held live, so that the
  // oldest slot index is not c's.
  task automatic reused_slot_case(int offset, inout bit [SLOTS-1:0] reused);
    int held;
    int c;
    int wrong;
    int d;
    int e;
    int position;
    int base;
    catch_up();
    quiesce();
    resume_traffic();
    set_plan(max_entered + 1, PLAN_INPUT | PLAN_HOLD);
    enter_plain_step(held);
    checkpoint_now(c);
    set_plan(c + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(wrong);
    tick(4);
    checkpoint_now(d);
    position = slots[slots.size()-1].position;
    if (slots.size() != 3 || slots[0].position != (position + SLOTS - 2) % SLOTS)
      fail($sformatf("reused slot: %0d slots live, oldest at %0d, d at %0d", slots.size(), slots[0].position, position));
    send_value_at(wrong, cycle + 1);
    wait_squash();
    expect_target(c, "reused slot, first mismatch");
    wait_rollback_done();

    // image e fills d's slot, and a value for e's step mismatches before e is complete
    catch_up();
    set_plan(max_entered + 1, PLAN_WRONG | PLAN_HOLD);
    base = cycle + 4;
    checkpoint_at = base;
    while (cycle < base + offset - 1) tick();
    e = image_step;
    if (image_state != IMAGE_BEATS || slots[slots.size()-1].step != e || slots[slots.size()-1].position != position)
      fail($sformatf("reused slot: image %0d did not start in slot %0d at the planned cycle", e, position));
    send_value_at(e, base + offset);
    wait_squash();
    expect_target(c, $sformatf("reused slot %0d, mismatch %0d cycles after beat 0 of the image in it", position, offset));
    wait_rollback_done();
    reused[position] = 1'b1;
    release_all_values();
    tick(10);
  endtask

  task automatic test_images();
    bit [SLOTS-1:0] reused;
    int base;
    int steps[$];
    bit [31:0] data;
    bit error;
    bring_up();
    steady_profile();
    cluster_enable = 1'b1;
    while (!first_image_complete) tick();
    tick(30);

    // mismatch at every beat position of an image in flight
    for (int offset = -4; offset <= 1; offset++) image_case(offset, 1'b0);
    for (int offset = 2; offset <= 17; offset++) image_case(offset, 1'b1);

    // an image completing late, and commit reaching the next checkpoint as the mismatch arrives
    image_case(13, 1'b0);
    image_case(16, 1'b0);
    image_case(20, 1'b0);

    // a squash frees slot d, and image e reuses it: every slot index
    reused = '0;
    for (int i = 0; i < SLOTS + 4 && reused != '1; i++) reused_slot_case(2 + i % 12, reused);
    if (reused != '1) fail($sformatf("reused slot case covered slots %b only", reused));

    // sixteen slots live, then a rollback to each of them
    catch_up();
    quiesce();
    resume_traffic();
    base = max_entered + 1;
    for (int k = 0; k < SLOTS; k++) set_plan(base + k, PLAN_WRONG | PLAN_HOLD);
    auto_checkpoints = 1'b1;
    back_to_back = 1'b1;
    while (!(slots.size() == SLOTS && slots[SLOTS-1].complete) && cycle < 20000) tick();
    if (slots.size() != SLOTS) fail("sixteen slots never became live");
    tick(40);
    if (seen_image_in_ready !== 1'b0) fail("image_in_ready high with sixteen slots live");
    ahb_read(A_COMMIT, data, error);
    if (error || data[20:16] != 5'(SLOTS)) fail($sformatf("COMMIT reads %h with sixteen slots live", data));
    for (int k = SLOTS - 1; k >= 0; k--) begin
      send_value_at(base + k, cycle + 1);
      wait_squash();
      expect_target(base + k, "rollback to each live checkpoint");
      wait_rollback_done();
      tick(30);
    end
    back_to_back = 1'b0;
    auto_checkpoints = 1'b0;
    release_all_values();

    // the second review's cases 2 and 3
    for (int offer = 1; offer >= 0; offer--) review_mid_image_case(offer[0]);
    for (int late = 1; late <= 3; late++) review_completion_case(late);
    steady_profile();
    final_checks();
  endtask

  // SECOND MISMATCH IN EVERY PHASE, R7 AND CASE 4
  task automatic retarget_case(int phase);
    int a;
    int older;
    int b;
    int newer;
    int later;
    int start;
    catch_up();
    checkpoint_now(a);
    set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(older);
    tick(30);
    checkpoint_now(b);
    set_plan(b + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(newer);
    tick(40);
    set_plan(newer + 1, PLAN_WRONG | PLAN_HOLD);
    set_plan(newer + 2, PLAN_WRONG | PLAN_HOLD);

    // the first mismatch, with predictions before and in the squash cycle
    send_value_at(newer, cycle + 1);
    tick();
    start = cycle;
    step_at = start + 2;
    tick(2);
    step_at = start + 4;
    later = newer + 2;
    hold_restore = 1'b1;
    wait_squash();
    expect_target(b, "first mismatch");
    tick(2);
    if (max_entered < later) fail("case needs predictions in the cycles up to the squash");

    case (phase)
      0: begin
        // walk: records outstanding on every lane
        tick(12);
        read_expect(A_STATUS, 32'h8, 32'h8, "STATUS rollback bit");
        send_value_at(older, cycle + 1);
        wait_squash();
        hold_restore = 1'b0;
      end
      1: begin
        // replay, after five beats
        hold_replay = 1'b1;
        hold_restore = 1'b0;
        while (walk_done_cycle < 0) tick();
        hold_replay = 1'b0;
        while (replay_beats < 5) tick();
        hold_replay = 1'b1;
        tick(3);
        send_value_at(older, cycle + 1);
        wait_squash();
        tick(3);
        hold_replay = 1'b0;
      end
      2: begin
        // last beat presented and held
        hold_replay = 1'b1;
        hold_restore = 1'b0;
        while (walk_done_cycle < 0) tick();
        hold_replay = 1'b0;
        while (replay_beats < BEATS - 1) tick();
        hold_replay = 1'b1;
        tick(3);
        send_value_at(older, cycle + 1);
        wait_squash();
        hold_replay = 1'b0;
      end
      3: begin
        // last beat accepted in the retarget's squash cycle
        hold_replay = 1'b1;
        hold_restore = 1'b0;
        while (walk_done_cycle < 0) tick();
        hold_replay = 1'b0;
        while (replay_beats < BEATS - 1) tick();
        hold_replay = 1'b1;
        tick(3);
        send_value_at(older, cycle + 1);
        tick(4);
        replay_ready_next = 1'b1;
        hold_replay = 1'b0;
        wait_squash();
      end
      4: begin
        // last beat accepted two cycles after the older value, so resume and squash meet
        hold_replay = 1'b1;
        hold_restore = 1'b0;
        while (walk_done_cycle < 0) tick();
        hold_replay = 1'b0;
        while (replay_beats < BEATS - 1) tick();
        hold_replay = 1'b1;
        tick(3);
        send_value_at(older, cycle + 1);
        tick(2);
        replay_ready_next = 1'b1;
        hold_replay = 1'b0;
        wait_squash();
      end
      5: begin
        // a mismatch decided in the resume cycle starts a new rollback after the resume
        hold_replay = 1'b1;
        hold_restore = 1'b0;
        while (walk_done_cycle < 0) tick();
        hold_replay = 1'b0;
        while (replay_beats < BEATS - 1) tick();
        hold_replay = 1'b1;
        tick(3);
        send_value_at(older, cycle + 1);
        tick();
        replay_ready_next = 1'b1;
        hold_replay = 1'b0;
        wait_squash();
      end
      default: begin
        // a younger mismatch, for a step the squash invalidated, is dropped
        tick(6);
        send_value_at(newer + 1, cycle + 1);
        tick(12);
        hold_restore = 1'b0;
      end
    endcase
    if (phase <= 5) expect_target(a, $sformatf("retarget in phase %0d", phase));
    wait_rollback_done();
    hold_restore = 1'b0;
    hold_replay = 1'b0;

    // re-execute past the steps predicted around the squash, then let their values in
    for (int i = 0; i < 4; i++) begin
      int step;
      enter_plain_step(step);
      tick(3);
    end
    release_all_values();
    tick(40);
    wait_rollback_done();
  endtask

  task automatic test_retarget();
    bring_up();
    steady_profile();
    cluster_enable = 1'b1;
    while (!first_image_complete) tick();
    tick(30);
    for (int phase = 0; phase <= 6; phase++) retarget_case(phase);
    if (resume_squashes == 0) fail("no squash followed a resume in the next cycle");
    if (squash_cycle_predictions < 7) fail($sformatf("only %0d predictions landed in a squash cycle", squash_cycle_predictions));
    final_checks();
  endtask

  // WINDOW EDGE AND STEP TAG WRAP, R4 AND R5
  // The commit step at one prediction entry and a checkpoint target_lead steps after it, every step of the window
  // predicted and held. A mismatch at the target squashes, and in the rollback the values of the other 63 steps
  // arrive: those before the target must match the predictions kept, and those after it find none. The unit's
  // counters are read before and after, so that each case is judged on its own.
  task automatic window_squash_case(int commit_entry, int target_lead);
    string what;
    int base;
    int target;
    int step;
    int last;
    int outcomes[3] = '{C_MATCHES, C_NO_PREDICTION, C_MISMATCHES};
    int wanted[3];
    bit [31:0] read_before[3];
    bit [31:0] read_after[3];
    bit error;
    what = $sformatf("squash with the commit step at entry %0d and the target %0d steps later", commit_entry, target_lead);
    wanted = '{target_lead, WINDOW - 1 - target_lead, 1};
    steady_profile();
    case_start();
    base = max_entered + 4;
    while (base % WINDOW != commit_entry) base++;
    target = base + target_lead;
    for (int s = base; s < base + WINDOW; s++) set_plan(s, s == target ? PLAN_WRONG | PLAN_HOLD : PLAN_INPUT | PLAN_HOLD);
    while (cur_step < base - 2) enter_plain_step(step);
    checkpoint_now(step);
    last = cycle;
    while (commit_abs != base && cycle < last + 200) tick();
    if (commit_abs != base) fail($sformatf("%s: commit step %0d, the case needs %0d", what, commit_abs, base));
    while (cur_step < base + WINDOW - 1) begin
      if (cur_step + 1 == target) begin
        begin_image(PLAN_WRONG | PLAN_HOLD, step);
        end_image();
      end else enter_plain_step(step);
    end
    tick(COUNTER_LAG);
    foreach (outcomes[i]) begin
      ahb_read(12'(counter_address(outcomes[i])), read_before[i], error);
      if (error) fail($sformatf("%s: %s read got ERROR", what, counter_name(outcomes[i])));
    end

    // the mismatch, then the other values while the replay waits
    hold_replay = 1'b1;
    send_value_at(target, cycle + 1);
    wait_squash();
    expect_target(target, what);
    last = cycle;
    for (int s = base; s < base + WINDOW; s++) begin
      if (s == target) continue;
      last++;
      send_value_at(s, last);
    end
    wait_cycle(last + SQUASH_LIMIT + 2);
    hold_replay = 1'b0;
    wait_rollback_done();
    tick(COUNTER_LAG);
    foreach (outcomes[i]) begin
      ahb_read(12'(counter_address(outcomes[i])), read_after[i], error);
      if (error) fail($sformatf("%s: %s read got ERROR", what, counter_name(outcomes[i])));
      else if (read_after[i] - read_before[i] != 32'(wanted[i]))
        fail($sformatf("%s: %s rose by %0d, the case needs %0d", what, counter_name(outcomes[i]), read_after[i] - read_before[i],
                       wanted[i]));
    end
    release_all_values();
  endtask

  task automatic test_window();
    int oldest;
    int edge_step;
    int wraps;
    int start_step;
    bring_up();
    steady_profile();
    auto_steps = 1'b1;
    auto_checkpoints = 1'b1;
    step_min = 2;
    step_max = 4;
    interval_min = 4;
    interval_max = 16;
    lane_percent = 50;
    latency_min = 2;
    latency_max = 40;
    cluster_enable = 1'b1;
    tick(200);

    // hold the oldest step back while predictions reach the window's edge
    oldest = max_entered + 2;
    set_plan(oldest, PLAN_INPUT | PLAN_HOLD);
    set_plan(oldest + 62, PLAN_WRONG | PLAN_HOLD);
    while (max_entered < oldest + WINDOW - 1 && cycle < 20000) tick();
    if (max_entered != oldest + WINDOW - 1) fail($sformatf("cluster reached step %0d, window edge is %0d", max_entered, oldest + WINDOW - 1));
    tick(60);
    if (commit_abs != oldest) fail("commit step moved past the held step");
    if (max_entered != oldest + WINDOW - 1) fail("cluster stepped past the window");
    edge_step = oldest + WINDOW;
    send_raw_at(1'b0, edge_step, random128(), cycle + 1);
    send_raw_at(1'b1, edge_step, random128(), cycle + 2);
    tick(20);
    check_counter(C_PROTOCOL);

    // the held step must match its own prediction, not the ignored one that shares its entry
    release_value(oldest);
    tick(20);
    check_counter(C_MATCHES);

    // a mismatch near the edge
    send_value_at(oldest + 62, cycle + 1);
    wait_squash();
    wait_rollback_done();
    tick(100);

    // tags wrap several times with checkpoints 128 steps apart
    quiesce();
    steady_profile();
    auto_steps = 1'b1;
    auto_checkpoints = 1'b1;
    step_min = 2;
    step_max = 3;
    interval_min = SPACING;
    interval_max = SPACING;
    record_threshold = 250;
    lane_percent = 60;
    prediction_percent = 40;
    latency_min = 2;
    latency_max = 60;
    start_step = cur_step;
    for (int w = 1; w <= 4; w++) begin
      int wrap_step;
      wrap_step = ((start_step >> 8) + w) << 8;
      set_plan(wrap_step - 2, PLAN_WRONG);
      set_plan(wrap_step + 3, PLAN_WRONG);
      if (w % 2 == 0) set_plan(wrap_step - 40, PLAN_WRONG);
    end
    resume_traffic();
    wraps = 0;
    while (cur_step < ((start_step >> 8) + 4) * 256 + 20 && cycle < 60000) begin
      if ((cur_step & 255) == 198 && image_state == IMAGE_IDLE && checkpoint_at < 0 && last_image_step != cur_step + 1)
        checkpoint_at = cycle + 1;
      tick();
    end
    if (cur_step < ((start_step >> 8) + 4) * 256) fail("step tags did not wrap four times");

    // squash invalidation with the kept entries wrapping past entry 63, and without a wrap
    window_squash_case(60, 56);
    window_squash_case(62, 62);
    window_squash_case(5, 40);
    window_squash_case(30, 0);
    final_checks();
  endtask

  // FULL LOGS AND THE LONGEST CHECKPOINT INTERVAL, R3
  task automatic test_log_full();
    int full_cycles;
    int start_step;
    int checkpoint_step;
    int planned;
    bring_up();
    steady_profile();
    auto_steps = 1'b1;
    auto_checkpoints = 1'b0;
    step_min = 16;
    step_max = 16;
    record_threshold = 255;
    record_limit = 255;
    prediction_percent = 50;
    latency_min = 700;
    latency_max = 860;
    cluster_enable = 1'b1;
    start_step = cur_step;
    full_cycles = 0;
    repeat (6000) begin
      tick();
      for (int l = 0; l < LANES; l++) if (live_records_eager(l) >= LOG_RECORDS) full_cycles++;
    end
    note($sformatf("logs full for %0d lane-cycles", full_cycles));
    if (full_cycles == 0) fail("logs never filled");

    // values speed up and the logs drain
    latency_min = 2;
    latency_max = 20;
    tick(2500);
    if (cur_step < start_step + 100) fail($sformatf("cluster advanced only %0d steps", cur_step - start_step));
    quiesce();

    // breach: lane 3 logs 258 records past its mark
    auto_steps = 1'b0;
    record_limit = 258;
    record_threshold = 1000;
    lanes_on = '0;
    lanes_on[3] = 1'b1;
    resume_traffic();
    checkpoint_now(checkpoint_step);
    set_plan(max_entered + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(planned);
    while (head[3] - newest_mark[3] < 258 && cycle < 100000) tick();
    tick(10);
    check_counter(C_PROTOCOL);
    read_expect(A_STATUS, 32'h1, 32'h1, "STATUS protocol_error");
    send_value_at(planned, cycle + 1);
    wait_squash();
    wait_rollback_done();
    record_limit = 255;
    record_threshold = 255;
    lanes_on = '1;

    // breach on every lane, in the same cycles, so that each lane's count and their sum are seen
    catch_up();
    quiesce();
    record_limit = 258;
    record_threshold = 1000;
    resume_traffic();
    checkpoint_now(checkpoint_step);
    set_plan(max_entered + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(planned);
    begin
      bit short;
      do begin
        tick();
        short = 1'b0;
        for (int l = 0; l < LANES; l++) if (head[l] - newest_mark[l] < 258) short = 1'b1;
      end while (short && cycle < 100000);
      if (short) fail("a lane did not log 258 records past its mark");
    end
    tick(10);
    check_counter(C_PROTOCOL);
    send_value_at(planned, cycle + 1);
    wait_squash();
    wait_rollback_done();
    record_limit = 255;
    record_threshold = 255;
    final_checks();
  endtask

  // SEC-DED THROUGH ERROR INJECTION
  task automatic inject(int lane, int bit_a, int bit_b, bit double_error);
    bit [31:0] value;
    bit [31:0] data;
    bit error;
    int start;
    lanes_on[lane] = 1'b0;
    while (pending_valid[lane]) tick();
    value = (32'd1 << 31) | (32'(lane) << 20) | (32'(double_error) << 16) | (32'(bit_b) << 8) | 32'(bit_a);
    write_ok(A_INJECT, value, "INJECT");
    read_expect(A_INJECT, value, 32'h80f1_7f7f, "INJECT armed");
    inject_active = 1'b1;
    inject_lane = lane;
    inject_a = 7'(bit_a);
    inject_b = 7'(bit_b);
    inject_double = double_error;
    lanes_on[lane] = 1'b1;
    start = cycle;
    while (inject_active && cycle < start + 2000) tick();
    if (inject_active) fail("lane did not log the injected record");
    lanes_on[lane] = 1'b0;
    ahb_read(A_INJECT, data, error);
    if (error || data[31]) fail($sformatf("INJECT reads %h after the record was logged", data));
    lanes_on[lane] = 1'b1;
  endtask

  task automatic ecc_batch(int first, bit double_error);
    int a;
    int planned;
    catch_up();
    checkpoint_now(a);
    set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(planned);
    for (int k = 0; k < LANES; k++) begin
      int bit_a;
      int bit_b;
      bit_a = (first + k) % 72;
      bit_b = double_error ? (bit_a % 2 == 0 ? bit_a + 1 : (bit_a + 35) % 72) : 0;
      if (bit_b == bit_a) bit_b = (bit_a + 1) % 72;
      inject(k, bit_a, bit_b, double_error);
    end
    tick(5);
    send_value_at(planned, cycle + 1);
    wait_squash();
    wait_rollback_done();
    tick(10);
    check_counter(C_ECC_CORRECTED);
    check_counter(C_ECC_UNCORRECTABLE);
  endtask

  task automatic inject_rules();
    int a;
    int planned;
    bit [31:0] first;
    bit [31:0] data;
    bit error;
    catch_up();
    checkpoint_now(a);
    set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(planned);
    inject(0, 100, 0, 1'b0);
    inject(1, 3, 90, 1'b1);
    inject(2, 77, 12, 1'b1);
    inject(3, 40, 40, 1'b1);
    inject(4, 127, 120, 1'b1);

    // a write while armed is ignored, and so is a zero written to armed
    lanes_on[LANES-3] = 1'b0;
    lanes_on[LANES-2] = 1'b0;
    while (pending_valid[LANES-3] || pending_valid[LANES-2]) tick();
    first = (32'd1 << 31) | (32'(LANES - 3) << 20) | 32'd17;
    write_ok(A_INJECT, first, "INJECT");
    write_ok(A_INJECT, (32'd1 << 31) | (32'(LANES - 2) << 20) | (32'd1 << 16) | (32'd30 << 8) | 32'd31, "INJECT while armed");
    read_expect(A_INJECT, first, 32'h80f1_7f7f, "INJECT after a write while armed");
    write_ok(A_INJECT, 32'd0, "INJECT zero while armed");
    read_expect(A_INJECT, first, 32'h80f1_7f7f, "INJECT after writing zero while armed");
    inject_active = 1'b1;
    inject_lane = LANES - 3;
    inject_a = 7'd17;
    inject_b = 7'd0;
    inject_double = 1'b0;
    lanes_on[LANES-2] = 1'b1;
    tick(40);
    lanes_on[LANES-3] = 1'b1;
    while (inject_active) tick();
    read_expect(A_INJECT, first & 32'h7fff_ffff, 32'h80f1_7f7f, "INJECT after use");

    // a lane number past the last stores the fields and arms nothing
    write_ok(A_INJECT, (32'd1 << 31) | (32'(LANES) << 20) | 32'd9, "INJECT past the last lane");
    read_expect(A_INJECT, (32'(LANES) << 20) | 32'd9, 32'h80f1_7f7f, "INJECT past the last lane");
    tick(60);
    send_value_at(planned, cycle + 1);
    wait_squash();
    wait_rollback_done();
    tick(10);
  endtask

  // A fault armed while its lane offers a record in every cycle. INJECT first holds fields that flip nothing
  // and arm nothing, so that a lane which took the fields held before the arming write would log no fault.
  // The fault may land on a record accepted before the write ends on the bus, and the rollback restores all
  // of them, so each lane must show exactly one correction.
  task automatic inject_during_capture();
    int a;
    int planned;
    int saved_percent;
    saved_percent = lane_percent;
    catch_up();
    lanes_on = '0;
    checkpoint_now(a);
    set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(planned);
    lane_percent = 100;
    for (int lane = 0; lane < LANES; lane++) begin
      bit [31:0] value;
      int start;
      write_ok(A_INJECT, 32'h0001_7f7f, "INJECT fields that flip nothing");
      lanes_on[lane] = 1'b1;
      tick(4);
      value = (32'd1 << 31) | (32'(lane) << 20) | 32'((11 * lane + 2) % 72);
      write_ok(A_INJECT, value, "INJECT during capture");
      inject_active = 1'b1;
      inject_lane = lane;
      inject_a = value[6:0];
      inject_b = 7'd0;
      inject_double = 1'b0;
      start = cycle;
      while (inject_active && cycle < start + 200) tick();
      lanes_on[lane] = 1'b0;
      if (inject_active) begin
        fail($sformatf("lane %0d logged no record after INJECT %h", lane, value));
        inject_active = 1'b0;
      end
      read_expect(A_INJECT, value & 32'h7fff_ffff, 32'h80f1_7f7f, "INJECT after an arm during capture");
    end
    lane_percent = saved_percent;
    tick(5);
    send_value_at(planned, cycle + 1);
    wait_squash();
    expect_target(a, "rollback over faults armed during capture");
    wait_rollback_done();
    tick(10);
    check_counter(C_ECC_CORRECTED);
    check_counter(C_ECC_UNCORRECTABLE);
    lanes_on = '1;
  endtask

  // The first record past the mark of lane 2 gets a double error in its old data, and the lane writes
  // nothing more, so the uncorrected data must still be there after a second rollback to the same checkpoint.
  task automatic uncorrected_twice();
    int a;
    int planned;
    int second;
    catch_up();
    lanes_on[2] = 1'b0;
    while (pending_valid[2]) tick();
    checkpoint_now(a);
    set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(planned);
    if (head[2] != newest_mark[2]) fail("lane 2 logged a record before the injected one");
    inject(2, 5, 40, 1'b1);
    tick(20);
    send_value_at(planned, cycle + 1);
    wait_squash();
    expect_target(a, "first rollback after a double error");
    lanes_on[2] = 1'b0;
    wait_rollback_done();
    catch_up();
    set_plan(max_entered + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(second);
    tick(20);
    send_value_at(second, cycle + 1);
    wait_squash();
    expect_target(a, "second rollback to the same checkpoint");
    wait_rollback_done();
    lanes_on = '1;
    release_all_values();
    tick(10);
  endtask

  // Status bits follow the restored records only: a faulted record just below
  // the target's mark, or just above a lane's head after a rollback, is not restored.
  task automatic ecc_unrestored();
    int a;
    int b;
    int c;
    int in_a;
    int in_b;
    int in_c;
    int before_fault;
    steady_profile();
    lanes_on = '0;
    lanes_on[0] = 1'b1;
    catch_up();
    quiesce();
    write_ok(A_STATUS, 32'h6, "STATUS clear");
    status_expected[2:1] = 2'b00;
    resume_traffic();
    checkpoint_now(a);
    set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(in_a);
    while (head[0] - newest_mark[0] < 5) tick();
    lanes_on[0] = 1'b0;
    tick(2);
    before_fault = head[0] - newest_mark[0];
    inject(0, 5, 0, 1'b0);
    lanes_on[0] = 1'b0;
    checkpoint_now(b);
    lanes_on[0] = 1'b1;
    set_plan(b + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(in_b);
    while (head[0] - newest_mark[0] < 5) tick();
    send_value_at(in_b, cycle + 1);
    wait_squash();
    wait_rollback_done();
    lanes_on[0] = 1'b0;
    tick(10);
    read_expect(A_STATUS, 32'h0, 32'h6, "STATUS after a rollback that stops just above a faulted record");

    // now restore the faulted record, then leave it stale just above the head
    send_value_at(in_a, cycle + 1);
    wait_squash();
    wait_rollback_done();
    tick(10);
    read_expect(A_STATUS, 32'h4, 32'h6, "STATUS after restoring the faulted record");
    write_ok(A_STATUS, 32'h4, "STATUS clear");
    status_expected[2] = 1'b0;
    catch_up();
    checkpoint_now(c);
    set_plan(c + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(in_c);
    lanes_on[0] = 1'b1;
    while (head[0] - newest_mark[0] < before_fault) tick();
    lanes_on[0] = 1'b0;
    tick(2);
    send_value_at(in_c, cycle + 1);
    wait_squash();
    wait_rollback_done();
    tick(10);
    read_expect(A_STATUS, 32'h0, 32'h6, "STATUS after a rollback whose head sits below a stale faulted record");
    lanes_on = '1;
    resume_traffic();
  endtask

  // SEC-DED SWEEP OF EVERY LANE
  localparam int SWEEP_RECORDS = 291;     // per lane: 72 single, 56 past the codeword, 163 double
  localparam int SWEEP_BATCH = 30;        // records per lane between rollbacks

  typedef struct packed {
    bit double_error;
    bit [6:0] bit_b;
    bit [6:0] bit_a;
  } injection_t;

  injection_t sweep[LANES][SWEEP_RECORDS];

  function automatic void build_sweep();
    for (int lane = 0; lane < LANES; lane++) begin
      injection_t list[$];
      int q;
      int x;

      // single errors at every position, most with a second position past 71
      for (int p = 0; p < 72; p++) begin
        q = (p + 9 * lane) % 72;
        if (q < 56) list.push_back('{1'b1, 7'(72 + q), 7'(p)});
        else list.push_back('{1'b0, 7'((p + 1 + lane) % 72), 7'(p)});
      end

      // first position past 71, single error at the second
      // A second position one index bit away from the first would hide a
      // stuck bit in the first position's compare, so it is moved on.
      for (int k = 0; k < 56; k++) begin
        x = (13 * k + 5 * lane) % 72;
        while ($countones((72 + k) ^ x) == 1) x = (x + 1) % 72;
        list.push_back('{1'b1, 7'(x), 7'(72 + k)});
      end

      // each data bit with two check bits, a different pair in each lane
      for (int i = 0; i < 64; i++) begin
        list.push_back('{1'b1, 7'(i), 7'(64 + (i + lane) % 8)});
        list.push_back('{1'b1, 7'(i), 7'(64 + (i + lane + 4) % 8)});
      end

      // every pair of check bits
      for (int d = 1; d <= 4; d++)
        for (int p = 0; p < (d == 4 ? 4 : 8); p++) list.push_back('{1'b1, 7'(64 + (p + d) % 8), 7'(64 + p)});

      // positions that differ in one index bit
      for (int k = 0; k < 7; k++) begin
        x = k < 6 ? (9 * k + 5 * lane) % 64 : lane % 8;
        list.push_back('{1'b1, 7'(x ^ (1 << k)), 7'(x)});
      end

      // spread the kinds over the batches
      if (list.size() != SWEEP_RECORDS) fail($sformatf("sweep of lane %0d has %0d records", lane, list.size()));
      for (int n = 0; n < SWEEP_RECORDS; n++) sweep[lane][n] = list[(n * 101) % SWEEP_RECORDS];
    end
  endfunction

  function automatic bit [31:0] inject_value(int lane, injection_t fault);
    return (32'd1 << 31) | (32'(lane) << 20) | (32'(fault.double_error) << 16) | (32'(fault.bit_b) << 8) |
           32'(fault.bit_a);
  endfunction

  // The lane is held off until the write has completed, so that the fault
  // lands on the record that the bench predicts.
  task automatic inject_record(int lane, injection_t fault);
    bit [31:0] value;
    int start;
    while (pending_valid[lane]) tick();
    value = inject_value(lane, fault);
    write_ok(A_INJECT, value, "INJECT");
    inject_active = 1'b1;
    inject_lane = lane;
    inject_a = fault.bit_a;
    inject_b = fault.bit_b;
    inject_double = fault.double_error;
    lanes_on[lane] = 1'b1;
    start = cycle;
    while (inject_active && cycle < start + 200) tick();
    lanes_on[lane] = 1'b0;
    if (inject_active) begin
      fail($sformatf("lane %0d did not log the record for INJECT %h", lane, value));
      inject_active = 1'b0;
    end
    read_expect(A_INJECT, value & 32'h7fff_ffff, 32'h80f1_7f7f, "INJECT after its record was logged");
  endtask

  task automatic ecc_sweep_batch(int first, int last);
    int a;
    int planned;
    catch_up();
    checkpoint_now(a);
    set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(planned);
    for (int n = first; n < last; n++)
      for (int lane = 0; lane < LANES; lane++) inject_record(lane, sweep[lane][n]);
    tick(5);
    send_value_at(planned, cycle + 1);
    wait_squash();
    expect_target(a, "ECC sweep");
    wait_rollback_done();
    tick(10);
    check_counter(C_ECC_CORRECTED);
    check_counter(C_ECC_UNCORRECTABLE);
    check_counter(C_RESTORED);
    check_status();
    write_ok(A_STATUS, 32'h6, "STATUS clear");
    status_expected[2:1] = 2'b00;
  endtask

  task automatic ecc_sweep();
    build_sweep();
    steady_profile();
    lanes_on = '0;
    resume_traffic();
    for (int first = 0; first < SWEEP_RECORDS; first += SWEEP_BATCH)
      ecc_sweep_batch(first, first + SWEEP_BATCH < SWEEP_RECORDS ? first + SWEEP_BATCH : SWEEP_RECORDS);
    read_expect(A_STATUS, 32'h0, 32'h6, "STATUS after the sweep");

    // reads leave INJECT as it was written
    read_expect(A_INJECT, inject_value(LANES - 1, sweep[LANES-1][SWEEP_RECORDS-1]) & 32'h7fff_ffff, 32'h80f1_7f7f,
                "INJECT after later reads");
    lanes_on = '1;
  endtask

  task automatic test_ecc();
    bring_up();
    steady_profile();
    lane_percent = 15;
    cluster_enable = 1'b1;
    while (!first_image_complete) tick();
    write_ok(A_IRQ_ENABLE, 32'h6, "IRQ_ENABLE");
    tick(20);

    // single-bit errors at every data and check bit
    for (int first = 0; first < 72; first += LANES) ecc_batch(first, 1'b0);
    quiesce();
    check_counter(C_ECC_CORRECTED);
    read_expect(A_STATUS, 32'h4, 32'h6, "STATUS ecc_corrected");
    repeat (20) @(negedge hclk);
    if (irq !== 1'b1) fail("irq low with ecc_corrected enabled");
    read_expect(A_IRQ_STATUS, 32'h8000_0004, 32'h8000_0007, "IRQ_STATUS ecc_corrected");
    write_ok(A_STATUS, 32'h4, "STATUS clear");
    status_expected[2] = 1'b0;
    read_expect(A_STATUS, 32'h0, 32'h6, "STATUS after clear");
    repeat (20) @(negedge hclk);
    if (irq !== 1'b0) fail("irq high after STATUS was cleared");
    resume_traffic();

    // double-bit errors, covering every position and data-check pairs
    for (int first = 0; first < 72; first += LANES) begin
      bit [31:0] data;
      bit error;
      ecc_batch(first, 1'b1);
      ahb_read(A_STATUS, data, error);
      if (data[2]) begin
        fail($sformatf("ecc_corrected set in the double-error batch from bit %0d, ECC_CORRECTED unchanged", first));
        write_ok(A_STATUS, 32'h4, "STATUS clear");
      end
    end

    quiesce();
    check_counter(C_ECC_UNCORRECTABLE);
    read_expect(A_STATUS, 32'h2, 32'h6, "STATUS ecc_uncorrectable");
    read_expect(A_IRQ_STATUS, 32'h8000_0002, 32'h8000_0007, "IRQ_STATUS");

    // INJECT rules: positions past 71, a equal to b, writes while armed, lanes past the last
    resume_traffic();
    inject_rules();
    inject_during_capture();
    uncorrected_twice();
    ecc_unrestored();

    // every position of every lane, against the bit-exact restore check
    ecc_sweep();
    final_checks();
  endtask

  // RESETS
  // Lane 15 arms nothing and bit positions of 72 or more flip nothing, so this
  // INJECT value is harmless and differs from the reset value in 19 bits.
  localparam bit [31:0] TORN_READ_VALUE = 32'h00f1_7f7f;
  localparam bit [31:0] INJECT_FIELDS = 32'h80f1_7f7f;

  // The master drives this on hwdata in an AHB reset during the sweeps. Lane 13 arms nothing, as above.
  localparam bit [31:0] RESET_HWDATA = 32'h00d0_7d7e;

  // Each reset at its minimum length: four cycles of the slower clock, 8 ns at the nominal clocks.
  function automatic real reset_min_ns();
    return 4.0 * (hclk_period_ns > period_ns ? hclk_period_ns : period_ns);
  endfunction

  // A fault armed on a lane that logs nothing is cleared by a core reset. Each lane in turn is armed and the
  // core reset while every lane is held off, then a rollback restores the first records of every lane, which
  // must come back without a correction.
  task automatic armed_across_reset();
    int a;
    int planned;
    quiesce();
    steady_profile();
    lanes_on = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      bit [31:0] value;
      value = (32'd1 << 31) | (32'(lane) << 20) | 32'((5 * lane + 3) % 64);
      write_ok(A_INJECT, value, "INJECT before a core reset");
      read_expect(A_INJECT, value, INJECT_FIELDS, "INJECT armed before a core reset");
      rst_n = 1'b0;
      #(reset_min_ns());
      rst_n = 1'b1;
      access_after_reset(A_INJECT, 32'd0);
    end
    resume_traffic();
    checkpoint_now(a);
    set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(planned);
    lanes_on = '1;
    tick(20);
    send_value_at(planned, cycle + 1);
    wait_squash();
    expect_target(a, "rollback after faults armed across core resets");
    wait_rollback_done();
    tick(10);
    check_counter(C_ECC_CORRECTED);
    check_counter(C_ECC_UNCORRECTABLE);
    check_status();
    random_profile(0);
    mismatch_percent = 3;
  endtask

  // Both resets at their minimum length from the random power-up state, once both clocks run.
  task automatic power_up_reset();
    rst_n = 1'b1;
    hresetn = 1'b1;
    ahb_idle();
    repeat (3) @(posedge hclk);
    #(real'(below(2000)) / 1000.0);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(reset_min_ns());
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(negedge hclk);
  endtask

  task automatic reset_values(string after);
    read_expect(A_ID, ID_VALUE, 32'hffff_ffff, {"ID ", after});
    read_expect(A_IRQ_ENABLE, 32'h0, 32'h7, {"IRQ_ENABLE ", after});
    read_expect(A_IRQ_STATUS, 32'h0, 32'h8000_0007, {"IRQ_STATUS ", after});
    read_expect(A_INJECT, 32'h0, INJECT_FIELDS, {"INJECT ", after});
    check_status();
    check_commit_register();
    check_all_counters();
    if (irq !== 1'b0) fail($sformatf("irq %b %s", irq, after));
  endtask

  // A core reset swept in 50 ps steps across a read of INJECT, from the address
  // phase to past the capture of the read data. INJECT holds TORN_READ_VALUE
  // until the reset clears it, and a request still pending when the core reset
  // is seen is refused, so the only value that a read can be served with is
  // TORN_READ_VALUE. A read that ends OKAY must return exactly that.
  task automatic torn_read_sweep();
    int okay_before;
    int okay_during;
    int okay_after;
    int errors;
    quiesce();
    okay_before = 0;
    okay_during = 0;
    okay_after = 0;
    errors = 0;
    for (int offset_ps = 0; offset_ps <= 14000; offset_ps += 50) begin
      realtime fall_time;
      int fall_ps;
      int cleared_ps;
      write_ok(A_INJECT, TORN_READ_VALUE, "INJECT");
      fork
        begin
          ahb_queue(1'b0, A_INJECT, '0);
          ahb_execute();
        end
        begin
          @(negedge hclk);
          #(real'(offset_ps) / 1000.0);
          rst_n = 1'b0;
          fall_time = $realtime;
          #8.0;
          rst_n = 1'b1;
        end
      join

      // $realtime is kept in a variable first, because Verilator truncates it
      // to whole ns inside a product. The core flops are cleared at the third
      // clk edge after rst_n falls.
      fall_ps = $rtoi(fall_time * 1000.0 + 0.5);
      cleared_ps = fall_ps + $rtoi(3.0 * period_ns * 1000.0 + 0.5);
      if (ahb_results[0].aborted || ahb_results[0].error) errors++;
      else begin
        if (ahb_results[0].rdata !== TORN_READ_VALUE)
          fail($sformatf("INJECT read with rst_n falling %0d ps after its address ended OKAY with %h, not %h (data taken %0d ps after rst_n fell)",
                         offset_ps, ahb_results[0].rdata, TORN_READ_VALUE, ahb_results[0].end_ps - fall_ps));
        if (ahb_results[0].end_ps < fall_ps) okay_before++;
        else if (ahb_results[0].end_ps <= cleared_ps) okay_during++;
        else okay_after++;
      end
      if (verbose)
        note($sformatf("torn read at %0d ps: error %0d aborted %0d data %h taken %0d ps after rst_n fell",
                       offset_ps, ahb_results[0].error, ahb_results[0].aborted, ahb_results[0].rdata,
                       ahb_results[0].end_ps - fall_ps));
      access_after_reset(A_INJECT, 32'd0);
    end
    note($sformatf("torn read sweep: %0d ERROR, OKAY taken %0d before the reset, %0d while it acted, %0d after it cleared the core",
                   errors, okay_before, okay_during, okay_after));
    if (okay_after == 0) fail("torn read sweep took no read data after the core reset had cleared the core");
  endtask

  // Lane 14 arms nothing and positions 72 and 73 flip nothing. Neither this
  // nor TORN_READ_VALUE is zero, which the bench's master drives on hwdata
  // while hresetn is low.
  localparam bit [31:0] CUT_WRITE_VALUE = 32'h00e0_4948;

  realtime clk_rise_time = 0.0;

  always @(posedge clk) clk_rise_time = $realtime;

  // CLOCK PHASES
  // At every hclk period the phase of hclk against clk moves by the hclk period modulo the clk period, on a grid of
  // their greatest common divisor. Where the grid is coarser than PHASE_GRID_PS, or reaching a window of a sixth of
  // the clk period can take more than PHASE_WAIT_EDGES falling hclk edges, the bench moves the phase while it waits
  // to align an access: it stretches the hclk low phase by at most 5% of the hclk period, which is a slower cycle
  // that the design must take. It never does so while a reset is low or an access is in flight, so a reset of
  // minimum length keeps its four hclk edges. On a coarse grid the start phase and each move keep every hclk edge
  // EDGE_GAP_PS from every clk edge, because coincident edges make the sampling order a race of the simulator.
  localparam int PHASE_GRID_PS = 4;
  localparam int PHASE_WAIT_EDGES = 16;
  localparam int ALIGN_WAIT_EDGES = 40;
  localparam int EDGE_GAP_PS = 10;

  // hclk edges from the data edge of a core register write to its request
  localparam int WRITE_REQUEST_EDGES = 0;

  bit clocks_planned = 1'b0;
  int clk_ps;
  int clk_high_ps;
  int hclk_ps;
  int hclk_half_ps;
  int phase_grid_ps;                      // spacing of the lags that falling hclk edges can take
  int edge_grid_ps;                       // the same for every hclk edge
  int phase_step_ps;                      // growth of the lag per hclk period
  int reach_edges;                        // most falling edges that reaching a window can take without moves
  bit phase_moves;
  bit [63:0] phase_prng;
  int hclk_stretch_ps = 0;                // the current hclk low phase is this much longer
  int nearest_edge_ps = 1000000;          // least distance seen from an hclk edge to a clk edge

  // phases reached and waits, since align_stats_clear
  int align_count;
  int align_waits;
  int align_moves;
  int align_stretch_ps;
  int align_lag_low;
  int align_lag_high;
  bit align_lags[int];

  function automatic int gcd(int a, int b);
    while (b != 0) begin
      int r;
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  function automatic int modulo(int a, int b);
    return ((a % b) + b) % b;
  endfunction

  function automatic int window_low(int index, int parts);
    return (index * clk_ps) / parts;
  endfunction

  function automatic int window_width();
    return clk_ps / 6;
  endfunction

  // lag from time t_ps to the next rising clk edge, 1 to clk_ps; clk rises at clk_ps - clk_high_ps + k * clk_ps
  function automatic int lag_at(int t_ps);
    return clk_ps - modulo(t_ps - (clk_ps - clk_high_ps), clk_ps);
  endfunction

  function automatic int edge_gap(int t_ps);
    int since_rise;
    int gap;
    since_rise = modulo(t_ps - (clk_ps - clk_high_ps), clk_ps);
    gap = since_rise < clk_ps - since_rise ? since_rise : clk_ps - since_rise;
    if (since_rise - clk_high_ps >= 0 && since_rise - clk_high_ps < gap) gap = since_rise - clk_high_ps;
    if (clk_high_ps - since_rise >= 0 && clk_high_ps - since_rise < gap) gap = clk_high_ps - since_rise;
    return gap;
  endfunction

  // A falling hclk edge at t_ps is clean when it and the rising edge before it keep EDGE_GAP_PS from clk. On a
  // coarse grid every later edge falls on the same grid, so all of them must.
  function automatic bit clean_fall(int t_ps);
    if (edge_grid_ps <= PHASE_GRID_PS) return edge_gap(t_ps) >= EDGE_GAP_PS && edge_gap(t_ps - hclk_half_ps) >= EDGE_GAP_PS;
    for (int k = 0; k < clk_ps / edge_grid_ps; k++)
      if (edge_gap(t_ps + k * hclk_half_ps) < EDGE_GAP_PS) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void plan_clocks();
    real clk_ns;
    if (clocks_planned) return;
    clocks_planned = 1'b1;
    if (!$value$plusargs("period_ns=%f", clk_ns)) clk_ns = 0.709;
    clk_ps = $rtoi(clk_ns * 1000.0 + 0.5);
    clk_high_ps = clk_ps / 2;
    hclk_ps = $rtoi(hclk_period_ns * 1000.0 + 0.5);
    hclk_half_ps = hclk_ps / 2;
    phase_grid_ps = gcd(hclk_ps, clk_ps);
    edge_grid_ps = gcd(hclk_half_ps, clk_ps);
    phase_step_ps = modulo(-hclk_ps, clk_ps);

    // the most edges from any lag into any sixth of the period, with the window test of align_phase
    reach_edges = 0;
    for (int index = 0; index < 6; index++)
      for (int start = 1; start <= clk_ps; start++) begin
        int lag;
        int edges;
        lag = start;
        edges = 0;
        while ((lag < window_low(index, 6) || lag > window_low(index, 6) + window_width() - 1) &&
               edges <= clk_ps / phase_grid_ps)
        begin
          lag = modulo(lag - hclk_ps - 1, clk_ps) + 1;
          edges++;
        end
        if (edges > reach_edges) reach_edges = edges;
      end
    phase_moves = phase_grid_ps > PHASE_GRID_PS || reach_edges > PHASE_WAIT_EDGES;
  endfunction

  // The seed's start phase, moved later on a coarse grid until every hclk edge is clean.
  function automatic int clean_start_phase(int phase_ps, int seed_value);
    plan_clocks();
    phase_prng = 64'h2545_f491_4f6c_dd1d ^ 64'(seed_value);
    if (edge_grid_ps <= PHASE_GRID_PS) return phase_ps;
    for (int shift = 0; shift < edge_grid_ps; shift++)
      if (clean_fall(phase_ps + shift + hclk_ps)) return phase_ps + shift;
    return phase_ps;
  endfunction

  function automatic int phase_random(int n);
    phase_prng = phase_prng ^ (phase_prng << 13);
    phase_prng = phase_prng ^ (phase_prng >> 7);
    phase_prng = phase_prng ^ (phase_prng << 17);
    return n <= 1 ? 0 : int'(phase_prng[62:32] % 31'(n));
  endfunction

  function automatic void print_clock_plan();
    plan_clocks();
    $display("BENCH clocks: clk %0d ps, hclk %0d ps, lag step %0d ps per hclk period on a %0d ps grid (%0d phases), a window of %0d ps reached within %0s falling edges: hclk phase moves %0s",
             clk_ps, hclk_ps, phase_step_ps, phase_grid_ps, clk_ps / phase_grid_ps, window_width(),
             reach_edges > clk_ps / phase_grid_ps ? "no number of" : $sformatf("%0d", reach_edges),
             phase_moves ? "on" : "off");
  endfunction

  function automatic void print_edge_gap();
    $display("BENCH clocks: nearest hclk edge to a clk edge %0d ps", nearest_edge_ps);
  endfunction

  always @(hclk) begin
    int gap;
    if (clocks_planned && $realtime > 0.0) begin
      gap = edge_gap(now_ps());
      if (gap < nearest_edge_ps) nearest_edge_ps = gap;
      if (gap < EDGE_GAP_PS && edge_grid_ps > PHASE_GRID_PS && reset_acted)
        fail($sformatf("an hclk edge lies %0d ps from a clk edge on the %0d ps grid", gap, edge_grid_ps));
    end
  end

  function automatic void align_stats_clear();
    align_count = 0;
    align_waits = 0;
    align_moves = 0;
    align_stretch_ps = 0;
    align_lag_low = 1000000;
    align_lag_high = -1;
    align_lags.delete();
  endfunction

  function automatic string align_stats();
    return $sformatf("aligned %0d times at lags %0d to %0d ps (%0d distinct), waited %0d falling hclk edges, moved hclk %0d times by %0d ps",
                     align_count, align_lag_low, align_lag_high, align_lags.num(), align_waits, align_moves,
                     align_stretch_ps);
  endfunction

  // Waits for a falling hclk edge at which the time delta_ps ahead lies lag_low_ps to lag_high_ps before a rising
  // clk edge, and returns the lag found. Where the plan moves hclk's phase, the bench picks a clean lag in the window
  // at random for each access and moves the phase until an edge gives exactly that lag, so that the accesses of a
  // sweep meet many phases of clk even where the walk alone would repeat one.
  task automatic align_phase(input int lag_low_ps, input int lag_high_ps, input int delta_ps, input string what,
                             output int lag);
    int waits;
    int target;
    plan_clocks();
    target = -1;
    waits = 0;
    forever begin
      int t_ps;
      @(negedge hclk);
      waits++;
      t_ps = now_ps();
      lag = lag_at(t_ps + delta_ps);
      if (lag >= lag_low_ps && lag <= lag_high_ps && (!phase_moves || lag == target)) break;
      if (waits >= ALIGN_WAIT_EDGES) begin
        fail($sformatf("%s: no falling hclk edge within %0d placed a time %0d ps ahead %0d to %0d ps before a rising clk edge",
                       what, ALIGN_WAIT_EDGES, delta_ps, lag_low_ps, lag_high_ps));
        break;
      end
      if (phase_moves) begin
        int natural;
        int stretch;
        if (rst_n !== 1'b1 || hresetn !== 1'b1 || ahb_ops.size() != 0 || hsel !== 1'b0)
          fail($sformatf("%s: hclk phase moved with a reset low or an access in flight", what));

        // a clean target inside the window, then the stretch that reaches it or comes nearest
        if (target < 0) begin
          int span;
          int first;
          span = lag_high_ps - lag_low_ps + 1;
          first = phase_random(span);
          for (int i = 0; i < span && target < 0; i++) begin
            int candidate;
            candidate = lag_low_ps + (first + i) % span;
            if (clean_fall(t_ps + hclk_ps + modulo(lag_at(t_ps + hclk_ps + delta_ps) - candidate, clk_ps)))
              target = candidate;
          end
          if (target < 0) begin
            fail($sformatf("%s: no clean hclk phase lies %0d to %0d ps before a rising clk edge", what, lag_low_ps,
                           lag_high_ps));
            break;
          end
        end
        // The stretches of this edge and the next ones, each at most 5% of hclk, must add up to the distance left
        // less the walk of those edges. Take the fewest edges that allows, and as much of it as possible now.
        natural = lag_at(t_ps + hclk_ps + delta_ps);
        for (int edges = 0; edges <= clk_ps; edges++) begin
          stretch = modulo(natural - target - edges * modulo(hclk_ps, clk_ps), clk_ps);
          if (stretch <= (edges + 1) * (hclk_ps / 20)) break;
        end
        if (stretch > hclk_ps / 20) stretch = hclk_ps / 20;
        while (stretch > 0 && !clean_fall(t_ps + hclk_ps + stretch)) stretch--;
        if (stretch > 0) begin
          hclk_stretch_ps = stretch;
          align_moves++;
          align_stretch_ps += stretch;
        end
      end
    end
    align_count++;
    align_waits += waits;
    if (lag < align_lag_low) align_lag_low = lag;
    if (lag > align_lag_high) align_lag_high = lag;
    align_lags[lag] = 1'b1;
  endtask

  // Time from a falling hclk edge at which a write's address is presented to the hclk edge that raises its request:
  // the address edge, the data edge and WRITE_REQUEST_EDGES more.
  function automatic int request_delta_ps();
    return $rtoi((1.5 + WRITE_REQUEST_EDGES) * hclk_period_ns * 1000.0 + 0.5);
  endfunction

  // An AHB reset that falls offset_ps after the request of an INJECT write
  // has risen, with the write placed so that the first clk edge after the
  // request comes lag_low_ps to lag_high_ps later. The interface lets a
  // write that was already requested take effect, so INJECT must hold either
  // its old value or the written one, never the hwdata of the reset.
  task automatic cut_write(input int lag_low_ps, input int lag_high_ps, input int offset_ps, output bit took);
    bit [31:0] data;
    bit error;
    int lag;
    write_ok(A_INJECT, TORN_READ_VALUE, "INJECT");
    align_phase(lag_low_ps, lag_high_ps, request_delta_ps(), "cut write", lag);
    ahb_now = 1'b1;
    fork
      begin
        ahb_queue(1'b1, A_INJECT, CUT_WRITE_VALUE);
        ahb_execute();
      end
      begin
        #(real'(request_delta_ps() + offset_ps) / 1000.0);
        hresetn = 1'b0;
        #8.0;
        hresetn = 1'b1;
      end
    join
    while (hresetn !== 1'b1) @(negedge hclk);
    repeat (4) @(negedge hclk);
    ahb_read(A_INJECT, data, error);
    took = (data & 32'h80f1_7f7f) === CUT_WRITE_VALUE;
    if (error)
      fail($sformatf("INJECT read after an AHB reset %0d ps into a write got ERROR", offset_ps));
    else if (!took && (data & 32'h80f1_7f7f) !== TORN_READ_VALUE)
      fail($sformatf("INJECT reads %h after an AHB reset fell %0d ps after its write was requested (lag %0d ps), not %h or %h",
                     data, offset_ps, lag, TORN_READ_VALUE, CUT_WRITE_VALUE));
    write_ok(A_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
  endtask

  // The reset swept across the write at each phase of the core clock, in six windows of a sixth of the clk period,
  // 4 ps in from each end. In the last one the core serves the request after the hclk edge at which the master first
  // drives the reset's hwdata.
  task automatic cut_write_sweep();
    int offsets[6] = '{100, 500, 900, 1500, 2500, 4000};
    int taken;
    int kept;
    bit took;
    quiesce();
    taken = 0;
    kept = 0;
    align_stats_clear();
    for (int window = 0; window < 6; window++)
      foreach (offsets[i]) begin
        cut_write(window_low(window, 6) + 4, window_low(window, 6) + window_width() - 4, offsets[i], took);
        if (took) taken++;
        else kept++;
      end
    note($sformatf("cut write sweep: %0d writes took effect, %0d left INJECT as it was; requests %s", taken, kept,
                   align_stats()));
    if (taken == 0) fail("cut write sweep: no write requested before the AHB reset took effect");
  endtask

  // Judges a read after a reset ends by the hclk edge that took its address.
  function automatic void judge_after_reset(bit error, bit [31:0] data, bit [31:0] expected, int sampled_edge,
                                            bit [11:0] address, string after);
    if (sampled_edge <= 2 && !error)
      fail($sformatf("read of %h at edge %0d after %s returned OKAY (%h)", address, sampled_edge, after, data));
    else if (sampled_edge >= 4 && error)
      fail($sformatf("read of %h at edge %0d after %s got ERROR", address, sampled_edge, after));
    else if (!error && data !== expected)
      fail($sformatf("read of %h at edge %0d after %s returned %h, expected %h", address, sampled_edge, after, data, expected));
  endfunction

  // Reads from the first hclk cycle after the resets end until an OKAY.
  task automatic access_after_reset(input bit [11:0] address, input bit [31:0] expected);
    bit core_side;
    int tries;
    bit done;
    core_side = core_release_hclk_edges <= hclk_release_edges;
    while (rst_n !== 1'b1 || hresetn !== 1'b1) @(negedge hclk);
    @(posedge hclk);
    tries = 0;
    do begin
      int sampled_edge;
      ahb_queue(1'b0, address, '0);
      ahb_execute();
      sampled_edge = core_side ? ahb_results[0].core_edge : ahb_results[0].fabric_edge;
      if (core_side && !core_address(address)) begin
        if (ahb_results[0].error) fail($sformatf("hclk register %h got ERROR after a core reset", address));
        else if (ahb_results[0].rdata !== expected) fail($sformatf("hclk register %h reads %h after a core reset", address, ahb_results[0].rdata));
      end else judge_after_reset(ahb_results[0].error, ahb_results[0].rdata, expected, sampled_edge, address,
                                 core_side ? "the core reset" : "the AHB reset");
      done = !ahb_results[0].error;
      tries++;
    end while (!done && tries < 10);
  endtask

  // A reset of minimum length released just after an hclk edge, then one read whose address the given edge takes.
  task automatic read_at_edge(input bit core, input int sampled_edge, input bit [11:0] address, input bit [31:0] expected);
    @(posedge hclk);
    #0.3;
    if (core) rst_n = 1'b0;
    else hresetn = 1'b0;
    #8.0;
    @(posedge hclk);
    #0.3;
    if (core) rst_n = 1'b1;
    else hresetn = 1'b1;
    do @(negedge hclk);
    while ((core ? core_release_hclk_edges : hclk_release_edges) < sampled_edge - 1);
    ahb_now = 1'b1;
    ahb_queue(1'b0, address, '0);
    ahb_execute();
    if ((core ? ahb_results[0].core_edge : ahb_results[0].fabric_edge) != sampled_edge)
      fail($sformatf("bench took the address at edge %0d, not %0d", core ? ahb_results[0].core_edge : ahb_results[0].fabric_edge, sampled_edge));
    if (core && !core_address(address)) begin
      if (ahb_results[0].error || ahb_results[0].rdata !== expected)
        fail($sformatf("hclk register %h at edge %0d after a core reset: error %0d data %h", address, sampled_edge,
                       ahb_results[0].error, ahb_results[0].rdata));
    end else judge_after_reset(ahb_results[0].error, ahb_results[0].rdata, expected, sampled_edge, address,
                               core ? "the core reset" : "the AHB reset");
    repeat (8) @(negedge hclk);
  endtask

  // Reads from the first hclk edge that can take an address after the resets end, until an OKAY, each read judged
  // by the edge that took its address. With core_alone the edges count from rst_n rising, else from hresetn rising.
  // first_edge is clear where an access that the reset cut is still running, and the read follows it.
  task automatic read_from_first_edge(input bit core_alone, input bit [11:0] address, input bit [31:0] expected,
                                      input bit [31:0] mask, input string after, input bit first_edge = 1'b1);
    int tries;
    bit done;
    wait (rst_n === 1'b1 && hresetn === 1'b1);
    if (hclk === 1'b1) @(negedge hclk);
    ahb_now = 1'b1;
    tries = 0;
    do begin
      int sampled_edge;
      bit error;
      ahb_queue(1'b0, address, '0);
      ahb_execute();
      error = ahb_results[0].error || ahb_results[0].aborted;
      sampled_edge = core_alone ? ahb_results[0].core_edge : ahb_results[0].fabric_edge;
      if (tries == 0 && first_edge && sampled_edge != 1)
        fail($sformatf("bench took the first address after %s at edge %0d", after, sampled_edge));
      if (core_alone && !core_address(address)) begin
        if (error) fail($sformatf("hclk register %h got ERROR at edge %0d after %s", address, sampled_edge, after));
        else if ((ahb_results[0].rdata & mask) !== (expected & mask))
          fail($sformatf("hclk register %h reads %h at edge %0d after %s, expected %h", address, ahb_results[0].rdata,
                         sampled_edge, after, expected));
      end else judge_after_reset(error, ahb_results[0].rdata & mask, expected & mask, sampled_edge, address, after);
      done = !error;
      tries++;
    end while (!done && tries < 10);
    if (!done) fail($sformatf("reads of %h after %s never ended OKAY", address, after));
  endtask

  // With the core reset alone low, an hclk register answers at the second hclk edge of the reset, and a core
  // register read whose address the third edge takes gets ERROR.
  task automatic accesses_in_core_reset(string what);
    @(negedge rst_n);
    @(posedge hclk);
    @(negedge hclk);
    ahb_now = 1'b1;
    ahb_queue(1'b0, A_IRQ_ENABLE, '0);
    ahb_queue(1'b0, A_COMMIT, '0);
    ahb_execute();
    if (ahb_results[0].error || ahb_results[0].rdata[2:0] !== 3'h7)
      fail($sformatf("IRQ_ENABLE read in %s: error %0d, data %h", what, ahb_results[0].error, ahb_results[0].rdata));
    if (!ahb_results[1].error) fail($sformatf("COMMIT read at the third hclk edge of %s ended OKAY", what));
  endtask

  // A reset of minimum length at a random point of random traffic: kind 0 the core reset, 1 the AHB reset, 2 both.
  // Every port offers a transfer through a core reset, and from its release on every lane and the image port, and
  // in variant 0 the resolve port too. The first AHB access after the reset is taken at its first hclk edge, except
  // in variant 0 of the core reset alone, which makes its accesses while the reset is low.
  task automatic min_reset_case(int kind, int variant);
    bit core;
    bit fabric;
    bit [2:0] enable;
    bit irq_expected;
    string what;
    core = kind != 1;
    fabric = kind != 0;
    if (core && fabric) what = "both resets";
    else if (core) what = "the core reset";
    else what = "the AHB reset";
    note($sformatf("%s at the minimum length, variant %0d", what, variant));

    // traffic, with STATUS and irq set by a protocol error
    random_profile(below(3));
    mismatch_percent = 4;
    resume_traffic();
    write_ok(A_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
    write_ok(A_INJECT, TORN_READ_VALUE, "INJECT");
    send_raw_at(1'b1, window_base() + WINDOW + 8 + below(32), random128(), cycle + 1);
    tick(pick(200, 900));
    if (irq !== 1'b1) fail($sformatf("irq low before %s, with protocol_error set and enabled", what));

    offer_in_reset = core;
    if (core) begin
      start_edges = 0;
      records_before_image = 1'b1;
      lane_percent = 100;
    end
    fork
      // the reset, at a random point of an hclk cycle
      begin
        #(real'(pick(1, 1999)) / 1000.0);
        if (core) rst_n = 1'b0;
        if (fabric) hresetn = 1'b0;
        #(reset_min_ns());
        if (core) rst_n = 1'b1;
        if (fabric) hresetn = 1'b1;
      end

      // the AHB side
      begin
        if (core && !fabric && variant == 0) begin
          accesses_in_core_reset(what);
          access_after_reset(12'(counter_address(C_ROLLBACKS)), 32'd0);
        end else begin
          @(negedge (core ? rst_n : hresetn));
          if (core && !fabric) read_from_first_edge(1'b1, 12'(counter_address(C_ROLLBACKS)), 32'd0, '1, what);
          else if ((kind == 1) == (variant == 0)) read_from_first_edge(1'b0, A_IRQ_ENABLE, 32'd0, 32'h7, what);
          else read_from_first_edge(1'b0, A_INJECT, core ? 32'd0 : TORN_READ_VALUE, INJECT_FIELDS, what);
        end
      end

      // the core side, in the second cycle after the synchronizer releases the core
      begin
        if (core) begin
          int first;
          int waited;
          @(negedge rst_n);
          wait (rst_n === 1'b1);
          waited = 0;
          while (release_edges != FIRST_TRANSFER_EDGE - 2 && waited < 10) begin
            tick();
            waited++;
          end
          if (variant == 0) send_raw_at(1'b1, cur_step, random128(), cycle + 1);
          first = cycle + 1;
          tick();
          if (cycle != first || release_edges != FIRST_TRANSFER_EDGE - 1) fail($sformatf("bench missed the first cycle after %s", what));
          if (capture_valid !== '1 || image_in_valid !== 1'b1 || resolve_valid !== (variant == 0))
            fail($sformatf("bench offered capture %b, image %b, resolve %b in the first cycle after %s", capture_valid,
                           image_in_valid, resolve_valid, what));
          if (slots.size() != 1 || image_state != IMAGE_BEATS || expected_count[C_PROTOCOL] != (variant == 0 ? 1 : 0))
            fail($sformatf("the first cycle after %s took %0d beats and %0d resolve transfers", what, slots.size(),
                           expected_count[C_PROTOCOL]));
          for (int l = 0; l < LANES; l++)
            if (expected_count[l] != 1) fail($sformatf("lane %0d took %0d records in the first cycle after %s", l, expected_count[l], what));
        end
      end
    join
    offer_in_reset = 1'b0;
    start_edges = 2;
    records_before_image = 1'b0;

    // what the reset cleared and what it kept
    tick(20);
    check_all_counters();
    read_expect(A_INJECT, core ? 32'd0 : TORN_READ_VALUE, INJECT_FIELDS, {"INJECT after ", what});
    check_status();
    enable = fabric ? 3'h0 : 3'h7;
    read_expect(A_IRQ_ENABLE, 32'(enable), 32'h7, {"IRQ_ENABLE after ", what});
    repeat (6) @(negedge hclk);
    irq_expected = |(status_expected & enable);
    read_expect(A_IRQ_STATUS, {irq_expected, 28'd0, status_expected}, 32'h8000_0007, {"IRQ_STATUS after ", what});
    if (irq !== irq_expected) fail($sformatf("irq %b after %s, STATUS %b and IRQ_ENABLE %b", irq, what, status_expected, enable));
  endtask

  // RESETS ACROSS A CORE-REGISTER ACCESS
  int hclk_count = 0;

  always @(posedge hclk) hclk_count++;

  function automatic int now_ps();
    realtime now;
    now = $realtime;
    return $rtoi(now * 1000.0 + 0.5);
  endfunction

  // Waits for a falling hclk edge from which the next rising clk edge is lag_low_ps to lag_low_ps plus a sixth of the
  // clk period away.
  task automatic align_to_clk(int lag_low_ps);
    int lag;
    align_phase(lag_low_ps, lag_low_ps + window_width() - 1, 0, "align", lag);
  endtask

  // An access to INJECT, presented at a falling hclk edge placed by align_to_clk, with the resets falling offset_ps
  // later for their minimum length. Returns the clk and hclk cycles, counted from the address, in which they fell,
  // and whether the master was free when they rose.
  task automatic cut_access(input bit write, input bit core, input bit fabric, input int offset_ps, input int lag_low_ps,
                            output int clk_index, output int hclk_index, output bit master_free);
    int start_cycle;
    int start_hclk;
    bit free;
    write_ok(A_INJECT, TORN_READ_VALUE, "INJECT");
    align_to_clk(lag_low_ps);
    start_cycle = cycle;
    start_hclk = hclk_count;
    free = 1'b0;
    ahb_now = 1'b1;
    fork
      begin
        ahb_queue(write, A_INJECT, write ? CUT_WRITE_VALUE : 32'd0);
        ahb_execute();
        free = 1'b1;
      end
      begin
        #(real'(offset_ps) / 1000.0);
        clk_index = cycle - start_cycle;
        hclk_index = hclk_count - start_hclk;
        if (core) rst_n = 1'b0;
        if (fabric) hresetn = 1'b0;
        #(reset_min_ns());
        master_free = free;
        if (core) rst_n = 1'b1;
        if (fabric) hresetn = 1'b1;
      end
    join
  endtask

  // A reset swept across a read or write of INJECT in steps of a quarter clk cycle, from the falling hclk edge that
  // presents the address to three hclk cycles past the end of an uncut access, which covers the return of the
  // handshake. A read must end with ERROR or with the whole value. After a core reset INJECT must read 0. After an
  // AHB reset alone it must hold the old value if the reset fell before the address edge (the master is idle at that
  // edge), the old or the written value if it fell after the data edge, and one of those or the hwdata of the reset
  // if it fell between the two (C3). The next access, to another core register, is taken at the first hclk edge.
  // Each access starts in one sixth of the clk period, given by window.
  task automatic handshake_sweep(input bit write, input bit core, input bit fabric, input int window);
    string what;
    int start_ps;
    int span_ps;
    int step_ps;
    int points;
    int clk_hits[64];
    int hclk_hits[32];
    int clk_last;
    int hclk_last;
    int errors;
    int okays;
    int outcomes[4];                      // old, written, hwdata of the reset, cleared
    int lag_low_ps;
    bit [31:0] data;
    bit error;
    lag_low_ps = window_low(window, 6);
    if (core && fabric) what = "both resets";
    else if (core) what = "rst_n";
    else what = "hresetn";
    if (write) what = {"INJECT write cut by ", what};
    else what = {"INJECT read cut by ", what};
    quiesce();
    ahb_reset_hwdata = RESET_HWDATA;
    foreach (clk_hits[i]) clk_hits[i] = 0;
    foreach (hclk_hits[i]) hclk_hits[i] = 0;
    foreach (outcomes[i]) outcomes[i] = 0;
    clk_last = 0;
    hclk_last = 0;
    errors = 0;
    okays = 0;
    points = 0;
    align_stats_clear();

    // the length of an access that no reset cuts
    write_ok(A_INJECT, TORN_READ_VALUE, "INJECT");
    align_to_clk(lag_low_ps);
    start_ps = now_ps();
    ahb_now = 1'b1;
    ahb_queue(write, A_INJECT, write ? CUT_WRITE_VALUE : 32'd0);
    ahb_execute();
    span_ps = ahb_results[0].end_ps - start_ps + $rtoi(3000.0 * hclk_period_ns + 0.5);
    step_ps = $rtoi(250.0 * period_ns + 0.5);

    for (int offset = 0; offset <= span_ps; offset += step_ps) begin
      int clk_index;
      int hclk_index;
      bit master_free;
      cut_access(write, core, fabric, offset, lag_low_ps, clk_index, hclk_index, master_free);
      points++;
      if (clk_index < 64) clk_hits[clk_index]++;
      if (hclk_index < 32) hclk_hits[hclk_index]++;
      if (clk_index > clk_last) clk_last = clk_index;
      if (hclk_index > hclk_last) hclk_last = hclk_index;
      if (ahb_results[0].done && !ahb_results[0].error) begin
        okays++;
        if (!write && ahb_results[0].rdata !== TORN_READ_VALUE)
          fail($sformatf("%s at %0d ps ended OKAY with %h, not %h", what, offset, ahb_results[0].rdata, TORN_READ_VALUE));
      end else errors++;

      // the next access, then INJECT
      read_from_first_edge(core && !fabric, 12'(counter_address(C_ROLLBACKS)), core ? 32'd0 : expected_count[C_ROLLBACKS],
                           '1, $sformatf("%s at %0d ps", what, offset), master_free);
      ahb_read(A_INJECT, data, error);
      data = data & INJECT_FIELDS;
      if (error) fail($sformatf("INJECT read after %s at %0d ps got ERROR", what, offset));
      else if (core) begin
        if (data !== 32'd0) fail($sformatf("INJECT reads %h after %s at %0d ps, not 0", data, what, offset));
        outcomes[3]++;
      end else if (!write || hclk_index == 0) begin
        if (data !== TORN_READ_VALUE)
          fail($sformatf("INJECT reads %h after %s at %0d ps (hclk cycle %0d), not %h", data, what, offset, hclk_index,
                         TORN_READ_VALUE));
        outcomes[0]++;
      end else if (data === TORN_READ_VALUE) outcomes[0]++;
      else if (data === CUT_WRITE_VALUE) outcomes[1]++;
      else if (data === RESET_HWDATA && hclk_index == 1) outcomes[2]++;
      else fail($sformatf("INJECT reads %h after %s at %0d ps (hclk cycle %0d), not %h or %h%s", data, what, offset,
                          hclk_index, TORN_READ_VALUE, CUT_WRITE_VALUE,
                          hclk_index == 1 ? $sformatf(" or the hwdata of the reset %h", RESET_HWDATA) : ""));
    end

    // every cycle of each clock from the address on
    for (int i = 0; i <= clk_last && i < 64; i++)
      if (clk_hits[i] == 0) fail($sformatf("%s: no reset fell in clk cycle %0d of the access", what, i));
    for (int i = 0; i <= hclk_last && i < 32; i++)
      if (hclk_hits[i] == 0) fail($sformatf("%s: no reset fell in hclk cycle %0d of the access", what, i));
    note($sformatf("%s: %0d points %0d ps apart over %0d clk and %0d hclk cycles, %0d ERROR or cut, %0d OKAY; INJECT old %0d, written %0d, hwdata of the reset %0d, cleared %0d",
                   what, points, step_ps, clk_last + 1, hclk_last + 1, errors, okays, outcomes[0], outcomes[1],
                   outcomes[2], outcomes[3]));
    note($sformatf("%s: addresses %s", what, align_stats()));
    ahb_reset_hwdata = '0;
  endtask

  // C3: an AHB reset between the edge that takes the address of an INJECT write and the edge that takes its data,
  // in 100 ps steps at four phases of clk, a quarter of its period apart. INJECT must then hold the old value, the written one or the hwdata that the
  // bus carries in the reset.
  task automatic c3_sweep();
    int outcomes[3];
    int half_ps;
    bit [31:0] data;
    bit error;
    half_ps = $rtoi(500.0 * hclk_period_ns + 0.5);
    quiesce();
    ahb_reset_hwdata = RESET_HWDATA;
    foreach (outcomes[i]) outcomes[i] = 0;
    align_stats_clear();
    for (int phase = 0; phase < 4; phase++)
      for (int offset = half_ps + 50; offset < 3 * half_ps; offset += 100) begin
        int clk_index;
        int hclk_index;
        bit master_free;
        cut_access(1'b1, 1'b0, 1'b1, offset, window_low(phase, 4), clk_index, hclk_index, master_free);
        if (hclk_index != 1) fail($sformatf("C3: bench placed the AHB reset in hclk cycle %0d of the write", hclk_index));
        read_from_first_edge(1'b0, 12'(counter_address(C_ROLLBACKS)), expected_count[C_ROLLBACKS], '1,
                             $sformatf("C3, an AHB reset %0d ps into a write", offset));
        ahb_read(A_INJECT, data, error);
        data = data & INJECT_FIELDS;
        if (error) fail($sformatf("C3: INJECT read after an AHB reset %0d ps into a write got ERROR", offset));
        else if (data === TORN_READ_VALUE) outcomes[0]++;
        else if (data === CUT_WRITE_VALUE) outcomes[1]++;
        else if (data === RESET_HWDATA) outcomes[2]++;
        else fail($sformatf("C3: INJECT reads %h after an AHB reset %0d ps into a write (clk lag %0d ps), not %h, %h or %h",
                            data, offset, window_low(phase, 4), TORN_READ_VALUE, CUT_WRITE_VALUE, RESET_HWDATA));
      end
    note($sformatf("C3: INJECT old %0d, written %0d, hwdata of the reset %0d; addresses %s", outcomes[0], outcomes[1],
                   outcomes[2], align_stats()));
    ahb_reset_hwdata = '0;
  endtask

  task automatic test_reset();
    bit [31:0] data;
    bit error;

    // both resets at their minimum length from the power-up state
    power_up_reset();
    reset_values("after the power-up reset");
    random_profile(0);
    mismatch_percent = 3;
    cluster_enable = 1'b1;
    tick(600);
    check_all_counters();
    check_status();

    // each reset alone and both, at their minimum length in random traffic
    for (int i = 0; i < 6; i++) min_reset_case(i % 3, i / 3);
    armed_across_reset();

    // accesses while the core is held in reset
    rst_n = 1'b0;
    repeat (4) @(negedge hclk);
    ahb_read(A_COMMIT, data, error);
    if (!error) fail("core register read during a core reset returned OKAY");
    read_expect(A_ID, ID_VALUE, 32'hffff_ffff, "ID during a core reset");
    rst_n = 1'b1;
    access_after_reset(12'(counter_address(C_ROLLBACKS)), 32'd0);
    tick(600);

    // the response by edge after each reset, core and hclk registers
    quiesce();
    write_ok(A_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
    for (int sampled_edge = 1; sampled_edge <= 5; sampled_edge++) begin
      read_at_edge(1'b0, sampled_edge, A_IRQ_ENABLE, 32'd0);
      write_ok(A_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
      read_at_edge(1'b0, sampled_edge, 12'(counter_address(0)), expected_count[0]);
      write_ok(A_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
    end
    for (int sampled_edge = 1; sampled_edge <= 5; sampled_edge++) begin
      read_at_edge(1'b1, sampled_edge, 12'(counter_address(0)), 32'd0);
      read_at_edge(1'b1, sampled_edge, A_ID, ID_VALUE);
    end

    // a reset in each cycle of a core-register read and write, each reset alone and both
    steady_profile();
    torn_read_sweep();
    handshake_sweep(1'b0, 1'b1, 1'b0, 5);
    handshake_sweep(1'b0, 1'b0, 1'b1, 0);
    handshake_sweep(1'b0, 1'b1, 1'b1, 2);
    handshake_sweep(1'b1, 1'b1, 1'b0, 1);
    handshake_sweep(1'b1, 1'b0, 1'b1, 3);
    handshake_sweep(1'b1, 1'b1, 1'b1, 4);

    // an AHB reset just after a core write was requested, and C3
    cut_write_sweep();
    c3_sweep();

    random_profile(0);
    resume_traffic();
    tick(2000);
    final_checks();
  endtask

  // REGISTERS
  // A write of 1 to one STATUS bit, some hclk cycles after a falling hclk edge at a fixed phase to clk, and a transfer
  // that leads to that bit's event offset cycles after the same edge: a protocol error for bit 0, and for bits 1 and 2
  // the mismatching value of a rollback whose walk reads a record with a double or a single error first. The walk
  // corrects that record eight cycles after the value, so the write comes later for those bits. Returns the bit as
  // read after both.
  task automatic status_point(int status_bit, int phase, int offset, output bit set_after);
    int start;
    int a;
    int planned;
    bit [31:0] data;
    bit error;
    if (status_bit != 0) begin
      catch_up();
      checkpoint_now(a);
      set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
      enter_plain_step(planned);
      inject(0, 5, 40, status_bit == 1);
      lanes_on = '0;
    end
    align_to_clk(window_low(phase, 2));
    start = cycle;
    if (status_bit == 0) send_raw_at(1'b1, commit_abs - 1, random128(), start + 1 + offset);
    else send_value_at(planned, start + 1 + offset);
    repeat (status_bit == 0 ? 2 : 6) @(negedge hclk);
    ahb_now = 1'b1;
    ahb_queue(1'b1, A_STATUS, 32'd1 << status_bit);
    ahb_execute();
    if (ahb_results[0].error) fail("STATUS write got ERROR");
    wait_cycle(start + offset + 2);
    wait_rollback_done();
    tick(16);
    ahb_read(A_STATUS, data, error);
    if (error) fail("STATUS read got ERROR");
    set_after = data[status_bit];
    status_expected[status_bit] = set_after;
  endtask

  // Offset of the first event that a write of status_point leaves set, with the write's edge lag_ps before a rising clk
  // edge. The write is served in the cycle that begins at the second rising clk edge at or after its request edge and
  // clears the bit at the end of it, and an event sets bit 0 from its sixth cycle (an ignored value) and bits 1 and 2
  // from the eleventh after the mismatching value (an error in the walk's first record). The bench's cycle count
  // steps at the falling clk edge, so it is one higher where a falling edge comes before the first rising one.
  function automatic int status_crossing(int status_bit, int lag_ps);
    int request_ps;
    int serving;
    int latency;
    request_ps = (status_bit == 0 ? 2 : 6) * hclk_ps + request_delta_ps();
    serving = (request_ps - lag_ps + clk_ps - 1) / clk_ps + 1;
    latency = status_bit == 0 ? 6 : 11;
    return serving + (lag_ps > clk_ps - clk_high_ps ? 1 : 0) - latency + 1;
  endfunction

  // The event of one STATUS bit swept in one-cycle steps across a write of 1 to that bit, from before its address
  // phase. After the write the bit reads 0 only where the event came before the write took effect, so over the sweep
  // it must read 0 up to one offset and 1 from the next on. An event that reaches STATUS in the cycle in which the
  // write takes effect must leave the bit set, which the bench's own build checks inside the design. The sweep runs
  // from offset 0 to STATUS_SWEEP_MARGIN past the latest crossing that the clocks give, and over no fewer than 24
  // offsets. The first set offset must lie where the clocks put it, or one later for a missed synchronizer stage.
  localparam int STATUS_SWEEP_MARGIN = 3;
  localparam int STATUS_SWEEP_OFFSETS = 24;

  task automatic status_clear_sweep(int status_bit, int phases);
    steady_profile();
    quiesce();
    lanes_on = '0;
    resume_traffic();
    for (int phase = 0; phase < phases; phase++) begin
      int first_set;
      int cleared;
      int crossing_low;
      int crossing_high;
      int offsets;
      crossing_low = 1000000;
      crossing_high = -1000000;
      for (int lag = window_low(phase, 2); lag < window_low(phase, 2) + window_width(); lag++) begin
        int crossing;
        crossing = status_crossing(status_bit, lag);
        if (crossing < crossing_low) crossing_low = crossing;
        if (crossing > crossing_high) crossing_high = crossing;
      end
      offsets = crossing_high + STATUS_SWEEP_MARGIN + 1;
      if (offsets < STATUS_SWEEP_OFFSETS) offsets = STATUS_SWEEP_OFFSETS;
      if (crossing_low < STATUS_SWEEP_MARGIN)
        fail($sformatf("status sweep of bit %0d at phase %0d: the clocks put the crossing at offset %0d, before the sweep's margin",
                       status_bit, phase, crossing_low));
      first_set = -1;
      cleared = 0;
      align_stats_clear();
      for (int offset = 0; offset < offsets; offset++) begin
        bit set_after;
        status_point(status_bit, phase, offset, set_after);
        if (set_after && first_set < 0) first_set = offset;
        if (!set_after) cleared++;
        if (!set_after && first_set >= 0)
          fail($sformatf("STATUS bit %0d cleared by a write with its event %0d cycles after the edge, but set with one %0d cycles after",
                         status_bit, offset, first_set));
      end
      if (cleared == 0 || first_set < 0)
        fail($sformatf("status sweep of bit %0d at phase %0d: the write cleared the bit at %0d of %0d offsets", status_bit,
                       phase, cleared, offsets));
      else if (first_set < crossing_low || first_set > crossing_high + 1)
        fail($sformatf("status sweep of bit %0d at phase %0d: set from offset %0d on, where the clocks give %0d to %0d",
                       status_bit, phase, first_set, crossing_low, crossing_high + 1));
      note($sformatf("status sweep of bit %0d at phase %0d: cleared with the event at offsets 0 to %0d, set from %0d on, of offsets 0 to %0d (clocks give %0d to %0d); edges %s",
                     status_bit, phase, first_set - 1, first_set, offsets - 1, crossing_low, crossing_high + 1,
                     align_stats()));
    end
`ifdef RBU_TB_INTERNAL_CHECKS
    if (status_collisions[status_bit] == 0)
      fail($sformatf("status sweep: no event of bit %0d reached STATUS in the cycle of a clear", status_bit));
    else note($sformatf("status sweep: the clear of bit %0d met its event in the same cycle %0d times",
                        status_bit, status_collisions[status_bit]));
`endif
    check_counter(C_PROTOCOL);
    check_counter(C_ECC_UNCORRECTABLE);
    check_counter(C_ECC_CORRECTED);
    lanes_on = '1;
  endtask

  // A STATUS read placed in one-cycle steps across the squash, and then across the resume, of a rollback with no
  // record to restore, so that resume comes 24 cycles after the squash. Each sweep must see bit 3 both set and clear,
  // or the read's window never met the edge.
  task automatic status_rollback_sweep();
    int a;
    int planned;
    int set_reads;
    int clear_reads;
    steady_profile();
    quiesce();
    lanes_on = '0;
    resume_traffic();
    for (int side = 0; side < 2; side++) begin
      set_reads = 0;
      clear_reads = 0;
      for (int offset = 0; offset < 10; offset++) begin
        catch_up();
        checkpoint_now(a);
        set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
        enter_plain_step(planned);
        tick(4);
        if (side == 0) send_value_at(planned, cycle + 1 + offset);
        else begin
          send_value_at(planned, cycle + 1);
          tick(18 + offset);
        end
        check_status();
        if (status_read[3]) set_reads++;
        else clear_reads++;
        wait_rollback_done();
        expect_target(a, "STATUS read across a rollback");
        release_all_values();
      end
      if (set_reads == 0 || clear_reads == 0)
        fail($sformatf("STATUS reads across the %s: bit 3 set in %0d and clear in %0d of 10", side == 0 ? "squash" : "resume",
                       set_reads, clear_reads));
      else note($sformatf("STATUS reads across the %s: bit 3 set in %0d and clear in %0d of 10",
                          side == 0 ? "squash" : "resume", set_reads, clear_reads));
    end
    lanes_on = '1;
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit error;
    bit [31:0] ecc_status;
    bit [11:0] unmapped[10] = '{12'h00c, 12'h010, 12'h0fc, 12'h10c, 12'h130, 12'h13c, A_CAPTURED + 12'(4 * LANES),
                                12'h1fc, 12'h200, 12'hffc};
    bring_up();
    read_expect(A_ID, ID_VALUE, 32'hffff_ffff, "ID");
    read_expect(A_IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE reset value");
    read_expect(A_IRQ_STATUS, 32'h0, 32'h8000_0007, "IRQ_STATUS reset value");
    check_status();
    check_commit_register();
    check_all_counters();

    // read-write and read-only registers
    write_ok(A_ID, 32'h0, "ID");
    read_expect(A_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
    write_ok(A_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
    read_expect(A_IRQ_ENABLE, 32'h7, 32'h7, "IRQ_ENABLE");
    write_ok(A_IRQ_ENABLE, 32'hffff_fffa, "IRQ_ENABLE");
    read_expect(A_IRQ_ENABLE, 32'h2, 32'h7, "IRQ_ENABLE");
    write_ok(A_IRQ_ENABLE, 32'h5, "IRQ_ENABLE");
    read_expect(A_IRQ_ENABLE, 32'h5, 32'h7, "IRQ_ENABLE");
    for (int i = 0; i < COUNTERS; i++) write_ok(12'(counter_address(i)), 32'hffff_ffff, "counter");
    write_ok(A_COMMIT, 32'hffff_ffff, "COMMIT");
    write_ok(A_STATUS, 32'h8, "STATUS rollback bit");
    check_all_counters();
    check_commit_register();
    check_status();

    // unmapped addresses read zero and ignore writes
    foreach (unmapped[i]) begin
      write_ok(unmapped[i], 32'hdead_beef, "unmapped");
      read_expect(unmapped[i], 32'h0, 32'hffff_ffff, $sformatf("unmapped %h", unmapped[i]));
    end

    // hsize is not decoded, and idle, busy or unselected transfers do nothing
    ahb_ops.push_back('{select: 1'b1, trans: 2'b10, write: 1'b0, address: A_ID, size: 3'b000, wdata: '0});
    ahb_ops.push_back('{select: 1'b1, trans: 2'b00, write: 1'b1, address: A_IRQ_ENABLE, size: 3'b010, wdata: 32'h2});
    ahb_ops.push_back('{select: 1'b1, trans: 2'b01, write: 1'b1, address: A_IRQ_ENABLE, size: 3'b010, wdata: 32'h2});
    ahb_ops.push_back('{select: 1'b0, trans: 2'b10, write: 1'b1, address: A_IRQ_ENABLE, size: 3'b010, wdata: 32'h2});
    ahb_ops.push_back('{select: 1'b1, trans: 2'b10, write: 1'b0, address: A_IRQ_ENABLE, size: 3'b001, wdata: '0});
    ahb_execute();
    if (ahb_results[0].rdata !== ID_VALUE) fail($sformatf("byte-size read of ID gave %h", ahb_results[0].rdata));
    if (ahb_results[4].rdata[2:0] !== 3'h5) fail($sformatf("idle, busy or unselected write changed IRQ_ENABLE to %h", ahb_results[4].rdata));

    // pipelined transfers across both domains
    ahb_queue(1'b0, A_ID, '0);
    ahb_queue(1'b0, 12'(counter_address(C_ROLLBACKS)), '0);
    ahb_queue(1'b1, A_IRQ_ENABLE, 32'h3);
    ahb_queue(1'b0, A_IRQ_ENABLE, '0);
    ahb_queue(1'b0, A_COMMIT, '0);
    ahb_queue(1'b0, A_ID, '0);
    ahb_execute();
    if (ahb_results[0].rdata !== ID_VALUE || ahb_results[5].rdata !== ID_VALUE) fail("pipelined ID read wrong");
    if (ahb_results[1].rdata !== 32'd0) fail("pipelined ROLLBACKS read wrong");
    if (ahb_results[3].rdata[2:0] !== 3'h3) fail("write then read of IRQ_ENABLE in one pipeline wrong");
    foreach (ahb_results[i]) if (ahb_results[i].error) fail($sformatf("pipelined transfer %0d got ERROR", i));

    // traffic with counter reads on the way
    random_profile(1);
    cluster_enable = 1'b1;
    for (int round = 0; round < 6; round++) begin
      tick(500);
      for (int i = 0; i < COUNTERS; i++) check_counter(i);
    end

    // INJECT fields read back while armed
    quiesce();
    write_ok(A_INJECT, 32'h8000_2a15 | (32'(LANES - 1) << 20), "INJECT");
    read_expect(A_INJECT, 32'h8000_2a15 | (32'(LANES - 1) << 20), 32'h80f1_7f7f, "INJECT");
    inject_active = 1'b1;
    inject_lane = LANES - 1;
    inject_a = 7'h15;
    inject_b = 7'h2a;
    inject_double = 1'b0;
    lanes_on = '0;
    lanes_on[LANES-1] = 1'b1;
    resume_traffic();
    while (inject_active) tick();
    lanes_on = '1;
    read_expect(A_INJECT, 32'h0000_2a15 | (32'(LANES - 1) << 20), 32'h80f1_7f7f, "INJECT after use");

    // STATUS sticky bits, write one to clear, and irq
    quiesce();
    write_ok(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    send_raw_at(1'b1, oldest_unreceived - 1, random128(), cycle + 1);
    tick(20);

    // A rollback in the traffic above can walk the injected record, which sets
    // ecc_corrected, so the two ECC bits are taken from the model.
    ecc_status = {29'd0, status_expected[2:1], 1'b0};
    read_expect(A_STATUS, ecc_status | 32'h1, 32'h7, "STATUS protocol_error");
    read_expect(A_IRQ_STATUS, ecc_status | 32'h1, 32'h8000_0007, "IRQ_STATUS with irq disabled");
    if (irq !== 1'b0) fail("irq high with every enable clear");
    write_ok(A_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
    repeat (4) @(negedge hclk);
    if (irq !== 1'b1) fail("irq low with protocol_error enabled");
    read_expect(A_IRQ_STATUS, ecc_status | 32'h8000_0001, 32'h8000_0007, "IRQ_STATUS with irq");
    write_ok(A_STATUS, 32'h0, "STATUS write zero");
    read_expect(A_STATUS, ecc_status | 32'h1, 32'h7, "STATUS after writing zero");
    write_ok(A_STATUS, 32'h1, "STATUS clear");
    status_expected[0] = 1'b0;
    read_expect(A_STATUS, ecc_status, 32'h7, "STATUS after clear");
    repeat (20) @(negedge hclk);
    if (irq !== 1'b0) fail("irq high after protocol_error was cleared");
    read_expect(A_IRQ_STATUS, ecc_status, 32'h8000_0007, "IRQ_STATUS after clear");

    // rollback bit at the edges of a rollback
    status_rollback_sweep();

    // each status event in the cycle of a write of 1 to its bit
    status_clear_sweep(0, 2);
    status_clear_sweep(1, 1);
    status_clear_sweep(2, 1);

    // each status event against reads of its set cycle and the cycle before, and IRQ_STATUS and irq by hclk edge
    status_windows();
    final_checks();
  endtask

  // PROTOCOL ERRORS
  task automatic protocol_step(string what);
    tick(12);
    check_counter(C_PROTOCOL);
    note($sformatf("checked %s", what));
  endtask

  task automatic test_protocol();
    int step;
    int a;
    int far_step;
    bring_up();
    steady_profile();
    write_ok(A_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
    tick(10);

    // prediction and value with no slot live, past the window of the reset commit step and inside it
    send_raw_at(1'b1, cur_step + 1, random128(), cycle + 1);
    send_raw_at(1'b0, cur_step + 2, random128(), cycle + 2);
    protocol_step("transfers with no slot live");
    send_raw_at(1'b0, (cur_step & ~255) + 256 + 5, random128(), cycle + 1);
    send_raw_at(1'b1, (cur_step & ~255) + 256 + 5, random128(), cycle + 2);
    send_raw_at(1'b1, (cur_step & ~255) + 256 + 63, random128(), cycle + 3);
    protocol_step("transfers with no slot live inside the window of step 0");
    repeat (8) @(negedge hclk);
    if (irq !== 1'b1) fail("irq low after a protocol error");

    // a mismatch with no complete checkpoint: the first image stops after beat 0
    beat_gap_percent = 100;
    cluster_enable = 1'b1;
    while (!image_seen) tick();
    tick(4);
    cluster_enable = 1'b0;
    drop_from_queue(cur_step);
    send_raw_at(1'b0, cur_step, 128'h1, cycle + 1);
    send_raw_at(1'b1, cur_step, 128'h2, cycle + 3);
    tick(12);
    protocol_step("mismatch with no complete checkpoint");
    beat_gap_percent = 0;
    resume_traffic();
    while (!first_image_complete) tick();
    tick(30);

    // second prediction, prediction for a received step, window edges
    checkpoint_now(a);
    set_plan(a + 1, PLAN_INPUT | PLAN_HOLD);
    enter_plain_step(step);
    send_raw_at(1'b0, step, random128(), cycle + 2);
    protocol_step("second prediction");
    release_value(step);
    while (!step_received[ring(step)]) tick();
    send_raw_at(1'b0, step, random128(), cycle + 2);
    protocol_step("prediction for a received step");
    send_raw_at(1'b1, step, step_value[ring(step)], cycle + 2);
    protocol_step("second value");
    quiesce();
    far_step = commit_abs + WINDOW;
    send_raw_at(1'b0, far_step, random128(), cycle + 1);
    protocol_step("prediction past the window");
    send_raw_at(1'b1, far_step, random128(), cycle + 1);
    protocol_step("value past the window");
    send_raw_at(1'b1, commit_abs - 1, random128(), cycle + 1);
    protocol_step("value before the commit step");

    // prediction inside a rollback is ignored
    resume_traffic();
    checkpoint_now(a);
    set_plan(a + 1, PLAN_NO_INPUT | PLAN_HOLD);
    enter_plain_step(step);
    set_plan(step + 1, PLAN_WRONG | PLAN_HOLD);
    tick(10);
    begin
      int wrong;
      enter_plain_step(wrong);
      tick(10);
      hold_restore = 1'b1;
      send_value_at(wrong, cycle + 1);
      wait_squash();
      tick(3);
      send_raw_at(1'b0, step, step_value[ring(step)], cycle + 1);
      protocol_step("prediction in a rollback");
      hold_restore = 1'b0;
      wait_rollback_done();
      release_value(step);
      tick(30);
    end

    // a record past 256 on one lane
    quiesce();
    resume_traffic();
    checkpoint_now(a);
    record_limit = 257;
    record_threshold = 1000;
    lanes_on = '0;
    lanes_on[0] = 1'b1;
    while (head[0] - newest_mark[0] < 257) tick();
    protocol_step("record past the mark");
    record_limit = 255;
    record_threshold = 200;
    lanes_on = '1;

    // an image 129 steps after the one before, then a rollback to it
    quiesce();
    resume_traffic();
    lane_percent = 0;
    spacing_limit = 1000;
    auto_steps = 1'b1;
    step_min = 1;
    step_max = 2;
    latency_min = 1;
    latency_max = 3;
    prediction_percent = 10;
    checkpoint_now(a);
    while (cur_step < a + SPACING) tick();
    auto_steps = 1'b0;
    checkpoint_now(a);
    protocol_step("image spacing");
    lane_percent = 100;
    spacing_limit = SPACING;
    set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(step);
    tick(40);
    send_value_at(step, cycle + 1);
    wait_squash();
    expect_target(a, "rollback to the far image");
    wait_rollback_done();
    final_checks();
  endtask

  // PROTOCOL MODEL COUNTEREXAMPLES
  // Cases 1, 3 to 8, 12, 13, 15 and 17 to 21 run here with their cycles checked. Case 2 runs in logfull
  // and protocol, 9 at the end of this run, 10 and 14 in images, and 11 and 16 in every rollback.
  int case_c0 = 0;
  bit [SLOTS-1:0] older_slots = '0;       // slot indices of a first target that an older mismatch retargeted
  bit [SLOTS-1:0] younger_slots = '0;     // and of a first target that a younger mismatch left alone

  task automatic advance_to_tag(int tag);
    while (cur_step % 256 != tag) begin
      int step;
      enter_plain_step(step);
    end
  endtask

  // TRACE CHECKS
  function automatic trace_t traced(int at);
    if (at > cycle || at <= cycle - TRACE || at < 0) begin
      fail($sformatf("bench trace has no cycle %0d", at));
      return '0;
    end
    return trace[at % TRACE];
  endfunction

  function automatic string when(int at);
    return $sformatf("c%0d", at - case_c0);
  endfunction

  // resolve_squash is high in the given cycles only, with the given steps.
  function automatic void expect_squashes(string what, int from, int to, int at_a, int step_a, int at_b = -1, int step_b = 0);
    for (int c = from; c <= to; c++) begin
      trace_t t;
      bit wanted;
      bit [7:0] step;
      t = traced(c);
      wanted = c == at_a || c == at_b;
      step = c == at_a ? step_a[7:0] : step_b[7:0];
      if (t.squash != wanted) fail($sformatf("%s: resolve_squash %0d in %s", what, t.squash, when(c)));
      else if (wanted && t.squash_step != step)
        fail($sformatf("%s: resolve_squash_step %h in %s, expected %h", what, t.squash_step, when(c), step));
    end
  endfunction

  function automatic void expect_resumes(string what, int from, int to, int at_a, int at_b = -1);
    for (int c = from; c <= to; c++) begin
      trace_t t;
      bit wanted;
      t = traced(c);
      wanted = c == at_a || c == at_b;
      if (t.resume != wanted) fail($sformatf("%s: resolve_resume %0d in %s", what, t.resume, when(c)));
    end
  endfunction

  function automatic void expect_commit(string what, int from, int to, int step);
    for (int c = from; c <= to; c++) begin
      trace_t t;
      t = traced(c);
      if (t.commit != step[7:0])
        fail($sformatf("%s: resolve_commit_step %h in %s, expected %h", what, t.commit, when(c), step[7:0]));
    end
  endfunction

  // capture_ready and image_in_ready low throughout
  function automatic void expect_closed(string what, int from, int to);
    for (int c = from; c <= to; c++) begin
      trace_t t;
      t = traced(c);
      if (t.capture_ready != '0 || t.image_in_ready)
        fail($sformatf("%s: capture_ready %b, image_in_ready %0d in %s", what, t.capture_ready, t.image_in_ready, when(c)));
    end
  endfunction

  function automatic int first_beat(int from, int to, int step);
    for (int c = from; c <= to; c++) begin
      trace_t t;
      t = traced(c);
      if (t.out_valid && t.out_step == step[7:0]) return c;
    end
    return -1;
  endfunction

  // cycle in which the n-th beat of the step's image is accepted, counting from the given cycle
  function automatic int beat_taken(int from, int to, int step, int n);
    int seen;
    seen = 0;
    for (int c = from; c <= to; c++) begin
      trace_t t;
      t = traced(c);
      if (t.out_taken && t.out_step == step[7:0]) seen++;
      if (seen == n) return c;
    end
    return -1;
  endfunction

  function automatic int last_restore(int from, int to);
    int last;
    last = -1;
    for (int c = from; c <= to; c++) begin
      trace_t t;
      t = traced(c);
      if (t.restore_taken != '0) last = c;
    end
    return last;
  endfunction

  function automatic void expect_restores(string what, int from, int to, int first, int last, bit [LANES-1:0] lanes);
    for (int c = from; c <= to; c++) begin
      trace_t t;
      bit [LANES-1:0] wanted;
      t = traced(c);
      wanted = (c >= first && c <= last) ? lanes : '0;
      if (t.restore_taken != wanted)
        fail($sformatf("%s: restore records accepted on lanes %b in %s, expected %b", what, t.restore_taken, when(c), wanted));
    end
  endfunction

  // image_out_valid only in the given cycles, with the given step
  function automatic void expect_beats(string what, int from, int to, int first, int last, int step);
    for (int c = from; c <= to; c++) begin
      trace_t t;
      bit wanted;
      t = traced(c);
      wanted = c >= first && c <= last;
      if (t.out_valid != wanted || (wanted && t.out_step != step[7:0]))
        fail($sformatf("%s: image_out_valid %0d, step %h in %s", what, t.out_valid, t.out_step, when(c)));
    end
  endfunction

  function automatic bit beat_in_ready(int at);
    trace_t t;
    t = traced(at);
    return t.image_in_ready;
  endfunction

  // CASE SET-UP
  // A quiet unit with one live checkpoint, the lanes stopped and every port ready.
  task automatic case_start();
    catch_up();
    quiesce();
    lanes_on = '0;
    record_limit = 255;
    record_threshold = 1000;
    restore_ready_percent = 100;
    image_out_ready_percent = 100;
    resume_traffic();
    catch_up();
  endtask

  // Starts the image for the next step and returns in the cycle of its beat 0.
  task automatic begin_image(int flags, output int step);
    int planned;
    planned = max_entered + 1;
    set_plan(planned, flags);
    wait_images_idle();
    checkpoint_at = cycle + 1;
    wait_beat_zero();
    step = image_step;
    if (step != planned) fail($sformatf("bench started the image for step %0d, not %0d", step, planned));
  endtask

  task automatic end_image();
    wait_images_idle();
    tick();
  endtask

  // Each chosen lane logs this many records past its newest mark, then stops.
  task automatic lane_records(int records, bit [LANES-1:0] lanes = '1);
    int start;
    record_limit = records;
    lanes_on = lanes;
    start = cycle;
    for (int l = 0; l < LANES; l++)
      while (lanes[l] && (head[l] - newest_mark[l] < records || pending_valid[l]) && cycle < start + 100) tick();
    lanes_on = '0;
    if (cycle >= start + 100) fail("lanes did not log their records");
  endtask

  function automatic int counted_since(int index, int unsigned earlier);
    return int'(expected_count[index] - earlier);
  endfunction

  // cases 5 and 19: a value for the next step some cycles after a mismatching value
  task automatic pipeline_value_case(int delay, bit late_prediction);
    int a;
    int b;
    int c0;
    int unsigned matches_before;
    int unsigned unpredicted_before;
    int unsigned mismatches_before;
    int unsigned errors_before;
    string what;
    what = $sformatf("case %0d, V(b) in c%0d", late_prediction ? 5 : 19, delay);
    case_start();
    begin_image(PLAN_WRONG | PLAN_HOLD, a);
    end_image();
    set_plan(a + 1, (late_prediction ? PLAN_NO_INPUT : PLAN_INPUT) | PLAN_HOLD);
    enter_plain_step(b);
    tick(4);
    matches_before = expected_count[C_MATCHES];
    unpredicted_before = expected_count[C_NO_PREDICTION];
    mismatches_before = expected_count[C_MISMATCHES];
    errors_before = expected_count[C_PROTOCOL];
    c0 = cycle + 1;
    case_c0 = c0;
    send_value_at(a, c0);
    if (late_prediction) send_raw_at(1'b0, b, step_value[ring(b)], c0 + 2);
    send_value_at(b, c0 + delay);
    wait_cycle(c0 + delay);
    wait_rollback_done();
    expect_squashes(what, c0, cycle, c0 + 4, a);
    if (delay <= 3 && (counted_since(C_MATCHES, matches_before) != 1 || counted_since(C_NO_PREDICTION, unpredicted_before) != 0))
      fail($sformatf("%s: the bench counted %0d matches, %0d without prediction, the case needs a match", what,
                     counted_since(C_MATCHES, matches_before), counted_since(C_NO_PREDICTION, unpredicted_before)));
    if (delay >= 4 && (counted_since(C_MATCHES, matches_before) != 0 || counted_since(C_NO_PREDICTION, unpredicted_before) != 1))
      fail($sformatf("%s: the bench counted %0d matches, %0d without prediction, the case needs no prediction", what,
                     counted_since(C_MATCHES, matches_before), counted_since(C_NO_PREDICTION, unpredicted_before)));
    if (counted_since(C_MISMATCHES, mismatches_before) != 1 || counted_since(C_PROTOCOL, errors_before) != 0)
      fail($sformatf("%s: the bench counted %0d mismatches and %0d protocol errors_before", what,
                     counted_since(C_MISMATCHES, mismatches_before), counted_since(C_PROTOCOL, errors_before)));
    tick(10);
    check_counter(C_MATCHES);
    check_counter(C_NO_PREDICTION);
    check_counter(C_MISMATCHES);
    check_counter(C_PROTOCOL);
    release_all_values();
  endtask

  // cases 7, 12 and 13: commit passes a mismatching step one cycle before its squash
  task automatic commit_case(int variant);
    int a;
    int n;
    int b;
    int c0;
    int unsigned unpredicted_before;
    int unsigned mismatches_before;
    bit [31:0] data;
    bit error;
    string what;
    what = $sformatf("case %0d", variant);
    case_start();
    begin_image(PLAN_WRONG | PLAN_HOLD, a);
    end_image();
    unpredicted_before = expected_count[C_NO_PREDICTION];
    mismatches_before = expected_count[C_MISMATCHES];
    case (variant)
      7: begin
        begin_image(PLAN_NO_INPUT | PLAN_HOLD, n);
        end_image();
        tick(6);
        c0 = cycle + 1;
      end
      12: begin
        set_plan(a + 1, PLAN_NO_INPUT | PLAN_HOLD);
        enter_plain_step(b);
        tick(6);
        c0 = cycle + 1;
      end
      default: begin
        // beats 0 to 14 up to c1, beat 15 in c2
        tick(4);
        begin_image(PLAN_NO_INPUT | PLAN_HOLD, n);
        c0 = cycle + 13;
      end
    endcase
    case_c0 = c0;
    send_value_at(a, c0);
    if (variant == 12) send_value_at(b, c0 + 2);
    hold_replay = 1'b1;
    wait_cycle(c0 + 4);
    if (variant == 13 && (!beat_in_ready(c0 + 1) || !beat_in_ready(c0 + 2) || image_state != IMAGE_IDLE))
      fail("case 13: beats 14 and 15 were not taken in c1 and c2");
    ahb_read(A_COMMIT, data, error);
    if (error || data[20:16] != 5'd1) fail($sformatf("%s: COMMIT reads %h during the rollback", what, data));
    hold_replay = 1'b0;
    wait_rollback_done();
    expect_squashes(what, c0, cycle, c0 + 4, a);
    expect_commit(what, c0, c0 + 2, a);
    if (variant == 12) begin
      expect_commit(what, c0 + 3, c0 + 4, a + 1);
      expect_commit(what, c0 + 5, c0 + 12, a + 2);
      if (counted_since(C_NO_PREDICTION, unpredicted_before) != 1) fail("case 12: V(1) was not counted without prediction");
    end else expect_commit(what, c0 + 3, c0 + 12, a + 1);
    if (counted_since(C_MISMATCHES, mismatches_before) != 1) fail($sformatf("%s: the bench counted no mismatch", what));
    if (first_beat(c0, cycle, a) < 0) fail($sformatf("%s: the image of step %0d was not replayed", what, a));
    tick(8);
    ahb_read(A_COMMIT, data, error);
    if (error || data[20:16] != 5'd1) fail($sformatf("%s: COMMIT reads %h after resume", what, data));
    check_counter(C_NO_PREDICTION);
    check_counter(C_MISMATCHES);
    catch_up();
    tick(10);
    if (counted_since(C_NO_PREDICTION, unpredicted_before) != (variant == 12 ? 1 : 0))
      fail($sformatf("%s: a value was sent again after resume", what));
    release_all_values();
  endtask

  // cases 6, 20 and 21: images for z and a, second mismatch V(z) at c0+delay (none when negative)
  task automatic retarget_timing_case(int delay, bit records, bit younger = 1'b0);
    int z;
    int a;
    int c0;
    int first;
    int second;
    int last;
    int done;
    int finish;
    int unsigned rollbacks_before;
    int unsigned mismatches_before;
    string what;
    what = younger ? "case 6, younger second value" :
           delay < 0 ? (records ? "case 21" : "case 21, no records") :
           $sformatf("%s, d = %0d", delay == 30 ? "case 20" : delay == 29 ? "cases 6 and 20" : "case 6", delay);
    case_start();
    begin_image(PLAN_WRONG | PLAN_HOLD, z);
    if (records) lane_records(1);
    end_image();
    begin_image(PLAN_WRONG | PLAN_HOLD, a);
    if (records) lane_records(2);
    end_image();
    if (younger) younger_slots[slots[slots.size()-2].position] = 1'b1;
    else if (delay >= 0) older_slots[slots[slots.size()-1].position] = 1'b1;
    tick(6);
    rollbacks_before = expected_count[C_ROLLBACKS];
    mismatches_before = expected_count[C_MISMATCHES];
    c0 = cycle + 1;
    case_c0 = c0;
    if (younger) begin
      send_value_at(z, c0);
      send_value_at(a, c0 + 1);
      wait_cycle(c0 + 1);
      wait_rollback_done();
      expect_squashes(what, c0, cycle, c0 + 4, z);
      if (counted_since(C_MISMATCHES, mismatches_before) != 2 || counted_since(C_ROLLBACKS, rollbacks_before) != 1)
        fail($sformatf("%s: %0d mismatches, %0d rollbacks", what, counted_since(C_MISMATCHES, mismatches_before),
                       counted_since(C_ROLLBACKS, rollbacks_before)));
      tick(10);
      check_counter(C_MISMATCHES);
      check_counter(C_ROLLBACKS);
      release_all_values();
      return;
    end
    send_value_at(a, c0);
    if (delay >= 0) send_value_at(z, c0 + delay);
    wait_cycle(c0 + (delay > 0 ? delay : 0));
    wait_rollback_done();
    done = cycle;

    // squashes, restore records and the first image
    if (delay >= 0) expect_squashes(what, c0, done, c0 + 4, a, c0 + delay + 4, z);
    else expect_squashes(what, c0, done, c0 + 4, a);
    if (records && (delay < 0 || delay >= 12))
      expect_restores(what, c0, c0 + 11, c0 + 9, c0 + 10, '1);
    if (delay < 0 || delay >= 12) begin
      first = first_beat(c0, done, a);
      if (first != c0 + (records ? 16 : 11))
        fail($sformatf("%s: the image of step %0d is first on image_out in %s", what, a, when(first)));
    end

    // resume after the 16th beat of the last image only
    if (delay < 0) begin
      last = beat_taken(c0, done, a, BEATS);
      if (records && last != c0 + 31) fail($sformatf("%s: 16th beat accepted in %s", what, when(last)));
      expect_resumes(what, c0, done, last + 2);
      finish = last + 2;
    end else begin
      second = c0 + delay + 4;
      first = first_beat(second, done, z);
      last = last_restore(c0, done);
      if (first != (last + 6 > second + 7 ? last + 6 : second + 7))
        fail($sformatf("%s: the image of step %0d is first on image_out in %s, the last restore record was accepted in %s",
                       what, z, when(first), when(last)));
      last = beat_taken(second, done, z, BEATS);
      if (delay == 30) begin
        if (beat_taken(c0, second, a, BEATS) != c0 + 31) fail($sformatf("%s: 16th beat of image %0d not in c31", what, a));
        expect_resumes(what, c0, done, c0 + 33, last + 2);
      end else expect_resumes(what, c0, done, last + 2);
      finish = last + 2;
    end
    expect_closed(what, c0 + 4, finish);
    release_all_values();
  endtask

  // case 18: a replay beat in the cycle of a retarget squash
  task automatic replay_squash_case(int delay);
    int z;
    int a;
    int c0;
    int second;
    int first;
    int last;
    string what;
    what = $sformatf("case 18, V(0) in c%0d", delay);
    case_start();
    begin_image(PLAN_WRONG | PLAN_HOLD, z);
    end_image();
    begin_image(PLAN_WRONG | PLAN_HOLD, a);
    end_image();
    tick(6);
    c0 = cycle + 1;
    case_c0 = c0;
    send_value_at(a, c0);
    send_value_at(z, c0 + delay);
    wait_cycle(c0 + delay);
    wait_rollback_done();
    second = c0 + delay + 4;
    expect_squashes(what, c0, cycle, c0 + 4, a, second, z);
    expect_beats(what, c0, second, c0 + 11, second, a);
    first = first_beat(second + 1, cycle, z);
    if (first != second + 7) fail($sformatf("%s: the image of step %0d is first on image_out in %s", what, z, when(first)));
    last = beat_taken(second, cycle, z, BEATS);
    expect_resumes(what, c0, cycle, last + 2);
    release_all_values();
  endtask

  // case 17: records on lanes 0 to 3 only
  task automatic first_restore_case();
    int a;
    int c0;
    case_start();
    begin_image(PLAN_WRONG | PLAN_HOLD, a);
    lane_records(3, 8'h0f);
    end_image();
    c0 = cycle + 1;
    case_c0 = c0;
    send_value_at(a, c0);
    wait_cycle(c0);
    wait_rollback_done();
    expect_squashes("case 17", c0, cycle, c0 + 4, a);
    expect_restores("case 17", c0, cycle, c0 + 9, c0 + 11, 8'h0f);
    for (int c = c0; c <= cycle; c++) begin
      trace_t t;
      t = traced(c);
      if (t.restore_valid[LANES-1:4] != '0) fail($sformatf("case 17: restore_valid %b in %s", t.restore_valid, when(c)));
    end
    release_all_values();
  endtask

  // case 4: P(a) and P(a+1) before the mismatching V(a), P(a+1) again in c5, one cycle after the squash, and V(a+1)
  // in c6, then after resume P(a+2), two idle cycles and V(a+2)
  task automatic rollback_prediction_case();
    int a;
    int b;
    int e;
    int c0;
    int sent;
    int unsigned matches_before;
    int unsigned unpredicted_before;
    int unsigned mismatches_before;
    int unsigned errors_before;
    string what;
    what = "case 4";
    case_start();
    begin_image(PLAN_NO_INPUT | PLAN_HOLD, a);
    end_image();
    set_plan(a + 1, PLAN_NO_INPUT | PLAN_HOLD);
    set_plan(a + 2, PLAN_NO_INPUT | PLAN_HOLD);
    enter_plain_step(b);
    enter_plain_step(e);
    tick(4);
    matches_before = expected_count[C_MATCHES];
    unpredicted_before = expected_count[C_NO_PREDICTION];
    mismatches_before = expected_count[C_MISMATCHES];
    errors_before = expected_count[C_PROTOCOL];
    c0 = cycle + 4;
    case_c0 = c0;
    directed_in_rollback = 1'b1;
    send_raw_at(1'b0, a, ~step_value[ring(a)], c0 - 3);
    send_raw_at(1'b0, b, step_value[ring(b)], c0 - 2);
    send_value_at(a, c0);
    send_raw_at(1'b0, b, ~step_value[ring(b)], c0 + 5);
    send_value_at(b, c0 + 6);
    wait_cycle(c0 + 6);
    directed_in_rollback = 1'b0;
    wait_rollback_done();
    expect_squashes(what, c0, cycle, c0 + 4, a);
    if (counted_since(C_MISMATCHES, mismatches_before) != 1 || counted_since(C_PROTOCOL, errors_before) != 1 ||
        counted_since(C_NO_PREDICTION, unpredicted_before) != 1 || counted_since(C_MATCHES, matches_before) != 0)
      fail($sformatf("%s: the bench counted %0d mismatches, %0d protocol errors, %0d values without prediction and %0d matches, the case needs 1, 1, 1 and 0",
                     what, counted_since(C_MISMATCHES, mismatches_before), counted_since(C_PROTOCOL, errors_before),
                     counted_since(C_NO_PREDICTION, unpredicted_before), counted_since(C_MATCHES, matches_before)));
    tick(4);
    review_counter(what, C_MISMATCHES);
    review_counter(what, C_PROTOCOL);
    review_counter(what, C_NO_PREDICTION);
    review_counter(what, C_MATCHES);

    // after resume the prediction is taken again
    catch_up();
    sent = cycle + 1;
    send_raw_at(1'b0, e, step_value[ring(e)], sent);
    send_value_at(e, sent + 3);
    wait_cycle(sent + 3 + SQUASH_LIMIT + 2);
    if (counted_since(C_MATCHES, matches_before) != 1 || counted_since(C_PROTOCOL, errors_before) != 1)
      fail($sformatf("%s: after resume the bench counted %0d matches and %0d protocol errors, the case needs 1 and 1", what,
                     counted_since(C_MATCHES, matches_before), counted_since(C_PROTOCOL, errors_before)));
    review_counter(what, C_MATCHES);
    review_counter(what, C_PROTOCOL);
    release_all_values();
  endtask

  // case 15: P(a) before the mismatching V(a), P(a+1) in the squash cycle c4 and V(a+1) in c5, then after resume a
  // prediction for a+1, which is a protocol error only because V(a+1) was received, or for a+2, which is not one
  task automatic squash_cycle_prediction_case(bit other_step);
    int a;
    int b;
    int e;
    int c0;
    int sent;
    int unsigned matches_before;
    int unsigned unpredicted_before;
    int unsigned mismatches_before;
    int unsigned errors_before;
    string what;
    if (other_step) what = "case 15, P(a+2) after resume";
    else what = "case 15, P(a+1) after resume";
    case_start();
    begin_image(PLAN_NO_INPUT | PLAN_HOLD, a);
    end_image();
    set_plan(a + 1, PLAN_NO_INPUT | PLAN_HOLD);
    set_plan(a + 2, PLAN_NO_INPUT | PLAN_HOLD);
    enter_plain_step(b);
    enter_plain_step(e);
    tick(4);
    matches_before = expected_count[C_MATCHES];
    unpredicted_before = expected_count[C_NO_PREDICTION];
    mismatches_before = expected_count[C_MISMATCHES];
    errors_before = expected_count[C_PROTOCOL];
    c0 = cycle + 4;
    case_c0 = c0;
    send_raw_at(1'b0, a, ~step_value[ring(a)], c0 - 2);
    send_value_at(a, c0);
    send_raw_at(1'b0, b, step_value[ring(b)], c0 + 4);
    send_value_at(b, c0 + 5);
    wait_cycle(c0 + 5);
    wait_rollback_done();
    expect_squashes(what, c0, cycle, c0 + 4, a);
    if (counted_since(C_MISMATCHES, mismatches_before) != 1 || counted_since(C_PROTOCOL, errors_before) != 0 ||
        counted_since(C_NO_PREDICTION, unpredicted_before) != 1 || counted_since(C_MATCHES, matches_before) != 0)
      fail($sformatf("%s: the bench counted %0d mismatches, %0d protocol errors, %0d values without prediction and %0d matches, the case needs 1, 0, 1 and 0",
                     what, counted_since(C_MISMATCHES, mismatches_before), counted_since(C_PROTOCOL, errors_before),
                     counted_since(C_NO_PREDICTION, unpredicted_before), counted_since(C_MATCHES, matches_before)));
    tick(4);
    review_counter(what, C_MISMATCHES);
    review_counter(what, C_PROTOCOL);
    review_counter(what, C_NO_PREDICTION);

    // a prediction after resume, two idle cycles, and V(a+1) is not sent again
    catch_up();
    sent = cycle + 1;
    if (other_step) begin
      send_raw_at(1'b0, e, step_value[ring(e)], sent);
      send_value_at(e, sent + 3);
    end else send_raw_at(1'b0, b, ~step_value[ring(b)], sent);
    wait_cycle(sent + 3 + SQUASH_LIMIT + 2);
    if (counted_since(C_PROTOCOL, errors_before) != (other_step ? 0 : 1) ||
        counted_since(C_MATCHES, matches_before) != (other_step ? 1 : 0))
      fail($sformatf("%s: the bench counted %0d protocol errors and %0d matches, the case needs %0d and %0d", what,
                     counted_since(C_PROTOCOL, errors_before), counted_since(C_MATCHES, matches_before),
                     other_step ? 0 : 1, other_step ? 1 : 0));
    if (counted_since(C_NO_PREDICTION, unpredicted_before) != 1)
      fail($sformatf("%s: the bench counted %0d values without prediction, so V(a+1) was sent again", what,
                     counted_since(C_NO_PREDICTION, unpredicted_before)));
    review_counter(what, C_PROTOCOL);
    review_counter(what, C_NO_PREDICTION);
    review_counter(what, C_MATCHES);
    release_all_values();
  endtask

  task automatic counterexample_cases();
    int a;
    int z;
    int s;
    int t;
    int paused[4] = '{1, 8, 14, 15};
    int delays[5] = '{1, 12, 20, 28, 29};

    // case 1: an image paused after K beats is never a target
    foreach (paused[k]) begin
      int beats_in;
      beats_in = paused[k];
      catch_up();
      checkpoint_now(a);
      set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
      enter_plain_step(s);
      tick(6);
      image_pause_beat = beats_in;
      checkpoint_at = cycle + 1;
      while (!(image_state == IMAGE_BEATS && image_beat == beats_in)) tick();
      tick(4);
      send_value_at(s, cycle + 1);
      wait_squash();
      expect_target(a, $sformatf("case 1, image paused after %0d beats", beats_in));
      image_pause_beat = BEATS;
      wait_rollback_done();
      release_all_values();
      tick(10);
    end

    // cases 5 and 19
    for (int delay = 1; delay <= 4; delay++) pipeline_value_case(delay, 1'b0);
    pipeline_value_case(3, 1'b1);
    pipeline_value_case(4, 1'b1);

    // cases 6, 20 and 21
    retarget_timing_case(-1, 1'b1);
    retarget_timing_case(-1, 1'b0);
    foreach (delays[i]) retarget_timing_case(delays[i], 1'b1);
    retarget_timing_case(30, 1'b1);
    retarget_timing_case(0, 1'b1, 1'b1);

    // the second mismatch with the first target in every slot index
    for (int i = 0; i < SLOTS + 4 && older_slots != '1; i++) retarget_timing_case(1, 1'b0);
    for (int i = 0; i < SLOTS + 4 && younger_slots != '1; i++) retarget_timing_case(0, 1'b0, 1'b1);
    if (older_slots != '1 || younger_slots != '1)
      fail($sformatf("second mismatch cases covered first targets in slots %b and %b only", older_slots, younger_slots));

    // cases 7, 12 and 13
    commit_case(7);
    commit_case(12);
    commit_case(13);

    // cases 4 and 15, at their own cycles
    rollback_prediction_case();
    squash_cycle_prediction_case(1'b0);
    squash_cycle_prediction_case(1'b1);

    // cases 17 and 18
    first_restore_case();
    replay_squash_case(7);
    replay_squash_case(8);
    steady_profile();
    lanes_on = '1;
    record_limit = 255;
    record_threshold = 200;

    // case 8: a walk that empties a full log
    catch_up();
    quiesce();
    lanes_on = '0;
    lanes_on[0] = 1'b1;
    record_limit = MARK_LIMIT;
    record_threshold = 1000;
    resume_traffic();
    checkpoint_now(a);
    set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(s);
    while (head[0] - newest_mark[0] < MARK_LIMIT) tick();
    checkpoint_now(t);
    while (head[0] - newest_mark[0] < MARK_LIMIT) tick();
    tick(10);
    if (live_records_lazy(0) != LOG_RECORDS) fail($sformatf("case 8 needs a full log, lane 0 holds %0d", live_records_lazy(0)));
    send_value_at(s, cycle + 1);
    wait_squash();
    expect_target(a, "case 8");
    wait_rollback_done();
    record_limit = 255;
    record_threshold = 200;
    lanes_on = '1;
    release_all_values();
    tick(10);

    // case 3: targets across the step tag wrap
    catch_up();
    quiesce();
    lane_percent = 20;
    auto_steps = 1'b0;
    prediction_percent = 0;
    latency_min = 1;
    latency_max = 4;
    resume_traffic();
    advance_to_tag(99);
    checkpoint_now(a);
    advance_to_tag(199);
    checkpoint_now(t);
    if (t % 256 != 200) fail("case 3 bench set-up missed tag 200");
    set_plan(t + 90, PLAN_WRONG | PLAN_HOLD);
    advance_to_tag(43);
    checkpoint_now(z);
    tick(10);
    send_value_at(t + 90, cycle + 1);
    wait_squash();
    expect_target(t, "case 3, mismatch at tag 34 after images at tags 200 and 44");
    wait_rollback_done();
    release_all_values();
    tick(10);

    steady_profile();
  endtask

  // Case 9 runs last in its run.
  task automatic commit_span_case();
    int a;
    // case 9: commit holds at base + 191 while the next image is partial
    catch_up();
    quiesce();
    lane_percent = 0;
    auto_steps = 1'b1;
    step_min = 1;
    step_max = 1;
    prediction_percent = 0;
    latency_min = 1;
    latency_max = 2;
    resume_traffic();
    checkpoint_now(a);
    image_pause_beat = BEATS - 1;
    while (!(image_state == IMAGE_BEATS && image_beat == BEATS - 1)) tick();
    while (max_entered < a + SPAN + WINDOW - 2 && cycle < 200000) tick();
    tick(40);
    if (commit_abs != a + SPAN - 1) fail($sformatf("case 9: commit step %0d, the base is %0d", commit_abs, a));
    image_pause_beat = BEATS;
    tick(80);
    if (commit_abs < a + SPAN + 20) fail($sformatf("case 9: commit step %0d after the image completed", commit_abs));

    // case 9 with a wait: the value of base + 190 comes after the commit step has stopped on it
    catch_up();
    quiesce();
    resume_traffic();
    checkpoint_now(a);
    set_plan(a + SPAN - 2, PLAN_HOLD);
    image_pause_beat = BEATS - 1;
    while (!(image_state == IMAGE_BEATS && image_beat == BEATS - 1)) tick();
    while (max_entered < a + SPAN + WINDOW - 4 && cycle < 200000) tick();
    tick(40);
    if (commit_abs != a + SPAN - 2) fail($sformatf("case 9: commit step %0d waits, the base is %0d", commit_abs, a));
    release_value(a + SPAN - 2);
    tick(40);
    if (commit_abs != a + SPAN - 1)
      fail($sformatf("case 9: commit step %0d after the value it waited for, the base is %0d", commit_abs, a));
    image_pause_beat = BEATS;
    tick(80);
    if (commit_abs < a + SPAN + 20) fail($sformatf("case 9: commit step %0d after the image completed", commit_abs));
    steady_profile();
  endtask

  // SECOND REVIEW CASES
  task automatic more_records(int records);
    lane_records(head[0] - newest_mark[0] + records);
  endtask

  // The unit's counter against the bench's count, with the case named in the message.
  task automatic review_counter(string what, int index);
    bit [31:0] data;
    bit error;
    int unsigned low;
    int unsigned high;
    ahb_queue(1'b0, 12'(counter_address(index)), '0);
    ahb_execute();
    data = ahb_results[0].rdata;
    error = ahb_results[0].error || ahb_results[0].aborted;
    low = history(index, ahb_results[0].start_cycle - COUNTER_LAG);
    high = history(index, ahb_results[0].end_cycle);
    if (error) fail($sformatf("%s: %s read got ERROR", what, counter_name(index)));
    else if (data < low || data > high)
      fail($sformatf("%s: %s reads %0d, expected %0d to %0d", what, counter_name(index), data, low, high));
  endtask

  // Called in the squash cycle: the port shows the target that the case needs.
  task automatic review_target(string what, int step);
    expect_target(step, what);
    if (seen_squash !== 1'b1 || seen_squash_step !== 8'(step))
      fail($sformatf("%s: resolve_squash %b, resolve_squash_step %h, the case needs %h", what, seen_squash,
                     seen_squash_step, 8'(step)));
  endtask

  // Review case 1. Predictions for C to C+20 are written and the values for C to C+9 match. V(C+10)
  // mismatches in c0 and V(C+12) follows in c0+delay: before the squash, in the squash cycle or during
  // the walk. The cluster never sends V(C+10) or V(C+12) again, so commit moves past them only while
  // both stay received.
  task automatic review_received_case(int delay);
    int c;
    int step;
    int first;
    int c0;
    int resumed;
    int start;
    int predictions_before;
    int unsigned matches_before;
    int unsigned unpredicted_before;
    int unsigned mismatches_before;
    int unsigned errors_before;
    trace_t t;
    string what;
    what = $sformatf("review case 1, V(C+12) in c%0d", delay);
    note(what);
    case_start();
    begin_image(PLAN_INPUT | PLAN_HOLD, c);
    more_records(2);
    end_image();
    for (int s = c + 1; s <= c + 20; s++) set_plan(s, (s == c + 10 ? PLAN_WRONG : PLAN_INPUT) | PLAN_HOLD);
    for (int i = 1; i <= 20; i++) begin
      enter_plain_step(step);
      if (i % 5 == 0) more_records(2);
    end
    if (step != c + 20) fail($sformatf("%s: bench entered steps up to %0d, C is %0d", what, step, c));

    // values for C to C+9 match
    matches_before = expected_count[C_MATCHES];
    unpredicted_before = expected_count[C_NO_PREDICTION];
    mismatches_before = expected_count[C_MISMATCHES];
    errors_before = expected_count[C_PROTOCOL];
    first = cycle + 1;
    for (int i = 0; i < 10; i++) send_value_at(c + i, first + i);
    wait_cycle(first + 9 + COMMIT_DELAY + 2);
    if (commit_abs != c + 10) fail($sformatf("%s: commit step %0d before V(C+10), C is %0d", what, commit_abs, c));

    // V(C+10) mismatches, V(C+12) follows
    c0 = cycle + 1;
    case_c0 = c0;
    send_value_at(c + 10, c0);
    send_value_at(c + 12, c0 + delay);
    wait_cycle(c0 + delay);
    wait_rollback_done();
    resumed = resume_cycle;
    expect_squashes(what, c0, cycle, c0 + 4, c);
    expect_closed(what, c0 + 4, resumed);
    if (delay > 4 && last_restore(c0, resumed) <= c0 + delay)
      fail($sformatf("%s: bench walk ended in %s, before V(C+12)", what, when(last_restore(c0, resumed))));
    expect_commit(what, c0, c0 + 2, c + 10);
    expect_commit(what, c0 + 12, resumed, c + 11);
    t = traced(resumed + 1);
    if (t.capture_ready != '1 || !t.image_in_ready)
      fail($sformatf("%s: capture_ready %b, image_in_ready %0d in the cycle after resume", what, t.capture_ready, t.image_in_ready));
    if (counted_since(C_MATCHES, matches_before) != (delay < 4 ? 11 : 10) ||
        counted_since(C_NO_PREDICTION, unpredicted_before) != (delay < 4 ? 0 : 1) ||
        counted_since(C_MISMATCHES, mismatches_before) != 1 || counted_since(C_PROTOCOL, errors_before) != 0)
      fail($sformatf("%s: the bench counted %0d matches, %0d without prediction, %0d mismatches, %0d protocol errors",
                     what, counted_since(C_MATCHES, matches_before), counted_since(C_NO_PREDICTION, unpredicted_before),
                     counted_since(C_MISMATCHES, mismatches_before), counted_since(C_PROTOCOL, errors_before)));
    review_counter(what, C_MATCHES);
    review_counter(what, C_NO_PREDICTION);
    review_counter(what, C_MISMATCHES);

    // evaluation again from C predicts C+11 and C+13 to C+20 only
    predictions_before = reentry_predictions;
    catch_up();
    if (reentry_predictions - predictions_before != 9)
      fail($sformatf("%s: bench wrote %0d predictions on re-execution, the case needs 9", what, reentry_predictions - predictions_before));
    tick(12);
    review_counter(what, C_PROTOCOL);

    // a prediction for C+12, whose value is received, is one protocol error
    send_raw_at(1'b0, c + 12, step_value[ring(c + 12)], cycle + 1);
    tick(12);
    if (counted_since(C_PROTOCOL, errors_before) != 1)
      fail($sformatf("%s: the bench counted %0d protocol errors for P(C+12)", what, counted_since(C_PROTOCOL, errors_before)));
    review_counter(what, C_PROTOCOL);

    // commit passes C+12 and reaches C+21 with no value sent twice
    release_all_values();
    start = cycle;
    while (commit_abs < c + 21 && cycle < start + 300) begin
      tick();
      if (resolve_valid && resolve_kind && (driven_resolve_step == c + 10 || driven_resolve_step == c + 12))
        fail($sformatf("%s: bench sent V(%0d) again", what, driven_resolve_step));
    end
    if (commit_abs != c + 21 || seen_commit_step !== 8'(c + 21))
      fail($sformatf("%s: resolve_commit_step %h, the case needs it to pass C+12 and reach C+21 (%h)",
                     what, seen_commit_step, 8'(c + 21)));

    // the next image frees C
    begin_image(PLAN_NO_INPUT | PLAN_HOLD, step);
    end_image();
    tick(FREE_MAX + 12);
    if (slots.size() != 1 || slots[0].step != step)
      fail($sformatf("%s: bench holds %0d slots after image %0d", what, slots.size(), step));
    read_expect(A_COMMIT, {11'd0, 5'd1, 8'd0, 8'(c + 21)}, 32'h001f_00ff, {what, ": COMMIT after the next image"});
    more_records(4);
    review_counter(what, C_MATCHES);
    review_counter(what, C_NO_PREDICTION);
    review_counter(what, C_PROTOCOL);
    release_all_values();
  endtask

  // Review case 2. Slot S holds the target, and the next image has five beats in its slot, on the same
  // image macro, when the squash comes. With offer set the cluster keeps offering beat 5 up to resume.
  // Either way it then sends a new image, which must start at beat 0 in the freed slot and be replayed
  // as its own 16 rows.
  task automatic review_mid_image_case(bit offer);
    int s;
    int wrong;
    int x;
    int y;
    int step;
    int c0;
    int resumed;
    int position;
    int offers_before;
    string what;
    what = offer ? "review case 2a, beat 5 offered through the rollback" : "review case 2b, partial image withdrawn";
    note(what);
    case_start();
    if ((slots[slots.size()-1].position + 1) % 4 == 3) begin
      begin_image(PLAN_NO_INPUT, step);
      end_image();
      case_start();
    end
    begin_image(PLAN_INPUT | PLAN_HOLD, s);
    more_records(3);
    end_image();
    position = slots[slots.size()-1].position;
    set_plan(s + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(wrong);
    more_records(3);
    tick(4);

    // beats 0 to 4 in c-1 to c3, squash in c4
    offer_abandoned = offer;
    offers_before = abandoned_offers;
    begin_image(PLAN_INPUT | PLAN_HOLD, x);
    c0 = cycle + 1;
    case_c0 = c0;
    send_value_at(wrong, c0);
    if (position % 4 == 3 || slots[slots.size()-1].position != (position + 1) % SLOTS)
      fail($sformatf("%s: bench put the target in slot %0d and the next image in slot %0d", what, position,
                     slots[slots.size()-1].position));
    wait_cycle(c0 + 3);
    if (image_beat != 5) fail($sformatf("%s: %0d beats in by c3, the case needs 5", what, image_beat));
    wait_rollback_done();
    offer_abandoned = 1'b0;
    resumed = resume_cycle;
    expect_squashes(what, c0, cycle, c0 + 4, s);
    expect_closed(what, c0 + 4, resumed);
    if (beat_taken(c0, cycle, s, BEATS) < 0 || beat_taken(c0, cycle, s, BEATS + 1) >= 0)
      fail($sformatf("%s: the replay of slot %0d is not exactly 16 beats", what, position));
    if (offer && abandoned_offers - offers_before != resumed - c0 - 4)
      fail($sformatf("%s: bench offered beat 5 in %0d cycles, the rollback has %0d", what,
                     abandoned_offers - offers_before, resumed - c0 - 4));

    // a new image after resume starts at beat 0 in the freed slot
    catch_up();
    begin_image(PLAN_WRONG | PLAN_HOLD, y);
    if (slots[slots.size()-1].position != (position + 1) % SLOTS)
      fail($sformatf("%s: bench put the new image in slot %0d, not %0d", what, slots[slots.size()-1].position,
                     (position + 1) % SLOTS));
    more_records(2);
    end_image();
    tick(4);
    send_value_at(y, cycle + 1);
    wait_squash();
    review_target({what, ", rollback to the new image"}, y);
    wait_rollback_done();
    if (beat_taken(squash_cycle, cycle, y, BEATS) < 0 || beat_taken(squash_cycle, cycle, y, BEATS + 1) >= 0)
      fail($sformatf("%s: the replay of the new image is not exactly 16 beats", what));
    release_all_values();
  endtask

  // Review case 3. Values C to C+9 match while image C+8 waits at its 16th beat. V(C+10) mismatches in
  // c0 and the 16th beat is accepted in c0+late. Only a beat in c1 makes C+8 the target. The target must
  // stay live, and a partial image, a new checkpoint and a rollback to it must behave afterwards.
  task automatic review_completion_case(int late);
    int c;
    int n;
    int step;
    int wrong;
    int first;
    int c0;
    int target;
    int live;
    int resumed;
    int d;
    int e;
    bit [31:0] data;
    bit error;
    string what;
    what = $sformatf("review case 3, 16th beat in c%0d", late);
    note(what);
    case_start();
    begin_image(PLAN_INPUT | PLAN_HOLD, c);
    more_records(2);
    end_image();
    for (int s = c + 1; s < c + 8; s++) set_plan(s, PLAN_INPUT | PLAN_HOLD);
    for (int i = 1; i < 8; i++) enter_plain_step(step);
    more_records(3);
    image_pause_beat = BEATS - 1;
    begin_image(PLAN_INPUT | PLAN_HOLD, n);
    more_records(2);
    while (image_beat < BEATS - 1) tick();
    set_plan(n + 1, PLAN_INPUT | PLAN_HOLD);
    set_plan(n + 2, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(step);
    more_records(1);
    enter_plain_step(wrong);
    more_records(2);
    if (n != c + 8 || wrong != c + 10) fail($sformatf("%s: bench set up image %0d and V(%0d) after C = %0d", what, n, wrong, c));

    // values for C to C+9 match, so commit passes C+8
    first = cycle + 1;
    for (int i = 0; i < 10; i++) send_value_at(c + i, first + i);
    wait_cycle(first + 9 + COMMIT_DELAY + 2);
    if (commit_abs != c + 10 || slots.size() != 2)
      fail($sformatf("%s: commit step %0d and %0d slots before V(C+10), C is %0d", what, commit_abs, slots.size(), c));

    // V(C+10) mismatches in c0, the 16th beat comes in c0+late
    c0 = cycle + 1;
    case_c0 = c0;
    send_value_at(wrong, c0);
    hold_replay = 1'b1;
    wait_cycle(c0 + late - 1);
    image_pause_beat = BEATS;
    tick();
    if (image_state != IMAGE_IDLE || slots[slots.size()-1].complete_cycle != c0 + late)
      fail($sformatf("%s: bench did not have the 16th beat accepted in c%0d", what, late));
    target = late == 1 ? n : c;
    live = late == 1 ? 2 : 1;
    wait_cycle(c0 + 4);
    review_target(what, target);
    ahb_read(A_COMMIT, data, error);
    if (error || data[20:16] != 5'(live) || slots.size() != live)
      fail($sformatf("%s: COMMIT reads %h during the rollback, the bench holds %0d slots, the case needs %0d",
                     what, data, slots.size(), live));
    hold_replay = 1'b0;
    wait_rollback_done();
    resumed = resume_cycle;
    expect_squashes(what, c0, cycle, c0 + 4, target);
    expect_closed(what, c0 + 4, resumed);
    if (beat_taken(c0, cycle, target, BEATS) < 0 || beat_taken(c0, cycle, target, BEATS + 1) >= 0)
      fail($sformatf("%s: the replay of image %0d is not exactly 16 beats", what, target));

    // the target stays live after resume, alone once C+8 may free C
    tick(FREE_MAX + 12);
    ahb_read(A_COMMIT, data, error);
    if (error || data[20:16] != 5'd1 || slots.size() != 1 || slots[0].step != target)
      fail($sformatf("%s: COMMIT reads %h after resume, the bench holds %0d slots, the case needs the target alone",
                     what, data, slots.size()));

    // a mismatch in the next image, partial in the slot after the target, goes to the target
    catch_up();
    image_pause_beat = 8;
    begin_image(PLAN_WRONG | PLAN_HOLD, d);
    more_records(2);
    while (image_beat < 8) tick();
    send_value_at(d, cycle + 1);
    wait_squash();
    review_target({what, ", mismatch in the partial image after it"}, target);
    image_pause_beat = BEATS;
    wait_rollback_done();

    // a new checkpoint and a rollback to it
    catch_up();
    begin_image(PLAN_INPUT | PLAN_HOLD, e);
    more_records(3);
    end_image();
    set_plan(e + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(step);
    more_records(2);
    send_value_at(step, cycle + 1);
    wait_squash();
    review_target({what, ", rollback to the next checkpoint"}, e);
    wait_rollback_done();
    release_all_values();
  endtask

  // Review case 4. V(C+1) mismatches in c0 (target C), and P(C+20) is accepted in c0+delay, from c1 to the
  // squash cycle c4. Outcome 0: V(C+20) comes during the rollback, equal to that prediction. Outcomes 1
  // and 2: no value during the rollback, then after resume a new prediction that V(C+20) equals (1) or
  // differs from (2).
  task automatic review_squash_prediction_case(int delay, int outcome);
    int c;
    int step;
    int squashed;
    int c0;
    int sent;
    int rollbacks_before;
    int unsigned matches_before;
    int unsigned unpredicted_before;
    int unsigned mismatches_before;
    int unsigned errors_before;
    bit [127:0] value;
    bit [127:0] stale;
    bit [127:0] fresh;
    string what;
    what = $sformatf("review case 4, P(C+20) in c%0d, %s", delay,
                     outcome == 0 ? "V(C+20) during the rollback" : outcome == 1 ? "new prediction equal" : "new prediction different");
    note(what);
    case_start();
    begin_image(PLAN_NO_INPUT | PLAN_HOLD, c);
    end_image();
    set_plan(c + 1, PLAN_WRONG | PLAN_HOLD);
    for (int s = c + 2; s <= c + 20; s++) set_plan(s, PLAN_NO_INPUT | PLAN_HOLD);
    for (int i = 1; i <= 20; i++) enter_plain_step(step);
    squashed = c + 20;
    if (step != squashed) fail($sformatf("%s: bench entered steps up to %0d, C is %0d", what, step, c));
    value = step_value[ring(squashed)];
    stale = outcome == 1 ? ~value : value;
    fresh = outcome == 2 ? ~value : value;
    tick(4);
    matches_before = expected_count[C_MATCHES];
    unpredicted_before = expected_count[C_NO_PREDICTION];
    mismatches_before = expected_count[C_MISMATCHES];
    errors_before = expected_count[C_PROTOCOL];
    c0 = cycle + 1;
    case_c0 = c0;
    send_value_at(c + 1, c0);
    send_raw_at(1'b0, squashed, stale, c0 + delay);
    if (outcome == 0) send_value_at(squashed, c0 + 8);
    wait_cycle(c0 + 8);
    wait_rollback_done();
    expect_squashes(what, c0, cycle, c0 + 4, c);
    if (outcome == 0) begin
      if (counted_since(C_MATCHES, matches_before) != 0 || counted_since(C_NO_PREDICTION, unpredicted_before) != 1)
        fail($sformatf("%s: the bench counted %0d matches, %0d without prediction, the case needs no prediction", what,
                       counted_since(C_MATCHES, matches_before), counted_since(C_NO_PREDICTION, unpredicted_before)));
    end else begin
      // the new prediction after resume, then V(C+20)
      catch_up();
      rollbacks_before = rollback_count;
      send_raw_at(1'b0, squashed, fresh, cycle + 1);
      sent = cycle + 3;
      send_value_at(squashed, sent);
      wait_cycle(sent + SQUASH_LIMIT + 2);
      if (outcome == 1) begin
        if (rollback_count != rollbacks_before || counted_since(C_MATCHES, matches_before) != 1)
          fail($sformatf("%s: %0d rollbacks and %0d matches after V(C+20), the case needs a match", what,
                         rollback_count - rollbacks_before, counted_since(C_MATCHES, matches_before)));
      end else begin
        if (rollback_count != rollbacks_before + 1 || counted_since(C_MISMATCHES, mismatches_before) != 2)
          fail($sformatf("%s: %0d rollbacks and %0d mismatches after V(C+20), the case needs a mismatch and a rollback",
                         what, rollback_count - rollbacks_before, counted_since(C_MISMATCHES, mismatches_before)));
        expect_target(c, {what, ", rollback after V(C+20)"});
        if (!traced(sent + SQUASH_LIMIT).squash || traced(sent + SQUASH_LIMIT).squash_step != 8'(c))
          fail($sformatf("%s: no resolve_squash with step %h four cycles after V(C+20)", what, 8'(c)));
        wait_rollback_done();
      end
    end
    if (counted_since(C_PROTOCOL, errors_before) != 0)
      fail($sformatf("%s: the bench counted %0d protocol errors", what, counted_since(C_PROTOCOL, errors_before)));
    tick(4);
    review_counter(what, C_MATCHES);
    review_counter(what, C_NO_PREDICTION);
    review_counter(what, C_MISMATCHES);
    review_counter(what, C_PROTOCOL);
    release_all_values();
  endtask

  // REQUESTS THAT MEET
  task automatic test_cases();
    int received_delays[3] = '{2, 4, 10};
    int step;
    int a;
    int b;
    int planned;
    bit [31:0] data;
    bit error;
    bring_up();
    steady_profile();
    cluster_enable = 1'b1;
    while (!first_image_complete) tick();
    tick(20);

    // prediction then value in the next cycle: compared
    set_plan(max_entered + 1, PLAN_NO_INPUT | PLAN_HOLD);
    enter_plain_step(step);
    send_raw_at(1'b0, step, step_value[ring(step)], cycle + 1);
    send_value_at(step, cycle + 2);
    tick(10);
    check_counter(C_MATCHES);

    // value then prediction in the next cycle: no prediction, and a protocol error
    set_plan(max_entered + 1, PLAN_NO_INPUT | PLAN_HOLD);
    enter_plain_step(step);
    send_value_at(step, cycle + 1);
    send_raw_at(1'b0, step, step_value[ring(step)], cycle + 2);
    tick(10);
    check_counter(C_NO_PREDICTION);
    check_counter(C_PROTOCOL);

    // values in the three cycles after a mismatching value still read their predictions
    begin
      int z;
      int older;
      int first;
      catch_up();
      checkpoint_now(z);
      set_plan(z + 1, PLAN_WRONG | PLAN_HOLD);
      set_plan(z + 2, PLAN_NO_INPUT | PLAN_HOLD);
      enter_plain_step(older);
      enter_plain_step(step);
      tick(10);
      checkpoint_now(a);
      set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
      set_plan(a + 2, PLAN_INPUT | PLAN_HOLD);
      set_plan(a + 3, PLAN_WRONG | PLAN_HOLD);
      set_plan(a + 4, PLAN_NO_INPUT | PLAN_HOLD);
      set_plan(a + 5, PLAN_INPUT | PLAN_HOLD);
      for (int i = 0; i < 5; i++) enter_plain_step(first);
      tick(10);
      first = cycle + 1;
      send_value_at(a + 1, first);
      send_value_at(a + 2, first + 1);
      send_value_at(a + 3, first + 2);
      send_value_at(a + 4, first + 3);
      // a prediction in the squash cycle for a step before the target is written
      send_raw_at(1'b0, step, step_value[ring(step)], first + 4);
      send_value_at(a + 5, first + 5);
      wait_squash();
      expect_target(a, "mismatch followed by values in its pipeline");
      wait_rollback_done();
      if (dropped_mismatches == 0) fail("the mismatch after the first was not dropped");
      release_value(step);
      tick(20);
      check_counter(C_MATCHES);
      check_counter(C_MISMATCHES);
      check_counter(C_NO_PREDICTION);

      // an older mismatch two cycles after the first retargets
      catch_up();
      checkpoint_now(a);
      set_plan(a + 1, PLAN_WRONG | PLAN_HOLD);
      enter_plain_step(step);
      tick(10);
      first = cycle + 1;
      send_value_at(a + 1, first);
      send_value_at(older, first + 2);
      wait_squash();
      wait_squash();
      expect_target(z, "older mismatch two cycles after the first");
      wait_rollback_done();
      tick(20);
    end

    counterexample_cases();

    // commit reaching a checkpoint during a rollback: the freeing waits for resume
    catch_up();
    checkpoint_now(a);
    set_plan(a + 1, PLAN_INPUT | PLAN_HOLD);
    enter_plain_step(step);
    tick(10);
    checkpoint_now(b);
    set_plan(b + 1, PLAN_WRONG | PLAN_HOLD);
    enter_plain_step(planned);
    tick(20);
    hold_restore = 1'b1;
    send_value_at(planned, cycle + 1);
    wait_squash();
    release_value(step);
    tick(40);
    if (commit_abs < b) fail("commit did not reach the target's step during the rollback");
    ahb_read(A_COMMIT, data, error);
    if (error || data[20:16] != 5'(slots.size()))
      fail($sformatf("COMMIT reads %h during the rollback, %0d slots are live", data, slots.size()));
    hold_restore = 1'b0;
    wait_rollback_done();
    tick(40);
    release_all_values();

    // the second review's cases 1 and 4
    foreach (received_delays[i]) review_received_case(received_delays[i]);
    for (int delay = 1; delay <= 4; delay++)
      for (int outcome = 0; outcome <= 2; outcome++) review_squash_prediction_case(delay, outcome);
    steady_profile();

    commit_span_case();
    final_checks();
  endtask
