`timescale 1ns/1ps

module rbu_reset_tb;

`ifdef RBU_TB_RBU10
  localparam int LANES = 10;
`else
  localparam int LANES = 8;
`endif
  localparam int RECORD_BITS = 88;
  localparam int RECORDS = 4;               // records per lane before the rollback
  localparam int BEATS = 16;
  localparam int RESET_EDGES = 4;           // outputs at reset values from this edge of a reset
  localparam int EDGE_LIMIT = 6000;         // clk edges before the watchdog ends the run
  localparam int REPORT_LIMIT = 20;

  // Minimum reset length, 4 cycles of the slower clock.
  localparam real RESET_NS = 8.0;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial forever begin
    #0.355 clk = 1'b1;
    #0.354 clk = 1'b0;
  end

  // hclk is offset so that no edge of it meets an edge of clk.
  initial begin
    #0.437;
    forever begin
      #1.0 hclk = 1'b1;
      #1.0 hclk = 1'b0;
    end
  end

  // PORTS
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic [LANES-1:0] capture_valid = '0;
  logic [LANES-1:0] capture_ready;
  logic [RECORD_BITS*LANES-1:0] capture_record = '0;
  logic [LANES-1:0] restore_valid;
  logic [LANES-1:0] restore_ready = '0;
  logic [RECORD_BITS*LANES-1:0] restore_record;

  logic image_in_valid = 1'b0;
  logic image_in_ready;
  logic [7:0] image_in_step = '0;
  logic [255:0] image_in_data = '0;
  logic image_out_valid;
  logic image_out_ready = 1'b0;
  logic [7:0] image_out_step;
  logic [255:0] image_out_data;

  logic resolve_valid = 1'b0;
  logic resolve_kind = 1'b0;
  logic [7:0] resolve_step = '0;
  logic [127:0] resolve_value = '0;
  logic resolve_ready;
  logic resolve_squash;
  logic [7:0] resolve_squash_step;
  logic resolve_resume;
  logic [7:0] resolve_commit_step;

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

  // The unit is the only slave on the bus.
  assign hready = hreadyout;

  // The ID register read below holds the design's lane count to the bench's.
