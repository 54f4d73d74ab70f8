module sram_maintenance #(
  parameter int TEST_ADDRESS_BITS = 22
) (
  input  logic                  clk,
  input  logic                  rst,

  // held in control
  input  logic [1:0]            cfg_mode,

  // accepted register writes
  input  logic                  mode_write,
  input  logic [1:0]            mode_write_value,
  input  logic                  trim_load,

  // word access, index 0 is SRAM A
  input  logic                  word_request,
  input  logic                  word_write,
  input  logic [1:0]            word_port,
  input  logic [21:0]           word_address,
  input  logic [17:0]           word_write_data,
  output logic                  word_done,
  output logic [17:0]           word_read_data,

  output logic [1:0]            mode,
  output logic                  busy,

  // memory test results
  output logic                  test_running,
  output logic                  test_done,
  output logic                  test_aborted,
  output logic [1:0]            test_step,
  output logic                  test_complement,
  output logic [1:0][31:0]      error_count,
  output logic [1:0][21:0]      first_error_address,
  output logic [1:0][17:0]      first_error_expected,
  output logic [1:0][17:0]      first_error_read,
  output logic [1:0][17:0]      error_bits,

  // calibration results, and the trims it found for the control domain
  output logic                  calibration_running,
  output logic                  calibration_done,
  output logic                  calibration_aborted,
  output logic [1:0]            calibration_failed,
  output logic [17:0][6:0]      calibration_trim_a,
  output logic [17:0][6:0]      calibration_trim_b,
  output logic                  calibration_toggle,

  // maintenance port and trims of pt_lookup
  output logic                  maint_enable,
  output logic [1:0]            maint_valid,
  output logic [1:0]            maint_write,
  output logic [1:0][21:0]      maint_addr,
  output logic [1:0][17:0]      maint_wdata,
  input  logic [1:0]            maint_read_valid,
  input  logic [1:0][17:0]      maint_read_data,
  output logic [1:0]            trim_apply,
  output logic                  trim_search,
  output logic [6:0]            search_tap,
  input  logic [1:0]            trim_done
);

  localparam int          WORDS_LAST   = (1 << TEST_ADDRESS_BITS) - 1;
  localparam logic [21:0] ADDRESS_MASK = 22'(WORDS_LAST);

  // taps of a maximal-length Fibonacci LFSR, bit k-1 for tap k
  function automatic logic [21:0] lfsr_taps(input int bits);
    case (bits)
      3:       return 22'h000006;
      4:       return 22'h00000c;
      5:       return 22'h000014;
      6:       return 22'h000030;
      7:       return 22'h000060;
      8:       return 22'h0000b8;
      9:       return 22'h000110;
      10:      return 22'h000240;
      11:      return 22'h000500;
      12:      return 22'h000829;
      13:      return 22'h00100d;
      14:      return 22'h002015;
      15:      return 22'h006000;
      16:      return 22'h00d008;
      17:      return 22'h012000;
      18:      return 22'h020400;
      19:      return 22'h040023;
      20:      return 22'h090000;
      21:      return 22'h140000;
      default: return 22'h300000;
    endcase
  endfunction

  localparam logic [21:0] TAPS = lfsr_taps(TEST_ADDRESS_BITS);

  if (TEST_ADDRESS_BITS < 3 || TEST_ADDRESS_BITS > 22) begin : address_bits_check
    $error("TEST_ADDRESS_BITS must lie in 3 to 22");
  end

  // The random step reads address 0 first, so the sequence starts from 0 and goes on
  // at 1. A flag marks the zero state, which the shift alone would keep.
  function automatic logic [21:0] lfsr_next(input logic [21:0] state, input logic zero);
    return ((state << 1) | 22'(^(state & TAPS)) | 22'(zero)) & ADDRESS_MASK;
  endfunction

  // Every address bit reaches the word. A18 to A21 each flip four or five bits, and no
  // two address bits flip the same set, so addresses one or two bits apart never share
  // a word.
  function automatic logic [17:0] test_word(input logic [21:0] address);
    return address[17:0] ^ {address[19:18], {4{address[21:18]}}};
  endfunction

  // calibration pattern, each odd word the complement of the one before
  localparam int CALIBRATION_WORDS = 32;
  localparam int CALIBRATION_READS = 2 * CALIBRATION_WORDS;
  localparam int MIN_EYE_TAPS      = 8;

  // Margin kept from an eye edge when the other edge lies outside the delay range,
  // 1.46 ns at the assumed 25 ps tap. The hold edge of the read window is expected
  // below tap 0, where centring what passes would leave too little setup margin.
  localparam int EDGE_MARGIN_TAPS = 58;

  function automatic logic [17:0] calibration_word(input logic [4:0] index);
    logic [17:0] base;
    base = 18'h0a5c3 ^ {index[2:1], {4{index[4:1]}}};
    return index[0] ? ~base : base;
  endfunction

  // mode
  // The control copy is used until the first mode write after a reset, and the
  // sram copy from then on. The control copy follows once the write is answered.
  logic [1:0] cfg_mode_sync;
  logic       mode_known;

  sync_bits #(.WIDTH(2)) mode_sync (
    .clk(clk),
    .in (cfg_mode),
    .out(cfg_mode_sync)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mode       <= '0;
      mode_known <= 1'b0;
    end else if (mode_write) begin
      mode       <= mode_write_value;
      mode_known <= 1'b1;
    end else if (!mode_known) begin
      mode <= cfg_mode_sync;
    end
  end

  // The port stays with maintenance for a few cycles after the mode returns to lookup,
  // so that a lookup read keeps its distance from the last maintenance write.
  logic [2:0] release_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      release_count <= '0;
    else if (mode != 2'd0)
      release_count <= 3'd6;
    else if (release_count != 3'd0)
      release_count <= release_count - 3'd1;
  end

  // Registered for the command multiplexers of pt_lookup, so it follows the mode one
  // cycle late. The count starts at 6 to keep the seven cycles after the return to 0.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      maint_enable <= 1'b0;
    else
      maint_enable <= mode != 2'd0 || release_count != 3'd0;

  // start and abort
  // They are decoded one cycle after the mode write, and the start waits count from 1
  // instead of 0, so that the first command still leaves in the same cycle.
  logic start_test;
  logic start_calibration;
  logic abort;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start_test        <= 1'b0;
      start_calibration <= 1'b0;
      abort             <= 1'b0;
    end else begin
      start_test        <= mode_write && !busy && mode_write_value == 2'd2;
      start_calibration <= mode_write && !busy && mode_write_value == 2'd3;
      abort             <= mode_write && busy;
    end

  // A flag without reset remembers a test or calibration that a reset ended, so that
  // the first cycle after the release can report it as aborted.
  logic out_of_reset;
  logic test_started_q;
  logic calibration_started_q;
  logic reset_ended_test;
  logic reset_ended_calibration;

  initial begin
    test_started_q        = 1'b0;
    calibration_started_q = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      out_of_reset <= 1'b0;
    else
      out_of_reset <= 1'b1;

  assign reset_ended_test        = !out_of_reset && test_started_q;
  assign reset_ended_calibration = !out_of_reset && calibration_started_q;

  // memory test sequence
  typedef enum logic [2:0] {
    TEST_IDLE, TEST_START, TEST_WRITE, TEST_GAP, TEST_ORDERED, TEST_RANDOM, TEST_DRAIN
  } test_state_t;

  test_state_t test_state;
  logic [21:0] test_index;
  logic        test_last;
  logic [21:0] test_lfsr;
  logic        test_lfsr_zero;
  logic [2:0]  test_wait;
  logic        test_slot;
  logic        test_checked;
  logic        test_valid;
  logic        test_write;
  logic [21:0] test_address;

  // test_last follows test_index, so that no state compares the whole address
  logic test_before_last;

  assign test_before_last = test_index == 22'(WORDS_LAST - 1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      test_state      <= TEST_IDLE;
      test_running    <= 1'b0;
      test_done       <= 1'b0;
      test_aborted    <= 1'b0;
      test_step       <= '0;
      test_complement <= 1'b0;
      test_index      <= '0;
      test_last       <= 1'b0;
      test_lfsr       <= '0;
      test_lfsr_zero  <= 1'b1;
      test_wait       <= '0;
      test_slot       <= 1'b0;
    end else begin
      if (start_test) begin
        test_state      <= TEST_START;
        test_running    <= 1'b1;
        test_done       <= 1'b0;
        test_aborted    <= 1'b0;
        test_step       <= 2'd0;
        test_complement <= 1'b0;
        test_wait       <= 3'd1;
      end else if (abort && test_running) begin
        test_state   <= TEST_IDLE;
        test_running <= 1'b0;
        test_aborted <= 1'b1;
      end else begin
        case (test_state)
          TEST_START: begin
            test_wait <= test_wait + 3'd1;
            if (test_wait == 3'd7) begin
              test_state <= TEST_WRITE;
              test_step  <= 2'd0;
              test_index <= '0;
              test_last  <= 1'b0;
              test_slot  <= 1'b0;
            end
          end

          // writes two cycles apart
          TEST_WRITE: begin
            test_slot <= !test_slot;
            if (!test_slot) begin
              test_index <= (test_index + 22'd1) & ADDRESS_MASK;
              test_last  <= test_before_last;
              if (test_last) begin
                test_state <= TEST_GAP;
                test_wait  <= '0;
              end
            end
          end

          // the first read four cycles after the last write
          TEST_GAP: begin
            test_wait <= test_wait + 3'd1;
            if (test_wait == 3'd2) begin
              test_state <= TEST_ORDERED;
              test_step  <= 2'd1;
            end
          end

          TEST_ORDERED: begin
            test_index <= (test_index + 22'd1) & ADDRESS_MASK;
            test_last  <= test_before_last;
            if (test_last) begin
              test_state     <= TEST_RANDOM;
              test_step      <= 2'd2;
              test_lfsr      <= '0;
              test_lfsr_zero <= 1'b1;
            end
          end

          // address 0 first, then the sequence from 1 until it returns to 1
          TEST_RANDOM: begin
            test_index     <= (test_index + 22'd1) & ADDRESS_MASK;
            test_last      <= test_before_last;
            test_lfsr      <= lfsr_next(test_lfsr, test_lfsr_zero);
            test_lfsr_zero <= 1'b0;
            if (test_last) begin
              test_state <= TEST_DRAIN;
              test_wait  <= '0;
            end
          end

          // the last read is judged three cycles after it returns
          TEST_DRAIN: begin
            if (test_checked && test_wait != 3'd3)
              test_wait <= test_wait + 3'd1;
            if (test_wait == 3'd3) begin
              if (test_complement) begin
                test_state   <= TEST_IDLE;
                test_running <= 1'b0;
                test_done    <= 1'b1;
              end else begin
                test_state      <= TEST_WRITE;
                test_step       <= 2'd0;
                test_complement <= 1'b1;
                test_slot       <= 1'b0;
              end
            end
          end

          default: ;
        endcase
      end

      if (reset_ended_test)
        test_aborted <= 1'b1;
    end
  end

  always_comb begin
    test_valid   = 1'b0;
    test_write   = 1'b0;
    test_address = test_index;
    case (test_state)
      TEST_WRITE: begin
        test_valid = !test_slot;
        test_write = 1'b1;
      end
      TEST_ORDERED:
        test_valid = 1'b1;
      TEST_RANDOM: begin
        test_valid   = 1'b1;
        test_address = test_lfsr;
      end
      default: ;
    endcase
  end

  // memory test check
  // The read data comes back in order, so the check repeats the address sequence
  // of the reads instead of carrying it through the read pipeline. The comparison
  // runs two register stages behind the read data.
  logic        check_random;
  logic [21:0] check_index;
  logic        check_last;
  logic [21:0] check_lfsr;
  logic        check_lfsr_zero;
  logic [21:0] check_address;
  logic [17:0] check_expected;
  logic        check_valid;
  logic        check_before_last;

  assign check_valid       = test_running && maint_read_valid[0];
  assign check_address     = check_random ? check_lfsr : check_index;
  assign check_expected    = test_word(check_address) ^ {18{test_complement}};
  assign check_before_last = check_index == 22'(WORDS_LAST - 1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      check_random    <= 1'b0;
      check_index     <= '0;
      check_last      <= 1'b0;
      check_lfsr      <= '0;
      check_lfsr_zero <= 1'b1;
      test_checked    <= 1'b0;
    end else if (start_test || test_state == TEST_WRITE) begin
      check_random    <= 1'b0;
      check_index     <= '0;
      check_last      <= 1'b0;
      check_lfsr      <= '0;
      check_lfsr_zero <= 1'b1;
      test_checked    <= 1'b0;
    end else if (check_valid) begin
      check_index <= (check_index + 22'd1) & ADDRESS_MASK;
      check_last  <= check_before_last;
      if (check_random) begin
        check_lfsr      <= lfsr_next(check_lfsr, check_lfsr_zero);
        check_lfsr_zero <= 1'b0;
      end
      if (check_last) begin
        check_random <= 1'b1;
        test_checked <= check_random;
      end
    end
  end

  logic             compare_valid;
  logic [21:0]      compare_address;
  logic [17:0]      compare_expected;
  logic [1:0][17:0] compare_read;
  logic [21:0]      judge_address;
  logic [17:0]      judge_expected;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      compare_valid <= 1'b0;
    else
      compare_valid <= check_valid;

  always_ff @(posedge clk) begin
    compare_address  <= check_address;
    compare_expected <= check_expected;
    compare_read     <= maint_read_data;
    judge_address    <= compare_address;
    judge_expected   <= compare_expected;
  end

  // A flag for the first error and one for a full count stand in for comparing
  // the whole count.
  for (genvar p = 0; p < 2; p++) begin : result
    logic [17:0] difference;
    logic [17:0] judge_read;
    logic        judge_failed;
    logic        error_seen;
    logic        error_full;

    always_ff @(posedge clk) begin
      difference <= compare_read[p] ^ compare_expected;
      judge_read <= compare_read[p];
    end

    always_ff @(posedge clk or posedge rst)
      if (rst)
        judge_failed <= 1'b0;
      else
        judge_failed <= compare_valid && compare_read[p] != compare_expected;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        error_count[p]          <= '0;
        error_seen              <= 1'b0;
        error_full              <= 1'b0;
        first_error_address[p]  <= '0;
        first_error_expected[p] <= '0;
        first_error_read[p]     <= '0;
        error_bits[p]           <= '0;
      end else if (start_test) begin
        error_count[p]          <= '0;
        error_seen              <= 1'b0;
        error_full              <= 1'b0;
        first_error_address[p]  <= '0;
        first_error_expected[p] <= '0;
        first_error_read[p]     <= '0;
        error_bits[p]           <= '0;
      end else if (judge_failed) begin
        if (!error_full)
          error_count[p] <= error_count[p] + 32'd1;
        if (error_count[p] == 32'hffff_fffe)
          error_full <= 1'b1;
        if (!error_seen) begin
          first_error_address[p]  <= judge_address;
          first_error_expected[p] <= judge_expected;
          first_error_read[p]     <= judge_read;
        end
        error_seen    <= 1'b1;
        error_bits[p] <= error_bits[p] | difference;
      end
    end
  end

  // read calibration
  // The pattern is written to the first words of both SRAMs. Then, for every tap from
  // 0 to 127, all delays of both SRAMs are loaded with that tap and the pattern is read
  // twice, and each bit keeps the longest run of taps on which it read every word right.
  // Each bit's trim is then placed in its run.
  typedef enum logic [3:0] {
    CAL_IDLE, CAL_START, CAL_WRITE, CAL_LOAD, CAL_SETTLE, CAL_READ, CAL_WAIT, CAL_RECORD, CAL_RESULT,
    CAL_APPLY, CAL_FINISH
  } calibration_state_t;

  calibration_state_t cal_state;
  logic [6:0]         cal_index;
  logic               cal_slot;
  logic [6:0]         cal_tap;
  logic [6:0]         cal_returned;
  logic [5:0]         cal_bit;
  logic               cal_bit_last;
  logic               cal_tap_first;
  logic [2:0]         cal_wait;
  logic [35:0]        cal_pass;
  logic [1:0]         cal_eye_short;
  logic               cal_searching;
  logic [6:0]         cal_settle;
  logic               cal_settle_short;
  logic               cal_settle_long;
  logic [1:0]         cal_apply;
  logic               cal_valid;
  logic               cal_write;
  logic [21:0]        cal_address;
  logic [17:0]        cal_wdata;
  logic [35:0][6:0]   result_trim;

  // run records per bit, bits 0 to 17 of SRAM A then of SRAM B
  // {open run length, best start, best length}, read in one cycle, updated in the next
  // and written back in the one after
  logic [22:0] records [36];
  logic [22:0] record_q;
  logic        record_pass_q;
  logic [5:0]  record_bit_q;
  logic [6:0]  record_tap_q;
  logic        record_write_q;
  logic        result_write_q;
  logic [22:0] record_next;
  logic [22:0] record_next_q;
  logic [5:0]  record_next_bit_q;
  logic        record_next_write_q;

  always_ff @(posedge clk) begin
    record_q      <= cal_tap_first && cal_state == CAL_RECORD ? '0 : records[cal_bit];
    record_pass_q <= cal_pass[0];
    record_bit_q  <= cal_bit;
    record_tap_q  <= cal_tap;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      record_write_q      <= 1'b0;
      result_write_q      <= 1'b0;
      record_next_write_q <= 1'b0;
    end else begin
      record_write_q      <= cal_state == CAL_RECORD;
      result_write_q      <= cal_state == CAL_RESULT;
      record_next_write_q <= record_write_q;
    end

  always_comb begin
    record_next = record_q;
    if (record_pass_q) begin
      record_next[22:15] = record_q[22:15] + 8'd1;
      if (record_q[22:15] >= record_q[7:0]) begin
        record_next[14:8] = record_tap_q - record_q[21:15];
        record_next[7:0]  = record_q[22:15] + 8'd1;
      end
    end else begin
      record_next[22:15] = '0;
    end
  end

  always_ff @(posedge clk) begin
    record_next_q     <= record_next;
    record_next_bit_q <= record_bit_q;
  end

  always_ff @(posedge clk)
    if (record_next_write_q)
      records[record_next_bit_q] <= record_next_q;

  // trim placement in two stages, the cases and candidates first
  logic [6:0] placed_start;
  logic [7:0] placed_length;
  logic       placed_centre;
  logic       placed_low;
  logic       placed_high;
  logic [6:0] placed_low_trim;
  logic [6:0] placed_high_trim;
  logic [6:0] placed_centre_trim;
  logic [5:0] placed_case_bit_q;
  logic       placed_case_write_q;
  logic [6:0] placed_q;
  logic [5:0] placed_bit_q;
  logic       placed_write_q;

  assign placed_start  = record_q[14:8];
  assign placed_length = record_q[7:0];

  always_ff @(posedge clk) begin
    placed_centre      <= placed_start == '0 && placed_length == 8'd128;
    placed_low         <= placed_start == '0;
    placed_high        <= 8'(placed_start) + placed_length == 8'd128;
    placed_low_trim    <= placed_length > 8'(EDGE_MARGIN_TAPS) ? 7'(placed_length - 8'(EDGE_MARGIN_TAPS)) : 7'd0;
    placed_high_trim   <= placed_start > 7'(127 - EDGE_MARGIN_TAPS) ? 7'd127 : placed_start + 7'(EDGE_MARGIN_TAPS);
    placed_centre_trim <= placed_start + placed_length[7:1];
    placed_case_bit_q  <= record_bit_q;
  end

  always_ff @(posedge clk) begin
    if (placed_centre)
      placed_q <= 7'd64;
    else if (placed_low)
      placed_q <= placed_low_trim;
    else if (placed_high)
      placed_q <= placed_high_trim;
    else
      placed_q <= placed_centre_trim;
    placed_bit_q <= placed_case_bit_q;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      placed_case_write_q <= 1'b0;
      placed_write_q      <= 1'b0;
    end else begin
      placed_case_write_q <= result_write_q;
      placed_write_q      <= placed_case_write_q;
    end

  // pass flags
  // The expected word is counted from the read valid of the ports, compared with the
  // registered read data in the next cycle, and the misses are folded into the flags
  // in the one after.
  logic [4:0]  cal_word;
  logic [17:0] cal_expected_q;
  logic [1:0]  read_valid_q;
  logic [35:0] cal_miss_q;
  logic        cal_miss_valid_q;
  logic        cal_collect;

  assign cal_collect = cal_state == CAL_READ || cal_state == CAL_WAIT;

  always_ff @(posedge clk) begin
    cal_expected_q <= calibration_word(cal_word);
    cal_miss_q     <= {36{cal_collect}} & {{18{read_valid_q[1]}} & (compare_read[1] ^ cal_expected_q),
                                           {18{read_valid_q[0]}} & (compare_read[0] ^ cal_expected_q)};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cal_word         <= '0;
      read_valid_q     <= '0;
      cal_miss_valid_q <= 1'b0;
    end else begin
      if (cal_state == CAL_LOAD)
        cal_word <= '0;
      else if (maint_read_valid[0])
        cal_word <= cal_word + 5'd1;
      read_valid_q     <= maint_read_valid;
      cal_miss_valid_q <= cal_collect && read_valid_q[0];
    end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cal_state           <= CAL_IDLE;
      calibration_running <= 1'b0;
      calibration_done    <= 1'b0;
      calibration_aborted <= 1'b0;
      calibration_failed  <= '0;
      cal_index           <= '0;
      cal_slot            <= 1'b0;
      cal_tap             <= '0;
      cal_returned        <= '0;
      cal_bit             <= '0;
      cal_bit_last        <= 1'b0;
      cal_tap_first       <= 1'b1;
      cal_wait            <= '0;
      cal_pass            <= '0;
      cal_eye_short       <= '0;
      cal_searching       <= 1'b0;
      cal_settle          <= '0;
      cal_settle_short    <= 1'b0;
      cal_settle_long     <= 1'b0;
      cal_apply           <= '0;
    end else begin
      cal_apply <= '0;

      if (start_calibration) begin
        cal_state           <= CAL_START;
        calibration_running <= 1'b1;
        calibration_done    <= 1'b0;
        calibration_aborted <= 1'b0;
        calibration_failed  <= '0;
        cal_wait            <= 3'd1;
        cal_settle          <= '0;
        cal_settle_short    <= 1'b0;
        cal_settle_long     <= 1'b0;
      end else if (abort && calibration_running) begin
        // the delays hold a search tap, so the held trims go back in
        cal_state           <= CAL_IDLE;
        calibration_running <= 1'b0;
        calibration_aborted <= 1'b1;
        cal_searching       <= 1'b0;
        cal_apply           <= 2'b11;
      end else begin
        case (cal_state)
          CAL_START: begin
            cal_wait <= cal_wait + 3'd1;
            if (cal_wait == 3'd7) begin
              cal_state <= CAL_WRITE;
              cal_index <= '0;
              cal_slot  <= 1'b0;
            end
          end

          CAL_WRITE: begin
            cal_slot <= !cal_slot;
            if (!cal_slot) begin
              cal_index <= cal_index + 7'd1;
              if (cal_index == 7'(CALIBRATION_WORDS - 1)) begin
                cal_state     <= CAL_LOAD;
                cal_tap       <= '0;
                cal_tap_first <= 1'b1;
                cal_searching <= 1'b1;
              end
            end
          end

          CAL_LOAD: begin
            cal_apply    <= 2'b11;
            cal_wait     <= '0;
            cal_returned <= '0;
            cal_state    <= CAL_SETTLE;
          end

          // trim_done falls in the cycle after the request
          CAL_SETTLE: begin
            if (cal_wait != 3'd3) begin
              cal_wait <= cal_wait + 3'd1;
            end else if (&trim_done) begin
              cal_state <= CAL_READ;
              cal_index <= '0;
            end
          end

          CAL_READ: begin
            cal_index <= cal_index + 7'd1;
            if (cal_index == 7'(CALIBRATION_READS - 1))
              cal_state <= CAL_WAIT;
          end

          CAL_WAIT:
            if (cal_returned == 7'(CALIBRATION_READS)) begin
              cal_state    <= CAL_RECORD;
              cal_bit      <= '0;
              cal_bit_last <= 1'b0;
            end

          CAL_RECORD: begin
            cal_bit      <= cal_bit + 6'd1;
            cal_bit_last <= cal_bit == 6'd34;
            if (cal_bit_last) begin
              cal_tap       <= cal_tap + 7'd1;
              cal_tap_first <= 1'b0;
              if (cal_tap == 7'd127) begin
                cal_state     <= CAL_RESULT;
                cal_bit       <= '0;
                cal_bit_last  <= 1'b0;
                cal_eye_short <= '0;
                cal_searching <= 1'b0;
              end else begin
                cal_state <= CAL_LOAD;
              end
            end
          end

          CAL_RESULT: begin
            cal_bit      <= cal_bit + 6'd1;
            cal_bit_last <= cal_bit == 6'd34;
            if (cal_bit_last)
              cal_state <= CAL_APPLY;
          end

          // The held trims go back into the delays once the control domain has had
          // 64 cycles to take the results, or at once after a failed search. The
          // last trim comes out of its pipeline in the third cycle here.
          CAL_APPLY: begin
            cal_settle       <= cal_settle + 7'd1;
            cal_settle_short <= cal_settle == 7'd2;
            cal_settle_long  <= cal_settle == 7'd66;
            if ((cal_eye_short != '0 && cal_settle_short) || cal_settle_long) begin
              cal_apply        <= 2'b11;
              cal_wait         <= '0;
              cal_settle       <= '0;
              cal_settle_short <= 1'b0;
              cal_settle_long  <= 1'b0;
              cal_state        <= CAL_FINISH;
            end
          end

          CAL_FINISH: begin
            if (cal_wait != 3'd3) begin
              cal_wait <= cal_wait + 3'd1;
            end else if (&trim_done) begin
              cal_state           <= CAL_IDLE;
              calibration_running <= 1'b0;
              calibration_done    <= 1'b1;
              calibration_failed  <= cal_eye_short;
            end
          end

          default: ;
        endcase
      end

      // sram_registers refuses trim_load during a test or calibration
      if (trim_load)
        cal_apply <= 2'b11;

      if (reset_ended_calibration)
        calibration_aborted <= 1'b1;

      if (result_write_q && record_q[7:0] < 8'(MIN_EYE_TAPS))
        cal_eye_short[record_bit_q >= 6'd18] <= 1'b1;

      if (cal_collect && cal_miss_valid_q)
        cal_returned <= cal_returned + 7'd1;

      // The flags are shifted out one bit a cycle while the runs are recorded. A
      // start or abort needs no priority here, since either leaves them unused.
      if (cal_state == CAL_LOAD)
        cal_pass <= '1;
      else if (cal_state == CAL_RECORD)
        cal_pass <= cal_pass >> 1;
      else
        cal_pass <= cal_pass & ~cal_miss_q;
    end
  end

  always_comb begin
    cal_valid   = 1'b0;
    cal_write   = 1'b0;
    cal_address = {17'd0, cal_index[4:0]};
    cal_wdata   = calibration_word(cal_index[4:0]);
    case (cal_state)
      CAL_WRITE: begin
        cal_valid = !cal_slot;
        cal_write = 1'b1;
      end
      CAL_READ:
        cal_valid = 1'b1;
      default: ;
    endcase
  end

  // results for the control domain
  // The trims and their toggle have no reset, so that a reset of the sram domain never
  // shows the control domain a new result. They start from their initial values.
  logic cal_publish;

  assign cal_publish = cal_state == CAL_APPLY && cal_settle_short && cal_eye_short == '0 && !abort;

  initial begin
    result_trim        = '0;
    calibration_toggle = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (placed_write_q)
      result_trim[placed_bit_q] <= placed_q;
    if (cal_publish)
      calibration_toggle <= !calibration_toggle;
  end

  assign calibration_trim_a = result_trim[17:0];
  assign calibration_trim_b = result_trim[35:18];

  // trims for the delay cells
  // The held trims go in after every release of the sram domain, on trim_load and at
  // the end of a calibration. During the search every delay takes the tap under test.
  assign trim_search = cal_searching;
  assign search_tap  = cal_tap;

  assign trim_apply = cal_apply;

  // word access
  // Accesses are refused outside access mode by sram_registers. A command waits until
  // it keeps its distance from the one before (three cycles after a write, two after a
  // read). A write is answered once the SRAM has taken its data, five cycles after it
  // was issued, so that a reset after the answer cannot cut it short.
  logic       word_pending;
  logic       word_reading;
  logic [2:0] word_writing;
  logic       word_write_q;
  logic [1:0] word_port_q;
  logic [1:0] word_quiet;
  logic       word_issue;

  assign word_issue = word_pending && word_quiet == 2'd0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_pending   <= 1'b0;
      word_reading   <= 1'b0;
      word_writing   <= '0;
      word_write_q   <= 1'b0;
      word_port_q    <= '0;
      word_quiet     <= '0;
      word_done      <= 1'b0;
      word_read_data <= '0;
    end else begin
      word_done <= 1'b0;

      if (word_quiet != 2'd0)
        word_quiet <= word_quiet - 2'd1;

      if (word_request) begin
        word_pending <= 1'b1;
        word_write_q <= word_write;
        word_port_q  <= word_port;
      end else if (word_issue) begin
        word_pending <= 1'b0;
        word_quiet   <= word_write_q ? 2'd2 : 2'd1;
        if (word_write_q)
          word_writing <= 3'd5;
        else
          word_reading <= 1'b1;
      end

      if (word_writing != 3'd0) begin
        word_writing <= word_writing - 3'd1;
        word_done    <= word_writing == 3'd1;
      end

      if (word_reading && |(maint_read_valid & word_port_q)) begin
        word_reading   <= 1'b0;
        word_done      <= 1'b1;
        word_read_data <= word_port_q[0] ? maint_read_data[0] : maint_read_data[1];
      end
    end
  end

  // hold the request until it is issued
  logic [21:0] word_address_q;
  logic [17:0] word_write_data_q;

  always_ff @(posedge clk)
    if (word_request) begin
      word_address_q    <= word_address;
      word_write_data_q <= word_write_data;
    end

  // commands, registered on their way to the ports
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      maint_valid <= '0;
      maint_write <= '0;
    end else if (test_running) begin
      maint_valid <= {2{test_valid}};
      maint_write <= {2{test_write}};
    end else if (calibration_running) begin
      maint_valid <= {2{cal_valid}};
      maint_write <= {2{cal_write}};
    end else begin
      maint_valid <= word_issue ? word_port_q : 2'b00;
      maint_write <= {2{word_write_q}};
    end
  end

  always_ff @(posedge clk) begin
    if (test_running) begin
      maint_addr  <= {2{test_address}};
      maint_wdata <= {2{test_word(test_address) ^ {18{test_complement}}}};
    end else if (calibration_running) begin
      maint_addr  <= {2{cal_address}};
      maint_wdata <= {2{cal_wdata}};
    end else begin
      maint_addr  <= {2{word_address_q}};
      maint_wdata <= {2{word_write_data_q}};
    end
  end

  assign busy = test_running || calibration_running;

  // flags without reset, held through the reset and its first cycle after
  always_ff @(posedge clk) begin
    if (out_of_reset) begin
      if (start_test)
        test_started_q <= 1'b1;
      else if (!test_running)
        test_started_q <= 1'b0;
      if (start_calibration)
        calibration_started_q <= 1'b1;
      else if (!calibration_running)
        calibration_started_q <= 1'b0;
    end
  end

endmodule
