# PATCHED AND ROUTED DATABASE
# The patched DEF with the scratch route's nets spliced in (eco/rev2/splice.py).
foreach lef $::env(REV2_LEFS) {
  read_lef $lef
}
read_def $::env(REV2_WORK)/spliced.def
set antennas [check_antennas -report_file $::env(REV2_REPORTS)/rev2_antenna.rpt]
puts "revision 2: $antennas antenna violations"
write_db $::env(REV2_OUT_ODB)
if {$antennas > 0} {
  utl::error FLW 972 "revision 2: $antennas antenna violations ($::env(REV2_REPORTS)/rev2_antenna.rpt)"
}
