# the cells that the threshold swaps of the patch stage must leave alone: those whose output
# hold slack at the fast corner, under the flow's constraints, is under the guard's margin.
# The patch sessions time one mode at the slow corner, where a crossing between clk and hclk has
# no hold check in the functional and BIST modes, while sign-off times it in shift; a faster cell
# shortens hold paths most at the fast corner
source $::env(FLOW_DIR)/open_corner.tcl
source $::env(FLOW_DIR)/clock_settings.tcl

set guarded {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set hold [get_property $pin slack_min]
  if {$hold ne "" && $hold ne "INF" && $hold < $guard_hold_margin} {
    lappend guarded [get_full_name [$pin instance]]
  }
}
set guarded [lsort -unique $guarded]
set out [open $::env(OUT) w]
foreach name $guarded { puts $out $name }
close $out
puts "hold guard: [llength $guarded] cells under $guard_hold_margin ps of hold at $::env(CORNER)"
