set top $::env(HANDOFF_TOP)

# LEF
read_lef $::env(HANDOFF_TECH_LEF)
read_lef -library $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "no macro $top in $::env(HANDOFF_LEF)"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set signal_pins 0
set supply_pins 0
foreach pin [$master getMTerms] {
  if {[$pin getSigType] in {POWER GROUND}} {
    incr supply_pins
  } else {
    incr signal_pins
  }
}
set layers [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
puts "READBACK lef_size [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]"
puts "READBACK lef_pins signal_pins $signal_pins supply_pins $supply_pins"
puts "READBACK lef_obstructions [llength [$master getObstructions]] layers [join $layers ,]"

# LIBERTY
foreach liberty [split $::env(HANDOFF_LIBERTIES)] {
  read_liberty $liberty
  set file [open $liberty]
  regexp {library\s*\(\s*"?([^")]+)} [read $file 200] -> name
  close $file
  set cells [get_lib_cells -quiet $name/*]
  set pins {}
  foreach pin [get_lib_pins -quiet $name/$top/*] {
    if {![$pin is_bus]} {
      lappend pins $pin
    }
  }
  set arcs 0
  foreach cell $cells {
    incr arcs [llength [$cell timing_arc_sets]]
  }
  puts "READBACK liberty $name cells [llength $cells] pins [llength $pins] arcs $arcs"
}
puts "READBACK DONE"
