# Ruffe-C2C

Ruffe-C2C is the color-to-color register estimator of a digital web press's
inline verification system. A front-end FPGA streams each pixel's scan (RGB,
10 bits) and rendered reference (CMYK, 8 bits) over a 60 MHz link. The chip
converts the scan to density, forms ink gradients and residuals, sums 39
products a pixel into zones of 256 pixels by one band of lines, solves each
zone's 6x6 normal equations in FP32 for the C, M and Y offsets against K, and
sends the smoothed offsets to the head controller. It is one flat chip in IHP
SG13G2 at 120 MHz with 12 SRAM macros and 88 pads on a 2,829 um die,
configured over SPI. `make signoff` builds revision 2 of the chip (an
optional check byte at the end of each offset frame, ID 0xC2C2) laid out
afresh from its RTL, with four repairs at the pins: a line whose only word
is its start word is broken like any other, a broken or too-long line sets
`frame_error` once, whatever follows it, so that a write of 1 clears it
while the receiver holds a stray word, a `pipe_reset` at the edge that shows the last offset
byte keeps `band_sent`, and the SPI inputs are timed from the falling edge
of `spi_sclk`. Inside, every signal that crosses into
another reset domain passes a hold mask that closes from the edge that sets
`link_reset` or `pipe_reset`, so their assertion is timed. Its core rings
stand 5 um apart, as the kit's rule TM2.bR asks of TopMetal2 lines wider
than 5 um. This layout is **not released** and **not signed off**: the
nineteenth sign-off run, the first with the rings 5 um apart, ran through
the layout step (its routed GDS meets TM2.bR) and stopped in the ECO stage
with the session, so none of its layout has been through the sign-off
command. The last finished sign-off run, the eighteenth (adc1181, the rings
3 um apart), ended **SIGNOFF OPEN** in the sign-off command, with every
check passing but the routing check's `tool:` top_layer row, as in
releases 1.2 to 1.4.1, but `make signoff` **failed** on the project's own
reset assertion check (two scan inputs miss setup from `pipe_reset` at
slow, worst -0.189 ns), and its GDS breaks TM2.bR twice, which that run
did not check. The last release is 1.4.1
(commit b242c7f, tag `v1.4.1`), a metal-only ECO on release 1.3.1's layout,
which `make signoff` at that commit rebuilds.

<img src="doc/images/routed.png" width="420" alt="routed layout">

The routed layout from the eighteenth sign-off run, with the line buffers
at the top, the zone banks on the south edge, the MAC array and solver in
channel 2 between them, the register box at the east end of channel 1
beside the SPI pads, and the pad ring around. The picture is the flow's
final report image of the ECO stage's result.

