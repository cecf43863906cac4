`timescale 1ps/1ps
/* verilator lint_off DECLFILENAME */
/* verilator lint_off PROCASSINIT */

// The pins TCK, TMS and TDI are left open in the image, so a testbench drives
// them with force. An open TCK reads as low and an open TMS or TDI as high, as
// with the pull-ups of the device, so the TAP idles in Test-Logic-Reset.
module JTAGG (
  input  TCK,
  input  TMS,
  input  TDI,
  input  JTDO2,
  input  JTDO1,
  output TDO,
  output JTDI,
  output JTCK,
  output JRTI2,
  output JRTI1,
  output JSHIFT,
  output JUPDATE,
  output JRSTN,
  output JCE2,
  output JCE1
);
  parameter ER1 = "ENABLED";
  parameter ER2 = "ENABLED";

  // instruction codes of the LFE5U-85F
  localparam [7:0] INSTRUCTION_ER1 = 8'h32;
  localparam [7:0] INSTRUCTION_ER2 = 8'h38;
  localparam [7:0] INSTRUCTION_IDCODE = 8'hE0;
  localparam [31:0] IDCODE = 32'h41113043;

  // tap states
  localparam [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam [3:0] RUN_TEST_IDLE = 4'd1;
  localparam [3:0] SELECT_DR = 4'd2;
  localparam [3:0] CAPTURE_DR = 4'd3;
  localparam [3:0] SHIFT_DR = 4'd4;
  localparam [3:0] EXIT1_DR = 4'd5;
  localparam [3:0] PAUSE_DR = 4'd6;
  localparam [3:0] EXIT2_DR = 4'd7;
  localparam [3:0] UPDATE_DR = 4'd8;
  localparam [3:0] SELECT_IR = 4'd9;
  localparam [3:0] CAPTURE_IR = 4'd10;
  localparam [3:0] SHIFT_IR = 4'd11;
  localparam [3:0] EXIT1_IR = 4'd12;
  localparam [3:0] PAUSE_IR = 4'd13;
  localparam [3:0] EXIT2_IR = 4'd14;
  localparam [3:0] UPDATE_IR = 4'd15;

  wire tck = (TCK === 1'b1);
  wire tms = (TMS !== 1'b0);
  wire tdi = (TDI !== 1'b0);

  reg [3:0] state = TEST_LOGIC_RESET;
  reg [7:0] instruction = INSTRUCTION_IDCODE;
  reg [7:0] instruction_shift = 8'd0;
  reg [31:0] data_shift = 32'd0;
  reg tdi_registered = 1'b0;
  reg tdo_register = 1'b0;
  reg tdo_enable = 1'b0;

  wire er1_selected = (ER1 == "ENABLED") && (instruction == INSTRUCTION_ER1);
  wire er2_selected = (ER2 == "ENABLED") && (instruction == INSTRUCTION_ER2);

  // state register and internal registers, on the rising edge
  always @(posedge tck) begin
    tdi_registered <= tdi;

    case (state)
      CAPTURE_DR: data_shift <= (instruction == INSTRUCTION_IDCODE) ? IDCODE : 32'd0;
      SHIFT_DR:
        if (instruction == INSTRUCTION_IDCODE)
          data_shift <= {tdi, data_shift[31:1]};
        else
          data_shift <= {31'd0, tdi};
      CAPTURE_IR: instruction_shift <= 8'b0000_0001;
      SHIFT_IR: instruction_shift <= {tdi, instruction_shift[7:1]};
      default: ;
    endcase

    case (state)
      TEST_LOGIC_RESET: state <= tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state <= tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state <= tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state <= tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state <= tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state <= tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state <= tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state <= tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state <= tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state <= tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state <= tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state <= tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state <= tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state <= tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state <= tms ? UPDATE_IR : SHIFT_IR;
      default: state <= tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // instruction update and tdo, on the falling edge
  always @(negedge tck) begin
    if (state == TEST_LOGIC_RESET)
      instruction <= INSTRUCTION_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;

    tdo_enable <= (state == SHIFT_DR) || (state == SHIFT_IR);
    if (state == SHIFT_IR)
      tdo_register <= instruction_shift[0];
    else if (er1_selected)
      tdo_register <= JTDO1;
    else if (er2_selected)
      tdo_register <= JTDO2;
    else
      tdo_register <= data_shift[0];
  end

  assign TDO = tdo_enable ? tdo_register : 1'bz;
  assign JTCK = tck;
  assign JTDI = tdi_registered;
  assign JSHIFT = (state == SHIFT_DR);
  assign JUPDATE = (state == UPDATE_DR);
  assign JRSTN = (state != TEST_LOGIC_RESET);
  assign JCE1 = er1_selected && (state == CAPTURE_DR || state == SHIFT_DR);
  assign JCE2 = er2_selected && (state == CAPTURE_DR || state == SHIFT_DR);
  assign JRTI1 = er1_selected && (state == RUN_TEST_IDLE);
  assign JRTI2 = er2_selected && (state == RUN_TEST_IDLE);
endmodule
