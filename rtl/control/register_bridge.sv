/* verilator lint_off DECLFILENAME */
module register_bridge_control #(
  parameter int TIMEOUT_CYCLES = 128
) (
  input  logic        clk,
  input  logic        rst,

  // reset of the target domain, asynchronous here
  /* verilator lint_off SYNCASYNCNET */
  input  logic        domain_rst,
  /* verilator lint_on SYNCASYNCNET */

  // fabric side
  input  logic        request,
  input  logic        write,
  input  logic [23:0] address,
  input  logic [31:0] write_data,
  output logic        done,
  output logic [31:0] read_data,
  output logic        error,
  output logic        accepting,
  output logic        refused,
  output logic        timeout,

  // towards the target half
  output logic        request_toggle,
  output logic [2:0]  request_tag,
  output logic        request_write,
  output logic [23:0] request_address,
  output logic [31:0] request_data,

  // from the target half, asynchronous here
  input  logic        answer_toggle,
  input  logic [2:0]  answer_tag,
  input  logic        answer_error,
  input  logic [31:0] answer_data
);

  // target reset and acknowledge toggle
  logic in_reset;
  logic answer_level;

  sync_bits #(.WIDTH(2)) crossing_sync (
    .clk(clk),
    .in ({domain_rst, answer_toggle}),
    .out({in_reset, answer_level})
  );

  // refusal after a timeout
  // The refusal lasts until the domain's reset has been seen asserted and then released,
  // because only that reset clears a request the target half may still hold.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      refused <= 1'b0;
      reset_seen <= 1'b0;
    end else if (timeout) begin
      refused <= 1'b1;
      reset_seen <= 1'b0;
    end else if (refused && in_reset) begin
      reset_seen <= 1'b1;
    end else if (refused && reset_seen) begin
      refused <= 1'b0;
      reset_seen <= 1'b0;
    end
  end

  assign accepting = !in_reset && !refused;

  // access
  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT
  } state_t;

  localparam int TIMER_BITS = $clog2(TIMEOUT_CYCLES + 1);

  state_t                state;
  logic [TIMER_BITS-1:0] timer;
  logic                  answer_seen;
  logic                  answer_edge;

  assign answer_edge = answer_level != answer_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      timer <= '0;
      done <= 1'b0;
      read_data <= '0;
      error <= 1'b0;
      timeout <= 1'b0;
      request_toggle <= 1'b0;
      request_tag <= 3'd1;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      answer_seen <= 1'b0;
    end else begin
      done <= 1'b0;
      error <= 1'b0;
      timeout <= 1'b0;
      answer_seen <= answer_level;

      if (state != IDLE)
        timer <= timer + 1'b1;

      // the target half restarts with both toggles low
      if (in_reset)
        request_toggle <= 1'b0;

      case (state)
        IDLE: begin
          timer <= TIMER_BITS'(1);
          if (request && !accepting) begin
            done <= 1'b1;
            error <= 1'b1;
            read_data <= '0;
          end else if (request) begin
            state <= ISSUE;
            request_write <= write;
            request_address <= address;
            request_data <= write_data;
            request_tag <= request_tag == 3'd7 ? 3'd1 : request_tag + 3'd1;
          end
        end

        // address and data settle a cycle before the toggle
        ISSUE: begin
          state <= WAIT;
          request_toggle <= !request_toggle;
        end

        // an answer with another tag belongs to an access that was already ended
        WAIT: begin
          if (in_reset) begin
            state <= IDLE;
            done <= 1'b1;
            error <= 1'b1;
            read_data <= '0;
          end else if (answer_edge && answer_tag == request_tag) begin
            state <= IDLE;
            done <= 1'b1;
            error <= answer_error;
            read_data <= answer_data;
          end else if (timer == TIMER_BITS'(TIMEOUT_CYCLES)) begin
            state <= IDLE;
            done <= 1'b1;
            error <= 1'b1;
            read_data <= '0;
            timeout <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule

module register_bridge_target (
  input  logic        clk,
  input  logic        rst,

  // from the control half, asynchronous here
  input  logic        request_toggle,
  input  logic [2:0]  request_tag,
  input  logic        request_write,
  input  logic [23:0] request_address,
  input  logic [31:0] request_data,

  // towards the control half
  output logic        answer_toggle,
  output logic [2:0]  answer_tag,
  output logic        answer_error,
  output logic [31:0] answer_data,

  // domain target bus
  output logic        target_valid,
  output logic        target_write,
  output logic [23:0] target_address,
  output logic [31:0] target_write_data,
  input  logic        target_ready,
  input  logic [31:0] target_read_data,
  input  logic        target_error
);

  // request toggle, cleared by the domain reset like the control half's copy
  (* async_reg = "true" *) logic [1:0] request_sync;
  logic                               request_seen;
  logic                               busy;
  logic [2:0]                         tag;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request_sync <= '0;
      request_seen <= 1'b0;
      busy <= 1'b0;
      tag <= '0;
      target_valid <= 1'b0;
      target_write <= 1'b0;
      target_address <= '0;
      target_write_data <= '0;
      answer_toggle <= 1'b0;
      answer_tag <= '0;
      answer_error <= 1'b0;
      answer_data <= '0;
    end else begin
      request_sync <= {request_sync[0], request_toggle};
      target_valid <= 1'b0;

      // address and data have been stable since before the toggle
      if (!busy && request_sync[1] != request_seen) begin
        request_seen <= request_sync[1];
        busy <= 1'b1;
        tag <= request_tag;
        target_valid <= 1'b1;
        target_write <= request_write;
        target_address <= request_address;
        target_write_data <= request_data;
      end

      if (busy && target_ready) begin
        busy <= 1'b0;
        answer_toggle <= !answer_toggle;
        answer_tag <= tag;
        answer_error <= target_error;
        answer_data <= target_read_data;
      end
    end
  end

endmodule
