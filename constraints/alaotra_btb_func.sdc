# functional mode: the BIST select register stays free, so both inputs of every collar mux are timed
# test controls are static in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] alaotra_btb.sdc]
