module sram_registers #(
  parameter int TEST_ADDRESS_BITS = 22
) (
  input  logic                  clk,
  input  logic                  rst,

  // target bus
  input  logic                  target_valid,
  input  logic                  target_write,
  input  logic [23:0]           target_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           target_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  target_ready,
  output logic [31:0]           target_read_data,
  output logic                  target_error,

  // held in control
  input  logic [1:0]            cfg_mode,

  // calibration results for the control domain
  output logic [17:0][6:0]      calibration_trim_a,
  output logic [17:0][6:0]      calibration_trim_b,
  output logic                  calibration_toggle,

  // sram side of pt_lookup
  input  logic [31:0]           check_error_count,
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

  // word addresses
  localparam logic [23:0] TRIM_LOAD_ADDRESS   = 24'h00013f;
  localparam logic [23:0] MODE_ADDRESS        = 24'h120000;
  localparam logic [23:0] TABLE_VALID_ADDRESS = 24'h120001;
  localparam logic [23:0] CHECK_ERRORS        = 24'h120005;

  logic                  mode_write;
  logic                  trim_load;
  logic                  word_request;
  logic                  word_done;
  logic [17:0]           word_read_data;
  logic [1:0]            mode;
  logic                  busy;
  logic                  test_running;
  logic                  test_done;
  logic                  test_aborted;
  logic [1:0]            test_step;
  logic                  test_complement;
  logic [1:0][31:0]      error_count;
  logic [1:0][21:0]      first_error_address;
  logic [1:0][17:0]      first_error_expected;
  logic [1:0][17:0]      first_error_read;
  logic [1:0][17:0]      error_bits;
  logic                  calibration_running;
  logic                  calibration_done;
  logic                  calibration_aborted;
  logic [1:0]            calibration_failed;

  // address decode, registered in the cycle after target_valid
  // The bridge holds the address and data until target_ready, so the decoded request
  // is acted on one cycle later. Each register gets a flag of its own, and the reads
  // are told apart from the writes here already.
  logic address_word;
  logic address_trim_load;
  logic address_mode;
  logic address_table_valid;
  logic address_check_errors;
  logic address_test;

  assign address_word         = target_address[23:22] != 2'b00;
  assign address_trim_load    = target_address == TRIM_LOAD_ADDRESS;
  assign address_mode         = target_address == MODE_ADDRESS;
  assign address_table_valid  = target_address == TABLE_VALID_ADDRESS;
  assign address_check_errors = target_address == CHECK_ERRORS;
  assign address_test         = target_address[23:10] == 14'h0480
                                && (target_address[9:8] == 2'b01 || target_address[9:8] == 2'b10)
                                && target_address[7:3] == '0 && target_address[2:0] != 3'd7;

  logic is_word;
  logic is_word_both_read;
  logic is_trim_load;
  logic is_mode;
  logic is_table_valid;
  logic is_check_errors;
  logic is_test;
  logic is_known;
  logic read_mode;
  logic read_check_errors;
  logic read_test;
  logic request_q;

  // taken from the registered flags, so that no decode feeds another
  assign is_known = is_word || is_trim_load || is_mode || is_table_valid || is_check_errors || is_test;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request_q         <= 1'b0;
      is_word           <= 1'b0;
      is_word_both_read <= 1'b0;
      is_trim_load      <= 1'b0;
      is_mode           <= 1'b0;
      is_table_valid    <= 1'b0;
      is_check_errors   <= 1'b0;
      is_test           <= 1'b0;
      read_mode         <= 1'b0;
      read_check_errors <= 1'b0;
      read_test         <= 1'b0;
    end else begin
      request_q         <= target_valid;
      is_word           <= address_word;
      is_word_both_read <= target_address[23:22] == 2'b11 && !target_write;
      is_trim_load      <= address_trim_load;
      is_mode           <= address_mode;
      is_table_valid    <= address_table_valid;
      is_check_errors   <= address_check_errors;
      is_test           <= address_test;
      read_mode         <= address_mode && !target_write;
      read_check_errors <= address_check_errors && !target_write;
      read_test         <= address_test && !target_write;
    end

  // SRAM word windows: 0x40 SRAM A, 0x80 SRAM B, 0xC0 both (write only)
  logic [1:0] word_port;

  assign word_port = target_address[23:22];

  // read data
  // It is taken in the cycle of target_valid, since the address is held from then
  // on. The error flags are a cycle older than the counts they stand for.
  logic        test_port;
  logic [1:0]  error_seen;
  logic [31:0] test_data;
  logic [31:0] check_count_q;
  logic [31:0] read_value;

  assign test_port = target_address[9];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      error_seen <= '0;
    else
      error_seen <= {error_count[1] != '0, error_count[0] != '0};

  always_ff @(posedge clk) begin
    case (target_address[2:0])
      3'd0:    test_data <= {24'd0, test_aborted, test_complement, test_step, 1'b0, error_seen[test_port], test_done,
                             test_running};
      3'd1:    test_data <= error_count[test_port];
      3'd2:    test_data <= {10'd0, first_error_address[test_port]};
      3'd3:    test_data <= {14'd0, first_error_expected[test_port]};
      3'd4:    test_data <= {14'd0, first_error_read[test_port]};
      3'd5:    test_data <= {14'd0, error_bits[test_port]};
      default: test_data <= {28'd0, calibration_aborted, calibration_failed[test_port], calibration_done,
                             calibration_running};
    endcase
    check_count_q <= check_error_count;
  end

  // writes and refused accesses read as zero
  assign read_value = ({32{read_mode}} & {30'd0, mode}) | ({32{read_check_errors}} & check_count_q)
                      | ({32{read_test}} & test_data);

  // answers and side effects
  // Words are refused outside access mode and a read of both at once, a trim load
  // in lookup mode, and table_valid during a test or calibration.
  logic answer_error;
  logic word_wait;

  assign word_request = is_word && mode == 2'd1 && !busy && !is_word_both_read;
  assign mode_write   = is_mode && target_write;
  assign trim_load    = is_trim_load && target_write && target_write_data[0] && mode != 2'd0 && !busy;
  assign answer_error = !is_known || (is_word && !word_request) || (is_trim_load && target_write && (mode == 2'd0 || busy))
                        || (is_table_valid && (!target_write || busy)) || ((is_check_errors || is_test) && target_write);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      target_ready     <= 1'b0;
      target_error     <= 1'b0;
      target_read_data <= '0;
      word_wait        <= 1'b0;
    end else begin
      target_ready <= 1'b0;
      target_error <= 1'b0;

      if (request_q && word_request) begin
        word_wait <= 1'b1;
      end else if (request_q) begin
        target_ready <= 1'b1;
        target_error <= answer_error;
      end

      if (request_q)
        target_read_data <= read_value;

      if (word_wait && word_done) begin
        word_wait        <= 1'b0;
        target_ready     <= 1'b1;
        target_read_data <= target_write ? '0 : {14'd0, word_read_data};
      end
    end
  end

  // side effects one cycle after the answer is decided
  logic       mode_write_q;
  logic [1:0] mode_value_q;
  logic       trim_load_q;
  logic       word_request_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mode_write_q   <= 1'b0;
      trim_load_q    <= 1'b0;
      word_request_q <= 1'b0;
    end else begin
      mode_write_q   <= request_q && mode_write;
      trim_load_q    <= request_q && trim_load;
      word_request_q <= request_q && word_request;
    end

  always_ff @(posedge clk)
    mode_value_q <= target_write_data[1:0];

  sram_maintenance #(
    .TEST_ADDRESS_BITS(TEST_ADDRESS_BITS)
  ) maintenance (
    .clk                 (clk),
    .rst                 (rst),
    .cfg_mode            (cfg_mode),
    .mode_write          (mode_write_q),
    .mode_write_value    (mode_value_q),
    .trim_load           (trim_load_q),
    .word_request        (word_request_q),
    .word_write          (target_write),
    .word_port           (word_port),
    .word_address        (target_address[21:0]),
    .word_write_data     (target_write_data[17:0]),
    .word_done           (word_done),
    .word_read_data      (word_read_data),
    .mode                (mode),
    .busy                (busy),
    .test_running        (test_running),
    .test_done           (test_done),
    .test_aborted        (test_aborted),
    .test_step           (test_step),
    .test_complement     (test_complement),
    .error_count         (error_count),
    .first_error_address (first_error_address),
    .first_error_expected(first_error_expected),
    .first_error_read    (first_error_read),
    .error_bits          (error_bits),
    .calibration_running (calibration_running),
    .calibration_done    (calibration_done),
    .calibration_aborted (calibration_aborted),
    .calibration_failed  (calibration_failed),
    .calibration_trim_a  (calibration_trim_a),
    .calibration_trim_b  (calibration_trim_b),
    .calibration_toggle  (calibration_toggle),
    .maint_enable        (maint_enable),
    .maint_valid         (maint_valid),
    .maint_write         (maint_write),
    .maint_addr          (maint_addr),
    .maint_wdata         (maint_wdata),
    .maint_read_valid    (maint_read_valid),
    .maint_read_data     (maint_read_data),
    .trim_apply          (trim_apply),
    .trim_search         (trim_search),
    .search_tap          (search_tap),
    .trim_done           (trim_done)
  );

endmodule
