module power_monitor
  import ussuri_pkg::*;
(
  input  logic array_clk,
  input  logic power_on_reset,
  input  logic array_reset,
  input  logic epoch_start,

  input  logic [BEAMS-1:0] beam_first,
  input  logic [BEAMS-1:0] beam_valid,
  input  logic [BEAMS-1:0][$clog2(SUBBANDS)-1:0] beam_subband,
  input  logic [BEAMS-1:0][BEAM_WIDTH-1:0] beam_i,
  input  logic [BEAMS-1:0][BEAM_WIDTH-1:0] beam_q,
  input  logic beam_bank,
  input  logic [BEAMS-1:0][$clog2(POINTINGS)-1:0] beam_pointing,
  input  frame_tag_t beam_tag,

  input  logic [15:0] frames,
  input  logic frames_written,

  input  logic read_start,
  input  logic read_enable,
  input  logic [5:0] read_word,
  output logic [31:0] read_data,

  output logic [31:0] period_number
);

  localparam int POINTING_WIDTH = $clog2(POINTINGS);
  localparam int INDEX_WIDTH = $clog2(SUBBANDS);
  localparam int SQUARE_WIDTH = 2 * BEAM_WIDTH - 1;
  localparam int TERM_WIDTH = SQUARE_WIDTH + 1;
  localparam int INTEGRATOR_WIDTH = 40;
  localparam int FRAME_NUMBER_WIDTH = TIMESTAMP_WIDTH - 4;
  localparam int BANKS = 3;
  localparam int TERM_DELAY = 4;
  localparam int HEADER_WORDS = 5;
  localparam logic [15:0] DEFAULT_FRAMES = 16'd6250;

  // The integrators and results survive an array reset, so the reset is taken
  // through a synchronizer and every input is registered before it is used.
  logic reset_seen;

  sync_bit reset_synchronizer (
    .clk  (array_clk),
    .reset(power_on_reset),
    .d    (array_reset),
    .q    (reset_seen)
  );

  // stage 1: registered inputs
  logic [BEAMS-1:0] first_1;
  logic [BEAMS-1:0] valid_1;
  logic [BEAMS-1:0][INDEX_WIDTH-1:0] subband_1;
  logic [BEAMS-1:0][BEAM_WIDTH-1:0] i_1;
  logic [BEAMS-1:0][BEAM_WIDTH-1:0] q_1;
  logic bank_1;
  logic [BEAMS-1:0][POINTING_WIDTH-1:0] pointing_1;
  frame_tag_t tag_1;
  logic written_1;
  logic [15:0] frames_1;

  always_ff @(posedge array_clk) begin
    subband_1 <= beam_subband;
    i_1 <= beam_i;
    q_1 <= beam_q;
    bank_1 <= beam_bank;
    pointing_1 <= beam_pointing;
    tag_1 <= beam_tag;
    frames_1 <= frames;
  end

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      first_1 <= '0;
      valid_1 <= '0;
      written_1 <= 1'b0;
    end else begin
      first_1 <= beam_first;
      valid_1 <= beam_valid;
      written_1 <= frames_written;
    end

  logic cancel;
  logic unused_tag;

  // epoch_start comes a cycle after the sync cycle, in step with stage 1
  assign cancel = epoch_start || reset_seen;
  assign unused_tag = tag_1.channel_saturated;

  // frame arrival: a frame counts when both beams deliver subbands 0 to 7 in
  // one epoch; one cut by a new epoch or an array reset is dropped
  logic waiting;
  logic arriving;
  logic [BEAMS-1:0][SUBBANDS-1:0] mask;
  logic [BEAMS-1:0][SUBBANDS-1:0] mask_next;
  logic accept;
  logic arrived;
  logic [TERM_DELAY-1:1] complete;

  for (genvar b = 0; b < BEAMS; b++) begin : arrival
    logic [SUBBANDS-1:0] received;

    assign received = valid_1[b] ? SUBBANDS'(1) << subband_1[b] : '0;
    assign mask_next[b] = first_1[b] ? received : mask[b] | received;
  end

  assign accept = first_1[0] && !tag_1.idle && (!waiting || tag_1.epoch_first) && !cancel;
  assign arrived = (arriving || accept) && !cancel && mask_next[0] == '1 && mask_next[1] == '1 &&
                   (valid_1 != '0);

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      waiting <= 1'b1;
      arriving <= 1'b0;
      mask <= '0;
      complete <= '0;
    end else begin
      mask <= mask_next;
      if (cancel)
        waiting <= 1'b1;
      else if (accept && tag_1.epoch_first)
        waiting <= 1'b0;
      if (cancel || arrived)
        arriving <= 1'b0;
      else if (first_1[0])
        arriving <= accept;
      complete <= {complete[TERM_DELAY-2:1], arrived};
    end

  // POWER_FRAMES: the third frame that starts after a write ends the period,
  // and the new N applies from the next frame, whose phase is found by a
  // serial remainder of its frame number in the meantime
  logic [15:0] frames_pending;
  logic counting;
  logic [1:0] counted;
  logic arriving_effect;
  logic dividing;
  logic [5:0] divide_step;
  logic [FRAME_NUMBER_WIDTH-1:0] dividend;
  logic [16:0] remainder;
  logic [16:0] remainder_shifted;
  logic count_frame;
  logic unused_remainder;

  assign count_frame = accept && !tag_1.epoch_first && counting && !written_1;
  assign remainder_shifted = {remainder[15:0], dividend[FRAME_NUMBER_WIDTH-1]};
  assign unused_remainder = remainder[16];

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      frames_pending <= DEFAULT_FRAMES;
      counting <= 1'b0;
      counted <= '0;
      arriving_effect <= 1'b0;
      dividing <= 1'b0;
      divide_step <= '0;
      dividend <= '0;
      remainder <= '0;
    end else begin
      if (written_1) begin
        frames_pending <= frames_1 == 16'd0 ? 16'd1 : frames_1;
        counting <= 1'b1;
        counted <= '0;
        dividing <= 1'b0;
      end else if (cancel || (accept && tag_1.epoch_first)) begin
        counting <= 1'b0;
        dividing <= 1'b0;
      end else if (count_frame) begin
        counted <= counted + 2'd1;
        if (counted == 2'd2)
          counting <= 1'b0;
      end
      if (first_1[0])
        arriving_effect <= count_frame && counted == 2'd2;

      if (count_frame && counted == 2'd0) begin
        dividing <= 1'b1;
        divide_step <= 6'(FRAME_NUMBER_WIDTH);
        dividend <= tag_1.timestamp[TIMESTAMP_WIDTH-1:4] + FRAME_NUMBER_WIDTH'(3);
        remainder <= '0;
      end else if (dividing && divide_step != '0) begin
        divide_step <= divide_step - 6'd1;
        dividend <= dividend << 1;
        remainder <= remainder_shifted >= {1'b0, frames_pending} ?
                     remainder_shifted - {1'b0, frames_pending} : remainder_shifted;
      end
    end

  // frame taken at its first cycle, held for its commit
  logic [TIMESTAMP_WIDTH-1:0] arriving_timestamp;
  logic arriving_bank;
  logic [BEAMS-1:0][POINTING_WIDTH-1:0] arriving_pointing;
  logic [ELEMENTS-1:0] arriving_valid;
  logic arriving_epoch_first;
  logic [TIMESTAMP_WIDTH-1:0] frame_timestamp;
  logic frame_bank;
  logic [BEAMS-1:0][POINTING_WIDTH-1:0] frame_pointing;
  logic [ELEMENTS-1:0] frame_valid;
  logic frame_epoch_first;
  logic frame_effect;

  always_ff @(posedge array_clk) begin
    if (first_1[0]) begin
      arriving_timestamp <= tag_1.timestamp;
      arriving_bank <= bank_1;
      arriving_pointing <= pointing_1;
      arriving_valid <= tag_1.element_valid;
      arriving_epoch_first <= tag_1.epoch_first;
    end
    if (arrived) begin
      frame_timestamp <= arriving_timestamp;
      frame_bank <= arriving_bank;
      frame_pointing <= arriving_pointing;
      frame_valid <= arriving_valid;
      frame_epoch_first <= arriving_epoch_first;
      frame_effect <= arriving_effect;
    end
  end

  // Passes: a frame's commit adds its 16 terms, and a publication writes the
  // integrators to a result bank and clears them. Each beam's integrators
  // rotate through one adder, one integrator per two cycles, and each result
  // takes two writes (bits 31:0, then 39:32), so a pass is 16 steps and its
  // last write falls in the first step of the next pass. Frames arrive every
  // 16 cycles or more, so a commit never waits for more than one pass.
  logic commit_waiting;
  logic end_request;
  logic pass_active;
  logic [3:0] pass_step;
  logic pass_free;
  logic pass_add;
  logic pass_publish;
  logic tail;
  logic [1:0] tail_bank;
  logic start_commit;
  logic start_publish;

  // period in progress, and the set on its way to a bank
  logic [15:0] period_frames;
  logic [TIMESTAMP_WIDTH-1:0] period_first;
  logic period_bank;
  logic [BEAMS-1:0][POINTING_WIDTH-1:0] period_pointing;
  logic [2:0] period_flags;
  logic [15:0] frames_active;
  logic [15:0] phase;
  logic [31:0] published;
  logic [TIMESTAMP_WIDTH-1:0] outgoing_first;
  logic [2:0] outgoing_flags;
  logic [15:0] outgoing_frames;
  logic outgoing_bank;

  // Three banks: the one read, the latest complete one and the one written
  // are always different. The written bank is chosen in the first step of a
  // pass, when the set of the pass before has become the latest.
  logic [1:0] read_bank;
  logic [1:0] latest_bank;
  logic [1:0] write_bank;
  logic [1:0] latest_now;
  logic [1:0] free_bank;

  // The decisions for the frame to commit are registered every cycle. Their
  // inputs change only at a frame's arrival or at a pass start, and a commit
  // starts at least three cycles after the one and 16 after the other.
  logic [15:0] frame_phase;
  logic [15:0] frame_frames;
  logic frame_ends;
  logic [15:0] frame_phase_next;
  logic [2:0] frame_flags;

  assign frame_phase = frame_epoch_first ? 16'd0 : phase;
  assign frame_frames = frame_epoch_first ? frames_pending : frames_active;

  always_ff @(posedge array_clk) begin
    frame_ends <= frame_phase == frame_frames - 16'd1 || frame_effect;
    frame_phase_next <= frame_effect ? remainder[15:0] :
                        frame_phase == frame_frames - 16'd1 ? 16'd0 : frame_phase + 16'd1;
    frame_flags <= {frame_valid != '1,
                    period_frames != '0 && frame_pointing != period_pointing,
                    period_frames != '0 && frame_bank != period_bank};
  end

  assign pass_free = !pass_active || pass_step == 4'd15;
  assign start_commit = (complete[TERM_DELAY-1] || commit_waiting) && pass_free;
  assign start_publish = complete == '0 && !commit_waiting && pass_free && end_request && period_frames != '0;
  assign latest_now = tail ? tail_bank : latest_bank;
  assign free_bank = read_bank != latest_now ? 2'd3 - read_bank - latest_now :
                     latest_now == 2'd2 ? 2'd0 : latest_now + 2'd1;

  // header words of every bank: period, first index, flags, frames, bank
  logic [31:0] header_period [BANKS];
  logic [TIMESTAMP_WIDTH-1:0] header_first [BANKS];
  logic [2:0] header_flags [BANKS];
  logic [15:0] header_frames [BANKS];
  logic header_bank [BANKS];

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      commit_waiting <= 1'b0;
      end_request <= 1'b0;
      pass_active <= 1'b0;
      pass_step <= '0;
      pass_add <= 1'b0;
      pass_publish <= 1'b0;
      tail <= 1'b0;
      tail_bank <= '0;
      period_frames <= '0;
      period_first <= '0;
      period_bank <= 1'b0;
      period_pointing <= '0;
      period_flags <= '0;
      frames_active <= DEFAULT_FRAMES;
      phase <= '0;
      published <= '0;
      outgoing_first <= '0;
      outgoing_flags <= '0;
      outgoing_frames <= '0;
      outgoing_bank <= 1'b0;
      read_bank <= '0;
      latest_bank <= '0;
      write_bank <= 2'd1;
      period_number <= '0;
      for (int k = 0; k < BANKS; k++) begin
        header_period[k] <= '0;
        header_first[k] <= '0;
        header_flags[k] <= '0;
        header_frames[k] <= '0;
        header_bank[k] <= 1'b0;
      end
    end else begin
      commit_waiting <= (complete[TERM_DELAY-1] || commit_waiting) && !start_commit;
      if (cancel)
        end_request <= 1'b1;
      else if (start_publish || (pass_free && complete == '0 && !commit_waiting && period_frames == '0))
        end_request <= 1'b0;

      // pass sequence
      if (start_commit || start_publish) begin
        pass_active <= 1'b1;
        pass_step <= '0;
        pass_add <= start_commit;
        pass_publish <= start_publish || frame_ends;
      end else if (pass_active) begin
        pass_step <= pass_step + 4'd1;
        if (pass_step == 4'd15)
          pass_active <= 1'b0;
      end
      tail <= pass_active && pass_step == 4'd15 && pass_publish;
      if (pass_step == 4'd15)
        tail_bank <= write_bank;

      // period in progress
      if (start_commit) begin
        if (frame_epoch_first || frame_effect)
          frames_active <= frames_pending;
        phase <= frame_phase_next;
        if (period_frames == '0) begin
          period_first <= frame_timestamp;
          period_bank <= frame_bank;
          period_pointing <= frame_pointing;
        end
        if (frame_ends) begin
          period_frames <= '0;
          period_flags <= '0;
          outgoing_first <= period_frames == '0 ? frame_timestamp : period_first;
          outgoing_flags <= period_flags | frame_flags;
          outgoing_frames <= period_frames + 16'd1;
          outgoing_bank <= period_frames == '0 ? frame_bank : period_bank;
        end else begin
          period_frames <= period_frames + 16'd1;
          period_flags <= period_flags | frame_flags;
        end
      end else if (start_publish) begin
        period_frames <= '0;
        period_flags <= '0;
        outgoing_first <= period_first;
        outgoing_flags <= period_flags;
        outgoing_frames <= period_frames;
        outgoing_bank <= period_bank;
      end

      // bank and header of a publication, in its first step
      if (pass_active && pass_step == 4'd0 && pass_publish) begin
        write_bank <= free_bank;
        published <= published + 32'd1;
        header_period[free_bank] <= published + 32'd1;
        header_first[free_bank] <= outgoing_first;
        header_flags[free_bank] <= outgoing_flags;
        header_frames[free_bank] <= outgoing_frames;
        header_bank[free_bank] <= outgoing_bank;
      end

      // the set is complete after its last write
      if (tail) begin
        latest_bank <= tail_bank;
        period_number <= header_period[tail_bank];
      end
      if (read_start)
        read_bank <= latest_now;
    end

  // squares, integrators and result memories, one of each per beam
  logic [3:0] result_address;
  logic result_write;
  logic result_high;
  logic [BEAMS-1:0][31:0] result_read;
  logic [3:0] read_offset;
  logic [1:0] read_bank_now;

  assign result_high = !pass_step[0];
  assign result_write = (pass_active && pass_publish && (pass_step[0] || pass_step != '0)) || tail;
  assign result_address = tail ? {3'd7, 1'b1} : {pass_step[3:1] - 3'(result_high), result_high};

  for (genvar b = 0; b < BEAMS; b++) begin : beam
    // squares: one multiplier, I in the first cycle and Q in the next
    logic signed [BEAM_WIDTH-1:0] operand;
    logic signed [BEAM_WIDTH-1:0] q_held;
    logic signed [2*BEAM_WIDTH-1:0] product;
    logic [SQUARE_WIDTH-1:0] i_square;
    logic [TERM_WIDTH-1:0] term;
    logic [TERM_DELAY:2] term_valid;
    logic [INDEX_WIDTH-1:0] term_subband [2:TERM_DELAY];
    logic unused_sign;

    always_ff @(posedge array_clk) begin
      if (valid_1[b])
        q_held <= q_1[b];
      operand <= valid_1[b] ? i_1[b] : q_held;
      product <= operand * operand;
      i_square <= product[SQUARE_WIDTH-1:0];
    end

    // squares of 12-bit values are below 2**22, so bit 23 is always clear
    assign unused_sign = product[2*BEAM_WIDTH-1];
    assign term = TERM_WIDTH'(i_square) + TERM_WIDTH'(product[SQUARE_WIDTH-1:0]);

    always_ff @(posedge array_clk or posedge power_on_reset)
      if (power_on_reset)
        term_valid <= '0;
      else
        term_valid <= {term_valid[TERM_DELAY-1:2], valid_1[b]};

    always_ff @(posedge array_clk) begin
      term_subband[2] <= subband_1[b];
      for (int s = 3; s <= TERM_DELAY; s++)
        term_subband[s] <= term_subband[s - 1];
    end

    // one term per subband of the frame being completed
    logic [TERM_WIDTH-1:0] term_buffer [SUBBANDS];

    always_ff @(posedge array_clk)
      if (term_valid[TERM_DELAY])
        term_buffer[term_subband[TERM_DELAY]] <= term;

    // integrators, rotating through one adder
    logic [INTEGRATOR_WIDTH-1:0] integrator [SUBBANDS];
    logic [INTEGRATOR_WIDTH-1:0] sum;
    logic [TERM_WIDTH-1:0] addend;

    assign addend = pass_add ? term_buffer[pass_step[3:1]] : '0;

    always_ff @(posedge array_clk or posedge power_on_reset)
      if (power_on_reset) begin
        for (int s = 0; s < SUBBANDS; s++)
          integrator[s] <= '0;
        sum <= '0;
      end else if (pass_active) begin
        if (!pass_step[0])
          sum <= integrator[0] + INTEGRATOR_WIDTH'(addend);
        else begin
          for (int s = 0; s < SUBBANDS - 1; s++)
            integrator[s] <= integrator[s + 1];
          integrator[SUBBANDS - 1] <= pass_publish ? '0 : sum;
        end
      end

    // results of the three banks, two words per integrator
    (* ram_style = "block" *) logic [31:0] result [64];
    logic [5:0] write_address;

    initial
      for (int i = 0; i < 64; i++)
        result[i] = '0;

    assign write_address = {tail ? tail_bank : write_bank, result_address};

    always_ff @(posedge array_clk)
      if (result_write)
        result[write_address] <= result_high ? 32'(sum[INTEGRATOR_WIDTH-1:32]) : sum[31:0];

    always_ff @(posedge array_clk)
      result_read[b] <= result[{read_bank_now, read_offset}];
  end

  // read: words 0 to 4 from the header, 5 to 36 from the results, two cycles
  logic [5:0] result_word;
  logic [1:0] read_select;
  logic [31:0] header_word;
  logic [TIMESTAMP_WIDTH-1:0] first_now;
  logic unused_read;

  assign first_now = header_first[read_bank_now];
  assign unused_read = result_word[5];

  assign read_bank_now = read_start ? latest_now : read_bank;
  assign result_word = read_word - 6'd5;
  assign read_offset = {result_word[3:1], result_word[0]};

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      read_select <= '0;
      header_word <= '0;
      read_data <= '0;
    end else begin
      read_select <= !read_enable || read_word > 6'd36 ? 2'd0 :
                     read_word < 6'(HEADER_WORDS) ? 2'd1 : {1'b1, result_word[4]};
      case (read_word[2:0])
        3'd0:    header_word <= header_period[read_bank_now];
        3'd1:    header_word <= first_now[31:0];
        3'd2:    header_word <= {13'd0, header_flags[read_bank_now], first_now[47:32]};
        3'd3:    header_word <= {16'd0, header_frames[read_bank_now]};
        default: header_word <= {31'd0, header_bank[read_bank_now]};
      endcase
      case (read_select)
        2'd0:    read_data <= '0;
        2'd1:    read_data <= header_word;
        2'd2:    read_data <= result_read[0];
        default: read_data <= result_read[1];
      endcase
    end

endmodule
