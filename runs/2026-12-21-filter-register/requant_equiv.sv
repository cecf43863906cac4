module requant_equiv (
  input  logic signed [32:0] total,
  output logic bad,
  output logic bad_in_range
);
  localparam int SUM_WIDTH = 33;
  localparam int FILTER_SHIFT = 11;
  localparam int BRANCH_WIDTH = 18;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - FILTER_SHIFT;
  localparam logic signed [ROUNDED_WIDTH-1:0] BRANCH_MAX = ROUNDED_WIDTH'(2 ** (BRANCH_WIDTH - 1) - 1);
  localparam logic signed [ROUNDED_WIDTH-1:0] BRANCH_MIN = -ROUNDED_WIDTH'(2 ** (BRANCH_WIDTH - 1));
  localparam logic signed [ROUNDED_WIDTH:0] ROUNDS_TO_MAX = {BRANCH_MAX, 1'b0};
  localparam logic signed [ROUNDED_WIDTH:0] ROUNDS_TO_MIN = {BRANCH_MIN, 1'b0} - (ROUNDED_WIDTH + 1)'(1);

  // release form: rounded register, then compare
  logic signed [ROUNDED_WIDTH-1:0] rounded_old;
  logic [BRANCH_WIDTH-1:0] branch_old;
  logic clamped_old;
  assign rounded_old = $signed(total[SUM_WIDTH-1:FILTER_SHIFT]) + $signed(ROUNDED_WIDTH'(total[FILTER_SHIFT-1]));
  assign clamped_old = (rounded_old > BRANCH_MAX) || (rounded_old < BRANCH_MIN);
  assign branch_old = rounded_old > BRANCH_MAX ? BRANCH_MAX[BRANCH_WIDTH-1:0]
                    : rounded_old < BRANCH_MIN ? BRANCH_MIN[BRANCH_WIDTH-1:0]
                    : rounded_old[BRANCH_WIDTH-1:0];

  // new form, as in rtl/polyphase_filter.sv
  logic signed [ROUNDED_WIDTH:0] half_steps;
  logic [BRANCH_WIDTH-1:0] rounded;
  logic above, below;
  logic [BRANCH_WIDTH-1:0] branch_new;
  assign half_steps = total[SUM_WIDTH-1:FILTER_SHIFT-1];
  assign rounded = total[FILTER_SHIFT+BRANCH_WIDTH-1:FILTER_SHIFT] + BRANCH_WIDTH'(total[FILTER_SHIFT-1]);
  assign above = half_steps > ROUNDS_TO_MAX;
  assign below = half_steps < ROUNDS_TO_MIN;
  assign branch_new = above ? BRANCH_MAX[BRANCH_WIDTH-1:0] : below ? BRANCH_MIN[BRANCH_WIDTH-1:0] : rounded;

  // eight products of 12 x 18 bits stay within -2^31 to 2^31
  logic in_range;
  assign in_range = total >= -(33'sd1 <<< 31) && total <= (33'sd1 <<< 31);
  assign bad = (branch_old != branch_new) || (clamped_old != (above || below));
  assign bad_in_range = in_range && bad;
endmodule
