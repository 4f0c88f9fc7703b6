# SCAN-MODE TAP OF THE LINK CLOCK MULTIPLEXER
# In shift and capture, clk_core reaches the link FIFO and the link port
# registers through the test input (A1) of the link clock multiplexer and the
# whole link tree, which spans about 1.9 ns at slow from the multiplexer's
# output: the link_pause register hangs on the output itself, and the FIFO
# entries, behind their clock gates, lie deepest. The tree builder hangs A1
# on a leaf of the clk_core tree as if it were a register, so in the
# fifteenth sign-off run the FIFO entries arrived 1.36 to 1.38 ns after the
# mean of the clk_core registers at slow in the scan modes, over the
# port-skew limit of 1.2 ns there. Before routing, the placement estimate
# had put the same tap 0.5 ns earlier against the mean, so the tap is chosen
# here, on the extracted database.
#
# The arrivals are those of clk_test, the flow's stand-in for the tester
# clock (constraints/flow.sdc), at slow: the mean over all register clock
# pins, and the earliest and latest register behind the multiplexer. The
# middle of that span should lie on the mean, so the multiplexer's output
# should move by the difference; the link tree behind it stays as it is.
#
# Pass 1 hangs A1 on a new sg13g2_buf_8 beside the driver of a clk_core tree
# net, with sg13g2_buf_2 stages of 0.14 ns each beside the multiplexer. At a
# candidate net the output is expected at the driver's arrival plus 0.12 ns
# plus 0.7 ps for each micron from the driver to the multiplexer, for the
# buffer, the wire and the multiplexer together: a fit to four trial taps on
# the fifteenth run's database (594 to 1,263 um, within 0.12 ns of the
# placement estimate). The candidates are the buffer-driven clock nets of
# clk_core outside the link and SPI trees and outside the clock gate balance
# chains. A later pass, on its own extraction, only adds or removes stages.
# Nothing moves unless the middle of the span comes at least 0.1 ns closer
# to the mean; the sign-off run measures the result.
#
# Sourced from flow/eco.tcl after the state snapshot, so that the
# incremental route takes the changed nets.

set tap_block [ord::get_db_block]
set tap_mux [$tap_block findInst u_core.u_clkrst.u_link_clk_mux.u_cell]
if {$tap_mux eq "NULL"} {
  utl::error FLW 981 "link clock multiplexer u_core.u_clkrst.u_link_clk_mux.u_cell not found"
}
set tap_a1 [$tap_mux findITerm A1]
set tap_stage_master [[ord::get_db] findMaster sg13g2_buf_2]
set tap_stage_ns 0.14
set tap_max_stages 4
set tap_min_gain 0.1

proc ::tap_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

proc ::tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# MEASURE
set tap_sum 0.0
set tap_count 0
foreach pin [all_registers -clock_pins] {
  set arrival [::tap_arrival $pin]
  if {$arrival ne ""} {
    set tap_sum [expr {$tap_sum + $arrival}]
    incr tap_count
  }
}
set tap_link_pins {}
foreach pin [get_fanout -from [get_pins u_core.u_clkrst.u_link_clk_mux.u_cell/X] -endpoints_only -flat] {
  if {[get_property $pin is_clock]} {
    lappend tap_link_pins $pin
  }
}
if {$tap_count == 0 || [llength $tap_link_pins] < 100} {
  utl::error FLW 982 "$tap_count register clock pins with an arrival, [llength $tap_link_pins] behind the link clock multiplexer"
}
set tap_mean [expr {$tap_sum / $tap_count}]
set tap_early ""
set tap_late ""
foreach pin $tap_link_pins {
  set arrival [::tap_arrival $pin]
  if {$arrival eq ""} {
    utl::error FLW 983 "[get_full_name $pin] has no arrival"
  }
  if {$tap_early eq "" || $arrival < $tap_early} {
    set tap_early $arrival
  }
  if {$tap_late eq "" || $arrival > $tap_late} {
    set tap_late $arrival
  }
}
set tap_a1_arrival [::tap_arrival [get_pins u_core.u_clkrst.u_link_clk_mux.u_cell/A1]]
set tap_net [$tap_a1 getNet]
set tap_driver [::tap_driver $tap_net]
if {$tap_a1_arrival eq "" || $tap_driver eq ""} {
  utl::error FLW 984 "no arrival at the multiplexer's A1, or no driver of [$tap_net getName]"
}
set tap_x_arrival [::tap_arrival [get_pins u_core.u_clkrst.u_link_clk_mux.u_cell/X]]
lassign [$tap_a1 getAvgXY] ok tap_x tap_y
set tap_shift [expr {($tap_early + $tap_late) / 2.0 - $tap_mean}]
set tap_target [expr {$tap_x_arrival - $tap_shift}]
utl::info FLW 985 [format "link test tap: A1 on %s at %.3f ns, output at %.3f ns, link registers %.3f to %.3f ns, register mean %.3f ns, worst distance %.3f ns, output wanted at %.3f ns" \
  [$tap_net getName] $tap_a1_arrival $tap_x_arrival $tap_early $tap_late $tap_mean \
  [expr {max($tap_mean - $tap_early, $tap_late - $tap_mean)}] $tap_target]

