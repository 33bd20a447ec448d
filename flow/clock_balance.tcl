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
# leaf earlier; the late leaf's buffers that are then left without a load are removed. A leaf has
# room while it drives fewer registers than the capacity, which lies above the cluster size, since
# the tree builder fills its clusters to that size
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
  set left 0
  foreach net $late_leaves {
    set branch [branch_of $net]
    if {![dict exists $balanced $branch]} {
      foreach load [$net getITerms] { if {[$load isInputSignal]} { incr left } }
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} continue
      lassign [$load getAvgXY] found x y
      set best ""
      set nearest $reach
      foreach candidate [dict get $balanced $branch] {
        # the driver's pin and the loads: room while the loads are fewer than the capacity
        if {[llength [$candidate getITerms]] - 1 >= $capacity} continue
        lassign [[$candidate getFirstOutput] getAvgXY] found candidate_x candidate_y
        set distance [ord::dbu_to_microns [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]]
        if {$distance < $nearest} {
          set nearest $distance
          set best $candidate
        }
      }
      if {$best eq ""} {
        incr left
        continue
      }
      $load disconnect
      $load connect $best
      incr moved
    }
    remove_unloaded $net
  }
  puts "clock balance: $moved registers of [llength $late_leaves] late leaves moved to balanced leaves of their branch, $left left with no balanced leaf in reach"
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

# the worst slew at the pins of a net, in ps
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

# Registers that take a fetch or training input straight from its port move to leaves of their own
# that see the clock early. The port budgets let an input change at the reference register's clock
# (the register nearest the mean arrival), and an input path to such a register carries the 5% derate
# of two clock paths that share only the root, about 20 ps at FF and 32 ps at SS, so each of those
# registers read hold under zero on the tree and took a hold buffer. A register moves when its hold
# slack is under the repair margin and its setup slack is at least the floor, which leaves out the
# fetch stage's own logic. Its new leaf taps the buffered or gated clock net of its branch within
# reach whose arrival, with up to three delay cells and the leaf buffer, lands nearest the target;
# the cells sit at the tap and the leaf drives the wire to its registers. The target is the offset
# ahead of the register mean, but no more than the skew budget ahead of the latest register.
proc early_port_registers {ports hold_margin setup_floor offset skew_budget tolerance reach tap_loads leaf_cell
                           delay_cell slew_limit} {
  set block [ord::get_db_block]
  set groups {}
  set group_nets {}
  set count 0
  foreach pin [get_fanout -from [get_ports $ports] -endpoints_only -trace_arcs enabled] {
    if {[get_property $pin direction] ne "input"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "" || $setup eq "" || $hold >= $hold_margin || $setup < $setup_floor} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict lappend groups [[$clock_pin getNet] getName] $clock_pin
    dict set group_nets [[$clock_pin getNet] getName] [$clock_pin getNet]
    incr count
  }
  lassign [register_arrivals clk] earliest mean latest
  set target [expr {max($mean - $offset, $latest - $skew_budget)}]
  puts [format "early leaves: %d registers on %d leaves, registers %.1f to %.1f ps, mean %.1f, target %.1f ps" \
    $count [dict size $groups] $earliest $latest $mean $target]

  set result [leaves_from_taps $groups $group_nets $target $tolerance $reach $tap_loads $leaf_cell $delay_cell \
    $slew_limit early]
  lassign $result moved new_leaves
  lassign [register_arrivals clk] earliest mean latest
  puts [format "early leaves: %d registers moved to %d early leaves; registers %.1f to %.1f ps, mean %.1f" \
    $moved [llength $new_leaves] $earliest $latest $mean]
}

