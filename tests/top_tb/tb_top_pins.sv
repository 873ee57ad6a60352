`timescale 1ps/1ps
// Testbench of tf_top at its pins, checked against the bit-exact model
module tb_top_pins;
  import tf_pkg::*;

  `include "board_timing.svh"

  localparam int CORE = CROSSING / 3;

  // PHY receive clock, with nothing received
  logic       rgmii_rxc = 1'b0, rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = 4'd0;

  always #4000 rgmii_rxc = !rgmii_rxc;

  `include "board_lanes.svh"

  // Register accesses enter the register bridge at the Ethernet engine's request port, which
  // the testbench drives in place of the engine. The Ethernet port has its own testbench.
  logic        host_valid = 1'b0, host_write = 1'b0;
  logic [31:0] host_addr = '0, host_wdata = '0;
  int          host_failures = 0;

  initial begin
    force dut.req_valid = host_valid;
    force dut.req_write = host_write;
    force dut.req_addr = host_addr;
    force dut.req_wdata = host_wdata;
  end

  task automatic host(input bit write, input logic [31:0] address, input logic [31:0] data,
                      output logic [31:0] rdata, output logic [2:0] status);
    @(negedge dut.eth_clk);
    host_addr  = address;
    host_wdata = data;
    host_write = write;
    host_valid = 1'b1;
    @(negedge dut.eth_clk);
    host_valid = 1'b0;
    while (!dut.rsp_valid) @(negedge dut.eth_clk);
    rdata  = dut.rsp_rdata;
    status = dut.rsp_status;
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic [2:0]  status;
    host(1'b1, address, data, rdata, status);
    if (status != 3'd0) begin
      host_failures++;
      $display("host write %h = %h answered status %0d", address, data, status);
    end
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] rdata);
    logic [2:0] status;
    host(1'b0, address, '0, rdata, status);
    if (status != 3'd0) begin
      host_failures++;
      $display("host read %h answered status %0d", address, status);
    end
  endtask

  // tables: block RAM and SRAM contents by backdoor, settings over the bridge

  for (genvar station = 0; station < 3; station++) begin : local_tables
    task automatic load(input string directory);
      $readmemh($sformatf("%s/local_%0d.hex", directory, 2 * station),
                dut.core.front.station[station].local_table.entries, 0, 8191);
      $readmemh($sformatf("%s/local_%0d.hex", directory, 2 * station + 1),
                dut.core.front.station[station].local_table.entries, 8192, 16383);
    endtask
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : window_tables
    task automatic load(input string directory);
      logic [17:0] entries [1024];
      $readmemh($sformatf("%s/window_%02d.hex", directory, pair), entries);
      for (int index = 0; index < 512; index++)
        dut.core.matrix.g_pair[pair].window_table.words[index] = {entries[512 + index], entries[index]};
    endtask
  end

  for (genvar copy = 0; copy < STUBS; copy++) begin : rank_tables
    task automatic load(input string directory);
      $readmemh({directory, "/rank.hex"}, dut.core.tracks.rank_table.g_copy[copy].memory.contents);
    endtask
  end

  task automatic load_tables;
    me1.load({tables_dir, "/sram_0.hex"});
    me2.load({tables_dir, "/sram_1.hex"});
    me3.load({tables_dir, "/sram_2.hex"});
    local_tables[0].load(tables_dir);
    local_tables[1].load(tables_dir);
    local_tables[2].load(tables_dir);
    for (int pair = 0; pair < PAIRS; pair++) load_window(pair);
    rank_tables[0].load(tables_dir);
    rank_tables[1].load(tables_dir);
    rank_tables[2].load(tables_dir);
    rank_tables[3].load(tables_dir);
    rank_tables[4].load(tables_dir);
    rank_tables[5].load(tables_dir);
    rank_tables[6].load(tables_dir);
    rank_tables[7].load(tables_dir);
    rank_tables[8].load(tables_dir);
    rank_tables[9].load(tables_dir);
  endtask

  // generate blocks are reached by constant indices only
  task automatic load_window(input int pair);
    case (pair)
      0: window_tables[0].load(tables_dir);    1: window_tables[1].load(tables_dir);
      2: window_tables[2].load(tables_dir);    3: window_tables[3].load(tables_dir);
      4: window_tables[4].load(tables_dir);    5: window_tables[5].load(tables_dir);
      6: window_tables[6].load(tables_dir);    7: window_tables[7].load(tables_dir);
      8: window_tables[8].load(tables_dir);    9: window_tables[9].load(tables_dir);
      10: window_tables[10].load(tables_dir);  11: window_tables[11].load(tables_dir);
      12: window_tables[12].load(tables_dir);  13: window_tables[13].load(tables_dir);
      14: window_tables[14].load(tables_dir);  15: window_tables[15].load(tables_dir);
      16: window_tables[16].load(tables_dir);  17: window_tables[17].load(tables_dir);
      18: window_tables[18].load(tables_dir);  19: window_tables[19].load(tables_dir);
      20: window_tables[20].load(tables_dir);  21: window_tables[21].load(tables_dir);
      22: window_tables[22].load(tables_dir);  23: window_tables[23].load(tables_dir);
      24: window_tables[24].load(tables_dir);  25: window_tables[25].load(tables_dir);
      26: window_tables[26].load(tables_dir);  27: window_tables[27].load(tables_dir);
      28: window_tables[28].load(tables_dir);  29: window_tables[29].load(tables_dir);
      30: window_tables[30].load(tables_dir);  31: window_tables[31].load(tables_dir);
      32: window_tables[32].load(tables_dir);  33: window_tables[33].load(tables_dir);
      34: window_tables[34].load(tables_dir);  35: window_tables[35].load(tables_dir);
      36: window_tables[36].load(tables_dir);  37: window_tables[37].load(tables_dir);
      38: window_tables[38].load(tables_dir);  default: window_tables[39].load(tables_dir);
    endcase
  endtask

  // core registers of the specification's DT conversion and lane errors, from registers.hex
  task automatic load_registers;
    read_registers_file();
    for (int index = 0; index < 8; index++) write_register(32'h10 + 32'(index), register_model[index]);
    write_register(32'h02, lane_enable_model);
    write_register(32'h03, bxn_offset_model);
  endtask

  // The common offset moves every cable alike, and so the latest lane's arrival phase.
  int skew [LANES];

  task automatic set_delays(input int common_offset);
    foreach (lane_delay[lane]) lane_delay[lane] = skew[lane] + common_offset;
  endtask

  // An L1A now and then keeps the readout busy beside the trigger path.
  bit l1a_enable = 1'b0;

  initial forever begin
    wait_crossings(37);
    if (l1a_enable) begin
      longint k;
      command_start(k);
      fc_l1a = 1'b1;
      command_end(k);
      fc_l1a = 1'b0;
    end
  end

  // BUSY at the pins against the crossing domain's reset
  longint busy_fall = -1, crossing_release = -1;

  always @(negedge fc_busy) if (busy_fall < 0) busy_fall = $time;
  always @(negedge dut.bx_rst) if (crossing_release < 0) crossing_release = $time;

  // training watch: when each receiver first waits for the link ID after the latest resync
  longint ready_time [LANES];

  always @(resync_taken) clear_training();

  task automatic clear_training;
    foreach (ready_time[lane]) ready_time[lane] = 0;
  endtask

  // Slip, frame order and tap of each lane, {order, slip, tap}, at its latest training and at
  // its first, which the controller keeps as the reference of its bit-slip check.
  logic [10:0] trained_as [LANES], trained_first_ever [LANES];
  bit          trained_once [LANES];

  always @(dut.lanes.rx_state) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.lanes.rx_state[lane] == 4'd7 && ready_time[lane] == 0) begin
        ready_time[lane] = $time;
        trained_as[lane] = {dut.lanes.rx_order[lane], dut.lanes.rx_slip[lane], dut.lanes.rx_tap[lane]};
        if (!trained_once[lane]) trained_first_ever[lane] = trained_as[lane];
        trained_once[lane] = 1'b1;
      end
    end
  end

  // The receiver's tap register must follow the delay line's own count.
  int tap_disagreements = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : tap_watch
    always @(dut.lanes.rx_state[lane]) begin
      if (dut.lanes.rx_state[lane] == 4'd7 && dut.lanes.lane_io[lane].receiver.delay.tap != int'(dut.lanes.rx_tap[lane])) begin
        tap_disagreements++;
        $display("lane %0d trained with tap %0d while its delay line is at %0d", lane, dut.lanes.rx_tap[lane],
                 dut.lanes.lane_io[lane].receiver.delay.tap);
      end
    end
  end

  function automatic string training_text(input logic [10:0] value);
    return $sformatf("slip %0d order %0d tap %0d", value[9:7], value[10], value[6:0]);
  endfunction

  // crossings of its own idle that the slowest lane used to train in the latest run
  task automatic training_margin(output real worst, output int worst_lane, output int untrained);
    run_t run;
    run = runs[runs.size() - 1];
    worst = 0.0;
    worst_lane = -1;
    untrained = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      real used;
      if (ready_time[lane] == 0) begin
        untrained++;
        continue;
      end
      used = real'(ready_time[lane] - (crossing_time(run.first_idle) + lane_delay[lane])) / CROSSING;
      if (used > worst) begin
        worst = used;
        worst_lane = lane;
      end
    end
  endtask

  `include "board_scoring.svh"

  // Commissioning runs in the host library (host/tfhost.py), driven by tests/top_tb/host_driver.py
  // over two pipes. The driver's register accesses go through our host task, and the
  // testbench consumes the time while the driver waits for each answer.
  import "DPI-C" function int host_pipe_open(input int commands, input int replies);
  import "DPI-C" function void host_pipe_send(input string line);
  import "DPI-C" function int host_pipe_next(output int first, output int second, output int third, output int fourth);

  localparam int HOST_READ = 1, HOST_WRITE = 2, HOST_RESYNC = 3, HOST_WAIT = 4, HOST_CHECK = 5, HOST_DONE = 6;
  localparam logic [31:0] RELEASE_REGISTER = 32'h0600_2FF0;
  localparam logic [31:0] OUTPUT_START_REGISTER = 32'h0600_1FF2;

  bit host_pipes = 1'b0, listen_at_resync = 1'b0;
  int latest_found [2];

  always @(resync_taken) begin
    if (listen_at_resync) listening = 1'b1;
    listen_at_resync = 1'b0;
  end

  // A grid correction or a rerun of the start-up takes the right side down in mid-frame, as a
  // relock does, so the far ends of the output lanes wait for the next resync.
  always @(posedge dut.right_rst) begin
    if (listening) begin
      listening = 1'b0;
      listen_at_resync = 1'b1;
    end
  end

  initial begin
    int commands, replies;
    if ($value$plusargs("host_commands=%d", commands) && $value$plusargs("host_replies=%d", replies))
      host_pipes = host_pipe_open(commands, replies) == 0;
  end

  // The far ends of the output lanes do not listen until the next resync after commissioning.
  // A release below the lowest passing one brings the core's first words early, and with the
  // output start kept, the output FIFO laps and its stale entries go out as idle frames, which
  // a far end hunting for the idle after a resync can take for the start of a run.
  task automatic host_commission(input string label, input bit slips, output bit ok);
    string       delays;
    int          operation, first, second, third, fourth;
    longint      k;
    logic [31:0] rdata;
    logic [2:0]  status;

    if (!host_pipes) $fatal(1, "%s: commissioning needs the host driver, tests/top_tb/host_driver.py", label);
    listening = 1'b0;
    delays = "";
    foreach (lane_delay[lane])
      delays = lane == 0 ? $sformatf("%0d", lane_delay[lane]) : $sformatf("%s,%0d", delays, lane_delay[lane]);
    score_next = 1'b0;
    ok = 1'b0;
    host_pipe_send($sformatf("commission %0d %s %s", slips, delays, label));
    forever begin
      operation = host_pipe_next(first, second, third, fourth);
      case (operation)
        HOST_READ, HOST_WRITE: begin
          host(operation == HOST_WRITE, first, second, rdata, status);
          // The settings that the runs record follow the registers.
          if (operation == HOST_WRITE && status == 3'd0 && first == RELEASE_REGISTER) release_setting = second[11:0];
          if (operation == HOST_WRITE && status == 3'd0 && first == OUTPUT_START_REGISTER)
            output_start_setting = second[11:0];
          host_pipe_send($sformatf("reply %0d %h", status, rdata));
        end
        HOST_RESYNC: begin
          resync(k);
          commission_resyncs++;
          host_pipe_send("reply 0 0");
        end
        HOST_WAIT: begin
          wait_crossings(first);
          host_pipe_send("reply 0 0");
        end
        HOST_CHECK: if (first) passed++; else failed++;
        HOST_DONE: begin
          ok = first != 0 && second == release_setting && third == output_start_setting;
          latest_found[0] = fourth & 8'hFF;
          latest_found[1] = fourth >> 8;
          if (first != 0)
            $display("%s: release %0d, output start %0d, latest lanes %0d and %0d, registers written with %0d and %0d",
                     label, second, third, latest_found[0], latest_found[1], release_setting, output_start_setting);
          listen_at_resync = 1'b1;
          return;
        end
        default: begin
          failed++;
          $display("FAIL %s: the host driver ended", label);
          $display("%0d passed, %0d failed", passed, failed);
          $finish;
        end
      endcase
    end
  endtask

  // host reads of the lane state
  task automatic read_lanes(output logic [LANES-1:0][31:0] status, output logic [LANES-1:0][31:0] fifo);
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(lane_address(lane_domain(lane), lane, 1), status[lane]);
      read_register(lane_address(2, lane, 0), fifo[lane]);
    end
  endtask

  function automatic string latency_text(input longint latency);
    return $sformatf("%s = %s = %0.2f core cycles", ns(latency), crossings(latency), real'(latency) / CORE);
  endfunction

  // Latency of a run against the limit; a figure over it is flagged for the known-issues list.
  task automatic check_latency(input string name, input int run_number, input longint reference);
    run_result_t result;
    string       detail;
    result_of(run_number, result);
    detail = $sformatf("run %0d, %0d words, latency %s", run_number, result.words, latency_text(result.latency_first));
    if (result.latency_min != result.latency_max)
      detail = {detail, $sformatf(", varies from %s to %s", ns(result.latency_min), ns(result.latency_max))};
    if (reference >= 0 && result.latency_first != reference)
      detail = {detail, $sformatf(", first measured %s", ns(reference))};
    if (result.latency_max > longint'(LIMIT_CROSSINGS) * CROSSING)
      detail = {detail, $sformatf(", LATENCY OVER LIMIT of %0d crossings (%s) by %s", LIMIT_CROSSINGS,
                                  ns(longint'(LIMIT_CROSSINGS) * CROSSING),
                                  ns(result.latency_max - longint'(LIMIT_CROSSINGS) * CROSSING))};
    check(result.words > 0 && result.latency_min == result.latency_max
          && (reference < 0 || result.latency_first == reference)
          && result.latency_max <= longint'(LIMIT_CROSSINGS) * CROSSING, name, detail);
  endtask

  task automatic check_words(input string name, input int run_number, input int minimum);
    run_result_t result;
    result_of(run_number, result);
    check(result.words >= minimum && result.mismatches == 0, name,
          $sformatf("run %0d, %0d output words compared with the model, %0d mismatches, %0d with the error bit",
                    run_number, result.words, result.mismatches, result.error_words));
  endtask

  // training of the latest run inside the idle, and every lane up with its link ID
  task automatic check_training(input string name, input logic [LANES-1:0] expect_up);
    real  worst;
    int   worst_lane, untrained, wrong;
    logic [LANES-1:0][31:0] status, fifo;
    training_margin(worst, worst_lane, untrained);
    read_lanes(status, fifo);
    wrong = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (status[lane][4] != expect_up[lane] || !status[lane][5] || status[lane][6] != expect_up[lane]
          || fifo[lane][18] != expect_up[lane]) begin
        wrong++;
        $display("lane %0d status %h FIFO %h", lane, status[lane], fifo[lane]);
      end
    end
    check(untrained == 0 && worst < 128.0 && wrong == 0, name,
          $sformatf("slowest lane %0d used %0.1f of its 128 idle crossings, %0d lanes untrained, %0d lanes in a wrong state",
                    worst_lane, worst, untrained, wrong));
  endtask

  // scenario
  int sweep_first, sweep_last, relock_edge, latest_lane = -1;

  task automatic start_up;
    open_scenario(400);

    for (int lane = 0; lane < LANES; lane++)
      skew[lane] = lane_skew(lane);

    // A chosen latest lane trails the earliest by exactly the largest skew.
    if (latest_lane >= 0) begin
      int earliest;
      earliest = skew[0];
      foreach (skew[lane]) if (skew[lane] < earliest) earliest = skew[lane];
      skew[latest_lane] = earliest + MAX_SKEW;
    end
    if ($test$plusargs("fault_late_lane")) skew[11] += 400000;
    set_delays(0);
    clear_training();

    #1000;
    load_tables();
    wait (led[3]);
    wait (!dut.eth_rst);
    $display("trigger path running at %s", ns($time));
    load_registers();
    for (int lane = 0; lane < LANES; lane++)
      write_register(lane_address(lane_domain(lane), lane, 0), 32'(link_id(lane)));
    write_register(lane_address(1, 255, 3), BOARD_NUMBER);
    wait (bc0_crossing >= 0);
    check(busy_fall >= crossing_release, "fast commands taken once BUSY is low",
          $sformatf("BUSY fell at %s, the crossing domain left reset at %s", ns(busy_fall), ns(crossing_release)));
  endtask

  // checks 1 to 6
  task automatic main_checks;
    longint k, stuck_first;
    int     reference_run, wrong_run, back_run;
    bit     ok;
    longint reference_latency;
    logic [31:0] value, high_lane, low_lane;

    // first training from configuration values, then commissioning
    resync_and_release(k);
    check_training("1 training after the first RESYNC", '1);
    host_commission("commissioning", 1'b0, ok);
    check(ok, "commissioning", $sformatf("release %0d, output start %0d after %0d resyncs", release_setting,
                                          output_start_setting, commission_resyncs));

    // traffic with a lane held high and one held low in mid-traffic (review R5)
    l1a_enable = 1'b1;
    score_next = 1'b1;
    resync(k);
    reference_run = runs.size() - 1;
    wait_until(crossing_time(k + SENDER_LATENCY + 140));
    check_training("1 training with the final settings", '1);
    write_register(lane_address(0, 7, 3), 0);
    write_register(lane_address(1, 20, 3), 0);
    stuck_first = crossing_now() + 8;
    stuck.push_back('{lane: 7, level: 1'b1, first: stuck_first, last: stuck_first + 59});
    stuck.push_back('{lane: 20, level: 1'b0, first: stuck_first, last: stuck_first + 59});

    // signal loss needs 80 frames without a transition
    wait_until(crossing_time(stuck_first + 50));
    read_register(lane_address(0, 7, 1), high_lane);
    read_register(lane_address(1, 20, 1), low_lane);
    check(!high_lane[4] && !low_lane[4] && high_lane[7] && low_lane[7], "3 stuck lanes reported",
          $sformatf("lane 7 held high: up %0d, stuck %0d; lane 20 held low: up %0d, stuck %0d",
                    high_lane[4], high_lane[7], low_lane[4], low_lane[7]));
    wait_until(crossing_time(stuck_first + 70));
    read_register(lane_address(0, 7, 3), high_lane);
    read_register(lane_address(1, 20, 3), low_lane);
    check(high_lane[15:0] >= 16'd59 && high_lane[15:0] <= 16'd66 && low_lane[15:0] >= 16'd59
          && low_lane[15:0] <= 16'd66, "3 stuck lanes counted",
          $sformatf("error words: lane 7 %0d, lane 20 %0d, for 60 stuck crossings", high_lane[15:0], low_lane[15:0]));
    wait_until(crossing_time(k + SENDER_LATENCY + 129 + traffic));

    // a wrong link ID on lane 5
    wrong_lane_next = 5;
    resync(k);
    wrong_run = runs.size() - 1;
    wrong_lane_next = -1;
    drain();
    check_words("3 stuck lanes in mid-traffic, stubs cleared", reference_run, traffic - 20);
    begin
      run_result_t result;
      result_of(reference_run, result);
      check(result.error_words >= 60, "3 error bit while lanes are stuck",
            $sformatf("%0d of %0d output words with the error bit", result.error_words, result.words));
    end
    wait_until(crossing_time(k + SENDER_LATENCY + 140));
    begin
      logic [LANES-1:0] expect_up;
      expect_up = '1;
      expect_up[5] = 1'b0;
      check_training("2 training with a wrong link ID on lane 5", expect_up);
    end
    read_register(lane_address(0, 5, 1), value);
    check(!value[4] && !value[6] && value[31:20] == link_id(5) - 12'd1, "2 wrong link ID reported",
          $sformatf("lane 5 status %h: up %0d, ID match %0d, received ID %h, expected %h", value, value[4], value[6],
                    value[31:20], link_id(5)));
    wait_until(crossing_time(k + SENDER_LATENCY + 129 + traffic / 2));

    // two resyncs in consecutive crossings, then one in the middle of the idle
    resync(k, 2);
    wait_crossings(40);
    resync(k);
    back_run = runs.size() - 1;
    check_words("2 wrong link ID, lane 5 stubs cleared", wrong_run, traffic / 2 - 20);
    begin
      run_result_t result;
      result_of(wrong_run, result);
      check(result.words > 0 && result.error_words == result.words, "2 error bit with lane 5 down",
            $sformatf("%0d of %0d output words with the error bit", result.error_words, result.words));
    end
    wait_until(crossing_time(k + SENDER_LATENCY + 140));
    check_training("5 training after back-to-back resyncs", '1);
    wait_until(crossing_time(k + SENDER_LATENCY + 129 + traffic / 2));
    resync(k);
    drain();
    check_words("5 back-to-back resyncs", back_run, traffic / 2 - 20);

    // totals and latency
    begin
      string offsets;
      bit    in_order;
      offsets = "";
      in_order = 1'b1;
      foreach (results[run_number]) begin
        if (results[run_number].words == 0) continue;
        offsets = {offsets, $sformatf(" %0d", results[run_number].offset)};
        if (results[run_number].offset != 0) in_order = 1'b0;
      end
      check(in_order && results.num() > 0, "4 output word after the link ID is data crossing 0",
            $sformatf("output words ahead of data crossing 0 in each scored run:%s", offsets));
    end
    check(mismatches == 0 && compared > 0, "4 full-width traffic against the model",
          $sformatf("%0d output words compared in %0d runs, %0d mismatches", compared, results.num(), mismatches));
    begin
      run_result_t result;
      result_of(reference_run, result);
      reference_latency = result.latency_first;
    end
    latency_split(reference_run);
    check_latency("6 latency with the final settings", reference_run, -1);
    check_latency("6 latency after the wrong-ID resync", wrong_run, reference_latency);
    check_latency("6 latency after back-to-back resyncs", back_run, reference_latency);

    // the procedure with the divider slips, which needs the DIVIDER_SLIP register
    if (mode == "long") begin
      host_commission("9 commissioning with divider slips", 1'b1, ok);
      check(ok, "9 commissioning with divider slips", ok ? $sformatf("release %0d, output start %0d", release_setting,
            output_start_setting) : "the host library stopped, see the line above");
    end
  endtask

  // Where the latency goes, from the core's own signals: the cycle that presents data crossing
  // 0 of a run, and the cycles that hand words to the output lanes.
  localparam int MAX_RUNS = 512;
  longint release_at [MAX_RUNS], handed_at [MAX_RUNS][16];
  int     handed [MAX_RUNS];
  logic   in_run_before = 1'b0;

  always @(posedge dut.core_clk) begin
    int run;
    run = runs.size() - 1;
    if (run >= 0 && run < MAX_RUNS) begin
      if (dut.in_run && !in_run_before) begin
        release_at[run] = $time - CORE;
        handed[run] = 0;
      end
      if (dut.in_run && dut.out_valid && handed[run] < 16) begin
        handed_at[run][handed[run]] = $time;
        handed[run]++;
      end
    end
    in_run_before = dut.in_run;
  end

  task automatic latency_split(input int run_number);
    run_result_t result;
    longint      arrival, release_time, hand_off;
    result_of(run_number, result);
    if (result.words == 0 || result.offset < 0 || result.offset >= handed[run_number]) return;
    arrival = crossing_time(runs[run_number].first_idle + 129) + runs[run_number].latest_delay;
    release_time = release_at[run_number];
    hand_off = handed_at[run_number][result.offset];
    $display("latency split, run %0d: latest lane's pins to slot 0 %s (%0.2f core cycles), slot 0 to the output FIFO write %s (%0.2f), FIFO write to the output pins %s (%0.2f)",
             run_number, ns(release_time - arrival), real'(release_time - arrival) / CORE,
             ns(hand_off - release_time), real'(hand_off - release_time) / CORE,
             ns(arrival + result.latency_first - hand_off), real'(arrival + result.latency_first - hand_off) / CORE);
  endtask

  // one scored run with given settings, for the runs with a planted fault
  task automatic quick_checks;
    longint k;
    if (!$value$plusargs("release=%d", release_setting)) $fatal(1, "+release=N is required");
    if (!$value$plusargs("output_start=%d", output_start_setting)) $fatal(1, "+output_start=N is required");
    write_register(lane_address(2, 255, 0), 32'(release_setting));
    write_register(lane_address(1, 255, 2), 32'(output_start_setting));
    traffic_run(traffic, k);
    drain();
    check_words("4 traffic with the given settings", runs.size() - 1, traffic - 20);
  endtask

  // check 7: the latest lane's phase swept over one crossing (review R1), each phase commissioned
  // and run after several resyncs
  localparam int SWEEP_RUNS = 3;

  task automatic sweep_checks;
    string kind;
    if (latest_lane < 0) $fatal(1, "+latest_lane=N is required");
    kind = latest_lane < CSC_LANES ? "CSC" : "DT";
    for (int offset = sweep_first; offset <= sweep_last; offset++) begin
      longint      k, latency;
      bit          ok, same;
      int          first_run, words, mismatched;
      string       name, latencies, agreement;
      run_result_t result;

      // the cables change only after a resync has ended the scored run
      name = $sformatf("7 %s latest, phase %0d ns", kind, offset);
      score_next = 1'b0;
      resync(k);
      set_delays(offset * 1000);
      host_commission(name, 1'b1, ok);
      check(ok && latest_found[lane_domain(latest_lane)] == latest_lane, {name, ", commissioning"},
            $sformatf("release %0d, output start %0d, latest lane %0d found", release_setting, output_start_setting,
                      latest_found[lane_domain(latest_lane)]));

      first_run = runs.size();
      for (int repeat_index = 0; repeat_index < SWEEP_RUNS; repeat_index++) traffic_run(60, k);
      drain();

      words = 0;
      mismatched = 0;
      same = 1'b1;
      latencies = "";
      result_of(first_run, result);
      latency = result.latency_first;
      for (int run_number = first_run; run_number < first_run + SWEEP_RUNS; run_number++) begin
        result_of(run_number, result);
        words += result.words;
        mismatched += result.mismatches;
        latencies = {latencies, " ", ns(result.latency_first)};
        if (result.words == 0 || result.latency_min != result.latency_max || result.latency_first != latency)
          same = 1'b0;
      end
      check(words >= SWEEP_RUNS * 40 && mismatched == 0, {name, ", words"},
            $sformatf("%0d output words in %0d runs compared with the model, %0d mismatches", words, SWEEP_RUNS,
                      mismatched));
      check(same, {name, ", latency after every resync"}, {"first word of each run:", latencies});
      latency_split(first_run);
      check(same && latency <= longint'(LIMIT_CROSSINGS) * CROSSING, {name, ", latency"},
            $sformatf("%s (lane %0d at %s), limit %s", latency_text(latency), latest_lane, ns(latest_delay()),
                      ns(longint'(LIMIT_CROSSINGS) * CROSSING)));
      if (same) agreement = "same after every resync";
      else agreement = "NOT THE SAME after every resync";
      $display("phase %2d ns: %s lane %0d latest at %s, release %0d, output start %0d, latency %s, %0.2f core cycles, %s, %0d words, %0d mismatches",
               offset, kind, latest_lane, ns(latest_delay()), release_setting, output_start_setting, ns(latency),
               real'(latency) / CORE, agreement, words, mismatched);
    end
  endtask

  // check 8: a relock with the dividers on a given start edge (review R2), and with
  // +strobe_late the first relock's start-up strobes reaching both dividers one edge-clock
  // cycle late (review L3)
  localparam logic [31:0] MGMT_CORRECT_LEFT = 32'h1000_001A;
  localparam logic [31:0] MGMT_CORRECT_RIGHT = 32'h1000_001B;
  localparam logic [31:0] MGMT_STARTS_LEFT = 32'h1000_0016;
  localparam logic [31:0] MGMT_STARTS_RIGHT = 32'h1000_0017;

  task automatic relock_checks;
    longint k;
    bit     ok;
    int     first_run;
    logic [10:0] trained_first [LANES];

    host_commission("commissioning", 1'b1, ok);
    check(ok, "8 commissioning", $sformatf("release %0d, output start %0d", release_setting, output_start_setting));
    traffic_run(80, k);
    first_run = runs.size() - 1;
    trained_first = trained_as;
    drain();

    // Two relocks, each after a different wait and outage, so that the clock returns at
    // another phase of the management clock and of the output frames each time.
    relock_once("relock 1", first_run, trained_first, 0, 3000000 + relock_edge * 7919, $test$plusargs("strobe_late"));
    relock_once("relock 2", first_run, trained_first, 9, 4300000 + relock_edge * 3313, 1'b0);
  endtask

  task automatic relock_once(input string label, input int first_run, input logic [10:0] trained_first [LANES],
                             input int wait_before, input longint outage, input bit late);
    bit     settled;
    int     relock_run, attempts;
    logic [31:0] loss_before, loss_after, slip_left, slip_right, slip_lanes;
    logic [31:0] corrections_before [2], corrections_after [2], starts_before [2], starts_after [2];
    run_result_t first, again;
    string  moved, name;

    name = $sformatf("8 edge %0d, %s%s", relock_edge, label, late ? " with the strobes one edge-clock cycle late" : "");
    wait_crossings(wait_before);
    read_register(MGMT_LOSS_CROSSING, loss_before);
    read_register(MGMT_CORRECT_LEFT, corrections_before[0]);
    read_register(MGMT_CORRECT_RIGHT, corrections_before[1]);
    wait_until(crossing_time(crossing_now() + 1) + CROSSING / 4);
    bx_running = 1'b0;
    listening = 1'b0;
    dut.clocks.left_frame_divider.strobe_late = late;
    dut.clocks.right_frame_divider.strobe_late = late;
    #(outage);
    bx_running = 1'b1;
    wait (!led[3]);
    wait (led[3]);
    wait_crossings(40);
    read_register(MGMT_LOSS_CROSSING, loss_after);
    check(loss_after == loss_before + 1, {name, ", loss of the crossing clock counted"},
          $sformatf("%0d losses before, %0d after", loss_before, loss_after));
    read_register(MGMT_STARTS_LEFT, starts_before[0]);
    read_register(MGMT_STARTS_RIGHT, starts_before[1]);
    resume_bc0();

    listening = 1'b1;

    // The next resync, with no register written since the first lock. A lane that trains to
    // another slip or frame order makes the controller rerun its side's start-up, and the
    // side's lanes then wait for one more resync.
    settled = 1'b0;
    attempts = 0;
    while (!settled && attempts < 5) begin
      logic [31:0] left_before, right_before;
      restart_run(80, relock_run, settled, left_before, right_before, slip_left, slip_right);
      attempts++;
      read_register(MGMT_SLIP_CHECK, slip_lanes);
      moved = "";
      for (int lane = 0; lane < LANES; lane++)
        if (trained_as[lane][10:7] != trained_first[lane][10:7] || trained_as[lane][10:7] != trained_first_ever[lane][10:7])
          moved = {moved, $sformatf(" lane %0d %s (first training %s, before the relock %s);", lane,
                                    training_text(trained_as[lane]), training_text(trained_first_ever[lane]),
                                    training_text(trained_first[lane]))};
      $display("edge %0d, %s, resync %0d after it: slip mismatches left %0d, right %0d, lanes %h;%s", relock_edge,
               label, attempts, slip_left, slip_right, slip_lanes, moved == "" ? " every lane as at the first lock" : moved);
      // A late strobe shifts every slip of a side by one, which the controller corrects.
      if (attempts == 1 && !late)
        check(settled, {name, ", bit slips as at the first lock"},
              settled ? "every lane trained to its first slip and frame order" : {"lanes trained otherwise:", moved});
      if (attempts == 2 && late)
        check(settled, {name, ", bit slips as at the first lock after the correction"},
              settled ? "every lane trained to its first slip and frame order" : {"lanes trained otherwise:", moved});
      if (!settled) wait_sides_running();
    end

    read_register(MGMT_CORRECT_LEFT, corrections_after[0]);
    read_register(MGMT_CORRECT_RIGHT, corrections_after[1]);
    read_register(MGMT_STARTS_LEFT, starts_after[0]);
    read_register(MGMT_STARTS_RIGHT, starts_after[1]);
    $display("edge %0d, %s: grid corrections left %0d, right %0d, start-ups after the relock left %0d, right %0d",
             relock_edge, label, corrections_after[0] - corrections_before[0], corrections_after[1] - corrections_before[1],
             starts_after[0] - starts_before[0], starts_after[1] - starts_before[1]);
    check(corrections_after[0] - corrections_before[0] == 32'(late) && corrections_after[1] - corrections_before[1] == 32'(late)
          && starts_after[0] == starts_before[0] && starts_after[1] == starts_before[1],
          {name, late ? ", one grid correction on each side and no rerun" : ", no grid correction and no rerun"},
          $sformatf("corrections left %0d, right %0d; reruns of the start-up left %0d, right %0d",
                    corrections_after[0] - corrections_before[0], corrections_after[1] - corrections_before[1],
                    starts_after[0] - starts_before[0], starts_after[1] - starts_before[1]));

    result_of(first_run, first);
    result_of(relock_run, again);
    check_words({name, $sformatf(", words after it (%0d resyncs)", attempts)}, relock_run, 60);
    check(first.words > 0 && again.words > 0 && again.mismatches == 0 && again.position == first.position,
          {name, ", output word position"},
          $sformatf("first lock %0d ps (bit %0.2f) into the crossing, after the relock %0d ps (bit %0.2f)",
                    first.position, real'(first.position) / BIT, again.position, real'(again.position) / BIT));
    check(again.mismatches == 0 && first.latency_min == first.latency_max && again.latency_min == again.latency_max
          && again.latency_first == first.latency_first,
          {name, ", latency as at the first lock"},
          $sformatf("first lock %s, after the relock %s", latency_text(first.latency_first),
                    latency_text(again.latency_first)));
    check_latency({name, ", latency after it"}, relock_run, first.latency_first);
  endtask

  // checks 10 and 11: the spy armed by the play start, and the BX mismatch and valid track
  // counters (doc/interface.rst, Readout registers and buffers, Status and counters)
  localparam logic [31:0] BXN_OFFSET_REGISTER = 32'h0000_0003;
  localparam logic [31:0] BX_MISMATCH_REGISTER = 32'h0000_0020;
  localparam logic [31:0] VALID_TRACK_REGISTER = 32'h0000_0030;
  localparam logic [31:0] INJECT_CONTROL_REGISTER = 32'h0500_0003;
  localparam logic [31:0] SPY_CONTROL_REGISTER = 32'h0500_0004;
  localparam logic [31:0] SPY_BUFFER = 32'h0502_0000;
  localparam logic [31:0] MGMT_CONTROL = 32'h1000_0001;
  localparam int IMAGE_CROSSINGS = 512;
  localparam int COUNTERS = STUBS + 3;
  localparam int COUNTER_CROSSINGS = 256;
  localparam int QUIET_CROSSINGS = 800;
  localparam int BXN_OFFSET_SETTING = 3;
  localparam int PLAY_START = 40;
  localparam logic [13:0] EMPTY_WORD = 14'h0080;

  function automatic logic [31:0] counter_address(input int counter);
    return counter < STUBS ? BX_MISMATCH_REGISTER + 32'(counter) : VALID_TRACK_REGISTER + 32'(counter - STUBS);
  endfunction

  function automatic string counter_name(input int counter);
    return counter < STUBS ? $sformatf("BX_MISMATCH %0d", counter) : $sformatf("VALID_TRACK %0d", counter - STUBS);
  endfunction

  // What the core takes in each data crossing of the latest run, from the first slot 0 with
  // in_run, for the model's reference of a run with injected crossings.
  localparam int SEEN = 2048;
  logic [LANES-1:0][6:0] seen_frame1 [SEEN], seen_frame2 [SEEN];
  logic [LANES-1:0]      seen_up [SEEN];
  bit                    seen_injected [SEEN];
  logic [59:0]           seen_word [SEEN];
  int                    seen = 0;
  bit                    watch_core = 1'b0, taking = 1'b0;

  always @(posedge dut.core_clk) begin
    if (watch_core && dut.in_slot == 2'd0) begin
      if (!dut.in_run) seen = 0;
      taking = dut.in_run && seen < SEEN;
      if (taking) begin
        seen_frame1[seen] = dut.in_frame;
        seen_injected[seen] = dut.inject_enable;
      end
    end
    if (watch_core && dut.in_slot == 2'd1 && taking) begin
      seen_frame2[seen] = dut.in_frame;
      seen_up[seen] = dut.in_lane_up;
      seen++;
      taking = 1'b0;
    end
  end

  task automatic model_seen(input run_t run);
    model_reset();
    for (int index = 0; index < seen; index++) begin
      byte unsigned frame1 [LANES], frame2 [LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        frame1[lane] = 8'(seen_frame1[index][lane]);
        frame2[lane] = 8'(seen_frame2[index][lane]);
      end
      seen_word[index] = 60'(model_step(frame1, frame2, int'(seen_up[index]), expected_bx(run, index) + bxn_shift));
    end
  endtask

  // injection image, loaded by backdoor
  logic [13:0] image [IMAGE_CROSSINGS * LANES];

  for (genvar pair = 0; pair < LANES / 2; pair++) begin : injection_pairs
    task automatic load;
      for (int c = 0; c < IMAGE_CROSSINGS; c++)
        dut.readout.inject.g_pair[pair].words[c] = {image[c * LANES + 2 * pair + 1], image[c * LANES + 2 * pair]};
    endtask
  end

  task automatic load_image;
    for (int c = 0; c < IMAGE_CROSSINGS; c++)
      for (int lane = 0; lane < LANES; lane++) image[c * LANES + lane] = stream_word(lane, stream_crossings / 2 + c);
    injection_pairs[0].load();
    injection_pairs[1].load();
    injection_pairs[2].load();
    injection_pairs[3].load();
    injection_pairs[4].load();
    injection_pairs[5].load();
    injection_pairs[6].load();
    injection_pairs[7].load();
    injection_pairs[8].load();
    injection_pairs[9].load();
    injection_pairs[10].load();
    injection_pairs[11].load();
    injection_pairs[12].load();
  endtask

  function automatic bit any_candidate(input logic [59:0] word, input int candidate);
    return word[59 - 7 * candidate -: 7] != '0 || word[38 - candidate] || word[29 - 10 * candidate -: 10] != '0;
  endfunction

  // Every counter cleared by a write between the last word of the old run and the release,
  // while nothing is counted
  task automatic clear_counters(input string run_name, output int refused);
    logic [31:0] rdata;
    logic [2:0]  status;
    drain();
    refused = 0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      host(1'b1, counter_address(counter), 32'h0000_FFFF, rdata, status);
      if (status != 3'd0) refused++;
    end
    if (dut.in_run) $fatal(1, "the counters were cleared after the release of the %s", run_name);
  endtask

  // check 10: INJECT_CONTROL written with 3 while lane data flows, and spy entry c against the
  // model's output word of image crossing c as the core took it
  task automatic spy_checks;
    longint      k;
    int          run_number, first, wrong_frames, wrong, shift, candidates, repeats, high_bits, played;
    int          expected [COUNTERS], refused;
    logic [31:0] control, low, high, counts [COUNTERS];
    logic [2:0]  statuses [COUNTERS];
    logic [59:0] spy [IMAGE_CROSSINGS];
    string       detail;

    // The lanes carry the stream until well into the play and the empty word after it, so
    // that the counters stand still once play has stopped.
    load_image();
    watch_core = 1'b1;
    resync(k);
    run_number = runs.size() - 1;
    for (int index = PLAY_START + 200; index < PLAY_START + 1200; index++)
      for (int lane = 0; lane < LANES; lane++)
        word_override[(runs[run_number].first_idle + 129 + index) * LANES + lane] = EMPTY_WORD;

    // The counters keep what the runs before counted, commissioning included.
    clear_counters("play run", refused);
    wait_until(crossing_time(k + SENDER_LATENCY + 129 + PLAY_START));
    write_register(INJECT_CONTROL_REGISTER, 3);
    wait_crossings(IMAGE_CROSSINGS + 3 * LIMIT_CROSSINGS + 20);
    read_register(SPY_CONTROL_REGISTER, control);
    write_register(INJECT_CONTROL_REGISTER, 0);
    drain();
    watch_core = 1'b0;
    read_counters(counts, statuses);
    high_bits = 0;
    for (int entry = 0; entry < IMAGE_CROSSINGS; entry++) begin
      read_register(SPY_BUFFER + 32'(2 * entry), low);
      read_register(SPY_BUFFER + 32'(2 * entry + 1), high);
      spy[entry] = {high[27:0], low};
      if (high[31:28] != '0) high_bits++;
    end

    // where play started, and the frames of every image crossing at the core input
    model_seen(runs[run_number]);
    first = -1;
    for (int index = 0; index < seen && first < 0; index++) if (seen_injected[index]) first = index;
    wrong_frames = 0;
    candidates = 0;
    repeats = 0;
    for (int c = 0; c < IMAGE_CROSSINGS; c++) begin
      int index;
      index = first + c;
      if (first < 0 || index >= seen || !seen_injected[index]) begin
        wrong_frames++;
        continue;
      end
      for (int lane = 0; lane < LANES; lane++)
        if ({seen_frame1[index][lane], seen_frame2[index][lane]} != image[c * LANES + lane]) begin
          wrong_frames++;
          break;
        end
      if (any_candidate(seen_word[index], 0)) candidates++;
      if (c > 0 && seen_word[index] == seen_word[index - 1]) repeats++;
    end
    check(first > 0 && wrong_frames == 0 && repeats == 0, "10 image at the core input",
          $sformatf("play started at data crossing %0d, %0d of %0d image crossings taken otherwise, %0d with a candidate, %0d output words equal to the one before",
                    first, wrong_frames, IMAGE_CROSSINGS, candidates, repeats));

    // entry c against image crossing c, and else the shift at which the spy agrees
    wrong = 0;
    for (int c = 0; c < IMAGE_CROSSINGS; c++)
      if (first < 0 || first + c >= seen || spy[c] != seen_word[first + c]) wrong++;
    detail = $sformatf("SPY_CONTROL %h, %0d of %0d entries differ from the output word of their image crossing", control,
                       wrong, IMAGE_CROSSINGS);
    if (wrong > 0 && first >= 0) begin
      for (shift = -12; shift <= 12; shift++) begin
        bit same;
        same = 1'b1;
        for (int c = 0; c < IMAGE_CROSSINGS && same; c++) begin
          int index;
          index = first + c + shift;
          if (index < 0 || index >= seen || spy[c] != seen_word[index]) same = 1'b0;
        end
        if (same) break;
      end
      if (shift < 0)
        detail = {detail, $sformatf(", the spy holds the output words from %0d crossings before image crossing 0: entries 0 to %0d hold lane words and image crossings %0d to %0d are not captured",
                                    -shift, -shift - 1, IMAGE_CROSSINGS + shift, IMAGE_CROSSINGS - 1)};
      else if (shift <= 12)
        detail = {detail, $sformatf(", the spy holds the output words from image crossing %0d on", shift)};
      else
        detail = {detail, ", and no shift of up to 12 crossings makes them agree"};
    end
    if (high_bits > 0) detail = {detail, $sformatf(", %0d upper halves with bits above 27", high_bits)};
    check(control == 32'(IMAGE_CROSSINGS) << 16 && wrong == 0 && high_bits == 0, "10 spy armed by the play start",
          detail);

    // counts of the run, lane and played crossings alike, against the model's output words
    foreach (expected[counter]) expected[counter] = 0;
    played = 0;
    for (int index = 0; index < seen; index++) begin
      logic [STUBS-1:0]      present, cleared;
      logic [STUBS-1:0][1:0] bxn;
      stubs_of(seen_frame1[index], seen_frame2[index], seen_up[index], present, cleared, bxn);
      for (int stub = 0; stub < STUBS; stub++) if (present[stub] && bxn[stub] != seen_word[index][35:34]) expected[stub]++;
      for (int candidate = 0; candidate < 3; candidate++)
        if (any_candidate(seen_word[index], candidate)) expected[STUBS + candidate]++;
      if (seen_injected[index]) played++;
    end
    wrong = 0;
    foreach (counts[counter]) if (statuses[counter] != 3'd0 || counts[counter] != 32'(expected[counter])) wrong++;
    check(seen < SEEN && wrong == 0 && refused == 0, "11 counts of a run with played crossings",
          $sformatf("%0d data crossings, %0d of them played; %0d clearing writes refused, %0d of %0d counters differ from the bench's counts; read (bench): %s",
                    seen, played, refused, wrong, COUNTERS, counts_text(counts, statuses, expected)));
  endtask

  // data bits of a lane word changed, each frame's parity kept right or wrong as it was
  function automatic logic [13:0] change_data(input logic [13:0] word, input logic [11:0] mask,
                                              input logic [11:0] value);
    logic [11:0] data, changed;
    data = {word[13:8], word[6:1]};
    changed = (data & ~mask) | (value & mask);
    return {changed[11:6], word[7] ^ ^(data[11:6] ^ changed[11:6]), changed[5:0], word[0] ^ ^(data[5:0] ^ changed[5:0])};
  endfunction

  // lane and lane word bits of each stub's BXN and of its valid bit or quality
  function automatic int stub_lane(input int stub);
    return stub < CSC_STUBS ? 3 * stub + 2 : CSC_LANES + 2 * (stub - CSC_STUBS) + 1;
  endfunction

  function automatic int bxn_bit(input int stub);
    return stub < CSC_STUBS ? 4 : 2;
  endfunction

  function automatic logic [11:0] presence_bits(input int stub);
    return stub < CSC_STUBS ? 12'h008 : 12'h070;
  endfunction

  // A frame with a wrong parity bit that is all 0 or all 1 takes its top data bit wrong instead.
  function automatic logic [6:0] wrong_parity(input logic [6:0] frame);
    frame[0] = !frame[0];
    if (frame == '0 || frame == '1) begin
      frame[0] = !frame[0];
      frame[6] = !frame[6];
    end
    return frame;
  endfunction

  // The counter run's lane words: the stream's with each stub's BXN set against the BXN of its
  // crossing, a stub of every 16 crossings made present with a wrong BXN and a parity error,
  // and then empty crossings.
  task automatic craft_counter_run(input run_t run);
    logic [6:0] last_frame [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      logic [13:0] id_word;
      id_word = lane_frames(link_id(lane));
      last_frame[lane] = id_word[6:0];
    end
    for (int index = 0; index < COUNTER_CROSSINGS + QUIET_CROSSINGS; index++) begin
      logic [13:0] words [LANES];
      logic [1:0]  bxn;
      for (int lane = 0; lane < LANES; lane++) begin
        words[lane] = index < COUNTER_CROSSINGS ? stream_word(lane, run.base + index) : EMPTY_WORD;
        if (words[lane] == '0 || words[lane] == '1) words[lane] = EMPTY_WORD;
      end
      if (index < COUNTER_CROSSINGS) begin
        bxn = 2'(expected_bx(run, index) + BXN_OFFSET_SETTING);
        for (int stub = 0; stub < STUBS; stub++) begin
          logic [1:0] sent;
          sent = (index + 2 * stub) % 3 == 0 ? bxn : bxn + 2'(1 + (index + stub) % 3);
          words[stub_lane(stub)] = change_data(words[stub_lane(stub)], 12'(3) << bxn_bit(stub),
                                               12'(sent) << bxn_bit(stub));
        end
        if (index % 16 == 5) begin
          int stub;
          stub = (index / 16) % CSC_STUBS;
          words[stub_lane(stub)] = change_data(words[stub_lane(stub)], 12'h038, {6'd0, bxn + 2'd2, 4'h8});
          words[3 * stub][13:7] = wrong_parity(words[3 * stub][13:7]);
        end
        if (index % 16 == 13) begin
          int stub;
          stub = CSC_STUBS + (index / 16) % (STUBS - CSC_STUBS);
          words[stub_lane(stub)] = change_data(words[stub_lane(stub)], 12'h01C, {6'd0, 2'd1, bxn + 2'd2, 2'd0});
          words[stub_lane(stub) - 1][6:0] = wrong_parity(words[stub_lane(stub) - 1][6:0]);
        end
      end

      // Two frames in a row without a transition would take the lane down, so such a word
      // goes out as the empty word.
      for (int lane = 0; lane < LANES; lane++) begin
        logic [6:0] first, second;
        first = words[lane][13:7];
        second = words[lane][6:0];
        if ((last_frame[lane] == first && (first == '0 || first == '1)) || (first == second && (first == '0 || first == '1)))
          words[lane] = EMPTY_WORD;
        last_frame[lane] = words[lane][6:0];
        word_override[(run.first_idle + 129 + index) * LANES + lane] = words[lane];
      end
    end
  endtask

  // stubs present as the trigger path takes them, stubs that a lane error cleared, and the
  // BXN of each
  task automatic stubs_of(input logic [LANES-1:0][6:0] frame1, frame2, input logic [LANES-1:0] up,
                          output logic [STUBS-1:0] present, output logic [STUBS-1:0] cleared,
                          output logic [STUBS-1:0][1:0] bxn);
    logic [LANES-1:0] error;
    for (int lane = 0; lane < LANES; lane++) error[lane] = !(^frame1[lane]) || ^frame2[lane] || !up[lane];
    for (int stub = 0; stub < STUBS; stub++) begin
      logic [11:0] word;
      logic        wanted, in_error;
      word = {frame1[stub_lane(stub)][6:1], frame2[stub_lane(stub)][6:1]};
      wanted = (word & presence_bits(stub)) != '0;
      in_error = stub < CSC_STUBS ? error[3 * stub +: 3] != '0 : error[stub_lane(stub) - 1 +: 2] != '0;
      present[stub] = wanted && !in_error;
      cleared[stub] = wanted && in_error;
      bxn[stub] = word[bxn_bit(stub) +: 2];
    end
  endtask

  // host reads of the counters, with their status
  task automatic read_counters(output logic [31:0] counts [COUNTERS], output logic [2:0] statuses [COUNTERS]);
    for (int counter = 0; counter < COUNTERS; counter++)
      host(1'b0, counter_address(counter), '0, counts[counter], statuses[counter]);
  endtask

  function automatic int refused_before(input logic [2:0] statuses [COUNTERS]);
    int refused;
    refused = 0;
    foreach (statuses[counter]) if (statuses[counter] != 3'd0) refused++;
    return refused;
  endfunction

  function automatic string counts_text(input logic [31:0] counts [COUNTERS], input logic [2:0] statuses [COUNTERS],
                                        input int expected [COUNTERS]);
    string text;
    text = "";
    for (int counter = 0; counter < COUNTERS; counter++) begin
      text = {text, counter == 0 ? "" : ", ", counter_name(counter), " "};
      if (statuses[counter] != 3'd0) text = {text, $sformatf("status %0d", statuses[counter])};
      else text = {text, $sformatf("%0d", counts[counter])};
      text = {text, $sformatf(" (%0d)", expected[counter])};
    end
    return text;
  endfunction

  // check 11: every counter cleared by a write, a run of crafted stubs, its counts against the
  // bench's, the counts kept through a restart of the trigger path, and a counter cleared by a
  // write again
  task automatic counter_checks;
    longint      k;
    int          run_number, expected [COUNTERS], earlier [COUNTERS], cases [4], wrong, refused, cleared_first;
    logic [31:0] rdata, counts [COUNTERS], kept [COUNTERS], after [COUNTERS];
    logic [2:0]  statuses [COUNTERS], kept_statuses [COUNTERS], after_statuses [COUNTERS];
    logic [2:0]  unused [3];
    run_t        run;

    score_next = 1'b1;
    resync(k);
    run_number = runs.size() - 1;
    run = runs[run_number];
    word_override.delete();
    craft_counter_run(run);

    clear_counters("counter run", refused);
    wait_until(crossing_time(k + SENDER_LATENCY + 129 + COUNTER_CROSSINGS));
    drain();
    check_words("11 crafted stubs against the model", run_number, COUNTER_CROSSINGS);

    // counts of the bench, with the BXN that the model's output word carries
    foreach (expected[counter]) expected[counter] = 0;
    foreach (cases[index]) cases[index] = 0;
    for (int index = 0; index < COUNTER_CROSSINGS + 2 * LIMIT_CROSSINGS; index++) begin
      logic [LANES-1:0][6:0] frame1, frame2;
      logic [STUBS-1:0]      present, cleared;
      logic [STUBS-1:0][1:0] bxn;
      logic [59:0]           word;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [13:0] sent;
        sent = sender_word(lane, run.first_idle + 129 + index);
        frame1[lane] = sent[13:7];
        frame2[lane] = sent[6:0];
      end
      stubs_of(frame1, frame2, '1, present, cleared, bxn);
      expected_word(index, word);
      for (int stub = 0; stub < STUBS; stub++) begin
        if (present[stub] && bxn[stub] != word[35:34]) expected[stub]++;
        if (present[stub]) cases[bxn[stub] == word[35:34] ? 0 : 1]++;
        else if (cleared[stub] && bxn[stub] != word[35:34]) cases[2]++;
        else if (!cleared[stub] && bxn[stub] != word[35:34]) cases[3]++;
      end
      for (int candidate = 0; candidate < 3; candidate++)
        if (any_candidate(word, candidate)) expected[STUBS + candidate]++;
    end
    $display("counter run: present stubs %0d with the crossing's BXN and %0d with another, %0d stubs cleared for a lane error and %0d stubs absent with another BXN",
             cases[0], cases[1], cases[2], cases[3]);

    read_counters(counts, statuses);
    host(1'b0, BX_MISMATCH_REGISTER + 32'd10, '0, rdata, unused[0]);
    host(1'b0, BX_MISMATCH_REGISTER + 32'd15, '0, rdata, unused[1]);
    host(1'b0, VALID_TRACK_REGISTER + 32'd3, '0, rdata, unused[2]);
    wrong = 0;
    foreach (counts[counter]) if (statuses[counter] != 3'd0 || counts[counter] != 32'(expected[counter])) wrong++;
    check(refused == 0 && wrong == 0 && cases[0] > 0 && cases[1] > 0 && cases[2] > 0 && cases[3] > 0
          && unused[0] == 3'd1 && unused[1] == 3'd1 && unused[2] == 3'd1, "11 BX mismatch and valid track counts",
          $sformatf("%0d of %0d counters differ from the bench's counts, %0d clearing writes refused, statuses of 0x2A, 0x2F and 0x33 %0d %0d %0d; read (bench): %s",
                    wrong, COUNTERS, refused, unused[0], unused[1], unused[2], counts_text(counts, statuses, expected)));

    // A restart through the management CONTROL register resets the core domain, and in_run
    // stays low until the next resync, so nothing is counted meanwhile.
    listening = 1'b0;
    write_register(MGMT_CONTROL, 1);
    wait (!led[3]);
    wait (led[3]);
    wait_crossings(40);
    read_counters(kept, kept_statuses);
    wrong = 0;
    foreach (kept[counter]) begin
      if (statuses[counter] != 3'd0 || kept_statuses[counter] != 3'd0 || kept[counter] != counts[counter]) wrong++;
      earlier[counter] = int'(counts[counter]);
    end
    check(wrong == 0, "11 counters kept through a restart of the trigger path",
          $sformatf("%0d of %0d counters not read back as before; read (before the restart, %0d reads with an error status): %s",
                    wrong, COUNTERS, refused_before(statuses), counts_text(kept, kept_statuses, earlier)));

    // one counter of each kind cleared, the others kept
    cleared_first = 0;
    for (int stub = 1; stub < STUBS; stub++) if (expected[stub] > expected[cleared_first]) cleared_first = stub;
    host(1'b1, counter_address(cleared_first), 32'h0000_FFFF, rdata, statuses[0]);
    host(1'b1, VALID_TRACK_REGISTER, 32'h0000_FFFF, rdata, statuses[1]);
    refused = int'(statuses[0] != 3'd0) + int'(statuses[1] != 3'd0);
    expected[cleared_first] = 0;
    expected[STUBS] = 0;
    read_counters(after, after_statuses);
    wrong = 0;
    foreach (after[counter]) if (after_statuses[counter] != 3'd0 || after[counter] != 32'(expected[counter])) wrong++;
    check(refused == 0 && wrong == 0, "11 counter cleared by a write",
          $sformatf("%s and VALID_TRACK 0 written, %0d writes refused, %0d of %0d counters differ; read (expected): %s",
                    counter_name(cleared_first), refused, wrong, COUNTERS, counts_text(after, after_statuses, expected)));
  endtask

  task automatic readout_checks;
    bit ok;
    if ($value$plusargs("release=%d", release_setting) && $value$plusargs("output_start=%d", output_start_setting)) begin
      write_register(lane_address(2, 255, 0), 32'(release_setting));
      write_register(lane_address(1, 255, 2), 32'(output_start_setting));
    end else begin
      host_commission("commissioning", 1'b0, ok);
      check(ok, "commissioning", $sformatf("release %0d, output start %0d", release_setting, output_start_setting));
    end
    write_register(BXN_OFFSET_REGISTER, BXN_OFFSET_SETTING);
    bxn_shift = (BXN_OFFSET_SETTING - int'(bxn_offset_model[1:0]) + 4) % 4;
    spy_checks();
    counter_checks();
  endtask

  initial begin
    if (!$value$plusargs("sweep_first=%d", sweep_first)) sweep_first = 0;
    if (!$value$plusargs("sweep_last=%d", sweep_last)) sweep_last = 24;
    if (!$value$plusargs("relock_edge=%d", relock_edge)) relock_edge = 0;
    if (!$value$plusargs("latest_lane=%d", latest_lane)) latest_lane = -1;
    #1;
    dut.clocks.left_frame_divider.start_edge = relock_edge;
    dut.clocks.right_frame_divider.start_edge = (relock_edge + 3) % 7;

    start_up();
    case (mode)
      "short", "long": main_checks();
      "quick":         quick_checks();
      "sweep":         sweep_checks();
      "relock":        relock_checks();
      "readout":       readout_checks();
      default:         $fatal(1, "unknown mode %s", mode);
    endcase

    // every run
    check(host_failures == 0, "host accesses", $sformatf("%0d answered with an error status", host_failures));
    check(tap_disagreements == 0, "receiver taps", $sformatf("%0d trainings ended with the tap register off the delay line",
                                                             tap_disagreements));
    begin
      int unexpected, off_grid;
      unexpected = 0;
      off_grid = 0;
      foreach (out_unexpected[lane]) unexpected += out_unexpected[lane];
      foreach (out_off_grid[lane]) off_grid += out_off_grid[lane];
      $display("output lanes: %0d words in the idle that were neither idle nor the link ID, %0d words at run ends dropped",
               unexpected, run_end_words);
      check(id_errors == 0 && off_grid == 0 && step_errors == 0 && parity_errors == 0, "output lanes",
            $sformatf("%0d wrong link IDs, %0d edges off the bit grid, %0d words out of step, %0d parity errors in data",
                      id_errors, off_grid, step_errors, parity_errors));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
