module output_framer
  import ussuri_pkg::*;
(
  input  logic array_clk,
  input  logic array_reset,
  input  logic output_reset,

  input  logic epoch_set,
  input  logic epoch_start,
  input  logic [47:0] epoch_cycle,

  input  logic [BEAMS-1:0] beam_first,
  input  logic [BEAMS-1:0][BEAM_WIDTH-1:0] beam_i,
  input  logic [BEAMS-1:0][BEAM_WIDTH-1:0] beam_q,
  input  logic beam_bank,
  input  logic [BEAMS-1:0][$clog2(POINTINGS)-1:0] beam_pointing,
  input  logic [BEAMS-1:0][3:0] beam_shift,
  input  logic [BEAMS-1:0] beam_saturated,
  input  frame_tag_t beam_tag,
  input  logic [7:0] beam_epoch,
  input  logic beam_switched,

  input  logic idle_bank,
  input  logic [BEAMS-1:0][$clog2(POINTINGS)-1:0] idle_pointing,
  input  logic [BEAMS-1:0][3:0] idle_shift,
  input  logic [7:0] idle_epoch,

  input  logic aligned_a,
  input  logic aligned_b,
  input  logic phase_alarm_a,
  input  logic phase_alarm_b,
  input  logic sync_mismatch,
  input  logic activation_pending,

  output logic frame_lost,
  output logic output_underrun,
  output logic output_aligned,

  input  logic output_clk,
  output logic divider_reset,
  output logic divider_align,
  output logic serializer_reset,
  output logic word_shift,
  output logic [7:0][3:0] data_word,
  output logic [3:0] frame_word
);

  localparam int BEAM_CYCLE = FILTER_CYCLE + FILTER_LATENCY + DFT_LATENCY + BEAMFORMER_LATENCY;
  localparam int FRAME_LEAD = SLOT_CYCLE - BEAM_CYCLE;
  localparam int SLOT_PHASE = FRAME_LEAD % 16;
  localparam int PAYLOAD_WIDTH = 4 * BEAM_WIDTH;
  localparam int FIELD_WIDTH = 96;
  localparam int STATUS_WIDTH = 16;
  localparam int EPOCH_WIDTH = 8;
  localparam int HEADER_WIDTH = 384;
  localparam int WORDS = 12;
  localparam int HEADER_WORDS = 6;

  // The write pointer of a slot moves 21 cycles after its beamformer frame
  // starts, and the read side checks it through a two-flop synchronizer 4 or
  // 5 cycles before the slot, so a lead of 30 cycles leaves 13 ns of margin.
  if (FRAME_LEAD < 30 || FRAME_LEAD > 31 || SLOT_CYCLE % 2 != 0 || SLOT_CYCLE > 255) begin : schedule_check
    $error("SLOT_CYCLE must be even, below 256 and 30 or 31 cycles after the beamformer output");
  end

  // frame schedule, phase 0 when the beamformer frame starts
  logic epoch_running;
  logic epoch_restart;
  logic [3:0] phase;
  logic frame_boundary;
  logic reference_odd;
  logic frame_allowed;
  logic slot_allowed;
  logic start_allowed;
  logic beam_reached;
  logic slot_reached;

  assign epoch_restart = epoch_start;
  assign frame_boundary = (phase == 4'd0) && !epoch_restart;
  assign reference_odd = phase[0] ^ 1'(FRAME_LEAD % 2);
  assign frame_allowed = epoch_running && beam_reached;
  assign slot_allowed = epoch_running && slot_reached;
  assign start_allowed = epoch_running ? frame_allowed : !epoch_set;

  // The framer follows a new epoch from epoch_start, which comes in the cycle
  // after the sync cycle. The phase counter is loaded for the cycle after,
  // and the boundary is blanked in the one cycle whose phase may still be the
  // old epoch's.
  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      epoch_running <= 1'b0;
      phase <= '0;
    end else begin
      epoch_running <= epoch_restart || (epoch_running && epoch_set);
      phase <= epoch_restart ? 4'(1 - BEAM_CYCLE) : phase + 4'd1;
    end

  // The epoch count runs up from 0, so the first match of its low byte is the
  // cycle itself, and the sticky flags replace two 48-bit compares that sat in
  // front of the frame buffer's write port.
  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      beam_reached <= 1'b0;
      slot_reached <= 1'b0;
    end else if (epoch_restart) begin
      beam_reached <= 1'b0;
      slot_reached <= 1'b0;
    end else begin
      beam_reached <= beam_reached || epoch_cycle[7:0] == 8'(BEAM_CYCLE - 1);
      slot_reached <= slot_reached || epoch_cycle[7:0] == 8'(SLOT_CYCLE - 1);
    end

  // output domain start, divider phase and run
  logic output_reset_array;
  logic output_hold;
  logic run;
  logic shift_request;
  logic frame_enable;
  logic first_frame;
  logic running;
  logic output_toggle;

  sync_reset output_reset_sync (
    .clk(array_clk),
    .reset_in(output_reset),
    .reset_out(output_reset_array)
  );

  output_sequencer #(.FRAME_LEAD(FRAME_LEAD)) sequencer (
    .array_clk,
    .array_reset,
    .hold_request(output_reset_array),
    .reference_odd,
    .frame_boundary,
    .start_allowed,
    .restart(epoch_restart),
    .output_toggle,
    .divider_reset,
    .divider_align,
    .output_hold,
    .run,
    .word_shift(shift_request),
    .frame_enable,
    .first_frame,
    .running,
    .output_aligned
  );

  // frames in assembly: current started at the last phase 0, previous 16 cycles before
  logic take_data;
  logic data_now;
  logic current_enable;
  logic current_data;
  logic [1:0] current_entry;
  logic previous_enable;
  logic previous_data;
  logic [1:0] previous_entry;

  assign take_data = frame_boundary && frame_allowed && beam_first[0] && beam_first[1] && !beam_tag.idle;
  assign data_now = frame_boundary ? take_data : current_data;

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      current_enable <= 1'b0;
      previous_enable <= 1'b0;
      current_data <= 1'b0;
      previous_data <= 1'b0;
      current_entry <= '0;
      previous_entry <= '0;
    end else if (frame_boundary) begin
      current_enable <= frame_enable;
      previous_enable <= current_enable && running;
      current_data <= take_data;
      previous_data <= current_data;
      current_entry <= first_frame ? 2'd0 : current_entry + 2'd1;
      previous_entry <= current_entry;
    end else if (!running) begin
      current_enable <= 1'b0;
      previous_enable <= 1'b0;
    end

  // payload, subband s arriving in phase 2s
  logic [SUBBANDS-1:0][PAYLOAD_WIDTH-1:0] payload;
  logic [PAYLOAD_WIDTH-1:0] payload_word;
  logic [PAYLOAD_WIDTH-1:0] arriving;

  assign arriving = data_now ? {beam_i[0], beam_q[0], beam_i[1], beam_q[1]} : '0;

  always_ff @(posedge array_clk)
    if (!phase[0]) begin
      payload_word <= arriving;
      for (int subband = 0; subband < SUBBANDS; subband++)
        if (phase[3:1] == 3'(subband))
          payload[subband] <= arriving;
    end

  // header fields, taken at phase 0; status and a copy of the fields in phase 14
  logic [FIELD_WIDTH-1:0] fields;
  logic channel_saturated;
  logic [EPOCH_WIDTH-1:0] epoch_field;
  logic switched;
  logic [FIELD_WIDTH-1:0] header_fields;
  logic [EPOCH_WIDTH-1:0] header_epoch;
  logic [STATUS_WIDTH-1:0] status;
  logic mismatch_seen;

  always_ff @(posedge array_clk)
    if (frame_boundary) begin
      if (take_data)
        fields <= {HEADER_MARKER, beam_tag.timestamp, beam_tag.element_valid, beam_bank, beam_pointing[0], 1'b0,
                   beam_pointing[1], beam_shift[0], beam_shift[1]};
      else
        fields <= {HEADER_MARKER, 48'h0, 8'h0, idle_bank, idle_pointing[0], 1'b0, idle_pointing[1], idle_shift[0],
                   idle_shift[1]};
      channel_saturated <= take_data && beam_tag.channel_saturated;
      epoch_field <= take_data ? beam_epoch : idle_epoch;
      switched <= take_data && beam_switched;
    end

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset)
      mismatch_seen <= 1'b0;
    else if (phase == 4'd14)
      mismatch_seen <= 1'b0;
    else if (sync_mismatch)
      mismatch_seen <= 1'b1;

  always_ff @(posedge array_clk)
    if (phase == 4'd14) begin
      header_fields <= fields;
      header_epoch <= epoch_field;
      status <= {!current_data, aligned_a, aligned_b, phase_alarm_a, phase_alarm_b, mismatch_seen || sync_mismatch,
                 current_data && beam_saturated[0], current_data && beam_saturated[1], channel_saturated,
                 activation_pending, switched, 5'b0};
    end

  // Check code over the payload and then H[383:32]. The payload register is
  // stepped 48 bits at a time; the header's share is formed separately from a
  // zero register, and the two are joined in phase 0 by linearity.
  logic [31:0] payload_crc;
  logic [31:0] payload_crc_next;
  logic [31:0] header_crc;
  logic [31:0] header_crc_held;
  logic [31:0] status_crc;
  logic [31:0] check_code;

  crc32_linear #(.DATA_WIDTH(PAYLOAD_WIDTH), .ZEROS(0)) payload_step (
    .state((phase == 4'd1) ? 32'hFFFFFFFF : payload_crc),
    .data(payload_word),
    .result(payload_crc_next)
  );

  crc32_linear #(.DATA_WIDTH(FIELD_WIDTH + STATUS_WIDTH + EPOCH_WIDTH), .ZEROS(232)) header_share (
    .state(32'h0),
    .data({fields, 16'h0, epoch_field}),
    .result(header_crc)
  );

  crc32_linear #(.DATA_WIDTH(FIELD_WIDTH + STATUS_WIDTH), .ZEROS(240)) status_share (
    .state(payload_crc),
    .data({96'h0, status}),
    .result(status_crc)
  );

  always_ff @(posedge array_clk) begin
    if (phase[0])
      payload_crc <= payload_crc_next;
    header_crc_held <= header_crc;
    if (frame_boundary)
      check_code <= ~(status_crc ^ header_crc_held);
  end

  // slot words: word w holds slot bits 8w to 8w + 7 of each pair, first bit in bit 0
  logic [HEADER_WIDTH-1:0] header;
  logic [WORDS-1:0][31:0] word_low;
  logic [WORDS-1:0][31:0] word_high;

  assign header = {header_fields, status, header_epoch, 232'h0, check_code};

  function automatic logic [7:0] header_byte(input logic [HEADER_WIDTH-1:0] bits, input int pair, input int word);
    logic [7:0] value;
    for (int i = 0; i < 8; i++)
      value[i] = bits[HEADER_WIDTH - 1 - 48 * pair - 8 * word - i];
    return value;
  endfunction

  function automatic logic [7:0] payload_byte(input logic [PAYLOAD_WIDTH-1:0] bits, input int word);
    logic [7:0] value;
    for (int i = 0; i < 8; i++)
      value[i] = bits[PAYLOAD_WIDTH - 1 - 8 * word - i];
    return value;
  endfunction

  for (genvar word = 0; word < WORDS; word++) begin : slot_word
    for (genvar lane = 0; lane < 4; lane++) begin : lane_byte
      if (word < HEADER_WORDS) begin : header_lane
        assign word_low[word][8 * lane +: 8] = header_byte(header, (lane == 3) ? 7 : lane, word);
        assign word_high[word][8 * lane +: 8] = header_byte(header, (lane == 3) ? 3 : 4 + lane, word);
      end else begin : payload_lane
        assign word_low[word][8 * lane +: 8] = payload_byte(payload[lane], word - HEADER_WORDS);
        assign word_high[word][8 * lane +: 8] = payload_byte(payload[4 + lane], word - HEADER_WORDS);
      end
    end
  end

  // Write schedule by phase. Subbands 0 to 3 are complete in phase 7, the
  // status in phase 15 and the check code in phase 1 of the next frame, which
  // also writes the last words of the frame before. Pair 7's header words go
  // to the low block for that reason.
  logic low_write;
  logic [3:0] low_word;
  logic [1:0] low_entry;
  logic high_write;
  logic [3:0] high_word;
  logic [1:0] high_entry;

  always_comb begin
    low_write = 1'b0;
    low_word = '0;
    low_entry = current_entry;
    if (phase == 4'd0) begin
      low_write = current_enable;
      low_word = 4'd1;
    end else if (phase <= 4'd4) begin
      low_write = previous_enable;
      low_word = phase + 4'd1;
      low_entry = previous_entry;
    end else if (phase >= 4'd7 && phase <= 4'd12) begin
      low_write = current_enable;
      low_word = phase - 4'd1;
    end else if (phase == 4'd15) begin
      low_write = current_enable;
      low_word = 4'd0;
    end
    low_write = low_write && running;
  end

  always_comb begin
    high_write = 1'b0;
    high_word = '0;
    high_entry = current_entry;
    if (phase == 4'd0) begin
      high_write = current_enable;
      high_word = 4'd7;
    end else if (phase <= 4'd4) begin
      high_write = previous_enable;
      high_word = phase + 4'd7;
      high_entry = previous_entry;
    end else if (phase >= 4'd9 && phase <= 4'd14) begin
      high_write = current_enable;
      high_word = phase - 4'd9;
    end else if (phase == 4'd15) begin
      high_write = current_enable;
      high_word = 4'd6;
    end
    high_write = high_write && running;
  end

  // slots written, Gray coded for the read side
  logic [3:0] write_count;
  logic [3:0] write_count_next;
  logic [3:0] write_pointer_gray;

  assign write_count_next = write_count + 4'd1;

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      write_count <= '0;
      write_pointer_gray <= '0;
    end else if (!running) begin
      write_count <= '0;
      write_pointer_gray <= '0;
    end else if (phase == 4'd4 && previous_enable) begin
      write_count <= write_count_next;
      write_pointer_gray <= write_count_next ^ (write_count_next >> 1);
    end

  // frame buffer, one block for each half of the pairs
  logic [5:0] read_address;
  logic [31:0] read_low;
  logic [31:0] read_high;

  frame_buffer low_block (
    .write_clk(array_clk),
    .write_enable(low_write),
    .write_address({low_entry, low_word}),
    .write_data(word_low[low_word]),
    .read_clk(output_clk),
    .read_address,
    .read_data(read_low)
  );

  frame_buffer high_block (
    .write_clk(array_clk),
    .write_enable(high_write),
    .write_address({high_entry, high_word}),
    .write_data(word_high[high_word]),
    .read_clk(output_clk),
    .read_address,
    .read_data(read_high)
  );

  // output domain
  logic underrun_toggle;

  sync_reset serializer_reset_sync (
    .clk(output_clk),
    .reset_in(output_hold || output_reset),
    .reset_out(serializer_reset)
  );

  output_reader reader (
    .output_clk,
    .output_reset(serializer_reset),
    .run,
    .shift_request,
    .write_pointer_gray,
    .read_address,
    .read_data_low(read_low),
    .read_data_high(read_high),
    .output_toggle,
    .underrun_toggle,
    .word_shift,
    .data_word,
    .frame_word
  );

  // slots of the epoch that did not leave as data frames
  logic [1:0] underrun_seen;
  logic underrun_event;
  logic slot_start;
  logic slot_counted;
  logic slot_ok;
  logic slot_lost;

  sync_bit underrun_sync (
    .clk(array_clk),
    .reset(array_reset),
    .d(underrun_toggle),
    .q(underrun_seen[0])
  );

  assign underrun_event = underrun_seen[0] ^ underrun_seen[1];
  assign slot_start = (phase == 4'(SLOT_PHASE));

  // The sync cycle S was judged as a slot of the old epoch before epoch_start
  // came. In S + 1 that judgement is undone: the loss is dropped and S + 1 is
  // judged on its own. An old slot that starts in S + 1 is not counted,
  // because the restart cuts it.
  assign frame_lost = slot_lost && !epoch_start;

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      underrun_seen[1] <= 1'b0;
      output_underrun <= 1'b0;
      slot_lost <= 1'b0;
      slot_counted <= 1'b0;
      slot_ok <= 1'b0;
    end else begin
      underrun_seen[1] <= underrun_seen[0];
      output_underrun <= underrun_event;
      slot_lost <= 1'b0;
      if (slot_start) begin
        slot_lost <= slot_counted && !slot_ok && !epoch_start;
        slot_counted <= slot_allowed && !epoch_start;
        slot_ok <= run && previous_enable && previous_data;
      end else begin
        if (epoch_start)
          slot_counted <= 1'b0;
        if (!run || underrun_event)
          slot_ok <= 1'b0;
      end
    end

endmodule
