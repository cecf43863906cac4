module host_executor (
  input  logic        array_clk,
  input  logic        array_reset,
  input  logic        power_on_reset,

  // command and answer FIFOs
  input  logic        fifo_valid,
  input  logic [35:0] fifo_head,
  output logic        fifo_read,
  output logic        answer_write,
  output logic [35:0] answer_entry,
  input  logic        answer_ready,
  input  logic        crossing_clear,

  // register master
  output logic        host_request,
  output logic        host_write,
  output logic [15:0] host_address,
  output logic [31:0] host_write_data,
  output logic        host_replay,
  output logic        host_counted,
  output logic        host_weight_block,
  input  logic        host_ready,
  input  logic        host_taken,
  input  logic        host_read_valid,
  input  logic [31:0] host_read_data,
  output logic        replay_command,

  // weight table
  output logic        host_weight_write,
  output logic        host_weight_bank,
  output logic        host_weight_beam,
  output logic [2:0]  host_weight_element,
  output logic        host_weight_part,
  output logic [6:0]  host_weight_pointing,
  output logic [2:0]  host_weight_subband,
  output logic [16:0] host_weight_value,
  input  logic        host_weight_refused,
  input  logic        host_weight_landed,

  // bank activation
  output logic        host_activate,
  output logic        host_activate_bank,
  output logic        host_activate_cancel,
  input  logic        activation_done,

  // switch entries
  input  logic [7:0]  epoch_count,
  input  logic        epoch_valid,
  output logic        host_switch_push,
  output logic        host_switch_clear,
  output logic [43:0] host_switch_frame,
  output logic        host_switch_misaligned,
  output logic [1:0][6:0] host_switch_pointing,
  output logic        host_switch_bank,
  output logic [7:0]  host_switch_epoch,
  input  logic        host_switch_taken,
  input  logic        host_switch_answer,
  input  logic        host_switch_accepted,
  input  logic [2:0]  host_switch_reason,

  // snapshot buffer
  output logic        snapshot_read_enable,
  output logic [13:0] snapshot_read_word,
  output logic        snapshot_read_busy,
  input  logic [31:0] snapshot_read_data,
  input  logic [15:0] snapshot_capture,
  input  logic        snapshot_storing,

  // power monitor
  output logic        power_read_start,
  output logic        power_read_enable,
  output logic [5:0]  power_read_word,
  input  logic [31:0] power_read_data
);

  localparam logic [15:0] MAX_WORDS = 16'd362;
  localparam logic [15:0] STATUS_WORDS = 16'd14;
  localparam logic [5:0]  POWER_LAST_WORD = 6'd36;
  localparam logic [3:0]  QUEUE_DEPTH = 4'd8;

  localparam logic [2:0] KIND_KEY = 3'd0;
  localparam logic [2:0] KIND_HEADER = 3'd1;
  localparam logic [2:0] KIND_ADDRESS = 3'd2;
  localparam logic [2:0] KIND_DATA = 3'd3;
  localparam logic [2:0] ANSWER_HEADER = 3'd0;
  localparam logic [2:0] ANSWER_DATA = 3'd3;

  localparam logic [7:0] RESULT_DONE = 8'd0;
  localparam logic [7:0] RESULT_REFUSED = 8'd2;
  localparam logic [7:0] RESULT_BAD = 8'd3;
  localparam logic [7:0] RESULT_REPLAYED = 8'd4;

  localparam logic [7:0] OPCODE_REGISTER_READ = 8'h01;
  localparam logic [7:0] OPCODE_REGISTER_WRITE = 8'h02;
  localparam logic [7:0] OPCODE_WEIGHT_WRITE = 8'h03;
  localparam logic [7:0] OPCODE_ACTIVATE = 8'h04;
  localparam logic [7:0] OPCODE_SNAPSHOT_ARM = 8'h05;
  localparam logic [7:0] OPCODE_SNAPSHOT_READ = 8'h06;
  localparam logic [7:0] OPCODE_POWER_READ = 8'h07;
  localparam logic [7:0] OPCODE_STATUS = 8'h08;
  localparam logic [7:0] OPCODE_SCHEDULE_SWITCH = 8'h09;
  localparam logic [7:0] OPCODE_CLEAR_SWITCHES = 8'h0A;

  localparam logic [15:0] ADDRESS_SNAPSHOT_CONTROL = 16'h040;
  localparam logic [15:0] ADDRESS_SNAPSHOT_TRIGGER_LOW = 16'h041;

  typedef enum logic [4:0] {
    IDLE,
    HEADER,
    ADDRESS,
    PLAN,
    DISCARD,
    REGISTER_WRITE,
    WRITE_DRAIN,
    WEIGHT_WRITE,
    WEIGHT_DRAIN,
    ACTIVATE_WAIT,
    ARM_TRIGGER,
    ARM_CONTROL,
    ARM_GRANT,
    ARM_WAIT,
    READ_HEADER,
    READ,
    FINISH,
    CHECK,
    SNAPSHOT_WAIT,
    SCHEDULE_FIRST,
    SCHEDULE_SECOND,
    SCHEDULE_PUSH,
    SCHEDULE_WAIT,
    SCHEDULE_DRAIN,
    SCHEDULE_HEADER,
    SCHEDULE_ANSWER,
    CLEAR_WAIT
  } state_t;

  typedef enum logic [1:0] {
    SOURCE_REGISTER,
    SOURCE_STATUS,
    SOURCE_SNAPSHOT,
    SOURCE_POWER
  } source_t;

  function automatic logic [15:0] status_address(input logic [3:0] word);
    case (word)
      4'd0:    return 16'h002;
      4'd1:    return 16'h003;
      4'd2:    return 16'h034;
      4'd3:    return 16'h035;
      4'd4:    return 16'h033;
      4'd5:    return 16'h005;
      default: return 16'h04E + {12'd0, word};
    endcase
  endfunction

  // command entry register
  // The crossing is placed near the host port and the executor near control,
  // so the take of an entry must not run back through the executor's decode
  // into the crossing's read pointer. Entries pass a two-entry register
  // slice whose ready is a flop, and both wires between the units start at a
  // flop. The slice empties with the crossing, whose FIFO is cleared after
  // every crossing_clear.
  logic        command_valid;
  logic [35:0] command_head;
  logic        command_read;
  logic        spare_valid;
  logic [35:0] spare_head;

  assign fifo_read = fifo_valid && !spare_valid;

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      command_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (crossing_clear) begin
      command_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (command_read || !command_valid) begin
      command_valid <= spare_valid || fifo_valid;
      spare_valid <= 1'b0;
    end else if (fifo_read)
      spare_valid <= 1'b1;

  always_ff @(posedge array_clk)
    if (command_read || !command_valid)
      command_head <= spare_valid ? spare_head : fifo_head;
    else if (fifo_read)
      spare_head <= fifo_head;

  state_t      state;
  source_t     source;
  logic [31:0] command_key;
  logic [7:0]  opcode;
  logic [15:0] word_count;
  logic [31:0] command_address;
  logic        data_follows;
  logic        bad;
  logic        refused;
  logic        replay;
  logic        plan_accepted;
  logic        count_zero;
  logic        count_one;
  logic [15:0] words_left;
  logic        words_done;
  logic        words_final;
  logic [15:0] returns_left;
  logic        returns_final;
  logic [3:0]  status_word;
  logic [15:0] register_address;
  logic [31:0] read_word_next;
  logic [13:0] weight_index;
  logic [1:0]  activation_age;
  logic [15:0] capture_before;
  logic [1:0]  storing_age;
  logic        entry_last;
  logic [4:0]  schedule_accepted;
  logic [2:0]  schedule_reason;

  // replay key and the count of the operations of its command that took effect,
  // kept through every reset but power-on
  logic [31:0] stored_key;
  logic        key_valid;
  logic [8:0]  stored_done;
  logic        key_match;
  logic        key_take;
  logic        operation_done;
  logic        take_pending;
  logic        count_pending;
  logic [31:0] take_key;

  // A replay skips the operations already done and performs the rest.
  logic [8:0]  skip_left;
  logic        skipping;
  logic        skip_step;

  assign key_match = key_valid && stored_key == command_key;
  assign key_take = state == PLAN && !bad && plan_accepted && !crossing_clear;

  // Counts run down, with their last steps decoded a cycle ahead, so that no
  // 16-bit compare sits in front of the entry and request enables.
  logic [15:0] words_next;
  logic        words_step;

  assign words_next = words_left - 16'd1;

  // An operation counts on the edge where it takes effect: a register access
  // when the arbiter's slot takes it, a weight word when control's landing
  // flop takes it, an activation when it is answered at its boundary.
  // host_taken and host_weight_landed are the very flops that decide the
  // access and the table write, so the array reset cannot split a count from
  // its operation. A unit reset of the crossing does not stop an operation
  // already handed over, so these do not look at crossing_clear.
  // A switch entry counts on the edge that writes it into control's queue, and
  // a clear on the edge that empties it. An array reset empties the queue and
  // ends the epoch, so a retransmission is refused as stale whichever way a
  // count and its queue write settled.
  assign operation_done = host_taken || host_weight_landed ||
                          (state == ACTIVATE_WAIT && activation_done && activation_age == 2'd2) ||
                          host_switch_accepted || (host_switch_clear && host_switch_taken);

  // The array reset is asserted asynchronously and clears the logic that
  // decides a take or a count, so a reset inside the setup window would leave
  // a key written from a mix of old and new bits. Each decision is therefore
  // taken into one flop outside the array reset, and the key is written from
  // those flops and from its own copy of the command key on the next edge,
  // which the reset cannot cut. A decision cut by the reset settles whole.
  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      take_pending <= 1'b0;
      count_pending <= 1'b0;
      take_key <= '0;
    end else begin
      take_pending <= key_take && !key_match;
      count_pending <= operation_done;
      take_key <= command_key;
    end

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      stored_key <= '0;
      key_valid <= 1'b0;
      stored_done <= '0;
    end else if (take_pending) begin
      stored_key <= take_key;
      key_valid <= 1'b1;
      stored_done <= '0;
    end else if (count_pending)
      stored_done <= stored_done + 9'd1;

  // plan checks
  logic count_fits;
  logic register_range_fits;
  logic weight_range_fits;
  logic schedule_fits;
  logic clear_fits;
  logic plan_valid;

  assign count_fits = word_count <= MAX_WORDS;
  assign register_range_fits = command_address[31:16] == 16'd0 &&
                               {1'b0, command_address[15:0]} + {1'b0, word_count} <= 17'h10000;
  assign weight_range_fits = word_count != 16'd0 &&
                             {1'b0, command_address[13:0]} + word_count[14:0] <= 15'd16384;
  assign schedule_fits = word_count[0] == 1'b0 && word_count != 16'd0 && word_count <= 16'd32 &&
                         command_address[31:8] == 24'd0;
  assign clear_fits = word_count == 16'd0 && command_address == 32'd0;

  always_comb
    case (opcode)
      OPCODE_REGISTER_READ:  plan_valid = count_fits && register_range_fits && !data_follows;
      OPCODE_REGISTER_WRITE: plan_valid = count_fits && register_range_fits && data_follows == (word_count != 16'd0);
      OPCODE_WEIGHT_WRITE:   plan_valid = count_fits && weight_range_fits && data_follows;
      OPCODE_ACTIVATE:       plan_valid = !data_follows;
      OPCODE_SNAPSHOT_ARM:   plan_valid = (word_count == 16'd0 && !data_follows) || (word_count == 16'd2 && data_follows);
      OPCODE_SNAPSHOT_READ:  plan_valid = count_fits && !data_follows;
      OPCODE_POWER_READ:     plan_valid = count_fits && !data_follows;
      OPCODE_STATUS:         plan_valid = !data_follows;
      OPCODE_SCHEDULE_SWITCH: plan_valid = data_follows && schedule_fits;
      OPCODE_CLEAR_SWITCHES:  plan_valid = !data_follows && clear_fits;
      default:               plan_valid = 1'b0;
    endcase

  // answer queue
  // Read data returns several cycles after its request, so a read is issued
  // only while the queue has room for it and for every read still in flight.
  // space counts the entries neither queued nor reserved by a read in flight.
  // A snapshot read holds its entry for five cycles from issue to pop, so
  // eight entries keep one read per cycle.
  logic [7:0][35:0] queue;
  logic [2:0]       queue_head;
  logic [2:0]       queue_tail;
  logic [3:0]       queue_count;
  logic [3:0]       space;
  logic             space_take;
  logic             room;
  logic             queue_pop;
  logic             push;
  logic [35:0]      push_entry;

  assign room = space != 4'd0;
  assign answer_write = queue_count != 4'd0;
  assign answer_entry = queue[queue_head];
  assign queue_pop = answer_write && answer_ready;

  // read returns
  // The snapshot buffer answers three cycles after its enable and the power
  // monitor two, so a power read enters the return pipe one stage later and
  // both leave it from the last stage. The two entries never meet, because a
  // command leaves READ only after its last word has returned or at a reset,
  // which clears the pipe.
  logic [3:0]  pipe_valid;
  logic [3:0]  pipe_zero;
  logic        return_strobe;
  logic [31:0] return_data;
  logic        issue;
  logic        request_free;
  logic        weight_stop;
  logic [7:0]  result;

  assign request_free = !host_request || host_ready;
  assign weight_stop = host_weight_write && host_weight_refused;

  // The first word of a block waits for the register port to be free. A JTAG
  // access granted before host_weight_block rose is then in effect, a switch
  // push included, so every name that can refuse the block is set at its first
  // word and the block is written whole or refused whole.
  logic weight_settled;
  logic weight_wait;

  assign weight_wait = state == WEIGHT_WRITE && !weight_settled && !host_ready;
  assign result = bad ? RESULT_BAD : refused ? RESULT_REFUSED : replay ? RESULT_REPLAYED : RESULT_DONE;

  logic from_register;

  assign from_register = source == SOURCE_REGISTER || source == SOURCE_STATUS;
  assign return_strobe = from_register ? host_read_valid : pipe_valid[3];
  assign return_data = from_register ? host_read_data :
                       pipe_zero[3] ? '0 :
                       source == SOURCE_SNAPSHOT ? snapshot_read_data : power_read_data;

  assign issue = state == READ && !words_done && room &&
                 (request_free || source == SOURCE_SNAPSHOT || source == SOURCE_POWER);
  assign space_take = issue || (push && state != READ);

  always_comb begin
    push = 1'b0;
    push_entry = '0;
    case (state)
      READ_HEADER:
        if (room) begin
          push = 1'b1;
          push_entry = {count_zero, ANSWER_HEADER, replay ? RESULT_REPLAYED : RESULT_DONE, 8'd0, word_count};
        end
      READ:
        if (return_strobe) begin
          push = 1'b1;
          push_entry = {returns_final, ANSWER_DATA, return_data};
        end
      FINISH:
        if (room) begin
          push = 1'b1;
          push_entry = {1'b1, ANSWER_HEADER, result, 24'd0};
        end
      SCHEDULE_HEADER:
        if (room) begin
          push = 1'b1;
          push_entry = {1'b0, ANSWER_HEADER, result, 8'd0, 16'd1};
        end
      SCHEDULE_ANSWER:
        if (room) begin
          push = 1'b1;
          push_entry = {1'b1, ANSWER_DATA, 21'd0, schedule_reason, 3'd0, schedule_accepted};
        end
      default: ;
    endcase
  end

  // entries taken from the command FIFO
  always_comb
    case (state)
      IDLE, HEADER, ADDRESS, DISCARD, SCHEDULE_FIRST, SCHEDULE_SECOND, SCHEDULE_DRAIN:
        command_read = command_valid;
      REGISTER_WRITE, ARM_TRIGGER:
        command_read = command_valid && request_free;
      WEIGHT_WRITE:
        command_read = command_valid && !weight_stop && !weight_wait;
      default:
        command_read = 1'b0;
    endcase

  assign words_step = issue || (command_read && (state == REGISTER_WRITE || state == ARM_TRIGGER ||
                                                  state == WEIGHT_WRITE));
  assign skip_step = skipping && (words_step || (state == ARM_CONTROL && request_free));

  logic [2:0]  head_kind;
  logic        head_last;
  logic [31:0] head_data;
  logic        data_fits;

  assign head_kind = command_head[34:32];
  assign head_last = command_head[35];
  assign head_data = command_head[31:0];
  assign data_fits = !words_done && head_kind == KIND_DATA;

  // register request
  // The fields of a request are kept through the array reset, so they are
  // steady on every grant edge and only host_request is cut by the reset.
  logic        request_load;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        request_replay;
  logic        request_counted;
  logic [31:0] arm_data;

  assign arm_data = {30'd0, command_address[0], 1'b1};

  always_comb begin
    request_load = 1'b0;
    request_write = 1'b1;
    request_address = register_address;
    request_data = head_data;
    request_replay = 1'b0;
    request_counted = 1'b1;
    case (state)
      REGISTER_WRITE, ARM_TRIGGER:
        request_load = command_valid && request_free && data_fits && !skipping;
      ARM_CONTROL: begin
        request_load = request_free && !skipping;
        request_address = ADDRESS_SNAPSHOT_CONTROL;
        request_data = arm_data;
      end
      READ: begin
        request_load = issue && from_register;
        request_write = 1'b0;
        request_replay = skipping;
        request_counted = source == SOURCE_REGISTER && !skipping;
        if (source == SOURCE_STATUS)
          request_address = status_address(status_word);
      end
      default: ;
    endcase
    if (crossing_clear)
      request_load = 1'b0;
  end

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      host_write <= 1'b0;
      host_address <= '0;
      host_write_data <= '0;
      host_replay <= 1'b0;
      host_counted <= 1'b0;
    end else if (request_load) begin
      host_write <= request_write;
      host_address <= request_address;
      host_write_data <= request_data;
      host_replay <= request_replay;
      host_counted <= request_counted;
    end

  // weight word fields
  // Like the request fields they are kept through the array reset and load
  // only with a raised word, so they are steady on the edge where control
  // decides the previous word.
  logic weight_load;

  assign weight_load = state == WEIGHT_WRITE && !weight_stop && !weight_wait && command_valid && data_fits &&
                       !skipping && !crossing_clear;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      host_weight_bank <= 1'b0;
      host_weight_beam <= 1'b0;
      host_weight_element <= '0;
      host_weight_part <= 1'b0;
      host_weight_pointing <= '0;
      host_weight_subband <= '0;
      host_weight_value <= '0;
    end else if (weight_load) begin
      host_weight_bank <= command_address[31];
      host_weight_beam <= command_address[30];
      host_weight_element <= weight_index[13:11];
      host_weight_part <= weight_index[10];
      host_weight_pointing <= weight_index[9:3];
      host_weight_subband <= weight_index[2:0];
      host_weight_value <= head_data[16:0];
    end

  // command key, kept through the array reset for take_key
  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset)
      command_key <= '0;
    else if (state == IDLE && command_valid && !crossing_clear)
      command_key <= head_data;

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      state <= IDLE;
      source <= SOURCE_REGISTER;
      opcode <= '0;
      word_count <= '0;
      command_address <= '0;
      data_follows <= 1'b0;
      bad <= 1'b0;
      refused <= 1'b0;
      replay <= 1'b0;
      plan_accepted <= 1'b0;
      count_zero <= 1'b0;
      count_one <= 1'b0;
      words_left <= '0;
      words_done <= 1'b1;
      words_final <= 1'b0;
      returns_left <= '0;
      returns_final <= 1'b0;
      status_word <= '0;
      register_address <= '0;
      read_word_next <= '0;
      weight_index <= '0;
      weight_settled <= 1'b0;
      activation_age <= '0;
      capture_before <= '0;
      storing_age <= '0;
      entry_last <= 1'b0;
      schedule_accepted <= '0;
      schedule_reason <= '0;
      host_switch_push <= 1'b0;
      host_switch_clear <= 1'b0;
      host_switch_frame <= '0;
      host_switch_misaligned <= 1'b0;
      host_switch_pointing <= '0;
      host_switch_bank <= 1'b0;
      host_switch_epoch <= '0;
      skip_left <= '0;
      skipping <= 1'b0;
      queue <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      space <= QUEUE_DEPTH;
      pipe_valid <= '0;
      pipe_zero <= '0;
      host_request <= 1'b0;
      replay_command <= 1'b0;
      host_weight_block <= 1'b0;
      host_weight_write <= 1'b0;
      host_activate <= 1'b0;
      host_activate_bank <= 1'b0;
      host_activate_cancel <= 1'b0;
      snapshot_read_enable <= 1'b0;
      snapshot_read_word <= '0;
      snapshot_read_busy <= 1'b0;
      power_read_start <= 1'b0;
      power_read_enable <= 1'b0;
      power_read_word <= '0;
    end else if (crossing_clear) begin
      // unit reset: the command is dropped without an answer, and a pending
      // activation is withdrawn from control
      host_activate_cancel <= state == ACTIVATE_WAIT;
      state <= IDLE;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      space <= QUEUE_DEPTH;
      pipe_valid <= '0;
      host_request <= 1'b0;
      replay_command <= 1'b0;
      host_weight_block <= 1'b0;
      host_weight_write <= 1'b0;
      weight_settled <= 1'b0;
      host_activate <= 1'b0;
      host_switch_push <= 1'b0;
      host_switch_clear <= 1'b0;
      snapshot_read_enable <= 1'b0;
      snapshot_read_busy <= 1'b0;
      power_read_start <= 1'b0;
      power_read_enable <= 1'b0;
    end else begin
      host_activate <= 1'b0;
      host_activate_cancel <= 1'b0;
      replay_command <= 1'b0;
      power_read_start <= 1'b0;
      snapshot_read_enable <= 1'b0;
      power_read_enable <= 1'b0;
      if (host_ready)
        host_request <= 1'b0;
      weight_settled <= state == WEIGHT_WRITE && !weight_wait;

      // answer queue
      if (push) begin
        queue[queue_tail] <= push_entry;
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop)
        queue_head <= queue_head + 3'd1;
      queue_count <= queue_count + {3'd0, push} - {3'd0, queue_pop};
      space <= space - {3'd0, space_take} + {3'd0, queue_pop};

      // data words consumed or reads issued
      if (words_step && !words_done) begin
        words_left <= words_next;
        words_done <= words_final;
        words_final <= words_left == 16'd2;
      end
      if (skip_step) begin
        skip_left <= skip_left - 9'd1;
        skipping <= skip_left != 9'd1;
      end

      // snapshot and power read pipeline
      pipe_valid <= {pipe_valid[2:0], 1'b0};
      pipe_zero <= {pipe_zero[2:0], 1'b0};

      case (state)
        IDLE:
          if (command_valid) begin
            bad <= head_kind != KIND_KEY;
            refused <= 1'b0;
            replay <= 1'b0;
            if (head_last) begin
              bad <= 1'b1;
              state <= FINISH;
            end else
              state <= HEADER;
          end

        HEADER:
          if (command_valid) begin
            opcode <= head_data[31:24];
            word_count <= head_data[15:0];
            if (head_kind != KIND_HEADER || head_last)
              bad <= 1'b1;
            if (head_last)
              state <= FINISH;
            else
              state <= ADDRESS;
          end

        ADDRESS:
          if (command_valid) begin
            command_address <= head_data;
            data_follows <= !head_last;
            if (head_kind != KIND_ADDRESS)
              bad <= 1'b1;
            state <= CHECK;
          end

        CHECK: begin
          plan_accepted <= plan_valid;
          count_zero <= word_count == 16'd0;
          count_one <= word_count == 16'd1;
          words_left <= word_count;
          words_done <= word_count == 16'd0;
          words_final <= word_count == 16'd1;
          state <= PLAN;
        end

        PLAN: begin
          replay <= key_match && stored_done != 9'd0 && !bad && plan_accepted;
          replay_command <= key_match && stored_done != 9'd0 && !bad && plan_accepted;
          skip_left <= key_match ? stored_done : 9'd0;
          skipping <= key_match && stored_done != 9'd0;
          register_address <= command_address[15:0];
          read_word_next <= command_address;
          weight_index <= command_address[13:0];
          if (bad || !plan_accepted) begin
            bad <= 1'b1;
            if (data_follows)
              state <= DISCARD;
            else
              state <= FINISH;
          end else
            case (opcode)
              OPCODE_REGISTER_READ: begin
                source <= SOURCE_REGISTER;
                state <= READ_HEADER;
              end
              OPCODE_REGISTER_WRITE:
                if (data_follows)
                  state <= REGISTER_WRITE;
                else
                  state <= FINISH;
              OPCODE_WEIGHT_WRITE: begin
                host_weight_block <= 1'b1;
                state <= WEIGHT_WRITE;
              end
              OPCODE_ACTIVATE:
                if (key_match && stored_done != 9'd0)
                  state <= FINISH;
                else begin
                  host_activate <= 1'b1;
                  host_activate_bank <= command_address[0];
                  activation_age <= '0;
                  state <= ACTIVATE_WAIT;
                end
              OPCODE_SNAPSHOT_ARM: begin
                register_address <= ADDRESS_SNAPSHOT_TRIGGER_LOW;
                if (data_follows)
                  state <= ARM_TRIGGER;
                else
                  state <= ARM_CONTROL;
              end
              OPCODE_SNAPSHOT_READ: begin
                source <= SOURCE_SNAPSHOT;
                snapshot_read_busy <= 1'b1;
                storing_age <= '0;
                state <= SNAPSHOT_WAIT;
              end
              OPCODE_POWER_READ: begin
                source <= SOURCE_POWER;
                power_read_start <= 1'b1;
                state <= READ_HEADER;
              end
              OPCODE_SCHEDULE_SWITCH: begin
                schedule_accepted <= key_match ? stored_done[4:0] : 5'd0;
                schedule_reason <= '0;
                host_switch_epoch <= command_address[7:0];
                state <= SCHEDULE_FIRST;
              end
              OPCODE_CLEAR_SWITCHES:
                if (key_match && stored_done != 9'd0)
                  state <= FINISH;
                else begin
                  host_switch_clear <= 1'b1;
                  state <= CLEAR_WAIT;
                end
              default: begin
                source <= SOURCE_STATUS;
                word_count <= STATUS_WORDS;
                count_zero <= 1'b0;
                count_one <= 1'b0;
                words_left <= STATUS_WORDS;
                words_done <= 1'b0;
                words_final <= 1'b0;
                state <= READ_HEADER;
              end
            endcase
        end

        DISCARD:
          if (command_valid && head_last)
            state <= FINISH;

        // register write and snapshot trigger words, one access per data entry
        REGISTER_WRITE, ARM_TRIGGER:
          if (command_valid && request_free) begin
            if (data_fits)
              register_address <= register_address + 16'd1;
            else
              bad <= 1'b1;
            if (head_last) begin
              if (!words_final || words_done)
                bad <= 1'b1;
              if (state == ARM_TRIGGER && words_final && data_fits)
                state <= ARM_CONTROL;
              else
                state <= WRITE_DRAIN;
            end
          end

        WRITE_DRAIN:
          if (request_free)
            state <= FINISH;

        // The block is refused as a whole when its first word is refused. No
        // name is added while it runs, so the ports cannot refuse a later word.
        // A refused word still ends the block, so no word reaches a bank in use.
        WEIGHT_WRITE:
          if (weight_stop) begin
            refused <= 1'b1;
            host_weight_write <= 1'b0;
            host_weight_block <= 1'b0;
            state <= DISCARD;
          end else if (command_valid && !weight_wait) begin
            host_weight_write <= data_fits && !skipping;
            if (data_fits)
              weight_index <= weight_index + 14'd1;
            else
              bad <= 1'b1;
            if (head_last) begin
              if (!words_final || words_done)
                bad <= 1'b1;
              state <= WEIGHT_DRAIN;
            end
          end else
            host_weight_write <= 1'b0;

        WEIGHT_DRAIN: begin
          if (weight_stop)
            refused <= 1'b1;
          host_weight_write <= 1'b0;
          host_weight_block <= 1'b0;
          state <= FINISH;
        end

        // activation_done in the cycle of host_activate or the next belongs
        // to an activation that was already pending
        ACTIVATE_WAIT: begin
          if (activation_age != 2'd2)
            activation_age <= activation_age + 2'd1;
          if (activation_done && activation_age == 2'd2)
            state <= FINISH;
        end

        // The arm counts as done when its write is granted, because the
        // snapshot buffer keeps an arm through an array reset and takes it.
        ARM_CONTROL:
          if (request_free) begin
            if (skipping)
              state <= FINISH;
            else
              state <= ARM_GRANT;
          end

        ARM_GRANT:
          if (host_ready) begin
            capture_before <= snapshot_capture;
            state <= ARM_WAIT;
          end

        ARM_WAIT:
          if (snapshot_capture != capture_before)
            state <= FINISH;

        READ_HEADER:
          if (room) begin
            returns_left <= word_count;
            returns_final <= count_one;
            status_word <= '0;
            if (count_zero) begin
              snapshot_read_busy <= 1'b0;
              state <= IDLE;
            end else
              state <= READ;
          end

        READ: begin
          if (issue) begin
            status_word <= status_word + 4'd1;
            read_word_next <= read_word_next + 32'd1;
            register_address <= register_address + 16'd1;
            case (source)
              SOURCE_SNAPSHOT: begin
                pipe_valid[0] <= 1'b1;
                pipe_zero[0] <= read_word_next[31:14] != '0;
                snapshot_read_enable <= read_word_next[31:14] == '0;
                snapshot_read_word <= read_word_next[13:0];
              end
              SOURCE_POWER: begin
                pipe_valid[1] <= 1'b1;
                pipe_zero[1] <= read_word_next[31:6] != '0 || read_word_next[5:0] > POWER_LAST_WORD;
                power_read_enable <= read_word_next[31:6] == '0 && read_word_next[5:0] <= POWER_LAST_WORD;
                power_read_word <= read_word_next[5:0];
              end
              default: ;
            endcase
          end
          if (return_strobe) begin
            returns_left <= returns_left - 16'd1;
            returns_final <= returns_left == 16'd2;
            if (returns_final) begin
              snapshot_read_busy <= 1'b0;
              state <= IDLE;
            end
          end
        end

        // A capture whose arm was taken just before read_busy rose starts
        // storing up to three cycles later, so storing is looked at from the
        // third cycle on.
        SNAPSHOT_WAIT: begin
          if (storing_age != 2'd2)
            storing_age <= storing_age + 2'd1;
          if (storing_age == 2'd2 && !snapshot_storing)
            state <= READ_HEADER;
        end

        FINISH:
          if (room)
            state <= IDLE;

        // switch entries, two words each, pushed to control one at a time
        SCHEDULE_FIRST:
          if (command_valid) begin
            host_switch_frame[27:0] <= head_data[31:4];
            host_switch_misaligned <= head_data[3:0] != 4'd0;
            if (!data_fits || head_last) begin
              bad <= 1'b1;
              if (head_last)
                state <= FINISH;
              else
                state <= DISCARD;
            end else
              state <= SCHEDULE_SECOND;
          end

        SCHEDULE_SECOND:
          if (command_valid) begin
            host_switch_frame[43:28] <= head_data[15:0];
            host_switch_pointing[0] <= head_data[22:16];
            host_switch_pointing[1] <= head_data[30:24];
            host_switch_bank <= head_data[31];
            entry_last <= head_last;
            if (!data_fits) begin
              bad <= 1'b1;
              if (head_last)
                state <= FINISH;
              else
                state <= DISCARD;
            end else if (skipping && (!epoch_valid || host_switch_epoch != epoch_count)) begin
              // A skipped entry is checked for a stale epoch as it passes, not once at the
              // start, because a new epoch can fall while the earlier entries are skipped.
              schedule_reason <= 3'd1;
              refused <= 1'b1;
              if (head_last)
                state <= SCHEDULE_HEADER;
              else
                state <= SCHEDULE_DRAIN;
            end else if (skipping) begin
              skip_left <= skip_left - 9'd1;
              skipping <= skip_left != 9'd1;
              if (head_last)
                state <= SCHEDULE_HEADER;
              else
                state <= SCHEDULE_FIRST;
            end else begin
              host_switch_push <= 1'b1;
              state <= SCHEDULE_PUSH;
            end
          end

        SCHEDULE_PUSH:
          if (host_switch_taken) begin
            host_switch_push <= 1'b0;
            state <= SCHEDULE_WAIT;
          end

        SCHEDULE_WAIT:
          if (host_switch_answer) begin
            if (host_switch_reason == 3'd0)
              schedule_accepted <= schedule_accepted + 5'd1;
            else begin
              schedule_reason <= host_switch_reason;
              refused <= 1'b1;
            end
            if (entry_last)
              state <= SCHEDULE_HEADER;
            else if (host_switch_reason != 3'd0)
              state <= SCHEDULE_DRAIN;
            else
              state <= SCHEDULE_FIRST;
          end

        SCHEDULE_DRAIN:
          if (command_valid && head_last)
            state <= SCHEDULE_HEADER;

        SCHEDULE_HEADER:
          if (room)
            state <= SCHEDULE_ANSWER;

        SCHEDULE_ANSWER:
          if (room)
            state <= IDLE;

        CLEAR_WAIT:
          if (host_switch_taken) begin
            host_switch_clear <= 1'b0;
            state <= FINISH;
          end

        default:
          state <= IDLE;
      endcase

      if (request_load)
        host_request <= 1'b1;
    end

endmodule
