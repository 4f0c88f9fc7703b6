# CLOCK TREE REPORT
# Figures of the clock tree in a database, for the power record and for the
# comparison of the tree stage with the plan in the specification's clock
# section:
# - clock buffers and inverters by cell, and hold delay cells;
# - registers per clock and core quadrant;
# - per clock, at the corner loaded: buffer levels from the clock's source
#   (pad or test multiplexer) to the register clock pins, and the arrival of
#   the rising edge at those pins, min, mean and max, and their spread;
# - per clock gate of clk_core: registers and mean arrival;
# - with an activity file, the power by group at that corner.
#
# Environment: TREE_ODB (database), TREE_SDC (its SDC), TREE_CORNER (slow or
# typical), TREE_OUT (report file), TREE_SPEF (optional; placement
# parasitics otherwise), TREE_ACTIVITY (optional, a sign-off activity file
# of ::so::activity entries). A missing file, a clock without registers or a
# register without an arrival stops the report with an error.
proc tree_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}
proc tree_file {path} {
  if {![file isfile $path]} {
    error "no file $path"
  }
  return $path
}

if {[catch {
set odb [tree_file [tree_setting TREE_ODB]]
set sdc [tree_file [tree_setting TREE_SDC]]
set corner [tree_setting TREE_CORNER slow]
set out [tree_setting TREE_OUT]
set spef [tree_setting TREE_SPEF none]
set activity [tree_setting TREE_ACTIVITY none]

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
}
if {![dict exists $libraries $corner]} {
  error "TREE_CORNER must be slow or typical, not $corner"
}
lassign [dict get $libraries $corner] stdcell io sram_corner
read_liberty [tree_file $platform_lib/$stdcell.lib]
read_liberty [tree_file $io_lib/$io.lib]
foreach sram {512x32 512x64} {
  read_liberty [tree_file $sram_lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_$sram_corner.lib]
}
read_db $odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$spef ne "none"} {
  read_spef [tree_file $spef]
  set parasitics "extracted ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set report [open $out w]
puts $report "clock tree report: [file tail $odb], corner $corner, parasitics $parasitics"

# Cells on clock nets, and hold delay cells.
set cells [dict create]
set delay_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dlygate* $master]} {
    incr delay_cells
  }
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
    continue
  }
  set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[[$output getNet] getSigType] eq "CLOCK"} {
    dict incr cells $master
  }
}
set total 0
foreach master [lsort [dict keys $cells]] {
  puts $report [format "clock cells %-16s %5d" $master [dict get $cells $master]]
  incr total [dict get $cells $master]
}
puts $report [format "clock cells %-16s %5d" total $total]
puts $report [format "hold delay cells (sg13g2_dlygate*) %d" $delay_cells]

# The path from a register clock pin to its source: buffers passed, and the
# clock gate that heads the branch, if any.
proc tree_trace {iterm} {
  set buffers 0
  set gate ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list $buffers $gate [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list $buffers $gate [$inst getName]]
    }
  }
  return [list $buffers $gate ""]
}

set core [$block getCoreArea]
set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set by_clock [dict create]
set by_gate [dict create]
set quadrants [dict create]
set functional {clk_core link_clk spi_sclk ofs_clk}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $master] && ![string match sg13g2_df* $master]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set clock ""
  foreach candidate [get_property $pin clocks] {
    set name [get_name $candidate]
    if {$name in $functional} {
      set clock $name
      break
    }
  }
  if {$clock eq ""} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "no clock arrival at [$inst getName]/CLK"
  }
  lassign [tree_trace $clock_pin] buffers gate source
  dict lappend by_clock $clock [list $arrival $buffers]
  if {$gate ne "" && $clock eq "clk_core"} {
    dict lappend by_gate $gate $arrival
  }
  lassign [$clock_pin getAvgXY] ok x y
  set quadrant [expr {$y >= $mid_y ? "north" : "south"}]-[expr {$x >= $mid_x ? "east" : "west"}]
  dict incr quadrants "$clock $quadrant"
}
foreach key [lsort [dict keys $quadrants]] {
  puts $report [format "registers %-28s %5d" $key [dict get $quadrants $key]]
}
foreach clock {clk_core link_clk spi_sclk} {
  if {![dict exists $by_clock $clock]} {
    error "no registers on $clock"
  }
  set entries [dict get $by_clock $clock]
  set arrivals [lsort -real [lmap entry $entries {lindex $entry 0}]]
  set levels [lsort -integer [lmap entry $entries {lindex $entry 1}]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "clock %-9s registers %5d levels %d to %d arrival min %.3f mean %.3f max %.3f spread %.3f ns" \
    $clock [llength $arrivals] [lindex $levels 0] [lindex $levels end] \
    [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
foreach gate [lsort [dict keys $by_gate]] {
  set arrivals [dict get $by_gate $gate]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "gate %-55s registers %5d mean arrival %.3f ns" $gate [llength $arrivals] $mean]
}

if {$activity ne "none"} {
  namespace eval ::so {}
  source [tree_file $activity]
  report_power > $out.power
  set channel [open $out.power]
  set found 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage power]} {
      puts $report [format "power %-14s %8.3f mW" $group [expr {$power * 1e3}]]
      incr found
    }
  }
  close $channel
  if {$found < 3} {
    error "report_power gave no group lines"
  }
}
close $report
puts "clock tree report written to $out"
} message]} {
  puts "TREE REPORT ERROR: $message"
  exit 1
}
