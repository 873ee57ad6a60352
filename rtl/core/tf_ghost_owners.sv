// Sent-stub choice and veto of the next crossing.
// The next crossing keeps its full chain unless that chain holds a previous-crossing stub
// of a track that went out, and an anchor is vetoed when it accepts two or more stubs of
// one track that went out. Both depend on the last crossing's tracks only through which of
// them went out, so each anchor's overlap with each of those tracks is formed a cycle
// early, and the placements finish the choice and the veto in the sort cycle. The
// placements hold the last crossing until the next one replaces them.
module tf_ghost_owners
  import tf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        run,

  // crossing two cycles before its choice
  input  logic                        uses_valid,
  input  logic [STUBS-1:0][STUBS-1:0] uses,             // this-crossing stubs of each track
  input  logic [STUBS-1:0][STUBS-1:0] previous_uses,    // previous-crossing stubs of each full chain
  input  logic [STUBS-1:0][STUBS-1:0] previous_accept,  // anchor against each previous stub

  // sort of the last crossing
  input  logic                        sort_loaded,
  input  logic [STUBS-1:0]            placed,           // track went out

  // registered for the choice cycle
  output logic [STUBS-1:0]            choose_current,
  output logic [STUBS-1:0]            unvetoed
);

  // stub use of the last crossing's tracks
  logic [STUBS-1:0][STUBS-1:0] last_uses;

  always_ff @(posedge clk) begin
    if (uses_valid) last_uses <= uses;
  end

  // the sort inputs hold a crossing loaded while run stayed high
  logic held;

  always_ff @(posedge clk) begin
    if (rst || !run)      held <= 1'b0;
    else if (sort_loaded) held <= 1'b1;
  end

  // overlap[a][i]: full chain a holds a stub of track i, two[a][i]: anchor a accepts two
  // or more stubs of track i
  logic [STUBS-1:0][STUBS-1:0] overlap_next, two_next, overlap, two;

  for (genvar a = 0; a < STUBS; a++) begin : g_anchor
    for (genvar i = 0; i < STUBS; i++) begin : g_track
      assign overlap_next[a][i] = |(previous_uses[a] & last_uses[i]);
      assign two_next[a][i]     = at_least_two(previous_accept[a] & last_uses[i]);
    end
  end

  always_ff @(posedge clk) begin
    overlap <= overlap_next;
    two     <= two_next;
  end

  for (genvar a = 0; a < STUBS; a++) begin : g_choice
    always_ff @(posedge clk) begin
      choose_current[a] <= held && |(overlap[a] & placed);
      unvetoed[a]       <= !(held && |(two[a] & placed));
    end
  end

  // two or more bits set, as a tree of saturating pair counts
  function automatic logic at_least_two(logic [STUBS-1:0] bits);
    logic [1:0] count;
    count = 2'd0;
    for (int b = 0; b < STUBS; b += 2) begin
      count = saturate(count, {bits[b] & bits[b+1], bits[b] ^ bits[b+1]});
    end
    return count[1];
  endfunction

  function automatic logic [1:0] saturate(logic [1:0] left, logic [1:0] right);
    return {left[1] | right[1] | (left[0] & right[0]), (left[0] ^ right[0]) & !(left[1] | right[1])};
  endfunction

endmodule
