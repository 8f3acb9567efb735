// Speculation and rollback unit of one evaluation cluster.
module rbu #(
  parameter int LANES = 8
) (
  // NORTH: LANE PORTS
  input  logic [LANES-1:0]    capture_valid,
  output logic [LANES-1:0]    capture_ready,
  input  logic [88*LANES-1:0] capture_record,
  output logic [LANES-1:0]    restore_valid,
  input  logic [LANES-1:0]    restore_ready,
  output logic [88*LANES-1:0] restore_record,

  // SOUTH: IMAGE PORTS, CLOCK AND RESET
  input  logic                image_in_valid,
  output logic                image_in_ready,
  input  logic [7:0]          image_in_step,
  input  logic [255:0]        image_in_data,
  output logic                image_out_valid,
  input  logic                image_out_ready,
  output logic [7:0]          image_out_step,
  output logic [255:0]        image_out_data,
  input  logic                clk,
  input  logic                rst_n,

  // EAST: RESOLVE PORT
  input  logic                resolve_valid,
  input  logic                resolve_kind,
  input  logic [7:0]          resolve_step,
  input  logic [127:0]        resolve_value,
  output logic                resolve_ready,
  output logic                resolve_squash,
  output logic [7:0]          resolve_squash_step,
  output logic                resolve_resume,
  output logic [7:0]          resolve_commit_step,

  // WEST: AHB-LITE AND SCAN
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                hsel,
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic [31:0]         hrdata,
  output logic                hreadyout,
  output logic                hresp,
  output logic                irq,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // RESETS
  logic core_reset;
  logic ahb_reset;

  rbu_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_en    (scan_en),
    .reset_out  (core_reset)
  );

  rbu_reset_sync u_ahb_reset (
    .clk        (hclk),
    .reset_n_in (hresetn),
    .scan_en    (scan_en),
    .reset_out  (ahb_reset)
  );

  // CORE SIGNALS
  logic         mismatch;
  logic         match;
  logic         no_prediction;
  logic         transfer_error;
  logic [7:0]   transfer_step;
  logic         commit_load;
  logic [7:0]   commit_load_step;
  logic         rollback;
  logic         rollback_start;
  logic [3:0]   target_slot;
  logic         replay_start;
  logic         replay_done;
  logic [127:0] slot_steps;
  logic [15:0]  slot_complete_next;
  logic [3:0]   oldest_slot;
  logic [7:0]   base_step;
  logic [4:0]   live_slots;
  logic         image_error;
  logic         mark_write;
  logic [3:0]   mark_slot;
  logic         tail_write;
  logic [3:0]   tail_slot;
  logic         walk_start;
  logic [LANES-1:0] walk_done;
  logic [1:0]   event_protocol_error;

  // RESOLVE
  rbu_resolve u_resolve (
    .clk                 (clk),
    .core_reset          (core_reset),
    .resolve_valid       (resolve_valid),
    .resolve_ready       (resolve_ready),
    .resolve_kind        (resolve_kind),
    .resolve_step        (resolve_step),
    .resolve_value       (resolve_value),
    .resolve_commit_step (resolve_commit_step),
    .rollback            (rollback),
    .squash              (resolve_squash),
    .squash_step         (resolve_squash_step),
    .commit_load         (commit_load),
    .commit_load_step    (commit_load_step),
    .base_step           (base_step),
    .transfer_step       (transfer_step),
    .mismatch            (mismatch),
    .match               (match),
    .no_prediction       (no_prediction),
    .transfer_error      (transfer_error)
  );

  // CHECKPOINT STORE
  rbu_checkpoint u_checkpoint (
    .clk                (clk),
    .core_reset         (core_reset),
    .image_in_valid     (image_in_valid),
    .image_in_ready     (image_in_ready),
    .image_in_step      (image_in_step),
    .image_in_data      (image_in_data),
    .image_out_valid    (image_out_valid),
    .image_out_ready    (image_out_ready),
    .image_out_step     (image_out_step),
    .image_out_data     (image_out_data),
    .commit_step        (resolve_commit_step),
    .mismatch           (mismatch),
    .rollback           (rollback),
    .rollback_start     (rollback_start),
    .squash             (resolve_squash),
    .target_slot        (target_slot),
    .target_step        (resolve_squash_step),
    .replay_start       (replay_start),
    .replay_done        (replay_done),
    .slot_steps         (slot_steps),
    .slot_complete_next (slot_complete_next),
    .oldest_slot        (oldest_slot),
    .base_step          (base_step),
    .live_slots         (live_slots),
    .commit_load        (commit_load),
    .commit_load_step   (commit_load_step),
    .image_error        (image_error),
    .mark_write         (mark_write),
    .mark_slot          (mark_slot),
    .tail_write         (tail_write),
    .tail_slot          (tail_slot)
  );

  // SEQUENCER
  rbu_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (clk),
    .core_reset           (core_reset),
    .transfer_step        (transfer_step),
    .mismatch             (mismatch),
    .transfer_error       (transfer_error),
    .slot_steps           (slot_steps),
    .slot_complete_next   (slot_complete_next),
    .oldest_slot          (oldest_slot),
    .base_step            (base_step),
    .image_error          (image_error),
    .walk_done            (walk_done),
    .replay_done          (replay_done),
    .resolve_squash       (resolve_squash),
    .resolve_squash_step  (resolve_squash_step),
    .resolve_resume       (resolve_resume),
    .rollback             (rollback),
    .rollback_start       (rollback_start),
    .target_slot          (target_slot),
    .walk_start           (walk_start),
    .replay_start         (replay_start),
    .event_protocol_error (event_protocol_error)
  );

  // LANES
  logic [LANES-1:0] event_captured;
  logic [LANES-1:0] event_restored;
  logic [LANES-1:0] event_ecc_corrected;
  logic [LANES-1:0] event_ecc_uncorrectable;
  logic [LANES-1:0] event_breach;
  logic [LANES-1:0] inject_arm;
  logic [6:0]       inject_a;
  logic [6:0]       inject_b;
  logic             inject_double;
  logic [LANES-1:0] inject_done;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rbu_lane #(
      .LANE (l)
    ) u_lane (
      .clk                     (clk),
      .core_reset              (core_reset),
      .scan_en                 (scan_en),
      .capture_valid           (capture_valid[l]),
      .capture_ready           (capture_ready[l]),
      .capture_record          (capture_record[88*l+:88]),
      .restore_valid           (restore_valid[l]),
      .restore_ready           (restore_ready[l]),
      .restore_record          (restore_record[88*l+:88]),
      .mismatch                (mismatch),
      .rollback                (rollback),
      .mark_write              (mark_write),
      .mark_slot               (mark_slot),
      .walk_start              (walk_start),
      .walk_slot               (target_slot),
      .tail_write              (tail_write),
      .tail_slot               (tail_slot),
      .walk_done               (walk_done[l]),
      .event_captured          (event_captured[l]),
      .event_restored          (event_restored[l]),
      .event_ecc_corrected     (event_ecc_corrected[l]),
      .event_ecc_uncorrectable (event_ecc_uncorrectable[l]),
      .event_breach            (event_breach[l]),
      .inject_arm              (inject_arm[l]),
      .inject_a                (inject_a),
      .inject_b                (inject_b),
      .inject_double           (inject_double),
      .inject_done             (inject_done[l])
    );
  end

  // AHB SLAVE AND REGISTERS
  logic        host_request;
  logic        host_write;
  logic [5:0]  host_address;
  logic [31:0] host_wdata;
  logic        host_acknowledge;
  logic [31:0] host_rdata;
  logic [2:0]  status_bits;

  rbu_ahb #(
    .LANES (LANES)
  ) u_ahb (
    .hclk             (hclk),
    .ahb_reset        (ahb_reset),
    .core_reset       (core_reset),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .irq              (irq),
    .host_request     (host_request),
    .host_write       (host_write),
    .host_address     (host_address),
    .host_wdata       (host_wdata),
    .host_acknowledge (host_acknowledge),
    .host_rdata       (host_rdata),
    .status_bits      (status_bits)
  );

  rbu_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                     (clk),
    .core_reset              (core_reset),
    .ahb_reset               (ahb_reset),
    .host_request            (host_request),
    .host_write              (host_write),
    .host_address            (host_address),
    .host_wdata              (host_wdata),
    .host_acknowledge        (host_acknowledge),
    .host_rdata              (host_rdata),
    .status_bits             (status_bits),
    .event_captured          (event_captured),
    .event_restored          (event_restored),
    .event_ecc_corrected     (event_ecc_corrected),
    .event_ecc_uncorrectable (event_ecc_uncorrectable),
    .event_breach            (event_breach),
    .event_rollback          (resolve_squash),
    .event_mismatch          (mismatch),
    .event_match             (match),
    .event_no_prediction     (no_prediction),
    .event_protocol_error    (event_protocol_error),
    .rollback_active         (rollback),
    .commit_step             (resolve_commit_step),
    .live_slots              (live_slots),
    .inject_arm              (inject_arm),
    .inject_a                (inject_a),
    .inject_b                (inject_b),
    .inject_double           (inject_double),
    .inject_done             (inject_done)
  );

  // SCAN
  // scan_out is held low until the chains are stitched after synthesis.
  assign scan_out = 16'd0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
