read_db $::env(IN)
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/settings.tcl

# a buffer at every port that switches, clocks aside, so that the wire outside sees one known pin;
# the sign-off electrical check asks for it
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
estimate_parasitics -placement
repair_design
repair_timing -setup

# no optimize_mirroring: with equal wire length either way, it mirrors one cell of a pair in one
# session and the other in the next (run repeat_test), and the orientation moves the pins
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $::env(OUT)
