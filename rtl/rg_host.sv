// Host ingress: skid buffers for the live and the replay data streams
module rg_host
  import ragwort_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_sync_n,
  input  logic        run,
  input  logic        mb_clear,
  input  logic        desc_queued_next,

  input  logic        host_tvalid,
  output logic        host_tready,
  input  logic [63:0] host_tdata,
  input  logic [7:0]  host_tkeep,
  input  logic        host_tlast,
  input  logic [7:0]  host_tid,

  input  logic        host_replay_tvalid,
  output logic        host_replay_tready,
  input  logic [63:0] host_replay_tdata,
  input  logic [7:0]  host_replay_tkeep,
  input  logic        host_replay_tlast,
  input  logic [4:0]  host_replay_tid,

  output logic        hs_start,
  output logic        hs_valid,
  input  logic        hs_ready,
  output logic [63:0] hs_data,
  output logic [7:0]  hs_keep,
  output logic        hs_last,
  output logic [7:0]  hs_tid,

  output logic        rp_valid,
  input  logic        rp_ready,
  output logic [63:0] rp_data,
  output logic [7:0]  rp_keep,
  output logic        rp_last,
  output logic [4:0]  rp_tid
);

  logic live_in_burst;
  logic live_in_burst_next;
  logic live_start_hold;

  // A burst's first word is not taken while a descriptor waits in the queue,
  // so no data of a reused task index enters before its descriptor is stored.
  // The hold reaches the buffer through its run input, whose only use is its
  // registered ready.
  assign live_in_burst_next = (host_tvalid & host_tready) ? ~host_tlast : live_in_burst;
  assign live_start_hold = desc_queued_next & ~live_in_burst_next;

  // Live stream
  rg_skid #(
    .WIDTH (64 + 8 + 1 + TASK_W)
  ) u_live (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .run             (run & ~live_start_hold),
    .mb_clear        (mb_clear),
    .in_valid        (host_tvalid),
    .in_ready        (host_tready),
    .in_data         ({host_tid, host_tlast, host_tkeep, host_tdata}),
    .out_valid       (hs_valid),
    .out_ready       (hs_ready),
    .out_data        ({hs_tid, hs_last, hs_keep, hs_data})
  );

  // Burst starts at the port, for the descriptor queue's ordering
  assign hs_start = host_tvalid & host_tready & ~live_in_burst;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      live_in_burst <= 1'b0;
    end else if (mb_clear) begin
      live_in_burst <= 1'b0;
    end else begin
      live_in_burst <= live_in_burst_next;
    end
  end

  // Replay stream
  rg_skid #(
    .WIDTH (64 + 8 + 1 + SLOT_W)
  ) u_replay (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .run             (run),
    .mb_clear        (mb_clear),
    .in_valid        (host_replay_tvalid),
    .in_ready        (host_replay_tready),
    .in_data         ({host_replay_tid, host_replay_tlast, host_replay_tkeep, host_replay_tdata}),
    .out_valid       (rp_valid),
    .out_ready       (rp_ready),
    .out_data        ({rp_tid, rp_last, rp_keep, rp_data})
  );

endmodule
