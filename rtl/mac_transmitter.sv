module mac_transmitter (
  input  logic        ethernet_clk,
  input  logic        ethernet_reset,
  input  logic        tx_request,
  input  logic [10:0] tx_length,
  output logic [10:0] tx_read_address,
  input  logic [7:0]  tx_read_data,
  output logic        tx_done,
  output logic [7:0]  txd_byte,
  output logic        tx_enable
);

  localparam int PREAMBLE_BYTES = 7;
  localparam int SHORTEST_BODY = 60;
  localparam int GAP_BYTES = 12;
  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE = 8'hD5;

  // the first address goes out this many cycles before the SFD leaves
  localparam int FETCH_LEAD = 2;

  function automatic logic [31:0] crc_next(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int index = 0; index < 8; index++)
      value = (value >> 1) ^ ((value[0] ^ data[index]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    BODY,
    CHECK,
    GAP
  } phase_t;

  phase_t      phase;
  logic [3:0]  count;
  logic [10:0] length;
  logic [10:0] body_left;
  logic        fetching;
  logic        fetch_in_frame;
  logic [7:0]  fetched;
  logic [31:0] crc;

  // fetch, two cycles ahead of the byte that leaves
  always_ff @(posedge ethernet_clk or posedge ethernet_reset)
    if (ethernet_reset) begin
      tx_read_address <= '0;
      fetch_in_frame <= 1'b0;
      fetched <= '0;
    end else begin
      if (phase == IDLE || phase == GAP)
        tx_read_address <= '0;
      else if (fetching)
        tx_read_address <= tx_read_address + 1'b1;
      fetch_in_frame <= tx_read_address < length;
      fetched <= fetch_in_frame ? tx_read_data : 8'h00;
    end

  assign fetching = (phase == PREAMBLE && count >= 4'(PREAMBLE_BYTES - FETCH_LEAD)) || phase == BODY;

  logic start;

  assign start = tx_request && (phase == IDLE || (phase == GAP && count == 4'(GAP_BYTES - 1)));

  always_ff @(posedge ethernet_clk or posedge ethernet_reset)
    if (ethernet_reset) begin
      phase <= IDLE;
      count <= '0;
      length <= '0;
      body_left <= '0;
      crc <= '1;
      tx_done <= 1'b0;
      txd_byte <= '0;
      tx_enable <= 1'b0;
    end else begin
      tx_done <= 1'b0;
      if (start) begin
        phase <= PREAMBLE;
        count <= '0;
        length <= tx_length;
        body_left <= tx_length < 11'(SHORTEST_BODY) ? 11'(SHORTEST_BODY) : tx_length;
        crc <= '1;
        txd_byte <= PREAMBLE_BYTE;
        tx_enable <= 1'b1;
      end else
        case (phase)
          PREAMBLE:
            if (count == 4'(PREAMBLE_BYTES)) begin
              phase <= BODY;
              body_left <= body_left - 1'b1;
              crc <= crc_next(crc, fetched);
              txd_byte <= fetched;
            end else begin
              count <= count + 1'b1;
              txd_byte <= count == 4'(PREAMBLE_BYTES - 1) ? SFD_BYTE : PREAMBLE_BYTE;
            end

          BODY:
            if (body_left == '0) begin
              phase <= CHECK;
              count <= '0;
              txd_byte <= ~crc[7:0];
            end else begin
              body_left <= body_left - 1'b1;
              crc <= crc_next(crc, fetched);
              txd_byte <= fetched;
            end

          // FCS, least significant byte of the complemented register first
          CHECK:
            if (count == 4'd3) begin
              phase <= GAP;
              count <= '0;
              tx_done <= 1'b1;
              txd_byte <= '0;
              tx_enable <= 1'b0;
            end else begin
              count <= count + 1'b1;
              crc <= crc >> 8;
              txd_byte <= ~crc[15:8];
            end

          GAP:
            if (count == 4'(GAP_BYTES - 1))
              phase <= IDLE;
            else
              count <= count + 1'b1;

          default:
            phase <= IDLE;
        endcase
    end

endmodule
