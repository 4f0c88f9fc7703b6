include = "signoff/ruffe_c2c.limits.toml"
design = "design.json"
patience = 4

# The eco variant, after the ECO stage on the routed database, is the
# signed-off layout. The base variant is the routed database from the flow,
# which the ECO stage reads (-D variant=base).
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/ruffe_c2c/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ruffe_c2c/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ruffe_c2c/$variant/6_final_filled.gds"

# DECKS
# The kit's extra rules are left out, as a release run leaves them out above
# 10,000 cells. In the first sign-off run five of their six tiles were clean
# and the sixth had not ended after an hour.
[decks]
extra_rules = false

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/test.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/test.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted in the floorplan and global placement stages; in the functional mode scan_en and test_mode are low"

# TIMING
[[timing.macro_pin]]
name = ["u_pad_link_pause/pad", "u_pad_ofs_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_bist_*/pad"]
reason = "the board load of 5 pF lies above the output pads' Liberty capacitance limit (0.7 to 2.6 pF), though their delay tables reach it"

# The link ports are timed against the clock at its pin (constraints/
# interfaces.sdc). The pause budget of the specification's link interface
# leaves about 1 ns of clock insertion at slow, so the capture and pause
# registers hang on a short subtree beside the link_clk pad (flow/post_cts.tcl)
# and arrive more than 0.5 ns before the mean of the link_clk tree, which
# the FIFO's 1,088 registers set.
[[timing.offset]]
name = ["u_core.u_link_rx.capture_data*", "u_core.u_link_rx.capture_frame*", "u_core.u_link_rx.link_pause*"]
reason = "pin timing at the link pads: of the 5.9 ns that the board leaves the link_pause output (16.667 ns less 10.8 ns), the clock pad, the register and the 16 mA pad into 5 pF take all but about 1 ns, which is what the clock tree may use, so the 34 capture registers and the pause register are clocked from a short subtree at the link_clk pad, ahead of the FIFO registers that set the tree's mean arrival"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.write_gray", "u_core.u_link_rx.read_gray", "u_core.u_link_rx.*_ptr[5]"]
reason = "link FIFO pointers in Gray code, two stages each way; synthesis may merge the top bit of a pointer's Gray and binary counts, which are equal, and keeps the binary name for one pointer or the other from layout to layout"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.overflow_toggle"]
reason = "overflow event as a toggle into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle", "u_core.u_regs.ack_toggle"]
reason = "SPI request and acknowledge toggles between spi_sclk and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_rx.g_entry[*].stored"]
reason = "link FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_addr", "u_core.u_spi.req_wdata", "u_core.u_spi.req_write"]
reason = "SPI request held from its toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.rd_data"]
reason = "read data held from the acknowledge toggle until the next request"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.link_reset"]
modes = ["func", "bist"]
reason = "register reset of the link domain, through the link reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clkrst.u_core_rst_sync.*", "u_core.u_clkrst.u_pipe_rst_sync.*", "u_core.u_clkrst.u_linkc_rst_sync.*", "u_core.u_clkrst.u_link_rst_sync.*"]
modes = ["func", "bist"]
reason = "chip reset, asserted at once and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "bist"]
reason = "the SPI toggles and held data reset on rst_n alone; spi_sclk stays low and spi_cs_n high from 100 ns before the release of rst_n to 100 ns after, as the interface requires"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every reset from the pin between patterns"

# POWER GOALS (release 1.3)
# Release 1.2 drew 58.63 mW on the workload, 29.43 mW of it in the clock
# network. Release 1.3 aims 25% below the total and at less than half of the
# clock network, both from the sign-off power check at its corner.
[[goal]]
figure = "power_mw"
max = 44.0

[[goal]]
figure = "clock_power_mw"
max = 14.0
