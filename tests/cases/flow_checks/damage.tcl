read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set case $::env(DAMAGE)

# MACRO TURNED
if {$case eq "rotated_macro"} {
  set macro [$block findInst u_core.u_linebuf.u_ref_a0.u_macro]
  $macro setPlacementStatus PLACED
  $macro setOrient R180
  $macro setPlacementStatus FIRM
}

# MACRO ON TOP OF ITS NEIGHBOUR
if {$case eq "overlapping_macro"} {
  set first [$block findInst u_core.u_linebuf.u_ref_a0.u_macro]
  set second [$block findInst u_core.u_linebuf.u_ref_a1.u_macro]
  $second setPlacementStatus PLACED
  $second setLocation {*}[$first getLocation]
  $second setPlacementStatus FIRM
}

# CELL WITHOUT ITS SUPPLY
if {$case eq "open_supply"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      [$inst findITerm VDD] disconnect
      break
    }
  }
}

write_db $::env(DAMAGED_ODB)
