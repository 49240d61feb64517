# refused: 'place_cell' would move a cell
place_cell u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_low 10.0 10.0 N
