module slot_tb;
  import ussuri_pkg::*;

  typedef enum int {
    SLOT_HOST_WRITE,
    SLOT_JTAG_WRITE,
    SLOT_JTAG_FULL,
    SLOT_JTAG_HOLD,
    SLOT_WEIGHT,
    SLOT_WEIGHT_NAMED,
    SLOT_JTAG_READ,
    SLOT_LIVENESS,
    CHECKS
  } check_t;

  string check_name [CHECKS] = '{
    "slot_host_write", "slot_jtag_write", "slot_jtag_full", "slot_jtag_hold", "slot_weight", "slot_weight_named",
    "slot_jtag_read", "slot_liveness"};
  int evaluated [CHECKS];
  int failed [CHECKS];

  task automatic check(input check_t which, input bit ok, input string detail);
    evaluated[which]++;
    if (!ok) begin
      if (failed[which] < 5)
        $display("FAIL %s: %s (at %0t)", check_name[which], detail, $time);
      failed[which]++;
    end
  endtask

  // array clock, edges at 5 + 10 k ns
  localparam realtime PERIOD = 10.0;
  logic clk = 1'b0;
  int   cycles = 0;

  always #5 clk = !clk;

  always @(posedge clk)
    cycles++;

  function automatic realtime edge_time(input int edge_number);
    return 5.0 + PERIOD * (edge_number - 1);
  endfunction

  // resets as in the top level; cut_reset is the array reset request of a cut
  logic board_reset = 1'b1;
  logic cut_reset = 1'b0;
  logic power_on_reset;
  logic array_reset;
  logic array_reset_next;
  logic [5:0] reset_request;

  sync_reset power_on_synchronizer (.clk(clk), .reset_in(board_reset), .reset_out(power_on_reset));
  sync_reset_next array_reset_synchronizer (.clk(clk), .reset_in(board_reset || cut_reset || reset_request[2]),
                                            .reset_out(array_reset), .reset_next(array_reset_next));

  // host master, modelled on the executor: the request is cleared by the array
  // reset and by host_ready, the fields only at power-on, and each counted
  // access is counted on host_taken
  logic        host_request;
  logic        host_load = 1'b0;
  logic        host_write = 1'b1;
  logic [15:0] host_address = '0;
  logic [31:0] host_write_data = '0;
  logic        host_ready;
  logic        host_taken;
  logic        host_read_valid;
  logic [31:0] host_read_data;
  logic        host_weight_block;
  logic        block_start = 1'b0;
  logic        block_end = 1'b0;
  int          host_count;

  always_ff @(posedge clk or posedge array_reset)
    if (array_reset)
      host_request <= 1'b0;
    else if (host_load)
      host_request <= 1'b1;
    else if (host_ready)
      host_request <= 1'b0;

  always_ff @(posedge clk or posedge array_reset)
    if (array_reset)
      host_weight_block <= 1'b0;
    else if (block_start)
      host_weight_block <= 1'b1;
    else if (block_end)
      host_weight_block <= 1'b0;

  always_ff @(posedge clk or posedge power_on_reset)
    if (power_on_reset)
      host_count <= 0;
    else if (host_taken)
      host_count <= host_count + 1;

  // host weight words to one word of bank 1, one per cycle, cleared by the array reset
  localparam int STREAM_WORDS = 12;
  logic stream_start = 1'b0;
  int   stream_left;
  logic host_weight_write;

  always_ff @(posedge clk or posedge array_reset)
    if (array_reset)
      stream_left <= 0;
    else if (stream_start)
      stream_left <= STREAM_WORDS;
    else if (stream_left != 0)
      stream_left <= stream_left - 1;

  assign host_weight_write = stream_left != 0;

  // arbiter, bridge and control
  logic        jtag_request;
  logic        jtag_write;
  logic [15:0] jtag_address;
  logic [31:0] jtag_write_data;
  logic        jtag_ready;
  logic        jtag_hold;
  logic        jtag_read_valid;
  logic [31:0] jtag_read_data;
  logic        register_request;
  logic        register_write;
  logic [15:0] register_address;
  logic [31:0] register_write_data;
  logic        register_replay;
  logic        register_ready;
  logic        register_read_valid;
  logic [31:0] register_read_data;
  logic        snapshot_arm;
  logic        snapshot_trigger_mode;
  logic [BEAMS-1:0] weight_write;
  logic [1:0]  weight_write_part;
  logic        weight_bank;
  logic [6:0]  weight_pointing;
  logic [2:0]  weight_subband;
  logic [2:0]  weight_element;
  logic [WEIGHT_WIDTH-1:0] weight_q;
  logic        board_sync = 1'b0;

  jtag_register_bridge bridge (
    .array_clk          (clk),
    .power_on_reset     (power_on_reset),
    .register_request   (jtag_request),
    .register_write     (jtag_write),
    .register_address   (jtag_address),
    .register_write_data(jtag_write_data),
    .register_ready     (jtag_ready),
    .register_hold      (jtag_hold),
    .register_read_valid(jtag_read_valid),
    .register_read_data (jtag_read_data)
  );

  register_arbiter arbiter (
    .array_clk          (clk),
    .array_reset        (array_reset),
    .power_on_reset     (power_on_reset),
    .jtag_request       (jtag_request),
    .jtag_write         (jtag_write),
    .jtag_address       (jtag_address),
    .jtag_write_data    (jtag_write_data),
    .jtag_ready         (jtag_ready),
    .jtag_hold          (jtag_hold),
    .jtag_read_valid    (jtag_read_valid),
    .jtag_read_data     (jtag_read_data),
    .host_request       (host_request),
    .host_write         (host_write),
    .host_address       (host_address),
    .host_write_data    (host_write_data),
    .host_replay        (1'b0),
    .host_counted       (1'b1),
    .host_weight_block  (host_weight_block),
    .host_ready         (host_ready),
    .host_taken         (host_taken),
    .host_read_valid    (host_read_valid),
    .host_read_data     (host_read_data),
    .register_request   (register_request),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_replay    (register_replay),
    .register_ready     (register_ready),
    .register_read_valid(register_read_valid),
    .register_read_data (register_read_data)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  control control (
    .array_clk          (clk),
    .array_reset        (array_reset),
    .array_reset_next   (array_reset_next),
    .power_on_reset     (power_on_reset),
    .array_pll_locked   (1'b1),
    .board_sync         (board_sync),
    .register_request   (register_request),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_ready     (register_ready),
    .register_read_valid(register_read_valid),
    .register_read_data (register_read_data),
    .register_replay    (register_replay),
    .replay_command     (1'b0),
    .epoch_set          (),
    .epoch_start        (),
    .sync_on_epoch      (),
    .epoch_cycle        (),
    .filter_first       (),
    .filter_tag         (),
    .sync_mismatch      (),
    .sync_io_register   (),
    .start_wanted       (),
    .epoch_wanted       (),
    .epoch_set_held     (),
    .frame_bank         (),
    .active_bank        (),
    .frame_bank_decoded (),
    .frame_pointing     (),
    .frame_shift        (),
    .activation_pending (),
    .host_activate      (1'b0),
    .host_activate_bank (1'b0),
    .host_activate_cancel(1'b0),
    .activation_done    (),
    .frame_switched     (),
    .epoch_count        (),
    .host_switch_push   (1'b0),
    .host_switch_clear  (1'b0),
    .host_switch_frame  ('0),
    .host_switch_misaligned(1'b0),
    .host_switch_pointing('0),
    .host_switch_bank   (1'b0),
    .host_switch_epoch  ('0),
    .host_switch_taken  (),
    .host_switch_answer (),
    .host_switch_accepted(),
    .host_switch_reason (),
    .host_weight_write  (host_weight_write),
    .host_weight_bank   (1'b1),
    .host_weight_beam   (1'b0),
    .host_weight_element(3'd7),
    .host_weight_part   (1'b0),
    .host_weight_pointing(7'h55),
    .host_weight_subband(3'd6),
    .host_weight_value  (17'h0_0ACE),
    .host_weight_refused(),
    .host_weight_landed (),
    .weight_write       (weight_write),
    .weight_write_part  (weight_write_part),
    .weight_bank        (weight_bank),
    .weight_pointing    (weight_pointing),
    .weight_subband     (weight_subband),
    .weight_element     (weight_element),
    .weight_i           (),
    .weight_q           (weight_q),
    .dc_enable          (),
    .pattern_enable     (),
    .pattern_clear      (),
    .align_delay        (),
    .capture_phase      (),
    .sample_offset      (),
    .capture_written    (),
    .reset_request      (reset_request),
    .spi_sclk           (),
    .spi_select_n       (),
    .spi_sdio_out       (),
    .spi_sdio_enable    (),
    .spi_sdio_in        (1'b1),
    .converter_reset    (),
    .pattern_request    (2'b00),
    .clock_present      (2'b11),
    .pattern_active     (),
    .snapshot_arm       (snapshot_arm),
    .snapshot_trigger_mode(snapshot_trigger_mode),
    .snapshot_trigger_index(),
    .snapshot_status    ('0),
    .snapshot_first_index('0),
    .power_frames       (),
    .power_frames_written(),
    .power_period_number('0),
    .host_mac           (),
    .host_ip            (),
    .rgmii_delay        (),
    .host_counter       ('0),
    .capture_locked     (2'b00),
    .capture_aligned    (2'b00),
    .phase_alarm        (2'b00),
    .underrun           (2'b00),
    .frame_lock_lost    (2'b00),
    .clock_lost_event   (2'b00),
    .phase_crossed      (2'b00),
    .edge_map           ('0),
    .recorded_edge_map  ('0),
    .loss_index         ('0),
    .join_index         ('0),
    .training_status    ('0),
    .pattern_errors     ('0),
    .output_aligned     (1'b0),
    .output_underrun    (1'b0),
    .frame_lost         (1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // effects seen at control's outputs: arms of the snapshot with their mode, and
  // table writes of the watched register word
  localparam logic [15:0] SNAPSHOT_CONTROL = 16'h040;
  localparam logic [15:0] WEIGHT_ADDRESS = 16'h030;
  localparam logic [15:0] WEIGHT_I = 16'h031;
  localparam logic [15:0] WEIGHT_Q = 16'h032;
  localparam logic [15:0] OUTPUT_SHIFT = 16'h00A;
  localparam logic [14:0] WATCHED_WORD = {1'b1, 1'b0, 7'h2A, 3'd3, 3'd5};
  localparam logic [16:0] WATCHED_VALUE = 17'h1_5A5A;

  bit watching = 1'b0;
  int arm_modes [$];
  int watched_writes;
  int host_words;

  always @(negedge clk)
    if (watching) begin
      if (snapshot_arm === 1'b1)
        arm_modes.push_back(int'(snapshot_trigger_mode));
      if (weight_write != '0 && weight_write_part == 2'b11 &&
          {weight_bank, weight_write[1], weight_pointing, weight_subband, weight_element} == WATCHED_WORD) begin
        watched_writes++;
        check(SLOT_WEIGHT, weight_q == WATCHED_VALUE, $sformatf("watched word written as %h", weight_q));
      end
      if (weight_write != '0 && weight_write_part != 2'b11)
        host_words++;
    end

  function automatic int arms_with(input int mode, input int first, input int last);
    int count;
    count = 0;
    for (int i = first; i < last && i < arm_modes.size(); i++)
      if (arm_modes[i] == mode)
        count++;
    return count;
  endfunction

  // the two arms of a trial, mode 1 first or mode 0 first
  function automatic bit arm_order(input bit one_first);
    return arm_modes.size() == 2 && arm_modes[0] == int'(one_first) && arm_modes[1] == int'(!one_first);
  endfunction

  function automatic string side_name(input bit after);
    if (after)
      return "after";
    return "before";
  endfunction

  function automatic string arm_text();
    string text;
    text = "";
    foreach (arm_modes[i])
      text = {text, $sformatf("%0d", arm_modes[i])};
    if (text == "")
      text = "none";
    return text;
  endfunction

  // jtag pins
  real half_period = 10.0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b1;
  wire  tdo = bridge.tap.TDO;

  initial begin
    force bridge.tap.TCK = tck;
    force bridge.tap.TMS = tms;
    force bridge.tap.TDI = tdi;
  end

  task automatic tck_cycle(input bit tms_value, input bit tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(half_period);
    tdo_value = tdo;
    tck = 1'b1;
    #(half_period);
    tck = 1'b0;
  endtask

  task automatic tms_cycle(input bit tms_value);
    logic unused;
    tck_cycle(tms_value, 1'b1, unused);
  endtask

  task automatic idle(input int count);
    repeat (count)
      tms_cycle(1'b0);
  endtask

  task automatic ir_scan(input logic [7:0] instruction);
    logic unused;
    tms_cycle(1'b1);
    tms_cycle(1'b1);
    tms_cycle(1'b0);
    tms_cycle(1'b0);
    for (int i = 0; i < 8; i++)
      tck_cycle(i == 7, instruction[i], unused);
    tms_cycle(1'b1);
    tms_cycle(1'b0);
  endtask

  // ER1 request {valid, write, address, data}; result {done, read_data, busy, ignored, refused}
  task automatic er1_scan(input bit valid, input bit is_write, input logic [15:0] address, input logic [31:0] data,
                          output logic [35:0] result);
    logic [49:0] word;
    logic bit_out;
    word = {valid, is_write, address, data};
    result = '0;
    tms_cycle(1'b1);
    tms_cycle(1'b0);
    tms_cycle(1'b0);
    for (int i = 0; i < 50; i++) begin
      tck_cycle(i == 49, word[i], bit_out);
      if (i < 36)
        result[i] = bit_out;
    end
    tms_cycle(1'b1);
    tms_cycle(1'b0);
  endtask

  // one JTAG access, polled until done; answer 0 done, 1 refused, 2 no answer
  task automatic jtag_access(input bit is_write, input logic [15:0] address, input logic [31:0] data,
                             output int answer, output logic [31:0] read_data);
    logic [35:0] result;
    int tries;
    er1_scan(1'b1, is_write, address, data, result);
    tries = 0;
    do begin
      idle(8);
      er1_scan(1'b0, 1'b0, 16'd0, 32'd0, result);
      tries++;
    end while (result[35] !== 1'b1 && tries < 40);
    read_data = result[34:3];
    answer = result[35] !== 1'b1 ? 2 : result[0] === 1'b1 ? 1 : 0;
  endtask

  task automatic jtag_start;
    repeat (5)
      tms_cycle(1'b1);
    tms_cycle(1'b0);
    ir_scan(8'h32);
  endtask

  // steps of the testbench are taken 1 ps after a rising edge
  task automatic step(input int count);
    repeat (count)
      @(posedge clk);
    #0.001;
  endtask

  // one host write, counted on host_taken; a write cut by an array reset is given up
  task automatic host_access(input logic [15:0] address, input logic [31:0] data, input bit may_cut);
    int count_before;
    int waited;
    count_before = host_count;
    host_address = address;
    host_write_data = data;
    host_load = 1'b1;
    step(1);
    host_load = 1'b0;
    waited = 0;
    while (host_count == count_before && waited < 200 && !(may_cut && array_reset === 1'b1)) begin
      step(1);
      waited++;
    end
    step(1);
    if (!may_cut)
      check(SLOT_LIVENESS, host_count != count_before, $sformatf("host write of %h never taken", address));
  endtask

  // a host command of writes; its retransmission skips the writes already
  // counted, as the executor's replay does
  logic [15:0] command_address [$];
  logic [31:0] command_data [$];
  int          command_start;

  task automatic send_command(input bit may_cut);
    command_start = host_count;
    foreach (command_address[i]) begin
      if (may_cut && array_reset === 1'b1)
        break;
      host_access(command_address[i], command_data[i], may_cut);
    end
  endtask

  task automatic retransmit;
    int done;
    done = host_count - command_start;
    for (int i = done; i < command_address.size(); i++)
      host_access(command_address[i], command_data[i], 1'b0);
  endtask

  task automatic new_command(input logic [15:0] address, input logic [31:0] data);
    command_address.delete();
    command_data.delete();
    add_write(address, data);
  endtask

  task automatic add_write(input logic [15:0] address, input logic [31:0] data);
    command_address.push_back(address);
    command_data.push_back(data);
  endtask

  // flops outside the array reset that sample at a cut edge
  // Each is recorded just after the edge, with the reset just before the edge
  // and with it just after, and every mix of the ones that differ is then run
  // by writing one side's value into the other's run. The bridge's refused
  // flag and read data are taken as one register, and its state register is
  // not written, because Icarus takes no assignment to an enumeration there.
  localparam int SPLITS = 29;
  localparam int MIX_LIMIT = 5;

  string split_name [SPLITS] = '{
    "arbiter.slot_request", "arbiter.slot_host", "arbiter.slot_counted", "arbiter.slot_was_full",
    "arbiter.register_write", "arbiter.register_address", "arbiter.register_write_data",
    "arbiter.weight_block_held", "bridge.register_request", "bridge.request_word", "bridge.acknowledge_toggle",
    "bridge.result", "bridge.read_over", "bridge.request_seen", "control.port_reset", "control.port_busy",
    "control.snapshot_arm", "control.snapshot_trigger_mode", "control.weight_address",
    "control.weight_i_register", "control.weight_slot_valid", "control.weight_slot_word",
    "control.register_weight_landed", "control.register_landed_refused", "control.host_weight_landed",
    "control.refused_late", "control.weight_refused_count", "control.events", "control.shift"};

  function logic [63:0] split_value(input int index);
    case (index)
      0:  return 64'(arbiter.slot_request);
      1:  return 64'(arbiter.slot_host);
      2:  return 64'(arbiter.slot_counted);
      3:  return 64'(arbiter.slot_was_full);
      4:  return 64'(arbiter.register_write);
      5:  return 64'(arbiter.register_address);
      6:  return 64'(arbiter.register_write_data);
      7:  return 64'(arbiter.weight_block_held);
      8:  return 64'(bridge.register_request);
      9:  return 64'({bridge.register_write, bridge.register_address, bridge.register_write_data});
      10: return 64'(bridge.acknowledge_toggle);
      11: return 64'({bridge.array_refused, bridge.array_read_data});
      12: return 64'(bridge.read_over);
      13: return 64'(bridge.request_seen);
      14: return 64'(control.port_reset);
      15: return 64'(control.port_busy);
      16: return 64'(control.snapshot_arm);
      17: return 64'(control.snapshot_trigger_mode);
      18: return 64'(control.weight_address);
      19: return 64'(control.weight_i_register);
      20: return 64'(control.weight_slot_valid);
      21: return 64'({control.weight_slot_address, control.weight_slot_i, control.weight_slot_q});
      22: return 64'(control.register_weight_landed);
      23: return 64'(control.register_landed_refused);
      24: return 64'(control.host_weight_landed);
      25: return 64'(control.refused_late);
      26: return 64'(control.weight_refused_count);
      27: return 64'(control.events);
      28: return 64'({control.shift_1, control.shift_0});
      default: return '0;
    endcase
  endfunction

  task automatic deposit(input int index, input logic [63:0] value);
    case (index)
      0:  arbiter.slot_request = value[0];
      1:  arbiter.slot_host = value[0];
      2:  arbiter.slot_counted = value[0];
      3:  arbiter.slot_was_full = value[0];
      4:  arbiter.register_write = value[0];
      5:  arbiter.register_address = value[15:0];
      6:  arbiter.register_write_data = value[31:0];
      7:  arbiter.weight_block_held = value[0];
      8:  bridge.register_request = value[0];
      9:  {bridge.register_write, bridge.register_address, bridge.register_write_data} = value[48:0];
      10: bridge.acknowledge_toggle = value[0];
      11: {bridge.array_refused, bridge.array_read_data} = value[32:0];
      12: bridge.read_over = value[0];
      13: bridge.request_seen = value[0];
      14: control.port_reset = value[0];
      15: control.port_busy = value[0];
      16: control.snapshot_arm = value[0];
      17: control.snapshot_trigger_mode = value[0];
      18: control.weight_address = value[14:0];
      19: control.weight_i_register = value[WEIGHT_WIDTH-1:0];
      20: control.weight_slot_valid = value[0];
      21: {control.weight_slot_address, control.weight_slot_i, control.weight_slot_q} = value[48:0];
      22: control.register_weight_landed = value[0];
      23: control.register_landed_refused = value[0];
      24: control.host_weight_landed = value[0];
      25: control.refused_late = value[1:0];
      26: control.weight_refused_count = value[31:0];
      27: control.events = value[12:0];
      28: {control.shift_1, control.shift_0} = value[7:0];
      default: ;
    endcase
  endtask

  string where;
  logic [63:0] cut_late [SPLITS];
  logic [63:0] cut_early [SPLITS];

  // kinds of trial and the edge of each hand-off, relative to the trial's first edge
  localparam int KINDS = 7;
  string kind_name [KINDS] = '{
    "host write on the slot's hand-off to control", "JTAG write on the slot's hand-off to control",
    "JTAG grant into the slot as control takes a host write", "JTAG write held by a host weight block",
    "WEIGHT_Q word issued from its slot after host words", "WEIGHT_Q word refused for a named bank",
    "JTAG read on the edge that returns its data"};
  int hand_off [KINDS];
  int jtag_request_edge;

  int          first;
  int          found;
  int          answer_first;
  int          answer_second;
  logic [31:0] read_first;
  logic [31:0] read_second;
  int          count_first;
  int          arms_first;
  int          refused_before;

  // power-on, the JTAG port set to ER1, and the trial's first edge taken on a fixed phase
  task automatic power_on;
    board_reset = 1'b1;
    cut_reset = 1'b0;
    host_load = 1'b0;
    block_start = 1'b0;
    block_end = 1'b0;
    stream_start = 1'b0;
    board_sync = 1'b0;
    host_address = '0;
    host_write_data = '0;
    step(4);
    board_reset = 1'b0;
    while (power_on_reset !== 1'b0 || array_reset !== 1'b0)
      step(1);
    jtag_start();
    step(4);
    first = cycles;
    watching = 1'b1;
    arm_modes.delete();
    watched_writes = 0;
    host_words = 0;
    found = -1;
  endtask

  // cut: 0 no reset, 1 reset 100 ps before the edge, 2 reset 5 ps after it;
  // swap: splits that take the other cut's value
  task automatic cut_at(input int cut_edge, input int cut, input logic [SPLITS-1:0] swap);
    realtime at;
    at = edge_time(cut_edge) + (cut == 1 ? -0.1 : 0.001);
    if (at <= $realtime) begin
      check(SLOT_LIVENESS, 1'b0, $sformatf("%s: the cut edge has passed", where));
      return;
    end
    #(at - $realtime);
    if (cut == 1) begin
      cut_reset = 1'b1;
      #0.101;
    end

    // the edge has been taken: record one side or write the other's values
    for (int i = 0; i < SPLITS; i++)
      if (swap[i])
        deposit(i, cut == 1 ? cut_early[i] : cut_late[i]);
      else if (cut == 1)
        cut_late[i] = split_value(i);
      else
        cut_early[i] = split_value(i);
    if (cut == 2) begin
      #0.004;
      cut_reset = 1'b1;
    end
    repeat (6)
      @(posedge clk);
    #1.0;
    cut_reset = 1'b0;
  endtask

  task automatic wait_reset_over;
    while (array_reset !== 1'b0)
      step(1);
    step(20);
  endtask

  // the edge of a hand-off, and the JTAG request's first cycle, in a run without a reset
  int watch_kind;

  always @(negedge clk)
    if (watching) begin
      if (found < 0)
        case (watch_kind)
          0, 1, 2, 3:
            if (snapshot_arm === 1'b1)
              found = cycles - first;
          4:
            if (weight_write != '0 && weight_write_part == 2'b11)
              found = cycles - first;
          5:
            if (control.register_weight_landed === 1'b1)
              found = cycles - first;
          default:
            if (jtag_read_valid === 1'b1)
              found = cycles - first + 1;
        endcase
      if (jtag_request === 1'b1 && jtag_request_edge < 0)
        jtag_request_edge = cycles - first;
    end

  task automatic trial(input int kind, input int offset, input int cut, input logic [SPLITS-1:0] swap);
    int cut_edge;
    logic [31:0] unused;
    power_on();
    cut_edge = first + hand_off[kind] + offset;
    where = $sformatf("%s, reset on edge %0d from the hand-off, %s the edge", kind_name[kind], offset,
                      side_name(cut == 2));
    for (int i = 0; i < SPLITS; i++)
      if (swap[i])
        where = {where, ", ", split_name[i], " ", side_name(cut == 1)};
    watch_kind = kind;
    answer_first = 0;
    answer_second = 0;

    case (kind)
      // host write of SNAPSHOT_CONTROL with mode 1; a JTAG write with mode 0 between the attempts
      0: begin
        new_command(SNAPSHOT_CONTROL, 32'h3);
        fork
          begin
            step(8);
            send_command(cut != 0);
          end
          if (cut != 0)
            cut_at(cut_edge, cut, swap);
        join
        if (cut != 0) begin
          wait_reset_over();
          count_first = host_count - command_start;
          jtag_access(1'b1, SNAPSHOT_CONTROL, 32'h1, answer_first, unused);
          check(SLOT_LIVENESS, answer_first == 0, $sformatf("%s: JTAG write between the attempts answered %0d",
                                                              where, answer_first));
          retransmit();
          step(20);
          check(SLOT_HOST_WRITE, arm_order(count_first != 0),
                $sformatf("%s: host write counted %0d times before the retransmission, arms with modes %s",
                          where, count_first, arm_text()));
        end
      end

      // JTAG write of SNAPSHOT_CONTROL with mode 1; a host write with mode 0 between the attempts
      1: begin
        fork
          jtag_access(1'b1, SNAPSHOT_CONTROL, 32'h3, answer_first, unused);
          if (cut != 0)
            cut_at(cut_edge, cut, swap);
        join
        if (cut != 0) begin
          wait_reset_over();
          host_access(SNAPSHOT_CONTROL, 32'h1, 1'b0);
          if (answer_first != 0)
            jtag_access(1'b1, SNAPSHOT_CONTROL, 32'h3, answer_second, unused);
          step(20);
          check(SLOT_JTAG_WRITE, answer_first != 2 && answer_second == 0 &&
                                 arm_order(answer_first == 0),
                $sformatf("%s: JTAG answers %0d and %0d, arms with modes %s", where, answer_first, answer_second,
                          arm_text()));
        end
      end

      // host write with mode 1 granted a cycle before the JTAG request with mode 0
      2: begin
        new_command(SNAPSHOT_CONTROL, 32'h3);
        fork
          jtag_access(1'b1, SNAPSHOT_CONTROL, 32'h1, answer_first, unused);
          begin
            step(jtag_request_edge - 2 - (cycles - first));
            send_command(cut != 0);
          end
          if (cut != 0)
            cut_at(cut_edge, cut, swap);
        join
        if (cut != 0) begin
          wait_reset_over();
          count_first = host_count - command_start;
          arms_first = arm_modes.size();
          retransmit();
          if (answer_first != 0)
            jtag_access(1'b1, SNAPSHOT_CONTROL, 32'h1, answer_second, unused);
          step(20);
          check(SLOT_JTAG_FULL, answer_first != 2 && answer_second == 0 &&
                                arms_with(1, 0, arms_first) == count_first &&
                                arms_with(0, 0, arms_first) == int'(answer_first == 0) &&
                                arms_with(1, 0, 1000) == 1 && arms_with(0, 0, 1000) == 1,
                $sformatf("%s: host counted %0d, JTAG answered %0d then %0d, arms with modes %s (%0d before the retries)",
                          where, count_first, answer_first, answer_second, arm_text(), arms_first));
        end
      end

      // JTAG write with mode 0 held by a weight block that ends on the hand-off edge
      3: begin
        block_start = 1'b1;
        step(1);
        block_start = 1'b0;
        fork
          jtag_access(1'b1, SNAPSHOT_CONTROL, 32'h1, answer_first, unused);
          begin
            step(first + hand_off[kind] - 1 - cycles);
            block_end = 1'b1;
            step(1);
            block_end = 1'b0;
          end
          if (cut != 0)
            cut_at(cut_edge, cut, swap);
        join
        if (cut != 0) begin
          wait_reset_over();
          arms_first = arm_modes.size();
          if (answer_first != 0)
            jtag_access(1'b1, SNAPSHOT_CONTROL, 32'h1, answer_second, unused);
          step(20);
          check(SLOT_JTAG_HOLD, answer_first != 2 && answer_second == 0 &&
                                arms_first == int'(answer_first == 0) && arm_text() == "0",
                $sformatf("%s: JTAG answered %0d then %0d, arms with modes %s (%0d before the retry)",
                          where, answer_first, answer_second, arm_text(), arms_first));
        end
      end

      // WEIGHT_Q write that meets host words and waits in the slot, or that names a bank named by a switch entry
      4, 5: begin
        if (kind == 5)
          name_bank_one();
        refused_before = control.weight_refused_count;
        new_command(WEIGHT_ADDRESS, 32'(WATCHED_WORD));
        add_write(WEIGHT_I, 32'h0_1234);
        add_write(WEIGHT_Q, 32'(WATCHED_VALUE));
        fork
          begin
            step(2);
            if (kind == 4) begin
              host_access(WEIGHT_ADDRESS, 32'(WATCHED_WORD), 1'b0);
              host_access(WEIGHT_I, 32'h0_1234, 1'b0);
              command_start = host_count - 2;
              stream_start = 1'b1;
              step(1);
              stream_start = 1'b0;
              if (!(cut != 0 && array_reset === 1'b1))
                host_access(WEIGHT_Q, 32'(WATCHED_VALUE), cut != 0);
            end else
              send_command(cut != 0);
          end
          if (cut != 0)
            cut_at(cut_edge, cut, swap);
        join
        wait_reset_over();
        if (kind == 4 && cut == 0)
          check(SLOT_LIVENESS, host_words > 0, "no host word met the WEIGHT_Q write");
        if (cut != 0) begin
          retransmit();
          step(20);
          check(kind == 4 ? SLOT_WEIGHT : SLOT_WEIGHT_NAMED,
                watched_writes + (int'(control.weight_refused_count) - refused_before) == 1,
                $sformatf("%s: word written %0d times and refused %0d times", where, watched_writes,
                          int'(control.weight_refused_count) - refused_before));
        end
      end

      // JTAG read of OUTPUT_SHIFT; the bridge must answer it and the next one
      default: begin
        host_access(OUTPUT_SHIFT, 32'hB7, 1'b0);
        fork
          jtag_access(1'b0, OUTPUT_SHIFT, 32'd0, answer_first, read_first);
          if (cut != 0)
            cut_at(cut_edge, cut, swap);
        join
        if (cut != 0) begin
          wait_reset_over();
          jtag_access(1'b0, OUTPUT_SHIFT, 32'd0, answer_second, read_second);
          check(SLOT_JTAG_READ, (answer_first == 0 && read_first == 32'hB7 || answer_first == 1 && read_first == 0) &&
                                answer_second == 0 && read_second == 32'hB7,
                $sformatf("%s: answered %0d with %h, then %0d with %h", where, answer_first, read_first,
                          answer_second, read_second));
        end
      end
    endcase
    watching = 1'b0;
  endtask

  // an epoch and a switch entry that names bank 1, pushed by the host
  task automatic name_bank_one;
    board_sync = 1'b1;
    step(1);
    board_sync = 1'b0;
    step(8);
    host_access(16'h070, 32'd1000 << 4, 1'b0);
    host_access(16'h071, 32'd0, 1'b0);
    host_access(16'h072, 32'h0001_8000, 1'b0);
    host_access(16'h073, 32'h1, 1'b0);
    step(6);
    check(SLOT_LIVENESS, control.bank_named[1] === 1'b1, "switch entry naming bank 1 not queued");
  endtask

  task automatic run_kind(input int kind);
    int differ [SPLITS];
    int count;
    int mixes;
    logic [SPLITS-1:0] swap;
    string names;

    // the hand-off edge from a run without a reset
    found = -1;
    if (kind == 2) begin
      jtag_request_edge = -1;
      trial(1, 0, 0, '0);
      hand_off[kind] = jtag_request_edge + 1;
    end else if (kind == 3)
      hand_off[kind] = 160;
    else begin
      trial(kind, 0, 0, '0);
      hand_off[kind] = found;
    end
    if (kind == 2 || kind == 3) begin
      found = -1;
      trial(kind, 0, 0, '0);
      if (kind == 3)
        check(SLOT_LIVENESS, found > hand_off[kind], $sformatf("%s: JTAG write taken at edge %0d, before the block ended",
                                                                kind_name[kind], found));
    end
    check(SLOT_LIVENESS, found > 0, $sformatf("%s: hand-off not seen", kind_name[kind]));
    if (kind == 2)
      check(SLOT_LIVENESS, found == hand_off[kind] && arm_text() == "10",
            $sformatf("%s: JTAG request at edge %0d, arms %s at edge %0d", kind_name[kind], jtag_request_edge,
                      arm_text(), found));

    for (int offset = -4; offset <= 4; offset++) begin
      trial(kind, offset, 1, '0);
      trial(kind, offset, 2, '0);
      count = 0;
      names = "";
      for (int i = 0; i < SPLITS; i++)
        if (cut_early[i] != cut_late[i]) begin
          differ[count] = i;
          count++;
          names = {names, " ", split_name[i]};
        end
      $display("INFO %0s, edge %0d: %0d flops differ:%0s", kind_name[kind], offset, count, names);
      if ($test$plusargs("show"))
        for (int i = 0; i < count; i++)
          $display("INFO   %0s: %h with the reset before the edge, %h after", split_name[differ[i]], cut_late[differ[i]],
                   cut_early[differ[i]]);
      mixes = count <= MIX_LIMIT ? 1 << count : 0;
      for (int side = 1; side <= 2; side++) begin
        for (int mix = 1; mix < mixes; mix++) begin
          swap = '0;
          for (int i = 0; i < count; i++)
            if (((mix >> i) & 1) != 0)
              swap[differ[i]] = 1'b1;
          trial(kind, offset, side, swap);
        end
        if (count > MIX_LIMIT)
          for (int i = 0; i < count; i++) begin
            swap = '0;
            swap[differ[i]] = 1'b1;
            trial(kind, offset, side, swap);
          end
      end
    end
  endtask

  initial begin
    int only;
    if ($value$plusargs("tck_half_ns=%f", half_period))
      $display("tck half period %0.1f ns", half_period);
    if ($value$plusargs("kind=%d", only))
      run_kind(only);
    else
      for (int kind = 0; kind < KINDS; kind++)
        run_kind(kind);
    report();
    $finish;
  end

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

endmodule
