module dft_rotator #(
  parameter int LANES = 8,
  parameter int WIDTH = 18
) (
  input  logic [$clog2(LANES)-1:0] amount,
  input  logic [LANES-1:0][WIDTH-1:0] in_lane,
  output logic [LANES-1:0][WIDTH-1:0] out_lane
);

  // out_lane[i] = in_lane[(i + amount) mod LANES], one stage of 2:1 multiplexers
  // per bit of amount, which maps to fewer LUTs than an indexed select
  localparam int STEPS = $clog2(LANES);

  logic [STEPS:0][LANES-1:0][WIDTH-1:0] stage;

  assign stage[0] = in_lane;

  for (genvar s = 0; s < STEPS; s++) begin : step
    for (genvar i = 0; i < LANES; i++) begin : lane
      assign stage[s+1][i] = amount[s] ? stage[s][(i + 2 ** s) % LANES] : stage[s][i];
    end
  end

  assign out_lane = stage[STEPS];

endmodule
