// Ragwort-DIS: iSCSI Data-In sender with T10 DIF insertion and a four-bank retransmit buffer.
// Units are joined by name, so every net below keeps the same name at both ends.
module ragwort_dis
  import ragwort_pkg::*;
(
  // clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fab,
  input  logic         rst_fab_n,

  // command descriptors
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  // live host data
  input  logic         host_tvalid,
  output logic         host_tready,
  input  logic [63:0]  host_tdata,
  input  logic [7:0]   host_tkeep,
  input  logic         host_tlast,
  input  logic [7:0]   host_tid,

  // replay payload fetch
  output logic         host_replay_req_valid,
  input  logic         host_replay_req_ready,
  output logic [4:0]   host_replay_req_slot,
  output logic [7:0]   host_replay_req_task,
  output logic [23:0]  host_replay_req_offset,
  output logic [13:0]  host_replay_req_length,

  // replay payload
  input  logic         host_replay_tvalid,
  output logic         host_replay_tready,
  input  logic [63:0]  host_replay_tdata,
  input  logic [7:0]   host_replay_tkeep,
  input  logic         host_replay_tlast,
  input  logic [4:0]   host_replay_tid,

  // TCP engine stream
  output logic         tcp_tvalid,
  input  logic         tcp_tready,
  output logic [63:0]  tcp_tdata,
  output logic [7:0]   tcp_tkeep,
  output logic         tcp_tlast,
  output logic [3:0]   tcp_tid,
  output logic [7:0]   tcp_tuser,

  // retransmit requests
  input  logic         rtx_valid,
  output logic         rtx_ready,
  input  logic         rtx_op,
  input  logic [4:0]   rtx_slot,

  // registers
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // memory test
  input  logic         mbist_en,
  input  logic [6:0]   mbist_sel,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_wen,
  input  logic         mbist_ren,
  input  logic [63:0]  mbist_din,
  input  logic [63:0]  mbist_bm,
  output logic [63:0]  mbist_dout,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic rst_core_sync_n;

  // rg_cmd
  logic desc_due;
  logic desc_queued_next;
  logic desc_valid;
  logic [127:0] desc_data;

  // rg_host
  logic hs_start;
  logic hs_valid;
  logic [63:0] hs_data;
  logic [7:0] hs_keep;
  logic hs_last;
  logic [TASK_W-1:0] hs_tid;
  logic rp_valid;
  logic [63:0] rp_data;
  logic [7:0] rp_keep;
  logic rp_last;
  logic [SLOT_W-1:0] rp_tid;

  // rg_seg
  logic [63:0] ctx0_rdata;
  logic [63:0] ctx1_rdata;
  logic [31:0] burst_rdata;
  logic sg_fetch;
  logic sg_open;
  logic [TASK_W-1:0] sg_open_task;
  logic desc_ready;
  logic hs_ready;
  logic slot_take;
  logic sg_valid;
  logic [63:0] sg_data;
  logic [2:0] sg_kind;
  logic [4:0] sg_index;
  logic sg_half;
  logic [CONN_W-1:0] sg_conn;
  logic [SLOT_W-1:0] sg_slot;
  logic sg_pdu_first;
  logic sg_pdu_last;
  logic sg_chunk_last;
  logic [LEN_W-1:0] sg_left;
  logic sg_load;
  logic [31:0] ck_ref;
  logic [TASK_W-1:0] tk_task;
  logic [CONN_W-1:0] tk_conn;
  logic tk_dif;
  logic [31:0] tk_itt;
  logic [7:0] tk_lun;
  logic [15:0] tk_app;
  logic hd_load;
  logic pl_final;
  logic [LEN_W-1:0] pl_dsl;
  logic [21:0] pl_datasn;
  logic [24:0] pl_offset;
  logic pl_hd;
  logic pl_dd;
  logic [23:0] pl_host_offset;
  logic [LEN_W-1:0] pl_host_length;
  logic [2:0] hd_index;
  logic cs_we;
  logic [CONN_W-1:0] cs_conn;
  logic cs_active;
  logic [21:0] cs_host_off;
  logic [21:0] cs_datasn;
  logic cs_pdu_dd;
  logic [SLOT_W-1:0] cs_slot;
  logic [3:0] cs_tuple;
  logic [CONN_W-1:0] cs_rd_conn;

  // rg_hdr
  logic [63:0] hd_word;
  logic [TASK_W-1:0] lv_task;
  logic [LEN_W-1:0] lv_dsl;
  logic lv_hd_en;
  logic lv_dd_en;
  logic lv_dif;
  logic [23:0] lv_host_offset;
  logic [LEN_W-1:0] lv_host_length;

  // rg_hdg
  logic [31:0] hg_digest;

  // rg_dif
  logic df_valid;
  logic [63:0] df_data;
  logic [2:0] df_kind;
  logic [4:0] df_index;
  logic df_half;
  logic [CONN_W-1:0] df_conn;
  logic [SLOT_W-1:0] df_slot;
  logic df_pdu_first;
  logic df_pdu_last;
  logic df_chunk_last;
  logic [LEN_W-1:0] df_left;
  logic df_load;
  logic [15:0] dg_guard;

  // rg_ddg
  logic [31:0] dd_crc_next;
  logic lv_valid;
  logic [63:0] lv_data;
  logic lv_half;
  logic [2:0] lv_kind;
  logic [4:0] lv_index;
  logic [CONN_W-1:0] lv_conn;
  logic [SLOT_W-1:0] lv_slot;
  logic lv_pdu_first;
  logic lv_pdu_last;
  logic lv_chunk_last;
  logic [LEN_W-1:0] lv_left;

  // rg_conn
  logic cn_active;
  logic [21:0] cn_host_off;
  logic [21:0] cn_datasn;
  logic cn_pdu_dd;
  logic [SLOT_W-1:0] cn_slot;
  logic [3:0] cn_tuple;
  logic [15:0] cn_guard;
  logic [31:0] cn_crc;

  // rg_frm
  logic lv_ready;
  logic rec_mark_on;
  logic [15:0] rec_mark_left;
  logic [15:0] rec_mark_interval;
  logic rep_take;
  logic rep_last_sent;
  logic rep_chunk_start;
  logic rep_open;
  logic [LEN_W-1:0] rep_sent;
  logic ev_pdu_start;
  logic ev_pdu_done;
  logic [SLOT_W-1:0] ev_pdu_slot;

  // rg_rtx
  logic slot_avail;
  logic [SLOT_W-1:0] slot_id;
  logic [31:0] st_slots_busy;
  logic ev_replay_done;
  logic ev_replay_drop;
  logic ev_replay_stray;
  logic rp_ready;
  logic rec_room;
  logic rep_valid;
  logic rep_bank;
  logic rep_swap;
  logic rep_half;
  logic rep_mark_lane0;
  logic rep_mark_lane1;
  logic [LEN_W-1:0] rep_pointer;
  logic rep_chunk_last;
  logic rep_pdu_first;
  logic rep_pdu_last;
  logic [63:0] rep_data;
  logic rep_bank_ready;
  logic [CONN_W-1:0] rep_conn;
  logic [SLOT_W-1:0] rep_slot;
  logic rep_partial;
  logic rep_pending;
  logic [3:0] rb_rd_bank;
  logic [3:0] rb_wr_bank;
  logic [7:0] rb_rd_addr;
  logic [7:0] rb_wr_addr;
  logic [63:0] rb_wr_data;
  logic [63:0] rb_wr_mask;
  logic [3:0] rb_sel;

  // rg_rbuf
  logic [63:0] rb_rdata;
  logic [3:0][63:0] bank_rdata;

  // rg_regs
  logic run;
  logic cfg_data_ack;
  logic [NUM_CONN-1:0] cfg_data_ack_en;
  logic [23:0] cfg_max_burst;
  logic [15:0] cfg_marker_int;
  logic [NUM_CONN-1:0][13:0] cfg_mrdsl;
  logic [NUM_CONN-1:0] cfg_hd_en;
  logic [NUM_CONN-1:0] cfg_dd_en;
  logic [NUM_CONN-1:0] cfg_mk_en;
  logic [NUM_CONN-1:0][31:0] cfg_exp_cmdsn;
  logic [NUM_CONN-1:0][31:0] cfg_max_cmdsn;
  logic [NUM_CONN-1:0] cfg_conn_write;

  // rg_mbist
  logic mb_active;
  logic mb_active_next;
  logic mb_bist_en;
  logic mb_clear;
  logic [2:0] mb_ctx_men;
  logic mb_ctx_wen;
  logic mb_ctx_ren;
  logic [7:0] mb_ctx_addr;
  logic [63:0] mb_ctx_din;
  logic [63:0] mb_ctx_bm;
  logic [3:0] mb_bank_men;
  logic mb_bank_wen;
  logic mb_bank_ren;
  logic [7:0] mb_bank_addr;
  logic [63:0] mb_bank_din;
  logic [63:0] mb_bank_bm;

  // core reset release
  rg_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core_sync_n)
  );

  // Scan chains are stitched after placement, so the outputs start tied low.
  assign scan_out = '0;

  // live path
  rg_cmd u_cmd (.*);
  rg_host u_host (.*);
  rg_seg u_seg (.*);
  rg_hdr u_hdr (.*);
  rg_hdg u_hdg (.*);
  rg_dif u_dif (.*);
  rg_ddg u_ddg (.*);
  rg_conn u_conn (.*);

  // output side
  rg_frm u_frm (.*);
  rg_rtx u_rtx (.*);
  rg_rbuf u_rbuf (.*);

  // registers and memory test
  rg_regs u_regs (.*);
  rg_mbist u_mbist (.*);

  // The record takes the header's fields at the tap of BHS word 0, so the
  // next header must not be built while that word is on its way through the
  // live path.
  pdu_fields_held: assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    !hd_load || !(sg_valid && sg_pdu_first || df_valid && df_pdu_first || lv_valid && lv_pdu_first && !lv_ready));

endmodule
