module register_bus
  import tf_pkg::*;
#(
  // configuration reset values
  parameter logic [11:0]            LATENCY         = 12'd20,
  parameter logic [11:0]            BC0_PRESET      = 12'd0,
  parameter logic [6:0]             READ_OFFSET     = 7'd19,
  parameter logic [NUM_LINKS*7-1:0] ARRIVAL_OFFSET  = {NUM_LINKS{7'd127}},
  parameter logic [4:0]             PROBE_TAPS      = 5'd8,
  parameter logic [6:0]             UI_TAPS         = 7'd71,
  parameter logic [3:0]             CRC_ERROR_LIMIT = 4'd4,
  parameter logic [3:0]             CROSSING_LIMIT  = 4'd4,
  parameter logic [3:0]             LOCK_FRAMES     = 4'd8,
  parameter logic [2:0]             SLACK_MARGIN    = 3'd2,
  parameter logic [NUM_LINKS*6-1:0] SLACK_LOW       = {NUM_LINKS{6'd1}},
  parameter logic [NUM_LINKS*6-1:0] SLACK_HIGH      = {NUM_LINKS{6'd12}},

  // blocks present in the image
  parameter bit TRACK_FINDER   = 1'b1,
  parameter bit LINK_SPY       = 1'b1,
  parameter bit OUTPUT_SPY     = 1'b1,
  parameter bit SRAM_REGISTERS = 1'b1,

  parameter int TIMEOUT_CYCLES = 128,
  parameter int HOLD_PULSE_CYCLES = 1024
) (
  input  logic                          clk,
  input  logic                          rst,

  // register bus from the protocol engine
  input  logic                          bus_request,
  input  logic                          bus_write,
  input  logic [23:0]                   bus_address,
  input  logic [31:0]                   bus_write_data,
  output logic                          bus_done,
  output logic [31:0]                   bus_read_data,
  output logic                          bus_error,
  output logic [2:0]                    bus_domain,

  // control-domain targets
  output logic                          engine_target_valid,
  output logic                          engine_target_write,
  output logic [23:0]                   engine_target_address,
  output logic [31:0]                   engine_target_write_data,
  input  logic                          engine_target_ready,
  input  logic [31:0]                   engine_target_read_data,
  input  logic                          engine_target_error,

  output logic                          mdio_target_valid,
  output logic                          mdio_target_write,
  output logic [23:0]                   mdio_target_address,
  output logic [31:0]                   mdio_target_write_data,
  input  logic                          mdio_target_ready,
  input  logic [31:0]                   mdio_target_read_data,
  input  logic                          mdio_target_error,

  // bridges, 0 core, 1 sram, 2 rx word, 3 tx word
  /* verilator lint_off SYNCASYNCNET */
  input  logic [3:0]                    domain_rst,
  /* verilator lint_on SYNCASYNCNET */
  output logic [3:0]                    bridge_request_toggle,
  output logic [3:0][2:0]               bridge_request_tag,
  output logic [3:0]                    bridge_request_write,
  output logic [3:0][23:0]              bridge_request_address,
  output logic [3:0][31:0]              bridge_request_data,
  input  logic [3:0]                    bridge_answer_toggle,
  input  logic [3:0][2:0]               bridge_answer_tag,
  input  logic [3:0]                    bridge_answer_error,
  input  logic [3:0][31:0]              bridge_answer_data,

  // control and status
  input  logic [3:0]                    board_addr,
  input  logic [3:0]                    status_pins,
  input  logic [12:0]                   busy_causes,
  input  logic [14:0]                   fault_causes,
  input  logic                          lookup_fault,
  input  logic                          lookup_missing,
  input  logic                          check_error,
  input  logic [5:0]                    lookup_sram_status,
  input  logic                          publish_error,
  input  logic [2:0]                    sequencer_state,
  input  logic                          clock_present,
  input  logic                          clock_steady,
  input  logic [2:0]                    locks_dropped,
  input  logic                          lock_timeout,
  input  logic                          launch_failed,
  input  logic                          launch_ok,
  input  logic [7:0]                    recovery_count,
  input  logic [7:0]                    launch_attempts,
  input  logic                          recovery,
  input  logic                          lock_lost,
  input  logic                          released,
  output logic [6:0]                    domain_hold,

  // trims found by the read calibration, stable when the toggle changes
  input  logic [17:0][6:0]              calibration_trim_a,
  input  logic [17:0][6:0]              calibration_trim_b,
  input  logic                          calibration_toggle,

  // configuration held in control
  output logic [11:0]                   cfg_bc0_preset,
  output logic [6:0]                    cfg_read_offset,
  output logic [NUM_LINKS-1:0][6:0]     cfg_arrival_offset,
  output logic [4:0]                    cfg_probe_taps,
  output logic [6:0]                    cfg_ui_taps,
  output logic [3:0]                    cfg_crc_error_limit,
  output logic [3:0]                    cfg_crossing_error_limit,
  output logic [3:0]                    cfg_lock_frames,
  output logic [2:0]                    cfg_slack_margin,
  output logic [NUM_LINKS-1:0][5:0]     cfg_slack_low,
  output logic [NUM_LINKS-1:0][5:0]     cfg_slack_high,
  output logic [NUM_LINKS-1:0][11:0]    cfg_spy_start,
  output logic [NUM_LINKS-1:0]          cfg_playback_enable,
  output logic [NUM_LINKS-1:0][11:0]    cfg_playback_start,
  output logic [NUM_LINKS-1:0][10:0]    cfg_playback_count,
  output logic [1:0]                    cfg_mode,
  output logic                          cfg_table_valid,
  output logic [17:0][6:0]              cfg_trim_a,
  output logic [17:0][6:0]              cfg_trim_b,
  output logic [11:0]                   cfg_latency,
  output logic                          cfg_force_training,
  output logic [11:0]                   cfg_output_spy_start
);

  // access kinds
  localparam logic [2:0] KIND_ERROR  = 3'd0;
  localparam logic [2:0] KIND_LOCAL  = 3'd1;
  localparam logic [2:0] KIND_ENGINE = 3'd2;
  localparam logic [2:0] KIND_MDIO   = 3'd3;
  localparam logic [2:0] KIND_CORE   = 3'd4;
  localparam logic [2:0] KIND_SRAM   = 3'd5;
  localparam logic [2:0] KIND_RX     = 3'd6;
  localparam logic [2:0] KIND_TX     = 3'd7;

  localparam logic [31:0] ID          = 32'h44544631;
  localparam logic [31:0] MAP_VERSION = 32'd1;

  // address decode
  function automatic logic [2:0] decode(input logic [23:0] address, input logic write);
    logic [7:0]  low;
    logic [13:0] spy;
    low = address[7:0];
    spy = address[13:0];
    decode = KIND_ERROR;
    casez (address[23:8])
      16'h0000: if (low <= 8'h08 && (!write || low == 8'h05 || low == 8'h06 || low == 8'h07)) decode = KIND_LOCAL;
      16'h0001: begin
        if (low < 8'h12 || (low >= 8'h20 && low < 8'h32))
          decode = KIND_LOCAL;
        else if (low == 8'h3F)
          decode = write ? KIND_SRAM : KIND_LOCAL;
      end
      16'h0100: begin
        if (low <= 8'h06)
          decode = KIND_LOCAL;
        else if (low == 8'h08 || (!write && low >= 8'h09 && low <= 8'h0C))
          decode = KIND_CORE;
      end
      16'h0200: if (low <= 8'h04) decode = KIND_LOCAL;
      16'h0201, 16'h0202, 16'h0203, 16'h0204, 16'h0205:
        if (!write && (low <= 8'h04 || (low >= 8'h10 && low < 8'h16))) decode = KIND_RX;
      16'h0300: if (low == 8'h00) decode = KIND_LOCAL;
      16'h0301, 16'h0302, 16'h0303, 16'h0304, 16'h0305: begin
        if (low <= 8'h01)
          decode = KIND_LOCAL;
        else if (!write && low <= 8'h06)
          decode = KIND_CORE;
      end
      16'h04??, 16'h050?, 16'h051?, 16'h052?, 16'h053?: begin
        if (spy == 14'h0001 || (spy >= 14'h0008 && spy <= 14'h000A))
          decode = KIND_LOCAL;
        else if (LINK_SPY && (spy == 14'h0000 || (spy >= 14'h2000 && spy < 14'h3000) ||
                              (!write && (spy == 14'h0002 || (spy >= 14'h1000 && spy < 14'h2000)))))
          decode = KIND_RX;
      end
      16'h100?, 16'h101?, 16'h102?, 16'h103?, 16'h104?, 16'h105?, 16'h106?, 16'h107?, 16'h108?, 16'h109?:
        if (TRACK_FINDER && write && address[12:0] < 13'h1400) decode = KIND_CORE;
      16'h110?:
        if (TRACK_FINDER && write && address[11:0] < 12'h880) decode = KIND_CORE;
      16'h1200: begin
        if (low <= 8'h01)
          decode = write ? KIND_SRAM : KIND_LOCAL;
        else if (!write && low <= 8'h04)
          decode = KIND_CORE;
        else if (SRAM_REGISTERS && !write && low == 8'h05)
          decode = KIND_SRAM;
      end
      16'h1201, 16'h1202: if (SRAM_REGISTERS && !write && low <= 8'h06) decode = KIND_SRAM;
      16'h1300: begin
        if (low <= 8'h01 || low == 8'h09)
          decode = KIND_LOCAL;
        else if (!write && low == 8'h02)
          decode = KIND_TX;
        else if (OUTPUT_SPY && (low == 8'h08 || (!write && low == 8'h0A)))
          decode = KIND_CORE;
      end
      16'h131?: if (OUTPUT_SPY && !write) decode = KIND_CORE;
      16'h1400: begin
        if (low < 8'h20)
          decode = KIND_ENGINE;
        else if (low < 8'h30)
          decode = KIND_MDIO;
      end
      16'h1401: decode = KIND_ENGINE;
      default: begin
        if (SRAM_REGISTERS && address[23:22] != 2'b00 && (write || address[23:22] != 2'b11))
          decode = KIND_SRAM;
      end
    endcase
  endfunction

  // status bits of the sram and tx marker domains
  logic [5:0] lookup_sram_sync;
  logic       publish_error_sync;

  sync_bits #(.WIDTH(7)) status_sync (
    .clk,
    .in ({lookup_sram_status, publish_error}),
    .out({lookup_sram_sync, publish_error_sync})
  );

  // access sequence
  typedef enum logic [1:0] {
    IDLE,
    DISPATCH,
    WAIT
  } state_t;

  localparam int TIMER_BITS = $clog2(TIMEOUT_CYCLES + 1);

  state_t                state;
  logic [2:0]            kind;
  logic [23:0]           address_q;
  logic                  write_q;
  logic [31:0]           data_q;
  logic [TIMER_BITS-1:0] target_timer;
  logic [31:0]           local_data;
  logic                  local_write;
  logic [3:0]            bridge_request;
  logic [3:0]            bridge_done;
  logic [3:0][31:0]      bridge_read_data;
  logic [3:0]            bridge_error;
  logic [3:0]            bridge_refused;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]            bridge_accepting;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]            bridge_timeout;

  // link index of the per-link blocks
  logic [2:0] status_link;
  logic [2:0] spy_link;

  assign status_link = 3'(address_q[10:8] - 3'd1);
  assign spy_link = address_q[16:14];

  assign local_write = state == DISPATCH && kind == KIND_LOCAL && write_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      kind <= KIND_ERROR;
      address_q <= '0;
      write_q <= 1'b0;
      data_q <= '0;
      target_timer <= '0;
      bus_done <= 1'b0;
      bus_read_data <= '0;
      bus_error <= 1'b0;
      bus_domain <= '0;
      engine_target_valid <= 1'b0;
      mdio_target_valid <= 1'b0;
      bridge_request <= '0;
    end else begin
      bus_done <= 1'b0;
      engine_target_valid <= 1'b0;
      mdio_target_valid <= 1'b0;
      bridge_request <= '0;

      case (state)
        IDLE: begin
          if (bus_request) begin
            state <= DISPATCH;
            kind <= decode(bus_address, bus_write);
            address_q <= bus_address;
            write_q <= bus_write;
            data_q <= bus_write_data;
          end
        end

        DISPATCH: begin
          target_timer <= '0;
          case (kind)
            KIND_LOCAL: begin
              state <= IDLE;
              bus_done <= 1'b1;
              bus_read_data <= write_q ? 32'd0 : local_data;
              bus_error <= 1'b0;
              bus_domain <= '0;
            end
            KIND_ENGINE: begin
              state <= WAIT;
              engine_target_valid <= 1'b1;
            end
            KIND_MDIO: begin
              state <= WAIT;
              mdio_target_valid <= 1'b1;
            end
            KIND_CORE, KIND_SRAM, KIND_RX, KIND_TX: begin
              state <= WAIT;
              bridge_request[kind[1:0]] <= 1'b1;
            end
            default: begin
              state <= IDLE;
              bus_done <= 1'b1;
              bus_read_data <= '0;
              bus_error <= 1'b1;
              bus_domain <= '0;
            end
          endcase
        end

        // control-domain targets answer within the bridge time, or end as not built
        WAIT: begin
          target_timer <= target_timer + 1'b1;
          if (kind == KIND_ENGINE || kind == KIND_MDIO) begin
            if ((kind == KIND_ENGINE && engine_target_ready) || (kind == KIND_MDIO && mdio_target_ready)) begin
              state <= IDLE;
              bus_done <= 1'b1;
              bus_read_data <= kind == KIND_ENGINE ? engine_target_read_data : mdio_target_read_data;
              bus_error <= kind == KIND_ENGINE ? engine_target_error : mdio_target_error;
              bus_domain <= '0;
            end else if (target_timer == TIMER_BITS'(TIMEOUT_CYCLES)) begin
              state <= IDLE;
              bus_done <= 1'b1;
              bus_read_data <= '0;
              bus_error <= 1'b1;
              bus_domain <= '0;
            end
          end else if (bridge_done[kind[1:0]]) begin
            state <= IDLE;
            bus_done <= 1'b1;
            bus_read_data <= bridge_read_data[kind[1:0]];
            bus_error <= bridge_error[kind[1:0]];
            bus_domain <= bridge_error[kind[1:0]] ? 3'(kind[1:0]) + 3'd2 : 3'd0;
            // bits of output_status and lookup_status that are not kept in their bridge's domain
            if (kind == KIND_TX && !bridge_error[3])
              bus_read_data <= bridge_read_data[3] | {16'd0, launch_attempts, 3'd0, publish_error_sync, 3'd0, launch_ok};
            if (kind == KIND_CORE && !bridge_error[0] && address_q == 24'h120002)
              bus_read_data <= bridge_read_data[0] | {23'd0, lookup_sram_sync[5:2], lookup_sram_sync[1:0], 3'd0};
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign engine_target_write = write_q;
  assign engine_target_address = address_q;
  assign engine_target_write_data = data_q;
  assign mdio_target_write = write_q;
  assign mdio_target_address = address_q;
  assign mdio_target_write_data = data_q;

  // bridges
  for (genvar index = 0; index < 4; index++) begin : g_bridge
    register_bridge_control #(
      .TIMEOUT_CYCLES(TIMEOUT_CYCLES)
    ) bridge (
      .clk,
      .rst,
      .domain_rst     (domain_rst[index]),
      .request        (bridge_request[index]),
      .write          (write_q),
      .address        (address_q),
      .write_data     (data_q),
      .done           (bridge_done[index]),
      .read_data      (bridge_read_data[index]),
      .error          (bridge_error[index]),
      .accepting      (bridge_accepting[index]),
      .refused        (bridge_refused[index]),
      .timeout        (bridge_timeout[index]),
      .request_toggle (bridge_request_toggle[index]),
      .request_tag    (bridge_request_tag[index]),
      .request_write  (bridge_request_write[index]),
      .request_address(bridge_request_address[index]),
      .request_data   (bridge_request_data[index]),
      .answer_toggle  (bridge_answer_toggle[index]),
      .answer_tag     (bridge_answer_tag[index]),
      .answer_error   (bridge_answer_error[index]),
      .answer_data    (bridge_answer_data[index])
    );
  end

  logic [7:0] timeout_count;

  always_ff @(posedge clk)
    if (rst)
      timeout_count <= '0;
    else if (|bridge_timeout && timeout_count != 8'hFF)
      timeout_count <= timeout_count + 8'd1;

  // copies written through the sram domain
  // mode and table_valid change only when the sram side has taken the write
  logic sram_side_taken;

  assign sram_side_taken = state == WAIT && kind == KIND_SRAM && bridge_done[1] && !bridge_error[1] && write_q &&
                           address_q[23:8] == 16'h1200;

  // causes, sticky until written with 1
  logic        lookup_fault_sync;
  logic        lookup_missing_sync;
  logic        check_error_sync;
  logic [2:0]  recovery_cause;
  logic [15:0] error_cause;
  logic [15:0] error_events;

  sync_bits #(.WIDTH(3)) lookup_sync (
    .clk,
    .in ({lookup_fault, lookup_missing, check_error}),
    .out({lookup_fault_sync, lookup_missing_sync, check_error_sync})
  );

  always_comb begin
    error_events = {released && check_error_sync, fault_causes};
    error_events[7] = fault_causes[7] || (released && lookup_fault_sync);
    error_events[8] = fault_causes[8] || (released && lookup_missing_sync);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recovery_cause <= '0;
      error_cause <= '0;
    end else begin
      recovery_cause <= (local_write && address_q == 24'h000005 ? recovery_cause & ~data_q[2:0] : recovery_cause) |
                        (recovery ? {clock_present && !lock_lost, lock_lost, !clock_present} : 3'd0);
      error_cause <= (local_write && address_q == 24'h000006 ? error_cause & ~data_q[15:0] : error_cause) |
                     error_events;
    end
  end

  // domain holds, the rgmii rx hold ends by itself
  localparam int PULSE_BITS = $clog2(HOLD_PULSE_CYCLES + 1);

  logic [PULSE_BITS-1:0] hold_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      domain_hold <= '0;
      hold_time <= '0;
    end else if (local_write && address_q == 24'h000007) begin
      domain_hold <= data_q[6:0];
      hold_time <= '0;
    end else if (domain_hold[6]) begin
      hold_time <= hold_time + 1'b1;
      if (hold_time == PULSE_BITS'(HOLD_PULSE_CYCLES - 1))
        domain_hold[6] <= 1'b0;
    end
  end

  // configuration registers
  // The calibration results are copied when their toggle has passed the synchronizer,
  // by which time they have been stable for two cycles.
  logic calibration_sync;
  logic calibration_seen;

  sync_bits calibration_toggle_sync (
    .clk,
    .in (calibration_toggle),
    .out(calibration_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_bc0_preset <= BC0_PRESET;
      cfg_read_offset <= READ_OFFSET;
      cfg_arrival_offset <= ARRIVAL_OFFSET;
      cfg_probe_taps <= PROBE_TAPS;
      cfg_ui_taps <= UI_TAPS;
      cfg_crc_error_limit <= CRC_ERROR_LIMIT;
      cfg_crossing_error_limit <= CROSSING_LIMIT;
      cfg_lock_frames <= LOCK_FRAMES;
      cfg_slack_margin <= SLACK_MARGIN;
      cfg_slack_low <= SLACK_LOW;
      cfg_slack_high <= SLACK_HIGH;
      cfg_spy_start <= '0;
      cfg_playback_enable <= '0;
      cfg_playback_start <= '0;
      cfg_playback_count <= {NUM_LINKS{11'd1024}};
      cfg_mode <= 2'd1;
      cfg_table_valid <= 1'b0;
      cfg_trim_a <= '0;
      cfg_trim_b <= '0;
      cfg_latency <= LATENCY;
      cfg_force_training <= 1'b0;
      cfg_output_spy_start <= '0;
      calibration_seen <= calibration_sync;
    end else begin
      calibration_seen <= calibration_sync;
      if (calibration_sync != calibration_seen) begin
        cfg_trim_a <= calibration_trim_a;
        cfg_trim_b <= calibration_trim_b;
      end

      // a memory test or calibration overwrites the table
      if (sram_side_taken && address_q[7:0] == 8'h00) begin
        cfg_mode <= data_q[1:0];
        if (data_q[1])
          cfg_table_valid <= 1'b0;
      end
      if (sram_side_taken && address_q[7:0] == 8'h01)
        cfg_table_valid <= data_q[0];

      if (local_write) begin
        casez (address_q)
          24'h000100, 24'h000101, 24'h000102, 24'h000103, 24'h000104, 24'h000105, 24'h000106, 24'h000107,
          24'h000108, 24'h000109, 24'h00010A, 24'h00010B, 24'h00010C, 24'h00010D, 24'h00010E, 24'h00010F,
          24'h000110, 24'h000111:
            cfg_trim_a[address_q[4:0]] <= data_q[6:0];
          24'h000120, 24'h000121, 24'h000122, 24'h000123, 24'h000124, 24'h000125, 24'h000126, 24'h000127,
          24'h000128, 24'h000129, 24'h00012A, 24'h00012B, 24'h00012C, 24'h00012D, 24'h00012E, 24'h00012F,
          24'h000130, 24'h000131:
            cfg_trim_b[address_q[4:0]] <= data_q[6:0];
          24'h010000: cfg_bc0_preset <= data_q[11:0];
          24'h010001: cfg_read_offset <= data_q[6:0];
          24'h010002, 24'h010003, 24'h010004, 24'h010005, 24'h010006:
            cfg_arrival_offset[address_q[2:0] - 3'd2] <= data_q[6:0];
          24'h020000: cfg_probe_taps <= data_q[4:0];
          24'h020001: cfg_ui_taps <= data_q[6:0];
          24'h020002: cfg_crc_error_limit <= data_q[3:0];
          24'h020003: cfg_crossing_error_limit <= data_q[3:0];
          24'h020004: cfg_lock_frames <= data_q[3:0];
          24'h030000: cfg_slack_margin <= data_q[2:0];
          24'h0301?0, 24'h0302?0, 24'h0303?0, 24'h0304?0, 24'h0305?0:
            if (address_q[7:0] == 8'h00) cfg_slack_low[status_link] <= data_q[5:0];
          24'h0301?1, 24'h0302?1, 24'h0303?1, 24'h0304?1, 24'h0305?1:
            if (address_q[7:0] == 8'h01) cfg_slack_high[status_link] <= data_q[5:0];
          24'h130000: cfg_latency <= data_q[11:0];
          24'h130001: cfg_force_training <= data_q[0];
          24'h130009: cfg_output_spy_start <= data_q[11:0];
          default: begin
            if (address_q[23:18] == 6'b000001) begin
              case (address_q[13:0])
                14'h0001: cfg_spy_start[spy_link] <= data_q[11:0];
                14'h0008: cfg_playback_enable[spy_link] <= data_q[0];
                14'h0009: cfg_playback_start[spy_link] <= data_q[11:0];
                14'h000A: cfg_playback_count[spy_link] <= data_q[10:0];
                default: ;
              endcase
            end
          end
        endcase
      end
    end
  end

  // local reads
  logic [31:0] sequencer_word;
  logic [31:0] bridge_word;

  assign sequencer_word = {launch_attempts, recovery_count, 1'b0, launch_ok, launch_failed, lock_timeout, 1'b0,
                           locks_dropped, 2'b00, clock_steady, clock_present, 1'b0, sequencer_state};
  assign bridge_word = {16'd0, timeout_count, 2'b00, bridge_refused, 2'b00};

  always_comb begin
    local_data = '0;
    casez (address_q)
      24'h000000: local_data = ID;
      24'h000001: local_data = MAP_VERSION;
      24'h000002: local_data = {28'd0, board_addr};
      24'h000003: local_data = {11'd0, busy_causes, 4'd0, status_pins};
      24'h000004: local_data = sequencer_word;
      24'h000005: local_data = {29'd0, recovery_cause};
      24'h000006: local_data = {16'd0, error_cause};
      24'h000007: local_data = {25'd0, domain_hold};
      24'h000008: local_data = bridge_word;
      24'h0001??: begin
        if (address_q[7:0] < 8'h12)
          local_data = {25'd0, cfg_trim_a[address_q[4:0]]};
        else if (address_q[7:5] == 3'b001 && address_q[4:0] < 5'd18)
          local_data = {25'd0, cfg_trim_b[address_q[4:0]]};
      end
      24'h010000: local_data = {20'd0, cfg_bc0_preset};
      24'h010001: local_data = {25'd0, cfg_read_offset};
      24'h010002, 24'h010003, 24'h010004, 24'h010005, 24'h010006:
        local_data = {25'd0, cfg_arrival_offset[address_q[2:0] - 3'd2]};
      24'h020000: local_data = {27'd0, cfg_probe_taps};
      24'h020001: local_data = {25'd0, cfg_ui_taps};
      24'h020002: local_data = {28'd0, cfg_crc_error_limit};
      24'h020003: local_data = {28'd0, cfg_crossing_error_limit};
      24'h020004: local_data = {28'd0, cfg_lock_frames};
      24'h030000: local_data = {29'd0, cfg_slack_margin};
      24'h0301??, 24'h0302??, 24'h0303??, 24'h0304??, 24'h0305??: begin
        if (address_q[7:0] == 8'h00)
          local_data = {26'd0, cfg_slack_low[status_link]};
        else if (address_q[7:0] == 8'h01)
          local_data = {26'd0, cfg_slack_high[status_link]};
      end
      24'h120000: local_data = {30'd0, cfg_mode};
      24'h120001: local_data = {31'd0, cfg_table_valid};
      24'h130000: local_data = {20'd0, cfg_latency};
      24'h130001: local_data = {31'd0, cfg_force_training};
      24'h130009: local_data = {20'd0, cfg_output_spy_start};
      default: begin
        if (address_q[23:18] == 6'b000001) begin
          case (address_q[13:0])
            14'h0001: local_data = {20'd0, cfg_spy_start[spy_link]};
            14'h0008: local_data = {31'd0, cfg_playback_enable[spy_link]};
            14'h0009: local_data = {20'd0, cfg_playback_start[spy_link]};
            14'h000A: local_data = {21'd0, cfg_playback_count[spy_link]};
            default: ;
          endcase
        end
      end
    endcase
  end

endmodule
