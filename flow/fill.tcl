read_db $::env(IN)

source $::env(FLOW_DIR)/fillers.tcl
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(OUT)
