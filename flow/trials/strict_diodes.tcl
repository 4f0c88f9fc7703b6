# TRIAL: antenna diodes for the strict antenna deck's markers
# Not part of the flow. It reads a routed and filled database (STRICT_IN_ODB),
# puts one sg13g2_antennanp beside each gate pin listed in STRICT_PINS
# (instance/pin, separated by spaces), legalizes the diodes with every other
# cell locked, routes again only the nets that gained a diode, fills and
# writes STRICT_OUT_ODB with its SDC.
#
# Why: the strict copy of the kit's antenna deck (flow/check_antenna_strict.sh)
# does not count the driver's diffusion as protection, while OpenROAD's
# check_antennas and repair_antennas do. In the release 1.3 run the strict
# deck marked two gate pins at cumulative Metal3 ratios of 200.3 and 201.0,
# which check_antennas reads as 199.6 with the driver's diffusion beside it
# and does not repair, even with -ratio_margin 5.
#
# Run in the project root of a build that holds the database, for example:
#   STRICT_IN_ODB=.../eco/6_1_fill.odb STRICT_OUT_ODB=.../eco/6_1_fill.odb \
#   STRICT_PINS='_43456_/A2 ...' openroad -threads 4 -exit flow/trials/strict_diodes.tcl

foreach name {STRICT_IN_ODB STRICT_OUT_ODB STRICT_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "$name is not set"
  }
}
read_db $::env(STRICT_IN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set diode_master [$db findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  utl::error FLW 961 "no sg13g2_antennanp in the database's libraries"
}

# FILL OUT
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# DIODES
# An instance name holds escaped brackets in the database, so the pin's
# instance is looked up as written and, failing that, with them escaped.
set nets {}
set diodes {}
set index 0
foreach pin $::env(STRICT_PINS) {
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 962 "no instance $inst_name"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
    utl::error FLW 963 "$pin is not a connected input"
  }
  set net [$iterm getNet]
  set diode [odb::dbInst_create $block $diode_master strict_diode_$index]
  incr index
  [$diode findITerm A] connect $net
  [$diode findITerm VDD] connect [$block findNet VDD]
  [$diode findITerm VSS] connect [$block findNet VSS]
  lassign [$inst getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend diodes $diode
  lappend nets $net
  utl::info FLW 964 "diode [$diode getName] on [$net getName] beside $pin"
}

# LEGALIZATION
# Every cell but the diodes is locked, so only the diodes move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $diodes $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach diode $diodes {
  utl::info FLW 965 "[$diode getName] at [$diode getLocation]"
}

# ROUTE
# Only the nets that gained a diode lose their wires; the global router
# then routes only them, and the detailed router starts from them.
foreach net [lsort -unique $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file dirname [info script]]/../fastroute.tcl
global_route -verbose
detailed_route -verbose 1
set violations [drt::detailed_route_num_drvs]
utl::info FLW 966 "$violations router violations"
if {$violations > 0} {
  utl::error FLW 967 "the route left $violations violations"
}
check_antennas

# FILL AND DATABASE
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $::env(STRICT_OUT_ODB)
