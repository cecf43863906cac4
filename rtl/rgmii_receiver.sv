module rgmii_receiver (
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  input  logic       receive_reset_request,
  input  logic       array_clk,
  input  logic       power_on_reset,
  input  logic [6:0] receive_delay,
  input  logic       ethernet_clk,
  input  logic       ethernet_reset,
  output logic       rx_valid,
  output logic       rx_first,
  output logic       rx_last,
  output logic       rx_error,
  output logic [7:0] rx_data,
  output logic       receive_in_reset
);

  localparam int DEPTH = 16;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int START_WAIT = 3;
  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE = 8'hD5;
  localparam int DEFAULT_TAP = 64;

  function automatic logic [INDEX_WIDTH:0] gray_to_binary(input logic [INDEX_WIDTH:0] gray);
    for (int index = 0; index <= INDEX_WIDTH; index++)
      gray_to_binary[index] = ^(gray >> index);
  endfunction

  // entry: error, last, first, data
  typedef struct packed {
    logic       error;
    logic       last;
    logic       first;
    logic [7:0] data;
  } entry_t;

  entry_t memory [DEPTH];

  // input delay, stepped from the RGMII_DELAY setting
  // Only a power-on reset reloads the default tap, so a receive or Ethernet
  // reset leaves the setting in force. The tap moves one step per two cycles
  // towards the setting, and DIRECTION is set a cycle before each MOVE pulse.
  logic       delay_reset;
  logic [6:0] delay_target;
  logic [6:0] delay_tap;
  logic       delay_loadn;
  logic       delay_move;
  logic       delay_direction;

  sync_reset delay_reset_synchronizer (
    .clk      (rgmii_rxc),
    .reset_in (power_on_reset),
    .reset_out(delay_reset)
  );

  bus_synchronizer #(
    .WIDTH      (7),
    .RESET_VALUE(7'(DEFAULT_TAP))
  ) delay_synchronizer (
    .source_clk       (array_clk),
    .source_reset     (power_on_reset),
    .source_data      (receive_delay),
    .destination_clk  (rgmii_rxc),
    .destination_reset(delay_reset),
    .destination_data (delay_target)
  );

  always_ff @(posedge rgmii_rxc or posedge delay_reset)
    if (delay_reset) begin
      delay_loadn <= 1'b0;
      delay_move <= 1'b0;
      delay_direction <= 1'b0;
      delay_tap <= 7'(DEFAULT_TAP);
    end else begin
      delay_loadn <= 1'b1;
      if (delay_move) begin
        delay_move <= 1'b0;
        delay_tap <= delay_direction ? delay_tap - 1'b1 : delay_tap + 1'b1;
      end else if (delay_loadn && delay_tap != delay_target) begin
        if (delay_direction == (delay_target < delay_tap))
          delay_move <= 1'b1;
        else
          delay_direction <= delay_target < delay_tap;
      end
    end

  // ddr input cells behind the delays, rising edge nibble first
  logic [3:0] delayed_data;
  logic       delayed_control;
  logic [3:0] rise_data;
  logic [3:0] fall_data;
  logic       rise_control;
  logic       fall_control;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : data_input
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(
      .DEL_MODE ("USER_DEFINED"),
      .DEL_VALUE(DEFAULT_TAP)
    ) delay (
      .A        (rgmii_rxd[bit_index]),
      .LOADN    (delay_loadn),
      .MOVE     (delay_move),
      .DIRECTION(delay_direction),
      .Z        (delayed_data[bit_index]),
      .CFLAG    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX1F register (
      .D   (delayed_data[bit_index]),
      .SCLK(rgmii_rxc),
      .RST (1'b0),
      .Q0  (rise_data[bit_index]),
      .Q1  (fall_data[bit_index])
    );
  end

  /* verilator lint_off PINCONNECTEMPTY */
  DELAYF #(
    .DEL_MODE ("USER_DEFINED"),
    .DEL_VALUE(DEFAULT_TAP)
  ) control_delay (
    .A        (rgmii_rx_ctl),
    .LOADN    (delay_loadn),
    .MOVE     (delay_move),
    .DIRECTION(delay_direction),
    .Z        (delayed_control),
    .CFLAG    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  IDDRX1F control_input (
    .D   (delayed_control),
    .SCLK(rgmii_rxc),
    .RST (1'b0),
    .Q0  (rise_control),
    .Q1  (fall_control)
  );

  // receive domain

  logic       write_reset;
  logic [7:0] byte_in;
  logic       data_valid;
  logic       data_error;

  sync_reset write_reset_synchronizer (
    .clk      (rgmii_rxc),
    .reset_in (receive_reset_request | ethernet_reset),
    .reset_out(write_reset)
  );

  always_ff @(posedge rgmii_rxc) begin
    byte_in <= {fall_data, rise_data};
    data_valid <= rise_control;
    data_error <= rise_control ^ fall_control;
  end

  // reset handshake, write side
  // The pointers are cleared only while the read side is seen holding its own
  // pointer clear, so neither side ever samples a pointer that jumps. Writes
  // start again only once the read side is seen running, so a stale
  // acknowledge from an earlier reset can clear nothing but zero pointers.
  logic read_clear;
  (* async_reg = "true" *) logic [1:0] clear_seen;
  logic write_hold;
  logic write_cleared;
  logic write_running;
  logic acknowledged;

  always_ff @(posedge rgmii_rxc or posedge write_reset)
    if (write_reset)
      clear_seen <= '0;
    else
      clear_seen <= {clear_seen[0], read_clear};

  assign acknowledged = clear_seen[1];

  always_ff @(posedge rgmii_rxc or posedge write_reset)
    if (write_reset) begin
      write_hold <= 1'b1;
      write_cleared <= 1'b0;
      write_running <= 1'b0;
    end else begin
      if (write_hold && acknowledged)
        write_cleared <= 1'b1;
      if (write_cleared)
        write_hold <= 1'b0;
      if (!write_hold && !acknowledged)
        write_running <= 1'b1;
    end

  // write pointer and the read pointer seen from this side
  logic [INDEX_WIDTH:0] write_count;
  logic [INDEX_WIDTH:0] write_gray;
  logic [INDEX_WIDTH:0] read_gray;
  (* async_reg = "true" *) logic [INDEX_WIDTH:0] read_gray_first;
  (* async_reg = "true" *) logic [INDEX_WIDTH:0] read_gray_second;
  logic [INDEX_WIDTH:0] occupancy;
  logic                 room;
  logic                 space;
  logic                 write_enable;
  entry_t               write_entry;

  logic [INDEX_WIDTH:0] read_count_seen;

  assign occupancy = write_count - read_count_seen;

  // A data byte needs two free entries, so the frame can always be closed.
  // Both flags are registered a cycle early and allow for the one write that
  // cycle can add, which keeps the pointer arithmetic off the write path.
  always_ff @(posedge rgmii_rxc) begin
    room <= occupancy <= (INDEX_WIDTH + 1)'(DEPTH - 3);
    space <= occupancy <= (INDEX_WIDTH + 1)'(DEPTH - 2);
  end

  always_ff @(posedge rgmii_rxc)
    read_gray_first <= read_gray;

  always_ff @(posedge rgmii_rxc)
    if (write_hold && acknowledged) begin
      write_count <= '0;
      write_gray <= '0;
      read_gray_second <= '0;
      read_count_seen <= '0;
    end else begin
      read_gray_second <= read_gray_first;
      read_count_seen <= gray_to_binary(read_gray_second);
      if (write_enable) begin
        write_count <= write_count + 1'b1;
        write_gray <= (write_count + 1'b1) ^ ((write_count + 1'b1) >> 1);
      end
    end

  always_ff @(posedge rgmii_rxc)
    if (write_enable)
      memory[write_count[INDEX_WIDTH-1:0]] <= write_entry;

  // preamble and start of frame delimiter
  typedef enum logic [1:0] {
    WAIT_IDLE,
    IDLE,
    PREAMBLE,
    DATA
  } parse_state_t;

  parse_state_t parse_state;
  logic [7:0]   held_byte;
  logic         held_valid;
  logic         held_first;

  // the last byte is known only when RX_DV falls, so each byte is held for one cycle
  always_comb begin
    write_enable = 1'b0;
    write_entry.error = 1'b0;
    write_entry.last = 1'b0;
    write_entry.first = held_first;
    write_entry.data = held_byte;
    if (write_running && parse_state == DATA && held_valid && space) begin
      write_enable = 1'b1;
      if (!data_valid)
        write_entry.last = 1'b1;
      else if (data_error || !room) begin
        write_entry.last = 1'b1;
        write_entry.error = 1'b1;
      end
    end else if (write_running && parse_state == DATA && data_valid && data_error && space) begin
      write_enable = 1'b1;
      write_entry.error = 1'b1;
      write_entry.last = 1'b1;
      write_entry.first = 1'b1;
      write_entry.data = byte_in;
    end
  end

  always_ff @(posedge rgmii_rxc or posedge write_reset)
    if (write_reset) begin
      parse_state <= WAIT_IDLE;
      held_byte <= '0;
      held_valid <= 1'b0;
      held_first <= 1'b0;
    end else if (!write_running) begin
      parse_state <= WAIT_IDLE;
      held_valid <= 1'b0;
    end else begin
      case (parse_state)
        WAIT_IDLE:
          if (!data_valid)
            parse_state <= IDLE;

        IDLE:
          if (data_valid) begin
            if (data_error)
              parse_state <= WAIT_IDLE;
            else if (byte_in == SFD_BYTE)
              parse_state <= DATA;
            else if (byte_in == PREAMBLE_BYTE)
              parse_state <= PREAMBLE;
            else
              parse_state <= WAIT_IDLE;
          end

        PREAMBLE:
          if (!data_valid)
            parse_state <= IDLE;
          else if (data_error)
            parse_state <= WAIT_IDLE;
          else if (byte_in == SFD_BYTE)
            parse_state <= DATA;
          else if (byte_in != PREAMBLE_BYTE)
            parse_state <= WAIT_IDLE;

        DATA:
          if (!data_valid) begin
            held_valid <= 1'b0;
            parse_state <= IDLE;
          end else if (data_error || (held_valid && !room) || !space) begin
            held_valid <= 1'b0;
            parse_state <= WAIT_IDLE;
          end else begin
            held_byte <= byte_in;
            held_first <= !held_valid;
            held_valid <= 1'b1;
          end

        default:
          parse_state <= WAIT_IDLE;
      endcase
    end

  // Ethernet domain

  // The buffer counts as in reset until the write side is seen running, so a
  // frame whose preamble starts after receive_in_reset falls is taken whole.
  (* async_reg = "true" *) logic [1:0] hold_seen;
  (* async_reg = "true" *) logic [1:0] running_seen;
  logic stopped;

  always_ff @(posedge ethernet_clk or posedge ethernet_reset)
    if (ethernet_reset) begin
      hold_seen <= '1;
      running_seen <= '0;
      read_clear <= 1'b1;
    end else begin
      hold_seen <= {hold_seen[0], write_hold};
      running_seen <= {running_seen[0], write_running};
      read_clear <= hold_seen[1];
    end

  assign stopped = read_clear || !running_seen[1];

  (* async_reg = "true" *) logic [INDEX_WIDTH:0] write_gray_first;
  (* async_reg = "true" *) logic [INDEX_WIDTH:0] write_gray_second;
  logic [INDEX_WIDTH:0] read_count;
  logic [INDEX_WIDTH:0] read_count_next;
  logic                 empty;
  logic                 in_frame;
  logic [1:0]           start_wait;
  logic                 read_enable;
  logic                 frame_open;
  entry_t               read_entry;

  assign empty = read_gray == write_gray_second;
  assign read_entry = memory[read_count[INDEX_WIDTH-1:0]];
  assign read_count_next = read_count + 1'b1;

  // a frame is read out only after it has had START_WAIT cycles to fill the buffer
  assign read_enable = !stopped && !empty && (in_frame || start_wait == '0);

  // The first stage samples on every edge and only the second is cleared. A
  // sample taken while the write side clears its pointer is replaced before
  // read_clear can fall.
  always_ff @(posedge ethernet_clk or posedge ethernet_reset)
    if (ethernet_reset)
      write_gray_first <= '0;
    else
      write_gray_first <= write_gray;

  always_ff @(posedge ethernet_clk or posedge ethernet_reset)
    if (ethernet_reset) begin
      write_gray_second <= '0;
      read_count <= '0;
      read_gray <= '0;
      in_frame <= 1'b0;
      start_wait <= 2'(START_WAIT);
    end else if (read_clear) begin
      write_gray_second <= '0;
      read_count <= '0;
      read_gray <= '0;
      in_frame <= 1'b0;
      start_wait <= 2'(START_WAIT);
    end else begin
      write_gray_second <= write_gray_first;
      if (stopped) begin
        in_frame <= 1'b0;
        start_wait <= 2'(START_WAIT);
      end else if (read_enable) begin
        read_count <= read_count_next;
        read_gray <= read_count_next ^ (read_count_next >> 1);
        in_frame <= !read_entry.last;
        if (read_entry.last)
          start_wait <= 2'(START_WAIT);
      end else if (!in_frame && !empty && start_wait != '0)
        start_wait <= start_wait - 1'b1;
    end

  // byte stream out; a frame still open when the buffer stops is closed with an error
  always_ff @(posedge ethernet_clk or posedge ethernet_reset)
    if (ethernet_reset) begin
      rx_valid <= 1'b0;
      rx_first <= 1'b0;
      rx_last <= 1'b0;
      rx_error <= 1'b0;
      rx_data <= '0;
      frame_open <= 1'b0;
      receive_in_reset <= 1'b1;
    end else if (stopped) begin
      rx_valid <= frame_open;
      rx_first <= 1'b0;
      rx_last <= frame_open;
      rx_error <= frame_open;
      rx_data <= '0;
      frame_open <= 1'b0;
      receive_in_reset <= 1'b1;
    end else begin
      receive_in_reset <= 1'b0;
      rx_valid <= read_enable;
      rx_first <= read_enable && read_entry.first;
      rx_last <= read_enable && read_entry.last;
      rx_error <= read_enable && read_entry.error;
      rx_data <= read_enable ? read_entry.data : '0;
      if (read_enable)
        frame_open <= !read_entry.last;
    end

endmodule
