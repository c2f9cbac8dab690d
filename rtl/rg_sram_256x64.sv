// 256x64 single-port SRAM with its read-data register and memory test port
module rg_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        func_off,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  logic        macro_men;
  logic        macro_bist_men;
  logic        read_done;
  logic        read_clk;
  logic [63:0] macro_dout;

  // Both enables are forced low in scan mode, so shifting never touches the array.
  assign macro_men = men & ~func_off & ~scan_mode;
  assign macro_bist_men = bist_men & ~scan_mode;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // Read-data register
  // A_DOUT settles 5.2 to 5.5 ns after the clock at slow, so the register
  // takes it straight into D and stands at the pins. It is clock gated
  // rather than given a hold mux: with a mux the placer kept the first gate
  // at the pin and drew the register to its loads, and the long wire between
  // them was the worst path of release 1.2. The register loads only after a
  // read of either port.
  always_ff @(posedge clk) begin
    read_done <= bist_en ? (macro_bist_men & bist_ren) : (macro_men & ren);
  end

  rg_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_done),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_dout;
  end

  // Datasheet rule: no access in the cycle before or after A_BIST_EN changes
  assert property (@(posedge clk)
    bist_en == $past(bist_en) || !(macro_men || macro_bist_men || $past(macro_men) || $past(macro_bist_men)));

endmodule
