// Four-state reset check of ragwort_dis: no control output may be X or Z after reset
`timescale 1ns/1ps

module xcheck_tb;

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
  logic         ahb_hready = 1'b1;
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

  ragwort_dis dut (.*);

  // Clocks at their functional periods, the fabric clock offset so that
  // the two domains never share an edge
  always #3.75 clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #10 clk_fab = ~clk_fab;
  end

  // Outputs checked, by clock. tcp_tdata is qualified by tcp_tvalid,
  // mbist_dout by the memory test's read timing and ahb_hrdata by a read data
  // phase, so these three are data and may hold X while idle. They are still
  // sampled, and their X samples are counted but not failed.
  localparam int NUM_OUTPUTS = 21;
  localparam int NUM_PHASES = 3;

  string names [0:NUM_OUTPUTS-1] = '{
    "cmd_ready", "host_tready", "host_replay_req_valid", "host_replay_req_slot",
    "host_replay_req_task", "host_replay_req_offset", "host_replay_req_length",
    "host_replay_tready", "tcp_tvalid", "tcp_tkeep", "tcp_tlast", "tcp_tid", "tcp_tuser",
    "rtx_ready", "scan_out", "ahb_hreadyout", "ahb_hresp", "ahb_irq",
    "tcp_tdata", "mbist_dout", "ahb_hrdata"};
  localparam int FIRST_DATA = 18;

  int  phase = 0;
  bit  sampling = 1'b1;
  int  samples [0:1] = '{0, 0};
  int  unknown [0:NUM_OUTPUTS-1][0:NUM_PHASES-1];
  real first_unknown [0:NUM_OUTPUTS-1];
  int  failures = 0;

  initial begin
    foreach (unknown[index, phase_index]) begin
      unknown[index][phase_index] = 0;
    end
  end

  function automatic void judge(input int index, input logic [127:0] value);
    if ($isunknown(value)) begin
      if (unknown[index][0] + unknown[index][1] + unknown[index][2] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index][phase]++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (sampling) begin
      samples[0]++;
      judge(0, cmd_ready);
      judge(1, host_tready);
      judge(2, host_replay_req_valid);
      judge(3, host_replay_req_slot);
      judge(4, host_replay_req_task);
      judge(5, host_replay_req_offset);
      judge(6, host_replay_req_length);
      judge(7, host_replay_tready);
      judge(8, tcp_tvalid);
      judge(9, tcp_tkeep);
      judge(10, tcp_tlast);
      judge(11, tcp_tid);
      judge(12, tcp_tuser);
      judge(13, rtx_ready);
      judge(14, scan_out);
      judge(18, tcp_tdata);
      judge(19, mbist_dout);
    end
  end

  always @(negedge clk_fab) begin
    if (sampling) begin
      samples[1]++;
      judge(15, ahb_hreadyout);
      judge(16, ahb_hresp);
      judge(17, ahb_irq);
      judge(20, ahb_hrdata);
    end
  end

  // One AHB-Lite transfer, inputs changed 1 ns after the fabric edge
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic response);
    int waits;
    @(posedge clk_fab);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    @(posedge clk_fab);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = wdata;
    waits = 0;
    @(posedge clk_fab);
    while (ahb_hreadyout !== 1'b1 && waits < 100) begin
      waits++;
      @(posedge clk_fab);
    end
    rdata = ahb_hrdata;
    response = ahb_hresp;
    #1;
    ahb_hwdata = '0;
    if (waits >= 100) begin
      failures++;
      $display("xcheck: AHB %s of 0x%03h did not complete in 100 cycles", write ? "write" : "read", address);
    end
  endtask

  task automatic idle_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  logic [31:0] rdata;
  logic        response;
  int          check_cycles;
  string       line;
  int          total;

  initial begin
    if (!$value$plusargs("cycles=%d", check_cycles)) begin
      check_cycles = 300;
    end

    // Both resets asserted from time 0, released apart and away from any edge
    idle_core(16);
    #2.1;
    rst_fab_n = 1'b1;
    idle_core(5);
    #1.7;
    rst_core_n = 1'b1;

    phase = 1;
    idle_core(check_cycles);

    // ENABLE over AHB, then read back
    ahb_transfer(1'b1, 12'h000, 32'h1, rdata, response);
    if (response !== 1'b0) begin
      failures++;
      $display("xcheck: write of CTRL got response %b", response);
    end
    ahb_transfer(1'b0, 12'h000, 32'h0, rdata, response);
    if (response !== 1'b0 || rdata !== 32'h1) begin
      failures++;
      $display("xcheck: CTRL read back %h with response %b, expected 00000001 and OKAY", rdata, response);
    end

    phase = 2;
    idle_core(check_cycles);
    sampling = 1'b0;
    $display("xcheck: with ENABLE set, cmd_ready %b, host_tready %b, host_replay_tready %b, rtx_ready %b",
             cmd_ready, host_tready, host_replay_tready, rtx_ready);
    if (rtx_ready !== 1'b1) begin
      failures++;
      $display("xcheck: rtx_ready is not 1 with ENABLE set");
    end

    // Summary
    line = "";
    foreach (names[index]) begin
      line = {line, " ", names[index]};
    end
    $display("xcheck: outputs checked:%s", line);
    $display("xcheck: %0d samples on clk_core and %0d on clk_fab, %0d idle and %0d enabled core cycles after reset",
             samples[0], samples[1], check_cycles, check_cycles);
    foreach (names[index]) begin
      total = unknown[index][0] + unknown[index][1] + unknown[index][2];
      if (total > 0) begin
        line = $sformatf("%s X in %0d samples (reset %0d, idle %0d, enabled %0d), first at %0.2f ns",
                         names[index], total, unknown[index][0], unknown[index][1], unknown[index][2],
                         first_unknown[index]);
        if (index < FIRST_DATA) begin
          failures++;
          $display("xcheck: control output %s", line);
        end else begin
          $display("xcheck: data output %s", line);
        end
      end
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d failed items", failures);
    end
    $finish;
  end

endmodule
