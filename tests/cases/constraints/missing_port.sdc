# a constraint on a port that the design does not have
set_input_delay -clock core_clk -max 500 [get_ports lsu_valid_missing]
