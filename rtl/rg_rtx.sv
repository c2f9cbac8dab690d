// Retransmit controller: slot table, replay queue, record writes and replays.
// Live beats are written into their slot's record through a four-entry write
// queue, and a slot is complete once its last record write is in the bank and
// its last byte has been sent. A replay reads record words 7 and 24 first,
// rebuilds BHS words 0 and 1 from them, and hands the framer its items in wire
// order, with marker positions from its own context, while the payload arrives
// on the replay stream. A replay read always has its bank, so a record write
// waits when its bank is being read. A slot whose PDU is still being sent can
// be replayed once its header record is in the bank. Such a replay sends what
// the framer had sent of the PDU when the replay's header chunk started, and
// reads its tuples only after the writes queued before that point.
module rg_rtx
  import ragwort_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_sync_n,
  input  logic                scan_en,
  input  logic                run,
  input  logic                mb_clear,

  // Retransmit requests
  input  logic                rtx_valid,
  output logic                rtx_ready,
  input  logic                rtx_op,
  input  logic [SLOT_W-1:0]   rtx_slot,

  // Slot allocation and status
  output logic                slot_avail,
  output logic [SLOT_W-1:0]   slot_id,
  input  logic                slot_take,
  output logic [NUM_SLOTS-1:0] st_slots_busy,
  output logic                ev_replay_done,
  output logic                ev_replay_drop,
  output logic                ev_replay_stray,

  // Payload fetch request
  output logic                host_replay_req_valid,
  input  logic                host_replay_req_ready,
  output logic [SLOT_W-1:0]   host_replay_req_slot,
  output logic [TASK_W-1:0]   host_replay_req_task,
  output logic [23:0]         host_replay_req_offset,
  output logic [LEN_W-1:0]    host_replay_req_length,

  // Replay payload
  input  logic                rp_valid,
  output logic                rp_ready,
  input  logic [63:0]         rp_data,
  input  logic                rp_last,
  input  logic [SLOT_W-1:0]   rp_tid,

  // Record tap
  input  logic                lv_valid,
  input  logic                lv_ready,
  input  logic [63:0]         lv_data,
  input  logic [2:0]          lv_kind,
  input  logic [4:0]          lv_index,
  input  logic [CONN_W-1:0]   lv_conn,
  input  logic [SLOT_W-1:0]   lv_slot,
  input  logic                lv_pdu_first,
  input  logic                lv_pdu_last,
  input  logic [TASK_W-1:0]   lv_task,
  input  logic [LEN_W-1:0]    lv_dsl,
  input  logic                lv_hd_en,
  input  logic                lv_dd_en,
  input  logic                lv_dif,
  input  logic [23:0]         lv_host_offset,
  input  logic [LEN_W-1:0]    lv_host_length,
  input  logic                rec_mark_on,
  input  logic [15:0]         rec_mark_left,
  input  logic [15:0]         rec_mark_interval,
  output logic                rec_room,
  input  logic                ev_pdu_start,
  input  logic                ev_pdu_done,
  input  logic [SLOT_W-1:0]   ev_pdu_slot,

  // Replay items
  output logic                rep_valid,
  output logic                rep_bank,
  output logic                rep_swap,
  output logic                rep_half,
  output logic                rep_mark_lane0,
  output logic                rep_mark_lane1,
  output logic [LEN_W-1:0]    rep_pointer,
  output logic                rep_chunk_last,
  output logic                rep_pdu_first,
  output logic                rep_pdu_last,
  output logic [63:0]         rep_data,
  output logic                rep_bank_ready,
  output logic [CONN_W-1:0]   rep_conn,
  output logic [SLOT_W-1:0]   rep_slot,
  output logic                rep_partial,
  output logic                rep_pending,
  input  logic                rep_take,
  input  logic                rep_last_sent,
  input  logic                rep_chunk_start,
  input  logic                rep_open,
  input  logic [LEN_W-1:0]    rep_sent,

  // Banks
  output logic [3:0]          rb_rd_bank,
  output logic [3:0]          rb_wr_bank,
  output logic [7:0]          rb_rd_addr,
  output logic [7:0]          rb_wr_addr,
  output logic [63:0]         rb_wr_data,
  output logic [63:0]         rb_wr_mask,
  output logic [3:0]          rb_sel,
  input  logic [63:0]         rb_rdata
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_FETCH_READ,
    PHASE_CONTEXT,
    PHASE_FETCH,
    PHASE_HEADER,
    PHASE_PAYLOAD,
    PHASE_TAIL
  } phase_t;

  typedef enum logic [2:0] {
    READ_NONE,
    READ_HEADER,
    READ_HDIGEST,
    READ_TUPLE,
    READ_DDIGEST
  } read_stage_t;

  typedef enum logic [1:0] {
    MASK_FULL,
    MASK_LOW,
    MASK_HIGH
  } mask_t;

  typedef struct packed {
    logic [63:0]       data;
    mask_t             mask;
    logic [4:0]        word;
    logic [SLOT_W-1:0] slot;
    logic              write;
    logic              header_last;
    logic              last;
  } record_write_t;

  typedef struct packed {
    logic [63:0]      data;
    logic             bank;
    logic             swap;
    logic             half;
    logic             mark_lane0;
    logic             mark_lane1;
    logic [LEN_W-1:0] pointer;
    logic             chunk_last;
    logic             pdu_first;
    logic             pdu_last;
  } replay_item_t;

  // Request register at the east edge
  logic              request_valid;
  logic              request_op;
  logic [SLOT_W-1:0] request_slot;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      rtx_ready <= 1'b0;
      request_valid <= 1'b0;
      request_op <= 1'b0;
      request_slot <= '0;
    end else if (mb_clear) begin
      rtx_ready <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      rtx_ready <= run;
      request_valid <= rtx_valid & rtx_ready;
      if (rtx_valid && rtx_ready) begin
        request_op <= rtx_op;
        request_slot <= rtx_slot;
      end
    end
  end

  // Slot table
  // A slot is started once its header chunk's first word has been transferred
  // and finished once its last byte has. Its header is written once the last
  // header word of its record is in the bank.
  logic [NUM_SLOTS-1:0] busy;
  logic [NUM_SLOTS-1:0] written;
  logic [NUM_SLOTS-1:0] header_written;
  logic [NUM_SLOTS-1:0] started;
  logic [NUM_SLOTS-1:0] finished;
  logic [NUM_SLOTS-1:0] release_pending;
  logic [NUM_SLOTS-1:0] record_done;
  logic [NUM_SLOTS-1:0] complete;
  logic [NUM_SLOTS-1:0] replayable;
  logic [NUM_SLOTS-1:0] startable;
  logic [NUM_SLOTS-1:0] replay_holds;
  logic [NUM_SLOTS-1:0] release_done;

  // A slot with a release waiting is never replayable, so no replay can start
  // in the cycle before it is freed.
  assign record_done = written & finished;
  assign complete = busy & record_done & ~release_pending;
  assign replayable = busy & started & ~release_pending;
  assign startable = complete | (replayable & header_written);
  assign release_done = busy & record_done & release_pending & ~replay_holds;
  assign st_slots_busy = busy;

  // Replay queue, one place per slot, packed from position 0 (the oldest).
  // A pop moves every entry down one place, a removal moves the entries above
  // the removed one, and a new entry goes in just above the last. The places
  // to move are found by comparing each place with a binary index, so no
  // search runs along the queue.
  logic [NUM_SLOTS-1:0]             queue_valid;
  logic [NUM_SLOTS-1:0][SLOT_W-1:0] queue_slot;
  logic [NUM_SLOTS-1:0]             queue_match;
  logic [NUM_SLOTS-1:0]             queue_shift;
  logic                             queue_empty;
  logic [SLOT_W:0]                  queue_count;
  logic [SLOT_W:0]                  append_place;
  logic [SLOT_W-1:0]                match_place;
  logic                             remove_hit;
  logic [NUM_SLOTS-1:0]             queued;

  // Replay engine state
  // A replay ends at the edge at which its last word is transferred, and the
  // engine takes the next replay in the cycle after that edge.
  phase_t            phase;
  logic              replay_active;
  logic              engine_free;
  logic [SLOT_W-1:0] replay_slot;
  logic              replay_end;

  assign replay_active = phase != PHASE_IDLE;
  assign replay_end = rep_last_sent;
  assign engine_free = ~replay_active | replay_end;

  // A running replay keeps its slot until the cycle in which it ends.
  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      replay_holds[slot] = replay_active & ~replay_end & (replay_slot == SLOT_W'(slot));
    end
  end

  // Request decode
  logic request_replay;
  logic request_release;
  logic fast_start;
  logic pop_start;
  logic start;
  logic [SLOT_W-1:0] start_slot;
  logic slot_busy;
  logic slot_record_done;
  logic slot_replayable;
  logic slot_startable;
  logic slot_queued;
  logic free_now;
  logic pending_set;
  logic queue_remove;
  logic replay_drop;
  logic replay_append;

  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      queue_match[slot] = queue_valid[slot] & (queue_slot[slot] == request_slot);
    end
  end

  assign queue_empty = ~queue_valid[0];
  assign request_replay = request_valid & ~request_op;
  assign request_release = request_valid & request_op;

  // The first read of a replay leaves straight from the request register when
  // nothing waits, and the slot check below decides whether it goes on. It
  // yields to a record write waiting for the same bank, and the replay then
  // starts from the queue a cycle later, so a stream of bad requests can never
  // hold a record write back.
  logic head_bank_busy;

  assign fast_start = request_replay & engine_free & queue_empty & run & ~head_bank_busy;
  // A pop waits for a cycle with no removal, so the queue moves by at most
  // one place per cycle. The removal is found from a flag per slot rather
  // than by comparing every place, which keeps the 32 slot compares out of the
  // path to the bank enables and the record clock gates. A release of a
  // queued slot always removes it. The head also waits until its slot's
  // header record is in the bank, because a partly sent PDU's header words
  // may still be on their way.
  assign pop_start = engine_free & queue_valid[0] & run & ~(request_release & queued[request_slot])
                   & startable[queue_slot[0]];
  assign start_slot = pop_start ? queue_slot[0] : request_slot;

  // The started flag of a header chunk whose first word left at the edge
  // that took this request is still on its way, so it is bypassed here.
  assign slot_busy = busy[request_slot];
  assign slot_record_done = record_done[request_slot];
  assign slot_replayable = replayable[request_slot]
                         | (slot_busy & ~release_pending[request_slot] & ev_pdu_start & (ev_pdu_slot == request_slot));
  assign slot_startable = startable[request_slot];
  // A repeat of a replay that starts in this cycle merges with it, since the
  // whole PDU still goes out after the request.
  assign slot_queued = queue_match != '0;

  // A release frees the slot at once when its record is complete and no
  // replay keeps it after this cycle, and otherwise when both hold.
  assign free_now = request_release & slot_busy & slot_record_done & ~replay_holds[request_slot];
  assign pending_set = request_release & slot_busy & ~free_now;
  assign queue_remove = request_release;
  assign replay_drop = request_replay & ~slot_replayable;
  assign replay_append = request_replay & slot_replayable & ~(fast_start & slot_startable) & ~slot_queued;
  assign start = pop_start | (fast_start & slot_startable);

  // Hold on live chunks
  // A replay that can start keeps a live chunk from starting until its first
  // item reaches the item queue, three cycles after it leaves the request
  // register or the queue head. The terms come straight from registers and
  // leave out the bank and header checks, so the hold stays off the start
  // path and may last a cycle longer than needed.
  assign rep_pending = (engine_free & (queue_valid[0] | (request_replay & replayable[request_slot])))
                     | (phase == PHASE_FETCH_READ) | (phase == PHASE_CONTEXT);

  // Queue movement
  assign remove_hit = queue_remove & (queue_match != '0);

  always_comb begin
    match_place = '0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      if (queue_match[slot]) begin
        match_place = match_place | SLOT_W'(slot);
      end
    end
  end

  assign append_place = queue_count - {{SLOT_W{1'b0}}, pop_start | remove_hit};

  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      queue_shift[slot] = pop_start | (remove_hit & (SLOT_W'(slot) >= match_place));
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      queue_valid <= '0;
      queue_count <= '0;
    end else if (mb_clear) begin
      queue_valid <= '0;
      queue_count <= '0;
    end else begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (replay_append && append_place == (SLOT_W+1)'(slot)) begin
          queue_valid[slot] <= 1'b1;
        end else if (queue_shift[slot]) begin
          queue_valid[slot] <= (slot < NUM_SLOTS - 1) ? queue_valid[(slot+1) % NUM_SLOTS] : 1'b0;
        end
      end
      queue_count <= append_place + {{SLOT_W{1'b0}}, replay_append};
    end
  end

  // Queued flag per slot
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      queued <= '0;
    end else if (mb_clear) begin
      queued <= '0;
    end else begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (replay_append && request_slot == SLOT_W'(slot)) begin
          queued[slot] <= 1'b1;
        end else if ((remove_hit && request_slot == SLOT_W'(slot)) || (pop_start && queue_slot[0] == SLOT_W'(slot))) begin
          queued[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      if (replay_append && append_place == (SLOT_W+1)'(slot)) begin
        queue_slot[slot] <= request_slot;
      end else if (queue_shift[slot] && slot < NUM_SLOTS - 1) begin
        queue_slot[slot] <= queue_slot[(slot+1) % NUM_SLOTS];
      end
    end
  end

  // Record write queue
  record_write_t             record_in;
  record_write_t             record_head;
  record_write_t [QUEUE_DEPTH-1:0] record_entry;
  logic [2:0]                record_count;
  logic [2:0]                record_ahead;
  logic [2:0]                record_count_next;
  logic                      record_push;
  logic                      record_pop;
  logic [QUEUE_DEPTH-1:0]    record_load;
  logic [QUEUE_DEPTH-1:0]    record_clk;
  logic [TASK_W-1:0]         info_task;
  logic [23:0]               info_offset;
  logic [LEN_W-1:0]          info_length;
  logic                      info_hd_en;
  logic                      tap;

  assign tap = lv_valid & lv_ready;

  always_ff @(posedge clk_core) begin
    if (tap && lv_pdu_first) begin
      info_task <= lv_task;
      info_offset <= lv_host_offset;
      info_length <= lv_host_length;
      info_hd_en <= lv_hd_en;
    end
  end

  // Words 0 and 1 of the BHS are rebuilt on a replay, so their beats write
  // record words 7 and 24 instead. The next PDU's header can be built while
  // BHS word 5 still waits for the output, so that word takes HD_EN as it
  // stood at word 0.
  always_comb begin
    record_in.slot = lv_slot;
    record_in.last = lv_pdu_last;
    record_in.header_last = (lv_kind == KIND_HDIGEST) | (lv_kind == KIND_BHS & lv_index == 5'd5 & ~info_hd_en);
    record_in.write = 1'b1;
    record_in.mask = MASK_FULL;
    record_in.word = lv_index;
    record_in.data = lv_data;
    case (lv_kind)
      KIND_BHS: begin
        if (lv_index == 5'd0) begin
          record_in.word = 5'(REC_INFO);
          record_in.data = {rec_mark_interval, rec_mark_left, 2'b00, lv_data[15:8], rec_mark_on,
                            lv_dif, lv_dd_en, lv_hd_en, lv_dsl, lv_conn};
        end else if (lv_index == 5'd1) begin
          record_in.word = 5'(REC_FETCH);
          record_in.data = {10'h000, lv_data[15:8], info_length, info_offset, info_task};
        end
      end
      KIND_HDIGEST: begin
        record_in.word = 5'(REC_DIGESTS);
        record_in.mask = MASK_LOW;
        record_in.data = {lv_data[31:0], lv_data[31:0]};
      end
      KIND_DDIGEST: begin
        record_in.word = 5'(REC_DIGESTS);
        record_in.mask = MASK_HIGH;
        record_in.data = {lv_data[31:0], lv_data[31:0]};
      end
      KIND_TUPLE: begin
        record_in.word = 5'(REC_TUPLE0) + {1'b0, lv_index[3:0]};
      end
      default: begin
        record_in.write = 1'b0;
      end
    endcase
  end

  assign record_push = tap & (lv_kind != KIND_DATA | lv_pdu_last);
  assign record_head = record_entry[0];
  assign head_bank_busy = (record_count != 3'd0) & record_head.write & (record_head.slot[1:0] == request_slot[1:0]);
  assign record_count_next = record_count + {2'b00, record_push} - {2'b00, record_pop};
  assign rec_room = record_count_next < 3'(QUEUE_DEPTH);

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_record
    logic move;
    logic fill;

    assign move = record_pop & (3'(entry) < record_count - 3'd1);
    assign fill = record_push & (3'(entry) == record_count - {2'b00, record_pop});
    assign record_load[entry] = move | fill;

    rg_clock_gate u_gate (
      .clk     (clk_core),
      .en      (record_load[entry]),
      .scan_en (scan_en),
      .gclk    (record_clk[entry])
    );

    if (entry < QUEUE_DEPTH - 1) begin : g_move
      always_ff @(posedge record_clk[entry]) begin
        record_entry[entry] <= move ? record_entry[entry+1] : record_in;
      end
    end else begin : g_top
      always_ff @(posedge record_clk[entry]) begin
        record_entry[entry] <= record_in;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      record_count <= '0;
    end else if (mb_clear) begin
      record_count <= '0;
    end else begin
      record_count <= record_count_next;
    end
  end

  // Bank arbitration
  read_stage_t       read_stage;
  logic [4:0]        read_word;
  logic              read_inflight;
  logic              rdata_full;
  logic              sequence_read;
  logic              read_go;
  logic [SLOT_W-1:0] read_slot;
  logic [4:0]        read_address_word;
  logic [3:0]        read_bank;
  logic [3:0]        write_bank;

  // Tuples and the data digest are read only once the record writes queued
  // before the header chunk started are in the bank, as those hold the
  // words that a partly sent PDU has sent.
  logic record_wait;

  assign record_wait = (record_ahead != 3'd0) & (read_stage == READ_TUPLE | read_stage == READ_DDIGEST);
  assign sequence_read = replay_active & (read_stage != READ_NONE) & ~read_inflight & ~rdata_full & ~record_wait;

  always_comb begin
    read_go = 1'b1;
    read_slot = replay_slot;
    read_address_word = read_word;
    if (fast_start || pop_start) begin
      read_slot = start_slot;
      read_address_word = 5'(REC_INFO);
    end else if (phase == PHASE_FETCH_READ) begin
      read_address_word = 5'(REC_FETCH);
    end else if (!sequence_read) begin
      read_go = 1'b0;
    end
  end

  assign read_bank = {3'b000, read_go} << read_slot[1:0];
  assign write_bank = {3'b000, record_count != 3'd0} << record_head.slot[1:0];
  assign record_pop = (write_bank & read_bank) == 4'b0000 && record_count != 3'd0;

  assign rb_rd_bank = read_bank;
  assign rb_rd_addr = {read_slot[SLOT_W-1:2], read_address_word};
  assign rb_wr_bank = record_head.write ? (write_bank & ~read_bank) : 4'b0000;
  assign rb_wr_addr = {record_head.slot[SLOT_W-1:2], record_head.word};
  assign rb_wr_data = record_head.data;

  always_comb begin
    case (record_head.mask)
      MASK_LOW:  rb_wr_mask = {32'h0000_0000, 32'hFFFF_FFFF};
      MASK_HIGH: rb_wr_mask = {32'hFFFF_FFFF, 32'h0000_0000};
      default:   rb_wr_mask = {64{1'b1}};
    endcase
  end

  // Slot table update
  logic [NUM_SLOTS-1:0] busy_next;
  logic [SLOT_W-1:0]    free_slot;
  logic                 free_found;

  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      busy_next[slot] = busy[slot];
      if (slot_take && slot_id == SLOT_W'(slot)) begin
        busy_next[slot] = 1'b1;
      end
      if (release_done[slot] || (free_now && request_slot == SLOT_W'(slot))) begin
        busy_next[slot] = 1'b0;
      end
    end

  end

  // Free slot offer
  // The offer looks at the registered table and this cycle's take only, so a
  // slot freed now is offered one cycle later. The search is two levels of
  // eight-way priority, which keeps it off the release and output paths.
  logic [NUM_SLOTS-1:0] offer_free;
  logic [3:0]           group_free;
  logic [3:0][2:0]      group_first;
  logic [1:0]           group_pick;

  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      offer_free[slot] = ~busy[slot] & ~(slot_take & (slot_id == SLOT_W'(slot)));
    end

    for (int group = 0; group < 4; group++) begin
      group_free[group] = offer_free[group*8 +: 8] != '0;
      group_first[group] = '0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (offer_free[group*8 + bit_index]) begin
          group_first[group] = 3'(bit_index);
        end
      end
    end

    group_pick = '0;
    for (int group = 3; group >= 0; group--) begin
      if (group_free[group]) begin
        group_pick = 2'(group);
      end
    end

    free_found = group_free != '0;
    free_slot = {group_pick, group_first[group_pick]};
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      busy <= '0;
      written <= '0;
      header_written <= '0;
      started <= '0;
      finished <= '0;
      release_pending <= '0;
      slot_avail <= 1'b0;
      slot_id <= '0;
    end else if (mb_clear) begin
      busy <= '0;
      written <= '0;
      header_written <= '0;
      started <= '0;
      finished <= '0;
      release_pending <= '0;
      slot_avail <= 1'b0;
      slot_id <= '0;
    end else begin
      busy <= busy_next;
      slot_avail <= free_found;
      slot_id <= free_slot;
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (slot_take && slot_id == SLOT_W'(slot)) begin
          written[slot] <= 1'b0;
          header_written[slot] <= 1'b0;
          started[slot] <= 1'b0;
          finished[slot] <= 1'b0;
          release_pending[slot] <= 1'b0;
        end else begin
          if (record_pop && record_head.last && record_head.slot == SLOT_W'(slot)) begin
            written[slot] <= 1'b1;
          end
          if (record_pop && record_head.header_last && record_head.slot == SLOT_W'(slot)) begin
            header_written[slot] <= 1'b1;
          end
          if (ev_pdu_start && ev_pdu_slot == SLOT_W'(slot)) begin
            started[slot] <= 1'b1;
          end
          if (ev_pdu_done && ev_pdu_slot == SLOT_W'(slot)) begin
            finished[slot] <= 1'b1;
          end
          if (pending_set && request_slot == SLOT_W'(slot)) begin
            release_pending[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // Replay item queue, two entries, head at entry 0
  replay_item_t item_in;
  replay_item_t item_head;
  replay_item_t item_next;
  logic [1:0]   item_count;
  logic         item_push;
  logic         item_room;
  logic         item_head_load;
  logic         item_next_load;
  logic         item_head_clk;
  logic         item_next_clk;

  assign item_room = item_count != 2'd2;
  assign item_head_load = (item_push & (item_count == 2'd0)) | (rep_take & (item_count == 2'd2 | item_push));
  assign item_next_load = item_push & ((item_count == 2'd1 & ~rep_take) | (item_count == 2'd2 & rep_take));

  rg_clock_gate u_item_head_gate (
    .clk     (clk_core),
    .en      (item_head_load),
    .scan_en (scan_en),
    .gclk    (item_head_clk)
  );

  rg_clock_gate u_item_next_gate (
    .clk     (clk_core),
    .en      (item_next_load),
    .scan_en (scan_en),
    .gclk    (item_next_clk)
  );

  always_ff @(posedge item_head_clk) begin
    item_head <= (item_count == 2'd2) ? item_next : item_in;
  end

  always_ff @(posedge item_next_clk) begin
    item_next <= item_in;
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      item_count <= '0;
    end else if (mb_clear) begin
      item_count <= '0;
    end else begin
      item_count <= item_count + {1'b0, item_push} - {1'b0, rep_take};
    end
  end

  assign rep_valid = item_count != 2'd0;
  assign rep_bank = item_head.bank;
  assign rep_swap = item_head.swap;
  assign rep_half = item_head.half;
  assign rep_mark_lane0 = item_head.mark_lane0;
  assign rep_mark_lane1 = item_head.mark_lane1;
  assign rep_pointer = item_head.pointer;
  assign rep_chunk_last = item_head.chunk_last;
  assign rep_pdu_first = item_head.pdu_first;
  assign rep_pdu_last = item_head.pdu_last;
  assign rep_data = item_head.data;
  assign rep_bank_ready = rdata_full;
  assign rep_slot = replay_slot;

  // Replay context
  logic [CONN_W-1:0] replay_conn;
  logic              replay_hd;
  logic              replay_dd;
  logic              replay_dif;
  logic              replay_on;
  logic [15:0]       replay_left;
  logic [15:0]       replay_interval;
  logic [LEN_W-1:0]  replay_rest;
  logic [2:0]        header_word;
  logic [LEN_W-1:0]  payload_left;
  logic [5:0]        sector_words;
  logic [3:0]        tuple_index;
  logic [4:0]        tuple_total;
  logic              insert_tuple;
  logic              insert_ddigest;
  logic              tuple_chunk_end;
  logic              waiting;
  logic              fetch_started;
  logic              fetch_armed;
  logic              fetch_needed;
  logic              replay_open;
  logic              replay_tuples;
  logic              replay_partial;
  logic              replay_empty;
  logic              payload_done;

  assign rep_partial = replay_partial;

  // Writes ahead of the replay's tuple reads
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      record_ahead <= '0;
    end else if (mb_clear) begin
      record_ahead <= '0;
    end else if (fetch_armed) begin
      record_ahead <= record_count - {2'b00, record_pop};
    end else if (record_pop && record_ahead != 3'd0) begin
      record_ahead <= record_ahead - 3'd1;
    end
  end

  assign rep_conn = replay_conn;

  // Record word 7 and word 24 fields
  logic [LEN_W-1:0] record_dsl;
  logic [LEN_W-1:0] record_pdu_length;
  logic [7:0]       record_byte1;
  logic [7:0]       record_lun;

  assign record_dsl = rb_rdata[17:4];
  assign record_byte1 = rb_rdata[29:22];
  assign record_lun = rb_rdata[53:46];
  assign record_pdu_length = record_dsl + (rb_rdata[18] ? LEN_W'(52) : LEN_W'(48)) + (rb_rdata[19] ? LEN_W'(4) : LEN_W'(0));

  // Next item
  logic             payload_take;
  logic             payload_half;
  logic             payload_host_end;
  logic             payload_sector_end;
  logic             item_half;
  logic             marker_on;
  logic [15:0]      marker_left;
  logic [15:0]      marker_interval;
  logic [LEN_W-1:0] marker_rest;
  logic             marker_lane0;
  logic             marker_lane1;
  logic [LEN_W-1:0] marker_pointer;
  logic [15:0]      marker_left_next;

  assign payload_take = rp_valid & rp_ready & waiting & (rp_tid == replay_slot);
  assign payload_half = payload_left == LEN_W'(4);
  assign payload_host_end = payload_left <= LEN_W'(8);
  assign payload_sector_end = replay_dif & (sector_words == 6'd63);
  // The connection's open PDU is the replayed one exactly when the replayed
  // slot has not finished. A later PDU of the connection cannot have started
  // before the replayed one's finished flag is set, because that PDU's first
  // chunk would still be on the output.
  assign replay_open = rep_open & ~finished[replay_slot];
  assign fetch_needed = ~replay_open | (rep_sent != '0);

  always_comb begin
    item_push = 1'b0;
    item_in = '0;
    case (phase)
      PHASE_CONTEXT: begin
        item_push = 1'b1;
        item_in.pdu_first = 1'b1;
        item_in.data = {record_dsl[7:0], 2'b00, record_dsl[13:8], 24'h000000, 8'h00, record_byte1, OPCODE_DATA_IN};
      end
      PHASE_FETCH: begin
        item_push = 1'b1;
        item_in.data = {48'h0, record_lun, 8'h00};
      end
      PHASE_HEADER: begin
        item_push = item_room;
        item_in.bank = 1'b1;
        item_in.half = header_word == 3'd6;
        item_in.chunk_last = header_word == 3'd6 || (header_word == 3'd5 && !replay_hd);
        item_in.pdu_last = item_in.chunk_last & replay_empty;
      end
      PHASE_PAYLOAD: begin
        if (insert_tuple) begin
          item_push = item_room;
          item_in.bank = 1'b1;
          item_in.pdu_last = payload_done & ~replay_dd;
          item_in.chunk_last = (tuple_chunk_end & ~(payload_done & replay_dd)) | (payload_done & ~replay_dd);
        end else if (insert_ddigest) begin
          item_push = item_room;
          item_in.bank = 1'b1;
          item_in.swap = 1'b1;
          item_in.half = 1'b1;
          item_in.pdu_last = 1'b1;
          item_in.chunk_last = 1'b1;
        end else begin
          item_push = payload_take;
          item_in.data = rp_data;
          item_in.half = payload_half;
          // A partial replay may end inside a sector, with no tuple after it.
          item_in.pdu_last = payload_host_end & ~payload_sector_end & ~replay_dd;
          item_in.chunk_last = (payload_host_end & ~payload_sector_end & ~replay_dd)
                             | (rp_last & ~payload_sector_end & ~(payload_host_end & replay_dd));
        end
      end
      default: begin
      end
    endcase
    item_half = item_in.half;
    item_in.mark_lane0 = marker_lane0;
    item_in.mark_lane1 = marker_lane1;
    item_in.pointer = marker_pointer;
  end

  always_comb begin
    if (phase == PHASE_CONTEXT) begin
      marker_on = rb_rdata[21];
      marker_left = rb_rdata[47:32];
      marker_interval = rb_rdata[63:48];
      marker_rest = record_pdu_length;
    end else begin
      marker_on = replay_on;
      marker_left = replay_left;
      marker_interval = replay_interval;
      marker_rest = replay_rest;
    end
  end

  rg_marker u_replay_marker (
    .on         (marker_on),
    .left       (marker_left),
    .interval   (marker_interval),
    .half       (item_half),
    .first      (phase == PHASE_CONTEXT),
    .rest       (marker_rest),
    .mark_lane0 (marker_lane0),
    .mark_lane1 (marker_lane1),
    .pointer    (marker_pointer),
    .left_next  (marker_left_next)
  );

  // Replay sequencing
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      phase <= PHASE_IDLE;
      replay_slot <= '0;
      rb_sel <= '0;
      replay_conn <= '0;
      replay_hd <= 1'b0;
      replay_dd <= 1'b0;
      replay_dif <= 1'b0;
      replay_tuples <= 1'b0;
      replay_partial <= 1'b0;
      replay_empty <= 1'b0;
      replay_on <= 1'b0;
      header_word <= '0;
      insert_tuple <= 1'b0;
      insert_ddigest <= 1'b0;
      tuple_chunk_end <= 1'b0;
      waiting <= 1'b0;
      fetch_started <= 1'b0;
      fetch_armed <= 1'b0;
      host_replay_req_valid <= 1'b0;
      host_replay_req_slot <= '0;
      host_replay_req_task <= '0;
      host_replay_req_offset <= '0;
      host_replay_req_length <= '0;
      ev_replay_done <= 1'b0;
      ev_replay_drop <= 1'b0;
      ev_replay_stray <= 1'b0;
    end else if (mb_clear) begin
      phase <= PHASE_IDLE;
      replay_partial <= 1'b0;
      replay_empty <= 1'b0;
      insert_tuple <= 1'b0;
      insert_ddigest <= 1'b0;
      waiting <= 1'b0;
      fetch_started <= 1'b0;
      fetch_armed <= 1'b0;
      host_replay_req_valid <= 1'b0;
      ev_replay_done <= 1'b0;
      ev_replay_drop <= 1'b0;
      ev_replay_stray <= 1'b0;
    end else begin
      ev_replay_done <= replay_end;
      ev_replay_drop <= replay_drop;
      ev_replay_stray <= rp_valid & rp_ready & ~payload_take;

      // Payload fetch request, raised in the cycle after the header chunk starts
      fetch_armed <= rep_chunk_start & ~fetch_started;
      if (rep_chunk_start) begin
        fetch_started <= 1'b1;
      end
      if (fetch_armed) begin
        host_replay_req_valid <= fetch_needed;
        waiting <= fetch_needed;
      end else if (host_replay_req_ready) begin
        host_replay_req_valid <= 1'b0;
      end

      // Full or partial, decided a cycle after the header chunk starts. No
      // live word of the connection can leave in between, since the output
      // is busy with the header chunk.
      if (fetch_armed) begin
        replay_partial <= replay_open;
        replay_empty <= replay_open & ~fetch_needed;
        if (replay_open) begin
          host_replay_req_length <= rep_sent;
          replay_dd <= 1'b0;
          replay_tuples <= replay_dif & (rep_sent[13:9] != 5'd0);
        end
      end
      if (payload_take && payload_host_end) begin
        waiting <= 1'b0;
      end

      case (phase)
        PHASE_IDLE, PHASE_TAIL: begin
          if (start) begin
            phase <= PHASE_FETCH_READ;
            replay_slot <= start_slot;
            replay_partial <= 1'b0;
            replay_empty <= 1'b0;
            rb_sel <= 4'b0001 << start_slot[1:0];
            fetch_started <= 1'b0;
          end else if (replay_end) begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_FETCH_READ: begin
          phase <= PHASE_CONTEXT;
        end
        PHASE_CONTEXT: begin
          phase <= PHASE_FETCH;
          replay_conn <= rb_rdata[CONN_W-1:0];
          replay_hd <= rb_rdata[18];
          replay_dd <= rb_rdata[19];
          replay_dif <= rb_rdata[20];
          replay_tuples <= rb_rdata[20];
          replay_on <= rb_rdata[21];
          header_word <= 3'd2;
        end
        PHASE_FETCH: begin
          phase <= PHASE_HEADER;
          host_replay_req_slot <= replay_slot;
          host_replay_req_task <= rb_rdata[7:0];
          host_replay_req_offset <= rb_rdata[31:8];
          host_replay_req_length <= rb_rdata[45:32];
        end
        PHASE_HEADER: begin
          if (item_push) begin
            header_word <= header_word + 3'd1;
            if (item_in.pdu_last) begin
              phase <= PHASE_TAIL;
            end else if (item_in.chunk_last) begin
              phase <= PHASE_PAYLOAD;
            end
          end
        end
        PHASE_PAYLOAD: begin
          if (item_push) begin
            if (insert_tuple) begin
              insert_tuple <= 1'b0;
              insert_ddigest <= payload_done & replay_dd;
            end else if (insert_ddigest) begin
              insert_ddigest <= 1'b0;
            end else begin
              insert_tuple <= payload_sector_end;
              tuple_chunk_end <= rp_last;
              insert_ddigest <= payload_host_end & ~replay_dif & replay_dd;
            end
            if (item_in.pdu_last) begin
              phase <= PHASE_TAIL;
            end
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Context counters
  always_ff @(posedge clk_core) begin
    if (phase == PHASE_CONTEXT) begin
      replay_interval <= rb_rdata[63:48];
    end
    if (item_push) begin
      replay_left <= marker_left_next;
      replay_rest <= marker_rest - (item_half ? LEN_W'(4) : LEN_W'(8));
    end
    if (phase == PHASE_FETCH) begin
      payload_left <= rb_rdata[45:32];
      tuple_total <= rb_rdata[45:41];
      sector_words <= '0;
      tuple_index <= '0;
      payload_done <= 1'b0;
    end else begin
      if (fetch_armed && replay_open) begin
        payload_left <= rep_sent;
        tuple_total <= rep_sent[13:9];
      end else if (payload_take) begin
        payload_left <= payload_left - (payload_half ? LEN_W'(4) : LEN_W'(8));
        sector_words <= sector_words + 6'd1;
        payload_done <= payload_host_end;
      end
      if (phase == PHASE_PAYLOAD && insert_tuple && item_push) begin
        tuple_index <= tuple_index + 4'd1;
      end
    end
  end

  // Bank reads of the replay, in the order the items use them: BHS words 2
  // to 5, the header digest, the tuples, then the data digest. A read is only
  // issued into an empty read-data register, because the output may hold the
  // word there for any number of cycles.
  logic [3:0] tuple_read;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      read_stage <= READ_NONE;
      read_inflight <= 1'b0;
      rdata_full <= 1'b0;
    end else if (mb_clear) begin
      read_stage <= READ_NONE;
      read_inflight <= 1'b0;
      rdata_full <= 1'b0;
    end else begin
      read_inflight <= sequence_read;
      if (read_inflight) begin
        rdata_full <= 1'b1;
      end else if (rep_take && rep_bank) begin
        rdata_full <= 1'b0;
      end

      if (phase == PHASE_CONTEXT) begin
        read_stage <= READ_HEADER;
      end else if (sequence_read) begin
        case (read_stage)
          READ_HEADER: begin
            if (read_word == 5'd5) begin
              read_stage <= read_stage_t'(replay_hd ? READ_HDIGEST : replay_tuples ? READ_TUPLE : replay_dd ? READ_DDIGEST : READ_NONE);
            end
          end
          READ_HDIGEST: begin
            read_stage <= read_stage_t'(replay_tuples ? READ_TUPLE : replay_dd ? READ_DDIGEST : READ_NONE);
          end
          READ_TUPLE: begin
            if ({1'b0, tuple_read} == tuple_total - 5'd1) begin
              read_stage <= read_stage_t'(replay_dd ? READ_DDIGEST : READ_NONE);
            end
          end
          default: begin
            read_stage <= READ_NONE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (phase == PHASE_CONTEXT) begin
      read_word <= 5'd2;
      tuple_read <= '0;
    end else if (sequence_read) begin
      case (read_stage)
        READ_HEADER: begin
          read_word <= (read_word == 5'd5) ? (replay_hd ? 5'(REC_DIGESTS) : replay_tuples ? 5'(REC_TUPLE0) : 5'(REC_DIGESTS)) : read_word + 5'd1;
        end
        READ_HDIGEST: begin
          read_word <= replay_tuples ? 5'(REC_TUPLE0) : 5'(REC_DIGESTS);
        end
        READ_TUPLE: begin
          tuple_read <= tuple_read + 4'd1;
          read_word <= ({1'b0, tuple_read} == tuple_total - 5'd1) ? 5'(REC_DIGESTS) : read_word + 5'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // Payload acceptance: words that no replay waits for are taken and dropped.
  assign rp_ready = run & (~waiting | (phase == PHASE_PAYLOAD & item_room & ~insert_tuple & ~insert_ddigest));

  // Rules of the slot protocol
  take_needs_offer: assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    !(slot_take) || (slot_avail));
  append_has_place: assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    !(replay_append) || (append_place < (SLOT_W+1)'(NUM_SLOTS)));
  queue_packed: assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    queue_valid == NUM_SLOTS'((64'd1 << queue_count) - 64'd1));
  queued_flag: assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    queued[request_slot] == slot_queued);
  queued_replayable: assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    (queued & ~replayable) == '0);
  record_queue_bound: assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    !(record_push) || (record_count != 3'(QUEUE_DEPTH) || record_pop));
  item_queue_bound: assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    !(item_push) || (item_room || rep_take));
  // A replay read that is used never finds a write of its word still queued,
  // and a queued write always belongs to a taken slot. The data digest half
  // of word 6 may be queued while the header digest half is read.
  logic read_used;
  logic read_stale;
  logic write_orphan;

  assign read_used = start | (phase == PHASE_FETCH_READ) | sequence_read;

  always_comb begin
    read_stale = 1'b0;
    write_orphan = 1'b0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (3'(entry) < record_count) begin
        if (record_entry[entry].write && record_entry[entry].slot == read_slot && record_entry[entry].word == read_address_word
            && !(record_entry[entry].mask == MASK_HIGH && read_stage == READ_HDIGEST)) begin
          read_stale = 1'b1;
        end
        if (!busy[record_entry[entry].slot]) begin
          write_orphan = 1'b1;
        end
      end
    end
  end

  // The engine is free again only once every read of the ended replay has
  // been used.
  end_after_reads: assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    !(replay_end) || (phase == PHASE_TAIL && read_stage == READ_NONE && !read_inflight && !rdata_full && item_count == 2'd0));
  replay_reads_written: assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    !(read_used && read_stale));
  writes_of_taken_slots: assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    !write_orphan);
  header_end_after_snapshot: assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    !(phase == PHASE_HEADER && item_push && item_in.chunk_last) || (fetch_started && !fetch_armed));
  tuples_after_snapshot: assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    !(sequence_read && (read_stage == READ_TUPLE || read_stage == READ_DDIGEST)) || (fetch_started && !fetch_armed));
  rebuilt_bhs_word0: assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    !((tap && lv_kind == KIND_BHS && lv_index == 5'd0)) || (lv_data[7:0] == OPCODE_DATA_IN && lv_data[39:16] == 24'h0));

endmodule
