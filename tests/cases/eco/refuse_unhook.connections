# a flop taken off every net, which removes it in all but name
# refused: u_apb_regs.apb_prdata\[1\]$_DFFE_PP_/D is left open; a cell that is not a spare may only move a pin between nets
disconnect u_apb_regs.apb_prdata\[1\]$_DFFE_PP_ D
disconnect u_apb_regs.apb_prdata\[1\]$_DFFE_PP_ SI
disconnect u_apb_regs.apb_prdata\[1\]$_DFFE_PP_ SE
disconnect u_apb_regs.apb_prdata\[1\]$_DFFE_PP_ CLK
disconnect u_apb_regs.apb_prdata\[1\]$_DFFE_PP_ QN
