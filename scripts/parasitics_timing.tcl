source $::env(FLOW_DIR)/corner_libraries.tcl
read_db $::env(IN)
source $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(LAYER_RC)]} {
  source $::env(LAYER_RC)
}
source $::env(FLOW_DIR)/clock_settings.tcl

# extracted parasitics where SPEF is given, else the flow's estimate (ESTIMATE: placement or
# global_routing); read before the constraints and again after them, as the flow reads them
proc load_parasitics {} {
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -$::env(ESTIMATE)
  }
}
load_parasitics
if {$::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
load_parasitics

set label $::env(LABEL)
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "timing %s: setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $label $setup $setup_total $hold $hold_total]
report_clock_latency -clocks clk
report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {capacitance slew} -digits 1

# late clock arrival (rise) at every register clock pin and setup slack at every register
# data pin, for comparison between sessions
proc dump {file pins property} {
  set stream [open $file w]
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && $value < 1e6} {
      puts $stream "[get_full_name $pin] $value"
    }
  }
  close $stream
}
dump $::env(DUMP).latency [sta::all_registers -clock_pins] arrival_max_rise
dump $::env(DUMP).slack [sta::all_registers -data_pins] slack_max
dump $::env(DUMP).hold [sta::all_registers -data_pins] slack_min

# mean and range of the differences against another session's dump
proc compare {file reference label} {
  set stream [open $reference]
  set values [dict create]
  foreach {pin value} [read $stream] {
    dict set values $pin $value
  }
  close $stream
  set count 0
  set sum 0.0
  set low Inf
  set high -Inf
  set stream [open $file]
  foreach {pin value} [read $stream] {
    if {![dict exists $values $pin]} {
      error "timing: $pin is not in $reference"
    }
    set difference [expr {$value - [dict get $values $pin]}]
    incr count
    set sum [expr {$sum + $difference}]
    set low [expr {min($low, $difference)}]
    set high [expr {max($high, $difference)}]
  }
  close $stream
  if {$count == 0} {
    error "timing: nothing to compare in $file"
  }
  puts [format "%s against %s: %d pins, mean %+.1f ps, from %+.1f to %+.1f ps" \
    $label [file tail $reference] $count [expr {$sum / $count}] $low $high]
}
if {[info exists ::env(REFERENCE)]} {
  compare $::env(DUMP).latency $::env(REFERENCE).latency "clock arrival $label"
}
