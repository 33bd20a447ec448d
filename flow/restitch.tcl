# Scan chains reordered on the built clock tree. The chains are stitched by location after global
# placement, before any tree exists, so most links join registers on different leaves of the tree.
# A link between two leaves carries the whole non-common clock path into its hold check (the OCV
# derate of both branches and the skew between them), and most such links at the tree stage needed
# hold buffers; a link inside one leaf shares its clock path up to the leaf and needed none.
# Each chain keeps its registers, its first net and its last register (which feeds scan_out, or the
# lockup latch on chain 7). Between them, its registers are grouped by the leaf net that clocks them,
# and the chain is walked from its first register: the next group is the one with the register
# nearest to the last one placed, a group on another parent net counting as farther by a penalty,
# and inside a group each next register is the nearest one left.

proc scan_is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match HB* $name]}]
}

proc scan_output {inst} {
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "restitch: [$inst getName] has no Q or QN"
}

proc scan_input {inst} {
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm D] }
  return $iterm
}

# the register, latch or scan-in port behind a scan input, through buffers
proc scan_source {iterm} {
  set net [$iterm getNet]
  while 1 {
    if {$net eq "NULL"} { error "restitch: [[$iterm getInst] getName] has an open scan input" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} { error "restitch: no driver behind [[$iterm getInst] getName]" }
      return [list port [[lindex $bterms 0] getName]]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return [list inst $inst] }
    if {![scan_is_buffer $inst]} {
      error "restitch: [[$iterm getInst] getName] is fed through [[$inst getMaster] getName] [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc scan_clock_net {inst} {
  foreach name {CLK CLKN} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return [$iterm getNet] }
  }
  error "restitch: [$inst getName] has no clock pin"
}

# the net one level above a leaf net: the input of the buffer or gate that drives it
proc scan_parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [[$iterm getNet] getName] }
  }
  return ""
}

proc scan_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# the order within one segment of a chain, its last register kept last; a group whose leaf hangs on
# another parent net than the last one placed counts as farther by penalty (um), since two sibling
# leaves share their clock path up to their parent
proc leaf_order {segment penalty} {
  set last [lindex $segment end]
  set groups [dict create]
  foreach inst [lrange $segment 0 end-1] {
    dict lappend groups [[scan_clock_net $inst] getName] $inst
  }
  set order {}
  set here [lindex $segment 0]
  set penalty [ord::microns_to_dbu $penalty]
  while {[dict size $groups]} {
    set best ""
    set nearest ""
    set parent [scan_parent_net [scan_clock_net $here]]
    dict for {net members} $groups {
      set cost 0
      if {[scan_parent_net [scan_clock_net [lindex $members 0]]] ne $parent} { set cost $penalty }
      foreach inst $members {
        set distance [expr {[scan_distance $here $inst] + $cost}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set best $net
        }
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
    while {[llength $members]} {
      set pick 0
      set nearest ""
      set index 0
      foreach inst $members {
        set distance [scan_distance $here $inst]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set pick $index
        }
        incr index
      }
      set here [lindex $members $pick]
      lappend order $here
      set members [lreplace $members $pick $pick]
    }
  }
  lappend order $last
  return $order
}

# links within one leaf, and the chains' length, of an order of chains
proc chain_figures {chains} {
  set same 0
  set links 0
  set length 0
  foreach chain $chains {
    for {set i 1} {$i < [llength $chain]} {incr i} {
      set a [lindex $chain [expr {$i - 1}]]
      set b [lindex $chain $i]
      incr links
      if {[scan_clock_net $a] eq [scan_clock_net $b]} { incr same }
      incr length [scan_distance $a $b]
    }
  }
  return [list $links $same [ord::dbu_to_microns $length]]
}

# buffers left without a load by the restitching are removed, back to their source
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads} return
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![scan_is_buffer $inst]} return
    set input [[$inst findITerm A] getNet]
    puts "restitch: [$inst getName] drives nothing now and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc restitch_chains {count penalty} {
  set block [ord::get_db_block]
  # each scan cell's source, and the successor of each source
  set successor [dict create]
  set cells 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match SDFH* $name] && ![string match DLL* $name]} continue
    lassign [scan_source [scan_input $inst]] kind source
    set key [expr {$kind eq "port" ? "port:$source" : [$source getName]}]
    if {[dict exists $successor $key]} { error "restitch: $key feeds two scan cells" }
    dict set successor $key $inst
    incr cells
  }
  # the chains as stitched, each split at its lockup latch into segments
  set old {}
  set new {}
  set traced 0
  for {set k 0} {$k < $count} {incr k} {
    set key "port:scan_in\[$k\]"
    if {![dict exists $successor $key]} { error "restitch: scan_in\[$k\] feeds no scan cell" }
    set chain {}
    while {[dict exists $successor $key]} {
      set inst [dict get $successor $key]
      lappend chain $inst
      set key [$inst getName]
      if {[llength $chain] > $cells} { error "restitch: chain $k loops" }
    }
    incr traced [llength $chain]
    set segments {}
    set segment {}
    foreach inst $chain {
      if {[string match DLL* [[$inst getMaster] getName]]} {
        lappend segments $segment [list $inst]
        set segment {}
      } else {
        lappend segment $inst
      }
    }
    lappend segments $segment
    set order {}
    foreach segment $segments {
      if {[llength $segment] > 2} {
        lappend order {*}[leaf_order $segment $penalty]
      } else {
        lappend order {*}$segment
      }
    }
    if {[lsort $order] ne [lsort $chain]} { error "restitch: chain $k lost or gained a cell" }
    lappend old $chain
    lappend new $order
  }
  if {$traced != $cells} { error "restitch: $traced of $cells scan cells lie on the chains" }

  # the new links; a cell whose source is unchanged keeps its wire and any buffer on it
  set changed 0
  set freed {}
  foreach chain $old order $new {
    set first_net [[scan_input [lindex $chain 0]] getNet]
    set previous ""
    foreach inst $order {
      set input [scan_input $inst]
      if {$previous eq ""} {
        set net $first_net
        lassign [scan_source $input] kind source
        set same [expr {$kind eq "port"}]
      } else {
        set net [[scan_output $previous] getNet]
        lassign [scan_source $input] kind source
        set same [expr {$kind eq "inst" && $source eq $previous}]
      }
      if {!$same} {
        lappend freed [[$input getNet] getName]
        $input disconnect
        $input connect $net
        incr changed
      }
      set previous $inst
    }
  }
  foreach name $freed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    remove_unloaded_buffers $net
  }
  lassign [chain_figures $old] links same length
  puts [format "restitch: before, %d of %d links within one leaf, %.0f um of links" $same $links $length]
  lassign [chain_figures $new] links same length
  puts [format "restitch: after, %d of %d links within one leaf, %.0f um of links; %d scan inputs moved" \
    $same $links $length $changed]
}
