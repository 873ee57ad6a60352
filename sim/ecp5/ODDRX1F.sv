// Behavioural model of the ECP5 ODDRX1F output register, for simulation only. D0 and D1 are
// taken on a rising edge of SCLK, D0 drives Q while SCLK is high and D1 while it is low.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  reg first;
  reg second;

  initial begin
    first  = 1'b0;
    second = 1'b0;
  end

  always @(posedge SCLK) begin
    first  <= RST ? 1'b0 : D0;
    second <= RST ? 1'b0 : D1;
  end

  assign Q = SCLK ? first : second;

endmodule
