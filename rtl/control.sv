module control
  import ussuri_pkg::*;
(
  input  logic array_clk,
  input  logic array_reset,
  input  logic array_reset_next,
  input  logic power_on_reset,
  input  logic array_pll_locked,
  input  logic board_sync,

  // register port
  input  logic        register_request,
  input  logic        register_write,
  input  logic [15:0] register_address,
  input  logic [31:0] register_write_data,
  input  logic        register_replay,
  output logic        register_ready,
  output logic        register_read_valid,
  output logic [31:0] register_read_data,
  input  logic        replay_command,

  // epoch and schedule
  output logic        epoch_set,
  output logic        epoch_start,
  output logic        sync_on_epoch,
  output logic [47:0] epoch_cycle,
  output logic        filter_first,
  output frame_tag_t  filter_tag,
  output logic        sync_mismatch,

  // inputs of the board sync copies
  output logic        sync_io_register,
  output logic        start_wanted,
  output logic        epoch_wanted,
  output logic        epoch_set_held,

  // beam configuration for the frame at the beamformer input
  output logic                                  frame_bank,
  output logic                                  active_bank,
  output logic                                  frame_bank_decoded,
  output logic [BEAMS-1:0][$clog2(POINTINGS)-1:0] frame_pointing,
  output logic [BEAMS-1:0][3:0]                 frame_shift,
  output logic                                  activation_pending,
  input  logic                                  host_activate,
  input  logic                                  host_activate_bank,
  input  logic                                  host_activate_cancel,
  output logic                                  activation_done,
  output logic                                  frame_switched,
  output logic [7:0]                            epoch_count,

  // switch entries from the host executor
  input  logic                                  host_switch_push,
  input  logic                                  host_switch_clear,
  input  logic [43:0]                           host_switch_frame,
  input  logic                                  host_switch_misaligned,
  input  logic [BEAMS-1:0][$clog2(POINTINGS)-1:0] host_switch_pointing,
  input  logic                                  host_switch_bank,
  input  logic [7:0]                            host_switch_epoch,
  output logic                                  host_switch_taken,
  output logic                                  host_switch_answer,
  output logic                                  host_switch_accepted,
  output logic [2:0]                            host_switch_reason,

  // host weight port
  input  logic                            host_weight_write,
  input  logic                            host_weight_bank,
  input  logic                            host_weight_beam,
  input  logic [$clog2(ELEMENTS)-1:0]     host_weight_element,
  input  logic                            host_weight_part,
  input  logic [$clog2(POINTINGS)-1:0]    host_weight_pointing,
  input  logic [$clog2(SUBBANDS)-1:0]     host_weight_subband,
  input  logic [WEIGHT_WIDTH-1:0]         host_weight_value,
  output logic                            host_weight_refused,
  output logic                            host_weight_landed,

  // weight table write port
  output logic [BEAMS-1:0]                weight_write,
  output logic [1:0]                      weight_write_part,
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
  output logic [1:0]                 capture_written,
  output logic [5:0]                 reset_request,

  // converter spi and resets, index 0 converter A and 1 converter B
  output logic                       spi_sclk,
  output logic [1:0]                 spi_select_n,
  output logic                       spi_sdio_out,
  output logic                       spi_sdio_enable,
  input  logic                       spi_sdio_in,
  output logic [1:0]                 converter_reset,
  input  logic [1:0]                 pattern_request,
  input  logic [1:0]                 clock_present,
  output logic [1:0]                 pattern_active,

  // snapshot and power monitor
  output logic                       snapshot_arm,
  output logic                       snapshot_trigger_mode,
  output logic [47:0]                snapshot_trigger_index,
  input  logic [31:0]                snapshot_status,
  input  logic [47:0]                snapshot_first_index,
  output logic [15:0]                power_frames,
  output logic                       power_frames_written,
  input  logic [31:0]                power_period_number,

  // host port
  output logic [47:0]                host_mac,
  output logic [31:0]                host_ip,
  output logic [6:0]                 rgmii_delay,
  input  logic [8:0][31:0]           host_counter,

  // status, index 0 converter A and 1 converter B
  input  logic [1:0]                 capture_locked,
  input  logic [1:0]                 capture_aligned,
  input  logic [1:0]                 phase_alarm,
  input  logic [1:0]                 underrun,
  input  logic [1:0]                 frame_lock_lost,
  input  logic [1:0]                 clock_lost_event,
  input  logic [1:0]                 phase_crossed,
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

  // the first signals are registered from a decode of epoch_cycle one cycle
  // ahead, which is itself registered from a decode one cycle before that
  localparam logic [SCHEDULE_WIDTH-1:0] FILTER_AHEAD = SCHEDULE_WIDTH'(FILTER_CYCLE - 1);
  localparam logic [SCHEDULE_WIDTH-1:0] FILTER_EARLY = SCHEDULE_WIDTH'(FILTER_CYCLE - 2);
  localparam logic [SCHEDULE_WIDTH-1:0] BEAM_EARLY = SCHEDULE_WIDTH'(BEAM_START - 2);
  localparam logic [47:0] FILTER_TIMESTAMP_OFFSET = 48'(FILTER_CYCLE - 1);

  // register addresses
  localparam logic [15:0] ADDRESS_IDENTITY = 16'h000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h002;
  localparam logic [15:0] ADDRESS_EVENTS = 16'h003;
  localparam logic [15:0] ADDRESS_RESET = 16'h004;
  localparam logic [15:0] ADDRESS_REPLAYED = 16'h005;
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
  localparam logic [15:0] ADDRESS_SNAPSHOT_CONTROL = 16'h040;
  localparam logic [15:0] ADDRESS_SNAPSHOT_TRIGGER_LOW = 16'h041;
  localparam logic [15:0] ADDRESS_SNAPSHOT_TRIGGER_HIGH = 16'h042;
  localparam logic [15:0] ADDRESS_SNAPSHOT_STATUS = 16'h043;
  localparam logic [15:0] ADDRESS_SNAPSHOT_FIRST_LOW = 16'h044;
  localparam logic [15:0] ADDRESS_SNAPSHOT_FIRST_HIGH = 16'h045;
  localparam logic [15:0] ADDRESS_POWER_FRAMES = 16'h048;
  localparam logic [15:0] ADDRESS_POWER_STATUS = 16'h049;
  localparam logic [15:0] ADDRESS_HOST_MAC_HIGH = 16'h050;
  localparam logic [15:0] ADDRESS_HOST_MAC_LOW = 16'h051;
  localparam logic [15:0] ADDRESS_HOST_IP = 16'h052;
  localparam logic [15:0] ADDRESS_RGMII_DELAY = 16'h053;
  localparam logic [15:0] ADDRESS_HOST_COUNTERS = 16'h054;
  localparam logic [15:0] ADDRESS_SPI_COMMAND = 16'h060;
  localparam logic [15:0] ADDRESS_SPI_STATUS = 16'h061;
  localparam logic [15:0] ADDRESS_CONVERTER_RESET = 16'h062;
  localparam logic [15:0] ADDRESS_SWITCH_TIME_LOW = 16'h070;
  localparam logic [15:0] ADDRESS_SWITCH_TIME_HIGH = 16'h071;
  localparam logic [15:0] ADDRESS_SWITCH_SETTING = 16'h072;
  localparam logic [15:0] ADDRESS_SWITCH_COMMAND = 16'h073;
  localparam logic [15:0] ADDRESS_SWITCH_RESULT = 16'h074;
  localparam logic [15:0] ADDRESS_SWITCH_FLUSHED = 16'h07A;

  // reset values
  localparam logic [15:0] POWER_FRAMES_DEFAULT = 16'd6250;
  localparam logic [47:0] HOST_MAC_DEFAULT = 48'h0255_4246_0001;
  localparam logic [31:0] HOST_IP_DEFAULT = 32'hC0A8_0A02;
  localparam logic [6:0] RGMII_DELAY_DEFAULT = 7'd64;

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
  logic write_snapshot_control;
  logic write_snapshot_trigger_low;
  logic write_snapshot_trigger_high;
  logic write_power_frames;
  logic write_host_mac_high;
  logic write_host_mac_low;
  logic write_host_ip;
  logic write_rgmii_delay;
  logic write_spi_command;
  logic write_converter_reset;
  logic write_switch_time_low;
  logic write_switch_time_high;
  logic write_switch_setting;
  logic write_switch_command;
  logic switch_checking;
  logic switch_deciding;

  // register_ready comes from two flops outside the array reset, so that the
  // slot, the masters and the registers here see one value on every edge and
  // take or hold an access together. port_reset takes the reset from the
  // synchronizer a stage early, so ready rises in the first cycle after the
  // reset, but falls only on the first edge after an asynchronous assertion,
  // and a write taken in that cycle is kept by the registers that the reset
  // leaves alone. port_busy covers the two cycles in which a switch entry is
  // checked and decided, so that a second push cannot replace the entry under
  // test and a read that follows the push sees its result.
  logic array_running;
  (* async_reg = "true" *) logic port_reset;
  logic port_busy;

  assign array_running = !array_reset;
  assign register_ready = !port_reset && !port_busy;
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
  assign write_snapshot_control = write_strobe && register_address == ADDRESS_SNAPSHOT_CONTROL;
  assign write_snapshot_trigger_low = write_strobe && register_address == ADDRESS_SNAPSHOT_TRIGGER_LOW;
  assign write_snapshot_trigger_high = write_strobe && register_address == ADDRESS_SNAPSHOT_TRIGGER_HIGH;
  assign write_power_frames = write_strobe && register_address == ADDRESS_POWER_FRAMES;
  assign write_host_mac_high = write_strobe && register_address == ADDRESS_HOST_MAC_HIGH;
  assign write_host_mac_low = write_strobe && register_address == ADDRESS_HOST_MAC_LOW;
  assign write_host_ip = write_strobe && register_address == ADDRESS_HOST_IP;
  assign write_rgmii_delay = write_strobe && register_address == ADDRESS_RGMII_DELAY;
  assign write_spi_command = write_strobe && register_address == ADDRESS_SPI_COMMAND;
  assign write_converter_reset = write_strobe && register_address == ADDRESS_CONVERTER_RESET;
  assign write_switch_time_low = write_strobe && register_address == ADDRESS_SWITCH_TIME_LOW;
  assign write_switch_time_high = write_strobe && register_address == ADDRESS_SWITCH_TIME_HIGH;
  assign write_switch_setting = write_strobe && register_address == ADDRESS_SWITCH_SETTING;
  assign write_switch_command = write_strobe && register_address == ADDRESS_SWITCH_COMMAND;

  // side effects, skipped for an access of a replayed host command
  logic resync_write;
  logic events_clear;
  logic reset_write;
  logic weight_commit;
  logic snapshot_arm_write;
  logic spi_command_write;
  logic register_switch_push;
  logic register_switch_clear;
  logic register_switch_command;

  assign resync_write = write_control && register_write_data[0] && !register_replay;
  assign events_clear = write_events && !register_replay;
  assign reset_write = write_reset && !register_replay;
  assign weight_commit = write_weight_q && !register_replay;
  assign snapshot_arm_write = write_snapshot_control && register_write_data[0] && !register_replay;
  assign spi_command_write = write_spi_command && !register_replay;
  assign register_switch_command = write_switch_command && !register_replay && register_write_data[1:0] != 2'b00;
  assign register_switch_clear = register_switch_command && register_write_data[1];
  assign register_switch_push = register_switch_command && !register_write_data[1];

  // board sync, first register in the i/o cell and the second in the fabric
  // The i/o register drives only sync_registered here and the copies of it
  // that the top level places beside units far from control, so every use of
  // the pulse starts from a flop near its loads. The logic below learns of the
  // pulse in S + 1 and makes up that cycle.
  (* syn_useioff *) logic sync_input;
  logic sync_registered;

  // kept, as are sync_ready and the arming flops, so that synthesis does not
  // merge them into a copy and take control's loads across the die with it
  (* keep *)
  always_ff @(posedge array_clk) begin
    sync_input <= board_sync;
    sync_registered <= sync_input;
  end

  assign sync_io_register = sync_input;

  // epoch
  // The arming flops hold what arming flops behind the i/o register would
  // have held a cycle earlier. They take the decodes of the cycle before from
  // start_wanted and epoch_wanted, sync_ready keeps them clear for one cycle
  // past an array reset, and they are not reset themselves, so a pulse in
  // the last cycle before an array reset is still seen by the units that the
  // reset leaves running.
  logic sync_ready;
  logic edge_armed;
  logic start_armed;
  logic epoch_armed;
  logic resync_request;
  logic resync_write_previous;
  logic resync_pending;
  logic start_next;
  logic boundary_next;

  assign epoch_start = sync_registered && start_armed;
  assign sync_on_epoch = sync_registered && epoch_armed;
  assign sync_mismatch = sync_ready && sync_registered && edge_armed && !epoch_armed;
  assign epoch_set = epoch_set_held || (epoch_start && sync_ready);

  // an epoch start ends the requests made before its pulse
  assign resync_pending = epoch_start ? resync_write_previous : resync_request;

  // epoch_cycle still holds the old count in S + 1, hence the gate on the boundary
  assign start_next = !epoch_set || resync_write || resync_pending;
  assign boundary_next = epoch_set && !epoch_start && epoch_cycle[3:0] == 4'hE;

  (* keep *)
  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset)
      sync_ready <= 1'b0;
    else
      sync_ready <= 1'b1;

  (* keep *)
  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      start_wanted <= 1'b0;
      epoch_wanted <= 1'b0;
      edge_armed <= 1'b0;
      start_armed <= 1'b0;
      epoch_armed <= 1'b0;
    end else begin
      start_wanted <= start_next;
      epoch_wanted <= start_next || boundary_next;
      edge_armed <= sync_ready && !sync_registered;
      start_armed <= sync_ready && !sync_registered && start_wanted;
      epoch_armed <= sync_ready && !sync_registered && epoch_wanted;
    end

  // schedule
  // schedule_count follows epoch_cycle up to BEAM_START, which is enough to
  // tell whether the first frame has reached the filterbank or the beamformer.
  logic [SCHEDULE_WIDTH-1:0] schedule_count;
  logic filter_early;
  logic beam_early;
  logic filter_first_next;
  logic beam_first_next;
  logic beam_first_decoded;
  logic beam_first;
  logic boundary_ahead;

  // The frame starts are decoded from the schedule a cycle before they are
  // needed, as if the epoch went on, and no decode is made in S + 1, whose
  // epoch_cycle is still the old one. A beamformer start decoded in S is
  // dropped here in S + 1. A filterbank start decoded in S is left on
  // filter_first and dropped by the filterbank, because a gate here would
  // put the sync register in front of the coefficient lookup of every row.
  assign filter_first_next = filter_early && !epoch_start;
  assign beam_first_next = beam_early && !epoch_start;
  assign beam_first = beam_first_decoded && !epoch_start;
  assign boundary_ahead = epoch_set && !epoch_start && schedule_count >= BEAM_EARLY &&
                          epoch_cycle[3:0] == BEAM_EARLY[3:0];

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      epoch_set_held <= 1'b0;
      epoch_cycle <= '0;
      schedule_count <= '0;
      filter_early <= 1'b0;
      beam_early <= 1'b0;
      filter_first <= 1'b0;
      filter_tag <= '0;
      beam_first_decoded <= 1'b0;
    end else begin
      epoch_set_held <= epoch_set;
      if (epoch_start) begin
        epoch_cycle <= 48'd1;
        schedule_count <= SCHEDULE_WIDTH'(1);
      end else if (epoch_set) begin
        epoch_cycle <= epoch_cycle + 48'd1;
        if (schedule_count != SCHEDULE_LIMIT)
          schedule_count <= schedule_count + 1'b1;
      end
      filter_early <= epoch_set && !epoch_start && schedule_count >= FILTER_EARLY &&
                      epoch_cycle[3:0] == FILTER_EARLY[3:0];
      beam_early <= boundary_ahead;
      filter_first <= filter_first_next;
      beam_first_decoded <= beam_first_next;
      if (filter_first_next) begin
        filter_tag.epoch_first <= schedule_count == FILTER_AHEAD;
        filter_tag.timestamp <= epoch_cycle - FILTER_TIMESTAMP_OFFSET;
        filter_tag.idle <= 1'b0;
        filter_tag.element_valid <= '0;
        filter_tag.channel_saturated <= 1'b0;
      end
    end

  // epoch count
  logic epoch_started;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset)
      epoch_count <= '0;
    else if (epoch_start && sync_ready)
      epoch_count <= epoch_count + 8'd1;

  // The queue is flushed a cycle after epoch_start, off the sync register's
  // path. No boundary, head compare or accepted check falls in that cycle.
  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset)
      epoch_started <= 1'b0;
    else
      epoch_started <= epoch_start && sync_ready;

  // frame number reference
  // frame_base is F + 4, F being the frame of the latest boundary cycle, and
  // is loaded from epoch_cycle[47:4] in the cycle before each boundary. It is
  // 3 (F = -1) until the epoch's first boundary. It has no reset, so that the
  // set at a new epoch needs no logic in front of the flops.
  localparam logic [43:0] FRAME_BASE_START = 44'd3;
  localparam logic [3:0] COMPARE_AHEAD = 4'd7;

  logic [43:0] frame_base;
  logic compare_cycle;

  // The load is decoded without epoch_start, so the sync register drives no
  // enable of these flops. A load in S from the old count is overwritten by
  // the set in S + 1, which holds no compare, and a check in S or S + 1 is
  // refused as stale.
  logic frame_base_load;

  assign frame_base_load = epoch_set_held && schedule_count >= BEAM_EARLY &&
                           epoch_cycle[3:0] == BEAM_EARLY[3:0];

  always_ff @(posedge array_clk)
    if (epoch_started)
      frame_base <= FRAME_BASE_START;
    else if (frame_base_load)
      frame_base <= epoch_cycle[47:4];

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset)
      compare_cycle <= 1'b0;
    else
      compare_cycle <= epoch_set && !epoch_start && epoch_cycle[3:0] == COMPARE_AHEAD;

  // switch registers, cleared only at power-on
  logic [47:0] switch_time;
  logic [6:0] switch_pointing_0;
  logic [6:0] switch_pointing_1;
  logic switch_bank;
  logic [7:0] switch_epoch;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      switch_time <= '0;
      switch_pointing_0 <= '0;
      switch_pointing_1 <= '0;
      switch_bank <= 1'b0;
      switch_epoch <= '0;
    end else begin
      if (write_switch_time_low)
        switch_time[31:0] <= register_write_data;
      if (write_switch_time_high)
        switch_time[47:32] <= register_write_data[15:0];
      if (write_switch_setting) begin
        switch_pointing_0 <= register_write_data[6:0];
        switch_pointing_1 <= register_write_data[14:8];
        switch_bank <= register_write_data[15];
        switch_epoch <= register_write_data[23:16];
      end
    end

  // entry under test
  // A push is taken in cycle C0, checked in C1 against the epoch, the queue
  // and frame_base of that cycle, and written into the queue on the edge that
  // ends C2. A register push goes first when both ports push in one cycle.
  // The entry is read from its source until C2 ends, because the register
  // port waits in C1 and C2 and the executor holds its entry until answered.
  logic check_host;
  logic host_switch_take_push;
  logic switch_clear;
  logic [43:0] candidate_frame;
  logic candidate_misaligned;
  logic [6:0] candidate_pointing_0;
  logic [6:0] candidate_pointing_1;
  logic candidate_bank;
  logic [7:0] candidate_epoch;

  assign host_switch_taken = (host_switch_push || host_switch_clear) && !switch_checking && !register_switch_command;
  assign host_switch_take_push = host_switch_taken && host_switch_push;
  assign switch_clear = register_switch_clear || (host_switch_taken && host_switch_clear);

  assign candidate_frame = check_host ? host_switch_frame : switch_time[47:4];
  assign candidate_misaligned = check_host ? host_switch_misaligned : switch_time[3:0] != 4'd0;
  assign candidate_pointing_0 = check_host ? host_switch_pointing[0] : switch_pointing_0;
  assign candidate_pointing_1 = check_host ? host_switch_pointing[1] : switch_pointing_1;
  assign candidate_bank = check_host ? host_switch_bank : switch_bank;
  assign candidate_epoch = check_host ? host_switch_epoch : switch_epoch;

  // acceptance checks
  // Both differences are modulo 2^44. T is later than the last queued T when
  // T - last is in [1, 2^43). T is not too late when T - F is in [2, 2^43),
  // that is when T - frame_base is in [-2, 2^43 - 4), which bit 0 of the
  // difference does not decide.
  // Each difference is formed as the complement of b + ~T. The complement of
  // T comes out of the candidate multiplexer at no cost, where ~b on a flop
  // would take a LUT per bit in front of the carry chain.
  logic [4:0] queue_count;
  logic [43:0] last_frame;
  logic [43:0] order_difference;
  logic [43:0] candidate_inverse;
  // bit 0 of the too-late difference does not decide its window
  /* verilator lint_off UNUSEDSIGNAL */
  logic [43:0] late_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [43:1] late_difference;
  logic later_than_last;
  logic in_time;
  logic stale_found;
  logic misaligned_found;
  logic full_found;
  logic order_found;
  logic late_found;
  logic [2:0] switch_reason;
  logic queue_write;

  assign candidate_inverse = ~candidate_frame;
  assign order_difference = ~(last_frame + candidate_inverse);
  assign late_full = ~(frame_base + candidate_inverse);
  assign late_difference = late_full[43:1];
  assign later_than_last = !order_difference[43] && order_difference[42:0] != '0;
  assign in_time = late_difference[43] ? &late_difference[42:1] : !(&late_difference[42:2]);

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      switch_checking <= 1'b0;
      switch_deciding <= 1'b0;
      check_host <= 1'b0;
      stale_found <= 1'b0;
      misaligned_found <= 1'b0;
      full_found <= 1'b0;
      order_found <= 1'b0;
      late_found <= 1'b0;
    end else begin
      switch_checking <= register_switch_push || host_switch_take_push;
      switch_deciding <= switch_checking;
      if (register_switch_push || host_switch_take_push)
        check_host <= !register_switch_push;
      if (switch_checking) begin
        stale_found <= !epoch_set_held || epoch_start || epoch_started || candidate_epoch != epoch_count;
        misaligned_found <= candidate_misaligned;
        full_found <= queue_count[4];
        order_found <= queue_count != 5'd0 && !later_than_last;
        late_found <= !in_time;
      end
    end

  always_comb
    if (stale_found)
      switch_reason = 3'd1;
    else if (misaligned_found)
      switch_reason = 3'd2;
    else if (full_found)
      switch_reason = 3'd3;
    else if (order_found)
      switch_reason = 3'd4;
    else if (late_found)
      switch_reason = 3'd5;
    else
      switch_reason = 3'd0;

  assign queue_write = switch_deciding && switch_reason == 3'd0;
  assign host_switch_answer = switch_deciding && check_host;
  assign host_switch_accepted = host_switch_answer && switch_reason == 3'd0;
  assign host_switch_reason = switch_reason;

  // queue, 16 entries of frame number, pointings and bank
  // The frame number is stored complemented, for the head compare below.
  // A read of the word written on the same edge is left undefined, as in the
  // block, so yosys adds no bypass. head_age covers that read.
  (* ram_style = "block", no_rw_check *) logic [58:0] queue_memory [16];
  logic [58:0] queue_read;
  logic [3:0] queue_head;
  logic [3:0] queue_tail;
  logic [43:0] head_inverse;
  logic [6:0] head_pointing_0;
  logic [6:0] head_pointing_1;
  logic head_bank;
  logic [43:0] head_difference;
  logic head_due;
  logic [1:0] head_age;
  logic slot_load;
  logic slot_valid;
  logic [6:0] slot_pointing_0;
  logic [6:0] slot_pointing_1;
  logic slot_bank;
  logic entry_applied;

  initial
    for (int i = 0; i < 16; i++)
      queue_memory[i] = '0;

  always_ff @(posedge array_clk)
    if (queue_write)
      queue_memory[queue_tail] <= {candidate_bank, candidate_pointing_1, candidate_pointing_0, candidate_inverse};

  always_ff @(posedge array_clk)
    queue_read <= queue_memory[queue_head];

  // The head is registered beside the block and held at zero (all ones in
  // head_inverse) while the queue is empty, for SWITCH_HEAD. head_age counts
  // the cycles since the head last changed. A head written into an empty
  // queue, or uncovered by a load into the slot, is in head_due from the
  // fourth cycle on, and until then head_due may still show the word that the
  // address held before.
  assign head_difference = frame_base + head_inverse;

  always_ff @(posedge array_clk) begin
    if (queue_count == 5'd0)
      head_inverse <= '1;
    else
      head_inverse <= queue_read[43:0];
    {head_bank, head_pointing_1, head_pointing_0} <= queue_read[58:44];

    // the head is F + 1 when frame_base - head - 1 is 2
    head_due <= head_difference == 44'd2;
  end

  // The compare for frame N is made where epoch_cycle[3:0] is 8, in the frame
  // before N's boundary (epoch_cycle[3:0] is 4), on the head of four cycles
  // before. An entry written on the edge that ends a boundary cycle therefore
  // reaches the slot in time for the boundary after next.
  assign slot_load = compare_cycle && head_due && head_age == 2'd3 && queue_count != 5'd0;
  assign entry_applied = beam_first_next && slot_valid;

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      head_age <= '0;
      slot_valid <= 1'b0;
    end else begin
      if (epoch_started || switch_clear) begin
        queue_head <= '0;
        queue_tail <= '0;
        queue_count <= '0;
        slot_valid <= 1'b0;
      end else begin
        if (queue_write)
          queue_tail <= queue_tail + 4'd1;
        if (slot_load)
          queue_head <= queue_head + 4'd1;
        queue_count <= queue_count + 5'(queue_write) - 5'(slot_load);
        if (slot_load)
          slot_valid <= 1'b1;
        else if (entry_applied)
          slot_valid <= 1'b0;
      end

      if (queue_count == 5'd0 || slot_load)
        head_age <= '0;
      else if (head_age != 2'd3)
        head_age <= head_age + 2'd1;
    end

  always_ff @(posedge array_clk)
    if (slot_load) begin
      slot_pointing_0 <= head_pointing_0;
      slot_pointing_1 <= head_pointing_1;
      slot_bank <= head_bank;
    end

  always_ff @(posedge array_clk)
    if (queue_write)
      last_frame <= candidate_frame;

  // entries that name each bank, in the queue or the slot
  // The slot is counted out on beam_early alone, because an epoch_start in that
  // cycle flushes it on the next edge anyway.
  logic [1:0][4:0] bank_entries;
  logic [1:0][4:0] bank_entries_next;
  logic [1:0] bank_named;

  always_comb
    for (int b = 0; b < 2; b++)
      bank_entries_next[b] = bank_entries[b] + 5'(queue_write && candidate_bank == 1'(b)) -
                             5'(beam_early && slot_valid && slot_bank == 1'(b));

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      bank_entries <= '0;
      bank_named <= '0;
    end else
      for (int b = 0; b < 2; b++)
        if (epoch_started || switch_clear) begin
          bank_entries[b] <= '0;
          bank_named[b] <= 1'b0;
        end else begin
          bank_entries[b] <= bank_entries_next[b];
          bank_named[b] <= bank_entries_next[b] != 5'd0;
        end

  // switch counts, cleared only at power-on
  // The counts move on the edge of their event, because the switch registers
  // are sampled for a read in its request cycle.
  logic [2:0] switch_result;
  logic switch_flush;
  logic [16:0] flushed_sum;
  logic [15:0] switch_applied;
  logic [15:0] switch_refused;
  logic [15:0] switch_flushed;

  assign switch_flush = epoch_started && (queue_count != 5'd0 || slot_valid);
  assign flushed_sum = {1'b0, switch_flushed} + 17'(queue_count) + 17'(slot_valid);

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      switch_result <= '0;
      switch_applied <= '0;
      switch_refused <= '0;
      switch_flushed <= '0;
    end else begin
      if (switch_deciding && !check_host)
        switch_result <= switch_reason;
      if (entry_applied && switch_applied != '1)
        switch_applied <= switch_applied + 16'd1;
      if (switch_deciding && switch_reason != 3'd0 && switch_refused != '1)
        switch_refused <= switch_refused + 16'd1;
      if (switch_flush)
        switch_flushed <= flushed_sum[16] ? '1 : flushed_sum[15:0];
    end

  // configuration, cleared only at power-on
  logic [6:0] pointing_0;
  logic [6:0] pointing_1;
  logic [3:0] shift_0;
  logic [3:0] shift_1;
  logic pending_bank;
  logic active_bank_next;
  logic pending_bank_next;
  logic activation_pending_next;
  logic activation_by_host;
  logic host_activate_taken;
  logic activation_withdrawn;
  logic frame_bank_boundary;
  logic boundary_bank;
  logic entry_taken;
  logic activation_boundary;
  logic held_valid;
  logic held_take;
  logic compare_window;
  logic [6:0] held_pointing_0;
  logic [6:0] held_pointing_1;
  logic [14:0] weight_address;
  logic [WEIGHT_WIDTH-1:0] weight_i_register;

  // frame_bank is registered one cycle ahead, and in S + 1 it is the bank that
  // S left in force. It follows active_bank again on the first edge of an
  // array reset that cancels the boundary it announced.
  // A register write and a host activation in one cycle: the register wins.
  // A cancel or an array reset withdraws the pending activation only while the
  // host made it. A cancel in the boundary cycle comes too late, because
  // frame_bank has already announced the bank.
  // A boundary that applies a switch entry sets the bank and the pointings in
  // force on its own edge, and the activation and the held pointing change
  // wait for the next boundary without an entry.
  assign host_activate_taken = host_activate && !host_activate_cancel;
  assign activation_withdrawn = activation_by_host && (host_activate_cancel || array_reset);
  assign activation_boundary = beam_first && !entry_taken;
  assign active_bank_next = entry_applied ? slot_bank :
                            activation_boundary && activation_pending ? pending_bank : active_bank;
  assign pending_bank_next = write_activate ? register_write_data[0] :
                             host_activate_taken ? host_activate_bank : pending_bank;
  assign activation_pending_next = write_activate || host_activate_taken ||
                                   (activation_pending && !activation_boundary && !activation_withdrawn);

  assign boundary_bank = slot_valid ? slot_bank : activation_pending_next ? pending_bank_next : active_bank;
  assign frame_bank_boundary = beam_early && !epoch_start ? boundary_bank : active_bank_next;
  assign frame_bank = epoch_start ? active_bank : frame_bank_decoded;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      resync_request <= 1'b0;
      resync_write_previous <= 1'b0;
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
      frame_bank_decoded <= 1'b0;
      entry_taken <= 1'b0;
      pending_bank <= 1'b0;
      activation_pending <= 1'b0;
      activation_by_host <= 1'b0;
      weight_address <= '0;
      weight_i_register <= '0;
    end else begin
      if (write_control) begin
        dc_enable <= register_write_data[1];
        pattern_enable <= register_write_data[2];
      end
      resync_request <= resync_write || resync_pending;
      resync_write_previous <= resync_write;

      if (entry_applied) begin
        pointing_0 <= slot_pointing_0;
        pointing_1 <= slot_pointing_1;
      end else if (held_take && write_pointing) begin
        pointing_0 <= register_write_data[6:0];
        pointing_1 <= register_write_data[14:8];
      end else if (held_take) begin
        pointing_0 <= held_pointing_0;
        pointing_1 <= held_pointing_1;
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
      if (write_activate)
        activation_by_host <= 1'b0;
      else if (host_activate_taken)
        activation_by_host <= 1'b1;
      active_bank <= active_bank_next;
      frame_bank_decoded <= frame_bank_boundary;
      entry_taken <= entry_applied;

      if (write_weight_address)
        weight_address <= register_write_data[14:0];
      else if (weight_commit)
        weight_address <= weight_address + 15'd1;
      if (write_weight_i)
        weight_i_register <= register_write_data[WEIGHT_WIDTH-1:0];
    end

  assign frame_pointing = {pointing_1, pointing_0};
  assign frame_shift = {shift_1, shift_0};

  // held pointing change
  // A POINTING write is held while the next boundary may still apply an
  // entry, from the cycle after a boundary until that frame's head compare
  // and while the slot holds an entry. At any other time no entry can reach
  // the next boundary, so the write is taken at once and the next frame sees
  // the same pointings as if it had waited for the boundary.
  assign held_take = (write_pointing || held_valid) && !slot_valid && !slot_load && !compare_window;

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      compare_window <= 1'b0;
      held_valid <= 1'b0;
      held_pointing_0 <= '0;
      held_pointing_1 <= '0;
      frame_switched <= 1'b0;
    end else begin
      if (beam_early && !epoch_start)
        compare_window <= 1'b1;
      else if (compare_cycle || epoch_start)
        compare_window <= 1'b0;
      if (write_pointing) begin
        held_pointing_0 <= register_write_data[6:0];
        held_pointing_1 <= register_write_data[14:8];
      end
      if (held_take)
        held_valid <= 1'b0;
      else if (write_pointing)
        held_valid <= 1'b1;
      frame_switched <= entry_applied;
    end

  // host activation, answered at the boundary that ends the pending activation
  // unless the host's command was cancelled first
  logic activation_waiting;

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      activation_waiting <= 1'b0;
      activation_done <= 1'b0;
    end else begin
      activation_waiting <= host_activate_taken ||
                            (activation_waiting && !(activation_boundary && activation_pending) &&
                             !host_activate_cancel);
      activation_done <= activation_waiting && activation_boundary && activation_pending && !host_activate_cancel;
    end

  // register port state
  // port_reset is a third stage beside the synchronizer's last, so it takes
  // the stage before with no logic in between. port_busy is the next value of
  // switch_checking || switch_deciding, and a RESET write of bit 2 sets it on
  // the edge that takes the write, ahead of the array reset that it requests.
  always_ff @(posedge array_clk)
    port_reset <= array_reset_next;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset)
      port_busy <= 1'b0;
    else
      port_busy <= register_switch_push || host_switch_take_push || switch_checking ||
                   (reset_write && register_write_data[2]);

  // register weight writes
  // A WEIGHT_Q write waits in a one-word slot, which offers it to the table on
  // every edge outside the array reset, and it is written or refused in the
  // first cycle in which no host word lands. A second one while the slot is
  // held is refused. The array reset clears the inputs of the offer and of
  // the refusal asynchronously, so each is taken by one flop below, and the
  // slot, the table and the count follow those two flops.
  logic weight_slot_valid;
  logic [14:0] weight_slot_address;
  logic [WEIGHT_WIDTH-1:0] weight_slot_i;
  logic [WEIGHT_WIDTH-1:0] weight_slot_q;
  logic register_weight_landed;
  logic register_landed_refused;
  logic register_weight_done;
  logic register_weight_free;
  logic register_weight_lost;
  logic register_weight_waiting;
  logic register_weight_written;
  logic register_table_refused;
  logic register_weight_bank;

  assign register_weight_done = register_weight_landed && !host_weight_landed;
  assign register_weight_free = !weight_slot_valid || register_weight_done;
  assign register_weight_lost = weight_commit && !register_weight_free;
  assign register_weight_waiting = !register_weight_free || weight_commit;
  assign register_weight_bank = register_weight_free ? weight_address[14] : weight_slot_address[14];
  assign register_weight_written = register_weight_done && !register_landed_refused;
  assign register_table_refused = register_weight_done && register_landed_refused;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      weight_slot_valid <= 1'b0;
      weight_slot_address <= '0;
      weight_slot_i <= '0;
      weight_slot_q <= '0;
    end else begin
      weight_slot_valid <= register_weight_waiting;
      if (weight_commit && register_weight_free) begin
        weight_slot_address <= weight_address;
        weight_slot_i <= weight_i_register;
        weight_slot_q <= register_write_data[WEIGHT_WIDTH-1:0];
      end
    end

  // weight writes; a write that names the bank in use this cycle is refused
  logic register_weight_refused;
  logic [1:0] refusals;

  // The host's refusal is decoded for both banks that frame_bank can show, and
  // epoch_start picks one in the last gate, so the sync register reaches the
  // executor through one gate instead of the bank compare. A bank that a
  // switch entry names is refused like the bank in use. A host word is also
  // refused for a pending activation of its bank, so that a block whose first
  // word passes is never cut by the boundary that activates its bank.
  (* keep *) logic host_refused_held;
  (* keep *) logic host_refused_decoded;
  logic host_bank_named;

  assign host_bank_named = bank_named[host_weight_bank] || (activation_pending && pending_bank == host_weight_bank);
  assign host_refused_held = host_weight_write && (host_weight_bank == active_bank || host_bank_named);
  assign host_refused_decoded = host_weight_write && (host_weight_bank == frame_bank_decoded || host_bank_named);
  assign host_weight_refused = epoch_start ? host_refused_held : host_refused_decoded;
  assign register_weight_refused = register_weight_bank == frame_bank || bank_named[register_weight_bank];
  assign refusals = 2'(host_weight_refused) + 2'(register_weight_lost);

  // The write is decided in one flop for each port, outside the array reset,
  // and the executor counts a host word from host_weight_landed itself. The
  // fields behind the flops load every cycle from sources that the reset
  // leaves alone, so a decision cut by the reset writes a whole word or none.
  // A register word that meets a landing host word, also on an edge that the
  // reset splits between the two flops, stays in its slot and is offered again.
  logic landed_bank;
  logic landed_beam;
  logic landed_part;
  logic [$clog2(POINTINGS)-1:0] landed_pointing;
  logic [$clog2(SUBBANDS)-1:0] landed_subband;
  logic [$clog2(ELEMENTS)-1:0] landed_element;
  logic [WEIGHT_WIDTH-1:0] landed_value;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      host_weight_landed <= 1'b0;
      register_weight_landed <= 1'b0;
      register_landed_refused <= 1'b0;
      landed_bank <= 1'b0;
      landed_beam <= 1'b0;
      landed_part <= 1'b0;
      landed_pointing <= '0;
      landed_subband <= '0;
      landed_element <= '0;
      landed_value <= '0;
    end else begin
      host_weight_landed <= host_weight_write && !host_weight_refused && array_running;
      register_weight_landed <= register_weight_waiting && array_running;
      register_landed_refused <= register_weight_refused;
      landed_bank <= host_weight_bank;
      landed_beam <= host_weight_beam;
      landed_part <= host_weight_part;
      landed_pointing <= host_weight_pointing;
      landed_subband <= host_weight_subband;
      landed_element <= host_weight_element;
      landed_value <= host_weight_value;
    end

  // table write port, host word first
  logic weight_beam;

  assign weight_beam = host_weight_landed ? landed_beam : weight_slot_address[13];

  always_comb begin
    weight_write = '0;
    weight_write[weight_beam] = host_weight_landed || register_weight_written;
  end

  assign weight_write_part = host_weight_landed ? (landed_part ? 2'b10 : 2'b01) :
                             register_weight_written ? 2'b11 : 2'b00;
  assign weight_bank = host_weight_landed ? landed_bank : weight_slot_address[14];
  assign weight_pointing = host_weight_landed ? landed_pointing : weight_slot_address[12:6];
  assign weight_subband = host_weight_landed ? landed_subband : weight_slot_address[5:3];
  assign weight_element = host_weight_landed ? landed_element : weight_slot_address[2:0];
  assign weight_i = host_weight_landed ? landed_value : weight_slot_i;
  assign weight_q = host_weight_landed ? landed_value : weight_slot_q;

  // domain reset pulses; the counter survives the array reset it causes
  logic [5:0] reset_mask;
  logic [3:0] reset_count;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      reset_mask <= '0;
      reset_count <= '0;
    end else if (reset_write && register_write_data[5:0] != 6'd0) begin
      reset_mask <= reset_mask | register_write_data[5:0];
      reset_count <= 4'd15;
    end else if (reset_count != 4'd0)
      reset_count <= reset_count - 4'd1;
    else
      reset_mask <= '0;

  assign reset_request = reset_mask;

  // snapshot, power monitor and host port settings, cleared only at power-on
  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      snapshot_arm <= 1'b0;
      snapshot_trigger_mode <= 1'b0;
      snapshot_trigger_index <= '0;
      power_frames <= POWER_FRAMES_DEFAULT;
      power_frames_written <= 1'b0;
      host_mac <= HOST_MAC_DEFAULT;
      host_ip <= HOST_IP_DEFAULT;
      rgmii_delay <= RGMII_DELAY_DEFAULT;
      converter_reset <= '0;
    end else begin
      snapshot_arm <= snapshot_arm_write;
      if (snapshot_arm_write)
        snapshot_trigger_mode <= register_write_data[1];
      if (write_snapshot_trigger_low)
        snapshot_trigger_index[31:0] <= register_write_data;
      if (write_snapshot_trigger_high)
        snapshot_trigger_index[47:32] <= register_write_data[15:0];
      if (write_power_frames)
        power_frames <= register_write_data[15:0];
      power_frames_written <= write_power_frames;
      if (write_host_mac_high)
        host_mac[47:32] <= register_write_data[15:0];
      if (write_host_mac_low)
        host_mac[31:0] <= register_write_data;
      if (write_host_ip)
        host_ip <= register_write_data;
      if (write_rgmii_delay)
        rgmii_delay <= register_write_data[6:0];
      if (write_converter_reset)
        converter_reset <= register_write_data[1:0];
    end

  // converter spi
  // A transfer is 24 bits, R/W, W1:W0, a 13-bit address and 8 data bits, MSB
  // first, at array_clk / 8. transfer_count counts cycles from the chip select
  // and the pins follow it one cycle later through the output flops.
  localparam int SPI_BITS = 24;
  localparam logic [7:0] SPI_END = 8'(8 * SPI_BITS);
  localparam logic [4:0] SPI_TURNAROUND = 5'd16;
  localparam logic [2:0] SPI_GAP_END = 3'd7;
  localparam logic [12:0] PATTERN_ADDRESS = 13'h00D;
  localparam logic [7:0] PATTERN_ON = 8'h0F;

  logic [1:0] pattern_wanted;
  logic [1:0] pattern_held;
  logic [1:0] pattern_due;
  logic [1:0] pattern_owned;
  logic [1:0][7:0] pattern_shadow;
  logic command_take;
  logic command_pending;
  logic command_waited;
  logic command_shadowed;
  logic training_first;
  logic command_converter;
  logic command_read;
  logic [12:0] command_address;
  logic [7:0] command_data;
  logic spi_busy;
  logic spi_ignored;
  logic transfer_active;
  logic transfer_gap;
  logic transfer_command;
  logic transfer_read;
  logic transfer_converter;
  logic transfer_pattern;
  logic [7:0] transfer_count;
  logic [2:0] gap_count;
  logic [23:0] transfer_frame;
  logic transfer_bus;
  logic transfer_end;
  logic sdio_sample;
  logic [7:0] read_shift;
  logic [7:0] spi_read_data;

  sync_bit #(.WIDTH(2)) pattern_synchronizer (
    .clk  (array_clk),
    .reset(power_on_reset),
    .d    (pattern_request),
    .q    (pattern_wanted)
  );

  // A request from a converter without its bit clock is dropped, because the
  // capture domain that drives it may have stopped with the level high. A
  // converter held in reset has its registers at their defaults.
  assign pattern_held = pattern_wanted & clock_present;
  assign pattern_due = (pattern_held ^ pattern_active) & ~converter_reset;
  assign pattern_owned = (pattern_held | pattern_active) & ~converter_reset;
  assign spi_busy = command_pending || (transfer_active && transfer_command);
  assign spi_ignored = spi_command_write && spi_busy;
  assign command_take = spi_command_write && !spi_busy;

  // a write of the test-pattern register while training owns it stays in the shadow
  assign command_shadowed = !command_read && command_address == PATTERN_ADDRESS && pattern_owned[command_converter];

  // training goes first, except over a command that has already waited for one training write
  assign training_first = pattern_due != 2'b00 && !(command_pending && command_waited);

  assign transfer_bus = transfer_active && transfer_count < SPI_END;
  assign transfer_end = transfer_active && transfer_count == SPI_END;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      command_pending <= 1'b0;
      command_waited <= 1'b0;
      command_converter <= 1'b0;
      command_read <= 1'b0;
      command_address <= '0;
      command_data <= '0;
      transfer_active <= 1'b0;
      transfer_gap <= 1'b0;
      transfer_command <= 1'b0;
      transfer_read <= 1'b0;
      transfer_converter <= 1'b0;
      transfer_pattern <= 1'b0;
      transfer_count <= '0;
      gap_count <= '0;
      transfer_frame <= '0;
      read_shift <= '0;
      spi_read_data <= '0;
      pattern_active <= '0;
    end else begin
      if (command_take) begin
        command_pending <= 1'b1;
        command_waited <= transfer_active;
        command_converter <= register_write_data[31];
        command_read <= register_write_data[30];
        command_address <= register_write_data[28:16];
        command_data <= register_write_data[7:0];
      end else if (command_pending && transfer_active)
        command_waited <= 1'b1;

      if (!transfer_active && !transfer_gap) begin
        transfer_count <= '0;
        if (training_first) begin
          transfer_active <= 1'b1;
          transfer_command <= 1'b0;
          transfer_read <= 1'b0;
          transfer_converter <= !pattern_due[0];
          transfer_pattern <= pattern_due[0] ? pattern_held[0] : pattern_held[1];
          transfer_frame <= {1'b0, 2'b00, PATTERN_ADDRESS,
                             (pattern_due[0] ? pattern_held[0] : pattern_held[1]) ? PATTERN_ON :
                             pattern_shadow[!pattern_due[0]]};
        end else if (command_pending) begin
          command_pending <= 1'b0;
          if (!command_shadowed) begin
            transfer_active <= 1'b1;
            transfer_command <= 1'b1;
            transfer_read <= command_read;
            transfer_converter <= command_converter;
            transfer_frame <= {command_read, 2'b00, command_address, command_data};
          end
        end
      end else if (transfer_active) begin
        transfer_count <= transfer_count + 8'd1;
        if (transfer_count[2:0] == 3'd7)
          transfer_frame <= {transfer_frame[22:0], 1'b0};
        if (transfer_read && transfer_count[2:0] == 3'd5 && transfer_count[7:3] >= SPI_TURNAROUND)
          read_shift <= {read_shift[6:0], sdio_sample};
        if (transfer_end) begin
          transfer_active <= 1'b0;
          transfer_command <= 1'b0;
          transfer_gap <= 1'b1;
          gap_count <= '0;
          if (transfer_command && transfer_read)
            spi_read_data <= read_shift;
        end
      end else begin
        gap_count <= gap_count + 3'd1;
        if (gap_count == SPI_GAP_END)
          transfer_gap <= 1'b0;
      end

      // the test pattern is in force once its write has ended
      for (int c = 0; c < 2; c++)
        if (converter_reset[c])
          pattern_active[c] <= 1'b0;
        else if (transfer_end && !transfer_command && transfer_converter == 1'(c))
          pattern_active[c] <= transfer_pattern;
    end

  // test-pattern register as last written by SPI_COMMAND, restored when training ends
  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset)
      pattern_shadow <= '0;
    else
      for (int c = 0; c < 2; c++)
        if (converter_reset[c])
          pattern_shadow[c] <= '0;
        else if (command_take && register_write_data[31] == 1'(c) && !register_write_data[30] &&
                 register_write_data[28:16] == PATTERN_ADDRESS)
          pattern_shadow[c] <= register_write_data[7:0];

  // spi pins, SCLK idle low; SDIO is released after the 16th bit of a read
  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      spi_sclk <= 1'b0;
      spi_select_n <= 2'b11;
      spi_sdio_out <= 1'b0;
      spi_sdio_enable <= 1'b0;
      sdio_sample <= 1'b0;
    end else begin
      spi_sclk <= transfer_bus && transfer_count[2];
      spi_select_n[0] <= !(transfer_bus && !transfer_converter);
      spi_select_n[1] <= !(transfer_bus && transfer_converter);
      spi_sdio_out <= transfer_bus && transfer_frame[23];
      spi_sdio_enable <= transfer_bus && !(transfer_read && transfer_count[7:3] >= SPI_TURNAROUND);
      sdio_sample <= spi_sdio_in;
    end

  // a write of CAPTURE_A or CAPTURE_B, also with the value held, pins the
  // capture phase again in the crossing
  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset)
      capture_written <= '0;
    else
      capture_written <= {write_capture_b, write_capture_a};

  // events and counters, cleared only at power-on
  // Refusals are counted a cycle late from a register, off the path of the
  // refusal decode, except a WEIGHT_Q word refused at the table, which is
  // counted from its landing flops. A read cannot see the difference, because
  // the earliest read after the refused write samples the count two cycles
  // after it. The carry out of the refusal count sets a sticky flag that the
  // read turns into all ones, so the carry drives one flop, and the count
  // wraps behind it.
  logic [12:0] events;
  logic [12:0] event_set;
  logic [1:0] refused_late;
  logic [32:0] refused_sum;
  logic [31:0] weight_refused_count;
  logic weight_refused_full;
  logic [31:0] sync_mismatch_count;
  logic [31:0] frames_lost_count;
  logic [31:0] replayed_count;

  assign event_set = {switch_flush, phase_crossed, spi_ignored, output_underrun, frame_lock_lost[1], frame_lock_lost[0], clock_lost_event[1],
                      clock_lost_event[0], refusals != 2'd0 || register_table_refused, sync_mismatch, underrun[1], underrun[0]};
  assign refused_sum = {1'b0, weight_refused_count} + 33'(refused_late) + 33'(register_table_refused);

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      events <= '0;
      refused_late <= '0;
      weight_refused_count <= '0;
      weight_refused_full <= 1'b0;
      sync_mismatch_count <= '0;
      frames_lost_count <= '0;
      replayed_count <= '0;
    end else begin
      events <= (events & ~(events_clear ? register_write_data[12:0] : 13'd0)) | event_set;
      refused_late <= refusals;
      weight_refused_count <= refused_sum[31:0];
      weight_refused_full <= weight_refused_full || refused_sum[32];
      if (sync_mismatch && sync_mismatch_count != '1)
        sync_mismatch_count <= sync_mismatch_count + 32'd1;
      if (frame_lost && epoch_set && frames_lost_count != '1)
        frames_lost_count <= frames_lost_count + 32'd1;
      if (replay_command && replayed_count != '1)
        replayed_count <= replayed_count + 32'd1;
    end

  // register reads, data two cycles after the request
  logic        read_pending;
  logic        read_replay;
  logic [15:0] read_address;
  logic [31:0] status_value;
  logic        read_align_delay;
  logic        read_pattern_errors;
  logic        read_host_counter;
  logic [31:0] switch_read;

  assign status_value = {8'd0, epoch_count, 5'd0, array_pll_locked, output_aligned, active_bank, activation_pending,
                         phase_alarm[1], phase_alarm[0], capture_aligned[1], capture_aligned[0],
                         capture_locked[1], capture_locked[0], epoch_set};
  assign read_align_delay = read_address[15:3] == ADDRESS_ALIGN_DELAY[15:3];
  assign read_pattern_errors = read_address[15:3] == ADDRESS_PATTERN_ERRORS[15:3];
  assign read_host_counter = read_address[15:4] == ADDRESS_HOST_COUNTERS[15:4] &&
                             read_address[3:0] >= ADDRESS_HOST_COUNTERS[3:0] &&
                             read_address[3:0] < ADDRESS_HOST_COUNTERS[3:0] + 4'd9;

  // The clear is decoded in the cycle whose edge samples the count, so the
  // front end restarts its count on that same edge and an error in that cycle
  // is kept for the next read instead of being lost.
  assign pattern_clear = (read_pending && read_pattern_errors && !read_replay) ? ELEMENTS'(1) << read_address[2:0] : '0;

  // The switch registers are chosen a cycle early, in the request cycle, and
  // only address bits 3:0 steer the choice. Every other address clears
  // switch_read, so the read multiplexer takes it as its last input unguarded.
  logic switch_read_zero;

  assign switch_read_zero = register_address[15:4] != ADDRESS_SWITCH_RESULT[15:4] ||
                            register_address[3:0] < ADDRESS_SWITCH_RESULT[3:0] ||
                            register_address[3:0] > ADDRESS_SWITCH_FLUSHED[3:0];

  always_ff @(posedge array_clk)
    if (switch_read_zero)
      switch_read <= '0;
    else if (register_address[3])
      switch_read <= {16'd0, register_address[1] ? switch_flushed : register_address[0] ? switch_refused : switch_applied};
    else if (register_address[1])
      switch_read <= register_address[0] ? {16'd0, ~head_inverse[43:28]} : {~head_inverse[27:0], 4'd0};
    else
      switch_read <= register_address[0] ? {23'd0, slot_valid, 3'd0, queue_count} : {29'd0, switch_result};

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      read_pending <= 1'b0;
      read_replay <= 1'b0;
      read_address <= '0;
      register_read_valid <= 1'b0;
      register_read_data <= '0;
    end else begin
      read_pending <= register_request && !register_write && register_ready;
      if (register_request && !register_write && register_ready) begin
        read_address <= register_address;
        read_replay <= register_replay;
      end
      register_read_valid <= read_pending;
      if (read_pending) begin
        case (read_address)
          ADDRESS_IDENTITY:       register_read_data <= IDENTITY;
          ADDRESS_CONTROL:        register_read_data <= {29'd0, pattern_enable, dc_enable, resync_pending};
          ADDRESS_STATUS:         register_read_data <= status_value;
          ADDRESS_EVENTS:         register_read_data <= {19'd0, events};
          ADDRESS_REPLAYED:       register_read_data <= replayed_count;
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
          ADDRESS_WEIGHT_REFUSED: register_read_data <= weight_refused_full ? '1 : weight_refused_count;
          ADDRESS_SYNC_MISMATCH:  register_read_data <= sync_mismatch_count;
          ADDRESS_FRAMES_LOST:    register_read_data <= frames_lost_count;
          ADDRESS_SNAPSHOT_TRIGGER_LOW:  register_read_data <= snapshot_trigger_index[31:0];
          ADDRESS_SNAPSHOT_TRIGGER_HIGH: register_read_data <= {16'd0, snapshot_trigger_index[47:32]};
          ADDRESS_SNAPSHOT_STATUS:       register_read_data <= snapshot_status;
          ADDRESS_SNAPSHOT_FIRST_LOW:    register_read_data <= snapshot_first_index[31:0];
          ADDRESS_SNAPSHOT_FIRST_HIGH:   register_read_data <= {16'd0, snapshot_first_index[47:32]};
          ADDRESS_POWER_FRAMES:          register_read_data <= {16'd0, power_frames};
          ADDRESS_POWER_STATUS:          register_read_data <= power_period_number;
          ADDRESS_HOST_MAC_HIGH:         register_read_data <= {16'd0, host_mac[47:32]};
          ADDRESS_HOST_MAC_LOW:          register_read_data <= host_mac[31:0];
          ADDRESS_HOST_IP:               register_read_data <= host_ip;
          ADDRESS_RGMII_DELAY:           register_read_data <= {25'd0, rgmii_delay};
          ADDRESS_SPI_STATUS:            register_read_data <= {spi_busy, 23'd0, spi_read_data};
          ADDRESS_CONVERTER_RESET:       register_read_data <= {30'd0, converter_reset};
          default:
            if (read_align_delay)
              register_read_data <= {28'd0, align_delay[read_address[2:0]]};
            else if (read_pattern_errors)
              register_read_data <= {16'd0, pattern_errors[read_address[2:0]]};
            else if (read_host_counter)
              register_read_data <= host_counter[4'(read_address[3:0] - ADDRESS_HOST_COUNTERS[3:0])];
            else
              register_read_data <= switch_read;
        endcase
      end
    end

endmodule
