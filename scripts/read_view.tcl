# reads one hand-off view as integration would and prints what the port comparison needs:
# "port NAME DIRECTION" a bit, "shape NAME LAYER X1 Y1 X2 Y2" in um for the abstract's pins
set platform $::env(FLOW_HOME)/platforms/asap7
set step $::env(STEP)

proc print_ports {ports} {
  foreach port $ports {
    set name [get_full_name $port]
    puts "port $name [get_property $port direction]"
  }
}

proc read_physical {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  read_lef $platform/lef/fakeram_256x64.lef
}

proc read_corner {corner} {
  global platform
  suppress_msg 1212
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}${vt}_${process}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
}

switch $step {
  abstract {
    # openroad: the block as a macro of a small top
    read_physical
    read_lef $::env(VIEW)
    read_verilog $::env(TOP)
    link_design chip_top
    set master [[ord::get_db] findMaster alaotra_btb]
    if {$master eq "NULL"} { error "the abstract has no macro alaotra_btb" }
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    puts "size [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]"
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      puts "port $name [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]"
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          puts [format "shape %s %s %.4f %.4f %.4f %.4f" $name [[$box getTechLayer] getName] \
            [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
            [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
        }
      }
    }
    foreach box [$master getObstructions] {
      puts [format "obstruction %s %.4f %.4f %.4f %.4f" [[$box getTechLayer] getName] \
        [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
        [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    }
    set inst [[ord::get_db_block] findInst u_btb]
    if {$inst eq "NULL"} { error "the top has no instance u_btb" }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        puts "unconnected [[$iterm getMTerm] getName]"
      }
    }
  }
  netlist {
    # openroad: the final netlist on the kit's LEF
    read_physical
    read_verilog $::env(VIEW)
    link_design alaotra_btb
    print_ports [get_ports *]
    puts "instances [llength [get_cells *]]"
  }
  netlist_top {
    # openroad: the final netlist under a small top
    read_physical
    read_verilog $::env(VIEW)
    read_verilog $::env(TOP)
    link_design chip_top
    puts "instances [llength [get_cells -hierarchical *]]"
  }
  liberty {
    # sta: the timing view as the only library of a small top
    read_liberty $::env(VIEW)
    read_verilog $::env(TOP)
    link_design chip_top
    set cells [get_lib_cells */alaotra_btb]
    if {[llength $cells] != 1} { error "the timing view has [llength $cells] cells alaotra_btb" }
    foreach port [get_lib_pins -of_objects $cells] {
      if {[$port is_bus] || [$port is_bundle]} continue
      if {[$port is_pwr_gnd]} {
        puts "supply [get_property $port name]"
      } else {
        puts "port [get_property $port name] [get_property $port direction]"
      }
    }
    set count 0
    set open 0
    foreach pin [get_pins u_btb/*] {
      if {[[$pin liberty_port] is_pwr_gnd]} continue
      incr count
      if {[get_nets -quiet -of_objects $pin] eq ""} { incr open }
    }
    puts "instance pins $count, unconnected $open"
  }
  spef {
    # sta: the final netlist with its parasitics; every net with a driver and a load must be annotated
    read_corner $::env(CORNER)
    read_verilog $::env(NETLIST)
    link_design alaotra_btb
    read_spef $::env(VIEW)
    set report [with_output_to_variable text { report_parasitic_annotation -report_unannotated }]
    puts $text

    # a driver without parasitics matters only where its net has a load
    foreach line [split $text "\n"] {
      if {![regexp {^ (\S+)$} $line -> name]} continue
      if {[string first / $name] >= 0} {
        set net [get_nets -of_objects [get_pins $name]]
      } else {
        set net [get_nets $name]
      }
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      puts "unannotated $name loads $loads"
    }
  }
  sdc {
    # sta: one mode's constraints on the final netlist; the port budgets time it once
    read_corner typical
    read_verilog $::env(NETLIST)
    link_design alaotra_btb
    read_sdc $::env(VIEW)
    puts "clocks [lmap clock [all_clocks] {get_name $clock}]"
    foreach clock [all_clocks] {
      puts "clock [get_name $clock] period [get_property $clock period]"
    }
  }
  default {
    error "unknown step $step"
  }
}
