# WALL BUFFERS
# Rows B and C stand between the two channels as one wall, open only at the
# gap and round its ends. A net from one channel to the other must take one
# of those passages, but the placement estimate draws it straight across the
# wall. In the third sign-off run such nets came out of routing at 1.2 to 1.5
# times their estimate (u_link_rx.pix_scan[4], 365 fF against 300). Each one
# now gets a buffer at the far mouth of its shortest passage, which drives
# the loads beyond the wall, so both halves are estimated along their real
# route and design repair sizes them for it.
#
# WALL_BOX and GAP_BOX come from flow/floorplan.py (llx lly urx ury in um).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {WALL_BOX GAP_BOX} {
  if {![info exists ::env($name)] || [llength $::env($name)] != 4} {
    utl::error FLW 950 "$name must give four numbers, llx lly urx ury in um"
  }
}
lassign $::env(WALL_BOX) wall_x1 wall_y1 wall_x2 wall_y2
lassign $::env(GAP_BOX) gap_x1 gap_y1 gap_x2 gap_y2
set ::wall_west $wall_x1
set ::wall_east $wall_x2
set ::wall_middle [expr {($wall_y1 + $wall_y2) / 2.0}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
if {$buffer_master eq "NULL"} {
  utl::error FLW 951 "sg13g2_buf_2 not found"
}
# A buffer whose far loads include an SRAM pin starts strong. In the fourth
# sign-off run eleven u_scan0 address and BIST pins, each driven alone by a
# sg13g2_buf_2 from the gap mouth 530 um away, read 1.0 to 1.1 ns of slew
# at slow against the macro's 0.595 ns, while placement had estimated
# 0.455 ns, inside the repair margin, so design repair never sized them.
set macro_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
if {$macro_buffer_master eq "NULL"} {
  utl::error FLW 951 "sg13g2_buf_8 not found"
}

# PASSAGES
# x of the gap's middle and of the two ends, where a buffer row starts
set passages [list \
  gap [expr {($gap_x1 + $gap_x2) / 2.0}] [expr {$gap_x2 - $gap_x1 - 10.0}] \
  west [expr {$wall_x1 - 30.0}] 40.0 \
  east [expr {$wall_x2 + 25.0}] 30.0]

# Side of the wall for a point within its width: 1 north, -1 south, 0 free.
proc wall_side {x y} {
  if {$x < $::wall_west || $x > $::wall_east} { return 0 }
  return [expr {$y > $::wall_middle ? 1 : -1}]
}

# A macro's middle lies on the side that its pins face.
proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_like {net} {
  if {[$net getSigType] ne "SIGNAL"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
    if {[$iterm isOutputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[string match "sg13g2_slgcp*" [$master getName]] || [string match "sg13g2_lgcp*" [$master getName]]} { return 1 }
    }
  }
  return 0
}

# CROSSING NETS
set crossings {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} { continue }
  if {[clock_like $net]} { continue }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; break }
  }
  if {$driver eq ""} { continue }
  lassign [iterm_point $driver] driver_x driver_y
  set side [wall_side $driver_x $driver_y]
  if {$side == 0} { continue }
  set far {}
  set far_x 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [iterm_point $iterm] x y
    if {[wall_side $x $y] == -$side} {
      lappend far $iterm
      set far_x [expr {$far_x + $x}]
    }
  }
  if {[llength $far] == 0} { continue }
  lappend crossings [list $net $driver_x $side [expr {$far_x / [llength $far]}] $far]
}

# BUFFERS
# Buffers stand in rows beyond the wall's halo at the far mouth, spread over
# the passage's width, and detailed placement legalizes them.
set placed [dict create gap 0 west 0 east 0]
set index 0
set macro_buffers 0
foreach crossing $crossings {
  lassign $crossing net driver_x side far_x far
  set best ""
  set best_cost 1e30
  foreach {passage x span} $passages {
    set cost [expr {abs($driver_x - $x) + abs($far_x - $x)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $passage $x $span]
    }
  }
  lassign $best passage x span
  set slot [dict get $placed $passage]
  dict incr placed $passage
  set per_row [expr {max(1, int($span / 4.0))}]
  set column [expr {$slot % $per_row}]
  set row [expr {$slot / $per_row}]
  set buffer_x [expr {$x - $span / 2.0 + $column * 4.0}]
  if {$side > 0} {
    set buffer_y [expr {$wall_y1 - 3.78 * (2 + $row)}]
  } else {
    set buffer_y [expr {$wall_y2 + 3.78 * (1 + $row)}]
  }

  set name "wallbuf_$index"
  set master $buffer_master
  foreach iterm $far {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set master $macro_buffer_master
    }
  }
  if {$master eq $macro_buffer_master} {
    incr macro_buffers
  }
  set buffer [odb::dbInst_create $block $master $name]
  set out_net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $out_net
  }
  $buffer setLocation [expr {round($buffer_x * $dbu)}] [expr {round($buffer_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  incr index
}
utl::info FLW 952 [format "wall buffers: %d nets cross rows B and C, %d through the gap, %d round the west end, %d round the east end, %d of them sg13g2_buf_8 for SRAM pins" \
  [llength $crossings] [dict get $placed gap] [dict get $placed west] [dict get $placed east] $macro_buffers]
