foreach lib [split $::env(HANDOFF_LIBS)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# The model holds the tree's insertion in its arcs, so the source latency
# goes to zero, as the flow's own abstract does.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(HANDOFF_CORNER)
set top [[ord::get_db_block] getName]
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(HANDOFF_LIBERTY)
puts "MODEL WRITTEN $corner"
