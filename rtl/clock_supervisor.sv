module clock_supervisor #(
  parameter int LOST_CYCLES = 64,
  parameter int STEADY_CYCLES = 256,
  parameter int GAP_CYCLES = 8,
  parameter int DIVIDER_RESET_CYCLES = 16
) (
  input  logic array_clk,
  input  logic reset,
  input  logic clock_toggle,
  input  logic retrain_request,
  input  logic restart_request,
  output logic capture_reset_request,
  output logic edge_clock_stop,
  output logic divider_reset,
  output logic gearing_reset,
  output logic clock_lost,
  output logic clock_lost_event
);

  typedef enum logic [1:0] {LOST, DIVIDER_RESET, STEADY, RUN} state_t;

  localparam int COUNT_WIDTH = $clog2(STEADY_CYCLES + 1) + 1;

  logic toggle_sync;
  logic toggle_previous;
  logic toggled;
  logic restart_sync;
  logic restart_previous;
  logic release_phase_next;
  logic release_on_fall;
  logic stop_rise;
  logic stop_short;
  logic stop_fall;
  logic [COUNT_WIDTH-1:0] quiet_count;
  logic [COUNT_WIDTH-1:0] count;
  state_t state;

  sync_bit toggle_synchronizer (
    .clk  (array_clk),
    .reset(reset),
    .d    (clock_toggle),
    .q    (toggle_sync)
  );

  // A failed training pass holds restart_request in the capture domain until
  // the capture reset that this supervisor's lost state asserts clears it.
  sync_bit restart_synchronizer (
    .clk  (array_clk),
    .reset(reset),
    .d    (restart_request),
    .q    (restart_sync)
  );

  assign toggled = toggle_sync != toggle_previous;

  // cycles since the last toggle
  always_ff @(posedge array_clk or posedge reset)
    if (reset) begin
      toggle_previous <= 1'b0;
      quiet_count <= '0;
    end else begin
      toggle_previous <= toggle_sync;
      if (toggled)
        quiet_count <= '0;
      else if (quiet_count != COUNT_WIDTH'(LOST_CYCLES))
        quiet_count <= quiet_count + 1'b1;
    end

  // loss, divider restart and release
  always_ff @(posedge array_clk or posedge reset)
    if (reset) begin
      state <= LOST;
      count <= '0;
      clock_lost_event <= 1'b0;
    end else begin
      clock_lost_event <= 1'b0;
      count <= count + 1'b1;
      if (retrain_request || restart_sync) begin
        state <= LOST;
        count <= '0;
      end else
        case (state)
          LOST:
            if (quiet_count < COUNT_WIDTH'(GAP_CYCLES)) begin
              state <= DIVIDER_RESET;
              count <= '0;
            end
          DIVIDER_RESET:
            if (count == COUNT_WIDTH'(DIVIDER_RESET_CYCLES - 1)) begin
              state <= STEADY;
              count <= '0;
            end
          STEADY:
            if (quiet_count == COUNT_WIDTH'(LOST_CYCLES)) begin
              state <= LOST;
              count <= '0;
            end else if (quiet_count >= COUNT_WIDTH'(GAP_CYCLES))
              count <= '0;
            else if (count == COUNT_WIDTH'(STEADY_CYCLES - 1))
              state <= RUN;
          RUN:
            if (quiet_count == COUNT_WIDTH'(LOST_CYCLES)) begin
              state <= LOST;
              count <= '0;
              clock_lost_event <= 1'b1;
            end
          default:
            state <= LOST;
        endcase
    end

  // release phase
  always_ff @(posedge array_clk or posedge reset)
    if (reset) begin
      restart_previous <= 1'b0;
      release_phase_next <= 1'b0;
      release_on_fall <= 1'b0;
    end else begin
      restart_previous <= restart_sync;
      if (restart_sync && !restart_previous)
        release_phase_next <= !release_phase_next;
      if (state == DIVIDER_RESET && count == COUNT_WIDTH'(DIVIDER_RESET_CYCLES / 4))
        release_on_fall <= release_phase_next;
    end

  // The edge clock is stopped while the divider and the IDDRX2F gearing leave
  // reset, so all of them start on the first edge after the restart. A release
  // on a running edge clock could be taken on different edges by different
  // cells and leave a lane two bits off. The outputs drive asynchronous
  // inputs, so they come straight from flops, apart from STOP below.
  always_ff @(posedge array_clk or posedge reset)
    if (reset) begin
      capture_reset_request <= 1'b1;
      stop_rise <= 1'b0;
      stop_short <= 1'b0;
      divider_reset <= 1'b0;
      gearing_reset <= 1'b1;
      clock_lost <= 1'b1;
    end else begin
      capture_reset_request <= state != RUN;
      stop_rise <= state == DIVIDER_RESET && count < COUNT_WIDTH'(DIVIDER_RESET_CYCLES - 2);
      stop_short <= state == DIVIDER_RESET && count < COUNT_WIDTH'(DIVIDER_RESET_CYCLES - 3);
      divider_reset <= state == DIVIDER_RESET && count >= COUNT_WIDTH'(DIVIDER_RESET_CYCLES / 4) &&
                       count < COUNT_WIDTH'(DIVIDER_RESET_CYCLES * 5 / 8);
      gearing_reset <= state == LOST ||
                       (state == DIVIDER_RESET && count < COUNT_WIDTH'(DIVIDER_RESET_CYCLES * 5 / 8));
      clock_lost <= state == LOST;
    end

  // Each failed pass moves the STOP release between the rising edge and the
  // falling edge half an array cycle before it, which is half an edge clock
  // period away, so a release phase that split converter B's two edge clocks
  // is not used twice in a row. release_on_fall changes only while both
  // multiplexer inputs are high, so STOP cannot glitch (Clock and reset plan,
  // section Capture groups).
  // The falling-edge flop has no reset: its reset would be a half-cycle path
  // from the supervisor's reset synchronizer, and release_on_fall, which is
  // reset, keeps it off STOP until it has followed stop_short for many cycles.
  always_ff @(negedge array_clk)
    stop_fall <= stop_short;

  assign edge_clock_stop = release_on_fall ? stop_fall : stop_rise;

endmodule
