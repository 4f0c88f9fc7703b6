# Ruffe-C2C

Ruffe-C2C is the color-to-color register estimator of a digital web press's
inline verification system. A front-end FPGA streams each pixel's scan (RGB,
10 bits) and rendered reference (CMYK, 8 bits) over a 60 MHz link. The chip
converts the scan to density, forms ink gradients and residuals, sums 39
products a pixel into zones of 256 pixels by one band of lines, solves each
zone's 6x6 normal equations in FP32 for the C, M and Y offsets against K, and
sends the smoothed offsets to the head controller. It is one flat chip in IHP
SG13G2 at 120 MHz with 12 SRAM macros and 88 pads on a 2,829 um die,
configured over SPI. The release that `make signoff` builds is release
1.4.1: revision 2 of the chip (an optional check byte at the end of each
offset frame, ID 0xC2C2), made as a metal-only ECO on release 1.3.1's
layout, with its hand-off SDCs in the Liberty's units (pF, stated with
`set_units`) and read back against the specification's figures. One run
of one commit (b242c7f, tag `v1.4.1`) rebuilt it, and its revision 2 final
DEF equals release 1.4's. It is **not signed off**. The sign-off command
ends **SIGNOFF OPEN** with 29 checks passed and only the routing check's
`tool:` top_layer row open.

<img src="doc/images/routed.png" width="420" alt="routed layout">

The routed layout from the twelfth sign-off run (release 1.3.1), with the
line buffers at the top, the zone banks on the south edge, the MAC array
and solver in channel 2 between them, the register box at the east end of
channel 1 beside the SPI pads, and the pad ring around. Release 1.4 keeps
every cell of this layout and changes only the wires of 242 nets, which
`doc/images/rev2_change.png` shows.

The [specification](doc/specification.rst) describes the design, its
budgets and floorplan, and the [interface](doc/interface.rst) its ports,
link, offset frame, SPI, registers, access rules and resets. The
[integration notes](doc/integration.rst) cover supplies, clocks, bring-up,
SPI sequences and board loads. The [pinout](doc/pinout.rst) and the [tapeout
checklist](doc/checklist.rst) are generated from the release run, and the
[design review](doc/design_review.rst) lists each finding with what covers
it. The run records are in [runs](runs/), with the run table in
[Runs](runs/runs.rst) and the release history in
[Releases](runs/releases.rst).

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| sign-off command | SIGNOFF PASS | SIGNOFF OPEN, 29 passed, only the routing check's `tool:` top_layer row open | fourteenth sign-off run |
| record | main figures within 2% of the recorded run | 20 of 20 items against the thirteenth run's record | fourteenth sign-off run, record |
| frozen base (cells, base layers, ports, pins, outline, held wires) | release 1.3.1's | 15 of 15 items (cells added, removed, resized and moved 0, nets_rerouted 234) | fourteenth sign-off run, frozen |
| outline | 7,980,000 to 8,010,000 um2 | 8,003,241 um2 (2,829 um square) | fourteenth sign-off run, goals |
| throughput | 29.9 Mpixel/s or more | 29.999 Mpixel/s | fourteenth sign-off run, goals |
| bench on RTL | all runs pass | 17 of 17 items on the revision 2 RTL | fourteenth sign-off run, bench |
| gate-level bench | passes on both netlists | 24 of 24 items | fourteenth sign-off run, gatesim |
| mutants | 85% of all, 70% in control | 93.3% of all, survivors 13, 18, 95, 104 and 106; 16 of 20 (80%) in control on the base RTL | fourteenth sign-off run, mutants; `signoff run --only` at 10df6ca for the control share |
| coverage | 90% lines and branches | 3 of 3 items on revision 2; 98.8% lines and 98.3% branches last read on the base RTL | fourteenth sign-off run, coverage; `signoff run --only` at 10df6ca for the percentages |
| equivalence | final equals synthesized and RTL | equiv 6 of 6 against the revision 2 synthesis, rtl 6 of 6 against the revision 2 RTL | fourteenth sign-off run, equiv and rtl |
| setup, func and bist, slow | 0 ns or better | met, worst +0.056 ns | fourteenth sign-off run, slack |
| setup, shift and capture; typical and fast | 0 ns or better | met, worst +0.702 ns (shift and capture at slow) | fourteenth sign-off run, slack |
| hold, every mode and corner | 0 ns or better | met, worst +0.006 ns (fast, a new scan link into `spare_092_flop/SCD`) | fourteenth sign-off run, slack |
| slew, capacitance, fanout | within Liberty limits | 37 of 37 items | fourteenth sign-off run, electrical |
| port skew and clocks | 0.5 ns at the port registers, 150 ps clock slew | 32 of 32 items | fourteenth sign-off run, clocks |
| power | 44.0 mW at most on the workload (release 1.3 goal) | 39.07 mW | fourteenth sign-off run, power and goals |
| clock network power | 14.0 mW at most (release 1.3 goal) | 10.20 mW | fourteenth sign-off run, power and goals |
| static IR drop | 1.6% at the workload power | 0.31% VDD, 0.27% VSS | fourteenth sign-off run, ir |
| routing | no violation | 5 of 6 items; top_layer is a `tool:` row | fourteenth sign-off run, routing |
| DRC on the GDS | no marker | 0 markers, main and density rules (extra rules off) | fourteenth sign-off run, drc |
| LVS | clean | 24 of 24 items | fourteenth sign-off run, lvs |
| antennas | no violation | 0 nets; strict deck 0 markers | fourteenth sign-off run, antenna; own check `make rev2-layout-checks` |
| memory BIST on the final netlist | every macro passes, a fault sets only its own bit | passes from four starts; 12 of 12 fault runs and the clean run pass | fourteenth sign-off run, gatesim; own check `make rev2-bist-faults` |
| link clock insertion | 3.5 ns at most | 0.86 to 1.52 ns at slow | fourteenth sign-off run, own check `make rev2-layout-checks` |
| decap | half the free row area | 60.4% | fourteenth sign-off run, own check `make rev2-layout-checks` |
| spares | 2% within 250 um | 81 used, 2.88% left (1,480 of 51,399 instances), every cell within 193.0 um | fourteenth sign-off run, own check `make rev2-layout-checks` |
| tie cells | 8 loads within 80 um | 1,582 cells, at most 8 loads, farthest 47.9 um on release 1.3.1's layout; passes on release 1.4's with no figure recorded | twelfth sign-off run, `make check-layout`; fourteenth sign-off run, own check `make rev2-layout-checks` |
| utilization | 53% sizes the die | 49.8% placed | fourteenth sign-off run, own check `make rev2-layout-checks` |
| scan shift | four chains within 1% | 2191/2191/2195/2197 flops, 0.27% apart | fourteenth sign-off run, own check `make rev2-gate` |
| reset, four-state | no unknown control output | 26 outputs known | fourteenth sign-off run, own check `make rev2-gate` |
| access rules, design review R19 to R23 | each finding has a test or run | R20 and R22 pass, R19 proved for the line buffer, R23 passes at the pins | `make formal`, `make bist-window-rtl`, bench run `cut_read`, on the base RTL after b04085f (the first two not run on revision 2) |
| hand-off views | every view built and read back | 14 views; SDCs in the Liberty's units, read back with the specification's clock periods, 26 loads of 5000 fF and the budgets of one port of each interface in every mode | fourteenth sign-off run, `make handoff HANDOFF_VARIANT=rev2` |
| tapeout checklist | every row met | 30 of 30 rows | fourteenth sign-off run, checklist step |

