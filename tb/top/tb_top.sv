`timescale 1ps/1ps

`ifndef TB_ARRAY_CLK
`define TB_ARRAY_CLK dut.array_clk
`endif

// hierarchy holding the register port signals
`ifndef TB_REGISTER_PATH
`define TB_REGISTER_PATH dut
`endif

// tap of the JTAG register bridge
`ifndef TB_JTAG_TAP
`define TB_JTAG_TAP dut.jtag_bridge.tap
`endif

// register port signals one by one, for a netlist whose nets are named apart
`ifndef TB_REGISTER_REQUEST
`define TB_REGISTER_REQUEST `TB_REGISTER_PATH.register_request
`endif
`ifndef TB_REGISTER_WRITE
`define TB_REGISTER_WRITE `TB_REGISTER_PATH.register_write
`endif
`ifndef TB_REGISTER_ADDRESS
`define TB_REGISTER_ADDRESS `TB_REGISTER_PATH.register_address
`endif
`ifndef TB_REGISTER_WRITE_DATA
`define TB_REGISTER_WRITE_DATA `TB_REGISTER_PATH.register_write_data
`endif
`ifndef TB_REGISTER_READY
`define TB_REGISTER_READY `TB_REGISTER_PATH.register_ready
`endif
`ifndef TB_REGISTER_READ_VALID
`define TB_REGISTER_READ_VALID `TB_REGISTER_PATH.register_read_valid
`endif
`ifndef TB_REGISTER_READ_DATA
`define TB_REGISTER_READ_DATA `TB_REGISTER_PATH.register_read_data
`endif

module tb_top;
  import ecp5_sim::*;

  localparam int MAX_SAMPLES = 1 << 19;
  localparam int MAX_SYNCS = 1 << 14;
  localparam real SAMPLE_PS = 10000.0;
  localparam real BIT_PS = 10000.0 / 6.0;
  localparam real PIN_OFFSET_PS = 80000.0;

  // script opcodes
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_CYCLES = 3;
  localparam int OP_LATE = 4;
  localparam int OP_MARK = 5;
  localparam int OP_WAIT_RESET = 6;
  localparam int OP_BOARD_RESET = 7;
  localparam int OP_JTAG = 8;
  localparam int OP_WORD_EVENT = 9;

  string case_dir;
  integer events_file;
  integer slots_file;

  // case settings
  integer sample_count;
  longint run_ps;
  longint board_reset_ps;
  integer sync_count;
  integer skew_ps[0:1][0:9];
  logic [95:0] samples[0:MAX_SAMPLES-1];
  logic [31:0] sync_samples[0:MAX_SYNCS-1];
  logic [31:0] timing_a[0:MAX_SAMPLES-1];
  logic [31:0] timing_b[0:MAX_SAMPLES-1];
  bit settings_loaded = 1'b0;

  // pins
  reg ref_clk = 1'b0;
  reg board_sync = 1'b0;
  reg board_reset_n = 1'b0;
  reg pin[0:1][0:9];
  wire [7:0] link_data;
  wire link_clk;
  wire link_frame;
  wire [3:0] status_led;
  wire adc_a_spi_cs_n, adc_b_spi_cs_n, adc_a_reset, adc_b_reset, adc_spi_sclk;
  wire adc_spi_sdio;
  wire rgmii_txc, rgmii_tx_ctl;
  wire [3:0] rgmii_txd;
  wire rgmii_rxc, rgmii_rx_ctl;
  wire [3:0] rgmii_rxd;
  wire phy_mdc, phy_mdio, phy_reset_n;
  logic reset_written = 1'b0;

  initial
    for (int c = 0; c < 2; c++)
      for (int s = 0; s < 10; s++)
        pin[c][s] = 1'b0;

  // host port timing shortened for simulation
