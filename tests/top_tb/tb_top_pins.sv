`timescale 1ps/1ps
// Testbench of tf_top at its pins, checked against the bit-exact model
module tb_top_pins;
  import tf_pkg::*;

  // The simulated crossing is 24.948 ns so that every clock is a whole number of picoseconds.
  localparam int CROSSING = 24948;
  localparam int FIRST_EDGE = CROSSING / 2;
  localparam int BIT = CROSSING / 14;
  localparam int CORE = CROSSING / 3;
  localparam int SENDER_LATENCY = 2;
  localparam int MAX_SKEW = 270000;
  localparam int JITTER = 60;
  localparam int LIMIT_CROSSINGS = 9;    // the specification's fixed latency
  localparam int BOARD_NUMBER = 9;
  localparam int ORBIT = 3564;
  localparam int MAX_STREAM = 40000;     // crossings
  localparam int MISMATCH_PRINTS = 30;

  // results
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string name, input string detail);
    if (condition) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  function automatic string ns(input longint picoseconds);
    return $sformatf("%0.3f ns", real'(picoseconds) / 1000.0);
  endfunction

  function automatic string crossings(input longint picoseconds);
    return $sformatf("%0.3f crossings", real'(picoseconds) / CROSSING);
  endfunction

  // clocks; the crossing clock keeps its grid when it stops and returns
  logic bx_clk_p = 1'b0, osc_25m = 1'b0, rgmii_rxc = 1'b0;
  bit   bx_running = 1'b1;

  initial begin
    longint half;
    half = 0;
    forever begin
      #(CROSSING / 2);
      half++;
      bx_clk_p = bx_running && half[0];
    end
  end

  // free-running oscillator, 50 ppm slow, and the PHY receive clock
  always #20001 osc_25m = !osc_25m;
  always #4000 rgmii_rxc = !rgmii_rxc;

  function automatic longint crossing_time(input longint k);
    return longint'(FIRST_EDGE) + k * CROSSING;
  endfunction

  // index of the latest crossing edge at or before now
  function automatic longint crossing_now();
    return ($time - FIRST_EDGE) / CROSSING;
  endfunction

  task automatic wait_until(input longint moment);
    if (moment > $time) #(moment - $time);
  endtask

  task automatic wait_crossings(input longint count);
    wait_until(crossing_time(crossing_now() + count));
  endtask

  // fast commands, held for the crossing whose edge takes them, from half a crossing before
  logic fc_bc0 = 1'b0, fc_resync = 1'b0, fc_l1a = 1'b0, fc_ec0 = 1'b0;

  function automatic longint next_command_crossing();
    longint k;
    k = crossing_now() + 1;
    if (crossing_time(k) - CROSSING / 2 <= $time) k++;
    return k;
  endfunction

  // design under test and the board
  logic [LANES-1:0]     lane_pad;
  logic [OUT_LANES-1:0] out_lane_p;
  logic [18:0] me1_sram_addr, me2_sram_addr, me3_sram_addr;
  wire  [17:0] me1_sram_data, me2_sram_data, me3_sram_data;
  logic        me1_sram_clk, me2_sram_clk, me3_sram_clk;
  logic        me1_sram_we_n, me2_sram_we_n, me3_sram_we_n;
  logic        rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_reset_n, fc_busy;
  logic [3:0]  rgmii_txd, led;
  wire         phy_mdio;

  tf_top dut (
    .bx_clk_p, .osc_25m, .rgmii_rxc,
    .csc_lane_p(lane_pad[CSC_LANES-1:0]), .dt_lane_p(lane_pad[LANES-1:CSC_LANES]), .out_lane_p,
    .me1_sram_addr, .me1_sram_data, .me1_sram_clk, .me1_sram_we_n,
    .me2_sram_addr, .me2_sram_data, .me2_sram_clk, .me2_sram_we_n,
    .me3_sram_addr, .me3_sram_data, .me3_sram_clk, .me3_sram_we_n,
    .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'd0), .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .fc_bc0, .fc_resync, .fc_l1a, .fc_ec0, .fc_busy,
    .led
  );

  // The controller waits for 1 ms of stable locks. Once a count has started, the testbench
  // moves it on to its last 10 us, because Verilator takes no defparam below the top level.
  localparam int STABLE_SKIP = 25000 - 250;

  always @(negedge osc_25m) begin
    if (dut.reset_control.core_stable == 2) dut.reset_control.core_stable = STABLE_SKIP;
    if (dut.reset_control.left_stable == 2) dut.reset_control.left_stable = STABLE_SKIP;
    if (dut.reset_control.right_stable == 2) dut.reset_control.right_stable = STABLE_SKIP;
    if (dut.reset_control.eth_stable == 2) dut.reset_control.eth_stable = STABLE_SKIP;
  end

  sram_part me1 (.pin_clk(me1_sram_clk), .pin_addr(me1_sram_addr), .pin_we_n(me1_sram_we_n), .pin_data(me1_sram_data));
  sram_part me2 (.pin_clk(me2_sram_clk), .pin_addr(me2_sram_addr), .pin_we_n(me2_sram_we_n), .pin_data(me2_sram_data));
  sram_part me3 (.pin_clk(me3_sram_clk), .pin_addr(me3_sram_addr), .pin_we_n(me3_sram_we_n), .pin_data(me3_sram_data));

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

  // lane register addresses (doc/lanes.rst, Registers)
  function automatic logic [31:0] lane_address(input int domain, input int unit, input int register);
    return 32'h0600_0000 + 32'(domain) * 32'h1000 + 32'(unit) * 32'h10 + 32'(register);
  endfunction

  function automatic int lane_domain(input int lane);
    return lane < CSC_LANES ? 0 : 1;
  endfunction

  // management registers (doc/resets.rst, Management registers)
  localparam logic [31:0] MGMT_STATUS = 32'h1000_0000;
  localparam logic [31:0] MGMT_SLIP_CHECK = 32'h1000_0003;
  localparam logic [31:0] MGMT_SLIP_LEFT = 32'h1000_0014;
  localparam logic [31:0] MGMT_SLIP_RIGHT = 32'h1000_0015;
  localparam logic [31:0] MGMT_LOSS_CROSSING = 32'h1000_0010;

  // tables: block RAM and SRAM contents by backdoor, settings over the bridge
  string tables_dir, model_tables_dir;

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

  for (genvar copy = 0; copy < 5; copy++) begin : rank_tables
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
    int          file, found;
    string       name;
    logic [31:0] value;
    logic [31:0] dt_eta [2], dt_coarse [2];
    file = $fopen({tables_dir, "/registers.hex"}, "r");
    if (file == 0) $fatal(1, "cannot read %s/registers.hex", tables_dir);
    while (!$feof(file)) begin
      found = $fscanf(file, "%s %h\n", name, value);
      if (found != 2) continue;
      case (name)
        "dt_phi_scale_0":  write_register(32'h10, value);
        "dt_phi_scale_1":  write_register(32'h11, value);
        "dt_phi_offset_0": write_register(32'h12, value);
        "dt_phi_offset_1": write_register(32'h13, value);
        "dt_bend_scale_0": write_register(32'h14, value);
        "dt_bend_scale_1": write_register(32'h15, value);
        "dt_eta_0":        dt_eta[0] = value;
        "dt_eta_1":        dt_eta[1] = value;
        "dt_coarse_eta_0": dt_coarse[0] = value;
        "dt_coarse_eta_1": dt_coarse[1] = value;
        "lane_enable":     write_register(32'h02, value);
        "bxn_offset":      write_register(32'h03, value);
        default:           $fatal(1, "registers.hex: unknown name %s", name);
      endcase
    end
    $fclose(file);
    write_register(32'h16, {dt_coarse[0][1:0], dt_eta[0][5:0]});
    write_register(32'h17, {dt_coarse[1][1:0], dt_eta[1][5:0]});
  endtask

  // stream of lane words from tfmodel events, {frame 1, frame 2} of 26 lanes per crossing
  logic [13:0] stream [MAX_STREAM * LANES];
  int          stream_crossings = 0;

  function automatic logic [13:0] stream_word(input int lane, input longint index);
    return stream[int'(index % stream_crossings) * LANES + lane];
  endfunction

  // A run is what the senders do after one RESYNC: idle, the link ID, then stream data.
  typedef struct {
    longint resync_crossing;   // crossing whose edge took the RESYNC
    longint first_idle;        // first idle crossing of every sender
    longint base;              // stream crossing of the first data crossing
    int     release_used;
    int     latest_delay;
    int     wrong_lane;
    bit     scored;
  } run_t;

  run_t runs [$];

  typedef struct {
    int     lane;
    logic   level;
    longint first;             // crossings of the lane held at the level
    longint last;
  } stuck_t;

  stuck_t stuck [$];

  function automatic logic [11:0] link_id(input int lane);
    return {6'(1 + lane / 3), 6'(lane)};
  endfunction

  function automatic logic [13:0] lane_frames(input logic [11:0] word);
    return {word[11:6], ~^word[11:6], word[5:0], ^word[5:0]};
  endfunction

  function automatic logic [13:0] sender_word(input int lane, input longint k);
    int          current;
    logic [13:0] word;
    current = -1;
    foreach (runs[index]) if (runs[index].first_idle <= k) current = index;
    if (current < 0) return stream_word(lane, k);
    if (k < runs[current].first_idle + 128) return {IDLE_FRAME1, IDLE_FRAME2};
    if (k == runs[current].first_idle + 128) begin
      if (lane == runs[current].wrong_lane) return lane_frames(link_id(lane) - 12'd1);
      return lane_frames(link_id(lane));
    end
    word = stream_word(lane, runs[current].base + k - runs[current].first_idle - 129);
    foreach (stuck[index])
      if (stuck[index].lane == lane && k >= stuck[index].first && k <= stuck[index].last)
        word = {14{stuck[index].level}};
    return word;
  endfunction

  // senders
  int          lane_delay [LANES];
  logic [13:0] lane_word [LANES];
  int          lane_index [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : sender
    lane_sender #(.CROSSING_PS(CROSSING), .FIRST_EDGE_PS(FIRST_EDGE), .JITTER_PS(JITTER)) cable (
      .delay_ps(lane_delay[lane]), .word(lane_word[lane]), .index(lane_index[lane]), .pad(lane_pad[lane])
    );
  end

  // One process for all lanes, and a loop bound that is a variable, so that the function is
  // compiled once and not for every lane.
  int lane_index_seen [LANES] = '{default: -1};
  int lane_count = LANES;

  always @(lane_index) begin
    for (int lane = 0; lane < lane_count; lane++) begin
      if (lane_index[lane] != lane_index_seen[lane]) begin
        lane_index_seen[lane] = lane_index[lane];
        lane_word[lane] = sender_word(lane, longint'(lane_index[lane]));
      end
    end
  end

  function automatic int latest_delay();
    int latest;
    latest = 0;
    foreach (lane_delay[lane]) if (lane_delay[lane] > latest) latest = lane_delay[lane];
    return latest;
  endfunction

  // Skews spread over 0 to 270 ns in lane order 0, 7, 14, ..., each with a random bit phase.
  // The common offset moves every cable alike, and so the latest lane's arrival phase.
  int skew [LANES];

  task automatic set_delays(input int common_offset);
    foreach (lane_delay[lane]) lane_delay[lane] = skew[lane] + common_offset;
  endtask

  // BC0 every orbit, on a grid that a relock moves by a multiple of four crossings
  longint bc0_crossing = -1, next_bc0 = -1;

  // led[3] comes on when the controller releases the crossing reset, and the domain leaves it
  // 18 crossings later (two synchronizer flops and 16 cycles), so the first BC0 waits longer.
  initial begin
    wait (led[3]);
    wait_crossings(40);
    next_bc0 = next_command_crossing();
    forever begin
      longint k;
      k = next_command_crossing();
      wait_until(crossing_time(k) - CROSSING / 2);
      if (k == next_bc0) begin
        fc_bc0 = 1'b1;
        if (bc0_crossing < 0 || (k - bc0_crossing) % ORBIT != 0) bc0_crossing = k;
        next_bc0 = k + ORBIT;
        wait_until(crossing_time(k) + CROSSING / 2);
        fc_bc0 = 1'b0;
      end
    end
  end

  // An L1A now and then keeps the readout busy beside the trigger path.
  bit l1a_enable = 1'b0;

  initial forever begin
    wait_crossings(37);
    if (l1a_enable) begin
      longint k;
      k = next_command_crossing();
      wait_until(crossing_time(k) - CROSSING / 2);
      fc_l1a = 1'b1;
      wait_until(crossing_time(k) + CROSSING / 2);
      fc_l1a = 1'b0;
    end
  end

  // BUSY at the pins against the crossing domain's reset
  longint busy_fall = -1, crossing_release = -1;

  always @(negedge fc_busy) if (busy_fall < 0) busy_fall = $time;
  always @(negedge dut.bx_rst) if (crossing_release < 0) crossing_release = $time;

  // settings as written, and RESYNC
  int release_setting = 432, output_start_setting = 320;
  int restarts = 0;
  int wrong_lane_next = -1;
  bit score_next = 1'b0;

  // RESYNC held for count crossings gives count resyncs in a row
  task automatic resync(output longint k, input int count = 1);
    k = next_command_crossing();
    wait_until(crossing_time(k) - CROSSING / 2);
    for (int repeat_index = 0; repeat_index < count; repeat_index++) begin
      run_t run;
      run.resync_crossing = k + repeat_index;
      run.first_idle      = run.resync_crossing + SENDER_LATENCY;
      run.base            = 0;
      if (runs.size() > 0) begin
        longint sent;
        sent = run.first_idle - (runs[runs.size() - 1].first_idle + 129);
        run.base = runs[runs.size() - 1].base + (sent > 0 ? sent : 0);
      end
      run.release_used = release_setting < 5 ? 5 : release_setting;
      run.latest_delay = latest_delay();
      run.wrong_lane   = wrong_lane_next;
      run.scored       = score_next;
      runs.push_back(run);
    end
    restarts++;
    clear_training();
    $display("RESYNC in crossing %0d%s at %s, release %0d, output start %0d", k,
             count > 1 ? $sformatf(" and %0d more", count - 1) : "", ns($time), release_setting, output_start_setting);
    fc_resync = 1'b1;
    wait_until(crossing_time(k + count - 1) + CROSSING / 2);
    fc_resync = 1'b0;
    k = k + count - 1;
  endtask

  // training watch: when each receiver first waits for the link ID after the latest resync
  longint ready_time [LANES];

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

  // output lanes
  logic        listening = 1'b1;
  int          out_words [OUT_LANES], out_id_words [OUT_LANES], out_unexpected [OUT_LANES];
  int          out_off_grid [OUT_LANES];
  logic [11:0] out_word_data [OUT_LANES], out_id [OUT_LANES];
  logic        out_parity_ok [OUT_LANES];
  longint      out_start [OUT_LANES];

  typedef struct {
    int          run;
    int          index;
    logic [11:0] data;
    logic        parity_ok;
    longint      start;
  } out_entry_t;

  // Each lane keeps its words in a ring of its own, because an array of queues indexed by a
  // variable pops zeros in Verilator 5.046.
  localparam int RING = 64;
  out_entry_t out_ring [OUT_LANES][RING];
  int         ring_in [OUT_LANES], ring_out [OUT_LANES];
  int         lane_run [OUT_LANES], lane_next [OUT_LANES];
  int         id_errors = 0, step_errors = 0, parity_errors = 0, run_end_words = 0;

  for (genvar lane = 0; lane < OUT_LANES; lane++) begin : receiver
    output_receiver #(.CROSSING_PS(CROSSING)) far_end (
      .pad(out_lane_p[lane]), .restarts, .listening, .words(out_words[lane]), .word(out_word_data[lane]),
      .word_parity_ok(out_parity_ok[lane]), .word_start(out_start[lane]), .id_words(out_id_words[lane]),
      .received_id(out_id[lane]), .unexpected(out_unexpected[lane]), .off_grid(out_off_grid[lane])
    );
  end

  int out_id_seen [OUT_LANES], out_words_seen [OUT_LANES];

  always @(out_id_words) begin
    for (int lane = 0; lane < OUT_LANES; lane++) begin
      if (out_id_words[lane] != out_id_seen[lane]) begin
        out_id_seen[lane] = out_id_words[lane];
        lane_run[lane] = runs.size() - 1;
        lane_next[lane] = 0;
        if (out_id[lane] != {6'(BOARD_NUMBER), 6'(lane)}) begin
          id_errors++;
          $display("output lane %0d link ID %h", lane, out_id[lane]);
        end
      end
    end
  end

  always @(out_words) begin
    for (int lane = 0; lane < OUT_LANES; lane++) begin
      if (out_words[lane] != out_words_seen[lane]) begin
        out_entry_t entry;
        out_words_seen[lane] = out_words[lane];
        entry.run = lane_run[lane];
        entry.index = lane_next[lane];
        entry.data = out_word_data[lane];
        entry.parity_ok = out_parity_ok[lane];
        entry.start = out_start[lane];
        out_ring[lane][ring_in[lane] % RING] = entry;
        ring_in[lane]++;
        lane_next[lane]++;
      end
    end
    assemble();
  end

  // Word i of a run's output is data crossing i of that run.
  task automatic assemble;
    out_entry_t  entry [OUT_LANES];
    logic [59:0] word;
    bit          ready;
    int          newest;
    ready = 1'b1;
    for (int lane = 0; lane < OUT_LANES; lane++) if (ring_in[lane] == ring_out[lane]) ready = 1'b0;
    if (!ready) return;
    for (int lane = 0; lane < OUT_LANES; lane++) entry[lane] = out_ring[lane][ring_out[lane] % RING];

    // Each lane finds the end of a run on its own, so a lane may end one with a word more,
    // made of the last data and the returning idle. Such a word is dropped.
    newest = entry[0].run;
    for (int lane = 1; lane < OUT_LANES; lane++) if (entry[lane].run > newest) newest = entry[lane].run;
    for (int lane = 0; lane < OUT_LANES; lane++) begin
      if (entry[lane].run != newest) begin
        ring_out[lane]++;
        run_end_words++;
        ready = 1'b0;
      end
    end
    if (!ready) begin
      assemble();
      return;
    end

    for (int lane = 0; lane < OUT_LANES; lane++) begin
      ring_out[lane]++;
      word[59 - 6 * lane -: 6] = entry[lane].data[11:6];
      word[29 - 6 * lane -: 6] = entry[lane].data[5:0];
      if (!entry[lane].parity_ok && runs[entry[0].run].scored) parity_errors++;
      if (entry[lane].index != entry[0].index || entry[lane].start != entry[0].start) begin
        step_errors++;
        if (step_errors < 10)
          $display("output lanes out of step: lane %0d run %0d word %0d at %0d ps, lane 0 run %0d word %0d at %0d ps",
                   lane, entry[lane].run, entry[lane].index, entry[lane].start, entry[0].run, entry[0].index,
                   entry[0].start);
      end
    end
    score(entry[0].run, entry[0].index, word, entry[0].start);
  endtask

  // scoreboard
  import "DPI-C" function int scoreboard_open(input string tables);
  import "DPI-C" function void scoreboard_reset();
  import "DPI-C" function longint scoreboard_step(input byte unsigned frame1[], input byte unsigned frame2[],
                                                  input int lane_up, input int bx);

  typedef struct {
    int     words;
    int     mismatches;
    int     error_words;
    int     offset;            // output words ahead of the run's first data crossing
    longint latency_first;
    longint latency_min;
    longint latency_max;
    longint position;          // first data word's start within its crossing, ps
  } run_result_t;

  localparam int ALIGN_WORDS = 32;
  localparam int MAX_OFFSET = 12;

  run_result_t results [int];
  logic [59:0] expected_words [MAX_STREAM];
  logic [59:0] early_words [ALIGN_WORDS];
  longint      early_starts [ALIGN_WORDS];
  int          score_run = -1, score_words = 0, model_next = 0;
  logic [LANES-1:0] model_down;
  int          mismatches = 0, compared = 0;

  // BX number of the crossing whose frame 1 is released in the cycle of RELEASE plus 3 i: the
  // release counts core cycles from the resync strobe, six core cycles after the RESYNC edge,
  // and the core holds the BX number of the crossing two crossings back (doc/resets.rst)
  function automatic int expected_bx(input run_t run, input int index);
    longint number;
    number = run.resync_crossing + run.release_used / 3 + index - bc0_crossing;
    return int'(((number % ORBIT) + ORBIT) % ORBIT);
  endfunction

  // the model's word for data crossing i of the run being scored, the model stepped in order
  task automatic expected_word(input int index, output logic [59:0] word);
    run_t run;
    run = runs[score_run];
    while (model_next <= index) begin
      byte unsigned     frame1 [LANES], frame2 [LANES];
      logic [LANES-1:0] up;
      longint           k;

      // a lane that brings a crossing without a transition is down until the next resync
      k = run.first_idle + 129 + model_next;
      up = ~model_down;
      for (int lane = 0; lane < lane_count; lane++) begin
        logic [13:0] sent;
        sent = sender_word(lane, k);
        frame1[lane] = 8'(sent[13:7]);
        frame2[lane] = 8'(sent[6:0]);
        if (sent == '0 || sent == '1) model_down[lane] = 1'b1;
      end
      expected_words[model_next] = 60'(scoreboard_step(frame1, frame2, int'(up), expected_bx(run, model_next)));
      model_next++;
    end
    word = expected_words[index];
  endtask

  task automatic start_scoring(input int run_number);
    finish_alignment();
    score_run = run_number;
    score_words = 0;
    model_next = 0;
    model_down = '0;
    if (runs[run_number].wrong_lane >= 0) model_down[runs[run_number].wrong_lane] = 1'b1;
    scoreboard_reset();
    results[run_number] = '{words: 0, mismatches: 0, error_words: 0, offset: -1, latency_first: 0,
                            latency_min: 0, latency_max: 0, position: 0};
  endtask

  // Output word j of a run. The interface puts data crossing 0 right after the link ID, and
  // the first words decide where the data really starts, so that the rest is still compared.
  task automatic score(input int run_number, input int index, input logic [59:0] word, input longint start);
    if (!runs[run_number].scored) return;
    if (run_number != score_run) start_scoring(run_number);
    if (index != score_words) begin
      mismatches++;
      $display("MISMATCH run %0d: output word %0d where word %0d was due", run_number, index, score_words);
    end
    score_words = index + 1;
    if (results[run_number].offset >= 0) begin
      compare(index, word, start);
    end else begin
      early_words[index % ALIGN_WORDS] = word;
      early_starts[index % ALIGN_WORDS] = start;
      if (score_words == ALIGN_WORDS) finish_alignment();
    end
  endtask

  task automatic finish_alignment;
    run_result_t result;
    int          best, best_matches, words;
    logic [59:0] expected;
    if (score_run < 0 || results[score_run].offset >= 0) return;
    words = score_words < ALIGN_WORDS ? score_words : ALIGN_WORDS;
    best = 0;
    best_matches = -1;
    for (int offset = 0; offset <= MAX_OFFSET && offset < words; offset++) begin
      int agree;
      agree = 0;
      for (int index = offset; index < words; index++) begin
        expected_word(index - offset, expected);
        if (early_words[index] == expected) agree++;
      end
      if (agree > best_matches) begin
        best = offset;
        best_matches = agree;
      end
    end
    if (2 * best_matches < words - best) begin
      best = 0;
      frames_swapped();
    end
    result = results[score_run];
    result.offset = best;
    results[score_run] = result;
    if (best != 0)
      $display("run %0d: data crossing 0 is output word %0d after the link ID, not word 0", score_run, best);
    for (int index = best; index < words; index++) compare(index, early_words[index], early_starts[index]);
  endtask

  // A run that matches nowhere is tried once more with frame 2 of each word taken as frame 1
  // of the next, to name the fault when the lanes send the frames in the wrong order.
  task automatic frames_swapped;
    int          words, best, best_matches;
    logic [59:0] expected, shifted;
    words = score_words < ALIGN_WORDS ? score_words : ALIGN_WORDS;
    best_matches = 0;
    best = 0;
    for (int offset = 0; offset <= MAX_OFFSET && offset < words - 1; offset++) begin
      int agree;
      agree = 0;
      for (int index = offset; index < words - 1; index++) begin
        expected_word(index - offset, expected);
        shifted = {early_words[index][29:0], early_words[index + 1][59:30]};
        if (shifted == expected) agree++;
      end
      if (agree > best_matches) begin
        best = offset;
        best_matches = agree;
      end
    end
    if (2 * best_matches >= words - 1 - best)
      $display("run %0d: the output frames are in the wrong order, frame 2 of each crossing goes out as frame 1 of a word (%0d of %0d words agree so)",
               score_run, best_matches, words - 1 - best);
  endtask

  task automatic compare(input int index, input logic [59:0] word, input longint start);
    run_t        run;
    run_result_t result;
    logic [59:0] expected;
    longint      k, latency;
    int          data_crossing;

    run = runs[score_run];
    result = results[score_run];
    data_crossing = index - result.offset;
    expected_word(data_crossing, expected);
    k = run.first_idle + 129 + data_crossing;
    compared++;
    result.words++;
    if (word[33]) result.error_words++;
    if (word != expected) begin
      mismatches++;
      result.mismatches++;
      if (mismatches <= MISMATCH_PRINTS)
        $display("MISMATCH crossing %0d (run %0d, data crossing %0d, stream crossing %0d): got %015h, expected %015h",
                 k, score_run, data_crossing, run.base + data_crossing, word, expected);
    end

    // latency at the pins from the latest lane's word of crossing k
    latency = start - (crossing_time(k) + run.latest_delay);
    if (result.words == 1) begin
      result.latency_first = latency;
      result.latency_min = latency;
      result.latency_max = latency;
      result.position = (start - FIRST_EDGE) % CROSSING;
    end
    if (latency < result.latency_min) result.latency_min = latency;
    if (latency > result.latency_max) result.latency_max = latency;
    results[score_run] = result;
  endtask

  // host reads of the lane state
  task automatic read_lanes(output logic [LANES-1:0][31:0] status, output logic [LANES-1:0][31:0] fifo);
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(lane_address(lane_domain(lane), lane, 1), status[lane]);
      read_register(lane_address(2, lane, 0), fifo[lane]);
    end
  endtask

  // RESYNC, then wait for the check of the ID crossing at RELEASE - 1 and a few crossings more
  task automatic resync_and_release(output longint k);
    resync(k);
    wait_until(crossing_time(k + 2 + (release_setting + 6) / 3 + 4));
  endtask

  // Occupancy of the latest lane at the check, or -1 when a lane was not ready
  task automatic latest_occupancy(output int occupancy, output int latest_lane);
    logic [31:0] value;
    bit          ready;
    occupancy = 99;
    latest_lane = -1;
    ready = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(lane_address(2, lane, 0), value);
      if (!value[16] || value[17]) ready = 1'b0;
      if (int'(value[5:0]) < occupancy) begin
        occupancy = int'(value[5:0]);
        latest_lane = lane;
      end
    end
    if (!ready) occupancy = -1;
  endtask

  // Commissioning (doc/lanes.rst, Release and output start settings): RELEASE is the earliest
  // setting whose check passes plus one core cycle, and OUTPUT_START the earliest frame whose
  // first word passes the output lanes' start check.
  int commission_resyncs = 0;

  task automatic commission(input string label, output bit ok);
    int     failing, passing, occupancy, lane, setting;
    longint k;
    logic [31:0] value;

    score_next = 1'b0;
    failing = -1;
    passing = 4096;
    setting = release_setting;
    ok = 1'b0;
    for (int attempt = 0; attempt < 14 && passing != failing + 1; attempt++) begin
      release_setting = setting;
      write_register(lane_address(2, 255, 0), 32'(setting));
      resync_and_release(k);
      commission_resyncs++;
      latest_occupancy(occupancy, lane);
      if (occupancy < 0) failing = setting > failing ? setting : failing;
      else if (setting < passing) passing = setting;
      if (passing == 4096) setting = setting + 3;
      else if (failing < 0) setting = setting - ((occupancy * 3 + 1) / 2 > 1 ? (occupancy * 3 + 1) / 2 : 1);
      else setting = (failing + passing) / 2;
    end
    if (passing != failing + 1) begin
      $display("%s: no release found, fails up to %0d, passes from %0d", label, failing, passing);
      return;
    end
    release_setting = passing + 1;
    write_register(lane_address(2, 255, 0), 32'(release_setting));

    // Output start from a few frames after the release, where the output FIFO cannot have
    // wrapped yet, upwards until the start check passes, then down to its earliest frame
    failing = -1;
    passing = 4096;
    setting = release_setting * 2 / 3 + 8;
    for (int attempt = 0; attempt < 12 && passing != failing + 1; attempt++) begin
      output_start_setting = setting < 258 ? 258 : setting;
      write_register(lane_address(1, 255, 2), 32'(output_start_setting));
      resync(k);
      commission_resyncs++;
      wait_until(crossing_time(k + 2 + output_start_setting / 2 + 4));
      read_register(lane_address(1, 32, 1), value);
      if (value[8]) failing = output_start_setting > failing ? output_start_setting : failing;
      else if (output_start_setting < passing) passing = output_start_setting;
      if (passing == 4096) setting = output_start_setting + 4;
      else if (failing < 0) setting = output_start_setting - 1;
      else setting = (failing + passing) / 2;
    end
    output_start_setting = passing;
    write_register(lane_address(1, 255, 2), 32'(output_start_setting));
    $display("%s: release %0d (output start %0d, latest lane %0d, check passing from release %0d)", label,
             release_setting, output_start_setting, lane, release_setting - 1);
    ok = passing == failing + 1;
  endtask

  // a scored run with traffic
  task automatic traffic_run(input int data_crossings, output longint k);
    score_next = 1'b1;
    resync(k);
    wait_until(crossing_time(k + SENDER_LATENCY + 129 + data_crossings));
  endtask

  // The output of a run ends some crossings after its last input crossing.
  task automatic drain;
    wait_crossings(3 * LIMIT_CROSSINGS + MAX_SKEW / CROSSING + 4);
  endtask

  // results of one run, for the checks
  task automatic result_of(input int run_number, output run_result_t result);
    if (run_number == score_run) finish_alignment();
    if (results.exists(run_number)) result = results[run_number];
    else result = '{words: 0, mismatches: 0, error_words: 0, offset: -1, latency_first: 0, latency_min: 0,
                    latency_max: 0, position: 0};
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
  string mode, stream_path;
  int    seed, traffic, sweep_first, sweep_last, relock_edge;

  task automatic start_up;
    if (!$value$plusargs("tables=%s", tables_dir)) $fatal(1, "+tables=DIR is required");
    if (!$value$plusargs("model_tables=%s", model_tables_dir)) model_tables_dir = tables_dir;
    if (!$value$plusargs("stream=%s", stream_path)) $fatal(1, "+stream=FILE is required");
    if (!$value$plusargs("stream_crossings=%d", stream_crossings)) $fatal(1, "+stream_crossings=N is required");
    if (stream_crossings < 1 || stream_crossings > MAX_STREAM) $fatal(1, "stream of %0d crossings", stream_crossings);
    $readmemh(stream_path, stream, 0, stream_crossings * LANES - 1);
    if (!$value$plusargs("mode=%s", mode)) mode = "short";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("traffic=%d", traffic)) traffic = 400;
    void'($urandom(seed));
    if (scoreboard_open(model_tables_dir) != 0) $fatal(1, "no model");

    for (int lane = 0; lane < LANES; lane++)
      skew[lane] = ((lane * 7) % LANES) * (MAX_SKEW / (LANES - 1)) + int'($urandom % BIT);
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
    commission("commissioning", ok);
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

  // check 7: the latest lane's phase swept over one crossing (review R1)
  task automatic sweep_checks;
    longint k;
    bit     ok;
    for (int offset = sweep_first; offset <= sweep_last; offset++) begin
      // the cables change only after a resync has ended the scored run
      score_next = 1'b0;
      resync(k);
      set_delays(offset * 1000);
      commission($sformatf("phase %0d ns", offset), ok);
      traffic_run(60, k);
      drain();
      check_words($sformatf("7 phase %0d ns, words", offset), runs.size() - 1, 40);
      latency_split(runs.size() - 1);
      check_latency($sformatf("7 phase %0d ns (latest lane at %s), release %0d, output start %0d", offset,
                              ns(latest_delay()), release_setting, output_start_setting), runs.size() - 1, -1);
      if (!ok) check(1'b0, $sformatf("7 phase %0d ns commissioning", offset), "no setting found");
    end
  endtask

  // check 8: a relock with the dividers on a given start edge (review R2)
  task automatic relock_checks;
    longint k;
    bit     ok;
    int     first_run;
    logic [10:0] trained_first [LANES];

    commission("commissioning", ok);
    check(ok, "8 commissioning", $sformatf("release %0d, output start %0d", release_setting, output_start_setting));
    traffic_run(80, k);
    first_run = runs.size() - 1;
    trained_first = trained_as;
    drain();

    // Two relocks, each after a different wait and outage, so that the clock returns at
    // another phase of the management clock and of the output frames each time.
    relock_once("relock 1", first_run, trained_first, 0, 3000000 + relock_edge * 7919);
    relock_once("relock 2", first_run, trained_first, 9, 4300000 + relock_edge * 3313);
  endtask

  task automatic relock_once(input string label, input int first_run, input logic [10:0] trained_first [LANES],
                             input int wait_before, input longint outage);
    longint k;
    bit     settled;
    int     relock_run, attempts;
    logic [31:0] loss_before, loss_after, slip_left, slip_right, slip_lanes, status;
    run_result_t first, again;
    string  moved, name;

    name = $sformatf("8 edge %0d, %s", relock_edge, label);
    wait_crossings(wait_before);
    read_register(MGMT_LOSS_CROSSING, loss_before);
    wait_until(crossing_time(crossing_now() + 1) + CROSSING / 4);
    bx_running = 1'b0;
    listening = 1'b0;
    #(outage);
    bx_running = 1'b1;
    wait (!led[3]);
    wait (led[3]);
    wait_crossings(40);
    read_register(MGMT_LOSS_CROSSING, loss_after);
    check(loss_after == loss_before + 1, {name, ", loss of the crossing clock counted"},
          $sformatf("%0d losses before, %0d after", loss_before, loss_after));
    next_bc0 = next_command_crossing() + 4;
    next_bc0 = next_bc0 + ((bc0_crossing - next_bc0) % 4 + 4) % 4;
    wait_until(crossing_time(next_bc0 + 2));

    listening = 1'b1;

    // The next resync, with no register written since the first lock. A lane that trains to
    // another slip or frame order makes the controller rerun its side's start-up, and the
    // side's lanes then wait for one more resync.
    settled = 1'b0;
    attempts = 0;
    while (!settled && attempts < 5) begin
      logic [31:0] left_before, right_before;
      read_register(MGMT_SLIP_LEFT, left_before);
      read_register(MGMT_SLIP_RIGHT, right_before);
      traffic_run(80, k);
      relock_run = runs.size() - 1;
      drain();
      attempts++;
      read_register(MGMT_SLIP_LEFT, slip_left);
      read_register(MGMT_SLIP_RIGHT, slip_right);
      read_register(MGMT_SLIP_CHECK, slip_lanes);
      moved = "";
      for (int lane = 0; lane < LANES; lane++)
        if (trained_as[lane][10:7] != trained_first[lane][10:7] || trained_as[lane][10:7] != trained_first_ever[lane][10:7])
          moved = {moved, $sformatf(" lane %0d %s (first training %s, before the relock %s);", lane,
                                    training_text(trained_as[lane]), training_text(trained_first_ever[lane]),
                                    training_text(trained_first[lane]))};
      $display("edge %0d, %s, resync %0d after it: slip mismatches left %0d, right %0d, lanes %h;%s", relock_edge,
               label, attempts, slip_left, slip_right, slip_lanes, moved == "" ? " every lane as at the first lock" : moved);
      settled = slip_left == left_before && slip_right == right_before;
      if (attempts == 1)
        check(settled, {name, ", bit slips as at the first lock"},
              settled ? "every lane trained to its first slip and frame order" : {"lanes trained otherwise:", moved});
      if (!settled) begin
        do begin
          wait_crossings(40);
          read_register(MGMT_STATUS, status);
        end while (status[14:13] != 2'd3 || status[16:15] != 2'd3);
      end
    end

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

  initial begin
    if (!$value$plusargs("sweep_first=%d", sweep_first)) sweep_first = 0;
    if (!$value$plusargs("sweep_last=%d", sweep_last)) sweep_last = 24;
    if (!$value$plusargs("relock_edge=%d", relock_edge)) relock_edge = 0;
    #1;
    dut.clocks.left_frame_divider.start_edge = relock_edge;
    dut.clocks.right_frame_divider.start_edge = (relock_edge + 3) % 7;

    start_up();
    case (mode)
      "short", "long": main_checks();
      "quick":         quick_checks();
      "sweep":         sweep_checks();
      "relock":        relock_checks();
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

  // time-out
  initial begin
    longint limit;
    if (!$value$plusargs("time_limit_us=%d", limit)) limit = 3000;
    #(limit * 1000000);
    $display("FAIL time-out: no result after %0d us", limit);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
