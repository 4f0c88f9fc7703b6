# DECAP
# Decap goes into the middle of each free stretch of a row, three quarters of
# what lies beyond three sites at each end. The ends stay free for antenna
# diodes and ECO cells. The kit's decap cells are clean only when placed
# before detailed routing, so fill cells cover the rest after routing.
set block [ord::get_db_block]
set db [ord::get_db]
set decap8 [$db findMaster sg13g2_decap_8]
set decap4 [$db findMaster sg13g2_decap_4]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]

# OCCUPIED STRETCHES BY ROW
proc ::decap_occupy {x0 y0 x1 y1} {
  set first [expr {int(floor(double($y0 - $::decap_row_origin) / $::decap_row_height))}]
  set last [expr {int(ceil(double($y1 - $::decap_row_origin) / $::decap_row_height)) - 1}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend ::decap_occupied $row [list $x0 $x1]
  }
}
set row_origin 1e30
foreach row $rows {
  set row_origin [expr {min($row_origin, [[$row getBBox] yMin])}]
}
set ::decap_row_origin $row_origin
set ::decap_row_height $row_height
set ::decap_occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isFiller] || [string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  decap_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  decap_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# PLACEMENT
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set count 0
set decap_sites 0
set free_sites 0
foreach row $rows {
  set box [$row getBBox]
  set index [expr {int(round(double([$box yMin] - $row_origin) / $row_height))}]
  set stretches {}
  if {[dict exists $::decap_occupied $index]} {
    set stretches [lsort -integer -index 0 [dict get $::decap_occupied $index]]
  }
  lappend stretches [list [$box xMax] [$box xMax]]
  set x [$box xMin]
  set origin [$box xMin]
  foreach stretch $stretches {
    lassign $stretch start end
    set start [expr {min([$box xMax], $start)}]
    set x [expr {$origin + ($x - $origin + $site_width - 1) / $site_width * $site_width}]
    set start [expr {$origin + ($start - $origin) / $site_width * $site_width}]
    if {$start > $x} {
      set width [expr {($start - $x) / $site_width}]
      incr free_sites $width
      set filled [expr {int(($width - 6) * 0.75) / 4 * 4}]
      if {$filled >= 4} {
        set cursor [expr {$x + (($width - $filled) / 2) * $site_width}]
        set left $filled
        while {$left >= 4} {
          set master [expr {$left >= 8 ? $decap8 : $decap4}]
          set inst [odb::dbInst_create $block $master decap_$count]
          [$inst findITerm VDD] connect $vdd
          [$inst findITerm VSS] connect $vss
          $inst setOrient [$row getOrient]
          $inst setLocation $cursor [$box yMin]
          $inst setPlacementStatus FIRM
          set sites [expr {[$master getWidth] / $site_width}]
          set cursor [expr {$cursor + [$master getWidth]}]
          incr left -$sites
          incr decap_sites $sites
          incr count
        }
      }
    }
    set x [expr {max($x, $end)}]
  }
}
puts "decap: $count cells, [format %.1f [expr {100.0 * $decap_sites / $free_sites}]]% of the free row area"
