module sync_bit #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      stage <= '0;
    else
      stage <= {stage[STAGES-2:0], d};

  assign q = stage[STAGES-1];

endmodule
