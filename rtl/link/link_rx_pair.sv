module link_rx_pair
  import tf_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic [6:0]        raw_word,

  output logic              delay_loadn,
  output logic              delay_move,
  output logic              delay_direction,

  input  logic              strobe,

  input  logic              load,
  input  logic              reload,
  input  logic              step,
  input  logic              relative,
  input  logic              step_enable,
  input  logic              step_down,
  input  logic              step_own,
  input  logic              aim_point,
  input  logic              point_load,
  input  logic [6:0]        point_value,
  input  logic              up_load,
  input  logic              up_value,

  input  logic              look_first,
  input  logic              look_next,
  input  logic              best_load,

  input  logic              age_load,
  input  logic [4:0]        age_value,
  input  logic [2:0]        slip_value,
  input  logic [1:0]        delay_value,
  input  logic              match_clear,
  input  logic              match_check,
  input  logic [3:0]        match_value,

  input  logic              eye_load,
  input  logic [6:0]        eye_value,

  output logic [13:0]       crossing_word,
  output logic              word_valid,
  output logic              is_training,
  output logic              look_pattern,
  output logic              found,
  output logic [3:0]        match_age,
  output logic [4:0]        age,
  output logic [6:0]        tap,
  output logic              at_goal,
  output logic              look_stable,
  output logic              look_same,
  output logic              fine_pass,
  output logic [6:0]        eye_width
);

  localparam logic [13:0] PATTERN = {TRAIN_WORD0, TRAIN_WORD1};

  // bit slip, as three shifts of one, two and four bits
  logic [6:0]  raw_last;
  logic [13:0] raw_pair;
  logic [2:0]  slip;
  logic [1:0]  word_delay;
  logic [12:0] shift_1;
  logic [10:0] shift_2;
  logic [6:0]  slipped;
  logic [6:0]  aligned;
  logic [13:0] earlier;

  assign raw_pair = {raw_last, raw_word};
  assign shift_1 = slip[0] ? raw_pair[13:1] : raw_pair[12:0];
  assign shift_2 = slip[1] ? shift_1[12:2] : shift_1[10:0];
  assign slipped = slip[2] ? shift_2[10:4] : shift_2[6:0];

  always_ff @(posedge clk) begin
    raw_last <= raw_word;
    aligned <= slipped;
  end

  // a word delay of one takes the word one cycle before the strobe, and a delay of two the word of the strobe
  // before, so no word is selected after the registers
  always_ff @(posedge clk) begin
    if (strobe ^ word_delay[0]) begin
      earlier <= {aligned, slipped};
      crossing_word <= word_delay[1] ? earlier : {aligned, slipped};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= strobe;
  end

  assign is_training = crossing_word == PATTERN;

  // age in bits as a slip of 0 to 6 and a delay of 0 to 2 words, worked out by the link
  always_ff @(posedge clk) begin
    if (rst || load) begin
      slip <= '0;
      word_delay <= '0;
      age <= '0;
    end else if (age_load) begin
      slip <= slip_value;
      word_delay <= delay_value;
      age <= age_value;
    end
  end

  // word of the longest run, loaded when the scan record of the link finds a longer run
  logic [13:0] look_word;
  logic [13:0] best_word;

  always_ff @(posedge clk) begin
    if (best_load)
      best_word <= look_word;
  end

  always_ff @(posedge clk)
    fine_pass <= look_stable && look_word == best_word;

  // order of the fine scan, set by the link: up from tap 0 to the lower side first, or down from 127
  logic fine_up;

  always_ff @(posedge clk) begin
    if (up_load)
      fine_up <= up_value;
  end

  // delay line: steps of the link for the pairs of the mask, or steps towards a goal of its own, one MOVE pulse
  // per step, which the cell takes on its falling edge
  logic [6:0] goal;
  logic [6:0] point;
  logic       down;
  logic       enabled;

  always_ff @(posedge clk) begin
    if (rst || load)
      goal <= '0;
    else if (aim_point && step_enable)
      goal <= point;
  end

  always_ff @(posedge clk) begin
    if (point_load)
      point <= point_value;
  end

  assign at_goal = tap == goal;
  assign down = relative ? (step_own ? !fine_up : step_down) : goal < tap;

  // a move towards a goal inside 0 to 127 never reaches past either end, so only counted steps are clipped
  assign enabled = relative ? step_enable && !(down ? tap == 7'd0 : tap == 7'd127) : !at_goal;

  always_ff @(posedge clk) begin
    if (rst || load || (reload && fine_up)) begin
      delay_loadn <= 1'b0;
      delay_move <= 1'b0;
      tap <= '0;
    end else begin
      delay_loadn <= 1'b1;
      delay_move <= 1'b0;
      if (delay_move)
        tap <= delay_direction ? tap - 7'd1 : tap + 7'd1;
      else if (step && enabled)
        delay_move <= 1'b1;
    end
  end

  // the link starts no step in the cycle after a new move, so the direction is settled around every pulse
  always_ff @(posedge clk) begin
    if (!delay_move)
      delay_direction <= down;
  end

  // one look: the first word, then every later word must equal it
  // The first word is also compared with the word of the look before, which is the run word of the coarse scan.
  logic word_same;

  assign word_same = crossing_word == look_word;

  always_ff @(posedge clk) begin
    if (look_first) begin
      look_word <= crossing_word;
      look_stable <= 1'b1;
      look_same <= word_same;
    end else if (look_next && !word_same) begin
      look_stable <= 1'b0;
    end
  end

  assign look_pattern = look_stable && look_word == PATTERN;

  // word boundary
  always_ff @(posedge clk) begin
    if (rst || match_clear) begin
      found <= 1'b0;
      match_age <= '0;
    end else if (match_check && look_pattern && !found) begin
      found <= 1'b1;
      match_age <= match_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      eye_width <= '0;
    else if (eye_load)
      eye_width <= eye_value;
  end

endmodule
