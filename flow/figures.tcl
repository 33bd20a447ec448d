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
