`timescale 1ps/1ps

// Gigabit PHY seen from the MAC side of RGMII, with internal delays on both
// directions. Frames to send and the frames received are exchanged with a
// host process through two files in +host_dir (named pipes in a live run).
module rgmii_phy_model (
  input  logic       phy_reset_n,
  input  logic       trigger,
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input  logic       rgmii_txc,
  input  logic       rgmii_tx_ctl,
  input  logic [3:0] rgmii_txd
);

  localparam real NOMINAL_PERIOD_PS = 8000.0;
  localparam int IDLE_STATUS = 4'hD;

  string host_dir;
  bit active = 1'b0;
  integer command_file;
  integer report_file;
  integer sent_log;
  integer received_log;

  // receive clock and data timing
  real ppm = 0.0;
  real start_phase_ps = 0.0;
  real data_lead_ps = 2000.0;
  real lead_swing_ps = 800.0;
  real lead_period_ps = 37.0e6;
  real startup_ps = 1.0e6;
  real sample_delay_ps = 2000.0;
  real setup_ps = 1000.0;
  real hold_ps = 1000.0;

  // Data against clock at the FPGA pins, positive for data later. It stands
  // for board skew and for the receive clock's network delay inside the FPGA,
  // which the ECP5 models leave at zero, so it is applied after the PHY's own
  // timing checks.
  real data_skew_ps = 0.0;
  real data_delay_ps = 0.0;
  real clock_delay_ps = 0.0;
  logic       phy_rxc;
  logic       phy_rx_ctl;
  logic [3:0] phy_rxd;

  initial begin
    rgmii_rxc = 1'b0;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = 4'h0;
    phy_rxc = 1'b0;
    phy_rx_ctl = 1'b0;
    phy_rxd = 4'h0;
    if ($value$plusargs("host_dir=%s", host_dir)) begin
      integer file;
      integer code;
      file = $fopen({host_dir, "/phy.cfg"}, "r");
      if (file == 0)
        $fatal(1, "rgmii_phy_model: cannot open %s/phy.cfg", host_dir);
      code = $fscanf(file, "%f %f %f %f %f %f %f %f", ppm, start_phase_ps, data_lead_ps, lead_swing_ps,
                     lead_period_ps, startup_ps, sample_delay_ps, data_skew_ps);
      if (code != 8)
        $fatal(1, "rgmii_phy_model: phy.cfg is short");
      data_delay_ps = data_skew_ps > 0.0 ? data_skew_ps : 0.0;
      clock_delay_ps = data_skew_ps < 0.0 ? -data_skew_ps : 0.0;
      $fclose(file);
      if (data_lead_ps - lead_swing_ps < setup_ps || data_lead_ps + lead_swing_ps > NOMINAL_PERIOD_PS / 2.0 - hold_ps)
        $fatal(1, "rgmii_phy_model: receive data lead outside the setup and hold window");
      sent_log = $fopen({host_dir, "/phy_sent.txt"}, "w");
      received_log = $fopen({host_dir, "/phy_received.txt"}, "w");
      $fdisplay(sent_log, "settings %.3f %.1f %.1f %.1f %.1f %.1f %.1f %.1f", ppm, start_phase_ps, data_lead_ps,
                lead_swing_ps, lead_period_ps, startup_ps, sample_delay_ps, data_skew_ps);
      active = 1'b1;
    end
  end

  // frames waiting to be sent
  int unsigned queue_id[$];
  longint queue_at[$];
  int queue_length[$];
  bit queue_after_trigger[$];
  byte unsigned queue_bytes[$];
  int unsigned sent_count = 0;
  string reports[$];
  event report_added;

  // register accesses for the testbench, in groups: identifier, time, line count
  longint script_group[$];
  longint script_at[$];
  int script_size[$];
  int script_opcode[$];
  logic [31:0] script_first[$];
  logic [31:0] script_second[$];

  function automatic void report(string line);
    reports.push_back(line);
    ->report_added;
  endfunction

  longint trigger_ps = -1;
  always @(posedge trigger)
    trigger_ps = longint'($realtime);

  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9")
      return character - "0";
    if (character >= "a" && character <= "f")
      return character - "a" + 10;
    if (character >= "A" && character <= "F")
      return character - "A" + 10;
    return -1;
  endfunction

  // receive side of the MAC: clock, then data leading each edge
  bit clock_running = 1'b0;
  longint clock_start_ps = 0;
  longint half_cycles = 0;
  int byte_phase = 0;
  byte unsigned current_byte = 8'h00;
  bit current_valid = 1'b0;
  int unsigned current_id = 0;
  int remaining = 0;
  int sent_index = 0;
  longint frame_start_ps = 0;
  longint last_end_ps = -1000000;
  byte unsigned frame[$];

  function automatic real edge_time(longint index);
    real period;
    period = NOMINAL_PERIOD_PS / (1.0 + ppm * 1.0e-6);
    return clock_start_ps + start_phase_ps + index * period / 2.0;
  endfunction

  function automatic real data_lead(real at_ps);
    return data_lead_ps + lead_swing_ps * $sin(2.0 * 3.14159265358979 * at_ps / lead_period_ps);
  endfunction

  // next byte on the wire; a frame starts only on a whole byte
  task automatic next_byte();
    if (remaining == 0 && queue_id.size() > 0) begin
      longint start;
      start = queue_after_trigger[0] ? (trigger_ps < 0 ? -1 : trigger_ps + queue_at[0]) : queue_at[0];
      if (queue_after_trigger[0] && trigger_ps >= 0 && trigger_ps + queue_at[0] < $realtime - NOMINAL_PERIOD_PS)
        start = -1;
      // the gap after the previous frame is at least 12 bytes
      if (start >= 0 && $realtime >= start - NOMINAL_PERIOD_PS &&
          edge_time(half_cycles) >= last_end_ps + 12 * NOMINAL_PERIOD_PS - 1.0) begin
        frame.delete();
        for (int k = 0; k < 7; k++)
          frame.push_back(8'h55);
        frame.push_back(8'hD5);
        for (int k = 0; k < queue_length[0]; k++)
          frame.push_back(queue_bytes.pop_front());
        current_id = queue_id.pop_front();
        void'(queue_at.pop_front());
        void'(queue_length.pop_front());
        void'(queue_after_trigger.pop_front());
        remaining = frame.size();
        sent_index = 0;
        frame_start_ps = longint'(edge_time(half_cycles));
      end
    end
    if (remaining > 0) begin
      current_byte = frame[sent_index];
      current_valid = 1'b1;
      sent_index++;
      remaining--;
      if (remaining == 0) begin
        string line;
        longint end_ps;
        end_ps = longint'(edge_time(half_cycles + 2));
        line = $sformatf("sent %0d %0d %0d", current_id, frame_start_ps, end_ps);
        $fdisplay(sent_log, "%s %0d", line, frame.size() - 8);
        report(line);
        sent_count++;
        last_end_ps = end_ps;
      end
    end else begin
      current_byte = {IDLE_STATUS[3:0], IDLE_STATUS[3:0]};
      current_valid = 1'b0;
    end
  endtask

  initial begin
    wait (active);
    forever begin
      if (phy_reset_n !== 1'b1) begin
        if (clock_running)
          $fdisplay(sent_log, "phy_reset %0d", longint'($realtime));
        clock_running = 1'b0;
        phy_rxc = 1'b0;
        phy_rx_ctl = 1'b0;
        phy_rxd = 4'h0;
        wait (phy_reset_n === 1'b1);
        $fdisplay(sent_log, "phy_reset_release %0d", longint'($realtime));
        #(startup_ps);
        clock_running = 1'b1;
        clock_start_ps = longint'($realtime);
        half_cycles = 0;
        $fdisplay(sent_log, "clock_start %0d", clock_start_ps);
      end
      begin
        real at;
        real change;
        at = edge_time(half_cycles);
        change = at - data_lead(at);
        if (change > $realtime)
          #(change - $realtime);
        if (half_cycles % 2 == 0) begin
          next_byte();
          phy_rx_ctl = current_valid;
          phy_rxd = current_byte[3:0];
        end else begin
          phy_rx_ctl = current_valid;
          phy_rxd = current_byte[7:4];
        end
        if (at > $realtime)
          #(at - $realtime);
        phy_rxc = (half_cycles % 2 == 0);
        half_cycles++;
      end
    end
  end

  // skew at the pins
  always @(phy_rxc) begin
    logic level;
    level = phy_rxc;
    rgmii_rxc <= #(clock_delay_ps) level;
  end

  always @(phy_rx_ctl or phy_rxd) begin
    logic control;
    logic [3:0] data;
    control = phy_rx_ctl;
    data = phy_rxd;
    rgmii_rx_ctl <= #(data_delay_ps) control;
    rgmii_rxd <= #(data_delay_ps) data;
  end

  // transmit side of the MAC: sampled after the PHY's internal delay
  longint last_change_ps = -1;
  longint last_sample_ps = -1000000;
  longint timing_errors = 0;
  longint last_txc_rise_ps = -1;
  longint txc_period_min = 1 << 40;
  longint txc_period_max = 0;
  longint txc_high_min = 1 << 40;
  longint txc_high_max = 0;

  always @(rgmii_tx_ctl or rgmii_txd) begin
    last_change_ps = longint'($realtime);
    if (active && last_change_ps - last_sample_ps < longint'(hold_ps)) begin
      timing_errors++;
      if (timing_errors <= 10)
        $fdisplay(received_log, "timing hold %0d %0d", last_sample_ps, last_change_ps);
    end
  end

  always @(posedge rgmii_txc) begin
    if (last_txc_rise_ps >= 0) begin
      longint period;
      period = longint'($realtime) - last_txc_rise_ps;
      if (period < txc_period_min)
        txc_period_min = period;
      if (period > txc_period_max)
        txc_period_max = period;
    end
    last_txc_rise_ps = longint'($realtime);
  end

  always @(negedge rgmii_txc)
    if (last_txc_rise_ps >= 0) begin
      longint high;
      high = longint'($realtime) - last_txc_rise_ps;
      if (high < txc_high_min)
        txc_high_min = high;
      if (high > txc_high_max)
        txc_high_max = high;
    end

  logic sample_clock = 1'b0;
  always @(rgmii_txc) begin
    logic level;
    level = rgmii_txc;
    sample_clock <= #(sample_delay_ps) level;
  end

  logic [3:0] low_nibble;
  logic low_control;
  byte unsigned received[$];
  bit in_frame = 1'b0;
  bit frame_error = 1'b0;
  longint received_start_ps = 0;
  longint received_end_ps = -1;
  int unsigned received_count = 0;
  int unsigned reported_count = 0;
  event frame_received;

  task automatic check_setup();
    longint now;
    now = longint'($realtime);
    last_sample_ps = now;
    if (active && now - last_change_ps < longint'(setup_ps)) begin
      timing_errors++;
      if (timing_errors <= 10)
        $fdisplay(received_log, "timing setup %0d %0d", last_change_ps, now);
    end
  endtask

  always @(posedge sample_clock) begin
    check_setup();
    low_nibble = rgmii_txd;
    low_control = rgmii_tx_ctl;
  end

  always @(negedge sample_clock) begin
    logic enable;
    logic error;
    logic [7:0] value;
    check_setup();
    enable = low_control;
    error = low_control ^ rgmii_tx_ctl;
    value = {rgmii_txd, low_nibble};
    if (enable === 1'b1) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        frame_error = 1'b0;
        received.delete();
        received_start_ps = longint'($realtime) - longint'(sample_delay_ps) - longint'(NOMINAL_PERIOD_PS / 2.0);
      end
      received.push_back(value);
      if (error !== 1'b0 || $isunknown(value))
        frame_error = 1'b1;
    end else begin
      if (enable !== 1'b0 || error !== 1'b0)
        frame_error = frame_error | in_frame;
      if (in_frame) begin
        string line;
        string text;
        longint end_ps;
        longint gap_ps;
        end_ps = longint'($realtime) - longint'(sample_delay_ps) - longint'(NOMINAL_PERIOD_PS / 2.0);
        gap_ps = received_end_ps < 0 ? -1 : received_start_ps - received_end_ps;
        text = "";
        foreach (received[k])
          text = {text, $sformatf("%02x", received[k])};
        line = $sformatf("received %0d %0d %0d %0d %0d %s", received_count, received_start_ps, end_ps, gap_ps,
                         frame_error, text);
        $fdisplay(received_log, "%s", line);
        report(line);
        received_end_ps = end_ps;
        received_count++;
        in_frame = 1'b0;
        ->frame_received;
      end
    end
  end

  // exchange with the host process
  initial begin
    string command;
    string line;
    wait (active);
    command_file = $fopen({host_dir, "/to_phy"}, "r");
    report_file = $fopen({host_dir, "/from_phy"}, "w");
    if (command_file == 0 || report_file == 0)
      $fatal(1, "rgmii_phy_model: cannot open the host files in %s", host_dir);
    forever begin
      int code;
      string word;
      longint first;
      longint second;
      line = "";
      code = $fgets(line, command_file);
      if (code == 0)
        break;
      code = $sscanf(line, "%s %d %d", word, first, second);
      if (word == "frame" || word == "after_trigger") begin
        string hex;
        int length;
        code = $sscanf(line, "%s %d %d %s", word, first, second, hex);
        if (code != 4)
          $fatal(1, "rgmii_phy_model: unparsed line %s", line);
        length = hex.len() / 2;
        for (int k = 0; k < length; k++)
          queue_bytes.push_back(byte'(hex_digit(hex[2 * k]) * 16 + hex_digit(hex[2 * k + 1])));
        queue_id.push_back(first);
        queue_at.push_back(second);
        queue_length.push_back(length);
        queue_after_trigger.push_back(word == "after_trigger");
        $fdisplay(sent_log, "queued %0d %0d %0d %0d %s", first, longint'($realtime), second, word == "after_trigger",
                  hex);
      end else if (word == "script") begin
        int count;
        code = $sscanf(line, "%s %d %d %d", word, first, count, second);
        if (code != 4)
          $fatal(1, "rgmii_phy_model: unparsed line %s", line);
        for (int k = 0; k < count; k++) begin
          int opcode;
          logic [31:0] value_first;
          logic [31:0] value_second;
          code = $fgets(line, command_file);
          code = $sscanf(line, "%d %h %h", opcode, value_first, value_second);
          if (code != 3)
            $fatal(1, "rgmii_phy_model: unparsed script line %s", line);
          script_opcode.push_back(opcode);
          script_first.push_back(value_first);
          script_second.push_back(value_second);
        end
        script_group.push_back(first);
        script_at.push_back(second);
        script_size.push_back(count);
      end else if (word == "wait") begin
        // run until the time given or the next received frame, whichever is first
        if (reports.size() == 0 && first > $realtime) begin
          fork
            #(first - $realtime);
            @(report_added);
          join_any
          disable fork;
        end
        while (reports.size() > 0)
          $fdisplay(report_file, "%s", reports.pop_front());
        $fdisplay(report_file, "now %0d %0d", longint'($realtime), trigger_ps);
        $fflush(report_file);
      end else if (word == "end") begin
        break;
      end else begin
        $fatal(1, "rgmii_phy_model: unknown command %s", line);
      end
    end
    $fdisplay(sent_log, "host_end %0d", longint'($realtime));
  end

  final
    if (active) begin
      $fdisplay(received_log, "summary %0d %0d %0d %0d %0d %0d %0d %0d", received_count, timing_errors, txc_period_min,
                txc_period_max, txc_high_min, txc_high_max, queue_id.size(), sent_count);
      $fclose(received_log);
      $fclose(sent_log);
    end
endmodule

// both directions of the model joined, for its self-test without the image
module rgmii_phy_loopback;
  logic rxc;
  logic rx_ctl;
  logic [3:0] rxd;
  longint run_ps;

  rgmii_phy_model phy (
    .phy_reset_n (1'b1),
    .trigger     (1'b0),
    .rgmii_rxc   (rxc),
    .rgmii_rx_ctl(rx_ctl),
    .rgmii_rxd   (rxd),
    .rgmii_txc   (rxc),
    .rgmii_tx_ctl(rx_ctl),
    .rgmii_txd   (rxd)
  );

  initial begin
    if (!$value$plusargs("run_ps=%d", run_ps))
      run_ps = 100_000_000;
    #(run_ps);
    $finish;
  end
endmodule
