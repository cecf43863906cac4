module lockstep_tb;
  import ussuri_pkg::*;

  localparam int BEAM_START = FILTER_CYCLE + FILTER_LATENCY + DFT_LATENCY;
  localparam int FIRST_BOUNDARY = BEAM_START - 1;
  localparam logic [43:0] HALF_RANGE = 44'h800_0000_0000;

  // The frame number is moved by depositing these registers in both designs at
  // once. A design that keeps the frame number elsewhere names it here too.
`ifndef LOCKSTEP_FRAME_DEPOSIT
  `define LOCKSTEP_FRAME_DEPOSIT(value) force dut.epoch_cycle = value;
  `define LOCKSTEP_FRAME_RELEASE release dut.epoch_cycle;
`endif

  localparam logic [15:0] ADDRESS_CONTROL = 16'h001;
  localparam logic [15:0] ADDRESS_EVENTS = 16'h003;
  localparam logic [15:0] ADDRESS_RESET = 16'h004;
  localparam logic [15:0] ADDRESS_ACTIVATE = 16'h008;
  localparam logic [15:0] ADDRESS_POINTING = 16'h009;
  localparam logic [15:0] ADDRESS_OUTPUT_SHIFT = 16'h00A;
  localparam logic [15:0] ADDRESS_WEIGHT_ADDRESS = 16'h030;
  localparam logic [15:0] ADDRESS_WEIGHT_I = 16'h031;
  localparam logic [15:0] ADDRESS_WEIGHT_Q = 16'h032;
  localparam logic [15:0] ADDRESS_WEIGHT_REFUSED = 16'h033;
  localparam logic [15:0] ADDRESS_SPI_COMMAND = 16'h060;
  localparam logic [15:0] ADDRESS_CONVERTER_RESET = 16'h062;
  localparam logic [15:0] ADDRESS_TIME_LOW = 16'h070;
  localparam logic [15:0] ADDRESS_TIME_HIGH = 16'h071;
  localparam logic [15:0] ADDRESS_SETTING = 16'h072;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h073;

  // every address that control decodes, and a few that it does not
  localparam int MAPPED = 74;
  logic [15:0] address_pool [MAPPED] = '{
    16'h000, 16'h001, 16'h002, 16'h003, 16'h004, 16'h005, 16'h008, 16'h009, 16'h00A, 16'h010, 16'h011, 16'h012,
    16'h014, 16'h015, 16'h016, 16'h017, 16'h018, 16'h019, 16'h020, 16'h021, 16'h022, 16'h023, 16'h024, 16'h025,
    16'h026, 16'h027, 16'h028, 16'h029, 16'h02A, 16'h02B, 16'h02C, 16'h02D, 16'h02E, 16'h02F, 16'h030, 16'h031,
    16'h032, 16'h033, 16'h034, 16'h035, 16'h040, 16'h041, 16'h042, 16'h043, 16'h044, 16'h045, 16'h048, 16'h049,
    16'h050, 16'h051, 16'h052, 16'h053, 16'h054, 16'h055, 16'h056, 16'h057, 16'h058, 16'h059, 16'h05A, 16'h05B,
    16'h05C, 16'h060, 16'h061, 16'h062, 16'h006, 16'h007, 16'h00B, 16'h013, 16'h036, 16'h04A, 16'h05D, 16'h063,
    16'h06F, 16'h080};

  // clock and resets as in the top level; the board reset rises after time 0 so
  // that every simulator sees its edge
  logic clk = 1'b0;
  logic board_reset = 1'b0;
  logic extra_array_reset = 1'b0;
  logic pll_locked = 1'b1;
  logic power_on_reset;
  logic array_reset;
  logic array_reset_next;

  always #5 clk = !clk;

  // every output of control, one bundle per design
  typedef struct packed {
    logic ready;
    logic read_valid;
    logic [31:0] read_data;
    logic epoch_set;
    logic epoch_start;
    logic sync_on_epoch;
    logic [47:0] epoch_cycle;
    logic filter_first;
    logic [$bits(frame_tag_t)-1:0] filter_tag;
    logic sync_mismatch;
    logic sync_io_register;
    logic start_wanted;
    logic epoch_wanted;
    logic epoch_set_held;
    logic frame_bank;
    logic active_bank;
    logic frame_bank_decoded;
    logic [BEAMS-1:0][6:0] frame_pointing;
    logic [BEAMS-1:0][3:0] frame_shift;
    logic activation_pending;
    logic activation_done;
    logic frame_switched;
    logic [7:0] epoch_count;
    logic switch_taken;
    logic switch_answer;
    logic switch_accepted;
    logic [2:0] switch_reason;
    logic weight_refused;
    logic weight_landed;
    logic [BEAMS-1:0] weight_write;
    logic [1:0] weight_write_part;
    logic weight_bank;
    logic [6:0] weight_pointing;
    logic [2:0] weight_subband;
    logic [2:0] weight_element;
    logic [WEIGHT_WIDTH-1:0] weight_i;
    logic [WEIGHT_WIDTH-1:0] weight_q;
    logic dc_enable;
    logic pattern_enable;
    logic [ELEMENTS-1:0] pattern_clear;
    logic [ELEMENTS-1:0][3:0] align_delay;
    logic [1:0][1:0] capture_phase;
    logic [1:0][4:0] sample_offset;
    logic [1:0] capture_written;
    logic [5:0] reset_request;
    logic spi_sclk;
    logic [1:0] spi_select_n;
    logic spi_sdio_out;
    logic spi_sdio_enable;
    logic [1:0] converter_reset;
    logic [1:0] pattern_active;
    logic snapshot_arm;
    logic snapshot_trigger_mode;
    logic [47:0] snapshot_trigger_index;
    logic [15:0] power_frames;
    logic power_frames_written;
    logic [47:0] host_mac;
    logic [31:0] host_ip;
    logic [6:0] rgmii_delay;
  } outputs_t;

  outputs_t reference;
  outputs_t current;

  sync_reset power_on_synchronizer (.clk(clk), .reset_in(board_reset), .reset_out(power_on_reset));
  sync_reset_next array_reset_synchronizer (.clk(clk), .reset_in(board_reset || !pll_locked || extra_array_reset ||
                                                             reference.reset_request[2]),
                                       .reset_out(array_reset), .reset_next(array_reset_next));

  // shared stimulus
  logic board_sync = 1'b0;
  logic request;
  logic write;
  logic [15:0] address;
  logic [31:0] write_data;
  logic replay;
  logic replay_command = 1'b0;
  logic host_activate;
  logic host_activate_bank;
  logic host_activate_cancel;
  logic host_switch_push;
  logic host_switch_clear;
  logic [43:0] host_switch_frame;
  logic host_switch_misaligned;
  logic [BEAMS-1:0][6:0] host_switch_pointing;
  logic host_switch_bank;
  logic [7:0] host_switch_epoch;
  logic host_weight_write;
  logic host_weight_bank;
  logic host_weight_beam;
  logic [2:0] host_weight_element;
  logic host_weight_part;
  logic [6:0] host_weight_pointing;
  logic [2:0] host_weight_subband;
  logic [WEIGHT_WIDTH-1:0] host_weight_value;
  logic spi_sdio_in = 1'b0;
  logic [1:0] pattern_request = '0;
  logic [1:0] clock_present = 2'b11;
  logic [31:0] snapshot_status = '0;
  logic [47:0] snapshot_first_index = '0;
  logic [31:0] power_period_number = '0;
  logic [8:0][31:0] host_counter = '0;
  logic [1:0] capture_locked = '0;
  logic [1:0] capture_aligned = '0;
  logic [1:0] phase_alarm = '0;
  logic [1:0] underrun = '0;
  logic [1:0] frame_lock_lost = '0;
  logic [1:0] clock_lost_event = '0;
  logic [1:0] phase_crossed = '0;
  logic [1:0][3:0] edge_map = '0;
  logic [1:0][3:0] recorded_edge_map = '0;
  logic [1:0][31:0] loss_index = '0;
  logic [1:0][31:0] join_index = '0;
  logic [1:0][15:0] training_status = '0;
  logic [ELEMENTS-1:0][15:0] pattern_errors = '0;
  logic output_aligned = 1'b0;
  logic output_underrun = 1'b0;
  logic frame_lost = 1'b0;

