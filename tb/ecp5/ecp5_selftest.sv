`timescale 1ps/1ps

module ecp5_selftest;
  import ecp5_sim::*;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed = passed + 1;
      $display("PASS %s", name);
    end else begin
      failed = failed + 1;
      $display("FAIL %s", name);
    end
  endtask

  // reference
  reg ref_clk = 1'b0;
  initial begin
    #2000;
    forever #5000 ref_clk = ~ref_clk;
  end

  // pll with the array clock as feedback
  wire pll_op, pll_os, pll_os2, pll_os3, pll_lock;
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOS2"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(2), .CLKOS_CPHASE(1), .CLKOS_FPHASE(4),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(5), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(6), .CLKOS3_CPHASE(6), .CLKOS3_FPHASE(4)
  ) pll (
    .CLKI(ref_clk), .CLKFB(pll_os2), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(pll_op), .CLKOS(pll_os), .CLKOS2(pll_os2), .CLKOS3(pll_os3), .LOCK(pll_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // rising edges on the expected grid
  function automatic bit on_grid(input real rise, input real period, input real phase);
    real expected;
    expected = 7000.0 + phase + period * $floor((rise - 7000.0 - phase) / period + 0.5);
    return (rise - expected <= 0.51) && (expected - rise <= 0.51);
  endfunction

  integer edges[0:3] = '{0, 0, 0, 0};
  integer off_grid[0:3] = '{0, 0, 0, 0};
  always @(posedge pll_op) if (pll_lock) begin
    edges[0] = edges[0] + 1;
    if (!on_grid($realtime, 10000.0 / 3.0, 0.0)) off_grid[0] = off_grid[0] + 1;
  end
  always @(posedge pll_os) if (pll_lock) begin
    edges[1] = edges[1] + 1;
    if (!on_grid($realtime, 10000.0 / 3.0, 2500.0 / 3.0)) off_grid[1] = off_grid[1] + 1;
  end
  always @(posedge pll_os2) if (pll_lock) begin
    edges[2] = edges[2] + 1;
    if (!on_grid($realtime, 10000.0, 0.0)) off_grid[2] = off_grid[2] + 1;
  end
  always @(posedge pll_os3) if (pll_lock) begin
    edges[3] = edges[3] + 1;
    if (!on_grid($realtime, 10000.0, 2500.0)) off_grid[3] = off_grid[3] + 1;
  end

  // global buffer gating
  reg buffer_enable = 1'b1;
  wire buffered;
  DCCA buffer (.CLKI(pll_os2), .CE(buffer_enable), .CLKO(buffered));
  integer buffered_edges = 0;
  always @(posedge buffered) buffered_edges = buffered_edges + 1;

  // edge clock gating
  reg stop = 1'b0;
  wire eclk;
  ECLKSYNCB eclk_sync (.ECLKI(pll_op), .STOP(stop), .ECLKO(eclk));
  real eclk_rise = 0.0;
  real eclk_min_high = 1.0e9;
  integer eclk_edges = 0;
  always @(posedge eclk) begin
    eclk_rise = $realtime;
    eclk_edges = eclk_edges + 1;
  end
  always @(negedge eclk)
    if ($realtime - eclk_rise < eclk_min_high)
      eclk_min_high = $realtime - eclk_rise;

  // divider
  reg divider_reset = 1'b1;
  reg alignwd = 1'b0;
  wire sclk;
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(alignwd), .CDIVX(sclk));
  real sclk_rise = -1.0;
  always @(posedge sclk) sclk_rise = $realtime;

  // serializer to deserializer loopback on the same edge clock
  reg [3:0] tx_word = 4'b0;
  wire serial;
  wire q0, q1, q2, q3;
  reg oddr_reset = 1'b1;
  ODDRX2F oddr (.SCLK(sclk), .ECLK(eclk), .RST(oddr_reset), .D3(tx_word[3]), .D2(tx_word[2]),
                .D1(tx_word[1]), .D0(tx_word[0]), .Q(serial));

  // delay line
  reg loadn = 1'b1, move = 1'b0, direction = 1'b0;
  wire delayed, cflag;
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(4)) delay (
    .A(serial), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(delayed), .CFLAG(cflag));

  real serial_rises[0:2] = '{0.0, 0.0, 0.0};
  always @(posedge serial) begin
    serial_rises[2] = serial_rises[1];
    serial_rises[1] = serial_rises[0];
    serial_rises[0] = $realtime;
  end

  // sampled on the 90 degree clock so the bits are centred
  wire eclk_90;
  ECLKSYNCB eclk90_sync (.ECLKI(pll_os), .STOP(1'b0), .ECLKO(eclk_90));
  wire sclk_90;
  reg divider90_reset = 1'b1;
  CLKDIVF divider90 (.CLKI(eclk_90), .RST(divider90_reset), .ALIGNWD(1'b0), .CDIVX(sclk_90));
  IDDRX2F iddr (.D(delayed), .SCLK(sclk_90), .ECLK(eclk_90), .RST(1'b0), .ALIGNWD(1'b0),
                .Q3(q3), .Q2(q2), .Q1(q1), .Q0(q0));

  // one-by-one generation of a counting sequence, D0 first
  integer tx_count = 0;
  always @(posedge sclk) begin
    tx_word <= tx_count[3:0];
    tx_count <= tx_count + 1;
  end

  // x1 pair
  reg [1:0] x1_word = 2'b0;
  wire x1_serial, x1_q0, x1_q1;
  ODDRX1F oddr_x1 (.SCLK(pll_os2), .RST(1'b0), .D0(x1_word[0]), .D1(x1_word[1]), .Q(x1_serial));
  IDDRX1F iddr_x1 (.D(x1_serial), .SCLK(pll_os3), .RST(1'b0), .Q0(x1_q0), .Q1(x1_q1));
  integer x1_count = 0;
  always @(posedge pll_os2) begin
    x1_word <= x1_count[1:0];
    x1_count <= x1_count + 1;
  end

  // gearing group: one divider, eight serializers and eight deserializers on one edge clock
  localparam int GEARING_CELLS = 8;
  reg gear_stop = 1'b0;
  reg gear_reset = 1'b1;
  reg [3:0] gear_word = 4'b0;
  reg gear_data = 1'b0;
  wire gear_eclk;
  wire gear_sclk;
  wire [GEARING_CELLS-1:0] gear_serial;
  wire [3:0] gear_q[0:GEARING_CELLS-1];
  real gear_rise[0:GEARING_CELLS-1];

  ECLKSYNCB gear_sync (.ECLKI(pll_op), .STOP(gear_stop), .ECLKO(gear_eclk));
  CLKDIVF gear_divider (.CLKI(gear_eclk), .RST(gear_reset), .ALIGNWD(1'b0), .CDIVX(gear_sclk));

  for (genvar lane = 0; lane < GEARING_CELLS; lane++) begin : gearing
    ODDRX2F serializer (.SCLK(gear_sclk), .ECLK(gear_eclk), .RST(gear_reset), .D3(gear_word[3]),
                        .D2(gear_word[2]), .D1(gear_word[1]), .D0(gear_word[0]), .Q(gear_serial[lane]));
    IDDRX2F deserializer (.D(gear_data), .SCLK(gear_sclk), .ECLK(gear_eclk), .RST(gear_reset), .ALIGNWD(1'b0),
                          .Q3(gear_q[lane][3]), .Q2(gear_q[lane][2]), .Q1(gear_q[lane][1]), .Q0(gear_q[lane][0]));
    always @(posedge gear_serial[lane])
      gear_rise[lane] = $realtime;
  end

  // A marker word taken on a SCLK edge leaves two ECLK cycles later from an
  // aligned serializer and one cycle later from a shifted one. A bit sampled
  // on the falling ECLK edge after a SCLK edge lands on Q1 of an aligned
  // deserializer and on Q3 of a shifted one.
  task automatic measure_gearing(output integer aligned, output integer shifted);
    real taken;
    begin
    aligned = 0;
    shifted = 0;
    for (int index = 0; index < GEARING_CELLS; index++)
      gear_rise[index] = -1.0;
    @(negedge gear_sclk);
    gear_word = 4'b0001;
    @(posedge gear_sclk);
    taken = $realtime;
    @(negedge gear_sclk);
    gear_word = 4'b0000;
    #20000;
    for (int index = 0; index < GEARING_CELLS; index++)
      if (gear_rise[index] - taken > 6665.0 && gear_rise[index] - taken < 6670.0)
        aligned = aligned + 1;
      else if (gear_rise[index] - taken > 3331.0 && gear_rise[index] - taken < 3336.0)
        shifted = shifted + 1;
    @(posedge gear_sclk);
    #800 gear_data = 1'b1;
    #1667 gear_data = 1'b0;
    @(posedge gear_sclk);
    #1;
    for (int index = 0; index < GEARING_CELLS; index++)
      if (gear_q[index] == 4'b0010)
        aligned = aligned + 1;
      else if (gear_q[index] == 4'b1000)
        shifted = shifted + 1;
    end
  endtask

  integer gear_aligned;
  integer gear_shifted;
  integer total_aligned;
  integer total_shifted;
  integer count_before;
  integer running_before;
  bit starts_together;

  real release_time;
  real first_rise;
  real eclk_before;
  integer eclk_edges_before;
  reg [15:0] received;
  reg [3:0] seen_words[$];
  bit ok;
  integer slips;
  real before_slip;

  initial begin
    #5_000_000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    pll_lock_cycles = 16;
    clkdivf_late_mode = 0;

    // pll
    wait (pll_lock);
    check($realtime < 300_000, "pll locks within 300 ns");
    #200_000;
    check(edges[0] > 50 && off_grid[0] == 0, "pll CLKOP 300 MHz at 0 deg");
    check(edges[1] > 50 && off_grid[1] == 0, "pll CLKOS 300 MHz at 90 deg");
    check(edges[2] > 15 && off_grid[2] == 0, "pll CLKOS2 100 MHz aligned to CLKI");
    check(edges[3] > 15 && off_grid[3] == 0, "pll CLKOS3 100 MHz at 90 deg");

    // divider release on the first edge
    @(posedge pll_os2);
    divider_reset <= 1'b0;
    release_time = $realtime;
    @(posedge sclk);
    first_rise = $realtime;
    check(first_rise - release_time > 3300.0 && first_rise - release_time < 3400.0,
          "CLKDIVF starts on the first ECLK edge after a release coincident with an ECLK edge");
    @(posedge sclk);
    check($realtime - first_rise > 6666.0 && $realtime - first_rise < 6668.0, "CLKDIVF divides by two");

    // late catch
    count_before = ecp5_sim::clkdivf_late_count;
    clkdivf_late_mode = 1;
    clkdivf_late_match = "ecp5_selftest.divider90";
    @(posedge pll_os2);
    divider_reset <= 1'b1;
    @(posedge pll_os2);
    divider_reset <= 1'b0;
    release_time = $realtime;
    @(posedge sclk);
    check($realtime - release_time > 3300.0 && $realtime - release_time < 3400.0,
          "CLKDIVF late catch leaves other instances alone");
    #1;
    @(negedge pll_os);
    divider90_reset <= 1'b0;
    release_time = $realtime;
    @(posedge sclk_90);
    check($realtime - release_time > 4900.0 && $realtime - release_time < 5100.0,
          "CLKDIVF late catch starts on the second ECLK edge");
    check(ecp5_sim::clkdivf_late_count == count_before + 1, "CLKDIVF late catch counted");
    clkdivf_late_match = "";
    clkdivf_late_mode = 0;

    // alignwd slip
    @(posedge sclk);
    before_slip = $realtime;
    alignwd <= 1'b1;
    repeat (4) @(posedge sclk);
    alignwd <= 1'b0;
    check(($realtime - before_slip) > 4.0 * 6666.67 + 3300.0 && ($realtime - before_slip) < 4.0 * 6666.67 + 3400.0,
          "CLKDIVF ALIGNWD held high slips once by one ECLK cycle");
    repeat (4) @(posedge sclk);
    alignwd <= 1'b1;
    before_slip = $realtime;
    @(posedge sclk);
    alignwd <= 1'b0;
    check(($realtime - before_slip) > 9900.0 && ($realtime - before_slip) < 10100.0,
          "CLKDIVF second ALIGNWD pulse slips again");

    // serializer order and loopback, through 4 taps of delay
    oddr_reset <= 1'b0;
    repeat (20) @(posedge sclk_90);
    ok = 0;
    for (int n = 0; n < 24; n++) begin
      @(posedge sclk_90);
      #1;
      seen_words.push_back({q3, q2, q1, q0});
    end
    // the 4-bit counter bits arrive D0 first, so a word boundary exists where the
    // received nibbles count up by one
    for (int shift = 0; shift < 4; shift++) begin
      bit counting;
      counting = 1;
      for (int n = 2; n < 20; n++) begin
        reg [7:0] pair_a;
        reg [7:0] pair_b;
        reg [3:0] a;
        reg [3:0] b;
        pair_a = {seen_words[n], seen_words[n - 1]};
        pair_b = {seen_words[n + 1], seen_words[n]};
        a = pair_a >> shift;
        b = pair_b >> shift;
        if (b !== a + 4'd1)
          counting = 0;
      end
      if (counting) begin
        ok = 1;
        $display("  loopback word boundary at bit %0d", shift);
      end
    end
    check(ok, "ODDRX2F D0 first through IDDRX2F Q0 earliest");

    // delay line taps
    check(cflag == 1'b0, "DELAYF CFLAG low at tap 4");
    for (int n = 0; n < 130; n++) begin
      #100 move = 1'b1;
      #100 move = 1'b0;
    end
    check(cflag == 1'b1 && delay.tap == 127, "DELAYF saturates at tap 127 with CFLAG");
    #100 direction = 1'b1;
    #10;
    check(cflag == 1'b0 && delay.tap == 127, "DELAYF CFLAG low moving down from 127");
    loadn = 1'b0;
    #100 loadn = 1'b1;
    check(delay.tap == 4, "DELAYF LOADN reloads DEL_VALUE");
    begin
      real out_edge;
      #5000;
      @(posedge delayed);
      out_edge = $realtime;
      check(serial_rises[0] == out_edge - 100.0, "DELAYF delay is 25 ps per tap");
      for (int n = 0; n < 40; n++) begin
        #100 move = 1'b1;
        #100 move = 1'b0;
      end
      check(delay.tap == 0 && cflag == 1'b1, "DELAYF saturates at tap 0 with CFLAG");
      #100 direction = 1'b0;
      for (int n = 0; n < 100; n++) begin
        #100 move = 1'b1;
        #100 move = 1'b0;
      end
      #5000;
      @(posedge delayed);
      out_edge = $realtime;
      $display("  tap %0d out %.0f rises %.0f %.0f %.0f", delay.tap, out_edge, serial_rises[0], serial_rises[1], serial_rises[2]);
      check(serial_rises[0] == out_edge - 2500.0 || serial_rises[1] == out_edge - 2500.0 ||
            serial_rises[2] == out_edge - 2500.0, "DELAYF delay 2.5 ns at tap 100");
    end

    // edge clock stop
    eclk_min_high = 1.0e9;
    eclk_edges_before = eclk_edges;
    @(posedge pll_op);
    #500 stop = 1'b1;
    #20_000;
    eclk_edges_before = eclk_edges;
    #20_000;
    check(eclk_edges == eclk_edges_before && eclk == 1'b0, "ECLKSYNCB STOP holds the clock low");
    @(posedge pll_op);
    #500 stop = 1'b0;
    #30_000;
    check(eclk_edges > eclk_edges_before + 4, "ECLKSYNCB restarts");
    check(eclk_min_high > 1660.0, "ECLKSYNCB no runt pulse");

    // gearing released on a running edge clock
    clkdivf_late_mode = 3;
    total_aligned = 0;
    total_shifted = 0;
    running_before = ecp5_sim::running_release_count;
    for (int round = 0; round < 4; round++) begin
      @(posedge pll_os2);
      #1200 gear_reset = 1'b1;
      #20000 gear_reset = 1'b0;
      #30000;
      measure_gearing(gear_aligned, gear_shifted);
      $display("  running release %0d: %0d aligned, %0d shifted", round, gear_aligned, gear_shifted);
      total_aligned = total_aligned + gear_aligned;
      total_shifted = total_shifted + gear_shifted;
    end
    check(total_aligned + total_shifted == 4 * 2 * GEARING_CELLS,
          "every serializer and deserializer word found on one of the two phases");
    check(total_aligned > 0 && total_shifted > 0,
          "gearing released on a running edge clock lands on either word phase");
    check(ecp5_sim::running_release_count == running_before + 4 * (2 * GEARING_CELLS + 1),
          "releases on a running edge clock counted");

    // gearing released inside a stop of the edge clock
    total_aligned = 0;
    total_shifted = 0;
    starts_together = 1;
    running_before = ecp5_sim::running_release_count;
    count_before = ecp5_sim::stopped_release_count;
    for (int round = 0; round < 4; round++) begin
      @(posedge pll_os2);
      #1200 gear_reset = 1'b1;
      #10000 gear_stop = 1'b1;
      #20000 gear_reset = 1'b0;
      #20000 gear_stop = 1'b0;
      @(posedge gear_eclk);
      #1;
      if (gear_sclk !== 1'b1)
        starts_together = 0;
      #30000;
      measure_gearing(gear_aligned, gear_shifted);
      $display("  release in a stop %0d: %0d aligned, %0d shifted", round, gear_aligned, gear_shifted);
      total_aligned = total_aligned + gear_aligned;
      total_shifted = total_shifted + gear_shifted;
    end
    check(starts_together, "CLKDIVF released in a stop starts on the first edge after the restart");
    check(total_aligned == 4 * 2 * GEARING_CELLS,
          "gearing released in a stop starts on the first edge after the restart, aligned to SCLK");
    check(ecp5_sim::running_release_count == running_before &&
          ecp5_sim::stopped_release_count == count_before + 4 * (2 * GEARING_CELLS + 1),
          "releases inside a stop counted");

    // global buffer
    check(buffered_edges > 10 && buffered == pll_os2, "DCCA passes the clock with CE high");
    @(posedge pll_os2);
    #2000 buffer_enable = 1'b0;
    #30_000;
    eclk_edges_before = buffered_edges;
    #30_000;
    check(buffered_edges == eclk_edges_before && buffered == 1'b0, "DCCA CE low holds the clock low");
    buffer_enable = 1'b1;
    #30_000;
    check(buffered_edges > eclk_edges_before + 1, "DCCA restarts");

    // x1 pair: a counting sequence of 2-bit words arrives D0 then D1 on Q0, Q1
    begin
      reg [1:0] previous;
      bit counting;
      counting = 1;
      @(posedge pll_os3);
      #1 previous = {x1_q1, x1_q0};
      for (int n = 0; n < 10; n++) begin
        @(posedge pll_os3);
        #1;
        if ({x1_q1, x1_q0} != previous + 2'd1)
          counting = 0;
        previous = {x1_q1, x1_q0};
      end
      check(counting, "ODDRX1F to IDDRX1F pair order");
    end

    // clock loss drops lock
    force ref_clk = 1'b0;
    #100_000;
    check(pll_lock == 1'b0, "pll drops lock when CLKI stops");
    release ref_clk;
    #400_000;
    check(pll_lock == 1'b1, "pll relocks when CLKI returns");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
