# times in ps, capacitance in fF; test_mode and scan_en are left free here so that the
# flow repairs shift paths too, and each mode's file holds them by case analysis

# clocks
# the core period is the speed bin's, 937 ps (performance) or 1072 ps (efficiency), and has no default,
# so that a run that names no bin stops here; the crossings and bist_start below follow it
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS is not set to a number: name the speed bin's core clock period in ps"
}
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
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

# fetch unit, beside the notch
set_input_delay {*}$core -max 480 [get_ports {fetch_valid fetch_addr[*] fetch_history[*]}]
set_input_delay {*}$core -min 0 [get_ports {fetch_valid fetch_addr[*] fetch_history[*]}]
set_output_delay {*}$core -max 430 [get_ports pred_*]
set_output_delay {*}$core -min 0 [get_ports pred_*]

# branch unit, across the core
set training_inputs [get_ports {train_valid train_pc[*] train_target[*] train_type[*] train_taken
  train_history[*] train_slot train_hit train_way[*] train_ota_hit train_ota_way[*]}]
set_input_delay {*}$core -max 590 $training_inputs
set_input_delay {*}$core -min 0 $training_inputs
set_output_delay {*}$core -max 590 [get_ports train_ready]
set_output_delay {*}$core -min 0 [get_ports train_ready]

# core reset, BIST status and test controls
set core_controls [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max 590 $core_controls
set_input_delay {*}$core -min 0 $core_controls
set core_status [get_ports {bist_done bist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 590 $core_status
set_output_delay {*}$core -min 0 $core_status

# AHB-Lite slave; chain 7 ends on the fabric clock's registers
set fabric_inputs [get_ports {hresetn hsel htrans[*] hwrite hsize[*] haddr[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 1100 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 1100 [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$fabric -max 1375 [get_ports scan_out[7]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[7]]

# bist_start comes from the chip's test controller on no clock and is taken in by a two-stage
# synchronizer, so only its wire delay to the first stage is bounded, with no hold check
set_input_delay {*}$core 0 [get_ports bist_start]
set_max_delay $core_period -ignore_clock_latency -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]

# clk and hclk meet only in the synchronizers and the command handshake, so each crossing is
# bounded to one core period without clock latency; whether it keeps a hold check depends on the
# mode (asynchronous in the functional and BIST modes, one waveform in shift), so each mode's file
# says so, and the flow's constraints keep it
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
