// Behavioural stand-ins of control, its switch entry port, the snapshot buffer
// and the power monitor,
// with only the behaviour that the host path sees at their ports.

module control_standin #(
  parameter logic [16:0] INITIAL_WEIGHT = 17'h0A5A5
) (
  input  logic        array_clk,
  input  logic        array_reset,
  input  logic        power_on_reset,
  input  logic        frame_boundary,
  input  logic [8:0]  event_set,

  // register port
  input  logic        register_request,
  input  logic        register_write,
  input  logic [15:0] register_address,
  input  logic [31:0] register_write_data,
  input  logic        register_replay,
  output logic        register_ready,
  output logic        register_read_valid,
  output logic [31:0] register_read_data,
  input  logic        replay_command,

  // host weight port
  input  logic        host_weight_write,
  input  logic        host_weight_bank,
  input  logic        host_weight_beam,
  input  logic [2:0]  host_weight_element,
  input  logic        host_weight_part,
  input  logic [6:0]  host_weight_pointing,
  input  logic [2:0]  host_weight_subband,
  input  logic [16:0] host_weight_value,
  output logic        host_weight_refused,
  output logic        host_weight_landed,
  output logic        frame_bank,

  // activation
  input  logic        host_activate,
  input  logic        host_activate_bank,
  input  logic        host_activate_cancel,
  output logic        activation_done,
  output logic        activation_pending,
  output logic        active_bank,
  output logic        pending_bank,

  // snapshot configuration and status
  output logic        snapshot_arm,
  output logic        snapshot_trigger_mode,
  output logic [47:0] snapshot_trigger_index,
  input  logic [31:0] snapshot_status,

  output logic [4:0]  reset_request
);

  // side effects applied, for the checks
  int resync_count;
  int events_clear_count;
  int reset_write_count;
  int pattern_clear_count;
  int weight_q_count;
  int arm_count;
  int spi_count;
  int replayed_count;
  int weight_refused_count;
  int weight_write_count;
  int replayed_access_count;
  int pending_write_count;
  int active_write_count;

  logic [16:0] weights [65536];
  logic [31:0] plain [512];
  logic [8:0]  events;
  logic [15:0] pattern_errors [8];
  logic [31:0] trigger_low;
  logic [15:0] trigger_high;
  logic [2:0]  control_bits;
  logic [4:0]  reset_mask;
  logic [3:0]  reset_count;

  initial begin
    for (int i = 0; i < 65536; i++)
      weights[i] = INITIAL_WEIGHT;
    for (int i = 0; i < 512; i++)
      plain[i] = 32'h0;
  end

  function automatic int effects();
    return resync_count + events_clear_count + reset_write_count + pattern_clear_count + weight_q_count +
           arm_count + spi_count;
  endfunction

  function automatic int weight_index(input logic bank, input logic beam, input logic [13:0] word);
    return {bank, beam, word};
  endfunction

  assign register_ready = !array_reset;

  // bank in use by the frame that starts at the beamformer this cycle
  assign frame_bank = frame_boundary && activation_pending ? pending_bank : active_bank;
  assign host_weight_refused = host_weight_write && host_weight_bank == frame_bank;

  logic write_strobe;
  logic [15:0] host_word;

  assign write_strobe = register_request && register_ready && register_write;
  assign host_word = {host_weight_element, host_weight_part, host_weight_pointing, host_weight_subband};

  // activation and weights
  // As in control, a host word is decided in one flop outside the array reset
  // that samples the reset, and the table is written from that flop and from
  // copies of the executor's fields on the next edge.
  int          landing_index;
  logic [16:0] landing_value;
  logic        table_write;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      host_weight_landed <= 1'b0;
      landing_index <= 0;
      landing_value <= '0;
    end else begin
      host_weight_landed <= host_weight_write && !host_weight_refused && !array_reset;
      landing_index <= weight_index(host_weight_bank, host_weight_beam, host_word);
      landing_value <= host_weight_value;
    end

  assign table_write = host_weight_landed;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      active_bank <= 1'b0;
      pending_bank <= 1'b0;
      activation_pending <= 1'b0;
      activation_done <= 1'b0;
      weight_refused_count <= 0;
      weight_write_count <= 0;
      pending_write_count <= 0;
      active_write_count <= 0;
    end else begin
      activation_done <= frame_boundary && activation_pending && !host_activate_cancel;
      if (frame_boundary && activation_pending)
        active_bank <= pending_bank;

      if (write_strobe && register_address == 16'h008) begin
        pending_bank <= register_write_data[0];
        activation_pending <= 1'b1;
      end else if (host_activate) begin
        pending_bank <= host_activate_bank;
        activation_pending <= 1'b1;
      end else if (host_activate_cancel || frame_boundary || array_reset)
        activation_pending <= 1'b0;

      if (table_write) begin
        weights[landing_index] <= landing_value;
        weight_write_count <= weight_write_count + 1;
      end
      if (host_weight_write) begin
        if (host_weight_refused)
          weight_refused_count <= weight_refused_count + 1;
        else begin
          if (activation_pending && pending_bank == host_weight_bank && !(frame_boundary && activation_pending))
            pending_write_count <= pending_write_count + 1;
          if (host_weight_bank == frame_bank)
            active_write_count <= active_write_count + 1;
        end
      end
    end

  // registers; a replayed access skips every side effect
  logic        read_pending;
  logic        read_replay;
  logic [15:0] read_address;
  logic        pattern_clear;

  assign pattern_clear = read_pending && read_address[15:3] == 13'h005 && !read_replay;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      events <= '0;
      trigger_low <= '0;
      trigger_high <= '0;
      control_bits <= 3'b010;
      reset_mask <= '0;
      reset_count <= '0;
      snapshot_arm <= 1'b0;
      snapshot_trigger_mode <= 1'b0;
      resync_count <= 0;
      events_clear_count <= 0;
      reset_write_count <= 0;
      pattern_clear_count <= 0;
      weight_q_count <= 0;
      arm_count <= 0;
      spi_count <= 0;
      replayed_count <= 0;
      replayed_access_count <= 0;
    end else begin
      snapshot_arm <= 1'b0;
      events <= events | event_set;
      if (replay_command)
        replayed_count <= replayed_count + 1;
      if (register_request && register_ready && register_replay)
        replayed_access_count <= replayed_access_count + 1;

      if (reset_count != 4'd0)
        reset_count <= reset_count - 4'd1;
      else
        reset_mask <= '0;

      if (write_strobe) begin
        if (register_address >= 16'h100 && register_address < 16'h300)
          plain[register_address - 16'h100] <= register_write_data;
        case (register_address)
          16'h001: begin
            control_bits[2:1] <= register_write_data[2:1];
            if (register_write_data[0] && !register_replay)
              resync_count <= resync_count + 1;
          end
          16'h003:
            if (!register_replay) begin
              events <= (events & ~register_write_data[8:0]) | event_set;
              events_clear_count <= events_clear_count + 1;
            end
          16'h004:
            if (!register_replay && register_write_data[4:0] != 5'd0) begin
              reset_mask <= reset_mask | register_write_data[4:0];
              reset_count <= 4'd15;
              reset_write_count <= reset_write_count + 1;
            end
          16'h032:
            if (!register_replay)
              weight_q_count <= weight_q_count + 1;
          16'h040:
            if (!register_replay && register_write_data[0]) begin
              snapshot_arm <= 1'b1;
              snapshot_trigger_mode <= register_write_data[1];
              arm_count <= arm_count + 1;
            end
          16'h041:
            trigger_low <= register_write_data;
          16'h042:
            trigger_high <= register_write_data[15:0];
          16'h060:
            if (!register_replay)
              spi_count <= spi_count + 1;
          default: ;
        endcase
      end

      if (pattern_clear)
        pattern_clear_count <= pattern_clear_count + 1;
    end

  // PATTERN_ERRORS counts one error a cycle and, as in the front ends, is
  // cleared by an array reset and by a read on the cycle that samples it
  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      for (int e = 0; e < 8; e++)
        pattern_errors[e] <= '0;
    end else
      for (int e = 0; e < 8; e++)
        if (pattern_clear && read_address[2:0] == 3'(e))
          pattern_errors[e] <= '0;
        else if (pattern_errors[e] != 16'hFFFF)
          pattern_errors[e] <= pattern_errors[e] + 16'd1;

  assign reset_request = reset_mask;
  assign snapshot_trigger_index = {trigger_high, trigger_low};

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      read_pending <= 1'b0;
      read_replay <= 1'b0;
      read_address <= '0;
      register_read_valid <= 1'b0;
      register_read_data <= '0;
    end else begin
      read_pending <= register_request && !register_write;
      read_replay <= register_replay;
      if (register_request && !register_write)
        read_address <= register_address;
      register_read_valid <= read_pending;
      if (read_pending)
        register_read_data <= read_value(read_address);
    end

  function automatic logic [31:0] read_value(input logic [15:0] address);
    if (address >= 16'h100 && address < 16'h300)
      return plain[address - 16'h100];
    if (address[15:3] == 13'h005)
      return {16'd0, pattern_errors[address[2:0]]};
    if (address >= 16'h054 && address <= 16'h05B)
      return 32'hC0C0_0000 | 32'(address);
    case (address)
      16'h000: return 32'h5542_4630;
      16'h001: return {29'd0, control_bits[2:1], 1'b0};
      16'h002: return {23'd0, active_bank, activation_pending, 7'h25};
      16'h003: return {23'd0, events};
      16'h005: return 32'(replayed_count);
      16'h033: return 32'(weight_refused_count);
      16'h034: return 32'h0000_3434;
      16'h035: return 32'h0000_3535;
      16'h041: return trigger_low;
      16'h042: return {16'd0, trigger_high};
      16'h043: return snapshot_status;
      default: return 32'd0;
    endcase
  endfunction

endmodule

module snapshot_standin (
  input  logic        array_clk,
  input  logic        power_on_reset,
  input  logic        arm,
  input  logic        read_enable,
  input  logic [13:0] read_word,
  input  logic        read_busy,
  output logic [31:0] read_data,
  output logic [31:0] status
);

  // an arm is taken three cycles after it arrives, and the capture starts two
  // cycles after it is taken, as in the snapshot buffer
  localparam int STORE_CYCLES = 300;

  int taken_count;
  int arm_while_busy;
  int read_while_storing;

  logic [15:0] capture_number;
  logic        arm_waiting;
  logic [2:0]  arm_delay;
  logic [1:0]  taken_stage;
  logic        storing;
  int          store_left;
  logic [31:0] read_stage;
  logic [31:0] read_held;

  assign status = {capture_number, 14'd0, storing, 1'b1};

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      capture_number <= '0;
      arm_waiting <= 1'b0;
      arm_delay <= '0;
      taken_stage <= '0;
      storing <= 1'b0;
      store_left <= 0;
      taken_count <= 0;
      arm_while_busy <= 0;
      read_while_storing <= 0;
    end else begin
      taken_stage <= {taken_stage[0], 1'b0};
      if (arm) begin
        arm_waiting <= 1'b1;
        arm_delay <= 3'd3;
      end else if (arm_waiting && arm_delay != 3'd0)
        arm_delay <= arm_delay - 3'd1;
      else if (arm_waiting && !read_busy) begin
        arm_waiting <= 1'b0;
        taken_stage[0] <= 1'b1;
      end
      if (arm && read_busy)
        arm_while_busy <= arm_while_busy + 1;

      if (taken_stage[1]) begin
        capture_number <= capture_number + 16'd1;
        taken_count <= taken_count + 1;
        storing <= 1'b1;
        store_left <= STORE_CYCLES;
      end else if (storing) begin
        store_left <= store_left - 1;
        if (store_left == 1)
          storing <= 1'b0;
      end
      if (read_enable && storing)
        read_while_storing <= read_while_storing + 1;
    end

  always_ff @(posedge array_clk) begin
    read_stage <= read_enable ? snapshot_word(read_word) : 32'hDEAD_BEEF;
    read_held <= read_stage;
    read_data <= read_held;
  end

  function automatic logic [31:0] snapshot_word(input logic [13:0] word);
    return {8'hA5, 2'b00, word, 8'h5A};
  endfunction

endmodule

module power_standin (
  input  logic        array_clk,
  input  logic        power_on_reset,
  input  logic        read_start,
  input  logic        read_enable,
  input  logic [5:0]  read_word,
  output logic [31:0] read_data,
  output logic [31:0] period_number
);

  logic [6:0]  period_cycle;
  logic [31:0] read_period;
  logic [31:0] read_stage;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      period_cycle <= '0;
      period_number <= '0;
      read_period <= '0;
    end else begin
      period_cycle <= period_cycle == 7'd96 ? 7'd0 : period_cycle + 7'd1;
      if (period_cycle == 7'd96)
        period_number <= period_number + 32'd1;
      if (read_start)
        read_period <= period_number;
    end

  always_ff @(posedge array_clk) begin
    read_stage <= read_enable ? {read_period[15:0], 10'd0, read_word} : 32'hDEAD_BEEF;
    read_data <= read_stage;
  end

endmodule

// Control's switch entry port. An entry taken in C0 is checked in C1 against
// the epoch, the queue and the frame at the beamformer, and answered in C2.
// The testbench moves the frame and starts epochs. Entries are kept as a count
// and the last frame and are never applied.
module switch_standin (
  input  logic        array_clk,
  input  logic        array_reset,
  input  logic        power_on_reset,
  input  logic        new_epoch,
  input  logic        push,
  input  logic        clear,
  input  logic [43:0] frame,
  input  logic        misaligned,
  input  logic [7:0]  epoch,
  output logic        taken,
  output logic        answer,
  output logic        accepted,
  output logic [2:0]  reason,
  output logic [7:0]  epoch_count,
  output logic        epoch_valid
);

  logic [43:0] frame_now = '0;
  int queued = 0;
  int accepted_count = 0;
  int refused_count = 0;
  int flushed_count = 0;
  int push_count = 0;
  int clear_count = 0;

  logic [43:0] last_frame;
  logic checking;
  logic [2:0] decision;
  logic [2:0] code;

  assign taken = (push || clear) && !checking;
  assign accepted = answer && decision == 3'd0;
  assign reason = decision;

  function automatic bit later(input logic [43:0] a, input logic [43:0] b);
    logic [43:0] difference;
    difference = a - b;
    return difference != 44'd0 && !difference[43];
  endfunction

  function automatic bit in_time(input logic [43:0] target, input logic [43:0] now);
    logic [43:0] difference;
    difference = target - now;
    return difference >= 44'd2 && !difference[43];
  endfunction

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset)
      epoch_count <= '0;
    else if (new_epoch)
      epoch_count <= epoch_count + 8'd1;

  always @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      epoch_valid <= 1'b0;
      checking <= 1'b0;
      answer <= 1'b0;
      decision <= '0;
      queued = 0;
    end else begin
      answer <= checking;
      checking <= taken && push;
      if (taken && push)
        push_count++;
      if (checking) begin
        if (!epoch_valid || epoch != epoch_count)
          code = 3'd1;
        else if (misaligned)
          code = 3'd2;
        else if (queued >= 16)
          code = 3'd3;
        else if (queued != 0 && !later(frame, last_frame))
          code = 3'd4;
        else if (!in_time(frame, frame_now))
          code = 3'd5;
        else
          code = 3'd0;
        decision <= code;
        if (code == 3'd0) begin
          queued++;
          accepted_count++;
          last_frame <= frame;
        end else
          refused_count++;
      end
      if (taken && clear) begin
        clear_count++;
        queued = 0;
      end
      if (new_epoch) begin
        epoch_valid <= 1'b1;
        flushed_count += queued;
        queued = 0;
      end
    end

endmodule
