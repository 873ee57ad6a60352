// Local tables of one CSC station
//
// The two 8K x 16 tables of a station's stubs share one 16K x 16 memory, the
// first stub's table in the lower half, so each output bit has one 16K x 1
// block RAM for both stubs. In the frame 1 cycle port A looks up the first
// stub and port B the second stub. Port B serves the host in slot 2, when no
// lookup is made. Only the first stub's local phi leaves without the block
// RAM's output register, because its SRAM address goes out a cycle after frame 1.
module tf_csc_local_table (
  input  logic        clk,
  input  logic        frame1,

  // lookups
  input  logic [12:0] first_entry,
  input  logic [12:0] second_entry,
  output logic [9:0]  first_phi,    // cycles 1 and 2
  output logic [5:0]  first_bend,   // cycle 2
  output logic [15:0] second_data,  // cycle 2

  // host
  input  logic        host_enable,
  input  logic        host_write,
  input  logic        host_table,
  input  logic [12:0] host_entry,
  input  logic [15:0] host_wdata,
  output logic [15:0] host_rdata
);

  logic [13:0] port_b_entry;
  logic        port_b_enable;

  assign port_b_entry  = frame1 ? {1'b1, second_entry} : {host_table, host_entry};
  assign port_b_enable = frame1 || host_enable;

  // The host read data passes one more register, which keeps the host's central
  // read mux from pulling port B's output register away from its block RAM.
  always_ff @(posedge clk) begin
    host_rdata <= second_data;
  end

`ifdef SYNTHESIS
  logic [13:0] port_a_entry;

  assign port_a_entry = {1'b0, first_entry};

  // Yosys infers these block RAMs without their output registers, whose absence leaves
  // 4.3 ns of clock to output and little time to reach a fabric register.
  for (genvar b = 0; b < 16; b++) begin : g_bit
    logic read_a, read_b;

    /* verilator lint_off PINCONNECTEMPTY */  // wide data pins unused in x1 mode
    DP16KD #(
      .DATA_WIDTH_A(1), .DATA_WIDTH_B(1),
      .REGMODE_A(b < 6 ? "OUTREG" : "NOREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .GSR("DISABLED")
    ) block_ram (
      .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
      .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0),
      .DIA5(1'b0), .DIA4(1'b0), .DIA3(1'b0), .DIA2(1'b0), .DIA1(1'b0), .DIA0(1'b0),
      .ADA13(port_a_entry[13]), .ADA12(port_a_entry[12]), .ADA11(port_a_entry[11]),
      .ADA10(port_a_entry[10]), .ADA9(port_a_entry[9]), .ADA8(port_a_entry[8]),
      .ADA7(port_a_entry[7]), .ADA6(port_a_entry[6]), .ADA5(port_a_entry[5]),
      .ADA4(port_a_entry[4]), .ADA3(port_a_entry[3]), .ADA2(port_a_entry[2]),
      .ADA1(port_a_entry[1]), .ADA0(port_a_entry[0]),
      .CEA(frame1), .OCEA(1'b1), .CLKA(clk), .WEA(1'b0), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
      .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(read_a),
      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
      .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
      .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(host_wdata[b]),
      .ADB13(port_b_entry[13]), .ADB12(port_b_entry[12]), .ADB11(port_b_entry[11]),
      .ADB10(port_b_entry[10]), .ADB9(port_b_entry[9]), .ADB8(port_b_entry[8]),
      .ADB7(port_b_entry[7]), .ADB6(port_b_entry[6]), .ADB5(port_b_entry[5]),
      .ADB4(port_b_entry[4]), .ADB3(port_b_entry[3]), .ADB2(port_b_entry[2]),
      .ADB1(port_b_entry[1]), .ADB0(port_b_entry[0]),
      .CEB(port_b_enable), .OCEB(1'b1), .CLKB(clk), .WEB(host_enable && host_write),
      .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(), .DOB12(), .DOB11(), .DOB10(), .DOB9(),
      .DOB8(), .DOB7(), .DOB6(), .DOB5(), .DOB4(), .DOB3(), .DOB2(), .DOB1(), .DOB0(read_b)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    if (b < 6) begin : g_bend
      assign first_bend[b] = read_a;
    end else begin : g_phi
      assign first_phi[b - 6] = read_a;
    end

    assign second_data[b] = read_b;
  end
`else
  // behavioural branch with the same read and output registers
  // The ports never meet on one entry in one cycle, so the collision rule is
  // left open. Otherwise yosys keeps a second copy of the memory to model
  // read-old-data across ports, which doubles the block RAMs.
  (* no_rw_check *)
  logic [15:0] entries [16384];
  logic [15:0] first_data, port_b_data;

  always_ff @(posedge clk) begin
    if (frame1) first_data <= entries[{1'b0, first_entry}];
    first_bend <= first_data[5:0];
  end

  always_ff @(posedge clk) begin
    if (port_b_enable) begin
      if (host_enable && host_write) entries[port_b_entry] <= host_wdata;
      else port_b_data <= entries[port_b_entry];
    end
    second_data <= port_b_data;
  end

  assign first_phi = first_data[15:6];
`endif

endmodule
