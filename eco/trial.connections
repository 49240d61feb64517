# trial metal change on base revision 2: metal revision bit 0 moves from its
# TIELO to its TIEHI, and REVISION reads 0x0000_0201
#
# every name here is fixed by the rtl and kept by synthesis, so the list holds
# for any build of the base. The TIELO takes a new net of its own rather than
# the TIEHI's net, whose name synthesis picks, because a tie cell with no
# connection at all counts as removed
disconnect u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_low L
disconnect u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_high H
connect u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_high H u_apb_regs.metal_revision\[0\]
connect u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_low L trial_tie_low_0
