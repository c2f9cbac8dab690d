# Revision 0x0101 to 0x0102: ID[0] from its tie-high to its tie-low, ID[1]
# from its tie-low to its tie-high. Metal only, no spare used.
move u_regs.u_core.u_revision.g_bit[0].g_tie.u_high/L_HI u_regs.u_core.u_revision.g_bit[0].g_tie.u_low/L_LO
move u_regs.u_core.u_revision.g_bit[1].g_tie.u_low/L_LO u_regs.u_core.u_revision.g_bit[1].g_tie.u_high/L_HI
