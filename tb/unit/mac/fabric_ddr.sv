`pragma diagnostic ignore="-Wduplicate-definition"
// Fabric stand-ins for the DDR I/O cells and the input delays, for
// out-of-context timing only: nextpnr packs IDDRX1F, ODDRX1F and DELAYF only
// next to a top-level pin, which an out-of-context run does not have. The
// image uses the real cells.
module IDDRX1F (input logic D, input logic SCLK, input logic RST, output logic Q0, output logic Q1);
  logic rise_bit;
  logic fall_bit;

  always_ff @(negedge SCLK)
    fall_bit <= D;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_bit <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rise_bit <= D;
      Q0 <= rise_bit;
      Q1 <= fall_bit;
    end
endmodule

module ODDRX1F (input logic SCLK, input logic RST, input logic D0, input logic D1, output logic Q);
  logic [1:0] captured;
  logic [1:0] sending;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      captured <= '0;
      sending <= '0;
    end else begin
      captured <= {D1, D0};
      sending <= captured;
    end

  // the output multiplexer is left out, so the clock drives no logic
  assign Q = sending[0] ^ sending[1];
endmodule

module DELAYF (input logic A, input logic LOADN, input logic MOVE, input logic DIRECTION, output logic Z,
               output logic CFLAG);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  logic unused;
  assign unused = ^{LOADN, MOVE, DIRECTION};
  assign Z = A;
  assign CFLAG = 1'b0;
endmodule
