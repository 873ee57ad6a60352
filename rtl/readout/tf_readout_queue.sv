// L1A acceptance, the L1A queue of eight, the derandomizer reservations and BUSY.
// Every L1A is numbered and, if it finds a free queue entry and room, reserves the words of
// its event at once: a full event while running, five words for a no-data event between
// RESYNC and release or for an overflow event when less than a full event is left. An L1A
// that finds no entry or not even five words is counted as missed and gets an overflow
// event when room returns. BUSY is high while the free words minus the reserved words are
// fewer than four full events, while fewer than four queue entries are free, while an L1A is
// missed, and after a reset until the crossing domain runs.
module tf_readout_queue
  import tf_readout_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        resync,

  // fast commands
  input  logic        l1a,
  input  logic        ec0,
  input  logic [11:0] bx_counter,

  // settings and the L1 pipeline counts
  input  logic [8:0]  l1a_latency,
  input  logic [2:0]  crossings,
  input  logic [11:0] stub_count,
  input  logic [9:0]  live_count,

  // derandomizer words between the read pointer known here and the last complete event
  input  logic [12:0] used_words,

  // builder
  input  logic        pop,
  input  logic        commit,
  input  logic        commit_short,
  output logic        head_valid,
  output entry_t      head,

  output logic        busy,
  output logic [23:0] event_number,
  output logic [3:0]  queued,
  output logic [7:0]  missed,
  output logic [12:0] reserved,

  // counter strobes
  output logic        count_l1a,
  output logic        count_missed,
  output logic        count_no_data,
  output logic        count_overflow
);

  localparam logic [12:0] FULL_RESERVE = 13'(FULL_EVENT_WORDS);
  localparam logic [12:0] SHORT_RESERVE = 13'(SHORT_EVENT_WORDS);

  logic clear;

  assign clear = rst || resync;

  // Crossings of an L1A, prepared every cycle from the settings and the counts of the cycle
  // before. A crossing is live when it was logged since the release, or is still to come.
  logic [1:0]               half;
  logic [6:0][11:0]         back;
  logic [11:0]              first;
  logic [6:0]               live;

  assign half = 2'((crossings - 3'd1) >> 1);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 7; k++) back[k] <= 12'(l1a_latency) + 12'(half) - 12'(k);
    first <= stub_count - 12'd1 - 12'(l1a_latency) - 12'(half);
    for (int k = 0; k < 7; k++) begin
      live[k] <= 3'(k) < crossings && ($signed(back[k]) < 0 || back[k] < 12'(live_count));
    end
  end

  // L1A stage: number, crossings and whether it comes between RESYNC and release
  logic        arrived, no_data;
  entry_t      arrival;
  logic [23:0] number;

  assign number = ec0 ? 24'd1 : event_number + 24'd1;

  always_ff @(posedge clk) begin
    if (rst) event_number <= '0;
    else if (l1a) event_number <= number;
    else if (ec0) event_number <= '0;

    arrived           <= l1a && !rst;
    no_data           <= !run || resync;
    arrival.kind      <= EVENT_NORMAL;
    arrival.number    <= number;
    arrival.bx        <= bx_counter;
    arrival.first     <= first;
    arrival.crossings <= crossings;
    arrival.live      <= live;
  end

  // Room is judged from registers of the cycle before, so two reservations are never made
  // in consecutive cycles and the room seen contains every earlier reservation. L1As come at
  // most once a crossing, a missed L1A is taken only where no L1A can follow, and an L1A
  // right after a reservation would be treated as missed.
  logic [13:0] taken;
  logic        full_room, short_room, busy_room;

  assign taken = 14'(used_words) + 14'(reserved);

  always_ff @(posedge clk) begin
    full_room  <= taken <= 14'(DERANDOMIZER_WORDS - FULL_EVENT_WORDS);
    short_room <= taken <= 14'(DERANDOMIZER_WORDS - SHORT_EVENT_WORDS);
    busy_room  <= taken > 14'(DERANDOMIZER_WORDS - BUSY_WORDS);
  end

  // acceptance, an L1A still in its stage when a resync comes being dropped with the queue
  logic        full, take_missed, push, missing, pushed, arriving;
  logic        waiting, missed_all;   // missed L1As waiting, and 255 of them
  entry_t      entry;
  logic [12:0] push_reserve;
  logic [23:0] missed_first;

  assign arriving    = arrived && !clear;
  assign full        = queued == 4'(QUEUE_DEPTH);
  assign missing     = arriving && (waiting || full || !short_room || pushed);
  assign take_missed = !arriving && !l1a && !pushed && !clear && waiting && !full && short_room;
  assign push        = (arriving && !missing) || take_missed;

  always_comb begin
    entry = arrival;
    if (take_missed) begin
      entry.kind      = EVENT_OVERFLOW;
      entry.number    = missed_first;
      entry.bx        = '0;
      entry.crossings = '0;
    end else if (no_data) begin
      entry.kind      = EVENT_NO_DATA;
      entry.crossings = '0;
    end else if (!full_room) begin
      entry.kind      = EVENT_OVERFLOW;
      entry.crossings = '0;
    end
    push_reserve = entry.kind == EVENT_NORMAL ? FULL_RESERVE : SHORT_RESERVE;
  end

  // queue
  entry_t     entries [QUEUE_DEPTH];
  logic [2:0] head_pointer, tail_pointer;

  assign head_valid = queued != '0;
  assign head       = entries[head_pointer];

  always_ff @(posedge clk) begin
    if (push) entries[tail_pointer] <= entry;
  end

  always_ff @(posedge clk) begin
    pushed <= push;
    if (clear) begin
      head_pointer <= '0;
      tail_pointer <= '0;
      queued       <= '0;
      missed       <= '0;
      waiting      <= 1'b0;
      missed_all   <= 1'b0;
    end else begin
      if (pop) head_pointer <= head_pointer + 3'd1;
      if (push) tail_pointer <= tail_pointer + 3'd1;
      queued <= queued + 4'(push) - 4'(pop);

      // Beyond 255 waiting L1As the rest are lost without an event. The two flags follow the
      // count from its old value, so acceptance never waits for a compare of the count.
      if (missing && !missed_all) begin
        missed     <= missed + 8'd1;
        waiting    <= 1'b1;
        missed_all <= missed == 8'd254;
        if (!waiting) missed_first <= arrival.number;
      end else if (take_missed) begin
        missed       <= missed - 8'd1;
        waiting      <= missed != 8'd1;
        missed_all   <= 1'b0;
        missed_first <= missed_first + 24'd1;
      end
    end
  end

  // Reservations are released when the event is complete, one cycle late to match the
  // registered count of used words.
  logic [12:0] release_reserve;

  always_ff @(posedge clk) begin
    release_reserve <= commit && !clear ? (commit_short ? SHORT_RESERVE : FULL_RESERVE) : '0;
  end

  always_ff @(posedge clk) begin
    if (clear) reserved <= '0;
    else reserved <= reserved + (push ? push_reserve : '0) - release_reserve;
  end

  // The crossing domain leaves its reset well after the core, and L1As are captured only from
  // then on. Its BX counter is held at 0 in reset, so BUSY stays high until the counter moves.
  logic crossings_seen;

  always_ff @(posedge clk) begin
    if (rst) crossings_seen <= 1'b0;
    else if (bx_counter != '0) crossings_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    busy <= rst || !crossings_seen || busy_room || queued > 4'(QUEUE_DEPTH - QUEUE_BUSY)
         || waiting;
  end

  // counter strobes
  always_ff @(posedge clk) begin
    count_l1a      <= arrived && !rst;
    count_missed   <= missing;
    count_no_data  <= push && entry.kind == EVENT_NO_DATA;
    count_overflow <= push && entry.kind == EVENT_OVERFLOW;
  end

endmodule
