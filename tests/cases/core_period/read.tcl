read_db $::env(IN)
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC)
puts "clk period [expr {round([get_property [get_clocks clk] period])}]"
