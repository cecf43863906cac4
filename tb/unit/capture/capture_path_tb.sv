`timescale 1ps/1ps

// Release check of one converter's stream against the epoch, with the
// LOSS and JOIN indices modelled alongside the crossing.
module release_monitor
  import ussuri_pkg::*;
#(
  parameter int CONVERTER = 0
) (
  input logic             array_clk,
  input logic [3:0][11:0] sample,
  input logic             sample_valid,
  input logic [31:0]      epoch_cycle,
  input longint           epoch_origin,
  input logic             epoch_start,
  input logic             array_reset,
  input logic [31:0]      loss_index,
  input logic [31:0]      join_index
);

  int value_errors = 0;
  int index_errors = 0;
  int early_releases = 0;
  longint valid_count = 0;
  int joins = 0;
  int losses = 0;
  longint last_join = -1;
  longint last_loss = -1;
  longint last_join_time = 0;
  bit valid_now = 1'b0;

  bit pending = 1'b0;
  bit tracking = 1'b0;
  bit previous_valid = 1'b0;
  logic [31:0] expected_loss = '0;
  logic [31:0] expected_join = '0;

  // state before the last cycle, put back on epoch_start
  bit previous_valid_before = 1'b0;
  logic [31:0] loss_before = '0;
  logic [31:0] join_before = '0;
  int joins_before = 0;
  int losses_before = 0;
  longint last_join_before = -1;
  longint last_loss_before = -1;
  longint last_join_time_before = 0;

  always @(negedge array_clk) begin
    longint n;
    longint index;
    bit start;
    n = longint'(epoch_cycle) - RELEASE_CYCLE;
    index = epoch_origin + n;
    valid_now = sample_valid;

    // The crossing learns of the sync cycle S only in S + 1, so whatever S
    // recorded for the old epoch is undone here and LOSS and JOIN read as
    // they did before S.
    if (!array_reset && epoch_start) begin
      previous_valid = previous_valid_before;
      expected_loss = loss_before;
      expected_join = join_before;
      joins = joins_before;
      losses = losses_before;
      last_join = last_join_before;
      last_loss = last_loss_before;
      last_join_time = last_join_time_before;
    end
    previous_valid_before = previous_valid;
    loss_before = expected_loss;
    join_before = expected_join;
    joins_before = joins;
    losses_before = losses;
    last_join_before = last_join;
    last_loss_before = last_loss;
    last_join_time_before = last_join_time;

    if (array_reset) begin
      pending = 1'b0;
      tracking = 1'b0;
      previous_valid = 1'b0;
      expected_loss = '0;
      expected_join = '0;
    end else if (loss_index !== expected_loss || join_index !== expected_join) begin
      if (index_errors < 10)
        $display("%0t converter %0d: LOSS %0d JOIN %0d, expected %0d %0d", $time, CONVERTER,
                 loss_index, join_index, expected_loss, expected_join);
      index_errors++;
    end

    if (sample_valid) begin
      valid_count++;
      for (int element = 0; element < 4; element++)
        if (sample[element] !== capture_tb_pkg::sample_value(CONVERTER, element, index)) begin
          if (value_errors < 10)
            $display("%0t converter %0d element %0d: epoch_cycle %0d released %0d, expected sample %0d (%0d)",
                     $time, CONVERTER, element, epoch_cycle, sample[element], index,
                     capture_tb_pkg::sample_value(CONVERTER, element, index));
          value_errors++;
        end
    end

    start = pending && epoch_cycle == RELEASE_CYCLE;
    if (!array_reset && pending && !start && sample_valid) begin
      if (early_releases < 10)
        $display("%0t converter %0d: release at epoch_cycle %0d, before sample 0", $time, CONVERTER,
                 epoch_cycle);
      early_releases++;
    end
    if (array_reset)
      ;
    else if (epoch_start) begin
      pending = 1'b1;
      tracking = 1'b0;
    end else if (start) begin
      pending = 1'b0;
      tracking = 1'b1;
    end
    // both indices restart in the new epoch's numbering at its first release
    if (!epoch_start && start) begin
      expected_loss = '0;
      expected_join = '0;
      if (sample_valid) begin
        joins++;
        last_join = 0;
        last_join_time = $time;
      end else if (previous_valid) begin
        losses++;
        last_loss = 0;
      end
      previous_valid = sample_valid;
    end else if (!epoch_start && tracking) begin
      if (sample_valid && !previous_valid) begin
        expected_join = 32'(n);
        joins++;
        last_join = n;
        last_join_time = $time;
      end
      if (!sample_valid && previous_valid) begin
        expected_loss = 32'(n);
        losses++;
        last_loss = n;
      end
      previous_valid = sample_valid;
    end
  end

endmodule

module capture_path_tb
  import ussuri_pkg::*;
#(
  parameter bit FULL_SIZE = 1'b0,
  parameter bit LANE_TRAINING = 1'b1
);

  localparam int SETTLE = FULL_SIZE ? 16 : 12;
  localparam int DWELL = LANE_TRAINING ? 104 : FULL_SIZE ? 128 : 8;
  localparam int LOCK = FULL_SIZE ? 1024 : 64;
  localparam int PATTERN_SETTLE = FULL_SIZE ? 256 : 32;
  localparam int PATTERN_TIMEOUT = FULL_SIZE ? 2048 : 1024;
  localparam int VERIFY = FULL_SIZE ? 128 : 32;
  // request synchronizer and one 24-bit transfer at 12.5 MHz
  localparam longint RESPONSE_PS = 2_100_000;
  localparam longint SYNC_PERIOD = 256;
  localparam logic [4:0] PROBE_OFFSET = 5'd8;

  int passed = 0;
  int failed = 0;
  bit measure_edges = 1'b0;

  function automatic string bin_ranges(bit [99:0] occupied);
    string text;
    text = "";
    for (int index = 0; index < 100; index++)
      if (occupied[index] && (index == 0 || !occupied[index-1]))
        text = {text, $sformatf(" %0d", index * 100)};
      else if (!occupied[index] && index > 0 && occupied[index-1])
        text = {text, $sformatf("..%0d ps", index * 100)};
    if (occupied[99])
      text = {text, "..10000 ps"};
    return text;
  endfunction

  task automatic check(bit condition, string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // clocks: array_clk rises at every multiple of 10 ns, array_clk_90 2.5 ns later
  logic array_clk = 1'b1;
  logic array_clk_90 = 1'b0;

  initial forever #5000 array_clk = ~array_clk;
  initial begin
    #2500;
    forever begin
      array_clk_90 = ~array_clk_90;
      #5000;
    end
  end

  // resets rise at 1 ns so that four-state simulators see an edge
  logic power_on_reset = 1'b0;
  logic array_reset = 1'b0;

  initial begin
    #1000;
    power_on_reset = 1'b1;
    array_reset = 1'b1;
  end

  // control stand-in: board sync, epoch and epoch_cycle
  // The sync cycle S is decided here but shown only in S + 1, as the fabric
  // sync register in control does. epoch_cycle keeps the old count in S + 1,
  // reads 1 in S + 2 and stands still without an epoch.
  longint sync_phase = 150;
  bit resync_request = 1'b0;
  bit epoch_set = 1'b0;
  bit start_due = 1'b0;
  bit on_epoch_due = 1'b0;
  longint epoch_sync = 0;
  longint epoch_origin = 0;
  int sync_mismatches = 0;
  logic epoch_start = 1'b0;
  logic sync_on_epoch = 1'b0;
  logic [47:0] epoch_cycle = '0;
  bit extra_sync = 1'b0;
  bit extra_sync_taken = 1'b0;

  always @(posedge array_clk) begin
    longint cycle;
    bit sync;
    cycle = $time / 10000;
    sync = cycle >= sync_phase && (cycle - sync_phase) % SYNC_PERIOD == 0 || extra_sync;
    extra_sync_taken = extra_sync;
    if (extra_sync)
      sync_phase = cycle;
    extra_sync = 1'b0;

    if (array_reset) begin
      epoch_cycle <= '0;
    end else if (epoch_start) begin
      epoch_cycle <= 48'd1;
      epoch_origin = epoch_sync;
    end else if (epoch_set)
      epoch_cycle <= epoch_cycle + 1'b1;
    epoch_set = !array_reset && (epoch_set || epoch_start);

    epoch_start <= start_due;
    sync_on_epoch <= on_epoch_due;
    start_due = 1'b0;
    on_epoch_due = 1'b0;
    if (!array_reset && sync) begin
      if (!epoch_set || resync_request) begin
        resync_request = 1'b0;
        epoch_sync = cycle;
        start_due = 1'b1;
        on_epoch_due = 1'b1;
      end else if ((cycle - epoch_sync) % 16 == 0)
        on_epoch_due = 1'b1;
      else
        sync_mismatches++;
    end
  end

  // two converters, each with its supervisor, port, crossing and four probes
  logic [1:0] retrain_request = '0;
  logic [1:0] aligned;
  logic [1:0] phase_alarm;
  logic [1:0] underrun;
  logic [1:0] frame_lock_lost;
  logic [1:0] clock_lost_event;
  logic [1:0] port_locked;
  int underruns [2] = '{0, 0};
  int frame_losses [2] = '{0, 0};
  int clock_losses [2] = '{0, 0};
  int alarm_cycles [2] = '{0, 0};
  int pattern_while_locked [2] = '{0, 0};
  logic [1:0][1:0] pinned_phase = {CAPTURE_PHASE_B, CAPTURE_PHASE_A};
  logic [1:0][4:0] pinned_offset = {SAMPLE_OFFSET_B, SAMPLE_OFFSET_A};

  for (genvar converter_index = 0; converter_index < 2; converter_index++) begin : converter
    logic dco;
    logic fco;
    logic [7:0] lane;
    logic capture_reset_request;
    logic edge_clock_stop;
    logic divider_reset;
    logic gearing_reset;
    logic clock_lost;
    logic capture_clk;
    logic capture_reset;
    logic clock_toggle;
    logic write;
    logic [3:0][11:0] write_sample;
    logic write_frame_ok;
    logic write_locked;
    logic [14:0] write_training_status;
    logic restart_request;
    logic [3:0][11:0] sample;
    logic sample_valid;
    logic locked;
    logic [3:0] edge_map;
    logic [3:0] recorded_edge_map;
    logic [31:0] loss_index;
    logic [31:0] join_index;
    logic [15:0] training_status;
    logic        phase_crossed;
    logic pattern_request;
    logic pattern_active = 1'b0;
    int ignore_requests = 0;
    int pattern_writes = 0;

    // Stand-in for control's SPI engine and the converter's test pattern
    // register. A request ignored here is acknowledged while the converter
    // keeps sending normal samples.
    initial forever begin
      @(posedge pattern_request);
      #(RESPONSE_PS);
      pattern_writes++;
      if (ignore_requests > 0)
        ignore_requests--;
      else
        stimulus.pattern_on = 1'b1;
      pattern_active = 1'b1;
      wait (!pattern_request);
      #(RESPONSE_PS);
      pattern_writes++;
      stimulus.pattern_on = 1'b0;
      pattern_active = 1'b0;
    end

    converter_stimulus #(.CONVERTER(converter_index)) stimulus (
      .dco (dco),
      .fco (fco),
      .lane(lane)
    );

    clock_supervisor supervisor (
      .array_clk            (array_clk),
      .reset                (power_on_reset),
      .clock_toggle         (clock_toggle),
      .retrain_request      (retrain_request[converter_index]),
      .restart_request      (restart_request),
      .capture_reset_request(capture_reset_request),
      .edge_clock_stop      (edge_clock_stop),
      .divider_reset        (divider_reset),
      .gearing_reset        (gearing_reset),
      .clock_lost           (clock_lost),
      .clock_lost_event     (clock_lost_event[converter_index])
    );

    converter_port #(
      .SETTLE_CYCLES      (SETTLE),
      .SWEEP_DWELL        (DWELL),
      .LOCK_DWELL         (LOCK),
      .LANE_TRAINING      (LANE_TRAINING),
      .PATTERN_TIMEOUT    (PATTERN_TIMEOUT),
      .PATTERN_SETTLE     (PATTERN_SETTLE),
      .VERIFY_SAMPLES     (VERIFY),
      .SEPARATE_FRAME_EDGE(converter_index == 1)
    ) port (
      .dco                  (dco),
      .fco                  (fco),
      .lane                 (lane),
      .edge_clock_stop      (edge_clock_stop),
      .divider_reset        (divider_reset),
      .gearing_reset        (gearing_reset),
      .capture_reset_request(capture_reset_request),
      .power_on_reset       (power_on_reset),
      .pattern_active       (pattern_active),
      .pattern_request      (pattern_request),
      .capture_clk          (capture_clk),
      .capture_reset        (capture_reset),
      .clock_toggle         (clock_toggle),
      .write                (write),
      .write_sample         (write_sample),
      .write_frame_ok       (write_frame_ok),
      .locked               (write_locked),
      .training_status      (write_training_status),
      .restart_request      (restart_request)
    );

    capture_crossing crossing (
      .capture_clk          (capture_clk),
      .write_reset          (capture_reset),
      .write                (write),
      .write_sample         (write_sample),
      .write_frame_ok       (write_frame_ok),
      .write_locked         (write_locked),
      .write_training_status(write_training_status),
      .array_clk            (array_clk),
      .array_clk_90         (array_clk_90),
      .array_reset          (array_reset),
      .power_on_reset       (power_on_reset),
      .capture_phase        (pinned_phase[converter_index]),
      .sample_offset        (pinned_offset[converter_index]),
      .capture_written      (1'b0),
      .epoch_start          (epoch_start),
      .sync_on_epoch        (sync_on_epoch),
      .epoch_cycle          (epoch_cycle[31:0]),
      .sample               (sample),
      .sample_valid         (sample_valid),
      .locked               (locked),
      .aligned              (aligned[converter_index]),
      .underrun             (underrun[converter_index]),
      .frame_lock_lost      (frame_lock_lost[converter_index]),
      .phase_alarm          (phase_alarm[converter_index]),
      .edge_map             (edge_map),
      .recorded_edge_map    (recorded_edge_map),
      .loss_index           (loss_index),
      .join_index           (join_index),
      .training_status      (training_status),
      .phase_crossed        (phase_crossed)
    );

    release_monitor #(.CONVERTER(converter_index)) monitor (
      .array_clk   (array_clk),
      .sample      (sample),
      .sample_valid(sample_valid),
      .epoch_cycle (epoch_cycle[31:0]),
      .epoch_origin(epoch_origin),
      .epoch_start (epoch_start),
      .array_reset (array_reset),
      .loss_index  (loss_index),
      .join_index  (join_index)
    );

    assign port_locked[converter_index] = write_locked;

    // probes: every phase at a fixed offset, to measure the true offset
    for (genvar phase = 0; phase < 4; phase++) begin : probe
      logic [3:0][11:0] probe_sample;
      logic probe_valid;
      logic probe_previous = 1'b0;
      int minimum = 99;
      int maximum = -99;

      /* verilator lint_off PINCONNECTEMPTY */
      capture_crossing probe_crossing (
        .capture_clk          (capture_clk),
        .write_reset          (capture_reset),
        .write                (write),
        .write_sample         (write_sample),
        .write_frame_ok       (write_frame_ok),
        .write_locked         (write_locked),
        .write_training_status(write_training_status),
        .array_clk            (array_clk),
        .array_clk_90         (array_clk_90),
        .array_reset          (array_reset),
        .power_on_reset       (power_on_reset),
        .capture_phase        (2'(phase)),
        .sample_offset        (PROBE_OFFSET),
        .capture_written      (1'b0),
        .epoch_start          (epoch_start),
        .sync_on_epoch        (sync_on_epoch),
        .epoch_cycle          (epoch_cycle[31:0]),
        .sample               (probe_sample),
        .sample_valid         (probe_valid),
        .locked               (),
        .aligned              (),
        .underrun             (),
        .frame_lock_lost      (),
        .phase_alarm          (),
        .edge_map             (),
        .recorded_edge_map    (),
        .loss_index           (),
        .join_index           (),
        .training_status      (),
        .phase_crossed        ()
      );
      /* verilator lint_on PINCONNECTEMPTY */

      always @(negedge array_clk) begin
        int released;
        int expected;
        int offset;
        if (probe_valid && !probe_previous) begin
          released = capture_tb_pkg::sample_index(converter_index, probe_sample[0]);
          expected = int'((epoch_origin + longint'(epoch_cycle[31:0]) - RELEASE_CYCLE) % 4096);
          offset = int'(PROBE_OFFSET) + (expected - released + 6 * 4096 + 2048) % 4096 - 2048;
          $display("%0t probe converter %0d phase %0d: true offset %0d", $time, converter_index,
                   phase, offset);
          if (offset < minimum)
            minimum = offset;
          if (offset > maximum)
            maximum = offset;
        end
        probe_previous = probe_valid;
      end
    end

    // write edge positions within the array cycle at the nominal tpd, 100 ps bins
    bit [99:0] edge_bins = '0;
    always @(crossing.write_gray)
      if (!crossing.write_hold && locked && measure_edges)
        edge_bins[($time % 10000) / 100] = 1'b1;

    // divider phase against the sample grid at each lock
    bit [1:0] phases_seen = '0;
    real clock_seen = 0.0;
    always @(posedge capture_clk)
      clock_seen = $realtime;
    always @(posedge write_locked) begin
      real position;
      int phase_index;
      position = (clock_seen - 80000.0 - stimulus.tpd_ps - 10000.0 / 12.0) / (10000.0 / 3.0);
      phase_index = int'($floor(position + 0.5));
      phases_seen[((phase_index % 2) + 2) % 2] = 1'b1;
      $display("%0t converter %0d locked: frame clock tap %0d, lane taps %0d %0d %0d %0d %0d %0d %0d %0d, slips %0d, pass %0d, frame offset %0d, divider phase %0d",
               $time, converter_index, write_training_status[6:0],
               port.training.lane_centre[0], port.training.lane_centre[1], port.training.lane_centre[2],
               port.training.lane_centre[3], port.training.lane_centre[4], port.training.lane_centre[5],
               port.training.lane_centre[6], port.training.lane_centre[7], write_training_status[10:8],
               write_training_status[12:11], port.training.frame_offset, ((phase_index % 2) + 2) % 2);
    end
  end

  always @(posedge array_clk) begin
    for (int index = 0; index < 2; index++) begin
      if (underrun[index])
        underruns[index]++;
      if (frame_lock_lost[index])
        frame_losses[index]++;
      if (clock_lost_event[index])
        clock_losses[index]++;
      if (phase_alarm[index])
        alarm_cycles[index]++;
    end
    if (converter[0].write_locked && converter[0].stimulus.pattern_on)
      pattern_while_locked[0]++;
    if (converter[1].write_locked && converter[1].stimulus.pattern_on)
      pattern_while_locked[1]++;
  end

  // scenario tasks
  task automatic cycles(int count);
    repeat (count) @(posedge array_clk);
  endtask

  task automatic wait_valid(int converter_index, int limit, output bit ok);
    ok = 1'b0;
    for (int count = 0; count < limit; count++) begin
      @(negedge array_clk);
      if ((converter_index == 0 ? converter[0].monitor.valid_now : converter[1].monitor.valid_now)) begin
        ok = 1'b1;
        break;
      end
    end
  endtask

  function automatic int value_errors;
    return converter[0].monitor.value_errors + converter[1].monitor.value_errors +
           converter[0].monitor.index_errors + converter[1].monitor.index_errors;
  endfunction

  function automatic int losses(int converter_index);
    return converter_index == 0 ? converter[0].monitor.losses : converter[1].monitor.losses;
  endfunction

  function automatic longint last_join(int converter_index);
    return converter_index == 0 ? converter[0].monitor.last_join : converter[1].monitor.last_join;
  endfunction

  task automatic drift(int converter_index, int target_ps);
    int now;
    now = converter_index == 0 ? converter[0].stimulus.tpd_ps : converter[1].stimulus.tpd_ps;
    while (now != target_ps) begin
      now += target_ps > now ? 5 : -5;
      if (converter_index == 0)
        converter[0].stimulus.tpd_ps = now;
      else
        converter[1].stimulus.tpd_ps = now;
      cycles(1);
    end
  endtask

  task automatic steady(string name, int count);
    int errors_before;
    int losses_before [2];
    int underruns_before [2];
    errors_before = value_errors();
    losses_before[0] = losses(0);
    losses_before[1] = losses(1);
    underruns_before[0] = underruns[0];
    underruns_before[1] = underruns[1];
    cycles(count);
    if (value_errors() != errors_before || losses(0) != losses_before[0] || losses(1) != losses_before[1] ||
        underruns[0] != underruns_before[0] || underruns[1] != underruns_before[1] ||
        !converter[0].monitor.valid_now || !converter[1].monitor.valid_now)
      $display("%0t %s: errors %0d, losses %0d %0d, underruns %0d %0d, valid %0d %0d", $time, name,
               value_errors() - errors_before, losses(0) - losses_before[0], losses(1) - losses_before[1],
               underruns[0] - underruns_before[0], underruns[1] - underruns_before[1],
               converter[0].monitor.valid_now, converter[1].monitor.valid_now);
    check(value_errors() == errors_before && losses(0) == losses_before[0] &&
          losses(1) == losses_before[1] && underruns[0] == underruns_before[0] &&
          underruns[1] == underruns_before[1] &&
          converter[0].monitor.valid_now && converter[1].monitor.valid_now, name);
  endtask

  int tpd_a;
  int tpd_b;
  int seed;
  int divider_mode;
  int skew_limit;
  int skew_mode;
  int eye_closure;
  int frame_shift;
  string scenario;
  longint started;
  longint lock_time [2];
  bit ok;
  bit ok_b;

  // training status as the crossing reports it
  function automatic logic [15:0] training(int converter_index);
    return converter_index == 0 ? converter[0].training_status : converter[1].training_status;
  endfunction

  task automatic power_on;
    #95000;
    power_on_reset = 1'b0;
    array_reset = 1'b0;
    started = $time;
    fork
      begin
        @(posedge port_locked[0]);
        lock_time[0] = $time;
      end
      begin
        @(posedge port_locked[1]);
        lock_time[1] = $time;
      end
    join
    $display("training: converter A locked %0d ns, B %0d ns after power-on reset",
             (lock_time[0] - started) / 1000, (lock_time[1] - started) / 1000);
  endtask

  task automatic aligned_after_power_on;
    wait_valid(0, 4000, ok);
    wait_valid(1, 4000, ok_b);
    check(ok && ok_b, "both converters aligned after power-on");
  endtask

  // retrains, drifts, resyncs and resets, each followed by a bit-exact check
  task automatic main_scenario;
    power_on();
    aligned_after_power_on();
    measure_edges = 1'b1;
    steady("sample n released on RELEASE_CYCLE + n after power-on", 3000);
    measure_edges = 1'b0;
    check(converter[0].monitor.last_join % 16 == 0 && converter[1].monitor.last_join % 16 == 0,
          "first joins on a sync sample");

    // drift within the assumed +-0.5 ns
    fork
      begin
        drift(0, 4500);
        drift(0, 3500);
        drift(0, tpd_a);
      end
      begin
        drift(1, 6000);
        drift(1, 7000);
        drift(1, tpd_b);
      end
    join
    steady("drift over the assumed +-0.5 ns: no slip", 500);
    check(alarm_cycles[0] == 0 && alarm_cycles[1] == 0, "no phase alarm within the assumed drift");

    // bit clock of A stopped for 3 us
    converter[0].stimulus.dco_running = 1'b0;
    cycles(300);
    check(clock_losses[0] == 1 && clock_losses[1] == 0, "bit clock loss detected on A only");
    check(converter[1].monitor.losses == 0 && converter[1].monitor.valid_now,
          "B keeps flowing while A is lost");
    converter[0].stimulus.dco_running = 1'b1;
    wait_valid(0, 20000, ok);
    check(ok && converter[1].monitor.losses == 0, "A rejoins after the bit clock returns, B undisturbed");
    check(converter[0].monitor.last_join % 16 == 0, "A rejoins on a sync sample");
    steady("sample n released on RELEASE_CYCLE + n after a bit clock loss", 2000);

    // frame clock error on B
    converter[1].stimulus.corrupt_sample = ($time - 80000 - converter[1].stimulus.tpd_ps) / 10000 + 20;
    cycles(60);
    check(frame_losses[1] == 1 && frame_losses[0] == 0, "frame lock loss detected on B only");
    check(!converter[1].monitor.valid_now && converter[0].monitor.losses == 1,
          "B invalid after a frame clock error, A undisturbed");
    wait_valid(1, 20000, ok);
    check(ok, "B rejoins after retraining");
    steady("sample n released on RELEASE_CYCLE + n after a frame lock loss", 2000);

    // capture resets from the register, for both divider phases
    for (int round = 0; round < 2; round++) begin
      retrain_request = round % 2 == 0 ? 2'b01 : 2'b11;
      cycles(16);
      retrain_request = '0;
      wait_valid(0, 20000, ok);
      wait_valid(1, 20000, ok_b);
      check(ok && ok_b, $sformatf("rejoin after capture reset %0d", round));
      steady($sformatf("sample n released on RELEASE_CYCLE + n after capture reset %0d", round), 600);
    end

    // phase alarm: A drifts 2.2 ns late, an edge enters the quarter next to its phase
    drift(0, tpd_a + 2200);
    cycles(300);
    check(alarm_cycles[0] > 0, "phase alarm raised when an edge nears the held phase");
    check(converter[0].monitor.valid_now && value_errors() == 0, "no slip at 2.2 ns of drift");
    drift(0, tpd_a);
    cycles(300);
    check(!phase_alarm[0], "phase alarm clears when the edge moves back");

    // resync onto a sync pulse five samples later
    resync_request = 1'b1;
    sync_phase = sync_phase + 5;
    wait (epoch_start);
    cycles(RELEASE_CYCLE + 4);
    wait_valid(0, 2000, ok);
    wait_valid(1, 2000, ok_b);
    $display("%0t resync: joins at %0d and %0d", $time, last_join(0), last_join(1));
    check(ok && ok_b && last_join(0) == 0 && last_join(1) == 0, "both rejoin on sample 0 of a new epoch");
    steady("sample n released on RELEASE_CYCLE + n after a resync", 1000);

    // array reset alone in mid-traffic
    @(negedge array_clk);
    array_reset = 1'b1;
    cycles(16);
    @(negedge array_clk);
    array_reset = 1'b0;
    @(negedge array_clk);
    check(!converter[0].sample_valid && !converter[1].sample_valid && underrun == 2'b00,
          "no release in the first cycle after an array reset");
    wait_valid(0, 2000, ok);
    wait_valid(1, 2000, ok_b);
    check(ok && ok_b && last_join(0) == 0 && last_join(1) == 0, "both rejoin after an array reset");
    steady("sample n released on RELEASE_CYCLE + n after an array reset", 1000);

    check(pattern_while_locked[0] == 0 && pattern_while_locked[1] == 0,
          "the ramp pattern is off whenever a converter is locked");
    $display("divider phases seen: A %b, B %b", converter[0].phases_seen, converter[1].phases_seen);
    check(converter[0].probe[CAPTURE_PHASE_A].minimum == int'(SAMPLE_OFFSET_A) &&
          converter[0].probe[CAPTURE_PHASE_A].maximum == int'(SAMPLE_OFFSET_A) &&
          converter[1].probe[CAPTURE_PHASE_B].minimum == int'(SAMPLE_OFFSET_B) &&
          converter[1].probe[CAPTURE_PHASE_B].maximum == int'(SAMPLE_OFFSET_B),
          "measured offset at the default phase equals the default offset");
  endtask

  // A resync whose sync cycle is the cycle in which A's crossing records its
  // first join after power-on, then one on the cycle that records its loss.
  // S + 1 must put JOIN and LOSS back to their values before S.
  task automatic join_in_sync_scenario;
    power_on();
    forever begin
      @(negedge array_clk);
      if (converter[0].crossing.read_state == 2'd1 && converter[0].crossing.wait_count == '0 && !epoch_start)
        break;
    end
    resync_request = 1'b1;
    extra_sync = 1'b1;
    @(negedge array_clk);
    check(extra_sync_taken && converter[0].crossing.sample_valid && !converter[0].crossing.previous_valid &&
          converter[0].crossing.tracking, "A's first join recorded in the sync cycle");
    @(negedge array_clk);
    check(epoch_start && converter[0].join_index == 32'd0, "JOIN of A as before S in S + 1");
    cycles(RELEASE_CYCLE + 4);
    wait_valid(0, 4000, ok);
    wait_valid(1, 4000, ok_b);
    check(ok && ok_b && last_join(0) == 0 && last_join(1) == 0, "both join the new epoch on its sample 0");
    steady("sample n released on RELEASE_CYCLE + n after a join in the sync cycle", 1000);

    // the same with A's loss from a frame clock error
    converter[0].stimulus.corrupt_sample = ($time - 80000 - converter[0].stimulus.tpd_ps) / 10000 + 20;
    forever begin
      @(negedge array_clk);
      if (converter[0].crossing.release_failed && !epoch_start)
        break;
    end
    resync_request = 1'b1;
    extra_sync = 1'b1;
    @(negedge array_clk);
    check(extra_sync_taken && !converter[0].crossing.sample_valid && converter[0].crossing.previous_valid &&
          converter[0].crossing.tracking, "A's loss recorded in the sync cycle");
    @(negedge array_clk);
    check(epoch_start && converter[0].loss_index == 32'd0, "LOSS of A as before S in S + 1");
    wait_valid(0, 40000, ok);
    check(ok && last_join(0) % 16 == 0 && converter[1].monitor.losses == 0,
          "A rejoins after retraining, B undisturbed");
    steady("sample n released on RELEASE_CYCLE + n after a loss in the sync cycle", 1000);
  endtask

  // A shared tap must lose bits at the assumed skew and eye closure, which
  // shows that the skew limit is one that needs per-lane training.
  task automatic shared_tap_scenario;
    power_on();
    aligned_after_power_on();
    cycles(3000);
    $display("shared tap: %0d value errors", value_errors());
    check(value_errors() > 0, "a shared tap loses bits at the assumed lane skew");
  endtask

  // The first pass of converter A is answered without the ramp, so it finds
  // no data lane eye and a second pass locks. Full-size dwells, so the times
  // are those of the retrain budget.
  task automatic first_pass_scenario;
    longint relock;
    longint passes_time;
    converter[0].ignore_requests = 1;
    power_on();
    cycles(10);
    $display("passes: A %0d, B %0d; writes: A %0d, B %0d", converter[0].port.training.passes,
             converter[1].port.training.passes, converter[0].pattern_writes, converter[1].pattern_writes);
    check(converter[0].port.training.passes == 2'd2 && converter[1].port.training.passes == 2'd1,
          "A locks on its second pass, B on its first");
    check(training(0)[12:11] == 2'd2 && training(1)[12:11] == 2'd1, "TRAINING bits 12:11 give the passes");
    check(lock_time[1] - started < 142_750_000, "one pass within 140.00 us and the restart");
    check(lock_time[0] - started < 282_750_000, "two passes within 280.00 us and the restart");

    // the same on a capture reset in mid-traffic
    aligned_after_power_on();
    converter[0].ignore_requests = 1;
    retrain_request = 2'b01;
    cycles(16);
    retrain_request = '0;
    relock = $time;
    @(posedge port_locked[0]);
    passes_time = $time - relock;
    $display("retrain of A with a failed first pass: locked %0d ns after the capture reset", passes_time / 1000);
    check(passes_time < 282_750_000 && converter[0].port.training.passes == 2'd2,
          "retrain with a failed first pass within 280.00 us and the restart");
    wait_valid(0, 70000, ok);
    check(ok && value_errors() == 0, "A rejoins bit exact after two passes");
    check(pattern_while_locked[0] == 0 && pattern_while_locked[1] == 0,
          "the ramp pattern is off whenever a converter is locked");
  endtask

  // The frame clock's words are two bits off the lanes: one of converter B's
  // two edge clocks restarts one edge late after every STOP, or the frame
  // clocks lead their lanes by two bits (+frame_shift_ps=-3333). Every pass
  // must lock on the frame pattern at the offsets that offset_a and offset_b
  // name (1 two bits after the frame clock's rotation, 2 two bits before it).
  task automatic split_scenario;
    int offset_a;
    int offset_b;
    if (!$value$plusargs("offset_a=%d", offset_a))
      offset_a = 0;
    if (!$value$plusargs("offset_b=%d", offset_b))
      offset_b = 0;
    power_on();
    aligned_after_power_on();
    check(converter[0].port.training.frame_offset == 2'(offset_a) &&
          converter[1].port.training.frame_offset == 2'(offset_b),
          $sformatf("A locks with frame offset %0d, B with %0d", offset_a, offset_b));
    check(training(0)[12:11] == 2'd1 && training(1)[12:11] == 2'd1 && training(0)[7] == (offset_a != 0) &&
          training(1)[7] == (offset_b != 0), "both lock on their first pass, TRAINING bit 7 set where offset");
    steady("sample n released on RELEASE_CYCLE + n with the frame clock two bits off", 2000);

    // frame clock error on B: the pass starts again on the same edge clocks
    converter[1].stimulus.corrupt_sample = ($time - 80000 - converter[1].stimulus.tpd_ps) / 10000 + 20;
    cycles(60);
    check(frame_losses[1] == 1 && !converter[1].monitor.valid_now, "frame clock error seen at the offset");
    wait_valid(1, 20000, ok);
    check(ok && converter[1].port.training.frame_offset == 2'(offset_b) && training(1)[7] == (offset_b != 0),
          "B rejoins at the same offset after the frame lock loss");
    steady("sample n released on RELEASE_CYCLE + n after a frame lock loss at the offset", 2000);

    // capture reset of B: the restart splits the clocks again
    retrain_request = 2'b10;
    cycles(16);
    retrain_request = '0;
    cycles(100);
    check(converter[1].port.training.frame_offset == 2'd0 && converter[1].capture_reset,
          "the offset is cleared by the capture reset");
    wait_valid(1, 20000, ok);
    check(ok && converter[1].port.training.frame_offset == 2'(offset_b) && training(1)[12:11] == 2'd1,
          "B rejoins on the first pass after a capture reset");
    steady("sample n released on RELEASE_CYCLE + n after a capture reset at the offset", 2000);
    check(pattern_while_locked[0] == 0 && pattern_while_locked[1] == 0,
          "the ramp pattern is off whenever a converter is locked");
  endtask

  task automatic hold_unaligned(string name, int periods);
    int joins_before;
    joins_before = converter[0].monitor.joins;
    repeat (periods) begin
      cycles(int'(SYNC_PERIOD));
      if (converter[0].monitor.valid_now)
        break;
    end
    check(!converter[0].monitor.valid_now && converter[0].monitor.joins == joins_before &&
          training(0)[13] == 1'b1, name);
  endtask

  // A write edge drifting across the held phase: the converter stays invalid
  // and flagged until its capture register is written with another value.
  // Past the crossing the held phase is outside the gap between the two
  // writes of a pair, so the host pins the phase that is inside it.
  task automatic drift_scenario;
    int losses_before;
    power_on();
    aligned_after_power_on();
    steady("aligned before the drift", 1000);

    // A drifts 4 ns late; its early write crosses the 180 degree instant at +3.5 ns
    losses_before = losses(0);
    drift(0, 8000);
    cycles(300);
    check(alarm_cycles[0] > 0 && losses(0) == losses_before + 1, "crossing of the held phase: alarm, then one loss");
    hold_unaligned("after the crossing A stays invalid with TRAINING bit 13 set", 8);
    check(converter[1].monitor.losses == 0 && converter[1].monitor.valid_now, "B undisturbed by A's crossing");

    // writes at 5.5 and 2.17 ns: 0 degrees is farthest from both, offset 12
    pinned_phase[0] = 2'd0;
    pinned_offset[0] = SAMPLE_OFFSET_A + 5'd1;
    wait_valid(0, 2000, ok);
    check(ok && training(0)[13] == 1'b0, "A rejoins after the phase the rule gives is pinned");
    steady("sample n released on RELEASE_CYCLE + n after the pin", 1000);

    // the write at 5.5 ns comes to 0.9 ns before the 0 degree instant, still valid
    drift(0, 11600);
    steady("a write 0.9 ns before the held instant: no slip", 1000);

    // and 1 ns further, across it, while the bit clock is stopped
    converter[0].stimulus.dco_running = 1'b0;
    cycles(100);
    drift(0, 12600);
    converter[0].stimulus.dco_running = 1'b1;
    @(posedge port_locked[0]);
    hold_unaligned("a crossing during a retrain keeps A invalid", 8);

    // back across while held: the flag stays until the register is written
    drift(0, 11600);
    hold_unaligned("a crossing back does not clear the flag", 4);
    pinned_offset[0] = SAMPLE_OFFSET_A + 5'd2;
    cycles(4);
    pinned_offset[0] = SAMPLE_OFFSET_A + 5'd1;
    wait_valid(0, 2000, ok);
    check(ok, "A rejoins after its register is written again");
    steady("sample n released on RELEASE_CYCLE + n after the second pin", 1000);
  endtask

  initial begin
    if (!$value$plusargs("tpd_a=%d", tpd_a))
      tpd_a = 4000;
    if (!$value$plusargs("tpd_b=%d", tpd_b))
      tpd_b = 6500;
    if (!$value$plusargs("divider_mode=%d", divider_mode))
      divider_mode = 0;
    ecp5_sim::clkdivf_late_mode = divider_mode;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("skew_limit=%d", skew_limit))
      skew_limit = 600;
    if (!$value$plusargs("skew_mode=%d", skew_mode))
      skew_mode = 0;
    if (!$value$plusargs("eye_closure=%d", eye_closure))
      eye_closure = 30;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "main";
    if (!$value$plusargs("frame_shift_ps=%d", frame_shift))
      frame_shift = 0;
    ecp5_sim::iddr_setup_ps = eye_closure;
    void'($urandom(seed));
    converter[0].stimulus.tpd_ps = tpd_a;
    converter[1].stimulus.tpd_ps = tpd_b;

    // Skews of the lanes against their frame clock: random within the limit,
    // or at the limit with both signs. The frame clock itself sits anywhere
    // within a bit of the bit clock.
    for (int index = 0; index < 2; index++) begin
      int frame_skew;
      frame_skew = int'($urandom_range(800)) - 400;
      for (int lane_index = 0; lane_index < 8; lane_index++) begin
        int lane_skew;
        if (skew_mode == 1)
          lane_skew = ((lane_index + index) % 2 == 0) == (lane_index < 4) ? skew_limit : -skew_limit;
        else
          lane_skew = int'($urandom_range(2 * skew_limit)) - skew_limit;
        if (index == 0)
          converter[0].stimulus.skew_ps[lane_index] = frame_skew + lane_skew;
        else
          converter[1].stimulus.skew_ps[lane_index] = frame_skew + lane_skew;
      end
      if (index == 0)
        converter[0].stimulus.skew_ps[8] = frame_skew + frame_shift;
      else
        converter[1].stimulus.skew_ps[8] = frame_skew + frame_shift;
    end
    $display("tpd A %0d ps, B %0d ps, divider mode %0d, seed %0d, full size %0d, lane training %0d, scenario %s",
             tpd_a, tpd_b, ecp5_sim::clkdivf_late_mode, seed, FULL_SIZE, LANE_TRAINING, scenario);
    $display("eye closure %0d ps; skews against the frame clock at A %0d: %0d %0d %0d %0d %0d %0d %0d %0d, at B %0d: %0d %0d %0d %0d %0d %0d %0d %0d",
             eye_closure, converter[0].stimulus.skew_ps[8],
             converter[0].stimulus.skew_ps[0] - converter[0].stimulus.skew_ps[8],
             converter[0].stimulus.skew_ps[1] - converter[0].stimulus.skew_ps[8],
             converter[0].stimulus.skew_ps[2] - converter[0].stimulus.skew_ps[8],
             converter[0].stimulus.skew_ps[3] - converter[0].stimulus.skew_ps[8],
             converter[0].stimulus.skew_ps[4] - converter[0].stimulus.skew_ps[8],
             converter[0].stimulus.skew_ps[5] - converter[0].stimulus.skew_ps[8],
             converter[0].stimulus.skew_ps[6] - converter[0].stimulus.skew_ps[8],
             converter[0].stimulus.skew_ps[7] - converter[0].stimulus.skew_ps[8],
             converter[1].stimulus.skew_ps[8],
             converter[1].stimulus.skew_ps[0] - converter[1].stimulus.skew_ps[8],
             converter[1].stimulus.skew_ps[1] - converter[1].stimulus.skew_ps[8],
             converter[1].stimulus.skew_ps[2] - converter[1].stimulus.skew_ps[8],
             converter[1].stimulus.skew_ps[3] - converter[1].stimulus.skew_ps[8],
             converter[1].stimulus.skew_ps[4] - converter[1].stimulus.skew_ps[8],
             converter[1].stimulus.skew_ps[5] - converter[1].stimulus.skew_ps[8],
             converter[1].stimulus.skew_ps[6] - converter[1].stimulus.skew_ps[8],
             converter[1].stimulus.skew_ps[7] - converter[1].stimulus.skew_ps[8]);

    if (scenario == "shared_tap")
      shared_tap_scenario();
    else if (scenario == "first_pass")
      first_pass_scenario();
    else if (scenario == "drift")
      drift_scenario();
    else if (scenario == "split")
      split_scenario();
    else if (scenario == "join_in_sync")
      join_in_sync_scenario();
    else if (scenario == "main")
      main_scenario();
    else
      check(1'b0, {"known scenario ", scenario});

    if (scenario != "shared_tap")
      check(value_errors() == 0, "every released sample matched its index");
    check(converter[0].monitor.early_releases == 0 && converter[1].monitor.early_releases == 0,
          "no release between an epoch start and sample 0");
    for (int index = 0; index < 2; index++)
      $display("converter %0d: %0d samples checked, %0d joins, %0d losses, %0d underruns, write edges at%s",
               index, index == 0 ? converter[0].monitor.valid_count : converter[1].monitor.valid_count,
               index == 0 ? converter[0].monitor.joins : converter[1].monitor.joins, losses(index),
               underruns[index], bin_ranges(index == 0 ? converter[0].edge_bins : converter[1].edge_bins));
    for (int phase = 0; phase < 4; phase++)
      $display("probe phase %0d: offset A %0d..%0d, B %0d..%0d", phase,
               phase == 0 ? converter[0].probe[0].minimum : phase == 1 ? converter[0].probe[1].minimum :
               phase == 2 ? converter[0].probe[2].minimum : converter[0].probe[3].minimum,
               phase == 0 ? converter[0].probe[0].maximum : phase == 1 ? converter[0].probe[1].maximum :
               phase == 2 ? converter[0].probe[2].maximum : converter[0].probe[3].maximum,
               phase == 0 ? converter[1].probe[0].minimum : phase == 1 ? converter[1].probe[1].minimum :
               phase == 2 ? converter[1].probe[2].minimum : converter[1].probe[3].minimum,
               phase == 0 ? converter[1].probe[0].maximum : phase == 1 ? converter[1].probe[1].maximum :
               phase == 2 ? converter[1].probe[2].maximum : converter[1].probe[3].maximum);
    $display("late divider starts: %0d, late edge clock restarts: %0d", ecp5_sim::clkdivf_late_count,
             ecp5_sim::stop_late_count);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd4_000_000_000);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
