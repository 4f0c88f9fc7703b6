# SPARE GROUPS
# Groups start on a 200 um grid. A point that falls on a macro, the gap or the
# pad ring moves to the nearest free row area, and groups are added at the
# cells farthest from any group until every cell is within 225 um, leaving
# 25 um for legalization against the 250 um limit.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {200.0 * $dbu}]
set reach [expr {225.0 * $dbu}]
set clearance [expr {15.0 * $dbu}]

# OBSTACLES
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ROWS
# A group stands in one row, from its point eastwards, so the point must lie in
# a row segment that holds the whole group. Rows are cut round the macros, so
# each row index keeps its x intervals.
set ::spare_span [expr {60.0 * $dbu}]
set ::spare_row_height 0
set ::spare_row_y0 [$core yMin]
array unset ::spare_rows
foreach row [$block getRows] {
  set box [$row getBBox]
  set ::spare_row_height [expr {[$box yMax] - [$box yMin]}]
  lappend ::spare_rows([$box yMin]) [list [$box xMin] [$box xMax] $row]
}
proc ::spare_row_at {x y {span ""}} {
  if {$span eq ""} {
    set span $::spare_span
  }
  set index [expr {int(floor(($y - $::spare_row_y0) / double($::spare_row_height)))}]
  set row_y [expr {$::spare_row_y0 + $index * $::spare_row_height}]
  if {![info exists ::spare_rows($row_y)]} {
    return ""
  }
  foreach segment $::spare_rows($row_y) {
    lassign $segment x0 x1 row
    if {$x >= $x0 && $x + $span <= $x1} {
      return $row
    }
  }
  return ""
}

set ::spare_taken {}
proc ::spare_is_free {x y} {
  set row [::spare_row_at $x $y]
  if {$row eq ""} {
    return 0
  }
  set row_y [lindex [$row getOrigin] 1]
  foreach taken $::spare_taken {
    lassign $taken taken_x taken_y
    if {$taken_y == $row_y && abs($taken_x - $x) < $::spare_span + 5 * $::spare_dbu} {
      return 0
    }
  }
  foreach probe_x [list $x [expr {$x + $::spare_span}]] {
    if {![::spare_probe_free $probe_x $y]} {
      return 0
    }
  }
  return 1
}

proc ::spare_probe_free {x y} {
  if {$x < [$::spare_core xMin] + $::spare_clearance || $x > [$::spare_core xMax] - $::spare_clearance ||
      $y < [$::spare_core yMin] + $::spare_clearance || $y > [$::spare_core yMax] - $::spare_clearance} {
    return 0
  }
  foreach obstacle $::spare_obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x > $x0 - $::spare_clearance && $x < $x1 + $::spare_clearance &&
        $y > $y0 - $::spare_clearance && $y < $y1 + $::spare_clearance} {
      return 0
    }
  }
  return 1
}

# The nearest free point is searched on rings of 5 um steps.
proc ::spare_free_point {x y} {
  set step [expr {5.0 * $::spare_dbu}]
  for {set ring 0} {$ring < 200} {incr ring} {
    set radius [expr {$ring * $step}]
    set count [expr {max(1, 8 * $ring)}]
    for {set k 0} {$k < $count} {incr k} {
      set angle [expr {6.283185307 * $k / $count}]
      set nx [expr {int($x + $radius * cos($angle))}]
      set ny [expr {int($y + $radius * sin($angle))}]
      if {[::spare_is_free $nx $ny]} {
        lappend ::spare_taken [list $nx [lindex [[::spare_row_at $nx $ny] getOrigin] 1]]
        return [list $nx $ny]
      }
    }
  }
  utl::error FLW 921 "no free point for a spare group near [expr {$x / $::spare_dbu}] [expr {$y / $::spare_dbu}]"
}
set ::spare_core $core
set ::spare_obstacles $obstacles
set ::spare_clearance $clearance
set ::spare_dbu $dbu