`ifdef TB_HOST_PARAMETERS
  ussuri_bf_top #(
    .HOST_HOLD_OFF_CYCLES(`TB_HOST_HOLD_OFF_CYCLES),
    .PHY_RESET_CYCLES    (`TB_PHY_RESET_CYCLES)
  ) dut (
`else
  ussuri_bf_top dut (
`endif
    .ref_clk(ref_clk),
    .board_sync(board_sync),
    .adc_a_dco(pin[0][0]), .adc_b_dco(pin[1][0]),
    .adc_a_fco(pin[0][1]), .adc_b_fco(pin[1][1]),
    .adc_a_lane({pin[0][9], pin[0][8], pin[0][7], pin[0][6], pin[0][5], pin[0][4], pin[0][3], pin[0][2]}),
    .adc_b_lane({pin[1][9], pin[1][8], pin[1][7], pin[1][6], pin[1][5], pin[1][4], pin[1][3], pin[1][2]}),
    .adc_a_spi_cs_n(adc_a_spi_cs_n), .adc_b_spi_cs_n(adc_b_spi_cs_n),
    .adc_a_reset(adc_a_reset), .adc_b_reset(adc_b_reset),
    .adc_spi_sclk(adc_spi_sclk), .adc_spi_sdio(adc_spi_sdio),
    .link_data(link_data), .link_clk(link_clk), .link_frame(link_frame),
    .eth_ref_clk(ref_clk), .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_reset_n(phy_reset_n),
    .board_reset_n(board_reset_n),
    .status_led(status_led)
  );

  rgmii_phy_model phy (
    .phy_reset_n (phy_reset_n),
    .trigger     (reset_written),
    .rgmii_rxc   (rgmii_rxc),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_rxd   (rgmii_rxd),
    .rgmii_txc   (rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd   (rgmii_txd)
  );

  // PHY management pins stay idle: the PHY is strapped
  always @(phy_mdc or phy_mdio)
    if (settings_loaded && (phy_mdc !== 1'b0 || phy_mdio !== 1'bz))
      $fdisplay(events_file, "phy_management %0d %b %b", $realtime, phy_mdc, phy_mdio);

  always @(phy_reset_n)
    if (settings_loaded)
      $fdisplay(events_file, "phy_reset_n %0d %b", $realtime, phy_reset_n);

  // receive buffer reset seen from the Ethernet side, to time the port's return after a receive reset
`ifndef TB_NETLIST
  always @(dut.host.receive_in_reset)
    if (settings_loaded)
      $fdisplay(events_file, "receive_in_reset %0d %b", $realtime, dut.host.receive_in_reset);
`endif

  // settings
  initial begin
    integer file;
    integer code;
    integer value;
    if (!$value$plusargs("case_dir=%s", case_dir))
      $fatal(1, "tb_top: +case_dir= is required");
    if (!$value$plusargs("late_match=%s", clkdivf_late_match))
      clkdivf_late_match = "";

    file = $fopen({case_dir, "/tb.cfg"}, "r");
    if (file == 0)
      $fatal(1, "tb_top: cannot open %s/tb.cfg", case_dir);
    code = $fscanf(file, "%d", sample_count);
    code = $fscanf(file, "%d", run_ps);
    code = $fscanf(file, "%d", board_reset_ps);
    code = $fscanf(file, "%d", value);
    pll_lock_cycles = value;
    code = $fscanf(file, "%d", value);
    iddr_setup_ps = value;
    code = $fscanf(file, "%d", value);
    clkdivf_late_mode = value;
    code = $fscanf(file, "%d", sync_count);
    for (int c = 0; c < 2; c++)
      for (int s = 0; s < 10; s++) begin
`ifdef TB_ICARUS
        code = $fscanf(file, "%d", value);
        skew_ps[c][s] = value;
`else
        code = $fscanf(file, "%d", skew_ps[c][s]);
`endif
      end
    if (code != 1)
      $fatal(1, "tb_top: tb.cfg is short");
    $fclose(file);
    if (sample_count > MAX_SAMPLES || sync_count > MAX_SYNCS)
      $fatal(1, "tb_top: case too long");

    $readmemh({case_dir, "/samples.hex"}, samples, 0, sample_count - 1);
    $readmemh({case_dir, "/timing_a.hex"}, timing_a, 0, sample_count - 1);
    $readmemh({case_dir, "/timing_b.hex"}, timing_b, 0, sample_count - 1);
    if (sync_count > 0)
      $readmemh({case_dir, "/sync.hex"}, sync_samples, 0, sync_count - 1);

    events_file = $fopen({case_dir, "/events.txt"}, "w");
    slots_file = $fopen({case_dir, "/slots.txt"}, "w");
    if (events_file == 0 || slots_file == 0)
      $fatal(1, "tb_top: cannot write to %s", case_dir);
    $fdisplay(events_file, "start %0d %0d %0d", sample_count, run_ps, clkdivf_late_mode);
    settings_loaded = 1'b1;
  end

  // reference, 100 MHz with rising edges on multiples of 10 ns
  initial begin
    #5000;
    forever #5000 ref_clk = ~ref_clk;
  end

  initial begin
    wait (settings_loaded);
    #(board_reset_ps);
    board_reset_n = 1'b1;
    $fdisplay(events_file, "board_reset_release %0d", $realtime);
  end

  // board sync, high for one reference period centred on the edge of its sample; a pulse due while a
  // word event holds the sync for its own pulse is left out and not logged
  bit sync_held = 1'b0;

  initial begin
    wait (settings_loaded);
    for (int i = 0; i < sync_count; i++) begin
      real rise;
      rise = sync_samples[i] * SAMPLE_PS - SAMPLE_PS / 2.0;
      if (rise > $realtime)
        #(rise - $realtime);
      if (sync_held)
        continue;
      board_sync = 1'b1;
      $fdisplay(events_file, "sync %0d %0d", sync_samples[i], longint'(sync_samples[i]) * 10000);
      #(SAMPLE_PS);
      board_sync = 1'b0;
    end
  end

  // converter SPI and the ramp test pattern
  wire [1:0] ramp_pattern;
  bit ramp_sample[0:1][0:MAX_SAMPLES-1];

  converter_spi_model #(.NAME("A")) converter_a_spi (
    .sclk(adc_spi_sclk), .cs_n(adc_a_spi_cs_n), .sdio(adc_spi_sdio), .converter_reset(adc_a_reset),
    .log_file(events_file), .ramp_pattern(ramp_pattern[0]), .violations()
  );

  converter_spi_model #(.NAME("B")) converter_b_spi (
    .sclk(adc_spi_sclk), .cs_n(adc_b_spi_cs_n), .sdio(adc_spi_sdio), .converter_reset(adc_b_reset),
    .log_file(events_file), .ramp_pattern(ramp_pattern[1]), .violations()
  );

  // A sample takes the ramp when the pattern is set a full sample period before its first bit could reach
  // the pins, so all ten signals of a converter agree on it.
  for (genvar c = 0; c < 2; c++) begin : pattern_select
    initial begin
      bit previous;
      real due;
      wait (settings_loaded);
      previous = 1'b0;
      for (int n = 0; n < sample_count; n++) begin
        due = n * SAMPLE_PS + PIN_OFFSET_PS - SAMPLE_PS;
        if (due > $realtime)
          #(due - $realtime);
        ramp_sample[c][n] = ramp_pattern[c];
        if (ramp_pattern[c] != previous)
          $fdisplay(events_file, "test_pattern %0d %0d %0d", c, n, ramp_pattern[c]);
        previous = ramp_pattern[c];
      end
    end
  end

  // converter lanes: signal 0 is DCO, 1 is FCO, 2 to 9 are lanes 0 to 7
  task automatic drive_signal(input int converter, input int signal);
    logic [7:0] flags;
    logic [11:0] sample;
    logic [7:0] previous_flags;
    logic [31:0] timing;
    real base;
    real edge_time;
    logic value;
    int lane;
    int element;
    wait (settings_loaded);
    previous_flags = 8'b0;
    for (int n = 0; n < sample_count; n++) begin
      timing = (converter == 0) ? timing_a[n] : timing_b[n];
      flags = timing[31:24];
      base = n * SAMPLE_PS + PIN_OFFSET_PS + timing[23:0] + skew_ps[converter][signal];
      if (signal == 0 && flags != previous_flags)
        $fdisplay(events_file, "converter_flags %0d %0d %0d %0d", converter, n, flags, longint'(base));
      previous_flags = flags;
      for (int k = 0; k < 6; k++) begin
        if (signal == 0) begin
          edge_time = base + (k + 0.5) * BIT_PS;
          value = (k % 2 == 0) && !flags[0];
        end else if (signal == 1) begin
          edge_time = base + k * BIT_PS;
          value = (k < 3) ^ flags[1];
        end else begin
          edge_time = base + k * BIT_PS;
          lane = signal - 2;
          element = converter * 4 + lane / 2;
          sample = ramp_sample[converter][n] ? 12'(n) : samples[n][element * 12 +: 12];
          value = (lane % 2 == 0) ? sample[11 - k] : sample[5 - k];
        end
        if (flags[2] && signal != 0)
          value = 1'b0;
        if (edge_time > $realtime)
          #(edge_time - $realtime);
        pin[converter][signal] = value;
      end
    end
  endtask

  longint pin_edges[0:1][0:9];

  for (genvar c = 0; c < 2; c++) begin : converter
    for (genvar s = 0; s < 10; s++) begin : signal
      initial begin
        pin_edges[c][s] = 0;
        drive_signal(c, s);
      end
      always @(posedge pin[c][s])
        pin_edges[c][s] = pin_edges[c][s] + 1;
    end
  end

`ifndef TB_NETLIST
  // capture divider phase at each lock: the bit clock cycle at the pins on which the capture clock rises,
  // counted from the 20 ns grid of coincident edges, modulo 2
  for (genvar c = 0; c < 2; c++) begin : divider_phase
    real clock_seen = 0.0;

    always @(posedge dut.converter_path[c].port.capture_clk)
      clock_seen = $realtime;

    always @(posedge dut.converter_path[c].port.locked) begin
      logic [31:0] timing;
      real position;
      longint index;
      index = longint'($floor($realtime / SAMPLE_PS));
      timing = (c == 0) ? timing_a[index] : timing_b[index];
      position = (clock_seen - PIN_OFFSET_PS - real'(timing[23:0]) - BIT_PS / 2.0) / (2.0 * BIT_PS);
      index = longint'($floor(position + 0.5));
      $fdisplay(events_file, "divider_phase %0d %0d %0d %.2f", c, longint'($realtime), ((index % 2) + 2) % 2,
                position - real'(index));
    end
  end
`endif

`ifndef TB_NETLIST
  // STOP release phase of the capture groups
  // STOP must fall on the array clock edge that release_on_fall names, and release_on_fall may change only
  // while both inputs of the STOP multiplexer are high, because its output drives an asynchronous input.
  for (genvar c = 0; c < 2; c++) begin : stop_release
    real raised = 0.0;

    always @(posedge dut.converter_path[c].edge_clock_stop)
      raised = $realtime;

    always @(negedge dut.converter_path[c].edge_clock_stop)
      if ($realtime > 0 && dut.converter_path[c].supervisor.reset === 1'b0) begin
        if ($realtime - raised < 10000.0)
          $fatal(1, "tb_top: converter %0d STOP high for %.0f ps only", c, $realtime - raised);
        if (`TB_ARRAY_CLK !== !dut.converter_path[c].supervisor.release_on_fall)
          $fatal(1, "tb_top: converter %0d STOP dropped on the wrong array clock edge at %.0f ps", c, $realtime);
      end

    always @(dut.converter_path[c].supervisor.release_on_fall)
      if ($realtime > 0 && dut.converter_path[c].supervisor.reset === 1'b0 && (dut.converter_path[c].supervisor.stop_rise !== 1'b1 ||
                                                      dut.converter_path[c].supervisor.stop_fall !== 1'b1))
        $fatal(1, "tb_top: converter %0d STOP release phase changed outside a stop at %.0f ps", c, $realtime);
  end
`endif

`ifndef TB_NETLIST
  // board sync copies against control, in the middle of every array cycle after power-on
  always @(negedge dut.array_clk)
    if (dut.power_on_reset === 1'b0) begin
      if (dut.output_epoch_start !== dut.control.epoch_start || dut.output_epoch_set !== dut.control.epoch_set ||
          dut.output_sync_mismatch !== dut.control.sync_mismatch || dut.output_idle_bank !== dut.control.frame_bank)
        $fatal(1, "tb_top: output board sync copy differs from control at %.0f ps", $realtime);
      if (dut.power_epoch_start !== dut.control.epoch_start || dut.front_end_epoch_start !== dut.control.epoch_start)
        $fatal(1, "tb_top: power or front end board sync copy differs from control at %.0f ps", $realtime);
      if (dut.beam_path[0].frame_bank !== dut.control.frame_bank || dut.beam_path[1].frame_bank !== dut.control.frame_bank)
        $fatal(1, "tb_top: beamformer board sync copy differs from control at %.0f ps", $realtime);
    end
`endif

`ifndef TB_NETLIST
  // Ethernet reset copies of the crossing and the command engine, and the crossing's Run against its copy
  always @(negedge dut.ethernet_clk)
    if (dut.ethernet_reset === 1'b0) begin
      if (dut.host.engine_reset_seen !== dut.crossing.reset_seen)
        $fatal(1, "tb_top: command engine's Ethernet reset copy differs from the crossing's at %.0f ps", $realtime);
      if (dut.crossing.ethernet_run === 1'b1 && dut.crossing.reset_seen !== 1'b0)
        $fatal(1, "tb_top: crossing in Run with its reset copy high at %.0f ps", $realtime);
    end
`endif

  // array clock cycles are numbered by their rising edge, counted in time from the first one, so the
  // number does not depend on the order of processes within a time step
  wire array_clk = `TB_ARRAY_CLK;
  real array_phase = -1.0;
  logic ready_mid_cycle = 1'b0;

  initial begin
    @(posedge array_clk);
    array_phase = $realtime - $floor($realtime / SAMPLE_PS) * SAMPLE_PS;
  end

  // the rising edge that is next after, or at, the present time
  function automatic longint edge_index();
    return longint'($ceil(($realtime - array_phase) / SAMPLE_PS - 0.25));
  endfunction

`ifndef TB_NETLIST
  // epoch starts and beamformer boundary cycles, numbered by the edge that ends the cycle
  always @(negedge array_clk)
    if (settings_loaded && dut.power_on_reset === 1'b0) begin
      if (dut.control.epoch_start === 1'b1)
        $fdisplay(events_file, "epoch_start %0d %0d", $realtime, edge_index());
      else if (dut.control.beam_early === 1'b1)
        $fdisplay(events_file, "boundary %0d %0d", $realtime, edge_index());
    end
`endif

`ifndef TB_NETLIST
  // control's own grant of an access from the arbiter slot, and the cycles of a switch entry check
  always @(negedge array_clk)
    if (settings_loaded && dut.power_on_reset === 1'b0) begin
      if (dut.register_request === 1'b1 && dut.register_ready === 1'b1 && dut.arbiter.slot_host === 1'b0)
        $fdisplay(events_file, "granted %0d %0d", $realtime, edge_index());
      if (dut.control.switch_checking === 1'b1 || dut.control.switch_deciding === 1'b1)
        $fdisplay(events_file, "switch_hold %0d %0d", $realtime, edge_index());
    end
`endif

  // the ready level seen mid-cycle is the one the next rising edge samples; the
  // four-state run holds it unknown until the board reset has been released
  always @(negedge array_clk) begin
    if (`TB_REGISTER_READY !== ready_mid_cycle && settings_loaded && board_reset_n === 1'b1)
      $fdisplay(events_file, "ready %0d %0d %0d", $realtime, edge_index(), `TB_REGISTER_READY);
    ready_mid_cycle = (`TB_REGISTER_READY === 1'b1);
  end

  initial begin
    force `TB_REGISTER_REQUEST = 1'b0;
    force `TB_REGISTER_WRITE = 1'b0;
    force `TB_REGISTER_ADDRESS = 16'b0;
    force `TB_REGISTER_WRITE_DATA = 32'b0;
  end

  // one request, held until taken; the request is changed 1 ps after an edge, and a
  // write may follow the previous access in the next cycle
  real access_end_ps = -1.0;
`ifdef TB_ICARUS
  logic forced_write;
  logic [15:0] forced_address;
  logic [31:0] forced_write_data;
`endif
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit ok);
    longint request_cycle;
    longint taken_cycle;
    real request_time;
    ok = 1'b1;
    read_data = 32'b0;
    if ($realtime != access_end_ps) begin
      @(posedge array_clk);
      #1;
    end
`ifdef TB_ICARUS
    // Icarus forces no automatic variable, so the request goes through static copies
    forced_write = write;
    forced_address = address;
    forced_write_data = data;
    force `TB_REGISTER_REQUEST = 1'b1;
    force `TB_REGISTER_WRITE = forced_write;
    force `TB_REGISTER_ADDRESS = forced_address;
    force `TB_REGISTER_WRITE_DATA = forced_write_data;
`else
    force `TB_REGISTER_REQUEST = 1'b1;
    force `TB_REGISTER_WRITE = write;
    force `TB_REGISTER_ADDRESS = address;
    force `TB_REGISTER_WRITE_DATA = data;
`endif
    request_cycle = edge_index();
    request_time = $realtime;
    forever begin
      @(negedge array_clk);
      if (`TB_REGISTER_READY === 1'b1) begin
        @(posedge array_clk);
        break;
      end
      @(posedge array_clk);
    end
    taken_cycle = edge_index();
    #1;
    force `TB_REGISTER_REQUEST = 1'b0;
    access_end_ps = $realtime;
    if (!write) begin
      ok = 1'b0;
      for (int wait_cycles = 0; wait_cycles < 8; wait_cycles++) begin
        @(negedge array_clk);
        if (`TB_REGISTER_READ_VALID === 1'b1) begin
          read_data = `TB_REGISTER_READ_DATA;
          ok = 1'b1;
          $fdisplay(events_file, "read_valid %0d %0d", $realtime, edge_index() - taken_cycle);
          break;
        end
      end
    end
    $fdisplay(events_file, "register %s %0d %0d %0d %0d %h %h %0d", write ? "W" : "R", longint'(request_time),
              request_cycle, $realtime, taken_cycle, address, write ? data : read_data, ok);
    if (write && address == 16'h0004) begin
      reset_written = 1'b1;
      #1 reset_written = 1'b0;
    end
  endtask

  // jtag pins at 25 MHz; tms and tdi change after the falling edge, tdo is taken before the rising edge
  localparam real TCK_HALF_PS = 20000.0;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b1;
  bit jtag_driven = 1'b0;

  task automatic jtag_cycle(input bit tms_value, input bit tdi_value, output logic tdo_value);
    jtag_tms = tms_value;
    jtag_tdi = tdi_value;
    #(TCK_HALF_PS);
    tdo_value = `TB_JTAG_TAP.TDO;
    jtag_tck = 1'b1;
    #(TCK_HALF_PS);
    jtag_tck = 1'b0;
  endtask

  task automatic jtag_tms_cycles(input logic [7:0] pattern, input int count);
    logic unused;
    for (int i = 0; i < count; i++)
      jtag_cycle(pattern[i], 1'b1, unused);
  endtask

  // scans start and end in Run-Test/Idle, least significant bit first
  task automatic jtag_scan(input bit instruction, input logic [63:0] data_in, input int length,
                           output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    jtag_tms_cycles(instruction ? 8'b0011 : 8'b001, instruction ? 4 : 3);
    for (int i = 0; i < length; i++) begin
      jtag_cycle(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    jtag_tms_cycles(8'b01, 2);
  endtask

  // one access through ER1: the testbench's hold on the bridge outputs is released, so the bridge drives the
  // register arbiter itself; the result {done, read data, in flight, ignored, refused} is polled until done
  task automatic jtag_access(input logic [31:0] first, input logic [31:0] second);
    logic [63:0] shifted;
    int polls;
    real started;
    started = $realtime;
    if (!jtag_driven) begin
      force `TB_JTAG_TAP.TCK = jtag_tck;
      force `TB_JTAG_TAP.TMS = jtag_tms;
      force `TB_JTAG_TAP.TDI = jtag_tdi;
      jtag_driven = 1'b1;
      jtag_tms_cycles(8'b011111, 6);
    end
    release `TB_REGISTER_REQUEST;
    release `TB_REGISTER_WRITE;
    release `TB_REGISTER_ADDRESS;
    release `TB_REGISTER_WRITE_DATA;
    jtag_scan(1'b1, 64'h32, 8, shifted);
    jtag_scan(1'b0, {14'd0, 1'b1, first[16], first[15:0], second}, 50, shifted);
    polls = 0;
    do begin
      jtag_tms_cycles(8'h00, 8);
      jtag_scan(1'b0, 64'd0, 50, shifted);
      polls++;
    end while (shifted[35] !== 1'b1 && polls < 20);
    @(posedge array_clk);
    #1;
    force `TB_REGISTER_REQUEST = 1'b0;
    force `TB_REGISTER_WRITE = 1'b0;
    force `TB_REGISTER_ADDRESS = 16'b0;
    force `TB_REGISTER_WRITE_DATA = 32'b0;
    access_end_ps = -1.0;
    $fdisplay(events_file, "jtag %0d %0d %s %h %h %h %0d", longint'(started), $realtime, first[16] ? "W" : "R",
              first[15:0], second, shifted[35:0], polls);
  endtask

`ifndef TB_NETLIST
  // word events: a register write or a sync pulse placed on a word of the next host weight block. The
  // executor takes a block's header in cycle H and, with entries in every cycle, offers word k to control in
  // cycle H + 5 + k. A write requested at the arbiter in cycle H + 3 + k is taken by control in H + 4 + k, and
  // a pulse on sample H + 1 + k gives epoch_start in H + 3 + k, so both act from word k on. The JTAG hold
  // keeps a write requested from H + 4 on until the block ends. The words of the block are logged.
  longint block_header = -1;
  bit block_logged = 1'b0;

  always @(negedge array_clk)
    if (settings_loaded && dut.power_on_reset === 1'b0) begin
      if (dut.executor.command_read === 1'b1 && dut.executor.command_head[34:32] === 3'd1 &&
          dut.executor.command_head[31:24] === 8'h03)
        block_header = edge_index();
      if (block_logged && dut.control.host_weight_write === 1'b1)
        $fdisplay(events_file, "host_word %0d %0d %h %0d", edge_index(), dut.control.host_weight_bank,
                  {dut.control.host_weight_element, dut.control.host_weight_part, dut.control.host_weight_pointing,
                   dut.control.host_weight_subband}, dut.control.host_weight_refused);
    end

  task automatic word_event(input logic [31:0] first, input logic [31:0] second);
    int kind;
    int word;
    longint due;
    real started;
    logic [31:0] unused;
    bit ok;
    kind = first[31:30];
    word = first[15:0];
    started = $realtime;
    if (kind == 2) begin
      sync_held = 1'b1;
      register_access(1'b1, 16'h0001, second, unused, ok);
    end
    block_header = -1;
    block_logged = 1'b1;
    while (block_header < 0 && $realtime - started < 200.0e6)
      @(negedge array_clk);
    if (block_header < 0) begin
      $fdisplay(events_file, "word_event_missed %0d %0d %0d", kind, word, longint'($realtime));
      sync_held = 1'b0;
      block_logged = 1'b0;
      return;
    end
    if (kind == 1) begin
      due = block_header + 4 + word;
      while (edge_index() < due - 2)
        @(negedge array_clk);
      register_access(1'b1, {2'b00, first[29:16]}, second, unused, ok);
    end else begin
      due = block_header + 1 + word;
      while (edge_index() < due)
        @(negedge array_clk);
      board_sync = 1'b1;
      $fdisplay(events_file, "sync %0d %0d", due, due * 10000);
      #(SAMPLE_PS);
      board_sync = 1'b0;
      sync_held = 1'b0;
    end
    $fdisplay(events_file, "word_event %0d %h %0d %0d %0d", kind, first[29:16], word, block_header, due);
    while (edge_index() < block_header + 4 || dut.executor.host_weight_block === 1'b1)
      @(negedge array_clk);
    repeat (4) @(negedge array_clk);
    block_logged = 1'b0;
  endtask
`else
  task automatic word_event(input logic [31:0] first, input logic [31:0] second);
    $fatal(1, "tb_top: no word event on the netlist (%h %h)", first, second);
  endtask
`endif

  // the case script and the host's groups share the register port; each holds it for a group of lines
  localparam int OWNER_NONE = 0;
  localparam int OWNER_SCRIPT = 1;
  localparam int OWNER_HOST = 2;
  int port_owner = OWNER_NONE;

  task automatic port_acquire(input int owner);
    while (port_owner != OWNER_NONE)
      @(posedge array_clk);
    port_owner = owner;
  endtask

  task automatic script_step(input integer opcode, input logic [31:0] first, input logic [31:0] second,
                             output logic [31:0] read_data);
    bit ok;
    read_data = 32'b0;
    case (opcode)
      OP_WRITE: register_access(1'b1, first[15:0], second, read_data, ok);
      OP_READ: register_access(1'b0, first[15:0], 32'b0, read_data, ok);
      OP_CYCLES: repeat (first) @(posedge array_clk);
      OP_LATE: begin
        clkdivf_late_mode = first;
        $fdisplay(events_file, "late_mode %0d %0d", $realtime, first);
      end
      OP_MARK: $fdisplay(events_file, "mark %0d %0d %0d %0d", $realtime, edge_index(), first, second);
      OP_BOARD_RESET: begin
        board_reset_n = 1'b0;
        $fdisplay(events_file, "board_reset %0d", $realtime);
        #(longint'(first) * 1000);
        board_reset_n = 1'b1;
        $fdisplay(events_file, "board_reset_release %0d", $realtime);
      end
      OP_JTAG: jtag_access(first, second);
      OP_WORD_EVENT: word_event(first, second);
      OP_WAIT_RESET: begin
        int waited;
        waited = 0;
        @(negedge array_clk);
        while (`TB_REGISTER_READY === 1'b1 && waited < first) begin
          @(negedge array_clk);
          waited = waited + 1;
        end
        $fdisplay(events_file, "ready_low_wait %0d %0d %0d %0d", $realtime, edge_index(), waited,
                  `TB_REGISTER_READY);
      end
      default: $fatal(1, "tb_top: unknown script opcode %0d", opcode);
    endcase
  endtask

  initial begin
    wait (settings_loaded);
    forever begin
      longint group;
      longint at_ps;
      int size;
      string line;
      wait (phy.script_group.size() > 0);
      group = phy.script_group.pop_front();
      at_ps = phy.script_at.pop_front();
      size = phy.script_size.pop_front();
      if (at_ps > $realtime)
        #(at_ps - $realtime);
      port_acquire(OWNER_HOST);
      $fdisplay(events_file, "host_group %0d %0d %0d", group, $realtime, size);
      line = "";
      for (int k = 0; k < size; k++) begin
        integer opcode;
        logic [31:0] first;
        logic [31:0] second;
        logic [31:0] read_data;
        opcode = phy.script_opcode.pop_front();
        first = phy.script_first.pop_front();
        second = phy.script_second.pop_front();
        script_step(opcode, first, second, read_data);
        if (opcode == OP_READ)
          line = {line, $sformatf(" %h", read_data)};
      end
      port_owner = OWNER_NONE;
      phy.report($sformatf("script_done %0d %0d%s", group, longint'($realtime), line));
    end
  end

  initial begin
    integer file;
    integer code;
    longint at_ps;
    integer opcode;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] read_data;
    wait (settings_loaded);
    file = $fopen({case_dir, "/script.txt"}, "r");
    if (file == 0)
      $fatal(1, "tb_top: cannot open %s/script.txt", case_dir);
    forever begin
      code = $fscanf(file, "%d %d %h %h", at_ps, opcode, first, second);
      if (code != 4)
        break;
      if (at_ps > $realtime) begin
        if (port_owner == OWNER_SCRIPT)
          port_owner = OWNER_NONE;
        #(at_ps - $realtime);
      end
      if (port_owner != OWNER_SCRIPT)
        port_acquire(OWNER_SCRIPT);
      script_step(opcode, first, second, read_data);
    end
    if (port_owner == OWNER_SCRIPT)
      port_owner = OWNER_NONE;
    $fclose(file);
  end

  // output link
  reg [95:0] slot_word[0:7];
  integer bit_index = -1;
  integer slot_count = 0;
  integer frame_errors = 0;
  reg frame_previous = 1'b0;
  real first_edge = 0.0;
  real previous_edge = 0.0;
  real data_change[0:7];
  real phase_min = 1.0e9;
  real phase_max = -1.0e9;
  longint phase_count = 0;
  integer misaligned_starts = 0;

  initial
    for (int k = 0; k < 8; k++)
      data_change[k] = -1.0;

  for (genvar k = 0; k < 8; k++) begin : data_monitor
    always @(posedge link_data[k] or negedge link_data[k])
      data_change[k] = $realtime;
  end

  real clock_gap_max = 0.0;
  integer clock_gaps = 0;

  always @(posedge link_clk or negedge link_clk) begin
    real now;
    reg rising;
    reg frame_bit;
    now = $realtime;
    if (previous_edge > 0.0 && now - previous_edge > 1.1 * BIT_PS) begin
      clock_gaps = clock_gaps + 1;
      if (clock_gaps <= 20)
        $fdisplay(events_file, "link_clock_gap %0d %0d", longint'(previous_edge), longint'(now));
    end
    if (previous_edge > 0.0 && now - previous_edge > clock_gap_max)
      clock_gap_max = now - previous_edge;
    rising = link_clk;
    frame_bit = link_frame;
    for (int k = 0; k < 8; k++)
      if (data_change[k] > previous_edge && data_change[k] <= now && now - previous_edge <= 1.1 * BIT_PS) begin
        if (now - data_change[k] < phase_min)
          phase_min = now - data_change[k];
        if (now - data_change[k] > phase_max)
          phase_max = now - data_change[k];
        phase_count = phase_count + 1;
      end
    // a frame pair rising inside a slot cuts it short; the part received is logged
    if (frame_bit === 1'b1 && frame_previous !== 1'b1) begin
      if (bit_index > 0 && bit_index < 96) begin
        $fdisplay(slots_file, "partial %0d %0d %0d %0d", slot_count, longint'(first_edge), longint'(now), bit_index);
        slot_count = slot_count + 1;
      end
      if (!rising)
        misaligned_starts = misaligned_starts + 1;
      bit_index = 0;
      frame_errors = 0;
      first_edge = now;
    end
    if (bit_index >= 0 && bit_index < 96) begin
      for (int k = 0; k < 8; k++)
        slot_word[k] = {slot_word[k][94:0], link_data[k] === 1'b1};
      if (frame_bit !== (bit_index < 48))
        frame_errors = frame_errors + 1;
      bit_index = bit_index + 1;
      if (bit_index == 96) begin
        real half_bit;
        half_bit = (now - first_edge) / 95.0 / 2.0;
        $fdisplay(slots_file, "slot %0d %0d %0d %0d %h %h %h %h %h %h %h %h", slot_count,
                  longint'(first_edge - half_bit), longint'(now + half_bit), frame_errors,
                  slot_word[0], slot_word[1], slot_word[2], slot_word[3],
                  slot_word[4], slot_word[5], slot_word[6], slot_word[7]);
        slot_count = slot_count + 1;
        bit_index = -1;
      end
    end
    frame_previous = frame_bit;
    previous_edge = now;
  end

  // pin activity for the rate checks: rising edges, level changes and the bit periods between changes,
  // written every 10 us; signals 0 to 19 are the converter pins, 20 to 27 the output data pairs, 28 the
  // link clock and 29 the frame pair
  localparam int ACTIVITY_SIGNALS = 30;
  localparam real ACTIVITY_PS = 10000000.0;
  longint activity_rises[0:ACTIVITY_SIGNALS-1];
  longint activity_changes[0:ACTIVITY_SIGNALS-1];
  longint activity_bits[0:ACTIVITY_SIGNALS-1];
  real activity_last_rise[0:ACTIVITY_SIGNALS-1];
  real activity_last_change[0:ACTIVITY_SIGNALS-1];
  bit events_closed = 1'b0;

  initial
    for (int k = 0; k < ACTIVITY_SIGNALS; k++) begin
      activity_rises[k] = 0;
      activity_changes[k] = 0;
      activity_bits[k] = 0;
      activity_last_rise[k] = 0.0;
      activity_last_change[k] = 0.0;
    end

  function automatic void note_activity(input int signal, input logic value);
    real now;
    now = $realtime;
    if (activity_changes[signal] > 0)
      activity_bits[signal] = activity_bits[signal] + longint'((now - activity_last_change[signal]) / BIT_PS);
    activity_changes[signal] = activity_changes[signal] + 1;
    activity_last_change[signal] = now;
    if (value === 1'b1) begin
      activity_rises[signal] = activity_rises[signal] + 1;
      activity_last_rise[signal] = now;
    end
  endfunction

  for (genvar c = 0; c < 2; c++) begin : converter_activity
    for (genvar s = 0; s < 10; s++) begin : signal
      always @(pin[c][s])
        if (settings_loaded)
          note_activity(c * 10 + s, pin[c][s]);
    end
  end

  for (genvar k = 0; k < 8; k++) begin : pair_activity
    always @(link_data[k])
      if (settings_loaded)
        note_activity(20 + k, link_data[k]);
  end

  always @(link_clk)
    if (settings_loaded)
      note_activity(28, link_clk);

  always @(link_frame)
    if (settings_loaded)
      note_activity(29, link_frame);

  initial begin
    wait (settings_loaded);
    forever begin
      string line;
      #(ACTIVITY_PS);
      if (events_closed)
        break;
      line = $sformatf("activity %0d", longint'($realtime));
      for (int k = 0; k < ACTIVITY_SIGNALS; k++)
        line = {line, $sformatf(" %0d %0d %0d %0d %0d", activity_rises[k], longint'(activity_last_rise[k]),
                                activity_changes[k], activity_bits[k], longint'(activity_last_change[k]))};
      $fdisplay(events_file, "%s", line);
    end
  end

  // status
  reg [3:0] led_previous = 4'b0;
  always @(status_led)
    if (status_led !== led_previous && settings_loaded) begin
      $fdisplay(events_file, "led %0d %b", $realtime, status_led);
      led_previous = status_led;
    end

  initial begin
    wait (settings_loaded);
    #(run_ps);
    $fdisplay(events_file, "link_phase %.1f %.1f %0d %0d", phase_min, phase_max, phase_count, misaligned_starts);
    $fdisplay(events_file, "link_clock %.1f %0d %0d", clock_gap_max, clock_gaps, longint'(previous_edge));
    $fdisplay(events_file, "clkdivf_late_count %0d", clkdivf_late_count);
    $fdisplay(events_file, "edge_clock_releases %0d %0d %0d", running_release_count, stopped_release_count,
              stop_late_count);
    for (int c = 0; c < 2; c++)
      $fdisplay(events_file, "pin_rising_edges %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", c, pin_edges[c][0],
                pin_edges[c][1], pin_edges[c][2], pin_edges[c][3], pin_edges[c][4], pin_edges[c][5],
                pin_edges[c][6], pin_edges[c][7], pin_edges[c][8], pin_edges[c][9]);
    $fdisplay(events_file, "end %0d %0d %0d", $realtime, edge_index(), slot_count);
    events_closed = 1'b1;
    $fclose(events_file);
    $fclose(slots_file);
    $finish;
  end
endmodule
