`timescale 1ps/1ps
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off WIDTHCONCAT */
/* verilator lint_off PROCASSINIT */

// The array is 18,432 bits. A word of width 9, 18 or 36 at index n takes bits
// [n * width +: width], so a 36-bit word holds the four 9-bit words from 4n up,
// the lowest in DI[8:0], as yosys's memory mapping assumes. Widths 1, 2 and 4
// use the eight data bits of each 9-bit word. A write shows the new data on its
// port in WRITETHROUGH, the old data in READBEFOREWRITE and holds the output in
// NORMAL. Output registers (REGMODE OUTREG) and the chip select decode are not
// modelled and stop the simulation.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INITVAL_00 = 320'h0;
  parameter INITVAL_01 = 320'h0;
  parameter INITVAL_02 = 320'h0;
  parameter INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0;
  parameter INITVAL_05 = 320'h0;
  parameter INITVAL_06 = 320'h0;
  parameter INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0;
  parameter INITVAL_09 = 320'h0;
  parameter INITVAL_0A = 320'h0;
  parameter INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0;
  parameter INITVAL_0D = 320'h0;
  parameter INITVAL_0E = 320'h0;
  parameter INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0;
  parameter INITVAL_11 = 320'h0;
  parameter INITVAL_12 = 320'h0;
  parameter INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0;
  parameter INITVAL_15 = 320'h0;
  parameter INITVAL_16 = 320'h0;
  parameter INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0;
  parameter INITVAL_19 = 320'h0;
  parameter INITVAL_1A = 320'h0;
  parameter INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0;
  parameter INITVAL_1D = 320'h0;
  parameter INITVAL_1E = 320'h0;
  parameter INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0;
  parameter INITVAL_21 = 320'h0;
  parameter INITVAL_22 = 320'h0;
  parameter INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0;
  parameter INITVAL_25 = 320'h0;
  parameter INITVAL_26 = 320'h0;
  parameter INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0;
  parameter INITVAL_29 = 320'h0;
  parameter INITVAL_2A = 320'h0;
  parameter INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0;
  parameter INITVAL_2D = 320'h0;
  parameter INITVAL_2E = 320'h0;
  parameter INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0;
  parameter INITVAL_31 = 320'h0;
  parameter INITVAL_32 = 320'h0;
  parameter INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0;
  parameter INITVAL_35 = 320'h0;
  parameter INITVAL_36 = 320'h0;
  parameter INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0;
  parameter INITVAL_39 = 320'h0;
  parameter INITVAL_3A = 320'h0;
  parameter INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0;
  parameter INITVAL_3D = 320'h0;
  parameter INITVAL_3E = 320'h0;
  parameter INITVAL_3F = 320'h0;

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

  reg [18431:0] memory;
  reg [17:0] out_a = 18'd0;
  reg [17:0] out_b = 18'd0;

  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: output register or chip select decode not modelled");
    memory = {18432{1'b0}};
    for (int word = 0; word < 1024; word++)
      memory[word * 18 +: 18] = initial_word(word);
  end

  function automatic [17:0] initial_word(input integer word);
    reg [64*320-1:0] values;
    values = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10, INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};
    initial_word = values[(word / 16) * 320 + (word % 16) * 20 +: 18];
  endfunction

  // bit position of a word and which of its bits are written
  function automatic integer base(input integer width, input [13:0] address);
    case (width)
      36: base = address[13:5] * 36;
      18: base = address[13:4] * 18;
      9: base = address[13:3] * 9;
      4: base = address[13:3] * 9 + address[2] * 4;
      2: base = address[13:3] * 9 + address[2:1] * 2;
      default: base = address[13:3] * 9 + address[2:0];
    endcase
  endfunction

  function automatic [35:0] lanes(input integer width, input [13:0] address);
    case (width)
      36: lanes = {{9{address[3]}}, {9{address[2]}}, {9{address[1]}}, {9{address[0]}}};
      18: lanes = {18'd0, {9{address[1]}}, {9{address[0]}}};
      9: lanes = 36'h1FF;
      4: lanes = 36'hF;
      2: lanes = 36'h3;
      default: lanes = 36'h1;
    endcase
  endfunction

  // a 36-bit port uses both data buses, A for bits 17:0 and B for bits 35:18
  wire [35:0] write_a = {data_b, data_a};
  wire [35:0] write_b = {18'd0, data_b};

  task automatic write_word(input integer width, input [13:0] address, input [35:0] data);
    integer position;
    reg [35:0] enable;
    position = base(width, address);
    enable = lanes(width, address);
    for (int k = 0; k < 36; k++)
      if (k < width && enable[k])
        memory[position + k] = data[k];
  endtask

  function automatic [35:0] read_word(input integer width, input [13:0] address);
    integer position;
    position = base(width, address);
    read_word = 36'd0;
    for (int k = 0; k < 36; k++)
      if (k < width)
        read_word[k] = memory[position + k];
  endfunction

  // port A; a 36-bit port A only writes
  always @(posedge clock_a or posedge RSTA)
    if (RSTA && RESETMODE == "ASYNC")
      out_a <= 18'd0;
    else if (clock_a) begin
      if (RSTA)
        out_a <= 18'd0;
      else if (CEA && (!WEA || WRITEMODE_A == "READBEFOREWRITE"))
        out_a <= read_word(DATA_WIDTH_A, address_a);
      if (CEA && WEA)
        write_word(DATA_WIDTH_A, address_a, DATA_WIDTH_A == 36 ? write_a : {18'd0, data_a});
      if (CEA && WEA && WRITEMODE_A == "WRITETHROUGH" && !RSTA)
        out_a <= DATA_WIDTH_A == 36 ? write_a[17:0] : data_a;
    end

  // port B; a 36-bit port B only reads, on DOA and DOB
  reg [17:0] wide_low = 18'd0;

  always @(posedge clock_b or posedge RSTB)
    if (RSTB && RESETMODE == "ASYNC") begin
      out_b <= 18'd0;
      wide_low <= 18'd0;
    end else if (clock_b) begin
      if (RSTB) begin
        out_b <= 18'd0;
        wide_low <= 18'd0;
      end else if (CEB && (!WEB || WRITEMODE_B == "READBEFOREWRITE")) begin
        if (DATA_WIDTH_B == 36)
          {out_b, wide_low} <= read_word(36, address_b);
        else
          out_b <= read_word(DATA_WIDTH_B, address_b);
      end
      if (CEB && WEB)
        write_word(DATA_WIDTH_B, address_b, write_b);
      if (CEB && WEB && WRITEMODE_B == "WRITETHROUGH" && !RSTB)
        out_b <= data_b;
    end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? wide_low : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;
endmodule
