module register_arbiter (
  input  logic        array_clk,
  input  logic        array_reset,
  input  logic        power_on_reset,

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
  input  logic        host_counted,
  input  logic        host_weight_block,
  output logic        host_ready,
  output logic        host_taken,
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
  // The granted access waits one cycle in a register before it reaches
  // control, which cuts the path from the masters across the die into
  // control's decode. The register is cleared only at power-on, so a write
  // taken just before an array reset is held through it and reaches control
  // in its first ready cycle. A read held that way is dropped instead, because
  // both masters give up a read at an array reset and its data would answer
  // their next read.
  // register_ready comes from flops outside the array reset, and so does the
  // hold: the executor clears host_weight_block asynchronously, so the hold is
  // its copy a cycle later, which the block's first word still follows. Every
  // edge therefore sees one grant, one take by control and one answer to the
  // bridge, and a JTAG grant into a full slot loads it only when control
  // takes the access in it.
  logic jtag_active;
  logic jtag_grant;
  logic host_grant;
  logic weight_block_held;
  logic slot_request;
  logic slot_host;
  logic slot_counted;
  logic slot_was_full;
  logic after_reset;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset)
      weight_block_held <= 1'b0;
    else
      weight_block_held <= host_weight_block;

  assign jtag_active = jtag_request && !weight_block_held;
  assign jtag_ready = register_ready && !weight_block_held;
  assign jtag_hold = weight_block_held;
  assign host_ready = register_ready && !jtag_active && !slot_request;
  assign jtag_grant = jtag_active && register_ready;
  assign host_grant = host_request && host_ready;

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset)
      after_reset <= 1'b1;
    else
      after_reset <= 1'b0;

  assign register_request = slot_request && !(after_reset && !register_write);

  // The array reset clears the host request asynchronously, so an array reset
  // in the setup window of a host grant edge can be seen by one flop and
  // missed by another. slot_request is therefore the only flop that samples a
  // host grant. A host access enters only an empty slot, the other
  // fields load only then or with a JTAG grant, and host_taken, from which the
  // executor counts the access, is decoded from the slot itself.
  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset)
      slot_request <= 1'b0;
    else if (!slot_request || register_ready)
      slot_request <= jtag_grant || host_grant;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      register_write <= 1'b0;
      register_address <= '0;
      register_write_data <= '0;
      register_replay <= 1'b0;
      slot_host <= 1'b0;
      slot_counted <= 1'b0;
    end else if (!slot_request || jtag_grant) begin
      register_write <= jtag_active ? jtag_write : host_write;
      register_address <= jtag_active ? jtag_address : host_address;
      register_write_data <= jtag_active ? jtag_write_data : host_write_data;
      register_replay <= !jtag_active && host_replay;
      slot_host <= !jtag_active;
      slot_counted <= !jtag_active && host_counted;
    end

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset)
      slot_was_full <= 1'b0;
    else
      slot_was_full <= slot_request;

  assign host_taken = slot_request && !slot_was_full && slot_host && slot_counted;

  // owner of each read in flight, two cycles from control taking it to its data
  logic [1:0] host_read_owner;

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset)
      host_read_owner <= '0;
    else
      host_read_owner <= {host_read_owner[0], register_request && slot_host && !register_write && register_ready};

  assign host_read_valid = register_read_valid && host_read_owner[1];
  assign host_read_data = host_read_owner[1] ? register_read_data : '0;
  assign jtag_read_valid = register_read_valid && !host_read_owner[1];
  assign jtag_read_data = host_read_owner[1] ? '0 : register_read_data;

endmodule
