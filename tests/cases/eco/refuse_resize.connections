# refused: 'resize_cell' would resize a cell or change its flavour
resize_cell u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_low TIELOx1_ASAP7_75t_R
