`timescale 1ps/1ps

module element_front_end_tb
  import ussuri_pkg::*;
;

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  logic array_clk = 1'b1;
  initial forever #5000 array_clk = ~array_clk;

  logic array_reset = 1'b0;
  logic epoch_start = 1'b0;
  logic [3:0] align_delay = '0;
  logic dc_enable = 1'b1;
  logic pattern_enable = 1'b1;
  logic pattern_clear = 1'b0;
  logic [11:0] in_sample = '0;
  logic in_valid = 1'b0;
  logic [11:0] sample;
  logic sample_valid;
  logic [15:0] pattern_errors;

  element_front_end dut (
    .array_clk     (array_clk),
    .array_reset   (array_reset),
    .epoch_start   (epoch_start),
    .align_delay   (align_delay),
    .dc_enable     (dc_enable),
    .pattern_enable(pattern_enable),
    .pattern_clear (pattern_clear),
    .in_sample     (in_sample),
    .in_valid      (in_valid),
    .sample        (sample),
    .sample_valid  (sample_valid),
    .pattern_errors(pattern_errors)
  );

  // stimulus: converter sample n of the epoch is presented at epoch_cycle
  // RELEASE_CYCLE + n, as the crossing releases it
  typedef enum {RAMP, NOISE, STEP, FULL_SCALE} shape_t;

  shape_t shape = RAMP;
  int dc_offset = 0;
  int error_period = 0;
  int gap_period = 0;
  longint effects_from = 0;
  bit epoch_set = 1'b0;
  bit epoch_request = 1'b0;
  longint epoch_cycle = 0;
  longint epoch_sync = -10;

  function automatic logic [11:0] converter_sample(longint index);
    int value;
    case (shape)
      RAMP: value = int'(index % 4096);
      NOISE: value = dc_offset + int'((index * 1103515245 + 12345) % 1201) - 600;
      STEP: value = (index / 3000) % 2 == 0 ? 2047 : -2048;
      default: value = index % 2 == 0 ? 2047 : -2048;
    endcase
    if (value > 2047)
      value = shape == RAMP ? value - 4096 : 2047;
    if (value < -2048)
      value = -2048;
    if (error_period != 0 && index >= effects_from && index % error_period == 7)
      value = value + 5;
    return 12'(value);
  endfunction

  function automatic bit converter_valid(longint index);
    return gap_period == 0 || index < effects_from || index % gap_period >= 8;
  endfunction

  // The pulse of the sync cycle S reaches the unit in S + 1 (epoch cycle 0).
  // The crossing goes on with the old epoch's samples through S + 1, since
  // it stops its release only there.
  bit start_due = 1'b0;
  bit stream_on = 1'b0;
  longint stream_index = 0;

  always @(posedge array_clk) begin
    longint cycle;
    longint index;
    bit carry;
    cycle = $time / 10000;
    epoch_start <= start_due;
    start_due = 1'b0;
    if (array_reset)
      epoch_set = 1'b0;
    else if (epoch_request) begin
      epoch_request = 1'b0;
      epoch_set = 1'b1;
      epoch_sync = cycle;
      start_due = 1'b1;
    end
    epoch_cycle = cycle == epoch_sync + 1 ? 0 : epoch_cycle + 1;
    index = epoch_cycle - RELEASE_CYCLE;
    carry = !array_reset && stream_on && (cycle == epoch_sync || cycle == epoch_sync + 1);
    if (carry)
      stream_index++;
    else
      stream_index = index;
    stream_on = carry || (epoch_set && cycle > epoch_sync && index >= 0);
    if (stream_on) begin
      in_sample <= converter_sample(stream_index);
      in_valid <= converter_valid(stream_index);
    end else begin
      in_sample <= 12'hABC;
      in_valid <= cycle % 3 == 0;
    end
  end

  // reference: element sample n = converter sample n - d at FILTER_CYCLE + n
  longint accumulator = 0;
  bit model_previous_valid = 1'b0;
  logic [11:0] model_previous = '0;
  int model_errors = 0;
  int sample_mismatches = 0;
  int count_mismatches = 0;
  int early_outputs = 0;
  longint checked = 0;
  longint valid_checked = 0;
  int expected_count = 0;
  int clamps = 0;
  bit dc_previous = 1'b1;

  always @(negedge array_clk) begin
    longint index;
    longint source;
    bit valid;
    logic [11:0] x;
    int dc;
    int full;
    int y;
    bit error;

    if (pattern_errors !== 16'(expected_count)) begin
      if (count_mismatches < 10)
        $display("%0t pattern errors %0d, expected %0d", $time, pattern_errors, expected_count);
      count_mismatches++;
    end

    if (array_reset) begin
      accumulator = 0;
      model_previous_valid = 1'b0;
      expected_count = 0;
    end else begin
      index = epoch_cycle - FILTER_CYCLE;
      if (epoch_set && $time / 10000 > epoch_sync + 1 && index >= 0) begin
        if (index == 0)
          accumulator = 0;
        source = index - align_delay;
        valid = source >= 0 && converter_valid(source);
        x = source >= 0 ? converter_sample(source) : 12'h0;
        y = 0;
        if (valid && dc_previous) begin
          dc = int'(accumulator >>> 12);
          full = int'($signed(x)) - dc;
          y = full > 2047 ? 2047 : full < -2048 ? -2048 : full;
          if (y != full)
            clamps++;
          accumulator += full;
        end else if (valid)
          y = int'($signed(x));
        checked++;
        if (sample_valid !== valid || sample !== 12'(y)) begin
          if (sample_mismatches < 10)
            $display("%0t sample %0d: got %0d valid %0d, expected %0d valid %0d", $time, index,
                     $signed(sample), sample_valid, y, valid);
          sample_mismatches++;
        end
        if (valid)
          valid_checked++;
      end else if (epoch_set && $time / 10000 > epoch_sync + 1 && sample_valid !== 1'b0) begin
        if (early_outputs < 10)
          $display("%0t valid output at epoch cycle %0d, before sample 0", $time, epoch_cycle);
        early_outputs++;
      end

      // the pattern check sees the delayed stream one cycle before the output
      source = epoch_cycle + 1 - FILTER_CYCLE - align_delay;
      valid = epoch_set && source >= 0 && converter_valid(source) &&
              epoch_cycle + 1 - FILTER_CYCLE >= 0;
      x = converter_sample(source);
      error = pattern_enable && valid && model_previous_valid && x != model_previous + 12'd1;
      if (pattern_clear)
        expected_count = error ? 1 : 0;
      else if (error && expected_count < 65535)
        expected_count++;
      model_previous_valid = valid;
      model_previous = x;
    end
    dc_previous = dc_enable;
  end

  // re-epochs whose S + 1 still holds a valid old-epoch sample in the delay stage
  int stale_samples = 0;

  always @(negedge array_clk)
    if (epoch_start && dut.delayed_in_epoch)
      stale_samples++;

  task automatic cycles(int count);
    repeat (count) @(posedge array_clk);
  endtask

  // settings change on the cycle after the epoch is set, before its sample 0
  task automatic new_epoch(shape_t next_shape, int next_offset, int next_delay, int next_gap);
    @(negedge array_clk);
    epoch_request = 1'b1;
    @(posedge epoch_start);
    @(posedge array_clk);
    #1000;
    shape = next_shape;
    dc_offset = next_offset;
    align_delay = 4'(next_delay);
    gap_period = next_gap;
    error_period = 0;
    effects_from = 0;
  endtask

  task automatic from_next_samples;
    effects_from = epoch_cycle - RELEASE_CYCLE + 64;
  endtask

  task automatic set_at_cycle_start(output logic target, input logic value);
    @(posedge array_clk);
    #1000;
    target = value;
  endtask

  int mismatches_before;

  initial begin
    #1000;
    array_reset = 1'b1;
    cycles(5);
    @(negedge array_clk);
    array_reset = 1'b0;
    @(negedge array_clk);
    check(!sample_valid && sample == '0, "no output in the first cycle after reset");

    // ramp with the pattern check and DC removal
    new_epoch(RAMP, 0, 0, 0);
    cycles(5000);
    check(sample_mismatches == 0 && count_mismatches == 0 && pattern_errors == 0 && valid_checked > 4000,
          "ramp, delay 0: DC removal matches, no pattern error");

    error_period = 97;
    gap_period = 500;
    from_next_samples();
    cycles(5000);
    check(sample_mismatches == 0 && count_mismatches == 0 && pattern_errors > 0,
          "ramp with errors and invalid gaps: count and output match");

    set_at_cycle_start(pattern_clear, 1'b1);
    set_at_cycle_start(pattern_clear, 1'b0);
    cycles(100);
    check(count_mismatches == 0, "pattern count cleared on read");

    // noise around a DC offset, delays 5 and 15, each on a new epoch
    new_epoch(NOISE, 900, 5, 0);
    cycles(20000);
    check(sample_mismatches == 0 && count_mismatches == 0, "noise with DC 900, delay 5");
    check((dut.accumulator >>> 12) > 870 && (dut.accumulator >>> 12) < 930, "DC estimate converges to 900");

    new_epoch(NOISE, -1500, 15, 300);
    cycles(8000);
    check(sample_mismatches == 0 && count_mismatches == 0, "noise with DC -1500, delay 15, gaps");

    // large steps drive the difference past 12 bits
    new_epoch(STEP, 0, 15, 0);
    cycles(12000);
    check(sample_mismatches == 0 && clamps > 0, "steps saturate exactly as the model");

    // DC removal off
    new_epoch(NOISE, 700, 0, 0);
    cycles(3000);
    set_at_cycle_start(dc_enable, 1'b0);
    cycles(3000);
    check(sample_mismatches == 0, "DC removal disabled passes samples unchanged");
    set_at_cycle_start(dc_enable, 1'b1);
    cycles(3000);
    check(sample_mismatches == 0, "DC removal enabled again resumes from the frozen estimate");

    // array reset in mid-traffic
    @(negedge array_clk);
    array_reset = 1'b1;
    cycles(16);
    @(negedge array_clk);
    array_reset = 1'b0;
    @(negedge array_clk);
    check(!sample_valid && pattern_errors == 0, "no output and a clear count after an array reset");
    cycles(200);
    check(!sample_valid, "no valid output before a new epoch");
    new_epoch(RAMP, 0, 3, 0);
    cycles(5000);
    check(sample_mismatches == 0 && count_mismatches == 0, "after an array reset and a new epoch");

    // pattern count saturation
    new_epoch(FULL_SCALE, 0, 0, 0);
    cycles(3000);
    check(sample_mismatches == 0, "alternating full scale");
    new_epoch(NOISE, 0, 0, 0);
    cycles(70000);
    check(pattern_errors == 16'hFFFF && count_mismatches == 0, "pattern count saturates at 65535");

    check(early_outputs == 0, "no valid output between an epoch start and its sample 0");
    check(stale_samples >= 4, $sformatf("old-epoch sample in S + 1 at %0d re-epochs, 4 or more", stale_samples));
    $display("%0d samples checked, %0d valid, %0d clamped", checked, valid_checked, clamps);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
