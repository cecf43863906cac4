`timescale 1ns / 1ps

module host_tb;

  localparam int HOLD_OFF = 3000;
  localparam logic [47:0] OWN_MAC = 48'h0255_4246_0001;
  localparam logic [31:0] OWN_IP = 32'hC0A8_0A02;
  localparam logic [47:0] HOST_MAC = 48'h0200_0000_0010;
  localparam logic [31:0] HOST_IP = 32'hC0A8_0A01;
  localparam logic [15:0] HOST_PORT = 16'd50000;
  localparam int COMMAND_PORT = 4950;
  localparam int SLOTS = 16;

  // checks
  typedef enum int {
    ARP_REPLY,
    ARP_IGNORED,
    ICMP_ECHO,
    DROP_DESTINATION,
    DROP_IPV4,
    DROP_PROTOCOL,
    DROP_UDP,
    CHECKSUM_ZERO,
    EXECUTE,
    COMMAND_ENTRIES,
    RESPONSE_FRAME,
    CACHE,
    REJECT,
    NEW_SESSION,
    BAD_REQUEST,
    HOLD_OFF_DROP,
    REPLAYED,
    STATUS,
    BUSY_DROP,
    CROSSING_RESET,
    MAXIMUM_PAYLOAD,
    READ_DATA,
    ARBITRATION,
    TRANSMIT_RULES,
    CASE_STALE_CHANGE,
    CASE_HOST_VIEW,
    CASE_OUTSTANDING_REJECTED,
    CASE_OTHER_OPCODE,
    CASE_REFUSAL,
    CASE_EXPECTED,
    CHECKS
  } check_t;

  string check_name [CHECKS] = '{
    "arp_reply", "arp_ignored", "icmp_echo", "drop_destination", "drop_ipv4", "drop_protocol", "drop_udp",
    "checksum_zero", "execute", "command_entries", "response_frame", "cache", "reject", "new_session",
    "bad_request", "hold_off", "replayed", "status", "busy_drop", "crossing_reset", "maximum_payload",
    "read_data", "arbitration", "transmit_rules", "case_stale_change", "case_host_view",
    "case_outstanding_rejected", "case_other_opcode", "case_refusal", "case_expected"};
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

  // clock and reset
  logic clk = 1'b0;
  logic ethernet_reset = 1'b1;

  always #4 clk = !clk;

  // device under test
  logic        rx_frame_ready;
  logic [10:0] rx_frame_length;
  logic [10:0] rx_read_address;
  logic [7:0]  rx_read_data;
  logic        rx_frame_release;
  logic        tx_request;
  logic [10:0] tx_length;
  logic [10:0] tx_read_address = '0;
  logic [7:0]  tx_read_data;
  logic        tx_done = 1'b0;
  logic        request_start;
  logic        request_byte_valid;
  logic [7:0]  request_byte;
  logic        request_end;
  logic        request_good;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic        response_request;
  logic [10:0] response_length;
  logic [15:0] response_sum;
  logic [47:0] response_mac;
  logic [31:0] response_ip;
  logic [15:0] response_port;
  logic [10:0] response_read_address;
  logic [7:0]  response_read_data;
  logic        response_done;
  logic        count_destination;
  logic        count_ipv4;
  logic        count_protocol;
  logic        count_udp;
  logic        count_bad_request;
  logic        command_write;
  logic [35:0] command_entry;
  logic        command_ready;
  logic        answer_valid;
  logic [35:0] answer_entry;
  logic        answer_read;
  logic        crossing_running = 1'b1;
  logic [7:0][31:0] host_counter;

  for (genvar i = 0; i < 8; i++) begin : counters
    assign host_counter[i] = 32'hC000_0000 + 32'(i * 16'h1111);
  end

  host_protocol protocol (
    .ethernet_clk         (clk),
    .ethernet_reset       (ethernet_reset),
    .host_mac             (OWN_MAC),
    .host_ip              (OWN_IP),
    .rx_frame_ready       (rx_frame_ready),
    .rx_frame_length      (rx_frame_length),
    .rx_read_address      (rx_read_address),
    .rx_read_data         (rx_read_data),
    .rx_frame_release     (rx_frame_release),
    .tx_request           (tx_request),
    .tx_length            (tx_length),
    .tx_read_address      (tx_read_address),
    .tx_read_data         (tx_read_data),
    .tx_done              (tx_done),
    .request_start        (request_start),
    .request_byte_valid   (request_byte_valid),
    .request_byte         (request_byte),
    .request_end          (request_end),
    .request_good         (request_good),
    .peer_mac             (peer_mac),
    .peer_ip              (peer_ip),
    .peer_port            (peer_port),
    .response_request     (response_request),
    .response_length      (response_length),
    .response_sum         (response_sum),
    .response_mac         (response_mac),
    .response_ip          (response_ip),
    .response_port        (response_port),
    .response_read_address(response_read_address),
    .response_read_data   (response_read_data),
    .response_done        (response_done),
    .count_destination    (count_destination),
    .count_ipv4           (count_ipv4),
    .count_protocol       (count_protocol),
    .count_udp            (count_udp)
  );

  command_engine #(
    .HOST_HOLD_OFF_CYCLES(HOLD_OFF)
  ) engine (
    .ethernet_clk         (clk),
    .ethernet_reset       (ethernet_reset),
    .request_start        (request_start),
    .request_byte_valid   (request_byte_valid),
    .request_byte         (request_byte),
    .request_end          (request_end),
    .request_good         (request_good),
    .peer_mac             (peer_mac),
    .peer_ip              (peer_ip),
    .peer_port            (peer_port),
    .response_request     (response_request),
    .response_length      (response_length),
    .response_sum         (response_sum),
    .response_mac         (response_mac),
    .response_ip          (response_ip),
    .response_port        (response_port),
    .response_read_address(response_read_address),
    .response_read_data   (response_read_data),
    .response_done        (response_done),
    .command_write        (command_write),
    .command_entry        (command_entry),
    .command_ready        (command_ready),
    .answer_valid         (answer_valid),
    .answer_entry         (answer_entry),
    .answer_read          (answer_read),
    .crossing_running     (crossing_running),
    .count_bad_request    (count_bad_request)
  );

  // drop counts seen at the pulses
  int destination_drops = 0;
  int ipv4_drops = 0;
  int protocol_drops = 0;
  int udp_drops = 0;

  always @(posedge clk) begin
    destination_drops <= destination_drops + int'(count_destination);
    ipv4_drops <= ipv4_drops + int'(count_ipv4);
    protocol_drops <= protocol_drops + int'(count_protocol);
    udp_drops <= udp_drops + int'(count_udp) + int'(count_bad_request);
  end

  // receive buffer stand-in: whole frames, read one cycle after the address
  logic [7:0] receive_store [SLOTS * 2048];
  int receive_lengths [SLOTS];
  int receive_head = 0;
  int receive_tail = 0;

  // Icarus does not follow array words in continuous assignments, so the
  // outputs of the stand-ins are refreshed on the falling edge
  always @(negedge clk) begin
    rx_frame_ready = receive_head != receive_tail;
    rx_frame_length = 11'(receive_lengths[receive_head % SLOTS]);
  end

  always @(posedge clk) begin
    rx_read_data <= receive_store[(receive_head % SLOTS) * 2048 + int'(rx_read_address)];
    if (rx_frame_release && rx_frame_ready)
      receive_head <= receive_head + 1;
  end

  // frame under construction
  logic [7:0] frame [2048];
  int frame_length;

  task automatic push_frame();
    if (receive_tail - receive_head >= SLOTS) begin
      $display("FAIL testbench: receive stand-in full");
      $finish;
    end
    for (int i = 0; i < frame_length; i++)
      receive_store[(receive_tail % SLOTS) * 2048 + i] = frame[i];
    receive_lengths[receive_tail % SLOTS] = frame_length;
    receive_tail = receive_tail + 1;
  endtask

  // transmitter stand-in: a preamble's worth of delay, one byte per cycle, data taken a cycle after the address
  logic [7:0] transmit_store [SLOTS * 2048];
  int transmit_lengths [SLOTS];
  int transmit_head = 0;
  int transmit_tail = 0;
  int transmit_gap = 8;
  int frames_sent = 0;

  initial begin : transmitter
    int length;
    int base;
    forever begin
      @(posedge clk);
      if (tx_request && !ethernet_reset) begin
        length = int'(tx_length);
        base = (transmit_tail % SLOTS) * 2048;
        check(TRANSMIT_RULES, length >= 14 && length <= 1518, $sformatf("transmit length %0d", length));
        repeat (transmit_gap) @(posedge clk);
        // The address changes and the data is taken on falling edges, so the
        // order of the testbench and the design at a rising edge cannot matter.
        for (int c = 0; c <= length; c++) begin
          @(negedge clk);
          if (c >= 1)
            transmit_store[base + c - 1] = tx_read_data;
          if (c < length)
            tx_read_address = 11'(c);
          check(TRANSMIT_RULES, tx_request === 1'b1 || ethernet_reset, "transmit request dropped before done");
        end
        @(negedge clk);
        tx_done = 1'b1;
        @(negedge clk);
        tx_done = 1'b0;
        if (!ethernet_reset) begin
          transmit_lengths[transmit_tail % SLOTS] = length;
          transmit_tail = transmit_tail + 1;
          frames_sent++;
        end
        // interframe gap
        repeat (12) @(posedge clk);
      end
    end
  end

  // frame taken from the transmitter
  logic [7:0] reply [2048];
  int reply_length;

  task automatic take_reply(output bit found, input int wait_cycles);
    found = 0;
    for (int c = 0; c < wait_cycles && transmit_head == transmit_tail; c++)
      @(posedge clk);
    if (transmit_head != transmit_tail) begin
      reply_length = transmit_lengths[transmit_head % SLOTS];
      for (int i = 0; i < reply_length; i++)
        reply[i] = transmit_store[(transmit_head % SLOTS) * 2048 + i];
      transmit_head = transmit_head + 1;
      found = 1;
    end
  endtask

  // crossing and array stand-in
  logic [35:0] entries [512];
  int entry_count = 0;
  logic [35:0] answers [1024];
  int          answer_head = 0;
  int          answer_tail = 0;
  logic [31:0] registers [256];
  logic        active_bank = 1'b0;
  logic [1:0]  bank_value = 2'b00;
  logic        array_key_valid = 1'b0;
  logic [31:0] array_key = '0;
  int          executions = 0;
  int          answer_delay = 4;
  int          ready_pattern = 0;
  logic [35:0] last_command [512];
  int          last_command_length = 0;
  bit          toggle_activation = 0;
  int          execute_countdown = -1;
  int          cycle = 0;

  always @(negedge clk)
    command_ready = crossing_running && !(ready_pattern != 0 && cycle % ready_pattern == 1);
  always @(negedge clk) begin
    answer_valid = crossing_running && answer_head != answer_tail;
    answer_entry = answers[answer_head % 1024];
  end

  // host model state, used by the case replay
  bit          host_waiting = 0;
  logic [15:0] host_session = 0;
  logic [15:0] host_sequence = 0;
  int          host_opcode = 0;
  int          host_bank = 0;
  bit          host_executed = 0;
  bit          session_started = 0;
  bit          belief_known = 0;
  logic        belief_active = 0;

  task automatic execute_command();
    logic [15:0] session;
    logic [15:0] sequence_number;
    logic [7:0]  opcode;
    logic [31:0] address;
    int          count;
    bit          replay;
    logic [7:0]  result;
    logic        active_before;
    logic [1:0]  value_before;
    int          words;
    logic [31:0] word;

    session = last_command[0][31:16];
    sequence_number = last_command[0][15:0];
    opcode = last_command[1][31:24];
    count = int'(last_command[1][15:0]);
    address = last_command[2][31:0];
    replay = array_key_valid && array_key == last_command[0][31:0];
    array_key_valid = 1'b1;
    array_key = last_command[0][31:0];
    result = replay ? 8'd4 : 8'd0;
    active_before = active_bank;
    value_before = bank_value;
    executions++;
    words = 0;

    case (opcode)
      8'h02, 8'h03:
        for (int i = 0; i < count; i++) begin
          if (opcode == 8'h02)
            registers[(int'(address) + i) % 256] = last_command[3 + i][31:0];
          else if (address[31] == active_bank)
            result = replay ? 8'd4 : 8'd2;
          else
            bank_value[address[31]] = last_command[3 + i][0];
        end
      8'h04:
        active_bank = toggle_activation ? !active_bank : address[0];
      8'h01, 8'h06, 8'h07:
        words = count;
      8'h08:
        words = 14;
      default: ;
    endcase

    // the check of the command protocol model's order rule
    if (host_waiting && !host_executed && session == host_session && sequence_number == host_sequence) begin
      host_executed = 1;
      session_started = 1;
      check(CASE_STALE_CHANGE, 1'b1, "");
    end else if (session == host_session || session_started)
      check(CASE_STALE_CHANGE, active_bank == active_before && bank_value == value_before,
            $sformatf("command %0d:%0d changed the array state", session, sequence_number));

    answers[answer_tail % 1024] = {words == 0, 3'd0, result, 8'h00, 16'(words)};
    answer_tail = answer_tail + 1;
    for (int i = 0; i < words; i++) begin
      word = opcode == 8'h01 ? registers[(int'(address) + i) % 256] :
             opcode == 8'h08 && i >= 6 ? host_counter[i - 6] : 32'h5000_0000 + 32'(i);
      answers[answer_tail % 1024] = {i == words - 1, 3'd3, word};
      answer_tail = answer_tail + 1;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!crossing_running) begin
      entry_count = 0;
      execute_countdown = -1;
      answer_head = answer_tail;
    end else begin
      if (answer_read && answer_valid)
        answer_head = answer_head + 1;
      if (command_write && command_ready) begin
        entries[entry_count] = command_entry;
        entry_count = entry_count + 1;
        if (command_entry[35]) begin
          for (int i = 0; i < entry_count; i++)
            last_command[i] = entries[i];
          last_command_length = entry_count;
          entry_count = 0;
          execute_countdown = answer_delay;
        end
      end
      if (execute_countdown == 0)
        execute_command();
      if (execute_countdown >= 0)
        execute_countdown = execute_countdown - 1;
    end
  end

  // frame building
  logic [7:0] payload [2048];
  int payload_length;
  logic [31:0] words [512];

  task automatic put16(input int at, input logic [15:0] value);
    frame[at] = value[15:8];
    frame[at + 1] = value[7:0];
  endtask

  task automatic put32(input int at, input logic [31:0] value);
    put16(at, value[31:16]);
    put16(at + 2, value[15:0]);
  endtask

  task automatic put48(input int at, input logic [47:0] value);
    put16(at, value[47:32]);
    put32(at + 2, value[31:0]);
  endtask

  function automatic logic [31:0] byte_sum(input int first, input int count, input bit from_reply);
    logic [31:0] sum;
    logic [7:0] value;
    sum = 0;
    for (int i = 0; i < count; i++) begin
      value = from_reply ? reply[first + i] : frame[first + i];
      sum += (i % 2 == 0) ? {16'd0, value, 8'd0} : {24'd0, value};
    end
    return sum;
  endfunction

  function automatic logic [15:0] fold(input logic [31:0] sum);
    sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return sum[15:0];
  endfunction

  task automatic build_ethernet(input logic [47:0] destination, input logic [47:0] source, input logic [15:0] ethertype);
    put48(0, destination);
    put48(6, source);
    put16(12, ethertype);
  endtask

  task automatic build_ipv4(input logic [31:0] source, input logic [31:0] destination, input logic [7:0] protocol,
                            input int ip_payload_length);
    frame[14] = 8'h45;
    frame[15] = 8'h00;
    put16(16, 16'(20 + ip_payload_length));
    put16(18, 16'h1234);
    put16(20, 16'h4000);
    frame[22] = 8'd64;
    frame[23] = protocol;
    put16(24, 16'h0000);
    put32(26, source);
    put32(30, destination);
    put16(24, ~fold(byte_sum(14, 20, 0)));
    frame_length = 34 + ip_payload_length;
  endtask

  task automatic pad();
    for (int i = frame_length; i < 60; i++)
      frame[i] = 8'h00;
    if (frame_length < 60)
      frame_length = 60;
  endtask

  task automatic build_udp(input logic [15:0] source_port, input logic [15:0] destination_port);
    logic [31:0] sum;
    build_ethernet(OWN_MAC, HOST_MAC, 16'h0800);
    build_ipv4(HOST_IP, OWN_IP, 8'd17, 8 + payload_length);
    put16(34, source_port);
    put16(36, destination_port);
    put16(38, 16'(8 + payload_length));
    put16(40, 16'h0000);
    for (int i = 0; i < payload_length; i++)
      frame[42 + i] = payload[i];
    sum = byte_sum(26, 8, 0) + 32'd17 + 32'(8 + payload_length) + byte_sum(34, 8 + payload_length, 0);
    put16(40, ~fold(sum) == 16'h0000 ? 16'hFFFF : ~fold(sum));
  endtask

  task automatic build_request(input logic [15:0] session, input logic [15:0] sequence_number,
                               input logic [7:0] opcode, input logic [31:0] address, input int count,
                               input int carried);
    payload[0] = 8'h55;
    payload[1] = 8'h42;
    payload[2] = session[15:8];
    payload[3] = session[7:0];
    payload[4] = sequence_number[15:8];
    payload[5] = sequence_number[7:0];
    payload[6] = opcode;
    payload[7] = 8'h00;
    {payload[8], payload[9], payload[10], payload[11]} = address;
    {payload[12], payload[13]} = 16'(count);
    payload[14] = 8'h00;
    payload[15] = 8'h00;
    for (int i = 0; i < carried; i++)
      {payload[16 + 4 * i], payload[17 + 4 * i], payload[18 + 4 * i], payload[19 + 4 * i]} = words[i];
    payload_length = 16 + 4 * carried;
    build_udp(HOST_PORT, 16'(COMMAND_PORT));
  endtask

  // Requests are built and responses taken in processes of their own, and the
  // tests only hand the arguments over. Inlined at every call, these tasks make
  // one coroutine of 84,000 lines in the Verilator build, which takes the C++
  // compiler several minutes.
  logic [15:0] send_session;
  logic [15:0] send_sequence;
  logic [7:0]  send_opcode;
  logic [31:0] send_address;
  int          send_count;
  int          sends_asked = 0;
  int          sends_done = 0;

  task automatic send_request(input logic [15:0] session, input logic [15:0] sequence_number,
                              input logic [7:0] opcode, input logic [31:0] address, input int count);
    send_session = session;
    send_sequence = sequence_number;
    send_opcode = opcode;
    send_address = address;
    send_count = count;
    sends_asked++;
    wait (sends_done == sends_asked);
  endtask

  initial
    forever begin
      wait (sends_done != sends_asked);
      build_request(send_session, send_sequence, send_opcode, send_address, send_count,
                    send_opcode == 8'h02 || send_opcode == 8'h03 || send_opcode == 8'h05 ? send_count : 0);
      pad();
      push_frame();
      sends_done++;
    end

  // response decoding
  logic [15:0] response_session_seen;
  logic [15:0] response_sequence_seen;
  logic [7:0]  response_opcode_seen;
  logic [7:0]  response_result_seen;
  logic [15:0] response_expected_seen;
  int          response_count_seen;
  logic [31:0] response_words [512];

  function automatic logic [15:0] reply16(input int at);
    return {reply[at], reply[at + 1]};
  endfunction

  function automatic logic [31:0] reply32(input int at);
    return {reply16(at), reply16(at + 2)};
  endfunction

  function automatic logic [47:0] reply48(input int at);
    return {reply16(at), reply32(at + 2)};
  endfunction

  task automatic decode_response(input check_t which);
    int total;
    int udp_length;
    logic [31:0] sum;
    bit ok;
    total = int'(reply16(16));
    udp_length = int'(reply16(38));
    ok = reply48(0) == HOST_MAC && reply48(6) == OWN_MAC && reply16(12) == 16'h0800 && reply[14] == 8'h45
         && fold(byte_sum(14, 20, 1)) == 16'hFFFF && reply32(26) == OWN_IP && reply32(30) == HOST_IP
         && reply[23] == 8'd17 && reply16(20) == 16'h4000 && total == reply_length - 14 && udp_length == total - 20
         && reply16(34) == 16'(COMMAND_PORT) && reply16(36) == HOST_PORT && reply16(42) == 16'h5542;
    sum = byte_sum(26, 8, 1) + 32'd17 + 32'(udp_length) + byte_sum(34, udp_length, 1);
    check(which, ok, "response headers");
    check(RESPONSE_FRAME, ok && reply16(40) != 16'h0000 && fold(sum) == 16'hFFFF,
          $sformatf("response frame headers or UDP checksum (sum %h)", fold(sum)));
    response_session_seen = reply16(44);
    response_sequence_seen = reply16(46);
    response_opcode_seen = reply[48];
    response_result_seen = reply[49];
    response_expected_seen = reply16(50);
    response_count_seen = int'(reply16(52));
    check(RESPONSE_FRAME, udp_length == 8 + 12 + 4 * response_count_seen, "response length against word count");
    for (int i = 0; i < response_count_seen && i < 512; i++)
      response_words[i] = reply32(54 + 4 * i);
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // wait until every frame is parsed, the engine is idle and nothing is in transmission
  bit settled;

  task automatic quiet();
    int calm;
    calm = 0;
    settled = 0;
    for (int c = 0; c < 100000 && calm < 40; c++) begin
      @(posedge clk);
      if (receive_head == receive_tail && !tx_request && !response_request && execute_countdown < 0
          && answer_head == answer_tail && engine.state == 0 && protocol.rx_state == 0)
        calm++;
      else
        calm = 0;
    end
    settled = calm >= 40;
  endtask

  check_t      expect_check;
  logic [15:0] expect_session;
  logic [15:0] expect_sequence;
  logic [7:0]  expect_opcode;
  logic [7:0]  expect_result;
  logic [15:0] expect_expected;
  int          expect_count;
  string       expect_what;
  int          expects_asked = 0;
  int          expects_done = 0;

  task automatic expect_response(input check_t which, input logic [15:0] session, input logic [15:0] sequence_number,
                                 input logic [7:0] opcode, input logic [7:0] result, input logic [15:0] expected,
                                 input int count, input string what);
    expect_check = which;
    expect_session = session;
    expect_sequence = sequence_number;
    expect_opcode = opcode;
    expect_result = result;
    expect_expected = expected;
    expect_count = count;
    expect_what = what;
    expects_asked++;
    wait (expects_done == expects_asked);
  endtask

  initial
    forever begin
      bit found;
      wait (expects_done != expects_asked);
      take_reply(found, 20000);
      check(expect_check, found, {expect_what, ": no response"});
      if (found) begin
        decode_response(expect_check);
        check(expect_check, response_session_seen == expect_session && response_sequence_seen == expect_sequence
                            && response_opcode_seen == expect_opcode && response_result_seen == expect_result
                            && response_expected_seen == expect_expected && response_count_seen == expect_count,
              $sformatf("%s: response %0d:%0d opcode %0d result %0d expected %0d n %0d", expect_what,
                        response_session_seen, response_sequence_seen, response_opcode_seen, response_result_seen,
                        response_expected_seen, response_count_seen));
      end
      expects_done++;
    end

  task automatic expect_silence(input check_t which, input string what);
    bit found;
    quiet();
    check(which, settled, {what, ": the port did not return to idle"});
    take_reply(found, 1);
    check(which, !found, {what, ": unexpected frame sent"});
  endtask

  task automatic port_reset();
    ethernet_reset = 1'b1;
    settle(3);
    ethernet_reset = 1'b0;
    transmit_head = transmit_tail;
  endtask

  task automatic wait_hold_off();
    wait (engine.hold_off_count == 0);
    settle(2);
  endtask

  // directed tests
  task automatic test_arp();
    bit found;
    // request for the own address
    build_ethernet(48'hFFFF_FFFF_FFFF, HOST_MAC, 16'h0806);
    put16(14, 16'h0001);
    put16(16, 16'h0800);
    frame[18] = 8'd6;
    frame[19] = 8'd4;
    put16(20, 16'h0001);
    put48(22, HOST_MAC);
    put32(28, HOST_IP);
    put48(32, 48'h0);
    put32(38, OWN_IP);
    frame_length = 42;
    pad();
    push_frame();
    take_reply(found, 5000);
    check(ARP_REPLY, found, "no ARP reply");
    if (found)
      check(ARP_REPLY, reply_length == 42 && reply48(0) == HOST_MAC && reply48(6) == OWN_MAC
                       && reply16(12) == 16'h0806 && reply16(14) == 16'h0001 && reply16(16) == 16'h0800
                       && reply[18] == 8'd6 && reply[19] == 8'd4 && reply16(20) == 16'h0002
                       && reply48(22) == OWN_MAC && reply32(28) == OWN_IP && reply48(32) == HOST_MAC
                       && reply32(38) == HOST_IP, "ARP reply fields");

    // request for another address, and a reply: no answer, no count
    put32(38, OWN_IP + 1);
    push_frame();
    put32(38, OWN_IP);
    put16(20, 16'h0002);
    push_frame();
    expect_silence(ARP_IGNORED, "ARP for another address or ARP reply");
    check(ARP_IGNORED, destination_drops + ipv4_drops + protocol_drops + udp_drops == 0, "ARP counted as a drop");
  endtask

  task automatic build_echo(input logic [47:0] destination, input int data_length, input logic [7:0] seed);
    logic [31:0] sum;
    build_ethernet(destination, HOST_MAC, 16'h0800);
    build_ipv4(HOST_IP, OWN_IP, 8'd1, 8 + data_length);
    frame[34] = 8'd8;
    frame[35] = 8'd0;
    put16(36, 16'h0000);
    put16(38, 16'hBEEF);
    put16(40, 16'(seed));
    for (int i = 0; i < data_length; i++)
      frame[42 + i] = 8'(i * 7) ^ seed;
    sum = byte_sum(34, 8 + data_length, 0);
    put16(36, ~fold(sum));
  endtask

  task automatic test_icmp();
    bit found;
    bit ok;
    int sizes [4] = '{0, 56, 1472, 1476};
    foreach (sizes[k]) begin
      build_echo(k == 1 ? 48'hFFFF_FFFF_FFFF : OWN_MAC, sizes[k], 8'(k + 3));
      pad();
      push_frame();
      take_reply(found, 20000);
      check(ICMP_ECHO, found, $sformatf("no echo reply to %0d bytes", sizes[k]));
      if (found) begin
        ok = reply_length == 42 + sizes[k] && reply48(0) == HOST_MAC && reply48(6) == OWN_MAC
             && reply16(12) == 16'h0800 && fold(byte_sum(14, 20, 1)) == 16'hFFFF && reply32(26) == OWN_IP
             && reply32(30) == HOST_IP && reply[23] == 8'd1 && int'(reply16(16)) == 28 + sizes[k]
             && reply[34] == 8'd0 && reply[35] == 8'd0 && reply16(38) == 16'hBEEF && reply16(40) == 16'(k + 3)
             && fold(byte_sum(34, 8 + sizes[k], 1)) == 16'hFFFF;
        for (int i = 0; i < sizes[k]; i++)
          ok = ok && reply[42 + i] == (8'(i * 7) ^ 8'(k + 3));
        check(ICMP_ECHO, ok, $sformatf("echo reply to %0d bytes", sizes[k]));
      end
    end
  endtask

  task automatic count_drop(input check_t which, input string what, input int destination, input int ipv4,
                            input int protocol_count, input int udp);
    int destination_before;
    int ipv4_before;
    int protocol_before;
    int udp_before;
    destination_before = destination_drops;
    ipv4_before = ipv4_drops;
    protocol_before = protocol_drops;
    udp_before = udp_drops;
    pad();
    push_frame();
    expect_silence(which, what);
    check(which, destination_drops - destination_before == destination && ipv4_drops - ipv4_before == ipv4
                 && protocol_drops - protocol_before == protocol_count && udp_drops - udp_before == udp,
          $sformatf("%s counted as %0d %0d %0d %0d", what, destination_drops - destination_before,
                    ipv4_drops - ipv4_before, protocol_drops - protocol_before, udp_drops - udp_before));
  endtask

  task automatic test_drops();
    int executions_before;
    executions_before = executions;

    build_echo(48'h0255_4246_0002, 8, 8'h11);
    count_drop(DROP_DESTINATION, "other destination MAC", 1, 0, 0, 0);
    build_echo(48'h0100_5E00_0001, 8, 8'h11);
    count_drop(DROP_DESTINATION, "multicast destination MAC", 1, 0, 0, 0);

    build_echo(OWN_MAC, 8, 8'h12);
    frame[25] = frame[25] ^ 8'h01;
    count_drop(DROP_IPV4, "IPv4 header checksum", 0, 1, 0, 0);
    build_echo(OWN_MAC, 8, 8'h12);
    frame[14] = 8'h65;
    put16(24, 16'h0000);
    put16(24, ~fold(byte_sum(14, 20, 0)));
    count_drop(DROP_IPV4, "IP version 6", 0, 1, 0, 0);
    build_echo(OWN_MAC, 8, 8'h12);
    frame[14] = 8'h46;
    put16(24, 16'h0000);
    put16(24, ~fold(byte_sum(14, 20, 0)));
    count_drop(DROP_IPV4, "IHL 6", 0, 1, 0, 0);
    build_echo(OWN_MAC, 8, 8'h12);
    put16(20, 16'h2000);
    put16(24, 16'h0000);
    put16(24, ~fold(byte_sum(14, 20, 0)));
    count_drop(DROP_IPV4, "more fragments", 0, 1, 0, 0);
    build_echo(OWN_MAC, 8, 8'h12);
    put16(20, 16'h0001);
    put16(24, 16'h0000);
    put16(24, ~fold(byte_sum(14, 20, 0)));
    count_drop(DROP_IPV4, "fragment offset", 0, 1, 0, 0);
    build_echo(OWN_MAC, 8, 8'h12);
    put16(16, 16'd100);
    put16(24, 16'h0000);
    put16(24, ~fold(byte_sum(14, 20, 0)));
    count_drop(DROP_IPV4, "total length beyond the frame", 0, 1, 0, 0);
    build_echo(OWN_MAC, 8, 8'h12);
    put32(30, OWN_IP + 1);
    put16(24, 16'h0000);
    put16(24, ~fold(byte_sum(14, 20, 0)));
    count_drop(DROP_IPV4, "other destination IP", 0, 1, 0, 0);

    build_echo(OWN_MAC, 8, 8'h13);
    put16(12, 16'h86DD);
    count_drop(DROP_PROTOCOL, "EtherType IPv6", 0, 0, 1, 0);
    build_echo(OWN_MAC, 8, 8'h13);
    frame[23] = 8'd6;
    put16(24, 16'h0000);
    put16(24, ~fold(byte_sum(14, 20, 0)));
    count_drop(DROP_PROTOCOL, "protocol TCP", 0, 0, 1, 0);
    build_echo(OWN_MAC, 8, 8'h13);
    frame[34] = 8'd13;
    put16(36, 16'h0000);
    put16(36, ~fold(byte_sum(34, 16, 0)));
    count_drop(DROP_PROTOCOL, "ICMP timestamp", 0, 0, 1, 0);
    build_echo(OWN_MAC, 8, 8'h13);
    frame[45] = frame[45] ^ 8'h40;
    count_drop(DROP_PROTOCOL, "ICMP checksum", 0, 0, 1, 0);
    build_request(16'h0007, 16'h0001, 8'h08, 0, 0, 0);
    build_udp(HOST_PORT, 16'd4951);
    count_drop(DROP_PROTOCOL, "UDP port 4951", 0, 0, 1, 0);

    build_request(16'h0007, 16'h0001, 8'h08, 0, 0, 0);
    frame[50] = frame[50] ^ 8'h01;
    count_drop(DROP_UDP, "UDP checksum", 0, 0, 0, 1);
    build_request(16'h0007, 16'h0001, 8'h08, 0, 0, 0);
    put16(38, 16'd20);
    put16(40, 16'h0000);
    count_drop(DROP_UDP, "UDP length", 0, 0, 0, 1);
    build_request(16'h0007, 16'h0001, 8'h08, 0, 0, 0);
    payload[0] = 8'h54;
    build_udp(HOST_PORT, 16'(COMMAND_PORT));
    count_drop(DROP_UDP, "magic", 0, 0, 0, 1);
    payload_length = 12;
    build_udp(HOST_PORT, 16'(COMMAND_PORT));
    count_drop(DROP_UDP, "payload shorter than a request header", 0, 0, 0, 1);
    build_echo(OWN_MAC, 0, 8'h14);
    frame[23] = 8'd17;
    put16(16, 16'd24);
    put16(24, 16'h0000);
    put16(24, ~fold(byte_sum(14, 20, 0)));
    count_drop(DROP_UDP, "IP datagram too short for UDP", 0, 0, 0, 1);

    check(DROP_UDP, executions == executions_before, "a dropped datagram reached the array");
  endtask

  task automatic check_entries(input logic [15:0] session, input logic [15:0] sequence_number,
                               input logic [7:0] opcode, input logic [31:0] address, input int count,
                               input int carried);
    bit ok;
    ok = last_command_length == 3 + carried
         && last_command[0] == {1'b0, 3'd0, session, sequence_number}
         && last_command[1] == {1'b0, 3'd1, opcode, 8'h00, 16'(count)}
         && last_command[2] == {carried == 0, 3'd2, address};
    for (int i = 0; i < carried; i++)
      ok = ok && last_command[3 + i] == {i == carried - 1, 3'd3, words[i]};
    check(COMMAND_ENTRIES, ok, $sformatf("entries of command %0d:%0d opcode %0d (%0d entries)", session,
                                         sequence_number, opcode, last_command_length));
  endtask

  task automatic test_commands();
    int executions_before;

    // execute, then the cache
    for (int i = 0; i < 4; i++)
      words[i] = 32'hA000_0000 + 32'(i);
    executions_before = executions;
    send_request(16'h1234, 16'd100, 8'h02, 32'h10, 4);
    expect_response(EXECUTE, 16'h1234, 16'd100, 8'h02, 8'd0, 16'd101, 0, "register write");
    check(EXECUTE, executions == executions_before + 1 && registers[16'h13] == 32'hA000_0003,
          "register write executed once");
    check_entries(16'h1234, 16'd100, 8'h02, 32'h10, 4, 4);
    send_request(16'h1234, 16'd100, 8'h02, 32'h10, 4);
    expect_response(CACHE, 16'h1234, 16'd100, 8'h02, 8'd0, 16'd101, 0, "repeated register write");
    quiet();
    check(CACHE, executions == executions_before + 1, "a repeated request was executed");

    // read data and its cached copy
    send_request(16'h1234, 16'd101, 8'h01, 32'h10, 4);
    expect_response(READ_DATA, 16'h1234, 16'd101, 8'h01, 8'd0, 16'd102, 4, "register read");
    check(READ_DATA, response_words[0] == 32'hA000_0000 && response_words[3] == 32'hA000_0003, "read data");
    check_entries(16'h1234, 16'd101, 8'h01, 32'h10, 4, 0);
    registers[16'h10] = 32'h0;
    send_request(16'h1234, 16'd101, 8'h01, 32'h10, 4);
    expect_response(CACHE, 16'h1234, 16'd101, 8'h01, 8'd0, 16'd102, 4, "repeated register read");
    check(CACHE, response_words[0] == 32'hA000_0000 && response_words[3] == 32'hA000_0003, "cached read data");

    // sequence rules
    executions_before = executions;
    send_request(16'h1234, 16'd103, 8'h04, 32'h1, 0);
    expect_response(REJECT, 16'h1234, 16'd103, 8'h04, 8'd1, 16'd102, 0, "sequence last + 2");
    send_request(16'h1234, 16'd100, 8'h04, 32'h1, 0);
    expect_response(REJECT, 16'h1234, 16'd100, 8'h04, 8'd1, 16'd102, 0, "sequence last - 1");
    quiet();
    check(REJECT, executions == executions_before, "a rejected request was executed");
    send_request(16'h1234, 16'd101, 8'h01, 32'h10, 4);
    expect_response(REJECT, 16'h1234, 16'd101, 8'h01, 8'd0, 16'd102, 4, "cache kept after rejections");
    send_request(16'h4321, 16'd7, 8'h04, 32'h1, 0);
    expect_response(NEW_SESSION, 16'h4321, 16'd7, 8'h04, 8'd0, 16'd8, 0, "new session");
    check(NEW_SESSION, executions == executions_before + 1 && active_bank == 1'b1, "new session executed");
    send_request(16'h4321, 16'hFFFF, 8'h04, 32'h1, 0);
    expect_response(REJECT, 16'h4321, 16'hFFFF, 8'h04, 8'd1, 16'd8, 0, "old number in the new session");

    // bad requests: answered with result 3, counted, nothing executed, key kept
    executions_before = executions;
    begin
      int drops_before;
      drops_before = udp_drops;
      send_request(16'h4321, 16'd8, 8'h01, 32'h0, 363);
      expect_response(BAD_REQUEST, 16'h4321, 16'd8, 8'h01, 8'd3, 16'd8, 0, "word count 363");
      send_request(16'h4321, 16'd8, 8'h09, 32'h0, 0);
      expect_response(BAD_REQUEST, 16'h4321, 16'd8, 8'h09, 8'd3, 16'd8, 0, "opcode 9");
      send_request(16'h4321, 16'd8, 8'h00, 32'h0, 0);
      expect_response(BAD_REQUEST, 16'h4321, 16'd8, 8'h00, 8'd3, 16'd8, 0, "opcode 0");
      build_request(16'h4321, 16'd8, 8'h02, 32'h0, 3, 2);
      pad();
      push_frame();
      expect_response(BAD_REQUEST, 16'h4321, 16'd8, 8'h02, 8'd3, 16'd8, 0, "length short of the word count");
      build_request(16'h4321, 16'd8, 8'h01, 32'h0, 1, 1);
      pad();
      push_frame();
      expect_response(BAD_REQUEST, 16'h4321, 16'd8, 8'h01, 8'd3, 16'd8, 0, "data words on a read");
      send_request(16'h4321, 16'd8, 8'h04, 32'h0, 1);
      expect_response(BAD_REQUEST, 16'h4321, 16'd8, 8'h04, 8'd3, 16'd8, 0, "activation with a word count");
      send_request(16'h4321, 16'd8, 8'h05, 32'h0, 1);
      expect_response(BAD_REQUEST, 16'h4321, 16'd8, 8'h05, 8'd3, 16'd8, 0, "snapshot arm with one word");
      quiet();
      check(BAD_REQUEST, udp_drops - drops_before == 7, $sformatf("bad requests counted %0d times", udp_drops - drops_before));
      check(BAD_REQUEST, executions == executions_before, "a bad request was executed");
      send_request(16'h4321, 16'd7, 8'h04, 32'h1, 0);
      expect_response(BAD_REQUEST, 16'h4321, 16'd7, 8'h04, 8'd0, 16'd8, 0, "key kept after bad requests");
    end

    // a zero UDP checksum is not checked
    build_request(16'h4321, 16'd8, 8'h08, 32'h0, 0, 0);
    put16(40, 16'h0000);
    pad();
    push_frame();
    expect_response(CHECKSUM_ZERO, 16'h4321, 16'd8, 8'h08, 8'd0, 16'd9, 14, "UDP checksum zero");

    // status: the 14 words of the array, the eight host counters last, passed through
    send_request(16'h4321, 16'd9, 8'h08, 32'h0, 0);
    expect_response(STATUS, 16'h4321, 16'd9, 8'h08, 8'd0, 16'd10, 14, "status");
    begin
      bit ok;
      ok = 1;
      for (int i = 0; i < 6; i++)
        ok = ok && response_words[i] == 32'h5000_0000 + 32'(i);
      for (int i = 0; i < 8; i++)
        ok = ok && response_words[6 + i] == host_counter[i];
      check(STATUS, ok, "status words");
    end
  endtask

  task automatic test_replay_and_hold_off();
    int executions_before;

    // the array answers a repeated key with result 4, passed through
    executions_before = executions;
    send_request(16'h4321, 16'd10, 8'h04, 32'h0, 0);
    expect_response(REPLAYED, 16'h4321, 16'd10, 8'h04, 8'd0, 16'd11, 0, "activation");
    port_reset();

    // inside the hold-off nothing is answered or executed
    send_request(16'h4321, 16'd10, 8'h04, 32'h0, 0);
    expect_silence(HOLD_OFF_DROP, "request inside the hold-off");
    check(HOLD_OFF_DROP, executions == executions_before + 1, "request executed inside the hold-off");
    check(HOLD_OFF_DROP, engine.hold_off_count != 0, "testbench left the hold-off too early");
    wait_hold_off();

    // after the hold-off the retransmission is taken as new and replayed by the array
    send_request(16'h4321, 16'd10, 8'h04, 32'h0, 0);
    expect_response(REPLAYED, 16'h4321, 16'd10, 8'h04, 8'd4, 16'd11, 0, "retransmission after the hold-off");
    check(HOLD_OFF_DROP, executions == executions_before + 2, "retransmission after the hold-off not executed");
    send_request(16'h4321, 16'd10, 8'h04, 32'h0, 0);
    expect_response(REPLAYED, 16'h4321, 16'd10, 8'h04, 8'd4, 16'd11, 0, "cached replay");
  endtask

  task automatic test_busy();
    int executions_before;
    bit found;

    // requests that arrive while a command executes are dropped
    executions_before = executions;
    answer_delay = 3000;
    send_request(16'h4321, 16'd11, 8'h04, 32'h1, 0);
    settle(800);
    send_request(16'h4321, 16'd11, 8'h04, 32'h1, 0);
    send_request(16'h4321, 16'd12, 8'h04, 32'h0, 0);
    settle(800);
    check(BUSY_DROP, receive_head == receive_tail && transmit_head == transmit_tail,
          "requests during execution were not taken and dropped");
    answer_delay = 4;
    expect_response(BUSY_DROP, 16'h4321, 16'd11, 8'h04, 8'd0, 16'd12, 0, "response after the drops");
    quiet();
    take_reply(found, 1);
    check(BUSY_DROP, !found && executions == executions_before + 1, "a request during execution was answered");

    // a reset of the crossing drops the command in flight without a response
    executions_before = executions;
    answer_delay = 3000;
    send_request(16'h4321, 16'd12, 8'h04, 32'h0, 0);
    settle(1000);
    crossing_running = 1'b0;
    settle(20);
    crossing_running = 1'b1;
    answer_delay = 4;
    expect_silence(CROSSING_RESET, "command dropped by a crossing reset");
    check(CROSSING_RESET, executions == executions_before, "dropped command executed");
    send_request(16'h4321, 16'd12, 8'h04, 32'h0, 0);
    expect_response(CROSSING_RESET, 16'h4321, 16'd12, 8'h04, 8'd0, 16'd13, 0, "retransmission after the reset");
    check(CROSSING_RESET, executions == executions_before + 1 && active_bank == 1'b0, "retransmission executed");
  endtask

  task automatic test_maximum_payload();
    for (int i = 0; i < 362; i++)
      words[i] = {16'(i), 16'(i * 3 + 1)};
    ready_pattern = 5;
    send_request(16'h4321, 16'd13, 8'h02, 32'h0, 362);
    check(MAXIMUM_PAYLOAD, frame_length == 14 + 20 + 8 + 16 + 4 * 362, "request frame length");
    expect_response(MAXIMUM_PAYLOAD, 16'h4321, 16'd13, 8'h02, 8'd0, 16'd14, 0, "write of 362 words");
    check_entries(16'h4321, 16'd13, 8'h02, 32'h0, 362, 362);
    ready_pattern = 0;
    send_request(16'h4321, 16'd14, 8'h01, 32'h0, 362);
    expect_response(MAXIMUM_PAYLOAD, 16'h4321, 16'd14, 8'h01, 8'd0, 16'd15, 362, "read of 362 words");
    begin
      bit ok;
      ok = reply_length == 42 + 12 + 4 * 362;
      for (int i = 0; i < 362; i++)
        ok = ok && response_words[i] == registers[i % 256];
      check(MAXIMUM_PAYLOAD, ok, "read of 362 words: data");
    end
  endtask

  task automatic test_arbitration();
    bit found;
    int arp_seen;
    int icmp_seen;
    int udp_seen;
    arp_seen = 0;
    icmp_seen = 0;
    udp_seen = 0;

    // a response, an echo and an ARP request in flight together
    transmit_gap = 200;
    send_request(16'h4321, 16'd15, 8'h08, 32'h0, 0);
    build_echo(OWN_MAC, 1000, 8'h21);
    pad();
    push_frame();
    build_ethernet(48'hFFFF_FFFF_FFFF, HOST_MAC, 16'h0806);
    put16(14, 16'h0001);
    put16(16, 16'h0800);
    frame[18] = 8'd6;
    frame[19] = 8'd4;
    put16(20, 16'h0001);
    put48(22, HOST_MAC);
    put32(28, HOST_IP);
    put48(32, 48'h0);
    put32(38, OWN_IP);
    frame_length = 42;
    pad();
    push_frame();
    push_frame();
    for (int k = 0; k < 4; k++) begin
      take_reply(found, 20000);
      if (found) begin
        if (reply16(12) == 16'h0806)
          arp_seen++;
        else if (reply[23] == 8'd1)
          icmp_seen++;
        else if (reply[23] == 8'd17)
          udp_seen++;
      end
    end
    transmit_gap = 8;
    check(ARBITRATION, arp_seen == 2 && icmp_seen == 1 && udp_seen == 1,
          $sformatf("replies ARP %0d ICMP %0d UDP %0d", arp_seen, icmp_seen, udp_seen));
  endtask

  // case replay: the testbench is host and network
  localparam int EVENT_SEND = 1;
  localparam int EVENT_DUPLICATE = 2;
  localparam int EVENT_LOSE_REQUEST = 3;
  localparam int EVENT_LOSE_RESPONSE = 4;
  localparam int EVENT_DELIVER = 5;
  localparam int EVENT_RECEIVE = 6;
  localparam int EVENT_PORT_RESET = 7;
  localparam int EVENT_HOST_RESTART = 8;
  localparam int EVENT_END = 9;

  logic [15:0] request_session [32];
  logic [15:0] request_sequence [32];
  int          request_opcode [32];
  int          request_argument [32];
  bit          answer_exists [32];
  logic [15:0] answer_session [32];
  logic [15:0] answer_sequence [32];
  logic [7:0]  answer_opcode [32];
  logic [7:0]  answer_result [32];

  task automatic host_view();
    if (belief_known)
      check(CASE_HOST_VIEW, belief_active == active_bank,
            $sformatf("host believes bank %0d active, array has %0d", belief_active, active_bank));
  endtask

  task automatic replay_case(input string path);
    int file;
    int code;
    int a;
    int b;
    int c;
    int d;
    int e;
    int items;
    bit found;
    bit done;
    time hold_off_end;

    file = $fopen(path, "r");
    if (file == 0) begin
      check(CASE_EXPECTED, 0, {"cannot open ", path});
      return;
    end
    hold_off_end = 0;
    done = 0;
    while (!done) begin
      items = $fscanf(file, "%d %d %d %d %d %d", code, a, b, c, d, e);
      if (items != 6) begin
        check(CASE_EXPECTED, 0, "case file ends without an end event");
        break;
      end
      case (code)
        EVENT_SEND: begin
          request_session[a] = 16'(b);
          request_sequence[a] = 16'(c);
          request_opcode[a] = d;
          request_argument[a] = e;
          // a send of the outstanding key is a retransmission
          if (!(host_waiting && host_session == 16'(b) && host_sequence == 16'(c))) begin
            host_session = 16'(b);
            host_sequence = 16'(c);
            host_opcode = d;
            host_bank = e % 2;
            host_waiting = 1;
            host_executed = 0;
            if (d == 4)
              belief_known = 0;
          end
        end
        EVENT_DUPLICATE: begin
          request_session[a] = request_session[b];
          request_sequence[a] = request_sequence[b];
          request_opcode[a] = request_opcode[b];
          request_argument[a] = request_argument[b];
        end
        EVENT_LOSE_REQUEST: ;
        EVENT_LOSE_RESPONSE:
          answer_exists[a] = 0;
        EVENT_DELIVER: begin
          if (c == 0 && $time < hold_off_end) begin
            wait_hold_off();
          end
          if (c == 1)
            check(CASE_EXPECTED, engine.hold_off_count != 0, "delivery marked before the reset came after the hold-off");
          words[0] = 32'(request_argument[a] / 2);
          send_request(request_session[a], request_sequence[a], 8'(request_opcode[a]),
                       request_opcode[a] == 3 ? {request_argument[a][0], 31'd0} : 32'(request_argument[a] % 2),
                       request_opcode[a] == 4 ? 0 : 1);
          quiet();
          take_reply(found, 1);
          if (b != 0) begin
            answer_exists[b] = found;
            if (found) begin
              decode_response(CASE_EXPECTED);
              answer_session[b] = response_session_seen;
              answer_sequence[b] = response_sequence_seen;
              answer_opcode[b] = response_opcode_seen;
              answer_result[b] = response_result_seen;
            end
          end
        end
        EVENT_RECEIVE:
          if (answer_exists[a]) begin
            answer_exists[a] = 0;
            if (host_waiting && answer_session[a] == host_session && answer_sequence[a] == host_sequence) begin
              check(CASE_OUTSTANDING_REJECTED, answer_result[a] != 8'd1, "the outstanding request was rejected");
              if (answer_result[a] == 8'd0 || answer_result[a] == 8'd4) begin
                check(CASE_OTHER_OPCODE, int'(answer_opcode[a]) == host_opcode, "response to another command");
                if (host_opcode == 4) begin
                  belief_known = 1;
                  belief_active = 1'(host_bank);
                end
                host_waiting = 0;
              end else if (answer_result[a] == 8'd2) begin
                check(CASE_REFUSAL, host_opcode == 3, "refusal of a command that cannot be refused");
                belief_known = 1;
                belief_active = 1'(host_bank);
                host_waiting = 0;
              end
            end
          end
        EVENT_PORT_RESET: begin
          port_reset();
          hold_off_end = $time + HOLD_OFF * 8;
        end
        EVENT_HOST_RESTART: begin
          host_session = 16'(a);
          host_sequence = 16'(b);
          host_waiting = 0;
          host_executed = 0;
          session_started = 0;
          belief_known = 0;
        end
        EVENT_END:
          done = 1;
        default:
          check(CASE_EXPECTED, 0, $sformatf("unknown event %0d", code));
      endcase
      host_view();
    end
    $fclose(file);
  endtask

  initial begin
    string case_path;
    string expected;

    for (int i = 0; i < 256; i++)
      registers[i] = 32'h0;
    if ($test$plusargs("toggle_activation"))
      toggle_activation = 1;
    settle(5);
    ethernet_reset = 1'b0;

    if ($value$plusargs("case=%s", case_path)) begin
      wait_hold_off();
      replay_case(case_path);
      quiet();
      // a host-scope case breaks a host obligation, so the port must show the violation
      if ($value$plusargs("expect=%s", expected)) begin
        bit seen;
        seen = 0;
        for (int i = 0; i < CHECKS; i++)
          if (check_name[i] == {"case_", expected} && failed[i] != 0) begin
            seen = 1;
            $display("expected violation %s reproduced", check_name[i]);
            evaluated[i] = 0;
            failed[i] = 0;
          end
        check(CASE_EXPECTED, seen, {"expected violation not reproduced: ", expected});
      end
    end else begin
      wait_hold_off();
      test_arp();
      test_icmp();
      test_drops();
      test_commands();
      test_replay_and_hold_off();
      test_busy();
      test_maximum_payload();
      test_arbitration();
    end

    begin
      int passed;
      int failures;
      passed = 0;
      failures = 0;
      for (int i = 0; i < CHECKS; i++) begin
        if (evaluated[i] == 0)
          continue;
        if (failed[i] == 0) begin
          passed++;
          $display("PASS %s (%0d)", check_name[i], evaluated[i]);
        end else
          failures++;
      end
      $display("%0d passed, %0d failed", passed, failures);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
