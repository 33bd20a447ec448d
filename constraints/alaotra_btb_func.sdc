# functional mode: the BIST select register stays free, so both inputs of every collar mux are timed
# test controls are static in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] alaotra_btb.sdc]

# clk and hclk are asynchronous in this mode, so a crossing has no hold check; it keeps the bound
# of one core period set in the shared constraints
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
