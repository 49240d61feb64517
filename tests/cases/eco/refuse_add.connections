# refused: no instance eco_added_nand2; a metal change adds no cell
connect eco_added_nand2 A u_apb_regs.metal_revision\[0\]
