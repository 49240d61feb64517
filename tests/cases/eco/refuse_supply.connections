# refused: VDD is a supply net; constants come from tie cells
disconnect u_apb_regs.apb_prdata\[1\]$_DFFE_PP_ SE
connect u_apb_regs.apb_prdata\[1\]$_DFFE_PP_ SE VDD
