// Stub selection of one anchor's full and current chains, combinational.
// Every other station takes its first matching stub in the order this-crossing slot 0,
// slot 1, previous-crossing slot 0, slot 1 for the full chain, and from this crossing only
// for the current chain. A this-crossing stub matches only when both cells of the pair
// accept. Each output bit is one LUT of at most six accept bits, so the accepts can come
// from far across the die in this cycle.
module tf_chain
  import tf_pkg::*;
#(
  parameter int ANCHOR = 0
) (
  input  logic [PAIRS-1:0][3:0]  accept,

  // full chain, whose this-crossing stubs are those of the current chain
  output logic [STUBS-1:0]       previous_uses,
  output logic [STATIONS-1:0]    full_pattern,

  // current chain
  output logic [STUBS-1:0]       current_uses,
  output logic [STATIONS-1:0]    current_pattern
);

  localparam int STATION = ANCHOR / 2;
  localparam int SLOT = ANCHOR % 2;

  // pair of a source stub towards a target station
  function automatic int pair(int source, int target);
    return 4 * source + (target < source / 2 ? target : target - 1);
  endfunction

  for (genvar t = 0; t < STATIONS; t++) begin : g_station
    logic [3:0] match;

    // matching stubs
    if (t == STATION) begin : g_anchor
      assign match = SLOT == 0 ? 4'b0001 : 4'b0010;
    end else begin : g_other
      assign match[0] = accept[pair(ANCHOR, t)][0] & accept[pair(2 * t, STATION)][SLOT];
      assign match[1] = accept[pair(ANCHOR, t)][1] & accept[pair(2 * t + 1, STATION)][SLOT];
      assign match[2] = accept[pair(ANCHOR, t)][2];
      assign match[3] = accept[pair(ANCHOR, t)][3];
    end

    // first match
    assign current_pattern[t]   = match[0] | match[1];
    assign full_pattern[t]      = |match;
    assign current_uses[2*t]    = match[0];
    assign current_uses[2*t+1]  = match[1] & !match[0];
    assign previous_uses[2*t]   = match[2] & !(match[0] | match[1]);
    assign previous_uses[2*t+1] = match[3] & !match[2] & !(match[0] | match[1]);
  end

endmodule
