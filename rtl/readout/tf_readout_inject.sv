// Injection buffer: 512 crossings of the 26 lane words, played in place of the lanes.
// Each of the 13 block RAMs holds the 14-bit words of two lanes and reads through its output
// register. The player reads the next crossing in slot 0 and loads it at the end of slot 2,
// so frame 1 goes out in slot 0 and frame 2 in slots 1 and 2, as the alignment FIFOs present
// them. The host reads in the other slots and writes at any time.
module tf_readout_inject (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [1:0]           in_slot,

  input  logic                 enable,
  input  logic                 restart,      // play from crossing 0 at the next crossing
  output logic                 started,      // high in the slot 0 that presents crossing 0
  output logic                 inject_enable,
  output logic [25:0][6:0]     inject_frame,

  // host
  input  logic                 host_write,
  input  logic                 host_read,
  input  logic [12:0]          host_address,  // {crossing, lane pair}
  input  logic [27:0]          host_write_data,
  output logic                 host_read_done,
  output logic [27:0]          host_read_data
);

  localparam int PAIRS = 13;

  logic [8:0]  play, address;
  logic        playing, from_start, host_slot, taking, restart_pending, loading_start;
  logic [3:0]  host_pair;

  assign host_pair  = host_address[3:0];
  assign host_slot  = in_slot != 2'd0;
  assign from_start = !playing || restart_pending;
  assign address    = in_slot == 2'd0 ? (from_start ? '0 : play) : host_address[12:4];

  // memories
  logic [PAIRS-1:0][27:0] read_data;

  // A host write to the entry being played leaves that crossing's frames undefined.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    (* no_rw_check *)
    logic [27:0] words [512];
    logic [27:0] word_read;

    always_ff @(posedge clk) begin
      if (host_write && host_pair == 4'(p)) words[host_address[12:4]] <= host_write_data;
      word_read    <= words[address];
      read_data[p] <= word_read;
    end
  end

  // player
  logic [PAIRS-1:0][27:0] current;

  always_ff @(posedge clk) begin
    started <= 1'b0;
    if (restart) restart_pending <= 1'b1;

    if (in_slot == 2'd0) begin
      taking        <= enable;
      loading_start <= from_start;
      play          <= (from_start ? 9'd0 : play) + 9'd1;
      if (!restart) restart_pending <= 1'b0;
    end

    if (in_slot == 2'd2) begin
      current       <= read_data;
      inject_enable <= taking;
      playing       <= taking;
      started       <= taking && loading_start;
    end

    if (rst) begin
      restart_pending <= 1'b0;
      playing         <= 1'b0;
      inject_enable   <= 1'b0;
      taking          <= 1'b0;
    end
  end

  // lane l is in pair l / 2, odd lanes in the upper half
  for (genvar l = 0; l < 26; l++) begin : g_lane
    logic [13:0] lane_word;

    assign lane_word       = current[l / 2][(l % 2) * 14 +: 14];
    assign inject_frame[l] = in_slot == 2'd0 ? lane_word[13:7] : lane_word[6:0];
  end

  // host reads wait for a slot the player leaves free
  logic       host_waiting;
  logic [1:0] host_issued;

  always_ff @(posedge clk) begin
    host_issued    <= {host_issued[0], 1'b0};
    host_read_done <= 1'b0;
    if (host_read) host_waiting <= 1'b1;
    if ((host_read || host_waiting) && host_slot) begin
      host_waiting   <= 1'b0;
      host_issued[0] <= 1'b1;
    end
    if (host_issued[1]) begin
      host_read_done <= 1'b1;
      host_read_data <= read_data[host_pair];
    end
    if (rst) begin
      host_waiting <= 1'b0;
      host_issued  <= '0;
    end
  end

endmodule
