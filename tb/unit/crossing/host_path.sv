// The host path as one block, for out-of-context timing only.
module host_path (
  input  logic        ethernet_clk,
  input  logic        ethernet_reset_request,
  output logic        ethernet_reset,
  output logic        command_ready,
  input  logic        command_write,
  input  logic [35:0] command_entry,
  output logic        answer_valid,
  output logic [35:0] answer_entry,
  input  logic        answer_read,
  output logic        crossing_running,

  input  logic        array_clk,
  input  logic        array_reset,
  input  logic        power_on_reset,

  input  logic        jtag_request,
  input  logic        jtag_write,
  input  logic [15:0] jtag_address,
  input  logic [31:0] jtag_write_data,
  output logic        jtag_ready,
  output logic        jtag_hold,
  output logic        jtag_read_valid,
  output logic [31:0] jtag_read_data,

  output logic        register_request,
  output logic        register_write,
  output logic [15:0] register_address,
  output logic [31:0] register_write_data,
  output logic        register_replay,
  input  logic        register_ready,
  input  logic        register_read_valid,
  input  logic [31:0] register_read_data,
  output logic        replay_command,

  output logic        host_weight_write,
  output logic        host_weight_bank,
  output logic        host_weight_beam,
  output logic [2:0]  host_weight_element,
  output logic        host_weight_part,
  output logic [6:0]  host_weight_pointing,
  output logic [2:0]  host_weight_subband,
  output logic [16:0] host_weight_value,
  input  logic        host_weight_refused,
  input  logic        host_weight_landed,
  output logic        host_activate,
  output logic        host_activate_bank,
  output logic        host_activate_cancel,
  input  logic        activation_done,

  output logic        snapshot_read_enable,
  output logic [13:0] snapshot_read_word,
  output logic        snapshot_read_busy,
  input  logic [31:0] snapshot_read_data,
  input  logic [15:0] snapshot_capture,
  input  logic        snapshot_storing,
  output logic        power_read_start,
  output logic        power_read_enable,
  output logic [5:0]  power_read_word,
  input  logic [31:0] power_read_data
);

  logic        command_valid;
  logic [35:0] command_head;
  logic        command_read;
  logic        answer_write;
  logic [35:0] answer_entry_array;
  logic        answer_ready;
  logic        crossing_clear;
  logic        host_request;
  logic        host_write;
  logic [15:0] host_address;
  logic [31:0] host_write_data;
  logic        host_replay;
  logic        host_counted;
  logic        host_weight_block;
  logic        host_ready;
  logic        host_taken;
  logic        host_read_valid;
  logic [31:0] host_read_data;

  host_crossing crossing (
    .ethernet_clk, .ethernet_reset_request, .ethernet_reset, .command_ready, .command_write, .command_entry,
    .answer_valid, .answer_entry, .answer_read, .crossing_running, .array_clk, .array_reset, .power_on_reset,
    .command_valid, .command_head, .command_read, .answer_write, .answer_entry_in(answer_entry_array),
    .answer_ready, .crossing_clear
  );

  host_executor executor (
    .array_clk, .array_reset, .power_on_reset, .fifo_valid(command_valid), .fifo_head(command_head),
    .fifo_read(command_read), .answer_write,
    .answer_entry(answer_entry_array), .answer_ready, .crossing_clear, .host_request, .host_write, .host_address,
    .host_write_data, .host_replay, .host_counted, .host_weight_block, .host_ready, .host_taken, .host_read_valid,
    .host_read_data, .replay_command,
    .host_weight_write, .host_weight_bank, .host_weight_beam, .host_weight_element, .host_weight_part,
    .host_weight_pointing, .host_weight_subband, .host_weight_value, .host_weight_refused, .host_weight_landed,
    .host_activate, .host_activate_bank, .host_activate_cancel, .activation_done, .epoch_count(8'd0), .epoch_valid(1'b0),
    .host_switch_push(), .host_switch_clear(), .host_switch_frame(), .host_switch_misaligned(),
    .host_switch_pointing(), .host_switch_bank(), .host_switch_epoch(), .host_switch_taken(1'b0),
    .host_switch_answer(1'b0), .host_switch_accepted(1'b0), .host_switch_reason(3'd0),
    .snapshot_read_enable, .snapshot_read_word,
    .snapshot_read_busy, .snapshot_read_data, .snapshot_capture, .snapshot_storing, .power_read_start, .power_read_enable,
    .power_read_word, .power_read_data
  );

  register_arbiter arbiter (
    .array_clk, .array_reset, .power_on_reset, .jtag_request, .jtag_write, .jtag_address, .jtag_write_data, .jtag_ready,
    .jtag_hold, .jtag_read_valid, .jtag_read_data, .host_request, .host_write, .host_address, .host_write_data, .host_replay,
    .host_counted, .host_weight_block,
    .host_ready, .host_taken, .host_read_valid, .host_read_data, .register_request, .register_write, .register_address,
    .register_write_data, .register_replay, .register_ready, .register_read_valid, .register_read_data
  );

endmodule
