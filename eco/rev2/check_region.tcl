# CHECK OF THE SPLICED ROUTE
# The route's own router holds the other nets as special shapes, and it
# missed spacing violations that the sign-off DRC then found between its
# nets and held wires (5 in the eleventh trial, all Metal2). This session
# reads the DEF with the pass's wires spliced in, every net as it is, and
# runs the router's checker over the region of the routed nets. Each
# violation between two nets, one of them routed, sends both to the next
# pass (REV2_NEXT): the routed one to be routed again, the held one to be
# released.
foreach lef $::env(REV2_LEFS) {
  read_lef $lef
}
read_def $::env(REV2_CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc ::read_list {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return $lines
}
array set routed {}
set xs {}
set ys {}
foreach name [read_list $::env(REV2_ROUTED)] {
  set routed($name) 1
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 977 "revision 2 check: no net $name in $::env(REV2_CHECK_DEF)"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [expr {20 * $dbu}]
# the checker takes the box in database units
set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
puts [format "check: region (%.1f %.1f) to (%.1f %.1f) um" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
set report $::env(REV2_CHECK_REPORT)
file delete $report
drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $report
if {![file exists $report]} {
  utl::error FLW 978 "revision 2 check: the checker wrote no report $report"
}
set stream [open $report]
set text [read $stream]
close $stream
set next {}
set count 0
set own 0
foreach {- sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
  incr count
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 979 "revision 2 check: the checker's report names no net $name"
    }
    lappend names [$net getName]
  }
  set names [lsort -unique $names]
  set mine 0
  foreach name $names {
    if {[info exists routed($name)]} {
      set mine 1
    }
  }
  if {!$mine || [llength $names] < 2} {
    continue
  }
  incr own
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {$name ni $next} {
      lappend next $name
    }
  }
}
puts "check: $count violations in the region, $own between a routed net and another net; nets for the next pass: [llength $next] $next"
set stream [open $::env(REV2_NEXT) a]
foreach name $next {
  puts $stream $name
}
close $stream
