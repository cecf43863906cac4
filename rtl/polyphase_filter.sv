module polyphase_filter
  import ussuri_pkg::*;
(
  input  logic array_clk,
  input  logic array_reset,

  input  logic in_first,
  input  logic epoch_restart,
  input  logic [ELEMENTS-1:0][SAMPLE_WIDTH-1:0] in_sample,
  input  logic [ELEMENTS-1:0] in_valid,
  input  frame_tag_t in_tag,

  output logic out_first,
  output logic [ELEMENTS-1:0][BRANCH_WIDTH-1:0] out_branch,
  output frame_tag_t out_tag
);

  localparam int HISTORY_TAPS = TAPS - 1;
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + COEFFICIENT_WIDTH;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + $clog2(TAPS);
  localparam int ROUNDED_WIDTH = SUM_WIDTH - FILTER_SHIFT;
  localparam int WINDOW = TAPS * BRANCHES;
  localparam int COUNT_WIDTH = $clog2(WINDOW) + 1;
  localparam int STAGES = 8;

  localparam logic signed [ROUNDED_WIDTH-1:0] BRANCH_MAX = ROUNDED_WIDTH'(2 ** (BRANCH_WIDTH - 1) - 1);
  localparam logic signed [ROUNDED_WIDTH-1:0] BRANCH_MIN = -ROUNDED_WIDTH'(2 ** (BRANCH_WIDTH - 1));
  // extreme sums, in half output steps, that still round into range
  localparam logic signed [ROUNDED_WIDTH:0] ROUNDS_TO_MAX = {BRANCH_MAX, 1'b0};
  localparam logic signed [ROUNDED_WIDTH:0] ROUNDS_TO_MIN = {BRANCH_MIN, 1'b0} - (ROUNDED_WIDTH + 1)'(1);

  // frame position
  logic [3:0] branch_count;
  logic framing;
  logic [$clog2(TAPS)-1:0] frame_age;
  logic epoch_start;
  logic [3:0] branch_index;
  logic [$clog2(TAPS)-1:0] tap_age;
  logic last_sample;

  assign epoch_start = in_first && in_tag.epoch_first;
  assign branch_index = in_first ? 4'd0 : branch_count;
  assign last_sample = framing && !in_first && (branch_count == 4'(BRANCHES - 1));

  // a new epoch restarts the history at zero, as the window of the first
  // frames holds no sample from before the epoch, so each older column is
  // muted through its coefficient until its samples belong to the epoch
  logic [$clog2(TAPS)-1:0] first_age;

  assign first_age = in_tag.epoch_first || !framing ? '0 :
                     frame_age == '1                ? frame_age :
                                                      frame_age + 1'b1;

  assign tap_age = in_first ? first_age : frame_age;

  always_ff @(posedge array_clk) begin
    if (array_reset) begin
      branch_count <= '0;
      framing <= 1'b0;
      frame_age <= '0;
    end else begin
      branch_count <= branch_index + 4'd1;
      if (in_first)
        framing <= 1'b1;
      frame_age <= tap_age;
    end
  end

  // coefficient columns, shared by the element rows
  logic signed [COEFFICIENT_WIDTH-1:0] coefficient_table [TAPS][BRANCHES];
  logic signed [COEFFICIENT_WIDTH-1:0] coefficient [TAPS];

  // in_first comes from control across the die, so every column is looked up
  // from local flops for a frame start and for a running frame, and in_first
  // only selects between the two in the last gate. The keep holds that split.
  (* keep *) logic signed [COEFFICIENT_WIDTH-1:0] coefficient_first [TAPS];
  (* keep *) logic signed [COEFFICIENT_WIDTH-1:0] coefficient_running [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : column
    for (genvar p = 0; p < BRANCHES; p++) begin : phase
      assign coefficient_table[k][p] = prototype_pkg::prototype_coefficient(BRANCHES * (TAPS - 1 - k) + p);
    end

    if (k == 0) begin : current
      assign coefficient_first[k] = coefficient_table[k][0];
      assign coefficient_running[k] = coefficient_table[k][branch_count];
    end else begin : older
      assign coefficient_first[k] = (first_age >= k) ? coefficient_table[k][0] : '0;
      assign coefficient_running[k] = (frame_age >= k) ? coefficient_table[k][branch_count] : '0;
    end

    assign coefficient[k] = in_first ? coefficient_first[k] : coefficient_running[k];
  end

  // delay line slot, free running so that the history is a pure delay
  logic [3:0] slot;
  logic [3:0] slot_delayed;

  always_ff @(posedge array_clk) begin
    if (array_reset) begin
      slot <= '0;
      slot_delayed <= '0;
    end else begin
      slot <= slot + 4'd1;
      slot_delayed <= slot;
    end
  end

  // element rows
  logic [ELEMENTS-1:0] row_clamped;
  logic [ELEMENTS-1:0] row_full;

  for (genvar e = 0; e < ELEMENTS; e++) begin : row
    (* ram_style = "distributed" *)
    logic [HISTORY_TAPS-1:0][SAMPLE_WIDTH-1:0] history_memory [BRANCHES];
    logic [HISTORY_TAPS-1:0][SAMPLE_WIDTH-1:0] history;
    logic [SAMPLE_WIDTH-1:0] sample;
    logic signed [SAMPLE_WIDTH-1:0] operand [TAPS];
    logic [TAPS-1:0][COEFFICIENT_WIDTH-1:0] row_lookup;
    logic [TAPS-1:0][COEFFICIENT_WIDTH-1:0] row_coefficient;
    logic signed [PRODUCT_WIDTH-1:0] product [TAPS];
    logic signed [PRODUCT_WIDTH-1:0] addend [TAPS];
    logic signed [PRODUCT_WIDTH:0] pair_sum [TAPS/2];
    logic signed [PRODUCT_WIDTH+1:0] quad_sum [TAPS/4];
    logic signed [SUM_WIDTH-1:0] total;
    logic signed [ROUNDED_WIDTH:0] half_steps;
    logic [BRANCH_WIDTH-1:0] rounded;
    logic above;
    logic below;
    logic [COUNT_WIDTH-1:0] valid_count;
    logic [COUNT_WIDTH-1:0] next_count;

    // distributed RAM is cleared at configuration, as here, so that four-state
    // simulation sees no unknown in the muted columns
    initial
      for (int i = 0; i < BRANCHES; i++)
        history_memory[i] = '0;

    // history word holds y[n-16] in tap 0 up to y[n-112] in tap 6
    always_ff @(posedge array_clk) begin
      sample <= in_sample[e];
      history <= history_memory[slot];
      history_memory[slot_delayed] <= {history[HISTORY_TAPS-2:0], sample};
    end

    // multiplier operands
    always_ff @(posedge array_clk) begin
      operand[0] <= $signed(sample);
      for (int k = 1; k < TAPS; k++)
        operand[k] <= $signed(history[k-1]);
    end

    // Each row registers the column lookup twice, the second time with a
    // multiplier as the only load, so the route across the die and the multiply
    // fall in different cycles. Both are marked keep so that synthesis does not
    // merge the copies of the rows into one register driving all 64 blocks.
    (* keep *)
    always_ff @(posedge array_clk)
      for (int k = 0; k < TAPS; k++)
        row_lookup[k] <= coefficient[k];

    (* keep *)
    always_ff @(posedge array_clk)
      for (int k = 0; k < TAPS; k++)
        row_coefficient[k] <= row_lookup[k];

    // The product is registered twice, first in the multiplier block and then
    // in fabric, so the multiply and the route back to the adder tree fall in
    // different cycles.
    for (genvar k = 0; k < TAPS; k++) begin : tap
      filter_multiplier multiplier (
        .clock(array_clk),
        .operand(operand[k]),
        .coefficient($signed(row_coefficient[k])),
        .product(product[k])
      );
    end

    always_ff @(posedge array_clk)
      for (int k = 0; k < TAPS; k++)
        addend[k] <= product[k];

    // adder tree
    always_ff @(posedge array_clk) begin
      for (int i = 0; i < TAPS / 2; i++)
        pair_sum[i] <= (PRODUCT_WIDTH + 1)'(addend[2*i]) + (PRODUCT_WIDTH + 1)'(addend[2*i+1]);
      for (int i = 0; i < TAPS / 4; i++)
        quad_sum[i] <= (PRODUCT_WIDTH + 2)'(pair_sum[2*i]) + (PRODUCT_WIDTH + 2)'(pair_sum[2*i+1]);
      total <= SUM_WIDTH'(quad_sum[0]) + SUM_WIDTH'(quad_sum[1]);
    end

    // Rounding and clamping share the cycle that the second product register
    // took. The range test reads the sum in half output steps, so it runs
    // beside the rounding add instead of waiting for its carry.
    assign half_steps = total[SUM_WIDTH-1:FILTER_SHIFT-1];
    assign rounded = total[FILTER_SHIFT+BRANCH_WIDTH-1:FILTER_SHIFT] + BRANCH_WIDTH'(total[FILTER_SHIFT-1]);
    assign above = half_steps > ROUNDS_TO_MAX;
    assign below = half_steps < ROUNDS_TO_MIN;

    always_ff @(posedge array_clk) begin
      if (above)
        out_branch[e] <= BRANCH_MAX[BRANCH_WIDTH-1:0];
      else if (below)
        out_branch[e] <= BRANCH_MIN[BRANCH_WIDTH-1:0];
      else
        out_branch[e] <= rounded;
    end

    assign row_clamped[e] = above || below;

    // consecutive valid samples of the epoch
    assign next_count = !in_valid[e] ? '0
                      : epoch_start ? COUNT_WIDTH'(1)
                      : valid_count[COUNT_WIDTH-1] ? valid_count
                      : valid_count + 1'b1;

    always_ff @(posedge array_clk) begin
      if (array_reset)
        valid_count <= '0;
      else
        valid_count <= next_count;
    end

    assign row_full[e] = next_count[COUNT_WIDTH-1];
  end

  // frame control along the pipeline
  // epoch_restart (the cycle after the sync cycle) withdraws a frame start of
  // the old epoch from the frame marker only. The rest of this frame's work
  // is left to run unmarked, which the DFT does not take, and the next frame
  // start sets the position, the history age and the counts again.
  logic [STAGES-1:1] first_stage;
  logic [STAGES-1:1] last_stage;
  logic [ELEMENTS-1:0] frame_valid;
  logic [ELEMENTS-1:0] clamped_sticky;
  logic held_epoch_first;
  logic [TIMESTAMP_WIDTH-1:0] held_timestamp;
  logic held_idle;

  always_ff @(posedge array_clk) begin
    if (array_reset) begin
      first_stage <= '0;
      last_stage <= '0;
      out_first <= 1'b0;
      frame_valid <= '0;
      clamped_sticky <= '0;
      out_tag <= '0;
    end else begin
      first_stage <= {first_stage[STAGES-2:1], in_first && !epoch_restart};
      last_stage <= {last_stage[STAGES-2:1], last_sample};
      out_first <= first_stage[STAGES-1];
      if (last_sample)
        frame_valid <= row_full;

      if (first_stage[STAGES-1])
        clamped_sticky <= row_clamped;
      else
        clamped_sticky <= clamped_sticky | row_clamped;

      if (first_stage[STAGES-1]) begin
        out_tag.epoch_first <= held_epoch_first;
        out_tag.timestamp <= held_timestamp;
        out_tag.idle <= held_idle;
      end

      // both depend on the frame's last sample, so they follow on its last
      // output cycle and hold until the next
      if (last_stage[STAGES-1]) begin
        out_tag.element_valid <= frame_valid;
        out_tag.channel_saturated <= |((clamped_sticky | row_clamped) & frame_valid);
      end
    end
  end

  // element_valid and channel_saturated of the input tag are replaced here
  logic unused_tag_fields;
  assign unused_tag_fields = ^{in_tag.element_valid, in_tag.channel_saturated};

  always_ff @(posedge array_clk)
    if (in_first) begin
      held_epoch_first <= in_tag.epoch_first;
      held_timestamp <= in_tag.timestamp;
      held_idle <= in_tag.idle;
    end

endmodule