The [specification](doc/specification.rst) describes the design, its
budgets and floorplan, and the [interface](doc/interface.rst) its ports,
link, offset frame, SPI, registers, access rules and resets. The
[integration notes](doc/integration.rst) cover supplies, clocks, bring-up,
SPI sequences and board loads. The [pinout](doc/pinout.rst) and the [tapeout
checklist](doc/checklist.rst) are generated from the eighteenth run, and the
[design review](doc/design_review.rst) lists each finding with what covers
it. The run records are in [runs](runs/), with the run table in
[Runs](runs/runs.rst) and the release history in
[Releases](runs/releases.rst).

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| sign-off command | SIGNOFF PASS | SIGNOFF OPEN, 27 passed; routing's `tool:` top_layer row open | eighteenth sign-off run |
| record | main figures within 2% of the recorded run | not compared: the run wrote its 18 figures to `runs/signoff.csv` (new layout) | eighteenth sign-off run, record |
| outline | 7,980,000 to 8,010,000 um2 | 8,003,241 um2 (2,829 um square) | eighteenth sign-off run, goals |
| throughput | 29.9 Mpixel/s or more | 29.999 Mpixel/s | eighteenth sign-off run, goals |
| bench on RTL | all runs pass | 17 of 17 items, with the `limits` run in the `singular,limits` group | CI dry run at c75f005, `signoff run --only lock,design,bench,mutants,coverage` |
| gate-level bench | passes on both netlists | 24 of 24 items | eighteenth sign-off run, gatesim |
| mutants | 85% of all, 70% in control | 93.3% of all, 80% in control; survivors 13, 18, 95, 101, 106 and 108 | CI dry run at c75f005, mutants (the same in the eighteenth sign-off run) |
| coverage | 90% lines and branches | 99.2% lines, 98.8% branches | eighteenth sign-off run, coverage |
| equivalence | final equals synthesized and RTL | equiv 6 of 6, rtl 6 of 6 | eighteenth sign-off run, equiv and rtl |
| clock domain crossings | every crossing listed and of its scheme | 16 of 16 items | eighteenth sign-off run, crossings |
| setup, func and bist, slow | 0 ns or better | met, worst +0.135 ns (line buffer to density) | eighteenth sign-off run, slack |
| setup, shift and capture; typical and fast | 0 ns or better | met, worst +0.667 ns (the `rst_n` release in shift and capture at slow) | eighteenth sign-off run, slack |
| hold, every mode and corner | 0 ns or better | met, worst +0.030 ns (fast) | eighteenth sign-off run, slack |
| reset assertion paths into other reset domains | 0 ns or better in func and bist | **missed**: 2 of 57 endpoints below 0 at slow setup in func and bist, the scan inputs of `u_density.ink_matrix[51]` (-0.189 ns) and `u_density.u_lut.rdata[31]` (-0.129 ns) behind pipeline flops in their chains; hold met, worst +0.627 ns at fast; hold terms at 1 | eighteenth sign-off run, own check `make check-reset-arcs`; hold terms proved by `make formal-reset-hold` |
| slew, capacitance, fanout | within Liberty limits | 37 of 37 items | eighteenth sign-off run, electrical |
| port skew and clocks | port registers near their clock's mean arrival (1.2 ns in the scan modes), 150 ps clock slew | 32 of 32 items; `clk_core` in capture at slow 0.873 ns, in shift 0.702 ns | eighteenth sign-off run, clocks |
| power | 44.0 mW at most on the workload (release 1.3 goal) | 39.13 mW | eighteenth sign-off run, power and goals |
| clock network power | 14.0 mW at most (release 1.3 goal) | 10.18 mW | eighteenth sign-off run, power and goals |
| static IR drop | 1.6% at the workload power | 0.32% | eighteenth sign-off run, ir |
| routing | no violation | 5 of 6 items; top_layer is a `tool:` row | eighteenth sign-off run, routing |
| DRC on the GDS | no marker | 0 markers, main and density rules (extra rules off) | eighteenth sign-off run, drc |
| TopMetal2 beside wide lines (kit rule TM2.bR) | 5 um beside a line over 5 um wide, over a run of more than 50 um | 0 violations on the nineteenth run's routed GDS (rings 5 um apart); **missed** by the eighteenth run's layout: `ruffe_c2c:drc:rule/TM2.bR`, 2 violations, the 3 um gap between the core rings' south and north sides, at (1414.32, 346.88) and (1414.32, 2484.34) | nineteenth sign-off run's layout step, own check `make check-topmetal2` run by hand on its base variant; the same check finds the two on that floorplan with the former 3 um gap |
| LVS | clean | 24 of 24 items | eighteenth sign-off run, lvs |
| antennas | no violation | 0 nets; strict deck 0 markers | eighteenth sign-off run, antenna; own check `make check-final` |
| memory BIST on the final netlist | every macro passes, a fault sets only its own bit | passes from four starts; the fault runs and the clean run pass | eighteenth sign-off run, gatesim; own check `make gate-bist-faults` |
| link clock insertion | 3.5 ns at most | 0.81 to 1.46 ns at slow | eighteenth sign-off run, own check `make check-final` |
| decap | half the free row area | 60.2% | eighteenth sign-off run, own check `make check-final` |
| spares | 2% within 250 um | 3.06% (1,573 of 51,376 instances), every cell within 152.1 um | eighteenth sign-off run, own check `make check-final` |
| tie cells | 8 loads within 80 um | 1,600 cells, at most 8 loads, farthest 61.6 um | eighteenth sign-off run, own check `make check-final` |
| utilization | 53% sizes the die | 50.1% placed | eighteenth sign-off run, own check `make check-final` |
| scan shift | four chains within 1% | 2194/2195/2195/2195 flops, 0.05% apart | eighteenth sign-off run, own check `make gate` |
| reset, four-state | no unknown control output | 26 outputs known | eighteenth sign-off run, own check `make gate` |
| access rules, design review R19 to R23 | each finding has a test or run | R20 and R22 pass, R19 proved for the line buffer, R23 passes at the pins | `make formal`, `make bist-window-rtl`, bench run `cut_read`, in CI on the RTL |
| hand-off views | every view built and read back | 14 views, 0 faults; SDCs in the Liberty's units, read back with the specification's clock periods, 26 loads of 5000 fF, the budgets of one port of each interface in every mode and the SPI inputs from the falling edge in func and bist; 4 negative cases caught | eighteenth sign-off run, handoff |
| tapeout checklist | every row met | 30 of 30 rows met | eighteenth sign-off run, checklist step |

