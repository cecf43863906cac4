module converter_port #(
  parameter int SETTLE_CYCLES = 16,
  parameter int SWEEP_DWELL = 104,
  parameter int LOCK_DWELL = 1024,
  parameter int HALF_EYE_TAPS = 33,
  parameter int MIN_EYE_TAPS = 12,
  parameter bit LANE_TRAINING = 1'b1,
  parameter int PATTERN_TIMEOUT = 2048,
  parameter int PATTERN_SETTLE = 256,
  parameter int VERIFY_SAMPLES = 128,
  parameter bit SEPARATE_FRAME_EDGE = 1'b0
) (
  input  logic            dco,
  input  logic            fco,
  input  logic [7:0]      lane,
  input  logic            edge_clock_stop,
  input  logic            divider_reset,
  input  logic            gearing_reset,
  input  logic            capture_reset_request,
  input  logic            power_on_reset,
  input  logic            pattern_active,
  output logic            pattern_request,
  output logic            capture_clk,
  output logic            capture_reset,
  output logic            clock_toggle,
  output logic            write,
  output logic [3:0][11:0] write_sample,
  output logic            write_frame_ok,
  output logic            locked,
  output logic [14:0]     training_status,
  output logic            restart_request
);

  localparam int LANES = 9;
  localparam int FRAME_LANE = 8;

  // clocking
  logic edge_clk;
  logic power_on_capture;

  ECLKSYNCB edge_clock (
    .ECLKI(dco),
    .STOP (edge_clock_stop),
    .ECLKO(edge_clk)
  );

  // The divider start phase is left free and ALIGNWD is not used. The two
  // start phases differ by one edge clock period (3.33 ns), which is one sample
  // period modulo the divided period (6.67 ns), so both put the buffer writes
  // at the same positions within the array cycle.
  CLKDIVF #(
    .DIV("2.0")
  ) divider (
    .CLKI   (edge_clk),
    .RST    (divider_reset),
    .ALIGNWD(1'b0),
    .CDIVX  (capture_clk)
  );

  sync_reset capture_reset_synchronizer (
    .clk      (capture_clk),
    .reset_in (capture_reset_request),
    .reset_out(capture_reset)
  );

  sync_reset power_on_synchronizer (
    .clk      (capture_clk),
    .reset_in (power_on_reset),
    .reset_out(power_on_capture)
  );

  // runs through capture resets so the supervisor can see the clock return
  logic [1:0] toggle_count;

  always_ff @(posedge capture_clk or posedge power_on_capture)
    if (power_on_capture)
      toggle_count <= '0;
    else
      toggle_count <= toggle_count + 1'b1;

  assign clock_toggle = toggle_count[1];

  // lane delays and deserializers
  logic [LANES-1:0] pins;
  logic [LANES-1:0] delayed;
  logic [LANES-1:0][3:0] deserialized;
  logic delay_loadn;
  logic [LANES-1:0] delay_move;
  logic delay_direction;
  logic frame_edge_clk;

  assign pins = {fco, lane};

  // With SEPARATE_FRAME_EDGE the frame clock is captured on a second edge
  // clock from the same pin. nextpnr hands out a bank's edge clocks in the name
  // order of their first DELAYF or DDR cell, so frame_capture must sort before
  // lane_capture for the lanes to get ECLK1 and its divider.
  if (SEPARATE_FRAME_EDGE) begin : frame_edge
    ECLKSYNCB frame_edge_clock (
      .ECLKI(dco),
      .STOP (edge_clock_stop),
      .ECLKO(frame_edge_clk)
    );
  end else begin : shared_edge
    assign frame_edge_clk = edge_clk;
  end

  for (genvar index = FRAME_LANE; index < LANES; index++) begin : frame_capture
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(
      .DEL_MODE ("USER_DEFINED"),
      .DEL_VALUE(0)
    ) delay (
      .A        (pins[index]),
      .LOADN    (delay_loadn),
      .MOVE     (delay_move[index]),
      .DIRECTION(delay_direction),
      .Z        (delayed[index]),
      .CFLAG    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F deserializer (
      .D      (delayed[index]),
      .SCLK   (capture_clk),
      .ECLK   (frame_edge_clk),
      .RST    (gearing_reset),
      .ALIGNWD(1'b0),
      .Q0     (deserialized[index][0]),
      .Q1     (deserialized[index][1]),
      .Q2     (deserialized[index][2]),
      .Q3     (deserialized[index][3])
    );
  end

  for (genvar index = 0; index < FRAME_LANE; index++) begin : lane_capture
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(
      .DEL_MODE ("USER_DEFINED"),
      .DEL_VALUE(0)
    ) delay (
      .A        (pins[index]),
      .LOADN    (delay_loadn),
      .MOVE     (delay_move[index]),
      .DIRECTION(delay_direction),
      .Z        (delayed[index]),
      .CFLAG    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F deserializer (
      .D      (delayed[index]),
      .SCLK   (capture_clk),
      .ECLK   (edge_clk),
      .RST    (gearing_reset),
      .ALIGNWD(1'b0),
      .Q0     (deserialized[index][0]),
      .Q1     (deserialized[index][1]),
      .Q2     (deserialized[index][2]),
      .Q3     (deserialized[index][3])
    );
  end

  logic pattern_active_capture;

  sync_bit pattern_synchronizer (
    .clk  (capture_clk),
    .reset(capture_reset),
    .d    (pattern_active),
    .q    (pattern_active_capture)
  );

  // gearbox, frame lock and training
  converter_training #(
    .SETTLE_CYCLES  (SETTLE_CYCLES),
    .SWEEP_DWELL    (SWEEP_DWELL),
    .LOCK_DWELL     (LOCK_DWELL),
    .HALF_EYE_TAPS  (HALF_EYE_TAPS),
    .MIN_EYE_TAPS   (MIN_EYE_TAPS),
    .LANE_TRAINING  (LANE_TRAINING),
    .PATTERN_TIMEOUT(PATTERN_TIMEOUT),
    .PATTERN_SETTLE (PATTERN_SETTLE),
    .VERIFY_SAMPLES (VERIFY_SAMPLES)
  ) training (
    .capture_clk    (capture_clk),
    .capture_reset  (capture_reset),
    .power_on_reset (power_on_capture),
    .pattern_active (pattern_active_capture),
    .pattern_request(pattern_request),
    .deserialized   (deserialized),
    .delay_loadn    (delay_loadn),
    .delay_move     (delay_move),
    .delay_direction(delay_direction),
    .write          (write),
    .write_sample   (write_sample),
    .write_frame_ok (write_frame_ok),
    .locked         (locked),
    .training_status(training_status),
    .restart_request(restart_request)
  );

endmodule

module converter_training #(
  parameter int SETTLE_CYCLES = 16,
  parameter int SWEEP_DWELL = 104,
  parameter int LOCK_DWELL = 1024,
  parameter int HALF_EYE_TAPS = 33,
  parameter int MIN_EYE_TAPS = 12,
  parameter bit LANE_TRAINING = 1'b1,
  parameter int PATTERN_TIMEOUT = 2048,
  parameter int PATTERN_SETTLE = 256,
  parameter int VERIFY_SAMPLES = 128
) (
  input  logic             capture_clk,
  input  logic             capture_reset,
  input  logic             power_on_reset,
  input  logic             pattern_active,
  output logic             pattern_request,
  input  logic [8:0][3:0]  deserialized,
  output logic             delay_loadn,
  output logic [8:0]       delay_move,
  output logic             delay_direction,
  output logic             write,
  output logic [3:0][11:0] write_sample,
  output logic             write_frame_ok,
  output logic             locked,
  output logic [14:0]      training_status,
  output logic             restart_request
);

  localparam int LANES = 9;
  localparam int FRAME_LANE = 8;
  localparam int ROTATIONS = 6;
  localparam logic [5:0] FRAME_PATTERN = 6'b111000;
  localparam logic [6:0] LAST_TAP = 7'd127;
  localparam logic [6:0] MIDDLE_TAP = 7'd64;
  localparam int LONGEST_WAIT = PATTERN_TIMEOUT > LOCK_DWELL ? PATTERN_TIMEOUT : LOCK_DWELL;
  localparam int TIMER_WIDTH = $clog2(SETTLE_CYCLES + SWEEP_DWELL + PATTERN_SETTLE + LONGEST_WAIT + VERIFY_SAMPLES + 1) + 1;

  // The ramp check needs a high-order lane to step at least once in every
  // dwell, which takes 65 consecutive sample pairs (98 capture cycles).
  if (LANE_TRAINING && SWEEP_DWELL < 100) begin : dwell_check
    $error("converter_training: SWEEP_DWELL must be at least 100 with LANE_TRAINING");
  end

  // the six bits of a sample that ends at bit 8 + shift of a three-word
  // history, first bit in bit 5
  function automatic logic [5:0] sample_bits(input logic [11:0] bits, input logic [1:0] shift);
    for (int index = 0; index < 6; index++)
      sample_bits[5-index] = bits[3 + int'(shift) + index];
  endfunction

  // The timer is loaded with n - 2 and counts down. Its sign bit is then set
  // in the n-th cycle after the load, so every wait ends on a flop output.
  function automatic logic [TIMER_WIDTH-1:0] timer_load(input int cycles);
    return TIMER_WIDTH'(cycles - 2);
  endfunction

  // word history, bit 0 earliest
  logic [LANES-1:0][3:0] word_now;
  logic [LANES-1:0][3:0] word_previous;
  logic [LANES-1:0][3:0] word_older;
  logic [LANES-1:0][3:0] word_oldest;
  logic [LANES-1:0][3:0] word_first;
  logic [LANES-1:0][11:0] history;
  logic [LANES-1:0][19:0] long_history;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      word_now <= '0;
      word_previous <= '0;
      word_older <= '0;
      word_oldest <= '0;
      word_first <= '0;
    end else begin
      word_now <= deserialized;
      word_previous <= word_now;
      word_older <= word_previous;
      word_oldest <= word_older;
      word_first <= word_oldest;
    end

  for (genvar index = 0; index < LANES; index++) begin : lane_history
    assign history[index] = {word_now[index], word_previous[index], word_older[index]};
    assign long_history[index] = {history[index], word_oldest[index], word_first[index]};
  end

  // Frame clock match for word alignment, computed from the incoming word one
  // cycle ahead of the history it describes. frame_match[s] holds when the
  // frame pattern goes with a sample that ends at bit s of the newest word,
  // which is frame_end[s + 4] on the lanes' own rotation. When the frame
  // clock's edge clock restarted one edge away from the lanes', the training
  // sets frame_offset and the pattern is taken two bits earlier
  // (frame_end[s + 2]) or two bits later, one frame period back (frame_end[s]).
  logic [12:0] frame_next;
  logic [7:0][5:0] frame_window;
  logic [7:0] frame_end;
  logic [1:0] frame_offset;
  logic       offset_shown;
  logic [3:0] frame_match;

  assign frame_next = {deserialized[FRAME_LANE], word_now[FRAME_LANE], word_previous[FRAME_LANE],
                       word_older[FRAME_LANE][3]};

  for (genvar shift = 0; shift < 8; shift++) begin : frame_shift
    for (genvar position = 0; position < 6; position++) begin : bits
      assign frame_window[shift][5-position] = frame_next[shift + position];
    end

    assign frame_end[shift] = frame_window[shift] == FRAME_PATTERN;
  end

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset)
      frame_match <= '0;
    else
      for (int shift = 0; shift < 4; shift++)
        case (frame_offset)
          2'd1: frame_match[shift] <= frame_end[shift + 2];
          2'd2: frame_match[shift] <= frame_end[shift];
          default: frame_match[shift] <= frame_end[shift + 4];
        endcase

  // Gearbox: a sample is taken in the cycle whose word holds its last bit, so
  // the write time depends only on when the bits arrive, not on the slip
  // count. sample_end is the position of the next sample's last bit counted
  // from the first bit of the newest word. A slip is added one cycle after it
  // is requested, so the emit and the shift come straight from flops.
  logic [2:0] sample_end;
  logic slip;
  logic emit;
  logic frame_found;
  logic frame_good;
  logic [LANES-1:0][5:0] extracted;

  assign emit = sample_end <= 3'd3;
  assign frame_found = frame_match[sample_end[1:0]];

  for (genvar index = 0; index < LANES; index++) begin : lane_extract
    assign extracted[index] = sample_bits(history[index], sample_end[1:0]);
  end

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset)
      sample_end <= '0;
    else if (emit)
      sample_end <= sample_end + 3'd2 + {2'b00, slip};
    else
      sample_end <= sample_end - 3'd4 + {2'b00, slip};

  // sample register
  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      write <= 1'b0;
      write_sample <= '0;
      write_frame_ok <= 1'b0;
      frame_good <= 1'b0;
    end else begin
      write <= emit;
      write_frame_ok <= emit && locked && frame_found;
      if (emit) begin
        for (int element = 0; element < 4; element++)
          write_sample[element] <= {extracted[2*element], extracted[2*element+1]};
        frame_good <= frame_found;
      end
    end

  // Ramp check, a cycle after each write: ramp_error is set when a sample is
  // not one more than the previous one on some element.
  logic [3:0][11:0] ramp_expected;
  logic ramp_checked;
  logic ramp_error;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      ramp_expected <= '0;
      ramp_checked <= 1'b0;
      ramp_error <= 1'b0;
    end else begin
      ramp_checked <= write;
      if (write) begin
        ramp_error <= !frame_good || write_sample != ramp_expected;
        for (int element = 0; element < 4; element++)
          ramp_expected[element] <= write_sample[element] + 12'd1;
      end
    end

  // Sweep check. Every third cycle a lane's last five words hold two whole
  // samples for each of the six bit rotations, at fixed positions, so one
  // rotation holds whole samples whatever the bit alignment, and the frame
  // clock and the lanes count rotations alike. A rotation survives a dwell
  // when its samples follow the frame pattern (frame clock) or the ramp (data
  // lanes, most significant half equal or one up, least significant half one
  // up), within the pair and from the previous pair.
  logic [1:0] word_phase;
  logic snapshot;
  logic check;
  logic [LANES-1:0][ROTATIONS-1:0] survivors;
  logic [LANES-1:0] lane_good;
  logic [LANES-1:0][2:0] lane_survivor;
  logic [LANES-1:0][2:0] lane_rotation;
  logic dwell_active;

  assign snapshot = word_phase == 2'd0;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      word_phase <= '0;
      check <= 1'b0;
    end else begin
      word_phase <= word_phase == 2'd2 ? 2'd0 : word_phase + 1'b1;
      check <= snapshot;
    end

  // the steps between samples are registered at the snapshot and checked in
  // the next cycle
  for (genvar index = 0; index < LANES; index++) begin : lane_check
    for (genvar rotation = 0; rotation < ROTATIONS; rotation++) begin : rotation_check
      logic follows;

      if (index == FRAME_LANE || LANE_TRAINING) begin : used
        logic [5:0] first;
        logic [5:0] second;

        // bit 0 of the history is the earliest, and a sample's first bit is
        // its most significant
        for (genvar position = 0; position < 6; position++) begin : bits
          assign first[5-position] = long_history[index][2 + rotation + position];
          assign second[5-position] = long_history[index][8 + rotation + position];
        end

        if (index == FRAME_LANE) begin : frame
          always_ff @(posedge capture_clk or posedge capture_reset)
            if (capture_reset)
              follows <= 1'b0;
            else if (snapshot)
              follows <= first == FRAME_PATTERN && second == FRAME_PATTERN;
        end else begin : data
          logic [5:0] previous;
          logic [5:0] step_in;
          logic [5:0] step_out;

          always_ff @(posedge capture_clk or posedge capture_reset)
            if (capture_reset) begin
              previous <= '0;
              step_in <= '0;
              step_out <= '0;
            end else if (snapshot) begin
              previous <= second;
              step_in <= first - previous;
              step_out <= second - first;
            end

          if (index % 2 == 1) begin : low_half
            assign follows = step_in == 6'd1 && step_out == 6'd1;
          end else begin : high_half
            assign follows = step_in <= 6'd1 && step_out <= 6'd1;
          end
        end
      end else begin : unused
        assign follows = 1'b0;
      end

      always_ff @(posedge capture_clk or posedge capture_reset)
        if (capture_reset)
          survivors[index][rotation] <= 1'b0;
        else if (!dwell_active)
          survivors[index][rotation] <= 1'b1;
        else if (check && !follows)
          survivors[index][rotation] <= 1'b0;
    end

    // good when exactly one rotation survived the dwell
    logic [ROTATIONS-1:0] lane_survivors;
    logic [2:0] survivor;

    // registered in SWEEP_HOLD, once the dwell's last check is in
    assign lane_survivors = survivors[index];

    always_ff @(posedge capture_clk or posedge capture_reset)
      if (capture_reset) begin
        lane_good[index] <= 1'b0;
        lane_rotation[index] <= '0;
      end else begin
        lane_good[index] <= lane_survivors != '0 && (lane_survivors & (lane_survivors - 1'b1)) == '0;
        lane_rotation[index] <= survivor;
      end

    assign lane_survivor[index] = survivor;

    always_comb begin
      survivor = '0;
      for (int rotation = 0; rotation < ROTATIONS; rotation++)
        if (lane_survivors[rotation])
          survivor = 3'(rotation);
    end
  end

  // training engine
  typedef enum logic [4:0] {
    START,
    PATTERN_ON,
    SWEEP_WAIT,
    SWEEP_COUNT,
    SWEEP_HOLD,
    SWEEP_EVALUATE,
    SWEEP_FINISH,
    SCORE_FRAME,
    SCORE_LANES,
    CHOOSE,
    RETURN,
    STEP_HIGH,
    STEP_LOW,
    ALIGN_WAIT,
    ALIGN_CHECK,
    VERIFY,
    PATTERN_OFF,
    PATTERN_CLEAR,
    LOCK_CHECK,
    LOCKED,
    RESTART
  } state_t;

  state_t state;
  logic returning;
  logic [TIMER_WIDTH-1:0] timer;
  logic timer_done;
  logic [6:0] tap;
  logic [2:0] slips;
  logic [1:0] passes;
  logic [LANES-1:0][6:0] remaining;
  logic [LANES-1:0] stepping;
  logic returned;
  logic verify_seeded;
  logic [6:0] preferred_tap;

  // eye table: the longest run of good taps of every lane and rotation
  logic [LANES*ROTATIONS-1:0] eye_valid;
  logic [LANES*ROTATIONS-1:0][6:0] eye_last;
  logic [LANES*ROTATIONS-1:0][6:0] eye_length;

  // scoring feed and results
  logic [3:0] feed_index;
  logic [3:0] feed_lane_index;
  logic [2:0] feed_rotation;
  logic feed_active;
  logic scoring;
  logic best_valid;
  logic [6:0] best_tap;
  logic [2:0] best_rotation;
  logic [6:0] half_eye;
  logic [FRAME_LANE-1:0] lane_found;
  logic [FRAME_LANE-1:0][6:0] lane_centre;
  logic [2:0] rotation_later;
  logic [2:0] rotation_earlier;
  logic listed_later;
  logic listed_earlier;

  assign timer_done = timer[TIMER_WIDTH-1];
  assign dwell_active = state == SWEEP_COUNT;

  always_ff @(posedge capture_clk or posedge power_on_reset)
    if (power_on_reset)
      preferred_tap <= MIDDLE_TAP;
    else if (state == LOCK_CHECK && write && frame_good && timer_done)
      preferred_tap <= tap;

  // Runs of good taps on one rotation. A run closes one cycle after the
  // dwell that ends it and is written three cycles later, before the scoring
  // reads the table. The table keeps the longest run of each rotation,
  // so a tap that passes by chance at the edge of an eye, where the ramp's
  // high-order lanes have few transitions, forms a short run of its own.
  // SWEEP_HOLD always moves to SWEEP_EVALUATE, so evaluating is high
  // exactly in SWEEP_EVALUATE, from a flop rather than the state decode
  logic evaluating;
  logic sweep_end;
  logic at_last_tap;
  logic [6:0] tap_before;

  assign sweep_end = evaluating && at_last_tap;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      evaluating <= 1'b0;
      at_last_tap <= 1'b0;
      tap_before <= '0;
    end else begin
      evaluating <= state == SWEEP_HOLD;
      at_last_tap <= tap == LAST_TAP;
      tap_before <= tap - 1'b1;
    end

  for (genvar index = 0; index < LANES; index++) begin : lane_eye
    logic run_active;
    logic [2:0] run_rotation;
    logic rotation_moved;
    logic [6:0] run_start;
    logic close_valid;
    logic [2:0] close_rotation;
    logic [6:0] close_end;
    logic [6:0] close_length;
    logic [6:0] length_before;
    logic [6:0] length_here;
    logic [ROTATIONS-1:0] lane_valid;
    logic [ROTATIONS-1:0][6:0] lane_length;
    logic longer;

    // the lengths of a run that ends before this tap or on it, ready in
    // SWEEP_HOLD
    // and whether the lane's rotation differs from the run's, registered
    // beside lane_rotation: run_rotation changes only in SWEEP_EVALUATE, so
    // in SWEEP_EVALUATE this equals lane_rotation[index] != run_rotation
    always_ff @(posedge capture_clk or posedge capture_reset)
      if (capture_reset) begin
        length_before <= '0;
        length_here <= '0;
        rotation_moved <= 1'b0;
      end else begin
        length_before <= tap_before - run_start;
        length_here <= tap - run_start;
        rotation_moved <= lane_survivor[index] != run_rotation;
      end

    always_ff @(posedge capture_clk or posedge capture_reset)
      if (capture_reset) begin
        run_active <= 1'b0;
        run_rotation <= '0;
        run_start <= '0;
        close_valid <= 1'b0;
        close_rotation <= '0;
        close_end <= '0;
        close_length <= '0;
      end else begin
        close_valid <= 1'b0;
        if (state == START)
          run_active <= 1'b0;
        else if (evaluating) begin
          if (run_active && (sweep_end || !lane_good[index] || rotation_moved)) begin
            close_valid <= 1'b1;
            close_rotation <= run_rotation;
            close_end <= tap_before;
            close_length <= length_before;
          end
          if (lane_good[index] && sweep_end && !rotation_moved) begin
            close_end <= LAST_TAP;
            close_length <= length_here;
          end
          run_active <= lane_good[index] && !sweep_end;
          if (lane_good[index] && (!run_active || rotation_moved)) begin
            run_rotation <= lane_rotation[index];
            run_start <= tap;
          end
        end
      end

    // the closed run replaces the one of its rotation when it is longer
    for (genvar rotation = 0; rotation < ROTATIONS; rotation++) begin : lane_entry
      assign lane_valid[rotation] = eye_valid[index * ROTATIONS + rotation];
      assign lane_length[rotation] = eye_length[index * ROTATIONS + rotation];
    end

    logic [ROTATIONS-1:0] compare_select;
    logic [6:0] compare_last;
    logic [6:0] compare_length;
    logic stored_valid;
    logic [6:0] stored_length;
    logic [ROTATIONS-1:0] write_entry;
    logic [6:0] write_last;
    logic [6:0] write_length;

    assign longer = !stored_valid || compare_length > stored_length;

    always_ff @(posedge capture_clk or posedge capture_reset)
      if (capture_reset) begin
        compare_select <= '0;
        compare_last <= '0;
        compare_length <= '0;
        stored_valid <= 1'b0;
        stored_length <= '0;
        write_entry <= '0;
        write_last <= '0;
        write_length <= '0;
      end else begin
        // the entry a closed run would replace, decoded a cycle ahead so
        // that only the length compare stands before write_entry
        compare_select <= '0;
        if (close_valid)
          compare_select[close_rotation] <= 1'b1;
        compare_last <= close_end;
        compare_length <= close_length;
        stored_valid <= lane_valid[close_rotation];
        stored_length <= lane_length[close_rotation];
        write_entry <= longer ? compare_select : '0;
        write_last <= compare_last;
        write_length <= compare_length;
      end

    for (genvar rotation = 0; rotation < ROTATIONS; rotation++) begin : rotation_eye
      localparam int ENTRY = index * ROTATIONS + rotation;

      always_ff @(posedge capture_clk or posedge capture_reset)
        if (capture_reset) begin
          eye_valid[ENTRY] <= 1'b0;
          eye_last[ENTRY] <= '0;
          eye_length[ENTRY] <= '0;
        end else if (state == START)
          eye_valid[ENTRY] <= 1'b0;
        else if (write_entry[rotation]) begin
          eye_valid[ENTRY] <= 1'b1;
          eye_last[ENTRY] <= write_last;
          eye_length[ENTRY] <= write_length;
        end
    end
  end

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      state <= START;
      returning <= 1'b0;
      timer <= timer_load(2);
      tap <= '0;
      slips <= '0;
      restart_request <= 1'b0;
      slip <= 1'b0;
      locked <= 1'b0;
      pattern_request <= 1'b0;
      remaining <= '0;
      stepping <= '0;
      returned <= 1'b0;
      verify_seeded <= 1'b0;
      feed_index <= '0;
      feed_lane_index <= '0;
      feed_rotation <= '0;
      feed_active <= 1'b0;
      frame_offset <= '0;
      delay_loadn <= 1'b0;
      delay_move <= '0;
      delay_direction <= 1'b0;
    end else begin
      slip <= 1'b0;
      feed_active <= 1'b0;
      timer <= timer - 1'b1;
      returned <= remaining == '0;

      case (state)
        START: begin
          delay_loadn <= 1'b0;
          delay_direction <= 1'b0;
          pattern_request <= 1'b0;
          tap <= '0;
          slips <= '0;
          frame_offset <= '0;
          locked <= 1'b0;
          if (timer_done && !(LANE_TRAINING && pattern_active)) begin
            delay_loadn <= 1'b1;
            if (LANE_TRAINING) begin
              pattern_request <= 1'b1;
              state <= PATTERN_ON;
              timer <= timer_load(PATTERN_TIMEOUT);
            end else begin
              state <= SWEEP_WAIT;
              timer <= timer_load(SETTLE_CYCLES);
            end
          end
        end

        // the converter sends its ramp from PATTERN_SETTLE cycles after the
        // acknowledge at the latest
        PATTERN_ON:
          if (pattern_active) begin
            state <= SWEEP_WAIT;
            timer <= timer_load(PATTERN_SETTLE);
          end else if (timer_done) begin
            state <= RESTART;
            timer <= timer_load(2);
            restart_request <= 1'b1;
          end

        // every lane steps through the taps together
        SWEEP_WAIT:
          if (timer_done) begin
            state <= SWEEP_COUNT;
            timer <= timer_load(SWEEP_DWELL);
          end
        SWEEP_COUNT:
          if (timer_done)
            state <= SWEEP_HOLD;
        SWEEP_HOLD:
          state <= SWEEP_EVALUATE;
        SWEEP_EVALUATE: begin
          timer <= timer_load(2);
          if (tap == LAST_TAP) begin
            state <= SWEEP_FINISH;
            timer <= timer_load(4);
          end else begin
            tap <= tap + 1'b1;
            stepping <= '1;
            returning <= 1'b0;
            state <= STEP_HIGH;
          end
        end

        // score the frame clock's eyes, then each lane's eye on the frame
        // clock's rotation, once the last runs are in the table
        SWEEP_FINISH:
          if (timer_done) begin
            state <= SCORE_FRAME;
            feed_index <= '0;
            feed_lane_index <= 4'(FRAME_LANE);
            feed_rotation <= '0;
          end
        SCORE_FRAME:
          if (feed_index != 4'(ROTATIONS)) begin
            feed_active <= 1'b1;
            feed_index <= feed_index + 1'b1;
            if (feed_active)
              feed_rotation <= feed_rotation + 1'b1;
          end else if (!feed_active && !scoring) begin
            if (!best_valid || !LANE_TRAINING)
              state <= CHOOSE;
            else begin
              state <= SCORE_LANES;
              feed_index <= '0;
              feed_lane_index <= '0;
              feed_rotation <= best_rotation;
            end
          end
        SCORE_LANES:
          if (feed_index != 4'(FRAME_LANE)) begin
            feed_active <= 1'b1;
            feed_index <= feed_index + 1'b1;
            if (feed_active)
              feed_lane_index <= feed_lane_index + 1'b1;
          end else if (!feed_active && !scoring) begin
            state <= CHOOSE;
            if (lane_found != '1 && frame_offset != 2'd2 &&
                (listed_later || (frame_offset == 2'd0 && listed_earlier))) begin
              state <= SCORE_LANES;
              feed_index <= '0;
              feed_lane_index <= '0;
              if (listed_later) begin
                frame_offset <= frame_offset + 1'b1;
                feed_rotation <= rotation_later;
              end else begin
                frame_offset <= 2'd2;
                feed_rotation <= rotation_earlier;
              end
            end
          end

        // move each lane back from the last tap to its own centre
        CHOOSE:
          if (!best_valid || (LANE_TRAINING && lane_found != '1)) begin
            state <= RESTART;
            timer <= timer_load(2);
            restart_request <= 1'b1;
          end else begin
            delay_direction <= 1'b1;
            returning <= 1'b1;
            tap <= best_tap;
            remaining[FRAME_LANE] <= LAST_TAP - best_tap;
            for (int index = 0; index < FRAME_LANE; index++)
              remaining[index] <= LAST_TAP - (LANE_TRAINING ? lane_centre[index] : best_tap);
            state <= STEP_LOW;
            timer <= timer_load(2);
          end

        // remaining changes only in CHOOSE and STEP_HIGH, two or more cycles
        // ahead, so the registered returned is current here
        RETURN: begin
          timer <= timer_load(2);
          for (int index = 0; index < LANES; index++)
            stepping[index] <= remaining[index] != '0;
          if (returned) begin
            state <= ALIGN_WAIT;
            timer <= timer_load(SETTLE_CYCLES);
          end else
            state <= STEP_HIGH;
        end
        STEP_HIGH: begin
          delay_move <= stepping;
          if (timer_done) begin
            delay_move <= '0;
            state <= STEP_LOW;
            timer <= timer_load(2);
            if (returning)
              for (int index = 0; index < LANES; index++)
                if (stepping[index])
                  remaining[index] <= remaining[index] - 1'b1;
          end
        end
        STEP_LOW:
          if (timer_done) begin
            if (returning)
              state <= RETURN;
            else begin
              state <= SWEEP_WAIT;
              timer <= timer_load(SETTLE_CYCLES);
            end
          end

        // word alignment on the frame pattern
        ALIGN_WAIT:
          if (timer_done)
            state <= ALIGN_CHECK;
        ALIGN_CHECK:
          if (write) begin
            if (frame_good) begin
              if (LANE_TRAINING) begin
                state <= VERIFY;
                verify_seeded <= 1'b0;
                timer <= timer_load(VERIFY_SAMPLES + 1);
              end else begin
                state <= LOCK_CHECK;
                timer <= timer_load(LOCK_DWELL);
              end
            end else if (slips == 3'd5) begin
              state <= RESTART;
              timer <= timer_load(2);
              restart_request <= 1'b1;
            end else begin
              slip <= 1'b1;
              slips <= slips + 1'b1;
              state <= ALIGN_WAIT;
              timer <= timer_load(SETTLE_CYCLES);
            end
          end

        // Every element must count up by one from sample to sample, which
        // shows that every lane takes its bits from the same sample as the
        // frame clock. The first sample only seeds the comparison.
        VERIFY: begin
          timer <= timer;
          if (ramp_checked) begin
            timer <= timer - 1'b1;
            verify_seeded <= 1'b1;
            if (ramp_error && verify_seeded) begin
              state <= RESTART;
              timer <= timer_load(2);
              restart_request <= 1'b1;
            end else if (timer_done) begin
              state <= PATTERN_OFF;
              pattern_request <= 1'b0;
              timer <= timer_load(PATTERN_TIMEOUT);
            end
          end
        end
        PATTERN_OFF:
          if (!pattern_active) begin
            state <= PATTERN_CLEAR;
            timer <= timer_load(PATTERN_SETTLE);
          end else if (timer_done) begin
            state <= RESTART;
            timer <= timer_load(2);
            restart_request <= 1'b1;
          end
        PATTERN_CLEAR:
          if (timer_done) begin
            state <= LOCK_CHECK;
            timer <= timer_load(LOCK_DWELL);
          end

        // lock check and frame monitoring
        LOCK_CHECK: begin
          timer <= timer;
          if (write) begin
            timer <= timer - 1'b1;
            if (!frame_good) begin
              state <= RESTART;
              timer <= timer_load(2);
              restart_request <= 1'b1;
            end else if (timer_done) begin
              state <= LOCKED;
              locked <= 1'b1;
            end
          end
        end
        LOCKED:
          if (write && !frame_good) begin
            locked <= 1'b0;
            state <= START;
            timer <= timer_load(2);
          end

        // Wait for the clock supervisor to restart the edge clocks and reset
        // this domain. The timer is loaded on entry and held, so timer_done
        // stays low into the reset, which the pass count relies on.
        RESTART: begin
          delay_loadn <= 1'b0;
          delay_direction <= 1'b0;
          pattern_request <= 1'b0;
          locked <= 1'b0;
          timer <= timer_load(2);
        end

        default: begin
          state <= START;
          timer <= timer_load(2);
        end
      endcase
    end

  // Eye scoring, one table entry per cycle: the frame clock's six rotations,
  // then each data lane at the frame clock's rotation or at the one two bits
  // away that is being tried. A run cut by an end of the range is centred
  // half an eye from its inner edge, with the frame clock's own half width
  // once it has been measured on an uncut eye.
  // each lane's entry on the rotation, then the lane
  logic pick_active;
  logic pick_lane;
  logic [3:0] pick_index;
  logic [2:0] pick_slot;
  logic [LANES-1:0] pick_valid;
  logic [LANES-1:0][6:0] pick_last;
  logic [LANES-1:0][6:0] pick_length;
  logic select_valid;
  logic select_lane;
  logic [2:0] select_slot;
  logic [6:0] select_last;
  logic [6:0] select_length;
  logic feed_valid;
  logic feed_lane;
  logic [2:0] feed_slot;
  logic [6:0] feed_first;
  logic [6:0] feed_last;

  for (genvar index = 0; index < LANES; index++) begin : lane_pick
    logic [ROTATIONS-1:0] valid;
    logic [ROTATIONS-1:0][6:0] last;
    logic [ROTATIONS-1:0][6:0] length;

    for (genvar rotation = 0; rotation < ROTATIONS; rotation++) begin : entry
      assign valid[rotation] = eye_valid[index * ROTATIONS + rotation];
      assign last[rotation] = eye_last[index * ROTATIONS + rotation];
      assign length[rotation] = eye_length[index * ROTATIONS + rotation];
    end

    always_ff @(posedge capture_clk or posedge capture_reset)
      if (capture_reset) begin
        pick_valid[index] <= 1'b0;
        pick_last[index] <= '0;
        pick_length[index] <= '0;
      end else begin
        pick_valid[index] <= valid[feed_rotation];
        pick_last[index] <= last[feed_rotation];
        pick_length[index] <= length[feed_rotation];
      end
  end

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      pick_active <= 1'b0;
      pick_lane <= 1'b0;
      pick_index <= '0;
      pick_slot <= '0;
      select_valid <= 1'b0;
      select_lane <= 1'b0;
      select_slot <= '0;
      select_last <= '0;
      select_length <= '0;
      feed_valid <= 1'b0;
      feed_lane <= 1'b0;
      feed_slot <= '0;
      feed_first <= '0;
      feed_last <= '0;
    end else begin
      pick_active <= feed_active;
      pick_lane <= state != SCORE_FRAME;
      pick_index <= feed_lane_index;
      pick_slot <= 3'(feed_index - 1'b1);
      select_valid <= pick_active && pick_valid[pick_index];
      select_lane <= pick_lane;
      select_slot <= pick_slot;
      select_last <= pick_last[pick_index];
      select_length <= pick_length[pick_index];
      feed_valid <= select_valid;
      feed_lane <= select_lane;
      feed_slot <= select_slot;
      feed_first <= select_last - select_length;
      feed_last <= select_last;
    end

  // sums and differences
  logic sums_valid;
  logic sums_lane;
  logic [2:0] sums_slot;
  logic sums_high_open;
  logic sums_low_open;
  logic [6:0] run_length;
  logic [6:0] centre_plain;
  logic end_below_half;
  logic [6:0] end_less_half;
  logic [7:0] start_plus_half;
  logic [6:0] half;

  assign half = feed_lane ? half_eye : 7'(HALF_EYE_TAPS);

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      sums_valid <= 1'b0;
      sums_lane <= 1'b0;
      sums_slot <= '0;
      sums_high_open <= 1'b0;
      sums_low_open <= 1'b0;
      run_length <= '0;
      centre_plain <= '0;
      end_below_half <= 1'b0;
      end_less_half <= '0;
      start_plus_half <= '0;
    end else begin
      sums_valid <= feed_valid;
      sums_lane <= feed_lane;
      sums_slot <= feed_slot;
      sums_high_open <= feed_last == LAST_TAP;
      sums_low_open <= feed_first == '0;
      run_length <= feed_last - feed_first;
      centre_plain <= 7'(({1'b0, feed_first} + {1'b0, feed_last}) >> 1);
      end_below_half <= feed_last < half;
      end_less_half <= feed_last - half;
      start_plus_half <= {1'b0, feed_first} + {1'b0, half};
    end

  // low end correction and width
  logic low_valid;
  logic low_lane;
  logic [2:0] low_slot;
  logic low_high_open;
  logic low_uncut;
  logic low_wide;
  logic [5:0] low_half;
  logic [6:0] low_centre;
  logic [6:0] start_plus_half_limited;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      low_valid <= 1'b0;
      low_lane <= 1'b0;
      low_slot <= '0;
      low_high_open <= 1'b0;
      low_uncut <= 1'b0;
      low_wide <= 1'b0;
      low_half <= '0;
      low_centre <= '0;
      start_plus_half_limited <= '0;
    end else begin
      low_valid <= sums_valid;
      low_lane <= sums_lane;
      low_slot <= sums_slot;
      low_high_open <= sums_high_open;
      low_uncut <= !sums_low_open && !sums_high_open;
      low_wide <= run_length >= 7'(MIN_EYE_TAPS - 1);
      low_half <= run_length[6:1];
      if (sums_low_open && end_below_half)
        low_centre <= '0;
      else if (sums_low_open && end_less_half < centre_plain)
        low_centre <= end_less_half;
      else
        low_centre <= centre_plain;
      start_plus_half_limited <= start_plus_half[7] ? LAST_TAP : start_plus_half[6:0];
    end

  // high end correction
  logic centre_valid;
  logic centre_lane;
  logic [2:0] centre_slot;
  logic centre_uncut;
  logic [5:0] centre_half;
  logic [6:0] centre;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      centre_valid <= 1'b0;
      centre_lane <= 1'b0;
      centre_slot <= '0;
      centre_uncut <= 1'b0;
      centre_half <= '0;
      centre <= '0;
    end else begin
      centre_valid <= low_valid && low_wide;
      centre_lane <= low_lane;
      centre_slot <= low_slot;
      centre_uncut <= low_uncut;
      centre_half <= low_half;
      if (low_high_open && start_plus_half_limited > low_centre)
        centre <= start_plus_half_limited;
      else
        centre <= low_centre;
    end

  // distance of a frame clock eye from the tap of the previous lock
  logic offset_valid;
  logic offset_uncut;
  logic [5:0] offset_half;
  logic [2:0] offset_slot;
  logic [6:0] offset_centre;
  logic [6:0] offset_distance;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      offset_valid <= 1'b0;
      offset_uncut <= 1'b0;
      offset_half <= '0;
      offset_slot <= '0;
      offset_centre <= '0;
      offset_distance <= '0;
    end else begin
      offset_valid <= centre_valid && !centre_lane;
      offset_uncut <= centre_uncut;
      offset_half <= centre_half;
      offset_slot <= centre_slot;
      offset_centre <= centre;
      offset_distance <= centre > preferred_tap ? centre - preferred_tap : preferred_tap - centre;
    end

  // the nearest wide eye of the frame clock wins
  logic [6:0] best_distance;
  logic improves;

  assign improves = offset_valid && (!best_valid || offset_distance < best_distance);

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      best_valid <= 1'b0;
      best_tap <= '0;
      best_rotation <= '0;
      best_distance <= '0;
      half_eye <= 7'(HALF_EYE_TAPS);
    end else if (state == START) begin
      best_valid <= 1'b0;
      half_eye <= 7'(HALF_EYE_TAPS);
    end else if (improves) begin
      best_valid <= 1'b1;
      best_tap <= offset_centre;
      best_rotation <= offset_slot;
      best_distance <= offset_distance;
      half_eye <= offset_uncut ? {1'b0, offset_half} : 7'(HALF_EYE_TAPS);
    end

  // lane centres on the rotation being scored
  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      lane_found <= '0;
      lane_centre <= '0;
    end else if (state == START || (state == SCORE_LANES && feed_index == '0))
      lane_found <= '0;
    else if (centre_valid && centre_lane) begin
      lane_found[centre_slot] <= 1'b1;
      lane_centre[centre_slot] <= centre;
    end

  // The lanes are scored again two bits after the frame clock's rotation,
  // then two bits before it, while some lane has no eye on the last one. A
  // rotation on which some lane has no run at all is passed over, so a pass
  // without the ramp fails as soon as before.
  logic [ROTATIONS-1:0] rotation_listed;

  assign rotation_later = feed_rotation >= 3'd4 ? feed_rotation - 3'd4 : feed_rotation + 3'd2;
  assign rotation_earlier = feed_rotation >= 3'd2 ? feed_rotation - 3'd2 : feed_rotation + 3'd4;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      rotation_listed <= '0;
      listed_later <= 1'b0;
      listed_earlier <= 1'b0;
    end else begin
      for (int rotation = 0; rotation < ROTATIONS; rotation++) begin
        rotation_listed[rotation] <= 1'b1;
        for (int index = 0; index < FRAME_LANE; index++)
          if (!eye_valid[index * ROTATIONS + rotation])
            rotation_listed[rotation] <= 1'b0;
      end
      listed_later <= rotation_listed[rotation_later];
      listed_earlier <= rotation_listed[rotation_earlier];
    end

  // an entry is in the scoring pipeline
  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset)
      scoring <= 1'b0;
    else
      scoring <= feed_active || pick_active || select_valid || feed_valid || sums_valid || low_valid ||
                 centre_valid || offset_valid;

  // Pass count, kept through the capture reset that follows a failed pass.
  // retrying is set on entering RESTART and cleared when the next pass
  // starts, so only a pass that does not follow a failed one starts at 1.
  logic retrying;

  always_ff @(posedge capture_clk or posedge power_on_reset)
    if (power_on_reset) begin
      passes <= 2'd1;
      retrying <= 1'b0;
    end else if (state == RESTART && !retrying) begin
      retrying <= 1'b1;
      if (passes != 2'd3)
        passes <= passes + 1'b1;
    end else if (state == START && timer_done && !(LANE_TRAINING && pattern_active)) begin
      retrying <= 1'b0;
      if (!retrying)
        passes <= 2'd1;
    end

  // Bit 7 of the status is a flop of its own, so that the status word crosses
  // to the array clock from flops alone (Clock and reset plan, section
  // Crossings): the compare of frame_offset is made one capture cycle
  // earlier, long before the lock flag that takes the word rises.
  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset)
      offset_shown <= 1'b0;
    else
      offset_shown <= frame_offset != 2'd0;

  assign training_status = {2'b00, passes, slips, offset_shown, tap};

endmodule
