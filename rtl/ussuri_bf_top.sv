module ussuri_bf_top
  import ussuri_pkg::*;
#(
  parameter int HOST_HOLD_OFF_CYCLES = 2 ** 21,
  parameter int PHY_RESET_CYCLES = 2 ** 20,
  parameter bit LANE_TRAINING = 1'b1
) (
  input  logic       ref_clk,
  input  logic       board_sync,

  input  logic       adc_a_dco,
  input  logic       adc_a_fco,
  input  logic [7:0] adc_a_lane,
  output logic       adc_a_spi_cs_n,
  output logic       adc_a_reset,

  input  logic       adc_b_dco,
  input  logic       adc_b_fco,
  input  logic [7:0] adc_b_lane,
  output logic       adc_b_spi_cs_n,
  output logic       adc_b_reset,

  output logic       adc_spi_sclk,
  inout  wire        adc_spi_sdio,

  output logic [7:0] link_data,
  output logic       link_clk,
  output logic       link_frame,

  input  logic       eth_ref_clk,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  output logic       phy_mdc,
  inout  wire        phy_mdio,
  output logic       phy_reset_n,

  input  logic       board_reset_n,
  output logic [3:0] status_led
);

  // array pll: 100 MHz in, VCO 600 MHz
  logic output_edge_clk;
  logic output_edge_clk_90;
  logic array_clk_pll;
  logic array_clk;
  logic array_clk_90;
  logic array_pll_locked;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV        (1),
    .CLKFB_DIV       (1),
    .FEEDBK_PATH     ("CLKOS2"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (2),
    .CLKOP_CPHASE    (1),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (2),
    .CLKOS_CPHASE    (1),
    .CLKOS_FPHASE    (4),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (6),
    .CLKOS2_CPHASE   (5),
    .CLKOS2_FPHASE   (0),
    .CLKOS3_ENABLE   ("ENABLED"),
    .CLKOS3_DIV      (6),
    .CLKOS3_CPHASE   (6),
    .CLKOS3_FPHASE   (4),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED")
  ) array_pll (
    .CLKI        (ref_clk),
    .CLKFB       (array_clk),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (output_edge_clk),
    .CLKOS       (output_edge_clk_90),
    .CLKOS2      (array_clk_pll),
    .CLKOS3      (array_clk_90),
    .LOCK        (array_pll_locked),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The feedback is taken from the global buffer output. Without the explicit
  // DCCA nextpnr routes CLKFB from CLKOS2 through fabric and the array clock
  // is no longer zero-delay to the reference pins.
  DCCA array_clock_buffer (
    .CLKI(array_clk_pll),
    .CE  (1'b1),
    .CLKO(array_clk)
  );

  // ethernet pll: 100 MHz in, VCO 625 MHz, 125 MHz out
  logic ethernet_clk;
  logic ethernet_feedback;
  logic ethernet_pll_locked;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV        (4),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("INT_OP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (4),
    .CLKOP_FPHASE    (0),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED")
  ) ethernet_pll (
    .CLKI        (eth_ref_clk),
    .CLKFB       (ethernet_feedback),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (ethernet_clk),
    .CLKOS       (),
    .CLKOS2      (),
    .CLKOS3      (),
    .LOCK        (ethernet_pll_locked),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    (ethernet_feedback)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // array domain resets
  logic power_on_reset;
  logic array_reset;
  logic array_reset_next;
  logic [5:0] reset_request;

  sync_reset power_on_synchronizer (
    .clk      (array_clk),
    .reset_in (!board_reset_n),
    .reset_out(power_on_reset)
  );

  // clock supervision and the forwarded clock restart only at power-on or
  // PLL lock loss, so an array reset alone does not retrain the converters
  logic supervisor_reset;

  sync_reset supervisor_reset_synchronizer (
    .clk      (array_clk),
    .reset_in (!board_reset_n || !array_pll_locked),
    .reset_out(supervisor_reset)
  );

  // the stage before the last also goes to control, whose register port takes
  // the reset through a flop of its own
  sync_reset_next array_reset_synchronizer (
    .clk       (array_clk),
    .reset_in  (!board_reset_n || !array_pll_locked || reset_request[2]),
    .reset_out (array_reset),
    .reset_next(array_reset_next)
  );

  // control
  logic        epoch_set;
  logic        epoch_start;
  logic        sync_on_epoch;
  logic [47:0] epoch_cycle;
  logic        filter_first;
  frame_tag_t  filter_tag;
  logic        sync_io_register;
  logic        start_wanted;
  logic        epoch_wanted;
  logic        epoch_set_held;
  logic        active_bank;
  logic        frame_bank_decoded;
  logic [BEAMS-1:0][$clog2(POINTINGS)-1:0] frame_pointing;
  logic [BEAMS-1:0][3:0] frame_shift;
  logic        activation_pending;
  logic        frame_switched;
  logic [7:0]  epoch_count;
  logic [BEAMS-1:0] weight_write;
  logic [1:0]  weight_write_part;
  logic        weight_bank;
  logic [$clog2(POINTINGS)-1:0] weight_pointing;
  logic [$clog2(SUBBANDS)-1:0] weight_subband;
  logic [$clog2(ELEMENTS)-1:0] weight_element;
  logic [WEIGHT_WIDTH-1:0] weight_i;
  logic [WEIGHT_WIDTH-1:0] weight_q;
  logic        dc_enable;
  logic        pattern_enable;
  logic [ELEMENTS-1:0] pattern_clear;
  logic [ELEMENTS-1:0][3:0] align_delay;
  logic [1:0][1:0] capture_phase;
  logic [1:0][4:0] sample_offset;
  logic        spi_sdio_out;
  logic        spi_sdio_enable;

  logic [1:0]        capture_locked;
  logic [1:0]        capture_aligned;
  logic [1:0]        phase_alarm;
  logic [1:0]        underrun;
  logic [1:0]        frame_lock_lost;
  logic [1:0]        clock_lost_event;
  logic [1:0]        phase_crossed;
  logic [1:0]        capture_written;
  logic [1:0][3:0]   edge_map;
  logic [1:0][3:0]   recorded_edge_map;
  logic [1:0][31:0]  loss_index;
  logic [1:0][31:0]  join_index;
  logic [1:0][15:0]  training_status;
  logic [ELEMENTS-1:0][15:0] pattern_errors;

  logic        output_aligned;
  logic        output_underrun;
  logic        frame_lost;

  logic        register_ready;
  logic        register_read_valid;
  logic [31:0] register_read_data;
  logic        register_request;
  logic        register_write;
  logic [15:0] register_address;
  logic [31:0] register_write_data;
  logic        register_replay;

  // register port masters: the JTAG bridge and the host executor
  // The JTAG bridge's side of the port is kept by name through synthesis, because
  // the netlist simulation drives the register port at these nets.
  (* keep *) logic        jtag_request;
  (* keep *) logic        jtag_write;
  (* keep *) logic [15:0] jtag_address;
  (* keep *) logic [31:0] jtag_write_data;
  (* keep *) logic        jtag_ready;
  logic                   jtag_hold;
  (* keep *) logic        jtag_read_valid;
  (* keep *) logic [31:0] jtag_read_data;

  jtag_register_bridge jtag_bridge (
    .array_clk          (array_clk),
    .power_on_reset     (power_on_reset),
    .register_request   (jtag_request),
    .register_write     (jtag_write),
    .register_address   (jtag_address),
    .register_write_data(jtag_write_data),
    .register_ready     (jtag_ready),
    .register_hold      (jtag_hold),
    .register_read_valid(jtag_read_valid),
    .register_read_data (jtag_read_data)
  );

  logic        host_request;
  logic        host_write;
  logic [15:0] host_address;
  logic [31:0] host_write_data;
  logic        host_replay;
  logic        host_counted;
  logic        host_weight_block;
  logic        host_ready;
  logic        host_taken;
  logic        host_read_valid;
  logic [31:0] host_read_data;

  register_arbiter arbiter (
    .array_clk          (array_clk),
    .array_reset        (array_reset),
    .power_on_reset     (power_on_reset),
    .jtag_request       (jtag_request),
    .jtag_write         (jtag_write),
    .jtag_address       (jtag_address),
    .jtag_write_data    (jtag_write_data),
    .jtag_ready         (jtag_ready),
    .jtag_hold          (jtag_hold),
    .jtag_read_valid    (jtag_read_valid),
    .jtag_read_data     (jtag_read_data),
    .host_request       (host_request),
    .host_write         (host_write),
    .host_address       (host_address),
    .host_write_data    (host_write_data),
    .host_replay        (host_replay),
    .host_counted       (host_counted),
    .host_weight_block  (host_weight_block),
    .host_ready         (host_ready),
    .host_taken         (host_taken),
    .host_read_valid    (host_read_valid),
    .host_read_data     (host_read_data),
    .register_request   (register_request),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_replay    (register_replay),
    .register_ready     (register_ready),
    .register_read_valid(register_read_valid),
    .register_read_data (register_read_data)
  );

  // host executor ports of control, the snapshot buffer and the power monitor
  logic        replay_command;
  logic        host_activate;
  logic        host_activate_bank;
  logic        host_activate_cancel;
  logic        activation_done;
  logic        host_switch_push;
  logic        host_switch_clear;
  logic [43:0] host_switch_frame;
  logic        host_switch_misaligned;
  logic [BEAMS-1:0][$clog2(POINTINGS)-1:0] host_switch_pointing;
  logic        host_switch_bank;
  logic [7:0]  host_switch_epoch;
  logic        host_switch_taken;
  logic        host_switch_answer;
  logic        host_switch_accepted;
  logic [2:0]  host_switch_reason;
  logic        host_weight_write;
  logic        host_weight_bank;
  logic        host_weight_beam;
  logic [2:0]  host_weight_element;
  logic        host_weight_part;
  logic [6:0]  host_weight_pointing;
  logic [2:0]  host_weight_subband;
  logic [16:0] host_weight_value;
  logic        host_weight_refused;
  logic        host_weight_landed;
  logic        snapshot_arm;
  logic        snapshot_trigger_mode;
  logic [47:0] snapshot_trigger_index;
  logic [31:0] snapshot_status;
  logic [47:0] snapshot_first_index;
  logic [15:0] power_frames;
  logic        power_frames_written;
  logic [31:0] power_period_number;
  logic [47:0] host_mac;
  logic [31:0] host_ip;
  logic [6:0] rgmii_delay;
  logic [8:0][31:0] host_counter;
  logic [1:0]  pattern_request;
  logic [1:0]  pattern_active;
  logic [1:0]  clock_present;

  /* verilator lint_off PINCONNECTEMPTY */
  control control (
    .array_clk          (array_clk),
    .array_reset        (array_reset),
    .array_reset_next   (array_reset_next),
    .power_on_reset     (power_on_reset),
    .array_pll_locked   (array_pll_locked),
    .board_sync         (board_sync),
    .register_request   (register_request),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_replay    (register_replay),
    .register_ready     (register_ready),
    .register_read_valid(register_read_valid),
    .register_read_data (register_read_data),
    .replay_command     (replay_command),
    .epoch_set          (epoch_set),
    .epoch_start        (epoch_start),
    .sync_on_epoch      (sync_on_epoch),
    .epoch_cycle        (epoch_cycle),
    .filter_first       (filter_first),
    .filter_tag         (filter_tag),
    .sync_mismatch      (),
    .sync_io_register   (sync_io_register),
    .start_wanted       (start_wanted),
    .epoch_wanted       (epoch_wanted),
    .epoch_set_held     (epoch_set_held),
    .frame_bank         (),
    .active_bank        (active_bank),
    .frame_bank_decoded (frame_bank_decoded),
    .frame_pointing     (frame_pointing),
    .frame_shift        (frame_shift),
    .activation_pending (activation_pending),
    .host_activate(host_activate),
    .host_activate_bank(host_activate_bank),
    .host_activate_cancel(host_activate_cancel),
    .activation_done(activation_done),
    .frame_switched     (frame_switched),
    .epoch_count        (epoch_count),
    .host_switch_push   (host_switch_push),
    .host_switch_clear  (host_switch_clear),
    .host_switch_frame  (host_switch_frame),
    .host_switch_misaligned(host_switch_misaligned),
    .host_switch_pointing(host_switch_pointing),
    .host_switch_bank   (host_switch_bank),
    .host_switch_epoch  (host_switch_epoch),
    .host_switch_taken  (host_switch_taken),
    .host_switch_answer (host_switch_answer),
    .host_switch_accepted(host_switch_accepted),
    .host_switch_reason (host_switch_reason),
    .host_weight_write(host_weight_write),
    .host_weight_bank(host_weight_bank),
    .host_weight_beam(host_weight_beam),
    .host_weight_element(host_weight_element),
    .host_weight_part(host_weight_part),
    .host_weight_pointing(host_weight_pointing),
    .host_weight_subband(host_weight_subband),
    .host_weight_value(host_weight_value),
    .host_weight_refused(host_weight_refused),
    .host_weight_landed(host_weight_landed),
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
    .spi_sclk           (adc_spi_sclk),
    .spi_select_n       ({adc_b_spi_cs_n, adc_a_spi_cs_n}),
    .spi_sdio_out       (spi_sdio_out),
    .spi_sdio_enable    (spi_sdio_enable),
    .spi_sdio_in        (adc_spi_sdio),
    .converter_reset    ({adc_b_reset, adc_a_reset}),
    .pattern_request    (pattern_request),
    .clock_present      (clock_present),
    .pattern_active(pattern_active),
    .snapshot_arm(snapshot_arm),
    .snapshot_trigger_mode(snapshot_trigger_mode),
    .snapshot_trigger_index(snapshot_trigger_index),
    .snapshot_status(snapshot_status),
    .snapshot_first_index(snapshot_first_index),
    .power_frames(power_frames),
    .power_frames_written(power_frames_written),
    .power_period_number(power_period_number),
    .host_mac(host_mac),
    .host_ip(host_ip),
    .rgmii_delay(rgmii_delay),
    .host_counter(host_counter),
    .capture_locked     (capture_locked),
    .capture_aligned    (capture_aligned),
    .phase_alarm        (phase_alarm),
    .underrun           (underrun),
    .frame_lock_lost    (frame_lock_lost),
    .clock_lost_event   (clock_lost_event),
    .phase_crossed      (phase_crossed),
    .edge_map           (edge_map),
    .recorded_edge_map  (recorded_edge_map),
    .loss_index         (loss_index),
    .join_index         (join_index),
    .training_status    (training_status),
    .pattern_errors     (pattern_errors),
    .output_aligned     (output_aligned),
    .output_underrun    (output_underrun),
    .frame_lost         (frame_lost)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // board sync copies
  // The output framer, the beamformers, the power monitor and the front ends
  // are placed far from control. Each takes the epoch pulses from its own
  // copy of the board sync register, fed from the i/o register, so the copy
  // can be placed beside its loads.
  logic output_epoch_set;
  logic output_epoch_start;
  logic output_sync_mismatch;
  logic output_idle_bank;
  logic power_epoch_start;
  logic front_end_epoch_start;

  /* verilator lint_off PINCONNECTEMPTY */
  board_sync_copy output_sync (
    .array_clk         (array_clk),
    .array_reset       (array_reset),
    .power_on_reset    (power_on_reset),
    .sync_io_register  (sync_io_register),
    .start_wanted      (start_wanted),
    .epoch_wanted      (epoch_wanted),
    .epoch_set_held    (epoch_set_held),
    .active_bank       (active_bank),
    .frame_bank_decoded(frame_bank_decoded),
    .epoch_start       (output_epoch_start),
    .epoch_set         (output_epoch_set),
    .sync_mismatch     (output_sync_mismatch),
    .frame_bank        (output_idle_bank)
  );

  board_sync_copy power_sync (
    .array_clk         (array_clk),
    .array_reset       (array_reset),
    .power_on_reset    (power_on_reset),
    .sync_io_register  (sync_io_register),
    .start_wanted      (start_wanted),
    .epoch_wanted      (epoch_wanted),
    .epoch_set_held    (epoch_set_held),
    .active_bank       (active_bank),
    .frame_bank_decoded(frame_bank_decoded),
    .epoch_start       (power_epoch_start),
    .epoch_set         (),
    .sync_mismatch     (),
    .frame_bank        ()
  );

  board_sync_copy front_end_sync (
    .array_clk         (array_clk),
    .array_reset       (array_reset),
    .power_on_reset    (power_on_reset),
    .sync_io_register  (sync_io_register),
    .start_wanted      (start_wanted),
    .epoch_wanted      (epoch_wanted),
    .epoch_set_held    (epoch_set_held),
    .active_bank       (active_bank),
    .frame_bank_decoded(frame_bank_decoded),
    .epoch_start       (front_end_epoch_start),
    .epoch_set         (),
    .sync_mismatch     (),
    .frame_bank        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign adc_spi_sdio = spi_sdio_enable ? spi_sdio_out : 1'bz;

  // converter ports, index 0 converter A and 1 converter B
  logic [1:0] dco;
  logic [1:0] fco;
  logic [1:0][7:0] lane;
  logic [1:0] capture_clk;
  logic [1:0][3:0][11:0] element_sample;
  logic [1:0] element_valid;

  assign dco = {adc_b_dco, adc_a_dco};
  assign fco = {adc_b_fco, adc_a_fco};
  assign lane = {adc_b_lane, adc_a_lane};

  for (genvar converter = 0; converter < 2; converter++) begin : converter_path
    logic capture_reset_request;
    logic edge_clock_stop;
    logic divider_reset;
    logic gearing_reset;
    logic capture_reset;
    logic clock_toggle;
    logic clock_lost;
    logic write;
    logic [3:0][11:0] write_sample;
    logic write_frame_ok;
    logic write_locked;
    logic [14:0] write_training_status;
    logic restart_request;

    clock_supervisor supervisor (
      .array_clk            (array_clk),
      .reset                (supervisor_reset),
      .clock_toggle         (clock_toggle),
      .retrain_request      (reset_request[converter] || frame_lock_lost[converter]),
      .restart_request      (restart_request),
      .capture_reset_request(capture_reset_request),
      .edge_clock_stop      (edge_clock_stop),
      .divider_reset        (divider_reset),
      .gearing_reset        (gearing_reset),
      .clock_lost           (clock_lost),
      .clock_lost_event     (clock_lost_event[converter])
    );

    assign clock_present[converter] = !clock_lost;

    // Converter B needs a second edge clock in bank 6, see the clock plan.
    // Training on the frame clock alone keeps the dwell of its own budget.
    converter_port #(
      .SWEEP_DWELL        (LANE_TRAINING ? 104 : 128),
      .LANE_TRAINING      (LANE_TRAINING),
      .SEPARATE_FRAME_EDGE(converter == 1)
    ) port (
      .dco                  (dco[converter]),
      .fco                  (fco[converter]),
      .lane                 (lane[converter]),
      .edge_clock_stop      (edge_clock_stop),
      .divider_reset        (divider_reset),
      .gearing_reset        (gearing_reset),
      .capture_reset_request(capture_reset_request),
      .power_on_reset       (power_on_reset),
      .pattern_active       (pattern_active[converter]),
      .pattern_request      (pattern_request[converter]),
      .capture_clk          (capture_clk[converter]),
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
      .capture_clk          (capture_clk[converter]),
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
      .capture_phase        (capture_phase[converter]),
      .sample_offset        (sample_offset[converter]),
      .capture_written      (capture_written[converter]),
      .epoch_start          (epoch_start),
      .sync_on_epoch        (sync_on_epoch),
      .epoch_cycle          (epoch_cycle[31:0]),
      .sample               (element_sample[converter]),
      .sample_valid         (element_valid[converter]),
      .locked               (capture_locked[converter]),
      .aligned              (capture_aligned[converter]),
      .underrun             (underrun[converter]),
      .frame_lock_lost      (frame_lock_lost[converter]),
      .phase_alarm          (phase_alarm[converter]),
      .edge_map             (edge_map[converter]),
      .recorded_edge_map    (recorded_edge_map[converter]),
      .loss_index           (loss_index[converter]),
      .join_index           (join_index[converter]),
      .training_status      (training_status[converter]),
      .phase_crossed        (phase_crossed[converter])
    );
  end

  // element front ends
  logic [ELEMENTS-1:0][SAMPLE_WIDTH-1:0] filter_sample;
  logic [ELEMENTS-1:0] filter_valid;
  logic [ELEMENTS-1:0][SAMPLE_WIDTH-1:0] raw_sample;
  logic [ELEMENTS-1:0] raw_valid;

  for (genvar element = 0; element < ELEMENTS; element++) begin : front_end
    element_front_end front_end (
      .array_clk     (array_clk),
      .array_reset   (array_reset),
      .epoch_start   (front_end_epoch_start),
      .align_delay   (align_delay[element]),
      .dc_enable     (dc_enable),
      .pattern_enable(pattern_enable),
      .pattern_clear (pattern_clear[element]),
      .in_sample     (element_sample[element / 4][element % 4]),
      .in_valid      (element_valid[element / 4]),
      .sample        (filter_sample[element]),
      .sample_valid  (filter_valid[element]),
      .raw_sample    (raw_sample[element]),
      .raw_valid     (raw_valid[element]),
      .pattern_errors(pattern_errors[element])
    );
  end

  // filterbank
  logic branch_first;
  logic [ELEMENTS-1:0][BRANCH_WIDTH-1:0] branch;
  frame_tag_t branch_tag;

  polyphase_filter filterbank (
    .array_clk  (array_clk),
    .array_reset(array_reset),
    .in_first   (filter_first),
    .epoch_restart(epoch_start),
    .in_sample  (filter_sample),
    .in_valid   (filter_valid),
    .in_tag     (filter_tag),
    .out_first  (branch_first),
    .out_branch (branch),
    .out_tag    (branch_tag)
  );

  // DFT
  logic subband_first;
  logic [ELEMENTS/2-1:0][SUBBAND_WIDTH-1:0] subband_i;
  logic [ELEMENTS/2-1:0][SUBBAND_WIDTH-1:0] subband_q;
  frame_tag_t subband_tag;

  real_dft dft (
    .array_clk    (array_clk),
    .array_reset  (array_reset),
    .in_first     (branch_first),
    .in_branch    (branch),
    .in_tag       (branch_tag),
    .out_first    (subband_first),
    .out_subband_i(subband_i),
    .out_subband_q(subband_q),
    .out_tag      (subband_tag)
  );

  // beamformers
  logic [BEAMS-1:0] beam_first;
  logic [BEAMS-1:0] beam_valid;
  logic [BEAMS-1:0][$clog2(SUBBANDS)-1:0] beam_subband;
  logic [BEAMS-1:0][BEAM_WIDTH-1:0] beam_i;
  logic [BEAMS-1:0][BEAM_WIDTH-1:0] beam_q;
  logic [BEAMS-1:0] beam_bank;
  logic [BEAMS-1:0][$clog2(POINTINGS)-1:0] beam_pointing;
  logic [BEAMS-1:0][3:0] beam_shift;
  logic [BEAMS-1:0] beam_saturated;
  frame_tag_t [BEAMS-1:0] beam_tag;
  logic [BEAMS-1:0][7:0] beam_epoch;
  logic [BEAMS-1:0] beam_switched;

  for (genvar beam = 0; beam < BEAMS; beam++) begin : beam_path
    logic frame_bank;

    /* verilator lint_off PINCONNECTEMPTY */
    board_sync_copy bank_sync (
      .array_clk         (array_clk),
      .array_reset       (array_reset),
      .power_on_reset    (power_on_reset),
      .sync_io_register  (sync_io_register),
      .start_wanted      (start_wanted),
      .epoch_wanted      (epoch_wanted),
      .epoch_set_held    (epoch_set_held),
      .active_bank       (active_bank),
      .frame_bank_decoded(frame_bank_decoded),
      .epoch_start       (),
      .epoch_set         (),
      .sync_mismatch     (),
      .frame_bank        (frame_bank)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    beamformer beamformer (
      .array_clk      (array_clk),
      .array_reset    (array_reset),
      .in_first       (subband_first),
      .in_subband_i   (subband_i),
      .in_subband_q   (subband_q),
      .in_tag         (subband_tag),
      .frame_bank     (frame_bank),
      .frame_pointing (frame_pointing[beam]),
      .frame_shift    (frame_shift[beam]),
      .frame_epoch    (epoch_count),
      .frame_switched (frame_switched),
      .weight_write   (weight_write[beam]),
      .weight_write_part(weight_write_part),
      .weight_bank    (weight_bank),
      .weight_pointing(weight_pointing),
      .weight_subband (weight_subband),
      .weight_element (weight_element),
      .weight_i       (weight_i),
      .weight_q       (weight_q),
      .out_first      (beam_first[beam]),
      .out_valid      (beam_valid[beam]),
      .out_subband    (beam_subband[beam]),
      .out_i          (beam_i[beam]),
      .out_q          (beam_q[beam]),
      .out_bank       (beam_bank[beam]),
      .out_pointing   (beam_pointing[beam]),
      .out_shift      (beam_shift[beam]),
      .out_saturated  (beam_saturated[beam]),
      .out_epoch      (beam_epoch[beam]),
      .out_switched   (beam_switched[beam]),
      .out_tag        (beam_tag[beam])
    );
  end

  // output framer and link
  logic output_clk;
  logic output_divider_reset;
  logic output_divider_align;
  logic serializer_reset;
  logic word_shift;
  logic [7:0][3:0] data_word;
  logic [3:0] frame_word;

  output_framer framer (
    .array_clk         (array_clk),
    .array_reset       (array_reset),
    .output_reset      (!board_reset_n || !array_pll_locked || reset_request[3]),
    .epoch_set         (output_epoch_set),
    .epoch_start       (output_epoch_start),
    .epoch_cycle       (epoch_cycle),
    .beam_first        (beam_first),
    .beam_i            (beam_i),
    .beam_q            (beam_q),
    .beam_bank         (beam_bank[0]),
    .beam_pointing     (beam_pointing),
    .beam_shift        (beam_shift),
    .beam_saturated    (beam_saturated),
    .beam_tag          (beam_tag[0]),
    .beam_epoch        (beam_epoch[0]),
    .beam_switched     (beam_switched[0]),
    .idle_bank         (output_idle_bank),
    .idle_pointing     (frame_pointing),
    .idle_shift        (frame_shift),
    .idle_epoch        (epoch_count),
    .aligned_a         (capture_aligned[0]),
    .aligned_b         (capture_aligned[1]),
    .phase_alarm_a     (phase_alarm[0]),
    .phase_alarm_b     (phase_alarm[1]),
    .sync_mismatch     (output_sync_mismatch),
    .activation_pending(activation_pending),
    .frame_lost        (frame_lost),
    .output_underrun   (output_underrun),
    .output_aligned    (output_aligned),
    .output_clk        (output_clk),
    .divider_reset     (output_divider_reset),
    .divider_align     (output_divider_align),
    .serializer_reset  (serializer_reset),
    .word_shift        (word_shift),
    .data_word         (data_word),
    .frame_word        (frame_word)
  );

  lvds_transmitter transmitter (
    .array_clk         (array_clk),
    .edge_clock_data   (output_edge_clk),
    .edge_clock_forward(output_edge_clk_90),
    .divider_reset     (output_divider_reset),
    .divider_align     (output_divider_align),
    .forward_reset     (supervisor_reset),
    .output_clk        (output_clk),
    .serializer_reset  (serializer_reset),
    .word_shift        (word_shift),
    .data_word         (data_word),
    .frame_word        (frame_word),
    .link_data         (link_data),
    .link_frame        (link_frame),
    .link_clk          (link_clk)
  );

  // status
  assign status_led = {epoch_set, capture_aligned[1], capture_aligned[0], array_pll_locked};

  // snapshot buffer and power monitor
  logic        snapshot_read_enable;
  logic [13:0] snapshot_read_word;
  logic        snapshot_read_busy;
  logic [31:0] snapshot_read_data;
  logic        power_read_start;
  logic        power_read_enable;
  logic [5:0]  power_read_word;
  logic [31:0] power_read_data;

  /* verilator lint_off PINCONNECTEMPTY */
  snapshot_buffer snapshot (
    .array_clk      (array_clk),
    .power_on_reset (power_on_reset),
    .array_reset    (array_reset),
    .epoch_set      (epoch_set),
    .epoch_start    (epoch_start),
    .epoch_cycle    (epoch_cycle),
    .raw_sample     (raw_sample),
    .raw_valid      (raw_valid),
    .arm            (snapshot_arm),
    .trigger_mode   (snapshot_trigger_mode),
    .trigger_index  (snapshot_trigger_index),
    .read_busy      (snapshot_read_busy),
    .read_enable    (snapshot_read_enable),
    .read_word      (snapshot_read_word),
    .read_data      (snapshot_read_data),
    .read_data_valid(),
    .status         (snapshot_status),
    .first_index    (snapshot_first_index)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  power_monitor power (
    .array_clk     (array_clk),
    .power_on_reset(power_on_reset),
    .array_reset   (array_reset),
    .epoch_start   (power_epoch_start),
    .beam_first    (beam_first),
    .beam_valid    (beam_valid),
    .beam_subband  (beam_subband),
    .beam_i        (beam_i),
    .beam_q        (beam_q),
    .beam_bank     (beam_bank[0]),
    .beam_pointing (beam_pointing),
    .beam_tag      (beam_tag[0]),
    .frames        (power_frames),
    .frames_written(power_frames_written),
    .read_start    (power_read_start),
    .read_enable   (power_read_enable),
    .read_word     (power_read_word),
    .read_data     (power_read_data),
    .period_number (power_period_number)
  );

  // host port: Ethernet and RGMII receive domains, and the crossing to the array
  logic ethernet_reset_request;
  logic receive_reset_request;
  logic phy_reset_request;
  logic ethernet_reset;
  logic command_write;
  logic [35:0] command_entry;
  logic command_ready;
  logic answer_valid;
  logic [35:0] answer_entry;
  logic answer_read;
  logic crossing_running;
  logic command_valid;
  logic [35:0] command_head;
  logic command_read;
  logic answer_write;
  logic [35:0] answer_entry_in;
  logic answer_ready;
  logic crossing_clear;

  assign phy_reset_request = !board_reset_n || !ethernet_pll_locked;
  assign ethernet_reset_request = phy_reset_request || reset_request[4];
  assign receive_reset_request = phy_reset_request || reset_request[5];

  host_crossing crossing (
    .ethernet_clk          (ethernet_clk),
    .ethernet_reset_request(ethernet_reset_request),
    .ethernet_reset        (ethernet_reset),
    .command_ready         (command_ready),
    .command_write         (command_write),
    .command_entry         (command_entry),
    .answer_valid          (answer_valid),
    .answer_entry          (answer_entry),
    .answer_read           (answer_read),
    .crossing_running      (crossing_running),
    .array_clk             (array_clk),
    .array_reset           (array_reset),
    .power_on_reset        (power_on_reset),
    .command_valid         (command_valid),
    .command_head          (command_head),
    .command_read          (command_read),
    .answer_write          (answer_write),
    .answer_entry_in       (answer_entry_in),
    .answer_ready          (answer_ready),
    .crossing_clear        (crossing_clear)
  );

  host_port #(
    .HOST_HOLD_OFF_CYCLES(HOST_HOLD_OFF_CYCLES),
    .PHY_RESET_CYCLES    (PHY_RESET_CYCLES)
  ) host (
    .ethernet_clk         (ethernet_clk),
    .rgmii_rxc            (rgmii_rxc),
    .array_clk            (array_clk),
    .power_on_reset       (power_on_reset),
    .ethernet_reset       (ethernet_reset),
    .receive_reset_request(receive_reset_request),
    .phy_reset_request    (phy_reset_request),
    .rgmii_rx_ctl         (rgmii_rx_ctl),
    .rgmii_rxd            (rgmii_rxd),
    .rgmii_txc            (rgmii_txc),
    .rgmii_tx_ctl         (rgmii_tx_ctl),
    .rgmii_txd            (rgmii_txd),
    .phy_reset_n          (phy_reset_n),
    .phy_mdc              (phy_mdc),
    .phy_mdio             (phy_mdio),
    .host_mac             (host_mac),
    .host_ip              (host_ip),
    .receive_delay        (rgmii_delay),
    .host_counter         (host_counter),
    .command_write        (command_write),
    .command_entry        (command_entry),
    .command_ready        (command_ready),
    .answer_valid         (answer_valid),
    .answer_entry         (answer_entry),
    .answer_read          (answer_read),
    .crossing_running     (crossing_running)
  );

  host_executor executor (
    .array_clk           (array_clk),
    .array_reset         (array_reset),
    .power_on_reset      (power_on_reset),
    .fifo_valid          (command_valid),
    .fifo_head           (command_head),
    .fifo_read           (command_read),
    .answer_write        (answer_write),
    .answer_entry        (answer_entry_in),
    .answer_ready        (answer_ready),
    .crossing_clear      (crossing_clear),
    .host_request        (host_request),
    .host_write          (host_write),
    .host_address        (host_address),
    .host_write_data     (host_write_data),
    .host_replay         (host_replay),
    .host_counted        (host_counted),
    .host_weight_block   (host_weight_block),
    .host_ready          (host_ready),
    .host_taken          (host_taken),
    .host_read_valid     (host_read_valid),
    .host_read_data      (host_read_data),
    .replay_command      (replay_command),
    .host_weight_write   (host_weight_write),
    .host_weight_bank    (host_weight_bank),
    .host_weight_beam    (host_weight_beam),
    .host_weight_element (host_weight_element),
    .host_weight_part    (host_weight_part),
    .host_weight_pointing(host_weight_pointing),
    .host_weight_subband (host_weight_subband),
    .host_weight_value   (host_weight_value),
    .host_weight_refused (host_weight_refused),
    .host_weight_landed  (host_weight_landed),
    .host_activate       (host_activate),
    .host_activate_bank  (host_activate_bank),
    .host_activate_cancel(host_activate_cancel),
    .activation_done     (activation_done),
    .epoch_count         (epoch_count),
    .epoch_valid         (epoch_set_held),
    .host_switch_push    (host_switch_push),
    .host_switch_clear   (host_switch_clear),
    .host_switch_frame   (host_switch_frame),
    .host_switch_misaligned(host_switch_misaligned),
    .host_switch_pointing(host_switch_pointing),
    .host_switch_bank    (host_switch_bank),
    .host_switch_epoch   (host_switch_epoch),
    .host_switch_taken   (host_switch_taken),
    .host_switch_answer  (host_switch_answer),
    .host_switch_accepted(host_switch_accepted),
    .host_switch_reason  (host_switch_reason),
    .snapshot_read_enable(snapshot_read_enable),
    .snapshot_read_word  (snapshot_read_word),
    .snapshot_read_busy  (snapshot_read_busy),
    .snapshot_read_data  (snapshot_read_data),
    .snapshot_capture    (snapshot_status[31:16]),
    .snapshot_storing    (snapshot_status[1]),
    .power_read_start    (power_read_start),
    .power_read_enable   (power_read_enable),
    .power_read_word     (power_read_word),
    .power_read_data     (power_read_data)
  );

endmodule
