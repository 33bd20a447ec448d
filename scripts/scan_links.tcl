# Hold at each scan link (a register's or lockup latch's output to the next register's SI), one
# corner a session ($::env(CORNER)), on a placed database with estimated parasitics or on a routed
# one with its SPEF ($::env(SPEF), optional), against the constraints in $::env(SDC). Writes one line
# a link to $::env(OUT): capture register, launch cell, buffers between them, whether both clock pins
# hang on one net, launch and capture clock arrival (min, rise), the SI pin's hold slack, and the
# Manhattan distance between the two cells. Fails on a scan input that it cannot trace to a cell.
source $::env(FLOW_DIR)/corner_libraries.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc clock_net {inst} {
  foreach name {CLK CLKN} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return [[$iterm getNet] getName] }
  }
  return ""
}

proc clock_arrival {inst} {
  foreach name {CLK CLKN} {
    if {[$inst findITerm $name] ne "NULL"} {
      return [get_property [get_pins [$inst getName]/$name] arrival_min_rise]
    }
  }
  error "no clock pin on [$inst getName]"
}

set out [open $::env(OUT) w]
puts $out "capture\tlaunch\tbuffers\tsame_net\tlaunch_clock\tcapture_clock\thold_slack\tdistance_um"
set links 0
set ports 0
set same 0
set under {0 0 5 0 10 0}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  set buffers 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]]} { set source ""; break }
      error "no driver on the scan input of [$inst getName]"
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master isSequential]} break
    if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
      error "[$inst getName]/SI is driven through [$master getName] [$source getName]"
    }
    incr buffers
    set net [[$source findITerm A] getNet]
  }
  if {$source eq ""} { incr ports; continue }
  lassign [$inst getLocation] x y
  lassign [$source getLocation] sx sy
  set slack [get_property [get_pins [$inst getName]/SI] slack_min]
  puts $out [format "%s\t%s\t%d\t%d\t%.2f\t%.2f\t%.2f\t%.1f" [$inst getName] [$source getName] $buffers \
    [expr {[clock_net $inst] eq [clock_net $source]}] [clock_arrival $source] [clock_arrival $inst] \
    $slack [ord::dbu_to_microns [expr {abs($x - $sx) + abs($y - $sy)}]]]
  incr links
  if {[clock_net $inst] eq [clock_net $source]} { incr same }
  foreach {limit count} $under {
    if {$slack < $limit} { dict incr under $limit }
  }
}
close $out
puts "scan links: $links, and $ports from scan-in ports; $same within one leaf"
foreach {limit count} $under { puts "scan links under $limit ps of hold: $count" }
if {$links == 0} { error "no scan links found" }
