VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1pf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 187920 125280 ) ;
COMPONENTS 36 ;
    - spare_x3_y0_and2 AND2x2_ASAP7_75t_R + FIXED ( 73548 11880 ) N ;
    - spare_x3_y0_ao22 AO22x1_ASAP7_75t_R + FIXED ( 74412 12150 ) FS ;
    - spare_x3_y0_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 73872 11880 ) N ;
    - spare_x3_y0_buf2 BUFx2_ASAP7_75t_R + FIXED ( 72576 11880 ) N ;
    - spare_x3_y0_buf4 BUFx4_ASAP7_75t_R + FIXED ( 72846 11880 ) N ;
    - spare_x3_y0_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 74304 11880 ) N ;
    - spare_x3_y0_inv1_0 INVx1_ASAP7_75t_R + FIXED ( 72414 12150 ) FS ;
    - spare_x3_y0_inv1_1 INVx1_ASAP7_75t_R + FIXED ( 72414 11880 ) N ;
    - spare_x3_y0_inv2 INVx2_ASAP7_75t_R + FIXED ( 72576 12150 ) FS ;
    - spare_x3_y0_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 72792 12150 ) FS ;
    - spare_x3_y0_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 73224 11880 ) N ;
    - spare_x3_y0_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 73116 12150 ) FS ;
    - spare_x3_y0_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 74898 12150 ) FS ;
    - spare_x3_y0_or2 OR2x2_ASAP7_75t_R + FIXED ( 73440 12150 ) FS ;
    - spare_x3_y0_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 72252 11880 ) N ;
    - spare_x3_y0_tie_1 TIELOx1_ASAP7_75t_R + FIXED ( 72252 12150 ) FS ;
    - spare_x3_y0_xor2 XOR2x1_ASAP7_75t_R + FIXED ( 73764 12150 ) FS ;
    - spare_x7_y0_and2 AND2x2_ASAP7_75t_R + FIXED ( 154170 11880 ) N ;
    - spare_x7_y0_ao22 AO22x1_ASAP7_75t_R + FIXED ( 155034 12150 ) FS ;
    - spare_x7_y0_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 154494 11880 ) N ;
    - spare_x7_y0_buf2 BUFx2_ASAP7_75t_R + FIXED ( 153198 11880 ) N ;
    - spare_x7_y0_buf4 BUFx4_ASAP7_75t_R + FIXED ( 153468 11880 ) N ;
    - spare_x7_y0_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 154926 11880 ) N ;
    - spare_x7_y0_inv1_0 INVx1_ASAP7_75t_R + FIXED ( 153036 12150 ) FS ;
    - spare_x7_y0_inv1_1 INVx1_ASAP7_75t_R + FIXED ( 153036 11880 ) N ;
    - spare_x7_y0_inv2 INVx2_ASAP7_75t_R + FIXED ( 153198 12150 ) FS ;
    - spare_x7_y0_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 153414 12150 ) FS ;
    - spare_x7_y0_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 153846 11880 ) N ;
    - spare_x7_y0_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 153738 12150 ) FS ;
    - spare_x7_y0_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 155520 12150 ) FS ;
    - spare_x7_y0_or2 OR2x2_ASAP7_75t_R + FIXED ( 154062 12150 ) FS ;
    - spare_x7_y0_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 152874 11880 ) N ;
    - spare_x7_y0_tie_1 TIELOx1_ASAP7_75t_R + FIXED ( 152874 12150 ) FS ;
    - spare_x7_y0_xor2 XOR2x1_ASAP7_75t_R + FIXED ( 154386 12150 ) FS ;
    - u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 156870 6480 ) N ;
    - u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 156708 6480 ) N ;
END COMPONENTS
NETS 8 ;
    - _35058_ ( u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_high H ) + USE SIGNAL ;
    - clknet_leaf_54_core_clk ( spare_x3_y0_dff CLK ) + USE SIGNAL ;
    - clknet_leaf_8_apb_clk ( spare_x7_y0_dff CLK ) + USE SIGNAL ;
    - spare_x3_y0_low_0 ( spare_x3_y0_tie_0 L ) ( spare_x3_y0_inv1_1 A ) ( spare_x3_y0_buf2 A ) ( spare_x3_y0_buf4 A ) ( spare_x3_y0_nor2_0 A ) ( spare_x3_y0_nor2_0 B ) ( spare_x3_y0_and2 A ) ( spare_x3_y0_and2 B ) ( spare_x3_y0_aoi21 A1 ) ( spare_x3_y0_aoi21 A2 ) ( spare_x3_y0_aoi21 B ) ( spare_x3_y0_dff D ) + USE SIGNAL ;
    - spare_x3_y0_low_1 ( spare_x3_y0_tie_1 L ) ( spare_x3_y0_inv1_0 A ) ( spare_x3_y0_inv2 A ) ( spare_x3_y0_nand2 A ) ( spare_x3_y0_nand2 B ) ( spare_x3_y0_nor2_1 A ) ( spare_x3_y0_nor2_1 B ) ( spare_x3_y0_or2 A ) ( spare_x3_y0_or2 B ) ( spare_x3_y0_xor2 A ) ( spare_x3_y0_xor2 B ) ( spare_x3_y0_ao22 A1 ) ( spare_x3_y0_ao22 A2 ) ( spare_x3_y0_ao22 B1 ) ( spare_x3_y0_ao22 B2 ) ( spare_x3_y0_oai21 A1 ) ( spare_x3_y0_oai21 A2 ) ( spare_x3_y0_oai21 B ) + USE SIGNAL ;
    - spare_x7_y0_low_0 ( spare_x7_y0_tie_0 L ) ( spare_x7_y0_inv1_1 A ) ( spare_x7_y0_buf2 A ) ( spare_x7_y0_buf4 A ) ( spare_x7_y0_nor2_0 A ) ( spare_x7_y0_nor2_0 B ) ( spare_x7_y0_and2 A ) ( spare_x7_y0_and2 B ) ( spare_x7_y0_aoi21 A1 ) ( spare_x7_y0_aoi21 A2 ) ( spare_x7_y0_aoi21 B ) ( spare_x7_y0_dff D ) + USE SIGNAL ;
    - spare_x7_y0_low_1 ( spare_x7_y0_tie_1 L ) ( spare_x7_y0_inv1_0 A ) ( spare_x7_y0_inv2 A ) ( spare_x7_y0_nand2 A ) ( spare_x7_y0_nand2 B ) ( spare_x7_y0_nor2_1 A ) ( spare_x7_y0_nor2_1 B ) ( spare_x7_y0_or2 A ) ( spare_x7_y0_or2 B ) ( spare_x7_y0_xor2 A ) ( spare_x7_y0_xor2 B ) ( spare_x7_y0_ao22 A1 ) ( spare_x7_y0_ao22 A2 ) ( spare_x7_y0_ao22 B1 ) ( spare_x7_y0_ao22 B2 ) ( spare_x7_y0_oai21 A1 ) ( spare_x7_y0_oai21 A2 ) ( spare_x7_y0_oai21 B ) + USE SIGNAL ;
    - u_apb_regs.metal_revision\[0\] ( u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_low L ) + USE SIGNAL ;
END NETS
END DESIGN
