`timescale 1ps / 1ps

module mac_receive_tb;

  localparam int ETHERNET_HALF_PS = 4000;
  localparam int ARRAY_HALF_PS = 5000;
  // The models give the receive clock no network delay, so the data leads
  // each edge by a further 1.6 ns, the default input delay, to reach the
  // input cells 2 ns before the edge.
  localparam int DATA_LEAD_PS = 3600;
  localparam int DEFAULT_TAP = 64;
  localparam int SET_TAP = 48;
  localparam int RECEIVE_RESET_PS = 160000;
  localparam int ETHERNET_RESET_PS = 200000;
  localparam int LONGEST = 1522;

  localparam int GOOD = 0;
  localparam int BAD_FCS = 1;
  localparam int RUNT = 2;
  localparam int TOO_LONG = 3;
  localparam int NOT_COUNTED = 4;
  localparam int OVERRUN = 5;

  localparam int NO_ACTION = 0;
  localparam int RECEIVE_RESET = 1;
  localparam int ETHERNET_RESET = 2;

  // run settings
  int ppm = 100;
  int seed = 1;
  int burst = 40;
  bit overflow_run = 0;
  bit verbose = 0;

  // dut
  logic        ethernet_clk = 1'b0;
  logic        ethernet_reset = 1'b1;
  logic        receive_reset_request = 1'b1;
  logic        array_clk = 1'b0;
  logic        power_on_reset = 1'b1;
  logic [6:0]  receive_delay = 7'(DEFAULT_TAP);
  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  logic        rx_valid;
  logic        rx_first;
  logic        rx_last;
  logic        rx_error;
  logic [7:0]  rx_data;
  logic        receive_in_reset;
  logic        rx_frame_ready;
  logic [10:0] rx_frame_length;
  logic [10:0] rx_read_address = '0;
  logic [7:0]  rx_read_data;
  logic        rx_frame_release = 1'b0;
  logic        count_good;
  logic        count_bad_fcs;
  logic        count_runt;
  logic        count_too_long;
  logic        count_overrun;

  rgmii_receiver receiver (.*);
  mac_receiver frame_receiver (.*);

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s (%s)", name, detail);
    end else begin
      failed++;
      $display("FAIL %s (%s)", name, detail);
    end
  endtask

  // reference CRC, reflected, as sent on the wire_position
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int index = 0; index < 8; index++)
      value = (value >> 1) ^ ((value[0] ^ data[index]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  // clocks
  always #(ETHERNET_HALF_PS) ethernet_clk = !ethernet_clk;
  always #(ARRAY_HALF_PS) array_clk = !array_clk;

  // symbols on the receive pins, one per rxc cycle: action, RX_ER, RX_DV, byte
  logic [11:0] symbols [$];
  longint      rx_half_fs;
  int          symbols_sent = 0;

  task automatic wait_until_ps(input longint target_ps);
    if (target_ps > $time)
      #(target_ps - $time);
  endtask

  task automatic pulse_receive_reset();
    receive_reset_request = 1'b1;
    #(RECEIVE_RESET_PS);
    receive_reset_request = 1'b0;
  endtask

  task automatic pulse_ethernet_reset();
    ethernet_reset = 1'b1;
    #(ETHERNET_RESET_PS);
    @(posedge ethernet_clk);
    #1;
    ethernet_reset = 1'b0;
  endtask

  // The PHY delays RXC by 2 ns against the data (RGMII with internal delay),
  // so each nibble is driven 2 ns before the edge that samples it. The
  // receive clock period is offset by ppm, and its phase to ethernet_clk
  // drifts through every value over the run.
  initial begin : receive_pins
    longint edge_fs;
    logic [11:0] symbol;
    #1;
    edge_fs = 64'd1000 * (DATA_LEAD_PS + 3000 + $urandom % 8000);
    forever begin
      wait_until_ps(edge_fs / 1000 - DATA_LEAD_PS);
      symbol = symbols.size() > 0 ? symbols.pop_front() : 12'h000;
      rgmii_rxd = symbol[3:0];
      rgmii_rx_ctl = symbol[8];
      wait_until_ps(edge_fs / 1000);
      rgmii_rxc = 1'b1;
      symbols_sent++;
      if (symbol[11:10] == 2'(RECEIVE_RESET))
        fork pulse_receive_reset(); join_none
      else if (symbol[11:10] == 2'(ETHERNET_RESET))
        fork pulse_ethernet_reset(); join_none
      edge_fs += rx_half_fs;
      wait_until_ps(edge_fs / 1000 - DATA_LEAD_PS);
      rgmii_rxd = symbol[7:4];
      rgmii_rx_ctl = symbol[8] ^ symbol[9];
      wait_until_ps(edge_fs / 1000);
      rgmii_rxc = 1'b0;
      edge_fs += rx_half_fs;
    end
  end

  // expected results
  int expected_count [6];
  logic [7:0] expected_bytes [$];
  int expected_lengths [$];
  int expected_ids [$];
  int expected_cut = 0;
  int frame_id = 0;
  int watched_ids [$];
  int late_after_reset = 0;

  // frame building
  logic [7:0] frame [$];

  task automatic build_frame(input int bytes_with_fcs, input bit valid_fcs);
    logic [31:0] crc;
    frame.delete();
    crc = '1;
    for (int index = 0; index < bytes_with_fcs - 4; index++) begin
      frame.push_back(8'($urandom));
      crc = crc_step(crc, frame[index]);
    end
    crc = ~crc;
    for (int index = 0; index < 4; index++)
      frame.push_back(crc[8 * index +: 8]);
    if (!valid_fcs) begin
      int position;
      position = $urandom % bytes_with_fcs;
      frame[position] = frame[position] ^ (8'd1 << ($urandom % 8));
    end
  endtask

  // sends the built frame after gap idle symbols; error_at and action_at are
  // byte positions after the SFD (-1 for none)
  // The consumer reads one byte per cycle, so a frame that arrives while two
  // earlier good frames are unread finds both buffers full. Outside the test
  // of that case the gap is stretched just enough, and the frames that keep
  // the minimum gap are counted.
  longint wire_position = 0;
  longint release_times [$];
  bit keep_gap = 1'b1;
  int minimum_gap_frames = 0;

  localparam int READ_MARGIN = 48;

  task automatic send(input int expected, input int gap, input int preamble,
                      input int error_at, input int action_at, input int action);
    int extra;
    extra = 0;
    if (keep_gap) begin
      while (release_times.size() > 0 && release_times[0] <= wire_position + gap)
        void'(release_times.pop_front());
      if (release_times.size() >= 2)
        extra = int'(release_times[0] - wire_position - gap);
    end
    if (extra == 0 && gap <= 12)
      minimum_gap_frames++;
    gap += extra;
    wire_position += gap + preamble + 1 + frame.size();
    if (expected == GOOD)
      release_times.push_back((release_times.size() > 0 && release_times[$] > wire_position ? release_times[$] : wire_position)
                              + frame.size() + READ_MARGIN);
    for (int index = 0; index < gap; index++)
      symbols.push_back(12'h000);
    for (int index = 0; index < preamble; index++)
      symbols.push_back({4'b0001, 8'h55});
    symbols.push_back({4'b0001, 8'hD5});
    for (int index = 0; index < frame.size(); index++)
      symbols.push_back({2'(index == action_at ? action : NO_ACTION), index == error_at, 1'b1, frame[index]});
    expected_count[expected]++;
    if (verbose)
      $display("frame %0d: %0d bytes, class %0d, gap %0d", frame_id, frame.size(), expected, gap);
    if (expected == GOOD) begin
      for (int index = 0; index < frame.size() - 4; index++)
        expected_bytes.push_back(frame[index]);
      expected_lengths.push_back(frame.size() - 4);
      expected_ids.push_back(frame_id);
    end
    frame_id++;
  endtask

  task automatic send_good(input int bytes_with_fcs, input int gap);
    build_frame(bytes_with_fcs, 1'b1);
    send(GOOD, gap, 7, -1, -1, NO_ACTION);
  endtask

  task automatic drain();
    while (symbols.size() != 0)
      @(posedge ethernet_clk);
    repeat (4) @(posedge rgmii_rxc);
    wire_position = symbols_sent;
  endtask

  // the first preamble byte reaches the pins at the first receive clock edge after the reset
  task automatic send_after_reset();
    wait (receive_in_reset);
    wait (!receive_in_reset);
    if (symbols.size() != 0)
      late_after_reset++;
    wire_position = symbols_sent;
    watched_ids.push_back(frame_id);
    build_frame(200, 1'b1);
    send(GOOD, 0, 7, -1, -1, NO_ACTION);
  endtask

  function automatic int random_length();
    int pick;
    pick = $urandom % 10;
    if (pick < 3)
      return 64 + $urandom % 64;
    if (pick < 5)
      return LONGEST - $urandom % 64;
    return 64 + $urandom % (LONGEST - 63);
  endfunction

  // consumer of the frame buffers
  bit stall = 1'b0;
  bit consumer_busy = 1'b0;
  int delivered = 0;
  int delivered_ids [$];
  bit content_ok = 1'b1;
  string content_detail = "";

  initial begin : consumer
    int length;
    int expected_length;
    int mismatches;
    forever begin
      @(negedge ethernet_clk);
      if (rx_frame_ready && !stall && !ethernet_reset) begin
        consumer_busy = 1'b1;
        repeat ($urandom % 8)
          @(negedge ethernet_clk);
        length = rx_frame_length;
        mismatches = 0;
        if (expected_lengths.size() == 0) begin
          content_ok = 1'b0;
          content_detail = $sformatf("unexpected frame of %0d bytes", length);
        end else begin
          expected_length = expected_lengths.pop_front();
          delivered_ids.push_back(expected_ids.pop_front());
          for (int address = 0; address < length; address++) begin
            rx_read_address = 11'(address);
            @(negedge ethernet_clk);
            if (address >= expected_length || rx_read_data !== expected_bytes[address])
              mismatches++;
          end
          for (int index = 0; index < expected_length; index++)
            void'(expected_bytes.pop_front());
          if ((length != expected_length || mismatches != 0) && content_ok) begin
            content_ok = 1'b0;
            content_detail = $sformatf("frame %0d: %0d bytes, expected %0d, %0d bytes differ",
                                       delivered, length, expected_length, mismatches);
          end
        end
        delivered++;
        rx_frame_release = 1'b1;
        @(negedge ethernet_clk);
        rx_frame_release = 1'b0;
        consumer_busy = 1'b0;
      end
    end
  end

  // monitors
  int counted [6];
  bit pulses_ok = 1'b1;
  logic [4:0] previous_counts = '0;
  bit stream_in_frame = 1'b0;
  bit stream_gap = 1'b0;
  int stream_length = 0;
  bit framing_ok = 1'b1;
  string framing_detail = "";
  bit contiguous_ok = 1'b1;
  int contiguous_frames = 0;
  int stream_frames = 0;
  int stream_cut = 0;
  bit quiet_ok = 1'b1;
  string quiet_detail = "no transfer while in reset";
  bit known_ok = 1'b1;
  bit started = 1'b0;
  bit longest_cut_marked = 1'b0;
  int overflow_length = 0;

  // deepest fill of the elastic buffer, as the write side sees it
  int deepest = 0;

  always @(posedge rgmii_rxc)
    if (receiver.write_running && int'(receiver.occupancy) > deepest && !overflow_run)
      deepest = int'(receiver.occupancy);

  always @(posedge ethernet_clk) begin
    logic [4:0] counts;
    counts = {count_overrun, count_too_long, count_runt, count_bad_fcs, count_good};
    // checked in two parts, because Icarus reports this concatenation as unknown when every bit is known
    if (started && ($isunknown(counts) || $isunknown({rx_valid, rx_first, rx_last, rx_error, receive_in_reset,
                                                       rx_frame_ready})))
      known_ok = 1'b0;
    if ((counts & previous_counts) != '0 || $countones(counts) > 1)
      pulses_ok = 1'b0;
    previous_counts = counts;
    if (verbose && counts != '0)
      $display("%0t count %b after stream frame %0d of %0d bytes", $time, counts, stream_frames, stream_length);
    if (count_good) counted[GOOD]++;
    if (count_bad_fcs) counted[BAD_FCS]++;
    if (count_runt) counted[RUNT]++;
    if (count_too_long) counted[TOO_LONG]++;
    if (count_overrun) counted[OVERRUN]++;

    if (ethernet_reset && (counts != '0 || rx_frame_ready || rx_valid)) begin
      quiet_ok = 1'b0;
      quiet_detail = "output during the Ethernet reset";
    end
    if (receive_in_reset && rx_valid && !(rx_last && rx_error)) begin
      quiet_ok = 1'b0;
      quiet_detail = "byte other than the closing error byte while the buffer is in reset";
    end

    if (ethernet_reset)
      stream_in_frame = 1'b0;
    else if (rx_valid) begin
      if (rx_first) begin
        if (stream_in_frame && framing_ok) begin
          framing_ok = 1'b0;
          framing_detail = $sformatf("first byte inside frame %0d", stream_frames);
        end
        stream_in_frame = 1'b1;
        stream_gap = 1'b0;
        stream_length = 0;
      end else if (!stream_in_frame && framing_ok) begin
        framing_ok = 1'b0;
        framing_detail = $sformatf("byte outside a frame after frame %0d", stream_frames);
      end
      if (rx_error && !rx_last && framing_ok) begin
        framing_ok = 1'b0;
        framing_detail = "error flag before the last byte";
      end
      stream_length++;
      if (rx_last) begin
        stream_in_frame = 1'b0;
        stream_frames++;
        if (rx_error)
          stream_cut++;
        if (stream_length > LONGEST && rx_error) begin
          longest_cut_marked = 1'b1;
          overflow_length = stream_length;
        end
        if (stream_length <= LONGEST && !rx_error) begin
          contiguous_frames++;
          if (stream_gap)
            contiguous_ok = 1'b0;
        end
      end
    end else if (stream_in_frame)
      stream_gap = 1'b1;
  end

  // receive reset seen by the buffer
  int reset_requests = 0;
  int reset_taken = 0;

  always @(posedge receive_reset_request) begin
    if (started) begin
      reset_requests++;
      fork
        begin
          bit taken;
          taken = 1'b0;
          repeat (40) begin
            @(posedge ethernet_clk);
            taken |= receive_in_reset;
          end
          if (taken)
            reset_taken++;
        end
      join_none
    end
  end

  // scenario
  initial begin
    int cycles;
    void'($value$plusargs("ppm=%d", ppm));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("burst=%d", burst));
    overflow_run = $test$plusargs("overflow");
    verbose = $test$plusargs("verbose");
    rx_half_fs = longint'(4.0e6 / (1.0 + real'(ppm) * 1.0e-6) + 0.5);
    $display("receive clock %0d ppm from ethernet_clk, half period %0d fs, seed %0d", ppm, rx_half_fs, seed);
    begin
      int state;
      state = seed;
      void'($urandom(state));
    end

    // reference CRC against the standard check value of "123456789"
    begin
      logic [31:0] crc;
      string text;
      text = "123456789";
      crc = '1;
      for (int index = 0; index < text.len(); index++)
        crc = crc_step(crc, text[index]);
      check("crc_reference", ~crc == 32'hCBF43926, $sformatf("0x%08x", ~crc));
    end

    // board reset
    #(300000);
    @(posedge array_clk);
    #1;
    power_on_reset = 1'b0;
    receive_reset_request = 1'b0;
    @(posedge ethernet_clk);
    #1;
    ethernet_reset = 1'b0;
    started = 1'b1;
    wait (!receive_in_reset);
    repeat (10) @(posedge ethernet_clk);

    // input delay moved from its default, and kept through every later reset
    check("input_delay", taps_at(DEFAULT_TAP), $sformatf("tap %0d after power-on", receiver.delay_tap));
    @(posedge array_clk);
    #1;
    receive_delay = 7'(SET_TAP);
    repeat (2 * (DEFAULT_TAP - SET_TAP) + 20) @(posedge rgmii_rxc);
    check("input_delay", taps_at(SET_TAP), $sformatf("tap %0d after the setting", receiver.delay_tap));

    if (overflow_run) begin
      // a frame far past the longest drifts the buffer to its limit
      send_good(100, 12);
      build_frame(12000, 1'b1);
      send(TOO_LONG, 12, 7, -1, -1, NO_ACTION);
      expected_cut += ppm > 0 ? 1 : 0;
      for (int index = 0; index < 6; index++)
        send_good(random_length(), 12);
    end else begin
      // back to back at the minimum gap
      send_good(64, 12);
      send_good(LONGEST, 12);
      send_good(65, 12);
      send_good(LONGEST - 1, 12);
      for (int index = 0; index < burst; index++)
        send_good(random_length(), 12);

      // errors between good frames
      build_frame(300, 1'b0);
      send(BAD_FCS, 12, 7, -1, -1, NO_ACTION);
      send_good(random_length(), 12);
      build_frame(LONGEST, 1'b0);
      send(BAD_FCS, 12, 7, -1, -1, NO_ACTION);
      build_frame(63, 1'b1);
      send(RUNT, 12, 7, -1, -1, NO_ACTION);
      build_frame(20, 1'b1);
      send(RUNT, 12, 7, -1, -1, NO_ACTION);
      send_good(64, 12);
      build_frame(LONGEST + 1, 1'b1);
      send(TOO_LONG, 12, 7, -1, -1, NO_ACTION);
      build_frame(2000, 1'b1);
      send(TOO_LONG, 12, 7, -1, -1, NO_ACTION);
      send_good(random_length(), 12);
      build_frame(500, 1'b1);
      send(BAD_FCS, 12, 7, 100, -1, NO_ACTION);
      expected_cut++;
      build_frame(500, 1'b1);
      send(BAD_FCS, 12, 7, 0, -1, NO_ACTION);
      expected_cut++;
      send_good(random_length(), 12);

      // RX_ER in the preamble: no frame starts
      build_frame(100, 1'b1);
      for (int index = 0; index < 12; index++)
        symbols.push_back(12'h000);
      symbols.push_back({4'b0001, 8'h55});
      symbols.push_back({4'b0011, 8'h55});
      for (int index = 0; index < frame.size(); index++)
        symbols.push_back({4'b0001, frame[index]});
      frame_id++;
      expected_count[NOT_COUNTED]++;

      // a short preamble and a gap shrunk to 64 bit times, both accepted
      build_frame(400, 1'b1);
      send(GOOD, 12, 1, -1, -1, NO_ACTION);
      build_frame(64, 1'b1);
      send(GOOD, 8, 7, -1, -1, NO_ACTION);
      for (int index = 0; index < 4; index++)
        send_good(random_length(), 8);
      drain();

      // both buffers full: the third frame, short and good, is dropped and
      // counted as an overrun, and a fourth, too long, as an overrun as well
      repeat (200) @(posedge ethernet_clk);
      wait (!rx_frame_ready && !consumer_busy);
      stall = 1'b1;
      keep_gap = 1'b0;
      send_good(200, 12);
      send_good(LONGEST, 12);
      build_frame(100, 1'b1);
      send(OVERRUN, 12, 7, -1, -1, NO_ACTION);
      build_frame(LONGEST + 40, 1'b1);
      send(OVERRUN, 12, 7, -1, -1, NO_ACTION);
      drain();
      repeat (100) @(posedge ethernet_clk);
      stall = 1'b0;
      repeat (20) @(posedge ethernet_clk);
      wait (!rx_frame_ready && !consumer_busy);
      wire_position = symbols_sent;
      keep_gap = 1'b1;
      release_times.delete();
      send_good(random_length(), 12);
      drain();

      // receive reset in mid-frame, then a frame in the first cycle after it
      build_frame(800, 1'b1);
      send(BAD_FCS, 12, 7, -1, 780, RECEIVE_RESET);
      expected_cut++;
      send_after_reset();
      for (int index = 0; index < 4; index++)
        send_good(random_length(), 12);
      drain();

      // Ethernet reset in mid-frame, with the consumer idle
      repeat (200) @(posedge ethernet_clk);
      wait (!rx_frame_ready && !consumer_busy);
      build_frame(800, 1'b1);
      send(NOT_COUNTED, 12, 7, -1, 770, ETHERNET_RESET);
      send_after_reset();
      for (int index = 0; index < burst / 4; index++)
        send_good(random_length(), 12);
    end

    // drain and check
    drain();
    cycles = 0;
    while ((rx_frame_ready || stream_in_frame || expected_lengths.size() > 0) && cycles < 20000) begin
      @(posedge ethernet_clk);
      cycles++;
    end
    repeat (50) @(posedge ethernet_clk);

    report();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // a run that hangs still reports every check
  initial begin
    longint timeout_us;
    timeout_us = 2000;
    void'($value$plusargs("timeout_us=%d", timeout_us));
    #(timeout_us * 1000000);
    report();
    $display("FAIL timeout (%0d us)", timeout_us);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // the five delay cells and the tap count of the stepper
  function automatic bit taps_at(input int tap);
    return receiver.data_input[0].delay.tap == tap && receiver.data_input[1].delay.tap == tap &&
           receiver.data_input[2].delay.tap == tap && receiver.data_input[3].delay.tap == tap &&
           receiver.control_delay.tap == tap && int'(receiver.delay_tap) == tap;
  endfunction

  task automatic report();
    $display("%0d frames sent at the minimum gap", minimum_gap_frames);
    if (content_ok)
      content_detail = $sformatf("%0d of %0d frames delivered byte-exact", delivered, expected_count[GOOD]);
    check("good_frames", content_ok && expected_lengths.size() == 0 && delivered == expected_count[GOOD],
          content_detail);
    check("count_good", counted[GOOD] == expected_count[GOOD],
          $sformatf("%0d, expected %0d", counted[GOOD], expected_count[GOOD]));
    check("count_bad_fcs", counted[BAD_FCS] == expected_count[BAD_FCS],
          $sformatf("%0d, expected %0d", counted[BAD_FCS], expected_count[BAD_FCS]));
    check("count_runt", counted[RUNT] == expected_count[RUNT],
          $sformatf("%0d, expected %0d", counted[RUNT], expected_count[RUNT]));
    check("count_too_long", counted[TOO_LONG] == expected_count[TOO_LONG],
          $sformatf("%0d, expected %0d", counted[TOO_LONG], expected_count[TOO_LONG]));
    check("count_overrun", counted[OVERRUN] == expected_count[OVERRUN],
          $sformatf("%0d, expected %0d", counted[OVERRUN], expected_count[OVERRUN]));
    check("input_delay", taps_at(SET_TAP), $sformatf("tap %0d at the end", receiver.delay_tap));
    check("count_pulses", pulses_ok, "one cycle each, one counter at a time");
    if (framing_ok)
      framing_detail = $sformatf("%0d frames", stream_frames);
    check("stream_framing", framing_ok && stream_frames > 0, framing_detail);
    check("stream_contiguous", contiguous_ok && contiguous_frames > 0,
          $sformatf("%0d frames up to %0d bytes without a gap", contiguous_frames, LONGEST));
    check("cut_marked", stream_cut == expected_cut,
          $sformatf("%0d frames closed with an error, expected %0d", stream_cut, expected_cut));
    check("reset_quiet", quiet_ok, quiet_detail);
    if (!overflow_run) begin
      int found;
      check("reset_taken", reset_taken == reset_requests && reset_requests > 0,
            $sformatf("%0d of %0d receive reset requests held the buffer", reset_taken, reset_requests));
      found = 0;
      foreach (watched_ids[index])
        foreach (delivered_ids[position])
          if (delivered_ids[position] == watched_ids[index])
            found++;
      check("first_after_reset", found == watched_ids.size() && watched_ids.size() > 0 && late_after_reset == 0,
            $sformatf("%0d of %0d frames sent at the first edge after a reset delivered, %0d sent late",
                      found, watched_ids.size(), late_after_reset));
    end
    if (overflow_run && ppm > 0)
      check("overflow_marked", longest_cut_marked,
            $sformatf("the over-long frame closed with an error after %0d bytes", overflow_length));
    check("no_unknown", known_ok, "control outputs known after the board reset");
    $display("%0d symbols sent, %0d frames, %0d ns", symbols_sent, frame_id, $time / 1000);
    if (!overflow_run)
      $display("deepest buffer fill %0d entries of 16", deepest);
  endtask

endmodule
