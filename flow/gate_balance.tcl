# CLOCK GATE BRANCHES AGAINST THE FREE TREE
# The tree builder puts the clock gates and the SRAMs of clk_core on a short
# tree of their own (pad_clk_core) and the free registers on a deep one
# (pad_clk_core_regs), and builds each gated branch apart. In the first
# trial of the release 1.3 tree the gated registers' clocks then arrived up
# to 1.1 ns before the free registers' mean at slow, and the worst setup
# paths after the tree ran from free MAC lane registers (acc_old) into the
# gated accumulators (g_sum.acc), -0.19 ns after repair.
#
# Here each clock gate of clk_core whose registers' mean arrival lies more
# than one buffer stage before the free registers' mean gets a chain of
# sg13g2_buf_2 in front of its clock pin, one for each stage of the
# difference, placed on the gate. The chain runs at the full clock rate, so
# the gates are delayed and not their registers. The SRAM clock pins stay
# where the tree put them: their read paths bind, and an early clock helps
# them. The result is reported per gate, and the figures go to the run's
# power record.
#
# Sourced from flow/post_cts.tcl, once the tree is built and before the port
# budgets and the timing repair. Procedures from flow/post_cts.tcl
# (::link_port_buffer) are used.

set gb_stage_ns 0.14
set gb_block [ord::get_db_block]
set gb_master [[ord::get_db] findMaster sg13g2_buf_2]
if {$gb_master eq "NULL"} {
  utl::error FLW 971 "sg13g2_buf_2 not found"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The clock arrival at a pin, latest over the loaded corners, in ns.
proc ::gb_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

# Walks up a clock pin's net through buffers to the first other driver.
proc ::gb_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list port [$net getName]]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [list inst [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

# Registers by the gate (or port) that heads their branch.
set gb_free {}
set gb_gated [dict create]
foreach inst [$gb_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $master] && ![string match sg13g2_df* $master]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  lassign [::gb_source $clock_pin] kind name
  set arrival [::gb_arrival [$inst getName]/CLK]
  if {$arrival eq ""} {
    continue
  }
  if {$kind eq "port" || ($kind eq "inst" && $name eq "u_pad_clk_core")} {
    lappend gb_free $arrival
  } elseif {$kind eq "inst"} {
    set head [$gb_block findInst $name]
    if {[[$head getMaster] getName] eq "sg13g2_slgcp_1"} {
      dict lappend gb_gated $name $arrival
    }
  }
}
if {[llength $gb_free] < 100} {
  utl::error FLW 972 "only [llength $gb_free] free clk_core registers found"
}
set gb_target [expr {[tcl::mathop::+ {*}$gb_free] / [llength $gb_free]}]
utl::info FLW 973 [format "free clk_core registers: %d, mean clock arrival %.3f ns" [llength $gb_free] $gb_target]

# Only gates fed from the clk_core tree: their own clock pin must trace back
# to the clk_core pad.
set gb_chains 0
set gb_buffers 0
foreach name [lsort [dict keys $gb_gated]] {
  set gate [$gb_block findInst $name]
  set gate_clock [$gate findITerm CLK]
  lassign [::gb_source $gate_clock] kind source
  if {$kind ne "inst" || $source ne "u_pad_clk_core"} {
    continue
  }
  set arrivals [dict get $gb_gated $name]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set stages [expr {int(floor(($gb_target - $mean) / $gb_stage_ns))}]
  if {$stages < 1} {
    utl::info FLW 974 [format "gate %s: %d registers, mean %.3f ns, no chain" $name [llength $arrivals] $mean]
    continue
  }
  set net [$gate_clock getNet]
  lassign [$gate getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set new_net [::link_port_buffer $gb_block clkgate_bal_${gb_chains}_$stage $gb_master $net [list $x $y]]
    set net $new_net
    incr gb_buffers
  }
  $gate_clock disconnect
  $gate_clock connect $net
  utl::info FLW 975 [format "gate %s: %d registers, mean %.3f ns, %d buffers in front of its clock pin" \
    $name [llength $arrivals] $mean $stages]
  incr gb_chains
}
utl::info FLW 976 "$gb_chains clock gates delayed with $gb_buffers sg13g2_buf_2"