The figures are release 1.4.1's, from the fourteenth sign-off run (one
`make signoff` of b242c7f, not moved while it ran) and its own checks,
except where the run column names another run. They equal release 1.4's. Earlier releases' figures are in
[Releases](runs/releases.rst) and [Sign-off runs](runs/signoff.rst).

DRC ran the kit's main and density rules. The extra rules are left out
(`decks.extra_rules = false`), as a release run does above 10,000 cells,
because in the first sign-off run five of their six tiles were clean and
the sixth had not ended after an hour.

## What is open

- Release 1.4's hold margin is small, +0.006 ns at fast on the new scan
  link from `u_core.u_smoother.head_state[23]` into `spare_092_flop/SCD`,
  against the scan step's estimate of 0.110 ns, which leaves out the spare
  flop's own hold time and the new wire. It passes, but a metal-only ECO
  has no hold buffer to add.
- The routing check counts the bond pads' TopMetal2 pins as signal routing
  above Metal5, a `tool:` row. It was tried again at signoff 1.6d in every
  run from the fourth to the twelfth and alone with `signoff run --only
  routing` on the release 1.3 layout (1,524 s, the same 68 pins), and it is
  open again in the thirteenth and fourteenth. `check_layout.py` stands in (no signal wire
  above Metal5). The requirements allow signal routing on Metal1 to Metal5
  only, and the bond pads are the pad cells' own TopMetal2 shapes, not
  routing.
- The ECO stage took 4,357 s (73 minutes, two passes) on 8 threads in the
  eleventh run (5,129 s in the first release 1.3 run, beside other work),
  against the 25 minutes it aims at (127 in the eighth run). Its check no
  longer counts antenna diodes as fanout loads, which had made every pass
  of the eighth and ninth runs run, but each pass still reroutes and
  extracts the whole chip.
- The global-route repair no longer buffers, because removing its rebuffer
  chains crashed the router (signal 11 in removeNet). Buffering on failing
  paths rests on the clock-tree stage and the ECO. The global route's
  estimate went from -0.50 to -0.55 ns WNS, while the routed base variant
  read +0.064 ns.
