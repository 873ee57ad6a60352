`timescale 1ps/1ps
// Register bridge testbench: every request is counted where it executes, and each reply is
// checked against those counts. Each side is reset alone in mid-request and around the first
// cycle after its reset, and the core clock is stopped for a time-out. A target end of its
// own is driven cycle by cycle for a request in the first cycle after its reset.
module tb_bridge;

  localparam int CORE = 0;
  localparam int LEFT = 1;
  localparam int RIGHT = 2;
  localparam int MGMT = 3;
  localparam int KEYS = 4096;

  localparam logic [2:0] DONE = 3'd0;
  localparam logic [2:0] NO_ADDRESS = 3'd1;
  localparam logic [2:0] IN_RESET = 3'd2;
  localparam logic [2:0] NO_CLOCK = 3'd3;
  localparam logic [2:0] INTERRUPTED = 3'd6;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed = passed + 1;
      if ($test$plusargs("verbose")) $display("ok %0t: %s", $time, what);
    end else begin
      failed = failed + 1;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // clocks; the core, left and right clocks can be stopped
  logic eth_clk = 1'b0, core_clk = 1'b0, left_clk = 1'b0, right_clk = 1'b0, mgmt_clk = 1'b0;
  logic core_run = 1'b1, left_run = 1'b1, right_run = 1'b1;

  always #4000 eth_clk = !eth_clk;
  always #4158 core_clk = core_run ? !core_clk : 1'b0;
  always #6237 left_clk = left_run ? !left_clk : 1'b0;
  always #6241 right_clk = right_run ? !right_clk : 1'b0;
  always #20000 mgmt_clk = !mgmt_clk;

  logic eth_rst = 1'b1, core_rst = 1'b1, left_rst = 1'b1, right_rst = 1'b1;

  // Ethernet end
  logic        req_valid = 1'b0, req_write = 1'b0;
  logic [31:0] req_addr = '0, req_wdata = '0;
  logic        rsp_valid;
  logic [2:0]  rsp_status;
  logic [31:0] rsp_rdata;

  logic [3:0]        host_valid, host_write, host_done, host_error;
  logic [3:0][31:0]  host_addr, host_wdata, host_rdata;

  tf_bridge #(
    .TIMEOUT_CYCLES(1250)
  ) dut (
    .clk(eth_clk),
    .rst(eth_rst),
    .req_valid,
    .req_write,
    .req_addr,
    .req_wdata,
    .rsp_valid,
    .rsp_status,
    .rsp_rdata,
    .core_clk,
    .core_rst,
    .core_host_valid(host_valid[CORE]),
    .core_host_write(host_write[CORE]),
    .core_host_addr(host_addr[CORE]),
    .core_host_wdata(host_wdata[CORE]),
    .core_host_done(host_done[CORE]),
    .core_host_error(host_error[CORE]),
    .core_host_rdata(host_rdata[CORE]),
    .left_clk,
    .left_rst,
    .left_host_valid(host_valid[LEFT]),
    .left_host_write(host_write[LEFT]),
    .left_host_addr(host_addr[LEFT]),
    .left_host_wdata(host_wdata[LEFT]),
    .left_host_done(host_done[LEFT]),
    .left_host_error(host_error[LEFT]),
    .left_host_rdata(host_rdata[LEFT]),
    .right_clk,
    .right_rst,
    .right_host_valid(host_valid[RIGHT]),
    .right_host_write(host_write[RIGHT]),
    .right_host_addr(host_addr[RIGHT]),
    .right_host_wdata(host_wdata[RIGHT]),
    .right_host_done(host_done[RIGHT]),
    .right_host_error(host_error[RIGHT]),
    .right_host_rdata(host_rdata[RIGHT]),
    .mgmt_clk,
    .mgmt_host_valid(host_valid[MGMT]),
    .mgmt_host_write(host_write[MGMT]),
    .mgmt_host_addr(host_addr[MGMT]),
    .mgmt_host_wdata(host_wdata[MGMT]),
    .mgmt_host_done(host_done[MGMT]),
    .mgmt_host_error(host_error[MGMT]),
    .mgmt_host_rdata(host_rdata[MGMT])
  );

  // units behind the targets
  integer latency [4];
  integer executions [4][KEYS];
  integer overlaps [4];
  integer total_executions = 0;

  initial begin
    for (int target = 0; target < 4; target++) begin
      latency[target] = 3;
      overlaps[target] = 0;
      for (int key = 0; key < KEYS; key++) executions[target][key] = 0;
    end
  end

  unit_model #(.TARGET(CORE)) core_unit (
    .clk(core_clk), .rst(core_rst), .latency(latency[CORE]),
    .host_valid(host_valid[CORE]), .host_addr(host_addr[CORE]),
    .host_done(host_done[CORE]), .host_error(host_error[CORE]), .host_rdata(host_rdata[CORE])
  );

  unit_model #(.TARGET(LEFT)) left_unit (
    .clk(left_clk), .rst(left_rst), .latency(latency[LEFT]),
    .host_valid(host_valid[LEFT]), .host_addr(host_addr[LEFT]),
    .host_done(host_done[LEFT]), .host_error(host_error[LEFT]), .host_rdata(host_rdata[LEFT])
  );

  unit_model #(.TARGET(RIGHT)) right_unit (
    .clk(right_clk), .rst(right_rst), .latency(latency[RIGHT]),
    .host_valid(host_valid[RIGHT]), .host_addr(host_addr[RIGHT]),
    .host_done(host_done[RIGHT]), .host_error(host_error[RIGHT]), .host_rdata(host_rdata[RIGHT])
  );

  unit_model #(.TARGET(MGMT)) mgmt_unit (
    .clk(mgmt_clk), .rst(1'b0), .latency(latency[MGMT]),
    .host_valid(host_valid[MGMT]), .host_addr(host_addr[MGMT]),
    .host_done(host_done[MGMT]), .host_error(host_error[MGMT]), .host_rdata(host_rdata[MGMT])
  );

  // Replies are counted apart from the requests that wait for them.
  integer replies = 0;
  integer requests = 0;
  logic [2:0]  last_status;
  logic [31:0] last_rdata;
  time         last_reply_time;

  always @(posedge eth_clk) begin
    if (rsp_valid) begin
      replies = replies + 1;
      last_status = rsp_status;
      last_rdata = rsp_rdata;
      last_reply_time = $time;
    end
  end

  // addresses: the key of a request is addr[11:0]; addr[16] asks the unit for an error
  function automatic logic [31:0] target_addr(input int target, input int key);
    logic [7:0] region;
    logic [1:0] frame_domain;
    region = 8'h00;
    frame_domain = 2'd0;
    case (target)
      CORE: region = 8'h02;
      LEFT: begin region = 8'h06; frame_domain = 2'd0; end
      RIGHT: begin region = 8'h06; frame_domain = 2'd1; end
      default: region = 8'h10;
    endcase
    return {region, 10'd0, frame_domain, 12'(key)};
  endfunction

  function automatic logic [31:0] expected_rdata(input logic [31:0] addr);
    return addr ^ 32'h5a5a_0000;
  endfunction

  // One request from the Ethernet engine: start it and wait for its single reply.
  task automatic start(input logic [31:0] addr, input logic write);
    @(negedge eth_clk);
    req_valid = 1'b1;
    req_write = write;
    req_addr  = addr;
    req_wdata = ~addr;
    requests  = requests + 1;
    @(negedge eth_clk);
    req_valid = 1'b0;
  endtask

  task automatic finish(output logic [2:0] status, output logic [31:0] rdata);
    while (replies < requests) @(posedge eth_clk);
    #1;
    status = last_status;
    rdata = last_rdata;
    repeat (3) @(posedge eth_clk);
    check(replies == requests, "exactly one reply per request");
  endtask

  task automatic access(input int target, input int key, input logic write,
                        output logic [2:0] status, output logic [31:0] rdata);
    start(target_addr(target, key), write);
    finish(status, rdata);
  endtask

  // resets, each at least 16 cycles of its own clock
  integer reset_cycles = 20;

  task automatic reset_target(input int target, input int cycles);
    case (target)
      CORE: begin
        @(posedge core_clk) core_rst <= 1'b1;
        repeat (cycles) @(posedge core_clk);
        core_rst <= 1'b0;
      end
      LEFT: begin
        @(posedge left_clk) left_rst <= 1'b1;
        repeat (cycles) @(posedge left_clk);
        left_rst <= 1'b0;
      end
      default: begin
        @(posedge right_clk) right_rst <= 1'b1;
        repeat (cycles) @(posedge right_clk);
        right_rst <= 1'b0;
      end
    endcase
  endtask

  task automatic wait_target(input int target, input int cycles);
    case (target)
      CORE: repeat (cycles) @(posedge core_clk);
      LEFT: repeat (cycles) @(posedge left_clk);
      RIGHT: repeat (cycles) @(posedge right_clk);
      default: repeat (cycles) @(posedge mgmt_clk);
    endcase
  endtask

  function automatic string target_name(input int target);
    case (target)
      CORE: return "core";
      LEFT: return "left";
      RIGHT: return "right";
      default: return "management";
    endcase
  endfunction

  // Start a request and return once the target's toggle has reached its synchronizer.
  task automatic start_and_wait_toggle(input int target, input int key);
    start(target_addr(target, key), 1'b1);
    wait (dut.request_toggle[target] != dut.acknowledge_sync[target]);
  endtask

  // Target end alone, its request toggle driven here so that the synchronized toggle changes
  // in a chosen cycle of the target's clock. Its unit answers two cycles after each access.
  logic        exact_clk = 1'b0, exact_rst = 1'b1, exact_toggle = 1'b0;
  logic        exact_acknowledge, exact_ready, exact_valid, exact_write, exact_done = 1'b0;
  logic [2:0]  exact_status;
  logic [31:0] exact_rdata, exact_addr, exact_wdata;
  integer      exact_accesses = 0;
  logic [1:0]  exact_countdown = '0;

  always #4158 exact_clk = !exact_clk;

  tf_bridge_target exact (
    .clk(exact_clk), .rst(exact_rst),
    .request_toggle(exact_toggle), .request_write(1'b1), .request_addr(32'h0200_0042),
    .request_wdata(32'h0000_5a5a),
    .acknowledge_toggle(exact_acknowledge), .status(exact_status), .rdata(exact_rdata),
    .ready(exact_ready),
    .host_valid(exact_valid), .host_write(exact_write), .host_addr(exact_addr),
    .host_wdata(exact_wdata), .host_done(exact_done), .host_error(1'b0), .host_rdata(32'h0)
  );

  always @(posedge exact_clk) begin
    exact_done <= 1'b0;
    if (exact_rst) begin
      exact_countdown <= '0;
    end else if (exact_valid) begin
      exact_accesses = exact_accesses + 1;
      exact_countdown <= 2'd2;
    end else if (exact_countdown != '0) begin
      exact_countdown <= exact_countdown - 2'd1;
      exact_done      <= exact_countdown == 2'd1;
    end
  end

  // Flip the toggle so that its synchronized copy changes `lead` cycles before the first cycle
  // out of reset (0: in that very cycle), then check the answer.
  task automatic exact_case(input int lead, input int hold, output logic [2:0] answer,
                            output integer accesses);
    integer accesses_before;
    accesses_before = exact_accesses;
    @(posedge exact_clk) #1 exact_rst = 1'b1;
    repeat (hold) @(posedge exact_clk);
    #1 exact_toggle = !exact_toggle;
    // seen by request_sync after the second edge from here
    repeat (2 + lead) @(posedge exact_clk);
    #1 exact_rst = 1'b0;
    repeat (12) @(posedge exact_clk);
    answer = exact_acknowledge == exact_toggle ? exact_status : 3'd7;
    accesses = exact_accesses - accesses_before;
  endtask

  // Target end with its domain reset on a clock that stops and returns. The unit answers one
  // cycle after each access.
  logic        returning_run = 1'b1, returning_clk = 1'b0, returning_request = 1'b1;
  logic        returning_toggle = 1'b0, returning_rst, returning_done = 1'b0;
  logic        returning_acknowledge, returning_ready, returning_valid, returning_write;
  logic [2:0]  returning_status;
  logic [31:0] returning_rdata, returning_addr, returning_wdata;
  integer      returning_accesses = 0;

  always #4158 returning_clk = returning_run ? !returning_clk : 1'b0;

  tf_domain_reset returning_reset (.clk(returning_clk), .request(returning_request), .rst(returning_rst));

  tf_bridge_target returning (
    .clk(returning_clk), .rst(returning_rst),
    .request_toggle(returning_toggle), .request_write(1'b1), .request_addr(32'h0200_0043),
    .request_wdata(32'h0000_a5a5),
    .acknowledge_toggle(returning_acknowledge), .status(returning_status), .rdata(returning_rdata),
    .ready(returning_ready),
    .host_valid(returning_valid), .host_write(returning_write), .host_addr(returning_addr),
    .host_wdata(returning_wdata), .host_done(returning_done), .host_error(1'b0), .host_rdata(32'h0)
  );

  always @(posedge returning_clk) begin
    if (returning_valid) returning_accesses = returning_accesses + 1;
    returning_done <= returning_valid;
  end

  // A request sent while the clock is stopped and its reset requested is answered in reset
  // when the clock returns, and never executed.
  task automatic returning_target();
    returning_request = 1'b0;
    repeat (30) @(posedge returning_clk);
    #1 returning_toggle = !returning_toggle;
    repeat (10) @(posedge returning_clk);
    #1;
    check(returning_acknowledge == returning_toggle && returning_status == DONE && returning_accesses == 1,
          "target with its domain reset answers out of reset");

    @(negedge returning_clk) returning_run = 1'b0;
    #100000 returning_request = 1'b1;
    #100000 returning_toggle = !returning_toggle;
    #100000;
    check(returning_acknowledge != returning_toggle && returning_ready && !returning_rst,
          "stopped clock: request pending, reset waits for the clock");
    returning_run = 1'b1;
    repeat (30) @(posedge returning_clk);
    #1;
    check(returning_acknowledge == returning_toggle && returning_status == IN_RESET && returning_accesses == 1,
          $sformatf("request pending over a stopped clock answered in reset when the clock returns: status %0d, %0d accesses",
                    returning_status, returning_accesses - 1));
    returning_request = 1'b0;
  endtask

  task automatic exact_target();
    logic [2:0] answer;
    integer     accesses, accesses_before;

    // released once, then a request in the first cycle after a later reset ends
    repeat (4) @(posedge exact_clk);
    #1 exact_rst = 1'b0;
    repeat (4) @(posedge exact_clk);
    exact_case(0, 20, answer, accesses);
    check(answer == DONE && accesses == 1,
          $sformatf("toggle seen in the first cycle after the reset: status %0d, %0d accesses",
                    answer, accesses));

    // the toggle seen in the last cycle of the reset, and earlier in it
    for (int lead = 1; lead <= 3; lead++) begin
      exact_case(lead, 20, answer, accesses);
      check(answer == IN_RESET && accesses == 0,
            $sformatf("toggle seen %0d cycles before the reset ends: status %0d, %0d accesses",
                      lead, answer, accesses));
    end

    // a reset that comes while the access is on the host bus or the unit holds it
    for (int delay = 1; delay <= 3; delay++) begin
      accesses_before = exact_accesses;
      @(posedge exact_clk) #1 exact_toggle = !exact_toggle;
      repeat (2 + delay) @(posedge exact_clk);
      #1 exact_rst = 1'b1;
      repeat (20) @(posedge exact_clk);
      #1 exact_rst = 1'b0;
      repeat (4) @(posedge exact_clk);
      answer = exact_acknowledge == exact_toggle ? exact_status : 3'd7;
      // With the reset one cycle after the access left, the unit sees the access in reset.
      check(answer == INTERRUPTED && exact_accesses - accesses_before == (delay >= 2 ? 1 : 0),
            $sformatf("reset %0d cycles after the access started: status %0d, %0d accesses",
                      delay, answer, exact_accesses - accesses_before));
    end

    // ready follows the reset with one cycle of delay
    @(posedge exact_clk) #1 exact_rst = 1'b1;
    @(posedge exact_clk) #1;
    check(!exact_ready, "ready low in the first reset cycle");
    exact_rst = 1'b0;
    @(posedge exact_clk) #1;
    check(exact_ready, "ready high after the first cycle out of reset");
  endtask

  logic [2:0]  status;
  logic [31:0] rdata;
  integer      key = 1;
  integer      executions_before, replies_before;
  integer      executed_in_reset_case;
  integer      not_executed;
  time         started;
  integer      short_reset = 0;

  initial begin
    if ($test$plusargs("fault_short_reset")) short_reset = 1;

    // configuration: every domain in reset, then released one by one
    repeat (30) @(posedge mgmt_clk);
    core_rst <= 1'b0;
    left_rst <= 1'b0;
    right_rst <= 1'b0;
    @(posedge eth_clk) eth_rst <= 1'b0;
    repeat (10) @(posedge mgmt_clk);
    check(total_executions == 0, "no request after configuration");

    // normal traffic to every target
    for (int target = 0; target < 4; target++) begin
      for (int write = 0; write < 2; write++) begin
        access(target, key, write[0], status, rdata);
        check(status == DONE, $sformatf("%s access done", target_name(target)));
        check(rdata == expected_rdata(target_addr(target, key)),
              $sformatf("%s read data", target_name(target)));
        check(executions[target][key] == 1, $sformatf("%s executed once", target_name(target)));
        key = key + 1;
      end
    end

    // unit error and unknown region
    start(target_addr(CORE, key) | 32'h0001_0000, 1'b0);
    finish(status, rdata);
    check(status == NO_ADDRESS, "unit error gives status 1");
    check(executions[CORE][key] == 1, "erroneous access executed once");
    key = key + 1;
    executions_before = total_executions;
    start(32'h2000_0000 | key, 1'b0);
    finish(status, rdata);
    check(status == NO_ADDRESS, "unknown region gives status 1");
    check(total_executions == executions_before, "unknown region executes nothing");
    key = key + 1;

    // Each target reset alone while its unit is working on a request: the acknowledge comes
    // in reset with status 6, since the unit had the access, and it is never executed again.
    for (int target = 0; target < 3; target++) begin
      latency[target] = 40;
      start(target_addr(target, key), 1'b1);
      while (executions[target][key] != 1) @(posedge eth_clk);
      reset_target(target, reset_cycles);
      finish(status, rdata);
      check(status == INTERRUPTED, $sformatf("%s reset in mid-request gives status 6",
                                             target_name(target)));
      wait_target(target, 200);
      check(executions[target][key] == 1, $sformatf("%s request in reset executed at most once",
                                                    target_name(target)));
      latency[target] = 3;
      key = key + 1;

      // reset executions_before the toggle reaches the target: answered in reset, never executed
      fork
        start_and_wait_toggle(target, key);
        begin
          wait (dut.request_toggle[target] != dut.acknowledge_sync[target]);
          reset_target(target, reset_cycles);
        end
      join
      finish(status, rdata);
      check(status == IN_RESET || status == DONE || status == INTERRUPTED,
            $sformatf("%s reset racing the toggle gives status 0, 2 or 6", target_name(target)));
      check(executions[target][key] == (status == IN_RESET ? 0 : 1),
            $sformatf("%s status 2 means not executed, 0 and 6 executed once", target_name(target)));
      wait_target(target, 200);
      check(executions[target][key] <= 1, $sformatf("%s toggle in reset executed at most once",
                                                    target_name(target)));
      key = key + 1;

      // a request during the reset is refused and never executed
      fork
        reset_target(target, 60);
        begin
          wait_target(target, 20);
          access(target, key, 1'b1, status, rdata);
          check(status == IN_RESET, $sformatf("%s request during reset gives status 2",
                                              target_name(target)));
        end
      join
      wait_target(target, 100);
      check(executions[target][key] == 0, $sformatf("%s request during reset not executed",
                                                    target_name(target)));
      key = key + 1;

      // Requests started at every Ethernet cycle around the end of the reset: each is either
      // refused (ready not yet seen) or executed once, never both.
      for (int offset = 0; offset < 12; offset++) begin
        fork
          reset_target(target, reset_cycles);
          begin
            case (target)
              CORE: wait (core_rst);
              LEFT: wait (left_rst);
              default: wait (right_rst);
            endcase
            case (target)
              CORE: wait (!core_rst);
              LEFT: wait (!left_rst);
              default: wait (!right_rst);
            endcase
            repeat (offset) @(posedge eth_clk);
            access(target, key, 1'b1, status, rdata);
          end
        join
        wait_target(target, 50);
        check((status == DONE && executions[target][key] == 1)
              || (status == IN_RESET && executions[target][key] == 0),
              $sformatf("%s request %0d Ethernet cycles after reset: status %0d, executed %0d",
                        target_name(target), offset, status, executions[target][key]));
        key = key + 1;
      end
    end

    // Ethernet reset in mid-request: the engine keeps its outstanding request, and the reply
    // comes out after the reset with a single execution.
    latency[CORE] = 60;
    start(target_addr(CORE, key), 1'b1);
    while (executions[CORE][key] != 1) @(posedge eth_clk);
    @(posedge eth_clk) eth_rst <= 1'b1;
    repeat (30) @(posedge eth_clk);
    check(replies == requests - 1, "no reply during the Ethernet reset");
    @(posedge eth_clk) eth_rst <= 1'b0;
    finish(status, rdata);
    check(status == DONE, "reply in flight delivered after the Ethernet reset");
    check(executions[CORE][key] == 1, "request in flight executed once");
    latency[CORE] = 3;
    key = key + 1;

    // Ethernet reset right after the toggle flipped
    start(target_addr(LEFT, key), 1'b0);
    @(posedge eth_clk) eth_rst <= 1'b1;
    repeat (20) @(posedge eth_clk);
    @(posedge eth_clk) eth_rst <= 1'b0;
    finish(status, rdata);
    check(status == DONE && rdata == expected_rdata(target_addr(LEFT, key)),
          "request started just executions_before an Ethernet reset completes once");
    wait_target(LEFT, 100);
    check(executions[LEFT][key] == 1, "request across an Ethernet reset executed once");
    key = key + 1;

    // A request strobe in the first cycle of an Ethernet reset, as the engine's register gives
    // it when the reset comes right after its decision: taken, and answered after the reset.
    @(negedge eth_clk);
    req_valid = 1'b1;
    req_write = 1'b1;
    req_addr  = target_addr(CORE, key);
    req_wdata = 32'h1234_5678;
    requests  = requests + 1;
    eth_rst   = 1'b1;
    @(negedge eth_clk);
    req_valid = 1'b0;
    repeat (20) @(posedge eth_clk);
    check(replies == requests - 1, "no reply while the Ethernet end is paused");
    @(posedge eth_clk) eth_rst <= 1'b0;
    finish(status, rdata);
    check(status == DONE && executions[CORE][key] == 1,
          "request strobe in the first reset cycle executed once after the reset");
    key = key + 1;

    // Ethernet resets alone never create a request.
    executions_before = total_executions;
    for (int count = 0; count < 8; count++) begin
      @(posedge eth_clk) eth_rst <= 1'b1;
      repeat (3 + count) @(posedge eth_clk);
      eth_rst <= 1'b0;
      repeat (40) @(posedge mgmt_clk);
    end
    check(total_executions == executions_before, "Ethernet resets create no request");

    // A strobe later in the reset, which the engine never gives, is not taken.
    @(posedge eth_clk) eth_rst <= 1'b1;
    repeat (3) @(posedge eth_clk);
    executions_before = total_executions;
    replies_before = replies;
    @(negedge eth_clk);
    req_valid = 1'b1;
    req_write = 1'b1;
    req_addr  = target_addr(CORE, key);
    @(negedge eth_clk);
    req_valid = 1'b0;
    repeat (20) @(posedge eth_clk);
    eth_rst <= 1'b0;
    repeat (100) @(posedge mgmt_clk);
    check(total_executions == executions_before && replies == replies_before,
          "request strobe in the fourth reset cycle not taken");
    key = key + 1;

    // access in the first cycle after the Ethernet end's own reset, which ends a cycle after
    // eth_rst
    for (int target = 0; target < 4; target++) begin
      @(posedge eth_clk) eth_rst <= 1'b1;
      repeat (20) @(posedge eth_clk);
      eth_rst <= 1'b0;
      @(posedge eth_clk);
      #1 check(!dut.paused && dut.paused_last, "Ethernet end in its first cycle out of reset");
      access(target, key, 1'b0, status, rdata);
      check(status == DONE && executions[target][key] == 1,
            $sformatf("%s access in the first cycle after the Ethernet reset",
                      target_name(target)));
      key = key + 1;
    end

    // Stopped core clock: the request times out after 10 us with status 3, and so does the
    // next one while the first is still pending.
    @(negedge core_clk) core_run = 1'b0;
    started = $time;
    access(CORE, key, 1'b1, status, rdata);
    check(status == NO_CLOCK, "stopped clock gives status 3");
    check(last_reply_time - started >= 64'd9_900_000 && last_reply_time - started <= 64'd10_200_000,
          $sformatf("time-out after 10 us, took %0t ps", last_reply_time - started));
    not_executed = key;
    key = key + 1;
    access(CORE, key, 1'b0, status, rdata);
    check(status == NO_CLOCK, "second request to the stopped clock gives status 3");
    check(executions[CORE][key] == 0, "request to a stopped clock never starts");
    key = key + 1;

    // Other targets keep working meanwhile.
    access(MGMT, key, 1'b0, status, rdata);
    check(status == DONE, "management access while the core clock is stopped");
    key = key + 1;

    // The controller holds the core in reset when the clock comes back. A short reset would
    // end executions_before the pending toggle is seen.
    core_rst <= 1'b1;
    #50000;
    core_run = 1'b1;
    if (short_reset) begin
      @(posedge core_clk);
      core_rst <= 1'b0;
    end else begin
      repeat (reset_cycles) @(posedge core_clk);
      core_rst <= 1'b0;
    end
    wait_target(CORE, 300);
    check(executions[CORE][not_executed] == 0, "timed-out request never executed later");
    access(CORE, key, 1'b1, status, rdata);
    check(status == DONE && executions[CORE][key] == 1, "core access after the clock returns");
    key = key + 1;

    // clock stopped while the unit works: time-out, and no second execution later
    latency[CORE] = 30;
    start(target_addr(CORE, key), 1'b1);
    while (executions[CORE][key] != 1) @(posedge eth_clk);
    @(negedge core_clk) core_run = 1'b0;
    finish(status, rdata);
    check(status == NO_CLOCK, "clock stopped in mid-request gives status 3");
    core_rst <= 1'b1;
    #30000;
    core_run = 1'b1;
    repeat (reset_cycles) @(posedge core_clk);
    core_rst <= 1'b0;
    wait_target(CORE, 300);
    check(executions[CORE][key] == 1, "request cut by a clock loss executed at most once");
    latency[CORE] = 3;
    key = key + 1;

    exact_target();
    returning_target();

    check(overlaps[CORE] + overlaps[LEFT] + overlaps[RIGHT] + overlaps[MGMT] == 0,
          "one request at a time at every unit");
    check(replies == requests, "one reply for every request");

    $display("%0d requests, %0d replies, %0d executions", requests, replies, total_executions);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule


// Unit behind a target: counts executions by address key and answers after a latency,
// dropping its answer when reset.
module unit_model #(
  parameter int TARGET = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  integer      latency,
  input  logic        host_valid,
  input  logic [31:0] host_addr,
  output logic        host_done,
  output logic        host_error,
  output logic [31:0] host_rdata
);

  integer     countdown = -1;
  logic [31:0] addr;

  initial begin
    host_done = 1'b0;
    host_error = 1'b0;
    host_rdata = '0;
  end

  always @(posedge clk) begin
    host_done <= 1'b0;
    if (rst) begin
      countdown = -1;
    end else begin
      if (host_valid) begin
        if (countdown >= 0) tb_bridge.overlaps[TARGET] = tb_bridge.overlaps[TARGET] + 1;
        tb_bridge.executions[TARGET][host_addr[11:0]] =
          tb_bridge.executions[TARGET][host_addr[11:0]] + 1;
        tb_bridge.total_executions = tb_bridge.total_executions + 1;
        addr = host_addr;
        countdown = latency;
      end else if (countdown > 0) begin
        countdown = countdown - 1;
      end else if (countdown == 0) begin
        countdown = -1;
        host_done <= 1'b1;
        host_error <= addr[16];
        host_rdata <= addr ^ 32'h5a5a_0000;
      end
    end
  end

endmodule
