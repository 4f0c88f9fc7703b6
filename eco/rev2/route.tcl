# SCRATCH DESIGN
# The router is run on a DEF in a session of its own: on the database, with
# the held nets special, it stopped on pin access (DRT-0300). One session
# routes one pass (eco/rev2/route_passes.sh): a second detailed route in the
# same session kept the router's view of the first, so that nets released
# after it had guides that reached no pin (DRT-0218). Pass 1 reads the
# patched DEF and routes the touched nets; each later pass reads the DEF
# with the earlier passes' wires spliced in and routes what the pass before
# it left (REV2_TODO).
foreach lef $::env(REV2_LEFS) {
  read_lef $lef
}
read_def $::env(REV2_INPUT_DEF)
set pass $::env(REV2_PASS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REV2_REPORTS)/rev2_route_$pass.txt w]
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
proc ::write_list {path lines} {
  set stream [open $path w]
  if {[llength $lines] > 0} {
    puts $stream [join $lines \n]
  }
  close $stream
}
set touched [read_list $::env(REV2_TODO)]
array set is_touched {}
foreach name $touched {
  set is_touched($name) 1
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "revision 2 route: no net $name in $::env(REV2_INPUT_DEF)"
  }
  # a net that an earlier pass routed loses its wires
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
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
# The router's patch rectangles (RECT in the DEF) are not on the wire path
# that wire_shapes walks; eco/rev2/def_patches.py lists them from the input
# DEF, and they join their nets' shapes. Left out, the held copies missed
# them, and the seventh to ninth trials' routes met them: 22 Metal2 spacing
# markers and a Metal3 short in the sign-off DRC and LVS, none seen by the
# router.
set tech [[ord::get_db] getTech]
array set patches_of {}
foreach line [read_list $::env(REV2_PATCHES)] {
  lassign $line name layer_name x0 y0 x1 y1
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 976 "revision 2 route: no layer $layer_name for a patch of $name"
  }
  lappend patches_of($name) [list $layer_name [list $x0 $y0 $x1 $y1] [list $layer $x0 $y0 $x1 $y1]]
}
array set shapes_of {}
set cleared {}
set clearing [expr {$pass == 1}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [info exists is_touched([$net getName])]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [wire_shapes $wire]
  if {[info exists patches_of([$net getName])]} {
    lappend shapes {*}$patches_of([$net getName])
  }
  set shapes_of([$net getName]) $shapes
  if {[$net getSigType] eq "CLOCK" || !$clearing} {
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
if {$clearing} {
  say "nets routed again to clear the pins of the change: [llength $cleared] $cleared"
  write_list $::env(REV2_WORK)/cleared.txt $cleared
}

# REGION OF THE CHANGE
# The routed nets' pins, 100 um round each net's box, which holds their
# global routes.
set margin [expr {100 * $dbu}]
set boxes {}
foreach name $touched {
  set net [$block findNet $name]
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
proc ::hold {net shapes} {
  $net setSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    odb::dbSBox_create $swire {*}[lindex $shape 2] NONE
  }
}
set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [info exists is_touched($name)]} {
    continue
  }
  if {![info exists shapes_of($name)]} {
    $net setSpecial
    continue
  }
  set near 0
  foreach shape $shapes_of($name) {
    if {[overlaps [lindex $shape 1] $boxes]} {
      set near 1
      break
    }
  }
  if {!$near} {
    $net setSpecial
    odb::dbWire_destroy [$net getWire]
    continue
  }
  hold $net $shapes_of($name)
  incr held
}
say "held nets in the region of the change $held, regions [llength $boxes]"

# ROUTE
# The pass routes its nets globally, puts jumpers to a higher layer into the
# global routes where the antenna rule would break (no diode can be added in
# a metal-only change; the margin grows with each pass), and routes them in
# detail. What it leaves goes to the next pass: its nets that break the
# antenna rule, and both nets of each of the router's violations. A held net
# in such a violation is released and routed again (the record lists it),
# unless it reaches a port.
# In the trials every violation left at the end of a single route stood
# between a routed net and a held wire (Metal2 spacing).
# A held net that reaches a port stays held.
proc ::releasable {net} {
  return [expr {[llength [$net getBTerms]] == 0}]
}
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(REV2_FASTROUTE)
say "pass $pass: [llength $touched] nets"
global_route -congestion_report_file $::env(REV2_REPORTS)/rev2_congestion_$pass.rpt -verbose
repair_antennas -jumper_only -ratio_margin [expr {20 * $pass}] -iterations 3
set drc_report $::env(REV2_REPORTS)/rev2_route_drc_$pass.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 20
write_def $::env(REV2_WORK)/routed_$pass.def
write_list $::env(REV2_WORK)/routed_$pass.txt $touched

array set redo {}
set antenna_report $::env(REV2_REPORTS)/rev2_route_antenna_$pass.rpt
set antennas [check_antennas -report_file $antenna_report]
set stream [open $antenna_report]
foreach {- name} [regexp -all -inline -line {^Net: (\S+)} [read $stream]] {
  set redo($name) antenna
}
close $stream
set violations 0
set released {}
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set text [read $stream]
  close $stream
  foreach {- sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    incr violations
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 973 "revision 2 route: the router's report names no net $name"
      }
      set name [$net getName]
      if {[$net getSigType] in {POWER GROUND CLOCK}} {
        # never moved: the routed net alone goes to the next pass
        continue
      }
      if {[$net isSpecial]} {
        if {![releasable $net]} {
          continue
        }
        if {$name ni $released} {
          lappend released $name
          say "pass $pass: held net $name released"
        }
      }
      set redo($name) drc
    }
  }
}
say "pass $pass: $violations router violations, $antennas antenna violations, nets for the next pass [array size redo]"
write_list $::env(REV2_WORK)/todo_[expr {$pass + 1}].txt [lsort [array names redo]]
write_list $::env(REV2_WORK)/released_$pass.txt $released
close $report
