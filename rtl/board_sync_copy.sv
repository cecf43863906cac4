module board_sync_copy (
  input  logic array_clk,
  input  logic array_reset,
  input  logic power_on_reset,

  input  logic sync_io_register,
  input  logic start_wanted,
  input  logic epoch_wanted,
  input  logic epoch_set_held,
  input  logic active_bank,
  input  logic frame_bank_decoded,

  output logic epoch_start,
  output logic epoch_set,
  output logic sync_mismatch,
  output logic frame_bank
);

  // The fabric register, sync_ready and the arming flops repeat those of
  // control, and the outputs are formed as control forms its own, so a unit
  // far from control sees the same pulses from flops beside it. The flops are
  // kept because synthesis would otherwise merge every copy into control's.
  logic sync_registered;
  logic sync_ready;
  logic edge_armed;
  logic start_armed;
  logic epoch_armed;

  (* keep *)
  always_ff @(posedge array_clk)
    sync_registered <= sync_io_register;

  (* keep *)
  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset)
      sync_ready <= 1'b0;
    else
      sync_ready <= 1'b1;

  (* keep *)
  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      edge_armed <= 1'b0;
      start_armed <= 1'b0;
      epoch_armed <= 1'b0;
    end else begin
      edge_armed <= sync_ready && !sync_registered;
      start_armed <= sync_ready && !sync_registered && start_wanted;
      epoch_armed <= sync_ready && !sync_registered && epoch_wanted;
    end

  assign epoch_start = sync_registered && start_armed;
  assign epoch_set = epoch_set_held || (epoch_start && sync_ready);
  assign sync_mismatch = sync_ready && sync_registered && edge_armed && !epoch_armed;
  assign frame_bank = epoch_start ? active_bank : frame_bank_decoded;

endmodule
