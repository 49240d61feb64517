# metal revision bit 0 moves from its TIELO to its TIEHI; runs on a layout
# of the base revision, which carries both cells of each pair
disconnect u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_low L
disconnect u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_high H
connect u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_high H u_apb_regs.metal_revision\[0\]
