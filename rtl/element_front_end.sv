module element_front_end
  import ussuri_pkg::*;
(
  input  logic                    array_clk,
  input  logic                    array_reset,
  input  logic                    epoch_start,
  input  logic [3:0]              align_delay,
  input  logic                    dc_enable,
  input  logic                    pattern_enable,
  input  logic                    pattern_clear,
  input  logic [SAMPLE_WIDTH-1:0] in_sample,
  input  logic                    in_valid,
  output logic [SAMPLE_WIDTH-1:0] sample,
  output logic                    sample_valid,
  output logic [SAMPLE_WIDTH-1:0] raw_sample,
  output logic                    raw_valid,
  output logic [15:0]             pattern_errors
);

  localparam int ACCUMULATOR_WIDTH = 28;
  localparam int DC_SHIFT = 12;
  localparam int COUNT_WIDTH = 7;
  localparam int DELAYED_CYCLE = RELEASE_CYCLE + 1;
  localparam int FIRST_CYCLE = RELEASE_CYCLE + 2;

  // cycles since the epoch was set, saturating; the delay line stage sees
  // sample n at DELAYED_CYCLE + n and the DC stage at FIRST_CYCLE + n. The
  // count restarts at 1, because epoch_start comes in the cycle of count 0.
  logic epoch_seen;
  logic [COUNT_WIDTH-1:0] since_epoch;
  logic first_sample;

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      epoch_seen <= 1'b0;
      since_epoch <= '0;
      first_sample <= 1'b0;
    end else begin
      first_sample <= epoch_seen && !epoch_start && since_epoch == COUNT_WIDTH'(FIRST_CYCLE - 1);
      if (epoch_start) begin
        epoch_seen <= 1'b1;
        since_epoch <= COUNT_WIDTH'(1);
      end else if (since_epoch != '1)
        since_epoch <= since_epoch + 1'b1;
    end

  // alignment delay line
  logic [SAMPLE_WIDTH:0] delay_line [16];
  logic [3:0] write_address;
  logic [SAMPLE_WIDTH:0] tapped;
  logic [SAMPLE_WIDTH-1:0] delayed_sample;
  logic delayed_in_epoch;
  logic delayed_valid;
  logic epoch_reached;

  always_ff @(posedge array_clk)
    delay_line[write_address] <= {in_valid, in_sample};

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset)
      write_address <= '0;
    else
      write_address <= write_address + 1'b1;

  assign tapped = delay_line[write_address - 4'd1 - align_delay];

  // Samples before the epoch are invalid, whatever the line still holds. The
  // sample taken in the sync cycle passed the check before the pulse was
  // known here, so it is dropped a cycle later.
  assign epoch_reached = epoch_seen && !epoch_start &&
                         since_epoch >= COUNT_WIDTH'(DELAYED_CYCLE) + COUNT_WIDTH'(align_delay);
  assign delayed_valid = delayed_in_epoch && !epoch_start;

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      delayed_sample <= '0;
      delayed_in_epoch <= 1'b0;
    end else begin
      delayed_in_epoch <= tapped[SAMPLE_WIDTH] && epoch_reached;
      delayed_sample <= tapped[SAMPLE_WIDTH-1:0];
    end

  // DC removal
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_base;
  logic signed [ACCUMULATOR_WIDTH-DC_SHIFT-1:0] dc;
  logic signed [ACCUMULATOR_WIDTH-DC_SHIFT:0] full;
  logic signed [SAMPLE_WIDTH-1:0] clamped;

  assign accumulator_base = first_sample ? '0 : accumulator;
  assign dc = accumulator_base[ACCUMULATOR_WIDTH-1:DC_SHIFT];
  assign full = (ACCUMULATOR_WIDTH-DC_SHIFT+1)'($signed(delayed_sample)) - dc;

  assign clamped = full > 2047 ? 12'sd2047 : full < -2048 ? -12'sd2048 : full[SAMPLE_WIDTH-1:0];

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      accumulator <= '0;
      sample <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= delayed_valid;
      if (!delayed_valid)
        sample <= '0;
      else if (dc_enable)
        sample <= clamped;
      else
        sample <= delayed_sample;

      if (delayed_valid && dc_enable)
        accumulator <= accumulator_base + ACCUMULATOR_WIDTH'(full);
      else
        accumulator <= accumulator_base;
    end

  // raw tap for the snapshot buffer, on the same cycle as the filterbank input
  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset)
      raw_sample <= '0;
    else
      raw_sample <= delayed_valid ? delayed_sample : '0;

  assign raw_valid = sample_valid;

  // ramp pattern check
  logic [SAMPLE_WIDTH-1:0] previous_sample;
  logic previous_valid;
  logic pattern_error;

  assign pattern_error = pattern_enable && delayed_valid && previous_valid &&
                         delayed_sample != previous_sample + 1'b1;

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      previous_sample <= '0;
      previous_valid <= 1'b0;
      pattern_errors <= '0;
    end else begin
      previous_sample <= delayed_sample;
      previous_valid <= delayed_valid;
      if (pattern_clear)
        pattern_errors <= {15'd0, pattern_error};
      else if (pattern_error && pattern_errors != '1)
        pattern_errors <= pattern_errors + 1'b1;
    end

endmodule
