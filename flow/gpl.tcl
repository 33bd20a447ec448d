read_db $::env(IN)
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/settings.tcl

global_placement -density 0.55 -timing_driven -routability_driven -pad_left 1 -pad_right 1
source $::env(FLOW_DIR)/stitch.tcl

write_db $::env(OUT)
