// Receive parser: reads one frame at a time from the frame FIFO reader and decides whether it
// is an ARP request for our address, an ICMP echo request, a register request or something
// we ignore. It checks the IPv4 header checksum and the ICMP or UDP checksum on the fly,
// writes the IPv4 payload into the request buffer as big-endian words, and checks the
// structure of a register request word by word so that nothing is executed from a request
// that turns out to be malformed.
module tf_eth_parser
  import tf_eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] our_mac,
  input  logic [31:0] our_ip,

  input  logic        frame_valid,
  input  logic        frame_first,
  input  logic        frame_last,
  input  logic [7:0]  frame_byte,

  // request buffer, IPv4 payload from word 0
  output logic        buffer_write,
  output logic [8:0]  buffer_address,
  output logic [31:0] buffer_word,

  // one strobe per frame, fields held until the next frame
  output logic        parsed,
  output logic [1:0]  action,
  output logic [47:0] peer_mac,
  output logic [31:0] peer_ip,
  output logic [15:0] peer_port,
  output logic [10:0] message_length,   // ICMP message bytes
  output logic [15:0] icmp_checksum,    // of the echo reply
  output logic [15:0] sequence_number,
  output logic        request_short,
  output logic        request_malformed,
  output logic [8:0]  request_end       // buffer word after the last request word
);

  localparam logic [1:0] ACTION_IGNORE  = 2'd0;
  localparam logic [1:0] ACTION_ARP     = 2'd1;
  localparam logic [1:0] ACTION_ICMP    = 2'd2;
  localparam logic [1:0] ACTION_REQUEST = 2'd3;

  // Byte count, a one-hot marker of the header byte in hand, and the last six bytes. Both
  // counters rest at the first byte between frames, which the reader always leaves a gap for.
  logic [10:0] position, frame_length;
  logic [41:0] at;
  logic [39:0] history;
  logic [47:0] recent;

  initial begin
    position = '0;
    at       = 42'd1;
  end

  assign recent = {history, frame_byte};

  // header fields and checks
  logic        to_us, to_all, arp_ok, ip_ok, icmp_ok, port_ok;
  logic [15:0] ethertype, udp_length, udp_checksum, received_icmp_checksum, total_length;
  logic [7:0]  protocol;
  logic [19:0] ip_sum;
  logic        ip_word;

  assign ip_word = at[15] || at[17] || at[19] || at[21] || at[23] || at[25] || at[27] || at[29]
                || at[31] || at[33];

  // Addresses are compared in two steps: all bytes but the last in the cycle before, the last
  // byte as it arrives.
  logic mac_prefix_us, mac_prefix_all, ip_prefix, ip_match;

  assign ip_match = ip_prefix && frame_byte == our_ip[7:0];

  always_ff @(posedge clk) begin
    mac_prefix_us  <= recent[39:0] == our_mac[47:8];
    mac_prefix_all <= recent[39:0] == '1;
    ip_prefix      <= recent[23:0] == our_ip[31:8];
  end

  // fixed ARP fields, bytes 14 to 21: Ethernet, IPv4, lengths 6 and 4, request
  logic       arp_field;
  logic [7:0] arp_byte;

  assign arp_field = |at[21:14];

  always_comb begin
    arp_byte = 8'h00;
    if (at[15] || at[21]) arp_byte = 8'h01;
    if (at[16]) arp_byte = 8'h08;
    if (at[18]) arp_byte = 8'h06;
    if (at[19]) arp_byte = 8'h04;
  end

  // IPv4 payload, from byte 34 for the length given by the IPv4 header
  logic [10:0] l4_offset, l4_left, l4_length;
  logic        length_ok;
  logic [7:0]  l4_at;
  logic        l4_active, l4_more, l4_final, l4_payload, l4_complete;
  logic        l4_inside;
  logic [25:0] l4_sum;
  logic [15:0] l4_addend;    // added one cycle after it is chosen
  logic        l4_add;

  initial begin
    l4_active  = 1'b0;
    l4_payload = 1'b0;
  end

  assign l4_length = total_length[10:0] - 11'd20;
  assign length_ok = total_length >= 16'd28 && total_length <= 16'd1500;
  assign l4_inside = l4_active && l4_more;

  // request structure, checked one cycle after each word is complete
  typedef enum logic [1:0] {REQUEST_HEADER, REQUEST_OP, REQUEST_ADDRESS, REQUEST_DATA} request_state_t;

  request_state_t request_state;
  logic        request_bad, request_has_op, request_writing, word_ready;
  logic [11:0] request_remaining;
  logic [9:0]  request_data_words, request_reply_words;
  logic        request_long;    // a total above 1023, sticky
  logic [8:0]  request_words;
  logic [31:0] word;
  logic [3:0]  opcode;
  logic [11:0] count;
  logic [12:0] data_words_next, reply_words_next;

  assign opcode           = word[31:28];
  assign count            = word[27:16];
  assign data_words_next  = 13'(request_data_words) + 13'(count);
  assign reply_words_next = 13'(request_reply_words) + 13'd2 + (opcode == 4'd1 ? 13'(count) : 13'd0);

  // After the last byte: add the UDP pseudo header, then fold the sums and the ICMP reply
  // checksum with their end-around carries through one adder, two steps each, each result
  // taken from the register after the adder, and decide.
  typedef enum logic [1:0] {WAIT, PSEUDO, FOLD, DECIDE} finish_t;

  finish_t     finish;
  logic [2:0]  step;
  logic [15:0] pseudo_word, pseudo_held, ip_folded, l4_folded, inverted_icmp_checksum;
  logic [15:0] addend_a, addend_b;
  logic [16:0] partial, total;
  logic        frame_long_enough;

  always_ff @(posedge clk) begin
    buffer_write <= 1'b0;
    word_ready   <= 1'b0;
    l4_add       <= 1'b0;

    // A frame of any type can end, or be cut by a reset, short of the payload length in its
    // bytes 16 and 17. We close the payload between frames, because otherwise the next frame's
    // first byte would still be taken into the old payload's sum, buffer words and checks.
    if (!frame_valid) begin
      position   <= '0;
      at         <= 42'd1;
      l4_active  <= 1'b0;
      l4_payload <= 1'b0;
    end else begin
      position <= position + 11'd1;
      at       <= at << 1;
      history  <= recent[39:0];
      if (frame_last) frame_length <= position + 11'd1;

      if (frame_first) begin
        arp_ok              <= 1'b1;
        ip_ok               <= 1'b1;
        icmp_ok             <= 1'b1;
        port_ok             <= 1'b1;
        ip_sum              <= '0;
        l4_complete         <= 1'b0;
        l4_sum              <= '0;
        request_state       <= REQUEST_HEADER;
        request_bad         <= 1'b0;
        request_has_op      <= 1'b0;
        request_data_words  <= '0;
        request_reply_words <= '0;
        request_long        <= 1'b0;
        request_words       <= '0;
      end

      // Ethernet header
      if (at[5]) begin
        to_us  <= mac_prefix_us && frame_byte == our_mac[7:0];
        to_all <= mac_prefix_all && frame_byte == 8'hFF;
      end
      if (at[11]) peer_mac <= recent;
      if (at[13]) ethertype <= recent[15:0];

      // ARP request for our address
      if (arp_field && frame_byte != arp_byte) arp_ok <= 1'b0;
      if (at[31] && ethertype == ETHERTYPE_ARP) peer_ip <= recent[31:0];
      if (at[41] && !ip_match) arp_ok <= 1'b0;

      // IPv4 header: no options, no fragments, addressed to us
      if (at[14] && frame_byte != 8'h45) ip_ok <= 1'b0;
      if (at[17]) begin
        total_length <= recent[15:0];
        l4_left      <= recent[10:0] - 11'd20;
        l4_more      <= recent[10:0] != 11'd20;
        l4_final     <= recent[10:0] == 11'd21;
      end
      if (at[20] && frame_byte[5:0] != '0) ip_ok <= 1'b0;
      if (at[21] && frame_byte != '0) ip_ok <= 1'b0;
      if (at[23]) protocol <= frame_byte;
      if (at[29] && ethertype == ETHERTYPE_IPV4) peer_ip <= recent[31:0];
      if (at[33]) begin
        l4_active <= 1'b1;
        l4_offset <= '0;
        l4_at     <= 8'd1;
        if (!ip_match) ip_ok <= 1'b0;
      end
      if (ip_word) ip_sum <= ip_sum + 20'(recent[15:0]);

      // IPv4 payload into the request buffer, and its checksum
      if (l4_inside) begin
        l4_offset <= l4_offset + 11'd1;
        l4_at     <= l4_at << 1;
        l4_left   <= l4_left - 11'd1;
        l4_more   <= l4_left != 11'd1;
        l4_final  <= l4_left == 11'd2;
        if (l4_at[7]) l4_payload <= 1'b1;
        l4_add    <= l4_offset[0] || l4_final;
        l4_addend <= l4_offset[0] ? recent[15:0] : {frame_byte, 8'h00};
        if (l4_final) l4_complete <= 1'b1;
        if (l4_offset[1:0] == 2'd3 || l4_final) begin
          buffer_write   <= 1'b1;
          buffer_address <= l4_offset[10:2];
          unique case (l4_offset[1:0])
            2'd0: buffer_word <= {frame_byte, 24'h0};
            2'd1: buffer_word <= {recent[15:0], 16'h0};
            2'd2: buffer_word <= {recent[23:0], 8'h0};
            2'd3: buffer_word <= recent[31:0];
          endcase
        end
        if (l4_payload && l4_offset[1:0] == 2'd3) begin
          word_ready <= 1'b1;
          word       <= recent[31:0];
        end

        // ICMP echo request
        if (l4_at[0] && frame_byte != 8'd8) icmp_ok <= 1'b0;
        if (l4_at[1] && frame_byte != 8'd0) icmp_ok <= 1'b0;
        if (l4_at[3]) received_icmp_checksum <= recent[15:0];

        // UDP to the request port
        if (l4_at[1]) peer_port <= recent[15:0];
        if (l4_at[3] && recent[15:0] != REQUEST_PORT) port_ok <= 1'b0;
        if (l4_at[5]) udp_length <= recent[15:0];
        if (l4_at[7]) udp_checksum <= recent[15:0];
      end
    end

    // payload checksum one cycle behind the bytes, then the UDP pseudo header, each word
    // registered a cycle before it is chosen
    pseudo_held <= pseudo_word;
    if (l4_add) l4_sum <= l4_sum + 26'(l4_addend);
    if (finish == PSEUDO) begin
      l4_add    <= step != '0 && step != 3'd7 && protocol == PROTOCOL_UDP;
      l4_addend <= pseudo_held;
    end

    // request structure, one word at a time
    if (word_ready) begin
      request_words <= request_words + 9'd1;
      unique case (request_state)
        REQUEST_HEADER: begin
          sequence_number <= word[15:0];
          if (word[31:16] != REQUEST_MAGIC) request_bad <= 1'b1;
          request_state <= REQUEST_OP;
        end
        REQUEST_OP: begin
          request_has_op      <= 1'b1;
          request_writing     <= opcode == 4'd2;
          request_remaining   <= count;
          request_data_words  <= data_words_next[9:0];
          request_reply_words <= reply_words_next[9:0];
          if (data_words_next[12:10] != '0 || reply_words_next[12:10] != '0) request_long <= 1'b1;
          if ((opcode != 4'd1 && opcode != 4'd2) || word[15:0] != '0 || count == '0) request_bad <= 1'b1;
          request_state <= REQUEST_ADDRESS;
        end
        REQUEST_ADDRESS: begin
          request_state <= request_state_t'(request_writing ? REQUEST_DATA : REQUEST_OP);
        end
        REQUEST_DATA: begin
          request_remaining <= request_remaining - 12'd1;
          if (request_remaining == 12'd1) request_state <= REQUEST_OP;
        end
      endcase
    end
  end

  // The reply differs from the request in its type (8 to 0), so its checksum follows from
  // the request's by RFC 1624: ~(~checksum + ~0x0800).
  assign inverted_icmp_checksum = ~received_icmp_checksum;

  initial begin
    finish = WAIT;
    parsed = 1'b0;
  end

  always_comb begin
    unique case (step)
      3'd0:    pseudo_word = peer_ip[31:16];
      3'd1:    pseudo_word = peer_ip[15:0];
      3'd2:    pseudo_word = our_ip[31:16];
      3'd3:    pseudo_word = our_ip[15:0];
      3'd4:    pseudo_word = 16'(PROTOCOL_UDP);
      default: pseudo_word = udp_length;
    endcase

    unique case (step)
      3'd0:    {addend_a, addend_b} = {l4_sum[15:0], 6'd0, l4_sum[25:16]};
      3'd2:    {addend_a, addend_b} = {ip_sum[15:0], 12'd0, ip_sum[19:16]};
      3'd4:    {addend_a, addend_b} = {inverted_icmp_checksum, 16'hF7FF};
      default: {addend_a, addend_b} = {partial[15:0], 15'd0, partial[16]};
    endcase
  end

  assign total = 17'(addend_a) + 17'(addend_b);

  assign frame_long_enough = frame_length >= 11'd14 + total_length[10:0];

  // header verdicts, settled in the cycles after the last byte
  logic arp_hit, ip_hit, icmp_hit, udp_hit, udp_unchecked;

  always_ff @(posedge clk) begin
    arp_hit       <= ethertype == ETHERTYPE_ARP && (to_us || to_all) && arp_ok && frame_length >= 11'd42;
    ip_hit        <= ethertype == ETHERTYPE_IPV4 && to_us && ip_ok && length_ok && l4_complete
                  && frame_long_enough;
    icmp_hit      <= protocol == PROTOCOL_ICMP && icmp_ok;
    udp_hit       <= protocol == PROTOCOL_UDP && port_ok && udp_length == 16'(l4_length);
    udp_unchecked <= udp_checksum == '0;
  end

  always_ff @(posedge clk) begin
    parsed <= 1'b0;
    if (rst) begin
      finish <= WAIT;
    end else begin
      unique case (finish)
        WAIT: begin
          step <= '0;
          if (frame_valid && frame_last) finish <= PSEUDO;
        end
        PSEUDO: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            step   <= '0;
            finish <= FOLD;
          end
        end
        FOLD: begin
          partial <= total;
          step    <= step + 3'd1;
          if (step == 3'd2) l4_folded <= partial[15:0];
          if (step == 3'd4) ip_folded <= partial[15:0];
          if (step == 3'd6) begin
            icmp_checksum <= ~partial[15:0];
            finish        <= DECIDE;
          end
        end
        DECIDE: begin
          parsed            <= 1'b1;
          finish            <= WAIT;
          message_length    <= l4_length;
          request_short     <= udp_length < 16'd12;
          request_malformed <= request_bad || request_state != REQUEST_OP || !request_has_op
                            || udp_length[1:0] != 2'd0 || request_long
                            || request_data_words > 10'(DATA_WORDS)
                            || request_reply_words > 10'(PAYLOAD_WORDS - 1);
          request_end       <= request_words + 9'd2;
          if (arp_hit)
            action <= ACTION_ARP;
          else if (ip_hit && ip_folded == '1 && icmp_hit && l4_folded == '1)
            action <= ACTION_ICMP;
          else if (ip_hit && ip_folded == '1 && udp_hit && (udp_unchecked || l4_folded == '1))
            action <= ACTION_REQUEST;
          else
            action <= ACTION_IGNORE;
        end
        default: finish <= WAIT;
      endcase
    end
  end

endmodule
