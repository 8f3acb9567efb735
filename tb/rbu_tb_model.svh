  // SIZES AND LIMITS
  localparam int POOL = 64;               // state locations per lane
  localparam int BUFFERS = 24;            // snapshot buffers, more than the live slots
  localparam int RING = 1024;             // per-step tables, indexed by step modulo RING
  localparam int LOG_RECORDS = 512;
  localparam int MARK_LIMIT = 256;
  localparam int WINDOW = 64;
  localparam int SLOTS = 16;
  localparam int BEATS = 16;
  localparam int SPACING = 128;
  localparam int SPAN = 192;              // commit stays below base + SPAN until the next checkpoint completes
  localparam int SQUASH_LIMIT = 4;
  localparam int RESTORE_LIMIT = 6;
  localparam int RESTORE_DELAY = 5;       // first restore_valid five cycles after an uncontended squash
  localparam int REPLAY_DELAY = 6;        // image_out_valid six cycles after the last restore record
  localparam int REPLAY_EMPTY_DELAY = 7;  // or seven after the squash when no lane has a record
  localparam int COMMIT_DELAY = 3;        // commit passes a step three cycles after its value at the earliest
  localparam int RESUME_DELAY = 2;        // resume two cycles after the 16th beat
  localparam int RESET_EDGES = 4;         // outputs at reset values within this many edges
  localparam int FIRST_TRANSFER_EDGE = 4; // first clk edge after rst_n rises that takes a transfer
  localparam int FREE_MIN = 2;            // a freeing takes effect 2 to 4 cycles after its condition
  localparam int FREE_MAX = 4;
  localparam int FREE_GAP = 4;            // and at most one slot is freed every 4 cycles
  localparam int RELEASE_DELAY = 3;       // a full log's capture_ready rises three cycles after a freeing
  localparam int COMMIT_SHOWN = 2;        // the first image's step shows two cycles after its beat 0
  localparam int RECORD_STATUS_DELAY = 4; // STATUS bit 0 set from this many cycles after a breaching record
  localparam int IMAGE_STATUS_DELAY = 5;  // after a breaching beat 0
  localparam int RESOLVE_STATUS_DELAY = 6; // after an ignored transfer or a mismatch with no complete checkpoint
  localparam int READ_STATUS_DELAY = 6;   // ECC bits after the log read of the record
  localparam int WALK_CREDITS = 5;        // a walk reads a record once the one this many places before it is taken
  localparam int STATUS_SYNC_EDGES = 3;   // hclk edges from a status change to IRQ_STATUS and irq
  localparam int COUNTERS = LANES + 8;     // CAPTURED per lane, then the eight unit counters
  localparam int HISTORY = 256;
  localparam int TRACE = 1024;

  localparam int RELEASE_SLACK = FIRST_TRANSFER_EDGE - 2;  // readies low up to this many edges after rst_n rises
  localparam int COMMIT_SLACK = 12;       // cycles the commit step may lag the values received
  localparam int COUNTER_LAG = 12;        // core cycles a counter may lag its port event

  localparam int C_ROLLBACKS = LANES;
  localparam int C_MISMATCHES = LANES + 1;
  localparam int C_MATCHES = LANES + 2;
  localparam int C_NO_PREDICTION = LANES + 3;
  localparam int C_ECC_CORRECTED = LANES + 4;
  localparam int C_ECC_UNCORRECTABLE = LANES + 5;
  localparam int C_PROTOCOL = LANES + 6;
  localparam int C_RESTORED = LANES + 7;

  localparam int PLAN_INPUT = 1;          // the step reads a cross-device input
  localparam int PLAN_WRONG = 2;          // its first prediction differs from the value
  localparam int PLAN_HOLD = 4;           // its value waits for the test
  localparam int PLAN_NO_INPUT = 8;

  localparam int IMAGE_IDLE = 0;
  localparam int IMAGE_FIRST = 1;         // beat 0 presented
  localparam int IMAGE_BEATS = 2;

  // REPORTING
  int error_count = 0;
  int max_errors = 5;
  bit verbose = 1'b0;
  int cycle = 0;
  string test_name = "";

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("BENCH cycle %0d: %s", cycle, message);
  endfunction

  // RANDOM NUMBERS
  bit [63:0] prng = 64'h9e37_79b9_7f4a_7c15;

  function automatic void seed_random(int value);
    prng = 64'h9e37_79b9_7f4a_7c15 ^ (64'(value) * 64'h0000_0100_0000_01b3);
    if (prng == 0) prng = 1;
    repeat (8) begin
      prng = prng ^ (prng << 13);
      prng = prng ^ (prng >> 7);
      prng = prng ^ (prng << 17);
    end
  endfunction

  function automatic bit [31:0] random32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[63:32];
  endfunction

  function automatic bit [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic bit [127:0] random128();
    return {random64(), random64()};
  endfunction

  function automatic bit [255:0] random256();
    return {random64(), random64(), random64(), random64()};
  endfunction

  function automatic int below(int n);
    if (n <= 1) return 0;
    return int'(random32() % n[31:0]);
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    return below(100) < percent;
  endfunction

  // TYPES
  typedef struct packed {
    int step;
    bit [15:0] address;
    bit [63:0] old_data;
    bit [63:0] new_data;
    bit [7:0] index;
    bit [1:0] fault;                      // 0 none, 1 single, 2 double
    bit [6:0] fault_a;
    bit [6:0] fault_b;
  } entry_t;

  typedef struct packed {
    int step;
    int buffer;
    bit complete;
    int start_cycle;
    int complete_cycle;
    int reach_cycle;                      // first cycle the commit port showed this step, 0 before
    int position;                         // slot index in the unit's ring of 16
  } slot_t;

  typedef struct packed {
    bit squash;
    bit [7:0] squash_step;
    bit resume;
    bit out_valid;
    bit [7:0] out_step;
    bit out_taken;
    bit [7:0] commit;
    bit [LANES-1:0] capture_ready;
    bit image_in_ready;
    bit [LANES-1:0] restore_valid;
    bit [LANES-1:0] restore_taken;
  } trace_t;

  typedef struct packed {
    int cycle;
    bit kind;
    int step;
    bit [127:0] value;
  } directed_t;

  typedef struct packed {
    int cycle;                            // cycle the mismatching value was accepted
    int step;
    int target;
    bit known;
  } mismatch_t;

  // KNOBS
  bit cluster_enable = 1'b0;
  bit [LANES-1:0] lanes_on = '1;
  int lane_percent = 100;
  int record_limit = 255;                 // records past the newest mark a lane may hold
  int record_threshold = 200;             // a lane this far past its mark asks for a checkpoint
  int spacing_limit = SPACING;
  bit auto_steps = 1'b1;
  int step_min = 4;
  int step_max = 16;
  bit auto_checkpoints = 1'b1;
  bit back_to_back = 1'b0;
  int interval_min = 2;
  int interval_max = 10;
  int beat_gap_percent = 0;
  int prediction_percent = 50;
  int mismatch_percent = 0;
  int latency_min = 8;
  int latency_max = 64;
  int restore_ready_percent = 100;
  int image_out_ready_percent = 100;
  int start_edges = 2;                    // first cycle after the core reset in which the cluster drives
  bit records_before_image = 1'b0;        // lanes may log before the first image after reset
  int checkpoint_at = -1;                 // cycle from which a checkpoint is forced
  int image_pause_beat = BEATS;           // beats from this one on wait
  int step_at = -1;                       // cycle at which a plain step is entered
  bit hold_restore = 1'b0;                // restore_ready low on every lane
  bit hold_replay = 1'b0;                 // image_out_ready low
  bit replay_ready_next = 1'b0;           // image_out_ready high in the next cycle, whatever the draw
  bit offer_abandoned = 1'b0;             // a partial image stays offered from squash to resume
  bit offer_in_reset = 1'b0;              // every port offers a transfer while the core is in reset
  bit directed_in_rollback = 1'b0;        // directed predictions stay queued through a squash

  // LANE STATE
  // Each lane's log is a ring indexed by log position, not a queue: an array
  // of queues whose size is not a power of two loses its entries in Verilator 5.046.
  localparam int LOG_RING = 1024;
  entry_t lane_log[LANES][LOG_RING];
  int log_first[LANES];
  int head[LANES];
  int tail_lazy[LANES];
  int tail_eager[LANES];
  int newest_mark[LANES];
  bit pending_valid[LANES];
  entry_t pending[LANES];
  bit [63:0] memory[LANES][POOL];
  bit [15:0] pool_address[LANES][POOL];
  bit [7:0] index_of[LANES][65536];
  bit [63:0] override_data[LANES][POOL];
  bit override_valid[LANES][POOL];

  // INJECTED FAULT, applied to the next record accepted on inject_lane
  bit inject_active = 1'b0;
  int inject_lane = 0;
  bit [6:0] inject_a = '0;
  bit [6:0] inject_b = '0;
  bit inject_double = 1'b0;
  int inject_applied_step = 0;

  // SLOTS
  slot_t slots[$];
  int ring_oldest = 0;                    // the unit's oldest slot index, moved on by every free
  int slot_mark[BUFFERS][LANES];
  bit [255:0] snap_regs[BUFFERS][BEATS];
  bit [63:0] snap_memory[BUFFERS][LANES][POOL];
  bit buffer_busy[BUFFERS];
  int eager_freed = 0;

  // STEPS
  bit [127:0] step_value[RING];
  bit [127:0] step_predicted[RING];
  bit step_pred_valid[RING];
  bit step_received[RING];
  int step_received_cycle[RING];
  bit step_input[RING];
  bit step_hold[RING];
  bit step_wrong[RING];
  bit step_queued[RING];
  int step_due[RING];
  int value_queue[$];
  int plan[int];
  directed_t directed_q[$];

  // CLUSTER
  int cur_step = 0;
  int max_entered = 0;
  int last_image_step = 0;
  bit image_seen = 1'b0;
  bit first_image_complete = 1'b0;
  int step_timer = 0;
  int steps_since_image = 0;
  int checkpoint_interval = 4;
  int image_state = IMAGE_IDLE;
  int image_beat = 0;
  int image_step = 0;
  bit image_valid_held = 1'b0;
  bit abandoned_offer = 1'b0;
  int abandoned_beat = 0;
  int abandoned_offers = 0;
  bit [255:0] image_data[BEATS];
  bit enter_pending = 1'b0;
  bit cluster_rollback = 1'b0;
  bit cluster_squash_seen = 1'b0;
  bit cluster_resume_seen = 1'b0;
  bit [255:0] regs[BEATS];
  int driven_resolve_step = 0;

  // UNIT MODEL
  bit reset_acted = 1'b0;
  bit model_in_reset = 1'b1;
  int reset_edges = 0;
  int release_edges = 0;
  int hclk_reset_edges = 0;
  int hclk_release_edges = 0;
  int core_reset_hclk_edges = 0;
  int core_release_hclk_edges = 0;
  bit unit_rollback = 1'b0;
  int target_step = 0;
  int target_buffer = 0;
  int squash_cycle = 0;
  int resume_cycle = -1000;
  bit uncontended = 1'b0;
  int first_restore_cycle[LANES];
  bit lane_had_records[LANES];
  int walk_done_cycle = -1;
  int restored_in_rollback = 0;
  int replay_rise_cycle = -1;             // first beat of the current target on image_out
  int replay_beats = 0;
  int replay_done_cycle = -1;
  bit stale_allowed = 1'b0;
  bit [7:0] stale_step = '0;
  bit squash_this_cycle = 1'b0;
  bit resume_this_cycle = 1'b0;
  bit commit_started = 1'b0;
  bit commit_jump_pending = 1'b0;
  int commit_jump_step = 0;
  int commit_jump_cycle = 0;
  int commit_abs = 0;
  int commit_stall = 0;
  int oldest_unreceived = 0;
  mismatch_t mismatches[$];
  int last_free_early = -1000;
  int last_free_late = -1000;
  bit release_pending = 1'b0;             // a freeing whose log release the lanes have not yet shown
  int release_early = 0;
  int release_late = 0;
  int release_tail[LANES];
`ifdef RBU_TB_INTERNAL_CHECKS
  int design_frees[$];                    // freeings seen inside the design that the bench has not yet made
`endif
  int capture_low_cycle = -1;
  bit [2:0] status_expected = '0;

  // STATUS LATENCY
  typedef struct packed {
    int index;
    int at;
  } status_set_t;

  status_set_t status_sets[$];            // bits 2:0 that STATUS shows from a later cycle
  int status_rise_cycle[3] = '{-1000, -1000, -1000};
  int status_shift_bit = -1;              // the bench's expectation of one bit moved, to show that its checks fail
  int status_shift = 0;                   // cycles
  int irq_status_shift_bit = -1;
  int irq_status_shift = 0;               // hclk edges
  int irq_shift = 0;                      // hclk edges
  bit rollback_trace[HISTORY];

  // Each lane's walk as the bench predicts its log reads.
  int walk_next[LANES];                   // the next read takes the position below this one
  int walk_limit[LANES];
  int walk_top[LANES];
  int walk_last_read[LANES];
  int walk_added[LANES][LOG_RING];        // squash that put each position in the walk
  int walk_taken[LANES][LOG_RING];        // cycle in which each position's restore record was accepted
  int walk_read_cycle[LANES][LOG_RING];

  // COUNTERS
  int unsigned expected_count[COUNTERS];
  int unsigned count_history[COUNTERS][HISTORY];
  bit [3:0] status_history[HISTORY];      // STATUS bits 3:0 as the bench expects them, one entry a cycle
  int count_reset_cycle = 0;

  // PORT TRACE, one entry a cycle for the directed cases
  trace_t trace[TRACE];

  // FIGURES AND STATISTICS
  bit measure_capture = 1'b0;
  longint capture_records = 0;
  longint capture_cycles = 0;
  bit measure_restore = 1'b0;
  longint restore_records = 0;
  longint restore_cycles = 0;
  int restore_window_first = -1;
  int restore_window_last = -1;
  int restore_window_records = 0;
  int squash_latency_max = 0;
  int restore_latency_max = 0;
  int rollback_count = 0;
  int retarget_count = 0;
  int resume_count = 0;
  int match_events = 0;
  int mismatch_events = 0;
  int squash_cycle_predictions = 0;
  int reentry_predictions = 0;
  int predictions_written = 0;            // predictions taken into the prediction register file
  int rollback_values = 0;
  int dropped_mismatches = 0;
  int resume_squashes = 0;

  // SAMPLED OUTPUTS
  logic [LANES-1:0] seen_capture_ready;
  logic [LANES-1:0] seen_restore_valid;
  logic [RECORD_BITS*LANES-1:0] seen_restore_record;
  logic seen_image_in_ready;
  logic seen_image_out_valid;
  logic [7:0] seen_image_out_step;
  logic [255:0] seen_image_out_data;
  logic seen_resolve_ready;
  logic seen_squash;
  logic [7:0] seen_squash_step;
  logic seen_resume;
  logic [7:0] seen_commit_step;
  logic [LANES-1:0] last_restore_valid = '0;
  logic [LANES-1:0] last_restore_taken = '0;
  logic [RECORD_BITS*LANES-1:0] last_restore_record = '0;
  logic last_image_out_valid = 1'b0;
  logic last_image_out_taken = 1'b0;
  logic [7:0] last_image_out_step = '0;
  logic [255:0] last_image_out_data = '0;
  bit last_valid = 1'b0;

  event cycle_done;

  // SMALL HELPERS
  function automatic int ring(int step);
    return step & (RING - 1);
  endfunction

  function automatic bit [87:0] record_bits(entry_t e);
    return {e.address, e.step[7:0], e.old_data};
  endfunction

  function automatic bit [63:0] restored_data(entry_t e);
    bit [63:0] data;
    data = e.old_data;
    if (e.fault == 2'd2) begin
      if (e.fault_a < 7'd64) data[e.fault_a[5:0]] = ~data[e.fault_a[5:0]];
      if (e.fault_b < 7'd64) data[e.fault_b[5:0]] = ~data[e.fault_b[5:0]];
    end
    return data;
  endfunction

  function automatic void count(int index);
    expected_count[index] = expected_count[index] + 1;
  endfunction

  function automatic void expect_status(int index, int at);
    if (index == status_shift_bit) at += status_shift;
    status_sets.push_back('{index: index, at: at});
  endfunction

  function automatic void apply_status_sets();
    for (int i = status_sets.size() - 1; i >= 0; i--) begin
      if (status_sets[i].at <= cycle) begin
        if (!status_expected[status_sets[i].index]) status_rise_cycle[status_sets[i].index] = cycle;
        status_expected[status_sets[i].index] = 1'b1;
        status_sets.delete(i);
      end
    end
  endfunction

  function automatic void expect_protocol_error(string reason, int at);
    count(C_PROTOCOL);
    expect_status(0, at);
    note($sformatf("protocol error expected: %s", reason));
  endfunction

  function automatic int live_records_eager(int lane);
    return head[lane] - tail_eager[lane];
  endfunction

  function automatic int live_records_lazy(int lane);
    return head[lane] - tail_lazy[lane];
  endfunction

  function automatic int live_slots_eager();
    return slots.size() - eager_freed;
  endfunction

  function automatic int window_base();
    if (commit_started) return commit_abs;
    if (commit_jump_pending) return commit_jump_step;
    return cur_step + 1;
  endfunction

  function automatic bit in_window(int step);
    return step >= window_base() && step < window_base() + WINDOW;
  endfunction

  // The cluster enters a step only while its prediction would be inside the window.
  function automatic bit below_edge(int step);
    return step < window_base() + WINDOW;
  endfunction

  function automatic int allocate_buffer();
    for (int b = 0; b < BUFFERS; b++) begin
      if (!buffer_busy[b]) begin
        buffer_busy[b] = 1'b1;
        return b;
      end
    end
    fail("bench ran out of snapshot buffers");
    return 0;
  endfunction

  function automatic int find_slot(int step);
    for (int i = 0; i < slots.size(); i++) if (slots[i].step == step) return i;
    return -1;
  endfunction

  function automatic bit lanes_at_mark();
    for (int l = 0; l < LANES; l++) if (head[l] > slot_mark[target_buffer][l]) return 1'b0;
    return 1'b1;
  endfunction

  // INITIALISATION
  function automatic void build_pools();
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < 65536; a++) index_of[l][a] = 8'hff;
      for (int i = 0; i < POOL; i++) begin
        bit [15:0] address;
        // The first lanes use the end addresses so every address bit toggles.
        if (i == 0 && l == 0) address = 16'h0000;
        else if (i == 0 && l == 1) address = 16'hffff;
        else begin
          address = random32();
          while (index_of[l][address] != 8'hff) address = random32();
        end
        pool_address[l][i] = address;
        index_of[l][address] = 8'(i);
        memory[l][i] = random64();
      end
    end
  endfunction

  function automatic void reset_model();
    for (int l = 0; l < LANES; l++) begin
      log_first[l] = 0;
      head[l] = 0;
      tail_lazy[l] = 0;
      tail_eager[l] = 0;
      newest_mark[l] = 0;
      pending_valid[l] = 1'b0;
      first_restore_cycle[l] = -1;
      lane_had_records[l] = 1'b0;
      for (int i = 0; i < POOL; i++) override_valid[l][i] = 1'b0;
    end
    slots.delete();
    ring_oldest = 0;
    for (int b = 0; b < BUFFERS; b++) buffer_busy[b] = 1'b0;
    eager_freed = 0;
    for (int s = 0; s < RING; s++) begin
      step_pred_valid[s] = 1'b0;
      step_received[s] = 1'b0;
      step_received_cycle[s] = 0;
      step_input[s] = 1'b0;
      step_hold[s] = 1'b0;
      step_wrong[s] = 1'b0;
      step_queued[s] = 1'b0;
      step_due[s] = 0;
    end
    value_queue.delete();
    directed_q.delete();
    max_entered = cur_step;
    last_image_step = cur_step;
    image_seen = 1'b0;
    first_image_complete = 1'b0;
    image_state = IMAGE_IDLE;
    image_valid_held = 1'b0;
    abandoned_offer = 1'b0;
    enter_pending = 1'b0;
    cluster_rollback = 1'b0;
    cluster_squash_seen = 1'b0;
    cluster_resume_seen = 1'b0;
    steps_since_image = 0;
    step_timer = 0;
    unit_rollback = 1'b0;
    walk_done_cycle = -1;
    replay_rise_cycle = -1;
    replay_beats = 0;
    replay_done_cycle = -1;
    stale_allowed = 1'b0;
    commit_started = 1'b0;
    commit_jump_pending = 1'b0;
    commit_abs = 0;
    commit_stall = 0;
    oldest_unreceived = cur_step + 1;
    mismatches.delete();
    last_free_early = -1000;
    last_free_late = -1000;
    release_pending = 1'b0;
`ifdef RBU_TB_INTERNAL_CHECKS
    design_frees.delete();
`endif
    capture_low_cycle = -1;
    status_expected = '0;
    status_sets.delete();
    for (int l = 0; l < LANES; l++) begin
      walk_next[l] = 0;
      walk_limit[l] = 0;
      walk_top[l] = 0;
      walk_last_read[l] = -1000;
    end
    inject_active = 1'b0;
    last_valid = 1'b0;
    for (int c = 0; c < COUNTERS; c++) begin
      expected_count[c] = 0;
      for (int h = 0; h < HISTORY; h++) count_history[c][h] = 0;
    end
    for (int h = 0; h < HISTORY; h++) status_history[h] = '0;
    count_reset_cycle = cycle;
  endfunction

  function automatic void initialise_model();
    build_pools();
    for (int b = 0; b < BEATS; b++) regs[b] = random256();
    cur_step = 1000 + below(200);
    reset_model();
  endfunction

  // SAMPLING
  function automatic void sample_outputs();
    seen_capture_ready = capture_ready;
    seen_restore_valid = restore_valid;
    seen_restore_record = restore_record;
    seen_image_in_ready = image_in_ready;
    seen_image_out_valid = image_out_valid;
    seen_image_out_step = image_out_step;
    seen_image_out_data = image_out_data;
    seen_resolve_ready = resolve_ready;
    seen_squash = resolve_squash;
    seen_squash_step = resolve_squash_step;
    seen_resume = resolve_resume;
    seen_commit_step = resolve_commit_step;
  endfunction

  function automatic void drive_idle();
    capture_valid = '0;
    capture_record = '0;
    restore_ready = '0;
    image_in_valid = 1'b0;
    image_in_step = '0;
    image_in_data = '0;
    image_out_ready = 1'b0;
    resolve_valid = 1'b0;
    resolve_kind = 1'b0;
    resolve_step = '0;
    resolve_value = '0;
  endfunction

  function automatic void offer_everything();
    capture_valid = '1;
    for (int l = 0; l < LANES; l++) capture_record[RECORD_BITS*l +: RECORD_BITS] = 88'({random32(), random64()});
    restore_ready = '1;
    image_in_valid = 1'b1;
    image_in_step = 8'(random32());
    image_in_data = random256();
    image_out_ready = 1'b1;
    resolve_valid = 1'b1;
    resolve_kind = 1'(random32());
    resolve_step = 8'(random32());
    resolve_value = random128();
  endfunction

  // RESET CHECKS
  function automatic void check_reset_outputs();
    if (seen_capture_ready !== '0) fail($sformatf("capture_ready %b in reset", seen_capture_ready));
    if (seen_restore_valid !== '0) fail($sformatf("restore_valid %b in reset", seen_restore_valid));
    if (seen_image_in_ready !== 1'b0) fail("image_in_ready not low in reset");
    if (seen_image_out_valid !== 1'b0) fail("image_out_valid not low in reset");
    if (seen_resolve_ready !== 1'b0) fail("resolve_ready not low in reset");
    if (seen_squash !== 1'b0) fail("resolve_squash not low in reset");
    if (seen_resume !== 1'b0) fail("resolve_resume not low in reset");
    if (seen_commit_step !== 8'd0) fail($sformatf("resolve_commit_step %h in reset", seen_commit_step));
  endfunction

  function automatic void check_known();
    if ($isunknown(seen_capture_ready)) fail("capture_ready unknown");
    if ($isunknown(seen_restore_valid)) fail("restore_valid unknown");
    if ($isunknown(seen_image_in_ready)) fail("image_in_ready unknown");
    if ($isunknown(seen_image_out_valid)) fail("image_out_valid unknown");
    if ($isunknown(seen_resolve_ready)) fail("resolve_ready unknown");
    if ($isunknown(seen_squash)) fail("resolve_squash unknown");
    if ($isunknown(seen_resume)) fail("resolve_resume unknown");
    if ($isunknown(seen_commit_step)) fail("resolve_commit_step unknown");
  endfunction

  // OUTPUT HANDSHAKE STABILITY
  function automatic void check_held_outputs();
    if (!last_valid) return;
    for (int l = 0; l < LANES; l++) begin
      if (last_restore_valid[l] === 1'b1 && !last_restore_taken[l]) begin
        if (seen_restore_valid[l] !== 1'b1)
          fail($sformatf("lane %0d withdrew a restore record", l));
        else if (seen_restore_record[RECORD_BITS*l +: RECORD_BITS] !== last_restore_record[RECORD_BITS*l +: RECORD_BITS])
          fail($sformatf("lane %0d changed a restore record before it was accepted", l));
      end
    end
    if (last_image_out_valid === 1'b1 && !last_image_out_taken) begin
      if (seen_image_out_valid !== 1'b1) fail("image_out withdrew a beat");
      else if (seen_image_out_step !== last_image_out_step || seen_image_out_data !== last_image_out_data)
        fail("image_out changed a beat before it was accepted");
    end
  endfunction

  // SQUASH AND RETARGET
  function automatic void handle_squash();
    int index;
    bit retarget;
    mismatch_t m;
    if (mismatches.size() == 0 || !mismatches[0].known) begin
      fail($sformatf("resolve_squash for step %h with no mismatch outstanding", seen_squash_step));
      return;
    end
    m = mismatches.pop_front();
    if (cycle != m.cycle + SQUASH_LIMIT)
      fail($sformatf("resolve_squash %0d cycles after the mismatching value for step %0d", cycle - m.cycle, m.step));
    if (seen_squash_step !== m.target[7:0])
      fail($sformatf("squash step %h, expected %h (target %0d for mismatch at step %0d)",
                     seen_squash_step, m.target[7:0], m.target, m.step));
    index = find_slot(m.target);
    if (index < 0) begin
      fail($sformatf("bench lost the target slot %0d", m.target));
      return;
    end
    retarget = unit_rollback;
    count(C_ROLLBACKS);
    rollback_count++;
    if (!retarget && cycle == resume_cycle + 1) resume_squashes++;
    if (!retarget) begin
      if (cycle - m.cycle > squash_latency_max) squash_latency_max = cycle - m.cycle;
      unit_rollback = 1'b1;
      squash_cycle = cycle;
      uncontended = 1'b1;
      restored_in_rollback = 0;
      restore_window_first = -1;
      restore_window_last = -1;
      restore_window_records = 0;
    end else begin
      retarget_count++;
      uncontended = 1'b0;
      if (m.target >= target_step)
        fail($sformatf("retarget to step %0d is not older than target %0d", m.target, target_step));
      if (seen_image_out_valid === 1'b1) begin
        stale_allowed = 1'b1;
        stale_step = seen_image_out_step;
      end
    end

    // free the slots newer than the target
    while (slots.size() > index + 1) begin
      buffer_busy[slots[slots.size()-1].buffer] = 1'b0;
      void'(slots.pop_back());
    end
    if (eager_freed > index) eager_freed = index;
    target_step = m.target;
    target_buffer = slots[index].buffer;
    for (int l = 0; l < LANES; l++) begin
      newest_mark[l] = slot_mark[target_buffer][l];
      if (!retarget) begin
        lane_had_records[l] = head[l] > newest_mark[l];
        first_restore_cycle[l] = -1;
        for (int i = 0; i < POOL; i++) override_valid[l][i] = 1'b0;
      end
    end
    last_image_step = target_step;

    // walk extent
    for (int l = 0; l < LANES; l++) begin
      int from;
      from = retarget ? walk_limit[l] : head[l];
      if (!retarget) begin
        walk_next[l] = head[l];
        walk_top[l] = head[l];
      end
      for (int p = newest_mark[l]; p < from; p++) walk_added[l][p % LOG_RING] = cycle;
      walk_limit[l] = newest_mark[l];
    end

    // invalidate predictions from the target on
    for (int s = target_step; s <= max_entered; s++) step_pred_valid[ring(s)] = 1'b0;
    replay_beats = 0;
    replay_done_cycle = -1;
    replay_rise_cycle = -1;
    walk_done_cycle = lanes_at_mark() ? cycle : -1;
    squash_this_cycle = 1'b1;
    note($sformatf("%s to step %0d (mismatch at step %0d in cycle %0d)",
                   retarget ? "retarget" : "squash", target_step, m.step, m.cycle));
  endfunction

  // RESUME
  // Uncorrected old data stays in the lane, so it becomes the target's contents for that location,
  // and the contents of each older checkpoint back to the last record that wrote the location.
  function automatic void carry_uncorrected(int lane, int index);
    int t;
    t = find_slot(target_step);
    snap_memory[target_buffer][lane][index] = override_data[lane][index];
    for (int k = t - 1; k >= 0; k--) begin
      for (int p = slot_mark[slots[k].buffer][lane]; p < slot_mark[slots[k+1].buffer][lane]; p++)
        if (lane_log[lane][p % LOG_RING].index == 8'(index)) return;
      snap_memory[slots[k].buffer][lane][index] = override_data[lane][index];
    end
  endfunction

  function automatic void handle_resume();
    int differences;
    if (!unit_rollback) begin
      fail("resolve_resume outside a rollback");
      return;
    end
    if (replay_beats != BEATS || replay_done_cycle < 0 || replay_done_cycle >= cycle) begin
      fail($sformatf("resolve_resume after %0d replay beats", replay_beats));
      return;
    end
    if (cycle != replay_done_cycle + RESUME_DELAY)
      fail($sformatf("resolve_resume %0d cycles after the 16th beat", cycle - replay_done_cycle));
    if (!lanes_at_mark()) fail("resolve_resume with restore records outstanding");
    for (int b = 0; b < BEATS; b++)
      if (regs[b] !== snap_regs[target_buffer][b])
        fail($sformatf("register beat %0d differs from the checkpoint of step %0d after replay", b, target_step));
    differences = 0;
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < POOL; i++) begin
        bit [63:0] expected;
        expected = override_valid[l][i] ? override_data[l][i] : snap_memory[target_buffer][l][i];
        if (memory[l][i] !== expected) begin
          differences++;
          if (differences <= 3)
            fail($sformatf("lane %0d location %h holds %h after rollback, checkpoint of step %0d holds %h",
                           l, pool_address[l][i], memory[l][i], target_step, expected));
        end
      end
    end
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < POOL; i++)
        if (override_valid[l][i]) carry_uncorrected(l, i);
    resume_this_cycle = 1'b1;
    resume_cycle = cycle;
    resume_count++;
    note($sformatf("resume at step %0d, memories and registers match", target_step));
  endfunction

  // OUTPUT CHECKS
  function automatic void check_outputs();
    bit reset_window;
    bit first_transfer;
    reset_window = release_edges < FIRST_TRANSFER_EDGE - 1;
    first_transfer = release_edges == FIRST_TRANSFER_EDGE - 1;
    squash_this_cycle = 1'b0;
    resume_this_cycle = 1'b0;
    check_known();
    check_held_outputs();

    // squash and its deadline
    if (seen_squash === 1'b1) handle_squash();
    if (mismatches.size() > 0 && mismatches[0].known && cycle > mismatches[0].cycle + SQUASH_LIMIT) begin
      fail($sformatf("no squash within %0d cycles of the mismatch at step %0d", SQUASH_LIMIT, mismatches[0].step));
      void'(mismatches.pop_front());
    end

    // resume and its deadline
    if (seen_resume === 1'b1) handle_resume();
    if (unit_rollback && replay_done_cycle >= 0 && !resume_this_cycle && cycle > replay_done_cycle + RESUME_DELAY) begin
      fail("no resolve_resume after the 16th replay beat");
      replay_done_cycle = cycle;
    end

    // The two-flop synchronizer releases the core at the second clk edge after rst_n rises, and the
    // readies are low in the cycle after that only.
    if (first_transfer) begin
      if (seen_capture_ready !== '1) fail($sformatf("capture_ready %b in the second cycle after the core reset", seen_capture_ready));
      if (seen_image_in_ready !== 1'b1) fail("image_in_ready low in the second cycle after the core reset");
      if (seen_resolve_ready !== 1'b1) fail("resolve_ready low in the second cycle after the core reset");
    end

    // capture_ready
    check_release();
    for (int l = 0; l < LANES; l++) begin
      bit must_low;
      bit may_low;
      must_low = unit_rollback || reset_window || live_records_eager(l) >= LOG_RECORDS;
      may_low = must_low || live_records_lazy(l) >= LOG_RECORDS || release_edges <= RELEASE_SLACK ||
                cycle == capture_low_cycle;
      if (must_low && seen_capture_ready[l] !== 1'b0)
        fail($sformatf("capture_ready[%0d] high (rollback %0d, live %0d)", l, unit_rollback, live_records_eager(l)));
      if (!may_low && seen_capture_ready[l] !== 1'b1)
        fail($sformatf("capture_ready[%0d] low with %0d live records", l, live_records_lazy(l)));
    end

    // image_in_ready
    if (image_state == IMAGE_BEATS) begin
      if (unit_rollback && seen_image_in_ready !== 1'b0) fail("image_in_ready high in a rollback");
      if (!unit_rollback && seen_image_in_ready !== 1'b1)
        fail($sformatf("image_in_ready low before beat %0d of an image", image_beat));
    end else begin
      bit must_low;
      bit may_low;
      must_low = unit_rollback || reset_window || live_slots_eager() >= SLOTS;
      may_low = must_low || slots.size() >= SLOTS || release_edges <= RELEASE_SLACK;
      if (must_low && seen_image_in_ready !== 1'b0)
        fail($sformatf("image_in_ready high before a beat 0 (rollback %0d, live slots %0d)", unit_rollback, live_slots_eager()));
      if (!may_low && seen_image_in_ready !== 1'b1)
        fail($sformatf("image_in_ready low before a beat 0 with %0d live slots", slots.size()));
    end

    // resolve_ready
    if (reset_window && seen_resolve_ready !== 1'b0) fail("resolve_ready high in the cycle after the reset");
    if (release_edges > RELEASE_SLACK && seen_resolve_ready !== 1'b1) fail("resolve_ready low outside reset");

    // restore ports
    for (int l = 0; l < LANES; l++) begin
      if (seen_restore_valid[l] === 1'b1) begin
        if (!unit_rollback) fail($sformatf("restore_valid[%0d] outside a rollback", l));
        else if (head[l] <= slot_mark[target_buffer][l]) fail($sformatf("restore_valid[%0d] with no record past the mark", l));
        else if (first_restore_cycle[l] < 0) begin
          first_restore_cycle[l] = cycle;
          if (uncontended && cycle - squash_cycle > restore_latency_max) restore_latency_max = cycle - squash_cycle;
          if (uncontended && cycle != squash_cycle + RESTORE_DELAY)
            fail($sformatf("lane %0d: first restore record %0d cycles after squash", l, cycle - squash_cycle));
        end
      end
      if (unit_rollback && uncontended && lane_had_records[l] && first_restore_cycle[l] < 0 &&
          cycle >= squash_cycle + RESTORE_DELAY && seen_restore_valid[l] !== 1'b1) begin
        fail($sformatf("lane %0d: no restore record %0d cycles after squash (limit %0d)", l, RESTORE_DELAY, RESTORE_LIMIT));
        first_restore_cycle[l] = cycle;
      end
    end

    // image out
    if (seen_image_out_valid === 1'b1) begin
      if (!unit_rollback) fail("image_out_valid outside a rollback");
      else if (seen_image_out_step === target_step[7:0]) begin
        if (walk_done_cycle < 0 || cycle <= walk_done_cycle)
          fail("image_out_valid before every lane's last restore record was accepted");
        if (replay_beats >= BEATS) fail("image_out_valid after the 16th beat");
        if (replay_rise_cycle < 0) begin
          int expected;
          replay_rise_cycle = cycle;
          expected = restored_in_rollback > 0 ? walk_done_cycle + REPLAY_DELAY : squash_cycle + REPLAY_EMPTY_DELAY;
          if (uncontended && cycle != expected)
            fail($sformatf("image_out_valid rose in cycle %0d, expected %0d (%0d records restored, walks done in %0d, squash in %0d)",
                           cycle, expected, restored_in_rollback, walk_done_cycle, squash_cycle));
        end
      end else if (!(stale_allowed && seen_image_out_step === stale_step))
        fail($sformatf("image_out_step %h, target is %h", seen_image_out_step, target_step[7:0]));
    end

    check_commit();
  endfunction

  // COMMIT STEP
  function automatic void check_commit();
    bit [7:0] delta;
    if (!commit_started) begin
      if (commit_jump_pending && cycle >= commit_jump_cycle + COMMIT_SHOWN) begin
        if (seen_commit_step !== commit_jump_step[7:0])
          fail($sformatf("resolve_commit_step %h two cycles after beat 0 of the first image, step %h",
                         seen_commit_step, commit_jump_step[7:0]));
        commit_started = 1'b1;
        commit_abs = commit_jump_step;
        commit_jump_pending = 1'b0;
      end else if (seen_commit_step !== 8'd0)
        fail($sformatf("resolve_commit_step %h before the first image's step is shown", seen_commit_step));
      return;
    end
    delta = seen_commit_step - commit_abs[7:0];
    if (delta == 8'd1) begin
      if (commit_abs >= oldest_unreceived)
        fail($sformatf("resolve_commit_step passed step %0d, whose value has not been received", commit_abs));
      else if (cycle < step_received_cycle[ring(commit_abs)] + COMMIT_DELAY)
        fail($sformatf("resolve_commit_step passed step %0d %0d cycles after its value", commit_abs,
                       cycle - step_received_cycle[ring(commit_abs)]));
      if (slots.size() > 0 && commit_abs + 1 >= slots[eager_freed].step + SPAN)
        fail($sformatf("resolve_commit_step reached step %0d, %0d past the oldest live checkpoint",
                       commit_abs + 1, SPAN));
      commit_abs++;
      commit_stall = 0;
    end else if (delta != 8'd0) begin
      fail($sformatf("resolve_commit_step moved from %h to %h", commit_abs[7:0], seen_commit_step));
      commit_abs = commit_abs + int'(delta);
    end else if (commit_abs < oldest_unreceived && !commit_at_span()) begin
      commit_stall++;
      if (commit_stall == COMMIT_SLACK)
        fail($sformatf("resolve_commit_step stays at step %0d, values are received up to step %0d",
                       commit_abs, oldest_unreceived - 1));
    end else commit_stall = 0;
  endfunction

  // The commit step stops SPAN - 1 steps past the oldest live checkpoint until
  // that checkpoint is freed.
  function automatic bit commit_at_span();
    if (slots.size() == 0) return 1'b0;
    return commit_abs + 1 >= slots[0].step + SPAN;
  endfunction

  // STEP ENTRY
  function automatic void init_step(int step);
    int r;
    int flags;
    r = ring(step);
    flags = plan.exists(step) ? plan[step] : 0;
    if (plan.exists(step)) plan.delete(step);
    step_value[r] = random128();
    step_received[r] = 1'b0;
    step_pred_valid[r] = 1'b0;
    if (flags & PLAN_NO_INPUT) step_input[r] = 1'b0;
    else if (flags & (PLAN_INPUT | PLAN_WRONG)) step_input[r] = 1'b1;
    else step_input[r] = chance(prediction_percent);
    step_wrong[r] = (flags & PLAN_WRONG) != 0 || chance(mismatch_percent);
    step_hold[r] = (flags & PLAN_HOLD) != 0;
    step_due[r] = cycle + pick(latency_min, latency_max);
    step_queued[r] = 1'b1;
    value_queue.push_back(step);
    max_entered = step;
  endfunction

  // Returns 1 when the entry writes a prediction this cycle.
  function automatic bit enter_step(int step, bit checkpoint);
    int r;
    bit first;
    int flip;
    bit [63:0] noise;
    first = step > max_entered;
    cur_step = step;
    step_timer = pick(step_min, step_max);
    if (checkpoint) steps_since_image = 0;
    else begin
      steps_since_image++;
      regs[below(BEATS)] = random256();
    end
    if (first) init_step(step);
    r = ring(step);
    if (step_received[r] || !step_input[r] || !first_image_complete) return 1'b0;
    if (!first) begin
      step_wrong[r] = chance(mismatch_percent);
      reentry_predictions++;
    end
    resolve_valid = 1'b1;
    resolve_kind = 1'b0;
    resolve_step = step[7:0];
    driven_resolve_step = step;
    // Draw before the branch, so that the random sequence does not depend on the simulator. Verilator
    // evaluates calls in an untaken branch that assigns the same variable, and the standard does not.
    flip = below(128);
    noise = random64();
    if (step_wrong[r]) resolve_value = step_value[r] ^ (128'(1) << flip) ^ {noise, 64'd0};
    else resolve_value = step_value[r];
    return 1'b1;
  endfunction

  function automatic bit checkpoint_urgent();
    if (!image_seen) return 1'b1;
    if (checkpoint_at >= 0 && cycle >= checkpoint_at) return 1'b1;
    if (cur_step + 1 - last_image_step >= spacing_limit) return 1'b1;
    for (int l = 0; l < LANES; l++) if (head[l] - newest_mark[l] >= record_threshold) return 1'b1;
    return auto_checkpoints && back_to_back;
  endfunction

  function automatic bit checkpoint_due();
    return auto_checkpoints && steps_since_image >= checkpoint_interval;
  endfunction

  // Raises beat 0 of the image for the next step when every lane can finish its step now.
  function automatic bit start_image();
    int step;
    step = cur_step + 1;
    if (image_seen && !below_edge(step)) return 1'b0;
    for (int l = 0; l < LANES; l++)
      if (pending_valid[l] && seen_capture_ready[l] !== 1'b1) return 1'b0;
    regs[below(BEATS)] = random256();
    for (int b = 0; b < BEATS; b++) image_data[b] = regs[b];
    image_step = step;
    image_state = IMAGE_FIRST;
    image_beat = 0;
    checkpoint_at = -1;
    checkpoint_interval = pick(interval_min, interval_max);
    return 1'b1;
  endfunction

  // VALUE SELECTION
  function automatic void send_value();
    int chosen;
    int seen;
    chosen = -1;
    seen = 0;
    for (int i = 0; i < value_queue.size() && seen < 4; i++) begin
      int s;
      s = value_queue[i];
      if (step_hold[ring(s)] || step_due[ring(s)] > cycle || !in_window(s)) continue;
      seen++;
      if (chosen < 0 || chance(40)) chosen = i;
    end
    if (chosen < 0) return;
    begin
      int s;
      s = value_queue[chosen];
      value_queue.delete(chosen);
      step_queued[ring(s)] = 1'b0;
      resolve_valid = 1'b1;
      resolve_kind = 1'b1;
      resolve_step = s[7:0];
      resolve_value = step_value[ring(s)];
      driven_resolve_step = s;
    end
  endfunction

  function automatic void drop_from_queue(int step);
    for (int i = 0; i < value_queue.size(); i++) begin
      if (value_queue[i] == step) begin
        value_queue.delete(i);
        break;
      end
    end
    step_queued[ring(step)] = 1'b0;
  endfunction

  // INPUT DECISIONS
  function automatic void decide_inputs();
    bit port_used;
    bit [31:0] filler;
    port_used = 1'b0;
    resolve_valid = 1'b0;
    resolve_kind = 1'b0;

    // readies
    for (int l = 0; l < LANES; l++) restore_ready[l] = !hold_restore && chance(restore_ready_percent);
    // The draw is made first, so that a forced ready leaves the random sequence as it was.
    image_out_ready = !hold_replay && (chance(image_out_ready_percent) || replay_ready_next);
    if (!hold_replay) replay_ready_next = 1'b0;

    // a squash seen in the last cycle ends the cluster's speculation
    if (cluster_squash_seen) begin
      cluster_squash_seen = 1'b0;
      cluster_rollback = 1'b1;
      for (int l = 0; l < LANES; l++) pending_valid[l] = 1'b0;
      if (offer_abandoned && image_state == IMAGE_BEATS) begin
        abandoned_offer = 1'b1;
        abandoned_beat = image_beat;
      end
      image_state = IMAGE_IDLE;
      image_valid_held = 1'b0;
      enter_pending = 1'b0;
      if (!directed_in_rollback)
        for (int i = directed_q.size() - 1; i >= 0; i--)
          if (directed_q[i].kind == 1'b0) directed_q.delete(i);
    end
    if (cluster_resume_seen) begin
      cluster_resume_seen = 1'b0;
      cluster_rollback = 1'b0;
      abandoned_offer = 1'b0;
      cur_step = target_step - 1;
      enter_pending = 1'b1;
      image_step = target_step;
    end

    // directed resolve transfers
    if (directed_q.size() > 0 && directed_q[0].cycle <= cycle) begin
      directed_t d;
      d = directed_q.pop_front();
      resolve_valid = 1'b1;
      resolve_kind = d.kind;
      resolve_step = d.step[7:0];
      resolve_value = d.value;
      driven_resolve_step = d.step;
      port_used = 1'b1;
    end

    // steps and checkpoints; the step of an accepted beat 0 is always entered
    if (!cluster_rollback && enter_pending) begin
      if (!port_used) begin
        port_used = enter_step(image_step, 1'b1);
        enter_pending = 1'b0;
      end
    end else if (!cluster_rollback && cluster_enable) begin
      if (image_state == IMAGE_IDLE && (checkpoint_urgent() || (checkpoint_due() && step_timer == 0))) begin
        void'(start_image());
      end else if (image_state != IMAGE_FIRST && !port_used && !checkpoint_urgent() && !checkpoint_due() &&
                   ((auto_steps && step_timer == 0) || (step_at >= 0 && cycle >= step_at))) begin
        if (below_edge(cur_step + 1)) begin
          step_at = -1;
          port_used = enter_step(cur_step + 1, 1'b0);
        end
      end
      if (step_timer > 0) step_timer--;
    end
    if (!port_used) send_value();

    // lanes
    for (int l = 0; l < LANES; l++) begin
      if (!pending_valid[l] && !cluster_rollback && cluster_enable && lanes_on[l] &&
          (image_seen || records_before_image) &&
          head[l] - newest_mark[l] < record_limit && chance(lane_percent) &&
          (image_state != IMAGE_FIRST || seen_capture_ready[l] === 1'b1)) begin
        int i;
        i = below(POOL);
        pending[l].step = cur_step;
        pending[l].address = pool_address[l][i];
        pending[l].old_data = memory[l][i];
        pending[l].new_data = random64();
        pending[l].index = 8'(i);
        pending[l].fault = 2'd0;
        pending[l].fault_a = '0;
        pending[l].fault_b = '0;
        pending_valid[l] = 1'b1;
      end
      capture_valid[l] = pending_valid[l];
      // drawn under a valid too, for the same reason as in enter_step
      filler = random32();
      capture_record[RECORD_BITS*l +: RECORD_BITS] = pending_valid[l] ? record_bits(pending[l]) : {filler, 56'd0};
    end

    // image intake
    image_in_valid = 1'b0;
    image_in_step = 8'(random32());
    image_in_data = random256();
    if (!cluster_rollback) begin
      if (image_state == IMAGE_FIRST) begin
        image_in_valid = 1'b1;
        image_in_step = image_step[7:0];
        image_in_data = image_data[0];
      end else if (image_state == IMAGE_BEATS && image_beat < image_pause_beat &&
                   (image_valid_held || chance(100 - beat_gap_percent))) begin
        image_in_valid = 1'b1;
        image_in_data = image_data[image_beat];
      end
    end else if (abandoned_offer && abandoned_beat < BEATS) begin
      image_in_valid = 1'b1;
      image_in_data = image_data[abandoned_beat];
      abandoned_offers++;
    end
    image_valid_held = image_in_valid && image_state == IMAGE_BEATS;
  endfunction

  // TRANSFERS
  function automatic void accept_record(int lane);
    entry_t e;
    e = pending[lane];
    pending_valid[lane] = 1'b0;
    if (image_seen && head[lane] - newest_mark[lane] >= MARK_LIMIT)
      expect_protocol_error($sformatf("lane %0d record %0d past its mark", lane, head[lane] - newest_mark[lane] + 1),
                            cycle + RECORD_STATUS_DELAY);
    // positions of 72 or more flip nothing, and a equal to b flips one bit
    if (inject_active && inject_lane == lane) begin
      int flips;
      flips = 0;
      if (inject_a < 7'd72) begin
        e.fault_a = inject_a;
        flips = 1;
      end
      if (inject_double && inject_b < 7'd72 && inject_b != inject_a) begin
        if (flips == 0) e.fault_a = inject_b;
        else e.fault_b = inject_b;
        flips++;
      end
      e.fault = 2'(flips);
      inject_active = 1'b0;
      inject_applied_step = e.step;
    end
    if (head[lane] - log_first[lane] >= LOG_RING) fail($sformatf("bench log of lane %0d overflows", lane));
    lane_log[lane][head[lane] % LOG_RING] = e;
    head[lane]++;
    memory[lane][e.index] = e.new_data;
    count(lane);
    if (measure_capture) capture_records++;
  endfunction

  function automatic void accept_beat();
    if (image_state == IMAGE_FIRST) begin
      int b;
      if (image_seen && image_step - last_image_step > SPACING)
        expect_protocol_error($sformatf("image %0d steps after the previous one", image_step - last_image_step),
                              cycle + IMAGE_STATUS_DELAY);
      if (slots.size() == 0) begin
        commit_jump_pending = 1'b1;
        commit_jump_step = image_step;
        commit_jump_cycle = cycle;
        commit_started = 1'b0;
        oldest_unreceived = image_step;
      end
      b = allocate_buffer();
      slots.push_back('{step: image_step, buffer: b, complete: 1'b0, start_cycle: cycle,
                        complete_cycle: 0, reach_cycle: 0, position: (ring_oldest + slots.size()) % SLOTS});
      for (int l = 0; l < LANES; l++) begin
        slot_mark[b][l] = head[l];
        newest_mark[l] = head[l];
        for (int i = 0; i < POOL; i++) snap_memory[b][l][i] = memory[l][i];
      end
      for (int i = 0; i < BEATS; i++) snap_regs[b][i] = image_data[i];
      if (verbose) note($sformatf("beat 0 of step %0d, lane 0 mark %0d", image_step, head[0]));
      last_image_step = image_step;
      image_seen = 1'b1;
      image_state = IMAGE_BEATS;
      image_beat = 1;
      enter_pending = 1'b1;
    end else begin
      image_beat++;
      if (image_beat == BEATS) begin
        slot_t s;
        s = slots[slots.size()-1];
        s.complete = 1'b1;
        s.complete_cycle = cycle;
        slots[slots.size()-1] = s;
        image_state = IMAGE_IDLE;
        first_image_complete = 1'b1;
      end
    end
  endfunction

  function automatic void accept_restore(int lane);
    bit [87:0] got;
    entry_t e;
    bit [63:0] data;
    int index;
    got = seen_restore_record[RECORD_BITS*lane +: RECORD_BITS];
    if (!unit_rollback || head[lane] <= slot_mark[target_buffer][lane]) return;
    e = lane_log[lane][(head[lane] - 1) % LOG_RING];
    data = restored_data(e);
    if (got[87:72] !== e.address || got[71:64] !== e.step[7:0] || got[63:0] !== data)
      fail($sformatf("lane %0d restore record %h_%h_%h, expected %h_%h_%h (position %0d, step %0d)",
                     lane, got[87:72], got[71:64], got[63:0], e.address, e.step[7:0], data, head[lane] - 1, e.step));
    if (e.step < target_step)
      fail($sformatf("lane %0d restored a record of step %0d, before the target %0d", lane, e.step, target_step));
    head[lane]--;
    index = index_of[lane][got[87:72]];
    if (index == 8'hff) fail($sformatf("lane %0d restore address %h was never written", lane, got[87:72]));
    else begin
      memory[lane][index] = got[63:0];
      override_valid[lane][index] = e.fault == 2'd2;
      override_data[lane][index] = data;
    end
    walk_taken[lane][head[lane] % LOG_RING] = cycle;
    count(C_RESTORED);
    restored_in_rollback++;
    if (uncontended && measure_restore) begin
      if (restore_window_first < 0) restore_window_first = cycle;
      restore_window_last = cycle;
      restore_window_records++;
    end
  endfunction

  function automatic void accept_replay_beat();
    if (!unit_rollback) return;
    if (seen_image_out_step === target_step[7:0] && replay_beats < BEATS) begin
      if (seen_image_out_data !== snap_regs[target_buffer][replay_beats])
        fail($sformatf("replay beat %0d of step %0d differs from the image sent", replay_beats, target_step));
      regs[replay_beats] = seen_image_out_data;
      replay_beats++;
      if (replay_beats == BEATS) replay_done_cycle = cycle;
    end else if (stale_allowed && seen_image_out_step === stale_step) stale_allowed = 1'b0;
  endfunction

  function automatic void accept_resolve();
    int s;
    int r;
    s = driven_resolve_step;
    r = ring(s);
    if (resolve_kind == 1'b0) begin
      if (slots.size() == 0) expect_protocol_error("prediction with no slot live", cycle + RESOLVE_STATUS_DELAY);
      else if (unit_rollback && !(squash_this_cycle && squash_cycle == cycle)) expect_protocol_error($sformatf("prediction for step %0d in a rollback", s), cycle + RESOLVE_STATUS_DELAY);
      else if (!in_window(s)) expect_protocol_error($sformatf("prediction for step %0d outside the window at %0d", s, window_base()), cycle + RESOLVE_STATUS_DELAY);
      else if (s <= max_entered && step_received[r]) expect_protocol_error($sformatf("prediction for received step %0d", s), cycle + RESOLVE_STATUS_DELAY);
      else if (s <= max_entered && step_pred_valid[r]) expect_protocol_error($sformatf("second prediction for step %0d", s), cycle + RESOLVE_STATUS_DELAY);
      else begin
        if (s > max_entered) fail("bench predicted a step it never entered");
        step_pred_valid[r] = !(squash_this_cycle && s >= target_step);
        step_predicted[r] = resolve_value;
        predictions_written++;
        if (squash_this_cycle) squash_cycle_predictions++;
      end
    end else begin
      if (slots.size() == 0) expect_protocol_error("value with no slot live", cycle + RESOLVE_STATUS_DELAY);
      else if (!in_window(s)) expect_protocol_error($sformatf("value for step %0d outside the window at %0d", s, window_base()), cycle + RESOLVE_STATUS_DELAY);
      else if (s > max_entered) fail("bench sent a value for a step it never entered");
      else if (step_received[r]) expect_protocol_error($sformatf("second value for step %0d", s), cycle + RESOLVE_STATUS_DELAY);
      else begin
        step_received[r] = 1'b1;
        step_received_cycle[r] = cycle;
        if (unit_rollback) rollback_values++;
        while (oldest_unreceived <= max_entered && step_received[ring(oldest_unreceived)]) oldest_unreceived++;
        if (!step_pred_valid[r]) count(C_NO_PREDICTION);
        else if (step_predicted[r] == resolve_value) begin
          count(C_MATCHES);
          match_events++;
        end else begin
          count(C_MISMATCHES);
          mismatch_events++;
          mismatches.push_back('{cycle: cycle, step: s, target: 0, known: 1'b0});
        end
      end
    end
  endfunction

  // The target is chosen from the checkpoints complete by the cycle after the
  // value. A mismatch at or after the target of a rollback in progress, or of
  // an earlier mismatch still in the pipeline, starts nothing.
  function automatic void choose_target(int which);
    int index;
    int current;
    bit has_current;
    mismatch_t m;
    m = mismatches[which];
    has_current = unit_rollback;
    current = target_step;
    for (int j = 0; j < which; j++) begin
      has_current = 1'b1;
      current = mismatches[j].target;
    end
    if (has_current && m.step >= current) begin
      dropped_mismatches++;
      mismatches.delete(which);
      return;
    end
    index = -1;
    for (int i = slots.size() - 1; i >= 0; i--) begin
      if (slots[i].complete && slots[i].complete_cycle <= m.cycle + 1 && slots[i].step <= m.step) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      expect_protocol_error($sformatf("mismatch at step %0d with no complete checkpoint", m.step),
                            m.cycle + RESOLVE_STATUS_DELAY);
      capture_low_cycle = m.cycle + SQUASH_LIMIT;
      mismatches.delete(which);
    end else begin
      m.target = slots[index].step;
      m.known = 1'b1;
      mismatches[which] = m;
    end
  endfunction

  function automatic void process_transfers();
    for (int l = 0; l < LANES; l++)
      if (capture_valid[l] && seen_capture_ready[l] === 1'b1) accept_record(l);
    if (image_in_valid && seen_image_in_ready === 1'b1) begin
      if (cluster_rollback && abandoned_offer) begin
        fail($sformatf("review case 2: beat %0d of an abandoned image accepted during the rollback", abandoned_beat));
        abandoned_beat++;
      end else accept_beat();
    end
    for (int l = 0; l < LANES; l++)
      if (seen_restore_valid[l] === 1'b1 && restore_ready[l]) accept_restore(l);
    if (unit_rollback && walk_done_cycle < 0 && lanes_at_mark()) begin
      walk_done_cycle = cycle;
      if (uncontended && measure_restore && restore_window_first >= 0) begin
        restore_records += restore_window_records;
        restore_cycles += restore_window_last - restore_window_first + 1;
      end
    end
    if (seen_image_out_valid === 1'b1 && image_out_ready) accept_replay_beat();
    if (resolve_valid && seen_resolve_ready === 1'b1) accept_resolve();
    for (int i = 0; i < mismatches.size(); i++)
      if (!mismatches[i].known && cycle == mismatches[i].cycle + 1) begin
        choose_target(i);
        break;
      end

    // keep what the handshake checks need
    last_valid = 1'b1;
    last_restore_valid = seen_restore_valid;
    last_restore_record = seen_restore_record;
    for (int l = 0; l < LANES; l++) last_restore_taken[l] = seen_restore_valid[l] === 1'b1 && restore_ready[l];
    last_image_out_valid = seen_image_out_valid;
    last_image_out_step = seen_image_out_step;
    last_image_out_data = seen_image_out_data;
    last_image_out_taken = seen_image_out_valid === 1'b1 && image_out_ready;
  endfunction

  // WALK READS
  // A lane reads the next record of its walk in the first cycle after the squash that added it to the walk,
  // after the lane's previous read, and after the acceptance of the record five places before it. The ECC
  // bits and counters follow the read.
  function automatic void walk_reads();
    if (!unit_rollback) return;
    for (int l = 0; l < LANES; l++) begin
      int p;
      entry_t e;
      p = walk_next[l] - 1;
      if (p < walk_limit[l] || cycle <= walk_added[l][p % LOG_RING] || cycle <= walk_last_read[l]) continue;
      if (p + WALK_CREDITS < walk_top[l] &&
          (head[l] > p + WALK_CREDITS || walk_taken[l][(p + WALK_CREDITS) % LOG_RING] >= cycle)) continue;
      walk_next[l] = p;
      walk_last_read[l] = cycle;
      walk_read_cycle[l][p % LOG_RING] = cycle;
      e = lane_log[l][p % LOG_RING];
      if (e.fault == 2'd1) begin
        count(C_ECC_CORRECTED);
        expect_status(2, cycle + READ_STATUS_DELAY);
      end
      if (e.fault == 2'd2) begin
        count(C_ECC_UNCORRECTABLE);
        expect_status(1, cycle + READ_STATUS_DELAY);
      end
    end
  endfunction

  // STATUS HISTORY
  // The rollback bit of an expectation moved earlier is written into the cycles already recorded.
  function automatic void record_status();
    bit rollback_bit;
    apply_status_sets();
    rollback_trace[cycle % HISTORY] = unit_rollback;
    rollback_bit = unit_rollback;
    if (status_shift_bit == 3 && status_shift > 0)
      rollback_bit = cycle - status_shift > count_reset_cycle && rollback_trace[(cycle - status_shift) % HISTORY];
    status_history[cycle % HISTORY] = {rollback_bit, status_expected};
    if (status_shift_bit == 3 && status_shift < 0 && cycle + status_shift > count_reset_cycle)
      status_history[(cycle + status_shift) % HISTORY][3] = unit_rollback;
  endfunction

  // FREEING
  // The log release of a freeing reaches capture_ready RELEASE_DELAY cycles after the freeing.
  // At the ports the bench knows the freeing only as a window of cycles. Its own runs take the
  // cycle from inside the design and check it against that window.
  function automatic void free_oldest();
    int b;
    int step;
    b = slots[1].buffer;
    step = slots[0].step;
    buffer_busy[slots[0].buffer] = 1'b0;
    if (verbose) note($sformatf("free slot %0d, new oldest %0d, lane 0 tail %0d head %0d",
                               slots[0].step, slots[1].step, slot_mark[b][0], head[0]));
    void'(slots.pop_front());
    ring_oldest = (ring_oldest + 1) % SLOTS;
    if (eager_freed > 0) eager_freed--;
    for (int l = 0; l < LANES; l++) log_first[l] = slot_mark[b][l];
`ifdef RBU_TB_INTERNAL_CHECKS
    if (design_frees.size() > 0) begin
      int at;
      at = design_frees.pop_front();
      if (at < last_free_early || at > last_free_late)
        fail($sformatf("slot %0d freed in cycle %0d, expected in cycles %0d to %0d", step, at, last_free_early, last_free_late));
      return;
    end
    fail($sformatf("slot %0d not freed by cycle %0d", step, last_free_late));
`endif
    if (release_pending) apply_release();
    release_pending = 1'b1;
    release_early = last_free_early;
    release_late = last_free_late;
    for (int l = 0; l < LANES; l++) release_tail[l] = slot_mark[b][l];
  endfunction

`ifdef RBU_TB_INTERNAL_CHECKS
  // The freeing strobe is sampled before the bench drives this cycle's inputs. It depends on
  // registers only.
  function automatic void sample_design_free();
    int b;
    if (`RBU_TB_CORE.u_checkpoint.free !== 1'b1) return;
    if (slots.size() < design_frees.size() + 2) begin
      fail($sformatf("freeing with %0d live slots in the bench", slots.size() - design_frees.size()));
      return;
    end
    b = slots[design_frees.size() + 1].buffer;
    if (release_pending) apply_release();
    release_pending = 1'b1;
    release_early = cycle;
    release_late = cycle;
    for (int l = 0; l < LANES; l++) release_tail[l] = slot_mark[b][l];
    design_frees.push_back(cycle);
  endfunction
`endif

  function automatic void apply_release();
    for (int l = 0; l < LANES; l++) tail_lazy[l] = release_tail[l];
    release_pending = 1'b0;
  endfunction

  // A full lane that opens inside the window fixes the cycle of the freeing, so every other
  // full lane must open in the same cycle.
  function automatic void check_release();
    bit opened;
    opened = 1'b0;
    if (unit_rollback || release_edges <= RELEASE_SLACK || cycle == capture_low_cycle) return;
    for (int l = 0; l < LANES; l++)
      if (live_records_lazy(l) >= LOG_RECORDS && live_records_eager(l) < LOG_RECORDS && seen_capture_ready[l] === 1'b1)
        opened = 1'b1;
    if (!opened) return;
    if (release_pending) begin
      if (verbose) note($sformatf("logs open, freeing taken as cycle %0d (window %0d to %0d)",
                                  cycle - RELEASE_DELAY, release_early, release_late));
      apply_release();
    end else if (slots.size() >= 2) begin
      if (verbose) note($sformatf("logs open, freeing of slot %0d taken as cycle %0d", slots[0].step, cycle - RELEASE_DELAY));
      for (int l = 0; l < LANES; l++) tail_lazy[l] = slot_mark[slots[1].buffer][l];
    end
  endfunction

  // A freeing takes effect FREE_MIN to FREE_MAX cycles after the commit port
  // reaches the next complete checkpoint, FREE_GAP cycles after the one
  // before at the earliest, and waits for resume. The bench keeps a slot until
  // the latest cycle it may go, and also counts it gone from the earliest.
  function automatic int free_early(int index, int previous);
    int at;
    at = slots[index].reach_cycle + FREE_MIN;
    if (previous + FREE_GAP > at) at = previous + FREE_GAP;
    return at;
  endfunction

  function automatic void update_frees();
    int previous;
    for (int i = 1; i < slots.size(); i++) begin
      if (slots[i].complete && slots[i].complete_cycle < cycle && slots[i].reach_cycle == 0 &&
          commit_started && commit_abs >= slots[i].step) begin
        slot_t s;
        s = slots[i];
        s.reach_cycle = cycle;
        slots[i] = s;
        if (verbose) note($sformatf("commit reached slot %0d", s.step));
      end
    end
    while (!unit_rollback && mismatches.size() == 0 && slots.size() >= 2 && slots[1].reach_cycle > 0) begin
      int late;
      late = slots[1].reach_cycle + FREE_MAX;
      if (last_free_late + FREE_GAP > late) late = last_free_late + FREE_GAP;
      if (resume_cycle + FREE_MAX > late) late = resume_cycle + FREE_MAX;
      if (cycle < late) break;
      last_free_early = free_early(1, last_free_early);
      last_free_late = late;
      free_oldest();
    end
    if (release_pending && cycle + 1 >= release_late + RELEASE_DELAY) apply_release();
    eager_freed = 0;
    previous = last_free_early;
    while (eager_freed + 1 < slots.size() && slots[eager_freed+1].reach_cycle > 0 &&
           cycle >= free_early(eager_freed + 1, previous)) begin
      previous = free_early(eager_freed + 1, previous);
      eager_freed++;
    end

    // the tail that capture_ready may show from the next cycle on
    for (int l = 0; l < LANES; l++) tail_eager[l] = tail_lazy[l];
`ifndef RBU_TB_INTERNAL_CHECKS
    if (release_pending && cycle + 1 >= release_early + RELEASE_DELAY)
      for (int l = 0; l < LANES; l++) tail_eager[l] = release_tail[l];
    previous = last_free_early;
    for (int i = 1; i < slots.size() && slots[i].reach_cycle > 0; i++) begin
      previous = free_early(i, previous);
      if (cycle + 1 < previous + RELEASE_DELAY) break;
      for (int l = 0; l < LANES; l++) tail_eager[l] = slot_mark[slots[i].buffer][l];
    end
`endif
  endfunction

  // CYCLE
  function automatic void record_trace();
    trace_t t;
    t.squash = seen_squash === 1'b1;
    t.squash_step = seen_squash_step;
    t.resume = seen_resume === 1'b1;
    t.out_valid = seen_image_out_valid === 1'b1;
    t.out_step = seen_image_out_step;
    t.out_taken = seen_image_out_valid === 1'b1 && image_out_ready;
    t.commit = seen_commit_step;
    t.image_in_ready = seen_image_in_ready === 1'b1;
    for (int l = 0; l < LANES; l++) begin
      t.capture_ready[l] = seen_capture_ready[l] === 1'b1;
      t.restore_valid[l] = seen_restore_valid[l] === 1'b1;
      t.restore_taken[l] = seen_restore_valid[l] === 1'b1 && restore_ready[l];
    end
    trace[cycle % TRACE] = t;
  endfunction

  task automatic cycle_step();
    cycle++;
    sample_outputs();

    if (rst_n !== 1'b1) begin
      if (!model_in_reset) begin
        model_in_reset = 1'b1;
        note("core reset");
      end
      reset_model();
      drive_idle();
      if (offer_in_reset) offer_everything();
      if (reset_edges >= RESET_EDGES) begin
        reset_acted = 1'b1;
        check_reset_outputs();
      end
      ->cycle_done;
      return;
    end
    model_in_reset = 1'b0;
    if (!reset_acted) begin
      drive_idle();
      ->cycle_done;
      return;
    end

`ifdef RBU_TB_INTERNAL_CHECKS
    sample_design_free();
`endif
    check_outputs();
    if (release_edges >= start_edges) decide_inputs();
    else begin
      drive_idle();
      for (int l = 0; l < LANES; l++) restore_ready[l] = 1'b1;
      image_out_ready = 1'b1;
    end
    process_transfers();
    walk_reads();

    if (squash_this_cycle) cluster_squash_seen = 1'b1;
    if (resume_this_cycle) begin
      unit_rollback = 1'b0;
      stale_allowed = 1'b0;
      cluster_resume_seen = 1'b1;
    end
    update_frees();

    record_trace();

    // figures
    if (measure_capture && !unit_rollback && !cluster_rollback && !resume_this_cycle) capture_cycles++;
    for (int c = 0; c < COUNTERS; c++) count_history[c][cycle % HISTORY] = expected_count[c];
    record_status();
    ->cycle_done;
  endtask

  function automatic void dump_state();
    $display("BENCH state: cycle %0d step %0d entered %0d image %0d/%0d last image %0d slots %0d (eager freed %0d) commit %0d oldest unreceived %0d",
             cycle, cur_step, max_entered, image_state, image_beat, last_image_step, slots.size(), eager_freed,
             commit_abs, oldest_unreceived);
    $display("BENCH state: cluster enable %0d rollback %0d unit rollback %0d mismatches %0d enter pending %0d queue %0d directed %0d",
             cluster_enable, cluster_rollback, unit_rollback, mismatches.size(), enter_pending, value_queue.size(), directed_q.size());
    $display("BENCH state: lane 0 head %0d mark %0d tail %0d/%0d pending %0d ready %b image_in_ready %b",
             head[0], newest_mark[0], tail_eager[0], tail_lazy[0], pending_valid[0], seen_capture_ready, seen_image_in_ready);
    for (int i = 0; i < slots.size(); i++)
      $display("BENCH state: slot %0d step %0d complete %0d reach %0d", i, slots[i].step, slots[i].complete, slots[i].reach_cycle);
  endfunction

  // TEST HELPERS
  task automatic tick(int cycles = 1);
    repeat (cycles) @(cycle_done);
  endtask

  function automatic void set_plan(int step, int flags);
    plan[step] = flags;
  endfunction

  // Sends the value of an entered step in the given cycle, ahead of the random traffic.
  function automatic void send_value_at(int step, int at_cycle);
    drop_from_queue(step);
    step_hold[ring(step)] = 1'b0;
    directed_q.push_back('{cycle: at_cycle, kind: 1'b1, step: step, value: step_value[ring(step)]});
  endfunction

  function automatic void send_raw_at(bit kind, int step, bit [127:0] value, int at_cycle);
    directed_q.push_back('{cycle: at_cycle, kind: kind, step: step, value: value});
  endfunction

  function automatic void release_value(int step);
    step_hold[ring(step)] = 1'b0;
  endfunction

  function automatic void release_all_values();
    for (int s = oldest_unreceived; s <= max_entered; s++) step_hold[ring(s)] = 1'b0;
  endfunction

  task automatic wait_rollback_done(int limit = 20000);
    int start;
    start = cycle;
    while ((unit_rollback || cluster_rollback || mismatches.size() > 0 || cluster_squash_seen || cluster_resume_seen) &&
           cycle < start + limit) tick();
    if (cycle >= start + limit) fail("rollback did not finish");
  endtask

  task automatic wait_squash(int limit = 50);
    int start;
    int count_before;
    start = cycle;
    count_before = rollback_count;
    while (rollback_count == count_before && cycle < start + limit) tick();
    if (rollback_count == count_before) fail("expected squash did not come");
  endtask

  task automatic wait_beat_zero(int limit = 5000);
    int start;
    start = cycle;
    while (!(image_state == IMAGE_BEATS && image_beat == 1) && cycle < start + limit) tick();
    if (cycle >= start + limit) fail("no image started");
  endtask

  task automatic wait_images_idle(int limit = 5000);
    int start;
    start = cycle;
    while (image_state != IMAGE_IDLE && cycle < start + limit) tick();
    if (cycle >= start + limit) fail("image intake did not finish");
  endtask

  // Stops new work and waits until every value is in and every pending free has happened.
  task automatic quiesce(int limit = 30000);
    int start;
    bit busy;
    cluster_enable = 1'b0;
    start = cycle;
    do begin
      tick();
      busy = unit_rollback || cluster_rollback || mismatches.size() > 0 || image_state != IMAGE_IDLE ||
             directed_q.size() > 0 || enter_pending || cluster_squash_seen || cluster_resume_seen;
      for (int l = 0; l < LANES; l++) busy |= pending_valid[l];
      for (int i = 0; i < value_queue.size(); i++) busy |= !step_hold[ring(value_queue[i])];
      if (commit_started && commit_abs != oldest_unreceived) busy = 1'b1;
      if (commit_jump_pending) busy = 1'b1;
      if (slots.size() > 1 && slots[1].complete && oldest_unreceived >= slots[1].step) busy = 1'b1;
      if (eager_freed > 0 || release_pending) busy = 1'b1;
    end while (busy && cycle < start + limit);
    if (busy) begin
      dump_state();
      fail("unit did not go quiet");
    end
    tick(FREE_MAX + 8);
  endtask

  // Re-executes the steps a rollback undid, so that the next planned step is a new one.
  task automatic catch_up();
    int start;
    start = cycle;
    while (cur_step < max_entered && cycle < start + 20000) begin
      if (step_at < 0) step_at = cycle + 1;
      tick();
    end
    step_at = -1;
  endtask

  task automatic resume_traffic();
    cluster_enable = 1'b1;
  endtask
