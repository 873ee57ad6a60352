// Host access to the window tables.
// A request in the window region takes its table for one cycle that the pipeline leaves
// free and answers five cycles after that access. The requested half of the entry passes a
// register beside its table and two levels of registered OR on its way to host_rdata.
module tf_window_host
  import tf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   pipeline_next,  // the pipeline reads the tables next cycle

  // host bus
  input  logic                   host_valid,
  input  logic                   host_write,
  input  logic [31:0]            host_addr,
  /* verilator lint_off UNUSEDSIGNAL */  // tables are 18 bits wide, upper bits are dropped
  input  logic [31:0]            host_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   host_done,
  output logic                   host_error,
  output logic [31:0]            host_rdata,

  // tables
  output logic [PAIRS-1:0]       table_select,     // both table ports belong to the host
  output logic                   table_access,     // every table reads table_address
  output logic [9:0]             table_address,
  output logic                   table_write,
  output logic [17:0]            table_write_data,
  input  logic [PAIRS-1:0][1:0][17:0] table_read_data  // eta half, phi half
);

  localparam int GROUPS = 8;
  localparam int GROUP_SIZE = PAIRS / GROUPS;

  // decode
  logic       owned, known;
  logic [5:0] pair;

  assign owned = host_addr[31:24] == HOST_REGION_WINDOW;
  assign pair  = host_addr[15:10];
  assign known = host_addr[23:16] == 8'h00 && pair < 6'(PAIRS);

  logic [PAIRS-1:0] target;

  always_ff @(posedge clk) begin
    if (host_valid && owned) begin
      table_address    <= host_addr[9:0];
      table_write      <= host_write;
      table_write_data <= host_wdata[17:0];
      for (int p = 0; p < PAIRS; p++) target[p] <= pair == 6'(p);
    end
  end

  // read select, free running
  // Every table first puts the requested half into its own register, so that only
  // registers travel to the group selects.
  logic [PAIRS-1:0][17:0]  pair_data;
  logic [GROUPS-1:0][17:0] group_value, group_data;
  logic [17:0]             read_value;

  always_comb begin
    group_value = '0;
    for (int p = 0; p < PAIRS; p++) group_value[p / GROUP_SIZE] |= pair_data[p];
    read_value = '0;
    for (int g = 0; g < GROUPS; g++) read_value |= group_data[g];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      // a copy first, because Icarus rejects a select after a variable index
      logic [1:0][17:0] halves;
      halves = table_read_data[p];
      pair_data[p] <= target[p] ? halves[table_address[9]] : '0;
    end
    group_data <= group_value;
  end

  // request sequence
  // The pending flag starts clear, so the first reset after configuration answers nothing.
  /* verilator lint_off PROCASSINIT */  // configuration value, then driven by the sequence
  logic       pending = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic       refused, issued;
  logic [4:0] stage;

  always_ff @(posedge clk) begin
    host_done    <= 1'b0;
    host_error   <= 1'b0;
    table_select <= '0;
    table_access <= 1'b0;
    stage        <= {stage[3:0], 1'b0};

    if (rst) begin
      // a request pending or arriving in reset is refused, still answered once
      if (pending || (host_valid && owned)) begin
        host_done  <= 1'b1;
        host_error <= 1'b1;
        host_rdata <= '0;
      end
      pending <= 1'b0;
      refused <= 1'b0;
      issued  <= 1'b0;
      stage   <= '0;
    end else if (host_valid && owned) begin
      pending <= 1'b1;
      refused <= !known;
      issued  <= 1'b0;
    end else if (pending && refused) begin
      host_done  <= 1'b1;
      host_error <= 1'b1;
      host_rdata <= '0;
      pending    <= 1'b0;
    end else if (pending && !issued && !pipeline_next) begin
      table_select <= target;
      table_access <= 1'b1;
      stage[0]     <= 1'b1;
      issued       <= 1'b1;
    end else if (stage[4]) begin
      host_done  <= 1'b1;
      host_rdata <= 32'(read_value);
      pending    <= 1'b0;
      issued     <= 1'b0;
    end
  end

endmodule
