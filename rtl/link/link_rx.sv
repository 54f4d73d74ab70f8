module link_rx
  import tf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic [IN_PAIRS-1:0][6:0]      raw_words,
  output logic [IN_PAIRS-1:0]           delay_loadn,
  output logic [IN_PAIRS-1:0]           delay_move,
  output logic [IN_PAIRS-1:0]           delay_direction,

  input  logic                          gap_window,
  input  logic                          bx_valid,

  input  logic [4:0]                    probe_taps,
  input  logic [6:0]                    ui_taps,
  input  logic [3:0]                    crc_error_limit,
  input  logic [3:0]                    crossing_error_limit,
  input  logic [3:0]                    lock_frames,

  output logic                          wr_en,
  output logic [11:0]                   wr_crossing,
  output logic                          wr_error,
  output logic [71:0]                   wr_stubs,

  output logic                          spy_valid,
  output logic [IN_FRAME_BITS-1:0]      spy_frame,
  output logic [11:0]                   spy_crossing,
  output logic [5:0]                    spy_flags,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          playback_enable,
  input  logic                          playback_valid,
  input  logic [IN_FRAME_BITS-1:0]      playback_frame,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                          aligned,
  output logic [2:0]                    link_state,
  output logic [IN_PAIRS-1:0]           pair_found,
  output logic [IN_PAIRS-1:0]           pair_tracking,
  output logic [IN_PAIRS-1:0][6:0]      pair_tap,
  output logic [IN_PAIRS-1:0][4:0]      pair_age,
  output logic [IN_PAIRS-1:0][7:0]      pair_eye_width,
  output logic [15:0]                   crc_error_count,
  output logic [15:0]                   crossing_error_count,
  output logic [15:0]                   window_error_count,
  output logic [7:0]                    retrain_count,
  output logic [7:0]                    jump_count
);

  localparam int LAST_BX = ORBIT_LENGTH - 1;
  localparam int AGE_MARGIN = 2;
  localparam int MAX_AGE = 20;
  localparam int LOOK_WORDS = 8;
  localparam int WORD_WORDS = 2;
  localparam int MIN_EYE_TAPS = 8;
  localparam int COARSE_STEP = 8;
  localparam int FINE_TAPS = COARSE_STEP - 1;

  // looks take their words from gap positions 4 to 115, four crossings clear of the window edges
  localparam int SCAN_FIRST = 4;
  localparam int SCAN_LAST = 115;

  // settling before the first word of a look
  // After a delay step 7 cycles clear the word pipeline at any age and 4 at age 0, and two more cover the IDDR71B
  // latency and the delay cell. An age change is fabric only.
  localparam int SETTLE = 9;
  localparam int SCAN_SETTLE = 6;
  localparam int AGE_SETTLE = 4;

  // gap window and counter state from the core
  (* async_reg = "true" *) logic [1:0] window_sync;
  (* async_reg = "true" *) logic [1:0] valid_sync;
  logic window;
  logic window_last;

  always_ff @(posedge clk) begin
    window_sync <= {window_sync[0], gap_window};
    valid_sync <= {valid_sync[0], bx_valid};
  end

  assign window = window_sync[1] && valid_sync[1];

  // link states, declared ahead of the training control that reads them
  typedef enum logic [2:0] {
    IDLE,
    TRAIN,
    AGES,
    LOCK,
    CONFIRM,
    ALIGNED
  } state_t;

  state_t      state;

  // word phase, strobe, local view and gap position
  // The position wraps rather than stops, so a window stuck open lets the scan run outside the gap, where the
  // checks see it.
  logic        word_phase;
  logic        strobe_parity;
  logic        strobe;
  logic [11:0] view_bx;
  logic [6:0]  position;
  logic        probe_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_phase <= 1'b0;
      window_last <= 1'b0;
      view_bx <= '0;
      position <= '1;
    end else begin
      word_phase <= !word_phase;
      window_last <= window;
      if (window && !window_last) begin
        view_bx <= 12'(GAP_FIRST);
        position <= '0;
      end else if (!word_phase) begin
        view_bx <= view_bx == 12'(LAST_BX) ? 12'd0 : view_bx + 12'd1;
        position <= position + 7'd1;
      end
    end
  end

  assign strobe = word_phase == strobe_parity;
  assign probe_start = window && window_last && position == 7'(SCAN_FIRST) && !word_phase;

  // pairs
  logic                           load;
  logic                           step;
  logic                           reload;
  logic                           relative;
  logic [IN_PAIRS-1:0]            step_mask;
  logic                           step_down;
  logic                           step_own;
  logic                           aim_point;
  logic [IN_PAIRS-1:0]            up_load;
  logic                           up_value;
  logic [IN_PAIRS-1:0]            point_load;
  logic [6:0]                     point_value;
  logic                           look_first;
  logic                           look_next;
  logic                           coarse_clear;
  logic                           coarse_update;
  logic [3:0]                     coarse_index;
  logic                           fine_update;
  logic                           fine_region;
  logic [2:0]                     fine_index;
  logic [IN_PAIRS-1:0]            age_load;
  logic [4:0]                     load_age;
  logic [2:0]                     slip_value;
  logic [1:0]                     delay_value;
  logic                           match_clear;
  logic                           match_check;
  logic [3:0]                     search_age;
  logic [3:0]                     checked_age;
  logic [IN_PAIRS-1:0]            eye_load;
  logic [6:0]                     eye_value;
  logic [IN_PAIRS-1:0][13:0]      crossing_word;
  logic [IN_PAIRS-1:0]            word_valid;
  logic [IN_PAIRS-1:0]            is_training;
  logic [IN_PAIRS-1:0]            look_pattern;
  logic [IN_PAIRS-1:0][3:0]       match_age;
  logic [IN_PAIRS-1:0]            at_goal;
  logic [IN_PAIRS-1:0]            look_stable;
  logic [IN_PAIRS-1:0]            look_same;
  logic [IN_PAIRS-1:0]            fine_pass;
  logic [IN_PAIRS-1:0]            best_load;
  logic [IN_PAIRS-1:0][6:0]       eye_width;

  for (genvar pair = 0; pair < IN_PAIRS; pair++) begin : pairs
    link_rx_pair receiver (
      .clk,
      .rst,
      .raw_word         (raw_words[pair]),
      .delay_loadn      (delay_loadn[pair]),
      .delay_move       (delay_move[pair]),
      .delay_direction  (delay_direction[pair]),
      .strobe,
      .load,
      .reload,
      .step,
      .relative,
      .step_enable      (step_mask[pair]),
      .step_down,
      .step_own,
      .aim_point,
      .point_load       (point_load[pair]),
      .point_value,
      .up_load          (up_load[pair]),
      .up_value,
      .look_first,
      .look_next,
      .best_load        (best_load[pair]),
      .age_load         (age_load[pair]),
      .age_value        (load_age),
      .slip_value,
      .delay_value,
      .match_clear,
      .match_check,
      .match_value      (checked_age),
      .eye_load         (eye_load[pair]),
      .eye_value,
      .crossing_word    (crossing_word[pair]),
      .word_valid       (word_valid[pair]),
      .is_training      (is_training[pair]),
      .look_pattern     (look_pattern[pair]),
      .found            (pair_found[pair]),
      .match_age        (match_age[pair]),
      .age              (pair_age[pair]),
      .tap              (pair_tap[pair]),
      .at_goal          (at_goal[pair]),
      .look_stable      (look_stable[pair]),
      .look_same        (look_same[pair]),
      .fine_pass        (fine_pass[pair]),
      .eye_width        (eye_width[pair])
    );

    assign pair_eye_width[pair] = {1'b0, eye_width[pair]};
  end

  // delay steps inside the window, a count for a mask of pairs or towards each goal
  logic       move_request;
  logic [6:0] move_count;
  logic [6:0] steps_left;
  logic       step_phase;
  logic       commanded;
  logic       settled;
  logic       goals_reached;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_phase <= 1'b0;
      commanded <= 1'b1;
      relative <= 1'b0;
      steps_left <= '0;
    end else begin
      step_phase <= !step_phase;
      commanded <= load || move_request || aim_point;
      if (move_request) begin
        relative <= 1'b1;
        steps_left <= move_count;
      end else if (load || aim_point) begin
        relative <= 1'b0;
        steps_left <= '0;
      end else if (step && relative) begin
        steps_left <= steps_left - 7'd1;
      end
    end
  end

  assign step = step_phase && window && !commanded && (!relative || steps_left != 7'd0);

  // a look waits at least four cycles after the last step, so the goal compare is registered to keep it off the
  // path into the look control
  always_ff @(posedge clk)
    goals_reached <= &at_goal;

  assign settled = !commanded && (relative ? steps_left == 7'd0 : goals_reached);

  // age to slip and word delay
  assign delay_value = load_age >= 5'd14 ? 2'd2 : load_age >= 5'd7 ? 2'd1 : 2'd0;
  assign slip_value = 3'(load_age - (load_age >= 5'd14 ? 5'd14 : load_age >= 5'd7 ? 5'd7 : 5'd0));

  // cycles since the last delay or age change
  logic [3:0] quiet;

  always_ff @(posedge clk) begin
    if (rst || |delay_move || !(&delay_loadn))
      quiet <= '0;
    else if (|age_load)
      quiet <= quiet >= 4'(SETTLE - AGE_SETTLE) ? 4'(SETTLE - AGE_SETTLE) : quiet + 4'd1;
    else if (quiet != '1)
      quiet <= quiet + 4'd1;
  end

  // looks
  logic       look_request;
  logic [3:0] look_words;
  logic [3:0] look_settle;
  logic       look_busy;
  logic [3:0] look_left;
  logic       look_started;
  logic [6:0] look_limit;
  logic       look_take;
  logic       look_ahead;
  logic       look_last;
  logic       look_done;
  logic       look_abort;
  logic       frame_valid;

  assign frame_valid = &word_valid;
  // the position is only reset at the end of the first cycle of the window, so that cycle starts no look
  assign look_take = look_busy && window && frame_valid &&
                     (look_started || (settled && quiet >= look_settle && window_last &&
                                       position >= 7'(SCAN_FIRST) && position <= look_limit));

  always_ff @(posedge clk) begin
    if (rst) begin
      look_busy <= 1'b0;
      look_first <= 1'b0;
      look_next <= 1'b0;
      look_ahead <= 1'b0;
      look_last <= 1'b0;
      look_done <= 1'b0;
      look_abort <= 1'b0;
    end else begin
      look_first <= look_take && !look_started;
      look_next <= look_take && look_started;
      look_ahead <= look_take && look_left == 4'(LOOK_WORDS - 4);
      look_last <= look_take && look_left == 4'd1;
      // done follows the last compare by a cycle, so the pairs have taken that word
      look_done <= look_last;
      look_abort <= look_busy && look_started && !window;
      if (look_request) begin
        look_busy <= 1'b1;
        look_left <= look_words;
        look_started <= 1'b0;
        look_limit <= 7'(SCAN_LAST + 1) - 7'(look_words);
      end else if (look_busy) begin
        if (look_started && !window) begin
          look_busy <= 1'b0;
        end else if (look_take) begin
          look_started <= 1'b1;
          look_left <= look_left - 4'd1;
          if (look_left == 4'd1)
            look_busy <= 1'b0;
        end
      end
    end
  end

  // scan record of every pair, worked on one pair at a time
  // The record turns by one entry for every pair that a step handles, and every step handles all six, so the
  // entry at the head belongs to pair index whenever the control reads it.
  logic [IN_PAIRS-1:0][4:0] record_run;
  logic [IN_PAIRS-1:0][3:0] record_start;
  logic [IN_PAIRS-1:0][4:0] record_best;
  logic [IN_PAIRS-1:0][3:0] record_first;
  logic [IN_PAIRS-1:0][3:0] record_last;
  logic [IN_PAIRS-1:0]      record_found;
  logic [IN_PAIRS-1:0][2:0] record_count_first;
  logic [IN_PAIRS-1:0][2:0] record_count_second;
  logic [IN_PAIRS-1:0]      record_broken;
  logic [IN_PAIRS-1:0]      record_up;
  logic [IN_PAIRS-1:0][6:0] record_point;
  logic [IN_PAIRS-1:0][3:0] record_offset;
  logic [IN_PAIRS-1:0][4:0] record_age;

  // the update after a look, applied to one pair per turn
  logic                update_pending;
  logic                update_alone;
  logic                update_coarse;
  logic [2:0]          update_pair;
  logic [IN_PAIRS-1:0] held_stable;
  logic [IN_PAIRS-1:0] held_same;
  logic [IN_PAIRS-1:0] held_pass;
  logic [3:0]          held_index;
  logic                held_region;

  // one pair at a time for the decisions, taken into registers first
  logic [2:0] index;
  logic [2:0] stage;
  logic [6:0] index_point;
  logic [4:0] index_age;
  logic [3:0] index_first;
  logic [3:0] index_last;
  logic       index_up;
  logic [2:0] index_count_first;
  logic [2:0] index_count_second;
  logic [2:0] below;
  logic [2:0] above;

  assign below = index_up ? index_count_first : index_count_second;
  assign above = index_last == 4'd15 ? 3'd0 : index_up ? index_count_second : index_count_first;

  logic [3:0] head_first;
  logic [3:0] head_last;
  logic [2:0] head_count_first;
  logic [2:0] head_count_second;

  always_ff @(posedge clk) begin
    index_point <= record_point[0];
    index_age <= record_age[0];
    index_first <= head_first;
    index_last <= head_last;
    index_up <= record_up[0];
    index_count_first <= head_count_first;
    index_count_second <= head_count_second;
  end

  // eye width and centre
  // The run covers taps 8 first + 7 to 8 last + 7 and the fine scan adds below and above, so the centre is
  // 4 (first + last) + 7 - below + (below + above) / 2.
  logic [3:0] sides;
  logic [3:0] middle;
  logic [7:0] width;
  logic [7:0] centre;
  logic       narrow;
  logic [7:0] probe_low;

  assign sides = 4'(below) + 4'(above);
  assign middle = 4'd7 - 4'(below) + 4'(sides[3:1]);

  always_ff @(posedge clk) begin
    width <= {1'b0, index_last - index_first, 3'd0} + 8'(sides) + 8'd1;
    centre <= {1'b0, 5'(index_first) + 5'(index_last), 2'd0} + 8'(middle);
    narrow <= index_last == index_first && sides < 4'(MIN_EYE_TAPS - 1);
  end

  assign probe_low = 8'(probe_taps);

  // fine scan order and starts
  logic       up_first;
  logic [6:0] first_start;
  logic [6:0] second_start;

  assign up_first = 5'(index_first) + 5'(index_last) <= 5'd14;
  assign first_start = up_first ? {index_first, 3'd0} : index_last == 4'd15 ? 7'd127 : {index_last + 4'd1, 3'd6};
  assign second_start = index_up ? {index_last + 4'd1, 3'd0} : {index_first, 3'd6};

  // placement near the range ends, for eye centres and tracking corrections
  // The checks take place, the move by one unit interval takes base.
  logic [7:0] place;
  logic [7:0] base;
  logic       place_low;
  logic       place_high;
  logic       place_bad;
  logic [6:0] placed;

  // a tap lies above 127 - probe_taps when it reaches 128 with probe_taps added, and the checks of a move by one
  // unit interval add probe_taps + ui_taps the same way
  logic [7:0] clearance;
  logic       below_range;
  logic       above_range;
  logic       across_bad;

  assign clearance = 8'(probe_taps) + 8'(ui_taps);
  assign below_range = place < probe_low;
  assign above_range = 9'(place) + 9'(probe_taps) >= 9'd128;
  assign across_bad = below_range ? 9'(place) + 9'(clearance) >= 9'd128 : above_range && place < clearance;

  always_ff @(posedge clk) begin
    place_low <= below_range;
    place_high <= above_range;
    place_bad <= across_bad;
    placed <= below_range ? 7'(base + 8'(ui_taps)) : above_range ? 7'(base - 8'(ui_taps)) : 7'(place);
  end

  // training and tracking control
  typedef enum logic [4:0] {
    S_IDLE,
    S_LOAD,
    S_COARSE_FIRST,
    S_COARSE_LOOK,
    S_COARSE_NEXT,
    S_COARSE_END,
    S_FINE_FIRST,
    S_FINE_SECOND,
    S_FINE_LOOK,
    S_FINE_NEXT,
    S_CENTRE,
    S_CENTRE_MOVE,
    S_WORD_LOOK,
    S_WORD_CHECK,
    S_WORD_NEXT,
    S_TRAINED,
    S_TRACK,
    S_PROBE_LOOK,
    S_RETURN,
    S_DECIDE,
    S_ADJUST,
    S_AGES,
    S_JUMP_AGES,
    S_JUMP_LOOK,
    S_FAILED
  } control_t;

  control_t            control;
  logic                train;
  logic                trained;
  logic                pair_lost;
  logic                ahead;
  logic                side;
  logic [IN_PAIRS-1:0] probe_error;
  logic [IN_PAIRS-1:0] adjust;
  logic [IN_PAIRS-1:0] jump_up;
  logic [IN_PAIRS-1:0] jump_down;
  logic [IN_PAIRS-1:0] jumping;
  logic                tracking;
  logic                ages_request;
  logic                jump_later;
  logic [4:0]          aligned_age;

  // value placed: an eye centre, or one tap away from a failed probe side
  always_ff @(posedge clk) begin
    if (control == S_CENTRE) begin
      place <= centre;
      base <= centre;
    end else begin
      place <= side ? {1'b0, index_point} - 8'd1 : {1'b0, index_point} + 8'd1;
      base <= {1'b0, index_point};
    end
  end

  assign pair_tracking = {IN_PAIRS{tracking}} & pair_found;
  assign trained = control == S_TRAINED;

  always_ff @(posedge clk) begin
    if (rst) begin
      control <= S_IDLE;
      load <= 1'b0;
      move_request <= 1'b0;
      aim_point <= 1'b0;
      reload <= 1'b0;
      point_load <= '0;
      up_load <= '0;
      look_request <= 1'b0;
      coarse_clear <= 1'b0;
      coarse_update <= 1'b0;
      fine_update <= 1'b0;
      match_clear <= 1'b0;
      match_check <= 1'b0;
      eye_load <= '0;
      age_load <= '0;
      pair_lost <= 1'b0;
      tracking <= 1'b0;
      jump_up <= '0;
      jump_down <= '0;
      side <= 1'b0;
      search_age <= '0;
      jump_count <= '0;
    end else begin
      load <= 1'b0;
      move_request <= 1'b0;
      aim_point <= 1'b0;
      reload <= 1'b0;
      point_load <= '0;
      up_load <= '0;
      look_request <= 1'b0;
      coarse_clear <= 1'b0;
      coarse_update <= 1'b0;
      fine_update <= 1'b0;
      match_clear <= 1'b0;
      match_check <= 1'b0;
      eye_load <= '0;
      age_load <= '0;

      if (train) begin
        tracking <= 1'b0;
        pair_lost <= 1'b0;
        control <= S_LOAD;
      end else begin
        case (control)
          S_IDLE: ;

          // tap 0 and age 0 on every pair
          S_LOAD: begin
            load <= 1'b1;
            coarse_clear <= 1'b1;
            match_clear <= 1'b1;
            search_age <= '0;
            jump_up <= '0;
            jump_down <= '0;
            side <= 1'b0;
            coarse_index <= '0;
            control <= S_COARSE_FIRST;
          end

          S_COARSE_FIRST: begin
            move_request <= 1'b1;
            move_count <= 7'(COARSE_STEP - 1);
            step_mask <= '1;
            step_down <= 1'b0;
            step_own <= 1'b0;
            look_request <= 1'b1;
            look_words <= 4'(LOOK_WORDS);
            look_settle <= 4'(SCAN_SETTLE);
            control <= S_COARSE_LOOK;
          end

          // coarse scan at taps 7, 15 up to 127, the next step starting while the last words are still compared
          S_COARSE_LOOK: begin
            if (look_ahead && coarse_index != 4'd15) begin
              move_request <= 1'b1;
              move_count <= 7'(COARSE_STEP);
            end
            if (look_abort) begin
              control <= S_LOAD;
            end else if (look_done) begin
              coarse_update <= 1'b1;
              if (coarse_index == 4'd15)
                control <= S_COARSE_END;
              else
                control <= S_COARSE_NEXT;
            end
          end

          S_COARSE_NEXT: begin
            coarse_index <= coarse_index + 4'd1;
            look_request <= 1'b1;
            control <= S_COARSE_LOOK;
          end

          // a pair without any stable word restarts the scan, since no eye of 8 taps can fall between two points
          S_COARSE_END: begin
            index <= '0;
            stage <= '0;
            if (&record_found)
              control <= S_FINE_FIRST;
            else
              control <= S_LOAD;
          end

          // start of the first side and order of each pair, then the fine move, then the start of the second side
          S_FINE_FIRST: begin
            stage <= {2'b00, !stage[0]};
            if (stage[0]) begin
              point_load <= IN_PAIRS'(1) << index;
              up_load <= IN_PAIRS'(1) << index;
              up_value <= up_first;
              point_value <= first_start;
              if (index == 3'(IN_PAIRS - 1)) begin
                index <= '0;
                control <= S_FINE_SECOND;
              end else begin
                index <= index + 3'd1;
              end
            end
          end

          S_FINE_SECOND: begin
            stage <= {2'b00, !stage[0]};
            if (index == '0 && !stage[0]) begin
              aim_point <= 1'b1;
              reload <= 1'b1;
              step_mask <= '1;
              step_own <= 1'b1;
              fine_region <= 1'b0;
              fine_index <= '0;
              look_request <= 1'b1;
              ahead <= 1'b0;
            end
            if (stage[0]) begin
              point_load <= IN_PAIRS'(1) << index;
              point_value <= second_start;
              if (index == 3'(IN_PAIRS - 1)) begin
                control <= S_FINE_LOOK;
              end else begin
                index <= index + 3'd1;
              end
            end
          end

          // seven taps on the first side, then seven on the second, one tap apart
          S_FINE_LOOK: begin
            if (look_ahead && !ahead) begin
              ahead <= 1'b1;
              if (fine_index != 3'(FINE_TAPS - 1)) begin
                move_request <= 1'b1;
                move_count <= 7'd1;
              end else if (!fine_region) begin
                aim_point <= 1'b1;
              end
            end
            if (look_abort) begin
              control <= S_LOAD;
            end else if (look_done) begin
              fine_update <= 1'b1;
              if (fine_region && fine_index == 3'(FINE_TAPS - 1)) begin
                index <= '0;
                stage <= '0;
                control <= S_CENTRE;
              end else begin
                control <= S_FINE_NEXT;
              end
            end
          end

          S_FINE_NEXT: begin
            if (fine_index == 3'(FINE_TAPS - 1)) begin
              fine_region <= 1'b1;
              fine_index <= '0;
            end else begin
              fine_index <= fine_index + 3'd1;
            end
            look_request <= 1'b1;
            ahead <= 1'b0;
            control <= S_FINE_LOOK;
          end

          // centre of each eye, moved by one unit interval when it leaves no room for a probe
          S_CENTRE: begin
            stage <= stage + 3'd1;
            if (stage == 3'd4) begin
              stage <= '0;
              point_load <= IN_PAIRS'(1) << index;
              eye_load <= IN_PAIRS'(1) << index;
              eye_value <= width[7] ? 7'd127 : 7'(width);
              point_value <= placed;
              if (narrow || place_bad)
                control <= S_LOAD;
              else if (index == 3'(IN_PAIRS - 1))
                control <= S_CENTRE_MOVE;
              else
                index <= index + 3'd1;
            end
          end

          S_CENTRE_MOVE: begin
            aim_point <= 1'b1;
            step_mask <= '1;
            step_own <= 1'b0;
            search_age <= '0;
            look_request <= 1'b1;
            look_words <= 4'(WORD_WORDS);
            look_settle <= 4'(SETTLE);
            control <= S_WORD_LOOK;
          end

          // all pairs slip one bit at a time until word 0 and word 1 sit in place, the next age set as soon as
          // the last word of a look is in its register
          S_WORD_LOOK: begin
            if (look_take && !look_started)
              checked_age <= search_age;
            if (look_take && look_left == 4'd1 && search_age != 4'd13) begin
              search_age <= search_age + 4'd1;
              load_age <= 5'(search_age) + 5'd1;
              age_load <= '1;
              look_request <= 1'b1;
            end
            if (look_abort) begin
              control <= S_LOAD;
            end else if (look_done) begin
              match_check <= 1'b1;
              control <= S_WORD_CHECK;
            end
          end

          S_WORD_CHECK: control <= S_WORD_NEXT;

          S_WORD_NEXT: begin
            if (&pair_found)
              control <= S_TRAINED;
            else if (checked_age == 4'd13)
              control <= S_LOAD;
            else
              control <= S_WORD_LOOK;
          end

          // the frame side sets the ages and starts the tracking
          S_TRAINED: begin
            look_settle <= 4'(SETTLE);
            look_words <= 4'(LOOK_WORDS);
            index <= '0;
            if (ages_request)
              control <= S_AGES;
          end

          // the aligned ages, one pair per cycle
          S_AGES: begin
            load_age <= aligned_age;
            age_load <= IN_PAIRS'(1) << index;
            if (index == 3'(IN_PAIRS - 1)) begin
              tracking <= 1'b1;
              control <= S_TRACK;
            end else begin
              index <= index + 3'd1;
            end
          end

          // one probe side per gap, or a pending move of one unit interval to the points set in the decision
          S_TRACK: begin
            if (probe_start) begin
              if (|jump_up || |jump_down) begin
                jumping <= |jump_up ? jump_up : jump_down;
                jump_later <= !(|jump_up);
                if (|jump_up)
                  jump_up <= '0;
                else
                  jump_down <= '0;
                if (jump_count != '1)
                  jump_count <= jump_count + 8'd1;
                index <= '0;
                stage <= '0;
                control <= S_JUMP_AGES;
              end else begin
                look_request <= 1'b1;
                move_request <= 1'b1;
                move_count <= 7'(probe_taps);
                step_mask <= '1;
                step_down <= !side;
                control <= S_PROBE_LOOK;
              end
            end
          end

          S_PROBE_LOOK: begin
            if (look_abort || look_done) begin
              probe_error <= look_abort ? '0 : ~look_pattern;
              aim_point <= 1'b1;
              look_request <= !look_abort;
              if (look_abort)
                control <= S_TRACK;
              else
                control <= S_RETURN;
            end
          end

          S_RETURN: begin
            if (look_abort) begin
              control <= S_TRACK;
            end else if (look_done) begin
              index <= '0;
              stage <= '0;
              adjust <= '0;
              if (&look_pattern) begin
                control <= S_DECIDE;
              end else begin
                pair_lost <= 1'b1;
                control <= S_FAILED;
              end
            end
          end

          // a failed side moves the centre one tap away from it, or one unit interval at the next gap
          S_DECIDE: begin
            stage <= stage + 3'd1;
            if (stage == 3'd3) begin
              stage <= '0;
              if (probe_error[index]) begin
                point_load <= IN_PAIRS'(1) << index;
                point_value <= placed;
                if (place_low) begin
                  jump_up[index] <= 1'b1;
                  if (place_bad || index_age == 5'd0)
                    pair_lost <= 1'b1;
                end else if (place_high) begin
                  jump_down[index] <= 1'b1;
                  if (place_bad || index_age == 5'(MAX_AGE))
                    pair_lost <= 1'b1;
                end else begin
                  adjust[index] <= 1'b1;
                end
              end
              if (index == 3'(IN_PAIRS - 1)) begin
                side <= !side;
                control <= S_ADJUST;
              end else begin
                index <= index + 3'd1;
              end
            end
          end

          S_ADJUST: begin
            if (pair_lost) begin
              control <= S_FAILED;
            end else begin
              aim_point <= 1'b1;
              step_mask <= adjust;
              control <= S_TRACK;
            end
          end

          // more delay shows every bit one position later, so the age of a pair moved up drops by one
          S_JUMP_AGES: begin
            stage <= {2'b00, !stage[0]};
            if (stage[0]) begin
              if (jumping[index]) begin
                load_age <= jump_later ? index_age + 5'd1 : index_age - 5'd1;
                age_load <= IN_PAIRS'(1) << index;
              end
              if (index == 3'(IN_PAIRS - 1)) begin
                aim_point <= 1'b1;
                step_mask <= jumping;
                look_request <= 1'b1;
                control <= S_JUMP_LOOK;
              end else begin
                index <= index + 3'd1;
              end
            end
          end

          S_JUMP_LOOK: begin
            if (look_abort) begin
              control <= S_TRACK;
            end else if (look_done) begin
              if ((look_pattern & jumping) != jumping) begin
                pair_lost <= 1'b1;
                control <= S_FAILED;
              end else begin
                control <= S_TRACK;
              end
            end
          end

          S_FAILED: begin
            tracking <= 1'b0;
          end

          default: control <= S_IDLE;
        endcase
      end
    end
  end

  // relative ages of the pairs against pair 0, one pair per cycle
  // An offset is kept as the pair's age less that of pair 0, plus 7 (0 to 13), so the pattern period turns the
  // difference into a sum modulo 14 and every choice below works on 3- and 4-bit values.
  logic [2:0] age_index;
  logic [3:0] index_match;
  logic [3:0] rotation;
  logic [4:0] sum;
  logic [3:0] circular;
  logic [2:0] earliest;
  logic [3:0] latest;
  logic       base_ok;
  logic       flip;

  logic       fetched_valid;
  logic [3:0] circular_offset;
  logic       circular_valid;

  // The pattern repeats every 14 bits, so a pair is placed from 6 bits before to 7 bits after pair 0. The range
  // holds for the skew at the pins plus the distance between the pair's sampling point and that of pair 0.
  assign rotation = match_age[0] <= 4'd7 ? 4'd7 - match_age[0] : 4'(5'd21 - 5'(match_age[0]));
  assign sum = 5'(index_match) + 5'(rotation);
  assign circular = sum >= 5'd14 ? 4'(sum - 5'd14) : 4'(sum);

  always_ff @(posedge clk) begin
    // kept after the ages state, since the aligned ages are loaded from these once the link locks
    if (state == TRAIN) begin
      age_index <= '0;
      fetched_valid <= 1'b0;
      circular_valid <= 1'b0;
      earliest <= 3'd7;
      latest <= 4'd7;
    end else if (state == AGES) begin
      if (age_index < 3'(IN_PAIRS))
        age_index <= age_index + 3'd1;
      fetched_valid <= age_index < 3'(IN_PAIRS);
      index_match <= match_age[0];
      for (int pair = 1; pair < IN_PAIRS; pair++)
        if (age_index == 3'(pair))
          index_match <= match_age[pair];

      circular_valid <= fetched_valid;
      circular_offset <= circular;

      if (circular_valid) begin
        if (circular_offset < 4'(earliest))
          earliest <= 3'(circular_offset);
        if (circular_offset > latest)
          latest <= circular_offset;
      end
    end
  end

  // the youngest age of pair 0 that keeps every pair AGE_MARGIN bits clear of the range ends
  logic [2:0] start;
  logic [3:0] reach;
  logic [1:0] words;
  logic [4:0] chosen;

  assign reach = 4'(start) + 4'(earliest);

  always_ff @(posedge clk) begin
    start <= match_age[0] >= 4'd7 ? 3'(match_age[0] - 4'd7) : 3'(match_age[0]);
    words <= reach >= 4'(AGE_MARGIN + 7) ? 2'd0 : reach >= 4'(AGE_MARGIN) ? 2'd1 : 2'd2;
    chosen <= 5'(start) + (reach >= 4'(AGE_MARGIN + 7) ? 5'd0 : reach >= 4'(AGE_MARGIN) ? 5'd7 : 5'd14);
  end

  assign aligned_age = 5'(chosen + 5'(record_offset[0]) - 5'd7);

  // an odd number of words between the found and chosen ages moves the strobe by one word
  always_ff @(posedge clk) begin
    flip <= words == 2'd1 ? match_age[0] < 4'd7 : match_age[0] >= 4'd7;
    base_ok <= 6'(chosen) + 6'(latest) <= 6'(MAX_AGE - AGE_MARGIN + 7);
  end

  // record turns: the updates after each look, the pairs handled by the control, and the offsets
  // After the last look of the coarse scan and of the fine scan, the update waits for the turns of the step
  // that reads the record next, and the head is read with the update applied, so that step starts at once.
  logic update_last;
  logic update_step;
  logic offset_write;
  logic turn;
  logic held_stable_head;
  logic held_same_head;
  logic held_pass_head;

  assign update_last = fine_update ? fine_region && fine_index == 3'(FINE_TAPS - 1) : coarse_index == 4'd15;
  assign update_step = update_pending && update_alone;
  assign offset_write = state == AGES && circular_valid;
  assign held_stable_head = held_stable[update_pair];
  assign held_same_head = held_same[update_pair];
  assign held_pass_head = held_pass[update_pair];

  always_ff @(posedge clk) begin
    if (rst || coarse_clear) begin
      update_pending <= 1'b0;
      update_pair <= '0;
    end else if (coarse_update || fine_update) begin
      update_pending <= 1'b1;
      update_alone <= !update_last;
      update_coarse <= coarse_update;
      update_pair <= '0;
    end else if (turn && update_pending) begin
      update_pending <= update_pair != 3'(IN_PAIRS - 1);
      update_pair <= update_pair + 3'd1;
    end
    if (coarse_update || fine_update) begin
      held_stable <= look_stable;
      held_same <= look_same;
      held_pass <= fine_pass;
      held_index <= coarse_index;
      held_region <= fine_region;
    end
  end

  logic       stage_odd;
  logic       loop_turn;
  logic       write_up;
  logic       write_point;
  logic       write_age;
  logic [6:0] point_next;
  logic [4:0] age_next;

  assign stage_odd = stage[0];

  always_comb begin
    loop_turn = 1'b0;
    write_up = 1'b0;
    write_point = 1'b0;
    write_age = 1'b0;
    point_next = placed;
    age_next = aligned_age;
    if (!train) begin
      case (control)
        S_FINE_FIRST: begin
          loop_turn = stage_odd;
          write_up = 1'b1;
          write_point = 1'b1;
          point_next = first_start;
        end
        S_FINE_SECOND: begin
          loop_turn = stage_odd;
          write_point = 1'b1;
          point_next = second_start;
        end
        S_CENTRE: begin
          loop_turn = stage == 3'd4;
          write_point = 1'b1;
        end
        S_DECIDE: begin
          loop_turn = stage == 3'd3;
          write_point = probe_error[index];
        end
        S_JUMP_AGES: begin
          loop_turn = stage_odd;
          write_age = jumping[index];
          age_next = jump_later ? index_age + 5'd1 : index_age - 5'd1;
        end
        S_AGES: begin
          loop_turn = 1'b1;
          write_age = 1'b1;
        end
        default: ;
      endcase
    end
  end

  assign turn = update_step || loop_turn || offset_write;

  // the coarse run and the fine counts of the pair at the head
  logic [4:0] head_run;
  logic [3:0] head_start;
  logic [4:0] head_best;
  logic       head_found;
  logic       head_broken;
  logic [4:0] head_grown;
  logic       head_same;
  logic       head_better;

  assign head_same = held_stable_head && record_run[0] != 5'd0 && held_same_head;
  assign head_grown = head_same ? record_run[0] + 5'd1 : 5'(held_stable_head);
  assign head_better = head_grown > record_best[0];

  logic coarse_step;
  logic coarse_better;
  logic fine_first_step;
  logic fine_second_step;

  assign coarse_step = update_pending && update_coarse;
  assign coarse_better = coarse_step && head_better;
  assign fine_first_step = update_pending && !update_coarse && !held_region;
  assign fine_second_step = update_pending && !update_coarse && held_region;

  assign head_run = coarse_step ? head_grown : record_run[0];
  assign head_start = coarse_step && !head_same ? held_index : record_start[0];
  assign head_best = coarse_better ? head_grown : record_best[0];
  assign head_first = coarse_better ? (head_same ? record_start[0] : held_index) : record_first[0];
  assign head_last = coarse_better ? held_index : record_last[0];
  assign head_found = record_found[0] || (coarse_step && held_stable_head);
  assign best_load = coarse_better && turn ? IN_PAIRS'(1) << update_pair : '0;

  assign head_count_first = !fine_first_step ? record_count_first[0] :
                            held_pass_head ? record_count_first[0] + 3'd1 : 3'd0;
  assign head_count_second = fine_second_step && held_pass_head && !record_broken[0] ?
                             record_count_second[0] + 3'd1 : record_count_second[0];
  assign head_broken = record_broken[0] || (fine_second_step && !held_pass_head);

  logic       tail_up;
  logic [6:0] tail_point;
  logic [3:0] tail_offset;
  logic [4:0] tail_age;

  assign tail_up = write_up ? up_first : record_up[0];
  assign tail_point = write_point ? point_next : record_point[0];
  assign tail_offset = offset_write ? circular_offset : record_offset[0];
  assign tail_age = write_age ? age_next : record_age[0];

  always_ff @(posedge clk) begin
    if (turn) begin
      for (int entry = 0; entry < IN_PAIRS - 1; entry++) begin
        record_run[entry] <= record_run[entry + 1];
        record_start[entry] <= record_start[entry + 1];
        record_best[entry] <= record_best[entry + 1];
        record_first[entry] <= record_first[entry + 1];
        record_last[entry] <= record_last[entry + 1];
        record_found[entry] <= record_found[entry + 1];
        record_count_first[entry] <= record_count_first[entry + 1];
        record_count_second[entry] <= record_count_second[entry + 1];
        record_broken[entry] <= record_broken[entry + 1];
        record_up[entry] <= record_up[entry + 1];
        record_point[entry] <= record_point[entry + 1];
        record_offset[entry] <= record_offset[entry + 1];
        record_age[entry] <= record_age[entry + 1];
      end
      record_run[IN_PAIRS - 1] <= head_run;
      record_start[IN_PAIRS - 1] <= head_start;
      record_best[IN_PAIRS - 1] <= head_best;
      record_first[IN_PAIRS - 1] <= head_first;
      record_last[IN_PAIRS - 1] <= head_last;
      record_found[IN_PAIRS - 1] <= head_found;
      record_count_first[IN_PAIRS - 1] <= head_count_first;
      record_count_second[IN_PAIRS - 1] <= head_count_second;
      record_broken[IN_PAIRS - 1] <= head_broken;
      record_up[IN_PAIRS - 1] <= tail_up;
      record_point[IN_PAIRS - 1] <= tail_point;
      record_offset[IN_PAIRS - 1] <= tail_offset;
      record_age[IN_PAIRS - 1] <= tail_age;
    end
    if (coarse_clear) begin
      record_run <= '0;
      record_best <= '0;
      record_found <= '0;
      record_count_first <= '0;
      record_count_second <= '0;
      record_broken <= '0;
    end
  end

  // frame assembly
  logic [IN_FRAME_BITS-1:0] frame;

  for (genvar pair = 0; pair < IN_PAIRS; pair++) begin : frame_words
    assign frame[IN_FRAME_BITS - 1 - 7 * pair -: 7] = crossing_word[pair][13:7];
    assign frame[IN_FRAME_BITS / 2 - 1 - 7 * pair -: 7] = crossing_word[pair][6:0];
  end

  logic       all_training;
  logic [7:0] crc;
  logic       crc_ok;
  logic [3:0] field;

  assign all_training = &is_training;
  assign field = frame[11:8];

  // the CRC is linear, so each bit is a fixed parity of frame bits, which keeps the tree shallow
  typedef logic [IN_FRAME_BITS-9:0] crc_mask_t;

  function automatic logic [7:0] crc_of(input crc_mask_t data, input logic [7:0] initial_value);
    logic [7:0] value;
    value = initial_value;
    for (int b = IN_FRAME_BITS - 9; b >= 0; b--)
      value = crc8_step(value, data[b]);
    return value;
  endfunction

  // the frame bits that feed CRC bit k
  function automatic crc_mask_t crc_mask(input logic [2:0] k);
    crc_mask_t  mask;
    logic [7:0] column;
    for (int b = 0; b < IN_FRAME_BITS - 8; b++) begin
      column = crc_of(crc_mask_t'(1) << b, 8'h00);
      mask[b] = column[k];
    end
    return mask;
  endfunction

  localparam logic [7:0] CRC_EMPTY = crc_of('0, CRC_INIT);

  for (genvar k = 0; k < 8; k++) begin : crc_bits
    localparam crc_mask_t MASK = crc_mask(3'(k));

    assign crc[k] = CRC_EMPTY[k] ^ ^(frame[IN_FRAME_BITS - 1:8] & MASK);
  end

  assign crc_ok = crc == frame[7:0];

  // the write takes the checks as they come, everything else one cycle later
  logic [11:0] expected;
  logic        expected_gap;
  logic        crossing_ok;

  assign expected_gap = expected >= 12'(GAP_FIRST);
  assign crossing_ok = field == expected[3:0];

  // 12-bit crossing from the 4-bit field, nearest to the local view, registered with the checks
  logic [3:0]  delta;
  logic [12:0] nearest;
  logic [11:0] extended;

  assign delta = field - view_bx[3:0];
  assign nearest = {1'b0, view_bx} + {{9{delta[3]}}, delta};
  assign extended = 12'(nearest[12] ? nearest + 13'(ORBIT_LENGTH) :
                        nearest >= 13'(ORBIT_LENGTH) ? nearest - 13'(ORBIT_LENGTH) : nearest);

  logic        checked_valid;
  logic        checked_data;
  logic        checked_crc;
  logic        checked_crossing;
  logic        checked_window;
  logic        checked_training;
  logic        checked_settled;
  logic        checked_gap;
  logic [11:0] checked_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked_valid <= 1'b0;
      checked_data <= 1'b0;
    end else begin
      checked_valid <= frame_valid;
      checked_data <= wr_en;
      checked_crc <= crc_ok;
      checked_crossing <= crossing_ok;
      checked_window <= window;
      checked_training <= all_training;
      checked_settled <= tracking && quiet >= 4'(SETTLE);
      checked_gap <= expected_gap;
      checked_count <= extended;
    end
  end

  logic [3:0]  settle;
  logic [11:0] expected_next;
  logic [3:0]  good_run;
  logic [3:0]  crc_run;
  logic [3:0]  crossing_run;
  logic        checked;
  logic        retrain;

  assign expected_next = expected == 12'(LAST_BX) ? 12'd0 : expected + 12'd1;
  assign checked = checked_valid && !checked_window && !checked_gap;
  assign retrain = pair_lost ||
                   (crc_error_limit != 4'd0 && crc_run >= crc_error_limit) ||
                   (crossing_error_limit != 4'd0 && crossing_run >= crossing_error_limit);
  assign aligned = state == ALIGNED;
  assign link_state = state;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      train <= 1'b0;
      ages_request <= 1'b0;
      strobe_parity <= 1'b0;
      expected <= '0;
      good_run <= '0;
      crc_run <= '0;
      crossing_run <= '0;
      settle <= '0;
      retrain_count <= '0;
    end else begin
      train <= 1'b0;
      ages_request <= 1'b0;

      if (state >= LOCK && retrain) begin
        train <= 1'b1;
        state <= TRAIN;
        if (retrain_count != '1)
          retrain_count <= retrain_count + 8'd1;
      end else begin
        case (state)
          IDLE: begin
            if (valid_sync[1]) begin
              train <= 1'b1;
              state <= TRAIN;
            end
          end

          TRAIN: begin
            crc_run <= '0;
            crossing_run <= '0;
            settle <= '0;
            if (trained && !train)
              state <= AGES;
          end

          // eight cycles for the offsets, four for the base
          AGES: begin
            settle <= settle + 4'd1;
            if (settle == 4'd15) begin
              if (base_ok) begin
                ages_request <= 1'b1;
                strobe_parity <= strobe_parity ^ flip;
                state <= LOCK;
              end else begin
                train <= 1'b1;
                state <= TRAIN;
                if (retrain_count != '1)
                  retrain_count <= retrain_count + 8'd1;
              end
            end
          end

          // first data frame after the gap and after the aligned ages have settled sets the frame count
          LOCK: begin
            if (checked_valid && !checked_window && !checked_training && checked_settled) begin
              if (checked_crc) begin
                expected <= checked_count == 12'(LAST_BX) ? 12'd0 : checked_count + 12'd1;
                good_run <= 4'd1;
                crc_run <= '0;
                state <= CONFIRM;
              end else begin
                crc_run <= crc_run + 4'd1;
              end
            end
          end

          CONFIRM: begin
            if (checked_valid) begin
              expected <= expected_next;
              if (checked) begin
                if (checked_crc && checked_crossing) begin
                  good_run <= good_run + 4'd1;
                  if (good_run + 4'd1 >= lock_frames)
                    state <= ALIGNED;
                end else begin
                  if (!checked_crc)
                    crc_run <= crc_run + 4'd1;
                  state <= LOCK;
                end
              end
            end
          end

          ALIGNED: begin
            if (checked_valid) begin
              expected <= expected_next;
              if (checked) begin
                crc_run <= checked_crc ? 4'd0 : crc_run + 4'd1;
                if (checked_crc)
                  crossing_run <= checked_crossing ? 4'd0 : crossing_run + 4'd1;
              end
            end
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

  // buffer write, straight from the crossing words
  // The stubs of an error entry are written as received, since the buffer never reads them out.
  assign wr_en = state == ALIGNED && frame_valid && !expected_gap;
  assign wr_crossing = expected;
  assign wr_error = !crc_ok || !crossing_ok || window;
  assign wr_stubs = frame[IN_FRAME_BITS - 1 -: 72];

  // error counters
  // A frame counts as one kind of error at most, so the three counters share one incrementer.
  logic [15:0] count_value;
  logic [15:0] count_next;
  logic        count_room;

  assign count_value = checked_window ? window_error_count : checked_crc ? crossing_error_count : crc_error_count;
  assign count_next = count_value + 16'd1;
  assign count_room = checked_data && count_value != '1;

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_error_count <= '0;
      crossing_error_count <= '0;
      window_error_count <= '0;
    end else if (count_room) begin
      if (!checked_window && !checked_crc)
        crc_error_count <= count_next;
      if (!checked_window && checked_crc && !checked_crossing)
        crossing_error_count <= count_next;
      if (checked_window)
        window_error_count <= count_next;
    end
  end

  // spy port
  always_ff @(posedge clk) begin
    if (rst) begin
      spy_valid <= 1'b0;
    end else begin
      spy_valid <= frame_valid;
      spy_frame <= frame;
      spy_crossing <= expected;
      spy_flags <= {aligned, window, expected_gap, all_training, !crc_ok, !crossing_ok};
    end
  end

endmodule
