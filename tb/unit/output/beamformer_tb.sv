`timescale 1ns/1ps

module beamformer_tb;
  import ussuri_pkg::*;

  localparam int TABLE_WORDS = 2 * POINTINGS * SUBBANDS * ELEMENTS;
  localparam int MAX_FRAMES = 256;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #5 clk = ~clk;

  // stimulus written by run_tests.py
  logic [33:0] table_first [TABLE_WORDS];
  logic [33:0] table_second [TABLE_WORDS];
  logic [79:0] frame_config [MAX_FRAMES];
  logic [31:0] frame_data [MAX_FRAMES * SUBBANDS * ELEMENTS];
  int frames;
  int switch_frame;
  int rewrite_frame;
  int late_index;
  logic [33:0] late_word;
  string directory;

  logic in_first = 1'b0;
  logic [3:0][SUBBAND_WIDTH-1:0] in_subband_i = '0;
  logic [3:0][SUBBAND_WIDTH-1:0] in_subband_q = '0;
  frame_tag_t in_tag = '0;
  logic frame_bank = 1'b0;
  logic [6:0] frame_pointing = '0;
  logic [3:0] frame_shift = '0;
  logic weight_write = 1'b0;
  logic weight_bank = 1'b0;
  logic [6:0] weight_pointing = '0;
  logic [2:0] weight_subband = '0;
  logic [2:0] weight_element = '0;
  logic [WEIGHT_WIDTH-1:0] weight_i = '0;
  logic [WEIGHT_WIDTH-1:0] weight_q = '0;

  logic out_first;
  logic out_valid;
  logic [2:0] out_subband;
  logic [BEAM_WIDTH-1:0] out_i;
  logic [BEAM_WIDTH-1:0] out_q;
  logic out_bank;
  logic [6:0] out_pointing;
  logic [3:0] out_shift;
  logic out_saturated;
  frame_tag_t out_tag;

  beamformer dut (
    .array_clk(clk), .array_reset(reset),
    .in_first, .in_subband_i, .in_subband_q, .in_tag,
    .frame_bank, .frame_pointing, .frame_shift, .frame_epoch(8'd0), .frame_switched(1'b0),
    .weight_write, .weight_write_part(2'b11), .weight_bank, .weight_pointing, .weight_subband, .weight_element,
    .weight_i, .weight_q,
    .out_first, .out_valid, .out_subband, .out_i, .out_q, .out_bank, .out_pointing, .out_shift,
    .out_saturated, .out_epoch(), .out_switched(), .out_tag
  );

  // weight port, one write per cycle; table index = ((bank * 128 + pointing) * 8 + subband) * 8 + element
  task automatic write_weight(input int index, input logic [33:0] word);
    weight_write <= 1'b1;
    weight_bank <= 1'(index >> 13);
    weight_pointing <= 7'(index >> 6);
    weight_subband <= 3'(index >> 3);
    weight_element <= 3'(index);
    weight_i <= word[33:17];
    weight_q <= word[16:0];
    @(posedge clk);
    weight_write <= 1'b0;
    weight_bank <= 1'bx;
    weight_i <= 'x;
  endtask

  // subband stream in the DFT output order, parameters only on in_first
  // With late_index >= 0 the weight port writes that entry in the frame's first cycle.
  task automatic play_frame(input int frame, input int late_index = -1, input logic [33:0] late_word = '0);
    logic [79:0] config_word;
    config_word = frame_config[frame];
    repeat (int'(config_word[79:72])) @(posedge clk);
    for (int cycle = 0; cycle < 16; cycle++) begin
      in_first <= (cycle == 0);
      if (cycle == 0 && late_index >= 0) begin
        weight_write <= 1'b1;
        weight_bank <= 1'(late_index >> 13);
        weight_pointing <= 7'(late_index >> 6);
        weight_subband <= 3'(late_index >> 3);
        weight_element <= 3'(late_index);
        weight_i <= late_word[33:17];
        weight_q <= late_word[16:0];
      end else
        weight_write <= 1'b0;
      frame_bank <= (cycle == 0) ? config_word[71] : 1'bx;
      frame_pointing <= (cycle == 0) ? config_word[70:64] : 7'bx;
      frame_shift <= (cycle == 0) ? config_word[63:60] : 4'bx;
      in_tag <= (cycle == 0) ? frame_tag_t'(config_word[57:0]) : 'x;
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] word;
        word = frame_data[(frame * SUBBANDS + cycle / 2) * ELEMENTS + 4 * (cycle % 2) + lane];
        in_subband_i[lane] <= word[31:16];
        in_subband_q[lane] <= word[15:0];
      end
      @(posedge clk);
    end
    in_first <= 1'b0;
    in_subband_i <= 'x;
    in_subband_q <= 'x;
  endtask

  int log_file;
  int first_cycles [$];
  longint cycle_count = 0;
  int latency_errors = 0;
  int outputs = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (in_first)
      first_cycles.push_back(int'(cycle_count));
    if (!reset && out_first) begin
      int expected;
      expected = first_cycles.pop_front() + BEAMFORMER_LATENCY;
      if (int'(cycle_count) != expected) begin
        latency_errors++;
        $display("FAIL latency: out_first at cycle %0d, expected %0d", cycle_count, expected);
      end
      $fdisplay(log_file, "F %0d %0d %0d %0d %0d %0d %0d", out_bank, out_pointing, out_shift, out_tag.timestamp,
                out_tag.element_valid, out_tag.idle, out_tag.channel_saturated);
    end
    if (!reset && out_valid) begin
      outputs++;
      $fdisplay(log_file, "S %0d %0d %0d %0d", out_subband, $signed(out_i), $signed(out_q), out_saturated);
    end
  end

  initial begin
    if (!$value$plusargs("dir=%s", directory))
      $fatal(1, "no +dir");
    if (!$value$plusargs("frames=%d", frames) || !$value$plusargs("rewrite=%d", rewrite_frame) ||
        !$value$plusargs("switch=%d", switch_frame) || !$value$plusargs("late_index=%d", late_index) ||
        !$value$plusargs("late_word=%h", late_word))
      $fatal(1, "missing +frames, +rewrite, +switch, +late_index or +late_word");
    $readmemh({directory, "/table_first.hex"}, table_first);
    $readmemh({directory, "/table_second.hex"}, table_second);
    $readmemh({directory, "/frame_config.hex"}, frame_config);
    $readmemh({directory, "/frame_data.hex"}, frame_data);
    log_file = $fopen({directory, "/observed.txt"}, "w");

    repeat (4) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);

    for (int index = 0; index < TABLE_WORDS; index++)
      write_weight(index, table_first[index]);

    for (int frame = 0; frame < rewrite_frame; frame++)
      play_frame(frame);

    // bank 1 is rewritten while frames run from bank 0
    fork
      for (int frame = rewrite_frame; frame < switch_frame; frame++)
        play_frame(frame);
      for (int index = TABLE_WORDS / 2; index < TABLE_WORDS; index++)
        write_weight(index, table_second[index]);
    join

    for (int frame = switch_frame; frame < frames - 1; frame++)
      play_frame(frame);

    // a write in the first cycle of a frame reaches that frame
    play_frame(frames - 1, late_index, late_word);

    repeat (40) @(posedge clk);
    $fclose(log_file);
    $display("beamformer_tb: %0d outputs, %0d latency errors", outputs, latency_errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL beamformer_tb: time-out");
    $finish;
  end

endmodule
