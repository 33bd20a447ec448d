read_db $::env(IN)
source $::env(FLOW_DIR)/libraries.tcl
# the parasitics come before the constraints, whose port budgets count from the clock arrivals
# that they see, and again after them, since a load set later is timed wrongly until then; read
# the other way round, run full_pass_2 took another reference register and saw 6.6 ps more hold
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/clock_settings.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/latch.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set block [ord::get_db_block]
report_corners "eco, before"
report_crossings "eco, before"

set violations [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0
  || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0
  || [llength [late_latches $balance_tolerance]] > 0}]
if {!$violations} {
  puts "eco: no setup, hold, slew or capacitance violation and no late latch, so the routed database is kept"
  write_db $::env(OUT)
  exit
}

# each instance's master, place and nets before the repair
proc snapshot {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
    }
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $found
}
set before [snapshot $block]

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -verbose
repair_hold $eco_hold_margin $setup_margin

# repair_timing -hold can leave a port-input endpoint under the margin with over 100 ps of setup to
# spare (RSZ-0064): in run full_pass_10 it tried and undid buffers on train_target[43], whose falling
# edge missed hold by 9.4 ps at FF while its rising edge met it, for reasons not traced. Each such
# load pin gets hold buffers of its own, up to four, while its setup keeps 50 ps past the aim.
proc buffer_hold_left {margin setup_aim} {
  global hold_cells
  # the path ends first, since a property query may update the timing under them
  set found {}
  foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend found [list [get_full_name [[$end vertex] pin]] [sta::time_sta_ui [$end slack]]]
  }
  unset_dont_use [get_lib_cells $hold_cells]
  set inserted 0
  foreach entry $found {
    lassign $entry name slack
    for {set count 0} {$count < 4 && $slack < $margin} {incr count} {
      set setup [get_property [get_pins $name] slack_max]
      if {$setup < $setup_aim + 50} {
        puts [format "hold buffer: %s left at %.1f ps, its setup %.1f ps too short" $name $slack $setup]
        break
      }
      # insert_buffer crashes without names of its own
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $name] -buffer_name hold_left_$inserted \
        -net_name hold_left_net_$inserted
      incr inserted
      set slack [get_property [get_pins $name] slack_min]
      puts [format "hold buffer: %s now %.1f ps" $name $slack]
    }
  }
  set_dont_use [get_lib_cells $hold_cells]
  return $inserted
}

puts "eco: [buffer_hold_left $eco_hold_margin $setup_margin] hold buffers on the endpoints that the repair left"
# after the repair, so that it sees the same database as before; the latch's two nets are routed again
puts "eco: [rehang_late_latches $balance_tolerance $cluster_diameter $latch_net_slew] latches moved"
report_corners "eco, after repair"
report_crossings "eco, after repair"

# legalization may move unchanged neighbours too: with every unchanged cell locked around it (run
# full_pass_3), the route met 1,850 shorts and spacing markers in its first pass and kept them
# through 64 passes, while the unlocked ECO of full_pass_2 routed clean; the cause was not traced
detailed_placement
check_placement -verbose

# nets of every new, removed, resized or moved instance lose their wires, so that the router
# connects them afresh; a resized cell's pins can sit elsewhere in its new outline
set after [snapshot $block]
set touched {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    foreach net [lindex $state 3] { dict set touched $net 1 }
    if {[dict exists $before $name]} { foreach net [lindex [dict get $before $name] 3] { dict set touched $net 1 } }
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} { foreach net [lindex $state 3] { dict set touched $net 1 } }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] instances more, $rerouted nets rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco_congestion.rpt
set unrouted $::env(OUT).unrouted.odb
write_db $unrouted

# The first route split some wires at its own worker edges and wrote the cut ends without
# extension. Where such an end lies on the M2 shape of a scan flop's SE or SI pin, a worker of the
# ECO's route takes that pin from the kept wire but holds none of its access points, and the route
# stops with DRT-1231 (runs/eco_route_cause.rst). Those nets lose their wires too, for the worker
# grids of the first three iterations.
set access_log $::env(REPORTS)/eco_access.log
set access_nets $::env(REPORTS)/eco_access.nets
set command [list openroad -no_init -exit -python [file dirname $::env(FLOW_DIR)]/scripts/eco_access.py $unrouted \
  --iterations 0,1,2 --out $access_nets]
if {[catch {exec {*}$command > $access_log 2>@1}] \
    && !([lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 1)} {
  error "eco: access check failed, see $access_log"
}
set stream [open $access_nets]
set cleared 0
foreach name [split [string trim [read $stream]] "\n"] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: access check names no net $name" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr cleared }
}
close $stream
puts "eco: $cleared kept nets end on a pin away from its access points and lose their wires"
write_db $unrouted

# The route runs in a session of its own. Should it still stop on DRT-1231, the nets of the named
# pins lose their wires as well and a new session routes again, up to four times; each retry is
# reported, since the check above should leave none. (Run again in the same session, the route of
# full_pass_3 kept 1,850 shorts and spacing markers through 64 passes.)
set reported {}
for {set attempt 1} {1} {incr attempt} {
  set log $::env(REPORTS)/eco_route_$attempt.log
  set command [list env IN=$unrouted OUT=$::env(OUT) openroad -no_init -exit $::env(FLOW_DIR)/eco_route.tcl]
  if {![catch {exec {*}$command > $log 2>@1}]} {
    puts "eco: detailed route attempt $attempt finished ($log)"
    break
  }
  set stream [open $log]
  set text [read $stream]
  close $stream
  set fresh {}
  foreach {line pin} [regexp -all -inline -line {Pin (\S+) does not have access point} $text] {
    if {$pin ni $reported} { lappend fresh $pin; lappend reported $pin }
  }
  puts "eco: RETRY detailed route attempt $attempt stopped ($log); pins without access: $fresh"
  if {$attempt >= 4 || ![llength $fresh]} { error "eco: detailed route failed, see $log" }
  foreach pin $fresh {
    # the block keeps the escaped names that the log prints
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin]] }
    if {$iterm eq "NULL"} { error "eco: no pin $pin in the block" }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  write_db $unrouted
}
file delete $unrouted
