// Core-domain status, counters and error injection, reached over the host request handshake.
module rbu_regs #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             ahb_reset,
  input  logic             host_request,
  input  logic             host_write,
  input  logic [5:0]       host_address,
  input  logic [31:0]      host_wdata,
  output logic             host_acknowledge,
  output logic [31:0]      host_rdata,
  output logic [2:0]       status_bits,
  input  logic [LANES-1:0] event_captured,
  input  logic [LANES-1:0] event_restored,
  input  logic [LANES-1:0] event_ecc_corrected,
  input  logic [LANES-1:0] event_ecc_uncorrectable,
  input  logic [LANES-1:0] event_breach,
  input  logic             event_rollback,
  input  logic             event_mismatch,
  input  logic             event_match,
  input  logic             event_no_prediction,
  input  logic [1:0]       event_protocol_error,
  input  logic             rollback_active,
  input  logic [7:0]       commit_step,
  input  logic [4:0]       live_slots,
  output logic [LANES-1:0] inject_arm,
  output logic [6:0]       inject_a,
  output logic [6:0]       inject_b,
  output logic             inject_double,
  input  logic [LANES-1:0] inject_done
);

  localparam int COUNT_WIDTH = $clog2(LANES + 3);  // breaches of every lane plus two others

  // Word index above 0x100
  localparam logic [5:0] STATUS_INDEX            = 6'h00;
  localparam logic [5:0] INJECT_INDEX            = 6'h01;
  localparam logic [5:0] COMMIT_INDEX            = 6'h02;
  localparam logic [5:0] ROLLBACKS_INDEX         = 6'h04;
  localparam logic [5:0] MISMATCHES_INDEX        = 6'h05;
  localparam logic [5:0] MATCHES_INDEX           = 6'h06;
  localparam logic [5:0] NO_PREDICTION_INDEX     = 6'h07;
  localparam logic [5:0] ECC_CORRECTED_INDEX     = 6'h08;
  localparam logic [5:0] ECC_UNCORRECTABLE_INDEX = 6'h09;
  localparam logic [5:0] PROTOCOL_ERRORS_INDEX   = 6'h0A;
  localparam logic [5:0] RESTORED_INDEX          = 6'h0B;
  localparam logic [5:0] CAPTURED_INDEX          = 6'h10;

  function automatic logic [COUNT_WIDTH-1:0] ones(input logic [LANES-1:0] bits);
    logic [COUNT_WIDTH-1:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++)
      total = total + COUNT_WIDTH'(bits[lane]);
    return total;
  endfunction

  // EVENT REGISTERS
  logic [LANES-1:0] captured_events;
  logic [LANES-1:0] restored_events;
  logic [LANES-1:0] corrected_events;
  logic [LANES-1:0] uncorrectable_events;
  logic [LANES-1:0] breach_events;
  logic             rollback_event;
  logic             mismatch_event;
  logic             match_event;
  logic             no_prediction_event;
  logic [1:0]       protocol_error_event;

  // No reset: the senders hold their pulses low in reset, and a core reset of
  // three cycles or more flushes these and the counts below.
  always_ff @(posedge clk) begin
    captured_events      <= event_captured;
    restored_events      <= event_restored;
    corrected_events     <= event_ecc_corrected;
    uncorrectable_events <= event_ecc_uncorrectable;
    breach_events        <= event_breach;
    rollback_event       <= event_rollback;
    mismatch_event       <= event_mismatch;
    match_event          <= event_match;
    no_prediction_event  <= event_no_prediction;
    protocol_error_event <= event_protocol_error;
  end

  // EVENTS PER CYCLE
  logic [COUNT_WIDTH-1:0] restored_increment;
  logic [COUNT_WIDTH-1:0] corrected_increment;
  logic [COUNT_WIDTH-1:0] uncorrectable_increment;
  logic [COUNT_WIDTH-1:0] protocol_error_increment;

  always_ff @(posedge clk) begin
    restored_increment       <= ones(restored_events);
    corrected_increment      <= ones(corrected_events);
    uncorrectable_increment  <= ones(uncorrectable_events);
    protocol_error_increment <= ones(breach_events) + COUNT_WIDTH'(protocol_error_event);
  end

  // COUNTERS
  logic [31:0] rollback_counter;
  logic [31:0] mismatch_counter;
  logic [31:0] match_counter;
  logic [31:0] no_prediction_counter;
  logic [31:0] corrected_counter;
  logic [31:0] uncorrectable_counter;
  logic [31:0] protocol_error_counter;
  logic [31:0] restored_counter;
  logic [31:0] captured_counter [LANES];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rollback_counter       <= '0;
      mismatch_counter       <= '0;
      match_counter          <= '0;
      no_prediction_counter  <= '0;
      corrected_counter      <= '0;
      uncorrectable_counter  <= '0;
      protocol_error_counter <= '0;
      restored_counter       <= '0;
    end else begin
      rollback_counter       <= rollback_counter + 32'(rollback_event);
      mismatch_counter       <= mismatch_counter + 32'(mismatch_event);
      match_counter          <= match_counter + 32'(match_event);
      no_prediction_counter  <= no_prediction_counter + 32'(no_prediction_event);
      corrected_counter      <= corrected_counter + 32'(corrected_increment);
      uncorrectable_counter  <= uncorrectable_counter + 32'(uncorrectable_increment);
      protocol_error_counter <= protocol_error_counter + 32'(protocol_error_increment);
      restored_counter       <= restored_counter + 32'(restored_increment);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_captured
    always_ff @(posedge clk) begin
      if (core_reset)
        captured_counter[lane] <= '0;
      else
        captured_counter[lane] <= captured_counter[lane] + 32'(captured_events[lane]);
    end
  end

  // HOST HANDSHAKE
  logic request_seen;
  logic ahb_reset_seen;
  logic handshake_idle;
  logic serve;

  rbu_sync u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (host_request),
    .q     (request_seen)
  );

  rbu_sync u_ahb_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (ahb_reset),
    .q     (ahb_reset_seen)
  );

  // After either reset a request is served only once it has been seen low,
  // so that a request raised before the reset is never acted on.
  always_ff @(posedge clk) begin
    if (core_reset || ahb_reset_seen) begin
      handshake_idle   <= 1'b0;
      host_acknowledge <= 1'b0;
    end else if (!request_seen) begin
      handshake_idle   <= 1'b1;
      host_acknowledge <= 1'b0;
    end else if (handshake_idle) begin
      handshake_idle   <= 1'b0;
      host_acknowledge <= 1'b1;
    end
  end

  assign serve = handshake_idle & request_seen;

  // STATUS
  logic [2:0] status_set;
  logic [2:0] status_clear;

  assign status_set[0] = (|protocol_error_event) | (|breach_events);
  assign status_set[1] = |uncorrectable_events;
  assign status_set[2] = |corrected_events;
  assign status_clear  = (serve && host_write && host_address == STATUS_INDEX) ? host_wdata[2:0] : 3'b000;

  // An event in the cycle of a clear keeps its bit set.
  always_ff @(posedge clk) begin
    if (core_reset)
      status_bits <= '0;
    else
      status_bits <= status_set | (status_bits & ~status_clear);
  end

  // ERROR INJECTION
  logic [3:0]       inject_lane;
  logic             inject_armed;
  logic             inject_write;
  logic [LANES-1:0] arm_select;
  logic             lane_done;

  // While a fault is armed the register ignores writes, because the lane
  // already holds the fault and nothing can take it back.
  assign inject_write = serve & host_write & (host_address == INJECT_INDEX) & ~inject_armed;

  // A lane number past the last lane selects nothing, and nothing is armed.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      arm_select[lane] = host_wdata[31] & (host_wdata[23:20] == 4'(lane));
  end

  always_comb begin
    lane_done = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (inject_lane == 4'(lane))
        lane_done = inject_done[lane];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      inject_a      <= '0;
      inject_b      <= '0;
      inject_double <= 1'b0;
      inject_lane   <= '0;
      inject_armed  <= 1'b0;
      inject_arm    <= '0;
    end else if (inject_write) begin
      inject_a      <= host_wdata[6:0];
      inject_b      <= host_wdata[14:8];
      inject_double <= host_wdata[16];
      inject_lane   <= host_wdata[23:20];
      inject_armed  <= |arm_select;
      inject_arm    <= arm_select;
    end else begin
      inject_armed <= inject_armed & ~lane_done;
      inject_arm   <= '0;
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (host_address)
      STATUS_INDEX:            read_data = {28'd0, rollback_active, status_bits};
      INJECT_INDEX:            read_data = {inject_armed, 7'd0, inject_lane, 3'd0, inject_double, 1'b0, inject_b, 1'b0, inject_a};
      COMMIT_INDEX:            read_data = {11'd0, live_slots, 8'd0, commit_step};
      ROLLBACKS_INDEX:         read_data = rollback_counter;
      MISMATCHES_INDEX:        read_data = mismatch_counter;
      MATCHES_INDEX:           read_data = match_counter;
      NO_PREDICTION_INDEX:     read_data = no_prediction_counter;
      ECC_CORRECTED_INDEX:     read_data = corrected_counter;
      ECC_UNCORRECTABLE_INDEX: read_data = uncorrectable_counter;
      PROTOCOL_ERRORS_INDEX:   read_data = protocol_error_counter;
      RESTORED_INDEX:          read_data = restored_counter;
      default:                 read_data = '0;
    endcase
    for (int lane = 0; lane < LANES; lane++)
      if (host_address == CAPTURED_INDEX + 6'(lane))
        read_data = captured_counter[lane];
  end

  // Not reset, and loaded only when a new request is served, so that the hclk
  // side never samples it while a core reset changes it.
  always_ff @(posedge clk) begin
    if (serve)
      host_rdata <= read_data;
  end

  logic unused_wdata;
  assign unused_wdata = ^{host_wdata[30:24], host_wdata[19:17], host_wdata[15], host_wdata[7]};

endmodule
