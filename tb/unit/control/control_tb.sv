module control_tb;
  import ussuri_pkg::*;

  localparam int BEAM_START = FILTER_CYCLE + FILTER_LATENCY + DFT_LATENCY;

  // checks
  typedef enum int {
    RESET_VALUES,
    NO_UNKNOWN_OUTPUT,
    EPOCH,
    SCHEDULE,
    SYNC_ON_EPOCH,
    SYNC_MISMATCH,
    RESYNC,
    READ_LATENCY,
    WEIGHT_WRITE,
    WEIGHT_REFUSAL,
    ACTIVATION,
    RESET_PULSE,
    READY_IN_RESET,
    CONFIG_KEPT,
    FIRST_CYCLE_AFTER_RESET,
    PATTERN_CLEAR,
    POWER_ON_RESET,
    REGISTER_MAP,
    SNAPSHOT_ARM,
    REPLAY,
    REPLAYED,
    HOST_WEIGHT,
    WEIGHT_SLOT,
    HOST_ACTIVATION,
    SPI_FRAME,
    SPI_SCLK,
    SPI_CS,
    SPI_SDIO,
    SPI_READ,
    SPI_BUSY,
    SPI_TRAINING,
    CONVERTER_RESET,
    HOST_CANCEL,
    SPI_SHADOW,
    SPI_CLOCK_PRESENT,
    SPI_WAIT,
    PHASE_CROSSING,
    STALE_BOUNDARY,
    CHECKS
  } check_t;

  string check_name [CHECKS] = '{
    "reset_values", "no_unknown_output", "epoch", "schedule", "sync_on_epoch", "sync_mismatch", "resync",
    "read_latency", "weight_write", "weight_refusal", "activation", "reset_pulse", "ready_in_reset",
    "config_kept", "first_cycle_after_reset", "pattern_clear", "power_on_reset", "register_map", "snapshot_arm",
    "replay", "replayed", "host_weight", "weight_slot", "host_activation", "spi_frame", "spi_sclk", "spi_cs",
    "spi_sdio", "spi_read", "spi_busy", "spi_training", "converter_reset", "host_cancel", "spi_shadow",
    "spi_clock_present", "spi_wait", "phase_crossing", "stale_boundary"};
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

  // clock and resets as in the top level
  logic clk = 1'b0;
  logic board_reset = 1'b1;
  logic extra_array_reset = 1'b0;
  logic power_on_reset;
  logic array_reset;
  logic array_reset_next;
  logic [5:0] reset_request;

  always #5 clk = !clk;

  sync_reset power_on_synchronizer (.clk(clk), .reset_in(board_reset), .reset_out(power_on_reset));
  sync_reset_next array_reset_synchronizer (.clk(clk), .reset_in(board_reset || extra_array_reset || reset_request[2]),
                                       .reset_out(array_reset), .reset_next(array_reset_next));

  // device under test
  logic board_sync = 1'b0;
  logic request = 1'b0;
  logic write = 1'b0;
  logic [15:0] address = '0;
  logic [31:0] write_data = '0;
  logic ready;
  logic read_valid;
  logic [31:0] read_data;
  logic epoch_set;
  logic epoch_start;
  logic sync_on_epoch;
  logic [47:0] epoch_cycle;
  logic filter_first;
  frame_tag_t filter_tag;
  logic sync_mismatch;
  logic frame_bank;
  logic [BEAMS-1:0][6:0] frame_pointing;
  logic [BEAMS-1:0][3:0] frame_shift;
  logic activation_pending;
  logic [BEAMS-1:0] weight_write;
  logic weight_bank;
  logic [6:0] weight_pointing;
  logic [2:0] weight_subband;
  logic [2:0] weight_element;
  logic [WEIGHT_WIDTH-1:0] weight_i;
  logic [WEIGHT_WIDTH-1:0] weight_q;
  logic dc_enable;
  logic pattern_enable;
  logic [ELEMENTS-1:0] pattern_clear;
  logic [ELEMENTS-1:0][3:0] align_delay;
  logic [1:0][1:0] capture_phase;
  logic [1:0][4:0] sample_offset;
  logic [1:0] capture_written;
  logic [1:0] phase_crossed = '0;
  int         capture_writes [2] = '{0, 0};

  always @(posedge clk)
    for (int c = 0; c < 2; c++)
      if (capture_written[c] === 1'b1)
        capture_writes[c]++;
  logic [ELEMENTS-1:0][15:0] pattern_errors;
  logic frame_lost = 1'b0;
  logic replay = 1'b0;
  logic replay_command = 1'b0;
  logic host_activate = 1'b0;
  logic host_activate_bank = 1'b0;
  logic host_activate_cancel = 1'b0;
  logic activation_done;
  logic host_weight_write = 1'b0;
  logic host_weight_bank = 1'b0;
  logic host_weight_beam = 1'b0;
  logic [2:0] host_weight_element = '0;
  logic host_weight_part = 1'b0;
  logic [6:0] host_weight_pointing = '0;
  logic [2:0] host_weight_subband = '0;
  logic [WEIGHT_WIDTH-1:0] host_weight_value = '0;
  logic host_weight_refused;
  logic [1:0] weight_write_part;
  logic spi_sclk;
  logic [1:0] spi_select_n;
  logic spi_sdio_out;
  logic spi_sdio_enable;
  wire sdio;
  logic [1:0] converter_reset;
  logic [1:0] pattern_request = 2'b00;
  logic [1:0] clock_present = 2'b11;
  logic [1:0] pattern_active;
  logic snapshot_arm;
  logic snapshot_trigger_mode;
  logic [47:0] snapshot_trigger_index;
  logic [31:0] snapshot_status = 32'h0123_8705;
  logic [47:0] snapshot_first_index = 48'h9A8B_1234_5678;
  logic [15:0] power_frames;
  logic power_frames_written;
  logic [31:0] power_period_number = 32'h0002_0777;
  logic [47:0] host_mac;
  logic [31:0] host_ip;
  logic [6:0] rgmii_delay;
  logic [8:0][31:0] host_counter;

  for (genvar k = 0; k < 9; k++) begin : counters
    assign host_counter[k] = 32'hC0DE_0000 + 32'(k * 17);
  end

  for (genvar e = 0; e < ELEMENTS; e++) begin : errors
    assign pattern_errors[e] = 16'h0100 + 16'(e);
  end

  control dut (
    .array_clk          (clk),
    .array_reset        (array_reset),
    .array_reset_next   (array_reset_next),
    .power_on_reset     (power_on_reset),
    .array_pll_locked   (1'b1),
    .board_sync         (board_sync),
    .register_request   (request),
    .register_write     (write),
    .register_address   (address),
    .register_write_data(write_data),
    .register_ready     (ready),
    .register_read_valid(read_valid),
    .register_read_data (read_data),
    .register_replay    (replay),
    .replay_command     (replay_command),
    .epoch_set          (epoch_set),
    .epoch_start        (epoch_start),
    .sync_on_epoch      (sync_on_epoch),
    .epoch_cycle        (epoch_cycle),
    .filter_first       (filter_first),
    .filter_tag         (filter_tag),
    .sync_mismatch      (sync_mismatch),
    .frame_bank         (frame_bank),
    .frame_pointing     (frame_pointing),
    .frame_shift        (frame_shift),
    .activation_pending (activation_pending),
    .host_activate      (host_activate),
    .host_activate_bank (host_activate_bank),
    .host_activate_cancel(host_activate_cancel),
    .activation_done    (activation_done),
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
    .host_weight_write  (host_weight_write),
    .host_weight_bank   (host_weight_bank),
    .host_weight_beam   (host_weight_beam),
    .host_weight_element(host_weight_element),
    .host_weight_part   (host_weight_part),
    .host_weight_pointing(host_weight_pointing),
    .host_weight_subband(host_weight_subband),
    .host_weight_value  (host_weight_value),
    .host_weight_refused(host_weight_refused),
    .weight_write       (weight_write),
    .weight_write_part  (weight_write_part),
    .weight_bank        (weight_bank),
    .weight_pointing    (weight_pointing),
    .weight_subband     (weight_subband),
    .weight_element     (weight_element),
    .weight_i           (weight_i),
    .weight_q           (weight_q),
    .dc_enable          (dc_enable),
    .pattern_enable     (pattern_enable),
    .pattern_clear      (pattern_clear),
    .align_delay        (align_delay),
    .capture_phase      (capture_phase),
    .sample_offset      (sample_offset),
    .capture_written    (capture_written),
    .reset_request      (reset_request),
    .spi_sclk           (spi_sclk),
    .spi_select_n       (spi_select_n),
    .spi_sdio_out       (spi_sdio_out),
    .spi_sdio_enable    (spi_sdio_enable),
    .spi_sdio_in        (sdio),
    .converter_reset    (converter_reset),
    .pattern_request    (pattern_request),
    .clock_present      (clock_present),
    .pattern_active     (pattern_active),
    .snapshot_arm       (snapshot_arm),
    .snapshot_trigger_mode(snapshot_trigger_mode),
    .snapshot_trigger_index(snapshot_trigger_index),
    .snapshot_status    (snapshot_status),
    .snapshot_first_index(snapshot_first_index),
    .power_frames       (power_frames),
    .power_frames_written(power_frames_written),
    .power_period_number(power_period_number),
    .host_mac           (host_mac),
    .host_ip            (host_ip),
    .rgmii_delay        (rgmii_delay),
    .host_counter       (host_counter),
    .capture_locked     (2'b11),
    .capture_aligned    (2'b01),
    .phase_alarm        (2'b10),
    .underrun           (2'b00),
    .frame_lock_lost    (2'b00),
    .clock_lost_event   (2'b00),
    .phase_crossed      (phase_crossed),
    .edge_map           ({4'h3, 4'h6}),
    .recorded_edge_map  ({4'h9, 4'hC}),
    .loss_index         ({32'h0000_0B0B, 32'h0000_0A0A}),
    .join_index         ({32'h0000_1B1B, 32'h0000_1A1A}),
    .training_status    ({16'h8102, 16'h8101}),
    .pattern_errors     (pattern_errors),
    .output_aligned     (1'b1),
    .output_underrun    (1'b0),
    .frame_lost         (frame_lost)
  );

  // epoch model, checked on every cycle
  longint expected_cycle = 0;
  logic expected_set = 1'b0;
  logic [47:0] held_timestamp = '0;
  logic beam_boundary;
  logic last_frame_bank = 1'b0;
  logic last_pending = 1'b0;
  logic last_beam_boundary = 1'b0;
  logic last_cancel = 1'b0;
  int filter_frames = 0;
  int bank_changes = 0;

  assign beam_boundary = epoch_set && epoch_cycle >= 48'(BEAM_START) && epoch_cycle[3:0] == 4'(BEAM_START % 16);

  always @(negedge clk) begin
    if (array_reset === 1'b1 || power_on_reset === 1'b1) begin
      expected_set = 1'b0;
      expected_cycle = 0;
      check(SCHEDULE, epoch_set === 1'b0 && filter_first === 1'b0, "epoch or filter_first during reset");
    end else begin
      // epoch_start comes in S + 1, epoch cycle 0, when epoch_cycle still holds the old count
      if (epoch_start === 1'b1) begin
        expected_set = 1'b1;
        expected_cycle = 0;
      end
      check(SCHEDULE, epoch_set === expected_set, "epoch_set");
      if (expected_set && epoch_start !== 1'b1)
        check(SCHEDULE, epoch_cycle === 48'(expected_cycle),
              $sformatf("epoch_cycle %0d, expected %0d", epoch_cycle, expected_cycle));
      // a start of the old epoch left on filter_first in S + 1 is dropped by the filterbank
      check(SCHEDULE, (filter_first && !epoch_start) === (expected_set && expected_cycle >= FILTER_CYCLE &&
                                        (expected_cycle - FILTER_CYCLE) % 16 == 0),
            $sformatf("filter_first %b at epoch_cycle %0d", filter_first, expected_cycle));
      if (filter_first === 1'b1 && epoch_start !== 1'b1) begin
        check(SCHEDULE, filter_tag.timestamp === 48'(expected_cycle - FILTER_CYCLE) && filter_tag.idle === 1'b0 &&
                        filter_tag.epoch_first === (expected_cycle == FILTER_CYCLE),
              $sformatf("timestamp %0d at epoch_cycle %0d", filter_tag.timestamp, expected_cycle));
        held_timestamp = filter_tag.timestamp;
        filter_frames++;
      end else if (expected_set && expected_cycle > FILTER_CYCLE)
        check(SCHEDULE, filter_tag.timestamp === held_timestamp, "tag not held between frames");
      if (expected_set)
        expected_cycle++;
    end

    // the bank moves only on a beamformer frame boundary, and a pending activation ends there
    if (power_on_reset === 1'b0) begin
      if (frame_bank !== last_frame_bank) begin
        check(ACTIVATION, beam_boundary === 1'b1 && last_pending === 1'b1,
              $sformatf("frame_bank changed at epoch_cycle %0d", epoch_cycle));
        bank_changes++;
      end
      if (last_pending === 1'b1 && activation_pending === 1'b0)
        check(ACTIVATION, last_beam_boundary === 1'b1 || last_cancel === 1'b1 || array_reset === 1'b1,
              "activation_pending cleared off a boundary");
    end
    last_frame_bank = frame_bank;
    last_pending = activation_pending;
    last_beam_boundary = beam_boundary;
    last_cancel = host_activate_cancel;
  end

  // four-state check of every output once the power-on reset has been released
  bit power_on_seen = 1'b0;

  always @(negedge clk) begin
    if (power_on_reset === 1'b0)
      power_on_seen = 1'b1;
    if (power_on_seen)
      check(NO_UNKNOWN_OUTPUT,
            (^{ready, read_valid, read_data, epoch_set, epoch_start, sync_on_epoch, epoch_cycle,
               filter_first, filter_tag, sync_mismatch, frame_bank, frame_pointing, frame_shift,
               activation_pending, weight_write, weight_bank, weight_pointing, weight_subband,
               weight_element, weight_i, weight_q, dc_enable, pattern_enable, pattern_clear,
               align_delay, capture_phase, sample_offset, reset_request, activation_done, host_weight_refused,
               weight_write_part, spi_sclk, spi_select_n, spi_sdio_out, spi_sdio_enable, converter_reset,
               pattern_active, snapshot_arm, snapshot_trigger_mode, snapshot_trigger_index, power_frames,
               power_frames_written, host_mac, host_ip}) !== 1'bx,
            "unknown output");
  end

  // register access; the request is changed on falling edges and held until taken
  bit replaying = 1'b0;

  task automatic access(input bit is_write, input logic [15:0] where, input logic [31:0] data,
                        output logic [31:0] value);
    @(negedge clk);
    request = 1'b1;
    write = is_write;
    address = where;
    write_data = data;
    replay = replaying;
    while (ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    request = 1'b0;
    replay = 1'b0;
    value = 'x;
    if (!is_write) begin
      check(READ_LATENCY, read_valid === 1'b0, "read data one cycle after the request");
      @(negedge clk);
      check(READ_LATENCY, read_valid === 1'b1, $sformatf("no read data two cycles after a read of %h", where));
      value = read_data;
      @(negedge clk);
      check(READ_LATENCY, read_valid === 1'b0, "read valid longer than one cycle");
    end
  endtask

  task automatic write_register(input logic [15:0] where, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, where, data, unused);
  endtask

  task automatic read_register(input logic [15:0] where, output logic [31:0] value);
    access(1'b0, where, 32'd0, value);
  endtask

  // a sync pulse seen by the i/o register on the next rising edge, which starts cycle S
  task automatic sync_pulse(input int cycles);
    @(negedge clk);
    board_sync = 1'b1;
    repeat (cycles)
      @(negedge clk);
    board_sync = 1'b0;
  endtask

  task automatic wait_array_reset_end;
    while (array_reset !== 1'b0)
      @(negedge clk);
  endtask

  task automatic wait_epoch_phase(input int phase);
    while (epoch_cycle[3:0] != 4'(phase))
      @(negedge clk);
  endtask

  logic [31:0] value;
  int count;
  int first_filter;

  initial begin
    repeat (4) @(negedge clk);
    board_reset = 1'b0;
    wait_array_reset_end();

    // reset values
    read_register(16'h000, value);
    check(RESET_VALUES, value === IDENTITY, $sformatf("IDENTITY %h", value));
    read_register(16'h001, value);
    check(RESET_VALUES, value === 32'h2, $sformatf("CONTROL %h", value));
    read_register(16'h00A, value);
    check(RESET_VALUES, value === 32'h44, $sformatf("OUTPUT_SHIFT %h", value));
    read_register(16'h010, value);
    check(RESET_VALUES, value === {19'd0, SAMPLE_OFFSET_A, 6'd0, CAPTURE_PHASE_A}, $sformatf("CAPTURE_A %h", value));
    read_register(16'h011, value);
    check(RESET_VALUES, value === {19'd0, SAMPLE_OFFSET_B, 6'd0, CAPTURE_PHASE_B}, $sformatf("CAPTURE_B %h", value));
    read_register(16'h002, value);
    check(RESET_VALUES, value === 32'h0000_064E, $sformatf("STATUS %h", value));
    read_register(16'h012, value);
    check(RESET_VALUES, value === 32'h0000_9C36, $sformatf("EDGE_MAP %h", value));
    read_register(16'h017, value);
    check(RESET_VALUES, value === 32'h0000_1B1B, $sformatf("JOIN_B %h", value));
    read_register(16'h019, value);
    check(RESET_VALUES, value === 32'h0000_8102, $sformatf("TRAINING_B %h", value));
    check(RESET_VALUES, frame_shift === {4'd4, 4'd4} && frame_pointing === '0 && frame_bank === 1'b0 &&
                        dc_enable === 1'b1 && pattern_enable === 1'b0 && align_delay === '0, "configuration outputs");

    // an activation before any epoch waits for a frame boundary
    write_register(16'h008, 32'h1);
    check(ACTIVATION, activation_pending === 1'b1, "activation not pending");
    repeat (40) @(negedge clk);
    check(ACTIVATION, activation_pending === 1'b1 && frame_bank === 1'b0, "activated without an epoch");
    write_register(16'h008, 32'h0);

    // first sync sets the epoch in S + 1, from the fabric register behind the i/o register
    @(negedge clk);
    board_sync = 1'b1;
    check(EPOCH, epoch_start === 1'b0 && sync_on_epoch === 1'b0, "epoch_start before the i/o register");
    @(negedge clk);
    board_sync = 1'b0;
    check(EPOCH, epoch_start === 1'b0 && sync_on_epoch === 1'b0 && epoch_set === 1'b0, "epoch_start in S");
    @(negedge clk);
    check(EPOCH, epoch_start === 1'b1 && sync_on_epoch === 1'b1 && epoch_set === 1'b1, "no epoch_start in S + 1");
    @(negedge clk);
    check(EPOCH, epoch_start === 1'b0 && epoch_set === 1'b1 && epoch_cycle === 48'd1, "epoch_cycle not 1 in S + 2");
    check(ACTIVATION, activation_pending === 1'b1, "activation lost before its boundary");

    // the first filterbank frame and the bank boundary
    count = 1;
    while (filter_first !== 1'b1 && count < 100) begin
      @(negedge clk);
      count++;
    end
    check(SCHEDULE, epoch_cycle === 48'(FILTER_CYCLE) && filter_tag.timestamp === 48'd0,
          $sformatf("first filter_first at epoch_cycle %0d", epoch_cycle));
    while (activation_pending === 1'b1 && count < 200) begin
      @(negedge clk);
      count++;
    end
    check(ACTIVATION, frame_bank === 1'b0 && epoch_cycle === 48'(BEAM_START + 1),
          $sformatf("activation of bank 0 ended at epoch_cycle %0d", epoch_cycle));

    // a sync 16k cycles after S agrees with the epoch, even when it is long
    wait_epoch_phase(14);
    board_sync = 1'b1;
    @(negedge clk);
    check(SYNC_ON_EPOCH, sync_on_epoch === 1'b0 && epoch_cycle[3:0] === 4'hF, "sync on the epoch taken in S");
    @(negedge clk);
    check(SYNC_ON_EPOCH, sync_on_epoch === 1'b1 && epoch_start === 1'b0 && epoch_cycle[3:0] === 4'h0,
          "sync on the epoch not accepted");
    @(negedge clk);
    board_sync = 1'b0;
    check(SYNC_ON_EPOCH, sync_on_epoch === 1'b0 && sync_mismatch === 1'b0, "long pulse seen twice");
    @(negedge clk);
    check(SYNC_ON_EPOCH, sync_mismatch === 1'b0 && epoch_set === 1'b1 && epoch_cycle[3:0] === 4'h2,
          "sync on the epoch flagged or epoch moved");

    // off the epoch: flagged, counted, epoch unchanged
    wait_epoch_phase(4);
    sync_pulse(1);
    check(SYNC_MISMATCH, sync_on_epoch === 1'b0 && epoch_start === 1'b0, "off-epoch sync accepted");
    @(negedge clk);
    check(SYNC_MISMATCH, sync_mismatch === 1'b1, "off-epoch sync not flagged");
    @(negedge clk);
    check(SYNC_MISMATCH, sync_mismatch === 1'b0, "sync_mismatch longer than one cycle");
    read_register(16'h034, value);
    check(SYNC_MISMATCH, value === 32'd1, $sformatf("SYNC_MISMATCH %0d", value));
    read_register(16'h003, value);
    check(SYNC_MISMATCH, value[2] === 1'b1, "EVENTS bit 2 not set");
    write_register(16'h003, 32'h4);
    read_register(16'h003, value);
    check(SYNC_MISMATCH, value[2] === 1'b0, "EVENTS bit 2 not cleared");

    // weight writes: bank 0 is active, so only bank 1 is written
    write_register(16'h030, 32'h0000_2005);
    write_register(16'h031, 32'h0001_2345);
    @(negedge clk);
    request = 1'b1;
    write = 1'b1;
    address = 16'h032;
    write_data = 32'h0000_0077;
    @(negedge clk);
    request = 1'b0;
    check(WEIGHT_REFUSAL, weight_write === 2'b00, "write to the active bank passed");
    read_register(16'h033, value);
    check(WEIGHT_REFUSAL, value === 32'd1, $sformatf("WEIGHT_REFUSED %0d", value));
    read_register(16'h003, value);
    check(WEIGHT_REFUSAL, value[3] === 1'b1, "EVENTS bit 3 not set");
    read_register(16'h030, value);
    check(WEIGHT_WRITE, value === 32'h0000_2006, $sformatf("WEIGHT_ADDRESS %h after a refused write", value));
    write_register(16'h030, 32'h0000_6A5D);
    @(negedge clk);
    request = 1'b1;
    write = 1'b1;
    address = 16'h032;
    write_data = 32'h0000_0077;
    @(negedge clk);
    request = 1'b0;
    check(WEIGHT_WRITE, weight_write === 2'b10 && weight_bank === 1'b1 && weight_pointing === 7'h29 &&
                        weight_subband === 3'd3 && weight_element === 3'd5 && weight_i === 17'h12345 &&
                        weight_q === 17'h77, "write to the inactive bank, beam 1");
    @(negedge clk);
    check(WEIGHT_WRITE, weight_write === 2'b00, "weight_write longer than one cycle");
    read_register(16'h033, value);
    check(WEIGHT_REFUSAL, value === 32'd1, "a write to the inactive bank counted as refused");

    // two activations before a boundary: the later one wins
    wait_epoch_phase(6);
    write_register(16'h008, 32'h0);
    write_register(16'h008, 32'h1);
    check(ACTIVATION, activation_pending === 1'b1 && frame_bank === 1'b0, "pending");
    count = 0;
    while (frame_bank !== 1'b1 && count < 40) begin
      @(negedge clk);
      count++;
    end
    check(ACTIVATION, frame_bank === 1'b1 && beam_boundary === 1'b1 && activation_pending === 1'b1,
          $sformatf("bank 1 not presented on the boundary (epoch_cycle %0d)", epoch_cycle));
    @(negedge clk);
    check(ACTIVATION, frame_bank === 1'b1 && activation_pending === 1'b0, "activation not ended after the boundary");
    read_register(16'h002, value);
    check(ACTIVATION, value[8] === 1'b1 && value[7] === 1'b0, $sformatf("STATUS %h after activation", value));

    // around the boundary that makes bank 0 active again, a write to bank 0 passes
    // in the cycle before and is refused in the boundary cycle itself
    write_register(16'h030, 32'h0000_0000);
    write_register(16'h008, 32'h0);
    while (!(epoch_cycle >= 48'(BEAM_START) && epoch_cycle[3:0] == 4'((BEAM_START - 1) % 16)))
      @(negedge clk);
    request = 1'b1;
    write = 1'b1;
    address = 16'h032;
    write_data = 32'h0000_0001;
    @(negedge clk);
    check(WEIGHT_REFUSAL, weight_write === 2'b01, "write to bank 0 in the cycle before its boundary refused");
    check(ACTIVATION, beam_boundary === 1'b1 && frame_bank === 1'b0, "bank 0 not presented on the boundary");
    @(negedge clk);
    request = 1'b0;
    check(WEIGHT_REFUSAL, weight_write === 2'b00, "write to bank 0 in its boundary cycle passed");
    @(negedge clk);
    check(ACTIVATION, frame_bank === 1'b0 && activation_pending === 1'b0, "bank 0 not active again");
    read_register(16'h033, value);
    check(WEIGHT_REFUSAL, value === 32'd2, $sformatf("WEIGHT_REFUSED %0d after the boundary writes", value));

    // configuration that must survive an array reset
    write_register(16'h009, 32'h0000_3F05);
    write_register(16'h00A, 32'h0000_00B7);
    write_register(16'h010, 32'h0000_1D03);
    write_register(16'h023, 32'h0000_000C);
    write_register(16'h001, 32'h0000_0004);
    write_register(16'h008, 32'h1);
    while (frame_bank !== 1'b1)
      @(negedge clk);
    repeat (2) @(negedge clk);

    // reset pulses last 16 cycles, and the array reset follows through the synchronizer
    @(negedge clk);
    request = 1'b1;
    write = 1'b1;
    address = 16'h004;
    write_data = 32'h0000_001F;
    @(negedge clk);
    request = 1'b0;
    count = 0;
    while (reset_request === 5'h1F) begin
      count++;
      check(READY_IN_RESET, !(array_reset === 1'b1 && ready !== 1'b0), "ready high during the array reset");
      @(negedge clk);
    end
    check(RESET_PULSE, count == 16 && reset_request === 5'h00, $sformatf("reset pulse %0d cycles, %b", count, reset_request));
    check(RESET_PULSE, array_reset === 1'b1, "array reset not held by the pulse");

    // a write held during the reset is taken in the first ready cycle
    request = 1'b1;
    write = 1'b1;
    address = 16'h009;
    write_data = 32'h0000_2A2A;
    count = 0;
    while (ready !== 1'b1) begin
      check(READY_IN_RESET, array_reset === 1'b1, "ready low outside a reset");
      count++;
      @(negedge clk);
    end
    check(FIRST_CYCLE_AFTER_RESET, array_reset === 1'b0 && reset_just_ended(), "ready not high in the first cycle after the reset");
    @(negedge clk);
    request = 1'b0;
    check(FIRST_CYCLE_AFTER_RESET, frame_pointing === {7'h2A, 7'h2A}, "write in the first cycle not taken");
    check(CONFIG_KEPT, epoch_set === 1'b0, "epoch kept through an array reset");
    check(CONFIG_KEPT, frame_bank === 1'b1 && frame_shift === {4'hB, 4'h7} && align_delay[3] === 4'hC &&
                       capture_phase[0] === 2'd3 && sample_offset[0] === 5'h1D && dc_enable === 1'b0 &&
                       pattern_enable === 1'b1, "configuration outputs after the array reset");
    read_register(16'h00A, value);
    check(CONFIG_KEPT, value === 32'h0000_00B7, $sformatf("OUTPUT_SHIFT %h", value));
    read_register(16'h010, value);
    check(CONFIG_KEPT, value === 32'h0000_1D03, $sformatf("CAPTURE_A %h", value));
    read_register(16'h023, value);
    check(CONFIG_KEPT, value === 32'h0000_000C, $sformatf("ALIGN_DELAY_3 %h", value));
    read_register(16'h002, value);
    check(CONFIG_KEPT, value[8] === 1'b1 && value[0] === 1'b0, $sformatf("STATUS %h", value));
    read_register(16'h034, value);
    check(CONFIG_KEPT, value === 32'd1, $sformatf("SYNC_MISMATCH %0d after the array reset", value));

    // a write while the array is in reset is not applied, and a read in the first cycle returns data
    extra_array_reset = 1'b1;
    repeat (3) @(negedge clk);
    request = 1'b1;
    write = 1'b1;
    address = 16'h009;
    write_data = 32'h0000_1111;
    repeat (3) begin
      check(READY_IN_RESET, ready === 1'b0, "ready high during the array reset");
      @(negedge clk);
    end
    request = 1'b0;
    write = 1'b0;
    check(READY_IN_RESET, frame_pointing === {7'h2A, 7'h2A}, "write applied during the array reset");
    address = 16'h009;
    extra_array_reset = 1'b0;
    request = 1'b1;
    while (ready !== 1'b1)
      @(negedge clk);
    check(FIRST_CYCLE_AFTER_RESET, reset_just_ended(), "ready not high in the first cycle after the reset");
    @(negedge clk);
    request = 1'b0;
    check(FIRST_CYCLE_AFTER_RESET, read_valid === 1'b0, "read data one cycle after the request");
    @(negedge clk);
    check(FIRST_CYCLE_AFTER_RESET, read_valid === 1'b1 && read_data === 32'h0000_2A2A,
          $sformatf("read in the first cycle after the reset: valid %b data %h", read_valid, read_data));

    // a new epoch after the reset, then a resync onto a pulse off the epoch
    sync_pulse(1);
    @(negedge clk);
    check(EPOCH, epoch_set === 1'b1 && epoch_cycle === 48'd0, "epoch not set after the array reset");
    repeat (37) @(negedge clk);
    write_register(16'h001, 32'h0000_0005);
    read_register(16'h001, value);
    check(RESYNC, value === 32'h5, $sformatf("CONTROL %h with a resync request", value));
    wait_epoch_phase(9);
    @(negedge clk);
    board_sync = 1'b1;
    @(negedge clk);
    board_sync = 1'b0;
    check(RESYNC, epoch_start === 1'b0 && sync_mismatch === 1'b0, "resync pulse taken in S");
    @(negedge clk);
    check(RESYNC, epoch_start === 1'b1 && sync_on_epoch === 1'b1 && sync_mismatch === 1'b0,
          "resync pulse did not set the epoch");
    @(negedge clk);
    check(RESYNC, epoch_cycle === 48'd1, "resync did not restart epoch_cycle");
    first_filter = filter_frames;
    while (epoch_cycle != 48'(FILTER_CYCLE + 16 * 4 + 1))
      @(negedge clk);
    check(SCHEDULE, filter_frames - first_filter == 5, $sformatf("%0d frames after the resync", filter_frames - first_filter));
    read_register(16'h001, value);
    check(RESYNC, value === 32'h4, $sformatf("CONTROL %h after the resync", value));
    read_register(16'h034, value);
    check(RESYNC, value === 32'd1, $sformatf("SYNC_MISMATCH %0d after the resync", value));

    // pattern errors clear on read
    read_register(16'h02D, value);
    check(PATTERN_CLEAR, value === 32'h0000_0105, $sformatf("PATTERN_ERRORS_5 %h", value));
    @(negedge clk);
    request = 1'b1;
    write = 1'b0;
    address = 16'h02E;
    @(negedge clk);
    request = 1'b0;
    // the clear comes with the edge that samples the count, a cycle before the data
    check(PATTERN_CLEAR, pattern_clear === 8'h40 && read_valid === 1'b0, $sformatf("pattern_clear %b", pattern_clear));
    @(negedge clk);
    check(PATTERN_CLEAR, pattern_clear === 8'h00 && read_valid === 1'b1, "pattern_clear longer than one cycle");

    // power-on reset clears the configuration
    board_reset = 1'b1;
    repeat (3) @(negedge clk);
    board_reset = 1'b0;
    wait_array_reset_end();
    check(POWER_ON_RESET, frame_bank === 1'b0 && frame_pointing === '0 && frame_shift === {4'd4, 4'd4} &&
                          align_delay === '0 && capture_phase === {CAPTURE_PHASE_B, CAPTURE_PHASE_A} &&
                          dc_enable === 1'b1 && pattern_enable === 1'b0 && activation_pending === 1'b0,
          "configuration after power-on");
    read_register(16'h034, value);
    check(POWER_ON_RESET, value === 32'd0, $sformatf("SYNC_MISMATCH %0d after power-on", value));
    read_register(16'h033, value);
    check(POWER_ON_RESET, value === 32'd0, $sformatf("WEIGHT_REFUSED %0d after power-on", value));

    check(SCHEDULE, filter_frames > 8, $sformatf("only %0d filterbank frames", filter_frames));
    check(ACTIVATION, bank_changes == 3, $sformatf("only %0d bank changes", bank_changes));

    register_map_test();
    phase_crossing_test();
    host_weight_test();
    host_activation_test();
    restart_test(1);
    restart_test(2);
    host_cancel_test();
    replay_test();
    spi_test();
    spi_training_test();
    stale_boundary_test();
    report();
    $finish;
  end

  // pulses and writes seen at the outputs, counted at the end of their cycle
  int snapshot_arms = 0;
  logic last_arm_mode = 1'b0;
  int power_writes = 0;
  int activations_done = 0;
  int reset_cycles = 0;
  int clear_cycles = 0;
  int weight_writes = 0;
  logic [60:0] weight_log [16];

  always @(posedge clk)
    if (power_on_seen) begin
      if (snapshot_arm === 1'b1) begin
        snapshot_arms++;
        last_arm_mode = snapshot_trigger_mode;
      end
      if (power_frames_written === 1'b1)
        power_writes++;
      if (activation_done === 1'b1)
        activations_done++;
      if (reset_request !== 6'd0)
        reset_cycles++;
      if (pattern_clear !== '0)
        clear_cycles++;
      if (weight_write !== '0) begin
        weight_log[weight_writes % 16] = {weight_write, weight_write_part, weight_bank, weight_pointing,
                                          weight_subband, weight_element, weight_i, weight_q};
        weight_writes++;
      end
    end

  function automatic logic [60:0] weight_entry(input logic [1:0] beams, input logic [1:0] part, input logic bank,
                                               input logic [6:0] pointing, input logic [2:0] subband,
                                               input logic [2:0] element, input logic [16:0] weight_i_value,
                                               input logic [16:0] weight_q_value);
    return {beams, part, bank, pointing, subband, element, weight_i_value, weight_q_value};
  endfunction

  task automatic expect_register(input check_t which, input logic [15:0] where, input logic [31:0] expected);
    logic [31:0] value;
    read_register(where, value);
    check(which, value === expected, $sformatf("register %h reads %h, expected %h", where, value, expected));
  endtask

  // a crossing of the held capture phase sets EVENTS bit 10 or 11, and every
  // CAPTURE write, also of the value held, pulses capture_written once
  task automatic phase_crossing_test;
    logic [31:0] value;
    logic [31:0] held;
    int written_before;
    int other_before;

    for (int c = 0; c < 2; c++) begin
      read_register(16'h003, value);
      check(PHASE_CROSSING, value[11:10] === 2'b00, $sformatf("EVENTS %h before a crossing", value));
      @(negedge clk);
      phase_crossed[c] = 1'b1;
      @(negedge clk);
      phase_crossed[c] = 1'b0;
      read_register(16'h003, value);
      check(PHASE_CROSSING, value[11:10] === (c == 0 ? 2'b01 : 2'b10),
            $sformatf("EVENTS %h after a crossing of converter %0d", value, c));
      write_register(16'h003, 32'h0000_0C00);
      read_register(16'h003, value);
      check(PHASE_CROSSING, value[11:10] === 2'b00, $sformatf("EVENTS %h after the clear", value));

      read_register(16'h010 + 16'(c), held);
      written_before = capture_writes[c];
      other_before = capture_writes[1 - c];
      write_register(16'h010 + 16'(c), held);
      repeat (3)
        @(negedge clk);
      check(PHASE_CROSSING, capture_writes[c] == written_before + 1 && capture_writes[1 - c] == other_before,
            $sformatf("CAPTURE write of the held value %h pulsed capture_written %0d times", held,
                      capture_writes[c] - written_before));
    end
  endtask

  // new registers: reset values, status inputs, and writes reaching the outputs
  task automatic register_map_test;
    int arms;
    int writes;
    int count;

    expect_register(REGISTER_MAP, 16'h005, 32'd0);
    expect_register(REGISTER_MAP, 16'h041, 32'd0);
    expect_register(REGISTER_MAP, 16'h042, 32'd0);
    expect_register(REGISTER_MAP, 16'h048, 32'd6250);
    expect_register(REGISTER_MAP, 16'h050, 32'h0000_0255);
    expect_register(REGISTER_MAP, 16'h051, 32'h4246_0001);
    expect_register(REGISTER_MAP, 16'h052, 32'hC0A8_0A02);
    expect_register(REGISTER_MAP, 16'h053, 32'd64);
    expect_register(REGISTER_MAP, 16'h061, 32'd0);
    expect_register(REGISTER_MAP, 16'h062, 32'd0);
    check(REGISTER_MAP, power_frames === 16'd6250 && host_mac === 48'h0255_4246_0001 && host_ip === 32'hC0A8_0A02 &&
                        snapshot_trigger_index === '0 && converter_reset === 2'b00 && rgmii_delay === 7'd64,
          "outputs at power-on");

    // write-only registers and the addresses around the counters read as zero
    expect_register(REGISTER_MAP, 16'h040, 32'd0);
    expect_register(REGISTER_MAP, 16'h060, 32'd0);
    expect_register(REGISTER_MAP, 16'h05D, 32'd0);

    expect_register(REGISTER_MAP, 16'h043, snapshot_status);
    expect_register(REGISTER_MAP, 16'h044, snapshot_first_index[31:0]);
    expect_register(REGISTER_MAP, 16'h045, {16'd0, snapshot_first_index[47:32]});
    expect_register(REGISTER_MAP, 16'h049, power_period_number);
    for (int k = 0; k < 9; k++)
      expect_register(REGISTER_MAP, 16'h054 + 16'(k), host_counter[k]);

    write_register(16'h041, 32'h89AB_CDEF);
    write_register(16'h042, 32'hFFFF_0012);
    check(REGISTER_MAP, snapshot_trigger_index === 48'h0012_89AB_CDEF,
          $sformatf("snapshot_trigger_index %h", snapshot_trigger_index));
    expect_register(REGISTER_MAP, 16'h041, 32'h89AB_CDEF);
    expect_register(REGISTER_MAP, 16'h042, 32'h0000_0012);

    writes = power_writes;
    write_register(16'h048, 32'hABCD_0010);
    @(negedge clk);
    check(REGISTER_MAP, power_frames === 16'h0010 && power_writes == writes + 1,
          $sformatf("power_frames %h, %0d write pulses", power_frames, power_writes - writes));
    expect_register(REGISTER_MAP, 16'h048, 32'h0000_0010);

    write_register(16'h050, 32'h1234_0A0B);
    write_register(16'h051, 32'h0C0D_0E0F);
    write_register(16'h052, 32'h0A00_0001);
    check(REGISTER_MAP, host_mac === 48'h0A0B_0C0D_0E0F && host_ip === 32'h0A00_0001,
          $sformatf("host_mac %h host_ip %h", host_mac, host_ip));
    expect_register(REGISTER_MAP, 16'h050, 32'h0000_0A0B);
    expect_register(REGISTER_MAP, 16'h051, 32'h0C0D_0E0F);
    expect_register(REGISTER_MAP, 16'h052, 32'h0A00_0001);

    write_register(16'h053, 32'h1234_5617);
    check(REGISTER_MAP, rgmii_delay === 7'h17, $sformatf("rgmii_delay %h", rgmii_delay));
    expect_register(REGISTER_MAP, 16'h053, 32'h0000_0017);

    // RESET bit 5 pulses the receive domain reset alone
    @(negedge clk);
    request = 1'b1;
    write = 1'b1;
    address = 16'h004;
    write_data = 32'h0000_0020;
    @(negedge clk);
    request = 1'b0;
    count = 0;
    while (reset_request === 6'h20 && count < 40) begin
      count++;
      @(negedge clk);
    end
    check(REGISTER_MAP, count == 16 && reset_request === 6'h00,
          $sformatf("RESET bit 5 pulse %0d cycles, %b", count, reset_request));

    // snapshot arm: one pulse per write with bit 0, the trigger mode beside it
    arms = snapshot_arms;
    write_register(16'h040, 32'h0000_0003);
    @(negedge clk);
    check(SNAPSHOT_ARM, snapshot_arms == arms + 1 && last_arm_mode === 1'b1, "arm at index");
    write_register(16'h040, 32'h0000_0002);
    @(negedge clk);
    check(SNAPSHOT_ARM, snapshot_arms == arms + 1 && snapshot_trigger_mode === 1'b1, "a write without bit 0 armed");
    write_register(16'h040, 32'h0000_0001);
    @(negedge clk);
    check(SNAPSHOT_ARM, snapshot_arms == arms + 2 && last_arm_mode === 1'b0, "immediate arm");

    // converter resets
    write_register(16'h062, 32'hFFFF_FFFE);
    check(CONVERTER_RESET, converter_reset === 2'b10, $sformatf("converter_reset %b", converter_reset));
    expect_register(CONVERTER_RESET, 16'h062, 32'h0000_0002);
    write_register(16'h062, 32'h0000_0001);
    check(CONVERTER_RESET, converter_reset === 2'b01, $sformatf("converter_reset %b", converter_reset));
    write_register(16'h062, 32'h0000_0000);
    check(CONVERTER_RESET, converter_reset === 2'b00, $sformatf("converter_reset %b", converter_reset));
  endtask

  task automatic present_host_weight(input logic bank, input logic beam, input logic [2:0] element, input logic part,
                                     input logic [6:0] pointing, input logic [2:0] subband, input logic [16:0] value);
    host_weight_write = 1'b1;
    host_weight_bank = bank;
    host_weight_beam = beam;
    host_weight_element = element;
    host_weight_part = part;
    host_weight_pointing = pointing;
    host_weight_subband = subband;
    host_weight_value = value;
  endtask

  // host weight port; bank 0 is active here
  task automatic host_weight_test;
    logic [31:0] refused;
    logic [31:0] value;
    int writes;

    @(negedge clk);
    present_host_weight(1'b1, 1'b1, 3'd5, 1'b1, 7'h29, 3'd3, 17'h1ABCD);
    #1;
    check(HOST_WEIGHT, host_weight_refused === 1'b0, "write to the inactive bank refused");
    @(negedge clk);
    host_weight_write = 1'b0;
    check(HOST_WEIGHT, weight_write === 2'b10 && weight_write_part === 2'b10 && weight_bank === 1'b1 &&
                       weight_pointing === 7'h29 && weight_subband === 3'd3 && weight_element === 3'd5 &&
                       weight_q === 17'h1ABCD,
          $sformatf("Q write: beams %b part %b bank %b q %h", weight_write, weight_write_part, weight_bank, weight_q));
    @(negedge clk);
    check(HOST_WEIGHT, weight_write === 2'b00 && weight_write_part === 2'b00, "host write longer than one cycle");
    present_host_weight(1'b1, 1'b0, 3'd2, 1'b0, 7'h11, 3'd6, 17'h00F0F);
    @(negedge clk);
    host_weight_write = 1'b0;
    check(HOST_WEIGHT, weight_write === 2'b01 && weight_write_part === 2'b01 && weight_bank === 1'b1 &&
                       weight_pointing === 7'h11 && weight_subband === 3'd6 && weight_element === 3'd2 &&
                       weight_i === 17'h00F0F,
          $sformatf("I write: beams %b part %b i %h", weight_write, weight_write_part, weight_i));

    // a write naming the active bank is refused in its own cycle and counted
    read_register(16'h033, refused);
    writes = weight_writes;
    @(negedge clk);
    present_host_weight(1'b0, 1'b0, 3'd1, 1'b1, 7'h01, 3'd1, 17'h00001);
    #1;
    check(HOST_WEIGHT, host_weight_refused === 1'b1, "write to the active bank not refused");
    @(negedge clk);
    host_weight_write = 1'b0;
    #1;
    check(HOST_WEIGHT, host_weight_refused === 1'b0, "refusal without a write");
    @(negedge clk);
    check(HOST_WEIGHT, weight_writes == writes, "refused host write reached the table");
    expect_register(HOST_WEIGHT, 16'h033, refused + 32'd1);
    read_register(16'h003, value);
    check(HOST_WEIGHT, value[3] === 1'b1, "EVENTS bit 3 not set by a refused host write");
    write_register(16'h003, 32'h0000_0008);

    // a WEIGHT_Q write that meets a host write goes out in the next free cycle
    write_register(16'h030, 32'h0000_408C);
    write_register(16'h031, 32'h0000_0777);
    writes = weight_writes;
    @(negedge clk);
    request = 1'b1;
    write = 1'b1;
    address = 16'h032;
    write_data = 32'h0000_0555;
    present_host_weight(1'b1, 1'b1, 3'd2, 1'b0, 7'h03, 3'd0, 17'h00111);
    @(negedge clk);
    request = 1'b0;
    host_weight_write = 1'b0;
    repeat (3) @(negedge clk);
    check(WEIGHT_SLOT, weight_writes == writes + 2, $sformatf("%0d writes for one host and one register write",
                                                              weight_writes - writes));
    check(WEIGHT_SLOT, weight_log[writes % 16] === weight_entry(2'b10, 2'b01, 1'b1, 7'h03, 3'd0, 3'd2, 17'h00111, 17'h00111),
          $sformatf("first write %h, not the host write", weight_log[writes % 16]));
    check(WEIGHT_SLOT, weight_log[(writes + 1) % 16] === weight_entry(2'b01, 2'b11, 1'b1, 7'h02, 3'd1, 3'd4, 17'h00777, 17'h00555),
          $sformatf("second write %h, not the register write", weight_log[(writes + 1) % 16]));
    expect_register(WEIGHT_SLOT, 16'h030, 32'h0000_408D);

    // two WEIGHT_Q writes during a host block: the first waits, the second is refused
    read_register(16'h033, refused);
    writes = weight_writes;
    @(negedge clk);
    present_host_weight(1'b1, 1'b0, 3'd7, 1'b1, 7'h7F, 3'd7, 17'h00222);
    request = 1'b1;
    write = 1'b1;
    address = 16'h032;
    write_data = 32'h0000_0666;
    @(negedge clk);
    write_data = 32'h0000_0999;
    @(negedge clk);
    request = 1'b0;
    @(negedge clk);
    host_weight_write = 1'b0;
    repeat (3) @(negedge clk);
    check(WEIGHT_SLOT, weight_writes == writes + 4, $sformatf("%0d writes for three host writes and a waiting one",
                                                              weight_writes - writes));
    check(WEIGHT_SLOT, weight_log[(writes + 3) % 16] === weight_entry(2'b01, 2'b11, 1'b1, 7'h02, 3'd1, 3'd5, 17'h00777, 17'h00666),
          $sformatf("waiting write %h", weight_log[(writes + 3) % 16]));
    expect_register(WEIGHT_SLOT, 16'h033, refused + 32'd1);
    expect_register(WEIGHT_SLOT, 16'h030, 32'h0000_408F);
    write_register(16'h003, 32'h0000_0008);
  endtask

  // host activation, answered at the boundary where it takes effect
  task automatic host_activation_test;
    int done;
    int count;

    sync_pulse(1);
    @(negedge clk);
    check(HOST_ACTIVATION, epoch_set === 1'b1, "no epoch for the activation test");
    repeat (20) @(negedge clk);

    done = activations_done;
    host_activate = 1'b1;
    host_activate_bank = 1'b1;
    @(negedge clk);
    host_activate = 1'b0;
    check(HOST_ACTIVATION, activation_pending === 1'b1, "host activation not pending");
    count = 0;
    while (activation_pending === 1'b1 && count < 200) begin
      check(HOST_ACTIVATION, activation_done === 1'b0, "answered before the boundary");
      count++;
      @(negedge clk);
    end
    check(HOST_ACTIVATION, activation_done === 1'b1 && frame_bank === 1'b1,
          $sformatf("after the boundary: done %b bank %b", activation_done, frame_bank));
    @(negedge clk);
    check(HOST_ACTIVATION, activation_done === 1'b0 && activations_done == done + 1,
          "activation_done not a single pulse");

    // replaced by a register activation before the boundary: answered at that boundary
    repeat (2) @(negedge clk);
    host_activate = 1'b1;
    host_activate_bank = 1'b0;
    @(negedge clk);
    host_activate = 1'b0;
    write_register(16'h008, 32'h1);
    while (activation_pending === 1'b1)
      @(negedge clk);
    check(HOST_ACTIVATION, activation_done === 1'b1 && frame_bank === 1'b1,
          $sformatf("replaced activation: done %b bank %b", activation_done, frame_bank));
    @(negedge clk);
    check(HOST_ACTIVATION, activations_done == done + 2, "replaced activation not answered once");

    // a register activation alone is not answered to the host
    write_register(16'h008, 32'h1);
    while (activation_pending === 1'b1)
      @(negedge clk);
    repeat (2) @(negedge clk);
    check(HOST_ACTIVATION, activations_done == done + 2, "a register activation was answered");
  endtask

  // A resync whose sync cycle is one or two cycles before a filterbank and a
  // beamformer frame start of the old epoch: neither start may follow, and a
  // pending activation waits for the new epoch's first boundary.
  task automatic restart_test(input int lead);
    int count;
    logic bank;

    check(SCHEDULE, (FILTER_CYCLE - 1) % 16 == (BEAM_START - 1) % 16, "frame starts not on one phase");
    while (!(epoch_cycle >= 48'(BEAM_START) && epoch_cycle[3:0] == 4'(BEAM_START % 16 + 1)))
      @(negedge clk);
    bank = !frame_bank;
    write_register(16'h008, {31'd0, bank});
    write_register(16'h001, 32'h0000_0003);
    while (!(epoch_cycle >= 48'(BEAM_START) && epoch_cycle[3:0] == 4'(BEAM_START % 16 - lead - 2)))
      @(negedge clk);
    sync_pulse(1);
    check(SCHEDULE, epoch_start === 1'b0 && epoch_cycle[3:0] === 4'(BEAM_START % 16 - lead),
          $sformatf("sync cycle at epoch_cycle %0d", epoch_cycle));
    for (int step = 1; step <= 3; step++) begin
      @(negedge clk);
      check(SCHEDULE, epoch_start === (step == 1), $sformatf("epoch_start %b in S + %0d", epoch_start, step));
      check(SCHEDULE, (filter_first && !epoch_start) === 1'b0, "frame start of the old epoch after the restart");
      check(ACTIVATION, frame_bank === !bank && activation_pending === 1'b1, "bank changed after the restart");
    end
    count = 0;
    while (activation_pending === 1'b1 && count < 200) begin
      count++;
      @(negedge clk);
    end
    check(ACTIVATION, frame_bank === bank && epoch_cycle === 48'(BEAM_START + 1),
          $sformatf("activation ended at epoch_cycle %0d", epoch_cycle));
  endtask

  // A resync whose S + 1 still shows the old epoch_cycle at 14 must not arm
  // an epoch boundary from it, so a pulse seen two cycles later is off the
  // new epoch.
  task automatic stale_boundary_test;
    logic [31:0] control_value;
    logic [31:0] mismatches;

    if (epoch_set !== 1'b1) begin
      sync_pulse(1);
      repeat (3) @(negedge clk);
    end
    read_register(16'h034, mismatches);
    read_register(16'h001, control_value);
    write_register(16'h001, control_value | 32'h1);

    wait_epoch_phase(12);
    board_sync = 1'b1;
    @(negedge clk);
    board_sync = 1'b0;
    @(negedge clk);
    check(STALE_BOUNDARY, epoch_start === 1'b1 && epoch_cycle[3:0] === 4'hE,
          $sformatf("S + 1 with epoch_start %b and epoch_cycle %0d", epoch_start, epoch_cycle));
    board_sync = 1'b1;
    @(negedge clk);
    board_sync = 1'b0;
    check(STALE_BOUNDARY, epoch_cycle === 48'd1, $sformatf("epoch_cycle %0d in S + 2", epoch_cycle));
    @(negedge clk);
    check(STALE_BOUNDARY, sync_on_epoch === 1'b0 && epoch_start === 1'b0 && sync_mismatch === 1'b1,
          $sformatf("pulse in S + 3: on epoch %b, start %b, mismatch %b", sync_on_epoch, epoch_start, sync_mismatch));
    read_register(16'h034, control_value);
    check(STALE_BOUNDARY, control_value === mismatches + 32'd1,
          $sformatf("SYNC_MISMATCH %0d, %0d before", control_value, mismatches));
  endtask

  // unit reset of the host crossing: the host's pending activation is withdrawn
  // and not answered, and one made by a register write is kept
  task automatic pulse_cancel;
    host_activate_cancel = 1'b1;
    @(negedge clk);
    host_activate_cancel = 1'b0;
  endtask

  task automatic present_host_activation(input logic bank);
    host_activate = 1'b1;
    host_activate_bank = bank;
    @(negedge clk);
    host_activate = 1'b0;
  endtask

  task automatic host_cancel_test;
    int done;
    int changes;
    logic bank;

    // withdrawn a few cycles after it was made
    wait_epoch_phase((BEAM_START + 2) % 16);
    done = activations_done;
    changes = bank_changes;
    bank = frame_bank;
    present_host_activation(!bank);
    repeat (3) @(negedge clk);
    check(HOST_CANCEL, activation_pending === 1'b1, "host activation not pending");
    pulse_cancel();
    check(HOST_CANCEL, activation_pending === 1'b0, "host activation still pending after the cancel");
    repeat (40) @(negedge clk);
    check(HOST_CANCEL, frame_bank === bank && bank_changes == changes && activations_done == done,
          $sformatf("after a cancel: bank %b, %0d changes, %0d answers", frame_bank, bank_changes - changes,
                    activations_done - done));

    // withdrawn in the cycle after it was made, and in its own cycle
    wait_epoch_phase((BEAM_START + 2) % 16);
    host_activate = 1'b1;
    host_activate_bank = !bank;
    @(negedge clk);
    host_activate = 1'b0;
    pulse_cancel();
    check(HOST_CANCEL, activation_pending === 1'b0, "cancel in the cycle after the activation missed it");
    host_activate = 1'b1;
    host_activate_cancel = 1'b1;
    @(negedge clk);
    host_activate = 1'b0;
    host_activate_cancel = 1'b0;
    check(HOST_CANCEL, activation_pending === 1'b0, "cancel in the cycle of the activation missed it");
    repeat (40) @(negedge clk);
    check(HOST_CANCEL, frame_bank === bank && bank_changes == changes && activations_done == done,
          "an activation cancelled at once took effect or was answered");

    // a register activation is kept
    wait_epoch_phase((BEAM_START + 2) % 16);
    write_register(16'h008, {31'd0, !bank});
    pulse_cancel();
    check(HOST_CANCEL, activation_pending === 1'b1, "register activation withdrawn by a cancel");
    while (activation_pending === 1'b1)
      @(negedge clk);
    repeat (2) @(negedge clk);
    check(HOST_CANCEL, frame_bank === !bank && activations_done == done, "register activation after a cancel");
    bank = frame_bank;

    // a host activation replaced by a register one: the register's is kept, no answer
    wait_epoch_phase((BEAM_START + 1) % 16);
    present_host_activation(bank);
    write_register(16'h008, {31'd0, !bank});
    pulse_cancel();
    check(HOST_CANCEL, activation_pending === 1'b1, "replacing register activation withdrawn by a cancel");
    while (activation_pending === 1'b1)
      @(negedge clk);
    repeat (2) @(negedge clk);
    check(HOST_CANCEL, frame_bank === !bank && activations_done == done,
          $sformatf("replaced host activation: bank %b, %0d answers", frame_bank, activations_done - done));
    bank = frame_bank;

    // a host activation still answered when no cancel comes
    present_host_activation(!bank);
    while (activation_pending === 1'b1)
      @(negedge clk);
    repeat (2) @(negedge clk);
    check(HOST_CANCEL, frame_bank === !bank && activations_done == done + 1, "host activation without a cancel");
    bank = frame_bank;

    // an array reset drops the host's pending activation and keeps a register one
    present_host_activation(!bank);
    extra_array_reset = 1'b1;
    repeat (3) @(negedge clk);
    extra_array_reset = 1'b0;
    wait_array_reset_end();
    check(HOST_CANCEL, activation_pending === 1'b0, "host activation kept through an array reset");
    write_register(16'h008, {31'd0, !bank});
    extra_array_reset = 1'b1;
    repeat (3) @(negedge clk);
    extra_array_reset = 1'b0;
    wait_array_reset_end();
    check(HOST_CANCEL, activation_pending === 1'b1, "register activation dropped by an array reset");
    sync_pulse(1);
    while (activation_pending === 1'b1)
      @(negedge clk);
    repeat (2) @(negedge clk);
    check(HOST_CANCEL, frame_bank === !bank && activations_done == done + 1,
          $sformatf("after the array resets: bank %b, %0d answers", frame_bank, activations_done - done));
  endtask

  // side effects skipped for a replayed command, and REPLAYED
  task automatic replay_test;
    logic [31:0] value;
    logic [31:0] refused;
    int seen;

    replaying = 1'b1;
    write_register(16'h001, 32'h0000_0007);
    replaying = 1'b0;
    expect_register(REPLAY, 16'h001, 32'h0000_0006);
    write_register(16'h001, 32'h0000_0002);

    // a host write to the active bank sets EVENTS bit 3
    @(negedge clk);
    present_host_weight(frame_bank, 1'b0, 3'd0, 1'b0, 7'h00, 3'd0, 17'h00001);
    @(negedge clk);
    host_weight_write = 1'b0;
    replaying = 1'b1;
    write_register(16'h003, 32'h0000_03FF);
    replaying = 1'b0;
    read_register(16'h003, value);
    check(REPLAY, value[3] === 1'b1, "EVENTS cleared by a replayed write");
    write_register(16'h003, 32'h0000_0008);
    read_register(16'h003, value);
    check(REPLAY, value[3] === 1'b0, "EVENTS not cleared by a write");

    seen = reset_cycles;
    replaying = 1'b1;
    write_register(16'h004, 32'h0000_0003);
    replaying = 1'b0;
    repeat (20) @(negedge clk);
    check(REPLAY, reset_cycles == seen, "RESET pulsed by a replayed write");

    seen = clear_cycles;
    replaying = 1'b1;
    read_register(16'h02C, value);
    replaying = 1'b0;
    check(REPLAY, value === 32'h0000_0104 && clear_cycles == seen, "PATTERN_ERRORS cleared by a replayed read");
    read_register(16'h02C, value);
    check(REPLAY, clear_cycles == seen + 1, "PATTERN_ERRORS not cleared by a read");

    read_register(16'h033, refused);
    write_register(16'h030, 32'h0000_0010);
    seen = weight_writes;
    replaying = 1'b1;
    write_register(16'h032, 32'h0000_0123);
    replaying = 1'b0;
    expect_register(REPLAY, 16'h030, 32'h0000_0010);
    write_register(16'h030, 32'h0000_4010);
    replaying = 1'b1;
    write_register(16'h032, 32'h0000_0123);
    replaying = 1'b0;
    repeat (2) @(negedge clk);
    check(REPLAY, weight_writes == seen, "a replayed WEIGHT_Q wrote the table");
    expect_register(REPLAY, 16'h030, 32'h0000_4010);
    expect_register(REPLAY, 16'h033, refused);

    seen = snapshot_arms;
    replaying = 1'b1;
    write_register(16'h040, 32'h0000_0001);
    replaying = 1'b0;
    repeat (2) @(negedge clk);
    check(REPLAY, snapshot_arms == seen, "a replayed SNAPSHOT_CONTROL armed");

    // accesses without side effects are carried out
    replaying = 1'b1;
    write_register(16'h009, 32'h0000_0305);
    read_register(16'h009, value);
    replaying = 1'b0;
    check(REPLAY, value === 32'h0000_0305 && frame_pointing === {7'h03, 7'h05}, "replayed POINTING write not applied");

    // REPLAYED counts the executor's pulses, not the accesses
    expect_register(REPLAYED, 16'h005, 32'd0);
    repeat (3) begin
      @(negedge clk);
      replay_command = 1'b1;
      @(negedge clk);
      replay_command = 1'b0;
    end
    expect_register(REPLAYED, 16'h005, 32'd3);
  endtask

  // converter SPI model
  // Each converter has 8192 registers. The model samples SDIO on SCLK rising
  // edges, checks the assumed setup and hold, and for a read drives the data
  // bits 10 ns after each falling edge from the 16th bit on.
  localparam realtime SPI_HALF = 40.0;
  localparam realtime SPI_SETUP = 2.0;
  localparam realtime SPI_HOLD = 2.0;
  localparam realtime SPI_OUTPUT_DELAY = 10.0;
  localparam realtime SPI_SELECT_HIGH = 100.0;

  logic [7:0] model_registers [2][8192];
  logic model_drive = 1'b0;
  logic model_bit = 1'b0;
  int model_converter = -1;
  int model_rises = 0;
  logic model_read = 1'b0;
  logic [12:0] model_address = '0;
  logic [23:0] model_frame = '0;
  realtime select_fall_time = 0.0;
  realtime select_rise_time = -1000.0;
  realtime last_rise_time = 0.0;
  realtime last_fall_time = 0.0;
  realtime last_sdio_change = 0.0;
  logic [24:0] transfer_log [64];
  int transfers = 0;
  int pattern_early = 0;

  assign sdio = spi_sdio_enable ? spi_sdio_out : 1'bz;
  assign sdio = model_drive ? model_bit : 1'bz;
  pullup (sdio);

  initial
    for (int c = 0; c < 2; c++)
      for (int a = 0; a < 8192; a++)
        model_registers[c][a] = 8'(a * 7 + c * 64 + 1);

  always @(negedge spi_select_n[0] or negedge spi_select_n[1]) begin
    check(SPI_CS, spi_select_n === 2'b10 || spi_select_n === 2'b01, $sformatf("chip selects %b", spi_select_n));
    check(SPI_CS, spi_sclk === 1'b0, "chip select fell with SCLK high");
    check(SPI_CS, $realtime - select_rise_time >= SPI_SELECT_HIGH,
          $sformatf("chip select high %0.2f ns between transfers", $realtime - select_rise_time));
    model_converter = spi_select_n[0] === 1'b0 ? 0 : 1;
    model_rises = 0;
    model_frame = '0;
    select_fall_time = $realtime;
  end

  always @(posedge spi_sclk)
    if (power_on_seen) begin
      if (model_converter < 0)
        check(SPI_SCLK, 1'b0, "SCLK rose without a chip select");
      else begin
        if (model_rises == 0)
          check(SPI_CS, $realtime - select_fall_time == SPI_HALF,
                $sformatf("first SCLK rise %0.2f ns after the chip select", $realtime - select_fall_time));
        else
          check(SPI_SCLK, $realtime - last_rise_time == 2 * SPI_HALF,
                $sformatf("SCLK period %0.2f ns", $realtime - last_rise_time));
        check(SPI_SDIO, $realtime - last_sdio_change >= SPI_SETUP,
              $sformatf("SDIO setup %0.2f ns", $realtime - last_sdio_change));
        check(SPI_SDIO, sdio === 1'b0 || sdio === 1'b1, $sformatf("SDIO %b at bit %0d", sdio, model_rises));
        if (model_rises == 0)
          model_read = sdio;
        model_frame = {model_frame[22:0], sdio};
        model_rises++;
        if (model_rises == 16)
          model_address = model_frame[12:0];
        if (model_rises <= 16 || !model_read)
          check(SPI_SDIO, spi_sdio_enable === 1'b1 && model_drive === 1'b0,
                $sformatf("SDIO not driven by the FPGA alone at bit %0d", model_rises));
        else
          check(SPI_SDIO, spi_sdio_enable === 1'b0 && model_drive === 1'b1,
                $sformatf("SDIO not released to the converter at bit %0d", model_rises));
        last_rise_time = $realtime;
      end
    end

  always @(negedge spi_sclk)
    if (model_converter >= 0 && spi_select_n !== 2'b11) begin
      check(SPI_SCLK, $realtime - last_rise_time == SPI_HALF, $sformatf("SCLK high %0.2f ns", $realtime - last_rise_time));
      last_fall_time = $realtime;
      if (model_read && model_rises >= 16 && model_rises < 24) begin
        #(SPI_OUTPUT_DELAY);
        model_bit = model_registers[model_converter][model_address][23 - model_rises];
        model_drive = 1'b1;
      end
    end

  always @(posedge spi_select_n[0] or posedge spi_select_n[1])
    if (model_converter >= 0 && spi_select_n === 2'b11) begin
      check(SPI_CS, model_rises == 24, $sformatf("%0d SCLK rises in a transfer", model_rises));
      check(SPI_CS, $realtime - last_rise_time == SPI_HALF && spi_sclk === 1'b0,
            $sformatf("chip select rose %0.2f ns after the last rise", $realtime - last_rise_time));
      model_drive = 1'b0;
      if (!model_read)
        model_registers[model_converter][model_frame[20:8]] = model_frame[7:0];
      transfer_log[transfers % 64] = {1'(model_converter), model_frame};
      transfers++;
      select_rise_time = $realtime;
      model_converter = -1;
    end

  always @(sdio) begin
    if (model_converter >= 0 && model_rises > 0)
      check(SPI_SDIO, $realtime - last_rise_time >= SPI_HOLD, $sformatf("SDIO hold %0.2f ns", $realtime - last_rise_time));
    last_sdio_change = $realtime;
  end

  // the FPGA changes SDIO only with a falling SCLK edge or a chip select edge
  always @(spi_sdio_out or spi_sdio_enable)
    if (power_on_seen) begin : fpga_sdio_change
      realtime changed;
      changed = $realtime;
      #0.001;
      check(SPI_SDIO, changed == last_fall_time || changed == select_fall_time || changed == select_rise_time,
            $sformatf("FPGA changed SDIO at %0.3f ns, off an SCLK falling edge", changed));
    end

  // pattern_active must follow only after the write's chip select has risen
  always @(posedge pattern_active[0] or posedge pattern_active[1])
    if (power_on_seen) begin
      #0.001;
      if (spi_select_n !== 2'b11)
        pattern_early++;
    end

  task automatic spi_command(input logic converter, input logic read, input logic [12:0] where, input logic [7:0] data);
    write_register(16'h060, {converter, read, 1'b0, where, 8'd0, data});
  endtask

  task automatic wait_transfers(input int count);
    int cycles;
    cycles = 0;
    while (transfers < count && cycles < 2000) begin
      cycles++;
      @(negedge clk);
    end
  endtask

  task automatic expect_transfer(input check_t which, input int index, input logic converter, input logic [23:0] frame);
    check(which, transfers > index && transfer_log[index % 64] === {converter, frame},
          $sformatf("transfer %0d is %h, expected %h", index, transfer_log[index % 64], {converter, frame}));
  endtask

  task automatic spi_test;
    logic [31:0] value;
    int first;
    int cycles;

    // a write to converter A, then a write and a read back on converter B
    first = transfers;
    spi_command(1'b0, 1'b0, 13'h0123, 8'hA5);
    read_register(16'h061, value);
    check(SPI_BUSY, value[31] === 1'b1, "not busy during a command");
    wait_transfers(first + 1);
    expect_transfer(SPI_FRAME, first, 1'b0, {1'b0, 2'b00, 13'h0123, 8'hA5});
    check(SPI_FRAME, model_registers[0][13'h0123] === 8'hA5, "converter A register not written");
    repeat (12) @(negedge clk);
    read_register(16'h061, value);
    check(SPI_BUSY, value[31] === 1'b0, "busy after the command");

    spi_command(1'b1, 1'b0, 13'h1ABC, 8'h3C);
    wait_transfers(first + 2);
    expect_transfer(SPI_FRAME, first + 1, 1'b1, {1'b0, 2'b00, 13'h1ABC, 8'h3C});
    repeat (12) @(negedge clk);
    spi_command(1'b1, 1'b1, 13'h1ABC, 8'h00);
    wait_transfers(first + 3);
    expect_transfer(SPI_FRAME, first + 2, 1'b1, {1'b1, 2'b00, 13'h1ABC, 8'h3C});
    repeat (2) @(negedge clk);
    read_register(16'h061, value);
    check(SPI_READ, value === {1'b0, 23'd0, 8'h3C}, $sformatf("SPI_STATUS %h after reading back 3C", value));
    repeat (12) @(negedge clk);
    spi_command(1'b0, 1'b1, 13'h0042, 8'h00);
    wait_transfers(first + 4);
    repeat (2) @(negedge clk);
    read_register(16'h061, value);
    check(SPI_READ, value === {24'd0, model_registers[0][13'h0042]},
          $sformatf("SPI_STATUS %h, converter A register 042 holds %h", value, model_registers[0][13'h0042]));

    // a command while busy is ignored and sets EVENTS bit 9
    repeat (12) @(negedge clk);
    read_register(16'h003, value);
    check(SPI_BUSY, value[9] === 1'b0, "EVENTS bit 9 set before any ignored command");
    first = transfers;
    spi_command(1'b0, 1'b0, 13'h0001, 8'h11);
    spi_command(1'b1, 1'b0, 13'h0002, 8'h22);
    read_register(16'h003, value);
    check(SPI_BUSY, value[9] === 1'b1, "EVENTS bit 9 not set by a command while busy");
    wait_transfers(first + 2);
    check(SPI_BUSY, transfers == first + 1, "the ignored command was sent");
    expect_transfer(SPI_BUSY, first, 1'b0, {1'b0, 2'b00, 13'h0001, 8'h11});
    write_register(16'h003, 32'h0000_0200);
    read_register(16'h003, value);
    check(SPI_BUSY, value[9] === 1'b0, "EVENTS bit 9 not cleared");

    // a replayed SPI_COMMAND is not sent
    first = transfers;
    replaying = 1'b1;
    spi_command(1'b1, 1'b0, 13'h0003, 8'h33);
    replaying = 1'b0;
    read_register(16'h061, value);
    check(REPLAY, value[31] === 1'b0, "busy after a replayed SPI_COMMAND");
    wait_transfers(first + 1);
    check(REPLAY, transfers == first, "a replayed SPI_COMMAND was sent");

    // a training request writes the ramp test pattern, and pattern_active follows the write
    first = transfers;
    #3.3;
    pattern_request[1] = 1'b1;
    wait_transfers(first + 1);
    expect_transfer(SPI_TRAINING, first, 1'b1, {1'b0, 2'b00, 13'h00D, 8'h0F});
    repeat (2) @(negedge clk);
    check(SPI_TRAINING, pattern_active === 2'b10, $sformatf("pattern_active %b after the pattern write", pattern_active));

    // a command waits for the training write on the bus, then goes ahead of a request made meanwhile
    #3.3;
    pattern_request[1] = 1'b0;
    while (spi_select_n[1] !== 1'b0)
      @(negedge clk);
    first = transfers;
    spi_command(1'b0, 1'b0, 13'h0444, 8'h44);
    read_register(16'h061, value);
    check(SPI_TRAINING, value[31] === 1'b1 && pattern_active === 2'b10, "command not waiting behind training");
    #3.3;
    pattern_request[0] = 1'b1;
    wait_transfers(first + 3);
    expect_transfer(SPI_TRAINING, first, 1'b1, {1'b0, 2'b00, 13'h00D, 8'h00});
    expect_transfer(SPI_TRAINING, first + 1, 1'b0, {1'b0, 2'b00, 13'h0444, 8'h44});
    expect_transfer(SPI_TRAINING, first + 2, 1'b0, {1'b0, 2'b00, 13'h00D, 8'h0F});
    read_register(16'h003, value);
    check(SPI_TRAINING, value[9] === 1'b0, "the waiting command was taken as ignored");
    check(SPI_TRAINING, pattern_active === 2'b01, $sformatf("pattern_active %b", pattern_active));

    // a converter in reset is at its defaults: its pattern is cleared and written again after the reset
    first = transfers;
    write_register(16'h062, 32'h0000_0001);
    check(CONVERTER_RESET, converter_reset === 2'b01, "converter A reset not driven");
    repeat (2) @(negedge clk);
    check(SPI_TRAINING, pattern_active === 2'b00, "pattern_active kept through a converter reset");
    repeat (400) @(negedge clk);
    check(SPI_TRAINING, transfers == first, "SPI write to a converter in reset");
    write_register(16'h062, 32'h0000_0000);
    wait_transfers(first + 1);
    expect_transfer(SPI_TRAINING, first, 1'b0, {1'b0, 2'b00, 13'h00D, 8'h0F});
    repeat (2) @(negedge clk);
    check(SPI_TRAINING, pattern_active === 2'b01, "pattern not written again after the converter reset");
    #3.3;
    pattern_request[0] = 1'b0;
    wait_transfers(first + 2);
    expect_transfer(SPI_TRAINING, first + 1, 1'b0, {1'b0, 2'b00, 13'h00D, 8'h00});
    repeat (2) @(negedge clk);
    check(SPI_TRAINING, pattern_active === 2'b00 && pattern_early == 0,
          $sformatf("pattern_active %b, %0d rises before the chip select", pattern_active, pattern_early));

    // the bus is idle afterwards
    cycles = transfers;
    repeat (300) @(negedge clk);
    check(SPI_CS, transfers == cycles && spi_select_n === 2'b11 && spi_sclk === 1'b0 && spi_sdio_enable === 1'b0,
          "bus not idle");
  endtask

  // converter A's bit clock drops out and returns halfway through every write on its chip select
  bit clock_flapping = 1'b0;

  always @(negedge spi_select_n[0])
    if (clock_flapping) begin
      repeat (96) @(negedge clk);
      if (clock_flapping)
        clock_present[0] = !clock_present[0];
    end

  task automatic wait_pattern_active(input logic [1:0] expected);
    int cycles;
    cycles = 0;
    while (pattern_active !== expected && cycles < 2000) begin
      cycles++;
      @(negedge clk);
    end
  endtask

  task automatic spi_training_test;
    logic [31:0] value;
    int first;
    int cycles;

    // a ramp set by the host survives training, whose end writes the shadow back
    first = transfers;
    spi_command(1'b0, 1'b0, 13'h00D, 8'h0F);
    wait_transfers(first + 1);
    expect_transfer(SPI_SHADOW, first, 1'b0, {1'b0, 2'b00, 13'h00D, 8'h0F});
    repeat (12) @(negedge clk);
    #3.3;
    pattern_request[0] = 1'b1;
    wait_transfers(first + 2);
    expect_transfer(SPI_SHADOW, first + 1, 1'b0, {1'b0, 2'b00, 13'h00D, 8'h0F});
    wait_pattern_active(2'b01);
    #3.3;
    pattern_request[0] = 1'b0;
    wait_transfers(first + 3);
    expect_transfer(SPI_SHADOW, first + 2, 1'b0, {1'b0, 2'b00, 13'h00D, 8'h0F});
    wait_pattern_active(2'b00);
    check(SPI_SHADOW, model_registers[0][13'h00D] === 8'h0F, "host ramp lost after training");

    // a host write of the test-pattern register while training holds it stays in the shadow
    first = transfers;
    #3.3;
    pattern_request[1] = 1'b1;
    wait_transfers(first + 1);
    expect_transfer(SPI_TRAINING, first, 1'b1, {1'b0, 2'b00, 13'h00D, 8'h0F});
    wait_pattern_active(2'b10);
    repeat (12) @(negedge clk);
    spi_command(1'b1, 1'b0, 13'h00D, 8'h05);
    read_register(16'h061, value);
    check(SPI_SHADOW, value[31] === 1'b0, "busy after a write kept in the shadow");
    repeat (300) @(negedge clk);
    check(SPI_SHADOW, transfers == first + 1 && model_registers[1][13'h00D] === 8'h0F,
          $sformatf("test-pattern write sent during training, converter register %h", model_registers[1][13'h00D]));

    // other accesses to that converter go out at once, reads of the test-pattern register included
    spi_command(1'b1, 1'b0, 13'h0123, 8'h5A);
    cycles = 0;
    while (transfers < first + 2 && cycles < 2000) begin
      cycles++;
      @(negedge clk);
    end
    expect_transfer(SPI_WAIT, first + 1, 1'b1, {1'b0, 2'b00, 13'h0123, 8'h5A});
    check(SPI_WAIT, cycles < 8 * 24 + 16, $sformatf("command to a converter in training took %0d cycles", cycles));
    repeat (12) @(negedge clk);
    spi_command(1'b1, 1'b1, 13'h00D, 8'h00);
    wait_transfers(first + 3);
    expect_transfer(SPI_SHADOW, first + 2, 1'b1, {1'b1, 2'b00, 13'h00D, 8'h0F});
    repeat (2) @(negedge clk);
    read_register(16'h061, value);
    check(SPI_SHADOW, value === 32'h0000_000F, $sformatf("SPI_STATUS %h after reading the pattern register", value));
    check(SPI_SHADOW, pattern_active === 2'b10, "training pattern dropped by host accesses");

    // the end of training writes the value the host set meanwhile
    #3.3;
    pattern_request[1] = 1'b0;
    wait_transfers(first + 4);
    expect_transfer(SPI_SHADOW, first + 3, 1'b1, {1'b0, 2'b00, 13'h00D, 8'h05});
    wait_pattern_active(2'b00);
    check(SPI_SHADOW, model_registers[1][13'h00D] === 8'h05, "host value not restored after training");

    // a converter reset returns the shadow to 0x00, as it does the register
    write_register(16'h062, 32'h0000_0001);
    repeat (4) @(negedge clk);
    write_register(16'h062, 32'h0000_0000);
    first = transfers;
    #3.3;
    pattern_request[0] = 1'b1;
    wait_transfers(first + 1);
    wait_pattern_active(2'b01);
    #3.3;
    pattern_request[0] = 1'b0;
    wait_transfers(first + 2);
    expect_transfer(SPI_SHADOW, first + 1, 1'b0, {1'b0, 2'b00, 13'h00D, 8'h00});
    wait_pattern_active(2'b00);

    // a request left high by a converter without its bit clock is dropped
    first = transfers;
    spi_command(1'b0, 1'b0, 13'h00D, 8'h0C);
    wait_transfers(first + 1);
    repeat (12) @(negedge clk);
    #3.3;
    pattern_request[0] = 1'b1;
    wait_transfers(first + 2);
    wait_pattern_active(2'b01);
    clock_present[0] = 1'b0;
    wait_transfers(first + 3);
    expect_transfer(SPI_CLOCK_PRESENT, first + 2, 1'b0, {1'b0, 2'b00, 13'h00D, 8'h0C});
    wait_pattern_active(2'b00);
    check(SPI_CLOCK_PRESENT, pattern_active === 2'b00, "pattern kept for a converter without its bit clock");
    repeat (12) @(negedge clk);
    spi_command(1'b0, 1'b0, 13'h00D, 8'h0B);
    wait_transfers(first + 4);
    expect_transfer(SPI_CLOCK_PRESENT, first + 3, 1'b0, {1'b0, 2'b00, 13'h00D, 8'h0B});

    // the clock returns with the request still high, so the pattern is written again
    clock_present[0] = 1'b1;
    wait_transfers(first + 5);
    expect_transfer(SPI_CLOCK_PRESENT, first + 4, 1'b0, {1'b0, 2'b00, 13'h00D, 8'h0F});
    wait_pattern_active(2'b01);
    check(SPI_CLOCK_PRESENT, pattern_active === 2'b01, "pattern not written when the bit clock returned");

    // a command taken between two transfers waits for a training write that is due
    first = transfers;
    spi_command(1'b1, 1'b0, 13'h0300, 8'h30);
    while (spi_select_n[1] !== 1'b0)
      @(negedge clk);
    #3.3;
    pattern_request[1] = 1'b1;
    wait_transfers(first + 1);
    spi_command(1'b1, 1'b0, 13'h0301, 8'h31);
    wait_transfers(first + 3);
    expect_transfer(SPI_TRAINING, first, 1'b1, {1'b0, 2'b00, 13'h0300, 8'h30});
    expect_transfer(SPI_TRAINING, first + 1, 1'b1, {1'b0, 2'b00, 13'h00D, 8'h0F});
    expect_transfer(SPI_TRAINING, first + 2, 1'b1, {1'b0, 2'b00, 13'h0301, 8'h31});
    #3.3;
    pattern_request[1] = 1'b0;
    wait_transfers(first + 4);
    expect_transfer(SPI_SHADOW, first + 3, 1'b1, {1'b0, 2'b00, 13'h00D, 8'h05});
    wait_pattern_active(2'b01);

    // back-to-back training writes hold a command back for one write only
    clock_flapping = 1'b1;
    clock_present[0] = 1'b0;
    while (spi_select_n[0] !== 1'b0)
      @(negedge clk);
    first = transfers;
    spi_command(1'b1, 1'b0, 13'h0456, 8'h77);
    wait_transfers(first + 2);
    expect_transfer(SPI_WAIT, first, 1'b0, {1'b0, 2'b00, 13'h00D, 8'h0B});
    expect_transfer(SPI_WAIT, first + 1, 1'b1, {1'b0, 2'b00, 13'h0456, 8'h77});
    wait_transfers(first + 4);
    check(SPI_WAIT, transfers == first + 4, "training writes stopped while the bit clock flapped");
    spi_command(1'b1, 1'b0, 13'h0457, 8'h78);
    wait_transfers(first + 6);
    expect_transfer(SPI_WAIT, first + 5, 1'b1, {1'b0, 2'b00, 13'h0457, 8'h78});
    clock_flapping = 1'b0;
    #3.3;
    pattern_request[0] = 1'b0;
    clock_present[0] = 1'b1;
    repeat (1000) @(negedge clk);
    check(SPI_WAIT, pattern_active === 2'b00 && spi_select_n === 2'b11, "training writes go on after the flapping");
  endtask

  // array reset on the previous falling edge
  logic array_reset_before = 1'b0;

  always @(negedge clk)
    array_reset_before <= array_reset;

  function automatic bit reset_just_ended();
    return array_reset_before === 1'b1;
  endfunction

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
    #2ms;
    $display("FAIL timeout");
    report();
    $finish;
  end

endmodule
