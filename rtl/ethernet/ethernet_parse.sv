module ethernet_parse (
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,

  // receive fifo
  input  logic        entry_valid,
  input  logic [8:0]  entry_data,

  // udp payload to the protocol engine
  output logic        rx_valid,
  output logic [7:0]  rx_data,
  output logic        rx_first,
  output logic        rx_last,
  output logic        rx_commit,
  output logic        rx_abort,
  output logic [47:0] rx_source_mac,
  output logic [31:0] rx_source_ip,
  output logic [15:0] rx_source_port,
  output logic        mac_drop,

  // arp request for the board, to the transmitter
  output logic        arp_request,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip
);

  localparam logic [15:0] UDP_PORT = 16'd50001;
  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_ARP = 16'h0806;

  // byte intake
  // position is the frame offset of the byte in recent[7:0], counted from the destination
  // address. It starts at all ones so that the first byte lands on 0.
  logic        in_frame;
  logic        fresh;
  logic [10:0] position;
  logic [47:0] recent;
  logic        frame_start;
  logic        frame_cut;
  logic        frame_end;
  logic [3:0]  end_status;

  always_ff @(posedge clk) begin
    fresh <= 1'b0;
    frame_start <= 1'b0;
    frame_cut <= 1'b0;
    frame_end <= 1'b0;

    if (rst) begin
      in_frame <= 1'b0;
      position <= '1;
      recent <= '0;
      end_status <= '0;
    end else if (entry_valid) begin
      if (entry_data[8] && entry_data[7]) begin
        frame_end <= in_frame && !entry_data[4];
        frame_cut <= in_frame && entry_data[4];
        end_status <= entry_data[3:0];
        in_frame <= 1'b0;
      end else if (entry_data[8]) begin
        frame_start <= 1'b1;
        frame_cut <= in_frame;
        in_frame <= 1'b1;
        position <= '1;
      end else if (in_frame) begin
        fresh <= 1'b1;
        recent <= {recent[39:0], entry_data[7:0]};
        if (position != 11'd2046)
          position <= position + 1'b1;
      end
    end
  end

  // header fields
  logic        dest_board;
  logic        dest_broadcast;
  logic [47:0] source_mac;
  logic [15:0] ether_type;
  logic        version_ok;
  logic [15:0] total_length;
  logic        fragment_ok;
  logic        protocol_udp;
  logic [31:0] source_ip;
  logic        ip_for_board;
  logic [15:0] source_port;
  logic        port_ok;
  logic [15:0] udp_length;
  logic        checksum_zero;
  logic        arp_fixed_ok;
  logic        arp_operation_ok;
  logic        arp_target_ok;
  logic [47:0] arp_sender_mac;
  logic [31:0] arp_sender_ip;

  always_ff @(posedge clk) begin
    if (rst) begin
      version_ok <= 1'b0;
      fragment_ok <= 1'b0;
      protocol_udp <= 1'b0;
      ip_for_board <= 1'b0;
      port_ok <= 1'b0;
      checksum_zero <= 1'b0;
      arp_fixed_ok <= 1'b0;
      arp_operation_ok <= 1'b0;
      arp_target_ok <= 1'b0;
      ether_type <= '0;
    end

    if (rst || frame_start) begin
      dest_board <= 1'b0;
      dest_broadcast <= 1'b0;
    end else if (fresh) begin
      case (position)
        11'd5: begin
          dest_board <= recent == board_mac;
          dest_broadcast <= &recent;
        end
        11'd11: source_mac <= recent;
        11'd13: ether_type <= recent[15:0];
        11'd15: version_ok <= recent[15:8] == 8'h45;
        11'd17: total_length <= recent[15:0];
        11'd19: arp_fixed_ok <= recent == 48'h0001_0800_0604;
        11'd21: begin
          fragment_ok <= recent[13:0] == 14'd0;
          arp_operation_ok <= recent[15:0] == 16'd1;
        end
        11'd23: protocol_udp <= recent[7:0] == 8'd17;
        11'd27: arp_sender_mac <= recent;
        11'd29: source_ip <= recent[31:0];
        11'd31: arp_sender_ip <= recent[31:0];
        11'd33: ip_for_board <= recent[31:0] == board_ip;
        11'd35: source_port <= recent[15:0];
        11'd37: port_ok <= recent[15:0] == UDP_PORT;
        11'd39: udp_length <= recent[15:0];
        11'd41: begin
          checksum_zero <= recent[15:0] == 16'd0;
          arp_target_ok <= recent[31:0] == board_ip;
        end
        default: ;
      endcase
    end
  end

  // checksums
  // Both sums keep their end-around carry in bit 16 and add it with the next word, so a sum
  // is correct when bits 15:0 plus bit 16 make 0xFFFF. The UDP sum starts with the protocol
  // word of the pseudo header and takes the UDP length twice, as a rotated word.
  logic [16:0] ip_sum;
  logic [16:0] udp_sum;
  logic [15:0] word;
  logic [15:0] udp_word;
  logic        ip_add;
  logic        udp_add;
  logic        ip_sum_ok;
  logic        udp_sum_ok;

  // payload bytes still to come, counted down from byte 42
  logic        past_header;
  logic [15:0] payload_left;
  logic        in_payload;
  logic        payload_end;

  assign word = recent[15:0];
  assign ip_add = fresh && position[0] && position >= 11'd15 && position <= 11'd33;
  assign in_payload = past_header && payload_left != 16'd0;
  assign payload_end = payload_left == 16'd1;

  assign udp_add = fresh && ((position[0] && position >= 11'd27 && position <= 11'd41)
                             || (in_payload && (position[0] || payload_end)));
  assign udp_word = !position[0] ? {recent[7:0], 8'h00}
                  : position == 11'd39 ? {word[14:0], word[15]} : word;

  assign ip_sum_ok = ip_sum == 17'h0FFFF || ip_sum == 17'h1FFFE;
  assign udp_sum_ok = udp_sum == 17'h0FFFF || udp_sum == 17'h1FFFE;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      ip_sum <= '0;
      udp_sum <= 17'h00011;
      past_header <= 1'b0;
      payload_left <= '0;
    end else begin
      if (ip_add)
        ip_sum <= {1'b0, ip_sum[15:0]} + {1'b0, word} + 17'(ip_sum[16]);
      if (udp_add)
        udp_sum <= {1'b0, udp_sum[15:0]} + {1'b0, udp_word} + 17'(udp_sum[16]);
      if (fresh && position == 11'd39)
        payload_left <= word - 16'd8;
      if (fresh && position == 11'd41)
        past_header <= 1'b1;
      if (fresh && in_payload)
        payload_left <= payload_left - 1'b1;
    end
  end

  // header decision, two steps ahead of the first payload byte
  logic        dest_ok;
  logic        ipv4_for_board;
  logic        header_ok;
  logic        length_ok;
  logic [15:0] udp_expected;
  logic [16:0] frame_need;
  logic        long_enough;
  logic        streaming;

  assign dest_ok = dest_board || dest_broadcast;
  assign ipv4_for_board = ether_type == TYPE_IPV4 && ip_for_board;
  assign header_ok = version_ok && fragment_ok && ip_sum_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      udp_expected <= '0;
      frame_need <= '0;
      length_ok <= 1'b0;
    end else if (fresh && position == 11'd18) begin
      udp_expected <= total_length - 16'd20;
      frame_need <= 17'(total_length) + 17'd17;
    end else if (fresh && position == 11'd40) begin
      length_ok <= udp_length == udp_expected && udp_length > 16'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start)
      long_enough <= 1'b0;
    else if (fresh)
      long_enough <= 17'(position) >= frame_need;
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start)
      streaming <= 1'b0;
    else if (fresh && position == 11'd41)
      streaming <= dest_ok && ipv4_for_board && header_ok && protocol_udp && port_ok && length_ok;
  end

  // frame outcome
  logic status_bad;
  logic frame_drop;
  logic arp_ok;

  assign status_bad = end_status != 4'd0;
  assign frame_drop = dest_ok && (status_bad || (ipv4_for_board && (!header_ok
                      || (protocol_udp && port_ok && !length_ok))));
  assign arp_ok = dest_ok && !status_bad && ether_type == TYPE_ARP && arp_fixed_ok && arp_operation_ok
                  && arp_target_ok;

  // payload stream and its end
  // A frame that ends or is cut inside its payload gets a last byte of 0 and then rx_abort,
  // so every payload still closes with rx_last.
  logic payload;
  logic started;
  logic open;
  logic abort_next;
  logic drop_next;

  assign payload = fresh && streaming && in_payload;

  always_ff @(posedge clk) begin
    rx_valid <= 1'b0;
    rx_first <= 1'b0;
    rx_last <= 1'b0;
    rx_commit <= 1'b0;
    rx_abort <= abort_next;
    mac_drop <= drop_next;
    abort_next <= 1'b0;
    drop_next <= 1'b0;
    arp_request <= 1'b0;

    if (rst) begin
      rx_abort <= 1'b0;
      mac_drop <= 1'b0;
      started <= 1'b0;
      open <= 1'b0;
      rx_data <= '0;
      rx_source_mac <= '0;
      rx_source_ip <= '0;
      rx_source_port <= '0;
    end else begin
      if (payload) begin
        rx_valid <= 1'b1;
        rx_data <= recent[7:0];
        rx_first <= position == 11'd42;
        rx_last <= payload_end;
        started <= 1'b1;
        open <= !payload_end;
        if (position == 11'd42) begin
          rx_source_mac <= source_mac;
          rx_source_ip <= source_ip;
          rx_source_port <= source_port;
        end
      end

      if (frame_cut || frame_end) begin
        started <= 1'b0;
        open <= 1'b0;
        if (open) begin
          rx_valid <= 1'b1;
          rx_data <= 8'h00;
          rx_last <= 1'b1;
          abort_next <= 1'b1;
          drop_next <= frame_end;
        end else if (frame_end && started) begin
          if (status_bad || !long_enough || !(checksum_zero || udp_sum_ok)) begin
            rx_abort <= 1'b1;
            mac_drop <= 1'b1;
          end else begin
            rx_commit <= 1'b1;
          end
        end else if (frame_end) begin
          mac_drop <= frame_drop || (streaming && !started);
          arp_request <= arp_ok;
        end
      end
    end
  end

  assign arp_mac = arp_sender_mac;
  assign arp_ip = arp_sender_ip;

endmodule
