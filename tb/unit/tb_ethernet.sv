`timescale 1ps/1ps

module tb_ethernet;

  import board_pkg::*;

  parameter int PHY_RESET_CYCLES = 300;
  parameter real PHY_PPM = 50.0;

  localparam int OSC_PS = 8000;
  localparam int UDP_PORT = 50001;
  localparam int SETTLE_CYCLES = 3000;

  `include "bench_groups.svh"

  typedef logic [7:0] bytes_t [$];

  int     board;
  longint seed;

  initial begin
    if (!$value$plusargs("board=%d", board))
      board = 11;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  end

  // clocks and resets
  logic osc_clk = 1'b0;
  logic control_rst = 1'b1;
  logic rx_hold = 1'b0;

  initial begin
    #3000;
    forever #(OSC_PS / 2) osc_clk = ~osc_clk;
  end

  logic       rgmii_rxc;
  logic       rgmii_rx_ctl;
  logic [3:0] rgmii_rxd;
  logic       rgmii_txc;
  logic       rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic       rgmii_rx_rst;
  logic       mdc;
  logic       mdio_out;
  logic       mdio_enable;
  logic       phy_reset_n;
  logic [3:0] board_addr = 4'd0;

  reset_sync rx_reset (.clk(rgmii_rxc), .hold(control_rst || rx_hold), .rst(rgmii_rx_rst));

  // engine side of the MAC
  logic        rx_valid;
  logic [7:0]  rx_data;
  logic        rx_first;
  logic        rx_last;
  logic        rx_commit;
  logic        rx_abort;
  logic [47:0] rx_source_mac;
  logic [31:0] rx_source_ip;
  logic [15:0] rx_source_port;
  logic        mac_drop;

  logic        tx_request = 1'b0;
  logic [9:0]  tx_length = '0;
  logic [47:0] tx_dest_mac = '0;
  logic [31:0] tx_dest_ip = '0;
  logic [15:0] tx_dest_port = '0;
  logic [9:0]  tx_buffer_address;
  logic [7:0]  tx_buffer_data;
  logic        tx_done;

  logic        mdio_target_valid = 1'b0;
  logic        mdio_target_write = 1'b0;
  logic [23:0] mdio_target_address = '0;
  logic [31:0] mdio_target_write_data = '0;
  logic        mdio_target_ready;
  logic [31:0] mdio_target_read_data;
  logic        mdio_target_error;

  // management line with its pull-up
  logic mdio_phy_drive = 1'b0;
  logic mdio_phy_value = 1'b1;
  wire  mdio_line = mdio_enable ? mdio_out : mdio_phy_drive ? mdio_phy_value : 1'b1;

  ethernet #(
    .PHY_RESET_CYCLES(PHY_RESET_CYCLES)
  ) dut (
    .osc_clk               (osc_clk),
    .control_rst           (control_rst),
    .rgmii_rxc             (rgmii_rxc),
    .rgmii_rx_rst          (rgmii_rx_rst),
    .rgmii_txc             (rgmii_txc),
    .rgmii_txd             (rgmii_txd),
    .rgmii_tx_ctl          (rgmii_tx_ctl),
    .rgmii_rxd             (rgmii_rxd),
    .rgmii_rx_ctl          (rgmii_rx_ctl),
    .mdc                   (mdc),
    .mdio_out              (mdio_out),
    .mdio_enable           (mdio_enable),
    .mdio_in               (mdio_line),
    .phy_reset_n           (phy_reset_n),
    .board_addr            (board_addr),
    .rx_valid              (rx_valid),
    .rx_data               (rx_data),
    .rx_first              (rx_first),
    .rx_last               (rx_last),
    .rx_commit             (rx_commit),
    .rx_abort              (rx_abort),
    .rx_source_mac         (rx_source_mac),
    .rx_source_ip          (rx_source_ip),
    .rx_source_port        (rx_source_port),
    .mac_drop              (mac_drop),
    .tx_request            (tx_request),
    .tx_length             (tx_length),
    .tx_dest_mac           (tx_dest_mac),
    .tx_dest_ip            (tx_dest_ip),
    .tx_dest_port          (tx_dest_port),
    .tx_buffer_address     (tx_buffer_address),
    .tx_buffer_data        (tx_buffer_data),
    .tx_done               (tx_done),
    .mdio_target_valid     (mdio_target_valid),
    .mdio_target_write     (mdio_target_write),
    .mdio_target_address   (mdio_target_address),
    .mdio_target_write_data(mdio_target_write_data),
    .mdio_target_ready     (mdio_target_ready),
    .mdio_target_read_data (mdio_target_read_data),
    .mdio_target_error     (mdio_target_error)
  );

  rgmii_phy #(
    .PPM(PHY_PPM)
  ) phy (
    .reset_n(phy_reset_n),
    .rxc    (rgmii_rxc),
    .rx_ctl (rgmii_rx_ctl),
    .rxd    (rgmii_rxd),
    .txc    (rgmii_txc),
    .tx_ctl (rgmii_tx_ctl),
    .txd    (rgmii_txd)
  );

  // addresses
  logic [47:0] board_mac;
  logic [31:0] board_ip;
  logic [47:0] host_mac = 48'h0a_1b_2c_3d_4e_5f;
  logic [31:0] host_ip = {8'd192, 8'd168, 8'd1, 8'd100};
  logic [15:0] host_port = 16'd40123;

  // transmit buffer of the engine, read one cycle late
  logic [7:0] tx_memory [1024];

  always_ff @(posedge osc_clk)
    tx_buffer_data <= tx_memory[tx_buffer_address];

  // payload streams as the engine sees them
  typedef struct {
    bytes_t      data;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
    bit          commit;
    longint      last_cycle;
    longint      end_cycle;
  } stream_t;

  stream_t streams [$];
  stream_t current;
  bit      in_stream = 1'b0;
  bit      stream_ended = 1'b0;
  int      drops = 0;
  longint  cycle = 0;

  always @(posedge osc_clk) begin : engine_monitor
    cycle++;
    if (control_rst) begin
      in_stream = 1'b0;
      stream_ended = 1'b0;
    end else begin
      if (rx_valid) begin
        if (rx_first) begin
          judge("stream", !in_stream, "rx_first before the end of the previous stream");
          current.data.delete();
          current.mac = rx_source_mac;
          current.ip = rx_source_ip;
          current.port = rx_source_port;
          in_stream = 1'b1;
          stream_ended = 1'b0;
        end else begin
          judge("stream", in_stream && !stream_ended, "payload byte outside a stream");
        end
        current.data.push_back(rx_data);
        if (rx_last) begin
          stream_ended = 1'b1;
          current.last_cycle = cycle;
        end
      end else begin
        judge("stream", !rx_first && !rx_last, "rx_first or rx_last without rx_valid");
      end
      if (rx_commit || rx_abort) begin
        judge("stream", !(rx_commit && rx_abort), "rx_commit and rx_abort together");
        judge("stream", in_stream && stream_ended && cycle > current.last_cycle,
              "rx_commit or rx_abort without a finished stream");
        current.commit = rx_commit;
        current.end_cycle = cycle;
        if (in_stream)
          streams.push_back(current);
        in_stream = 1'b0;
        stream_ended = 1'b0;
      end
      if (mac_drop)
        drops++;
    end
  end

  // frames
  function automatic void put(ref bytes_t frame, input longint value, input int count);
    for (int i = count - 1; i >= 0; i--)
      frame.push_back(8'(value >> (8 * i)));
  endfunction

  function automatic logic [15:0] ones_sum(input bytes_t data, input int from, input int length,
                                           input logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int i = 0; i < length; i += 2)
      sum += {data[from + i], i + 1 < length ? data[from + i + 1] : 8'h00};
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  typedef struct {
    logic [47:0] dest_mac;
    logic [31:0] dest_ip;
    logic [15:0] dest_port;
    int          header_words;
    logic [15:0] fragment;
    bit          bad_ip_checksum;
    bit          udp_checksum;
    bit          bad_udp_checksum;
    logic [7:0]  protocol;
    int          pad_to;
    int          udp_length_extra;
    int          total_length_extra;
  } udp_options_t;

  function automatic udp_options_t plain();
    udp_options_t options;
    options.dest_mac = board_mac;
    options.dest_ip = board_ip;
    options.dest_port = 16'(UDP_PORT);
    options.header_words = 5;
    options.fragment = 16'h4000;
    options.bad_ip_checksum = 1'b0;
    options.udp_checksum = 1'b0;
    options.bad_udp_checksum = 1'b0;
    options.protocol = 8'd17;
    options.pad_to = 60;
    options.udp_length_extra = 0;
    options.total_length_extra = 0;
    return options;
  endfunction

  function automatic bytes_t udp_frame(input udp_options_t options, input bytes_t payload);
    bytes_t      frame;
    int          ip_start;
    int          udp_start;
    logic [15:0] sum;
    logic [31:0] pseudo;
    put(frame, options.dest_mac, 6);
    put(frame, host_mac, 6);
    put(frame, 16'h0800, 2);

    ip_start = frame.size();
    put(frame, {4'd4, 4'(options.header_words)}, 1);
    put(frame, 0, 1);
    put(frame, 4 * options.header_words + 8 + payload.size() + options.total_length_extra, 2);
    put(frame, 16'h1234, 2);
    put(frame, options.fragment, 2);
    put(frame, 64, 1);
    put(frame, options.protocol, 1);
    put(frame, 0, 2);
    put(frame, host_ip, 4);
    put(frame, options.dest_ip, 4);
    for (int w = 5; w < options.header_words; w++)
      put(frame, 32'h01010101, 4);
    sum = ~ones_sum(frame, ip_start, 4 * options.header_words, 0);
    if (options.bad_ip_checksum)
      sum ^= 16'h0100;
    frame[ip_start + 10] = sum[15:8];
    frame[ip_start + 11] = sum[7:0];

    udp_start = frame.size();
    put(frame, host_port, 2);
    put(frame, options.dest_port, 2);
    put(frame, 8 + payload.size() + options.udp_length_extra, 2);
    put(frame, 0, 2);
    foreach (payload[i])
      frame.push_back(payload[i]);
    if (options.udp_checksum) begin
      pseudo = host_ip[31:16] + host_ip[15:0] + options.dest_ip[31:16] + options.dest_ip[15:0] + 32'd17 +
               32'(8 + payload.size());
      sum = ~ones_sum(frame, udp_start, 8 + payload.size(), pseudo);
      if (sum == 16'h0000)
        sum = 16'hffff;
      if (options.bad_udp_checksum)
        sum ^= 16'h0001;
      frame[udp_start + 6] = sum[15:8];
      frame[udp_start + 7] = sum[7:0];
    end
    while (frame.size() < options.pad_to)
      frame.push_back(8'h00);
    return frame;
  endfunction

  function automatic bytes_t arp_frame(input logic [47:0] dest_mac, input logic [15:0] operation,
                                       input logic [31:0] target_ip);
    bytes_t frame;
    put(frame, dest_mac, 6);
    put(frame, host_mac, 6);
    put(frame, 16'h0806, 2);
    put(frame, 16'h0001, 2);
    put(frame, 16'h0800, 2);
    put(frame, 8'd6, 1);
    put(frame, 8'd4, 1);
    put(frame, operation, 2);
    put(frame, host_mac, 6);
    put(frame, host_ip, 4);
    put(frame, 48'h0, 6);
    put(frame, target_ip, 4);
    while (frame.size() < 60)
      frame.push_back(8'h00);
    return frame;
  endfunction

  Random random;

  function automatic bytes_t random_bytes(input int length);
    bytes_t data;
    for (int i = 0; i < length; i++)
      data.push_back(8'(random.next()));
    return data;
  endfunction

  task automatic send(input bytes_t frame, input bit bad_fcs);
    logic [7:0] copy [];
    copy = new[frame.size()];
    foreach (frame[i])
      copy[i] = frame[i];
    phy.send_frame(copy, bad_fcs);
  endtask

  task automatic wait_sent(input int count);
    for (int i = 0; i < 40000 && phy.frames_sent < count; i++)
      @(posedge osc_clk);
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge osc_clk);
  endtask

  // one frame towards the board and the outcome that the documents give it
  localparam int ACCEPT = 0;
  localparam int DROP = 1;
  localparam int IGNORE = 2;

  task automatic receive_case(input string group, input string name, input bytes_t frame, input bit bad_fcs,
                              input int outcome, input bytes_t payload);
    int      streams_before;
    int      drops_before;
    int      sent_before;
    stream_t got;
    bit      committed;
    streams_before = streams.size();
    drops_before = drops;
    sent_before = phy.frames_sent;
    send(frame, bad_fcs);
    wait_sent(sent_before + 1);
    judge(group, phy.frames_sent == sent_before + 1, $sformatf("%s: the PHY model did not send the frame", name));
    if (outcome == ACCEPT) begin
      for (int i = 0; i < SETTLE_CYCLES && streams.size() <= streams_before; i++)
        @(posedge osc_clk);
    end else if (outcome == DROP) begin
      for (int i = 0; i < SETTLE_CYCLES && drops <= drops_before; i++)
        @(posedge osc_clk);
    end
    settle(outcome == IGNORE ? SETTLE_CYCLES : 200);

    committed = 1'b0;
    for (int i = streams_before; i < streams.size(); i++)
      committed |= streams[i].commit;
    if (outcome == ACCEPT) begin
      judge(group, streams.size() == streams_before + 1,
            $sformatf("%s: %0d payload streams, one expected", name, streams.size() - streams_before));
      judge(group, drops == drops_before, $sformatf("%s: %0d mac_drop pulses", name, drops - drops_before));
      if (streams.size() > streams_before) begin
        got = streams[streams_before];
        judge(group, got.commit, $sformatf("%s: ended with rx_abort", name));
        judge(group, got.data.size() == payload.size(),
              $sformatf("%s: %0d payload bytes, sent %0d", name, got.data.size(), payload.size()));
        for (int i = 0; i < got.data.size() && i < payload.size(); i++)
          if (got.data[i] != payload[i]) begin
            judge(group, 1'b0, $sformatf("%s: payload byte %0d is %02h, sent %02h", name, i, got.data[i], payload[i]));
            break;
          end
        judge(group, got.mac == host_mac && got.ip == host_ip && got.port == host_port,
              $sformatf("%s: source %012h %08h %0d with rx_first", name, got.mac, got.ip, got.port));
      end
    end else if (outcome == DROP) begin
      judge(group, !committed, $sformatf("%s: committed", name));
      judge(group, drops == drops_before + 1,
            $sformatf("%s: %0d mac_drop pulses, one expected", name, drops - drops_before));
    end else begin
      judge(group, streams.size() == streams_before,
            $sformatf("%s: %0d payload streams for a frame not addressed to the board", name,
                      streams.size() - streams_before));
      judge(group, drops == drops_before, $sformatf("%s: %0d mac_drop pulses", name, drops - drops_before));
    end
    judge(group, phy.received_count() == 0 || group == "arp",
          $sformatf("%s: %0d frames sent by the board", name, phy.received_count()));
  endtask

  // frames from the board
  task automatic wait_reply(input int count);
    for (int i = 0; i < 40000 && phy.received_count() < count; i++)
      @(posedge osc_clk);
  endtask

  task automatic take_frame(output bytes_t frame, output bit fcs_ok, output bit preamble_ok, output bit error);
    int length;
    phy.pop_frame(length, fcs_ok, preamble_ok, error);
    frame.delete();
    repeat (length)
      frame.push_back(phy.pop_byte());
  endtask

  function automatic longint field(input bytes_t frame, input int from, input int count);
    longint value;
    value = 0;
    for (int i = 0; i < count; i++)
      value = (value << 8) | longint'(from + i < frame.size() ? frame[from + i] : 8'h00);
    return value;
  endfunction

  task automatic check_arp_reply(input string name);
    bytes_t frame;
    bit     fcs_ok, preamble_ok, error;
    wait_reply(1);
    judge("arp", phy.received_count() == 1, $sformatf("%s: %0d replies, one expected", name, phy.received_count()));
    if (phy.received_count() == 0)
      return;
    take_frame(frame, fcs_ok, preamble_ok, error);
    judge("arp", fcs_ok && preamble_ok && !error, $sformatf("%s: FCS %0d preamble %0d error %0d", name, fcs_ok,
                                                             preamble_ok, error));
    judge("arp", frame.size() >= 60, $sformatf("%s: %0d bytes before the FCS", name, frame.size()));
    judge("arp", field(frame, 0, 6) == host_mac && field(frame, 6, 6) == board_mac && field(frame, 12, 2) == 16'h0806,
          $sformatf("%s: Ethernet header %012h %012h %04h", name, field(frame, 0, 6), field(frame, 6, 6),
                    field(frame, 12, 2)));
    judge("arp", field(frame, 14, 8) == 64'h0001_0800_0604_0002,
          $sformatf("%s: ARP header %016h", name, field(frame, 14, 8)));
    judge("arp", field(frame, 22, 6) == board_mac && field(frame, 28, 4) == (bad == "arp" ? board_ip + 1 : board_ip),
          $sformatf("%s: sender %012h %08h", name, field(frame, 22, 6), field(frame, 28, 4)));
    judge("arp", field(frame, 32, 6) == host_mac && field(frame, 38, 4) == host_ip,
          $sformatf("%s: target %012h %08h", name, field(frame, 32, 6), field(frame, 38, 4)));
  endtask

  // replies of the engine
  int tx_done_count = 0;
  int tx_done_early = 0;

  always @(posedge osc_clk)
    if (!control_rst && tx_done) begin
      tx_done_count++;
      if (!tx_request)
        judge("transmit", 1'b0, "tx_done without tx_request");
    end

  task automatic transmit(input int length, input logic [15:0] port, output bytes_t payload);
    int done_before;
    payload = random_bytes(length);
    foreach (payload[i])
      tx_memory[i] = payload[i];
    for (int i = length; i < 1024; i++)
      tx_memory[i] = 8'(random.next());
    done_before = tx_done_count;
    @(posedge osc_clk);
    #1;
    tx_request = 1'b1;
    tx_length = 10'(length);
    tx_dest_mac = host_mac;
    tx_dest_ip = host_ip;
    tx_dest_port = port;
    for (int i = 0; i < 40000 && tx_done_count <= done_before; i++)
      @(posedge osc_clk);
    judge("transmit", tx_done_count == done_before + 1, $sformatf("reply of %0d bytes: no tx_done", length));
    // the frame has left when tx_done comes, so the PHY model has it a few cycles later
    settle(4);
    judge("transmit", phy.received_count() > 0, $sformatf("reply of %0d bytes: not at the PHY after tx_done", length));
    @(posedge osc_clk);
    #1;
    tx_request = 1'b0;
    settle(2);
  endtask

  task automatic check_udp_reply(input string name, input bytes_t payload, input logic [15:0] port);
    bytes_t      frame;
    bit          fcs_ok, preamble_ok, error;
    int          length;
    logic [15:0] sum;
    wait_reply(1);
    judge("transmit", phy.received_count() >= 1, $sformatf("%s: no frame at the PHY", name));
    if (phy.received_count() == 0)
      return;
    take_frame(frame, fcs_ok, preamble_ok, error);
    length = payload.size();
    judge("transmit", fcs_ok && preamble_ok && !error,
          $sformatf("%s: FCS %0d preamble %0d error %0d", name, fcs_ok, preamble_ok, error));
    judge("transmit", frame.size() == (42 + length < 60 ? 60 : 42 + length),
          $sformatf("%s: %0d bytes before the FCS for %0d payload bytes", name, frame.size(), length));
    judge("transmit", field(frame, 0, 6) == host_mac && field(frame, 6, 6) == board_mac &&
          field(frame, 12, 2) == 16'h0800,
          $sformatf("%s: Ethernet header %012h %012h %04h", name, field(frame, 0, 6), field(frame, 6, 6),
                    field(frame, 12, 2)));
    judge("transmit", field(frame, 14, 1) == 8'h45 && field(frame, 16, 2) == 28 + length &&
          (field(frame, 20, 2) & 16'h3fff) == 0 && field(frame, 22, 1) != 0 && field(frame, 23, 1) == 17,
          $sformatf("%s: IPv4 version %02h length %0d fragment %04h ttl %0d protocol %0d", name, field(frame, 14, 1),
                    field(frame, 16, 2), field(frame, 20, 2), field(frame, 22, 1), field(frame, 23, 1)));
    sum = ones_sum(frame, 14, 20, 0);
    judge("transmit", sum == 16'hffff, $sformatf("%s: IPv4 header checksum wrong, sum %04h", name, sum));
    judge("transmit", field(frame, 26, 4) == board_ip && field(frame, 30, 4) == host_ip,
          $sformatf("%s: IPv4 addresses %08h to %08h", name, field(frame, 26, 4), field(frame, 30, 4)));
    judge("transmit", field(frame, 34, 2) == UDP_PORT && field(frame, 36, 2) == port &&
          field(frame, 38, 2) == 8 + length && field(frame, 40, 2) == 0,
          $sformatf("%s: UDP ports %0d to %0d length %0d checksum %04h", name, field(frame, 34, 2),
                    field(frame, 36, 2), field(frame, 38, 2), field(frame, 40, 2)));
    for (int i = 0; i < length; i++)
      if (42 + i >= frame.size() || frame[42 + i] != (bad == "transmit" && i == 0 ? ~payload[i] : payload[i])) begin
        judge("transmit", 1'b0, $sformatf("%s: payload byte %0d wrong", name, i));
        return;
      end
    judge("transmit", 1'b1, "");
  endtask

  // management slave of clause 22
  logic [15:0] phy_registers [32];
  int          mdio_frames = 0;
  int          mdio_writes = 0;
  int          mdio_reads = 0;
  logic [4:0]  mdio_last_phy;
  logic [4:0]  mdio_last_register;
  realtime     mdc_rise = -1.0;
  realtime     mdc_fall = -1.0;

  initial
    for (int r = 0; r < 32; r++)
      phy_registers[r] = 16'h1000 + 16'(r * 16'h0111);

  always @(mdc) begin
    if (phy_reset_n === 1'b1 && !control_rst) begin
      if (mdc) begin
        if (mdc_rise > 0)
          judge("mdio", $realtime - mdc_rise >= 400000.0, $sformatf("MDC period %0.0f ns", ($realtime - mdc_rise) / 1000.0));
        if (mdc_fall > 0)
          judge("mdio", $realtime - mdc_fall >= 160000.0, "MDC low for less than 160 ns");
        mdc_rise = $realtime;
      end else begin
        if (mdc_rise > 0)
          judge("mdio", $realtime - mdc_rise >= 160000.0, "MDC high for less than 160 ns");
        mdc_fall = $realtime;
      end
    end
  end

  initial begin : management_slave
    int         ones;
    logic [1:0] start;
    logic [1:0] operation;
    logic [4:0] address;
    logic [4:0] register;
    logic [1:0] turnaround;
    logic [15:0] data;
    ones = 0;
    forever begin
      @(posedge mdc);
      if (mdio_line === 1'b1) begin
        ones++;
        continue;
      end
      if (ones < 32) begin
        ones = 0;
        continue;
      end
      ones = 0;
      // start bits, the first 0 has just been sampled
      start[1] = 1'b0;
      @(posedge mdc);
      start[0] = mdio_line;
      for (int i = 1; i >= 0; i--) begin
        @(posedge mdc);
        operation[i] = mdio_line;
      end
      for (int i = 4; i >= 0; i--) begin
        @(posedge mdc);
        address[i] = mdio_line;
      end
      for (int i = 4; i >= 0; i--) begin
        @(posedge mdc);
        register[i] = mdio_line;
      end
      mdio_frames++;
      mdio_last_phy = address;
      mdio_last_register = register;
      judge("mdio", start == 2'b01 && (operation == 2'b01 || operation == 2'b10),
            $sformatf("frame start %b operation %b", start, operation));
      if (operation == 2'b10) begin
        // read: the board releases the line for the first turnaround bit, the PHY drives 0 and the data
        @(posedge mdc);
        judge("mdio", !mdio_enable, "MDIO driven by the board in the turnaround of a read");
        #(100000);
        mdio_phy_drive = 1'b1;
        mdio_phy_value = 1'b0;
        data = phy_registers[register];
        for (int i = 15; i >= 0; i--) begin
          @(posedge mdc);
          #(100000);
          mdio_phy_value = data[i];
        end
        @(posedge mdc);
        #(100000);
        mdio_phy_drive = 1'b0;
        mdio_phy_value = 1'b1;
        mdio_reads++;
      end else begin
        for (int i = 1; i >= 0; i--) begin
          @(posedge mdc);
          turnaround[i] = mdio_line;
        end
        for (int i = 15; i >= 0; i--) begin
          @(posedge mdc);
          data[i] = mdio_line;
        end
        judge("mdio", turnaround == 2'b10, $sformatf("write turnaround %b", turnaround));
        if (operation == 2'b01) begin
          phy_registers[register] = data;
          mdio_writes++;
        end
      end
    end
  end

  always @(posedge osc_clk)
    if (mdio_enable && mdio_phy_drive)
      judge("mdio", 1'b0, "board and PHY drive MDIO together");

  always @(mdio_out or mdio_enable)
    if (mdio_enable && mdc && !control_rst)
      judge("mdio", 1'b0, "MDIO changed while MDC is high");

  // control-domain target port of the management registers
  task automatic target_access(input bit write, input logic [23:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit error);
    int waited;
    @(posedge osc_clk);
    #1;
    mdio_target_valid = 1'b1;
    mdio_target_write = write;
    mdio_target_address = address;
    mdio_target_write_data = data;
    waited = 0;
    forever begin
      @(posedge osc_clk);
      #1;
      mdio_target_valid = 1'b0;
      waited++;
      if (mdio_target_ready) begin
        read_data = mdio_target_read_data;
        error = mdio_target_error;
        judge("mdio", waited == 1, $sformatf("target_ready %0d cycles after target_valid", waited));
        break;
      end
      if (waited > 32) begin
        judge("mdio", 1'b0, $sformatf("target access to %06h without target_ready within 32 cycles", address));
        read_data = 'x;
        error = 1'b1;
        break;
      end
    end
  endtask

  // management registers of the Ethernet block
  localparam logic [23:0] MDIO_COMMAND = 24'h140020;
  localparam logic [23:0] MDIO_STATUS = 24'h140021;

  task automatic management(input bit write, input logic [4:0] phy_address, input logic [4:0] register,
                            input logic [15:0] data, output logic [15:0] read_data);
    logic [31:0] value;
    bit          error;
    target_access(1'b1, MDIO_COMMAND, {!write, 2'b0, phy_address, 3'b0, register, data}, value, error);
    judge("mdio", !error, "command write refused");
    repeat (200) begin
      settle(100);
      target_access(1'b0, MDIO_STATUS, 0, value, error);
      if (!value[16])
        break;
    end
    judge("mdio", !error && !value[16], $sformatf("status %08h after the cycle", value));
    read_data = value[15:0];
  endtask

  // sequence
  int phy_release_cycles = -1;

  initial begin : phy_reset_check
    int count;
    wait (osc_clk);
    judge("phy_reset", phy_reset_n !== 1'b1, "phy_reset_n high during the control reset");
    wait (!control_rst);
    count = 0;
    while (phy_reset_n !== 1'b1 && count < PHY_RESET_CYCLES + 100) begin
      @(posedge osc_clk);
      count++;
    end
    phy_release_cycles = count;
    judge("phy_reset", count >= PHY_RESET_CYCLES && count <= PHY_RESET_CYCLES + 4,
          $sformatf("phy_reset_n high %0d cycles after the control reset, PHY_RESET_CYCLES %0d", count,
                    PHY_RESET_CYCLES));
  end

  initial begin : run
    bytes_t       payload;
    bytes_t       frame;
    bytes_t       burst [4];
    udp_options_t options;
    logic [15:0]  value;
    int           sent;
    random = new(seed);
    groups = '{"phy_reset", "stream", "udp", "fcs", "length", "ipv4", "ignore", "arp", "transmit", "rx_reset", "rx_reset_close", "mdio", "control_reset"};
    board_addr = 4'(board);
    board_mac = {40'h02_44_54_46_00, 4'h0, 4'(board)};
    board_ip = {8'd192, 8'd168, 8'd1, 8'(16 + board)};

    repeat (40) @(posedge osc_clk);
    #1;
    control_rst = 1'b0;
    wait (phy_reset_n === 1'b1);
    wait (!rgmii_rx_rst);
    settle(100);

    // datagrams to the board
    for (int n = 0; n < 12; n++) begin
      int length;
      length = n < 4 ? n + 1 : n < 8 ? 18 + 7 * n : 16 + random.below(513);
      payload = random_bytes(length);
      options = plain();
      options.udp_checksum = n % 2 == 1;
      frame = udp_frame(options, payload);
      if (bad == "udp" && n == 5)
        payload[3] = ~payload[3];
      receive_case("udp", $sformatf("datagram %0d of %0d bytes", n, length), frame, 1'b0, ACCEPT, payload);
    end
    payload = random_bytes(1472);
    receive_case("udp", "datagram in a frame of 1518 bytes", udp_frame(plain(), payload), 1'b0, ACCEPT, payload);
    payload = random_bytes(33);
    options = plain();
    options.dest_mac = 48'hffff_ffff_ffff;
    receive_case("udp", "datagram to the broadcast MAC", udp_frame(options, payload), 1'b0, ACCEPT, payload);

    // back to back at the shortest gap
    sent = phy.frames_sent;
    for (int i = 0; i < 4; i++) begin
      options = plain();
      options.udp_checksum = i == 2;
      burst[i] = random_bytes(20 + 100 * i);
      send(udp_frame(options, burst[i]), 1'b0);
    end
    wait_sent(sent + 4);
    settle(SETTLE_CYCLES);
    judge("udp", streams.size() >= 4, $sformatf("%0d streams of 4 frames at the shortest gap", streams.size()));
    for (int i = 0; i < 4 && i < streams.size(); i++)
      judge("udp", streams[streams.size() - 4 + i].commit && streams[streams.size() - 4 + i].data == burst[i],
            $sformatf("frame %0d of 4 at the shortest gap", i));
    streams.delete();

    // frame check sequence
    payload = random_bytes(100);
    receive_case("fcs", "bad FCS", udp_frame(plain(), payload), bad != "fcs", DROP, payload);
    payload = random_bytes(30);
    receive_case("fcs", "bad FCS, short payload", udp_frame(plain(), payload), 1'b1, DROP, payload);
    options = plain();
    options.dest_mac = 48'h02_44_54_46_00_00 | 48'(board ^ 1);
    receive_case("fcs", "bad FCS to another MAC", udp_frame(options, payload), 1'b1, IGNORE, payload);
    frame = udp_frame(plain(), payload);
    for (int i = 0; i < 6; i++)
      frame[i] = 8'hff;
    frame[12] = 8'h86;
    frame[13] = 8'hdd;
    receive_case("fcs", "bad FCS on a broadcast IPv6 frame", frame, 1'b1, DROP, payload);
    payload = random_bytes(64);
    receive_case("fcs", "good frame after them", udp_frame(plain(), payload), 1'b0, ACCEPT, payload);

    // runt and oversize
    payload = random_bytes(4);
    options = plain();
    options.pad_to = 0;
    receive_case("length", "runt of 50 bytes with its FCS", udp_frame(options, payload), 1'b0, DROP, payload);
    payload = random_bytes(17);
    receive_case("length", "runt of 63 bytes with its FCS", udp_frame(options, payload), 1'b0, DROP, payload);
    payload = random_bytes(18);
    receive_case("length", "frame of 64 bytes", udp_frame(options, payload), 1'b0, ACCEPT, payload);
    payload = random_bytes(1473);
    receive_case("length", "oversize of 1519 bytes", udp_frame(plain(), payload), 1'b0, DROP, payload);
    payload = random_bytes(1500);
    receive_case("length", "oversize of 1546 bytes", udp_frame(plain(), payload), 1'b0, DROP, payload);
    payload = random_bytes(80);
    options = plain();
    options.total_length_extra = 20;
    options.udp_length_extra = 20;
    receive_case("length", "frame ending 20 bytes before its datagram", udp_frame(options, payload), 1'b0, DROP,
                 payload);
    payload = random_bytes(40);
    receive_case("length", "good frame after them", udp_frame(plain(), payload), 1'b0, ACCEPT, payload);

    // IPv4 and UDP checks
    payload = random_bytes(40);
    options = plain();
    options.bad_ip_checksum = 1'b1;
    receive_case("ipv4", "bad header checksum", udp_frame(options, payload), 1'b0, DROP, payload);
    options = plain();
    options.header_words = 6;
    receive_case("ipv4", "header of 24 bytes", udp_frame(options, payload), 1'b0, DROP, payload);
    options = plain();
    options.fragment = 16'h2000;
    receive_case("ipv4", "more fragments", udp_frame(options, payload), 1'b0, DROP, payload);
    options = plain();
    options.fragment = 16'h0010;
    receive_case("ipv4", "fragment offset", udp_frame(options, payload), 1'b0, DROP, payload);
    options = plain();
    options.udp_checksum = 1'b1;
    options.bad_udp_checksum = 1'b1;
    receive_case("ipv4", "bad UDP checksum", udp_frame(options, payload), 1'b0, DROP, payload);
    options = plain();
    options.udp_length_extra = -2;
    receive_case("ipv4", "UDP length short of the IPv4 length", udp_frame(options, payload), 1'b0, DROP, payload);
    options = plain();
    options.udp_checksum = 1'b1;
    options.fragment = 16'h0000;
    receive_case("ipv4", "good checksums, no DF flag", udp_frame(options, payload), 1'b0, ACCEPT, payload);

    // frames for someone else
    options = plain();
    options.dest_mac = 48'h02_44_54_46_00_00 | 48'(board ^ 1);
    receive_case("ignore", "other MAC", udp_frame(options, payload), 1'b0, IGNORE, payload);
    options = plain();
    options.dest_ip = board_ip ^ 32'h1;
    receive_case("ignore", "other IPv4 address", udp_frame(options, payload), 1'b0, IGNORE, payload);
    options = plain();
    options.dest_port = 16'(UDP_PORT + 1);
    receive_case("ignore", "other UDP port", udp_frame(options, payload), 1'b0, IGNORE, payload);
    frame = udp_frame(plain(), payload);
    frame[12] = 8'h86;
    frame[13] = 8'hdd;
    receive_case("ignore", "IPv6 ether type", frame, 1'b0, IGNORE, payload);
    receive_case("ignore", "good frame after them", udp_frame(plain(), payload), 1'b0, ACCEPT, payload);

    // ARP
    receive_case("arp", "request for the board", arp_frame(48'hffff_ffff_ffff, 16'd1, board_ip), 1'b0, IGNORE, payload);
    check_arp_reply("broadcast request");
    receive_case("arp", "unicast request", arp_frame(board_mac, 16'd1, board_ip), 1'b0, IGNORE, payload);
    check_arp_reply("unicast request");
    receive_case("arp", "request for another address", arp_frame(48'hffff_ffff_ffff, 16'd1, board_ip + 1), 1'b0,
                 IGNORE, payload);
    receive_case("arp", "reply to the board", arp_frame(board_mac, 16'd2, board_ip), 1'b0, IGNORE, payload);
    judge("arp", phy.received_count() == 0, $sformatf("%0d frames sent for ARP frames that need no reply",
                                                       phy.received_count()));

    // replies of the engine
    for (int i = 0; i < 8; i++) begin
      int length;
      length = i == 0 ? 0 : i == 1 ? 1 : i == 2 ? 17 : i == 3 ? 18 : i == 4 ? 19 : i == 5 ? 100 : i == 6 ? 512 : 532;
      transmit(length, 16'(40000 + i), payload);
      check_udp_reply($sformatf("reply of %0d bytes", length), payload, 16'(40000 + i));
    end
    judge("transmit", phy.short_gaps == 0 && phy.violations == 0,
          $sformatf("%0d short gaps, %0d RGMII timing violations", phy.short_gaps, phy.violations));

    // a reply and an ARP reply at once, and receive during transmit
    fork
      transmit(500, 16'd40100, payload);
      begin
        settle(30);
        send(arp_frame(48'hffff_ffff_ffff, 16'd1, board_ip), 1'b0);
      end
    join
    wait_reply(2);
    judge("transmit", phy.received_count() == 2, $sformatf("%0d frames for a reply and an ARP reply", phy.received_count()));
    if (phy.received_count() == 2) begin
      bit fcs_ok, preamble_ok, error;
      bit arp_first;
      arp_first = phy.got_bytes.size() > 13 && phy.got_bytes[12] == 8'h08 && phy.got_bytes[13] == 8'h06;
      if (arp_first) begin
        check_arp_reply("ARP request during a reply");
        check_udp_reply("reply beside an ARP reply", payload, 16'd40100);
      end else begin
        check_udp_reply("reply beside an ARP reply", payload, 16'd40100);
        check_arp_reply("ARP request during a reply");
      end
    end
    judge("transmit", phy.short_gaps == 0, $sformatf("%0d gaps below 12 bytes", phy.short_gaps));

    // rgmii rx reset in the middle of a frame
    for (int n = 0; n < 3; n++) begin
      int streams_before;
      int drops_before;
      payload = random_bytes(600);
      streams_before = streams.size();
      drops_before = drops;
      sent = phy.frames_sent;
      send(udp_frame(plain(), payload), 1'b0);
      settle(100 + 150 * n);
      @(posedge osc_clk);
      rx_hold = 1'b1;
      settle(n == 2 ? 1 : 20);
      rx_hold = 1'b0;
      wait_sent(sent + 1);
      settle(SETTLE_CYCLES);
      for (int i = streams_before; i < streams.size(); i++)
        judge("rx_reset", !streams[i].commit, $sformatf("frame cut by rx reset %0d committed", n));
      judge("rx_reset_close", !in_stream, $sformatf("stream of the frame cut by rx reset %0d still open", n));
      judge("rx_reset", drops - drops_before <= 1, $sformatf("%0d mac_drop pulses for one cut frame", drops - drops_before));

      // the frame after it, with any stream of the cut frame that only now ends
      payload = random_bytes(50 + n);
      streams_before = streams.size();
      sent = phy.frames_sent;
      send(udp_frame(plain(), payload), 1'b0);
      wait_sent(sent + 1);
      for (int i = 0; i < SETTLE_CYCLES && !(streams.size() > streams_before && streams[$].commit); i++)
        @(posedge osc_clk);
      settle(200);
      judge("rx_reset", streams.size() > streams_before && streams[$].commit && streams[$].data == payload,
            $sformatf("frame after rx reset %0d not committed with its payload", n));
      judge("rx_reset_close", streams.size() == streams_before + 1,
            $sformatf("%0d streams for the frame after rx reset %0d", streams.size() - streams_before, n));
      for (int i = streams_before; i + 1 < streams.size(); i++)
        judge("rx_reset", !streams[i].commit, $sformatf("extra stream committed after rx reset %0d", n));
    end

    // management
    management(1'b1, 5'd3, 5'd4, 16'hbeef, value);
    judge("mdio", mdio_writes == 1 && phy_registers[4] == 16'hbeef && mdio_last_phy == 5'd3,
          $sformatf("write: %0d frames, register 4 holds %04h, PHY address %0d", mdio_writes, phy_registers[4],
                    mdio_last_phy));
    management(1'b0, 5'd3, 5'd2, 16'h0, value);
    judge("mdio", mdio_reads == 1 && value == (bad == "mdio" ? 16'h0000 : phy_registers[2]),
          $sformatf("read of register 2 gave %04h, PHY holds %04h", value, phy_registers[2]));
    management(1'b0, 5'd3, 5'd4, 16'h0, value);
    judge("mdio", value == 16'hbeef, $sformatf("read back of register 4 gave %04h", value));
    begin
      logic [31:0] word;
      bit          error;
      target_access(1'b1, MDIO_COMMAND, {1'b0, 2'b0, 5'd3, 3'b0, 5'd9, 16'h1111}, word, error);
      judge("mdio", !error, "command refused while idle");
      target_access(1'b1, MDIO_COMMAND, {1'b0, 2'b0, 5'd3, 3'b0, 5'd10, 16'h2222}, word, error);
      judge("mdio", error, "second command accepted while busy");
      target_access(1'b0, MDIO_STATUS, 0, word, error);
      judge("mdio", !error && word[16] && !word[17], $sformatf("status %08h during a frame", word));
      target_access(1'b0, 24'h140022, 0, word, error);
      judge("mdio", error, "read of offset 0x022 answered without error");
      settle(4200);
      judge("mdio", phy_registers[9] == 16'h1111 && phy_registers[10] != 16'h2222,
            $sformatf("registers 9 and 10 hold %04h and %04h", phy_registers[9], phy_registers[10]));
    end

    // control reset in the middle of a reply and of a received frame
    begin
      int          done_before;
      int          streams_before;
      int          count;
      bytes_t      frame_bytes;
      bit          fcs_ok, preamble_ok, error;
      logic [31:0] word;
      payload = random_bytes(400);
      foreach (payload[i])
        tx_memory[i] = payload[i];
      done_before = tx_done_count;
      @(posedge osc_clk);
      #1;
      tx_request = 1'b1;
      tx_length = 10'd400;
      tx_dest_mac = host_mac;
      tx_dest_ip = host_ip;
      tx_dest_port = 16'd40200;
      send(udp_frame(plain(), random_bytes(300)), 1'b0);
      settle(150);
      #1;
      control_rst = 1'b1;
      tx_request = 1'b0;
      settle(3);
      judge("control_reset", phy_reset_n === 1'b0 && mdc === 1'b0 && mdio_enable === 1'b0,
            $sformatf("in the control reset phy_reset_n %b mdc %b mdio_enable %b", phy_reset_n, mdc, mdio_enable));
      settle(20);
      #1;
      control_rst = 1'b0;
      count = 0;
      while (phy_reset_n !== 1'b1 && count < PHY_RESET_CYCLES + 100) begin
        @(posedge osc_clk);
        count++;
      end
      judge("control_reset", count >= PHY_RESET_CYCLES && count <= PHY_RESET_CYCLES + 4,
            $sformatf("phy_reset_n high %0d cycles after the second control reset", count));
      judge("control_reset", tx_done_count == done_before, "tx_done for a reply cut by the control reset");

      // the PHY model has no reset of its own, so its half-collected frame is thrown away here
      settle(SETTLE_CYCLES);
      while (phy.received_count() > 0)
        take_frame(frame_bytes, fcs_ok, preamble_ok, error);
      phy.frame_buffer.delete();
      judge("control_reset", !in_stream || !streams.size(), "");
      streams_before = streams.size();
      for (int i = 0; i < streams.size(); i++)
        judge("control_reset", !streams[i].commit || i < streams_before, "");
      target_access(1'b0, MDIO_STATUS, 0, word, error);
      judge("control_reset", !error && word == 32'h0, $sformatf("mdio_status %08h after the control reset", word));
      payload = random_bytes(70);
      receive_case("control_reset", "datagram after the control reset", udp_frame(plain(), payload), 1'b0, ACCEPT,
                   payload);
      receive_case("arp", "request after the control reset", arp_frame(48'hffff_ffff_ffff, 16'd1, board_ip), 1'b0,
                   IGNORE, payload);
      check_arp_reply("request after the control reset");
      transmit(64, 16'd40300, payload);
      check_udp_reply("reply after the control reset", payload, 16'd40300);
    end

    settle(100);
    judge("stream", !in_stream, "a payload stream left open at the end");
    judge("stream", phy.violations == 0, $sformatf("%0d RGMII timing violations", phy.violations));
    $display("tb_ethernet: PHY clock %0.0f ppm, board %0d, %0d frames sent, %0d received, %0d mac_drop, %0d replies, %0d MDIO frames",
             PHY_PPM, board, phy.frames_sent, phy.frames_received, drops, tx_done_count, mdio_frames);
    report_groups();
    $finish;
  end

  initial begin
    #(64'd60_000_000_000);
    $display("FAIL tb_ethernet: time-out");
    $finish;
  end

endmodule
