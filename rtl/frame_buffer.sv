module frame_buffer #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_WIDTH = 6
) (
  input  logic write_clk,
  input  logic write_enable,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0] write_data,

  input  logic read_clk,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0] read_data
);

  (* ram_style = "block" *) logic [WIDTH-1:0] memory [2 ** ADDRESS_WIDTH];

  initial
    for (int i = 0; i < 2 ** ADDRESS_WIDTH; i++)
      memory[i] = '0;

  always_ff @(posedge write_clk)
    if (write_enable)
      memory[write_address] <= write_data;

  always_ff @(posedge read_clk)
    read_data <= memory[read_address];

endmodule
