// Event builder: takes the oldest L1A from the queue and writes its event into the
// derandomizer, two 16-bit words per cycle. A normal event has the four header words, then
// for each crossing the valid pattern, the stub errors and two words for every present stub
// and every nonzero candidate (every one with zero suppression off), then the trailer with
// the word count. A crossing is read from the L1 pipeline once its stubs and output word are
// both in. The event is committed the cycle after its trailer, and a resync or core reset
// drops it before that.
module tf_readout_builder
  import tf_readout_pkg::*;
(
  input  logic              clk,
  input  logic              clear,
  input  logic              zero_suppression,

  // queue
  input  logic              head_valid,
  input  entry_t            head,
  output logic              pop,

  // L1 pipeline
  input  logic [11:0]       stub_count,
  input  logic [11:0]       word_count,
  output logic              read,
  output logic [8:0]        read_crossing,
  input  logic [9:0][31:0]  row_raw,
  input  logic [9:0]        row_present,
  input  logic [9:0]        row_error,
  input  logic [59:0]       row_word,

  // derandomizer, the first word goes first
  output logic              write,
  output logic              write_two,
  output logic [15:0]       write_first,
  output logic [15:0]       write_second,
  output logic              commit,
  output logic              commit_short,

  output logic              count_late
);

  typedef enum logic [3:0] {
    IDLE, START, CHECK, HEADER, FETCH, READ, LOAD, PATTERN, ITEM, TRAILER, COMMIT
  } state_t;

  state_t      state;
  entry_t      event_entry;
  logic        suppress, short_event, header_second, last_item;
  logic [2:0]  crossing_index;
  logic [6:0]  live_crossings;
  logic [11:0] crossing, words, age;

  assign live_crossings = event_entry.live;

  // start of an event
  logic late;

  assign pop  = state == IDLE && head_valid && !clear;
  assign late = event_entry.kind == EVENT_NORMAL && age > 12'(LATE_AGE);

  // a crossing can be read once both of its parts are logged
  logic        ready;
  logic [11:0] stub_behind, word_behind;

  assign stub_behind   = stub_count - crossing - 12'd1;
  assign word_behind   = word_count - crossing - 12'd1;
  assign ready         = stub_behind < 12'd2048 && word_behind < 12'd2048;
  assign read          = state == FETCH && ready;
  assign read_crossing = crossing[8:0];

  // row of the crossing being written, empty unless live
  logic [9:0][31:0] raw;
  logic [9:0]       present, stub_errors;
  logic [59:0]      word;
  logic [2:0]       candidate;
  logic             live;

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      raw         <= live ? row_raw : '0;
      present     <= live ? row_present : '0;
      stub_errors <= live ? row_error : '0;
      word        <= live ? row_word : '0;
      for (int c = 0; c < 3; c++) begin
        candidate[c] <= live && {row_word[59 - 7*c -: 7], row_word[38 - c],
                                 row_word[29 - 10*c -: 10]} != '0;
      end
    end
  end

  // Items of a crossing, stubs 0 to 9 then candidates 0 to 2, each chosen one cycle ahead.
  // Clearing the lowest set bit of the pending mask removes the item just chosen.
  logic [12:0] items, pending;
  logic [3:0]  item, first_item, next_item;

  assign items = suppress ? {candidate, present} : '1;

  always_comb begin
    first_item = '0;
    next_item  = '0;
    for (int i = 12; i >= 0; i--) begin
      if (items[i]) first_item = 4'(i);
      if (pending[i]) next_item = 4'(i);
    end
  end

  logic [31:0] item_stub;
  logic [15:0] item_first, item_second;

  assign item_stub = raw[item];

  always_comb begin
    item_first  = '0;
    item_second = '0;
    if (item < 4'd6) begin
      {item_first, item_second} = item_stub;
    end else if (item < 4'd10) begin
      item_first  = {4'd0, item_stub[23:12]};
      item_second = {4'd0, item_stub[11:0]};
    end
    for (int c = 0; c < 3; c++) begin
      if (item == 4'(10 + c)) begin
        item_first  = {2'(c + 1), word[59 - 7*c -: 7], word[38 - c], 6'd0};
        item_second = {6'd0, word[29 - 10*c -: 10]};
      end
    end
  end

  // next crossing or the trailer
  state_t after_crossing;

  assign after_crossing = state_t'(crossing_index + 3'd1 == event_entry.crossings ? TRAILER : FETCH);

  // A late event had its crossings overwritten while it waited, so it loses them and goes
  // out as an overflow event.
  always_ff @(posedge clk) begin
    write      <= 1'b0;
    write_two  <= 1'b1;
    commit     <= 1'b0;
    count_late <= 1'b0;

    if (clear) begin
      state <= IDLE;
    end else begin
      unique case (state)
        IDLE: begin
          if (head_valid) begin
            event_entry   <= head;
            short_event   <= head.kind != EVENT_NORMAL;
            suppress      <= zero_suppression;
            header_second <= 1'b0;
            words         <= '0;
            state         <= START;
          end
        end

        START: begin
          age   <= stub_count - event_entry.first;
          state <= CHECK;
        end

        CHECK: begin
          count_late <= late;
          if (late) begin
            event_entry.kind      <= EVENT_OVERFLOW;
            event_entry.crossings <= '0;
          end
          state <= HEADER;
        end

        HEADER: begin
          write          <= 1'b1;
          words          <= words + 12'd2;
          header_second  <= 1'b1;
          crossing_index <= '0;
          crossing       <= event_entry.first;
          if (!header_second) begin
            write_first  <= {HEADER_MARK, FORMAT_VERSION, 2'b00, event_entry.kind == EVENT_NO_DATA,
                             event_entry.kind == EVENT_OVERFLOW, suppress, event_entry.crossings};
            write_second <= {HEADER_MARK, event_entry.bx};
          end else begin
            write_first  <= {HEADER_MARK, event_entry.number[11:0]};
            write_second <= {HEADER_MARK, event_entry.number[23:12]};
            state        <= state_t'(event_entry.crossings != '0 ? FETCH : TRAILER);
          end
        end

        FETCH: begin
          live <= live_crossings[crossing_index];
          if (ready) state <= READ;
        end

        READ: state <= LOAD;

        LOAD: state <= PATTERN;

        PATTERN: begin
          write        <= 1'b1;
          write_first  <= {candidate, word[33], word[35:34], present};
          write_second <= {6'd0, stub_errors};
          words        <= words + 12'd2;
          item         <= first_item;
          pending      <= items & (items - 13'd1);
          last_item    <= (items & (items - 13'd1)) == '0;
          if (items != '0) begin
            state <= ITEM;
          end else begin
            crossing_index <= crossing_index + 3'd1;
            crossing       <= crossing + 12'd1;
            state          <= after_crossing;
          end
        end

        ITEM: begin
          write        <= 1'b1;
          write_first  <= item_first;
          write_second <= item_second;
          words        <= words + 12'd2;
          item         <= next_item;
          pending      <= pending & (pending - 13'd1);
          last_item    <= (pending & (pending - 13'd1)) == '0;
          if (last_item) begin
            crossing_index <= crossing_index + 3'd1;
            crossing       <= crossing + 12'd1;
            state          <= after_crossing;
          end
        end

        TRAILER: begin
          write       <= 1'b1;
          write_two   <= 1'b0;
          write_first <= {TRAILER_MARK, words + 12'd1};
          state       <= COMMIT;
        end

        COMMIT: begin
          commit       <= 1'b1;
          commit_short <= short_event;
          state        <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
