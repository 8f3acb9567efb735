  // REGISTER MAP
  localparam bit [11:0] A_ID = 12'h000;
  localparam bit [11:0] A_IRQ_ENABLE = 12'h004;
  localparam bit [11:0] A_IRQ_STATUS = 12'h008;
  localparam bit [11:0] A_STATUS = 12'h100;
  localparam bit [11:0] A_INJECT = 12'h104;
  localparam bit [11:0] A_COMMIT = 12'h108;
  localparam bit [11:0] A_ROLLBACKS = 12'h110;
  localparam bit [11:0] A_CAPTURED = 12'h140;
  localparam bit [31:0] ID_VALUE = 32'h5242_5500 | 32'(LANES);
  localparam int AHB_TIMEOUT = 200;

  typedef struct packed {
    bit select;
    bit [1:0] trans;
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [31:0] wdata;
  } ahb_op_t;

  typedef struct packed {
    bit done;
    bit [31:0] rdata;
    bit error;
    bit aborted;
    int start_cycle;
    int end_cycle;
    int end_ps;                           // hclk rising edge that ended the data phase
    int address_ps;                       // hclk rising edge that took the address
    int core_edge;                        // hclk edge, counted from the core reset's end, that took the address
    int fabric_edge;                      // the same from the AHB reset's end
  } ahb_result_t;

  bit ahb_now = 1'b0;                     // present the first address at once, the caller being at a falling edge
  bit [31:0] ahb_reset_hwdata = '0;       // hwdata that the master drives while hresetn is low
  int ahb_core_end_ps = -1000000;         // hclk rising edge that ended the last core register access
  bit [31:0] status_read = '0;            // data of the last STATUS read

  ahb_op_t ahb_ops[$];
  ahb_result_t ahb_results[$];

  function automatic int counter_address(int index);
    if (index < LANES) return int'(A_CAPTURED) + 4 * index;
    return int'(A_ROLLBACKS) + 4 * (index - C_ROLLBACKS);
  endfunction

  function automatic string counter_name(int index);
    if (index < LANES) return $sformatf("CAPTURED[%0d]", index);
    case (index)
      C_ROLLBACKS: return "ROLLBACKS";
      C_MISMATCHES: return "MISMATCHES";
      C_MATCHES: return "MATCHES";
      C_NO_PREDICTION: return "NO_PREDICTION";
      C_ECC_CORRECTED: return "ECC_CORRECTED";
      C_ECC_UNCORRECTABLE: return "ECC_UNCORRECTABLE";
      C_PROTOCOL: return "PROTOCOL_ERRORS";
      C_RESTORED: return "RESTORED";
      default: return "RESTORED";
    endcase
  endfunction

  function automatic bit core_address(bit [11:0] address);
    return address >= 12'h100 && address < 12'h200;
  endfunction

  function automatic void ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'b010;
  endfunction

  function automatic void ahb_queue(bit write, bit [11:0] address, bit [31:0] wdata);
    ahb_ops.push_back('{select: 1'b1, trans: 2'b10, write: write, address: address, size: 3'b010, wdata: wdata});
  endfunction

  // Runs the queued operations back to back, with each address phase in the
  // data phase of the one before. All signals change at the falling edge.
  task automatic ahb_execute();
    int next_op;
    int data_op;
    int waits;
    bit error_first;
    bit ready_now;
    realtime end_time;
    ahb_results.delete();
    foreach (ahb_ops[i]) ahb_results.push_back('0);
    next_op = 0;
    data_op = -1;
    waits = 0;
    error_first = 1'b0;
    while (next_op < ahb_ops.size() || data_op >= 0) begin
      if (!ahb_now) @(negedge hclk);
      ahb_now = 1'b0;
      if (hresetn !== 1'b1) begin
        for (int i = 0; i < ahb_ops.size(); i++) if (!ahb_results[i].done) ahb_results[i].aborted = 1'b1;
        ahb_idle();
        hwdata = ahb_reset_hwdata;
        break;
      end
      if (data_op >= 0) hwdata = ahb_ops[data_op].wdata;
      ready_now = hreadyout === 1'b1;

      // data phase
      if (data_op >= 0) begin
        if (ready_now) begin
          if (hresp === 1'b1 && !error_first) fail("ERROR response without its first cycle");
          if (hresp !== 1'b1 && error_first) fail("ERROR response ended after one cycle");
          ahb_results[data_op].done = 1'b1;
          ahb_results[data_op].rdata = hrdata;
          ahb_results[data_op].error = hresp === 1'b1;
          ahb_results[data_op].end_cycle = cycle;
          end_time = $realtime - hclk_period_ns / 2.0;
          ahb_results[data_op].end_ps = $rtoi(end_time * 1000.0 + 0.5);
          if (!ahb_ops[data_op].write && hresp !== 1'b1 && $isunknown(hrdata))
            fail($sformatf("hrdata unknown reading %h", ahb_ops[data_op].address));
          if (core_address(ahb_ops[data_op].address))
            ahb_core_end_ps = $rtoi(($realtime + hclk_period_ns / 2.0) * 1000.0 + 0.5);
          error_first = 1'b0;
          waits = 0;
        end else begin
          if (hresp === 1'b1) error_first = 1'b1;
          else if (error_first) fail("ERROR response withdrawn");
          waits++;
          if (waits > AHB_TIMEOUT) begin
            fail($sformatf("AHB access to %h never completed", ahb_ops[data_op].address));
            ahb_results[data_op].aborted = 1'b1;
            ahb_idle();
            break;
          end
        end
      end else if (hresp === 1'b1 && ready_now && reset_acted && hresetn === 1'b1 && hclk_release_edges > 2)
        fail("hresp high with no transfer");

      // address phase
      if (ready_now && data_op >= 0) data_op = -1;
      if (next_op < ahb_ops.size()) begin
        hsel = ahb_ops[next_op].select;
        htrans = ahb_ops[next_op].trans;
        hwrite = ahb_ops[next_op].write;
        haddr = ahb_ops[next_op].address;
        hsize = ahb_ops[next_op].size;
        if (ready_now) begin
          ahb_results[next_op].start_cycle = cycle;
          ahb_results[next_op].address_ps = $rtoi(($realtime + hclk_period_ns / 2.0) * 1000.0 + 0.5);
          ahb_results[next_op].core_edge = core_release_hclk_edges + 1;
          ahb_results[next_op].fabric_edge = hclk_release_edges + 1;
          if (ahb_ops[next_op].select && ahb_ops[next_op].trans[1]) data_op = next_op;
          else ahb_results[next_op].done = 1'b1;
          next_op++;
        end
      end else ahb_idle();
    end
    if (hresetn === 1'b1) begin
      @(negedge hclk);
      ahb_idle();
    end
    ahb_ops.delete();
  endtask

  task automatic ahb_read(input bit [11:0] address, output bit [31:0] data, output bit error);
    ahb_queue(1'b0, address, '0);
    ahb_execute();
    data = ahb_results[0].rdata;
    error = ahb_results[0].error || ahb_results[0].aborted;
  endtask

  task automatic ahb_write(input bit [11:0] address, input bit [31:0] data, output bit error);
    ahb_queue(1'b1, address, data);
    ahb_execute();
    error = ahb_results[0].error || ahb_results[0].aborted;
  endtask

  task automatic read_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask,
                             input string name);
    bit [31:0] data;
    bit error;
    ahb_read(address, data, error);
    if (error) fail($sformatf("%s read (%h) got ERROR", name, address));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
  endtask

  task automatic write_ok(input bit [11:0] address, input bit [31:0] data, input string name);
    bit error;
    ahb_write(address, data, error);
    if (error) fail($sformatf("%s write (%h) got ERROR", name, address));
  endtask

  function automatic int unsigned history(int index, int at_cycle);
    if (at_cycle <= count_reset_cycle) return 0;
    if (at_cycle < cycle - HISTORY + 1) at_cycle = cycle - HISTORY + 1;
    return count_history[index][at_cycle % HISTORY];
  endfunction

  // A counter read returns its value at some cycle of the access; the port
  // event that the bench counts may lead the counter by COUNTER_LAG cycles.
  task automatic check_counter(int index);
    bit [31:0] data;
    bit error;
    int unsigned low;
    int unsigned high;
    ahb_queue(1'b0, 12'(counter_address(index)), '0);
    ahb_execute();
    data = ahb_results[0].rdata;
    error = ahb_results[0].error || ahb_results[0].aborted;
    low = history(index, ahb_results[0].start_cycle - COUNTER_LAG);
    high = history(index, ahb_results[0].end_cycle);
    if (error) fail($sformatf("%s read got ERROR", counter_name(index)));
    else if (data < low || data > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(index), data, low, high));
  endtask

  task automatic check_all_counters();
    for (int i = 0; i < COUNTERS; i++) check_counter(i);
  endtask

  // STATUS READ WINDOW
  // The time goes through a realtime variable, because the simulator rounds $realtime to whole ns when it is
  // scaled in place here.
  int clk_rise_ps[HISTORY];               // rising clk edge that begins each bench cycle

  always @(posedge clk) begin
    realtime now;
    now = $realtime;
    clk_rise_ps[(cycle + 1) % HISTORY] = $rtoi(now * 1000.0 + 0.5);
  end

  // A STATUS read shows bits 3:0 of the cycle that begins at the second, or the third, rising clk edge at or after
  // the request edge, which is the hclk edge after the address. The request rises there only once the acknowledge
  // of the last core access has been seen low, so the address waits for the third hclk edge after that access ended.
  task automatic check_status();
    bit [31:0] data;
    bit matched;
    int request_ps;
    int first;
    int period_ps;
    realtime now;
    period_ps = $rtoi(hclk_period_ns * 1000.0 + 0.5);
    do begin
      @(negedge hclk);
      now = $realtime;
    end while ($rtoi(now * 1000.0 + 0.5) + period_ps / 2 < ahb_core_end_ps + 3 * period_ps);
    ahb_now = 1'b1;
    ahb_queue(1'b0, A_STATUS, '0);
    ahb_execute();
    data = ahb_results[0].rdata;
    status_read = data;
    if (ahb_results[0].error || ahb_results[0].aborted) begin
      fail($sformatf("STATUS read (%h) got ERROR", A_STATUS));
      return;
    end
    request_ps = ahb_results[0].address_ps + period_ps;
    first = ahb_results[0].start_cycle;
    while (first <= ahb_results[0].end_cycle && clk_rise_ps[first % HISTORY] < request_ps) first++;
    first++;
    if (first + 1 > ahb_results[0].end_cycle || first <= cycle - HISTORY) begin
      fail($sformatf("STATUS read from cycle %0d to %0d is too short for its window", ahb_results[0].start_cycle,
                     ahb_results[0].end_cycle));
      return;
    end
    matched = 1'b0;
    for (int at = first; at <= first + 1; at++)
      if (data[3:0] == (at <= count_reset_cycle ? 4'd0 : status_history[at % HISTORY])) matched = 1'b1;
    if (!matched)
      fail($sformatf("STATUS reads %h, expected %h or %h (mask 0000000f) from cycles %0d and %0d", data,
                     first <= count_reset_cycle ? 4'd0 : status_history[first % HISTORY],
                     first + 1 <= count_reset_cycle ? 4'd0 : status_history[(first + 1) % HISTORY], first, first + 1));
  endtask

  task automatic check_commit_register();
    bit [31:0] expected;
    expected = 32'(commit_abs[7:0]) | (32'(slots.size()) << 16);
    read_expect(A_COMMIT, expected, 32'h001f_00ff, "COMMIT");
  endtask

  // The master is reset at once, so that no hclk edge in the reset sees a transfer.
  always @(negedge hresetn) begin
    ahb_idle();
    hwdata = ahb_reset_hwdata;
  end

  // hreadyout rises within three hclk edges of hresetn falling
  always @(negedge hclk)
    if (hresetn === 1'b0 && hclk_reset_edges >= 3 && hreadyout !== 1'b1) fail("hreadyout low in an AHB reset");

`ifdef RBU_TB_INTERNAL_CHECKS
  // READ DATA CROSSING
  // These checks reach inside dut, so they are built only on request. The
  // sign-off bench keeps to the ports, because it also runs on flat netlists.
  logic [31:0] crossing_rdata;
  logic [31:0] crossing_offered;
  bit crossing_served;
  bit crossing_acknowledged;
  bit crossing_reset;
  bit crossing_sampled = 1'b0;

  // host_rdata changes only at a clk edge that serves a request, and then to
  // the value offered for it, never while the acknowledge is high.
  always @(posedge clk) begin
    if (crossing_sampled && reset_acted && `RBU_TB_CORE.u_regs.host_rdata !== crossing_rdata) begin
      if (crossing_acknowledged)
        fail($sformatf("host_rdata changed from %h to %h while the acknowledge was high",
                       crossing_rdata, `RBU_TB_CORE.u_regs.host_rdata));
      else if (!crossing_served)
        fail($sformatf("host_rdata changed from %h to %h in a cycle that served no request (core reset %0d)",
                       crossing_rdata, `RBU_TB_CORE.u_regs.host_rdata, crossing_reset));
      else if (`RBU_TB_CORE.u_regs.host_rdata !== crossing_offered)
        fail($sformatf("host_rdata took %h for a request whose register read %h",
                       `RBU_TB_CORE.u_regs.host_rdata, crossing_offered));
    end
    crossing_rdata = `RBU_TB_CORE.u_regs.host_rdata;
    crossing_offered = `RBU_TB_CORE.u_regs.read_data;
    crossing_served = `RBU_TB_CORE.u_regs.serve;
    crossing_acknowledged = `RBU_TB_CORE.u_regs.host_acknowledge;
    crossing_reset = `RBU_TB_CORE.u_regs.core_reset;
    crossing_sampled = 1'b1;
  end

  // STATUS CLEAR AGAINST EVENTS
  // A status event in the cycle in which a write of 1 to its bit takes effect leaves the bit set.
  int status_collisions[3] = '{0, 0, 0};
  bit [2:0] status_kept = '0;

  always @(posedge clk) begin
    status_kept = '0;
    if (reset_acted && rst_n === 1'b1 && `RBU_TB_CORE.u_regs.serve === 1'b1 && `RBU_TB_CORE.u_regs.host_write === 1'b1 &&
        `RBU_TB_CORE.u_regs.host_address === 6'h00)
      status_kept = `RBU_TB_CORE.u_regs.host_wdata[2:0] & `RBU_TB_CORE.u_regs.status_set;
    for (int i = 0; i < 3; i++) if (status_kept[i]) status_collisions[i]++;
  end

  always @(negedge clk)
    if ((status_kept & ~`RBU_TB_CORE.u_regs.status_bits) != '0)
      fail($sformatf("STATUS bits %b cleared by a write in the cycle of their events", status_kept & ~`RBU_TB_CORE.u_regs.status_bits));
`endif

  // Quiet-state check of every counter and status register.
  task automatic final_checks();
    quiesce();
    check_all_counters();
    check_status();
    check_commit_register();
    read_expect(A_ID, ID_VALUE, 32'hffff_ffff, "ID");
  endtask
