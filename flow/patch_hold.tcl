# hold misses left at the fast corner after the ECO's route, mended without moving a wire: the capture
# register moves one threshold step slower, which raises its hold time, and then the last two buffers of
# its clock, where each drives eight sinks or fewer, one step faster, until the endpoint has 2 ps. Run
# full_pass_10 needs it: the route after the ECO left train_target[39] to u_trainer.entry_fill[141] at
# -3.6 ps at FF, where the ECO's estimate read it met.
source $::env(FLOW_DIR)/open_corner.tcl

set label "patch hold $::env(MODE) $::env(CORNER)"

proc step {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} { return "" }
  set next [dict get [dict get {slower {SL L L R R ""} faster {R L L SL SL ""}} $direction] $vt]
  if {$next eq "" || [get_lib_cells -quiet $stem$next] eq ""} { return "" }
  return $stem$next
}

proc swap {inst direction} {
  set master [get_property $inst ref_name]
  set next [step $master $direction]
  if {$next eq ""} { return 0 }
  replace_cell $inst $next
  puts "$::label: [get_full_name $inst] $master to $next"
  return 1
}

# the buffer that drives a clock pin, if it drives eight sinks or fewer
proc clock_driver {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq "" || [llength [get_pins -of_objects $net -filter "direction == input"]] > 8} { return "" }
  return [get_cells -of_objects $driver]
}

# the path ends first, since a property query may update the timing under them
set misses {}
foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  lappend misses [list [get_full_name [[$end vertex] pin]] [sta::time_sta_ui [$end slack]]]
}
puts "$label: [llength $misses] hold misses"

set swaps 0
foreach miss $misses {
  lassign $miss name slack
  set register [get_cells -of_objects [get_pins $name]]
  set clock [get_pins -of_objects $register -filter "is_register_clock"]
  set steps [list $register slower]
  set first [clock_driver $clock]
  if {$first ne ""} {
    lappend steps $first faster
    set second [clock_driver [get_pins -of_objects $first -filter "direction == input"]]
    if {$second ne ""} { lappend steps $second faster }
  }
  foreach {inst direction} $steps {
    if {$slack >= 2} break
    incr swaps [swap $inst $direction]
    set slack [get_property [get_pins $name] slack_min]
  }
  puts [format "%s: %s now %.1f ps" $label $name $slack]
}

set left [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
puts [format "%s, after %d swaps: hold wns %.1f" $label $swaps [sta::time_sta_ui [$left slack]]]
write_db $::env(OUT)
