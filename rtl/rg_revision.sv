// Metal-programmable revision, one tie-high and one tie-low cell per bit
module rg_revision #(
  parameter logic [15:0] VALUE = 16'h0000
) (
  output logic [15:0] value
);

  // Both cells of a bit stay in the layout, so a bit is changed by moving its
  // wire to the other cell, on metal alone. The unused output has no net at
  // all, because the flow deletes a tie-low cell left driving a net of its own.
  for (genvar i = 0; i < 16; i++) begin : g_bit
    if (VALUE[i]) begin : g_tie
      (* keep *)
      sg13g2_tiehi u_high (
        .L_HI (value[i])
      );

      (* keep *)
      sg13g2_tielo u_low (
        .L_LO ()
      );
    end else begin : g_tie
      (* keep *)
      sg13g2_tiehi u_high (
        .L_HI ()
      );

      (* keep *)
      sg13g2_tielo u_low (
        .L_LO (value[i])
      );
    end
  end

endmodule
