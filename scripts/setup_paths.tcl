# every setup path end under a slack bound, worst path per endpoint, as OpenSTA's JSON path report,
# for sorting the failing endpoints by pipeline stage and cause (scripts/setup_classes.py). Either a
# routed, extracted database at one corner (SPEF set, as sign-off times it) or a placed one on the
# flow's placement estimate (no SPEF) at the slow corner.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  source $::env(FLOW_DIR)/open_corner.tcl
  set estimate "extracted parasitics at $::env(CORNER)"
} else {
  read_db $::env(IN)
  source $::env(FLOW_DIR)/libraries.tcl
  read_sdc $::env(SDC)
  source $::env(FLOW_DIR)/settings.tcl
  estimate_parasitics -placement
  set estimate "placement estimate"
}
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
puts "setup paths of [file tail $::env(IN)] with [file tail $::env(SDC)] at a core period of $::env(CORE_PERIOD_PS) ps, $estimate"
report_worst_slack -max
report_tns -max
sta::redirect_file_begin $::env(OUT)
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max \
  -format json -fields {input_pins fanout cap slew}
sta::redirect_file_end
