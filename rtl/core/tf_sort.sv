// Best-three selection and output word packing.
// A surviving track takes place k when exactly k surviving tracks rank ahead of it. The
// ghost stage counts them in two halves of the tracks, and the sum saturates at three.
module tf_sort
  import tf_pkg::*;
(
  input  logic                        clk,
  input  logic                        valid,
  input  logic [STUBS-1:0]            surviving,
  input  logic [STUBS-1:0][1:0][1:0]  leading,      // surviving tracks ahead of i, in two halves
  input  logic [STUBS-1:0][6:0]       rank,
  input  logic [STUBS-1:0]            sign,
  input  logic [STUBS-1:0][9:0]       candidate,
  input  logic                        error,
  input  logic [1:0]                  bxn,

  output logic [WORD_BITS-1:0]        word
);

  // places
  logic [2:0][STUBS-1:0] place;

  for (genvar i = 0; i < STUBS; i++) begin : g_place
    logic [1:0] count;

    assign count = add(leading[i][0], leading[i][1]);

    for (genvar k = 0; k < 3; k++) begin : g_rank
      assign place[k][i] = surviving[i] && count == 2'(k);
    end
  end

  // candidates
  logic [2:0][6:0] best_rank;
  logic [2:0]      best_sign;
  logic [2:0][9:0] best_candidate;

  for (genvar k = 0; k < 3; k++) begin : g_best
    logic [STUBS:0][6:0] rank_sum;
    logic [STUBS:0][9:0] candidate_sum;

    assign rank_sum[0]      = '0;
    assign candidate_sum[0] = '0;

    for (genvar i = 0; i < STUBS; i++) begin : g_track
      assign rank_sum[i+1]      = rank_sum[i] | (rank[i] & {7{place[k][i]}});
      assign candidate_sum[i+1] = candidate_sum[i] | (candidate[i] & {10{place[k][i]}});
    end

    assign best_rank[k]      = rank_sum[STUBS];
    assign best_sign[k]      = |(sign & place[k]);
    assign best_candidate[k] = candidate_sum[STUBS];
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      word <= {best_rank[0], best_rank[1], best_rank[2],
               best_sign[0], best_sign[1], best_sign[2],
               bxn, error, 3'b000,
               best_candidate[0], best_candidate[1], best_candidate[2]};
    end
  end

  // sum saturating at three
  function automatic logic [1:0] add(logic [1:0] left, logic [1:0] right);
    return {left[1] | right[1] | (left[0] & right[0]),
            (left[0] ^ right[0]) | (left[1] & right[1]) | (left[1] & right[0])
            | (left[0] & right[1])};
  endfunction

endmodule
