# every hold endpoint of a routed, extracted database at one corner, with its worst slack, start
# point and clocks, as a table; run with the flow's constraints, it lists what the flow's hold
# repair sees, to set beside what sign-off times in each mode
source $::env(FLOW_DIR)/open_corner.tcl

set out [open $::env(OUT) w]
puts $out "endpoint\tstartpoint\tlaunch\tcapture\tslack_ps"
set count 0
foreach end [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint] {
  set launch [sta::get_property $end startpoint_clock]
  set capture [$end target_clk]
  puts $out [join [list [get_full_name [[$end vertex] pin]] [get_full_name [sta::get_property $end startpoint]] \
    [expr {$launch eq "NULL" ? "-" : [get_name $launch]}] [expr {$capture eq "NULL" ? "-" : [get_name $capture]}] \
    [format %.3f [sta::time_sta_ui [$end slack]]]] \t]
  incr count
}
close $out
puts "hold endpoints: $count at $::env(CORNER) with [file tail $::env(SDC)]"
if {$count == 0} { error "no hold endpoint found" }
