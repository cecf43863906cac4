`timescale 1ps/1ps

module dp16kd_tb;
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

  reg clock = 1'b0;
  always #5000 clock = ~clock;

  // 36-bit writes read back 9 bits at a time, and an 18-bit port pair with byte enables
  reg [17:0] wide_low = 0, wide_high = 0;
  reg [13:0] wide_address = 0, narrow_address = 0;
  reg wide_enable = 1'b0;
  wire [17:0] narrow_out, unused_a;

  DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(9), .RESETMODE("SYNC")) mixed (
    .DIA0(wide_low[0]), .DIA1(wide_low[1]), .DIA2(wide_low[2]), .DIA3(wide_low[3]), .DIA4(wide_low[4]), .DIA5(wide_low[5]), .DIA6(wide_low[6]), .DIA7(wide_low[7]), .DIA8(wide_low[8]), .DIA9(wide_low[9]), .DIA10(wide_low[10]), .DIA11(wide_low[11]), .DIA12(wide_low[12]), .DIA13(wide_low[13]), .DIA14(wide_low[14]), .DIA15(wide_low[15]), .DIA16(wide_low[16]), .DIA17(wide_low[17]), .ADA0(wide_address[0]), .ADA1(wide_address[1]), .ADA2(wide_address[2]), .ADA3(wide_address[3]), .ADA4(wide_address[4]), .ADA5(wide_address[5]), .ADA6(wide_address[6]), .ADA7(wide_address[7]), .ADA8(wide_address[8]), .ADA9(wide_address[9]), .ADA10(wide_address[10]), .ADA11(wide_address[11]), .ADA12(wide_address[12]), .ADA13(wide_address[13]),
    .CEA(1'b1), .OCEA(1'b0), .CLKA(clock), .WEA(wide_enable), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA0(unused_a[0]), .DOA1(unused_a[1]), .DOA2(unused_a[2]), .DOA3(unused_a[3]), .DOA4(unused_a[4]), .DOA5(unused_a[5]), .DOA6(unused_a[6]), .DOA7(unused_a[7]), .DOA8(unused_a[8]), .DOA9(unused_a[9]), .DOA10(unused_a[10]), .DOA11(unused_a[11]), .DOA12(unused_a[12]), .DOA13(unused_a[13]), .DOA14(unused_a[14]), .DOA15(unused_a[15]), .DOA16(unused_a[16]), .DOA17(unused_a[17]),
    .DIB0(wide_high[0]), .DIB1(wide_high[1]), .DIB2(wide_high[2]), .DIB3(wide_high[3]), .DIB4(wide_high[4]), .DIB5(wide_high[5]), .DIB6(wide_high[6]), .DIB7(wide_high[7]), .DIB8(wide_high[8]), .DIB9(wide_high[9]), .DIB10(wide_high[10]), .DIB11(wide_high[11]), .DIB12(wide_high[12]), .DIB13(wide_high[13]), .DIB14(wide_high[14]), .DIB15(wide_high[15]), .DIB16(wide_high[16]), .DIB17(wide_high[17]), .ADB0(narrow_address[0]), .ADB1(narrow_address[1]), .ADB2(narrow_address[2]), .ADB3(narrow_address[3]), .ADB4(narrow_address[4]), .ADB5(narrow_address[5]), .ADB6(narrow_address[6]), .ADB7(narrow_address[7]), .ADB8(narrow_address[8]), .ADB9(narrow_address[9]), .ADB10(narrow_address[10]), .ADB11(narrow_address[11]), .ADB12(narrow_address[12]), .ADB13(narrow_address[13]),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clock), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB0(narrow_out[0]), .DOB1(narrow_out[1]), .DOB2(narrow_out[2]), .DOB3(narrow_out[3]), .DOB4(narrow_out[4]), .DOB5(narrow_out[5]), .DOB6(narrow_out[6]), .DOB7(narrow_out[7]), .DOB8(narrow_out[8]), .DOB9(narrow_out[9]), .DOB10(narrow_out[10]), .DOB11(narrow_out[11]), .DOB12(narrow_out[12]), .DOB13(narrow_out[13]), .DOB14(narrow_out[14]), .DOB15(narrow_out[15]), .DOB16(narrow_out[16]), .DOB17(narrow_out[17]));

  reg [17:0] data_a = 0;
  reg [13:0] address_a = 0, address_b = 0;
  reg write_a = 1'b0;
  wire [17:0] out_a, out_b;

  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .RESETMODE("ASYNC"), .WRITEMODE_A("READBEFOREWRITE"),
           .WRITEMODE_B("READBEFOREWRITE")) pair (
    .DIA0(data_a[0]), .DIA1(data_a[1]), .DIA2(data_a[2]), .DIA3(data_a[3]), .DIA4(data_a[4]), .DIA5(data_a[5]), .DIA6(data_a[6]), .DIA7(data_a[7]), .DIA8(data_a[8]), .DIA9(data_a[9]), .DIA10(data_a[10]), .DIA11(data_a[11]), .DIA12(data_a[12]), .DIA13(data_a[13]), .DIA14(data_a[14]), .DIA15(data_a[15]), .DIA16(data_a[16]), .DIA17(data_a[17]), .ADA0(address_a[0]), .ADA1(address_a[1]), .ADA2(address_a[2]), .ADA3(address_a[3]), .ADA4(address_a[4]), .ADA5(address_a[5]), .ADA6(address_a[6]), .ADA7(address_a[7]), .ADA8(address_a[8]), .ADA9(address_a[9]), .ADA10(address_a[10]), .ADA11(address_a[11]), .ADA12(address_a[12]), .ADA13(address_a[13]),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clock), .WEA(write_a), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA0(out_a[0]), .DOA1(out_a[1]), .DOA2(out_a[2]), .DOA3(out_a[3]), .DOA4(out_a[4]), .DOA5(out_a[5]), .DOA6(out_a[6]), .DOA7(out_a[7]), .DOA8(out_a[8]), .DOA9(out_a[9]), .DOA10(out_a[10]), .DOA11(out_a[11]), .DOA12(out_a[12]), .DOA13(out_a[13]), .DOA14(out_a[14]), .DOA15(out_a[15]), .DOA16(out_a[16]), .DOA17(out_a[17]),
    .DIB0(data_a[0]), .DIB1(data_a[1]), .DIB2(data_a[2]), .DIB3(data_a[3]), .DIB4(data_a[4]), .DIB5(data_a[5]), .DIB6(data_a[6]), .DIB7(data_a[7]), .DIB8(data_a[8]), .DIB9(data_a[9]), .DIB10(data_a[10]), .DIB11(data_a[11]), .DIB12(data_a[12]), .DIB13(data_a[13]), .DIB14(data_a[14]), .DIB15(data_a[15]), .DIB16(data_a[16]), .DIB17(data_a[17]), .ADB0(address_b[0]), .ADB1(address_b[1]), .ADB2(address_b[2]), .ADB3(address_b[3]), .ADB4(address_b[4]), .ADB5(address_b[5]), .ADB6(address_b[6]), .ADB7(address_b[7]), .ADB8(address_b[8]), .ADB9(address_b[9]), .ADB10(address_b[10]), .ADB11(address_b[11]), .ADB12(address_b[12]), .ADB13(address_b[13]),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clock), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB0(out_b[0]), .DOB1(out_b[1]), .DOB2(out_b[2]), .DOB3(out_b[3]), .DOB4(out_b[4]), .DOB5(out_b[5]), .DOB6(out_b[6]), .DOB7(out_b[7]), .DOB8(out_b[8]), .DOB9(out_b[9]), .DOB10(out_b[10]), .DOB11(out_b[11]), .DOB12(out_b[12]), .DOB13(out_b[13]), .DOB14(out_b[14]), .DOB15(out_b[15]), .DOB16(out_b[16]), .DOB17(out_b[17]));

  initial begin : stimulus
    reg [35:0] word;
    integer wrong;
    word = 36'h9_8765_4321;
    @(negedge clock);
    wide_low = word[17:0];
    wide_high = word[35:18];
    wide_address = {9'd77, 5'b01111};
    wide_enable = 1'b1;
    @(negedge clock);
    wide_enable = 1'b0;
    wrong = 0;
    for (int k = 0; k < 4; k++) begin
      narrow_address = {9'd77, 2'(k), 3'b000};
      @(negedge clock);
      if (narrow_out[8:0] !== word[9 * k +: 9])
        wrong = wrong + 1;
    end
    check(wrong == 0, "36-bit write read back as four 9-bit words, lowest address in DI[8:0]");

    // byte enables of the 18-bit port, old data on the writing port
    address_a = {10'd300, 4'b0011};
    data_a = 18'h2_AB_CD;
    write_a = 1'b1;
    @(negedge clock);
    address_a = {10'd300, 4'b0001};
    data_a = 18'h1_11_11;
    @(negedge clock);
    check(out_a === 18'h2_AB_CD, "READBEFOREWRITE shows the old word on the writing port");
    write_a = 1'b0;
    address_b = {10'd300, 4'b0000};
    @(negedge clock);
    check(out_b === {9'h155, 9'h111}, "byte enable ADA0 writes only bits 8:0");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