`ifdef RBU_TB_RBU10
  rbu10 dut (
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

  // REPORTING
  int unknown_count = 0;
  int error_count = 0;
  int reports = 0;

  function automatic void report(string message);
    reports++;
    if (reports <= REPORT_LIMIT) $display("RESET-SIM FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void unknown(string name, string domain, int edge_number, string value);
    unknown_count++;
    report($sformatf("%s unknown at %s edge %0d (%s)", name, domain, edge_number, value));
  endfunction

  function automatic void error(string message);
    error_count++;
    report(message);
  endfunction

  // RESET EDGE COUNTS
  // Rising edges since each reset fell, and whether the checks have begun.
  int clk_edge = 0;
  int hclk_edge = 0;
  int core_reset_clk_edges = 0;
  int core_reset_hclk_edges = 0;
  int fabric_reset_clk_edges = 0;
  int fabric_reset_hclk_edges = 0;
  int core_release_hclk_edges = 0;
  int fabric_release_hclk_edges = 0;
  bit core_checks = 1'b0;
  bit fabric_checks = 1'b0;

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
    core_reset_clk_edges <= rst_n === 1'b1 ? 0 : core_reset_clk_edges + 1;
    fabric_reset_clk_edges <= hresetn === 1'b1 ? 0 : fabric_reset_clk_edges + 1;
    if (rst_n !== 1'b1 && core_reset_clk_edges + 1 >= RESET_EDGES) core_checks <= 1'b1;
    if (clk_edge >= EDGE_LIMIT) begin
      error($sformatf("watchdog: the run did not end within %0d clk edges", EDGE_LIMIT));
      $error("RESET-SIM FAIL time-out");
      $finish;
    end
  end

  always @(posedge hclk) begin
    hclk_edge <= hclk_edge + 1;
    core_reset_hclk_edges <= rst_n === 1'b1 ? 0 : core_reset_hclk_edges + 1;
    fabric_reset_hclk_edges <= hresetn === 1'b1 ? 0 : fabric_reset_hclk_edges + 1;
    core_release_hclk_edges <= rst_n === 1'b1 ? core_release_hclk_edges + 1 : 0;
    fabric_release_hclk_edges <= hresetn === 1'b1 ? fabric_release_hclk_edges + 1 : 0;
    if (hresetn !== 1'b1 && fabric_reset_hclk_edges + 1 >= RESET_EDGES) fabric_checks <= 1'b1;
  end

  // CONTROL OUTPUTS, CORE
  // Outputs are sampled at the falling edge, half a cycle after the rising edge that set them.
  int clk_checked = 0;
  int restores_seen [LANES];
  int beats_seen = 0;
  int squashes_seen = 0;
  int resumes_seen = 0;
  logic [RECORD_BITS-1:0] restore_expected [LANES][$];
  logic [255:0] beat_expected [BEATS];

  initial foreach (restores_seen[l]) restores_seen[l] = 0;

  always @(negedge clk) begin
    if (core_checks) begin
      clk_checked++;
      if ($isunknown(capture_ready)) unknown("capture_ready", "clk", clk_edge, $sformatf("%b", capture_ready));
      if ($isunknown(restore_valid)) unknown("restore_valid", "clk", clk_edge, $sformatf("%b", restore_valid));
      if ($isunknown(image_in_ready)) unknown("image_in_ready", "clk", clk_edge, $sformatf("%b", image_in_ready));
      if ($isunknown(image_out_valid)) unknown("image_out_valid", "clk", clk_edge, $sformatf("%b", image_out_valid));
      if ($isunknown(resolve_ready)) unknown("resolve_ready", "clk", clk_edge, $sformatf("%b", resolve_ready));
      if ($isunknown(resolve_squash)) unknown("resolve_squash", "clk", clk_edge, $sformatf("%b", resolve_squash));
      if ($isunknown(resolve_resume)) unknown("resolve_resume", "clk", clk_edge, $sformatf("%b", resolve_resume));
      if ($isunknown(resolve_commit_step))
        unknown("resolve_commit_step", "clk", clk_edge, $sformatf("%b", resolve_commit_step));
`ifndef RBU_RESET_STITCHED
      if ($isunknown(scan_out)) unknown("scan_out", "clk", clk_edge, $sformatf("%b", scan_out));
