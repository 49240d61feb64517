# metal revision 1 on base revision 1
# written by scripts/plan_metal1.py from the base's routed netlist and DEF
#
# scan outputs held low outside shift: each chain tail goes through a spare
# AND (an AO22 with its other product tied low serves as one) with the
# nearest net that carries scan_en true, and on to the port's output
# buffer, which stays

# scan_out[0]
disconnect spare_x4_y0_ao22 A1
disconnect spare_x4_y0_ao22 A2
connect spare_x4_y0_ao22 A1 net3892
connect spare_x4_y0_ao22 A2 net4778
connect spare_x4_y0_ao22 Y eco_scan_out_0
disconnect output3530 A
connect output3530 A eco_scan_out_0

# scan_out[1]
disconnect spare_x3_y0_and2 A
disconnect spare_x3_y0_and2 B
connect spare_x3_y0_and2 A net3895
connect spare_x3_y0_and2 B net4766
connect spare_x3_y0_and2 Y eco_scan_out_1
disconnect output3531 A
connect output3531 A eco_scan_out_1

# scan_out[2]
disconnect spare_x2_y0_ao22 A1
disconnect spare_x2_y0_ao22 A2
connect spare_x2_y0_ao22 A1 _00622_
connect spare_x2_y0_ao22 A2 net4592
connect spare_x2_y0_ao22 Y eco_scan_out_2
disconnect output3532 A
connect output3532 A eco_scan_out_2

# scan_out[3]
disconnect spare_x0_y1_ao22 A1
disconnect spare_x0_y1_ao22 A2
connect spare_x0_y1_ao22 A1 _03179_
connect spare_x0_y1_ao22 A2 net4579
connect spare_x0_y1_ao22 Y eco_scan_out_3
disconnect output3533 A
connect output3533 A eco_scan_out_3

# scan_out[4]
disconnect spare_x3_y0_ao22 A1
disconnect spare_x3_y0_ao22 A2
connect spare_x3_y0_ao22 A1 net3900
connect spare_x3_y0_ao22 A2 net4770
connect spare_x3_y0_ao22 Y eco_scan_out_4
disconnect output3534 A
connect output3534 A eco_scan_out_4

# scan_out[5]
disconnect spare_x2_y1_and2 A
disconnect spare_x2_y1_and2 B
connect spare_x2_y1_and2 A net3893
connect spare_x2_y1_and2 B net4571
connect spare_x2_y1_and2 Y eco_scan_out_5
disconnect output3535 A
connect output3535 A eco_scan_out_5

# scan_out[6]
disconnect spare_x1_y0_ao22 A1
disconnect spare_x1_y0_ao22 A2
connect spare_x1_y0_ao22 A1 net3901
connect spare_x1_y0_ao22 A2 net4576
connect spare_x1_y0_ao22 Y eco_scan_out_6
disconnect output3536 A
connect output3536 A eco_scan_out_6

# scan_out[7]
disconnect spare_x1_y0_and2 A
disconnect spare_x1_y0_and2 B
connect spare_x1_y0_and2 A net3902
connect spare_x1_y0_and2 B net4576
connect spare_x1_y0_and2 Y eco_scan_out_7
disconnect output3537 A
connect output3537 A eco_scan_out_7

# scan_out[8]
disconnect spare_x4_y0_and2 A
disconnect spare_x4_y0_and2 B
connect spare_x4_y0_and2 A net3894
connect spare_x4_y0_and2 B net4778
connect spare_x4_y0_and2 Y eco_scan_out_8
disconnect output3538 A
connect output3538 A eco_scan_out_8

# quiet period of 1,152 cycles
# _06234_ and _06231_ are the inverted outputs of quiet_count[10] and [7], so
# the new quiet is their OR and its complement their NOR. Synthesis reads
# quiet as _06234_ and its complement as _11651_; the loads that compute
# count bits 0 to 9 and cand_ready move to the new nets, while bit 10's own
# gate (_51410_) and the scan link keep the count bit, since bit 10's next
# state is the same with either end
disconnect spare_x3_y3_or2 A
disconnect spare_x3_y3_or2 B
connect spare_x3_y3_or2 A _06234_
connect spare_x3_y3_or2 B _06231_
connect spare_x3_y3_or2 Y eco_quiet
disconnect spare_x3_y3_nor2_0 A
disconnect spare_x3_y3_nor2_0 B
connect spare_x3_y3_nor2_0 A _06234_
connect spare_x3_y3_nor2_0 B _06231_
connect spare_x3_y3_nor2_0 Y eco_quiet_n
disconnect _40205_ A
connect _40205_ A eco_quiet
disconnect _40595_ B2
connect _40595_ B2 eco_quiet
disconnect _51392_ B3
connect _51392_ B3 eco_quiet
disconnect _51406_ B2
connect _51406_ B2 eco_quiet
disconnect _38248_ C
connect _38248_ C eco_quiet_n
disconnect _40595_ C2
connect _40595_ C2 eco_quiet_n
disconnect _51392_ A3
connect _51392_ A3 eco_quiet_n
disconnect _51393_ A1
connect _51393_ A1 eco_quiet_n
disconnect _51406_ C2
connect _51406_ C2 eco_quiet_n

# metal revision 1: bit 0 moves from its TIELO to its TIEHI, and the TIELO
# takes the TIEHI's empty net, so that both cells keep a connection
disconnect u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_low L
disconnect u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_high H
connect u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_high H u_apb_regs.metal_revision\[0\]
connect u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_low L _35058_
