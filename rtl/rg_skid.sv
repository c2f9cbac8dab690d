// Two-entry skid buffer with a registered ready, cleared by reset and mb_clear
module rg_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk_core,
  input  logic             rst_core_sync_n,
  input  logic             run,
  input  logic             mb_clear,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;
  logic             skid_valid_next;

  // in_ready is only high while the skid entry is empty, so a word taken
  // while the output is held always has a free place.
  assign in_fire = in_valid & in_ready;
  assign out_free = out_ready | ~out_valid;
  assign skid_valid_next = out_free ? (skid_valid & in_fire) : (skid_valid | in_fire);

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (mb_clear) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_valid_next;
      in_ready <= run & ~skid_valid_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (in_fire & (skid_valid | ~out_free)) begin
      skid_data <= in_data;
    end
  end

endmodule
