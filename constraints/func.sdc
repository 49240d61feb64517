set_units -time ps -capacitance fF

# core clock
# 1111 ps for the 900 MHz grade; the 1.0 GHz level and the layout flow set
# CORE_PERIOD_PS to 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 1111
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# apb clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable
# held low in functional mode; the layout flow sets scan_en_free to leave it
# open, so that repair also sees the shift paths and pads their hold
if {![info exists ::scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] l1pf.sdc]

# scan ports
# nothing shifts while scan_en is low, so scan data has no setup to meet in
# this mode; the shift mode times it, and the hold checks stay here
set_false_path -setup -from [get_ports scan_in*]

# every scan output is its chain tail ANDed with scan_en, so with scan_en held
# low no path reaches them and they take no exception. With scan_en open the
# layout would time the tail through the gate at the functional period
# against the 5 ns output budget; the tester reads them only in shift mode,
# which times them at its own period
if {[info exists ::scan_en_free]} {
    set_false_path -setup -to [get_ports scan_out*]
}
