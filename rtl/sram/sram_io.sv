module sram_io #(
  // 0 for SRAM A, 1 for SRAM B
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        capture_clk,
  input  logic        rst,

  // taken on the falling edge of clk
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [21:0] cmd_addr,

  input  logic [17:0] dq_out,
  input  logic [17:0] dq_oe,
  output logic [17:0] dq_read,

  input  logic        delay_loadn,
  input  logic [17:0] delay_move,
  output logic [17:0] delay_limit,

  output logic        sram_clk,
  output logic [21:0] sram_addr,
  inout  wire  [17:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_n,
  output logic        sram_oe_n,
  output logic        sram_zz
);

  // forwarded clock, in phase with the sram clock
  // It only runs out of reset, so the SRAM never takes the power-up state of the
  // control registers below, which have no reset of their own. A reset routed to
  // the I/O cells would have to arrive within half a cycle of the falling edge.
  // off from power-up, since an asynchronous reset that is high from the start acts
  // only from its first edge in simulation
  // kept apart from the other port's copy, so each sits beside its own clock pin
  logic clock_on_q;

  initial clock_on_q = 1'b0;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst)
      clock_on_q <= 1'b0;
    else
      clock_on_q <= 1'b1;

  ODDRX1F #(
    .GSR("DISABLED")
  ) clock_out (
    .SCLK(clk),
    .RST (1'b0),
    .D0  (clock_on_q),
    .D1  (1'b0),
    .Q   (sram_clk)
  );

  // address and control registers in the I/O cells
  // They change on the falling edge, half a cycle before the SRAM takes them on the
  // rising edge of the forwarded clock. The keep attribute stops synthesis from
  // merging them with the other port's registers when both see the same command,
  // as in a broadcast table write, because one register cannot sit in two I/O cells.
  (* syn_useioff *) logic [21:0] addr_q;
  (* syn_useioff *) logic        ce_n_q;
  (* syn_useioff *) logic        we_n_q;

  (* keep *)
  always_ff @(negedge clk) begin
    ce_n_q <= !cmd_valid;
    we_n_q <= !cmd_write;
  end

  (* keep *)
  always_ff @(negedge clk)
    if (cmd_valid)
      addr_q <= cmd_addr;

  // OE# changes only with the reset and stays in the fabric, one register per port
  // It is taken on the rising edge, because the release of the sram reset then has a
  // whole cycle to reach the register beside each port's pins. OE# is asynchronous at
  // the SRAM.
  logic oe_n_q;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst)
      oe_n_q <= 1'b1;
    else
      oe_n_q <= 1'b0;

  assign sram_addr  = addr_q;
  assign sram_ce_n  = ce_n_q;
  assign sram_we_n  = we_n_q;
  assign sram_adv_n = 1'b0;
  assign sram_oe_n  = oe_n_q;
  assign sram_zz    = 1'b0;

  // data pins, delay and capture register per bit
  logic [17:0] dq_delayed;

  (* syn_useioff *) logic [17:0] dq_xfer_q;

  for (genvar i = 0; i < 18; i++) begin : bits
    assign sram_dq[i] = dq_oe[i] ? dq_out[i] : 1'bz;

    DELAYF #(
      .DEL_MODE ("USER_DEFINED"),
      .DEL_VALUE(0)
    ) read_delay (
      .A        (sram_dq[i]),
      .LOADN    (delay_loadn),
      .MOVE     (delay_move[i]),
      .DIRECTION(1'b0),
      .Z        (dq_delayed[i]),
      .CFLAG    (delay_limit[i])
    );

    always_ff @(posedge capture_clk)
      dq_xfer_q[i] <= dq_delayed[i];
  end

  // read data into the sram domain
  // Each bit is registered in the logic tile beside its pad. The route from the capture
  // register is then the short one in every build, which keeps the transfer well inside
  // its window of 4.69 ns. Left to the placer, these registers went next to their loads,
  // up to a hundred columns away. The sites are nextpnr 0.11.1 names of the tiles beside
  // the data pads of the pin table, for bits 0 to 17.
  function automatic string dq_site(input int index);
    if (PORT == 0) begin
      case (index)
        0:       return "X85/Y2/SLICEA.FF0";
        1:       return "X85/Y2/SLICEA.FF1";
        2:       return "X103/Y2/SLICEA.FF0";
        3:       return "X105/Y2/SLICEA.FF0";
        4:       return "X105/Y2/SLICEA.FF1";
        5:       return "X107/Y2/SLICEA.FF0";
        6:       return "X107/Y2/SLICEA.FF1";
        7:       return "X110/Y2/SLICEA.FF0";
        8:       return "X110/Y2/SLICEA.FF1";
        9:       return "X112/Y2/SLICEA.FF1";
        10:      return "X114/Y2/SLICEA.FF0";
        11:      return "X114/Y2/SLICEA.FF1";
        12:      return "X116/Y2/SLICEA.FF0";
        13:      return "X116/Y2/SLICEA.FF1";
        14:      return "X119/Y2/SLICEA.FF0";
        15:      return "X119/Y2/SLICEA.FF1";
        16:      return "X121/Y2/SLICEA.FF0";
        default: return "X121/Y2/SLICEA.FF1";
      endcase
    end else begin
      case (index)
        0:       return "X2/Y47/SLICEA.FF0";
        1:       return "X2/Y47/SLICEA.FF1";
        2:       return "X2/Y47/SLICEB.FF0";
        3:       return "X2/Y47/SLICEB.FF1";
        4:       return "X2/Y50/SLICEA.FF0";
        5:       return "X2/Y50/SLICEA.FF1";
        6:       return "X2/Y50/SLICEB.FF0";
        7:       return "X2/Y50/SLICEB.FF1";
        8:       return "X2/Y53/SLICEA.FF0";
        9:       return "X2/Y53/SLICEA.FF1";
        10:      return "X2/Y53/SLICEB.FF0";
        11:      return "X2/Y53/SLICEB.FF1";
        12:      return "X2/Y56/SLICEA.FF1";
        13:      return "X2/Y56/SLICEB.FF0";
        14:      return "X2/Y56/SLICEB.FF1";
        15:      return "X2/Y77/SLICEA.FF0";
        16:      return "X2/Y83/SLICEA.FF0";
        default: return "X2/Y83/SLICEA.FF1";
      endcase
    end
  endfunction

  logic [17:0] dq_read_q;

  for (genvar i = 0; i < 18; i++) begin : read
    (* BEL = dq_site(i) *)
    always_ff @(posedge clk)
      dq_read_q[i] <= dq_xfer_q[i];
  end

  assign dq_read = dq_read_q;

endmodule
