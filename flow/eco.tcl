# CORNERS AND DATABASE
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# The typical corner is loaded too, since some SRAM pins' slew limits bind
# there (A_WEN missed at typical in the first sign-off run).
define_corners slow fast typ
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty -corner typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach sram {512x32 512x64} {
  read_liberty -corner slow $sram_lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_fast_1p32V_m55C.lib
  read_liberty -corner typ $sram_lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_typ_1p20V_25C.lib
}
read_db $::env(ECO_IN_ODB)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# PARASITICS
# The sign-off extraction of the routed database times the nets that the
# ECO leaves alone. The resizer estimates the nets that it makes or changes.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
read_spef -corner typ $::env(ECO_SPEF_TYP)
puts "before the ECO"
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# FILL CELLS OUT
# Only the plain fill cells are removed. Decap stays where it was routed.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# STATE BEFORE
# Place, master and the net on each pin, so that swapped pins count too.
proc ::eco_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_state $inst]
}

# REPAIR
# No global route is made before the repair. With one, the resizer stopped on
# a net whose global route reached one of its four pins (RSZ-0074). Without
# it, nets that keep their pins keep the extraction, and the resizer
# estimates the nets that it makes or changes itself. Slew, capacitance and
# fanout come first, then setup and hold, in the functional mode and, by the
# test clock of the flow's SDC, hold in the test modes too.
repair_design -verbose
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -match_cell_footprint -verbose
repair_timing -hold -hold_margin 0.03 -match_cell_footprint -verbose

# Only new and resized cells move: the others are locked while the new ones
# are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [eco_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "after the repair, before routing"
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# TOUCHED NETS
# Nets of every new, moved or resized cell lose their wires, so the detailed
# router takes them again from the new guides. So do the nets of the cells
# beside them: in the first run on the routed database the router stopped on
# an untouched clock buffer whose pin had lost its access point next to a
# new cell (DRT-1231).
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [eco_state $inst]} {
    lappend changed $inst
  }
}
set reach_x [expr {10 * [$block getDbUnitsPerMicron]}]
set reach_y [expr {4 * [$block getDbUnitsPerMicron]}]
set bucket [expr {20 * [$block getDbUnitsPerMicron]}]
set near [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  for {set bx [expr {([$box xMin] - $reach_x) / $bucket}]} {$bx <= ([$box xMax] + $reach_x) / $bucket} {incr bx} {
    for {set by [expr {([$box yMin] - $reach_y) / $bucket}]} {$by <= ([$box yMax] + $reach_y) / $bucket} {incr by} {
      dict lappend near "$bx,$by" [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    }
  }
}
set neighbours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set found 0
  foreach bx [lsort -unique [list [expr {[$box xMin] / $bucket}] [expr {[$box xMax] / $bucket}]]] {
    foreach by [lsort -unique [list [expr {[$box yMin] / $bucket}] [expr {[$box yMax] / $bucket}]]] {
      if {$found || ![dict exists $near "$bx,$by"]} {
        continue
      }
      foreach area [dict get $near "$bx,$by"] {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          set found 1
          break
        }
      }
    }
  }
  if {$found} {
    lappend neighbours $inst
  }
}
set touched [dict create]
foreach inst [concat $changed $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 932 "[llength $changed] cells changed, [llength $neighbours] cells beside them"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 931 "[dict size $touched] nets rerouted"

# GLOBAL ROUTE
# Every net gets a guide again. The detailed router keeps the wires of the
# untouched nets and routes the rest.
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file dirname [info script]]/fastroute.tcl
global_route -congestion_report_file $::env(ECO_REPORTS)/eco_congestion.rpt
# Diodes go in on the global routes first, as in the flow's global route
# stage: each later round costs another detailed route (about 25 minutes on
# 6 threads in the first trial, which found 39 nets over the antenna ratio
# after its detailed route).
repair_antennas -iterations 3

# DETAILED ROUTE AND ANTENNAS
set route_args [list -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1]
# Should the router still find a pin without an access point, every signal
# wire goes and all nets are routed again from their guides.
if {[catch {detailed_route {*}$route_args} message]} {
  utl::warn FLW 933 "detailed route stopped ($message): every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(ECO_REPORTS)/eco_antenna.rpt

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT_ODB)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT_ODB)].sdc
