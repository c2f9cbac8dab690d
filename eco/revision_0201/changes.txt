# Revision 0x0200 to 0x0201: ID[0] moves from its tie-low to its tie-high.
# Metal only, no spare used.
# Release 2.0 only: it runs on 2.0's database at commit 2287b0c (make late-change).
move u_regs.u_core.u_revision.g_bit[0].g_tie.u_low/L_LO u_regs.u_core.u_revision.g_bit[0].g_tie.u_high/L_HI
