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

  // keep on the flops, not the wire: two synchronizers of the same signal in
  // one clock would otherwise be merged into one, placed beside one of their
  // users and routed to the other (a keep on the wire does not stop the merge)
  (* keep *)
  always_ff @(posedge clk or posedge reset)
    if (reset)
      stage <= '0;
    else
      stage <= {stage[STAGES-2:0], d};

  assign q = stage[STAGES-1];

endmodule
