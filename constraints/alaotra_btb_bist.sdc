# test controls are static in BIST mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the BIST engine owns every macro for the whole run, so the collar muxes select its side; synthesis
# names the register after the port it drives (u_mbist.bist_select), and as a DFFHQN or SDFH its
# only output QN is the complement of the register's value
set_case_analysis 0 [get_pins -of_objects [get_cells u_mbist.bist_select*] -filter "direction == output"]

source [file join [file dirname [info script]] alaotra_btb.sdc]

# clk and hclk are asynchronous in this mode, so a crossing has no hold check; it keeps the bound
# of one core period set in the shared constraints
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
