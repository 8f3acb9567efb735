`timescale 1ns/1ps

module rbu_tb;

`ifdef RBU_TB_RBU10
  localparam int LANES = 10;
`elsif RBU_TB_LANES
  localparam int LANES = `RBU_TB_LANES;
`else
  localparam int LANES = 8;
`endif
  localparam int RECORD_BITS = 88;

  // CLOCKS AND RESETS
  real period_ns = 0.709;
  real hclk_period_ns = 2.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // LANE PORTS
  logic [LANES-1:0] capture_valid = '0;
  logic [LANES-1:0] capture_ready;
  logic [RECORD_BITS*LANES-1:0] capture_record = '0;
  logic [LANES-1:0] restore_valid;
  logic [LANES-1:0] restore_ready = '0;
  logic [RECORD_BITS*LANES-1:0] restore_record;

  // IMAGE PORTS
  logic image_in_valid = 1'b0;
  logic image_in_ready;
  logic [7:0] image_in_step = '0;
  logic [255:0] image_in_data = '0;
  logic image_out_valid;
  logic image_out_ready = 1'b0;
  logic [7:0] image_out_step;
  logic [255:0] image_out_data;

  // RESOLVE PORTS
  logic resolve_valid = 1'b0;
  logic resolve_kind = 1'b0;
  logic [7:0] resolve_step = '0;
  logic [127:0] resolve_value = '0;
  logic resolve_ready;
  logic resolve_squash;
  logic [7:0] resolve_squash_step;
  logic resolve_resume;
  logic [7:0] resolve_commit_step;

  // AHB-LITE AND SCAN
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // The only slave on the bus drives the bus ready.
  assign hready = hreadyout;

  // The design gets a parameter only for a lane count given on the command line. The eight-lane bench and
  // the ten-lane one (top rbu10) override nothing, so that they also run on flat netlists.
`ifdef RBU_TB_RBU10
  rbu10 dut (
`elsif RBU_TB_LANES
  rbu #(
    .LANES (LANES)
  ) dut (
`else
  rbu dut (
`endif
    .clk                 (clk),
    .rst_n               (rst_n),
    .capture_valid       (capture_valid),
    .capture_ready       (capture_ready),
    .capture_record      (capture_record),
    .restore_valid       (restore_valid),
    .restore_ready       (restore_ready),
    .restore_record      (restore_record),
    .image_in_valid      (image_in_valid),
    .image_in_ready      (image_in_ready),
    .image_in_step       (image_in_step),
    .image_in_data       (image_in_data),
    .image_out_valid     (image_out_valid),
    .image_out_ready     (image_out_ready),
    .image_out_step      (image_out_step),
    .image_out_data      (image_out_data),
    .resolve_valid       (resolve_valid),
    .resolve_kind        (resolve_kind),
    .resolve_step        (resolve_step),
    .resolve_value       (resolve_value),
    .resolve_ready       (resolve_ready),
    .resolve_squash      (resolve_squash),
    .resolve_squash_step (resolve_squash_step),
    .resolve_resume      (resolve_resume),
    .resolve_commit_step (resolve_commit_step),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .irq                 (irq),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // The checks that reach inside the design name the rbu instance through this macro.
`ifdef RBU_TB_RBU10
  `define RBU_TB_CORE dut.u_rbu
`else
  `define RBU_TB_CORE dut
`endif

  `include "rbu_tb_model.svh"
  `include "rbu_tb_ahb.svh"
  `include "rbu_tb_status.svh"
  `include "rbu_tb_tests.svh"

  // CLOCK GENERATION
  initial begin : core_clock
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // A low phase is stretched only where the bench moves hclk's phase (CLOCK PHASES).
  initial begin : fabric_clock
    int phase_ps;
    int seed_value;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    phase_ps = clean_start_phase(137 + (seed_value * 389) % 1700, seed_value);
    #(real'(phase_ps) / 1000.0);
    forever begin
      #(hclk_period_ns / 2.0);
      if (hclk_stretch_ps > 0) begin
        if (rst_n !== 1'b1 || hresetn !== 1'b1) fail("hclk low phase stretched in a reset");
        #(real'(hclk_stretch_ps) / 1000.0);
        hclk_stretch_ps = 0;
      end
      hclk = 1'b1;
      #(hclk_period_ns / 2.0) hclk = 1'b0;
    end
  end

  // RESET EDGE COUNTS
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      release_edges <= release_edges + 1;
      reset_edges <= 0;
    end else begin
      reset_edges <= reset_edges + 1;
      release_edges <= 0;
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b1) begin
      hclk_release_edges <= hclk_release_edges + 1;
      hclk_reset_edges <= 0;
    end else begin
      hclk_reset_edges <= hclk_reset_edges + 1;
      hclk_release_edges <= 0;
    end
    if (rst_n === 1'b1) begin
      core_release_hclk_edges <= core_release_hclk_edges + 1;
      core_reset_hclk_edges <= 0;
    end else begin
      core_reset_hclk_edges <= core_reset_hclk_edges + 1;
      core_release_hclk_edges <= 0;
    end
  end

  always @(negedge clk) cycle_step();

  // TEST SELECTION
  initial begin : main
    int seed_value;
    int timeout_us;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 5;
    verbose = $test$plusargs("verbose");
    seed_random(seed_value);
    initialise_model();
    fork
      begin : watchdog
        if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 150;
        #(real'(timeout_us) * 1000.0);
        dump_state();
        fail($sformatf("watchdog: test %s did not finish in %0d us", test_name, timeout_us));
        $finish;
      end
    join_none
    $display("BENCH test %s seed %0d clk %0.3f ns hclk %0.3f ns", test_name, seed_value, period_ns, hclk_period_ns);
    print_clock_plan();
    case (test_name)
      "workload":  test_workload();
      "rollback":  test_rollback();
      "images":    test_images();
      "retarget":  test_retarget();
      "window":    test_window();
      "logfull":   test_log_full();
      "ecc":       test_ecc();
      "reset":     test_reset();
      "registers": test_registers();
      "protocol":  test_protocol();
      "cases":     test_cases();
      "latency":   test_latency();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    print_edge_gap();
    finish_run();
  end

endmodule
