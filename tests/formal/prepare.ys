proc
flatten
opt_clean

# gated registers take the gate's enable, so that one global clock serves
formalff -declockgate
formalff -clk2ff
setattr -unset replaced_by_gclk
opt_clean
