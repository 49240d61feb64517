# the TIELO leaves the bit's net and nothing takes its place
# refused: net u_apb_regs.metal_revision\[0\] would have loads and no driver
disconnect u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_low L
