module weight_block #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1024
) (
  input  logic clk,

  input  logic write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0] write_data,

  input  logic read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0] read_data
);

  // A read of the word written on the same edge is left undefined, as in the
  // block itself, so yosys adds no bypass. Only the inactive bank is written.
  (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

  // contents after configuration are zero, as in the device
  initial
    for (int i = 0; i < DEPTH; i++)
      memory[i] = '0;

  always_ff @(posedge clk)
    if (write_enable)
      memory[write_address] <= write_data;

  logic [WIDTH-1:0] memory_data;
  logic selected;

  always_ff @(posedge clk) begin
    if (read_enable)
      memory_data <= memory[read_address];
    selected <= read_enable;
  end

  // Yosys maps the block without its output register (REGMODE NOREG), whose
  // clock-to-output delay is 4.3 ns, so the output register is a fabric
  // register next to the block. A block that was not read gives zero through
  // that register's synchronous reset, so the reader merges blocks with an OR.
  always_ff @(posedge clk)
    if (!selected)
      read_data <= '0;
    else
      read_data <= memory_data;

endmodule
