// Self-checking top-level testbench of ragwort_dis
module ragwort_dis_tb;
  import ragwort_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h004;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h008;
  localparam bit [11:0] REG_MAX_BURST = 12'h00C;
  localparam bit [11:0] REG_MARKER_INT = 12'h010;
  localparam bit [11:0] REG_SLOTS_BUSY = 12'h014;
  localparam bit [11:0] REG_PDU_COUNT = 12'h018;
  localparam bit [11:0] REG_REPLAY_COUNT = 12'h01C;
  localparam bit [11:0] REG_DROP_COUNT = 12'h020;
  localparam bit [11:0] REG_ID = 12'h024;
  localparam bit [11:0] REG_DATA_ACK_EN = 12'h028;
  localparam bit [11:0] REG_FAB_STATUS = 12'hFFC;
  localparam bit [31:0] ID_VALUE = 32'h5244_0201;

  function automatic bit [11:0] reg_conn_cfg(int c);
    return 12'h100 + 12'(16 * c);
  endfunction

  function automatic bit [11:0] reg_exp_cmdsn(int c);
    return 12'h104 + 12'(16 * c);
  endfunction

  function automatic bit [11:0] reg_max_cmdsn(int c);
    return 12'h108 + 12'(16 * c);
  endfunction

  // Slot states as the TCP engine model tracks them
  localparam int SLOT_FREE = 0;
  localparam int SLOT_WRITTEN = 1;
  localparam int SLOT_COMPLETE = 2;
  localparam int SLOT_QUEUED = 3;
  localparam int SLOT_REPLAYING = 4;

  // A slot is replayed only this many cycles after its PDU's last word, so
  // the record is complete whatever the write queue does.
  localparam int SETTLE_CYCLES = 8;

  // Ports
  logic clk_core;
  logic rst_core_n;
  logic clk_fab;
  logic rst_fab_n;

  logic cmd_valid;
  logic cmd_ready;
  logic [127:0] cmd_data;

  logic host_tvalid;
  logic host_tready;
  logic [63:0] host_tdata;
  logic [7:0] host_tkeep;
  logic host_tlast;
  logic [7:0] host_tid;

  logic host_replay_req_valid;
  logic host_replay_req_ready;
  logic [4:0] host_replay_req_slot;
  logic [7:0] host_replay_req_task;
  logic [23:0] host_replay_req_offset;
  logic [13:0] host_replay_req_length;

  logic host_replay_tvalid;
  logic host_replay_tready;
  logic [63:0] host_replay_tdata;
  logic [7:0] host_replay_tkeep;
  logic host_replay_tlast;
  logic [4:0] host_replay_tid;

  logic tcp_tvalid;
  logic tcp_tready;
  logic [63:0] tcp_tdata;
  logic [7:0] tcp_tkeep;
  logic tcp_tlast;
  logic [3:0] tcp_tid;
  logic [7:0] tcp_tuser;

  logic rtx_valid;
  logic rtx_ready;
  logic rtx_op;
  logic [4:0] rtx_slot;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic ahb_irq;

  logic mbist_en;
  logic [6:0] mbist_sel;
  logic [7:0] mbist_addr;
  logic mbist_wen;
  logic mbist_ren;
  logic [63:0] mbist_din;
  logic [63:0] mbist_bm;
  logic [63:0] mbist_dout;

  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  ragwort_dis dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .host_tvalid(host_tvalid),
    .host_tready(host_tready),
    .host_tdata(host_tdata),
    .host_tkeep(host_tkeep),
    .host_tlast(host_tlast),
    .host_tid(host_tid),
    .host_replay_req_valid(host_replay_req_valid),
    .host_replay_req_ready(host_replay_req_ready),
    .host_replay_req_slot(host_replay_req_slot),
    .host_replay_req_task(host_replay_req_task),
    .host_replay_req_offset(host_replay_req_offset),
    .host_replay_req_length(host_replay_req_length),
    .host_replay_tvalid(host_replay_tvalid),
    .host_replay_tready(host_replay_tready),
    .host_replay_tdata(host_replay_tdata),
    .host_replay_tkeep(host_replay_tkeep),
    .host_replay_tlast(host_replay_tlast),
    .host_replay_tid(host_replay_tid),
    .tcp_tvalid(tcp_tvalid),
    .tcp_tready(tcp_tready),
    .tcp_tdata(tcp_tdata),
    .tcp_tkeep(tcp_tkeep),
    .tcp_tlast(tcp_tlast),
    .tcp_tid(tcp_tid),
    .tcp_tuser(tcp_tuser),
    .rtx_valid(rtx_valid),
    .rtx_ready(rtx_ready),
    .rtx_op(rtx_op),
    .rtx_slot(rtx_slot),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .mbist_en(mbist_en),
    .mbist_sel(mbist_sel),
    .mbist_addr(mbist_addr),
    .mbist_wen(mbist_wen),
    .mbist_ren(mbist_ren),
    .mbist_din(mbist_din),
    .mbist_bm(mbist_bm),
    .mbist_dout(mbist_dout),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  bit trace;
  int seed;
  int max_errors;
  int errors;
  bit run_started;
  rng random;
  ragwort_model model;
  longint cycle;
  longint fab_cycle;

  // Amount checked
  longint bytes_checked;
  int pdus_checked;
  int replays_checked;
  int partial_replays_checked;
  int words_checked;

  // Counters as the registers should show them, since the last core reset
  int pdus_done;
  int replays_done;
  int drops;

  // Register shadow
  bit enable_model;
  bit data_ack_model;
  longint enable_settle;
  bit closed_since_reset;
  bit tcp_drained;
  bit [1:0] irq_status_model;
  bit [1:0] irq_enable_model;
  longint irq_settle;
  bit irq_uncertain;
  bit core_reset_seen_model;
  int core_access_count;

  // Slot table of the TCP engine model
  int slot_state[NUM_SLOTS];
  int slot_pdu[NUM_SLOTS];
  bit slot_release_pending[NUM_SLOTS];
  bit slot_requeued[NUM_SLOTS];
  bit slot_writing[NUM_SLOTS];
  longint replay_start_edge[NUM_SLOTS];
  longint slot_done_cycle[NUM_SLOTS];
  longint slot_release_due[NUM_SLOTS];
  longint replay_accept_cycle[NUM_SLOTS];
  int slot_replays[NUM_SLOTS];
  int replay_split[NUM_SLOTS][3];
  int replay_split_count[NUM_SLOTS];
  int replay_queue[$];
  replay_run active_replay;

  // Replay accepted uncontended, whose start waits for the word at E0+2
  int bank_wait_slot;
  longint bank_wait_accept;
  bit bank_wait_seen;
  longint tcp_low_edge;
  replay_run last_replay;

  // Output checker
  lane_stream live[NUM_CONN];
  bit chunk_open;
  bit [3:0] chunk_tid;
  bit [5:0] chunk_user;
  int last_live_burst;
  bit tcp_prev_valid;
  bit tcp_prev_taken;
  bit [63:0] tcp_prev_data;
  bit [7:0] tcp_prev_keep;
  bit tcp_prev_last;
  bit [3:0] tcp_prev_tid;
  bit [7:0] tcp_prev_user;
  longint pdu_start_cycles[$];
  typedef struct {
    longint at_edge;
    longint offered;
    longint after_last;
    bit [3:0] tid;
    bit [7:0] user;
    bit [7:0] keep;
    bit last;
  } chunk_start_t;
  chunk_start_t chunk_starts[$];
  longint tcp_offer_edge;
  longint tcp_last_edge;
  int fetch_requests[NUM_SLOTS];
  int replay_latencies[$];
  longint output_words_during_fab_reset;

  // Registers that a header load samples, as they stood after each write,
  // with the edges at which the write was issued and answered
  typedef struct {
    bit data_ack;
    bit [NUM_CONN-1:0] data_ack_en;
    bit [NUM_CONN-1:0][31:0] exp_cmdsn;
    bit [NUM_CONN-1:0][31:0] max_cmdsn;
    longint issued;
    longint done;
  } sampled_t;
  sampled_t sampled[$];
  longint write_issued;
  int build_rank_next;

  // Recent live PDUs in build order, with the states they can have sampled
  typedef struct {
    int pdu;
    int rank;
    int first;
    int last;
  } shown_t;
  shown_t shown[$];

  // BHS byte 1 as seen on live PDUs, and per connection where only one
  // value was possible
  int flags_acked;
  int flags_final;
  int flags_plain;
  int flags_either;
  int flags_acked_required[NUM_CONN];
  int flags_final_required[NUM_CONN];

  // Chunk order at the output
  longint open_since;
  longint last_replay_end;
  longint last_replay_word;
  longint payload_waiting_since;
  longint last_header_edge[NUM_SLOTS];
  longint tcp_drained_cycle;

  // Stream settings of the current phase
  int tcp_ready_pct;
  int host_stall_pct;
  int replay_stall_pct;
  int request_ready_pct;
  bit auto_release;
  int release_delay_min;
  int release_delay_max;
  int replay_permille;
  int partial_percent;
  bit replay_random_split;
  bit tcp_hold_low;
  bit tcp_hold_last;
  int tcp_hold_replay_left;
  longint tcp_hold_edge;
  int tcp_last_hold_cycles;
  int tcp_last_wait;
  bit replay_word_bursts;
  bit tcp_model_on;
  bit inputs_frozen;

  // Descriptor source
  task_model cmd_queue[$];
  int next_task_index;
  int index_owner[256];

  // Task whose data the host DMA engine holds under each index. It answers a
  // fetch request by the index as it stands, and moves an index to a later
  // task when that task's first data word is accepted.
  int host_index_task[256];

  // Live host stream
  typedef struct {
    int uid;
    int burst;
  } live_burst_t;
  live_burst_t host_queue[$];
  bit host_in_burst;
  bit host_hold;
  int host_offset;
  int live_bursts_allowed;
  int burst_sequence;
  longint host_previous_edge;
  longint host_ready_high_cycle;

  // Replay host stream
  typedef struct {
    replay_run run;
    int first;
    int last;
    bit stray;
    bit [4:0] tid;
    int serve_uid;
    int serve_offset;
  } replay_burst_t;
  replay_burst_t replay_host_queue[$];
  bit replay_in_burst;
  bit replay_hold;
  int replay_offset;
  int replay_bursts_allowed;
  int strays_accepted;

  // Fetch requests
  bit request_prev_valid;
  bit request_prev_taken;
  bit [4:0] request_prev_slot;
  bit [7:0] request_prev_task;
  bit [23:0] request_prev_offset;
  bit [13:0] request_prev_length;

  // Retransmit requests
  typedef struct {
    bit op;
    int slot;
  } rtx_request_t;
  rtx_request_t rtx_queue[$];
  rtx_request_t rtx_current;
  bit rtx_hold;
  rtx_request_t deferred_request;
  longint deferred_edge;
  bit deferred_valid;
  longint rtx_accept_edges[$];

  // Memory test
  typedef struct {
    longint from;
    int macro;
    bit [7:0] address;
    bit [63:0] data;
    bit [63:0] mask;
  } mbist_expect_t;
  mbist_expect_t mbist_pending[$];
  mbist_expect_t mbist_current;
  bit mbist_current_valid;
  bit mbist_active;
  bit [63:0] macro_shadow[7][256];
  localparam string MACRO_NAMES[7] = '{"task context low word", "task context high word", "burst state",
                                       "retransmit bank 0", "retransmit bank 1", "retransmit bank 2",
                                       "retransmit bank 3"};
  int mbist_reads_checked;
  bit mbist_en_last_edge;

  // Back-to-back AHB transfers
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [31:0] wdata;
    longint issued;
  } pipe_transfer_t;
  pipe_transfer_t pipe_transfers[$];
  int pipe_transfers_checked;

  // Fabric side
  bit ahb_data_phase;
  bit ahb_data_phase_prev;
  bit ahb_prev_resp;
  bit ahb_prev_ready;
  bit irq_previous;
  int fab_since_reset;
  int fab_reset_edges;
  longint ahb_settle;
  int ahb_last_waits;
  int core_reset_edges;

  // Errors

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %0t, core cycle %0d: %s", $realtime, cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // Clocks
  real core_period_ns;

  initial begin
    clk_core = 1'b0;
    core_period_ns = 7.5;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // Offset so that the first edges of the two clocks never coincide
  initial begin
    clk_fab = 1'b0;
    #1.3;
    forever #10.0 clk_fab = ~clk_fab;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    mbist_en_last_edge <= mbist_en;
    if (!rst_core_n)
      core_reset_edges <= core_reset_edges + 1;
    else
      core_reset_edges <= 0;
  end

  always @(posedge clk_fab) begin
    fab_cycle <= fab_cycle + 1;
    if (!rst_fab_n)
      fab_reset_edges <= fab_reset_edges + 1;
    else
      fab_reset_edges <= 0;
  end

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.0f us in test %s", limit_us, test_name);
    $finish;
  end

  // Slot table

  function automatic string slot_state_name(int state);
    case (state)
      SLOT_FREE: return "free";
      SLOT_WRITTEN: return "written";
      SLOT_COMPLETE: return "complete";
      SLOT_QUEUED: return "queued";
      default: return "replaying";
    endcase
  endfunction

  function automatic void clear_slots();
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_state[s] = SLOT_FREE;
      slot_pdu[s] = -1;
      slot_release_pending[s] = 0;
      slot_requeued[s] = 0;
      slot_writing[s] = 0;
      replay_start_edge[s] = -1;
      slot_done_cycle[s] = 0;
      slot_release_due[s] = -1;
      replay_accept_cycle[s] = -1;
      slot_replays[s] = 0;
      replay_split_count[s] = 0;
      last_header_edge[s] = -1;
      fetch_requests[s] = 0;
    end
    replay_queue.delete();
    active_replay = null;
    last_replay = null;
    bank_wait_slot = -1;
    deferred_valid = 0;
    last_replay_end = 0;
    last_replay_word = 0;
    payload_waiting_since = -1;
  endfunction

  function automatic bit [31:0] slots_busy_model();
    bit [31:0] busy;
    busy = 0;
    for (int s = 0; s < NUM_SLOTS; s++)
      busy[s] = (slot_state[s] != SLOT_FREE);
    return busy;
  endfunction

  function automatic bit queue_head(int s);
    return replay_queue.size() > 0 && replay_queue[0] == s;
  endfunction

  // The last entry, since a replay that has started unseen still heads the
  // queue when its slot is queued again behind it
  function automatic void remove_queued(int s);
    int found[$];
    found = replay_queue.find_last_index(x) with (x == s);
    if (found.size() > 0)
      replay_queue.delete(found[0]);
  endfunction

  function automatic string queue_text();
    string text;
    text = "";
    foreach (replay_queue[i])
      text = {text, $sformatf(" %0d", replay_queue[i])};
    return (text == "") ? " empty" : text;
  endfunction

  function automatic void note_drop();
    drops++;
    irq_status_model[0] = 1'b1;
    if (irq_settle < fab_cycle + 16)
      irq_settle = fab_cycle + 16;
  endfunction

  // The header record of a written slot is in its bank once the PDU's first
  // chunk, which holds the whole header, has been out for SETTLE_CYCLES.
  function automatic bit header_recorded(int s, longint edge_cycle);
    pdu_model p;
    if (!slot_writing[s])
      return 1;
    p = model.pdus[slot_pdu[s]];
    return p.boundary_edges.size() > 0 && p.boundary_edges[0] + SETTLE_CYCLES <= edge_cycle;
  endfunction

  // A replay at the head of the queue has started unseen when its start edge
  // is known and has passed. The bench knows that edge once the header
  // record is in the bank, for a replay accepted with the queue empty and no
  // replay running, and for the head of the queue when the replay ahead
  // ends. Otherwise a request for the slot could meet either state.
  //
  // Accepted at E0 with nothing ahead, the replay starts at E0+1, or at E0+2
  // when its first read yields to a record write for its bank. The bench
  // sees that write only in the word at E0+2, so a request for the slot at
  // E0+1 is applied a step late. From the queue, the head starts at the edge
  // after the replay ahead ends, and a removal from the queue accepted at
  // the edge before the head's start puts that start off by one edge.
  function automatic bit replay_started_unseen(int s, longint edge_cycle);
    return slot_state[s] == SLOT_QUEUED && queue_head(s) && replay_start_edge[s] >= 0
           && edge_cycle >= replay_start_edge[s];
  endfunction

  function automatic bit replay_start_unknown(int s);
    return slot_state[s] == SLOT_QUEUED && queue_head(s) && replay_idle() && replay_start_edge[s] < 0;
  endfunction

  // A request on rtx as the table of the interface specification handles it.
  // The bench learns a slot from the first word of its PDU, so a slot whose
  // header chunk has not started is free here, and a written slot is sent.
  function automatic void apply_request(rtx_request_t request, longint edge_cycle);
    int s;
    int state;
    bit uncontended;
    bit removed;
    s = request.slot;
    if (trace)
      $display("trace %0d: rtx %s slot %0d (%s%s)", edge_cycle, request.op ? "release" : "replay", s,
               slot_state_name(slot_state[s]), slot_writing[s] ? ", record being written" : "");
    if (replay_start_unknown(s))
      fail($sformatf("bench: %s of slot %0d at edge %0d, whose queued replay may have started", request.op ? "release" : "replay",
                     s, edge_cycle));
    uncontended = replay_queue.size() == 0 && replay_idle();

    // A replay that has started is running, even before its first word shows
    state = replay_started_unseen(s, edge_cycle) ? SLOT_REPLAYING : slot_state[s];
    if (request.op == 1'b0) begin
      case (state)
        SLOT_FREE:
          note_drop();
        SLOT_WRITTEN, SLOT_COMPLETE:
          if (slot_release_pending[s]) begin
            note_drop();
          end else begin
            slot_state[s] = SLOT_QUEUED;
            replay_queue.push_back(s);
            replay_accept_cycle[s] = edge_cycle;
            replay_start_edge[s] = -1;
            if (uncontended && header_recorded(s, edge_cycle)) begin
              replay_start_edge[s] = edge_cycle + 1;
              bank_wait_slot = s;
              bank_wait_accept = edge_cycle;
              bank_wait_seen = 0;
            end
            slot_replays[s]++;
          end
        SLOT_QUEUED: ;
        default:
          if (slot_release_pending[s]) begin
            note_drop();
          end else if (!slot_requeued[s]) begin
            slot_requeued[s] = 1;
            replay_queue.push_back(s);
            slot_replays[s]++;
          end
      endcase
    end else begin
      removed = 0;
      case (state)
        SLOT_FREE: ;
        SLOT_WRITTEN:
          slot_release_pending[s] = 1;
        SLOT_COMPLETE:
          slot_state[s] = SLOT_FREE;
        SLOT_QUEUED: begin
          if (queue_head(s) && replay_queue.size() > 1 && replay_start_edge[s] > edge_cycle)
            head_starts_after(replay_queue[1], edge_cycle);
          remove_queued(s);
          removed = 1;
          if (slot_writing[s]) begin
            slot_state[s] = SLOT_WRITTEN;
            slot_release_pending[s] = 1;
          end else begin
            slot_state[s] = SLOT_FREE;
          end
        end
        default: begin
          slot_release_pending[s] = 1;
          if (slot_requeued[s]) begin
            remove_queued(s);
            slot_requeued[s] = 0;
            removed = 1;
          end
        end
      endcase
      slot_release_due[s] = -1;
      if (removed && replay_queue.size() > 0 && replay_start_edge[replay_queue[0]] == edge_cycle + 1)
        replay_start_edge[replay_queue[0]] = edge_cycle + 2;
    end
  endfunction

  // A replay from the head of the queue starts at the edge after the given
  // one when its header record is in the bank and the block runs
  function automatic void head_starts_after(int s, longint edge_cycle);
    replay_start_edge[s] = -1;
    if (slot_state[s] == SLOT_QUEUED && header_recorded(s, edge_cycle) && ports_open())
      replay_start_edge[s] = edge_cycle + 1;
  endfunction

  // Some conditions that join a null test with other terms come out wrong
  // in Verilator, so every null test stands on its own.
  function automatic bit replay_idle();
    if (active_replay == null)
      return 1;
    return 0;
  endfunction

  function automatic bit replay_header_sent(int s);
    if (active_replay == null)
      return 0;
    return active_replay.slot == s && active_replay.header_cycle >= 0;
  endfunction

  // The TCP engine model picks its next request. It never touches the slot at
  // the head of the replay queue, whose replay may be starting unseen.
  function automatic bit generate_request(output rtx_request_t request);
    int candidates[$];
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (slot_release_due[s] >= 0 && slot_release_due[s] <= cycle) begin
        if (slot_state[s] == SLOT_COMPLETE
            || (slot_state[s] == SLOT_QUEUED && !queue_head(s))
            || (slot_state[s] == SLOT_REPLAYING && !slot_requeued[s] && !slot_release_pending[s])) begin
          request.op = 1'b1;
          request.slot = s;
          return 1;
        end
      end
    end
    if (replay_permille == 0 || random.range(0, 999) >= replay_permille)
      return 0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (slot_replays[s] >= 3)
        continue;
      if (slot_state[s] == SLOT_COMPLETE && slot_done_cycle[s] + SETTLE_CYCLES <= cycle)
        candidates.push_back(s);
      else if (slot_state[s] == SLOT_WRITTEN && !slot_release_pending[s] && partial_percent > 0
               && random.chance(partial_percent))
        candidates.push_back(s);
      else if (slot_state[s] == SLOT_QUEUED && !queue_head(s))
        candidates.push_back(s);
      else if (slot_state[s] == SLOT_REPLAYING && !slot_requeued[s] && !slot_release_pending[s]
               && replay_header_sent(s))
        candidates.push_back(s);
    end
    if (candidates.size() == 0)
      return 0;
    request.op = 1'b0;
    request.slot = candidates[random.range(0, candidates.size() - 1)];
    return 1;
  endfunction

  // Sampled registers

  function automatic void note_sampled(longint issued, longint done);
    sampled_t entry;
    entry.data_ack = model.data_ack;
    entry.data_ack_en = model.data_ack_en;
    for (int c = 0; c < NUM_CONN; c++) begin
      entry.exp_cmdsn[c] = model.conns[c].exp_cmdsn;
      entry.max_cmdsn[c] = model.conns[c].max_cmdsn;
    end
    entry.issued = issued;
    entry.done = done;
    sampled.push_back(entry);
  endfunction

  function automatic bit sampled_register(bit [11:0] address);
    if (address == REG_CTRL || address == REG_DATA_ACK_EN)
      return 1;
    return address >= 12'h100 && address < 12'h100 + 16 * NUM_CONN && (address[3:0] == 4'h4 || address[3:0] == 4'h8);
  endfunction

  // States that can have held at some edge from first to last. A state
  // holds from the issue of its write to the response of the next one.
  function automatic void sampled_possible(longint first, longint last, output int states[$]);
    states.delete();
    for (int k = sampled.size() - 1; k >= 0; k--) begin
      longint held_until;
      held_until = (k + 1 < sampled.size()) ? sampled[k + 1].done : 64'h7FFF_FFFF_FFFF_FFFF;
      if (held_until < first)
        break;
      if (sampled[k].issued <= last)
        states.push_front(k);
    end
  endfunction

  function automatic bit sampled_ack(int k, int c);
    return sampled[k].data_ack || sampled[k].data_ack_en[c];
  endfunction

  function automatic bit [31:0] sampled_cmdsn(int k, int c, int index);
    return (index == 7) ? sampled[k].exp_cmdsn[c] : sampled[k].max_cmdsn[c];
  endfunction

  function automatic string state_text(int states[$]);
    string text;
    if (states.size() == 1)
      return $sformatf("state %0d", states[0]);
    text = "states";
    foreach (states[i]) begin
      if (i == 0)
        text = {text, $sformatf(" %0d", states[i])};
      else
        text = {text, $sformatf(", %0d", states[i])};
    end
    return text;
  endfunction

  // The header is loaded after the task's descriptor and the host word ahead
  // of the PDU's first were accepted, and before the PDU's first word leaves.
  // A write that crosses that span may show either way, but byte 1, ExpCmdSN
  // and MaxCmdSN come from one load, so together they must match one state,
  // and PDUs must show states in their build order. The values seen are
  // kept, so the header digest and every replay are checked against them.
  function automatic void check_flags_sampled(pdu_model p, bit [7:0] flags, string source);
    int states[$];
    bit can_clear;
    bit can_set;
    bit good;
    string expected;
    string held;
    string position;
    sampled_possible(p.build_after, p.start_cycle, states);
    can_clear = 0;
    can_set = 0;
    p.sampled.delete();
    foreach (states[i]) begin
      if (sampled_ack(states[i], p.conn))
        can_set = 1;
      else
        can_clear = 1;
      if (bhs_flags(p.final_pdu, sampled_ack(states[i], p.conn)) == flags)
        p.sampled.push_back(states[i]);
    end
    good = p.sampled.size() > 0;
    if (!good) begin
      // A ?: between string literals is padded to the longer one in Verilator
      if (!p.final_pdu)
        expected = "00";
      else if (can_clear && can_set)
        expected = "80 or C0";
      else if (can_set)
        expected = "C0";
      else
        expected = "80";
      if (can_clear && can_set)
        held = "changing";
      else if (can_set)
        held = "set";
      else
        held = "clear";
      if (p.final_pdu)
        position = "last of its sequence";
      else
        position = "not last of its sequence";
      fail($sformatf("%s: PDU %0d (DataSN %0d, %s) has BHS byte 1 %02h, expected %s, with DATA_ACK or DATA_ACK_EN[%0d] %s between edges %0d and %0d, where its header was loaded",
                     source, p.id, p.data_sn, position, flags, expected, p.conn, held, p.build_after, p.start_cycle));
      p.sampled = states;
    end
    if (flags == 8'hC0)
      flags_acked++;
    else if (flags == 8'h80)
      flags_final++;
    else if (flags == 8'h00)
      flags_plain++;
    if (p.final_pdu && can_clear && can_set)
      flags_either++;
    if (good && p.final_pdu && can_set && !can_clear)
      flags_acked_required[p.conn]++;
    if (good && p.final_pdu && can_clear && !can_set)
      flags_final_required[p.conn]++;
    model.set_flags(p, flags);
    p.flags_sent = flags;
  endfunction

  function automatic void check_cmdsn_sampled(pdu_model p, int index, bit [31:0] value, string source);
    int states[$];
    int kept[$];
    int alone[$];
    string field;
    if (index == 7)
      field = "ExpCmdSN";
    else
      field = "MaxCmdSN";
    foreach (p.sampled[i])
      if (sampled_cmdsn(p.sampled[i], p.conn, index) == value)
        kept.push_back(p.sampled[i]);
    if (kept.size() == 0) begin
      sampled_possible(p.build_after, p.start_cycle, states);
      foreach (states[i])
        if (sampled_cmdsn(states[i], p.conn, index) == value)
          alone.push_back(states[i]);
      if (alone.size() > 0) begin
        fail($sformatf("%s: PDU %0d has %s %08h from register %s and BHS byte 1 %02h from %s, so they were not sampled by one header load",
                       source, p.id, field, value, state_text(alone), p.flags_sent, state_text(p.sampled)));
        kept = alone;
      end else begin
        fail($sformatf("%s: PDU %0d has %s %08h, which the register of connection %0d did not hold between edges %0d and %0d (%08h last)",
                       source, p.id, field, value, p.conn, p.build_after, p.start_cycle,
                       sampled_cmdsn(states[states.size() - 1], p.conn, index)));
        kept = states;
      end
    end
    p.sampled = kept;
    model.set_bhs_lane(p, index, big_endian_lane(value));
    if (index == 8)
      note_shown(p, source);
  endfunction

  function automatic void note_shown(pdu_model p, string source);
    shown_t entry;
    if (p.build_rank < 0 || p.sampled.size() == 0)
      return;
    entry.pdu = p.id;
    entry.rank = p.build_rank;
    entry.first = p.sampled[0];
    entry.last = p.sampled[p.sampled.size() - 1];
    foreach (shown[i]) begin
      if (shown[i].rank < entry.rank && shown[i].first > entry.last)
        fail($sformatf("%s: PDU %0d shows register %s, but PDU %0d, built before it, shows state %0d to %0d", source,
                       p.id, state_text(p.sampled), shown[i].pdu, shown[i].first, shown[i].last));
      if (shown[i].rank > entry.rank && entry.first > shown[i].last)
        fail($sformatf("%s: PDU %0d shows register %s, but PDU %0d, built after it, shows state %0d to %0d", source,
                       p.id, state_text(p.sampled), shown[i].pdu, shown[i].first, shown[i].last));
    end
    shown.push_back(entry);
    if (shown.size() > 64)
      void'(shown.pop_front());
  endfunction

  // The header lanes still to go take the values seen. The stream is
  // written through a handle of its own, because Verilator writes a queue
  // reached through live[c] back from a stale copy.
  function automatic void refresh_header(int c, pdu_model p);
    lane_stream stream;
    stream = live[c];
    for (int i = 0; i < stream.lanes.size(); i++) begin
      if (stream.lanes[i].pdu != p.id || stream.lanes[i].index > 12)
        break;
      if (stream.lanes[i].kind == LANE_BHS || stream.lanes[i].kind == LANE_HDIGEST)
        stream.lanes[i].data = lane_word(p.bytes, 4 * stream.lanes[i].index);
    end
  endfunction

  // Byte 1, ExpCmdSN and MaxCmdSN of a live BHS, judged as the lanes that
  // hold them are transferred
  function automatic void check_bhs_sampled(int c, int lane_count, string source);
    for (int k = 0; k < lane_count && k < live[c].lanes.size(); k++) begin
      lane_t lane;
      pdu_model p;
      bit [31:0] value;
      lane = live[c].lanes[k];
      if (lane.kind != LANE_BHS || !(lane.index == 0 || lane.index == 7 || lane.index == 8))
        continue;
      p = model.pdus[lane.pdu];
      value = tcp_tdata[32 * k +: 32];
      if (lane.index == 0)
        check_flags_sampled(p, value[15:8], source);
      else
        check_cmdsn_sampled(p, lane.index, big_endian_lane(value), source);
      refresh_header(c, p);
    end
  endfunction

  // Output checker

  function automatic string word_text(longint edge_cycle);
    return $sformatf("word at edge %0d (tid %0d, tuser %02h, tkeep %02h, tlast %0d, tdata %016h)",
                     edge_cycle, tcp_tid, tcp_tuser, tcp_tkeep, tcp_tlast, tcp_tdata);
  endfunction

  // Takes the lanes of one word from an expected stream and checks data and
  // chunk ends. Returns the lanes taken.
  function automatic bit take_lanes(lane_stream expected, input int count, input string source, input string word,
                                    input bit [63:0] data, input bit last, output lane_t taken[$]);
    taken.delete();
    for (int k = 0; k < count; k++) begin
      lane_t lane;
      if (expected.lanes.size() == 0) begin
        fail($sformatf("%s: %s has lane %0d past the end of the expected stream", source, word, k));
        return 0;
      end
      lane = expected.lanes.pop_front();
      taken.push_back(lane);
      if (data[32 * k +: 32] != lane.data) begin
        fail($sformatf("%s: %s lane %0d is %08h, expected %08h (%s)", source, word, k, data[32 * k +: 32], lane.data,
                       lane_name(lane)));
        return 0;
      end
      if (k < count - 1 && lane.cut) begin
        fail($sformatf("%s: %s runs on past the end of a chunk after %s", source, word, lane_name(lane)));
        return 0;
      end
      if (k == count - 1 && last && !lane.cut) begin
        fail($sformatf("%s: %s ends a chunk after %s, where no chunk may end", source, word, lane_name(lane)));
        return 0;
      end
      if (k == count - 1 && !last && lane.cut) begin
        fail($sformatf("%s: %s has no tlast after %s", source, word, lane_name(lane)));
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void check_flags(string source, longint edge_cycle, lane_t taken[$]);
    bit has_bhs;
    bit has_end;
    has_bhs = 0;
    has_end = 0;
    foreach (taken[k]) begin
      has_bhs |= taken[k].bhs_first;
      has_end |= taken[k].pdu_last;
    end
    if (tcp_tuser[6] != has_bhs)
      fail($sformatf("%s: %s has tuser[6] %0d, but %s byte 0 of a BHS", source, word_text(edge_cycle), tcp_tuser[6],
                     has_bhs ? "holds" : "does not hold"));
    if (tcp_tuser[7] != has_end)
      fail($sformatf("%s: %s has tuser[7] %0d, but %s the last byte of a PDU", source, word_text(edge_cycle), tcp_tuser[7],
                     has_end ? "holds" : "does not hold"));
  endfunction

  function automatic void live_word(longint edge_cycle, int lane_count);
    int c;
    pdu_model p;
    task_model t;
    lane_t taken[$];
    string source;
    c = tcp_tid;
    source = $sformatf("connection %0d", c);
    if (live[c].lanes.size() == 0) begin
      fail($sformatf("%s: unexpected %s", source, word_text(edge_cycle)));
      return;
    end
    p = model.pdus[live[c].lanes[0].pdu];
    t = model.tasks[p.task_uid];
    if (p.sent_lanes == 0) begin
      int s;
      s = tcp_tuser[4:0];
      if (chunk_open)
        fail($sformatf("%s: PDU %0d starts inside a chunk, %s", source, p.id, word_text(edge_cycle)));
      if (slot_state[s] != SLOT_FREE)
        fail($sformatf("%s: PDU %0d takes slot %0d, which is %s with PDU %0d", source, p.id, s,
                       slot_state_name(slot_state[s]), slot_pdu[s]));
      slot_state[s] = SLOT_WRITTEN;
      slot_writing[s] = 1;
      slot_pdu[s] = p.id;
      slot_release_pending[s] = 0;
      slot_requeued[s] = 0;
      slot_replays[s] = 0;
      replay_split_count[s] = 0;
      p.slot = s;
      p.start_cycle = edge_cycle;
      pdu_start_cycles.push_back(edge_cycle);
    end
    if (tcp_tuser[4:0] != 5'(p.slot))
      fail($sformatf("%s: %s carries slot %0d, PDU %0d has slot %0d", source, word_text(edge_cycle), tcp_tuser[4:0], p.id,
                     p.slot));
    check_bhs_sampled(c, lane_count, source);
    if (p.keep_lanes)
      for (int k = 0; k < lane_count; k++)
        p.lanes_sent.push_back(tcp_tdata[32 * k +: 32]);
    if (!take_lanes(live[c], lane_count, source, word_text(edge_cycle), tcp_tdata, tcp_tlast, taken))
      return;
    check_flags(source, edge_cycle, taken);
    foreach (taken[k]) begin
      if (tcp_tlast && bank_wait_slot >= 0 && edge_cycle == bank_wait_accept + 2 && p.slot % 4 == bank_wait_slot % 4
          && (taken[k].kind == LANE_TUPLE || taken[k].kind == LANE_DDIGEST))
        bank_wait_seen = 1;
      if (taken[k].kind == LANE_HDIGEST)
        p.digest_sent = tcp_tdata[32 * k +: 32];
      if (taken[k].kind == LANE_BHS && taken[k].index == 5)
        p.tag_sent = big_endian_lane(tcp_tdata[32 * k +: 32]);
    end
    foreach (taken[k]) begin
      if (t.accepted < taken[k].need)
        fail($sformatf("%s: %s sends %s before its host data (%0d of %0d bytes accepted)", source, word_text(edge_cycle),
                       lane_name(taken[k]), t.accepted, taken[k].need));
    end
    p.sent_lanes += lane_count;
    bytes_checked += 4 * lane_count;
    if (tcp_tlast) begin
      int order;
      p.boundary_lanes.push_back(p.sent_lanes);
      p.boundary_edges.push_back(edge_cycle);
      order = t.burst_order[taken[taken.size() - 1].burst];
      if (order < last_live_burst)
        fail($sformatf("%s: chunk fed by host burst %0d leaves after one fed by burst %0d", source, order,
                       last_live_burst));
      if (order > last_live_burst)
        last_live_burst = order;
    end
    if (taken[taken.size() - 1].pdu_last) begin
      int s;
      s = p.slot;
      pdus_done++;
      pdus_checked++;
      slot_writing[s] = 0;
      if (slot_state[s] == SLOT_WRITTEN)
        slot_done_cycle[s] = edge_cycle;
      if (slot_release_pending[s] && slot_state[s] == SLOT_WRITTEN) begin
        slot_state[s] = SLOT_FREE;
        slot_release_pending[s] = 0;
      end else if (!slot_release_pending[s]) begin
        if (slot_state[s] == SLOT_WRITTEN)
          slot_state[s] = SLOT_COMPLETE;
        if (auto_release)
          slot_release_due[s] = edge_cycle + random.range(release_delay_min, release_delay_max);
      end
    end
  endfunction

  function automatic void begin_replay(int s, longint present);
    replay_run r;
    pdu_model p;
    if (!queue_head(s)) begin
      fail($sformatf("replay of slot %0d starts, replay queue is%s", s, queue_text()));
      return;
    end
    void'(replay_queue.pop_front());
    p = model.pdus[slot_pdu[s]];
    r = new();
    r.slot = s;
    r.pdu = p;
    r.stream = new();
    r.accepted = 0;
    r.sent_lanes = 0;
    r.requested = 0;
    r.request_seen = 0;
    r.present_cycle = present;
    r.header_cycle = -1;
    r.payload_ends.delete();
    r.pdu_end_sent = 0;
    replay_start_edge[s] = -1;

    // The replay sends what the live PDU had sent before the first word of
    // its header chunk. That word holds the output from here, so the count
    // cannot move before it is transferred.
    if (trace)
      $display("trace %0d: replay of slot %0d starts, live PDU %0d has sent %0d of %0d lanes", present, s, p.id,
               p.sent_lanes, p.lanes.size());
    decide_replay(r, model.sent_part(p, present));
    slot_state[s] = SLOT_REPLAYING;
    active_replay = r;
  endfunction

  // Fixes the lanes of a replay once its length is known
  function automatic void decide_replay(replay_run r, int count);
    pdu_model p;
    lane_t lanes[$];
    int s;
    p = r.pdu;
    s = r.slot;
    r.lane_count = count;
    r.length = model.part_payload(p, count);
    if (r.length == 0)
      fail($sformatf("replay of slot %0d starts with no payload of PDU %0d sent, but a live header chunk carries payload",
                     s, p.id));
    r.partial = count < p.lanes.size();
    r.tuple_lanes = model.part_kind_lanes(p, count, LANE_TUPLE);
    r.digest_lanes = model.part_kind_lanes(p, count, LANE_DDIGEST);
    r.payload_ends.delete();
    if (r.length > 0) begin
      if (replay_split_count[s] > 0) begin
        for (int k = 0; k < replay_split_count[s]; k++)
          if (replay_split[s][k] < r.length)
            r.payload_ends.push_back(replay_split[s][k]);
        r.payload_ends.push_back(r.length);
      end else if (replay_word_bursts) begin
        for (int offset = 8; offset < r.length; offset += 8)
          r.payload_ends.push_back(offset);
        r.payload_ends.push_back(r.length);
      end else if (replay_random_split) begin
        random_ends(r.length, 3, r.payload_ends);
      end else begin
        r.payload_ends.push_back(r.length);
      end
    end
    model.replay_part(p, r.payload_ends, count, lanes);
    for (int i = 0; i < r.sent_lanes; i++)
      void'(lanes.pop_front());
    r.stream.lanes = lanes;
    if (trace)
      $display("trace %0d: replay of slot %0d sends %0d of %0d lanes, %0d payload bytes", cycle, s, count, p.lanes.size(),
               r.length);
  endfunction

  function automatic void finish_replay(longint edge_cycle);
    int s;
    s = active_replay.slot;
    if (!active_replay.requested && active_replay.length > 0)
      fail($sformatf("replay of slot %0d ended without its fetch request", s));
    replays_done++;
    replays_checked++;
    if (active_replay.partial)
      partial_replays_checked++;
    if (slot_release_pending[s]) begin
      if (slot_writing[s]) begin
        slot_state[s] = SLOT_WRITTEN;
      end else begin
        slot_state[s] = SLOT_FREE;
        slot_release_pending[s] = 0;
      end
    end else if (slot_requeued[s]) begin
      slot_state[s] = SLOT_QUEUED;
      slot_requeued[s] = 0;
    end else begin
      slot_state[s] = slot_writing[s] ? SLOT_WRITTEN : SLOT_COMPLETE;
    end
    slot_done_cycle[s] = edge_cycle;
    last_replay_end = edge_cycle;
    last_replay = active_replay;
    active_replay = null;
    if (replay_queue.size() > 0)
      head_starts_after(replay_queue[0], edge_cycle);
  endfunction

  function automatic void replay_word(longint edge_cycle, int lane_count);
    replay_run r;
    lane_t taken[$];
    string source;
    r = active_replay;
    if (r == null) begin
      fail($sformatf("replay %s with no replay running", word_text(edge_cycle)));
      return;
    end
    source = $sformatf("replay of slot %0d (PDU %0d)", r.slot, r.pdu.id);
    if (tcp_tuser[4:0] != 5'(r.slot))
      fail($sformatf("%s: %s carries slot %0d", source, word_text(edge_cycle), tcp_tuser[4:0]));
    if (tcp_tid != 4'(r.pdu.conn))
      fail($sformatf("%s: %s on connection %0d, PDU is on %0d", source, word_text(edge_cycle), tcp_tid, r.pdu.conn));
    if (r.sent_lanes == 0) begin
      if (chunk_open)
        fail($sformatf("%s: header starts inside a chunk", source));
      r.header_cycle = edge_cycle;
      last_header_edge[r.slot] = edge_cycle;
      if (model.sent_part(r.pdu, edge_cycle - 1) != r.lane_count)
        fail($sformatf("%s: live PDU had sent %0d lanes before the header's first word, the replay was fixed at %0d",
                       source, model.sent_part(r.pdu, edge_cycle - 1), r.lane_count));
      if (replay_accept_cycle[r.slot] >= 0)
        replay_latencies.push_back(int'(edge_cycle - replay_accept_cycle[r.slot]));
      replay_accept_cycle[r.slot] = -1;
    end
    if (r.pdu.keep_lanes)
      for (int k = 0; k < lane_count; k++)
        r.pdu.lanes_replayed.push_back(tcp_tdata[32 * k +: 32]);
    if (!take_lanes(r.stream, lane_count, source, word_text(edge_cycle), tcp_tdata, tcp_tlast, taken))
      return;
    check_flags(source, edge_cycle, taken);
    foreach (taken[k]) begin
      if (taken[k].kind == LANE_BHS && taken[k].index == 0) begin
        r.pdu.replays_seen++;
        r.pdu.replay_flags = tcp_tdata[32 * k + 8 +: 8];
      end
      if (taken[k].kind == LANE_BHS && taken[k].index == 5)
        r.pdu.replay_tag = big_endian_lane(tcp_tdata[32 * k +: 32]);
      if (taken[k].kind == LANE_HDIGEST)
        r.pdu.replay_digest = tcp_tdata[32 * k +: 32];
    end
    foreach (taken[k]) begin
      if (r.accepted < taken[k].need)
        fail($sformatf("%s: %s sends %s before its payload (%0d of %0d bytes accepted)", source, word_text(edge_cycle),
                       lane_name(taken[k]), r.accepted, taken[k].need));
    end
    r.sent_lanes += lane_count;
    bytes_checked += 4 * lane_count;
    last_replay_word = edge_cycle;
    if (tcp_tuser[7])
      r.pdu_end_sent = 1;
    if (r.stream.lanes.size() == 0)
      finish_replay(edge_cycle);
  endfunction

  function automatic void tcp_word(longint edge_cycle);
    int lane_count;
    words_checked++;
    if (trace)
      $display("trace %0d: tcp %s", edge_cycle, word_text(edge_cycle));
    if (tcp_tkeep == 8'hFF) begin
      lane_count = 2;
    end else if (tcp_tkeep == 8'h0F) begin
      lane_count = 1;
      if (!tcp_tlast)
        fail($sformatf("tkeep 8'h0F on a word that does not end its chunk, %s", word_text(edge_cycle)));
    end else begin
      fail($sformatf("tkeep must be 8'hFF or 8'h0F, %s", word_text(edge_cycle)));
      lane_count = 2;
    end
    if (tcp_tid >= NUM_CONN) begin
      fail($sformatf("connection out of range, %s", word_text(edge_cycle)));
      return;
    end
    if (chunk_open && (tcp_tid != chunk_tid || tcp_tuser[5:0] != chunk_user))
      fail($sformatf("chunk of tid %0d, tuser %02h interrupted by %s", chunk_tid, chunk_user, word_text(edge_cycle)));
    if (!chunk_open) begin
      chunk_start_t start;
      start.at_edge = edge_cycle;
      start.offered = tcp_offer_edge;
      start.after_last = tcp_last_edge;
      start.tid = tcp_tid;
      start.user = tcp_tuser;
      start.keep = tcp_tkeep;
      start.last = tcp_tlast;
      chunk_starts.push_back(start);
    end
    if (tcp_tlast)
      tcp_last_edge = edge_cycle;
    if (tcp_tuser[5])
      replay_word(edge_cycle, lane_count);
    else
      live_word(edge_cycle, lane_count);
    chunk_tid = tcp_tid;
    chunk_user = tcp_tuser[5:0];
    chunk_open = !tcp_tlast;
  endfunction

  // Chunk order at the output

  // Payload may wait a few edges, since its path from the host port is not
  // specified.
  localparam int PAYLOAD_SLACK = 8;

  function automatic bit replay_payload_waiting();
    replay_run r;
    r = active_replay;
    if (r == null)
      return 0;
    if (r.header_cycle < 0 || r.stream.lanes.size() == 0)
      return 0;
    return r.stream.lanes[0].need <= r.accepted;
  endfunction

  function automatic void update_payload_waiting();
    if (!replay_payload_waiting())
      payload_waiting_since = -1;
    else if (payload_waiting_since < 0)
      payload_waiting_since = cycle;
  endfunction

  // A live chunk loaded at this edge while a replay header or replay payload
  // waits is out of order. A replay at the head of the queue waits from the
  // edge after its acceptance, the end of the replay ahead of it or the
  // opening of the ports, whichever is latest, since a replay in the request
  // register already holds the output. Payload counts as waiting once its
  // pipeline has had time, from its acceptance or from the replay's last
  // word, whichever is later.
  function automatic void check_chunk_source();
    int s;
    longint waiting_from;
    if (tcp_tuser[5])
      return;
    if (!replay_idle()) begin
      if (payload_waiting_since < 0)
        return;
      waiting_from = (payload_waiting_since > open_since) ? payload_waiting_since : open_since;
      if (last_replay_word > waiting_from)
        waiting_from = last_replay_word;
      if (cycle >= waiting_from + PAYLOAD_SLACK)
        fail($sformatf("live %s starts a chunk while payload of the replay of slot %0d waits since edge %0d",
                       word_text(cycle), active_replay.slot, waiting_from));
      return;
    end
    if (replay_queue.size() == 0)
      return;
    s = replay_queue[0];
    if (replay_accept_cycle[s] < 0)
      return;
    waiting_from = replay_accept_cycle[s];
    if (waiting_from < last_replay_end)
      waiting_from = last_replay_end;
    if (waiting_from < open_since)
      waiting_from = open_since;
    if (cycle > waiting_from)
      fail($sformatf("live %s starts a chunk ahead of the header of the replay of slot %0d, accepted at edge %0d",
                     word_text(cycle), s, replay_accept_cycle[s]));
  endfunction

  // Port processes on the core clock

  function automatic bit ports_open();
    return rst_core_n && enable_model && cycle >= enable_settle && !mbist_active;
  endfunction

  function automatic void check_ports();
    bit in_reset;
    bit closed;
    string why;
    in_reset = !rst_core_n && core_reset_edges >= 2;
    closed = in_reset || (rst_core_n && !enable_model && cycle >= enable_settle) || mbist_active;
    why = in_reset ? "in reset" : (mbist_active ? "in memory test" : "disabled");
    if (closed) begin
      if (cmd_ready)
        fail($sformatf("cmd_ready high while the block is %s", why));
      if (host_tready)
        fail($sformatf("host_tready high while the block is %s", why));
      if (host_replay_tready)
        fail($sformatf("host_replay_tready high while the block is %s", why));
      if (rtx_ready)
        fail($sformatf("rtx_ready high while the block is %s", why));
    end
    if (in_reset || (rst_core_n && closed_since_reset)) begin
      if (tcp_tvalid)
        fail($sformatf("tcp_tvalid high %s", in_reset ? "in reset" : "after a core reset, before ENABLE"));
      if (host_replay_req_valid)
        fail($sformatf("host_replay_req_valid high %s", in_reset ? "in reset" : "after a core reset, before ENABLE"));
    end else if (closed && tcp_drained && tcp_tvalid) begin
      fail("tcp_tvalid raised again after ENABLE was cleared and the output word was taken");
    end

    // A header taken as the block stops still raises its fetch request in the
    // next cycle, so the request is judged from three cycles after the drain.
    if (!in_reset && closed && tcp_drained && cycle >= tcp_drained_cycle + 3 && host_replay_req_valid
        && !(request_prev_valid && !request_prev_taken))
      fail("host_replay_req_valid raised while the block is disabled");
    if (!ports_open())
      open_since = cycle + 1;
    if (ports_open() && !rtx_ready)
      fail("rtx_ready low while the block is enabled");
  endfunction

  // Lanes of the running replay that are left after the offered word
  function automatic int replay_lanes_after_word();
    if (active_replay == null)
      return -1;
    return active_replay.stream.lanes.size() - ((tcp_tkeep == 8'h0F) ? 1 : 2);
  endfunction

  // The word at E0+2 shows whether the first read of a replay accepted at
  // E0 yielded to a record write for its bank. That holds only while the TCP
  // engine keeps tcp_tready high, so a request at E0+1 is refused otherwise.
  function automatic void settle_bank_wait();
    int s;
    s = bank_wait_slot;
    bank_wait_slot = -1;
    if (deferred_valid && deferred_request.slot == s && tcp_low_edge >= bank_wait_accept - 1)
      fail($sformatf("bench: %s of slot %0d at edge %0d, whose replay may start at either of two edges with tcp_tready low at edge %0d",
                     deferred_request.op ? "release" : "replay", s, deferred_edge, tcp_low_edge));
    if (bank_wait_seen && slot_state[s] == SLOT_QUEUED && queue_head(s) && replay_start_edge[s] == bank_wait_accept + 1) begin
      replay_start_edge[s] = bank_wait_accept + 2;
      if (trace)
        $display("trace %0d: replay of slot %0d yields to a record write and starts at edge %0d", cycle + 1, s,
                 replay_start_edge[s]);
    end
  endfunction

  function automatic void tcp_step();
    bit ready;
    bit taken;
    bit closed;
    bit offered;
    ready = (tcp_ready_pct >= 100) ? 1'b1 : random.chance(tcp_ready_pct);
    offered = rst_core_n && tcp_tvalid && !(tcp_prev_valid && !tcp_prev_taken);
    if (tcp_hold_last && tcp_tvalid && tcp_tlast && !tcp_tuser[5]) begin
      tcp_hold_last = 0;
      tcp_hold_low = 1;
    end
    if (tcp_hold_low)
      ready = 1'b0;
    if (rst_core_n && tcp_prev_valid && !tcp_prev_taken) begin
      if (!tcp_tvalid || tcp_tdata != tcp_prev_data || tcp_tkeep != tcp_prev_keep || tcp_tlast != tcp_prev_last
          || tcp_tid != tcp_prev_tid || tcp_tuser != tcp_prev_user)
        fail($sformatf("TCP stream word changed before it was taken: was tid %0d tuser %02h tdata %016h, now valid %0d %s",
                       tcp_prev_tid, tcp_prev_user, tcp_prev_data, tcp_tvalid, word_text(cycle)));
    end

    // The next chunk starts at the earliest one edge after the last word
    if (rst_core_n && tcp_tvalid && tcp_prev_valid && tcp_prev_taken && tcp_prev_last)
      fail($sformatf("%s offered at the edge at which the last word of the chunk before it was taken", word_text(cycle)));
    if (offered)
      tcp_offer_edge = cycle;
    update_payload_waiting();
    if (rst_core_n && tcp_tvalid && !(tcp_prev_valid && !tcp_prev_taken) && !chunk_open)
      check_chunk_source();
    if (rst_core_n && tcp_tvalid && tcp_tuser[5] && !chunk_open && replay_idle())
      begin_replay(tcp_tuser[4:0], cycle);

    // Holds of single cases: every last word of a chunk for some cycles, or
    // from a chosen word of the running replay on
    if (offered && tcp_tlast && tcp_last_hold_cycles > 0)
      tcp_last_wait = tcp_last_hold_cycles;
    if (tcp_last_wait > 0) begin
      ready = 1'b0;
      tcp_last_wait--;
    end
    if (offered && tcp_tuser[5] && tcp_hold_replay_left >= 0 && replay_lanes_after_word() == tcp_hold_replay_left) begin
      tcp_hold_low = 1;
      tcp_hold_replay_left = -1;
      tcp_hold_edge = cycle + 1;
      ready = 1'b0;
    end
    tcp_tready = ready;
    if (!ready)
      tcp_low_edge = cycle + 1;
    taken = rst_core_n && tcp_tvalid && ready;
    if (taken)
      tcp_word(cycle + 1);
    if (bank_wait_slot >= 0 && cycle + 1 == bank_wait_accept + 2)
      settle_bank_wait();
    closed = rst_core_n && !enable_model && cycle >= enable_settle;
    if (closed && (!tcp_tvalid || taken) && !tcp_drained) begin
      tcp_drained = 1;
      tcp_drained_cycle = cycle;
    end
    if (taken && !rst_fab_n)
      output_words_during_fab_reset++;
    tcp_prev_valid = rst_core_n && tcp_tvalid;
    tcp_prev_taken = taken;
    tcp_prev_data = tcp_tdata;
    tcp_prev_keep = tcp_tkeep;
    tcp_prev_last = tcp_tlast;
    tcp_prev_tid = tcp_tid;
    tcp_prev_user = tcp_tuser;
  endfunction

  function automatic void accept_fetch(replay_run r);
    pdu_model p;
    int first;
    int serve_uid;
    if (r == null) begin
      fail("fetch request accepted with no replay running");
      return;
    end
    if (r.requested) begin
      fail($sformatf("second fetch request for the replay of slot %0d", r.slot));
      return;
    end
    p = r.pdu;
    if (host_replay_req_slot != 5'(r.slot) || host_replay_req_task != 8'(p.task_index)
        || host_replay_req_offset != 24'(p.host_offset) || host_replay_req_length != 14'(r.length))
      fail($sformatf("fetch request slot %0d task %0d offset %0d length %0d, expected slot %0d task %0d offset %0d length %0d",
                     host_replay_req_slot, host_replay_req_task, host_replay_req_offset, host_replay_req_length,
                     r.slot, p.task_index, p.host_offset, r.length));
    r.requested = 1;
    serve_uid = host_index_task[host_replay_req_task];
    if (serve_uid != p.task_uid)
      fail($sformatf("fetch request slot %0d task %0d offset %0d length %0d: the host holds task %0d under that index, slot %0d holds PDU %0d of task %0d",
                     host_replay_req_slot, host_replay_req_task, host_replay_req_offset, host_replay_req_length,
                     serve_uid, r.slot, p.id, p.task_uid));
    first = 0;
    foreach (r.payload_ends[k]) begin
      replay_burst_t b;
      b.run = r;
      b.first = first;
      b.last = r.payload_ends[k];
      b.stray = 0;
      b.tid = 5'(r.slot);
      b.serve_uid = serve_uid;
      b.serve_offset = int'(host_replay_req_offset);
      replay_host_queue.push_back(b);
      first = r.payload_ends[k];
    end
  endfunction

  function automatic void request_step();
    bit ready;
    bit taken;
    replay_run r;
    ready = (request_ready_pct >= 100) ? 1'b1 : random.chance(request_ready_pct);
    r = active_replay;
    if (!rst_core_n) begin
      host_replay_req_ready = ready;
      request_prev_valid = 0;
      request_prev_taken = 0;
      return;
    end
    if (request_prev_valid && !request_prev_taken) begin
      if (!host_replay_req_valid || host_replay_req_slot != request_prev_slot || host_replay_req_task != request_prev_task
          || host_replay_req_offset != request_prev_offset || host_replay_req_length != request_prev_length)
        fail("host_replay_req changed before it was accepted");
    end
    if (trace && host_replay_req_valid)
      $display("trace %0d: fetch request slot %0d task %0d offset %0d length %0d ready %0d", cycle, host_replay_req_slot,
               host_replay_req_task, host_replay_req_offset, host_replay_req_length, ready);
    if (host_replay_req_valid && (!request_prev_valid || request_prev_taken)) begin
      fetch_requests[host_replay_req_slot]++;
      if (r == null) begin
        fail($sformatf("host_replay_req for slot %0d with no replay running", host_replay_req_slot));
      end else if (r.request_seen) begin
        fail($sformatf("host_replay_req for slot %0d with no replay waiting for payload", host_replay_req_slot));
      end else begin
        r.request_seen = 1;
        if (cycle <= r.present_cycle)
          fail($sformatf("replay of slot %0d: fetch request raised before the cycle after its header chunk started",
                         r.slot));
      end
    end
    if (r != null) begin
      if (!r.request_seen && r.header_cycle >= 0 && cycle > r.header_cycle + 1) begin
        fail($sformatf("replay of slot %0d: no fetch request in the cycle after its header chunk started (edge %0d)",
                       r.slot, r.header_cycle));
        r.request_seen = 1;
      end
    end
    host_replay_req_ready = ready;
    taken = host_replay_req_valid && ready;
    if (taken)
      accept_fetch(r);
    request_prev_valid = host_replay_req_valid;
    request_prev_taken = taken;
    request_prev_slot = host_replay_req_slot;
    request_prev_task = host_replay_req_task;
    request_prev_offset = host_replay_req_offset;
    request_prev_length = host_replay_req_length;
  endfunction

  function automatic void rtx_step();
    if (deferred_valid) begin
      apply_request(deferred_request, deferred_edge);
      deferred_valid = 0;
    end
    if (!rtx_hold) begin
      if (rtx_queue.size() > 0) begin
        rtx_current = rtx_queue.pop_front();
        rtx_hold = 1;
      end else if (tcp_model_on && ports_open()) begin
        rtx_hold = generate_request(rtx_current);
      end
    end
    if (rtx_hold) begin
      rtx_valid = 1'b1;
      rtx_op = rtx_current.op;
      rtx_slot = 5'(rtx_current.slot);
      if (rtx_ready) begin
        rtx_accept_edges.push_back(cycle + 1);
        if (rtx_accept_edges.size() > 8)
          void'(rtx_accept_edges.pop_front());
        if (bank_wait_slot == rtx_current.slot && cycle + 1 == bank_wait_accept + 1) begin
          deferred_request = rtx_current;
          deferred_edge = cycle + 1;
          deferred_valid = 1;
        end else begin
          apply_request(rtx_current, cycle + 1);
        end
        rtx_hold = 0;
      end
    end else begin
      rtx_valid = 1'b0;
    end
  endfunction

  function automatic void cmd_step();
    if (cmd_queue.size() > 0) begin
      task_model t;
      t = cmd_queue[0];
      cmd_valid = 1'b1;
      cmd_data = t.descriptor();
      if (cmd_ready) begin
        t.desc_accepted = 1;
        t.desc_cycle = cycle + 1;
        void'(cmd_queue.pop_front());
      end
    end else begin
      cmd_valid = 1'b0;
    end
  endfunction

  function automatic void host_drive();
    task_model t;
    int last;
    t = model.tasks[host_queue[0].uid];
    last = t.burst_end[host_queue[0].burst];
    host_tvalid = 1'b1;
    host_tdata = host_data64(t.uid, host_offset);
    host_tkeep = (last - host_offset >= 8) ? 8'hFF : 8'h0F;
    host_tlast = (host_offset + 8 >= last);
    host_tid = 8'(t.index);
  endfunction

  // The first data word of a task is accepted only once no slot holds a PDU
  // of an earlier task with its index. The host then moves the index to it.
  // A slot whose release met its replay is freed at the edge at which the
  // replay's last word is transferred. The output is judged ahead of the
  // host port at each edge, so that slot is free here for a word accepted
  // at the same edge and held for any word before it.
  function automatic void first_data_word(task_model t);
    for (int s = 0; s < NUM_SLOTS; s++) begin
      pdu_model p;
      if (slot_state[s] == SLOT_FREE || slot_pdu[s] < 0)
        continue;
      p = model.pdus[slot_pdu[s]];
      if (p.task_index == t.index && p.task_uid != t.uid)
        fail($sformatf("first data word of task %0d (index %0d) accepted while slot %0d is %s with PDU %0d of task %0d",
                       t.uid, t.index, s, slot_state_name(slot_state[s]), p.id, p.task_uid));
    end
    t.data_cycle = cycle + 1;
    host_index_task[t.index] = t.uid;
  endfunction

  function automatic void host_accept();
    task_model t;
    int last;
    t = model.tasks[host_queue[0].uid];
    last = t.burst_end[host_queue[0].burst];
    if (t.accepted == 0)
      first_data_word(t);
    host_offset += 8;
    t.accepted = (host_offset < last) ? host_offset : last;
    host_hold = 0;

    // The segmenter takes host words in order and stops ahead of each
    // header, so PDUs are built in the order of their first host words, each
    // after the host word ahead of its first was accepted
    while (t.pdus_ranked < t.pdus.size()) begin
      pdu_model p;
      p = model.pdus[t.pdus[t.pdus_ranked]];
      if (p.host_offset >= t.accepted)
        break;
      p.build_rank = build_rank_next++;
      p.build_after = (host_previous_edge > t.desc_cycle) ? host_previous_edge : t.desc_cycle;
      t.pdus_ranked++;
    end
    host_previous_edge = cycle + 1;
    if (host_offset >= last) begin
      void'(host_queue.pop_front());
      host_in_burst = 0;
    end
  endfunction

  function automatic void host_step();
    if (host_tready)
      host_ready_high_cycle = cycle;
    if (host_hold) begin
      if (host_tready)
        host_accept();
      return;
    end
    host_tvalid = 1'b0;
    if (host_queue.size() == 0)
      return;
    if (!host_in_burst) begin
      task_model t;
      t = model.tasks[host_queue[0].uid];
      if (live_bursts_allowed == 0 || !t.desc_accepted || t.desc_cycle > cycle)
        return;
    end
    if (host_stall_pct > 0 && random.chance(host_stall_pct))
      return;
    if (!host_in_burst) begin
      task_model t;
      t = model.tasks[host_queue[0].uid];
      host_in_burst = 1;
      host_offset = t.burst_first(host_queue[0].burst);
      t.burst_order[host_queue[0].burst] = burst_sequence++;
      if (live_bursts_allowed > 0)
        live_bursts_allowed--;
    end
    host_drive();
    if (host_tready)
      host_accept();
    else
      host_hold = 1;
  endfunction

  function automatic void replay_drive();
    replay_burst_t b;
    b = replay_host_queue[0];
    host_replay_tvalid = 1'b1;
    host_replay_tid = b.tid;
    host_replay_tlast = (replay_offset + 8 >= b.last);
    host_replay_tkeep = (b.last - replay_offset >= 8) ? 8'hFF : 8'h0F;
    if (b.stray)
      host_replay_tdata = {random.next(), random.next()};
    else if (b.serve_uid < 0)
      host_replay_tdata = {random.next(), random.next()};
    else
      host_replay_tdata = host_data64(b.serve_uid, b.serve_offset + replay_offset);
  endfunction

  function automatic void replay_accept();
    replay_burst_t b;
    b = replay_host_queue[0];
    replay_offset += 8;
    replay_hold = 0;
    if (b.stray) begin
      strays_accepted++;
      irq_status_model[1] = 1'b1;
      if (irq_settle < fab_cycle + 16)
        irq_settle = fab_cycle + 16;
    end else begin
      b.run.accepted = (replay_offset < b.last) ? replay_offset : b.last;
    end
    if (replay_offset >= b.last) begin
      void'(replay_host_queue.pop_front());
      replay_in_burst = 0;
    end
  endfunction

  function automatic void replay_host_step();
    if (replay_hold) begin
      if (host_replay_tready)
        replay_accept();
      return;
    end
    host_replay_tvalid = 1'b0;
    if (replay_host_queue.size() == 0)
      return;
    if (!replay_in_burst && replay_bursts_allowed == 0)
      return;
    if (replay_stall_pct > 0 && random.chance(replay_stall_pct))
      return;
    if (!replay_in_burst) begin
      replay_in_burst = 1;
      replay_offset = replay_host_queue[0].first;
      if (replay_bursts_allowed > 0)
        replay_bursts_allowed--;
    end
    replay_drive();
    if (host_replay_tready)
      replay_accept();
    else
      replay_hold = 1;
  endfunction

  function automatic void mbist_step();
    while (mbist_pending.size() > 0 && mbist_pending[0].from <= cycle) begin
      mbist_current = mbist_pending.pop_front();
      mbist_current_valid = 1;
    end
    if (mbist_current_valid && rst_core_n) begin
      if ((mbist_dout & mbist_current.mask) != (mbist_current.data & mbist_current.mask)) begin
        string holder;
        holder = "";

        // Address whose word came back
        for (int a = 0; a < 256 && holder == ""; a++)
          if (a != mbist_current.address &&
              (macro_shadow[mbist_current.macro][a] & mbist_current.mask) == (mbist_dout & mbist_current.mask))
            holder = $sformatf(", the word written at address %02h", a);
        fail($sformatf("memory test: %s address %02h read %016h, expected %016h under mask %016h%s",
                       MACRO_NAMES[mbist_current.macro], mbist_current.address, mbist_dout, mbist_current.data,
                       mbist_current.mask, holder));
        mbist_current_valid = 0;
      end
    end
  endfunction

  // First transfers after a restart. The bench holds one side of each
  // handshake (valid of an input port, ready of an output port) and the
  // block answers with the other.
  localparam int WATCHED_PORTS = 6;
  localparam string WATCHED_NAMES[WATCHED_PORTS] = '{"cmd", "host", "host_replay", "rtx", "tcp", "host_replay_req"};
  bit watch_armed;
  longint first_offer_edge[WATCHED_PORTS];
  longint first_answer_edge[WATCHED_PORTS];
  longint answer_after_offer_edge[WATCHED_PORTS];
  longint first_transfer_edge[WATCHED_PORTS];

  function automatic void arm_watch();
    watch_armed = 1;
    for (int i = 0; i < WATCHED_PORTS; i++) begin
      first_offer_edge[i] = -1;
      first_answer_edge[i] = -1;
      answer_after_offer_edge[i] = -1;
      first_transfer_edge[i] = -1;
    end
  endfunction

  function automatic void watch_step();
    bit offers[WATCHED_PORTS];
    bit answers[WATCHED_PORTS];
    if (!watch_armed || !rst_core_n)
      return;
    offers = '{cmd_valid, host_tvalid, host_replay_tvalid, rtx_valid, tcp_tready, host_replay_req_ready};
    answers = '{cmd_ready, host_tready, host_replay_tready, rtx_ready, tcp_tvalid, host_replay_req_valid};
    for (int i = 0; i < WATCHED_PORTS; i++) begin
      if (first_offer_edge[i] < 0 && offers[i])
        first_offer_edge[i] = cycle + 1;
      if (first_answer_edge[i] < 0 && answers[i])
        first_answer_edge[i] = cycle + 1;
      if (answer_after_offer_edge[i] < 0 && first_offer_edge[i] >= 0 && answers[i])
        answer_after_offer_edge[i] = cycle + 1;
      if (first_transfer_edge[i] < 0 && offers[i] && answers[i])
        first_transfer_edge[i] = cycle + 1;
    end
  endfunction

  // Each watched port must have moved, at the first edge at which the block
  // answered the held side. Ports named in held_early were offered before
  // the block could answer, so the block's first answer is that edge.
  function automatic void check_watch(string what, bit [WATCHED_PORTS-1:0] ports, bit [WATCHED_PORTS-1:0] held_early);
    for (int i = 0; i < WATCHED_PORTS; i++) begin
      if (!ports[i])
        continue;
      $display("%s: %s offered at edge %0d, answered at edge %0d, first transfer at edge %0d", what, WATCHED_NAMES[i],
               first_offer_edge[i], first_answer_edge[i], first_transfer_edge[i]);
      if (first_transfer_edge[i] < 0)
        fail($sformatf("%s: no transfer on %s", what, WATCHED_NAMES[i]));
      else if (first_transfer_edge[i] != answer_after_offer_edge[i])
        fail($sformatf("%s: first transfer on %s at edge %0d, but the block answered the held offer at edge %0d", what,
                       WATCHED_NAMES[i], first_transfer_edge[i], answer_after_offer_edge[i]));
      else if (held_early[i] && first_offer_edge[i] >= first_answer_edge[i])
        fail($sformatf("%s: %s was not offered before the block first answered (edges %0d and %0d)", what,
                       WATCHED_NAMES[i], first_offer_edge[i], first_answer_edge[i]));
    end
    watch_armed = 0;
  endfunction

  // Netlist runs start from random flop values, so the core side is judged
  // only once the first core reset has acted.
  bit reset_acted;

  always @(negedge clk_core) begin
    if (!rst_core_n && core_reset_edges >= 2)
      reset_acted = 1;
    if (run_started && reset_acted) begin
      check_ports();
      tcp_step();
      request_step();
      if (!inputs_frozen) begin
        rtx_step();
        cmd_step();
        host_step();
        replay_host_step();
      end
      mbist_step();
      watch_step();
    end
  end

  // Fabric side: AHB-Lite protocol and interrupt

  always @(negedge clk_fab) begin
    if (run_started) begin
      if (!rst_fab_n) begin
        fab_since_reset = 0;
        if (fab_reset_edges >= 2 && !ahb_hreadyout)
          fail("ahb_hreadyout low during the fabric reset");
      end else begin
        fab_since_reset++;
        if (fab_since_reset > 4) begin
          if (ahb_prev_resp && !ahb_prev_ready && !(ahb_hresp && ahb_hreadyout))
            fail("AHB ERROR response: the first cycle is not followed by hresp with hreadyout");
          if (ahb_hresp && ahb_hreadyout && !(ahb_prev_resp && !ahb_prev_ready))
            fail("AHB ERROR response without its first cycle (hresp high, hreadyout low)");
          if (!ahb_data_phase && !ahb_data_phase_prev && (!ahb_hreadyout || ahb_hresp))
            fail($sformatf("AHB slave shows hreadyout %0d, hresp %0d with no transfer in its data phase", ahb_hreadyout,
                           ahb_hresp));
          if (rst_core_n && core_reset_edges == 0 && !irq_uncertain && fab_cycle >= irq_settle) begin
            if (ahb_irq != |(irq_status_model & irq_enable_model))
              fail($sformatf("ahb_irq %0d, expected %0d (IRQ_STATUS %02b, IRQ_ENABLE %02b)", ahb_irq,
                             |(irq_status_model & irq_enable_model), irq_status_model, irq_enable_model));
          end
        end
      end
      if (trace && ahb_irq != irq_previous)
        $display("trace fab %0d: ahb_irq %0d", fab_cycle, ahb_irq);
      irq_previous = ahb_irq;
      ahb_prev_resp = rst_fab_n && ahb_hresp;
      ahb_prev_ready = !rst_fab_n || ahb_hreadyout;
      ahb_data_phase_prev = ahb_data_phase;
    end
  end

  function automatic bit core_register(bit [11:0] address);
    return address != REG_FAB_STATUS;
  endfunction

  // One AHB-Lite transfer. The address phase is driven at a falling edge of
  // clk_fab; immediate drives it at the current time, which must be one.
  task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [2:0] size, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit aborted, input bit immediate = 0,
                            input bit [1:0] trans = 2'b10);
    int waits;
    aborted = 0;
    error = 0;
    rdata = 0;
    write_issued = cycle;
    if (!immediate)
      @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    waits = 0;
    while (!ahb_hreadyout || !rst_fab_n) begin
      @(negedge clk_fab);
      waits++;
      if (waits > 200) begin
        fail($sformatf("AHB address phase to %03h never accepted", address));
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        aborted = 1;
        return;
      end
    end
    ahb_data_phase = (trans[1] == 1'b1);
    if (trans[1] && size == 3'd2 && address[1:0] == 2'b00 && core_register(address))
      core_access_count++;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    if (!trans[1])
      return;
    waits = 0;
    while (!ahb_hreadyout || !rst_fab_n) begin
      if (!rst_fab_n) begin
        aborted = 1;
        ahb_data_phase = 0;
        return;
      end
      @(negedge clk_fab);
      waits++;
      if (waits > 400) begin
        fail($sformatf("AHB transfer to %03h never completed", address));
        aborted = 1;
        ahb_data_phase = 0;
        return;
      end
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    ahb_data_phase = 0;
    if (trace)
      $display("trace fab %0d: %s %03h size %0d: %s %08h after %0d wait states", fab_cycle, write ? "write" : "read",
               address, size, error ? "ERROR" : "OKAY", write ? wdata : rdata, waits);
    ahb_last_waits = waits;
    if (address == REG_FAB_STATUS && size == 3'd2 && waits != 0)
      fail($sformatf("FAB_STATUS access took %0d wait states", waits));
    if (!error && trans[1] && size == 3'd2 && address[1:0] == 2'b00 && core_register(address)) begin
      if (fab_cycle >= ahb_settle && waits != 6)
        fail($sformatf("access to %s took %0d wait states, not 6", register_name(address), waits));
      if (waits > 14)
        fail($sformatf("access to %s took %0d wait states after a reset, more than 14", register_name(address), waits));
    end
  endtask

  // An access left running while the scenario goes on
  bit background_error;
  bit background_aborted;
  bit background_done;

  task automatic background_access(bit write, bit [11:0] address, bit [31:0] wdata);
    background_done = 0;
    fork
      begin
        bit [31:0] value;
        bit error;
        bit aborted;
        ahb_access(write, address, 3'd2, wdata, value, error, aborted);
        background_error = error;
        background_aborted = aborted;
        background_done = 1;
      end
    join_none
  endtask

  task automatic wait_background();
    while (!background_done)
      @(negedge clk_fab);
  endtask

  // Registers as the bench expects them
  function automatic void register_written(bit [11:0] address, bit [31:0] value);
    int c;
    c = (int'(address) - 'h100) / 16;
    case (address)
      REG_CTRL: begin
        data_ack_model = value[1];
        model.data_ack = value[1];
      end
      REG_DATA_ACK_EN: model.data_ack_en = value[NUM_CONN-1:0];
      REG_IRQ_STATUS: begin
        irq_status_model &= ~value[1:0];
        irq_settle = fab_cycle + 8;
      end
      REG_IRQ_ENABLE: begin
        irq_enable_model = value[1:0];
        irq_settle = fab_cycle + 8;
      end
      REG_MAX_BURST: model.max_burst = int'(value[23:0]);
      REG_MARKER_INT: model.marker_int = int'(value[15:0]) & ~3;
      REG_FAB_STATUS:
        if (value[0])
          core_reset_seen_model = 0;
      default:
        if (address >= 12'h100 && address < 12'h100 + 16 * NUM_CONN) begin
          case (address[3:0])
            4'h0: begin
              model.write_conn_cfg(c, value);
              restart_queued(c);
            end
            4'h4: model.conns[c].exp_cmdsn = value;
            4'h8: model.conns[c].max_cmdsn = value;
            default: ;
          endcase
        end
    endcase
    if (sampled_register(address))
      note_sampled(write_issued, cycle);
  endfunction

  function automatic bit expected_register(bit [11:0] address, output bit [31:0] value);
    int c;
    c = (int'(address) - 'h100) / 16;
    value = 0;
    case (address)
      REG_CTRL: value = {30'd0, data_ack_model, enable_model};
      REG_IRQ_STATUS: value = {30'd0, irq_status_model};
      REG_IRQ_ENABLE: value = {30'd0, irq_enable_model};
      REG_MAX_BURST: value = 32'(model.max_burst);
      REG_MARKER_INT: value = 32'(model.marker_int);
      REG_SLOTS_BUSY: value = slots_busy_model();
      REG_PDU_COUNT: value = 32'(pdus_done);
      REG_REPLAY_COUNT: value = 32'(replays_done);
      REG_DROP_COUNT: value = 32'(drops);
      REG_ID: value = ID_VALUE;
      REG_DATA_ACK_EN: value = 32'(model.data_ack_en);
      REG_FAB_STATUS: value = {30'd0, !rst_core_n, core_reset_seen_model};
      default:
        if (address >= 12'h100 && address < 12'h100 + 16 * NUM_CONN) begin
          case (address[3:0])
            4'h0: value = model.conns[c].cfg();
            4'h4: value = model.conns[c].exp_cmdsn;
            4'h8: value = model.conns[c].max_cmdsn;
            default: return 0;
          endcase
        end else begin
          return 0;
        end
    endcase
    return 1;
  endfunction

  function automatic string register_name(bit [11:0] address);
    case (address)
      REG_CTRL: return "CTRL";
      REG_IRQ_STATUS: return "IRQ_STATUS";
      REG_IRQ_ENABLE: return "IRQ_ENABLE";
      REG_MAX_BURST: return "MAX_BURST";
      REG_MARKER_INT: return "MARKER_INT";
      REG_SLOTS_BUSY: return "SLOTS_BUSY";
      REG_PDU_COUNT: return "PDU_COUNT";
      REG_REPLAY_COUNT: return "REPLAY_COUNT";
      REG_DROP_COUNT: return "DROP_COUNT";
      REG_ID: return "ID";
      REG_DATA_ACK_EN: return "DATA_ACK_EN";
      REG_FAB_STATUS: return "FAB_STATUS";
      default: begin
        int c;
        c = (int'(address) - 'h100) / 16;
        case (address[3:0])
          4'h0: return $sformatf("CONN_CFG[%0d]", c);
          4'h4: return $sformatf("EXP_CMDSN[%0d]", c);
          4'h8: return $sformatf("MAX_CMDSN[%0d]", c);
          default: return $sformatf("address %03h", address);
        endcase
      end
    endcase
  endfunction

  // Register operations, run by the one AHB master process below
  task automatic server_read(input bit [11:0] address, output bit [31:0] value);
    bit error;
    bit aborted;
    ahb_transfer(0, address, 3'd2, 32'd0, value, error, aborted);
    if (aborted || error)
      fail($sformatf("read of %s: %s", register_name(address), aborted ? "aborted" : "ERROR response"));
  endtask

  task automatic server_write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] unused;
    bit error;
    bit aborted;
    if (trace)
      $display("trace fab %0d: write %s %08h", fab_cycle, register_name(address), value);
    // The core applies a write before its response crosses back, so the
    // ports and the interrupt may change while the access is still open.
    if (address == REG_CTRL)
      enable_settle = 64'h7FFF_FFFF_FFFF_FFFF;
    if (address == REG_IRQ_STATUS || address == REG_IRQ_ENABLE)
      irq_settle = 64'h7FFF_FFFF_FFFF_FFFF;
    ahb_transfer(1, address, 3'd2, value, unused, error, aborted);
    if (aborted || error)
      fail($sformatf("write of %s: %s", register_name(address), aborted ? "aborted" : "ERROR response"));
    register_written(address, value);
    if (address == REG_CTRL) begin
      enable_model = value[0];
      enable_settle = cycle + 6;
      if (value[0]) begin
        closed_since_reset = 0;
        tcp_drained = 0;
      end
    end
  endtask

  task automatic server_check(input bit [11:0] address, input bit model_value, input bit [31:0] given,
                              input string context_text);
    bit [31:0] value;
    bit [31:0] expected;
    // Both sides of && are evaluated here in Verilator, so the model is asked
    // apart.
    expected = given;
    if (model_value) begin
      if (!expected_register(address, expected))
        fail($sformatf("no expectation for %03h", address));
    end
    server_read(address, value);
    if (value != expected)
      fail($sformatf("%s reads %08h, expected %08h%s", register_name(address), value, expected, context_text));
  endtask

  // Back-to-back transfers as AHB-Lite allows them: the next address phase
  // is driven in the data phase of the one before and held through its wait
  // states. Each result is judged when its data phase ends, so a read sees
  // every write ahead of it.
  function automatic bit mapped_register(bit [11:0] address, bit [2:0] size);
    bit [31:0] unused;
    if (size != 3'd2 || address[1:0] != 2'b00)
      return 0;
    return expected_register(address, unused);
  endfunction

  function automatic void pipe_address_phase(int i);
    ahb_hsel = 1'b1;
    ahb_haddr = pipe_transfers[i].address;
    ahb_htrans = 2'b10;
    ahb_hwrite = pipe_transfers[i].write;
    ahb_hsize = pipe_transfers[i].size;
    pipe_transfers[i].issued = cycle;
    if (mapped_register(pipe_transfers[i].address, pipe_transfers[i].size) && core_register(pipe_transfers[i].address))
      core_access_count++;
  endfunction

  function automatic void pipe_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endfunction

  function automatic void pipe_result(int i, bit error, bit [31:0] rdata, int waits, string context_text);
    pipe_transfer_t t;
    bit [31:0] expected;
    string what;
    t = pipe_transfers[i];
    what = $sformatf("back-to-back %s %0d of %s (size %0d)%s", t.write ? "write" : "read", i, register_name(t.address),
                     t.size, context_text);
    pipe_transfers_checked++;
    if (trace)
      $display("trace fab %0d: %s: %s %08h after %0d wait states", fab_cycle, what, error ? "ERROR" : "OKAY",
               t.write ? t.wdata : rdata, waits);
    if (!mapped_register(t.address, t.size)) begin
      if (!error)
        fail($sformatf("%s did not get ERROR", what));
      return;
    end
    if (error) begin
      fail($sformatf("%s got ERROR", what));
      return;
    end
    if (!core_register(t.address)) begin
      if (waits != 0)
        fail($sformatf("%s took %0d wait states", what, waits));
    end else begin
      if (fab_cycle >= ahb_settle && waits != 6)
        fail($sformatf("%s took %0d wait states, not 6", what, waits));
      if (waits > 14)
        fail($sformatf("%s took %0d wait states, more than 14", what, waits));
    end
    if (t.write) begin
      write_issued = t.issued;
      register_written(t.address, t.wdata);
    end else begin
      void'(expected_register(t.address, expected));
      if (rdata != expected)
        fail($sformatf("%s reads %08h, expected %08h", what, rdata, expected));
    end
  endfunction

  task automatic ahb_pipeline(input string context_text);
    int waits;
    if (pipe_transfers.size() == 0)
      return;
    @(negedge clk_fab);
    pipe_address_phase(0);
    waits = 0;
    while (!ahb_hreadyout || !rst_fab_n) begin
      @(negedge clk_fab);
      if (++waits > 200) begin
        fail("back-to-back transfers: first address phase never accepted");
        pipe_idle();
        return;
      end
    end
    ahb_data_phase = 1;
    for (int i = 0; i < pipe_transfers.size(); i++) begin
      @(negedge clk_fab);
      ahb_hwdata = pipe_transfers[i].wdata;
      if (i + 1 < pipe_transfers.size())
        pipe_address_phase(i + 1);
      else
        pipe_idle();
      waits = 0;
      while (!ahb_hreadyout) begin
        @(negedge clk_fab);
        if (++waits > 400) begin
          fail($sformatf("back-to-back transfer %0d to %03h never completed", i, pipe_transfers[i].address));
          pipe_idle();
          ahb_data_phase = 0;
          return;
        end
      end
      pipe_result(i, ahb_hresp, ahb_hrdata, waits, context_text);
    end
    ahb_data_phase = 0;
  endtask

  function automatic void register_list(bit counters, output bit [11:0] addresses[$]);
    addresses.delete();
    if (counters) begin
      addresses = '{REG_SLOTS_BUSY, REG_PDU_COUNT, REG_REPLAY_COUNT, REG_DROP_COUNT, REG_IRQ_STATUS};
      return;
    end
    addresses = '{REG_CTRL, REG_IRQ_ENABLE, REG_MAX_BURST, REG_MARKER_INT, REG_ID, REG_DATA_ACK_EN};
    for (int c = 0; c < NUM_CONN; c++) begin
      addresses.push_back(reg_conn_cfg(c));
      addresses.push_back(reg_exp_cmdsn(c));
      addresses.push_back(reg_max_cmdsn(c));
    end
  endfunction

  localparam int OP_ACCESS = 0;
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_CHECK = 3;
  localparam int OP_CHECK_MODEL = 4;
  localparam int OP_CHECK_ALL = 5;
  localparam int OP_CHECK_COUNTERS = 6;
  localparam int OP_PIPELINE = 7;

  typedef struct {
    int op;
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [31:0] wdata;
    bit immediate;
    bit [1:0] trans;
    string text;
  } ahb_request_t;
  ahb_request_t ahb_request;
  bit ahb_request_pending;
  bit [31:0] ahb_result_data;
  bit ahb_result_error;
  bit ahb_result_aborted;

  // Scenario code hands every access to this one process, so that Verilator
  // compiles the transfer once. Copied into each call site, the register
  // tasks made one C++ function of 300,000 lines.
  initial begin
    ahb_request_pending = 0;
    forever begin
      bit [11:0] addresses[$];
      wait (ahb_request_pending);
      case (ahb_request.op)
        OP_ACCESS:
          ahb_transfer(ahb_request.write, ahb_request.address, ahb_request.size, ahb_request.wdata, ahb_result_data,
                       ahb_result_error, ahb_result_aborted, ahb_request.immediate, ahb_request.trans);
        OP_READ:
          server_read(ahb_request.address, ahb_result_data);
        OP_WRITE:
          server_write(ahb_request.address, ahb_request.wdata);
        OP_CHECK, OP_CHECK_MODEL:
          server_check(ahb_request.address, ahb_request.op == OP_CHECK_MODEL, ahb_request.wdata, ahb_request.text);
        OP_PIPELINE:
          ahb_pipeline(ahb_request.text);
        default: begin
          if (ahb_request.op == OP_CHECK_COUNTERS) begin
            irq_uncertain = 0;
            irq_settle = fab_cycle + 8;
          end
          register_list(ahb_request.op == OP_CHECK_COUNTERS, addresses);
          foreach (addresses[i])
            server_check(addresses[i], 1, 32'd0, ahb_request.text);
        end
      endcase
      ahb_request_pending = 0;
    end
  end

  task automatic register_op(input int op, input bit write, input bit [11:0] address, input bit [2:0] size,
                             input bit [31:0] wdata, input bit immediate, input bit [1:0] trans, input string text);
    ahb_request.op = op;
    ahb_request.write = write;
    ahb_request.address = address;
    ahb_request.size = size;
    ahb_request.wdata = wdata;
    ahb_request.immediate = immediate;
    ahb_request.trans = trans;
    ahb_request.text = text;
    ahb_request_pending = 1;
    wait (!ahb_request_pending);
  endtask

  task automatic ahb_access(input bit write, input bit [11:0] address, input bit [2:0] size, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit aborted, input bit immediate = 0,
                            input bit [1:0] trans = 2'b10);
    register_op(OP_ACCESS, write, address, size, wdata, immediate, trans, "");
    rdata = ahb_result_data;
    error = ahb_result_error;
    aborted = ahb_result_aborted;
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
    register_op(OP_READ, 0, address, 3'd2, 32'd0, 0, 2'b10, "");
    value = ahb_result_data;
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] value);
    register_op(OP_WRITE, 1, address, 3'd2, value, 0, 2'b10, "");
  endtask

  task automatic reg_check(input bit [11:0] address, input bit [31:0] expected, input string context_text = "");
    register_op(OP_CHECK, 0, address, 3'd2, expected, 0, 2'b10, context_text);
  endtask

  task automatic check_register(input bit [11:0] address, input string context_text = "");
    register_op(OP_CHECK_MODEL, 0, address, 3'd2, 32'd0, 0, 2'b10, context_text);
  endtask

  task automatic check_all_registers(input string context_text);
    register_op(OP_CHECK_ALL, 0, 12'd0, 3'd2, 32'd0, 0, 2'b10, context_text);
  endtask

  // The transfers queued in pipe_transfers, back to back
  task automatic run_pipeline(input string context_text);
    register_op(OP_PIPELINE, 0, 12'd0, 3'd2, 32'd0, 0, 2'b10, context_text);
    pipe_transfers.delete();
  endtask

  function automatic void pipe_push(bit write, bit [11:0] address, bit [2:0] size, bit [31:0] wdata);
    pipe_transfer_t t;
    t.write = write;
    t.address = address;
    t.size = size;
    t.wdata = wdata;
    pipe_transfers.push_back(t);
  endfunction

  // Status registers, at a point where the streams are quiet
  task automatic check_counters(input string context_text);
    register_op(OP_CHECK_COUNTERS, 0, 12'd0, 3'd2, 32'd0, 0, 2'b10, context_text);
  endtask

  // Scenario tasks

  task automatic core_cycles(int count);
    repeat (count)
      @(negedge clk_core);
  endtask

  task automatic fab_cycles(int count);
    repeat (count)
      @(negedge clk_fab);
  endtask

  // Random burst ends, on 8-byte words, the last at the length
  function automatic void random_ends(int length, int pieces, output int ends[$]);
    int points[$];
    ends.delete();
    for (int i = 1; i < pieces; i++) begin
      int point;
      if (length < 16)
        break;
      point = random.range(1, (length - 1) / 8) * 8;
      if (point < length)
        points.push_back(point);
    end
    points.sort();
    foreach (points[i])
      if (ends.size() == 0 || ends[ends.size() - 1] != points[i])
        ends.push_back(points[i]);
    ends.push_back(length);
  endfunction

  function automatic void clear_indices();
    for (int i = 0; i < 256; i++) begin
      index_owner[i] = -1;
      host_index_task[i] = -1;
    end
  endfunction

  function automatic int allocate_index();
    for (int tries = 0; tries < 256; tries++) begin
      int index;
      task_model previous;
      index = next_task_index;
      next_task_index = (next_task_index + 1) % 256;
      if (index_owner[index] < 0)
        return index;
      previous = model.tasks[index_owner[index]];
      if (previous.accepted >= previous.length)
        return index;
    end
    $fatal(1, "no free task index");
    return 0;
  endfunction

  // A task on one connection: its descriptor, its expected stream and,
  // unless held back, its host bursts. The ITT is drawn unless given.
  function automatic task_model start_task(int conn, bit dif, int length, int ends[$], bit queue_bursts = 1,
                                           bit itt_given = 0, bit [31:0] itt = 0);
    task_model t;
    lane_stream stream;
    int index;
    index = allocate_index();
    if (!itt_given)
      itt = random.next();
    t = model.add_task(index, conn, dif, length, itt, random.next(), 16'(random.next()), 8'(random.next()), ends);
    index_owner[index] = t.uid;
    foreach (t.burst_end[k])
      t.burst_order.push_back(-1);
    cmd_queue.push_back(t);
    stream = live[conn];
    foreach (t.pdus[i]) begin
      pdu_model p;
      p = model.pdus[t.pdus[i]];
      foreach (p.lanes[j])
        stream.lanes.push_back(p.lanes[j]);
    end
    if (queue_bursts)
      queue_bursts_of(t);
    return t;
  endfunction

  // A CONN_CFG write restarts the marker count at the connection's next PDU.
  // When PDUs of the connection are queued already, the first of them that
  // has sent nothing takes the restart, and the stream is rebuilt from it.
  // The bench writes there only while that PDU cannot start, such as in a
  // host pause inside the PDU ahead of it.
  function automatic void restart_queued(int c);
    lane_stream stream;
    lane_t kept[$];
    int first;
    stream = live[c];
    first = -1;
    foreach (stream.lanes[i]) begin
      if (model.pdus[stream.lanes[i].pdu].sent_lanes == 0) begin
        first = stream.lanes[i].pdu;
        break;
      end
    end
    if (first < 0)
      return;
    model.restart_at(model.pdus[first]);
    foreach (stream.lanes[i])
      if (stream.lanes[i].pdu < first)
        kept.push_back(stream.lanes[i]);
    for (int id = first; id < model.pdus.size(); id++)
      if (model.pdus[id].conn == c)
        foreach (model.pdus[id].lanes[j])
          kept.push_back(model.pdus[id].lanes[j]);
    stream.lanes = kept;
  endfunction

  function automatic void queue_burst(task_model t, int k);
    live_burst_t b;
    b.uid = t.uid;
    b.burst = k;
    host_queue.push_back(b);
  endfunction

  function automatic void queue_bursts_of(task_model t);
    foreach (t.burst_end[k])
      queue_burst(t, k);
  endfunction

  function automatic task_model simple_task(int conn, bit dif, int length);
    int ends[$];
    ends.push_back(length);
    return start_task(conn, dif, length, ends);
  endfunction

  task automatic configure_conn(int c, int mrdsl, bit hd, bit dd, bit mk);
    reg_write(reg_conn_cfg(c), {13'd0, mk, dd, hd, 2'd0, 14'(mrdsl)});
    reg_write(reg_exp_cmdsn(c), random.next());
    reg_write(reg_max_cmdsn(c), random.next());
  endtask

  // A CTRL write carries both fields
  task automatic set_enable(bit value);
    reg_write(REG_CTRL, {30'd0, data_ack_model, value});
  endtask

  task automatic set_data_ack(bit value);
    reg_write(REG_CTRL, {30'd0, value, enable_model});
  endtask

  function automatic bit streams_busy();
    if (cmd_queue.size() > 0 || host_queue.size() > 0 || host_in_burst || host_hold)
      return 1;
    if (replay_host_queue.size() > 0 || replay_in_burst || replay_hold)
      return 1;
    if (rtx_queue.size() > 0 || rtx_hold || replay_queue.size() > 0 || !replay_idle())
      return 1;
    for (int c = 0; c < NUM_CONN; c++)
      if (live[c].lanes.size() > 0)
        return 1;
    for (int s = 0; s < NUM_SLOTS; s++)
      if (tcp_model_on && slot_release_due[s] >= 0)
        return 1;
    return tcp_tvalid;
  endfunction

  function automatic string stream_state();
    string text;
    text = $sformatf("cmd %0d, host bursts %0d, replay bursts %0d, rtx %0d, replay queue%s", cmd_queue.size(),
                     host_queue.size(), replay_host_queue.size(), rtx_queue.size(), queue_text());
    if (!replay_idle())
      text = {text, $sformatf(", replay of slot %0d with %0d lanes to go", active_replay.slot,
                              active_replay.stream.lanes.size())};
    for (int c = 0; c < NUM_CONN; c++)
      if (live[c].lanes.size() > 0)
        text = {text, $sformatf(", connection %0d waits for %s (%0d lanes)", c, lane_name(live[c].lanes[0]),
                                live[c].lanes.size())};
    return text;
  endfunction

  task automatic wait_quiet(int limit, input string what);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40) begin
      @(negedge clk_core);
      quiet = streams_busy() ? 0 : quiet + 1;
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: streams did not drain in %0d cycles: %s", what, limit, stream_state()));
        return;
      end
    end
  endtask

  // Until everything that can move has moved
  task automatic wait_settled(int limit, input string what);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40) begin
      @(negedge clk_core);
      quiet = (tcp_tvalid || host_tvalid || host_replay_tvalid || rtx_hold || rtx_queue.size() > 0
               || cmd_queue.size() > 0) ? 0 : quiet + 1;
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: output did not settle in %0d cycles: %s", what, limit, stream_state()));
        return;
      end
    end
  endtask

  task automatic wait_replay_done(int limit, input string what);
    int waited;
    waited = 0;
    while (replay_queue.size() > 0 || !replay_idle()) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: replay did not finish in %0d cycles: %s", what, limit, stream_state()));
        return;
      end
    end
  endtask

  task automatic wait_replay_header(int s, int limit);
    int waited;
    waited = 0;
    while (!replay_header_sent(s)) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("header chunk of the replay of slot %0d never came: %s", s, stream_state()));
        return;
      end
    end
  endtask

  // Payload bursts of the next replay of a slot, as offsets into its host data
  function automatic void set_replay_split(int s, int count, int ends[3]);
    replay_split_count[s] = count;
    for (int k = 0; k < 3; k++)
      replay_split[s][k] = ends[k];
  endfunction

  function automatic void push_request(bit op, int s);
    rtx_request_t request;
    request.op = op;
    request.slot = s;
    rtx_queue.push_back(request);
  endfunction

  task automatic release_all();
    for (int s = 0; s < NUM_SLOTS; s++)
      if (slot_state[s] == SLOT_COMPLETE)
        push_request(1, s);
    wait_quiet(4000, "release of every slot");
  endtask

  // Inputs held with stale transfers, as an upstream that has not been reset
  task automatic freeze_inputs();
    @(negedge clk_core);
    inputs_frozen = 1;
    if (!cmd_valid) begin
      cmd_valid = 1'b1;
      cmd_data = {random.next(), random.next(), random.next(), random.next()};
    end
    if (!host_tvalid) begin
      host_tvalid = 1'b1;
      host_tdata = {random.next(), random.next()};
      host_tkeep = 8'hFF;
      host_tlast = 1'b0;
      host_tid = 8'(random.next());
    end
    if (!host_replay_tvalid) begin
      host_replay_tvalid = 1'b1;
      host_replay_tdata = {random.next(), random.next()};
      host_replay_tkeep = 8'hFF;
      host_replay_tlast = 1'b1;
      host_replay_tid = 5'(random.next());
    end
    if (!rtx_valid) begin
      rtx_valid = 1'b1;
      rtx_op = 1'b1;
      rtx_slot = 5'(random.next());
    end
  endtask

  // Firmware's restart of the host DMA engine, descriptor source and TCP
  // engine slot references
  task automatic reset_upstream();
    @(negedge clk_core);
    cmd_queue.delete();
    host_queue.delete();
    replay_host_queue.delete();
    rtx_queue.delete();
    host_in_burst = 0;
    host_hold = 0;
    replay_in_burst = 0;
    replay_hold = 0;
    rtx_hold = 0;
    cmd_valid = 1'b0;
    host_tvalid = 1'b0;
    host_replay_tvalid = 1'b0;
    rtx_valid = 1'b0;
    clear_slots();
    inputs_frozen = 0;
  endtask

  // The checker's view of a core reset: everything in flight is lost
  function automatic void core_reset_lost();
    for (int c = 0; c < NUM_CONN; c++) begin
      live[c] = new();
    end
    chunk_open = 0;
    clear_slots();
    pdus_done = 0;
    replays_done = 0;
    drops = 0;
    enable_model = 0;
    enable_settle = 0;
    closed_since_reset = 1;
    irq_status_model = 0;
    irq_enable_model = 0;
    irq_settle = fab_cycle + 12;
    model.reset_core();
    data_ack_model = 0;
    note_sampled(cycle, cycle);
    shown.delete();
    mbist_pending.delete();
    mbist_current_valid = 0;
    tcp_prev_valid = 0;
    request_prev_valid = 0;
    clear_indices();
  endfunction

  task automatic assert_core_reset();
    @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b0;
    core_reset_lost();
  endtask

  task automatic bring_up();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    fab_cycles(8);
    @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b1;
    core_cycles(6);
    @(posedge clk_fab);
    #1.0;
    rst_fab_n = 1'b1;
    ahb_settle = fab_cycle + 30;
    fab_cycles(6);
    reg_check(REG_ID, ID_VALUE, " after reset");
    reg_write(REG_FAB_STATUS, 32'h1);
    reg_check(REG_FAB_STATUS, 32'h0, " after clearing CORE_RESET_SEEN");
  endtask

  function automatic void set_streams(int tcp_ready, int host_stall, int replay_stall, int request_ready);
    tcp_ready_pct = tcp_ready;
    host_stall_pct = host_stall;
    replay_stall_pct = replay_stall;
    request_ready_pct = request_ready;
  endfunction

  // Runs

  task automatic run_workload();
    int interval;
    int largest;
    bring_up();
    reg_write(REG_MARKER_INT, 32'd8192);
    configure_conn(0, 8320, 1, 1, 1);
    set_streams(100, 0, 0, 100);
    auto_release = 1;
    release_delay_min = 0;
    release_delay_max = 0;
    tcp_model_on = 1;
    set_enable(1);
    // 48 PDUs, because about one in 45 holds two marker words
    for (int i = 0; i < 48; i++)
      void'(simple_task(0, 1, 8192));
    wait_quiet(120000, "workload");
    check_counters(" after the workload");
    largest = 0;
    for (int i = 3; i < pdu_start_cycles.size(); i++) begin
      interval = int'(pdu_start_cycles[i] - pdu_start_cycles[i - 1]);
      if (interval > largest)
        largest = interval;
    end
    if (pdu_start_cycles.size() < 16)
      fail($sformatf("workload sent only %0d PDUs", pdu_start_cycles.size()));
    $display("FIGURE pdu_interval_cycles %0d", largest);
    if (largest > 1060)
      fail($sformatf("PDU interval %0d cycles, the limit is 1060", largest));
  endtask

  task automatic run_replay_latency();
    task_model tasks[3];
    task_model long_task;
    int largest;
    int lengths[3] = '{1024, 1020, 1024};
    string marker_case[3] = '{"no marker", "a marker at byte 0 of the BHS", "a marker at byte 4 of the BHS"};
    bring_up();
    reg_write(REG_MARKER_INT, 32'd1080);
    configure_conn(4, 1024, 1, 1, 1);
    set_streams(100, 0, 0, 100);
    auto_release = 0;
    tcp_model_on = 1;
    set_enable(1);
    foreach (lengths[i])
      tasks[i] = simple_task(4, 0, lengths[i]);
    wait_quiet(20000, "replay latency traffic");
    if (model.pdus[0].lanes[0].kind == LANE_MARKER || model.pdus[1].lanes[0].kind != LANE_MARKER
        || model.pdus[2].lanes[1].kind != LANE_MARKER)
      fail("replay latency: markers are not at bytes 0 and 4 of the BHSs as planned");
    largest = 0;
    for (int i = 0; i < 3; i++) begin
      pdu_model p;
      p = model.pdus[i];
      core_cycles(60);
      replay_latencies.delete();
      push_request(0, p.slot);
      wait_replay_done(4000, "replay latency");
      wait_quiet(4000, "replay latency");
      if (replay_latencies.size() != 1) begin
        fail("replay latency: no measurement");
      end else begin
        $display("replay of PDU %0d (%s): %0d cycles", i, marker_case[i], replay_latencies[0]);
        if (replay_latencies[0] != 5)
          fail($sformatf("replay latency %0d cycles with %s, must be exactly 5", replay_latencies[0], marker_case[i]));
        if (replay_latencies[0] > largest)
          largest = replay_latencies[0];
      end
    end
    check_counters(" after the replays");
    $display("FIGURE replay_latency_cycles %0d", largest);

    // A replay longer than the marker interval places its later markers by
    // the interval stored with the PDU
    configure_conn(8, 4096, 0, 1, 1);
    long_task = simple_task(8, 0, 4096);
    wait_quiet(8000, "long PDU");
    core_cycles(20);
    push_request(0, model.pdus[long_task.pdus[0]].slot);
    wait_replay_done(4000, "replay of the long PDU");
    wait_quiet(4000, "replay of the long PDU");

    // Replay accepted in the cycle in which a live PDU's data digest enters
    // the record write queue, for a slot in the digest's bank and then for a
    // slot in another bank
    configure_conn(6, 1024, 0, 1, 0);
    for (int k = 0; k < 2; k++) begin
      task_model digest_task;
      pdu_model p;
      bit same_bank;
      int replayed;
      int expected;
      int waited;
      longint accept_edge;
      same_bank = (k == 0);
      expected = same_bank ? 6 : 5;
      digest_task = simple_task(6, 0, 1024);
      p = model.pdus[digest_task.pdus[0]];
      waited = 0;
      while (p.start_cycle < 0 && waited < 4000) begin
        @(negedge clk_core);
        waited++;
      end
      replayed = -1;
      for (int s = NUM_SLOTS - 1; s >= 0; s--)
        if (slot_state[s] == SLOT_COMPLETE && ((s % 4) == (p.slot % 4)) == same_bank)
          replayed = s;
      if (p.start_cycle < 0 || replayed < 0) begin
        fail($sformatf("replay latency: PDU %0d did not start, or no complete slot %s bank of slot %0d", p.id,
                       same_bank ? "in the" : "outside the", p.slot));
        break;
      end

      // The digest is taken into the write queue two edges before the word
      // that carries it leaves, which is the PDU's last word
      accept_edge = p.start_cycle + (p.lanes.size() + 1) / 2 - 3;
      while (cycle < accept_edge - 2)
        @(negedge clk_core);
      @(posedge clk_core);
      #0.1;
      replay_latencies.delete();
      push_request(0, replayed);
      wait_replay_done(4000, "replay against a record write");
      wait_quiet(4000, "replay against a record write");
      if (slot_done_cycle[p.slot] != accept_edge + 2)
        fail($sformatf("replay latency: last word of PDU %0d left at edge %0d, expected %0d for its digest to wait",
                       p.id, slot_done_cycle[p.slot], accept_edge + 2));
      if (replay_latencies.size() != 1) begin
        fail("replay latency: no measurement against a record write");
      end else begin
        $display("replay of slot %0d with a record write waiting for slot %0d: %0d cycles", replayed, p.slot,
                 replay_latencies[0]);
        if (replay_latencies[0] != expected)
          fail($sformatf("replay latency %0d cycles with a record write waiting for %s bank, must be exactly %0d",
                         replay_latencies[0], same_bank ? "the same" : "another", expected));
      end
    end
    release_all();
    check_counters(" after the releases");
  endtask

  // Replay header chunks of one slot from a given chunk on
  function automatic int replay_headers_since(int s, int starts);
    int count;
    count = 0;
    for (int i = starts; i < chunk_starts.size(); i++)
      if (chunk_starts[i].user[5] && chunk_starts[i].user[6] && chunk_starts[i].user[4:0] == 5'(s))
        count++;
    return count;
  endfunction

  // A release or a repeat at E0+1 of a replay whose first read yields to a
  // record write for its bank. The replay is still queued then, so a
  // release removes it and frees the slot, and a repeat merges with it.
  task automatic bank_wait_meet(bit repeat_request);
    task_model digest_task;
    pdu_model p;
    string name;
    int replayed;
    int starts;
    int fetches;
    int waited;
    longint accept_edge;
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [31:0] busy;
    name = repeat_request ? "repeat at E0+1 against a record write" : "release at E0+1 against a record write";
    reg_read(REG_REPLAY_COUNT, count_before);
    digest_task = simple_task(6, 0, 1024);
    p = model.pdus[digest_task.pdus[0]];
    waited = 0;
    while (p.start_cycle < 0 && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    replayed = -1;
    for (int s = NUM_SLOTS - 1; s >= 0; s--)
      if (slot_state[s] == SLOT_COMPLETE && s % 4 == p.slot % 4)
        replayed = s;
    if (p.start_cycle < 0 || replayed < 0) begin
      fail($sformatf("%s: PDU %0d did not start, or no complete slot shares its bank", name, p.id));
      return;
    end

    // The data digest, alone in the PDU's last word, is taken into the write
    // queue at E0 and leaves at E0+2
    accept_edge = p.start_cycle + (p.lanes.size() + 1) / 2 - 3;
    until_edge(accept_edge - 1);
    starts = chunk_starts.size();
    fetches = fetch_requests[replayed];
    replay_latencies.delete();
    rtx_accept_edges.delete();
    push_request(0, replayed);
    push_request(repeat_request ? 1'b0 : 1'b1, replayed);
    wait_requests();
    wait_quiet(4000, name);
    reg_read(REG_REPLAY_COUNT, count_after);
    reg_read(REG_SLOTS_BUSY, busy);
    $display("%s: replay of slot %0d at edge %0d, second request at edge %0d, last word of PDU %0d in slot %0d at edge %0d, %0d replays, latencies %p, REPLAY_COUNT %0d to %0d",
             name, replayed, rtx_accept_edges[0], rtx_accept_edges[1], p.id, p.slot, slot_done_cycle[p.slot],
             replay_headers_since(replayed, starts), replay_latencies, count_before, count_after);
    if (rtx_accept_edges[0] != accept_edge || rtx_accept_edges[1] != accept_edge + 1)
      fail($sformatf("%s: requests accepted at edges %0d and %0d, meant %0d and %0d", name, rtx_accept_edges[0],
                     rtx_accept_edges[1], accept_edge, accept_edge + 1));
    if (slot_done_cycle[p.slot] != accept_edge + 2)
      fail($sformatf("%s: last word of PDU %0d left at edge %0d, expected %0d for its digest to wait", name, p.id,
                     slot_done_cycle[p.slot], accept_edge + 2));
    if (repeat_request) begin
      if (replay_headers_since(replayed, starts) != 1 || fetch_requests[replayed] - fetches != 1)
        fail($sformatf("%s: slot %0d was replayed %0d times with %0d fetch requests, the repeat must merge", name,
                       replayed, replay_headers_since(replayed, starts), fetch_requests[replayed] - fetches));
      if (replay_latencies.size() != 1 || replay_latencies[0] != 6)
        fail($sformatf("%s: latency %p, must be exactly 6 cycles", name, replay_latencies));
      if (count_after != count_before + 1)
        fail($sformatf("%s: REPLAY_COUNT went from %0d to %0d, one replay was sent", name, count_before, count_after));
    end else begin
      if (replay_headers_since(replayed, starts) != 0 || fetch_requests[replayed] != fetches)
        fail($sformatf("%s: slot %0d was released while queued, but %0d header chunks and %0d fetch requests were sent",
                       name, replayed, replay_headers_since(replayed, starts), fetch_requests[replayed] - fetches));
      if (count_after != count_before)
        fail($sformatf("%s: REPLAY_COUNT went from %0d to %0d with nothing sent", name, count_before, count_after));
      if (busy[replayed])
        fail($sformatf("%s: slot %0d is still busy after its release", name, replayed));
    end
  endtask

  // Replays of A, B and C are queued, and A's last word is held. A release
  // of C is accepted at the edge at which A's last word is transferred, which
  // puts B's start off to the edge after next, and a request for B follows
  // at the edge after. B is still queued then.
  task automatic queue_head_meet(int a, int b, int c, bit repeat_request);
    string name;
    int starts;
    int fetches;
    int waited;
    longint end_edge;
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [31:0] busy;
    name = repeat_request ? "repeat of the queue head after a removal" : "release of the queue head after a removal";
    reg_read(REG_REPLAY_COUNT, count_before);
    starts = chunk_starts.size();
    fetches = fetch_requests[b];
    tcp_hold_replay_left = 0;
    push_request(0, a);
    push_request(0, b);
    push_request(0, c);
    waited = 0;
    while (!tcp_hold_low) begin
      @(posedge clk_core);
      #0.1;
      if (++waited > 4000) begin
        fail($sformatf("%s: the last word of the replay of slot %0d never came", name, a));
        tcp_hold_replay_left = -1;
        return;
      end
    end
    until_edge(tcp_hold_edge + 3);
    rtx_accept_edges.delete();
    push_request(1, c);
    push_request(repeat_request ? 1'b0 : 1'b1, b);
    tcp_hold_low = 0;
    wait_requests();
    wait_quiet(4000, name);
    reg_read(REG_REPLAY_COUNT, count_after);
    reg_read(REG_SLOTS_BUSY, busy);
    end_edge = slot_done_cycle[a];
    $display("%s: last word of the replay of slot %0d at edge %0d, release of slot %0d at edge %0d, request for slot %0d at edge %0d, first header word of slot %0d at edge %0d, REPLAY_COUNT %0d to %0d",
             name, a, end_edge, c, rtx_accept_edges[0], b, rtx_accept_edges[1], b, last_header_edge[b], count_before,
             count_after);
    if (rtx_accept_edges[0] != end_edge || rtx_accept_edges[1] != end_edge + 1)
      fail($sformatf("%s: requests accepted at edges %0d and %0d, meant %0d and %0d", name, rtx_accept_edges[0],
                     rtx_accept_edges[1], end_edge, end_edge + 1));
    if (replay_headers_since(c, starts) != 0)
      fail($sformatf("%s: slot %0d was released while queued, but its replay was sent", name, c));
    if (repeat_request) begin
      if (replay_headers_since(b, starts) != 1 || fetch_requests[b] - fetches != 1)
        fail($sformatf("%s: slot %0d was replayed %0d times with %0d fetch requests, the repeat must merge", name, b,
                       replay_headers_since(b, starts), fetch_requests[b] - fetches));
      if (last_header_edge[b] != end_edge + 6)
        fail($sformatf("%s: first header word of slot %0d at edge %0d, expected %0d, 6 edges after the last word of slot %0d",
                       name, b, last_header_edge[b], end_edge + 6, a));
      if (count_after != count_before + 2)
        fail($sformatf("%s: REPLAY_COUNT went from %0d to %0d, two replays were sent", name, count_before, count_after));
    end else begin
      if (replay_headers_since(b, starts) != 0 || fetch_requests[b] != fetches)
        fail($sformatf("%s: slot %0d was released while queued, but %0d header chunks and %0d fetch requests were sent",
                       name, b, replay_headers_since(b, starts), fetch_requests[b] - fetches));
      if (count_after != count_before + 1)
        fail($sformatf("%s: REPLAY_COUNT went from %0d to %0d, one replay was sent", name, count_before, count_after));
      if (busy[b] || busy[c])
        fail($sformatf("%s: SLOTS_BUSY %08h after the releases of slots %0d and %0d", name, busy, b, c));
    end
  endtask

  task automatic run_replay_start_meet();
    task_model fillers[8];
    int slots[8];
    bring_up();
    configure_conn(6, 1024, 0, 1, 0);
    set_streams(100, 0, 0, 100);
    auto_release = 0;
    tcp_model_on = 1;
    set_enable(1);
    foreach (fillers[i])
      fillers[i] = simple_task(6, 0, 1024);
    wait_quiet(20000, "PDUs for the replays");
    foreach (fillers[i])
      slots[i] = model.pdus[fillers[i].pdus[0]].slot;
    core_cycles(SETTLE_CYCLES);
    bank_wait_meet(0);
    bank_wait_meet(1);
    queue_head_meet(slots[1], slots[2], slots[3], 0);
    queue_head_meet(slots[5], slots[6], slots[7], 1);
    release_all();
    check_counters(" after the requests at a replay's start");
  endtask

  task automatic run_core_reset();
    bit [31:0] value;
    bit error;
    bit aborted;
    bit [31:0] probe;
    bit probe_error;
    bit probe_aborted;
    longint release_cycle;
    int waited;
    task_model suspended[NUM_CONN];
    int replayed_slot;
    bring_up();
    reg_write(REG_MARKER_INT, 32'd260);
    configure_conn(0, 2080, 1, 1, 1);
    configure_conn(1, 1000, 0, 1, 1);
    set_streams(90, 5, 0, 100);
    auto_release = 1;
    release_delay_min = 0;
    release_delay_max = 40;
    tcp_model_on = 1;
    set_data_ack(1);
    reg_write(REG_DATA_ACK_EN, 32'h2A5);
    set_enable(1);
    for (int i = 0; i < 6; i++) begin
      int ends[$];
      void'(simple_task(0, 1, 4096));
      random_ends(3000, 3, ends);
      void'(start_task(1, 0, 3000, ends));
    end

    // Mid-traffic, with a register read in flight
    waited = 0;
    while (pdus_done < 4 || !chunk_open) begin
      @(negedge clk_core);
      if (++waited > 20000) begin
        fail("core reset: traffic never reached the reset point");
        return;
      end
    end
    background_access(0, REG_PDU_COUNT, 32'd0);
    fab_cycles(3);
    assert_core_reset();
    freeze_inputs();
    wait_background();
    if (background_aborted || !background_error)
      fail("core reset: the access in flight did not end with ERROR");
    fab_cycles(4);

    // Accesses while the core is in reset
    ahb_access(1, REG_CTRL, 3'd2, 32'h1, value, error, aborted);
    if (aborted || !error)
      fail("core reset: write of CTRL during the reset did not get ERROR");
    ahb_access(0, reg_exp_cmdsn(0), 3'd2, 32'd0, value, error, aborted);
    if (aborted || !error)
      fail("core reset: read of EXP_CMDSN[0] during the reset did not get ERROR");
    core_reset_seen_model = 1;
    reg_check(REG_FAB_STATUS, 32'h3, " during the core reset");
    core_cycles(20);

    // Release, with an access in the first fabric cycle after it
    @(negedge clk_fab);
    fork
      begin
        #0.2;
        rst_core_n = 1'b1;
      end
    join_none
    #0.4;
    release_cycle = fab_cycle;
    ahb_settle = fab_cycle + 30;
    ahb_access(1, reg_max_cmdsn(3), 3'd2, 32'h1234_5678, probe, probe_error, probe_aborted, 1);
    if (probe_aborted)
      fail("core reset: the access in the first cycle after the reset never completed");
    $display("access in the first fabric cycle after the core reset: %s", probe_error ? "ERROR" : "OKAY");
    if (!probe_error)
      register_written(reg_max_cmdsn(3), 32'h1234_5678);

    // Core registers answer again within ten fabric cycles
    while (fab_cycle < release_cycle + 10)
      @(negedge clk_fab);

    // Firmware restart
    check_all_registers(" after the core reset");
    check_counters(" after the core reset");
    reg_check(REG_FAB_STATUS, 32'h1, " after the core reset");
    reg_write(REG_FAB_STATUS, 32'h1);
    reg_check(REG_FAB_STATUS, 32'h0, " after clearing CORE_RESET_SEEN");
    core_cycles(50);
    reg_write(REG_MARKER_INT, 32'd260);
    configure_conn(0, 2080, 1, 1, 1);
    configure_conn(1, 1000, 0, 1, 1);
    reset_upstream();
    core_cycles(10);

    // Descriptors, a replay of a free slot and a stray replay payload word
    // are held valid from before ENABLE is written, and the output is ready,
    // so each port moves at the first edge at which the block answers. The
    // first host word can only follow its descriptor.
    set_streams(100, 0, 0, 100);
    for (int i = 0; i < 4; i++) begin
      int ends[$];
      void'(simple_task(0, 1, 4096));
      random_ends(2004, 3, ends);
      void'(start_task(1, 0, 2004, ends));
    end
    push_request(0, 9);
    begin
      replay_burst_t b;
      b.run = null;
      b.first = 0;
      b.last = 8;
      b.stray = 1;
      b.tid = 5'd9;
      replay_host_queue.push_back(b);
    end
    arm_watch();
    core_cycles(4);
    set_enable(1);
    waited = 0;
    while (first_transfer_edge[4] < 0 && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    set_streams(90, 5, 0, 100);
    wait_quiet(40000, "traffic after the core reset");
    check_watch("first transfers after the core reset", 6'b011111, 6'b011101);
    if (strays_accepted != 1)
      fail($sformatf("core reset: %0d stray replay words accepted after the restart, 1 was offered", strays_accepted));
    fab_cycles(16);
    check_counters(" after the restart");
    check_all_registers(" after the restart");

    // Reset with a PDU suspended on every connection and a replay waiting for
    // its payload, so that no connection or replay state may survive it
    reg_write(REG_MARKER_INT, 32'd300);
    for (int c = 0; c < NUM_CONN; c++)
      configure_conn(c, 2048, c % 2, c % 3 != 0, 1);
    auto_release = 0;
    set_streams(100, 0, 0, 100);
    suspended[0] = simple_task(3, 0, 1024);
    wait_quiet(8000, "PDU to replay across the second core reset");
    core_cycles(SETTLE_CYCLES);
    replayed_slot = model.pdus[suspended[0].pdus[0]].slot;
    if (slot_state[replayed_slot] != SLOT_COMPLETE)
      replayed_slot = -1;
    for (int c = 0; c < NUM_CONN; c++) begin
      suspended[c] = start_task(c, c % 2, 2048, '{1104, 2048}, 0);
      queue_burst(suspended[c], 0);
    end
    wait_settled(8000, "a suspended PDU on every connection");
    for (int c = 0; c < NUM_CONN; c++)
      if (model.pdus[suspended[c].pdus[0]].sent_lanes == 0)
        fail($sformatf("core reset: the PDU of connection %0d did not start", c));
    if (replayed_slot < 0) begin
      fail("core reset: no complete slot to replay before the second reset");
    end else begin
      replay_bursts_allowed = 0;
      push_request(0, replayed_slot);
      wait_replay_header(replayed_slot, 400);
      core_cycles(20);
    end
    assert_core_reset();
    freeze_inputs();
    fab_cycles(8);
    @(negedge clk_fab);
    rst_core_n = 1'b1;
    ahb_settle = fab_cycle + 30;
    fab_cycles(14);
    core_reset_seen_model = 1;
    reg_check(REG_FAB_STATUS, 32'h1, " after the second core reset");
    reg_write(REG_FAB_STATUS, 32'h1);
    check_all_registers(" after the second core reset");
    reg_write(REG_MARKER_INT, 32'd300);
    for (int c = 0; c < NUM_CONN; c++)
      configure_conn(c, 2048, c % 3 == 0, c % 2, 1);
    reset_upstream();
    replay_bursts_allowed = -1;
    core_cycles(10);
    // Dif PDUs suspended with an even and an odd count of tuples sent, and
    // resumed after the other connections' chunks. Their descriptors and a
    // replay of a free slot wait from before ENABLE is written.
    for (int c = NUM_CONN - 1; c >= 0; c--)
      suspended[c] = start_task(c, 1, 2048, '{200, 1104, 2048}, 0);
    for (int k = 0; k < 3; k++)
      for (int c = NUM_CONN - 1; c >= 0; c--)
        queue_burst(suspended[c], k);
    push_request(0, 21);
    arm_watch();
    core_cycles(4);
    set_enable(1);
    wait_quiet(40000, "traffic after the second core reset");

    // Replays of those PDUs read the tuples that each resumed PDU stored. The
    // first fetch request is taken at once and the host answers it at once.
    core_cycles(SETTLE_CYCLES);
    for (int c = 0; c < NUM_CONN; c++)
      foreach (suspended[c].pdus[i])
        push_request(0, model.pdus[suspended[c].pdus[i]].slot);
    wait_replay_done(40000, "replays after the second core reset");
    wait_quiet(4000, "replays after the second core reset");
    check_watch("first transfers after the second core reset", 6'b111111, 6'b111001);
    fab_cycles(16);
    check_counters(" after the second core reset");
    release_all();

    // A core reset shorter than a fabric cycle still leaves its mark
    reg_write(REG_FAB_STATUS, 32'h1);
    @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b0;
    core_reset_lost();
    #3.0;
    rst_core_n = 1'b1;
    ahb_settle = fab_cycle + 30;
    fab_cycles(14);
    reg_check(REG_FAB_STATUS, 32'h1, " after a short core reset");
    core_reset_seen_model = 1;
    check_all_registers(" after a short core reset");
    check_counters(" after a short core reset");
  endtask

  function automatic string response_text(bit aborted, bit error);
    if (aborted)
      return "no response";
    return error ? "ERROR" : "OKAY";
  endfunction

  task automatic run_fabric_reset();
    int synchronized_waits;
    bit [31:0] value;
    bit error;
    bit aborted;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] first_value;
    longint words_before;
    longint abandoned_issued;
    bring_up();
    reg_write(REG_MARKER_INT, 32'd1000);
    configure_conn(0, 4096, 1, 1, 1);
    configure_conn(2, 4160, 0, 1, 0);
    for (int c = 5; c < 8; c++)
      configure_conn(c, 1024, 1, 0, 0);
    set_streams(100, 0, 0, 100);
    auto_release = 1;
    release_delay_min = 0;
    release_delay_max = 20;
    tcp_model_on = 1;
    set_data_ack(1);
    reg_write(REG_DATA_ACK_EN, 32'h15A);
    set_enable(1);
    for (int i = 0; i < 10; i++) begin
      void'(simple_task(0, 0, 4096));
      void'(simple_task(2, 1, 4096));
    end
    core_cycles(800);

    // An even count so far, and the write in flight makes it odd
    if (core_access_count % 2 == 1)
      check_register(reg_max_cmdsn(5));
    old_value = model.conns[7].max_cmdsn;
    new_value = ~old_value;
    words_before = output_words_during_fab_reset;
    abandoned_issued = cycle;
    background_access(1, reg_max_cmdsn(7), new_value);
    fab_cycles(3);
    @(posedge clk_fab);
    #1.0;
    rst_fab_n = 1'b0;
    core_access_count = 0;
    wait_background();
    if (!background_aborted)
      fail("fabric reset: the access in flight was not abandoned");
    fab_cycles(60);
    if (output_words_during_fab_reset == words_before)
      fail("fabric reset: the core sent nothing while the fabric was in reset");

    // Release, with a write whose address phase is sampled at the first
    // rising edge after it, then back-to-back transfers
    first_value = ~model.conns[6].exp_cmdsn;
    @(negedge clk_fab);
    #0.2;
    rst_fab_n = 1'b1;
    ahb_settle = fab_cycle + 30;
    #0.2;
    if (!ahb_hreadyout)
      fail("fabric reset: ahb_hreadyout low as the reset ends, so no address phase is taken at the first edge");
    ahb_access(1, reg_exp_cmdsn(6), 3'd2, first_value, value, error, aborted, 1);
    $display("write in the first cycle after the fabric reset: %s after %0d wait states", response_text(aborted, error),
             ahb_last_waits);
    if (aborted || error || ahb_last_waits > 14)
      fail($sformatf("fabric reset: write in the first cycle after the reset ended with %s after %0d wait states, expected OKAY after at most 14",
                     response_text(aborted, error), ahb_last_waits));
    else
      register_written(reg_exp_cmdsn(6), first_value);
    synchronized_waits = ahb_last_waits;
    pipe_push(0, reg_exp_cmdsn(6), 3'd2, 32'd0);
    pipe_push(1, reg_exp_cmdsn(4), 3'd2, ~model.conns[4].exp_cmdsn);
    pipe_push(0, reg_exp_cmdsn(5), 3'd2, 32'd0);
    pipe_push(0, reg_exp_cmdsn(4), 3'd2, 32'd0);
    pipe_push(1, reg_max_cmdsn(4), 3'd2, random.next());
    pipe_push(0, reg_conn_cfg(5), 3'd2, 32'd0);
    pipe_push(0, reg_max_cmdsn(4), 3'd2, 32'd0);
    run_pipeline(" after the fabric reset");
    reg_read(reg_max_cmdsn(7), value);
    if (value != old_value && value != new_value)
      fail($sformatf("fabric reset: MAX_CMDSN[7] reads %08h, neither the old %08h nor the written %08h", value,
                     old_value, new_value));
    model.conns[7].max_cmdsn = value;
    note_sampled(abandoned_issued, cycle);
    check_all_registers(" after the first fabric reset");
    reg_check(REG_FAB_STATUS, 32'h0, " after the fabric reset");

    // Second reset with nothing in flight after an odd count, and a read of
    // the register written above in the first cycle after it
    if (core_access_count % 2 == 0)
      check_register(reg_exp_cmdsn(6));
    words_before = output_words_during_fab_reset;
    @(posedge clk_fab);
    #1.0;
    rst_fab_n = 1'b0;
    core_access_count = 0;
    fab_cycles(30);
    @(negedge clk_fab);
    #0.2;
    rst_fab_n = 1'b1;
    ahb_settle = fab_cycle + 30;
    #0.2;
    if (!ahb_hreadyout)
      fail("fabric reset: ahb_hreadyout low as the second reset ends");
    ahb_access(0, reg_exp_cmdsn(6), 3'd2, 32'd0, value, error, aborted, 1);
    $display("read in the first cycle after the second fabric reset: %s %08h after %0d wait states",
             response_text(aborted, error), value, ahb_last_waits);
    if (aborted || error || ahb_last_waits > 14 || value != model.conns[6].exp_cmdsn)
      fail($sformatf("fabric reset: read of EXP_CMDSN[6] in the first cycle after the reset ended with %s, %08h after %0d wait states, expected OKAY, %08h after at most 14",
                     response_text(aborted, error), value, ahb_last_waits, model.conns[6].exp_cmdsn));
    check_all_registers(" after the second fabric reset");
    wait_quiet(60000, "traffic across the fabric resets");
    check_counters(" after the fabric resets");

    // A write taken at the first edge after a release, with rst_fab_n low
    // again before the slave is out of reset. The access is abandoned, the
    // register keeps its value, and the held address phase must not keep
    // ahb_hreadyout low through the new reset (the protocol monitor checks
    // it from the second edge of the reset).
    old_value = model.conns[2].exp_cmdsn;
    @(posedge clk_fab);
    #1.0;
    rst_fab_n = 1'b0;
    core_access_count = 0;
    fab_cycles(20);
    @(negedge clk_fab);
    #0.2;
    rst_fab_n = 1'b1;
    ahb_settle = fab_cycle + 30;
    #0.2;
    background_done = 0;
    fork
      begin
        bit [31:0] ignored;
        ahb_access(1, reg_exp_cmdsn(2), 3'd2, ~old_value, ignored, background_error, background_aborted, 1);
        background_done = 1;
      end
    join_none
    @(posedge clk_fab);
    #1.0;
    rst_fab_n = 1'b0;
    core_access_count = 0;
    wait_background();
    if (!background_aborted)
      fail("fabric reset: a write taken in the first cycle after a release and cut by a new reset was not abandoned");
    fab_cycles(20);
    if (!ahb_hreadyout)
      fail("fabric reset: ahb_hreadyout still low 20 cycles into a reset that cut a held address phase");
    @(negedge clk_fab);
    #0.2;
    rst_fab_n = 1'b1;
    ahb_settle = fab_cycle + 30;
    fab_cycles(20);
    check_register(reg_exp_cmdsn(2), " after a write cut by a fabric reset in its first cycle");

    // In scan mode the reset comes straight from its port, so the slave
    // serves an address phase at the first edge after the release
    scan_mode = 1'b1;
    fab_cycles(2);
    @(posedge clk_fab);
    #1.0;
    rst_fab_n = 1'b0;
    core_access_count = 0;
    fab_cycles(10);
    @(negedge clk_fab);
    #0.2;
    rst_fab_n = 1'b1;
    ahb_settle = fab_cycle + 30;
    #0.2;
    new_value = ~model.conns[3].exp_cmdsn;
    ahb_access(1, reg_exp_cmdsn(3), 3'd2, new_value, value, error, aborted, 1);
    if (aborted || error || ahb_last_waits == 0)
      fail($sformatf("fabric reset in scan mode: write in the first cycle after the reset ended with %s after %0d wait states, so the slave did not see it",
                     aborted ? "nothing" : (error ? "ERROR" : "OKAY"), ahb_last_waits));
    else
      register_written(reg_exp_cmdsn(3), new_value);

    // Straight from the port, the slave is out of reset at that first edge and
    // takes no wait for its own synchronizer
    $display("write in the first cycle after a fabric reset in scan mode: %0d wait states, %0d through the synchronizer",
             ahb_last_waits, synchronized_waits);
    if (ahb_last_waits >= synchronized_waits)
      fail($sformatf("fabric reset in scan mode: %0d wait states, no fewer than the %0d after a reset through the synchronizer",
                     ahb_last_waits, synchronized_waits));
    @(negedge clk_fab);
    scan_mode = 1'b0;
    check_register(reg_exp_cmdsn(3), " after a write in the first cycle after a fabric reset in scan mode");
    check_all_registers(" after the fabric reset in scan mode");

    // First access at each edge while the link settles after a fabric reset,
    // as a write and then as a read of the same register. The read drives the
    // inverted value on ahb_hwdata, so a read served as a write would show.
    for (int edge_index = 1; edge_index <= 8; edge_index++) begin
      for (int kind = 0; kind < 2; kind++) begin
        bit write;
        bit [11:0] address;
        bit [31:0] expected;
        string what;
        write = (kind == 0);
        address = reg_max_cmdsn(edge_index - 1);
        expected = write ? ~model.conns[edge_index - 1].max_cmdsn : model.conns[edge_index - 1].max_cmdsn;
        // A ?: between string literals is padded to the longer one in Verilator
        if (write)
          what = "write";
        else
          what = "read";
        what = $sformatf("%s of MAX_CMDSN[%0d] with its address phase at edge %0d after a fabric reset", what,
                         edge_index - 1, edge_index);

        @(posedge clk_fab);
        #1.0;
        rst_fab_n = 1'b0;
        core_access_count = 0;
        fab_cycles(4);
        @(negedge clk_fab);
        #0.2;
        rst_fab_n = 1'b1;
        ahb_settle = fab_cycle + 30;
        repeat (edge_index - 1)
          @(negedge clk_fab);
        if (edge_index == 1)
          #0.2;
        ahb_access(write, address, 3'd2, write ? expected : ~expected, value, error, aborted, 1);
        if (aborted || error || ahb_last_waits > 14)
          fail($sformatf("%s ended with %s after %0d wait states, expected OKAY after at most 14", what,
                         response_text(aborted, error), ahb_last_waits));
        else if (write)
          register_written(address, expected);
        else if (value != expected)
          fail($sformatf("%s returned %08h, expected %08h", what, value, expected));
        check_register(address, $sformatf(" after a %s", what));
      end
    end
    check_all_registers(" after the fabric resets at each settling edge");
    reg_check(REG_FAB_STATUS, 32'h0, " after the fabric resets at each settling edge");
  endtask

  task automatic run_suspend();
    task_model first_task;
    task_model live_task;
    task_model other_task;
    pdu_model replayed;
    pdu_model suspended;
    pdu_model resumed;
    pdu_model between;
    int ends[$];
    bring_up();
    reg_write(REG_MARKER_INT, 32'd260);
    configure_conn(2, 2080, 1, 1, 1);
    configure_conn(5, 800, 1, 0, 1);
    set_streams(100, 0, 0, 100);
    auto_release = 0;
    tcp_model_on = 1;
    set_enable(1);
    first_task = simple_task(2, 1, 2048);
    wait_quiet(10000, "first PDU");
    replayed = model.pdus[first_task.pdus[0]];

    // Live PDU suspended mid-sector, then the replay suspended mid-sector
    ends = '{1000, 2600, 4096};
    live_task = start_task(2, 1, 4096, ends, 0);
    ends = '{1500};
    other_task = start_task(5, 0, 1500, ends, 0);
    set_replay_split(replayed.slot, 2, '{1000, 2048, 0});
    replay_bursts_allowed = 1;
    queue_burst(live_task, 0);
    wait_settled(4000, "live burst 1");
    if (model.pdus[live_task.pdus[0]].sent_lanes == 0)
      fail("suspend: the live PDU did not start");
    push_request(0, replayed.slot);
    wait_settled(4000, "replay with its first payload burst");
    if (active_replay == null)
      fail("suspend: the replay is not suspended as planned");
    queue_burst(other_task, 0);
    queue_burst(live_task, 1);
    wait_settled(4000, "other connection and live burst 2");
    replay_bursts_allowed = -1;
    wait_replay_done(4000, "suspended replay");
    queue_burst(live_task, 2);
    wait_quiet(10000, "suspend");
    check_counters(" after the suspended PDUs");

    // Same again with the replay header between two live bursts of one PDU
    live_task = start_task(2, 1, 1024, '{512, 1024}, 0);
    set_replay_split(replayed.slot, 3, '{8, 1000, 2048});
    replay_bursts_allowed = 2;
    queue_burst(live_task, 0);
    wait_settled(4000, "live burst 1 of the second PDU");
    push_request(0, replayed.slot);
    wait_settled(4000, "second replay, first bursts");
    queue_burst(live_task, 1);
    wait_settled(4000, "live burst 2 of the second PDU");
    replay_bursts_allowed = -1;
    wait_quiet(10000, "second suspend");
    check_counters(" after the second suspend");
    release_all();
    check_counters(" after the releases");

    // A task on the smallest segment limit stops at a burst end with DataSN
    // 16400 next, another connection's task runs, and the task resumes
    configure_conn(7, 8, 0, 0, 0);
    auto_release = 1;
    release_delay_min = 0;
    release_delay_max = 0;
    live_task = start_task(7, 0, 131264, '{131200, 131264}, 0);
    other_task = start_task(5, 0, 800, '{800}, 0);
    queue_burst(live_task, 0);
    queue_burst(other_task, 0);
    queue_burst(live_task, 1);
    wait_quiet(300000, "task of 16408 PDUs");
    suspended = model.pdus[live_task.pdus[16399]];
    resumed = model.pdus[live_task.pdus[16400]];
    between = model.pdus[other_task.pdus[0]];
    if (between.start_cycle <= suspended.start_cycle || between.start_cycle >= resumed.start_cycle)
      fail($sformatf("suspend: PDU %0d started at edge %0d, not between PDUs %0d and %0d (edges %0d and %0d)", between.id,
                     between.start_cycle, suspended.id, resumed.id, suspended.start_cycle, resumed.start_cycle));
    check_counters(" after the task of 16408 PDUs");
  endtask

  // What the last replay sent, against what the directed case planned
  function automatic void check_replay(string what, int slot, int length, int tuples, bit digest, bit pdu_end);
    replay_run r;
    r = last_replay;
    if (r == null) begin
      fail($sformatf("%s: no replay of slot %0d was seen", what, slot));
      return;
    end
    if (r.slot != slot || r.length != length || r.tuple_lanes != 2 * tuples || (r.digest_lanes > 0) != digest
        || r.pdu_end_sent != pdu_end)
      fail($sformatf("%s: replay of slot %0d sent %0d bytes, %0d tuples, %0s data digest, %0s PDU end; expected slot %0d, %0d bytes, %0d tuples, %0s data digest, %0s PDU end",
                     what, r.slot, r.length, r.tuple_lanes / 2, (r.digest_lanes > 0) ? "a" : "no",
                     r.pdu_end_sent ? "the" : "not the", slot, length, tuples, digest ? "a" : "no",
                     pdu_end ? "the" : "not the"));
    if ((length > 0) != r.requested)
      fail($sformatf("%s: fetch request %0s, expected %0s", what, r.requested ? "raised" : "not raised",
                     (length > 0) ? "one" : "none"));
  endfunction

  task automatic wait_pdu_start(pdu_model p, int limit, input string what);
    int waited;
    waited = 0;
    while (p.sent_lanes == 0) begin
      @(negedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("%s: PDU %0d did not start in %0d cycles: %s", what, p.id, limit, stream_state()));
        return;
      end
    end
  endtask

  task automatic wait_requests();
    while (rtx_queue.size() > 0 || rtx_hold)
      @(negedge clk_core);
  endtask

  // An 8 KB dif PDU stops after its first 4,096 bytes and the host turns to
  // another task. A replay then sends the header chunk and those 4,096 bytes
  // with their 8 tuples, and once the PDU has ended, all of it.
  task automatic partial_half_sent();
    task_model half_task;
    task_model other_task;
    pdu_model p;
    int s;
    half_task = start_task(2, 1, 8192, '{4096, 8192}, 0);
    other_task = start_task(5, 0, 1024, '{1024}, 0);
    queue_burst(half_task, 0);
    queue_burst(other_task, 0);
    wait_settled(8000, "first half of the 8 KB PDU");
    p = model.pdus[half_task.pdus[0]];
    s = p.slot;
    if (s < 0 || slot_state[s] != SLOT_WRITTEN || model.part_payload(p, p.sent_lanes) != 4096
        || model.part_kind_lanes(p, p.sent_lanes, LANE_TUPLE) != 16) begin
      fail("partial replay: the 8 KB PDU did not stop after 4,096 bytes and 8 tuples");
      return;
    end
    check_counters(" with the 8 KB PDU half sent");

    push_request(0, s);
    wait_replay_done(8000, "partial replay of the 8 KB PDU");
    wait_settled(4000, "partial replay of the 8 KB PDU");
    check_replay("partial replay of the half-sent 8 KB PDU", s, 4096, 8, 0, 0);
    check_counters(" after the partial replay");

    queue_burst(half_task, 1);
    wait_quiet(8000, "second half of the 8 KB PDU");
    if (slot_state[s] != SLOT_COMPLETE)
      fail($sformatf("partial replay: slot %0d is %s after its PDU ended", s, slot_state_name(slot_state[s])));
    core_cycles(SETTLE_CYCLES);
    push_request(0, s);
    wait_replay_done(8000, "full replay of the 8 KB PDU");
    wait_quiet(4000, "full replay of the 8 KB PDU");
    check_replay("full replay of the 8 KB PDU", s, 8192, 16, 1, 1);
    check_counters(" after the full replay");
    release_all();
  endtask

  // A replay of a slot whose first word waits in the output register, so
  // its header chunk has not started, is dropped and the PDU goes out as
  // usual
  task automatic partial_before_header();
    task_model other_task;
    int s;
    int waited;
    int replays_before;
    int drops_before;
    tcp_hold_low = 1;
    other_task = start_task(5, 0, 1024, '{1024}, 1);
    waited = 0;
    while (!(tcp_tvalid && !tcp_tuser[5])) begin
      @(negedge clk_core);
      if (++waited > 2000) begin
        fail("partial replay: the next PDU's first word never came");
        tcp_hold_low = 0;
        return;
      end
    end
    s = tcp_tuser[4:0];
    if (slot_state[s] != SLOT_FREE)
      fail($sformatf("partial replay: the waiting PDU shows slot %0d, which is %s", s, slot_state_name(slot_state[s])));
    replays_before = replays_done;
    drops_before = drops;
    push_request(0, s);
    wait_requests();
    core_cycles(20);
    tcp_hold_low = 0;
    wait_quiet(4000, "PDU after the dropped replay");
    if (replays_done != replays_before || drops != drops_before + 1)
      fail($sformatf("partial replay: the replay of slot %0d before its header chunk started was not dropped", s));
    fab_cycles(16);
    check_counters(" after a replay of a slot whose header chunk had not started");
    reg_write(REG_IRQ_STATUS, 32'h1);
    fab_cycles(12);
    check_counters(" after clearing REPLAY_DROPPED");
    release_all();
  endtask

  // A replay accepted while the PDU's first chunk is still going out waits
  // for that chunk to end, then sends its header and the 1,024 bytes that
  // the chunk carried
  task automatic partial_first_chunk();
    task_model other_task;
    pdu_model p;
    int waited;
    other_task = start_task(5, 0, 2048, '{1024, 2048}, 0);
    queue_burst(other_task, 0);
    p = model.pdus[other_task.pdus[0]];
    waited = 0;
    while (p.sent_lanes < 16 && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    if (!chunk_open || p.sent_lanes >= 100) begin
      fail("partial replay: the first chunk of the PDU was not in flight as planned");
    end else begin
      push_request(0, p.slot);
      wait_replay_done(4000, "partial replay after the first chunk");
      wait_settled(4000, "partial replay after the first chunk");
      check_replay("partial replay of a PDU in its first chunk", p.slot, 1024, 0, 0, 0);
      if (p.boundary_edges.size() == 0 || last_header_edge[p.slot] <= p.boundary_edges[0])
        fail($sformatf("partial replay: header of slot %0d at edge %0d, before the live first chunk ended",
                       p.slot, last_header_edge[p.slot]));
    end
    queue_burst(other_task, 1);
    wait_quiet(4000, "PDU after the replay of its first chunk");
    check_counters(" after the replay of a PDU's first chunk");
    release_all();
  endtask

  // The same with dif and a first chunk of one sector: the replay's header
  // takes the output as the chunk's tuple goes out, so the tuple's record
  // write may still be queued when the replay reads it back
  task automatic partial_first_sector();
    task_model dif_task;
    pdu_model p;
    int waited;
    dif_task = start_task(2, 1, 2048, '{512, 2048}, 0);
    queue_burst(dif_task, 0);
    p = model.pdus[dif_task.pdus[0]];
    waited = 0;
    while (p.sent_lanes < 16 && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    if (!chunk_open || p.sent_lanes >= 100) begin
      fail("partial replay: the first sector of the dif PDU was not in flight as planned");
    end else begin
      push_request(0, p.slot);
      wait_replay_done(4000, "partial replay after the first sector");
      wait_settled(4000, "partial replay after the first sector");
      check_replay("partial replay of a dif PDU in its first sector", p.slot, 512, 1, 0, 0);
    end
    queue_burst(dif_task, 1);
    wait_quiet(4000, "PDU after the replay of its first sector");
    check_counters(" after the replay of a dif PDU's first sector");
    release_all();
  endtask

  // The live PDU resumes while its own partial replay waits for payload,
  // and the two share the output
  task automatic partial_resumed();
    task_model half_task;
    pdu_model p;
    int s;
    half_task = start_task(2, 1, 8192, '{2048, 5120, 8192}, 0);
    queue_burst(half_task, 0);
    wait_settled(4000, "first burst of the resumed PDU");
    p = model.pdus[half_task.pdus[0]];
    s = p.slot;
    replay_bursts_allowed = 0;
    set_replay_split(s, 2, '{1024, 2048, 0});
    push_request(0, s);
    wait_replay_header(s, 400);
    core_cycles(10);
    queue_burst(half_task, 1);
    replay_bursts_allowed = 1;
    wait_settled(8000, "live and replay bursts together");
    queue_burst(half_task, 2);
    replay_bursts_allowed = -1;
    wait_quiet(8000, "PDU resumed during its partial replay");
    check_replay("partial replay with its PDU resumed", s, 2048, 4, 0, 0);
    core_cycles(SETTLE_CYCLES);
    push_request(0, s);
    wait_quiet(8000, "full replay after the resumed PDU");
    check_replay("full replay after the resumed PDU", s, 8192, 16, 1, 1);
    check_counters(" after the PDU resumed during its partial replay");
    release_all();
  endtask

  // A release meets a partial replay, first with the replay ending before
  // the record is complete, then the other way round. Every other slot is
  // held, so a new PDU shows whether the slot is freed early.
  task automatic partial_release();
    task_model half_task;
    task_model filler_task;
    task_model stalled_task;
    pdu_model p;
    pdu_model stalled;
    int s;
    int filler_slot;
    half_task = start_task(2, 1, 8192, '{4096, 8192}, 0);
    queue_burst(half_task, 0);
    wait_settled(4000, "half-sent PDU before the slots fill");
    p = model.pdus[half_task.pdus[0]];
    s = p.slot;
    filler_task = start_task(7, 0, 31 * 512, '{31 * 512}, 1);
    wait_settled(20000, "31 PDUs to fill the other slots");
    if (slots_busy_model() != 32'hFFFF_FFFF) begin
      fail($sformatf("partial replay: slots %08h busy, expected all", slots_busy_model()));
      return;
    end
    reg_check(REG_SLOTS_BUSY, 32'hFFFF_FFFF, " with every slot held");
    replay_bursts_allowed = 0;
    push_request(0, s);
    wait_replay_header(s, 400);
    core_cycles(10);
    push_request(1, s);
    wait_requests();
    stalled_task = start_task(5, 0, 1024, '{1024}, 1);
    stalled = model.pdus[stalled_task.pdus[0]];
    core_cycles(200);
    replay_bursts_allowed = -1;
    wait_replay_done(4000, "released partial replay");
    core_cycles(200);
    if (stalled.sent_lanes != 0)
      fail($sformatf("partial replay: a new PDU started with slot %0d while slot %0d's record was still being written",
                     stalled.slot, s));
    reg_check(REG_SLOTS_BUSY, 32'hFFFF_FFFF, $sformatf(" with the released replay of slot %0d ended and its record incomplete", s));
    filler_slot = model.pdus[filler_task.pdus[0]].slot;
    push_request(1, filler_slot);
    wait_pdu_start(stalled, 2000, "PDU after a release");
    if (stalled.slot != filler_slot)
      fail($sformatf("partial replay: the new PDU took slot %0d, the only free one was %0d", stalled.slot, filler_slot));
    wait_settled(4000, "PDU in the released slot");
    queue_burst(half_task, 1);
    wait_quiet(8000, "end of the PDU whose slot was released");
    if (slot_state[s] != SLOT_FREE)
      fail($sformatf("partial replay: slot %0d is %s after its record was completed", s, slot_state_name(slot_state[s])));
    check_counters(" after a release met a partial replay");

    half_task = start_task(2, 1, 8192, '{4096, 8192}, 0);
    queue_burst(half_task, 0);
    wait_settled(4000, "half-sent PDU in the last free slot");
    p = model.pdus[half_task.pdus[0]];
    if (p.slot != s)
      fail($sformatf("partial replay: PDU took slot %0d, the only free one was %0d", p.slot, s));
    s = p.slot;
    replay_bursts_allowed = 0;
    push_request(0, s);
    wait_replay_header(s, 400);
    core_cycles(10);
    push_request(1, s);
    wait_requests();
    queue_burst(half_task, 1);
    wait_settled(8000, "end of the live PDU during its partial replay");
    stalled_task = start_task(5, 0, 1024, '{1024}, 1);
    stalled = model.pdus[stalled_task.pdus[0]];
    core_cycles(300);
    if (stalled.sent_lanes != 0)
      fail($sformatf("partial replay: a new PDU started with slot %0d while the released replay of slot %0d waited",
                     stalled.slot, s));
    reg_check(REG_SLOTS_BUSY, 32'hFFFF_FFFF, $sformatf(" with the record of slot %0d complete and its replay waiting", s));
    replay_bursts_allowed = -1;
    wait_pdu_start(stalled, 4000, "PDU after the released replay");
    if (stalled.slot != s)
      fail($sformatf("partial replay: the new PDU took slot %0d, the only free one was %0d", stalled.slot, s));
    wait_quiet(8000, "PDU after the released replay");
    check_replay("released partial replay", s, 4096, 8, 0, 0);
    check_counters(" after a release met a partial replay of a completed record");
    release_all();
  endtask

  // The cases run in turn, or one alone with +case=N
  task automatic run_partial_replay();
    int only;
    only = 0;
    void'($value$plusargs("case=%d", only));
    bring_up();
    reg_write(REG_MARKER_INT, 32'd1000);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    configure_conn(2, 8320, 1, 1, 1);
    configure_conn(5, 2048, 1, 1, 0);
    configure_conn(7, 512, 0, 0, 0);
    set_streams(100, 0, 0, 100);
    auto_release = 0;
    tcp_model_on = 1;
    set_enable(1);
    if (only == 0 || only == 1)
      partial_half_sent();
    if (only == 0 || only == 2)
      partial_before_header();
    if (only == 0 || only == 3)
      partial_first_chunk();
    if (only == 0 || only == 4)
      partial_resumed();
    if (only == 0 || only == 5)
      partial_release();
    if (only == 0 || only == 6)
      partial_first_sector();
    check_counters(" at the end");
  endtask

  task automatic run_slots_full();
    task_model last_task;
    pdu_model stalled;
    int released;
    int waited;
    int upper_slots[2];
    bring_up();
    reg_write(REG_MARKER_INT, 32'd1000);
    configure_conn(0, 512, 1, 1, 1);
    set_streams(100, 0, 0, 100);
    auto_release = 0;
    tcp_model_on = 1;
    set_enable(1);
    for (int i = 0; i < 7; i++)
      void'(simple_task(0, 0, 2048));
    last_task = simple_task(0, 0, 2560);
    stalled = model.pdus[last_task.pdus[4]];

    // Thirty-two PDUs out, the thirty-third held mid-burst
    waited = 0;
    while (pdus_done < 32) begin
      @(negedge clk_core);
      if (++waited > 40000) begin
        fail($sformatf("slots full: only %0d PDUs were sent", pdus_done));
        return;
      end
    end
    core_cycles(300);
    if (stalled.sent_lanes != 0)
      fail("slots full: a PDU was sent with no free slot");
    if (!host_hold && !host_in_burst)
      fail("slots full: the live burst is not stalled");
    if (cycle - host_ready_high_cycle < 100)
      fail("slots full: host_tready still rises while no slot is free");
    reg_check(REG_SLOTS_BUSY, 32'hFFFF_FFFF, " with every slot unacknowledged");

    // A replay runs with the live burst stalled
    set_replay_split(model.pdus[4].slot, 2, '{256, 512, 0});
    push_request(0, model.pdus[4].slot);
    wait_replay_done(4000, "replay with every slot busy");

    // Slots 16 and up share their bank with slot s - 16 in the lower rows,
    // and every one of them holds another PDU now
    upper_slots = '{16 + (model.pdus[4].slot + 1) % 16, 31};
    foreach (upper_slots[i]) begin
      if (slot_state[upper_slots[i]] != SLOT_COMPLETE || slot_state[upper_slots[i] - 16] != SLOT_COMPLETE) begin
        fail($sformatf("slots full: slots %0d and %0d are not both complete", upper_slots[i], upper_slots[i] - 16));
      end else begin
        push_request(0, upper_slots[i]);
        wait_replay_done(4000, "replay of a slot in the upper rows");
      end
    end
    if (stalled.sent_lanes != 0)
      fail("slots full: the stalled PDU moved during the replay");

    // A release lets the burst go on
    released = model.pdus[0].slot;
    push_request(1, released);
    waited = 0;
    while (stalled.sent_lanes == 0) begin
      @(negedge clk_core);
      if (++waited > 4000) begin
        fail("slots full: the stalled PDU did not resume after a release");
        return;
      end
    end
    if (stalled.slot != released)
      fail($sformatf("slots full: resumed PDU took slot %0d, the released one is %0d", stalled.slot, released));
    wait_quiet(10000, "resumed traffic");
    check_counters(" after the resumed PDU");
    auto_release = 1;
    release_delay_min = 0;
    release_delay_max = 30;
    release_all();
    for (int i = 0; i < 3; i++)
      void'(simple_task(0, 0, 2048));
    wait_quiet(20000, "traffic after the releases");
    check_counters(" at the end");
    record_queue_full();
  endtask

  // Record write queue filled to its last entry. A replay's first reads hold
  // back the record writes of its bank, and only a run of writes with no gap
  // fills the queue. Every slot outside bank 0 stays busy, so both PDUs of
  // each task take slots in the replayed slot's bank, and a tcp_tready stall
  // near the end of the first PDU closes the gap before the second header.
  // The stall point and the request time are swept.
  task automatic record_queue_full();
    int replayed;
    int stall_words;
    auto_release = 0;
    configure_conn(1, 520, 1, 1, 0);
    configure_conn(2, 512, 1, 1, 0);
    for (int i = 0; i < NUM_SLOTS; i++)
      void'(simple_task(2, 0, 64));
    wait_quiet(20000, "small PDUs in every slot");
    replayed = -1;
    for (int s = 0; s < NUM_SLOTS; s += 4) begin
      if (slot_state[s] != SLOT_COMPLETE)
        fail($sformatf("record queue: slot %0d is %s, not complete", s, slot_state_name(slot_state[s])));
      else if (replayed < 0)
        replayed = s;
    end
    if (replayed < 0)
      return;

    // Fillers on connection 2 leave DataSN 0, buffer offset 0 and another
    // ExpCmdSN in every free record before each task, and the replays of both
    // PDUs are checked against the model. A header lane that is not written
    // shows only where it differs from the filler's: ExpCmdSN, MaxCmdSN and
    // ITT in both PDUs, DataSN and buffer offset in the second. A replay
    // accepted before the live header reaches the framer now holds the
    // output, and one accepted after it yields its first read to the header's
    // writes, so this sweep no longer fills the queue to its last place.
    reg_write(reg_exp_cmdsn(1), ~model.conns[2].exp_cmdsn);
    for (int stall_at = 4; stall_at <= 6; stall_at++) begin
      for (int delay = 0; delay < 6; delay++) begin
        task_model t;
        pdu_model first;
        pdu_model second;
        int waited;
        for (int s = replayed % 4; s < NUM_SLOTS; s += 4)
          if (s != replayed && slot_state[s] == SLOT_COMPLETE)
            push_request(1, s);
        wait_quiet(4000, "release of bank 0");
        for (int i = 0; i < NUM_SLOTS / 4 - 1; i++)
          void'(simple_task(2, 0, 64));
        wait_quiet(4000, "fillers in bank 0");
        for (int s = replayed % 4; s < NUM_SLOTS; s += 4)
          if (s != replayed)
            push_request(1, s);
        wait_quiet(4000, "release of the fillers");

        t = simple_task(1, 1, 1024);
        first = model.pdus[t.pdus[0]];
        second = model.pdus[t.pdus[1]];
        waited = 0;
        while (first.start_cycle < 0 && waited < 4000) begin
          @(negedge clk_core);
          waited++;
        end
        if (first.start_cycle < 0) begin
          fail("record queue: the first PDU did not start");
          return;
        end
        stall_words = first.lanes.size() / 2 - stall_at;
        while (cycle < first.start_cycle + stall_words - 1)
          @(negedge clk_core);
        tcp_hold_low = 1;
        core_cycles(8);
        tcp_hold_low = 0;
        core_cycles(delay);
        push_request(0, replayed);
        wait_quiet(4000, "PDUs behind a replay in their bank");
        if (first.slot % 4 != replayed % 4 || second.slot % 4 != replayed % 4)
          fail($sformatf("record queue: PDUs %0d and %0d took slots %0d and %0d, but only bank %0d had free slots",
                         first.id, second.id, first.slot, second.slot, replayed % 4));
        push_request(0, first.slot);
        push_request(0, second.slot);
        wait_quiet(4000, "replays of the PDUs written behind a replay");
      end
    end
    release_all();
    check_counters(" after the record queue case");
  endtask

  task automatic run_rtx_stress();
    int used[$];
    int free_slot;
    int s1;
    int s2;
    int s3;
    int s4;
    int s5;
    task_model held_task;
    pdu_model written;
    task_model ordered_task;
    int complete_slot;
    int waited;
    int partials_before;
    int replays_before;
    bring_up();
    reg_write(REG_MARKER_INT, 32'd64);
    configure_conn(1, 1024, 1, 1, 1);
    configure_conn(3, 1040, 0, 1, 1);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    set_streams(100, 0, 0, 100);
    auto_release = 0;
    tcp_model_on = 1;
    set_data_ack(1);
    set_enable(1);
    for (int i = 0; i < 5; i++)
      void'(simple_task(1, 0, 2048));
    for (int i = 0; i < 3; i++)
      void'(simple_task(3, 1, 1024));
    wait_quiet(20000, "rtx stress traffic");
    for (int i = 0; i < model.pdus.size(); i++)
      used.push_back(model.pdus[i].slot);
    free_slot = -1;
    for (int s = NUM_SLOTS - 1; s >= 0; s--)
      if (slot_state[s] == SLOT_FREE)
        free_slot = s;
    s1 = used[0];
    s2 = used[3];
    s3 = used[5];
    s4 = used[8];
    s5 = used[10];

    // Back-to-back: queue, merge, drop, release of a queued slot
    replay_bursts_allowed = 0;
    push_request(0, free_slot);
    push_request(0, s1);
    push_request(0, s2);
    push_request(0, s3);
    push_request(0, s2);
    push_request(0, s4);
    push_request(1, s3);
    push_request(0, s3);
    push_request(1, s4);
    irq_uncertain = 1;
    wait_replay_header(s1, 200);
    push_request(0, s1);
    core_cycles(20);
    replay_bursts_allowed = -1;
    wait_replay_done(8000, "back-to-back replays");
    wait_quiet(4000, "back-to-back replays");
    check_counters(" after back-to-back replays");

    // A release removes a queued replay from each place of a long queue in
    // turn, while the running replay waits for its payload
    for (int i = 0; i < 6; i++)
      void'(simple_task(1, 0, 1024));
    wait_quiet(8000, "PDUs for the long replay queue");
    core_cycles(SETTLE_CYCLES);
    for (int place = 0; place < 6; place++) begin
      int queued[$];
      for (int s = 0; s < NUM_SLOTS; s++)
        if (slot_state[s] == SLOT_COMPLETE && queued.size() < 8)
          queued.push_back(s);
      if (queued.size() < 8) begin
        fail($sformatf("rtx stress: only %0d complete slots for the long replay queue", queued.size()));
        break;
      end
      replay_bursts_allowed = 0;
      push_request(0, queued[0]);
      wait_replay_header(queued[0], 200);
      for (int k = 1; k < 8; k++)
        push_request(0, queued[k]);
      core_cycles(12);
      push_request(1, queued[1 + place]);
      core_cycles(12);
      replay_bursts_allowed = -1;
      wait_replay_done(20000, "long replay queue");
      wait_quiet(4000, "long replay queue");
    end
    check_counters(" after removals from a long replay queue");

    // Release of a running replay, then a replay of the freed slot
    replay_bursts_allowed = 0;
    push_request(0, s5);
    wait_replay_header(s5, 200);
    push_request(1, s5);
    core_cycles(30);
    replay_bursts_allowed = -1;
    wait_replay_done(4000, "released replay");
    core_cycles(10);
    push_request(0, s5);
    wait_quiet(4000, "replay of a released slot");
    check_counters(" after the release of a running replay");

    // A replay of a slot still being written starts at the next edge as a
    // partial replay, so a release in that cycle meets it running. The slot
    // is freed once the replay has ended and the PDU is complete.
    held_task = start_task(1, 0, 2048, '{1536, 2048}, 0);
    queue_burst(held_task, 0);
    wait_settled(4000, "held PDU");
    written = model.pdus[held_task.pdus[1]];
    if (written.sent_lanes == 0 || slot_state[written.slot] != SLOT_WRITTEN) begin
      fail("rtx stress: the held PDU is not being written");
    end else begin
      replays_before = replays_done;
      push_request(0, written.slot);
      push_request(1, written.slot);
      core_cycles(20);
      queue_burst(held_task, 1);
      wait_quiet(4000, "held PDU");
      if (replays_done != replays_before + 1)
        fail($sformatf("rtx stress: %0d replays of written slot %0d released in its first cycle, expected 1",
                       replays_done - replays_before, written.slot));
      else
        check_replay("replay of a written slot released in its first cycle", written.slot, 512, 0, 0, 0);
      if (slot_state[written.slot] != SLOT_FREE)
        fail($sformatf("rtx stress: released slot %0d is %s after its replay and PDU ended", written.slot,
                       slot_state_name(slot_state[written.slot])));
      push_request(0, written.slot);
      wait_quiet(4000, "replay of the freed slot");
    end
    check_counters(" after replays of written and freed slots");

    // A replay of a slot still being written, queued behind the running
    // replay of another slot, is removed by a release and sends nothing. The
    // slot is freed when its PDU ends.
    complete_slot = -1;
    for (int s = NUM_SLOTS - 1; s >= 0; s--)
      if (slot_state[s] == SLOT_COMPLETE)
        complete_slot = s;
    held_task = start_task(1, 0, 2048, '{1536, 2048}, 0);
    queue_burst(held_task, 0);
    wait_settled(4000, "held PDU behind a replay");
    written = model.pdus[held_task.pdus[1]];
    if (complete_slot < 0 || written.sent_lanes == 0 || slot_state[written.slot] != SLOT_WRITTEN) begin
      fail("rtx stress: no complete slot, or the held PDU is not being written");
    end else begin
      replays_before = replays_done;
      replay_bursts_allowed = 0;
      push_request(0, complete_slot);
      wait_replay_header(complete_slot, 200);
      push_request(0, written.slot);
      push_request(1, written.slot);
      core_cycles(20);
      replay_bursts_allowed = -1;
      wait_replay_done(4000, "replay ahead of the removed one");
      wait_settled(4000, "replay ahead of the removed one");
      if (replays_done != replays_before + 1 || last_replay.slot != complete_slot)
        fail($sformatf("rtx stress: queued replay of written slot %0d was not removed by its release", written.slot));
      if (slot_state[written.slot] != SLOT_WRITTEN)
        fail($sformatf("rtx stress: released slot %0d is %s while its PDU is still open", written.slot,
                       slot_state_name(slot_state[written.slot])));
      reg_check(REG_SLOTS_BUSY, slots_busy_model(), " with a released slot still being written");
      queue_burst(held_task, 1);
      wait_quiet(4000, "held PDU after its release");
      if (slot_state[written.slot] != SLOT_FREE)
        fail($sformatf("rtx stress: released slot %0d is %s after its PDU ended", written.slot,
                       slot_state_name(slot_state[written.slot])));
    end
    check_counters(" after a queued replay of a written slot was released");

    // A replay requested while a live PDU is in flight goes out at the next
    // chunk boundary, ahead of the live PDUs behind it
    complete_slot = -1;
    for (int s = NUM_SLOTS - 1; s >= 0; s--)
      if (slot_state[s] == SLOT_COMPLETE)
        complete_slot = s;
    ordered_task = simple_task(1, 0, 4096);
    waited = 0;
    while (model.pdus[ordered_task.pdus[0]].sent_lanes < 40 && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    if (complete_slot < 0 || waited >= 4000) begin
      fail("rtx stress: no complete slot to replay, or the live PDU never started");
    end else begin
      push_request(0, complete_slot);
      wait_quiet(8000, "replay between live PDUs");
      if (last_header_edge[complete_slot] < 0
          || last_header_edge[complete_slot] > model.pdus[ordered_task.pdus[1]].start_cycle)
        fail($sformatf("rtx stress: replay header of slot %0d at edge %0d, the next live PDU started at edge %0d",
                       complete_slot, last_header_edge[complete_slot],
                       model.pdus[ordered_task.pdus[1]].start_cycle));
    end
    check_counters(" after a replay between live PDUs");
    release_all();

    // Random requests with back-pressure everywhere, some of them replays of
    // slots still being written
    set_data_ack(0);
    set_streams(70, 10, 10, 60);
    auto_release = 1;
    release_delay_min = 0;
    release_delay_max = 200;
    replay_permille = 12;
    partial_percent = 20;
    replay_random_split = 1;
    for (int i = 0; i < 24; i++) begin
      int ends[$];
      int length;
      length = 8 * random.range(40, 400);
      random_ends(length, 3, ends);
      void'(start_task(1, 0, length, ends));
      length = 512 * random.range(1, 6);
      random_ends(length, 3, ends);
      void'(start_task(3, 1, length, ends));
    end
    wait_quiet(80000, "random requests");
    replay_permille = 0;
    wait_quiet(8000, "random requests");
    check_counters(" after random requests");

    // Partial replays at random points: PDUs fed by short bursts, the two
    // connections' bursts interleaved, and replays of written slots preferred
    set_data_ack(1);
    set_streams(80, 30, 10, 70);
    replay_permille = 25;
    partial_percent = 100;
    partials_before = partial_replays_checked;
    for (int i = 0; i < 16; i++) begin
      int ends[$];
      int length;
      task_model plain_task;
      task_model dif_task;
      length = 8 * random.range(100, 500);
      random_ends(length, 8, ends);
      plain_task = start_task(1, 0, length, ends, 0);
      length = 512 * random.range(2, 8);
      random_ends(length, 8, ends);
      dif_task = start_task(3, 1, length, ends, 0);
      for (int k = 0; k < plain_task.burst_end.size() || k < dif_task.burst_end.size(); k++) begin
        if (k < plain_task.burst_end.size())
          queue_burst(plain_task, k);
        if (k < dif_task.burst_end.size())
          queue_burst(dif_task, k);
      end
    end
    wait_quiet(120000, "random partial replays");
    replay_permille = 0;
    partial_percent = 0;
    wait_quiet(8000, "random partial replays");
    check_counters(" after random partial replays");
    $display("FIGURE partial_replays %0d", partial_replays_checked - partials_before);
    if (partial_replays_checked - partials_before < 10)
      fail($sformatf("rtx stress: only %0d partial replays in the random phase", partial_replays_checked - partials_before));
  endtask

  function automatic int macro_width(int m);
    return (m == 2) ? 32 : 64;
  endfunction

  function automatic bit [63:0] macro_mask(int m);
    return (m == 2) ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  task automatic mbist_access(bit write, bit read, bit [6:0] sel, bit [7:0] address, bit [63:0] data,
                              bit [63:0] mask);
    @(negedge clk_core);
    mbist_apply(write, read, sel, address, data, mask);
  endtask

  function automatic void mbist_apply(bit write, bit read, bit [6:0] sel, bit [7:0] address, bit [63:0] data,
                                      bit [63:0] mask);
    mbist_sel = sel;
    mbist_addr = address;
    mbist_wen = write;
    mbist_ren = read;
    mbist_din = data;
    mbist_bm = mask;
    if (trace)
      $display("trace %0d: mbist %s%s sel %07b address %02h data %016h mask %016h%s", cycle + 1, write ? "write " : "",
               read ? "read" : "", sel, address, data, mask, mbist_en ? "" : " while mbist_en is low");
    // An access needs mbist_en at its own edge and at the edge before
    if (!mbist_en || !mbist_en_last_edge || scan_mode)
      return;
    if (write) begin
      for (int m = 0; m < 7; m++)
        if (sel[m])
          macro_shadow[m][address] = ((macro_shadow[m][address] & ~mask) | (data & mask)) & macro_mask(m);
    end
    if (read) begin
      mbist_expect_t expect_value;
      int lowest;
      lowest = -1;
      for (int m = 6; m >= 0; m--)
        if (sel[m])
          lowest = m;
      expect_value.from = cycle + 1 + 4;
      expect_value.macro = lowest;
      expect_value.address = address;
      expect_value.data = macro_shadow[lowest][address];
      expect_value.mask = macro_mask(lowest);
      mbist_pending.push_back(expect_value);
      mbist_current_valid = 0;
      mbist_reads_checked++;
    end
  endfunction

  task automatic mbist_idle();
    @(negedge clk_core);
    mbist_wen = 1'b0;
    mbist_ren = 1'b0;
  endtask

  function automatic bit [63:0] pattern(int m, int address, int round);
    return {host_word32(1000 + m, address + 256 * round), host_word32(2000 + m, address + 256 * round)};
  endfunction

  // The end of a test frees every slot and clears task and connection state,
  // and firmware restarts the streams before it sets ENABLE again.
  task automatic leave_memory_test();
    @(negedge clk_core);
    mbist_en = 1'b0;
    core_cycles(10);
    mbist_current_valid = 0;
    mbist_active = 0;
    model.restart_markers();
    reset_upstream();
    for (int c = 0; c < NUM_CONN; c++)
      live[c] = new();
    clear_indices();
  endtask

  // Record write queue filled to its last place over a test pattern. The
  // queue fills only while a replay's first reads hold back the record writes
  // of a live header chunk in the same bank, and the write that then takes
  // the last place is the header digest, one lane wide. A header word whose
  // upper lane is 0 in every PDU, such as BHS word 5 with the residual count,
  // shows a dropped lane only over a row that the memory test wrote. Each round writes word 5
  // of every slot in a test and fills all slots but one, so the slot of the
  // next PDU, which the specification leaves open, is known before its
  // header. That PDU goes out while a replay of another slot in its bank
  // starts. The request time is swept across the PDU's header chunk, and each
  // PDU is then replayed.
  task automatic record_word_over_test_pattern();
    $display("record write queue: a live header through its last place over a memory test pattern, checked on replay");
    configure_conn(1, 8192, 1, 1, 0);
    set_streams(100, 0, 0, 100);
    auto_release = 0;
    for (int delay = 6; delay <= 14; delay++) begin
      task_model t;
      pdu_model p;
      int free_slot;
      int replayed;
      int waited;

      // Word 5 of every slot holds a pattern
      wait_quiet(4000, "traffic before the pattern");
      set_enable(0);
      core_cycles(20);
      @(negedge clk_core);
      mbist_en = 1'b1;
      mbist_active = 1;
      core_cycles(8);
      for (int row = 0; row < NUM_SLOTS / 4; row++)
        mbist_access(1, 0, 7'b111_1000, 8'(32 * row + 5), pattern(9, row, 7), 64'hFFFF_FFFF_FFFF_FFFF);
      mbist_idle();
      core_cycles(6);
      leave_memory_test();
      set_enable(1);

      // Every slot busy but one
      for (int i = 0; i < NUM_SLOTS - 1; i++)
        void'(simple_task(1, 0, 64));
      wait_quiet(8000, "PDUs in all slots but one");
      free_slot = -1;
      replayed = -1;
      for (int s = 0; s < NUM_SLOTS; s++)
        if (slot_state[s] == SLOT_FREE)
          free_slot = s;
      for (int s = 0; s < NUM_SLOTS; s++)
        if (free_slot >= 0 && slot_state[s] == SLOT_COMPLETE && s % 4 == free_slot % 4 && replayed < 0)
          replayed = s;
      if (free_slot < 0 || replayed < 0) begin
        fail($sformatf("record queue over a test pattern: no free slot (%0d) or no complete slot in its bank (%0d)",
                       free_slot, replayed));
        return;
      end

      // The PDU into the free slot, with the replay requested during its header
      t = start_task(1, 0, 64, '{64}, 0);
      waited = 0;
      while (!t.desc_accepted && waited < 200) begin
        @(negedge clk_core);
        waited++;
      end
      queue_burst(t, 0);
      while (t.accepted == 0 && waited < 400) begin
        @(negedge clk_core);
        waited++;
      end
      if (t.accepted == 0) begin
        fail("record queue over a test pattern: the host burst was not taken");
        return;
      end
      core_cycles(delay);
      push_request(0, replayed);
      wait_quiet(4000, "PDU written behind a replay in its bank");
      p = model.pdus[t.pdus[0]];
      if (p.slot != free_slot)
        fail($sformatf("record queue over a test pattern: PDU %0d took slot %0d, the only free slot was %0d", p.id,
                       p.slot, free_slot));
      push_request(0, p.slot);
      wait_quiet(4000, "replay of the PDU written over a test pattern");
    end
  endtask

  task automatic run_mbist();
    bit [7:0] addresses[6] = '{8'h00, 8'h01, 8'h55, 8'hAA, 8'hFE, 8'hFF};
    bit [7:0] walk[$];
    bit [31:0] pdu_count;
    task_model dropped[NUM_CONN];
    bring_up();
    reg_write(REG_MARKER_INT, 32'd520);
    configure_conn(0, 4160, 1, 1, 1);
    configure_conn(6, 1000, 1, 0, 1);
    set_streams(90, 5, 0, 100);
    auto_release = 0;
    tcp_model_on = 1;
    set_data_ack(1);
    reg_write(REG_DATA_ACK_EN, 32'h0C1);
    set_enable(1);
    for (int i = 0; i < 4; i++) begin
      void'(simple_task(0, 1, 4096));
      void'(simple_task(6, 0, 3004));
    end
    wait_quiet(30000, "traffic before the memory test");

    // PDUs suspended at a burst end on every connection, which the end of
    // the test must clear
    for (int c = 0; c < NUM_CONN; c++) begin
      if (c != 0 && c != 6)
        configure_conn(c, 2048, c % 2, c % 3 == 0, 1);
      dropped[c] = start_task(c, c % 2 == 0, 2048, '{1104, 2048}, 0);
      queue_burst(dropped[c], 0);
    end
    wait_settled(8000, "PDUs suspended before the memory test");
    for (int c = 0; c < NUM_CONN; c++)
      if (model.pdus[dropped[c].pdus[0]].sent_lanes == 0)
        fail($sformatf("memory test: the PDU of connection %0d did not start", c));
    check_counters(" before the memory test");

    // Enter the test with the block disabled and stale inputs held
    set_enable(0);
    core_cycles(20);
    freeze_inputs();
    @(negedge clk_core);
    mbist_en = 1'b1;
    mbist_active = 1;
    core_cycles(8);

    // Each macro alone
    for (int m = 0; m < 7; m++)
      foreach (addresses[a])
        mbist_access(1, 0, 7'(1 << m), addresses[a], pattern(m, addresses[a], 0), 64'hFFFF_FFFF_FFFF_FFFF);
    for (int m = 0; m < 7; m++)
      foreach (addresses[a])
        mbist_access(0, 1, 7'(1 << m), addresses[a], 64'd0, 64'd0);
    mbist_idle();
    core_cycles(6);

    // Address walk
    // Each address one bit away from 00 or FF is written after its base and
    // read back only once all are written. A test address bit stuck at either
    // value then puts two of these words in one row, and a read returns the
    // other word.
    for (int base = 0; base < 256; base += 255) begin
      walk.push_back(8'(base));
      for (int k = 0; k < 8; k++)
        walk.push_back(8'(base ^ (1 << k)));
    end
    for (int m = 0; m < 7; m++) begin
      foreach (walk[a])
        mbist_access(1, 0, 7'(1 << m), walk[a], pattern(m, walk[a], 6), 64'hFFFF_FFFF_FFFF_FFFF);
      foreach (walk[a])
        mbist_access(0, 1, 7'(1 << m), walk[a], 64'd0, 64'd0);
    end
    mbist_idle();
    core_cycles(6);

    // Bit mask, and a read straight after each write
    for (int m = 0; m < 7; m++) begin
      mbist_access(1, 0, 7'(1 << m), 8'h55, pattern(m, 8'h55, 1), 64'h00FF_00FF_F0F0_0F0F);
      mbist_access(0, 1, 7'(1 << m), 8'h55, 64'd0, 64'd0);
    end
    mbist_idle();
    core_cycles(6);

    // Several macros written at once, the lowest one read
    for (int m = 0; m < 7; m++)
      mbist_access(1, 0, 7'(1 << m), 8'h42, pattern(m, 8'h42, 2), 64'hFFFF_FFFF_FFFF_FFFF);
    mbist_access(1, 0, 7'b111_1000, 8'h40, pattern(9, 8'h40, 2), 64'hFFFF_FFFF_FFFF_FFFF);
    mbist_access(1, 0, 7'b000_0111, 8'h41, pattern(8, 8'h41, 2), 64'hFFFF_FFFF_FFFF_FFFF);
    for (int m = 0; m < 7; m++)
      mbist_access(0, 1, 7'(1 << m), (m >= 3) ? 8'h40 : 8'h41, 64'd0, 64'd0);
    mbist_access(0, 1, 7'b111_0100, 8'h42, 64'd0, 64'd0);
    mbist_access(0, 1, 7'b111_1000, 8'h42, 64'd0, 64'd0);
    mbist_access(0, 1, 7'b110_0010, 8'h42, 64'd0, 64'd0);
    mbist_idle();
    core_cycles(6);

    // Read data holds until the next read
    mbist_access(0, 1, 7'b100_0000, 8'hFF, 64'd0, 64'd0);
    mbist_idle();
    core_cycles(10);
    mbist_access(1, 0, 7'b100_0000, 8'h10, pattern(6, 8'h10, 3), 64'hFFFF_FFFF_FFFF_FFFF);
    mbist_access(1, 0, 7'b000_0001, 8'h11, pattern(0, 8'h11, 3), 64'hFFFF_FFFF_FFFF_FFFF);
    mbist_idle();
    core_cycles(10);

    // Scan mode disables every macro, so these writes leave the arrays as
    // they were. No read is made in scan mode, whose read data is not defined.
    @(negedge clk_core);
    scan_mode = 1'b1;
    core_cycles(2);
    for (int m = 0; m < 7; m++)
      foreach (addresses[a])
        mbist_access(1, 0, 7'(1 << m), addresses[a], ~pattern(m, addresses[a], 5), 64'hFFFF_FFFF_FFFF_FFFF);
    mbist_idle();
    core_cycles(4);
    @(negedge clk_core);
    scan_mode = 1'b0;
    core_cycles(2);
    for (int m = 0; m < 7; m++)
      foreach (addresses[a])
        mbist_access(0, 1, 7'(1 << m), addresses[a], 64'd0, 64'd0);
    mbist_idle();
    core_cycles(6);

    // Leave straight after a read, which still completes, and the inputs are
    // then ignored
    mbist_access(0, 1, 7'b000_0001, 8'h11, 64'd0, 64'd0);
    @(negedge clk_core);
    mbist_en = 1'b0;
    mbist_wen = 1'b0;
    mbist_ren = 1'b0;
    core_cycles(2);
    mbist_access(1, 1, 7'b111_1111, 8'hFF, 64'd0, 64'hFFFF_FFFF_FFFF_FFFF);
    mbist_idle();
    core_cycles(10);

    // Enter again: the access at the first edge with mbist_en high is not
    // performed, so the read data stays
    @(negedge clk_core);
    mbist_en = 1'b1;
    mbist_sel = 7'b000_1000;
    mbist_addr = 8'h42;
    mbist_ren = 1'b1;
    @(negedge clk_core);
    mbist_ren = 1'b0;
    @(negedge clk_core);
    core_cycles(3);
    mbist_access(1, 0, 7'b010_0000, 8'h77, pattern(5, 8'h77, 4), 64'hFFFF_FFFF_FFFF_FFFF);
    mbist_access(0, 1, 7'b010_0000, 8'h77, 64'd0, 64'd0);
    mbist_idle();
    core_cycles(8);
    leave_memory_test();
    check_counters(" after the memory test");
    check_all_registers(" after the memory test");

    // Traffic again
    set_enable(1);
    for (int i = 0; i < 3; i++) begin
      void'(simple_task(0, 1, 4096));
      void'(simple_task(6, 0, 3004));
    end
    for (int c = 1; c < NUM_CONN; c++)
      if (c != 6)
        void'(simple_task(c, c % 2 == 0, 1024));
    wait_quiet(30000, "traffic after the memory test");
    check_counters(" after the memory test traffic");
    release_all();
    check_counters(" after the traffic");
    record_word_over_test_pattern();
    check_counters(" at the end");
    if (mbist_reads_checked < 40)
      fail("memory test: too few reads checked");
  endtask

  // A write at the edge after a short low phase of mbist_en is dropped, as
  // after any restart of the test, and each macro keeps the word it had
  task automatic run_mbist_gap();
    bring_up();
    core_cycles(20);
    freeze_inputs();
    @(negedge clk_core);
    mbist_en = 1'b1;
    mbist_active = 1;
    core_cycles(10);
    for (int m = 0; m < 7; m++)
      mbist_access(1, 0, 7'(1 << m), 8'h33, pattern(m, 8'h33, 7), 64'hFFFF_FFFF_FFFF_FFFF);
    mbist_idle();
    core_cycles(4);

    for (int low = 1; low <= 3; low++) begin
      @(negedge clk_core);
      mbist_en = 1'b0;
      mbist_wen = 1'b0;
      mbist_ren = 1'b0;
      repeat (low)
        @(negedge clk_core);
      if (mbist_en_last_edge)
        fail("memory test gap: mbist_en was not low at the edge before the write");
      mbist_en = 1'b1;
      mbist_apply(1, 0, 7'b111_1111, 8'h33, ~pattern(low, 8'h33, 8), 64'hFFFF_FFFF_FFFF_FFFF);
      mbist_idle();
      core_cycles(12);
      for (int m = 0; m < 7; m++)
        mbist_access(0, 1, 7'(1 << m), 8'h33, 64'd0, 64'd0);
      mbist_idle();
      core_cycles(8);
    end

    // A write well inside the phase still lands
    mbist_access(1, 0, 7'b111_1111, 8'h33, pattern(9, 8'h33, 9), 64'hFFFF_FFFF_FFFF_FFFF);
    for (int m = 0; m < 7; m++)
      mbist_access(0, 1, 7'(1 << m), 8'h33, 64'd0, 64'd0);
    mbist_idle();
    core_cycles(8);
    leave_memory_test();
    check_counters(" after the memory test gaps");
  endtask

  task automatic expect_error(bit write, bit [11:0] address, bit [2:0] size, string what);
    bit [31:0] value;
    bit error;
    bit aborted;
    ahb_access(write, address, size, 32'hFFFF_FFFF, value, error, aborted);
    if (aborted || !error)
      fail($sformatf("%s %s at %03h size %0d did not get ERROR", what, write ? "write" : "read", address, size));
  endtask

  task automatic run_registers();
    bit [11:0] rw[$];
    bit [31:0] value;
    bit error;
    bit aborted;
    bit [11:0] unmapped[$];
    task_model t;
    bring_up();

    // Reset values
    check_all_registers(" after reset");
    check_counters(" after reset");
    reg_check(REG_DATA_ACK_EN, 32'h0, " after reset");

    // Read and write behaviour of every rw register
    rw = '{REG_IRQ_ENABLE, REG_MAX_BURST, REG_MARKER_INT, REG_DATA_ACK_EN};
    for (int c = 0; c < NUM_CONN; c++) begin
      rw.push_back(reg_conn_cfg(c));
      rw.push_back(reg_exp_cmdsn(c));
      rw.push_back(reg_max_cmdsn(c));
    end
    foreach (rw[i]) begin
      reg_write(rw[i], 32'hFFFF_FFFF);
      check_register(rw[i], " after writing all ones");
      reg_write(rw[i], 32'h0000_0000);
      check_register(rw[i], " after writing zero");
      reg_write(rw[i], random.next());
      check_register(rw[i], " after writing a random value");
    end
    check_all_registers(" after the writes");

    // Back-to-back transfers to different registers, with refused ones among
    // them
    for (int round = 0; round < 6; round++) begin
      bit [11:0] first;
      bit [11:0] second;
      bit [11:0] third;
      first = rw[random.range(1, rw.size() - 1)];
      do
        second = rw[random.range(1, rw.size() - 1)];
      while (second == first);
      do
        third = rw[random.range(1, rw.size() - 1)];
      while (third == first || third == second);
      pipe_push(1, first, 3'd2, random.next());
      pipe_push(1, second, 3'd2, random.next());
      pipe_push(0, first, 3'd2, 32'd0);
      pipe_push(0, REG_FAB_STATUS, 3'd2, 32'd0);
      pipe_push(0, second, 3'd2, 32'd0);
      pipe_push(1, third, 3'd2, random.next());
      pipe_push(0, 12'h0FC, 3'd2, 32'd0);
      pipe_push(0, third, 3'd2, 32'd0);
      pipe_push(1, first, 3'd1, 32'hFFFF_FFFF);
      pipe_push(0, first, 3'd2, 32'd0);
      pipe_push(1, REG_ID, 3'd2, 32'hFFFF_FFFF);
      pipe_push(0, REG_ID, 3'd2, 32'd0);
      run_pipeline($sformatf(", round %0d", round));
    end
    if (pipe_transfers_checked != 72)
      fail($sformatf("%0d back-to-back transfers completed, 72 were issued", pipe_transfers_checked));
    check_all_registers(" after back-to-back transfers");

    // Both CTRL fields, each alone and together, with the unused bits set
    begin
      bit [31:0] written[6] = '{32'h1, 32'h3, 32'h2, 32'h0, 32'hFFFF_FFFD, 32'hFFFF_FFFC};
      bit [31:0] read_back[6] = '{32'h1, 32'h3, 32'h2, 32'h0, 32'h1, 32'h0};
      foreach (written[i]) begin
        reg_write(REG_CTRL, written[i]);
        reg_check(REG_CTRL, read_back[i], $sformatf(" after writing %08h", written[i]));
      end
    end
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    check_register(REG_CTRL, " after writing FFFFFFFE");
    reg_check(REG_CTRL, 32'h2, " after writing FFFFFFFE");

    // DATA_ACK_EN holds one bit per connection, and bits 31:10 read 0
    begin
      bit [31:0] written[7] = '{32'hFFFF_FFFF, 32'hFFFF_FC00, 32'h0000_0155, 32'hAAAA_AEAA, 32'h0000_0200, 32'h0000_0001,
                                32'h0000_0000};
      bit [31:0] read_back[7] = '{32'h3FF, 32'h0, 32'h155, 32'h2AA, 32'h200, 32'h1, 32'h0};
      foreach (written[i]) begin
        reg_write(REG_DATA_ACK_EN, written[i]);
        reg_check(REG_DATA_ACK_EN, read_back[i], $sformatf(" after writing %08h", written[i]));
      end
    end
    reg_check(REG_CTRL, 32'h2, " after writes of DATA_ACK_EN");

    // Read-only registers ignore writes
    reg_write(REG_SLOTS_BUSY, 32'hFFFF_FFFF);
    reg_write(REG_PDU_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_REPLAY_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_DROP_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    check_counters(" after writes to read-only registers");
    check_register(REG_ID, " after a write");
    reg_write(REG_FAB_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_FAB_STATUS, 32'h0, " after writing all ones");

    // Unmapped addresses and wrong sizes
    unmapped = '{12'h02C, 12'h030, 12'h0FC, 12'h10C, 12'h11C, 12'h17C, 12'h19C, 12'h1A0, 12'h1F0, 12'h1FC, 12'h200, 12'h7F0,
                 12'hFF8, 12'h001, 12'h102, 12'hFFD};
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i], 3'd2, "unmapped");
      expect_error(1, unmapped[i], 3'd2, "unmapped");
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error(1, REG_CTRL, 3'(size), "wrong size");
      expect_error(0, REG_MAX_BURST, 3'(size), "wrong size");
      expect_error(1, reg_exp_cmdsn(2), 3'(size), "wrong size");
      expect_error(1, REG_FAB_STATUS, 3'(size), "wrong size");
    end
    check_all_registers(" after refused accesses");

    // Idle and deselected transfers change nothing
    ahb_access(1, REG_MAX_BURST, 3'd2, 32'h1, value, error, aborted, 0, 2'b00);
    ahb_access(1, REG_MAX_BURST, 3'd2, 32'h2, value, error, aborted, 0, 2'b01);
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_haddr = REG_MARKER_INT;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge clk_fab);
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0000_0040;
    fab_cycles(20);
    check_all_registers(" after idle and deselected transfers");

    // Interrupts from a dropped replay and a stray payload word. Every
    // connection but 0 has its DataACK enable, so connection 0 shows DATA_ACK
    // alone below.
    reg_write(REG_DATA_ACK_EN, 32'h3FE);
    reg_write(REG_MAX_BURST, 32'h0004_0000);
    configure_conn(0, 1024, 1, 1, 0);
    set_streams(100, 0, 0, 100);
    auto_release = 0;
    tcp_model_on = 1;
    set_enable(1);
    push_request(0, 17);
    wait_quiet(2000, "replay of a free slot");
    fab_cycles(16);
    check_counters(" after a replay of a free slot");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    fab_cycles(12);
    reg_write(REG_IRQ_STATUS, 32'h2);
    fab_cycles(12);
    check_register(REG_IRQ_STATUS, " after clearing the other bit");
    reg_write(REG_IRQ_STATUS, 32'h0);
    fab_cycles(12);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    fab_cycles(12);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    fab_cycles(12);
    reg_write(REG_IRQ_STATUS, 32'h1);
    fab_cycles(12);
    check_counters(" after clearing REPLAY_DROPPED");
    begin
      replay_burst_t b;
      b.run = null;
      b.first = 0;
      b.last = 16;
      b.stray = 1;
      b.tid = 5'd9;
      replay_host_queue.push_back(b);
    end
    wait_quiet(2000, "stray payload");
    if (strays_accepted != 2)
      fail($sformatf("%0d stray payload words accepted, 2 were sent", strays_accepted));
    fab_cycles(16);
    check_counters(" after a stray payload word");
    reg_write(REG_IRQ_STATUS, 32'h2);
    fab_cycles(12);
    check_counters(" after clearing REPLAY_STRAY");

    // A PDU moves the counters. DATA_ACK is still set from the write of
    // FFFFFFFE, so the PDU and its replay carry A.
    reg_check(REG_CTRL, 32'h3, " with ENABLE and DATA_ACK set");
    t = simple_task(0, 0, 1020);
    wait_quiet(4000, "one PDU");
    check_counters(" after one PDU");
    push_request(0, model.pdus[t.pdus[0]].slot);
    wait_quiet(4000, "one replay");
    check_counters(" after one replay");
    if (model.pdus[t.pdus[0]].flags_sent != 8'hC0 || model.pdus[t.pdus[0]].replays_seen != 1
        || model.pdus[t.pdus[0]].replay_flags != 8'hC0)
      fail($sformatf("registers: PDU with DATA_ACK set sent byte 1 %02h and replayed %0d times with %02h, expected C0 once with C0",
                     model.pdus[t.pdus[0]].flags_sent, model.pdus[t.pdus[0]].replays_seen,
                     model.pdus[t.pdus[0]].replay_flags));
    release_all();
    check_counters(" after the release");

    // Clearing ENABLE closes every port and keeps DATA_ACK
    set_enable(0);
    reg_check(REG_CTRL, 32'h2, " after clearing ENABLE");
    core_cycles(40);
    set_enable(1);
    t = simple_task(0, 0, 2000);
    wait_quiet(4000, "PDU after re-enable");
    if (model.pdus[t.pdus[0]].flags_sent != 8'h00 || model.pdus[t.pdus[1]].flags_sent != 8'hC0)
      fail($sformatf("registers: PDUs after re-enable sent byte 1 %02h and %02h, expected 00 and C0",
                     model.pdus[t.pdus[0]].flags_sent, model.pdus[t.pdus[1]].flags_sent));
    release_all();

    // DATA_ACK cleared alone
    set_data_ack(0);
    reg_check(REG_CTRL, 32'h1, " after clearing DATA_ACK");
    reg_check(REG_DATA_ACK_EN, 32'h3FE, " after clearing DATA_ACK");
    t = simple_task(0, 0, 1020);
    wait_quiet(4000, "PDU after clearing DATA_ACK");
    if (model.pdus[t.pdus[0]].flags_sent != 8'h80)
      fail($sformatf("registers: PDU after clearing DATA_ACK sent byte 1 %02h, expected 80",
                     model.pdus[t.pdus[0]].flags_sent));
    release_all();
    check_counters(" at the end");
    check_all_registers(" at the end");
  endtask

  task automatic run_mixed();
    int conns[$];
    int phase_tasks;
    bit dif_ok[NUM_CONN];
    rng ack_random;
    // DATA_ACK draws come from a generator of their own, so that the traffic
    // of a seed is drawn as before
    ack_random = new(32'(seed) ^ 32'h0DA7_AC4B);
    bring_up();
    reg_write(REG_MARKER_INT, random.chance(50) ? 32'd64 : 32'd260);
    reg_write(REG_MAX_BURST, 32'(random.range(1040, 20000)));
    reg_write(REG_IRQ_ENABLE, 32'h3);
    for (int c = 0; c < NUM_CONN; c++)
      if (random.chance(60) || c == seed % NUM_CONN)
        conns.push_back(c);
    foreach (conns[i]) begin
      int c;
      int mrdsl;
      c = conns[i];
      dif_ok[c] = random.chance(60);
      mrdsl = dif_ok[c] ? random.range(520, 9000) : random.range(8, 9000);
      if (random.chance(15))
        mrdsl = random.range(8321, 16383);
      configure_conn(c, mrdsl, random.chance(60), random.chance(60), random.chance(75));
    end
    set_streams(random.range(50, 100), random.range(0, 30), random.range(0, 30), random.range(40, 100));
    auto_release = 1;
    release_delay_min = 0;
    release_delay_max = random.range(20, 400);
    replay_permille = 2;
    replay_random_split = 1;
    tcp_model_on = 1;
    set_data_ack(ack_random.chance(50));
    reg_write(REG_DATA_ACK_EN, ack_random.next());
    set_enable(1);

    for (int phase = 0; phase < 3; phase++) begin
      phase_tasks = 0;
      while (phase_tasks < 24) begin
        int c;
        int length;
        int ends[$];
        bit dif;
        c = conns[random.range(0, conns.size() - 1)];
        dif = dif_ok[c] && random.chance(70);
        if (dif)
          length = 512 * random.range(1, 20);
        else
          length = 4 * random.range(1, 3000);
        random_ends(length, random.range(1, 4), ends);
        void'(start_task(c, dif, length, ends, 0));
        phase_tasks++;
      end
      // Interleave the bursts of different connections at random, each
      // connection's tasks in order
      begin
        task_model waiting[$];
        int next_burst[$];
        for (int i = model.tasks.size() - phase_tasks; i < model.tasks.size(); i++) begin
          waiting.push_back(model.tasks[i]);
          next_burst.push_back(0);
        end
        while (waiting.size() > 0) begin
          int pick;
          bit first_of_conn;
          pick = random.range(0, waiting.size() - 1);
          first_of_conn = 1;
          for (int j = 0; j < pick; j++)
            if (waiting[j].conn == waiting[pick].conn)
              first_of_conn = 0;
          if (!first_of_conn)
            continue;
          queue_burst(waiting[pick], next_burst[pick]);
          next_burst[pick] = next_burst[pick] + 1;
          if (next_burst[pick] == waiting[pick].burst_end.size()) begin
            waiting.delete(pick);
            next_burst.delete(pick);
          end
        end
      end
      if (phase == 0) begin
        // Pause and resume in the middle of the traffic
        core_cycles(3000);
        set_enable(0);
        core_cycles(200);
        set_enable(1);
      end
      core_cycles(ack_random.range(100, 6000));
      set_data_ack(!data_ack_model);
      core_cycles(ack_random.range(0, 2000));
      reg_write(REG_DATA_ACK_EN, ack_random.next());
      reg_write(reg_exp_cmdsn(conns[ack_random.range(0, conns.size() - 1)]), ack_random.next());
      reg_write(reg_max_cmdsn(conns[ack_random.range(0, conns.size() - 1)]), ack_random.next());
      wait_quiet(400000, $sformatf("mixed phase %0d", phase));
      check_counters($sformatf(" after mixed phase %0d", phase));
      if (phase < 2) begin
        // New settings for the next phase
        foreach (conns[i]) begin
          int c;
          c = conns[i];
          dif_ok[c] = random.chance(60);
          configure_conn(c, dif_ok[c] ? random.range(520, 9000) : random.range(8, 9000), random.chance(60),
                         random.chance(60), random.chance(75));
        end
        set_streams(random.range(50, 100), random.range(0, 30), random.range(0, 30), random.range(40, 100));
      end
    end
    replay_permille = 0;
    wait_quiet(20000, "mixed end");
    check_counters(" at the end of the mixed run");
  endtask

  // A live chunk's last word is held by the TCP engine while another live
  // chunk waits behind it, and a replay of a complete slot is accepted. Once
  // the held word is taken, the replay's header chunk must be the next chunk.
  task automatic arbitration_held_last();
    task_model replayed_task;
    pdu_model replayed;
    string waiting_case[2] = '{"another connection's chunk", "a further host burst"};
    replayed_task = simple_task(3, 0, 1024);
    wait_quiet(4000, "PDU to be replayed");
    replayed = model.pdus[replayed_task.pdus[0]];
    core_cycles(SETTLE_CYCLES);
    for (int k = 0; k < 2; k++) begin
      task_model held_task;
      task_model waiting_task;
      chunk_start_t next;
      string next_kind;
      int waiting_from;
      int starts;
      int waited;
      longint held_edge;
      longint accept_edge;

      // Held chunk, then the waiting one
      if (k == 0) begin
        held_task = start_task(1, 0, 1024, '{1024}, 0);
        waiting_task = start_task(5, 0, 1024, '{1024}, 0);
        waiting_from = 0;
        tcp_hold_last = 1;
        queue_burst(held_task, 0);
        queue_burst(waiting_task, 0);
      end else begin
        held_task = start_task(1, 1, 2048, '{1024, 2048}, 0);
        waiting_task = held_task;
        waiting_from = 1024;
        tcp_hold_last = 1;
        queue_bursts_of(held_task);
      end
      waited = 0;
      while (!tcp_hold_low) begin
        @(negedge clk_core);
        if (++waited > 4000) begin
          fail($sformatf("arbitration: the last word of the live chunk never came, with %s", waiting_case[k]));
          tcp_hold_last = 0;
          return;
        end
      end
      held_edge = cycle;

      // Long enough for the waiting chunk's first word to be ready behind
      // the held word
      core_cycles(20);
      if (waiting_task.accepted <= waiting_from)
        fail($sformatf("arbitration: %s has no host data behind the held word, so the case tests nothing",
                       waiting_case[k]));

      // Replay accepted while the last word is held
      push_request(0, replayed.slot);
      wait_requests();
      accept_edge = replay_accept_cycle[replayed.slot];
      core_cycles(12);
      if (!tcp_tvalid || !tcp_tlast || tcp_tuser[5])
        fail($sformatf("arbitration: the held last word is no longer offered at edge %0d", cycle));
      starts = chunk_starts.size();
      tcp_hold_low = 0;
      waited = 0;
      while (chunk_starts.size() == starts) begin
        @(negedge clk_core);
        if (++waited > 4000) begin
          fail("arbitration: no chunk followed the held last word");
          return;
        end
      end
      next = chunk_starts[starts];
      $display("arbitration, %s waiting: last word held from edge %0d, replay of slot %0d accepted at edge %0d, next chunk at edge %0d has tid %0d, tuser %02h",
               waiting_case[k], held_edge, replayed.slot, accept_edge, next.at_edge, next.tid, next.user);
      next_kind = next.user[5] ? "another replay" : "live";
      if (!next.user[5] || next.user[4:0] != 5'(replayed.slot))
        fail($sformatf("arbitration: with %s waiting, the chunk after the held last word is %s (tid %0d, tuser %02h) at edge %0d, but the header chunk of the replay of slot %0d, accepted at edge %0d, must go first",
                       waiting_case[k], next_kind, next.tid, next.user, next.at_edge, replayed.slot, accept_edge));
      wait_quiet(8000, $sformatf("arbitration with %s waiting", waiting_case[k]));
      core_cycles(SETTLE_CYCLES);
    end
    check_counters(" after the replays at a held chunk end");
  endtask

  // ENABLE is cleared while the TCP engine holds tcp_tready low with one
  // word offered and the next behind it. Only the offered word may leave,
  // and setting ENABLE again resumes the stream where it stopped.
  task automatic arbitration_disable_full();
    task_model stopped_task;
    pdu_model stopped;
    int words_before;
    int lanes_before;
    int waited;
    int taken;
    tcp_hold_low = 1;
    stopped_task = simple_task(1, 1, 2048);
    stopped = model.pdus[stopped_task.pdus[0]];
    waited = 0;
    while (!tcp_tvalid) begin
      @(negedge clk_core);
      if (++waited > 4000) begin
        fail("arbitration: no word was offered to the held TCP engine");
        tcp_hold_low = 0;
        return;
      end
    end

    // Long enough for the framer to fill every place behind the output
    core_cycles(30);
    set_enable(0);
    core_cycles(10);
    if (!tcp_tvalid)
      fail("arbitration: no word is offered after ENABLE was cleared with the output held");
    words_before = words_checked;
    lanes_before = stopped.sent_lanes;
    tcp_hold_low = 0;
    core_cycles(100);
    taken = words_checked - words_before;
    $display("arbitration, ENABLE cleared with the output held: words taken %0d, then tcp_tvalid %0d", taken, tcp_tvalid);
    if (taken != 1)
      fail($sformatf("arbitration: %0d words were taken after ENABLE was cleared, only the word in the output register may leave",
                     taken));
    if (tcp_tvalid)
      fail("arbitration: tcp_tvalid is high with ENABLE cleared after the output word was taken");
    if (host_tready || host_replay_tready || cmd_ready || rtx_ready)
      fail("arbitration: a ready output is high with ENABLE cleared");

    // Resume
    set_enable(1);
    wait_quiet(8000, "stream after ENABLE was set again");
    if (stopped.sent_lanes != stopped.lanes.size() || stopped.sent_lanes <= lanes_before)
      fail($sformatf("arbitration: PDU %0d sent %0d of %0d lanes after ENABLE was set again", stopped.id,
                     stopped.sent_lanes, stopped.lanes.size()));
    check_counters(" after ENABLE was set again");
  endtask

  // The cases run in turn, or one alone with +case=N
  task automatic run_arbitration();
    int only;
    only = 0;
    void'($value$plusargs("case=%d", only));
    bring_up();
    reg_write(REG_MARKER_INT, 32'd1000);
    configure_conn(1, 4160, 1, 1, 1);
    configure_conn(3, 1024, 1, 1, 1);
    configure_conn(5, 1024, 1, 0, 0);
    set_streams(100, 0, 0, 100);
    auto_release = 0;
    tcp_model_on = 1;
    set_enable(1);
    if (only == 0 || only == 1)
      arbitration_held_last();
    if (only == 0 || only == 2)
      arbitration_disable_full();
    release_all();
    check_counters(" at the end");
  endtask

  // A 68-byte PDU with the data digest ends in a chunk of one word, 4 payload
  // bytes and the digest, whose first item only fills the held lane. It is
  // replayed in one-word payload bursts and then sent live in one-word host
  // bursts, and the TCP engine holds the last word of every chunk for three
  // cycles. The output must be idle for a cycle after every last word.
  task automatic run_chunk_gap();
    task_model gap_task;
    task_model live_task;
    pdu_model p;
    int ends[$];
    int starts;
    int single_ends;
    bring_up();
    configure_conn(2, 1024, 0, 1, 0);
    set_streams(100, 0, 0, 100);
    auto_release = 0;
    tcp_model_on = 1;
    set_enable(1);
    gap_task = simple_task(2, 0, 68);
    wait_quiet(4000, "PDU of 68 bytes");
    p = model.pdus[gap_task.pdus[0]];
    core_cycles(SETTLE_CYCLES);
    starts = chunk_starts.size();
    replay_word_bursts = 1;
    tcp_last_hold_cycles = 3;
    push_request(0, p.slot);
    wait_replay_done(4000, "replay in one-word bursts");
    wait_quiet(4000, "replay in one-word bursts");
    for (int offset = 8; offset < 68; offset += 8)
      ends.push_back(offset);
    ends.push_back(68);
    live_task = start_task(2, 0, 68, ends);
    wait_quiet(4000, "PDU in one-word host bursts");
    replay_word_bursts = 0;
    tcp_last_hold_cycles = 0;

    single_ends = 0;
    for (int i = starts + 1; i < chunk_starts.size(); i++) begin
      chunk_start_t c;
      c = chunk_starts[i];
      if (c.offered <= c.after_last)
        fail($sformatf("chunk gap: chunk of tid %0d, tuser %02h offered at edge %0d, the last word before it was taken at edge %0d",
                       c.tid, c.user, c.offered, c.after_last));
      if (c.last && c.user[7])
        single_ends++;
    end
    $display("chunk gap: %0d chunks, %0d of them one-word PDU ends", chunk_starts.size() - starts, single_ends);
    if (single_ends != 2)
      fail($sformatf("chunk gap: %0d one-word chunks ended a PDU, expected 2, so the case is not reached", single_ends));
    release_all();
    check_counters(" after the chunks behind held last words");
  endtask

  // Waits from a rising edge to the given one. A request pushed then is
  // accepted at the edge after.
  task automatic until_edge(longint target);
    while (cycle < target) begin
      @(posedge clk_core);
      #0.1;
    end
  endtask

  // A replay of slot A runs and a second request (a replay of B, or a repeat
  // of A) is queued 10 edges after it. The TCP engine holds the word that
  // leaves hold_left lanes of A, and 6 edges into the hold a third request
  // (a release of B, or another repeat of A) is accepted. A has not ended,
  // so B is removed and nothing of it is sent, or the repeat is merged.
  task automatic queued_replay_end_case(pdu_model a, bit repeat_a, int hold_left, string name);
    task_model b_task;
    pdu_model b;
    int second_slot;
    int starts;
    int fetch_a;
    int fetch_second;
    int a_headers;
    int second_chunks;
    int waited;
    longint accept_edge;
    second_slot = a.slot;
    if (!repeat_a) begin
      b_task = simple_task(1, 0, 256);
      wait_quiet(4000, {name, ": PDU of B"});
      b = model.pdus[b_task.pdus[0]];
      core_cycles(SETTLE_CYCLES);
      second_slot = b.slot;
    end
    starts = chunk_starts.size();
    fetch_a = fetch_requests[a.slot];
    fetch_second = fetch_requests[second_slot];
    tcp_hold_replay_left = hold_left;
    until_edge(cycle + 1);
    push_request(0, a.slot);
    wait_requests();
    accept_edge = replay_accept_cycle[a.slot];
    until_edge(accept_edge + 9);
    push_request(0, second_slot);
    wait_requests();
    waited = 0;
    while (!tcp_hold_low) begin
      @(posedge clk_core);
      #0.1;
      if (++waited > 4000) begin
        fail($sformatf("%s: the held word of the replay of slot %0d never came", name, a.slot));
        tcp_hold_replay_left = -1;
        return;
      end
    end
    until_edge(tcp_hold_edge + 5);
    push_request(repeat_a ? 1'b0 : 1'b1, second_slot);
    wait_requests();
    until_edge(tcp_hold_edge + 8);
    tcp_hold_low = 0;
    wait_replay_done(8000, name);
    wait_quiet(8000, name);

    a_headers = 0;
    second_chunks = 0;
    for (int i = starts; i < chunk_starts.size(); i++) begin
      if (chunk_starts[i].user[5] && chunk_starts[i].user[6] && chunk_starts[i].user[4:0] == 5'(a.slot))
        a_headers++;
      if (!repeat_a && chunk_starts[i].user[5] && chunk_starts[i].user[4:0] == 5'(second_slot))
        second_chunks++;
    end
    $display("%s: replay of slot %0d at edge %0d, held from edge %0d, %0d replays of slot %0d and %0d chunks of slot %0d sent, %0d and %0d fetch requests",
             name, a.slot, accept_edge, tcp_hold_edge, a_headers, a.slot, second_chunks, second_slot,
             fetch_requests[a.slot] - fetch_a, fetch_requests[second_slot] - fetch_second);
    if (a_headers != (repeat_a ? 2 : 1) || fetch_requests[a.slot] - fetch_a != a_headers)
      fail($sformatf("%s: slot %0d was replayed %0d times with %0d fetch requests, expected %0d", name, a.slot, a_headers,
                     fetch_requests[a.slot] - fetch_a, repeat_a ? 2 : 1));
    if (!repeat_a && (second_chunks != 0 || fetch_requests[second_slot] != fetch_second))
      fail($sformatf("%s: the replay of slot %0d was released while queued, but %0d of its chunks and %0d fetch requests were sent",
                     name, second_slot, second_chunks, fetch_requests[second_slot] - fetch_second));
  endtask

  // REPLAY_COUNT and PDU_COUNT read while the last word is held, and after
  task automatic counted_at_last_word(pdu_model a);
    task_model live_task;
    int waited;
    tcp_hold_replay_left = 0;
    push_request(0, a.slot);
    waited = 0;
    while (!tcp_hold_low) begin
      @(negedge clk_core);
      if (++waited > 4000) begin
        fail("counters at the last word: the last word of the replay never came");
        tcp_hold_replay_left = -1;
        return;
      end
    end
    reg_check(REG_REPLAY_COUNT, 32'(replays_done), " while the replay's last word is held");
    if (!tcp_hold_low || !tcp_tvalid)
      fail("counters at the last word: the replay's last word was taken during the read");
    tcp_hold_low = 0;
    wait_quiet(4000, "replay counted at its last word");
    reg_check(REG_REPLAY_COUNT, 32'(replays_done), " after the replay's last word");

    live_task = simple_task(1, 0, 256);
    tcp_hold_last = 1;
    waited = 0;
    while (!tcp_hold_low) begin
      @(negedge clk_core);
      if (++waited > 4000) begin
        fail("counters at the last word: the last word of the live PDU never came");
        tcp_hold_last = 0;
        return;
      end
    end
    reg_check(REG_PDU_COUNT, 32'(pdus_done), " while the PDU's last word is held");
    tcp_hold_low = 0;
    wait_quiet(4000, "PDU counted at its last word");
    reg_check(REG_PDU_COUNT, 32'(pdus_done), " after the PDU's last word");
  endtask

  // The cases run in turn, or one alone with +case=N
  task automatic run_queued_replay_end();
    task_model full_task;
    task_model split_task;
    pdu_model full_pdu;
    pdu_model split_pdu;
    int only;
    only = 0;
    void'($value$plusargs("case=%d", only));
    bring_up();
    configure_conn(0, 1024, 1, 1, 0);
    configure_conn(1, 256, 1, 1, 0);
    set_streams(100, 0, 0, 100);
    auto_release = 0;
    tcp_model_on = 1;
    set_enable(1);
    full_task = simple_task(0, 0, 1024);
    split_task = simple_task(0, 0, 1020);
    wait_quiet(8000, "PDUs to be replayed");
    full_pdu = model.pdus[full_task.pdus[0]];
    split_pdu = model.pdus[split_task.pdus[0]];
    core_cycles(SETTLE_CYCLES);

    // The last word of the 1,024-byte PDU holds only the data digest. The
    // 1,020-byte PDU's payload comes in two bursts, so its last chunk is one
    // word of 4 payload bytes and the data digest.
    if (only == 0 || only == 1)
      queued_replay_end_case(full_pdu, 0, 1, "release of B while the word before A's last is held");
    if (only == 0 || only == 2)
      queued_replay_end_case(full_pdu, 1, 1, "repeats of A while the word before A's last is held");
    if (only == 0 || only == 3)
      queued_replay_end_case(full_pdu, 0, 0, "release of B while A's last word is held");
    if (only == 0 || only == 4)
      queued_replay_end_case(full_pdu, 1, 0, "repeats of A while A's last word is held");
    set_replay_split(split_pdu.slot, 1, '{1016, 0, 0});
    if (only == 0 || only == 5)
      queued_replay_end_case(split_pdu, 0, 2, "release of B while the chunk before A's one-word chunk is held");
    if (only == 0 || only == 6)
      counted_at_last_word(full_pdu);
    release_all();
    check_counters(" after the replays queued at a replay's end");
  endtask

  // Replays accepted 1 to 3 edges after the second of four 256-byte PDUs of
  // one host burst sent its last word, while the third gets ready for the
  // output. No chunk is in flight at E0, so the header chunk goes first, at
  // E5.
  task automatic replay_between_live_chunks();
    task_model held_task;
    pdu_model held;
    held_task = simple_task(1, 0, 64);
    wait_quiet(4000, "PDU to be replayed between live chunks");
    held = model.pdus[held_task.pdus[0]];
    core_cycles(SETTLE_CYCLES);
    for (int delay = 1; delay <= 3; delay++) begin
      task_model live_task;
      pdu_model second;
      pdu_model third;
      chunk_start_t next;
      int starts;
      int third_start;
      int waited;
      longint last_edge;
      longint accept_edge;
      live_task = simple_task(0, 0, 1024);
      second = model.pdus[live_task.pdus[1]];
      third = model.pdus[live_task.pdus[2]];
      waited = 0;
      while (second.sent_lanes < second.lanes.size()) begin
        @(posedge clk_core);
        #0.1;
        if (++waited > 4000) begin
          fail("replay after a chunk: the second live PDU never ended");
          return;
        end
      end
      last_edge = second.boundary_edges[second.boundary_edges.size() - 1];
      starts = chunk_starts.size();
      until_edge(last_edge + delay - 1);
      replay_latencies.delete();
      push_request(0, held.slot);
      wait_requests();
      accept_edge = replay_accept_cycle[held.slot];
      wait_replay_done(4000, "replay after a chunk");
      wait_quiet(4000, "replay after a chunk");
      if (accept_edge != last_edge + delay) begin
        fail($sformatf("replay after a chunk: bench accepted the replay at edge %0d, meant %0d", accept_edge,
                       last_edge + delay));
        continue;
      end

      third_start = -1;
      for (int i = starts; i < chunk_starts.size(); i++)
        if (third_start < 0 && !chunk_starts[i].user[5] && chunk_starts[i].tid == 4'd0)
          third_start = i;
      if (third_start < 0 || replay_latencies.size() != 1) begin
        fail($sformatf("replay after a chunk, %0d edges after the last word: no live chunk or no replay seen", delay));
        continue;
      end
      next = chunk_starts[starts];
      $display("replay after a chunk: last word of PDU %0d at edge %0d, replay of slot %0d accepted at edge %0d, first header word at E0+%0d, PDU %0d offered at edge %0d",
               second.id, last_edge, held.slot, accept_edge, replay_latencies[0], third.id,
               chunk_starts[third_start].offered);
      if (chunk_starts[third_start].offered <= accept_edge) begin
        fail($sformatf("replay after a chunk: PDU %0d was offered at edge %0d, before the replay, so the case tests nothing",
                       third.id, chunk_starts[third_start].offered));
        continue;
      end
      if (!next.user[5] || next.user[4:0] != 5'(held.slot))
        fail($sformatf("replay after a chunk: accepted %0d edges after the last word of PDU %0d, the next chunk is tid %0d, tuser %02h at edge %0d, but the header chunk of the replay of slot %0d must go first",
                       delay, second.id, next.tid, next.user, next.at_edge, held.slot));
      if (replay_latencies[0] != 5)
        fail($sformatf("replay after a chunk: latency %0d cycles with no chunk in flight at E0, must be exactly 5",
                       replay_latencies[0]));
    end
  endtask

  // A 4 KB PDU is replayed with its payload in one burst, a replay of a
  // 512-byte PDU is queued behind it, and a live burst arrives meanwhile.
  // The queued replay's header chunk must follow the running replay's last
  // word, ahead of the live chunk.
  task automatic queued_replay_before_live();
    task_model long_task;
    task_model short_task;
    task_model live_task;
    pdu_model long_pdu;
    pdu_model short_pdu;
    chunk_start_t next;
    int starts;
    int replays_before;
    int waited;
    int index;
    long_task = simple_task(4, 0, 4096);
    short_task = simple_task(3, 0, 512);
    wait_quiet(8000, "PDUs for the queued replay");
    long_pdu = model.pdus[long_task.pdus[0]];
    short_pdu = model.pdus[short_task.pdus[0]];
    core_cycles(SETTLE_CYCLES);
    starts = chunk_starts.size();
    replays_before = replays_checked;
    push_request(0, long_pdu.slot);
    wait_replay_header(long_pdu.slot, 200);
    push_request(0, short_pdu.slot);
    wait_requests();
    live_task = simple_task(2, 0, 1024);
    waited = 0;
    while (replays_checked == replays_before) begin
      @(negedge clk_core);
      if (++waited > 4000) begin
        fail("queued replay before live: the replay of the 4 KB PDU never ended");
        return;
      end
    end
    if (live_task.accepted == 0)
      fail("queued replay before live: no live data waits at the end of the running replay, so the case tests nothing");
    wait_replay_done(4000, "queued replay before live");
    wait_quiet(4000, "queued replay before live");

    // First chunk after the long replay's chunks
    index = starts;
    while (index < chunk_starts.size() && chunk_starts[index].user[5] && chunk_starts[index].user[4:0] == 5'(long_pdu.slot))
      index++;
    if (index >= chunk_starts.size()) begin
      fail("queued replay before live: no chunk followed the running replay");
      return;
    end
    next = chunk_starts[index];
    $display("queued replay before live: last word of the replay of slot %0d at edge %0d, next chunk tid %0d, tuser %02h offered at edge %0d",
             long_pdu.slot, next.after_last, next.tid, next.user, next.offered);
    if (!next.user[5] || next.user[4:0] != 5'(short_pdu.slot))
      fail($sformatf("queued replay before live: after the replay of slot %0d the next chunk is tid %0d, tuser %02h, but the header chunk of the queued replay of slot %0d must go first",
                     long_pdu.slot, next.tid, next.user, short_pdu.slot));
  endtask

  // The cases run in turn, or one alone with +case=N
  task automatic run_replay_after_chunk();
    int only;
    only = 0;
    void'($value$plusargs("case=%d", only));
    bring_up();
    configure_conn(0, 256, 0, 0, 0);
    configure_conn(1, 1024, 0, 0, 0);
    configure_conn(2, 1024, 0, 0, 0);
    configure_conn(3, 512, 1, 1, 0);
    configure_conn(4, 4096, 1, 1, 0);
    set_streams(100, 0, 0, 100);
    auto_release = 0;
    tcp_model_on = 1;
    set_enable(1);
    if (only == 0 || only == 1)
      replay_between_live_chunks();
    if (only == 0 || only == 2)
      queued_replay_before_live();
    release_all();
    check_counters(" after the replays beside live chunks");
  endtask

  // DATA_ACK, or the connection's own DATA_ACK_EN bit
  task automatic set_ack(int c, bit per_conn, bit value);
    bit [NUM_CONN-1:0] bits;
    if (!per_conn) begin
      set_data_ack(value);
      return;
    end
    bits = model.data_ack_en;
    bits[c] = value;
    reg_write(REG_DATA_ACK_EN, 32'(bits));
  endtask

  function automatic string ack_name(int c, bit per_conn);
    if (per_conn)
      return $sformatf("DATA_ACK_EN[%0d]", c);
    return "DATA_ACK";
  endfunction

  // DATA_ACK, or with per_conn the DATA_ACK_EN bit of connection c, set and
  // cleared while a task runs. Every second PDU of 512 bytes ends a sequence
  // of MAX_BURST 1,024. The PDUs between a write and the next one must
  // include at least one whose header was certainly loaded under the new
  // value, so the case cannot pass on PDUs inside the windows. Each write
  // starts a little later after a PDU end than the one before, so that some
  // writes meet the header load of a last PDU. With per_conn a task of the
  // other connection, whose bit stays clear, is interleaved burst by burst,
  // and bursts end inside PDUs, so headers of both are loaded around every
  // write.
  task automatic data_ack_mid_task(int c, bit hd, bit mk, bit per_conn = 0, int other = 0);
    task_model t;
    task_model other_task;
    int acked_before;
    int final_before;
    int waited;
    int done_before;
    int step_pdus;
    int counts_before[4];
    string config_text;
    string name;
    name = ack_name(c, per_conn);
    config_text = $sformatf("%s, connection %0d, HD_EN %0d, MK_EN %0d", name, c, hd, mk);
    counts_before = '{flags_acked, flags_final, flags_plain, flags_either};
    configure_conn(c, 512, hd, !hd, mk);
    done_before = pdus_done;
    final_before = flags_final_required[c];
    if (per_conn) begin
      int ends[$];
      configure_conn(other, 512, !hd, hd, mk);
      for (int offset = 1496; offset < 65536; offset += 1496)
        ends.push_back(offset);
      ends.push_back(65536);
      t = start_task(c, 0, 65536, ends, 0);
      other_task = start_task(other, 0, 65536, ends, 0);
      foreach (ends[k]) begin
        queue_burst(t, k);
        queue_burst(other_task, k);
      end
      step_pdus = 24;
    end else begin
      t = simple_task(c, 0, 65536);
      step_pdus = 12;
    end
    for (int step = 0; step < 8; step++) begin
      waited = 0;
      while (pdus_done < done_before + step_pdus * (step + 1)) begin
        @(negedge clk_core);
        if (++waited > 20000) begin
          fail($sformatf("%s in mid-task (%s): only %0d PDUs sent", name, config_text, pdus_done - done_before));
          return;
        end
      end
      core_cycles(19 * step);
      if (step % 2 == 0) begin
        if (flags_final_required[c] == final_before)
          fail($sformatf("%s in mid-task (%s): no PDU with byte 1 80 seen %s", name, config_text,
                         (step == 0) ? "before the first set" : "after the clear"));
        acked_before = flags_acked_required[c];
        set_ack(c, per_conn, 1);
      end else begin
        if (flags_acked_required[c] == acked_before)
          fail($sformatf("%s in mid-task (%s): no PDU with byte 1 C0 seen after the set", name, config_text));
        final_before = flags_final_required[c];
        set_ack(c, per_conn, 0);
      end
    end
    wait_quiet(40000, $sformatf("%s in mid-task (%s)", name, config_text));
    if (flags_final_required[c] == final_before)
      fail($sformatf("%s in mid-task (%s): no PDU with byte 1 80 seen after the last clear", name, config_text));
    if (per_conn) begin
      int others_final;
      others_final = 0;
      foreach (other_task.pdus[i]) begin
        pdu_model p;
        p = model.pdus[other_task.pdus[i]];
        if (p.final_pdu && p.flags_sent != 8'h80)
          fail($sformatf("%s in mid-task (%s): PDU %0d of connection %0d, whose bit stayed clear, sent byte 1 %02h",
                         name, config_text, p.id, other, p.flags_sent));
        if (p.final_pdu)
          others_final++;
      end
      $display("%s in mid-task: connection %0d interleaved with its bit clear, byte 1 80 on all %0d of its last PDUs",
               name, other, others_final);
    end
    $display("%s in mid-task (%s): %0d PDUs, byte 1 C0 on %0d, 80 on %0d, 00 on %0d, %0d last PDUs loaded during a write",
             name, config_text, t.pdus.size(), flags_acked - counts_before[0], flags_final - counts_before[1],
             flags_plain - counts_before[2], flags_either - counts_before[3]);
  endtask

  // Replays, requested after DATA_ACK or the connection's DATA_ACK_EN bit
  // was cleared, of PDUs built while it was set: each repeats byte 1 C0 and
  // the header digest that first went out. PDUs of 256 bytes and one digest
  // are 308 bytes long, so with MARKER_INT 8 the markers fall at BHS byte 0
  // and byte 4 in turn, and the sequences of MAX_BURST 768 end on PDUs 2, 5
  // and 7, of both kinds.
  task automatic data_ack_replay(int c, bit hd, bit mk, bit per_conn = 0);
    task_model acked_task;
    task_model plain_task;
    int marker_at_0;
    int marker_at_4;
    int replayed;
    string config_text;
    string name;
    name = ack_name(c, per_conn);
    config_text = $sformatf("%s, connection %0d, HD_EN %0d, MK_EN %0d", name, c, hd, mk);
    configure_conn(c, 256, hd, !hd, mk);
    set_ack(c, per_conn, 1);
    acked_task = simple_task(c, 0, 2048);
    wait_quiet(8000, $sformatf("PDUs with %s set", config_text));
    set_ack(c, per_conn, 0);
    plain_task = simple_task(c, 0, 768);
    wait_quiet(8000, $sformatf("PDUs with %s clear", config_text));
    core_cycles(SETTLE_CYCLES);
    foreach (acked_task.pdus[i])
      push_request(0, model.pdus[acked_task.pdus[i]].slot);
    wait_replay_done(20000, $sformatf("replays after %s was cleared", config_text));
    wait_quiet(8000, $sformatf("replays after %s was cleared", config_text));

    marker_at_0 = 0;
    marker_at_4 = 0;
    replayed = 0;
    foreach (acked_task.pdus[i]) begin
      pdu_model p;
      bit [7:0] flags;
      p = model.pdus[acked_task.pdus[i]];
      flags = p.final_pdu ? 8'hC0 : 8'h00;
      if (p.flags_sent != flags)
        fail($sformatf("%s replay (%s): PDU %0d sent byte 1 %02h with the bit set, expected %02h", name, config_text,
                       p.id, p.flags_sent, flags));
      if (p.replays_seen != 1) begin
        fail($sformatf("%s replay (%s): PDU %0d in slot %0d was replayed %0d times, expected once", name, config_text,
                       p.id, p.slot, p.replays_seen));
        continue;
      end
      if (p.replay_flags != p.flags_sent)
        fail($sformatf("%s replay (%s): replay of PDU %0d in slot %0d has byte 1 %02h after the bit was cleared, the PDU went out with %02h",
                       name, config_text, p.id, p.slot, p.replay_flags, p.flags_sent));
      if (hd && p.replay_digest != p.digest_sent)
        fail($sformatf("%s replay (%s): replay of PDU %0d in slot %0d has header digest %08h, the PDU went out with %08h",
                       name, config_text, p.id, p.slot, p.replay_digest, p.digest_sent));
      if (p.tag_sent != transfer_tag(flags[6], acked_task.itt, acked_task.index))
        fail($sformatf("%s replay (%s): PDU %0d sent Target Transfer Tag %08h with byte 1 %02h, expected %08h", name,
                       config_text, p.id, p.tag_sent, p.flags_sent,
                       transfer_tag(flags[6], acked_task.itt, acked_task.index)));
      if (p.replay_tag != p.tag_sent)
        fail($sformatf("%s replay (%s): replay of PDU %0d in slot %0d has Target Transfer Tag %08h, the PDU went out with %08h",
                       name, config_text, p.id, p.slot, p.replay_tag, p.tag_sent));
      if (p.final_pdu) begin
        replayed++;
        if (p.lanes[0].kind == LANE_MARKER)
          marker_at_0++;
        if (p.lanes[0].kind == LANE_BHS && p.lanes[1].kind == LANE_MARKER)
          marker_at_4++;
      end
    end
    foreach (plain_task.pdus[i]) begin
      pdu_model p;
      p = model.pdus[plain_task.pdus[i]];
      if (p.final_pdu && p.flags_sent != 8'h80)
        fail($sformatf("%s replay (%s): PDU %0d sent byte 1 %02h after the bit was cleared, expected 80", name,
                       config_text, p.id, p.flags_sent));
    end
    if (replayed != 3)
      fail($sformatf("%s replay (%s): %0d PDUs with A replayed, expected 3", name, config_text, replayed));
    if (mk && (marker_at_0 == 0 || marker_at_4 == 0))
      fail($sformatf("%s replay (%s): markers at BHS byte 0 in %0d and byte 4 in %0d of the replayed PDUs with A, expected both",
                     name, config_text, marker_at_0, marker_at_4));
    $display("%s replay (%s): %0d PDUs with A replayed after the clear, markers at BHS byte 0 in %0d, byte 4 in %0d",
             name, config_text, replayed, marker_at_0, marker_at_4);
    release_all();
  endtask

  task automatic run_data_ack();
    bring_up();
    reg_write(REG_MARKER_INT, 32'd8);
    reg_write(REG_MAX_BURST, 32'd1024);
    set_streams(100, 0, 0, 100);
    auto_release = 1;
    release_delay_min = 0;
    release_delay_max = 20;
    tcp_model_on = 1;
    set_enable(1);
    data_ack_mid_task(2, 1, 0);
    data_ack_mid_task(3, 0, 1);
    check_counters(" after DATA_ACK changes in mid-task");

    // Replays, with every slot held until its replay is done
    auto_release = 0;
    reg_write(REG_MAX_BURST, 32'd768);
    data_ack_replay(4, 1, 0);
    data_ack_replay(5, 0, 0);
    data_ack_replay(6, 1, 1);
    data_ack_replay(7, 0, 1);
    check_counters(" after the replays of PDUs with A");
    check_all_registers(" at the end");
  endtask

  // Tasks of connections 1 to 4 under fixed settings, their host bursts
  // interleaved and ending inside PDUs. Connections 2 and 4 have header
  // digests, and with MARKER_INT 8 markers fall all through each BHS.
  task automatic data_ack_interleaved(bit data_ack, bit [NUM_CONN-1:0] enables);
    task_model tasks[4];
    int ends[$];
    string text;
    text = $sformatf("DATA_ACK %0d, DATA_ACK_EN %03h", data_ack, enables);
    set_data_ack(data_ack);
    reg_write(REG_DATA_ACK_EN, 32'(enables));
    for (int i = 0; i < 4; i++)
      configure_conn(i + 1, 512, i % 2, i < 2, 1);
    ends = '{704, 1896, 3000, 4096};
    for (int i = 0; i < 4; i++)
      tasks[i] = start_task(i + 1, 0, 4096, ends, 0);
    foreach (ends[k])
      for (int i = 0; i < 4; i++)
        queue_burst(tasks[i], k);
    wait_quiet(20000, $sformatf("interleaved tasks with %s", text));
    for (int i = 0; i < 4; i++) begin
      int acked;
      int plain_final;
      bit [7:0] expected;
      acked = 0;
      plain_final = 0;
      foreach (tasks[i].pdus[j]) begin
        pdu_model p;
        p = model.pdus[tasks[i].pdus[j]];
        expected = bhs_flags(p.final_pdu, data_ack || enables[i + 1]);
        if (p.flags_sent != expected)
          fail($sformatf("DATA_ACK_EN with %s: PDU %0d (DataSN %0d) of connection %0d sent byte 1 %02h, expected %02h", text,
                         p.id, p.data_sn, i + 1, p.flags_sent, expected));
        if (p.tag_sent != transfer_tag(expected[6], tasks[i].itt, tasks[i].index))
          fail($sformatf("DATA_ACK_EN with %s: PDU %0d (DataSN %0d) of connection %0d sent Target Transfer Tag %08h, expected %08h",
                         text, p.id, p.data_sn, i + 1, p.tag_sent, transfer_tag(expected[6], tasks[i].itt, tasks[i].index)));
        if (p.flags_sent == 8'hC0)
          acked++;
        if (p.flags_sent == 8'h80)
          plain_final++;
      end
      if (acked + plain_final != 4)
        fail($sformatf("DATA_ACK_EN with %s: connection %0d sent %0d last PDUs of a sequence, expected 4", text, i + 1,
                       acked + plain_final));
      $display("DATA_ACK_EN with %s: connection %0d (HD_EN %0d) sent byte 1 C0 on %0d PDUs, 80 on %0d", text, i + 1, i % 2,
               acked, plain_final);
    end
  endtask

  // A PDU whose header is loaded while every slot is busy waits for a slot
  // before its first word. ExpCmdSN and then DATA_ACK, or the connection's
  // DATA_ACK_EN bit, are written while it waits, and two slots are then
  // released. Byte 1 and ExpCmdSN must come from one load, both old or both
  // new, and the PDU after it shows both new.
  task automatic data_ack_held_header(int c, bit per_conn);
    task_model first_task;
    task_model held_task;
    pdu_model held;
    pdu_model next;
    bit [31:0] old_exp;
    bit [31:0] new_exp;
    bit [31:0] seen_exp;
    int other;
    int done_before;
    int waited;
    string name;
    string when;
    name = ack_name(c, per_conn);
    other = (c + 1) % NUM_CONN;
    wait_quiet(8000, "traffic before the held header");
    auto_release = 0;
    release_all();
    configure_conn(c, 512, 1, 1, 1);
    configure_conn(other, 512, 0, 0, 0);
    set_ack(c, per_conn, 0);

    // One slot to another connection and 31 to this task, whose 32nd PDU
    // ends a sequence
    done_before = pdus_done;
    first_task = simple_task(other, 0, 512);
    held_task = simple_task(c, 0, 33 * 512);
    held = model.pdus[held_task.pdus[31]];
    next = model.pdus[held_task.pdus[32]];
    waited = 0;
    while (pdus_done < done_before + 32) begin
      @(negedge clk_core);
      if (++waited > 20000) begin
        fail($sformatf("%s with a held header: only %0d PDUs sent", name, pdus_done - done_before));
        return;
      end
    end
    core_cycles(100);
    if (held.sent_lanes != 0 || !held.final_pdu)
      fail($sformatf("%s with a held header: PDU %0d is not the last of a sequence waiting for a slot", name, held.id));
    old_exp = model.conns[c].exp_cmdsn;
    new_exp = ~old_exp;
    reg_write(reg_exp_cmdsn(c), new_exp);
    set_ack(c, per_conn, 1);
    core_cycles(20);
    if (held.sent_lanes != 0)
      fail($sformatf("%s with a held header: PDU %0d left with no free slot", name, held.id));
    push_request(1, model.pdus[first_task.pdus[0]].slot);
    push_request(1, model.pdus[held_task.pdus[0]].slot);
    wait_quiet(8000, "PDUs after the held header");

    seen_exp = {held.bytes[28], held.bytes[29], held.bytes[30], held.bytes[31]};
    if (seen_exp == old_exp)
      when = "before the writes, when the header was loaded";
    else
      when = "after the writes, when the slot was freed";
    $display("%s with a held header: PDU %0d sent byte 1 %02h and ExpCmdSN %08h (old %08h, new %08h), sampled %s", name,
             held.id, held.flags_sent, seen_exp, old_exp, new_exp, when);
    if ((held.flags_sent == 8'hC0) != (seen_exp == new_exp))
      fail($sformatf("%s with a held header: PDU %0d sent byte 1 %02h with ExpCmdSN %08h, but ExpCmdSN was written first, so A needs the new ExpCmdSN and the new ExpCmdSN needs A",
                     name, held.id, held.flags_sent, seen_exp));
    if (next.flags_sent != 8'hC0 || {next.bytes[28], next.bytes[29], next.bytes[30], next.bytes[31]} != new_exp)
      fail($sformatf("%s with a held header: PDU %0d, loaded after the writes, sent byte 1 %02h and ExpCmdSN %08h, expected C0 and %08h",
                     name, next.id, next.flags_sent, {next.bytes[28], next.bytes[29], next.bytes[30], next.bytes[31]},
                     new_exp));
    set_ack(c, per_conn, 0);
    release_all();
  endtask

  // The TCP engine holds tcp_tready low from edges swept across the end of
  // a PDU, and ExpCmdSN and then the connection's DATA_ACK_EN bit are written
  // while it does. The segmenter stops wherever the output fills, so the next
  // PDU, which ends a sequence, has its header loaded before, during or after
  // the writes, and must show byte 1 and ExpCmdSN from one state. Some of
  // those PDUs must span both writes, or the case tests nothing.
  task automatic data_ack_held_output(int c);
    int spanned;
    int showed_new;
    configure_conn(c, 512, 1, 0, 1);
    spanned = 0;
    showed_new = 0;
    for (int offset = -8; offset <= 3; offset++) begin
      task_model t;
      pdu_model ahead;
      pdu_model held;
      longint boundary;
      longint first_issued;
      longint last_done;
      bit [31:0] new_exp;
      t = simple_task(c, 0, 8 * 512);
      ahead = model.pdus[t.pdus[2]];
      held = model.pdus[t.pdus[3]];
      wait_pdu_start(ahead, 4000, "PDU before the held output");
      boundary = ahead.start_cycle + (ahead.lanes.size() + 1) / 2;
      while (cycle < boundary + offset)
        @(negedge clk_core);
      tcp_hold_low = 1;
      core_cycles(20);
      first_issued = cycle;
      new_exp = ~model.conns[c].exp_cmdsn;
      reg_write(reg_exp_cmdsn(c), new_exp);
      set_ack(c, 1, offset % 2 == 0);
      last_done = cycle;
      tcp_hold_low = 0;
      wait_quiet(8000, "PDUs after the held output");
      if (held.build_after < first_issued && held.start_cycle > last_done) begin
        spanned++;
        if ({held.bytes[28], held.bytes[29], held.bytes[30], held.bytes[31]} == new_exp)
          showed_new++;
      end
    end
    $display("DATA_ACK_EN[%0d] with the output held: %0d PDUs waited across both writes, %0d of them showed the new values",
             c, spanned, showed_new);
    if (spanned == 0)
      fail("DATA_ACK_EN with the output held: no PDU waited across the writes, so the case tests nothing");
    set_ack(c, 1, 0);
  endtask

  task automatic run_data_ack_conn();
    bring_up();
    reg_write(REG_MARKER_INT, 32'd8);
    reg_write(REG_MAX_BURST, 32'd1024);
    set_streams(100, 0, 0, 100);
    auto_release = 1;
    release_delay_min = 0;
    release_delay_max = 20;
    tcp_model_on = 1;
    set_enable(1);

    // One connection's bit alone, every bit but one, DATA_ACK alone and both
    data_ack_interleaved(0, 10'b00_0000_0100);
    data_ack_interleaved(0, 10'b11_1111_0111);
    data_ack_interleaved(1, 10'b00_0000_0000);
    data_ack_interleaved(1, 10'b00_0001_0000);
    set_data_ack(0);
    reg_write(REG_DATA_ACK_EN, 32'd0);
    check_counters(" after the interleaved tasks");

    // Changes in mid-task, another connection's task interleaved
    data_ack_mid_task(2, 1, 0, 1, 1);
    data_ack_mid_task(3, 0, 1, 1, 4);
    check_counters(" after DATA_ACK_EN changes in mid-task");

    // Replays after the bit was cleared
    auto_release = 0;
    reg_write(REG_MAX_BURST, 32'd768);
    data_ack_replay(4, 1, 0, 1);
    data_ack_replay(5, 0, 0, 1);
    data_ack_replay(6, 1, 1, 1);
    data_ack_replay(7, 0, 1, 1);
    check_counters(" after the replays of PDUs with A");

    // Sample point
    reg_write(REG_MAX_BURST, 32'd1024);
    data_ack_held_header(8, 1);
    data_ack_held_header(9, 0);
    auto_release = 1;
    data_ack_held_output(6);
    check_counters(" at the end");
    check_all_registers(" at the end");
  endtask

  // DATA_ACK set and a task whose index is 255 and whose ITT has every bit
  // but bit 0 set, in PDUs of 512 bytes and sequences of MAX_BURST 1,024.
  // The two PDUs with A must carry Target Transfer Tag 7FFFFEFF, the two
  // without FFFFFFFF, and a replay after DATA_ACK is cleared repeats each.
  task automatic run_data_ack_ttt();
    task_model t;
    int with_tag;
    int reserved;
    bring_up();
    reg_write(REG_MAX_BURST, 32'd1024);
    configure_conn(2, 512, 1, 0, 0);
    set_streams(100, 0, 0, 100);
    auto_release = 0;
    tcp_model_on = 1;
    set_data_ack(1);
    set_enable(1);
    next_task_index = 255;
    t = start_task(2, 0, 2048, '{2048}, 1, 1, 32'hFFFF_FFFE);
    wait_quiet(8000, "PDUs with DATA_ACK set");
    set_data_ack(0);
    core_cycles(SETTLE_CYCLES);
    foreach (t.pdus[i])
      push_request(0, model.pdus[t.pdus[i]].slot);
    wait_replay_done(8000, "replays of the PDUs with DATA_ACK set");
    wait_quiet(8000, "replays of the PDUs with DATA_ACK set");

    with_tag = 0;
    reserved = 0;
    foreach (t.pdus[i]) begin
      pdu_model p;
      bit [31:0] expected;
      p = model.pdus[t.pdus[i]];
      expected = p.final_pdu ? 32'h7FFF_FEFF : 32'hFFFF_FFFF;
      if (p.tag_sent != expected)
        fail($sformatf("Target Transfer Tag: PDU %0d (DataSN %0d, byte 1 %02h) of task %0d, ITT %08h sent %08h, expected %08h",
                       p.id, p.data_sn, p.flags_sent, t.index, t.itt, p.tag_sent, expected));
      if (p.replays_seen != 1)
        fail($sformatf("Target Transfer Tag: PDU %0d in slot %0d was replayed %0d times, expected once", p.id, p.slot,
                       p.replays_seen));
      else if (p.replay_tag != p.tag_sent)
        fail($sformatf("Target Transfer Tag: replay of PDU %0d in slot %0d has %08h, the PDU went out with %08h", p.id,
                       p.slot, p.replay_tag, p.tag_sent));
      if (p.tag_sent == 32'h7FFF_FEFF)
        with_tag++;
      if (p.tag_sent == 32'hFFFF_FFFF)
        reserved++;
    end
    if (with_tag != 2 || reserved != 2)
      fail($sformatf("Target Transfer Tag: %0d PDUs with a tag and %0d with FFFFFFFF, expected 2 and 2", with_tag, reserved));
    $display("Target Transfer Tag: task %0d, ITT %08h: %0d PDUs with A sent and replayed 7FFFFEFF, %0d others FFFFFFFF",
             t.index, t.itt, with_tag, reserved);
    release_all();
    check_counters(" at the end");
  endtask

  // MARKER_INT 700 and a task of 12,288 bytes on connection 0 in PDUs of
  // 8,248 and 4,152 bytes. The host pauses after 1,024 bytes, CONN_CFG[0] is
  // written again with the value it holds, and the task then runs to its end.
  // The count restarts at the second PDU's BHS, so in both PDUs the markers
  // fall every 700 bytes from byte 0. A replay of each must repeat what went
  // out live.
  task automatic run_marker_conn_write();
    task_model t;
    pdu_model pdus[2];
    int waited;
    longint paused;
    longint resumed;
    bring_up();
    reg_write(REG_MARKER_INT, 32'd700);
    configure_conn(0, 8192, 1, 1, 1);
    set_streams(100, 0, 0, 100);
    auto_release = 0;
    tcp_model_on = 1;
    set_enable(1);
    t = start_task(0, 0, 12288, '{1024, 12288}, 0);
    foreach (pdus[i]) begin
      pdus[i] = model.pdus[t.pdus[i]];
      pdus[i].keep_lanes = 1;
    end

    // First burst, then the write in the pause
    queue_burst(t, 0);
    waited = 0;
    while (pdus[0].boundary_lanes.size() == 0) begin
      @(negedge clk_core);
      if (++waited > 4000) begin
        fail("CONN_CFG write in mid-PDU: the first chunk never ended");
        return;
      end
    end
    core_cycles(20);
    paused = cycle;
    reg_write(reg_conn_cfg(0), model.conns[0].cfg());
    resumed = cycle;
    queue_burst(t, 1);
    wait_quiet(20000, "task after the CONN_CFG write");
    core_cycles(SETTLE_CYCLES);
    foreach (pdus[i])
      push_request(0, pdus[i].slot);
    wait_replay_done(20000, "replays after the CONN_CFG write");
    wait_quiet(8000, "replays after the CONN_CFG write");

    foreach (pdus[i]) begin
      int offsets[$];
      int expected;
      pdu_model p;
      p = pdus[i];
      expected = (p.length - 1) / 700;
      model.marker_offsets(p, offsets);
      if (offsets.size() != expected)
        fail($sformatf("CONN_CFG write in mid-PDU: PDU %0d of %0d bytes has %0d markers, expected %0d", p.id, p.length,
                       offsets.size(), expected));
      foreach (offsets[k])
        if (offsets[k] != 700 * (k + 1))
          fail($sformatf("CONN_CFG write in mid-PDU: marker %0d of PDU %0d before PDU byte %0d, expected %0d", k, p.id,
                         offsets[k], 700 * (k + 1)));
      if (p.lanes_sent.size() != p.lanes.size())
        fail($sformatf("CONN_CFG write in mid-PDU: PDU %0d sent %0d lanes live, expected %0d", p.id, p.lanes_sent.size(),
                       p.lanes.size()));
      if (p.replays_seen != 1 || p.lanes_replayed.size() != p.lanes_sent.size()) begin
        fail($sformatf("CONN_CFG write in mid-PDU: PDU %0d replayed %0d times in %0d lanes, sent live in %0d", p.id,
                       p.replays_seen, p.lanes_replayed.size(), p.lanes_sent.size()));
        continue;
      end
      foreach (p.lanes_sent[k]) begin
        if (p.lanes_replayed[k] != p.lanes_sent[k]) begin
          fail($sformatf("CONN_CFG write in mid-PDU: replay of PDU %0d has lane %0d %08h, sent live as %08h", p.id, k,
                         p.lanes_replayed[k], p.lanes_sent[k]));
          break;
        end
      end
      $display("CONN_CFG write in mid-PDU: PDU %0d of %0d bytes, %0d markers every 700 bytes from byte 0, replay equal to the live %0d lanes",
               p.id, p.length, offsets.size(), p.lanes_sent.size());
    end
    $display("CONN_CFG write in mid-PDU: written between edges %0d and %0d, with PDU %0d stopped after %0d lanes", paused,
             resumed, pdus[0].id, pdus[0].boundary_lanes[0]);
    release_all();
    check_counters(" at the end");
  endtask

  // Task index 7 is used again, on another connection, while the earlier
  // task's only PDU holds its slot. The later task's data is offered right
  // after its descriptor and must stay out until that slot is freed, first at
  // the end of a replay that the release met, then at a plain release after a
  // one-word earlier task that was still in the segmenter when the later
  // descriptor came. The host answers each fetch request by the index as it
  // then stands.
  task automatic run_task_reuse();
    task_model earlier;
    task_model later;
    task_model other;
    pdu_model earlier_pdu;
    pdu_model later_pdu;
    int earlier_slot;
    int later_slot;
    int waited;
    longint freed_edge;
    bring_up();
    configure_conn(0, 8320, 1, 1, 0);
    configure_conn(1, 8320, 1, 1, 0);
    set_streams(100, 0, 0, 100);
    auto_release = 0;
    tcp_model_on = 1;
    set_enable(1);

    // Earlier task, sent whole, its slot kept
    next_task_index = 7;
    earlier = simple_task(0, 1, 2048);
    wait_quiet(4000, "task reuse: earlier task");
    earlier_pdu = model.pdus[earlier.pdus[0]];
    earlier_slot = earlier_pdu.slot;
    core_cycles(SETTLE_CYCLES);

    // Later task with the same index
    next_task_index = 7;
    later = simple_task(1, 1, 2048);
    if (later.index != earlier.index)
      fail($sformatf("bench: the later task has index %0d, not %0d", later.index, earlier.index));
    waited = 0;
    while (!later.desc_accepted && waited < 100) begin
      @(negedge clk_core);
      waited++;
    end
    if (!later.desc_accepted)
      fail("task reuse: the later task's descriptor was not accepted");
    core_cycles(200);
    if (later.accepted != 0)
      fail($sformatf("task reuse: %0d bytes of the later task accepted while slot %0d holds PDU %0d of the earlier task",
                     later.accepted, earlier_slot, earlier_pdu.id));

    // Replay of the earlier task's slot while the later task waits
    push_request(0, earlier_slot);
    wait_requests();
    wait_replay_done(4000, "task reuse: replay of the earlier task's slot");
    if (later.accepted != 0)
      fail($sformatf("task reuse: %0d bytes of the later task accepted during the replay of slot %0d", later.accepted,
                     earlier_slot));

    // A second replay, met by the release
    push_request(0, earlier_slot);
    wait_requests();
    wait_replay_header(earlier_slot, 400);
    push_request(1, earlier_slot);
    wait_requests();
    wait_replay_done(4000, "task reuse: replay met by the release");
    freed_edge = last_replay_end;
    if (slot_state[earlier_slot] != SLOT_FREE)
      fail($sformatf("bench: the release did not meet the replay of slot %0d", earlier_slot));
    waited = 0;
    while (later.data_cycle < 0 && waited < 40) begin
      @(negedge clk_core);
      waited++;
    end
    if (later.data_cycle < 0)
      fail($sformatf("task reuse: the later task's first data word still waits %0d cycles after slot %0d was freed",
                     waited, earlier_slot));
    else
      $display("task reuse: descriptor accepted at edge %0d, slot %0d freed at the replay's end at edge %0d, first data word accepted at edge %0d, %0d cycles later",
               later.desc_cycle, earlier_slot, freed_edge, later.data_cycle, later.data_cycle - freed_edge);
    wait_quiet(4000, "task reuse: later task");

    // Replay of the later task's slot
    later_pdu = model.pdus[later.pdus[0]];
    later_slot = later_pdu.slot;
    core_cycles(SETTLE_CYCLES);
    push_request(0, later_slot);
    wait_requests();
    wait_replay_done(4000, "task reuse: replay of the later task's slot");
    push_request(1, later_slot);
    wait_quiet(2000, "task reuse: release of the later task's slot");
    if (earlier_pdu.replays_seen != 2 || later_pdu.replays_seen != 1)
      fail($sformatf("task reuse: %0d and %0d replays seen, 2 and 1 were requested", earlier_pdu.replays_seen,
                     later_pdu.replays_seen));
    check_counters(" after the task index reuse");

    // The index used again as soon as the earlier task's only word is in,
    // while that word is still in the segmenter and its PDU has no slot yet,
    // and the later descriptor right behind one of another index
    next_task_index = 7;
    earlier = simple_task(0, 0, 16);
    waited = 0;
    while (earlier.accepted < earlier.length && waited < 100) begin
      @(negedge clk_core);
      waited++;
    end
    next_task_index = 20;
    other = simple_task(3, 0, 64);
    next_task_index = 7;
    later = simple_task(1, 0, 2048);
    core_cycles(200);
    earlier_pdu = model.pdus[earlier.pdus[0]];
    earlier_slot = earlier_pdu.slot;
    if (earlier_slot < 0 || slot_state[earlier_slot] != SLOT_COMPLETE)
      fail("task reuse: the short earlier task's PDU did not complete");
    if (later.accepted != 0)
      fail($sformatf("task reuse: %0d bytes of the later task accepted while the short earlier task's PDU holds slot %0d",
                     later.accepted, earlier_slot));
    push_request(0, earlier_slot);
    wait_requests();
    wait_replay_done(2000, "task reuse: replay of the short earlier task's slot");
    push_request(1, earlier_slot);
    waited = 0;
    while (later.data_cycle < 0 && waited < 40) begin
      @(negedge clk_core);
      waited++;
    end
    if (later.data_cycle < 0)
      fail($sformatf("task reuse: the later task's first data word still waits %0d cycles after the release of slot %0d",
                     waited, earlier_slot));
    else
      $display("task reuse: short earlier task's data in at edge %0d, later descriptor accepted at edge %0d, earlier PDU's first word at edge %0d, later task's first data word at edge %0d",
               earlier.data_cycle, later.desc_cycle, earlier_pdu.start_cycle, later.data_cycle);
    wait_quiet(4000, "task reuse: tasks behind the short earlier task");
    release_all();
    if (earlier_pdu.replays_seen != 1 || other.accepted != other.length)
      fail("task reuse: the short earlier task's replay or the other task's data is missing");
    check_counters(" after the second task index reuse");
  endtask

  // Task X, 48 bytes, sends its first 8 bytes as a burst of its own, and task
  // Y, 512 bytes on a connection with the other HD_EN, follows at once. The
  // TCP engine holds tcp_tready low for 234 cycles meanwhile, takes one word
  // and holds it low for 40 more, so Y's header is built while X's BHS word 5
  // still waits for the output. A replay of X's slot is accepted while Y is
  // being sent, SETTLE_CYCLES after X's header chunk, and X's last 40 bytes
  // come only after it. The replay must start from X's header record, send
  // the header chunk and the 8 bytes 2 edges after Y's last word, and X's last
  // chunk must follow it.
  task automatic header_record_case(int x_conn, int y_conn, string name, output pdu_model x_pdu);
    task_model x_task;
    task_model y_task;
    pdu_model y_pdu;
    int starts;
    int fetches;
    int partials;
    int waited;
    longint low_edge;
    longint accept_edge;
    longint header_edge;
    longint y_end;
    longint x_end;
    x_task = start_task(x_conn, 0, 48, '{8, 48}, 0);
    y_task = start_task(y_conn, 0, 512, '{512}, 0);
    x_pdu = model.pdus[x_task.pdus[0]];
    y_pdu = model.pdus[y_task.pdus[0]];
    waited = 0;
    while (cmd_queue.size() > 0) begin
      @(negedge clk_core);
      if (++waited > 100) begin
        fail($sformatf("%s: the descriptors were not accepted", name));
        return;
      end
    end

    // X's first burst and Y's burst behind the held output
    until_edge(cycle + 1);
    tcp_hold_low = 1;
    low_edge = cycle + 1;
    queue_burst(x_task, 0);
    queue_burst(y_task, 0);
    until_edge(low_edge + 233);
    if (y_task.data_cycle < 0)
      fail($sformatf("%s: Y's first host word was not accepted while tcp_tready was low, so the case tests nothing", name));
    if (x_pdu.sent_lanes != 0)
      fail($sformatf("%s: %0d lanes of X were sent while tcp_tready was low", name, x_pdu.sent_lanes));

    // The word taken makes room for X's last item when X has a header
    // digest, and Y's header is built only once X's items are all out of the
    // segmenter.
    tcp_hold_low = 0;
    while (x_pdu.sent_lanes == 0) begin
      until_edge(cycle + 1);
      if (cycle > low_edge + 244) begin
        fail($sformatf("%s: X's first word was not taken after tcp_tready rose", name));
        return;
      end
    end
    tcp_hold_low = 1;
    until_edge(x_pdu.start_cycle + 40);
    if (x_pdu.sent_lanes != 2)
      fail($sformatf("%s: %0d lanes of X were sent, one word was allowed", name, x_pdu.sent_lanes));
    tcp_hold_low = 0;
    wait_pdu_start(y_pdu, 400, name);
    if (x_pdu.boundary_edges.size() != 1) begin
      fail($sformatf("%s: Y started after %0d chunks of X, expected X's header chunk alone", name,
                     x_pdu.boundary_edges.size()));
      return;
    end

    // Replay of X's slot while Y is being sent, then X's last burst
    until_edge(x_pdu.boundary_edges[0] + SETTLE_CYCLES - 1);
    starts = chunk_starts.size();
    fetches = fetch_requests[x_pdu.slot];
    partials = partial_replays_checked;
    rtx_accept_edges.delete();
    push_request(0, x_pdu.slot);
    wait_requests();
    accept_edge = rtx_accept_edges[0];
    until_edge(accept_edge + 18);
    queue_burst(x_task, 1);
    waited = 0;
    while (replay_headers_since(x_pdu.slot, starts) == 0) begin
      @(negedge clk_core);
      if (++waited > 1000) begin
        fail($sformatf("%s: the replay of slot %0d, accepted at edge %0d, never started, and the last chunk ended at edge %0d: %s",
                       name, x_pdu.slot, accept_edge, tcp_last_edge, stream_state()));
        return;
      end
    end
    wait_replay_done(2000, name);
    wait_quiet(4000, name);

    header_edge = last_header_edge[x_pdu.slot];
    y_end = y_pdu.boundary_edges[y_pdu.boundary_edges.size() - 1];
    x_end = x_pdu.boundary_edges[x_pdu.boundary_edges.size() - 1];
    $display("%s: tcp_tready low from edge %0d, X's first word at edge %0d, low again to edge %0d, Y's first host word at edge %0d, X's header chunk ended at edge %0d, Y sent from edge %0d to %0d, replay of slot %0d accepted at edge %0d, first header word at edge %0d, X's last chunk ended at edge %0d",
             name, low_edge, x_pdu.start_cycle, x_pdu.start_cycle + 40, y_task.data_cycle, x_pdu.boundary_edges[0],
             y_pdu.start_cycle, y_end, x_pdu.slot, accept_edge, header_edge, x_end);
    if (y_end <= accept_edge + 3)
      fail($sformatf("%s: Y's last word left at edge %0d, with the replay accepted at edge %0d, so the case tests nothing",
                     name, y_end, accept_edge));
    if (replay_headers_since(x_pdu.slot, starts) != 1 || fetch_requests[x_pdu.slot] - fetches != 1)
      fail($sformatf("%s: slot %0d was replayed %0d times with %0d fetch requests, one replay was requested", name,
                     x_pdu.slot, replay_headers_since(x_pdu.slot, starts), fetch_requests[x_pdu.slot] - fetches));
    if (last_replay == null) begin
      fail($sformatf("%s: the replay of slot %0d did not end", name, x_pdu.slot));
      return;
    end
    if (partial_replays_checked != partials + 1 || last_replay.length != 8)
      fail($sformatf("%s: the replay of slot %0d fetched %0d bytes, it must be partial with the 8 bytes sent live", name,
                     x_pdu.slot, last_replay.length));
    if (header_edge != y_end + 2)
      fail($sformatf("%s: first header word of the replay at edge %0d, expected %0d, 2 edges after Y's last word", name,
                     header_edge, y_end + 2));
    if (x_pdu.sent_lanes != x_pdu.lanes.size() || x_end <= header_edge)
      fail($sformatf("%s: X sent %0d of %0d lanes, its last chunk ending at edge %0d, after the replay at edge %0d", name,
                     x_pdu.sent_lanes, x_pdu.lanes.size(), x_end, header_edge));
  endtask

  // The first case has X without the header digest and Y with it. The
  // second is the other way round, with a PDU that had another header digest
  // released from X's slot first, so a replay that read the digest word
  // before X's own was written would send the old one. The cases run in turn,
  // or one alone with +case=N.
  task automatic run_header_record_wait();
    task_model earlier_task;
    pdu_model earlier;
    pdu_model x_pdu;
    int only;
    only = 0;
    void'($value$plusargs("case=%d", only));
    bring_up();
    configure_conn(1, 8192, 0, 1, 0);
    configure_conn(2, 8192, 1, 1, 0);
    set_streams(100, 0, 0, 100);
    auto_release = 0;
    tcp_model_on = 1;
    set_enable(1);
    if (only == 0 || only == 1) begin
      header_record_case(1, 2, "header record without a digest, next PDU with one", x_pdu);
      release_all();
    end
    if (only == 0 || only == 2) begin
      earlier_task = simple_task(2, 0, 48);
      wait_quiet(2000, "PDU whose digest is left in the slot");
      earlier = model.pdus[earlier_task.pdus[0]];
      core_cycles(SETTLE_CYCLES);
      push_request(1, earlier.slot);
      wait_quiet(2000, "release of the slot with the other digest");
      header_record_case(2, 1, "header record with a digest, next PDU without one", x_pdu);
      if (x_pdu.slot != earlier.slot || x_pdu.digest_sent == earlier.digest_sent)
        fail($sformatf("header record with a digest: X took slot %0d with digest %08h, the PDU before took slot %0d with %08h, so the case tests nothing",
                       x_pdu.slot, x_pdu.digest_sent, earlier.slot, earlier.digest_sent));
      if (x_pdu.replays_seen != 1 || x_pdu.replay_digest != x_pdu.digest_sent)
        fail($sformatf("header record with a digest: %0d replays of slot %0d, header digest %08h, sent live as %08h",
                       x_pdu.replays_seen, x_pdu.slot, x_pdu.replay_digest, x_pdu.digest_sent));
      release_all();
    end
    check_counters(" after the replays of header records");
  endtask

  // Main

  task automatic init_bench();
    errors = 0;
    reset_acted = 0;
    run_started = 0;
    cycle = 0;
    fab_cycle = 0;
    core_reset_edges = 0;
    bytes_checked = 0;
    pdus_checked = 0;
    replays_checked = 0;
    partial_replays_checked = 0;
    words_checked = 0;
    pdus_done = 0;
    replays_done = 0;
    drops = 0;
    enable_model = 0;
    data_ack_model = 0;
    enable_settle = 0;
    closed_since_reset = 1;
    tcp_drained = 0;
    irq_status_model = 0;
    irq_enable_model = 0;
    irq_settle = 0;
    irq_uncertain = 0;
    core_reset_seen_model = 0;
    core_access_count = 0;
    clear_slots();
    for (int c = 0; c < NUM_CONN; c++) begin
      live[c] = new();
    end
    chunk_open = 0;
    chunk_tid = 0;
    chunk_user = 0;
    last_live_burst = 0;
    tcp_prev_valid = 0;
    tcp_prev_taken = 0;
    chunk_starts.delete();
    output_words_during_fab_reset = 0;
    sampled.delete();
    write_issued = 0;
    shown.delete();
    build_rank_next = 0;
    flags_acked = 0;
    flags_final = 0;
    flags_plain = 0;
    flags_either = 0;
    for (int c = 0; c < NUM_CONN; c++) begin
      flags_acked_required[c] = 0;
      flags_final_required[c] = 0;
    end
    open_since = 0;
    tcp_drained_cycle = 0;
    pipe_transfers.delete();
    pipe_transfers_checked = 0;
    set_streams(100, 0, 0, 100);
    auto_release = 0;
    release_delay_min = 0;
    release_delay_max = 0;
    replay_permille = 0;
    partial_percent = 0;
    replay_random_split = 0;
    tcp_hold_low = 0;
    tcp_hold_last = 0;
    tcp_hold_replay_left = -1;
    tcp_hold_edge = -1;
    tcp_last_hold_cycles = 0;
    tcp_last_wait = 0;
    replay_word_bursts = 0;
    tcp_offer_edge = -1;
    tcp_last_edge = -1;
    tcp_model_on = 0;
    inputs_frozen = 0;
    watch_armed = 0;
    cmd_queue.delete();
    next_task_index = 0;
    clear_indices();
    host_queue.delete();
    host_in_burst = 0;
    host_hold = 0;
    host_offset = 0;
    live_bursts_allowed = -1;
    burst_sequence = 0;
    host_previous_edge = 0;
    host_ready_high_cycle = 0;
    replay_host_queue.delete();
    replay_in_burst = 0;
    replay_hold = 0;
    replay_offset = 0;
    replay_bursts_allowed = -1;
    strays_accepted = 0;
    request_prev_valid = 0;
    request_prev_taken = 0;
    rtx_queue.delete();
    rtx_hold = 0;
    mbist_pending.delete();
    mbist_current_valid = 0;
    mbist_active = 0;
    mbist_reads_checked = 0;
    for (int m = 0; m < 7; m++)
      for (int a = 0; a < 256; a++)
        macro_shadow[m][a] = 0;
    ahb_data_phase = 0;
    ahb_data_phase_prev = 0;
    ahb_prev_resp = 0;
    ahb_prev_ready = 1;
    fab_since_reset = 0;
    fab_reset_edges = 0;
    ahb_settle = 0;
    ahb_last_waits = 0;

    // The resets start high and fall in bring_up, so that flops behind closed
    // clock gates see an edge on their asynchronous reset.
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    cmd_valid = 1'b0;
    cmd_data = 0;
    host_tvalid = 1'b0;
    host_tdata = 0;
    host_tkeep = 0;
    host_tlast = 1'b0;
    host_tid = 0;
    host_replay_req_ready = 1'b0;
    host_replay_tvalid = 1'b0;
    host_replay_tdata = 0;
    host_replay_tkeep = 0;
    host_replay_tlast = 1'b0;
    host_replay_tid = 0;
    tcp_tready = 1'b0;
    rtx_valid = 1'b0;
    rtx_op = 1'b0;
    rtx_slot = 0;
    ahb_hsel = 1'b0;
    ahb_haddr = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 0;
    mbist_en = 1'b0;
    mbist_sel = 0;
    mbist_addr = 0;
    mbist_wen = 1'b0;
    mbist_ren = 1'b0;
    mbist_din = 0;
    mbist_bm = 0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
  endtask

  initial begin : main
    int minimum_pdus;
    string then_name;
    init_bench();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    max_errors = 3;
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
    random = new(32'(seed) ^ 32'h5A17_C0DE);
    model = new();
    note_sampled(0, 0);
    if (self_test() != 0)
      fail("reference model self-test");
    else
      $display("reference model self-test passed");
    run_started = 1;
    minimum_pdus = 3;
    case (test_name)
      "workload": begin
        run_workload();
        minimum_pdus = 16;
      end
      "replay_latency": run_replay_latency();
      "replay_start_meet": run_replay_start_meet();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      // The sign-off bench allows 12 runs, so the partial replays, which
      // replay suspended tasks, follow the suspend run in the same simulation
      "suspend": begin
        run_suspend();
        set_enable(0);
        core_cycles(20);
        core_reset_lost();
        run_partial_replay();
      end
      "slots_full": run_slots_full();
      "rtx_stress": run_rtx_stress();
      "partial_replay": begin
        run_partial_replay();
        minimum_pdus = 1;
      end
      "mbist": run_mbist();
      "registers": run_registers();
      "mixed": begin
        run_mixed();
        minimum_pdus = 20;
      end
      "arbitration": begin
        run_arbitration();
        minimum_pdus = 1;
      end
      "data_ack": run_data_ack();
      "data_ack_conn": run_data_ack_conn();
      "mbist_gap": begin
        run_mbist_gap();
        minimum_pdus = 0;
      end
      "data_ack_ttt": run_data_ack_ttt();
      "marker_conn_write": begin
        run_marker_conn_write();
        minimum_pdus = 2;
      end
      "task_reuse": begin
        run_task_reuse();
        minimum_pdus = 2;
      end
      "replay_after_chunk": run_replay_after_chunk();
      "queued_replay_end": run_queued_replay_end();
      "chunk_gap": begin
        run_chunk_gap();
        minimum_pdus = 2;
      end
      "header_record_wait": run_header_record_wait();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // The sign-off bench allows 12 runs, so there the arbitration, DataACK
    // and task index cases follow another run in the same simulation, one or
    // more in turn (+then=arbitration,task_reuse, +then=data_ack,data_ack_conn)
    if ($value$plusargs("then=%s", then_name)) begin
      string names[$];
      int from;
      from = 0;
      for (int i = 0; i <= then_name.len(); i++) begin
        if (i == then_name.len() || then_name[i] == ",") begin
          names.push_back(then_name.substr(from, i - 1));
          from = i + 1;
        end
      end
      foreach (names[i]) begin
        set_enable(0);
        core_cycles(20);
        core_reset_lost();
        case (names[i])
          "arbitration": run_arbitration();
          "data_ack": run_data_ack();
          "data_ack_conn": run_data_ack_conn();
          "mbist_gap": run_mbist_gap();
          "data_ack_ttt": run_data_ack_ttt();
          "marker_conn_write": run_marker_conn_write();
          "task_reuse": run_task_reuse();
          "replay_after_chunk": run_replay_after_chunk();
          "queued_replay_end": run_queued_replay_end();
          "chunk_gap": run_chunk_gap();
          "replay_start_meet": run_replay_start_meet();
          "header_record_wait": run_header_record_wait();
          default: fail($sformatf("unknown test %s", names[i]));
        endcase
        if (errors != 0)
          break;
      end
    end
    core_cycles(20);
    $display("checked %0d PDUs, %0d replays (%0d partial), %0d words, %0d bytes in %0d core cycles", pdus_checked,
             replays_checked, partial_replays_checked, words_checked, bytes_checked, cycle);
    $display("BHS byte 1: C0 on %0d PDUs, 80 on %0d, 00 on %0d, %0d last PDUs loaded during a DATA_ACK or DATA_ACK_EN write",
             flags_acked, flags_final, flags_plain, flags_either);
    if (pdus_checked < minimum_pdus)
      fail($sformatf("only %0d PDUs checked", pdus_checked));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
