module match_stubs
  import tf_pkg::*;
  import patterns_pkg::*;
#(
  parameter int ZONE         = 0,
  parameter int NUM_PATTERNS = 10
) (
  input  logic                       clk,
  input  logic [4:0][12:0]           head_early,
  input  logic [4:0][12:0]           head_third,
  input  logic [4:0]                 head_from_third,
  input  cand_stub_t [NUM_STUBS-1:0] stubs,
  output cand_t                      cand
);

  // constant table lookups take int indices, of which only the low bits matter
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int station_of(int n);
    return (n < 2 * STUBS_PER_LINK) ? 0 : n / STUBS_PER_LINK - 1;
  endfunction

  function automatic int widest(int s);
    int w = 1;
    for (int p = 0; p < NUM_PATTERNS; p++)
      if (PAT_HI[p][s] - PAT_LO[p][s] + 1 > w) w = PAT_HI[p][s] - PAT_LO[p][s] + 1;
    return w;
  endfunction

  function automatic int widest_all();
    int w = 1;
    for (int s = 0; s < NUM_STATIONS; s++)
      if (widest(s) > w) w = widest(s);
    return w;
  endfunction

  // a stub inside the window lies at most 16 times the window width from the centre
  localparam int DIST_BITS = $clog2(16 * widest_all() + 1);
  localparam int RANK_BITS = DIST_BITS + 1;

  // window bounds indexed by the priority that the score carries
  function automatic logic signed [7:0] bound(logic [3:0] code, int s, bit upper);
    bound = '0;
    for (int p = 0; p < NUM_PATTERNS; p++)
      if (PAT_PRI[p] == int'(code)) bound = 8'(upper ? PAT_HI[p][s] : PAT_LO[p][s]);
  endfunction

  // lo + hi + 1, the centre of the window in half bins from the key
  function automatic logic signed [8:0] centre_of(logic [3:0] code, int s);
    centre_of = '0;
    for (int p = 0; p < NUM_PATTERNS; p++)
      if (PAT_PRI[p] == int'(code)) centre_of = 9'(PAT_LO[p][s] + PAT_HI[p][s] + 1);
  endfunction

  function automatic logic [3:0] pattern_of(logic [3:0] code);
    pattern_of = '0;
    for (int p = 0; p < NUM_PATTERNS; p++)
      if (PAT_PRI[p] == int'(code)) pattern_of = 4'(p);
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // comparisons are written as the sign of a difference, which maps onto a bare carry chain
  function automatic logic rank_less(logic [RANK_BITS-1:0] a, logic [RANK_BITS-1:0] b);
    return 1'(({1'b0, a} - {1'b0, b}) >> RANK_BITS);
  endfunction

  function automatic logic offset_less(logic signed [8:0] a, logic signed [8:0] b);
    return 1'(({a[8], a} - {b[8], b}) >> 9);
  endfunction

  // window, distance and data of every stub for the candidate at the head, which comes in one
  // copy per station and one for the record
  logic [12:0] head;
  logic        valid;
  logic [6:0]  key;
  logic [3:0]  code;

  assign head  = head_from_third[4] ? head_third[4] : head_early[4];
  assign valid = head[12:7] != 6'd0;
  assign key   = head[6:0];
  assign code  = head[10:7];

  logic [NUM_STUBS-1:0][RANK_BITS-1:0] rank_next;
  logic [NUM_STUBS-1:0][RANK_BITS-1:0] stub_rank;
  cand_stub_t [NUM_STUBS-1:0]          stub_data;
  logic                                head_valid;
  logic [6:0]                          head_rank;
  logic [6:0]                          head_key;
  logic [3:0]                          head_pattern;

  // the offset of every stub from the key comes first, so that the window tables are read in
  // parallel with it and only one more carry chain follows
  for (genvar s = 0; s < NUM_STATIONS; s++) begin : g_station
    logic [10:0]       station_head;
    logic signed [8:0] key_signed;
    logic signed [8:0] low, high, sum;

    assign station_head = head_from_third[s] ? head_third[s][10:0] : head_early[s][10:0];
    assign key_signed   = $signed({2'b00, station_head[6:0]});
    assign low          = 9'(bound(station_head[10:7], s, 1'b0));
    assign high         = 9'(bound(station_head[10:7], s, 1'b1));
    assign sum          = centre_of(station_head[10:7], s);

    for (genvar n = 0; n < NUM_STUBS; n++) begin : g_stub
      if (station_of(n) == s) begin : g_member
        logic signed [8:0] offset;
        logic                 in_window;
        logic [DIST_BITS:0]   above;
        logic [DIST_BITS-1:0] below;

        // distance 32*offset + phi[4:0] - 16*(lo + hi + 1), kept modulo the distance range
        assign offset    = $signed({2'b00, stubs[n].phi[11:5]}) - key_signed;
        assign in_window = valid & stubs[n].present & ~offset_less(offset, low) & ~offset_less(high, offset);
        assign above     = (DIST_BITS + 1)'({offset, stubs[n].phi[4:0]}) - (DIST_BITS + 1)'({sum, 4'b0000});
        assign below     = DIST_BITS'((DIST_BITS + 1)'({sum, 4'b0000}) - (DIST_BITS + 1)'({offset, stubs[n].phi[4:0]}));

        assign rank_next[n] = {~in_window, above[DIST_BITS] ? below : above[DIST_BITS-1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    stub_rank    <= rank_next;
    stub_data    <= stubs;
    head_valid   <= valid;
    head_rank    <= valid ? {head[12:11] + 3'd1, head[10:7]} : '0;
    head_key     <= key;
    head_pattern <= valid ? pattern_of(code) : '0;
  end

  // nearest stub per station, the lower position winning a tie
  cand_stub_t [NUM_STATIONS-1:0] chosen;

  for (genvar s = 0; s < NUM_STATIONS; s++) begin : g_choose
    localparam int FIRST = (s == 0) ? 0 : (s + 1) * STUBS_PER_LINK;
    localparam int COUNT = (s == 0) ? 2 * STUBS_PER_LINK : STUBS_PER_LINK;

    cand_stub_t picked;

    // one comparison per pair, better[i][k] set when stub k (k > i) is strictly nearer than stub i
    logic [COUNT-1:0][COUNT-1:0] better;
    logic [COUNT-1:0]            wins;
    logic [COUNT-1:0]            in_window;

    for (genvar i = 0; i < COUNT; i++) begin : g_win
      assign in_window[i] = ~stub_rank[FIRST+i][RANK_BITS-1];
      for (genvar k = 0; k < COUNT; k++) begin : g_pair
        if (k > i) begin : g_compare
          assign better[i][k] = rank_less(stub_rank[FIRST+k], stub_rank[FIRST+i]);
        end else begin : g_none
          assign better[i][k] = 1'b0;
        end
      end
      always_comb begin
        wins[i] = in_window[i];
        for (int k = 0; k < COUNT; k++)
          if (k < i)      wins[i] &= better[k][i];
          else if (k > i) wins[i] &= ~better[i][k];
      end
    end

    // data of the winner, two stubs per first-level term
    localparam int TERMS = (COUNT + 1) / 2;
    logic [TERMS-1:0][22:0] term;

    for (genvar t = 0; t < TERMS; t++) begin : g_term
      if (2 * t + 1 < COUNT) begin : g_two
        assign term[t] = (wins[2*t] ? stub_data[FIRST+2*t] : '0) | (wins[2*t+1] ? stub_data[FIRST+2*t+1] : '0);
      end else begin : g_one
        assign term[t] = wins[2*t] ? stub_data[FIRST+2*t] : '0;
      end
    end

    always_comb begin
      picked = '0;
      for (int t = 0; t < TERMS; t++)
        picked |= term[t];
      picked.present = |in_window;
    end

    assign chosen[s] = picked;
  end

  // the stubs of an empty head are never in the window, so only the record fields need the valid bit
  assign cand = '{
    valid:   head_valid,
    rank:    head_rank,
    zone:    head_valid ? 2'(ZONE) : 2'd0,
    key:     head_key,
    pattern: head_pattern,
    stubs:   chosen
  };

endmodule
