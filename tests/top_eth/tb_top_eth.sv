`timescale 1ps/1ps
// Testbench of tf_top seen from its Ethernet port, with the lanes and SRAMs of the board and
// the bit-exact model as the scoreboard
module tb_top_eth;
  import tf_pkg::*;

  `include "board_timing.svh"

  // string literals of unequal length in a ?: are padded in Verilator, strings are not
  function automatic string choose(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  function automatic string us(input longint picoseconds);
    return $sformatf("%0.2f us", real'(picoseconds) / 1000000.0);
  endfunction

  // PHY receive side, driven by the PHY model
  logic       rgmii_rxc, rgmii_rx_ctl;
  logic [3:0] rgmii_rxd;

  `include "board_lanes.svh"

  assign phy_mdio = 1'bz;

  int phy_frames, phy_bad_frames;

  rgmii_phy phy (
    .reset_n(phy_reset_n), .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
    .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd),
    .received_frames(phy_frames), .bad_frames(phy_bad_frames)
  );

  // The PHY reset lasts 10 ms. Once its count has started, the testbench moves it on to its
  // last 10 us, because Verilator takes no defparam below the top level.
  localparam int PHY_RESET_SKIP = 1_250_000 - 1250;

  always @(negedge dut.eth_clk)
    if (dut.ethernet.phy_reset_count == 2) dut.ethernet.phy_reset_count = 21'(PHY_RESET_SKIP);

  function automatic logic [17:0] sram_entry(input int station, input int address);
    case (station)
      0:       return me1.entry(address);
      1:       return me2.entry(address);
      default: return me3.entry(address);
    endcase
  endfunction

  // model tables
  logic [15:0] local_model [6 * 8192];
  logic [17:0] window_model [PAIRS * 1024];
  logic [8:0]  rank_model [2048];

  task automatic read_models;
    for (int table_index = 0; table_index < 6; table_index++)
      $readmemh($sformatf("%s/local_%0d.hex", tables_dir, table_index), local_model, table_index * 8192,
                table_index * 8192 + 8191);
    for (int pair = 0; pair < PAIRS; pair++)
      $readmemh($sformatf("%s/window_%02d.hex", tables_dir, pair), window_model, pair * 1024, pair * 1024 + 1023);
    $readmemh({tables_dir, "/rank.hex"}, rank_model);
    me1.load({tables_dir, "/sram_0.hex"});
    me2.load({tables_dir, "/sram_1.hex"});
    me3.load({tables_dir, "/sram_2.hex"});

    read_registers_file();
  endtask

  // Block RAM contents by backdoor, except the tables that are loaded over Ethernet, which
  // are left empty so that a load that goes wrong shows in the traffic.
  int   ethernet_local = 0, ethernet_windows = 0;
  bit   ethernet_rank = 1'b0;
  event backdoor_load;

  for (genvar station = 0; station < 3; station++) begin : local_tables
    initial begin
      @(backdoor_load);
      if (2 * station >= ethernet_local)
        for (int entry = 0; entry < 8192; entry++)
          dut.core.front.station[station].local_table.entries[entry] = local_model[2 * station * 8192 + entry];
      if (2 * station + 1 >= ethernet_local)
        for (int entry = 0; entry < 8192; entry++)
          dut.core.front.station[station].local_table.entries[8192 + entry] = local_model[(2 * station + 1) * 8192 + entry];
    end
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : window_tables
    initial begin
      @(backdoor_load);
      if (pair >= ethernet_windows)
        for (int index = 0; index < 512; index++)
          dut.core.matrix.g_pair[pair].window_table.words[index] = {window_model[pair * 1024 + 512 + index],
                                                                   window_model[pair * 1024 + index]};
    end
  end

  for (genvar copy = 0; copy < STUBS; copy++) begin : rank_tables
    initial begin
      @(backdoor_load);
      if (!ethernet_rank)
        for (int entry = 0; entry < 2048; entry++)
          dut.core.tracks.rank_table.g_copy[copy].memory.contents[entry] = rank_model[entry];
    end
  end

  `include "board_scoring.svh"

  // {frame 1, frame 2} of every lane in data crossing index of a run
  function automatic logic [13:0] data_word(input run_t run, input int lane, input int index);
    return sender_word(lane, run.first_idle + 129 + index);
  endfunction

  task automatic check_words(input string name, input int run_number, input int minimum);
    run_result_t result;
    result_of(run_number, result);
    check(result.words >= minimum && result.mismatches == 0, name,
          $sformatf("run %0d, %0d output words at the pins compared with the model, %0d mismatches", run_number,
                    result.words, result.mismatches));
  endtask

  //--------------------------------------------------------------------------------------------
  // host side of the Ethernet port

  localparam logic [47:0] BOARD_MAC = 48'h02_54_46_00_00_01;
  localparam logic [31:0] BOARD_IP = 32'hC0A8010A;
  localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_02;
  localparam logic [31:0] HOST_IP = 32'hC0A80114;
  localparam logic [15:0] HOST_PORT = 16'd40000;
  localparam logic [15:0] EVENT_HOST_PORT = 16'd40002;
  localparam logic [15:0] REQUEST_PORT = 16'd50001;
  localparam logic [15:0] EVENT_PORT = 16'd50002;
  localparam int          DATA_WORDS = 360;

  localparam logic [31:0] ETH_EVENT_IP = 32'h1000_0103;
  localparam logic [31:0] ETH_EVENT_PORT = 32'h1000_0104;
  localparam logic [31:0] ETH_EVENT_MAC_HIGH = 32'h1000_0105;
  localparam logic [31:0] ETH_EVENT_MAC_LOW = 32'h1000_0106;
  localparam logic [31:0] ETH_EVENT_ENABLE = 32'h1000_0107;
  localparam logic [31:0] ETH_REPEATS = 32'h1000_0115;
  localparam logic [31:0] READOUT_BASE = 32'h0500_0000;

  typedef byte unsigned bytes_t [$];

  function automatic void put(ref bytes_t out, input logic [47:0] value, input int count);
    for (int index = count - 1; index >= 0; index--) out.push_back(value[8 * index +: 8]);
  endfunction

  function automatic logic [15:0] ones_sum(input bytes_t data, input int first, input int last, input logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int index = first; index < last; index += 2)
      sum += {16'd0, data[index], index + 1 < last ? data[index + 1] : 8'd0};
    while (sum[31:16] != 0) sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic logic [15:0] field16(input bytes_t data, input int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic logic [31:0] field32(input bytes_t data, input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic logic [47:0] field48(input bytes_t data, input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3], data[at + 4], data[at + 5]};
  endfunction

  function automatic bytes_t udp_frame(input logic [15:0] source_port, input logic [15:0] destination_port,
                                       input bytes_t payload);
    bytes_t      frame, segment;
    logic [15:0] sum;
    put(segment, source_port, 2);
    put(segment, destination_port, 2);
    put(segment, 48'(8 + payload.size()), 2);
    put(segment, 0, 2);
    foreach (payload[index]) segment.push_back(payload[index]);
    sum = ~ones_sum(segment, 0, segment.size(), 32'(HOST_IP[31:16]) + 32'(HOST_IP[15:0]) + 32'(BOARD_IP[31:16])
                    + 32'(BOARD_IP[15:0]) + 32'd17 + 32'(segment.size()));
    if (sum == 0) sum = 16'hFFFF;
    segment[6] = sum[15:8];
    segment[7] = sum[7:0];

    put(frame, BOARD_MAC, 6);
    put(frame, HOST_MAC, 6);
    put(frame, 16'h0800, 2);
    put(frame, 16'h4500, 2);
    put(frame, 48'(20 + segment.size()), 2);
    put(frame, 16'h1234, 2);
    put(frame, 16'h4000, 2);
    put(frame, 16'h4011, 2);
    put(frame, 0, 2);
    put(frame, HOST_IP, 4);
    put(frame, BOARD_IP, 4);
    sum = ~ones_sum(frame, 14, 34, 0);
    frame[24] = sum[15:8];
    frame[25] = sum[7:0];
    foreach (segment[index]) frame.push_back(segment[index]);
    return frame;
  endfunction

  function automatic bytes_t arp_request();
    bytes_t frame;
    put(frame, 48'hFFFF_FFFF_FFFF, 6);
    put(frame, HOST_MAC, 6);
    put(frame, 16'h0806, 2);
    put(frame, 32'h0001_0800, 4);
    put(frame, 32'h0604_0001, 4);
    put(frame, HOST_MAC, 6);
    put(frame, HOST_IP, 4);
    put(frame, 0, 6);
    put(frame, BOARD_IP, 4);
    return frame;
  endfunction

  // Frames from the board: replies, event frames and ARP answers, each taken as it arrives.
  logic [31:0] reply_store [$];
  int          reply_start [$], reply_length [$];
  logic [15:0] event_store [$];
  int          event_start [$], event_length [$];
  longint      event_arrival [$];
  int          event_frames = 0, event_frame_errors = 0, arp_replies = 0, arp_errors = 0, other_frames = 0;
  int          frames_seen = 0;
  int          expected_frame_sequence = -1;

  always @(phy_frames) begin
    while (frames_seen < phy_frames) begin
      bytes_t data;
      bit     good;
      phy.frame(frames_seen, data, good);
      frames_seen++;
      if (good) take_frame(data);
    end
  end

  task automatic take_frame(input bytes_t data);
    logic [15:0] kind, source_port, destination_port;
    int          payload_at, payload_bytes;
    if (data.size() < 42) begin
      other_frames++;
      return;
    end
    kind = field16(data, 12);
    if (kind == 16'h0806) begin
      arp_replies++;
      if (field16(data, 20) != 16'd2 || field48(data, 22) != BOARD_MAC || field32(data, 28) != BOARD_IP
          || field48(data, 32) != HOST_MAC || field32(data, 38) != HOST_IP || field48(data, 0) != HOST_MAC)
        arp_errors++;
      return;
    end
    if (kind != 16'h0800 || data[23] != 8'd17 || ones_sum(data, 14, 34, 0) != 16'hFFFF) begin
      other_frames++;
      return;
    end
    source_port = field16(data, 34);
    destination_port = field16(data, 36);
    payload_at = 42;
    payload_bytes = int'(field16(data, 38)) - 8;
    if (payload_bytes < 0 || payload_at + payload_bytes > data.size()) begin
      other_frames++;
      return;
    end
    if (source_port == REQUEST_PORT && destination_port == HOST_PORT && field48(data, 0) == HOST_MAC
        && field32(data, 30) == HOST_IP) begin
      reply_start.push_back(reply_store.size());
      reply_length.push_back(payload_bytes / 4);
      for (int index = 0; index < payload_bytes / 4; index++) reply_store.push_back(field32(data, payload_at + 4 * index));
    end else if (source_port == EVENT_PORT && destination_port == EVENT_HOST_PORT && field48(data, 0) == HOST_MAC
                 && field32(data, 30) == HOST_IP) begin
      take_event_frame(data, payload_at, payload_bytes);
    end else begin
      other_frames++;
    end
  endtask

  // An event frame is {0x5445, frame sequence} and whole events, split here by their format.
  task automatic take_event_frame(input bytes_t data, input int at, input int bytes);
    logic [15:0] words [$];
    int          position;
    for (int index = 0; index + 1 < bytes; index += 2) words.push_back(field16(data, at + index));
    event_frames++;
    if (words.size() < 2 || words[0] != 16'h5445 || bytes % 2 != 0 || bytes > 1472) begin
      event_frame_errors++;
      $display("event frame %0d: bad header or size, %0d bytes", event_frames, bytes);
      return;
    end
    if (expected_frame_sequence >= 0 && int'(words[1]) != expected_frame_sequence) begin
      event_frame_errors++;
      $display("event frame sequence %0d, expected %0d", words[1], expected_frame_sequence);
    end
    expected_frame_sequence = (int'(words[1]) + 1) % 65536;
    position = 2;
    while (position < words.size()) begin
      int start, crossings;
      bit suppressed;
      start = position;
      if (words[position][15:8] != 8'hF1) begin
        event_frame_errors++;
        $display("event frame %0d: word %0d is %h, not an event header", event_frames, position, words[position]);
        return;
      end
      crossings = words[position][5:4] != 0 ? 0 : int'(words[position][2:0]);
      suppressed = words[position][3];
      position += 4;
      for (int crossing = 0; crossing < crossings && position < words.size(); crossing++) begin
        logic [15:0] pattern;
        pattern = words[position];
        position += 2 + (suppressed ? 2 * ($countones(pattern[9:0]) + $countones(pattern[15:13])) : 26);
      end
      position++;
      if (position > words.size()) begin
        event_frame_errors++;
        $display("event frame %0d: event cut short", event_frames);
        return;
      end
      event_start.push_back(event_store.size());
      event_length.push_back(position - start);
      event_arrival.push_back($time);
      for (int index = start; index < position; index++) event_store.push_back(words[index]);
    end
  endtask

  // operations of the request being built, and their answers
  logic [3:0]  op_code [$];
  logic [31:0] op_address [$];
  int          op_count [$];
  logic [31:0] op_data [$];
  logic [2:0]  op_status [$];
  int          op_read_start [$];
  logic [31:0] read_data [$];
  logic [31:0] last_reply [$];
  int          sequence_number = 16'h4A00;
  int          host_failures = 0, format_errors = 0, requests_sent = 0;
  longint      reply_time;

  task automatic new_request;
    op_code.delete();
    op_address.delete();
    op_count.delete();
    op_data.delete();
  endtask

  task automatic add_read(input logic [31:0] address, input int count);
    op_code.push_back(4'd1);
    op_address.push_back(address);
    op_count.push_back(count);
  endtask

  task automatic add_write(input logic [31:0] address, input logic [31:0] values [$]);
    op_code.push_back(4'd2);
    op_address.push_back(address);
    op_count.push_back(values.size());
    foreach (values[index]) op_data.push_back(values[index]);
  endtask

  task automatic add_write_one(input logic [31:0] address, input logic [31:0] value);
    logic [31:0] values [$];
    values.push_back(value);
    add_write(address, values);
  endtask

  // The request as built, sent under a new sequence number or the last one again. The reply
  // must have the request's length, header and operation words.
  task automatic execute(input string name, output bit ok, input bit same_sequence = 1'b0,
                         input longint timeout_ps = 400_000_000);
    bytes_t payload;
    int     data_at, cursor, length, position;
    longint sent_at, deadline;
    if (!same_sequence) sequence_number = (sequence_number + 1) % 65536;
    put(payload, {16'h5446, 16'(sequence_number)}, 4);
    data_at = 0;
    foreach (op_code[index]) begin
      put(payload, {op_code[index], 12'(op_count[index]), 16'h0}, 4);
      put(payload, op_address[index], 4);
      if (op_code[index] == 4'd2)
        for (int word = 0; word < op_count[index]; word++) put(payload, op_data[data_at++], 4);
    end
    cursor = reply_start.size();
    sent_at = $time;
    requests_sent++;
    phy.send(udp_frame(HOST_PORT, REQUEST_PORT, payload));
    deadline = $time + timeout_ps;
    ok = 1'b0;
    op_status.delete();
    op_read_start.delete();
    read_data.delete();
    while ($time < deadline) begin
      if (reply_start.size() > cursor) begin
        if (reply_store[reply_start[cursor]] == {16'h5446, 16'(sequence_number)}) begin
          ok = 1'b1;
          break;
        end
        $display("%s: reply with sequence %0d dropped", name, reply_store[reply_start[cursor]][15:0]);
        cursor++;
        continue;
      end
      #(20000);
    end
    reply_time = $time - sent_at;
    if (!ok) begin
      format_errors++;
      $display("%s: no reply to request %0d within %s", name, sequence_number, us(timeout_ps));
      return;
    end

    // reply format
    last_reply.delete();
    for (int index = 0; index < reply_length[cursor]; index++) last_reply.push_back(reply_store[reply_start[cursor] + index]);

    // A repeat is answered with the stored reply, which its caller compares.
    if (same_sequence) return;
    length = 1;
    foreach (op_code[index]) length += 2 + (op_code[index] == 4'd1 ? op_count[index] : 0);
    if (last_reply.size() != length) begin
      ok = 1'b0;
      format_errors++;
      $display("%s: reply of %0d words, the request implies %0d", name, last_reply.size(), length);
      return;
    end
    position = 1;
    foreach (op_code[index]) begin
      logic [31:0] word;
      word = last_reply[position];
      if (word[31:16] != {op_code[index], 12'(op_count[index])} || word[15:3] != 0
          || last_reply[position + 1] != op_address[index]) begin
        ok = 1'b0;
        format_errors++;
        $display("%s: operation %0d answered %h at %h, sent %h at %h", name, index, word, last_reply[position + 1],
                 {op_code[index], 12'(op_count[index]), 16'h0}, op_address[index]);
      end
      op_status.push_back(word[2:0]);
      position += 2;
      op_read_start.push_back(read_data.size());
      if (op_code[index] == 4'd1) begin
        for (int count = 0; count < op_count[index]; count++) read_data.push_back(last_reply[position + count]);
        position += op_count[index];
      end
    end
  endtask

  // every operation must end with status 0
  task automatic execute_done(input string name, output bit ok);
    execute(name, ok);
    if (!ok) begin
      host_failures++;
      return;
    end
    foreach (op_status[index]) begin
      if (op_status[index] != 0) begin
        ok = 1'b0;
        host_failures++;
        $display("%s: operation %0d at %h answered status %0d", name, index, op_address[index], op_status[index]);
      end
    end
  endtask

  task automatic write_words(input string name, input logic [31:0] address, input logic [31:0] values [$]);
    bit ok;
    for (int start = 0; start < values.size(); start += DATA_WORDS) begin
      logic [31:0] chunk [$];
      for (int index = start; index < values.size() && index < start + DATA_WORDS; index++) chunk.push_back(values[index]);
      new_request();
      add_write(address + 32'(start), chunk);
      execute_done(name, ok);
    end
  endtask

  task automatic read_words(input string name, input logic [31:0] address, input int count, output logic [31:0] values [$]);
    bit ok;
    values.delete();
    for (int start = 0; start < count; start += DATA_WORDS) begin
      new_request();
      add_read(address + 32'(start), count - start < DATA_WORDS ? count - start : DATA_WORDS);
      execute_done(name, ok);
      for (int index = 0; index < op_count[0]; index++) values.push_back(ok ? read_data[index] : 32'hDEAD_0000);
    end
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] value);
    bit ok;
    new_request();
    add_write_one(address, value);
    execute_done($sformatf("write %h", address), ok);
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] value);
    bit ok;
    new_request();
    add_read(address, 1);
    execute_done($sformatf("read %h", address), ok);
    value = ok ? read_data[0] : 32'hDEAD_0000;
  endtask

  // bridge requests from the engine, counted at the bridge's Ethernet end
  int bridge_requests = 0;

  always @(posedge dut.eth_clk) if (dut.req_valid) bridge_requests++;

  //--------------------------------------------------------------------------------------------
  // commissioning with the host library

  // tests/top_eth/port_driver.py runs tfhost.commission() with a device whose requests leave
  // the PHY model as UDP frames. Each line of the driver is answered with one line, and the
  // simulated time moves only here, while the driver waits.
  int          driver_commands = 0, driver_replies = 0;
  int          driver_cursor = 0, driver_requests = 0, driver_repeats = 0;
  logic [15:0] driver_sequence;
  longint      driver_sent_at;

  // The far ends of the output lanes stop listening for the commissioning and start again at
  // the first resync after it. A release under test below the lowest passing one brings the
  // core's first words early, so the output FIFO laps, and during the many register reads
  // that follow its stale entries go out in place of the idle and the link ID.
  bit listen_at_resync = 1'b0;

  always @(resync_taken) begin
    if (listen_at_resync) listening = 1'b1;
    listen_at_resync = 1'b0;
  end

  localparam logic [31:0] RELEASE_REGISTER = 32'h0600_2FF0;
  localparam logic [31:0] OUTPUT_START_REGISTER = 32'h0600_1FF2;

  initial begin
    int commands, replies;
    if ($value$plusargs("host_commands=%d", commands) && $value$plusargs("host_replies=%d", replies)) begin
      driver_commands = $fopen($sformatf("/dev/fd/%0d", commands), "r");
      driver_replies = $fopen($sformatf("/dev/fd/%0d", replies), "w");
    end
  end

  task automatic to_driver(input string line);
    $fdisplay(driver_replies, "%s", line);
    $fflush(driver_replies);
  endtask

  function automatic void hex_words(input string text, output logic [31:0] words [$]);
    logic [31:0] value;
    bit          digits;
    words.delete();
    value = '0;
    digits = 1'b0;
    for (int index = 0; index <= text.len(); index++) begin
      byte character;
      character = index < text.len() ? text[index] : 8'h20;
      if (character >= "0" && character <= "9") value = {value[27:0], 4'(character - "0")};
      else if (character >= "a" && character <= "f") value = {value[27:0], 4'(character - "a" + 10)};
      else begin
        if (digits) words.push_back(value);
        value = '0;
        digits = 1'b0;
        continue;
      end
      digits = 1'b1;
    end
  endfunction

  // A request from the driver, sent as it came. The settings that the runs record follow the
  // RELEASE and OUTPUT_START writes in it.
  task automatic driver_request(input logic [31:0] words [$]);
    bytes_t payload;
    int     position;
    foreach (words[index]) put(payload, 48'(words[index]), 4);
    if (driver_requests > 0 && words[0][15:0] == driver_sequence) driver_repeats++;
    driver_sequence = words[0][15:0];
    sequence_number = int'(driver_sequence);
    driver_requests++;
    requests_sent++;
    driver_sent_at = $time;
    phy.send(udp_frame(HOST_PORT, REQUEST_PORT, payload));

    position = 1;
    while (position + 1 < words.size()) begin
      int count;
      count = int'(words[position][27:16]);
      if (words[position][31:28] != 4'd2) begin
        position += 2;
        continue;
      end
      if (count == 1 && words[position + 1] == RELEASE_REGISTER) release_setting = int'(words[position + 2][11:0]);
      if (count == 1 && words[position + 1] == OUTPUT_START_REGISTER) output_start_setting = int'(words[position + 2][11:0]);
      position += 2 + count;
    end
  endtask

  // the next reply from the board within interval_ns of the last request, or an empty answer
  task automatic driver_reply(input longint interval_ns);
    longint deadline;
    string  line;
    deadline = driver_sent_at + interval_ns * 1000;
    while (reply_start.size() <= driver_cursor && $time < deadline) #(20000);
    line = "payload";
    if (reply_start.size() > driver_cursor) begin
      for (int index = 0; index < reply_length[driver_cursor]; index++)
        line = {line, $sformatf(" %08h", reply_store[reply_start[driver_cursor] + index])};
      driver_cursor++;
    end
    to_driver(line);
  endtask

  // A driver that ended or sent a line out of turn ends the run. Verilator's $finish takes
  // effect once this process waits, and the loop that called would otherwise spin.
  task automatic driver_gone(input string label, input string reason);
    check(1'b0, label, reason);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
    #1;
  endtask

  task automatic host_commission(input string label, input bit slips, output bit ok);
    string       delays, line, command, rest;
    logic [31:0] words [$], release_read, output_start_read;
    int          space;
    longint      k;

    if (driver_commands == 0 || driver_replies == 0)
      $fatal(1, "%s: commissioning needs the host driver, tests/top_eth/port_driver.py", label);
    delays = "";
    foreach (lane_delay[lane])
      delays = lane == 0 ? $sformatf("%0d", lane_delay[lane]) : $sformatf("%s,%0d", delays, lane_delay[lane]);
    score_next = 1'b0;
    listening = 1'b0;
    ok = 1'b0;
    driver_cursor = reply_start.size();
    to_driver($sformatf("commission %0d %s %s", slips, delays, label));
    forever begin
      if (!$fgets(line, driver_commands)) driver_gone(label, "the host driver ended");
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      space = 0;
      while (space < line.len() && line[space] != " ") space++;
      command = line.substr(0, space - 1);
      rest = space < line.len() ? line.substr(space + 1, line.len() - 1) : "";
      case (command)
        "print": $display("%s", rest);
        "check": begin
          if (rest.len() > 2 && rest[0] == "1") begin
            passed++;
            $display("PASS %s", rest.substr(2, rest.len() - 1));
          end else begin
            failed++;
            $display("FAIL %s", rest.len() > 2 ? rest.substr(2, rest.len() - 1) : rest);
          end
        end
        "send": begin
          hex_words(rest, words);
          driver_request(words);
          to_driver("reply 0 0");
        end
        "receive": driver_reply(longint'(rest.atoi()));
        "resync": begin
          resync(k);
          commission_resyncs++;
          to_driver("reply 0 0");
        end
        "wait": begin
          wait_crossings(longint'(rest.atoi()));
          to_driver("reply 0 0");
        end
        "done": begin
          int done_ok, done_release, done_output_start;
          void'($sscanf(rest, "%d %d %d", done_ok, done_release, done_output_start));
          read_register(RELEASE_REGISTER, release_read);
          read_register(OUTPUT_START_REGISTER, output_start_read);
          ok = done_ok != 0 && done_release == int'(release_read[11:0]) && done_release == release_setting
               && done_output_start == int'(output_start_read[11:0]) && done_output_start == output_start_setting;
          if (done_ok != 0)
            $display("%s: release %0d, output start %0d, registers read back as %0d and %0d", label, done_release,
                     done_output_start, release_read[11:0], output_start_read[11:0]);
          listen_at_resync = 1'b1;
          return;
        end
        default: driver_gone(label, $sformatf("the host driver sent '%s'", line));
      endcase
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // tables

  typedef enum int {LOCAL, WINDOW, RANK, SRAM, INJECTION} table_kind_t;

  function automatic logic [31:0] table_address(input table_kind_t kind, input int number, input int entry);
    case (kind)
      LOCAL:     return 32'h0100_0000 + 32'(number) * 32'h2000 + 32'(entry);
      WINDOW:    return 32'h0200_0000 + 32'(number) * 32'h400 + 32'(entry);
      RANK:      return 32'h0300_0000 + 32'(number) * 32'h800 + 32'(entry);
      SRAM:      return 32'h0400_0000 + 32'(number) * 32'h80000 + 32'(entry);
      default:   return 32'h0501_0000 + 32'(number) * 32'h10 + 32'(entry);
    endcase
  endfunction

  function automatic int table_numbers(input table_kind_t kind);
    case (kind)
      LOCAL:   return 6;
      WINDOW:  return PAIRS;
      RANK:    return STUBS;
      SRAM:    return 3;
      default: return 512;
    endcase
  endfunction

  function automatic int table_depth(input table_kind_t kind);
    case (kind)
      LOCAL:   return 8192;
      WINDOW:  return 1024;
      RANK:    return 2048;
      SRAM:    return 524288;
      default: return 13;
    endcase
  endfunction

  function automatic logic [31:0] table_mask(input table_kind_t kind);
    case (kind)
      LOCAL:   return 32'hFFFF;
      WINDOW:  return 32'h3FFFF;
      RANK:    return 32'h1FF;
      SRAM:    return 32'h3FFFF;
      default: return 32'hFFF_FFFF;
    endcase
  endfunction

  // the model's entry, which the board holds after the load
  function automatic logic [31:0] model_entry(input table_kind_t kind, input int number, input int entry);
    case (kind)
      LOCAL:   return 32'(local_model[number * 8192 + entry]);
      WINDOW:  return 32'(window_model[number * 1024 + entry]);
      RANK:    return 32'(rank_model[entry]);
      SRAM:    return 32'(sram_entry(number, entry));
      default: return 32'h0;
    endcase
  endfunction

  function automatic string kind_name(input table_kind_t kind);
    case (kind)
      LOCAL:   return "CSC local tables";
      WINDOW:  return "window tables";
      RANK:    return "rank table copies";
      SRAM:    return "SRAM tables through the host slot";
      default: return "injection buffer";
    endcase
  endfunction

  bit plant_table_error = 1'b0;
  int random_blocks = 2;
  bit readback = 1'b0;

  // Blocks at the first and last addresses of a table kind and at random ones: each is read
  // as loaded, written with a pattern, read back, written with its old contents again and read
  // back. A write to any rank copy writes all ten, so every copy is read back.
  task automatic table_blocks(input table_kind_t kind);
    localparam int BLOCK = 8;
    int          numbers [$], entries [$], lengths [$];
    int          wrong_loaded, wrong_pattern, wrong_restored, copies, words;
    logic [31:0] loaded [$];
    bit          ok, all_ok;
    string       name;

    name = $sformatf("1 %s, blocks at the first, last and random addresses", kind_name(kind));
    numbers.push_back(0);
    entries.push_back(0);
    numbers.push_back(table_numbers(kind) - 1);
    entries.push_back(kind == INJECTION ? 0 : table_depth(kind) - BLOCK);
    for (int index = 0; index < random_blocks; index++) begin
      numbers.push_back(int'($urandom % table_numbers(kind)));
      entries.push_back(kind == INJECTION ? 0 : int'($urandom % (table_depth(kind) - BLOCK + 1)));
    end
    foreach (numbers[index]) lengths.push_back(kind == INJECTION ? 13 : BLOCK);

    // as loaded
    new_request();
    foreach (numbers[index]) add_read(table_address(kind, numbers[index], entries[index]), lengths[index]);
    execute_done({name, ", read as loaded"}, all_ok);
    wrong_loaded = 0;
    words = 0;
    foreach (numbers[index]) begin
      for (int word = 0; word < lengths[index]; word++) begin
        logic [31:0] value;
        value = all_ok ? read_data[op_read_start[index] + word] : 32'hDEAD_0000;
        loaded.push_back(value);
        words++;
        if (kind != INJECTION && value != model_entry(kind, numbers[index], entries[index] + word)) begin
          wrong_loaded++;
          if (wrong_loaded <= 4)
            $display("%s: %h reads %h as loaded, the model has %h", kind_name(kind),
                     table_address(kind, numbers[index], entries[index] + word), value,
                     model_entry(kind, numbers[index], entries[index] + word));
        end
      end
    end

    // pattern, read back, old contents, read back
    wrong_pattern = 0;
    wrong_restored = 0;
    copies = kind == RANK ? STUBS : 1;
    words = 0;
    foreach (numbers[block]) begin
      logic [31:0] pattern [$], old [$];
      for (int word = 0; word < lengths[block]; word++) begin
        pattern.push_back($urandom & table_mask(kind));
        old.push_back(loaded[words + word]);
      end
      words += lengths[block];
      new_request();
      add_write(table_address(kind, numbers[block], entries[block]), pattern);
      for (int copy = 0; copy < copies; copy++)
        add_read(table_address(kind, kind == RANK ? copy : numbers[block], entries[block]), lengths[block]);
      add_write(table_address(kind, numbers[block], entries[block]), old);
      for (int copy = 0; copy < copies; copy++)
        add_read(table_address(kind, kind == RANK ? copy : numbers[block], entries[block]), lengths[block]);
      execute_done($sformatf("%s, block %0d", name, block), ok);
      all_ok &= ok;
      if (plant_table_error && block == 0) pattern[0] ^= 32'h1;
      for (int copy = 0; copy < copies; copy++) begin
        for (int word = 0; word < lengths[block]; word++) begin
          logic [31:0] back, again;
          back = ok ? read_data[op_read_start[1 + copy] + word] : 32'hDEAD_0000;
          again = ok ? read_data[op_read_start[2 + copies + copy] + word] : 32'hDEAD_0000;
          if ((back & table_mask(kind)) != pattern[word]) begin
            wrong_pattern++;
            if (wrong_pattern <= 4)
              $display("%s: %h reads back %h, written %h", kind_name(kind),
                       table_address(kind, kind == RANK ? copy : numbers[block], entries[block] + word), back,
                       pattern[word]);
          end
          if (again != old[word]) wrong_restored++;
        end
      end
    end
    check(all_ok && wrong_loaded == 0 && wrong_pattern == 0 && wrong_restored == 0, name,
          $sformatf("%0d blocks of %0d words%s: %0d read as loaded differ from the model, %0d differ from the pattern written, %0d differ after the old contents were written again",
                    numbers.size(), lengths[0], choose(kind == RANK, ", each read back from all ten copies", ""),
                    wrong_loaded, wrong_pattern, wrong_restored));
  endtask

  // addresses outside the tables answer status 1 with zero data, and the next operation of
  // the same request runs
  task automatic outside_addresses;
    logic [31:0] outside [$];
    bit          ok, right;
    string       detail;
    outside = '{32'h0100_C000, 32'h0200_A000, 32'h0300_5000, 32'h0418_0000, 32'h0501_000D, 32'h0700_0000};
    right = 1'b1;
    detail = "";
    foreach (outside[index]) begin
      new_request();
      add_read(outside[index], 2);
      add_read(32'h0000_0000, 1);
      execute($sformatf("read of %h", outside[index]), ok);
      if (!ok || op_status[0] != 3'd1 || read_data[0] != 0 || read_data[1] != 0 || op_status[1] != 0
          || read_data[2] != 32'h5446_0001) begin
        right = 1'b0;
        detail = {detail, $sformatf(" %h:", outside[index]), choose(ok, $sformatf("status %0d", op_status[0]), "no reply")};
      end
    end
    new_request();
    add_write_one(32'h0502_0000, 32'h1);
    add_write_one(32'h0000_0000, 32'h1);
    add_read(32'h0000_0000, 1);
    execute("write of the spy buffer and the identifier", ok);
    if (!ok || op_status[0] != 3'd1 || op_status[1] != 0 || op_status[2] != 0 || read_data[0] != 32'h5446_0001) begin
      right = 1'b0;
      detail = {detail, " spy or identifier write answered otherwise"};
    end
    check(right, "1 addresses outside the tables",
          choose(right, "local table 6, window pair 40, rank copy 10, SRAM 3, injection lane pair 13, region 0x07 and a spy write answer status 1 with zero data, the identifier reads 0x54460001 after a write",
                 {"wrong answers:", detail}));
  endtask

  // DT settings: pattern, read back, then the model's values
  task automatic dt_settings;
    logic [31:0] masks [8], pattern [$], model_values [$];
    bit          ok;
    int          wrong;
    masks = '{32'hFFF, 32'hFFF, 32'hFFF, 32'hFFF, 32'h3F, 32'h3F, 32'hFF, 32'hFF};
    for (int index = 0; index < 8; index++) begin
      pattern.push_back($urandom);
      model_values.push_back(register_model[index]);
    end
    new_request();
    add_write(32'h0000_0010, pattern);
    add_read(32'h0000_0010, 8);
    add_write(32'h0000_0010, model_values);
    add_read(32'h0000_0010, 8);
    add_write_one(32'h0000_0002, lane_enable_model);
    add_write_one(32'h0000_0003, bxn_offset_model);
    add_read(32'h0000_0002, 2);
    execute_done("1 DT settings", ok);
    wrong = 0;
    for (int index = 0; index < 8; index++) begin
      if (!ok || read_data[index] != (pattern[index] & masks[index])) wrong++;
      if (!ok || read_data[8 + index] != register_model[index]) wrong++;
    end
    if (!ok || read_data[16] != lane_enable_model || read_data[17] != bxn_offset_model) wrong++;
    check(ok && wrong == 0, "1 DT settings and core registers",
          $sformatf("DT_PHI_SCALE to DT_ETA of both stations written with a pattern and with the model's values, LANE_ENABLE and BXN_OFFSET, %0d words read back wrong", wrong));
  endtask

  // a whole table from the model, written and read back in blocks of the request's limit
  task automatic load_table(input table_kind_t kind, input int number, input int read_copies);
    logic [31:0] values [$], back [$];
    int          wrong;
    longint      start;
    string       name;
    start = $time;
    for (int entry = 0; entry < table_depth(kind); entry++) values.push_back(model_entry(kind, number, entry));
    name = choose(kind == RANK, "1 rank table loaded through copy 0", $sformatf("1 %s %0d loaded", kind_name(kind), number));
    write_words(name, table_address(kind, number, 0), values);
    wrong = 0;
    for (int copy = 0; copy < read_copies; copy++) begin
      read_words(name, table_address(kind, kind == RANK ? copy : number, 0), table_depth(kind), back);
      foreach (back[entry]) begin
        if (plant_table_error && entry == 5) back[entry] ^= 32'h2;
        if (back[entry] != values[entry]) begin
          wrong++;
          if (wrong <= 4)
            $display("%s: entry %0d of copy %0d reads %h, loaded %h", name, entry, copy, back[entry], values[entry]);
        end
      end
    end
    check(wrong == 0, name,
          $sformatf("%0d entries written, %0d read back from %0d %s, %0d differ, %s", values.size(),
                    read_copies * values.size(), read_copies, choose(read_copies == 1, "copy", "copies"), wrong,
                    us($time - start)));
  endtask

  // lane settings that the training needs
  task automatic lane_settings;
    bit ok;
    new_request();
    for (int lane = 0; lane < LANES; lane++)
      add_write_one(32'h0600_0000 + (lane < CSC_LANES ? 32'h0 : 32'h1000) + 32'(lane) * 32'h10, 32'(link_id(lane)));
    add_write_one(32'h0600_1FF3, BOARD_NUMBER);
    execute_done("lane settings", ok);
  endtask

  //--------------------------------------------------------------------------------------------
  // readout

  // L1As: the pin crossing of each, in order
  longint l1a_crossings [$];
  bit     l1a_enable = 1'b0;
  int     busy_rises = 0;
  bit     busy_watch = 1'b0;

  always @(posedge fc_busy) if (busy_watch) busy_rises++;

  // Gaps of three crossings plus an exponential part give the average of 100 kHz.
  localparam real L1A_MEAN = 1.0e6 / 100.0e3 / (real'(CROSSING) / 1.0e6);

  initial forever begin
    real    draw;
    longint gap, k;
    wait (l1a_enable);
    draw = real'($urandom % 1000000 + 1) / 1000000.0;
    gap = 3 + longint'(-$ln(draw) * (L1A_MEAN - 3.0));
    wait_crossings(gap - 1);
    if (!l1a_enable) continue;
    command_start(k);
    fc_l1a = 1'b1;
    l1a_crossings.push_back(k);
    command_end(k);
    fc_l1a = 1'b0;
  end

  task automatic fast_command_ec0;
    longint k;
    command_start(k);
    fc_ec0 = 1'b1;
    command_end(k);
    fc_ec0 = 1'b0;
  endtask

  // The words of one crossing of an event as the specification's format gives them, from the
  // frames sent on the lanes and the output word received at the pins.
  function automatic bit parity_ok(input logic [13:0] frames);
    return ^frames[13:7] == 1'b1 && ^frames[6:0] == 1'b0;
  endfunction

  task automatic expected_crossing(input run_t run, input int index, input logic [59:0] word,
                                   output logic [15:0] words [$]);
    logic [9:0]  present, errors;
    logic [31:0] raw [10];
    logic [2:0]  candidates;
    words.delete();
    for (int stub = 0; stub < 10; stub++) begin
      logic [13:0] frames [3];
      bit          error;
      error = 1'b0;
      if (stub < 6) begin
        logic [17:0] first, second;
        for (int part = 0; part < 3; part++) begin
          frames[part] = data_word(run, 3 * stub + part, index);
          if (!parity_ok(frames[part])) error = 1'b1;
          first[17 - 6 * part -: 6] = frames[part][13:8];
          second[17 - 6 * part -: 6] = frames[part][6:1];
        end
        if (error) second[3] = 1'b0;
        present[stub] = second[3];
        raw[stub] = {first[17:2], second[17:2]};
      end else begin
        logic [23:0] phrase;
        for (int part = 0; part < 2; part++) begin
          frames[part] = data_word(run, 18 + 2 * (stub - 6) + part, index);
          if (!parity_ok(frames[part])) error = 1'b1;
          phrase[23 - 12 * part -: 12] = {frames[part][13:8], frames[part][6:1]};
        end
        if (error) phrase[6:4] = 3'd0;
        present[stub] = phrase[6:4] != 0;
        raw[stub] = {4'd0, phrase[23:12], 4'd0, phrase[11:0]};
      end
      errors[stub] = error;
    end
    for (int c = 0; c < 3; c++)
      candidates[c] = {word[59 - 7 * c -: 7], word[38 - c], word[29 - 10 * c -: 10]} != 0;
    words.push_back({candidates, word[33], word[35:34], present});
    words.push_back({6'd0, errors});
    for (int stub = 0; stub < 10; stub++) begin
      if (!present[stub]) continue;
      words.push_back(raw[stub][31:16]);
      words.push_back(raw[stub][15:0]);
    end
    for (int c = 0; c < 3; c++) begin
      if (!candidates[c]) continue;
      words.push_back({2'(c + 1), word[59 - 7 * c -: 7], word[38 - c], 6'd0});
      words.push_back({6'd0, word[29 - 10 * c -: 10]});
    end
  endtask

  // differences of one event from the crossings centred on data crossing centre, 0 if equal
  task automatic event_differences(input run_t run, input int number, input int centre, input int crossings,
                                   output int differences, output bit known);
    logic [15:0] expected [$], got [$], part [$];
    differences = 0;
    known = 1'b1;
    for (int index = event_start[number] + 4; index < event_start[number] + event_length[number] - 1; index++)
      got.push_back(event_store[index]);
    for (int index = centre - crossings / 2; index <= centre + crossings / 2; index++) begin
      if (index < 0 || pin_index[index % RING] != index) begin
        known = 1'b0;
        return;
      end
      expected_crossing(run, index, pin_words[index % RING], part);
      foreach (part[word]) expected.push_back(part[word]);
    end
    if (expected.size() != got.size()) differences = 1 + (expected.size() > got.size() ? expected.size() - got.size()
                                                                                    : got.size() - expected.size());
    for (int index = 0; index < expected.size() && index < got.size(); index++)
      if (expected[index] != got[index]) differences++;
  endtask

  //--------------------------------------------------------------------------------------------
  // checks

  int readout_crossings, l1a_latency;
  int    traffic_run_number = -1;
  longint reference_latency = -1;

  task automatic start_up;
    int arp_before;
    open_scenario(300);
    if (!$value$plusargs("readout_crossings=%d", readout_crossings)) readout_crossings = 8000;
    if (!$value$plusargs("random_blocks=%d", random_blocks)) random_blocks = 2;
    if (!$value$plusargs("ethernet_local=%d", ethernet_local)) ethernet_local = 0;
    if (!$value$plusargs("ethernet_windows=%d", ethernet_windows)) ethernet_windows = 0;
    ethernet_rank = $test$plusargs("ethernet_rank");
    plant_table_error = $test$plusargs("plant_table_error");
    readback = $test$plusargs("readback");
    if (!$value$plusargs("l1a_latency=%d", l1a_latency)) l1a_latency = 40;

    for (int lane = 0; lane < LANES; lane++)
      lane_delay[lane] = lane_skew(lane);

    #1000;
    read_models();
    -> backdoor_load;
    #1000;
    wait (led[3]);
    wait (!dut.eth_rst && phy_reset_n);
    #(2000000);
    $display("trigger path running, Ethernet out of reset and PHY released at %s", ns($time));

    arp_before = arp_replies;
    phy.send(arp_request());
    wait_until($time + 20_000_000);
    check(arp_replies == arp_before + 1 && arp_errors == 0, "ARP for the board's address",
          $sformatf("%0d answers, %0d wrong", arp_replies - arp_before, arp_errors));
  endtask

  // the model's tables into the block RAMs left empty at start-up
  task automatic ethernet_loads;
    longint start;
    int     copies;
    if (ethernet_local == 0 && ethernet_windows == 0 && !ethernet_rank) return;
    start = $time;
    for (int number = 0; number < ethernet_local; number++) load_table(LOCAL, number, readback);
    for (int number = 0; number < ethernet_windows; number++) load_table(WINDOW, number, readback);
    if (!$value$plusargs("rank_copies=%d", copies)) copies = 0;
    if (ethernet_rank) load_table(RANK, 0, copies);
    $display("tables loaded in %s", us($time - start));
  endtask

  // tables (check 1 without traffic)
  task automatic table_checks;
    longint start;
    start = $time;
    table_blocks(LOCAL);
    if (mode == "planted") return;
    table_blocks(WINDOW);
    table_blocks(RANK);
    table_blocks(SRAM);
    table_blocks(INJECTION);
    outside_addresses();
    dt_settings();
    $display("table blocks took %s", us($time - start));
    lane_settings();
  endtask

  // traffic with the tables as loaded
  task automatic traffic_checks;
    longint      k;
    bit          ok;
    run_result_t result;
    host_commission("commissioning", 1'b0, ok);
    check(ok, "commissioning over Ethernet",
          $sformatf("host library, release %0d, output start %0d after %0d resyncs and %0d requests", release_setting,
                    output_start_setting, commission_resyncs, driver_requests));
    check(driver_requests > 0 && driver_repeats == 0, "host library requests answered in time",
          $sformatf("%0d requests, %0d sent again after no reply", driver_requests, driver_repeats));
    traffic_run(traffic, k);
    traffic_run_number = runs.size() - 1;
    drain();
    check_words($sformatf("1 traffic with %0d local, %0d window and %0s rank tables loaded over Ethernet, the rest by backdoor",
                          ethernet_local, ethernet_windows, choose(ethernet_rank, "all ten", "no")),
                traffic_run_number, traffic - 20);
    result_of(traffic_run_number, result);
    reference_latency = result.latency_first;
    $display("latency at the pins %s (%0.2f crossings), %0d words ahead of data crossing 0", ns(reference_latency),
             real'(reference_latency) / CROSSING, result.offset);
  endtask

  // check 4: the last sequence number again
  task automatic repeat_checks;
    logic [31:0] first_reply [$], values [$], repeats_before, repeats_after, injection_value, port_value;
    bit          ok, same, changed_same;
    int          bridge_before, bridge_after;
    logic [31:0] injected;

    read_register(ETH_REPEATS, repeats_before);
    injected = $urandom & 32'hFFF_FFFF;
    new_request();
    add_write_one(32'h0501_0050, injected);
    add_read(32'h0501_0050, 1);
    add_write_one(ETH_EVENT_PORT, 32'd41111);
    add_read(ETH_EVENT_PORT, 1);
    execute_done("4 request to repeat", ok);
    first_reply = last_reply;

    // the same request again under its number
    bridge_before = bridge_requests;
    new_request();
    add_write_one(32'h0501_0050, injected);
    add_read(32'h0501_0050, 1);
    add_write_one(ETH_EVENT_PORT, 32'd41111);
    add_read(ETH_EVENT_PORT, 1);
    execute("4 repeat", ok, 1'b1);
    same = ok && last_reply == first_reply;

    // a changed request under the same number
    new_request();
    add_write_one(32'h0501_0050, injected ^ 32'h5);
    add_write_one(ETH_EVENT_PORT, 32'd42222);
    execute("4 changed repeat", changed_same, 1'b1, 100_000_000);
    changed_same = last_reply == first_reply;
    bridge_after = bridge_requests;

    read_register(32'h0501_0050, injection_value);
    read_register(ETH_EVENT_PORT, port_value);
    read_register(ETH_REPEATS, repeats_after);
    check(ok && same && changed_same && bridge_after == bridge_before && injection_value == injected
          && port_value == 41111 && repeats_after == repeats_before + 2,
          "4 repeat of the last sequence number",
          $sformatf("stored reply returned %s for the same request and %s for a changed one, %0d bridge requests during the repeats, injection entry %h (written %h), EVENT_PORT %0d, REPEATS %0d to %0d",
                    choose(same, "unchanged", "CHANGED"), choose(changed_same, "unchanged", "CHANGED"),
                    bridge_after - bridge_before, injection_value, injected, port_value, repeats_before,
                    repeats_after));
    write_register(ETH_EVENT_PORT, 32'(EVENT_HOST_PORT));
  endtask

  // check 3: L1As at 100 kHz during traffic, events over UDP
  task automatic readout_checks;
    longint      k, start_time, end_time, delay, longest_delay;
    bit          ok;
    int          run_number, events_before, events, l1as, best, best_matches, wrong_events, unknown;
    int          numbers_wrong, format_wrong, bx_offsets_seen;
    logic [31:0] spy [$], l1a_count, event_count;
    run_t        run;
    int          spy_found;
    longint      bx_offset;
    real         rate, event_bytes;

    // event destination, readout settings and cleared counters
    new_request();
    add_write_one(ETH_EVENT_IP, HOST_IP);
    add_write_one(ETH_EVENT_PORT, 32'(EVENT_HOST_PORT));
    add_write_one(ETH_EVENT_MAC_HIGH, 32'(HOST_MAC[47:32]));
    add_write_one(ETH_EVENT_MAC_LOW, HOST_MAC[31:0]);
    add_write_one(ETH_EVENT_ENABLE, 1);
    add_write_one(READOUT_BASE + 0, 32'(l1a_latency));
    add_write_one(READOUT_BASE + 1, 7);
    add_write_one(READOUT_BASE + 2, 1);
    for (int counter = 0; counter < 6; counter++) add_write_one(READOUT_BASE + 32'h10 + 32'(counter), 0);
    execute_done("3 readout settings", ok);

    fast_command_ec0();
    events_before = event_start.size();
    l1a_crossings.delete();
    traffic_run_start(k);
    run_number = runs.size() - 1;
    run = runs[run_number];

    // L1As from 40 crossings after the first data crossing until 40 before the end
    wait_until(crossing_time(run.first_idle + 129 + 40));
    start_time = $time;
    busy_rises = 0;
    busy_watch = 1'b1;
    l1a_enable = 1'b1;

    // the spy, armed in mid-run
    wait_crossings(200);
    write_register(READOUT_BASE + 4, 1);
    wait_until(crossing_time(run.first_idle + 129 + readout_crossings - 40));
    l1a_enable = 1'b0;
    end_time = $time;
    busy_watch = 1'b0;
    wait_crossings(10);
    l1as = l1a_crossings.size();

    // the spy's first 16 words, found in the words at the pins
    read_words("3 spy buffer", 32'h0502_0000, 32, spy);

    // every event out
    begin
      longint deadline;
      deadline = $time + 60_000_000;
      while (event_start.size() - events_before < l1as && $time < deadline) #(1_000_000);
    end
    events = event_start.size() - events_before;
    new_request();
    add_read(READOUT_BASE + 32'h10, 6);
    execute_done("3 readout counters", ok);
    l1a_count = ok ? read_data[0] : 32'hDEAD;
    event_count = ok ? read_data[1] : 32'hDEAD;
    drain();

    // event numbers from 1 after EC0, in order, each with the header of a full event
    numbers_wrong = 0;
    format_wrong = 0;
    for (int index = 0; index < events; index++) begin
      int          number;
      logic [15:0] header;
      number = events_before + index;
      header = event_store[event_start[number]];
      if ({event_store[event_start[number] + 3][11:0], event_store[event_start[number] + 2][11:0]} != 24'(index + 1)) begin
        numbers_wrong++;
        if (numbers_wrong <= 4)
          $display("event %0d has number %0d", index + 1,
                   {event_store[event_start[number] + 3][11:0], event_store[event_start[number] + 2][11:0]});
      end
      if (header != 16'hF10F || event_store[event_start[number] + event_length[number] - 1]
                                != {4'hE, 12'(event_length[number])}) begin
        format_wrong++;
        if (format_wrong <= 4)
          $display("event %0d: header %h, trailer %h for %0d words", index + 1, header,
                   event_store[event_start[number] + event_length[number] - 1], event_length[number]);
      end
    end
    check(events == l1as && l1as > 0 && numbers_wrong == 0 && format_wrong == 0 && event_frame_errors == 0
          && l1a_count == 32'(l1as) && event_count == 32'(l1as),
          "3 every event complete and in order",
          $sformatf("%0d L1As at the pins, %0d events received in %0d event frames, %0d numbered out of order, %0d with another header or trailer, %0d frame errors, L1A_COUNT %0d, EVENT_COUNT %0d",
                    l1as, events, event_frames, numbers_wrong, format_wrong, event_frame_errors, l1a_count,
                    event_count));

    // The window's centre lies a fixed number of crossings from the L1A at the pins. The
    // first events decide it, and every event must then hold exactly those crossings.
    best = 0;
    best_matches = -1;
    for (int offset = -20; offset <= 80; offset++) begin
      int agreeing;
      agreeing = 0;
      for (int index = 0; index < events && index < 12 && index < l1as; index++) begin
        int differences;
        bit known;
        event_differences(run, events_before + index,
                          int'(l1a_crossings[index] - (run.first_idle + 129)) - offset, 7, differences, known);
        if (known && differences == 0) agreeing++;
      end
      if (agreeing > best_matches) begin
        best = offset;
        best_matches = agreeing;
      end
    end
    wrong_events = 0;
    unknown = 0;
    for (int index = 0; index < events && index < l1as; index++) begin
      int differences;
      bit known;
      event_differences(run, events_before + index, int'(l1a_crossings[index] - (run.first_idle + 129)) - best, 7,
                        differences, known);
      if (!known) unknown++;
      else if (differences != 0) begin
        wrong_events++;
        if (wrong_events <= 4)
          $display("event %0d (L1A in crossing %0d): %0d words differ from the crossings at the pins", index + 1,
                   l1a_crossings[index], differences);
      end
    end
    check(events > 0 && wrong_events == 0 && unknown == 0, "3 event stubs and candidates equal to the pins",
          $sformatf("%0d events of 7 crossings centred %0d crossings before the L1A at the pins (L1A_LATENCY %0d), %0d differ from the lane frames sent and the output words received, %0d outside the words kept",
                    events, best, l1a_latency, wrong_events, unknown));

    // BX number of each L1A at a fixed distance from the pins' crossing
    bx_offsets_seen = 0;
    bx_offset = -1;
    for (int index = 0; index < events && index < l1as; index++) begin
      longint offset;
      offset = ((longint'(event_store[event_start[events_before + index] + 1][11:0]) - (l1a_crossings[index] - bc0_crossing))
                % ORBIT + ORBIT) % ORBIT;
      if (offset != bx_offset) bx_offsets_seen++;
      bx_offset = offset;
    end
    check(bx_offsets_seen == 1, "3 BX number of each event",
          $sformatf("BX field minus the L1A's crossing since BC0 is %0d, %0d distinct values", bx_offset, bx_offsets_seen));

    // spy
    spy_found = -1;
    for (int index = 0; index < RING && spy.size() == 32; index++) begin
      bit agree;
      if (pin_index[index] < 0) continue;
      agree = 1'b1;
      for (int word = 0; word < 16 && agree; word++) begin
        int at;
        at = pin_index[index] + word;
        if (pin_index[at % RING] != at || pin_words[at % RING] != {spy[2 * word + 1][27:0], spy[2 * word]}) agree = 1'b0;
      end
      if (agree) spy_found = pin_index[index];
    end
    check(spy_found >= 0, "3 spy buffer holds the words at the pins",
          choose(spy_found >= 0, $sformatf("its first 16 words are data crossings %0d to %0d", spy_found, spy_found + 15),
                 "its first 16 words are nowhere in the run's words at the pins"));

    // from the L1A at the pins to its event at the host
    longest_delay = 0;
    for (int index = 0; index < events && index < l1as; index++) begin
      delay = event_arrival[events_before + index] - crossing_time(l1a_crossings[index]);
      if (delay > longest_delay) longest_delay = delay;
    end

    rate = real'(l1as) / (real'(end_time - start_time) / 1.0e12) / 1.0e3;
    event_bytes = 0.0;
    for (int index = 0; index < events; index++) event_bytes += 2.0 * event_length[events_before + index];
    check(busy_rises == 0 && fc_busy == 1'b0, "3 BUSY never high at the average rate",
          $sformatf("%0d L1As in %s, %0.1f kHz, %0.1f words per event, at most %s from an L1A at the pins to its event at the host, BUSY rose %0d times",
                    l1as, us(end_time - start_time), rate, event_bytes / 2.0 / (events > 0 ? events : 1),
                    us(longest_delay), busy_rises));
    check_words("3 traffic during the readout", run_number, readout_crossings - 20);
  endtask

  // output lanes over every run so far
  task automatic lanes_summary;
    int unexpected, off_grid;
    unexpected = 0;
    off_grid = 0;
    foreach (out_unexpected[lane]) unexpected += out_unexpected[lane];
    foreach (out_off_grid[lane]) off_grid += out_off_grid[lane];
    check(id_errors == 0 && step_errors == 0 && parity_errors == 0 && mismatches == 0 && off_grid == 0, "output lanes",
          $sformatf("%0d wrong link IDs, %0d edges off the bit grid, %0d words out of step, %0d parity errors, %0d words in the idle that were neither idle nor the link ID, %0d words compared, %0d mismatches",
                    id_errors, off_grid, step_errors, parity_errors, unexpected, compared, mismatches));
  endtask

  task automatic traffic_run_start(output longint k);
    score_next = 1'b1;
    resync(k);
  endtask

  // check 2: the crossing clock stopped and started again
  task automatic clock_checks;
    logic [31:0] loss_before, status, rerun_before;
    bit          ok, right, settled;
    longint      stop_time;
    int          attempts, relock_run;
    string       detail;
    run_result_t result;
    logic [31:0] addresses [6];

    read_register(MGMT_LOSS_CROSSING, loss_before);
    read_register(MGMT_RERUN_LIMIT, rerun_before);
    wait_until(crossing_time(crossing_now() + 1) + CROSSING / 4);
    bx_running = 1'b0;
    listening = 1'b0;
    stop_time = $time;
    wait_until($time + 3_000_000);

    // management and Ethernet registers
    new_request();
    add_read(MGMT_STATUS, 1);
    add_read(MGMT_LOSS_CROSSING, 1);
    add_write_one(MGMT_RERUN_LIMIT, 5);
    add_read(MGMT_RERUN_LIMIT, 1);
    add_write_one(MGMT_RERUN_LIMIT, rerun_before);
    add_write_one(ETH_EVENT_PORT, 32'd43333);
    add_read(ETH_EVENT_PORT, 1);
    add_write_one(ETH_EVENT_PORT, 32'(EVENT_HOST_PORT));
    add_write_one(ETH_EVENT_IP, 32'hC0A8_0199);
    add_read(ETH_EVENT_IP, 1);
    add_write_one(ETH_EVENT_IP, HOST_IP);
    execute_done("2 registers without the crossing clock", ok);
    status = ok ? read_data[0] : 32'hDEAD_0000;
    check(ok && status[4] == 1'b0 && status[18] && read_data[1] == loss_before + 1 && read_data[2] == 5
          && read_data[3] == 43333 && read_data[4] == 32'hC0A8_0199 && led[0] == 1'b0 && fc_busy,
          "2 management and Ethernet registers without the crossing clock",
          $sformatf("answered in %s: STATUS %h (crossing present %0d, core reset requested %0d), LOSS_CROSSING %0d after %0d, RERUN_LIMIT read %0d after writing 5, EVENT_PORT %0d after writing 43333, EVENT_IP %h after writing c0a80199, led[0] %0d, BUSY %0d",
                    us(reply_time), status, status[4], status[18], ok ? read_data[1] : 0, loss_before,
                    ok ? read_data[2] : 0, ok ? read_data[3] : 0, ok ? read_data[4] : 0, led[0], fc_busy));

    // domains without their clock: each word ends with the in-reset or no-clock status
    right = 1'b1;
    detail = "";
    addresses = '{32'h0000_0000, 32'h0100_0000, 32'h0500_0001, 32'h0600_0000, 32'h0600_1000, 32'h0600_2000};
    foreach (addresses[index]) begin
      logic [31:0] address;
      address = addresses[index];
      new_request();
      add_read(address, 2);
      add_read(MGMT_RERUN_LIMIT, 1);
      execute($sformatf("2 read of %h without its clock", address), ok, 1'b0, 200_000_000);
      detail = {detail, $sformatf(" %h: ", address), choose(ok, $sformatf("status %0d in %s;", op_status[0], us(reply_time)),
                                                          "no reply;")};
      if (!ok || !(op_status[0] inside {3'd2, 3'd3}) || read_data[0] != 0 || read_data[1] != 0 || op_status[1] != 0
          || read_data[2] != rerun_before || reply_time > 15_000_000)
        right = 1'b0;
    end
    check(right, "2 requests to domains without their clock end with status 2 or 3 within the time-out", detail);
    check(led[0] == 1'b0 && led[3] == 1'b0 && fc_busy, "2 LEDs and BUSY without the crossing clock",
          $sformatf("led %b, BUSY %0d, %s after the stop", led, fc_busy, us($time - stop_time)));

    // the clock back: start-up, then a resync and traffic
    bx_running = 1'b1;
    wait (led[3]);
    wait_crossings(40);
    resume_bc0();
    listening = 1'b1;

    new_request();
    add_read(32'h0000_0000, 1);
    add_read(MGMT_LOSS_CROSSING, 1);
    execute_done("2 first request after the start-up", ok);
    check(ok && read_data[0] == 32'h5446_0001 && read_data[1] == loss_before + 1,
          "2 core domain answers after the start-up",
          $sformatf("identifier %h, LOSS_CROSSING %0d", ok ? read_data[0] : 0, ok ? read_data[1] : 0));

    settled = 1'b0;
    attempts = 0;
    while (!settled && attempts < 5) begin
      logic [31:0] left_before, right_before, left_after, right_after;
      restart_run(200, relock_run, settled, left_before, right_before, left_after, right_after);
      attempts++;
      if (!settled) begin
        $display("resync %0d after the restart: bit-slip mismatches left %0d to %0d, right %0d to %0d", attempts,
                 left_before, left_after, right_before, right_after);
        wait_sides_running();
      end
    end
    check(attempts == 1, "2 lanes train as at the first lock after the restart",
          $sformatf("%0d resyncs until no side reran its start-up for a bit-slip mismatch", attempts));
    check_words($sformatf("2 traffic after the restart, resync %0d", attempts), relock_run, 180);
    result_of(relock_run, result);
    check(result.words > 0 && result.latency_min == result.latency_max && result.latency_first == reference_latency,
          "2 latency after the restart as before it",
          $sformatf("before %s, after %s", ns(reference_latency), ns(result.latency_first)));
  endtask

  //--------------------------------------------------------------------------------------------
  // led[1] against the PHY's receive clock

  localparam logic [31:0] ETH_STATUS = 32'h1000_0108;
  localparam longint      LED_SAMPLE = 10_000;

  longint receive_edge_time = 0;

  always @(posedge rgmii_rxc or negedge rgmii_rxc) receive_edge_time = $time;

  // the receive clock at a half period, from its first edge after the call
  task automatic receive_clock_start(input int half_ps, output longint started);
    phy.receive_half_ps = half_ps;
    phy.receive_clock_on = 1'b1;
    @(rgmii_rxc);
    started = $time;
  endtask

  task automatic receive_clock_stop(output longint stopped);
    phy.receive_clock_on = 1'b0;
    #(2 * phy.receive_half_ps);
    stopped = receive_edge_time;
  endtask

  // led[1] sampled for a while: time lit, the first time lit and the first time dark after
  // that, each -1 when none
  task automatic watch_led(input longint duration, output longint lit, output longint first_lit,
                           output longint dark_after);
    longint finish;
    finish = $time + duration;
    lit = 0;
    first_lit = -1;
    dark_after = -1;
    while ($time < finish) begin
      if (led[1]) begin
        lit += LED_SAMPLE;
        if (first_lit < 0) first_lit = $time;
      end else if (first_lit >= 0 && dark_after < 0) begin
        dark_after = $time;
      end
      #(LED_SAMPLE);
    end
  endtask

  task automatic wait_led_dark(input longint limit, output longint dark);
    longint finish;
    finish = $time + limit;
    while (led[1] && $time < finish) #(LED_SAMPLE);
    dark = led[1] ? -1 : $time;
  endtask

  task automatic receive_clock_checks;
    logic [31:0] status, eth_status;
    longint      started, stopped, lit, first_lit, dark_after, dark;
    int          gigabit_half;

    gigabit_half = phy.receive_half_ps;

    read_register(MGMT_STATUS, status);
    check(status[3] && led[1], "led[1] on with a 125 MHz receive clock",
          $sformatf("Ethernet PLL lock %0d, led[1] %0d", status[3], led[1]));

    // stopped
    receive_clock_stop(stopped);
    wait_led_dark(5_000_000, dark);
    check(dark >= 0 && dark - stopped <= 2_300_000, "led[1] off after the 125 MHz receive clock stops",
          choose(dark >= 0, $sformatf("dark %s after the last edge, limit 2.30 us", us(dark - stopped)),
                 "still lit 5 us after the last edge"));
    #(3_000_000);

    // 2.5 MHz, a PHY at 10 Mb/s
    receive_clock_start(200_000, started);
    watch_led(30_000_000, lit, first_lit, dark_after);
    check(lit == 0, "led[1] dark with a 2.5 MHz receive clock",
          choose(lit == 0, "dark for 30 us from the first edge",
                 $sformatf("lit for %s of 30 us, first %s after the first edge", us(lit), us(first_lit - started))));
    receive_clock_stop(stopped);
    wait_led_dark(5_000_000, dark);
    #(3_000_000);

    // 25 MHz, a PHY at 100 Mb/s or without a link
    receive_clock_start(20_000, started);
    watch_led(6_000_000, lit, first_lit, dark_after);
    check(led[1] && first_lit >= 0 && first_lit - started <= 1_000_000 && dark_after < 0,
          "led[1] on with a 25 MHz receive clock",
          choose(first_lit >= 0, $sformatf("lit %s after the first edge, limit 1.00 us, %s within 6 us", us(first_lit - started),
                                           choose(dark_after < 0, "steady", $sformatf("dark again %s after it", us(dark_after - started)))),
                 "dark for 6 us from the first edge"));
    receive_clock_stop(stopped);
    wait_led_dark(5_000_000, dark);
    check(dark >= 0 && dark - stopped <= 2_300_000, "led[1] off after the 25 MHz receive clock stops",
          choose(dark >= 0, $sformatf("dark %s after the last edge, limit 2.30 us", us(dark - stopped)),
                 "still lit 5 us after the last edge"));
    #(3_000_000);

    // 125 MHz again, and the port answers
    receive_clock_start(gigabit_half, started);
    watch_led(4_000_000, lit, first_lit, dark_after);
    read_register(ETH_STATUS, eth_status);
    check(led[1] && first_lit >= 0 && first_lit - started <= 1_000_000 && dark_after < 0 && eth_status[0],
          "led[1] on with the 125 MHz receive clock back",
          $sformatf("lit %s after the first edge, %s within 4 us, Ethernet STATUS bit 0 %0d",
                    choose(first_lit >= 0, us(first_lit - started), "never"),
                    choose(dark_after < 0, "steady", "dark again"), eth_status[0]));
  endtask

  initial begin
    start_up();
    ethernet_loads();
    if ($test$plusargs("check_tables")) table_checks();
    if ($test$plusargs("check_receive_clock")) receive_clock_checks();
    if (mode != "planted" && mode != "blocks") begin
      dt_settings();
      lane_settings();
      traffic_checks();
      if ($test$plusargs("check_repeat")) repeat_checks();
      if ($test$plusargs("check_readout")) readout_checks();
      lanes_summary();
      if ($test$plusargs("check_clock")) clock_checks();
    end

    // every run
    check(host_failures == 0 && format_errors == 0, "host requests",
          $sformatf("%0d requests, %0d answered with an unexpected status, %0d replies missing or malformed", requests_sent,
                    host_failures, format_errors));
    check(phy_bad_frames == 0 && other_frames == 0, "frames from the board",
          $sformatf("%0d frames, %0d with a bad preamble or FCS, %0d neither reply, event nor ARP", phy_frames,
                    phy_bad_frames, other_frames));
    $display("simulated %s", us($time));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
