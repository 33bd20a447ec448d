read_db $::env(IN)
set block [ord::get_db_block]
set db [ord::get_db]

# swap every DFFHQN for the SDFH of its drive and threshold; SDFH has the same CLK, D and QN
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[123])_} $master {SDFH\1_} scan_master]} continue
  set name [$inst getName]
  $inst rename ${name}__swap
  set flop [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  foreach pin {CLK D QN} {
    [$flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  # the chains are stitched after placement; until then each flop shifts its own output
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left]} { error "registers without a scan twin: [lrange $left 0 9]" }
puts "scan: $swapped flops swapped to SDFH"

write_db $::env(OUT)
