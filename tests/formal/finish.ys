hierarchy -top proof
proc
flatten
formalff -clk2ff
setattr -unset replaced_by_gclk

# With every register on the global clock, clk reaches only the clock gates' latches. Tied low,
# it holds them open, so a gated register takes the enable of its own cycle, as at the clock edge.
cd proof
delete -port clk
connect -set clk 1'b0
cd ..
opt
