# SHARED TIE CELLS
# The floorplan gives every tied pin a tie cell of its own, which keeps the
# constant nets from pulling cells together in global placement. Once cells
# are placed, the loads of each tie kind are cut into groups of at most eight
# whose bounding box spans at most 80 um in x plus y, and each group gets one
# tie cell at the middle of its box. Detailed placement legalizes them.
# Antenna diodes on a tie net (flow/macro_antenna.tcl puts one beside each
# SRAM input) are no loads: they are left out of the groups and then join
# the new net of the nearest load that shared their old net, the pin that
# they stand beside. Counted as loads, 1,046 of them made 90 tie cells that
# drove diodes only, when the ties were shared again after the global-route
# repair (check_layout.py, first try of the sixth sign-off run).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::tie_loads_max 8
set ::tie_span_max [expr {80.0 * $dbu}]
set ::tie_macro_span_max [expr {60.0 * $dbu}]

# LOADS BY KIND
set kinds {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set old_ties 0
set kept_ties 0
foreach {master_name pin} $kinds {
  set loads($master_name) {}
}
set diodes {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists loads($master_name)] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm [dict get $kinds $master_name]] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
    incr old_ties
    continue
  }
  set net_loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm [dict get $kinds $master_name]]]
  # A tie that drives a port or anything kept from change stays as it is.
  set fixed [expr {[llength [$net getBTerms]] || [$net isDoNotTouch] || [$inst isDoNotTouch]}]
  foreach iterm $net_loads {
    set fixed [expr {$fixed || [[$iterm getInst] isDoNotTouch]}]
  }
  if {$fixed} {
    incr kept_ties
    continue
  }
  set pins {}
  set net_diodes {}
  foreach iterm $net_loads {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {[string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend net_diodes [list $x $y $iterm]
    } else {
      lappend pins [list $x $y $iterm]
      lappend loads($master_name) [list $x $y $iterm [[[$iterm getInst] getMaster] isBlock]]
    }
    $iterm disconnect
  }
  foreach diode $net_diodes {
    lappend diodes [list {*}$diode $pins $master_name]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr old_ties
}

# GROUPS
# Each box is split across its longer side until it holds at most eight
# loads and spans at most 80 um. The cut leaves whole groups of eight on one
# side, so that few tie cells are left part full. A group with a macro pin
# spans at most 60 um, because its tie cell is pushed out of the halo.
proc ::tie_groups {loads} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {[lsearch -exact -index 3 $loads 1] >= 0 ? $::tie_macro_span_max : $::tie_span_max}]
  if {[llength $loads] <= $::tie_loads_max && $width + $height <= $span} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set count [expr {([llength $sorted] + $::tie_loads_max - 1) / $::tie_loads_max}]
  set half [expr {$count > 1 ? $count / 2 * $::tie_loads_max : [llength $sorted] / 2}]
  return [concat [::tie_groups [lrange $sorted 0 $half-1]] [::tie_groups [lrange $sorted $half end]]]
}

# NEW TIE CELLS
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set new_ties 0
set widest 0
foreach {master_name pin} $kinds {
  if {![llength $loads($master_name)]} {
    continue
  }
  set master [$db findMaster $master_name]
  set suffix [string range $master_name end-1 end]
  foreach group [::tie_groups $loads($master_name)] {
    set xs [lmap load $group {lindex $load 0}]
    set ys [lmap load $group {lindex $load 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set widest [expr {max($widest, $x1 - $x0 + $y1 - $y0)}]
    set name tie_${suffix}_$new_ties
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $inst setLocation [expr {($x0 + $x1 - [$master getWidth]) / 2}] [expr {($y0 + $y1 - [$master getHeight]) / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm $pin] connect $net
    [$inst findITerm VDD] connect $vdd
    [$inst findITerm VSS] connect $vss
    foreach load $group {
      [lindex $load 2] connect $net
    }
    incr new_ties
  }
}
# Each diode joins the net of the nearest pin of its old net. A diode whose
# old net had no other load joins the nearest new net of the same kind.
set moved_diodes 0
foreach diode $diodes {
  lassign $diode x y iterm pins master_name
  if {![llength $pins]} {
    set pins [lmap load $loads($master_name) {lrange $load 0 2}]
  }
  set best ""
  foreach pin $pins {
    lassign $pin px py pin_iterm
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $pin_iterm]
    }
  }
  if {$best eq ""} {
    utl::error FLW 963 "antenna diode [[$iterm getInst] getName] on a tie net has no tied pin to join"
  }
  $iterm connect [[lindex $best 1] getNet]
  incr moved_diodes
}
utl::info FLW 964 "tie nets: $moved_diodes antenna diodes joined the net of their nearest tied pin"
utl::info FLW 951 "tie cells: $old_ties replaced by $new_ties shared ones ([llength $loads(sg13g2_tiehi)] high\
  and [llength $loads(sg13g2_tielo)] low loads), $kept_ties kept, widest group [format %.1f [expr {$widest / $dbu}]] um"
