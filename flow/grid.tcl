read_db $::env(IN)
set_thread_count $::env(THREADS)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 to M7 straps for the cells, and an M8 and M9 mesh that the bumps feed
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
# the bump columns: 25 um apart, centred on the die's width (as scripts/bumps.py places them)
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set columns [expr {int(($die_width - 16.0) / 25.0) + 1}]
set first_column [expr {($die_width - ($columns - 1) * 25.0) / 2}]
# the VSS strap's centre 3 um left of a column, the VDD strap's 3 um right (pdngen counts the
# offset from the core's edge to the first strap's centre)
set m9_offset [expr {fmod($first_column - 3.0 - $core_x, 12.5)}]
# M9 takes the bumps: each rail's bumps stand 50 um apart on a checkerboard of 25 um centred on the
# die (scripts/bumps.py), so a VSS and a VDD strap 6 um apart run under every column of pads, and
# a second pair between the columns; every pad then has a strap of its own rail under it
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch 12.5 -offset $m9_offset

# the macro arms draw about 2.2 W/mm2 from the SRAMs alone, so M8 is doubled over the even arm
# (upper half), from its lower edge to the core's upper edge: a pair between each two stock pairs,
# as many as fit with the last pair's VSS strap inside the core; M9 carries two pairs of straps
# every 25 um over the whole die
set half [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 2}]
set core_height [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dy]]
set arm_offset [expr {4.0 + 10.8 * ceil(($half - 4.0) / 10.8) - 5.4}]
set arm_straps [expr {int(($core_height - $arm_offset - 10.8 - 0.8) / 21.6) + 1}]
puts "M8 over the upper arm: $arm_straps extra pairs from [format %.2f $arm_offset] um above the core's lower edge"
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset $arm_offset \
  -number_of_straps $arm_straps

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock via arrays break the V6 and V8 spacing rules of the DRC deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# each SRAM: M5 straps across its M4 supply pins, joined to the core's M6 straps above
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT)
