`timescale 1ps/1ps

module link_sink #(
  parameter int PAIRS = 8,
  parameter int INPUT_DELAY_PS = 0,
  parameter int LOCK_TRANSITIONS = 32
) (
  input logic [PAIRS-1:0] pairs
);

  import board_pkg::*;

  localparam int FRAME_BITS = PAIRS * CROSSING_BITS;
  localparam real UI = real'(CROSSING_PS) / CROSSING_BITS;
  localparam logic [13:0] TRAINING = {TRAINING_WORD_0[0], TRAINING_WORD_0[1], TRAINING_WORD_0[2],
                                      TRAINING_WORD_0[3], TRAINING_WORD_0[4], TRAINING_WORD_0[5],
                                      TRAINING_WORD_0[6], TRAINING_WORD_1[0], TRAINING_WORD_1[1],
                                      TRAINING_WORD_1[2], TRAINING_WORD_1[3], TRAINING_WORD_1[4],
                                      TRAINING_WORD_1[5], TRAINING_WORD_1[6]};
  localparam int GROUPS = 64;

  // bit recovery per pair
  realtime     next_sample [PAIRS];
  logic        level [PAIRS];
  int          transitions [PAIRS];

  // word boundary per pair, history holds the last 14 bits with the newest in bit 0
  logic [13:0] history [PAIRS];
  bit          aligned [PAIRS];
  int          position [PAIRS];
  longint      bit_count [PAIRS];
  longint      misplaced [PAIRS];
  logic [13:0] group [PAIRS];
  realtime     group_start [PAIRS];

  // complete crossings per pair waiting for the other pairs
  logic [13:0] ring_bits [PAIRS][GROUPS];
  realtime     ring_start [PAIRS][GROUPS];
  int          ring_head [PAIRS];
  int          ring_tail [PAIRS];

  // delivered crossings
  bit                    got_training [$];
  logic [FRAME_BITS-1:0] got_frame [$];
  bit                    got_crc_ok [$];
  realtime               got_first_bit [$];
  int                    frames;
  int                    training_marks;
  int                    crc_errors;
  int                    realignments;

  initial begin
    frames = 0;
    training_marks = 0;
    crc_errors = 0;
    realignments = 0;
    for (int j = 0; j < PAIRS; j++) begin
      next_sample[j] = -1.0;
      level[j] = 1'b0;
      transitions[j] = 0;
      history[j] = '0;
      aligned[j] = 1'b0;
      position[j] = 0;
      bit_count[j] = 0;
      misplaced[j] = -1;
      group[j] = '0;
      group_start[j] = 0.0;
      ring_head[j] = 0;
      ring_tail[j] = 0;
    end
  end

  function automatic int received_count();
    return got_frame.size();
  endfunction

  task automatic pop_received(output bit training, output logic [FRAME_BITS-1:0] frame,
                              output bit crc_ok, output realtime first_bit_ps);
    training = got_training.pop_front();
    frame = got_frame.pop_front();
    crc_ok = got_crc_ok.pop_front();
    first_bit_ps = got_first_bit.pop_front();
  endtask

  // drop alignment on every pair, for example after the sender restarted
  task automatic realign();
    for (int j = 0; j < PAIRS; j++) begin
      aligned[j] = 1'b0;
      ring_head[j] = ring_tail[j];
    end
  endtask

  function automatic bit all_training();
    for (int j = 0; j < PAIRS; j++)
      if (ring_bits[j][ring_head[j] % GROUPS] != TRAINING)
        return 1'b0;
    return 1'b1;
  endfunction

  // pair crossings whose first bits lie within half a crossing of each other
  task automatic assemble();
    bit                    ready;
    bit                    training;
    realtime               start;
    realtime               first;
    logic [FRAME_BITS-1:0] frame;
    logic [111:0]          wide;
    logic [13:0]           bits;
    forever begin
      ready = 1'b1;
      for (int j = 0; j < PAIRS; j++)
        if (ring_head[j] == ring_tail[j])
          ready = 1'b0;
      if (!ready)
        return;

      start = ring_start[0][ring_head[0] % GROUPS];
      for (int j = 1; j < PAIRS; j++) begin
        if (ring_start[j][ring_head[j] % GROUPS] < start - 7 * UI) begin
          ring_head[j]++;
          ready = 1'b0;
        end else if (ring_start[j][ring_head[j] % GROUPS] > start + 7 * UI) begin
          ring_head[0]++;
          ready = 1'b0;
          break;
        end
      end
      if (ready) begin
        training = all_training();
        first = start;
        for (int j = 0; j < PAIRS; j++) begin
          bits = ring_bits[j][ring_head[j] % GROUPS];
          if (ring_start[j][ring_head[j] % GROUPS] < first)
            first = ring_start[j][ring_head[j] % GROUPS];
          for (int k = 0; k < CROSSING_BITS; k++)
            frame[FRAME_BITS - 1 - ((k / WORD_BITS) * WORD_BITS * PAIRS + j * WORD_BITS + k % WORD_BITS)] = bits[13 - k];
          ring_head[j]++;
        end
        wide = '0;
        wide[FRAME_BITS-1:0] = frame;
        got_training.push_back(training);
        got_frame.push_back(training ? '0 : frame);
        got_crc_ok.push_back(training || crc8(wide, FRAME_BITS - 1, 8) == frame[7:0]);
        got_first_bit.push_back(first - INPUT_DELAY_PS);
        if (training) begin
          training_marks++;
        end else begin
          frames++;
          if (crc8(wide, FRAME_BITS - 1, 8) != frame[7:0])
            crc_errors++;
        end
      end
    end
  endtask

  task automatic take_bit(input int j, input logic value, input realtime start);
    if (j < 0 || j >= PAIRS)
      return;
    history[j] = {history[j][12:0], value};
    if (!aligned[j]) begin
      if (history[j] == TRAINING) begin
        aligned[j] = 1'b1;
        position[j] = 0;
      end
      return;
    end

    // training seen off the boundary in two successive crossings moves the boundary. On the
    // boundary the pattern completes with the last bit of a crossing, before the position wraps.
    bit_count[j]++;
    if (history[j] == TRAINING && position[j] != CROSSING_BITS - 1) begin
      if (bit_count[j] - misplaced[j] == longint'(CROSSING_BITS)) begin
        realignments++;
        position[j] = 0;
        return;
      end
      misplaced[j] = bit_count[j];
    end

    if (position[j] == 0)
      group_start[j] = start;
    group[j] = {group[j][12:0], value};
    position[j]++;
    if (position[j] == CROSSING_BITS) begin
      position[j] = 0;
      if (ring_tail[j] - ring_head[j] >= GROUPS)
        ring_head[j]++;
      ring_bits[j][ring_tail[j] % GROUPS] = group[j];
      ring_start[j][ring_tail[j] % GROUPS] = group_start[j];
      ring_tail[j]++;
      assemble();
    end
  endtask

  // sample every bit slot before a given time at the level the pin held
  task automatic fill(input int j, input realtime limit_time);
    if (next_sample[j] < 0)
      return;
    while (next_sample[j] < limit_time) begin
      if (transitions[j] >= LOCK_TRANSITIONS)
        take_bit(j, level[j], next_sample[j] - UI / 2);
      next_sample[j] = next_sample[j] + UI;
    end
  endtask

  task automatic transition(input int j, input logic value);
    realtime now;
    realtime error;
    now = $realtime;
    fill(j, now);
    if (next_sample[j] < 0) begin
      next_sample[j] = now + UI / 2;
    end else begin
      // pull the sample point towards the middle of the bit
      error = now - (next_sample[j] - UI / 2);
      while (error > UI / 2)
        error = error - UI;
      while (error < -UI / 2)
        error = error + UI;
      next_sample[j] = next_sample[j] + error / (transitions[j] < LOCK_TRANSITIONS ? 2.0 : 16.0);
    end
    level[j] = value;
    transitions[j]++;
  endtask

  for (genvar pair = 0; pair < PAIRS; pair++) begin : lane
    initial
      forever begin
        @(pairs[pair]);
        transition(pair, pairs[pair]);
      end
  end

  // runs without transitions are filled once a crossing
  initial
    forever begin
      #(CROSSING_PS);
      for (int j = 0; j < PAIRS; j++)
        fill(j, $realtime);
    end

endmodule
