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
set_max_delay 10720 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]

# the crossings between clk and hclk keep their hold check here, although the functional and BIST
# modes drop it: in shift both clocks come from one tester waveform and every crossing is held to
# hold at the common edge, and with these periods (1072 and 2500 ps, both edges at 0) the flow's
# hold check on a crossing is that same check, so each hold repair of the flow covers the shift
# crossings, the lockup latch of chain 7 included
