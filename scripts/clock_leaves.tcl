foreach name {IN SDC CORNER OUT FLOW_HOME FLOW_DIR THREADS REPAIR_TNS} {
  if {![info exists ::env($name)]} {
    puts "FAIL environment variable $name is not set"
    exit 1
  }
}
foreach name {IN SDC SPEF} {
  if {[info exists ::env($name)] && ![file exists $::env($name)]} {
    puts "FAIL $::env($name) does not exist"
    exit 1
  }
}

# timed as the tree session of flow/cts.tcl times its tree
read_db $::env(IN)
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/clock_settings.tcl
if {[info exists ::env(SPEF)]} {
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(SPEF)
  }
  set parasitics "extracted from [file tail $::env(SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
# libraries.tcl sets its own corner variable, so the corner to report is read only now
set corner $::env(CORNER)
set out $::env(OUT)
if {[sta::find_scene $corner] eq "NULL"} {
  puts "FAIL corner $corner is not one of the scenes"
  exit 1
}
sta::worst_slack_cmd max
set block [ord::get_db_block]

# get_property gives a pin's arrival over all scenes (min from fast, max from slow), so the
# arrivals of one corner are read from the paths whose tag names that scene
proc corner_arrival {pin clock} {
  global corner
  set late ""
  set early ""
  foreach vertex [sta::Pin_vertices $pin] {
    if {$vertex eq "NULL"} continue
    foreach min_max {max min} {
      set iterator [$vertex path_iterator rise $min_max]
      while {[$iterator has_next]} {
        set path [$iterator next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ } [$path tag] match scene name]} continue
        if {$scene ne $corner || $name ne $clock} continue
        set time [expr {[$path arrival] * 1e12}]
        if {$min_max eq "max" && ($late eq "" || $time > $late)} { set late $time }
        if {$min_max eq "min" && ($early eq "" || $time < $early)} { set early $time }
      }
      $iterator finish
    }
  }
  if {$late eq "" || $early eq ""} { return "" }
  return [list $late $early]
}

proc iterm_arrival {iterm clock} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} { return "" }
  return [corner_arrival $pin $clock]
}

