// Gate-level read of the ID register, for scripts/revision_sim.sh
`timescale 1ns/10ps

module revision_tb;

  localparam logic [11:0] REG_ID = 12'h024;
  localparam int WAIT_LIMIT = 100;

  // Inputs, all at known values
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [127:0] cmd_data = '0;
  logic         host_tvalid = 1'b0;
  logic [63:0]  host_tdata = '0;
  logic [7:0]   host_tkeep = 8'hFF;
  logic         host_tlast = 1'b0;
  logic [7:0]   host_tid = '0;
  logic         host_replay_req_ready = 1'b1;
  logic         host_replay_tvalid = 1'b0;
  logic [63:0]  host_replay_tdata = '0;
  logic [7:0]   host_replay_tkeep = 8'hFF;
  logic         host_replay_tlast = 1'b0;
  logic [4:0]   host_replay_tid = '0;
  logic         tcp_tready = 1'b1;
  logic         rtx_valid = 1'b0;
  logic         rtx_op = 1'b0;
  logic [4:0]   rtx_slot = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         data_phase = 1'b0;
  logic         mbist_en = 1'b0;
  logic [6:0]   mbist_sel = '0;
  logic [7:0]   mbist_addr = '0;
  logic         mbist_wen = 1'b0;
  logic         mbist_ren = 1'b0;
  logic [63:0]  mbist_din = '0;
  logic [63:0]  mbist_bm = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;

  // Outputs
  logic         cmd_ready;
  logic         host_tready;
  logic         host_replay_req_valid;
  logic [4:0]   host_replay_req_slot;
  logic [7:0]   host_replay_req_task;
  logic [23:0]  host_replay_req_offset;
  logic [13:0]  host_replay_req_length;
  logic         host_replay_tready;
  logic         tcp_tvalid;
  logic [63:0]  tcp_tdata;
  logic [7:0]   tcp_tkeep;
  logic         tcp_tlast;
  logic [3:0]   tcp_tid;
  logic [7:0]   tcp_tuser;
  logic         rtx_ready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic [63:0]  mbist_dout;
  logic [7:0]   scan_out;

  // The block is the only slave on its bus. HREADY is held high outside the
  // read's data phase, because a netlist starts with unknown address-phase
  // registers and HREADYOUT fed straight back would keep them unknown.
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  ragwort_dis dut (.*);

  // Clocks at their functional periods, the fabric clock offset so that the
  // two domains never share an edge
  always #3.75 clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #10 clk_fab = ~clk_fab;
  end

  task automatic wait_ready(input string phase);
    int waits;
    waits = 0;
    @(posedge clk_fab);
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits > WAIT_LIMIT) begin
        $display("revision_sim: the %s phase did not end in %0d fabric cycles", phase, WAIT_LIMIT);
        $finish;
      end
      @(posedge clk_fab);
    end
  endtask

  initial begin
    // Both resets, released apart and away from any edge
    repeat (8) @(posedge clk_fab);
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    repeat (6) @(posedge clk_core);
    @(posedge clk_fab);
    #1;
    rst_fab_n = 1'b1;

    // The core side answers ERROR for up to ten fabric cycles after its reset
    repeat (30) @(posedge clk_fab);

    // One read of ID
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = REG_ID;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    wait_ready("address");
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    data_phase = 1'b1;
    wait_ready("data");
    data_phase = 1'b0;
    if (ahb_hresp !== 1'b0) begin
      $display("revision_sim: the read of ID at 0x%03h got response %b", REG_ID, ahb_hresp);
    end else begin
      $display("revision_sim: ID 0x%08h", ahb_hrdata);
    end
    $finish;
  end

endmodule
