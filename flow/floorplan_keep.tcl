# SCAN OUTPUT BUFFERS
# These buffers hold the place of the chain ends until stitching, and the
# removal of synthesis buffers would otherwise take them.
set_dont_touch [get_cells u_core.u_clkrst.u_scan_out*]
