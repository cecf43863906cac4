module bridge_tb;
  import ussuri_pkg::*;

  typedef enum int {
    JTAG_IDLE,
    JTAG_IDCODE,
    JTAG_WRITE,
    JTAG_READ,
    JTAG_REFUSED,
    JTAG_REFUSED_MID_READ,
    JTAG_IN_FLIGHT,
    CROSSING_STABLE,
    JTAG_SHORT_SCAN,
    JTAG_OTHER_INSTRUCTION,
    JTAG_POWER_ON,
    JTAG_HOLD,
    CHECKS
  } check_t;

  string check_name [CHECKS] = '{
    "jtag_idle", "jtag_idcode", "jtag_write", "jtag_read", "jtag_refused", "jtag_refused_mid_read",
    "jtag_in_flight", "crossing_stable", "jtag_short_scan", "jtag_other_instruction", "jtag_power_on",
    "jtag_hold"};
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

  // array clock, stopped low by the testbench to hold a request in flight
  logic raw_clk = 1'b0;
  logic clock_run = 1'b1;
  logic clk;

  always #5 raw_clk = !raw_clk;

  logic clock_run_latched = 1'b1;

  always @(negedge raw_clk)
    clock_run_latched <= clock_run;

  assign clk = raw_clk && clock_run_latched;

  // resets as in the top level
  logic board_reset = 1'b1;
  logic extra_array_reset = 1'b0;
  logic power_on_reset;
  logic array_reset;
  logic array_reset_next;
  logic [5:0] reset_request;

  sync_reset power_on_synchronizer (.clk(clk), .reset_in(board_reset), .reset_out(power_on_reset));
  sync_reset_next array_reset_synchronizer (.clk(clk), .reset_in(board_reset || extra_array_reset || reset_request[2]),
                                       .reset_out(array_reset), .reset_next(array_reset_next));

  // bridge and control
  logic register_request;
  logic register_write;
  logic [15:0] register_address;
  logic [31:0] register_write_data;
  logic register_ready;
  logic register_hold = 1'b0;
  logic register_read_valid;
  logic [31:0] register_read_data;
  logic [BEAMS-1:0][6:0] frame_pointing;

  jtag_register_bridge bridge (
    .array_clk          (clk),
    .power_on_reset     (power_on_reset),
    .register_request   (register_request),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_ready     (register_ready && !register_hold),
    .register_hold      (register_hold),
    .register_read_valid(register_read_valid),
    .register_read_data (register_read_data)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  control control (
    .array_clk          (clk),
    .array_reset        (array_reset),
    .array_reset_next   (array_reset_next),
    .power_on_reset     (power_on_reset),
    .array_pll_locked   (1'b1),
    .board_sync         (1'b0),
    .register_request   (register_request && !register_hold),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_ready     (register_ready),
    .register_read_valid(register_read_valid),
    .register_read_data (register_read_data),
    .register_replay    (1'b0),
    .replay_command     (1'b0),
    .epoch_set          (),
    .epoch_start        (),
    .sync_on_epoch      (),
    .epoch_cycle        (),
    .filter_first       (),
    .filter_tag         (),
    .sync_mismatch      (),
    .frame_bank         (),
    .frame_pointing     (frame_pointing),
    .frame_shift        (),
    .activation_pending (),
    .host_activate      (1'b0),
    .host_activate_bank (1'b0),
    .host_activate_cancel(1'b0),
    .activation_done    (),
    .frame_switched     (),
    .epoch_count        (),
    .host_switch_push   (1'b0),
    .host_switch_clear  (1'b0),
    .host_switch_frame  ('0),
    .host_switch_misaligned(1'b0),
    .host_switch_pointing('0),
    .host_switch_bank   (1'b0),
    .host_switch_epoch  ('0),
    .host_switch_taken  (),
    .host_switch_answer (),
    .host_switch_accepted(),
    .host_switch_reason (),
    .host_weight_write  (1'b0),
    .host_weight_bank   (1'b0),
    .host_weight_beam   (1'b0),
    .host_weight_element('0),
    .host_weight_part   (1'b0),
    .host_weight_pointing('0),
    .host_weight_subband('0),
    .host_weight_value  ('0),
    .host_weight_refused(),
    .weight_write       (),
    .weight_write_part  (),
    .weight_bank        (),
    .weight_pointing    (),
    .weight_subband     (),
    .weight_element     (),
    .weight_i           (),
    .weight_q           (),
    .dc_enable          (),
    .pattern_enable     (),
    .pattern_clear      (),
    .align_delay        (),
    .capture_phase      (),
    .sample_offset      (),
    .capture_written    (),
    .reset_request      (reset_request),
    .spi_sclk           (),
    .spi_select_n       (),
    .spi_sdio_out       (),
    .spi_sdio_enable    (),
    .spi_sdio_in        (1'b1),
    .converter_reset    (),
    .pattern_request    (2'b00),
    .clock_present      (2'b11),
    .pattern_active     (),
    .snapshot_arm       (),
    .snapshot_trigger_mode(),
    .snapshot_trigger_index(),
    .snapshot_status    ('0),
    .snapshot_first_index('0),
    .power_frames       (),
    .power_frames_written(),
    .power_period_number('0),
    .host_mac           (),
    .host_ip            (),
    .host_counter       ('0),
    .capture_locked     (2'b00),
    .capture_aligned    (2'b00),
    .phase_alarm        (2'b00),
    .underrun           (2'b00),
    .frame_lock_lost    (2'b00),
    .clock_lost_event   (2'b00),
    .phase_crossed      (2'b00),
    .edge_map           ('0),
    .recorded_edge_map  ('0),
    .loss_index         ('0),
    .join_index         ('0),
    .training_status    ('0),
    .pattern_errors     ('0),
    .output_aligned     (1'b0),
    .output_underrun    (1'b0),
    .frame_lost         (1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // requests seen on the register port
  int requests_issued = 0;

  always @(posedge clk)
    if (register_request === 1'b1)
      requests_issued++;

  // the request word is held while in flight, and the result while its acknowledge crosses
  logic [48:0] word_at_toggle;
  logic [32:0] result_at_acknowledge;

  bit request_outstanding = 1'b0;

  always @(bridge.request_toggle) begin
    if (request_outstanding && bridge.jtag_reset !== 1'b1)
      check(CROSSING_STABLE, 1'b0, "request toggled again while in flight");
    request_outstanding = bridge.request_toggle !== bridge.acknowledge_seen;
    word_at_toggle = {bridge.request_write, bridge.request_address, bridge.request_data};
  end

  always @(bridge.acknowledge_seen)
    request_outstanding = bridge.request_toggle !== bridge.acknowledge_seen;

  always @(bridge.acknowledge_toggle)
    result_at_acknowledge = {bridge.array_refused, bridge.array_read_data};

  task automatic check_crossing;
    if (bridge.in_flight === 1'b1)
      check(CROSSING_STABLE, {bridge.request_write, bridge.request_address, bridge.request_data} === word_at_toggle,
            "request word changed while in flight");
    if (bridge.acknowledge_toggle !== bridge.acknowledge_seen)
      check(CROSSING_STABLE, {bridge.array_refused, bridge.array_read_data} === result_at_acknowledge,
            "result changed before its acknowledge was seen");
  endtask

  always @(posedge clk)
    check_crossing();

  always @(negedge bridge.jtag_clock)
    check_crossing();

  // jtag pins, driven once the idle check is done
  real half_period = 20.0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b1;
  wire tdo = bridge.tap.TDO;
  int tdo_unknown = 0;

  task automatic drive_pins;
    force bridge.tap.TCK = tck;
    force bridge.tap.TMS = tms;
    force bridge.tap.TDI = tdi;
  endtask

  // one tck cycle; tms and tdi change after the falling edge and tdo is taken before the rising edge
  task automatic tck_cycle(input bit tms_value, input bit tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(half_period);
    tdo_value = tdo;
    tck = 1'b1;
    #(half_period);
    tck = 1'b0;
  endtask

  task automatic tms_cycle(input bit tms_value);
    logic unused;
    tck_cycle(tms_value, 1'b1, unused);
  endtask

  task automatic tap_reset;
    repeat (5)
      tms_cycle(1'b1);
    tms_cycle(1'b0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      tms_cycle(1'b0);
  endtask

  // scans start and end in Run-Test/Idle, the least significant bit first
  task automatic ir_scan(input logic [7:0] instruction);
    logic unused;
    tms_cycle(1'b1);
    tms_cycle(1'b1);
    tms_cycle(1'b0);
    tms_cycle(1'b0);
    for (int i = 0; i < 8; i++)
      tck_cycle(i == 7, instruction[i], unused);
    tms_cycle(1'b1);
    tms_cycle(1'b0);
  endtask

  task automatic dr_scan(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    tms_cycle(1'b1);
    tms_cycle(1'b0);
    tms_cycle(1'b0);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, data_in[i], bit_out);
      if (bit_out !== 1'b0 && bit_out !== 1'b1)
        tdo_unknown++;
      data_out[i] = bit_out;
    end
    tms_cycle(1'b1);
    tms_cycle(1'b0);
  endtask

  // ER1 request {valid, write, address, data} and result {done, read_data, busy, ignored, refused}
  typedef struct packed {
    logic done;
    logic [31:0] read_data;
    logic busy;
    logic ignored;
    logic refused;
  } result_t;

  task automatic er1_scan(input bit valid, input bit is_write, input logic [15:0] address, input logic [31:0] data,
                          output result_t result);
    logic [63:0] shifted;
    dr_scan({14'd0, valid, is_write, address, data}, 50, shifted);
    result = shifted[35:0];
    check(JTAG_WRITE, shifted[49:36] == '0, $sformatf("result bits 49:36 are %h", shifted[49:36]));
  endtask

  task automatic poll(output result_t result);
    int tries;
    tries = 0;
    do begin
      idle(8);
      er1_scan(1'b0, 1'b0, 16'd0, 32'd0, result);
      tries++;
    end while (result.done !== 1'b1 && tries < 20);
  endtask

  task automatic jtag_access(input bit is_write, input logic [15:0] address, input logic [31:0] data,
                             output result_t result);
    result_t unused;
    er1_scan(1'b1, is_write, address, data, unused);
    poll(result);
  endtask

  result_t result;
  int issued_before;
  logic [63:0] shifted;

  initial begin
    if ($value$plusargs("tck_half_ns=%f", half_period))
      $display("tck half period %0.1f ns", half_period);
    repeat (4) @(negedge raw_clk);
    board_reset = 1'b0;

    // nothing drives the tap: known outputs, no request
    repeat (200) begin
      @(negedge raw_clk);
      check(JTAG_IDLE, bridge.jtag_clock === 1'b0 && bridge.jtag_reset_n === 1'b0 && bridge.jtag_enable === 1'b0 &&
                       bridge.jtag_shift === 1'b0 && bridge.jtag_update === 1'b0 && bridge.jtag_tdi === 1'b0,
            "tap outputs with open pins");
      check(JTAG_IDLE, (^{register_request, register_write, register_address, register_write_data}) !== 1'bx &&
                       register_request === 1'b0, "register port with open pins");
    end

    drive_pins();
    tap_reset();
    dr_scan(64'd0, 32, shifted);
    check(JTAG_IDCODE, shifted[31:0] === 32'h41113043, $sformatf("IDCODE %h", shifted[31:0]));
    ir_scan(8'h32);

    // write and read through ER1
    issued_before = requests_issued;
    jtag_access(1'b1, 16'h0009, 32'h0000_0305, result);
    check(JTAG_WRITE, result.done === 1'b1 && result.refused === 1'b0 && result.ignored === 1'b0 &&
                      result.busy === 1'b0 && result.read_data === 32'd0, $sformatf("write result %h", result));
    check(JTAG_WRITE, frame_pointing === {7'h03, 7'h05}, "POINTING not written");
    check(JTAG_WRITE, requests_issued - issued_before == 1, "not exactly one request issued");
    jtag_access(1'b0, 16'h0000, 32'hFFFF_FFFF, result);
    check(JTAG_READ, result.done === 1'b1 && result.refused === 1'b0 && result.read_data === IDENTITY,
          $sformatf("IDENTITY result %h", result));
    jtag_access(1'b0, 16'h0009, 32'd0, result);
    check(JTAG_READ, result.done === 1'b1 && result.read_data === 32'h0000_0305, $sformatf("POINTING result %h", result));
    er1_scan(1'b0, 1'b0, 16'd0, 32'd0, result);
    check(JTAG_READ, result.done === 1'b1 && result.read_data === 32'h0000_0305, "result not kept for a second scan");

    // array domain in reset: refused and flagged
    extra_array_reset = 1'b1;
    issued_before = requests_issued;
    jtag_access(1'b1, 16'h0009, 32'h0000_0102, result);
    check(JTAG_REFUSED, result.done === 1'b1 && result.refused === 1'b1 && result.read_data === 32'd0,
          $sformatf("result during the array reset %h", result));
    check(JTAG_REFUSED, requests_issued == issued_before, "request issued during the array reset");
    jtag_access(1'b0, 16'h0009, 32'd0, result);
    check(JTAG_REFUSED, result.done === 1'b1 && result.refused === 1'b1, "read during the array reset not refused");
    extra_array_reset = 1'b0;
    idle(4);
    jtag_access(1'b0, 16'h0009, 32'd0, result);
    check(JTAG_REFUSED, result.done === 1'b1 && result.refused === 1'b0 && result.read_data === 32'h0000_0305,
          $sformatf("POINTING after the refused write %h", result));

    // a request during a hold waits for its end and is then completed
    @(negedge clk);
    register_hold = 1'b1;
    fork
      begin
        repeat (400)
          @(negedge clk);
        check(JTAG_HOLD, frame_pointing === {7'h03, 7'h05}, "POINTING written during the hold");
        register_hold = 1'b0;
      end
      jtag_access(1'b1, 16'h0009, 32'h0000_0707, result);
    join
    check(JTAG_HOLD, result.done === 1'b1 && result.refused === 1'b0, $sformatf("write result after the hold %h", result));
    check(JTAG_HOLD, frame_pointing === {7'h07, 7'h07}, "POINTING not written after the hold");
    jtag_access(1'b1, 16'h0009, 32'h0000_0305, result);

    // an array reset between a read request and its data
    fork
      begin
        do
          @(posedge clk);
        while (!(register_request === 1'b1 && register_write === 1'b0));
        @(negedge clk);
        extra_array_reset = 1'b1;
        repeat (20)
          @(negedge clk);
        extra_array_reset = 1'b0;
      end
      jtag_access(1'b0, 16'h0009, 32'd0, result);
    join
    check(JTAG_REFUSED_MID_READ, result.done === 1'b1 && result.refused === 1'b1 && result.read_data === 32'd0,
          $sformatf("read lost in an array reset %h", result));
    while (array_reset !== 1'b0)
      @(negedge clk);
    jtag_access(1'b0, 16'h0009, 32'd0, result);
    check(JTAG_REFUSED_MID_READ, result.done === 1'b1 && result.refused === 1'b0 && result.read_data === 32'h0000_0305,
          $sformatf("read after the lost one %h", result));

    // a second request while the first is held in flight by a stopped array clock
    @(negedge raw_clk);
    clock_run = 1'b0;
    issued_before = requests_issued;
    er1_scan(1'b1, 1'b1, 16'h0009, 32'h0000_0A0B, result);
    idle(8);
    er1_scan(1'b1, 1'b1, 16'h0009, 32'h0000_0C0D, result);
    check(JTAG_IN_FLIGHT, result.done === 1'b0 && result.busy === 1'b1 && result.ignored === 1'b0,
          $sformatf("result while the first request is in flight %h", result));
    idle(8);
    er1_scan(1'b0, 1'b0, 16'd0, 32'd0, result);
    check(JTAG_IN_FLIGHT, result.done === 1'b0 && result.busy === 1'b1 && result.ignored === 1'b1,
          $sformatf("second request not flagged %h", result));
    @(negedge raw_clk);
    clock_run = 1'b1;
    poll(result);
    check(JTAG_IN_FLIGHT, result.done === 1'b1 && result.busy === 1'b0 && result.ignored === 1'b0 &&
                          result.refused === 1'b0, $sformatf("first request result %h", result));
    check(JTAG_IN_FLIGHT, requests_issued - issued_before == 1, "the ignored request was issued");
    jtag_access(1'b0, 16'h0009, 32'd0, result);
    check(JTAG_IN_FLIGHT, result.read_data === 32'h0000_0A0B, $sformatf("POINTING %h after the ignored request", result));

    // a scan of fewer than 50 bits issues nothing
    issued_before = requests_issued;
    dr_scan(64'hFFFF_FFFF_FFFF_FFFF, 10, shifted);
    idle(16);
    check(JTAG_SHORT_SCAN, requests_issued == issued_before, "a 10-bit scan issued a request");
    dr_scan({14'd0, 1'b1, 1'b1, 16'h0009, 32'h0000_0101}, 49, shifted);
    idle(16);
    check(JTAG_SHORT_SCAN, requests_issued == issued_before, "a 49-bit scan issued a request");
    check(JTAG_SHORT_SCAN, frame_pointing === {7'h0A, 7'h0B}, "POINTING changed by a short scan");

    // a request scan leaves its word in the register, which a later update of
    // another instruction must not issue again
    er1_scan(1'b1, 1'b1, 16'h0009, 32'h0000_0A0B, result);
    idle(64);
    check(JTAG_OTHER_INSTRUCTION, requests_issued - issued_before == 1, "request before the instruction change");
    ir_scan(8'hFF);
    dr_scan({14'd0, 1'b1, 1'b1, 16'h0009, 32'h0000_0202}, 50, shifted);
    idle(16);
    check(JTAG_OTHER_INSTRUCTION, requests_issued - issued_before == 1, "a BYPASS scan issued a request");
    ir_scan(8'hE0);
    dr_scan({14'd0, 1'b1, 1'b1, 16'h0009, 32'h0000_0202}, 50, shifted);
    idle(16);
    check(JTAG_OTHER_INSTRUCTION, requests_issued - issued_before == 1 && frame_pointing === {7'h0A, 7'h0B},
          "an IDCODE scan issued a request");
    ir_scan(8'h32);
    dr_scan({10'd0, 1'b1, 1'b1, 16'h0009, 32'h0000_0303, 4'd0}, 54, shifted);
    poll(result);
    check(JTAG_SHORT_SCAN, result.done === 1'b1 && frame_pointing === {7'h03, 7'h03},
          "a 54-bit scan, as behind a device in BYPASS, did not take its last 50 bits");

    // power-on reset with a request in flight: both sides start clean
    @(negedge raw_clk);
    clock_run = 1'b0;
    er1_scan(1'b1, 1'b1, 16'h0009, 32'h0000_0404, result);
    idle(4);
    board_reset = 1'b1;
    idle(4);
    @(negedge raw_clk);
    clock_run = 1'b1;
    repeat (4) @(negedge raw_clk);
    board_reset = 1'b0;
    while (power_on_reset !== 1'b0)
      @(negedge raw_clk);
    issued_before = requests_issued;
    idle(8);
    er1_scan(1'b0, 1'b0, 16'd0, 32'd0, result);
    check(JTAG_POWER_ON, result === '0, $sformatf("result after power-on %h", result));
    repeat (40) @(negedge raw_clk);
    check(JTAG_POWER_ON, requests_issued == issued_before && frame_pointing === '0,
          "a request from before the power-on reset was issued");
    jtag_access(1'b1, 16'h0009, 32'h0000_0505, result);
    check(JTAG_POWER_ON, result.done === 1'b1 && result.refused === 1'b0 && frame_pointing === {7'h05, 7'h05},
          $sformatf("write after power-on %h", result));

    check(JTAG_IDLE, tdo_unknown == 0, $sformatf("TDO unknown on %0d rising edges", tdo_unknown));
    report();
    $finish;
  end

  task automatic report;
    int passed;
    int failures;
    passed = 0;
    failures = 0;
    for (int i = 0; i < CHECKS; i++) begin
      if (evaluated[i] == 0) begin
        $display("FAIL %s: never evaluated", check_name[i]);
        failures++;
      end else if (failed[i] != 0) begin
        $display("FAIL %s (%0d of %0d)", check_name[i], failed[i], evaluated[i]);
        failures++;
      end else begin
        $display("PASS %s (%0d)", check_name[i], evaluated[i]);
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failures);
  endtask

  initial begin
    #20ms;
    $display("FAIL timeout");
    report();
    $finish;
  end

endmodule
