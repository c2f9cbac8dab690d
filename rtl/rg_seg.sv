// Segmenter. It stores descriptors in the task context macros and, when a host
// burst starts, reads that task's context and burst state while the previous
// PDU drains, then plans each PDU in a short pipeline and emits it into stage A
// as BHS, digest and tuple placeholders and host words. At a burst end it saves
// the progress in the connection table and the burst state, so the PDU resumes
// when the task's next burst arrives.
module rg_seg
  import ragwort_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_sync_n,
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic                          run,
  input  logic                          mb_clear,

  // Memory test bus
  input  logic                          mb_active_next,
  input  logic                          mb_bist_en,
  input  logic [2:0]                    mb_ctx_men,
  input  logic                          mb_ctx_wen,
  input  logic                          mb_ctx_ren,
  input  logic [7:0]                    mb_ctx_addr,
  input  logic [63:0]                   mb_ctx_din,
  input  logic [63:0]                   mb_ctx_bm,
  output logic [63:0]                   ctx0_rdata,
  output logic [63:0]                   ctx1_rdata,
  output logic [31:0]                   burst_rdata,

  // Configuration
  // MBL is taken in whole words, so its low three bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]                   cfg_max_burst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NUM_CONN-1:0][13:0]     cfg_mrdsl,
  input  logic [NUM_CONN-1:0]           cfg_hd_en,
  input  logic [NUM_CONN-1:0]           cfg_dd_en,

  // Descriptors
  input  logic                          desc_due,
  input  logic                          desc_valid,
  output logic                          sg_fetch,
  output logic                          sg_open,
  output logic [TASK_W-1:0]             sg_open_task,
  output logic                          desc_ready,
  input  logic [127:0]                  desc_data,

  // Host words
  input  logic                          hs_valid,
  output logic                          hs_ready,
  input  logic [63:0]                   hs_data,
  input  logic [7:0]                    hs_keep,
  input  logic                          hs_last,
  input  logic [TASK_W-1:0]             hs_tid,

  // Retransmit slots
  input  logic                          slot_avail,
  input  logic [SLOT_W-1:0]             slot_id,
  output logic                          slot_take,

  // Stage A
  input  logic                          lv_valid,
  input  logic                          lv_ready,
  output logic                          sg_valid,
  output logic [63:0]                   sg_data,
  output logic [2:0]                    sg_kind,
  output logic [4:0]                    sg_index,
  output logic                          sg_half,
  output logic [CONN_W-1:0]             sg_conn,
  output logic [SLOT_W-1:0]             sg_slot,
  output logic                          sg_pdu_first,
  output logic                          sg_pdu_last,
  output logic                          sg_chunk_last,
  output logic [LEN_W-1:0]              sg_left,
  output logic                          sg_load,
  output logic [31:0]                   ck_ref,

  // Current task, for the header and DIF
  output logic [TASK_W-1:0]             tk_task,
  output logic [CONN_W-1:0]             tk_conn,
  output logic                          tk_dif,
  output logic [31:0]                   tk_itt,
  output logic [7:0]                    tk_lun,
  output logic [15:0]                   tk_app,

  // Header builder
  output logic                          hd_load,
  output logic                          pl_final,
  output logic [LEN_W-1:0]              pl_dsl,
  output logic [21:0]                   pl_datasn,
  output logic [24:0]                   pl_offset,
  output logic                          pl_hd,
  output logic                          pl_dd,
  output logic [23:0]                   pl_host_offset,
  output logic [LEN_W-1:0]              pl_host_length,
  output logic [2:0]                    hd_index,
  input  logic [63:0]                   hd_word,

  // Connection table, progress group
  output logic                          cs_we,
  output logic [CONN_W-1:0]             cs_conn,
  output logic                          cs_active,
  output logic [21:0]                   cs_host_off,
  output logic [21:0]                   cs_datasn,
  output logic                          cs_pdu_dd,
  output logic [SLOT_W-1:0]             cs_slot,
  output logic [3:0]                    cs_tuple,
  output logic [CONN_W-1:0]             cs_rd_conn,
  input  logic                          cn_active,
  input  logic [21:0]                   cn_host_off,
  input  logic [21:0]                   cn_datasn,
  input  logic                          cn_pdu_dd,
  input  logic [SLOT_W-1:0]             cn_slot,
  input  logic [3:0]                    cn_tuple
);

  typedef enum logic [1:0] {
    EMIT_IDLE,
    EMIT_PLAN,
    EMIT_HEADER,
    EMIT_DATA
  } emit_state_t;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_WAIT,
    FETCH_HAVE
  } fetch_state_t;

  localparam logic [13:0] SEGMENT_CAP = 14'(MAX_SEGMENT_BYTES);

  // Remainder modulo 65 words (one sector with its tuple), using 64 = -1 mod 65
  function automatic logic [6:0] mod65(input logic [20:0] value);
    logic [9:0] sum;
    sum = 10'd130 + {4'h0, value[5:0]} + {4'h0, value[17:12]} - {4'h0, value[11:6]} - {7'h0, value[20:18]};
    if (sum >= 10'd195) begin
      sum = sum - 10'd195;
    end else if (sum >= 10'd130) begin
      sum = sum - 10'd130;
    end else if (sum >= 10'd65) begin
      sum = sum - 10'd65;
    end
    return sum[6:0];
  endfunction

  emit_state_t  emit_state;
  fetch_state_t fetch_state;

  logic        advance;
  logic        go;
  logic        emit;
  logic        consume;
  logic        load;
  logic        resume;
  logic        fetch_issue;
  logic        burst_write;
  logic        desc_write;

  logic        burst_open;
  logic        closing;
  logic        task_done;
  logic        first_beat;
  logic        tuple_due;
  logic        digest_due;
  logic        pend_pdu_end;
  logic        pend_burst_end;
  logic [2:0]  bhs_index;
  logic [1:0]  plan_wait;

  // Task context
  logic [21:0] tk_len_words;
  logic [21:0] tk_last_word;
  logic        tk_half;
  logic [31:0] tk_ref;
  logic [23:2] desc_length;

  // Progress
  logic [21:0]       host_off;
  logic [21:0]       datasn;
  logic [10:0]       pdu_left;
  logic [20:0]       seq_left;
  logic              pdu_hd;
  logic              pdu_dd;
  logic [SLOT_W-1:0] pdu_slot;
  logic [3:0]        tuple_no;
  logic [LEN_W-1:0]  left;

  // Planner pipeline
  logic [20:0] mbl_words;
  logic [6:0]  mbl_rem;
  logic [20:0] mbl_words_q;
  logic [20:0] mbl_round;
  logic [13:0] mrdsl_selected;
  logic [13:3] mrdsl_capped;
  logic        conn_hd;
  logic        conn_dd;
  logic [21:0] p1_host_left;
  logic [21:0] p1_wire_off;
  logic [16:0] p1_ref_low;
  logic [15:0] p1_ref_high;
  logic [31:0] p2_ref;
  logic [10:0] p1_mrdsl;
  logic [21:0] p2_task_left;
  logic [10:0] p2_mrdsl;
  logic [6:0]  p2_mrdsl_rem;
  logic [20:0] p3_seq;
  logic [10:0] p3_mrdsl;
  logic [20:0] p3_limit;

  // Header planning results
  logic [10:0]       plan_pdu;
  logic              plan_last;
  logic              plan_half;
  logic [10:0]       plan_host_words;
  logic [LEN_W-1:0]  plan_total;
  logic [LEN_W-1:0]  resume_left;

  // Word decode
  logic        word_tuple;
  logic        word_task_last;
  logic        word_pdu_end;
  logic        word_burst_end;
  logic        word_half;
  logic        segment_pdu_end;
  logic        segment_burst_end;
  logic        segment_done;

  // Beat being emitted
  logic [2:0]        beat_kind;
  logic [4:0]        beat_index;
  logic              beat_half;
  logic              beat_pdu_first;
  logic              beat_pdu_last;
  logic              beat_chunk_last;
  logic [LEN_W-1:0]  beat_left;

  // Next control state
  emit_state_t emit_state_next;
  logic        tuple_due_next;
  logic        digest_due_next;
  logic        pend_pdu_end_next;
  logic        pend_burst_end_next;

  assign advance = ~lv_valid | lv_ready;
  assign go = advance & run;

  // Context macros
  assign desc_ready = run;
  assign desc_write = desc_valid & desc_ready;
  assign burst_write = closing & ~task_done;

  // A burst is held while descriptors accepted before it wait, so its own
  // descriptor is stored first.
  assign fetch_issue = (fetch_state == FETCH_IDLE) & ~burst_open & hs_valid & ~desc_due & ~burst_write & run;

  assign sg_fetch = fetch_issue;

  // Task of the burst from its context read to its last word, for the
  // descriptor queue's index check
  assign sg_open = (fetch_state != FETCH_IDLE) | burst_open;

  always_ff @(posedge clk_core) begin
    if (fetch_issue) begin
      sg_open_task <= hs_tid;
    end
  end

  // Functional enable copies
  // The context pair and the burst state macro each get their own copy of
  // mb_active, placed beside them, because one register cannot reach every
  // macro on the die in a cycle. Each copy is a process of its own with keep,
  // since synthesis merges equal registers otherwise.
  logic ctx_off;
  logic burst_off;

  (* keep *)
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      ctx_off <= 1'b0;
    end else begin
      ctx_off <= mb_active_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      burst_off <= 1'b0;
    end else begin
      burst_off <= mb_active_next;
    end
  end

  rg_sram_256x64 u_ctx0 (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .func_off  (ctx_off),
    .men       (desc_write | fetch_issue),
    .wen       (desc_write),
    .ren       (fetch_issue),
    .addr      (desc_write ? desc_data[7:0] : hs_tid),
    .din       (desc_data[63:0]),
    .bm        ({64{1'b1}}),
    .rdata     (ctx0_rdata),
    .bist_en   (mb_bist_en),
    .bist_men  (mb_ctx_men[0]),
    .bist_wen  (mb_ctx_wen),
    .bist_ren  (mb_ctx_ren),
    .bist_addr (mb_ctx_addr),
    .bist_din  (mb_ctx_din),
    .bist_bm   (mb_ctx_bm)
  );

  rg_sram_256x64 u_ctx1 (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .func_off  (ctx_off),
    .men       (desc_write | fetch_issue),
    .wen       (desc_write),
    .ren       (fetch_issue),
    .addr      (desc_write ? desc_data[7:0] : hs_tid),
    .din       (desc_data[127:64]),
    .bm        ({64{1'b1}}),
    .rdata     (ctx1_rdata),
    .bist_en   (mb_bist_en),
    .bist_men  (mb_ctx_men[1]),
    .bist_wen  (mb_ctx_wen),
    .bist_ren  (mb_ctx_ren),
    .bist_addr (mb_ctx_addr),
    .bist_din  (mb_ctx_din),
    .bist_bm   (mb_ctx_bm)
  );

  rg_sram_256x32 u_burst (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .func_off  (burst_off),
    .men       (burst_write | fetch_issue),
    .wen       (burst_write),
    .ren       (fetch_issue),
    .addr      (burst_write ? tk_task : hs_tid),
    .din       ({pdu_left, seq_left}),
    .bm        ({32{1'b1}}),
    .rdata     (burst_rdata),
    .bist_en   (mb_bist_en),
    .bist_men  (mb_ctx_men[2]),
    .bist_wen  (mb_ctx_wen),
    .bist_ren  (mb_ctx_ren),
    .bist_addr (mb_ctx_addr),
    .bist_din  (mb_ctx_din[31:0]),
    .bist_bm   (mb_ctx_bm[31:0])
  );

  // Descriptor fields in the context read-data registers
  assign desc_length = {ctx1_rdata[7:0], ctx0_rdata[63:50]};
  assign cs_rd_conn = ctx0_rdata[11:8];

  // The previous burst must have left stage A before the task registers change,
  // because its first beat still needs ck_ref and tk_app when it enters stage B.
  assign load = (emit_state == EMIT_IDLE) & (fetch_state == FETCH_HAVE) & ~(sg_valid & sg_load);

  // Planner
  // Every stage recomputes each cycle from the progress registers; a plan is
  // used once its inputs have been stable for three cycles (plan_wait).
  assign mbl_words = cfg_max_burst[23:3];
  assign mrdsl_capped = (mrdsl_selected > SEGMENT_CAP) ? SEGMENT_CAP[13:3] : mrdsl_selected[13:3];

  // Configuration of the task's connection
  always_comb begin
    mrdsl_selected = '0;
    conn_hd = 1'b0;
    conn_dd = 1'b0;
    for (int conn = 0; conn < NUM_CONN; conn++) begin
      if (tk_conn == CONN_W'(conn)) begin
        mrdsl_selected = cfg_mrdsl[conn];
        conn_hd = cfg_hd_en[conn];
        conn_dd = cfg_dd_en[conn];
      end
    end
  end
  assign p3_limit = tk_dif ? mbl_round : mbl_words_q;

  always_ff @(posedge clk_core) begin
    mbl_words_q <= mbl_words;
    mbl_rem <= mod65(mbl_words);
    mbl_round <= mbl_words_q - {14'h0, mbl_rem};

    p1_host_left <= tk_len_words - host_off;
    p1_wire_off <= host_off + (tk_dif ? {6'h0, host_off[21:6]} : 22'h0);
    p1_ref_low <= {1'b0, tk_ref[15:0]} + {1'b0, host_off[21:6]};
    p1_ref_high <= tk_ref[31:16];
    p2_ref <= {p1_ref_high + {15'h0, p1_ref_low[16]}, p1_ref_low[15:0]};
    p1_mrdsl <= mrdsl_capped;

    p2_task_left <= p1_host_left + (tk_dif ? {6'h0, p1_host_left[21:6]} : 22'h0);
    p2_mrdsl <= p1_mrdsl;
    p2_mrdsl_rem <= mod65({10'h0, p1_mrdsl});

    if (seq_left != 21'h0) begin
      p3_seq <= seq_left;
    end else if ({1'b0, p3_limit} < p2_task_left) begin
      p3_seq <= p3_limit;
    end else begin
      p3_seq <= p2_task_left[20:0];
    end
    p3_mrdsl <= tk_dif ? (p2_mrdsl - {4'h0, p2_mrdsl_rem}) : p2_mrdsl;
  end

  // PDU cut, from the last planner stage
  assign plan_pdu = ({10'h0, p3_mrdsl} < p3_seq) ? p3_mrdsl : p3_seq[10:0];
  assign plan_last = ({11'h0, plan_pdu} == p2_task_left);
  assign plan_half = plan_last & tk_half;
  assign plan_host_words = tk_dif ? (plan_pdu - {6'h0, plan_pdu[10:6]}) : plan_pdu;

  assign pl_final = ({10'h0, plan_pdu} == p3_seq);
  assign pl_dsl = {plan_pdu, 3'b000} - {11'h0, plan_half, 2'b00};
  assign pl_host_length = {plan_host_words, 3'b000} - {11'h0, plan_half, 2'b00};
  assign pl_datasn = datasn;
  assign pl_offset = {p1_wire_off, 3'b000};
  assign pl_host_offset = {host_off[20:0], 3'b000};
  assign pl_hd = conn_hd;
  assign pl_dd = conn_dd;
  assign plan_total = pl_dsl + 14'd48 + {11'h0, pl_hd, 2'b00} + {11'h0, pl_dd, 2'b00};

  assign hd_load = (emit_state == EMIT_PLAN) & (pdu_left == 11'h0) & (plan_wait == 2'd3);
  // The reference tag takes two stages (p1, p2), so a resume waits two cycles
  assign resume = (emit_state == EMIT_PLAN) & (pdu_left != 11'h0) & plan_wait[1];
  assign resume_left = {pdu_left, 3'b000}
                     - ((tk_half & (p1_host_left == {11'h0, pdu_left})) ? 14'd4 : 14'd0)
                     + (pdu_dd ? 14'd4 : 14'd0);

  // Host word decode
  assign word_tuple = tk_dif & (host_off[5:0] == 6'h3F);
  assign word_task_last = (host_off == tk_last_word);
  assign word_pdu_end = (pdu_left == (word_tuple ? 11'd2 : 11'd1));
  assign word_burst_end = hs_last | word_task_last;
  assign word_half = word_task_last & tk_half;

  // Beat selection
  always_comb begin
    emit = 1'b0;
    consume = 1'b0;
    slot_take = 1'b0;
    beat_kind = KIND_DATA;
    beat_index = 5'h0;
    beat_half = 1'b0;
    beat_pdu_first = 1'b0;
    beat_pdu_last = 1'b0;
    beat_chunk_last = 1'b0;
    case (emit_state)
      EMIT_HEADER: begin
        if (bhs_index == 3'd6) begin
          emit = go;
          beat_kind = KIND_HDIGEST;
          beat_half = 1'b1;
        end else begin
          // No BHS goes out before a slot is free and the PDU's first host word is here
          emit = go & ((bhs_index != 3'd0) | (slot_avail & hs_valid));
          slot_take = emit & (bhs_index == 3'd0);
          beat_kind = KIND_BHS;
          beat_index = {2'b00, bhs_index};
          beat_pdu_first = (bhs_index == 3'd0);
        end
      end
      EMIT_DATA: begin
        if (tuple_due) begin
          emit = go;
          beat_kind = KIND_TUPLE;
          beat_index = {1'b0, tuple_no - 4'd1};
          beat_pdu_last = pend_pdu_end & ~pdu_dd;
          beat_chunk_last = pend_pdu_end ? ~pdu_dd : pend_burst_end;
        end else if (digest_due) begin
          emit = go;
          beat_kind = KIND_DDIGEST;
          beat_half = 1'b1;
          beat_pdu_last = 1'b1;
          beat_chunk_last = 1'b1;
        end else begin
          emit = go & hs_valid;
          consume = emit;
          beat_half = word_half;
          beat_pdu_last = ~word_tuple & word_pdu_end & ~pdu_dd;
          beat_chunk_last = ~word_tuple & (word_pdu_end ? ~pdu_dd : word_burst_end);
        end
      end
      default: begin
      end
    endcase
  end

  assign hs_ready = (emit_state == EMIT_DATA) & ~tuple_due & ~digest_due & go;
  assign beat_left = left - (beat_half ? 14'd4 : 14'd8);
  assign hd_index = bhs_index;

  // The end of a word and its tuple: the PDU, the burst, or neither
  assign segment_pdu_end = tuple_due ? pend_pdu_end : word_pdu_end;
  assign segment_burst_end = tuple_due ? pend_burst_end : word_burst_end;
  assign segment_done = tuple_due | ~word_tuple;

  // Next control state
  always_comb begin
    emit_state_next = emit_state;
    tuple_due_next = tuple_due;
    digest_due_next = digest_due;
    pend_pdu_end_next = pend_pdu_end;
    pend_burst_end_next = pend_burst_end;
    case (emit_state)
      EMIT_IDLE: begin
        if (load) begin
          emit_state_next = EMIT_PLAN;
        end
      end
      EMIT_PLAN: begin
        if (hd_load) begin
          emit_state_next = EMIT_HEADER;
        end else if (resume) begin
          emit_state_next = EMIT_DATA;
        end
      end
      EMIT_HEADER: begin
        if (emit & ((bhs_index == 3'd6) | ((bhs_index == 3'd5) & ~pdu_hd))) begin
          emit_state_next = EMIT_DATA;
        end
      end
      default: begin
        if (emit) begin
          if (digest_due) begin
            digest_due_next = 1'b0;
            emit_state_next = emit_state_t'(pend_burst_end ? EMIT_IDLE : EMIT_PLAN);
          end else begin
            tuple_due_next = ~tuple_due & word_tuple;
            if (~segment_done) begin
              pend_pdu_end_next = word_pdu_end;
              pend_burst_end_next = word_burst_end;
            end else if (segment_pdu_end & pdu_dd) begin
              digest_due_next = 1'b1;
              pend_burst_end_next = segment_burst_end;
            end else if (segment_pdu_end) begin
              emit_state_next = emit_state_t'(segment_burst_end ? EMIT_IDLE : EMIT_PLAN);
            end else if (segment_burst_end) begin
              emit_state_next = EMIT_IDLE;
            end
          end
        end
      end
    endcase
  end

  // Control registers
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      emit_state <= EMIT_IDLE;
      fetch_state <= FETCH_IDLE;
      sg_valid <= 1'b0;
      burst_open <= 1'b0;
      closing <= 1'b0;
      first_beat <= 1'b0;
      tuple_due <= 1'b0;
      digest_due <= 1'b0;
      pend_pdu_end <= 1'b0;
      pend_burst_end <= 1'b0;
      bhs_index <= 3'd0;
      plan_wait <= 2'd0;
    end else if (mb_clear) begin
      emit_state <= EMIT_IDLE;
      fetch_state <= FETCH_IDLE;
      sg_valid <= 1'b0;
      burst_open <= 1'b0;
      closing <= 1'b0;
      first_beat <= 1'b0;
      tuple_due <= 1'b0;
      digest_due <= 1'b0;
      pend_pdu_end <= 1'b0;
      pend_burst_end <= 1'b0;
      bhs_index <= 3'd0;
      plan_wait <= 2'd0;
    end else begin
      emit_state <= emit_state_next;
      tuple_due <= tuple_due_next;
      digest_due <= digest_due_next;
      pend_pdu_end <= pend_pdu_end_next;
      pend_burst_end <= pend_burst_end_next;

      if (advance) begin
        sg_valid <= emit;
      end

      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_issue) begin
            fetch_state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          fetch_state <= FETCH_HAVE;
        end
        default: begin
          if (load) begin
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase

      if (load) begin
        burst_open <= 1'b1;
      end else if (consume & word_burst_end) begin
        burst_open <= 1'b0;
      end
      closing <= consume & word_burst_end;

      if (load) begin
        first_beat <= 1'b1;
      end else if (emit) begin
        first_beat <= 1'b0;
      end

      if (hd_load) begin
        bhs_index <= 3'd0;
      end else if (emit & (emit_state == EMIT_HEADER)) begin
        bhs_index <= ((bhs_index == 3'd5) & pdu_hd) ? 3'd6 : bhs_index + 3'd1;
      end

      if (load | consume | hd_load) begin
        plan_wait <= 2'd0;
      end else if (plan_wait != 2'd3) begin
        plan_wait <= plan_wait + 2'd1;
      end
    end
  end

  // Task and progress registers
  always_ff @(posedge clk_core) begin
    if (load) begin
      tk_task <= ctx0_rdata[7:0];
      tk_conn <= ctx0_rdata[11:8];
      tk_dif <= ctx0_rdata[12];
      tk_itt <= ctx0_rdata[47:16];
      tk_len_words <= {1'b0, desc_length[23:3]} + {21'h0, desc_length[2]};
      tk_last_word <= {1'b0, desc_length[23:3]} - {21'h0, ~desc_length[2]};
      tk_half <= desc_length[2];
      tk_ref <= ctx1_rdata[39:8];
      tk_app <= ctx1_rdata[55:40];
      tk_lun <= ctx1_rdata[63:56];
      task_done <= 1'b0;
      if (cn_active) begin
        host_off <= cn_host_off;
        datasn <= cn_datasn;
        pdu_dd <= cn_pdu_dd;
        pdu_slot <= cn_slot;
        tuple_no <= cn_tuple;
        pdu_left <= burst_rdata[31:21];
        seq_left <= burst_rdata[20:0];
      end else begin
        host_off <= 22'h0;
        datasn <= 22'h0;
        pdu_left <= 11'h0;
        seq_left <= 21'h0;
      end
    end

    if (hd_load) begin
      pdu_left <= plan_pdu;
      seq_left <= p3_seq - {10'h0, plan_pdu};
      datasn <= datasn + 22'd1;
      pdu_hd <= pl_hd;
      pdu_dd <= pl_dd;
      tuple_no <= 4'h0;
      ck_ref <= p2_ref;
    end

    if (resume) begin
      ck_ref <= p2_ref;
    end

    if (hd_load) begin
      left <= plan_total;
    end else if (resume) begin
      left <= resume_left;
    end else if (emit) begin
      left <= beat_left;
    end

    if (slot_take) begin
      pdu_slot <= slot_id;
    end

    if (consume) begin
      host_off <= host_off + 22'd1;
      pdu_left <= pdu_left - (word_tuple ? 11'd2 : 11'd1);
      if (word_tuple) begin
        tuple_no <= tuple_no + 4'd1;
      end
      if (word_task_last) begin
        task_done <= 1'b1;
      end
    end
  end

  // Stage A
  always_ff @(posedge clk_core) begin
    if (advance) begin
      sg_data <= (beat_kind == KIND_BHS) ? hd_word : hs_data;
      sg_kind <= beat_kind;
      sg_index <= beat_index;
      sg_half <= beat_half;
      sg_conn <= tk_conn;
      sg_slot <= slot_take ? slot_id : pdu_slot;
      sg_pdu_first <= beat_pdu_first;
      sg_pdu_last <= beat_pdu_last;
      sg_chunk_last <= beat_chunk_last;
      sg_left <= beat_left;
      sg_load <= first_beat;
    end
  end

  // Progress written back one cycle after the burst's last host word
  assign cs_we = closing;
  assign cs_conn = tk_conn;
  assign cs_active = ~task_done;
  assign cs_host_off = host_off;
  assign cs_datasn = datasn;
  assign cs_pdu_dd = pdu_dd;
  assign cs_slot = pdu_slot;
  assign cs_tuple = tuple_no;

  // Host rules
  assert property (@(posedge clk_core)
    !consume || ((hs_tid == tk_task) && (hs_keep == (word_half ? 8'h0F : 8'hFF))));

  // The table read of a new burst follows the write-back of the previous one
  assert property (@(posedge clk_core)
    !(load && closing));

endmodule