# registers in groups (by the clock net that drives them now) move to new leaves, each on the
# buffered or gated clock net of their branch within reach whose arrival, with up to three delay
# cells and the leaf buffer, lands nearest the target; the cells sit at the tap and the leaf drives
# the wire to its registers. Returns the count of registers moved and the new leaves
proc leaves_from_taps {groups group_nets target tolerance reach tap_loads leaf_cell delay_cell slew_limit prefix} {
  set block [ord::get_db_block]
  # taps: clock nets driven by a buffer or a clock gate, with the driver's arrival and place
  set taps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    set arrival [get_property [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    if {$arrival eq ""} continue
    lassign [$driver getAvgXY] found x y
    lappend taps [list $net $arrival $x $y [branch_of $net] [net_slew $net]]
  }
  set step [delay_cell_delay $delay_cell]
  set taken {}

  set index 0
  set moved 0
  set new_leaves {}
  dict for {name pins} $groups {
    set net [dict get $group_nets $name]
    set branch [branch_of $net]
    set leaf [[$net getFirstOutput] getInst]
    set leaf_input [get_property [sta::find_pin [$leaf getName]/A] arrival_max_rise]
    set sum_x 0
    set sum_y 0
    set sum 0.0
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      set sum [expr {$sum + [get_property [sta::find_pin [[$pin getInst] getName]/CLK] arrival_max_rise]}]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set now [expr {$sum / [llength $pins]}]
    set leaf_delay [expr {$now - $leaf_input}]
    if {$now <= $target + $tolerance} continue
    set best ""
    foreach tap $taps {
      lassign $tap candidate arrival tap_x tap_y tap_branch slew
      if {$tap_branch ne $branch || $candidate eq $net || $slew > $slew_limit} continue
      if {[dict exists $taken [$candidate getName]] && [dict get $taken [$candidate getName]] >= $tap_loads} continue
      set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
      if {$distance > $reach} continue
      for {set delays 0} {$delays <= 3} {incr delays} {
        set expected [expr {$arrival + $delays * $step + $leaf_delay}]
        set miss [expr {abs($expected - $target)}]
        if {$best eq "" || $miss < [lindex $best 0] - 0.5 || ($miss < [lindex $best 0] + 0.5 && $distance < [lindex $best 3])} {
          set best [list $miss $candidate $delays $distance $expected $tap_x $tap_y]
        }
      }
    }
    if {$best eq "" || [lindex $best 0] > $tolerance} {
      puts [format "$prefix leaves: %s, %d registers at %.1f ps, no tap within %d um lands within %d ps of the target" \
        $name [llength $pins] $now $reach $tolerance]
      continue
    }
    lassign $best miss tap delays distance expected tap_x tap_y
    dict incr taken [$tap getName]
    set input $tap
    for {set k 0} {$k < $delays} {incr k} {
      set input [add_clock_buffer $block $delay_cell clkdly_${prefix}_${index}_$k $input $tap_x $tap_y]
    }
    set output [add_clock_buffer $block $leaf_cell clkbuf_${prefix}_$index $input $tap_x $tap_y]
    foreach pin $pins {
      $pin disconnect
      $pin connect $output
      incr moved
    }
    lappend new_leaves clkbuf_${prefix}_$index
    puts [format "$prefix leaves: %d registers of %s from %.1f ps to %s through %d delay cells, %.1f um away, expected %.1f ps" \
      [llength $pins] $name $now [$tap getName] $delays $distance $expected]
    remove_unloaded $net
    incr index
  }
  detailed_placement
  estimate_parasitics -placement

  # one delay cell more or less where a new leaf came out off the target
  for {set round 0} {$round < 2} {incr round} {
    set changed 0
    foreach leaf $new_leaves {
      set inst [$block findInst $leaf]
      set arrival [leaf_register_arrival $inst]
      set input [$inst findITerm A]
      set driver [[$input getNet] getFirstOutput]
      if {$arrival > $target + $tolerance && $driver ne "NULL" && [string match clkdly_${prefix}* [[$driver getInst] getName]]} {
        set delay [$driver getInst]
        set net [$input getNet]
        set upstream [[$delay findITerm A] getNet]
        $input disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        $input connect $upstream
        incr changed
      } elseif {$arrival < $target - $tolerance} {
        lassign [$inst getLocation] x y
        insert_buffer -net [[$input getNet] getName] -load_pins [get_pins $leaf/A] -buffer_cell $delay_cell \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkdly_${prefix}_fix${round}_$leaf
        incr changed
      }
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
  }
  foreach leaf $new_leaves {
    set inst [$block findInst $leaf]
    puts [format "$prefix leaves: %s, %d registers at %.1f ps, target %.1f" $leaf \
      [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}] [leaf_register_arrival $inst] $target]
  }
  return [list $moved $new_leaves]
}

# a clock buffer at a place, driven from a net, driving a new clock net, which is returned
proc add_clock_buffer {block master name input x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# mean slow-corner arrival at the registers of a leaf buffer
proc leaf_register_arrival {inst} {
  set times {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend times [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# earliest, mean and latest slow-corner arrival at the registers of one clock, SRAMs left out
proc register_arrivals {clock} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} continue
    lappend times [get_property $pin arrival_max_rise]
  }
  if {![llength $times]} { error "no register is clocked by $clock" }
  return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}

# delay of one delay cell driving another, slow corner, rising edge
proc delay_cell_delay {cell} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkdly* [$inst getName]] || [[$inst getMaster] getName] ne $cell} continue
    set input [get_property [sta::find_pin [$inst getName]/A] arrival_max_rise]
    set output [get_property [sta::find_pin [$inst getName]/Y] arrival_max_rise]
    if {$input ne "" && $output ne ""} { lappend delays [expr {$output - $input}] }
    if {[llength $delays] >= 50} break
  }
  if {![llength $delays]} { return 25.0 }
  return [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
}

