# clock skew, insertion delay and clock-path slew of the routed block at one corner and mode
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)
set failures 0
proc fail {message} {
  global failures
  incr failures
  if {$failures <= 20} { puts "FAIL $message" }
}
# a routed layout with its SPEF, or (ESTIMATE = placement or global_routing) a database before
# detailed routing with the flow's wire estimate, to judge a tree before it is routed
set inputs {IN SDC}
if {![info exists ::env(ESTIMATE)]} { lappend inputs SPEF }
foreach name $inputs {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name: [expr {[info exists ::env($name)] ? $::env($name) : {unset}}] does not exist"
    exit 1
  }
}

# one corner per session, as sign-off times it
source $platform/liberty_suppressions.tcl
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(IN)

# the clock-path slew limit, if the constraints set one, is taken as they are read; OpenSTA has
# the command both in the global namespace and in its own
set clock_slew_limit ""
foreach command {::set_max_transition ::sta::set_max_transition} {
  rename $command ${command}_constraint
  proc $command {args} [string map [list COMMAND ${command}_constraint] {
    if {[lsearch -exact $args -clock_path] >= 0} {
      set ::clock_slew_limit [lindex [lsearch -inline -all -not -regexp $args {^-}] 0]
    }
    uplevel 1 [list COMMAND {*}$args]
  }]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(ESTIMATE)]} {
  # the flow's wire estimate, the clock wires' on M5 included
  source $::env(FLOW_DIR)/settings.tcl
  source $::env(FLOW_DIR)/clock_settings.tcl
  estimate_parasitics -$::env(ESTIMATE)
} else {
  read_spef $::env(SPEF)
}
sta::worst_slack_cmd max

# a pin's arrival of the rising clock edge, midway between early and late, in ps
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} { return "" }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# registers of each clock, and the SRAM clock pins
set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeram_256x64" *] -filter "name == clk"]
if {[llength $macro_pins] != 16} { fail "[llength $macro_pins] SRAM clock pins found, not 16" }
set port_registers {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en test_mode}} { lappend inputs $port }
}
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -trace_arcs enabled] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -trace_arcs enabled] {
  dict set port_registers [get_full_name $cell] 1
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set times {}
  set ports {}
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "fakeram_256x64"} continue
    set time [arrival $pin]
    if {$time eq ""} continue
    lappend times $time
    if {[dict exists $port_registers [get_full_name $cell]]} { lappend ports [list [get_full_name $pin] $time] }
  }
  if {![llength $times]} {
    puts "clock $name: no register is clocked in mode $mode"
    continue
  }
  lassign [spread $times] low mean high
  puts [format "clock %s mode %s corner %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
    $name $mode $corner [llength $times] $low $high $mean [expr {$high - $low}]]

  # latches count at the edge that opens them, as sign-off counts them among a clock's sinks: the
  # lockup latch (DLL*, open while the clock is low) at the falling edge less the half period, since
  # every clock of the constraints has its falling edge at half its period
  set latch_times {}
  foreach pin [all_registers -clock $name -clock_pins -level_sensitive] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match DLL* $ref]} {
      set edge fall
      set offset [expr {$period / 2.0}]
    } elseif {[string match DHL* $ref]} {
      set edge rise
      set offset 0.0
    } else {
      fail "[get_full_name $pin]: the opening edge of $ref is not known"
      continue
    }
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
      fail "[get_full_name $pin] has no $edge clock arrival"
      continue
    }
    set time [expr {($early + $late) / 2.0 - $offset}]
    lappend latch_times $time
    puts [format "clock %s: latch %s opens at %.1f ps, %.1f ps from the register mean" \
      $name [get_full_name $pin] $time [expr {$time - $mean}]]
  }
  if {[llength $latch_times]} {
    lassign [spread [concat $times $latch_times]] all_low all_mean all_high
    puts [format "clock %s: %d registers and latches, insertion %.1f to %.1f ps, skew %.1f ps" \
      $name [expr {[llength $times] + [llength $latch_times]}] $all_low $all_high [expr {$all_high - $all_low}]]
  }

  # the registers on port paths must sit near the mean, since the port budgets count from it
  set allowed [expr {max(0.05 * $period, 30.0)}]
  set worst 0.0
  foreach entry $ports {
    lassign $entry pin time
    set off [expr {abs($time - $mean)}]
    if {$off > $worst} { set worst $off }
    if {$off > $allowed} { fail [format "%s is %.1f ps from the mean of %s" $pin [expr {$time - $mean}] $name] }
  }
  puts [format "clock %s: %d port registers, at most %.1f ps from the mean (allowed %.1f)" \
    $name [llength $ports] $worst $allowed]

  if {$name eq "clk"} {
    set macro_times {}
    foreach pin $macro_pins {
      set time [arrival $pin]
      if {$time eq ""} {
        fail "[get_full_name $pin] has no clock arrival"
        continue
      }
      lappend macro_times $time
    }
    if {[llength $macro_times]} {
      lassign [spread $macro_times] macro_low macro_mean macro_high
      puts [format "clock %s: SRAM clock pins %.1f to %.1f ps, %.1f to %.1f ps from the register mean" \
        $name $macro_low $macro_high [expr {$macro_low - $mean}] [expr {$macro_high - $mean}]]
    }
  }
}

# slew at every pin of the clock network: the registers' and gates' clock pins, which the timer marks
# as clock pins, and every pin on a net that the database holds as a clock net (the inputs and
# outputs of the tree's buffers, delay cells and gates, which the timer does not mark)
if {$clock_slew_limit eq ""} {
  puts "clock slew: the constraints set no clock-path limit"
} else {
  set worst 0.0
  set worst_pin ""
  set count 0
  set network [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_clock]} { dict set network [get_full_name $pin] $pin }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [sta::find_pin $name]
      if {$pin eq "" || $pin eq "NULL"} {
        fail "clock net [$net getName]: no timing pin for $name"
        continue
      }
      dict set network [get_full_name $pin] $pin
    }
  }
  dict for {name pin} $network {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $clock_slew_limit} { fail [format "clock slew %.1f ps at %s, over %s ps" $slew [get_full_name $pin] $clock_slew_limit] }
  }
  if {$count == 0} { fail "no clock pin found" }
  puts [format "clock slew mode %s corner %s: %d pins, worst %.1f ps at %s, limit %s ps" \
    $mode $corner $count $worst $worst_pin $clock_slew_limit]
}

if {$failures} {
  puts "check-clocks: $failures failures in mode $mode at corner $corner"
  exit 1
}
puts "check-clocks: pass in mode $mode at corner $corner"
