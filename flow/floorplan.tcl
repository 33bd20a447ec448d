set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design alaotra_btb
read_sdc $::env(SDC)

# the buffers that technology mapping left are removed, and timing repair buffers afresh
remove_buffers

# outline: a square of side D less its upper-right quarter, which the fetch block's tag arrays take;
# D gives 53% utilization of the core's L by the netlist at RTL freeze, after the scan swap (6,160 um2 of
# cells and 11,236 um2 of macros); a multiple of the row height
set side 212.22
set half [expr {$side / 2}]
set margin 1.08
set far [expr {$side - $margin}]
set inner [expr {$half - $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $side 0 $side $half $half $half $half $side 0 $side] \
  -core_area [list $margin $margin $far $margin $far $inner $inner $inner $inner $far $margin $far]
source $platform/openRoad/make_tracks.tcl
source $::env(FLOW_DIR)/settings.tcl


# macros: upright, in pin-facing pairs around a shared channel; the BTB bank lies nearest the inner
# corner and the OTA bank at the far end of each arm, even banks along the top-left arm and odd
# banks along the bottom-right arm
set macro_width 16.72
set macro_height 42.0
set channel 10.8
set pair_width [expr {2 * $macro_width + $channel}]
set pair_gap 4.32
set row_gap 15.12
set arm_even_left 3.24
set arm_even_bottom [expr {$half + 1.92}]
set arm_odd_left [expr {$half + 3.24}]
set arm_odd_bottom 4.8
set arm_odd_row_gap 6.72

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set name [$inst getName]
  if {![regexp {g_array\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]\.g_way\\?\[(\d)\\?\]} $name -> array bank way]} {
    error "macro $name has no array, bank and way in its name"
  }
  set pair [expr {$way / 2}]
  set side_of_pair [expr {$way % 2}]
  if {$bank == 0} {
    set x [expr {$arm_even_left + $pair * ($pair_width + $pair_gap)}]
    set y [expr {$arm_even_bottom + $array * ($macro_height + $row_gap)}]
  } else {
    set x [expr {$arm_odd_left + $array * ($pair_width + $pair_gap)}]
    set y [expr {$arm_odd_bottom + $pair * ($macro_height + $arm_odd_row_gap)}]
  }
  if {$side_of_pair == 0} {
    set orientation MY
  } else {
    set x [expr {$x + $macro_width + $channel}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# the global placer spreads cells over the core's bounding box, so the notch is blocked for it too
odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $half] [ord::microns_to_dbu $half] \
  [ord::microns_to_dbu $side] [ord::microns_to_dbu $side]

# rows stop two microns short of every macro, which keeps its pins reachable
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 -halo_width_y 1.08


# pins by interface, spread evenly over a span of their edge on its routing tracks
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[(\d+)\]$} $name -> index
        lappend names [list $name [expr {[info exists index] ? $index : 0}]]
        unset -nocomplain index
      }
    }
    foreach pair [lsort -integer -index 1 $names] { lappend found [lindex $pair 0] }
  }
  return $found
}

proc place_edge_pins {names layer edge position from to} {
  set pitch 0.048
  set count [llength $names]
  if {$count == 0} { error "no ports for the $edge edge" }
  set step [expr {max(1, int(($to - $from) / $count / $pitch)) * $pitch}]
  set along [expr {0.012 + ceil(($from - 0.012) / $pitch) * $pitch}]
  set inward [expr {$edge in {left bottom} ? 0.12 : -0.12}]
  set across [expr {$position + $inward}]
  foreach name $names {
    if {$edge in {left notch_vertical}} {
      place_pin -pin_name $name -layer $layer -location [list $across $along] -pin_size {0.24 0.024}
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along $across] -pin_size {0.024 0.24}
    }
    set along [expr {$along + $step}]
  }
}

set fetch [ports_matching {fetch_valid fetch_addr* fetch_history*}]
place_edge_pins $fetch M4 notch_vertical $half [expr {$half + 2}] [expr {$half + 72}]

set prediction [ports_matching {pred_valid pred_lookup* pred_hit* pred_ota* pred_way* pred_type* pred_offset*
  pred_target0* pred_target1*}]
place_edge_pins $prediction M5 notch_horizontal $half [expr {$half + 2}] [expr {$half + 80}]

set training [ports_matching {train_ready train_valid train_taken train_slot train_hit train_way* train_ota*
  train_type* train_pc* train_target* train_history*}]
place_edge_pins $training M5 bottom 0 4 [expr {$half - 8}]
place_edge_pins [ports_matching {clk rst_n}] M5 bottom 0 $half [expr {$half + 1}]

set left [ports_matching {test_mode scan_en scan_in* scan_out* bist_start bist_done bist_fail hclk hresetn
  hsel htrans* hwrite hsize* hready hreadyout hresp haddr* hwdata* hrdata*}]
place_edge_pins $left M4 left 0 6 [expr {$half - 5}]

set unplaced [llength [[ord::get_db_block] getBTerms]]
foreach names [list $fetch $prediction $training $left] { incr unplaced -[llength $names] }
if {$unplaced != 2} { error "[expr {$unplaced - 2}] ports belong to no interface" }

write_db $::env(OUT)
