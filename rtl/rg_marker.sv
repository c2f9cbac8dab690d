// Marker placement and pointer for one 4- or 8-byte stream item
module rg_marker (
  input  logic        on,
  input  logic [15:0] left,
  input  logic [15:0] interval,
  input  logic        half,
  input  logic        first,
  input  logic [13:0] rest,
  output logic        mark_lane0,
  output logic        mark_lane1,
  output logic [13:0] pointer,
  output logic [15:0] left_next
);

  logic [15:0] size;

  assign size = half ? 16'd4 : 16'd8;

  always_comb begin
    mark_lane0 = on & (left == 16'd0);
    mark_lane1 = on & ~half & (left == 16'd4);

    // Pointer to the next BHS, counted from the end of the marker
    if (mark_lane0 && first) begin
      pointer = '0;
    end else if (mark_lane0) begin
      pointer = rest;
    end else begin
      pointer = rest - 14'd4;
    end

    // Bytes to the next marker after this item
    if (!on) begin
      left_next = left;
    end else if (mark_lane0) begin
      left_next = interval - size;
    end else if (mark_lane1) begin
      left_next = interval - 16'd4;
    end else begin
      left_next = left - size;
    end
  end

endmodule
