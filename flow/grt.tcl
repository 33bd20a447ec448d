read_db $::env(IN)
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/clock_settings.tcl
source $::env(FLOW_DIR)/figures.tcl

# M2 and M3 carry the cells' pin access, so the global router leaves them more room, which
# shortens detailed routing; the trial route at placement used a quarter of each layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

global_route -congestion_report_file $::env(REPORTS)/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
# the port budgets count from the clock arrivals that the constraints see when read, so they are
# read again with the routed estimates
read_sdc $::env(SDC)
estimate_parasitics -global_routing
report_corners "global route, before repair"
report_crossings "global route, before repair"

# repair with global-route parasitics; each round re-legalizes and reroutes only what it moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns $repair_tns -verbose
repair_hold $hold_margin $grt_setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/grt_congestion_timing.rpt

# ASAP7's LEF has no antenna rules, so this finds nothing today; it stays for a kit that has them
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS)/grt_antennas.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corners "global route, after repair"
report_crossings "global route, after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(OUT)
