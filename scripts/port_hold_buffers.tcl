# hold buffers on port inputs, each with the setup slack at the slow corner of the paths through it.
# A hold buffer is a port input's when its string of hold buffers is driven from an input port
# through at most eight buffers or inverters, as scripts/hold_buffers.py classes it. A buffer on a
# fetch or training input whose paths read setup under SETUP_FLOOR fails: that input's stage pays
# the buffer's delay out of its own budget.
foreach name {IN SDC OUT FLOW_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL environment variable $name is not set"
    exit 2
  }
}
foreach name {IN SDC SPEF} {
  if {[info exists ::env($name)] && ![file exists $::env($name)]} {
    puts "FAIL $::env($name) does not exist"
    exit 2
  }
}
set floor [expr {[info exists ::env(SETUP_FLOOR)] ? $::env(SETUP_FLOOR) : 20}]
set checked {fetch_* train_*}

# the flow's two corners, with the tree stage's or global route's wire estimate, or an extraction
read_db $::env(IN)
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/clock_settings.tcl
if {[info exists ::env(SPEF)]} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
  read_sdc $::env(SDC)
  foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
  set parasitics "extracted from [file tail $::env(SPEF)]"
} else {
  set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "placement"}]
  estimate_parasitics -$estimate
  read_sdc $::env(SDC)
  estimate_parasitics -$estimate
  set parasitics "$estimate estimate"
}
sta::worst_slack_cmd max

proc is_hold {inst} { return [string match hold* [$inst getName]] }

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

# the input port behind a hold buffer, or nothing
proc port_behind {inst} {
  while {[is_hold $inst]} {
    set input [input_iterm $inst]
    if {$input eq "" || [set net [$input getNet]] eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
  }
  for {set depth 0} {$depth <= 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]
        && ![string match {HB*} [[$inst getMaster] getName]]} { return "" }
    set net [[input_iterm $inst] getNet]
  }
  return ""
}

set rows {}
set failures 0
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set port [port_behind $inst]
  if {$port eq ""} continue
  set output [sta::find_pin [$inst getName]/Y]
  set setup [get_property $output slack_max]
  set hold [get_property $output slack_min]
  set checked_port 0
  foreach pattern $checked { if {[string match $pattern $port]} { set checked_port 1 } }
  set verdict ""
  if {$checked_port && ($setup eq "" || $setup < $floor)} {
    set verdict FAIL
    incr failures
  }
  lappend rows [list $port [$inst getName] [[$inst getMaster] getName] $setup $hold $verdict]
}

set file [open $::env(OUT) w]
puts $file "port\tbuffer\tmaster\tsetup_ps\thold_ps\tverdict"
foreach row [lsort -index 0 -dictionary $rows] {
  lassign $row port name master setup hold verdict
  puts $file [format "%s\t%s\t%s\t%.1f\t%.1f\t%s" $port $name $master $setup $hold $verdict]
  if {$verdict eq "FAIL"} {
    puts [format "FAIL hold buffer %s on %s, whose paths read setup %.1f ps, under %s ps" $name $port $setup $floor]
  }
}
close $file
set setups [lmap row $rows { lindex $row 3 }]
set worst [expr {[llength $setups] ? [format %.1f [tcl::mathfunc::min {*}$setups]] : "none"}]
puts "port hold buffers of [file tail $::env(IN)], $parasitics, core period $::env(CORE_PERIOD_PS) ps:\
  [llength $rows] of $total hold buffers on port inputs, worst setup through one $worst ps"
puts "port-hold-buffers: [expr {$failures ? "FAIL" : "PASS"}], $failures on fetch or training inputs with setup under $floor ps"
exit [expr {$failures ? 1 : 0}]