The figures are from the eighteenth sign-off run (one `make signoff`
invocation at adc1181, from synthesis; [Sign-off runs](runs/signoff.rst))
and its own checks, except where the run column names another run. Release 1.4.1's figures are
in [Releases](runs/releases.rst).

DRC ran the kit's main and density rules. The extra rules are left out
(`decks.extra_rules = false`), as a release run does above 10,000 cells,
because in the first sign-off run five of their six tiles were clean and
the sixth had not ended after an hour.

## What is open

- The layout that `make signoff` builds now (the core rings 5 um apart,
  edbb4db) has not been through the sign-off command or the own checks on
  its final layout. Its nineteenth sign-off run, one `make signoff` at
  edbb4db, passed the layout step (12,427 s, of which the detailed route
  2 h 45 min with five antenna reroutes) and stopped in the ECO stage's
  first pass with the session. Its routed database read +0.001 ns setup and
  -0.785 ns hold at slow before the ECO stage. How the layout fares on
  timing, the reset assertion paths and the other checks is unknown; the
  next step is `make signoff` again.
- `make signoff` fails on the own reset assertion check in the eighteenth
  run: the scan inputs (SCD) of `u_core.u_density.ink_matrix[51]`
  (-0.189 ns) and `u_core.u_density.u_lut.rdata[31]` (-0.129 ns), flops on
  the chip reset, miss setup at slow in func and bist from `pipe_reset`,
  through the pipeline flops that precede them in their scan chains
  (`u_linebuf.u_ref_b2.rdata[27]` and `u_density.pipe_index[1]`). Scan
  inputs are not covered by the hold masks, and the chain order is new with
  each layout (the seventeenth run's worst such path was +0.581 ns). On the
  worse path the clear reaches the pipeline flop at 9.34 ns, through a
  `sg13g2_inv_1` on the synchronizer's reset net (0.82 ns) and four
  placement buffers, and three hold delay cells on the scan connection add
  2.15 ns before the scan input. No ECO was made for these two paths, so
  issue 41's layout is not through `make signoff`.
- The ECO stage's scan-mode tap of the link clock multiplexer
  (`flow/link_test_tap.tcl`) aims at the middle of a span that includes
  the 35 link port registers, which the clock check holds apart for pin
  timing, and its wire model is a fit to taps of 594 to 1,263 um that
  missed by 0.93 ns on a 1.9 mm tap in the sixteenth run.
  `flow/read_link_tap.tcl`, run by hand on the final databases, read the
  tap 0.78 ns earlier than pass 1's model expected in the seventeenth run
  and 0.37 ns earlier in the eighteenth, whose pass 2 then added two
  stages toward the aim; the eighteenth run's FIFO entries lie +0.363 to
  +0.920 ns from the register mean, and the clock check passes with
  0.873 ns in capture against 1.2. The aim should be the FIFO entries
  alone (it would have wanted the output 0.64 ns earlier), and the tap
  should be timed after it is made, before the pass ends. The tap's clock
  wire runs in the functional modes too, unused.
- The routing check counts the bond pads' TopMetal2 pins as signal routing
  above Metal5, a `tool:` row. It was tried again at signoff 1.6d in every
  run from the fourth to the twelfth and alone with `signoff run --only
  routing` on the release 1.3 layout (1,524 s, the same 68 pins), and it is
  open again in the thirteenth to eighteenth. `check_layout.py` stands in (no
  signal wire above Metal5). The requirements allow signal routing on
  Metal1 to Metal5 only, and the bond pads are the pad cells' own TopMetal2
  shapes, not routing.
- The sign-off command's DRC does not report the kit's rule TM2.bR (5 um
  beside a TopMetal2 line wider than 5 um over a parallel run of more than
  50 um). The kit's KLayout deck writes it as a separation check of the
  layer against its own wide part, and with KLayout 0.30.8 that check finds
  no marker even on two separate 10 um lines 3 um apart (the drawn case
  `close`, run by hand through the kit's deck in flat, deep and tiled
  mode), so the former 3 um gap between the core rings passed the sign-off
  run's DRC in every earlier layout. `make check-topmetal2`
  (`flow/check_topmetal2.py`, part of `make check-final`) stands in for the
  rule. The kit's other recommended rules have not been checked against
  the deck in this way.
- The ECO stage took 8,647 s (144 minutes, two passes) on 8 threads in the
  eighteenth run, against the 25 minutes it aims at: pass 1 left one
  antenna violator after four repair rounds. Each pass reroutes and
  extracts the whole chip, and each antenna round routes it again. The
  layout step's detailed route also rerouted five times for antennas
  (5,958 s). It is repeated only when its inputs' content
  changes.
- The global-route repair no longer buffers, because removing its rebuffer
  chains crashed the router (signal 11 in removeNet). Buffering on failing
  paths rests on the clock-tree stage and the ECO. The eighteenth run's
  global route read -0.22 ns WNS, and its routed database -0.055 ns setup
  and -0.792 ns hold at slow before the ECO stage, which ended at
  +0.135 ns setup; the seventeenth run had ended at +0.005 ns on the MAC
  lanes' accumulate paths, so the margin at slow depends on the layout.
- The ECO's retry of a failed pass without pin swaps (after the sixth run's
  signal 11 in the pin swap) has not been needed in a run yet.
