module output_sequencer #(
  parameter int FRAME_LEAD = 31
) (
  input  logic array_clk,
  input  logic array_reset,
  input  logic hold_request,

  input  logic reference_odd,
  input  logic frame_boundary,
  input  logic start_allowed,
  input  logic restart,
  input  logic output_toggle,

  output logic divider_reset,
  output logic divider_align,
  output logic output_hold,
  output logic run,
  output logic word_shift,
  output logic frame_enable,
  output logic first_frame,
  output logic running,
  output logic output_aligned
);

  // Run is launched FRAME_LEAD - 5 cycles after the first frame boundary, one
  // cycle earlier when the word is shifted. The output side takes it 3.33 ns
  // later, and its pipeline of five output cycles (six when shifted) puts
  // bit 0 on the pins at the array edge that starts the slot.
  localparam int LAUNCH = FRAME_LEAD - 6;
  localparam int SETTLE_CYCLES = 12;
  localparam int WINDOWS = 4;

  typedef enum logic [2:0] {
    HOLD,
    RELEASE,
    SETTLE,
    MEASURE,
    ALIGN,
    READY,
    RUNNING
  } state_t;

  state_t state;
  logic fresh;
  logic [3:0] wait_count;
  logic [4:0] launch_count;
  logic [2:0] window_count;
  logic all_even;
  logic all_odd;

  // Sampled on every array edge over a timed related-clock path. With output
  // edges on even reference edges the toggle changes twice between an even
  // and the next odd array edge and once between an odd and the next even
  // one, so the even and odd samples agree; with the other divider phase they
  // differ. A stopped output clock gives neither pattern.
  logic toggle_sample;
  logic toggle_previous;
  logic even_to_odd_change;
  logic window_valid;
  logic window_even;
  logic window_odd;

  always_ff @(posedge array_clk) begin
    toggle_sample <= output_toggle;
    toggle_previous <= toggle_sample;
  end

  always_ff @(posedge array_clk)
    if (reference_odd)
      even_to_odd_change <= (toggle_sample != toggle_previous);

  assign window_valid = !reference_odd;
  assign window_even = !even_to_odd_change && (toggle_sample != toggle_previous);
  assign window_odd = even_to_odd_change && (toggle_sample == toggle_previous);

  assign frame_enable = (state == RUNNING) || ((state == READY) && frame_boundary && start_allowed && !restart);
  assign first_frame = (state == READY) && frame_boundary && start_allowed && !restart;
  assign running = (state == RUNNING);

  always_ff @(posedge array_clk or posedge array_reset) begin
    if (array_reset) begin
      state <= HOLD;
      divider_reset <= 1'b1;
      output_hold <= 1'b1;
      divider_align <= 1'b0;
      run <= 1'b0;
      word_shift <= 1'b0;
      fresh <= 1'b1;
      wait_count <= '0;
      launch_count <= '0;
      window_count <= '0;
      all_even <= 1'b0;
      all_odd <= 1'b0;
      output_aligned <= 1'b0;
    end else begin
      divider_align <= 1'b0;

      // phase monitor
      if (window_valid)
        output_aligned <= ((state == READY) || (state == RUNNING)) && (word_shift ? window_odd : window_even);

      if (hold_request) begin
        state <= HOLD;
        divider_reset <= 1'b1;
        output_hold <= 1'b1;
        run <= 1'b0;
        output_aligned <= 1'b0;
      end else if (restart && (state != HOLD) && (state != RELEASE)) begin
        state <= SETTLE;
        wait_count <= 4'd3;
        run <= 1'b0;
        output_aligned <= 1'b0;
      end else begin
        case (state)
          HOLD:
            state <= RELEASE;

          // the divider leaves reset on the edge that starts an even cycle
          RELEASE:
            if (reference_odd) begin
              divider_reset <= 1'b0;
              output_hold <= 1'b0;
              fresh <= 1'b1;
              wait_count <= 4'(SETTLE_CYCLES);
              state <= SETTLE;
            end

          SETTLE:
            if (wait_count != '0)
              wait_count <= wait_count - 4'd1;
            else if (reference_odd) begin
              window_count <= '0;
              all_even <= 1'b1;
              all_odd <= 1'b1;
              state <= MEASURE;
            end

          MEASURE:
            if (window_valid) begin
              all_even <= all_even && window_even;
              all_odd <= all_odd && window_odd;
              window_count <= window_count + 3'd1;
              if (window_count == 3'(WINDOWS - 1)) begin
                if (all_even && window_even) begin
                  word_shift <= 1'b0;
                  fresh <= 1'b0;
                  state <= READY;
                end else if (all_odd && window_odd && !fresh) begin
                  word_shift <= 1'b1;
                  state <= READY;
                end else if (all_odd && window_odd) begin
                  divider_align <= 1'b1;
                  state <= ALIGN;
                end else begin
                  wait_count <= 4'(SETTLE_CYCLES);
                  state <= SETTLE;
                end
              end
            end

          // one pulse restarts the edge clock on the other array cycle parity
          ALIGN: begin
            wait_count <= 4'(SETTLE_CYCLES);
            state <= SETTLE;
          end

          READY:
            if (first_frame) begin
              launch_count <= 5'(LAUNCH) - 5'(word_shift);
              state <= RUNNING;
            end

          RUNNING:
            if (!run) begin
              launch_count <= launch_count - 5'd1;
              if (launch_count == 5'd1)
                run <= 1'b1;
            end

          default:
            state <= HOLD;
        endcase
      end
    end
  end

endmodule
