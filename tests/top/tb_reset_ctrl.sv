`timescale 1ps/1ps
// Clock and reset controller testbench: start-up from configuration, loss and return of each
// lock, a stopped crossing clock, the bit-slip check with its grid correction, reruns and
// limit, the divider slips, and the management registers. The stable wait is shortened to 100
// management cycles.
module tb_reset_ctrl;

  import tf_pkg::*;

  localparam int STABLE = 100;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed = passed + 1;
      $display("ok: %s", what);
    end else begin
      failed = failed + 1;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // clocks; the crossing-derived ones stop while their PLL is away
  logic mgmt_clk = 1'b0, bx_clk = 1'b0, core_clk = 1'b0, eth_clk = 1'b0;
  logic left_gear_clk = 1'b0, right_gear_clk = 1'b0, left_frame_clk = 1'b0, right_frame_clk = 1'b0;
  logic core_lock = 1'b0, left_lock = 1'b0, right_lock = 1'b0, eth_lock = 1'b0;
  logic crossing_present = 1'b0;
  logic left_eclk_stop, left_divider_reset, right_eclk_stop, right_divider_reset;
  logic left_divider_align, right_divider_align;

  always #20000 mgmt_clk = !mgmt_clk;
  always #4000 eth_clk = !eth_clk;
  always #12475 bx_clk = crossing_present ? !bx_clk : 1'b0;
  always #4158 core_clk = crossing_present ? !core_clk : 1'b0;
  always #12475 left_gear_clk = left_lock ? !left_gear_clk : 1'b0;
  always #12475 right_gear_clk = right_lock ? !right_gear_clk : 1'b0;
  always #6237 left_frame_clk = left_lock && !left_eclk_stop && !left_divider_reset ? !left_frame_clk : 1'b0;
  always #6237 right_frame_clk = right_lock && !right_eclk_stop && !right_divider_reset ? !right_frame_clk : 1'b0;

  logic bx_rst, left_rst, right_rst, eth_rst;
  logic [CORE_RESETS-1:0] core_rst;

  // lanes: training status in each side's frame domain
  logic [LANES-1:0]      lane_trained = '0, lane_order = '0;
  logic [LANES-1:0][2:0] lane_slip = '0;

  logic        host_valid = 1'b0, host_write = 1'b0;
  logic [31:0] host_addr = '0, host_wdata = '0;
  logic        host_done, host_error;
  logic [31:0] host_rdata;
  logic        clear_bc0_early, clear_bc0_late, crossing_locked, trigger_running, eth_locked;
  logic [1:0]  left_resync_slot, right_resync_slot;

  tf_reset_ctrl #(
    .STABLE_CYCLES(STABLE)
  ) dut (
    .clk(mgmt_clk),
    .core_lock, .left_lock, .right_lock, .eth_lock,
    .bx_clk, .core_clk, .left_frame_clk, .right_frame_clk, .left_gear_clk, .right_gear_clk, .eth_clk,
    .bx_rst, .core_rst, .left_rst, .right_rst, .eth_rst,
    .left_eclk_stop, .left_divider_reset, .right_eclk_stop, .right_divider_reset,
    .left_divider_align, .right_divider_align,
    .lane_trained, .lane_slip, .lane_order,
    .bc0_early_count(16'd7), .bc0_late_count(16'd9), .bx_snapshot(12'd100), .event_snapshot(24'd200),
    .clear_bc0_early, .clear_bc0_late, .left_resync_slot, .right_resync_slot,
    .crossing_locked, .trigger_running, .eth_locked,
    .host_valid, .host_write, .host_addr, .host_wdata, .host_done, .host_error, .host_rdata
  );

  // management register access
  task automatic access(input logic write, input logic [11:0] offset, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error);
    @(negedge mgmt_clk);
    host_valid = 1'b1;
    host_write = write;
    host_addr  = {HOST_REGION_MGMT, 12'd0, offset};
    host_wdata = wdata;
    @(negedge mgmt_clk);
    host_valid = 1'b0;
    while (!host_done) @(negedge mgmt_clk);
    rdata = host_rdata;
    error = host_error;
  endtask

  function automatic int counter(input int index);
    return int'(dut.counter[index]);
  endfunction

  // start-up strobes of each side: divider reset, edge clock stop, divider release, edge clock
  // release, each a separate event in this order
  integer left_startups = 0, left_order_errors = 0, right_order_errors = 0;
  integer left_step = 1, right_step = 1;   // the divider reset is set from configuration

  task automatic strobe(inout integer step, inout integer errors, input integer expected);
    if (step != expected) errors = errors + 1;
    step = (expected + 1) % 4;
  endtask

  always @(posedge left_divider_reset) strobe(left_step, left_order_errors, 0);
  always @(posedge left_eclk_stop) strobe(left_step, left_order_errors, 1);
  always @(negedge left_divider_reset) strobe(left_step, left_order_errors, 2);
  always @(negedge left_eclk_stop) begin
    strobe(left_step, left_order_errors, 3);
    left_startups = left_startups + 1;
  end
  always @(posedge right_divider_reset) strobe(right_step, right_order_errors, 0);
  always @(posedge right_eclk_stop) strobe(right_step, right_order_errors, 1);
  always @(negedge right_divider_reset) strobe(right_step, right_order_errors, 2);
  always @(negedge right_eclk_stop) strobe(right_step, right_order_errors, 3);

  // divider ALIGNWD pulses of each side, each one gearing cycle long
  integer left_pulses = 0, right_pulses = 0, short_pulses = 0;
  time    pulse_rise;

  always @(posedge left_divider_align) begin
    left_pulses = left_pulses + 1;
    pulse_rise = $time;
  end
  always @(posedge right_divider_align) right_pulses = right_pulses + 1;
  always @(negedge left_divider_align) if ($time - pulse_rise < 24000) short_pulses = short_pulses + 1;

  // shortest core reset, in core cycles
  integer core_reset_cycles = 0, shortest_core_reset = 1000000;

  always @(posedge core_clk) begin
    if (core_rst) core_reset_cycles = core_reset_cycles + 1;
    else if (core_reset_cycles != 0) begin
      if (core_reset_cycles < shortest_core_reset) shortest_core_reset = core_reset_cycles;
      core_reset_cycles = 0;
    end
  end

  time locked_time, left_release, core_release, bx_release, right_release;

  always @(negedge left_rst) left_release = $time;
  always @(negedge right_rst) right_release = $time;
  always @(negedge core_rst[0]) core_release = $time;
  always @(negedge bx_rst) bx_release = $time;

  task automatic wait_mgmt(input int cycles);
    repeat (cycles) @(posedge mgmt_clk);
  endtask

  task automatic train(input int first, input int last, input logic [2:0] slip, input logic order);
    for (int lane = first; lane <= last; lane++) begin
      lane_slip[lane] = slip;
      lane_order[lane] = order;
    end
    #100000;
    for (int lane = first; lane <= last; lane++) lane_trained[lane] = 1'b1;
  endtask

  task automatic untrain(input int first, input int last);
    for (int lane = first; lane <= last; lane++) lane_trained[lane] = 1'b0;
  endtask

  logic [31:0] rdata;
  logic        error;
  integer      starts_before, slips_before, losses_before, corrections_before, startups_before;
  localparam int DECIDE = 128;

  initial begin
    // planted fault: the rerun limit stuck at zero
    if ($test$plusargs("fault_no_rerun")) force dut.left_control.rerun_limit = 4'd0;

    // configuration: PLLs lock a little apart
    #1us;
    crossing_present = 1'b1;
    core_lock = 1'b1;
    eth_lock = 1'b1;
    #300ns;
    left_lock = 1'b1;
    #200ns;
    right_lock = 1'b1;
    locked_time = $time;

    wait (trigger_running);
    check($time - locked_time >= STABLE * 64'd40000,
          $sformatf("start-up only after the locks were stable for %0d cycles", STABLE));
    wait (!bx_rst);
    #1;
    check(left_release < core_release && right_release < core_release && core_release < bx_release,
          $sformatf("released in the order frame, core, crossing (%0t %0t %0t %0t)", left_release,
                    right_release, core_release, bx_release));
    check(!eth_rst, "Ethernet released after its lock was stable");
    check(left_order_errors == 0 && right_order_errors == 0,
          "divider reset, edge clock stop, divider release, edge clock release in this order");
    check(left_startups == 1, "left side started once");

    // first training records the references: left slip 3 order 1, right slip 5 order 0
    train(0, CSC_LANES - 1, 3'd3, 1'b1);
    train(CSC_LANES, LANES - 1, 3'd5, 1'b0);
    wait_mgmt(10);
    check(dut.reference_valid == '1, "every lane's first training recorded");
    check(left_startups == 1, "first training starts nothing again");

    // left lane PLL lost: only the left frame domain goes down
    losses_before = counter(1);
    starts_before = counter(6);
    untrain(0, CSC_LANES - 1);
    left_lock = 1'b0;
    wait_mgmt(20);
    check(dut.left_request && dut.left_reset.request_meta && !dut.right_request && !core_rst && !bx_rst,
          "left lock loss requests the left frame reset only, held while the frame clock is stopped");
    check(counter(1) == losses_before + 1, "left loss of lock counted");
    left_lock = 1'b1;
    repeat (2) @(posedge left_frame_clk);
    #1;
    check(left_rst, "left frame domain in reset on the second edge of its returning clock");
    wait_mgmt(STABLE / 2);
    check(left_rst, "left side waits for a stable lock");
    wait (!left_rst);
    check(counter(6) == starts_before + 1, "left start-up counted");

    // same slips after the relock: no mismatch, no rerun
    slips_before = counter(4);
    train(0, CSC_LANES - 1, 3'd3, 1'b1);
    wait_mgmt(20);
    check(counter(4) == slips_before && !left_rst, "same slips after a relock start nothing");

    // The left slips moved by 2 and some orders flipped: the divider started two edge-clock
    // cycles late, and five ALIGNWD pulses alone move the grid back. Lane 17 retrained to
    // another solution, which the majority outvotes.
    untrain(0, CSC_LANES - 1);
    left_lock = 1'b0;
    wait_mgmt(5);
    left_lock = 1'b1;
    wait (left_rst);    // rises once the frame clock is back
    wait (!left_rst);
    starts_before = counter(6);
    startups_before = left_startups;
    corrections_before = counter(8);
    left_pulses = 0;
    wait (dut.left_up);
    train(0, 8, 3'd5, 1'b1);
    wait_mgmt(DECIDE / 2);
    check(!left_rst, "the side waits for every lane's training before it decides");
    train(9, CSC_LANES - 2, 3'd5, 1'b0);
    train(CSC_LANES - 1, CSC_LANES - 1, 3'd2, 1'b0);
    wait (left_rst);
    untrain(0, CSC_LANES - 1);
    wait (!left_rst);
    check(counter(8) == corrections_before + 1, $sformatf("one grid correction counted (%0d)",
                                                          counter(8) - corrections_before));
    check(left_pulses == 5 && short_pulses == 0, $sformatf("five divider ALIGNWD pulses for a shift of 2 (%0d)",
                                                           left_pulses));
    check(counter(6) == starts_before && left_startups == startups_before,
          "a correction runs no start-up of the edge clock and divider");
    check(counter(4) == slips_before + 1, "the shifted slips counted as one mismatch");
    wait (dut.left_up);
    train(0, CSC_LANES - 1, 3'd3, 1'b1);
    wait_mgmt(DECIDE + 20);
    check(counter(4) == slips_before + 1 && counter(8) == corrections_before + 1 && !left_rst,
          "after the correction every lane trains to its reference");
    access(1'b1, 12'h01A, 32'd0, rdata, error);
    check(!error && rdata == 32'(corrections_before + 1), "correction counter read");
    slips_before = counter(4);

    // Slips that disagree with each other: counted and rerun, up to the limit of 2. Lanes 0 to 8
    // keep their reference slip, so the grid did not move as a whole.
    access(1'b1, 12'h002, 32'd2, rdata, error);
    check(!error && rdata == 32'd2, "rerun limit written");
    untrain(0, CSC_LANES - 1);
    left_lock = 1'b0;
    wait_mgmt(5);
    left_lock = 1'b1;
    wait (left_rst);    // rises once the frame clock is back
    wait (!left_rst);
    starts_before = counter(6);
    corrections_before = counter(8);
    for (int attempt = 0; attempt < 3; attempt++) begin
      wait (dut.left_up);
      train(0, 8, 3'd3, 1'b1);
      train(9, CSC_LANES - 1, 3'd4, 1'b1);
      if (attempt < 2) begin
        wait (left_rst);
        untrain(0, CSC_LANES - 1);
        wait (!left_rst);
      end else begin
        wait_mgmt(50);    // the vote counts one lane a cycle
        untrain(0, CSC_LANES - 1);
      end
    end
    check(counter(4) == slips_before + 3, $sformatf("three slip mismatches counted (%0d)",
                                                    counter(4) - slips_before));
    check(counter(6) == starts_before + 2, $sformatf("two reruns of the start-up (%0d)",
                                                     counter(6) - starts_before));
    check(counter(8) == corrections_before, "no correction for slips that disagree");
    check(dut.left_given_up && !left_rst, "after the limit the side stays up and reports it");
    check(!core_rst && !bx_rst && !right_rst, "reruns leave the other domains running");
    access(1'b0, 12'h003, 32'd0, rdata, error);
    check(rdata[8:0] == '0 && rdata[CSC_LANES-1:9] == '1 && rdata[LANES-1:CSC_LANES] == '0,
          "mismatching lanes reported");

    // new references on request
    access(1'b1, 12'h001, 32'd2, rdata, error);
    wait_mgmt(3);
    check(dut.reference_valid == '0, "references cleared on request");

    // DIVIDER_SLIP: a side whose value changes restarts with that many pulses and takes its
    // next training as reference
    starts_before = counter(6);
    left_pulses = 0;
    right_pulses = 0;
    access(1'b0, 12'h007, 32'd0, rdata, error);
    check(!error && rdata == 32'd0, "divider slips 0 from configuration");
    access(1'b1, 12'h007, 32'hFFFF_FF53, rdata, error);
    check(!error && rdata == 32'h53, "divider slips written, upper bits ignored");
    wait (left_rst && right_rst);
    wait (!left_rst && !right_rst);
    check(left_pulses == 3 && right_pulses == 5, $sformatf("start-up pulses left %0d, right %0d",
                                                           left_pulses, right_pulses));
    check(counter(6) == starts_before + 1 && !dut.left_given_up, "left side restarted with a new rerun count");
    check(left_order_errors == 0 && right_order_errors == 0, "start-up strobes in order with divider slips");
    wait (dut.left_up && dut.right_up);
    slips_before = counter(4);
    train(0, CSC_LANES - 1, 3'd1, 1'b0);
    train(CSC_LANES, LANES - 1, 3'd2, 1'b1);
    wait_mgmt(DECIDE + 10);
    check(dut.reference_valid == '1 && counter(4) == slips_before, "first slips after the change are the references");
    starts_before = counter(6);
    access(1'b1, 12'h007, 32'h53, rdata, error);
    wait_mgmt(200);
    check(counter(6) == starts_before && !left_rst && !right_rst, "the same value restarts nothing");
    untrain(CSC_LANES, LANES - 1);
    access(1'b1, 12'h007, 32'h13, rdata, error);
    wait_mgmt(3);
    check(dut.reference_valid[CSC_LANES-1:0] == '1 && dut.reference_valid[LANES-1:CSC_LANES] == '0,
          "a right change clears only the right references");
    wait (!right_rst);
    wait (dut.right_up);
    check(!left_rst && counter(6) == starts_before, "a right change leaves the left side running");

    // crossing clock stops with its lock still high
    losses_before = counter(0);
    crossing_present = 1'b0;
    wait_mgmt(40);
    check(dut.core_request && dut.bx_request && left_rst && right_rst,
          "stopped crossing clock resets the frame domains and requests the core and crossing resets");
    check(!core_rst && !bx_rst && dut.core_reset.request_meta && dut.bx_reset.request_meta,
          "core and crossing resets wait for their clocks, the requests held");
    check(!eth_rst, "Ethernet domain keeps running");
    check(counter(0) == losses_before + 1, "crossing clock loss counted");
    access(1'b0, 12'h000, 32'd0, rdata, error);
    check(!error && rdata[4] == 1'b0 && rdata[0] == 1'b1, "status shows the lock without crossing clock edges");
    access(1'b0, 12'h007, 32'd0, rdata, error);
    check(!error && rdata == 32'h13, "divider slips answer without the crossing clock");
    crossing_present = 1'b1;
    fork
      begin
        repeat (2) @(posedge core_clk);
        #1;
        check(core_rst == '1, "core domain in reset on the second edge of its returning clock");
      end
      begin
        repeat (2) @(posedge bx_clk);
        #1;
        check(bx_rst, "crossing domain in reset on the second edge of its returning clock");
      end
    join
    wait (trigger_running);
    wait (!bx_rst);
    #1;
    check(left_release < core_release && right_release < core_release && core_release < bx_release,
          $sformatf("released in order again after the crossing clock returned (%0t %0t %0t %0t)",
                    left_release, right_release, core_release, bx_release));

    // restart from the host: every trigger domain goes through a short reset
    shortest_core_reset = 1000000;
    access(1'b1, 12'h001, 32'd1, rdata, error);
    wait_mgmt(10);
    wait (trigger_running);
    wait (!bx_rst);
    check(shortest_core_reset >= 16, $sformatf("core reset lasted at least 16 core cycles (%0d)",
                                               shortest_core_reset));
    access(1'b0, 12'h007, 32'd0, rdata, error);
    check(!error && rdata == 32'h13, "divider slips kept through the restart");

    // Ethernet PLL loss
    losses_before = counter(3);
    eth_lock = 1'b0;
    wait_mgmt(5);
    check(eth_rst && !core_rst, "Ethernet lock loss resets the Ethernet domain only");
    check(counter(3) == losses_before + 1, "Ethernet loss of lock counted");
    eth_lock = 1'b1;
    wait (!eth_rst);

    // registers: counters clear on write, fast command counters, settings, unknown offsets
    access(1'b0, 12'h010, 32'd0, rdata, error);
    check(!error && rdata == 32'(counter(0)) && rdata != 0, "loss-of-lock counter read");
    access(1'b1, 12'h010, 32'd0, rdata, error);
    wait_mgmt(2);
    check(counter(0) == 0, "counter cleared by a write");
    access(1'b0, 12'h018, 32'd0, rdata, error);
    check(rdata == 32'd7, "BC0 early counter read");
    fork
      access(1'b1, 12'h019, 32'd0, rdata, error);
      begin
        wait (clear_bc0_late);
        check(1'b1, "BC0 late counter cleared by a write");
      end
    join
    access(1'b0, 12'h005, 32'd0, rdata, error);
    check(rdata == 32'd200, "event counter snapshot read");
    access(1'b1, 12'h006, 32'h9, rdata, error);
    check(left_resync_slot == 2'd1 && right_resync_slot == 2'd2, "resync slots written");
    access(1'b0, 12'h0ff, 32'd0, rdata, error);
    check(error, "unknown offset answers with an error");
    access(1'b1, 12'h000, 32'd0, rdata, error);
    check(error, "status register is read-only");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
