module host_crossing (
  // ethernet side
  input  logic        ethernet_clk,
  input  logic        ethernet_reset_request,
  output logic        ethernet_reset,
  output logic        command_ready,
  input  logic        command_write,
  input  logic [35:0] command_entry,
  output logic        answer_valid,
  output logic [35:0] answer_entry,
  input  logic        answer_read,
  output logic        crossing_running,

  // array side
  input  logic        array_clk,
  input  logic        array_reset,
  input  logic        power_on_reset,
  output logic        command_valid,
  output logic [35:0] command_head,
  input  logic        command_read,
  input  logic        answer_write,
  input  logic [35:0] answer_entry_in,
  output logic        answer_ready,
  output logic        crossing_clear
);

  localparam int ADDRESS_WIDTH = 9;
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;
  localparam logic [POINTER_WIDTH-1:0] DEPTH = POINTER_WIDTH'(2 ** ADDRESS_WIDTH);

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  typedef enum logic [1:0] {
    ETHERNET_RUN,
    ETHERNET_CLEAR,
    ETHERNET_RELEASE
  } ethernet_state_t;

  typedef enum logic [1:0] {
    ARRAY_RUN,
    ARRAY_HOLD,
    ARRAY_CLEAR
  } array_state_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t value);
    pointer_t result;
    result[POINTER_WIDTH-1] = value[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // memories
  (* ram_style = "block" *) logic [35:0] command_memory [2 ** ADDRESS_WIDTH];
  (* ram_style = "block" *) logic [35:0] answer_memory [2 ** ADDRESS_WIDTH];

  initial
    for (int i = 0; i < 2 ** ADDRESS_WIDTH; i++) begin
      command_memory[i] = '0;
      answer_memory[i] = '0;
    end

  // handshake levels between the sides
  logic request;
  logic acknowledge;
  logic need;

  // pointers seen across the crossing (gray)
  pointer_t command_write_gray;
  pointer_t command_count_gray;
  pointer_t command_read_gray;
  pointer_t answer_write_gray;
  pointer_t answer_read_gray;

  // ethernet power-on and domain reset
  logic ethernet_power_on;
  logic request_level;
  logic hold_set;
  ethernet_state_t ethernet_state;

  sync_reset ethernet_power_on_synchronizer (
    .clk      (ethernet_clk),
    .reset_in (power_on_reset),
    .reset_out(ethernet_power_on)
  );

  sync_reset request_synchronizer (
    .clk      (ethernet_clk),
    .reset_in (ethernet_reset_request),
    .reset_out(request_level)
  );

  // The domain reset stays asserted until the handshake has taken it, so a
  // request shorter than a clock period still clears both FIFOs.
  assign hold_set = ethernet_reset_request || ethernet_power_on;

  always_ff @(posedge ethernet_clk or posedge hold_set)
    if (hold_set)
      ethernet_reset <= 1'b1;
    else if (!request_level && ethernet_state == ETHERNET_CLEAR)
      ethernet_reset <= 1'b0;

  // ethernet handshake, cleared at power-on only
  (* async_reg = "true" *) logic [1:0] acknowledge_sync;
  (* async_reg = "true" *) logic [1:0] need_sync;
  (* async_reg = "true" *) logic [1:0] reset_sync;
  logic acknowledge_seen;
  logic need_seen;
  logic reset_seen;
  logic ethernet_run;
  logic ethernet_running;
  logic ethernet_clear;

  assign acknowledge_seen = acknowledge_sync[1];
  assign need_seen = need_sync[1];
  assign reset_seen = reset_sync[1];
  // The Run decode is a flop set with the state, so the port gates and clock
  // enables that follow it see one flop and the reset synchronizer.
  assign ethernet_running = ethernet_run && !reset_seen;
  assign ethernet_clear = ethernet_state == ETHERNET_CLEAR && acknowledge_seen && !reset_seen;

  // The port flags leave without reset_seen, because the command engine
  // gates them with its own synchronizer of ethernet_reset. Run rises only
  // after the acknowledge has fallen, a round trip after the release, so Run
  // and reset_seen are never both high while ethernet_reset is low, and the
  // ready and valid flags are unchanged by this.
  assign crossing_running = ethernet_run;

  always_ff @(posedge ethernet_clk or posedge ethernet_power_on)
    if (ethernet_power_on) begin
      acknowledge_sync <= '0;
      need_sync <= '0;
      reset_sync <= '1;
      request <= 1'b0;
      ethernet_state <= ETHERNET_RUN;
      ethernet_run <= 1'b1;
    end else begin
      acknowledge_sync <= {acknowledge_sync[0], acknowledge};
      need_sync <= {need_sync[0], need};
      reset_sync <= {reset_sync[0], ethernet_reset};

      case (ethernet_state)
        ETHERNET_RUN:
          if (reset_seen || need_seen) begin
            request <= 1'b1;
            ethernet_state <= ETHERNET_CLEAR;
            ethernet_run <= 1'b0;
          end

        // the array side is in Clear and does not sample the pointers
        ETHERNET_CLEAR:
          if (acknowledge_seen && !reset_seen) begin
            request <= 1'b0;
            ethernet_state <= ETHERNET_RELEASE;
          end

        ETHERNET_RELEASE:
          if (!acknowledge_seen) begin
            ethernet_state <= ETHERNET_RUN;
            ethernet_run <= 1'b1;
          end

        default: begin
          request <= 1'b1;
          ethernet_state <= ETHERNET_CLEAR;
          ethernet_run <= 1'b0;
        end
      endcase
    end

  // array pointers seen on the ethernet side, held at zero outside Run
  // The first stages sample on every edge and only the later stages are
  // cleared, to keep logic out of the first stages. A sample taken while the
  // far side clears its pointers is replaced on the next edge, before this
  // side can return to Run.
  (* async_reg = "true" *) pointer_t command_read_first;
  (* async_reg = "true" *) pointer_t answer_write_first;
  (* async_reg = "true" *) pointer_t command_read_second;
  (* async_reg = "true" *) pointer_t answer_write_second;
  pointer_t command_read_seen;

  always_ff @(posedge ethernet_clk or posedge ethernet_power_on)
    if (ethernet_power_on) begin
      command_read_first <= '0;
      answer_write_first <= '0;
    end else begin
      command_read_first <= command_read_gray;
      answer_write_first <= answer_write_gray;
    end

  always_ff @(posedge ethernet_clk or posedge ethernet_power_on)
    if (ethernet_power_on) begin
      command_read_second <= '0;
      answer_write_second <= '0;
      command_read_seen <= '0;
    end else if (!ethernet_run) begin
      command_read_second <= '0;
      answer_write_second <= '0;
      command_read_seen <= '0;
    end else begin
      command_read_second <= command_read_first;
      answer_write_second <= answer_write_first;
      command_read_seen <= from_gray(command_read_second);
    end

  // command write
  // An entry waits three cycles before it is written, so that a write cut by
  // the asynchronous assertion of ethernet_reset is dropped once reset_seen
  // has risen instead of being committed half taken.
  logic               command_take;
  logic [2:0]         command_stage;
  logic [2:0][35:0]   command_stage_entry;
  logic               command_commit;
  pointer_t           command_accept_count;
  pointer_t           command_write_pointer;
  pointer_t           command_count;
  pointer_t           command_count_late;

  logic               command_space;

  assign command_ready = ethernet_run && !ethernet_reset && command_space;
  assign command_take = command_write && command_ready && !reset_seen;
  assign command_commit = command_stage[2] && ethernet_running;

  always_ff @(posedge ethernet_clk)
    command_stage_entry <= {command_stage_entry[1:0], command_entry};

  // The space flag is registered to keep the pointer subtraction out of the
  // command engine's ready path. It drops with two entries free, because the
  // entry taken in the cycle it is formed is not yet in the count.
  always_ff @(posedge ethernet_clk or posedge ethernet_power_on)
    if (ethernet_power_on)
      command_space <= 1'b0;
    else
      command_space <= command_accept_count - command_read_seen < DEPTH - 1'b1;

  always_ff @(posedge ethernet_clk)
    if (command_commit)
      command_memory[command_write_pointer[ADDRESS_WIDTH-1:0]] <= command_stage_entry[2];

  // the command count is published a cycle after the last entry's pointer
  always_ff @(posedge ethernet_clk or posedge ethernet_power_on)
    if (ethernet_power_on) begin
      command_stage <= '0;
      command_accept_count <= '0;
      command_write_pointer <= '0;
      command_count <= '0;
      command_count_late <= '0;
      command_write_gray <= '0;
      command_count_gray <= '0;
    end else if (ethernet_clear) begin
      command_stage <= '0;
      command_accept_count <= '0;
      command_write_pointer <= '0;
      command_count <= '0;
      command_count_late <= '0;
      command_write_gray <= '0;
      command_count_gray <= '0;
    end else begin
      command_stage <= ethernet_running ? {command_stage[1:0], command_take} : 3'b000;
      if (command_take)
        command_accept_count <= command_accept_count + 1'b1;
      if (command_commit) begin
        command_write_pointer <= command_write_pointer + 1'b1;
        if (command_stage_entry[2][35])
          command_count <= command_count + 1'b1;
      end
      command_count_late <= command_count;
      command_write_gray <= to_gray(command_write_pointer);
      command_count_gray <= to_gray(command_count_late);
    end

  // answer read
  // The memory output is registered again in the fabric before it leaves, because
  // the block's clock to output delay alone is over half a period.
  logic        answer_memory_valid;
  logic [35:0] answer_memory_data;
  logic        answer_head_valid;
  logic        answer_pop;
  logic        answer_move;
  logic        answer_read_enable;
  pointer_t    answer_read_pointer;
  logic        answer_pending;
  pointer_t    answer_write_landed;
  pointer_t    answer_read_code;
  pointer_t    answer_read_code_plus;

  assign answer_valid = ethernet_run && !ethernet_reset && answer_head_valid;
  assign answer_pop = answer_read && ethernet_running && answer_head_valid;
  assign answer_move = answer_memory_valid && (!answer_head_valid || answer_pop);
  assign answer_read_enable = ethernet_running && answer_pending && (!answer_memory_valid || answer_move);

  // An entry waits in the memory whenever the landed write pointer differs
  // from the read pointer. The flag is loaded with that compare for the next
  // cycle, made in Gray code against flops holding the codes of the read
  // pointer and of its successor, and the read enable only selects between
  // the two. The conversion and the increment stay out of the read enable.
  assign answer_write_landed = ethernet_run ? answer_write_second : '0;

  always_ff @(posedge ethernet_clk or posedge ethernet_power_on)
    if (ethernet_power_on)
      answer_pending <= 1'b0;
    else if (ethernet_clear)
      answer_pending <= answer_write_landed != '0;
    else if (answer_read_enable)
      answer_pending <= answer_write_landed != answer_read_code_plus;
    else
      answer_pending <= answer_write_landed != answer_read_code;

  always_ff @(posedge ethernet_clk or posedge ethernet_power_on)
    if (ethernet_power_on) begin
      answer_read_code <= '0;
      answer_read_code_plus <= to_gray(POINTER_WIDTH'(1));
    end else if (ethernet_clear) begin
      answer_read_code <= '0;
      answer_read_code_plus <= to_gray(POINTER_WIDTH'(1));
    end else if (answer_read_enable) begin
      answer_read_code <= answer_read_code_plus;
      answer_read_code_plus <= to_gray(answer_read_pointer + POINTER_WIDTH'(2));
    end

  always_ff @(posedge ethernet_clk)
    if (answer_read_enable)
      answer_memory_data <= answer_memory[answer_read_pointer[ADDRESS_WIDTH-1:0]];

  always_ff @(posedge ethernet_clk)
    if (answer_move)
      answer_entry <= answer_memory_data;

  always_ff @(posedge ethernet_clk or posedge ethernet_power_on)
    if (ethernet_power_on) begin
      answer_memory_valid <= 1'b0;
      answer_head_valid <= 1'b0;
      answer_read_pointer <= '0;
      answer_read_gray <= '0;
    end else if (ethernet_clear) begin
      answer_memory_valid <= 1'b0;
      answer_head_valid <= 1'b0;
      answer_read_pointer <= '0;
      answer_read_gray <= '0;
    end else begin
      if (answer_read_enable) begin
        answer_memory_valid <= 1'b1;
        answer_read_pointer <= answer_read_pointer + 1'b1;
      end else if (answer_move)
        answer_memory_valid <= 1'b0;
      if (answer_move)
        answer_head_valid <= 1'b1;
      else if (answer_pop)
        answer_head_valid <= 1'b0;
      answer_read_gray <= to_gray(answer_read_pointer);
    end

  // array domain reset, held until the handshake has taken it
  logic         array_hold_set;
  logic         array_reset_held;
  array_state_t array_state;

  assign array_hold_set = array_reset || power_on_reset;

  always_ff @(posedge array_clk or posedge array_hold_set)
    if (array_hold_set)
      array_reset_held <= 1'b1;
    else if (array_state != ARRAY_RUN)
      array_reset_held <= 1'b0;

  // array handshake, cleared at power-on only
  (* async_reg = "true" *) logic [1:0] request_sync;
  (* async_reg = "true" *) logic [1:0] array_reset_sync;
  logic request_seen;
  logic array_reset_seen;
  logic array_run;
  logic array_active;
  logic array_open;
  logic array_clear;

  assign request_seen = request_sync[1];
  assign array_reset_seen = array_reset_sync[1];
  assign array_active = array_run && !array_reset_seen;
  assign array_open = array_active && !array_reset_held;
  assign array_clear = array_state != ARRAY_CLEAR && request_seen;
  assign crossing_clear = !array_open;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      request_sync <= '0;
      array_reset_sync <= '1;
      acknowledge <= 1'b0;
      need <= 1'b0;
      array_state <= ARRAY_RUN;
      array_run <= 1'b1;
    end else begin
      request_sync <= {request_sync[0], request};
      array_reset_sync <= {array_reset_sync[0], array_reset_held};

      case (array_state)
        // the ethernet side is in Clear and does not sample the pointers
        ARRAY_RUN:
          if (request_seen) begin
            acknowledge <= 1'b1;
            array_state <= ARRAY_CLEAR;
            array_run <= 1'b0;
          end else if (array_reset_seen) begin
            need <= 1'b1;
            array_state <= ARRAY_HOLD;
            array_run <= 1'b0;
          end

        ARRAY_HOLD:
          if (request_seen) begin
            need <= 1'b0;
            acknowledge <= 1'b1;
            array_state <= ARRAY_CLEAR;
          end

        ARRAY_CLEAR:
          if (!request_seen && !array_reset_seen) begin
            acknowledge <= 1'b0;
            array_state <= ARRAY_RUN;
            array_run <= 1'b1;
          end

        default: begin
          need <= 1'b1;
          array_state <= ARRAY_HOLD;
          array_run <= 1'b0;
        end
      endcase
    end

  // ethernet pointers seen on the array side, held at zero outside Run
  // The first stages sample on every edge, as on the ethernet side.
  (* async_reg = "true" *) pointer_t command_write_first;
  (* async_reg = "true" *) pointer_t command_count_first;
  (* async_reg = "true" *) pointer_t answer_read_first;
  (* async_reg = "true" *) pointer_t command_write_second;
  (* async_reg = "true" *) pointer_t command_count_second;
  (* async_reg = "true" *) pointer_t answer_read_second;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      command_write_first <= '0;
      command_count_first <= '0;
      answer_read_first <= '0;
    end else begin
      command_write_first <= command_write_gray;
      command_count_first <= command_count_gray;
      answer_read_first <= answer_read_gray;
    end

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      command_write_second <= '0;
      command_count_second <= '0;
      answer_read_second <= '0;
    end else if (!array_run) begin
      command_write_second <= '0;
      command_count_second <= '0;
      answer_read_second <= '0;
    end else begin
      command_write_second <= command_write_first;
      command_count_second <= command_count_first;
      answer_read_second <= answer_read_first;
    end

  // command read
  // Entries are offered only once the last entry of their command has been
  // written, so the executor never waits for the ethernet side in a command.
  logic        command_memory_valid;
  logic [35:0] command_memory_data;
  logic        command_head_valid;
  logic        command_open;
  logic        command_pop;
  logic        command_move;
  logic        command_read_enable;
  pointer_t    command_read_pointer;
  pointer_t    commands_taken;
  logic        command_pending;
  pointer_t    command_write_landed;
  pointer_t    command_read_code;
  pointer_t    command_read_code_plus;

  logic        command_offer;
  pointer_t    command_count_next;

  assign command_valid = array_open && command_head_valid && command_offer;
  assign command_pop = command_read && command_valid;
  assign command_move = command_memory_valid && (!command_head_valid || command_pop);
  assign command_read_enable = array_active && command_pending && (!command_memory_valid || command_move);

  always_ff @(posedge array_clk)
    if (command_read_enable)
      command_memory_data <= command_memory[command_read_pointer[ADDRESS_WIDTH-1:0]];

  always_ff @(posedge array_clk)
    if (command_move)
      command_head <= command_memory_data;

  // The offer (an open command, or a complete one not yet taken) is registered
  // from the next values of its terms, so the compare of the command counts is
  // not on the path into the executor. The pop selects between the compares.
  assign command_count_next = array_state != ARRAY_RUN ? '0 : from_gray(command_count_second);
  assign command_write_landed = array_run ? command_write_second : '0;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset)
      command_offer <= 1'b0;
    else if (array_clear)
      command_offer <= command_count_next != '0;
    else if (command_pop && command_head[35])
      command_offer <= command_count_next != commands_taken + 1'b1;
    else if (command_pop)
      command_offer <= 1'b1;
    else
      command_offer <= command_open || command_count_next != commands_taken;

  // pending entry, registered like the answer side's
  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset)
      command_pending <= 1'b0;
    else if (array_clear)
      command_pending <= command_write_landed != '0;
    else if (command_read_enable)
      command_pending <= command_write_landed != command_read_code_plus;
    else
      command_pending <= command_write_landed != command_read_code;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      command_read_code <= '0;
      command_read_code_plus <= to_gray(POINTER_WIDTH'(1));
    end else if (array_clear) begin
      command_read_code <= '0;
      command_read_code_plus <= to_gray(POINTER_WIDTH'(1));
    end else if (command_read_enable) begin
      command_read_code <= command_read_code_plus;
      command_read_code_plus <= to_gray(command_read_pointer + POINTER_WIDTH'(2));
    end

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      command_memory_valid <= 1'b0;
      command_head_valid <= 1'b0;
      command_open <= 1'b0;
      command_read_pointer <= '0;
      commands_taken <= '0;
      command_read_gray <= '0;
    end else if (array_clear) begin
      command_memory_valid <= 1'b0;
      command_head_valid <= 1'b0;
      command_open <= 1'b0;
      command_read_pointer <= '0;
      commands_taken <= '0;
      command_read_gray <= '0;
    end else begin
      if (command_read_enable) begin
        command_memory_valid <= 1'b1;
        command_read_pointer <= command_read_pointer + 1'b1;
      end else if (command_move)
        command_memory_valid <= 1'b0;
      if (command_move)
        command_head_valid <= 1'b1;
      else if (command_pop)
        command_head_valid <= 1'b0;
      if (command_pop) begin
        command_open <= !command_head[35];
        if (command_head[35])
          commands_taken <= commands_taken + 1'b1;
      end
      command_read_gray <= to_gray(command_read_pointer);
    end

  // answer write, delayed like the command write against the array reset
  logic               answer_take;
  logic [2:0]         answer_stage;
  logic [2:0][35:0]   answer_stage_entry;
  logic               answer_commit;
  pointer_t           answer_accept_count;
  pointer_t           answer_write_pointer;
  logic               answer_space;
  pointer_t           answer_read_landed;
  pointer_t           answer_accept_code;
  pointer_t           answer_accept_code_plus;

  assign answer_ready = array_open && answer_space;
  assign answer_take = answer_write && answer_ready;
  assign answer_commit = answer_stage[2] && array_active;

  always_ff @(posedge array_clk)
    answer_stage_entry <= {answer_stage_entry[1:0], answer_entry_in};

  // The FIFO is full when the accepted count leads the landed read pointer by
  // DEPTH, that is when the landed code equals the count's code with the code
  // of DEPTH added (Gray code is linear over XOR). The flag is loaded with that
  // compare for the next cycle, and the take only selects, so the subtraction
  // is not in the executor's write path.
  localparam pointer_t DEPTH_CODE = DEPTH ^ (DEPTH >> 1);

  assign answer_read_landed = array_run ? answer_read_second : '0;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset)
      answer_space <= 1'b1;
    else if (array_clear)
      answer_space <= answer_read_landed != DEPTH_CODE;
    else if (answer_take)
      answer_space <= answer_read_landed != (answer_accept_code_plus ^ DEPTH_CODE);
    else
      answer_space <= answer_read_landed != (answer_accept_code ^ DEPTH_CODE);

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      answer_accept_code <= '0;
      answer_accept_code_plus <= to_gray(POINTER_WIDTH'(1));
    end else if (array_clear) begin
      answer_accept_code <= '0;
      answer_accept_code_plus <= to_gray(POINTER_WIDTH'(1));
    end else if (answer_take) begin
      answer_accept_code <= answer_accept_code_plus;
      answer_accept_code_plus <= to_gray(answer_accept_count + POINTER_WIDTH'(2));
    end

  always_ff @(posedge array_clk)
    if (answer_commit)
      answer_memory[answer_write_pointer[ADDRESS_WIDTH-1:0]] <= answer_stage_entry[2];

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      answer_stage <= '0;
      answer_accept_count <= '0;
      answer_write_pointer <= '0;
      answer_write_gray <= '0;
    end else if (array_clear) begin
      answer_stage <= '0;
      answer_accept_count <= '0;
      answer_write_pointer <= '0;
      answer_write_gray <= '0;
    end else begin
      answer_stage <= array_active ? {answer_stage[1:0], answer_take} : 3'b000;
      if (answer_take)
        answer_accept_count <= answer_accept_count + 1'b1;
      if (answer_commit)
        answer_write_pointer <= answer_write_pointer + 1'b1;
      answer_write_gray <= to_gray(answer_write_pointer);
    end

endmodule
