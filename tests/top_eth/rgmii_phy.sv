`timescale 1ps/1ps
// Gigabit PHY at the board's RGMII pins. The receive clock is the PHY's own and runs a little
// fast against the board's oscillator. Receive data is centred between the clock edges, as
// with the PHY's receive delay on, and transmit data is taken on the edges of the board's TXC.
module rgmii_phy #(
  parameter int HALF_PS = 4000,
  parameter int SHORTEN_EVERY = 4          // half periods per picosecond taken off, 62.5 ppm fast
) (
  input  logic       reset_n,
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,
  output int         received_frames,      // frames taken from the board
  output int         bad_frames            // of those, a wrong preamble or FCS
);

  // receive side
  byte unsigned send_data [$];
  bit           send_valid [$];

  function automatic logic [31:0] fcs_of(input byte unsigned frame [$]);
    logic [31:0] crc;
    crc = '1;
    foreach (frame[index]) begin
      crc ^= 32'(frame[index]);
      for (int bit_index = 0; bit_index < 8; bit_index++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // preamble, the frame padded to 60 bytes, its FCS and the gap
  task automatic send(input byte unsigned frame [$]);
    byte unsigned padded [$];
    logic [31:0]  fcs;
    padded = frame;
    while (padded.size() < 60) padded.push_back(8'h00);
    fcs = fcs_of(padded);
    for (int index = 0; index < 7; index++) push(8'h55, 1'b1);
    push(8'hD5, 1'b1);
    foreach (padded[index]) push(padded[index], 1'b1);
    for (int index = 0; index < 4; index++) push(fcs[8 * index +: 8], 1'b1);
    for (int index = 0; index < 12; index++) push(8'h0D, 1'b0);
  endtask

  task automatic push(input byte unsigned value, input bit valid);
    send_data.push_back(value);
    send_valid.push_back(valid);
  endtask

  // receive clock as the testbench sets it, with no frame waiting
  int receive_half_ps = HALF_PS;
  bit receive_clock_on = 1'b1;

  // Between frames the data carries the in-band status: link up, 1000 Mb/s, full duplex.
  initial begin
    byte unsigned current;
    bit           valid;
    int           halves;
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'h0;
    current = 8'h0D;
    valid = 1'b0;
    halves = 0;
    forever begin
      int half;
      half = receive_half_ps - ((halves % SHORTEN_EVERY) == 0 ? 1 : 0);
      halves++;
      #(half / 2);
      if (!reset_n || !receive_clock_on) begin
        #(half - half / 2);
        continue;
      end
      if (!rxc) begin
        if (send_data.size() > 0) begin
          current = send_data.pop_front();
          valid = send_valid.pop_front();
        end else begin
          current = 8'h0D;
          valid = 1'b0;
        end
        rxd = current[3:0];
        rx_ctl = valid;
      end else begin
        rxd = current[7:4];
        rx_ctl = valid;
      end
      #(half - half / 2);
      rxc = !rxc;
    end
  end

  // transmit side, every frame kept whole from its destination address to its FCS
  byte unsigned frame_store [$];
  int           frame_start [$], frame_length [$];
  bit           frame_good [$];

  byte unsigned collected [$];
  logic [3:0]   low_nibble;
  logic         low_enable = 1'b0, in_frame = 1'b0;

  initial begin
    received_frames = 0;
    bad_frames = 0;
  end

  always @(posedge txc) begin
    low_nibble = txd;
    low_enable = tx_ctl;
  end

  always @(negedge txc) begin
    if (low_enable) begin
      collected.push_back({txd, low_nibble});
      in_frame = 1'b1;
    end else if (in_frame) begin
      finish_frame();
    end
  end

  task automatic finish_frame();
    int  start;
    bit  good;
    byte unsigned body [$];
    logic [31:0] fcs;
    start = 0;
    while (start < collected.size() && collected[start] == 8'h55) start++;
    good = start == 7 && collected.size() > 8 + 64 - 1 && collected[7] == 8'hD5;
    if (good) begin
      for (int index = 8; index < collected.size() - 4; index++) body.push_back(collected[index]);
      fcs = {collected[collected.size() - 1], collected[collected.size() - 2], collected[collected.size() - 3],
             collected[collected.size() - 4]};
      good = fcs == fcs_of(body);
    end
    frame_start.push_back(frame_store.size());
    frame_length.push_back(good ? body.size() : 0);
    frame_good.push_back(good);
    foreach (body[index]) frame_store.push_back(body[index]);
    received_frames++;
    if (!good) bad_frames++;
    collected.delete();
    in_frame = 1'b0;
  endtask

  // frame number index from the board, without its FCS
  task automatic frame(input int index, output byte unsigned data [$], output bit good);
    data.delete();
    good = frame_good[index];
    for (int position = 0; position < frame_length[index]; position++)
      data.push_back(frame_store[frame_start[index] + position]);
  endtask

endmodule
