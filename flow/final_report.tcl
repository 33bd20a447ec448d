read_db $::env(IN)
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/clock_settings.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

puts "mode $::env(MODE), extracted parasitics"
source $::env(FLOW_DIR)/figures.tcl
report_corners "final $::env(MODE)"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 2 -fields {fanout cap slew} -digits 1
report_design_area
