module capture_crossing
  import ussuri_pkg::*;
#(
  parameter int EDGE_WINDOW = 64,
  parameter int PRESENT_LIMIT = 10
) (
  input  logic             capture_clk,
  input  logic             write_reset,
  input  logic             write,
  input  logic [3:0][11:0] write_sample,
  input  logic             write_frame_ok,
  input  logic             write_locked,
  input  logic [14:0]      write_training_status,

  input  logic             array_clk,
  input  logic             array_clk_90,
  input  logic             array_reset,
  input  logic             power_on_reset,
  input  logic [1:0]       capture_phase,
  input  logic [4:0]       sample_offset,
  input  logic             capture_written,
  input  logic             epoch_start,
  input  logic             sync_on_epoch,
  input  logic [31:0]      epoch_cycle,
  output logic [3:0][11:0] sample,
  output logic             sample_valid,
  output logic             locked,
  output logic             aligned,
  output logic             underrun,
  output logic             frame_lock_lost,
  output logic             phase_alarm,
  output logic [3:0]       edge_map,
  output logic [3:0]       recorded_edge_map,
  output logic [31:0]      loss_index,
  output logic [31:0]      join_index,
  output logic [15:0]      training_status,
  output logic             phase_crossed
);

  localparam int ENTRY_WIDTH = 4 * SAMPLE_WIDTH + 1;
  localparam int LEAD = 4;
  localparam int WAIT_WIDTH = $clog2(RELEASE_CYCLE + 1);
  localparam int WINDOW_WIDTH = $clog2(EDGE_WINDOW);

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    for (int index = 0; index < 5; index++)
      gray_to_binary[index] = ^(gray >> index);
  endfunction

  // Reset as a unit: either request holds the write side, and the read side
  // is held until the write side has left reset. The array reset sets
  // write_hold asynchronously, so write_hold alone holds the read side and no
  // gate sits on this capture to array path.
  logic write_hold;
  logic read_hold;

  sync_reset write_hold_synchronizer (
    .clk      (capture_clk),
    .reset_in (write_reset | array_reset),
    .reset_out(write_hold)
  );

  sync_reset read_hold_synchronizer (
    .clk      (array_clk),
    .reset_in (write_hold),
    .reset_out(read_hold)
  );

  // write side
  logic [ENTRY_WIDTH-1:0] memory [16];
  logic [4:0] write_count;
  logic [4:0] write_count_next;
  logic [4:0] write_gray;

  assign write_count_next = write_count + 1'b1;

  always_ff @(posedge capture_clk)
    if (write)
      memory[write_count[3:0]] <= {write_frame_ok, write_sample};

  always_ff @(posedge capture_clk or posedge write_hold)
    if (write_hold) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end

  // Write pointer samplers on the four quarter phases. Each phase has two
  // flops on its own edge and lands on the array_clk rising edge three cycles
  // after its sampling instant, so every phase has the same total delay. The
  // hops between edges are 5 ns or 7.5 ns and carry no logic.
  (* async_reg = "true" *) logic [4:0] rise_first;
  (* async_reg = "true" *) logic [4:0] rise_second;
  logic [4:0] rise_third;
  (* async_reg = "true" *) logic [4:0] rise90_first;
  (* async_reg = "true" *) logic [4:0] rise90_second;
  logic [4:0] rise90_third;
  (* async_reg = "true" *) logic [4:0] fall_first;
  (* async_reg = "true" *) logic [4:0] fall_second;
  logic [4:0] fall_third;
  (* async_reg = "true" *) logic [4:0] fall90_first;
  (* async_reg = "true" *) logic [4:0] fall90_second;
  logic [4:0] fall90_third;
  logic [3:0][4:0] landed;
  logic [4:0] landed_last_quarter;
  logic [3:0][4:0] third;
  logic [4:0] held_gray;
  logic [4:0] held_count;
  logic [1:0] held_phase;
  logic [3:0] held_select;

  assign third = {fall90_third, fall_third, rise90_third, rise_third};

  // The fall90 phase reaches the landing flops in half a cycle, so they stay
  // in Gray code and only a one-hot select sits on that path. The edge map
  // compares Gray counts, which differ exactly when the binary counts do, and
  // the held count is converted in the full cycle after its flop.
  assign held_count = gray_to_binary(held_gray);

  always_ff @(posedge array_clk or posedge read_hold)
    if (read_hold) begin
      rise_first <= '0;
      rise_second <= '0;
      rise_third <= '0;
      rise90_third <= '0;
      fall_third <= '0;
      landed <= '0;
      landed_last_quarter <= '0;
      held_gray <= '0;
    end else begin
      rise_first <= write_gray;
      rise_second <= rise_first;
      rise_third <= rise_second;
      rise90_third <= rise90_second;
      fall_third <= fall_second;
      landed <= third;
      landed_last_quarter <= landed[3];
      held_gray <= ({5{held_select[0]}} & third[0]) | ({5{held_select[1]}} & third[1]) |
                   ({5{held_select[2]}} & third[2]) | ({5{held_select[3]}} & third[3]);
    end

  always_ff @(posedge array_clk_90 or posedge read_hold)
    if (read_hold) begin
      rise90_first <= '0;
      rise90_second <= '0;
    end else begin
      rise90_first <= write_gray;
      rise90_second <= rise90_first;
    end

  always_ff @(negedge array_clk or posedge read_hold)
    if (read_hold) begin
      fall_first <= '0;
      fall_second <= '0;
      fall90_third <= '0;
    end else begin
      fall_first <= write_gray;
      fall_second <= fall_first;
      fall90_third <= fall90_second;
    end

  always_ff @(negedge array_clk_90 or posedge read_hold)
    if (read_hold) begin
      fall90_first <= '0;
      fall90_second <= '0;
    end else begin
      fall90_first <= write_gray;
      fall90_second <= fall90_first;
    end

  // status from the capture side
  logic locked_previous;

  sync_bit locked_synchronizer (
    .clk  (array_clk),
    .reset(read_hold),
    .d    (write_locked),
    .q    (locked)
  );

  always_ff @(posedge array_clk or posedge read_hold)
    if (read_hold)
      locked_previous <= 1'b0;
    else
      locked_previous <= locked;

  // Offsets served. The count sampled in the sync cycle has grown by
  // FIRST_OCCUPANCY when sample 0 is read, so the offset must leave between
  // one and PRESENT_LIMIT entries present then. Any other offset is refused
  // at the sync pulse and reported in bit 14 of the training status.
  localparam int FIRST_OCCUPANCY = RELEASE_CYCLE - 3;
  localparam int OFFSET_LAST = FIRST_OCCUPANCY - 1;
  localparam int OFFSET_FIRST = FIRST_OCCUPANCY - PRESENT_LIMIT;

  // Local copies of the capture phase and sample offset, so the release
  // check never sees a path from the register file. A write takes effect one
  // cycle later.
  logic [4:0] held_offset;
  logic offset_served;
  logic [1:0] held_phase_previous;
  logic [4:0] held_offset_previous;
  logic written;
  logic pinned;
  logic crossed;
  logic crossed_previous;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      held_phase <= '0;
      held_select <= 4'b0001;
      held_offset <= '0;
      offset_served <= 1'b0;
      held_phase_previous <= '0;
      held_offset_previous <= '0;
      written <= 1'b0;
    end else begin
      held_phase <= capture_phase;
      held_select <= 4'b0001 << capture_phase;
      held_offset <= sample_offset;
      offset_served <= int'(sample_offset) >= OFFSET_FIRST && int'(sample_offset) <= OFFSET_LAST;
      held_phase_previous <= held_phase;
      held_offset_previous <= held_offset;
      written <= capture_written;
    end

  assign pinned = held_phase != held_phase_previous || held_offset != held_offset_previous || written;

  // the status is stable from before the lock flag rose
  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset)
      training_status <= '0;
    else begin
      training_status[15] <= locked;
      if (locked && !locked_previous)
        training_status[14:0] <= write_training_status;
      training_status[14] <= !offset_served;
      training_status[13] <= crossed;
    end

  // quarter-cycle edge map: bit q is set when a write edge fell between the
  // samplers of phases q and q + 1
  logic [3:0] edges_now;
  logic [3:0] edges_window;
  logic [3:0] map_next;
  logic [WINDOW_WIDTH-1:0] window_count;
  logic window_end;
  logic map_valid;
  logic recorded_valid;
  logic [1:0] phase_before;
  logic release_failed;
  logic window_failed;
  logic map_fresh;

  assign edges_now = {landed_last_quarter != landed[0], landed[2] != landed[3],
                      landed[1] != landed[2], landed[0] != landed[1]};
  assign map_next = edges_window | edges_now;
  assign window_end = window_count == WINDOW_WIDTH'(EDGE_WINDOW - 1);

  always_ff @(posedge array_clk or posedge read_hold)
    if (read_hold) begin
      edges_window <= '0;
      window_count <= '0;
      edge_map <= '0;
      map_valid <= 1'b0;
    end else if (!locked) begin
      edges_window <= '0;
      window_count <= '0;
      map_valid <= 1'b0;
    end else begin
      window_count <= window_count + 1'b1;
      edges_window <= map_next;
      if (window_end) begin
        edge_map <= map_next;
        edges_window <= '0;
        map_valid <= 1'b1;
      end
    end

  // An alignment takes the write count only from a map that was completed
  // after the lock and after the last failed release, so a write edge that
  // crossed the held phase is seen before the count is used. The lock is
  // taken here through its own synchronizer, which an array reset leaves
  // alone, so the converters realign on the first sync after an array reset.
  logic lock_steady;

  sync_bit lock_steady_synchronizer (
    .clk  (array_clk),
    .reset(power_on_reset),
    .d    (write_locked),
    .q    (lock_steady)
  );

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      window_failed <= 1'b0;
      map_fresh <= 1'b0;
    end else if (!lock_steady) begin
      window_failed <= 1'b0;
      map_fresh <= 1'b0;
    end else if (locked && window_end) begin
      window_failed <= 1'b0;
      map_fresh <= !window_failed && !release_failed;
    end else if (release_failed) begin
      window_failed <= 1'b1;
      map_fresh <= 1'b0;
    end

  // Side of the held sampling instant on which the nearest write edge lies:
  // the quarter before it, the quarter after it, both or neither. A move from
  // one side to the other is a crossing, which shifts the sampled count by one
  // write, so the converter is held unaligned until the host pins its capture
  // register again.
  typedef enum logic [1:0] {CLEAR, BEFORE, AFTER} side_t;

  side_t side;
  logic quarter_before;
  logic quarter_after;
  logic straddle;

  assign quarter_before = map_next[held_phase - 1'b1];
  assign quarter_after = map_next[held_phase];

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      side <= CLEAR;
      crossed <= 1'b0;
    end else if (pinned) begin
      side <= CLEAR;
      crossed <= 1'b0;
    end else if (locked && window_end) begin
      if (quarter_before && !quarter_after) begin
        side <= BEFORE;
        if (side == AFTER)
          crossed <= 1'b1;
      end else if (quarter_after && !quarter_before) begin
        side <= AFTER;
        if (side == BEFORE)
          crossed <= 1'b1;
      end else if (!quarter_before && !quarter_after)
        side <= CLEAR;
    end

  // crossing event, one cycle
  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset)
      crossed_previous <= 1'b0;
    else
      crossed_previous <= crossed;

  assign phase_crossed = crossed && !crossed_previous;

  always_ff @(posedge array_clk or posedge read_hold)
    if (read_hold)
      straddle <= 1'b0;
    else if (locked && window_end)
      straddle <= quarter_before && quarter_after;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      recorded_edge_map <= '0;
      recorded_valid <= 1'b0;
    end else if (aligned && map_valid && !recorded_valid) begin
      recorded_edge_map <= edge_map;
      recorded_valid <= 1'b1;
    end

  assign phase_before = held_phase - 1'b1;

  always_ff @(posedge array_clk or posedge read_hold)
    if (read_hold)
      phase_alarm <= 1'b0;
    else
      phase_alarm <= map_valid && (edge_map[held_phase] || edge_map[phase_before]);

  // alignment and release
  typedef enum logic [1:0] {IDLE, ARMING, RELEASING} read_state_t;

  read_state_t read_state;
  logic align_ready;
  logic align_idle;
  logic [1:0] align_delay;
  logic aligned_held;
  logic [4:0] read_pointer;
  logic [WAIT_WIDTH-1:0] wait_count;
  logic [4:0] occupancy;
  logic present;
  logic read_active;
  logic [ENTRY_WIDTH-1:0] entry;
  logic release_ok;
  logic [4:0] occupancy_previous;
  logic [4:0] occupancy_earlier;
  logic [1:0] reads_seen;
  logic slip_seen;
  logic [4:0] slip_entry;
  logic slip_now;
  logic slip_reached;

  assign occupancy = held_count - read_pointer;
  assign present = occupancy != '0 && occupancy <= 5'(PRESENT_LIMIT);
  // The release of the sync cycle S is stopped only in S + 1, when epoch_start
  // comes, so S + 1 is blocked here and aligned is dropped at the output. The
  // alignment takes its conditions from S through align_ready and align_idle.
  assign read_active = (read_state == RELEASING || (read_state == ARMING && wait_count == '0)) && !epoch_start;
  assign aligned = aligned_held && !epoch_start;
  assign entry = memory[read_pointer[3:0]];
  assign release_ok = read_active && present && !slip_reached && entry[ENTRY_WIDTH-1];
  assign release_failed = read_active && !release_ok;

  // Missing writes. The held count grows by two writes every two cycles, so
  // the occupancy of two reads ago returns unless writes were lost or added,
  // as in a bit clock gap too short for the supervisor. A change marks the
  // held count as the first entry not written in time, and the release fails
  // on reaching it instead of passing on shifted samples.
  assign slip_now = read_state == RELEASING && reads_seen == 2'd2 && occupancy != occupancy_earlier;
  assign slip_reached = slip_seen && read_pointer == slip_entry;

  always_ff @(posedge array_clk or posedge read_hold)
    if (read_hold) begin
      occupancy_previous <= '0;
      occupancy_earlier <= '0;
      reads_seen <= '0;
      slip_seen <= 1'b0;
      slip_entry <= '0;
    end else if (!read_active || !release_ok) begin
      reads_seen <= '0;
      slip_seen <= 1'b0;
    end else begin
      occupancy_previous <= occupancy;
      occupancy_earlier <= occupancy_previous;
      if (reads_seen != 2'd2)
        reads_seen <= reads_seen + 1'b1;
      if (slip_now && !slip_seen) begin
        slip_seen <= 1'b1;
        slip_entry <= held_count;
      end
    end

  // The count sampled at phase p in the sync cycle lands three cycles later.
  // The pointer is loaded so that it reaches count + offset in cycle
  // RELEASE_CYCLE after the sync, whose read is registered onto the output in
  // the cycle with epoch_cycle = RELEASE_CYCLE. A load due in S + 1 goes
  // ahead of the epoch start, whose own pulse is not yet in align_delay.
  always_ff @(posedge array_clk or posedge read_hold)
    if (read_hold) begin
      read_state <= IDLE;
      aligned_held <= 1'b0;
      align_ready <= 1'b0;
      align_idle <= 1'b1;
      align_delay <= '0;
      read_pointer <= '0;
      wait_count <= '0;
      sample <= '0;
      sample_valid <= 1'b0;
      underrun <= 1'b0;
    end else begin
      align_ready <= locked && map_fresh && !straddle && !crossed;
      align_idle <= read_state == IDLE;
      align_delay <= {align_delay[0], sync_on_epoch && align_ready && (align_idle || epoch_start)};
      sample_valid <= release_ok;
      sample <= release_ok ? entry[ENTRY_WIDTH-2:0] : '0;
      underrun <= read_active && (!present || slip_reached);

      if (read_state != IDLE)
        read_pointer <= read_pointer + 1'b1;
      if (read_state == ARMING && wait_count != '0)
        wait_count <= wait_count - 1'b1;
      if (read_state == ARMING && wait_count == '0)
        read_state <= RELEASING;
      if (read_active && !release_ok) begin
        read_state <= IDLE;
        aligned_held <= 1'b0;
      end else if (read_active)
        aligned_held <= locked;

      if (epoch_start)
        aligned_held <= 1'b0;
      if (align_delay[1] && offset_served) begin
        read_state <= ARMING;
        read_pointer <= held_count + held_offset - 5'(RELEASE_CYCLE - LEAD);
        wait_count <= WAIT_WIDTH'(RELEASE_CYCLE - LEAD);
      end else if (epoch_start)
        read_state <= IDLE;
    end

  // A lost frame lock is passed on only once the release has stopped, so the
  // samples written ahead of the error leave the buffer before the retrain
  // resets it and the loss falls on the first bad sample.
  logic lock_loss_pending;

  always_ff @(posedge array_clk or posedge read_hold)
    if (read_hold) begin
      lock_loss_pending <= 1'b0;
      frame_lock_lost <= 1'b0;
    end else begin
      frame_lock_lost <= 1'b0;
      if (locked_previous && !locked)
        lock_loss_pending <= 1'b1;
      else if (lock_loss_pending && (read_state == IDLE || epoch_start)) begin
        lock_loss_pending <= 1'b0;
        frame_lock_lost <= 1'b1;
      end
    end

  // sample indices of the latest loss and join
  logic epoch_pending;
  logic tracking;
  logic tracking_start;
  logic previous_valid;
  logic previous_valid_before;
  logic [31:0] released_index;
  logic [31:0] loss_held;
  logic [31:0] join_held;
  logic [31:0] loss_before;
  logic [31:0] join_before;

  assign tracking_start = epoch_pending && epoch_cycle == 32'(RELEASE_CYCLE);
  assign released_index = epoch_cycle - 32'(RELEASE_CYCLE);

  // The sync cycle S may still record a loss or a join of the old epoch. In
  // S + 1 the indices and the valid flag of the cycle before S are restored,
  // and shown at the outputs in that cycle already.
  assign loss_index = epoch_start ? loss_before : loss_held;
  assign join_index = epoch_start ? join_before : join_held;

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset) begin
      epoch_pending <= 1'b0;
      tracking <= 1'b0;
      previous_valid <= 1'b0;
      previous_valid_before <= 1'b0;
      loss_held <= '0;
      join_held <= '0;
      loss_before <= '0;
      join_before <= '0;
    end else begin
      previous_valid_before <= previous_valid;
      loss_before <= loss_held;
      join_before <= join_held;
      if (epoch_start) begin
        epoch_pending <= 1'b1;
        tracking <= 1'b0;
      end else if (tracking_start) begin
        epoch_pending <= 1'b0;
        tracking <= 1'b1;
      end
      if (epoch_start) begin
        previous_valid <= previous_valid_before;
        loss_held <= loss_before;
        join_held <= join_before;
      end else if (tracking_start) begin
        // both restart in the new epoch's numbering
        loss_held <= '0;
        join_held <= '0;
        previous_valid <= sample_valid;
      end else if (tracking) begin
        if (sample_valid && !previous_valid)
          join_held <= released_index;
        if (!sample_valid && previous_valid)
          loss_held <= released_index;
        previous_valid <= sample_valid;
      end
    end

endmodule
