# one corner per session: with several loaded, a view gets the slow corner's clock-to-output
source $::env(FLOW_DIR)/open_corner.tcl
set out $::env(OUT)

# mode constraints
# The port budgets are written against the clock pin of the register nearest the mean clock arrival
# at this session's corner. Another corner can time them, but its own mean lies elsewhere.
if {[file extension $out] eq ".sdc"} {
  write_sdc -no_timestamp $out.body
  set file [open $out.body]
  set body [read $file]
  close $file
  set file [open $out w]
  puts $file "# [file tail $::env(SDC)] resolved on [file tail $::env(IN)] at the $::env(CORNER) corner; each"
  puts $file "# -reference_pin is the register nearest the mean clock arrival at that corner"
  puts -nonewline $file $body
  close $file
  file delete $out.body
  exit
}

# timing model
write_timing_model -library_name alaotra_btb_$::env(CORNER) -cell_name alaotra_btb $out

# The model lists the supply ports as signal inputs. They are rewritten as supply pins at the
# corner's voltage, and every signal pin is tied to them.
set file [open $out]
set text [read $file]
close $file
if {![regexp {\n\s*nom_voltage\s*:\s*([\d.]+)\s*;\n} $text found voltage]} {
  error "no nom_voltage in $out"
}
set maps {}
set related [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  if {![regexp -indices [format {\n( *)pin\("?%s"?\) \{[^{}]*\}\n} $name] $text span indent]} {
    error "no plain pin $name in $out"
  }
  set indent [string range $text {*}$indent]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set group [list "" "${indent}pg_pin(\"$name\") \{" "${indent}  voltage_name : \"$name\";" \
    "${indent}  pg_type : $pg_type;" "${indent}\}" ""]
  set text [string replace $text {*}$span [join $group \n]]
  lappend maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);"
  dict set related $type $name
}
if {[dict size $related] != 2} {
  error "supplies [dict values $related] in $out, not one power and one ground"
}
set text [string map [list $found "$found[join $maps \n]\n"] $text]
regsub -all {(\n( *)pin\("[^"]+"\) \{\n( *)direction : \w+;\n)} $text \
  "\\1\\3related_power_pin : \"[dict get $related POWER]\";\n\\3related_ground_pin : \"[dict get $related GROUND]\";\n" text
set file [open $out w]
puts -nonewline $file $text
close $file
