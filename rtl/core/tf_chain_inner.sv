// Phi of the two innermost selected stations of a chain, with their upper bits plus 256
module tf_chain_inner
  import tf_pkg::*;
#(
  parameter int STATION = 0     // the anchor's station, always selected
) (
  input  logic [STATIONS-1:0]       pattern,
  input  logic [STUBS-1:0]          current_uses,
  input  logic [STUBS-1:0]          previous_uses,
  input  logic [STUBS-1:0][16:0]    current_phi,    // {upper bits of phi + 256, phi}
  input  logic [STUBS-1:0][16:0]    previous_phi,
  output logic [16:0]               phi_inner,      // {upper bits of phi + 256, phi}
  output logic [16:0]               phi_outer
);

  // Phi of the stub selected at each station, the uses being one-hot per station. A
  // station is the inner one when no station below it is selected, and the outer one when
  // exactly one is. The anchor's station is always selected, so no station above it is
  // inner, and one above it is outer when the anchor's is the only one below.
  localparam logic [STATIONS-1:0] ANCHOR_MASK = STATIONS'(1) << STATION;

  logic [STATIONS-1:0][16:0] phi;
  logic [STATIONS:0][16:0]   inner_sum, outer_sum;

  assign inner_sum[0] = '0;
  assign outer_sum[0] = '0;

  for (genvar t = 0; t < STATIONS; t++) begin : g_station
    logic inner, outer;

    assign phi[t] = (current_phi[2*t] & {17{current_uses[2*t]}})
                  | (current_phi[2*t+1] & {17{current_uses[2*t+1]}})
                  | (previous_phi[2*t] & {17{previous_uses[2*t]}})
                  | (previous_phi[2*t+1] & {17{previous_uses[2*t+1]}});

    if (t == 0) begin : g_first
      assign inner = pattern[0];
      assign outer = 1'b0;
    end else if (t <= STATION) begin : g_below
      assign inner = pattern[t] && pattern[t-1:0] == '0;
      assign outer = pattern[t] && $countones(pattern[t-1:0]) == 1;
    end else begin : g_beyond
      assign inner = 1'b0;
      assign outer = pattern[t] && (pattern[t-1:0] & ~ANCHOR_MASK[t-1:0]) == '0;
    end

    assign inner_sum[t+1] = inner_sum[t] | (phi[t] & {17{inner}});
    assign outer_sum[t+1] = outer_sum[t] | (phi[t] & {17{outer}});
  end

  assign phi_inner = inner_sum[STATIONS];
  assign phi_outer = outer_sum[STATIONS];

endmodule
