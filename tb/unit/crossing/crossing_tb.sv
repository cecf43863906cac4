module crossing_tb;

  // checks
  typedef enum int {
    HOST_VIEW,
    ACTIVE_BANK_WRITE,
    PENDING_BANK_WRITE,
    ANSWERED_BEFORE_LANDED,
    ENTRY_REPLAYED,
    ENTRY_LOST,
    ENTRY_ORDER,
    ENTRY_CONTENT,
    UNEXPECTED_ANSWER,
    ANSWER_FIFO,
    LIVENESS,
    NO_TRANSFER_IN_RESET,
    FIRST_CYCLE_AFTER_RESET,
    RESULT,
    READ_DATA,
    SIDE_EFFECTS,
    REPLAY_RULE,
    JTAG,
    REFUSAL_IN_BLOCK,
    JTAG_HOLD,
    SNAPSHOT_STORING,
    KEY_CUT,
    COMMAND_OFFER,
    CASE_FILE,
    CLEAR_SETTLED,
    REGISTERED_FLAGS,
    GRANT_WRITE,
    GRANT_READ,
    GRANT_WEIGHT,
    TRACE_COUNT_PER_COMMAND,
    TRACE_STALE_ON_FIRST_ENTRY,
    CHECKS
  } check_t;

  string check_name [CHECKS] = '{
    "host_view", "active_bank_write", "pending_bank_write", "answered_before_landed", "entry_replayed",
    "entry_lost", "entry_order", "entry_content", "unexpected_answer", "answer_fifo", "liveness",
    "no_transfer_in_reset", "first_cycle_after_reset", "result", "read_data", "side_effects", "replay_rule",
    "jtag", "refusal_in_block", "jtag_hold", "snapshot_storing", "key_cut", "command_offer",
    "case_file", "clear_settled", "registered_flags", "grant_write", "grant_read", "grant_weight",
    "trace_count_per_command", "trace_stale_on_first_entry"};
  int evaluated [CHECKS];
  int failed [CHECKS];

  task automatic check(input check_t which, input bit ok, input string detail);
    evaluated[which]++;
    if (!ok) begin
      if (failed[which] < 5)
        $display("FAIL %s: %s (at %0t ps)", check_name[which], detail, $time);
      failed[which]++;
    end
  endtask

  // clocks and resets
  logic ethernet_clk = 1'b0;
  logic array_clk = 1'b0;
  logic board_reset = 1'b1;
  logic ethernet_source = 1'b0;
  logic array_source = 1'b0;
  logic power_on_reset;
  logic array_reset;
  logic ethernet_reset_request;
  logic [4:0] reset_request;

  assign ethernet_reset_request = board_reset || ethernet_source || reset_request[4];

  sync_reset power_on_synchronizer (.clk(array_clk), .reset_in(board_reset), .reset_out(power_on_reset));
  sync_reset array_synchronizer (.clk(array_clk), .reset_in(board_reset || array_source || reset_request[2]),
                                 .reset_out(array_reset));

  // ethernet side, driven by the command engine below
  logic        ethernet_reset;
  logic        command_ready;
  logic        command_write = 1'b0;
  logic [35:0] command_entry = '0;
  logic        answer_valid;
  logic [35:0] answer_entry;
  logic        answer_read = 1'b0;
  logic        crossing_running;

  // array side
  logic        command_valid;
  logic [35:0] command_head;
  logic        command_read;
  logic        answer_write;
  logic [35:0] answer_entry_array;
  logic        answer_ready;
  logic        crossing_clear;

  logic        host_request;
  logic        host_write;
  logic [15:0] host_address;
  logic [31:0] host_write_data;
  logic        host_replay;
  logic        host_counted;
  logic        host_weight_block;
  logic        jtag_hold;
  logic        host_ready;
  logic        host_taken;
  logic        host_read_valid;
  logic [31:0] host_read_data;
  logic        replay_command;

  logic        jtag_request = 1'b0;
  logic        jtag_write = 1'b0;
  logic [15:0] jtag_address = '0;
  logic [31:0] jtag_write_data = '0;
  logic        jtag_ready;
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

  logic        host_weight_write;
  logic        host_weight_bank;
  logic        host_weight_beam;
  logic [2:0]  host_weight_element;
  logic        host_weight_part;
  logic [6:0]  host_weight_pointing;
  logic [2:0]  host_weight_subband;
  logic [16:0] host_weight_value;
  logic        host_weight_refused;
  logic        host_weight_landed;
  logic        frame_bank;
  logic        host_activate;
  logic        host_activate_bank;
  logic        host_activate_cancel;
  logic        activation_done;
  logic        activation_pending;
  logic        active_bank;
  logic        pending_bank;

  logic        snapshot_arm;
  logic        snapshot_trigger_mode;
  logic [47:0] snapshot_trigger_index;
  logic [31:0] snapshot_status;
  logic        snapshot_read_enable;
  logic [13:0] snapshot_read_word;
  logic        snapshot_read_busy;
  logic [31:0] snapshot_read_data;
  logic        power_read_start;
  logic        power_read_enable;
  logic [5:0]  power_read_word;
  logic [31:0] power_read_data;
  logic [31:0] period_number;

  logic        frame_boundary = 1'b0;
  logic [8:0]  event_set = '0;

  logic        host_switch_push;
  logic        host_switch_clear;
  logic [43:0] host_switch_frame;
  logic        host_switch_misaligned;
  logic [1:0][6:0] host_switch_pointing;
  logic        host_switch_bank;
  logic [7:0]  host_switch_epoch;
  logic        host_switch_taken;
  logic        host_switch_answer;
  logic        host_switch_accepted;
  logic [2:0]  host_switch_reason;
  logic [7:0]  epoch_count;
  logic        epoch_valid;
  logic        new_epoch = 1'b0;

  localparam logic [16:0] PATTERN_FALSE = 17'h0A5A5;
  localparam logic [16:0] PATTERN_TRUE = 17'h15A5A;

  host_crossing crossing (
    .ethernet_clk          (ethernet_clk),
    .ethernet_reset_request(ethernet_reset_request),
    .ethernet_reset        (ethernet_reset),
    .command_ready         (command_ready),
    .command_write         (command_write),
    .command_entry         (command_entry),
    .answer_valid          (answer_valid),
    .answer_entry          (answer_entry),
    .answer_read           (answer_read),
    .crossing_running      (crossing_running),
    .array_clk             (array_clk),
    .array_reset           (array_reset),
    .power_on_reset        (power_on_reset),
    .command_valid         (command_valid),
    .command_head          (command_head),
    .command_read          (command_read),
    .answer_write          (answer_write),
    .answer_entry_in       (answer_entry_array),
    .answer_ready          (answer_ready),
    .crossing_clear        (crossing_clear)
  );

  host_executor executor (
    .array_clk           (array_clk),
    .array_reset         (array_reset),
    .power_on_reset      (power_on_reset),
    .fifo_valid          (command_valid),
    .fifo_head           (command_head),
    .fifo_read           (command_read),
    .answer_write        (answer_write),
    .answer_entry        (answer_entry_array),
    .answer_ready        (answer_ready),
    .crossing_clear      (crossing_clear),
    .host_request        (host_request),
    .host_write          (host_write),
    .host_address        (host_address),
    .host_write_data     (host_write_data),
    .host_replay         (host_replay),
    .host_counted        (host_counted),
    .host_weight_block   (host_weight_block),
    .host_ready          (host_ready),
    .host_taken          (host_taken),
    .host_read_valid     (host_read_valid),
    .host_read_data      (host_read_data),
    .replay_command      (replay_command),
    .host_weight_write   (host_weight_write),
    .host_weight_bank    (host_weight_bank),
    .host_weight_beam    (host_weight_beam),
    .host_weight_element (host_weight_element),
    .host_weight_part    (host_weight_part),
    .host_weight_pointing(host_weight_pointing),
    .host_weight_subband (host_weight_subband),
    .host_weight_value   (host_weight_value),
    .host_weight_refused (host_weight_refused),
    .host_weight_landed  (host_weight_landed),
    .host_activate       (host_activate),
    .host_activate_bank  (host_activate_bank),
    .host_activate_cancel(host_activate_cancel),
    .activation_done     (activation_done),
    .epoch_count         (epoch_count),
    .epoch_valid         (epoch_valid),
    .host_switch_push    (host_switch_push),
    .host_switch_clear   (host_switch_clear),
    .host_switch_frame   (host_switch_frame),
    .host_switch_misaligned(host_switch_misaligned),
    .host_switch_pointing(host_switch_pointing),
    .host_switch_bank    (host_switch_bank),
    .host_switch_epoch   (host_switch_epoch),
    .host_switch_taken   (host_switch_taken),
    .host_switch_answer  (host_switch_answer),
    .host_switch_accepted(host_switch_accepted),
    .host_switch_reason  (host_switch_reason),
    .snapshot_read_enable(snapshot_read_enable),
    .snapshot_read_word  (snapshot_read_word),
    .snapshot_read_busy  (snapshot_read_busy),
    .snapshot_read_data  (snapshot_read_data),
    .snapshot_capture    (snapshot_status[31:16]),
    .snapshot_storing    (snapshot_status[1]),
    .power_read_start    (power_read_start),
    .power_read_enable   (power_read_enable),
    .power_read_word     (power_read_word),
    .power_read_data     (power_read_data)
  );

  register_arbiter arbiter (
    .array_clk          (array_clk),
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
    .host_replay        (host_replay),
    .host_counted       (host_counted),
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

  control_standin #(.INITIAL_WEIGHT(PATTERN_FALSE)) control (
    .array_clk             (array_clk),
    .array_reset           (array_reset),
    .power_on_reset        (power_on_reset),
    .frame_boundary        (frame_boundary),
    .event_set             (event_set),
    .register_request      (register_request),
    .register_write        (register_write),
    .register_address      (register_address),
    .register_write_data   (register_write_data),
    .register_replay       (register_replay),
    .register_ready        (register_ready),
    .register_read_valid   (register_read_valid),
    .register_read_data    (register_read_data),
    .replay_command        (replay_command),
    .host_weight_write     (host_weight_write),
    .host_weight_bank      (host_weight_bank),
    .host_weight_beam      (host_weight_beam),
    .host_weight_element   (host_weight_element),
    .host_weight_part      (host_weight_part),
    .host_weight_pointing  (host_weight_pointing),
    .host_weight_subband   (host_weight_subband),
    .host_weight_value     (host_weight_value),
    .host_weight_refused   (host_weight_refused),
    .host_weight_landed    (host_weight_landed),
    .frame_bank            (frame_bank),
    .host_activate         (host_activate),
    .host_activate_bank    (host_activate_bank),
    .host_activate_cancel  (host_activate_cancel),
    .activation_done       (activation_done),
    .activation_pending    (activation_pending),
    .active_bank           (active_bank),
    .pending_bank          (pending_bank),
    .snapshot_arm          (snapshot_arm),
    .snapshot_trigger_mode (snapshot_trigger_mode),
    .snapshot_trigger_index(snapshot_trigger_index),
    .snapshot_status       (snapshot_status),
    .reset_request         (reset_request)
  );

  switch_standin switch_port (
    .array_clk     (array_clk),
    .array_reset   (array_reset),
    .power_on_reset(power_on_reset),
    .new_epoch     (new_epoch),
    .push          (host_switch_push),
    .clear         (host_switch_clear),
    .frame         (host_switch_frame),
    .misaligned    (host_switch_misaligned),
    .epoch         (host_switch_epoch),
    .taken         (host_switch_taken),
    .answer        (host_switch_answer),
    .accepted      (host_switch_accepted),
    .reason        (host_switch_reason),
    .epoch_count   (epoch_count),
    .epoch_valid   (epoch_valid)
  );

  snapshot_standin snapshot (
    .array_clk     (array_clk),
    .power_on_reset(power_on_reset),
    .arm           (snapshot_arm),
    .read_enable   (snapshot_read_enable),
    .read_word     (snapshot_read_word),
    .read_busy     (snapshot_read_busy),
    .read_data     (snapshot_read_data),
    .status        (snapshot_status)
  );

  power_standin power (
    .array_clk     (array_clk),
    .power_on_reset(power_on_reset),
    .read_start    (power_read_start),
    .read_enable   (power_read_enable),
    .read_word     (power_read_word),
    .read_data     (power_read_data),
    .period_number (period_number)
  );

  // clock schedule
  longint ethernet_next = 0;
  longint array_next = 0;
  int     ethernet_cycles = 0;
  int     array_cycles = 0;
  int     boundary_period = 16;
  bit     boundary_once = 1'b0;
  int     epoch_delay = 0;
  bit     random_commands = 1'b0;

  // JTAG master
  typedef enum int {
    JTAG_IDLE,
    JTAG_READ
  } jtag_state_t;

  jtag_state_t jtag_state = JTAG_IDLE;
  bit          jtag_traffic = 1'b0;
  bit          jtag_taken;
  bit          jtag_valid_sample;
  logic [31:0] jtag_data_sample;
  logic [15:0] jtag_read_address;
  int          jtag_wait;
  bit          array_was_reset = 1'b0;
  int          array_first_cycles = 0;
  bit          jtag_first = 1'b0;
  bit          jtag_oneshot = 1'b0;
  logic [15:0] jtag_oneshot_address;
  logic [31:0] jtag_oneshot_data;

  // shadow of both FIFOs, from the memory ports of the crossing
  bit          command_live [512];
  int          command_serial [512];
  logic [35:0] command_content [512];
  logic [35:0] command_prefetch [$];
  int          command_next_serial = 0;
  int          command_last_serial = -1;
  bit          answer_live [512];
  logic [35:0] answer_content [512];
  logic [35:0] answer_prefetch [$];

  // command engine
  typedef enum int {
    ENGINE_IDLE,
    ENGINE_SENDING,
    ENGINE_WAITING
  } engine_state_t;

  localparam int OPCODE_REGISTER_READ = 1;
  localparam int OPCODE_REGISTER_WRITE = 2;
  localparam int OPCODE_WEIGHT_WRITE = 3;
  localparam int OPCODE_ACTIVATE = 4;
  localparam int OPCODE_SNAPSHOT_ARM = 5;
  localparam int OPCODE_SNAPSHOT_READ = 6;
  localparam int OPCODE_POWER_READ = 7;
  localparam int OPCODE_STATUS = 8;
  localparam int OPCODE_SCHEDULE_SWITCH = 9;
  localparam int OPCODE_CLEAR_SWITCHES = 10;

  string         mode = "case";
  bit            trace = 1'b0;
  int            seed = 1;
  engine_state_t engine_state = ENGINE_IDLE;
  logic [35:0]   transmit [$];
  int            transmit_index;
  bit            hold_answers = 1'b0;
  bit            hold_commands = 1'b0;

  // the command in flight
  bit            command_loaded = 1'b0;
  bit            retransmit = 1'b0;
  int            command_opcode;
  logic [31:0]   command_address;
  int            command_count;
  logic [31:0]   command_data [$];
  logic [15:0]   command_session = 16'h1234;
  logic [15:0]   command_sequence = 16'hFFFF;
  int            command_bank;
  int            command_value;
  bit            command_bad;
  int            command_effects;
  int            effects_first;
  int            effects_start;
  int            writes_start;
  int            writes_first;
  int            taken_start;
  int            taken_first;
  bit            expect_replay;
  int            operations_done;
  int            operations_start;
  int            activate_age;
  int            transmissions;

  // answer being received
  bit            answer_open = 1'b0;
  bit            answer_orphan = 1'b0;
  int            answer_result;
  int            answer_count;
  logic [31:0]   answer_words [$];
  int            last_result = -1;
  int            answers_received = 0;
  int            commands_dropped = 0;

  // host view of the array (case mode)
  int            belief_active = 0;
  int            belief_weight [2] = '{0, 0};

  // keys that reached execution
  bit            key_taken [65536];

  // A host read of PATTERN_ERRORS is held in the arbiter's register and in
  // control from its grant to the edge that clears the count. An array reset
  // in that time drops it but clears every count itself, as the front ends do,
  // and that clear is its side effect.
  bit            pattern_read_held = 1'b0;
  int            pattern_reset_clears = 0;

  function automatic int effects();
    return control.effects() + pattern_reset_clears;
  endfunction

  // host writes of the plain registers that reached control
  int            plain_writes [512];

  // grant cut: the edge that takes the watched word, and each word's table writes
  bit            grant_watching = 1'b0;
  int            grant_kind;
  int            grant_seen;
  int            grant_table_writes [6];

  localparam logic [15:0] GRANT_ADDRESS = 16'h180;
  localparam int          GRANT_WORD = 1;
  localparam int          GRANT_TABLE_WORD = 300;
  localparam logic [15:0] GRANT_PATTERN_ADDRESS = 16'h02A;

  task automatic grant_watch();
    int word;
    if (!grant_watching)
      return;
    if (grant_kind < 2 && host_request && host_ready && host_address == GRANT_ADDRESS + 16'(GRANT_WORD))
      grant_seen = array_cycles;
    if (grant_kind == 3 && host_request && host_ready && host_address == GRANT_PATTERN_ADDRESS)
      grant_seen = array_cycles;
    if (grant_kind == 2 && host_weight_write && !host_weight_refused && host_weight_bank && !host_weight_beam &&
        {host_weight_element, host_weight_part, host_weight_pointing, host_weight_subband} ==
        14'(GRANT_TABLE_WORD + GRANT_WORD))
      grant_seen = array_cycles;
    word = control.landing_index - ((1 << 15) | GRANT_TABLE_WORD);
    if (control.table_write && word >= 0 && word < 6)
      grant_table_writes[word]++;
  endtask

  // case commands not yet started
  int            case_opcode [$];
  int            case_bank [$];
  int            case_value [$];

  function automatic logic [16:0] pattern(input int value);
    return value != 0 ? PATTERN_TRUE : PATTERN_FALSE;
  endfunction

  function automatic logic [16:0] table_word(input int bank, input int beam, input int word);
    return control.weights[(bank << 15) | (beam << 14) | word];
  endfunction

  // entries of the loaded command
  task automatic build_entries();
    transmit.delete();
    transmit.push_back({1'b0, 3'd0, command_session, command_sequence});
    transmit.push_back({1'b0, 3'd1, 8'(command_opcode), 8'd0, 16'(command_count)});
    transmit.push_back({command_data.size() == 0, 3'd2, command_address});
    foreach (command_data[i])
      transmit.push_back({i == command_data.size() - 1, 3'd3, command_data[i]});
    transmit_index = 0;
  endtask

  task automatic new_command(input int opcode, input logic [31:0] address, input int count, input bit bad);
    command_opcode = opcode;
    command_address = address;
    command_count = count;
    command_bad = bad;
    command_data.delete();
    command_sequence = command_sequence + 16'd1;
    command_loaded = 1'b1;
    retransmit = 1'b0;
    transmissions = 0;
    effects_first = effects();
    writes_first = control.weight_write_count;
    taken_first = snapshot.taken_count;
    operations_done = 0;
  endtask

  task automatic drop_command();
    if (engine_state == ENGINE_SENDING && transmit_index == 0) begin
      engine_state = ENGINE_IDLE;
      return;
    end
    if (engine_state != ENGINE_IDLE) begin
      commands_dropped++;
      if (mode == "case") begin
        if (command_opcode == OPCODE_ACTIVATE)
          belief_active = -1;
        else
          belief_weight[command_bank] = -1;
        command_loaded = 1'b0;
      end else
        retransmit = 1'b1;
    end
    engine_state = ENGINE_IDLE;
    answer_open = 1'b0;
    answer_orphan = 1'b0;
  endtask

  // a case command becomes the loaded command
  task automatic load_case_command();
    int opcode;
    opcode = case_opcode.pop_front();
    command_bank = case_bank.pop_front();
    command_value = case_value.pop_front();
    if (opcode == OPCODE_ACTIVATE) begin
      new_command(OPCODE_ACTIVATE, 32'(command_bank), 0, 1'b0);
      belief_active = -1;
    end else begin
      new_command(OPCODE_WEIGHT_WRITE, {1'(command_bank), 31'd0}, 2, 1'b0);
      command_data.push_back({15'd0, pattern(command_value)});
      command_data.push_back({15'd0, pattern(command_value)});
      belief_weight[command_bank] = -1;
    end
  endtask

  task automatic start_transmission();
    build_entries();
    transmissions++;
    expect_replay = key_taken[command_sequence];
    operations_start = operations_done;
    effects_start = effects();
    writes_start = control.weight_write_count;
    taken_start = snapshot.taken_count;
    engine_state = ENGINE_SENDING;
  endtask

  // random commands
  // The generator is the testbench's own xorshift, because $random with a seed
  // variable gives Icarus and Verilator different sequences, and a seed must
  // name the same traffic in both.
  logic [31:0] jtag_plain [256];
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // Each draw is a statement of its own, because the order in which a
  // simulator evaluates the arguments of a call is not defined, and the two
  // simulators took two draws of one call in opposite orders.
  task automatic make_random_command();
    int choice;
    int count;
    int start;
    int opcode;
    choice = random_below(100);
    if (choice < 14) begin
      count = 1 + random_below(8);
      new_command(OPCODE_REGISTER_WRITE, 32'h100 + 32'(random_below(200)), count, 1'b0);
      repeat (count)
        command_data.push_back(random_word());
    end else if (choice < 24) begin
      start = random_below(200);
      count = 1 + random_below(8);
      new_command(OPCODE_REGISTER_READ, 32'h100 + 32'(start), count, 1'b0);
    end else if (choice < 28) begin
      new_command(OPCODE_REGISTER_READ, 32'h100, 1 + random_below(256), 1'b0);
    end else if (choice < 48) begin
      count = 1 + random_below(362);
      start = random_below(16384 - count + 1);
      command_bank = random_below(2);
      new_command(OPCODE_WEIGHT_WRITE, {1'(command_bank), 1'(random_below(2)), 16'd0, 14'(start)}, count, 1'b0);
      repeat (count)
        command_data.push_back({15'd0, 17'(random_word())});
    end else if (choice < 56) begin
      command_bank = random_below(2);
      new_command(OPCODE_ACTIVATE, 32'(command_bank), 0, 1'b0);
    end else if (choice < 60) begin
      if (random_below(2) == 0)
        new_command(OPCODE_SNAPSHOT_ARM, 32'(random_below(2)), 0, 1'b0);
      else begin
        new_command(OPCODE_SNAPSHOT_ARM, 32'(random_below(2)), 2, 1'b0);
        command_data.push_back(random_word());
        command_data.push_back(32'(random_below(65536)));
      end
    end else if (choice < 66) begin
      if (random_below(3) == 0)
        start = 16300 + random_below(200);
      else
        start = random_below(16384);
      count = 1 + random_below(362);
      new_command(OPCODE_SNAPSHOT_READ, 32'(start), count, 1'b0);
    end else if (choice < 71) begin
      start = random_below(40);
      count = 1 + random_below(50);
      new_command(OPCODE_POWER_READ, 32'(start), count, 1'b0);
    end else if (choice < 76) begin
      new_command(OPCODE_STATUS, 32'd0, 0, 1'b0);
    end else if (choice < 86) begin
      // one access with a side effect
      case (random_below(4))
        0: begin
          new_command(OPCODE_REGISTER_WRITE, 32'h001, 1, 1'b0);
          command_data.push_back(32'h3);
        end
        1: begin
          new_command(OPCODE_REGISTER_WRITE, 32'h003, 1, 1'b0);
          command_data.push_back(32'h1FF);
        end
        2: begin
          new_command(OPCODE_REGISTER_WRITE, 32'h060, 1, 1'b0);
          command_data.push_back(random_word());
        end
        default:
          new_command(OPCODE_REGISTER_READ, 32'h028 + 32'(random_below(8)), 1, 1'b0);
      endcase
      command_effects = 1;
    end else if (choice < 89) begin
      // reset of the ethernet domain or of the array domain through the host port
      new_command(OPCODE_REGISTER_WRITE, 32'h004, 1, 1'b0);
      command_data.push_back(random_below(2) == 0 ? 32'h10 : 32'h04);
      command_effects = 1;
    end else if (choice < 93) begin
      case (random_below(4))
        // a schedule switch without entries is refused by the port checks, but a
        // clear (0x0A) with address 0 and no data is a real command, which the
        // control stand-in never takes
        0: begin
          opcode = 9;
          if (random_below(2) != 0)
            opcode = 11 + random_below(198);
          new_command(opcode, 32'd0, 0, 1'b1);
        end
        1: new_command(OPCODE_REGISTER_READ, 32'h100, 363 + random_below(100), 1'b1);
        2: new_command(OPCODE_WEIGHT_WRITE, 32'd0, 0, 1'b1);
        default: begin
          new_command(OPCODE_REGISTER_WRITE, 32'h100, 3, 1'b1);
          command_data.push_back(32'h1);
        end
      endcase
    end else begin
      new_command(OPCODE_REGISTER_WRITE, 32'h100 + 32'(random_below(200)), 1, 1'b0);
      command_data.push_back(random_word());
    end
    if (choice < 76 || choice >= 93)
      command_effects = 0;
    if (command_opcode == OPCODE_SNAPSHOT_ARM)
      command_effects = 1;
    if (command_bad)
      command_effects = 0;
  endtask

  // answers
  task automatic receive_entry(input logic [35:0] entry);
    if (!answer_open) begin
      if (entry[34:32] != 3'd0) begin
        check(UNEXPECTED_ANSWER, 1'b0, $sformatf("answer data word %h without a header", entry));
        return;
      end
      answer_orphan = engine_state != ENGINE_WAITING;
      check(UNEXPECTED_ANSWER, !answer_orphan, $sformatf("answer with no command waiting, header %h", entry));
      answer_result = entry[31:24];
      answer_count = entry[15:0];
      answer_words.delete();
      if (entry[35]) begin
        check(UNEXPECTED_ANSWER, answer_count == 0, "answer header marked last with a word count");
        if (!answer_orphan)
          complete_answer();
      end else
        answer_open = 1'b1;
    end else begin
      check(UNEXPECTED_ANSWER, entry[34:32] == 3'd3, $sformatf("answer entry %h is not a data word", entry));
      answer_words.push_back(entry[31:0]);
      if (entry[35]) begin
        answer_open = 1'b0;
        check(UNEXPECTED_ANSWER, answer_words.size() == answer_count,
              $sformatf("answer carries %0d words, header says %0d", answer_words.size(), answer_count));
        if (!answer_orphan)
          complete_answer();
        answer_orphan = 1'b0;
      end
    end
  endtask

  task automatic complete_answer();
    answers_received++;
    last_result = answer_result;
    if (mode == "case")
      check_case_answer();
    else
      check_answer();
    engine_state = ENGINE_IDLE;
    command_loaded = 1'b0;
    retransmit = 1'b0;
  endtask

  task automatic check_case_answer();
    if (command_opcode == OPCODE_ACTIVATE) begin
      check(UNEXPECTED_ANSWER, answer_result == 0, $sformatf("activation answered with result %0d", answer_result));
      belief_active = command_bank;
    end else if (answer_result == 0) begin
      check(ANSWERED_BEFORE_LANDED, table_word(command_bank, 0, 0) == pattern(command_value) &&
            table_word(command_bank, 0, 1) == pattern(command_value),
            $sformatf("write of bank %0d answered before both words landed", command_bank));
      belief_weight[command_bank] = command_value;
      belief_active = 1 - command_bank;
    end else if (answer_result == 2)
      belief_active = command_bank;
    else
      check(UNEXPECTED_ANSWER, 1'b0, $sformatf("weight write answered with result %0d", answer_result));
  endtask

  // random and directed answers, checked against the stand-ins
  logic [31:0] register_model [512];

  function automatic logic [31:0] status_expected(input int word);
    logic [15:0] address;
    case (word)
      0: address = 16'h002;
      1: address = 16'h003;
      2: address = 16'h034;
      3: address = 16'h035;
      4: address = 16'h033;
      5: address = 16'h005;
      default: address = 16'h054 + 16'(word - 6);
    endcase
    return control.read_value(address);
  endfunction

  task automatic check_answer();
    int expected;
    int effects_total;
    int effects_now;
    bit data_ok;
    logic [31:0] word;
    logic [31:0] period;

    // the switch mode judges its own answers
    if (!command_bad && (command_opcode == OPCODE_SCHEDULE_SWITCH || command_opcode == OPCODE_CLEAR_SWITCHES))
      return;
    if (command_bad)
      expected = 3;
    else if (command_opcode == OPCODE_WEIGHT_WRITE && operations_start < command_count &&
             command_bank == int'(active_bank))
      expected = 2;
    else
      expected = expect_replay && operations_start > 0 ? 4 : 0;
    check(RESULT, answer_result == expected,
          $sformatf("opcode %0d sequence %0d: result %0d, expected %0d", command_opcode, command_sequence,
                    answer_result, expected));

    // every operation takes effect once over all transmissions of a command
    effects_now = effects();
    effects_total = effects_now - effects_first;
    if (answer_result == 0 || answer_result == 4)
      check(SIDE_EFFECTS, effects_total == command_effects,
            $sformatf("opcode %0d applied %0d side effects over %0d transmissions, expected %0d", command_opcode,
                      effects_total, transmissions, command_effects));
    else
      check(SIDE_EFFECTS, effects_total <= command_effects,
            $sformatf("opcode %0d applied %0d side effects over %0d transmissions, at most %0d", command_opcode,
                      effects_total, transmissions, command_effects));
    if (answer_result == 3 || (answer_result == 2 && mode == "random"))
      check(SIDE_EFFECTS, control.weight_write_count == writes_start,
            $sformatf("refused or bad opcode %0d wrote %0d weights", command_opcode,
                      control.weight_write_count - writes_start));
    if (command_opcode == OPCODE_WEIGHT_WRITE && (answer_result == 0 || answer_result == 4))
      check(SIDE_EFFECTS, control.weight_write_count - writes_first == command_count,
            $sformatf("block of %0d words written with %0d words over %0d transmissions", command_count,
                      control.weight_write_count - writes_first, transmissions));

    data_ok = 1'b1;
    case (command_opcode)
      // a malformed write keeps the words it wrote before its end was seen
      OPCODE_REGISTER_WRITE:
        foreach (command_data[i])
          if (i < command_count && command_address + i >= 32'h100 && command_address + i < 32'h300 &&
              !(mode == "grant" && command_address + i == 32'(GRANT_ADDRESS) + GRANT_WORD)) begin
            register_model[command_address + i - 32'h100] = command_data[i];
            data_ok &= control.plain[command_address + i - 32'h100] == command_data[i];
          end

      OPCODE_REGISTER_READ:
        if (!command_bad) begin
          data_ok = answer_words.size() == command_count;
          foreach (answer_words[i])
            if (command_address + i >= 32'h100 && command_address + i < 32'h300)
              data_ok &= answer_words[i] == register_model[command_address + i - 32'h100];
            else if (command_address < 32'h028 || command_address > 32'h02F)
              data_ok = 1'b0;
        end

      OPCODE_WEIGHT_WRITE:
        if (answer_result == 0 || answer_result == 4)
          foreach (command_data[i]) begin
            word = command_data[i];
            data_ok &= table_word(command_address[31], command_address[30], command_address[13:0] + i) == word[16:0];
          end

      OPCODE_ACTIVATE:
        data_ok = int'(active_bank) == command_bank && !activation_pending;

      OPCODE_SNAPSHOT_ARM:
        if (answer_result == 0)
          data_ok = snapshot.taken_count == taken_start + 1;
        else if (answer_result == 4)
          data_ok = snapshot.taken_count - taken_first <= 1;

      OPCODE_SNAPSHOT_READ: begin
        data_ok = answer_words.size() == command_count;
        foreach (answer_words[i]) begin
          word = command_address + i;
          data_ok &= answer_words[i] == (word < 16384 ? {8'hA5, 2'b00, word[13:0], 8'h5A} : 32'd0);
        end
      end

      OPCODE_POWER_READ: begin
        data_ok = answer_words.size() == command_count;
        period = 32'hFFFF_FFFF;
        foreach (answer_words[i]) begin
          word = command_address + i;
          if (word > 36)
            data_ok &= answer_words[i] == 32'd0;
          else begin
            if (period == 32'hFFFF_FFFF) begin
              period = answer_words[i];
              period = period >> 16;
            end
            data_ok &= answer_words[i] == {period[15:0], 10'd0, word[5:0]};
          end
        end
      end

      OPCODE_STATUS: begin
        data_ok = answer_words.size() == 14;
        foreach (answer_words[i])
          data_ok &= answer_words[i] == status_expected(i);
      end

      default: ;
    endcase
    check(READ_DATA, data_ok, $sformatf("opcode %0d sequence %0d: data or state after the answer differ",
                                        command_opcode, command_sequence));
  endtask

  // ethernet edge
  bit          did_write;
  bit          did_read;
  logic [35:0] read_sample;
  bit          ethernet_was_down = 1'b1;
  int          ethernet_first_cycles = 0;

  task automatic engine_prepare();
    if ((ethernet_reset || !crossing_running) && engine_state != ENGINE_IDLE)
      drop_command();
    if ((ethernet_reset || !crossing_running) && answer_open) begin
      answer_open = 1'b0;
      answer_orphan = 1'b0;
    end

    if (engine_state == ENGINE_IDLE && !ethernet_reset && crossing_running) begin
      if (mode == "case" && !command_loaded && case_opcode.size() != 0)
        load_case_command();
      if (mode == "random" && !command_loaded && random_commands)
        make_random_command();
      if (command_loaded && !hold_commands)
        start_transmission();
    end

    command_write = engine_state == ENGINE_SENDING && !ethernet_reset;
    command_entry = engine_state == ENGINE_SENDING ? transmit[transmit_index] : '0;
    answer_read = !ethernet_reset && !hold_answers;

    // the first cycle the crossing runs again
    if (crossing_running && ethernet_was_down && command_write) begin
      check(FIRST_CYCLE_AFTER_RESET, command_ready, "command port not ready in the first cycle the crossing runs");
      ethernet_first_cycles++;
    end
    ethernet_was_down = !crossing_running;
  endtask

  // pointer samples against the far side's clear
  // A second stage loads on every edge of its side in Run. The first receiving
  // edge after a far clear may catch the pointer mid-jump, so the sample it
  // loads must come from the second receiving edge after the clear or later.
  int ethernet_edges_since_array_clear = 2;
  int array_edges_since_ethernet_clear = 2;

  // checks made only after a power-on reset was seen
  // Flops start at zero in a two-state simulator and unknown in a four-state
  // one, so a check made before the first power-on edge is counted by one
  // simulator and not by the other.
  bit ethernet_power_seen = 1'b0;
  bit array_power_seen = 1'b0;

  task automatic ethernet_clear_order();
    if (ethernet_power_seen && crossing.ethernet_state == 0)
      check(CLEAR_SETTLED, ethernet_edges_since_array_clear >= 2,
            $sformatf("ethernet side loads an array pointer sampled on edge %0d after the array clear",
                      ethernet_edges_since_array_clear));
    if (crossing.ethernet_clear)
      array_edges_since_ethernet_clear = 0;
    if (ethernet_edges_since_array_clear < 2)
      ethernet_edges_since_array_clear++;
  endtask

  task automatic array_clear_order();
    if (array_power_seen && crossing.array_state == 0)
      check(CLEAR_SETTLED, array_edges_since_ethernet_clear >= 2,
            $sformatf("array side loads an ethernet pointer sampled on edge %0d after the ethernet clear",
                      array_edges_since_ethernet_clear));
    if (crossing.array_clear)
      ethernet_edges_since_array_clear = 0;
    if (array_edges_since_ethernet_clear < 2)
      array_edges_since_ethernet_clear++;
  endtask

  function automatic logic [9:0] binary(input logic [9:0] code);
    for (int i = 8; i >= 0; i--)
      code[i] = code[i+1] ^ code[i];
    return code;
  endfunction

  // far pointers as a landing register would hold them
  logic [9:0] answer_write_landed = '0;
  logic [9:0] command_write_landed = '0;
  logic [9:0] answer_read_landed = '0;

  task automatic ethernet_monitor();
    int slot;
    if (crossing.ethernet_power_on === 1'b1)
      ethernet_power_seen = 1'b1;
    ethernet_clear_order();
    if (ethernet_power_seen && crossing.ethernet_power_on === 1'b0) begin
      check(REGISTERED_FLAGS, crossing.ethernet_run == (crossing.ethernet_state == 0),
            "ethernet run flag differs from the state");
      check(REGISTERED_FLAGS, crossing.answer_pending == (answer_write_landed != crossing.answer_read_pointer),
            "answer pending flag differs from the pointer compare");
    end
    answer_write_landed = crossing.ethernet_run === 1'b1 ? binary(crossing.answer_write_second) : '0;
    if (ethernet_power_seen && ethernet_reset)
      check(NO_TRANSFER_IN_RESET, !command_ready && !answer_valid, "ethernet port offers a transfer in reset");

    did_write = command_write && command_ready;
    did_read = answer_read && answer_valid;
    read_sample = answer_entry;

    if (crossing.command_commit) begin
      slot = int'(crossing.command_write_pointer[8:0]);
      check(ENTRY_LOST, !command_live[slot], $sformatf("entry overwritten in slot %0d before it was read", slot));
      command_live[slot] = 1'b1;
      command_serial[slot] = command_next_serial++;
      command_content[slot] = crossing.command_stage_entry[2];
    end
    if (did_read) begin
      if (answer_prefetch.size() != 0) begin
        check(ANSWER_FIFO, answer_prefetch[0] == read_sample, "answer entry differs from the one written");
        void'(answer_prefetch.pop_front());
      end else
        check(ANSWER_FIFO, 1'b0, "answer taken with no entry read from the memory");
    end
    if (crossing.answer_read_enable) begin
      slot = int'(crossing.answer_read_pointer[8:0]);
      check(ANSWER_FIFO, answer_live[slot], $sformatf("answer slot %0d read twice or after a reset", slot));
      answer_live[slot] = 1'b0;
      answer_prefetch.push_back(answer_content[slot]);
    end
    if (crossing.ethernet_clear) begin
      for (int i = 0; i < 512; i++)
        answer_live[i] = 1'b0;
      answer_prefetch.delete();
    end
  endtask

  task automatic engine_commit();
    if (did_write) begin
      transmit_index++;
      if (transmit_index == transmit.size())
        engine_state = ENGINE_WAITING;
    end
    if (did_read)
      receive_entry(read_sample);
  endtask

  task automatic ethernet_edge();
    engine_prepare();
    #1;
    ethernet_monitor();
    ethernet_clk = 1'b1;
    #1;
    engine_commit();
    ethernet_clk = 1'b0;
  endtask

  // array edge
  task automatic jtag_prepare();
    jtag_request = 1'b0;
    jtag_first = 1'b0;
    if (jtag_state == JTAG_IDLE && !array_reset && jtag_oneshot && !array_was_reset) begin
      jtag_request = 1'b1;
      jtag_write = 1'b1;
      jtag_address = jtag_oneshot_address;
      jtag_write_data = jtag_oneshot_data;
    end else if (jtag_state == JTAG_IDLE && !array_reset && (array_was_reset || (jtag_traffic && random_below(4) == 0))) begin
      jtag_first = array_was_reset;
      jtag_request = 1'b1;
      jtag_write = !array_was_reset && random_below(2) == 0;
      jtag_address = 16'h000;
      if (random_below(8) != 0)
        jtag_address = 16'h200 + 16'(random_below(256));
      jtag_write_data = random_word();
      if (jtag_write && jtag_address == 16'h000)
        jtag_address = 16'h200;
    end
    if (array_reset)
      array_was_reset = 1'b1;
  endtask

  task automatic jtag_commit();
    if (jtag_request) begin
      if (jtag_first) begin
        check(FIRST_CYCLE_AFTER_RESET, jtag_taken, "JTAG access refused in the first cycle after the array reset");
        array_first_cycles++;
        array_was_reset = 1'b0;
      end
      if (jtag_taken) begin
        if (jtag_oneshot && jtag_write && jtag_address == jtag_oneshot_address)
          jtag_oneshot = 1'b0;
        else if (jtag_write)
          jtag_plain[jtag_address[7:0]] = jtag_write_data;
        else begin
          jtag_state = JTAG_READ;
          jtag_read_address = jtag_address;
          jtag_wait = 0;
        end
      end
    end else if (jtag_state == JTAG_READ) begin
      jtag_wait++;
      if (jtag_valid_sample) begin
        check(JTAG, jtag_wait == 3, $sformatf("JTAG read data after %0d cycles", jtag_wait));
        check(JTAG, jtag_data_sample == (jtag_read_address == 16'h000 ? 32'h5542_4630 :
                                         jtag_plain[jtag_read_address[7:0]]),
              $sformatf("JTAG read of %h returned %h", jtag_read_address, jtag_data_sample));
        jtag_state = JTAG_IDLE;
      end else if (jtag_wait > 3 || array_reset)
        jtag_state = JTAG_IDLE;
    end
  endtask

  // a weight block from its first data entry taken to its last word presented
  bit block_open = 1'b0;
  bit block_closing = 1'b0;
  bit block_stopped = 1'b0;
  bit activate_waiting = 1'b0;

  // count of complete commands as the crossing's landing register would hold it
  logic [9:0] offer_count = '0;

  task automatic array_monitor();
    int slot;
    bit block_entry;
    if (power_on_reset === 1'b1)
      array_power_seen = 1'b1;
    if (array_power_seen && power_on_reset === 1'b0)
      check(COMMAND_OFFER, crossing.command_offer == (crossing.command_open || offer_count != crossing.commands_taken),
            "registered offer differs from the compare of the command counts");
    offer_count = power_on_reset === 1'b0 ? crossing.command_count_next : '0;
    if (array_power_seen && power_on_reset === 1'b0) begin
      check(REGISTERED_FLAGS, crossing.array_run == (crossing.array_state == 0), "array run flag differs from the state");
      check(REGISTERED_FLAGS, crossing.command_pending == (command_write_landed != crossing.command_read_pointer),
            "command pending flag differs from the pointer compare");
      check(REGISTERED_FLAGS, crossing.answer_space == (10'(crossing.answer_accept_count - answer_read_landed) != 10'd512),
            "answer space flag differs from the count compare");
    end
    command_write_landed = crossing.array_run === 1'b1 ? binary(crossing.command_write_second) : '0;
    answer_read_landed = crossing.array_run === 1'b1 ? binary(crossing.answer_read_second) : '0;
    array_clear_order();
    if (array_power_seen && array_reset)
      check(NO_TRANSFER_IN_RESET, !command_valid && !answer_ready && !host_ready && !jtag_ready,
            "array port offers a transfer in reset");
    if (array_power_seen && crossing.array_state != 0)
      check(NO_TRANSFER_IN_RESET, !command_valid && !answer_ready, "array side transfers outside Run");
    if (array_power_seen && !power_on_reset)
      check(JTAG, !(jtag_read_valid && jtag_state != JTAG_READ), "JTAG read data with no JTAG read in flight");
    jtag_taken = jtag_request && jtag_ready;
    jtag_valid_sample = jtag_read_valid;
    jtag_data_sample = jtag_read_data;

    if (executor.key_take)
      key_taken[executor.command_key[15:0]] = 1'b1;
    if (array_reset && pattern_read_held) begin
      pattern_reset_clears++;
      pattern_read_held = 1'b0;
    end
    if (control.pattern_clear)
      pattern_read_held = 1'b0;
    if (host_request && host_ready && !host_write && !host_replay && host_address[15:3] == 13'h005)
      pattern_read_held = 1'b1;
    grant_watch();
    if (register_request && register_ready && register_write && register_address >= 16'h100 &&
        register_address < 16'h300)
      plain_writes[register_address - 16'h100]++;

    // operations of the command in flight that took effect
    if (command_loaded) begin
      if (host_request && host_ready && !host_replay &&
          (command_opcode == OPCODE_REGISTER_READ || command_opcode == OPCODE_REGISTER_WRITE ||
           command_opcode == OPCODE_SNAPSHOT_ARM))
        operations_done++;
      if (control.table_write && command_opcode == OPCODE_WEIGHT_WRITE)
        operations_done++;
      // activate_age is 0 in the cycle after host_activate, so the first
      // activation_done that belongs to this activation comes at age 1
      if (activation_done && activate_waiting && activate_age >= 1 && !array_reset) begin
        operations_done++;
        activate_waiting = 1'b0;
      end
    end
    activate_age++;
    if (host_activate && !host_activate_cancel && command_loaded && command_opcode == OPCODE_ACTIVATE) begin
      activate_waiting = 1'b1;
      activate_age = 0;
    end
    if (crossing_clear || array_reset)
      activate_waiting = 1'b0;

    // no JTAG access is granted while the host writes a weight block
    check(JTAG_HOLD, !(jtag_taken && block_open), "JTAG access granted in the middle of a host weight block");
    // the block is seen where the executor takes its entries, behind its entry register
    block_entry = executor.command_read && executor.command_valid && executor.command_head[34:32] == 3'd3 &&
                  command_loaded && command_opcode == OPCODE_WEIGHT_WRITE;
    if (block_closing || crossing_clear || array_reset || (host_weight_write && host_weight_refused)) begin
      block_open = 1'b0;
      block_closing = 1'b0;
    end
    if (host_weight_write && host_weight_refused)
      block_stopped = 1'b1;
    if (block_entry && !block_stopped && !crossing_clear) begin
      block_open = 1'b1;
      block_closing = executor.command_head[35];
    end
    if ((block_entry && executor.command_head[35]) || crossing_clear || array_reset)
      block_stopped = 1'b0;

    if (crossing.command_read_enable) begin
      slot = int'(crossing.command_read_pointer[8:0]);
      check(ENTRY_REPLAYED, command_live[slot], $sformatf("slot %0d read twice or after a reset discarded it", slot));
      if (command_live[slot]) begin
        if (command_last_serial >= 0)
          check(ENTRY_ORDER, command_serial[slot] == command_last_serial + 1,
                $sformatf("entry %0d read after entry %0d", command_serial[slot], command_last_serial));
        command_last_serial = command_serial[slot];
      end
      command_live[slot] = 1'b0;
      command_prefetch.push_back(command_content[slot]);
    end
    if (command_read && command_valid) begin
      if (command_prefetch.size() != 0)
        check(ENTRY_CONTENT, command_prefetch[0] == command_head,
              $sformatf("executor took %h, expected %h", command_head, command_prefetch[0]));
      else
        check(ENTRY_CONTENT, 1'b0, "executor took an entry that was never read from the memory");
      void'(command_prefetch.pop_front());
    end
    if (crossing.answer_commit) begin
      slot = int'(crossing.answer_write_pointer[8:0]);
      check(ANSWER_FIFO, !answer_live[slot], $sformatf("answer slot %0d overwritten before it was read", slot));
      answer_live[slot] = 1'b1;
      answer_content[slot] = crossing.answer_stage_entry[2];
    end
    if (crossing.array_clear) begin
      for (int i = 0; i < 512; i++)
        command_live[i] = 1'b0;
      command_prefetch.delete();
      command_last_serial = -1;
    end
  endtask

  // a new epoch on the next array edge, and one on the edge after the executor
  // has taken a given count of entries, counted behind its entry register
  // where its state steps
  bit epoch_request = 1'b0;
  int epoch_after_entries = -1;
  int entries_taken = 0;
  int skipped_at_epoch = -1;

  task automatic array_edge(input bit boundary);
    frame_boundary = boundary;
    new_epoch = epoch_request;
    epoch_request = 1'b0;
    if (new_epoch)
      skipped_at_epoch = executor.skipping ? int'(executor.stored_done) - int'(executor.skip_left) : -1;
    jtag_prepare();
    #1;
    array_monitor();
    if (executor.command_read && executor.command_valid) begin
      entries_taken++;
      if (entries_taken == epoch_after_entries)
        epoch_request = 1'b1;
    end
    array_clk = 1'b1;
    #1;
    jtag_commit();
    array_clk = 1'b0;
    frame_boundary = 1'b0;
    new_epoch = 1'b0;
  endtask

  // state checks after every event
  task automatic check_state();
    if (mode == "case") begin
      check(HOST_VIEW, belief_active < 0 || belief_active == int'(active_bank),
            $sformatf("host port believes bank %0d active, array uses %0d", belief_active, active_bank));
      for (int b = 0; b < 2; b++)
        check(HOST_VIEW, belief_weight[b] < 0 ||
              (table_word(b, 0, 0) == pattern(belief_weight[b]) && table_word(b, 0, 1) == pattern(belief_weight[b])),
              $sformatf("host port's view of bank %0d differs from the table", b));
    end
    check(ACTIVE_BANK_WRITE, control.active_write_count == 0, "a weight write landed in the bank in use");
    check(SNAPSHOT_STORING, snapshot.read_while_storing == 0, "a snapshot read took a word while a capture was stored");
    if (mode != "directed")
      check(PENDING_BANK_WRITE, control.pending_write_count == 0,
            "a weight write reached a bank with an activation pending");
  endtask

  // free-running clocks with a drifting phase

  function automatic longint ethernet_period();
    return 64'd8000 + longint'($rtoi(60.0 * $sin(6.283185307 * real'(ethernet_cycles) / 2711.0)));
  endfunction

  // pending asynchronous reset
  bit     reset_pending = 1'b0;
  longint reset_assert_at;
  longint reset_release_at;
  bit     reset_ethernet;
  bit     reset_asserted = 1'b0;
  int     ethernet_resets = 0;
  int     array_resets = 0;
  int     block_resets = 0;

  task automatic apply_reset_events(input longint horizon);
    if (reset_pending && !reset_asserted && reset_assert_at <= horizon) begin
      if (reset_assert_at > $time)
        #(reset_assert_at - $time);
      if (reset_ethernet)
        ethernet_source = 1'b1;
      else
        array_source = 1'b1;
      reset_asserted = 1'b1;
    end
    if (reset_pending && reset_asserted && reset_release_at <= horizon) begin
      if (reset_release_at > $time)
        #(reset_release_at - $time);
      ethernet_source = 1'b0;
      array_source = 1'b0;
      reset_asserted = 1'b0;
      reset_pending = 1'b0;
    end
  endtask

  // The edges run in a process of their own and step() only hands one over.
  // Inlined at every call, the edge tasks make one coroutine of half a million
  // lines in the Verilator build, which takes the C++ compiler most of an hour.
  int step_requests = 0;
  int steps_done = 0;

  task automatic step();
    step_requests++;
    wait (steps_done == step_requests);
  endtask

  initial
    forever begin
      wait (steps_done != step_requests);
      next_edge();
      steps_done++;
    end

  task automatic next_edge();
    longint next;
    next = ethernet_next < array_next ? ethernet_next : array_next;
    apply_reset_events(next);
    if (next > $time)
      #(next - $time);
    if (ethernet_next <= array_next) begin
      ethernet_edge();
      ethernet_cycles++;
      ethernet_next = ethernet_next + ethernet_period();
    end else begin
      if (epoch_delay > 0)
        epoch_delay--;
      array_edge(boundary_once || (boundary_period > 0 && epoch_delay == 0 && array_cycles % boundary_period == 0));
      boundary_once = 1'b0;
      if (array_reset)
        epoch_delay = 40 + random_below(400);
      array_cycles++;
      array_next = array_next + 64'd10000;
    end
    check_state();
  endtask

  task automatic schedule_reset(input bit ethernet, input longint width);
    reset_pending = 1'b1;
    reset_asserted = 1'b0;
    reset_ethernet = ethernet;
    reset_assert_at = $time + 64'(random_below(9000)) + 1;
    reset_release_at = reset_assert_at + width;
    if (ethernet)
      ethernet_resets++;
    else
      array_resets++;
  endtask

  function automatic bit settled();
    return engine_state == ENGINE_IDLE && !command_loaded && case_opcode.size() == 0 && crossing_running &&
           !crossing_clear && !answer_valid && !reset_pending && !ethernet_reset && !array_reset &&
           executor.state == 0 && !command_valid && !answer_write && !crossing.answer_head_valid &&
           !crossing.answer_memory_valid;
  endfunction

  // the engine must become idle with both sides running
  task automatic settle(input int limit, input string what);
    int waited;
    waited = 0;
    while (!settled() && waited < limit) begin
      step();
      waited++;
    end
    check(LIVENESS, settled(), $sformatf("%s: not idle with the crossing running after %0d edges", what, limit));
    // nothing may arrive afterwards
    repeat (400)
      step();
    check(LIVENESS, settled(), $sformatf("%s: activity after the engine settled", what));
  endtask

  task automatic power_up();
    board_reset = 1'b1;
    repeat (20)
      step();
    board_reset = 1'b0;
    while (!(crossing_running && !crossing_clear && !ethernet_reset) && array_cycles < 400)
      step();
  endtask

  // A model entry is several entries here: an activation is key, header and
  // address, the first word of a weight write those and a data word, the
  // second word one data word. An ethernet_clock event of a case finishes the
  // model entry it starts and commits it to the memory.
  function automatic bit model_entry_open();
    if (crossing.command_stage != 3'b000)
      return 1'b1;
    if (engine_state != ENGINE_SENDING || transmit_index == 0)
      return 1'b0;
    if (command_opcode == OPCODE_ACTIVATE)
      return transmit_index < 3;
    return transmit_index < 4 || (transmit_index > 4 && transmit_index < 5);
  endfunction

  // case replay
  task automatic run_case(input string path);
    int file;
    int status;
    string line;
    string word;
    string argument;
    string opcode_name;
    int bank;
    int value;
    int events;

    file = $fopen(path, "r");
    if (file == 0) begin
      check(CASE_FILE, 1'b0, $sformatf("cannot open case %s", path));
      return;
    end
    events = 0;
    while (!$feof(file)) begin
      status = $fgets(line, file);
      if (status == 0)
        break;
      word = "";
      argument = "";
      status = $sscanf(line, "%s %s", word, argument);
      if (word.len() == 0 || word.substr(0, 0) == "#")
        continue;
      if (word == "model" || word == "mutant" || word == "violation") begin
        $display("case %s: %s", word, line.substr(word.len() + 1, line.len() - 2));
        continue;
      end
      if (word == "scope") begin
        if (argument != "port")
          check(CASE_FILE, 1'b0, $sformatf("unsupported scope %s", argument));
        continue;
      end
      if (word == "end")
        break;
      events++;
      if (word == "command") begin
        bank = 0;
        value = 0;
        if ($sscanf(line, "command opcode=Activate bank=%d", bank) == 1) begin
          case_opcode.push_back(OPCODE_ACTIVATE);
          case_bank.push_back(bank);
          case_value.push_back(0);
        end else if ($sscanf(line, "command opcode=WeightWrite bank=%d value=%d", bank, value) == 2) begin
          case_opcode.push_back(OPCODE_WEIGHT_WRITE);
          case_bank.push_back(bank);
          case_value.push_back(value);
        end else
          check(CASE_FILE, 1'b0, $sformatf("unparsed command line: %s", line));
      end else if (word == "ethernet_clock") begin
        ethernet_edge();
        ethernet_cycles++;
        while (model_entry_open() && !ethernet_reset && crossing_running) begin
          ethernet_edge();
          ethernet_cycles++;
        end
      end else if (word == "array_clock") begin
        array_edge(argument == "frame_boundary");
        array_cycles++;
      end else if (word == "ethernet_reset" && (argument == "assert" || argument == "release")) begin
        ethernet_source = argument == "assert";
        #1;
        if (ethernet_reset && engine_state != ENGINE_IDLE)
          drop_command();
      end else if (word == "array_reset" && (argument == "assert" || argument == "release")) begin
        array_source = argument == "assert";
        #1;
      end else
        check(CASE_FILE, 1'b0, $sformatf("unparsed line: %s", line));
      if (trace)
        $display("%-24s ethernet %0d request %b reset %b | array %0d acknowledge %b need %b | engine %0d", word,
                 crossing.ethernet_state, crossing.request, ethernet_reset, crossing.array_state,
                 crossing.acknowledge, crossing.need, engine_state);
      check_state();
    end
    $fclose(file);
    check(CASE_FILE, events > 0, "case holds no event");
    $display("case: %0d events replayed, %0d commands dropped, %0d answers", events, commands_dropped,
             answers_received);

    // afterwards both clocks run freely with a frame boundary every 64 array cycles
    ethernet_next = $time + 4;
    array_next = $time + 9;
    boundary_period = 64;
    settle(20000, "end of case");
    $display("case: %0d commands dropped, %0d answers in all", commands_dropped, answers_received);
  endtask

  // random traffic with resets of either side in mid-command and mid-block
  task automatic run_random(input int commands);
    bit reset_side;
    int reset_width;
    int done;
    int cooldown;
    int last_answers;
    int last_progress;
    done = 0;
    cooldown = 0;
    random_commands = 1'b1;
    jtag_traffic = 1'b1;
    last_answers = 0;
    last_progress = 0;
    while (answers_received < commands) begin
      step();
      if (answers_received != last_answers) begin
        last_answers = answers_received;
        last_progress = array_cycles;
      end else if (array_cycles - last_progress > 100000) begin
        check(LIVENESS, 1'b0, $sformatf("no answer in 100000 array cycles, %0d answers so far", answers_received));
        break;
      end
      if (cooldown > 0)
        cooldown--;
      else if (!reset_pending && !ethernet_reset && !array_reset && !crossing_clear) begin
        if (executor.state == 7 && random_below(150) == 0) begin
          reset_side = random_below(2) == 0;
          reset_width = 1 + random_below(200000);
          schedule_reset(reset_side, 64'(reset_width));
          block_resets++;
          cooldown = 3000;
        end else if (engine_state != ENGINE_IDLE && random_below(20000) == 0) begin
          reset_side = random_below(2) == 0;
          reset_width = 1 + random_below(200000);
          schedule_reset(reset_side, 64'(reset_width));
          cooldown = 3000;
        end
      end
    end
    random_commands = 1'b0;
    jtag_traffic = 1'b0;
    settle(200000, "end of random traffic");
    $display("random: %0d answers, %0d commands dropped, %0d ethernet and %0d array resets (%0d in a weight block), ",
             answers_received, commands_dropped, ethernet_resets, array_resets, block_resets);
    $display("random: %0d ethernet and %0d array first-cycle accesses, %0d replayed commands, %0d array cycles",
             ethernet_first_cycles, array_first_cycles, control.replayed_count, array_cycles);
    check(FIRST_CYCLE_AFTER_RESET, ethernet_first_cycles > 0 && array_first_cycles > 0,
          "no access was made in the first cycle after a reset");
  endtask

  // directed: one command, run to its answer
  task automatic send_and_wait(input int limit);
    int waited;
    waited = 0;
    while ((command_loaded || engine_state != ENGINE_IDLE) && waited < limit) begin
      step();
      waited++;
    end
    check(LIVENESS, !command_loaded && engine_state == ENGINE_IDLE, "directed command not answered");
  endtask

  // run horizon the answer has reached the ethernet side, then reset the ethernet domain
  task automatic lose_answer(input int limit);
    int waited;
    waited = 0;
    hold_answers = 1'b1;
    while (!answer_valid && waited < limit) begin
      step();
      waited++;
    end
    check(REPLAY_RULE, answer_valid, "answer did not reach the ethernet side");
    schedule_reset(1'b1, 64'd30000);
    while (reset_pending || ethernet_reset || !crossing_running)
      step();
    hold_answers = 1'b0;
  endtask

  task automatic run_directed();
    int earlier;
    int resets_before;
    int stop_word;
    int written;
    int waited;

    // a write of EVENTS executed, its answer lost, then sent again
    event_set = 9'h1FF;
    step();
    step();
    step();
    event_set = '0;
    new_command(OPCODE_REGISTER_WRITE, 32'h003, 1, 1'b0);
    command_data.push_back(32'h1FF);
    command_effects = 1;
    earlier = control.replayed_count;
    lose_answer(5000);
    check(REPLAY_RULE, control.events == 9'h000 && control.events_clear_count == 1, "EVENTS not cleared once");
    event_set = 9'h0F0;
    repeat (4)
      step();
    event_set = '0;
    send_and_wait(5000);
    check(REPLAY_RULE, last_result == 4, $sformatf("EVENTS write sent again answered %0d", last_result));
    check(REPLAY_RULE, control.events == 9'h0F0 && control.events_clear_count == 1,
          "replayed EVENTS write cleared the events again");
    check(REPLAY_RULE, control.replayed_count == earlier + 1, "REPLAYED not counted once");

    // a write of RESET bit 4 resets the port, is not answered, and its retransmission does not reset again
    resets_before = ethernet_resets;
    new_command(OPCODE_REGISTER_WRITE, 32'h004, 1, 1'b0);
    command_data.push_back(32'h10);
    command_effects = 1;
    send_and_wait(20000);
    check(REPLAY_RULE, transmissions == 2, $sformatf("RESET write sent %0d times", transmissions));
    check(REPLAY_RULE, last_result == 4, $sformatf("RESET write sent again answered %0d", last_result));
    check(REPLAY_RULE, control.reset_write_count == 1, "the retransmitted RESET write reset the port again");

    // weight block, activation, PATTERN_ERRORS read and snapshot arm, each sent again after a lost answer;
    // a replay performs no operation a second time
    new_command(OPCODE_WEIGHT_WRITE, {1'b1, 1'b0, 30'd100}, 8, 1'b0);
    command_bank = 1;
    for (int i = 0; i < 8; i++)
      command_data.push_back(32'h100 + 32'(i));
    command_effects = 0;
    earlier = control.weight_write_count;
    lose_answer(5000);
    send_and_wait(5000);
    check(REPLAY_RULE, last_result == 4 && control.weight_write_count == earlier + 8,
          $sformatf("weight block sent again: result %0d, %0d words written", last_result,
                    control.weight_write_count - earlier));

    // the replayed activation must not undo a JTAG activation made after the first attempt
    new_command(OPCODE_ACTIVATE, 32'd1, 0, 1'b0);
    command_bank = 1;
    lose_answer(5000);
    jtag_oneshot_address = 16'h008;
    jtag_oneshot_data = 32'h0;
    jtag_oneshot = 1'b1;
    waited = 0;
    while ((jtag_oneshot || activation_pending) && waited < 50000) begin
      step();
      waited++;
    end
    check(LIVENESS, !(jtag_oneshot || activation_pending), "directed wait for jtag_oneshot || activation_pending did not end");
    command_bank = 0;
    send_and_wait(5000);
    check(REPLAY_RULE, last_result == 4 && !active_bank,
          $sformatf("activation sent again answered %0d with bank %0d active", last_result, active_bank));

    // an activation withdrawn by a unit reset before its boundary is executed when sent again
    boundary_period = 0;
    new_command(OPCODE_ACTIVATE, 32'd1, 0, 1'b0);
    command_bank = 1;
    waited = 0;
    while ((executor.state != 9) && waited < 50000) begin
      step();
      waited++;
    end
    check(LIVENESS, !(executor.state != 9), "directed wait for executor.state != 9 did not end");
    repeat (20)
      step();
    schedule_reset(1'b1, 64'd30000);
    waited = 0;
    while ((reset_pending || ethernet_reset || !crossing_running) && waited < 50000) begin
      step();
      waited++;
    end
    check(LIVENESS, !(reset_pending || ethernet_reset || !crossing_running), "directed wait for reset_pending || ethernet_reset || !crossing_running did not end");
    boundary_period = 16;
    send_and_wait(20000);
    check(REPLAY_RULE, last_result == 0 && active_bank && transmissions == 2,
          $sformatf("withdrawn activation sent again answered %0d after %0d transmissions", last_result,
                    transmissions));

    new_command(OPCODE_REGISTER_READ, 32'h02A, 1, 1'b0);
    command_effects = 1;
    lose_answer(5000);
    earlier = control.pattern_clear_count;
    send_and_wait(5000);
    check(REPLAY_RULE, last_result == 4 && control.pattern_clear_count == earlier && answer_words.size() == 1 &&
          answer_words[0] != 0, "replayed PATTERN_ERRORS read cleared the count or returned none");

    new_command(OPCODE_SNAPSHOT_ARM, 32'd0, 0, 1'b0);
    command_effects = 1;
    lose_answer(5000);
    earlier = snapshot.taken_count;
    send_and_wait(5000);
    check(REPLAY_RULE, last_result == 4 && snapshot.taken_count == earlier && control.arm_count == 1,
          "replayed snapshot arm armed again");
    waited = 0;
    while ((snapshot.storing) && waited < 50000) begin
      step();
      waited++;
    end
    check(LIVENESS, !(snapshot.storing), "directed wait for snapshot.storing did not end");

    // a snapshot read sent while the capture is stored waits for its end
    new_command(OPCODE_SNAPSHOT_ARM, 32'd0, 0, 1'b0);
    command_effects = 1;
    send_and_wait(5000);
    check(SNAPSHOT_STORING, last_result == 0 && snapshot.storing, "capture not storing after the arm was answered");
    new_command(OPCODE_SNAPSHOT_READ, 32'd0, 16, 1'b0);
    command_effects = 0;
    send_and_wait(5000);
    check(SNAPSHOT_STORING, last_result == 0 && answer_words.size() == 16,
          $sformatf("snapshot read during a capture answered %0d with %0d words", last_result, answer_words.size()));

    // a new key after the replays executes normally
    new_command(OPCODE_REGISTER_WRITE, 32'h060, 1, 1'b0);
    command_data.push_back(32'h0000_0ABC);
    command_effects = 1;
    send_and_wait(5000);
    check(REPLAY_RULE, last_result == 0 && control.spi_count == 1, "a new command after the replays not executed");

    // a JTAG array reset wins the port over a host EVENTS write. Either the write is cut by the reset and
    // the retransmission performs it (result 0), or the write was granted first, is held by the arbiter
    // through the reset and takes effect, and the retransmission skips it (result 4); it clears once
    event_set = 9'h1FF;
    repeat (3)
      step();
    event_set = '0;
    new_command(OPCODE_REGISTER_WRITE, 32'h003, 1, 1'b0);
    command_data.push_back(32'h1FF);
    command_effects = 2;
    earlier = control.events_clear_count;
    waited = 0;
    while ((executor.state != 5) && waited < 50000) begin
      step();
      waited++;
    end
    check(LIVENESS, !(executor.state != 5), "directed wait for executor.state != 5 did not end");
    jtag_oneshot_address = 16'h004;
    jtag_oneshot_data = 32'h04;
    jtag_oneshot = 1'b1;
    send_and_wait(20000);
    check(REPLAY_RULE, (last_result == 0 || last_result == 4) && transmissions == 2 &&
          control.events_clear_count == earlier + 1 &&
          control.events == 9'h000,
          $sformatf("EVENTS write dropped by an array reset: result %0d after %0d transmissions, %0d clears",
                    last_result, transmissions, control.events_clear_count - earlier));

    // a block cut by a unit reset: the retransmission writes the remaining words only
    new_command(OPCODE_WEIGHT_WRITE, {1'b0, 1'b0, 30'd2000}, 300, 1'b0);
    command_bank = 0;
    for (int i = 0; i < 300; i++)
      command_data.push_back(32'h0_2000 + 32'(i));
    command_effects = 0;
    written = control.weight_write_count;
    waited = 0;
    while ((executor.state != 7 || executor.words_left > 150) && waited < 50000) begin
      step();
      waited++;
    end
    check(LIVENESS, !(executor.state != 7 || executor.words_left > 150), "directed wait for executor.state != 7 || executor.words_left > 150 did not end");
    schedule_reset(1'b1, 64'd30000);
    waited = 0;
    while ((reset_pending || ethernet_reset || !crossing_running) && waited < 50000) begin
      step();
      waited++;
    end
    check(LIVENESS, !(reset_pending || ethernet_reset || !crossing_running), "directed wait for reset_pending || ethernet_reset || !crossing_running did not end");
    send_and_wait(20000);
    check(REPLAY_RULE, last_result == 4 && transmissions == 2 && control.weight_write_count == written + 300,
          $sformatf("block cut by a unit reset: result %0d after %0d transmissions, %0d words written", last_result,
                    transmissions, control.weight_write_count - written));
    for (int i = 0; i < 300; i++)
      check(REPLAY_RULE, table_word(0, 0, 2000 + i) == 17'(32'h0_2000 + 32'(i)), $sformatf("word %0d of the cut block", i));

    // a JTAG activation sent in the middle of a block waits until the block is written
    boundary_period = 0;
    new_command(OPCODE_WEIGHT_WRITE, {1'b0, 1'b1, 30'd1000}, 362, 1'b0);
    command_bank = 0;
    for (int i = 0; i < 362; i++)
      command_data.push_back(32'h1_0000 + 32'(i));
    written = control.weight_write_count;
    waited = 0;
    while ((executor.state != 7 || executor.words_left > 262) && waited < 50000) begin
      step();
      waited++;
    end
    check(LIVENESS, !(executor.state != 7 || executor.words_left > 262), "directed wait for executor.state != 7 || executor.words_left > 262 did not end");
    jtag_oneshot_address = 16'h008;
    jtag_oneshot_data = 32'h0;
    jtag_oneshot = 1'b1;
    send_and_wait(20000);
    check(JTAG_HOLD, last_result == 0 && control.weight_write_count == written + 362,
          $sformatf("block with a JTAG activation waiting answered %0d with %0d words", last_result,
                    control.weight_write_count - written));
    repeat (20)
      step();
    check(JTAG_HOLD, !jtag_oneshot && activation_pending && pending_bank == 1'b0,
          "JTAG activation not taken after the block");
    boundary_once = 1'b1;
    step();
    waited = 0;
    while ((activation_pending) && waited < 50000) begin
      step();
      waited++;
    end
    check(LIVENESS, !(activation_pending), "directed wait for activation_pending did not end");

    // an activation pending before a block takes effect in the middle of it
    jtag_oneshot_address = 16'h008;
    jtag_oneshot_data = 32'h1;
    jtag_oneshot = 1'b1;
    waited = 0;
    while ((jtag_oneshot || !activation_pending) && waited < 50000) begin
      step();
      waited++;
    end
    check(LIVENESS, !(jtag_oneshot || !activation_pending), "directed wait for jtag_oneshot || !activation_pending did not end");
    new_command(OPCODE_WEIGHT_WRITE, {1'b1, 1'b1, 30'd1000}, 362, 1'b0);
    command_bank = 1;
    for (int i = 0; i < 362; i++)
      command_data.push_back(32'h1_0000 + 32'(i));
    earlier = control.weight_refused_count;
    written = control.weight_write_count;
    waited = 0;
    while ((executor.state != 7 || executor.words_left > 262) && waited < 50000) begin
      step();
      waited++;
    end
    check(LIVENESS, !(executor.state != 7 || executor.words_left > 262), "directed wait for executor.state != 7 || executor.words_left > 262 did not end");
    boundary_once = 1'b1;
    send_and_wait(20000);
    stop_word = control.weight_write_count - written;
    check(REFUSAL_IN_BLOCK, last_result == 2, $sformatf("block cut by an activation answered %0d", last_result));
    check(REFUSAL_IN_BLOCK, control.weight_refused_count == earlier + 1,
          $sformatf("%0d refusals counted", control.weight_refused_count - earlier));
    check(REFUSAL_IN_BLOCK, stop_word > 0 && stop_word < 362, $sformatf("%0d words written", stop_word));
    for (int i = 0; i < 362; i++)
      check(REFUSAL_IN_BLOCK, (table_word(1, 1, 1000 + i) == 17'(32'h1_0000 + 32'(i))) == (i < stop_word),
            $sformatf("word %0d of the block", i));
    boundary_period = 16;
    settle(20000, "end of directed tests");
  endtask

  // Schedule switch commands against the switch port stand-in, and the two
  // counterexamples of the beam switching model whose fault is the
  // executor's, each with its event on the cycle the model gives it. An
  // entry names frame T/16 and setting 0.
  localparam logic [43:0] HALF_RANGE = 44'h800_0000_0000;

  task automatic schedule(input logic [43:0] first, input int entries);
    new_command(OPCODE_SCHEDULE_SWITCH, 32'(epoch_count), 2 * entries, 1'b0);
    for (int k = 0; k < entries; k++) begin
      command_data.push_back({first[27:0] + 28'(k), 4'd0});
      command_data.push_back({1'b0, 7'h50, 1'b0, 7'h40, 16'((first + 44'(k)) >> 28)});
    end
    command_effects = 0;
  endtask

  function automatic string schedule_answer();
    logic [31:0] word;
    if (answer_words.size() != 1)
      return $sformatf("result %0d with %0d words", last_result, answer_words.size());
    word = answer_words[0];
    return $sformatf("result %0d, %0d accepted, reason %0d", last_result, word[4:0], word[10:8]);
  endfunction

  function automatic bit schedule_answered(input int result, input int accepted, input int reason);
    return last_result == result && answer_words.size() == 1 &&
           answer_words[0] == {21'd0, 3'(reason), 3'd0, 5'(accepted)};
  endfunction

  task automatic run_switch();
    int accepted_before;
    int pushes_before;
    int flushed_before;
    logic [7:0] epoch_before;

    boundary_period = 0;
    epoch_request = 1'b1;
    while (epoch_request)
      step();
    repeat (4)
      step();
    check(TRACE_COUNT_PER_COMMAND, epoch_valid && epoch_count == 8'd1, "no epoch after the first sync");

    // count_per_command: both entries are checked in frame F, the first
    // 2^43 - 1 frames ahead and accepted, the second exactly half the range
    // ahead and so too late; the answer counts the first
    accepted_before = switch_port.accepted_count;
    schedule(switch_port.frame_now + HALF_RANGE - 44'd1, 2);
    send_and_wait(5000);
    check(TRACE_COUNT_PER_COMMAND, switch_port.accepted_count == accepted_before + 1 && switch_port.queued == 1,
          $sformatf("%0d entries queued, expected 1", switch_port.accepted_count - accepted_before));
    check(TRACE_COUNT_PER_COMMAND, schedule_answered(2, 1, 5),
          $sformatf("schedule with its second entry too late: %s, expected result 2, 1 accepted, reason 5",
                    schedule_answer()));

    new_command(OPCODE_CLEAR_SWITCHES, 32'd0, 0, 1'b0);
    command_effects = 0;
    send_and_wait(5000);
    check(TRACE_STALE_ON_FIRST_ENTRY, last_result == 0 && answer_words.size() == 0 && switch_port.queued == 0,
          $sformatf("clear answered %0d with %0d words, %0d entries left", last_result, answer_words.size(),
                    switch_port.queued));

    // stale_on_first_entry (BS-6): two entries are queued and the answer is
    // lost to a host port reset. The executor takes the retransmission as
    // key, header, address and two words per entry and skips an entry on its
    // second word. The sync that starts a new epoch falls on the edge after
    // the fifth word, between the skip of the first entry and that of the
    // second, and the second must end the command as stale.
    accepted_before = switch_port.accepted_count;
    schedule(switch_port.frame_now + 44'd2, 2);
    lose_answer(5000);
    check(TRACE_STALE_ON_FIRST_ENTRY, switch_port.accepted_count == accepted_before + 2,
          $sformatf("first attempt queued %0d entries, expected 2", switch_port.accepted_count - accepted_before));
    pushes_before = switch_port.push_count;
    flushed_before = switch_port.flushed_count;
    epoch_before = epoch_count;
    entries_taken = 0;
    epoch_after_entries = 5;
    send_and_wait(20000);
    epoch_after_entries = -1;
    check(TRACE_STALE_ON_FIRST_ENTRY, transmissions == 2 && entries_taken == 7 && epoch_count == epoch_before + 8'd1 &&
                                      switch_port.flushed_count == flushed_before + 2,
          $sformatf("%0d transmissions, %0d entries taken, epoch %0d to %0d, %0d flushed", transmissions, entries_taken,
                    epoch_before, epoch_count, switch_port.flushed_count - flushed_before));
    check(TRACE_STALE_ON_FIRST_ENTRY, skipped_at_epoch == 1,
          $sformatf("the new epoch came with %0d entries of the retransmission skipped, expected 1", skipped_at_epoch));
    check(TRACE_STALE_ON_FIRST_ENTRY, switch_port.push_count == pushes_before,
          $sformatf("retransmission pushed %0d entries again", switch_port.push_count - pushes_before));
    check(TRACE_STALE_ON_FIRST_ENTRY, schedule_answered(2, 2, 1),
          $sformatf("retransmission with a new epoch between its skips: %s, expected result 2, 2 accepted, reason 1",
                    schedule_answer()));
    settle(20000, "end of the switch commands");
  endtask

  // array reset on every edge around the key write
  // The reset lands just before the edge in one run and just after it in the
  // other. A zero-delay simulation settles each run cleanly, but in the device a
  // reset inside the setup window lets every flop take either value, so a
  // multi-bit register outside the array reset must leave the edge the same way
  // in both runs. The replay that follows must perform exactly the operations
  // not yet performed.
  logic [15:0] prior_sequence;

  function automatic logic [11:0] key_signature(input logic [15:0] test_sequence);
    logic [1:0] which;
    if (!executor.key_valid)
      which = 2'd0;
    else if (executor.stored_key == {command_session, prior_sequence})
      which = 2'd1;
    else if (executor.stored_key == {command_session, test_sequence})
      which = 2'd2;
    else
      which = 2'd3;
    return {1'b0, which, executor.stored_done};
  endfunction

  function automatic string key_text(input logic [11:0] signature);
    string names [4] = '{"no", "earlier", "cut", "other"};
    return $sformatf("%0s key with %0d done", names[signature[10:9]], signature[8:0]);
  endfunction

  task automatic cut_once(input bit weights, input int offset, input bit late, output logic [11:0] signature);
    int waited;
    int first;
    int cut_edge;
    int writes_before [4];
    longint edge_time;

    board_reset = 1'b1;
    repeat (20)
      step();
    board_reset = 1'b0;
    waited = 0;
    while (!(crossing_running && !crossing_clear && !ethernet_reset && !array_reset) && waited < 5000) begin
      step();
      waited++;
    end
    repeat (50)
      step();

    // a command with three operations holds the key
    new_command(OPCODE_REGISTER_WRITE, 32'h1F0, 3, 1'b0);
    for (int i = 0; i < 3; i++)
      command_data.push_back(32'h0C00 + 32'(i));
    command_effects = 0;
    send_and_wait(5000);
    prior_sequence = command_sequence;

    if (weights) begin
      command_bank = 1;
      new_command(OPCODE_WEIGHT_WRITE, {1'b1, 1'b0, 30'd300}, 6, 1'b0);
      for (int i = 0; i < 6; i++)
        command_data.push_back(32'h0_3000 + 32'(offset * 16 + i));
    end else begin
      new_command(OPCODE_REGISTER_WRITE, 32'h180, 4, 1'b0);
      for (int i = 0; i < 4; i++)
        command_data.push_back(32'h0D00 + 32'(offset * 16 + i));
    end
    command_effects = 0;
    for (int i = 0; i < 4; i++)
      writes_before[i] = plain_writes[16'h080 + i];

    // the executor takes the key entry on the next array edge and writes the
    // key four edges later, at the end of its plan cycle
    waited = 0;
    while (!(executor.state == 0 && executor.command_valid) && waited < 5000) begin
      step();
      waited++;
    end
    check(LIVENESS, executor.state == 0 && executor.command_valid, "cut command never reached the executor");
    first = array_cycles;
    cut_edge = first + 4 + offset;
    edge_time = array_next + 64'(cut_edge - first) * 64'd10000;
    reset_pending = 1'b1;
    reset_asserted = 1'b0;
    reset_ethernet = 1'b0;
    reset_assert_at = late ? edge_time + 5 : edge_time - 100;
    reset_release_at = reset_assert_at + 100000;
    array_resets++;
    while (array_cycles <= cut_edge)
      step();
    signature = key_signature(command_sequence);

    send_and_wait(20000);
    if (!weights)
      for (int i = 0; i < 4; i++)
        check(REPLAY_RULE, plain_writes[16'h080 + i] - writes_before[i] == 1,
              $sformatf("reset %0s edge %0d from the key write: word %0d written %0d times", late ? "after" : "before",
                        offset, i, plain_writes[16'h080 + i] - writes_before[i]));
    settle(20000, "end of a cut command");
  endtask

  task automatic run_cut();
    logic [11:0] early;
    logic [11:0] late;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = -4; offset <= 4; offset++) begin
        cut_once(kind == 1, offset, 1'b0, early);
        cut_once(kind == 1, offset, 1'b1, late);
        check(KEY_CUT, early == late,
              $sformatf("%0s, reset at edge %0d from the key write: %0s with the reset just before the edge, %0s just after",
                        kind == 1 ? "weight block" : "register write", offset, key_text(early), key_text(late)));
      end
  endtask

  // array reset around a host grant
  // A zero-delay simulation settles both sides of an edge whole, but a reset
  // inside the setup window lets each flop outside the array reset take the
  // value it would have with the reset just before the edge or just after it.
  // Each such register of the arbiter and the executor whose two values differ
  // is therefore also run in every mix with the others. Control's registers
  // take the side of the arbiter's slot flop, or each side in turn when that
  // flop does not differ, so the split between the slot and control's own
  // registers is not modelled. Control's weight landing flop and its field
  // copies are mixed like the others, and the table takes the side of the
  // landing flop because it is written from it. After the retransmission
  // every word must have taken effect once.
  localparam int CUT_REGISTERS = 30;
  localparam int SLOT_REGISTER = 0;
  localparam int MIX_LIMIT = 6;

  string cut_register_name [CUT_REGISTERS] = '{
    "slot_request", "slot_host", "slot_counted", "slot_was_full", "register_write", "register_address",
    "register_write_data", "register_replay", "take_pending", "count_pending", "take_key", "stored_key", "key_valid",
    "stored_done", "command_key", "host_write", "host_address", "host_write_data", "host_replay", "host_counted",
    "host_weight_landed", "landing_index", "landing_value", "host_weight_bank", "host_weight_beam",
    "host_weight_element", "host_weight_part", "host_weight_pointing", "host_weight_subband", "host_weight_value"};

  function automatic logic [31:0] cut_register(input int index);
    case (index)
      0:  return 32'(arbiter.slot_request);
      1:  return 32'(arbiter.slot_host);
      2:  return 32'(arbiter.slot_counted);
      3:  return 32'(arbiter.slot_was_full);
      4:  return 32'(arbiter.register_write);
      5:  return 32'(arbiter.register_address);
      6:  return arbiter.register_write_data;
      7:  return 32'(arbiter.register_replay);
      8:  return 32'(executor.take_pending);
      9:  return 32'(executor.count_pending);
      10: return executor.take_key;
      11: return executor.stored_key;
      12: return 32'(executor.key_valid);
      13: return 32'(executor.stored_done);
      14: return executor.command_key;
      15: return 32'(executor.host_write);
      16: return 32'(executor.host_address);
      17: return executor.host_write_data;
      18: return 32'(executor.host_replay);
      19: return 32'(executor.host_counted);
      20: return 32'(control.host_weight_landed);
      21: return 32'(control.landing_index);
      22: return 32'(control.landing_value);
      23: return 32'(executor.host_weight_bank);
      24: return 32'(executor.host_weight_beam);
      25: return 32'(executor.host_weight_element);
      26: return 32'(executor.host_weight_part);
      27: return 32'(executor.host_weight_pointing);
      28: return 32'(executor.host_weight_subband);
      29: return 32'(executor.host_weight_value);
      default: return '0;
    endcase
  endfunction

  // the testbench writes flops of the design in Icarus only
  task automatic deposit_register(input int index, input logic [31:0] value);
`ifdef VERILATOR
    check(GRANT_WRITE, 1'b0, $sformatf("cannot deposit %s in a Verilator build", cut_register_name[index]));
`else
    case (index)
      0:  arbiter.slot_request = value[0];
      1:  arbiter.slot_host = value[0];
      2:  arbiter.slot_counted = value[0];
      3:  arbiter.slot_was_full = value[0];
      4:  arbiter.register_write = value[0];
      5:  arbiter.register_address = value[15:0];
      6:  arbiter.register_write_data = value;
      7:  arbiter.register_replay = value[0];
      8:  executor.take_pending = value[0];
      9:  executor.count_pending = value[0];
      10: executor.take_key = value;
      11: executor.stored_key = value;
      12: executor.key_valid = value[0];
      13: executor.stored_done = value[8:0];
      14: executor.command_key = value;
      15: executor.host_write = value[0];
      16: executor.host_address = value[15:0];
      17: executor.host_write_data = value;
      18: executor.host_replay = value[0];
      19: executor.host_counted = value[0];
      20: control.host_weight_landed = value[0];
      21: control.landing_index = int'(value);
      22: control.landing_value = value[16:0];
      23: executor.host_weight_bank = value[0];
      24: executor.host_weight_beam = value[0];
      25: executor.host_weight_element = value[2:0];
      26: executor.host_weight_part = value[0];
      27: executor.host_weight_pointing = value[6:0];
      28: executor.host_weight_subband = value[2:0];
      29: executor.host_weight_value = value[16:0];
      default: ;
    endcase
`endif
  endtask

  logic [31:0] cut_early [CUT_REGISTERS];
  logic [31:0] cut_late [CUT_REGISTERS];
  int          grant_edge;

  function automatic string grant_kind_name(input int kind);
    return kind == 0 ? "register write" : kind == 1 ? "register read" : kind == 2 ? "weight block" :
           "PATTERN_ERRORS read";
  endfunction

  function automatic string mix_text(input bit late, input int swap);
    string text;
    text = late ? "reset after the edge" : "reset before the edge";
    for (int i = 0; i < CUT_REGISTERS; i++)
      if (((swap >> i) & 1) != 0)
        text = {text, ", ", cut_register_name[i], late ? " before" : " after"};
    return text;
  endfunction

  // cut: 0 no reset (finds grant_edge), 1 reset before the edge, 2 after it; swap: registers given the other side's value
  task automatic grant_once(input int kind, input int offset, input int cut, input int swap);
    int          waited;
    int          first;
    int          cut_edge;
    int          writes_before [4];
    int          host_writes;
    bit          done_before_jtag;
    logic [31:0] jtag_value;
    longint      edge_time;
    string       where;
    int          pattern_clears_first;
    int          pattern_resets_first;

    board_reset = 1'b1;
    repeat (20)
      step();
    board_reset = 1'b0;
    waited = 0;
    while (!(crossing_running && !crossing_clear && !ethernet_reset && !array_reset) && waited < 5000) begin
      step();
      waited++;
    end
    repeat (50)
      step();

    // an earlier command holds a key and sets the words the read returns; the
    // same keys in every run keep the registers recorded from two runs alike
    command_sequence = 16'h0FFF;
    key_taken[16'h1000] = 1'b0;
    key_taken[16'h1001] = 1'b0;
    new_command(OPCODE_REGISTER_WRITE, 32'(GRANT_ADDRESS), 4, 1'b0);
    for (int i = 0; i < 4; i++)
      command_data.push_back(32'h0C00 + 32'(i));
    command_effects = 0;
    send_and_wait(5000);
    register_model[GRANT_ADDRESS - 16'h100 + 16'(GRANT_WORD)] = 32'h0C00 + 32'(GRANT_WORD);

    case (kind)
      0: begin
        new_command(OPCODE_REGISTER_WRITE, 32'(GRANT_ADDRESS), 4, 1'b0);
        for (int i = 0; i < 4; i++)
          command_data.push_back(32'h0D00 + 32'((offset + 8) * 16 + i));
      end
      1:
        new_command(OPCODE_REGISTER_READ, 32'(GRANT_ADDRESS), 4, 1'b0);
      3:
        new_command(OPCODE_REGISTER_READ, 32'(GRANT_PATTERN_ADDRESS), 1, 1'b0);
      default: begin
        command_bank = 1;
        new_command(OPCODE_WEIGHT_WRITE, {1'b1, 1'b0, 30'(GRANT_TABLE_WORD)}, 6, 1'b0);
        for (int i = 0; i < 6; i++)
          command_data.push_back(32'h0_3000 + 32'((offset + 8) * 16 + i));
      end
    endcase
    command_effects = kind == 3 ? 1 : 0;
    pattern_clears_first = control.pattern_clear_count;
    pattern_resets_first = pattern_reset_clears;
    for (int i = 0; i < 4; i++)
      writes_before[i] = plain_writes[GRANT_ADDRESS - 16'h100 + 16'(i)];
    for (int i = 0; i < 6; i++)
      grant_table_writes[i] = 0;
    grant_kind = kind;
    grant_seen = -1;
    grant_watching = 1'b1;

    waited = 0;
    while (!(executor.state == 0 && executor.command_valid) && waited < 5000) begin
      step();
      waited++;
    end
    check(LIVENESS, executor.state == 0 && executor.command_valid, "grant cut command never reached the executor");
    first = array_cycles;

    if (cut == 0) begin
      send_and_wait(20000);
      grant_edge = grant_seen - first;
      check(LIVENESS, grant_seen >= 0, $sformatf("%s: the watched word was never taken", grant_kind_name(kind)));
    end else begin
      cut_edge = first + grant_edge + offset;
      edge_time = array_next + 64'(cut_edge - first) * 64'd10000;
      reset_pending = 1'b1;
      reset_asserted = 1'b0;
      reset_ethernet = 1'b0;
      reset_assert_at = cut == 2 ? edge_time + 5 : edge_time - 100;
      reset_release_at = reset_assert_at + 100000;
      array_resets++;
      hold_commands = 1'b1;
      while (array_cycles <= cut_edge)
        step();

      // the edge has been taken and the late reset is still to come
      for (int i = 0; i < CUT_REGISTERS; i++)
        if (((swap >> i) & 1) != 0)
          deposit_register(i, cut == 2 ? cut_early[i] : cut_late[i]);
        else if (cut == 1)
          cut_early[i] = cut_register(i);
        else
          cut_late[i] = cut_register(i);

      // a JTAG write of the watched register between the attempts must survive
      while (reset_pending || array_reset)
        step();
      repeat (20)
        step();
      done_before_jtag = plain_writes[GRANT_ADDRESS - 16'h100 + 16'(GRANT_WORD)] != writes_before[GRANT_WORD];
      jtag_value = 32'h7A6_0000 + 32'(offset + 8);
      if (kind == 0) begin
        jtag_oneshot = 1'b1;
        jtag_oneshot_address = GRANT_ADDRESS + 16'(GRANT_WORD);
        jtag_oneshot_data = jtag_value;
        waited = 0;
        while (jtag_oneshot && waited < 1000) begin
          step();
          waited++;
        end
        check(LIVENESS, !jtag_oneshot, "JTAG write between the attempts not taken");
      end
      hold_commands = 1'b0;
      send_and_wait(20000);

      if (kind == 3)
        where = $sformatf("%s, edge %0d from the grant, %s", grant_kind_name(kind), offset, mix_text(cut == 2, swap));
      else
        where = $sformatf("%s, edge %0d from the grant of word %0d, %s", grant_kind_name(kind), offset, GRANT_WORD,
                          mix_text(cut == 2, swap));
      case (kind)
        0: begin
          for (int i = 0; i < 4; i++) begin
            host_writes = plain_writes[GRANT_ADDRESS - 16'h100 + 16'(i)] - writes_before[i] - int'(i == GRANT_WORD);
            check(GRANT_WRITE, host_writes == 1, $sformatf("%s: word %0d written %0d times", where, i, host_writes));
          end
          check(GRANT_WRITE, control.plain[GRANT_ADDRESS - 16'h100 + 16'(GRANT_WORD)] ==
                (done_before_jtag ? jtag_value : command_data[GRANT_WORD]),
                $sformatf("%s: word %0d holds %h after a JTAG write of %h between the attempts, expected %h", where,
                          GRANT_WORD, control.plain[GRANT_ADDRESS - 16'h100 + 16'(GRANT_WORD)], jtag_value,
                          done_before_jtag ? jtag_value : command_data[GRANT_WORD]));
        end
        1: begin
          check(GRANT_READ, (last_result == 0 || last_result == 4) && answer_words.size() == 4,
                $sformatf("%s: answered %0d with %0d words", where, last_result, answer_words.size()));
          foreach (answer_words[i])
            check(GRANT_READ, answer_words[i] == 32'h0C00 + 32'(i),
                  $sformatf("%s: word %0d read as %h", where, i, answer_words[i]));
        end
        3: begin
          check(GRANT_READ, (last_result == 0 || last_result == 4) && answer_words.size() == 1,
                $sformatf("%s: answered %0d with %0d words", where, last_result, answer_words.size()));
          check(GRANT_READ, effects() - effects_first == 1,
                $sformatf("%s: count cleared %0d times by the read and %0d by the reset over %0d transmissions",
                          where, control.pattern_clear_count - pattern_clears_first,
                          pattern_reset_clears - pattern_resets_first, transmissions));
        end
        default:
          for (int i = 0; i < 6; i++) begin
            check(GRANT_WEIGHT, grant_table_writes[i] == 1,
                  $sformatf("%s: word %0d written %0d times", where, i, grant_table_writes[i]));
            check(GRANT_WEIGHT, table_word(1, 0, GRANT_TABLE_WORD + i) == 17'(command_data[i]),
                  $sformatf("%s: word %0d holds %h", where, i, table_word(1, 0, GRANT_TABLE_WORD + i)));
          end
      endcase
    end
    grant_watching = 1'b0;
    settle(20000, "end of a grant cut");
  endtask

  task automatic run_grant(input int first_kind, input int last_kind);
    int    differ [CUT_REGISTERS];
    int    count;
    int    mixes;
    int    runs;
    int    swap;
    bit    slot_differs;
    string names;
    int    only_edge;
    bit    one_edge;

    one_edge = $value$plusargs("grant_edge=%d", only_edge);
    boundary_period = 0;
    // a stalled design ends the run at its first liveness failure instead of
    // waiting out every mix
    for (int kind = first_kind; kind <= last_kind; kind++) begin
      if (failed[LIVENESS] != 0)
        break;
      grant_once(kind, 0, 0, 0);
      for (int offset = -4; offset <= 4; offset++) begin
        if (failed[LIVENESS] != 0)
          break;
        if (one_edge && offset != only_edge)
          continue;
        grant_once(kind, offset, 1, 0);
        grant_once(kind, offset, 2, 0);
        count = 0;
        names = "";
        for (int i = 0; i < CUT_REGISTERS; i++)
          if (cut_early[i] != cut_late[i]) begin
            differ[count] = i;
            count++;
            if (names != "")
              names = {names, " "};
            names = {names, cut_register_name[i]};
          end
        slot_differs = cut_early[SLOT_REGISTER] != cut_late[SLOT_REGISTER];

        // every mix when few registers differ, else each register alone on either side
        runs = 0;
        mixes = count <= MIX_LIMIT ? 1 << count : 0;
        for (int late = 0; late < 2; late++) begin
          for (int mix = 0; mix < mixes; mix++) begin
            swap = 0;
            for (int i = 0; i < count; i++)
              if (((mix >> i) & 1) != late)
                swap = swap | (1 << differ[i]);
            if (swap == 0 || (slot_differs && ((swap >> SLOT_REGISTER) & 1) != 0))
              continue;
            grant_once(kind, offset, late + 1, swap);
            runs++;
          end
          if (mixes == 0)
            for (int i = 0; i < count; i++)
              if (!(slot_differs && differ[i] == SLOT_REGISTER)) begin
                grant_once(kind, offset, late + 1, 1 << differ[i]);
                runs++;
              end
        end
        $display("grant: %s, edge %0d: %0d registers differ (%s), %0d mixed runs", grant_kind_name(kind), offset,
                 count, names, runs);
      end
    end
    boundary_period = 16;
  endtask

  initial begin
    string path;
    if ($value$plusargs("mode=%s", mode))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    trace = $test$plusargs("trace");
    random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h5EED_0001;
    if (random_state == 32'd0)
      random_state = 32'd1;
    for (int i = 0; i < 256; i++)
      jtag_plain[i] = 32'h0;
    for (int i = 0; i < 512; i++)
      register_model[i] = 32'h0;
    power_up();
    if ($value$plusargs("case=%s", path))
      run_case(path);
    else if (mode == "random") begin
      int commands;
      commands = 400;
      if ($value$plusargs("commands=%d", commands))
        ;
      run_random(commands);
    end else if (mode == "directed")
      run_directed();
    else if (mode == "cut")
      run_cut();
    else if (mode == "switch")
      run_switch();
    else if (mode == "grant")
      run_grant(0, 1);
    else if (mode == "grant_weight")
      run_grant(2, 2);
    else if (mode == "grant_pattern")
      run_grant(3, 3);
    else
      check(LIVENESS, 1'b0, "no case and no mode given");

    begin
      int passed;
      int failures;
      passed = 0;
      failures = 0;
      for (int c = 0; c < CHECKS; c++)
        if (evaluated[c] > 0) begin
          if (failed[c] == 0) begin
            passed++;
            $display("PASS %s (%0d evaluations)", check_name[c], evaluated[c]);
          end else begin
            failures++;
            $display("FAIL %s: %0d of %0d evaluations failed", check_name[c], failed[c], evaluated[c]);
          end
        end
      $display("%0d passed, %0d failed", passed, failures);
    end
    $finish;
  end

endmodule
