module register_arbiter (
  input  logic        array_clk,
  input  logic        array_reset,

  // JTAG bridge, first priority
  input  logic        jtag_request,
  input  logic        jtag_write,
  input  logic [15:0] jtag_address,
  input  logic [31:0] jtag_write_data,
  output logic        jtag_ready,
  output logic        jtag_hold,
  output logic        jtag_read_valid,
  output logic [31:0] jtag_read_data,

  // host executor
  input  logic        host_request,
  input  logic        host_write,
  input  logic [15:0] host_address,
  input  logic [31:0] host_write_data,
  input  logic        host_replay,
  input  logic        host_weight_block,
  output logic        host_ready,
  output logic        host_read_valid,
  output logic [31:0] host_read_data,

  // control
  output logic        register_request,
  output logic        register_write,
  output logic [15:0] register_address,
  output logic [31:0] register_write_data,
  output logic        register_replay,
  input  logic        register_ready,
  input  logic        register_read_valid,
  input  logic [31:0] register_read_data
);

  // The grant is combinational, because a master counts its request as taken
  // on the edge that ends a cycle in which it saw ready high. JTAG waits while
  // the host writes a weight block, so no JTAG write meets one of its words.
  logic jtag_active;

  assign jtag_active = jtag_request && !host_weight_block;
  assign jtag_ready = register_ready && !host_weight_block;
  assign jtag_hold = host_weight_block;
  assign host_ready = register_ready && !jtag_active;

  assign register_request = jtag_active || host_request;
  assign register_write = jtag_active ? jtag_write : host_write;
  assign register_address = jtag_active ? jtag_address : host_address;
  assign register_write_data = jtag_active ? jtag_write_data : host_write_data;
  assign register_replay = !jtag_active && host_request && host_replay;

  // owner of each read in flight, two cycles to its data
  logic [1:0] host_read_owner;

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset)
      host_read_owner <= '0;
    else
      host_read_owner <= {host_read_owner[0], !jtag_active && host_request && !host_write && register_ready};

  assign host_read_valid = register_read_valid && host_read_owner[1];
  assign host_read_data = host_read_owner[1] ? register_read_data : '0;
  assign jtag_read_valid = register_read_valid && !host_read_owner[1];
  assign jtag_read_data = host_read_owner[1] ? '0 : register_read_data;

endmodule
