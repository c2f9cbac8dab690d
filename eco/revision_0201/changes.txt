# Revision 0x0200 to 0x0201: ID[0] moves from its tie-low to its tie-high.
# Metal only, no spare used.
move u_regs.u_core.u_revision.g_bit[0].g_tie.u_low/L_LO u_regs.u_core.u_revision.g_bit[0].g_tie.u_high/L_HI
