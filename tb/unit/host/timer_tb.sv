`timescale 1ns / 1ps

module timer_tb;

  // the interface's figures, against the port's own parameter defaults
  localparam longint HOLD_OFF = 2 ** 21;
  localparam longint PHY_RESET = 2 ** 20;
  // two edges of the reset synchronizer and one of the output register
  localparam longint PHY_RESET_EXTRA = 3;
  localparam logic [15:0] SESSION = 16'h5A17;

  typedef enum int {
    PHY_RESET_COUNT,
    HOLD_OFF_DROP,
    HOLD_OFF_END,
    CHECKS
  } check_t;

  string check_name [CHECKS] = '{"phy_reset_count", "hold_off_drop", "hold_off_end"};
  int evaluated [CHECKS];
  int failed [CHECKS];

  task automatic check(input check_t which, input bit ok, input string detail);
    evaluated[which]++;
    $display("%s %s: %s (at %0t)", ok ? "pass" : "FAIL", check_name[which], detail, $time);
    if (!ok)
      failed[which]++;
  endtask

  logic ethernet_clk = 1'b0;
  logic array_clk = 1'b0;
  logic rgmii_rxc = 1'b0;
  logic power_on_reset = 1'b1;
  logic ethernet_reset = 1'b1;
  logic phy_reset_request = 1'b1;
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

  host_port dut (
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
    .host_mac             (48'h0255_4246_0001),
    .host_ip              (32'hC0A8_0A02),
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

  // ethernet_clk edges since the Ethernet reset was last released, the first one numbered 1
  longint edges = 0;

  always @(posedge ethernet_clk or posedge ethernet_reset)
    if (ethernet_reset)
      edges <= 0;
    else
      edges <= edges + 1;

  // what the engine passes on
  int entries = 0;
  int responses = 0;
  logic [35:0] first_entry;

  always @(posedge ethernet_clk) begin
    if (command_write) begin
      if (entries == 0)
        first_entry = command_entry;
      entries++;
    end
    if (dut.response_request)
      responses++;
  end

  // Requests are driven into the engine in place of the protocol layer, so
  // the edge that takes request_end is known exactly. Inputs change on the
  // falling edge before the rising edge that takes them.
  initial begin
    force dut.request_start = 1'b0;
    force dut.request_byte_valid = 1'b0;
    force dut.request_byte = 8'h00;
    force dut.request_end = 1'b0;
    force dut.request_good = 1'b0;
  end

  task automatic before_edge(input longint edge_number);
    @(negedge ethernet_clk);
    while (edges != edge_number - 1)
      @(negedge ethernet_clk);
  endtask

  // a status request whose end is taken on edge end_edge, four cycles after its last byte
  task automatic send_status(input longint end_edge, input logic [15:0] sequence_number);
    logic [7:0] payload [16];
    payload = '{8'h55, 8'h42, SESSION[15:8], SESSION[7:0], sequence_number[15:8], sequence_number[7:0], 8'h08,
                8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    before_edge(end_edge - 21);
    force dut.request_start = 1'b1;
    @(negedge ethernet_clk);
    force dut.request_start = 1'b0;
    for (int i = 0; i < 16; i++) begin
      force dut.request_byte_valid = 1'b1;
      force dut.request_byte = payload[i];
      @(negedge ethernet_clk);
    end
    force dut.request_byte_valid = 1'b0;
    force dut.request_byte = 8'h00;
    before_edge(end_edge);
    force dut.request_end = 1'b1;
    force dut.request_good = 1'b1;
    @(negedge ethernet_clk);
    force dut.request_end = 1'b0;
    force dut.request_good = 1'b0;
  endtask

  task automatic settle();
    repeat (300) @(posedge ethernet_clk);
  endtask

  // PHY reset from the release of the request
  longint phy_low_edges = 0;

  initial begin : phy_monitor
    wait (phy_reset_request === 1'b0);
    while (phy_low_edges < PHY_RESET + 100) begin
      @(posedge ethernet_clk);
      phy_low_edges++;
      #1;
      if (phy_reset_n === 1'b1)
        break;
    end
    check(PHY_RESET_COUNT, phy_low_edges == PHY_RESET + PHY_RESET_EXTRA,
          $sformatf("phy_reset_n rose on edge %0d after the request fell, expected 2**20 + %0d", phy_low_edges,
                    PHY_RESET_EXTRA));
  end

  initial begin
    repeat (8) @(posedge array_clk);

    // power on, all three releases between the same two ethernet_clk edges
    @(negedge ethernet_clk);
    power_on_reset = 1'b0;
    ethernet_reset = 1'b0;
    phy_reset_request = 1'b0;

    // early in the hold-off and on its last edge: dropped
    send_status(5000, 16'd1);
    settle();
    check(HOLD_OFF_DROP, entries == 0 && responses == 0,
          $sformatf("request ending on edge 5000: %0d entries, %0d responses", entries, responses));
    send_status(HOLD_OFF, 16'd2);
    settle();
    check(HOLD_OFF_DROP, entries == 0 && responses == 0,
          $sformatf("request ending on edge %0d: %0d entries, %0d responses", HOLD_OFF, entries, responses));
    check(PHY_RESET_COUNT, phy_reset_n === 1'b1, "phy_reset_n high at the end of the first hold-off");

    // a second hold-off, from a reset of the host port alone, and a request on its first edge after it
    @(negedge ethernet_clk);
    ethernet_reset = 1'b1;
    repeat (10) @(negedge ethernet_clk);
    ethernet_reset = 1'b0;
    send_status(HOLD_OFF + 1, 16'd3);
    settle();
    check(HOLD_OFF_END, entries == 3 && first_entry[31:0] == {SESSION, 16'd3},
          $sformatf("request ending on edge %0d: %0d entries, first %h", HOLD_OFF + 1, entries, first_entry));
    check(PHY_RESET_COUNT, phy_reset_n === 1'b1, "phy_reset_n kept high through the reset of the host port");

    begin
      int passed;
      int failures;
      passed = 0;
      failures = 0;
      for (int i = 0; i < CHECKS; i++)
        if (evaluated[i] == 0) begin
          failures++;
          $display("FAIL %s: not evaluated", check_name[i]);
        end else if (failed[i] == 0) begin
          passed++;
          $display("PASS %s (%0d)", check_name[i], evaluated[i]);
        end else begin
          failures++;
          $display("FAIL %s (%0d of %0d)", check_name[i], failed[i], evaluated[i]);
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
