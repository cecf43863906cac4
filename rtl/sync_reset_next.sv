module sync_reset_next (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out,
  output logic reset_next
);

  // A third stage, so that reset_next, the level that reset_out takes on the
  // next edge, has settled through two flops before another flop takes it.
  (* async_reg = "true" *) logic [2:0] stage;

  always_ff @(posedge clk or posedge reset_in)
    if (reset_in)
      stage <= '1;
    else
      stage <= {stage[1:0], 1'b0};

  assign reset_out = stage[2];
  assign reset_next = stage[1];

endmodule
