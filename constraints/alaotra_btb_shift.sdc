# scan shift at 100 MHz: both clocks come from the tester with one waveform, so paths between
# them are timed like any other, the lockup latch on chain 7 included
# times in ps, capacitance in fF

# the tester holds both test controls high while it shifts
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# clocks
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name hclk -period 10000 -waveform {0 5000} [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# clock edges held to sign-off's clock slew limit at every corner, the slow one included
set_max_transition -clock_path 60 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has a typical view only, so its arcs carry twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
set_load 10 [get_ports train_ready]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# every port at a quarter of the tester period
set core_inputs [get_ports {rst_n fetch_valid fetch_addr[*] fetch_history[*] train_valid train_pc[*]
  train_target[*] train_type[*] train_taken train_history[*] train_slot train_hit train_way[*] train_ota_hit
  train_ota_way[*] test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {pred_* train_ready bist_done bist_fail scan_out[0] scan_out[1] scan_out[2]
  scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set fabric_inputs [get_ports {hresetn hsel htrans[*] hwrite hsize[*] haddr[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 2500 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[7]}]
set_output_delay {*}$fabric -max 2500 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# bist_start has no clock in any mode and is taken in by a two-stage synchronizer, so only
# its wire delay to the first stage is bounded, with no hold check
set_input_delay {*}$core 0 [get_ports bist_start]
# its bound is one core period of the speed bin, as in the functional and BIST modes, with no default
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS is not set to a number: name the speed bin's core clock period in ps"
}
set core_period $::env(CORE_PERIOD_PS)
set_max_delay $core_period -ignore_clock_latency -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]
