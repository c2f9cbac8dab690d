// Retransmit buffer: four record banks and the replay bank mux
module rg_rbuf (
  input  logic             clk_core,
  input  logic             rst_core_sync_n,
  input  logic             scan_en,
  input  logic             scan_mode,

  // Record writes and replay reads
  input  logic [3:0]       rb_rd_bank,
  input  logic [3:0]       rb_wr_bank,
  input  logic [7:0]       rb_rd_addr,
  input  logic [7:0]       rb_wr_addr,
  input  logic [63:0]      rb_wr_data,
  input  logic [63:0]      rb_wr_mask,
  input  logic [3:0]       rb_sel,
  output logic [63:0]      rb_rdata,

  // Memory test
  input  logic             mb_active_next,
  input  logic             mb_bist_en,
  input  logic [3:0]       mb_bank_men,
  input  logic             mb_bank_wen,
  input  logic             mb_bank_ren,
  input  logic [7:0]       mb_bank_addr,
  input  logic [63:0]      mb_bank_din,
  input  logic [63:0]      mb_bank_bm,
  output logic [3:0][63:0] bank_rdata
);

  logic [3:0][7:0] bank_addr;
  logic [3:0]      bank_off;

  // Functional enable copies
  // Every bank gets its own copy of mb_active, placed beside its pins, because
  // one register cannot reach all four banks in a cycle. Each copy is a process
  // of its own with keep, since synthesis merges equal registers otherwise.
  for (genvar bank = 0; bank < 4; bank++) begin : g_off
    logic off;

    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
      if (!rst_core_sync_n) begin
        off <= 1'b0;
      end else begin
        off <= mb_active_next;
      end
    end

    assign bank_off[bank] = off;
  end

  // A replay read always has its bank, so a write only gets the banks that
  // are not read in that cycle.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_addr[bank] = rb_rd_bank[bank] ? rb_rd_addr : rb_wr_addr;
    end
  end

  rg_sram_256x64 u_bank0 (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .func_off  (bank_off[0]),
    .men       (rb_rd_bank[0] | rb_wr_bank[0]),
    .wen       (rb_wr_bank[0]),
    .ren       (rb_rd_bank[0]),
    .addr      (bank_addr[0]),
    .din       (rb_wr_data),
    .bm        (rb_wr_mask),
    .rdata     (bank_rdata[0]),
    .bist_en   (mb_bist_en),
    .bist_men  (mb_bank_men[0]),
    .bist_wen  (mb_bank_wen),
    .bist_ren  (mb_bank_ren),
    .bist_addr (mb_bank_addr),
    .bist_din  (mb_bank_din),
    .bist_bm   (mb_bank_bm)
  );

  rg_sram_256x64 u_bank1 (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .func_off  (bank_off[1]),
    .men       (rb_rd_bank[1] | rb_wr_bank[1]),
    .wen       (rb_wr_bank[1]),
    .ren       (rb_rd_bank[1]),
    .addr      (bank_addr[1]),
    .din       (rb_wr_data),
    .bm        (rb_wr_mask),
    .rdata     (bank_rdata[1]),
    .bist_en   (mb_bist_en),
    .bist_men  (mb_bank_men[1]),
    .bist_wen  (mb_bank_wen),
    .bist_ren  (mb_bank_ren),
    .bist_addr (mb_bank_addr),
    .bist_din  (mb_bank_din),
    .bist_bm   (mb_bank_bm)
  );

  rg_sram_256x64 u_bank2 (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .func_off  (bank_off[2]),
    .men       (rb_rd_bank[2] | rb_wr_bank[2]),
    .wen       (rb_wr_bank[2]),
    .ren       (rb_rd_bank[2]),
    .addr      (bank_addr[2]),
    .din       (rb_wr_data),
    .bm        (rb_wr_mask),
    .rdata     (bank_rdata[2]),
    .bist_en   (mb_bist_en),
    .bist_men  (mb_bank_men[2]),
    .bist_wen  (mb_bank_wen),
    .bist_ren  (mb_bank_ren),
    .bist_addr (mb_bank_addr),
    .bist_din  (mb_bank_din),
    .bist_bm   (mb_bank_bm)
  );

  rg_sram_256x64 u_bank3 (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .func_off  (bank_off[3]),
    .men       (rb_rd_bank[3] | rb_wr_bank[3]),
    .wen       (rb_wr_bank[3]),
    .ren       (rb_rd_bank[3]),
    .addr      (bank_addr[3]),
    .din       (rb_wr_data),
    .bm        (rb_wr_mask),
    .rdata     (bank_rdata[3]),
    .bist_en   (mb_bist_en),
    .bist_men  (mb_bank_men[3]),
    .bist_wen  (mb_bank_wen),
    .bist_ren  (mb_bank_ren),
    .bist_addr (mb_bank_addr),
    .bist_din  (mb_bank_din),
    .bist_bm   (mb_bank_bm)
  );

  // Bank mux, one-hot select registered with the replay's slot
  always_comb begin
    rb_rdata = '0;
    for (int bank = 0; bank < 4; bank++) begin
      rb_rdata = rb_rdata | ({64{rb_sel[bank]}} & bank_rdata[bank]);
    end
  end

  assert property (@(posedge clk_core) (rb_rd_bank & rb_wr_bank) == 4'b0);
  assert property (@(posedge clk_core) $onehot0(rb_sel));

endmodule
