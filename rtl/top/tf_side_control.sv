// Control of one side's frame domain on the management clock. Once the side's lane PLL has
// been locked for 1 ms and the trigger path may start, the side runs its edge clock start-up
// and releases its frame reset. A lost lock, a stopped frame clock or a forced restart takes
// it down again, and so does a bit-slip mismatch until the rerun limit is reached.
module tf_side_control #(
  parameter int DOWN_CYCLES = 64,
  parameter int GAP_CYCLES = 32,
  parameter int STARTUP_CYCLES = 250
) (
  input  logic       clk,
  input  logic       allowed,        // the trigger path is starting or running
  input  logic       settled,        // lock and gearing clock present for 1 ms
  input  logic       present,        // lock and gearing clock present now
  input  logic       frame_active,
  input  logic       force_down,
  input  logic       differs,        // a lane trained to another slip or order than at first lock
  input  logic [3:0] rerun_limit,
  input  logic       done_toggle,    // gearing clock domain
  output logic       start_toggle,
  output logic [1:0] state,
  output logic       up,
  output logic       frame_request,
  output logic       arm,            // one cycle: check the next training of every lane
  output logic       started,        // one cycle: a start-up begins
  output logic [3:0] reruns,
  output logic       given_up
);

  localparam logic [1:0] DOWN = 2'd0;
  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] RELEASE = 2'd2;
  localparam logic [1:0] UP = 2'd3;
  localparam int TIMER_BITS = $clog2(STARTUP_CYCLES + 1);

  /* verilator lint_off PROCASSINIT */  // configuration values, never reset
  (* async_reg = "true" *) logic done_meta = 1'b0, done_sync = 1'b0;
  logic [1:0]            current = DOWN;
  logic [6:0]            waited = '0;
  logic [TIMER_BITS-1:0] timer = '0;
  logic                  start = 1'b0;
  logic                  request = 1'b1;
  logic [3:0]            rerun_count = '0;
  logic                  stopped = 1'b0;

  initial begin
    arm = 1'b0;
    started = 1'b0;
  end

  always_ff @(posedge clk) begin
    done_meta <= done_toggle;
    done_sync <= done_meta;
    arm       <= 1'b0;
    started   <= 1'b0;
    if (waited != '1) waited <= waited + 1'b1;

    unique case (current)
      DOWN: begin
        request <= 1'b1;
        if (waited >= 7'(DOWN_CYCLES) && allowed && settled && done_sync == start) begin
          start   <= !start;
          started <= 1'b1;
          timer   <= '0;
          current <= START;
        end
      end

      START: begin
        timer <= timer + 1'b1;
        if (done_sync == start) begin
          request <= 1'b0;
          waited  <= '0;
          current <= RELEASE;
        end else if (timer == TIMER_BITS'(STARTUP_CYCLES)) begin
          waited  <= '0;
          current <= DOWN;
        end
      end

      RELEASE: begin
        if (waited >= 7'(GAP_CYCLES)) begin
          arm     <= 1'b1;
          current <= UP;
        end
      end

      UP: begin
        if (!frame_active) begin
          request <= 1'b1;
          waited  <= '0;
          current <= DOWN;
        end else if (differs && !stopped) begin
          if (rerun_count < rerun_limit) begin
            rerun_count <= rerun_count + 4'd1;
            request     <= 1'b1;
            waited      <= '0;
            current     <= DOWN;
          end else begin
            stopped <= 1'b1;
          end
        end
      end
    endcase

    // Only a new lock starts the rerun count again, so that the limit holds when the lanes
    // of one side keep disagreeing with each other.
    if (force_down || !present) begin
      request     <= 1'b1;
      waited      <= '0;
      current     <= DOWN;
      rerun_count <= '0;
      stopped     <= 1'b0;
    end
  end
  /* verilator lint_on PROCASSINIT */

  assign start_toggle  = start;
  assign state         = current;
  assign up            = current == UP;
  assign frame_request = request;
  assign reruns        = rerun_count;
  assign given_up      = stopped;

endmodule
