`timescale 1ps / 1ps

module mac_transmit_tb;

  localparam int ETHERNET_HALF_PS = 4000;
  localparam int PHY_DELAY_PS = 2000;
  // receive clock network delay that the default input delay of 1.6 ns assumes
  localparam int NETWORK_DELAY_PS = 1600;
  localparam int ETHERNET_RESET_PS = 200000;
  localparam int SHORTEST_BODY = 60;
  localparam int GAP_BYTES = 12;

  int seed = 1;
  int random_frames = 24;
  bit out_of_reset = 1'b0;

  // dut
  logic        ethernet_clk = 1'b0;
  logic        ethernet_reset = 1'b1;
  logic        tx_request = 1'b0;
  logic [10:0] tx_length = '0;
  logic [10:0] tx_read_address;
  logic [7:0]  tx_read_data = '0;
  logic        tx_done;
  logic [7:0]  txd_byte;
  logic        tx_enable;
  logic        rgmii_txc;
  logic        rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;

  mac_transmitter transmitter (.*);
  rgmii_transmitter pins (.*);

  // loopback through a PHY that delays the clock by 2 ns, into the receive path
  logic        loop_rxc;
  logic        loop_reset = 1'b1;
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

  assign #(PHY_DELAY_PS + NETWORK_DELAY_PS) loop_rxc = rgmii_txc;

  rgmii_receiver loop_receiver (
    .rgmii_rxc            (loop_rxc),
    .rgmii_rx_ctl         (rgmii_tx_ctl),
    .rgmii_rxd            (rgmii_txd),
    .receive_reset_request(loop_reset),
    .array_clk            (ethernet_clk),
    .power_on_reset       (loop_reset),
    .receive_delay        (7'd64),
    .ethernet_clk         (ethernet_clk),
    .ethernet_reset       (loop_reset),
    .rx_valid             (rx_valid),
    .rx_first             (rx_first),
    .rx_last              (rx_last),
    .rx_error             (rx_error),
    .rx_data              (rx_data),
    .receive_in_reset     (receive_in_reset)
  );

  mac_receiver loop_mac (
    .ethernet_clk    (ethernet_clk),
    .ethernet_reset  (loop_reset),
    .rx_valid        (rx_valid),
    .rx_first        (rx_first),
    .rx_last         (rx_last),
    .rx_error        (rx_error),
    .rx_data         (rx_data),
    .rx_frame_ready  (rx_frame_ready),
    .rx_frame_length (rx_frame_length),
    .rx_read_address (rx_read_address),
    .rx_read_data    (rx_read_data),
    .rx_frame_release(rx_frame_release),
    .count_good      (count_good),
    .count_bad_fcs   (count_bad_fcs),
    .count_runt      (count_runt),
    .count_too_long  (count_too_long),
    .count_overrun   (count_overrun)
  );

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

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int index = 0; index < 8; index++)
      value = (value >> 1) ^ ((value[0] ^ data[index]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  always #(ETHERNET_HALF_PS) ethernet_clk = !ethernet_clk;

  // frame source, one cycle read latency
  logic [7:0] source [2048];

  always @(posedge ethernet_clk)
    tx_read_data <= source[tx_read_address];

  // expected frames at the pins (body without preamble and FCS) and at the loopback
  logic [7:0] expected_body [$];
  int expected_lengths [$];
  bit expected_cut [$];
  logic [7:0] loop_body [$];
  int loop_lengths [$];
  bit loop_cut [$];

  task automatic load_frame(input int length);
    int body;
    logic [31:0] crc;
    body = length < SHORTEST_BODY ? SHORTEST_BODY : length;
    for (int index = 0; index < 2048; index++)
      source[index] = 8'($urandom);
    crc = '1;
    for (int index = 0; index < body; index++) begin
      expected_body.push_back(index < length ? source[index] : 8'h00);
      loop_body.push_back(index < length ? source[index] : 8'h00);
      crc = crc_step(crc, index < length ? source[index] : 8'h00);
    end
    crc = ~crc;
    for (int index = 0; index < 4; index++)
      loop_body.push_back(crc[8 * index +: 8]);
    expected_lengths.push_back(body);
    expected_cut.push_back(1'b0);
    loop_lengths.push_back(body + 4);
    loop_cut.push_back(1'b0);
    tx_length = 11'(length);
  endtask

  // pins: the PHY samples 2 ns after each TXC edge
  int frames_seen = 0;
  int cut_seen = 0;
  bit preamble_ok = 1'b1;
  bit data_ok = 1'b1;
  bit padding_ok = 1'b1;
  bit fcs_ok = 1'b1;
  bit control_ok = 1'b1;
  bit gap_ok = 1'b1;
  int shortest_gap = 1 << 30;
  int back_to_back_gaps = 0;
  string pins_detail = "";
  logic [7:0] pin_bytes [$];
  int gap_bytes = 0;
  bit rise_enable;
  logic [3:0] rise_nibble;
  bit was_enabled = 1'b0;
  bit requested_through_gap = 1'b0;

  task automatic close_frame();
    int body_length;
    int length;
    bit cut;
    logic [31:0] crc;
    if (expected_lengths.size() == 0) begin
      data_ok = 1'b0;
      pins_detail = "a frame nobody sent";
      return;
    end
    length = expected_lengths.pop_front();
    cut = expected_cut.pop_front();
    body_length = pin_bytes.size() - 12;
    for (int index = 0; index < 8 && index < pin_bytes.size(); index++)
      if (pin_bytes[index] !== (index == 7 ? 8'hD5 : 8'h55))
        preamble_ok = 1'b0;
    if (cut) begin
      // a frame cut by a reset must be a prefix of the frame that was sent
      cut_seen++;
      for (int index = 8; index < pin_bytes.size(); index++)
        if (index - 8 >= length || pin_bytes[index] !== expected_body[index - 8])
          data_ok = 1'b0;
    end else begin
      if (body_length != length) begin
        padding_ok = 1'b0;
        pins_detail = $sformatf("frame %0d: body of %0d bytes, expected %0d", frames_seen, body_length, length);
      end
      crc = '1;
      for (int index = 0; index < length && index + 8 < pin_bytes.size(); index++) begin
        if (pin_bytes[index + 8] !== expected_body[index]) begin
          if (expected_body[index] == 8'h00 && index >= 14)
            padding_ok = 1'b0;
          else
            data_ok = 1'b0;
        end
        crc = crc_step(crc, expected_body[index]);
      end
      crc = ~crc;
      for (int index = 0; index < 4; index++)
        if (body_length + 8 + index >= pin_bytes.size() || pin_bytes[body_length + 8 + index] !== crc[8 * index +: 8])
          fcs_ok = 1'b0;
    end
    for (int index = 0; index < length; index++)
      void'(expected_body.pop_front());
    frames_seen++;
  endtask

  always @(posedge rgmii_txc) begin
    #(PHY_DELAY_PS);
    rise_enable = rgmii_tx_ctl;
    rise_nibble = rgmii_txd;
  end

  always @(negedge rgmii_txc) begin
    #(PHY_DELAY_PS);
    if (out_of_reset && rgmii_tx_ctl !== rise_enable && control_ok) begin
      control_ok = 1'b0;
      $display("%0t TX_CTL %b on the falling edge, %b on the rising edge", $time, rgmii_tx_ctl, rise_enable);
    end
    if (rise_enable) begin
      if (!was_enabled && frames_seen + cut_seen > 0) begin
        if (gap_bytes < GAP_BYTES)
          gap_ok = 1'b0;
        if (gap_bytes < shortest_gap)
          shortest_gap = gap_bytes;
        if (gap_bytes == GAP_BYTES)
          back_to_back_gaps++;
      end
      pin_bytes.push_back({rgmii_txd, rise_nibble});
      gap_bytes = 0;
    end else begin
      if (was_enabled) begin
        close_frame();
        pin_bytes.delete();
      end
      gap_bytes++;
    end
    was_enabled = rise_enable;
  end

  // forwarded clock: 8 ns period, half high, and data changes only on its edges
  longint last_rise = 0;
  longint last_fall = 0;
  longint last_clock_edge = 0;
  bit clock_ok = 1'b1;
  bit aligned_ok = 1'b1;
  int clock_periods = 0;
  bit clock_started = 1'b0;

  always @(posedge rgmii_txc) begin
    if (clock_started && $time - last_rise != 2 * ETHERNET_HALF_PS)
      clock_ok = 1'b0;
    if (clock_started)
      clock_periods++;
    last_rise = $time;
    last_clock_edge = $time;
    clock_started = !ethernet_reset || clock_started;
  end

  always @(negedge rgmii_txc) begin
    if (clock_started && $time - last_rise != ETHERNET_HALF_PS)
      clock_ok = 1'b0;
    last_fall = $time;
    last_clock_edge = $time;
  end

  // a frame starts with its low nibble, which must leave with a rising TXC edge
  always @(rgmii_txd or rgmii_tx_ctl)
    if (clock_started && ($time - last_clock_edge) % ETHERNET_HALF_PS != 0 && aligned_ok) begin
      aligned_ok = 1'b0;
      $display("%0t data change %0d ps after the last TXC edge", $time, $time - last_clock_edge);
    end

  always @(posedge rgmii_tx_ctl)
    if (clock_started && ($time - last_rise) % (2 * ETHERNET_HALF_PS) != 0 && aligned_ok) begin
      aligned_ok = 1'b0;
      $display("%0t TX_CTL rises %0d ps after a rising TXC edge", $time, $time - last_rise);
    end

  // tx_done in the first cycle after the last FCS byte left the transmitter
  int done_pulses = 0;
  bit done_ok = 1'b1;
  bit enable_before = 1'b0;
  bit known_ok = 1'b1;

  always @(posedge ethernet_clk) begin
    if (out_of_reset && (^{tx_done, tx_enable, rgmii_tx_ctl, rgmii_txc, rgmii_txd}) === 1'bx && known_ok) begin
      known_ok = 1'b0;
      $display("%0t unknown: tx_done %b tx_enable %b TX_CTL %b TXC %b", $time, tx_done, tx_enable, rgmii_tx_ctl, rgmii_txc);
    end
    if (tx_done) begin
      done_pulses++;
      if (!enable_before || tx_enable)
        done_ok = 1'b0;
    end else if (enable_before && !tx_enable && !ethernet_reset)
      done_ok = 1'b0;
    enable_before = tx_enable && !ethernet_reset;
  end

  // loopback: the receive stream carries each frame with its FCS; frames are
  // released at once, so both buffers are rarely full, and a frame dropped for
  // that is counted as too long
  int loop_good = 0;
  int loop_bad = 0;
  int loop_full = 0;
  int loop_frames = 0;
  bit loop_ok = 1'b1;
  string loop_detail = "";
  logic [7:0] loop_stream [$];

  always @(posedge ethernet_clk) begin
    if (count_good) loop_good++;
    if (count_bad_fcs || count_runt) loop_bad++;
    if (count_too_long) loop_full++;
    rx_frame_release <= rx_frame_ready && !rx_frame_release;
    if (rx_valid) begin
      if (rx_first)
        loop_stream.delete();
      loop_stream.push_back(rx_data);
      if (rx_last && !rx_error) begin
        int expected;
        bit cut;
        expected = loop_lengths.size() > 0 ? loop_lengths.pop_front() : -1;
        cut = loop_cut.size() > 0 ? loop_cut.pop_front() : 1'b0;
        if ((cut ? loop_stream.size() >= expected : loop_stream.size() != expected) && loop_ok) begin
          loop_ok = 1'b0;
          loop_detail = $sformatf("frame %0d of %0d bytes, expected %0d", loop_frames, loop_stream.size(), expected);
        end
        for (int index = 0; index < expected; index++) begin
          if (index < loop_stream.size() && loop_stream[index] !== loop_body[0] && loop_ok) begin
            loop_ok = 1'b0;
            loop_detail = $sformatf("frame %0d byte %0d differs", loop_frames, index);
          end
          void'(loop_body.pop_front());
        end
        loop_frames++;
      end
    end
  end

  // one frame from request to tx_done; back_to_back keeps the request up for the next
  task automatic send(input int length, input bit back_to_back);
    load_frame(length);
    tx_request = 1'b1;
    @(posedge ethernet_clk);
    while (!tx_done)
      @(posedge ethernet_clk);
    @(negedge ethernet_clk);
    if (!back_to_back)
      tx_request = 1'b0;
  endtask

  // reset in mid-frame, with the next frame's request held through it
  longint reset_release_time = 0;
  longint first_after_reset_ps = -1;

  always @(posedge rgmii_tx_ctl)
    if (first_after_reset_ps < 0 && reset_release_time > 0)
      first_after_reset_ps = $time - reset_release_time;

  int done_expected = 0;

  initial begin
    int lengths [$];
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", random_frames));
    begin
      int state;
      state = seed;
      void'($urandom(state));
    end
    $display("transmit loopback, seed %0d", seed);

    #(300000);
    @(posedge ethernet_clk);
    #1;
    ethernet_reset = 1'b0;
    loop_reset = 1'b0;
    repeat (3) @(posedge ethernet_clk);
    out_of_reset = 1'b1;
    wait (!receive_in_reset);
    repeat (20) @(posedge ethernet_clk);

    // lengths around the padding limit and the longest, then random, back to back
    lengths = '{14, 59, 60, 61, 1514, 15, 100};
    for (int index = 0; index < random_frames; index++)
      lengths.push_back(14 + $urandom % 1501);
    foreach (lengths[index])
      send(lengths[index], index + 1 < lengths.size());
    done_expected = lengths.size();

    // requests with a pause between them
    for (int index = 0; index < 4; index++) begin
      repeat (1 + $urandom % 40) @(negedge ethernet_clk);
      send(14 + $urandom % 200, 1'b0);
      done_expected++;
    end

    // Ethernet reset in mid-frame; the loopback receiver stays out of reset and sees the cut frame
    repeat (30) @(negedge ethernet_clk);
    load_frame(1000);
    void'(expected_cut.pop_back());
    expected_cut.push_back(1'b1);
    void'(loop_cut.pop_back());
    loop_cut.push_back(1'b1);
    tx_request = 1'b1;
    repeat (400) @(posedge ethernet_clk);
    #1234;
    ethernet_reset = 1'b1;
    tx_request = 1'b0;
    #(ETHERNET_RESET_PS);
    load_frame(300);
    tx_request = 1'b1;
    @(posedge ethernet_clk);
    #1;
    ethernet_reset = 1'b0;
    reset_release_time = $time;
    @(posedge ethernet_clk);
    while (!tx_done)
      @(posedge ethernet_clk);
    @(negedge ethernet_clk);
    send(64, 1'b0);
    done_expected += 2;

    repeat (400) @(posedge ethernet_clk);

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

  task automatic report();
    check("tx_preamble", preamble_ok, "seven 0x55 and the SFD before every frame");
    check("tx_data", data_ok && frames_seen > 0, $sformatf("%0d frames at the pins, %0d cut by the reset %s",
                                                            frames_seen, cut_seen, pins_detail));
    check("tx_padding", padding_ok, $sformatf("every body at least %0d bytes, padding zero %s", SHORTEST_BODY, pins_detail));
    check("tx_fcs", fcs_ok, "FCS of every complete frame");
    check("tx_control", control_ok, "TX_CTL equal on both edges, no TX_ER");
    check("tx_gap", gap_ok && back_to_back_gaps > 0,
          $sformatf("shortest gap %0d bytes, %0d gaps of exactly %0d", shortest_gap, back_to_back_gaps, GAP_BYTES));
    check("tx_clock", clock_ok && clock_periods > 1000, $sformatf("%0d periods of 8 ns, high 4 ns", clock_periods));
    check("tx_edge_aligned", aligned_ok, "data changes only on TXC edges, frames start on a rising edge");
    check("tx_done", done_ok && done_pulses == done_expected,
          $sformatf("%0d pulses, expected %0d", done_pulses, done_expected));
    check("tx_reset", cut_seen == 1 && first_after_reset_ps >= 0 && first_after_reset_ps <= 8 * ETHERNET_HALF_PS,
          $sformatf("%0d frames cut, next preamble at the pins %0d ps after the reset", cut_seen,
                    first_after_reset_ps));
    check("loopback", loop_ok && loop_frames == done_expected + 1 && loop_good + loop_full == done_expected &&
          loop_bad == 1 && loop_lengths.size() == 0,
          $sformatf("%0d frames received, %0d good, %0d with both buffers full, %0d bad, expected %0d and 1 cut %s",
                    loop_frames, loop_good, loop_full, loop_bad, done_expected, loop_detail));
    check("no_unknown", known_ok, "control outputs known out of reset");
  endtask

endmodule
