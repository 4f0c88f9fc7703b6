# SCRATCH DESIGN
# The router is run on the patched DEF in a session of its own: on the
# database, with the held nets special, it stopped on pin access (DRT-0300).
foreach lef $::env(REV2_LEFS) {
  read_lef $lef
}
read_def $::env(REV2_WORK)/patched.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REV2_REPORTS)/rev2_route.txt w]
proc ::say {text} {
  puts $text
  puts $::report $text
}
proc ::read_list {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return $lines
}
set touched [read_list $::env(REV2_WORK)/touched.txt]
array set is_touched {}
foreach name $touched {
  set is_touched($name) 1
}

# WIRE SHAPES
# Each routed net's shapes as {layer box arguments}, where a via gives the
# layer under it and its arguments are the via and its place.
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc ::wire_shapes {wire} {
  set shapes {}
  $::itr begin $wire
  while {[$::itr getNextPath $::path]} {
    while {[$::itr getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set point [$::path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set low [[$via getBottomLayer] getName]
        lappend shapes [list $low $box [list $via [$point getX] [$point getY]]]
      } else {
        set layer [$shape getTechLayer]
        lappend shapes [list [$layer getName] $box [list $layer {*}$box]]
      }
    }
  }
  return $shapes
}
proc ::overlaps {box regions} {
  lassign $box x0 y0 x1 y1
  foreach region $regions {
    lassign $region rx0 ry0 rx1 ry1
    if {$x1 > $rx0 && $x0 < $rx1 && $y1 > $ry0 && $y0 < $ry1} {
      return 1
    }
  }
  return 0
}

# PINS OF THE CHANGE
# The base's router ran Metal2 freely over spare outputs, which had no net,
# and a held wire there leaves a new net no via onto the pin: in the trials
# every router violation stood on such an output. A signal net whose Metal1
# or Metal2 shapes, or vias onto them, come within 0.5 um of a spare output
# that the patch uses is routed again with the touched nets, and the record
# lists it. Clock nets stay, since the patch uses no spare under one.
set reach [expr {round(0.5 * $dbu)}]
set pin_boxes {}
foreach entry [read_list $::env(REV2_WORK)/pins.txt] {
  lassign $entry inst_name pin
  if {![string match spare_* $inst_name] || $pin ni {Y X Q Q_N}} {
    continue
  }
  set box [[[$block findInst $inst_name] findITerm $pin] getBBox]
  lappend pin_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
array set shapes_of {}
set cleared {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [info exists is_touched([$net getName])]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [wire_shapes $wire]
  set shapes_of([$net getName]) $shapes
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach shape $shapes {
    if {[lindex $shape 0] in {Metal1 Metal2} && [overlaps [lindex $shape 1] $pin_boxes]} {
      lappend cleared [$net getName]
      set is_touched([$net getName]) 1
      lappend touched [$net getName]
      odb::dbWire_destroy $wire
      break
    }
  }
}
say "nets routed again to clear the pins of the change: [llength $cleared] $cleared"
set stream [open $::env(REV2_WORK)/cleared.txt w]
puts $stream [join $cleared \n]
close $stream

# REGION OF THE CHANGE
# The routed nets' pins, 100 um round each net's box, which holds their
# global routes.
set margin [expr {100 * $dbu}]
set boxes {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "revision 2 route: no net $name in the patched DEF"
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] > 0} {
    lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  }
}

# HELD NETS
# Every other net becomes special, so that the router leaves it alone. In the
# region of the change its wires are copied as special shapes, which the
# router keeps clear of; outside it they are dropped. Only the routed nets'
# wires leave this session.
set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [info exists is_touched($name)]} {
    continue
  }
  $net setSpecial
  if {![info exists shapes_of($name)]} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  set near 0
  foreach shape $shapes_of($name) {
    if {[overlaps [lindex $shape 1] $boxes]} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes_of($name) {
    odb::dbSBox_create $swire {*}[lindex $shape 2] NONE
  }
  incr held
}
say "held nets in the region of the change $held, regions [llength $boxes]"

# ROUTE
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(REV2_FASTROUTE)
global_route -congestion_report_file $::env(REV2_REPORTS)/rev2_congestion.rpt -verbose

# ANTENNAS
# No diode can be added in a metal-only change, so the antenna repair only
# puts jumpers to a higher layer into the routes, before the detailed route
# and again after it while the routed check finds a violation.
repair_antennas -jumper_only
# The held nets' copies are judged by the router as special shapes, and a
# few pairs of them break its spacing rules where their own wires did not
# (nine such pairs in the trial on the release 1.3.1 layout). Twenty
# iterations reach the route's end; the count of violations that touch a
# routed net goes into the record, and the sign-off DRC on the GDS judges.
set drc_report $::env(REV2_REPORTS)/rev2_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 20
set round 0
while {$round < 3 && [check_antennas]} {
  incr round
  say "antenna jumpers, round $round"
  repair_antennas -jumper_only
  detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 20
}
say "antenna violations on the routed nets: [check_antennas -report_file $::env(REV2_REPORTS)/rev2_route_antenna.rpt]"
set stream [open $::env(REV2_WORK)/routed.txt w]
puts $stream [join $touched \n]
close $stream
write_def $::env(REV2_WORK)/routed.def
set own 0
set among_held 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set text [read $stream]
  close $stream
  foreach {- sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    set routed 0
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      if {[info exists is_touched($name)]} {
        set routed 1
      }
    }
    if {$routed} {
      incr own
    } else {
      incr among_held
    }
  }
}
say "router violations [drt::detailed_route_num_drvs]: $own with a routed net, $among_held between held nets"

close $report
