source [file join [file dirname [info script]] config.tcl]

set views $env(HANDOFF_DIR)
read_db $env(HANDOFF_DB)

# abstract, with every used layer blocked over the die; a script keeps the
# routing layers' blockages and the supply pins afterwards
write_abstract_lef -bloat_occupied_layers $env(HANDOFF_WORK)/abstract.lef

# netlists
# the logical one leaves out fill and taps, as final.v does; the physical one
# keeps every cell and the supply connections, for LVS at the top
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* TAPCELL_ASAP7_75t_*} $views/l1pf.v
write_verilog -include_pwr_gnd $views/l1pf_physical.v
