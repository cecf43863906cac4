module crc32_linear #(
  parameter int DATA_WIDTH = 24,
  parameter int ZEROS = 0
) (
  input  logic [31:0] state,
  input  logic [DATA_WIDTH-1:0] data,
  output logic [31:0] result
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;
  localparam int INPUTS = 32 + DATA_WIDTH;

  // register after DATA_WIDTH message bits (most significant first) and ZEROS zero bits
  function automatic logic [31:0] advance(input logic [31:0] start, input logic [DATA_WIDTH-1:0] bits);
    logic [31:0] value;
    logic feedback;
    value = start;
    for (int i = DATA_WIDTH - 1; i >= 0; i--) begin
      feedback = value[31] ^ bits[i];
      value = {value[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'h0);
    end
    for (int i = 0; i < ZEROS; i++) begin
      feedback = value[31];
      value = {value[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'h0);
    end
    return value;
  endfunction

  // each result bit is the parity of the inputs in its row
  function automatic logic [32*INPUTS-1:0] rows_of_map();
    logic [32*INPUTS-1:0] rows;
    logic [INPUTS-1:0] unit;
    logic [31:0] column;
    rows = '0;
    for (int j = 0; j < INPUTS; j++) begin
      unit = '0;
      unit[j] = 1'b1;
      column = advance(unit[INPUTS-1:DATA_WIDTH], unit[DATA_WIDTH-1:0]);
      for (int i = 0; i < 32; i++)
        rows[i * INPUTS + j] = column[i];
    end
    return rows;
  endfunction

  localparam logic [32*INPUTS-1:0] ROWS = rows_of_map();

  always_comb
    for (int i = 0; i < 32; i++)
      result[i] = ^(ROWS[i * INPUTS +: INPUTS] & {state, data});

endmodule
