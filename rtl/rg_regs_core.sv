// Core register file and the core half of the register handshake.
// A flip of the incoming request toggle performs one register access, loads the
// read data for the fabric side and flips ack_toggle. Requests are taken only
// while core_up is set and the fabric side is seen to see it, so a request that
// was sent around a reset of either domain is absorbed and never performed.
module rg_regs_core
  import ragwort_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_sync_n,
  input  logic                          scan_en,

  input  logic                          request_toggle,
  input  logic                          request_write,
  input  logic [6:0]                    request_address,
  input  logic [31:0]                   request_wdata,
  input  logic                          core_up_seen,
  output logic                          core_up,
  output logic                          ack_toggle,
  output logic [31:0]                   core_rdata,
  output logic                          irq_pending,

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

  localparam logic [15:0] BLOCK_CODE = 16'h5244;

  localparam logic [5:0] ADDR_CTRL = 6'd0;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'd1;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'd2;
  localparam logic [5:0] ADDR_MAX_BURST = 6'd3;
  localparam logic [5:0] ADDR_MARKER_INT = 6'd4;
  localparam logic [5:0] ADDR_SLOTS_BUSY = 6'd5;
  localparam logic [5:0] ADDR_PDU_COUNT = 6'd6;
  localparam logic [5:0] ADDR_REPLAY_COUNT = 6'd7;
  localparam logic [5:0] ADDR_DROP_COUNT = 6'd8;
  localparam logic [5:0] ADDR_ID = 6'd9;
  localparam logic [5:0] ADDR_DATA_ACK_EN = 6'd10;

  localparam logic [1:0] CONN_CFG = 2'd0;
  localparam logic [1:0] CONN_EXP_CMDSN = 2'd1;
  localparam logic [1:0] CONN_MAX_CMDSN = 2'd2;

  logic                  fabric_ready;
  logic                  request_stage1;
  logic                  request_sync;
  logic                  request_seen_q;
  logic                  access;
  logic                  write_access;
  logic                  global_write;
  logic                  conn_write;
  logic [CONN_W-1:0]     conn_index;
  logic [5:0]            global_index;
  logic                  enable_q;
  logic                  data_ack_q;
  logic [NUM_CONN-1:0]   data_ack_en_q;
  logic [1:0]            irq_status_q;
  logic [1:0]            irq_enable_q;
  logic [13:0]           marker_int_q;
  logic [31:0]           pdu_count_q;
  logic [31:0]           replay_count_q;
  logic [31:0]           drop_count_q;
  logic [31:0]           read_word;
  logic [NUM_CONN-1:0]   cfg_write;
  logic [NUM_CONN-1:0]   exp_write;
  logic [NUM_CONN-1:0]   max_write;
  logic [15:0]           revision;

  // Revision, major in [15:8] and minor in [7:0]
  rg_revision #(
    .VALUE (16'h0201)
  ) u_revision (
    .value (revision)
  );

  // Fabric link and request synchronizers
  // Neither has a reset, so that both still show the fabric side right after a
  // core reset. The request has one stage more than the link.
  rg_sync u_fabric_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (core_up_seen),
    .q     (fabric_ready)
  );

  rg_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_stage1)
  );

  always_ff @(posedge clk_core) begin
    request_sync <= request_stage1;
  end

  // core_up is set once the fabric side has been seen without it, so every
  // core reset is noticed on the fabric side, however short, before the first
  // request after it can be taken.
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      core_up <= 1'b0;
      request_seen_q <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      core_up <= core_up | ~fabric_ready;
      request_seen_q <= request_sync;
      if (access) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  assign access = (request_sync ^ request_seen_q) & core_up & fabric_ready;

  // Register decode
  assign write_access = access & request_write;
  assign global_write = write_access & ~request_address[6];
  assign conn_write = write_access & request_address[6];
  assign global_index = request_address[5:0];
  assign conn_index = request_address[5:2];

  // Event pulses
  // The pulses come from the far side of the block, so they are registered
  // here before they start the 32-bit counters' carry chains.
  logic pdu_done_q;
  logic replay_done_q;
  logic replay_drop_q;
  logic replay_stray_q;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      pdu_done_q <= 1'b0;
      replay_done_q <= 1'b0;
      replay_drop_q <= 1'b0;
      replay_stray_q <= 1'b0;
    end else begin
      pdu_done_q <= ev_pdu_done;
      replay_done_q <= ev_replay_done;
      replay_drop_q <= ev_replay_drop;
      replay_stray_q <= ev_replay_stray;
    end
  end

  // Counters
  rg_event_counter u_pdu_count (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .event_in        (pdu_done_q),
    .count           (pdu_count_q)
  );

  rg_event_counter u_replay_count (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .event_in        (replay_done_q),
    .count           (replay_count_q)
  );

  rg_event_counter u_drop_count (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .event_in        (replay_drop_q),
    .count           (drop_count_q)
  );

  // Global registers
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      enable_q <= 1'b0;
      data_ack_q <= 1'b0;
      data_ack_en_q <= '0;
      irq_status_q <= '0;
      irq_enable_q <= '0;
      cfg_max_burst <= 24'h04_0000;
      marker_int_q <= 14'h0800;
      irq_pending <= 1'b0;
      run <= 1'b0;
    end else begin
      if (global_write && global_index == ADDR_CTRL) begin
        enable_q <= request_wdata[0];
        data_ack_q <= request_wdata[1];
      end
      if (global_write && global_index == ADDR_IRQ_ENABLE) begin
        irq_enable_q <= request_wdata[1:0];
      end
      if (global_write && global_index == ADDR_MAX_BURST) begin
        cfg_max_burst <= request_wdata[23:0];
      end
      if (global_write && global_index == ADDR_MARKER_INT) begin
        marker_int_q <= request_wdata[15:2];
      end
      if (global_write && global_index == ADDR_DATA_ACK_EN) begin
        data_ack_en_q <= request_wdata[NUM_CONN-1:0];
      end

      // An event in the cycle of a write-1-to-clear still sets its bit
      irq_status_q <= (irq_status_q & ~(global_write && global_index == ADDR_IRQ_STATUS ? request_wdata[1:0] : 2'b00))
                      | {replay_stray_q, replay_drop_q};


      irq_pending <= (irq_status_q & irq_enable_q) != '0;
      run <= enable_q & ~mb_active;
    end
  end

  assign cfg_marker_int = {marker_int_q, 2'b00};
  assign cfg_data_ack = data_ack_q;
  assign cfg_data_ack_en = data_ack_en_q;

  // Per-connection registers, each under its own clock gate
  for (genvar c = 0; c < NUM_CONN; c++) begin : g_conn
    logic        cfg_clock;
    logic        exp_clock;
    logic        max_clock;
    logic [13:0] mrdsl_q;
    logic [2:0]  enables_q;
    logic [31:0] exp_cmdsn_q;
    logic [31:0] max_cmdsn_q;

    assign cfg_write[c] = conn_write & (conn_index == CONN_W'(c)) & (request_address[1:0] == CONN_CFG);
    assign exp_write[c] = conn_write & (conn_index == CONN_W'(c)) & (request_address[1:0] == CONN_EXP_CMDSN);
    assign max_write[c] = conn_write & (conn_index == CONN_W'(c)) & (request_address[1:0] == CONN_MAX_CMDSN);

    // The gate stays open during reset, so the non-zero reset value also
    // loads where a simulation starts with the reset already low.
    rg_clock_gate u_cfg_gate (
      .clk     (clk_core),
      .en      (cfg_write[c] | ~rst_core_sync_n),
      .scan_en (scan_en),
      .gclk    (cfg_clock)
    );

    rg_clock_gate u_exp_gate (
      .clk     (clk_core),
      .en      (exp_write[c]),
      .scan_en (scan_en),
      .gclk    (exp_clock)
    );

    rg_clock_gate u_max_gate (
      .clk     (clk_core),
      .en      (max_write[c]),
      .scan_en (scan_en),
      .gclk    (max_clock)
    );

    always_ff @(posedge cfg_clock or negedge rst_core_sync_n) begin
      if (!rst_core_sync_n) begin
        mrdsl_q <= 14'h2000;
        enables_q <= '0;
      end else begin
        mrdsl_q <= request_wdata[13:0];
        enables_q <= request_wdata[18:16];
      end
    end

    always_ff @(posedge exp_clock or negedge rst_core_sync_n) begin
      if (!rst_core_sync_n) begin
        exp_cmdsn_q <= '0;
      end else begin
        exp_cmdsn_q <= request_wdata;
      end
    end

    always_ff @(posedge max_clock or negedge rst_core_sync_n) begin
      if (!rst_core_sync_n) begin
        max_cmdsn_q <= '0;
      end else begin
        max_cmdsn_q <= request_wdata;
      end
    end

    assign cfg_mrdsl[c] = mrdsl_q;
    assign cfg_hd_en[c] = enables_q[0];
    assign cfg_dd_en[c] = enables_q[1];
    assign cfg_mk_en[c] = enables_q[2];
    assign cfg_exp_cmdsn[c] = exp_cmdsn_q;
    assign cfg_max_cmdsn[c] = max_cmdsn_q;
  end

  // The pulse comes with the new CONN_CFG value, one cycle after the write
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      cfg_conn_write <= '0;
    end else begin
      cfg_conn_write <= cfg_write;
    end
  end

  // Read data
  always_comb begin
    read_word = '0;
    if (request_address[6]) begin
      for (int c = 0; c < NUM_CONN; c++) begin
        if (conn_index == CONN_W'(c)) begin
          case (request_address[1:0])
            CONN_CFG: read_word = {13'b0, cfg_mk_en[c], cfg_dd_en[c], cfg_hd_en[c], 2'b0, cfg_mrdsl[c]};
            CONN_EXP_CMDSN: read_word = cfg_exp_cmdsn[c];
            CONN_MAX_CMDSN: read_word = cfg_max_cmdsn[c];
            default: read_word = '0;
          endcase
        end
      end
    end else begin
      case (global_index)
        ADDR_CTRL: read_word = {30'b0, data_ack_q, enable_q};
        ADDR_IRQ_STATUS: read_word = {30'b0, irq_status_q};
        ADDR_IRQ_ENABLE: read_word = {30'b0, irq_enable_q};
        ADDR_MAX_BURST: read_word = {8'b0, cfg_max_burst};
        ADDR_MARKER_INT: read_word = {16'b0, cfg_marker_int};
        ADDR_SLOTS_BUSY: read_word = st_slots_busy;
        ADDR_PDU_COUNT: read_word = pdu_count_q;
        ADDR_REPLAY_COUNT: read_word = replay_count_q;
        ADDR_DROP_COUNT: read_word = drop_count_q;
        ADDR_ID: read_word = {BLOCK_CODE, revision};
        ADDR_DATA_ACK_EN: read_word = 32'(data_ack_en_q);
        default: read_word = '0;
      endcase
    end
  end

  // Held for the fabric side until the next read
  always_ff @(posedge clk_core) begin
    if (access && !request_write) begin
      core_rdata <= read_word;
    end
  end

endmodule
