`timescale 1ps/1ps
// Trigger core, readout, register bridge and Ethernet port with the SRAM parts and a PHY,
// served to a host script over a pipe
module tb_play;
  import tf_pkg::*;

  localparam int CROSSING = 24948;
  localparam int CORE = CROSSING / 3;
  localparam int CAPTURE_SHIFT = CORE / 4;
  localparam int ETHERNET = 8000;
  localparam int ORBIT = 3564;
  localparam int IMAGE_CROSSINGS = 512;
  localparam int MAX_STREAM = 8192;
  localparam int RELEASE_CROSSINGS = 12;
  localparam longint REPLY_TIMEOUT = 64'd4_000_000_000;  // 4 ms
  localparam int MISMATCH_PRINTS = 20;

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

  // clocks
  logic core_clk = 1'b0, sram_capture_clk = 1'b0, eth_clk = 1'b0, eth_clk90 = 1'b0, mgmt_clk = 1'b0;

  always #(CORE / 2) core_clk = !core_clk;
  always #(ETHERNET / 2) eth_clk = !eth_clk;
  always #20000 mgmt_clk = !mgmt_clk;

  initial begin
    #(CAPTURE_SHIFT);
    forever #(CORE / 2) sram_capture_clk = !sram_capture_clk;
  end

  initial begin
    #(ETHERNET / 4);
    forever #(ETHERNET / 2) eth_clk90 = !eth_clk90;
  end

  // resets, released once
  logic core_rst = 1'b1, eth_rst = 1'b1;

  initial begin
    repeat (40) @(posedge core_clk);
    core_rst <= 1'b0;
  end

  initial begin
    repeat (40) @(posedge eth_clk);
    eth_rst <= 1'b0;
  end

  // Crossing schedule as the lanes give it: a slot counter, the BX counter, and in_run from
  // the release a few crossings after each resync.
  logic [1:0]  in_slot = '0, in_bxn = '0;
  logic        in_run = 1'b0, resync = 1'b0;
  logic [11:0] bx_counter = '0;
  int          release_countdown = -1;
  bit          resync_request = 1'b0;
  longint      cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    resync <= 1'b0;
    if (core_rst) begin
      in_slot <= '0;
    end else begin
      in_slot <= in_slot == 2'd2 ? 2'd0 : in_slot + 2'd1;
      if (in_slot == 2'd1 && resync_request) begin
        resync_request = 1'b0;
        resync <= 1'b1;
        in_run <= 1'b0;
        release_countdown <= RELEASE_CROSSINGS;
      end
      if (in_slot == 2'd2) begin
        bx_counter <= bx_counter == 12'(ORBIT - 1) ? '0 : bx_counter + 12'd1;
        in_bxn <= 2'(bx_counter + 12'd1 == 12'(ORBIT) ? 12'd0 : bx_counter + 12'd1);
        if (release_countdown == 0) in_run <= 1'b1;
        if (release_countdown >= 0) release_countdown <= release_countdown - 1;
      end
    end
  end

  task automatic resync_and_release;
    resync_request = 1'b1;
    wait (!resync_request);
    wait (!in_run);
    wait (in_run);
  endtask

  // lane frames: a stream played in a loop from the release
  logic [13:0]           stream [MAX_STREAM * LANES];
  int                    stream_crossings = 0, stream_next = 0;
  logic [LANES-1:0][6:0] lane_frame;
  logic [LANES-1:0]      lane_up;
  int                    lane_crossing = 0;

  always @(posedge core_clk) begin
    if (in_slot == 2'd2) begin
      if (in_run || release_countdown == 0) begin
        lane_crossing <= stream_next;
        stream_next <= (stream_next + 1) % stream_crossings;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [13:0] word;
      word = stream_crossings > 0 ? stream[lane_crossing * LANES + lane] : '0;
      lane_frame[lane] = in_slot == 2'd0 ? word[13:7] : word[6:0];
    end
    lane_up = in_run ? '1 : '0;
  end

  // the design: core, readout, bridge, Ethernet port and SRAM pins, joined as in tf_top
  logic                  inject_enable;
  logic [LANES-1:0][6:0] inject_frame, in_frame;
  logic [LANES-1:0]      in_lane_up;

  assign in_frame   = inject_enable ? inject_frame : lane_frame;
  assign in_lane_up = inject_enable ? '1 : lane_up;

  logic        core_host_valid, core_host_write, core_host_done, core_host_error;
  logic [31:0] core_host_addr, core_host_wdata, core_host_rdata;
  logic        unit_valid, readout_valid, lanes_valid;
  logic        unit_done, unit_error, readout_done, readout_error;
  logic [31:0] unit_rdata, readout_rdata;
  logic        lanes_done = 1'b0;

  assign readout_valid = core_host_valid && core_host_addr[31:24] == HOST_REGION_READOUT;
  assign lanes_valid   = core_host_valid && core_host_addr[31:24] == HOST_REGION_FRAME;
  assign unit_valid    = core_host_valid && !readout_valid && !lanes_valid;

  // The lanes are not part of this bench, so their core port answers status 1.
  always @(posedge core_clk) lanes_done <= lanes_valid;

  assign core_host_done  = unit_done | readout_done | lanes_done;
  assign core_host_error = (unit_done & unit_error) | (readout_done & readout_error) | lanes_done;
  assign core_host_rdata = readout_done ? readout_rdata : lanes_done ? '0 : unit_rdata;

  logic             out_valid, raw_valid;
  logic [59:0]      out_word;
  logic [9:0][31:0] raw_stub;
  logic [9:0]       raw_present, raw_error;
  logic [2:0][18:0] sram_addr;
  logic [2:0]       sram_we, sram_drive;
  logic [2:0][17:0] sram_wdata, sram_rdata;

  tf_core core (
    .clk(core_clk), .rst(core_rst),
    .in_run, .in_slot, .in_frame, .in_lane_up, .in_bxn,
    .out_valid, .out_word,
    .raw_valid, .raw_stub, .raw_present, .raw_error,
    .sram_addr, .sram_we, .sram_wdata, .sram_drive, .sram_rdata,
    .host_valid(unit_valid), .host_write(core_host_write), .host_addr(core_host_addr),
    .host_wdata(core_host_wdata), .host_done(unit_done), .host_error(unit_error),
    .host_rdata(unit_rdata)
  );

  logic        busy, event_valid, event_pending, event_free;
  logic [15:0] event_data;

  tf_readout readout (
    .clk(core_clk), .rst(core_rst), .run(in_run),
    .stub_valid(raw_valid), .stub_raw(raw_stub), .stub_present(raw_present), .stub_error(raw_error),
    .word_valid(out_valid), .word(out_word),
    .l1a(1'b0), .resync, .ec0(1'b0), .bx_counter, .busy,
    .host_valid(readout_valid), .host_write(core_host_write), .host_addr(core_host_addr),
    .host_wdata(core_host_wdata), .host_done(readout_done), .host_error(readout_error),
    .host_rdata(readout_rdata),
    .inject_enable, .inject_frame, .in_slot,
    .eth_clk, .event_valid, .event_data, .event_pending, .event_free
  );

  // SRAM pins and parts
  logic [2:0][18:0] pin_addr;
  logic [2:0]       pin_we_n, pin_clk;
  wire  [17:0]      me1_data, me2_data, me3_data;

  tf_sram_io me1_io (
    .core_clk, .sram_capture_clk, .addr(sram_addr[0]), .we(sram_we[0]),
    .wdata(sram_wdata[0]), .drive(sram_drive[0]), .rdata(sram_rdata[0]),
    .sram_addr(pin_addr[0]), .sram_we_n(pin_we_n[0]), .sram_clk(pin_clk[0]), .sram_data(me1_data)
  );
  tf_sram_io me2_io (
    .core_clk, .sram_capture_clk, .addr(sram_addr[1]), .we(sram_we[1]),
    .wdata(sram_wdata[1]), .drive(sram_drive[1]), .rdata(sram_rdata[1]),
    .sram_addr(pin_addr[1]), .sram_we_n(pin_we_n[1]), .sram_clk(pin_clk[1]), .sram_data(me2_data)
  );
  tf_sram_io me3_io (
    .core_clk, .sram_capture_clk, .addr(sram_addr[2]), .we(sram_we[2]),
    .wdata(sram_wdata[2]), .drive(sram_drive[2]), .rdata(sram_rdata[2]),
    .sram_addr(pin_addr[2]), .sram_we_n(pin_we_n[2]), .sram_clk(pin_clk[2]), .sram_data(me3_data)
  );

  sram_part me1 (.pin_clk(pin_clk[0]), .pin_addr(pin_addr[0]), .pin_we_n(pin_we_n[0]), .pin_data(me1_data));
  sram_part me2 (.pin_clk(pin_clk[1]), .pin_addr(pin_addr[1]), .pin_we_n(pin_we_n[1]), .pin_data(me2_data));
  sram_part me3 (.pin_clk(pin_clk[2]), .pin_addr(pin_addr[2]), .pin_we_n(pin_we_n[2]), .pin_data(me3_data));

  // register bridge: the frame domains stay in reset and the management domain answers
  // status 1, because neither is part of this bench
  logic        req_valid, req_write, rsp_valid;
  logic [31:0] req_addr, req_wdata, rsp_rdata;
  logic [2:0]  rsp_status;
  logic        mgmt_host_valid, mgmt_host_write, mgmt_done = 1'b0;
  logic [31:0] mgmt_host_addr, mgmt_host_wdata;

  always @(posedge mgmt_clk) mgmt_done <= mgmt_host_valid;

  tf_bridge bridge (
    .clk(eth_clk), .rst(eth_rst),
    .req_valid, .req_write, .req_addr, .req_wdata, .rsp_valid, .rsp_status, .rsp_rdata,
    .core_clk, .core_rst,
    .core_host_valid, .core_host_write, .core_host_addr, .core_host_wdata,
    .core_host_done, .core_host_error, .core_host_rdata,
    .left_clk(core_clk), .left_rst(1'b1),
    .left_host_valid(), .left_host_write(), .left_host_addr(), .left_host_wdata(),
    .left_host_done(1'b0), .left_host_error(1'b0), .left_host_rdata('0),
    .right_clk(core_clk), .right_rst(1'b1),
    .right_host_valid(), .right_host_write(), .right_host_addr(), .right_host_wdata(),
    .right_host_done(1'b0), .right_host_error(1'b0), .right_host_rdata('0),
    .mgmt_clk,
    .mgmt_host_valid, .mgmt_host_write, .mgmt_host_addr, .mgmt_host_wdata,
    .mgmt_host_done(mgmt_done), .mgmt_host_error(1'b1), .mgmt_host_rdata('0)
  );

  // Ethernet port and PHY
  logic       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_reset_n, link_up;
  logic [3:0] rgmii_rxd, rgmii_txd;
  wire        phy_mdio;
  int         received_frames, bad_frames;

  assign (weak0, weak1) phy_mdio = 1'b1;

  tf_eth #(.PHY_RESET_CYCLES(200)) ethernet (
    .clk(eth_clk), .clk90(eth_clk90), .rst(eth_rst),
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .req_valid, .req_write, .req_addr, .req_wdata, .rsp_valid, .rsp_status, .rsp_rdata,
    .event_valid, .event_data, .event_pending, .event_free, .link_up
  );

  rgmii_phy phy (
    .reset_n(phy_reset_n), .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
    .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd),
    .received_frames, .bad_frames
  );

  // tables: block RAMs and the SRAM parts by backdoor

  string tables_dir, model_dir;

  for (genvar station = 0; station < 3; station++) begin : local_tables
    task automatic load(input string directory);
      $readmemh($sformatf("%s/local_%0d.hex", directory, 2 * station),
                core.front.station[station].local_table.entries, 0, 8191);
      $readmemh($sformatf("%s/local_%0d.hex", directory, 2 * station + 1),
                core.front.station[station].local_table.entries, 8192, 16383);
    endtask
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : window_tables
    task automatic load(input string directory);
      logic [17:0] entries [1024];
      $readmemh($sformatf("%s/window_%02d.hex", directory, pair), entries);
      for (int index = 0; index < 512; index++)
        core.matrix.g_pair[pair].window_table.words[index] = {entries[512 + index], entries[index]};
    endtask
  end

  // one rank table copy per anchor
  for (genvar copy = 0; copy < STUBS; copy++) begin : rank_tables
    task automatic load(input string directory);
      $readmemh({directory, "/rank.hex"}, core.tracks.rank_table.g_copy[copy].memory.contents);
    endtask
  end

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

  // The ME1 part stays empty when its table is to come over the host path.
  task automatic load_tables(input bit me1_by_host);
    if (!me1_by_host) me1.load({tables_dir, "/sram_0.hex"});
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

  // scoreboard

  import "DPI-C" function int model_open(input string tables);
  import "DPI-C" function void model_reset();
  import "DPI-C" function longint model_step(input byte unsigned frame1[], input byte unsigned frame2[],
                                             input int lane_up, input int bx);

  logic [13:0] image [IMAGE_CROSSINGS * LANES];

  function automatic bit image_matches(input int index, input logic [LANES-1:0][6:0] first,
                                       input logic [LANES-1:0][6:0] second);
    for (int lane = 0; lane < LANES; lane++)
      if (image[index * LANES + lane] != {first[lane], second[lane]}) return 1'b0;
    return 1'b1;
  endfunction

  typedef struct {
    logic [59:0] word;
    int          source;     // image crossing, or -1 for a lane crossing
    int          lane_index;
    logic [11:0] bx;
    longint      slot0;
  } expected_t;

  expected_t expected [$];

  // every output word of the run, for the spy
  logic [59:0] out_log [$];
  int          out_source [$];
  longint      out_cycle [$];

  int     injected_compared = 0, injected_differ = 0, lane_compared = 0, lane_differ = 0;
  int     frames_wrong = 0, unexpected_words = 0, latency_first = -1, latency_wrong = 0;
  int     plays = 0, stops = 0, restarts = 0, mismatch_prints = 0;
  bit     restart_window = 1'b0, played_before = 1'b0;
  int     next_image = 0;
  longint play_cycle [$], play_time [$], stop_time [$];

  logic [LANES-1:0][6:0] first_frames, second_frames;
  logic [LANES-1:0]      first_up;
  bit                    first_run, first_inject;
  logic [11:0]           first_bx;
  longint                first_cycle;
  int                    first_lane_index;

  function automatic string decode(input logic [59:0] word);
    return $sformatf("bxn %0d err %0d | rank %0d sign %0d phi %0d eta %0d | rank %0d sign %0d phi %0d eta %0d | rank %0d sign %0d phi %0d eta %0d",
                     word[35:34], word[33], word[59:53], word[38], word[29:25], word[24:20], word[52:46],
                     word[37], word[19:15], word[14:10], word[45:39], word[36], word[9:5], word[4:0]);
  endfunction

  function automatic string source_text(input int source, input int lane_index);
    return source < 0 ? $sformatf("lane stream crossing %0d", lane_index) : $sformatf("injected crossing %0d", source);
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst) begin
      if (in_slot == 2'd0) begin
        first_frames = in_frame;
        first_up = in_lane_up;
        first_run = in_run;
        first_inject = inject_enable;
        first_bx = bx_counter;
        first_cycle = cycle;
        first_lane_index = lane_crossing;
        if (in_run && inject_enable && !played_before) begin
          plays++;
          play_cycle.push_back(cycle);
          play_time.push_back($time);
        end
        if (in_run && !inject_enable && played_before) begin
          stops++;
          stop_time.push_back($time);
        end
        if (in_run) played_before = inject_enable;
      end

      if (in_slot == 2'd1 && first_run) begin
        expected_t item;
        byte unsigned frame1 [LANES], frame2 [LANES];
        bit           good;
        int           source;
        source = -1;
        if (first_inject) begin
          source = (plays > 0 && play_cycle[play_cycle.size() - 1] == first_cycle) ? 0 : next_image;
          if (restart_window && source != 0 && image_matches(0, first_frames, in_frame)) begin
            source = 0;
            restarts++;
          end
          good = image_matches(source, first_frames, in_frame);
          next_image = (source + 1) % IMAGE_CROSSINGS;
        end else begin
          good = 1'b1;
          for (int lane = 0; lane < LANES; lane++)
            if (stream[first_lane_index * LANES + lane] != {first_frames[lane], in_frame[lane]}) good = 1'b0;
        end
        if (first_up != '1) good = 1'b0;
        if (!good) begin
          frames_wrong++;
          if (frames_wrong <= MISMATCH_PRINTS)
            $display("frames at the core input differ from %s at cycle %0d", source_text(source, first_lane_index),
                     first_cycle);
        end
        // The model takes the frames that should have been presented, not those that were.
        for (int lane = 0; lane < LANES; lane++) begin
          logic [13:0] word;
          word = source >= 0 ? image[source * LANES + lane] : stream[first_lane_index * LANES + lane];
          frame1[lane] = word[13:7];
          frame2[lane] = word[6:0];
        end
        item.word = 60'(model_step(frame1, frame2, (1 << LANES) - 1, 32'(first_bx)));
        item.source = source;
        item.lane_index = first_lane_index;
        item.bx = first_bx;
        item.slot0 = first_cycle;
        expected.push_back(item);
      end

      // frame 2 is held through slot 2
      if (in_slot == 2'd1) second_frames = in_frame;
      if (in_slot == 2'd2 && first_run && in_frame != second_frames) begin
        frames_wrong++;
        if (frames_wrong <= MISMATCH_PRINTS) $display("frame 2 changed in slot 2 at cycle %0d", cycle);
      end

      if (out_valid) begin
        if (expected.size() == 0) begin
          unexpected_words++;
        end else begin
          expected_t item;
          int        latency;
          item = expected.pop_front();
          latency = int'(cycle - item.slot0);
          if (latency_first < 0) latency_first = latency;
          else if (latency != latency_first) latency_wrong++;
          if (item.source >= 0) injected_compared++;
          else lane_compared++;
          if (out_word != item.word) begin
            if (item.source >= 0) injected_differ++;
            else lane_differ++;
            if (mismatch_prints++ < MISMATCH_PRINTS) begin
              $display("MISMATCH %s, bx 0x%03x, slot 0 at cycle %0d", source_text(item.source, item.lane_index),
                       item.bx, item.slot0);
              $display("  expected 0x%015h  %s", item.word, decode(item.word));
              $display("  actual   0x%015h  %s", out_word, decode(out_word));
            end
          end
          out_log.push_back(out_word);
          out_source.push_back(item.source);
          out_cycle.push_back(cycle);
        end
      end
    end
  end

  // spy buffer read by the host against the words at the core output

  // Index of the first output word handed out at or after a core cycle.
  function automatic int first_word_after(input longint from_cycle);
    foreach (out_cycle[index]) if (out_cycle[index] >= from_cycle) return index;
    return out_cycle.size();
  endfunction

  function automatic bit spy_equal(input logic [59:0] spy [IMAGE_CROSSINGS], input int start);
    if (start < 0 || start + IMAGE_CROSSINGS > out_log.size()) return 1'b0;
    for (int entry = 0; entry < IMAGE_CROSSINGS; entry++) if (spy[entry] != out_log[start + entry]) return 1'b0;
    return 1'b1;
  endfunction

  // The spy is armed in the cycle after its request reaches the readout and then takes every
  // output word from the cycle after. Armed by the play start, it begins with the output word
  // of injected crossing 0.
  task automatic spy_check(input string name, input longint arm_cycle, input bit from_play);
    logic [59:0] spy [IMAGE_CROSSINGS];
    int          start, found, lane_words, first_injected, high_bits;
    string       detail;
    if (link_count() != 2 * IMAGE_CROSSINGS + 1) begin
      check(1'b0, name, $sformatf("%0d spy words from the host, expected %0d", link_count() - 1, 2 * IMAGE_CROSSINGS));
      return;
    end
    high_bits = 0;
    for (int entry = 0; entry < IMAGE_CROSSINGS; entry++) begin
      spy[entry] = {28'(link_value(2 * entry + 1)), 32'(link_value(2 * entry))};
      if (link_value(2 * entry + 1) >> 28 != 0) high_bits++;
    end
    start = first_word_after(arm_cycle + 2);
    if (from_play) while (start < out_source.size() && out_source[start] != 0) start++;
    found = -1;
    for (int shift = -8; shift <= 8; shift++) if (found < 0 && spy_equal(spy, start + shift)) found = start + shift;
    lane_words = 0;
    first_injected = -1;
    if (start + IMAGE_CROSSINGS <= out_log.size()) begin
      for (int entry = 0; entry < IMAGE_CROSSINGS; entry++) begin
        if (out_source[start + entry] < 0) lane_words++;
        else if (first_injected < 0 && out_source[start + entry] == 0) first_injected = entry;
      end
    end
    detail = $sformatf("512 words against the core output from word %0d (armed at cycle %0d)", start, arm_cycle);
    if (found == start) detail = {detail, $sformatf(", equal; %0d of them from lane crossings, injected crossing 0 in entry %0d",
                                                    lane_words, first_injected)};
    else if (found >= 0) detail = {detail, $sformatf(", equal only from word %0d", found)};
    else detail = {detail, ", no alignment within 8 words is equal"};
    if (high_bits > 0) detail = {detail, $sformatf(", %0d upper halves with bits above 27", high_bits)};
    check(found == start && high_bits == 0, name, detail);
  endtask

  // the cycle in which the latest SPY_CONTROL write with bit 0 reached the readout
  longint spy_arm_cycle = -1;

  always @(posedge core_clk)
    if (readout_valid && core_host_write && core_host_addr == 32'h0500_0004 && core_host_wdata[0])
      spy_arm_cycle <= cycle;

  // time of each bridge access, from the engine's request to the answer, and from one
  // answer to the next request, by region and direction
  longint access_sum [16][2], access_count [16][2], access_min [16][2], access_max [16][2];
  longint gap_sum [16][2], gap_count [16][2];
  longint access_start = 0, answer_time = -1;
  int     access_region = 0, access_write = 0;

  initial foreach (access_min[region, write]) access_min[region][write] = -1;

  always @(posedge eth_clk) begin
    if (req_valid) begin
      access_start = $time;
      access_region = req_addr[31:24] < 8'h10 ? int'(req_addr[31:24]) : 15;
      access_write = int'(req_write);
      if (answer_time >= 0 && $time - answer_time < 20 * ETHERNET) begin
        gap_sum[access_region][access_write] += $time - answer_time;
        gap_count[access_region][access_write]++;
      end
    end
    if (rsp_valid) begin
      longint took;
      took = $time - access_start;
      access_sum[access_region][access_write] += took;
      access_count[access_region][access_write]++;
      if (access_min[access_region][access_write] < 0 || took < access_min[access_region][access_write])
        access_min[access_region][access_write] = took;
      if (took > access_max[access_region][access_write]) access_max[access_region][access_write] = took;
      answer_time = $time;
    end
  end

  task automatic access_summary;
    for (int region = 0; region < 16; region++) begin
      for (int write = 0; write < 2; write++) begin
        if (access_count[region][write] == 0) continue;
        $display("bridge region 0x%02x %s: %0d words, request to answer %0.2f ns (%0.2f to %0.2f), answer to next request %0.2f ns",
                 region == 15 ? 16 : region, write ? "write" : "read", access_count[region][write],
                 real'(access_sum[region][write]) / access_count[region][write] / 1000.0,
                 real'(access_min[region][write]) / 1000.0, real'(access_max[region][write]) / 1000.0,
                 gap_count[region][write] > 0 ? real'(gap_sum[region][write]) / gap_count[region][write] / 1000.0 : 0.0);
      end
    end
  endtask

  // host link

  import "DPI-C" function int link_open(input string command_path, input string answer_path);
  import "DPI-C" function string link_next();
  import "DPI-C" function int link_count();
  import "DPI-C" function longint link_value(input int index);
  import "DPI-C" function void link_put(input longint value);
  import "DPI-C" function void link_send(input string head);

  // A frame goes in at the PHY, and the answer is the next frame that the board sends.
  task automatic exchange_frame;
    byte unsigned frame [$], answer [$];
    int           frames_before;
    bit           good;
    longint       sent, deadline;
    for (int index = 0; index < link_count(); index++) frame.push_back(8'(link_value(index)));
    frames_before = received_frames;
    sent = $time;
    phy.send(frame);
    deadline = $time + REPLY_TIMEOUT;
    while (received_frames == frames_before && $time < deadline) @(posedge eth_clk);
    if (received_frames == frames_before) begin
      link_send($sformatf("none %0d %0d", sent, $time));
      return;
    end
    phy.frame(frames_before, answer, good);
    foreach (answer[index]) link_put(64'(answer[index]));
    link_send($sformatf("frame %0d %0d %0d", sent, $time, good));
    if (restart_window) begin
      restart_window = 1'b0;
      check(restarts == 1, "play restarted at crossing 0 by a second write of INJECT_CONTROL",
            $sformatf("%0d restarts seen between the request and its reply", restarts));
    end
  endtask

  task automatic wait_crossings(input int count);
    repeat (3 * count) @(posedge core_clk);
  endtask

  task automatic finish_checks;
    int in_flight;
    in_flight = expected.size();
    check(injected_compared > 0 && injected_differ == 0, "candidates of injected crossings equal the model",
          $sformatf("%0d words compared, %0d differ", injected_compared, injected_differ));
    check(lane_compared > 0 && lane_differ == 0, "candidates of lane crossings around the injection equal the model",
          $sformatf("%0d words compared, %0d differ", lane_compared, lane_differ));
    check(frames_wrong == 0, "frames at the core input",
          $sformatf("%0d crossings differ from the injection buffer or the lane stream, in %0d plays and %0d stops",
                    frames_wrong, plays, stops));
    check(unexpected_words == 0 && latency_wrong == 0 && in_flight <= 8, "one output word per running crossing",
          $sformatf("latency %0d core cycles from slot 0, %0d words at another latency, %0d words without a crossing, %0d crossings in flight at the end",
                    latency_first, latency_wrong, unexpected_words, in_flight));
  endtask

  task automatic serve;
    string command;
    bit    done;
    done = 1'b0;
    while (!done) begin
      command = link_next();
      case (command)
        "frame":   exchange_frame();
        "wait": begin
          wait_crossings(int'(link_value(0)));
          link_send($sformatf("ok %0d", $time));
        end
        "resync": begin
          resync_and_release();
          model_reset();
          link_send($sformatf("ok %0d", $time));
        end
        "restart": begin
          restarts = 0;
          restart_window = 1'b1;
          link_send($sformatf("ok %0d", $time));
        end
        // plays and stops so far, with the time of the latest of each
        "played": begin
          link_send($sformatf("ok %0d %0d %0d %0d", plays, plays > 0 ? play_time[plays - 1] : -1, stops,
                              stops > 0 ? stop_time[stops - 1] : -1));
        end
        // 1,024 spy words, then 0 for a spy armed by the latest play start or 1 for one armed by
        // the latest SPY_CONTROL write
        "spy": begin
          if (link_value(2 * IMAGE_CROSSINGS) == 0)
            spy_check("spy after a play start", plays > 0 ? play_cycle[plays - 1] : -1, 1'b1);
          else
            spy_check("spy armed by SPY_CONTROL", spy_arm_cycle + 1, 1'b0);
          link_send($sformatf("ok %0d", $time));
        end
        "plant": begin
          me1.memory[int'(link_value(0))] = 18'(link_value(1));
          link_send($sformatf("ok %0d", $time));
        end
        // 1 when the trigger path ran and its checks apply
        "finish": begin
          access_summary();
          if (link_value(0) != 0) finish_checks();
          link_send($sformatf("ok %0d %0d %0d", $time, passed, failed));
          done = 1'b1;
        end
        default: begin
          check(1'b0, "host link", {"unknown command ", command});
          done = 1'b1;
        end
      endcase
    end
  endtask

  initial begin
    string image_path, stream_path, command_path, answer_path;
    if (!$value$plusargs("tables=%s", tables_dir)) $fatal(1, "+tables=DIR is required");
    if (!$value$plusargs("model_tables=%s", model_dir)) model_dir = tables_dir;
    if (!$value$plusargs("image=%s", image_path)) $fatal(1, "+image=FILE is required");
    if (!$value$plusargs("stream=%s", stream_path)) $fatal(1, "+stream=FILE is required");
    if (!$value$plusargs("stream_crossings=%d", stream_crossings)) $fatal(1, "+stream_crossings=N is required");
    if (!$value$plusargs("commands=%s", command_path)) $fatal(1, "+commands=PIPE is required");
    if (!$value$plusargs("answers=%s", answer_path)) $fatal(1, "+answers=PIPE is required");
    if (stream_crossings < 1 || stream_crossings > MAX_STREAM) $fatal(1, "+stream_crossings out of range");
    $readmemh(image_path, image);
    $readmemh(stream_path, stream, 0, stream_crossings * LANES - 1);
    if (model_open(model_dir) != 0) $fatal(1, "model tables in %s", model_dir);
    #1;
    load_tables($test$plusargs("me1_by_host"));
    if (link_open(command_path, answer_path) != 0) $fatal(1, "cannot open the host link");
    wait (!core_rst && !eth_rst && phy_reset_n);
    repeat (20) @(posedge eth_clk);
    serve();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