- The ECO's retry of a failed pass without pin swaps (after the sixth run's
  signal 11 in the pin swap) has not been needed in a run yet.
- The clock gates' branches are delayed to the free registers' mean by
  `flow/gate_balance.tcl`, which only adds delay, so a branch that the tree
  builder makes late, such as the `u_ref_a0` line buffer's, stays late
  (0.44 ns after the free mean at the tree stage of the release run). The
  trunk has no non-default rule, and none was tried.
- The small-leaf tree moves more between the placement estimate and the
  routed wires than release 1.2's. In the ninth run the routed database
  read hold -0.489 ns at slow before the ECO and 132 register clock pins
  over 150 ps at typical, which the ECO stage now mends by upsizing their
  drivers (74 in the release run).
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
- Six mutants survive, with reasons in the [Mutants](runs/mutants.rst)
  record, and the BIST fault runs catch one of them (99) outside the
  sign-off bench.
- The bank interlock cannot occur at any legal geometry while the solver
  takes under 1,024 cycles a zone (774 on average), so no chip run sees the
  hold itself.
- The offset port's hold multiplier is 3, not the plan's 2. The reason is
  in the specification and the SDC.

- The scripts that the compact derivative changed are shared with the
  chip. At d2160bd the chip's flow gives the fourteenth run's databases up
  to detailed placement (equal checksums), but no `make signoff` has run
  at a commit with these changes ([Compact derivative floorplan
  trials](runs/compact.rst)).
- The compact derivative (`ruffe_c2c_compact`, revision 2 on a 2,600 um
  die, the specification's section Compact derivative) is not released.
  Its plan has been read for faults (findings D1 to D14 in the design
  review), three trials at placement and global route led to its
  floorplan, and the first `make signoff-compact` ended SIGNOFF FAIL: one
  solver path misses setup by 0.040 ns at slow, and the record check has no
  row for it yet. Everything else passed or is the `tool:` row, with the
  outline and power goals met (39.39 mW) and every own check passing
  ([Compact derivative floorplan trials](runs/compact.rst)).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it signs the design off. It also uses Yosys with
read_slang, Verilator, Icarus Verilog 13 or later (12 leaves the kit's flops
unknown), SymbiYosys with yosys-smtbmc and Yices, OpenROAD with
OpenROAD-flow-scripts (`FLOW_HOME`), KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit under `PDK_ROOT`.
`build/` holds every generated file and is not committed.

## Test command

```
make check
```

It runs the model's self-tests, checks that the committed cases match their
generator, runs `signoff` on lock, design, bench, mutants and coverage and
the BIST fault runs, the BIST window test and the formal checks of the
access rules on the RTL, the same model, case and `signoff` function checks
on revision 2 (its patches applied to a copy by `make rev2-src`, its own
configuration in `eco/rev2/signoff`), and beside them takes the flow through
placement with its constraint and legality checks. On the placed database
it runs `signoff --early`, holds the placement to the floorplan and scan
rules, and runs the scan-shift and four-state reset simulations on the
placed netlist. It also synthesizes and places the compact derivative
(`make compact-place`, with its flow and floorplan checks) and runs
`signoff --early` on it. Each of the project's checks is also shown failing
on a damaged input. A dry run of 583ba75 in a clean clone with an empty HOME
(NUM_CORES=4, beside a 6-thread run) ended with 19 passed, 0 failed in 12
minutes.

`make signoff` builds release 1.4.1 from a clean checkout: the base's layout
to the filled GDS with seal ring and the ECO stage, the check that both
equal release 1.3.1's, revision 2's metal-only ECO, then the whole
`signoff run` on revision 2 and, beside it, the project's own checks on
its final layout from the patched copy (scan shift, reset, BIST fault
runs on every macro, utilization, decap, spares, tie cells, link clock
insertion, floorplan rules and the strict antenna deck) with their damaged
inputs, then `make handoff`, the pinout table and the checklist
record. In the eleventh sign-off run (8 threads, 3 h 20 min in all) the
layout step took 103 minutes (placement 5, clock tree 2, global route 9,
detailed route 78 with its antenna rounds, final report and GDS 5, the
flow's checks and pictures the rest), the ECO stage with its two passes and
checks 73 minutes, the sign-off run with the own checks beside it 22
minutes, and the hand-off, pinout and checklist 2 minutes.

`make signoff-compact` builds the compact derivative the same way, from its
synthesis to the filled GDS with the ECO stage, then `signoff run` on
`signoff/ruffe_c2c_compact.toml` with its own checks, hand-off views,
pinout and checklist.

Other targets are `make bench`, `make place`, `make grt`, `make gds`,
`make eco`, `make gate`, `make check-final`, `make handoff`, `make pinout`
and `make checklist`.
