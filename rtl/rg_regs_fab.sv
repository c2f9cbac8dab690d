// AHB-Lite slave on the fabric clock and the fabric half of the register handshake.
// FAB_STATUS and error responses are answered here, without a trip to the core. A core
// register access holds its address, write data and write flag in flops, flips
// request_toggle, and waits for the core's acknowledge toggle. The core is taken
// as absent while core_up_seen is low, which ends any access to it with ERROR.
// An address phase that comes while the slave is still in reset is held in
// registers without reset and served, with wait states, once the reset is over.
module rg_regs_fab
  import ragwort_pkg::*;
(
  input  logic        clk_fab,
  input  logic        rst_fab_sync_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  output logic        request_toggle,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [31:0] request_wdata,
  output logic        core_up_seen,
  input  logic        core_up,
  input  logic        ack_toggle,
  input  logic [31:0] core_rdata,
  input  logic        irq_pending
);

  // Core accesses wait this many cycles after a fabric reset. An acknowledge
  // that the core sent just before it saw the reset needs up to four cycles to
  // arrive here, and it has to be absorbed before the first new request.
  localparam int SETTLE_CYCLES = 5;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT_ACK,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic [2:0]  settle_q;
  logic        link_known;
  logic        link_settled;
  logic        core_down;
  logic        ack_stage1;
  logic        ack_sync;
  logic        ack_seen_q;
  logic        ack_event;
  logic        core_reset_seen_q;
  logic        core_reset_seen_next;
  logic        status_write_q;
  logic        address_phase;
  logic        early_valid;
  logic        early_waited;
  logic        early_write;
  logic [11:0] early_address;
  logic [2:0]  early_size;
  logic        take_valid;
  logic        take_write;
  logic [11:0] take_address;
  logic [2:0]  take_size;
  logic        ready_q;
  logic        size_ok;
  logic        is_fab_status;
  logic        is_global;
  logic        is_conn;
  logic        is_core;
  logic        issue;
  logic        staged_write;
  logic [6:0]  staged_address;
  logic [31:0] status_word;

  // Core link and acknowledge synchronizers
  // The acknowledge toggle has one stage more than the link, so a toggle that a
  // core reset clears always arrives after the link has been seen low.
  rg_sync u_core_up_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_sync_n),
    .d     (core_up),
    .q     (core_up_seen)
  );

  rg_sync u_ack_sync (
    .clk   (clk_fab),
    .rst_n (1'b1),
    .d     (ack_toggle),
    .q     (ack_stage1)
  );

  always_ff @(posedge clk_fab) begin
    ack_sync <= ack_stage1;
  end

  always_ff @(posedge clk_fab or negedge rst_fab_sync_n) begin
    if (!rst_fab_sync_n) begin
      settle_q <= '0;
      ack_seen_q <= 1'b0;
    end else begin
      if (settle_q != 3'(SETTLE_CYCLES)) begin
        settle_q <= settle_q + 3'd1;
      end
      ack_seen_q <= ack_sync;
    end
  end

  // The link synchronizer holds its reset value for two cycles after a fabric reset
  assign link_known = settle_q >= 3'd2;
  assign link_settled = settle_q == 3'(SETTLE_CYCLES);
  assign core_down = link_known & ~core_up_seen;
  assign ack_event = ack_sync ^ ack_seen_q;

  assign address_phase = ahb_hsel & ahb_hready & (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);

  // Address phase taken during reset
  // These registers have no reset and load whenever the slave is in reset and
  // the bus is ready, so an address phase at the first edge after rst_fab_n
  // rises is kept. Such a phase is served at most two edges after it was
  // taken, so a held phase that has already waited one edge in reset is
  // dropped. That clears a power-up value within two edges of any reset,
  // which a single-slave bus could not do, because there our own wait state
  // holds ahb_hready low.
  always_ff @(posedge clk_fab) begin
    if (ahb_hready) begin
      early_valid <= address_phase & ~rst_fab_sync_n;
      early_waited <= 1'b0;
    end else begin
      early_valid <= early_valid & ~early_waited & ~rst_fab_sync_n;
      early_waited <= 1'b1;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (ahb_hready && !rst_fab_sync_n) begin
      early_write <= ahb_hwrite;
      early_address <= ahb_haddr;
      early_size <= ahb_hsize;
    end
  end

  // The held address phase stands in for the bus at the first edge out of
  // reset, when the bus shows no new one because its data phase still waits.
  assign take_valid = early_valid | address_phase;
  assign take_write = early_valid ? early_write : ahb_hwrite;
  assign take_address = early_valid ? early_address : ahb_haddr;
  assign take_size = early_valid ? early_size : ahb_hsize;

  // Address decode
  assign size_ok = (take_size == 3'd2) & (take_address[1:0] == 2'd0);
  assign is_fab_status = take_address[11:2] == 10'h3FF;
  assign is_global = (take_address[11:8] == 4'h0) & (take_address[7:2] <= 6'd10);
  assign is_conn = (take_address[11:8] == 4'h1) & (take_address[7:4] < 4'(NUM_CONN)) & (take_address[3:2] != 2'd3);
  assign is_core = is_global | is_conn;

  // Transfer state
  assign issue = (state_q == REQUEST) & link_settled & core_up_seen;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE, ERROR_LAST: begin
        state_next = IDLE;
        if (take_valid) begin
          if (!size_ok || !(is_core || is_fab_status)) begin
            state_next = ERROR_FIRST;
          end else if (is_core && core_down) begin
            state_next = ERROR_FIRST;
          end else if (is_core) begin
            state_next = REQUEST;
          end
        end
      end
      REQUEST: begin
        if (core_down) begin
          state_next = ERROR_FIRST;
        end else if (issue) begin
          state_next = WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        if (!core_up_seen) begin
          state_next = ERROR_FIRST;
        end else if (ack_event) begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_fab or negedge rst_fab_sync_n) begin
    if (!rst_fab_sync_n) begin
      state_q <= IDLE;
      ready_q <= 1'b1;
      ahb_hresp <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      state_q <= state_next;
      ready_q <= (state_next == IDLE) | (state_next == ERROR_LAST);
      ahb_hresp <= (state_next == ERROR_FIRST) | (state_next == ERROR_LAST);
      if (issue) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  // Wait states for an address phase held across the reset release
  assign ahb_hreadyout = ready_q & ~early_valid;

  // Held request
  // The held flops load only at the edge that flips the toggle, which never
  // happens in reset, and they have no reset, so neither an address phase seen
  // during a fabric reset nor the reset itself can change a request that the
  // core may still be sampling.
  always_ff @(posedge clk_fab) begin
    if ((state_q == IDLE || state_q == ERROR_LAST) && take_valid && is_core) begin
      staged_write <= take_write;
      staged_address <= take_address[8:2];
    end
  end

  always_ff @(posedge clk_fab) begin
    if (issue) begin
      request_write <= staged_write;
      request_address <= staged_address;
      request_wdata <= ahb_hwdata;
    end
  end

  // FAB_STATUS
  assign core_reset_seen_next = (core_reset_seen_q & ~(status_write_q & ahb_hwdata[0])) | core_down;
  assign status_word = {30'b0, core_down, core_reset_seen_next};

  always_ff @(posedge clk_fab or negedge rst_fab_sync_n) begin
    if (!rst_fab_sync_n) begin
      core_reset_seen_q <= 1'b0;
      status_write_q <= 1'b0;
    end else begin
      core_reset_seen_q <= core_reset_seen_next;
      status_write_q <= (state_q == IDLE || state_q == ERROR_LAST) & take_valid & size_ok
                        & is_fab_status & take_write;
    end
  end

  // Read data
  always_ff @(posedge clk_fab or negedge rst_fab_sync_n) begin
    if (!rst_fab_sync_n) begin
      ahb_hrdata <= '0;
    end else if ((state_q == IDLE || state_q == ERROR_LAST) && take_valid && size_ok && is_fab_status) begin
      ahb_hrdata <= status_word;
    end else if (state_q == WAIT_ACK && core_up_seen && ack_event && !request_write) begin
      ahb_hrdata <= core_rdata;
    end
  end

  // Interrupt
  rg_sync u_irq_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_sync_n),
    .d     (irq_pending),
    .q     (ahb_irq)
  );

endmodule
