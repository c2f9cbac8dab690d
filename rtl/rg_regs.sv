// Registers: the AHB-Lite slave on clk_fab and the register file on clk_core,
// joined by one request and acknowledge toggle handshake.
module rg_regs
  import ragwort_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_sync_n,
  input  logic                          clk_fab,
  input  logic                          rst_fab_n,
  input  logic                          scan_en,
  input  logic                          scan_mode,

  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_hresp,
  output logic                          ahb_irq,

  input  logic                          mb_active,
  input  logic [31:0]                   st_slots_busy,
  input  logic                          ev_pdu_done,
  input  logic                          ev_replay_done,
  input  logic                          ev_replay_drop,
  input  logic                          ev_replay_stray,

  output logic                          run,
  output logic                          cfg_data_ack,
  output logic [NUM_CONN-1:0]           cfg_data_ack_en,
  output logic [23:0]                   cfg_max_burst,
  output logic [15:0]                   cfg_marker_int,
  output logic [NUM_CONN-1:0][13:0]     cfg_mrdsl,
  output logic [NUM_CONN-1:0]           cfg_hd_en,
  output logic [NUM_CONN-1:0]           cfg_dd_en,
  output logic [NUM_CONN-1:0]           cfg_mk_en,
  output logic [NUM_CONN-1:0][31:0]     cfg_exp_cmdsn,
  output logic [NUM_CONN-1:0][31:0]     cfg_max_cmdsn,
  output logic [NUM_CONN-1:0]           cfg_conn_write
);

  logic        rst_fab_sync_n;
  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_address;
  logic [31:0] request_wdata;
  logic        core_up;
  logic        core_up_seen;
  logic        ack_toggle;
  logic [31:0] core_rdata;
  logic        irq_pending;

  rg_reset_sync u_fab_reset_sync (
    .clk       (clk_fab),
    .rst_n_in  (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_fab_sync_n)
  );

  rg_regs_fab u_fab (.*);

  rg_regs_core u_core (.*);

endmodule
