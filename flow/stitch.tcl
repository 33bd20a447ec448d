# scan chains stitched by location after global placement: eight chains of equal length along a
# serpentine through the die; the fabric clock's flops close chain 7 behind a lockup latch
set block [ord::get_db_block]
set chains 8
set band 10.8

proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set net [[$inst findITerm CLK] getNet] }
      BUF* - INV* - HB* { set net [[$inst findITerm A] getNet] }
      default break
    }
  }
  error "no clock port reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

# a first synchronizer stage is the stage1_q register of a sync_2ff, or any register whose D comes,
# through buffers and inverters only, from another clock's register or from a port with no clock;
# placement may already have buffered the wire from the source register
proc first_stage {flop domain} {
  if {[string match *.stage1_q* [$flop getName]]} { return 1 }
  set net [[$flop findITerm D] getNet]
  while 1 {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {![[$inst getMaster] isSequential]} { return 0 }
    return [expr {[clock_source [$inst findITerm CLK]] ne $domain}]
  }
}

# move a first stage away from the end of a chain
proc safe_end {chain domain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $chain $index] $domain]} break
  }
  if {$index < 0} { error "every register of a chain is a first synchronizer stage" }
  set keep [lindex $chain $index]
  lset chain $index [lindex $chain $last]
  lset chain $last $keep
  return $chain
}

proc connect_input {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

set core {}
set fabric {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  switch [clock_source [$inst findITerm CLK]] {
    clk { lappend core $inst }
    hclk { lappend fabric $inst }
    default { error "[$inst getName] is clocked by neither clk nor hclk" }
  }
}
set core [serpentine $core $band]
set fabric [serpentine $fabric $band]
set total [expr {[llength $core] + [llength $fabric]}]

set start 0
for {set k 0} {$k < $chains} {incr k} {
  set length [expr {$total / $chains + ($k < $total % $chains)}]
  if {$k < $chains - 1} {
    set members [safe_end [lrange $core $start [expr {$start + $length - 1}]] clk]
    incr start $length
  } else {
    set members [lrange $core $start end]
  }
  set chain($k) $members
}
set chain(7) [concat $chain(7) [safe_end $fabric hclk]]

# stitch: scan_in, each QN into the next SI, the last QN out to scan_out
set enable [[$block findBTerm scan_en] getNet]
for {set k 0} {$k < $chains} {incr k} {
  set input [$block findBTerm "scan_in\[$k\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $input connect $net
  }
  set previous ""
  foreach flop $chain($k) {
    if {$previous ne ""} {
      set net [[$previous findITerm QN] getNet]
      if {$k == 7 && [lsearch -exact $fabric $flop] >= 0 && [lsearch -exact $fabric $previous] < 0} {
        # shift runs both clocks as one, so the lockup latch holds the core's last bit for half a
        # cycle to give the fabric's first flop its hold time
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup_7]
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block scan_lockup_7_q]
        [$latch findITerm Q] connect $net
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
      }
    }
    connect_input [$flop findITerm SI] $net
    connect_input [$flop findITerm SE] $enable
    set previous $flop
  }

  set output [$block findBTerm "scan_out\[$k\]"]
  set tie [$output getNet]
  $output disconnect
  $output connect [[$previous findITerm QN] getNet]
  if {$tie ne "NULL" && [llength [$tie getITerms]] <= 1 && [llength [$tie getBTerms]] == 0} {
    foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tie
  }
  puts "scan chain $k: [llength $chain($k)] registers"
}
global_connect
