# SCAN FLOPS
# Every flop becomes its scan twin here, ahead of the power grid, because
# scan_replace fails on a database that has one.
set_dft_config -max_chains 4 -clock_mixing clock_mix
scan_replace

# SCAN ENABLE
# The clock gates already take scan_en (gated by test_mode) from the core.
# The scan flops join that net. Their scan data inputs stay open until the
# chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [$block findNet u_core.scan_enable]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan enable net u_core.scan_enable not found"
}
set scan_flops 0
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  set enable [$inst findITerm SCE]
  if {$data eq "NULL" || $enable eq "NULL"} {
    continue
  }
  $enable connect $scan_enable
  incr scan_flops
}
utl::info FLW 902 "$scan_flops scan flops on u_core.scan_enable"