# GRID POINTS
set points {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    lappend points [spare_free_point $x $y]
  }
}

# COVERAGE
# Each standard cell keeps the squared distance to its nearest group, and
# every new group updates only that.
set cells {}
set ::spare_skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master isFiller] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # Global placement leaves some cells on a halo or in the slot between two
  # macros. Legalization moves them out, so they are not counted here.
  set inside 0
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set inside 1
      break
    }
  }
  if {$inside} {
    incr ::spare_skipped
    continue
  }
  lappend cells $x $y
}
proc ::spare_cover {point} {
  lassign $point px py
  set index 0
  foreach {x y} $::spare_cells {
    set distance [expr {($x - $px) * ($x - $px) + ($y - $py) * ($y - $py)}]
    if {$distance < [lindex $::spare_nearest $index]} {
      lset ::spare_nearest $index $distance
    }
    incr index
  }
}
set ::spare_cells $cells
set ::spare_nearest [lrepeat [expr {[llength $cells] / 2}] 1e30]
unset cells
foreach point $points {
  spare_cover $point
}
while {1} {
  set worst 0
  set worst_index 0
  set index 0
  foreach distance $::spare_nearest {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {sqrt($worst) <= $reach} {
    break
  }
  if {[llength $points] >= 400} {
    utl::error FLW 922 "spare groups do not cover the core after 400 groups"
  }
  set point [spare_free_point [lindex $::spare_cells [expr {2 * $worst_index}]] \
    [lindex $::spare_cells [expr {2 * $worst_index + 1}]]]
  lappend points $point
  spare_cover $point
  # A cell that even the free point nearest to it leaves out of reach stops
  # the flow, since no further group can cover it.
  if {sqrt([lindex $::spare_nearest $worst_index]) > $reach} {
    utl::error FLW 923 "no spare group can reach the cell at\
      [expr {[lindex $::spare_cells [expr {2 * $worst_index}]] / $dbu}]\
      [expr {[lindex $::spare_cells [expr {2 * $worst_index + 1}]] / $dbu}] um"
  }
}
# SHARE
# The groups must also hold 2% of the final instances, which grow by about
# 12% after this stage (release 1.4's layout), at 13 cells a group with its
# ties. The chip's grid and coverage give 121 groups; the compact
# derivative's smaller core gives 81, under 2%, so groups are added at the
# cells farthest from any group until they hold 2.5% of today's instances.
set instances [llength [$block getInsts]]
while {13 * [llength $points] < 0.025 * $instances} {
  set worst 0
  set worst_index 0
  set index 0
  foreach distance $::spare_nearest {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  set point [spare_free_point [lindex $::spare_cells [expr {2 * $worst_index}]] \
    [lindex $::spare_cells [expr {2 * $worst_index + 1}]]]
  lappend points $point
  spare_cover $point
}
set worst 0
foreach distance $::spare_nearest {
  if {$distance > $worst} { set worst $distance }
}

# Two groups in one row must not overlap, since firm cells cannot be moved
# apart by legalization.
set taken {}
foreach point $points {
  lassign $point x y
  set row [::spare_row_at $x $y]
  set row_y [lindex [$row getOrigin] 1]
  foreach other $taken {
    lassign $other other_x other_y
    if {$other_y == $row_y && abs($other_x - $x) < $::spare_span} {
      utl::error FLW 926 "spare groups at [expr {$x / $dbu}] and [expr {$other_x / $dbu}] um overlap in the row at [expr {$row_y / $dbu}] um"
    }
  }
  lappend taken [list $x $row_y]
}
utl::info FLW 924 "$::spare_skipped cells on halos or between macros left out of the coverage, as legalization moves them"

# GROUP CELLS
# Inputs are tied low through tie cells of at most eight loads each, placed
# in the row just after the cell that first needs them. The group is snapped
# to the sites of its row and, but for the flop, made firm, so that
# legalization moves the logic round it and not the group apart: in the
# fourth sign-off run, with the group legalized like any cell, 20 tie loads
# ended 80 to 128 um from their tie cell. The flop is a scan
# flop with D, SCD and SCE tied low and its reset tied high. It is clocked by
# clk_core, since a register with a tied clock would stand unclocked in every
# mode, and it is left free because a fixed flop stops the tree builder. The
# gates are kept from repair.
set kinds {
  inv sg13g2_inv_2 {A}
  buf sg13g2_buf_4 {A}
  nand2 sg13g2_nand2_1 {A B}
  nor2 sg13g2_nor2_1 {A B}
  aoi21 sg13g2_a21oi_1 {A1 A2 B1}
  oai21 sg13g2_o21ai_1 {A1 A2 B1}
  mux2 sg13g2_mux2_1 {A0 A1 S}
  xor2 sg13g2_xor2_1 {A B}
  flop sg13g2_sdfrbp_1 {D SCD SCE}
}
# The global connection rules are not kept in the database at this stage, so
# each new cell is joined to the supply nets as it is made.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set clock_net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
proc ::spare_cell {master name x y} {
  set inst [odb::dbInst_create $::spare_block [$::spare_db findMaster $master] $name]
  set row [::spare_row_at $x $y [expr {[[$inst getMaster] getWidth] + 1000}]]
  if {$row eq ""} {
    utl::error FLW 925 "spare cell $name at [expr {$x / $::spare_dbu}] [expr {$y / $::spare_dbu}] um lies in no row"
  }
  set origin [$row getOrigin]
  set site_width [[$row getSite] getWidth]
  set site_x [expr {[lindex $origin 0] + int(ceil(($x - [lindex $origin 0]) / double($site_width))) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $site_x [lindex $origin 1]
  $inst setPlacementStatus FIRM
  [$inst findITerm VDD] connect $::spare_vdd
  [$inst findITerm VSS] connect $::spare_vss
  return $inst
}
set ::spare_block $block
set ::spare_db $db
set ::spare_vdd $vdd
set ::spare_vss $vss
set group 0
foreach point $points {
  lassign $point x y
  set prefix [format "spare_%03d" $group]
  set ties {}
  set tie_loads 8
  set offset 0
  foreach {kind master_name pins} $kinds {
    set inst [spare_cell $master_name ${prefix}_$kind [expr {$x + $offset}] $y]
    set offset [expr {[[$inst getBBox] xMax] - $x}]
    foreach pin $pins {
      if {$tie_loads == 8} {
        set tie_name ${prefix}_tielo[expr {[llength $ties] ? [llength $ties] + 1 : ""}]
        set tie [spare_cell sg13g2_tielo $tie_name [expr {$x + $offset}] $y]
        set offset [expr {[[$tie getBBox] xMax] - $x}]
        set tie_net [odb::dbNet_create $block ${tie_name}_net]
        [$tie findITerm L_LO] connect $tie_net
        $tie setDoNotTouch 1
        lappend ties $tie
        set tie_loads 0
      }
      [$inst findITerm $pin] connect $tie_net
      incr tie_loads
    }
    if {$kind eq "flop"} {
      set tie [spare_cell sg13g2_tiehi ${prefix}_tiehi [expr {$x + $offset}] $y]
      set high_net [odb::dbNet_create $block ${prefix}_tiehi_net]
      [$tie findITerm L_HI] connect $high_net
      [$inst findITerm RESET_B] connect $high_net
      [$inst findITerm CLK] connect $clock_net
      $tie setDoNotTouch 1
      $inst setPlacementStatus PLACED
    } else {
      $inst setDoNotTouch 1
    }
  }
  incr group
}
foreach tie_net [$block getNets] {
  if {[string match spare_*_net [$tie_net getName]]} {
    $tie_net setDoNotTouch 1
  }
}
puts "spare groups: $group, worst distance before legalization [format %.1f [expr {sqrt($worst) / $dbu}]] um"
