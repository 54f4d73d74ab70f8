module zone_matcher
  import tf_pkg::*;
#(
  parameter int ZONE         = 0,
  parameter int NUM_PATTERNS = 10
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         in_strobe,
  input  logic [11:0]                  in_bx,
  input  cstub_t [NUM_STUBS-1:0]       in_stubs,

  output logic                         out_strobe,
  output logic [11:0]                  out_bx,
  output cand_t [CANDS_PER_ZONE-1:0]   out_cands
);

  localparam int LATENCY = 12;
  localparam int BLOCK   = (NUM_KEYS + CYCLES_PER_BX - 1) / CYCLES_PER_BX;

  // strobe history, bit n set n cycles after an input strobe
  logic [LATENCY-1:1] strobe_delay;

  always_ff @(posedge clk)
    if (rst) strobe_delay <= '0;
    else     strobe_delay <= {strobe_delay[LATENCY-2:1], in_strobe};

  // hit maps, roads and best pattern per key, one block of keys per cycle
  logic [1:0]          build_block;
  logic [1:0]          score_block;
  logic [BLOCK:0][5:0] score;

  // block 3 marks a cycle without a crossing, so that the running best three is cleared
  assign build_block = strobe_delay[1] ? 2'd1 : strobe_delay[2] ? 2'd2 : in_strobe ? 2'd0 : 2'd3;

  match_roads #(
    .ZONE        (ZONE),
    .NUM_PATTERNS(NUM_PATTERNS),
    .BLOCK       (BLOCK)
  ) roads (
    .clk        (clk),
    .rst        (rst),
    .strobe     (in_strobe),
    .build_block(build_block),
    .stubs      (in_stubs),
    .score_block(score_block),
    .score      (score)
  );

  // suppression and best three, candidates leave one per cycle from cycle 8
  logic [4:0][12:0] head_early, head_third;
  logic [4:0]       head_from_third;

  match_select #(
    .BLOCK(BLOCK)
  ) select (
    .clk             (clk),
    .rst             (rst),
    .score_block     (score_block),
    .score           (score),
    .head_early      (head_early),
    .head_third      (head_third),
    .head_from_third (head_from_third)
  );

  // stubs of the zone wait for their candidates
  cand_stub_t [NUM_STUBS-1:0] zone_stubs;
  cand_stub_t [NUM_STUBS-1:0] stubs_wait1, stubs_wait2, stubs_wait3;

  for (genvar n = 0; n < NUM_STUBS; n++) begin : g_zone_stub
    assign zone_stubs[n] = '{
      present: in_stubs[n].valid & in_stubs[n].zones[ZONE],
      sid:     in_stubs[n].sid,
      phi:     in_stubs[n].phi,
      theta:   in_stubs[n].theta
    };
  end

  always_ff @(posedge clk) begin
    if (strobe_delay[1]) stubs_wait1 <= zone_stubs;
    if (strobe_delay[4]) stubs_wait2 <= stubs_wait1;
    if (strobe_delay[7]) stubs_wait3 <= stubs_wait2;
  end

  // stub selection, one candidate per cycle
  cand_t chosen;

  match_stubs #(
    .ZONE        (ZONE),
    .NUM_PATTERNS(NUM_PATTERNS)
  ) stub_select (
    .clk             (clk),
    .head_early      (head_early),
    .head_third      (head_third),
    .head_from_third (head_from_third),
    .stubs           (stubs_wait3),
    .cand            (chosen)
  );

  // output
  cand_t       held0, held1;
  logic [11:0] bx_wait [4];

  always_ff @(posedge clk) begin
    held0 <= held1;
    held1 <= chosen;
    if (strobe_delay[LATENCY-1])
      out_cands <= {chosen, held1, held0};
  end

  always_ff @(posedge clk) begin
    if (in_strobe)       bx_wait[0] <= in_bx;
    if (strobe_delay[3]) bx_wait[1] <= bx_wait[0];
    if (strobe_delay[6]) bx_wait[2] <= bx_wait[1];
    if (strobe_delay[9]) bx_wait[3] <= bx_wait[2];
    if (strobe_delay[LATENCY-1]) out_bx <= bx_wait[3];
  end

  // the reset is applied synchronously, so the strobe is also masked in the cycle that it rises
  logic strobe_out;

  always_ff @(posedge clk)
    if (rst) strobe_out <= 1'b0;
    else     strobe_out <= strobe_delay[LATENCY-1];

  assign out_strobe = strobe_out & ~rst;

endmodule
