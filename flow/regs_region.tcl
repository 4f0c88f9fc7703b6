# REGISTER BLOCK REGION
# The register block's read multiplexer gathers every configuration register
# into rd_data, and its write decode reaches all of them. Left free, global
# placement drew the configuration registers towards their readers on both
# sides of macro rows B and C, and the read and write paths crossed that wall
# round the spine gap: 530 fF nets and a 1.0 ns setup miss at slow after
# routing, where the placement estimate, blind to the detour, saw 3.7 ns of
# slack. The block's registers, and the logic that feeds nothing but them,
# now go into one box at the channel-2 end of the spine gap, and the wires
# that leave the block are left to buffering.
#
# The box is given by REGS_REGION (llx lly urx ury in um). The script is
# sourced before global placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![info exists ::env(REGS_REGION)] || [llength $::env(REGS_REGION)] != 4} {
  utl::error FLW 940 "REGS_REGION must give four numbers, llx lly urx ury in um"
}
lassign $::env(REGS_REGION) llx lly urx ury

proc regs_region_sequential {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[lsearch -exact {CLK GATE GATE_N CLK_N} [$mterm getName]] >= 0} {
      return 1
    }
  }
  return 0
}

proc hold_in_box {unit start llx lly urx ury label {with_logic 1}} {
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Members: every register and clock gate of the unit ...
set member [dict create]
set work {}
foreach inst [$block getInsts] {
  if {[string match "$unit.*" [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    dict set member [$inst getName] 1
    lappend work $inst
  }
}
set registers [dict size $member]
if {$registers < 50} {
  utl::error FLW 941 "only $registers instances of $unit found"
}

# ... and, back from their inputs, each logic cell whose outputs reach
# members only.
if {!$with_logic} {
  set work {}
  foreach name [dict keys $member] {
    if {![regs_region_sequential [$block findInst $name]]} {
      dict unset member $name
    }
  }
  set registers [dict size $member]
}
while {[llength $work] > 0} {
  set inst [lindex $work end]
  set work [lrange $work 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} { continue }
      set cand [$driver getInst]
      set name [$cand getName]
      if {[dict exists $member $name]} { continue }
      if {[[$cand getMaster] getType] ne "CORE" || [regs_region_sequential $cand]} { continue }
      set only_members 1
      set sinks 0
      foreach out [$cand getITerms] {
        if {![$out isOutputSignal]} { continue }
        set onet [$out getNet]
        if {$onet eq "NULL"} { continue }
        if {[llength [$onet getBTerms]] > 0} { set only_members 0; break }
        foreach sink [$onet getITerms] {
          if {![$sink isInputSignal]} { continue }
          incr sinks
          if {![dict exists $member [[$sink getInst] getName]]} { set only_members 0; break }
        }
        if {!$only_members} { break }
      }
      if {$only_members && $sinks > 0} {
        dict set member $name 1
        lappend work $cand
      }
    }
  }
}

# The members go into the box on a grid, in the order of a breadth-first walk
# over their own nets from the read-data registers, so that cells that share
# a net sit close. They stay fixed while global placement puts everything
# else round them. flow/global_place.tcl frees them again before repair and
# detailed placement, which legalize them and improve the order. A fence
# region would have been simpler, but global placement counted the whole
# core's macros against the region's free area, found a negative target
# density and diverged.
set order {}
set seen [dict create]
set queue {}
foreach name [lsort [dict keys $member]] {
  if {[string match "$unit.$start" $name]} {
    lappend queue $name
    dict set seen $name 1
  }
}
set remaining [lsort [dict keys $member]]
while {1} {
  while {[llength $queue] > 0} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend order $name
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      set pins [$net getITerms]
      if {[llength $pins] > 40} { continue }
      foreach other $pins {
        set oname [[$other getInst] getName]
        if {[dict exists $member $oname] && ![dict exists $seen $oname]} {
          dict set seen $oname 1
          lappend queue $oname
        }
      }
    }
  }
  set next ""
  foreach name $remaining {
    if {![dict exists $seen $name]} { set next $name; break }
  }
  if {$next eq ""} { break }
  dict set seen $next 1
  lappend queue $next
}

set rows [expr {int(floor(($ury - $lly) / 3.78))}]
set columns [expr {int(ceil([llength $order] / double($rows)))}]
set pitch [expr {($urx - $llx) / $columns}]
set area 0.0
set index 0
foreach name $order {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set row [expr {$index / $columns}]
  set column [expr {$index % $columns}]
  if {$row % 2} { set column [expr {$columns - 1 - $column}] }
  $inst setLocation [expr {round(($llx + $column * $pitch) * $dbu)}] [expr {round(($lly + $row * 3.78) * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend ::regs_region_members $name
  incr index
}
set box_area [expr {($urx - $llx) * ($ury - $lly)}]
utl::info FLW 942 [format "$label box %.1f %.1f %.1f %.1f um: %d registers and %d logic cells on %d rows of %d, %.0f of %.0f um2 (%.0f%%), fixed for global placement" \
  $llx $lly $urx $ury $registers [expr {[dict size $member] - $registers}] $rows $columns $area $box_area [expr {100.0 * $area / $box_area}]]
}

set ::regs_region_members {}
hold_in_box u_core.u_regs rd_data* $llx $lly $urx $ury "register block"

# SOLVER BOX
# On the compact derivative global placement split the solver across rows B
# and C, with part of it beside the gap's north mouth, and its multiplier
# missed setup by 0.725 ns at global route through a wall buffer and a hold
# buffer. Where the floorplan gives SOLVER_REGION, the solver's registers
# are held in that box in channel 2 the same way, and global placement puts
# its logic round them.
if {[info exists ::env(SOLVER_REGION)] && [llength $::env(SOLVER_REGION)] == 4} {
  hold_in_box u_core.u_solver operand* {*}$::env(SOLVER_REGION) "solver" 0
}
