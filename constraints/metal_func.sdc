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
if {![info exists ::scan_en_free]} {
    # held low in functional mode; the layout flow sets scan_en_free to leave
    # it open, so that repair also sees the shift paths and pads their hold
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] l1pf.sdc]

# scan ports
# nothing shifts while scan_en is low, so scan data has no setup to meet in
# this mode; the shift mode times it, and the hold checks stay here
set_false_path -setup -from [get_ports scan_in*]
# from metal revision 1 each scan output is its chain tail ANDed with
# scan_en, which this mode holds at 0, so no path reaches the scan outputs
# and they need no exception
