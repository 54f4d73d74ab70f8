module ethernet_transmit (
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,

  // arp reply wanted
  input  logic        arp_request,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,

  // udp reply from the protocol engine
  input  logic        tx_request,
  input  logic [9:0]  tx_length,
  input  logic [47:0] tx_dest_mac,
  input  logic [31:0] tx_dest_ip,
  input  logic [15:0] tx_dest_port,
  output logic [9:0]  tx_buffer_address,
  input  logic [7:0]  tx_buffer_data,
  output logic        tx_done,

  // to the output cells
  output logic [7:0]  line_data,
  output logic        line_enable
);

  localparam logic [15:0] UDP_PORT = 16'd50001;
  localparam int HEADER_BYTES = 42;
  localparam int MIN_BODY_BYTES = 60;
  localparam int GAP_CYCLES = 11;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PREAMBLE = 3'd1;
  localparam logic [2:0] BODY = 3'd2;
  localparam logic [2:0] FCS = 3'd3;
  localparam logic [2:0] GAP = 3'd4;

  // arp reply slot, filled only while empty
  logic        arp_pending;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;

  // frame in progress
  logic [2:0]  state;
  logic [10:0] count;
  logic        send_arp;
  logic        last_arp;
  logic [10:0] body_end;
  logic        past_header;
  logic [9:0]  payload_left;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [16:0] ip_sum;
  logic [15:0] ip_word;
  logic        arp_finished;

  always_comb begin
    case (count[2:0])
      3'd0: ip_word = 16'h4500;
      3'd1: ip_word = ip_length;
      3'd2: ip_word = 16'h4000;
      3'd3: ip_word = 16'h4011;
      3'd4: ip_word = board_ip[31:16];
      3'd5: ip_word = board_ip[15:0];
      3'd6: ip_word = tx_dest_ip[31:16];
      default: ip_word = tx_dest_ip[15:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arp_pending <= 1'b0;
      reply_mac <= '0;
      reply_ip <= '0;
    end else if (arp_finished) begin
      arp_pending <= 1'b0;
    end else if (arp_request && !arp_pending) begin
      arp_pending <= 1'b1;
      reply_mac <= arp_mac;
      reply_ip <= arp_ip;
    end
  end

  // sequence, one byte per cycle
  // When both are waiting, the arp reply and the udp reply take turns.
  always_ff @(posedge clk) begin
    arp_finished <= 1'b0;

    if (rst) begin
      state <= IDLE;
      count <= '0;
      send_arp <= 1'b0;
      last_arp <= 1'b0;
      body_end <= '0;
      past_header <= 1'b0;
      payload_left <= '0;
      ip_length <= '0;
      udp_length <= '0;
      ip_sum <= '0;
      tx_buffer_address <= '0;
    end else begin
      case (state)
        IDLE: begin
          count <= '0;
          ip_sum <= '0;
          tx_buffer_address <= '0;
          ip_length <= 16'(tx_length) + 16'd28;
          udp_length <= 16'(tx_length) + 16'd8;
          past_header <= 1'b0;
          payload_left <= tx_length;
          if (arp_pending && (!tx_request || !last_arp)) begin
            state <= PREAMBLE;
            send_arp <= 1'b1;
            last_arp <= 1'b1;
            body_end <= 11'(MIN_BODY_BYTES - 1);
          end else if (tx_request) begin
            state <= PREAMBLE;
            send_arp <= 1'b0;
            last_arp <= 1'b0;
            body_end <= tx_length < 10'(MIN_BODY_BYTES - HEADER_BYTES)
                        ? 11'(MIN_BODY_BYTES - 1) : 11'(tx_length) + 11'(HEADER_BYTES - 1);
          end
        end

        // header checksum summed over the preamble, folded at the start of the body
        PREAMBLE: begin
          count <= count + 1'b1;
          ip_sum <= {1'b0, ip_sum[15:0]} + {1'b0, ip_word} + 17'(ip_sum[16]);
          if (count == 11'd7) begin
            state <= BODY;
            count <= '0;
          end
        end

        BODY: begin
          count <= count + 1'b1;
          if (count < 11'd2)
            ip_sum <= {1'b0, ip_sum[15:0]} + 17'(ip_sum[16]);
          if (count >= 11'(HEADER_BYTES - 2))
            tx_buffer_address <= tx_buffer_address + 1'b1;
          if (count == 11'(HEADER_BYTES - 1))
            past_header <= 1'b1;
          if (past_header && payload_left != 10'd0)
            payload_left <= payload_left - 1'b1;
          if (count == body_end) begin
            state <= FCS;
            count <= '0;
          end
        end

        FCS: begin
          count <= count + 1'b1;
          if (count == 11'd3) begin
            state <= GAP;
            count <= '0;
            arp_finished <= send_arp;
          end
        end

        default: begin
          count <= count + 1'b1;
          if (count == 11'(GAP_CYCLES - 1))
            state <= IDLE;
        end
      endcase
    end
  end

  // header bytes, looked up one cycle ahead
  logic [5:0]  ahead;
  logic [7:0]  header_byte;
  logic [7:0]  header_next;
  logic [15:0] ip_checksum;
  logic [47:0] dest_mac;

  assign ip_checksum = ~ip_sum[15:0];
  assign dest_mac = send_arp ? reply_mac : tx_dest_mac;

  always_comb begin
    header_byte = 8'h00;
    case (ahead)
      6'd0: header_byte = dest_mac[47:40];
      6'd1: header_byte = dest_mac[39:32];
      6'd2: header_byte = dest_mac[31:24];
      6'd3: header_byte = dest_mac[23:16];
      6'd4: header_byte = dest_mac[15:8];
      6'd5: header_byte = dest_mac[7:0];
      6'd6: header_byte = board_mac[47:40];
      6'd7: header_byte = board_mac[39:32];
      6'd8: header_byte = board_mac[31:24];
      6'd9: header_byte = board_mac[23:16];
      6'd10: header_byte = board_mac[15:8];
      6'd11: header_byte = board_mac[7:0];
      6'd12: header_byte = 8'h08;
      6'd13: header_byte = send_arp ? 8'h06 : 8'h00;
      default: ;
    endcase

    if (send_arp) begin
      case (ahead)
        6'd15: header_byte = 8'h01;
        6'd16: header_byte = 8'h08;
        6'd18: header_byte = 8'h06;
        6'd19: header_byte = 8'h04;
        6'd21: header_byte = 8'h02;
        6'd22: header_byte = board_mac[47:40];
        6'd23: header_byte = board_mac[39:32];
        6'd24: header_byte = board_mac[31:24];
        6'd25: header_byte = board_mac[23:16];
        6'd26: header_byte = board_mac[15:8];
        6'd27: header_byte = board_mac[7:0];
        6'd28: header_byte = board_ip[31:24];
        6'd29: header_byte = board_ip[23:16];
        6'd30: header_byte = board_ip[15:8];
        6'd31: header_byte = board_ip[7:0];
        6'd32: header_byte = reply_mac[47:40];
        6'd33: header_byte = reply_mac[39:32];
        6'd34: header_byte = reply_mac[31:24];
        6'd35: header_byte = reply_mac[23:16];
        6'd36: header_byte = reply_mac[15:8];
        6'd37: header_byte = reply_mac[7:0];
        6'd38: header_byte = reply_ip[31:24];
        6'd39: header_byte = reply_ip[23:16];
        6'd40: header_byte = reply_ip[15:8];
        6'd41: header_byte = reply_ip[7:0];
        default: ;
      endcase
    end else begin
      case (ahead)
        6'd14: header_byte = 8'h45;
        6'd16: header_byte = ip_length[15:8];
        6'd17: header_byte = ip_length[7:0];
        6'd20: header_byte = 8'h40;
        6'd22: header_byte = 8'h40;
        6'd23: header_byte = 8'h11;
        6'd24: header_byte = ip_checksum[15:8];
        6'd25: header_byte = ip_checksum[7:0];
        6'd26: header_byte = board_ip[31:24];
        6'd27: header_byte = board_ip[23:16];
        6'd28: header_byte = board_ip[15:8];
        6'd29: header_byte = board_ip[7:0];
        6'd30: header_byte = tx_dest_ip[31:24];
        6'd31: header_byte = tx_dest_ip[23:16];
        6'd32: header_byte = tx_dest_ip[15:8];
        6'd33: header_byte = tx_dest_ip[7:0];
        6'd34: header_byte = UDP_PORT[15:8];
        6'd35: header_byte = UDP_PORT[7:0];
        6'd36: header_byte = tx_dest_port[15:8];
        6'd37: header_byte = tx_dest_port[7:0];
        6'd38: header_byte = udp_length[15:8];
        6'd39: header_byte = udp_length[7:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == BODY || (state == PREAMBLE && count == 11'd7))
      ahead <= ahead + 1'b1;
    else
      ahead <= '0;
    header_next <= header_byte;
  end

  // The buffer's block RAM output is slow, so each payload byte is read a cycle early and registered here.
  logic [7:0]  payload_byte;

  always_ff @(posedge clk)
    payload_byte <= tx_buffer_data;

  // stage ahead of the output cells, which adds the fcs
  logic [7:0]  stage_byte;
  logic        stage_enable;
  logic        stage_data;
  logic        stage_fcs;
  logic        stage_start;
  logic        stage_done;
  logic [31:0] crc;
  logic [31:0] crc_next;

  always_ff @(posedge clk) begin
    stage_enable <= 1'b0;
    stage_data <= 1'b0;
    stage_fcs <= 1'b0;
    stage_start <= 1'b0;
    stage_done <= 1'b0;
    stage_byte <= 8'h00;

    if (!rst) begin
      case (state)
        PREAMBLE: begin
          stage_enable <= 1'b1;
          stage_start <= 1'b1;
          stage_byte <= count == 11'd7 ? 8'hD5 : 8'h55;
        end
        BODY: begin
          stage_enable <= 1'b1;
          stage_data <= 1'b1;
          if (!past_header)
            stage_byte <= header_next;
          else if (!send_arp && payload_left != 10'd0)
            stage_byte <= payload_byte;
        end
        FCS: begin
          stage_enable <= 1'b1;
          stage_fcs <= 1'b1;
          stage_done <= count == 11'd3 && !send_arp;
        end
        default: ;
      endcase
    end
  end

  ethernet_crc fcs (
    .crc (crc),
    .data(stage_byte),
    .next(crc_next)
  );

  always_ff @(posedge clk) begin
    if (stage_start)
      crc <= '1;
    else if (stage_data)
      crc <= crc_next;
    else if (stage_fcs)
      crc <= {8'hFF, crc[31:8]};

    line_data <= stage_fcs ? ~crc[7:0] : stage_byte;
    line_enable <= stage_enable && !rst;
    tx_done <= stage_done && !rst;
  end

endmodule