- The clock gates' branches are delayed to the free registers' mean by
  `flow/gate_balance.tcl`, which only adds delay, so a branch that the tree
  builder makes late stays late. The trunk has no non-default rule, and
  none was tried.
- The MAC lane pipeline behind two more clock gates (commit 1037199) took
  the workload's power from 38.98 to 36.43 mW in the tenth sign-off run,
  but that layout missed setup by 1.119 ns on line-buffer-to-density paths
  and the clock checks. The change is reverted (3aaf3b8) and open.
- Design review R19 is proved only for the line buffer (`make formal`,
  the other units free inputs), and its first wording fails in the first
  four cycles of the enable clear. R20 is a structural depth check of plain
  register chains. R22 (`make bist-window-rtl`) and R23 (bench run
  `cut_read`) have runs on the RTL only. Under R21, a unit's setting is not
  visible at a pin within the 100 ns write budget.
- Six mutants survive (13, 18, 95, 101, 106 and 108), with reasons in the
  [Mutants](runs/mutants.rst) record. 101 (the BIST clear of the
  `u_ref_b1` flag stuck off) and 108 (the solver's `row != 5` condition
  stuck on) came into the draw with the hold masks, and no bench test
  catches them yet.
- The bank interlock cannot occur at any legal geometry while the solver
  takes under 1,024 cycles a zone (774 on average), so no chip run sees the
  hold itself.
