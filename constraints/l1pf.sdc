# port loads and drivers
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set apb_reference [at_mean_arrival apb_clk]

# lsu access and l1 probe, west
set west_inputs [get_ports {lsu_* l1_*} -filter "direction == input"]
set west_outputs [get_ports {lsu_* l1_*} -filter "direction == output"]
set_input_delay {*}$core_reference -max 500 $west_inputs
set_input_delay {*}$core_reference -min 0 $west_inputs
set_output_delay {*}$core_reference -max 445 $west_outputs
set_output_delay {*}$core_reference -min 0 $west_outputs

# l2 request and fill, north
set north_inputs [get_ports l2_* -filter "direction == input"]
set north_outputs [get_ports l2_* -filter "direction == output"]
set_input_delay {*}$core_reference -max 610 $north_inputs
set_input_delay {*}$core_reference -min 0 $north_inputs
set_output_delay {*}$core_reference -max 610 $north_outputs
set_output_delay {*}$core_reference -min 0 $north_outputs

# apb, south
set apb_inputs [get_ports apb_p* -filter "direction == input"]
set apb_outputs [get_ports apb_p* -filter "direction == output"]
set_input_delay {*}$apb_reference -max 5000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 5000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# scan, south
# chains 0 to 7 shift on core_clk and chain 8 on apb_clk, at half the shift
# period each way; scan_en is constant in both sign-off modes and is timed
# only while the layout flow leaves it open
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_reference -max 5000 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 5000 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$apb_reference -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_reference -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_reference -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$core_reference 0 [get_ports scan_en]

# clock crossings
# the clocks are asynchronous; every crossing goes through a synchronizer or
# a held handshake word, so it is bounded to one core_clk period, the shorter
# one, instead of timed against an edge
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# resets
# each reset pin is sampled only by the first stage of its domain's
# synchronizer; the bound keeps that wire within a core_clk period. The
# ready ports are driven by registers behind the synchronizers, so no path
# runs from a synchronizer to a port and none needs a bound of its own
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# an asynchronous pin has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have a typical view only, so they take twice the cells' derate; a layout on other
# macros names its own before it reads these constraints
if {![info exists ::macro_masters]} {
    set ::macro_masters {fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64 fakeregfile_64x64}
}
set macro_cells [get_lib_cells [lmap master $::macro_masters { string cat */ $master }]]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
