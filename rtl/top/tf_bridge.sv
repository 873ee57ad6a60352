// Register bridge from the Ethernet engine to the core, left frame, right frame and
// management domains. Each target has its own request toggle and payload registers in the
// Ethernet domain and a tf_bridge_target in its own domain. The pending request is kept
// outside the Ethernet reset, which only pauses this end, so a reply still in flight is
// delivered once the reset ends. A request is started only while the target's channel is
// free and its ready level is high, and ends with the no-clock status after 10 us.
module tf_bridge
  import tf_pkg::*;
#(
  parameter int TIMEOUT_CYCLES = 1250   // 10 us of the Ethernet clock
) (
  // Ethernet end
  input  logic        clk,
  input  logic        rst,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [31:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [2:0]  rsp_status,
  output logic [31:0] rsp_rdata,

  // core domain, regions CORE_REGS to FRAME (lanes' core port)
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        core_host_valid,
  output logic        core_host_write,
  output logic [31:0] core_host_addr,
  output logic [31:0] core_host_wdata,
  input  logic        core_host_done,
  input  logic        core_host_error,
  input  logic [31:0] core_host_rdata,

  // left frame domain, region FRAME
  input  logic        left_clk,
  input  logic        left_rst,
  output logic        left_host_valid,
  output logic        left_host_write,
  output logic [31:0] left_host_addr,
  output logic [31:0] left_host_wdata,
  input  logic        left_host_done,
  input  logic        left_host_error,
  input  logic [31:0] left_host_rdata,

  // right frame domain, region FRAME
  input  logic        right_clk,
  input  logic        right_rst,
  output logic        right_host_valid,
  output logic        right_host_write,
  output logic [31:0] right_host_addr,
  output logic [31:0] right_host_wdata,
  input  logic        right_host_done,
  input  logic        right_host_error,
  input  logic [31:0] right_host_rdata,

  // management domain, region MGMT, never in reset
  input  logic        mgmt_clk,
  output logic        mgmt_host_valid,
  output logic        mgmt_host_write,
  output logic [31:0] mgmt_host_addr,
  output logic [31:0] mgmt_host_wdata,
  input  logic        mgmt_host_done,
  input  logic        mgmt_host_error,
  input  logic [31:0] mgmt_host_rdata
);

  localparam int TIMER_BITS = $clog2(TIMEOUT_CYCLES);
  localparam int TARGETS = 4;
  localparam int TARGET_CORE = 0;
  localparam int TARGET_LEFT = 1;
  localparam int TARGET_RIGHT = 2;
  localparam int TARGET_MGMT = 3;

  localparam logic [2:0] STATUS_NO_ADDRESS = 3'd1;
  localparam logic [2:0] STATUS_IN_RESET = 3'd2;
  localparam logic [2:0] STATUS_NO_CLOCK = 3'd3;

  // region FRAME, addr[13:12]: 0 left, 1 right, otherwise the core port
  localparam logic [1:0] FRAME_LEFT = 2'd0;
  localparam logic [1:0] FRAME_RIGHT = 2'd1;

  // target of a request
  logic [7:0] region;
  logic       known;
  logic [1:0] target;

  assign region = req_addr[31:24];

  always_comb begin
    known  = 1'b1;
    target = 2'(TARGET_CORE);
    if (region == HOST_REGION_MGMT)
      target = 2'(TARGET_MGMT);
    else if (region == HOST_REGION_FRAME && req_addr[13:12] == FRAME_LEFT)
      target = 2'(TARGET_LEFT);
    else if (region == HOST_REGION_FRAME && req_addr[13:12] == FRAME_RIGHT)
      target = 2'(TARGET_RIGHT);
    else if (region > HOST_REGION_FRAME)
      known = 1'b0;
  end

  // Registers outside every reset start from their configuration values.
  /* verilator lint_off PROCASSINIT */

  // Pending request of each target: toggle and payload, outside the Ethernet reset
  logic [TARGETS-1:0]        request_toggle = '0;
  logic [TARGETS-1:0]        payload_write = '0;
  logic [TARGETS-1:0][31:0]  payload_addr = '0;
  logic [TARGETS-1:0][31:0]  payload_wdata = '0;

  // target answers, stable while the toggles are equal
  logic [TARGETS-1:0]        acknowledge_toggle, target_ready;
  logic [TARGETS-1:0][2:0]   target_status;
  logic [TARGETS-1:0][31:0]  target_rdata;

  // The synchronizers are never reset: a cleared copy of a set toggle would look like an
  // answer to the next request.
  (* async_reg = "true" *) logic [TARGETS-1:0] acknowledge_meta = '0, acknowledge_sync = '0;
  (* async_reg = "true" *) logic [TARGETS-1:0] ready_meta = '0, ready_sync = '0;

  always_ff @(posedge clk) begin
    acknowledge_meta <= acknowledge_toggle;
    acknowledge_sync <= acknowledge_meta;
    ready_meta       <= target_ready;
    ready_sync       <= ready_meta;
  end

  // Request sequence. The state lives outside the Ethernet reset too, and the reset only
  // holds it, so the reply of a request in flight comes out when the reset ends.
  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    WAIT_FREE = 2'd1,
    LOAD      = 2'd2,
    WAIT_ACK  = 2'd3
  } state_t;

  state_t      state = IDLE;
  logic [1:0]  current = '0;
  logic [TIMER_BITS-1:0] timer = '0;
  logic        free, expired;

  assign free    = acknowledge_sync[current] == request_toggle[current];
  assign expired = timer == TIMER_BITS'(TIMEOUT_CYCLES - 1);

  initial begin
    rsp_valid  = 1'b0;
    rsp_status = '0;
    rsp_rdata  = '0;
  end

  // Own copy of the Ethernet reset, one edge after the domain reset like the engine's copy.
  logic paused = 1'b1, paused_last = 1'b1;

  (* keep *)
  always_ff @(posedge clk) paused <= rst;

  always_ff @(posedge clk) paused_last <= paused;

  // The engine's request strobe leaves a register that was set before the reset, so it can
  // fall in the first paused cycle. It is taken then too, because the engine counts it as
  // outstanding until its answer comes. Later in the reset no strobe is taken.
  logic taking;

  assign taking = req_valid && (!paused || !paused_last);

  always_ff @(posedge clk) begin
    rsp_valid <= 1'b0;

    if (state == IDLE) begin
      timer <= '0;
      if (taking && !known) begin
        rsp_valid  <= 1'b1;
        rsp_status <= STATUS_NO_ADDRESS;
        rsp_rdata  <= '0;
      end else if (taking) begin
        current <= target;
        state   <= WAIT_FREE;
      end
    end else if (!paused) begin
      timer <= timer + 1'b1;

      unique case (state)
        // The previous request of this target may still be unanswered after a time-out.
        WAIT_FREE: begin
          if (free && !ready_sync[current]) begin
            rsp_valid  <= 1'b1;
            rsp_status <= STATUS_IN_RESET;
            rsp_rdata  <= '0;
            state      <= IDLE;
          end else if (free) begin
            payload_write[current] <= req_write;
            payload_addr[current]  <= req_addr;
            payload_wdata[current] <= req_wdata;
            state                  <= LOAD;
          end else if (expired) begin
            rsp_valid  <= 1'b1;
            rsp_status <= STATUS_NO_CLOCK;
            rsp_rdata  <= '0;
            state      <= IDLE;
          end
        end

        // The toggle flips one cycle after the payload, so the payload has settled first.
        LOAD: begin
          request_toggle[current] <= !request_toggle[current];
          state                   <= WAIT_ACK;
        end

        // A request that times out stays pending until its target answers it in reset.
        WAIT_ACK: begin
          if (free) begin
            rsp_valid  <= 1'b1;
            rsp_status <= target_status[current];
            rsp_rdata  <= target_rdata[current];
            state      <= IDLE;
          end else if (expired) begin
            rsp_valid  <= 1'b1;
            rsp_status <= STATUS_NO_CLOCK;
            rsp_rdata  <= '0;
            state      <= IDLE;
          end
        end

        default: ;
      endcase
    end
  end

  /* verilator lint_on PROCASSINIT */

  // target ends
  tf_bridge_target core_target (
    .clk(core_clk),
    .rst(core_rst),
    .request_toggle(request_toggle[TARGET_CORE]),
    .request_write(payload_write[TARGET_CORE]),
    .request_addr(payload_addr[TARGET_CORE]),
    .request_wdata(payload_wdata[TARGET_CORE]),
    .acknowledge_toggle(acknowledge_toggle[TARGET_CORE]),
    .status(target_status[TARGET_CORE]),
    .rdata(target_rdata[TARGET_CORE]),
    .ready(target_ready[TARGET_CORE]),
    .host_valid(core_host_valid),
    .host_write(core_host_write),
    .host_addr(core_host_addr),
    .host_wdata(core_host_wdata),
    .host_done(core_host_done),
    .host_error(core_host_error),
    .host_rdata(core_host_rdata)
  );

  tf_bridge_target left_target (
    .clk(left_clk),
    .rst(left_rst),
    .request_toggle(request_toggle[TARGET_LEFT]),
    .request_write(payload_write[TARGET_LEFT]),
    .request_addr(payload_addr[TARGET_LEFT]),
    .request_wdata(payload_wdata[TARGET_LEFT]),
    .acknowledge_toggle(acknowledge_toggle[TARGET_LEFT]),
    .status(target_status[TARGET_LEFT]),
    .rdata(target_rdata[TARGET_LEFT]),
    .ready(target_ready[TARGET_LEFT]),
    .host_valid(left_host_valid),
    .host_write(left_host_write),
    .host_addr(left_host_addr),
    .host_wdata(left_host_wdata),
    .host_done(left_host_done),
    .host_error(left_host_error),
    .host_rdata(left_host_rdata)
  );

  tf_bridge_target right_target (
    .clk(right_clk),
    .rst(right_rst),
    .request_toggle(request_toggle[TARGET_RIGHT]),
    .request_write(payload_write[TARGET_RIGHT]),
    .request_addr(payload_addr[TARGET_RIGHT]),
    .request_wdata(payload_wdata[TARGET_RIGHT]),
    .acknowledge_toggle(acknowledge_toggle[TARGET_RIGHT]),
    .status(target_status[TARGET_RIGHT]),
    .rdata(target_rdata[TARGET_RIGHT]),
    .ready(target_ready[TARGET_RIGHT]),
    .host_valid(right_host_valid),
    .host_write(right_host_write),
    .host_addr(right_host_addr),
    .host_wdata(right_host_wdata),
    .host_done(right_host_done),
    .host_error(right_host_error),
    .host_rdata(right_host_rdata)
  );

  tf_bridge_target mgmt_target (
    .clk(mgmt_clk),
    .rst(1'b0),
    .request_toggle(request_toggle[TARGET_MGMT]),
    .request_write(payload_write[TARGET_MGMT]),
    .request_addr(payload_addr[TARGET_MGMT]),
    .request_wdata(payload_wdata[TARGET_MGMT]),
    .acknowledge_toggle(acknowledge_toggle[TARGET_MGMT]),
    .status(target_status[TARGET_MGMT]),
    .rdata(target_rdata[TARGET_MGMT]),
    .ready(target_ready[TARGET_MGMT]),
    .host_valid(mgmt_host_valid),
    .host_write(mgmt_host_write),
    .host_addr(mgmt_host_addr),
    .host_wdata(mgmt_host_wdata),
    .host_done(mgmt_host_done),
    .host_error(mgmt_host_error),
    .host_rdata(mgmt_host_rdata)
  );

endmodule
