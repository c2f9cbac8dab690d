// Header digest: CRC32C over the six BHS beats as they leave stage B
module rg_hdg
  import ragwort_pkg::*;
(
  input  logic        clk_core,
  input  logic        lv_valid,
  input  logic        lv_ready,
  input  logic        df_valid,
  input  logic [2:0]  df_kind,
  input  logic [4:0]  df_index,
  input  logic [63:0] df_data,
  output logic [31:0] hg_digest
);

  logic        advance;
  logic [31:0] crc;
  logic [31:0] crc_start;
  logic [31:0] crc_next;

  assign advance = ~lv_valid | lv_ready;
  assign crc_start = (df_index == 5'd0) ? 32'hFFFF_FFFF : crc;

  rg_crc32c u_step (
    .crc_in  (crc_start),
    .data    (df_data),
    .half    (1'b0),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk_core) begin
    if (advance & df_valid & (df_kind == KIND_BHS)) begin
      crc <= crc_next;
    end
  end

  assign hg_digest = ~crc;

endmodule
