`timescale 1ns/1ps

module power_monitor_tb;
  import ussuri_pkg::*;

  localparam int TABLE_FRAMES = 256;
  localparam int MAX_EVENTS = 4096;
  // first beam sample of an epoch's frame 0 after the sync cycle, as in the image
  localparam int BEAM_CYCLE = FILTER_CYCLE + FILTER_LATENCY + DFT_LATENCY + BEAMFORMER_LATENCY + 1;

  localparam int OP_EPOCH = 1;
  localparam int OP_RESET_ON = 2;
  localparam int OP_RESET_OFF = 3;
  localparam int OP_WRITE = 4;
  localparam int OP_READ = 5;
  localparam int OP_END = 8;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // stimulus written by run_tests.py: per table frame 16 beam samples
  // {i, q} in the order beam 0 subbands 0 to 7, beam 1 subbands 0 to 7, one
  // configuration word {bank, pointing 0, pointing 1, element valid} per
  // frame, and events {cycle[31:0], op[7:0], argument[31:0]}
  logic [23:0] beam_table [TABLE_FRAMES * 16];
  logic [22:0] frame_table [TABLE_FRAMES];
  logic [71:0] events [MAX_EVENTS];
  string directory;
  int log_file;

  logic power_on_reset = 1'b1;
  logic array_reset = 1'b1;
  logic epoch_start = 1'b0;
  logic [1:0] beam_first = '0;
  logic [1:0] beam_valid = '0;
  logic [1:0][2:0] beam_subband = '0;
  logic [1:0][11:0] beam_i = '0;
  logic [1:0][11:0] beam_q = '0;
  logic beam_bank = 1'b0;
  logic [1:0][6:0] beam_pointing = '0;
  frame_tag_t beam_tag = '0;
  logic [15:0] frames = 16'd6250;
  logic frames_written = 1'b0;
  logic read_start = 1'b0;
  logic read_enable = 1'b0;
  logic [5:0] read_word = '0;
  logic [31:0] read_data;
  logic [31:0] period_number;

  power_monitor dut (
    .array_clk(clk), .power_on_reset, .array_reset, .epoch_start,
    .beam_first, .beam_valid, .beam_subband, .beam_i, .beam_q, .beam_bank, .beam_pointing, .beam_tag,
    .frames, .frames_written, .read_start, .read_enable, .read_word, .read_data, .period_number
  );

  // frame generator: an epoch's frame f starts BEAM_CYCLE + 16 f cycles after
  // the sync cycle; after a new epoch the old one sends `stale` more frames
  int cycle = 0;
  int next_event = 0;
  logic finished = 1'b0;
  logic running = 1'b0;
  longint frame_number = 0;
  int position = 0;
  int next_start = 0;
  int stale = -1;
  int epoch_cycle_count = -1;
  logic sync_previous = 1'b0;
  logic reset_before = 1'b1;
  int read_gap = 0;
  int read_count = 0;
  int read_wait = 0;
  logic [5:0] read_next = '0;
  logic [5:0] read_pipe [2];
  logic read_valid_pipe [2];

  always @(posedge clk) begin
    logic [71:0] entry;
    logic [23:0] sample;
    logic [22:0] config_word;
    logic reset_now;
    int slot;

    cycle <= cycle + 1;
    power_on_reset <= cycle < 3;
    reset_now = array_reset;
    // control pulses epoch_start a cycle after the sync cycle, if sync_ready was high in it
    epoch_start <= sync_previous && !array_reset && !reset_before;
    sync_previous <= 1'b0;
    reset_before <= array_reset;
    frames_written <= 1'b0;
    read_start <= 1'b0;
    while (next_event < MAX_EVENTS && events[next_event][71:40] == 32'(cycle)) begin
      entry = events[next_event];
      case (int'(entry[39:32]))
        OP_EPOCH: begin
          sync_previous <= 1'b1;
          epoch_cycle_count = 0;
          if (running)
            stale = int'(entry[7:0]);
        end
        OP_RESET_ON: begin
          reset_now = 1'b1;
          running = 1'b0;
          epoch_cycle_count = -1;
          stale = -1;
        end
        OP_RESET_OFF: reset_now = 1'b0;
        OP_WRITE: begin
          frames <= entry[15:0];
          frames_written <= 1'b1;
        end
        OP_READ: begin
          read_start <= 1'b1;
          read_count = 37;
          read_next = '0;
          read_gap = int'(entry[7:0]);
          read_wait = 0;
        end
        OP_END: finished <= 1'b1;
        default: $display("ERROR unknown event %0d", int'(entry[39:32]));
      endcase
      next_event++;
    end
    array_reset <= reset_now;

    // frames: the old epoch keeps its schedule for `stale` frames, then the
    // new epoch starts from frame 0 on its own schedule
    if (epoch_cycle_count >= 0)
      epoch_cycle_count++;
    if (epoch_cycle_count == BEAM_CYCLE) begin
      running = 1'b1;
      frame_number = 0;
      position = 0;
      stale = -1;
      epoch_cycle_count = -1;
    end
    beam_first <= '0;
    beam_valid <= '0;
    if (running && !reset_now) begin
      if (position == 0 && stale == 0) begin
        running = 1'b0;
      end else begin
        slot = int'(frame_number % TABLE_FRAMES);
        if (position == 0) begin
          config_word = frame_table[slot];
          beam_first <= 2'b11;
          beam_bank <= config_word[22];
          beam_pointing <= {config_word[14:8], config_word[21:15]};
          beam_tag.timestamp <= 48'(frame_number * 16);
          beam_tag.epoch_first <= frame_number == 0;
          beam_tag.element_valid <= config_word[7:0];
          $fdisplay(log_file, "F %0d %0d", cycle, frame_number);
        end
        if (position % 2 == 0) begin
          for (int b = 0; b < 2; b++) begin
            sample = beam_table[slot * 16 + b * 8 + position / 2];
            beam_valid[b] <= 1'b1;
            beam_subband[b] <= 3'(position / 2);
            beam_i[b] <= sample[23:12];
            beam_q[b] <= sample[11:0];
          end
        end
        if (position == 14)
          $fdisplay(log_file, "C %0d %0d", cycle, frame_number);
        position++;
        if (position == 16) begin
          position = 0;
          frame_number++;
          if (stale > 0)
            stale--;
        end
      end
    end else if (reset_now) begin
      beam_i <= '0;
      beam_q <= '0;
    end

    // a read command: 37 words in order, `gap` idle cycles between words
    read_enable <= 1'b0;
    if (read_count > 0) begin
      if (read_wait == 0) begin
        read_enable <= 1'b1;
        read_word <= read_next;
        read_next <= read_next + 6'd1;
        read_count--;
        read_wait = read_gap;
      end else
        read_wait--;
    end
  end

  always @(posedge clk) begin
    read_pipe[0] <= read_word;
    read_pipe[1] <= read_pipe[0];
    read_valid_pipe[0] <= read_enable;
    read_valid_pipe[1] <= read_valid_pipe[0];
  end

  // outputs of cycle c, seen before edge c + 1
  logic [31:0] last_period = '0;

  always @(negedge clk) begin
    if (period_number != last_period)
      $fdisplay(log_file, "P %0d %0d", cycle - 1, period_number);
    last_period = period_number;
    if (read_start)
      $fdisplay(log_file, "S %0d %0d", cycle - 1, period_number);
    if (read_valid_pipe[1])
      $fdisplay(log_file, "R %0d %0d %08x", cycle - 1, read_pipe[1], read_data);
    // the remainder for a new N must be ready one cycle before the commit that uses it
    if (dut.complete[2] && dut.frame_effect && !(dut.dividing && dut.divide_step == 0))
      $fdisplay(log_file, "ERROR remainder not ready at cycle %0d", cycle - 1);
    if (finished) begin
      $fdisplay(log_file, "END %0d", cycle - 1);
      $fclose(log_file);
      $finish;
    end
  end

  initial begin
    if (!$value$plusargs("dir=%s", directory))
      directory = ".";
    for (int i = 0; i < MAX_EVENTS; i++)
      events[i] = '1;
    $readmemh({directory, "/beams.hex"}, beam_table);
    $readmemh({directory, "/frames.hex"}, frame_table);
    $readmemh({directory, "/events.hex"}, events);
    log_file = $fopen({directory, "/power.log"}, "w");
  end

endmodule
