module real_dft_tb #(
  parameter bit CHAIN = 1'b0
);
  import ussuri_pkg::*;

  localparam int BRANCH_STIMULUS_WIDTH = 2 + TIMESTAMP_WIDTH + 1 + ELEMENTS + 1 + ELEMENTS * BRANCH_WIDTH;
  localparam int SAMPLE_STIMULUS_WIDTH = 3 + TIMESTAMP_WIDTH + ELEMENTS + ELEMENTS * SAMPLE_WIDTH;
  localparam int STIMULUS_WIDTH = CHAIN ? SAMPLE_STIMULUS_WIDTH : BRANCH_STIMULUS_WIDTH;
  localparam int LATENCY = CHAIN ? FILTER_LATENCY + DFT_LATENCY : DFT_LATENCY;
  localparam int GROUP = ELEMENTS / 2;
  localparam int ROW_WIDTH = 2 * GROUP * SUBBAND_WIDTH;
  localparam int MAX_CYCLES = 1 << 16;
  localparam int MAX_FRAMES = 1 << 12;

  // every vector file closes with a word of hexadecimal digits a
  localparam logic [STIMULUS_WIDTH-1:0] STIMULUS_END = {(STIMULUS_WIDTH + 3) / 4{4'ha}};
  localparam logic [ROW_WIDTH-1:0] EXPECTED_END = {(ROW_WIDTH + 3) / 4{4'ha}};

  logic array_clk = 1'b0;
  logic array_reset = 1'b1;
  logic in_first;
  logic [ELEMENTS-1:0][BRANCH_WIDTH-1:0] in_branch;
  frame_tag_t in_tag;
  logic out_first;
  logic [GROUP-1:0][SUBBAND_WIDTH-1:0] out_subband_i;
  logic [GROUP-1:0][SUBBAND_WIDTH-1:0] out_subband_q;
  frame_tag_t out_tag;

  logic drive_first = 1'b0;
  logic [ELEMENTS-1:0][BRANCH_WIDTH-1:0] drive_branch = '0;
  frame_tag_t drive_tag = '0;
  logic sample_first = 1'b0;
  logic [ELEMENTS-1:0][SAMPLE_WIDTH-1:0] sample = '0;
  logic [ELEMENTS-1:0] sample_valid = '0;
  frame_tag_t sample_tag = '0;

  if (CHAIN) begin : chain
    polyphase_filter filter (
      .array_clk,
      .array_reset,
      .in_first(sample_first),
      .epoch_restart(1'b0),
      .in_sample(sample),
      .in_valid(sample_valid),
      .in_tag(sample_tag),
      .out_first(in_first),
      .out_branch(in_branch),
      .out_tag(in_tag)
    );
  end else begin : direct
    assign in_first = drive_first;
    assign in_branch = drive_branch;
    assign in_tag = drive_tag;
  end

  real_dft dut (.*);

  always #5 array_clk = !array_clk;

  logic [STIMULUS_WIDTH-1:0] stimulus [MAX_CYCLES + 1];
  logic [ROW_WIDTH-1:0] expected [MAX_FRAMES * (BRANCHES + 1) + 1];

  int cycles;
  int frames;
  int cycle = -5;
  int frame = -1;
  int position = 0;
  int passed = 0;
  int failed = 0;
  string directory;
  string name;

  logic [31:0] expected_in_cycle;
  logic [4:0] expected_length;
  logic [TIMESTAMP_WIDTH-1:0] expected_timestamp;
  logic expected_idle;
  logic expected_saturated;
  logic [ELEMENTS-1:0] expected_valid;
  logic [ROW_WIDTH-1:0] row;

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
    name = CHAIN ? "filterbank and dft" : "real_dft";
    if (!$value$plusargs("vectors=%s", directory) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("frames=%d", frames)) begin
      $display("real_dft_tb: +vectors, +cycles and +frames are required");
      $fatal(1);
    end
    if (cycles <= 0 || cycles > MAX_CYCLES || frames <= 0 || frames > MAX_FRAMES) begin
      $display("real_dft_tb: %0d cycles or %0d frames out of range", cycles, frames);
      $fatal(1);
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus, 0, cycles);
    $readmemh({directory, "/expected.hex"}, expected, 0, frames * (BRANCHES + 1));
    if (stimulus[cycles] !== STIMULUS_END || expected[frames*(BRANCHES+1)] !== EXPECTED_END) begin
      $display("real_dft_tb: vector files in %s do not end where +cycles and +frames say", directory);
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
          {expected_in_cycle, expected_length, expected_timestamp, expected_idle, expected_saturated,
           expected_valid} = expected[frame*(BRANCHES+1)][32+5+TIMESTAMP_WIDTH+1+1+ELEMENTS-1:0];
          check(cycle == int'(expected_in_cycle) + LATENCY, $sformatf(
                "out_first %0d cycles after in_first", cycle - int'(expected_in_cycle)));
          check(out_tag.timestamp == expected_timestamp && out_tag.idle == expected_idle, $sformatf(
                "timestamp %0d idle %0d, expected %0d %0d", out_tag.timestamp, out_tag.idle,
                expected_timestamp, expected_idle));
          check(out_tag.element_valid == expected_valid, $sformatf("element_valid %b, expected %b",
                                                                   out_tag.element_valid, expected_valid));
          check(out_tag.channel_saturated == expected_saturated, $sformatf(
                "channel_saturated %b, expected %b", out_tag.channel_saturated, expected_saturated));
        end
      end

      if (frame >= 0 && frame < frames && position < BRANCHES) begin
        row = expected[frame*(BRANCHES+1)+1+position];
        if (position < int'(expected_length))
          for (int i = 0; i < GROUP; i++) begin
            check(out_subband_i[i] == row[i*SUBBAND_WIDTH+:SUBBAND_WIDTH], $sformatf(
                  "subband %0d element %0d I %h, expected %h", position / 2, 4 * (position % 2) + i,
                  out_subband_i[i], row[i*SUBBAND_WIDTH+:SUBBAND_WIDTH]));
            check(out_subband_q[i] == row[(GROUP+i)*SUBBAND_WIDTH+:SUBBAND_WIDTH], $sformatf(
                  "subband %0d element %0d Q %h, expected %h", position / 2, 4 * (position % 2) + i,
                  out_subband_q[i], row[(GROUP+i)*SUBBAND_WIDTH+:SUBBAND_WIDTH]));
          end
        position++;
      end
    end

    if (cycle >= 0 && cycle < cycles) begin
      if (CHAIN) begin
        {array_reset, sample_first, sample_tag.idle, sample_tag.timestamp, sample_valid, sample} =
          SAMPLE_STIMULUS_WIDTH'(stimulus[cycle]);
        sample_tag.epoch_first = sample_tag.timestamp == '0;
      end else begin
        {array_reset, drive_first, drive_tag.timestamp, drive_tag.idle, drive_tag.element_valid,
         drive_tag.channel_saturated, drive_branch} = BRANCH_STIMULUS_WIDTH'(stimulus[cycle]);
      end
    end else if (cycle == cycles) begin
      check(frame == frames - 1, $sformatf("%0d frames seen, %0d expected", frame + 1, frames));
      $display("%s: %0d passed, %0d failed", name, passed, failed);
      if (failed != 0 || passed == 0)
        $fatal(1);
      $finish;
    end
  end

endmodule
