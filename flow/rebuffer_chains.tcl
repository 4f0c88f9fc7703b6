# REBUFFER CHAINS
# The setup repair can string dozens of rebuffer cells along a path that it
# cannot mend and then stop on it, and a second repair builds a new string.
# Every rebuffer that only drives another one is removed after each repair.
proc ::remove_rebuffer_chains {} {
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
}