proc microns {dbu} {
  global block
  return [format %.1f [expr {double($dbu) / [$block getDbUnitsPerMicron]}]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {from to} {
  lassign [$from getAvgXY] found x0 y0
  lassign [$to getAvgXY] found x1 y1
  return [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

# routed lengths of a list of nets, written by the router's report to a file since its log
# lines stop after a thousand nets
proc routed_lengths {nets} {
  global out
  set sta_nets {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    lappend sta_nets [sta::Pin_net [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
  }
  utl::redirectStringBegin
  report_wire_length -net $sta_nets -detailed_route -file $out.routed.csv
  utl::redirectStringEnd
  set lengths {}
  set file [open $out.routed.csv]
  foreach line [split [read $file] \n] {
    if {[lindex [split $line] 0] eq "drt:"} { dict set lengths [string map {\\ ""} [lindex [split $line] 1]] [lindex [split $line] 2] }
  }
  close $file
  file delete $out.routed.csv
  return $lengths
}

# routed length where the net has a wire, else the half perimeter of its pins
proc net_length {net} {
  global lengths
  if {[$net getWire] ne "NULL"} {
    set name [string map {\\ ""} [$net getName]]
    if {![dict exists $lengths $name]} { error "no routed length of [$net getName]" }
    return [list routed [format %.1f [dict get $lengths $name]]]
  }
  set box [$net getTermBBox]
  return [list hpwl [microns [expr {[$box dx] + [$box dy]}]]]
}

proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return gate }
  if {[string match DLL* $master] || [string match DHL* $master]} { return latch }
  if {$master eq "fakeram_256x64"} { return macro }
  if {[string match clkbuf_port_* $name]} { return port }
  if {[string match clkdly_root_* $name]} { return root_delay }
  if {[regexp {^clkdly[0-9]+_} $name]} { return balance_delay }
  if {[string match delaybuf_* $name]} { return tree_delay }
  if {[string match clkbuf_macro_* $name]} { return macro_feed }
  if {[string match clkbuf_leaf_* $name]} { return leaf }
  if {[string match clkbuf_regs_* $name] || [string match clkbuf_0_* $name]} { return root }
  if {[regexp {^clkbuf_[0-9]+_} $name]} { return htree }
  if {[string match wire* $name] || [string match max_length* $name]} { return wire_repair }
  if {[[$inst getMaster] isSequential]} { return register }
  return other
}

# input and output clock pins of a tree cell
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  return NULL
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

# cells from the port down to a leaf, each with the pin that it drives towards the leaf
proc chain_of {leaf} {
  global chains
  set key [$leaf getName]
  if {[dict exists $chains $key]} { return [dict get $chains $key] }
  set cells [list $leaf]
  set inst $leaf
  while {1} {
    set input [clock_input $inst]
    if {$input eq "NULL"} { error "[$inst getName] has no clock input" }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "[$net getName] has no driver" }
    set inst [$driver getInst]
    set cells [linsert $cells 0 $inst]
    if {[llength $cells] > 64} { error "no port found above [$leaf getName]" }
  }
  dict set chains $key $cells
  return $cells
}
set chains {}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

set sinks_file [open $out.sinks.tsv w]
set leaves_file [open $out.leaves.tsv w]
set chain_file [open $out.chains.tsv w]
set summary [open $out.summary.txt w]
puts $sinks_file [join {clock sink kind master x_um y_um late_ps early_ps mid_ps leaf} \t]
puts $leaves_file [join {clock leaf leaf_kind master x_um y_um sinks macros registers mean_ps min_ps max_ps
  mean_mid_ps offset_ps status branch gate depth balance_delays inherited_delays wire_repairs repair_below_tree_ps
  tree_delays root_delays leaf_input_ps leaf_delay_ps leaf_wire_ps leaf_distance_um chain} \t]
puts $chain_file [join {clock leaf position cell kind master x_um y_um input_ps output_ps cell_ps wire_ps
  distance_um fanout length_kind length_um} \t]

proc report {line} {
  global summary
  puts $line
  puts $summary $line
}
report "input $::env(IN), parasitics: $parasitics, corner $corner"

set failures 0
foreach clock {clk hclk} {
  # sinks of the clock, grouped by the cell that drives their clock pin
  set groups {}
  set registers_late {}
  set registers_mid {}
  set macros_mid {}
  set missing 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set kind [cell_kind $inst]
    set times [corner_arrival $pin $clock]
    if {$times eq ""} {
      incr missing
      continue
    }
    lassign $times late early
    set mid [expr {($late + $early) / 2.0}]
    set driver [[$iterm getNet] getFirstOutput]
    set leaf [$driver getInst]
    lassign [$iterm getAvgXY] found x y
    puts $sinks_file [join [list $clock [get_full_name $pin] $kind [[$inst getMaster] getName] [microns $x] [microns $y] \
      [format %.1f $late] [format %.1f $early] [format %.1f $mid] [$leaf getName]] \t]
    dict lappend groups [$leaf getName] [list $iterm $kind $late $mid]
    if {$kind eq "macro"} { lappend macros_mid $mid }
    if {$kind eq "register"} {
      lappend registers_late $late
      lappend registers_mid $mid
    }
  }
  if {$missing} {
    incr failures
    report "FAIL $clock: $missing sinks have no arrival at $corner"
  }
  if {![llength $registers_late]} {
    incr failures
    report "FAIL $clock: no register sink has an arrival at $corner"
    continue
  }

  # the balancing target as clock_balance.tcl takes it: 90th percentile of the mean late
  # arrival of each buffer that drives registers, macros and gates left out
  set balanced {}
  dict for {name members} $groups {
    set leaf [$block findInst $name]
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set times {}
    foreach member $members {
      lassign $member iterm kind late
      if {$kind in {register latch}} { lappend times $late }
    }
    if {[llength $times]} { lappend balanced [mean $times] }
  }
  set target [percentile $balanced 0.9]

  set routed {}
  dict for {name members} $groups {
    foreach cell [chain_of [$block findInst $name]] {
      set net [[clock_output $cell] getNet]
      if {[$net getWire] ne "NULL"} { dict set routed $net 1 }
    }
  }
  set lengths {}
  if {[dict size $routed]} { set lengths [routed_lengths [dict keys $routed]] }

  set leaf_means {}
  set late_leaves {}
  set early_leaves {}
  dict for {name members} $groups {
    set leaf [$block findInst $name]
    set times {}
    set mids {}
    set macros 0
    foreach member $members {
      lassign $member iterm kind late mid
      lappend times $late
      lappend mids $mid
      if {$kind eq "macro"} { incr macros }
    }
    set leaf_mean [mean $times]
    lappend leaf_means $leaf_mean
    set offset [expr {$leaf_mean - $target}]

    # the chain from the port, with each cell's delay and the wire to the next cell
    set cells [chain_of $leaf]
    set counts [dict create balance_delay 0 wire_repair 0 tree_delay 0 root_delay 0]
    set gate -
    set branch -
    set descriptions {}
    set stages {}
    set position 0
    foreach cell $cells {
      set kind [cell_kind $cell]
      if {[dict exists $counts $kind]} { dict incr counts $kind }
      if {$kind eq "gate"} { set gate [$cell getName] }
      if {$kind eq "htree" && [regexp {^clkbuf_[1-3]_} [$cell getName]]} { set branch [$cell getName] }
      set input [clock_input $cell]
      set output [clock_output $cell]
      set in_times [iterm_arrival $input $clock]
      set out_times [iterm_arrival $output $clock]
      if {$position + 1 < [llength $cells]} {
        set next [clock_input [lindex $cells [expr {$position + 1}]]]
        set next_late [lindex [iterm_arrival $next $clock] 0]
        set distance [manhattan $output $next]
      } else {
        set next_late $leaf_mean
        set distance [manhattan $output [lindex $members 0 0]]
      }
      set in_late [lindex $in_times 0]
      set out_late [lindex $out_times 0]
      if {$in_late eq "" || $out_late eq "" || $next_late eq ""} {
        incr failures
        report "FAIL $clock: no arrival at $corner on [$cell getName] above $name"
        set cell_delay ""
        set wire_delay ""
      } else {
        set cell_delay [format %.1f [expr {$out_late - $in_late}]]
        set wire_delay [format %.1f [expr {$next_late - $out_late}]]
      }
      lappend stages [list $kind [expr {$cell_delay eq "" ? 0.0 : $cell_delay + $wire_delay}]]
      set net [$output getNet]
      lassign [net_length $net] length_kind length
      lassign [center $cell] x y
      puts $chain_file [join [list $clock $name $position [$cell getName] $kind [[$cell getMaster] getName] $x $y \
        [format %.1f $in_late] [format %.1f $out_late] $cell_delay $wire_delay $distance \
        [expr {[llength [$net getITerms]] - 1}] $length_kind $length] \t]
      lappend descriptions "[$cell getName]:$kind:$cell_delay+$wire_delay"
      incr position
    }
    if {$gate ne "-"} { set branch $gate }

    # delay cells in front of another cell that drives registers, which the balancing delays
    # for its own registers, and wire repairs below the last branch of the tree
    set inherited 0
    set below_tree 0.0
    set last_branch [lindex [lsearch -all -regexp -index 0 $stages {^(htree|root|gate)$}] end]
    set last [expr {[llength $stages] - 1}]
    for {set index 0} {$index < $last} {incr index} {
      lassign [lindex $stages $index] kind delay
      if {$kind eq "wire_repair" && $index > $last_branch} { set below_tree [expr {$below_tree + $delay}] }
      if {$kind ne "balance_delay"} continue
      set next $index
      while {[lindex $stages $next 0] eq "balance_delay"} { incr next }
      if {$next < $last} { incr inherited }
    }

    set status on_target
    set entry [list $name $offset [cell_kind $leaf] $branch [llength $members] $inherited $below_tree]
    if {$offset > 15} {
      set status late
      lappend late_leaves $entry
    } elseif {$offset < -15} {
      set status early
      lappend early_leaves $entry
    }

    set leaf_input [lindex [iterm_arrival [clock_input $leaf] $clock] 0]
    set leaf_output [lindex [iterm_arrival [clock_output $leaf] $clock] 0]
    lassign [center $leaf] x y
    set distances [lmap member $members { manhattan [clock_output $leaf] [lindex $member 0] }]
    puts $leaves_file [join [list $clock $name [cell_kind $leaf] [[$leaf getMaster] getName] $x $y \
      [llength $members] $macros [expr {[llength $members] - $macros}] [format %.1f $leaf_mean] \
      [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]] \
      [format %.1f [mean $mids]] [format %.1f $offset] $status $branch $gate [llength $cells] \
      [dict get $counts balance_delay] $inherited [dict get $counts wire_repair] [format %.1f $below_tree] \
      [dict get $counts tree_delay] [dict get $counts root_delay] [format %.1f $leaf_input] [format %.1f [expr {$leaf_output - $leaf_input}]] \
      [format %.1f [expr {$leaf_mean - $leaf_output}]] [tcl::mathfunc::max {*}$distances] \
      [join $descriptions " > "]] \t]
  }

  # summary of the clock
  lassign [list [tcl::mathfunc::min {*}$registers_mid] [tcl::mathfunc::max {*}$registers_mid]] low high
  report [format "%s: %d registers, mid arrival %.1f to %.1f ps, mean %.1f, skew %.1f ps" $clock \
    [llength $registers_mid] $low $high [mean $registers_mid] [expr {$high - $low}]]
  report [format "%s: late arrival %.1f to %.1f ps, mean %.1f, skew %.1f ps" $clock \
    [tcl::mathfunc::min {*}$registers_late] [tcl::mathfunc::max {*}$registers_late] [mean $registers_late] \
    [expr {[tcl::mathfunc::max {*}$registers_late] - [tcl::mathfunc::min {*}$registers_late]}]]
  if {[llength $macros_mid]} {
    report [format "%s: %d SRAM clock pins, mid arrival %.1f to %.1f ps" $clock [llength $macros_mid] \
      [tcl::mathfunc::min {*}$macros_mid] [tcl::mathfunc::max {*}$macros_mid]]
  }
  report [format "%s: %d leaves, %d of them driving registers through buffers; balancing target %.1f ps (late)" \
    $clock [dict size $groups] [llength $balanced] $target]
  set line "$clock: leaf mean late arrival"
  foreach fraction {0 0.1 0.5 0.9 1} {
    append line [format "  p%d %.1f" [expr {int($fraction * 100)}] [percentile $leaf_means $fraction]]
  }
  report $line
  set bins {}
  foreach value $leaf_means {
    dict incr bins [expr {int(floor(($value - $target) / 10.0)) * 10}]
  }
  set line "$clock: leaves by offset from the target, 10 ps bins:"
  foreach bin [lsort -integer [dict keys $bins]] {
    append line " $bin:[dict get $bins $bin]"
  }
  report $line
  report "$clock: [llength $late_leaves] leaves more than 15 ps late, [llength $early_leaves] more than 15 ps early"
  report "  status leaf offset kind branch sinks inherited_delays repair_below_tree"
  foreach entry [lsort -real -decreasing -index 1 $late_leaves] {
    report [format "  late  %s %+.1f ps %s %s %d %d %.1f ps" {*}$entry]
  }
  foreach entry [lsort -real -index 1 $early_leaves] {
    report [format "  early %s %+.1f ps %s %s %d %d %.1f ps" {*}$entry]
  }
}

close $sinks_file
close $leaves_file
close $chain_file
close $summary
if {$failures} {
  puts "clock-leaves: $failures failures"
  exit 1
}
