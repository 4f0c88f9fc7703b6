# Tree trial (flow/trials/try.sh): builds a tree on the placed database with given arguments.
# env: PLACE_ODB PLACE_SDC OUT_ODB CTS_TRY_ARGS
set P $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set S $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $P/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach m {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} { read_liberty $S/${m}_slow_1p08V_125C.lib }
read_db $::env(PLACE_ODB)
read_sdc $::env(PLACE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
repair_clock_inverters
clock_tree_synthesis {*}$::env(CTS_TRY_ARGS)
estimate_parasitics -placement
detailed_placement
write_db $::env(OUT_ODB)
