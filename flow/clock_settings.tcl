# the tree runs on M5 (19 ohm/um), where the platform's default clock estimate takes 51 ohm/um
set_wire_rc -clock -layer M5

set tree_buffers BUFx12f_ASAP7_75t_L
set root_buffer BUFx16f_ASAP7_75t_L
# the tree: up to 8 leaves below a branch, clusters of 10 registers within 30 um, buffers every
# 30 um along the H-tree, and a buffer on any tree wire over 40 um (run cts_balanced)
set tree_fanout 8
set cluster_size 10
set cluster_diameter 30
set buffer_distance 30
set clock_wire_length 40
# leaves earlier than the 90th percentile of their clock by more than 15 ps get a delay buffer
# (about 25 to 30 ps at the slow corner) in each round
set balance_percentile 0.9
set balance_tolerance 15
set balance_cell BUFx2_ASAP7_75t_L
set balance_rounds 6
# registers more than 25 ps behind the balancing target once the SRAMs hang on the tree look for a
# balanced leaf within 60 um, since each sets the tree's skew alone
set outlier_late 25
set outlier_reach 60
# a balanced leaf takes late registers while it drives fewer than 14, four more than a cluster
set rehang_capacity 14
# registers still more than 15 ps behind the target get a new leaf on a tap of their branch within
# 45 um, aimed within 15 ps of the target. On the placement of run perf_attempt2, 39 registers of the
# update buffer's and the trainer's gated branches stayed behind wire buffers with no balanced leaf
# in reach, up to 49 ps after the register mean at SS on global route's estimate
set late_retap 15
set late_tolerance 15
set late_reach 45
# a tree net with more loads than the fanout and an edge over 50 ps at SS on the placement estimate is
# split (flow/clock_balance.tcl), which leaves room under the 60 ps limit for global route's estimate
set split_slew 50
# registers that take fetch and training inputs straight from their ports (hold under the repair
# margin, setup at least 100 ps at the tree) get leaves that see the clock 34 ps ahead of the register
# mean at the slow corner, within 10 ps, but no more than 42 ps ahead of the latest register, which
# keeps the tree's skew under the specification's 50 ps; the port registers may lie 5% of the period
# from the mean (46.9 ps at 937 ps). A tap is a clock net of the same branch within 20 um whose slew is
# under 40 ps, and takes at most four new leaves; leaves on taps farther off came out up to 40 ps late
set early_ports {fetch_* train_*}
set early_setup_floor 100
set early_offset 34
set early_skew_budget 42
set early_tolerance 10
set early_reach 20
set early_tap_loads 4
set early_slew 40
# after setup repair at the tree, a leaf moves by one balancing delay cell where its registers
# capture a failing path and launch none within two cells and 10 ps of it, or the other way round
set skew_guard 10
# the fabric clock's root delay, matched to the core clock's tree for shift mode
set root_delay_cell BUFx4f_ASAP7_75t_L
set root_delay_limit 24
# the scan chains' reordering on the tree (flow/restitch.tcl): a step to a leaf on another parent net
# counts as 20 um longer; on the placement of 8056be8 this left 452 links under 10 ps of hold at the
# tree stage against 481 with no penalty, for 2% more link length (runs/tree_trials.rst)
set restitch_penalty 20
set feed_window 15
set feed_loads 4
# hold repair after the tree and after global route aims 5 ps past zero, on top of the 8 ps hold
# uncertainty of the SDC, and the ECO 2 ps past zero on the extracted parasitics. On run full_pass_5
# the global-route estimate read hold at FF 0.8 ps better than the extraction on average over the
# 3,225 endpoints under 20 ps (90th percentile 3.2 ps, 99th 9.1 ps, worst 15.0 ps); of the endpoints
# that repair had left at its margin, about 1% would then fall under 2 ps and go to the ECO. The
# flow's extraction read every shift endpoint but one within 1 ps of sign-off, and TT hold was at
# least 2.8 ps better than FF hold at every endpoint (runs/hold_margin.rst)
set hold_margin 5
set eco_hold_margin 2
# the patch stage's threshold swaps leave alone cells under this much hold at FF (flow/hold_guard.tcl)
set guard_hold_margin 10
# hold repair may use the kit's hold buffers (HB*), which the platform bars with its other
# fractional drives: each gives two to three times a BUFx2's delay at FF for about the same area,
# so a hold path needs a third to half as many cells. LVT and RVT only, since SLVT is kept to setup
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {margin setup_aim} {
  global hold_cells
  unset_dont_use [get_lib_cells $hold_cells]
  # a hold buffer goes in only where the path keeps its setup at the stage's aim, so that no stage
  # trades setup for hold; allowed to, repair put two on a fetch_history port net at global route on
  # the 937 ps placement, 223 ps on a fetch stage that has 389
  repair_timing -hold -hold_margin $margin -setup_margin $setup_aim -verbose
  set_dont_use [get_lib_cells $hold_cells]
  report_hold_left $margin $setup_aim
}

