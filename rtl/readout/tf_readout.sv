// Readout of the track finder: L1 pipeline, L1A queue, event builder, derandomizer to the
// Ethernet domain, injection and spy buffers, and the READOUT host region.
// Every crossing's stubs and output word are logged in the L1 pipeline. An L1A reserves room
// in the derandomizer and waits in the queue, and the builder writes its event from the
// logged crossings. A resync or core reset empties the queue and drops the unfinished event,
// while complete events still go out.
module tf_readout
  import tf_pkg::*;
  import tf_readout_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              run,

  // log of every crossing
  input  logic              stub_valid,
  input  logic [9:0][31:0]  stub_raw,
  input  logic [9:0]        stub_present,
  input  logic [9:0]        stub_error,
  input  logic              word_valid,
  input  logic [59:0]       word,

  // fast commands
  input  logic              l1a,
  input  logic              resync,
  input  logic              ec0,
  input  logic [11:0]       bx_counter,
  output logic              busy,

  // host bus
  input  logic              host_valid,
  input  logic              host_write,
  input  logic [31:0]       host_addr,
  input  logic [31:0]       host_wdata,
  output logic              host_done,
  output logic              host_error,
  output logic [31:0]       host_rdata,

  // injection
  output logic              inject_enable,
  output logic [25:0][6:0]  inject_frame,
  input  logic [1:0]        in_slot,

  // Ethernet side of the derandomizer
  input  logic              eth_clk,
  output logic              event_valid,
  output logic [15:0]       event_data,
  output logic              event_pending,
  input  logic              event_free
);

  // register offsets in the READOUT region
  localparam logic [7:0] REG_L1A_LATENCY         = 8'h00;
  localparam logic [7:0] REG_READOUT_CROSSINGS   = 8'h01;
  localparam logic [7:0] REG_ZERO_SUPPRESSION    = 8'h02;
  localparam logic [7:0] REG_INJECT_CONTROL      = 8'h03;
  localparam logic [7:0] REG_SPY_CONTROL         = 8'h04;
  localparam logic [7:0] REG_EVENT_NUMBER        = 8'h08;
  localparam logic [7:0] REG_QUEUE_STATUS        = 8'h09;
  localparam logic [7:0] REG_DERANDOMIZER_STATUS = 8'h0A;
  localparam logic [7:0] REG_L1A_COUNT           = 8'h10;
  localparam logic [7:0] REG_EVENT_COUNT         = 8'h11;
  localparam logic [7:0] REG_OVERFLOW_COUNT      = 8'h12;
  localparam logic [7:0] REG_MISSED_COUNT        = 8'h13;
  localparam logic [7:0] REG_NO_DATA_COUNT       = 8'h14;
  localparam logic [7:0] REG_LATE_COUNT          = 8'h15;

  // buffer windows, offset bits 23:13 and 23:10
  localparam logic [10:0] INJECT_WINDOW = 11'h008;  // 0x010000, {crossing, lane pair}
  localparam logic [13:0] SPY_WINDOW    = 14'h0080; // 0x020000, {crossing, half}

  // Settings and counters keep their values through a core reset, so they start from their
  // configuration values only.
  /* verilator lint_off PROCASSINIT */  // configuration values, never reset
  logic [8:0]  l1a_latency = '0;
  logic [2:0]  crossings = 3'd7;
  logic        zero_suppression = 1'b1;
  logic [1:0]  inject_control = '0;
  logic [15:0] l1a_total = '0, event_total = '0, overflow_total = '0;
  logic [15:0] missed_total = '0, no_data_total = '0, late_total = '0;
  /* verilator lint_on PROCASSINIT */

  logic clear;

  assign clear = rst || resync;

  // L1 pipeline
  logic [11:0]      stub_count, word_count;
  logic [9:0]       live_count;
  logic             read;
  logic [8:0]       read_crossing;
  logic [9:0][31:0] row_raw;
  logic [9:0]       row_present, row_error;
  logic [59:0]      row_word;

  tf_readout_pipeline pipeline (
    .clk, .rst, .run,
    .stub_valid, .stub_raw, .stub_present, .stub_error, .word_valid, .word,
    .stub_count, .word_count, .live_count,
    .read, .read_crossing, .row_raw, .row_present, .row_error, .row_word
  );

  // L1A queue and reservations
  logic        head_valid, pop, commit, commit_short;
  entry_t      head;
  logic [12:0] used_words, reserved;
  logic [23:0] event_number;
  logic [3:0]  queued;
  logic [7:0]  missed;
  logic        count_l1a, count_missed, count_no_data, count_overflow, count_late;

  tf_readout_queue queue (
    .clk, .rst, .run, .resync, .l1a, .ec0, .bx_counter,
    .l1a_latency, .crossings, .stub_count, .live_count, .used_words,
    .pop, .commit, .commit_short, .head_valid, .head,
    .busy, .event_number, .queued, .missed, .reserved,
    .count_l1a, .count_missed, .count_no_data, .count_overflow
  );

  // event builder
  logic        write, write_two;
  logic [15:0] write_first, write_second;

  tf_readout_builder builder (
    .clk, .clear, .zero_suppression,
    .head_valid, .head, .pop,
    .stub_count, .word_count, .read, .read_crossing,
    .row_raw, .row_present, .row_error, .row_word,
    .write, .write_two, .write_first, .write_second, .commit, .commit_short, .count_late
  );

  // derandomizer
  tf_readout_derandomizer derandomizer (
    .clk, .roll_back(clear), .write, .write_two, .write_first, .write_second, .commit, .used_words,
    .eth_clk, .event_valid, .event_data, .event_pending, .event_free
  );

  // Host requests are executed one cycle after the strobe, and never in a reset cycle.
  logic        pending, request, request_write;
  logic [23:0] request_offset;
  logic [31:0] request_data;
  logic [7:0]  register;
  logic        register_hit, inject_hit, spy_hit;

  assign request = pending && !rst;

  always_ff @(posedge clk) begin
    pending <= host_valid && host_addr[31:24] == HOST_REGION_READOUT && !rst;
    if (host_valid) begin
      request_write  <= host_write;
      request_offset <= host_addr[23:0];
      request_data   <= host_wdata;
    end
  end

  assign register     = request_offset[7:0];
  assign register_hit = request_offset[23:8] == '0;
  assign inject_hit   = request_offset[23:13] == INJECT_WINDOW && request_offset[3:0] < 4'd13;
  assign spy_hit      = request_offset[23:10] == SPY_WINDOW;

  // injection and spy
  logic        inject_restart, inject_started, inject_write, inject_read, inject_done;
  logic [27:0] inject_data;
  logic        spy_arm, spy_read, spy_done, capturing;
  logic [9:0]  captured;
  logic [31:0] spy_data;

  assign inject_restart = request && register_hit && request_write
                       && register == REG_INJECT_CONTROL && request_data[0];
  assign spy_read       = request && spy_hit && !request_write;

  // A play start arms the spy in the cycle before crossing 0's output word, so spy entry c
  // holds image crossing c. The word leaves the core WORD_LATENCY cycles after its slot 0.
  localparam int WORD_LATENCY = FRONT_LATE + MATCH_DELAY + TRACKS_DEPTH;

  logic [WORD_LATENCY-2:1] play_arm;  // bit k is cycle k after crossing 0's slot 0

  always_ff @(posedge clk) begin
    if (rst) play_arm <= '0;
    else     play_arm <= {play_arm[WORD_LATENCY-3:1], inject_started && inject_control[1]};
  end

  always_ff @(posedge clk) begin
    inject_write <= request && inject_hit && request_write;
    inject_read  <= request && inject_hit && !request_write;
    spy_arm      <= (request && register_hit && request_write && register == REG_SPY_CONTROL
                     && request_data[0]) || play_arm[WORD_LATENCY-2];
  end

  tf_readout_inject inject (
    .clk, .rst, .in_slot,
    .enable(inject_control[0]), .restart(inject_restart), .started(inject_started),
    .inject_enable, .inject_frame,
    .host_write(inject_write), .host_read(inject_read), .host_address(request_offset[12:0]),
    .host_write_data(request_data[27:0]), .host_read_done(inject_done),
    .host_read_data(inject_data)
  );

  tf_readout_spy spy (
    .clk, .rst, .arm(spy_arm), .word_valid, .word, .capturing, .captured,
    .host_read(spy_read), .host_address(request_offset[9:0]),
    .host_read_done(spy_done), .host_read_data(spy_data)
  );

  // registers
  function automatic logic [15:0] bump(input logic [15:0] total, input logic strobe);
    return strobe && total != '1 ? total + 16'd1 : total;
  endfunction

  logic        register_done, register_error, clear_counter;
  logic [31:0] register_data;

  assign clear_counter = request && register_hit && request_write;

  always_ff @(posedge clk) begin
    l1a_total      <= clear_counter && register == REG_L1A_COUNT ? '0
                    : bump(l1a_total, count_l1a);
    event_total    <= clear_counter && register == REG_EVENT_COUNT ? '0
                    : bump(event_total, commit && !clear);
    overflow_total <= clear_counter && register == REG_OVERFLOW_COUNT ? '0
                    : bump(overflow_total, count_overflow);
    missed_total   <= clear_counter && register == REG_MISSED_COUNT ? '0
                    : bump(missed_total, count_missed);
    no_data_total  <= clear_counter && register == REG_NO_DATA_COUNT ? '0
                    : bump(no_data_total, count_no_data);
    late_total     <= clear_counter && register == REG_LATE_COUNT ? '0
                    : bump(late_total, count_late);
  end

  always_ff @(posedge clk) begin
    register_done  <= request && (register_hit || !(inject_hit || spy_hit));
    register_error <= 1'b0;
    register_data  <= '0;

    if (request && register_hit) begin
      unique case (register)
        REG_L1A_LATENCY: begin
          if (request_write) l1a_latency <= request_data[8:0];
          register_data <= 32'(request_write ? request_data[8:0] : l1a_latency);
        end
        REG_READOUT_CROSSINGS: begin
          if (request_write && request_data[31:3] == '0 && request_data[2:0] != '0) begin
            crossings <= request_data[2:0];
          end
          register_error <= request_write && (request_data[31:3] != '0 || request_data[2:0] == '0);
          register_data  <= 32'(crossings);
        end
        REG_ZERO_SUPPRESSION: begin
          if (request_write) zero_suppression <= request_data[0];
          register_data <= 32'(request_write ? request_data[0] : zero_suppression);
        end
        REG_INJECT_CONTROL: begin
          if (request_write) inject_control <= request_data[1:0];
          register_data <= {23'd0, inject_enable, 6'd0,
                            request_write ? request_data[1:0] : inject_control};
        end
        REG_SPY_CONTROL: register_data <= {6'd0, captured, 15'd0, capturing};
        REG_EVENT_NUMBER: begin
          register_data  <= 32'(event_number);
          register_error <= request_write;
        end
        REG_QUEUE_STATUS: begin
          register_data  <= {15'd0, busy, missed, 4'd0, queued};
          register_error <= request_write;
        end
        REG_DERANDOMIZER_STATUS: begin
          register_data  <= {3'd0, reserved, 3'd0, used_words};
          register_error <= request_write;
        end
        REG_L1A_COUNT:      register_data <= 32'(l1a_total);
        REG_EVENT_COUNT:    register_data <= 32'(event_total);
        REG_OVERFLOW_COUNT: register_data <= 32'(overflow_total);
        REG_MISSED_COUNT:   register_data <= 32'(missed_total);
        REG_NO_DATA_COUNT:  register_data <= 32'(no_data_total);
        REG_LATE_COUNT:     register_data <= 32'(late_total);
        default:            register_error <= 1'b1;
      endcase
    end else if (request && !(inject_hit || spy_hit)) begin
      register_error <= 1'b1;
    end
  end

  // answer, exactly once per request of the region
  logic inject_write_done, spy_write_done;

  always_ff @(posedge clk) begin
    inject_write_done <= inject_write;
    spy_write_done    <= request && spy_hit && request_write;
  end

  always_ff @(posedge clk) begin
    host_done  <= !rst && (register_done || inject_write_done || inject_done || spy_done
                           || spy_write_done);
    host_error <= register_done ? register_error : spy_write_done;
    host_rdata <= register_done ? register_data
                : inject_done   ? 32'(inject_data)
                : spy_done      ? spy_data
                : '0;
  end

endmodule
