// One pair of the matrix, window table, extrapolation units and cells, between registers
module tf_pair_timing
  import tf_pkg::*;
(
  input  logic                clk,
  input  logic [8:0]          window_index,
  input  logic signed [5:0]   bend,
  input  logic [5:0]          bend_magnitude,
  input  logic                host_select,
  input  logic [9:0]          host_address,
  input  logic                host_write,
  input  logic [17:0]         host_write_data,
  input  logic                source_present,
  input  logic [11:0]         source_phi,
  input  logic [5:0]          source_eta,
  input  logic                record_valid,
  input  record_t [1:0]       target,
  input  logic                history_keep,
  input  logic                history_clear,
  output logic [1:0][17:0]    table_entry,
  output logic [3:0]          accept
);

  logic [8:0]        window_index_q;
  logic signed [5:0] bend_q;
  logic [5:0]        bend_magnitude_q;
  logic              host_select_q, host_write_q;
  logic [9:0]        host_address_q;
  logic [17:0]       host_write_data_q;
  logic              source_present_q;
  logic [11:0]       source_phi_q;
  logic [5:0]        source_eta_q;
  logic              record_valid_q, history_keep_q, history_clear_q;
  record_t [1:0]     target_q;
  logic [17:0]       phi_entry, eta_entry;
  logic [3:0]        accept_d;

  always_ff @(posedge clk) begin
    window_index_q    <= window_index;
    bend_q            <= bend;
    bend_magnitude_q  <= bend_magnitude;
    host_select_q     <= host_select;
    host_address_q    <= host_address;
    host_write_q      <= host_write;
    host_write_data_q <= host_write_data;
    source_present_q  <= source_present;
    source_phi_q      <= source_phi;
    source_eta_q      <= source_eta;
    record_valid_q    <= record_valid;
    target_q          <= target;
    history_keep_q    <= history_keep;
    history_clear_q   <= history_clear;
    table_entry       <= {eta_entry, phi_entry};
    accept            <= accept_d;
  end

  logic [13:0] phi_lower, phi_upper;
  logic [9:0]  eta_lower, eta_upper;

  tf_window_table window_table (
    .clk, .read_address(host_select_q ? host_address_q[8:0] : window_index_q),
    .host_select(host_select_q), .host_address(host_address_q), .host_write(host_write_q),
    .host_write_data(host_write_data_q),
    .phi_entry, .eta_entry
  );

  tf_extrapolation unit (
    .clk, .bend(bend_q), .bend_magnitude(bend_magnitude_q),
    .phi_entry, .eta_entry,
    .source_present(source_present_q), .source_phi(source_phi_q), .source_eta(source_eta_q),
    .phi_lower, .phi_upper, .eta_lower, .eta_upper
  );

  tf_cell_group cells (
    .clk, .record_valid(record_valid_q), .target(target_q),
    .history_keep(history_keep_q), .history_clear(history_clear_q),
    .phi_lower, .phi_upper, .eta_lower, .eta_upper,
    .accept(accept_d)
  );

endmodule
