# one corner per session: with several loaded, a view gets the slow corner's clock-to-output
source $::env(FLOW_DIR)/open_corner.tcl

write_timing_model -library_name alaotra_btb_$::env(CORNER) -cell_name alaotra_btb $::env(OUT)
