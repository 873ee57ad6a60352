// The board around tf_top: its pins, SRAMs, input lane senders, BC0 and RESYNC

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
    .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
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

  // lane register addresses (doc/lanes.rst, Registers)
  function automatic logic [31:0] lane_address(input int domain, input int unit, input int register);
    return 32'h0600_0000 + 32'(domain) * 32'h1000 + 32'(unit) * 32'h10 + 32'(register);
  endfunction

  function automatic int lane_domain(input int lane);
    return lane < CSC_LANES ? 0 : 1;
  endfunction

  // management registers (doc/resets.rst, Management registers)
  localparam logic [31:0] MGMT_STATUS = 32'h1000_0000;
  localparam logic [31:0] MGMT_RERUN_LIMIT = 32'h1000_0002;
  localparam logic [31:0] MGMT_SLIP_CHECK = 32'h1000_0003;
  localparam logic [31:0] MGMT_LOSS_CROSSING = 32'h1000_0010;
  localparam logic [31:0] MGMT_SLIP_LEFT = 32'h1000_0014;
  localparam logic [31:0] MGMT_SLIP_RIGHT = 32'h1000_0015;

  // stream of lane words from tfmodel events, {frame 1, frame 2} of 26 lanes per crossing
  string       tables_dir, model_tables_dir, mode, stream_path;
  int          seed, traffic;
  logic [13:0] stream [MAX_STREAM * LANES];
  int          stream_crossings = 0;

  // arguments of every scenario, the random seed and the model
  task automatic open_scenario(input int default_traffic);
    if (!$value$plusargs("tables=%s", tables_dir)) $fatal(1, "+tables=DIR is required");
    if (!$value$plusargs("model_tables=%s", model_tables_dir)) model_tables_dir = tables_dir;
    if (!$value$plusargs("stream=%s", stream_path)) $fatal(1, "+stream=FILE is required");
    if (!$value$plusargs("stream_crossings=%d", stream_crossings)) $fatal(1, "+stream_crossings=N is required");
    if (stream_crossings < 1 || stream_crossings > MAX_STREAM) $fatal(1, "stream of %0d crossings", stream_crossings);
    $readmemh(stream_path, stream, 0, stream_crossings * LANES - 1);
    if (!$value$plusargs("mode=%s", mode)) mode = "short";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("traffic=%d", traffic)) traffic = default_traffic;
    void'($urandom(seed));
    if (model_open(model_tables_dir) != 0) $fatal(1, "no model");
  endtask

  // the specification's DT conversion and lane settings from registers.hex
  logic [31:0] register_model [8];            // 0x10 to 0x17
  logic [31:0] lane_enable_model, bxn_offset_model;

  task automatic read_registers_file;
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
        "dt_phi_scale_0":  register_model[0] = value;
        "dt_phi_scale_1":  register_model[1] = value;
        "dt_phi_offset_0": register_model[2] = value;
        "dt_phi_offset_1": register_model[3] = value;
        "dt_bend_scale_0": register_model[4] = value;
        "dt_bend_scale_1": register_model[5] = value;
        "dt_eta_0":        dt_eta[0] = value;
        "dt_eta_1":        dt_eta[1] = value;
        "dt_coarse_eta_0": dt_coarse[0] = value;
        "dt_coarse_eta_1": dt_coarse[1] = value;
        "lane_enable":     lane_enable_model = value;
        "bxn_offset":      bxn_offset_model = value;
        default:           $fatal(1, "registers.hex: unknown name %s", name);
      endcase
    end
    $fclose(file);
    register_model[6] = {24'd0, dt_coarse[0][1:0], dt_eta[0][5:0]};
    register_model[7] = {24'd0, dt_coarse[1][1:0], dt_eta[1][5:0]};
  endtask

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

  // lane words sent in place of the stream's, by k * LANES + lane
  logic [13:0] word_override [longint];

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
    if (word_override.exists(k * LANES + lane)) word = word_override[k * LANES + lane];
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
  function automatic int lane_skew(input int lane);
    return ((lane * 7) % LANES) * (MAX_SKEW / (LANES - 1)) + int'($urandom % BIT);
  endfunction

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
      command_start(k);
      if (k == next_bc0) begin
        fc_bc0 = 1'b1;
        if (bc0_crossing < 0 || (k - bc0_crossing) % ORBIT != 0) bc0_crossing = k;
        next_bc0 = k + ORBIT;
        command_end(k);
        fc_bc0 = 1'b0;
      end
    end
  end

  // After the crossing clock returns, BC0 goes back on its grid at least four crossings ahead.
  task automatic resume_bc0;
    next_bc0 = next_command_crossing() + 4;
    next_bc0 = next_bc0 + ((bc0_crossing - next_bc0) % 4 + 4) % 4;
    wait_until(crossing_time(next_bc0 + 2));
  endtask

  // A scored run after a restart. The side whose bit-slip check fails in it reruns its
  // start-up, and settled is false.
  task automatic restart_run(input int data_crossings, output int run_number, output bit settled,
                             output logic [31:0] left_before, right_before, left_after, right_after);
    longint k;
    read_register(MGMT_SLIP_LEFT, left_before);
    read_register(MGMT_SLIP_RIGHT, right_before);
    traffic_run(data_crossings, k);
    run_number = runs.size() - 1;
    drain();
    read_register(MGMT_SLIP_LEFT, left_after);
    read_register(MGMT_SLIP_RIGHT, right_after);
    settled = left_after == left_before && right_after == right_before;
  endtask

  // until both sides have finished their start-up again
  task automatic wait_sides_running;
    logic [31:0] status;
    do begin
      wait_crossings(40);
      read_register(MGMT_STATUS, status);
    end while (status[14:13] != 2'd3 || status[16:15] != 2'd3);
  endtask

  // settings as written, and RESYNC
  int   release_setting = 432, output_start_setting = 320;
  int   restarts = 0;
  int   wrong_lane_next = -1;
  bit   score_next = 1'b0;
  event resync_taken;

  // RESYNC held for count crossings gives count resyncs in a row
  task automatic resync(output longint k, input int count = 1);
    command_start(k);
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
    -> resync_taken;
    $display("RESYNC in crossing %0d%s at %s, release %0d, output start %0d", k,
             count > 1 ? $sformatf(" and %0d more", count - 1) : "", ns($time), release_setting, output_start_setting);
    fc_resync = 1'b1;
    command_end(k + count - 1);
    fc_resync = 1'b0;
    k = k + count - 1;
  endtask

  // RESYNC, then wait for the check of the ID crossing at RELEASE - 1 and a few crossings more
  task automatic resync_and_release(output longint k);
    resync(k);
    wait_until(crossing_time(k + 2 + (release_setting + 6) / 3 + 4));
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

  // time-out
  initial begin
    longint limit;
    if (!$value$plusargs("time_limit_us=%d", limit)) limit = 3000;
    #(limit * 1000000);
    $display("FAIL time-out: no result after %0d us", limit);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
