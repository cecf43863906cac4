module command_engine #(
  parameter int HOST_HOLD_OFF_CYCLES = 2 ** 21
) (
  input  logic        ethernet_clk,
  input  logic        ethernet_reset,

  // request datagrams
  input  logic        request_start,
  input  logic        request_byte_valid,
  input  logic [7:0]  request_byte,
  input  logic        request_end,
  input  logic        request_good,
  input  logic [47:0] peer_mac,
  input  logic [31:0] peer_ip,
  input  logic [15:0] peer_port,

  // response datagram
  output logic        response_request,
  output logic [10:0] response_length,
  output logic [15:0] response_sum,
  output logic [47:0] response_mac,
  output logic [31:0] response_ip,
  output logic [15:0] response_port,
  input  logic [10:0] response_read_address,
  output logic [7:0]  response_read_data,
  input  logic        response_done,

  // crossing to the array domain
  output logic        command_write,
  output logic [35:0] command_entry,
  input  logic        command_ready,
  input  logic        answer_valid,
  input  logic [35:0] answer_entry,
  output logic        answer_read,
  input  logic        crossing_running,

  output logic        count_bad_request
);

  localparam logic [15:0] MAGIC = 16'h5542;
  localparam int MAXIMUM_WORDS = 362;
  localparam logic [7:0] OPCODE_REGISTER_WRITE = 8'h02;
  localparam logic [7:0] OPCODE_WEIGHT_WRITE = 8'h03;
  localparam logic [7:0] OPCODE_ACTIVATE = 8'h04;
  localparam logic [7:0] OPCODE_SNAPSHOT_ARM = 8'h05;
  localparam logic [7:0] OPCODE_STATUS = 8'h08;
  localparam logic [7:0] OPCODE_SCHEDULE_SWITCH = 8'h09;
  localparam logic [7:0] OPCODE_CLEAR_SWITCHES = 8'h0A;
  localparam logic [7:0] RESULT_REJECTED = 8'd1;
  localparam logic [7:0] RESULT_BAD_REQUEST = 8'd3;
  localparam logic [2:0] KIND_KEY = 3'd0;
  localparam logic [2:0] KIND_HEADER = 3'd1;
  localparam logic [2:0] KIND_ADDRESS = 3'd2;
  localparam logic [2:0] KIND_DATA = 3'd3;
  localparam logic [2:0] ANSWER_HEADER = 3'd0;
  localparam int HOLD_OFF_WIDTH = $clog2(HOST_HOLD_OFF_CYCLES + 2);

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    COPY,
    ANSWER,
    DRAIN,
    CACHE,
    PREPARE,
    SEND
  } state_t;

  state_t state;

  // response memory: two halves of 512 words, one holds the cached response
  // and the other takes the next request's data words and then its answer
  (* ram_style = "block" *) logic [31:0] memory [1024];
  logic        memory_write;
  logic [9:0]  memory_write_address;
  logic [31:0] memory_write_data;
  logic        memory_read;
  logic [9:0]  memory_read_address;
  logic [31:0] memory_read_data;

  always_ff @(posedge ethernet_clk)
    if (memory_write)
      memory[memory_write_address] <= memory_write_data;

  always_ff @(posedge ethernet_clk)
    if (memory_read)
      memory_read_data <= memory[memory_read_address];

  // hold-off after reset
  logic [HOLD_OFF_WIDTH-1:0] hold_off_count;

  always_ff @(posedge ethernet_clk or posedge ethernet_reset)
    if (ethernet_reset)
      hold_off_count <= HOLD_OFF_WIDTH'(HOST_HOLD_OFF_CYCLES);
    else if (hold_off_count != '0)
      hold_off_count <= hold_off_count - 1'b1;

  // request fields
  logic        receiving;
  logic [10:0] byte_count;
  logic [23:0] word_shift;
  logic [15:0] magic;
  logic [15:0] session;
  logic [15:0] sequence_number;
  logic [7:0]  opcode;
  logic [31:0] address;
  logic [15:0] word_count;
  logic        datagram_good;
  logic [15:0] carried;
  logic        request_valid;

  // held key and cached response
  logic        key_valid;
  logic [15:0] key_session;
  logic [15:0] key_sequence;
  logic        cache_half;
  logic [7:0]  cache_opcode;
  logic [7:0]  cache_result;
  logic [8:0]  cache_count;
  logic [26:0] cache_sum;

  // response being built or sent
  logic [15:0] response_session;
  logic [15:0] response_sequence;
  logic [7:0]  response_opcode;
  logic [7:0]  response_result;
  logic [15:0] response_expected;
  logic [8:0]  response_count;
  logic [26:0] response_data_sum;
  logic [27:0] sum_accumulator;
  logic [26:0] sum_term;
  logic [3:0]  sum_step;

  // command copy and answer
  logic        copying;
  logic        running;
  logic [1:0]  lead_count;
  logic [8:0]  fetch_index;
  logic        issue;
  logic        issue_lead;
  logic        issue_final;
  logic        issue_more;
  logic        issued_all;
  logic        stage_valid;
  logic        stage_data;
  logic        stage_last;
  logic [35:0] stage_entry;
  logic        push_valid;
  logic        push_data;
  logic        push_last;
  logic [35:0] push_entry;
  logic [31:0] push_word;
  logic        answer_taken;
  logic [35:0] answer_held;
  logic [7:0]  answer_result;
  logic [8:0]  answer_count;
  logic [26:0] answer_sum;
  logic [1:0]  drain_count;

  // checksum of the answer words, two stages behind the memory writes
  logic        sum_load;
  logic [31:0] sum_word;
  logic        half_valid;
  logic [16:0] half_sum;
  logic        staging_half;

  assign staging_half = !cache_half;

  // The header fields settle at byte 13 and the datagram ends at least four
  // cycles after its last byte, so these compares are registered ahead of CHECK.
  logic        header_ok;
  logic [17:0] expected_length;
  logic        same_session;
  logic        same_sequence;
  logic        next_sequence;
  logic        magic_ok;
  logic        short_datagram;
  logic        holding_off;
  logic [8:0]  final_index;
  logic        no_words;
  logic        length_ok;

  always_comb begin
    carried = 16'd0;
    if (opcode == OPCODE_REGISTER_WRITE || opcode == OPCODE_WEIGHT_WRITE || opcode == OPCODE_SNAPSHOT_ARM ||
        opcode == OPCODE_SCHEDULE_SWITCH)
      carried = word_count;
  end

  always_ff @(posedge ethernet_clk or posedge ethernet_reset)
    if (ethernet_reset) begin
      header_ok <= 1'b0;
      expected_length <= '0;
      same_session <= 1'b0;
      same_sequence <= 1'b0;
      next_sequence <= 1'b0;
      magic_ok <= 1'b0;
      short_datagram <= 1'b1;
      holding_off <= 1'b1;
      final_index <= '0;
      no_words <= 1'b1;
      length_ok <= 1'b0;
    end else begin
      header_ok <= opcode >= 8'h01 && opcode <= 8'h0A && word_count <= 16'(MAXIMUM_WORDS)
                   && (opcode != OPCODE_ACTIVATE || word_count == 16'd0)
                   && (opcode != OPCODE_STATUS || word_count == 16'd0)
                   && (opcode != OPCODE_SNAPSHOT_ARM || word_count == 16'd0 || word_count == 16'd2)
                   && (opcode != OPCODE_SCHEDULE_SWITCH || (word_count[0] == 1'b0 && word_count != 16'd0 &&
                                                            word_count <= 16'd32 && address[31:8] == 24'd0))
                   && (opcode != OPCODE_CLEAR_SWITCHES || (word_count == 16'd0 && address == 32'd0));
      expected_length <= 18'd16 + {carried, 2'b00};
      same_session <= session == key_session;
      same_sequence <= sequence_number == key_sequence;
      next_sequence <= sequence_number == key_sequence + 16'd1;
      magic_ok <= magic == MAGIC;
      short_datagram <= byte_count < 11'd16;
      holding_off <= hold_off_count != '0;
      final_index <= carried[8:0] - 9'd1;
      no_words <= carried[8:0] == 9'd0;
      length_ok <= 18'(byte_count) == expected_length;
    end

  // byte_count is final at least four cycles before CHECK, so the length
  // compare is registered too and only its flag reaches the CHECK decision
  assign request_valid = header_ok && length_ok;

  // Entries pass through a queue of four, so command_ready drives only the
  // queue pointers. An entry is issued two cycles before it is queued (the
  // memory word is registered on the way), and only while the queue can take
  // it even if nothing is written out meanwhile.
  logic [3:0][35:0] queue;
  logic [1:0]       queue_write_index;
  logic [1:0]       queue_read_index;
  logic [2:0]       queue_count;
  logic             queue_pop;
  logic [35:0]      queue_entry;

  assign issue_lead = lead_count != 2'd3;
  assign issued_all = !issue_more;
  assign issue_final = issue_lead ? lead_count == 2'd2 && no_words : fetch_index == final_index;
  assign issue = copying && issue_more && 4'(queue_count) + 4'(stage_valid) + 4'(push_valid) <= 4'd3;
  assign queue_entry = push_data ? {push_last, KIND_DATA, push_word} : push_entry;

  assign command_write = queue_count != 3'd0;
  assign command_entry = queue[queue_read_index];
  assign queue_pop = command_write && command_ready;

  always_ff @(posedge ethernet_clk)
    if (push_valid)
      queue[queue_write_index] <= queue_entry;

  // answers outside a command are stale and are discarded
  assign answer_read = answer_valid && !copying;

  // memory ports
  logic [8:0]  response_ahead;
  logic        request_word;
  logic        answer_word;

  assign request_word = state == IDLE && receiving && request_byte_valid && byte_count >= 11'd16
                        && byte_count[1:0] == 2'd3;
  assign answer_word = state == ANSWER && answer_taken && answer_held[34:32] != ANSWER_HEADER
                       && answer_count != 9'(MAXIMUM_WORDS);
  assign memory_write = request_word || answer_word;
  assign memory_write_address = state == IDLE ? {staging_half, byte_count[10:2] - 9'd4} : {staging_half, answer_count};
  assign memory_write_data = state == IDLE ? {word_shift, request_byte} : answer_held[31:0];

  assign memory_read = copying ? issue && !issue_lead : 1'b1;
  assign memory_read_address = copying ? {staging_half, fetch_index} : {cache_half, response_ahead};

  always_ff @(posedge ethernet_clk or posedge ethernet_reset)
    if (ethernet_reset) begin
      state <= IDLE;
      receiving <= 1'b0;
      byte_count <= '0;
      word_shift <= '0;
      magic <= '0;
      session <= '0;
      sequence_number <= '0;
      opcode <= '0;
      address <= '0;
      word_count <= '0;
      datagram_good <= 1'b0;
      key_valid <= 1'b0;
      key_session <= '0;
      key_sequence <= '0;
      cache_half <= 1'b0;
      cache_opcode <= '0;
      cache_result <= '0;
      cache_count <= '0;
      cache_sum <= '0;
      response_session <= '0;
      response_sequence <= '0;
      response_opcode <= '0;
      response_result <= '0;
      response_expected <= '0;
      response_count <= '0;
      response_data_sum <= '0;
      response_mac <= '0;
      response_ip <= '0;
      response_port <= '0;
      response_sum <= '0;
      response_length <= 11'd12;
      response_request <= 1'b0;
      sum_accumulator <= '0;
      sum_term <= '0;
      sum_step <= '0;
      copying <= 1'b0;
      running <= 1'b0;
      lead_count <= '0;
      fetch_index <= '0;
      issue_more <= 1'b0;
      stage_valid <= 1'b0;
      stage_data <= 1'b0;
      stage_last <= 1'b0;
      stage_entry <= '0;
      push_valid <= 1'b0;
      push_data <= 1'b0;
      push_last <= 1'b0;
      push_entry <= '0;
      push_word <= '0;
      queue_write_index <= '0;
      queue_read_index <= '0;
      queue_count <= '0;
      answer_taken <= 1'b0;
      answer_held <= '0;
      answer_result <= '0;
      answer_count <= '0;
      answer_sum <= '0;
      drain_count <= '0;
      sum_load <= 1'b0;
      sum_word <= '0;
      half_valid <= 1'b0;
      half_sum <= '0;
      count_bad_request <= 1'b0;
    end else begin
      count_bad_request <= 1'b0;

      // request datagram into the staging half
      if (request_start && state == IDLE) begin
        receiving <= 1'b1;
        byte_count <= '0;
      end
      if (receiving && request_byte_valid) begin
        byte_count <= byte_count + 11'd1;
        word_shift <= {word_shift[15:0], request_byte};
        case (byte_count)
          11'd0, 11'd1:   magic <= {magic[7:0], request_byte};
          11'd2, 11'd3:   session <= {session[7:0], request_byte};
          11'd4, 11'd5:   sequence_number <= {sequence_number[7:0], request_byte};
          11'd6:          opcode <= request_byte;
          11'd8, 11'd9, 11'd10, 11'd11:
                          address <= {address[23:0], request_byte};
          11'd12, 11'd13: word_count <= {word_count[7:0], request_byte};
          default: ;
        endcase
      end
      if (request_end && receiving) begin
        receiving <= 1'b0;
        datagram_good <= request_good;
        response_mac <= peer_mac;
        response_ip <= peer_ip;
        response_port <= peer_port;
        state <= CHECK;
      end

      running <= crossing_running;
      answer_taken <= answer_read;
      answer_held <= answer_entry;
      response_length <= 11'd12 + {response_count, 2'b00};

      sum_load <= answer_word;
      sum_word <= answer_held[31:0];
      half_valid <= sum_load;
      half_sum <= 17'(sum_word[31:16]) + 17'(sum_word[15:0]);
      if (half_valid)
        answer_sum <= answer_sum + 27'(half_sum);

      // copy pipeline: key, header and address, then the data words from the staging half
      stage_valid <= issue;
      if (issue) begin
        stage_data <= !issue_lead;
        stage_last <= issue_final;
        issue_more <= !issue_final;
        case (lead_count)
          2'd0: stage_entry <= {1'b0, KIND_KEY, session, sequence_number};
          2'd1: stage_entry <= {1'b0, KIND_HEADER, opcode, 8'h00, word_count};
          default: stage_entry <= {no_words, KIND_ADDRESS, address};
        endcase
        if (issue_lead)
          lead_count <= lead_count + 2'd1;
        else
          fetch_index <= fetch_index + 9'd1;
      end
      push_valid <= stage_valid;
      push_data <= stage_data;
      push_last <= stage_last;
      push_entry <= stage_entry;
      push_word <= memory_read_data;
      if (push_valid)
        queue_write_index <= queue_write_index + 2'd1;
      if (queue_pop)
        queue_read_index <= queue_read_index + 2'd1;
      queue_count <= queue_count + 3'(push_valid) - 3'(queue_pop);

      case (state)
        IDLE: ;

        CHECK: begin
          state <= IDLE;
          response_session <= session;
          response_sequence <= sequence_number;
          response_opcode <= opcode;
          response_expected <= key_valid ? key_sequence + 16'd1 : 16'd0;
          response_count <= '0;
          response_data_sum <= '0;
          sum_accumulator <= '0;
          sum_step <= '0;
          lead_count <= '0;
          fetch_index <= '0;
          issue_more <= 1'b1;
          if (!datagram_good || holding_off)
            state <= IDLE;
          else if (short_datagram || !magic_ok)
            count_bad_request <= 1'b1;
          else if (!request_valid) begin
            count_bad_request <= 1'b1;
            response_result <= RESULT_BAD_REQUEST;
            state <= PREPARE;
          end else if (key_valid && same_session && same_sequence) begin
            response_opcode <= cache_opcode;
            response_result <= cache_result;
            response_count <= cache_count;
            response_data_sum <= cache_sum;
            state <= PREPARE;
          end else if (!key_valid || !same_session || next_sequence) begin
            if (running) begin
              copying <= 1'b1;
              state <= COPY;
            end
          end else begin
            response_result <= RESULT_REJECTED;
            state <= PREPARE;
          end
        end

        // the last entry has been written out
        COPY:
          if (issued_all && !stage_valid && !push_valid && queue_count == 3'd1 && queue_pop) begin
            answer_count <= '0;
            answer_sum <= '0;
            copying <= 1'b0;
            state <= ANSWER;
          end

        ANSWER:
          if (answer_taken) begin
            if (answer_held[34:32] == ANSWER_HEADER)
              answer_result <= answer_held[31:24];
            else if (answer_count != 9'(MAXIMUM_WORDS))
              answer_count <= answer_count + 9'd1;
            if (answer_held[35]) begin
              drain_count <= '0;
              state <= DRAIN;
            end
          end

        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2)
            state <= CACHE;
        end

        CACHE: begin
          key_valid <= 1'b1;
          key_session <= session;
          key_sequence <= sequence_number;
          cache_half <= staging_half;
          cache_opcode <= opcode;
          cache_result <= answer_result;
          cache_count <= answer_count;
          cache_sum <= answer_sum;
          response_result <= answer_result;
          response_expected <= sequence_number + 16'd1;
          response_count <= answer_count;
          response_data_sum <= answer_sum;
          state <= PREPARE;
        end

        // each term is registered a step before it is added
        PREPARE: begin
          sum_step <= sum_step + 4'd1;
          case (sum_step)
            4'd0: sum_term <= 27'(MAGIC);
            4'd1: sum_term <= 27'(response_session);
            4'd2: sum_term <= 27'(response_sequence);
            4'd3: sum_term <= 27'({response_opcode, response_result});
            4'd4: sum_term <= 27'(response_expected);
            4'd5: sum_term <= 27'(response_count);
            4'd6: sum_term <= response_data_sum;
            default: sum_term <= '0;
          endcase
          case (sum_step)
            4'd0: ;
            4'd8: sum_accumulator <= 28'(sum_accumulator[15:0]) + 28'(sum_accumulator[27:16]);
            4'd9: begin
              response_sum <= sum_accumulator[15:0] + 16'(sum_accumulator[16]);
              response_request <= 1'b1;
              state <= SEND;
            end
            default: sum_accumulator <= sum_accumulator + 28'(sum_term);
          endcase
        end

        SEND:
          if (response_done) begin
            response_request <= 1'b0;
            state <= IDLE;
          end

        default:
          state <= IDLE;
      endcase

      // a reset of the crossing drops the command in flight and empties the queue
      if (!running && (copying || state == ANSWER)) begin
        copying <= 1'b0;
        stage_valid <= 1'b0;
        push_valid <= 1'b0;
        queue_write_index <= '0;
        queue_read_index <= '0;
        queue_count <= '0;
        state <= IDLE;
      end
    end

  // Response bytes come two cycles after their address. The transmitter reads
  // one byte per cycle in order, so the memory is read two bytes ahead of the
  // address and its word is registered before the byte is chosen.
  logic [10:0] response_address;
  logic [31:0] response_word;
  logic [7:0]  header_byte;

  // 16 bytes with the first in the top element, so that the inverted address indexes them
  logic [15:0][7:0] header_bytes;

  assign header_bytes = {MAGIC, response_session, response_sequence, response_opcode, response_result,
                         response_expected, 8'(response_count >> 8), response_count[7:0], 32'd0};
  assign header_byte = header_bytes[~response_address[3:0]];

  always_ff @(posedge ethernet_clk or posedge ethernet_reset)
    if (ethernet_reset) begin
      response_ahead <= '0;
      response_address <= '0;
      response_word <= '0;
      response_read_data <= '0;
    end else begin
      response_ahead <= 9'((response_read_address - 11'd10) >> 2);
      response_address <= response_read_address;
      response_word <= memory_read_data;
      if (response_address < 11'd12)
        response_read_data <= header_byte;
      else
        response_read_data <= response_word[8 * (3 - 32'(response_address[1:0])) +: 8];
    end

endmodule
