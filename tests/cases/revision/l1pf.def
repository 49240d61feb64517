VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1pf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 187920 125280 ) ;
COMPONENTS 15 ;
    - u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 156708 4050 ) N ;
    - u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 156870 4050 ) N ;
    - u_apb_regs.g_metal_revision\[1\].u_tie.u_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 156708 4320 ) N ;
    - u_apb_regs.g_metal_revision\[1\].u_tie.u_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 156870 4320 ) N ;
    - u_apb_regs.g_metal_revision\[2\].u_tie.u_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 156708 4590 ) N ;
    - u_apb_regs.g_metal_revision\[3\].u_tie.u_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 156708 4860 ) N ;
    - u_apb_regs.g_metal_revision\[3\].u_tie.u_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 158868 4860 ) N ;
    - u_apb_regs.g_metal_revision\[4\].u_tie.u_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 156708 5130 ) N ;
    - u_apb_regs.g_metal_revision\[4\].u_tie.u_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 156870 5130 ) N ;
    - u_apb_regs.g_metal_revision\[5\].u_tie.u_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 156708 5400 ) N ;
    - u_apb_regs.g_metal_revision\[5\].u_tie.u_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 156870 5400 ) N ;
    - u_apb_regs.g_metal_revision\[6\].u_tie.u_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 156708 5670 ) N ;
    - u_apb_regs.g_metal_revision\[6\].u_tie.u_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 156870 5670 ) N ;
    - u_apb_regs.g_metal_revision\[7\].u_tie.u_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 156708 5940 ) N ;
    - u_apb_regs.g_metal_revision\[7\].u_tie.u_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 156870 5940 ) N ;
END COMPONENTS
END DESIGN
