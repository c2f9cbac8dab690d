// T10 DIF guard CRC-16 (0x8BB7, not reflected) over eight bytes, first byte in data[7:0]
module rg_crc16 (
  input  logic [15:0] crc_in,
  input  logic [63:0] data,
  output logic [15:0] crc_out
);

  localparam logic [15:0] POLY = 16'h8BB7;

  // Bit-serial reference, used only to build the XOR matrix below
  function automatic logic [15:0] serial(input logic [15:0] crc, input logic [63:0] bytes);
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      crc = crc ^ {bytes[8*byte_index +: 8], 8'h00};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[15] ? ((crc << 1) ^ POLY) : (crc << 1);
      end
    end
    return crc;
  endfunction

  // One XOR reduction per output bit, so synthesis builds balanced trees
  function automatic logic [1279:0] matrix();
    logic [1279:0] rows;
    logic [15:0] column;
    for (int input_bit = 0; input_bit < 80; input_bit++) begin
      if (input_bit < 16) begin
        column = serial(16'h1 << input_bit, 64'h0);
      end else begin
        column = serial(16'h0, 64'h1 << (input_bit - 16));
      end
      for (int output_bit = 0; output_bit < 16; output_bit++) begin
        rows[output_bit*80 + input_bit] = column[output_bit];
      end
    end
    return rows;
  endfunction

  localparam logic [1279:0] ROWS = matrix();

  always_comb begin
    for (int output_bit = 0; output_bit < 16; output_bit++) begin
      crc_out[output_bit] = ^({data, crc_in} & ROWS[output_bit*80 +: 80]);
    end
  end

endmodule
