`timescale 1ps/1ps

module tb_link_sink;

  import board_pkg::*;

  localparam int PAIRS = 8;
  localparam int START_PS = 10000;
  localparam int DELAY_PS = 31000;
  localparam int UI_PS = 1786;
  localparam int FIRST = 4;

  int errors = 0;
  int bad = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t %s", $time, what);
    end
  endtask

  logic   bx_clk, bx_clk_n, bc0, resync, tick;
  longint crossing;
  int     position;
  logic [PAIRS-1:0] link;

  bx_clock_source #(.START_PS(START_PS)) clock_source (
    .clk_p(bx_clk), .clk_n(bx_clk_n), .bc0(bc0), .resync(resync),
    .crossing_tick(tick), .crossing(crossing), .orbit_position(position)
  );

  link_source #(
    .PAIRS(PAIRS), .LINK_DELAY_PS(DELAY_PS), .SKEW_STEP_PS(-150), .JITTER_PS(200),
    .DRIFT_PS_PER_US(40), .DRIFT_LIMIT_PS(500), .SEED(23)
  ) source (
    .crossing_tick(tick), .crossing(crossing), .orbit_position(position), .pairs(link)
  );

  link_sink #(.PAIRS(PAIRS)) sink (.pairs(link));

  // what each crossing carries, from crossing FIRST on
  localparam int CROSSINGS = 512;
  typedef enum {UNSET, TRAINING, FRAME, SILENT, SHIFTED} kind_t;
  kind_t        kind [CROSSINGS];
  logic [111:0] sent [CROSSINGS];
  longint       next_crossing;

  logic [31:0] state = 32'h2545f491;

  function automatic logic [31:0] next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic queue_training(input int count);
    repeat (count) begin
      source.push_training();
      kind[next_crossing] = TRAINING;
      next_crossing++;
    end
  endtask

  task automatic queue_frames(input int count);
    logic [111:0] frame;
    repeat (count) begin
      for (int w = 3; w >= 0; w--)
        frame[32*w +: 32] = next_random();
      frame[7:0] = crc8(frame, 111, 8);
      source.push_frame(frame);
      kind[next_crossing] = FRAME;
      sent[next_crossing] = frame;
      next_crossing++;
    end
  endtask

  // settings take effect from the tick of the named crossing on
  task automatic before_crossing(input longint n);
    wait (crossing == n - 1);
    #1000;
  endtask

  longint missing_crossing, silent_crossing, shift_crossing, last_crossing;

  initial begin
    void'($value$plusargs("bad=%d", bad));
    foreach (kind[n])
      kind[n] = UNSET;
    next_crossing = FIRST;
    source.set_start_crossing(FIRST);

    // lock, frames, a gap of 120 training crossings, frames up to a crossing without an entry
    queue_training(30);
    queue_frames(60);
    queue_training(120);
    queue_frames(30);
    missing_crossing = next_crossing;
    kind[missing_crossing] = TRAINING;
    next_crossing++;

    // the rest goes in once the source has taken the last entry before the missing crossing
    wait (crossing == missing_crossing);
    source.set_start_crossing(missing_crossing + 1);
    queue_frames(15);
    silent_crossing = next_crossing;
    queue_frames(15);
    queue_training(10);
    shift_crossing = next_crossing;
    queue_training(11);
    queue_frames(40);
    queue_training(11);
    last_crossing = next_crossing - 1;
    kind[silent_crossing] = SILENT;

    // a one-bit shift that the sink can only follow in training, planted among frames when bad
    if (bad == 1)
      shift_crossing = shift_crossing + 11 + 20;
    kind[shift_crossing] = SHIFTED;
    kind[shift_crossing + 1] = SHIFTED;

    before_crossing(silent_crossing);
    source.set_silent(1'b1);
    before_crossing(silent_crossing + 1);
    source.set_silent(1'b0);

    before_crossing(shift_crossing);
    source.set_link_delay(DELAY_PS + UI_PS);
  end

  // every record belongs to the crossing after the last one, and carries what that crossing sent
  longint  first_delivered = -1;
  longint  last_delivered = -1;
  int      delivered = 0;
  int      marks = 0;
  int      frames = 0;
  int      damaged = 0;

  always @(tick) begin : drain
    bit           got_training;
    logic [111:0] got_frame;
    bit           got_crc_ok;
    realtime      got_time;
    longint       n;
    string        what;
    while (sink.received_count() > 0) begin
      sink.pop_received(got_training, got_frame, got_crc_ok, got_time);
      n = longint'($floor((got_time - START_PS - DELAY_PS) / CROSSING_PS + 0.5));
      delivered++;
      if (first_delivered < 0) begin
        first_delivered = n;
        check(n >= FIRST && n < FIRST + 15, $sformatf("first crossing delivered is %0d", n));
      end else begin
        check(n == last_delivered + 1, $sformatf("crossing %0d delivered after %0d", n, last_delivered));
      end
      last_delivered = n;
      if (n < 0 || n >= CROSSINGS)
        continue;
      case (kind[n])
        TRAINING: begin
          check(got_training, $sformatf("crossing %0d: training sent, frame %h delivered", n, got_frame));
          marks += got_training;
        end
        FRAME: begin
          if (got_training)
            what = "training";
          else
            what = $sformatf("%h crc_ok %0d", got_frame, got_crc_ok);
          check(!got_training && got_frame == sent[n] && got_crc_ok,
                $sformatf("crossing %0d: frame %h sent, %s delivered", n, sent[n], what));
          frames += !got_training && got_frame == sent[n];
        end
        UNSET: ;
        SILENT: begin
          check(!got_training && !got_crc_ok, $sformatf("silent crossing %0d delivered with a good CRC", n));
          damaged++;
        end
        default:
          damaged++;
      endcase
    end
  end

  int training_sent;
  int frames_sent;

  initial begin
    wait (last_crossing > 0 && crossing == last_crossing + 6);
    training_sent = 0;
    frames_sent = 0;
    foreach (kind[n]) begin
      if (n >= first_delivered && kind[n] == TRAINING)
        training_sent++;
      if (kind[n] == FRAME)
        frames_sent++;
    end
    $display("delivered %0d crossings from %0d to %0d: %0d training marks of %0d, %0d frames of %0d, %0d damaged",
             delivered, first_delivered, last_delivered, marks, training_sent, frames, frames_sent, damaged);
    $display("realignments %0d, CRC errors %0d", sink.realignments, sink.crc_errors);
    check(last_delivered >= last_crossing, $sformatf("last crossing delivered %0d, sent up to %0d",
                                                     last_delivered, last_crossing));
    check(delivered == last_delivered - first_delivered + 1, "one record per crossing");
    check(marks == training_sent, "a training mark for every training crossing");
    check(frames == frames_sent, "every frame delivered");
    check(sink.realignments == PAIRS, "one realignment of every pair after the shift");
    $display("RESULT tb_link_sink %s errors=%0d", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

  initial begin
    #(20000000);
    $display("RESULT tb_link_sink FAIL timeout");
    $finish;
  end

endmodule
