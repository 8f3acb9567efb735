// Rollback sequencer, which chooses the target, squashes, retargets and runs the walks and replay.
module rbu_sequencer #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             core_reset,

  // RESOLVE
  input  logic [7:0]       transfer_step,        // cycle 1
  input  logic             mismatch,             // cycle 3
  input  logic             transfer_error,       // cycle 3

  // CHECKPOINT STORE
  input  logic [127:0]     slot_steps,
  input  logic [15:0]      slot_complete_next,
  input  logic [3:0]       oldest_slot,
  input  logic [7:0]       base_step,
  input  logic             image_error,
  input  logic             replay_done,
  output logic             rollback_start,
  output logic [3:0]       target_slot,
  output logic             replay_start,

  // LANES
  input  logic [LANES-1:0] walk_done,
  output logic             rollback,
  output logic             walk_start,

  // RESOLVE PORT
  output logic             resolve_squash,
  output logic [7:0]       resolve_squash_step,
  output logic             resolve_resume,

  // REGISTERS
  output logic [1:0]       event_protocol_error
);

  localparam int SLOTS = 16;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WALK = 2'd1;
  localparam logic [1:0] REPLAY = 2'd2;

  // AT OR BEFORE (cycle 1)
  // Steps compare relative to the oldest live checkpoint's step.
  logic [7:0]  step_offset;
  logic [15:0] at_or_before;
  logic [15:0] before_select;
  logic [15:0] before_qualify;

  assign step_offset = transfer_step - base_step;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      at_or_before[k] = 8'(slot_steps[8*k+:8] - base_step) <= step_offset;
    end
  end

  always_ff @(posedge clk) begin
    before_select <= at_or_before;
    before_qualify <= before_select;
  end

  // NEWEST COMPLETE CHECKPOINT (cycle 2)
  // Complete slots at or before the step form a run that starts at the oldest slot, and the
  // candidate is the last slot of that run. With all 16 slots in the run it ends before the oldest.
  logic [15:0] eligible;
  logic [15:0] newest;
  logic [15:0] candidate;
  logic [3:0]  candidate_slot;
  logic [3:0]  newest_slot;
  logic        candidate_any;

  assign eligible = before_select & slot_complete_next;

  always_comb begin
    newest_slot = 4'd0;
    for (int k = 0; k < SLOTS; k++) begin
      newest[k] = eligible[k] && (!eligible[(k + 1) % SLOTS] || oldest_slot == 4'((k + 1) % SLOTS));
      if (newest[k]) begin
        newest_slot = newest_slot | 4'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate <= newest;
    candidate_slot <= newest_slot;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      candidate_any <= 1'b0;
    end else begin
      candidate_any <= eligible != 16'd0;
    end
  end

  // QUALIFICATION (cycle 3)
  // During a rollback only a mismatch before the current target counts, and it retargets.
  logic [15:0] target;
  logic        target_reached;
  logic        qualified;
  logic        no_checkpoint;
  logic [7:0]  candidate_step;

  assign target_reached = (before_qualify & target) != 16'd0;
  assign qualified = mismatch && (!rollback || !target_reached);
  assign rollback_start = qualified && candidate_any;
  assign no_checkpoint = qualified && !candidate_any;

  always_comb begin
    candidate_step = 8'd0;
    for (int k = 0; k < SLOTS; k++) begin
      if (candidate[k]) begin
        candidate_step = candidate_step | slot_steps[8*k+:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rollback_start) begin
      target <= candidate;
      target_slot <= candidate_slot;
      resolve_squash_step <= candidate_step;
    end
  end

  // ROLLBACK CONTROL
  // walk_done comes back from the lanes through a register, so it is read from the second cycle
  // after walk_start, when every lane's copy has fallen.
  logic [1:0] phase;
  logic [1:0] settle;
  logic       walks_done;
  logic       begin_replay;
  logic       finish;

  assign begin_replay = phase == WALK && settle == 2'd0 && walks_done && !rollback_start;
  assign finish = phase == REPLAY && replay_done && !rollback_start;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase <= IDLE;
      settle <= 2'd0;
      walks_done <= 1'b0;
      rollback <= 1'b0;
      resolve_squash <= 1'b0;
      walk_start <= 1'b0;
      replay_start <= 1'b0;
      resolve_resume <= 1'b0;
    end else begin
      walks_done <= &walk_done;
      resolve_squash <= rollback_start;
      walk_start <= rollback_start;
      replay_start <= begin_replay;
      resolve_resume <= finish;
      if (rollback_start) begin
        phase <= WALK;
        settle <= 2'd2;
        rollback <= 1'b1;
      end else begin
        if (settle != 2'd0) begin
          settle <= settle - 2'd1;
        end
        if (begin_replay) begin
          phase <= REPLAY;
        end else if (finish) begin
          phase <= IDLE;
          rollback <= 1'b0;
        end
      end
    end
  end

  // PROTOCOL ERRORS
  // Resolve errors and a mismatch without a checkpoint come from one transfer, so they never
  // meet. An image error can meet one, so the event carries a count of up to two.
  logic transfer_breach;

  assign transfer_breach = transfer_error || no_checkpoint;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_protocol_error <= 2'd0;
    end else begin
      event_protocol_error <= 2'(transfer_breach) + 2'(image_error);
    end
  end

  // CHECKS
  // The checks wait for a first reset, because a simulation may start from any state.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset) begin
      assert (!(rollback_start && candidate == 16'd0))
        else $error("rollback started with no target");
      assert (!(rollback && phase == IDLE))
        else $error("rollback level high while idle");
    end
  end

endmodule
