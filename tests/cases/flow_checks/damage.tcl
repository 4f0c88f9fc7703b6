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

# MACRO ABUTTING ITS NEIGHBOUR
if {$case eq "abutted_macro"} {
  set first [$block findInst u_core.u_linebuf.u_ref_a0.u_macro]
  set second [$block findInst u_core.u_linebuf.u_ref_a1.u_macro]
  $second setPlacementStatus PLACED
  $second setLocation [[$first getBBox] xMax] [lindex [$second getLocation] 1]
  $second setPlacementStatus FIRM
}

# REGISTER OUT OF THE REGISTER BLOCK'S BOX
# One read-data register moves to the middle of channel 2.
if {$case eq "stray_register"} {
  set inst [$block findInst {u_core.u_regs.rd_data\[0\]$_DFFE_PN0P_}]
  $inst setLocation 1000000 900000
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

# The lowest-numbered spare of a kind
proc first_spare {block kind} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match spare_*_$kind [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [$block findInst [lindex [lsort $names] 0]]
}

# DECAP REMOVED
if {$case eq "no_decap"} {
  foreach inst [$block getInsts] {
    if {[string match sg13g2_decap* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# CORE CROWDED WITH CELLS
# Flops of 30% of the core area are added, which lifts the utilization of
# any layout at the planned 53% well over the 70% limit.
if {$case eq "crowded_core"} {
  set master [[ord::get_db] findMaster sg13g2_dfrbp_1]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set count [expr {int(ceil(0.30 * $core_area / ([$master getWidth] * double([$master getHeight]))))}]
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master crowd_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
  }
}

# SPARE GROUP WITHOUT ITS MUX
# Spare gates are dont_touch in the flow, so the damage lifts that first.
if {$case eq "missing_spare_kind"} {
  set spare [first_spare $block mux2]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $spare
}

# SIGNAL WIRE ABOVE METAL5
if {$case eq "high_signal_wire"} {
  set net [$block findNet rst_n]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [[$block getTech] findLayer TopMetal1] 1000000 1000000 1010000 1002000 STRIPE
}

# SPARE OUTPUT IN USE
if {$case eq "driving_spare"} {
  set net [odb::dbNet_create $block damage_spare_net]
  set spare [first_spare $block inv]
  $spare setDoNotTouch 0
  [$spare findITerm Y] connect $net
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_nand2_1" && ![string match spare_* [$inst getName]]} {
      set iterm [$inst findITerm B]
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}

# SPARE GROUPS GATHERED IN THE MIDDLE
if {$case eq "far_spares"} {
  set core [$block getCoreArea]
  set x [expr {([$core xMin] + [$core xMax]) / 2}]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      # The flow makes the group cells firm.
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
    }
  }
}

# Tie cells outside the spare groups, by name
proc shared_ties {block} {
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi" && ![string match spare_* [$inst getName]]} {
      lappend ties [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $ties] {lindex $entry 1}]
}

# TIE CELL WITH TOO MANY LOADS
# The loads of the next tie cells move onto the first one until it drives
# nine or more.
# Antenna diodes on the net are not loads (an SRAM pin's tie net carries
# one per pin), so they are not counted here either.
proc tie_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" && [$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
if {$case eq "overloaded_tie"} {
  set ties [shared_ties $block]
  set net [[[lindex $ties 0] findITerm L_HI] getNet]
  foreach tie [lrange $ties 1 end] {
    if {[tie_loads $net] > 8} {
      break
    }
    foreach iterm [[[$tie findITerm L_HI] getNet] getITerms] {
      if {[$iterm getInst] ne $tie} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
}

# TIE CELL FAR FROM ITS LOADS
# The first tie cell moves 200 um towards the middle of the core.
if {$case eq "far_tie"} {
  set tie [lindex [shared_ties $block] 0]
  set core [$block getCoreArea]
  lassign [$tie getLocation] x y
  set step [expr {200 * [$block getDbUnitsPerMicron]}]
  $tie setLocation [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? $x + $step : $x - $step}] $y
}

# LINK CLOCK THROUGH A DELAY CHAIN
# Eight delay cells after the pad push the insertion past 3.5 ns at slow.
if {$case eq "slow_link_clock"} {
  set pad [$block findInst u_pad_link_clk]
  set source [[$pad findITerm p2c] getNet]
  set loads [lsearch -all -inline -not -exact [$source getITerms] [$pad findITerm p2c]]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  lassign [$pad getLocation] x y
  set net $source
  for {set index 0} {$index < 8} {incr index} {
    set inst [odb::dbInst_create $block $master damage_delay_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block damage_delay_net_$index]
    [$inst findITerm X] connect $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

write_db $::env(DAMAGED_ODB)
