module rgmii_transmitter (
  input  logic       ethernet_clk,
  input  logic       ethernet_reset,
  input  logic [7:0] txd_byte,
  input  logic       tx_enable,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  logic [7:0] byte_out;
  logic       enable_out;

  always_ff @(posedge ethernet_clk or posedge ethernet_reset)
    if (ethernet_reset) begin
      byte_out <= '0;
      enable_out <= 1'b0;
    end else begin
      byte_out <= txd_byte;
      enable_out <= tx_enable;
    end

  // low nibble while TXC is high, high nibble while it is low
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : data_output
    ODDRX1F register (
      .SCLK(ethernet_clk),
      .RST (1'b0),
      .D0  (byte_out[bit_index]),
      .D1  (byte_out[bit_index + 4]),
      .Q   (rgmii_txd[bit_index])
    );
  end

  // TX_CTL carries TX_EN on both edges, since TX_ER is never sent
  ODDRX1F control_output (
    .SCLK(ethernet_clk),
    .RST (1'b0),
    .D0  (enable_out),
    .D1  (enable_out),
    .Q   (rgmii_tx_ctl)
  );

  // The forwarded clock keeps running through an Ethernet reset, because
  // the PHY's transmit path is clocked from it.
  ODDRX1F clock_output (
    .SCLK(ethernet_clk),
    .RST (1'b0),
    .D0  (1'b1),
    .D1  (1'b0),
    .Q   (rgmii_txc)
  );

endmodule
