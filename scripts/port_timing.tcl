# worst setup and hold slack of each port group at one corner, on the final layout with the mode's own
# constraints (design) or on the delivered netlist, SPEF and SDC (view)
switch $::env(STEP) {
  design {
    source $::env(FLOW_DIR)/open_corner.tcl
  }
  view {
    # openroad links a netlist onto the kit's LEF, which adds nothing to the timing
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    source $::env(FLOW_DIR)/corner_libraries.tcl
    read_verilog $::env(NETLIST)
    link_design alaotra_btb
    read_spef $::env(SPEF)
    read_sdc $::env(SDC)
  }
  default {
    error "unknown step $::env(STEP)"
  }
}

# port groups
set groups {
  fetch_inputs from {fetch_valid fetch_addr[*] fetch_history[*]}
  prediction_outputs to {pred_*}
  training_inputs from {train_valid train_pc[*] train_target[*] train_type[*] train_taken train_history[*]
    train_slot train_hit train_way[*] train_ota_hit train_ota_way[*]}
  train_ready to {train_ready}
  core_controls from {rst_n test_mode scan_en scan_in[*]}
  core_status to {bist_done bist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6]}
  fabric_inputs from {hresetn hsel htrans[*] hwrite hsize[*] haddr[*] hwdata[*] hready}
  fabric_outputs to {hreadyout hresp hrdata[*]}
  scan_out[7] to {scan_out[7]}
  bist_start from {bist_start}
}

# worst slack of each group
set file [open $::env(OUT).new w]
puts $file "group\tcheck\tslack_ps"
foreach {group side names} $groups {
  set ports [get_ports $names]
  foreach {check delay} {setup max hold min} {
    set worst none
    foreach end [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {[$end slack] * 1e12}]
      if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    if {$worst ne "none"} { set worst [format %.2f $worst] }
    puts $file "$group\t$check\t$worst"
    puts "port $::env(STEP) $::env(CORNER) $group $check $worst"
  }
}
close $file
file rename -force $::env(OUT).new $::env(OUT)
