// T10 DIF stage (stage B of the live lane stream). It runs the guard CRC over
// every data beat and fills each tuple beat with the guard, the task's
// application tag and the reference tag, which then counts up by one. The
// first beat of a host burst reloads the reference and application tags from
// the segmenter and, when it resumes a PDU, the partial guard from the
// connection table, or from this stage's own register when the table entry is
// being written back in the same cycle.
module rg_dif
  import ragwort_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_sync_n,
  input  logic                mb_clear,
  input  logic                lv_valid,
  input  logic                lv_ready,

  input  logic                sg_valid,
  input  logic [63:0]         sg_data,
  input  logic [2:0]          sg_kind,
  input  logic [4:0]          sg_index,
  input  logic                sg_half,
  input  logic [CONN_W-1:0]   sg_conn,
  input  logic [SLOT_W-1:0]   sg_slot,
  input  logic                sg_pdu_first,
  input  logic                sg_pdu_last,
  input  logic                sg_chunk_last,
  input  logic [LEN_W-1:0]    sg_left,
  input  logic                sg_load,
  input  logic [31:0]         ck_ref,
  input  logic [15:0]         tk_app,
  input  logic [15:0]         cn_guard,

  output logic                df_valid,
  output logic [63:0]         df_data,
  output logic [2:0]          df_kind,
  output logic [4:0]          df_index,
  output logic                df_half,
  output logic [CONN_W-1:0]   df_conn,
  output logic [SLOT_W-1:0]   df_slot,
  output logic                df_pdu_first,
  output logic                df_pdu_last,
  output logic                df_chunk_last,
  output logic [LEN_W-1:0]    df_left,
  output logic                df_load,
  output logic [15:0]         dg_guard
);

  logic        advance;
  logic        step;
  logic [15:0] guard;
  logic [15:0] guard_start;
  logic [15:0] guard_next;
  logic [31:0] ref_tag;
  logic [15:0] app_tag;
  logic [63:0] tuple;

  assign advance = ~lv_valid | lv_ready;
  assign step = advance & sg_valid;

  // A resumed PDU takes its partial guard from the table, except when the
  // beat ahead of it belongs to the same connection: then the table write
  // happens at this very edge and our own register already holds the value.
  assign guard_start = (sg_load & ~(df_valid & (df_conn == sg_conn))) ? cn_guard : guard;

  rg_crc16 u_guard (
    .crc_in  (guard_start),
    .data    (sg_data),
    .crc_out (guard_next)
  );

  assign tuple = {ref_tag[7:0], ref_tag[15:8], ref_tag[23:16], ref_tag[31:24],
                  app_tag[7:0], app_tag[15:8], guard[7:0], guard[15:8]};

  // Stage register
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      df_valid <= 1'b0;
    end else if (mb_clear) begin
      df_valid <= 1'b0;
    end else if (advance) begin
      df_valid <= sg_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance) begin
      df_data <= (sg_kind == KIND_TUPLE) ? tuple : sg_data;
      df_kind <= sg_kind;
      df_index <= sg_index;
      df_half <= sg_half;
      df_conn <= sg_conn;
      df_slot <= sg_slot;
      df_pdu_first <= sg_pdu_first;
      df_pdu_last <= sg_pdu_last;
      df_chunk_last <= sg_chunk_last;
      df_left <= sg_left;
      df_load <= sg_load;
    end
  end

  // Guard and tags
  always_ff @(posedge clk_core) begin
    if (step) begin
      case (sg_kind)
        KIND_DATA: guard <= guard_next;
        KIND_BHS, KIND_TUPLE: guard <= '0;
        default: guard <= guard;
      endcase
      if (sg_load) begin
        ref_tag <= ck_ref;
        app_tag <= tk_app;
      end else if (sg_kind == KIND_TUPLE) begin
        ref_tag <= ref_tag + 32'd1;
      end
    end
  end

  assign dg_guard = guard;

endmodule
