# SCAN CHAINS
# Four chains run from link_data[0..3] to the scan output buffers in
# c2c_clkrst, which drive ofs_data[3:0] in test mode. They are balanced to
# one flop and follow the placement, with a lockup latch wherever a chain
# passes from one functional tree to another. Every chain ends on a clk_core
# register, as the offset port bits that carry the scan outputs do.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4
set band_height [expr {40 * [$block getDbUnitsPerMicron]}]

# CLOCK TREES
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_slgcp_1"} {
      return $net
    }
    set net [[$driver findITerm CLK] getNet]
  }
}

set link_root [[[$block findInst u_core.u_clkrst.u_link_clk_mux.u_cell] findITerm X] getNet]
set spi_root [[[$block findInst u_core.u_clkrst.u_spi_clk_mux.u_cell] findITerm X] getNet]

# FLOPS IN PLACEMENT ORDER
# Rows of 40 um are walked in alternate directions.
set tree_flops [dict create link {} core {} spi {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set tree [expr {$root eq $link_root ? "link" : ($root eq $spi_root ? "spi" : "core")}]
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend tree_flops $tree [list $band $key $inst $tree]
}
set sorted [dict create]
foreach tree {link spi core} {
  set members {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $tree_flops $tree]]] {
    lappend members [lrange $entry 2 3]
  }
  dict set sorted $tree $members
}
set link_flops [dict get $sorted link]
set spi_flops [dict get $sorted spi]
set core_flops [dict get $sorted core]
set flop_count [expr {[llength $link_flops] + [llength $spi_flops] + [llength $core_flops]}]
if {[llength $link_flops] < $chain_count} {
  utl::error FLW 911 "only [llength $link_flops] scan flops on the link tree"
}

# Every chain starts on the link tree, since its scan input is a link_data
# pad timed against link_clk in the functional modes. The SPI tree follows
# in the last chain, and clk_core registers fill each chain to its length.
set chains {}
set core_next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * [llength $link_flops] / $chain_count}]
  set last [expr {($chain + 1) * [llength $link_flops] / $chain_count - 1}]
  set members [lrange $link_flops $first $last]
  if {$chain == $chain_count - 1} {
    lappend members {*}$spi_flops
  }
  set length [expr {($chain + 1) * $flop_count / $chain_count - $chain * $flop_count / $chain_count}]
  set core_last [expr {$chain == $chain_count - 1 ? [llength $core_flops] - 1 : $core_next + $length - [llength $members] - 1}]
  lappend members {*}[lrange $core_flops $core_next $core_last]
  set core_next [expr {$core_last + 1}]
  lappend chains $members
}

# STITCHING
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  # No chain may end on the first stage of a synchronizer, whose output is
  # not a clean capture.
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [string match *stage1* [[lindex $members $end 0] getName]]} {
    incr end -1
  }
  if {$end < [llength $members] - 1} {
    set tail [lrange $members $end+1 end]
    set members [concat [lrange $members 0 $end-1] $tail [list [lindex $members $end]]]
  }

  set scan_in [[[$block findInst u_pad_link_data_$chain] findITerm p2c] getNet]
  set previous_net $scan_in
  set previous_tree ""
  set previous_inst ""
  foreach member $members {
    lassign $member inst tree
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      # The latch opens while the launching tree is low, so the next tree
      # can capture half a cycle late without losing the bit.
      set name scan_lockup_$latch_count
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set high [odb::dbNet_create $block ${name}_high]
      set latched [odb::dbNet_create $block ${name}_q]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latched
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous_inst getLocation]
        $cell setPlacementStatus PLACED
      }
      set previous_net $latched
      incr latch_count
    }
    [$inst findITerm SCD] connect $previous_net
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      set unused [odb::dbNet_create $block [$inst getName]_scan_q]
      $output connect $unused
    }
    set previous_net [$output getNet]
    set previous_tree $tree
    set previous_inst $inst
  }

  set scan_out [$block findInst u_core.u_clkrst.u_scan_out$chain]
  if {$scan_out eq "NULL"} {
    utl::error FLW 912 "scan output buffer u_core.u_clkrst.u_scan_out$chain not found"
  }
  $scan_out setDoNotTouch 0
  set scan_out_input [$scan_out findITerm A]
  $scan_out_input disconnect
  $scan_out_input connect $previous_net
  utl::info FLW 913 "scan chain $chain: [llength $members] flops, link_data\[$chain\] to ofs_data\[$chain\]"
}
utl::info FLW 914 "$latch_count lockup latches"
global_connect
