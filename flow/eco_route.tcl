# the ECO's detailed route and fill, in a session of its own on the repaired database
read_db $::env(IN)
set_thread_count $::env(THREADS)

detailed_route -output_drc $::env(REPORTS)/eco_violations.rpt -or_seed 1 -verbose 1
check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt

source $::env(FLOW_DIR)/fillers.tcl
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(OUT)
