// Data-In BHS builder: holds the fields of the PDU whose header goes out next
module rg_hdr
  import ragwort_pkg::*;
(
  input  logic                          clk_core,

  input  logic                          hd_load,
  input  logic                          pl_final,
  input  logic [LEN_W-1:0]              pl_dsl,
  input  logic [21:0]                   pl_datasn,
  input  logic [24:0]                   pl_offset,
  input  logic                          pl_hd,
  input  logic                          pl_dd,
  input  logic [23:0]                   pl_host_offset,
  input  logic [LEN_W-1:0]              pl_host_length,
  input  logic [CONN_W-1:0]             tk_conn,
  input  logic [TASK_W-1:0]             tk_task,
  input  logic                          tk_dif,
  input  logic [31:0]                   tk_itt,
  input  logic [7:0]                    tk_lun,
  input  logic                          cfg_data_ack,
  input  logic [NUM_CONN-1:0]           cfg_data_ack_en,
  input  logic [NUM_CONN-1:0][31:0]     cfg_exp_cmdsn,
  input  logic [NUM_CONN-1:0][31:0]     cfg_max_cmdsn,

  input  logic [2:0]                    hd_index,
  output logic [63:0]                   hd_word,

  output logic [TASK_W-1:0]             lv_task,
  output logic [LEN_W-1:0]              lv_dsl,
  output logic                          lv_hd_en,
  output logic                          lv_dd_en,
  output logic                          lv_dif,
  output logic [23:0]                   lv_host_offset,
  output logic [LEN_W-1:0]              lv_host_length
);

  logic        final_flag;
  logic        ack_flag;
  logic [21:0] datasn;
  logic [24:0] offset;
  logic [31:0] exp_cmdsn;
  logic [31:0] max_cmdsn;
  logic [31:0] transfer_tag;

  // Fields sampled when the header is built
  always_ff @(posedge clk_core) begin
    if (hd_load) begin
      final_flag <= pl_final;
      ack_flag <= pl_final & (cfg_data_ack | cfg_data_ack_en[tk_conn]);
      lv_dsl <= pl_dsl;
      datasn <= pl_datasn;
      offset <= pl_offset;
      exp_cmdsn <= cfg_exp_cmdsn[tk_conn];
      max_cmdsn <= cfg_max_cmdsn[tk_conn];
      lv_hd_en <= pl_hd;
      lv_dd_en <= pl_dd;
      lv_host_offset <= pl_host_offset;
      lv_host_length <= pl_host_length;
      lv_task <= tk_task;
      lv_dif <= tk_dif;
    end
  end

  // Header fields are big-endian, so the most significant byte goes in the lowest lane byte
  function automatic logic [31:0] wire_order(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // A DataACK SNACK names the PDU by its Target Transfer Tag alone, so a PDU
  // with A carries the task index and the low ITT bits there. Bit 31 stays 0
  // to keep the tag off the reserved 0xFFFFFFFF.
  assign transfer_tag = ack_flag ? {1'b0, tk_itt[22:0], tk_task} : RESERVED_TTT;

  always_comb begin
    case (hd_index)
      3'd0: hd_word = {wire_order({18'h0, lv_dsl}), 8'h00, 8'h00, final_flag, ack_flag, 6'h00, OPCODE_DATA_IN};
      3'd1: hd_word = {48'h0, tk_lun, 8'h00};
      3'd2: hd_word = {wire_order(transfer_tag), wire_order(tk_itt)};
      3'd3: hd_word = {wire_order(exp_cmdsn), 32'h0};
      3'd4: hd_word = {wire_order({10'h0, datasn}), wire_order(max_cmdsn)};
      default: hd_word = {32'h0, wire_order({7'h0, offset})};
    endcase
  end

endmodule
