module beamformer
  import ussuri_pkg::*;
(
  input  logic array_clk,
  input  logic array_reset,

  input  logic in_first,
  input  logic [3:0][SUBBAND_WIDTH-1:0] in_subband_i,
  input  logic [3:0][SUBBAND_WIDTH-1:0] in_subband_q,
  input  frame_tag_t in_tag,

  input  logic frame_bank,
  input  logic [$clog2(POINTINGS)-1:0] frame_pointing,
  input  logic [3:0] frame_shift,
  input  logic [7:0] frame_epoch,
  input  logic frame_switched,

  input  logic weight_write,
  input  logic [1:0] weight_write_part,
  input  logic weight_bank,
  input  logic [$clog2(POINTINGS)-1:0] weight_pointing,
  input  logic [$clog2(SUBBANDS)-1:0] weight_subband,
  input  logic [$clog2(ELEMENTS)-1:0] weight_element,
  input  logic [WEIGHT_WIDTH-1:0] weight_i,
  input  logic [WEIGHT_WIDTH-1:0] weight_q,

  output logic out_first,
  output logic out_valid,
  output logic [$clog2(SUBBANDS)-1:0] out_subband,
  output logic [BEAM_WIDTH-1:0] out_i,
  output logic [BEAM_WIDTH-1:0] out_q,
  output logic out_bank,
  output logic [$clog2(POINTINGS)-1:0] out_pointing,
  output logic [3:0] out_shift,
  output logic out_saturated,
  output logic [7:0] out_epoch,
  output logic out_switched,
  output frame_tag_t out_tag
);

  localparam int LANES = 4;
  localparam int GROUPS = ELEMENTS / LANES;
  localparam int BANKS = 2;
  localparam int POINTING_WIDTH = $clog2(POINTINGS);
  localparam int INDEX_WIDTH = $clog2(SUBBANDS);
  localparam int ADDRESS_WIDTH = POINTING_WIDTH + INDEX_WIDTH;
  localparam int WORD_WIDTH = WEIGHT_WIDTH + 1;
  localparam int DATA_SUM_WIDTH = SUBBAND_WIDTH + 1;
  localparam int PRODUCT_WIDTH = WORD_WIDTH + SUBBAND_WIDTH;
  localparam int TERM_WIDTH = PRODUCT_WIDTH + 1;
  localparam int PAIR_WIDTH = TERM_WIDTH + 1;
  localparam int SUM_WIDTH = PAIR_WIDTH + 1;
  localparam int ACCUMULATOR_WIDTH = SUM_WIDTH + 1;
  localparam int SHIFTED_WIDTH = ACCUMULATOR_WIDTH - BEAM_SHIFT_BASE;
  localparam int STAGES = 11;

  localparam logic signed [SHIFTED_WIDTH-1:0] BEAM_MAX = SHIFTED_WIDTH'(2 ** (BEAM_WIDTH - 1) - 1);
  localparam logic signed [SHIFTED_WIDTH-1:0] BEAM_MIN = -SHIFTED_WIDTH'(2 ** (BEAM_WIDTH - 1));

  // frame position and parameters taken at in_first
  logic [3:0] count;
  logic framing;
  logic [3:0] position;
  logic active;
  logic bank_latched;
  logic [POINTING_WIDTH-1:0] pointing_latched;
  logic [3:0] shift_latched;
  logic [7:0] epoch_latched;
  logic switched_latched;
  frame_tag_t tag_latched;
  logic bank_now;
  logic [POINTING_WIDTH-1:0] pointing_now;
  logic [3:0] shift_now;
  logic [ELEMENTS-1:0] valid_now;

  assign position = in_first ? 4'd0 : count;
  assign active = in_first || framing;
  assign bank_now = in_first ? frame_bank : bank_latched;
  assign pointing_now = in_first ? frame_pointing : pointing_latched;
  assign shift_now = in_first ? frame_shift : shift_latched;
  assign valid_now = in_first ? in_tag.element_valid : tag_latched.element_valid;

  always_ff @(posedge array_clk or posedge array_reset) begin
    if (array_reset) begin
      count <= '0;
      framing <= 1'b0;
    end else begin
      count <= position + 4'd1;
      if (in_first)
        framing <= 1'b1;
      else if (count == 4'd15)
        framing <= 1'b0;
    end
  end

  always_ff @(posedge array_clk)
    if (in_first) begin
      bank_latched <= frame_bank;
      pointing_latched <= frame_pointing;
      shift_latched <= frame_shift;
      epoch_latched <= frame_epoch;
      switched_latched <= frame_switched;
      tag_latched <= in_tag;
    end

  // control pipeline
  logic stage_active [1:STAGES];
  logic [3:0] stage_position [1:STAGES];
  logic [3:0] stage_shift [1:STAGES];

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset)
      for (int s = 1; s <= STAGES; s++)
        stage_active[s] <= 1'b0;
    else begin
      stage_active[1] <= active;
      for (int s = 2; s <= STAGES; s++)
        stage_active[s] <= stage_active[s-1];
    end

  always_ff @(posedge array_clk) begin
    stage_position[1] <= position;
    stage_shift[1] <= shift_now;
    for (int s = 2; s <= STAGES; s++) begin
      stage_position[s] <= stage_position[s-1];
      stage_shift[s] <= stage_shift[s-1];
    end
  end

  // weight read request
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic [BANKS*GROUPS-1:0] read_enable;

  always_ff @(posedge array_clk)
    read_address <= {pointing_now, position[3:1]};

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset)
      read_enable <= '0;
    else
      for (int b = 0; b < BANKS; b++)
        for (int g = 0; g < GROUPS; g++)
          read_enable[b * GROUPS + g] <= active && (bank_now == 1'(b)) && (position[0] == 1'(g));

  // Weight writes go straight to the blocks, so a write presented in the
  // cycle of in_first is in the table before that frame's first read.
  logic [WORD_WIDTH-1:0] write_word_i;
  logic [WORD_WIDTH-1:0] write_word_q;

  assign write_word_i = {weight_i[WEIGHT_WIDTH-1], weight_i};
  assign write_word_q = {weight_q[WEIGHT_WIDTH-1], weight_q};

  // weight table: 2 banks x 8 elements x (I, Q) blocks of 1K x 18; a write
  // enables the I block, the Q block or both
  logic [WORD_WIDTH-1:0] block_i [BANKS][ELEMENTS];
  logic [WORD_WIDTH-1:0] block_q [BANKS][ELEMENTS];

  for (genvar b = 0; b < BANKS; b++) begin : bank
    for (genvar e = 0; e < ELEMENTS; e++) begin : element
      // No array reset gate here. Control decides each write in a flop that
      // samples the reset, and a gate after it would drop a word already counted.
      logic write_here;
      assign write_here = weight_write && (weight_bank == 1'(b)) &&
                          (weight_element == ($clog2(ELEMENTS))'(e));

      weight_block #(.WIDTH(WORD_WIDTH), .DEPTH(2 ** ADDRESS_WIDTH)) weight_i_block (
        .clk(array_clk),
        .write_enable(write_here && weight_write_part[0]),
        .write_address({weight_pointing, weight_subband}),
        .write_data(write_word_i),
        .read_enable(read_enable[b * GROUPS + e / LANES]),
        .read_address(read_address),
        .read_data(block_i[b][e])
      );

      weight_block #(.WIDTH(WORD_WIDTH), .DEPTH(2 ** ADDRESS_WIDTH)) weight_q_block (
        .clk(array_clk),
        .write_enable(write_here && weight_write_part[1]),
        .write_address({weight_pointing, weight_subband}),
        .write_data(write_word_q),
        .read_enable(read_enable[b * GROUPS + e / LANES]),
        .read_address(read_address),
        .read_data(block_q[b][e])
      );
    end
  end

  // subband data, muted and delayed to meet the weights
  logic signed [SUBBAND_WIDTH-1:0] data_i [1:4][LANES];
  logic signed [SUBBAND_WIDTH-1:0] data_q [1:4][LANES];

  always_ff @(posedge array_clk)
    for (int lane = 0; lane < LANES; lane++) begin
      if (valid_now[LANES * position[0] + lane]) begin
        data_i[1][lane] <= in_subband_i[lane];
        data_q[1][lane] <= in_subband_q[lane];
      end else begin
        data_i[1][lane] <= '0;
        data_q[1][lane] <= '0;
      end
      for (int s = 2; s <= 4; s++) begin
        data_i[s][lane] <= data_i[s-1][lane];
        data_q[s][lane] <= data_q[s-1][lane];
      end
    end

  // merge the one block read per lane and form the pre-adds
  logic signed [WORD_WIDTH-1:0] weight_merged_i [LANES];
  logic signed [WORD_WIDTH-1:0] weight_merged_q [LANES];
  logic signed [WEIGHT_WIDTH-1:0] weight_table_re [LANES];
  logic signed [WORD_WIDTH-1:0] weight_table_difference [LANES];
  logic signed [WORD_WIDTH-1:0] weight_table_sum [LANES];
  logic signed [DATA_SUM_WIDTH-1:0] data_sum [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : merge
    assign weight_merged_i[lane] = block_i[0][lane] | block_i[0][lane + LANES] | block_i[1][lane] | block_i[1][lane + LANES];
    assign weight_merged_q[lane] = block_q[0][lane] | block_q[0][lane + LANES] | block_q[1][lane] | block_q[1][lane + LANES];
  end

  always_ff @(posedge array_clk)
    for (int lane = 0; lane < LANES; lane++) begin
      weight_table_re[lane] <= weight_merged_i[lane][WEIGHT_WIDTH-1:0];
      weight_table_difference[lane] <= weight_merged_q[lane] - weight_merged_i[lane];
      weight_table_sum[lane] <= weight_merged_i[lane] + weight_merged_q[lane];

      // The data sum is formed beside data_i[4], so every multiplier operand
      // comes straight from a register with no logic on its route.
      data_sum[lane] <= DATA_SUM_WIDTH'(data_i[3][lane]) + DATA_SUM_WIDTH'(data_q[3][lane]);
    end

  // three-multiplier complex product: re = k1 - k3, im = k1 + k2
  logic signed [PRODUCT_WIDTH-1:0] product_1 [LANES];
  logic signed [PRODUCT_WIDTH-1:0] product_2 [LANES];
  logic signed [PRODUCT_WIDTH-1:0] product_3 [LANES];
  logic signed [TERM_WIDTH-1:0] term_re [LANES];
  logic signed [TERM_WIDTH-1:0] term_im [LANES];

  // operand and product registers inside each MULT18X18D
  for (genvar lane = 0; lane < LANES; lane++) begin : multiply
    beam_multiplier #(.A_WIDTH(WEIGHT_WIDTH), .B_WIDTH(DATA_SUM_WIDTH)) multiplier_1 (
      .clock(array_clk),
      .a(weight_table_re[lane]),
      .b(data_sum[lane]),
      .product(product_1[lane])
    );

    beam_multiplier #(.A_WIDTH(SUBBAND_WIDTH), .B_WIDTH(WORD_WIDTH)) multiplier_2 (
      .clock(array_clk),
      .a(data_i[4][lane]),
      .b(weight_table_difference[lane]),
      .product(product_2[lane])
    );

    beam_multiplier #(.A_WIDTH(SUBBAND_WIDTH), .B_WIDTH(WORD_WIDTH)) multiplier_3 (
      .clock(array_clk),
      .a(data_q[4][lane]),
      .b(weight_table_sum[lane]),
      .product(product_3[lane])
    );
  end

  always_ff @(posedge array_clk)
    for (int lane = 0; lane < LANES; lane++) begin
      term_re[lane] <= TERM_WIDTH'(product_1[lane]) - TERM_WIDTH'(product_3[lane]);
      term_im[lane] <= TERM_WIDTH'(product_1[lane]) + TERM_WIDTH'(product_2[lane]);
    end

  // sum of four lanes
  logic signed [PAIR_WIDTH-1:0] pair_re [2];
  logic signed [PAIR_WIDTH-1:0] pair_im [2];
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  always_ff @(posedge array_clk) begin
    for (int p = 0; p < 2; p++) begin
      pair_re[p] <= PAIR_WIDTH'(term_re[2 * p]) + PAIR_WIDTH'(term_re[2 * p + 1]);
      pair_im[p] <= PAIR_WIDTH'(term_im[2 * p]) + PAIR_WIDTH'(term_im[2 * p + 1]);
    end
    sum_re <= SUM_WIDTH'(pair_re[0]) + SUM_WIDTH'(pair_re[1]);
    sum_im <= SUM_WIDTH'(pair_im[0]) + SUM_WIDTH'(pair_im[1]);
  end

  // elements 0 to 3 carry the rounding constant, elements 4 to 7 complete the sum
  logic signed [ACCUMULATOR_WIDTH-1:0] rounding;
  logic signed [ACCUMULATOR_WIDTH-1:0] partial_re;
  logic signed [ACCUMULATOR_WIDTH-1:0] partial_im;
  logic signed [ACCUMULATOR_WIDTH-1:0] total_re;
  logic signed [ACCUMULATOR_WIDTH-1:0] total_im;

  assign rounding = ACCUMULATOR_WIDTH'(1) << (BEAM_SHIFT_BASE - 1 + int'(stage_shift[9]));

  always_ff @(posedge array_clk)
    if (!stage_position[9][0]) begin
      partial_re <= ACCUMULATOR_WIDTH'(sum_re) + rounding;
      partial_im <= ACCUMULATOR_WIDTH'(sum_im) + rounding;
    end else begin
      total_re <= partial_re + ACCUMULATOR_WIDTH'(sum_re);
      total_im <= partial_im + ACCUMULATOR_WIDTH'(sum_im);
    end

  // requantization rq(acc, 16 + shift, 12)
  logic signed [SHIFTED_WIDTH-1:0] shifted_re;
  logic signed [SHIFTED_WIDTH-1:0] shifted_im;

  always_ff @(posedge array_clk) begin
    shifted_re <= SHIFTED_WIDTH'(total_re >>> (BEAM_SHIFT_BASE + int'(stage_shift[10])));
    shifted_im <= SHIFTED_WIDTH'(total_im >>> (BEAM_SHIFT_BASE + int'(stage_shift[10])));
  end

  function automatic logic [BEAM_WIDTH:0] clamp(input logic signed [SHIFTED_WIDTH-1:0] value);
    if (value > BEAM_MAX)
      return {1'b1, BEAM_MAX[BEAM_WIDTH-1:0]};
    else if (value < BEAM_MIN)
      return {1'b1, BEAM_MIN[BEAM_WIDTH-1:0]};
    else
      return {1'b0, value[BEAM_WIDTH-1:0]};
  endfunction

  logic [BEAM_WIDTH:0] clamped_re;
  logic [BEAM_WIDTH:0] clamped_im;
  logic result_valid;
  logic result_first;

  assign clamped_re = clamp(shifted_re);
  assign clamped_im = clamp(shifted_im);
  assign result_valid = stage_active[11] && stage_position[11][0];
  assign result_first = result_valid && (stage_position[11][3:1] == '0);

  // outputs
  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      out_first <= 1'b0;
      out_valid <= 1'b0;
      out_saturated <= 1'b0;
    end else begin
      out_first <= result_first;
      out_valid <= result_valid;
      if (result_first)
        out_saturated <= clamped_re[BEAM_WIDTH] || clamped_im[BEAM_WIDTH];
      else if (result_valid)
        out_saturated <= out_saturated || clamped_re[BEAM_WIDTH] || clamped_im[BEAM_WIDTH];
    end

  always_ff @(posedge array_clk) begin
    out_subband <= stage_position[11][3:1];
    out_i <= clamped_re[BEAM_WIDTH-1:0];
    out_q <= clamped_im[BEAM_WIDTH-1:0];
    if (result_first) begin
      out_bank <= bank_latched;
      out_pointing <= pointing_latched;
      out_shift <= shift_latched;
      out_epoch <= epoch_latched;
      out_switched <= switched_latched;
      out_tag <= tag_latched;
    end
  end

endmodule
