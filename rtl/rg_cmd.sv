// Command descriptor queue, four entries. A descriptor is written into the
// task context only after every host burst that started at the port before it
// has read its own context, so a task index reused right after the old task's
// last word cannot change the context under that word. Each entry therefore
// counts the bursts that started ahead of it and are still waiting for their
// context read (at most two, one in each place of the host skid buffer).
module rg_cmd (
  input  logic         clk_core,
  input  logic         rst_core_sync_n,
  input  logic         run,
  input  logic         mb_clear,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  input  logic         hs_start,
  input  logic         sg_fetch,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data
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

  assign desc_valid = (count != 3'd0) & (ahead[read_ptr] == 2'd0);
  assign desc_data = entry[read_ptr];

  assert property (@(posedge clk_core)
    !(hs_start && (pending == 2'd2) && !sg_fetch));

endmodule
