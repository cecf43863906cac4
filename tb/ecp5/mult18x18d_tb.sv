`timescale 1ps/1ps

module mult18x18d_tb;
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

  reg [17:0] a = 18'd0;
  reg [17:0] b = 18'd0;
  reg signed_a = 1'b0;
  reg signed_b = 1'b0;
  reg [3:0] enable = 4'hF;
  reg [3:0] reset = 4'h0;

  // configurations: register stages, sign and reset mode
  localparam integer CONFIGS = 8;
  wire [35:0] product[0:CONFIGS-1];
  wire [CONFIGS-1:0] product_signed;
  wire [17:0] registered_a[0:CONFIGS-1];

  mult_under_test #(.INPUT("NONE"), .PIPELINE("NONE"), .OUTPUT("NONE")) combinational (
    .clock(clock), .enable(enable), .reset(reset), .a(a), .b(b), .signed_a(signed_a), .signed_b(signed_b),
    .p(product[0]), .signed_p(product_signed[0]), .registered_a(registered_a[0]));
  mult_under_test #(.INPUT("CLK0"), .PIPELINE("NONE"), .OUTPUT("NONE")) inputs (
    .clock(clock), .enable(enable), .reset(reset), .a(a), .b(b), .signed_a(signed_a), .signed_b(signed_b),
    .p(product[1]), .signed_p(product_signed[1]), .registered_a(registered_a[1]));
  mult_under_test #(.INPUT("NONE"), .PIPELINE("NONE"), .OUTPUT("CLK0")) outputs (
    .clock(clock), .enable(enable), .reset(reset), .a(a), .b(b), .signed_a(signed_a), .signed_b(signed_b),
    .p(product[2]), .signed_p(product_signed[2]), .registered_a(registered_a[2]));
  mult_under_test #(.INPUT("CLK0"), .PIPELINE("NONE"), .OUTPUT("CLK0")) input_output (
    .clock(clock), .enable(enable), .reset(reset), .a(a), .b(b), .signed_a(signed_a), .signed_b(signed_b),
    .p(product[3]), .signed_p(product_signed[3]), .registered_a(registered_a[3]));
  mult_under_test #(.INPUT("CLK0"), .PIPELINE("CLK0"), .OUTPUT("CLK0")) three_stages (
    .clock(clock), .enable(enable), .reset(reset), .a(a), .b(b), .signed_a(signed_a), .signed_b(signed_b),
    .p(product[4]), .signed_p(product_signed[4]), .registered_a(registered_a[4]));
  mult_under_test #(.INPUT("CLK2"), .PIPELINE("CLK2"), .OUTPUT("CLK2"), .CE("CE1"), .RST("RST3"),
                    .RESETMODE("ASYNC")) asynchronous (
    .clock(clock), .enable(enable), .reset(reset), .a(a), .b(b), .signed_a(signed_a), .signed_b(signed_b),
    .p(product[5]), .signed_p(product_signed[5]), .registered_a(registered_a[5]));

  // one input register only, so that each register is seen to follow its own setting
  mult_under_test #(.INPUT("CLK0"), .INPUT_B("NONE"), .PIPELINE("NONE"), .OUTPUT("CLK0")) input_a_only (
    .clock(clock), .enable(enable), .reset(reset), .a(a), .b(b), .signed_a(signed_a), .signed_b(signed_b),
    .p(product[6]), .signed_p(product_signed[6]), .registered_a(registered_a[6]));
  mult_under_test #(.INPUT("NONE"), .INPUT_B("CLK0"), .PIPELINE("NONE"), .OUTPUT("CLK0")) input_b_only (
    .clock(clock), .enable(enable), .reset(reset), .a(a), .b(b), .signed_a(signed_a), .signed_b(signed_b),
    .p(product[7]), .signed_p(product_signed[7]), .registered_a(registered_a[7]));

  function automatic integer latency(input integer config_index);
    case (config_index)
      0: latency = 0;
      1, 2: latency = 1;
      3, 6, 7: latency = 2;
      default: latency = 3;
    endcase
  endfunction

  // edges from each operand to the product
  function automatic integer latency_a(input integer config_index);
    latency_a = config_index == 7 ? 1 : latency(config_index);
  endfunction

  function automatic integer latency_b(input integer config_index);
    latency_b = config_index == 6 ? 1 : latency(config_index);
  endfunction

  localparam integer VECTORS = 4000;

  // reference product of 18-bit operands with their sign controls
  function automatic [35:0] reference(input [17:0] x, input [17:0] y, input sx, input sy);
    longint value_x;
    longint value_y;
    value_x = sx ? longint'($signed(x)) : longint'(x);
    value_y = sy ? longint'($signed(y)) : longint'(y);
    reference = 36'(value_x * value_y);
  endfunction

  reg [17:0] history_a[0:7];
  reg [17:0] history_b[0:7];
  reg history_sa[0:7];
  reg history_sb[0:7];
  integer mismatches[0:CONFIGS-1];
  integer early_matches[0:CONFIGS-1];
  integer sign_mismatches[0:CONFIGS-1];
  integer kinds[0:3];

  task automatic random_operands(input integer kind);
    a = 18'($urandom);
    b = 18'($urandom);
    case (kind)
      0: begin signed_a = 1'b1; signed_b = 1'b1; end
      1: begin signed_a = 1'b0; signed_b = 1'b0; end
      2: begin signed_a = 1'b1; signed_b = 1'b0; end
      default: begin signed_a = 1'b0; signed_b = 1'b1; end
    endcase
    if ($urandom % 16 == 0) a = ($urandom % 2) ? 18'h20000 : 18'h3FFFF;
    if ($urandom % 16 == 0) b = ($urandom % 2) ? 18'h20000 : 18'h1FFFF;
  endtask

  initial begin : stimulus
    integer kind;
    for (int c = 0; c < CONFIGS; c++) begin
      mismatches[c] = 0;
      early_matches[c] = 0;
      sign_mismatches[c] = 0;
    end
    for (int k = 0; k < 4; k++)
      kinds[k] = 0;

    // arithmetic and latency
    for (int n = 0; n < VECTORS; n++) begin
      @(negedge clock);
      // history[k] holds the operands applied k + 1 edges ago
      for (int c = 1; c < CONFIGS; c++) begin
        integer la;
        integer lb;
        la = latency_a(c);
        lb = latency_b(c);
        if (n >= 8 && product[c] !== reference(history_a[la - 1], history_b[lb - 1],
                                               history_sa[la - 1], history_sb[lb - 1]))
          mismatches[c] = mismatches[c] + 1;
        if (n >= 8 && (product[c] === reference(history_a[la], history_b[lb], history_sa[la], history_sb[lb]) ||
                       (la > 1 && lb > 1 && product[c] === reference(history_a[la - 2], history_b[lb - 2],
                                                                     history_sa[la - 2], history_sb[lb - 2])) ||
                       (la != lb && product[c] === reference(history_a[lb - 1], history_b[la - 1],
                                                             history_sa[lb - 1], history_sb[la - 1]))))
          early_matches[c] = early_matches[c] + 1;
        if (n >= 8 && product_signed[c] !== (history_sa[la - 1] | history_sb[lb - 1]))
          sign_mismatches[c] = sign_mismatches[c] + 1;
      end
      kind = (n / 8) % 4;
      kinds[kind] = kinds[kind] + 1;
      random_operands(kind);
      for (int k = 7; k > 0; k--) begin
        history_a[k] = history_a[k - 1];
        history_b[k] = history_b[k - 1];
        history_sa[k] = history_sa[k - 1];
        history_sb[k] = history_sb[k - 1];
      end
      history_a[0] = a;
      history_b[0] = b;
      history_sa[0] = signed_a;
      history_sb[0] = signed_b;
      #1;
      if (product[0] !== reference(a, b, signed_a, signed_b))
        mismatches[0] = mismatches[0] + 1;
      if (product_signed[0] !== (signed_a | signed_b))
        sign_mismatches[0] = sign_mismatches[0] + 1;
      for (int c = 1; c < CONFIGS; c++)
        if (n >= 8 && latency(c) == 1 && product[c] === reference(a, b, signed_a, signed_b))
          early_matches[c] = early_matches[c] + 1;
    end
    for (int c = 0; c < CONFIGS; c++) begin
      check(mismatches[c] == 0, $sformatf("config %0d: %0d random products (signed, unsigned and mixed) at latency %0d",
                                          c, VECTORS - 8, latency(c)));
      check(latency(c) == 0 || early_matches[c] == 0, $sformatf("config %0d: no product a cycle early or late", c));
      check(sign_mismatches[c] == 0, $sformatf("config %0d: SIGNEDP follows the operands' sign controls", c));
    end
    check(kinds[0] > 900 && kinds[1] > 900 && kinds[2] > 900 && kinds[3] > 900, "every sign combination drawn");

    // clock enable low holds every register
    begin : enable_hold
      logic [35:0] held[0:CONFIGS-1];
      bit holds[0:CONFIGS-1];
      @(negedge clock);
      enable = 4'h0;
      for (int c = 0; c < CONFIGS; c++) begin
        held[c] = product[c];
        holds[c] = 1'b1;
      end
      repeat (5) begin
        @(negedge clock);
        random_operands(0);
        #1;
        for (int c = 1; c < CONFIGS; c++)
          if (product[c] !== held[c])
            holds[c] = 1'b0;
      end
      for (int c = 1; c < CONFIGS; c++)
        check(holds[c], $sformatf("config %0d: clock enable low holds the product", c));
      enable = 4'hF;
    end

    // a disabled enable other than the selected one does not stop the registers
    begin : enable_select
      logic [35:0] previous;
      @(negedge clock);
      enable = 4'h2;
      previous = product[5];
      repeat (4) begin
        @(negedge clock);
        random_operands(0);
      end
      #1;
      check(product[5] !== previous, "config 5 runs on CE1 with CE0, CE2 and CE3 low");
      enable = 4'hF;
    end

    // reset clears the registers, synchronously or at once
    begin
      @(negedge clock);
      a = 18'h1234;
      b = 18'h0567;
      repeat (4) @(negedge clock);
      reset = 4'h9;
      #1;
      check(product[5] === 36'd0, "config 5: asynchronous reset clears the product at once");
      check(product[4] !== 36'd0, "config 4: synchronous reset waits for the clock");
      @(negedge clock);
      for (int c = 1; c < CONFIGS; c++)
        check(product[c] === 36'd0, $sformatf("config %0d: product zero in reset", c));
      check(registered_a[4] === 18'd0, "config 4: input register cleared by reset");
      reset = 4'h0;
      repeat (4) @(negedge clock);
      check(product[4] === reference(18'h1234, 18'h0567, 1'b0, 1'b0), "config 4: product again after reset");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule

module mult_under_test #(
  parameter INPUT = "NONE",
  parameter INPUT_B = INPUT,
  parameter PIPELINE = "NONE",
  parameter OUTPUT = "NONE",
  parameter CE = "CE0",
  parameter RST = "RST0",
  parameter RESETMODE = "SYNC"
) (
  input         clock,
  input  [3:0]  enable,
  input  [3:0]  reset,
  input  [17:0] a,
  input  [17:0] b,
  input         signed_a,
  input         signed_b,
  output [35:0] p,
  output        signed_p,
  output [17:0] registered_a
);
  wire [17:0] zero = 18'd0;

  MULT18X18D #(
    .REG_INPUTA_CLK(INPUT), .REG_INPUTA_CE(CE), .REG_INPUTA_RST(RST),
    .REG_INPUTB_CLK(INPUT_B), .REG_INPUTB_CE(CE), .REG_INPUTB_RST(RST),
    .REG_PIPELINE_CLK(PIPELINE), .REG_PIPELINE_CE(CE), .REG_PIPELINE_RST(RST),
    .REG_OUTPUT_CLK(OUTPUT), .REG_OUTPUT_CE(CE), .REG_OUTPUT_RST(RST),
    .RESETMODE(RESETMODE)
  ) multiplier (
    .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]), .A8(a[8]), .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]), .A16(a[16]), .A17(a[17]),
    .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]), .B6(b[6]), .B7(b[7]), .B8(b[8]), .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]), .B14(b[14]), .B15(b[15]), .B16(b[16]), .B17(b[17]),
    .C0(zero[0]), .C1(zero[1]), .C2(zero[2]), .C3(zero[3]), .C4(zero[4]), .C5(zero[5]), .C6(zero[6]), .C7(zero[7]), .C8(zero[8]), .C9(zero[9]), .C10(zero[10]), .C11(zero[11]), .C12(zero[12]), .C13(zero[13]), .C14(zero[14]), .C15(zero[15]), .C16(zero[16]), .C17(zero[17]),
    .SRIA0(zero[0]), .SRIA1(zero[1]), .SRIA2(zero[2]), .SRIA3(zero[3]), .SRIA4(zero[4]), .SRIA5(zero[5]), .SRIA6(zero[6]), .SRIA7(zero[7]), .SRIA8(zero[8]), .SRIA9(zero[9]), .SRIA10(zero[10]), .SRIA11(zero[11]), .SRIA12(zero[12]), .SRIA13(zero[13]), .SRIA14(zero[14]), .SRIA15(zero[15]), .SRIA16(zero[16]), .SRIA17(zero[17]),
    .SRIB0(zero[0]), .SRIB1(zero[1]), .SRIB2(zero[2]), .SRIB3(zero[3]), .SRIB4(zero[4]), .SRIB5(zero[5]), .SRIB6(zero[6]), .SRIB7(zero[7]), .SRIB8(zero[8]), .SRIB9(zero[9]), .SRIB10(zero[10]), .SRIB11(zero[11]), .SRIB12(zero[12]), .SRIB13(zero[13]), .SRIB14(zero[14]), .SRIB15(zero[15]), .SRIB16(zero[16]), .SRIB17(zero[17]),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clock), .CLK1(clock), .CLK2(clock), .CLK3(clock),
    .CE0(enable[0]), .CE1(enable[1]), .CE2(enable[2]), .CE3(enable[3]),
    .RST0(reset[0]), .RST1(reset[1]), .RST2(reset[2]), .RST3(reset[3]),
    .P0(p[0]), .P1(p[1]), .P2(p[2]), .P3(p[3]), .P4(p[4]), .P5(p[5]), .P6(p[6]), .P7(p[7]), .P8(p[8]), .P9(p[9]), .P10(p[10]), .P11(p[11]), .P12(p[12]), .P13(p[13]), .P14(p[14]), .P15(p[15]), .P16(p[16]), .P17(p[17]), .P18(p[18]), .P19(p[19]), .P20(p[20]), .P21(p[21]), .P22(p[22]), .P23(p[23]), .P24(p[24]), .P25(p[25]), .P26(p[26]), .P27(p[27]), .P28(p[28]), .P29(p[29]), .P30(p[30]), .P31(p[31]), .P32(p[32]), .P33(p[33]), .P34(p[34]), .P35(p[35]),
    .ROA0(registered_a[0]), .ROA1(registered_a[1]), .ROA2(registered_a[2]), .ROA3(registered_a[3]), .ROA4(registered_a[4]), .ROA5(registered_a[5]), .ROA6(registered_a[6]), .ROA7(registered_a[7]), .ROA8(registered_a[8]), .ROA9(registered_a[9]), .ROA10(registered_a[10]), .ROA11(registered_a[11]), .ROA12(registered_a[12]), .ROA13(registered_a[13]), .ROA14(registered_a[14]), .ROA15(registered_a[15]), .ROA16(registered_a[16]), .ROA17(registered_a[17]),
    .SIGNEDP(signed_p)
  );
endmodule