# Leaves moved by one delay cell where the skew between them costs setup. A leaf ahead of the
# register mean whose registers capture a path under zero and launch only paths with more than two
# steps and the guard to spare gets one more delay cell in front; a leaf behind the mean whose
# registers launch a path under zero, capture with that much to spare and sit behind a balancing
# delay cell of their own loses it. A move stays within the registers' present spread of arrivals,
# so the tree's skew does not grow, and leaves that hold port registers keep their place, since the
# port budgets count from the mean.
proc schedule_setup_skew {delay_cell guard} {
  set block [ord::get_db_block]
  set step [delay_cell_delay $delay_cell]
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
  set leaves [clock_leaves $block]
  lassign [register_arrivals clk] low mean high

  # each leaf's worst capture and launch slack, with the endpoint or startpoint that sets it
  set moves {}
  foreach leaf $leaves {
    set name [lindex $leaf 0]
    set inst [$block findInst $name]
    set capture ""
    set launch ""
    set ports 0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set register [$load getInst]
      set master [$register getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} continue
      set full [get_full_name [get_cells -of_objects [sta::find_pin [$register getName]/[[$load getMTerm] getName]]]]
      if {[dict exists $port_registers $full]} { set ports 1 }
      foreach iterm [$register getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {D Q QN}} continue
        set slack [get_property [sta::find_pin [$register getName]/$pin_name] slack_max]
        if {$slack eq "" || $slack > 1e6} continue
        if {$pin_name eq "D"} {
          if {$capture eq "" || $slack < [lindex $capture 0]} { set capture [list $slack $full/D] }
        } elseif {$launch eq "" || $slack < [lindex $launch 0]} {
          set launch [list $slack $full/$pin_name]
        }
      }
    }
    if {$ports || $capture eq "" || $launch eq ""} continue
    lassign $capture in in_pin
    lassign $launch out out_pin
    set input [$inst findITerm A]
    set arrival [lindex $leaf 1]
    if {$in < 0 && $out - $in > 2 * $step + $guard && $arrival < $mean && $arrival + $step <= $high} {
      lappend moves [list later $name $in $in_pin $out $out_pin]
    } elseif {$out < 0 && $in - $out > 2 * $step + $guard && $arrival > $mean && $arrival - $step >= $low} {
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match clkdly* [[$driver getInst] getName]]} continue
      if {[llength [[$input getNet] getITerms]] != 2} continue
      lappend moves [list earlier $name $in $in_pin $out $out_pin]
    }
  }

  set index 0
  foreach move $moves {
    lassign $move direction name in in_pin out out_pin
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    if {$direction eq "later"} {
      lassign [$input getAvgXY] found x y
      insert_buffer -net [[$input getNet] getName] -load_pins [get_pins $name/A] -buffer_cell $delay_cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkdly_skew_$index
    } else {
      set net [$input getNet]
      set delay [[$net getFirstOutput] getInst]
      set upstream [[$delay findITerm A] getNet]
      $input disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      $input connect $upstream
    }
    puts [format "setup skew: %s %s by %.1f ps, capture %.1f ps at %s, launch %.1f ps from %s" \
      $name $direction $step $in $in_pin $out $out_pin]
    incr index
  }
  puts "setup skew: [llength $moves] leaves moved, arrivals kept within $low to $high ps"
  detailed_placement
  estimate_parasitics -placement
}

