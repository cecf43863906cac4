"""Lint control and the JTAG register bridge and run their unit testbenches.

Every testbench run must end with "N passed, N failed" and exit cleanly, or it
counts as failed. With --mutants each check is shown to fail on a faulty copy
of the RTL or of the JTAGG model instead. With --against REV the control of
revision REV and the current one run in lockstep on random traffic, and every
output of the older port list must agree on every cycle. With --lockstep the
lockstep testbench against the control of release 1.1 runs on several seeds,
with the exemptions of the present register port, after the committed copy of
that control is checked against git.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent

PACKAGE = "rtl/ussuri_pkg.sv"
RESET = "rtl/sync_reset.sv"
RESET_NEXT = "rtl/sync_reset_next.sv"
SYNC_BIT = "rtl/sync_bit.sv"
CONTROL = "rtl/control.sv"
BRIDGE = "rtl/jtag_register_bridge.sv"
JTAG_MODEL = "sim/ecp5/ecp5_jtag.v"
PRIMITIVES = "sim/ecp5/ecp5_primitives.v"
ARBITER = "rtl/register_arbiter.sv"
RELEASE_CONTROL = "tb/unit/control/control_release_1_1.sv"

# testbench: sources in compile order; the ECP5 models carry their own timescale and come last
BENCHES = {
    "control_tb": [PACKAGE, RESET, RESET_NEXT, SYNC_BIT, CONTROL, "tb/unit/control/control_tb.sv"],
    "bridge_tb": [PACKAGE, RESET, RESET_NEXT, SYNC_BIT, CONTROL, BRIDGE, "tb/unit/control/bridge_tb.sv", JTAG_MODEL, PRIMITIVES],
    "switch_tb": [PACKAGE, RESET, RESET_NEXT, SYNC_BIT, CONTROL, "tb/unit/control/switch_tb.sv"],
    "slot_tb": [PACKAGE, RESET, RESET_NEXT, SYNC_BIT, CONTROL, BRIDGE, ARBITER, "tb/unit/control/slot_tb.sv", JTAG_MODEL,
                PRIMITIVES],
    "lockstep_tb": [PACKAGE, RESET, RESET_NEXT, SYNC_BIT, RELEASE_CONTROL, CONTROL, "tb/unit/control/lockstep_tb.sv"],
}

# exemption classes of the lockstep testbench that the present control needs against release 1.1
LOCKSTEP_EXEMPTIONS = ["ready_at_reset", "activation_refusal"]
LOCKSTEP_PLUSARGS = [f"+exempt_{name}" for name in LOCKSTEP_EXEMPTIONS]

# run: simulator, testbench, plusargs
RUNS = [
    ("control_icarus", "icarus", "control_tb", []),
    ("control_verilator", "verilator", "control_tb", []),
    ("bridge_icarus_tck_25MHz", "icarus", "bridge_tb", ["+tck_half_ns=20"]),
    ("bridge_icarus_tck_7.7MHz", "icarus", "bridge_tb", ["+tck_half_ns=65"]),
    ("bridge_icarus_tck_150MHz", "icarus", "bridge_tb", ["+tck_half_ns=3.3"]),
    ("bridge_verilator_tck_25MHz", "verilator", "bridge_tb", ["+tck_half_ns=20"]),
    ("switch_icarus", "icarus", "switch_tb", []),
    ("switch_verilator", "verilator", "switch_tb", []),
    # Icarus only: the mixes need writes into the design's flops, and Verilator
    # takes about seven minutes to build this testbench
    ("slot_icarus", "icarus", "slot_tb", []),
    ("lockstep_verilator", "verilator", "lockstep_tb", ["+cycles=1000000", "+seed=1"] + LOCKSTEP_PLUSARGS),
    # a short run shows that Icarus builds it and agrees, with both exemptions taken; its coverage is judged on
    # the Verilator run
    ("lockstep_icarus", "icarus", "lockstep_tb", ["+cycles=50000", "+seed=2", "+coverage_bar=0"] + LOCKSTEP_PLUSARGS),
]

# mutant: file, text replaced (exactly once), replacement, testbench, check that must fail
MUTANTS = [
    (CONTROL, "shift_1 <= 4'd4;", "shift_1 <= 4'd5;", "control_tb", "reset_values"),
    (CONTROL, "      filter_tag <= '0;", "      filter_tag <= 'x;", "control_tb", "no_unknown_output"),
    (CONTROL, "        epoch_cycle <= 48'd1;", "        epoch_cycle <= 48'd0;", "control_tb", "epoch"),
    (CONTROL, "SCHEDULE_WIDTH'(FILTER_CYCLE - 2)", "SCHEDULE_WIDTH'(FILTER_CYCLE - 1)", "control_tb", "schedule"),
    (CONTROL, "SCHEDULE_WIDTH'(FILTER_CYCLE - 1)", "SCHEDULE_WIDTH'(FILTER_CYCLE)", "control_tb", "schedule"),
    (CONTROL, "assign filter_first_next = filter_early && !epoch_start;", "assign filter_first_next = filter_early;",
     "control_tb", "schedule"),
    (CONTROL, "assign beam_first_next = beam_early && !epoch_start;", "assign beam_first_next = beam_early;",
     "control_tb", "activation"),
    (CONTROL, "assign beam_first = beam_first_decoded && !epoch_start;", "assign beam_first = beam_first_decoded;",
     "control_tb", "activation"),
    (CONTROL, "epoch_cycle[3:0] == 4'hE", "epoch_cycle[3:0] == 4'hD", "control_tb", "sync_on_epoch"),
    (CONTROL, "assign boundary_next = epoch_set && !epoch_start && epoch_cycle[3:0] == 4'hE;",
     "assign boundary_next = epoch_set && epoch_cycle[3:0] == 4'hE;", "control_tb", "stale_boundary"),
    (CONTROL, "assign sync_mismatch = sync_ready && sync_registered && edge_armed && !epoch_armed;",
     "assign sync_mismatch = 1'b0;", "control_tb", "sync_mismatch"),
    (CONTROL, "assign resync_pending = epoch_start ? resync_write_previous : resync_request;",
     "assign resync_pending = resync_request;", "control_tb", "resync"),
    (CONTROL, "register_read_valid <= read_pending;", "register_read_valid <= register_request && !register_write;",
     "control_tb", "read_latency"),
    (CONTROL, "host_weight_landed ? landed_beam : weight_slot_address[13];",
     "host_weight_landed ? landed_beam : 1'b0;", "control_tb", "weight_write"),
    (CONTROL, "register_weight_bank == frame_bank", "register_weight_bank != frame_bank", "control_tb", "weight_refusal"),
    (CONTROL, "frame_bank_decoded <= frame_bank_boundary;", "frame_bank_decoded <= active_bank_next;",
     "control_tb", "activation"),
    (CONTROL, "frame_bank_boundary = beam_early && !epoch_start ? boundary_bank",
     "frame_bank_boundary = beam_early ? boundary_bank", "control_tb", "activation"),
    (CONTROL, "assign frame_bank = epoch_start ? active_bank : frame_bank_decoded;",
     "assign frame_bank = frame_bank_decoded;", "control_tb", "activation"),
    (CONTROL, "reset_count <= 4'd15;", "reset_count <= 4'd14;", "control_tb", "reset_pulse"),
    (CONTROL, "port_reset <= array_reset_next;", "port_reset <= 1'b0;", "control_tb", "ready_in_reset"),
    (CONTROL, "    if (power_on_reset) begin\n      resync_request <= 1'b0;",
     "    if (power_on_reset || array_reset) begin\n      resync_request <= 1'b0;", "control_tb", "config_kept"),
    (CONTROL, "port_reset <= array_reset_next;", "port_reset <= array_reset;",
     "control_tb", "first_cycle_after_reset"),
    (CONTROL, "ELEMENTS'(1) << read_address[2:0]", "ELEMENTS'(1)", "control_tb", "pattern_clear"),
    (CONTROL, "      pointing_1 <= '0;", "      pointing_1 <= pointing_1;", "control_tb", "power_on_reset"),
    (CONTROL, "HOST_IP_DEFAULT = 32'hC0A8_0A02;", "HOST_IP_DEFAULT = 32'hC0A8_0A01;", "control_tb", "register_map"),
    (CONTROL, "ADDRESS_HOST_COUNTERS[3:0] + 4'd9;", "ADDRESS_HOST_COUNTERS[3:0] + 4'd8;", "control_tb", "register_map"),
    (CONTROL, "register_write_data[5:0] != 6'd0", "register_write_data[4:0] != 5'd0", "control_tb", "register_map"),
    (CONTROL, "power_frames_written <= write_power_frames;", "power_frames_written <= 1'b0;", "control_tb",
     "register_map"),
    (CONTROL, "snapshot_trigger_mode <= register_write_data[1];", "snapshot_trigger_mode <= register_write_data[0];",
     "control_tb", "snapshot_arm"),
    (CONTROL, "assign resync_write = write_control && register_write_data[0] && !register_replay;",
     "assign resync_write = write_control && register_write_data[0];", "control_tb", "replay"),
    (CONTROL, "assign events_clear = write_events && !register_replay;", "assign events_clear = write_events;",
     "control_tb", "replay"),
    (CONTROL, "assign reset_write = write_reset && !register_replay;", "assign reset_write = write_reset;",
     "control_tb", "replay"),
    (CONTROL, "read_pattern_errors && !read_replay", "read_pattern_errors", "control_tb", "replay"),
    (CONTROL, "assign weight_commit = write_weight_q && !register_replay;", "assign weight_commit = write_weight_q;",
     "control_tb", "replay"),
    (CONTROL, "assign snapshot_arm_write = write_snapshot_control && register_write_data[0] && !register_replay;",
     "assign snapshot_arm_write = write_snapshot_control && register_write_data[0];", "control_tb", "replay"),
    (CONTROL, "assign spi_command_write = write_spi_command && !register_replay;",
     "assign spi_command_write = write_spi_command;", "control_tb", "replay"),
    (CONTROL, "replayed_count <= replayed_count + 32'd1;", "replayed_count <= replayed_count + 32'd2;", "control_tb",
     "replayed"),
    (CONTROL, "assign host_refused_decoded = host_weight_write &&", "assign host_refused_decoded = 1'b0 &&",
     "control_tb", "host_weight"),
    (CONTROL, "host_weight_landed ? (landed_part ? 2'b10 : 2'b01) :", "host_weight_landed ? 2'b11 :", "control_tb",
     "host_weight"),
    (CONTROL, "assign register_weight_done = register_weight_landed && !host_weight_landed;",
     "assign register_weight_done = register_weight_landed;", "control_tb", "weight_slot"),
    (CONTROL, "assign register_weight_lost = weight_commit && !register_weight_free;",
     "assign register_weight_lost = 1'b0;", "control_tb", "weight_slot"),
    (CONTROL, "assign event_set = {switch_flush, phase_crossed, spi_ignored,",
     "assign event_set = {switch_flush, 2'b00, spi_ignored,",
     "control_tb", "phase_crossing"),
    (CONTROL, "capture_written <= {write_capture_b, write_capture_a};", "capture_written <= '0;", "control_tb",
     "phase_crossing"),
    (CONTROL, "activation_done <= activation_waiting && activation_boundary && activation_pending && !host_activate_cancel;",
     "activation_done <= activation_waiting && activation_pending && !host_activate_cancel;", "control_tb",
     "host_activation"),
    (CONTROL, "activation_waiting <= host_activate_taken ||", "activation_waiting <= write_activate || host_activate_taken ||",
     "control_tb", "host_activation"),
    (CONTROL, "assign activation_withdrawn = activation_by_host && (host_activate_cancel || array_reset);",
     "assign activation_withdrawn = activation_by_host && array_reset;", "control_tb", "host_cancel"),
    (CONTROL, "assign activation_withdrawn = activation_by_host && (host_activate_cancel || array_reset);",
     "assign activation_withdrawn = host_activate_cancel || array_reset;", "control_tb", "host_cancel"),
    (CONTROL, "assign activation_withdrawn = activation_by_host && (host_activate_cancel || array_reset);",
     "assign activation_withdrawn = activation_by_host && host_activate_cancel;", "control_tb", "host_cancel"),
    (CONTROL, "assign host_activate_taken = host_activate && !host_activate_cancel;",
     "assign host_activate_taken = host_activate;", "control_tb", "host_cancel"),
    (CONTROL, "(activation_waiting && !(activation_boundary && activation_pending) &&\n"
     "                             !host_activate_cancel);",
     "(activation_waiting && !(activation_boundary && activation_pending));", "control_tb", "host_cancel"),
    (CONTROL, "spi_sdio_out <= transfer_bus && transfer_frame[23];", "spi_sdio_out <= transfer_bus && transfer_frame[22];",
     "control_tb", "spi_frame"),
    (CONTROL, "spi_sclk <= transfer_bus && transfer_count[2];", "spi_sclk <= transfer_bus && transfer_count[1];",
     "control_tb", "spi_sclk"),
    (CONTROL, "SPI_END = 8'(8 * SPI_BITS);", "SPI_END = 8'(8 * SPI_BITS + 4);", "control_tb", "spi_cs"),
    (CONTROL, "transfer_read && transfer_count[7:3] >= SPI_TURNAROUND);",
     "transfer_read && transfer_count[7:3] > SPI_TURNAROUND);", "control_tb", "spi_sdio"),
    (CONTROL, "read_shift <= {read_shift[6:0], sdio_sample};", "read_shift <= {sdio_sample, read_shift[7:1]};",
     "control_tb", "spi_read"),
    (CONTROL, "assign spi_busy = command_pending || (transfer_active && transfer_command);",
     "assign spi_busy = command_pending;", "control_tb", "spi_busy"),
    (CONTROL, "assign training_first = pattern_due != 2'b00 && !(command_pending && command_waited);",
     "assign training_first = pattern_due != 2'b00 && !command_pending;", "control_tb", "spi_training"),
    (CONTROL, "assign training_first = pattern_due != 2'b00 && !(command_pending && command_waited);",
     "assign training_first = pattern_due != 2'b00;", "control_tb", "spi_wait"),
    (CONTROL, "else if (transfer_end && !transfer_command", "else if (transfer_active && !transfer_command",
     "control_tb", "spi_training"),
    (CONTROL, "(pattern_held ^ pattern_active) & ~converter_reset;", "(pattern_held ^ pattern_active);",
     "control_tb", "spi_training"),
    (CONTROL, "assign pattern_held = pattern_wanted & clock_present;", "assign pattern_held = pattern_wanted;",
     "control_tb", "spi_clock_present"),
    (CONTROL, "pattern_shadow[!pattern_due[0]]};", "8'h00};", "control_tb", "spi_shadow"),
    (CONTROL, "assign command_shadowed = !command_read && command_address == PATTERN_ADDRESS && pattern_owned[command_converter];",
     "assign command_shadowed = 1'b0;", "control_tb", "spi_shadow"),
    (CONTROL, "assign command_shadowed = !command_read && command_address",
     "assign command_shadowed = command_address", "control_tb", "spi_shadow"),
    (CONTROL, "        if (converter_reset[c])\n          pattern_shadow[c] <= '0;",
     "        if (1'b0)\n          pattern_shadow[c] <= '0;", "control_tb", "spi_shadow"),
    (CONTROL, "converter_reset <= register_write_data[1:0];",
     "converter_reset <= {register_write_data[0], register_write_data[1]};", "control_tb", "converter_reset"),
    (CONTROL, "      switch_time <= '0;", "      switch_time <= 48'd16;", "switch_tb", "switch_reset_values"),
    (CONTROL, "      switch_flushed <= '0;", "      switch_flushed <= 'x;", "switch_tb", "switch_no_unknown_output"),
    (CONTROL, "stale_found <= !epoch_set_held || ", "stale_found <= ", "switch_tb", "switch_no_epoch"),
    (CONTROL, "FRAME_BASE_START = 44'd3;", "FRAME_BASE_START = 44'd4;", "switch_tb", "switch_first_frame"),
    (CONTROL, "frame_base <= epoch_cycle[47:4];", "frame_base <= epoch_cycle[47:4] - 44'd1;", "switch_tb",
     "switch_on_frame"),
    (CONTROL, "frame_bank_decoded <= frame_bank_boundary;", "frame_bank_decoded <= pending_bank_next;", "switch_tb",
     "switch_change_on_boundary"),
    (CONTROL, "? &late_difference[42:1] :", "? &late_difference[42:2] :", "switch_tb", "switch_too_late_edge"),
    (CONTROL, "assign later_than_last = !order_difference[43] && order_difference[42:0] != '0;",
     "assign later_than_last = candidate_frame > last_frame;", "switch_tb", "switch_wrap"),
    (CONTROL, "assign activation_boundary = beam_first && !entry_taken;", "assign activation_boundary = beam_first;",
     "switch_tb", "switch_held_change"),
    (CONTROL, "activation_done <= activation_waiting && activation_boundary &&",
     "activation_done <= activation_waiting && beam_first &&", "switch_tb", "switch_activation_done"),
    (CONTROL, "        pointing_0 <= slot_pointing_0;", "        pointing_0 <= pointing_0;", "switch_tb",
     "switch_pointing_read"),
    (CONTROL, "entry_taken <= entry_applied;", "entry_taken <= 1'b0;", "switch_tb", "switch_consecutive"),
    (CONTROL, "(host_weight_bank == frame_bank_decoded || host_bank_named);",
     "(host_weight_bank == frame_bank_decoded);", "switch_tb", "switch_weight_named"),
    (CONTROL, "assign host_bank_named = bank_named[host_weight_bank] || (activation_pending && pending_bank == host_weight_bank);",
     "assign host_bank_named = bank_named[host_weight_bank];", "switch_tb", "switch_weight_named"),
    (CONTROL, "5'(beam_early && slot_valid && slot_bank == 1'(b));", "5'(1'b0);", "switch_tb", "switch_weight_released"),
    (CONTROL, "    else if (misaligned_found)\n      switch_reason = 3'd2;\n    else if (full_found)\n      switch_reason = 3'd3;",
     "    else if (full_found)\n      switch_reason = 3'd3;\n    else if (misaligned_found)\n      switch_reason = 3'd2;",
     "switch_tb", "switch_order"),
    (CONTROL, "full_found <= queue_count[4];", "full_found <= 1'b0;", "switch_tb", "switch_queue_full_at_16"),
    (CONTROL, "full_found <= queue_count[4];", "full_found <= queue_count >= 5'd15;", "switch_tb",
     "switch_slot_not_counted"),
    (CONTROL, "      head_inverse <= '1;", "      head_inverse <= queue_read[43:0];", "switch_tb", "switch_head"),
    (CONTROL, "17'(queue_count) + 17'(slot_valid);", "17'(queue_count);", "switch_tb", "switch_flush"),
    (CONTROL, "epoch_count <= epoch_count + 8'd1;", "epoch_count <= epoch_count + 8'd2;", "switch_tb",
     "switch_epoch_count"),
    (CONTROL, "      compare_window <= 1'b0;\n      held_valid <= 1'b0;\n", "      compare_window <= 1'b0;\n",
     "switch_tb", "switch_array_reset"),
    (CONTROL, "port_reset <= array_reset_next;", "port_reset <= array_reset;",
     "switch_tb", "switch_first_cycle_after_reset"),
    (CONTROL, "assign entry_applied = beam_first_next && slot_valid;",
     "assign entry_applied = beam_first_next && slot_valid && !switch_clear;", "switch_tb", "switch_clear_on_boundary"),
    (CONTROL, "        queue_count <= '0;\n        slot_valid <= 1'b0;\n      end else begin",
     "        queue_count <= '0;\n        slot_valid <= slot_valid && !epoch_started;\n      end else begin",
     "switch_tb", "switch_clear_before"),
    (CONTROL, "assign register_switch_push = register_switch_command && !register_write_data[1];",
     "assign register_switch_push = register_switch_command && register_write_data[0];", "switch_tb",
     "switch_clear_wins"),
    (CONTROL, "register_switch_command = write_switch_command && !register_replay",
     "register_switch_command = write_switch_command", "switch_tb", "switch_replay"),
    (CONTROL, "switch_applied <= switch_applied + 16'd1;", "switch_applied <= switch_applied + 16'd2;", "switch_tb",
     "switch_counts"),
    (CONTROL, "frame_switched <= entry_applied;", "frame_switched <= 1'b0;", "switch_tb", "switch_switched"),
    (CONTROL, "(host_switch_taken && host_switch_clear);", "(host_switch_taken || host_switch_clear);", "switch_tb",
     "switch_host_port"),
    (CONTROL, "assign epoch_start = sync_registered && start_armed;", "assign epoch_start = 1'b0;", "switch_tb",
     "switch_waits"),
    # the window of an old-epoch boundary left open through an epoch start
    (CONTROL, "      if (beam_early && !epoch_start)\n        compare_window <= 1'b1;\n"
     "      else if (compare_cycle || epoch_start)",
     "      if (beam_early)\n        compare_window <= 1'b1;\n      else if (compare_cycle)", "switch_tb",
     "switch_pointing_at_epoch_start"),
    (CONTROL, "? &late_difference[42:1] :", "? &late_difference[42:2] :", "lockstep_tb", "lockstep"),
    (CONTROL, "assign later_than_last = !order_difference[43] && order_difference[42:0] != '0;",
     "assign later_than_last = candidate_frame > last_frame;", "lockstep_tb", "lockstep"),
    (CONTROL, "head_due <= head_difference == 44'd2;", "head_due <= head_difference[3:0] == 4'd2;", "lockstep_tb",
     "lockstep"),
    (CONTROL, "stale_found <= !epoch_set_held || epoch_start || epoch_started ||",
     "stale_found <= !epoch_set_held || epoch_start ||", "lockstep_tb", "lockstep"),
    (CONTROL, "full_found <= queue_count[4];", "full_found <= queue_count[4] && queue_count[0];", "lockstep_tb",
     "lockstep"),
    (CONTROL, "assign switch_read_zero = register_address[15:4] != ADDRESS_SWITCH_RESULT[15:4] ||",
     "assign switch_read_zero = register_address[11:4] != ADDRESS_SWITCH_RESULT[11:4] ||", "lockstep_tb", "lockstep"),
    # just outside each exemption: ready back a cycle late after an array reset, and a host word refused for a
    # pending activation of either bank
    (CONTROL, "port_reset <= array_reset_next;", "port_reset <= array_reset;", "lockstep_tb", "lockstep"),
    (CONTROL, "(activation_pending && pending_bank == host_weight_bank)", "activation_pending", "lockstep_tb",
     "lockstep"),
    (JTAG_MODEL, "assign JTCK = tck;", "assign JTCK = TCK;", "bridge_tb", "jtag_idle"),
    (JTAG_MODEL, "data_shift <= {tdi, data_shift[31:1]};", "data_shift <= {data_shift[30:0], tdi};",
     "bridge_tb", "jtag_idcode"),
    (BRIDGE, "request_write <= scan[48];", "request_write <= scan[47];", "bridge_tb", "jtag_write"),
    (BRIDGE, "            array_read_data <= register_read_data;\n          end else begin",
     "            array_read_data <= '0;\n          end else begin", "bridge_tb", "jtag_read"),
    (BRIDGE, "            if (register_ready || register_hold) begin", "            if (1'b1) begin", "bridge_tb",
     "jtag_refused"),
    (BRIDGE, "          if (register_hold)\n            register_request <= 1'b1;\n          else if",
     "          if", "bridge_tb", "jtag_hold"),
    (BRIDGE, "read_over <= register_read_valid || (!register_ready && !register_hold);",
     "read_over <= register_read_valid;", "bridge_tb", "jtag_refused_mid_read"),
    (BRIDGE, "        if (in_flight)\n          ignored <= 1'b1;", "        if (1'b0)\n          ignored <= 1'b1;",
     "bridge_tb", "jtag_in_flight"),
    (BRIDGE, "        if (in_flight)\n          ignored <= 1'b1;", "        if (1'b0)\n          ignored <= 1'b1;",
     "bridge_tb", "crossing_stable"),
    (BRIDGE, "er1_scanned && scan_count == SCAN_FULL &&", "er1_scanned &&", "bridge_tb", "jtag_short_scan"),
    (BRIDGE, "jtag_update && er1_scanned &&", "jtag_update &&", "bridge_tb", "jtag_other_instruction"),
    (BRIDGE, "      jtag_reset_stage <= '1;", "      jtag_reset_stage <= '0;", "bridge_tb", "jtag_power_on"),
    # the register port's decisions at an array reset, each reverted to a split between flops
    (CONTROL, "assign register_ready = !port_reset && !port_busy;", "assign register_ready = array_running && !port_busy;",
     "slot_tb", "slot_host_write"),
    (CONTROL, "assign register_ready = !port_reset && !port_busy;", "assign register_ready = array_running && !port_busy;",
     "slot_tb", "slot_jtag_write"),
    (CONTROL, "assign register_ready = !port_reset && !port_busy;", "assign register_ready = array_running && !port_busy;",
     "slot_tb", "slot_jtag_full"),
    (CONTROL, "      weight_slot_valid <= register_weight_waiting;",
     "      weight_slot_valid <= register_weight_waiting && (host_weight_write || array_reset);", "slot_tb", "slot_weight"),
    (ARBITER, "  assign jtag_active = jtag_request && !weight_block_held;\n"
     "  assign jtag_ready = register_ready && !weight_block_held;\n  assign jtag_hold = weight_block_held;",
     "  assign jtag_active = jtag_request && !host_weight_block;\n"
     "  assign jtag_ready = register_ready && !host_weight_block;\n  assign jtag_hold = host_weight_block;",
     "slot_tb", "slot_jtag_hold"),
    (BRIDGE, "          if (!read_over) begin\n"
     "            read_over <= register_read_valid || (!register_ready && !register_hold);\n"
     "            array_refused <= !register_read_valid;\n"
     "            array_read_data <= register_read_data;\n"
     "          end else begin\n"
     "            read_over <= 1'b0;\n"
     "            acknowledge_toggle <= !acknowledge_toggle;\n"
     "            if (array_refused)\n"
     "              array_read_data <= '0;\n"
     "            array_state <= IDLE;\n"
     "          end",
     "          if (register_read_valid || !register_ready) begin\n"
     "            acknowledge_toggle <= !acknowledge_toggle;\n"
     "            array_refused <= !register_read_valid;\n"
     "            array_read_data <= register_read_valid ? register_read_data : '0;\n"
     "            array_state <= IDLE;\n"
     "          end",
     "slot_tb", "slot_jtag_read"),
]

# The fault of each beam switching model mutant whose counterexample switch_tb replays on its cycle, translated
# to control: name, replacements in control.sv (each text exactly once), check that must fail. The anchors are
# in control's switch code.
HELD_CLEAR = "      if (held_take)\n        held_valid <= 1'b0;\n      else if (write_pointing)\n        held_valid <= 1'b1;"
ANSWER_DONE = "activation_done <= activation_waiting && activation_boundary && activation_pending && !host_activate_cancel;"
ANSWER_WAIT = "(activation_waiting && !(activation_boundary && activation_pending) &&"
PENDING_KEPT = "(activation_pending && !activation_boundary && !activation_withdrawn);"
TRACE_MUTANTS = [
    # a pending activation is answered on a boundary with an entry and dropped
    ("activation_on_entry", [
        (ANSWER_DONE, ANSWER_DONE.replace("activation_boundary", "beam_first")),
        (ANSWER_WAIT, ANSWER_WAIT.replace("activation_boundary", "beam_first")),
        (PENDING_KEPT, PENDING_KEPT.replace("activation_boundary", "beam_first")),
     ], "switch_trace_activation_on_entry"),
    # a pending activation is dropped on a boundary with an entry
    ("activation_lost_on_entry", [
        (PENDING_KEPT, PENDING_KEPT.replace("activation_boundary", "beam_first")),
     ], "switch_trace_activation_lost_on_entry"),
    # the executor's cancel at a host port reset leaves the host's activation pending and answered
    ("activation_survives_port_reset", [
        ("assign activation_withdrawn = activation_by_host && (host_activate_cancel || array_reset);",
         "assign activation_withdrawn = activation_by_host && array_reset;"),
        (ANSWER_WAIT + "\n                             !host_activate_cancel);",
         "(activation_waiting && !(activation_boundary && activation_pending));"),
        (ANSWER_DONE, ANSWER_DONE.replace(" && !host_activate_cancel", "")),
     ], "switch_trace_activation_survives_port_reset"),
    # a held POINTING change is dropped when an entry queued after the write is applied, which needs the count of
    # the entries ahead of the write
    ("held_change_dropped_by_later_entry", [
        ("  logic held_valid;\n", "  logic held_valid;\n  logic [4:0] held_ahead;\n"),
        ("      compare_window <= 1'b0;\n      held_valid <= 1'b0;",
         "      compare_window <= 1'b0;\n      held_valid <= 1'b0;\n      held_ahead <= '0;"),
        (HELD_CLEAR, "      if (held_take || (entry_applied && held_ahead == 5'd0))\n        held_valid <= 1'b0;\n"
                     "      else if (write_pointing)\n        held_valid <= 1'b1;\n"
                     "      if (write_pointing)\n        held_ahead <= queue_count + 5'(slot_valid);\n"
                     "      else if (entry_applied && held_ahead != 5'd0)\n        held_ahead <= held_ahead - 5'd1;"),
     ], "switch_trace_held_change_dropped_by_later_entry"),
    # a held POINTING change is dropped on a boundary with an entry
    ("pointing_lost_on_entry", [
        (HELD_CLEAR, HELD_CLEAR.replace("if (held_take)", "if (held_take || entry_applied)")),
     ], "switch_trace_pointing_lost_on_entry"),
    # L = 1: T - F in [1, 2^43) is in time, which bit 0 of the difference decides
    ("short_lead", [
        ("? &late_difference[42:1] :", "? &late_difference[42:1] || (&late_difference[42:2] && late_full[0]) :"),
     ], "switch_trace_short_lead"),
    # an entry leaves its bank's count when it moves into the slot
    ("slot_bank_written", [
        ("5'(beam_early && slot_valid && slot_bank == 1'(b));", "5'(slot_load && head_bank == 1'(b));"),
     ], "switch_trace_slot_bank_written"),
]

# a lockstep mutant needs more cycles than Icarus runs in a few minutes
MUTANT_RUNS = {"lockstep_tb": ("verilator", ["+cycles=300000", "+seed=3", "+coverage_bar=0"] + LOCKSTEP_PLUSARGS)}

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)

# testbenches whose result line of every check is printed, and that line
LISTED = ("switch_tb", "lockstep_tb")
CHECK_LINE = re.compile(r"^(PASS|FAIL) (\w+)( \(\d+(?: of \d+)?\)|: never evaluated)$", re.MULTILINE)


def run(command, log, timeout=1200):
    """Run a command from the repository root, keep its output in log and return (status, output)."""
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
        output, status = result.stdout, result.returncode
    except FileNotFoundError as error:
        output, status = f"cannot run {command[0]}: {error}\n", 127
    except subprocess.TimeoutExpired as error:
        output, status = f"{command[0]} timed out after {timeout} s\n{error.output or ''}", 124
    log.write_text(output)
    return status, output


def require(tools):
    missing = [tool for tool in tools if shutil.which(tool) is None]
    for tool in missing:
        print(f"FAIL missing tool: {tool}")
    return not missing


def lint(build):
    """Verilator -Wall, slang through yosys and Icarus on each module alone; any finding fails."""
    directory = build / "lint"
    directory.mkdir(parents=True, exist_ok=True)
    blackboxes = subprocess.run(["yosys-config", "--datdir"], stdout=subprocess.PIPE, text=True).stdout.strip()
    blackboxes += "/ecp5/cells_bb.v"
    passed = failed = 0
    for top, files, models in (("control", [SYNC_BIT, CONTROL], []), ("jtag_register_bridge", [BRIDGE], [JTAG_MODEL, PRIMITIVES]),
                               ("JTAGG", [], [JTAG_MODEL])):
        sources = [PACKAGE] + files
        checks = {
            "verilator": ["verilator", "--lint-only", "-Wall", "--timing", "--timescale", "1ps/1ps", "--top-module", top,
                          "tb/unit/control/lint.vlt"] + sources + models,
            "icarus": ["iverilog", "-g2012", "-o", str(directory / f"{top}.vvp"), "-s", top] + sources + models,
        }
        if files:
            checks["slang"] = ["yosys", "-p", f"read_slang --empty-blackboxes -v {blackboxes} --top {top} "
                               + " ".join(sources)]
        for tool, command in checks.items():
            status, output = run(command, directory / f"{top}_{tool}.log")
            if tool == "slang":
                clean = status == 0 and "Build succeeded: 0 errors, 0 warnings" in output
            elif tool == "verilator":
                clean = status == 0 and not re.search(r"^%(Warning|Error)", output, re.MULTILINE)
            else:
                clean = status == 0 and output.strip() == ""
            if clean:
                passed += 1
                print(f"PASS lint {tool} {top}")
            else:
                failed += 1
                print(f"FAIL lint {tool} {top} (see {directory / f'{top}_{tool}.log'})")
    return passed, failed


def build_bench(simulator, bench, build, sources):
    """Compile a testbench; return the command that runs it, or None."""
    directory = build / f"{simulator}_{bench}"
    directory.mkdir(parents=True, exist_ok=True)
    if simulator == "icarus":
        command_file = directory / "timescale.f"
        command_file.write_text("+timescale+1ns/1ps\n")
        binary = directory / f"{bench}.vvp"
        command = ["iverilog", "-g2012", "-c", str(command_file), "-o", str(binary), "-s", bench] + sources
        runner = ["vvp", "-n", str(binary)]
    else:
        jobs = os.environ.get("JOBS", "3")
        command = ["verilator", "--binary", "--timing", "-j", jobs, "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--timescale", "1ns/1ps", "--top-module", bench, "-Mdir", str(directory / "obj"),
                   "-o", bench] + sources
        runner = [str(directory / "obj" / bench)]
    status, _ = run(command, directory / "build.log")
    if status != 0:
        print(f"FAIL build {simulator} {bench} (see {directory / 'build.log'})")
        return None
    return runner


def simulate(name, runner, plusargs, log):
    """Run one testbench; return (passed, failed, failing check names, output)."""
    status, output = run(runner + plusargs, log)
    found = SUMMARY.findall(output)
    if not found:
        return 0, 1, ["no summary line"], output
    passed, failures = (int(value) for value in found[-1])
    names = re.findall(r"^FAIL (\w+)", output, re.MULTILINE)
    if status != 0 and failures == 0:
        return passed, 1, [f"exit status {status}"], output
    if passed + failures == 0:
        return 0, 1, ["no check ran"], output
    return passed, failures, names, output


def sync_depth(build, control=CONTROL):
    """Synthesize control alone and check the LUT levels behind the sync input register."""
    directory = build / "sync_depth"
    directory.mkdir(parents=True, exist_ok=True)
    netlist = directory / "control.json"
    status, _ = run(["yosys", "-q", "-p", f"read_slang {PACKAGE} {SYNC_BIT} {control} --top control; "
                     f"synth_ecp5 -top control -nowidelut -json {netlist}"], directory / "synth.log")
    if status != 0:
        print(f"FAIL sync_depth: synthesis failed (see {directory / 'synth.log'})")
        return 0, 1
    status, output = run([sys.executable, str(HERE / "sync_depth.py"), str(netlist)], directory / "depth.log")
    print(output.strip().splitlines()[0] if output.strip() else "FAIL sync_depth: no output")
    return (1, 0) if status == 0 and output.startswith("PASS") else (0, 1)


def tests(build, only=None):
    if only:
        passed = failed = 0
    else:
        passed, failed = lint(build)
        depth_passed, depth_failed = sync_depth(build)
        passed += depth_passed
        failed += depth_failed
    runners = {}
    for name, simulator, bench, plusargs in RUNS:
        if only and bench != only:
            continue
        key = (simulator, bench)
        if key not in runners:
            runners[key] = build_bench(simulator, bench, build, BENCHES[bench])
        if runners[key] is None:
            failed += 1
            print(f"FAIL {name}: no build")
            continue
        run_passed, run_failed, names, output = simulate(name, runners[key], plusargs, build / f"{name}.log")
        passed += run_passed
        failed += run_failed
        if bench in LISTED:
            # a failing check is printed without its figures, which a planted fault may change alone
            for state, check, figures in CHECK_LINE.findall(output):
                print(f"{state} {name} {check}{figures if state == 'PASS' else ''}")
        if bench == "lockstep_tb":
            for line in output.splitlines():
                if line.startswith("lockstep: "):
                    print(f"INFO {name} {line[len('lockstep: '):]}")
        state = "PASS" if run_failed == 0 else "FAIL"
        detail = "" if run_failed == 0 else " (" + ", ".join(sorted(set(names))) + ")"
        print(f"{state} {name}: {run_passed} passed, {run_failed} failed{detail}")
    return passed, failed


def mutants(build, only=None):
    planted = [(str(index), f"{index:02d}_{target}", path, [(original, replacement)], bench, target)
               for index, (path, original, replacement, bench, target) in enumerate(MUTANTS)]
    planted += [(name, f"trace_{name}", CONTROL, replacements, "switch_tb", target)
                for name, replacements, target in TRACE_MUTANTS]
    passed = failed = 0
    for label, folder, path, replacements, bench, target in planted:
        if only and bench != only:
            continue
        directory = build / "mutants" / folder
        directory.mkdir(parents=True, exist_ok=True)
        text = (ROOT / path).read_text()
        for original, replacement in replacements:
            if text.count(original) != 1:
                print(f"FAIL mutant {label} {target}: a text to replace occurs {text.count(original)} times in {path}")
                text = None
                break
            text = text.replace(original, replacement)
        if text is None:
            failed += 1
            continue
        mutated = directory / Path(path).name
        mutated.write_text(text)
        sources = [str(mutated) if name == path else name for name in BENCHES[bench]]
        simulator, plusargs = MUTANT_RUNS.get(bench, ("icarus", []))
        runner = build_bench(simulator, bench, directory, sources)
        if runner is None:
            failed += 1
            continue
        _, _, names, _ = simulate(target, runner, plusargs, directory / "run.log")
        if target in names:
            passed += 1
            print(f"PASS mutant {label} caught by {target}")
        else:
            failed += 1
            print(f"FAIL mutant {label} not caught by {target} (failing: {', '.join(sorted(set(names))) or 'none'})")
    return passed, failed


def equivalence(build, revision, cycles, late_sync=False, refused_from=None):
    """Run the lockstep testbench of the current control against the control of a git revision."""
    directory = build / "equivalence"
    directory.mkdir(parents=True, exist_ok=True)
    shown = subprocess.run(["git", "show", f"{revision}:{CONTROL}"], cwd=ROOT, stdout=subprocess.PIPE,
                           stderr=subprocess.STDOUT, text=True)
    if shown.returncode != 0 or shown.stdout.count("module control\n") != 1:
        print(f"FAIL equivalence: no control module in {revision}:{CONTROL}")
        return 0, 1
    reference = directory / "control_reference.sv"
    reference.write_text(shown.stdout.replace("module control\n", "module control_reference\n"))
    sources = [PACKAGE, RESET, RESET_NEXT, SYNC_BIT, str(reference), CONTROL, "tb/unit/control/equivalence_tb.sv"]
    passed = failed = 0
    for simulator, run_cycles in (("verilator", cycles), ("icarus", cycles // 20)):
        runner = build_bench(simulator, "equivalence_tb", directory, sources)
        if runner is None:
            failed += 1
            continue
        name = f"equivalence_{simulator}_{revision}"
        plusargs = [f"+cycles={run_cycles}"] + (["+late_sync"] if late_sync else [])
        if refused_from is not None:
            plusargs.append(f"+refused_from={refused_from:x}")
        run_passed, run_failed, names, output = simulate(name, runner, plusargs,
                                                         directory / f"{simulator}.log")
        for line in output.splitlines():
            if " cycles, " in line or "all ones" in line:
                print(f"INFO {simulator}: {line}")
        passed += run_passed
        failed += run_failed
        state = "PASS" if run_failed == 0 else "FAIL"
        print(f"{state} {name}: {run_passed} passed, {run_failed} failed")
    return passed, failed


def lockstep(build, cycles, seeds, control, exempt, simulator, check_reference=True):
    """Run the lockstep testbench on each seed against a control source (default the present one)."""
    passed = failed = 0
    if check_reference:
        status, output = run([sys.executable, str(HERE / "release_reference.py"), "--check"],
                             build / "release_reference.log")
        print(output.strip() or "FAIL release_reference: no output")
        if status == 0:
            passed += 1
        else:
            failed += 1
    directory = build / "lockstep"
    directory.mkdir(parents=True, exist_ok=True)
    source = Path(control).resolve() if control else ROOT / CONTROL
    if not source.is_file():
        print(f"FAIL lockstep: no control source {source}")
        return passed, failed + 1
    sources = [str(source) if name == CONTROL else name for name in BENCHES["lockstep_tb"]]
    runner = build_bench(simulator, "lockstep_tb", directory, sources)
    if runner is None:
        return passed, failed + 1
    plusargs = [f"+cycles={cycles}"] + [f"+exempt_{name}" for name in exempt]
    for seed in seeds:
        name = f"lockstep_{simulator}_seed{seed}"
        run_passed, run_failed, names, output = simulate(name, runner, plusargs + [f"+seed={seed}"],
                                                         directory / f"seed{seed}.log")
        for line in output.splitlines():
            if line.startswith("lockstep: "):
                print(f"INFO {name} {line[len('lockstep: '):]}")
        # a class that the testbench does not know would otherwise exempt nothing unnoticed
        for exemption in exempt:
            if f"lockstep: exemption {exemption}:" not in output:
                print(f"FAIL {name}: the testbench has no exemption class {exemption}")
                run_failed += 1
                names.append("exemption")
        passed += run_passed
        failed += run_failed
        state = "PASS" if run_failed == 0 else "FAIL"
        detail = "" if run_failed == 0 else " (" + ", ".join(sorted(set(names))) + f", see {directory / f'seed{seed}.log'})"
        print(f"{state} {name}: {run_passed} passed, {run_failed} failed{detail}")
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutants", action="store_true", help="show that each check fails on its planted fault")
    parser.add_argument("--depth-of", metavar="FILE", help="run only the sync depth check, on another control source")
    parser.add_argument("--against", metavar="REV", help="lockstep comparison with the control of a git revision")
    parser.add_argument("--cycles", type=int,
                        help="cycles of the comparison (2,000,000 with --against, 1,000,000 with --lockstep)")
    parser.add_argument("--lockstep", action="store_true",
                        help="the lockstep testbench against the control of release 1.1 on each of --seeds")
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 9)), help="seeds of --lockstep")
    parser.add_argument("--control", metavar="FILE", help="with --lockstep, the control source to compare")
    parser.add_argument("--exempt", nargs="*", default=LOCKSTEP_EXEMPTIONS, metavar="CLASS",
                        help="with --lockstep, exemption classes of the testbench to apply (default "
                             + " ".join(LOCKSTEP_EXEMPTIONS) + ", none when given without a class)")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator",
                        help="simulator of --lockstep")
    parser.add_argument("--refused-from", type=lambda text: int(text, 0), metavar="N",
                        help="with --against, both WEIGHT_REFUSED counts start at N after the first reset")
    parser.add_argument("--late-sync", action="store_true",
                        help="with --against, a reference that takes the sync pulse a cycle before the current control")
    parser.add_argument("--bench", choices=sorted(BENCHES),
                        help="run only this testbench, without the lint and sync depth checks")
    parser.add_argument("--build", default=os.environ.get("BUILD", str(ROOT / "build")) + "/control/unit")
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    if not require(["iverilog", "vvp", "verilator", "yosys", "yosys-config"]):
        print("control: 0 passed, 1 failed")
        return 1
    if args.depth_of:
        passed, failed = sync_depth(build, args.depth_of)
        print(f"control sync depth: {passed} passed, {failed} failed")
    elif args.lockstep:
        passed, failed = lockstep(build, args.cycles or 1_000_000, args.seeds, args.control, args.exempt,
                                  args.simulator)
        print(f"control lockstep: {passed} passed, {failed} failed")
    elif args.against:
        passed, failed = equivalence(build, args.against, args.cycles or 2_000_000, args.late_sync,
                                     args.refused_from)
        print(f"control equivalence: {passed} passed, {failed} failed")
    elif args.mutants:
        passed, failed = mutants(build, args.bench)
        print(f"control mutants: {passed} passed, {failed} failed")
    else:
        passed, failed = tests(build, args.bench)
        print(f"control: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
