`timescale 1ps/1ps

module converter_spi_selftest;
  localparam real HALF_PS = 40000.0;

  logic sclk = 1'b0;
  logic cs_n = 1'b1;
  logic converter_reset = 1'b0;
  logic sdio_out = 1'b0;
  logic sdio_enable = 1'b0;
  wire sdio;
  wire ramp_pattern;
  int violations;
  integer log_file;
  int passed = 0;
  int failed = 0;

  assign sdio = sdio_enable ? sdio_out : 1'bz;

  converter_spi_model model (
    .sclk(sclk), .cs_n(cs_n), .sdio(sdio), .converter_reset(converter_reset), .log_file(log_file),
    .ramp_pattern(ramp_pattern), .violations(violations)
  );

  // SDIO changes lead_ps count_before each rising edge, CS falls cs_lead_ps count_before the first and rises cs_lag_ps
  // after the last; a read releases SDIO after bit 16 and samples the converter on rising edges
  task automatic transfer(input logic [23:0] word, input int bits, input real half_ps, input real lead_ps,
                          input real cs_lead_ps, input real cs_lag_ps, output logic [7:0] data);
    data = 8'd0;
    cs_n = 1'b0;
    sdio_enable = 1'b1;
    for (int index = 0; index < bits; index++) begin
      if (index == 0) begin
        sdio_out = word[23];
        #(cs_lead_ps);
      end else begin
        #(half_ps - lead_ps);
        if (!(word[23] && index >= 16))
          sdio_out = word[23 - index];
        else
          sdio_enable = 1'b0;
        #(lead_ps);
      end
      sclk = 1'b1;
      if (word[23] && index >= 16)
        data[23 - index] = sdio;
      if (index == bits - 1) begin
        #(cs_lag_ps);
        cs_n = 1'b1;
        sdio_enable = 1'b0;
        #(half_ps - cs_lag_ps);
        sclk = 1'b0;
      end else begin
        #(half_ps);
        sclk = 1'b0;
      end
    end
    #(4 * half_ps);
  endtask

  task automatic expect_case(input string name, input logic [23:0] word, input int bits, input real half_ps,
                             input real lead_ps, input real cs_lead_ps, input real cs_lag_ps, input bit violation,
                             input int read_value);
    int count_before;
    logic [7:0] data;
    bit ok;
    count_before = violations;
    transfer(word, bits, half_ps, lead_ps, cs_lead_ps, cs_lag_ps, data);
    ok = (violations > count_before) == violation && (read_value < 0 || data == read_value[7:0]);
    $display("%s %s (%0d violations, read %h)", ok ? "PASS" : "FAIL", name, violations - count_before, data);
    if (ok)
      passed++;
    else
      failed++;
  endtask

  initial begin
    log_file = $fopen("converter_spi_selftest.log", "w");
    #100000;
    expect_case("write of the test pattern register at nominal timing", {1'b0, 2'b00, 13'h00D, 8'h0F}, 24,
                HALF_PS, HALF_PS, HALF_PS, HALF_PS, 0, -1);
    expect_case("ramp test pattern selected by 0x0F", 24'h0, 0, HALF_PS, HALF_PS, HALF_PS, HALF_PS, 0,
                ramp_pattern ? -1 : 256);
    expect_case("read back of the test pattern register", {1'b1, 2'b00, 13'h00D, 8'h00}, 24,
                HALF_PS, HALF_PS, HALF_PS, HALF_PS, 0, 8'h0F);
    expect_case("write at the fastest clock and the tightest setup, hold and chip select", {1'b0, 2'b00,
                13'h005, 8'hA5}, 24, 20000.0, 2000.0, 2000.0, 2000.0, 0, -1);
    expect_case("read back of the other register", {1'b1, 2'b00, 13'h005, 8'h00}, 24, HALF_PS, HALF_PS,
                HALF_PS, HALF_PS, 0, 8'hA5);
    converter_reset = 1'b1;
    #200000;
    converter_reset = 1'b0;
    #200000;
    expect_case("converter reset clears the registers", {1'b1, 2'b00, 13'h005, 8'h00}, 24, HALF_PS, HALF_PS,
                HALF_PS, HALF_PS, 0, 8'h00);
    expect_case("converter reset ends the ramp test pattern", 24'h0, 0, HALF_PS, HALF_PS, HALF_PS, HALF_PS, 0,
                ramp_pattern ? 256 : -1);
    expect_case("setup violation caught", {1'b0, 2'b00, 13'h006, 8'h55}, 24, HALF_PS, 1000.0, HALF_PS,
                HALF_PS, 1, -1);
    expect_case("hold violation caught", {1'b0, 2'b00, 13'h006, 8'h55}, 24, HALF_PS, 2.0 * HALF_PS - 1000.0,
                HALF_PS, HALF_PS, 1, -1);
    expect_case("SCLK above 25 MHz caught", {1'b0, 2'b00, 13'h006, 8'h55}, 24, 19000.0, 19000.0, HALF_PS,
                HALF_PS, 1, -1);
    expect_case("chip select setup violation caught", {1'b0, 2'b00, 13'h006, 8'h55}, 24, HALF_PS, HALF_PS,
                1000.0, HALF_PS, 1, -1);
    expect_case("chip select hold violation caught", {1'b0, 2'b00, 13'h006, 8'h55}, 24, HALF_PS, HALF_PS,
                HALF_PS, 1000.0, 1, -1);
    expect_case("transfer of 23 bits caught", {1'b0, 2'b00, 13'h006, 8'h55}, 23, HALF_PS, HALF_PS, HALF_PS,
                HALF_PS, 1, -1);
    expect_case("W1:W0 other than 00 caught", {1'b0, 2'b01, 13'h006, 8'h55}, 24, HALF_PS, HALF_PS, HALF_PS,
                HALF_PS, 1, -1);
    $fclose(log_file);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
