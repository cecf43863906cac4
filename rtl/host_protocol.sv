module host_protocol #(
  parameter logic [15:0] COMMAND_PORT = 16'd4950
) (
  input  logic        ethernet_clk,
  input  logic        ethernet_reset,
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,

  // receive frame buffer
  input  logic        rx_frame_ready,
  input  logic [10:0] rx_frame_length,
  output logic [10:0] rx_read_address,
  input  logic [7:0]  rx_read_data,
  output logic        rx_frame_release,

  // transmitter
  output logic        tx_request,
  output logic [10:0] tx_length,
  input  logic [10:0] tx_read_address,
  output logic [7:0]  tx_read_data,
  input  logic        tx_done,

  // request datagrams to the command engine
  output logic        request_start,
  output logic        request_byte_valid,
  output logic [7:0]  request_byte,
  output logic        request_end,
  output logic        request_good,
  output logic [47:0] peer_mac,
  output logic [31:0] peer_ip,
  output logic [15:0] peer_port,

  // responses from the command engine
  input  logic        response_request,
  input  logic [10:0] response_length,
  input  logic [15:0] response_sum,
  input  logic [47:0] response_mac,
  input  logic [31:0] response_ip,
  input  logic [15:0] response_port,
  output logic [10:0] response_read_address,
  input  logic [7:0]  response_read_data,
  output logic        response_done,

  // dropped frames
  output logic        count_destination,
  output logic        count_ipv4,
  output logic        count_protocol,
  output logic        count_udp
);

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP = 16'h0806;
  localparam logic [7:0] PROTOCOL_ICMP = 8'd1;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;

  // byte 0 is the most significant; index counts from a field start at offset 2 modulo 4
  function automatic logic [7:0] address_byte(input logic [31:0] address, input logic [1:0] index);
    return address[8 * (3 - 32'(index)) +: 8];
  endfunction

  function automatic logic [7:0] mac_byte(input logic [47:0] address, input logic [2:0] index);
    case (index)
      3'd0:    return address[47:40];
      3'd1:    return address[39:32];
      3'd2:    return address[31:24];
      3'd3:    return address[23:16];
      3'd4:    return address[15:8];
      3'd5:    return address[7:0];
      default: return 8'h00;
    endcase
  endfunction

  typedef enum logic [3:0] {
    RX_IDLE,
    RX_READ,
    RX_SUM,
    RX_FOLD_HIGH,
    RX_FOLD_CARRY,
    RX_FLAGS,
    RX_DECIDE,
    RX_ARP_WAIT,
    RX_ICMP_WAIT,
    RX_RELEASE,
    RX_GAP,
    RX_SETTLE
  } rx_state_t;

  typedef enum logic [1:0] {
    SOURCE_ARP,
    SOURCE_ICMP,
    SOURCE_UDP
  } source_t;

  typedef enum logic [2:0] {
    TX_IDLE,
    TX_SUM,
    TX_FOLD_HIGH,
    TX_FOLD_CARRY,
    TX_SEND,
    TX_GAP
  } tx_state_t;

  rx_state_t rx_state;
  tx_state_t tx_state;
  source_t tx_source;

  // fetch pipeline: address, then buffer data, then registered byte
  logic [10:0] frame_length;
  logic [10:0] read_address;
  logic [10:0] fetch_end;
  logic        reading;
  logic        fetch_valid;
  logic [10:0] fetch_offset;
  logic        byte_valid;
  logic [5:0]  offset;
  logic [7:0]  data;
  logic [7:0]  mac_expected;
  logic [7:0]  ip_expected;
  logic [10:0] read_next;
  logic        in_ip_payload;
  logic        near;

  // offset ranges, registered with the offset
  logic        in_header;
  logic        in_addresses;
  logic        past_udp_header;
  logic        past_request_start;

  // parsed fields
  logic        destination_own;
  logic        destination_broadcast;
  logic [47:0] source_mac;
  logic [15:0] ethertype;
  logic        arp_fixed_ok;
  logic [47:0] arp_sender_mac;
  logic [31:0] arp_sender_ip;
  logic        arp_target_own;
  logic        ip_format_ok;
  logic        fragment_ok;
  logic [15:0] total_length;
  logic [16:0] ip_limit;
  logic [7:0]  protocol;
  logic [31:0] ip_source;
  logic        ip_destination_own;
  logic [15:0] transport_first;
  logic [15:0] transport_second;
  logic [15:0] udp_length;
  logic [15:0] udp_checksum;
  logic        streaming;

  // one's complement sums: IPv4 header, UDP pseudo header addresses and ports, and the rest
  logic [20:0] header_sum;
  logic [20:0] address_sum;
  logic [26:0] payload_sum;
  logic [26:0] header_total;
  logic [26:0] udp_total;
  logic [26:0] icmp_total;
  logic [26:0] reply_total;
  logic [15:0] header_fold;
  logic [15:0] udp_fold;
  logic [15:0] icmp_fold;
  logic [15:0] reply_fold;

  logic        arp_pending;
  logic [47:0] arp_peer_mac;
  logic [31:0] arp_peer_ip;
  logic        icmp_pending;
  logic        icmp_done;

  // registered a cycle after their fields, ahead of the offsets that use them
  logic transport_ok;
  logic udp_start_ok;
  logic limit_inside;
  logic frame_long;

  // early ends of the read, applied a cycle after the byte that decides them
  logic stop_destination;
  logic stop_arp;
  logic stop_type;

  // decision flags, registered in RX_FLAGS
  logic ipv4_ok;
  logic arp_ok;
  logic icmp_ok;
  logic udp_ok;
  logic udp_short;
  logic command_port;
  logic destination_ok;

  // receive
  always_ff @(posedge ethernet_clk or posedge ethernet_reset)
    if (ethernet_reset) begin
      rx_state <= RX_IDLE;
      frame_length <= '0;
      read_address <= '0;
      read_next <= 11'd1;
      in_ip_payload <= 1'b0;
      near <= 1'b0;
      in_header <= 1'b0;
      in_addresses <= 1'b0;
      past_udp_header <= 1'b0;
      past_request_start <= 1'b0;
      limit_inside <= 1'b0;
      transport_ok <= 1'b0;
      udp_start_ok <= 1'b0;
      frame_long <= 1'b0;
      ipv4_ok <= 1'b0;
      arp_ok <= 1'b0;
      icmp_ok <= 1'b0;
      udp_ok <= 1'b0;
      udp_short <= 1'b0;
      command_port <= 1'b0;
      destination_ok <= 1'b0;
      fetch_end <= '0;
      stop_destination <= 1'b0;
      stop_arp <= 1'b0;
      stop_type <= 1'b0;
      reading <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_offset <= '0;
      byte_valid <= 1'b0;
      offset <= '0;
      data <= '0;
      mac_expected <= '0;
      ip_expected <= '0;
      destination_own <= 1'b0;
      destination_broadcast <= 1'b0;
      source_mac <= '0;
      ethertype <= '0;
      arp_fixed_ok <= 1'b0;
      arp_sender_mac <= '0;
      arp_sender_ip <= '0;
      arp_target_own <= 1'b0;
      ip_format_ok <= 1'b0;
      fragment_ok <= 1'b0;
      total_length <= '0;
      ip_limit <= '0;
      protocol <= '0;
      ip_source <= '0;
      ip_destination_own <= 1'b0;
      transport_first <= '0;
      transport_second <= '0;
      udp_length <= '0;
      udp_checksum <= '0;
      streaming <= 1'b0;
      header_sum <= '0;
      address_sum <= '0;
      payload_sum <= '0;
      header_total <= '0;
      udp_total <= '0;
      icmp_total <= '0;
      reply_total <= '0;
      header_fold <= '0;
      udp_fold <= '0;
      icmp_fold <= '0;
      reply_fold <= '0;
      arp_pending <= 1'b0;
      arp_peer_mac <= '0;
      arp_peer_ip <= '0;
      icmp_pending <= 1'b0;
      rx_frame_release <= 1'b0;
      request_start <= 1'b0;
      request_byte_valid <= 1'b0;
      request_byte <= '0;
      request_end <= 1'b0;
      request_good <= 1'b0;
      count_destination <= 1'b0;
      count_ipv4 <= 1'b0;
      count_protocol <= 1'b0;
      count_udp <= 1'b0;
    end else begin
      rx_frame_release <= 1'b0;
      request_start <= 1'b0;
      request_byte_valid <= 1'b0;
      request_end <= 1'b0;
      count_destination <= 1'b0;
      count_ipv4 <= 1'b0;
      count_protocol <= 1'b0;
      count_udp <= 1'b0;
      stop_destination <= 1'b0;
      stop_arp <= 1'b0;
      stop_type <= 1'b0;

      // fetch
      fetch_valid <= reading;
      fetch_offset <= read_address;
      byte_valid <= fetch_valid;
      offset <= fetch_offset[5:0];
      data <= rx_read_data;

      // own address bytes, picked a cycle ahead of the compares
      mac_expected <= mac_byte(host_mac, fetch_offset[2:0]);
      ip_expected <= address_byte(host_ip, fetch_offset[1:0] + 2'd2);

      in_ip_payload <= 17'(fetch_offset) < ip_limit;
      near <= fetch_offset < 11'd64;
      in_header <= fetch_offset >= 11'd14 && fetch_offset < 11'd34;
      in_addresses <= fetch_offset >= 11'd26 && fetch_offset < 11'd38;
      past_udp_header <= fetch_offset >= 11'd38;
      past_request_start <= fetch_offset >= 11'd42;
      limit_inside <= ip_limit < 17'(frame_length);
      transport_ok <= ethertype == ETHERTYPE_IPV4 && ip_format_ok && fragment_ok && total_length >= 16'd28
                      && ip_limit <= 17'(frame_length) && ip_destination_own;
      udp_start_ok <= (destination_own || destination_broadcast) && transport_ok && protocol == PROTOCOL_UDP
                      && transport_second == COMMAND_PORT;
      if (reading) begin
        read_address <= read_next;
        read_next <= read_next + 11'd1;
        if (read_next >= fetch_end)
          reading <= 1'b0;
      end

      // fields
      if (byte_valid) begin
        if (near && offset < 6'd6) begin
          destination_own <= destination_own && data == mac_expected;
          destination_broadcast <= destination_broadcast && data == 8'hFF;
        end
        if (near && offset >= 6'd6 && offset < 6'd12)
          source_mac <= {source_mac[39:0], data};
        if (near && offset[5:1] == 5'd6)
          ethertype <= {ethertype[7:0], data};

        // hardware type 1, IPv4, lengths 6 and 4, request
        if (near)
          case (offset)
            6'd14, 6'd17, 6'd20: arp_fixed_ok <= arp_fixed_ok && data == 8'h00;
            6'd15, 6'd21:        arp_fixed_ok <= arp_fixed_ok && data == 8'h01;
            6'd16:               arp_fixed_ok <= arp_fixed_ok && data == 8'h08;
            6'd18:               arp_fixed_ok <= arp_fixed_ok && data == 8'h06;
            6'd19:               arp_fixed_ok <= arp_fixed_ok && data == 8'h04;
            default: ;
          endcase
        if (near && offset >= 6'd22 && offset < 6'd28)
          arp_sender_mac <= {arp_sender_mac[39:0], data};
        if (near && offset >= 6'd28 && offset < 6'd32)
          arp_sender_ip <= {arp_sender_ip[23:0], data};
        if (near && offset >= 6'd38 && offset < 6'd42)
          arp_target_own <= arp_target_own && data == ip_expected;

        if (near && offset == 6'd14)
          ip_format_ok <= data == 8'h45;
        if (near && offset[5:1] == 5'd8)
          total_length <= {total_length[7:0], data};
        if (near && offset == 6'd18)
          ip_limit <= 17'd14 + 17'(total_length);
        if (near && offset == 6'd20)
          fragment_ok <= data[5:0] == 6'd0;
        if (near && offset == 6'd21)
          fragment_ok <= fragment_ok && data == 8'h00;
        if (near && offset == 6'd23)
          protocol <= data;
        if (near && offset >= 6'd26 && offset < 6'd30)
          ip_source <= {ip_source[23:0], data};
        if (near && offset >= 6'd30 && offset < 6'd34)
          ip_destination_own <= ip_destination_own && data == ip_expected;
        if (near && offset >= 6'd34 && offset < 6'd36)
          transport_first <= {transport_first[7:0], data};
        if (near && offset >= 6'd36 && offset < 6'd38)
          transport_second <= {transport_second[7:0], data};
        if (near && offset >= 6'd38 && offset < 6'd40)
          udp_length <= {udp_length[7:0], data};
        if (near && offset >= 6'd40 && offset < 6'd42)
          udp_checksum <= {udp_checksum[7:0], data};

        // sums, high byte on even offsets
        if (in_header)
          header_sum <= header_sum + (offset[0] ? 21'(data) : 21'({data, 8'h00}));
        if (in_addresses)
          address_sum <= address_sum + (offset[0] ? 21'(data) : 21'({data, 8'h00}));
        if (past_udp_header && in_ip_payload)
          payload_sum <= payload_sum + (offset[0] ? 27'(data) : 27'({data, 8'h00}));

        // read no further than the frame needs
        stop_destination <= near && offset == 6'd5 && !(destination_own && data == host_mac[7:0])
                            && !(destination_broadcast && data == 8'hFF);
        stop_arp <= near && offset == 6'd13 && {ethertype[7:0], data} == ETHERTYPE_ARP && frame_long;
        stop_type <= near && offset == 6'd13 && {ethertype[7:0], data} != ETHERTYPE_ARP
                     && {ethertype[7:0], data} != ETHERTYPE_IPV4;
        if (near && offset == 6'd20 && ethertype == ETHERTYPE_IPV4 && limit_inside)
          fetch_end <= ip_limit[10:0];

        // command datagram payload
        if (near && offset == 6'd41 && udp_start_ok) begin
          streaming <= 1'b1;
          request_start <= 1'b1;
        end
        if (streaming && past_request_start && in_ip_payload) begin
          request_byte_valid <= 1'b1;
          request_byte <= data;
        end
      end

      if (stop_destination)
        fetch_end <= 11'd6;
      if (stop_arp)
        fetch_end <= 11'd42;
      if (stop_type)
        fetch_end <= 11'd14;

      case (rx_state)
        RX_IDLE:
          if (rx_frame_ready) begin
            frame_length <= rx_frame_length;
            frame_long <= rx_frame_length > 11'd42;
            fetch_end <= rx_frame_length;
            read_address <= '0;
            read_next <= 11'd1;
            reading <= rx_frame_length != 11'd0;
            destination_own <= 1'b1;
            destination_broadcast <= 1'b1;
            arp_fixed_ok <= 1'b1;
            arp_target_own <= 1'b1;
            ip_format_ok <= 1'b0;
            fragment_ok <= 1'b0;
            ip_destination_own <= 1'b1;
            ethertype <= '0;
            total_length <= '0;
            ip_limit <= '0;
            protocol <= '0;
            transport_first <= '0;
            transport_second <= '0;
            udp_length <= '0;
            udp_checksum <= '0;
            streaming <= 1'b0;
            header_sum <= '0;
            address_sum <= '0;
            payload_sum <= '0;
            rx_state <= RX_READ;
          end

        RX_READ:
          if (!reading && !fetch_valid && !byte_valid)
            rx_state <= RX_SUM;

        RX_SUM: begin
          header_total <= 27'(header_sum);
          udp_total <= payload_sum + 27'(address_sum) + 27'(PROTOCOL_UDP) + 27'(udp_length);
          icmp_total <= payload_sum + 27'(transport_first) + 27'(transport_second);
          reply_total <= payload_sum;
          rx_state <= RX_FOLD_HIGH;
        end

        RX_FOLD_HIGH: begin
          header_total <= {11'd0, header_total[15:0]} + {16'd0, header_total[26:16]};
          udp_total <= {11'd0, udp_total[15:0]} + {16'd0, udp_total[26:16]};
          icmp_total <= {11'd0, icmp_total[15:0]} + {16'd0, icmp_total[26:16]};
          reply_total <= {11'd0, reply_total[15:0]} + {16'd0, reply_total[26:16]};
          rx_state <= RX_FOLD_CARRY;
        end

        RX_FOLD_CARRY: begin
          header_fold <= header_total[15:0] + 16'(header_total[16]);
          udp_fold <= udp_total[15:0] + 16'(udp_total[16]);
          icmp_fold <= icmp_total[15:0] + 16'(icmp_total[16]);
          reply_fold <= reply_total[15:0] + 16'(reply_total[16]);
          rx_state <= RX_FLAGS;
        end

        RX_FLAGS: begin
          destination_ok <= destination_own || destination_broadcast;
          ipv4_ok <= ip_format_ok && fragment_ok && total_length >= 16'd20 && ip_limit <= 17'(frame_length)
                     && frame_length >= 11'd34 && ip_destination_own && header_fold == 16'hFFFF;
          arp_ok <= frame_length >= 11'd42 && arp_fixed_ok && arp_target_own;
          icmp_ok <= total_length >= 16'd28 && transport_first == 16'h0800 && icmp_fold == 16'hFFFF;
          udp_ok <= udp_length == total_length - 16'd20 && (udp_checksum == 16'h0000 || udp_fold == 16'hFFFF);
          udp_short <= total_length < 16'd28;
          command_port <= transport_second == COMMAND_PORT;
          rx_state <= RX_DECIDE;
        end

        RX_DECIDE: begin
          rx_state <= RX_RELEASE;
          if (streaming) begin
            request_end <= 1'b1;
            request_good <= ipv4_ok && udp_ok;
            streaming <= 1'b0;
          end
          if (!destination_ok)
            count_destination <= 1'b1;
          else if (ethertype == ETHERTYPE_ARP) begin
            if (arp_ok)
              rx_state <= RX_ARP_WAIT;
          end else if (ethertype == ETHERTYPE_IPV4) begin
            if (!ipv4_ok)
              count_ipv4 <= 1'b1;
            else if (protocol == PROTOCOL_ICMP) begin
              if (icmp_ok) begin
                icmp_pending <= 1'b1;
                rx_state <= RX_ICMP_WAIT;
              end else
                count_protocol <= 1'b1;
            end else if (protocol == PROTOCOL_UDP) begin
              if (udp_short)
                count_udp <= 1'b1;
              else if (!command_port)
                count_protocol <= 1'b1;
              else if (!udp_ok)
                count_udp <= 1'b1;
            end else
              count_protocol <= 1'b1;
          end else
            count_protocol <= 1'b1;
        end

        // one reply waits in the slot; a second request waits here for it
        RX_ARP_WAIT:
          if (!arp_pending) begin
            arp_pending <= 1'b1;
            arp_peer_mac <= arp_sender_mac;
            arp_peer_ip <= arp_sender_ip;
            rx_state <= RX_RELEASE;
          end

        // the echo reply reads its payload from the receive buffer
        RX_ICMP_WAIT:
          if (icmp_done) begin
            icmp_pending <= 1'b0;
            rx_state <= RX_RELEASE;
          end

        RX_RELEASE: begin
          rx_frame_release <= 1'b1;
          rx_state <= RX_GAP;
        end

        // two cycles for the buffer's ready to follow the release
        RX_GAP:
          rx_state <= RX_SETTLE;

        RX_SETTLE:
          rx_state <= RX_IDLE;

        default:
          rx_state <= RX_IDLE;
      endcase

      if (tx_state == TX_SEND && tx_done && tx_source == SOURCE_ARP)
        arp_pending <= 1'b0;
    end

  assign peer_mac = source_mac;
  assign peer_ip = ip_source;
  assign peer_port = transport_first;

  // transmit: one reply at a time, the source after the last one served first
  logic [47:0] tx_peer_mac;
  logic [31:0] tx_peer_ip;
  logic [15:0] tx_peer_port;
  logic [15:0] tx_total_length;
  logic [15:0] tx_udp_length;
  logic [15:0] tx_icmp_checksum;
  logic [7:0]  tx_protocol;
  logic [15:0] tx_ip_checksum;
  logic [15:0] tx_udp_checksum;
  logic [19:0] ip_accumulator;
  logic [19:0] udp_accumulator;
  logic [3:0]  sum_step;
  source_t     last_source;
  logic        grant_arp;
  logic        grant_icmp;
  logic        grant_udp;

  always_comb begin
    grant_arp = 1'b0;
    grant_icmp = 1'b0;
    grant_udp = 1'b0;
    case (last_source)
      SOURCE_ARP:
        if (icmp_pending && rx_state == RX_ICMP_WAIT) grant_icmp = 1'b1;
        else if (response_request) grant_udp = 1'b1;
        else if (arp_pending) grant_arp = 1'b1;
      SOURCE_ICMP:
        if (response_request) grant_udp = 1'b1;
        else if (arp_pending) grant_arp = 1'b1;
        else if (icmp_pending && rx_state == RX_ICMP_WAIT) grant_icmp = 1'b1;
      default:
        if (arp_pending) grant_arp = 1'b1;
        else if (icmp_pending && rx_state == RX_ICMP_WAIT) grant_icmp = 1'b1;
        else if (response_request) grant_udp = 1'b1;
    endcase
  end

  // checksum terms, one pair per step
  logic [10:0][15:0] ip_terms;
  logic [10:0][15:0] udp_terms;
  logic [15:0] ip_term;
  logic [15:0] udp_term;
  logic [15:0] ip_term_q;
  logic [15:0] udp_term_q;

  assign ip_terms = {16'h4500, tx_total_length, 16'h4000, {8'd64, tx_protocol}, host_ip, tx_peer_ip,
                     16'h0000, 16'h0000, 16'h0000};
  assign udp_terms = {response_sum, 16'(PROTOCOL_UDP), tx_udp_length, tx_udp_length, host_ip, tx_peer_ip,
                      COMMAND_PORT, tx_peer_port, 16'h0000};
  assign ip_term = ip_terms[4'd10 - sum_step];
  assign udp_term = udp_terms[4'd10 - sum_step];

  always_ff @(posedge ethernet_clk or posedge ethernet_reset)
    if (ethernet_reset) begin
      tx_state <= TX_IDLE;
      tx_source <= SOURCE_ARP;
      last_source <= SOURCE_UDP;
      tx_request <= 1'b0;
      tx_length <= '0;
      tx_peer_mac <= '0;
      tx_peer_ip <= '0;
      tx_peer_port <= '0;
      tx_total_length <= '0;
      tx_udp_length <= '0;
      tx_icmp_checksum <= '0;
      tx_protocol <= '0;
      tx_ip_checksum <= '0;
      tx_udp_checksum <= '0;
      ip_accumulator <= '0;
      udp_accumulator <= '0;
      sum_step <= '0;
      ip_term_q <= '0;
      udp_term_q <= '0;
      icmp_done <= 1'b0;
      response_done <= 1'b0;
    end else begin
      icmp_done <= 1'b0;
      response_done <= 1'b0;

      case (tx_state)
        TX_IDLE: begin
          ip_accumulator <= '0;
          udp_accumulator <= '0;
          sum_step <= '0;
          if (grant_arp || grant_icmp || grant_udp)
            tx_state <= TX_SUM;
          if (grant_arp) begin
            tx_source <= SOURCE_ARP;
            tx_peer_mac <= arp_peer_mac;
            tx_peer_ip <= arp_peer_ip;
            tx_length <= 11'd42;
          end
          if (grant_icmp) begin
            tx_source <= SOURCE_ICMP;
            tx_peer_mac <= source_mac;
            tx_peer_ip <= ip_source;
            tx_total_length <= total_length;
            tx_protocol <= PROTOCOL_ICMP;
            tx_icmp_checksum <= ~reply_fold;
            tx_length <= ip_limit[10:0];
          end
          if (grant_udp) begin
            tx_source <= SOURCE_UDP;
            tx_peer_mac <= response_mac;
            tx_peer_ip <= response_ip;
            tx_peer_port <= response_port;
            tx_total_length <= 16'd28 + 16'(response_length);
            tx_udp_length <= 16'd8 + 16'(response_length);
            tx_protocol <= PROTOCOL_UDP;
            tx_length <= 11'd42 + response_length;
          end
        end

        // each term is registered a step before it is added
        TX_SUM: begin
          ip_term_q <= ip_term;
          udp_term_q <= udp_term;
          if (sum_step != 4'd0) begin
            ip_accumulator <= ip_accumulator + 20'(ip_term_q);
            udp_accumulator <= udp_accumulator + 20'(udp_term_q);
          end
          sum_step <= sum_step + 4'd1;
          if (sum_step == 4'd10)
            tx_state <= TX_FOLD_HIGH;
        end

        TX_FOLD_HIGH: begin
          ip_accumulator <= 20'(ip_accumulator[15:0]) + 20'(ip_accumulator[19:16]);
          udp_accumulator <= 20'(udp_accumulator[15:0]) + 20'(udp_accumulator[19:16]);
          tx_state <= TX_FOLD_CARRY;
        end

        TX_FOLD_CARRY: begin
          tx_ip_checksum <= ~(ip_accumulator[15:0] + 16'(ip_accumulator[16]));
          tx_udp_checksum <= ~(udp_accumulator[15:0] + 16'(udp_accumulator[16]));
          tx_request <= 1'b1;
          tx_state <= TX_SEND;
        end

        TX_SEND:
          if (tx_done) begin
            tx_request <= 1'b0;
            last_source <= tx_source;
            icmp_done <= tx_source == SOURCE_ICMP;
            response_done <= tx_source == SOURCE_UDP;
            tx_state <= TX_GAP;
          end

        // the engine and the parser clear their requests a cycle after done
        TX_GAP:
          tx_state <= TX_IDLE;

        default:
          tx_state <= TX_IDLE;
      endcase
    end

  // reply bytes, registered against the transmitter's address
  typedef enum logic [1:0] {
    BYTE_HEADER,
    BYTE_RECEIVED,
    BYTE_RESPONSE
  } byte_source_t;

  logic [7:0] header_byte;
  logic [7:0] header_byte_q;
  logic [7:0] received_byte;
  logic [10:0] tx_ahead;
  byte_source_t byte_source;
  logic [15:0] udp_checksum_sent;


  // 64 bytes with the first in the top element, so that the inverted address indexes them
  logic [63:0][7:0] arp_frame;
  logic [63:0][7:0] ip_frame;
  logic [63:0] transport_header;

  assign arp_frame = {tx_peer_mac, host_mac, 16'h0806, 16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002, host_mac, host_ip,
                      tx_peer_mac, tx_peer_ip, 176'd0};
  assign transport_header = tx_source == SOURCE_UDP ? {COMMAND_PORT, tx_peer_port, tx_udp_length, udp_checksum_sent}
                                                    : {16'h0000, tx_icmp_checksum, 32'h0000_0000};
  assign ip_frame = {tx_peer_mac, host_mac, 16'h0800, 8'h45, 8'h00, tx_total_length, 16'h0000, 16'h4000, 8'd64,
                     tx_protocol, tx_ip_checksum, host_ip, tx_peer_ip, transport_header, 176'd0};

  // The header byte is chosen in two registered steps from the address two
  // bytes ahead, first one byte of each group of eight and then the group.
  // That address is right from byte 2 on. Bytes 0 and 1 follow an address
  // held at zero before the frame, so they are taken from the address itself,
  // whose bits above 5 are left out because no header byte lies past 41.
  logic [63:0][7:0] header_frame;
  logic [7:0][7:0]  header_group;
  logic [2:0]       group_index;
  logic             header_past;
  logic [7:0]       header_ahead;

  assign header_frame = tx_source == SOURCE_ARP ? arp_frame : ip_frame;
  assign header_ahead = header_past ? 8'h00 : header_group[group_index];
  assign header_byte = tx_read_address[5:1] != 5'd0 ? header_ahead
                       : tx_read_address[0] ? tx_peer_mac[39:32] : tx_peer_mac[47:40];

  // The transmitter reads one byte per cycle in order, so the echo payload and
  // the response are read two bytes ahead and reach tx_read_data from registers.
  always_ff @(posedge ethernet_clk or posedge ethernet_reset)
    if (ethernet_reset) begin
      header_group <= '0;
      group_index <= '0;
      header_past <= 1'b0;
      header_byte_q <= '0;
      received_byte <= '0;
      tx_ahead <= '0;
      response_read_address <= '0;
      byte_source <= BYTE_HEADER;
      udp_checksum_sent <= '0;
    end else begin
      // An all-zero UDP checksum is sent as all ones. The value is registered
      // to keep the compare out of the header byte select. It lags the fold by
      // one cycle, long before the transmitter reaches byte 40.
      udp_checksum_sent <= tx_udp_checksum == 16'h0000 ? 16'hFFFF : tx_udp_checksum;

      for (int group = 0; group < 8; group++)
        header_group[group] <= header_frame[{3'(group), ~tx_ahead[2:0]}];
      group_index <= ~tx_ahead[5:3];
      header_past <= tx_ahead >= 11'd42;
      header_byte_q <= header_byte;
      received_byte <= rx_read_data;
      tx_ahead <= tx_read_address + 11'd2;
      response_read_address <= tx_read_address - 11'd40;
      if (tx_source == SOURCE_ICMP && tx_read_address >= 11'd38)
        byte_source <= BYTE_RECEIVED;
      else if (tx_source == SOURCE_UDP && tx_read_address >= 11'd42)
        byte_source <= BYTE_RESPONSE;
      else
        byte_source <= BYTE_HEADER;
    end

  always_comb
    case (byte_source)
      BYTE_RECEIVED: tx_read_data = received_byte;
      BYTE_RESPONSE: tx_read_data = response_read_data;
      default:       tx_read_data = header_byte_q;
    endcase

  assign rx_read_address = tx_state == TX_SEND && tx_source == SOURCE_ICMP ? tx_ahead : read_address;

endmodule
