# CLOCK FANOUT
# The tree builder can leave a root with more loads than the Liberty fanout
# limit of 8. Such loads are split into groups of at most 8, each behind a
# buffer of its own, so that every load keeps the same number of levels.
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
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [expr {$x_sum / $count / 1000.0}] [expr {$y_sum / $count / 1000.0}]] \
      -buffer_name clkfan_$fanout_buffers -net_name clkfan_net_$fanout_buffers
    incr fanout_buffers
  }
  utl::info FLW 941 "clock net [$net getName]: [llength $loads] loads split into $groups groups"
}

# PAUSE REGISTER ON THE LINK CLOCK ROOT
# The 16 mA pad takes 3.6 ns into the board load at the slow corner, which
# leaves about 1 ns for the link clock from its pin to the link_pause
# register. The balanced tree is twice that, so the register is taken off the
# tree and clocked straight from the test clock multiplexer beside the pad.
set link_root [[[$block findInst u_core.u_clkrst.u_link_clk_mux.u_cell] findITerm X] getNet]
set pause_flops {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_link_rx.link_pause* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend pause_flops $inst
  }
}
if {[llength $pause_flops] != 1} {
  utl::error FLW 942 "expected one link_pause register, found [llength $pause_flops]"
}
set pause_clock [[lindex $pause_flops 0] findITerm CLK]
$pause_clock disconnect
$pause_clock connect $link_root
utl::info FLW 943 "[[lindex $pause_flops 0] getName] clocked from [$link_root getName]"

# PORT BUDGETS AFTER THE TREE
# The constraints are read again with the tree built, so that the port
# delays count from the mean clock arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
