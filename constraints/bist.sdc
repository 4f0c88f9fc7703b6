source constraints/clocks.sdc

# MODE
# Functional operation with the memory BIST running: the BIST enable flop in
# c2c_mbist holds every macro on its BIST port.
set_case_analysis 0 [get_ports test_mode]
# scan_en is used only while test_mode is 1.
set_case_analysis 0 [get_ports scan_en]
# The enable stays set for the whole March C- run.
set_case_analysis 1 [get_pins -of_objects [get_nets u_core.bist_en] -filter "direction == output"]

source constraints/board.sdc
source constraints/interfaces.sdc
