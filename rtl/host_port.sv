module host_port #(
  parameter int HOST_HOLD_OFF_CYCLES = 2 ** 21,
  parameter int PHY_RESET_CYCLES = 2 ** 20
) (
  input  logic ethernet_clk,
  input  logic rgmii_rxc,
  input  logic array_clk,
  input  logic power_on_reset,
  input  logic ethernet_reset,
  input  logic receive_reset_request,
  input  logic phy_reset_request,

  // RGMII and PHY pins
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  output logic       phy_reset_n,
  output logic       phy_mdc,
  inout  wire        phy_mdio,

  // array domain
  input  logic [47:0]      host_mac,
  input  logic [31:0]      host_ip,
  input  logic [6:0]       receive_delay,
  output logic [8:0][31:0] host_counter,

  // Ethernet side of the crossing
  output logic        command_write,
  output logic [35:0] command_entry,
  input  logic        command_ready,
  input  logic        answer_valid,
  input  logic [35:0] answer_entry,
  output logic        answer_read,
  input  logic        crossing_running
);

  // the PHY is strapped, so MDC stays low and MDIO is never driven
  assign phy_mdc = 1'b0;

  // PHY reset after board reset or Ethernet PLL lock loss
  localparam int PHY_COUNT_WIDTH = $clog2(PHY_RESET_CYCLES + 2);

  logic phy_reset;
  logic [PHY_COUNT_WIDTH-1:0] phy_count;

  sync_reset phy_reset_synchronizer (
    .clk      (ethernet_clk),
    .reset_in (phy_reset_request),
    .reset_out(phy_reset)
  );

  always_ff @(posedge ethernet_clk or posedge phy_reset)
    if (phy_reset) begin
      phy_count <= PHY_COUNT_WIDTH'(PHY_RESET_CYCLES);
      phy_reset_n <= 1'b0;
    end else if (phy_count != '0)
      phy_count <= phy_count - 1'b1;
    else
      phy_reset_n <= 1'b1;

  // addresses into the Ethernet domain
  logic [47:0] ethernet_mac;
  logic [31:0] ethernet_ip;

  bus_synchronizer #(
    .WIDTH      (80),
    .RESET_VALUE({48'h0255_4246_0001, 32'hC0A8_0A02})
  ) address_synchronizer (
    .source_clk       (array_clk),
    .source_reset     (power_on_reset),
    .source_data      ({host_mac, host_ip}),
    .destination_clk  (ethernet_clk),
    .destination_reset(ethernet_reset),
    .destination_data ({ethernet_mac, ethernet_ip})
  );

  // receive
  logic       rx_valid;
  logic       rx_first;
  logic       rx_last;
  logic       rx_error;
  logic [7:0] rx_data;
  logic       receive_in_reset;

  rgmii_receiver rgmii_receiver (
    .rgmii_rxc            (rgmii_rxc),
    .rgmii_rx_ctl         (rgmii_rx_ctl),
    .rgmii_rxd            (rgmii_rxd),
    .receive_reset_request(receive_reset_request),
    .array_clk            (array_clk),
    .power_on_reset       (power_on_reset),
    .receive_delay        (receive_delay),
    .ethernet_clk         (ethernet_clk),
    .ethernet_reset       (ethernet_reset),
    .rx_valid             (rx_valid),
    .rx_first             (rx_first),
    .rx_last              (rx_last),
    .rx_error             (rx_error),
    .rx_data              (rx_data),
    .receive_in_reset     (receive_in_reset)
  );

  logic        rx_frame_ready;
  logic [10:0] rx_frame_length;
  logic [10:0] rx_read_address;
  logic [7:0]  rx_read_data;
  logic        rx_frame_release;
  logic        count_good;
  logic        count_bad_fcs;
  logic        count_runt;
  logic        count_too_long;
  logic        count_overrun;

  mac_receiver mac_receiver (
    .ethernet_clk    (ethernet_clk),
    .ethernet_reset  (ethernet_reset),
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

  // transmit
  logic        tx_request;
  logic [10:0] tx_length;
  logic [10:0] tx_read_address;
  logic [7:0]  tx_read_data;
  logic        tx_done;
  logic [7:0]  txd_byte;
  logic        tx_enable;

  mac_transmitter mac_transmitter (
    .ethernet_clk   (ethernet_clk),
    .ethernet_reset (ethernet_reset),
    .tx_request     (tx_request),
    .tx_length      (tx_length),
    .tx_read_address(tx_read_address),
    .tx_read_data   (tx_read_data),
    .tx_done        (tx_done),
    .txd_byte       (txd_byte),
    .tx_enable      (tx_enable)
  );

  rgmii_transmitter rgmii_transmitter (
    .ethernet_clk  (ethernet_clk),
    .ethernet_reset(ethernet_reset),
    .txd_byte      (txd_byte),
    .tx_enable     (tx_enable),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd)
  );

  // protocols and commands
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

  host_protocol host_protocol (
    .ethernet_clk         (ethernet_clk),
    .ethernet_reset       (ethernet_reset),
    .host_mac             (ethernet_mac),
    .host_ip              (ethernet_ip),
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

  logic [8:0][31:0] counter;

  // crossing flags through the engine's own reset synchronizer
  // A copy beside the engine keeps the crossing's synchronizer off a route
  // across the die. The copies can differ only on the first two edges after
  // ethernet_reset rises, and ethernet_reset falls on the third at the
  // earliest, so the engine is held in reset whenever they differ. The copy
  // needs no reset, because ethernet_reset is high from power-on until long
  // after both stages have taken it.
  logic engine_reset_seen;
  logic engine_command_ready;
  logic engine_answer_valid;
  logic engine_crossing_running;

  sync_bit engine_reset_synchronizer (
    .clk  (ethernet_clk),
    .reset(1'b0),
    .d    (ethernet_reset),
    .q    (engine_reset_seen)
  );

  assign engine_command_ready = command_ready && !engine_reset_seen;
  assign engine_answer_valid = answer_valid && !engine_reset_seen;
  assign engine_crossing_running = crossing_running && !engine_reset_seen;

  command_engine #(
    .HOST_HOLD_OFF_CYCLES(HOST_HOLD_OFF_CYCLES)
  ) command_engine (
    .ethernet_clk         (ethernet_clk),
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
    .command_ready        (engine_command_ready),
    .answer_valid         (engine_answer_valid),
    .answer_entry         (answer_entry),
    .answer_read          (answer_read),
    .crossing_running     (engine_crossing_running),
    .count_bad_request    (count_bad_request)
  );

  // counters, in HOST_COUNTERS order
  logic [8:0] count_pulse;

  assign count_pulse = {count_overrun, count_udp || count_bad_request, count_protocol, count_ipv4, count_destination,
                        count_too_long, count_runt, count_bad_fcs, count_good};

  always_ff @(posedge ethernet_clk or posedge ethernet_reset)
    if (ethernet_reset)
      counter <= '0;
    else
      for (int i = 0; i < 9; i++)
        if (count_pulse[i] && counter[i] != '1)
          counter[i] <= counter[i] + 32'd1;

  bus_synchronizer #(
    .WIDTH(288)
  ) counter_synchronizer (
    .source_clk       (ethernet_clk),
    .source_reset     (ethernet_reset),
    .source_data      (counter),
    .destination_clk  (array_clk),
    .destination_reset(power_on_reset),
    .destination_data (host_counter)
  );

endmodule
