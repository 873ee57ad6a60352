`timescale 1ps/1ps
// Testbench of the lane I/O with the ECP5 primitive models and a sender model per lane.
module tb_lanes;
  import tf_pkg::*;

  // The simulated crossing is 24.948 ns so that every clock is a whole number of picoseconds.
  localparam int CROSSING = 24948;
  localparam int BIT = CROSSING / 14;
  localparam int FRAME = CROSSING / 2;
  localparam int CORE = CROSSING / 3;
  localparam int FIRST_EDGE = CROSSING / 2;
  localparam int SENDER_LATENCY = 2;
  localparam int MAX_SKEW = 270000;
  localparam int JITTER = 60;

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %0t ns: %s", $time / 1000, message);
    end
  endtask

  // clocks
  logic reference = 1'b0;
  initial forever #(CROSSING / 2) reference = ~reference;

  logic left_pll_out, right_pll_out, core_clk, left_gear, right_gear;
  logic left_feedback, right_feedback, core_feedback;
  logic left_lock, right_lock, core_lock;
  logic left_stop = 1'b1, right_stop = 1'b1, left_divider_rst = 1'b1, right_divider_rst = 1'b1;
  logic left_align = 1'b0, right_align = 1'b0;
  logic left_eclk, right_eclk, left_clk, right_clk;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(7), .FEEDBK_PATH("INT_OP"),
    .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(14), .CLKOS_CPHASE(13)
  ) left_pll (
    .CLKI(reference), .CLKFB(left_feedback), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .RST(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(left_pll_out), .CLKOS(left_gear), .CLKOS2(), .CLKOS3(), .LOCK(left_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB(left_feedback)
  );

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(7), .FEEDBK_PATH("INT_OP"),
    .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(14), .CLKOS_CPHASE(13)
  ) right_pll (
    .CLKI(reference), .CLKFB(right_feedback), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .RST(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(right_pll_out), .CLKOS(right_gear), .CLKOS2(), .CLKOS3(), .LOCK(right_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB(right_feedback)
  );

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("INT_OP"), .CLKOP_DIV(4), .CLKOP_CPHASE(3)
  ) core_pll (
    .CLKI(reference), .CLKFB(core_feedback), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .RST(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(core_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(core_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB(core_feedback)
  );

  ECLKSYNCB left_sync (.ECLKI(left_pll_out), .STOP(left_stop), .ECLKO(left_eclk));
  ECLKSYNCB right_sync (.ECLKI(right_pll_out), .STOP(right_stop), .ECLKO(right_eclk));
  CLKDIVF #(.DIV("3.5")) left_divider (.CLKI(left_eclk), .RST(left_divider_rst), .ALIGNWD(left_align), .CDIVX(left_clk));
  CLKDIVF #(.DIV("3.5")) right_divider (.CLKI(right_eclk), .RST(right_divider_rst), .ALIGNWD(right_align), .CDIVX(right_clk));

  // device under test
  logic                   left_rst = 1'b1, right_rst = 1'b1, rst = 1'b1;
  logic                   left_resync = 1'b0, right_resync = 1'b0, resync = 1'b0;
  logic [LANES-1:0]       pad;
  logic [OUT_LANES-1:0]   out_pad;
  logic [1:0]             bxn = '0;
  logic                   in_run;
  logic [1:0]             in_slot, in_bxn, readout_slot;
  logic [LANES-1:0][6:0]  in_frame;
  logic [LANES-1:0]       in_lane_up;
  logic                   out_write = 1'b0;
  logic [59:0]            out_next = '0;

  logic [2:0]       host_valid = '0;
  logic             host_write = 1'b0;
  logic [31:0]      host_addr = '0, host_wdata = '0;
  logic [2:0]       host_done, host_error;
  logic [2:0][31:0] host_rdata;

  tf_lanes dut (
    .left_eclk, .left_clk, .left_rst, .left_resync, .csc_pad(pad[CSC_LANES-1:0]),
    .right_eclk, .right_clk, .right_rst, .right_resync, .dt_pad(pad[LANES-1:CSC_LANES]), .out_pad,
    .clk(core_clk), .rst, .resync, .output_resync(resync), .output_rst(rst), .bxn, .in_run, .in_slot, .readout_slot, .in_frame, .in_lane_up, .in_bxn,
    .out_write, .out_next,
    .left_host_valid(host_valid[0]), .left_host_write(host_write), .left_host_addr(host_addr),
    .left_host_wdata(host_wdata), .left_host_done(host_done[0]), .left_host_error(host_error[0]),
    .left_host_rdata(host_rdata[0]),
    .right_host_valid(host_valid[1]), .right_host_write(host_write), .right_host_addr(host_addr),
    .right_host_wdata(host_wdata), .right_host_done(host_done[1]), .right_host_error(host_error[1]),
    .right_host_rdata(host_rdata[1]),
    .core_host_valid(host_valid[2]), .core_host_write(host_write), .core_host_addr(host_addr),
    .core_host_wdata(host_wdata), .core_host_done(host_done[2]), .core_host_error(host_error[2]),
    .core_host_rdata(host_rdata[2])
  );

  // host access, domain 0 left frame, 1 right frame, 2 core
  task automatic host(input int domain, input bit write, input int unit, input int register,
                      input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    host_addr  = {HOST_REGION_FRAME, 10'd0, 2'(domain), 8'(unit), 4'(register)};
    host_wdata = wdata;
    host_write = write;
    if (domain == 0) @(negedge left_clk);
    else if (domain == 1) @(negedge right_clk);
    else @(negedge core_clk);
    host_valid[domain] = 1'b1;
    if (domain == 0) @(negedge left_clk);
    else if (domain == 1) @(negedge right_clk);
    else @(negedge core_clk);
    host_valid[domain] = 1'b0;
    while (!host_done[domain]) begin
      if (domain == 0) @(negedge left_clk);
      else if (domain == 1) @(negedge right_clk);
      else @(negedge core_clk);
    end
    rdata = host_rdata[domain];
    error = host_error[domain];
  endtask

  function automatic int lane_domain(input int lane);
    return lane < CSC_LANES ? 0 : 1;
  endfunction

  logic [31:0] value;
  bit          error;

  // senders
  int  lane_delay [LANES];
  int  resync_crossings [$];
  int  crossing_now = 0;
  int  prbs_from [LANES];
  int  flip_bits [LANES];
  int  parity_flip [LANES];
  int  wrong_board_lane = -1;
  bit  force_high [LANES], force_low [LANES];
  int  override_from [LANES], override_count [LANES];
  logic [13:0] override_words [LANES][4];
  logic sender_pad [LANES];

  function automatic logic [11:0] expected_id(input int lane);
    return {6'(1 + lane / 3), 6'(lane)};
  endfunction

  function automatic logic [11:0] data_word(input int lane, input int index);
    return 12'((index * 37 + lane * 101) & 12'hFFF);
  endfunction

  function automatic logic [13:0] lane_frames(input logic [11:0] word);
    return {word[11:6], ~^word[11:6], word[5:0], ^word[5:0]};
  endfunction

  // Word of a lane in crossing k, after the latest resync the senders had taken by then
  function automatic logic [13:0] sender_word(input int lane, input int k);
    int start = -1;
    if (k >= override_from[lane] && k < override_from[lane] + override_count[lane])
      return override_words[lane][k - override_from[lane]];
    foreach (resync_crossings[i])
      if (resync_crossings[i] + SENDER_LATENCY <= k) start = resync_crossings[i] + SENDER_LATENCY;
    if (start < 0) return lane_frames(data_word(lane, k + 3000));
    if (k < start + 128) return {IDLE_FRAME1, IDLE_FRAME2};
    if (k == start + 128) return lane_frames(expected_id(lane));
    return lane_frames(data_word(lane, k - start - 129));
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : sender
    initial begin
      int  k, bit_index;
      longint next;
      logic [13:0] word;
      logic [6:0]  prbs;
      logic        level;
      prbs = '1;
      #1;
      k = 0;
      forever begin
        word = sender_word(lane, k);
        for (bit_index = 0; bit_index < 14; bit_index++) begin
          if (prbs_from[lane] >= 0 && k >= prbs_from[lane]) begin
            level = prbs[5] ^ prbs[6];
            prbs = {prbs[5:0], level};
          end else begin
            level = word[13 - bit_index];
          end
          if (flip_bits[lane] > 0 && k >= prbs_from[lane] + 40 && bit_index == 3) begin
            level = ~level;
            flip_bits[lane]--;
          end
          if (k == parity_flip[lane] && (bit_index == 6 || bit_index == 13)) level = ~level;
          next = longint'(FIRST_EDGE) + lane_delay[lane] + longint'(k) * CROSSING + bit_index * BIT
               + ($urandom % (2 * JITTER + 1)) - JITTER;
          if (next > $time) #(next - $time);
          sender_pad[lane] = level;
        end
        k++;
      end
    end

    assign pad[lane] = force_high[lane] ? 1'b1 : force_low[lane] ? 1'b0 : sender_pad[lane];
  end

  always @(posedge reference) crossing_now <= crossing_now + 1;

  function automatic longint crossing_edge(input int k);
    return longint'(FIRST_EDGE) + longint'(k) * CROSSING;
  endfunction

  // resync in every domain at a fixed time after the crossing edge
  longint core_zero;

  int resync_count = 0;

  task automatic send_resync(output int k);
    resync_count++;
    k = crossing_now + 1;
    resync_crossings.push_back(k);
    begin
      longint moment = crossing_edge(k) + 2000;
      if (moment > $time) #(moment - $time);
    end
    // Inputs change 1 ps after the edge. Verilator's timing mode may otherwise show a change
    // made at an edge to some processes of that same edge.
    fork
      begin @(posedge left_clk); #1 left_resync = 1'b1; @(posedge left_clk); #1 left_resync = 1'b0; end
      begin @(posedge right_clk); #1 right_resync = 1'b1; @(posedge right_clk); #1 right_resync = 1'b0; end
      begin @(posedge core_clk); #1 resync = 1'b1; @(posedge core_clk); #1 resync = 1'b0; end
    join
  endtask

  // A resync as the fast command logic of the top gives it: the core strobe from the given core
  // edge, and each frame side's strobe from a level raised the given number of core cycles after
  // the core takes its strobe, taken by a frame register and an edge detect.
  longint core_edge_time;

  always @(posedge core_clk) core_edge_time = $time;

  task automatic send_resync_split(input longint core_edge, input int side_cycles, output int k);
    resync_count++;
    k = int'((core_edge - FIRST_EDGE) / CROSSING);
    resync_crossings.push_back(k);
    if (core_edge - CORE / 2 > $time) #(core_edge - CORE / 2 - $time);
    @(posedge core_clk);
    #1 resync = 1'b1;
    @(posedge core_clk);
    #1 resync = 1'b0;
    repeat (side_cycles) @(posedge core_clk);
    #1;
    fork
      begin repeat (2) @(posedge left_clk); #1 left_resync = 1'b1; @(posedge left_clk); #1 left_resync = 1'b0; end
      begin repeat (2) @(posedge right_clk); #1 right_resync = 1'b1; @(posedge right_clk); #1 right_resync = 1'b0; end
    join
  endtask

  // start of core cycle 0 after the latest resync, as the release counts it
  always @(negedge core_clk) if (dut.cycle_count == 12'd0) core_zero = $time - CORE / 2;

  // training watch: time each receiver first reaches READY and DATA after a resync
  longint ready_time [LANES], data_time [LANES];

  // Every training of a lane must end on the slip and frame order of its first training. An eye
  // one bit away would move the slip by three or four. The spread of the taps is reported.
  localparam int TAPS_PER_BIT = 71;

  logic [6:0] first_tap [LANES];
  logic [2:0] first_slip [LANES];
  logic       first_order [LANES];
  int         trainings_seen [LANES];
  int         solution_changes = 0, tap_spread = 0, lowest_tap = 127, highest_tap = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : watch
    always @(dut.lane_io[lane].receiver.state_code) begin
      if (dut.lane_io[lane].receiver.state_code == 4'd7 && ready_time[lane] == 0) begin
        logic [6:0] tap;
        int         difference;
        ready_time[lane] = $time;
        tap = dut.lane_io[lane].receiver.tap;
        if (int'(tap) < lowest_tap) lowest_tap = int'(tap);
        if (int'(tap) > highest_tap) highest_tap = int'(tap);
        if (trainings_seen[lane] == 0) begin
          first_tap[lane]   = tap;
          first_slip[lane]  = dut.lane_io[lane].receiver.slip;
          first_order[lane] = dut.lane_io[lane].receiver.order;
        end else begin
          difference = int'(tap) - int'(first_tap[lane]);
          if (difference < 0) difference = -difference;
          if (difference > tap_spread) tap_spread = difference;
          if (dut.lane_io[lane].receiver.slip != first_slip[lane] || dut.lane_io[lane].receiver.order != first_order[lane]) begin
            solution_changes++;
            $display("%0t ns lane %0d trained to tap %0d slip %0d order %0d, first training tap %0d slip %0d order %0d",
                     $time / 1000, lane, tap, dut.lane_io[lane].receiver.slip, dut.lane_io[lane].receiver.order,
                     first_tap[lane], first_slip[lane], first_order[lane]);
          end
        end
        trainings_seen[lane]++;
      end
      if (dut.lane_io[lane].receiver.state_code == 4'd8 && data_time[lane] == 0) data_time[lane] = $time;
    end
  end

  // Another start tap for each receiver, written into the delay line and the receiver's copy of
  // its count while the lane sits in data, as a relock or an earlier training could leave it.
  int   start_tap_forced [LANES];
  event force_start_taps;

  for (genvar lane = 0; lane < LANES; lane++) begin : start_force
    always @(force_start_taps) begin
      if (start_tap_forced[lane] >= 0) begin
        @(negedge dut.rx_clk[lane]);
        dut.lane_io[lane].receiver.delay_tap = 7'(start_tap_forced[lane]);
        dut.lane_io[lane].receiver.delay.tap = start_tap_forced[lane];
      end
    end
  end

  int trace_lane = -1;
  for (genvar lane = 0; lane < LANES; lane++) begin : state_trace
    always @(dut.rx_state[lane] or dut.rx_tap[lane])
      if (lane == trace_lane)
        $display("%0t ns lane %0d state %0d tap %0d slip %0d", $time / 1000, lane, dut.rx_state[lane],
                 dut.rx_tap[lane], dut.rx_slip[lane]);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : frame_trace
    always @(negedge dut.rx_clk[lane])
      if (lane == trace_lane && $test$plusargs("trace_frames"))
        $display("%0t F state %0d tap %0d q %b hit %b consistent %b step_error %b", $time,
                 dut.rx_state[lane], dut.rx_tap[lane], dut.lane_io[lane].receiver.q,
                 dut.lane_io[lane].receiver.hit, dut.lane_io[lane].receiver.consistent,
                 dut.lane_io[lane].receiver.step_error);
  end

  // the readout's copy of the slot
  int slot_copy_errors = 0;

  always @(negedge core_clk) if (readout_slot !== in_slot) slot_copy_errors++;

  // The FIFO registers its write controls a frame ahead. At every falling edge they must equal
  // what the receiver's registered state gives for the frame on the gearbox outputs.
  int write_control_errors = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : write_watch
    always @(negedge dut.rx_clk[lane]) begin
      logic enabled, up;
      enabled = dut.lane_io[lane].receiver.state_code == 4'd7 || dut.lane_io[lane].receiver.state_code == 4'd8
             || dut.lane_io[lane].receiver.writing || dut.lane_io[lane].receiver.local_reset;
      up = dut.lane_io[lane].receiver.state_code == 4'd8 && dut.lane_io[lane].receiver.id_match
        && !dut.lane_io[lane].receiver.stuck && !dut.lane_io[lane].receiver.local_reset;
      if ((dut.lane_io[lane].fifo.write_lower || dut.lane_io[lane].fifo.write_upper) !== enabled
          || (enabled && dut.lane_io[lane].fifo.write_up !== up)) begin
        write_control_errors++;
        if (write_control_errors < 10)
          $display("%0t ns lane %0d write %b up %b, receiver state %0d gives %b %b", $time / 1000, lane,
                   dut.lane_io[lane].fifo.write, dut.lane_io[lane].fifo.write_up,
                   dut.lane_io[lane].receiver.state_code, enabled, up);
      end
    end
  end

  task automatic clear_watch;
    foreach (ready_time[lane]) begin
      ready_time[lane] = 0;
      data_time[lane] = 0;
    end
  endtask

  // Check that every expected lane trained inside its own idle, and return the worst margin
  int worst_lane = -1;

  task automatic check_training(input int k, input bit [LANES-1:0] expect_up, output real worst);
    real used;
    worst = 0.0;
    if ($test$plusargs("trace"))
      for (int lane = 0; lane < LANES; lane++)
        $display("lane %0d delay %0d tap %0d slip %0d order %0d ID at %0d ps, core cycle %0.2f", lane,
                 lane_delay[lane], dut.rx_tap[lane], dut.rx_slip[lane], dut.rx_order[lane],
                 data_time[lane] - crossing_edge(k), real'(data_time[lane] - core_zero) / CORE);
    for (int lane = 0; lane < LANES; lane++) begin
      longint idle_start = crossing_edge(k + SENDER_LATENCY) + lane_delay[lane];
      check(ready_time[lane] != 0, $sformatf("lane %0d never trained", lane));
      if (ready_time[lane] != 0) begin
        used = real'(ready_time[lane] - idle_start) / CROSSING;
        if (used > worst) begin
          worst = used;
          worst_lane = lane;
        end
        check(used < 128.0, $sformatf("lane %0d trained after %0.1f crossings of idle", lane, used));
      end
      check(dut.rx_id_match[lane] == expect_up[lane],
            $sformatf("lane %0d ID match %b", lane, dut.rx_id_match[lane]));
    end
  endtask

  // core side: every lane up must show the same data crossing in the same cycle
  int  data_index = -1, data_errors = 0, data_crossings = 0;
  int  run_start_cycles = 0;
  bit [LANES-1:0] expect_up = '1, skip_lane = '0;
  bit [LANES-1:0] up_free = '0;    // frames checked while up, but the lane may go down
  logic [LANES-1:0][6:0] frame1;
  longint first_slot0;

  always @(posedge core_clk) begin
    if (!in_run) begin
      data_index <= -1;
    end else if (in_slot == 2'd0) begin
      if (data_index < 0) first_slot0 = $time - CORE;
      frame1 <= in_frame;
      data_index <= data_index + 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!skip_lane[lane] && !up_free[lane] && in_lane_up[lane] !== expect_up[lane]) begin
          data_errors++;
          if (data_errors < 10)
            $display("lane %0d up %b in crossing %0d", lane, in_lane_up[lane], data_index + 1);
        end
      end
    end else if (in_slot == 2'd1) begin
      data_crossings++;
      for (int lane = 0; lane < LANES; lane++) begin
        if (in_lane_up[lane] && expect_up[lane] && !skip_lane[lane]
            && {frame1[lane], in_frame[lane]} != lane_frames(data_word(lane, data_index))) begin
          data_errors++;
          if (data_errors < 10)
            $display("lane %0d crossing %0d frames %b %b", lane, data_index, frame1[lane], in_frame[lane]);
        end
      end
    end
  end

  // Probed lanes: each crossing from PROBE_BEFORE before the words that the sender replaced to
  // PROBE_AFTER after them, as the core takes it in slot 1, one bit per crossing
  localparam int PROBE_BEFORE = 4;
  localparam int PROBE_AFTER = 12;

  int          probe_from [LANES], probe_wrong [LANES];
  logic [31:0] probe_seen [LANES], probe_down [LANES];

  always @(posedge core_clk) begin
    if (in_run && in_slot == 2'd1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (probe_from[lane] >= 0) begin
          int k, offset;
          k = data_index + resync_crossings[$] + SENDER_LATENCY + 129;
          offset = k - probe_from[lane] + PROBE_BEFORE;
          if (offset >= 0 && offset < PROBE_BEFORE + override_count[lane] + PROBE_AFTER) begin
            probe_seen[lane][offset] = 1'b1;
            if (!in_lane_up[lane]) probe_down[lane][offset] = 1'b1;
            else if ({frame1[lane], in_frame[lane]} != sender_word(lane, k)) probe_wrong[lane]++;
          end
        end
      end
    end
  end

  task automatic probe_lane(input int lane, input int from, input int count, input logic [13:0] first,
                            input logic [13:0] second, input logic [13:0] third, input logic [13:0] fourth);
    skip_lane[lane] = 1'b1;
    override_words[lane][0] = first;
    override_words[lane][1] = second;
    override_words[lane][2] = third;
    override_words[lane][3] = fourth;
    override_count[lane] = count;
    override_from[lane] = from;
    probe_seen[lane] = '0;
    probe_down[lane] = '0;
    probe_wrong[lane] = 0;
    probe_from[lane] = from;
  endtask

  function automatic int ones(input logic [31:0] bits);
    int count = 0;
    for (int index = 0; index < 32; index++) count += int'(bits[index]);
    return count;
  endfunction

  // A lane that is not held must stay up through its words and after them. A held lane must
  // stay up for its first three crossings and be down from the crossing after the fourth.
  task automatic check_probe(input int lane, input string what, input int errors, input bit held);
    logic [31:0] word, window, early, after;
    bit          failed_access;
    int          span;
    span   = PROBE_BEFORE + override_count[lane] + PROBE_AFTER;
    window = (32'd1 << span) - 32'd1;
    after  = window & ~((32'd1 << (PROBE_BEFORE + override_count[lane])) - 32'd1);
    early  = ((32'd1 << (PROBE_BEFORE + 3)) - 32'd1);
    check(probe_seen[lane] == window, $sformatf("%s, lane %0d: %0d of %0d crossings seen by the core",
                                             what, lane, ones(probe_seen[lane]), span));
    check(probe_wrong[lane] == 0, $sformatf("%s, lane %0d: %0d crossings up with other frames than sent",
                                            what, lane, probe_wrong[lane]));
    host(lane_domain(lane), 1'b0, lane, 3, 0, word, failed_access);
    check(word[15:0] == 16'(errors), $sformatf("%s, lane %0d: %0d error words, expected %0d",
                                               what, lane, word[15:0], errors));
    host(lane_domain(lane), 1'b0, lane, 1, 0, word, failed_access);
    if (!held) begin
      check(word[4] && !word[7], $sformatf("%s, lane %0d: STATUS %h, up %b and stuck %b, expected up and not stuck",
                                           what, lane, word, word[4], word[7]));
      check(probe_down[lane] == 0, $sformatf("%s, lane %0d: down in %0d of %0d crossings, %0d of them after the words",
                                             what, lane, ones(probe_down[lane]), span, ones(probe_down[lane] & after)));
    end else begin
      check(!word[4] && word[7], $sformatf("%s, lane %0d: STATUS %h, up %b and stuck %b, expected stuck",
                                           what, lane, word, word[4], word[7]));
      check((probe_down[lane] & early) == 0,
            $sformatf("%s, lane %0d: down in %0d of the %0d crossings before the fourth held one", what, lane,
                      ones(probe_down[lane] & early), PROBE_BEFORE + 3));
      check((probe_down[lane] & after) == after,
            $sformatf("%s, lane %0d: up in %0d of the %0d crossings after the held ones", what, lane,
                      ones(~probe_down[lane] & after), PROBE_AFTER));
    end
    probe_from[lane] = -1;
  endtask

  // output words from the core side, one per crossing
  int      out_index = 0;
  longint  out_time [1024];

  function automatic logic [11:0] out_value(input int lane, input int index);
    return 12'((index * 7 + lane * 3) & 12'hFFF);
  endfunction

  // Like the core, output words come only from crossings after the release.
  always @(posedge core_clk) begin
    out_write <= in_run && in_slot == 2'd1;
    if (in_run && in_slot == 2'd1) begin
      for (int lane = 0; lane < OUT_LANES; lane++) begin
        logic [11:0] lane_value;
        lane_value = out_value(lane, out_index);
        out_next[59 - 6 * lane -: 6] <= lane_value[11:6];
        out_next[29 - 6 * lane -: 6] <= lane_value[5:0];
      end
      out_time[out_index % 1024] = $time;
      out_index <= out_index + 1;
    end
  end

  // output lane decoder: bits at every right edge clock edge, frames found from the idle
  int     out_stage [OUT_LANES];    // 0 hunting, 1 idle, 2 data
  int     out_count [OUT_LANES], out_expected [OUT_LANES], out_errors [OUT_LANES];
  int     out_id_seen [OUT_LANES], out_words [OUT_LANES], out_prbs_errors [OUT_LANES];
  longint out_latency [OUT_LANES];
  bit     out_latency_varies [OUT_LANES];
  bit     out_prbs_check [OUT_LANES];
  int     out_first_index [OUT_LANES];
  longint out_first_bit [OUT_LANES];

  // Run end watch: while it is on, a word of the run that ends is taken as whole when its index
  // lies from end_low to end_high, and end_due is the first bit of the word at FIFO entries 0
  // and 1. Either idle frame counts as idle in either position, because the frame order starts
  // again at the frame side's resync and can move the grid by a frame.
  function automatic bit idle_frame(input logic [6:0] frame);
    return frame == IDLE_FRAME1 || frame == IDLE_FRAME2;
  endfunction

  bit          end_watch = 1'b0;
  int          end_low, end_high;
  longint      end_due;
  int          end_whole [OUT_LANES], end_idle [OUT_LANES], end_broken [OUT_LANES], end_cut [OUT_LANES];
  bit          end_due_seen [OUT_LANES];
  logic [13:0] end_due_frames [OUT_LANES];

  for (genvar lane = 0; lane < OUT_LANES; lane++) begin : out_decode
    logic [13:0] stream = '0;
    always @(right_eclk) begin
      stream = {stream[12:0], out_pad[lane]};
      if (out_prbs_check[lane]) begin
        if (stream[0] != (stream[6] ^ stream[7])) out_prbs_errors[lane]++;
      end else if (out_stage[lane] == 0) begin
        if (stream == {IDLE_FRAME1, IDLE_FRAME2}) begin
          out_stage[lane] = 1;
          out_count[lane] = 0;
        end
      end else begin
        out_count[lane]++;
        if (out_count[lane] == 14) begin
          logic [11:0] word;
          int          index;
          bit          expected;
          out_count[lane] = 0;

          // Some data words equal the idle or the ID word, so a word that is the next one
          // expected is taken as data.
          word = {stream[13:8], stream[6:1]};
          index = int'((12'(word - 12'(3 * lane)) * 12'd3511) & 12'hFFF);
          expected = out_stage[lane] == 2 && out_expected[lane] >= 0 && index == (out_expected[lane] & 12'hFFF);

          if (end_watch && out_stage[lane] == 2) begin
            longint      first_bit;
            logic [11:0] distance;
            first_bit = $time - 14 * BIT;
            distance = 12'(index - end_low);
            if (first_bit > end_due - BIT / 2 && first_bit < end_due + BIT / 2) begin
              end_due_seen[lane] = 1'b1;
              end_due_frames[lane] = stream;
            end
            if (stream == lane_frames(word) && distance <= 12'(end_high - end_low)) begin
              end_whole[lane]++;
            end else if (idle_frame(stream[13:7]) && idle_frame(stream[6:0])) begin
              end_idle[lane]++;
            end else if (idle_frame(stream[13:7])) begin
              end_broken[lane]++;
              $display("%0t ns output lane %0d sent idle frame 1 %b with data frame 2 %b, %0d ns after the word at FIFO entries 0 and 1",
                       $time / 1000, lane, stream[13:7], stream[6:0], (first_bit - end_due) / 1000);
            end else if (idle_frame(stream[6:0])) begin
              end_cut[lane]++;
              $display("%0t ns output lane %0d sent data frame 1 %b with idle frame 2 %b, %0d ns after the word at FIFO entries 0 and 1",
                       $time / 1000, lane, stream[13:7], stream[6:0], (first_bit - end_due) / 1000);
            end
          end
          if (stream == {IDLE_FRAME1, IDLE_FRAME2} && !expected) begin
            if (out_stage[lane] == 2) out_errors[lane]++;
          end else if (stream == lane_frames({6'd9, 6'(lane)}) && !expected) begin
            out_id_seen[lane]++;
            out_stage[lane] = 2;
            out_expected[lane] = -1;
          end else if (out_stage[lane] == 2) begin
            longint latency;
            if (stream != lane_frames(word)) out_errors[lane]++;
            if (out_expected[lane] >= 0 && index != (out_expected[lane] & 12'hFFF)) out_errors[lane]++;
            // first bit of this word started 14 bits ago
            latency = $time - 14 * BIT - out_time[index % 1024];
            if (out_words[lane] == 0) begin
              out_latency[lane] = latency;
              out_first_index[lane] = index;
              out_first_bit[lane] = $time - 14 * BIT;
            end
            else if (latency != out_latency[lane]) out_latency_varies[lane] = 1'b1;
            out_words[lane]++;
            out_expected[lane] = index + 1;
          end else begin
            out_errors[lane]++;
          end
        end
      end
    end
  end

  task automatic clear_outputs;
    for (int lane = 0; lane < OUT_LANES; lane++) begin
      out_stage[lane] = 0;
      out_errors[lane] = 0;
      out_id_seen[lane] = 0;
      out_words[lane] = 0;
      out_latency_varies[lane] = 1'b0;
    end
  endtask

  task automatic wait_crossings(input int count);
    repeat (count) @(posedge reference);
  endtask

  // Output run end at a RESYNC, at the next word of the run a multiple of 16 words after its
  // first, which sits at FIFO entries 0 and 1. Its frame 1 tag is checked 11 bits before the
  // decoder sees its first bit: three bits before the ODDR71B takes it, a frame and half a bit
  // to the pin, and half a bit to the decoder's sample. The core takes the strobe at least
  // `ahead` core cycles and 2 ns before that check, and the frame sides three core cycles later,
  // as the latest resync slot of the top gives them.
  localparam int TAG_LEAD = 11 * BIT;

  task automatic run_end(input string what, input int ahead, output int k);
    longint due, taken;
    int     words;
    words = 16;
    while (out_first_bit[0] + longint'(words) * CROSSING < $time + 4 * CROSSING) words += 16;
    due = out_first_bit[0] + longint'(words) * CROSSING;
    taken = due - TAG_LEAD - 2000 - ahead * CORE;
    taken = core_edge_time + ((taken - core_edge_time) / CORE) * CORE;
    end_low = out_first_index[0] + words - 32;
    end_high = end_low + 48;
    end_due = due;
    for (int lane = 0; lane < OUT_LANES; lane++) begin
      end_whole[lane] = 0;
      end_idle[lane] = 0;
      end_broken[lane] = 0;
      end_cut[lane] = 0;
      end_due_seen[lane] = 1'b0;
    end
    end_watch = 1'b1;
    send_resync_split(taken - CORE, 3, k);
    wait_crossings(12);
    end_watch = 1'b0;
    for (int lane = 0; lane < OUT_LANES; lane++) begin
      check(end_due_seen[lane] && end_whole[lane] > 0,
            $sformatf("run end %s: output lane %0d sent %0d words of the run, the word at FIFO entries 0 and 1 %s",
                      what, lane, end_whole[lane], end_due_seen[lane] ? "seen" : "not seen"));
      check(end_broken[lane] == 0,
            $sformatf("run end %s: output lane %0d sent %0d crossings with one idle and one data frame, the word at FIFO entries 0 and 1 as %b %b",
                      what, lane, end_broken[lane], end_due_frames[lane][13:7], end_due_frames[lane][6:0]));
    end
    $display("run end %s: word %0d of the run at FIFO entries 0 and 1 left lane 0 as %b %b, %0d whole, %0d idle, %0d cut by the frame resync",
             what, words, end_due_frames[0][13:7], end_due_frames[0][6:0], end_whole[0], end_idle[0], end_cut[0]);
    clear_outputs();
  endtask

  // latency from the pins of the latest lane to slot 0 of the first data crossing
  function automatic real input_latency(input int k);
    int latest = 0;
    foreach (lane_delay[lane]) if (lane_delay[lane] > latest) latest = lane_delay[lane];
    return real'(first_slot0 - (crossing_edge(k + SENDER_LATENCY + 129) + latest)) / CORE;
  endfunction

  // Clock model checks: periods, the 4 and 3 half-period shape of the divide by 3.5, and the
  // first frame clock edge on the chosen edge clock edge after the divider reset
  task automatic check_clocks;
    longint rise [3], fall;
    @(posedge core_clk) rise[0] = $time;
    @(posedge core_clk) rise[1] = $time;
    check(rise[1] - rise[0] == CORE, $sformatf("core clock period %0d", rise[1] - rise[0]));
    @(posedge left_eclk) rise[0] = $time;
    @(posedge left_eclk) rise[1] = $time;
    check(rise[1] - rise[0] == 2 * BIT, $sformatf("edge clock period %0d", rise[1] - rise[0]));
    @(posedge right_clk) rise[0] = $time;
    @(negedge right_clk) fall = $time;
    @(posedge right_clk) rise[1] = $time;
    check(rise[1] - rise[0] == FRAME && fall - rise[0] == 4 * BIT,
          $sformatf("frame clock period %0d, high %0d", rise[1] - rise[0], fall - rise[0]));
  endtask

  longint divider_release;
  int     edges_to_frame;

  // core cycle and slot in which in_run first rises after a resync
  int         run_rise_cycle = -1;
  logic [1:0] run_rise_slot;
  logic       in_run_last = 1'b0;

  always @(negedge core_clk) begin
    if (in_run && !in_run_last && run_rise_cycle < 0) begin
      run_rise_cycle = int'(dut.cycle_count);
      run_rise_slot  = in_slot;
    end
    in_run_last = in_run;
  end

  // Hold one domain's reset for the given time in mid-traffic. It ends on a clock edge of the
  // domain, so a host access started next is seen in the first cycle after the reset.
  localparam longint RESET_LENGTH = 2600000;

  task automatic hold_reset(input int domain, input longint length);
    if (domain == 0) begin
      @(posedge left_clk) #1 left_rst = 1'b1;
      #(length);
      @(posedge left_clk) #1 left_rst = 1'b0;
    end else if (domain == 1) begin
      @(posedge right_clk) #1 right_rst = 1'b1;
      #(length);
      @(posedge right_clk) #1 right_rst = 1'b0;
    end else begin
      @(posedge core_clk) #1 rst = 1'b1;
      #(length);
      @(posedge core_clk) #1 rst = 1'b0;
    end
  endtask

  // receiver counters: error words, signal losses, valid pattern, trainings
  typedef logic [3:0][15:0] counters_t;

  task automatic read_counters(input int lane, output counters_t counters);
    logic [31:0] word;
    bit          failed_access;
    host(lane_domain(lane), 1'b0, lane, 3, 0, word, failed_access);
    counters[0] = word[15:0];
    host(lane_domain(lane), 1'b0, lane, 4, 0, word, failed_access);
    counters[1] = word[15:0];
    host(lane_domain(lane), 1'b0, lane, 5, 0, word, failed_access);
    counters[2] = word[15:0];
    host(lane_domain(lane), 1'b0, lane, 6, 0, word, failed_access);
    counters[3] = word[15:0];
  endtask

  // Counters of the lanes of one side after a reset: errors, losses and trainings unchanged,
  // valid pattern kept and still counting until the reset
  counters_t lane_counters [LANES];

  task automatic check_counters_kept(input int first, input int last, input string what);
    counters_t now;
    int        kept;
    kept = 0;
    for (int lane = first; lane <= last; lane++) begin
      read_counters(lane, now);
      if (now[0] == lane_counters[lane][0] && now[1] == lane_counters[lane][1]
          && now[3] == lane_counters[lane][3] && now[2] >= lane_counters[lane][2]
          && now[2] != 0)
        kept++;
      else
        $display("lane %0d counters %h, before the %s %h", lane, now, what, lane_counters[lane]);
    end
    check(kept == last - first + 1, $sformatf("counters kept through the %s on %0d of %0d lanes",
                                              what, kept, last - first + 1));
  endtask

  task automatic check_outputs_idle(input string when);
    for (int lane = 0; lane < OUT_LANES; lane++)
      check(out_stage[lane] == 1 && out_errors[lane] == 0 && out_id_seen[lane] == 0,
            $sformatf("output lane %0d %s: stage %0d errors %0d ID words %0d", lane, when,
                      out_stage[lane], out_errors[lane], out_id_seen[lane]));
  endtask

  // scenario
  // frame edge after a gearing clock edge, in ps
  task automatic frame_phase(input bit right, output longint phase);
    longint from;
    if (right) begin
      @(posedge right_gear) from = $time;
      @(posedge right_clk) phase = $time - from;
    end else begin
      @(posedge left_gear) from = $time;
      @(posedge left_clk) phase = $time - from;
    end
  endtask

  // Divider slips as the start-up gives them: one ALIGNWD pulse every other gearing cycle,
  // each of which must delay the frame edges by one edge-clock cycle (2 bits).
  task automatic divider_slips(input bit right, input int count);
    longint earlier, later, expected;
    frame_phase(right, earlier);
    for (int pulse = 0; pulse < count; pulse++) begin
      if (right) begin
        @(posedge right_gear) right_align = 1'b1;
        @(posedge right_gear) right_align = 1'b0;
      end else begin
        @(posedge left_gear) left_align = 1'b1;
        @(posedge left_gear) left_align = 1'b0;
      end
    end
    repeat (2) @(posedge reference);
    frame_phase(right, later);
    expected = (earlier + count * 2 * BIT) % FRAME;
    check(later == expected || later == expected + FRAME,
          $sformatf("%s frame edges %0d ps after the gearing edge, %0d before %0d divider slips", right ? "right" : "left",
                    later, earlier, count));
  endtask

  int start_edge_left = 0, start_edge_right = 0, phase_seed = 1, release_cycle;
  int divider_slip_left = 0, divider_slip_right = 0;
  int output_start = 300;
  int k;
  real worst, latency_first;

  // A side restart as the reset controller makes it for a change of DIVIDER_SLIP: the frame
  // domain held in reset while the edge clock stops and the divider starts again.
  task automatic restart_left(input int slips);
    @(posedge left_clk) #1 left_rst = 1'b1;
    repeat (2) @(posedge reference);
    left_stop = 1'b1;
    left_divider_rst = 1'b1;
    repeat (4) @(posedge reference);
    left_stop = 1'b0;
    repeat (2) @(posedge reference);
    @(posedge left_gear) left_divider_rst = 1'b0;
    repeat (4) @(posedge reference);
    divider_slips(1'b0, slips);
    @(posedge left_clk) #1 left_rst = 1'b0;
  endtask

  // Fine delay of a lane that puts the bottom of its error region at a given tap, in
  // hundredths of a tap, from the phase of the edge clock. The 35 ps were fitted to walks with
  // these models: a region placed at tap b is first scored going up at about tap b.
  function automatic int region_delay(input int coarse, input longint sample_edge, input int bottom);
    longint fine;
    fine = sample_edge - FIRST_EDGE - 35 - (longint'(bottom) * 25) / 100;
    fine = ((fine % BIT) + BIT) % BIT;
    return coarse + int'(fine);
  endfunction

  // Eye choice around the start tap. The left lanes first train with their regions far from
  // the start, then their regions are put from one tap below to seven taps above the start,
  // every other lane late enough to see data before its idle. The side then restarts at other
  // divider slips between trainings, as the commissioning does. From the second training at
  // the new phase on, every lane must stay in the eye of the first (a tap within half a bit
  // of it) and keep its word end, which moves the slip by one for each divider slip.
  localparam int BOUNDARY_TRAININGS = 7;

  task automatic boundary_checks;
    longint sample_edge;
    int     resync_crossing;
    real    slowest;
    int     divider [BOUNDARY_TRAININGS];
    int     taps [CSC_LANES][BOUNDARY_TRAININGS];
    int     slips [CSC_LANES][BOUNDARY_TRAININGS];
    int     left_eye, moved_word, lowest, highest;
    string  history;

    divider = '{divider_slip_left, 3, 0, 5, 1, 6, 2};
    @(posedge left_eclk) sample_edge = $time;

    for (int lane = 0; lane < CSC_LANES; lane++)
      lane_delay[lane] = region_delay((lane % 2 == 1 ? 140 : 10) * BIT, sample_edge, 7100);
    send_resync(resync_crossing);
    clear_watch();
    wait_crossings(SENDER_LATENCY + 150);
    check_training(resync_crossing, '1, slowest);
    $display("boundary: first training with the regions half a bit from the start, left taps %0d to %0d",
             dut.rx_tap[0], dut.rx_tap[CSC_LANES - 1]);

    for (int lane = 0; lane < CSC_LANES; lane++)
      lane_delay[lane] = region_delay((lane % 2 == 1 ? 140 : 10) * BIT, sample_edge, 3400 + 50 * lane);
    wait_crossings(4);

    for (int training = 0; training < BOUNDARY_TRAININGS; training++) begin
      if (training > 0) restart_left(divider[training]);
      send_resync(resync_crossing);
      clear_watch();
      wait_crossings(SENDER_LATENCY + 150);
      check_training(resync_crossing, '1, slowest);
      for (int lane = 0; lane < CSC_LANES; lane++) begin
        taps[lane][training] = int'(dut.rx_tap[lane]);
        slips[lane][training] = int'(dut.rx_slip[lane]);
      end
    end

    left_eye = 0;
    moved_word = 0;
    lowest = 127;
    highest = 0;
    for (int lane = 0; lane < CSC_LANES; lane++) begin
      bit same;
      same = 1'b1;
      history = "";
      for (int training = 0; training < BOUNDARY_TRAININGS; training++) begin
        int difference;
        difference = taps[lane][training] - taps[lane][0];
        if (difference < 0) difference = -difference;
        if (taps[lane][training] < lowest) lowest = taps[lane][training];
        if (taps[lane][training] > highest) highest = taps[lane][training];
        if (difference > TAPS_PER_BIT / 2) begin
          left_eye++;
          same = 1'b0;
        end
        if ((slips[lane][training] - divider[training] + 14) % 7 != (slips[lane][0] - divider[0] + 14) % 7) begin
          moved_word++;
          same = 1'b0;
        end
        history = {history, $sformatf(" %0d/%0d", taps[lane][training], slips[lane][training])};
      end
      if (!same)
        $display("boundary: lane %0d with its region at %0.2f taps, tap/slip at divider slips %0d %0d %0d %0d %0d %0d %0d:%s",
                 lane, 34.0 + 0.5 * lane, divider[0], divider[1], divider[2], divider[3], divider[4], divider[5],
                 divider[6], history);
    end
    $display("boundary: %0d trainings of %0d lanes with regions from 34 to %0.1f taps, taps %0d to %0d, %0d outside the first eye, %0d with another word end",
             BOUNDARY_TRAININGS, CSC_LANES, 34.0 + 0.5 * (CSC_LANES - 1), lowest, highest, left_eye, moved_word);
    check(left_eye == 0 && moved_word == 0,
          $sformatf("%0d trainings left the eye of the first at the same phase, %0d moved the word end", left_eye, moved_word));
  endtask

  // Bit errors, held lines and run ends, started from the scenario below. They run in a process
  // of their own because Verilator 5.046 splits a longer scenario into C++ functions that lose
  // the join of the fork in send_resync.
  bit word_checks = 1'b0;

  initial begin
    logic [31:0] value;
    bit          error;
    int          k;
    wait (word_checks);

    // Lane words with one wrong parity bit, and held lines, on lanes in data. Frames of two
    // crossings are never compared, and only four crossings in a row with all 14 bits equal mark
    // a lane stuck.
    begin
      int from;
      int probed [8];
      probed = '{1, 19, 2, 16, 10, 23, 14, 24};
      foreach (probed[index]) host(lane_domain(probed[index]), 1'b1, probed[index], 3, 0, value, error);
      from = crossing_now + 6;
      probe_lane(1, from, 2, {7'b0000001, 7'b0000000}, {7'b0000000, 7'b0000011}, '0, '0);
      probe_lane(19, from, 2, {7'b0000001, 7'b1111111}, {7'b1111111, 7'b0000000}, '0, '0);
      probe_lane(2, from, 1, '0, '0, '0, '0);
      probe_lane(16, from, 1, '1, '1, '1, '1);
      probe_lane(10, from, 3, '0, '0, '0, '0);
      probe_lane(23, from, 3, '1, '1, '1, '1);
      probe_lane(14, from, 4, '0, '0, '0, '0);
      probe_lane(24, from, 4, '1, '1, '1, '1);
      wait_crossings(40);
      check_probe(1, "empty word, then 0x001 with its frame 1 parity bit inverted", 1, 1'b0);
      check_probe(19, "0x03F with its frame 2 parity bit inverted, then 0xFC0", 1, 1'b0);
      check_probe(2, "one crossing of 14 zeros", 1, 1'b0);
      check_probe(16, "one crossing of 14 ones", 1, 1'b0);
      check_probe(10, "three crossings of 14 zeros", 3, 1'b0);
      check_probe(23, "three crossings of 14 ones", 3, 1'b0);
      check_probe(14, "line held low for four crossings", 4, 1'b1);
      check_probe(24, "line held high for four crossings", 4, 1'b1);
    end

    // Run ends. The first RESYNC comes with the earliest output start, whose FIFO holds about a
    // word, the others with a start six crossings later.
    begin
      int later;
      later = output_start + 12;
      host(1, 1'b1, 255, 2, 32'(later), value, error);
      check(!in_lane_up[14] && !in_lane_up[24], $sformatf("held lanes up before the next RESYNC: lane 14 %b, lane 24 %b",
                                                          in_lane_up[14], in_lane_up[24]));
      skip_lane = '1;
      run_end("at the earliest output start", 2, k);
      for (int trial = 0; trial < 3; trial++) begin
        int waited;
        waited = 0;
        while (out_words[0] == 0 && waited < 200) begin
          wait_crossings(1);
          waited++;
        end
        check(out_words[0] > 0, $sformatf("no output data %0d crossings after a RESYNC", waited));
        if (trial == 0) begin
          host(0, 1'b0, 14, 1, 0, value, error);
          check(value[4] && !value[7], $sformatf("held lane 14 after the next RESYNC: STATUS %h", value));
          host(1, 1'b0, 24, 1, 0, value, error);
          check(value[4] && !value[7], $sformatf("held lane 24 after the next RESYNC: STATUS %h", value));
        end
        if (trial == 0) run_end($sformatf("at output start %0d", later), 2, k);
        else if (trial == 1) run_end($sformatf("at output start %0d, a core cycle later", later), 1, k);
        else run_end($sformatf("at output start %0d, a core cycle earlier", later), 3, k);
      end
      host(1, 1'b1, 255, 2, 32'(output_start), value, error);
    end

    word_checks = 1'b0;
  end

  initial begin
    if (!$value$plusargs("start_edge_left=%d", start_edge_left)) start_edge_left = 0;
    if (!$value$plusargs("start_edge_right=%d", start_edge_right)) start_edge_right = 3;
    if (!$value$plusargs("phase_seed=%d", phase_seed)) phase_seed = 1;
    if (!$value$plusargs("divider_slip_left=%d", divider_slip_left)) divider_slip_left = 0;
    if (!$value$plusargs("divider_slip_right=%d", divider_slip_right)) divider_slip_right = 0;
    if (!$value$plusargs("trace_lane=%d", trace_lane)) trace_lane = -1;
    void'($urandom(phase_seed));

    for (int lane = 0; lane < LANES; lane++) begin
      lane_delay[lane] = ((lane * 7) % LANES) * (MAX_SKEW / (LANES - 1)) + $urandom % BIT;
      start_tap_forced[lane] = -1;
      trainings_seen[lane] = 0;
      prbs_from[lane] = -1;
      flip_bits[lane] = 0;
      parity_flip[lane] = -1;
      override_from[lane] = -1;
      override_count[lane] = 0;
      probe_from[lane] = -1;
      force_high[lane] = 1'b0;
      force_low[lane] = 1'b0;
    end
    if ($test$plusargs("fault_late_lane")) lane_delay[11] += 400000;
    clear_watch();
    clear_outputs();

    // start-up: locks, edge clocks, dividers on a retimed edge, then the domains
    wait (left_lock && right_lock && core_lock);
    repeat (4) @(posedge reference);
    left_stop = 1'b0;
    right_stop = 1'b0;
    repeat (2) @(posedge reference);
    left_divider.start_edge = start_edge_left;
    right_divider.start_edge = start_edge_right;
    @(posedge left_gear) left_divider_rst = 1'b0;
    edges_to_frame = 0;
    while (!left_clk) begin
      @(left_eclk);
      edges_to_frame++;
    end
    check(edges_to_frame == start_edge_left + 1, $sformatf("first frame clock edge after %0d edges", edges_to_frame));
    @(posedge right_gear) right_divider_rst = 1'b0;
    repeat (4) @(posedge reference);
    divider_slips(1'b0, divider_slip_left);
    divider_slips(1'b1, divider_slip_right);
    @(posedge left_clk) #1 left_rst = 1'b0;
    @(posedge right_clk) #1 right_rst = 1'b0;
    @(posedge core_clk) #1 rst = 1'b0;
    $display("start edges %0d %0d, divider slips %0d %0d, phase seed %0d", start_edge_left, start_edge_right,
             divider_slip_left, divider_slip_right, phase_seed);
    check_clocks();

    // registers
    for (int lane = 0; lane < LANES; lane++) begin
      host(lane_domain(lane), 1'b1, lane, 0, 32'(expected_id(lane)), value, error);
      check(!error && value == 32'(expected_id(lane)), $sformatf("expected ID write, lane %0d", lane));
    end
    host(1, 1'b1, 255, 3, 32'd9, value, error);
    host(1, 1'b1, 255, 2, 32'(output_start), value, error);
    host(2, 1'b1, 255, 0, 32'd4095, value, error);
    host(2, 1'b0, 255, 0, 0, value, error);
    check(!error && value == 32'd4095, "release read back");
    host(2, 1'b0, 200, 0, 0, value, error);
    check(error, "unknown unit answers with an error");
    host(1, 1'b0, 3, 1, 0, value, error);
    check(error, "left lane through the right port answers with an error");
    host(0, 1'b1, 3, 1, 0, value, error);
    check(error, "write to a status register answers with an error");

    if ($test$plusargs("boundary")) begin
      boundary_checks();
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // first resync: training of every lane, arrival times
    send_resync(k);
    clear_watch();
    wait_crossings(SENDER_LATENCY + 150);
    check_training(k, '1, worst);
    $display("training: worst lane (%0d) used %0.1f of 128 idle crossings", worst_lane, worst);
    for (int lane = 0; lane < LANES; lane++) begin
      host(lane_domain(lane), 1'b0, lane, 1, 0, value, error);
      check(value[4] && value[5] && value[6], $sformatf("lane %0d status %h", lane, value));
      check(value[31:20] == expected_id(lane), $sformatf("lane %0d received ID %h", lane, value[31:20]));
    end

    // Release from the latest arrival: the ID crossing read must follow its last write, which
    // is at the falling frame clock edge three bits before the receiver enters DATA.
    begin
      longint latest = 0;
      foreach (data_time[lane]) if (data_time[lane] > latest) latest = data_time[lane];
      release_cycle = int'((latest - 3 * BIT + 2000 - core_zero + CORE - 1) / CORE) + 2;
      $display("release set to core cycle %0d", release_cycle);
      host(2, 1'b1, 255, 0, 32'(release_cycle), value, error);
    end

    // second resync: release, all lanes in the same cycle, occupancies, latency
    send_resync(k);
    clear_watch();
    clear_outputs();
    data_errors = 0;
    data_crossings = 0;
    wait_crossings(SENDER_LATENCY + 200);
    check_training(k, '1, worst);
    check(data_crossings > 40, $sformatf("data crossings after release %0d", data_crossings));
    check(data_errors == 0, $sformatf("%0d data errors after release", data_errors));
    latency_first = input_latency(k);
    $display("pins of the latest lane to slot 0: %0.2f core cycles", latency_first);
    begin
      int smallest = 99, largest = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        host(2, 1'b0, lane, 0, 0, value, error);
        check(value[16] && !value[17], $sformatf("FIFO %0d status %h", lane, value));
        if (value[5:0] < smallest) smallest = value[5:0];
        if (value[5:0] > largest) largest = value[5:0];
      end
      $display("FIFO occupancy at the check: %0d to %0d frames", smallest, largest);
      check(smallest <= 2, "latest lane waits at most a frame");
    end

    // output start from the measured occupancy
    for (int lane = 0; lane < OUT_LANES; lane++) begin
      check(out_id_seen[lane] == 1, $sformatf("output lane %0d ID words %0d", lane, out_id_seen[lane]));
      check(out_words[lane] > 40 && out_errors[lane] == 0,
            $sformatf("output lane %0d words %0d errors %0d", lane, out_words[lane], out_errors[lane]));
      check(!out_latency_varies[lane], $sformatf("output lane %0d latency varies", lane));
    end
    host(1, 1'b0, 32, 1, 0, value, error);
    check(!value[8], $sformatf("output start %0d flagged as too early", output_start));
    $display("output start %0d: occupancy %0d, latency %0.2f core cycles", output_start, value[4:0],
             real'(out_latency[0]) / CORE);

    // The earliest output start whose first entry passes the tag check, from a start with two
    // synchronized entries downwards. The frame before it must be flagged.
    output_start = output_start - (int'(value[4:0]) - 2);
    if (output_start < 258) output_start += 32;
    begin
      bit flagged;
      int tries;
      flagged = 1'b0;
      tries = 0;
      while (!flagged && tries < 6) begin
        host(1, 1'b1, 255, 2, 32'(output_start - 1), value, error);
        send_resync(k);
        wait_crossings(SENDER_LATENCY + (output_start + 1) / 2 + 4);
        host(1, 1'b0, 32, 1, 0, value, error);
        flagged = value[8];
        if (!flagged) output_start--;
        tries++;
      end
      check(flagged, $sformatf("output start %0d not flagged as too early", output_start - 1));
      host(1, 1'b0, 32, 2, 0, value, error);
      check(value[15:0] != 0, "words read before their write counted as slips");
    end
    host(1, 1'b1, 255, 2, 32'(output_start), value, error);

    // third resync: same data timing, earliest output start
    send_resync(k);
    host(1, 1'b1, 32, 2, 0, value, error);
    clear_watch();
    clear_outputs();
    data_errors = 0;
    data_crossings = 0;
    wait_crossings(SENDER_LATENCY + 200);
    check_training(k, '1, worst);
    check(data_errors == 0 && data_crossings > 40, $sformatf("%0d data errors", data_errors));
    check(input_latency(k) == latency_first, "input latency the same after resync");
    host(1, 1'b0, 32, 1, 0, value, error);
    check(!value[8], $sformatf("output start %0d flagged, occupancy %0d", output_start, value[4:0]));
    host(1, 1'b0, 32, 2, 0, value, error);
    check(value[15:0] == 0, $sformatf("output slips %0d at the earliest start", value[15:0]));
    for (int lane = 0; lane < OUT_LANES; lane++) begin
      check(out_words[lane] > 40 && out_errors[lane] == 0 && !out_latency_varies[lane],
            $sformatf("output lane %0d words %0d errors %0d", lane, out_words[lane], out_errors[lane]));
    end
    $display("output start %0d: latency %0.2f core cycles from out_write to the first bit", output_start,
             real'(out_latency[0]) / CORE);

    // Each lane starts from the tap of the solution one bit away where that lies inside the
    // kept range of 16 to 111, and otherwise from half a bit away, which is on an edge. The
    // resync must bring back every lane's slip and order, and the same latency.
    begin
      int tap, forced, other_bit;
      forced = 0;
      other_bit = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        tap = int'(dut.rx_tap[lane]);
        if (tap + TAPS_PER_BIT <= 111) start_tap_forced[lane] = tap + TAPS_PER_BIT;
        else if (tap - TAPS_PER_BIT >= 16) start_tap_forced[lane] = tap - TAPS_PER_BIT;
        else if (tap + TAPS_PER_BIT / 2 <= 111) start_tap_forced[lane] = tap + TAPS_PER_BIT / 2;
        else start_tap_forced[lane] = tap - TAPS_PER_BIT / 2;
        if (start_tap_forced[lane] - tap == TAPS_PER_BIT || tap - start_tap_forced[lane] == TAPS_PER_BIT) other_bit++;
        forced++;
      end
      begin
        int changes_before;
        changes_before = solution_changes;
        -> force_start_taps;
        wait_crossings(1);
        foreach (start_tap_forced[lane]) start_tap_forced[lane] = -1;
        send_resync(k);
        clear_watch();
        clear_outputs();
        data_errors = 0;
        data_crossings = 0;
        wait_crossings(SENDER_LATENCY + 200);
        check_training(k, '1, worst);
        $display("start taps moved: %0d lanes, %0d of them to the solution one bit away; %0d trained to another solution, worst lane (%0d) used %0.1f of 128 idle crossings",
                 forced, other_bit, solution_changes - changes_before, worst_lane, worst);
        check(solution_changes == changes_before,
              $sformatf("%0d lanes trained to another solution from a moved start tap", solution_changes - changes_before));
        check(data_errors == 0 && data_crossings > 40, $sformatf("%0d data errors after the moved start taps", data_errors));
        check(input_latency(k) == latency_first, "input latency the same after the moved start taps");

        // The moved taps sampled the data before the resync, so their parity errors are cleared.
        for (int lane = 0; lane < LANES; lane++) host(lane_domain(lane), 1'b1, lane, 3, 0, value, error);
      end
    end

    // one crossing with both parity bits wrong counts two error words; a write clears them
    skip_lane[3] = 1'b1;
    parity_flip[3] = crossing_now + 4;
    wait_crossings(30);
    host(0, 1'b1, 3, 3, 0, value, error);
    check(!error && value[15:0] == 16'd2, $sformatf("error words for two bad frames %0d", value[15:0]));
    host(0, 1'b0, 3, 3, 0, value, error);
    check(!error && value == 0, $sformatf("error words after the clear %0d", value));
    check(in_lane_up[3], "lane with parity errors stays up");
    skip_lane[3] = 1'b0;

    // Stuck lanes in mid-traffic, longer than the 1 us of signal detect. A lane held high fails
    // frame 2 and a lane held low frame 1, so each counts one error word per crossing.
    force_high[7] = 1'b1;
    force_low[20] = 1'b1;
    skip_lane[7] = 1'b1;
    skip_lane[20] = 1'b1;
    wait_crossings(60);
    host(0, 1'b0, 7, 7, 0, value, error);
    check(!error && value == 0, $sformatf("signal detect of a lane held high %0d", value));
    host(1, 1'b0, 20, 7, 0, value, error);
    check(!error && value == 0, $sformatf("signal detect of a lane held low %0d", value));
    host(0, 1'b0, 6, 7, 0, value, error);
    check(!error && value == 1, $sformatf("signal detect of a running lane %0d", value));
    force_high[7] = 1'b0;
    force_low[20] = 1'b0;
    wait_crossings(4);
    for (int lane = 0; lane < LANES; lane++) begin
      counters_t counters;
      read_counters(lane, counters);
      host(lane_domain(lane), 1'b0, lane, 7, 0, value, error);
      check(value == 1, $sformatf("lane %0d signal detect %0d", lane, value));
      check(counters[3] == 16'(resync_count), $sformatf("lane %0d trainings %0d after %0d resyncs", lane, counters[3],
                                                        resync_count));
      if (lane == 7 || lane == 20) begin
        check(counters[0] >= 16'd59 && counters[0] <= 16'd66 && counters[1] == 16'd1,
              $sformatf("stuck lane %0d: %0d error words, %0d losses", lane, counters[0], counters[1]));
        check(!in_lane_up[lane], $sformatf("stuck lane %0d still up", lane));
      end else begin
        check(counters[0] == 0 && counters[1] == 0, $sformatf("lane %0d counters %h", lane, counters));
      end
    end
    check(data_errors == 0, $sformatf("%0d data errors on the other lanes", data_errors));

    // back-to-back resyncs with a wrong ID on lane 5
    host(0, 1'b1, 5, 0, 32'(expected_id(4)), value, error);
    send_resync(k);
    wait_crossings(40);
    expect_up = '1;
    expect_up[5] = 1'b0;
    skip_lane = '0;
    send_resync(k);
    clear_watch();
    data_errors = 0;
    data_crossings = 0;
    wait_crossings(SENDER_LATENCY + 200);
    check_training(k, expect_up, worst);
    $display("back-to-back resync: worst lane used %0.1f of 128 idle crossings", worst);
    check(data_errors == 0 && data_crossings > 40, $sformatf("%0d data errors", data_errors));
    check(input_latency(k) == latency_first, "input latency the same after back-to-back resyncs");
    host(0, 1'b0, 5, 1, 0, value, error);
    check(!value[4] && !value[6] && value[31:20] == expected_id(5), $sformatf("wrong ID status %h", value));
    host(0, 1'b1, 5, 0, 32'(expected_id(5)), value, error);

    // RELEASE of 3 acts as 5: the read starts, in_run rises in cycle 5 with slot 0, and the
    // slots keep turning after the cycle count has saturated at 4095
    skip_lane = '1;
    host(2, 1'b1, 255, 0, 32'd3, value, error);
    check(!error && value == 32'd3, "RELEASE of 3 written");
    run_rise_cycle = -1;
    send_resync(k);
    wait_crossings(1400);
    check(run_rise_cycle == 5 && run_rise_slot == 2'd0,
          $sformatf("RELEASE 3: in_run rose in core cycle %0d, slot %0d", run_rise_cycle, run_rise_slot));
    host(2, 1'b0, 255, 2, 0, value, error);
    check(!error && value[11:0] == 12'd4095 && value[16], $sformatf("RELEASE 3: CYCLES %h", value));
    begin
      logic [1:0] slot_seen [6];
      bit         turning;
      turning = 1'b1;
      for (int cycle = 0; cycle < 6; cycle++) begin
        @(negedge core_clk);
        slot_seen[cycle] = in_slot;
      end
      for (int cycle = 1; cycle < 6; cycle++)
        if (slot_seen[cycle] != ((slot_seen[cycle - 1] == 2'd2) ? 2'd0 : slot_seen[cycle - 1] + 2'd1))
          turning = 1'b0;
      check(turning && in_run, $sformatf("RELEASE 3: slots %0d %0d %0d %0d %0d %0d after saturation", slot_seen[0],
                                         slot_seen[1], slot_seen[2], slot_seen[3], slot_seen[4], slot_seen[5]));
    end
    host(2, 1'b0, 0, 1, 0, value, error);
    $display("release 3: in_run in core cycle %0d, lane 0 FIFO underflows %0d", run_rise_cycle, value[15:0]);
    check(!error && value[15:0] != 0, "reads ahead of the writes counted as underflows");
    host(2, 1'b1, 255, 0, 32'(release_cycle), value, error);

    // back to the measured release, every lane up
    expect_up = '1;
    send_resync(k);
    skip_lane = '0;
    clear_watch();
    clear_outputs();
    data_errors = 0;
    data_crossings = 0;
    wait_crossings(SENDER_LATENCY + 200);
    check_training(k, '1, worst);
    check(data_errors == 0 && data_crossings > 40, $sformatf("%0d data errors", data_errors));
    check(input_latency(k) == latency_first, "input latency the same after RELEASE 3");
    begin
      longint                     output_latency [OUT_LANES];
      logic [LANES-1:0][15:0]     underflows;
      logic [OUT_LANES-1:0][15:0] slips;

      foreach (output_latency[lane]) output_latency[lane] = out_latency[lane];

      // Domain resets alone in mid-traffic, then all three as at a loss of the crossing clock.
      // Settings and counters must be kept, and the port must answer in its first cycle.
      for (int lane = 0; lane < LANES; lane++) read_counters(lane, lane_counters[lane]);

      // Left frame reset while the core reads on: a left lane may still present the entries
      // written before the reset, which must be right, and then goes down.
      data_errors = 0;
      up_free[CSC_LANES-1:0] = '1;
      hold_reset(0, RESET_LENGTH);
      host(0, 1'b0, 0, 0, 0, value, error);
      check(!error && value == 32'(expected_id(0)), $sformatf("expected ID after a left frame reset %h", value));
      host(0, 1'b0, 255, 0, 0, value, error);
      check(value == 32'd28, $sformatf("left TRAIN_OFFSET after a left frame reset %0d", value));
      wait_crossings(20);
      check(data_errors == 0, $sformatf("%0d data errors during and after a left frame reset", data_errors));
      check(in_lane_up[CSC_LANES-1:0] == '0, $sformatf("CSC lanes up after a left frame reset %h",
                                                       in_lane_up[CSC_LANES-1:0]));
      check(in_lane_up[LANES-1:CSC_LANES] == '1, "DT lanes carry on through a left frame reset");
      check_counters_kept(0, CSC_LANES - 1, "left frame reset");

      // Core reset. The CSC lanes count underflows until then, because their writes stopped.
      skip_lane = '1;
      for (int lane = 0; lane < LANES; lane++) begin
        host(2, 1'b0, lane, 1, 0, value, error);
        underflows[lane] = value[15:0];
      end
      hold_reset(2, RESET_LENGTH);
      host(2, 1'b0, 255, 0, 0, value, error);
      check(!error && value == 32'(release_cycle), $sformatf("RELEASE after a core reset %0d", value));
      host(2, 1'b0, 255, 1, 0, value, error);
      check(!error && value == 32'h1C00, $sformatf("WINDOW after a core reset %h", value));
      begin
        int kept;
        kept = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          host(2, 1'b0, lane, 1, 0, value, error);
          if (underflows[lane] != 0 && value[15:0] >= underflows[lane]) kept++;
          underflows[lane] = value[15:0];
        end
        check(kept == LANES, $sformatf("underflow counts kept through a core reset on %0d lanes", kept));
      end

      // Right frame reset. The slips count on until then, because the core reset stopped the
      // output words.
      for (int lane = 0; lane < OUT_LANES; lane++) begin
        host(1, 1'b0, 32 + lane, 2, 0, value, error);
        slips[lane] = value[15:0];
      end
      fork
        begin
          #(8 * FRAME);
          clear_outputs();
        end
      join_none
      hold_reset(1, RESET_LENGTH);
      host(1, 1'b0, 20, 0, 0, value, error);
      check(!error && value == 32'(expected_id(20)), $sformatf("expected ID after a right frame reset %h", value));
      check_outputs_idle("during a right frame reset");
      host(1, 1'b0, 255, 0, 0, value, error);
      check(value == 32'd28, $sformatf("right TRAIN_OFFSET after a right frame reset %0d", value));
      host(1, 1'b0, 255, 2, 0, value, error);
      check(value == 32'(output_start), $sformatf("OUTPUT_START after a right frame reset %0d", value));
      host(1, 1'b0, 255, 3, 0, value, error);
      check(value == 32'd9, $sformatf("BOARD after a right frame reset %0d", value));
      begin
        int kept;
        kept = 0;
        for (int lane = 0; lane < OUT_LANES; lane++) begin
          host(1, 1'b0, 32 + lane, 2, 0, value, error);
          if (slips[lane] != 0 && value[15:0] >= slips[lane]) kept++;
          slips[lane] = value[15:0];
        end
        check(kept == OUT_LANES, $sformatf("output slips kept through a right frame reset on %0d lanes", kept));
        $display("domain resets: output lane 0 slips %0d, lane 0 underflows %0d, kept", slips[0], underflows[0]);
      end
      check_counters_kept(CSC_LANES, LANES - 1, "right frame reset");
      wait_crossings(200);
      check_outputs_idle("after a right frame reset, before the resync");

      // every domain at once; nothing counts any more, so every count must stay exactly
      for (int lane = 0; lane < LANES; lane++) read_counters(lane, lane_counters[lane]);
      fork
        hold_reset(0, RESET_LENGTH);
        hold_reset(1, RESET_LENGTH);
        hold_reset(2, RESET_LENGTH);
      join
      wait_crossings(2);
      check_counters_kept(0, LANES - 1, "reset of every domain");
      begin
        int kept;
        kept = 0;
        for (int lane = 0; lane < OUT_LANES; lane++) begin
          host(1, 1'b0, 32 + lane, 2, 0, value, error);
          if (value[15:0] == slips[lane]) kept++;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          host(2, 1'b0, lane, 1, 0, value, error);
          if (value[15:0] == underflows[lane]) kept++;
          else $display("lane %0d underflows %0d, %0d before", lane, value[15:0], underflows[lane]);
        end
        check(kept == OUT_LANES + LANES,
              $sformatf("slips and underflows kept through the reset of every domain on %0d units", kept));
      end
      up_free = '0;

      // the next resync brings every lane up again without a host write
      expect_up = '1;
      send_resync(k);
      skip_lane = '0;
      clear_watch();
      clear_outputs();
      data_errors = 0;
      data_crossings = 0;
      wait_crossings(SENDER_LATENCY + 200);
      check_training(k, '1, worst);
      $display("domain resets: worst lane used %0.1f of 128 idle crossings at the next resync", worst);
      check(data_errors == 0 && data_crossings > 40, $sformatf("%0d data errors after the resets", data_errors));
      check(input_latency(k) == latency_first, "input latency the same after the domain resets");
      for (int lane = 0; lane < OUT_LANES; lane++)
        check(out_id_seen[lane] == 1 && out_words[lane] > 40 && out_errors[lane] == 0
              && !out_latency_varies[lane] && out_latency[lane] == output_latency[lane],
              $sformatf("output lane %0d after the domain resets: words %0d errors %0d latency %0d ps, %0d before",
                        lane, out_words[lane], out_errors[lane], out_latency[lane], output_latency[lane]));
      begin
        int        counted;
        counters_t now;
        counted = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          read_counters(lane, now);
          if (now[3] == lane_counters[lane][3] + 16'd1) counted++;
        end
        check(counted == LANES, $sformatf("one more training counted on %0d lanes", counted));
      end
    end

    // PRBS-7 on a DT lane and on an output lane
    skip_lane[22] = 1'b1;
    prbs_from[22] = crossing_now + 2;
    host(1, 1'b1, 22, 0, 32'(expected_id(22)) | 32'h10000, value, error);
    wait_crossings(20);
    host(1, 1'b1, 22, 3, 0, value, error);
    wait_crossings(20);
    host(1, 1'b0, 22, 3, 0, value, error);
    check(value[15:0] == 0, $sformatf("PRBS errors on a clean lane %0d", value[15:0]));
    flip_bits[22] = 2;
    wait_crossings(40);
    host(1, 1'b0, 22, 3, 0, value, error);
    // each flipped bit breaks its own check and those of the two bits that use it as a tap
    check(value[15:0] == 16'd6, $sformatf("PRBS bit errors after two flips %0d", value[15:0]));

    host(1, 1'b1, 33, 0, 32'd1, value, error);
    wait_crossings(4);
    out_prbs_errors[1] = 0;
    out_prbs_check[1] = 1'b1;
    wait_crossings(30);
    check(out_prbs_errors[1] == 0, $sformatf("output PRBS errors %0d", out_prbs_errors[1]));

    // Every lane back in data. The bit error and run end checks come last, so that the checks
    // above see the same jitter as before them.
    prbs_from[22] = -1;
    out_prbs_check[1] = 1'b0;
    host(1, 1'b1, 22, 0, 32'(expected_id(22)), value, error);
    host(1, 1'b1, 33, 0, 32'd0, value, error);
    send_resync(k);
    skip_lane = '0;
    clear_watch();
    clear_outputs();
    data_errors = 0;
    data_crossings = 0;
    wait_crossings(SENDER_LATENCY + 200);
    check_training(k, '1, worst);
    check(data_errors == 0 && data_crossings > 40, $sformatf("%0d data errors after the PRBS checks", data_errors));
    word_checks = 1'b1;
    wait (!word_checks);

    begin
      int trainings;
      trainings = 0;
      foreach (trainings_seen[lane]) trainings += trainings_seen[lane];
      $display("solutions: %0d trainings, %0d on another slip or order than the lane's first, taps within %0d of the first, from %0d to %0d",
               trainings, solution_changes, tap_spread, lowest_tap, highest_tap);
      check(solution_changes == 0, $sformatf("%0d trainings ended on another solution than the lane's first", solution_changes));
    end
    check(slot_copy_errors == 0, $sformatf("readout slot differs from in_slot in %0d cycles", slot_copy_errors));
    check(write_control_errors == 0, $sformatf("%0d frames written with other controls than the receiver state gives",
                                               write_control_errors));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(8000 * CROSSING);
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
