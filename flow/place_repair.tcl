# SETUP REPAIR
# Both corners are loaded, so the slow one binds. Hold is repaired after the
# clock tree, since the clocks are still ideal here.
repair_timing_helper -setup

# REBUFFER CHAINS
# The repair can string dozens of rebuffer cells along a path and then stop
# on it, and a second repair builds a new string. Every rebuffer that only
# drives another one is removed after the repair.
set chain_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
    lappend chain_buffers [$inst getName]
  }
}
utl::info FLW 904 "[llength $chain_buffers] chained rebuffer cells removed"
if {[llength $chain_buffers]} {
  remove_buffers {*}$chain_buffers
}

detailed_placement
optimize_mirroring
utl::info FLW 903 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_tns
report_wns

# Cells added by the repair join the supply nets.
global_connect
