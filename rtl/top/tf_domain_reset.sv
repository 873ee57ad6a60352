// Reset of one clock domain from a reset request of the management domain, asserted and
// released on the domain's own clock so that every register and block RAM sees it change at
// the same edge. The request sets a capture flop at once, even while the clock is stopped, so
// the reset rises on the second edge of a returning clock. The release comes at least
// HOLD_CYCLES cycles after the request ends, which the register bridge needs so that a toggle
// sent before the reset was seen is answered in reset.
module tf_domain_reset #(
  parameter int HOLD_CYCLES = 16,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              request,   // management domain level
  output logic [COPIES-1:0] rst
);

  localparam int COUNT_BITS = $clog2(HOLD_CYCLES + 1);

  /* verilator lint_off PROCASSINIT */  // configuration values
  (* async_reg = "true" *) logic request_meta = 1'b1, request_sync = 1'b1;
  logic [COUNT_BITS-1:0] held = '0;

  // The capture flop is the only one that the request sets asynchronously. Its output must go
  // to the synchronizer flop alone, because anywhere else it could change inside a setup window.
  always_ff @(posedge clk or posedge request) begin
    if (request) request_meta <= 1'b1;
    else request_meta <= 1'b0;
  end

  always_ff @(posedge clk) begin
    request_sync <= request_meta;
    if (request_sync) held <= '0;
    else if (held != COUNT_BITS'(HOLD_CYCLES)) held <= held + 1'b1;
  end

  // The copies of the reset are equal, so each sits in a block of its own with keep to stop
  // yosys merging them back into one register. Each is then placed beside the unit it resets.
  for (genvar copy = 0; copy < COPIES; copy++) begin : reset_copy
    logic reset = 1'b1;

    (* keep *)
    always_ff @(posedge clk) reset <= request_sync || held != COUNT_BITS'(HOLD_CYCLES);

    assign rst[copy] = reset;
  end
  /* verilator lint_on PROCASSINIT */

endmodule
