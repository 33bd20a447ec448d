# the flow's constraints: both clocks at speed with the test controls left free, so that shift
# paths get hold repair too; each mode's own file holds the controls by case analysis

source [file join [file dirname [info script]] alaotra_btb.sdc]

# scan_en and test_mode change only while the tester shifts at 10 ns, so their setup is timed over
# ten core cycles (the hold check stays at the launching edge); at one core cycle their fanout to
# every scan flop and clock gate would fail by 500 ps and draw repair into the scan enable tree
set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]

# the same ten cycles to the fabric clock's registers, where the crossing bound of one core period
# would otherwise apply to the test controls, which are not a crossing in any mode
set_max_delay 10720 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]
