// Tie-low cell for tb/run.sh, beside the clock gate's model
module sg13g2_tielo (L_LO);
  output L_LO;

  assign L_LO = 1'b0;
endmodule
