// Output lanes of the board scored against the bit-exact model, and commissioning

  // output lanes
  logic        listening = 1'b1;
  int          out_words [OUT_LANES], out_id_words [OUT_LANES], out_unexpected [OUT_LANES];
  int          out_off_grid [OUT_LANES];
  logic [11:0] out_word_data [OUT_LANES], out_id [OUT_LANES];
  logic        out_parity_ok [OUT_LANES];
  longint      out_start [OUT_LANES];

  typedef struct {
    int          run;
    int          index;
    logic [11:0] data;
    logic        parity_ok;
    longint      start;
  } out_entry_t;

  // Each lane keeps its words in a ring of its own, because an array of queues indexed by a
  // variable pops zeros in Verilator 5.046.
  localparam int OUT_RING = 64;
  out_entry_t out_ring [OUT_LANES][OUT_RING];
  int         ring_in [OUT_LANES], ring_out [OUT_LANES];
  int         lane_run [OUT_LANES], lane_next [OUT_LANES];
  int         id_errors = 0, step_errors = 0, parity_errors = 0, run_end_words = 0;

  for (genvar lane = 0; lane < OUT_LANES; lane++) begin : receiver
    output_receiver #(.CROSSING_PS(CROSSING)) far_end (
      .pad(out_lane_p[lane]), .restarts, .listening, .words(out_words[lane]), .word(out_word_data[lane]),
      .word_parity_ok(out_parity_ok[lane]), .word_start(out_start[lane]), .id_words(out_id_words[lane]),
      .received_id(out_id[lane]), .unexpected(out_unexpected[lane]), .off_grid(out_off_grid[lane])
    );
  end

  int out_id_seen [OUT_LANES], out_words_seen [OUT_LANES];

  always @(out_id_words) begin
    for (int lane = 0; lane < OUT_LANES; lane++) begin
      if (out_id_words[lane] != out_id_seen[lane]) begin
        out_id_seen[lane] = out_id_words[lane];
        lane_run[lane] = runs.size() - 1;
        lane_next[lane] = 0;
        if (out_id[lane] != {6'(BOARD_NUMBER), 6'(lane)}) begin
          id_errors++;
          $display("output lane %0d link ID %h", lane, out_id[lane]);
        end
      end
    end
  end

  always @(out_words) begin
    for (int lane = 0; lane < OUT_LANES; lane++) begin
      if (out_words[lane] != out_words_seen[lane]) begin
        out_entry_t entry;
        out_words_seen[lane] = out_words[lane];
        entry.run = lane_run[lane];
        entry.index = lane_next[lane];
        entry.data = out_word_data[lane];
        entry.parity_ok = out_parity_ok[lane];
        entry.start = out_start[lane];
        out_ring[lane][ring_in[lane] % OUT_RING] = entry;
        ring_in[lane]++;
        lane_next[lane]++;
      end
    end
    assemble();
  end

  // Word i of a run's output is data crossing i of that run.
  task automatic assemble;
    out_entry_t  entry [OUT_LANES];
    logic [59:0] word;
    bit          ready;
    int          newest;
    ready = 1'b1;
    for (int lane = 0; lane < OUT_LANES; lane++) if (ring_in[lane] == ring_out[lane]) ready = 1'b0;
    if (!ready) return;
    for (int lane = 0; lane < OUT_LANES; lane++) entry[lane] = out_ring[lane][ring_out[lane] % OUT_RING];

    // Each lane finds the end of a run on its own, so a lane may end one with a word more,
    // made of the last data and the returning idle. Such a word is dropped.
    newest = entry[0].run;
    for (int lane = 1; lane < OUT_LANES; lane++) if (entry[lane].run > newest) newest = entry[lane].run;
    for (int lane = 0; lane < OUT_LANES; lane++) begin
      if (entry[lane].run != newest) begin
        ring_out[lane]++;
        run_end_words++;
        ready = 1'b0;
      end
    end
    if (!ready) begin
      assemble();
      return;
    end

    for (int lane = 0; lane < OUT_LANES; lane++) begin
      ring_out[lane]++;
      word[59 - 6 * lane -: 6] = entry[lane].data[11:6];
      word[29 - 6 * lane -: 6] = entry[lane].data[5:0];
      if (!entry[lane].parity_ok && runs[entry[0].run].scored) parity_errors++;
      if (entry[lane].index != entry[0].index || entry[lane].start != entry[0].start) begin
        step_errors++;
        if (step_errors < 10)
          $display("output lanes out of step: lane %0d run %0d word %0d at %0d ps, lane 0 run %0d word %0d at %0d ps",
                   lane, entry[lane].run, entry[lane].index, entry[lane].start, entry[0].run, entry[0].index,
                   entry[0].start);
      end
    end
    score(entry[0].run, entry[0].index, word, entry[0].start);
  endtask

  // scoreboard
  import "DPI-C" function int model_open(input string tables);
  import "DPI-C" function void model_reset();
  import "DPI-C" function longint model_step(input byte unsigned frame1[], input byte unsigned frame2[],
                                             input int lane_up, input int bx);

  typedef struct {
    int     words;
    int     mismatches;
    int     error_words;
    int     offset;            // output words ahead of the run's first data crossing
    longint latency_first;
    longint latency_min;
    longint latency_max;
    longint position;          // first data word's start within its crossing, ps
  } run_result_t;

  localparam int ALIGN_WORDS = 32;
  localparam int MAX_OFFSET = 12;
  localparam int RING = 65536;

  run_result_t results [int];
  logic [59:0] expected_words [RING];
  logic [59:0] early_words [ALIGN_WORDS];
  longint      early_starts [ALIGN_WORDS];
  int          score_run = -1, score_words = 0, model_next = 0;
  logic [LANES-1:0] model_down;
  int          mismatches = 0, compared = 0;

  // output words at the pins of the run being scored, by data crossing
  logic [59:0] pin_words [RING];
  int          pin_index [RING];

  // BXN_OFFSET as written less the model's own, added to the BX number that the model takes
  int bxn_shift = 0;

  // BX number of the crossing whose frame 1 is released in the cycle of RELEASE plus 3 i: the
  // release counts core cycles from the resync strobe, six core cycles after the RESYNC edge,
  // and the core holds the BX number of the crossing two crossings back (doc/resets.rst)
  function automatic int expected_bx(input run_t run, input int index);
    longint number;
    number = run.resync_crossing + run.release_used / 3 + index - bc0_crossing;
    return int'(((number % ORBIT) + ORBIT) % ORBIT);
  endfunction

  // the model's word for data crossing i of the run being scored, the model stepped in order
  task automatic expected_word(input int index, output logic [59:0] word);
    run_t run;
    run = runs[score_run];
    while (model_next <= index) begin
      byte unsigned     frame1 [LANES], frame2 [LANES];
      logic [LANES-1:0] up;
      longint           k;

      // a lane that brings a crossing without a transition is down until the next resync
      k = run.first_idle + 129 + model_next;
      up = ~model_down;
      for (int lane = 0; lane < lane_count; lane++) begin
        logic [13:0] sent;
        sent = sender_word(lane, k);
        frame1[lane] = 8'(sent[13:7]);
        frame2[lane] = 8'(sent[6:0]);
        if (sent == '0 || sent == '1) model_down[lane] = 1'b1;
      end
      expected_words[model_next % RING] = 60'(model_step(frame1, frame2, int'(up), expected_bx(run, model_next) + bxn_shift));
      model_next++;
    end
    word = expected_words[index % RING];
  endtask

  task automatic start_scoring(input int run_number);
    finish_alignment();
    score_run = run_number;
    score_words = 0;
    model_next = 0;
    model_down = '0;
    if (runs[run_number].wrong_lane >= 0) model_down[runs[run_number].wrong_lane] = 1'b1;
    model_reset();
    foreach (pin_index[index]) pin_index[index] = -1;
    results[run_number] = '{words: 0, mismatches: 0, error_words: 0, offset: -1, latency_first: 0,
                            latency_min: 0, latency_max: 0, position: 0};
  endtask

  // Output word j of a run. The interface puts data crossing 0 right after the link ID, and
  // the first words decide where the data really starts, so that the rest is still compared.
  task automatic score(input int run_number, input int index, input logic [59:0] word, input longint start);
    if (!runs[run_number].scored) return;
    if (run_number != score_run) start_scoring(run_number);
    if (index != score_words) begin
      mismatches++;
      $display("MISMATCH run %0d: output word %0d where word %0d was due", run_number, index, score_words);
    end
    score_words = index + 1;
    if (results[run_number].offset >= 0) begin
      compare(index, word, start);
    end else begin
      early_words[index % ALIGN_WORDS] = word;
      early_starts[index % ALIGN_WORDS] = start;
      if (score_words == ALIGN_WORDS) finish_alignment();
    end
  endtask

  task automatic finish_alignment;
    run_result_t result;
    int          best, best_matches, words;
    logic [59:0] expected;
    if (score_run < 0 || results[score_run].offset >= 0) return;
    words = score_words < ALIGN_WORDS ? score_words : ALIGN_WORDS;
    best = 0;
    best_matches = -1;
    for (int offset = 0; offset <= MAX_OFFSET && offset < words; offset++) begin
      int agree;
      agree = 0;
      for (int index = offset; index < words; index++) begin
        expected_word(index - offset, expected);
        if (early_words[index] == expected) agree++;
      end
      if (agree > best_matches) begin
        best = offset;
        best_matches = agree;
      end
    end
    if (2 * best_matches < words - best) begin
      best = 0;
      frames_swapped();
    end
    result = results[score_run];
    result.offset = best;
    results[score_run] = result;
    if (best != 0)
      $display("run %0d: data crossing 0 is output word %0d after the link ID, not word 0", score_run, best);
    for (int index = best; index < words; index++) compare(index, early_words[index], early_starts[index]);
  endtask

  // A run that matches nowhere is tried once more with frame 2 of each word taken as frame 1
  // of the next, to name the fault when the lanes send the frames in the wrong order.
  task automatic frames_swapped;
    int          words, best, best_matches;
    logic [59:0] expected, shifted;
    words = score_words < ALIGN_WORDS ? score_words : ALIGN_WORDS;
    best_matches = 0;
    best = 0;
    for (int offset = 0; offset <= MAX_OFFSET && offset < words - 1; offset++) begin
      int agree;
      agree = 0;
      for (int index = offset; index < words - 1; index++) begin
        expected_word(index - offset, expected);
        shifted = {early_words[index][29:0], early_words[index + 1][59:30]};
        if (shifted == expected) agree++;
      end
      if (agree > best_matches) begin
        best = offset;
        best_matches = agree;
      end
    end
    if (2 * best_matches >= words - 1 - best)
      $display("run %0d: the output frames are in the wrong order, frame 2 of each crossing goes out as frame 1 of a word (%0d of %0d words agree so)",
               score_run, best_matches, words - 1 - best);
  endtask

  task automatic compare(input int index, input logic [59:0] word, input longint start);
    run_t        run;
    run_result_t result;
    logic [59:0] expected;
    longint      k, latency;
    int          data_crossing;

    run = runs[score_run];
    result = results[score_run];
    data_crossing = index - result.offset;
    expected_word(data_crossing, expected);
    k = run.first_idle + 129 + data_crossing;
    compared++;
    result.words++;
    if (word[33]) result.error_words++;
    pin_words[data_crossing % RING] = word;
    pin_index[data_crossing % RING] = data_crossing;
    if (word != expected) begin
      mismatches++;
      result.mismatches++;
      if (mismatches <= MISMATCH_PRINTS)
        $display("MISMATCH crossing %0d (run %0d, data crossing %0d, stream crossing %0d): got %015h, expected %015h",
                 k, score_run, data_crossing, run.base + data_crossing, word, expected);
    end

    // latency at the pins from the latest lane's word of crossing k
    latency = start - (crossing_time(k) + run.latest_delay);
    if (result.words == 1) begin
      result.latency_first = latency;
      result.latency_min = latency;
      result.latency_max = latency;
      result.position = (start - FIRST_EDGE) % CROSSING;
    end
    if (latency < result.latency_min) result.latency_min = latency;
    if (latency > result.latency_max) result.latency_max = latency;
    results[score_run] = result;
  endtask

  // results of one run, for the checks
  task automatic result_of(input int run_number, output run_result_t result);
    if (run_number == score_run) finish_alignment();
    if (results.exists(run_number)) result = results[run_number];
    else result = '{words: 0, mismatches: 0, error_words: 0, offset: -1, latency_first: 0, latency_min: 0,
                    latency_max: 0, position: 0};
  endtask

  // resyncs of the commissioning, counted by each testbench's host_commission
  int commission_resyncs = 0;

