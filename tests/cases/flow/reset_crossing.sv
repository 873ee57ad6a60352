// Domain reset from a request of another clock, wired as in tf_domain_reset: with
// ASYNC_COPY the reset copy is set by the request at once and drives the count as data,
// otherwise only the capture flop is set at once and the copy follows its synchronizer.
module reset_crossing (
  input  logic       mgmt_clk,
  input  logic       clk,
  input  logic       restart,
  input  logic       count_enable,
  output logic [3:0] count
);

  logic request = 1'b1;

  always_ff @(posedge mgmt_clk) request <= restart;

  (* async_reg = "true" *) logic request_meta = 1'b1, request_sync = 1'b1;
  logic rst = 1'b1;

  always_ff @(posedge clk or posedge request)
    if (request) request_meta <= 1'b1;
    else request_meta <= 1'b0;

`ifdef ASYNC_COPY
  always_ff @(posedge clk or posedge request)
    if (request) begin
      request_sync <= 1'b1;
      rst          <= 1'b1;
    end else begin
      request_sync <= request_meta;
      rst          <= request_sync;
    end
`else
  always_ff @(posedge clk) begin
    request_sync <= request_meta;
    rst          <= request_sync;
  end
`endif

  logic [3:0] total = '0;

  always_ff @(posedge clk)
    if (count_enable && !rst) total <= total + 4'd1;

  assign count = total;

endmodule
