`timescale 1ps/1ps

module sram_model #(
  parameter int    CLK_TRACE_PS = 500,
  parameter int    ADDRESS_TRACE_PS = 500,
  parameter int    DATA_TRACE_PS = 500,
  parameter int    TCYC_PS = 5000,
  parameter int    TCO_PS = 3000,
  parameter int    TDOH_PS = 1300,
  parameter int    TCLZ_PS = 1300,
  parameter int    TCHZ_PS = 3000,
  parameter int    TOE_PS = 3000,
  parameter int    TS_PS = 1400,
  parameter int    TH_PS = 400,
  parameter int    ZZ_RECOVERY_CYCLES = 2,
  parameter int    FILL = 0,
  parameter string MEM_FILE = "",
  parameter int    REPORT_LIMIT = 10,
  // planted faults, a negative bit index means none
  parameter int    STUCK_DATA_BIT = -1,
  parameter bit    STUCK_DATA_VALUE = 1'b0,
  parameter int    STUCK_ADDRESS_BIT = -1,
  parameter bit    STUCK_ADDRESS_VALUE = 1'b0
) (
  input  logic        clk,
  input  logic [21:0] a,
  inout  wire  [17:0] dq,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld_n,
  input  logic        oe_n,
  input  logic        zz
);

  localparam int WORDS = 1 << 22;

  localparam int IDLE = 0;
  localparam int READ = 1;
  localparam int WRITE = 2;

  logic [17:0] memory [WORDS];

  // faults, from the parameters until a testbench sets them
  int   stuck_data_bit;
  logic stuck_data_value;
  int   stuck_address_bit;
  logic stuck_address_value;

  initial begin
    stuck_data_bit = STUCK_DATA_BIT;
    stuck_data_value = STUCK_DATA_VALUE;
    stuck_address_bit = STUCK_ADDRESS_BIT;
    stuck_address_value = STUCK_ADDRESS_VALUE;
  end

  int violations;
  int contentions;
  int reads;
  int writes;

  initial begin
    violations = 0;
    contentions = 0;
    reads = 0;
    writes = 0;
  end

  // inputs as seen at the memory's own pins
  wire         clk_pin;
  wire  [21:0] a_pin;
  wire  [17:0] dq_pin;
  wire         ce_n_pin;
  wire         we_n_pin;
  wire         adv_ld_n_pin;
  wire         oe_n_pin;
  wire         zz_pin;

  // Clock, control and address move at most once a half cycle, so inertial delays are
  // safe for traces below 3 ns. The data bus keeps every edge.
  assign #(CLK_TRACE_PS) clk_pin = clk;
  assign #(ADDRESS_TRACE_PS) a_pin = a;
  assign #(ADDRESS_TRACE_PS) ce_n_pin = ce_n;
  assign #(ADDRESS_TRACE_PS) we_n_pin = we_n;
  assign #(ADDRESS_TRACE_PS) adv_ld_n_pin = adv_ld_n;
  assign #(ADDRESS_TRACE_PS) oe_n_pin = oe_n;
  assign #(ADDRESS_TRACE_PS) zz_pin = zz;

  transport_delay #(.WIDTH(18)) data_in (.in(dq), .delay_ps(longint'(DATA_TRACE_PS)), .out(dq_pin));

  task automatic violation(input string what);
    violations++;
    if (violations <= REPORT_LIMIT)
      $display("ERROR %0t sram_model %m: %s", $time, what);
  endtask

  // contents
  function automatic logic [17:0] pattern(input int mode, input logic [21:0] address);
    logic [21:0] word_address;
    word_address = address;
    case (mode)
      1: return word_address[17:0] ^ {word_address[21:18], word_address[21:18], word_address[21:18], word_address[21:18], 2'b01};
      2: return 18'h3ffff;
      default: return 18'h0;
    endcase
  endfunction

  task automatic fill_pattern(input int mode);
    for (int i = 0; i < WORDS; i++)
      memory[i] = pattern(mode, 22'(i));
  endtask

  // a load from the testbench at time 0 may run before or after the fill below
  bit loaded = 1'b0;

  task automatic load_file(input string path);
    $readmemh(path, memory);
    loaded = 1'b1;
  endtask

  initial begin
    if (MEM_FILE != "")
      load_file(MEM_FILE);
    else if (!loaded)
      fill_pattern(FILL);
  end

  function automatic logic [17:0] peek(input logic [21:0] address);
    return memory[address];
  endfunction

  task automatic poke(input logic [21:0] address, input logic [17:0] value);
    memory[address] = value;
  endtask

  task automatic set_stuck_data(input int bit_index, input logic value);
    stuck_data_bit = bit_index;
    stuck_data_value = value;
  endtask

  task automatic set_stuck_address(input int bit_index, input logic value);
    stuck_address_bit = bit_index;
    stuck_address_value = value;
  endtask

  function automatic logic [21:0] faulty_address(input logic [21:0] address);
    logic [21:0] result;
    result = address;
    if (stuck_address_bit >= 0 && stuck_address_bit < 22)
      result[stuck_address_bit] = stuck_address_value;
    return result;
  endfunction

  function automatic logic [17:0] faulty_data(input logic [17:0] value);
    logic [17:0] result;
    result = value;
    if (stuck_data_bit >= 0 && stuck_data_bit < 18)
      result[stuck_data_bit] = stuck_data_value;
    return result;
  endfunction

  // X or Z anywhere, always false in a two-state simulator
  function automatic bit unknown(input logic [21:0] value);
    return $isunknown(value);
  endfunction

  // input timing at the memory pins
  realtime rise_time;
  realtime previous_rise;
  realtime address_change;
  realtime control_change;
  realtime data_change;
  bit      address_sampled;
  bit      data_sampled;

  initial begin
    rise_time = -1.0e9;
    previous_rise = -1.0e9;
    address_change = -1.0e9;
    control_change = -1.0e9;
    data_change = -1.0e9;
    address_sampled = 1'b0;
    data_sampled = 1'b0;
  end

  initial forever begin
    @(a_pin);
    address_change = $realtime;
    if (address_sampled && $realtime - rise_time < TH_PS)
      violation("address hold");
  end

  initial forever begin
    @(ce_n_pin or we_n_pin or adv_ld_n_pin);
    control_change = $realtime;
    if (!zz_pin && $realtime - rise_time < TH_PS)
      violation("control hold");
  end

  // the memory's own drive shows up at dq_pin too, so only sampled data is judged
  initial forever begin
    @(dq_pin);
    data_change = $realtime;
    if (data_sampled && $realtime - rise_time < TH_PS)
      violation("write data hold");
  end

  // random values mark data that is not valid on the bus
  logic [31:0] noise;

  initial begin
    noise = 32'h2545F491;
  end

  function automatic logic [17:0] garbage();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise[17:0];
  endfunction

  // pipeline: a read at edge n drives data after edge n+1, a write at edge n takes data at edge n+2
  int          operation;
  logic [21:0] burst_base;
  logic [1:0]  burst_count;
  int          stage_op [2];
  logic [21:0] stage_address [2];
  bit          stage_bad [2];
  int          zz_idle;

  initial begin
    operation = IDLE;
    burst_base = '0;
    burst_count = '0;
    stage_op[0] = IDLE;
    stage_op[1] = IDLE;
    stage_address[0] = 22'd0;
    stage_address[1] = 22'd0;
    stage_bad[0] = 1'b0;
    stage_bad[1] = 1'b0;
    zz_idle = 0;
  end

  // output of this cycle, handed to the output sequence below
  bit          output_read;
  logic [17:0] output_value;
  int          output_count;

  initial begin
    output_read = 1'b0;
    output_value = '0;
    output_count = 0;
  end

  initial forever begin : cycle
    int          command;
    logic [21:0] address;
    logic [21:0] write_address;
    bit          bad_command;
    logic [17:0] value;
    @(posedge clk_pin);
    previous_rise = rise_time;
    rise_time = $realtime;
    address_sampled = 1'b0;
    data_sampled = 1'b0;

    if (previous_rise > 0 && rise_time - previous_rise < TCYC_PS)
      violation($sformatf("clock period %0.0f ps", rise_time - previous_rise));

    // control and address of this edge
    command = IDLE;
    bad_command = 1'b0;
    address = '0;
    if (zz_pin) begin
      zz_idle = 0;
      operation = IDLE;
    end else begin
      if (rise_time - control_change < TS_PS)
        bad_command = 1'b1;
      if (unknown(22'({ce_n_pin, we_n_pin, adv_ld_n_pin})))
        bad_command = 1'b1;

      if (!adv_ld_n_pin) begin
        operation = ce_n_pin ? IDLE : we_n_pin ? READ : WRITE;
        if (operation != IDLE) begin
          address_sampled = 1'b1;
          if (rise_time - address_change < TS_PS || unknown(a_pin))
            bad_command = 1'b1;
          burst_base = a_pin;
          burst_count = 2'd0;
        end
      end else if (operation != IDLE) begin
        burst_count = burst_count + 2'd1;
      end
      command = operation;
      address = {burst_base[21:2], burst_base[1:0] + burst_count};
      if (command != IDLE && zz_idle < ZZ_RECOVERY_CYCLES) begin
        violation("command during ZZ recovery");
        command = IDLE;
      end
      if (bad_command && (command != IDLE || rise_time - control_change < TS_PS))
        violation("control or address setup");
      zz_idle = zz_idle + 1;
    end

    // write data of the command two edges back
    if (stage_op[1] == WRITE) begin
      data_sampled = 1'b1;
      value = dq_pin;
      if (rise_time - data_change < TS_PS || unknown(22'(value))) begin
        violation($sformatf("write data setup %0.0f", rise_time - data_change));
        value = garbage();
      end
      write_address = stage_address[1];
      if (stage_bad[1])
        write_address = write_address ^ {4'h0, garbage()};
      memory[faulty_address(write_address)] = faulty_data(value);
      writes++;
    end

    // read data of the command one edge back
    if (stage_op[0] == READ) begin
      value = stage_bad[0] ? garbage() : faulty_data(memory[faulty_address(stage_address[0])]);
      reads++;
    end
    output_read = stage_op[0] == READ;
    output_value = value;
    output_count++;

    stage_op[1] = stage_op[0];
    stage_address[1] = stage_address[0];
    stage_bad[1] = stage_bad[0];
    stage_op[0] = command;
    stage_address[0] = address;
    stage_bad[0] = bad_command;
  end

  // data and drive at the memory's pins after each edge
  logic [17:0] die_value;
  logic        die_enable;

  initial begin
    die_value = '0;
    die_enable = 1'b0;
    forever begin
      @(output_count);
      if (output_read) begin
        if (TCLZ_PS <= TDOH_PS) begin
          #(TCLZ_PS);
          die_enable = 1'b1;
          #(TDOH_PS - TCLZ_PS);
          die_value = garbage();
        end else begin
          #(TDOH_PS);
          die_value = garbage();
          #(TCLZ_PS - TDOH_PS);
          die_enable = 1'b1;
        end
        #(TCO_PS - (TCLZ_PS > TDOH_PS ? TCLZ_PS : TDOH_PS));
        die_value = output_value;
      end else begin
        #(TDOH_PS);
        die_value = garbage();
        #(TCHZ_PS - TDOH_PS);
        die_enable = 1'b0;
      end
    end
  end

  // output enable and sleep act without the clock
  wire die_output_enable = oe_n_pin === 1'b0 && zz_pin === 1'b0;

  wire [17:0] drive_value;
  wire        drive_enable;
  wire        output_enable;

  transport_delay #(.WIDTH(18)) data_out (.in(die_value), .delay_ps(longint'(DATA_TRACE_PS)), .out(drive_value));
  transport_delay enable_out (.in(die_enable), .delay_ps(longint'(DATA_TRACE_PS)), .out(drive_enable));
  transport_delay output_enable_out (
    .in(die_output_enable), .delay_ps(longint'(TOE_PS) + longint'(DATA_TRACE_PS)), .out(output_enable)
  );

  assign dq = drive_enable && output_enable ? drive_value : 'z;

  // both ends driving
  initial forever begin
    @(dq);
    if (drive_enable && output_enable && dq !== drive_value)
      contentions++;
  end

endmodule
