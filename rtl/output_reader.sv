module output_reader (
  input  logic output_clk,
  input  logic output_reset,

  input  logic run,
  input  logic shift_request,
  input  logic [3:0] write_pointer_gray,

  output logic [5:0] read_address,
  input  logic [31:0] read_data_low,
  input  logic [31:0] read_data_high,

  output logic output_toggle,
  output logic underrun_toggle,
  output logic word_shift,
  output logic [7:0][3:0] data_word,
  output logic [3:0] frame_word
);

  localparam int POINTER_WIDTH = 4;
  localparam int ENTRIES = 4;
  localparam int SLOT_CYCLES = 24;
  localparam int HEADER_CYCLES = 12;
  localparam int HEADER_WORDS = 6;

  // Run is taken by a single flop over a timed related-clock path, without a
  // synchronizer. It changes only on array edges midway between two output
  // edges, so the output edge that takes it is fixed by the schedule.
  logic run_captured;
  logic run_delayed;
  logic active;

  always_ff @(posedge output_clk or posedge output_reset)
    if (output_reset) begin
      run_captured <= 1'b0;
      run_delayed <= 1'b0;
      word_shift <= 1'b0;
    end else begin
      run_captured <= run;
      run_delayed <= run_captured;
      word_shift <= shift_request;
    end

  assign active = word_shift ? run_delayed : run_captured;

  // phase probe for the array side
  always_ff @(posedge output_clk or posedge output_reset)
    if (output_reset)
      output_toggle <= 1'b0;
    else
      output_toggle <= ~output_toggle;

  // written slots
  logic [POINTER_WIDTH-1:0] pointer_gray;
  logic [POINTER_WIDTH-1:0] pointer_binary;

  sync_bit #(.WIDTH(POINTER_WIDTH)) pointer_sync (
    .clk(output_clk),
    .reset(output_reset),
    .d(write_pointer_gray),
    .q(pointer_gray)
  );

  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : gray_to_binary
    assign pointer_binary[i] = ^(pointer_gray >> i);
  end

  // slot position and read address
  logic [4:0] position;
  logic [POINTER_WIDTH-1:0] slot;
  logic [POINTER_WIDTH-1:0] distance;
  logic available;
  logic present;
  logic address_valid;
  logic [4:0] address_position;
  logic address_present;

  assign distance = pointer_binary - slot;
  assign available = (distance != '0) && (distance < POINTER_WIDTH'(ENTRIES));

  always_ff @(posedge output_clk or posedge output_reset)
    if (output_reset) begin
      position <= '0;
      slot <= '0;
      present <= 1'b0;
      underrun_toggle <= 1'b0;
      address_valid <= 1'b0;
      address_position <= '0;
      address_present <= 1'b0;
      read_address <= '0;
    end else if (!active) begin
      position <= '0;
      slot <= '0;
      address_valid <= 1'b0;
      address_present <= 1'b0;
    end else begin
      position <= (position == 5'(SLOT_CYCLES - 1)) ? '0 : position + 5'd1;
      if (position == 5'(SLOT_CYCLES - 1))
        slot <= slot + 1'b1;

      // A slot that the array side has not finished is sent as zeros inside
      // the frame pair, so the receiver drops it on its check code.
      if (position == '0) begin
        present <= available;
        address_present <= available;
        if (!available)
          underrun_toggle <= ~underrun_toggle;
      end else
        address_present <= present;

      address_valid <= 1'b1;
      address_position <= position;
      read_address <= {slot[$clog2(ENTRIES)-1:0], position[4:1]};
    end

  // pipeline behind the block read
  logic memory_valid;
  logic [4:0] memory_position;
  logic memory_present;
  logic data_valid;
  logic [4:0] data_position;
  logic data_present;
  logic [31:0] data_low;
  logic [31:0] data_high;

  always_ff @(posedge output_clk or posedge output_reset)
    if (output_reset) begin
      memory_valid <= 1'b0;
      memory_position <= '0;
      memory_present <= 1'b0;
      data_valid <= 1'b0;
      data_position <= '0;
      data_present <= 1'b0;
      data_low <= '0;
      data_high <= '0;
    end else begin
      memory_valid <= address_valid && active;
      memory_position <= address_position;
      memory_present <= address_present;
      data_valid <= memory_valid && active;
      data_position <= memory_position;
      data_present <= memory_present;
      data_low <= read_data_low;
      data_high <= read_data_high;
    end

  // Pairs 0 to 3 are in the low block and 4 to 7 in the high block, except in
  // the header words, where pairs 3 and 7 trade places so that the check code
  // is written into the block that is free when it is ready.
  logic [7:0][7:0] pair_byte;
  logic header_word;
  logic send_data;

  assign header_word = (data_position < 5'(2 * HEADER_WORDS));
  assign send_data = data_valid && data_present && active;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_byte
    if (lane == 3) begin : swapped
      assign pair_byte[3] = header_word ? data_high[31:24] : data_low[31:24];
      assign pair_byte[7] = header_word ? data_low[31:24] : data_high[31:24];
    end else begin : direct
      assign pair_byte[lane] = data_low[8 * lane +: 8];
      assign pair_byte[4 + lane] = data_high[8 * lane +: 8];
    end
  end

  for (genvar pair = 0; pair < 8; pair++) begin : pair_nibble
    always_ff @(posedge output_clk or posedge output_reset)
      if (output_reset)
        data_word[pair] <= '0;
      else if (!send_data)
        data_word[pair] <= '0;
      else
        data_word[pair] <= data_position[0] ? pair_byte[pair][7:4] : pair_byte[pair][3:0];
  end

  always_ff @(posedge output_clk or posedge output_reset)
    if (output_reset)
      frame_word <= '0;
    else
      frame_word <= (data_valid && active && (data_position < 5'(HEADER_CYCLES))) ? 4'b1111 : 4'b0000;

endmodule
