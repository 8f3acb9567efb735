// Resolve port with the prediction store, value compare, received bits and commit step.
module rbu_resolve (
  input  logic         clk,
  input  logic         core_reset,

  // RESOLVE PORT
  input  logic         resolve_valid,
  output logic         resolve_ready,
  input  logic         resolve_kind,
  input  logic [7:0]   resolve_step,
  input  logic [127:0] resolve_value,
  output logic [7:0]   resolve_commit_step,

  // SEQUENCER AND CHECKPOINT STORE
  input  logic         rollback,
  input  logic         squash,
  input  logic [7:0]   squash_step,
  input  logic         commit_load,
  input  logic [7:0]   commit_load_step,
  input  logic [7:0]   base_step,
  output logic [7:0]   transfer_step,     // cycle 1
  output logic         mismatch,          // cycle 3
  output logic         match,
  output logic         no_prediction,
  output logic         transfer_error
);

  localparam int ENTRIES = 64;

  // PORT REGISTER (cycle 1)
  logic         port_valid;
  logic         port_kind;
  logic [7:0]   port_step;
  logic [127:0] port_value;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      resolve_ready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      resolve_ready <= 1'b1;
      port_valid <= resolve_valid && resolve_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_kind <= resolve_kind;
    port_step <= resolve_step;
    port_value <= resolve_value;
  end

  assign transfer_step = port_step;

  // ENTRY STATE (cycle 1)
  logic [ENTRIES-1:0] prediction_valid;
  logic [ENTRIES-1:0] received;
  logic               live;
  logic [1:0]         rollback_delay;
  logic [5:0]         entry;
  logic [7:0]         commit_now;
  logic [7:0]         window_offset;
  logic               in_window;
  logic               live_now;
  logic               blocked;
  logic               valid_bit;
  logic               received_bit;
  logic               is_prediction;
  logic               is_value;
  logic               prediction_allowed;
  logic               value_allowed;
  logic               prediction_ok;
  logic               value_ok;

  // A transfer accepted with the first image's beat 0 reaches its port register together with
  // commit_load, so it is checked against the new commit step.
  assign entry = port_step[5:0];
  assign commit_now = commit_load ? commit_load_step : resolve_commit_step;
  assign live_now = live || commit_load;
  assign window_offset = port_step - commit_now;
  assign in_window = window_offset < 8'd64;
  assign valid_bit = prediction_valid[entry];
  assign received_bit = received[entry];
  assign is_prediction = port_valid && !port_kind;
  assign is_value = port_valid && port_kind;

  // A prediction accepted after the squash cycle and up to resume is refused. The rollback level
  // two cycles back marks exactly those.
  assign blocked = rollback_delay[1];
  assign prediction_allowed = is_prediction && live_now && !blocked && in_window;
  assign value_allowed = is_value && live_now && in_window;
  assign prediction_ok = prediction_allowed && !received_bit && !valid_bit;
  assign value_ok = value_allowed && !received_bit;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      live <= 1'b0;
      rollback_delay <= 2'b00;
    end else begin
      live <= live_now;
      rollback_delay <= {rollback_delay[0], rollback};
    end
  end

  // PREDICTION FILES
  logic [63:0]  prediction_low;
  logic [63:0]  prediction_high;
  logic         write_enable;

  // Only a valid entry needs protecting, so the write skips the other checks.
  assign write_enable = is_prediction && !valid_bit;

  rbu_rf_prediction u_prediction_low (
    .clk           (clk),
    .read_enable   (is_value),
    .read_address  (entry),
    .read_data     (prediction_low),
    .write_enable  (write_enable),
    .write_address (entry),
    .write_data    (port_value[63:0])
  );

  rbu_rf_prediction u_prediction_high (
    .clk           (clk),
    .read_enable   (is_value),
    .read_address  (entry),
    .read_data     (prediction_high),
    .write_enable  (write_enable),
    .write_address (entry),
    .write_data    (port_value[127:64])
  );

  // SQUASH INVALIDATION
  // In the squash cycle and the one after, every entry whose step is at or after the target is
  // cleared, which also discards predictions accepted up to the squash cycle. Entries hold steps
  // from the commit step on, so the entries kept are those from commit[5:0] up to target[5:0].
  logic               squash_delay;
  logic               invalidating;
  logic [7:0]         target_lead;
  logic               target_ahead;
  logic               wrap;
  logic [ENTRIES-1:0] keep;
  logic [ENTRIES-1:0] invalidate;

  // The commit step trails the target by less than 64 and leads it by less than 192, so a
  // difference of 192 or more means that the target is ahead of the commit step.
  assign invalidating = squash || squash_delay;
  assign target_lead = resolve_commit_step - squash_step;
  assign target_ahead = target_lead >= 8'd192;
  assign wrap = resolve_commit_step[5:0] > squash_step[5:0];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (wrap) begin
        keep[e] = 6'(e) >= resolve_commit_step[5:0] || 6'(e) < squash_step[5:0];
      end else begin
        keep[e] = 6'(e) >= resolve_commit_step[5:0] && 6'(e) < squash_step[5:0];
      end
      invalidate[e] = invalidating && !(target_ahead && keep[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      squash_delay <= 1'b0;
    end else begin
      squash_delay <= squash;
    end
  end

  // VALID AND RECEIVED BITS, COMMIT
  logic               advance;
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] received_next;

  // Commit stops 191 steps past the oldest live checkpoint, or every step compare would alias while
  // the next image is incomplete or its freeing waits for resume. The hold is judged on this cycle's
  // step and base, so that a step waiting at 190 for its value still moves on to 191.
  logic commit_held;

  assign commit_held = 8'(resolve_commit_step - base_step) >= 8'd191;

  assign advance = received[resolve_commit_step[5:0]] && !commit_held;

  // Each entry checks its own received bit, which keeps the multiplexed lookups off the update
  // path. Setting a valid bit that is already set changes nothing, so that check is left out.
  logic [ENTRIES-1:0] set_valid;
  logic [ENTRIES-1:0] take;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      set_valid[e] = entry == 6'(e) && prediction_allowed && !received[e];
      take[e] = entry == 6'(e) && value_allowed && !received[e];
      valid_next[e] = (prediction_valid[e] || set_valid[e]) && !take[e] && !invalidate[e];
      received_next[e] = (received[e] || take[e]) && !(advance && resolve_commit_step[5:0] == 6'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      prediction_valid <= '0;
      received <= '0;
      resolve_commit_step <= 8'd0;
    end else begin
      prediction_valid <= valid_next;
      received <= received_next;
      if (commit_load) begin
        resolve_commit_step <= commit_load_step;
      end else if (advance) begin
        resolve_commit_step <= resolve_commit_step + 8'd1;
      end
    end
  end

  // COMPARE (cycle 2)
  logic         compare_valid;
  logic         compare_empty;
  logic         compare_error;
  logic [127:0] compare_value;
  logic         differs;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      compare_valid <= 1'b0;
      compare_empty <= 1'b0;
      compare_error <= 1'b0;
    end else begin
      compare_valid <= value_ok && valid_bit;
      compare_empty <= value_ok && !valid_bit;
      compare_error <= (is_prediction && !prediction_ok) || (is_value && !value_ok);
    end
  end

  always_ff @(posedge clk) begin
    compare_value <= port_value;
  end

  assign differs = {prediction_high, prediction_low} != compare_value;

  // OUTCOME (cycle 3)
  always_ff @(posedge clk) begin
    if (core_reset) begin
      mismatch <= 1'b0;
      match <= 1'b0;
      no_prediction <= 1'b0;
      transfer_error <= 1'b0;
    end else begin
      mismatch <= compare_valid && differs;
      match <= compare_valid && !differs;
      no_prediction <= compare_empty;
      transfer_error <= compare_error;
    end
  end

endmodule
