// Data digest stage (stage C, the live lane stream's output register). The
// CRC32C loop runs on a local register: a PDU's BHS presets it, and the first
// data beat of a resumed PDU starts from the connection table's copy instead,
// which was written when the previous chunk of that connection left stage B.
// The digest beats take their value from this loop and from the header digest.
module rg_ddg
  import ragwort_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_sync_n,
  input  logic                mb_clear,

  input  logic                df_valid,
  input  logic [63:0]         df_data,
  input  logic [2:0]          df_kind,
  input  logic [4:0]          df_index,
  input  logic                df_half,
  input  logic [CONN_W-1:0]   df_conn,
  input  logic [SLOT_W-1:0]   df_slot,
  input  logic                df_pdu_first,
  input  logic                df_pdu_last,
  input  logic                df_chunk_last,
  input  logic [LEN_W-1:0]    df_left,
  input  logic                df_load,
  input  logic [31:0]         hg_digest,
  input  logic [31:0]         cn_crc,
  output logic [31:0]         dd_crc_next,

  output logic                lv_valid,
  input  logic                lv_ready,
  output logic [63:0]         lv_data,
  output logic                lv_half,
  output logic [2:0]          lv_kind,
  output logic [4:0]          lv_index,
  output logic [CONN_W-1:0]   lv_conn,
  output logic [SLOT_W-1:0]   lv_slot,
  output logic                lv_pdu_first,
  output logic                lv_pdu_last,
  output logic                lv_chunk_last,
  output logic [LEN_W-1:0]    lv_left
);

  logic        advance;
  logic [31:0] crc;
  logic [31:0] crc_start;

  assign advance = ~lv_valid | lv_ready;
  assign crc_start = df_load ? cn_crc : crc;

  rg_crc32c u_step (
    .crc_in  (crc_start),
    .data    (df_data),
    .half    (df_half),
    .crc_out (dd_crc_next)
  );

  // Output register
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      lv_valid <= 1'b0;
    end else if (mb_clear) begin
      lv_valid <= 1'b0;
    end else if (advance) begin
      lv_valid <= df_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance) begin
      case (df_kind)
        KIND_HDIGEST: lv_data <= {32'h0, hg_digest};
        KIND_DDIGEST: lv_data <= {32'h0, ~crc};
        default: lv_data <= df_data;
      endcase
      lv_half <= df_half;
      lv_kind <= df_kind;
      lv_index <= df_index;
      lv_conn <= df_conn;
      lv_slot <= df_slot;
      lv_pdu_first <= df_pdu_first;
      lv_pdu_last <= df_pdu_last;
      lv_chunk_last <= df_chunk_last;
      lv_left <= df_left;
    end
  end

  // Running CRC
  always_ff @(posedge clk_core) begin
    if (advance & df_valid) begin
      case (df_kind)
        KIND_BHS: crc <= 32'hFFFF_FFFF;
        KIND_DATA, KIND_TUPLE: crc <= dd_crc_next;
        default: crc <= crc;
      endcase
    end
  end

endmodule
