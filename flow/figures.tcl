# worst and total negative slack of setup and hold at each corner, one line each
proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line "$label $corner:"
    foreach {check side} {setup max hold min} {
      set worst [sta::worst_slack_scene $scene $side]
      set total [sta::total_negative_slack_scene_cmd $scene $side]
      append line [format " %s wns %.1f tns %.1f" $check [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
    }
    puts $line
  }
}

# worst hold slack of the paths between clk and hclk at each corner: the flow's constraints time
# them at the clocks' common edge, as sign-off does in shift, so after a hold repair they stand at
# the repair's margin or above
proc report_crossings {label} {
  foreach corner {slow fast} {
    set line "$label $corner: crossing hold"
    foreach {from to} {clk hclk hclk clk} {
      set worst ""
      foreach end [sta::find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
                     -group_path_count 1 -endpoint_path_count 1 -scenes [sta::find_scene $corner]] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      if {$worst eq ""} { error "no hold path from $from to $to at $corner" }
      append line [format " %s->%s %.1f" $from $to $worst]
    }
    puts $line
  }
}
