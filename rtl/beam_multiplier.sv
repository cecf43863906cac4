module beam_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18
) (
  input  logic clock,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  logic [17:0] a_extended;
  logic [17:0] b_extended;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] p;
  /* verilator lint_on UNUSEDSIGNAL */

  assign a_extended = 18'(a);
  assign b_extended = 18'(b);
  assign product = p[A_WIDTH+B_WIDTH-1:0];

  // Both operands and the product are held in the multiplier's own registers
  // on CLK0, so the routes into and out of the block have a cycle each and the
  // multiply has one of its own. Every CE is tied high and every RST low, so
  // each register runs whichever enable and reset it selects. The output
  // register's enable select has no configuration bits, and its reset select
  // has bits at only two of the four multiplier positions of a slice, so
  // nextpnr cannot set it.
  /* verilator lint_off PINMISSING */
  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"),
    .REG_INPUTA_CE("CE0"),
    .REG_INPUTA_RST("RST0"),
    .REG_INPUTB_CLK("CLK0"),
    .REG_INPUTB_CE("CE0"),
    .REG_INPUTB_RST("RST0"),
    .REG_INPUTC_CLK("NONE"),
    .REG_INPUTC_CE("CE0"),
    .REG_INPUTC_RST("RST0"),
    .REG_PIPELINE_CLK("NONE"),
    .REG_PIPELINE_CE("CE0"),
    .REG_PIPELINE_RST("RST0"),
    .REG_OUTPUT_CLK("CLK0"),
    .REG_OUTPUT_CE("CE0"),
    .REG_OUTPUT_RST("RST0"),
    .CLK0_DIV("ENABLED"),
    .CLK1_DIV("ENABLED"),
    .CLK2_DIV("ENABLED"),
    .CLK3_DIV("ENABLED"),
    .HIGHSPEED_CLK("NONE"),
    .GSR("DISABLED"),
    .CAS_MATCH_REG("FALSE"),
    .SOURCEB_MODE("B_SHIFT"),
    .MULT_BYPASS("DISABLED"),
    .RESETMODE("SYNC")
  ) multiplier (
    .A17(a_extended[17]), .A16(a_extended[16]), .A15(a_extended[15]), .A14(a_extended[14]), .A13(a_extended[13]),
    .A12(a_extended[12]), .A11(a_extended[11]), .A10(a_extended[10]), .A9(a_extended[9]), .A8(a_extended[8]),
    .A7(a_extended[7]), .A6(a_extended[6]), .A5(a_extended[5]), .A4(a_extended[4]), .A3(a_extended[3]),
    .A2(a_extended[2]), .A1(a_extended[1]), .A0(a_extended[0]),
    .B17(b_extended[17]), .B16(b_extended[16]), .B15(b_extended[15]), .B14(b_extended[14]), .B13(b_extended[13]),
    .B12(b_extended[12]), .B11(b_extended[11]), .B10(b_extended[10]), .B9(b_extended[9]), .B8(b_extended[8]),
    .B7(b_extended[7]), .B6(b_extended[6]), .B5(b_extended[5]), .B4(b_extended[4]), .B3(b_extended[3]),
    .B2(b_extended[2]), .B1(b_extended[1]), .B0(b_extended[0]),
    .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0), .C11(1'b0), .C10(1'b0), .C9(1'b0),
    .C8(1'b0), .C7(1'b0), .C6(1'b0), .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clock),
    .CE3(1'b1), .CE2(1'b1), .CE1(1'b1), .CE0(1'b1),
    .RST3(1'b0), .RST2(1'b0), .RST1(1'b0), .RST0(1'b0),
    .P35(p[35]), .P34(p[34]), .P33(p[33]), .P32(p[32]), .P31(p[31]), .P30(p[30]),
    .P29(p[29]), .P28(p[28]), .P27(p[27]), .P26(p[26]), .P25(p[25]),
    .P24(p[24]), .P23(p[23]), .P22(p[22]), .P21(p[21]), .P20(p[20]),
    .P19(p[19]), .P18(p[18]), .P17(p[17]), .P16(p[16]), .P15(p[15]),
    .P14(p[14]), .P13(p[13]), .P12(p[12]), .P11(p[11]), .P10(p[10]),
    .P9(p[9]), .P8(p[8]), .P7(p[7]), .P6(p[6]), .P5(p[5]),
    .P4(p[4]), .P3(p[3]), .P2(p[2]), .P1(p[1]), .P0(p[0])
  );
  /* verilator lint_on PINMISSING */

endmodule
