`timescale 1ps/1ps
// Four-state run of the top level under Icarus
module tb_top;
  import tf_pkg::*;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input logic condition, input string what);
    if (condition === 1'b1) begin
      passed = passed + 1;
      $display("ok: %s", what);
    end else begin
      failed = failed + 1;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // The crossing is 24.948 ns, as in the pin-level testbench, so that a lane bit is a whole
  // number of picoseconds. The crossing clock keeps its grid when it stops and returns.
  localparam integer CROSSING = 24948;
  localparam integer BX_HALF = CROSSING / 2;
  logic bx_clk_p = 1'b0, osc_25m = 1'b0, rgmii_rxc = 1'b0;
  logic bx_running = 1'b1;

  always #BX_HALF bx_clk_p = bx_running ? !bx_clk_p : 1'b0;
  always #20000 osc_25m = !osc_25m;
  always #4000 rgmii_rxc = !rgmii_rxc;

  // fast commands change half a crossing before the edge that takes them
  logic   fc_bc0 = 1'b0, fc_resync = 1'b0, fc_l1a = 1'b0, fc_ec0 = 1'b0;
  longint first_idle = -1;   // crossing of the senders' first idle word after the last RESYNC

  task automatic command(input int which);
    @(negedge bx_clk_p);
    case (which)
      0: fc_bc0 = 1'b1;
      1: begin
        fc_resync = 1'b1;
        first_idle = $time / CROSSING + 2;
      end
      2: fc_l1a = 1'b1;
      default: fc_ec0 = 1'b1;
    endcase
    @(negedge bx_clk_p);
    {fc_bc0, fc_resync, fc_l1a, fc_ec0} = '0;
  endtask

  // Input lanes: random words with the lane parity, and after each RESYNC 128 idle crossings
  // and the link ID. The ID is board 0, link 0, which the receivers expect after a reset.
  function automatic logic [13:0] lane_frames(input logic [11:0] word);
    return {word[11:6], ~^word[11:6], word[5:0], ^word[5:0]};
  endfunction

  function automatic logic [13:0] sender_word(input longint crossing);
    if (first_idle < 0 || crossing < first_idle) return lane_frames(12'($urandom));
    if (crossing < first_idle + 128) return {IDLE_FRAME1, IDLE_FRAME2};
    if (crossing == first_idle + 128) return lane_frames(12'd0);
    return lane_frames(12'($urandom));
  endfunction

  logic [LANES-1:0] lane_pad;

  for (genvar lane = 0; lane < LANES; lane++) begin : sender
    int          delay_ps, index;
    logic [13:0] word = '0;

    // cables of 0 to 25 ns
    initial delay_ps = lane * 997;

    lane_sender #(.CROSSING_PS(CROSSING), .FIRST_EDGE_PS(BX_HALF)) cable (
      .delay_ps, .word, .index, .pad(lane_pad[lane])
    );

    always @(index) word = sender_word(longint'(index));
  end

  wire  [17:0] csc_lane_p = lane_pad[CSC_LANES-1:0];
  wire  [7:0]  dt_lane_p = lane_pad[LANES-1:CSC_LANES];
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;

  logic [4:0]  out_lane_p;
  logic [18:0] me1_sram_addr, me2_sram_addr, me3_sram_addr;
  wire  [17:0] me1_sram_data, me2_sram_data, me3_sram_data;
  logic        me1_sram_clk, me2_sram_clk, me3_sram_clk;
  logic        me1_sram_we_n, me2_sram_we_n, me3_sram_we_n;
  logic        rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_reset_n, fc_busy;
  logic [3:0]  rgmii_txd, led;
  wire         phy_mdio;

  pullup (phy_mdio);

  tf_top dut (.*);

  // 1 ms of stable locks shortened to 10 us
  defparam dut.reset_control.STABLE_CYCLES = 250;

  // The host loads every table before a run. We stand in for that load with zeros, written
  // straight into the memories that have no configuration contents in simulation.
  for (genvar station = 0; station < 3; station++) begin : local_load
    initial for (int entry = 0; entry < 16384; entry++)
      dut.core.front.station[station].local_table.entries[entry] = '0;
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : window_load
    initial for (int entry = 0; entry < 512; entry++)
      dut.core.matrix.g_pair[pair].window_table.words[entry] = '0;
  end

  sram_board me1 (.pin_clk(me1_sram_clk), .pin_addr(me1_sram_addr), .pin_we_n(me1_sram_we_n),
                  .pin_data(me1_sram_data));
  sram_board me2 (.pin_clk(me2_sram_clk), .pin_addr(me2_sram_addr), .pin_we_n(me2_sram_we_n),
                  .pin_data(me2_sram_data));
  sram_board me3 (.pin_clk(me3_sram_clk), .pin_addr(me3_sram_addr), .pin_we_n(me3_sram_we_n),
                  .pin_data(me3_sram_data));

  // output pins, every change, from one microsecond after the trigger path first runs
  localparam int GROUPS = 9;
  logic   checking = 1'b0;
  integer unknown_events [GROUPS];
  integer early_events [GROUPS];
  logic   [GROUPS-1:0] unknown;

  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      unknown_events[group] = 0;
      early_events[group] = 0;
    end
  end

  // Any X or Z bit makes the reduction X. Icarus's $isunknown gave wrong answers on
  // concatenated nets here.
  function automatic logic unknown_bits(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic string group_name(input int group);
    case (group)
      0: return "fc_busy";
      1: return "led";
      2: return "phy_reset_n";
      3: return "SRAM we_n";
      4: return "out lanes";
      5: return "rgmii_tx_ctl";
      6: return "SRAM and RGMII clocks";
      7: return "phy_mdc, phy_mdio and rgmii_txd";
      default: return "SRAM address";
    endcase
  endfunction

  always_comb begin
    unknown[0] = unknown_bits(fc_busy);
    unknown[1] = unknown_bits(led);
    unknown[2] = unknown_bits(phy_reset_n);
    unknown[3] = unknown_bits({me1_sram_we_n, me2_sram_we_n, me3_sram_we_n});
    unknown[4] = unknown_bits(out_lane_p);
    unknown[5] = unknown_bits(rgmii_tx_ctl);
    unknown[6] = unknown_bits({me1_sram_clk, me2_sram_clk, me3_sram_clk, rgmii_txc});
    unknown[7] = unknown_bits({phy_mdc, phy_mdio, rgmii_txd});
    unknown[8] = unknown_bits({me1_sram_addr, me2_sram_addr, me3_sram_addr});
  end

  // Unknowns before the first release are listed but do not fail.
  always @(unknown or checking) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (unknown[group] && checking) begin
        if (unknown_events[group] == 0) $display("first X or Z on %s at %0t ps", group_name(group), $time);
        unknown_events[group] = unknown_events[group] + 1;
      end else if (unknown[group] && $time > 0) begin
        if (early_events[group] == 0)
          $display("before the first release: X or Z on %s at %0t ps", group_name(group), $time);
        early_events[group] = early_events[group] + 1;
      end
    end
  end

  // Every cycle of its clock, each group below must be 0 or 1 while enabled. The pins are
  // enabled from the first release on, through the loss of the crossing clock; the signals
  // of a clock domain while that domain is out of reset.
  logic configured = 1'b0;

  initial #2us configured = 1'b1;

  known_check #(.WIDTH(5), .NAME("pins fc_busy, led")) pins_management (
    .clk(osc_25m), .enable(checking), .value({fc_busy, led})
  );

  known_check #(.WIDTH(63), .NAME("pins SRAM we_n and address, out lanes (core clock)")) pins_core (
    .clk(dut.core_clk), .enable(checking),
    .value({me1_sram_we_n, me2_sram_we_n, me3_sram_we_n, me1_sram_addr, me2_sram_addr,
            me3_sram_addr, out_lane_p[2:0]})
  );

  known_check #(.WIDTH(5), .NAME("pins out lanes (right edge clock)")) pins_lanes (
    .clk(dut.right_eclk), .enable(checking), .value(out_lane_p)
  );

  // The Ethernet pins are checked from the end of the first Ethernet reset, long before the
  // trigger path first runs.
  logic ethernet_released = 1'b0;

  always @(negedge dut.eth_rst) ethernet_released = 1'b1;

  known_check #(.WIDTH(8), .NAME("pins rgmii_tx_ctl, rgmii_txd, phy_mdc, phy_mdio, phy_reset_n"))
  pins_ethernet (
    .clk(dut.eth_clk), .enable(ethernet_released),
    .value({rgmii_tx_ctl, rgmii_txd, phy_mdc, phy_mdio, phy_reset_n})
  );

  // bx_rst, core_rst, left_rst, right_rst, eth_rst, four locks, edge-clock stops and divider
  // resets, crossing_locked, trigger_running, eth_locked, BC0 counter clears, management bus
  known_check #(.WIDTH(20 + CORE_RESETS), .NAME("management: resets, locks, start-up, status, bus strobes"))
  management (
    .clk(osc_25m), .enable(configured),
    .value({dut.bx_rst, dut.core_rst, dut.left_rst, dut.right_rst, dut.eth_rst,
            dut.core_lock, dut.left_lock, dut.right_lock, dut.eth_lock,
            dut.left_eclk_stop, dut.left_divider_reset, dut.right_eclk_stop,
            dut.right_divider_reset, dut.crossing_locked, dut.trigger_running, dut.eth_locked,
            dut.clear_bc0_early, dut.clear_bc0_late, dut.mgmt_host_valid, dut.mgmt_host_done,
            dut.mgmt_host_error})
  );

  known_check #(.WIDTH(12), .NAME("crossing: BX counter")) crossing (
    .clk(dut.bx_clk), .enable(!dut.bx_rst), .value(dut.bx_counter)
  );

  // strobes, run and slot, valids, host bus, SRAM controls and BUSY of the core domain
  known_check #(.WIDTH(27 + LANES), .NAME("core: strobes, run, slot, valids, host bus, SRAM, busy, lanes up"))
  core (
    .clk(dut.core_clk), .enable(!dut.core_rst),
    .value({dut.resync, dut.lane_resync, dut.output_resync, dut.l1a, dut.ec0, dut.in_run, dut.in_slot, dut.out_valid, dut.raw_valid,
            dut.inject_enable, dut.core_host_valid, dut.core_host_done, dut.core_host_error,
            dut.unit_valid, dut.readout_valid, dut.lanes_valid, dut.unit_done, dut.readout_done,
            dut.lanes_done, dut.sram_we, dut.sram_drive, dut.busy, dut.in_lane_up})
  );

  known_check #(.WIDTH(4), .NAME("left frame: resync, host bus")) left_frame (
    .clk(dut.left_frame_clk), .enable(!dut.left_rst),
    .value({dut.left_resync, dut.left_host_valid, dut.left_host_done, dut.left_host_error})
  );

  known_check #(.WIDTH(4), .NAME("right frame: resync, host bus")) right_frame (
    .clk(dut.right_frame_clk), .enable(!dut.right_rst),
    .value({dut.right_resync, dut.right_host_valid, dut.right_host_done, dut.right_host_error})
  );

  known_check #(.WIDTH(6), .NAME("Ethernet: request, response, event stream, link")) ethernet (
    .clk(dut.eth_clk), .enable(!dut.eth_rst),
    .value({dut.req_valid, dut.rsp_valid, dut.event_free, dut.event_valid, dut.event_pending, dut.link_up})
  );

  // release times of the domain resets
  time left_release, right_release, core_release, bx_release;

  always @(negedge dut.left_rst) left_release = $time;
  always @(negedge dut.right_rst) right_release = $time;
  always @(negedge dut.core_rst[0]) core_release = $time;
  always @(negedge dut.bx_rst) bx_release = $time;

  // traffic seen in the core
  integer words = 0;
  integer lanes_up_most = 0;

  always @(posedge dut.core_clk) begin
    if (dut.out_valid === 1'b1 && dut.in_run === 1'b1) words = words + 1;
    if ($countones(dut.in_lane_up) > lanes_up_most) lanes_up_most = $countones(dut.in_lane_up);
  end

  // phase of a frame clock's rising edge after a crossing clock edge, in ps
  task automatic frame_phase(output integer left, output integer right);
    time edge_time;
    @(posedge bx_clk_p);
    edge_time = $time;
    @(posedge dut.left_frame_clk);
    left = integer'($time - edge_time);
    @(posedge bx_clk_p);
    edge_time = $time;
    @(posedge dut.right_frame_clk);
    right = integer'($time - edge_time);
  endtask

  task automatic wait_running(input string when);
    time limit;
    limit = $time + 64'd60_000_000;
    while (dut.reset_control.trigger_running !== 1'b1 && $time < limit) @(posedge osc_25m);
    check(dut.reset_control.trigger_running, {"trigger path running ", when});
    while (dut.bx_rst !== 1'b0 && $time < limit) @(posedge osc_25m);
    check(left_release < core_release && right_release < core_release,
          $sformatf("frame resets released before the core %s (left %0t, right %0t, core %0t)",
                    when, left_release, right_release, core_release));
    check(core_release < bx_release,
          $sformatf("core reset released before the crossing %s (core %0t, crossing %0t)",
                    when, core_release, bx_release));
  endtask

  // RESYNC, training in the idle, then data with L1As and EC0
  task automatic traffic(input string when);
    integer words_before;
    words_before = words;
    command(1);
    repeat (160) @(posedge bx_clk_p);
    check(dut.in_run, {"trigger path in run after the RESYNC ", when});
    command(2);
    repeat (7) @(posedge bx_clk_p);
    command(3);
    repeat (5) @(posedge bx_clk_p);
    command(2);
    repeat (100) @(posedge bx_clk_p);
    check(words > words_before, $sformatf("core words in run %s (%0d)", when, words - words_before));
    $display("lanes up %s: %0d of %0d", when, $countones(dut.in_lane_up), LANES);
  endtask

  // Register accesses through the bridge, driven here in place of the Ethernet engine, which
  // gets no frames in this run
  logic        bridge_valid = 1'b0, bridge_write = 1'b0;
  logic [31:0] bridge_addr = '0, bridge_wdata = '0;
  integer      bridge_accesses = 0;

  initial begin
    force dut.req_valid = bridge_valid;
    force dut.req_write = bridge_write;
    force dut.req_addr  = bridge_addr;
    force dut.req_wdata = bridge_wdata;
  end

  // status 7 when no answer came within 20 us
  task automatic bridge_access(input logic [31:0] address, input logic write, input logic [31:0] value,
                               output logic [2:0] status, output logic [31:0] data);
    time limit;
    @(negedge dut.eth_clk);
    bridge_valid = 1'b1;
    bridge_write = write;
    bridge_addr  = address;
    bridge_wdata = value;
    @(negedge dut.eth_clk);
    bridge_valid = 1'b0;
    limit = $time + 64'd20_000_000;
    while (dut.rsp_valid !== 1'b1 && $time < limit) @(negedge dut.eth_clk);
    status = dut.rsp_valid === 1'b1 ? dut.rsp_status : 3'd7;
    data = dut.rsp_rdata;
    bridge_accesses = bridge_accesses + 1;
  endtask

  // Reads of one register started from the first Ethernet cycle after its domain's reset
  // ends: each is refused with status 2 until the target's ready level has come through,
  // and the first one done returns the register.
  task automatic first_access_after(input string domain, input logic [31:0] address,
                                    input logic [31:0] expected);
    logic [2:0]  status;
    logic [31:0] data;
    integer      attempts, refused;
    logic        sound;
    attempts = 0;
    refused = 0;
    sound = 1'b1;
    do begin
      bridge_access(address, 1'b0, '0, status, data);
      attempts = attempts + 1;
      if (status == 3'd2) refused = refused + 1;
      else if (status != 3'd0 || data !== expected) sound = 1'b0;
    end while (status == 3'd2 && attempts < 40);
    check(sound && status == 3'd0,
          $sformatf("%s: reads from the first cycle after its reset: %0d refused with status 2, then done with %h",
                    domain, refused, data));
  endtask

  // addresses read in the checks, and the values after configuration
  localparam logic [31:0] CORE_ID = 32'h0000_0000, LEFT_OFFSET = 32'h0600_0FF0;
  localparam logic [31:0] RIGHT_OFFSET = 32'h0600_1FF0, MGMT_CONTROL = 32'h1000_0001;

  task automatic reads_refused(input string when);
    logic [2:0]  status [3];
    logic [31:0] data;
    bridge_access(CORE_ID, 1'b0, '0, status[0], data);
    bridge_access(LEFT_OFFSET, 1'b0, '0, status[1], data);
    bridge_access(RIGHT_OFFSET, 1'b0, '0, status[2], data);
    check(status[0] == 3'd2 && status[1] == 3'd2 && status[2] == 3'd2,
          $sformatf("core, left and right reads during %s refused with status 2 (%0d %0d %0d)", when,
                    status[0], status[1], status[2]));
  endtask

  function automatic string summary();
    return $sformatf("%0d passed, %0d failed", passed, failed);
  endfunction

  task automatic finish;
    for (int group = 0; group < GROUPS; group++)
      check(unknown_events[group] == 0, $sformatf("%s never X or Z after the first release (%0d events)",
                                                  group_name(group), unknown_events[group]));
    pins_management.report(passed, failed);
    pins_core.report(passed, failed);
    pins_lanes.report(passed, failed);
    pins_ethernet.report(passed, failed);
    management.report(passed, failed);
    crossing.report(passed, failed);
    core.report(passed, failed);
    left_frame.report(passed, failed);
    right_frame.report(passed, failed);
    ethernet.report(passed, failed);
    $display("register accesses through the bridge: %0d", bridge_accesses);
    $display("most lanes up at once: %0d of %0d", lanes_up_most, LANES);
    $display("%s", summary());
    $finish;
  endtask

  integer left_phase_first, right_phase_first, left_phase_relock, right_phase_relock;
  integer loss_before;

  initial begin
    // first lock and start-up
    wait_running("after configuration");
    #1us;
    checking = 1'b1;
    frame_phase(left_phase_first, right_phase_first);
    $display("frame clocks after the first lock: left %0d ps, right %0d ps after the crossing edge",
             left_phase_first, right_phase_first);

    // planted unknowns, one at a pin and one on a core strobe
    if ($test$plusargs("fault_x_we")) force dut.me1_sram.half_we = 1'bx;
    if ($test$plusargs("fault_x_strobe")) force dut.l1a = 1'bx;
    if ($test$plusargs("fault_x_address")) force dut.me2_sram.half_addr[5] = 1'bx;

    command(0);
    repeat (20) @(posedge bx_clk_p);
    traffic("after configuration");
    check(dut.bx_counter != 12'd0 && !unknown_bits(dut.bx_counter), "BX counter runs");
    if ($test$plusargs("short")) finish();

    // registers of every domain while the trigger path runs
    begin
      logic [2:0]  status;
      logic [31:0] data;
      bridge_access(CORE_ID, 1'b0, '0, status, data);
      check(status == 3'd0 && data == 32'h5446_0001, $sformatf("core ID read, %0d %h", status, data));
      bridge_access(LEFT_OFFSET, 1'b0, '0, status, data);
      check(status == 3'd0 && data == 32'd28, $sformatf("left TRAIN_OFFSET read, %0d %h", status, data));
      bridge_access(RIGHT_OFFSET, 1'b0, '0, status, data);
      check(status == 3'd0 && data == 32'd28, $sformatf("right TRAIN_OFFSET read, %0d %h", status, data));

      // restart through the management register: every trigger domain in reset with its
      // clock running, reads refused, and reads from the first cycle after the left frame
      // and core resets end
      left_release = 0;
      right_release = 0;
      core_release = 0;
      bx_release = 0;
      bridge_access(MGMT_CONTROL, 1'b1, 32'd1, status, data);
      check(status == 3'd0, "restart written");
      #1us;
      check(dut.core_rst && dut.bx_rst && dut.left_rst && dut.right_rst && !dut.eth_rst,
            "restart: crossing, frame and core domains in reset, Ethernet not");
      reads_refused("the restart");
      @(negedge dut.left_rst);
      first_access_after("left frame after the restart", LEFT_OFFSET, 32'd28);
      @(negedge dut.core_rst[0]);
      first_access_after("core after the restart", CORE_ID, 32'h5446_0001);
      wait_running("after the restart");
    end

    // Crossing clock lost for 3 us: every trigger domain in reset, Ethernet and registers not.
    // A right frame read started without the clock is refused, or ends by time-out, and the
    // right frame domain is reached again from the first cycle after its reset.
    loss_before = dut.reset_control.counter[0];
    @(negedge bx_clk_p);
    bx_running = 1'b0;
    fork
      begin
        logic [2:0]  status;
        logic [31:0] data;
        #2us;
        bridge_access(RIGHT_OFFSET, 1'b0, '0, status, data);
        check(status == 3'd2 || status == 3'd3,
              $sformatf("right frame read without the crossing clock: status %0d", status));
      end
      begin
        #3us;
        check(dut.reset_control.core_request && dut.reset_control.bx_request
              && dut.reset_control.left_request && dut.reset_control.right_request,
              "crossing, frame and core resets requested without the crossing clock");
        check(dut.reset_control.core_reset.request_meta && dut.reset_control.bx_reset.request_meta
              && dut.reset_control.left_reset.request_meta && dut.reset_control.right_reset.request_meta,
              "the requests held while the clocks are stopped");
        check(!dut.eth_rst, "Ethernet domain not reset by the crossing clock");
        check(dut.reset_control.counter[0] == loss_before + 1, "loss of the crossing clock counted");
        left_release = 0;
        right_release = 0;
        core_release = 0;
        bx_release = 0;
        bx_running = 1'b1;
        fork
          begin
            repeat (2) @(posedge dut.bx_clk);
            #1 check(dut.bx_rst, "crossing domain in reset on the second edge of its returning clock");
          end
          begin
            repeat (2) @(posedge dut.core_clk);
            #1 check(dut.core_rst == '1, "core domain in reset on the second edge of its returning clock");
          end
          begin
            repeat (2) @(posedge dut.left_frame_clk);
            #1 check(dut.left_rst, "left frame domain in reset on the second edge of its returning clock");
          end
          begin
            repeat (2) @(posedge dut.right_frame_clk);
            #1 check(dut.right_rst, "right frame domain in reset on the second edge of its returning clock");
          end
        join
      end
    join
    @(negedge dut.right_rst);
    first_access_after("right frame after the relock", RIGHT_OFFSET, 32'd28);

    // relock
    wait_running("after the relock");
    #1us;
    frame_phase(left_phase_relock, right_phase_relock);
    $display("frame clocks after the relock: left %0d ps, right %0d ps after the crossing edge",
             left_phase_relock, right_phase_relock);
    check(left_phase_relock - left_phase_first <= 5 && left_phase_first - left_phase_relock <= 5,
          "left frame clock on the same edge-clock cycle after the relock");
    check(right_phase_relock - right_phase_first <= 5 && right_phase_first - right_phase_relock <= 5,
          "right frame clock on the same edge-clock cycle after the relock");

    traffic("after the relock");
    finish();
  end

  initial begin
    #400us;
    $display("FAIL: watchdog");
    failed = failed + 1;
    $display("%s", summary());
    $finish;
  end

endmodule


// Counts the cycles in which a group of signals was checked and those with an X or Z bit.
module known_check #(
  parameter int WIDTH = 1,
  parameter string NAME = ""
) (
  input logic             clk,
  input logic             enable,
  input logic [WIDTH-1:0] value
);

  integer cycles = 0;
  integer unknown_cycles = 0;

  always @(posedge clk) begin
    if (enable === 1'b1) begin
      cycles = cycles + 1;
      if ((^value) === 1'bx) begin
        if (unknown_cycles == 0) $display("first X or Z on %s at %0t ps: %b", NAME, $time, value);
        unknown_cycles = unknown_cycles + 1;
      end
    end
  end

  // A group that was never checked fails as well.
  task automatic report(inout integer passed, inout integer failed);
    if (cycles > 0 && unknown_cycles == 0) begin
      passed = passed + 1;
      $display("ok: %s known in all %0d cycles checked", NAME, cycles);
    end else begin
      failed = failed + 1;
      $display("FAIL: %s unknown in %0d of %0d cycles checked", NAME, unknown_cycles, cycles);
    end
  endtask

endmodule


// One SRAM on the board: a pipelined no-bus-latency part with two cycles of read latency
// behind board delays. Read data is X between the output hold and the clock-to-data times.
module sram_board (
  input  logic        pin_clk,
  input  logic [18:0] pin_addr,
  input  logic        pin_we_n,
  inout  wire  [17:0] pin_data
);

  integer to_sram = 5000;
  integer output_hold = 1000;
  integer clock_to_data = 3200;
  integer to_fpga = 500;

  logic        sram_clk = 1'b0, sram_we_n = 1'b1;
  logic [18:0] sram_addr = '0;
  logic [17:0] from_fpga;

  always @(pin_clk) sram_clk <= #(to_sram) pin_clk;
  always @(pin_addr) sram_addr <= #(to_sram) pin_addr;
  always @(pin_we_n) sram_we_n <= #(to_sram) pin_we_n;
  always @(pin_data) from_fpga <= #(to_sram) pin_data;

  logic [17:0] memory [0:524287];
  logic [18:0] read_address = '0, write_address = '0, write_address_next = '0;
  logic        read_pending = 1'b0, write_pending = 1'b0, write_pending_next = 1'b0;
  logic [17:0] out_value = '0, read_value;
  logic        out_enable = 1'b0;

  initial for (int index = 0; index < 524288; index++) memory[index] = 18'(index);

  task automatic drive_read(input logic [17:0] value);
    #(output_hold);
    out_value = 'x;
    out_enable = 1'b1;
    #(clock_to_data - output_hold);
    out_value = value;
  endtask

  always @(posedge sram_clk) begin
    if (write_pending_next) memory[write_address_next] = from_fpga;

    // The value is taken before the fork, whose process starts after the updates below.
    if (read_pending) begin
      read_value = memory[read_address];
      fork
        drive_read(read_value);
      join_none
    end else begin
      fork
        #(output_hold) out_enable = 1'b0;
      join_none
    end

    write_pending_next = write_pending;
    write_address_next = write_address;
    write_pending = !sram_we_n;
    write_address = sram_addr;
    read_pending = sram_we_n;
    read_address = sram_addr;
  end

  logic [17:0] back_value = '0;
  logic        back_enable = 1'b0;

  always @(out_value) back_value <= #(to_fpga) out_value;
  always @(out_enable) back_enable <= #(to_fpga) out_enable;

  assign pin_data = back_enable ? back_value : 'z;

endmodule
