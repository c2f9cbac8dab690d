// Tie-high cell for tb/run.sh, beside the clock gate's model
module sg13g2_tiehi (L_HI);
  output L_HI;

  assign L_HI = 1'b1;
endmodule
