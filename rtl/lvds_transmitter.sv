module lvds_transmitter (
  input  logic edge_clock_data,
  input  logic edge_clock_forward,
  input  logic divider_reset,
  input  logic divider_align,
  input  logic forward_reset,
  output logic output_clk,

  input  logic serializer_reset,
  input  logic word_shift,
  input  logic [7:0][3:0] data_word,
  input  logic [3:0] frame_word,

  output logic [7:0] link_data,
  output logic link_frame,
  output logic link_clk
);

  // bank 3 edge clocks, one for the data and one at 90 degrees for the clock pair
  logic eclk_data;
  logic eclk_forward;
  logic forward_sclk;

  ECLKSYNCB data_edge (.ECLKI(edge_clock_data), .STOP(1'b0), .ECLKO(eclk_data));
  ECLKSYNCB forward_edge (.ECLKI(edge_clock_forward), .STOP(1'b0), .ECLKO(eclk_forward));

  CLKDIVF #(.DIV("2.0")) data_divider (
    .CLKI(eclk_data),
    .RST(divider_reset),
    .ALIGNWD(divider_align),
    .CDIVX(output_clk)
  );

  CLKDIVF #(.DIV("2.0")) forward_divider (
    .CLKI(eclk_forward),
    .RST(forward_reset),
    .ALIGNWD(1'b0),
    .CDIVX(forward_sclk)
  );

  // On an odd epoch the words are sent two bits late: the last two bits of
  // the previous word go first.
  logic [8:0][3:0] word;
  logic [8:0][3:0] word_previous;
  logic [8:0][3:0] serializer_word;

  assign word = {frame_word, data_word};

  for (genvar lane = 0; lane < 9; lane++) begin : lane_shift
    always_ff @(posedge output_clk or posedge serializer_reset)
      if (serializer_reset) begin
        word_previous[lane] <= '0;
        serializer_word[lane] <= '0;
      end else begin
        word_previous[lane] <= word[lane];
        serializer_word[lane] <= word_shift ? {word[lane][1:0], word_previous[lane][3:2]} : word[lane];
      end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : data_lane
    ODDRX2F data_serializer (
      .SCLK(output_clk),
      .ECLK(eclk_data),
      .RST(serializer_reset),
      .D0(serializer_word[lane][0]),
      .D1(serializer_word[lane][1]),
      .D2(serializer_word[lane][2]),
      .D3(serializer_word[lane][3]),
      .Q(link_data[lane])
    );
  end

  ODDRX2F frame_serializer (
    .SCLK(output_clk),
    .ECLK(eclk_data),
    .RST(serializer_reset),
    .D0(serializer_word[8][0]),
    .D1(serializer_word[8][1]),
    .D2(serializer_word[8][2]),
    .D3(serializer_word[8][3]),
    .Q(link_frame)
  );

  // 1010 on the 90 degree edge clock puts a rising edge in the middle of every even bit
  ODDRX2F clock_serializer (
    .SCLK(forward_sclk),
    .ECLK(eclk_forward),
    .RST(forward_reset),
    .D0(1'b1),
    .D1(1'b0),
    .D2(1'b1),
    .D3(1'b0),
    .Q(link_clk)
  );

endmodule
