module control
  import ussuri_pkg::*;
(
  input  logic array_clk,
  input  logic array_reset,
  input  logic power_on_reset,
  input  logic array_pll_locked,
  input  logic board_sync,

  // register port
  input  logic        register_request,
  input  logic        register_write,
  input  logic [15:0] register_address,
  input  logic [31:0] register_write_data,
  output logic        register_ready,
  output logic        register_read_valid,
  output logic [31:0] register_read_data,

  // epoch and schedule
  output logic        epoch_set,
  output logic        epoch_start,
  output logic        sync_on_epoch,
  output logic [47:0] epoch_cycle,
  output logic        filter_first,
  output frame_tag_t  filter_tag,
  output logic        sync_mismatch,

  // beam configuration for the frame at the beamformer input
  output logic                                  frame_bank,
  output logic [BEAMS-1:0][$clog2(POINTINGS)-1:0] frame_pointing,
  output logic [BEAMS-1:0][3:0]                 frame_shift,
  output logic                                  activation_pending,

  // weight table write port
  output logic [BEAMS-1:0]                weight_write,
  output logic                            weight_bank,
  output logic [$clog2(POINTINGS)-1:0]    weight_pointing,
  output logic [$clog2(SUBBANDS)-1:0]     weight_subband,
  output logic [$clog2(ELEMENTS)-1:0]     weight_element,
  output logic [WEIGHT_WIDTH-1:0]         weight_i,
  output logic [WEIGHT_WIDTH-1:0]         weight_q,

  // converter and front end settings
  output logic                       dc_enable,
  output logic                       pattern_enable,
  output logic [ELEMENTS-1:0]        pattern_clear,
  output logic [ELEMENTS-1:0][3:0]   align_delay,
  output logic [1:0][1:0]            capture_phase,
  output logic [1:0][4:0]            sample_offset,
  output logic [4:0]                 reset_request,

  // status, index 0 converter A and 1 converter B
  input  logic [1:0]                 capture_locked,
  input  logic [1:0]                 capture_aligned,
  input  logic [1:0]                 phase_alarm,
  input  logic [1:0]                 underrun,
  input  logic [1:0]                 frame_lock_lost,
  input  logic [1:0]                 clock_lost_event,
  input  logic [1:0][3:0]            edge_map,
  input  logic [1:0][3:0]            recorded_edge_map,
  input  logic [1:0][31:0]           loss_index,
  input  logic [1:0][31:0]           join_index,
  input  logic [1:0][15:0]           training_status,
  input  logic [ELEMENTS-1:0][15:0]  pattern_errors,
  input  logic                       output_aligned,
  input  logic                       output_underrun,
  input  logic                       frame_lost
);

  localparam int BEAM_START = FILTER_CYCLE + FILTER_LATENCY + DFT_LATENCY;
  localparam int SCHEDULE_WIDTH = $clog2(BEAM_START + 1);
  localparam logic [SCHEDULE_WIDTH-1:0] SCHEDULE_LIMIT = SCHEDULE_WIDTH'(BEAM_START);

  // the first signals are decoded from epoch_cycle one cycle ahead
  localparam logic [SCHEDULE_WIDTH-1:0] FILTER_AHEAD = SCHEDULE_WIDTH'(FILTER_CYCLE - 1);
  localparam logic [SCHEDULE_WIDTH-1:0] BEAM_AHEAD = SCHEDULE_WIDTH'(BEAM_START - 1);
  localparam logic [47:0] FILTER_TIMESTAMP_OFFSET = 48'(FILTER_CYCLE - 1);

  // register addresses
  localparam logic [15:0] ADDRESS_IDENTITY = 16'h000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h002;
  localparam logic [15:0] ADDRESS_EVENTS = 16'h003;
  localparam logic [15:0] ADDRESS_RESET = 16'h004;
  localparam logic [15:0] ADDRESS_ACTIVATE = 16'h008;
  localparam logic [15:0] ADDRESS_POINTING = 16'h009;
  localparam logic [15:0] ADDRESS_OUTPUT_SHIFT = 16'h00A;
  localparam logic [15:0] ADDRESS_CAPTURE_A = 16'h010;
  localparam logic [15:0] ADDRESS_CAPTURE_B = 16'h011;
  localparam logic [15:0] ADDRESS_EDGE_MAP = 16'h012;
  localparam logic [15:0] ADDRESS_LOSS_A = 16'h014;
  localparam logic [15:0] ADDRESS_JOIN_A = 16'h015;
  localparam logic [15:0] ADDRESS_LOSS_B = 16'h016;
  localparam logic [15:0] ADDRESS_JOIN_B = 16'h017;
  localparam logic [15:0] ADDRESS_TRAINING_A = 16'h018;
  localparam logic [15:0] ADDRESS_TRAINING_B = 16'h019;
  localparam logic [15:0] ADDRESS_ALIGN_DELAY = 16'h020;
  localparam logic [15:0] ADDRESS_PATTERN_ERRORS = 16'h028;
  localparam logic [15:0] ADDRESS_WEIGHT_ADDRESS = 16'h030;
  localparam logic [15:0] ADDRESS_WEIGHT_I = 16'h031;
  localparam logic [15:0] ADDRESS_WEIGHT_Q = 16'h032;
  localparam logic [15:0] ADDRESS_WEIGHT_REFUSED = 16'h033;
  localparam logic [15:0] ADDRESS_SYNC_MISMATCH = 16'h034;
  localparam logic [15:0] ADDRESS_FRAMES_LOST = 16'h035;

  logic write_strobe;
  logic write_control;
  logic write_events;
  logic write_reset;
  logic write_activate;
  logic write_pointing;
  logic write_output_shift;
  logic write_capture_a;
  logic write_capture_b;
  logic write_align_delay;
  logic write_weight_address;
  logic write_weight_i;
  logic write_weight_q;
  logic unused_write_data;

  // register_ready is the inverse of the reset synchronizer flop rather than a
  // flop of its own, so that a request in the first cycle after the reset is taken.
  assign register_ready = !array_reset;
  assign write_strobe = register_request && register_ready && register_write;
  assign write_control = write_strobe && register_address == ADDRESS_CONTROL;
  assign write_events = write_strobe && register_address == ADDRESS_EVENTS;
  assign write_reset = write_strobe && register_address == ADDRESS_RESET;
  assign write_activate = write_strobe && register_address == ADDRESS_ACTIVATE;
  assign write_pointing = write_strobe && register_address == ADDRESS_POINTING;
  assign write_output_shift = write_strobe && register_address == ADDRESS_OUTPUT_SHIFT;
  assign write_capture_a = write_strobe && register_address == ADDRESS_CAPTURE_A;
  assign write_capture_b = write_strobe && register_address == ADDRESS_CAPTURE_B;
  assign write_align_delay = write_strobe && register_address[15:3] == ADDRESS_ALIGN_DELAY[15:3];
  assign write_weight_address = write_strobe && register_address == ADDRESS_WEIGHT_ADDRESS;
  assign write_weight_i = write_strobe && register_address == ADDRESS_WEIGHT_I;
  assign write_weight_q = write_strobe && register_address == ADDRESS_WEIGHT_Q;
  assign unused_write_data = ^register_write_data[31:WEIGHT_WIDTH];

  // board sync, first register in the i/o cell
  (* syn_useioff *) logic sync_input;

  always_ff @(posedge array_clk)
    sync_input <= board_sync;

  // epoch
  // epoch_start and sync_on_epoch belong to the cycle in which the i/o register
  // first shows the pulse, so they are that register gated by a flop armed one
  // cycle earlier. A flop of their own would need a second sampler on the pin.
  logic resync_request;
  logic resync_request_next;
  logic sync_sets_epoch;
  logic epoch_set_next;
  logic start_next;
  logic boundary_next;
  logic edge_armed;
  logic start_armed;
  logic epoch_armed;

  assign sync_sets_epoch = sync_input && start_armed;
  assign epoch_start = sync_sets_epoch;
  assign sync_on_epoch = sync_input && epoch_armed;

  assign resync_request_next = (write_control && register_write_data[0]) || (resync_request && !sync_sets_epoch);
  assign epoch_set_next = epoch_set || sync_sets_epoch;
  assign start_next = !epoch_set_next || resync_request_next;
  // the next cycle is the last of a frame of the epoch
  assign boundary_next = epoch_set && !sync_sets_epoch && epoch_cycle[3:0] == 4'hE;

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      edge_armed <= 1'b0;
      start_armed <= 1'b0;
      epoch_armed <= 1'b0;
      sync_mismatch <= 1'b0;
    end else begin
      edge_armed <= !sync_input;
      start_armed <= !sync_input && start_next;
      epoch_armed <= !sync_input && (start_next || boundary_next);
      sync_mismatch <= sync_input && edge_armed && !epoch_armed;
    end

  // schedule
  // schedule_count follows epoch_cycle up to BEAM_START, which is enough to
  // tell whether the first frame has reached the filterbank or the beamformer.
  logic [SCHEDULE_WIDTH-1:0] schedule_count;
  logic filter_first_next;
  logic beam_first_next;
  logic beam_first;

  assign filter_first_next = epoch_set && !sync_sets_epoch && schedule_count >= FILTER_AHEAD &&
                             epoch_cycle[3:0] == FILTER_AHEAD[3:0];
  assign beam_first_next = epoch_set && !sync_sets_epoch && schedule_count >= BEAM_AHEAD &&
                           epoch_cycle[3:0] == BEAM_AHEAD[3:0];

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      epoch_set <= 1'b0;
      epoch_cycle <= '0;
      schedule_count <= '0;
      filter_first <= 1'b0;
      filter_tag <= '0;
      beam_first <= 1'b0;
    end else begin
      epoch_set <= epoch_set_next;
      if (sync_sets_epoch) begin
        epoch_cycle <= '0;
        schedule_count <= '0;
      end else if (epoch_set) begin
        epoch_cycle <= epoch_cycle + 48'd1;
        if (schedule_count != SCHEDULE_LIMIT)
          schedule_count <= schedule_count + 1'b1;
      end
      filter_first <= filter_first_next;
      beam_first <= beam_first_next;
      if (filter_first_next) begin
        filter_tag.epoch_first <= schedule_count == FILTER_AHEAD;
        filter_tag.timestamp <= epoch_cycle - FILTER_TIMESTAMP_OFFSET;
        filter_tag.idle <= 1'b0;
        filter_tag.element_valid <= '0;
        filter_tag.channel_saturated <= 1'b0;
      end
    end

  // configuration, cleared only at power-on
  logic [6:0] pointing_0;
  logic [6:0] pointing_1;
  logic [3:0] shift_0;
  logic [3:0] shift_1;
  logic active_bank;
  logic pending_bank;
  logic active_bank_next;
  logic pending_bank_next;
  logic activation_pending_next;
  logic [14:0] weight_address;
  logic [WEIGHT_WIDTH-1:0] weight_i_register;

  // frame_bank is registered one cycle ahead. It follows active_bank again on
  // the first edge of an array reset that cancels the boundary it announced.
  assign active_bank_next = beam_first && activation_pending ? pending_bank : active_bank;
  assign pending_bank_next = write_activate ? register_write_data[0] : pending_bank;
  assign activation_pending_next = write_activate || (activation_pending && !beam_first);

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      resync_request <= 1'b0;
      dc_enable <= 1'b1;
      pattern_enable <= 1'b0;
      pointing_0 <= '0;
      pointing_1 <= '0;
      shift_0 <= 4'd4;
      shift_1 <= 4'd4;
      capture_phase <= {CAPTURE_PHASE_B, CAPTURE_PHASE_A};
      sample_offset <= {SAMPLE_OFFSET_B, SAMPLE_OFFSET_A};
      align_delay <= '0;
      active_bank <= 1'b0;
      frame_bank <= 1'b0;
      pending_bank <= 1'b0;
      activation_pending <= 1'b0;
      weight_address <= '0;
      weight_i_register <= '0;
    end else begin
      if (write_control) begin
        dc_enable <= register_write_data[1];
        pattern_enable <= register_write_data[2];
      end
      resync_request <= resync_request_next;

      if (write_pointing) begin
        pointing_0 <= register_write_data[6:0];
        pointing_1 <= register_write_data[14:8];
      end
      if (write_output_shift) begin
        shift_0 <= register_write_data[3:0];
        shift_1 <= register_write_data[7:4];
      end
      if (write_capture_a) begin
        capture_phase[0] <= register_write_data[1:0];
        sample_offset[0] <= register_write_data[12:8];
      end
      if (write_capture_b) begin
        capture_phase[1] <= register_write_data[1:0];
        sample_offset[1] <= register_write_data[12:8];
      end
      if (write_align_delay)
        align_delay[register_address[2:0]] <= register_write_data[3:0];

      // a later activation before the boundary replaces the pending one
      pending_bank <= pending_bank_next;
      activation_pending <= activation_pending_next;
      active_bank <= active_bank_next;
      frame_bank <= beam_first_next && activation_pending_next ? pending_bank_next : active_bank_next;

      if (write_weight_address)
        weight_address <= register_write_data[14:0];
      else if (write_weight_q)
        weight_address <= weight_address + 15'd1;
      if (write_weight_i)
        weight_i_register <= register_write_data[WEIGHT_WIDTH-1:0];
    end

  assign frame_pointing = {pointing_1, pointing_0};
  assign frame_shift = {shift_1, shift_0};

  // weight writes; a write that names the bank in use this cycle is refused
  logic weight_refused;

  assign weight_refused = write_weight_q && weight_address[14] == frame_bank;

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      weight_write <= '0;
      weight_bank <= 1'b0;
      weight_pointing <= '0;
      weight_subband <= '0;
      weight_element <= '0;
      weight_i <= '0;
      weight_q <= '0;
    end else begin
      weight_write <= '0;
      if (write_weight_q && !weight_refused) begin
        weight_write[weight_address[13]] <= 1'b1;
        weight_bank <= weight_address[14];
        weight_pointing <= weight_address[12:6];
        weight_subband <= weight_address[5:3];
        weight_element <= weight_address[2:0];
        weight_i <= weight_i_register;
        weight_q <= register_write_data[WEIGHT_WIDTH-1:0];
      end
    end

  // domain reset pulses; the counter survives the array reset it causes
  logic [4:0] reset_mask;
  logic [3:0] reset_count;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      reset_mask <= '0;
      reset_count <= '0;
    end else if (write_reset && register_write_data[4:0] != 5'd0) begin
      reset_mask <= reset_mask | register_write_data[4:0];
      reset_count <= 4'd15;
    end else if (reset_count != 4'd0)
      reset_count <= reset_count - 4'd1;
    else
      reset_mask <= '0;

  assign reset_request = reset_mask;

  // events and counters, cleared only at power-on
  logic [8:0] events;
  logic [8:0] event_set;
  logic [31:0] weight_refused_count;
  logic [31:0] sync_mismatch_count;
  logic [31:0] frames_lost_count;

  assign event_set = {output_underrun, frame_lock_lost[1], frame_lock_lost[0], clock_lost_event[1],
                      clock_lost_event[0], weight_refused, sync_mismatch, underrun[1], underrun[0]};

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      events <= '0;
      weight_refused_count <= '0;
      sync_mismatch_count <= '0;
      frames_lost_count <= '0;
    end else begin
      events <= (events & ~(write_events ? register_write_data[8:0] : 9'd0)) | event_set;
      if (weight_refused && weight_refused_count != '1)
        weight_refused_count <= weight_refused_count + 32'd1;
      if (sync_mismatch && sync_mismatch_count != '1)
        sync_mismatch_count <= sync_mismatch_count + 32'd1;
      if (frame_lost && epoch_set && frames_lost_count != '1)
        frames_lost_count <= frames_lost_count + 32'd1;
    end

  // register reads, data two cycles after the request
  logic        read_pending;
  logic [15:0] read_address;
  logic [31:0] status_value;
  logic        read_align_delay;
  logic        read_pattern_errors;

  assign status_value = {21'd0, array_pll_locked, output_aligned, active_bank, activation_pending,
                         phase_alarm[1], phase_alarm[0], capture_aligned[1], capture_aligned[0],
                         capture_locked[1], capture_locked[0], epoch_set};
  assign read_align_delay = read_address[15:3] == ADDRESS_ALIGN_DELAY[15:3];
  assign read_pattern_errors = read_address[15:3] == ADDRESS_PATTERN_ERRORS[15:3];

  // The clear is decoded in the cycle whose edge samples the count, so the
  // front end restarts its count on that same edge and an error in that cycle
  // is kept for the next read instead of being lost.
  assign pattern_clear = (read_pending && read_pattern_errors) ? ELEMENTS'(1) << read_address[2:0] : '0;

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      read_pending <= 1'b0;
      read_address <= '0;
      register_read_valid <= 1'b0;
      register_read_data <= '0;
    end else begin
      read_pending <= register_request && !register_write;
      if (register_request && !register_write)
        read_address <= register_address;
      register_read_valid <= read_pending;
      if (read_pending) begin
        case (read_address)
          ADDRESS_IDENTITY:       register_read_data <= IDENTITY;
          ADDRESS_CONTROL:        register_read_data <= {29'd0, pattern_enable, dc_enable, resync_request};
          ADDRESS_STATUS:         register_read_data <= status_value;
          ADDRESS_EVENTS:         register_read_data <= {23'd0, events};
          ADDRESS_POINTING:       register_read_data <= {17'd0, pointing_1, 1'b0, pointing_0};
          ADDRESS_OUTPUT_SHIFT:   register_read_data <= {24'd0, shift_1, shift_0};
          ADDRESS_CAPTURE_A:      register_read_data <= {19'd0, sample_offset[0], 6'd0, capture_phase[0]};
          ADDRESS_CAPTURE_B:      register_read_data <= {19'd0, sample_offset[1], 6'd0, capture_phase[1]};
          ADDRESS_EDGE_MAP:       register_read_data <= {16'd0, recorded_edge_map[1], recorded_edge_map[0],
                                                         edge_map[1], edge_map[0]};
          ADDRESS_LOSS_A:         register_read_data <= loss_index[0];
          ADDRESS_JOIN_A:         register_read_data <= join_index[0];
          ADDRESS_LOSS_B:         register_read_data <= loss_index[1];
          ADDRESS_JOIN_B:         register_read_data <= join_index[1];
          ADDRESS_TRAINING_A:     register_read_data <= {16'd0, training_status[0]};
          ADDRESS_TRAINING_B:     register_read_data <= {16'd0, training_status[1]};
          ADDRESS_WEIGHT_ADDRESS: register_read_data <= {17'd0, weight_address};
          ADDRESS_WEIGHT_I:       register_read_data <= {{(32 - WEIGHT_WIDTH){1'b0}}, weight_i_register};
          ADDRESS_WEIGHT_REFUSED: register_read_data <= weight_refused_count;
          ADDRESS_SYNC_MISMATCH:  register_read_data <= sync_mismatch_count;
          ADDRESS_FRAMES_LOST:    register_read_data <= frames_lost_count;
          default:
            if (read_align_delay)
              register_read_data <= {28'd0, align_delay[read_address[2:0]]};
            else if (read_pattern_errors)
              register_read_data <= {16'd0, pattern_errors[read_address[2:0]]};
            else
              register_read_data <= '0;
        endcase
      end
    end

endmodule
