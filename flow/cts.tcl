read_db $::env(IN)
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/clock_settings.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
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

# the register tree's H-tree splits the L's bounding box by sink count and puts the upper arm's
# branch points in the lower half, so the arm's registers get a root buffer of their own inside
# the arm; the tree builder then builds their subtree as a child tree on their own net. Registers
# in the lower half of the arm's first SRAM row stay on the register tree, which reaches them from
# below, since the arm's branch points lie in the channel above that row
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set row_bottom [$die yMax]
set row_top [$die yMax]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMax] > $middle_x || [$box yMin] < $middle_y || [$box yMin] > $row_bottom} continue
  set row_bottom [$box yMin]
  set row_top [$box yMax]
}
set arm_bottom [expr {($row_bottom + $row_top) / 2}]
set arm_registers {}
set sum_x 0
set sum_y 0
foreach pin [[$block findNet clk] getITerms] {
  if {![$pin isInputSignal]} continue
  set master [[$pin getInst] getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  lassign [$pin getAvgXY] found x y
  if {$x >= $middle_x || $y <= $arm_bottom} continue
  lappend arm_registers $pin
  incr sum_x $x
  incr sum_y $y
}
set arm_net [odb::dbNet_create $block clk_arm]
$arm_net setSigType CLOCK
set arm_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] clkbuf_regs_arm]
[$arm_buffer findITerm A] connect [$block findNet clk]
[$arm_buffer findITerm Y] connect $arm_net
foreach pin $arm_registers {
  $pin disconnect
  $pin connect $arm_net
}
$arm_buffer setLocation [expr {$sum_x / [llength $arm_registers]}] [expr {$sum_y / [llength $arm_registers]}]
$arm_buffer setPlacementStatus PLACED
puts [format "upper arm above %.1f um: %d registers on clk_arm, root buffer at %.1f %.1f um" \
  [ord::dbu_to_microns $arm_bottom] [llength $arm_registers] \
  [ord::dbu_to_microns [expr {$sum_x / [llength $arm_registers]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $arm_registers]}]]]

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

# the tree builder hangs the arm's root buffer on the clock gates' tree, which reaches it about
# 100 ps later than the register tree's root does; it is fed from that root instead, and the
# gates' tree buffers that are left without a load are removed
set arm_input [$arm_buffer findITerm A]
set net [$arm_input getNet]
$arm_input disconnect
$arm_input connect [[[$block findInst clkbuf_0_clk_regs] findITerm Y] getNet]
remove_unloaded $net
estimate_parasitics -placement

# wires of the tree longer than this get a buffer, which holds the edge rate under the clock-path
# slew limit at the slow corner; the leaves are then balanced again with delay buffers
repair_clock_nets -max_wire_length $clock_wire_length
# the tree builder's and the wire repair's buffers come from the whole buffer list, weak and SLVT
# ones among them: a BUFx6f_ASAP7_75t_SL there fed three BUFx16f inputs at a 71 ps edge at SS on
# global route's estimate. Every one of them on a clock net takes the tree's own buffer
set resized 0
foreach inst [$block getInsts] {
  if {![string match wire* [$inst getName]] && ![string match max_length* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  if {[[$inst getMaster] getName] eq $tree_buffers} continue
  replace_cell [get_cells [$inst getName]] $tree_buffers
  incr resized
}
puts "clock tree: $resized wire buffers take $tree_buffers"
split_slow_clock_nets $tree_fanout $split_slew $tree_buffers
# the new buffers go on their wires' routes, which can leave one just outside the core where a wire
# runs along its edge, and each delay buffer of the balancing below takes its leaf's place
detailed_placement
balance_clock_leaves $balance_percentile $balance_tolerance $balance_cell $balance_rounds
rehang_late_registers $balance_tolerance $balance_tolerance $cluster_diameter $rehang_capacity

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

# each SRAM hangs on the register tree beside it: a leaf buffer of its own at its clock pin, as
# late as the nearest ungated leaf, so it sees the same clock edge as its collar. The wire to it, up
# to 66 um, gets a tree buffer of its own in place of the leaf's driver, fed from that driver's
# input. Tapping the leaf's own net put the wire on a net with seven other loads or behind a
# balancing BUFx2, 64 to 66 ps of slew at the feed's input on global route's estimate; the feed
# buffer beside the leaf instead drove the wire with the SRAM's 25 fF clock pin at its end, which
# put the top row's SRAMs up to 19 ps later still
set count 0
foreach macro $macros {
  lassign [[$macro findITerm clk] getAvgXY] found x y
  lassign [nearest_leaf $leaves $x $y] best nearest
  set input [[$best findITerm A] getNet]
  set driver [$input getFirstOutput]
  set tap [expr {$driver eq "NULL" ? "its port" : [[$driver getInst] getName]}]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [$driver getInst]
    lassign [$driver getLocation] driver_x driver_y
    set input [add_clock_buffer $block $tree_buffers clkbuf_feed_$count [[$driver findITerm A] getNet] \
      $driver_x $driver_y]
  }
  set net [add_clock_buffer $block [[$best getMaster] getName] clkbuf_macro_$count $input [expr {int($x)}] [expr {int($y)}]]
  [$macro findITerm clk] connect $net
  puts "[$macro getName]: clk from clkbuf_macro_$count, beside [$best getName] at [format %.1f [ord::dbu_to_microns $nearest]] um, wire driven beside $tap"
  incr count
}

# registers still far behind go to a balanced leaf farther off, since each sets the tree's skew alone
estimate_parasitics -placement
rehang_late_registers $outlier_late $balance_tolerance $outlier_reach $rehang_capacity
retap_late_leaves $late_retap $late_tolerance $late_reach $early_tap_loads $tree_buffers $balance_cell $early_slew

# registers that capture fetch and training inputs straight from the port get early leaves; their
# hold is timed against the port budgets, which count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
early_port_registers $early_ports $hold_margin $early_setup_floor $early_offset $early_skew_budget $early_tolerance \
  $early_reach $early_tap_loads $tree_buffers $balance_cell $early_slew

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

# the chains, stitched by location before the tree, are reordered leaf by leaf (flow/restitch.tcl)
source $::env(FLOW_DIR)/restitch.tcl
restitch_chains 8 $restitch_penalty
estimate_parasitics -placement

# port budgets now count from the propagated tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_corners "tree, before repair"
report_crossings "tree, before repair"

# the tree before its timing repair, kept for the hold analysis of the scan links (make scan-links)
if {[info exists ::env(PRE_REPAIR)]} { write_db $::env(PRE_REPAIR) }

# timing repair with the tree in place; the hold margin covers the step to routed parasitics
repair_design
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns $repair_tns -verbose
report_corners "tree, after setup repair"

# leaves whose skew costs setup move by a delay cell, and the budgets count from the new mean
schedule_setup_skew $balance_cell $skew_guard
read_sdc $::env(SDC)
estimate_parasitics -placement
report_corners "tree, after the skew moves"
repair_hold $hold_margin $tree_setup_margin
# no optimize_mirroring here either, since it does not repeat (see flow/place.tcl)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "tree, after repair"
report_crossings "tree, after repair"
report_clock_skew -setup
report_clock_skew -hold

write_db $::env(OUT)
