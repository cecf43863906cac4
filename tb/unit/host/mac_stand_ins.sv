// Idle stand-ins with the MAC units' ports, for linting and elaborating
// host_port before those units exist. The testbench drives the pulse and
// frame signals through the variables below.

module rgmii_receiver (
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  input  logic       receive_reset_request,
  input  logic       array_clk,
  input  logic       power_on_reset,
  input  logic [6:0] receive_delay,
  input  logic       ethernet_clk,
  input  logic       ethernet_reset,
  output logic       rx_valid,
  output logic       rx_first,
  output logic       rx_last,
  output logic       rx_error,
  output logic [7:0] rx_data,
  output logic       receive_in_reset
);
  logic unused;
  assign unused = ^{rgmii_rxc, rgmii_rx_ctl, rgmii_rxd, array_clk, power_on_reset, receive_delay, ethernet_clk,
                    ethernet_reset};
  assign {rx_valid, rx_first, rx_last, rx_error} = 4'b0000;
  assign rx_data = 8'h00;
  assign receive_in_reset = receive_reset_request;
endmodule

module mac_receiver (
  input  logic        ethernet_clk,
  input  logic        ethernet_reset,
  input  logic        rx_valid,
  input  logic        rx_first,
  input  logic        rx_last,
  input  logic        rx_error,
  input  logic [7:0]  rx_data,
  output logic        rx_frame_ready,
  output logic [10:0] rx_frame_length,
  input  logic [10:0] rx_read_address,
  output logic [7:0]  rx_read_data,
  input  logic        rx_frame_release,
  output logic        count_good,
  output logic        count_bad_fcs,
  output logic        count_runt,
  output logic        count_too_long,
  output logic        count_overrun
);
  logic [4:0] pulse = 5'b00000;
  logic unused;
  assign unused = ^{ethernet_clk, ethernet_reset, rx_valid, rx_first, rx_last, rx_error, rx_data, rx_read_address,
                    rx_frame_release};
  assign rx_frame_ready = 1'b0;
  assign rx_frame_length = 11'd0;
  assign rx_read_data = 8'h00;
  assign {count_overrun, count_too_long, count_runt, count_bad_fcs, count_good} = pulse;
endmodule

module mac_transmitter (
  input  logic        ethernet_clk,
  input  logic        ethernet_reset,
  input  logic        tx_request,
  input  logic [10:0] tx_length,
  output logic [10:0] tx_read_address,
  input  logic [7:0]  tx_read_data,
  output logic        tx_done,
  output logic [7:0]  txd_byte,
  output logic        tx_enable
);
  logic unused;
  assign unused = ^{ethernet_clk, ethernet_reset, tx_request, tx_length, tx_read_data};
  assign tx_read_address = 11'd0;
  assign tx_done = 1'b0;
  assign txd_byte = 8'h00;
  assign tx_enable = 1'b0;
endmodule

module rgmii_transmitter (
  input  logic       ethernet_clk,
  input  logic       ethernet_reset,
  input  logic [7:0] txd_byte,
  input  logic       tx_enable,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);
  logic unused;
  assign unused = ^{ethernet_clk, ethernet_reset, txd_byte, tx_enable};
  assign rgmii_txc = 1'b0;
  assign rgmii_tx_ctl = 1'b0;
  assign rgmii_txd = 4'd0;
endmodule
