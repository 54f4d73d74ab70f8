module ethernet #(
  parameter int PHY_RESET_CYCLES = 2_097_152,
  parameter int MDC_HALF_CYCLES = 32
) (
  input  logic        osc_clk,
  input  logic        control_rst,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_rst,

  // rgmii
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,

  // management
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in,
  output logic        phy_reset_n,

  input  logic [3:0]  board_addr,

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

  // udp reply from the protocol engine
  input  logic        tx_request,
  input  logic [9:0]  tx_length,
  input  logic [47:0] tx_dest_mac,
  input  logic [31:0] tx_dest_ip,
  input  logic [15:0] tx_dest_port,
  output logic [9:0]  tx_buffer_address,
  input  logic [7:0]  tx_buffer_data,
  output logic        tx_done,

  // management registers, control domain
  input  logic        mdio_target_valid,
  input  logic        mdio_target_write,
  input  logic [23:0] mdio_target_address,
  input  logic [31:0] mdio_target_write_data,
  output logic        mdio_target_ready,
  output logic [31:0] mdio_target_read_data,
  output logic        mdio_target_error
);

  // board addresses from the straps
  logic [3:0]  board;
  logic [47:0] board_mac;
  logic [31:0] board_ip;

  sync_bits #(
    .WIDTH(4)
  ) strap_sync (
    .clk(osc_clk),
    .in (board_addr),
    .out(board)
  );

  assign board_mac = {40'h02_44_54_46_00, 4'h0, board};
  assign board_ip = {24'hC0_A8_01, 4'h1, board};

  // pins
  logic [4:0] rx_rise;
  logic [4:0] rx_fall;
  logic [7:0] line_data;
  logic       line_enable;

  ethernet_pins pins (
    .rx_clk      (rgmii_rxc),
    .rgmii_rxd,
    .rgmii_rx_ctl,
    .rx_rise,
    .rx_fall,
    .tx_clk      (osc_clk),
    .tx_data     (line_data),
    .tx_enable   (line_enable),
    .rgmii_txc,
    .rgmii_txd,
    .rgmii_tx_ctl
  );

  // receive
  logic       write_enable;
  logic [8:0] write_data;
  logic       entry_valid;
  logic [8:0] entry_data;

  ethernet_receive receive (
    .clk         (rgmii_rxc),
    .rst         (rgmii_rx_rst),
    .rx_rise,
    .rx_fall,
    .write_enable,
    .write_data
  );

  ethernet_fifo receive_fifo (
    .write_clk   (rgmii_rxc),
    .write_enable,
    .write_data,
    .read_clk    (osc_clk),
    .read_rst    (control_rst),
    .read_valid  (entry_valid),
    .read_data   (entry_data)
  );

  logic        arp_request;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;

  ethernet_parse parse (
    .clk           (osc_clk),
    .rst           (control_rst),
    .board_mac,
    .board_ip,
    .entry_valid,
    .entry_data,
    .rx_valid,
    .rx_data,
    .rx_first,
    .rx_last,
    .rx_commit,
    .rx_abort,
    .rx_source_mac,
    .rx_source_ip,
    .rx_source_port,
    .mac_drop,
    .arp_request,
    .arp_mac,
    .arp_ip
  );

  // transmit
  ethernet_transmit transmit (
    .clk              (osc_clk),
    .rst              (control_rst),
    .board_mac,
    .board_ip,
    .arp_request,
    .arp_mac,
    .arp_ip,
    .tx_request,
    .tx_length,
    .tx_dest_mac,
    .tx_dest_ip,
    .tx_dest_port,
    .tx_buffer_address,
    .tx_buffer_data,
    .tx_done,
    .line_data,
    .line_enable
  );

  // phy reset, released once after the control reset
  localparam int PHY_BITS = $clog2(PHY_RESET_CYCLES + 1);

  logic [PHY_BITS-1:0] phy_time;

  always_ff @(posedge osc_clk) begin
    if (control_rst) begin
      phy_time <= '0;
      phy_reset_n <= 1'b0;
    end else begin
      if (phy_time != PHY_BITS'(PHY_RESET_CYCLES))
        phy_time <= phy_time + 1'b1;
      phy_reset_n <= phy_time == PHY_BITS'(PHY_RESET_CYCLES);
    end
  end

  ethernet_mdio #(
    .HALF_CYCLES(MDC_HALF_CYCLES)
  ) management (
    .clk              (osc_clk),
    .rst              (control_rst),
    .phy_in_reset     (!phy_reset_n),
    .target_valid     (mdio_target_valid),
    .target_write     (mdio_target_write),
    .target_address   (mdio_target_address),
    .target_write_data(mdio_target_write_data),
    .target_ready     (mdio_target_ready),
    .target_read_data (mdio_target_read_data),
    .target_error     (mdio_target_error),
    .mdc,
    .mdio_out,
    .mdio_enable,
    .mdio_in
  );

endmodule
