// Lane receiver: input delay search on the idle, word alignment, frame order and link ID check.
// After a resync it reloads the DELAYF to half a bit, walks it one tap per two frames while it
// scores every frame against the 14 seven-bit windows of the idle, and settles a fixed offset
// inside the error-free region it found, in the eye around the start tap, so that the tap, slip
// and frame order of a lane follow from its arrival phase. IDDR71B slips then bring the idle
// frames onto frame boundaries, and the first crossing that is not idle is the link ID word,
// from which on every frame goes to the alignment FIFO. A PRBS-7 mode freezes training and
// checks the raw bit stream.
module tf_lane_rx
  import tf_pkg::*;
#(
  // Taps in one bit of 1782 ps at the nominal DELAYF step of 25 ps (ECP5 and ECP5-5G
  // High-Speed I/O Interface technical note). The DELAYF model uses the same step.
  parameter int TAPS_PER_BIT = 71
) (
  input  logic        eclk,
  input  logic        clk,
  input  logic        rst,
  input  logic        resync,
  input  logic        pad,

  // settings
  input  logic [11:0] expected_id,
  input  logic        prbs_mode,
  input  logic [5:0]  train_offset,
  input  logic [11:0] frame_count,

  // alignment FIFO: the gearbox word, and the write of this frame from registers
  output logic [6:0]  frame,
  output logic        write,
  output logic        write_up,
  output logic        write_ready,
  output logic        write_first,
  output logic        write_capture,
  output logic        write_idle_first,

  // status
  output logic [3:0]  state_code,
  output logic        lane_up,
  output logic        trained,
  output logic        id_match,
  output logic        stuck,
  output logic        signal_detect,
  output logic        delay_end,
  output logic [6:0]  tap,
  output logic [2:0]  slip,
  output logic        order,
  output logic [11:0] received_id,
  output logic [11:0] arrival,

  // counters
  input  logic        clear_errors,
  input  logic        clear_valid,
  input  logic        clear_losses,
  input  logic        clear_trainings,
  output logic [15:0] errors,
  output logic [15:0] valid_words,
  output logic [15:0] losses,
  output logic [15:0] trainings
);

  // Search geometry in taps. The score of a tap arrives two steps after the step that set it.
  // Fewer than ZONE_MIN errored steps come from the stream, not from an edge, and inside an
  // error region the random samples can pass a tap now and then, so a climb out of a region
  // needs ZONE_MIN clean steps in a row.
  localparam int LAG = 2;
  localparam int MARGIN = 8;
  localparam int ESCAPE_LIMIT = 20;
  localparam int ZONE_MIN = 3;
  localparam int VERIFY_FRAMES = 16;

  // A single wrong bit can leave at most one crossing without a transition, while a held line
  // gives one in every crossing, so a lane is taken down after STUCK_CROSSINGS in a row.
  localparam int STUCK_CROSSINGS = 4;

  // A start inside a region can score few idle windows, so after NOISY_BLOCKS blocks in a row
  // without a clean one the walk climbs anyway. On the data before the idle it stops at
  // ESCAPE_LIMIT and starts again.
  localparam int NOISY_BLOCKS = 4;

  // Every walk starts from half a bit and ends in the eye around that tap. A start inside an
  // error region takes the eye below when the region's top lies EDGE_HALF taps or more above
  // it, so that most of the region lies above the start. A region within NEAR taps of the
  // start can be seen from either side from one training to the next, so there the lane
  // keeps the side of its last training, if that training also found its edge within NEAR.
  localparam int DEFAULT_TAP = TAPS_PER_BIT / 2;
  localparam int EDGE_HALF = 2;
  localparam int NEAR = 6;

  // signal detect window, 80 frames of 12.475 ns
  localparam int QUIET_FRAMES = 80;

  typedef enum logic [3:0] {
    HALT       = 4'd0,
    WAIT       = 4'd1,
    PROBE_UP   = 4'd2,
    PROBE_DOWN = 4'd3,
    SEEK       = 4'd4,
    ALIGN      = 4'd5,
    VERIFY     = 4'd6,
    READY      = 4'd7,
    DATA       = 4'd8
  } state_t;

  state_t state;

  // The receiver and its gearbox take the frame reset one frame late. The FIFO registers its
  // write controls a frame ahead, so it sees the reset in time to mark down the first frame
  // that the gearbox clears.
  logic local_reset;

  always_ff @(posedge clk) local_reset <= rst;

  // delay line and gearbox
  logic       delayed, move, direction, load, align, cflag;
  logic [6:0] q;   // q[6] first on the wire

  // The tap follows the DELAYF counter, which no reset touches, so both start from the
  // configuration value and keep the trained tap through a frame reset until the next resync.
  /* verilator lint_off PROCASSINIT */
  logic [6:0] delay_tap = 7'(DEFAULT_TAP);
  /* verilator lint_on PROCASSINIT */

  DELAYF #(
    .DEL_MODE("USER_DEFINED"),
    .DEL_VALUE(DEFAULT_TAP)
  ) delay (
    .A(pad),
    .LOADN(!load),
    .MOVE(move),
    .DIRECTION(direction),
    .Z(delayed),
    .CFLAG(cflag)
  );

  IDDR71B gearbox (
    .D(delayed),
    .SCLK(clk),
    .ECLK(eclk),
    .RST(local_reset),
    .ALIGNWD(align),
    .Q0(q[6]),
    .Q1(q[5]),
    .Q2(q[4]),
    .Q3(q[3]),
    .Q4(q[2]),
    .Q5(q[1]),
    .Q6(q[0])
  );

  // idle windows
  localparam logic [27:0] IDLE_TWICE = {IDLE_FRAME1, IDLE_FRAME2, IDLE_FRAME1, IDLE_FRAME2};

  function automatic logic [6:0] idle_window(input int offset);
    return IDLE_TWICE[27 - offset -: 7];
  endfunction

  // The second idle frame is the first one inverted, so every window is the inverse of the
  // window seven bits before it, and the 14 windows are distinct.
  if (IDLE_FRAME2 != ~IDLE_FRAME1) begin : idle_check
    $error("the frame check needs the second idle frame to be the first one inverted");
  end

  logic hit;

  always_comb begin
    unique case (q)
      idle_window(0), idle_window(1), idle_window(2), idle_window(3), idle_window(4),
      idle_window(5), idle_window(6), idle_window(7), idle_window(8), idle_window(9),
      idle_window(10), idle_window(11), idle_window(12), idle_window(13): hit = 1'b1;
      default: hit = 1'b0;
    endcase
  end

  // frame history and scores
  logic [6:0] q_last;
  logic       hit_last;
  logic       consistent, frame_error, frame_error_last, step_error;

  assign consistent = hit_last && q == ~q_last;

  always_ff @(posedge clk) begin
    delay_end        <= cflag;
    q_last           <= q;
    hit_last         <= hit;
    frame_error      <= !consistent;
    frame_error_last <= frame_error;
  end

  assign step_error = frame_error | frame_error_last;

  // frame checks, with the compares of the previous frame registered along with it
  logic [13:0] pair;
  logic [6:0]  prbs_mismatch;
  logic        first, parity_good, idle_pair, flat_crossing, frame_parity_error;
  logic        last_idle, frame1_zero, frame1_ones, last_odd, last_board;

  always_ff @(posedge clk) begin
    last_idle   <= q == IDLE_FRAME1;
    frame1_zero <= first && q == '0;
    frame1_ones <= first && q == '1;
    last_odd    <= ^q;
    last_board  <= q[6:1] == expected_id[11:6];
  end

  assign pair = {q_last, q};
  assign parity_good = last_odd && !(^q);
  assign frame_parity_error = first ? !(^q) : ^q;
  assign idle_pair = last_idle && q == IDLE_FRAME2;

  // A crossing is flat when its own frame 1 and frame 2 are together all 0 or all 1. Frame 2
  // of one crossing and frame 1 of the next are never compared.
  assign flat_crossing = (frame1_zero && q == '0) || (frame1_ones && q == '1);

  // PRBS-7, x^7 + x^6 + 1: every bit equals the XOR of the bits six and seven before it
  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++)
      prbs_mismatch[bit_index] = pair[6 - bit_index] ^ pair[12 - bit_index] ^ pair[13 - bit_index];
  end

  // training
  logic [6:0]        start_tap, target;
  logic signed [8:0] addend, target_sum;
  logic              walking, phase, escape, second_noisy;
  logic [4:0]        count;
  logic [2:0]        block_frames, align_tries;
  logic              block_clean;
  logic [1:0]        block_hits, noisy_count, clean_run, flat_count;
  logic [4:0]        frames_left;
  logic [6:0]        next_tap;
  logic              writing, normal, id_good, enter_ready, enter_data, ready_next, data_next;
  logic              writing_next, id_match_next, stuck_next;

  assign walking = state == PROBE_UP || state == PROBE_DOWN || state == SEEK;
  assign next_tap = direction ? delay_tap - 7'd1 : delay_tap + 7'd1;

  // Edge targets: the tap at an edge is two steps behind the mirror, and the sample goes
  // train_offset taps inside the clean side of that edge, or one bit further for the eye on
  // the other side of the region. Going up the edge found is a region's bottom, going down
  // its top.
  logic edge_near, natural_high, take_high;

  /* verilator lint_off PROCASSINIT */
  logic last_high = 1'b0, remembered = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // The compares of the tap are registered in the frame before each decision, from the tap
  // that the step then in progress leaves, to keep them out of the target's path.
  logic [6:0] coming_tap;
  logic       down_near, down_high, up_near;

  assign coming_tap = move ? next_tap : delay_tap;

  always_ff @(posedge clk) begin
    down_near <= coming_tap > 7'(DEFAULT_TAP - NEAR - LAG) && coming_tap < 7'(DEFAULT_TAP + NEAR - LAG);
    down_high <= coming_tap < 7'(DEFAULT_TAP + EDGE_HALF - LAG);
    up_near   <= coming_tap < 7'(DEFAULT_TAP + NEAR + LAG);
  end

  // The moves from an edge to its target in either eye follow the train_offset setting and
  // are registered, so the target takes a single add.
  logic signed [8:0] down_to_above, down_to_below, up_to_above, up_to_below;

  always_ff @(posedge clk) begin
    down_to_above <= 9'(LAG) + 9'(train_offset);
    down_to_below <= 9'(LAG) + 9'(train_offset) - 9'(TAPS_PER_BIT);
    up_to_above   <= 9'(TAPS_PER_BIT) - 9'(LAG) - 9'(train_offset);
    up_to_below   <= -9'(LAG) - 9'(train_offset);
  end

  // side and kind of the choice in progress, remembered when its training passes
  logic choice_high, choice_near;

  always_comb begin
    if (state == PROBE_DOWN) begin
      edge_near    = down_near;
      natural_high = down_high;
    end else begin
      edge_near    = up_near;
      natural_high = 1'b0;
    end
    take_high = (edge_near && remembered) ? last_high : natural_high;

    if (state == PROBE_DOWN) addend = take_high ? down_to_above : down_to_below;
    else addend = take_high ? up_to_above : up_to_below;
  end

  assign target_sum = $signed({2'b00, delay_tap}) + addend;

  function automatic logic [6:0] clip_tap(input logic signed [8:0] value);
    if (value[8]) return 7'd0;
    if (value[7]) return 7'd127;
    return value[6:0];
  endfunction

  task automatic reload;
    load <= 1'b1;
    delay_tap <= 7'(DEFAULT_TAP);
  endtask

  // A walk decides its eye from where its edges lie against the start tap, so every walk
  // starts from the default. The jump breaks a few frames, which the walk would take for an
  // edge, so it waits for a clean block again. The reload follows a frame later, which keeps
  // the compares of the gearbox word out of the delay line's load path.
  logic reload_late;

  task automatic restart_walk;
    reload_late  <= 1'b1;
    state        <= WAIT;
    block_frames <= 3'd1;
    block_hits   <= '0;
    block_clean  <= 1'b1;
    second_noisy <= 1'b0;
    noisy_count  <= '0;
  endtask

  always_ff @(posedge clk) begin
    move        <= 1'b0;
    load        <= 1'b0;
    align       <= 1'b0;
    reload_late <= 1'b0;
    first       <= !first;

    // The DELAYF steps as MOVE falls, also when a reset cuts the walk.
    if (move) delay_tap <= next_tap;
    if (reload_late) reload();

    // After a reset the receiver waits for the next resync. Training on the data stream
    // could take random idle windows for an edge and walk the delay away from its tap.
    if (local_reset) begin
      state         <= HALT;
      phase         <= 1'b0;
      slip          <= '0;
      order         <= 1'b0;
      id_match      <= 1'b0;
      stuck         <= 1'b0;
      flat_count    <= '0;
      received_id   <= '0;
      arrival       <= '0;
      block_frames  <= 3'd1;
      block_hits    <= '0;
      block_clean   <= 1'b1;
      second_noisy  <= 1'b0;
      noisy_count   <= '0;
      first         <= 1'b0;
      writing       <= 1'b0;
      start_tap     <= 7'(DEFAULT_TAP);
      target        <= 7'(DEFAULT_TAP);
      escape        <= 1'b0;
      count         <= '0;
      frames_left   <= '0;
      align_tries   <= '0;
    end else if (resync || (prbs_mode && state != HALT)) begin
      if (prbs_mode) state <= HALT;
      else state <= WAIT;
      if (resync) writing <= 1'b0;
      id_match     <= 1'b0;
      stuck        <= 1'b0;
      flat_count   <= '0;
      arrival      <= '0;
      block_frames <= 3'd1;
      block_hits   <= '0;
      block_clean  <= 1'b1;
      second_noisy <= 1'b0;
      noisy_count  <= '0;

      // A kept tap would keep a walk that finds no edge in whatever eye it started in.
      if (resync && !prbs_mode) reload();
    end else begin

      // step engine: a MOVE pulse in one frame, the tap changes as it falls
      if (walking) phase <= !phase;

      unique case (state)
        HALT: ;

        // Blocks of eight frames: all consistent means a clean tap, two or more idle windows
        // in two blocks running means the idle is there but the tap sits on an edge, and so
        // do NOISY_BLOCKS blocks running without a clean one. A block is judged from its
        // registered sums in the first frame of the next, which keeps the gearbox word out of
        // the walk's controls, so the first block after an entry is a frame short.
        WAIT: begin
          block_frames <= block_frames + 3'd1;
          block_hits   <= block_hits + 2'(hit && !block_hits[1]);
          block_clean  <= block_clean && consistent;
          if (block_frames == 3'd0) begin
            block_hits   <= 2'(hit);
            block_clean  <= consistent;
            start_tap    <= delay_tap;
            phase        <= 1'b1;
            count        <= '0;
            clean_run    <= '0;
            noisy_count  <= noisy_count + 2'd1;
            second_noisy <= block_hits[1];
            if (block_clean) begin
              state  <= PROBE_UP;
              escape <= 1'b0;
            end else if ((second_noisy && block_hits[1]) || noisy_count == 2'(NOISY_BLOCKS - 1)) begin
              state  <= PROBE_UP;
              escape <= 1'b1;
            end
          end
        end

        // Walk decisions, once per step. Going up, count is the number of errored steps while
        // leaving an error region, then the steps above the start; going down, the steps
        // below the top of the probe. A climb ends on the last of ZONE_MIN clean steps, and
        // the walk goes on from the first of them.
        PROBE_UP: if (phase) begin
          move <= 1'b1;
          direction <= 1'b0;
          if (escape) begin
            if (step_error || delay_tap == 7'd127) begin
              count     <= count + 5'd1;
              clean_run <= '0;
              if (count == 5'(ESCAPE_LIMIT) || delay_tap == 7'd127) begin
                move <= 1'b0;
                restart_walk();
              end
            end else if (clean_run != 2'(ZONE_MIN - 1)) begin
              clean_run <= clean_run + 2'd1;
            end else if (count < 5'(ZONE_MIN)) begin
              escape    <= 1'b0;
              start_tap <= delay_tap - 7'(LAG + ZONE_MIN - 1);
              count     <= 5'(LAG + ZONE_MIN - 1);
            end else begin
              // Out of the region, the walk probes down again. It finds the region's top, or
              // nothing when the errors came from the data before the idle.
              state     <= PROBE_DOWN;
              escape    <= 1'b0;
              start_tap <= delay_tap - 7'(LAG + ZONE_MIN - 1);
              count     <= '0;
              direction <= 1'b1;
            end
          end else if (step_error || delay_tap == 7'd127) begin
            target      <= clip_tap(target_sum);
            choice_high <= take_high;
            choice_near <= edge_near;
            state       <= SEEK;
            direction   <= 1'b1;
          end else if (count == 5'(MARGIN + LAG)) begin
            state     <= PROBE_DOWN;
            count     <= '0;
            direction <= 1'b1;
          end else begin
            count <= count + 5'd1;
          end
        end

        // Scores of the first steps down still belong to taps known to be clean, the margin
        // or the clean run of a climb, so they wait.
        PROBE_DOWN: if (phase) begin
          move      <= 1'b1;
          direction <= 1'b1;
          count     <= count + 5'd1;
          if (count >= 5'(2 * LAG + ZONE_MIN - 1) && (step_error || delay_tap == 7'd0)) begin
            target      <= clip_tap(target_sum);
            choice_high <= take_high;
            choice_near <= edge_near;
            state       <= SEEK;
            direction   <= 1'b0;
          end else if (count == 5'(2 * (MARGIN + LAG))) begin
            target      <= start_tap;
            choice_near <= 1'b0;
            state       <= SEEK;
            direction   <= 1'b0;
          end
        end

        SEEK: if (phase) begin
          if (delay_tap == target) begin
            state       <= ALIGN;
            frames_left <= 5'd4;
            align_tries <= '0;
          end else begin
            move      <= 1'b1;
            direction <= delay_tap > target;
          end
        end

        // Slip until the idle frames fall on frame boundaries.
        ALIGN: begin
          frames_left <= frames_left - 5'd1;
          if (frames_left == 5'd0) begin
            if (!consistent) begin
              restart_walk();
            end else if (q == IDLE_FRAME1 || q == IDLE_FRAME2) begin
              first       <= q == IDLE_FRAME2;
              order       <= (q == IDLE_FRAME2) ^ frame_count[0];
              state       <= VERIFY;
              frames_left <= 5'(VERIFY_FRAMES - 1);
            end else if (align_tries == 3'd6) begin
              restart_walk();
            end else begin
              align       <= 1'b1;
              slip        <= (slip == 3'd6) ? 3'd0 : slip + 3'd1;
              align_tries <= align_tries + 3'd1;
              frames_left <= 5'd3;
            end
          end
        end

        VERIFY: begin
          frames_left <= frames_left - 5'd1;
          if (q != (first ? IDLE_FRAME1 : IDLE_FRAME2)) begin
            restart_walk();
          end else if (frames_left == 5'd0) begin
            // A side is kept only from a choice between the two eyes of a region near the
            // start. A walk that found no edge, or an edge farther out, had one eye to take,
            // and a side read from its tap would move the next lane that meets a near
            // region to the eye that the other walks of that phase do not take.
            state      <= READY;
            last_high  <= choice_high;
            remembered <= choice_near;
          end
        end

        // The first crossing that is not idle carries the link ID.
        READY: begin
          if (!first && !idle_pair) begin
            state       <= DATA;
            received_id <= {q_last[6:1], q[6:1]};
            id_match    <= id_good;
            arrival     <= frame_count;
          end
        end

        // flat crossings in a row, counted at each frame 2
        DATA: begin
          writing <= 1'b1;
          if (!first) begin
            if (!flat_crossing) flat_count <= '0;
            else if (flat_count == 2'(STUCK_CROSSINGS - 1)) stuck <= 1'b1;
            else flat_count <= flat_count + 2'd1;
          end
        end

        default: state <= WAIT;
      endcase
    end
  end

  // FIFO writes. The FIFO takes the gearbox word only at the data inputs of its memory and of
  // its ID capture, and the rest from registers loaded here a frame ahead: from READY on every
  // frame is written until the next resync, with the up bit low outside DATA, so a lane that
  // drops out never leaves stale entries under a running read. These lines follow the
  // transitions into READY and DATA in the state machine above.
  assign normal      = !local_reset && !resync && !(prbs_mode && state != HALT);
  assign id_good     = parity_good && last_board && q[6:1] == expected_id[5:0];
  assign enter_ready = normal && state == VERIFY && frames_left == 5'd0
                    && q == (first ? IDLE_FRAME1 : IDLE_FRAME2);
  assign enter_data  = normal && state == READY && !first && !idle_pair;
  assign ready_next  = enter_ready || (normal && state == READY && !enter_data);
  assign data_next   = enter_data || (normal && state == DATA);

  always_comb begin
    writing_next  = writing;
    id_match_next = id_match;
    stuck_next    = stuck;
    if (local_reset || resync) writing_next = 1'b0;
    else if (normal && state == DATA) writing_next = 1'b1;
    if (!normal) begin
      id_match_next = 1'b0;
      stuck_next    = 1'b0;
    end else if (enter_data) begin
      id_match_next = id_good;
    end else if (flat_crossing && flat_count == 2'(STUCK_CROSSINGS - 1)) begin
      // The flat count leaves 0 only in DATA, so it stands in for the state here.
      stuck_next = 1'b1;
    end
  end

  // A frame reset lets the writes run on with the lane down. While the receiver waits for the
  // ID, every frame 2 (the next frame, when this one is frame 1) also goes to the ID capture.
  logic write_next;

  assign frame      = q;
  assign write_next = ready_next || data_next || writing_next || rst;

  always_ff @(posedge clk) begin
    write         <= write_next;
    write_up      <= data_next && id_match_next && !stuck_next && !rst;
    write_ready   <= ready_next && !rst;
    write_first   <= !first;
    write_capture <= write_next && ready_next && first && !rst;
  end

  // the frame 1 before the frame captured
  assign write_idle_first = last_idle;

  // Signal detect: a transition inside a frame or at its start in the last QUIET_FRAMES frames.
  // The reset clears the detect without counting a loss, because the IDDR71B sends zeros then.
  logic [6:0] quiet;
  logic       transition;

  assign transition = (q != '0 && q != '1) || q[6] != q_last[0];

  always_ff @(posedge clk) begin
    if (local_reset) quiet <= 7'(QUIET_FRAMES);
    else if (transition) quiet <= '0;
    else if (quiet != 7'(QUIET_FRAMES)) quiet <= quiet + 7'd1;
  end

  assign signal_detect = quiet != 7'(QUIET_FRAMES);

  // counters
  logic       crossing_end, count_valid, count_loss, count_training, training_passed;
  logic [2:0] error_increment;

  // Parity errors count frames, PRBS errors count bits.
  always_comb begin
    error_increment = '0;
    if (state == HALT && prbs_mode) begin
      for (int bit_index = 0; bit_index < 7; bit_index++)
        error_increment = error_increment + 3'(prbs_mismatch[bit_index]);
    end else if (state == DATA) begin
      error_increment = 3'(frame_parity_error);
    end
  end

  assign crossing_end   = state == DATA && !first;
  assign count_valid    = crossing_end && parity_good && id_match && !stuck
                       && {q_last[6:1], q[6:1]} != '0;
  assign count_loss     = !transition && quiet == 7'(QUIET_FRAMES - 1);
  assign count_training = state == VERIFY && frames_left == 5'd0
                       && q == (first ? IDLE_FRAME1 : IDLE_FRAME2);

  // A passed training is counted a frame late, which keeps the gearbox word out of the
  // counter's enable.
  always_ff @(posedge clk) training_passed <= count_training;

  /* verilator lint_off PROCASSINIT */
  logic [15:0] error_count = '0, valid_count = '0, loss_count = '0, training_count = '0;
  /* verilator lint_on PROCASSINIT */

  // The carry out of each sum stops a counter at 65535.
  logic [16:0] error_sum, valid_sum, loss_sum, training_sum;

  assign error_sum    = {1'b0, error_count} + 17'(error_increment);
  assign valid_sum    = {1'b0, valid_count} + 17'd1;
  assign loss_sum     = {1'b0, loss_count} + 17'd1;
  assign training_sum = {1'b0, training_count} + 17'd1;

  always_ff @(posedge clk) begin
    if (clear_errors) error_count <= '0;
    else if (!rst) error_count <= error_sum[16] ? '1 : error_sum[15:0];

    if (clear_valid) valid_count <= '0;
    else if (!rst && count_valid && !valid_sum[16]) valid_count <= valid_sum[15:0];

    if (clear_losses) loss_count <= '0;
    else if (!rst && count_loss && !loss_sum[16]) loss_count <= loss_sum[15:0];

    if (clear_trainings) training_count <= '0;
    else if (!rst && training_passed && !training_sum[16]) training_count <= training_sum[15:0];
  end

  assign errors      = error_count;
  assign valid_words = valid_count;
  assign losses      = loss_count;
  assign trainings   = training_count;

  // status
  assign state_code = state;
  assign trained    = state == READY || state == DATA;
  assign lane_up    = state == DATA && id_match && !stuck;
  assign tap        = delay_tap;

endmodule
