# refused: 'remove_cell' would remove a cell
remove_cell u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_low
