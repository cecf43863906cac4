module converter_port #(
  parameter int SETTLE_CYCLES = 16,
  parameter int SWEEP_DWELL = 128,
  parameter int LOCK_DWELL = 1024,
  parameter int HALF_EYE_TAPS = 33,
  parameter int MIN_EYE_TAPS = 12,
  parameter bit SEPARATE_FRAME_EDGE = 1'b0
) (
  input  logic            dco,
  input  logic            fco,
  input  logic [7:0]      lane,
  input  logic            edge_clock_stop,
  input  logic            divider_reset,
  input  logic            capture_reset_request,
  input  logic            power_on_reset,
  output logic            capture_clk,
  output logic            capture_reset,
  output logic            clock_toggle,
  output logic            write,
  output logic [3:0][11:0] write_sample,
  output logic            write_frame_ok,
  output logic            locked,
  output logic [14:0]     training_status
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
  logic delay_move;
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
      .MOVE     (delay_move),
      .DIRECTION(delay_direction),
      .Z        (delayed[index]),
      .CFLAG    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F deserializer (
      .D      (delayed[index]),
      .SCLK   (capture_clk),
      .ECLK   (frame_edge_clk),
      .RST    (capture_reset),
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
      .MOVE     (delay_move),
      .DIRECTION(delay_direction),
      .Z        (delayed[index]),
      .CFLAG    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F deserializer (
      .D      (delayed[index]),
      .SCLK   (capture_clk),
      .ECLK   (edge_clk),
      .RST    (capture_reset),
      .ALIGNWD(1'b0),
      .Q0     (deserialized[index][0]),
      .Q1     (deserialized[index][1]),
      .Q2     (deserialized[index][2]),
      .Q3     (deserialized[index][3])
    );
  end

  // gearbox, frame lock and training
  converter_training #(
    .SETTLE_CYCLES(SETTLE_CYCLES),
    .SWEEP_DWELL  (SWEEP_DWELL),
    .LOCK_DWELL   (LOCK_DWELL),
    .HALF_EYE_TAPS(HALF_EYE_TAPS),
    .MIN_EYE_TAPS (MIN_EYE_TAPS)
  ) training (
    .capture_clk    (capture_clk),
    .capture_reset  (capture_reset),
    .power_on_reset (power_on_capture),
    .deserialized   (deserialized),
    .delay_loadn    (delay_loadn),
    .delay_move     (delay_move),
    .delay_direction(delay_direction),
    .write          (write),
    .write_sample   (write_sample),
    .write_frame_ok (write_frame_ok),
    .locked         (locked),
    .training_status(training_status)
  );

endmodule

module converter_training #(
  parameter int SETTLE_CYCLES = 16,
  parameter int SWEEP_DWELL = 128,
  parameter int LOCK_DWELL = 1024,
  parameter int HALF_EYE_TAPS = 33,
  parameter int MIN_EYE_TAPS = 12
) (
  input  logic             capture_clk,
  input  logic             capture_reset,
  input  logic             power_on_reset,
  input  logic [8:0][3:0]  deserialized,
  output logic             delay_loadn,
  output logic             delay_move,
  output logic             delay_direction,
  output logic             write,
  output logic [3:0][11:0] write_sample,
  output logic             write_frame_ok,
  output logic             locked,
  output logic [14:0]      training_status
);

  localparam int LANES = 9;
  localparam int FRAME_LANE = 8;
  localparam logic [5:0] FRAME_PATTERN = 6'b111000;
  localparam logic [6:0] LAST_TAP = 7'd127;
  localparam logic [6:0] MIDDLE_TAP = 7'd64;
  localparam int TIMER_WIDTH = $clog2(SETTLE_CYCLES + SWEEP_DWELL + LOCK_DWELL + 1) + 1;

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
  logic [LANES-1:0][11:0] history;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      word_now <= '0;
      word_previous <= '0;
      word_older <= '0;
    end else begin
      word_now <= deserialized;
      word_previous <= word_now;
      word_older <= word_previous;
    end

  for (genvar index = 0; index < LANES; index++) begin : lane_history
    assign history[index] = {word_now[index], word_previous[index], word_older[index]};
  end

  // Frame clock checks are computed from the incoming word one cycle ahead of
  // the history they describe. frame_match[s] holds when the frame pattern ends
  // at bit s of the newest word. While sweeping, the raw stream must repeat
  // every three words and hold a rotation of the frame pattern.
  logic [11:0] frame_next;
  logic [5:0] frame_window;
  logic [3:0] frame_match;
  logic frame_error;

  assign frame_next = {deserialized[FRAME_LANE], word_now[FRAME_LANE], word_previous[FRAME_LANE]};
  assign frame_window = frame_next[11:6];

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      frame_match <= '0;
      frame_error <= 1'b0;
    end else begin
      for (int shift = 0; shift < 4; shift++)
        frame_match[shift] <= sample_bits(frame_next, 2'(shift)) == FRAME_PATTERN;
      frame_error <= deserialized[FRAME_LANE] != word_older[FRAME_LANE] ||
                     !(frame_window == 6'b111000 || frame_window == 6'b110001 ||
                       frame_window == 6'b100011 || frame_window == 6'b000111 ||
                       frame_window == 6'b001110 || frame_window == 6'b011100);
    end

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

  // words modulo three, for the sweep signature
  logic [1:0] word_phase;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset)
      word_phase <= '0;
    else
      word_phase <= word_phase == 2'd2 ? 2'd0 : word_phase + 1'b1;

  // training engine
  typedef enum logic [3:0] {
    START,
    SWEEP_WAIT,
    SWEEP_COUNT,
    SWEEP_EVALUATE,
    SWEEP_FINISH,
    CHOOSE,
    STEP_HIGH,
    STEP_LOW,
    ALIGN_WAIT,
    ALIGN_CHECK,
    LOCK_CHECK,
    LOCKED
  } state_t;

  state_t state;
  logic returning;
  logic [TIMER_WIDTH-1:0] timer;
  logic timer_done;
  logic [6:0] tap;
  logic tap_at_end;
  logic [7:0] steps;
  logic steps_done;
  logic [2:0] slips;
  logic error_seen;
  logic [3:0] signature;
  logic run_active;
  logic [6:0] run_start;
  logic [3:0] run_signature;
  logic run_closes;
  logic closing;
  logic scoring;
  logic best_valid;
  logic [6:0] best_tap;
  logic [7:0] best_steps;
  logic best_at_last;
  logic [6:0] preferred_tap;

  assign timer_done = timer[TIMER_WIDTH-1];
  // steps holds the delay steps still to make less one, so its sign bit ends
  // the stepping
  assign steps_done = steps[7];
  assign run_closes = run_active && (error_seen || signature != run_signature);
  assign closing = (state == SWEEP_EVALUATE && run_closes) || (state == SWEEP_FINISH && timer_done && run_active);

  // tap has been steady through the settle time and dwell when SWEEP_EVALUATE
  // reads this flag
  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset)
      tap_at_end <= 1'b0;
    else
      tap_at_end <= tap == LAST_TAP;

  always_ff @(posedge capture_clk or posedge power_on_reset)
    if (power_on_reset)
      preferred_tap <= MIDDLE_TAP;
    else if (state == LOCK_CHECK && write && frame_good && timer_done)
      preferred_tap <= tap;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      state <= START;
      returning <= 1'b0;
      timer <= timer_load(2);
      tap <= '0;
      steps <= '0;
      slips <= '0;
      slip <= 1'b0;
      error_seen <= 1'b0;
      signature <= '0;
      run_active <= 1'b0;
      run_start <= '0;
      run_signature <= '0;
      locked <= 1'b0;
      delay_loadn <= 1'b0;
      delay_move <= 1'b0;
      delay_direction <= 1'b0;
    end else begin
      slip <= 1'b0;
      timer <= timer - 1'b1;

      case (state)
        START: begin
          delay_loadn <= 1'b0;
          delay_direction <= 1'b0;
          tap <= '0;
          slips <= '0;
          run_active <= 1'b0;
          locked <= 1'b0;
          if (timer_done) begin
            delay_loadn <= 1'b1;
            state <= SWEEP_WAIT;
            timer <= timer_load(SETTLE_CYCLES);
          end
        end

        // eye search on the frame clock
        SWEEP_WAIT:
          if (timer_done) begin
            state <= SWEEP_COUNT;
            timer <= timer_load(SWEEP_DWELL);
            error_seen <= 1'b0;
          end
        SWEEP_COUNT: begin
          if (frame_error)
            error_seen <= 1'b1;
          if (word_phase == 2'd0)
            signature <= word_now[FRAME_LANE];
          if (timer_done)
            state <= SWEEP_EVALUATE;
        end
        SWEEP_EVALUATE: begin
          if (error_seen)
            run_active <= 1'b0;
          else if (!run_active || signature != run_signature) begin
            run_active <= 1'b1;
            run_start <= tap;
            run_signature <= signature;
          end
          timer <= timer_load(2);
          if (tap_at_end)
            state <= SWEEP_FINISH;
          else begin
            tap <= tap + 1'b1;
            steps <= '0;
            returning <= 1'b0;
            state <= STEP_HIGH;
          end
        end
        SWEEP_FINISH:
          if (timer_done)
            state <= CHOOSE;

        // move every lane to the chosen centre once the last run is scored
        CHOOSE:
          if (!scoring) begin
            if (!best_valid) begin
              state <= START;
              timer <= timer_load(2);
            end else begin
              delay_direction <= 1'b1;
              steps <= best_steps;
              tap <= best_tap;
              returning <= 1'b1;
              if (best_at_last) begin
                state <= ALIGN_WAIT;
                timer <= timer_load(SETTLE_CYCLES);
              end else begin
                state <= STEP_HIGH;
                timer <= timer_load(2);
              end
            end
          end
        STEP_HIGH: begin
          delay_move <= 1'b1;
          if (timer_done) begin
            delay_move <= 1'b0;
            state <= STEP_LOW;
            timer <= timer_load(2);
            steps <= steps - 1'b1;
          end
        end
        STEP_LOW:
          if (timer_done) begin
            if (steps_done) begin
              if (returning)
                state <= ALIGN_WAIT;
              else
                state <= SWEEP_WAIT;
              timer <= timer_load(SETTLE_CYCLES);
            end else begin
              state <= STEP_HIGH;
              timer <= timer_load(2);
            end
          end

        // word alignment on the frame pattern
        ALIGN_WAIT:
          if (timer_done)
            state <= ALIGN_CHECK;
        ALIGN_CHECK:
          if (write) begin
            if (frame_good) begin
              state <= LOCK_CHECK;
              timer <= timer_load(LOCK_DWELL);
            end else if (slips == 3'd5) begin
              state <= START;
              timer <= timer_load(2);
            end else begin
              slip <= 1'b1;
              slips <= slips + 1'b1;
              state <= ALIGN_WAIT;
              timer <= timer_load(SETTLE_CYCLES);
            end
          end

        // lock check and frame monitoring
        LOCK_CHECK: begin
          timer <= timer;
          if (write) begin
            timer <= timer - 1'b1;
            if (!frame_good) begin
              state <= START;
              timer <= timer_load(2);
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

        default: begin
          state <= START;
          timer <= timer_load(2);
        end
      endcase
    end

  // Eye scoring: a run closed at one tap is scored over the next six cycles
  // while the delay lines step on, and CHOOSE waits for the last one. The
  // centre is corrected for runs cut by either end of the range.
  logic closed_valid;
  logic [6:0] closed_start;
  logic [6:0] closed_end;
  logic closed_high_open;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      closed_valid <= 1'b0;
      closed_start <= '0;
      closed_end <= '0;
      closed_high_open <= 1'b0;
    end else begin
      closed_valid <= closing;
      closed_start <= run_start;
      closed_end <= state == SWEEP_FINISH ? LAST_TAP : tap - 1'b1;
      closed_high_open <= state == SWEEP_FINISH;
    end

  // sums and differences
  logic sums_valid;
  logic sums_high_open;
  logic sums_low_open;
  logic [6:0] run_length;
  logic [6:0] centre_plain;
  logic end_below_half;
  logic [6:0] end_less_half;
  logic [7:0] start_plus_half;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      sums_valid <= 1'b0;
      sums_high_open <= 1'b0;
      sums_low_open <= 1'b0;
      run_length <= '0;
      centre_plain <= '0;
      end_below_half <= 1'b0;
      end_less_half <= '0;
      start_plus_half <= '0;
    end else begin
      sums_valid <= closed_valid;
      sums_high_open <= closed_high_open;
      sums_low_open <= closed_start == '0;
      run_length <= closed_end - closed_start;
      centre_plain <= 7'(({1'b0, closed_start} + {1'b0, closed_end}) >> 1);
      end_below_half <= closed_end < 7'(HALF_EYE_TAPS);
      end_less_half <= closed_end - 7'(HALF_EYE_TAPS);
      start_plus_half <= {1'b0, closed_start} + 8'(HALF_EYE_TAPS);
    end

  // low end correction and width
  logic low_valid;
  logic low_high_open;
  logic low_wide;
  logic [6:0] low_centre;
  logic [6:0] start_plus_half_limited;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      low_valid <= 1'b0;
      low_high_open <= 1'b0;
      low_wide <= 1'b0;
      low_centre <= '0;
      start_plus_half_limited <= '0;
    end else begin
      low_valid <= sums_valid;
      low_high_open <= sums_high_open;
      low_wide <= run_length >= 7'(MIN_EYE_TAPS - 1);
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
  logic centre_wide;
  logic [6:0] centre;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      centre_valid <= 1'b0;
      centre_wide <= 1'b0;
      centre <= '0;
    end else begin
      centre_valid <= low_valid;
      centre_wide <= low_wide;
      if (low_high_open && start_plus_half_limited > low_centre)
        centre <= start_plus_half_limited;
      else
        centre <= low_centre;
    end

  // distance from the tap of the previous lock
  logic offset_valid;
  logic offset_wide;
  logic [6:0] offset_centre;
  logic centre_above;
  logic [6:0] offset_up;
  logic [6:0] offset_down;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      offset_valid <= 1'b0;
      offset_wide <= 1'b0;
      offset_centre <= '0;
      centre_above <= 1'b0;
      offset_up <= '0;
      offset_down <= '0;
    end else begin
      offset_valid <= centre_valid;
      offset_wide <= centre_wide;
      offset_centre <= centre;
      centre_above <= centre > preferred_tap;
      offset_up <= centre - preferred_tap;
      offset_down <= preferred_tap - centre;
    end

  // Runs close at least two cycles apart, so a run compared with the best one
  // here sees the update made by the run ahead of it.
  logic [6:0] offset_distance;
  logic distance_wide;
  logic distance_closer;
  logic [6:0] distance_centre;
  logic [6:0] distance;
  logic [6:0] best_distance;
  logic improves;

  assign offset_distance = centre_above ? offset_up : offset_down;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      distance_wide <= 1'b0;
      distance_closer <= 1'b0;
      distance_centre <= '0;
      distance <= '0;
    end else begin
      distance_wide <= offset_valid && offset_wide;
      distance_closer <= offset_distance < best_distance;
      distance_centre <= offset_centre;
      distance <= offset_distance;
    end

  // The closest wide run wins, with its return steps ready for CHOOSE. START
  // is entered only with the pipeline empty, so it needs only clear the flag.
  assign improves = distance_wide && (!best_valid || distance_closer);

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      best_valid <= 1'b0;
      best_tap <= '0;
      best_distance <= '0;
      best_steps <= '0;
      best_at_last <= 1'b0;
    end else begin
      if (state == START)
        best_valid <= 1'b0;
      else if (improves)
        best_valid <= 1'b1;
      if (improves) begin
        best_tap <= distance_centre;
        best_distance <= distance;
        best_steps <= {1'b0, LAST_TAP - distance_centre} - 8'd1;
        best_at_last <= distance_centre == LAST_TAP;
      end
    end

  // a run is being scored in this cycle
  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset)
      scoring <= 1'b0;
    else
      scoring <= closing || closed_valid || sums_valid || low_valid || centre_valid || offset_valid;

  assign training_status = {4'b0000, slips, 1'b0, tap};

endmodule