`endif

      // data qualified by a valid
      for (int l = 0; l < LANES; l++)
        if (restore_valid[l] === 1'b1 && $isunknown(restore_record[RECORD_BITS*l+:RECORD_BITS]))
          unknown($sformatf("restore_record[%0d]", l), "clk", clk_edge, "with restore_valid");
      if (image_out_valid === 1'b1 && $isunknown(image_out_step))
        unknown("image_out_step", "clk", clk_edge, "with image_out_valid");
      if (image_out_valid === 1'b1 && $isunknown(image_out_data))
        unknown("image_out_data", "clk", clk_edge, "with image_out_valid");
      if (resolve_squash === 1'b1 && $isunknown(resolve_squash_step))
        unknown("resolve_squash_step", "clk", clk_edge, "with resolve_squash");

      // reset values
      if (rst_n === 1'b0 && core_reset_clk_edges >= RESET_EDGES) begin
        if (capture_ready !== '0 || restore_valid !== '0 || image_in_ready !== 1'b0 || image_out_valid !== 1'b0 ||
            resolve_ready !== 1'b0 || resolve_squash !== 1'b0 || resolve_resume !== 1'b0 || resolve_commit_step !== '0)
          error($sformatf("core outputs not at their reset values at clk edge %0d of the core reset", core_reset_clk_edges));
      end
    end

    // Restore and replay are taken with ready high throughout, so every presented record is a transfer.
    if (rst_n === 1'b1) begin
      for (int l = 0; l < LANES; l++) begin
        if (restore_valid[l] === 1'b1 && restore_ready[l] === 1'b1) begin
          restores_seen[l]++;
          if (restore_expected[l].size() == 0)
            error($sformatf("lane %0d restored a record it had not logged", l));
          else if (restore_record[RECORD_BITS*l+:RECORD_BITS] !== restore_expected[l].pop_back())
            error($sformatf("lane %0d restore record out of order or wrong", l));
        end
      end
      if (image_out_valid === 1'b1 && image_out_ready === 1'b1) begin
        if (beats_seen < BEATS && image_out_data !== beat_expected[beats_seen])
          error($sformatf("replayed beat %0d differs from the beat sent", beats_seen));
        if (image_out_step !== 8'd0) error("replayed image has the wrong step");
        beats_seen++;
      end
      if (resolve_squash === 1'b1) begin
        squashes_seen++;
        if (resolve_squash_step !== 8'd0) error("squash to the wrong step");
      end
      if (resolve_resume === 1'b1) resumes_seen++;
    end
  end

  // CONTROL OUTPUTS, HCLK
  int hclk_checked = 0;

  always @(negedge hclk) begin
    if (fabric_checks) begin
      hclk_checked++;
      if ($isunknown(hreadyout)) unknown("hreadyout", "hclk", hclk_edge, $sformatf("%b", hreadyout));
      if ($isunknown(hresp)) unknown("hresp", "hclk", hclk_edge, $sformatf("%b", hresp));
      if ($isunknown(irq)) unknown("irq", "hclk", hclk_edge, $sformatf("%b", irq));
    end
    if (hresetn === 1'b0 && fabric_reset_hclk_edges >= RESET_EDGES - 1 && hreadyout !== 1'b1)
      error($sformatf("hreadyout low at hclk edge %0d of the AHB reset", fabric_reset_hclk_edges));
  end

  // RESETS
  int pulse_clk_edges;
  int pulse_hclk_edges;

  // Drops the chosen resets between clock edges for the minimum length.
  task automatic reset_pulse(input bit core, input bit fabric);
    @(negedge clk);
    #0.1;
    if (core) rst_n = 1'b0;
    if (fabric) hresetn = 1'b0;
    #(RESET_NS);
    pulse_clk_edges = core ? core_reset_clk_edges : fabric_reset_clk_edges;
    pulse_hclk_edges = core ? core_reset_hclk_edges : fabric_reset_hclk_edges;
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("RESET-SIM %s low for %0.3f ns: %0d clk and %0d hclk rising edges",
             core && fabric ? "rst_n and hresetn" : core ? "rst_n" : "hresetn", RESET_NS, pulse_clk_edges, pulse_hclk_edges);
    if (pulse_clk_edges < RESET_EDGES || pulse_hclk_edges < RESET_EDGES)
      error("reset pulse shorter than four edges of each clock");
  endtask

  // CORE TRAFFIC
  function automatic logic [RECORD_BITS-1:0] make_record(int lane, int index, logic [7:0] step);
    logic [15:0] address;
    logic [63:0] old_data;
    address = 16'(lane * 256 + index);
    old_data = {16'(lane), 16'(index), 32'h5a5a_0000 | 32'(index * 7 + lane)};
    return {address, step, old_data};
  endfunction

  function automatic logic [255:0] make_beat(int beat, logic [7:0] step);
    return {8{24'(beat * 97 + 5), step}};
  endfunction

  task automatic send_image(input logic [7:0] step);
    int beat;
    beat = 0;
    while (beat < BEATS) begin
      @(negedge clk);
      image_in_valid = 1'b1;
      image_in_step = step;
      image_in_data = make_beat(beat, step);
      beat_expected[beat] = image_in_data;
      if (image_in_ready === 1'b1) beat++;
    end
    @(negedge clk);
    image_in_valid = 1'b0;
  endtask

  task automatic send_records(input int count, input logic [7:0] step);
    int sent [LANES];
    bit busy;
    foreach (sent[l]) sent[l] = 0;
    do begin
      @(negedge clk);
      busy = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        capture_valid[l] = sent[l] < count;
        capture_record[RECORD_BITS*l+:RECORD_BITS] = make_record(l, sent[l], step);
        if (capture_valid[l] && capture_ready[l] === 1'b1) begin
          restore_expected[l].push_back(capture_record[RECORD_BITS*l+:RECORD_BITS]);
          sent[l]++;
        end
        busy |= capture_valid[l];
      end
    end while (busy);
  endtask

  task automatic send_resolve(input logic kind, input logic [7:0] step, input logic [127:0] value);
    bit taken;
    taken = 1'b0;
    while (!taken) begin
      @(negedge clk);
      resolve_valid = 1'b1;
      resolve_kind = kind;
      resolve_step = step;
      resolve_value = value;
      taken = resolve_ready === 1'b1;
    end
    @(negedge clk);
    resolve_valid = 1'b0;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // One image, records on every lane, a match and a mismatch that rolls the records back.
  task automatic core_traffic();
    restore_ready = '1;
    image_out_ready = 1'b1;
    wait_clk(20);
    send_image(8'd0);
    send_records(RECORDS, 8'd0);
    send_resolve(1'b0, 8'd0, 128'h0123_4567_89ab_cdef_0000_1111_2222_3333);
    send_resolve(1'b0, 8'd1, 128'h4444_5555_6666_7777_8888_9999_aaaa_bbbb);
    send_resolve(1'b1, 8'd1, 128'h4444_5555_6666_7777_8888_9999_aaaa_bbbb);
    send_resolve(1'b1, 8'd0, 128'h0123_4567_89ab_cdef_0000_1111_2222_3332);
    fork
      begin
        wait (resumes_seen > 0);
        wait_clk(10);
      end
      wait_clk(400);
    join_any
    disable fork;
    if (squashes_seen != 1) error($sformatf("%0d squashes, expected 1", squashes_seen));
    if (resumes_seen != 1) error($sformatf("%0d resumes, expected 1", resumes_seen));
    if (beats_seen != BEATS) error($sformatf("%0d beats replayed, expected %0d", beats_seen, BEATS));
    for (int l = 0; l < LANES; l++)
      if (restores_seen[l] != RECORDS) error($sformatf("lane %0d restored %0d records, expected %0d", l, restores_seen[l], RECORDS));
  endtask

  // AHB TRAFFIC
  int ahb_reads = 0;
  int ahb_writes = 0;
  int ahb_errors = 0;

  // One transfer, with the address phase at a falling edge and the end of the data phase read at the next rising edge.
  int core_edge;                            // hclk edge after rst_n rose that took the last address
  int fabric_edge;                          // the same after hresetn rose

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit failed);
    int waits;
    do @(negedge hclk); while (hreadyout !== 1'b1);
    core_edge = core_release_hclk_edges + 1;
    fabric_edge = fabric_release_hclk_edges + 1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    waits = 0;
    do begin
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = wdata;
      waits++;
    end while (hreadyout !== 1'b1 && waits < 200);
    failed = hresp !== 1'b0;
    rdata = hrdata;
    if (waits >= 200) error($sformatf("AHB access to %h never ended", address));
    if (write) ahb_writes++;
    else ahb_reads++;
    if (failed) ahb_errors++;
    if (!write && !failed && $isunknown(hrdata))
      unknown("hrdata", "hclk", hclk_edge, $sformatf("reading %h", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    bit failed;
    ahb_access(1'b0, address, '0, data, failed);
    if (failed) error($sformatf("read of %h got ERROR", address));
    else if ((data & mask) !== (expected & mask)) error($sformatf("read of %h gave %h, expected %h", address, data, expected));
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit failed;
    ahb_access(1'b1, address, data, unused, failed);
    if (failed) error($sformatf("write of %h got ERROR", address));
  endtask

  // A core register read right after a reset gets ERROR at edges 1 and 2 and OKAY from edge 4.
  task automatic early_read(input logic [11:0] address, input logic [31:0] expected, input bit fabric);
    logic [31:0] data;
    bit failed;
    int edge_number;
    ahb_access(1'b0, address, '0, data, failed);
    edge_number = fabric ? fabric_edge : core_edge;
    $display("RESET-SIM read of %h at hclk edge %0d after %s rose: %s", address, edge_number,
             fabric ? "hresetn" : "rst_n", failed ? "ERROR" : "OKAY");
    if (edge_number <= 2 && !failed) error($sformatf("read of %h at edge %0d ended OKAY", address, edge_number));
    if (edge_number >= 4 && failed) error($sformatf("read of %h at edge %0d ended ERROR", address, edge_number));
    if (!failed && data !== expected) error($sformatf("read of %h gave %h, expected %h", address, data, expected));
  endtask

  // MAIN
  initial begin : main
`ifdef RBU_RESET_STITCHED
    // Stitched, scan_out carries the last flop of each chain, which no reset clears.
    $display("RESET-SIM control outputs, clk: capture_ready[%0d:0] restore_valid[%0d:0] image_in_ready image_out_valid resolve_ready resolve_squash resolve_resume resolve_commit_step[7:0]; scan_out stitched, not judged",
             LANES - 1, LANES - 1);
