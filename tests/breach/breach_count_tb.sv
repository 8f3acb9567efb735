`timescale 1ns/1ps

module breach_count_tb;

  localparam int LANES = 8;
  localparam int RESET_CYCLES = 4;
  localparam int DRAIN = 8;                 // idle cycles before a counter read
  localparam int HANDSHAKE_LIMIT = 20;      // cycles to wait for each acknowledge edge
  localparam int IMAGE_SPACING = 16;        // fewest cycles from one image error to the next
  localparam int RANDOM_CYCLES = 4000;
  localparam int RANDOM_CHECK = 500;        // random cycles between counter reads

  localparam logic [5:0] STATUS_INDEX = 6'h00;
  localparam logic [5:0] PROTOCOL_ERRORS_INDEX = 6'h0A;

  // CLOCK
  logic clk = 1'b0;

  initial forever begin
    #0.355 clk = 1'b1;
    #0.354 clk = 1'b0;
  end

  // SEQUENCER
  logic             core_reset = 1'b1;
  logic             transfer_error = 1'b0;
  logic             image_error = 1'b0;
  logic             rollback_start;
  logic [3:0]       target_slot;
  logic             replay_start;
  logic             rollback;
  logic             walk_start;
  logic             resolve_squash;
  logic [7:0]       resolve_squash_step;
  logic             resolve_resume;
  logic [1:0]       event_protocol_error;

  // With no complete slot and no mismatch the sequencer never leaves idle.
  rbu_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (clk),
    .core_reset           (core_reset),
    .transfer_step        (8'd0),
    .mismatch             (1'b0),
    .transfer_error       (transfer_error),
    .slot_steps           (128'd0),
    .slot_complete_next   (16'd0),
    .oldest_slot          (4'd0),
    .base_step            (8'd0),
    .image_error          (image_error),
    .walk_done            ({LANES{1'b0}}),
    .replay_done          (1'b0),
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

  // REGISTERS
  logic             host_request = 1'b0;
  logic             host_write = 1'b0;
  logic [5:0]       host_address = '0;
  logic [31:0]      host_wdata = '0;
  logic             host_acknowledge;
  logic [31:0]      host_rdata;
  logic [2:0]       status_bits;
  logic [LANES-1:0] inject_arm;
  logic [6:0]       inject_a;
  logic [6:0]       inject_b;
  logic             inject_double;

  rbu_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                     (clk),
    .core_reset              (core_reset),
    .ahb_reset               (1'b0),
    .host_request            (host_request),
    .host_write              (host_write),
    .host_address            (host_address),
    .host_wdata              (host_wdata),
    .host_acknowledge        (host_acknowledge),
    .host_rdata              (host_rdata),
    .status_bits             (status_bits),
    .event_captured          ({LANES{1'b0}}),
    .event_restored          ({LANES{1'b0}}),
    .event_ecc_corrected     ({LANES{1'b0}}),
    .event_ecc_uncorrectable ({LANES{1'b0}}),
    .event_breach            ({LANES{1'b0}}),
    .event_rollback          (resolve_squash),
    .event_mismatch          (1'b0),
    .event_match             (1'b0),
    .event_no_prediction     (1'b0),
    .event_protocol_error    (event_protocol_error),
    .rollback_active         (rollback),
    .commit_step             (8'd0),
    .live_slots              (5'd0),
    .inject_arm              (inject_arm),
    .inject_a                (inject_a),
    .inject_b                (inject_b),
    .inject_double           (inject_double),
    .inject_done             ({LANES{1'b0}})
  );

  // REPORTING
  int cycle = 0;
  int errors = 0;
  int expected = 0;
  int transfer_breaches = 0;
  int image_breaches = 0;
  int checks = 0;

  always @(posedge clk) begin
    cycle <= core_reset ? 0 : cycle + 1;
  end

  task automatic fail(string what, int want, int read);
    errors++;
    $display("BREACH FAIL cycle %0d: %s, expected %0d read %0d", cycle, what, want, read);
    $error("BREACH FAIL %s", what);
  endtask

  // The sequencer must stay idle, since no input can start a rollback.
  always @(negedge clk) begin
    if (!core_reset && (rollback_start || rollback || resolve_squash)) begin
      fail("rollback started", 0, 1);
    end
  end

  // TRAFFIC
  // Inputs change at the falling edge, and each call takes one cycle.
  task automatic drive(bit transfer, bit image);
    transfer_error = transfer;
    image_error = image;
    expected += int'(transfer) + int'(image);
    transfer_breaches += int'(transfer);
    image_breaches += int'(image);
    @(negedge clk);
    transfer_error = 1'b0;
    image_error = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive(1'b0, 1'b0);
  endtask

  task automatic run(int cycles);
    repeat (cycles) drive(1'b1, 1'b0);
  endtask

  // One character a cycle: '.' idle, 't' resolve breach, 'i' image error, 'b' both.
  task automatic play(string cycles);
    for (int k = 0; k < cycles.len(); k++) begin
      drive(cycles[k] == "t" || cycles[k] == "b", cycles[k] == "i" || cycles[k] == "b");
    end
  endtask

  // HOST HANDSHAKE
  task automatic host_access(bit write, logic [5:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    host_write = write;
    host_address = address;
    host_wdata = wdata;
    host_request = 1'b1;
    waited = 0;
    while (!host_acknowledge && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!host_acknowledge) fail($sformatf("no acknowledge for word %h", address), 1, 0);
    rdata = host_rdata;
    host_request = 1'b0;
    waited = 0;
    while (host_acknowledge && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (host_acknowledge) fail($sformatf("acknowledge for word %h stays high", address), 0, 1);
  endtask

  // COUNT CHECK
  // After a miss the expected count restarts from the value read, so that each case is judged alone.
  task automatic check_count(string what);
    logic [31:0] read;
    idle(DRAIN);
    host_access(1'b0, PROTOCOL_ERRORS_INDEX, '0, read);
    checks++;
    if (read !== 32'(expected)) begin
      fail($sformatf("PROTOCOL_ERRORS after %s", what), expected, int'(read));
      expected = int'(read);
    end
  endtask

  // STATUS CHECK
  // A breach presented in one cycle sets status bit 0 from the third cycle after it.
  task automatic check_status(bit transfer, bit image, string what);
    logic [31:0] read;
    if (status_bits[0] !== 1'b0) fail($sformatf("status bit 0 before %s", what), 0, int'(status_bits[0]));
    drive(transfer, image);
    idle(1);
    if (status_bits[0] !== 1'b0) fail($sformatf("status bit 0 one cycle after %s", what), 0, int'(status_bits[0]));
    idle(1);
    if (status_bits[0] !== 1'b1) fail($sformatf("status bit 0 two cycles after %s", what), 1, int'(status_bits[0]));
    idle(DRAIN);
    if (status_bits[0] !== 1'b1) fail($sformatf("status bit 0 held after %s", what), 1, int'(status_bits[0]));
    host_access(1'b0, STATUS_INDEX, '0, read);
    if (read[3:0] !== 4'b0001) fail($sformatf("STATUS after %s", what), 1, int'(read[3:0]));
    host_access(1'b1, STATUS_INDEX, 32'h1, read);
    idle(1);
    if (status_bits[0] !== 1'b0) fail($sformatf("status bit 0 after its clear following %s", what), 0, int'(status_bits[0]));
  endtask

  // RANDOM TRAFFIC
  // A local generator gives the same sequence in every simulator.
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic random_traffic(int cycles);
    int density = 0;
    int segment = 0;
    int since_image = IMAGE_SPACING;
    int percent [6] = '{0, 5, 30, 70, 95, 100};
    bit image;
    for (int k = 0; k < cycles; k++) begin
      if (segment == 0) begin
        density = percent[next_random() % 6];
        segment = 20 + next_random() % 300;
      end
      segment--;
      image = since_image >= IMAGE_SPACING && next_random() % 8 == 0;
      since_image = image ? 1 : since_image + 1;
      drive(next_random() % 100 < density, image);
      if ((k + 1) % RANDOM_CHECK == 0) check_count($sformatf("random cycle %0d", k + 1));
    end
  endtask

  // SEQUENCE
  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed == 0 ? 32'h2545f491 : seed;

    repeat (RESET_CYCLES) @(negedge clk);
    core_reset = 1'b0;
    idle(4);

    // Single breaches
    check_status(1'b1, 1'b0, "a resolve breach");
    check_status(1'b0, 1'b1, "an image error");
    check_count("single breaches");

    // Runs of one cycle
    play("t.t.t..t.");
    play("b.t.i.t..i.b..");
    play("ti.it.tb.bt.");
    check_count("runs of one cycle");

    // Image errors alone
    repeat (6) begin
      drive(1'b0, 1'b1);
      idle(IMAGE_SPACING - 1);
    end
    check_count("image errors alone");

    // One image error in a run
    run(20);
    drive(1'b1, 1'b1);
    run(40);
    check_count("one image error in a run of 61");
    drive(1'b1, 1'b1);
    run(30);
    check_count("an image error in the first cycle of a run");

    // Two image errors in one run
    for (int spacing = 25; spacing <= 28; spacing++) begin
      run(6);
      drive(1'b1, 1'b1);
      run(spacing - 1);
      drive(1'b1, 1'b1);
      run(12);
      check_count($sformatf("two image errors %0d cycles apart in one run", spacing));
    end

    // Run ends around an image error
    run(30);
    play("i");
    check_count("a run that ends the cycle before an image error");
    run(30);
    play("b");
    check_count("a run that ends at an image error");
    run(30);
    play("bt");
    check_count("a run that ends the cycle after an image error");
    run(2);
    drive(1'b1, 1'b1);
    run(26);
    play("i");
    check_count("a run with an image error that ends the cycle before a second");
    run(2);
    drive(1'b1, 1'b1);
    run(26);
    play("b");
    check_count("a run with an image error that ends at a second");
    run(2);
    drive(1'b1, 1'b1);
    run(25);
    play("bt");
    check_count("a run with an image error that ends the cycle after a second");
    run(3);
    drive(1'b1, 1'b1);
    run(20);
    play("i");
    run(20);
    check_count("two runs split by an image error");

    // Random traffic
    random_traffic(RANDOM_CYCLES);

    idle(DRAIN);
    $display("BREACH seed %0d: %0d resolve breaches and %0d image errors driven, %0d counter reads",
      seed, transfer_breaches, image_breaches, checks);
    if (errors == 0) $display("BREACH PASS");
    else $display("BREACH FAIL %0d errors", errors);
    $finish;
  end

endmodule
