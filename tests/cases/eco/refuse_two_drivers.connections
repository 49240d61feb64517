# the TIEHI joins the bit's net while its TIELO still drives it
# refused: net u_apb_regs.metal_revision\[0\] would have 2 drivers
disconnect u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_high H
connect u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_high H u_apb_regs.metal_revision\[0\]
