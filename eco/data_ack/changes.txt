# Release 1.2 on release 1.1's base layers: CTRL[1] DATA_ACK, the A bit of
# BHS byte 1 on every PDU that carries F, and ID 0x52440102. Net names are
# those of release 1.1's routed netlist, found by query (doc/plan.rst,
# "Release 1.2 change list").

use spare_g25_sdfrbpq_1_0
use spare_g25_mux2_1_0
use spare_g25_a21oi_1_0
use spare_g25_nand2_1_0
use spare_g25_inv_1_0
use spare_g25_buf_8_0
use spare_g17_nand3_1_0
use spare_g21_nand2_1_0
use spare_g21_inv_1_0

# DATA_ACK register
# _23855_ is low in the cycle that writes CTRL, and net20589 is a buffered
# copy of request_wdata[1], whose own net is at the fanout limit.
connect spare_g25_mux2_1_0/S _23855_
connect spare_g25_mux2_1_0/A0 net20589
connect spare_g25_mux2_1_0/A1 cfg_data_ack
connect spare_g25_mux2_1_0/X cfg_data_ack_next
connect spare_g25_sdfrbpq_1_0/D cfg_data_ack_next
connect spare_g25_sdfrbpq_1_0/Q cfg_data_ack

# Clock, reset and scan
# The leaf buffer stands 13 um from the flop. The reset net is the one of
# the ENABLE register, because the flops beside it share one that already
# has eight loads, and the chain is the one through the IRQ_ENABLE register
# beside the flop.
connect spare_g25_sdfrbpq_1_0/CLK clknet_leaf_5_clock_tap_south_net_regs
connect spare_g25_sdfrbpq_1_0/RESET_B net19768
connect spare_g25_sdfrbpq_1_0/SCE net22596
connect spare_g25_sdfrbpq_1_0/SCD u_regs.u_core.irq_enable_q[0]
connect u_regs.u_core.irq_enable_q[1]$_DFFE_PN0P_/SCD cfg_data_ack
chain u_regs.u_core.irq_enable_q[0]$_DFFE_PN0P_ spare_g25_sdfrbpq_1_0

# CTRL read-back, bit 1
# net18806 decodes address 0. The term joins the global read terms of bit 1
# at the NAND4 that collects them, whose output request_address[6] already
# forces high, so the AOI's B1 stays on its tie.
connect spare_g25_a21oi_1_0/A1 net18806
connect spare_g25_a21oi_1_0/A2 cfg_data_ack
connect spare_g25_a21oi_1_0/Y ctrl_read_ack_n
connect spare_g25_nand2_1_0/A _31190_
connect spare_g25_nand2_1_0/B ctrl_read_ack_n
connect spare_g25_nand2_1_0/Y ctrl_read_bit1_n
connect spare_g25_inv_1_0/A ctrl_read_bit1_n
connect spare_g25_inv_1_0/Y ctrl_read_bit1_terms
connect _62963_/C ctrl_read_bit1_terms

# A bit of BHS word 0, ahead of the sg_data[14] register
# _24463_ is F of word 0 (final_flag with hd_index 0), _24096_ selects the
# BHS word over host data, and _24481_ is the inverted BHS word's bit 14
# ORed with the host select. Their product goes in at the register's
# AOI22, upstream of the header digest and the record write.
connect spare_g25_buf_8_0/A cfg_data_ack
connect spare_g25_buf_8_0/X data_ack_west
connect spare_g17_nand3_1_0/A _24463_
connect spare_g17_nand3_1_0/B data_ack_west
connect spare_g17_nand3_1_0/C _24096_
connect spare_g17_nand3_1_0/Y bhs_ack_n

# The 611 um leg alone breaks the antenna rule at the NAND3's input (a
# cumulative Metal4 ratio of 377 against 200), so the group's inv_4 adds
# four times that gate area to the net. Its output stays open, as a
# spare's does.
use spare_g17_inv_4_0
connect spare_g17_inv_4_0/A data_ack_west
connect spare_g21_nand2_1_0/A _24481_
connect spare_g21_nand2_1_0/B bhs_ack_n
connect spare_g21_nand2_1_0/Y bhs_bit14_n
connect spare_g21_inv_1_0/A bhs_bit14_n
connect spare_g21_inv_1_0/Y bhs_bit14_terms
connect _55295_/B2 bhs_bit14_terms

# Revision 0x0101 to 0x0102: ID[0] from its tie-high to its tie-low, ID[1]
# from its tie-low to its tie-high
move u_regs.u_core.u_revision.g_bit[0].g_tie.u_high/L_HI u_regs.u_core.u_revision.g_bit[0].g_tie.u_low/L_LO
move u_regs.u_core.u_revision.g_bit[1].g_tie.u_low/L_LO u_regs.u_core.u_revision.g_bit[1].g_tie.u_high/L_HI
