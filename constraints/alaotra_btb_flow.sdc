# the flow's constraints: both clocks at speed with the test controls left free, so that shift
# paths get hold repair too; each mode's own file holds the controls by case analysis

source [file join [file dirname [info script]] alaotra_btb.sdc]

# scan_en and test_mode change only while the tester shifts at 10 ns, so their setup is timed over
# ten core cycles (the hold check stays at the launching edge); at one core cycle their fanout to
# every scan flop and clock gate would fail by 500 ps and draw repair into the scan enable tree
set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}] -to [get_clocks clk]
set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}] -to [get_clocks clk]

# the same ten cycles to the fabric clock's registers, where the crossing bound of one core period
# would otherwise apply to the test controls, which are not a crossing in any mode; their hold
# check there stays at the common edge of the two clocks, the launching edge
set_max_delay [expr {10 * $core_period}] -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]

# the crossings between clk and hclk keep their hold check here, although the functional and BIST
# modes drop it: in shift both clocks come from one tester waveform and every crossing is held to
# hold at the common edge; both clocks have a rising edge at 0 in this file too (the core period
# being 937 or 1072 ps, the fabric's 2500 ps), and that pair of edges gives the strictest hold check of
# a crossing, with a requirement of 0, so each hold repair of the flow covers the shift
# crossings, the lockup latch of chain 7 included
