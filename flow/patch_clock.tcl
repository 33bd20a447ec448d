# The clock tree's last slew and skew misses after the ECO's route, mended by threshold swaps of
# its buffers, with no wire moved: at the slow corner, where the tree is built to meet both,
#  1. the driver of any clock net with a pin over the slew aim moves one step faster;
#  2. while the registers of clk spread over more than the skew aim, a buffer on the clock path of
#     the latest register, nearest the register first, moves one step faster, and the swap is kept
#     only if that register comes earlier, the spread does not grow and the earliest register stays
#     where it was.
# A swap in step 2 makes every register below the buffer launch earlier, so it is refused where one
# of them is guarded for hold at the fast corner (flow/hold_guard.tcl) or where a register below has
# setup under the setup floor in this mode. The hold and setup swaps of the patch stage follow.
source $::env(FLOW_DIR)/open_corner.tcl
source $::env(FLOW_DIR)/clock_settings.tcl

# the aims: 3 ps inside the constraints' clock-path slew limit of 60 ps and the specification's 50 ps
# of register skew at the slow corner, in at most 40 swaps for skew; a swap for skew is kept only
# while every register below the buffer keeps 20 ps of setup in the mode patched. They stand here,
# not among the tree's settings, which the earlier stages read
set clock_slew_limit 60
set clock_skew_target 50
set patch_clock_margin 3
set patch_clock_rounds 40
set patch_clock_setup_floor 20

set label "patch clock $::env(MODE) $::env(CORNER)"
set block [ord::get_db_block]

set guarded {}
set stream [open $::env(GUARD)]
foreach name [split [string trim [read $stream]] "\n"] { if {$name ne ""} { dict set guarded $name 1 } }
close $stream

proc faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} { return "" }
  set next [dict get {R L L SL SL ""} $vt]
  if {$next eq "" || [get_lib_cells -quiet $stem$next] eq ""} { return "" }
  return $stem$next
}

# the pins of the clock network: the timer's clock pins and every pin of a database clock net, as
# the project's clock check reads them
proc clock_network {} {
  set network [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_clock]} { dict set network [get_full_name $pin] $pin }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && $pin ne "NULL"} { dict set network [get_full_name $pin] $pin }
    }
  }
  return $network
}

proc worst_clock_slew {} {
  set worst 0.0
  set where ""
  dict for {name pin} [clock_network] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set where $name
    }
  }
  return [list $worst $where]
}

# rising-edge arrival of each register clock pin of clk, midway between early and late, SRAMs left out
proc arrivals {} {
  set times {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} continue
    lappend times [list [expr {($early + $late) / 2.0}] $pin]
  }
  return [lsort -real -index 0 $times]
}

# the registers below a clock buffer or gate, through buffers and gates
proc registers_below {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend found $load
        } else {
          lappend queue $load
        }
      }
    }
  }
  return $found
}

proc replace {name master} {
  replace_cell [get_cells $name] $master
}

# 1. slew
set swaps {}
set slew_aim [expr {$clock_slew_limit - $patch_clock_margin}]
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  dict for {name pin} [clock_network] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_aim} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [$driver instance]] $slew
    }
  }
  set count 0
  dict for {name slew} $drivers {
    set master [get_property [get_cells $name] ref_name]
    set next [faster $master]
    if {$next eq ""} {
      puts [format "%s: %s drives a clock pin at %.1f ps and has no faster flavour" $label $name $slew]
      continue
    }
    replace $name $next
    lappend swaps [list $name $master $next slew]
    puts [format "%s: %s %s to %s for a clock slew of %.1f ps" $label $name $master $next $slew]
    incr count
  }
  if {!$count} break
}
lassign [worst_clock_slew] worst where
puts [format "%s: worst clock slew %.1f ps at %s, aim %.1f" $label $worst $where $slew_aim]

# 2. skew
set skew_aim [expr {$clock_skew_target - $patch_clock_margin}]
set refused {}
for {set round 1} {$round <= $patch_clock_rounds} {incr round} {
  set times [arrivals]
  set low [lindex $times 0 0]
  set high [lindex $times end 0]
  set spread [expr {$high - $low}]
  if {$spread <= $skew_aim} break
  set late_pin [lindex $times end 1]
  set late [get_cells -of_objects $late_pin]
  # the clock path of the latest register, from its clock pin back to a net with more than the tree's
  # fanout of loads
  set path {}
  set iterm [[sta::sta_to_db_inst $late] findITerm CLK]
  while {[llength $path] < 4} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > $tree_fanout + 10} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} break
    lappend path $cell
    set iterm [$cell findITerm A]
    if {$iterm eq "NULL"} break
  }
  set kept 0
  foreach cell $path {
    set name [$cell getName]
    if {[dict exists $refused $name]} continue
    set master [[$cell getMaster] getName]
    set next [faster $master]
    if {$next eq ""} { dict set refused $name 1; continue }
    set below [registers_below $cell]
    set guard ""
    foreach register $below {
      if {[dict exists $guarded [$register getName]]} { set guard "[$register getName] is guarded for hold"; break }
    }
    if {$guard ne ""} {
      puts "$label: $name left, $guard"
      dict set refused $name 1
      continue
    }
    replace $name $next
    set after [arrivals]
    set new_low [lindex $after 0 0]
    set new_spread [expr {[lindex $after end 0] - $new_low}]
    set gain [expr {$high - ([get_property $late_pin arrival_min_rise] + [get_property $late_pin arrival_max_rise]) / 2.0}]
    set setup ""
    foreach register $below {
      foreach pin [get_pins -of_objects [get_cells [$register getName]] -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $patch_clock_setup_floor} { set setup "[get_full_name $pin] at $slack ps"; break }
      }
      if {$setup ne ""} break
    }
    if {$new_low < $low - 0.05 || $new_spread > $spread + 0.05 || $gain < 0.3 || $setup ne ""} {
      replace $name $master
      dict set refused $name 1
      puts [format "%s: %s %s to %s undone: %.1f ps earlier, spread %.1f to %.1f ps, earliest %.1f to %.1f ps%s" \
        $label $name $master $next $gain $spread $new_spread $low $new_low [expr {$setup ne "" ? ", setup $setup" : ""}]]
      continue
    }
    lappend swaps [list $name $master $next skew]
    puts [format "%s: %s %s to %s over %d registers, %.1f ps earlier, spread %.1f to %.1f ps" $label $name \
      $master $next [llength $below] $gain $spread $new_spread]
    set kept 1
    break
  }
  if {!$kept} {
    puts [format "%s: no buffer on the clock path of %s can move; spread %.1f ps" $label [get_full_name $late] $spread]
    break
  }
}
set times [arrivals]
puts [format "%s, after %d swaps: registers %.1f to %.1f ps, spread %.1f ps, aim %.1f" $label [llength $swaps] \
  [lindex $times 0 0] [lindex $times end 0] [expr {[lindex $times end 0] - [lindex $times 0 0]}] $skew_aim]
foreach swap $swaps { puts "swap [join $swap { }]" }
write_db $::env(OUT)
