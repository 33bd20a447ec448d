# Probe of clock tree options on a placed database, without timing repair: builds the tree with
# CTS_ARGS (and optionally a fanout bound CTS_FANOUT, a command CTS_POST after the tree and the leaf
# balancing CTS_BALANCE = "percentile tolerance cell rounds"), then writes each register clock's
# slow-corner arrival and slew to OUT and prints the clock pins over 60 ps. Used for runs/cts_balanced.rst.
read_db $::env(IN)
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/clock_settings.tcl
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  [$inst findITerm clk] disconnect
}
repair_clock_inverters
if {[info exists ::env(CTS_FANOUT)]} { set_max_fanout $::env(CTS_FANOUT) [current_design] }
if {[info exists ::env(CTS_SLEW)]} { cts::set_max_char_slew $::env(CTS_SLEW) }
eval clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer $::env(CTS_ARGS)
if {[info exists ::env(CTS_POST)]} { estimate_parasitics -placement; eval $::env(CTS_POST) }
if {[info exists ::env(CTS_BALANCE)]} { source $::env(FLOW_DIR)/clock_balance.tcl; balance_clock_leaves {*}$::env(CTS_BALANCE) }
foreach port {clk hclk} {
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -net $port -buffer_cell $root_buffer -location [list $x $y] -buffer_name clkbuf_port_$port -net_name ${port}_port
}
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {![$m isSequential] && ![string match ICG* [$m getName]]} continue
  set it [$inst findITerm CLK]
  if {$it eq "NULL" || [$it getNet] eq "NULL"} continue
  set pin [get_pins [$inst getName]/CLK]
  puts $out [format "%s %s %.1f %.1f" [$inst getName] [$m getName] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
close $out
set n 0; set worst 0; set wp none; set over 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    incr n
    set p [get_pins [[$it getInst] getName]/[[$it getMTerm] getName]]
    set s [get_property $p slew_max_rise]
    if {$s > 60} { incr over }
    if {$s > $worst} { set worst $s; set wp [get_full_name $p] }
  }
}
puts "TRIAL clock pins $n, over 60 ps $over, worst slew $worst at $wp"
if {[info exists ::env(ODB)]} { write_db $::env(ODB) }
