# Tree trial (flow/trials/try.sh): clock cells, power at typical or arrival at slow, placement parasitics.
# env: ODB SDC CORNER(typ|slow) ACT
set c $::env(CORNER)
set P $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set S $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
if {$c eq "typ"} {
  read_liberty $P/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  foreach m {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} { read_liberty $S/${m}_typ_1p20V_25C.lib }
} else {
  read_liberty $P/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  foreach m {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} { read_liberty $S/${m}_slow_1p08V_125C.lib }
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
# buffers on clock nets by master
array set cnt {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      set m [[[$it getInst] getMaster] getName]
      if {[string match sg13g2_buf* $m] || [string match sg13g2_inv* $m]} { incr cnt($m) }
    }
  }
}
foreach m [lsort [array names cnt]] { puts "CLOCKBUF $m $cnt($m)" }
if {$c eq "typ"} {
  namespace eval ::so {}
  source $::env(ACT)
  report_power
} else {
  # insertion at register clock pins per clock, and level count
  foreach clk {clk_core link_clk spi_sclk ofs_clk} {
    set mn 1e9; set mx -1e9; set n 0
    foreach pin [get_pins -hierarchical */CLK] {
      set inst [$pin instance]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match sg13g2_sdf* $cell] && ![string match sg13g2_df* $cell]} continue
      set clks [get_property $pin clocks]
      if {[lsearch -exact [lmap k $clks {get_name $k}] $clk] < 0} continue
      set a [get_property $pin arrival_max_rise]
      if {$a eq "" || $a eq "INF"} continue
      set mn [expr {min($mn,$a)}]; set mx [expr {max($mx,$a)}]; incr n
    }
    if {$n == 0} {
      puts "INSERTION $clk no registers"
      continue
    }
    puts [format "INSERTION %s regs %d min %.3f max %.3f spread %.3f" $clk $n $mn $mx [expr {$mx-$mn}]]
  }
  report_clock_skew -setup
  report_tns; report_wns; report_worst_slack -min
}
