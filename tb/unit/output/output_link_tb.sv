`timescale 1ps/1ps

module output_link_tb;
  import ussuri_pkg::*;
  import ecp5_sim::*;

  localparam int BEAM_CYCLE = FILTER_CYCLE + FILTER_LATENCY + DFT_LATENCY + BEAMFORMER_LATENCY;
  localparam int TABLE_FRAMES = 64;

  string directory;
  string scenario;
  int skew_ps = 0;
  int log_file;

  // reference and PLL: CLKOP 300 MHz 0 degrees, CLKOS 300 MHz 90 degrees, CLKOS2 array clock (feedback)
  logic ref_clk = 1'b0;
  initial begin
    #1300;
    forever #5000 ref_clk = ~ref_clk;
  end

  wire clock_data_edge;
  wire clock_forward_edge;
  wire array_clk;
  wire pll_locked;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOS2"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(2), .CLKOS_CPHASE(1), .CLKOS_FPHASE(4),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(5), .CLKOS2_FPHASE(0)
  ) pll (
    .CLKI(ref_clk), .CLKFB(array_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(clock_data_edge), .CLKOS(clock_forward_edge), .CLKOS2(array_clk), .CLKOS3(), .LOCK(pll_locked),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // control stand-in
  // The sync cycle S reaches control through the fabric sync register, so
  // epoch_start and the rise of epoch_set come in S + 1, epoch_cycle holds
  // the old count in S + 1 and reads 1 in S + 2, as control drives them.
  // EPOCH is logged at the edge that ends S.
  logic array_reset = 1'b1;
  logic output_reset = 1'b0;
  logic forward_reset = 1'b1;
  logic sync_cycle = 1'b0;
  logic epoch_set = 1'b0;
  logic epoch_start = 1'b0;
  logic [47:0] epoch_cycle = '0;
  logic epoch_counting = 1'b0;
  longint array_cycles = 0;

  always @(posedge array_clk) begin
    array_cycles <= array_cycles + 1;
    epoch_start <= sync_cycle;
    if (sync_cycle) begin
      epoch_set <= 1'b1;
      $fdisplay(log_file, "EPOCH %0t", $time);
    end
    if (array_reset) begin
      epoch_counting <= 1'b0;
      epoch_cycle <= '0;
    end else if (epoch_start) begin
      epoch_counting <= 1'b1;
      epoch_cycle <= 48'd1;
    end else if (epoch_counting)
      epoch_cycle <= epoch_cycle + 1;
  end

  // frame table written by run_tests.py
  logic [35:0] frame_control [TABLE_FRAMES];
  logic [383:0] frame_payload [TABLE_FRAMES];

  logic [BEAMS-1:0] beam_first;
  logic [BEAMS-1:0][BEAM_WIDTH-1:0] beam_i;
  logic [BEAMS-1:0][BEAM_WIDTH-1:0] beam_q;
  logic beam_bank;
  logic [BEAMS-1:0][6:0] beam_pointing;
  logic [BEAMS-1:0][3:0] beam_shift;
  logic [BEAMS-1:0] beam_saturated;
  frame_tag_t beam_tag;

  // beamformer stand-in: frame f starts at epoch cycle BEAM_CYCLE + 16f, subband s two cycles apart;
  // a frame marked in bit 0 of its control word is left out. The old epoch's
  // stream ends with S, because epoch_cycle in S + 1 is still the old count.
  always_comb begin
    int offset;
    int frame;
    int position;
    logic [35:0] control_word;
    logic [383:0] payload;
    beam_first = '0;
    beam_i = '0;
    beam_q = '0;
    beam_bank = 1'b0;
    beam_pointing = '0;
    beam_shift = '0;
    beam_saturated = '0;
    beam_tag = '0;
    if (epoch_counting && !epoch_start && epoch_cycle >= 48'(BEAM_CYCLE)) begin
      offset = int'(epoch_cycle) - BEAM_CYCLE;
      frame = offset / 16;
      position = offset % 16;
      control_word = frame_control[frame % TABLE_FRAMES];
      payload = frame_payload[frame % TABLE_FRAMES];
      beam_first = {2{position == 0 && !control_word[0]}};
      beam_bank = control_word[35];
      beam_pointing[0] = control_word[34:28];
      beam_pointing[1] = control_word[27:21];
      beam_shift[0] = control_word[20:17];
      beam_shift[1] = control_word[16:13];
      beam_tag.timestamp = 48'(16 * frame);
      beam_tag.element_valid = control_word[12:5];
      beam_tag.channel_saturated = control_word[4];
      if (position % 2 == 0) begin
        beam_i[0] = payload[383 - 48 * (position / 2) -: 12];
        beam_q[0] = payload[371 - 48 * (position / 2) -: 12];
        beam_i[1] = payload[359 - 48 * (position / 2) -: 12];
        beam_q[1] = payload[347 - 48 * (position / 2) -: 12];
      end
      if (position == 14)
        beam_saturated = {control_word[2], control_word[3]};
    end
  end

  logic sync_mismatch = 1'b0;
  logic aligned_b = 1'b1;

  // units under test
  wire output_clk;
  logic framer_clk;
  logic skewed_clk = 1'b0;
  wire divider_reset;
  wire divider_align;
  wire serializer_reset;
  wire word_shift;
  wire [7:0][3:0] data_word;
  wire [3:0] frame_word;
  wire frame_lost;
  wire output_underrun;
  wire output_aligned;
  wire [7:0] link_data;
  wire link_frame;
  wire link_clk;

  // insertion delay of the output clock as seen by the framer's flops
  always @(output_clk)
    skewed_clk <= #(skew_ps) output_clk;
  assign framer_clk = (skew_ps == 0) ? output_clk : skewed_clk;

  output_framer framer (
    .array_clk, .array_reset, .output_reset,
    .epoch_set, .epoch_start, .epoch_cycle,
    .beam_first, .beam_i, .beam_q, .beam_bank, .beam_pointing, .beam_shift, .beam_saturated, .beam_tag,
    .beam_epoch(8'd0), .beam_switched(1'b0),
    .idle_bank(1'b1), .idle_pointing({7'd93, 7'd21}), .idle_shift({4'd7, 4'd4}), .idle_epoch(8'd0),
    .aligned_a(1'b1), .aligned_b, .phase_alarm_a(1'b0), .phase_alarm_b(1'b0), .sync_mismatch,
    .activation_pending(1'b0),
    .frame_lost, .output_underrun, .output_aligned,
    .output_clk(framer_clk), .divider_reset, .divider_align, .serializer_reset, .word_shift, .data_word, .frame_word
  );

  lvds_transmitter transmitter (
    .array_clk, .edge_clock_data(clock_data_edge), .edge_clock_forward(clock_forward_edge),
    .divider_reset, .divider_align, .forward_reset, .output_clk,
    .serializer_reset, .word_shift, .data_word, .frame_word,
    .link_data, .link_frame, .link_clk
  );

  // link decoder: both edges of the forwarded clock sit in the middle of a bit
  int bit_index = -1;
  logic previous_frame_bit = 1'b0;
  logic [95:0] pair_bits [8];
  time frame_rise = 0;
  time slot_time = 0;
  time last_clock_edge = 0;
  int clock_gaps = 0;

  always @(posedge link_frame)
    frame_rise = $time;

  always @(link_clk) begin
    if (pll_locked && !forward_reset && last_clock_edge != 0 && $time - last_clock_edge > 1700)
      clock_gaps++;
    last_clock_edge = $time;
    if (link_frame && !previous_frame_bit) begin
      if (bit_index >= 0)
        $fdisplay(log_file, "CUT %0t %0d", slot_time, bit_index);
      bit_index = 0;
      slot_time = frame_rise;
      if (!link_clk)
        $fdisplay(log_file, "CLOCK_PHASE %0t", $time);
    end
    if (bit_index >= 0) begin
      for (int pair = 0; pair < 8; pair++)
        pair_bits[pair][95 - bit_index] = link_data[pair];
      if (link_frame != (bit_index < 48)) begin
        $fdisplay(log_file, "CUT %0t %0d", slot_time, bit_index);
        bit_index = -1;
      end else begin
        bit_index++;
        if (bit_index == 96) begin
          $fwrite(log_file, "SLOT %0t", slot_time);
          for (int pair = 0; pair < 8; pair++)
            $fwrite(log_file, " %024h", pair_bits[pair]);
          $fwrite(log_file, "\n");
          bit_index = -1;
        end
      end
    end
    previous_frame_bit = link_frame;
  end

  // events for the checker
  always @(posedge array_clk) begin
    if (frame_lost)
      $fdisplay(log_file, "LOST %0t", $time);
    if (output_underrun)
      $fdisplay(log_file, "UNDERRUN %0t", $time);
    if (divider_align)
      $fdisplay(log_file, "ALIGNWD %0t", $time);
    if (sync_mismatch)
      $fdisplay(log_file, "MISMATCH %0t", $time);
  end

  always @(word_shift)
    $fdisplay(log_file, "SHIFT %0t %0d", $time, word_shift);

  // stimulus steps
  task automatic cycles(input int count);
    repeat (count) @(posedge array_clk);
  endtask

  task automatic new_epoch();
    sync_cycle <= 1'b1;
    @(posedge array_clk);
    sync_cycle <= 1'b0;
  endtask

  task automatic reset_output(input int count);
    $fdisplay(log_file, "OUTPUT_RESET %0t", $time);
    output_reset <= 1'b1;
    cycles(count);
    output_reset <= 1'b0;
    $fdisplay(log_file, "OUTPUT_RESET_END %0t", $time);
  endtask

  task automatic reset_array(input int count);
    $fdisplay(log_file, "ARRAY_RESET %0t", $time);
    array_reset <= 1'b1;
    epoch_set <= 1'b0;
    cycles(count);
    array_reset <= 1'b0;
    $fdisplay(log_file, "ARRAY_RESET_END %0t", $time);
  endtask

  task automatic mismatch_pulse();
    sync_mismatch <= 1'b1;
    @(posedge array_clk);
    sync_mismatch <= 1'b0;
  endtask

  int late_mode = 0;

  initial begin
    if (!$value$plusargs("dir=%s", directory) || !$value$plusargs("scenario=%s", scenario))
      $fatal(1, "missing +dir or +scenario");
    void'($value$plusargs("skew=%d", skew_ps));
    void'($value$plusargs("late=%d", late_mode));
    clkdivf_late_mode = late_mode;
    clkdivf_late_match = "transmitter.data_divider";
    $readmemh({directory, "/frame_control.hex"}, frame_control);
    $readmemh({directory, "/frame_payload.hex"}, frame_payload);
    log_file = $fopen({directory, "/link.log"}, "w");
    $fdisplay(log_file, "CONFIG %0d %0d", SLOT_CYCLE, BEAM_CYCLE);

    wait (pll_locked);
    cycles(3);
    forward_reset <= 1'b0;
    cycles(7);
    array_reset <= 1'b0;

    if (scenario == "start") begin
      cycles(400);
      new_epoch();
      cycles(700);
      mismatch_pulse();
      cycles(500);
    end else if (scenario == "resync") begin
      cycles(150);
      new_epoch();
      cycles(16 * 22 + 7);
      new_epoch();
      cycles(16 * 20 + 4);
      aligned_b <= 1'b0;
      new_epoch();
      cycles(16 * 20 + 9);
      new_epoch();
      cycles(16 * 20);
    end else if (scenario == "resync_on_slot") begin
      // S on the slot start that ends the left-out frame 13, then S + 1 on a slot start
      cycles(150);
      new_epoch();
      cycles(16 * 21);
      new_epoch();
      cycles(16 * 20 - 1);
      new_epoch();
      cycles(16 * 20);
    end else if (scenario == "output_reset") begin
      cycles(100);
      new_epoch();
      cycles(16 * 18 + 5);
      reset_output(16);
      cycles(16 * 16);
      reset_output(3);
      cycles(16 * 14 + 11);
      new_epoch();
      cycles(16 * 14);
      reset_output(16);
      cycles(16 * 16);
    end else if (scenario == "array_reset") begin
      cycles(60);
      new_epoch();
      cycles(16 * 18 + 3);
      reset_array(16);
      cycles(16 * 12 + 5);
      new_epoch();
      cycles(16 * 16);
      reset_array(2);
      cycles(16 * 10 + 1);
      new_epoch();
      cycles(16 * 16);
    end else
      $fatal(1, "unknown scenario %s", scenario);

    $fdisplay(log_file, "END %0t %0d %0d %0d", $time, output_aligned, clock_gaps, stop_late_count);
    $fclose(log_file);
    $display("output_link_tb: %s done", scenario);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL output_link_tb: time-out");
    $finish;
  end

endmodule
