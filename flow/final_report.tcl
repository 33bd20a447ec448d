# timing of the final layout in one mode at one corner, on its extracted parasitics
source $::env(FLOW_DIR)/open_corner.tcl

puts "mode $::env(MODE), corner $::env(CORNER), extracted parasitics"
foreach {check side} {setup max hold min} {
  puts [format "final $::env(MODE) $::env(CORNER): %s wns %.1f tns %.1f" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 1
report_design_area
