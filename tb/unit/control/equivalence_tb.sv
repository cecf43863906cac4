module equivalence_tb;
  import ussuri_pkg::*;

  localparam int BEAM_START = FILTER_CYCLE + FILTER_LATENCY + DFT_LATENCY;

  logic clk = 1'b0;
  logic board_reset = 1'b1;
  logic extra_array_reset = 1'b0;
  logic power_on_reset;
  logic array_reset;
  logic array_reset_next;
  logic [4:0] reference_reset_request;
  logic [5:0] reset_request;

  always #5 clk = !clk;

  sync_reset power_on_synchronizer (.clk(clk), .reset_in(board_reset), .reset_out(power_on_reset));
  sync_reset_next array_reset_synchronizer (.clk(clk), .reset_in(board_reset || extra_array_reset ||
                                                             reference_reset_request[2]),
                                       .reset_out(array_reset), .reset_next(array_reset_next));

  // shared stimulus
  logic board_sync = 1'b0;
  logic request = 1'b0;
  logic write = 1'b0;
  logic [15:0] address = '0;
  logic [31:0] write_data = '0;
  logic [1:0] capture_locked = '0;
  logic [1:0] capture_aligned = '0;
  logic [1:0] phase_alarm = '0;
  logic [1:0] underrun = '0;
  logic [1:0] frame_lock_lost = '0;
  logic [1:0] clock_lost_event = '0;
  logic [ELEMENTS-1:0][15:0] pattern_errors = '0;
  logic output_aligned = 1'b0;
  logic output_underrun = 1'b0;
  logic frame_lost = 1'b0;

  // every output of the reference port list, one bundle per instance
  typedef struct packed {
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
    logic [4:0] reset_request;
  } outputs_t;

  outputs_t reference;
  outputs_t current;
  logic [1:0] weight_write_part;

  control_reference reference_control (
    .array_clk          (clk),
    .array_reset        (array_reset),
    .power_on_reset     (power_on_reset),
    .array_pll_locked   (1'b1),
    .board_sync         (board_sync),
    .register_request   (request),
    .register_write     (write),
    .register_address   (address),
    .register_write_data(write_data),
    .register_ready     (reference.ready),
    .register_read_valid(reference.read_valid),
    .register_read_data (reference.read_data),
    .epoch_set          (reference.epoch_set),
    .epoch_start        (reference.epoch_start),
    .sync_on_epoch      (reference.sync_on_epoch),
    .epoch_cycle        (reference.epoch_cycle),
    .filter_first       (reference.filter_first),
    .filter_tag         (reference.filter_tag),
    .sync_mismatch      (reference.sync_mismatch),
    .frame_bank         (reference.frame_bank),
    .frame_pointing     (reference.frame_pointing),
    .frame_shift        (reference.frame_shift),
    .activation_pending (reference.activation_pending),
    .weight_write       (reference.weight_write),
    .weight_bank        (reference.weight_bank),
    .weight_pointing    (reference.weight_pointing),
    .weight_subband     (reference.weight_subband),
    .weight_element     (reference.weight_element),
    .weight_i           (reference.weight_i),
    .weight_q           (reference.weight_q),
    .dc_enable          (reference.dc_enable),
    .pattern_enable     (reference.pattern_enable),
    .pattern_clear      (reference.pattern_clear),
    .align_delay        (reference.align_delay),
    .capture_phase      (reference.capture_phase),
    .sample_offset      (reference.sample_offset),
    .reset_request      (reference.reset_request),
    .capture_locked     (capture_locked),
    .capture_aligned    (capture_aligned),
    .phase_alarm        (phase_alarm),
    .underrun           (underrun),
    .frame_lock_lost    (frame_lock_lost),
    .clock_lost_event   (clock_lost_event),
    .edge_map           ({4'h3, 4'h6}),
    .recorded_edge_map  ({4'h9, 4'hC}),
    .loss_index         ({32'h0000_0B0B, 32'h0000_0A0A}),
    .join_index         ({32'h0000_1B1B, 32'h0000_1A1A}),
    .training_status    ({16'h8102, 16'h8101}),
    .pattern_errors     (pattern_errors),
    .output_aligned     (output_aligned),
    .output_underrun    (output_underrun),
    .frame_lost         (frame_lost)
  );

  assign reference_reset_request = reference.reset_request;

  /* verilator lint_off PINCONNECTEMPTY */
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
    .register_replay    (1'b0),
    .register_ready     (current.ready),
    .register_read_valid(current.read_valid),
    .register_read_data (current.read_data),
    .replay_command     (1'b0),
    .epoch_set          (current.epoch_set),
    .epoch_start        (current.epoch_start),
    .sync_on_epoch      (current.sync_on_epoch),
    .epoch_cycle        (current.epoch_cycle),
    .filter_first       (current.filter_first),
    .filter_tag         (current.filter_tag),
    .sync_mismatch      (current.sync_mismatch),
    .frame_bank         (current.frame_bank),
    .frame_pointing     (current.frame_pointing),
    .frame_shift        (current.frame_shift),
    .activation_pending (current.activation_pending),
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
    .weight_write       (current.weight_write),
    .weight_write_part  (weight_write_part),
    .weight_bank        (current.weight_bank),
    .weight_pointing    (current.weight_pointing),
    .weight_subband     (current.weight_subband),
    .weight_element     (current.weight_element),
    .weight_i           (current.weight_i),
    .weight_q           (current.weight_q),
    .dc_enable          (current.dc_enable),
    .pattern_enable     (current.pattern_enable),
    .pattern_clear      (current.pattern_clear),
    .align_delay        (current.align_delay),
    .capture_phase      (current.capture_phase),
    .sample_offset      (current.sample_offset),
    .capture_written    (),
    .reset_request      (reset_request),
    .spi_sclk           (),
    .spi_select_n       (),
    .spi_sdio_out       (),
    .spi_sdio_enable    (),
    .spi_sdio_in        (1'b0),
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
    .capture_locked     (capture_locked),
    .capture_aligned    (capture_aligned),
    .phase_alarm        (phase_alarm),
    .underrun           (underrun),
    .frame_lock_lost    (frame_lock_lost),
    .clock_lost_event   (clock_lost_event),
    .phase_crossed      (2'b00),
    .edge_map           ({4'h3, 4'h6}),
    .recorded_edge_map  ({4'h9, 4'hC}),
    .loss_index         ({32'h0000_0B0B, 32'h0000_0A0A}),
    .join_index         ({32'h0000_1B1B, 32'h0000_1A1A}),
    .training_status    ({16'h8102, 16'h8101}),
    .pattern_errors     (pattern_errors),
    .output_aligned     (output_aligned),
    .output_underrun    (output_underrun),
    .frame_lost         (frame_lost)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign current.reset_request = reset_request[4:0];

  // With +late_sync the reference takes the pulse from its i/o register and the
  // current control a cycle later, so the reference's epoch_start and
  // sync_on_epoch are compared a cycle late, and epoch_cycle is not compared in
  // the cycle of the current epoch_start, which still holds the old count.
  // filter_tag is compared only with filter_first, the only cycle the
  // filterbank reads it, because the current control may load it in S for a
  // frame start that the new epoch withdraws. That start stays on
  // filter_first in S + 1, where the filterbank drops it, so filter_first is
  // not compared in that cycle.
  bit late_sync = 1'b0;
  outputs_t compared;
  logic reference_start_previous = 1'b0;
  logic reference_on_epoch_previous = 1'b0;

  initial late_sync = $test$plusargs("late_sync");

  always @(posedge clk) begin
    reference_start_previous <= reference.epoch_start;
    reference_on_epoch_previous <= reference.sync_on_epoch;
  end

  // The current control takes an array reset into register_ready on the first
  // edge after its assertion, so ready is not compared in the cycle in which
  // the reset is asserted, and no request is made in that cycle. The weight
  // fields are compared only with a write, the only cycle the table reads them.
  logic array_reset_sampled = 1'b1;
  logic reset_fresh;

  always @(posedge clk)
    array_reset_sampled <= array_reset;

  assign reset_fresh = array_reset === 1'b1 && array_reset_sampled === 1'b0;

  // comparison on every falling edge
  longint cycles = 0;
  longint mismatches = 0;
  longint restarts = 0;
  longint restarts_on_decode = 0;
  longint boundaries = 0;
  longint filter_frames = 0;
  longint all_ones_reads = 0;
  int restart_phase [16];

  always @(negedge clk) begin
    cycles++;
    compared = reference;
    if (late_sync) begin
      compared.epoch_start = reference_start_previous;
      compared.sync_on_epoch = reference_on_epoch_previous;
      if (current.epoch_start === 1'b1) begin
        compared.epoch_cycle = current.epoch_cycle;
        compared.filter_first = current.filter_first;
      end
      if (reference.filter_first !== 1'b1)
        compared.filter_tag = current.filter_tag;
    end
    if (reset_fresh)
      compared.ready = current.ready;
    if (reference.weight_write == '0) begin
      compared.weight_bank = current.weight_bank;
      compared.weight_pointing = current.weight_pointing;
      compared.weight_subband = current.weight_subband;
      compared.weight_element = current.weight_element;
      compared.weight_i = current.weight_i;
      compared.weight_q = current.weight_q;
    end
    if (current !== compared || reset_request[5] !== 1'b0 ||
        (current.weight_write != '0 && weight_write_part !== 2'b11)) begin
      if (mismatches < 5)
        $display("FAIL lockstep: outputs differ at cycle %0d (epoch_cycle %0d)\n  reference %h\n  current   %h",
                 cycles, reference.epoch_cycle, compared, current);
      mismatches++;
    end
    if (reference.epoch_start === 1'b1) begin
      restarts++;
      restart_phase[reference.epoch_cycle[3:0]]++;
      // the old epoch had a filterbank or beamformer frame start due in the next cycle
      if (reference.epoch_set === 1'b1 && reference.epoch_cycle >= 48'(FILTER_CYCLE - 1) &&
          (reference.epoch_cycle[3:0] == 4'((FILTER_CYCLE - 1) % 16) ||
           reference.epoch_cycle[3:0] == 4'((BEAM_START - 1) % 16)))
        restarts_on_decode++;
    end
    if (reference.filter_first === 1'b1)
      filter_frames++;
    if (reference.read_valid === 1'b1 && reference.read_data === 32'hFFFF_FFFF)
      all_ones_reads++;
  end

  // bank changes seen
  logic last_bank = 1'b0;

  always @(negedge clk) begin
    if (reference.frame_bank !== last_bank)
      boundaries++;
    last_bank = reference.frame_bank;
  end

  // register traffic: random accesses to every register of the reference map
  localparam int ADDRESSES = 14;
  logic [15:0] address_pool [ADDRESSES] = '{16'h001, 16'h002, 16'h003, 16'h004, 16'h008, 16'h009, 16'h00A,
                                            16'h010, 16'h023, 16'h02B, 16'h030, 16'h031, 16'h032, 16'h033};

  task automatic random_access;
    int pick;
    pick = $urandom_range(ADDRESSES - 1);
    request = 1'b1;
    address = address_pool[pick];
    write = $urandom_range(1);
    write_data = $urandom;
    case (address)
      16'h001: write_data[0] = ($urandom_range(3) == 0);
      // array resets only now and then, and never the other domains' bits beyond the reference's five
      16'h004: write_data = ($urandom_range(15) == 0) ? 32'h4 : {27'd0, 5'(write_data & 32'h1B)};
      16'h030: write_data[14] = $urandom_range(1);
      default: ;
    endcase
  endtask

  longint total_cycles = 2_000_000;
  logic [31:0] refused_from;

  initial begin
    int gap;
    int sync_gap;
    if ($value$plusargs("cycles=%d", total_cycles))
      $display("running %0d cycles", total_cycles);
    repeat (4) @(negedge clk);
    board_reset = 1'b0;

    fork
      // sync pulses: mostly on frame boundaries, otherwise anywhere, lengths 1 to 3
      forever begin
        sync_gap = $urandom_range(3) == 0 ? $urandom_range(1, 40) : 16 * $urandom_range(1, 12) - 1;
        repeat (sync_gap) @(negedge clk);
        board_sync = 1'b1;
        repeat ($urandom_range(1, 3)) @(negedge clk);
        board_sync = 1'b0;
      end
      forever begin
        gap = $urandom_range(0, 6);
        // the current control counts a WEIGHT_Q refusal at the table a cycle
        // after the reference, where an EVENTS write of the next cycle would
        // meet it, so the next access is kept a cycle away
        if (write && address == 16'h032 && gap == 0)
          gap = 1;
        repeat (gap) @(negedge clk);
        #0.001;
        if (!reset_fresh)
          random_access();
        @(negedge clk);
        request = 1'b0;
      end
      forever begin
        @(negedge clk);
        capture_locked = 2'($urandom);
        capture_aligned = 2'($urandom);
        phase_alarm = 2'($urandom);
        underrun = $urandom_range(31) == 0 ? 2'($urandom) : 2'b00;
        frame_lock_lost = $urandom_range(63) == 0 ? 2'($urandom) : 2'b00;
        clock_lost_event = $urandom_range(63) == 0 ? 2'($urandom) : 2'b00;
        output_aligned = $urandom_range(1);
        output_underrun = $urandom_range(63) == 0;
        frame_lost = $urandom_range(7) == 0;
        pattern_errors[$urandom_range(ELEMENTS - 1)] = 16'($urandom);
        if ($urandom_range(20000) == 0) begin
          extra_array_reset = 1'b1;
          repeat ($urandom_range(1, 4)) @(negedge clk);
          extra_array_reset = 1'b0;
        end
        if ($urandom_range(200000) == 0) begin
          board_reset = 1'b1;
          repeat (3) @(negedge clk);
          board_reset = 1'b0;
        end
      end
    join_none

    // +refused_from=N starts both refusal counts at N after the first reset,
    // so that a run reaches the saturation of WEIGHT_REFUSED
    if ($value$plusargs("refused_from=%h", refused_from)) begin
      wait (power_on_reset === 1'b0);
      @(negedge clk);
      reference_control.weight_refused_count = refused_from;
      dut.weight_refused_count = refused_from;
    end

    wait (cycles >= total_cycles);
    $display("%0d cycles, %0d epoch starts (%0d with a frame start of the old epoch due next), %0d bank changes, %0d filterbank frames",
             cycles, restarts, restarts_on_decode, boundaries, filter_frames);
    $display("%0d reads returned all ones", all_ones_reads);
    for (int p = 0; p < 16; p++)
      $display("epoch starts at old epoch_cycle phase %0d: %0d", p, restart_phase[p]);
    if (mismatches == 0 && restarts_on_decode > 0 && boundaries > 0 && filter_frames > 0) begin
      $display("PASS lockstep (%0d cycles)", cycles);
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL lockstep: %0d cycles differ, %0d restarts on a decode, %0d bank changes", mismatches,
               restarts_on_decode, boundaries);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
