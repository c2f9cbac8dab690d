// Command descriptor queue, four entries. A descriptor is written into the
// task context only after every host burst that started at the port before it
// has read its own context, which each entry tracks by counting those bursts
// (at most two, one in each place of the host skid buffer). The head also
// waits while an occupied retransmit slot or the segmenter's open burst holds
// a task with its index, so a fetch request always names the task last stored
// with that index.
module rg_cmd
  import ragwort_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_sync_n,
  input  logic                 run,
  input  logic                 mb_clear,

  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic [127:0]         cmd_data,

  input  logic                 hs_start,
  input  logic                 sg_fetch,
  input  logic                 sg_open,
  input  logic [TASK_W-1:0]    sg_open_task,

  input  logic                 slot_take,
  input  logic [SLOT_W-1:0]    slot_id,
  input  logic [TASK_W-1:0]    tk_task,
  input  logic [NUM_SLOTS-1:0] st_slots_busy,

  output logic                 desc_due,
  output logic                 desc_queued_next,
  output logic                 desc_valid,
  input  logic                 desc_ready,
  output logic [127:0]         desc_data
);

  localparam int DEPTH = 4;

  logic [127:0] entry [DEPTH];
  logic [1:0]   ahead [DEPTH];
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic [1:0]   pending;
  logic [1:0]   pending_next;
  logic         push;
  logic         pop;

  assign push = cmd_valid & cmd_ready;
  assign pop = desc_valid & desc_ready;
  assign count_next = count + {2'b00, push} - {2'b00, pop};
  // Kept apart from count_next, so that the path from cmd_valid to the host
  // buffer's ready stays short
  assign desc_queued_next = push | (count > {2'b00, pop});

  // A burst starting in the same cycle as a descriptor counts as ahead of it
  assign pending_next = pending + {1'b0, hs_start} - {1'b0, sg_fetch};

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      pending <= '0;
      cmd_ready <= 1'b0;
    end else if (mb_clear) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      pending <= '0;
      cmd_ready <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {1'b0, push};
      read_ptr <= read_ptr + {1'b0, pop};
      count <= count_next;
      pending <= pending_next;
      cmd_ready <= run & (count_next < 3'(DEPTH));
    end
  end

  always_ff @(posedge clk_core) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push & (write_ptr == 2'(index))) begin
        ahead[index] <= pending_next;
      end else if (sg_fetch & (ahead[index] != 2'd0)) begin
        ahead[index] <= ahead[index] - 2'd1;
      end
    end
    if (push) begin
      entry[write_ptr] <= cmd_data;
    end
  end

  assign desc_due = (count != 3'd0) & (ahead[read_ptr] == 2'd0);
  assign desc_data = entry[read_ptr];

  // Task index of each slot's PDU
  // The take is registered on its way in, which keeps the segmenter's output
  // handshake out of these enables. The burst that takes a slot stays open
  // for at least the six header beats after the take, so its own compare
  // below covers the two cycles until the table holds the index.
  logic                 take_valid;
  logic [SLOT_W-1:0]    take_slot;
  logic [TASK_W-1:0]    take_task;
  logic [TASK_W-1:0]    slot_task [NUM_SLOTS];
  logic [NUM_SLOTS-1:0] slot_match;
  logic [TASK_W-1:0]    head_task;
  logic                 index_held;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= slot_take;
    end
  end

  always_ff @(posedge clk_core) begin
    take_slot <= slot_id;
    take_task <= tk_task;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      if (take_valid & (take_slot == SLOT_W'(slot))) begin
        slot_task[slot] <= take_task;
      end
    end
  end

  // Index check
  assign head_task = desc_data[TASK_W-1:0];

  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      slot_match[slot] = st_slots_busy[slot] & (slot_task[slot] == head_task);
    end
  end

  assign index_held = (slot_match != '0) | (sg_open & (sg_open_task == head_task));

  // The check is registered, so it is only used for a head that was already
  // due in the cycle before and did not leave. A head is therefore stored at
  // the earliest in its second cycle at the head.
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      desc_valid <= 1'b0;
    end else if (mb_clear) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= desc_due & ~pop & ~index_held;
    end
  end

  assert property (@(posedge clk_core)
    !(hs_start && (pending == 2'd2) && !sg_fetch));

endmodule
