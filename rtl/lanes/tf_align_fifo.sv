// Alignment FIFO of one lane, from its side's frame clock to the core clock.
// The receiver writes one entry per frame, {up, frame}, frame 1 at even addresses. The core
// side never looks at a flag to read: the release logic loads entries on a fixed cadence, and
// the Gray write pointer crosses through two flops only to measure the occupancy. A check in
// the last slot of the ID crossing, and a watch in every later one, take the lane down when
// the occupancy leaves its window.
module tf_align_fifo (
  // write side, frame clock
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        write_restart,
  input  logic        write,
  input  logic        write_rewind,
  input  logic [7:0]  write_data,

  // read side, core clock
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic        load,
  input  logic        load_first,
  input  logic        check,
  input  logic        watch,
  input  logic [5:0]  occupancy_min,
  input  logic [5:0]  occupancy_max,
  output logic [6:0]  frame,
  output logic        lane_up,

  // status
  output logic [5:0]  occupancy,
  output logic [5:0]  check_occupancy,
  output logic        checked,
  output logic        link_error,
  input  logic        clear_underflows,
  output logic [15:0] underflows
);

  logic [7:0] memory [32];

  // Write side. A frame reset alone leaves the core reading on, so the pointer keeps its pace
  // through the reset and fills the entries with the lane down. Restarting it there instead
  // could put old entries, marked up, under the running read. Only a resync restarts it.
  /* verilator lint_off PROCASSINIT */
  logic [5:0] write_pointer = '0, write_gray = '0;
  /* verilator lint_on PROCASSINIT */

  logic [5:0] write_next;
  logic       writing;
  logic [7:0] entry_in;

  assign writing    = write || write_rst;
  assign entry_in   = {write_data[7] && !write_rst, write_data[6:0]};
  assign write_next = (write_rewind && !write_rst) ? '0 : write_pointer + 6'd1;

  always_ff @(posedge write_clk) begin
    if (write_restart) write_pointer <= '0;
    else if (writing) write_pointer <= write_next;
  end

  // The entry and the pointer copy for the core side are written at the falling edge, half a
  // frame after the gearbox word, because a full frame more would add to the latency.
  always_ff @(negedge write_clk) begin
    if (writing) memory[write_pointer[4:0]] <= entry_in;

    if (write_restart) write_gray <= '0;
    else if (writing) write_gray <= write_next ^ (write_next >> 1);
  end

  // write pointer into the core domain, status only
  (* async_reg = "true" *) logic [5:0] gray_meta, gray_sync;
  logic [5:0] written;

  always_ff @(posedge clk) begin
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

  // read side
  logic [5:0] read_pointer, level;
  logic [7:0] entry;
  logic       lane_ok, in_window, ok_now;

  assign entry     = memory[read_pointer[4:0]];
  assign level     = written - read_pointer;
  assign in_window = level >= occupancy_min && level <= occupancy_max;
  assign ok_now    = check ? in_window : lane_ok && !(watch && level[5]);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      read_pointer    <= '0;
      frame           <= '0;
      lane_up         <= 1'b0;
      lane_ok         <= 1'b0;
      checked         <= 1'b0;
      check_occupancy <= '0;
      occupancy       <= '0;
    end else begin
      lane_ok <= ok_now;
      if (load) begin
        frame        <= entry[6:0];
        read_pointer <= read_pointer + 6'd1;
      end
      // Up comes with frame 1 and falls with a frame 2 marked down, which the core sees in
      // slot 1. That is the crossing into which a frame reset of the lane's side has cut.
      if (load && load_first) lane_up <= entry[7] && ok_now;
      else if (load) lane_up <= lane_up && entry[7] && ok_now;
      if (check) begin
        checked         <= 1'b1;
        check_occupancy <= level;
      end
      if (check || watch) occupancy <= level;
    end
  end

  assign link_error = checked && !lane_ok;

  // A negative level means a read overtook its write. The count is kept through a core reset.
  /* verilator lint_off PROCASSINIT */
  logic [15:0] underflow_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (clear_underflows) underflow_count <= '0;
    else if (!rst && watch && checked && level[5] && underflow_count != '1)
      underflow_count <= underflow_count + 16'd1;
  end

  assign underflows = underflow_count;

endmodule
