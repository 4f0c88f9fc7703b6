# REGISTER BLOCK
# flow/regs_region.tcl fixed the register block in its box for global
# placement. Repair and detailed placement may move it again.
if {[info exists ::regs_region_members]} {
  set block [ord::get_db_block]
  set freed 0
  foreach name $::regs_region_members {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  utl::info FLW 943 "register block: $freed cells placed in their box and freed"
} else {
  utl::error FLW 944 "register block members unknown: flow/regs_region.tcl did not run before global placement"
}

# SCAN CHAINS, TIES, WALL BUFFERS AND SPARE GROUPS
# All follow the global placement, so that chains are ordered by location,
# tie cells are shared among near loads, nets across rows B and C are
# buffered at their passage, and spare groups avoid the macros. Ties are
# shared before the spare groups, which bring tie cells of their own.
source $::env(PROJECT_FLOW_DIR)/scan_stitch.tcl
source $::env(PROJECT_FLOW_DIR)/ties.tcl
source $::env(PROJECT_FLOW_DIR)/wall_buffers.tcl
source $::env(PROJECT_FLOW_DIR)/spares.tcl
