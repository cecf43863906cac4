module switch_tb;
  import ussuri_pkg::*;

  localparam int BEAM_START = FILTER_CYCLE + FILTER_LATENCY + DFT_LATENCY;
  localparam int FIRST_BOUNDARY = BEAM_START - 1;
  localparam logic [43:0] LEAD = 44'd2;
  localparam logic [43:0] HALF_RANGE = 44'h800_0000_0000;

  // cycles from a SWITCH_COMMAND write to the check cycle of its push, and to its clear
  localparam int CHECK_DELAY = 1;
  localparam int CLEAR_DELAY = 0;

  // epoch_cycle[3:0] in the cycle before a head compare
  localparam logic [3:0] COMPARE_AHEAD = 4'd7;

  // The frame count is moved by depositing this register. Whole frames are
  // added, so every phase of the schedule stays where it was.
  `define SWITCH_FRAME_REGISTER dut.epoch_cycle

  // boundary decode and held change flag of control, watched around an epoch start
  `define SWITCH_BOUNDARY_DECODE dut.beam_early
  `define SWITCH_HELD_FLAG dut.held_valid

  localparam logic [15:0] ADDRESS_STATUS = 16'h002;
  localparam logic [15:0] ADDRESS_EVENTS = 16'h003;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h001;
  localparam logic [15:0] ADDRESS_ACTIVATE = 16'h008;
  localparam logic [15:0] ADDRESS_POINTING = 16'h009;
  localparam logic [15:0] ADDRESS_WEIGHT_ADDRESS = 16'h030;
  localparam logic [15:0] ADDRESS_WEIGHT_I = 16'h031;
  localparam logic [15:0] ADDRESS_WEIGHT_Q = 16'h032;
  localparam logic [15:0] ADDRESS_WEIGHT_REFUSED = 16'h033;
  localparam logic [15:0] ADDRESS_TIME_LOW = 16'h070;
  localparam logic [15:0] ADDRESS_TIME_HIGH = 16'h071;
  localparam logic [15:0] ADDRESS_SETTING = 16'h072;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h073;
  localparam logic [15:0] ADDRESS_RESULT = 16'h074;
  localparam logic [15:0] ADDRESS_QUEUE = 16'h075;
  localparam logic [15:0] ADDRESS_HEAD_LOW = 16'h076;
  localparam logic [15:0] ADDRESS_HEAD_HIGH = 16'h077;
  localparam logic [15:0] ADDRESS_APPLIED = 16'h078;
  localparam logic [15:0] ADDRESS_REFUSED = 16'h079;
  localparam logic [15:0] ADDRESS_FLUSHED = 16'h07A;

  localparam logic [31:0] PUSH = 32'h1;
  localparam logic [31:0] CLEAR = 32'h2;

  localparam int ACCEPTED = 0;
  localparam int STALE_EPOCH = 1;
  localparam int NOT_FRAME_START = 2;
  localparam int QUEUE_FULL = 3;
  localparam int OUT_OF_ORDER = 4;
  localparam int TOO_LATE = 5;

  // checks
  typedef enum int {
    RESET_VALUES,
    NO_UNKNOWN_OUTPUT,
    NO_EPOCH,
    FIRST_FRAME,
    ON_FRAME,
    CHANGE_ON_BOUNDARY,
    TOO_LATE_EDGE,
    WRAP,
    HELD_CHANGE,
    ACTIVATION_DONE,
    POINTING_READ,
    CONSECUTIVE,
    WEIGHT_NAMED,
    WEIGHT_RELEASED,
    ORDER,
    QUEUE_FULL_AT_16,
    SLOT_NOT_COUNTED,
    HEAD,
    FLUSH,
    EPOCH_COUNT,
    ARRAY_RESET,
    FIRST_CYCLE_AFTER_RESET,
    CLEAR_ON_BOUNDARY,
    CLEAR_BEFORE,
    CLEAR_WINS,
    REPLAY,
    COUNTS,
    SWITCHED,
    HOST_PORT,
    WAITS,
    TRACE_ACTIVATION_ON_ENTRY,
    TRACE_ACTIVATION_LOST_ON_ENTRY,
    TRACE_ACTIVATION_SURVIVES_PORT_RESET,
    TRACE_HELD_CHANGE_DROPPED_BY_LATER_ENTRY,
    TRACE_POINTING_LOST_ON_ENTRY,
    TRACE_SHORT_LEAD,
    TRACE_SLOT_BANK_WRITTEN,
    POINTING_AT_EPOCH_START,
    POINTING_IN_EPOCH_START_CYCLE,
    CHECKS
  } check_t;

  string check_name [CHECKS] = '{
    "switch_reset_values", "switch_no_unknown_output", "switch_no_epoch", "switch_first_frame", "switch_on_frame",
    "switch_change_on_boundary", "switch_too_late_edge", "switch_wrap", "switch_held_change",
    "switch_activation_done", "switch_pointing_read", "switch_consecutive", "switch_weight_named",
    "switch_weight_released", "switch_order", "switch_queue_full_at_16", "switch_slot_not_counted", "switch_head",
    "switch_flush", "switch_epoch_count", "switch_array_reset", "switch_first_cycle_after_reset",
    "switch_clear_on_boundary", "switch_clear_before", "switch_clear_wins", "switch_replay", "switch_counts",
    "switch_switched", "switch_host_port", "switch_waits", "switch_trace_activation_on_entry",
    "switch_trace_activation_lost_on_entry", "switch_trace_activation_survives_port_reset",
    "switch_trace_held_change_dropped_by_later_entry", "switch_trace_pointing_lost_on_entry",
    "switch_trace_short_lead", "switch_trace_slot_bank_written", "switch_pointing_at_epoch_start",
    "switch_pointing_in_epoch_start_cycle"};
  int evaluated [CHECKS];
  int failed [CHECKS];

  task automatic check(input check_t which, input bit ok, input string detail);
    evaluated[which]++;
    if (!ok) begin
      if (failed[which] < 3)
        $display("FAIL %s: %s (at %0t)", check_name[which], detail, $time);
      failed[which]++;
    end
  endtask

  // clock and resets as in the top level
  logic clk = 1'b0;
  logic board_reset = 1'b1;
  logic extra_array_reset = 1'b0;
  logic power_on_reset;
  logic array_reset;
  logic array_reset_next;
  logic [5:0] reset_request;

  always #5 clk = !clk;

  sync_reset power_on_synchronizer (.clk(clk), .reset_in(board_reset), .reset_out(power_on_reset));
  sync_reset_next array_reset_synchronizer (.clk(clk), .reset_in(board_reset || extra_array_reset || reset_request[2]),
                                       .reset_out(array_reset), .reset_next(array_reset_next));

  // device under test
  logic board_sync = 1'b0;
  logic request = 1'b0;
  logic write = 1'b0;
  logic [15:0] address = '0;
  logic [31:0] write_data = '0;
  logic replay = 1'b0;
  logic ready;
  logic read_valid;
  logic [31:0] read_data;
  logic epoch_set;
  logic epoch_start;
  logic sync_on_epoch;
  logic [47:0] epoch_cycle;
  logic filter_first;
  frame_tag_t filter_tag;
  logic sync_mismatch;
  logic frame_bank;
  logic [BEAMS-1:0][6:0] frame_pointing;
  logic [BEAMS-1:0][3:0] frame_shift;
  logic activation_pending;
  logic host_activate = 1'b0;
  logic host_activate_bank = 1'b0;
  logic host_activate_cancel = 1'b0;
  logic activation_done;
  logic frame_switched;
  logic [7:0] epoch_number;
  logic host_push = 1'b0;
  logic host_clear = 1'b0;
  logic [43:0] host_frame = '0;
  logic host_misaligned = 1'b0;
  logic [BEAMS-1:0][6:0] host_pointing = '0;
  logic host_bank = 1'b0;
  logic [7:0] host_epoch = '0;
  logic host_taken;
  logic host_answer;
  logic host_accepted;
  logic [2:0] host_reason;
  logic host_weight_write = 1'b0;
  logic host_weight_bank = 1'b0;
  logic host_weight_refused;
  logic [BEAMS-1:0] weight_write;
  logic [1:0] weight_write_part;
  logic weight_bank;
  logic [6:0] weight_pointing;
  logic [2:0] weight_subband;
  logic [2:0] weight_element;
  logic [WEIGHT_WIDTH-1:0] weight_i;
  logic [WEIGHT_WIDTH-1:0] weight_q;

  control dut (
    .array_clk           (clk),
    .array_reset         (array_reset),
    .array_reset_next    (array_reset_next),
    .power_on_reset      (power_on_reset),
    .array_pll_locked    (1'b1),
    .board_sync          (board_sync),
    .register_request    (request),
    .register_write      (write),
    .register_address    (address),
    .register_write_data (write_data),
    .register_replay     (replay),
    .register_ready      (ready),
    .register_read_valid (read_valid),
    .register_read_data  (read_data),
    .replay_command      (1'b0),
    .epoch_set           (epoch_set),
    .epoch_start         (epoch_start),
    .sync_on_epoch       (sync_on_epoch),
    .epoch_cycle         (epoch_cycle),
    .filter_first        (filter_first),
    .filter_tag          (filter_tag),
    .sync_mismatch       (sync_mismatch),
    .sync_io_register    (),
    .start_wanted        (),
    .epoch_wanted        (),
    .epoch_set_held      (),
    .frame_bank          (frame_bank),
    .active_bank         (),
    .frame_bank_decoded  (),
    .frame_pointing      (frame_pointing),
    .frame_shift         (frame_shift),
    .activation_pending  (activation_pending),
    .host_activate       (host_activate),
    .host_activate_bank  (host_activate_bank),
    .host_activate_cancel(host_activate_cancel),
    .activation_done     (activation_done),
    .frame_switched      (frame_switched),
    .epoch_count         (epoch_number),
    .host_switch_push    (host_push),
    .host_switch_clear   (host_clear),
    .host_switch_frame   (host_frame),
    .host_switch_misaligned(host_misaligned),
    .host_switch_pointing(host_pointing),
    .host_switch_bank    (host_bank),
    .host_switch_epoch   (host_epoch),
    .host_switch_taken   (host_taken),
    .host_switch_answer  (host_answer),
    .host_switch_accepted(host_accepted),
    .host_switch_reason  (host_reason),
    .host_weight_write   (host_weight_write),
    .host_weight_bank    (host_weight_bank),
    .host_weight_beam    (1'b0),
    .host_weight_element (3'd1),
    .host_weight_part    (1'b0),
    .host_weight_pointing(7'h05),
    .host_weight_subband (3'd2),
    .host_weight_value   (17'h00123),
    .host_weight_refused (host_weight_refused),
    .weight_write        (weight_write),
    .weight_write_part   (weight_write_part),
    .weight_bank         (weight_bank),
    .weight_pointing     (weight_pointing),
    .weight_subband      (weight_subband),
    .weight_element      (weight_element),
    .weight_i            (weight_i),
    .weight_q            (weight_q),
    .dc_enable           (),
    .pattern_enable      (),
    .pattern_clear       (),
    .align_delay         (),
    .capture_phase       (),
    .sample_offset       (),
    .capture_written     (),
    .reset_request       (reset_request),
    .spi_sclk            (),
    .spi_select_n        (),
    .spi_sdio_out        (),
    .spi_sdio_enable     (),
    .spi_sdio_in         (1'b0),
    .converter_reset     (),
    .pattern_request     (2'b00),
    .clock_present       (2'b11),
    .pattern_active      (),
    .snapshot_arm        (),
    .snapshot_trigger_mode(),
    .snapshot_trigger_index(),
    .snapshot_status     (32'd0),
    .snapshot_first_index(48'd0),
    .power_frames        (),
    .power_frames_written(),
    .power_period_number (32'd0),
    .host_mac            (),
    .host_ip             (),
    .rgmii_delay         (),
    .host_counter        ('0),
    .capture_locked      (2'b11),
    .capture_aligned     (2'b11),
    .phase_alarm         (2'b00),
    .underrun            (2'b00),
    .frame_lock_lost     (2'b00),
    .clock_lost_event    (2'b00),
    .phase_crossed       (2'b00),
    .edge_map            ('0),
    .recorded_edge_map   ('0),
    .loss_index          ('0),
    .join_index          ('0),
    .training_status     ('0),
    .pattern_errors      ('0),
    .output_aligned      (1'b1),
    .output_underrun     (1'b0),
    .frame_lost          (1'b0)
  );

  // frame arithmetic modulo 2^44
  function automatic bit later(input logic [43:0] a, input logic [43:0] b);
    logic [43:0] difference;
    difference = a - b;
    return difference != 44'd0 && !difference[43];
  endfunction

  function automatic bit in_time(input logic [43:0] frame, input logic [43:0] now);
    logic [43:0] difference;
    difference = frame - now;
    return difference >= LEAD && !difference[43];
  endfunction

  function automatic logic [47:0] time_of(input logic [43:0] frame);
    return {frame, 4'd0};
  endfunction

  // model of the queue, the slot, the held change and the configuration in force
  // entry: frame 58:15, pointing 0 14:8, pointing 1 7:1, bank 0
  logic [58:0] queue [$];

  function automatic logic [43:0] frame_of(input logic [58:0] entry);
    return entry[58:15];
  endfunction
  logic [6:0] force_pointing_0;
  logic [6:0] force_pointing_1;
  logic force_bank;
  logic held_valid;
  logic [6:0] held_pointing_0;
  logic [6:0] held_pointing_1;
  logic activation_model;
  logic activation_bank;
  logic activation_by_host;
  logic host_waiting;
  longint cycle;
  longint done_due;
  longint last_boundary;
  longint skip_until;
  int age;
  logic [43:0] frame_now;
  logic [7:0] epoch_count;
  int applied_count;
  int refused_count;
  int flushed_count;
  logic flush_event;
  int result_model;
  int done_count;
  logic [31:0] time_low;
  logic [31:0] time_high;
  logic [31:0] setting;
  longint command_due [$];
  logic [31:0] command_value [$];
  logic [47:0] command_time [$];
  logic [31:0] command_setting [$];
  bit command_host [$];
  int host_result_model;
  logic last_bank;
  int host_refusals;
  logic [58:0] decided_entry;
  logic applied_last;
  logic slot_busy;
  logic compare_window;
  logic compare_now;
  logic early_now;
  logic epoch_started;
  bit pointing_read_due;
  logic [13:0] pointing_read_model;

  // the head stays in the model queue while it waits in the slot
  function automatic int queued_count();
    return queue.size() - int'(slot_busy && queue.size() != 0);
  endfunction

  function automatic bit bank_named(input logic bank);
    logic [58:0] entry;
    foreach (queue[k]) begin
      entry = queue[k];
      if (entry[0] == bank)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int decide(input logic [47:0] target, input logic [31:0] named, input logic [43:0] now);
    if (epoch_set !== 1'b1 || named[23:16] != epoch_count)
      return STALE_EPOCH;
    if (target[3:0] != 4'd0)
      return NOT_FRAME_START;
    if (queued_count() >= 16)
      return QUEUE_FULL;
    if (queued_count() != 0 && !later(target[47:4], frame_of(queue[$])))
      return OUT_OF_ORDER;
    if (!in_time(target[47:4], now))
      return TOO_LATE;
    return ACCEPTED;
  endfunction

  function automatic bit boundary_cycle(input int cycle_age);
    return epoch_set === 1'b1 && epoch_start !== 1'b1 && cycle_age >= FIRST_BOUNDARY &&
           (cycle_age - FIRST_BOUNDARY) % 16 == 0;
  endfunction

  task automatic model_reset;
    queue.delete();
    force_pointing_0 = '0;
    force_pointing_1 = '0;
    force_bank = 1'b0;
    held_valid = 1'b0;
    held_pointing_0 = '0;
    held_pointing_1 = '0;
    activation_model = 1'b0;
    activation_bank = 1'b0;
    activation_by_host = 1'b0;
    host_waiting = 1'b0;
    cycle = 0;
    done_due = -1;
    last_boundary = -10;
    skip_until = 2;
    applied_last = 1'b0;
    slot_busy = 1'b0;
    compare_window = 1'b0;
    compare_now = 1'b0;
    early_now = 1'b0;
    epoch_started = 1'b0;
    pointing_read_due = 1'b0;
    pointing_read_model = '0;
    age = -1;
    frame_now = '1;
    epoch_count = '0;
    applied_count = 0;
    refused_count = 0;
    flushed_count = 0;
    flush_event = 1'b0;
    result_model = 0;
    time_low = '0;
    time_high = '0;
    setting = '0;
    command_due.delete();
    command_value.delete();
    command_time.delete();
    command_setting.delete();
    command_host.delete();
    host_result_model = 0;
  endtask

  initial
    model_reset();

  // every cycle: outputs against the model, then the events of the cycle
  int weight_skip;

  always @(posedge clk)
    if (power_on_reset !== 1'b0)
      model_reset();
    else begin
      int cycle_age;
      bit boundary;
      bit check_due;
      logic [58:0] entry;
      logic [31:0] command;
      logic [47:0] target;
      logic [31:0] named;
      bit pointing_written;
      logic [6:0] written_0;
      logic [6:0] written_1;
      bit slot_before;
      bit clear_now;
      bit take;

      check_due = command_due.size() != 0 && command_due[0] == cycle;

      if (cycle > skip_until && array_reset === 1'b0 && epoch_start !== 1'b1) begin
        if (cycle == last_boundary + 1)
          check(ON_FRAME, frame_pointing === {force_pointing_1, force_pointing_0} && frame_bank === force_bank,
                $sformatf("frame %h: pointing %h %h bank %b, expected %h %h bank %b", frame_now, frame_pointing[1],
                          frame_pointing[0], frame_bank, force_pointing_1, force_pointing_0, force_bank));
        else
          check(CHANGE_ON_BOUNDARY,
                frame_pointing === {force_pointing_1, force_pointing_0} && frame_bank === last_bank,
                $sformatf("pointing %h bank %b off a boundary, %0d cycles after frame %h, expected pointing %h %h",
                          frame_pointing, frame_bank, cycle - last_boundary, frame_now, force_pointing_1,
                          force_pointing_0));
        check(SWITCHED, frame_switched === (cycle == last_boundary + 1 && applied_last),
              $sformatf("frame_switched %b, %0d cycles after frame %h, entry applied %b", frame_switched,
                        cycle - last_boundary, frame_now, applied_last));
        check(EPOCH_COUNT, epoch_number === epoch_count,
              $sformatf("epoch_count %0d, expected %0d", epoch_number, epoch_count));
        check(ACTIVATION_DONE, activation_done === (cycle == done_due),
              $sformatf("activation_done %b, expected in cycle %0d, now %0d", activation_done, done_due, cycle));
        if (host_weight_write === 1'b1 && !check_due) begin
          check(WEIGHT_NAMED, host_weight_refused === (host_weight_bank === frame_bank || bank_named(host_weight_bank) ||
                                                       (activation_model && activation_bank === host_weight_bank)),
                $sformatf("host write to bank %b refused %b, bank in force %b, named %b, pending %b of %b, %0d cycles after frame %h",
                          host_weight_bank, host_weight_refused, frame_bank, bank_named(host_weight_bank),
                          activation_model, activation_bank, cycle - last_boundary, frame_now));
          if (host_weight_refused === 1'b1)
            host_refusals++;
        end
      end
      if (activation_done === 1'b1)
        done_count++;
      last_bank = frame_bank;

      // POINTING is read in the cycle after the request
      if (pointing_read_due)
        pointing_read_model = {force_pointing_1, force_pointing_0};
      pointing_read_due = request === 1'b1 && ready === 1'b1 && write === 1'b0 && address == ADDRESS_POINTING;

      if (array_reset === 1'b1) begin
        queue.delete();
        held_valid = 1'b0;
        slot_busy = 1'b0;
        compare_window = 1'b0;
        compare_now = 1'b0;
        early_now = 1'b0;
        epoch_started = 1'b0;
        if (activation_by_host)
          activation_model = 1'b0;
        host_waiting = 1'b0;
        done_due = -1;
        age = -1;
        last_boundary = -10;
        skip_until = cycle + 2;
        command_due.delete();
        command_value.delete();
        command_time.delete();
        command_setting.delete();
        command_host.delete();
      end else begin
        // a new epoch flushes the queue and the slot
        if (epoch_start === 1'b1) begin
          flushed_count += queue.size();
          if (queue.size() != 0)
            flush_event = 1'b1;
          queue.delete();
          epoch_count++;
          age = 0;
          frame_now = '1;
        end
        cycle_age = age;
        pointing_written = 1'b0;
        written_0 = '0;
        written_1 = '0;
        clear_now = 1'b0;
        slot_before = slot_busy;

        if (request === 1'b1 && ready === 1'b1 && write === 1'b1)
          case (address)
            ADDRESS_POINTING: begin
              pointing_written = 1'b1;
              written_0 = write_data[6:0];
              written_1 = write_data[14:8];
            end
            ADDRESS_ACTIVATE: begin
              activation_model = 1'b1;
              activation_bank = write_data[0];
              activation_by_host = 1'b0;
            end
            ADDRESS_EVENTS:
              if (!replay && write_data[12])
                flush_event = 1'b0;
            ADDRESS_TIME_LOW: time_low = write_data;
            ADDRESS_TIME_HIGH: time_high = write_data;
            ADDRESS_SETTING: setting = write_data;
            ADDRESS_COMMAND:
              if (!replay && write_data[1:0] != 2'b00) begin
                command_due.push_back(cycle + (write_data[1] ? CLEAR_DELAY : CHECK_DELAY));
                command_value.push_back(write_data);
                command_time.push_back({time_high[15:0], time_low});
                command_setting.push_back(setting);
                command_host.push_back(1'b0);
              end
            default: ;
          endcase
        if (host_taken === 1'b1 && (host_push === 1'b1 || host_clear === 1'b1)) begin
          command_due.push_back(cycle + (host_push === 1'b1 ? CHECK_DELAY : CLEAR_DELAY));
          command_value.push_back(host_push === 1'b1 ? PUSH : CLEAR);
          command_time.push_back({host_frame, host_misaligned, 3'd0});
          command_setting.push_back({8'd0, host_epoch, host_bank, host_pointing[1], 1'b0, host_pointing[0]});
          command_host.push_back(1'b1);
        end
        // a cancel withdraws the host's activation and its answer
        if (host_activate_cancel === 1'b1) begin
          if (activation_by_host)
            activation_model = 1'b0;
          host_waiting = 1'b0;
        end
        if (host_activate === 1'b1 && host_activate_cancel !== 1'b1) begin
          host_waiting = 1'b1;
          if (!(request === 1'b1 && ready === 1'b1 && write === 1'b1 && address == ADDRESS_ACTIVATE)) begin
            activation_model = 1'b1;
            activation_bank = host_activate_bank;
            activation_by_host = 1'b1;
          end
        end

        // the boundary: an entry due on this frame, else the activation
        boundary = cycle_age >= 0 && boundary_cycle(cycle_age);
        if (boundary) begin
          frame_now = 44'((epoch_cycle - 48'(FIRST_BOUNDARY)) >> 4);
          last_boundary = cycle;
          applied_last = 1'b0;
          while (queue.size() != 0 && later(frame_now, frame_of(queue[0]))) begin
            check(ON_FRAME, 1'b0, $sformatf("entry of frame %h not applied, now frame %h", frame_of(queue[0]), frame_now));
            void'(queue.pop_front());
          end
          if (queue.size() != 0 && frame_of(queue[0]) == frame_now) begin
            entry = queue[0];
            force_pointing_0 = entry[14:8];
            force_pointing_1 = entry[7:1];
            force_bank = entry[0];
            applied_count++;
            applied_last = 1'b1;
            slot_busy = 1'b0;
            void'(queue.pop_front());
          end else begin
            if (activation_model) begin
              force_bank = activation_bank;
              activation_model = 1'b0;
              if (host_waiting)
                done_due = cycle + 2;
              host_waiting = 1'b0;
            end
          end
        end

        // A POINTING write goes to the pointings at once when no entry can reach
        // the next boundary. Otherwise it is held, and the held change goes in
        // on the first such cycle.
        take = (pointing_written || held_valid) && !slot_before && !compare_window;
        if (take && !(boundary && applied_last)) begin
          force_pointing_0 = pointing_written ? written_0 : held_pointing_0;
          force_pointing_1 = pointing_written ? written_1 : held_pointing_1;
        end
        if (pointing_written) begin
          held_pointing_0 = written_0;
          held_pointing_1 = written_1;
        end
        held_valid = !take && (held_valid || pointing_written);

        // pushes checked and clears taken in this cycle
        while (command_due.size() != 0 && command_due[0] == cycle) begin
          command = command_value[0];
          target = command_time[0];
          named = command_setting[0];
          if (command[1]) begin
            queue.delete();
            clear_now = 1'b1;
          end else if (command_host[0]) begin
            host_result_model = decide(target, named, frame_now);
            if (host_result_model == ACCEPTED)
              queue.push_back({target[47:4], named[6:0], named[14:8], named[15]});
            else
              refused_count++;
          end else begin
            result_model = decide(target, named, frame_now);
            decided_entry = {target[47:4], named[6:0], named[14:8], named[15]};
            if (result_model == ACCEPTED)
              queue.push_back(decided_entry);
            else
              refused_count++;
          end
          void'(command_due.pop_front());
          void'(command_value.pop_front());
          void'(command_time.pop_front());
          void'(command_setting.pop_front());
          void'(command_host.pop_front());
        end

        // slot, compare window and the compare and boundary of the next cycle
        if (epoch_started || clear_now)
          slot_busy = 1'b0;
        else if (compare_now && !slot_busy && queue.size() != 0 && frame_of(queue[0]) == frame_now + 44'd1)
          slot_busy = 1'b1;
        // the window closes on the edge that ends the epoch_start cycle
        if (early_now && epoch_start !== 1'b1)
          compare_window = 1'b1;
        else if (compare_now || epoch_start === 1'b1)
          compare_window = 1'b0;
        compare_now = epoch_set === 1'b1 && epoch_start !== 1'b1 && epoch_cycle[3:0] == COMPARE_AHEAD;
        early_now = epoch_set === 1'b1 && epoch_start !== 1'b1 && cycle_age >= 0 && cycle_age + 1 >= FIRST_BOUNDARY &&
                    (cycle_age + 1 - FIRST_BOUNDARY) % 16 == 0;
        epoch_started = epoch_start === 1'b1;

        if (age >= 0)
          age++;
      end
      cycle++;
    end

  // four-state check of the outputs the switching drives
  always @(negedge clk)
    if (power_on_reset === 1'b0)
      check(NO_UNKNOWN_OUTPUT, (^{ready, read_valid, read_data, epoch_set, epoch_start, epoch_cycle, frame_bank,
                                  frame_pointing, activation_pending, activation_done, host_weight_refused,
                                  weight_write, weight_bank, weight_write_part, frame_switched, epoch_number}) !== 1'bx,
            "unknown output");

  // array reset on the previous falling edge
  logic array_reset_before = 1'b1;

  always @(negedge clk)
    array_reset_before <= array_reset;

  // position in the frame, seen at a falling edge
  function automatic int age_now();
    return epoch_start === 1'b1 ? 0 : age;
  endfunction

  function automatic int offset_now();
    return ((age_now() - FIRST_BOUNDARY) % 16 + 16) % 16;
  endfunction

  // the frame whose boundary is the latest at or before the cycle k cycles from now
  function automatic logic [43:0] frame_ahead(input int k);
    logic [43:0] frame;
    int now;
    now = age_now();
    frame = boundary_cycle(now) ? 44'((epoch_cycle - 48'(FIRST_BOUNDARY)) >> 4) : frame_now;
    for (int m = 1; m <= k; m++)
      if (now + m >= FIRST_BOUNDARY && (now + m - FIRST_BOUNDARY) % 16 == 0)
        frame = frame + 44'd1;
    return frame;
  endfunction

  task automatic wait_offset(input int offset);
    @(negedge clk);
    while (!(age_now() >= FIRST_BOUNDARY && offset_now() == offset))
      @(negedge clk);
  endtask

  // waits for the given offset in the given frame
  task automatic wait_in_frame(input logic [43:0] frame, input int offset);
    int count;
    count = 0;
    @(negedge clk);
    while (!(age_now() >= FIRST_BOUNDARY && frame_ahead(0) == frame && offset_now() == offset) && count < 4000) begin
      count++;
      @(negedge clk);
    end
    check(WAITS, count < 4000, $sformatf("frame %h offset %0d never came", frame, offset));
  endtask

  task automatic wait_past(input logic [43:0] frame);
    wait_in_frame(frame, 3);
  endtask

  // register access; the request is changed on falling edges and held until taken
  task automatic access(input bit is_write, input logic [15:0] where, input logic [31:0] data,
                        output logic [31:0] value);
    @(negedge clk);
    request = 1'b1;
    write = is_write;
    address = where;
    write_data = data;
    while (ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    request = 1'b0;
    value = 'x;
    if (!is_write) begin
      @(negedge clk);
      value = read_data;
      @(negedge clk);
    end
  endtask

  task automatic write_register(input logic [15:0] where, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, where, data, unused);
  endtask

  task automatic read_register(input logic [15:0] where, output logic [31:0] value);
    access(1'b0, where, 32'd0, value);
  endtask

  task automatic expect_register(input check_t which, input logic [15:0] where, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    read_register(where, value);
    check(which, value === expected, $sformatf("%s: register %h reads %h, expected %h", what, where, value, expected));
  endtask

  // a write driven from the current falling edge, taken in this cycle unless the port is not ready
  task automatic write_now(input logic [15:0] where, input logic [31:0] data);
    request = 1'b1;
    write = 1'b1;
    address = where;
    write_data = data;
    while (ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    request = 1'b0;
  endtask

  task automatic write_in_this_cycle(input check_t which, input logic [15:0] where, input logic [31:0] data);
    check(which, ready === 1'b1, $sformatf("register port not ready for a write of %h at offset %0d", where,
                                           offset_now()));
    write_now(where, data);
  endtask

  task automatic sync_pulse;
    @(negedge clk);
    board_sync = 1'b1;
    @(negedge clk);
    board_sync = 1'b0;
  endtask

  task automatic new_epoch;
    int count;
    sync_pulse();
    count = 0;
    while (epoch_start !== 1'b1 && count < 10) begin
      count++;
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  function automatic logic [31:0] setting_of(input logic [6:0] pointing_0, input logic [6:0] pointing_1,
                                             input logic bank, input logic [7:0] epoch);
    return {8'd0, epoch, bank, pointing_1, 1'b0, pointing_0};
  endfunction

  task automatic prepare(input logic [47:0] target, input logic [31:0] named);
    write_register(ADDRESS_TIME_LOW, target[31:0]);
    write_register(ADDRESS_TIME_HIGH, {16'd0, target[47:32]});
    write_register(ADDRESS_SETTING, named);
  endtask

  // Reads SWITCH_RESULT after a push and compares it with the model and the
  // expected code. Where control accepted or refused an entry against the
  // model, the model follows control, so that one miss does not fail the
  // frames and counts after it.
  task automatic expect_result(input check_t which, input int expected, input string what);
    logic [31:0] value;
    read_register(ADDRESS_RESULT, value);
    check(which, value === 32'(expected) && result_model == expected,
          $sformatf("%s: SWITCH_RESULT %0d, expected %0d (model %0d)", what, value, expected, result_model));
    if (value === 32'(ACCEPTED) && result_model != ACCEPTED) begin
      queue.push_back(decided_entry);
      refused_count--;
    end else if (value !== 32'(ACCEPTED) && result_model == ACCEPTED && queue.size() != 0 &&
                 queue[$] == decided_entry) begin
      void'(queue.pop_back());
      refused_count++;
    end
    result_model = value;
  endtask

  task automatic push(input check_t which, input logic [47:0] target, input logic [31:0] named, input int expected,
                      input string what);
    prepare(target, named);
    write_register(ADDRESS_COMMAND, PUSH);
    expect_result(which, expected, what);
  endtask

  // a push whose command write is in the cycle at the given offset, lead cycles from now or later
  task automatic push_at(input check_t which, input int offset, input logic [43:0] frame_from_check,
                         input logic [31:0] named, input int expected, input string what);
    logic [43:0] now;
    wait_offset((offset + 4) % 16);
    now = frame_ahead(12 + CHECK_DELAY);
    prepare(time_of(now + frame_from_check), named);
    while (offset_now() != offset)
      @(negedge clk);
    write_in_this_cycle(which, ADDRESS_COMMAND, PUSH);
    expect_result(which, expected, $sformatf("%s, offset %0d, T = F + %0d", what, offset, frame_from_check));
  endtask

  task automatic expect_counts(input string what);
    logic [31:0] value;
    // after a miss the model takes the counts read, so that later checks see only new differences
    read_register(ADDRESS_APPLIED, value);
    check(COUNTS, value === 32'(applied_count), $sformatf("%s: APPLIED %0d, expected %0d", what, value, applied_count));
    applied_count = value;
    read_register(ADDRESS_REFUSED, value);
    check(COUNTS, value === 32'(refused_count), $sformatf("%s: REFUSED %0d, expected %0d", what, value, refused_count));
    refused_count = value;
    read_register(ADDRESS_FLUSHED, value);
    check(COUNTS, value === 32'(flushed_count), $sformatf("%s: FLUSHED %0d, expected %0d", what, value, flushed_count));
    flushed_count = value;
  endtask

  task automatic expect_queue(input check_t which, input int queued, input bit slot, input string what);
    logic [31:0] value;
    read_register(ADDRESS_QUEUE, value);
    check(which, value === {23'd0, slot, 3'd0, 5'(queued)},
          $sformatf("%s: SWITCH_STATUS %h, expected %0d queued, slot %b", what, value, queued, slot));
  endtask

  task automatic expect_head(input logic [47:0] target, input string what);
    logic [31:0] low;
    logic [31:0] high;
    read_register(ADDRESS_HEAD_LOW, low);
    read_register(ADDRESS_HEAD_HIGH, high);
    check(HEAD, {high, low} === {16'd0, target}, $sformatf("%s: head %h %h, expected %h", what, high, low, target));
  endtask

  task automatic expect_pointing(input check_t which, input string what);
    logic [31:0] value;
    read_register(ADDRESS_POINTING, value);
    check(which, value === {17'd0, pointing_read_model[13:7], 1'b0, pointing_read_model[6:0]},
          $sformatf("%s: POINTING %h, expected %h %h", what, value, pointing_read_model[13:7],
                    pointing_read_model[6:0]));
  endtask

  // polls SWITCH_STATUS until the slot holds an entry; returns the offset of the read
  task automatic wait_slot(output bit seen);
    logic [31:0] value;
    int count;
    seen = 1'b0;
    count = 0;
    while (!seen && count < 200) begin
      read_register(ADDRESS_QUEUE, value);
      seen = value[8] === 1'b1;
      count++;
    end
  endtask

  // The deposit is made in a cycle away from the boundary, so that the next
  // boundary is the given frame and no decode of the schedule sees a jump.
  logic [47:0] deposit;

  task automatic preset_frame(input logic [43:0] frame);
    wait_offset(8);
    deposit = 48'(FIRST_BOUNDARY) + time_of(frame - 44'd1) + 48'(offset_now());
    force `SWITCH_FRAME_REGISTER = deposit;
    #1;
    release `SWITCH_FRAME_REGISTER;
  endtask

  logic [31:0] value;
  bit seen;
  logic [43:0] frame;
  logic [43:0] target;

  initial begin
    // a push held through the power-on reset is taken in the first cycle and refused: no epoch
    repeat (4) @(negedge clk);
    request = 1'b1;
    write = 1'b1;
    address = ADDRESS_COMMAND;
    write_data = PUSH;
    board_reset = 1'b0;
    while (ready !== 1'b1)
      @(negedge clk);
    check(FIRST_CYCLE_AFTER_RESET, array_reset_before === 1'b1, "ready not high in the first cycle after power-on");
    @(negedge clk);
    request = 1'b0;
    expect_result(NO_EPOCH, STALE_EPOCH, "push in the first cycle after power-on");

    reset_values_test();
    first_epoch_test();
    too_late_test();
    wrap_test();
    held_change_test(1'b1);
    held_change_test(1'b0);
    consecutive_test();
    weight_test();
    order_test();
    flush_test();
    clear_test();
    replay_test();
    host_port_test();
    array_reset_test();
    epoch_start_pointing_test();
    trace_tests();
    expect_counts("end");
    report();
    $finish;
  end

  task automatic reset_values_test;
    expect_register(RESET_VALUES, ADDRESS_TIME_LOW, 32'd0, "SWITCH_TIME_LOW");
    expect_register(RESET_VALUES, ADDRESS_TIME_HIGH, 32'd0, "SWITCH_TIME_HIGH");
    expect_register(RESET_VALUES, ADDRESS_SETTING, 32'd0, "SWITCH_SETTING");
    expect_register(RESET_VALUES, ADDRESS_QUEUE, 32'd0, "SWITCH_STATUS");
    expect_register(RESET_VALUES, ADDRESS_HEAD_LOW, 32'd0, "SWITCH_HEAD_LOW");
    expect_register(RESET_VALUES, ADDRESS_HEAD_HIGH, 32'd0, "SWITCH_HEAD_HIGH");
    expect_register(RESET_VALUES, ADDRESS_APPLIED, 32'd0, "SWITCH_APPLIED");
    expect_register(RESET_VALUES, ADDRESS_REFUSED, 32'd1, "SWITCH_REFUSED after the refused push");
    expect_register(RESET_VALUES, ADDRESS_FLUSHED, 32'd0, "SWITCH_FLUSHED");
    read_register(ADDRESS_STATUS, value);
    check(RESET_VALUES, value[23:16] === 8'd0, $sformatf("epoch count %0d at power-on", value[23:16]));
    read_register(ADDRESS_EVENTS, value);
    check(RESET_VALUES, value[12] === 1'b0, "EVENTS bit 12 set at power-on");

    // the entry registers are write-only
    write_register(ADDRESS_SETTING, setting_of(7'h55, 7'h2A, 1'b1, 8'hE7));
    expect_register(RESET_VALUES, ADDRESS_SETTING, 32'd0, "SWITCH_SETTING written");
  endtask

  // F is -1 before the first boundary of an epoch, so frame 1 is the earliest accepted
  task automatic first_epoch_test;
    new_epoch();
    read_register(ADDRESS_STATUS, value);
    check(EPOCH_COUNT, value[23:16] === 8'd1, $sformatf("epoch count %0d in the first epoch", value[23:16]));
    // SWITCH_TIME is seen only through a push, so its reset value, frame 0, must be too late here
    write_register(ADDRESS_SETTING, setting_of(7'h01, 7'h02, 1'b1, 8'd1));
    write_register(ADDRESS_COMMAND, PUSH);
    expect_result(RESET_VALUES, TOO_LATE, "SWITCH_TIME at its power-on value");
    push(FIRST_FRAME, time_of(44'd0), setting_of(7'h01, 7'h02, 1'b1, 8'd1), TOO_LATE, "frame 0 before the first boundary");
    push(FIRST_FRAME, time_of(44'd1), setting_of(7'h03, 7'h04, 1'b1, 8'd1), ACCEPTED, "frame 1 before the first boundary");
    check(FIRST_FRAME, age_now() < FIRST_BOUNDARY, $sformatf("pushes ended in epoch cycle %0d", age_now()));
    expect_register(RESET_VALUES, ADDRESS_TIME_LOW, 32'd0, "SWITCH_TIME_LOW written");
    expect_register(RESET_VALUES, ADDRESS_TIME_HIGH, 32'd0, "SWITCH_TIME_HIGH written");
    wait_past(44'd1);
    check(FIRST_FRAME, frame_pointing === {7'h04, 7'h03} && frame_bank === 1'b1, "frame 1 entry not in force");
    expect_pointing(FIRST_FRAME, "after frame 1");
    expect_counts("first epoch");
  endtask

  // too late at L - 1, accepted at L, with the push in every cycle of a frame
  task automatic too_late_test;
    for (int offset = 0; offset < 16; offset++) begin
      push_at(TOO_LATE_EDGE, offset, LEAD - 44'd1, setting_of(7'(offset), 7'(offset + 64), 1'(offset), 8'd1),
              TOO_LATE, "L - 1");
      push_at(TOO_LATE_EDGE, offset, LEAD, setting_of(7'(offset + 16), 7'(offset + 80), 1'(offset), 8'd1), ACCEPTED,
              "L");
      if (queue.size() != 0)
        wait_past(frame_of(queue[$]));
      check(TOO_LATE_EDGE, queue.size() == 0, "entry left in the model queue");
    end
    expect_pointing(POINTING_READ, "after the offsets");
    expect_counts("offsets");
  endtask

  // entries on both sides of the 2^44 wrap of the frame number
  task automatic wrap_test;
    preset_frame(44'hFFF_FFFF_FFF0);
    wait_past(44'hFFF_FFFF_FFF0);
    check(WRAP, frame_now === 44'hFFF_FFFF_FFF0, $sformatf("frame %h after the deposit", frame_now));
    push(WRAP, time_of(44'hFFF_FFFF_FFFD), setting_of(7'h11, 7'h12, 1'b0, 8'd1), ACCEPTED, "frame 2^44 - 3");
    expect_head(time_of(44'hFFF_FFFF_FFFD), "head before the wrap");
    push(WRAP, time_of(44'hFFF_FFFF_FFFF), setting_of(7'h13, 7'h14, 1'b1, 8'd1), ACCEPTED, "frame 2^44 - 1");
    push(WRAP, time_of(44'h000_0000_0000), setting_of(7'h15, 7'h16, 1'b0, 8'd1), ACCEPTED, "frame 0 after the wrap");
    push(WRAP, time_of(44'h000_0000_0002), setting_of(7'h17, 7'h18, 1'b1, 8'd1), ACCEPTED, "frame 2 after the wrap");
    push_at(WRAP, 6, HALF_RANGE, setting_of(7'h19, 7'h1A, 1'b0, 8'd1), TOO_LATE, "half a range ahead, queue filled");
    wait_past(44'h000_0000_0002);
    check(WRAP, queue.size() == 0, "entries across the wrap not applied");
    push(WRAP, time_of(44'hFFF_FFFF_FFFF), setting_of(7'h1B, 7'h1C, 1'b0, 8'd1), TOO_LATE, "frame before the wrap, now past");
    push_at(WRAP, 9, HALF_RANGE, setting_of(7'h1D, 7'h1E, 1'b0, 8'd1), TOO_LATE, "half a range ahead");
    push_at(WRAP, 9, HALF_RANGE - 44'd1, setting_of(7'h1F, 7'h20, 1'b0, 8'd1), ACCEPTED, "half a range less one");
    expect_queue(WRAP, 1, 1'b0, "entry half a range ahead");
    write_register(ADDRESS_COMMAND, CLEAR);
    expect_queue(WRAP, 0, 1'b0, "after the clear");
    expect_counts("wrap");
  endtask

  // BS-4: a POINTING write and an activation in each cycle of the frame before
  // T's boundary and in the boundary cycle; with host, the activation comes
  // from the host port and POINTING is written in the same cycle
  task automatic held_change_test(input bit host);
    logic old_bank;
    int done_before;
    for (int k = 0; k <= 16; k++) begin
      frame = frame_ahead(0);
      target = frame + 44'd4;
      old_bank = force_bank;
      push(HELD_CHANGE, time_of(target), setting_of(7'(8 * k), 7'(8 * k + 1), old_bank, 8'd1), ACCEPTED, "entry");
      done_before = done_count;
      wait_in_frame(target - 44'd1, 0);
      repeat (k)
        @(negedge clk);
      if (host) begin
        host_activate = 1'b1;
        host_activate_bank = !old_bank;
        write_in_this_cycle(HELD_CHANGE, ADDRESS_POINTING, {17'd0, 7'(8 * k + 3), 1'b0, 7'(8 * k + 2)});
        host_activate = 1'b0;
      end else
        write_in_this_cycle(HELD_CHANGE, ADDRESS_ACTIVATE, {31'd0, !old_bank});

      // in frame T the entry is in force and the change is held unless it came before frame T - 1 began
      wait_in_frame(target, 2);
      check(HELD_CHANGE, frame_pointing === {7'(8 * k + 1), 7'(8 * k)} && frame_bank === old_bank,
            $sformatf("cycle %0d of frame T - 1: frame T has pointing %h bank %b", k, frame_pointing, frame_bank));
      check(HELD_CHANGE, activation_pending === (k != 0),
            $sformatf("cycle %0d of frame T - 1: activation_pending %b in frame T", k, activation_pending));
      expect_pointing(POINTING_READ, $sformatf("frame T, change in cycle %0d", k));
      read_register(ADDRESS_STATUS, value);
      check(HELD_CHANGE, value[8] === old_bank && value[7] === (k != 0),
            $sformatf("cycle %0d: STATUS %h in frame T", k, value));

      wait_past(target + 44'd1);
      check(HELD_CHANGE, frame_bank === (k == 0 ? old_bank : !old_bank) && activation_pending === 1'b0,
            $sformatf("cycle %0d: bank %b pending %b in frame T + 1", k, frame_bank, activation_pending));
      if (host) begin
        check(HELD_CHANGE, frame_pointing === (k == 0 ? {7'(8 * k + 1), 7'(8 * k)} : {7'(8 * k + 3), 7'(8 * k + 2)}),
              $sformatf("cycle %0d: pointing %h in frame T + 1", k, frame_pointing));
        check(ACTIVATION_DONE, done_count == done_before + 1,
              $sformatf("cycle %0d: %0d answers", k, done_count - done_before));
      end else
        check(ACTIVATION_DONE, done_count == done_before, "register activation answered");
      expect_pointing(POINTING_READ, $sformatf("frame T + 1, change in cycle %0d", k));
    end
    expect_counts("held changes");
  endtask

  // entries on four consecutive frames hold the change, also the one queued after it
  task automatic consecutive_test;
    logic old_bank;
    int done_before;
    frame = frame_ahead(0);
    target = frame + 44'd6;
    old_bank = force_bank;
    push(CONSECUTIVE, time_of(target), setting_of(7'h41, 7'h42, !old_bank, 8'd1), ACCEPTED, "frame T");
    push(CONSECUTIVE, time_of(target + 44'd1), setting_of(7'h43, 7'h44, old_bank, 8'd1), ACCEPTED, "frame T + 1");
    push(CONSECUTIVE, time_of(target + 44'd2), setting_of(7'h45, 7'h46, !old_bank, 8'd1), ACCEPTED, "frame T + 2");
    prepare(time_of(target + 44'd3), setting_of(7'h49, 7'h4A, !old_bank, 8'd1));
    done_before = done_count;
    wait_in_frame(target - 44'd1, 5);
    host_activate = 1'b1;
    host_activate_bank = old_bank;
    write_in_this_cycle(CONSECUTIVE, ADDRESS_POINTING, 32'h0000_4748);
    host_activate = 1'b0;
    write_register(ADDRESS_COMMAND, PUSH);
    expect_result(CONSECUTIVE, ACCEPTED, "frame T + 3, queued after the change");
    for (int k = 0; k < 4; k++) begin
      wait_in_frame(target + 44'(k), 2);
      check(CONSECUTIVE, activation_pending === 1'b1 && done_count == done_before,
            $sformatf("frame T + %0d: pending %b, %0d answers", k, activation_pending, done_count - done_before));
      check(CONSECUTIVE, frame_pointing === {force_pointing_1, force_pointing_0} && frame_pointing !== {7'h47, 7'h48},
            $sformatf("frame T + %0d: pointing %h", k, frame_pointing));
    end
    wait_past(target + 44'd4);
    check(CONSECUTIVE, frame_pointing === {7'h47, 7'h48} && frame_bank === old_bank && activation_pending === 1'b0 &&
                       done_count == done_before + 1,
          $sformatf("frame T + 4: pointing %h bank %b pending %b, %0d answers", frame_pointing, frame_bank,
                    activation_pending, done_count - done_before));
    expect_pointing(POINTING_READ, "after consecutive entries");
  endtask

  // BS-5: weight writes to a bank named by the queue or the slot
  int weight_writes = 0;
  logic last_weight_bank;

  always @(posedge clk)
    if (weight_write !== '0 && weight_write !== 'x) begin
      weight_writes++;
      last_weight_bank = weight_bank;
    end

  task automatic weight_test;
    logic in_force;
    logic other;
    logic [31:0] refused;
    int writes;
    int refusals;

    in_force = force_bank;
    other = !in_force;
    frame = frame_ahead(0);
    target = frame + 44'd6;
    push(WEIGHT_NAMED, time_of(target), setting_of(7'h51, 7'h52, other, 8'd1), ACCEPTED, "entry naming the other bank");
    push(WEIGHT_NAMED, time_of(target + 44'd1), setting_of(7'h53, 7'h54, in_force, 8'd1), ACCEPTED, "entry back");

    // register write while queued
    read_register(ADDRESS_WEIGHT_REFUSED, refused);
    write_register(ADDRESS_WEIGHT_ADDRESS, {17'd0, other, 14'h0123});
    write_register(ADDRESS_WEIGHT_I, 32'h0000_0111);
    writes = weight_writes;
    write_register(ADDRESS_WEIGHT_Q, 32'h0000_0222);
    repeat (2) @(negedge clk);
    check(WEIGHT_NAMED, weight_writes == writes, "WEIGHT_Q write to a bank named by a queued entry passed");
    expect_register(WEIGHT_NAMED, ADDRESS_WEIGHT_REFUSED, refused + 32'd1, "WEIGHT_Q to a named bank");

    // host writes in every cycle until the bank is free again
    refusals = host_refusals;
    writes = weight_writes;
    @(negedge clk);
    host_weight_write = 1'b1;
    host_weight_bank = other;
    wait_in_frame(target + 44'd1, 4);
    host_weight_write = 1'b0;
    check(WEIGHT_RELEASED, weight_writes >= writes + 2 && last_weight_bank === other,
          $sformatf("%0d host writes to bank %b taken after frame T + 1", weight_writes - writes, other));
    expect_register(WEIGHT_NAMED, ADDRESS_WEIGHT_REFUSED, refused + 32'd1 + 32'(host_refusals - refusals),
                    "host writes to a named bank");

    // accepted again from the register port
    writes = weight_writes;
    write_register(ADDRESS_WEIGHT_Q, 32'h0000_0333);
    repeat (2) @(negedge clk);
    check(WEIGHT_RELEASED, weight_writes == writes + 1 && last_weight_bank === other,
          "WEIGHT_Q write refused once the bank was free");

    // a clear frees the bank as well
    frame = frame_ahead(0);
    push(WEIGHT_NAMED, time_of(frame + 44'd8), setting_of(7'h55, 7'h56, other, 8'd1), ACCEPTED, "entry to clear");
    @(negedge clk);
    host_weight_write = 1'b1;
    host_weight_bank = other;
    #1;
    check(WEIGHT_NAMED, host_weight_refused === 1'b1, "host write to a bank named by a queued entry passed");
    @(negedge clk);
    host_weight_write = 1'b0;
    write_register(ADDRESS_COMMAND, CLEAR);
    @(negedge clk);
    host_weight_write = 1'b1;
    #1;
    check(WEIGHT_RELEASED, host_weight_refused === 1'b0, "host write refused after the clear");
    @(negedge clk);
    host_weight_write = 1'b0;
    repeat (2) @(negedge clk);

    // a pending activation of the other bank refuses its host words until a later activation replaces it
    wait_in_frame(frame_ahead(0) + 44'd1, 1);
    write_register(ADDRESS_ACTIVATE, {31'd0, other});
    @(negedge clk);
    host_weight_write = 1'b1;
    host_weight_bank = other;
    #1;
    check(WEIGHT_NAMED, host_weight_refused === 1'b1, "host write to a bank with a pending activation passed");
    @(negedge clk);
    host_weight_write = 1'b0;
    write_register(ADDRESS_ACTIVATE, {31'd0, in_force});
    @(negedge clk);
    host_weight_write = 1'b1;
    #1;
    check(WEIGHT_RELEASED, host_weight_refused === 1'b0, "host write refused after the activation was replaced");
    @(negedge clk);
    host_weight_write = 1'b0;
    wait_past(frame_ahead(0) + 44'd1);
  endtask

  // acceptance order, queue full at 16 and the slot not counted
  task automatic order_test;
    logic [43:0] base;
    logic [7:0] epoch;
    epoch = epoch_count;
    frame = frame_ahead(0);
    base = frame + 44'd40;
    for (int k = 0; k < 15; k++)
      push(ORDER, time_of(base + 44'(k)), setting_of(7'(k), 7'(k + 100), 1'(k), epoch), ACCEPTED,
           $sformatf("entry %0d", k));
    expect_queue(ORDER, 15, 1'b0, "15 entries");
    expect_head(time_of(base), "15 entries");

    frame = frame_ahead(0);
    push(ORDER, time_of(frame), setting_of(7'h00, 7'h00, 1'b0, epoch), OUT_OF_ORDER, "out of order and too late");
    push(ORDER, time_of(base + 44'd14), setting_of(7'h00, 7'h00, 1'b0, epoch), OUT_OF_ORDER, "same T as the last");
    push(ORDER, time_of(base + 44'd13), setting_of(7'h00, 7'h00, 1'b0, epoch), OUT_OF_ORDER, "before the last");
    push(ORDER, time_of(base + 44'd15), setting_of(7'h0F, 7'h73, 1'b1, epoch), ACCEPTED, "entry 15");
    expect_queue(QUEUE_FULL_AT_16, 16, 1'b0, "16 entries");

    frame = frame_ahead(0);
    push(QUEUE_FULL_AT_16, time_of(base + 44'd16), setting_of(7'h00, 7'h00, 1'b0, epoch), QUEUE_FULL, "17th entry");
    push(ORDER, time_of(frame), setting_of(7'h00, 7'h00, 1'b0, epoch), QUEUE_FULL,
         "full, out of order and too late");
    push(ORDER, time_of(frame) | 48'h8, setting_of(7'h00, 7'h00, 1'b0, epoch), NOT_FRAME_START,
         "not a frame start, full, out of order and too late");
    push(ORDER, time_of(frame) | 48'h8, setting_of(7'h00, 7'h00, 1'b0, epoch + 8'd1), STALE_EPOCH,
         "next epoch, not a frame start, full, out of order and too late");
    push(ORDER, time_of(base + 44'd16), setting_of(7'h00, 7'h00, 1'b0, epoch - 8'd1), STALE_EPOCH,
         "previous epoch, otherwise valid");
    push(ORDER, time_of(base + 44'd16) | 48'h1, setting_of(7'h00, 7'h00, 1'b0, epoch), NOT_FRAME_START,
         "bit 0 of T set, full");
    expect_queue(ORDER, 16, 1'b0, "after the refusals");
    expect_counts("order");

    // Once the head has moved to the slot, a 16th entry fits in the queue. The
    // slot holds it for part of one frame only, so the entry is pushed twice
    // back to back as soon as the slot is seen. The second push is refused as
    // full, which comes before out of order.
    wait_in_frame(base - 44'd2, 2);
    prepare(time_of(base + 44'd16), setting_of(7'h10, 7'h74, 1'b0, epoch));
    wait_in_frame(base - 44'd1, 1);
    wait_slot(seen);
    check(SLOT_NOT_COUNTED, seen && frame_ahead(0) == base - 44'd1,
          $sformatf("slot %b in frame %h, expected frame %h", seen, frame_ahead(0), base - 44'd1));
    write_now(ADDRESS_COMMAND, PUSH);
    while (ready !== 1'b1)
      @(negedge clk);
    check(SLOT_NOT_COUNTED, frame_ahead(CHECK_DELAY) == base - 44'd1,
          $sformatf("second push checked after the slot emptied, from offset %0d of frame %h", offset_now(),
                    frame_ahead(0)));
    write_now(ADDRESS_COMMAND, PUSH);
    expect_result(SLOT_NOT_COUNTED, QUEUE_FULL, "16 queued beside the slot, pushed again");
    wait_past(base);
    read_register(ADDRESS_QUEUE, value);
    check(SLOT_NOT_COUNTED, value[4:0] + 5'(value[8]) == 5'd16,
          $sformatf("SWITCH_STATUS %h after the slot entry was applied, 16 entries left", value));
    wait_past(base + 44'd16);
    expect_queue(ORDER, 0, 1'b0, "all applied");
    expect_head(48'd0, "empty queue");
    expect_counts("queue drained");
  endtask

  // a new epoch flushes the queue and the slot
  task automatic flush_test;
    logic [7:0] epoch;
    int flushed_before;
    epoch = epoch_count;
    frame = frame_ahead(0);
    target = frame + 44'd5;
    flushed_before = flushed_count;
    push(FLUSH, time_of(target), setting_of(7'h61, 7'h62, !force_bank, epoch), ACCEPTED, "entry 0");
    push(FLUSH, time_of(target + 44'd1), setting_of(7'h63, 7'h64, force_bank, epoch), ACCEPTED, "entry 1");
    push(FLUSH, time_of(target + 44'd2), setting_of(7'h65, 7'h66, force_bank, epoch), ACCEPTED, "entry 2");
    write_register(ADDRESS_CONTROL, 32'h0000_0003);
    wait_in_frame(target - 44'd1, 1);
    wait_slot(seen);
    check(FLUSH, seen && offset_now() < 12, $sformatf("slot seen %b, offset %0d", seen, offset_now()));
    new_epoch();
    check(FLUSH, flushed_count == flushed_before + 3, "model did not flush three entries with the slot");
    expect_queue(FLUSH, 0, 1'b0, "after the new epoch");
    expect_register(FLUSH, ADDRESS_FLUSHED, 32'(flushed_before + 3), "flushed count");
    read_register(ADDRESS_EVENTS, value);
    check(FLUSH, value[12] === 1'b1, "EVENTS bit 12 not set by a flush");
    read_register(ADDRESS_STATUS, value);
    check(EPOCH_COUNT, value[23:16] === epoch + 8'd1, $sformatf("epoch count %0d after a resync", value[23:16]));
    write_register(ADDRESS_EVENTS, 32'h0000_1000);
    read_register(ADDRESS_EVENTS, value);
    check(FLUSH, value[12] === 1'b0, "EVENTS bit 12 not cleared");

    // the old epoch's number is stale now
    push(FLUSH, time_of(44'd20), setting_of(7'h67, 7'h68, force_bank, epoch), STALE_EPOCH, "old epoch after a resync");

    // a new epoch with nothing queued flushes nothing
    write_register(ADDRESS_CONTROL, 32'h0000_0003);
    repeat (20) @(negedge clk);
    new_epoch();
    expect_register(FLUSH, ADDRESS_FLUSHED, 32'(flushed_before + 3), "flushed count after an empty flush");
    read_register(ADDRESS_EVENTS, value);
    check(FLUSH, value[12] === 1'b0, "EVENTS bit 12 set by a new epoch without entries");
    read_register(ADDRESS_STATUS, value);
    check(EPOCH_COUNT, value[23:16] === epoch + 8'd2, $sformatf("epoch count %0d after a second resync", value[23:16]));
    wait_past(44'd2);
    expect_counts("flush");
  endtask

  // clear in the boundary cycle of the slot's entry and in the cycle before
  task automatic clear_test;
    int applied_before;
    int flushed_before;
    int refused_before;
    flushed_before = flushed_count;

    frame = frame_ahead(0);
    target = frame + 44'd5;
    push(CLEAR_ON_BOUNDARY, time_of(target), setting_of(7'h71, 7'h72, !force_bank, epoch_count), ACCEPTED, "entry");
    push(CLEAR_ON_BOUNDARY, time_of(target + 44'd1), setting_of(7'h73, 7'h74, force_bank, epoch_count), ACCEPTED,
         "next entry");
    applied_before = applied_count;
    if (CLEAR_DELAY == 0)
      wait_in_frame(target, 0);
    else
      wait_in_frame(target - 44'd1, 16 - CLEAR_DELAY);
    write_in_this_cycle(CLEAR_ON_BOUNDARY, ADDRESS_COMMAND, CLEAR);
    wait_past(target + 44'd1);
    check(CLEAR_ON_BOUNDARY, applied_count == applied_before + 1 && frame_pointing === {7'h72, 7'h71},
          $sformatf("clear in the boundary cycle: pointing %h", frame_pointing));
    expect_queue(CLEAR_ON_BOUNDARY, 0, 1'b0, "after a clear in the boundary cycle");
    expect_register(CLEAR_ON_BOUNDARY, ADDRESS_APPLIED, 32'(applied_count), "applied after the clear");

    frame = frame_ahead(0);
    target = frame + 44'd5;
    push(CLEAR_BEFORE, time_of(target), setting_of(7'h75, 7'h76, !force_bank, epoch_count), ACCEPTED, "entry");
    applied_before = applied_count;
    wait_in_frame(target - 44'd1, 15 - CLEAR_DELAY);
    write_in_this_cycle(CLEAR_BEFORE, ADDRESS_COMMAND, CLEAR);
    wait_past(target);
    check(CLEAR_BEFORE, applied_count == applied_before && frame_pointing !== {7'h76, 7'h75},
          "entry applied after a clear in the cycle before its boundary");
    expect_queue(CLEAR_BEFORE, 0, 1'b0, "after a clear before the boundary");
    expect_register(CLEAR_BEFORE, ADDRESS_APPLIED, 32'(applied_count), "applied after the clear");
    expect_register(CLEAR_BEFORE, ADDRESS_FLUSHED, 32'(flushed_before), "clears not counted as flushed");

    // bit 1 wins over bit 0
    frame = frame_ahead(0);
    push(CLEAR_WINS, time_of(frame + 44'd8), setting_of(7'h77, 7'h78, force_bank, epoch_count), ACCEPTED, "entry");
    refused_before = refused_count;
    prepare(time_of(frame + 44'd9), setting_of(7'h79, 7'h7A, force_bank, epoch_count));
    write_register(ADDRESS_COMMAND, PUSH | CLEAR);
    expect_queue(CLEAR_WINS, 0, 1'b0, "push and clear in one write");
    expect_register(CLEAR_WINS, ADDRESS_REFUSED, 32'(refused_before), "push and clear in one write");
    expect_counts("clear");
  endtask

  // an entry or a clear from the executor's port, held until taken and, for an entry, until answered
  task automatic host_command(input bit clear, input logic [43:0] frame, input bit misaligned,
                              input logic [31:0] named, input int expected, input string what);
    int count;
    host_push = !clear;
    host_clear = clear;
    host_frame = frame;
    host_misaligned = misaligned;
    host_pointing = {named[14:8], named[6:0]};
    host_bank = named[15];
    host_epoch = named[23:16];
    count = 0;
    #1;
    while (host_taken !== 1'b1 && count < 20) begin
      @(negedge clk);
      count++;
    end
    check(HOST_PORT, host_taken === 1'b1, $sformatf("%s: not taken", what));
    @(negedge clk);
    host_push = 1'b0;
    host_clear = 1'b0;
    if (!clear) begin
      count = 0;
      while (host_answer !== 1'b1 && count < 20) begin
        @(negedge clk);
        count++;
      end
      check(HOST_PORT, host_answer === 1'b1 && host_accepted === (expected == ACCEPTED) && host_reason === 3'(expected),
            $sformatf("%s: answer %b accepted %b reason %0d, expected %0d", what, host_answer, host_accepted,
                      host_reason, expected));
      @(negedge clk);
      check(HOST_PORT, host_result_model == expected, $sformatf("%s: model decided %0d", what, host_result_model));
    end
    host_frame = '0;
    host_pointing = '0;
  endtask

  // entries and clears from the executor's port beside register pushes
  task automatic host_port_test;
    logic [31:0] result;
    frame = frame_ahead(0);
    push(HOST_PORT, time_of(frame + 44'd10), setting_of(7'h0A, 7'h0B, force_bank, epoch_count), ACCEPTED,
         "register entry");
    read_register(ADDRESS_RESULT, result);
    host_command(1'b0, frame + 44'd11, 1'b0, setting_of(7'h0C, 7'h0D, !force_bank, epoch_count), ACCEPTED,
                 "host entry");
    expect_queue(HOST_PORT, 2, 1'b0, "register and host entries");
    host_command(1'b0, frame + 44'd12, 1'b0, setting_of(7'h0E, 7'h0F, force_bank, epoch_count + 8'd1), STALE_EPOCH,
                 "host entry of the next epoch");
    host_command(1'b0, frame + 44'd12, 1'b1, setting_of(7'h0E, 7'h0F, force_bank, epoch_count), NOT_FRAME_START,
                 "host entry off a frame start");
    host_command(1'b0, frame + 44'd11, 1'b0, setting_of(7'h0E, 7'h0F, force_bank, epoch_count), OUT_OF_ORDER,
                 "host entry repeated");
    expect_register(HOST_PORT, ADDRESS_RESULT, result, "SWITCH_RESULT after host entries");
    host_command(1'b1, '0, 1'b0, '0, ACCEPTED, "host clear");
    expect_queue(HOST_PORT, 0, 1'b0, "after the host clear");

    // a register push and a host entry in one cycle: the register goes first
    frame = frame_ahead(0);
    prepare(time_of(frame + 44'd10), setting_of(7'h10, 7'h11, force_bank, epoch_count));
    @(negedge clk);
    host_push = 1'b1;
    host_frame = frame + 44'd11;
    host_pointing = {7'h13, 7'h12};
    host_bank = !force_bank;
    host_epoch = epoch_count;
    write_in_this_cycle(HOST_PORT, ADDRESS_COMMAND, PUSH);
    host_command(1'b0, frame + 44'd11, 1'b0, setting_of(7'h12, 7'h13, !force_bank, epoch_count), ACCEPTED,
                 "host entry behind a register push");
    expect_register(HOST_PORT, ADDRESS_RESULT, ACCEPTED, "register push beside a host entry");
    expect_queue(HOST_PORT, 2, 1'b0, "register and host entries in one cycle");
    wait_past(frame + 44'd11);
    check(HOST_PORT, queue.size() == 0 && frame_pointing === {7'h13, 7'h12},
          $sformatf("host entry not in force: pointing %h", frame_pointing));
    expect_counts("host port");
  endtask

  // a replayed SWITCH_COMMAND write is skipped
  task automatic replay_test;
    frame = frame_ahead(0);
    push(REPLAY, time_of(frame), setting_of(7'h01, 7'h01, force_bank, epoch_count), TOO_LATE, "refused first");
    prepare(time_of(frame + 44'd10), setting_of(7'h02, 7'h03, force_bank, epoch_count));
    replay = 1'b1;
    write_register(ADDRESS_COMMAND, PUSH);
    replay = 1'b0;
    expect_register(REPLAY, ADDRESS_RESULT, TOO_LATE, "result after a replayed push");
    expect_queue(REPLAY, 0, 1'b0, "after a replayed push");
    write_register(ADDRESS_COMMAND, PUSH);
    expect_queue(REPLAY, 1, 1'b0, "after the push");
    replay = 1'b1;
    write_register(ADDRESS_COMMAND, CLEAR);
    replay = 1'b0;
    expect_queue(REPLAY, 1, 1'b0, "after a replayed clear");
    write_register(ADDRESS_COMMAND, CLEAR);
    expect_queue(REPLAY, 0, 1'b0, "after the clear");
  endtask

  // an array reset empties the queue and the slot without a count, drops the
  // held change and keeps the counts and the epoch count
  task automatic array_reset_test;
    logic [6:0] kept_0;
    logic [6:0] kept_1;
    logic [7:0] epoch;
    int flushed_before;
    int applied_before;
    epoch = epoch_count;
    frame = frame_ahead(0);
    target = frame + 44'd5;
    push(ARRAY_RESET, time_of(target), setting_of(7'h21, 7'h22, !force_bank, epoch), ACCEPTED, "entry 0");
    push(ARRAY_RESET, time_of(target + 44'd1), setting_of(7'h23, 7'h24, force_bank, epoch), ACCEPTED, "entry 1");
    prepare(time_of(target + 44'd4), setting_of(7'h27, 7'h28, force_bank, epoch));
    flushed_before = flushed_count;
    applied_before = applied_count;

    // a change held for the boundary after frame T, then the reset while the slot holds frame T
    wait_in_frame(target - 44'd1, 1);
    write_in_this_cycle(ARRAY_RESET, ADDRESS_POINTING, 32'h0000_2526);
    kept_0 = force_pointing_0;
    kept_1 = force_pointing_1;
    wait_slot(seen);
    check(ARRAY_RESET, seen && frame_ahead(0) == target - 44'd1, "no entry in the slot before the array reset");
    extra_array_reset = 1'b1;
    repeat (3) @(negedge clk);
    check(ARRAY_RESET, applied_count == applied_before, "entry applied before the array reset");

    // a push held through the reset is taken in its first cycle and refused: no epoch
    request = 1'b1;
    write = 1'b1;
    address = ADDRESS_COMMAND;
    write_data = PUSH;
    extra_array_reset = 1'b0;
    while (ready !== 1'b1)
      @(negedge clk);
    check(FIRST_CYCLE_AFTER_RESET, array_reset_before === 1'b1, "ready not high in the first cycle after the reset");
    @(negedge clk);
    request = 1'b0;
    expect_result(NO_EPOCH, STALE_EPOCH, "push in the first cycle after an array reset");
    expect_queue(ARRAY_RESET, 0, 1'b0, "after the array reset");
    expect_register(ARRAY_RESET, ADDRESS_FLUSHED, 32'(flushed_before), "array reset counted as flushed");
    read_register(ADDRESS_STATUS, value);
    check(ARRAY_RESET, value[23:16] === epoch, $sformatf("epoch count %0d after the array reset", value[23:16]));
    expect_counts("array reset");

    new_epoch();
    read_register(ADDRESS_STATUS, value);
    check(EPOCH_COUNT, value[23:16] === epoch + 8'd1, $sformatf("epoch count %0d after the array reset", value[23:16]));
    read_register(ADDRESS_EVENTS, value);
    check(ARRAY_RESET, value[12] === 1'b0, "EVENTS bit 12 set after an array reset");
    wait_past(44'd2);
    check(ARRAY_RESET, frame_pointing === {kept_1, kept_0}, $sformatf("held change not dropped: pointing %h",
                                                                     frame_pointing));
    expect_pointing(ARRAY_RESET, "after the array reset");

    // without an epoch no entry can come, so a POINTING write goes in at once
    @(negedge clk);
    extra_array_reset = 1'b1;
    repeat (3) @(negedge clk);
    extra_array_reset = 1'b0;
    wait_array_reset_end();
    write_register(ADDRESS_POINTING, 32'h0000_3132);
    check(HELD_CHANGE, frame_pointing === {7'h31, 7'h32}, $sformatf("pointing %h without an epoch", frame_pointing));
    expect_pointing(POINTING_READ, "POINTING written without an epoch");
    new_epoch();
    wait_past(44'd0);
    check(HELD_CHANGE, frame_pointing === {7'h31, 7'h32}, $sformatf("pointing %h after frame 0", frame_pointing));
    expect_pointing(POINTING_READ, "after the first boundary");
  endtask

  // A new epoch started from 0 to 4 cycles after a boundary of the old epoch,
  // and a POINTING write in one cycle from the epoch start to epoch cycle 9.
  // The queue and the slot are empty, so no entry can reach frame 0 and every
  // write must be in POINTING on the next cycle, without a held change. A
  // write in the epoch_start cycle itself has a check of its own.
  task automatic epoch_start_pointing_test;
    check_t which;
    logic [31:0] word;
    logic [31:0] value;
    string where;
    for (int offset = 0; offset <= 4; offset++)
      for (int write_age = 0; write_age <= 9; write_age++) begin
        which = write_age == 0 ? POINTING_IN_EPOCH_START_CYCLE : POINTING_AT_EPOCH_START;
        word = {17'd0, 7'(64 + 10 * offset + write_age), 1'b0, 7'(10 * offset + write_age)};
        where = $sformatf("epoch start %0d cycles after a boundary, write in epoch cycle %0d", offset, write_age);
        write_register(ADDRESS_CONTROL, 32'h0000_0003);
        expect_queue(POINTING_AT_EPOCH_START, 0, 1'b0, where);

        // the sync pulse two cycles ahead of the epoch start
        wait_offset((offset + 14) % 16);
        board_sync = 1'b1;
        @(negedge clk);
        board_sync = 1'b0;
        @(negedge clk);
        check(POINTING_AT_EPOCH_START, epoch_start === 1'b1 && `SWITCH_BOUNDARY_DECODE === (offset == 0),
              $sformatf("%s: epoch_start %b, beam_early %b", where, epoch_start, `SWITCH_BOUNDARY_DECODE));

        repeat (write_age)
          @(negedge clk);
        check(POINTING_AT_EPOCH_START, age_now() == write_age, $sformatf("%s: written in %0d", where, age_now()));
        write_in_this_cycle(which, ADDRESS_POINTING, word);
        // epoch cycle 0 still ends the window of a boundary 1 to 4 cycles before it, so such a write is held
        // for that cycle and taken in the next
        if (write_age == 0 && offset != 0) begin
          check(which, frame_pointing !== {word[14:8], word[6:0]} && `SWITCH_HELD_FLAG === 1'b1,
                $sformatf("%s: pointing %h %h, held %b on the next cycle", where, frame_pointing[1],
                          frame_pointing[0], `SWITCH_HELD_FLAG));
          @(negedge clk);
        end
        check(which, frame_pointing === {word[14:8], word[6:0]} && `SWITCH_HELD_FLAG === 1'b0,
              $sformatf("%s: pointing %h %h, held %b once taken", where, frame_pointing[1], frame_pointing[0],
                        `SWITCH_HELD_FLAG));

        // a read requested on the cycle after the write
        request = 1'b1;
        write = 1'b0;
        address = ADDRESS_POINTING;
        check(which, ready === 1'b1, $sformatf("%s: register port not ready for the read", where));
        @(negedge clk);
        request = 1'b0;
        @(negedge clk);
        value = read_data;
        check(which, read_valid === 1'b1 && value === word,
              $sformatf("%s: POINTING reads %h, valid %b", where, value, read_valid));

        // still in force after the window that the old boundary would have left open
        while (age_now() < 12)
          @(negedge clk);
        check(which, frame_pointing === {word[14:8], word[6:0]} && `SWITCH_HELD_FLAG === 1'b0,
              $sformatf("%s: pointing %h %h, held %b in epoch cycle 12", where, frame_pointing[1], frame_pointing[0],
                        `SWITCH_HELD_FLAG));
      end
    expect_counts("epoch starts");
  endtask

  // Counterexamples of the beam switching model, each replayed on its cycle.
  // A trace starts in a new epoch with bank 0 and pointing 0 in force and the
  // queue empty, and its frame numbers are those of the epoch (F = -1 until
  // the first boundary). An edge of the model that takes a command word is
  // the cycle that takes it here: the check cycle C1 of a schedule entry, the
  // cycle of a register write, a host activation or a host weight word. The
  // model applies a compare before the word taken on the same edge, so a
  // word that follows a compare is taken in the cycle after the compare.
  localparam int COMPARE_OFFSET = ((int'(COMPARE_AHEAD) + 1 - FIRST_BOUNDARY) % 16 + 16) % 16;

  function automatic int epoch_age(input int frame, input int offset);
    return FIRST_BOUNDARY + 16 * frame + offset;
  endfunction

  function automatic int compare_age(input int frame);
    return epoch_age(frame, COMPARE_OFFSET);
  endfunction

  // setting s of a trace: bank s and pointing s on both beams
  function automatic logic [6:0] trace_pointing(input int beam, input int pointing);
    return 7'(8'h40 + 8'(16 * beam) + 8'(pointing));
  endfunction

  function automatic logic [13:0] trace_pointings(input int pointing);
    return {trace_pointing(1, pointing), trace_pointing(0, pointing)};
  endfunction

  function automatic logic [31:0] trace_pointing_word(input int pointing);
    return {17'd0, trace_pointing(1, pointing), 1'b0, trace_pointing(0, pointing)};
  endfunction

  // waits for the falling edge inside the cycle of the given epoch age
  task automatic wait_age(input check_t which, input int target);
    int count;
    count = 0;
    @(negedge clk);
    while (age_now() < target && count < 4000) begin
      count++;
      @(negedge clk);
    end
    check(which, age_now() == target, $sformatf("epoch cycle %0d reached at %0d", target, age_now()));
  endtask

  task automatic trace_start(input check_t which);
    write_register(ADDRESS_COMMAND, CLEAR);
    write_register(ADDRESS_POINTING, trace_pointing_word(0));
    write_register(ADDRESS_ACTIVATE, 32'd0);
    wait_past(frame_ahead(0) + 44'd2);
    write_register(ADDRESS_CONTROL, 32'h0000_0003);
    new_epoch();
    check(which, frame_bank === 1'b0 && frame_pointing === trace_pointings(0) && age_now() < compare_age(-1) - 2,
          $sformatf("trace start: bank %b pointing %h in epoch cycle %0d", frame_bank, frame_pointing, age_now()));
  endtask

  // a schedule entry from the executor's port whose check cycle is the given
  // epoch cycle; the model follows control's decision
  task automatic trace_entry(input check_t which, input int check_age, input int frame, input int setting,
                             output bit accepted, output logic [2:0] reason);
    logic [58:0] entry;
    wait_age(which, check_age - 1);
    host_push = 1'b1;
    host_frame = 44'(frame);
    host_misaligned = 1'b0;
    host_pointing = trace_pointings(setting);
    host_bank = 1'(setting);
    host_epoch = epoch_count;
    #1;
    check(which, host_taken === 1'b1, $sformatf("entry for frame %0d not taken in epoch cycle %0d", frame,
                                                 check_age - 1));
    @(negedge clk);
    host_push = 1'b0;
    @(negedge clk);
    check(which, host_answer === 1'b1, $sformatf("entry for frame %0d not answered in C2", frame));
    accepted = host_accepted === 1'b1;
    reason = host_reason;
    entry = {44'(frame), trace_pointing(0, setting), trace_pointing(1, setting), 1'(setting)};
    if (accepted && host_result_model != ACCEPTED) begin
      queue.push_back(entry);
      refused_count--;
    end else if (!accepted && host_result_model == ACCEPTED && queue.size() != 0 && queue[$] == entry) begin
      void'(queue.pop_back());
      refused_count++;
    end
    host_result_model = accepted ? ACCEPTED : int'(reason);
    @(negedge clk);
    host_frame = '0;
    host_pointing = '0;
  endtask

  task automatic trace_end;
    host_activate_cancel = 1'b0;
    host_weight_write = 1'b0;
    write_register(ADDRESS_COMMAND, CLEAR);
    repeat (2) @(negedge clk);
  endtask

  // answers of the host activation, each with the bank in force, up to the given epoch cycle
  task automatic watch_answers(input check_t which, input int last_age, input logic bank, output int answers);
    answers = 0;
    while (age_now() < last_age) begin
      @(negedge clk);
      if (activation_done === 1'b1) begin
        answers++;
        check(which, frame_bank === bank, $sformatf("activation of bank %b answered in epoch cycle %0d with bank %b in force",
                                                    bank, age_now(), frame_bank));
      end
    end
  endtask

  // An entry for frame 1 is in the slot, and a host activation of bank 1 is
  // taken in the boundary cycle of frame 1. It must not be answered before
  // bank 1 is in force, which is from frame 2.
  task automatic trace_activation_on_entry;
    bit accepted;
    logic [2:0] reason;
    int answers;
    trace_start(TRACE_ACTIVATION_ON_ENTRY);
    trace_entry(TRACE_ACTIVATION_ON_ENTRY, compare_age(-1), 1, 0, accepted, reason);
    check(TRACE_ACTIVATION_ON_ENTRY, accepted, $sformatf("entry for frame 1 refused with %0d", reason));
    wait_age(TRACE_ACTIVATION_ON_ENTRY, epoch_age(1, 0));
    host_activate = 1'b1;
    host_activate_bank = 1'b1;
    @(negedge clk);
    host_activate = 1'b0;
    if (activation_done === 1'b1)
      check(TRACE_ACTIVATION_ON_ENTRY, 1'b0, "activation answered in the cycle after it was made");
    watch_answers(TRACE_ACTIVATION_ON_ENTRY, epoch_age(3, 3), 1'b1, answers);
    check(TRACE_ACTIVATION_ON_ENTRY, answers == 1, $sformatf("activation answered %0d times", answers));
    check(TRACE_ACTIVATION_ON_ENTRY, frame_bank === 1'b1, $sformatf("bank %b in force in frame 3", frame_bank));
    trace_end();
  endtask

  // the same with an activation of bank 0, the entry's bank: it must stay
  // pending over the entry's boundary and be answered on the next one
  task automatic trace_activation_lost_on_entry;
    bit accepted;
    logic [2:0] reason;
    int answers;
    trace_start(TRACE_ACTIVATION_LOST_ON_ENTRY);
    trace_entry(TRACE_ACTIVATION_LOST_ON_ENTRY, compare_age(-1), 1, 0, accepted, reason);
    check(TRACE_ACTIVATION_LOST_ON_ENTRY, accepted, $sformatf("entry for frame 1 refused with %0d", reason));
    wait_age(TRACE_ACTIVATION_LOST_ON_ENTRY, epoch_age(1, 0));
    host_activate = 1'b1;
    host_activate_bank = 1'b0;
    @(negedge clk);
    host_activate = 1'b0;
    wait_age(TRACE_ACTIVATION_LOST_ON_ENTRY, epoch_age(1, 2));
    check(TRACE_ACTIVATION_LOST_ON_ENTRY, activation_pending === 1'b1,
          $sformatf("frame 1: activation_pending %b after the entry's boundary", activation_pending));
    watch_answers(TRACE_ACTIVATION_LOST_ON_ENTRY, epoch_age(2, 3), 1'b0, answers);
    check(TRACE_ACTIVATION_LOST_ON_ENTRY, answers == 1 && activation_pending === 1'b0,
          $sformatf("activation answered %0d times by frame 2, pending %b", answers, activation_pending));
    trace_end();
  endtask

  // A host activation taken in the compare cycle of frame -1 is withdrawn by a
  // cancel (the executor's, at a host port reset) in the cycle before the
  // boundary cycle of frame 0. It must neither take effect nor be answered.
  task automatic trace_activation_survives_port_reset;
    int answers;
    trace_start(TRACE_ACTIVATION_SURVIVES_PORT_RESET);
    wait_age(TRACE_ACTIVATION_SURVIVES_PORT_RESET, compare_age(-1));
    host_activate = 1'b1;
    host_activate_bank = 1'b0;
    @(negedge clk);
    host_activate = 1'b0;
    check(TRACE_ACTIVATION_SURVIVES_PORT_RESET, activation_pending === 1'b1, "activation not pending");
    wait_age(TRACE_ACTIVATION_SURVIVES_PORT_RESET, epoch_age(0, -1));
    host_activate_cancel = 1'b1;
    @(negedge clk);
    host_activate_cancel = 1'b0;
    watch_answers(TRACE_ACTIVATION_SURVIVES_PORT_RESET, epoch_age(1, 3), 1'b0, answers);
    check(TRACE_ACTIVATION_SURVIVES_PORT_RESET, answers == 0 && activation_pending === 1'b0,
          $sformatf("withdrawn activation answered %0d times, pending %b", answers, activation_pending));
    trace_end();
  endtask

  // BS-7: POINTING 0 is written after boundary 0, inside the window before
  // the compare, while an entry for frame 1 is queued. An entry for frame 2
  // with setting 1 is queued after the write. Both entries are applied, and
  // the held write must be in force from frame 3, the first boundary without
  // an entry.
  task automatic trace_held_change_dropped_by_later_entry;
    bit accepted;
    logic [2:0] reason;
    trace_start(TRACE_HELD_CHANGE_DROPPED_BY_LATER_ENTRY);
    trace_entry(TRACE_HELD_CHANGE_DROPPED_BY_LATER_ENTRY, compare_age(-1), 1, 0, accepted, reason);
    check(TRACE_HELD_CHANGE_DROPPED_BY_LATER_ENTRY, accepted, $sformatf("entry for frame 1 refused with %0d", reason));
    wait_age(TRACE_HELD_CHANGE_DROPPED_BY_LATER_ENTRY, epoch_age(0, 1));
    write_in_this_cycle(TRACE_HELD_CHANGE_DROPPED_BY_LATER_ENTRY, ADDRESS_POINTING, trace_pointing_word(0));
    trace_entry(TRACE_HELD_CHANGE_DROPPED_BY_LATER_ENTRY, compare_age(0), 2, 1, accepted, reason);
    check(TRACE_HELD_CHANGE_DROPPED_BY_LATER_ENTRY, accepted, $sformatf("entry for frame 2 refused with %0d", reason));
    wait_age(TRACE_HELD_CHANGE_DROPPED_BY_LATER_ENTRY, epoch_age(2, 1));
    check(TRACE_HELD_CHANGE_DROPPED_BY_LATER_ENTRY, frame_switched === 1'b1 && frame_bank === 1'b1 &&
                                                   frame_pointing === trace_pointings(1),
          $sformatf("frame 2: switched %b bank %b pointing %h", frame_switched, frame_bank, frame_pointing));
    wait_age(TRACE_HELD_CHANGE_DROPPED_BY_LATER_ENTRY, epoch_age(3, 1));
    check(TRACE_HELD_CHANGE_DROPPED_BY_LATER_ENTRY, frame_pointing === trace_pointings(0),
          $sformatf("frame 3: pointing %h, the held write %h", frame_pointing, trace_pointings(0)));
    expect_pointing(TRACE_HELD_CHANGE_DROPPED_BY_LATER_ENTRY, "frame 3");
    trace_end();
  endtask

  // POINTING 1 is written in the boundary cycle of frame 1, whose entry is in
  // the slot. The write is held over that boundary and must be in force from
  // frame 2.
  task automatic trace_pointing_lost_on_entry;
    bit accepted;
    logic [2:0] reason;
    trace_start(TRACE_POINTING_LOST_ON_ENTRY);
    trace_entry(TRACE_POINTING_LOST_ON_ENTRY, compare_age(-1), 1, 0, accepted, reason);
    check(TRACE_POINTING_LOST_ON_ENTRY, accepted, $sformatf("entry for frame 1 refused with %0d", reason));
    wait_age(TRACE_POINTING_LOST_ON_ENTRY, epoch_age(1, 0));
    write_in_this_cycle(TRACE_POINTING_LOST_ON_ENTRY, ADDRESS_POINTING, trace_pointing_word(1));
    check(TRACE_POINTING_LOST_ON_ENTRY, frame_switched === 1'b1 && frame_pointing === trace_pointings(0),
          $sformatf("frame 1: switched %b pointing %h", frame_switched, frame_pointing));
    wait_age(TRACE_POINTING_LOST_ON_ENTRY, epoch_age(2, 1));
    check(TRACE_POINTING_LOST_ON_ENTRY, frame_pointing === trace_pointings(1),
          $sformatf("frame 2: pointing %h, the held write %h", frame_pointing, trace_pointings(1)));
    expect_pointing(TRACE_POINTING_LOST_ON_ENTRY, "frame 2");
    trace_end();
  endtask

  // The first attempt of a schedule for frame 1 is lost to a host port reset,
  // and the retransmission's entry is checked in the compare cycle of frame 0,
  // after the compare that would load it. It must be refused as too late, or
  // else be applied on frame 1.
  task automatic trace_short_lead;
    bit accepted;
    logic [2:0] reason;
    trace_start(TRACE_SHORT_LEAD);
    trace_entry(TRACE_SHORT_LEAD, compare_age(0), 1, 0, accepted, reason);
    check(TRACE_SHORT_LEAD, accepted || reason == 3'(TOO_LATE),
          $sformatf("entry for frame 1 checked in frame 0 refused with %0d", reason));
    wait_age(TRACE_SHORT_LEAD, epoch_age(1, 1));
    check(TRACE_SHORT_LEAD, frame_switched === accepted,
          $sformatf("entry for frame 1 accepted %b, frame 1 switched %b", accepted, frame_switched));
    trace_end();
  endtask

  // An entry for frame 1 names bank 1 and moves into the slot at the compare
  // of frame 0. A host weight word to bank 1 in every cycle from that compare
  // to the boundary cycle of frame 1, the first in the cycle after the compare,
  // must be refused.
  task automatic trace_slot_bank_written;
    bit accepted;
    logic [2:0] reason;
    int writes;
    trace_start(TRACE_SLOT_BANK_WRITTEN);
    trace_entry(TRACE_SLOT_BANK_WRITTEN, compare_age(-1), 1, 1, accepted, reason);
    check(TRACE_SLOT_BANK_WRITTEN, accepted, $sformatf("entry for frame 1 refused with %0d", reason));
    wait_age(TRACE_SLOT_BANK_WRITTEN, compare_age(0));
    writes = weight_writes;
    for (int age = compare_age(0); age <= epoch_age(1, 0); age++) begin
      host_weight_write = 1'b1;
      host_weight_bank = 1'b1;
      #1;
      check(TRACE_SLOT_BANK_WRITTEN, host_weight_refused === 1'b1,
            $sformatf("host weight word to bank 1, named by the slot, taken in epoch cycle %0d", age_now()));
      @(negedge clk);
    end
    host_weight_write = 1'b0;
    repeat (4) @(negedge clk);
    check(TRACE_SLOT_BANK_WRITTEN, weight_writes == writes, $sformatf("%0d words written to bank 1", weight_writes - writes));
    trace_end();
  endtask

  task automatic trace_tests;
    trace_activation_on_entry();
    trace_activation_lost_on_entry();
    trace_activation_survives_port_reset();
    trace_held_change_dropped_by_later_entry();
    trace_pointing_lost_on_entry();
    trace_short_lead();
    trace_slot_bank_written();
    expect_counts("traces");
  endtask

  task automatic wait_array_reset_end;
    while (array_reset !== 1'b0)
      @(negedge clk);
  endtask

  task automatic report;
    int passed;
    int failures;
    passed = 0;
    failures = 0;
    for (int i = 0; i < CHECKS; i++) begin
      if (evaluated[i] == 0) begin
        $display("FAIL %s: never evaluated", check_name[i]);
        failures++;
      end else if (failed[i] != 0) begin
        $display("FAIL %s (%0d of %0d)", check_name[i], failed[i], evaluated[i]);
        failures++;
      end else begin
        $display("PASS %s (%0d)", check_name[i], evaluated[i]);
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failures);
  endtask

  initial begin
    #5ms;
    $display("FAIL timeout");
    report();
    $finish;
  end

endmodule
