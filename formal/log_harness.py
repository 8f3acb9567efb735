#!/usr/bin/env python3
"""Writes the proof harness of the log's data macro write enable: a copy of rtl/rbu_log.sv with its environment's
rules as assumptions and the property as an assertion, and stubs of the macros and the clock gate.

The property: a walk reads a record only at a position that a capture has written since the last reset and that no
walk has read since. Every write of a macro is then overwritten before the next read of its address, so a write
enable that is also high in the cycles of a walk read (the mutant) changes no read data. Assumptions, each a rule of
the log's environment that the rest of the unit must keep and that is not proved here:

- a capture writes no record while the log holds 512, and none during a walk;
- a walk's target, retargets included, lies between the tail and the head that follow each cycle of the walk, so
  a tail move never passes it;
- a tail move goes to a position between the tail and the head that follows the cycle.

Usage: log_harness.py RTL_DIR OUT_FILE [bad]. With 'bad', the walk's target rule and the strengthening invariants are
left out, and a bounded check must find a read of a record that was not written since its last read.
"""
import sys


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"rbu_log.sv: expected one '{old}', found {text.count(old)}")
    return text.replace(old, new)


STUBS = """
// Stubs: the property involves no data, and every gated clock but the marks' runs with clk.
module rbu_clock_gate (input logic clk, input logic enable, input logic scan_en, output logic gated_clk);
  assign gated_clk = clk;
endmodule

module rbu_sram_log_data (input logic clk, input logic enable, input logic write, input logic [7:0] address,
                          input logic [63:0] write_data, output logic [63:0] read_data);
  assign read_data = '0;
endmodule

module rbu_sram_log_tag (input logic clk, input logic enable, input logic write, input logic [7:0] address,
                         input logic [31:0] write_data, output logic [31:0] read_data);
  assign read_data = '0;
endmodule
"""

PROPERTY = """
  // PROOF HARNESS
  logic reset_seen = 1'b0;
  logic [8:0] tracked_choice;                // undriven, so free in every step
  logic [8:0] tracked;                       // one record index, any, chosen in the first step
  always_ff @(posedge clk) begin
    if (!reset_seen) tracked <= tracked_choice;
  end
  logic tracked_live = 1'b0;                 // written by a capture since reset or its last read
  logic [9:0] head_next;                     // the head after this cycle's write or walk read
  assign head_next = issue ? head_below : head_now;
  logic [9:0] tail_next;                     // the tail after this cycle's move
  assign tail_next = tail_write ? marks[tail_slot] : tail;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
      tracked_live <= 1'b0;
    end else if (write_valid && head[8:0] == tracked) begin
      tracked_live <= 1'b1;
    end else if (issue && head_below[8:0] == tracked) begin
      tracked_live <= 1'b0;
    end
  end

  always_comb begin
    if (!reset_seen) assume (core_reset);
    if (reset_seen && !core_reset) begin
      assume (!(write_valid && (head - tail) == 10'd512));
      assume (!(write_valid && walking));
      WALK_RULE
      if (tail_write) assume ((marks[tail_slot] - tail) <= (head_next - tail));
      assert (!(issue && head_below[8:0] == tracked && !tracked_live));
      INVARIANTS
      // A read of the tracked index after a record was written there, for the cover run
      cover (issue && head_below[8:0] == tracked && tracked_live && head_below[8:0] != 9'd0);
    end
  end
"""

# Strengthening invariants, which the induction needs: the log holds at most 512 records, a walk's target lies
# between the tail and the head, and every record index between them has been written since its last read.
INVARIANTS = """assert ((head - tail) <= 10'd512);
      assert (head_below == head - 10'd1);
      assert (!walking || (head - target) <= (head - tail));
      assert (!((9'(tracked - tail[8:0]) < 10'(head - tail) || (head - tail) == 10'd512) && !tracked_live));"""

WALK_RULE = ("if (walk_start) assume ((head_next - marks[walk_slot]) <= (head_next - tail_next));\n"
             "      else if (walking) assume ((head_next - target) <= (head_next - tail_next));")


def main():
    rtl, out = sys.argv[1:3]
    bad = len(sys.argv) > 3 and sys.argv[3] == "bad"
    text = open(f"{rtl}/rbu_log.sv").read()
    text = replace_once(text, "  always_ff @(posedge mark_clock) begin\n    marks[mark_slot] <= head;",
                        "  always_ff @(posedge clk) begin\n    if (mark_write) marks[mark_slot] <= head;")
    # The RTL's own checks are simulation checks; the harness states its own rules.
    start = text.index("  // CHECKS")
    end = text.rindex("endmodule")
    prop = PROPERTY.replace("WALK_RULE", "" if bad else WALK_RULE).replace("INVARIANTS", "" if bad else INVARIANTS)
    text = text[:start] + prop + "\n" + text[end:]
    with open(out, "w") as handle:
        handle.write("// Generated by formal/log_harness.py from rtl/rbu_log.sv; do not edit.\n" + text + STUBS)


main()
