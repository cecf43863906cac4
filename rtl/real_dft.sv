module real_dft
  import ussuri_pkg::*;
(
  input  logic array_clk,
  input  logic array_reset,

  input  logic in_first,
  input  logic [ELEMENTS-1:0][BRANCH_WIDTH-1:0] in_branch,
  input  frame_tag_t in_tag,

  output logic out_first,
  output logic [ELEMENTS/2-1:0][SUBBAND_WIDTH-1:0] out_subband_i,
  output logic [ELEMENTS/2-1:0][SUBBAND_WIDTH-1:0] out_subband_q,
  output frame_tag_t out_tag
);

  localparam int GROUP = ELEMENTS / 2;
  localparam int HALF = BRANCHES / 2;

  // both corner turns are skewed banks of distributed RAM. branch p of element
  // e sits in input bank (e + p) mod 8, so the eight branches of one cycle and
  // the eight values of one half element each touch every bank once. subband s
  // of element e sits in output bank 4 * (s mod 2) + ((s / 2 + e) mod 4), so
  // the subbands of one element and one subband of four elements also fall in
  // different banks. rotators on both sides of each buffer undo the skew.

  // branch input
  logic [3:0] write_count;
  logic writing;
  logic [3:0] branch_index;
  logic branch_active;

  assign branch_index = in_first ? 4'd0 : write_count;
  assign branch_active = in_first || writing;

  always_ff @(posedge array_clk) begin
    if (array_reset) begin
      write_count <= '0;
      writing <= 1'b0;
    end else begin
      write_count <= branch_index + 4'd1;
      if (in_first)
        writing <= 1'b1;
      else if (branch_index == 4'(BRANCHES - 1))
        writing <= 1'b0;
    end
  end

  // the filterbank settles element_valid and channel_saturated of its tag on
  // the last branch of the frame, so the tag is taken there
  frame_tag_t frame_tag;

  always_ff @(posedge array_clk)
    if (branch_active && branch_index == 4'(BRANCHES - 1))
      frame_tag <= in_tag;

  // input corner turn
  logic [ELEMENTS-1:0][BRANCH_WIDTH-1:0] branch;
  logic [3:0] write_position;
  logic write_enable;
  logic write_bank;
  logic frame_done;

  always_ff @(posedge array_clk) begin
    branch <= in_branch;
    write_position <= branch_index;
  end

  always_ff @(posedge array_clk) begin
    if (array_reset) begin
      write_enable <= 1'b0;
      write_bank <= 1'b0;
    end else begin
      write_enable <= branch_active;
      if (frame_done)
        write_bank <= !write_bank;
    end
  end

  assign frame_done = write_enable && write_position == 4'(BRANCHES - 1);

  logic [3:0] read_step;
  logic reading;
  logic read_bank;
  logic [3:0] next_step;
  logic next_bank;
  logic [2:0] read_rotation;
  logic read_high;
  logic [ELEMENTS-1:0][4:0] read_address;
  logic [ELEMENTS-1:0][BRANCH_WIDTH-1:0] bank_data;

  assign next_step = frame_done ? 4'd0 : read_step + 4'd1;
  assign next_bank = frame_done ? write_bank : read_bank;

  always_ff @(posedge array_clk) begin
    if (array_reset) begin
      read_step <= '0;
      reading <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      read_step <= next_step;
      reading <= frame_done || (reading && read_step != 4'(BRANCHES - 1));
      read_bank <= next_bank;
    end
  end

  logic [ELEMENTS-1:0][BRANCH_WIDTH-1:0] branch_skewed;

  dft_rotator #(
    .LANES(ELEMENTS),
    .WIDTH(BRANCH_WIDTH)
  ) write_skew (
    .amount(3'(3'd0 - write_position[2:0])),
    .in_lane(branch),
    .out_lane(branch_skewed)
  );

  for (genvar j = 0; j < ELEMENTS; j++) begin : input_bank
    (* ram_style = "distributed" *)
    logic [BRANCH_WIDTH-1:0] memory [2 * BRANCHES];

    always_ff @(posedge array_clk) begin
      if (write_enable)
        memory[{write_bank, write_position}] <= branch_skewed[j];
      read_address[j] <= {next_bank, next_step[0], 3'(j - next_step[3:1])};
    end

    assign bank_data[j] = memory[read_address[j]];
  end

  always_ff @(posedge array_clk) begin
    read_rotation <= next_step[3:1];
    read_high <= next_step[0];
  end

  // one element every two cycles into the core, low half first
  localparam int SIDE_WIDTH = 7;

  logic [HALF-1:0][BRANCH_WIDTH-1:0] half_data;
  logic [HALF-1:0][BRANCH_WIDTH-1:0] low_data;
  logic [BRANCHES-1:0][BRANCH_WIDTH-1:0] core_branch;
  logic core_valid;
  logic core_imaginary;
  logic [2:0] core_element;
  logic core_bank;
  frame_tag_t [1:0] tag_store;
  logic [ELEMENTS-1:0] valid_store [2];
  logic [SIDE_WIDTH-1:0] core_side;

  dft_rotator #(
    .LANES(ELEMENTS),
    .WIDTH(BRANCH_WIDTH)
  ) read_skew (
    .amount(read_rotation),
    .in_lane(bank_data),
    .out_lane(half_data)
  );

  always_ff @(posedge array_clk) begin
    if (array_reset) begin
      core_valid <= 1'b0;
      core_imaginary <= 1'b0;
    end else if (reading && read_high) begin
      core_valid <= 1'b1;
      core_imaginary <= 1'b0;
    end else begin
      core_valid <= core_valid && !core_imaginary;
      core_imaginary <= 1'b1;
    end
    if (reading && !read_high)
      low_data <= half_data;
    if (reading && read_high) begin
      core_branch <= {half_data, low_data};
      core_element <= read_rotation;
      core_bank <= read_bank;
    end
  end

  always_ff @(posedge array_clk)
    if (frame_done) begin
      tag_store[write_bank] <= frame_tag;
      valid_store[write_bank] <= frame_tag.element_valid;
    end

  assign core_side = {core_valid, core_imaginary, core_element, core_bank, valid_store[core_bank][core_element]};

  // transform
  logic [SUBBANDS-1:0][SUBBAND_WIDTH-1:0] bin;
  logic [SUBBANDS-1:0] bin_clamped;
  logic [SIDE_WIDTH-1:0] bin_side;
  logic bin_valid;
  logic bin_imaginary;
  logic [2:0] bin_element;
  logic bin_bank;
  logic bin_element_valid;

  dft_core #(
    .SIDE_WIDTH(SIDE_WIDTH)
  ) core (
    .array_clk,
    .array_reset,
    .in_imaginary(core_imaginary),
    .in_branch(core_branch),
    .in_side(core_side),
    .out_bin(bin),
    .out_clamped(bin_clamped),
    .out_side(bin_side)
  );

  assign {bin_valid, bin_imaginary, bin_element, bin_bank, bin_element_valid} = bin_side;

  // output corner turn
  logic output_bank;
  logic [ELEMENTS-1:0][SUBBAND_WIDTH-1:0] bin_rotated;
  logic bin_saturated;
  logic frame_saturated;
  logic output_start;

  for (genvar parity = 0; parity < 2; parity++) begin : bin_skew
    logic [GROUP-1:0][SUBBAND_WIDTH-1:0] parity_bin;

    for (genvar k = 0; k < GROUP; k++) begin : pick
      assign parity_bin[k] = bin[2 * k + parity];
    end

    dft_rotator #(
      .LANES(GROUP),
      .WIDTH(SUBBAND_WIDTH)
    ) skew (
      .amount(2'(2'd0 - bin_element[1:0])),
      .in_lane(parity_bin),
      .out_lane(bin_rotated[GROUP*parity+:GROUP])
    );
  end

  assign bin_saturated = bin_valid && bin_element_valid && (bin_clamped != '0);
  assign output_start = bin_valid && !bin_imaginary && bin_element == 3'(ELEMENTS - 1);

  always_ff @(posedge array_clk) begin
    if (array_reset) begin
      output_bank <= 1'b0;
      frame_saturated <= 1'b0;
    end else if (bin_valid) begin
      if (bin_imaginary && bin_element == 3'(ELEMENTS - 1))
        output_bank <= !output_bank;
      if (!bin_imaginary && bin_element == '0)
        frame_saturated <= bin_saturated;
      else
        frame_saturated <= frame_saturated || bin_saturated;
    end
  end

  logic [3:0] output_step;
  logic output_read_bank;
  logic [3:0] next_output_step;
  logic next_output_bank;
  logic output_parity;
  logic [1:0] output_rotation;
  logic [ELEMENTS-1:0][3:0] output_address;
  logic [ELEMENTS-1:0][SUBBAND_WIDTH-1:0] bank_i;
  logic [ELEMENTS-1:0][SUBBAND_WIDTH-1:0] bank_q;
  logic tag_pending;
  logic tag_bank;
  frame_tag_t output_tag;

  assign output_tag = tag_store[tag_bank];

  assign next_output_step = output_start ? 4'd0 : output_step + 4'd1;
  assign next_output_bank = output_start ? output_bank : output_read_bank;

  always_ff @(posedge array_clk) begin
    if (array_reset) begin
      output_step <= '0;
      output_read_bank <= 1'b0;
      tag_pending <= 1'b0;
    end else begin
      output_step <= next_output_step;
      output_read_bank <= next_output_bank;
      tag_pending <= output_start;
    end
    output_parity <= next_output_step[1];
    output_rotation <= next_output_step[3:2];
    if (output_start)
      tag_bank <= bin_bank;
  end

  for (genvar b = 0; b < ELEMENTS; b++) begin : output_bank_memory
    localparam int POSITION = b % GROUP;
    (* ram_style = "distributed" *)
    logic [SUBBAND_WIDTH-1:0] memory_i [2 * ELEMENTS];
    (* ram_style = "distributed" *)
    logic [SUBBAND_WIDTH-1:0] memory_q [2 * ELEMENTS];

    always_ff @(posedge array_clk) begin
      if (bin_valid && !bin_imaginary)
        memory_i[{output_bank, bin_element}] <= bin_rotated[b];
      if (bin_valid && bin_imaginary)
        memory_q[{output_bank, bin_element}] <= bin_rotated[b];
      output_address[b] <= {next_output_bank, next_output_step[0], 2'(POSITION - next_output_step[3:2])};
    end

    assign bank_i[b] = memory_i[output_address[b]];
    assign bank_q[b] = memory_q[output_address[b]];
  end

  logic [GROUP-1:0][SUBBAND_WIDTH-1:0] parity_i;
  logic [GROUP-1:0][SUBBAND_WIDTH-1:0] parity_q;
  logic [GROUP-1:0][SUBBAND_WIDTH-1:0] aligned_i;
  logic [GROUP-1:0][SUBBAND_WIDTH-1:0] aligned_q;

  assign parity_i = output_parity ? bank_i[ELEMENTS-1:GROUP] : bank_i[GROUP-1:0];
  assign parity_q = output_parity ? bank_q[ELEMENTS-1:GROUP] : bank_q[GROUP-1:0];

  dft_rotator #(
    .LANES(GROUP),
    .WIDTH(SUBBAND_WIDTH)
  ) i_skew (
    .amount(output_rotation),
    .in_lane(parity_i),
    .out_lane(aligned_i)
  );

  dft_rotator #(
    .LANES(GROUP),
    .WIDTH(SUBBAND_WIDTH)
  ) q_skew (
    .amount(output_rotation),
    .in_lane(parity_q),
    .out_lane(aligned_q)
  );

  always_ff @(posedge array_clk) begin
    out_subband_i <= aligned_i;
    out_subband_q <= aligned_q;
  end

  always_ff @(posedge array_clk) begin
    if (array_reset) begin
      out_first <= 1'b0;
      out_tag <= '0;
    end else begin
      out_first <= tag_pending;
      if (tag_pending) begin
        out_tag <= output_tag;
        out_tag.channel_saturated <= output_tag.channel_saturated || frame_saturated || bin_saturated;
      end
    end
  end

endmodule
