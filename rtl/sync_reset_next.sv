module sync_reset_next (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out,
  output logic reset_next
);

  (* async_reg = "true" *) logic [1:0] stage;

  always_ff @(posedge clk or posedge reset_in)
    if (reset_in)
      stage <= '1;
    else
      stage <= {stage[0], 1'b0};

  // the level that reset_out takes on the next edge
  assign reset_out = stage[1];
  assign reset_next = stage[0];

endmodule