- The offset port's hold multiplier is 3, not the plan's 2. The reason is
  in the specification and the SDC.
- A line start that waits in the receiver as a whole pixel and is removed
  by a link reset or an enable clear is covered by the RTL, but no bench
  test produces that case: the tests hold a lone scan word.
- The compact derivative (`ruffe_c2c_compact`, the chip's RTL on a
  2,600 um die, the specification's section Compact derivative) is not
  released. Its plan has been read for faults (findings D1 to D14 in the
  design review), three trials at placement and global route led to its
  floorplan, and its first `make signoff-compact`, on revision 2's RTL
  before the repairs, ended SIGNOFF FAIL on one solver path at -0.040 ns
  and the missing record row
  ([Compact derivative floorplan trials](runs/compact.rst)).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it signs the design off. It also uses Yosys with
read_slang, Verilator, Icarus Verilog 13 or later (12 leaves the kit's flops
unknown), SymbiYosys with yosys-smtbmc and Yices, OpenROAD with
OpenROAD-flow-scripts (`FLOW_HOME`), KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit under `PDK_ROOT`. The TopMetal2 check and its GDS cases
import KLayout's Python module (`klayout` on PyPI; CI installs it if the
machine's Python lacks it).
`build/` holds every generated file and is not committed.

## Test command

```
make check
```

It runs the model's self-tests, checks that the committed cases match their
generator, runs `signoff` on lock, design, bench, mutants and coverage and
the BIST fault runs, the BIST window test and the formal checks of the
access rules on the RTL, and beside them takes the flow through placement
with its constraint and legality checks. On the placed database it runs
`signoff --early`, holds the placement to the floorplan and scan rules, and
runs the scan-shift and four-state reset simulations on the placed netlist.
It also synthesizes and places the compact derivative (`make
compact-place`, with its flow and floorplan checks) and runs `signoff
--early` on it, and runs the TopMetal2 check on its drawn GDS cases (`make
check-topmetal2-negative`). Each of the project's checks is also shown
failing on a damaged input. A dry run in a clean clone with an empty HOME
(NUM_CORES=4, beside the nineteenth sign-off run's layout) ended with 16
passed, 0 failed at c75f005 (19 minutes).

`make signoff` builds the chip from a clean checkout: the layout from
synthesis to the filled GDS with seal ring, the ECO stage on the routed
database, then the whole `signoff run` and, beside it, the project's own
checks on the final layout (scan shift, reset, BIST fault runs on every
macro, utilization, decap, spares, tie cells, link clock insertion,
floorplan rules, the strict antenna deck and the kit's TopMetal2 rule
TM2.bR) with their damaged inputs,
the timing of the reset assertion paths (`make check-reset-arcs`), then
`make handoff`, the pinout table and the checklist record. The ECO stage
is repeated only when the content of its inputs changed (a checksum beside
its results). In the eighteenth run (8 threads) the layout step took 138
minutes, the ECO stage with its two passes 144 minutes, the sign-off run
with the own checks beside it 37 minutes, and the reset assertion check,
hand-off, pinout and checklist 7 minutes.

The metal-only ECO that made releases 1.4 and 1.4.1 from release 1.3.1's
layout (`eco/rev2`: its RTL, bench and check patches, spare wiring, route
passes and frozen check) is kept as their record. Revision 2's patches are
part of the main sources now, so its scripts no longer apply here: they run
at commit b242c7f, where `make signoff` builds release 1.4.1.

`make signoff-compact` builds the compact derivative the same way, from its
synthesis to the filled GDS with the ECO stage, then `signoff run` on
`signoff/ruffe_c2c_compact.toml` with its own checks, hand-off views,
pinout and checklist.

Other targets are `make bench`, `make place`, `make grt`, `make gds`,
`make eco`, `make gate`, `make check-final`, `make check-topmetal2`, `make check-reset-arcs`, `make
handoff`, `make pinout` and `make checklist`.
