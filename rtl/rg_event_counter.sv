// Wrapping 32-bit event counter, carried between two 16-bit halves
module rg_event_counter (
  input  logic        clk_core,
  input  logic        rst_core_sync_n,
  input  logic        event_in,
  output logic [31:0] count
);

  logic [15:0] low_q;
  logic [15:0] high_q;
  logic        low_full_q;

  // low_full_q records that the low half reads all ones, so the high half
  // increments without waiting for the low half's carry chain.
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      low_q <= '0;
      high_q <= '0;
      low_full_q <= 1'b0;
    end else if (event_in) begin
      low_q <= low_q + 16'd1;
      low_full_q <= low_q == 16'hFFFE;
      if (low_full_q) begin
        high_q <= high_q + 16'd1;
      end
    end
  end

  assign count = {high_q, low_q};

endmodule