proc ::tap_stage {block master source index x y} {
  set name link_test_tap_${::eco_pass}_$index
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

if {[string match link_test_tap_* [$tap_net getName]]} {
  # A LATER PASS: stages only.
  set stages [expr {int(round(-$tap_shift / $tap_stage_ns))}]
  if {abs($tap_shift) < $tap_min_gain || $stages == 0} {
    utl::info FLW 986 [format "link test tap: left as it is, middle %.3f ns from the mean" $tap_shift]
  } elseif {$stages > 0} {
    set source $tap_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set source [::tap_stage $tap_block $tap_stage_master $source $stage [expr {$tap_x - 3000 * ($stage + 1)}] $tap_y]
    }
    $tap_a1 disconnect
    $tap_a1 connect $source
    utl::info FLW 987 "link test tap: $stages sg13g2_buf_2 stages added in front of A1"
  } else {
    set removed 0
    while {$removed < -$stages} {
      set driver_inst [[::tap_driver [$tap_a1 getNet]] getInst]
      if {![string match sg13g2_buf_2 [[$driver_inst getMaster] getName]]
          || ![string match link_test_tap_* [$driver_inst getName]]} {
        break
      }
      set old_net [$tap_a1 getNet]
      set input_net [[$driver_inst findITerm A] getNet]
      $tap_a1 disconnect
      $tap_a1 connect $input_net
      if {[llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $driver_inst
        odb::dbNet_destroy $old_net
      }
      incr removed
    }
    utl::info FLW 987 "link test tap: $removed sg13g2_buf_2 stages removed in front of A1"
  }
} else {
  # PASS 1: candidate nets. The two subtrees behind the test multiplexers
  # are no taps for clk_core.
  set tap_excluded [dict create]
  foreach mux_name {u_core.u_clkrst.u_link_clk_mux.u_cell u_core.u_clkrst.u_spi_clk_mux.u_cell} {
    set pending [list [[[$tap_block findInst $mux_name] findITerm X] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL" || [dict exists $tap_excluded [$net getName]]} {
        continue
      }
      dict set tap_excluded [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm X] getNet]
        }
      }
    }
  }
  set tap_best [list [expr {abs($tap_shift)}] "" 0 $tap_x_arrival]
  foreach net [$tap_block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $tap_excluded [$net getName]]
        || [string match clkgate_bal_* [$net getName]]} {
      continue
    }
    set driver [::tap_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set arrival [::tap_arrival [get_pins [[$driver getInst] getName]/X]]
    if {$arrival eq ""} {
      continue
    }
    lassign [$driver getAvgXY] ok x y
    set microns [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / 1000.0}]
    for {set stages 0} {$stages <= $tap_max_stages} {incr stages} {
      set predicted [expr {$arrival + 0.12 + 0.0007 * $microns + $stages * $tap_stage_ns}]
      set miss [expr {abs($predicted - $tap_target)}]
      if {$miss < [lindex $tap_best 0] - 1e-6} {
        set tap_best [list $miss $net $stages $predicted $x $y]
      }
    }
  }
  lassign $tap_best tap_miss tap_new tap_stages tap_predicted tap_driver_x tap_driver_y
  if {$tap_new eq "" || abs($tap_shift) - $tap_miss < $tap_min_gain} {
    utl::info FLW 986 [format "link test tap: left on %s, middle %.3f ns from the mean" [$tap_net getName] $tap_shift]
  } else {
    set source [::tap_stage $tap_block [[ord::get_db] findMaster sg13g2_buf_8] $tap_new drive \
      $tap_driver_x $tap_driver_y]
    for {set stage 0} {$stage < $tap_stages} {incr stage} {
      set source [::tap_stage $tap_block $tap_stage_master $source $stage [expr {$tap_x - 3000 * ($stage + 1)}] $tap_y]
    }
    $tap_a1 disconnect
    $tap_a1 connect $source
    utl::info FLW 987 [format "link test tap: A1 moved from %s to a sg13g2_buf_8 on %s and %d sg13g2_buf_2 stages, output expected at %.3f ns (wanted %.3f ns)" \
      [$tap_net getName] [$tap_new getName] $tap_stages $tap_predicted $tap_target]
  }
}
