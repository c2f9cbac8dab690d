// Netlist with one instance of the withdrawn 512x64 SRAM; the 512x64 check must fail on it
module flow_bad_512x64 (input clk, input [8:0] addr, input [63:0] din, output [63:0] dout);
  RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
    .A_CLK(clk), .A_MEN(1'b1), .A_WEN(1'b0), .A_REN(1'b1), .A_ADDR(addr), .A_DIN(din),
    .A_DLY(1'b1), .A_DOUT(dout), .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'b0), .A_BIST_DIN(64'b0), .A_BIST_BM(64'b0));
endmodule
