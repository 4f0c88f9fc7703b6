read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc report_failure {message} {
  incr ::failures
  puts "FAIL $message"
}

# PLACEMENT STATUS
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  report_failure "$unplaced instances are not placed"
}
if {[catch {check_placement -verbose} message]} {
  report_failure "standard-cell placement: $message"
}

# MACROS
# Every macro stays fixed inside the core, on the manufacturing grid, in R0
# or MX so that its Metal4 supply bars stay vertical, and clear of the others.
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    report_failure "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    report_failure "$name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    report_failure "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    report_failure "$name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      report_failure "[$first getName] overlaps [$second getName]"
    }
  }
}
puts "[llength $macros] macros checked"

# SUPPLY CONNECTIONS
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open_pins < 10} {
        puts "  open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  report_failure "$open_pins supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    report_failure "power grid of $net: $message"
  }
}

if {$failures} {
  puts "FLOW CHECK FAIL: $failures failures in $::env(FLOW_ODB)"
  exit 1
}
puts "FLOW CHECK PASS: $::env(FLOW_ODB)"
