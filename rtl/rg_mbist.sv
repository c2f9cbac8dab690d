// Memory test bus: south-edge input registers, the functional-to-test switch
// sequencing, one bus copy beside each macro group, and the read-back mux.
// The functional enables are forced off from the first stage of mbist_en, by
// copies of mb_active that the macro groups load from mb_active_next, and
// A_BIST_EN (mb_bist_en) follows a cycle later. An access is passed to the
// macros only while A_BIST_EN is steady on both sides of it, which keeps
// A_BIST_MEN low for a cycle on each side of every A_BIST_EN change.
module rg_mbist
  import ragwort_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_sync_n,

  input  logic                 mbist_en,
  input  logic [6:0]           mbist_sel,
  input  logic [7:0]           mbist_addr,
  input  logic                 mbist_wen,
  input  logic                 mbist_ren,
  input  logic [63:0]          mbist_din,
  input  logic [63:0]          mbist_bm,
  output logic [63:0]          mbist_dout,

  output logic                 mb_active,
  output logic                 mb_active_next,
  output logic                 mb_bist_en,
  output logic                 mb_clear,

  output logic [2:0]           mb_ctx_men,
  output logic                 mb_ctx_wen,
  output logic                 mb_ctx_ren,
  output logic [7:0]           mb_ctx_addr,
  output logic [63:0]          mb_ctx_din,
  output logic [63:0]          mb_ctx_bm,

  output logic [3:0]           mb_bank_men,
  output logic                 mb_bank_wen,
  output logic                 mb_bank_ren,
  output logic [7:0]           mb_bank_addr,
  output logic [63:0]          mb_bank_din,
  output logic [63:0]          mb_bank_bm,

  input  logic [63:0]          ctx0_rdata,
  input  logic [63:0]          ctx1_rdata,
  input  logic [31:0]          burst_rdata,
  input  logic [3:0][63:0]     bank_rdata
);

  logic        enable_q;
  logic        enable_hold_q;
  logic [6:0]  access_q;
  logic [6:0]  read_first;
  logic [6:0]  read_select_q;
  logic [6:0]  read_macro_q;
  logic [6:0]  read_data_q;
  logic [6:0]  read_out_q;
  logic        write_q;
  logic        read_q;
  logic [7:0]  address_q;
  logic [63:0] data_q;
  logic [63:0] mask_q;
  logic [63:0] read_back;

  // Enable sequencing
  // mb_bist_en rises one cycle after mb_active but falls two cycles after the
  // first stage, so that the last access sampled with mbist_en high still
  // finds A_BIST_EN steady in the cycle after it. mb_active covers mb_bist_en
  // one cycle on each side.
  assign mb_active_next = mbist_en | enable_q | mb_bist_en;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      enable_q <= 1'b0;
      enable_hold_q <= 1'b0;
      mb_bist_en <= 1'b0;
      mb_clear <= 1'b0;
    end else begin
      enable_q <= mbist_en;
      enable_hold_q <= enable_q;
      mb_bist_en <= enable_q | enable_hold_q;
      mb_clear <= mb_active & ~mb_active_next;
    end
  end

  // This copy stays with the register file and the clearing pulse. keep
  // holds it apart from the macro groups' copies, which have the same input.
  (* keep *)
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      mb_active <= 1'b0;
    end else begin
      mb_active <= mb_active_next;
    end
  end

  // South-edge input stage
  always_comb begin
    read_first = '0;
    for (int i = 6; i >= 0; i--) begin
      if (mbist_sel[i]) begin
        read_first = 7'(1 << i);
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      access_q <= '0;
      read_select_q <= '0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      access_q <= (mbist_wen | mbist_ren) & mbist_en ? mbist_sel : '0;
      read_select_q <= mbist_ren & mbist_en ? read_first : '0;
      write_q <= mbist_wen;
      read_q <= mbist_ren;
    end
  end

  always_ff @(posedge clk_core) begin
    address_q <= mbist_addr;
    data_q <= mbist_din;
    mask_q <= mbist_bm;
  end

  // An access also needs mbist_en at the edge before its own, which
  // enable_hold_q holds one stage on. Qualifying here rather than at the
  // input stage keeps the mbist_en port path as short as the budget needs.
  // The product with mb_bist_en reduces to enable_hold_q.

  // Bus copy beside the task context and burst state macros
  // Both copies carry keep, because synthesis would otherwise merge the
  // identical registers and lose the second copy that the floorplan places.
  (* keep *)
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      mb_ctx_men <= '0;
      mb_ctx_wen <= 1'b0;
      mb_ctx_ren <= 1'b0;
    end else begin
      mb_ctx_men <= enable_hold_q ? access_q[2:0] : '0;
      mb_ctx_wen <= write_q;
      mb_ctx_ren <= read_q;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    mb_ctx_addr <= address_q;
    mb_ctx_din <= data_q;
    mb_ctx_bm <= mask_q;
  end

  // Bus copy beside the retransmit banks
  (* keep *)
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      mb_bank_men <= '0;
      mb_bank_wen <= 1'b0;
      mb_bank_ren <= 1'b0;
    end else begin
      mb_bank_men <= enable_hold_q ? access_q[6:3] : '0;
      mb_bank_wen <= write_q;
      mb_bank_ren <= read_q;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    mb_bank_addr <= address_q;
    mb_bank_din <= data_q;
    mb_bank_bm <= mask_q;
  end

  // Read-back select, in step with the access
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      read_macro_q <= '0;
      read_data_q <= '0;
      read_out_q <= '0;
    end else begin
      read_macro_q <= enable_hold_q ? read_select_q : '0;
      read_data_q <= read_macro_q;
      read_out_q <= read_data_q;
    end
  end

  // Read-back mux
  always_comb begin
    read_back = '0;
    read_back |= read_out_q[0] ? ctx0_rdata : '0;
    read_back |= read_out_q[1] ? ctx1_rdata : '0;
    read_back |= read_out_q[2] ? {32'b0, burst_rdata} : '0;
    for (int bank = 0; bank < 4; bank++) begin
      read_back |= read_out_q[bank + 3] ? bank_rdata[bank] : '0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      mbist_dout <= '0;
    end else if (read_out_q != '0) begin
      mbist_dout <= read_back;
    end
  end

  // Stage-2 enables only while A_BIST_EN is on
  assert property (@(posedge clk_core)
    (mb_ctx_men == '0 && mb_bank_men == '0) || mb_bist_en);

endmodule