`else
    $display("RESET-SIM control outputs, clk: capture_ready[%0d:0] restore_valid[%0d:0] image_in_ready image_out_valid resolve_ready resolve_squash resolve_resume resolve_commit_step[7:0] scan_out[15:0]",
             LANES - 1, LANES - 1);
`endif
    $display("RESET-SIM control outputs, hclk: hreadyout hresp irq");
    $display("RESET-SIM qualified data: restore_record[L] by restore_valid[L], image_out_step and image_out_data by image_out_valid, resolve_squash_step by resolve_squash, hrdata by a read that ends OKAY");

    // both resets from an unknown state
    wait_clk(5);
    reset_pulse(1'b1, 1'b1);
    fork
      core_traffic();
      begin
        early_read(12'h110, 32'd0, 1'b0);
        repeat (6) @(negedge hclk);
        read_expect(12'h000, 32'h5242_5500 | LANES, '1);
        write_expect(12'h004, 32'h7);
        read_expect(12'h004, 32'h7, '1);
        read_expect(12'h100, 32'h0, 32'hf);
      end
    join
    read_expect(12'h110, 32'd1, '1);
    read_expect(12'h114, 32'd1, '1);
    read_expect(12'h118, 32'd1, '1);
    read_expect(12'h12c, 32'(LANES * RECORDS), '1);
    read_expect(12'h140, 32'(RECORDS), '1);
    read_expect(12'h108, 32'h0001_0002, 32'h001f_00ff);
    write_expect(12'h100, 32'h7);
    read_expect(12'h100, 32'h0, 32'hf);

    // core reset alone, with hclk registers read through it
    fork
      reset_pulse(1'b1, 1'b0);
      begin
        @(negedge hclk);
        read_expect(12'h004, 32'h7, '1);
      end
    join
    fork
      begin
        wait_clk(10);
        send_image(8'd0);
        send_records(1, 8'd0);
      end
      early_read(12'h140, 32'd0, 1'b0);
    join
    wait_clk(10);
    read_expect(12'h140, 32'd1, '1);
    read_expect(12'h110, 32'd0, '1);

    // AHB reset alone
    reset_pulse(1'b0, 1'b1);
    early_read(12'h140, 32'd1, 1'b1);
    repeat (4) @(negedge hclk);
    read_expect(12'h004, 32'h0, '1);
    read_expect(12'h140, 32'd1, '1);
    wait_clk(20);

    $display("RESET-SIM checked %0d clk and %0d hclk falling edges from the fourth edge of the first reset",
             clk_checked, hclk_checked);
    $display("RESET-SIM traffic: %0d records restored, %0d beats replayed, %0d squash, %0d resume, %0d AHB reads, %0d writes, %0d ERROR responses",
             restores_seen.sum(), beats_seen, squashes_seen, resumes_seen, ahb_reads, ahb_writes, ahb_errors);
    if (unknown_count == 0 && error_count == 0) $display("RESET-SIM PASS");
    else begin
      $display("RESET-SIM FAIL %0d unknown outputs, %0d other errors", unknown_count, error_count);
      $error("RESET-SIM FAIL");
    end
    $finish;
  end

endmodule