# hold endpoints left under the margin after a repair, by kind, with the setup slack that kept their
# buffer out; and any hold buffer on a path whose setup is under the aim
proc report_hold_left {margin setup_aim} {
  # the path ends first, since a property query may update the timing under them
  set ends {}
  foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [sta::time_sta_ui [$end slack]] [[$end vertex] pin] [[$end path] pins]]
  }
  set counts {}
  set lines {}
  foreach entry $ends {
    lassign $entry slack endpoint pins
    # the launching clock pin or input port, walking back from the endpoint
    foreach start [lrange $pins 1 end] {
      if {[get_property $start is_port] || [get_property $start is_register_clock]} break
    }
    set setup [get_property $endpoint slack_max]
    if {[get_property $start is_port]} {
      set kind "port input"
    } elseif {[get_property $endpoint lib_pin_name] eq "SI"} {
      set kind scan
    } elseif {[get_property $endpoint is_port]} {
      set kind "port output"
    } else {
      set kind register
    }
    dict incr counts $kind
    lappend lines [list $slack $kind [get_full_name $start] [get_full_name $endpoint] $setup]
  }
  set summary [lmap {kind count} $counts { format "%s %d" $kind $count }]
  puts "hold left under $margin ps: [llength $lines] endpoints[expr {[llength $lines] ? ", [join $summary {, }]" : ""}]"
  foreach line [lrange [lsort -real -index 0 $lines] 0 29] {
    lassign $line slack kind start endpoint setup
    puts [format "hold left: %s %.1f ps, setup %.1f ps, %s -> %s" $kind $slack $setup $start $endpoint]
  }
  set short 0
  foreach inst [get_cells -quiet hold*] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set setup [get_property $output slack_max]
    if {$setup ne "" && $setup < $setup_aim} {
      incr short
      if {$short <= 10} { puts [format "hold buffer under the setup aim: %s, setup %.1f ps" [get_full_name $inst] $setup] }
    }
  }
  puts "hold buffers on paths under the setup aim of $setup_aim ps: $short"
}
# setup repair after the tree aims at zero; the hold repair keeps to it
set tree_setup_margin 0
# setup repair at global route aims 20 ps past zero: with the fitted wire RC (run
# parasitics_calibration) the estimate still reads a path up to 20 ps better than the extraction
set grt_setup_margin 20

# share of the violating endpoints that setup repair works on (make's REPAIR_TNS, 100 for a
# sign-off build); a lower share keeps trial runs on a netlist far from its clock short
set repair_tns $::env(REPAIR_TNS)

# setup repair in the ECO aims past zero: on run full_pass_2 its estimate on the rerouted nets was
# 11 ps better than the extracted result
set setup_margin 15
# threshold swaps after the ECO: paths within 5 ps of missing, up to 4 rounds; a cell whose hold
# slack at that corner is under 20 ps keeps its flavour, since a faster cell shortens its hold paths too
set patch_setup_margin 5
set patch_rounds 4
set patch_hold_guard 20