# clock nets with more loads than the tree's fanout and an edge slower than the limit are split: their
# loads are halved across the longer side of their box until each group is within the fanout, and each
# group gets a tree buffer at its centre. The tree builder left one net under each training skid
# buffer's clock gate with 32 loads along the bottom edge and a 108 ps edge at SS on the 937 ps placement
proc split_slow_clock_nets {fanout slew_limit buffer_cell} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= $fanout || [net_slew $net] <= $slew_limit} continue
    lappend slow [list $net $loads]
  }
  set index 0
  foreach entry $slow {
    lassign $entry net loads
    set groups [halve_groups $loads $fanout]
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
      set y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
      set pins [lmap load $group {
        set iterm [lindex $load 0]
        sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $buffer_cell -location [list $x $y] \
        -buffer_name clkbuf_split_$index
      incr index
    }
    puts [format "clock nets: %s, %d loads, split into %d groups" [$net getName] [llength $loads] [llength $groups]]
  }
  puts "clock nets: [llength $slow] nets split, $index buffers"
}

# groups of at most size places ({item x y}), halved across the longer side of their box
proc halve_groups {places size} {
  if {[llength $places] <= $size} { return [list $places] }
  set xs [lmap place $places { lindex $place 1 }]
  set ys [lmap place $places { lindex $place 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $places]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [halve_groups [lrange $sorted $half end] $size]]
}

# registers of leaves still late after the rehanging, where no balanced leaf of their branch lies
# within reach, get new leaves on earlier taps of their branch, aimed at the balancing target. In run
# perf_attempt3b, rehanging them on leaves up to 80 um off broke the clock-path slew limit (78 ps)
proc retap_late_leaves {late tolerance reach tap_loads leaf_cell delay_cell slew_limit} {
  global balance_targets
  set block [ord::get_db_block]
  set groups {}
  set group_nets {}
  set count 0
  foreach leaf [clock_leaves $block] {
    lassign $leaf name mean
    set net [[[$block findInst $name] findITerm Y] getNet]
    if {[clock_root_of $net] ne "clk" || ![dict exists $balance_targets clk]} continue
    if {$mean - [dict get $balance_targets clk] <= $late} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} continue
      dict lappend groups [$net getName] $load
      dict set group_nets [$net getName] $net
      incr count
    }
  }
  set target [dict get $balance_targets clk]
  puts [format "late leaves: %d registers on %d leaves more than %.1f ps after the target %.1f ps" \
    $count [dict size $groups] $late $target]
  if {![dict size $groups]} return
  lassign [leaves_from_taps $groups $group_nets $target $tolerance $reach $tap_loads $leaf_cell $delay_cell \
    $slew_limit late] moved new_leaves
  lassign [register_arrivals clk] earliest mean latest
  puts [format "late leaves: %d registers moved to %d new leaves; registers %.1f to %.1f ps, mean %.1f" \
    $moved [llength $new_leaves] $earliest $latest $mean]
}
