# The lockup latch, moved onto a net of the clock tree that opens it with the registers.
#
# Sign-off counts a latch among its clock's sinks at the edge that opens it: the lockup latch (DLL*,
# open while the clock is low) at the falling edge, less the half period. The tree's buffers pass the
# falling edge more slowly than the rising one, about 2 ps a stage at SS and 24 ps over the 13 stages
# into the upper arm, so on a leaf beside its registers the latch opens 24 ps after they see their
# edge and stands out of their spread (runs/tree_trials.rst, The lockup latch). Moved at the tree
# stage, the latch changed the hold repair at global route, which cost 12.5 ps of setup elsewhere;
# here, on the routed database after the ECO's repair, only the latch's two nets change and are
# routed again with the ECO's other nets.

# a clock net whose slew is over this many ps does not take a latch
set latch_net_slew 40

# the late opening edge of a latch's clock pin less the half period, with the clock's name
proc latch_edge {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { error "[get_full_name $pin] is clocked by [llength $clocks] clocks, not one" }
  set clock [lindex $clocks 0]
  set late [get_property $pin arrival_max_fall]
  if {$late eq ""} { error "[get_full_name $pin] has no falling clock edge" }
  return [list [get_name $clock] [expr {$late - [get_property $clock period] / 2.0}]]
}

# the lockup latches whose edge is later than their clock's registers' mean (register_mean_arrival,
# flow/clock_balance.tcl) by more than the tolerance
proc late_latches {tolerance} {
  set late {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    lassign [latch_edge $pin] clock edge
    set mean [register_mean_arrival $clock]
    puts [format "latch: %s opens at %.1f ps, the registers of %s at %.1f ps on average" \
      [get_full_name $pin] $edge $clock $mean]
    if {$edge > $mean + $tolerance} { lappend late $inst }
  }
  return $late
}

# each late latch moves to the nearest clock net of its own branch within reach, driven by a buffer,
# on which it is expected to open within the tolerance of the registers' mean: the net's driver's
# rising edge plus the latch's own lag of its falling edge behind the rising one. A net whose slew is
# already over the given value is passed over, since the latch's wire adds to it (a leaf's input
# net that feeds the upper SRAMs' clock buffers went from under 60 ps to 63.3 ps at the tree stage).
proc rehang_late_latches {tolerance reach net_slew_limit} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [late_latches $tolerance] {
    set iterm [$inst findITerm CLK]
    set pin [get_pins [$inst getName]/CLK]
    set net [$iterm getNet]
    lassign [latch_edge $pin] clock edge
    set mean [register_mean_arrival $clock]
    set lag [expr {$edge - [get_property $pin arrival_max_rise]}]
    set branch [branch_of $net]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set nearest $reach
    foreach candidate [$block getNets] {
      if {[$candidate getSigType] ne "CLOCK" || $candidate eq $net} continue
      set driver [$candidate getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      if {$distance >= $nearest || [branch_of $candidate] ne $branch} continue
      set driver_pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set expected [expr {[get_property $driver_pin arrival_max_rise] + $lag}]
      if {abs($expected - $mean) > $tolerance || [net_slew $candidate] > $net_slew_limit} continue
      set nearest $distance
      set best $candidate
      set best_expected $expected
    }
    if {$best eq ""} {
      puts "latch: no clock net within $reach um is expected to open [$inst getName] in time; it stays"
      continue
    }
    puts [format "latch: %s moves from %s to %s, %.1f um from its driver, expected to open at %.1f ps" \
      [$inst getName] [$net getName] [$best getName] $nearest $best_expected]
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
  return $moved
}
