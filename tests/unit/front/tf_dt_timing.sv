// One DT converter between input and output registers
module tf_dt_timing
  import tf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [5:0]  first_lane,
  input  logic [5:0]  second_lane,
  input  logic        frame1,
  input  logic        frame2,
  input  logic        early_load,
  input  logic        mid_load,
  input  logic        record_load,
  input  logic        run,
  input  logic        lane_error,
  input  logic [11:0] phi_scale,
  input  logic [11:0] phi_offset,
  input  logic [5:0]  bend_scale,
  input  logic [5:0]  eta,
  input  logic [1:0]  coarse_eta,
  output record_t     early,
  output record_t     record
);

  logic        rst_q, frame1_q, frame2_q, early_load_q, mid_load_q, record_load_q;
  logic        run_q, lane_error_q;
  logic [5:0]  first_lane_q, second_lane_q, bend_scale_q, eta_q;
  logic [11:0] phi_scale_q, phi_offset_q;
  logic [1:0]  coarse_eta_q;
  record_t     early_d, record_d;

  always_ff @(posedge clk) begin
    rst_q         <= rst;
    first_lane_q  <= first_lane;
    second_lane_q <= second_lane;
    frame1_q      <= frame1;
    frame2_q      <= frame2;
    early_load_q  <= early_load;
    mid_load_q    <= mid_load;
    record_load_q <= record_load;
    run_q         <= run;
    lane_error_q  <= lane_error;
    phi_scale_q   <= phi_scale;
    phi_offset_q  <= phi_offset;
    bend_scale_q  <= bend_scale;
    eta_q         <= eta;
    coarse_eta_q  <= coarse_eta;
    early         <= early_d;
    record        <= record_d;
  end

  tf_dt_converter converter (
    .clk, .rst(rst_q), .first_lane(first_lane_q), .second_lane(second_lane_q),
    .frame1(frame1_q), .frame2(frame2_q), .early_load(early_load_q), .mid_load(mid_load_q),
    .record_load(record_load_q), .run(run_q), .lane_error(lane_error_q),
    .phi_scale(phi_scale_q), .phi_offset(phi_offset_q), .bend_scale(bend_scale_q),
    .eta(eta_q), .coarse_eta(coarse_eta_q),
    .early(early_d), .record(record_d)
  );

endmodule
