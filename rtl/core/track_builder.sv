module track_builder
  import tf_pkg::*;
#(
  parameter TABLE_DIR = "rtl/tables"
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_strobe,
  input  logic [11:0] in_bx,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cand_t       in_cand,
  /* verilator lint_on UNUSEDSIGNAL */

  // CA at 0x000, CB at 0x400, CT at 0x800
  input  logic [11:0] table_addr,
  input  logic [6:0]  table_wdata,
  input  logic        table_we,

  output logic        out_strobe,
  output logic [11:0] out_bx,
  output logic        out_valid,
  output logic [21:0] out_address,
  output track_t      out_track
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 3;
  /* verilator lint_on UNUSEDPARAM */

  logic [6:0] comp_a_table [1024];
  logic [5:0] comp_b_table [1024];
  logic [4:0] comp_t_table [128];

  initial begin
    $readmemh({TABLE_DIR, "/comp_a.hex"}, comp_a_table);
    $readmemh({TABLE_DIR, "/comp_b.hex"}, comp_b_table);
    $readmemh({TABLE_DIR, "/comp_t.hex"}, comp_t_table);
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

  // stage 1: mode, reference station, every clamped station difference
  function automatic logic [9:0] clamp_dphi(input logic [11:0] to, input logic [11:0] from);
    logic signed [12:0] difference;
    difference = $signed({1'b0, to}) - $signed({1'b0, from});
    if (difference < -13'sd512)
      return 10'h200;
    else if (difference > 13'sd511)
      return 10'h1ff;
    else
      return difference[9:0];
  endfunction

  // differences, one per station pair: 2-1, 3-1, 4-1, 3-2, 4-2, 4-3
  localparam int NUM_PAIRS = 6;

  logic [3:0] present;
  logic [2:0] select_a;
  logic [2:0] select_b;

  for (genvar s = 0; s < NUM_STATIONS; s++) begin : station
    assign present[s] = in_cand.stubs[s].present;
  end

  // reference order 2, 3, 1, 4
  logic [9:0] phi_ref;
  logic [6:0] theta_ref;

  always_comb begin
    if (present[1])
      {phi_ref, theta_ref} = {in_cand.stubs[1].phi[11:2], in_cand.stubs[1].theta};
    else if (present[2])
      {phi_ref, theta_ref} = {in_cand.stubs[2].phi[11:2], in_cand.stubs[2].theta};
    else if (present[0])
      {phi_ref, theta_ref} = {in_cand.stubs[0].phi[11:2], in_cand.stubs[0].theta};
    else
      {phi_ref, theta_ref} = {in_cand.stubs[3].phi[11:2], in_cand.stubs[3].theta};
  end

  // pairs of the first three present stations, 7 for none
  always_comb begin
    case (present)
      4'b0011: {select_a, select_b} = {3'd0, 3'd7};
      4'b0101: {select_a, select_b} = {3'd1, 3'd7};
      4'b0110: {select_a, select_b} = {3'd3, 3'd7};
      4'b0111: {select_a, select_b} = {3'd0, 3'd3};
      4'b1001: {select_a, select_b} = {3'd2, 3'd7};
      4'b1010: {select_a, select_b} = {3'd4, 3'd7};
      4'b1011: {select_a, select_b} = {3'd0, 3'd4};
      4'b1100: {select_a, select_b} = {3'd5, 3'd7};
      4'b1101: {select_a, select_b} = {3'd1, 3'd5};
      4'b1110: {select_a, select_b} = {3'd3, 3'd5};
      4'b1111: {select_a, select_b} = {3'd0, 3'd3};
      default: {select_a, select_b} = {3'd7, 3'd7};
    endcase
  end

  logic                      valid_1;
  logic [3:0]                mode_1;
  logic [9:0]                phi_ref_1;
  logic [6:0]                theta_ref_1;
  logic [2:0]                select_a_1;
  logic [2:0]                select_b_1;
  logic [NUM_PAIRS-1:0][9:0] dphi_1;

  always_ff @(posedge clk) begin
    if (in_strobe) begin
      valid_1     <= in_cand.valid;
      mode_1      <= present;
      phi_ref_1   <= phi_ref;
      theta_ref_1 <= theta_ref;
      select_a_1  <= select_a;
      select_b_1  <= select_b;
      dphi_1[0]   <= clamp_dphi(in_cand.stubs[1].phi, in_cand.stubs[0].phi);
      dphi_1[1]   <= clamp_dphi(in_cand.stubs[2].phi, in_cand.stubs[0].phi);
      dphi_1[2]   <= clamp_dphi(in_cand.stubs[3].phi, in_cand.stubs[0].phi);
      dphi_1[3]   <= clamp_dphi(in_cand.stubs[2].phi, in_cand.stubs[1].phi);
      dphi_1[4]   <= clamp_dphi(in_cand.stubs[3].phi, in_cand.stubs[1].phi);
      dphi_1[5]   <= clamp_dphi(in_cand.stubs[3].phi, in_cand.stubs[2].phi);
    end
  end

  // stage 2: table lookups
  logic [9:0] dphi_a;
  logic [9:0] dphi_b;
  logic [9:0] comp_a_addr;
  logic [9:0] comp_b_addr;
  logic [6:0] comp_t_addr;

  assign dphi_a = select_a_1 < 3'(NUM_PAIRS) ? dphi_1[select_a_1] : '0;
  assign dphi_b = select_b_1 < 3'(NUM_PAIRS) ? dphi_1[select_b_1] : '0;

  // the port looks up in the cycle after the strobe and writes in any other
  logic       pending;
  logic [1:0] pending_table;
  logic [9:0] pending_addr;
  logic [6:0] pending_data;
  logic       commit;

  // no commit while rst is high, since pending holds its power-up value until the
  // first clock edge of the reset
  assign commit = pending && !strobe_d1 && !rst;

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
      pending_table <= table_addr[11:10];
      pending_addr  <= table_addr[9:0];
      pending_data  <= table_wdata;
    end
  end

  // adding 512 to a 10-bit two's complement value flips its sign bit
  assign comp_a_addr = strobe_d1 ? {~dphi_a[9], dphi_a[8:0]} : pending_addr;
  assign comp_b_addr = strobe_d1 ? {~dphi_b[9], dphi_b[8:0]} : pending_addr;
  assign comp_t_addr = strobe_d1 ? theta_ref_1 : pending_addr[6:0];

  logic [6:0] comp_a;
  logic [5:0] comp_b;
  logic [4:0] comp_t;

  always_ff @(posedge clk) begin
    if (commit && pending_table == 2'd0)
      comp_a_table[comp_a_addr] <= pending_data;
    comp_a <= comp_a_table[comp_a_addr];
  end

  always_ff @(posedge clk) begin
    if (commit && pending_table == 2'd1)
      comp_b_table[comp_b_addr] <= pending_data[5:0];
    comp_b <= comp_b_table[comp_b_addr];
  end

  always_ff @(posedge clk) begin
    if (commit && pending_table == 2'd2)
      comp_t_table[comp_t_addr] <= pending_data[4:0];
    comp_t <= comp_t_table[comp_t_addr];
  end

  // a lookup after a write takes the pending data, compared a cycle later
  logic       pending_2;
  logic [1:0] pending_table_2;
  logic [9:0] pending_addr_2;
  logic [6:0] pending_data_2;
  logic [9:0] comp_a_addr_2;
  logic [9:0] comp_b_addr_2;
  logic [6:0] comp_t_addr_2;

  always_ff @(posedge clk) begin
    pending_2       <= pending;
    pending_table_2 <= pending_table;
    pending_addr_2  <= pending_addr;
    pending_data_2  <= pending_data;
    comp_a_addr_2   <= comp_a_addr;
    comp_b_addr_2   <= comp_b_addr;
    comp_t_addr_2   <= comp_t_addr;
  end

  logic        valid_2;
  logic [3:0]  mode_2;
  logic [9:0]  phi_ref_2;
  logic [6:0]  theta_ref_2;

  always_ff @(posedge clk) begin
    if (strobe_d1) begin
      valid_2     <= valid_1;
      mode_2      <= mode_1;
      phi_ref_2   <= phi_ref_1;
      theta_ref_2 <= theta_ref_1;
    end
  end

  // stage 3: address and partial track
  logic [6:0] ca;
  logic [5:0] cb;
  logic [4:0] ct;
  logic       hit_a;
  logic       hit_b;
  logic       hit_t;

  assign hit_a = pending_2 && pending_table_2 == 2'd0 && pending_addr_2 == comp_a_addr_2;
  assign hit_b = pending_2 && pending_table_2 == 2'd1 && pending_addr_2 == comp_b_addr_2;
  assign hit_t = pending_2 && pending_table_2 == 2'd2 && pending_addr_2[6:0] == comp_t_addr_2;

  assign ca = hit_a ? pending_data_2 : comp_a;
  assign cb = hit_b ? pending_data_2[5:0] : comp_b;
  assign ct = hit_t ? pending_data_2[4:0] : comp_t;

  always_ff @(posedge clk) begin
    if (strobe_d2) begin
      out_bx    <= in_bx;
      out_valid <= valid_2;
      if (valid_2) begin
        out_address <= {mode_2, ca, cb, ct};
        out_track   <= {1'b1, 1'b0, 4'd0, 9'd0, phi_ref_2, theta_ref_2};
      end else begin
        out_address <= '0;
        out_track   <= '0;
      end
    end
  end

endmodule
