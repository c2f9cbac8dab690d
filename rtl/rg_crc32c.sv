// CRC32C (Castagnoli, reflected) over eight or four bytes, first byte in data[7:0]
module rg_crc32c (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  input  logic        half,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLY_REFLECTED = 32'h82F6_3B78;

  // Byte-serial reference, used only to build the XOR matrices below
  function automatic logic [31:0] serial(input logic [31:0] crc, input logic [63:0] bytes, input int count);
    for (int byte_index = 0; byte_index < count; byte_index++) begin
      crc = crc ^ {24'h0, bytes[8*byte_index +: 8]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? ((crc >> 1) ^ POLY_REFLECTED) : (crc >> 1);
      end
    end
    return crc;
  endfunction

  // Row i of a matrix selects the {data, crc} bits whose XOR gives output bit i.
  // Writing the step as one reduction per bit lets synthesis build balanced trees.
  function automatic logic [3071:0] matrix(input int count);
    logic [3071:0] rows;
    logic [31:0] column;
    for (int input_bit = 0; input_bit < 96; input_bit++) begin
      if (input_bit < 32) begin
        column = serial(32'h1 << input_bit, 64'h0, count);
      end else begin
        column = serial(32'h0, 64'h1 << (input_bit - 32), count);
      end
      for (int output_bit = 0; output_bit < 32; output_bit++) begin
        rows[output_bit*96 + input_bit] = column[output_bit];
      end
    end
    return rows;
  endfunction

  localparam logic [3071:0] FULL_ROWS = matrix(8);
  localparam logic [3071:0] HALF_ROWS = matrix(4);

  always_comb begin
    for (int output_bit = 0; output_bit < 32; output_bit++) begin
      if (half) begin
        crc_out[output_bit] = ^({data, crc_in} & HALF_ROWS[output_bit*96 +: 96]);
      end else begin
        crc_out[output_bit] = ^({data, crc_in} & FULL_ROWS[output_bit*96 +: 96]);
      end
    end
  end

endmodule
