// Output lane: a core-to-frame FIFO and an ODDR71B, sending idle, the link ID word and data.
// The core writes this lane's six bits of frame 1 and of frame 2 of every output word, each
// entry tagged with the lap of its write pointer. The frame side starts reading at the output
// start frame and then reads one entry per frame without looking at a flag, so the start
// setting alone fixes the latency. Each entry's tag is checked at the falling frame clock edge
// before the serializer takes it, and an entry that was not written at least three bits
// earlier in the current lap goes out as the idle frame, so a stale word is never sent. A
// frame 2 goes out as data only after its frame 1 did, so a word is sent whole or not at all.
module tf_out_lane
  import tf_pkg::*;
#(
  parameter int LANE = 0
) (
  // core side
  input  logic        clk,
  input  logic        restart,      // core reset or resync, a cycle late
  input  logic        out_valid,
  input  logic [5:0]  frame1_bits,
  input  logic [5:0]  frame2_bits,

  // frame side
  input  logic        eclk,
  input  logic        frame_clk,
  input  logic        frame_rst,
  input  logic        frame_restart,
  input  logic        send_id,
  input  logic        send_data,
  input  logic        send_first,
  input  logic        send_start,
  input  logic [5:0]  board,
  input  logic        prbs_mode,
  output logic        pad,

  // status
  output logic [4:0]  start_occupancy,
  output logic        start_error,
  input  logic        clear_slips,
  output logic [15:0] slips
);

  logic [7:0] memory [32];   // {written, lap, bits}

  // Core side: frame 1 in the out_valid cycle, frame 2 in the next. Until the first word of a
  // run, entry 0 is rewritten as not written, so a start before that word reads a stale tag,
  // and so does the previous run's read when it reaches entry 0 after the core resync.
  logic [5:0] write_pointer, write_gray, frame2_held;
  logic       frame2_pending, started;
  logic [5:0] write_bits, write_next;

  assign write_bits = out_valid ? frame1_bits : frame2_held;
  assign write_next = write_pointer + 6'd1;

  // The pointer stays at 0 until the first word, so the entry address never depends on the
  // word's strobe, which comes late in the cycle.
  logic writing;

  assign writing = out_valid || frame2_pending;

  always_ff @(posedge clk) begin
    if (writing || !started) memory[write_pointer[4:0]] <= writing ? {1'b1, write_pointer[5], write_bits} : '0;

    if (restart) begin
      write_pointer  <= '0;
      write_gray     <= '0;
      frame2_pending <= 1'b0;
      started        <= 1'b0;
    end else begin
      frame2_pending <= out_valid;
      if (out_valid) started <= 1'b1;
      if (out_valid || frame2_pending) begin
        write_pointer <= write_next;
        write_gray    <= write_next ^ (write_next >> 1);
      end
    end
    if (out_valid) frame2_held <= frame2_bits;
  end

  // write pointer into the frame domain, status only
  (* async_reg = "true" *) logic [5:0] gray_meta, gray_sync;
  logic [5:0] written;

  always_ff @(posedge frame_clk) begin
    gray_meta <= write_gray;
    gray_sync <= gray_meta;
  end

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int bit_index = 4; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    return binary;
  endfunction

  assign written = gray_to_binary(gray_sync);

  // frame side
  logic [5:0] read_pointer;
  logic [7:0] entry;
  logic [6:0] prbs, prbs_next, id_frame, data_frame, other_frame, frame;
  logic       early_stale, use_data, frame1_sent;

  // slip count, kept through a frame reset and stopped at 65535 by the carry out of its sum
  /* verilator lint_off PROCASSINIT */
  logic [15:0] slip_count = '0;
  /* verilator lint_on PROCASSINIT */

  logic [16:0] slip_sum;

  assign slip_sum = {1'b0, slip_count} + 17'd1;

  assign entry = memory[read_pointer[4:0]];

  // The tag is taken three bits before the serializer takes the entry, so an accepted entry
  // was written at least that long before its read. The path to the serializer is half a frame.
  always_ff @(negedge frame_clk) early_stale <= !entry[7] || entry[6] != read_pointer[5];

  // PRBS-7 in time order, prbs[6] first: each bit is the XOR of the bits six and seven before
  always_comb begin
    prbs_next[6] = prbs[5] ^ prbs[6];
    for (int bit_index = 5; bit_index >= 1; bit_index--)
      prbs_next[bit_index] = prbs[bit_index - 1] ^ prbs[bit_index];
    prbs_next[0] = prbs_next[6] ^ prbs[0];
  end

  function automatic logic [6:0] with_parity(input logic [5:0] data, input logic odd);
    return {data, odd ^ (^data)};
  endfunction

  assign id_frame   = send_first ? with_parity(board, 1'b1) : with_parity(6'(LANE), 1'b0);
  assign data_frame = with_parity(entry[5:0], send_first);

  // Everything but the tag is settled before the falling edge, so the tag chooses between two
  // frames with one LUT in the half frame before the serializer takes them.
  always_comb begin
    if (frame_rst)      other_frame = send_first ? IDLE_FRAME1 : IDLE_FRAME2;
    else if (prbs_mode) other_frame = prbs;
    else if (send_id)   other_frame = id_frame;
    else                other_frame = send_first ? IDLE_FRAME1 : IDLE_FRAME2;
  end

  // After the core resync entry 0 is rewritten as not written while entry 1 can still carry
  // the written tag of the old lap. Frame 2 therefore also waits for its own frame 1.
  assign use_data = !frame_rst && !prbs_mode && send_data && (send_first || frame1_sent);
  assign frame    = (use_data && !early_stale) ? data_frame : other_frame;

  always_ff @(posedge frame_clk) begin
    if (frame_rst || frame_restart) begin
      read_pointer    <= '0;
      start_occupancy <= '0;
      start_error     <= 1'b0;
    end else if (send_data) begin
      read_pointer <= read_pointer + 6'd1;
      if (send_start) begin
        start_occupancy <= 5'(written - read_pointer);
        start_error     <= early_stale;
      end
    end

    frame1_sent <= send_first && use_data && !early_stale;

    if (frame_rst) prbs <= '1;
    else if (prbs_mode) prbs <= prbs_next;

    if (clear_slips) slip_count <= '0;
    else if (!frame_rst && send_data && !send_start && send_first && early_stale && !slip_sum[16])
      slip_count <= slip_sum[15:0];
  end

  assign slips = slip_count;

  ODDR71B serializer (
    .SCLK(frame_clk),
    .ECLK(eclk),
    .RST(1'b0),
    .D0(frame[6]),
    .D1(frame[5]),
    .D2(frame[4]),
    .D3(frame[3]),
    .D4(frame[2]),
    .D5(frame[1]),
    .D6(frame[0]),
    .Q(pad)
  );

endmodule
