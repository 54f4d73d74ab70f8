module ethernet_crc (
  input  logic [31:0] crc,
  input  logic [7:0]  data,
  output logic [31:0] next
);

  // reflected CRC-32, least significant bit of the byte first
  function automatic logic [31:0] step(input logic [31:0] value, input logic [7:0] bits);
    logic [31:0] result;
    result = value;
    for (int b = 0; b < 8; b++)
      result = {1'b0, result[31:1]} ^ ((result[0] ^ bits[b]) ? 32'hEDB88320 : 32'h0);
    return result;
  endfunction

  assign next = step(crc, data);

endmodule
