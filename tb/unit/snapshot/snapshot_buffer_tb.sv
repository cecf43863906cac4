`timescale 1ns/1ps

module snapshot_buffer_tb;
  import ussuri_pkg::*;

  localparam int TABLE_SAMPLES = 16384;
  localparam int MAX_EVENTS = 65536;

  localparam int OP_EPOCH = 1;
  localparam int OP_RESET_ON = 2;
  localparam int OP_RESET_OFF = 3;
  localparam int OP_ARM = 4;
  localparam int OP_BUSY = 5;
  localparam int OP_READ = 6;
  localparam int OP_VALID = 7;
  localparam int OP_END = 8;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // stimulus written by run_tests.py: samples by element and index, and events
  // as {cycle[31:0], op[7:0], argument[47:0], index[47:0]}
  logic [11:0] samples [ELEMENTS * TABLE_SAMPLES];
  logic [135:0] events [MAX_EVENTS];
  string directory;
  int log_file;

  logic power_on_reset = 1'b1;
  logic array_reset = 1'b1;
  logic epoch_set = 1'b0;
  logic epoch_start = 1'b0;
  logic [47:0] epoch_cycle = '0;
  logic [ELEMENTS-1:0][11:0] raw_sample = '0;
  logic [ELEMENTS-1:0] raw_valid = '0;
  logic arm = 1'b0;
  logic trigger_mode = 1'b0;
  logic [47:0] trigger_index = '0;
  logic read_busy = 1'b0;
  logic read_enable = 1'b0;
  logic [13:0] read_word = '0;
  logic [31:0] read_data;
  logic read_data_valid;
  logic [31:0] status;
  logic [47:0] first_index;

  snapshot_buffer dut (
    .array_clk(clk), .power_on_reset, .array_reset, .epoch_set, .epoch_start, .epoch_cycle,
    .raw_sample, .raw_valid, .arm, .trigger_mode, .trigger_index, .read_busy,
    .read_enable, .read_word, .read_data, .read_data_valid, .status, .first_index
  );

  // inputs of cycle c are set right after edge c
  int cycle = 0;
  int next_event = 0;
  logic [7:0] converter_valid = 8'hFF;
  logic sync_previous = 1'b0;
  logic reset_before = 1'b1;
  logic finished = 1'b0;
  logic [13:0] read_pipe [4];

  always @(posedge clk) begin
    logic [135:0] entry;
    logic [47:0] epoch_count;
    logic epoch_now;
    logic set_now;
    logic start_now;
    logic reset_now;
    logic read_now;
    logic [13:0] word_now;
    logic arm_now;
    longint index;

    cycle <= cycle + 1;
    power_on_reset <= cycle < 3;
    epoch_now = 1'b0;
    reset_now = array_reset;
    read_now = 1'b0;
    word_now = '0;
    arm_now = 1'b0;
    while (next_event < MAX_EVENTS && events[next_event][135:104] == 32'(cycle)) begin
      entry = events[next_event];
      case (int'(entry[103:96]))
        OP_EPOCH: epoch_now = 1'b1;
        OP_RESET_ON: reset_now = 1'b1;
        OP_RESET_OFF: reset_now = 1'b0;
        OP_ARM: begin
          arm_now = 1'b1;
          trigger_mode <= entry[48];
          trigger_index <= entry[47:0];
        end
        OP_BUSY: read_busy <= entry[48];
        OP_READ: begin
          read_now = 1'b1;
          word_now = entry[61:48];
        end
        OP_VALID: converter_valid = entry[55:48];
        OP_END: finished <= 1'b1;
        default: $display("ERROR unknown event %0d", int'(entry[103:96]));
      endcase
      next_event++;
    end

    // control's epoch outputs for a pulse in sync cycle S
    // The pulse reaches epoch_start in S + 1 only while sync_ready was high in
    // S, and epoch_cycle keeps the old count in S + 1 and reads 1 in S + 2.
    start_now = sync_previous && !array_reset && !reset_before;
    set_now = !reset_now && (epoch_set || (start_now && !array_reset));
    epoch_count = epoch_cycle;
    if (reset_now)
      epoch_count = '0;
    else if (epoch_start && !array_reset)
      epoch_count = 48'd1;
    else if (epoch_set)
      epoch_count = epoch_cycle + 48'd1;
    reset_before <= array_reset;
    sync_previous <= epoch_now;
    array_reset <= reset_now;
    epoch_set <= set_now;
    epoch_cycle <= epoch_count;
    epoch_start <= start_now;
    arm <= arm_now;
    read_enable <= read_now;
    read_word <= word_now;

    // raw tap of the front ends; an invalid sample carries a wrong value here
    // to show that the buffer stores zero
    // The front end goes on with the old epoch's samples in S and S + 1, so
    // they are driven valid here and the buffer has to drop them itself.
    index = longint'(epoch_count) - longint'(FILTER_CYCLE);
    for (int e = 0; e < ELEMENTS; e++) begin
      logic exists;
      exists = set_now && index >= 0;
      raw_valid[e] <= exists && converter_valid[e];
      if (exists && converter_valid[e])
        raw_sample[e] <= samples[e * TABLE_SAMPLES + int'(index % TABLE_SAMPLES)];
      else
        raw_sample[e] <= exists ? 12'hA5A : '0;
    end

    read_pipe[0] <= word_now;
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
    read_pipe[3] <= read_pipe[2];
  end

  // outputs of cycle c, seen before edge c + 1
  logic [31:0] last_status = '1;
  logic [47:0] last_first = '1;

  always @(negedge clk) begin
    if (status != last_status || first_index != last_first)
      $fdisplay(log_file, "S %0d %08x %012x", cycle - 1, status, first_index);
    last_status = status;
    last_first = first_index;
    if (read_data_valid)
      $fdisplay(log_file, "R %0d %0d %08x", cycle - 1, read_pipe[3], read_data);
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
    $readmemh({directory, "/samples.hex"}, samples);
    $readmemh({directory, "/events.hex"}, events);
    log_file = $fopen({directory, "/snapshot.log"}, "w");
  end

endmodule
