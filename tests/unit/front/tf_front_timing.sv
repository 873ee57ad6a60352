// Input and output registers around tf_front, so out-of-context timing sees its input paths
module tf_front_timing
  import tf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         in_run,
  input  logic [1:0]                   in_slot,
  input  logic [LANES-1:0][6:0]        in_frame,
  input  logic [LANES-1:0]             in_lane_up,
  input  logic [LANES-1:0]             lane_enable,
  input  logic [1:0][11:0]             dt_phi_scale,
  input  logic [1:0][11:0]             dt_phi_offset,
  input  logic [1:0][5:0]              dt_bend_scale,
  input  logic [1:0][5:0]              dt_eta,
  input  logic [1:0][1:0]              dt_coarse_eta,
  output logic                         early_valid,
  output record_t [STUBS-1:0]          early,
  output logic                         record_valid,
  output record_t [STUBS-1:0]          record,
  output logic                         crossing_error,
  output logic                         raw_valid,
  output logic [STUBS-1:0][31:0]       raw_stub,
  output logic [STUBS-1:0]             raw_present,
  output logic [STUBS-1:0]             raw_error,
  output logic [2:0][18:0]             sram_addr,
  output logic [2:0]                   sram_we,
  output logic [2:0][17:0]             sram_wdata,
  output logic [2:0]                   sram_drive,
  input  logic [2:0][17:0]             sram_rdata,
  input  logic                         host_valid,
  input  logic                         host_write,
  input  logic [31:0]                  host_addr,
  input  logic [31:0]                  host_wdata,
  output logic                         host_done,
  output logic                         host_error,
  output logic [31:0]                  host_rdata
);

  logic                  rst_q, in_run_q;
  logic [1:0]            in_slot_q;
  logic [LANES-1:0][6:0] in_frame_q;
  logic [LANES-1:0]      in_lane_up_q, lane_enable_q;
  logic [1:0][11:0]      dt_phi_scale_q, dt_phi_offset_q;
  logic [1:0][5:0]       dt_bend_scale_q, dt_eta_q;
  logic [1:0][1:0]       dt_coarse_eta_q;
  logic [2:0][17:0]      sram_rdata_q;
  logic                  host_valid_q, host_write_q;
  logic [31:0]           host_addr_q, host_wdata_q;

  logic                    early_valid_d, record_valid_d, crossing_error_d, raw_valid_d;
  record_t [STUBS-1:0]     early_d, record_d;
  logic [STUBS-1:0][31:0]  raw_stub_d;
  logic [STUBS-1:0]        raw_present_d, raw_error_d;
  logic [2:0][18:0]        sram_addr_d;
  logic [2:0]              sram_we_d, sram_drive_d;
  logic [2:0][17:0]        sram_wdata_d;
  logic                    host_done_d, host_error_d;
  logic [31:0]             host_rdata_d;

  always_ff @(posedge clk) begin
    rst_q           <= rst;
    in_run_q        <= in_run;
    in_slot_q       <= in_slot;
    in_frame_q      <= in_frame;
    in_lane_up_q    <= in_lane_up;
    lane_enable_q   <= lane_enable;
    dt_phi_scale_q  <= dt_phi_scale;
    dt_phi_offset_q <= dt_phi_offset;
    dt_bend_scale_q <= dt_bend_scale;
    dt_eta_q        <= dt_eta;
    dt_coarse_eta_q <= dt_coarse_eta;
    sram_rdata_q    <= sram_rdata;
    host_valid_q    <= host_valid;
    host_write_q    <= host_write;
    host_addr_q     <= host_addr;
    host_wdata_q    <= host_wdata;

    early_valid    <= early_valid_d;
    early          <= early_d;
    record_valid   <= record_valid_d;
    record         <= record_d;
    crossing_error <= crossing_error_d;
    raw_valid      <= raw_valid_d;
    raw_stub       <= raw_stub_d;
    raw_present    <= raw_present_d;
    raw_error      <= raw_error_d;
    sram_addr      <= sram_addr_d;
    sram_we        <= sram_we_d;
    sram_wdata     <= sram_wdata_d;
    sram_drive     <= sram_drive_d;
    host_done      <= host_done_d;
    host_error     <= host_error_d;
    host_rdata     <= host_rdata_d;
  end

  tf_front front (
    .clk, .rst(rst_q), .in_run(in_run_q), .in_slot(in_slot_q), .in_frame(in_frame_q),
    .in_lane_up(in_lane_up_q), .lane_enable(lane_enable_q),
    .dt_phi_scale(dt_phi_scale_q), .dt_phi_offset(dt_phi_offset_q),
    .dt_bend_scale(dt_bend_scale_q), .dt_eta(dt_eta_q), .dt_coarse_eta(dt_coarse_eta_q),
    .early_valid(early_valid_d), .early(early_d), .record_valid(record_valid_d),
    .record(record_d), .crossing_error(crossing_error_d),
    .raw_valid(raw_valid_d), .raw_stub(raw_stub_d), .raw_present(raw_present_d),
    .raw_error(raw_error_d),
    .sram_addr(sram_addr_d), .sram_we(sram_we_d), .sram_wdata(sram_wdata_d),
    .sram_drive(sram_drive_d), .sram_rdata(sram_rdata_q),
    .host_valid(host_valid_q), .host_write(host_write_q), .host_addr(host_addr_q),
    .host_wdata(host_wdata_q),
    .host_done(host_done_d), .host_error(host_error_d), .host_rdata(host_rdata_d)
  );

endmodule
