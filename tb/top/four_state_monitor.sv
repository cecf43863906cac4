`timescale 1ps/1ps

`ifndef TB_REGISTER_PATH
`define TB_REGISTER_PATH dut
`endif
`define MONITOR_PORT tb_top.`TB_REGISTER_PATH

// Runs beside tb_top as a second root in Icarus. Every control output is checked
// for X and Z from the first release of its domain's reset: at the release itself
// and at every later change. The header bits of the link (frame pair high) are
// checked at every edge of the clock pair, and every register read returns known
// data.
module four_state_monitor;
  integer log_file = 0;
  integer unknowns = 0;
  integer header_bits = 0;
  integer reads = 0;

  // domain resets of the top
  wire power_on_reset = tb_top.dut.power_on_reset;
  wire array_reset = tb_top.dut.array_reset;
  wire output_reset = tb_top.dut.serializer_reset;
  wire ethernet_reset = tb_top.dut.ethernet_reset;

  localparam string POWER_ON_NAMES =
    "adc_a_spi_cs_n, adc_b_spi_cs_n, adc_a_reset, adc_b_reset, adc_spi_sclk, spi_sdio_enable, phy_mdc";

  reg power_on_released = 1'b0;
  reg array_released = 1'b0;
  reg output_released = 1'b0;
  reg ethernet_released = 1'b0;

  // control outputs by domain
  wire [6:0] power_on_outputs = {tb_top.adc_a_spi_cs_n, tb_top.adc_b_spi_cs_n, tb_top.adc_a_reset,
                                 tb_top.adc_b_reset, tb_top.adc_spi_sclk, tb_top.dut.spi_sdio_enable, tb_top.phy_mdc};
  wire spi_data = tb_top.adc_spi_sdio;
  wire [1:0] output_outputs = {tb_top.link_clk, tb_top.link_frame};
  wire [6:0] ethernet_outputs = {tb_top.rgmii_txc, tb_top.rgmii_tx_ctl, tb_top.rgmii_txd, tb_top.phy_reset_n};
  wire [3:0] array_outputs = tb_top.status_led;

  initial begin
    string case_dir;
    if (!$value$plusargs("case_dir=%s", case_dir))
      $fatal(1, "four_state_monitor: +case_dir= is required");
    log_file = $fopen({case_dir, "/four_state.txt"}, "w");
    if (log_file == 0)
      $fatal(1, "four_state_monitor: cannot write to %s", case_dir);
  end

  task automatic unknown(input string name, input [31:0] value, input integer width);
    unknowns = unknowns + 1;
    $fdisplay(log_file, "unknown %s %0d %b", name, $realtime, value[31:0] & ((64'd1 << width) - 1));
    $fflush(log_file);
  endtask

  task automatic released(input string name);
    $fdisplay(log_file, "release %s %0d", name, $realtime);
    $fflush(log_file);
  endtask

  // reset releases
  always @(negedge power_on_reset)
    if (!power_on_released && $realtime > 0) begin
      power_on_released = 1'b1;
      released("power_on");
      if ((^power_on_outputs) === 1'bx)
        unknown(POWER_ON_NAMES, power_on_outputs, 7);
    end

  always @(negedge array_reset)
    if (!array_released && $realtime > 0) begin
      array_released = 1'b1;
      released("array");
      if ((^array_outputs) === 1'bx)
        unknown("status_led", array_outputs, 4);
    end

  always @(negedge output_reset)
    if (!output_released && $realtime > 0) begin
      output_released = 1'b1;
      released("output");
      if ((^output_outputs) === 1'bx)
        unknown("link_clk, link_frame", output_outputs, 2);
    end

  always @(negedge ethernet_reset)
    if (!ethernet_released && $realtime > 0) begin
      ethernet_released = 1'b1;
      released("ethernet");
      if ((^ethernet_outputs) === 1'bx)
        unknown("rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_reset_n", ethernet_outputs, 7);
    end

  // changes after release
  always @(power_on_outputs)
    if (power_on_released && (^power_on_outputs) === 1'bx)
      unknown(POWER_ON_NAMES, power_on_outputs, 7);

  // the converter data line floats between transfers, so only X is an error
  always @(spi_data)
    if (power_on_released && spi_data === 1'bx)
      unknown("adc_spi_sdio", spi_data, 1);

  always @(array_outputs)
    if (array_released && (^array_outputs) === 1'bx)
      unknown("status_led", array_outputs, 4);

  always @(output_outputs)
    if (output_released && (^output_outputs) === 1'bx)
      unknown("link_clk, link_frame", output_outputs, 2);

  always @(ethernet_outputs)
    if (ethernet_released && (^ethernet_outputs) === 1'bx)
      unknown("rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_reset_n", ethernet_outputs, 7);

  // header bits, sampled at the clock pair edges in the data eye
  always @(tb_top.link_clk)
    if (output_released && tb_top.link_frame === 1'b1) begin
      header_bits = header_bits + 1;
      if ((^tb_top.link_data) === 1'bx)
        unknown("link_data (header)", tb_top.link_data, 8);
    end

  // register port handshake and read data
  reg [15:0] read_addresses[$];

  always @(posedge tb_top.array_clk)
    if (`MONITOR_PORT.register_request === 1'b1 && `MONITOR_PORT.register_ready === 1'b1 &&
        `MONITOR_PORT.register_write === 1'b0)
      read_addresses.push_back(`MONITOR_PORT.register_address);

  always @(negedge tb_top.array_clk)
    if (array_released) begin
      if ((^{`MONITOR_PORT.register_ready, `MONITOR_PORT.register_read_valid}) === 1'bx)
        unknown("register_ready, register_read_valid",
                {`MONITOR_PORT.register_ready, `MONITOR_PORT.register_read_valid}, 2);
      if (`MONITOR_PORT.register_read_valid === 1'b1) begin
        reg [15:0] address;
        address = read_addresses.size() > 0 ? read_addresses.pop_front() : 16'hFFFF;
        reads = reads + 1;
        $fdisplay(log_file, "read %h %0d %h", address, $realtime, `MONITOR_PORT.register_read_data);
        if ((^`MONITOR_PORT.register_read_data) === 1'bx)
          unknown($sformatf("register %h read data", address), `MONITOR_PORT.register_read_data, 32);
      end
    end

  final
    if (log_file != 0)
      $fdisplay(log_file, "summary %0d %0d %0d %0d%0d%0d%0d", unknowns, header_bits, reads, power_on_released,
                array_released, output_released, ethernet_released);
endmodule
