module ussuri_bf_top
  import ussuri_pkg::*;
#(
  parameter bit LANE_TRAINING = 1'b0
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
  logic [4:0] reset_request;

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

  sync_reset array_reset_synchronizer (
    .clk      (array_clk),
    .reset_in (!board_reset_n || !array_pll_locked || reset_request[2]),
    .reset_out(array_reset)
  );

  // control
  logic        epoch_set;
  logic        epoch_start;
  logic        sync_on_epoch;
  logic [47:0] epoch_cycle;
  logic        filter_first;
  frame_tag_t  filter_tag;
  logic        sync_mismatch;
  logic        frame_bank;
  logic [BEAMS-1:0][$clog2(POINTINGS)-1:0] frame_pointing;
  logic [BEAMS-1:0][3:0] frame_shift;
  logic        activation_pending;
  logic [BEAMS-1:0] weight_write;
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

  logic [1:0]        capture_locked;
  logic [1:0]        capture_aligned;
  logic [1:0]        phase_alarm;
  logic [1:0]        underrun;
  logic [1:0]        frame_lock_lost;
  logic [1:0]        clock_lost_event;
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

  // register port: the JTAG bridge until the host port is built
  logic        register_request;
  logic        register_write;
  logic [15:0] register_address;
  logic [31:0] register_write_data;

  jtag_register_bridge jtag_bridge (
    .array_clk          (array_clk),
    .power_on_reset     (power_on_reset),
    .register_request   (register_request),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_ready     (register_ready),
    .register_read_valid(register_read_valid),
    .register_read_data (register_read_data)
  );

  control control (
    .array_clk          (array_clk),
    .array_reset        (array_reset),
    .power_on_reset     (power_on_reset),
    .array_pll_locked   (array_pll_locked),
    .board_sync         (board_sync),
    .register_request   (register_request),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_ready     (register_ready),
    .register_read_valid(register_read_valid),
    .register_read_data (register_read_data),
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
    .capture_locked     (capture_locked),
    .capture_aligned    (capture_aligned),
    .phase_alarm        (phase_alarm),
    .underrun           (underrun),
    .frame_lock_lost    (frame_lock_lost),
    .clock_lost_event   (clock_lost_event),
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

  // converter ports, index 0 converter A and 1 converter B
  logic [1:0] dco;
  logic [1:0] fco;
  logic [1:0][7:0] lane;
  logic [1:0] capture_clk;
  logic [1:0][3:0][11:0] element_sample;
  logic [1:0] element_valid;

  // Per-lane training needs the converter's ramp, which control's SPI engine
  // sets on pattern_request. Until control drives pattern_active, the ports
  // train every lane on the frame clock's tap (LANE_TRAINING = 0).
  logic [1:0] pattern_request;
  logic [1:0] pattern_active;

  assign pattern_active = 2'b00;

  assign dco = {adc_b_dco, adc_a_dco};
  assign fco = {adc_b_fco, adc_a_fco};
  assign lane = {adc_b_lane, adc_a_lane};

  for (genvar converter = 0; converter < 2; converter++) begin : converter_path
    logic capture_reset_request;
    logic edge_clock_stop;
    logic divider_reset;
    logic capture_reset;
    logic clock_toggle;
    logic clock_lost;
    logic write;
    logic [3:0][11:0] write_sample;
    logic write_frame_ok;
    logic write_locked;
    logic [14:0] write_training_status;

    clock_supervisor supervisor (
      .array_clk            (array_clk),
      .reset                (supervisor_reset),
      .clock_toggle         (clock_toggle),
      .retrain_request      (reset_request[converter] || frame_lock_lost[converter]),
      .capture_reset_request(capture_reset_request),
      .edge_clock_stop      (edge_clock_stop),
      .divider_reset        (divider_reset),
      .clock_lost           (clock_lost),
      .clock_lost_event     (clock_lost_event[converter])
    );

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
      .training_status      (write_training_status)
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
      .training_status      (training_status[converter])
    );
  end

  // element front ends
  logic [ELEMENTS-1:0][SAMPLE_WIDTH-1:0] filter_sample;
  logic [ELEMENTS-1:0] filter_valid;

  for (genvar element = 0; element < ELEMENTS; element++) begin : front_end
    element_front_end front_end (
      .array_clk     (array_clk),
      .array_reset   (array_reset),
      .epoch_start   (epoch_start),
      .align_delay   (align_delay[element]),
      .dc_enable     (dc_enable),
      .pattern_enable(pattern_enable),
      .pattern_clear (pattern_clear[element]),
      .in_sample     (element_sample[element / 4][element % 4]),
      .in_valid      (element_valid[element / 4]),
      .sample        (filter_sample[element]),
      .sample_valid  (filter_valid[element]),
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

  for (genvar beam = 0; beam < BEAMS; beam++) begin : beam_path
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
      .weight_write   (weight_write[beam]),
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
    .epoch_set         (epoch_set),
    .epoch_start       (epoch_start),
    .epoch_cycle       (epoch_cycle),
    .beam_first        (beam_first),
    .beam_i            (beam_i),
    .beam_q            (beam_q),
    .beam_bank         (beam_bank[0]),
    .beam_pointing     (beam_pointing),
    .beam_shift        (beam_shift),
    .beam_saturated    (beam_saturated),
    .beam_tag          (beam_tag[0]),
    .idle_bank         (frame_bank),
    .idle_pointing     (frame_pointing),
    .idle_shift        (frame_shift),
    .aligned_a         (capture_aligned[0]),
    .aligned_b         (capture_aligned[1]),
    .phase_alarm_a     (phase_alarm[0]),
    .phase_alarm_b     (phase_alarm[1]),
    .sync_mismatch     (sync_mismatch),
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

  // idle levels of ports whose units are not built
  assign adc_a_spi_cs_n = 1'b1;
  assign adc_b_spi_cs_n = 1'b1;
  assign adc_a_reset = 1'b0;
  assign adc_b_reset = 1'b0;
  assign adc_spi_sclk = 1'b0;
  assign rgmii_txc = 1'b0;
  assign rgmii_tx_ctl = 1'b0;
  assign rgmii_txd = 4'd0;
  assign phy_mdc = 1'b0;
  assign phy_reset_n = 1'b0;

endmodule
