# CLOCK FANOUT
# The tree builder can leave a root with more loads than the Liberty fanout
# limit of 8. Such loads are split into groups of at most 8, each behind a
# buffer of its own, so that every load keeps the same number of levels.
# A sg13g2_buf_4 drives eight clock pins or tree buffers of the plan's sizes
# (release 1.2 used sg13g2_buf_16 here).
set block [ord::get_db_block]
set fanout_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list [lindex [$iterm getAvgXY] 1] [$iterm getInst] $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] <= 8 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  for {set group 0} {$group < $groups} {incr group} {
    set pins {}
    set x_sum 0
    set y_sum 0
    foreach load [lrange $loads [expr {$group * 8}] [expr {$group * 8 + 7}]] {
      lassign [[lindex $load 2] getAvgXY] ok x y
      incr x_sum $x
      incr y_sum $y
      lappend pins [get_pins [[lindex $load 1] getName]/[[[lindex $load 2] getMTerm] getName]]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [expr {$x_sum / $count / 1000.0}] [expr {$y_sum / $count / 1000.0}]] \
      -buffer_name clkfan_$fanout_buffers -net_name clkfan_net_$fanout_buffers
    incr fanout_buffers
  }
  utl::info FLW 941 "clock net [$net getName]: [llength $loads] loads split into $groups groups"
}

# LINK PORT REGISTERS ON A SUBTREE OF THEIR OWN
# The link port registers (32 data and 2 frame capture registers and the
# link_pause register) sit in the north-west cluster next to their pads. The
# balanced link tree reached them about 1 ns after the test clock
# multiplexer, which broke the link_pause output budget (the 16 mA pad takes
# 3.6 ns into the board load at slow, which leaves about 1 ns from the
# link_clk pin to the register), the port skew limit against the pause
# register, and hold from link_data in the test modes. So:
# - the multiplexer moves beside the pause register and drives only that
#   register and one buffer beside it;
# - that buffer drives one leaf buffer for each group of at most eight
#   capture registers (groups cut by halving the longer side of their box)
#   and a second buffer, which takes over the roots of the balanced tree.
# The capture registers are then one buffer behind the pause register.
# A group wider or taller than span (in database units) is cut as well.
proc ::link_port_groups {points {span 0}} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set wide [expr {$span > 0 && [llength $points] > 1
                  && max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) > $span}]
  if {[llength $points] <= 8 && !$wide} {
    return [list $points]
  }
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $index $points]
  set half [expr {[llength $points] / 2}]
  return [concat [::link_port_groups [lrange $points 0 [expr {$half - 1}]] $span] \
                 [::link_port_groups [lrange $points $half end] $span]]
}

proc ::link_port_centre {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc ::link_port_buffer {block name master input_net location} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

set link_mux [$block findInst u_core.u_clkrst.u_link_clk_mux.u_cell]
set link_root [[$link_mux findITerm X] getNet]
set capture_points {}
set pause_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  # Names keep the netlist's escaped brackets, hence the plain stars.
  if {[string match u_core.u_link_rx.capture_data* $name]
      || [string match u_core.u_link_rx.capture_frame* $name]} {
    lassign [[$inst findITerm CLK] getAvgXY] ok x y
    lappend capture_points [list $x $y $inst]
  } elseif {[string match u_core.u_link_rx.link_pause* $name]} {
    lappend pause_flops $inst
  }
}
if {[llength $capture_points] != 34 || [llength $pause_flops] != 1} {
  utl::error FLW 942 "expected 34 link capture registers and one link_pause register,\
    found [llength $capture_points] and [llength $pause_flops]"
}
set pause_flop [lindex $pause_flops 0]
set groups [::link_port_groups $capture_points]
if {[llength $groups] > 6} {
  utl::error FLW 944 "[llength $groups] groups of link capture registers, at most 6 fit the fanout limit"
}

