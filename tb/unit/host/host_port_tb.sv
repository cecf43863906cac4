`timescale 1ns / 1ps

module host_port_tb;

  localparam int PHY_RESET_CYCLES = 100;

  typedef enum int {
    PHY_RESET,
    MANAGEMENT_IDLE,
    COUNTER_CROSSING,
    COUNTER_SATURATION,
    COUNTER_RESET,
    ADDRESS_CROSSING,
    CONSISTENT_WORD,
    STABLE_CAPTURE,
    CHECKS
  } check_t;

  string check_name [CHECKS] = '{
    "phy_reset", "management_idle", "counter_crossing", "counter_saturation", "counter_reset", "address_crossing",
    "consistent_word", "stable_capture"};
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

  logic ethernet_clk = 1'b0;
  logic array_clk = 1'b0;
  logic rgmii_rxc = 1'b0;
  logic power_on_reset = 1'b1;
  logic ethernet_reset = 1'b1;
  logic phy_reset_request = 1'b1;
  logic [47:0] host_mac = 48'h0255_4246_0001;
  logic [31:0] host_ip = 32'hC0A8_0A02;
  logic [8:0][31:0] host_counter;
  logic rgmii_txc;
  logic rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic phy_reset_n;
  logic phy_mdc;
  wire  phy_mdio;
  logic command_write;
  logic [35:0] command_entry;
  logic answer_read;

  always #4 ethernet_clk = !ethernet_clk;
  always #5 array_clk = !array_clk;
  always #4.0004 rgmii_rxc = !rgmii_rxc;

  host_port #(
    .HOST_HOLD_OFF_CYCLES(50),
    .PHY_RESET_CYCLES    (PHY_RESET_CYCLES)
  ) dut (
    .ethernet_clk         (ethernet_clk),
    .rgmii_rxc            (rgmii_rxc),
    .array_clk            (array_clk),
    .power_on_reset       (power_on_reset),
    .ethernet_reset       (ethernet_reset),
    .receive_reset_request(1'b0),
    .phy_reset_request    (phy_reset_request),
    .rgmii_rx_ctl         (1'b0),
    .rgmii_rxd            (4'd0),
    .rgmii_txc            (rgmii_txc),
    .rgmii_tx_ctl         (rgmii_tx_ctl),
    .rgmii_txd            (rgmii_txd),
    .phy_reset_n          (phy_reset_n),
    .phy_mdc              (phy_mdc),
    .phy_mdio             (phy_mdio),
    .host_mac             (host_mac),
    .host_ip              (host_ip),
    .receive_delay        (7'd64),
    .host_counter         (host_counter),
    .command_write        (command_write),
    .command_entry        (command_entry),
    .command_ready        (1'b1),
    .answer_valid         (1'b0),
    .answer_entry         (36'd0),
    .answer_read          (answer_read),
    .crossing_running     (1'b1)
  );

  // every word seen in the array domain must be one the Ethernet side held
  logic [287:0] source_history [4096];
  int history_count = 0;

  always @(posedge ethernet_clk)
    if (history_count == 0 || source_history[(history_count - 1) % 4096] !== dut.counter) begin
      source_history[history_count % 4096] = dut.counter;
      history_count = history_count + 1;
    end

  always @(posedge array_clk)
    if (!power_on_reset && host_counter != '0) begin
      bit found;
      found = 0;
      for (int i = 0; i < history_count && i < 4096; i++)
        if (source_history[i] == host_counter)
          found = 1;
      check(CONSISTENT_WORD, found, "array domain counters never held together in the Ethernet domain");
    end

  // the destination takes the held word only after it has been stable for a destination cycle
  time held_changed = 0;

  always @(dut.counter_synchronizer.held)
    held_changed = $time;

  always @(posedge array_clk)
    if (!power_on_reset && dut.counter_synchronizer.request_seen != dut.counter_synchronizer.acknowledge)
      check(STABLE_CAPTURE, $time - held_changed >= 10, "held word taken within a cycle of its change");

  task automatic pulse_counters(input logic [4:0] which, input int times);
    repeat (times) begin
      @(posedge ethernet_clk);
      dut.mac_receiver.pulse <= which;
      @(posedge ethernet_clk);
      dut.mac_receiver.pulse <= 5'b00000;
    end
  endtask

  initial begin
    int low_cycles;

    // power on
    repeat (4) @(posedge array_clk);
    power_on_reset = 1'b0;
    ethernet_reset = 1'b0;
    check(PHY_RESET, phy_reset_n === 1'b0, "PHY reset released during the reset request");
    @(posedge ethernet_clk);
    phy_reset_request = 1'b0;
    low_cycles = 0;
    while (phy_reset_n !== 1'b1 && low_cycles < 10 * PHY_RESET_CYCLES) begin
      @(posedge ethernet_clk);
      low_cycles++;
    end
    check(PHY_RESET, low_cycles >= PHY_RESET_CYCLES && low_cycles <= PHY_RESET_CYCLES + 4,
          $sformatf("PHY reset held %0d cycles after the request", low_cycles));
    check(MANAGEMENT_IDLE, phy_mdc === 1'b0 && phy_mdio === 1'bz, "MDC low and MDIO released");

    // an Ethernet reset alone leaves the PHY out of reset
    ethernet_reset = 1'b1;
    repeat (5) @(posedge ethernet_clk);
    ethernet_reset = 1'b0;
    check(PHY_RESET, phy_reset_n === 1'b1, "Ethernet reset reached the PHY reset");

    // counters reach the array domain
    pulse_counters(4'b0001, 5);
    pulse_counters(4'b0100, 3);
    pulse_counters(4'b1010, 2);
    pulse_counters(5'b10000, 4);
    repeat (40) @(posedge array_clk);
    check(COUNTER_CROSSING, host_counter[0] == 5 && host_counter[1] == 2 && host_counter[2] == 3
                            && host_counter[3] == 2 && host_counter[4] == 0 && host_counter[8] == 4,
          $sformatf("counters %0d %0d %0d %0d, overrun %0d", host_counter[0], host_counter[1], host_counter[2],
                    host_counter[3], host_counter[8]));

    // saturation
    @(posedge ethernet_clk);
    dut.counter[1] = 32'hFFFF_FFFE;
    pulse_counters(4'b0010, 3);
    repeat (40) @(posedge array_clk);
    check(COUNTER_SATURATION, host_counter[1] == 32'hFFFF_FFFF, $sformatf("counter %h", host_counter[1]));

    // an Ethernet reset clears them and returns the addresses to their reset values until the next transfer
    ethernet_reset = 1'b1;
    repeat (5) @(posedge ethernet_clk);
    check(ADDRESS_CROSSING, dut.ethernet_mac == 48'h0255_4246_0001 && dut.ethernet_ip == 32'hC0A8_0A02,
          "addresses in the Ethernet reset");
    ethernet_reset = 1'b0;
    repeat (40) @(posedge array_clk);
    check(COUNTER_RESET, host_counter == '0, "counters kept through an Ethernet reset");

    // addresses reach the Ethernet domain
    check(ADDRESS_CROSSING, dut.ethernet_mac == 48'h0255_4246_0001 && dut.ethernet_ip == 32'hC0A8_0A02,
          "power-on addresses");
    @(posedge array_clk);
    host_mac <= 48'h0255_4246_00A5;
    host_ip <= 32'h0A00_0063;
    repeat (20) @(posedge ethernet_clk);
    check(ADDRESS_CROSSING, dut.ethernet_mac == 48'h0255_4246_00A5 && dut.ethernet_ip == 32'h0A00_0063,
          "new addresses");

    // a burst of pulses every cycle while the crossing samples
    for (int i = 0; i < 200; i++) begin
      @(posedge ethernet_clk);
      dut.mac_receiver.pulse <= 5'(i);
    end
    dut.mac_receiver.pulse <= 5'b00000;
    repeat (40) @(posedge array_clk);
    check(COUNTER_CROSSING, host_counter == dut.counter, "counters after a burst");

    begin
      int passed;
      int failures;
      passed = 0;
      failures = 0;
      for (int i = 0; i < CHECKS; i++)
        if (evaluated[i] != 0) begin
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

endmodule
