module ahb_miter #(
  parameter int LANES = 8,
  parameter int CLK_MIN_PS = 674,
  parameter int CLK_SPAN_PS = 71,
  parameter int HCLK_MIN_PS = 1900,
  parameter int HCLK_SPAN_PS = 200,
  parameter int RESET_EDGES = 4
) (
  input logic             step_clk,
  input logic             rst_n,
  input logic             hresetn,
  input logic             hsel,
  input logic [11:0]      haddr,
  input logic [1:0]       htrans,
  input logic             hwrite,
  input logic [2:0]       hsize,
  input logic [31:0]      hwdata,
  input logic             bus_ready,
  input logic [LANES-1:0] event_captured,
  input logic [LANES-1:0] event_restored,
  input logic [LANES-1:0] event_ecc_corrected,
  input logic [LANES-1:0] event_ecc_uncorrectable,
  input logic [LANES-1:0] event_breach,
  input logic             event_rollback,
  input logic             event_mismatch,
  input logic             event_match,
  input logic             event_no_prediction,
  input logic [1:0]       event_protocol_error,
  input logic             rollback_active,
  input logic [7:0]       commit_step,
  input logic [4:0]       live_slots,
  input logic [LANES-1:0] inject_done,
  input logic [11:0]      clk_period,
  input logic [11:0]      hclk_period
);

  // CLOCKS
  // Each step is a rising edge of clk, of hclk or of both. Every period is
  // chosen afresh within its range, and the first edges are free, so the
  // steps cover every phase and drift of the two clocks.
  logic [11:0] to_clk;                    // ps to the next clk edge
  logic [11:0] to_hclk;
  logic [11:0] gap;
  logic        clk;
  logic        hclk;
  logic        started = 1'b0;

  assign gap  = (to_clk < to_hclk) ? to_clk : to_hclk;
  assign clk  = to_clk == gap;
  assign hclk = to_hclk == gap;

  always_ff @(posedge step_clk) begin
    started <= 1'b1;
    to_clk  <= clk ? clk_period : to_clk - gap;
    to_hclk <= hclk ? hclk_period : to_hclk - gap;
  end

  always_comb begin
    assume (clk_period >= 12'(CLK_MIN_PS) && clk_period <= 12'(CLK_MIN_PS + CLK_SPAN_PS));
    assume (hclk_period >= 12'(HCLK_MIN_PS) && hclk_period <= 12'(HCLK_MIN_PS + HCLK_SPAN_PS));
    if (!started) begin
      assume (to_clk >= 12'd1 && to_clk <= 12'(CLK_MIN_PS + CLK_SPAN_PS));
      assume (to_hclk >= 12'd1 && to_hclk <= 12'(HCLK_MIN_PS + HCLK_SPAN_PS));
    end
  end

  // RESETS
  // Both start asserted, and each rises only after it was low at
  // RESET_EDGES edges of either clock.
  logic [4:0] rst_low_clk = '0;
  logic [4:0] rst_low_hclk = '0;
  logic [4:0] hresetn_low_clk = '0;
  logic [4:0] hresetn_low_hclk = '0;
  logic       rst_n_was = 1'b0;
  logic       hresetn_was = 1'b0;

  always_ff @(posedge step_clk) begin
    rst_n_was   <= rst_n;
    hresetn_was <= hresetn;
    if (rst_n) begin
      rst_low_clk  <= '0;
      rst_low_hclk <= '0;
    end else begin
      if (clk && rst_low_clk != 5'd31) rst_low_clk <= rst_low_clk + 5'd1;
      if (hclk && rst_low_hclk != 5'd31) rst_low_hclk <= rst_low_hclk + 5'd1;
    end
    if (hresetn) begin
      hresetn_low_clk  <= '0;
      hresetn_low_hclk <= '0;
    end else begin
      if (clk && hresetn_low_clk != 5'd31) hresetn_low_clk <= hresetn_low_clk + 5'd1;
      if (hclk && hresetn_low_hclk != 5'd31) hresetn_low_hclk <= hresetn_low_hclk + 5'd1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (!hresetn);
    end else begin
      if (rst_n && !rst_n_was)
        assume (rst_low_clk >= 5'(RESET_EDGES) && rst_low_hclk >= 5'(RESET_EDGES));
      if (hresetn && !hresetn_was)
        assume (hresetn_low_clk >= 5'(RESET_EDGES) && hresetn_low_hclk >= 5'(RESET_EDGES));
    end
  end

  // AHB-LITE BUS
  // Other slaves may hold the bus ready low at any time, but from the edge
  // that takes an address of this slave to the end of its data phase the bus
  // ready is this slave's hreadyout. Masters drive IDLE while hresetn is low.
  // Nothing holds hwdata through wait states.
  logic hready;
  logic hreadyout;
  logic data_phase = 1'b0;

  assign hready = data_phase ? hreadyout : bus_ready;

  always_ff @(posedge step_clk) begin
    if (hclk) begin
      if (!hresetn)
        data_phase <= 1'b0;
      else if (hready)
        data_phase <= hsel & htrans[1];
    end
  end

  always_comb begin
    if (!hresetn)
      assume (!htrans[1]);
  end

  // DESIGN AND MUTANT
  logic [31:0]      hrdata [2];
  logic             hreadyout_of [2];
  logic             hresp [2];
  logic             irq [2];
  logic [LANES-1:0] inject_arm [2];
  logic [6:0]       inject_a [2];
  logic [6:0]       inject_b [2];
  logic             inject_double [2];

  assign hreadyout = hreadyout_of[0];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        core_reset;
    logic        ahb_reset;
    logic        host_request;
    logic        host_write;
    logic [5:0]  host_address;
    logic [31:0] host_wdata;
    logic        host_acknowledge;
    logic [31:0] host_rdata;
    logic [2:0]  status_bits;

    rbu_reset_sync u_core_reset (
      .clk        (clk),
      .reset_n_in (rst_n),
      .scan_en    (1'b0),
      .reset_out  (core_reset)
    );

    rbu_reset_sync u_ahb_reset (
      .clk        (hclk),
      .reset_n_in (hresetn),
      .scan_en    (1'b0),
      .reset_out  (ahb_reset)
    );

    if (copy == 0) begin : g_design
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
        .hrdata           (hrdata[copy]),
        .hreadyout        (hreadyout_of[copy]),
        .hresp            (hresp[copy]),
        .irq              (irq[copy]),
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
        .event_rollback          (event_rollback),
        .event_mismatch          (event_mismatch),
        .event_match             (event_match),
        .event_no_prediction     (event_no_prediction),
        .event_protocol_error    (event_protocol_error),
        .rollback_active         (rollback_active),
        .commit_step             (commit_step),
        .live_slots              (live_slots),
        .inject_arm              (inject_arm[copy]),
        .inject_a                (inject_a[copy]),
        .inject_b                (inject_b[copy]),
        .inject_double           (inject_double[copy]),
        .inject_done             (inject_done)
      );
    end else begin : g_mutant
      rbu_ahb_mutant #(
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
        .hrdata           (hrdata[copy]),
        .hreadyout        (hreadyout_of[copy]),
        .hresp            (hresp[copy]),
        .irq              (irq[copy]),
        .host_request     (host_request),
        .host_write       (host_write),
        .host_address     (host_address),
        .host_wdata       (host_wdata),
        .host_acknowledge (host_acknowledge),
        .host_rdata       (host_rdata),
        .status_bits      (status_bits)
      );

      rbu_regs_mutant #(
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
        .event_rollback          (event_rollback),
        .event_mismatch          (event_mismatch),
        .event_match             (event_match),
        .event_no_prediction     (event_no_prediction),
        .event_protocol_error    (event_protocol_error),
        .rollback_active         (rollback_active),
        .commit_step             (commit_step),
        .live_slots              (live_slots),
        .inject_arm              (inject_arm[copy]),
        .inject_a                (inject_a[copy]),
        .inject_b                (inject_b[copy]),
        .inject_double           (inject_double[copy]),
        .inject_done             (inject_done)
      );
    end
  end

  // OUTPUTS OF BOTH COPIES
  // These are the AHB outputs and all that the registers send to the lanes,
  // so the rest of the unit sees the same inputs from both.
  always_comb begin
    assert (hrdata[0] == hrdata[1]);
    assert (hreadyout_of[0] == hreadyout_of[1]);
    assert (hresp[0] == hresp[1]);
    assert (irq[0] == irq[1]);
    assert (inject_arm[0] == inject_arm[1]);
    assert (inject_a[0] == inject_a[1]);
    assert (inject_b[0] == inject_b[1]);
    assert (inject_double[0] == inject_double[1]);
  end

endmodule
