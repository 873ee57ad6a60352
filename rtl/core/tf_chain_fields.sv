// Validity, eta bit and candidate fields of a chain, from the stubs it uses.
// The candidate takes phi and eta of the innermost CSC stub, or of the innermost DT stub
// when the chain has no CSC stub, and the eta bit is coarse eta bit 1 of that CSC stub.
module tf_chain_fields
  import tf_pkg::*;
#(
  parameter int STATION = 0     // the anchor's station
) (
  input  logic                     anchor_present,
  input  logic [STATIONS-1:0]      pattern,
  input  logic [STUBS-1:0]         current_uses,
  input  logic [STUBS-1:0]         previous_uses,
  input  logic [STUBS-1:0][10:0]   current_fields,   // {phi[11:7], eta[5:1], coarse eta[1]}
  input  logic [STUBS-1:0][10:0]   previous_fields,
  output logic                     valid,            // anchor present and two stations or more
  output logic                     eta_bit,
  output logic [9:0]               candidate         // {phi, eta}
);

  // fields of the stub selected at each station, the uses being one-hot per station
  logic [STATIONS-1:0][10:0] selected;

  for (genvar t = 0; t < STATIONS; t++) begin : g_station
    assign selected[t] = (current_fields[2*t] & {11{current_uses[2*t]}})
                       | (current_fields[2*t+1] & {11{current_uses[2*t+1]}})
                       | (previous_fields[2*t] & {11{previous_uses[2*t]}})
                       | (previous_fields[2*t+1] & {11{previous_uses[2*t+1]}});
  end

  // innermost CSC station (ME1 to ME3), else innermost DT station (MB1, MB2)
  logic        found_csc;
  logic [10:0] csc;
  logic [10:1] dt;

  assign found_csc = |pattern[2:0];
  assign csc = pattern[0] ? selected[0] : pattern[1] ? selected[1] : selected[2];
  assign dt  = pattern[3] ? selected[3][10:1] : pattern[4] ? selected[4][10:1] : '0;

  assign eta_bit   = found_csc & csc[0];
  assign candidate = found_csc ? csc[10:1] : dt;
  assign valid     = anchor_present && |(pattern & ~(STATIONS'(1) << STATION));

endmodule
