module stub_converter
  import tf_pkg::*;
#(
  parameter int    LINK      = 0,
  parameter TABLE_DIR = "rtl/tables",
  parameter int    COPIES    = 1
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          in_strobe,
  input  logic [11:0]                   in_bx,
  input  stub_t  [STUBS_PER_LINK-1:0]   in_stubs,

  // bit 12 selects the theta table
  input  logic [12:0]                   table_addr,
  input  logic [11:0]                   table_wdata,
  input  logic                          table_we,

  output logic                          out_strobe,
  output logic [11:0]                   out_bx,
  output cstub_t [STUBS_PER_LINK-1:0]   out_stubs,
  output cstub_t [COPIES-1:0][STUBS_PER_LINK-1:0] out_copies
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 3;
  /* verilator lint_on UNUSEDPARAM */

  localparam logic [2:0] SID_BASE = (LINK == 1) ? 3'd4 : 3'd0;

  // A lookup on one port meeting a write on the other at the same address takes its
  // data from the pending write below, so the block RAM may return anything there.
  (* no_rw_check *) logic [11:0] phi_table   [4096];
  (* no_rw_check *) logic [10:0] theta_table [1024];

  initial begin
    $readmemh($sformatf("%s/phi_l%0d.hex", TABLE_DIR, LINK), phi_table);
    $readmemh($sformatf("%s/theta_l%0d.hex", TABLE_DIR, LINK), theta_table);
  end

  // strobe pipeline
  logic strobe_d1;
  logic strobe_d2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      strobe_d1  <= 1'b0;
      strobe_d2  <= 1'b0;
      out_strobe <= 1'b0;
    end else begin
      strobe_d1  <= in_strobe;
      strobe_d2  <= strobe_d1;
      out_strobe <= strobe_d2;
    end
  end

  // pending table write
  // A write waits one cycle in these registers and is committed through port B.
  // The strobe cycle uses port B for stub 2, so a write meeting it waits one more
  // cycle. Lookups that come after the write take its data from here, which also
  // covers the cycle in which it lands in the block RAM.
  logic        pending;
  logic        pending_theta;
  logic [11:0] pending_addr;
  logic [11:0] pending_data;
  logic        commit;

  // Hold back the commit while rst is high. Until the first clock edge of reset clears
  // pending, it holds its power-up value and would write a random entry into the tables.
  assign commit = pending && !in_strobe && !rst;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      pending <= 1'b0;
    else if (table_we)
      pending <= 1'b1;
    else if (commit)
      pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (table_we) begin
      pending_theta <= table_addr[12];
      pending_addr  <= table_addr[11:0];
      pending_data  <= table_wdata;
    end
  end

  // lookup addresses
  // port A reads stub 0 in the strobe cycle and stub 1 in the next, port B reads stub 2
  logic [2:0]  chamber_a;
  logic [11:0] phi_addr_a;
  logic [11:0] phi_addr_b;
  logic [9:0]  theta_addr_a;
  logic [9:0]  theta_addr_b;

  assign chamber_a    = in_strobe ? in_stubs[0].chamber : in_stubs[1].chamber;
  assign phi_addr_a   = {chamber_a, in_strobe ? in_stubs[0].strip : in_stubs[1].strip};
  assign theta_addr_a = {chamber_a, in_strobe ? in_stubs[0].wire_group : in_stubs[1].wire_group};
  assign phi_addr_b   = in_strobe ? {in_stubs[2].chamber, in_stubs[2].strip} : pending_addr;
  assign theta_addr_b = in_strobe ? {in_stubs[2].chamber, in_stubs[2].wire_group} : pending_addr[9:0];

  // phi table
  logic [11:0] phi_a;
  logic [11:0] phi_b;

  always_ff @(posedge clk)
    phi_a <= phi_table[phi_addr_a];

  always_ff @(posedge clk) begin
    if (commit && !pending_theta)
      phi_table[phi_addr_b] <= pending_data;
    phi_b <= phi_table[phi_addr_b];
  end

  // theta table
  logic [10:0] theta_a;
  logic [10:0] theta_b;

  always_ff @(posedge clk)
    theta_a <= theta_table[theta_addr_a];

  always_ff @(posedge clk) begin
    if (commit && pending_theta)
      theta_table[theta_addr_b] <= pending_data[10:0];
    theta_b <= theta_table[theta_addr_b];
  end

  // forwarding from the pending write
  logic        phi_hit_a;
  logic        phi_hit_b;
  logic        theta_hit_a;
  logic        theta_hit_b;
  logic [11:0] forward_data;

  always_ff @(posedge clk) begin
    phi_hit_a    <= pending && !pending_theta && pending_addr == phi_addr_a;
    phi_hit_b    <= pending && !pending_theta && pending_addr == phi_addr_b;
    theta_hit_a  <= pending && pending_theta && pending_addr[9:0] == theta_addr_a;
    theta_hit_b  <= pending && pending_theta && pending_addr[9:0] == theta_addr_b;
    forward_data <= pending_data;
  end

  logic [11:0] phi_read_a;
  logic [11:0] phi_read_b;
  logic [10:0] theta_read_a;
  logic [10:0] theta_read_b;

  assign phi_read_a   = phi_hit_a ? forward_data : phi_a;
  assign phi_read_b   = phi_hit_b ? forward_data : phi_b;
  assign theta_read_a = theta_hit_a ? forward_data[10:0] : theta_a;
  assign theta_read_b = theta_hit_b ? forward_data[10:0] : theta_b;

  // stubs 0 and 2 held for one cycle
  logic [11:0] phi_0;
  logic [11:0] phi_2;
  logic [10:0] theta_0;
  logic [10:0] theta_2;

  always_ff @(posedge clk) begin
    if (strobe_d1) begin
      phi_0   <= phi_read_a;
      theta_0 <= theta_read_a;
      phi_2   <= phi_read_b;
      theta_2 <= theta_read_b;
    end
  end

  // output
  logic [STUBS_PER_LINK-1:0][11:0] phi_all;
  logic [STUBS_PER_LINK-1:0][10:0] theta_all;

  assign phi_all   = {phi_2, phi_read_a, phi_0};
  assign theta_all = {theta_2, theta_read_a, theta_0};

  always_ff @(posedge clk)
    if (strobe_d2)
      out_bx <= in_bx;

  cstub_t [STUBS_PER_LINK-1:0] next_stubs;

  for (genvar n = 0; n < STUBS_PER_LINK; n++) begin : slot
    assign next_stubs[n] = in_stubs[n].valid ? {1'b1, SID_BASE + 3'(n), phi_all[n], theta_all[n][6:0],
                                                theta_all[n][10:7], in_stubs[n].quality}
                                             : '0;

    always_ff @(posedge clk)
      if (strobe_d2)
        out_stubs[n] <= next_stubs[n];
  end

  // one copy of the output register per reader, kept apart so that each can be placed beside it
  for (genvar copy = 0; copy < COPIES; copy++) begin : reader
    cstub_t [STUBS_PER_LINK-1:0] held;

    (* keep *)
    always_ff @(posedge clk)
      if (strobe_d2)
        held <= next_stubs;

    assign out_copies[copy] = held;
  end

endmodule
