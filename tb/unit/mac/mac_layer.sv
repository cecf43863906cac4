module mac_layer (
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        receive_reset_request,
  input  logic        array_clk,
  input  logic        power_on_reset,
  input  logic [6:0]  receive_delay,
  input  logic        ethernet_clk,
  input  logic        ethernet_reset,
  output logic        receive_in_reset,
  output logic        rx_frame_ready,
  output logic [10:0] rx_frame_length,
  input  logic [10:0] rx_read_address,
  output logic [7:0]  rx_read_data,
  input  logic        rx_frame_release,
  output logic        count_good,
  output logic        count_bad_fcs,
  output logic        count_runt,
  output logic        count_too_long,
  output logic        count_overrun,
  input  logic        tx_request,
  input  logic [10:0] tx_length,
  output logic [10:0] tx_read_address,
  input  logic [7:0]  tx_read_data,
  output logic        tx_done
);

  logic       rx_valid;
  logic       rx_first;
  logic       rx_last;
  logic       rx_error;
  logic [7:0] rx_data;
  logic [7:0] txd_byte;
  logic       tx_enable;

  rgmii_receiver receiver (.*);
  mac_receiver frame_receiver (.*);
  mac_transmitter transmitter (.*);
  rgmii_transmitter pins (.*);

endmodule
