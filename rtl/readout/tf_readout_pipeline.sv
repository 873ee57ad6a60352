// L1 pipeline of the readout, 512 crossings of stubs and output words in block RAM.
// The stubs and the output word of a crossing arrive several crossings apart, so each has
// its own memory and its own count of strobes since the core reset, and both counts name
// the same crossing. The event builder reads one whole crossing at a time.
module tf_readout_pipeline (
  input  logic              clk,
  input  logic              rst,
  input  logic              run,

  input  logic              stub_valid,
  input  logic [9:0][31:0]  stub_raw,
  input  logic [9:0]        stub_present,
  input  logic [9:0]        stub_error,
  input  logic              word_valid,
  input  logic [59:0]       word,

  // crossing numbers of the next stubs and the next word, and crossings since the release
  output logic [11:0]       stub_count,
  output logic [11:0]       word_count,
  output logic [9:0]        live_count,

  // builder, two cycles from read to the row
  input  logic              read,
  input  logic [8:0]        read_crossing,
  output logic [9:0][31:0]  row_raw,
  output logic [9:0]        row_present,
  output logic [9:0]        row_error,
  output logic [59:0]       row_word
);

  // counts
  always_ff @(posedge clk) begin
    if (rst) begin
      stub_count <= '0;
      word_count <= '0;
      live_count <= '0;
    end else begin
      if (stub_valid) stub_count <= stub_count + 12'd1;
      if (word_valid) word_count <= word_count + 12'd1;
      if (!run) live_count <= '0;
      else if (stub_valid && live_count != '1) live_count <= live_count + 10'd1;
    end
  end

  // stubs, DT stubs kept at 24 bits
  logic [307:0] stub_entry, stub_read, stub_row;
  logic [59:0]  word_read;

  for (genvar s = 0; s < 6; s++) begin : g_csc_entry
    assign stub_entry[307 - 32*s -: 32] = stub_raw[s];
  end

  for (genvar d = 0; d < 4; d++) begin : g_dt_entry
    assign stub_entry[115 - 24*d -: 24] = stub_raw[6 + d][23:0];
  end

  assign stub_entry[19:0] = {stub_present, stub_error};

  // The builder reads only crossings older than the one being written, so a read never
  // meets a write to its own address.
  (* no_rw_check *)
  logic [307:0] stub_memory [512];
  (* no_rw_check *)
  logic [59:0]  word_memory [512];

  always_ff @(posedge clk) begin
    if (stub_valid && !rst) stub_memory[stub_count[8:0]] <= stub_entry;
    if (read) stub_read <= stub_memory[read_crossing];
  end

  always_ff @(posedge clk) begin
    if (word_valid && !rst) word_memory[word_count[8:0]] <= word;
    if (read) word_read <= word_memory[read_crossing];
  end

  // block RAM output registers
  always_ff @(posedge clk) begin
    stub_row <= stub_read;
    row_word <= word_read;
  end

  for (genvar s = 0; s < 6; s++) begin : g_csc_row
    assign row_raw[s] = stub_row[307 - 32*s -: 32];
  end

  for (genvar d = 0; d < 4; d++) begin : g_dt_row
    assign row_raw[6 + d] = {8'd0, stub_row[115 - 24*d -: 24]};
  end

  assign {row_present, row_error} = stub_row[19:0];

endmodule
