module converter_port #(
  parameter int SETTLE_CYCLES = 16,
  parameter int SWEEP_DWELL = 128,
  parameter int LOCK_DWELL = 1024,
  parameter int HALF_EYE_TAPS = 33,
  parameter int MIN_EYE_TAPS = 12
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
  localparam logic [5:0] FRAME_PATTERN = 6'b111000;
  localparam logic [6:0] LAST_TAP = 7'd127;
  localparam logic [6:0] MIDDLE_TAP = 7'd64;
  localparam int COUNT_WIDTH = $clog2(SETTLE_CYCLES + SWEEP_DWELL + LOCK_DWELL + 1);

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

  assign pins = {fco, lane};

  for (genvar index = 0; index < LANES; index++) begin : lane_capture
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

  // word history, bit 0 earliest
  logic [LANES-1:0][3:0] word_now;
  logic [LANES-1:0][3:0] word_previous;
  logic [LANES-1:0][3:0] word_older;
  logic [3:0] frame_word_oldest;
  logic [LANES-1:0][11:0] history;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      word_now <= '0;
      word_previous <= '0;
      word_older <= '0;
      frame_word_oldest <= '0;
    end else begin
      word_now <= deserialized;
      word_previous <= word_now;
      word_older <= word_previous;
      frame_word_oldest <= word_older[FRAME_LANE];
    end

  for (genvar index = 0; index < LANES; index++) begin : lane_history
    assign history[index] = {word_now[index], word_previous[index], word_older[index]};
  end

  // Gearbox: a sample is taken in the cycle whose word holds its last bit, so
  // the write time depends only on when the bits arrive, not on the slip
  // count. sample_end is the position of the next sample's last bit counted
  // from the first bit of the newest word.
  logic [2:0] sample_end;
  logic [2:0] sample_end_slipped;
  logic slip;
  logic emit;
  logic [LANES-1:0][5:0] extracted;

  assign sample_end_slipped = sample_end + {2'b00, slip};
  assign emit = sample_end_slipped <= 3'd3;

  for (genvar index = 0; index < LANES; index++) begin : lane_extract
    logic [5:0] shifted;

    assign shifted = 6'(history[index] >> (3 + sample_end_slipped[1:0]));

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : sample_bit
      assign extracted[index][5-bit_index] = shifted[bit_index];
    end
  end

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset)
      sample_end <= '0;
    else if (emit)
      sample_end <= sample_end_slipped + 3'd2;
    else
      sample_end <= sample_end_slipped - 3'd4;

  // sample register
  logic [5:0] frame_value;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      write <= 1'b0;
      write_sample <= '0;
      write_frame_ok <= 1'b0;
      frame_value <= '0;
    end else begin
      write <= emit;
      write_frame_ok <= emit && locked && extracted[FRAME_LANE] == FRAME_PATTERN;
      if (emit) begin
        for (int element = 0; element < 4; element++)
          write_sample[element] <= {extracted[2*element], extracted[2*element+1]};
        frame_value <= extracted[FRAME_LANE];
      end
    end

  // frame clock errors while sweeping: the raw stream must repeat every three
  // words and hold a rotation of the frame pattern
  logic [1:0] word_phase;
  logic [5:0] frame_window;
  logic frame_rotation;
  logic raw_error;

  assign frame_window = history[FRAME_LANE][11:6];
  assign frame_rotation = frame_window == 6'b111000 || frame_window == 6'b110001 ||
                          frame_window == 6'b100011 || frame_window == 6'b000111 ||
                          frame_window == 6'b001110 || frame_window == 6'b011100;
  assign raw_error = word_now[FRAME_LANE] != frame_word_oldest || !frame_rotation;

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
  state_t after_step;
  logic [COUNT_WIDTH-1:0] count;
  logic [6:0] tap;
  logic [6:0] steps;
  logic [2:0] slips;
  logic error_seen;
  logic [3:0] signature;
  logic run_active;
  logic [6:0] run_start;
  logic [3:0] run_signature;
  logic best_valid;
  logic [6:0] best_tap;
  logic [7:0] best_distance;
  logic [6:0] preferred_tap;
  logic evaluate;
  logic [6:0] evaluate_end;
  logic evaluate_high_open;
  logic [7:0] run_width;
  logic [6:0] run_centre;
  logic [7:0] run_distance;

  // centre of a closed run, corrected for runs cut by either end of the range
  always_comb begin
    logic [7:0] centre;
    run_width = {1'b0, evaluate_end} - {1'b0, run_start} + 8'd1;
    centre = ({1'b0, run_start} + {1'b0, evaluate_end}) >> 1;
    if (run_start == '0) begin
      if (evaluate_end < 7'(HALF_EYE_TAPS))
        centre = '0;
      else if ({1'b0, evaluate_end} - 8'(HALF_EYE_TAPS) < centre)
        centre = {1'b0, evaluate_end} - 8'(HALF_EYE_TAPS);
    end
    if (evaluate_high_open && {1'b0, run_start} + 8'(HALF_EYE_TAPS) > centre)
      centre = {1'b0, run_start} + 8'(HALF_EYE_TAPS);
    if (centre > {1'b0, LAST_TAP})
      centre = {1'b0, LAST_TAP};
    run_centre = 7'(centre);
  end

  assign run_distance = run_centre > preferred_tap ? {1'b0, run_centre - preferred_tap}
                                                   : {1'b0, preferred_tap - run_centre};

  always_comb begin
    evaluate = 1'b0;
    evaluate_end = tap - 1'b1;
    evaluate_high_open = 1'b0;
    if (state == SWEEP_EVALUATE)
      evaluate = run_active && (error_seen || signature != run_signature);
    else if (state == SWEEP_FINISH) begin
      evaluate = run_active;
      evaluate_end = LAST_TAP;
      evaluate_high_open = 1'b1;
    end
  end

  always_ff @(posedge capture_clk or posedge power_on_capture)
    if (power_on_capture)
      preferred_tap <= MIDDLE_TAP;
    else if (state == LOCK_CHECK && write && frame_value == FRAME_PATTERN &&
             count == COUNT_WIDTH'(LOCK_DWELL - 1))
      preferred_tap <= tap;

  always_ff @(posedge capture_clk or posedge capture_reset)
    if (capture_reset) begin
      state <= START;
      after_step <= START;
      count <= '0;
      tap <= '0;
      steps <= '0;
      slips <= '0;
      slip <= 1'b0;
      error_seen <= 1'b0;
      signature <= '0;
      run_active <= 1'b0;
      run_start <= '0;
      run_signature <= '0;
      best_valid <= 1'b0;
      best_tap <= '0;
      best_distance <= '0;
      locked <= 1'b0;
      delay_loadn <= 1'b0;
      delay_move <= 1'b0;
      delay_direction <= 1'b0;
    end else begin
      slip <= 1'b0;
      count <= count + 1'b1;

      if (evaluate && run_width >= 8'(MIN_EYE_TAPS) &&
          (!best_valid || run_distance < best_distance)) begin
        best_valid <= 1'b1;
        best_tap <= run_centre;
        best_distance <= run_distance;
      end

      case (state)
        START: begin
          delay_loadn <= 1'b0;
          delay_direction <= 1'b0;
          tap <= '0;
          slips <= '0;
          run_active <= 1'b0;
          best_valid <= 1'b0;
          locked <= 1'b0;
          if (count == COUNT_WIDTH'(1)) begin
            delay_loadn <= 1'b1;
            state <= SWEEP_WAIT;
            count <= '0;
          end
        end

        // eye search on the frame clock
        SWEEP_WAIT:
          if (count == COUNT_WIDTH'(SETTLE_CYCLES - 1)) begin
            state <= SWEEP_COUNT;
            count <= '0;
            error_seen <= 1'b0;
          end
        SWEEP_COUNT: begin
          if (raw_error)
            error_seen <= 1'b1;
          if (word_phase == 2'd0)
            signature <= word_now[FRAME_LANE];
          if (count == COUNT_WIDTH'(SWEEP_DWELL - 1))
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
          if (tap == LAST_TAP)
            state <= SWEEP_FINISH;
          else begin
            tap <= tap + 1'b1;
            steps <= 7'd1;
            after_step <= SWEEP_WAIT;
            state <= STEP_HIGH;
            count <= '0;
          end
        end
        SWEEP_FINISH:
          state <= CHOOSE;

        // move every lane to the chosen centre
        CHOOSE:
          if (!best_valid) begin
            state <= START;
            count <= '0;
          end else begin
            delay_direction <= 1'b1;
            steps <= LAST_TAP - best_tap;
            tap <= best_tap;
            after_step <= ALIGN_WAIT;
            if (best_tap == LAST_TAP)
              state <= ALIGN_WAIT;
            else
              state <= STEP_HIGH;
            count <= '0;
          end
        STEP_HIGH: begin
          delay_move <= 1'b1;
          if (count == COUNT_WIDTH'(1)) begin
            delay_move <= 1'b0;
            state <= STEP_LOW;
            count <= '0;
            steps <= steps - 1'b1;
          end
        end
        STEP_LOW:
          if (count == COUNT_WIDTH'(1)) begin
            if (steps == '0)
              state <= after_step;
            else
              state <= STEP_HIGH;
            count <= '0;
          end

        // word alignment on the frame pattern
        ALIGN_WAIT:
          if (count == COUNT_WIDTH'(SETTLE_CYCLES - 1))
            state <= ALIGN_CHECK;
        ALIGN_CHECK:
          if (write) begin
            count <= '0;
            if (frame_value == FRAME_PATTERN)
              state <= LOCK_CHECK;
            else if (slips == 3'd5)
              state <= START;
            else begin
              slip <= 1'b1;
              slips <= slips + 1'b1;
              state <= ALIGN_WAIT;
            end
          end

        // lock check and frame monitoring
        LOCK_CHECK: begin
          count <= count;
          if (write) begin
            count <= count + 1'b1;
            if (frame_value != FRAME_PATTERN) begin
              state <= START;
              count <= '0;
            end else if (count == COUNT_WIDTH'(LOCK_DWELL - 1)) begin
              state <= LOCKED;
              locked <= 1'b1;
            end
          end
        end
        LOCKED:
          if (write && frame_value != FRAME_PATTERN) begin
            locked <= 1'b0;
            state <= START;
            count <= '0;
          end

        default: begin
          state <= START;
          count <= '0;
        end
      endcase
    end

  assign training_status = {4'b0000, slips, 1'b0, tap};

endmodule
