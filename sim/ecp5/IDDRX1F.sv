// Behavioural model of the ECP5 IDDRX1F input register, for simulation only. Q0 is the bit
// sampled on a rising edge of SCLK and Q1 the bit of the falling edge after it, both given
// out on the next rising edge.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output reg Q0,
  output reg Q1
);

  reg rise;
  reg fall;

  initial begin
    Q0   = 1'b0;
    Q1   = 1'b0;
    rise = 1'b0;
    fall = 1'b0;
  end

  always @(posedge SCLK) begin
    Q0   <= RST ? 1'b0 : rise;
    Q1   <= RST ? 1'b0 : fall;
    rise <= D;
  end

  always @(negedge SCLK) fall <= D;

endmodule