`define CONTROL_PORTS(o) \
    .array_clk            (clk), \
    .array_reset          (array_reset), \
    .power_on_reset       (power_on_reset), \
    .array_pll_locked     (pll_locked), \
    .board_sync           (board_sync), \
    .register_request     (request), \
    .register_write       (write), \
    .register_address     (address), \
    .register_write_data  (write_data), \
    .register_replay      (replay), \
    .register_ready       (o.ready), \
    .register_read_valid  (o.read_valid), \
    .register_read_data   (o.read_data), \
    .replay_command       (replay_command), \
    .epoch_set            (o.epoch_set), \
    .epoch_start          (o.epoch_start), \
    .sync_on_epoch        (o.sync_on_epoch), \
    .epoch_cycle          (o.epoch_cycle), \
    .filter_first         (o.filter_first), \
    .filter_tag           (o.filter_tag), \
    .sync_mismatch        (o.sync_mismatch), \
    .sync_io_register     (o.sync_io_register), \
    .start_wanted         (o.start_wanted), \
    .epoch_wanted         (o.epoch_wanted), \
    .epoch_set_held       (o.epoch_set_held), \
    .frame_bank           (o.frame_bank), \
    .active_bank          (o.active_bank), \
    .frame_bank_decoded   (o.frame_bank_decoded), \
    .frame_pointing       (o.frame_pointing), \
    .frame_shift          (o.frame_shift), \
    .activation_pending   (o.activation_pending), \
    .host_activate        (host_activate), \
    .host_activate_bank   (host_activate_bank), \
    .host_activate_cancel (host_activate_cancel), \
    .activation_done      (o.activation_done), \
    .frame_switched       (o.frame_switched), \
    .epoch_count          (o.epoch_count), \
    .host_switch_push     (host_switch_push), \
    .host_switch_clear    (host_switch_clear), \
    .host_switch_frame    (host_switch_frame), \
    .host_switch_misaligned(host_switch_misaligned), \
    .host_switch_pointing (host_switch_pointing), \
    .host_switch_bank     (host_switch_bank), \
    .host_switch_epoch    (host_switch_epoch), \
    .host_switch_taken    (o.switch_taken), \
    .host_switch_answer   (o.switch_answer), \
    .host_switch_accepted (o.switch_accepted), \
    .host_switch_reason   (o.switch_reason), \
    .host_weight_write    (host_weight_write), \
    .host_weight_bank     (host_weight_bank), \
    .host_weight_beam     (host_weight_beam), \
    .host_weight_element  (host_weight_element), \
    .host_weight_part     (host_weight_part), \
    .host_weight_pointing (host_weight_pointing), \
    .host_weight_subband  (host_weight_subband), \
    .host_weight_value    (host_weight_value), \
    .host_weight_refused  (o.weight_refused), \
    .host_weight_landed   (o.weight_landed), \
    .weight_write         (o.weight_write), \
    .weight_write_part    (o.weight_write_part), \
    .weight_bank          (o.weight_bank), \
    .weight_pointing      (o.weight_pointing), \
    .weight_subband       (o.weight_subband), \
    .weight_element       (o.weight_element), \
    .weight_i             (o.weight_i), \
    .weight_q             (o.weight_q), \
    .dc_enable            (o.dc_enable), \
    .pattern_enable       (o.pattern_enable), \
    .pattern_clear        (o.pattern_clear), \
    .align_delay          (o.align_delay), \
    .capture_phase        (o.capture_phase), \
    .sample_offset        (o.sample_offset), \
    .capture_written      (o.capture_written), \
    .reset_request        (o.reset_request), \
    .spi_sclk             (o.spi_sclk), \
    .spi_select_n         (o.spi_select_n), \
    .spi_sdio_out         (o.spi_sdio_out), \
    .spi_sdio_enable      (o.spi_sdio_enable), \
    .spi_sdio_in          (spi_sdio_in), \
    .converter_reset      (o.converter_reset), \
    .pattern_request      (pattern_request), \
    .clock_present        (clock_present), \
    .pattern_active       (o.pattern_active), \
    .snapshot_arm         (o.snapshot_arm), \
    .snapshot_trigger_mode(o.snapshot_trigger_mode), \
    .snapshot_trigger_index(o.snapshot_trigger_index), \
    .snapshot_status      (snapshot_status), \
    .snapshot_first_index (snapshot_first_index), \
    .power_frames         (o.power_frames), \
    .power_frames_written (o.power_frames_written), \
    .power_period_number  (power_period_number), \
    .host_mac             (o.host_mac), \
    .host_ip              (o.host_ip), \
    .rgmii_delay          (o.rgmii_delay), \
    .host_counter         (host_counter), \
    .capture_locked       (capture_locked), \
    .capture_aligned      (capture_aligned), \
    .phase_alarm          (phase_alarm), \
    .underrun             (underrun), \
    .frame_lock_lost      (frame_lock_lost), \
    .clock_lost_event     (clock_lost_event), \
    .phase_crossed        (phase_crossed), \
    .edge_map             (edge_map), \
    .recorded_edge_map    (recorded_edge_map), \
    .loss_index           (loss_index), \
    .join_index           (join_index), \
    .training_status      (training_status), \
    .pattern_errors       (pattern_errors), \
    .output_aligned       (output_aligned), \
    .output_underrun      (output_underrun), \
    .frame_lost           (frame_lost)

  control_release_1_1 reference_control (`CONTROL_PORTS(reference));
  control dut (`CONTROL_PORTS(current), .array_reset_next(array_reset_next));

  // random numbers, the same sequence for a seed in every simulator
  longint unsigned random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic logic random_bit();
    logic [31:0] value;
    value = random32();
    return value[0];
  endfunction

  function automatic logic [43:0] random_frame();
    logic [31:0] high;
    high = random32();
    return {high[11:0], random32()};
  endfunction

  // true once in n calls on average
  function automatic bit chance(input int unsigned n);
    return random32() % n == 0;
  endfunction

  function automatic int unsigned pick(input int unsigned low, input int unsigned high);
    return low + random32() % (high - low + 1);
  endfunction

  // the reference's view of the frame, for steering the stimulus only
  logic [43:0] frame_now;
  logic schedule_full;

  assign schedule_full = reference_control.schedule_count == 7'(BEAM_START);
  assign frame_now = reference.epoch_set && schedule_full ? 44'((reference.epoch_cycle - 48'(FIRST_BOUNDARY)) >> 4)
                                                          : '1;

  // the frame a given number of cycles after the one just ended, as the
  // check of a push taken then will see it
  function automatic logic [43:0] frame_after(input int ahead);
    logic [47:0] count;
    count = reference.epoch_cycle + 48'(ahead);
    if (!reference.epoch_set || !schedule_full)
      return '1;
    return 44'((count - 48'(FIRST_BOUNDARY)) >> 4);
  endfunction

  // Target frames are weighted towards the lead L (T = F + 1 too late,
  // T = F + 2 accepted), the order and half-range edges and full queues.
  function automatic logic [43:0] target_frame(input int ahead);
    int unsigned choice;
    logic [43:0] last;
    logic [43:0] step;
    logic [43:0] frame;
    logic queued;
    last = reference_control.last_frame;
    queued = reference_control.queue_count != 5'd0;
    frame = frame_after(ahead);
    choice = pick(0, 99);
    if (choice < 15)
      return frame + 44'd1;
    else if (choice < 32)
      return frame + 44'd2;
    else if (choice < 36)
      return frame - 44'(pick(0, 3));
    else if (choice < 52)
      return frame + 44'(pick(3, 40));
    else if (choice < 70) begin
      step = 44'(pick(1, 3));
      return queued ? last + step : frame + step + 44'd1;
    end else if (choice < 76) begin
      step = 44'(pick(0, 2));
      return queued ? last - step : frame + step + 44'd2;
    end
    else if (choice < 82)
      return frame + HALF_RANGE - 44'd2 + 44'(pick(0, 3));
    else if (choice < 86)
      return random_frame();
    else
      return frame + 44'(pick(2, 300));
  endfunction

  // An entry may also name the epoch that a coming sync will set, so that a
  // check in the sync cycle or the one after finds the epoch count it names.
  function automatic logic [7:0] target_epoch(input bit at_sync);
    int unsigned choice;
    choice = pick(0, 99);
    if (at_sync && choice < 50)
      return reference.epoch_count + 8'd1;
    else if (choice < 88)
      return reference.epoch_count;
    else if (choice < 92)
      return reference.epoch_count + 8'd1;
    else if (choice < 96)
      return reference.epoch_count - 8'd1;
    else
      return 8'(random32());
  endfunction

  // stimulus history, for the report of a mismatch
  typedef enum logic [3:0] {
    EVENT_READ, EVENT_WRITE, EVENT_HOST_PUSH, EVENT_HOST_CLEAR, EVENT_HOST_ACTIVATE, EVENT_HOST_CANCEL,
    EVENT_WEIGHT_BLOCK, EVENT_SYNC, EVENT_ARRAY_RESET, EVENT_POWER_ON, EVENT_DEPOSIT, EVENT_CROSSING_CLEAR
  } event_t;

  localparam int HISTORY = 24;
  longint history_cycle [HISTORY];
  event_t history_kind [HISTORY];
  logic [63:0] history_a [HISTORY];
  logic [63:0] history_b [HISTORY];
  int history_next = 0;
  longint cycle = 0;

  task automatic note(input event_t kind, input logic [63:0] a, input logic [63:0] b);
    history_cycle[history_next] = cycle;
    history_kind[history_next] = kind;
    history_a[history_next] = a;
    history_b[history_next] = b;
    history_next = (history_next + 1) % HISTORY;
  endtask

  task automatic show_history();
    int index;
    string text;
    for (int i = 0; i < HISTORY; i++) begin
      index = (history_next + i) % HISTORY;
      if (history_cycle[index] == 0)
        continue;
      case (history_kind[index])
        EVENT_READ: begin
          text = $sformatf("read %h", history_a[index][15:0]);
          if (history_b[index][0])
            text = {text, " replayed"};
        end
        EVENT_WRITE: begin
          text = $sformatf("write %h = %h", history_a[index][15:0], history_b[index][31:0]);
          if (history_b[index][32])
            text = {text, " replayed"};
        end
        EVENT_HOST_PUSH:      text = $sformatf("host push frame %h misaligned %b pointings %h bank %b epoch %h",
                                               history_a[index][43:0], history_b[index][24], history_b[index][13:0],
                                               history_b[index][14], history_b[index][23:16]);
        EVENT_HOST_CLEAR:     text = "host clear";
        EVENT_HOST_ACTIVATE:  text = $sformatf("host activate bank %b", history_a[index][0]);
        EVENT_HOST_CANCEL:    text = "host activation cancelled";
        EVENT_WEIGHT_BLOCK:   text = $sformatf("host weight block bank %b beam %b, %0d words", history_a[index][1],
                                               history_a[index][0], history_b[index][31:0]);
        EVENT_SYNC:           text = $sformatf("board sync for %0d cycles", history_a[index][1:0]);
        EVENT_ARRAY_RESET:
          if (history_a[index][0])
            text = "PLL lock lost";
          else
            text = "array reset";
        EVENT_POWER_ON:       text = "power-on reset";
        EVENT_DEPOSIT:        text = $sformatf("frame number deposited, epoch_cycle %h", history_a[index][47:0]);
        EVENT_CROSSING_CLEAR: text = "host crossing unit reset";
        default:              text = "?";
      endcase
      $display("    cycle %0d: %s", history_cycle[index], text);
    end
  endtask

  // register slot of the arbiter: loaded when empty or taken, cleared only at
  // power-on, and a read held through an array reset is dropped
  logic slot_request = 1'b0;
  logic slot_write = 1'b0;
  logic [15:0] slot_address = '0;
  logic [31:0] slot_data = '0;
  logic slot_replay = 1'b0;
  logic after_reset;

  always_ff @(posedge clk or posedge array_reset)
    if (array_reset)
      after_reset <= 1'b1;
    else
      after_reset <= 1'b0;

  // In the cycle in which an array reset is asserted, the present control
  // takes a write that release 1.1 refuses (DR-67), and the slot here follows
  // release 1.1, so it would offer the write again after the reset. The slot
  // therefore offers nothing in that cycle.
  logic array_reset_sampled = 1'b0;
  logic reset_fresh;

  always @(posedge clk)
    array_reset_sampled <= array_reset;

  assign reset_fresh = array_reset === 1'b1 && array_reset_sampled === 1'b0;
  assign request = slot_request && !power_on_reset && !(after_reset && !slot_write) && !reset_fresh;
  assign write = slot_write;
  assign address = slot_address;
  assign write_data = slot_data;
  assign replay = slot_replay;

  // host executor ports, cleared while the array is in reset
  logic push_pending = 1'b0;
  logic clear_pending = 1'b0;
  logic [43:0] entry_frame = '0;
  logic entry_misaligned = 1'b0;
  logic [BEAMS-1:0][6:0] entry_pointing = '0;
  logic entry_bank = 1'b0;
  logic [7:0] entry_epoch = '0;
  logic activate_pulse = 1'b0;
  logic activate_bank = 1'b0;
  logic cancel_pulse = 1'b0;
  logic weight_writing = 1'b0;
  logic weight_bank_held = 1'b0;
  logic weight_beam_held = 1'b0;
  logic [2:0] weight_element_held = '0;
  logic weight_part_held = 1'b0;
  logic [6:0] weight_pointing_held = '0;
  logic [2:0] weight_subband_held = '0;
  logic [WEIGHT_WIDTH-1:0] weight_value_held = '0;

  assign host_switch_push = push_pending && !array_reset;
  assign host_switch_clear = clear_pending && !array_reset;
  assign host_switch_frame = array_reset ? '0 : entry_frame;
  assign host_switch_misaligned = !array_reset && entry_misaligned;
  assign host_switch_pointing = array_reset ? '0 : entry_pointing;
  assign host_switch_bank = !array_reset && entry_bank;
  assign host_switch_epoch = array_reset ? '0 : entry_epoch;
  assign host_activate = activate_pulse && !array_reset;
  assign host_activate_bank = activate_bank;
  assign host_activate_cancel = cancel_pulse && !array_reset;
  assign host_weight_write = weight_writing && !array_reset;
  assign host_weight_bank = weight_bank_held;
  assign host_weight_beam = weight_beam_held;
  assign host_weight_element = weight_element_held;
  assign host_weight_part = weight_part_held;
  assign host_weight_pointing = weight_pointing_held;
  assign host_weight_subband = weight_subband_held;
  assign host_weight_value = weight_value_held;

  // planned register accesses: a push sequence or a weight sequence
  typedef enum logic [2:0] {
    PLAN_NONE, PLAN_TIME_LOW, PLAN_TIME_HIGH, PLAN_SETTING, PLAN_COMMAND, PLAN_WEIGHT_I, PLAN_WEIGHT_Q
  } plan_t;

  plan_t plan_step = PLAN_NONE;
  int plan_left = 0;
  logic [47:0] plan_time = '0;
  logic plan_high = 1'b0;
  logic plan_setting = 1'b0;

  // stimulus state
  int sync_period = 64;
  int sync_count = 40;
  int since_pulse = 0;
  int sync_width = 0;
  int push_gap = 0;
  int burst_left = 0;
  int weight_left = 0;
  int quiet = 0;
  bit host_waiting = 1'b0;
  bit activation_waiting = 1'b0;
  bit deposit_due = 1'b0;
  logic [47:0] deposit_value = '0;
  bit deposit_in_epoch = 1'b0;
  int reset_hold = 0;
  int pll_hold = 0;
  longint total_cycles = 1_000_000;
  longint withheld_writes = 0;
  longint dropped_weight_writes = 0;
  longint dropped_events_writes = 0;

  // next access, loaded into the slot by the stimulus process
  logic next_request;
  logic next_write;
  logic [15:0] next_address;
  logic [31:0] next_data;
  logic next_replay;

  task automatic load_access(input logic write_access, input logic [15:0] where, input logic [31:0] data);
    next_request = 1'b1;
    next_write = write_access;
    next_address = where;
    next_data = data;
    next_replay = chance(20);
  endtask

  // one new access for the slot, or none
  task automatic next_access();
    int unsigned choice;
    logic [15:0] where;
    logic [31:0] data;
    next_request = 1'b0;
    data = random32();
    if (plan_step == PLAN_NONE) begin
      choice = pick(0, 9_999);
      if (choice < 800) begin
        // push sequence; the time and setting registers are often left as they were
        plan_high = chance(3);
        plan_setting = !chance(4);
        if (!chance(6))
          plan_step = PLAN_TIME_LOW;
        else if (plan_setting)
          plan_step = PLAN_SETTING;
        else
          plan_step = PLAN_COMMAND;
      end else if (choice < 3_300) begin
        // switch registers and their aliases on the upper address bits
        where = 16'h070 + 16'(pick(0, 15));
        if (chance(6)) begin
          if (chance(2))
            where[15:4] = 12'(random32());
          else
            where[15:4] = 12'h007 ^ (12'd1 << pick(0, 11));
        end
        load_access(chance(8), where, data);
      end else if (choice < 5_600)
        load_access(1'b0, address_pool[pick(0, MAPPED - 1)], data);
      else if (choice < 7_200) begin
        where = address_pool[pick(0, MAPPED - 1)];
        if (where == ADDRESS_RESET)
          data = {data[31:6], 6'(data[5:0] & 6'b111011)};
        else if (where == ADDRESS_CONTROL)
          data[0] = 1'b0;
        else if (where == ADDRESS_SPI_COMMAND) begin
          if (chance(3))
            data[28:16] = 13'h00D;
        end
        load_access(1'b1, where, data);
      end else if (choice < 7_800)
        load_access(1'b1, ADDRESS_POINTING, data);
      else if (choice < 8_100)
        load_access(1'b1, ADDRESS_ACTIVATE, data);
      else if (choice < 8_200)
        load_access(1'b1, ADDRESS_OUTPUT_SHIFT, data);
      else if (choice < 8_800) begin
        // weight sequence, to the bank in force, a named bank or the other one
        if (chance(3))
          data[14] = reference.frame_bank;
        else if (chance(2))
          data[14] = reference_control.bank_named[1] ? 1'b1 : reference_control.bank_named[0] ? 1'b0 : data[14];
        load_access(1'b1, ADDRESS_WEIGHT_ADDRESS, data);
        plan_left = pick(1, 6);
        if (chance(2))
          plan_step = PLAN_WEIGHT_I;
        else
          plan_step = PLAN_WEIGHT_Q;
      end else if (choice < 9_000) begin
        choice = pick(0, 9);
        load_access(1'b1, ADDRESS_COMMAND, {data[31:2], choice < 6 ? 2'b10 : choice < 8 ? 2'b11 : 2'b00});
      end else if (choice < 9_012)
        // resync request
        load_access(1'b1, ADDRESS_CONTROL, {data[31:1], 1'b1});
      else if (choice < 9_015)
        load_access(1'b1, ADDRESS_RESET, {data[31:6], 6'b000100 | 6'(data[5:0])});
      else if (choice < 9_075)
        load_access(1'b1, ADDRESS_CONVERTER_RESET, data);
      else if (choice < 9_225)
        load_access(1'b1, ADDRESS_EVENTS, data);
      else if (choice < 9_425) begin
        where = 16'(random32());
        load_access(chance(2), where, data);
      end
    end
    if (next_request)
      return;

    case (plan_step)
      PLAN_TIME_LOW: begin
        plan_time[47:4] = target_frame(0);
        plan_time[3:0] = 4'd0;
        if (chance(16))
          plan_time[3:0] = 4'(pick(1, 15));
        load_access(1'b1, ADDRESS_TIME_LOW, plan_time[31:0]);
        if (plan_high)
          plan_step = PLAN_TIME_HIGH;
        else if (plan_setting)
          plan_step = PLAN_SETTING;
        else
          plan_step = PLAN_COMMAND;
      end
      PLAN_TIME_HIGH: begin
        load_access(1'b1, ADDRESS_TIME_HIGH, {data[31:16], plan_time[47:32]});
        if (plan_setting)
          plan_step = PLAN_SETTING;
        else
          plan_step = PLAN_COMMAND;
      end
      PLAN_SETTING: begin
        data[23:16] = target_epoch(1'b0);
        if (chance(2))
          data[15] = !reference.active_bank;
        load_access(1'b1, ADDRESS_SETTING, data);
        plan_step = PLAN_COMMAND;
      end
      PLAN_COMMAND:
        if (quiet == 0) begin
          choice = pick(0, 19);
          load_access(1'b1, ADDRESS_COMMAND, {data[31:2], choice < 16 ? 2'b01 : choice < 18 ? 2'b10 :
                                                          choice < 19 ? 2'b11 : 2'b00});
          plan_step = PLAN_NONE;
        end
      PLAN_WEIGHT_I: begin
        load_access(1'b1, ADDRESS_WEIGHT_I, data);
        plan_step = PLAN_WEIGHT_Q;
      end
      PLAN_WEIGHT_Q: begin
        load_access(1'b1, ADDRESS_WEIGHT_Q, data);
        plan_left--;
        if (plan_left == 0)
          plan_step = PLAN_NONE;
        else if (chance(2))
          plan_step = PLAN_WEIGHT_I;
      end
      default: ;
    endcase
  endtask

  // Stimulus, driven from the edge like the flops that drive control in the
  // top level. Every random draw is a statement of its own, never an operand of
  // && or ?:, because Verilator may evaluate those operands regardless, and
  // the sequence of draws would then differ between the simulators.
  int which;
  bit held;
  bit slot_weight_q;
  bit start;
  bit at_sync;
  logic block_bank;
  logic block_beam;
  logic [43:0] deposit_frame;

  always @(posedge clk) begin
    cycle++;

    // board reset, PLL lock loss and array resets
    if (reset_hold > 0) begin
      reset_hold--;
      if (reset_hold == 0)
        board_reset <= 1'b0;
    end else if (cycle == 4)
      board_reset <= 1'b0;
    else if (cycle > 4) begin
      if (chance(400_000)) begin
        board_reset <= 1'b1;
        reset_hold = pick(2, 5);
        note(EVENT_POWER_ON, '0, '0);
      end
    end
    if (pll_hold > 0) begin
      pll_hold--;
      if (pll_hold == 0)
        pll_locked <= 1'b1;
    end else if (chance(300_000)) begin
      pll_locked <= 1'b0;
      pll_hold = pick(1, 40);
      note(EVENT_ARRAY_RESET, 64'd1, '0);
    end
    extra_array_reset <= 1'b0;
    if (chance(40_000)) begin
      extra_array_reset <= 1'b1;
      note(EVENT_ARRAY_RESET, '0, '0);
    end

    // board sync, periodic on a fixed phase, now and then off it or moved
    board_sync <= 1'b0;
    if (sync_width > 0) begin
      board_sync <= 1'b1;
      sync_width--;
    end
    since_pulse++;
    if (sync_count == 0) begin
      since_pulse = 0;
      sync_count = sync_period - 1;
      sync_width = pick(0, 2);
      board_sync <= 1'b1;
      note(EVENT_SYNC, 64'(sync_width + 1), '0);
    end else
      sync_count--;
    if (chance(6_000)) begin
      board_sync <= 1'b1;
      note(EVENT_SYNC, 64'd1, 64'd1);
    end
    if (chance(150_000)) begin
      sync_period = 16 * pick(1, 64);
      sync_count = pick(0, sync_period - 1);
    end

    // converter, output and host port status
    if (chance(50))
      capture_locked <= 2'(random32());
    if (chance(50))
      capture_aligned <= 2'(random32());
    if (chance(200))
      phase_alarm <= 2'(random32());
    underrun <= 2'b00;
    if (chance(40))
      underrun <= 2'(random32());
    frame_lock_lost <= 2'b00;
    if (chance(80))
      frame_lock_lost <= 2'(random32());
    clock_lost_event <= 2'b00;
    if (chance(80))
      clock_lost_event <= 2'(random32());
    phase_crossed <= 2'b00;
    if (chance(300))
      phase_crossed <= 2'(random32());
    if (chance(100))
      output_aligned <= !output_aligned;
    output_underrun <= chance(60);
    frame_lost <= chance(10);
    replay_command <= chance(200);
    spi_sdio_in <= random_bit();
    if (chance(2_000)) begin
      which = pick(0, 1);
      pattern_request[which] <= !pattern_request[which];
    end
    if (chance(5_000)) begin
      clock_present <= 2'b11;
      if (chance(4))
        clock_present <= 2'(random32());
    end
    if (chance(8)) begin
      which = pick(0, ELEMENTS - 1);
      pattern_errors[which] <= 16'(random32());
    end
    if (chance(100)) begin
      snapshot_status <= random32();
      snapshot_first_index <= 48'(random_frame());
      power_period_number <= random32();
      which = pick(0, 8);
      host_counter[which] <= random32();
      edge_map <= 8'(random32());
      recorded_edge_map <= 8'(random32());
      which = pick(0, 1);
      loss_index[which] <= random32();
      which = pick(0, 1);
      join_index[which] <= random32();
      training_status <= random32();
    end

    if (quiet > 0)
      quiet--;

    // Register slot. A host weight block holds most other accesses. The slot
    // takes no WEIGHT_Q write while a block runs, and no word is offered while
    // the slot holds one, as the arbiter's hold and the executor's wait for a
    // free port keep the two apart, because a WEIGHT_Q word that waits beside
    // a refused host word is decided a cycle earlier in the present control.
    // No EVENTS write follows a WEIGHT_Q write directly, because the present
    // control sets the refusal event of a WEIGHT_Q word a cycle later, and a
    // clear in that cycle would leave the event set in one design only.
    if (!slot_request || reference.ready) begin
      held = weight_writing;
      if (held)
        held = !chance(8);
      if (!held)
        held = !chance(3);
      next_request = 1'b0;
      if (!held)
        next_access();
      if (next_request && next_write && next_address == ADDRESS_WEIGHT_Q && (weight_left > 0 || weight_writing)) begin
        next_request = 1'b0;
        dropped_weight_writes++;
      end
      if (next_request && next_write && next_address == ADDRESS_EVENTS && slot_request && slot_write &&
          slot_address == ADDRESS_WEIGHT_Q) begin
        next_request = 1'b0;
        dropped_events_writes++;
      end
      slot_request <= next_request;
      if (next_request) begin
        slot_write <= next_write;
        slot_address <= next_address;
        slot_data <= next_data;
        slot_replay <= next_replay;
      end
      slot_weight_q = next_request && next_write && next_address == ADDRESS_WEIGHT_Q;
    end else
      slot_weight_q = slot_write && slot_address == ADDRESS_WEIGHT_Q;

    // executor: schedule entries and clears, one at a time, each held until taken
    if (array_reset) begin
      push_pending <= 1'b0;
      clear_pending <= 1'b0;
      entry_frame <= '0;
      entry_misaligned <= 1'b0;
      entry_pointing <= '0;
      entry_bank <= 1'b0;
      entry_epoch <= '0;
      host_waiting = 1'b0;
      burst_left = 0;
    end else if (chance(60_000)) begin
      push_pending <= 1'b0;
      clear_pending <= 1'b0;
      host_waiting = 1'b0;
      burst_left = 0;
      note(EVENT_CROSSING_CLEAR, '0, '0);
    end else if (push_pending) begin
      if (reference.switch_taken) begin
        push_pending <= 1'b0;
        host_waiting = 1'b1;
      end
    end else if (clear_pending) begin
      if (reference.switch_taken)
        clear_pending <= 1'b0;
    end else if (host_waiting) begin
      if (reference.switch_answer) begin
        host_waiting = 1'b0;
        if (burst_left > 0)
          push_gap = pick(1, 3);
        else
          push_gap = pick(1, 12);
      end
    end else if (push_gap > 0)
      push_gap--;
    else if (quiet == 0) begin
      if (burst_left == 0) begin
        if (chance(3_000))
          burst_left = pick(14, 22);
      end
      // pushes are also aimed at the sync cycle of a coming new epoch
      start = burst_left > 0;
      if (!start)
        start = chance(40);
      at_sync = since_pulse < 4 && (reference_control.resync_request || !reference.epoch_set);
      if (!start && at_sync)
        start = chance(2);
      if (start) begin
        if (burst_left > 0 && reference_control.queue_count != 5'd0)
          entry_frame <= reference_control.last_frame + 44'(pick(1, 2));
        else if (burst_left > 0)
          entry_frame <= frame_now + 44'(pick(20, 40));
        else
          entry_frame <= target_frame(2);
        entry_misaligned <= chance(16);
        entry_pointing <= 14'(random32());
        if (chance(2))
          entry_bank <= !reference.active_bank;
        else
          entry_bank <= random_bit();
        entry_epoch <= target_epoch(at_sync);
        push_pending <= 1'b1;
        if (burst_left > 0)
          burst_left--;
      end else if (chance(2_500)) begin
        clear_pending <= 1'b1;
        note(EVENT_HOST_CLEAR, '0, '0);
      end else if (reference_control.slot_valid && reference.epoch_cycle[3:0] >= 4'd2 &&
                   reference.epoch_cycle[3:0] <= 4'd4) begin
        // a clear in the cycles around the boundary of the entry in the slot
        if (chance(20)) begin
          clear_pending <= 1'b1;
          note(EVENT_HOST_CLEAR, '0, '0);
        end
      end
    end

    // executor: bank activation, waiting for its answer or cancelled by a unit reset
    activate_pulse <= 1'b0;
    cancel_pulse <= 1'b0;
    if (array_reset)
      activation_waiting = 1'b0;
    else if (activation_waiting) begin
      if (reference.activation_done)
        activation_waiting = 1'b0;
      else if (chance(20_000)) begin
        cancel_pulse <= 1'b1;
        activation_waiting = 1'b0;
        note(EVENT_HOST_CANCEL, '0, '0);
      end
    end else if (chance(700)) begin
      activate_pulse <= 1'b1;
      activate_bank <= random_bit();
      activation_waiting = 1'b1;
    end

    // executor: weight blocks, one word per cycle or with gaps, stopped after a refused word
    if (array_reset) begin
      weight_writing <= 1'b0;
      weight_left = 0;
    end else if (weight_left > 0) begin
      if (host_weight_write && (reference.weight_refused || current.weight_refused)) begin
        weight_writing <= 1'b0;
        weight_left = 0;
      end else if (slot_weight_q)
        weight_writing <= 1'b0;
      else if (!chance(5)) begin
        weight_writing <= 1'b1;
        weight_element_held <= 3'(random32());
        weight_part_held <= random_bit();
        weight_pointing_held <= 7'(random32());
        weight_subband_held <= 3'(random32());
        weight_value_held <= WEIGHT_WIDTH'(random32());
        weight_left--;
      end else
        weight_writing <= 1'b0;
    end else begin
      weight_writing <= 1'b0;
      if (chance(400)) begin
        weight_left = pick(1, 24);
        if (chance(3))
          block_bank = reference.frame_bank;
        else begin
          block_bank = random_bit();
          if (reference_control.bank_named != 2'b00)
            if (chance(2))
              block_bank = reference_control.bank_named[1];
        end
        block_beam = random_bit();
        weight_bank_held <= block_bank;
        weight_beam_held <= block_beam;
        note(EVENT_WEIGHT_BLOCK, {62'd0, block_bank, block_beam}, 64'(weight_left));
      end
    end

    // frame number moved close to the wrap of 2^44, once in most epochs, with
    // the queue empty and no push under test, and no push for two frames after
    if (reference.epoch_start)
      deposit_in_epoch = 1'b0;
    if (!deposit_in_epoch && reference.epoch_set && schedule_full && reference.epoch_cycle[3:0] == 4'd11 &&
        reference_control.queue_count == 5'd0 && !reference_control.slot_valid &&
        !reference_control.switch_checking && !reference_control.switch_deciding && !push_pending &&
        !host_waiting && !(slot_request && slot_address == ADDRESS_COMMAND) && !reference.epoch_start &&
        !array_reset) begin
      if (chance(4)) begin
        deposit_in_epoch = 1'b1;
        deposit_due = 1'b1;
        if (chance(4))
          deposit_frame = random_frame();
        else
          deposit_frame = 44'hFFF_FFFF_FFFF - 44'(pick(0, 60));
        deposit_value = 48'(FIRST_BOUNDARY) + {deposit_frame, 4'd0} + 48'd8;
        quiet = 40;
      end
    end
  end

  // deposit after the comparison of the cycle, so that both designs are compared on the same count
  longint deposits = 0;

  initial
    forever begin
      @(negedge clk);
      #2;
      if (deposit_due) begin
        force reference_control.epoch_cycle = deposit_value;
        `LOCKSTEP_FRAME_DEPOSIT(deposit_value)
        #1;
        release reference_control.epoch_cycle;
        `LOCKSTEP_FRAME_RELEASE
        deposit_due = 1'b0;
        deposits++;
        note(EVENT_DEPOSIT, 64'(deposit_value), '0);
      end
    end

  // comparison of every output on every falling edge
  outputs_t compared;
  outputs_t observed;
  longint exempted_cycles = 0;
  longint compared_cycles = 0;
  longint mismatches = 0;
  longint first_mismatch = 0;
  int shown = 5;

  // exemptions, each enabled by +exempt_<name>
  bit exempt_ready_at_reset = 1'b0;
  bit exempt_activation_refusal = 1'b0;
  longint ready_at_reset_cycles = 0;
  longint activation_refusal_cycles = 0;
  longint refused_words = 0;
  longint refused_reads = 0;
  longint refused_read_cycles = 0;
  longint refused_event_reads = 0;
  longint refused_event_cycles = 0;
  longint idle_bus_cycles = 0;
  logic exempted;
  logic activation_refusal;
  logic refusal_landing = 1'b0;
  logic [15:0] read_taken [2] = '{16'hFFFF, 16'hFFFF};
  logic [15:0] read_shown = 16'hFFFF;
  longint refused_offset [3] = '{0, 0, 0};
  longint read_offset = 0;
  logic event_owed = 1'b0;
  logic [1:0] event_owed_history = '0;
  logic read_event_owed = 1'b0;

  // the table reads the write bus only with a write
  function automatic outputs_t idle_bus(input outputs_t expected, input outputs_t seen);
    idle_bus = expected;
    if (expected.weight_write == '0 && seen.weight_write == '0) begin
      idle_bus.weight_write_part = seen.weight_write_part;
      idle_bus.weight_bank = seen.weight_bank;
      idle_bus.weight_pointing = seen.weight_pointing;
      idle_bus.weight_subband = seen.weight_subband;
      idle_bus.weight_element = seen.weight_element;
      idle_bus.weight_i = seen.weight_i;
      idle_bus.weight_q = seen.weight_q;
    end
  endfunction

`define DIFF(field, name) \
    if (observed.field !== compared.field) \
      text = {text, $sformatf("\n    %s: release 1.1 %h, control %h", name, compared.field, observed.field)};

  function automatic string differences();
    string text;
    text = "";
    `DIFF(ready, "register_ready")
    `DIFF(read_valid, "register_read_valid")
    `DIFF(read_data, "register_read_data")
    `DIFF(epoch_set, "epoch_set")
    `DIFF(epoch_start, "epoch_start")
    `DIFF(sync_on_epoch, "sync_on_epoch")
    `DIFF(epoch_cycle, "epoch_cycle")
    `DIFF(filter_first, "filter_first")
    `DIFF(filter_tag, "filter_tag")
    `DIFF(sync_mismatch, "sync_mismatch")
    `DIFF(sync_io_register, "sync_io_register")
    `DIFF(start_wanted, "start_wanted")
    `DIFF(epoch_wanted, "epoch_wanted")
    `DIFF(epoch_set_held, "epoch_set_held")
    `DIFF(frame_bank, "frame_bank")
    `DIFF(active_bank, "active_bank")
    `DIFF(frame_bank_decoded, "frame_bank_decoded")
    `DIFF(frame_pointing, "frame_pointing")
    `DIFF(frame_shift, "frame_shift")
    `DIFF(activation_pending, "activation_pending")
    `DIFF(activation_done, "activation_done")
    `DIFF(frame_switched, "frame_switched")
    `DIFF(epoch_count, "epoch_count")
    `DIFF(switch_taken, "host_switch_taken")
    `DIFF(switch_answer, "host_switch_answer")
    `DIFF(switch_accepted, "host_switch_accepted")
    `DIFF(switch_reason, "host_switch_reason")
    `DIFF(weight_refused, "host_weight_refused")
    `DIFF(weight_landed, "host_weight_landed")
    `DIFF(weight_write, "weight_write")
    `DIFF(weight_write_part, "weight_write_part")
    `DIFF(weight_bank, "weight_bank")
    `DIFF(weight_pointing, "weight_pointing")
    `DIFF(weight_subband, "weight_subband")
    `DIFF(weight_element, "weight_element")
    `DIFF(weight_i, "weight_i")
    `DIFF(weight_q, "weight_q")
    `DIFF(dc_enable, "dc_enable")
    `DIFF(pattern_enable, "pattern_enable")
    `DIFF(pattern_clear, "pattern_clear")
    `DIFF(align_delay, "align_delay")
    `DIFF(capture_phase, "capture_phase")
    `DIFF(sample_offset, "sample_offset")
    `DIFF(capture_written, "capture_written")
    `DIFF(reset_request, "reset_request")
    `DIFF(spi_sclk, "spi_sclk")
    `DIFF(spi_select_n, "spi_select_n")
    `DIFF(spi_sdio_out, "spi_sdio_out")
    `DIFF(spi_sdio_enable, "spi_sdio_enable")
    `DIFF(converter_reset, "converter_reset")
    `DIFF(pattern_active, "pattern_active")
    `DIFF(snapshot_arm, "snapshot_arm")
    `DIFF(snapshot_trigger_mode, "snapshot_trigger_mode")
    `DIFF(snapshot_trigger_index, "snapshot_trigger_index")
    `DIFF(power_frames, "power_frames")
    `DIFF(power_frames_written, "power_frames_written")
    `DIFF(host_mac, "host_mac")
    `DIFF(host_ip, "host_ip")
    `DIFF(rgmii_delay, "rgmii_delay")
    return text;
  endfunction

  // coverage of the stimulus, taken from the reference
  int lead_late [16];
  int lead_accepted [16];
  int empty_writes [16];
  int due_writes [16];
  int reasons [2][8];
  int checks_in_sync = 0;
  int checks_after_sync = 0;
  int wrap_accepted = 0;
  int wrap_applied = 0;
  int wraps = 0;
  int applied = 0;
  int flushes = 0;
  int clears_on_boundary = 0;
  int held_changes = 0;
  int named_refusals = 0;
  int epochs = 0;
  int array_resets = 0;
  int register_pushes = 0;
  int host_pushes = 0;
  int reads = 0;
  int writes = 0;

  logic [3:0] check_phase;
  logic [43:0] check_lead;
  logic check_host;
  logic check_empty;
  logic check_in_sync;
  logic check_after_sync;
  logic check_epoch_named;
  logic check_wrapped;
  logic [43:0] check_frame;
  logic wrapped_in_epoch = 1'b0;
  logic array_reset_seen = 1'b0;
  logic held_seen = 1'b0;

  always @(negedge clk) begin
    compared_cycles++;
    compared = reference;
    observed = current;
    exempted = 1'b0;

    // ready_at_reset: release 1.1 drops ready with the asynchronous array
    // reset, the present control on the first edge after it
    if (exempt_ready_at_reset && reset_fresh && reference.ready === 1'b0 && current.ready === 1'b1) begin
      compared.ready = 1'b1;
      ready_at_reset_cycles++;
    end

    // activation_refusal: the present control refuses a host word while an
    // activation of its bank is pending, release 1.1 writes it a cycle later
    activation_refusal = host_weight_write === 1'b1 && current.weight_refused === 1'b1 &&
                         reference.weight_refused === 1'b0 && current.activation_pending === 1'b1 &&
                         dut.pending_bank === host_weight_bank;
    if (exempt_activation_refusal && activation_refusal) begin
      compared.weight_refused = 1'b1;
      refused_words++;
      exempted = 1'b1;
    end
    if (exempt_activation_refusal && refusal_landing && reference.weight_landed === 1'b1 &&
        current.weight_landed === 1'b0) begin
      compared.weight_landed = 1'b0;
      compared.weight_write = '0;
      compared.weight_write_part = 2'b00;
      exempted = 1'b1;
    end

    // WEIGHT_REFUSED and the refusal event of EVENTS count the words refused
    // above, the count since power-on and the event until a clear
    if (reference.read_valid === 1'b1) begin
      read_shown = read_taken[1];
      read_offset = refused_offset[2];
    end
    if (exempt_activation_refusal && read_shown == ADDRESS_WEIGHT_REFUSED && read_offset != 0 &&
        current.read_data === reference.read_data + 32'(read_offset)) begin
      compared.read_data = current.read_data;
      refused_read_cycles++;
      if (reference.read_valid === 1'b1)
        refused_reads++;
    end
    if (reference.read_valid === 1'b1)
      read_event_owed = event_owed_history[1];
    if (exempt_activation_refusal && read_shown == ADDRESS_EVENTS && read_event_owed &&
        reference.read_data[3] === 1'b0 && current.read_data === (reference.read_data | 32'h8)) begin
      compared.read_data = current.read_data;
      refused_event_cycles++;
      if (reference.read_valid === 1'b1)
        refused_event_reads++;
    end
    if (exempted)
      activation_refusal_cycles++;

    compared = idle_bus(compared, observed);
    if (observed === compared && current !== idle_bus(reference, current))
      exempted_cycles++;
    if (observed !== compared) begin
      if (mismatches == 0)
        first_mismatch = cycle;
      if (mismatches < shown) begin
        $display("FAIL lockstep: outputs differ in cycle %0d (epoch_cycle %h, epoch count %h)%s", cycle,
                 reference.epoch_cycle, reference.epoch_count, differences());
        if (mismatches == 0) begin
          $display("  stimulus before it:");
          show_history();
        end
      end
      mismatches++;
    end

    // state of the exemptions for the next cycle
    refusal_landing = exempt_activation_refusal && activation_refusal;
    if (request === 1'b1 && write === 1'b1 && reference.ready === 1'b1 && address == ADDRESS_EVENTS &&
        write_data[3] === 1'b1 && replay === 1'b0)
      event_owed = 1'b0;
    if (refusal_landing)
      event_owed = 1'b1;
    if (power_on_reset === 1'b1)
      event_owed = 1'b0;
    event_owed_history[1] = event_owed_history[0];
    event_owed_history[0] = event_owed;
    read_taken[1] = read_taken[0];
    read_taken[0] = request === 1'b1 && write === 1'b0 && reference.ready === 1'b1 ? address : 16'hFFFF;
    refused_offset[2] = refused_offset[1];
    refused_offset[1] = refused_offset[0];
    refused_offset[0] = power_on_reset === 1'b1 ? 0 : refused_offset[0] + longint'(exempt_activation_refusal && activation_refusal);
    if (reset_fresh && slot_request && slot_write && !power_on_reset)
      withheld_writes++;
    if (reference.weight_write == '0 && current.weight_write == '0 &&
        {reference.weight_bank, reference.weight_pointing, reference.weight_subband, reference.weight_element,
         reference.weight_i, reference.weight_q} !=
        {current.weight_bank, current.weight_pointing, current.weight_subband, current.weight_element,
         current.weight_i, current.weight_q})
      idle_bus_cycles++;

    // accesses and pushes as control takes them
    if (request === 1'b1 && reference.ready === 1'b1) begin
      if (write) begin
        writes++;
        note(EVENT_WRITE, 64'(address), {31'd0, replay, write_data});
        if (address == ADDRESS_COMMAND && write_data[1:0] == 2'b01 && !replay)
          register_pushes++;
      end else begin
        reads++;
        note(EVENT_READ, 64'(address), 64'(replay));
      end
    end
    if (reference.switch_taken === 1'b1 && host_switch_push) begin
      host_pushes++;
      note(EVENT_HOST_PUSH, 64'(host_switch_frame),
           {39'd0, host_switch_misaligned, host_switch_epoch, 1'b0, host_switch_bank, host_switch_pointing});
    end
    if (host_activate === 1'b1)
      note(EVENT_HOST_ACTIVATE, 64'(host_activate_bank), '0);

    // a push in its check cycle, then its decision
    if (reference_control.switch_checking === 1'b1) begin
      check_phase = reference.epoch_cycle[3:0];
      check_frame = reference_control.frame_base - 44'd4;
      check_lead = reference_control.candidate_frame - check_frame;
      check_host = reference_control.check_host;
      check_empty = reference_control.queue_count == 5'd0;
      check_in_sync = reference.epoch_start;
      check_after_sync = reference_control.epoch_started;
      check_epoch_named = reference_control.epoch_set_held && reference_control.candidate_epoch == reference.epoch_count;
      check_wrapped = check_frame != '1 && reference_control.candidate_frame < check_frame;
    end
    if (reference_control.switch_deciding === 1'b1) begin
      reasons[check_host][reference_control.switch_reason]++;
      if (reference_control.switch_reason == 3'd5 && check_lead == 44'd1)
        lead_late[check_phase]++;
      if (reference_control.switch_reason == 3'd0 && check_lead == 44'd2)
        lead_accepted[check_phase]++;
      if (reference_control.switch_reason == 3'd0 && check_empty)
        empty_writes[reference.epoch_cycle[3:0]]++;
      if (reference_control.switch_reason == 3'd0 && check_empty && check_lead == 44'd2)
        due_writes[reference.epoch_cycle[3:0]]++;
      if (reference_control.switch_reason == 3'd0 && check_wrapped)
        wrap_accepted++;
      if (reference_control.switch_reason == 3'd1 && check_in_sync && check_epoch_named)
        checks_in_sync++;
      if (reference_control.switch_reason == 3'd1 && check_after_sync && check_epoch_named)
        checks_after_sync++;
    end

    // frames, epochs and resets
    if (reference.epoch_start === 1'b1 && reference_control.sync_ready === 1'b1) begin
      epochs++;
      wrapped_in_epoch = 1'b0;
    end
    if (reference.epoch_set === 1'b1 && reference.epoch_cycle[47:4] == '1 && reference.epoch_cycle[3:0] == 4'hF) begin
      wraps++;
      wrapped_in_epoch = 1'b1;
    end
    if (reference_control.entry_applied === 1'b1) begin
      applied++;
      if (wrapped_in_epoch && reference.epoch_cycle[47:14] == '0)
        wrap_applied++;
    end
    if (reference_control.switch_flush === 1'b1)
      flushes++;
    if (reference_control.switch_clear === 1'b1 && reference_control.entry_applied === 1'b1)
      clears_on_boundary++;
    if (reference_control.held_valid === 1'b1 && !held_seen)
      held_changes++;
    held_seen = reference_control.held_valid === 1'b1;
    if (reference.weight_refused === 1'b1 && host_weight_bank != reference.frame_bank)
      named_refusals++;
    if (array_reset === 1'b1 && !array_reset_seen)
      array_resets++;
    array_reset_seen = array_reset === 1'b1;
  end

  // coverage that the run must reach, else it did not test what it claims
  function automatic string missing();
    string text;
    text = "";
    for (int p = 0; p < 16; p++) begin
      if (lead_late[p] == 0)
        text = {text, $sformatf(" too-late-at-phase-%0d", p)};
      if (lead_accepted[p] == 0)
        text = {text, $sformatf(" lead-accepted-at-phase-%0d", p)};
      if (empty_writes[p] == 0)
        text = {text, $sformatf(" empty-queue-write-at-phase-%0d", p)};
      if (due_writes[p] == 0)
        text = {text, $sformatf(" due-write-at-phase-%0d", p)};
    end
    for (int r = 0; r < 6; r++) begin
      if (reasons[0][r] == 0)
        text = {text, $sformatf(" register-code-%0d", r)};
      if (reasons[1][r] == 0)
        text = {text, $sformatf(" host-code-%0d", r)};
    end
    if (checks_in_sync == 0)
      text = {text, " check-in-sync-cycle"};
    if (checks_after_sync == 0)
      text = {text, " check-after-sync-cycle"};
    if (wrap_accepted == 0)
      text = {text, " accepted-across-wrap"};
    if (wrap_applied == 0)
      text = {text, " applied-after-wrap"};
    if (flushes == 0)
      text = {text, " flush"};
    if (clears_on_boundary == 0)
      text = {text, " clear-on-boundary"};
    if (held_changes == 0)
      text = {text, " held-change"};
    if (named_refusals == 0)
      text = {text, " named-bank-refusal"};
    if (array_resets == 0)
      text = {text, " array-reset"};
    return text;
  endfunction

  function automatic string phase_table(input int which);
    string text;
    int value;
    text = "";
    for (int p = 0; p < 16; p++) begin
      value = which == 0 ? lead_late[p] : which == 1 ? lead_accepted[p] : which == 2 ? empty_writes[p] :
              due_writes[p];
      text = {text, $sformatf(" %0d", value)};
    end
    return text;
  endfunction

  int seed = 1;
  int judged = 1;
  int passed;
  int failed;
  string gaps;

  initial begin
    void'($value$plusargs("cycles=%d", total_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("coverage_bar=%d", judged));
    void'($value$plusargs("shown=%d", shown));
    exempt_ready_at_reset = $test$plusargs("exempt_ready_at_reset");
    exempt_activation_refusal = $test$plusargs("exempt_activation_refusal");

    random_state = 64'h9E37_79B9_7F4A_7C15 * longint'(seed + 1);
    #1 board_reset = 1'b1;
    repeat (8)
      void'(random32());
    $display("lockstep: seed %0d, %0d cycles", seed, total_cycles);

    wait (cycle >= total_cycles);
    @(negedge clk);
    #1;
    if (mismatches == 0)
      $display("lockstep: %0d cycles compared, none differ", compared_cycles);
    else
      $display("lockstep: %0d cycles compared, %0d differ, the first in cycle %0d", compared_cycles, mismatches,
               first_mismatch);
    $display("lockstep: %0d reads, %0d writes, %0d register pushes, %0d host pushes, %0d epochs, %0d array resets, %0d frame deposits, %0d wraps of 2**44",
             reads, writes, register_pushes, host_pushes, epochs, array_resets, deposits, wraps);
    $display("lockstep: register codes 0-5: %0d %0d %0d %0d %0d %0d, host codes 0-5: %0d %0d %0d %0d %0d %0d",
             reasons[0][0], reasons[0][1], reasons[0][2], reasons[0][3], reasons[0][4], reasons[0][5],
             reasons[1][0], reasons[1][1], reasons[1][2], reasons[1][3], reasons[1][4], reasons[1][5]);
    $display("lockstep: T = F + 1 refused by phase of epoch_cycle:%s", phase_table(0));
    $display("lockstep: T = F + 2 accepted by phase of epoch_cycle:%s", phase_table(1));
    $display("lockstep: written into an empty queue by phase:%s", phase_table(2));
    $display("lockstep: written into an empty queue with T = F + 2 by phase:%s", phase_table(3));
    $display("lockstep: %0d stale in the sync cycle and %0d in the cycle after with the epoch named, %0d accepted across the wrap, %0d applied after it",
             checks_in_sync, checks_after_sync, wrap_accepted, wrap_applied);
    $display("lockstep: %0d applied, %0d flushes, %0d clears on an entry's boundary, %0d held pointing changes, %0d host words refused for a named bank",
             applied, flushes, clears_on_boundary, held_changes, named_refusals);
    $display("lockstep: writes withheld in the first cycle of an array reset %0d, WEIGHT_Q writes left out in a host weight block %0d, EVENTS writes left out after a WEIGHT_Q write %0d",
             withheld_writes, dropped_weight_writes, dropped_events_writes);
    $display("lockstep: %0d cycles without a table write in which the weight bus differs, %0d cycles agree only by an exemption",
             idle_bus_cycles, exempted_cycles);
    if (exempt_ready_at_reset)
      $display("lockstep: exemption ready_at_reset: %0d cycles", ready_at_reset_cycles);
    if (exempt_activation_refusal)
      $display("lockstep: exemption activation_refusal: %0d cycles, %0d host words, WEIGHT_REFUSED read %0d times (%0d cycles), EVENTS bit 3 read %0d times (%0d cycles)",
               activation_refusal_cycles, refused_words, refused_reads, refused_read_cycles, refused_event_reads,
               refused_event_cycles);
    gaps = missing();
    if (mismatches == 0)
      $display("PASS lockstep (%0d)", compared_cycles);
    else
      $display("FAIL lockstep: %0d of %0d cycles differ", mismatches, compared_cycles);
    if (judged == 0)
      $display("lockstep: coverage not judged (+coverage_bar=0)");
    else if (gaps == "")
      $display("PASS lockstep_coverage (%0d)", compared_cycles);
    else
      $display("FAIL lockstep_coverage: not reached:%s", gaps);
    passed = int'(mismatches == 0) + int'(judged != 0 && gaps == "");
    failed = int'(mismatches != 0) + int'(judged != 0 && gaps != "");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
