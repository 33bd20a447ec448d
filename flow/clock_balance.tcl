# Balancing of the register tree's leaves after the tree is built.
#
# The tree builder's H-tree reaches the arm of the L and the gated branches through longer wires,
# so some leaves see the clock later than others. The tree cannot be made faster there, so every
# leaf that sees the clock earlier than the target gets a delay buffer in front of its input, one a
# round, until its registers are within the tolerance. The target is a high percentile of the
# leaves' arrivals, so that a few late leaves do not pull the whole tree later.

# the clock port whose tree drives a net, found by walking up through buffers and clock gates
proc clock_root_of {net} {
  set seen 0
  while {$seen < 64} {
    incr seen
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

# leaf buffers of the tree, each with the mean slow-corner arrival at its register clock pins
proc clock_leaves {block} {
  set leaves {}
  set sums {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict lappend sums [$leaf getName] $arrival
  }
  dict for {name arrivals} $sums {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend leaves [list $name $mean]
  }
  return $leaves
}

# one buffer in front of each leaf that is early by more than the tolerance; returns the count.
# The target of each clock is set in the first round and kept, since a delayed leaf may overshoot
# it by up to one buffer's delay less the tolerance.
proc balance_round {block percentile tolerance delay_cell round} {
  global balance_targets
  set by_root {}
  foreach leaf [clock_leaves $block] {
    lassign $leaf name mean
    set root [clock_root_of [[[$block findInst $name] findITerm A] getNet]]
    if {$root eq ""} continue
    dict lappend by_root $root $leaf
  }
  set inserted 0
  dict for {root leaves} $by_root {
    set means [lsort -real [lmap leaf $leaves { lindex $leaf 1 }]]
    if {![dict exists $balance_targets $root]} {
      dict set balance_targets $root [lindex $means [expr {int($percentile * ([llength $means] - 1))}]]
    }
    set target [dict get $balance_targets $root]
    set early 0
    foreach leaf $leaves {
      lassign $leaf name mean
      if {$target - $mean <= $tolerance} continue
      set inst [$block findInst $name]
      set input [$inst findITerm A]
      lassign [$input getAvgXY] found x y
      # a buffer that also drives further clock cells gets its delay on its own registers alone,
      # since a delay in front of it would reach its child leaves, which are balanced by themselves
      set output [[$inst findITerm Y] getNet]
      set registers {}
      set others 0
      foreach load [$output getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend registers $load
        } else {
          incr others
        }
      }
      if {$others} {
        set x 0
        set y 0
        foreach load $registers {
          lassign [$load getAvgXY] found load_x load_y
          incr x $load_x
          incr y $load_y
        }
        set x [expr {$x / [llength $registers]}]
        set y [expr {$y / [llength $registers]}]
        set net [$output getName]
        set pins [lmap load $registers { sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName] }]
      } else {
        set net [[$input getNet] getName]
        set pins [get_pins $name/A]
      }
      set core [$block getCoreArea]
      set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
      insert_buffer -net $net -load_pins $pins -buffer_cell $delay_cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkdly${round}_$name
      incr early
      incr inserted
    }
    puts [format "clock balance: %s, %d leaves, target %.1f ps, spread %.1f to %.1f ps, %d delayed" \
      $root [llength $leaves] $target [lindex $means 0] [lindex $means end] $early]
  }
  return $inserted
}

proc balance_clock_leaves {percentile tolerance delay_cell rounds} {
  global balance_targets
  set balance_targets {}
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    if {[balance_round $block $percentile $tolerance $delay_cell $round] == 0} break
    detailed_placement
  }
  estimate_parasitics -placement
}

# the clock gate above a net, or its clock port where no gate lies between
proc branch_of {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# buffers up from a net that is left without a load, removed one after another
proc remove_unloaded {net} {
  set block [ord::get_db_block]
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[$net getFirstOutput] getInst]
    set input [[$inst findITerm A] getNet]
    puts "clock balance: [$inst getName] drives nothing now and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# registers of a leaf that is still late after the balancing move to the nearest balanced leaf of
# their own branch (the same clock gate or none) with room for them, since no delay can make a late
# leaf earlier; the late leaf's buffers that are then left without a load are removed
proc rehang_late_registers {late tolerance reach capacity} {
  global balance_targets
  set block [ord::get_db_block]
  set balanced {}
  set late_leaves {}
  foreach leaf [clock_leaves $block] {
    lassign $leaf name mean
    set net [[[$block findInst $name] findITerm Y] getNet]
    set root [clock_root_of $net]
    if {$root eq "" || ![dict exists $balance_targets $root]} continue
    set offset [expr {$mean - [dict get $balance_targets $root]}]
    if {$offset > $late} {
      lappend late_leaves $net
    } elseif {abs($offset) <= $tolerance} {
      dict lappend balanced [branch_of $net] $net
    }
  }
  set moved 0
  foreach net $late_leaves {
    set branch [branch_of $net]
    if {![dict exists $balanced $branch]} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} continue
      lassign [$load getAvgXY] found x y
      set best ""
      set nearest $reach
      foreach candidate [dict get $balanced $branch] {
        if {[llength [$candidate getITerms]] > $capacity} continue
        lassign [[$candidate getFirstOutput] getAvgXY] found candidate_x candidate_y
        set distance [ord::dbu_to_microns [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]]
        if {$distance < $nearest} {
          set nearest $distance
          set best $candidate
        }
      }
      if {$best eq ""} continue
      $load disconnect
      $load connect $best
      incr moved
    }
    remove_unloaded $net
  }
  puts "clock balance: $moved registers of late leaves moved to balanced leaves of their branch"
  estimate_parasitics -placement
}

# mean slow-corner arrival at the registers of one clock, SRAMs left out
proc register_mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} { error "no register is clocked by $clock" }
  return [expr {$total / $count}]
}

# delay buffers at the root of one clock's tree, right behind its port buffer, until its registers'
# mean arrival is within half a buffer's delay of the other clock's
proc balance_clock_roots {late early delay_cell limit} {
  set block [ord::get_db_block]
  # the buffer at the clock pin, whose output net is the root of the tree
  set port_loads [[[$block findBTerm $late] getNet] getITerms]
  if {[llength $port_loads] != 1} { error "$late drives [llength $port_loads] pins, not its port buffer alone" }
  set port_buffer [[lindex $port_loads 0] getInst]
  lassign [$port_buffer getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set step 0.0
  for {set count 0} {$count <= $limit} {incr count} {
    estimate_parasitics -placement
    set gap [expr {[register_mean_arrival $early] - [register_mean_arrival $late]}]
    puts [format "clock roots: %s registers %.1f ps before %s's after %d delay buffers" $late $gap $early $count]
    if {$count > 0 && $step == 0.0} { set step [expr {$last_gap - $gap}] }
    if {$gap <= 0 || ($step > 0 && $gap < $step / 2)} return
    if {$count == $limit} { error "$late still $gap ps before $early after $limit delay buffers" }
    set last_gap $gap
    set root [[[$port_buffer findITerm Y] getNet] getName]
    insert_buffer -net $root -buffer_cell $delay_cell -location $location -buffer_name clkdly_root_${late}_$count
  }
}
