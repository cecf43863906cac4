module snapshot_buffer
  import ussuri_pkg::*;
#(
  // epoch_cycle on which raw sample 0 is presented
  parameter int RAW_CYCLE = FILTER_CYCLE
) (
  input  logic array_clk,
  input  logic power_on_reset,
  input  logic array_reset,
  input  logic epoch_set,
  input  logic epoch_start,
  input  logic [TIMESTAMP_WIDTH-1:0] epoch_cycle,

  input  logic [ELEMENTS-1:0][SAMPLE_WIDTH-1:0] raw_sample,
  input  logic [ELEMENTS-1:0] raw_valid,

  input  logic arm,
  input  logic trigger_mode,
  input  logic [TIMESTAMP_WIDTH-1:0] trigger_index,
  input  logic read_busy,

  input  logic read_enable,
  input  logic [13:0] read_word,
  output logic [31:0] read_data,
  output logic read_data_valid,

  output logic [31:0] status,
  output logic [TIMESTAMP_WIDTH-1:0] first_index
);

  localparam int CAPTURE_SAMPLES = 4096;
  localparam int WORD_SAMPLES = 8;
  localparam int ENTRY_SAMPLE_WIDTH = SAMPLE_WIDTH + 1;
  localparam int PAIR_WIDTH = 2 * ENTRY_SAMPLE_WIDTH;
  localparam int PAIRS = WORD_SAMPLES / 2;
  localparam int WORD_WIDTH = WORD_SAMPLES * ENTRY_SAMPLE_WIDTH;
  localparam int ENTRIES = CAPTURE_SAMPLES / 2;
  localparam int ENTRY_ADDRESS_WIDTH = $clog2(ENTRIES);
  localparam int WORD_ADDRESS_WIDTH = $clog2(CAPTURE_SAMPLES / WORD_SAMPLES);
  localparam int COUNT_WIDTH = $clog2(CAPTURE_SAMPLES) + 1;

  // The state below survives an array reset, so the reset is taken through a
  // synchronizer and every input is registered before the state reads it.
  logic reset_seen;

  sync_bit reset_synchronizer (
    .clk  (array_clk),
    .reset(power_on_reset),
    .d    (array_reset),
    .q    (reset_seen)
  );

  // arm, held while a snapshot read command executes
  logic arm_pending;
  logic pending_mode;
  logic [TIMESTAMP_WIDTH-1:0] pending_index;
  logic arm_taken;
  logic held_mode;
  logic [TIMESTAMP_WIDTH-1:0] held_index;

  assign arm_taken = (arm || arm_pending) && !read_busy && !reset_seen;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      arm_pending <= 1'b0;
      pending_mode <= 1'b0;
      pending_index <= '0;
      held_mode <= 1'b0;
      held_index <= '0;
    end else begin
      arm_pending <= (arm || arm_pending) && !arm_taken;
      if (arm) begin
        pending_mode <= trigger_mode;
        pending_index <= trigger_index;
      end
      if (arm_taken) begin
        held_mode <= arm ? trigger_mode : pending_mode;
        held_index <= arm ? trigger_index : pending_index;
      end
    end

  // stage 1: sample index and existence
  logic [TIMESTAMP_WIDTH:0] index_next;
  logic [ELEMENTS-1:0][SAMPLE_WIDTH-1:0] sample_1;
  logic [ELEMENTS-1:0] valid_1;
  logic [TIMESTAMP_WIDTH-1:0] index_1;
  logic exists_1;
  logic exists_held_1;
  logic replaced_1;
  logic epoch_set_1;
  logic arm_taken_1;
  logic read_busy_1;

  assign index_next = {1'b0, epoch_cycle} - (TIMESTAMP_WIDTH + 1)'(RAW_CYCLE);

  // Stage 1 holds the sync cycle itself when epoch_start comes, so the epoch
  // start is applied to it here. epoch_cycle is still the old count in that
  // cycle, which the gate on exists_held_1 removes a cycle later.
  assign exists_1 = exists_held_1 && !epoch_start;
  assign replaced_1 = epoch_start && epoch_set_1;

  always_ff @(posedge array_clk) begin
    for (int e = 0; e < ELEMENTS; e++)
      sample_1[e] <= raw_valid[e] ? raw_sample[e] : '0;
    valid_1 <= raw_valid;
    index_1 <= index_next[TIMESTAMP_WIDTH-1:0];
  end

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      exists_held_1 <= 1'b0;
      epoch_set_1 <= 1'b0;
      arm_taken_1 <= 1'b0;
      read_busy_1 <= 1'b0;
    end else begin
      exists_held_1 <= epoch_set && !epoch_start && !index_next[TIMESTAMP_WIDTH];
      epoch_set_1 <= epoch_set;
      arm_taken_1 <= arm_taken;
      read_busy_1 <= read_busy;
    end

  // stage 2: trigger decision, taken with the trigger of the arm in force
  logic [ELEMENTS-1:0][SAMPLE_WIDTH-1:0] sample_2;
  logic [ELEMENTS-1:0] valid_2;
  logic [TIMESTAMP_WIDTH-1:0] index_2;
  logic exists_2;
  logic eligible_2;
  logic word_end_2;
  logic replaced_2;
  logic arm_taken_2;
  logic read_busy_2;

  always_ff @(posedge array_clk) begin
    sample_2 <= sample_1;
    valid_2 <= valid_1;
    index_2 <= index_1;
  end

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      exists_2 <= 1'b0;
      eligible_2 <= 1'b0;
      word_end_2 <= 1'b0;
      replaced_2 <= 1'b0;
      arm_taken_2 <= 1'b0;
      read_busy_2 <= 1'b0;
    end else begin
      exists_2 <= exists_1;
      eligible_2 <= exists_1 && index_1[2:0] == 3'd0 && (!held_mode || index_1 >= held_index);
      word_end_2 <= index_1[2:0] == 3'd7;
      replaced_2 <= replaced_1;
      arm_taken_2 <= arm_taken_1;
      read_busy_2 <= read_busy_1;
    end

  // word assembly, free running; eight samples of one element and their flags
  logic [ELEMENTS-1:0][WORD_WIDTH-1:0] word;
  logic [ELEMENTS-1:0] word_valid;

  for (genvar e = 0; e < ELEMENTS; e++) begin : assembly
    logic [WORD_SAMPLES-1:0] flag;

    always_ff @(posedge array_clk)
      word[e] <= {valid_2[e], sample_2[e], word[e][WORD_WIDTH-1:ENTRY_SAMPLE_WIDTH]};

    for (genvar s = 0; s < WORD_SAMPLES; s++) begin : sample
      assign flag[s] = word[e][s * ENTRY_SAMPLE_WIDTH + SAMPLE_WIDTH];
    end

    assign word_valid[e] = &flag;
  end

  // capture state
  logic armed;
  logic storing;
  logic complete;
  logic cut;
  logic [15:0] capture_number;
  logic [ELEMENTS-1:0] element_valid;
  logic [COUNT_WIDTH-1:0] sample_count;
  logic write_enable;
  logic write_last;
  logic [WORD_ADDRESS_WIDTH-1:0] write_address;

  logic word_written;
  logic capture_done;
  logic taking;
  logic stop;
  logic start;
  logic storing_next;
  logic [COUNT_WIDTH-1:0] count_base;
  logic [COUNT_WIDTH-1:0] count_next;
  logic take;

  // a capture that has taken its last sample is no longer cut
  assign word_written = write_enable && storing;
  assign capture_done = word_written && write_last;
  assign taking = storing && !sample_count[COUNT_WIDTH-1];
  assign stop = reset_seen || replaced_2 || (taking && !exists_2);
  // A capture armed before a read command does not start while the read
  // executes, so the read returns one capture. It starts at the first eligible
  // sample after the read.
  assign start = (arm_taken_2 || (armed && !stop)) && eligible_2 && !read_busy_2;
  assign storing_next = start || (storing && !capture_done && !(stop && taking) && !arm_taken_2);
  assign count_base = start ? '0 : sample_count;
  assign take = storing_next && !count_base[COUNT_WIDTH-1] && exists_2;

  // The increment and the write address are formed from sample_count beside
  // the start and take decisions, which then only select, so no carry chain
  // follows them. The address is used only with write_enable, that is when
  // the sample is taken and count_next is count_base + 1.
  logic [COUNT_WIDTH-1:0] count_plus;
  logic [WORD_ADDRESS_WIDTH-1:0] address_next;

  assign count_plus = sample_count + 1'b1;
  assign count_next = start ? COUNT_WIDTH'(take) : take ? count_plus : sample_count;
  assign address_next = start ? '1 : count_plus[COUNT_WIDTH-2:$clog2(WORD_SAMPLES)] - 1'b1;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      armed <= 1'b0;
      storing <= 1'b0;
      complete <= 1'b0;
      cut <= 1'b0;
      capture_number <= '0;
      element_valid <= '1;
      first_index <= '0;
      sample_count <= '0;
      write_enable <= 1'b0;
      write_last <= 1'b0;
      write_address <= '0;
    end else begin
      armed <= (arm_taken_2 || (armed && !stop)) && !start;
      storing <= storing_next;
      sample_count <= count_next;

      if (arm_taken_2) begin
        complete <= 1'b0;
        cut <= 1'b0;
        capture_number <= capture_number + 16'd1;
        element_valid <= '1;
      end else begin
        if (capture_done)
          complete <= 1'b1;
        if (stop && (armed || taking))
          cut <= 1'b1;
        if (word_written)
          element_valid <= element_valid & word_valid;
      end

      if (start)
        first_index <= index_2;
      else if (arm_taken_2)
        first_index <= '0;

      write_enable <= take && word_end_2;
      write_last <= count_next[COUNT_WIDTH-1];
      write_address <= address_next;
    end

  assign status = {capture_number, element_valid, 4'd0, cut, complete, storing, armed};

  // per element one memory of 2048 sample pairs, written a word of four pairs
  // at a time, so it maps to three 512 x 36 blocks with a 9-bit read port
  logic [ELEMENTS-1:0][PAIR_WIDTH-1:0] pair_read;
  logic [ELEMENTS-1:0][PAIR_WIDTH-1:0] pair_held;

  for (genvar e = 0; e < ELEMENTS; e++) begin : element
    // A read of the word being written in the same cycle is undefined, as in
    // the block, so yosys adds no bypass.
    (* no_rw_check *) logic [PAIR_WIDTH-1:0] memory [ENTRIES];
    logic selected;

    initial
      for (int i = 0; i < ENTRIES; i++)
        memory[i] = '0;

    always_ff @(posedge array_clk)
      if (write_enable)
        for (int p = 0; p < PAIRS; p++)
          memory[{write_address, 2'(p)}] <= word[e][p * PAIR_WIDTH +: PAIR_WIDTH];

    // an element not read gives zero from the block's output reset
    assign selected = read_enable && read_word[13:11] == 3'(e);

    always_ff @(posedge array_clk)
      if (!selected)
        pair_read[e] <= '0;
      else
        pair_read[e] <= memory[read_word[ENTRY_ADDRESS_WIDTH-1:0]];

    // The block output is registered next to its element before the merge,
    // because the block's clock-to-output and the route across the unit do
    // not fit one array cycle together.
    always_ff @(posedge array_clk)
      pair_held[e] <= pair_read[e];
  end

  // read word: even sample in 11:0 with its flag in 15, odd sample in 27:16 with its flag in 31
  logic [PAIR_WIDTH-1:0] pair_merged;
  logic read_valid_1;
  logic read_valid_2;

  always_comb begin
    pair_merged = '0;
    for (int e = 0; e < ELEMENTS; e++)
      pair_merged = pair_merged | pair_held[e];
  end

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_data_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_valid_1 <= read_enable;
      read_valid_2 <= read_valid_1;
      read_data_valid <= read_valid_2;
      read_data <= {pair_merged[25], 3'd0, pair_merged[24:13], pair_merged[12], 3'd0, pair_merged[11:0]};
    end

endmodule
