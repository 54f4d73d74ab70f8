module match_select
  import tf_pkg::*;
#(
  parameter int BLOCK = 43
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [1:0]          score_block,
  input  logic [BLOCK:0][5:0] score,
  output logic [4:0][12:0]    head_early,
  output logic [4:0][12:0]    head_third,
  output logic [4:0]          head_from_third
);

  // an entry is {score[5:0], key[6:0]}, and an empty entry is zero
  localparam int GROUPS = (BLOCK + 3) / 4;
  localparam int LISTS  = 3;

  typedef logic [12:0] entry_t;

  initial assert (GROUPS <= 4 * LISTS);

  // comparisons are written as the sign of a difference, which maps onto a bare carry chain
  function automatic logic score_below(logic [5:0] a, logic [5:0] b);
    return 1'(({1'b0, a} - {1'b0, b}) >> 6);
  endfunction

  // neighbour suppression
  // the left neighbour of the first key is the last key of the previous block, and zero for the
  // first block, so it is cleared here unless another block of the crossing follows
  logic [5:0]       left_score;
  logic [BLOCK:0]   rises;
  logic [BLOCK-1:0] survives;

  always_ff @(posedge clk)
    left_score <= (score_block == 2'd0 || score_block == 2'd1) ? score[BLOCK-1] : '0;

  for (genvar j = 0; j <= BLOCK; j++) begin : g_rise
    if (j == 0) begin : g_first
      assign rises[j] = score_below(left_score, score[j]);
    end else begin : g_next
      assign rises[j] = score_below(score[j-1], score[j]);
    end
  end

  for (genvar j = 0; j < BLOCK; j++) begin : g_survive
    assign survives[j] = rises[j] & ~rises[j+1];
  end

  // one sorted pair per group of four keys
  // two neighbours never both survive, so each half of a group holds at most one survivor, and the
  // halves are ordered by comparisons of the raw scores made alongside the suppression
  typedef logic [1:0][12:0] pair_t;

  pair_t [GROUPS-1:0] pair_next, pair;
  logic [1:0]         pair_block;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int A = 4 * g;

    logic [3:0]      alive;
    logic [3:0][5:0] value;
    logic [3:0][6:0] key;
    entry_t          lower, upper;
    logic            upper_wins;

    for (genvar i = 0; i < 4; i++) begin : g_member
      if (A + i < BLOCK) begin : g_key
        assign alive[i] = survives[A+i];
        assign value[i] = score[A+i];
        always_comb
          case (score_block)
            2'd1:    key[i] = 7'(BLOCK + A + i);
            2'd2:    key[i] = 7'(2 * BLOCK + A + i);
            default: key[i] = 7'(A + i);
          endcase
      end else begin : g_none
        assign alive[i] = 1'b0;
        assign value[i] = '0;
        assign key[i]   = '0;
      end
    end

    assign lower = (alive[0] ? {value[0], key[0]} : '0) | (alive[1] ? {value[1], key[1]} : '0);
    assign upper = (alive[2] ? {value[2], key[2]} : '0) | (alive[3] ? {value[3], key[3]} : '0);

    // keys 1 and 2 are neighbours, so that case needs no comparison
    assign upper_wins = (alive[2] | alive[3]) & (~(alive[0] | alive[1]) |
                        (alive[0] & alive[2] & score_below(value[0], value[2])) |
                        (alive[0] & alive[3] & score_below(value[0], value[3])) |
                        (alive[1] & alive[3] & score_below(value[1], value[3])));

    assign pair_next[g] = upper_wins ? {lower, upper} : {upper, lower};
  end

  always_ff @(posedge clk)
    pair <= pair_next;

  always_ff @(posedge clk)
    if (rst) pair_block <= 2'd3;
    else     pair_block <= score_block;

  // pairs to three lists of three
  logic [GROUPS-1:0][12:0]  pair_late;
  logic [4*LISTS-1:0][12:0] pair_heads, pair_seconds;
  logic [LISTS-1:0][12:0]   octet_first_next, octet_second_next, octet_third_next;
  logic [LISTS-1:0][12:0]   octet_first, octet_second, octet_third;
  logic [1:0]               octet_block;

  always_ff @(posedge clk)
    for (int g = 0; g < GROUPS; g++)
      pair_late[g] <= pair[g][1];

  always_comb begin
    pair_heads   = '0;
    pair_seconds = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pair_heads[g]   = pair[g][0];
      pair_seconds[g] = pair_late[g];
    end
  end

  for (genvar i = 0; i < LISTS; i++) begin : g_octet
    match_merge #(
      .THIRDS(1'b0)
    ) octet_merge (
      .clk    (clk),
      .heads  (pair_heads[4*i +: 4]),
      .seconds(pair_seconds[4*i +: 4]),
      .thirds ('0),
      .first  (octet_first_next[i]),
      .second (octet_second_next[i]),
      .third  (octet_third_next[i])
    );
  end

  always_ff @(posedge clk) begin
    octet_first  <= octet_first_next;
    octet_second <= octet_second_next;
    octet_third  <= octet_third_next;
  end

  always_ff @(posedge clk)
    if (rst) octet_block <= 2'd3;
    else     octet_block <= pair_block;

  // running best three over the blocks of a crossing, cleared after the last block and while idle
  logic [12:0] best0, best1, best2;
  logic [12:0] first, second, third;
  logic [1:0]  second_block, third_block;

  match_merge #(
    .THIRDS(1'b1)
  ) running (
    .clk    (clk),
    .heads  ({octet_first, best0}),
    .seconds({octet_second, best1}),
    .thirds ({octet_third, best2}),
    .first  (first),
    .second (second),
    .third  (third)
  );

  always_ff @(posedge clk)
    if (rst) begin
      second_block <= 2'd3;
      third_block  <= 2'd3;
    end else begin
      second_block <= octet_block;
      third_block  <= second_block;
    end

  always_ff @(posedge clk) begin
    best0 <= (octet_block  == 2'd0 || octet_block  == 2'd1) ? first  : '0;
    best1 <= (second_block == 2'd0 || second_block == 2'd1) ? second : '0;
    best2 <= (third_block  == 2'd0 || third_block  == 2'd1) ? third  : '0;
  end

  // candidates of the crossing leave one per cycle, best first
  // the third place, the latest in its cycle, has a register of its own, so that no candidate
  // waits behind a wide multiplexer; there is one copy for each station of the stub selection
  // and one for the record, kept apart to cut the fanout
  for (genvar c = 0; c < 5; c++) begin : g_copy
    (* keep *) always_ff @(posedge clk) begin
      if (octet_block == 2'd2)       head_early[c] <= first;
      else if (second_block == 2'd2) head_early[c] <= second;
      if (third_block == 2'd2)       head_third[c] <= third;
      head_from_third[c] <= third_block == 2'd2;
    end
  end

endmodule
