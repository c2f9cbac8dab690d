// Framer: live and replay items into chunks on the TCP stream, with markers.
// Live beats get their marker positions as they are accepted, from a count of
// the bytes to each connection's next marker, and wait in a two-entry queue.
// One item at a time is taken from that queue or from the replay head, and its
// lanes, the lane held back from the previous item and any marker lanes are
// packed in pairs into the output register. The source changes only between
// chunks, and a replay goes first, also while its first item is still on the
// way from the retransmit controller. For each connection it also counts the
// payload bytes of the PDU in progress, which a partial replay of that PDU
// takes as its length when its header chunk starts.
module rg_frm
  import ragwort_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_sync_n,
  input  logic                scan_en,
  input  logic                run,
  input  logic                mb_clear,

  // Configuration
  input  logic [15:0]         cfg_marker_int,
  input  logic [NUM_CONN-1:0] cfg_mk_en,
  input  logic [NUM_CONN-1:0] cfg_conn_write,

  // Live lane stream
  input  logic                lv_valid,
  output logic                lv_ready,
  input  logic [63:0]         lv_data,
  input  logic [2:0]          lv_kind,
  input  logic                lv_half,
  input  logic [CONN_W-1:0]   lv_conn,
  input  logic [SLOT_W-1:0]   lv_slot,
  input  logic                lv_pdu_first,
  input  logic                lv_pdu_last,
  input  logic                lv_chunk_last,
  input  logic [LEN_W-1:0]    lv_left,

  // Record tap
  output logic                rec_mark_on,
  output logic [15:0]         rec_mark_left,
  output logic [15:0]         rec_mark_interval,
  input  logic                rec_room,

  // Replay items
  input  logic                rep_valid,
  input  logic                rep_bank,
  input  logic                rep_swap,
  input  logic                rep_half,
  input  logic                rep_mark_lane0,
  input  logic                rep_mark_lane1,
  input  logic [LEN_W-1:0]    rep_pointer,
  input  logic                rep_chunk_last,
  input  logic                rep_pdu_first,
  input  logic                rep_pdu_last,
  input  logic [63:0]         rep_data,
  input  logic                rep_bank_ready,
  input  logic [CONN_W-1:0]   rep_conn,
  input  logic [SLOT_W-1:0]   rep_slot,
  input  logic                rep_partial,
  input  logic                rep_pending,
  output logic                rep_take,
  output logic                rep_last_sent,
  output logic                rep_chunk_start,
  output logic                rep_open,
  output logic [LEN_W-1:0]    rep_sent,
  input  logic [63:0]         rb_rdata,

  // TCP engine stream
  output logic                tcp_tvalid,
  input  logic                tcp_tready,
  output logic [63:0]         tcp_tdata,
  output logic [7:0]          tcp_tkeep,
  output logic                tcp_tlast,
  output logic [CONN_W-1:0]   tcp_tid,
  output logic [7:0]          tcp_tuser,

  // Events
  output logic                ev_pdu_start,
  output logic                ev_pdu_done,
  output logic [SLOT_W-1:0]   ev_pdu_slot
);

  typedef struct packed {
    logic [63:0]       data;
    logic              half;
    logic              mark_lane0;
    logic              mark_lane1;
    logic [LEN_W-1:0]  pointer;
    logic [CONN_W-1:0] conn;
    logic [SLOT_W-1:0] slot;
    logic              payload;
    logic              pdu_first;
    logic              pdu_last;
    logic              chunk_last;
  } live_item_t;

  // Lane codes of the packing sequence
  localparam logic [1:0] LANE_HELD = 2'd0;
  localparam logic [1:0] LANE_MARK = 2'd1;
  localparam logic [1:0] LANE_LOW = 2'd2;
  localparam logic [1:0] LANE_HIGH = 2'd3;

  logic [15:0] interval;

  // An interval below 8 would put two markers on one item, so it runs as 8.
  assign interval = (cfg_marker_int < 16'd8) ? 16'd8 : cfg_marker_int;

  // Per-connection marker state
  logic [NUM_CONN-1:0][15:0] mark_left;
  logic [NUM_CONN-1:0]       mark_on;
  logic [NUM_CONN-1:0]       mark_restart;
  logic [NUM_CONN-1:0]       mark_load;
  logic [NUM_CONN-1:0]       mark_clk;
  logic                      live_push;
  logic [15:0]               conn_left;
  logic                      conn_restart;
  logic [15:0]               live_left;
  logic                      live_on;
  logic [LEN_W-1:0]          live_rest;
  logic                      live_mark_lane0;
  logic                      live_mark_lane1;
  logic [LEN_W-1:0]          live_pointer;
  logic [15:0]               live_left_next;

  assign live_push = lv_valid & lv_ready;

  always_comb begin
    conn_left = '0;
    conn_restart = 1'b0;
    live_on = 1'b0;
    for (int conn = 0; conn < NUM_CONN; conn++) begin
      if (lv_conn == CONN_W'(conn)) begin
        conn_left = mark_left[conn];
        conn_restart = mark_restart[conn];
        live_on = lv_pdu_first ? cfg_mk_en[conn] : mark_on[conn];
      end
    end
  end

  // A CONN_CFG write restarts the count at the first byte of the
  // connection's next PDU, not at once. Record word 7 stores the count at
  // that byte, and a replay rebuilds every marker of the PDU from it.
  assign live_left = (lv_pdu_first & conn_restart) ? interval : conn_left;

  assign live_rest = lv_left + (lv_half ? LEN_W'(4) : LEN_W'(8));

  rg_marker u_live_marker (
    .on         (live_on),
    .left       (live_left),
    .interval   (interval),
    .half       (lv_half),
    .first      (lv_pdu_first),
    .rest       (live_rest),
    .mark_lane0 (live_mark_lane0),
    .mark_lane1 (live_mark_lane1),
    .pointer    (live_pointer),
    .left_next  (live_left_next)
  );

  for (genvar conn = 0; conn < NUM_CONN; conn++) begin : g_mark
    logic header;
    logic pending;

    assign header = live_push & lv_pdu_first & (lv_conn == CONN_W'(conn));
    assign mark_restart[conn] = pending | cfg_conn_write[conn];
    assign mark_load[conn] = mb_clear | (live_push & (lv_conn == CONN_W'(conn)));

    // Restart waiting for the next PDU
    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
      if (!rst_core_sync_n) begin
        pending <= 1'b0;
      end else if (mb_clear) begin
        pending <= 1'b0;
      end else begin
        pending <= mark_restart[conn] & ~header;
      end
    end

    // Open during reset, as the count resets to a non-zero value
    rg_clock_gate u_gate (
      .clk     (clk_core),
      .en      (mark_load[conn] | ~rst_core_sync_n),
      .scan_en (scan_en),
      .gclk    (mark_clk[conn])
    );

    // A restart takes the interval in force then; later MARKER_INT writes
    // apply from the next marker.
    logic [15:0] left;
    logic        on;

    always_ff @(posedge mark_clk[conn] or negedge rst_core_sync_n) begin
      if (!rst_core_sync_n) begin
        left <= 16'h2000;
        on <= 1'b0;
      end else if (mb_clear) begin
        left <= interval;
        on <= 1'b0;
      end else begin
        left <= live_left_next;
        on <= live_on;
      end
    end

    assign mark_left[conn] = left;
    assign mark_on[conn] = on;
  end

  assign rec_mark_on = live_on;
  assign rec_mark_left = live_left;
  assign rec_mark_interval = interval;

  // Live queue
  live_item_t live_in;
  live_item_t live_head;
  live_item_t live_next;
  logic [1:0] live_count;
  logic [1:0] live_count_next;
  logic       live_take;
  logic       head_load;
  logic       next_load;
  logic       head_clk;
  logic       next_clk;

  assign live_in = {lv_data, lv_half, live_mark_lane0, live_mark_lane1, live_pointer, lv_conn, lv_slot,
                    lv_kind == KIND_DATA, lv_pdu_first, lv_pdu_last, lv_chunk_last};

  assign live_count_next = live_count + {1'b0, live_push} - {1'b0, live_take};
  assign head_load = (live_push & (live_count == 2'd0)) | (live_take & (live_count == 2'd2 | live_push));
  assign next_load = live_push & ((live_count == 2'd1 & ~live_take) | (live_count == 2'd2 & live_take));

  rg_clock_gate u_head_gate (
    .clk     (clk_core),
    .en      (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  rg_clock_gate u_next_gate (
    .clk     (clk_core),
    .en      (next_load),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge head_clk) begin
    live_head <= (live_count == 2'd2) ? live_next : live_in;
  end

  always_ff @(posedge next_clk) begin
    live_next <= live_in;
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      live_count <= '0;
      lv_ready <= 1'b0;
    end else if (mb_clear) begin
      live_count <= '0;
      lv_ready <= 1'b0;
    end else begin
      live_count <= live_count_next;
      lv_ready <= run & (live_count_next != 2'd2) & rec_room;
    end
  end

  // Current item
  logic             chunk_active;
  logic             chunk_replay;
  logic             from_replay;
  logic             item_valid;
  logic             item_half;
  logic             item_mark_lane0;
  logic             item_mark_lane1;
  logic [LEN_W-1:0] item_pointer;
  logic             item_chunk_last;
  logic             item_pdu_first;
  logic             item_pdu_last;
  logic [CONN_W-1:0] item_conn;
  logic [SLOT_W-1:0] item_slot;
  logic [31:0]      item_low;
  logic [31:0]      item_high;
  logic [31:0]      marker;

  assign from_replay = chunk_active ? chunk_replay : rep_valid;

  always_comb begin
    if (from_replay) begin
      item_valid = rep_valid & (~rep_bank | rep_bank_ready);
      item_half = rep_half;
      item_mark_lane0 = rep_mark_lane0;
      item_mark_lane1 = rep_mark_lane1;
      item_pointer = rep_pointer;
      item_chunk_last = rep_chunk_last;
      item_pdu_first = rep_pdu_first;
      item_pdu_last = rep_pdu_last;
      item_conn = rep_conn;
      item_slot = rep_slot;
    end else begin
      item_valid = (live_count != 2'd0) & (chunk_active | ~rep_pending);
      item_half = live_head.half;
      item_mark_lane0 = live_head.mark_lane0;
      item_mark_lane1 = live_head.mark_lane1;
      item_pointer = live_head.pointer;
      item_chunk_last = live_head.chunk_last;
      item_pdu_first = live_head.pdu_first;
      item_pdu_last = live_head.pdu_last;
      item_conn = live_head.conn;
      item_slot = live_head.slot;
    end
  end

  // Item data
  always_comb begin
    if (!from_replay) begin
      item_low = live_head.data[31:0];
      item_high = live_head.data[63:32];
    end else if (!rep_bank) begin
      item_low = rep_data[31:0];
      item_high = rep_data[63:32];
    end else begin
      item_low = rep_swap ? rb_rdata[63:32] : rb_rdata[31:0];
      item_high = rb_rdata[63:32];
    end
  end

  // Both copies of the pointer are big-endian.
  assign marker = {item_pointer[7:0], 2'b00, item_pointer[13:8], 16'h0000};

  // Packing sequence of the item: held lane, marker, low lane, marker, high lane
  logic       held;
  logic [31:0] held_data;
  logic [1:0] step;
  logic [2:0] low_position;
  logic [2:0] high_position;
  logic [2:0] length;
  logic [2:0] remaining;
  logic [2:0] position_a;
  logic [2:0] position_b;
  logic [1:0] lane_a;
  logic [1:0] lane_b;
  logic       emit_pair;
  logic       emit_half;
  logic       emit;
  logic       hold;
  logic       finish;
  logic       advance;
  logic       out_free;
  logic       skid_valid;

  assign low_position = {2'b00, held} + (item_mark_lane0 ? 3'd2 : 3'd0);
  assign high_position = low_position + (item_mark_lane1 ? 3'd3 : 3'd1);
  assign length = item_half ? low_position + 3'd1 : high_position + 3'd1;
  assign position_a = {step, 1'b0};
  assign position_b = {step, 1'b1};
  assign remaining = length - position_a;

  always_comb begin
    if (held && position_a == 3'd0) begin
      lane_a = LANE_HELD;
    end else if (position_a == low_position) begin
      lane_a = LANE_LOW;
    end else if (!item_half && position_a == high_position) begin
      lane_a = LANE_HIGH;
    end else begin
      lane_a = LANE_MARK;
    end

    if (position_b == low_position) begin
      lane_b = LANE_LOW;
    end else if (!item_half && position_b == high_position) begin
      lane_b = LANE_HIGH;
    end else begin
      lane_b = LANE_MARK;
    end
  end

  // One lane left over is held for the next item unless the chunk ends here.
  assign emit_pair = remaining >= 3'd2;
  assign emit_half = remaining == 3'd1 && item_chunk_last;
  assign emit = emit_pair | emit_half;
  assign hold = ~item_chunk_last & (remaining == 3'd1 | remaining == 3'd3);
  assign finish = remaining <= 3'd2 | hold;
  // Inside a chunk the framer writes a word whenever the skid entry is empty,
  // so tcp_tready reaches only the output register and the skid entry, not
  // the item logic. A new chunk starts only on an empty output register, so
  // that a replay arriving while the last word of a chunk is held still goes
  // first. This holds for a first item that only fills the held lane too,
  // since taking it opens the chunk and would let its first word into the
  // skid entry behind the held word.
  assign out_free = ~skid_valid & (chunk_active | ~tcp_tvalid);
  assign advance = run & item_valid & (out_free | (~emit & chunk_active));

  assign live_take = advance & finish & ~from_replay;
  assign rep_take = advance & finish & from_replay;
  assign rep_chunk_start = advance & emit & from_replay & ~chunk_active;

  // Output word
  logic [31:0] word_low;
  logic [31:0] word_high;
  logic        word_bhs_start;

  always_comb begin
    case (lane_a)
      LANE_HELD: word_low = held_data;
      LANE_LOW:  word_low = item_low;
      LANE_HIGH: word_low = item_high;
      default:   word_low = marker;
    endcase

    if (!emit_pair) begin
      word_high = '0;
    end else begin
      case (lane_b)
        LANE_LOW:  word_high = item_low;
        LANE_HIGH: word_high = item_high;
        default:   word_high = marker;
      endcase
    end
  end

  assign word_bhs_start = item_pdu_first & (lane_a == LANE_LOW | (emit_pair & lane_b == LANE_LOW));

  // Executor state
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      chunk_active <= 1'b0;
      chunk_replay <= 1'b0;
      held <= 1'b0;
      step <= '0;
    end else if (mb_clear) begin
      chunk_active <= 1'b0;
      chunk_replay <= 1'b0;
      held <= 1'b0;
      step <= '0;
    end else if (advance) begin
      chunk_active <= ~(finish & item_chunk_last);
      chunk_replay <= from_replay;
      if (finish) begin
        held <= hold;
        step <= '0;
      end else begin
        step <= step + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance && finish && hold) begin
      held_data <= item_half ? item_low : item_high;
    end
  end

  // Live progress per connection
  // Counted in lanes when an item is taken into the output register. A replay
  // header chunk starts only between chunks, when every taken word has also
  // been transferred, so there the count is what the TCP engine has received.
  logic [NUM_CONN-1:0]              sent_open;
  logic [NUM_CONN-1:0][LEN_W-3:0]   sent_lanes;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      sent_open <= '0;
    end else if (mb_clear) begin
      sent_open <= '0;
    end else if (live_take) begin
      for (int conn = 0; conn < NUM_CONN; conn++) begin
        if (live_head.conn == CONN_W'(conn)) begin
          sent_open[conn] <= ~live_head.pdu_last & (live_head.pdu_first | sent_open[conn]);
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (live_take) begin
      for (int conn = 0; conn < NUM_CONN; conn++) begin
        if (live_head.conn == CONN_W'(conn)) begin
          if (live_head.pdu_first) begin
            sent_lanes[conn] <= '0;
          end else if (live_head.payload) begin
            sent_lanes[conn] <= sent_lanes[conn] + (live_head.half ? (LEN_W-2)'(1) : (LEN_W-2)'(2));
          end
        end
      end
    end
  end

  // Progress of the replayed PDU's connection
  always_comb begin
    rep_open = 1'b0;
    rep_sent = '0;
    for (int conn = 0; conn < NUM_CONN; conn++) begin
      if (rep_conn == CONN_W'(conn)) begin
        rep_open = sent_open[conn];
        rep_sent = {sent_lanes[conn], 2'b00};
      end
    end
  end

  // Output register and skid entry
  // A word written while the output register is held goes to the skid entry,
  // which the output register takes first once the TCP engine is ready. While
  // the block is disabled the skid entry keeps its word, so nothing new is
  // offered once the output register's word has been taken.
  logic        word_valid;
  logic        out_move;
  logic        skid_take;
  logic [63:0] word_data;
  logic [7:0]  word_keep;
  logic        word_last;
  logic [7:0]  word_user;
  logic        word_live_first;
  logic        word_pdu_last;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;
  logic [CONN_W-1:0] skid_tid;
  logic [7:0]  skid_user;
  logic        skid_live_first;
  logic        skid_pdu_last;
  logic        out_live_first;
  logic        out_pdu_last;

  assign word_valid = advance & emit;
  assign out_move = ~tcp_tvalid | tcp_tready;
  assign skid_take = out_move & skid_valid & run;
  assign word_data = {word_high, word_low};
  assign word_keep = emit_pair ? 8'hFF : 8'h0F;
  assign word_last = finish & item_chunk_last;
  // A partial replay does not hold the PDU's last byte.
  assign word_user = {item_pdu_last & finish & ~(from_replay & rep_partial), word_bhs_start, from_replay, item_slot};
  assign word_live_first = ~from_replay & item_pdu_first & (step == 2'd0);
  assign word_pdu_last = item_pdu_last & finish;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      tcp_tvalid <= 1'b0;
      tcp_tkeep <= '0;
      tcp_tlast <= 1'b0;
      tcp_tid <= '0;
      tcp_tuser <= '0;
      out_live_first <= 1'b0;
      out_pdu_last <= 1'b0;
      skid_valid <= 1'b0;
      ev_pdu_start <= 1'b0;
      ev_pdu_done <= 1'b0;
      ev_pdu_slot <= '0;
      rep_last_sent <= 1'b0;
    end else if (mb_clear) begin
      tcp_tvalid <= 1'b0;
      out_live_first <= 1'b0;
      out_pdu_last <= 1'b0;
      skid_valid <= 1'b0;
      ev_pdu_start <= 1'b0;
      ev_pdu_done <= 1'b0;
      rep_last_sent <= 1'b0;
    end else begin
      ev_pdu_start <= tcp_tvalid & tcp_tready & out_live_first;
      ev_pdu_done <= tcp_tvalid & tcp_tready & out_pdu_last & ~tcp_tuser[5];
      ev_pdu_slot <= tcp_tuser[SLOT_W-1:0];
      rep_last_sent <= tcp_tvalid & tcp_tready & out_pdu_last & tcp_tuser[5];
      skid_valid <= (skid_valid & ~skid_take) | (word_valid & ~out_move);
      if (out_move) begin
        tcp_tvalid <= skid_take | word_valid;
        out_live_first <= skid_take ? skid_live_first : word_valid & word_live_first;
        out_pdu_last <= skid_take ? skid_pdu_last : word_valid & word_pdu_last;
        if (skid_take) begin
          tcp_tkeep <= skid_keep;
          tcp_tlast <= skid_last;
          tcp_tid <= skid_tid;
          tcp_tuser <= skid_user;
        end else if (word_valid) begin
          tcp_tkeep <= word_keep;
          tcp_tlast <= word_last;
          tcp_tid <= item_conn;
          tcp_tuser <= word_user;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (skid_take) begin
      tcp_tdata <= skid_data;
    end else if (out_move && word_valid) begin
      tcp_tdata <= word_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (word_valid && !out_move) begin
      skid_data <= word_data;
      skid_keep <= word_keep;
      skid_last <= word_last;
      skid_tid <= item_conn;
      skid_user <= word_user;
      skid_live_first <= word_live_first;
      skid_pdu_last <= word_pdu_last;
    end
  end

  // Rules of the item streams
  assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    !(item_valid && item_mark_lane0 && item_mark_lane1));
  assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    !(item_valid && item_pdu_last && !item_chunk_last));
  assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    !(live_push && live_count == 2'd2));
  assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    !(word_valid && skid_valid));

endmodule
