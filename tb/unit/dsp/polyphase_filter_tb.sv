module polyphase_filter_tb;
  import ussuri_pkg::*;

  localparam int STIMULUS_WIDTH = 3 + TIMESTAMP_WIDTH + ELEMENTS + ELEMENTS * SAMPLE_WIDTH;
  localparam int EXPECTED_WIDTH = ELEMENTS * BRANCH_WIDTH;
  localparam int MAX_CYCLES = 1 << 16;
  localparam int MAX_FRAMES = 1 << 12;

  // every vector file closes with a word of hexadecimal digits a
  localparam logic [STIMULUS_WIDTH-1:0] STIMULUS_END = {(STIMULUS_WIDTH + 3) / 4{4'ha}};
  localparam logic [EXPECTED_WIDTH-1:0] EXPECTED_END = {(EXPECTED_WIDTH + 3) / 4{4'ha}};

  logic array_clk = 1'b0;
  logic array_reset = 1'b1;
  logic in_first = 1'b0;
  logic epoch_restart = 1'b0;
  logic [ELEMENTS-1:0][SAMPLE_WIDTH-1:0] in_sample = '0;
  logic [ELEMENTS-1:0] in_valid = '0;
  frame_tag_t in_tag = '0;
  logic out_first;
  logic [ELEMENTS-1:0][BRANCH_WIDTH-1:0] out_branch;
  frame_tag_t out_tag;

  polyphase_filter dut (.*);

  always #5 array_clk = !array_clk;

  logic [STIMULUS_WIDTH-1:0] stimulus [MAX_CYCLES + 1];
  logic [EXPECTED_WIDTH-1:0] expected [MAX_FRAMES * (BRANCHES + 1) + 1];
  logic [3:0] restart [MAX_CYCLES + 1];

  int cycles;
  int frames;
  int cycle = -5;
  int frame = -1;
  int position = 0;
  int passed = 0;
  int failed = 0;
  string directory;

  // expected frame header
  logic [31:0] expected_in_cycle;
  logic expected_check_tag;
  logic [4:0] expected_length;
  logic expected_idle;
  logic [TIMESTAMP_WIDTH-1:0] expected_timestamp;
  logic [ELEMENTS-1:0] expected_valid;
  logic expected_saturated;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("mismatch at cycle %0d, frame %0d, position %0d: %s", cycle, frame, position, what);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("frames=%d", frames)) begin
      $display("polyphase_filter_tb: +vectors, +cycles and +frames are required");
      $fatal(1);
    end
    if (cycles <= 0 || cycles > MAX_CYCLES || frames <= 0 || frames > MAX_FRAMES) begin
      $display("polyphase_filter_tb: %0d cycles or %0d frames out of range", cycles, frames);
      $fatal(1);
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus, 0, cycles);
    $readmemh({directory, "/expected.hex"}, expected, 0, frames * (BRANCHES + 1));
    $readmemh({directory, "/restart.hex"}, restart, 0, cycles);
    if (stimulus[cycles] !== STIMULUS_END || expected[frames*(BRANCHES+1)] !== EXPECTED_END ||
        restart[cycles] !== 4'ha) begin
      $display("polyphase_filter_tb: vector files in %s do not end where +cycles and +frames say", directory);
      $fatal(1);
    end
  end

  // outputs are checked and inputs driven half a cycle after each rising edge
  always @(negedge array_clk) begin
    cycle++;
    if (cycle >= 0) begin
      check((^{out_first, out_tag}) !== 1'bx, "unknown control output");
      if (out_first) begin
        frame++;
        position = 0;
        if (frame >= frames) begin
          check(1'b0, "unexpected out_first");
        end else begin
          {expected_in_cycle, expected_check_tag, expected_length, expected_idle, expected_timestamp,
           expected_valid, expected_saturated} = expected[frame*(BRANCHES+1)][31+1+5+1+TIMESTAMP_WIDTH+ELEMENTS+1-1:0];
          check(cycle == int'(expected_in_cycle) + FILTER_LATENCY, $sformatf(
                "out_first %0d cycles after in_first", cycle - int'(expected_in_cycle)));
          check(out_tag.timestamp == expected_timestamp && out_tag.idle == expected_idle, $sformatf(
                "timestamp %0d idle %0d, expected %0d %0d", out_tag.timestamp, out_tag.idle,
                expected_timestamp, expected_idle));
        end
      end

      if (frame >= 0 && frame < frames && position < BRANCHES) begin
        if (position < int'(expected_length))
          for (int e = 0; e < ELEMENTS; e++)
            check(out_branch[e] == expected[frame*(BRANCHES+1)+1+position][e*BRANCH_WIDTH+:BRANCH_WIDTH],
                  $sformatf("element %0d branch %h, expected %h", e, out_branch[e],
                            expected[frame*(BRANCHES+1)+1+position][e*BRANCH_WIDTH+:BRANCH_WIDTH]));
        if (position == BRANCHES - 1 && expected_check_tag) begin
          check(out_tag.element_valid == expected_valid, $sformatf("element_valid %b, expected %b",
                                                                   out_tag.element_valid, expected_valid));
          check(out_tag.channel_saturated == expected_saturated, $sformatf(
                "channel_saturated %b, expected %b", out_tag.channel_saturated, expected_saturated));
        end
        position++;
      end
    end

    if (cycle >= 0 && cycle < cycles) begin
      {array_reset, in_first, in_tag.idle, in_tag.timestamp, in_valid, in_sample} = stimulus[cycle];
      epoch_restart = restart[cycle][0];
      in_tag.epoch_first = in_tag.timestamp == '0;
      in_tag.element_valid = '0;
      in_tag.channel_saturated = 1'b0;
    end else if (cycle == cycles) begin
      check(frame == frames - 1, $sformatf("%0d frames seen, %0d expected", frame + 1, frames));
      $display("polyphase_filter: %0d passed, %0d failed", passed, failed);
      if (failed != 0 || passed == 0)
        $fatal(1);
      $finish;
    end
  end

endmodule
