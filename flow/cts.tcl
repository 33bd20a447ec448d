read_db $::env(IN)
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/clock_settings.tcl
source $::env(FLOW_DIR)/figures.tcl
set block [ord::get_db_block]

# the tree builder would put the SRAMs on a macro tree of their own and clock them well ahead of
# their collars, so their clock pins leave the net while the register tree is built
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  lappend macros $inst
  $pin disconnect
}
if {[llength $macros] != 16} { error "[llength $macros] SRAMs found, not 16" }

# register tree for clk and hclk, with the clock gates' branches below their ICG cells; the
# tree builder finds no master for any dummy load it picks (CTS-0118), so it balances without them.
# The H-tree stops dividing once a region holds no more leaves than the design's fanout limit, so a
# limit of 8, for the tree builder alone, gives the arm of the L and the gated branches one more
# level, with shorter last wires; small clusters and buffers every 30 um keep the edges short too
set_max_fanout $tree_fanout [current_design]
repair_clock_inverters
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer -sink_clustering_enable \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance -repair_clock_nets -dont_use_dummy_load
# the fanout limit served the tree builder only; no limit binds the logic (the constraints set none)
set_max_fanout 1000000 [current_design]
estimate_parasitics -placement

# wires of the tree longer than this get a buffer, which holds the edge rate under the clock-path
# slew limit at the slow corner; the leaves are then balanced again with delay buffers
repair_clock_nets -max_wire_length $clock_wire_length
# the new buffers go on their wires' routes, which can leave one just outside the core where a wire
# runs along its edge, and each delay buffer of the balancing below takes its leaf's place
detailed_placement
source $::env(FLOW_DIR)/clock_balance.tcl
balance_clock_leaves $balance_percentile $balance_tolerance $balance_cell $balance_rounds
estimate_parasitics -placement

# the nearest leaf whose input net has room for another load
proc nearest_leaf {leaves x y} {
  global feeds feed_loads
  set best ""
  set nearest 1e12
  foreach leaf $leaves {
    set net [[[$leaf findITerm A] getNet] getName]
    if {[dict exists $feeds $net] && [dict get $feeds $net] >= $feed_loads} continue
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $leaf
    }
  }
  if {$best eq ""} { error "no leaf of the tree is left to feed a clock pin at $x $y" }
  dict incr feeds [[[$best findITerm A] getNet] getName]
  return [list $best $nearest]
}

# leaves of the clk tree at the common level, whose input nets feed the SRAMs; a leaf whose
# input sits off the median arrival is left out
set leaves {}
set arrivals {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_leaf_* $name] || [string match *hclk* $name]} continue
  set net [[$inst findITerm A] getNet]
  set gated 0
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} { set gated 1 }
    if {![string match BUF* $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$gated} continue
  set arrival [get_property [get_pins $name/A] arrival_max_rise]
  lappend leaves [list $inst $arrival]
  lappend arrivals $arrival
}
set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
set leaves [lmap entry $leaves {
  if {abs([lindex $entry 1] - $median) > $feed_window} continue
  lindex $entry 0
}]
puts [format "%d leaves can feed the SRAMs, input arrival %.1f ps" [llength $leaves] $median]
set feeds {}

# each SRAM hangs on the register tree beside it: a leaf buffer of its own, driven from the net
# that feeds the nearest ungated leaf, so it sees the same clock edge as its collar
set count 0
foreach macro $macros {
  lassign [[$macro findITerm clk] getAvgXY] found x y
  lassign [nearest_leaf $leaves $x $y] best nearest
  set name clkbuf_macro_$count
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "[$macro getName]: clk from $name, beside [$best getName] at [format %.1f [ord::dbu_to_microns $nearest]] um"
  incr count
}

# a strong buffer at each clock pin takes the wire to the tree's root, which would otherwise
# leave the port's driver with a 120 ps edge at the slow corner; the parasitics are estimated
# again first, since the SRAM hook-up above edited the database directly (EST-0104)
estimate_parasitics -placement
foreach port {clk hclk} {
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -net $port -buffer_cell $root_buffer -location [list $x $y] -buffer_name clkbuf_port_$port \
    -net_name ${port}_port
}
global_connect
detailed_placement
estimate_parasitics -placement

# in shift mode the tester drives clk and hclk with one waveform, so the fabric clock's small tree
# is delayed at its root until its registers see the edge with the core's; paths between the two
# are then timed in shift mode like any path inside one clock
balance_clock_roots hclk clk $root_delay_cell $root_delay_limit
detailed_placement
estimate_parasitics -placement

# port budgets now count from the propagated tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_corners "tree, before repair"
report_crossings "tree, before repair"

# timing repair with the tree in place; the hold margin covers the step to routed parasitics
repair_design
repair_timing -setup -repair_tns $repair_tns -verbose
# hold is repaired even where it costs setup, since a netlist far from its clock would otherwise
# refuse every hold buffer on a path that shares a driver with a failing setup path
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -verbose
# no optimize_mirroring here either, since it does not repeat (see flow/place.tcl)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "tree, after repair"
report_crossings "tree, after repair"
report_clock_skew -setup
report_clock_skew -hold

write_db $::env(OUT)
