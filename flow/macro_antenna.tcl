# MACRO ANTENNA DIODES
# The SRAM abstracts carry no antenna values, so the router's antenna check
# can't see their gates or their drivers. Each SRAM input and each gate that
# an SRAM output drives gets a diode beside it before global routing.
set block [ord::get_db_block]
set db [ord::get_db]
set diode [$db findMaster sg13g2_antennanp]
set count 0
proc ::macro_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::macro_diode_master macro_antenna_$::macro_diode_count]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  [$inst findITerm VDD] connect [[ord::get_db_block] findNet VDD]
  [$inst findITerm VSS] connect [[ord::get_db_block] findNet VSS]
  incr ::macro_diode_count
}
set ::macro_diode_master $diode
set ::macro_diode_count 0

foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$iterm isInputSignal]} {
      macro_diode $net $x $y
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $macro} {
        lassign [[$load getInst] getLocation] load_x load_y
        macro_diode $net $load_x $load_y
      }
    }
  }
}
detailed_placement
check_placement -verbose
puts "macro antenna diodes: $::macro_diode_count"