# Multiplexer beside the pause register. The detailed placement after the
# repair legalizes both.
lassign [$pause_flop getLocation] pause_x pause_y
set mux_x [expr {$pause_x + [[$pause_flop getMaster] getWidth]}]
$link_mux setLocation $mux_x $pause_y
set beside [list [expr {$mux_x + [[$link_mux getMaster] getWidth]}] $pause_y]
set tree_loads {}
foreach iterm [$link_root getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] ne $pause_flop} {
    lappend tree_loads $iterm
  }
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set drive_net [::link_port_buffer $block link_port_clkbuf_drive $buffer_master $link_root $beside]
set tree_net [::link_port_buffer $block link_port_clkbuf_tree $buffer_master $drive_net $beside]
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $tree_net
}
set old_nets [dict create]
set pause_clock [$pause_flop findITerm CLK]
dict set old_nets [[$pause_clock getNet] getName] 1
$pause_clock disconnect
$pause_clock connect $link_root
set group_index 0
foreach group $groups {
  set leaf_net [::link_port_buffer $block link_port_clkbuf_$group_index $leaf_master $drive_net \
    [::link_port_centre $group]]
  foreach point $group {
    set clock_pin [[lindex $point 2] findITerm CLK]
    dict set old_nets [[$clock_pin getNet] getName] 1
    $clock_pin disconnect
    $clock_pin connect $leaf_net
  }
  incr group_index
}

# Tree buffers left without a load are removed, up the tree.
set removed_buffers 0
set pending [dict keys $old_nets]
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed_buffers
  if {$input_net ne "NULL"} {
    lappend pending [$input_net getName]
  }
}
utl::info FLW 943 "link_pause on [$link_root getName], 34 capture registers on [llength $groups] leaf buffers,\
  [llength $tree_loads] tree roots moved, $removed_buffers tree buffers left without load removed"

# DISTANT CLOCK SINKS
# The tree builder hangs some registers, the spare flops above all, straight
# on a trunk net whose driver stands several hundred microns away, round a
# macro row. After routing their clock pins were over the 150 ps slew limit
# at typical (up to 387 ps). Register clock pins more than 150 um from their
# driver get a buffer of their own beside them, one for each group of at
# most eight (groups cut as for the link capture registers) that spans at
# most 60 um. In the second sign-off run a group of two, one on each side
# of macro rows B and C, left a spare flop at 166 ps. The buffer is a
# sg13g2_buf_4 (a sg13g2_buf_8 in release 1.2).
set far_limit 150000
set far_master [[ord::get_db] findMaster sg13g2_buf_4]
set far_buffers 0
set far_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend far_nets $net
  }
}
foreach net $far_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] ok driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"
        || [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far [list $x $y $iterm]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  # The buffers go in through the database, as for the link port subtree:
  # the resizer's insert_buffer takes a group of one load another way and
  # left the parasitics inconsistent (EST-0104).
  foreach group [::link_port_groups $far 60000] {
    set far_net [::link_port_buffer $block clkfar_$far_buffers $far_master $net [::link_port_centre $group]]
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $far_net
    }
    incr far_buffers
  }
}
utl::info FLW 945 "$far_buffers buffers beside register clock pins more than [expr {$far_limit / 1000}] um from their driver"

# CLOCK GATE BRANCHES
# Gated branches are delayed to the free registers' mean arrival
# (flow/gate_balance.tcl).
source $::env(PROJECT_FLOW_DIR)/gate_balance.tcl

# PORT BUDGETS AFTER THE TREE
# The constraints are read again with the tree built, so that the port
# delays count from the mean clock arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# In the first trial on the 2,829 um die the repair strung 225 chained
# rebuffer cells, 60 of them on one MAC lane path, so chains are removed and
# the repair runs once more without them.
source $::env(PROJECT_FLOW_DIR)/rebuffer_chains.tcl
repair_timing_helper
::remove_rebuffer_chains
estimate_parasitics -placement
repair_timing_helper -skip_buffering
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
