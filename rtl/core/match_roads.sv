module match_roads
  import tf_pkg::*;
  import patterns_pkg::*;
#(
  parameter int ZONE         = 0,
  parameter int NUM_PATTERNS = 10,
  parameter int BLOCK        = 43
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   strobe,
  input  logic [1:0]             build_block,
  input  cstub_t [NUM_STUBS-1:0] stubs,
  output logic [1:0]             score_block,
  output logic [BLOCK:0][5:0]    score
);

  // units 0 to BLOCK-1 are the keys of the block, unit BLOCK is the first key of the next one
  localparam int UNITS = BLOCK + 1;

  // constant table lookups take int indices, of which only the low bits matter
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int station_of(int n);
    return (n < 2 * STUBS_PER_LINK) ? 0 : n / STUBS_PER_LINK - 1;
  endfunction

  function automatic int lo_of(int p, int s);
    return PAT_LO[p][s];
  endfunction

  function automatic int hi_of(int p, int s);
    return PAT_HI[p][s];
  endfunction

  function automatic int window_lo(int s);
    int m = PAT_LO[0][s];
    for (int p = 1; p < NUM_PATTERNS; p++)
      if (PAT_LO[p][s] < m) m = PAT_LO[p][s];
    return m;
  endfunction

  function automatic int window_hi(int s);
    int m = PAT_HI[0][s];
    for (int p = 1; p < NUM_PATTERNS; p++)
      if (PAT_HI[p][s] > m) m = PAT_HI[p][s];
    return m;
  endfunction

  function automatic int map_size(int s);
    return UNITS + window_hi(s) - window_lo(s);
  endfunction

  function automatic int map_offset(int s);
    int o = 0;
    for (int t = 0; t < s; t++) o += map_size(t);
    return o;
  endfunction

  // pattern with the q-th highest priority
  function automatic int pattern_by_rank(int q);
    int best = 0;
    for (int p = 0; p < NUM_PATTERNS; p++) begin
      int higher = 0;
      for (int r = 0; r < NUM_PATTERNS; r++)
        if (PAT_PRI[r] > PAT_PRI[p]) higher++;
      if (higher == q) best = p;
    end
    return best;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [4*NUM_PATTERNS-1:0] priorities_by_rank();
    logic [4*NUM_PATTERNS-1:0] code;
    for (int q = 0; q < NUM_PATTERNS; q++)
      code[4*q +: 4] = 4'(PAT_PRI[pattern_by_rank(q)]);
    return code;
  endfunction

  localparam int                        MAP_BITS      = map_offset(NUM_STATIONS);
  localparam logic [4*NUM_PATTERNS-1:0] RANK_PRIORITY = priorities_by_rank();

  initial begin
    assert (NUM_PATTERNS >= 1 && NUM_PATTERNS <= MAX_PATTERNS);
    assert (3 * BLOCK >= NUM_KEYS && BLOCK < 64);
    for (int s = 0; s < NUM_STATIONS; s++)
      assert (window_lo(s) >= -16 && BLOCK + window_hi(s) <= 63);
    for (int p = 0; p < NUM_PATTERNS; p++) begin
      assert (PAT_PRI[p] >= 0 && PAT_PRI[p] < 16);
      for (int r = 0; r < p; r++)
        assert (PAT_PRI[r] != PAT_PRI[p]);
    end
  end

  // hit map window of the block
  // bit x of station s is bin BLOCK*block + window_lo(s) + x. Every stub is placed in the window
  // as a position from -16 to 63, a valid bit, a four-bit row in two's complement and a column.
  // Block 0 takes the position from the bin itself, and the positions of blocks 1 and 2 are
  // subtracted in the strobe cycle and held, so no adder sits in front of the map.
  logic [NUM_STUBS-1:0][7:0] place_first, place_second, place_late, place_third_held;
  logic [NUM_STUBS-1:0][7:0] place;
  logic                      strobe_seen;
  logic [NUM_STUBS-1:0]      late;

  always_ff @(posedge clk)
    if (rst) strobe_seen <= 1'b0;
    else     strobe_seen <= strobe;

  // one copy of the block select for each stub, kept apart to cut the fanout
  for (genvar n = 0; n < NUM_STUBS; n++) begin : g_late
    (* keep *) always_ff @(posedge clk)
      if (rst) late[n] <= 1'b0;
      else     late[n] <= strobe | strobe_seen;
  end

  for (genvar n = 0; n < NUM_STUBS; n++) begin : g_place
    logic               in_zone;
    logic signed [8:0]  from_second, from_third;

    assign in_zone     = stubs[n].valid & stubs[n].zones[ZONE];
    assign from_second = $signed({2'b00, stubs[n].phi[11:5]}) - 9'(BLOCK);
    assign from_third  = $signed({2'b00, stubs[n].phi[11:5]}) - 9'(2 * BLOCK);

    assign place_first[n]  = {in_zone & ~stubs[n].phi[11], stubs[n].phi[11:5]};
    assign place_second[n] = {in_zone & (from_second >= -9'sd16) & (from_second <= 9'sd63), from_second[6:0]};

    always_ff @(posedge clk)
      if (strobe) begin
        place_late[n] <= place_second[n];
        place_third_held[n] <= {in_zone & (from_third >= -9'sd16) & (from_third <= 9'sd63), from_third[6:0]};
      end else begin
        place_late[n] <= place_third_held[n];
      end

    assign place[n] = late[n] ? place_late[n] : place_first[n];
  end

  logic [MAP_BITS-1:0]      map_next;
  logic [1:0][MAP_BITS-1:0] map;
  logic [1:0]               map_block;

  logic [NUM_STUBS-1:0][15:0] row_match;
  logic [NUM_STUBS-1:0][7:0]  column_match;

  function automatic bit row_used(int s, int r);
    for (int x = window_lo(s); x <= BLOCK + window_hi(s); x++)
      if (((x >>> 3) & 15) == r) return 1'b1;
    return 1'b0;
  endfunction

  for (genvar n = 0; n < NUM_STUBS; n++) begin : g_decode
    for (genvar r = 0; r < 16; r++) begin : g_row
      if (row_used(station_of(n), r)) begin : g_used
        assign row_match[n][r] = place[n][6:3] == 4'(r);
      end else begin : g_unused
        assign row_match[n][r] = 1'b0;
      end
    end
    for (genvar c = 0; c < 8; c++) begin : g_column
      assign column_match[n][c] = place[n][7] & (place[n][2:0] == 3'(c));
    end
  end

  for (genvar s = 0; s < NUM_STATIONS; s++) begin : g_map
    localparam int SIZE  = map_size(s);
    localparam int LOW   = window_lo(s);
    localparam int FIRST = (s == 0) ? 0 : (s + 1) * STUBS_PER_LINK;
    localparam int COUNT = (s == 0) ? 2 * STUBS_PER_LINK : STUBS_PER_LINK;
    localparam int PAIRS = (COUNT + 1) / 2;

    for (genvar x = 0; x < SIZE; x++) begin : g_bin
      localparam int ROW    = ((LOW + x) >>> 3) & 15;
      localparam int COLUMN = (LOW + x) & 7;
      logic [PAIRS-1:0] pair;
      for (genvar k = 0; k < PAIRS; k++) begin : g_pair
        if (2 * k + 1 < COUNT) begin : g_two
          assign pair[k] = (row_match[FIRST+2*k][ROW] & column_match[FIRST+2*k][COLUMN]) |
                           (row_match[FIRST+2*k+1][ROW] & column_match[FIRST+2*k+1][COLUMN]);
        end else begin : g_one
          assign pair[k] = row_match[FIRST+2*k][ROW] & column_match[FIRST+2*k][COLUMN];
        end
      end
      assign map_next[map_offset(s) + x] = |pair;
    end
  end

  // one copy of the map for each half of the units, kept apart to cut the fanout
  for (genvar h = 0; h < 2; h++) begin : g_map_copy
    (* keep *) always_ff @(posedge clk)
      map[h] <= map_next;
  end

  // block tags are control state: a reset marks every stage idle, which clears the running best
  // three of the selection before the next crossing reaches it
  always_ff @(posedge clk)
    if (rst) map_block <= 2'd3;
    else     map_block <= build_block;

  // station count thresholds of every road
  // identical window reductions are shared between units and patterns by the synthesis
  logic [UNITS-1:0][NUM_PATTERNS-1:0] two_next, three_next, four_next;
  logic [UNITS-1:0][NUM_PATTERNS-1:0] two, three, four;
  logic [1:0]                         level_block;

  for (genvar j = 0; j < UNITS; j++) begin : g_unit
    for (genvar q = 0; q < NUM_PATTERNS; q++) begin : g_road
      localparam int P = pattern_by_rank(q);
      logic [NUM_STATIONS-1:0] hit;
      for (genvar s = 0; s < NUM_STATIONS; s++) begin : g_window
        localparam int FIRST = map_offset(s) + j + lo_of(P, s) - window_lo(s);
        localparam int WIDTH = hi_of(P, s) - lo_of(P, s) + 1;
        assign hit[s] = |map[2*j/UNITS][FIRST +: WIDTH];
      end
      assign two_next[j][q]   = (hit[0] & (hit[1] | hit[2] | hit[3])) | (hit[1] & (hit[2] | hit[3])) | (hit[2] & hit[3]);
      assign three_next[j][q] = (hit[0] & hit[1] & (hit[2] | hit[3])) | (hit[2] & hit[3] & (hit[0] | hit[1]));
      assign four_next[j][q]  = &hit;
    end
  end

  always_ff @(posedge clk) begin
    two   <= two_next;
    three <= three_next;
    four  <= four_next;
  end

  always_ff @(posedge clk)
    if (rst) level_block <= 2'd3;
    else     level_block <= map_block;

  // priority of the first pattern at each level, then the level itself
  logic [UNITS-1:0][5:0] score_next;

  function automatic logic [3:0] first_priority(logic [NUM_PATTERNS-1:0] found);
    logic [NUM_PATTERNS-1:0] first;
    logic [3:0]              code;
    for (int q = 0; q < NUM_PATTERNS; q++) begin
      logic [NUM_PATTERNS-1:0] earlier;
      for (int r = 0; r < NUM_PATTERNS; r++)
        earlier[r] = found[r] & (r < q);
      first[q] = found[q] & ~|earlier;
    end
    for (int b = 0; b < 4; b++) begin
      logic [NUM_PATTERNS-1:0] terms;
      for (int q = 0; q < NUM_PATTERNS; q++)
        terms[q] = first[q] & RANK_PRIORITY[4*q+b];
      code[b] = |terms;
    end
    return code;
  endfunction

  for (genvar j = 0; j < UNITS; j++) begin : g_best
    logic                    any2, any3, any4;
    logic [3:0]              code2, code3, code4;
    logic                    in_range;

    assign any2  = |two[j];
    assign any3  = |three[j];
    assign any4  = |four[j];
    assign code2 = first_priority(two[j]);
    assign code3 = first_priority(three[j]);
    assign code4 = first_priority(four[j]);

    // keys past the last one read as empty roads
    always_comb
      case (level_block)
        2'd0:    in_range = j < NUM_KEYS;
        2'd1:    in_range = BLOCK + j < NUM_KEYS;
        2'd2:    in_range = 2 * BLOCK + j < NUM_KEYS;
        default: in_range = 1'b0;
      endcase

    always_comb
      if (!in_range || !any2) score_next[j] = 6'd0;
      else if (any4)          score_next[j] = {2'd3, code4};
      else if (any3)          score_next[j] = {2'd2, code3};
      else                    score_next[j] = {2'd1, code2};
  end

  always_ff @(posedge clk)
    score <= score_next;

  always_ff @(posedge clk)
    if (rst) score_block <= 2'd3;
    else     score_block <= level_block;

endmodule
