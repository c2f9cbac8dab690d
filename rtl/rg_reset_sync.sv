// Reset synchronizer: asynchronous assertion, release after two clock edges
module rg_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan mode takes the reset straight from the port so that the tester controls it
  assign rst_n_out = scan_mode ? rst_n_in : stage2_q;

endmodule
