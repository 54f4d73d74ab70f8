module output_spy
  import tf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       spy_strobe,
  input  logic [11:0]                spy_bx,
  input  logic [OUT_FRAME_BITS-1:0]  spy_frame,

  input  logic [11:0]                cfg_spy_start,

  input  logic                       target_valid,
  input  logic                       target_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]                target_address,
  input  logic [31:0]                target_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       target_ready,
  output logic [31:0]                target_read_data,
  output logic                       target_error
);

  localparam int ENTRIES = 1024;
  localparam int SPY_BITS = OUT_FRAME_BITS + 12;

  // register decode
  logic        in_memory;
  logic [11:0] register;
  logic [9:0]  entry_index;
  logic [1:0]  entry_word;

  assign in_memory = target_address[12];
  assign register = target_address[11:0];
  assign entry_index = target_address[11:2];
  assign entry_word = target_address[1:0];

  logic       pending;
  logic       control_write;
  logic [1:0] control_value;

  assign control_value = target_write_data[1:0];

  // capture control
  logic        capture_running;
  logic        wait_start;
  logic        triggered;
  logic        capture_done;
  logic [10:0] captured;
  logic        take;

  assign take = spy_strobe && capture_running && !control_write && !rst &&
                (triggered || (wait_start && spy_bx == cfg_spy_start));

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_running <= 1'b0;
      wait_start <= 1'b0;
      triggered <= 1'b0;
      capture_done <= 1'b0;
      captured <= '0;
    end else if (control_write) begin
      capture_running <= control_value[0];
      wait_start <= control_value[1];
      triggered <= control_value[0] && !control_value[1];
      if (control_value[0]) begin
        capture_done <= 1'b0;
        captured <= '0;
      end
    end else if (take) begin
      captured <= captured + 11'd1;
      triggered <= 1'b1;
      if (captured == 11'(ENTRIES - 1)) begin
        capture_running <= 1'b0;
        triggered <= 1'b0;
        capture_done <= 1'b1;
      end
    end
  end

  // spy memory
  // A read and a write of one entry in the same cycle are free in order, so no_rw_check keeps Yosys from
  // building read-before-write logic around the block RAMs.
  (* ram_style = "block", no_rw_check *) logic [SPY_BITS-1:0] spy_memory [ENTRIES];
  logic [SPY_BITS-1:0] spy_entry;

  initial
    for (int entry = 0; entry < ENTRIES; entry++)
      spy_memory[entry] = '0;

  always_ff @(posedge clk)
    if (take)
      spy_memory[captured[9:0]] <= {spy_bx, spy_frame};

  // the entry is registered once more before the word is picked, since the block RAM output is slow
  logic [SPY_BITS-1:0] spy_held;

  always_ff @(posedge clk) begin
    spy_entry <= spy_memory[entry_index];
    spy_held <= spy_entry;
  end

  // register port, answered three cycles after the request
  // The address is held until the answer, so its decode is registered in the cycle after the request
  // and the capture control sees only flip-flops.
  logic        answering;
  logic [31:0] answer;
  logic        refused;
  logic        memory_q;
  logic        control_q;
  logic        status_q;
  logic        write_q;

  always_ff @(posedge clk) begin
    memory_q <= in_memory;
    control_q <= !in_memory && register == 12'h008;
    status_q <= !in_memory && register == 12'h00A;
    write_q <= target_write;
  end

  always_comb begin
    answer = '0;
    refused = 1'b0;
    control_write = 1'b0;
    if (answering) begin
      if (memory_q) begin
        refused = write_q;
        case (entry_word)
          2'd0: answer = spy_held[31:0];
          2'd1: answer = spy_held[63:32];
          2'd2: answer = spy_held[95:64];
          default: answer = {4'd0, spy_held[SPY_BITS-1:96]};
        endcase
      end else if (control_q) begin
        control_write = write_q;
        answer = {30'd0, wait_start, capture_running};
      end else if (status_q) begin
        refused = write_q;
        answer = {5'd0, captured, 13'd0, capture_running && !triggered, capture_done, capture_running};
      end else begin
        refused = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      answering <= 1'b0;
      target_ready <= 1'b0;
      target_error <= 1'b0;
      target_read_data <= '0;
    end else begin
      pending <= target_valid;
      answering <= pending;
      target_ready <= answering;
      target_error <= answering && refused;
      target_read_data <= answering && !write_q && !refused ? answer : '0;
    end
  end

endmodule
