// Rank index of a chain, {pattern, dphi code, eta bit}
module tf_chain_index (
  input  logic [4:0]  pattern,
  input  logic [11:0] phi_inner,
  input  logic [11:0] phi_outer,
  input  logic [12:8] inner_over,   // phi_inner + 256, upper bits
  input  logic [12:8] outer_over,   // phi_outer + 256, upper bits
  input  logic        eta_bit,
  output logic [10:0] index
);

  logic       sign, rising_over, falling_over;
  logic [3:0] rising, falling, step;

  // The sign, both differences and both saturation tests are carry chains side by side,
  // the tests comparing against the operands plus 256. Only one LUT then follows them on
  // the way to the block RAM address.
  assign sign         = phi_outer < phi_inner;
  assign rising       = 4'((phi_outer - phi_inner) >> 4);
  assign falling      = 4'((phi_inner - phi_outer) >> 4);
  assign rising_over  = {1'b0, phi_outer} >= {inner_over, phi_inner[7:0]};
  assign falling_over = {1'b0, phi_inner} >= {outer_over, phi_outer[7:0]};
  assign step         = sign ? falling | {4{falling_over}} : rising | {4{rising_over}};

  assign index = {pattern, sign, step, eta_bit};

endmodule
