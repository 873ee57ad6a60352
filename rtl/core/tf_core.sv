// Trigger path from aligned lane frames to the 60-bit output word.
// The front converts the stubs, the matrix extrapolates and compares them, and the track
// stage chains, ranks, cancels and sorts. Host requests go to every unit at once and the
// unit that owns the address answers; the core registers and the unknown-region error are
// answered here.
module tf_core
  import tf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // aligned lanes
  input  logic                      in_run,
  input  logic [1:0]                in_slot,
  input  logic [LANES-1:0][6:0]     in_frame,
  input  logic [LANES-1:0]          in_lane_up,
  input  logic [1:0]                in_bxn,

  // output word, and the same a cycle early for the output FIFO
  output logic                      out_valid,
  output logic [59:0]               out_word,
  output logic                      out_write,
  output logic [59:0]               out_next,

  // raw stubs of each crossing, for the readout
  output logic                      raw_valid,
  output logic [STUBS-1:0][31:0]    raw_stub,
  output logic [STUBS-1:0]          raw_present,
  output logic [STUBS-1:0]          raw_error,

  // SRAM ports
  output logic [2:0][18:0]          sram_addr,
  output logic [2:0]                sram_we,
  output logic [2:0][17:0]          sram_wdata,
  output logic [2:0]                sram_drive,
  input  logic [2:0][17:0]          sram_rdata,

  // host bus
  input  logic                      host_valid,
  input  logic                      host_write,
  input  logic [31:0]               host_addr,
  input  logic [31:0]               host_wdata,
  output logic                      host_done,
  output logic                      host_error,
  output logic [31:0]               host_rdata
);

  // core registers
  // Settings keep their values through a core reset, like the tables, so they start from
  // their configuration values only.
  /* verilator lint_off PROCASSINIT */
  logic [LANES-1:0]  lane_enable = '1;
  logic [1:0]        bxn_offset = '0;
  logic [1:0][11:0]  dt_phi_scale = '0, dt_phi_offset = '0;
  logic [1:0][5:0]   dt_bend_scale = '0, dt_eta = '0;
  logic [1:0][1:0]   dt_coarse_eta = '0;
  /* verilator lint_on PROCASSINIT */

  logic [7:0]  region;
  logic [11:0] reg_addr;
  logic        reg_hit, counter_hit;
  logic        reg_done, reg_error;
  logic [31:0] reg_rdata;

  assign region   = host_addr[31:24];
  assign reg_addr = host_addr[11:0];
  assign reg_hit  = region == HOST_REGION_CORE_REGS && host_addr[23:12] == '0;

  assign counter_hit = reg_hit
    && (reg_addr[11:4] == REG_BX_MISMATCH[11:4] && reg_addr[3:0] < 4'(STUBS)
        || reg_addr[11:4] == REG_VALID_TRACK[11:4] && reg_addr[3:0] < 4'd3);

  // A write answers with no data.
  always_ff @(posedge clk) begin
    reg_done  <= 1'b0;
    reg_error <= 1'b0;
    reg_rdata <= '0;
    if (!rst && host_valid && reg_hit) begin
      reg_done <= 1'b1;
      unique case (reg_addr)
        REG_ID: begin
          if (!host_write) reg_rdata <= CORE_ID;
        end
        REG_LANE_ENABLE: begin
          if (host_write) lane_enable <= host_wdata[LANES-1:0];
          else            reg_rdata <= 32'(lane_enable);
        end
        REG_BXN_OFFSET: begin
          if (host_write) bxn_offset <= host_wdata[1:0];
          else            reg_rdata <= 32'(bxn_offset);
        end
        REG_DT_PHI_SCALE, REG_DT_PHI_SCALE + 12'd1: begin
          if (host_write) dt_phi_scale[reg_addr[0]] <= host_wdata[11:0];
          else            reg_rdata <= 32'(dt_phi_scale[reg_addr[0]]);
        end
        REG_DT_PHI_OFFSET, REG_DT_PHI_OFFSET + 12'd1: begin
          if (host_write) dt_phi_offset[reg_addr[0]] <= host_wdata[11:0];
          else            reg_rdata <= 32'(dt_phi_offset[reg_addr[0]]);
        end
        REG_DT_BEND_SCALE, REG_DT_BEND_SCALE + 12'd1: begin
          if (host_write) dt_bend_scale[reg_addr[0]] <= host_wdata[5:0];
          else            reg_rdata <= 32'(dt_bend_scale[reg_addr[0]]);
        end
        REG_DT_ETA, REG_DT_ETA + 12'd1: begin
          if (host_write) begin
            dt_eta[reg_addr[0]]        <= host_wdata[5:0];
            dt_coarse_eta[reg_addr[0]] <= host_wdata[7:6];
          end else begin
            reg_rdata <= 32'({dt_coarse_eta[reg_addr[0]], dt_eta[reg_addr[0]]});
          end
        end
        default: reg_error <= 1'b1;
      endcase
    end
  end

  // unknown regions
  logic unit_region, unknown_done;

  assign unit_region = region == HOST_REGION_LOCAL || region == HOST_REGION_SRAM
                    || region == HOST_REGION_WINDOW || region == HOST_REGION_RANK;

  always_ff @(posedge clk) begin
    if (rst) unknown_done <= 1'b0;
    else     unknown_done <= host_valid && !reg_hit && !unit_region;
  end

  // BXN of each crossing, from slot 0 to the output
  logic [1:0] crossing_bxn;

  always_ff @(posedge clk) begin
    if (in_slot == 2'd0) crossing_bxn <= in_bxn + bxn_offset;
  end

  // front
  logic                  early_valid, record_valid, crossing_error;
  record_t [STUBS-1:0]   early, record;
  logic                  front_done, front_error, front_raw_valid;
  logic [31:0]           front_rdata;

  tf_front front (
    .clk, .rst, .in_run, .in_slot, .in_frame, .in_lane_up, .lane_enable,
    .dt_phi_scale, .dt_phi_offset, .dt_bend_scale, .dt_eta, .dt_coarse_eta,
    .early_valid, .early, .record_valid, .record, .crossing_error,
    .raw_valid(front_raw_valid), .raw_stub, .raw_present, .raw_error,
    .sram_addr, .sram_we, .sram_wdata, .sram_drive, .sram_rdata,
    .host_valid, .host_write, .host_addr, .host_wdata,
    .host_done(front_done), .host_error(front_error), .host_rdata(front_rdata)
  );

  // BXN travels with the front's schedule
  localparam int BXN_DELAY = FRONT_LATE;
  logic [BXN_DELAY-1:0][1:0] bxn_pipe;

  always_ff @(posedge clk) begin
    bxn_pipe <= {bxn_pipe[BXN_DELAY-2:0], crossing_bxn};
  end

  // matrix
  logic                  match_valid, match_error;
  logic [1:0]            match_bxn;
  logic [PAIRS-1:0][3:0] accept;
  record_t [STUBS-1:0]   current, previous;
  logic                  matrix_done, matrix_error;
  logic [31:0]           matrix_rdata;

  tf_matrix matrix (
    .clk, .rst, .run(in_run),
    .early_valid, .early, .record_valid, .record,
    .crossing_error, .bxn(bxn_pipe[BXN_DELAY-2]),
    .match_valid, .accept, .current, .previous, .match_error, .match_bxn,
    .host_valid, .host_write, .host_addr, .host_wdata,
    .host_done(matrix_done), .host_error(matrix_error), .host_rdata(matrix_rdata)
  );

  // Crossings that entered with in_run low still run through the front and the matrix,
  // so in_run follows each crossing to its match and the track stage drops the others.
  localparam int RUN_DELAY = FRONT_LATE + MATCH_DELAY;
  logic [RUN_DELAY-1:0] run_pipe;

  always_ff @(posedge clk) begin
    if (rst) run_pipe <= '0;
    else     run_pipe <= {run_pipe[RUN_DELAY-2:0], in_run};
  end

  // The readout pairs the raw stubs and the output word of a crossing by counting both
  // strobes, so the raw stubs also go out only for crossings that entered with in_run.
  localparam int RAW_DELAY = 3;

  assign raw_valid = front_raw_valid && run_pipe[RAW_DELAY-1];

  // BXN field of every raw stub, CSC and DT alike
  logic [STUBS-1:0][1:0] raw_bxn;

  for (genvar s = 0; s < STUBS; s++) begin : g_raw_bxn
    assign raw_bxn[s] = raw_stub[s][3:2];
  end

  // tracks
  logic        tracks_done, tracks_error;
  logic [31:0] tracks_rdata;

  tf_tracks tracks (
    .clk, .rst, .run(run_pipe[RUN_DELAY-1]),
    .match_valid, .accept, .current, .previous, .match_error, .match_bxn,
    .out_valid, .out_word, .fifo_write(out_write), .fifo_word(out_next),
    .host_valid, .host_write, .host_addr, .host_wdata,
    .host_done(tracks_done), .host_error(tracks_error), .host_rdata(tracks_rdata)
  );

  // BX mismatch and valid track counters, against the BXN that the output word will carry
  logic        counter_taken, counter_done;
  logic [15:0] counter_rdata;

  tf_core_counters counters (
    .clk,
    .stub_valid(raw_valid), .stub_present(raw_present), .stub_bxn(raw_bxn),
    .crossing_bxn(bxn_pipe[RAW_DELAY-2]),
    .word_valid(out_valid), .word(out_word),
    .access(!rst && host_valid && counter_hit), .access_write(host_write),
    .access_addr(reg_addr[4:0]), .access_taken(counter_taken), .access_done(counter_done),
    .access_rdata(counter_rdata)
  );

  // The core registers answer a counter address like an unknown one, with zero data, and the
  // counters drop that answer. This keeps the counter decode out of the register block.
  logic register_done;

  assign register_done = reg_done && !counter_taken;

  // host answer
  always_ff @(posedge clk) begin
    host_done  <= register_done | unknown_done | front_done | matrix_done | tracks_done
                | counter_done;
    host_error <= (register_done & reg_error) | unknown_done | (front_done & front_error)
                | (matrix_done & matrix_error) | (tracks_done & tracks_error);
    // The counters' read data is zero outside their answer, so it joins by an OR and leaves
    // the units' chain as it was.
    host_rdata <= (reg_done    ? reg_rdata
                 : front_done  ? front_rdata
                 : matrix_done ? matrix_rdata
                 : tracks_done ? tracks_rdata
                 : '0)
                | 32'(counter_rdata);
    if (rst) begin
      host_done  <= 1'b0;
      host_error <= 1'b0;
    end
  end

endmodule
