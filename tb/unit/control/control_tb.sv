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
    CHECKS
  } check_t;

  string check_name [CHECKS] = '{
    "reset_values", "no_unknown_output", "epoch", "schedule", "sync_on_epoch", "sync_mismatch", "resync",
    "read_latency", "weight_write", "weight_refusal", "activation", "reset_pulse", "ready_in_reset",
    "config_kept", "first_cycle_after_reset", "pattern_clear", "power_on_reset"};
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
  logic [4:0] reset_request;

  always #5 clk = !clk;

  sync_reset power_on_synchronizer (.clk(clk), .reset_in(board_reset), .reset_out(power_on_reset));
  sync_reset array_reset_synchronizer (.clk(clk), .reset_in(board_reset || extra_array_reset || reset_request[2]),
                                       .reset_out(array_reset));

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
  logic [ELEMENTS-1:0][15:0] pattern_errors;
  logic frame_lost = 1'b0;

  for (genvar e = 0; e < ELEMENTS; e++) begin : errors
    assign pattern_errors[e] = 16'h0100 + 16'(e);
  end

  control dut (
    .array_clk          (clk),
    .array_reset        (array_reset),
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
    .weight_write       (weight_write),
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
    .reset_request      (reset_request),
    .capture_locked     (2'b11),
    .capture_aligned    (2'b01),
    .phase_alarm        (2'b10),
    .underrun           (2'b00),
    .frame_lock_lost    (2'b00),
    .clock_lost_event   (2'b00),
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
  int filter_frames = 0;
  int bank_changes = 0;

  assign beam_boundary = epoch_set && epoch_cycle >= 48'(BEAM_START) && epoch_cycle[3:0] == 4'(BEAM_START % 16);

  always @(negedge clk) begin
    if (array_reset === 1'b1 || power_on_reset === 1'b1) begin
      expected_set = 1'b0;
      expected_cycle = 0;
      check(SCHEDULE, epoch_set === 1'b0 && filter_first === 1'b0, "epoch or filter_first during reset");
    end else begin
      check(SCHEDULE, epoch_set === expected_set, "epoch_set");
      if (expected_set)
        check(SCHEDULE, epoch_cycle === 48'(expected_cycle),
              $sformatf("epoch_cycle %0d, expected %0d", epoch_cycle, expected_cycle));
      check(SCHEDULE, filter_first === (expected_set && expected_cycle >= FILTER_CYCLE &&
                                        (expected_cycle - FILTER_CYCLE) % 16 == 0),
            $sformatf("filter_first %b at epoch_cycle %0d", filter_first, expected_cycle));
      if (filter_first === 1'b1) begin
        check(SCHEDULE, filter_tag.timestamp === 48'(expected_cycle - FILTER_CYCLE) && filter_tag.idle === 1'b0,
              $sformatf("timestamp %0d at epoch_cycle %0d", filter_tag.timestamp, expected_cycle));
        held_timestamp = filter_tag.timestamp;
        filter_frames++;
      end else if (expected_set && expected_cycle > FILTER_CYCLE)
        check(SCHEDULE, filter_tag.timestamp === held_timestamp, "tag not held between frames");
      if (epoch_start === 1'b1) begin
        expected_set = 1'b1;
        expected_cycle = 0;
      end else if (expected_set)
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
        check(ACTIVATION, last_beam_boundary === 1'b1, "activation_pending cleared off a boundary");
    end
    last_frame_bank = frame_bank;
    last_pending = activation_pending;
    last_beam_boundary = beam_boundary;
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
               align_delay, capture_phase, sample_offset, reset_request}) !== 1'bx,
            "unknown output");
  end

  // register access; the request is changed on falling edges and held until taken
  task automatic access(input bit is_write, input logic [15:0] where, input logic [31:0] data,
                        output logic [31:0] value);
    @(negedge clk);
    request = 1'b1;
    write = is_write;
    address = where;
    write_data = data;
    while (ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    request = 1'b0;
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

    // first sync sets the epoch on the cycle the i/o register shows it
    @(negedge clk);
    board_sync = 1'b1;
    check(EPOCH, epoch_start === 1'b0 && sync_on_epoch === 1'b0, "epoch_start before the i/o register");
    @(negedge clk);
    board_sync = 1'b0;
    check(EPOCH, epoch_start === 1'b1 && sync_on_epoch === 1'b1 && epoch_set === 1'b0, "no epoch_start in S");
    @(negedge clk);
    check(EPOCH, epoch_start === 1'b0 && epoch_set === 1'b1 && epoch_cycle === 48'd0, "epoch_cycle not 0 after S");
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
    check(SYNC_ON_EPOCH, sync_on_epoch === 1'b1 && epoch_start === 1'b0 && epoch_cycle[3:0] === 4'hF,
          "sync on the epoch not accepted");
    @(negedge clk);
    check(SYNC_ON_EPOCH, sync_on_epoch === 1'b0 && sync_mismatch === 1'b0, "long pulse seen twice");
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
    check(RESYNC, epoch_start === 1'b1 && sync_on_epoch === 1'b1, "resync pulse did not set the epoch");
    @(negedge clk);
    check(RESYNC, epoch_cycle === 48'd0 && sync_mismatch === 1'b0, "resync did not restart epoch_cycle");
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
    report();
    $finish;
  end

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
