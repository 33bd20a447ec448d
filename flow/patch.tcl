# The last setup and slew misses of the routed, extracted database, mended by threshold swaps:
# each cell on a failing path moves one step to a faster flavour (RVT to LVT, LVT to SLVT), and
# each driver of a net over its slew limit likewise. A flavour keeps the cell's outline and pins,
# so no wire changes and the extraction stays valid. The session times one mode at one corner,
# as sign-off does; the stage runs it for each mode that sets up at the slow corner.
source $::env(FLOW_DIR)/open_corner.tcl
source $::env(FLOW_DIR)/clock_settings.tcl

set label "patch $::env(MODE) $::env(CORNER)"
# the worst setup path is read afresh: after a swap, the incremental worst slack of the session
# can read stale (run full_pass_2: -512 ps after the swaps where a new session read +2.4 ps)
proc summary {label} {
  set worst ""
  foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  puts [format "%s: setup wns %.1f, slew misses %d" $label $worst [sta::max_slew_violation_count]]
}
summary "$label, before"

# the next faster flavour of a master, or "" at the fastest
proc faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} { return "" }
  set next [dict get {R L L SL SL ""} $vt]
  if {$next eq "" || [get_lib_cells -quiet $stem$next] eq ""} { return "" }
  return $stem$next
}

# cells near a hold miss at the fast corner under the flow's constraints, which time the crossings
# between the clocks as shift does (flow/hold_guard.tcl), keep their flavour in every mode
set guarded {}
set stream [open $::env(GUARD)]
foreach name [split [string trim [read $stream]] "\n"] { if {$name ne ""} { dict set guarded $name 1 } }
close $stream
puts "$label: [dict size $guarded] cells guarded for hold at the fast corner"

# swaps an instance to its faster flavour unless its hold slack at this corner is under the guard
set swapped {}
proc swap {inst reason} {
  global swapped patch_hold_guard guarded
  set name [get_full_name $inst]
  if {[dict exists $swapped $name] || [dict exists $guarded $name]} { return 0 }
  set master [get_property $inst ref_name]
  set next [faster $master]
  if {$next eq ""} { return 0 }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set hold [get_property $pin slack_min]
    if {$hold ne "" && $hold ne "INF" && $hold < $patch_hold_guard} { return 0 }
  }
  replace_cell $inst $next
  dict set swapped $name [list $master $next $reason]
  return 1
}

# data-path cells of each failing setup path, from the endpoint back to the launching register
for {set round 1} {$round <= $patch_rounds} {incr round} {
  # the paths are read whole before any swap, which invalidates them
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $patch_setup_margin]
  set cells {}
  foreach end $ends {
    set start [[get_property $end startpoint] instance]
    foreach pin [[$end path] pins] {
      if {![$pin is_driver] || [$pin is_top_level_port]} continue
      lappend cells [$pin instance]
      if {[$pin instance] eq $start} break
    }
  }
  set paths [llength $ends]
  set count 0
  foreach inst $cells { incr count [swap $inst setup] }
  puts "$label: round $round, $paths setup endpoints under $patch_setup_margin ps, $count swaps"
  if {!$count} break
}

# a fetch or training input path that carries a hold buffer keeps 20 ps of setup at 937 ps (Alaotra-BTB
# Design Review, item 13), here with 5 ps of margin: the path's other cells move one step faster. The aim
# stands here, not among the tree's settings, which the earlier stages read
set patch_port_setup 25
set port_paths 0
set count 0
set outputs {}
foreach inst [get_cells -quiet hold*] {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set slack [get_property $output slack_max]
  if {$slack ne "" && $slack ne "INF" && $slack < $patch_port_setup} { lappend outputs [get_full_name $output] }
}
# each path is read whole as soon as it is found: a later search invalidates it
set cells {}
foreach output $outputs {
  foreach end [find_timing_paths -through [get_pins $output] -path_delay max -group_path_count 1] {
    set start [get_full_name [get_property $end startpoint]]
    if {![regexp {^(fetch|train)_} $start]} continue
    incr port_paths
    foreach pin [[$end path] pins] {
      if {![$pin is_driver] || [$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {![string match hold* $name]} { lappend cells $name }
    }
  }
}
foreach name $cells { incr count [swap [get_cells $name] port] }
puts "$label: $port_paths port paths through a hold buffer under $patch_port_setup ps, $count swaps"

# drivers of nets with a pin over its slew limit, read from the violators' report
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set count 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    incr count [swap [$driver instance] slew]
  }
}
puts "$label: $count swaps for slew"

dict for {name change} $swapped { puts "swap $name [join $change { }]" }
summary "$label, after [dict size $swapped] swaps"
write_db $::env(OUT)
