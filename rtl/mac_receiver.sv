module mac_receiver (
  input  logic        ethernet_clk,
  input  logic        ethernet_reset,
  input  logic        rx_valid,
  input  logic        rx_first,
  input  logic        rx_last,
  input  logic        rx_error,
  input  logic [7:0]  rx_data,
  output logic        rx_frame_ready,
  output logic [10:0] rx_frame_length,
  input  logic [10:0] rx_read_address,
  output logic [7:0]  rx_read_data,
  input  logic        rx_frame_release,
  output logic        count_good,
  output logic        count_bad_fcs,
  output logic        count_runt,
  output logic        count_too_long,
  output logic        count_overrun
);

  localparam int SHORTEST = 64;
  localparam int LONGEST = 1522;
  localparam int FCS_BYTES = 4;

  // CRC register after a frame followed by its own FCS
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc_next(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int index = 0; index < 8; index++)
      value = (value >> 1) ^ ((value[0] ^ data[index]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  // two frame buffers of 2,048 bytes, buffer index in the top address bit
  logic [7:0] memory [4096];

  logic        head;
  logic [1:0]  busy;
  logic [1:0]  ready;
  logic [10:0] stored_length [2];

  // receive
  logic        receiving;
  logic        discard;
  logic        target;
  logic        claim_target;
  logic        claim_possible;
  logic [10:0] length;
  logic        too_long;
  logic        errored;
  logic [31:0] crc;
  logic        frame_end;
  logic        write_enable;
  logic [10:0] write_address;
  logic        write_buffer;

  // the head buffer is filled first, so frames leave in arrival order
  always_comb begin
    claim_possible = 1'b1;
    claim_target = head;
    if (busy[head]) begin
      claim_target = !head;
      claim_possible = !busy[!head];
    end
  end

  always_comb begin
    write_enable = 1'b0;
    write_buffer = target;
    write_address = length;
    if (rx_valid && rx_first) begin
      write_enable = receiving ? !discard : claim_possible;
      write_buffer = receiving ? target : claim_target;
      write_address = '0;
    end else if (rx_valid && receiving)
      write_enable = !discard;
  end

  always_ff @(posedge ethernet_clk)
    if (write_enable)
      memory[{write_buffer, write_address}] <= rx_data;

  always_ff @(posedge ethernet_clk)
    rx_read_data <= memory[{head, rx_read_address}];

  always_ff @(posedge ethernet_clk or posedge ethernet_reset)
    if (ethernet_reset) begin
      receiving <= 1'b0;
      discard <= 1'b0;
      target <= 1'b0;
      length <= '0;
      too_long <= 1'b0;
      errored <= 1'b0;
      crc <= '1;
      frame_end <= 1'b0;
    end else begin
      frame_end <= 1'b0;
      if (rx_valid && (rx_first || receiving)) begin
        if (rx_first) begin
          if (!receiving) begin
            discard <= !claim_possible;
            target <= claim_target;
          end
          length <= 11'd1;
          too_long <= 1'b0;
          errored <= rx_error;
          crc <= crc_next('1, rx_data);
        end else begin
          if (length != '1)
            length <= length + 1'b1;
          if (length == 11'(LONGEST))
            too_long <= 1'b1;
          errored <= errored || rx_error;
          crc <= crc_next(crc, rx_data);
        end
        receiving <= !rx_last;
        frame_end <= rx_last;
      end
    end

  // verdict, one cycle after the last byte
  // A frame that found both buffers full was never stored, so it is counted
  // as an overrun whatever its length.
  logic accept;

  assign accept = frame_end && !discard && !too_long && !errored && length >= 11'(SHORTEST) && crc == RESIDUE;

  always_ff @(posedge ethernet_clk or posedge ethernet_reset)
    if (ethernet_reset) begin
      count_good <= 1'b0;
      count_bad_fcs <= 1'b0;
      count_runt <= 1'b0;
      count_too_long <= 1'b0;
      count_overrun <= 1'b0;
    end else begin
      count_good <= accept;
      count_too_long <= frame_end && !discard && too_long;
      count_overrun <= frame_end && discard;
      count_bad_fcs <= frame_end && !discard && !too_long && (errored || (length >= 11'(SHORTEST) && crc != RESIDUE));
      count_runt <= frame_end && !discard && !too_long && !errored && length < 11'(SHORTEST);
    end

  // buffer states
  // The head buffer's ready flag and length leave from their own flops,
  // loaded with the next state, so the head select stays out of the
  // protocol's frame load. They equal ready[head] and stored_length[head]
  // in every cycle.
  logic        claim;
  logic        head_next;
  logic [1:0]  busy_next;
  logic [1:0]  ready_next;
  logic [10:0] stored_length_next [2];

  assign claim = rx_valid && rx_first && !receiving && claim_possible;

  always_comb begin
    head_next = head;
    busy_next = busy;
    ready_next = ready;
    stored_length_next[0] = stored_length[0];
    stored_length_next[1] = stored_length[1];
    if (rx_frame_release && ready[head]) begin
      busy_next[head] = 1'b0;
      ready_next[head] = 1'b0;
      head_next = !head;
    end
    if (frame_end && !discard) begin
      if (accept) begin
        ready_next[target] = 1'b1;
        stored_length_next[target] = length - 11'(FCS_BYTES);
      end else
        busy_next[target] = 1'b0;
    end
    if (claim)
      busy_next[claim_target] = 1'b1;
  end

  always_ff @(posedge ethernet_clk or posedge ethernet_reset)
    if (ethernet_reset) begin
      head <= 1'b0;
      busy <= '0;
      ready <= '0;
      stored_length[0] <= '0;
      stored_length[1] <= '0;
      rx_frame_ready <= 1'b0;
      rx_frame_length <= '0;
    end else begin
      head <= head_next;
      busy <= busy_next;
      ready <= ready_next;
      stored_length[0] <= stored_length_next[0];
      stored_length[1] <= stored_length_next[1];
      rx_frame_ready <= ready_next[head_next];
      rx_frame_length <= stored_length_next[head_next];
    end

endmodule
