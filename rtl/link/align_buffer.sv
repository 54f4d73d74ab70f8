module align_buffer
  import tf_pkg::*;
(
  input  logic                          wr_clk,
  input  logic                          wr_rst,
  input  logic                          wr_en,
  input  logic [11:0]                   wr_crossing,
  input  logic                          wr_error,
  input  logic [71:0]                   wr_stubs,

  input  logic                          clk,
  input  logic                          rst,
  input  logic                          link_aligned,
  input  logic                          read_valid,
  input  logic [11:0]                   read_bx,
  input  logic [1:0]                    read_phase,
  input  logic                          counter_moved,
  input  logic [3:0]                    moved_by,
  input  logic [2:0]                    slack_margin,
  input  logic [5:0]                    slack_low,
  input  logic [5:0]                    slack_high,

  output logic                          strobe,
  output logic [11:0]                   bx,
  output stub_t [STUBS_PER_LINK-1:0]    stubs,
  output logic                          late,
  output logic                          error,
  output logic                          gap,
  output logic                          gap_write,

  output logic                          aligned,
  output logic [5:0]                    slack,
  output logic [5:0]                    slack_recorded,
  output logic                          slack_valid,
  output logic                          slack_in_window,
  output logic [5:0]                    offset_slack,
  output logic                          offset_valid,
  output logic [15:0]                   late_count,
  output logic [15:0]                   error_entry_count,
  output logic [15:0]                   gap_write_count,
  output logic [15:0]                   slack_error_count
);

  localparam int SLOTS = 16;

  // stubs in block RAM, crossing number and error bit in LUT RAM so that the read can check them in its own cycle
  (* ram_style = "block" *) logic [71:0] entries [SLOTS];
  (* ram_style = "distributed" *) logic [12:0] marks [SLOTS];

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      entries[slot] = '0;
      marks[slot] = '0;
    end
  end

  // nothing is written while the write side is in reset
  always_ff @(posedge wr_clk) begin
    if (wr_en && !wr_rst) begin
      entries[wr_crossing[3:0]] <= wr_stubs;
      marks[wr_crossing[3:0]] <= {wr_error, wr_crossing};
    end
  end

  // one written toggle per slot, flipped with the write
  logic [SLOTS-1:0] written;

  always_ff @(posedge wr_clk) begin
    if (wr_rst)
      written <= '0;
    else if (wr_en)
      written[wr_crossing[3:0]] <= !written[wr_crossing[3:0]];
  end

  (* async_reg = "true" *) logic [SLOTS-1:0] written_meta;
  (* async_reg = "true" *) logic [SLOTS-1:0] written_sync;
  (* async_reg = "true" *) logic [1:0]       aligned_sync;
  logic [SLOTS-1:0] written_last;

  // the flags below take every change of a toggle as an arrival, so the chain starts equal
  initial begin
    written = '0;
    written_meta = '0;
    written_sync = '0;
    written_last = '0;
  end

  always_ff @(posedge clk) begin
    written_meta <= written;
    written_sync <= written_meta;
    written_last <= written_sync;
    aligned_sync <= {aligned_sync[0], link_aligned};
  end

  assign aligned = aligned_sync[1];

  // arrivals since the last read of each slot
  // The flags follow the written toggles through a core reset, so the first read after a release
  // finds every entry that arrived while the reads were stopped. An entry that no read has taken
  // within QUIET_CYCLES of the last arrival on the link is older than any slack, and is dropped.
  localparam int QUIET_CYCLES = 64;

  logic [SLOTS-1:0] change;
  logic [SLOTS-1:0] pending;
  logic [6:0]       quiet;

  initial begin
    pending = '0;
    quiet = '0;
  end

  assign change = written_sync ^ written_last;

  // read at phase 0 of the read schedule
  logic             read_fire;
  logic [3:0]       read_slot;
  logic [SLOTS-1:0] poisoned;
  logic [12:0]      mark;
  logic [71:0]      entry_stubs;

  assign read_fire = read_valid && read_phase == 2'd0;
  assign read_slot = read_bx[3:0];
  assign mark = marks[read_slot];

  always_ff @(posedge clk) begin
    if (change != '0)
      quiet <= '0;
    else if (quiet != 7'(QUIET_CYCLES))
      quiet <= quiet + 7'd1;
    for (int slot = 0; slot < SLOTS; slot++)
      if (read_fire && read_slot == 4'(slot))
        pending[slot] <= 1'b0;
      else if (change[slot])
        pending[slot] <= 1'b1;
      else if (quiet == 7'(QUIET_CYCLES))
        pending[slot] <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (read_fire)
      entry_stubs <= entries[read_slot];
  end

  // A move of the counter one crossing back reads the same slot again in the next read. The entry
  // was taken whole by the first read and its next write is a lap away, so it is taken again.
  logic       taken;
  logic [3:0] taken_slot;

  logic        look_valid;
  logic [11:0] look_bx;
  logic [3:0]  look_slot;
  logic        look_written;
  logic        look_again;
  logic        look_match;
  logic        look_error;
  logic        look_poisoned;
  logic        look_gap;

  always_ff @(posedge clk) begin
    if (rst)
      look_valid <= 1'b0;
    else
      look_valid <= read_fire;
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      look_bx <= read_bx;
      look_slot <= read_slot;
      look_written <= pending[read_slot] || change[read_slot];
      look_again <= taken && taken_slot == read_slot && !change[read_slot];
      look_match <= mark[11:0] == read_bx;
      look_error <= mark[12];
      look_poisoned <= poisoned[read_slot];
      look_gap <= read_bx >= 12'(GAP_FIRST);
    end
  end

  // a slot whose own write was not seen by its read is refused for one more lap, so a late write
  // can never race a newer one on the same entry
  logic fresh;
  logic hit;

  // the strobe register clears on the edge after rst rises, so the output is gated as well
  logic strobe_q;

  assign strobe = strobe_q && !rst;

  assign fresh = (look_written || look_again) && look_match;
  assign hit = fresh && !look_poisoned;

  always_ff @(posedge clk) begin
    if (rst)
      taken <= 1'b0;
    else if (look_valid)
      taken <= hit && !look_gap && !change[look_slot];
    else if (change[taken_slot])
      taken <= 1'b0;
    if (look_valid)
      taken_slot <= look_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      poisoned <= '0;
      strobe_q <= 1'b0;
      late <= 1'b0;
      error <= 1'b0;
      gap <= 1'b0;
      gap_write <= 1'b0;
      late_count <= '0;
      error_entry_count <= '0;
      gap_write_count <= '0;
    end else begin
      strobe_q <= look_valid;
      if (look_valid) begin
        poisoned[look_slot] <= !look_gap && !fresh;
        late <= !look_gap && !hit;
        error <= !look_gap && hit && look_error;
        gap <= look_gap;
        gap_write <= look_gap && look_written;
        if (!look_gap && !hit && aligned && late_count != '1)
          late_count <= late_count + 16'd1;
        if (!look_gap && hit && look_error && error_entry_count != '1)
          error_entry_count <= error_entry_count + 16'd1;
        if (look_gap && look_written && gap_write_count != '1)
          gap_write_count <= gap_write_count + 16'd1;
      end
    end
  end

  // frame slot 0 sits in the top bits of the entry and goes out as element 0
  stub_t [STUBS_PER_LINK-1:0] entry_slots;

  always_comb
    for (int slot = 0; slot < STUBS_PER_LINK; slot++)
      entry_slots[slot] = entry_stubs[71 - 24*slot -: 24];

  always_ff @(posedge clk) begin
    if (look_valid) begin
      bx <= look_bx;
      stubs <= !look_gap && hit && !look_error ? entry_slots : '0;
    end
  end

  // write-to-read slack in core cycles, modulo one buffer lap of 48 cycles, over six pipeline stages
  logic [SLOTS-1:0] arrived;
  logic             arrived_any;
  logic [11:0]      arrived_bx;
  logic [1:0]       arrived_phase;

  always_ff @(posedge clk) begin
    if (rst)
      arrived_any <= 1'b0;
    else
      arrived_any <= written_sync != written_last && read_valid && aligned;
    arrived <= written_sync ^ written_last;
    arrived_bx <= read_bx;
    arrived_phase <= read_phase;
  end

  // one slot arrives per crossing, so the slot number is the OR of the slots that have each bit set
  // read_valid falls for a cycle at a load that moves the counter, which moves the slack, so every
  // measurement in flight is dropped and the next one is recorded
  logic        arrival;
  logic [3:0]  arrival_slot;
  logic [11:0] arrival_bx;
  logic [1:0]  arrival_phase;

  always_ff @(posedge clk) begin
    if (rst)
      arrival <= 1'b0;
    else
      arrival <= arrived_any && read_valid;
    for (int b = 0; b < 4; b++) begin
      arrival_slot[b] <= 1'b0;
      for (int slot = 0; slot < SLOTS; slot++)
        if (((slot >> b) & 1) == 1 && arrived[slot])
          arrival_slot[b] <= 1'b1;
    end
    arrival_bx <= arrived_bx;
    arrival_phase <= arrived_phase;
  end

  // a slot that would point into the gap belongs to the crossing after the orbit wrap, 12 crossings on modulo 16
  logic        reaching;
  logic [3:0]  lead_plain;
  logic [3:0]  lead_wrapped;
  logic [12:0] reach;
  logic [1:0]  reach_phase;
  logic        leading;
  logic [3:0]  lead;
  logic [1:0]  lead_phase;

  always_ff @(posedge clk) begin
    if (rst)
      reaching <= 1'b0;
    else
      reaching <= arrival && read_valid;
    lead_plain <= arrival_slot - arrival_bx[3:0];
    lead_wrapped <= arrival_slot - arrival_bx[3:0] + 4'(ORBIT_LENGTH);
    reach <= {1'b0, arrival_bx} + 13'(4'(arrival_slot - arrival_bx[3:0]));
    reach_phase <= arrival_phase;
  end

  always_ff @(posedge clk) begin
    if (rst)
      leading <= 1'b0;
    else
      leading <= reaching && read_valid;
    lead_phase <= reach_phase;
    lead <= reach < 13'(GAP_FIRST) ? lead_plain : lead_wrapped;
  end

  // three cycles per crossing less the phase, modulo one lap
  logic [6:0] lead_cycles;
  logic       measuring;
  logic [5:0] measured;

  assign lead_cycles = {2'b00, lead, 1'b0} + {3'b000, lead} - 7'(lead_phase);

  always_ff @(posedge clk) begin
    if (rst)
      measuring <= 1'b0;
    else
      measuring <= leading && read_valid;
    measured <= lead_cycles[6] ? 6'(lead_cycles + 7'd48) : 6'(lead_cycles);
  end

  logic       record_pending;
  logic [6:0] drift;
  logic       in_range;
  logic [5:0] move_cycles;
  logic [5:0] moved_slack;

  // a counter moved by d crossings moves every later slack by -3d cycles, modulo one lap
  assign move_cycles = {moved_by, 1'b0} + {2'b00, moved_by};
  assign moved_slack = slack_recorded >= move_cycles ? slack_recorded - move_cycles : slack_recorded - move_cycles + 6'd48;

  assign drift = measured >= slack_recorded ? 7'(measured - slack_recorded) : 7'(slack_recorded - measured);
  assign in_range = measured >= slack_low && measured <= slack_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_pending <= 1'b1;
      slack <= '0;
      slack_recorded <= '0;
      slack_valid <= 1'b0;
      slack_in_window <= 1'b0;
      slack_error_count <= '0;
    end else begin
      if (!aligned) begin
        record_pending <= 1'b1;
        slack_valid <= 1'b0;
        slack_in_window <= 1'b0;
      end else if (!read_valid) begin
        record_pending <= 1'b1;
        if (counter_moved)
          slack_recorded <= moved_slack;
      end else if (measuring) begin
        slack <= measured;
        if (record_pending) begin
          record_pending <= 1'b0;
          slack_recorded <= measured;
          slack_valid <= 1'b1;
          slack_in_window <= in_range;
          if (!in_range && slack_error_count != '1)
            slack_error_count <= slack_error_count + 16'd1;
        end else begin
          slack_in_window <= in_range && drift <= 7'(slack_margin);
          if (!(in_range && drift <= 7'(slack_margin)) && slack_error_count != '1)
            slack_error_count <= slack_error_count + 16'd1;
        end
      end
    end
  end

  // slack that places the gap window
  // It is recorded and moved with the slack above, but a core reset keeps it while the link stays
  // aligned. The first load after the release is then a move of the counter set before it, and
  // the window moves with the counter from that load on.
  logic [5:0] offset_moved;

  initial begin
    offset_slack = '0;
    offset_valid = 1'b0;
  end

  assign offset_moved = offset_slack >= move_cycles ? offset_slack - move_cycles : offset_slack - move_cycles + 6'd48;

  always_ff @(posedge clk) begin
    if (!aligned) begin
      offset_valid <= 1'b0;
    end else if (!read_valid) begin
      if (counter_moved)
        offset_slack <= offset_moved;
    end else if (measuring && record_pending && !rst) begin
      offset_slack <= measured;
      offset_valid <= 1'b1;
    end
  end

endmodule
