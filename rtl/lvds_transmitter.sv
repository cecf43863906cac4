module lvds_transmitter (
  input  logic array_clk,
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
  logic data_stop;
  logic data_divider_reset;
  logic data_gearing_reset;
  logic forward_stop;
  logic forward_divider_reset;
  logic forward_gearing_reset;

  // ALIGNWD would slip the divider against the ODDRX2F gearing, so a wrong
  // divider phase is corrected by starting the edge clock again on the other
  // array cycle parity (three edge clock cycles later or earlier)
  edge_clock_start data_start (
    .array_clk      (array_clk),
    .hold           (divider_reset),
    .retry_request  (divider_align),
    .edge_clock_stop(data_stop),
    .divider_reset  (data_divider_reset),
    .gearing_reset  (data_gearing_reset)
  );

  edge_clock_start forward_start (
    .array_clk      (array_clk),
    .hold           (forward_reset),
    .retry_request  (1'b0),
    .edge_clock_stop(forward_stop),
    .divider_reset  (forward_divider_reset),
    .gearing_reset  (forward_gearing_reset)
  );

  ECLKSYNCB data_edge (.ECLKI(edge_clock_data), .STOP(data_stop), .ECLKO(eclk_data));
  ECLKSYNCB forward_edge (.ECLKI(edge_clock_forward), .STOP(forward_stop), .ECLKO(eclk_forward));

  CLKDIVF #(.DIV("2.0")) data_divider (
    .CLKI(eclk_data),
    .RST(data_divider_reset),
    .ALIGNWD(1'b0),
    .CDIVX(output_clk)
  );

  CLKDIVF #(.DIV("2.0")) forward_divider (
    .CLKI(eclk_forward),
    .RST(forward_divider_reset),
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
      .RST(data_gearing_reset),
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
    .RST(data_gearing_reset),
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
    .RST(forward_gearing_reset),
    .D0(1'b1),
    .D1(1'b0),
    .D2(1'b1),
    .D3(1'b0),
    .Q(link_clk)
  );

endmodule

module edge_clock_start #(
  parameter int RELEASE_CYCLES = 3,
  parameter int RESTART_CYCLES = 6
) (
  input  logic array_clk,
  input  logic hold,
  input  logic retry_request,
  output logic edge_clock_stop,
  output logic divider_reset,
  output logic gearing_reset
);

  // Hold comes from an array flop, so it serves as the asynchronous reset and
  // its release is timed like any other path. The divider and gearing resets
  // fall RELEASE_CYCLES after hold and the stop RESTART_CYCLES after it, both
  // inside the stop.
  logic [2:0] count;
  logic parity;
  logic restart_parity;
  logic retry;

  always_ff @(posedge array_clk or posedge hold)
    if (hold) begin
      count <= '0;
      parity <= 1'b0;
      restart_parity <= 1'b0;
      retry <= 1'b0;
      edge_clock_stop <= 1'b1;
      divider_reset <= 1'b1;
      gearing_reset <= 1'b1;
    end else begin
      parity <= !parity;

      if (retry_request) begin
        count <= '0;
        retry <= 1'b1;
        edge_clock_stop <= 1'b1;
        divider_reset <= 1'b1;
        gearing_reset <= 1'b1;
      end else if (edge_clock_stop) begin
        if (count != 3'(RESTART_CYCLES))
          count <= count + 3'd1;

        if (count == 3'(RELEASE_CYCLES - 1)) begin
          divider_reset <= 1'b0;
          gearing_reset <= 1'b0;
        end

        // a retry restarts on the other parity from the last restart
        if (count >= 3'(RESTART_CYCLES - 1) && (!retry || parity == restart_parity)) begin
          edge_clock_stop <= 1'b0;
          restart_parity <= !parity;
        end
      end
    end

endmodule
