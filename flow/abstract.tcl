read_db $::env(IN)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# the outline as a list of x y corners, and each layer's pin shapes
set outline {}
set corners [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$corners size]} {incr index} {
  set corner [$corners get $index]
  lappend outline [$corner getX] [$corner getY]
}
set pin_shapes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box isVia]} continue
      dict lappend pin_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Rectangles that fill a rectilinear outline less the holes, built band by band between the y
# values of every corner and hole; a rectangle is extended upwards while its x span recurs.
proc fill_rectangles {outline holes} {
  set edges {}
  set ys {}
  foreach {x y} $outline {x_next y_next} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
    lappend ys $y
    if {$x == $x_next && $y != $y_next} {
      lappend edges [list $x [expr {min($y, $y_next)}] [expr {max($y, $y_next)}]]
    }
  }
  foreach hole $holes {
    lappend ys [lindex $hole 1] [lindex $hole 3]
  }
  set ys [lsort -integer -unique $ys]

  set rectangles {}
  set open [dict create]
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    set crossings {}
    foreach edge $edges {
      lassign $edge x low high
      if {$low <= $bottom && $high >= $top} { lappend crossings $x }
    }
    set spans {}
    foreach {left right} [lsort -integer $crossings] {
      set cuts {}
      foreach hole $holes {
        lassign $hole x1 y1 x2 y2
        if {$y1 <= $bottom && $y2 >= $top && $x2 > $left && $x1 < $right} { lappend cuts [list $x1 $x2] }
      }
      set from $left
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut x1 x2
        if {$x1 > $from} { lappend spans [list $from $x1] }
        set from [expr {max($from, $x2)}]
      }
      if {$from < $right} { lappend spans [list $from $right] }
    }

    set next [dict create]
    foreach span $spans {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $bottom}]
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} { lappend rectangles [list [lindex $span 0] $start [lindex $span 1] $bottom] }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rectangles [list [lindex $span 0] $start [lindex $span 1] [lindex $ys end]]
  }
  return $rectangles
}

# abstract
set lef $::env(VIEWS)/alaotra_btb.lef
write_abstract_lef -bloat_occupied_layers $lef

# The writer obstructs the bounding box on every layer that the layout uses, over the notch and
# the pins alike. Each layer's obstruction is redrawn as the L less that layer's pin shapes.
set file [open $lef]
set text [read $file]
close $file
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text found]} {
  error "no obstructions in $lef"
}
set obstructions "\n  OBS\n"
foreach {match layer} [regexp -all -inline -line {^    LAYER (\S+) ;$} [string range $text {*}$found]] {
  set holes [expr {[dict exists $pin_shapes $layer] ? [dict get $pin_shapes $layer] : {}}]
  append obstructions "    LAYER $layer ;\n"
  foreach rectangle [fill_rectangles $outline $holes] {
    append obstructions "     RECT  [lmap value $rectangle {format %.11g [expr {$value / double($micron)}]}] ;\n"
  }
}
append obstructions "  END\n"
set file [open $lef w]
puts -nonewline $file [string replace $text {*}$found $obstructions]
close $file

# final netlist, with and without supply pins
write_verilog -remove_cells {TAPCELL_* FILLER*} $::env(VIEWS)/alaotra_btb.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL_* FILLER*} $::env(VIEWS)/alaotra_btb_power.v
