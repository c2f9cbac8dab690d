// Record write queue coverage for make bench, bound into rg_rtx
module record_queue_cover
  import ragwort_pkg::*;
(
  input logic              clk,
  input logic [2:0]        count,
  input logic              push,
  input logic              pop,
  input logic              write,
  input logic [1:0]        mask,
  input logic [4:0]        word,
  input logic [SLOT_W-1:0] slot
);

  // Last place loaded
  always @(posedge clk) begin
    string width;
    if (push && write && count - {2'b00, pop} == 3'd3) begin
      width = "full width";
      if (mask == 2'd1)
        width = "low half";
      else if (mask == 2'd2)
        width = "high half";
      $display("COVER record write queue last place: word %0d of slot %0d, %s", word, slot, width);
    end
  end

endmodule

// The sign-off bench reaches nothing inside the block, so only tb/run.sh
// compiles this.
bind rg_rtx record_queue_cover u_record_queue_cover (
  .clk   (clk_core),
  .count (record_count),
  .push  (record_push),
  .pop   (record_pop),
  .write (record_in.write),
  .mask  (record_in.mask),
  .word  (record_in.word),
  .slot  (record_in.slot)
);
