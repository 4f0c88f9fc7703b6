# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring is fed by the six VDD and six VSS pads. TopMetal1 runs vertical
# and TopMetal2 horizontal, both at the pitch of the standard grid.
# The two rings stand 5.0 um apart: the kit's layout rules (section TopMetal2,
# rule TM2.bR) ask for 5.0 um beside a TopMetal2 line wider than 5.0 um over a
# parallel run of more than 50 um, and the ring's sides are 10 um wide and run
# the length of the core. The outer ring stays over 10 um inside the pads.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The macros bring VDD!, VDDARRAY! and VSS! up as vertical Metal4 bars.
# Horizontal Metal5 straps cross every bar and are joined to the TopMetal1
# straps above. The pitch leaves most Metal5 tracks over the macro for
# signals, which have no other layer there.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 25.2 -offset 6.3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
