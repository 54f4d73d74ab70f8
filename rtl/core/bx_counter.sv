module bx_counter
  import tf_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic ref_clk,
  input  logic ref_rst,
  input  logic bc0,
  input  logic resync,

  input  logic arm,

  input  logic [11:0]                 bc0_preset,
  input  logic [6:0]                  read_offset,
  input  logic [NUM_LINKS-1:0][7:0]   arrival_offset,

  output logic [11:0]          bx,
  output logic [1:0]           phase,
  output logic                 bx_valid,
  output logic                 armed,

  output logic                 read_valid,
  output logic [11:0]          read_bx,
  output logic [1:0]           read_phase,

  output logic [NUM_LINKS-1:0] gap_window,
  output logic                 counter_moved,
  output logic [3:0]           moved_by,

  output logic                 bc0_mismatch,
  output logic                 bc0_mismatch_event,
  output logic [15:0]          bc0_mismatch_count,
  output logic [15:0]          bc0_missing_count,
  output logic [15:0]          resync_count,
  output logic                 busy,
  output logic                 recovery_request,
  output logic                 phase_error,
  output logic                 resync_seen
);

  localparam int LAST_BX = ORBIT_LENGTH - 1;

  // samplers on the crossing reference
  // The pins are taken on the falling edge, half a crossing away from the edge on which their
  // source changes them, and passed to the rising edge that used to sample them directly.
  logic bc0_fall;
  logic resync_fall;
  logic bc0_ref;
  logic resync_ref;

  always_ff @(negedge ref_clk) begin
    bc0_fall <= bc0;
    resync_fall <= resync;
  end

  always_ff @(posedge ref_clk) begin
    if (ref_rst) begin
      bc0_ref <= 1'b0;
      resync_ref <= 1'b0;
    end else begin
      bc0_ref <= bc0_fall;
      resync_ref <= resync_fall;
    end
  end

  // the phase toggle has no reset, so an asynchronous reset of this domain cannot move the core phase
  /* verilator lint_off PROCASSINIT */
  logic tick_ref = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge ref_clk)
    tick_ref <= ~tick_ref;

  // fixed-phase capture: launched at 0 ns, taken by the core edge at 8.33 ns
  logic bc0_core;
  logic resync_core;
  logic tick_core;
  logic tick_last;
  logic marker;

  always_ff @(posedge clk) begin
    bc0_core <= bc0_ref;
    resync_core <= resync_ref;
    tick_core <= tick_ref;
    tick_last <= tick_core;
  end

  assign marker = tick_core ^ tick_last;

  // bc0 marks the crossing before the edge that sampled it, so the marker crossing is preset + 1
  logic [11:0] bc0_crossing;

  assign bc0_crossing = bc0_preset >= 12'(LAST_BX) ? 12'd0 : bc0_preset + 12'd1;

  logic bc0_seen;
  logic bc0_load;
  logic bc0_match;

  assign bc0_seen = marker && bc0_core;
  assign bc0_load = bc0_seen && armed;
  assign bc0_match = bx == bc0_crossing;

  // counter and phase
  logic [11:0] bx_next;
  logic [1:0]  phase_next;

  always_comb begin
    bx_next = bx;
    if (marker)
      phase_next = 2'd2;
    else if (phase == 2'd2)
      phase_next = 2'd0;
    else
      phase_next = phase + 2'd1;

    if (bc0_load)
      bx_next = bc0_crossing;
    else if (phase == 2'd2 && !marker)
      bx_next = bx == 12'(LAST_BX) ? 12'd0 : bx + 12'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bx <= '0;
      phase <= '0;
      bx_valid <= 1'b0;
    end else begin
      bx <= bx_next;
      phase <= phase_next;
      if (bc0_load)
        bx_valid <= 1'b1;
    end
  end

  // counter kept through a core reset
  // It runs on from the marker while the core is held, so that the first load after the release
  // moves the counter set before the reset, windows and slacks with it, as a load in running does.
  // A marker out of its phase or a missing one ends it for the next core reset, because the count
  // no longer names the crossing of before. A set counter equals the copy and is always compared.
  /* verilator lint_off PROCASSINIT */
  logic [11:0] kept_bx = '0;
  logic [1:0]  kept_phase = '0;
  logic        kept_valid = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [11:0] kept_bx_next;
  logic        kept_load;
  logic        kept_match;

  assign kept_load = bc0_load && !rst;
  assign kept_match = kept_bx == bc0_crossing;

  always_comb begin
    kept_bx_next = kept_bx;
    if (kept_load)
      kept_bx_next = bc0_crossing;
    else if (kept_phase == 2'd2 && !marker)
      kept_bx_next = kept_bx == 12'(LAST_BX) ? 12'd0 : kept_bx + 12'd1;
  end

  always_ff @(posedge clk) begin
    kept_bx <= kept_bx_next;
    if (marker)
      kept_phase <= 2'd2;
    else
      kept_phase <= kept_phase == 2'd2 ? 2'd0 : kept_phase + 2'd1;
    if (kept_load)
      kept_valid <= 1'b1;
    else if (marker != (kept_phase == 2'd1))
      kept_valid <= 1'b0;
  end

  // arming, comparison and recovery request
  logic [1:0] mismatch_run;
  logic       phased;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
      bc0_mismatch <= 1'b0;
      bc0_mismatch_event <= 1'b0;
      bc0_mismatch_count <= '0;
      bc0_missing_count <= '0;
      resync_count <= '0;
      mismatch_run <= '0;
      recovery_request <= 1'b0;
      phase_error <= 1'b0;
      phased <= 1'b0;
      resync_seen <= 1'b0;
    end else begin
      resync_seen <= marker && resync_core;
      if (marker && resync_core && resync_count != '1)
        resync_count <= resync_count + 16'd1;

      // mismatch event, from the marker of its bc0 to the next one
      if (marker)
        bc0_mismatch_event <= 1'b0;

      if (marker)
        phased <= 1'b1;
      if (marker && phased && phase != 2'd1)
        phase_error <= 1'b1;

      if (arm) begin
        armed <= 1'b1;
        bc0_mismatch <= 1'b0;
        mismatch_run <= '0;
        recovery_request <= 1'b0;
      end else if (marker && resync_core) begin
        armed <= 1'b1;
      end else if (bc0_load) begin
        armed <= 1'b0;
        bc0_mismatch <= 1'b0;
        mismatch_run <= '0;
      end else if (bc0_seen && bx_valid) begin
        if (bc0_match) begin
          bc0_mismatch <= 1'b0;
          mismatch_run <= '0;
        end else begin
          bc0_mismatch <= 1'b1;
          bc0_mismatch_event <= 1'b1;
          if (bc0_mismatch_count != '1)
            bc0_mismatch_count <= bc0_mismatch_count + 16'd1;
          if (mismatch_run != 2'd2)
            mismatch_run <= mismatch_run + 2'd1;
          if (mismatch_run == 2'd1)
            recovery_request <= 1'b1;
        end
      end

      if (marker && !bc0_core && bx_valid && !armed && bc0_match && bc0_missing_count != '1)
        bc0_missing_count <= bc0_missing_count + 16'd1;
    end
  end

  assign busy = !bx_valid || bc0_mismatch || recovery_request;

  // read offset as whole crossings and cycles, one cycle less because the read is registered
  // from the counter, so an offset of 0 acts as 1
  // x * 43 / 128 equals x / 3 for every x below 128
  function automatic logic [7:0] split_offset(input logic [6:0] cycles);
    logic [6:0] earlier;
    logic [5:0] crossings;
    earlier = cycles == 7'd0 ? 7'd0 : cycles - 7'd1;
    crossings = 6'(({1'b0, earlier, 5'd0} + {3'd0, earlier, 3'd0} + {5'd0, earlier, 1'b0} + {7'd0, earlier}) >> 7);
    return {crossings, 2'(earlier - {crossings, 1'b0} - {1'b0, crossings})};
  endfunction

  logic [5:0]  read_crossings;
  logic [1:0]  read_cycles;
  logic [6:0]  read_less [2];
  logic [11:0] read_more [2];

  always_ff @(posedge clk) begin
    {read_crossings, read_cycles} <= split_offset(read_offset);
    for (int borrow = 0; borrow < 2; borrow++) begin
      read_less[borrow] <= 7'(read_crossings) + 7'(borrow);
      read_more[borrow] <= 12'(ORBIT_LENGTH) - 12'(read_crossings) - 12'(borrow);
    end
  end

  // read schedule, read_offset core cycles behind the counter
  // A bc0 load that agrees with the counter keeps read_valid, so a resync loses no read.
  logic read_borrow;

  assign read_borrow = phase < read_cycles;

  // move of a set counter, in crossings modulo one buffer lap
  // The move is taken the short way round the orbit, and an orbit is 12 crossings modulo 16, so a move
  // across the orbit wrap gets 4 or 12 more. The kept counter equals the counter while it is set.
  logic               counter_moves;
  logic signed [12:0] move_plain;
  logic [3:0]         move_wrap;

  assign counter_moves = (bx_valid || kept_valid) && kept_load && !kept_match;
  assign move_plain = 13'(bc0_crossing) - 13'(kept_bx);

  always_comb begin
    if (move_plain > 13'sd1781)
      move_wrap = 4'd4;
    else if (move_plain < -13'sd1782)
      move_wrap = 4'd12;
    else
      move_wrap = 4'd0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      counter_moved <= 1'b0;
    else
      counter_moved <= counter_moves;
    moved_by <= 4'(move_plain) + move_wrap;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_bx <= '0;
      read_phase <= '0;
    end else begin
      read_valid <= bx_valid && !(bc0_load && !bc0_match);
      read_phase <= read_borrow ? phase + 2'd3 - read_cycles : phase - read_cycles;
      if (bx >= 12'(read_less[read_borrow]))
        read_bx <= bx - 12'(read_less[read_borrow]);
      else
        read_bx <= bx + read_more[read_borrow];
    end
  end

  // gap window of each link, arrival_offset core cycles behind the counter, ahead of it where negative
  // The offset is taken WINDOW_LEAD crossings ahead and the lead is taken off the bounds, so that
  // every offset from -35 to 127 splits into whole crossings and cycles without a sign.
  localparam int WINDOW_LEAD = 12;

  // x * 171 / 512 equals x / 3 for every x below 256
  function automatic logic [8:0] split_window(input logic signed [7:0] cycles);
    logic [7:0]  earlier;
    logic [15:0] scaled;
    logic [6:0]  crossings;
    earlier = 8'(int'(cycles) - 1 + 3 * WINDOW_LEAD);
    scaled = {1'b0, earlier, 7'd0} + {3'd0, earlier, 5'd0} + {5'd0, earlier, 3'd0} + {7'd0, earlier, 1'b0} + {8'd0, earlier};
    crossings = 7'(scaled >> 9);
    return {crossings, 2'(earlier - 8'(crossings) - 8'(crossings) - 8'(crossings))};
  endfunction

  logic [NUM_LINKS-1:0][7:0]  arrival_taken;
  logic [NUM_LINKS-1:0][6:0]  arrival_crossings;
  logic [NUM_LINKS-1:0][1:0]  arrival_cycles;
  logic [NUM_LINKS-1:0][11:0] gap_from [2];
  logic [NUM_LINKS-1:0][11:0] gap_until [2];
  logic [NUM_LINKS-1:0]       gap_wraps [2];

  always_ff @(posedge clk) begin
    arrival_taken <= arrival_offset;
    for (int link = 0; link < NUM_LINKS; link++) begin
      {arrival_crossings[link], arrival_cycles[link]} <= split_window(arrival_taken[link]);
      for (int borrow = 0; borrow < 2; borrow++) begin
        gap_from[borrow][link] <= 12'(GAP_FIRST) + 12'(arrival_crossings[link]) + 12'(borrow) - 12'(WINDOW_LEAD);
        gap_wraps[borrow][link] <= int'(arrival_crossings[link]) + borrow >= WINDOW_LEAD;
        if (int'(arrival_crossings[link]) + borrow >= WINDOW_LEAD)
          gap_until[borrow][link] <= 12'(arrival_crossings[link]) + 12'(borrow) - 12'(WINDOW_LEAD);
        else
          gap_until[borrow][link] <= 12'(ORBIT_LENGTH) + 12'(arrival_crossings[link]) + 12'(borrow) - 12'(WINDOW_LEAD);
      end
    end
  end

  // The top level moves each offset with the counter, and the moved offset reaches the bounds above
  // WINDOW_HOLD cycles after the load, so until then the windows go on from the counter as it ran before
  // the load, the kept counter after a core reset. A window then stays in place at any orbit position
  // of the load.
  localparam int WINDOW_HOLD = 5;

  logic [11:0] window_bx;
  logic [11:0] window_bx_next;
  logic [2:0]  window_hold;

  always_comb begin
    window_bx_next = window_bx;
    if (kept_phase == 2'd2 && !marker)
      window_bx_next = window_bx == 12'(LAST_BX) ? 12'd0 : window_bx + 12'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_bx <= kept_bx_next;
      window_hold <= '0;
    end else if (counter_moves) begin
      window_bx <= window_bx_next;
      window_hold <= 3'(WINDOW_HOLD - 1);
    end else if (window_hold != '0) begin
      window_bx <= window_bx_next;
      window_hold <= window_hold - 3'd1;
    end else begin
      window_bx <= kept_bx_next;
    end
  end

  // a window behind the counter wraps from the end of the orbit into its start
  always_ff @(posedge clk) begin
    if (rst) begin
      gap_window <= '0;
    end else begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        if (phase < arrival_cycles[link]) begin
          if (gap_wraps[1][link])
            gap_window[link] <= bx_valid && (window_bx >= gap_from[1][link] || window_bx < gap_until[1][link]);
          else
            gap_window[link] <= bx_valid && window_bx >= gap_from[1][link] && window_bx < gap_until[1][link];
        end else begin
          if (gap_wraps[0][link])
            gap_window[link] <= bx_valid && (window_bx >= gap_from[0][link] || window_bx < gap_until[0][link]);
          else
            gap_window[link] <= bx_valid && window_bx >= gap_from[0][link] && window_bx < gap_until[0][link];
        end
      end
    end
  end

endmodule
