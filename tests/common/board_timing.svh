// Crossing grid, clocks and fast commands of the board testbenches

  // The simulated crossing is 24.948 ns so that every clock is a whole number of picoseconds.
  localparam int CROSSING = 24948;
  localparam int FIRST_EDGE = CROSSING / 2;
  localparam int BIT = CROSSING / 14;
  localparam int SENDER_LATENCY = 2;
  localparam int MAX_SKEW = 270000;
  localparam int JITTER = 60;
  localparam int LIMIT_CROSSINGS = 9;    // the specification's fixed latency
  localparam int BOARD_NUMBER = 9;
  localparam int ORBIT = 3564;
  localparam int MAX_STREAM = 40000;     // crossings
  localparam int MISMATCH_PRINTS = 30;

  // results
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string name, input string detail);
    if (condition) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  function automatic string ns(input longint picoseconds);
    return $sformatf("%0.3f ns", real'(picoseconds) / 1000.0);
  endfunction

  function automatic string crossings(input longint picoseconds);
    return $sformatf("%0.3f crossings", real'(picoseconds) / CROSSING);
  endfunction

  // clocks; the crossing clock keeps its grid when it stops and returns
  logic bx_clk_p = 1'b0, osc_25m = 1'b0;
  bit   bx_running = 1'b1;

  initial begin
    longint half;
    half = 0;
    forever begin
      #(CROSSING / 2);
      half++;
      bx_clk_p = bx_running && half[0];
    end
  end

  // free-running oscillator, 50 ppm slow
  always #20001 osc_25m = !osc_25m;

  function automatic longint crossing_time(input longint k);
    return longint'(FIRST_EDGE) + k * CROSSING;
  endfunction

  // index of the latest crossing edge at or before now
  function automatic longint crossing_now();
    return ($time - FIRST_EDGE) / CROSSING;
  endfunction

  task automatic wait_until(input longint moment);
    if (moment > $time) #(moment - $time);
  endtask

  task automatic wait_crossings(input longint count);
    wait_until(crossing_time(crossing_now() + count));
  endtask

  // fast commands, held for the crossing whose edge takes them, from half a crossing before
  logic fc_bc0 = 1'b0, fc_resync = 1'b0, fc_l1a = 1'b0, fc_ec0 = 1'b0;

  function automatic longint next_command_crossing();
    longint k;
    k = crossing_now() + 1;
    if (crossing_time(k) - CROSSING / 2 <= $time) k++;
    return k;
  endfunction

  // start and end of the command for crossing k
  task automatic command_start(output longint k);
    k = next_command_crossing();
    wait_until(crossing_time(k) - CROSSING / 2);
  endtask

  task automatic command_end(input longint k);
    wait_until(crossing_time(k) + CROSSING / 2);
  endtask
