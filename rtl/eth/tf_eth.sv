// Gigabit Ethernet port of the track finder: RGMII receive and transmit, ARP, ICMP echo,
// register requests on UDP port 50001 and the event stream from port 50002. Frames cross
// from the PHY receive clock in the frame FIFO. Everything else runs on the Ethernet clock,
// and an Ethernet reset returns the MAC and the protocol engine to idle while the settings,
// counters, stored reply and FIFO pointers keep their values. Each unit takes its own copy
// of the Ethernet reset.
module tf_eth
  import tf_eth_pkg::*;
#(
  parameter int PHY_RESET_CYCLES = 1_250_000  // 10 ms
) (
  input  logic        clk,
  input  logic        clk90,
  input  logic        rst,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  // register bridge
  output logic        req_valid,
  output logic        req_write,
  output logic [31:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [2:0]  rsp_status,
  input  logic [31:0] rsp_rdata,

  // derandomizer
  input  logic        event_valid,
  input  logic [15:0] event_data,
  input  logic        event_pending,
  output logic        event_free,

  output logic        link_up
);

  // Ethernet reset, one copy per unit
  // Every copy follows the domain reset one edge later, so the units enter and leave their
  // reset in the same cycle and no reset net spans the port.
  /* verilator lint_off PROCASSINIT */  // configuration values
  logic reader_rst = 1'b1, engine_rst = 1'b1, parser_rst = 1'b1, registers_rst = 1'b1;
  logic events_rst = 1'b1, tx_rst = 1'b1, phy_rst = 1'b1, receive_rst = 1'b1;
  /* verilator lint_on PROCASSINIT */

  (* keep *)
  always_ff @(posedge clk) begin
    reader_rst    <= rst;
    engine_rst    <= rst;
    parser_rst    <= rst;
    registers_rst <= rst;
    events_rst    <= rst;
    tx_rst        <= rst;
    phy_rst       <= rst;
    receive_rst   <= rst;
  end

  // receive clock domain
  logic       rx_valid, rx_error;
  logic [7:0] rx_data;
  (* async_reg = "true" *) logic [1:0] rx_reset_sync;

  initial rx_reset_sync = '1;

  always_ff @(posedge rgmii_rxc) rx_reset_sync <= {rx_reset_sync[0], receive_rst};

  tf_eth_rgmii_rx rgmii_rx (
    .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
    .data_valid(rx_valid), .data_error(rx_error), .data(rx_data)
  );

  logic        byte_room, descriptor_room, byte_write, descriptor_write;
  logic [7:0]  byte_data;
  logic [11:0] descriptor_data;
  logic        good_toggle, crc_toggle, drop_toggle;
  logic [3:0]  inband_status;

  tf_eth_rx_mac rx_mac (
    .clk(rgmii_rxc), .rst(rx_reset_sync[1]),
    .data_valid(rx_valid), .data_error(rx_error), .data(rx_data),
    .byte_room, .descriptor_room, .byte_write, .byte_data,
    .descriptor_write, .descriptor(descriptor_data),
    .good_toggle, .crc_toggle, .drop_toggle, .inband_status
  );

  // receive clock alive
  logic [3:0] rx_clock_count;

  initial rx_clock_count = '0;

  always_ff @(posedge rgmii_rxc) rx_clock_count <= rx_clock_count + 4'd1;

  // frame FIFO
  logic        descriptor_ready, descriptor_take, byte_take;
  logic [11:0] descriptor;
  logic [7:0]  byte_out;

  tf_eth_rx_fifo rx_fifo (
    .write_clk(rgmii_rxc), .byte_write, .byte_data, .descriptor_write, .descriptor_data,
    .byte_room, .descriptor_room,
    .read_clk(clk), .descriptor_ready, .descriptor, .descriptor_take, .byte_take, .byte_out
  );

  // receive events and status into the Ethernet clock domain
  logic [3:0] toggle_meta, toggle_sync, toggle_seen, inband_meta, inband_sync;
  logic [7:0] alive_count;

  initial begin
    toggle_meta = '0;
    toggle_sync = '0;
    toggle_seen = '0;
    inband_meta = '0;
    inband_sync = '0;
    alive_count = '1;
    link_up     = 1'b0;
  end

  always_ff @(posedge clk) begin
    toggle_meta <= {rx_clock_count[3], drop_toggle, crc_toggle, good_toggle};
    toggle_sync <= toggle_meta;
    toggle_seen <= toggle_sync;
    inband_meta <= inband_status;
    inband_sync <= inband_meta;
  end

  // Receive clock alive. Bit 3 of the counter toggles every 8 receive cycles, that is every
  // 64 ns at 125 MHz, 320 ns at 25 MHz and 3.2 us at 2.5 MHz. We ask for two toggles less than
  // 255 cycles apart and the last one less than 255 cycles old, because a single toggle would
  // show a 2.5 MHz clock as running for 2 us out of every 3.2 us. The level leaves from a
  // register, since it crosses into the management clock.
  always_ff @(posedge clk) begin
    if (toggle_sync[3] != toggle_seen[3]) begin
      alive_count <= '0;
      link_up     <= alive_count != '1;
    end else begin
      if (alive_count != '1) alive_count <= alive_count + 8'd1;
      else link_up <= 1'b0;
    end
  end

  logic [2:0] received;

  assign received = toggle_sync[2:0] ^ toggle_seen[2:0];

  // protocol engine
  logic        engine_ready, frame_valid, frame_first, frame_last;
  logic [7:0]  frame_byte;

  tf_eth_rx_reader rx_reader (
    .clk, .rst(reader_rst), .engine_ready,
    .descriptor_ready, .descriptor, .descriptor_take, .byte_take, .byte_out,
    .frame_valid, .frame_first, .frame_last, .frame_byte
  );

  logic [47:0] our_mac, event_mac;
  logic [31:0] our_ip, event_ip;
  logic [15:0] event_port;
  logic        event_enable, bridge_busy;
  logic        access_valid, access_write, access_done, access_error;
  logic [7:0]  access_offset;
  logic [31:0] access_wdata, access_rdata;
  logic        engine_request, engine_done, event_request, event_done;
  frame_t      engine_frame, event_frame;
  logic [8:0]  payload_address;
  logic [31:0] request_word, reply_word, event_word;
  logic        count_ignored, count_repeated, count_malformed;
  logic        count_error, count_abandoned, frame_sent;
  logic        mdio_out, mdio_drive;

  tf_eth_engine engine (
    .clk, .rst(engine_rst), .parser_rst, .our_mac, .our_ip,
    .engine_ready, .frame_valid, .frame_first, .frame_last, .frame_byte,
    .req_valid, .req_write, .req_addr, .req_wdata, .rsp_valid, .rsp_status, .rsp_rdata,
    .bridge_busy,
    .access_valid, .access_write, .access_offset, .access_wdata,
    .access_done, .access_error, .access_rdata,
    .tx_request(engine_request), .tx_frame(engine_frame), .tx_done(engine_done),
    .payload_address, .request_word, .reply_word,
    .count_ignored, .count_repeated, .count_malformed
  );

  tf_eth_registers registers (
    .clk, .rst(registers_rst),
    .access_valid, .access_write, .access_offset, .access_wdata,
    .access_done, .access_error, .access_rdata,
    .our_mac, .our_ip, .event_mac, .event_ip, .event_port, .event_enable,
    .link_up, .inband_status(inband_sync), .bridge_busy,
    .phy_mdc, .mdio_out, .mdio_drive, .mdio_in(phy_mdio),
    .count({count_error || count_abandoned, count_malformed, count_repeated, count_ignored,
            received[1], received[2], frame_sent, received[0]})
  );

  tf_eth_events events (
    .clk, .rst(events_rst), .enable(event_enable),
    .event_mac, .event_ip, .event_port,
    .event_valid, .event_data, .event_pending, .event_free,
    .tx_request(event_request), .tx_frame(event_frame), .tx_done(event_done),
    .payload_address, .event_word,
    .count_error, .count_abandoned
  );

  // transmit
  logic       tx_enable;
  logic [7:0] tx_data;

  tf_eth_tx tx (
    .clk, .rst(tx_rst), .our_mac, .our_ip,
    .engine_request, .engine_frame, .engine_done,
    .event_request, .event_frame, .event_done,
    .payload_address, .request_word, .reply_word, .event_word,
    .tx_enable, .tx_data, .frame_sent
  );

  tf_eth_rgmii_tx rgmii_tx (
    .clk, .clk90, .enable(tx_enable), .data(tx_data),
    .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd)
  );

  // PHY reset, held from configuration until PHY_RESET_CYCLES cycles outside Ethernet reset
  // have passed and never again, so later Ethernet resets keep the link
  localparam int PHY_COUNT_BITS = $clog2(PHY_RESET_CYCLES + 1);

  logic [PHY_COUNT_BITS-1:0] phy_reset_count;

  initial begin
    phy_reset_count = '0;
    phy_reset_n     = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!phy_rst && !phy_reset_n) phy_reset_count <= phy_reset_count + 1'b1;
    phy_reset_n <= phy_reset_n || phy_reset_count == PHY_COUNT_BITS'(PHY_RESET_CYCLES);
  end

  assign phy_mdio = mdio_drive ? mdio_out : 1'bz;

endmodule
