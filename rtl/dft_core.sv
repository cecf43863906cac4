module dft_core
  import ussuri_pkg::*;
#(
  parameter int SIDE_WIDTH = 1
) (
  input  logic array_clk,
  input  logic array_reset,

  input  logic in_imaginary,
  input  logic [BRANCHES-1:0][BRANCH_WIDTH-1:0] in_branch,
  input  logic [SIDE_WIDTH-1:0] in_side,

  output logic [SUBBANDS-1:0][SUBBAND_WIDTH-1:0] out_bin,
  output logic [SUBBANDS-1:0] out_clamped,
  output logic [SIDE_WIDTH-1:0] out_side
);

  // the real parts of bins 0 to 7 are formed in one cycle and the imaginary
  // parts in the next, from the same branch values and through one datapath.
  // folding u[p] with u[16-p] and then p with 8-p leaves five twiddle products
  // for the odd bins and one for the even bins, each a sum of shifted terms,
  // so every accumulator is exact. in the imaginary pass the odd operands are
  // taken in reverse order, which yields Q1 and Q5 negated, and Q2 comes out
  // negated too. the rounding stage negates those three exactly.

  localparam int LATENCY = 5;

  localparam int FOLD_WIDTH = BRANCH_WIDTH + 1;
  localparam int PAIR_WIDTH = BRANCH_WIDTH + 2;
  localparam int DIFFERENCE_WIDTH = BRANCH_WIDTH + 3;
  localparam int SUM_WIDTH = BRANCH_WIDTH + 4;
  localparam int PRODUCT_WIDTH = 35;
  localparam int BIN_WIDTH = 36;
  localparam int ROUND_WIDTH = BIN_WIDTH - DFT_SHIFT + 1;
  localparam int TWIDDLE_SHIFT = 14;
  localparam int DIRECT_SHIFT = DFT_SHIFT - TWIDDLE_SHIFT;

  localparam logic signed [ROUND_WIDTH-1:0] SUBBAND_MAX = ROUND_WIDTH'(2 ** (SUBBAND_WIDTH - 1) - 1);
  localparam logic signed [ROUND_WIDTH-1:0] SUBBAND_MIN = -ROUND_WIDTH'(2 ** (SUBBAND_WIDTH - 1));

  // pass along the pipeline
  logic [LATENCY-1:1] imaginary;
  logic [SIDE_WIDTH-1:0] side [LATENCY];

  always_ff @(posedge array_clk) begin
    if (array_reset)
      imaginary <= '0;
    else
      imaginary <= {imaginary[LATENCY-2:1], in_imaginary};
  end

  always_ff @(posedge array_clk) begin
    if (array_reset) begin
      for (int s = 1; s < LATENCY; s++)
        side[s] <= '0;
      out_side <= '0;
    end else begin
      side[1] <= in_side;
      for (int s = 2; s < LATENCY; s++)
        side[s] <= side[s-1];
      out_side <= side[LATENCY-1];
    end
  end

  // folds: u[p] + u[16-p] for the real pass, u[p] - u[16-p] for the imaginary
  // pass, then pairs p and 8-p
  logic signed [FOLD_WIDTH-1:0] fold [1:7];
  logic signed [PAIR_WIDTH-1:0] pair_sum [1:3];
  logic signed [PAIR_WIDTH-1:0] pair_difference [1:3];
  logic signed [FOLD_WIDTH-1:0] middle;
  logic signed [FOLD_WIDTH-1:0] outer_sum;
  logic signed [FOLD_WIDTH-1:0] outer_difference;

  always_comb
    for (int p = 1; p < 8; p++)
      fold[p] = FOLD_WIDTH'($signed(in_branch[p]))
              + (FOLD_WIDTH'($signed(in_branch[16-p])) ^ {FOLD_WIDTH{in_imaginary}})
              + FOLD_WIDTH'(in_imaginary);

  always_ff @(posedge array_clk) begin
    for (int p = 1; p < 4; p++) begin
      pair_sum[p] <= PAIR_WIDTH'(fold[p]) + PAIR_WIDTH'(fold[8-p]);
      pair_difference[p] <= PAIR_WIDTH'(fold[p]) - PAIR_WIDTH'(fold[8-p]);
    end
    middle <= fold[4];
    outer_sum <= FOLD_WIDTH'($signed(in_branch[0])) + FOLD_WIDTH'($signed(in_branch[8]));
    outer_difference <= FOLD_WIDTH'($signed(in_branch[0])) - FOLD_WIDTH'($signed(in_branch[8]));
  end

  // operands of the twiddle products: the odd bins take a direct term times
  // 2^14, two rotated terms times 15137 and 6270 and a scaled term times 11585,
  // the even bins a direct term and a scaled term
  logic signed [FOLD_WIDTH-1:0] odd_direct;
  logic signed [PAIR_WIDTH-1:0] odd_rotated [2];
  logic signed [PAIR_WIDTH-1:0] odd_scaled;
  logic signed [PAIR_WIDTH-1:0] even_direct;
  logic signed [DIFFERENCE_WIDTH-1:0] even_scaled;

  logic select_imaginary;

  assign select_imaginary = imaginary[1];

  always_comb begin
    if (select_imaginary) begin
      odd_direct = middle;
      odd_rotated[0] = pair_sum[3];
      odd_scaled = pair_sum[2];
      odd_rotated[1] = pair_sum[1];
      even_direct = pair_difference[2];
      even_scaled = DIFFERENCE_WIDTH'(pair_difference[1]) + DIFFERENCE_WIDTH'(pair_difference[3]);
    end else begin
      odd_direct = outer_difference;
      odd_rotated[0] = pair_difference[1];
      odd_scaled = pair_difference[2];
      odd_rotated[1] = pair_difference[3];
      even_direct = PAIR_WIDTH'(outer_sum) - PAIR_WIDTH'(middle);
      even_scaled = DIFFERENCE_WIDTH'(pair_sum[1]) - DIFFERENCE_WIDTH'(pair_sum[3]);
    end
  end

  // twiddle products as shift-and-add:
  //   15137 = 2^14 + 33 - 5 * 2^8
  //    6270 = 2 * (3 * 2^10 + 63)
  //   11585 = 45 * 2^8 + 65 with 45 = 5 * 9
  logic signed [PAIR_WIDTH+1:0] rotated_3 [2];
  logic signed [PAIR_WIDTH+5:0] rotated_63 [2];
  logic signed [PAIR_WIDTH+2:0] rotated_5 [2];
  logic signed [PAIR_WIDTH+5:0] rotated_33 [2];
  logic signed [PAIR_WIDTH-1:0] rotated_1 [2];
  logic signed [PAIR_WIDTH+2:0] odd_scaled_5;
  logic signed [PAIR_WIDTH+6:0] odd_scaled_65;
  logic signed [DIFFERENCE_WIDTH+2:0] even_scaled_5;
  logic signed [DIFFERENCE_WIDTH+6:0] even_scaled_65;
  logic signed [FOLD_WIDTH-1:0] odd_direct_2;
  logic signed [PAIR_WIDTH-1:0] even_direct_2;

  always_ff @(posedge array_clk) begin
    for (int i = 0; i < 2; i++) begin
      rotated_3[i] <= (PAIR_WIDTH + 2)'(odd_rotated[i]) + ((PAIR_WIDTH + 2)'(odd_rotated[i]) <<< 1);
      rotated_63[i] <= ((PAIR_WIDTH + 6)'(odd_rotated[i]) <<< 6) - (PAIR_WIDTH + 6)'(odd_rotated[i]);
      rotated_5[i] <= (PAIR_WIDTH + 3)'(odd_rotated[i]) + ((PAIR_WIDTH + 3)'(odd_rotated[i]) <<< 2);
      rotated_33[i] <= ((PAIR_WIDTH + 6)'(odd_rotated[i]) <<< 5) + (PAIR_WIDTH + 6)'(odd_rotated[i]);
      rotated_1[i] <= odd_rotated[i];
    end
    odd_scaled_5 <= (PAIR_WIDTH + 3)'(odd_scaled) + ((PAIR_WIDTH + 3)'(odd_scaled) <<< 2);
    odd_scaled_65 <= ((PAIR_WIDTH + 7)'(odd_scaled) <<< 6) + (PAIR_WIDTH + 7)'(odd_scaled);
    even_scaled_5 <= (DIFFERENCE_WIDTH + 3)'(even_scaled) + ((DIFFERENCE_WIDTH + 3)'(even_scaled) <<< 2);
    even_scaled_65 <= ((DIFFERENCE_WIDTH + 7)'(even_scaled) <<< 6) + (DIFFERENCE_WIDTH + 7)'(even_scaled);
    odd_direct_2 <= odd_direct;
    even_direct_2 <= even_direct;
  end

  logic signed [PRODUCT_WIDTH-1:0] rotated_6270 [2];
  logic signed [PRODUCT_WIDTH-1:0] rotated_15137 [2];
  logic signed [PRODUCT_WIDTH-1:0] odd_scaled_11585;
  logic signed [PRODUCT_WIDTH-1:0] even_scaled_11585;
  logic signed [PRODUCT_WIDTH-1:0] odd_direct_16384;
  logic signed [PRODUCT_WIDTH-1:0] even_direct_16384;

  always_ff @(posedge array_clk) begin
    for (int i = 0; i < 2; i++) begin
      rotated_6270[i] <= ((PRODUCT_WIDTH'(rotated_3[i]) <<< 10) + PRODUCT_WIDTH'(rotated_63[i])) <<< 1;
      rotated_15137[i] <= (PRODUCT_WIDTH'(rotated_1[i]) <<< TWIDDLE_SHIFT) + PRODUCT_WIDTH'(rotated_33[i])
                        - (PRODUCT_WIDTH'(rotated_5[i]) <<< 8);
    end
    odd_scaled_11585 <= (((PRODUCT_WIDTH'(odd_scaled_5) <<< 3) + PRODUCT_WIDTH'(odd_scaled_5)) <<< 8)
                      + PRODUCT_WIDTH'(odd_scaled_65);
    even_scaled_11585 <= (((PRODUCT_WIDTH'(even_scaled_5) <<< 3) + PRODUCT_WIDTH'(even_scaled_5)) <<< 8)
                       + PRODUCT_WIDTH'(even_scaled_65);
    odd_direct_16384 <= PRODUCT_WIDTH'(odd_direct_2) <<< TWIDDLE_SHIFT;
    even_direct_16384 <= PRODUCT_WIDTH'(even_direct_2) <<< TWIDDLE_SHIFT;
  end

  // bins before rounding, scaled by 2^14
  logic signed [BIN_WIDTH-1:0] rotation_sum;
  logic signed [BIN_WIDTH-1:0] rotation_difference;
  logic signed [BIN_WIDTH-1:0] centre_sum;
  logic signed [BIN_WIDTH-1:0] centre_difference;
  logic signed [BIN_WIDTH-1:0] bin_value [1:7];

  assign rotation_sum = BIN_WIDTH'(rotated_15137[0]) + BIN_WIDTH'(rotated_6270[1]);
  assign rotation_difference = BIN_WIDTH'(rotated_6270[0]) - BIN_WIDTH'(rotated_15137[1]);
  assign centre_sum = BIN_WIDTH'(odd_direct_16384) + BIN_WIDTH'(odd_scaled_11585);
  assign centre_difference = BIN_WIDTH'(odd_direct_16384) - BIN_WIDTH'(odd_scaled_11585);

  always_ff @(posedge array_clk) begin
    bin_value[1] <= centre_sum + rotation_sum;
    bin_value[7] <= centre_sum - rotation_sum;
    bin_value[3] <= centre_difference + rotation_difference;
    bin_value[5] <= centre_difference - rotation_difference;
    bin_value[2] <= BIN_WIDTH'(even_direct_16384) + BIN_WIDTH'(even_scaled_11585);
    bin_value[6] <= BIN_WIDTH'(even_direct_16384) - BIN_WIDTH'(even_scaled_11585);
  end

  // bins 0 and 4 need no twiddle product
  logic signed [SUM_WIDTH-1:0] zero_outer;
  logic signed [SUM_WIDTH-1:0] zero_pairs;
  logic signed [SUM_WIDTH-1:0] bin_zero [3:LATENCY-1];
  logic signed [SUM_WIDTH-1:0] bin_four [2:LATENCY-1];

  always_ff @(posedge array_clk) begin
    zero_outer <= SUM_WIDTH'(outer_sum) + SUM_WIDTH'(middle) + SUM_WIDTH'(pair_sum[2]);
    zero_pairs <= SUM_WIDTH'(pair_sum[1]) + SUM_WIDTH'(pair_sum[3]);
    bin_zero[3] <= zero_outer + zero_pairs;
    if (imaginary[1])
      bin_four[2] <= SUM_WIDTH'(pair_difference[3]) - SUM_WIDTH'(pair_difference[1]);
    else
      bin_four[2] <= SUM_WIDTH'(outer_sum) + SUM_WIDTH'(middle) - SUM_WIDTH'(pair_sum[2]);
    for (int s = 3; s < LATENCY; s++)
      bin_four[s] <= bin_four[s-1];
    for (int s = 4; s < LATENCY; s++)
      bin_zero[s] <= bin_zero[s-1];
  end

  // rq(acc, 19, 16), with the exact negation -floor(x) = ~floor(x) + 1 folded
  // into the rounding carry where the pass calls for it
  function automatic logic signed [ROUND_WIDTH-1:0] round_bin(logic signed [BIN_WIDTH-1:0] value, logic negate);
    logic [ROUND_WIDTH-2:0] high;
    logic carry;
    high = value[BIN_WIDTH-1:DFT_SHIFT];
    if (negate) begin
      high = ~high;
      carry = !(value[DFT_SHIFT-1] && (value[DFT_SHIFT-2:0] != '0));
    end else begin
      carry = value[DFT_SHIFT-1];
    end
    return $signed({high[ROUND_WIDTH-2], high}) + $signed(ROUND_WIDTH'(carry));
  endfunction

  // bins 0 and 4 hold the branch sum itself, 2^14 times smaller than the accumulator
  function automatic logic signed [ROUND_WIDTH-1:0] round_direct(logic signed [SUM_WIDTH-1:0] value);
    return ROUND_WIDTH'($signed(value[SUM_WIDTH-1:DIRECT_SHIFT])) + $signed(ROUND_WIDTH'(value[DIRECT_SHIFT-1]));
  endfunction

  logic signed [ROUND_WIDTH-1:0] rounded [SUBBANDS];

  logic round_imaginary;

  assign round_imaginary = imaginary[LATENCY-1];
  assign rounded[0] = round_imaginary ? '0 : round_direct(bin_zero[LATENCY-1]);
  assign rounded[4] = round_direct(bin_four[LATENCY-1]);
  assign rounded[1] = round_bin(bin_value[1], round_imaginary);
  assign rounded[5] = round_bin(bin_value[5], round_imaginary);
  assign rounded[2] = round_bin(bin_value[2], round_imaginary);
  assign rounded[3] = round_bin(bin_value[3], 1'b0);
  assign rounded[6] = round_bin(bin_value[6], 1'b0);
  assign rounded[7] = round_bin(bin_value[7], 1'b0);

  // saturation, read from the bits above the 16-bit range
  always_ff @(posedge array_clk) begin
    for (int b = 0; b < SUBBANDS; b++) begin
      out_clamped[b] <= rounded[b][ROUND_WIDTH-1:SUBBAND_WIDTH-1] != '0 && rounded[b][ROUND_WIDTH-1:SUBBAND_WIDTH-1] != '1;
      if (rounded[b][ROUND_WIDTH-1:SUBBAND_WIDTH-1] == '0 || rounded[b][ROUND_WIDTH-1:SUBBAND_WIDTH-1] == '1)
        out_bin[b] <= rounded[b][SUBBAND_WIDTH-1:0];
      else if (rounded[b][ROUND_WIDTH-1])
        out_bin[b] <= SUBBAND_MIN[SUBBAND_WIDTH-1:0];
      else
        out_bin[b] <= SUBBAND_MAX[SUBBAND_WIDTH-1:0];
    end
  end

endmodule
