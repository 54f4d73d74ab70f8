module match_merge #(
  parameter bit THIRDS = 1'b1
) (
  input  logic             clk,
  input  logic [3:0][12:0] heads,
  input  logic [3:0][12:0] seconds,
  input  logic [3:0][12:0] thirds,
  output logic [12:0]      first,
  output logic [12:0]      second,
  output logic [12:0]      third
);

  // an entry is {score[5:0], key[6:0]}; lists are sorted, and a lower list wins a tie against a
  // higher one. Place n of each list arrives, and place n of the merge leaves, n cycles after the
  // heads, so each cycle holds one level of comparators and a short selection.

  // a ahead of b, with the tie going to a when a_first is set; the tie bit sits below the score of
  // a only, so that one carry chain decides both cases and no inverter sits in front of it
  function automatic logic merge_ahead(logic [5:0] a, logic [5:0] b, logic a_first);
    return 1'(({1'b0, b, 1'b0} - {1'b0, a, a_first}) >> 7);
  endfunction

  function automatic logic [12:0] pick(logic [3:0] select, logic [3:0][12:0] entries);
    logic [12:0] value = '0;
    for (int l = 0; l < 4; l++)
      value |= select[l] ? entries[l] : '0;
    return value;
  endfunction

  // heads
  logic [3:0][3:0] head_ahead;
  logic [3:0]      winner, runner, third_head;
  logic [3:0]      before_runner, before_third;

  always_comb begin
    for (int l = 0; l < 4; l++)
      for (int m = 0; m < 4; m++)
        if (l < m)      head_ahead[l][m] = merge_ahead(heads[l][12:7], heads[m][12:7], 1'b1);
        else if (l > m) head_ahead[l][m] = ~head_ahead[m][l];
        else            head_ahead[l][m] = 1'b0;
    for (int l = 0; l < 4; l++) begin
      logic [1:0] behind;
      behind = 2'(head_ahead[0][l]) + 2'(head_ahead[1][l]) + 2'(head_ahead[2][l]) + 2'(head_ahead[3][l]);
      winner[l]     = behind == 2'd0;
      runner[l]     = behind == 2'd1;
      third_head[l] = behind == 2'd2;
    end
    for (int l = 0; l < 4; l++) begin
      before_runner[l] = |(runner >> (l + 1));
      before_third[l]  = |(third_head >> (l + 1));
    end
    first = pick(winner, heads);
  end

  logic [3:0]  winner_1, runner_1, before_runner_1, before_third_1;
  logic        winner_before_runner_1, winner_before_third_1, runner_before_third_1;
  logic [12:0] runner_1_entry, third_1_entry;

  always_ff @(posedge clk) begin
    winner_1               <= winner;
    runner_1               <= runner;
    before_runner_1        <= before_runner;
    before_third_1         <= before_third;
    winner_before_runner_1 <= |(winner & before_runner);
    winner_before_third_1  <= |(winner & before_third);
    runner_before_third_1  <= |(runner & before_third);
    runner_1_entry         <= pick(runner, heads);
    third_1_entry          <= pick(third_head, heads);
  end

  // seconds: the winner list's second against the runner head gives the second place, and the
  // comparisons for the third place are made here and held
  logic        winner_again, winner_over_runner, winner_over_third, runner_over_third;
  logic [12:0] winner_second, runner_second;

  assign winner_second = pick(winner_1, seconds);
  assign runner_second = pick(runner_1, seconds);
  assign second        = winner_again ? winner_second : runner_1_entry;

  if (THIRDS) begin : g_compare_all
    // every second is compared before the selection, which keeps the selection out of the chains
    logic [3:0]      over_runner, over_third;
    logic [3:0][3:0] second_ahead;

    always_comb begin
      for (int l = 0; l < 4; l++) begin
        over_runner[l] = merge_ahead(seconds[l][12:7], runner_1_entry[12:7], before_runner_1[l]);
        over_third[l]  = merge_ahead(seconds[l][12:7], third_1_entry[12:7], before_third_1[l]);
        for (int m = 0; m < 4; m++)
          if (l < m)      second_ahead[l][m] = merge_ahead(seconds[l][12:7], seconds[m][12:7], 1'b1);
          else if (l > m) second_ahead[l][m] = ~second_ahead[m][l];
          else            second_ahead[l][m] = 1'b0;
      end
      winner_again       = |(winner_1 & over_runner);
      winner_over_third  = |(winner_1 & over_third);
      runner_over_third  = |(runner_1 & over_third);
      winner_over_runner = 1'b0;
      for (int l = 0; l < 4; l++)
        for (int m = 0; m < 4; m++)
          winner_over_runner |= winner_1[l] & runner_1[m] & second_ahead[l][m];
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_ties;
    assign unused_ties = winner_before_third_1 | runner_before_third_1;
    /* verilator lint_on UNUSEDSIGNAL */
  end else begin : g_compare_picked
    // this cycle of the octet merges has slack, so the two seconds are selected first and four
    // chains replace the fourteen of the full comparison
    assign winner_again       = merge_ahead(winner_second[12:7], runner_1_entry[12:7], winner_before_runner_1);
    assign winner_over_third  = merge_ahead(winner_second[12:7], third_1_entry[12:7], winner_before_third_1);
    assign runner_over_third  = merge_ahead(runner_second[12:7], third_1_entry[12:7], runner_before_third_1);
    assign winner_over_runner = merge_ahead(winner_second[12:7], runner_second[12:7], winner_before_runner_1);

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_lists;
    assign unused_lists = |before_runner_1 | |before_third_1;
    /* verilator lint_on UNUSEDSIGNAL */
  end

  logic [3:0]  winner_2;
  logic        winner_again_2, winner_before_runner_2, take_winner_2, take_runner_2;
  logic [12:0] runner_2_entry, third_2_entry, winner_2_second, runner_2_second;

  always_ff @(posedge clk) begin
    winner_2               <= winner_1;
    winner_again_2         <= winner_again;
    winner_before_runner_2 <= winner_before_runner_1;
    take_winner_2          <= winner_over_runner & winner_over_third;
    take_runner_2          <= ~winner_over_runner & runner_over_third;
    runner_2_entry         <= runner_1_entry;
    third_2_entry          <= third_1_entry;
    winner_2_second        <= winner_second;
    runner_2_second        <= runner_second;
  end

  // thirds: when the winner list gave both places its third meets the runner head, otherwise the
  // best of the two seconds and the third head was found in the last cycle
  logic [12:0] fallback;

  always_comb begin
    if (winner_again_2)     fallback = runner_2_entry;
    else if (take_winner_2) fallback = winner_2_second;
    else if (take_runner_2) fallback = runner_2_second;
    else                    fallback = third_2_entry;
  end

  if (THIRDS) begin : g_thirds
    logic [3:0] over_runner_third;
    logic       winner_third_wins;

    always_comb begin
      for (int l = 0; l < 4; l++)
        over_runner_third[l] = merge_ahead(thirds[l][12:7], runner_2_entry[12:7], winner_before_runner_2);
      winner_third_wins = winner_again_2 & |(winner_2 & over_runner_third);
      third = winner_third_wins ? pick(winner_2, thirds) : fallback;
    end
  end else begin : g_pairs
    // lists of two: a list that gave both places is used up, and the runner head comes third
    assign third = fallback;

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_thirds;
    assign unused_thirds = |thirds | winner_before_runner_2 | |winner_2;
    /* verilator lint_on UNUSEDSIGNAL */
  end

endmodule
