`timescale 1ns/1ps

module raw_tap_tb;
  import ussuri_pkg::*;

  localparam int SAMPLES = 600;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // converter samples and their validity from run_tests.py, sample n at
  // epoch_cycle RELEASE_CYCLE + n as the crossing releases it
  logic [12:0] converter [SAMPLES];
  string directory;
  int log_file;
  int delay;
  int sync_cycle;

  logic array_reset = 1'b1;
  logic epoch_start = 1'b0;
  logic [3:0] align_delay;
  logic dc_enable = 1'b1;
  logic [11:0] in_sample = '0;
  logic in_valid = 1'b0;
  logic [11:0] sample;
  logic sample_valid;
  logic [11:0] raw_sample;
  logic raw_valid;
  logic [15:0] pattern_errors;

  element_front_end dut (
    .array_clk(clk), .array_reset, .epoch_start, .align_delay, .dc_enable,
    .pattern_enable(1'b0), .pattern_clear(1'b0), .in_sample, .in_valid,
    .sample, .sample_valid, .raw_sample, .raw_valid, .pattern_errors
  );

  // stale samples before the epoch carry a wrong value to show they are not taken
  int cycle = 0;
  longint epoch_cycle = -1;

  always @(posedge clk) begin
    longint index;

    cycle <= cycle + 1;
    array_reset <= cycle < 3;
    // control pulses epoch_start a cycle after the sync cycle
    epoch_start <= cycle == sync_cycle + 1;
    if (cycle == sync_cycle + 1)
      epoch_cycle = 0;
    else if (epoch_cycle >= 0)
      epoch_cycle++;
    index = epoch_cycle - RELEASE_CYCLE;
    if (epoch_cycle >= 0 && index >= 0 && index < SAMPLES) begin
      in_sample <= converter[index][11:0];
      in_valid <= converter[index][12];
    end else begin
      in_sample <= 12'h5A5;
      in_valid <= cycle > 10;
    end
    if (epoch_cycle >= 0)
      $fdisplay(log_file, "%0d %0d %0d %0d %0d", epoch_cycle, raw_valid, raw_sample, sample_valid, sample);
    if (epoch_cycle == SAMPLES) begin
      $fclose(log_file);
      $finish;
    end
  end

  initial begin
    if (!$value$plusargs("dir=%s", directory))
      directory = ".";
    if (!$value$plusargs("delay=%d", delay))
      delay = 0;
    if (!$value$plusargs("sync=%d", sync_cycle))
      sync_cycle = 40;
    align_delay = 4'(delay);
    $readmemh({directory, "/converter.hex"}, converter);
    log_file = $fopen({directory, "/raw.log"}, "w");
  end

endmodule
