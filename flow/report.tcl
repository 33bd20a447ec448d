read_db $::env(IN)
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/settings.tcl
estimate_parasitics -placement

puts "mode $::env(MODE), setup at the slow corner, placement parasitics"
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} -digits 1
