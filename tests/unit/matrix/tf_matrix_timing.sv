// Input and output registers around tf_matrix, so out-of-context timing sees its input paths
module tf_matrix_timing
  import tf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   run,
  input  logic                   early_valid,
  input  record_t [STUBS-1:0]    early,
  input  logic                   record_valid,
  input  record_t [STUBS-1:0]    record,
  input  logic                   crossing_error,
  input  logic [1:0]             bxn,
  output logic                   match_valid,
  output logic [PAIRS-1:0][3:0]  accept,
  output record_t [STUBS-1:0]    current,
  output record_t [STUBS-1:0]    previous,
  output logic                   match_error,
  output logic [1:0]             match_bxn,
  input  logic                   host_valid,
  input  logic                   host_write,
  input  logic [31:0]            host_addr,
  input  logic [31:0]            host_wdata,
  output logic                   host_done,
  output logic                   host_error,
  output logic [31:0]            host_rdata
);

  logic                  rst_q, run_q, early_valid_q, record_valid_q, crossing_error_q;
  record_t [STUBS-1:0]   early_q, record_q;
  logic [1:0]            bxn_q;
  logic                  host_valid_q, host_write_q;
  logic [31:0]           host_addr_q, host_wdata_q;
  logic                  match_valid_d, match_error_d, host_done_d, host_error_d;
  logic [PAIRS-1:0][3:0] accept_d;
  record_t [STUBS-1:0]   current_d, previous_d;
  logic [1:0]            match_bxn_d;
  logic [31:0]           host_rdata_d;

  always_ff @(posedge clk) begin
    rst_q            <= rst;
    run_q            <= run;
    early_valid_q    <= early_valid;
    early_q          <= early;
    record_valid_q   <= record_valid;
    record_q         <= record;
    crossing_error_q <= crossing_error;
    bxn_q            <= bxn;
    host_valid_q     <= host_valid;
    host_write_q     <= host_write;
    host_addr_q      <= host_addr;
    host_wdata_q     <= host_wdata;
    match_valid      <= match_valid_d;
    accept           <= accept_d;
    current          <= current_d;
    previous         <= previous_d;
    match_error      <= match_error_d;
    match_bxn        <= match_bxn_d;
    host_done        <= host_done_d;
    host_error       <= host_error_d;
    host_rdata       <= host_rdata_d;
  end

  tf_matrix matrix (
    .clk, .rst(rst_q), .run(run_q),
    .early_valid(early_valid_q), .early(early_q),
    .record_valid(record_valid_q), .record(record_q),
    .crossing_error(crossing_error_q), .bxn(bxn_q),
    .match_valid(match_valid_d), .accept(accept_d), .current(current_d), .previous(previous_d),
    .match_error(match_error_d), .match_bxn(match_bxn_d),
    .host_valid(host_valid_q), .host_write(host_write_q), .host_addr(host_addr_q),
    .host_wdata(host_wdata_q),
    .host_done(host_done_d), .host_error(host_error_d), .host_rdata(host_rdata_d)
  );

endmodule
