// The log's environment rules, which the proof of make log-proof assumes, checked in every cycle of the bench's
// runs from inside each lane's log. Bound into rbu_log by make log-rules; the design is unchanged.
module rbu_log_rules (
  input logic       clk,
  input logic       core_reset,
  input logic       write_valid,
  input logic       walking,
  input logic       walk_start,
  input logic       issue,
  input logic       tail_write,
  input logic [3:0] walk_slot,
  input logic [3:0] tail_slot,
  input logic [9:0] head,
  input logic [9:0] head_now,
  input logic [9:0] head_below,
  input logic [9:0] tail,
  input logic [9:0] target,
  input logic [9:0] marks [16]
);

`ifdef RBU_LOG_RULES_BAD
  // A wrong limit, one record short, which run logfull must break
  localparam logic [9:0] FULL = 10'd511;
`else
  localparam logic [9:0] FULL = 10'd512;
`endif

  logic [9:0] head_next;
  logic [9:0] tail_next;
  bit         armed = 1'b0;

  assign head_next = issue ? head_below : head_now;
  assign tail_next = tail_write ? marks[tail_slot] : tail;

  always @(posedge clk) begin
    if (core_reset) begin
      armed <= 1'b1;
    end else if (armed) begin
      if (write_valid && (head - tail) >= FULL)
        $error("LOG RULE %m: a capture into a log holding %0d records", head - tail);
      if (write_valid && walking)
        $error("LOG RULE %m: a capture during a walk");
      if (walk_start && (head_next - marks[walk_slot]) > (head_next - tail_next))
        $error("LOG RULE %m: walk target %0d outside tail %0d and head %0d", marks[walk_slot], tail_next, head_next);
      if (!walk_start && walking && (head_next - target) > (head_next - tail_next))
        $error("LOG RULE %m: walk target %0d passed by tail %0d or head %0d", target, tail_next, head_next);
      if (tail_write && (marks[tail_slot] - tail) > (head_next - tail))
        $error("LOG RULE %m: tail move to %0d outside tail %0d and head %0d", marks[tail_slot], tail, head_next);
    end
  end

endmodule

bind rbu_log rbu_log_rules u_log_rules (
  .clk         (clk),
  .core_reset  (core_reset),
  .write_valid (write_valid),
  .walking     (walking),
  .walk_start  (walk_start),
  .issue       (issue),
  .tail_write  (tail_write),
  .walk_slot   (walk_slot),
  .tail_slot   (tail_slot),
  .head        (head),
  .head_now    (head_now),
  .head_below  (head_below),
  .tail        (tail),
  .target      (target),
  .marks       (marks)
);
