# Ruffe-C2C

Ruffe-C2C is the color-to-color register estimator of a digital web press's
inline verification system. A front-end FPGA streams each pixel's scan (RGB,
10 bits) and rendered reference (CMYK, 8 bits) over a 60 MHz link. The chip
converts the scan to density, forms ink gradients and residuals, sums 39
products a pixel into zones of 256 pixels by one band of lines, solves each
zone's 6x6 normal equations in FP32 for the C, M and Y offsets against K, and
sends the smoothed offsets to the head controller. It is one flat chip in IHP
SG13G2 at 120 MHz with 12 SRAM macros and 88 pads, configured over SPI.

<img src="doc/images/routed.png" width="420" alt="routed layout">

Routed layout of the eco variant built by `make signoff` from commit f0cd5f0
(the flow's final report picture): line buffers in rows A to C at the top,
the zone banks on the south edge, the MAC array and solver in channel 2
between them, with the pad ring around.

## Targets and results

The design is **not signed off**. The last whole `signoff run` was made by
one uninterrupted `make signoff SIGNOFF_ARGS=--record` in a fresh clone of
f0cd5f0, on the eco variant it built, in the modes func, bist, shift and
capture at the slow, typical and fast corners. It ended FAIL only because
the pending row for clock slew no longer had a miss under it; that row is
now removed, and each miss that remains stands in `signoff/pending` with its
figure. `runs/signoff.rst` has the detail; `runs/signoff.csv` was written by
that run's `--record`.

| target | required | measured | run |
|---|---|---|---|
| throughput | 29.9 Mpixel/s or more | 29.999 Mpixel/s | sign-off bench `workload`, f0cd5f0 |
| bench on RTL | all runs pass | 17 of 17 items | sign-off run, f0cd5f0 |
| gate-level bench | passes on both netlists | 24 of 24 items | sign-off gatesim, eco variant of f0cd5f0 |
| mutants | 85% of 30, 70% of 20 in control | passes (2 of 2 items) | sign-off run, f0cd5f0 |
| coverage | 90% lines and branches | passes (3 of 3 items) | sign-off run, f0cd5f0 |
| equivalence | final equals synthesized and RTL | 6 of 6 items, functional mode | sign-off run, f0cd5f0 |
| setup, func and bist, slow | 0 ns or better | -1.620 ns, 5 endpoints in c2c_regs | sign-off run, eco variant of f0cd5f0 |
| `link_pause` output | 0 ns or better | met | sign-off run, eco variant of f0cd5f0 |
| hold, every mode and corner | 0 ns or better | met, worst +0.018 ns | sign-off run, eco variant of f0cd5f0 |
| slew and capacitance | within Liberty limits | 27 pins over slew, 23 drivers over capacitance at slow | sign-off run, eco variant of f0cd5f0 |
| link port skew | 0.5 ns | passes; the 35 link port registers are listed as clocked apart for pin timing | sign-off run, eco variant of f0cd5f0 |
| clock slew | 150 ps at typical | passes | sign-off run, eco variant of f0cd5f0 |
| power | on the workload | 54.4 mW | sign-off run, eco variant of f0cd5f0 |
| static IR drop | 1.6% at the workload power | passes | sign-off run, eco variant of f0cd5f0 |
| routing | no violation | 0 router violations; top_layer is a `tool:` row | sign-off run, eco variant of f0cd5f0 |
| DRC on the GDS | no marker | clean, main rules (extra rules left out, see below) | sign-off run, eco variant of f0cd5f0 |
| LVS | clean | 23 of 23 items | sign-off run, eco variant of f0cd5f0 |
| link clock insertion | 3.5 ns at most | 0.785 to 1.468 ns at slow | `make check-final`, eco variant of f0cd5f0 |
| decap | half the free row area | 55.4% | `make check-final`, eco variant of f0cd5f0 |
| spares | 2% within 250 um | 2.26%, worst 141.1 um | `make check-final`, eco variant of f0cd5f0 |
| utilization | 53% sizes the die | 58.3% placed, die 2,731 um | `make check-final`, eco variant of f0cd5f0 |
| scan shift | four chains within 1% | 2119, 2119, 2119, 2120 flops, all bits out | `make gate`, eco netlist of f0cd5f0 |
| reset, four-state | no unknown control output | 26 outputs known | `make gate`, eco netlist of f0cd5f0 |
| strict antenna deck | no ratio over 220 | 0 markers | `make check-final`, eco GDS of f0cd5f0 |

DRC ran the kit's main and density rules. The extra rules are left out
(`decks.extra_rules = false`), as a release run does above 10,000 cells: in
the first sign-off run five of their six tiles were clean and the sixth had
not ended after an hour.

## RTL freeze

The RTL is frozen at commit 3bee67f. From here on an RTL change needs a
reason from a report, a review or a failing test, given in its commit
message.

## What is open

- Setup misses by 1.620 ns at slow on 5 endpoints, all registers of
  `c2c_regs` (worst `lut_addr[0]` to `lut_addr[7]`). Since f0cd5f0 the
  register block sits in one box beside the gap, which took the read path
  off the worst list, but the box became the routing hot spot of the
  congestion map: nets inside it ran 2.5 to 4 times their half-perimeter
  after detailed routing, which the global-route estimate (worst -0.339 ns)
  did not see. Status paths from the line buffer in channel 1 (for example
  `take_d1` to `ink_matrix[76]`, -0.675 ns) still cross rows B and C. A
  trial with the box 460 um east of the gap (not committed) moved the hot
  spot with it and read -0.512 ns at global route, so the next step is a
  box of lower density, not another place for it.
- Slew and capacitance: 27 pins and 23 drivers over their limits at slow,
  the SRAM `u_ref_b2` `A_ADDR[8]` over the macro's slew limit at every
  corner.
- The ECO stage's resizer works on the sign-off extraction and its own wire
  load estimate for new nets, which read 0.000 ns before routing against
  -1.620 ns after; its first detailed route stops on DRT-1231 (pins without
  access point beside new cells) and it routes every signal net again
  (about 95 minutes on 8 threads).
- The routing check counts the bond pads' TopMetal2 pins as signal routing
  above Metal5 (tried again at signoff 1.6d); `check_layout.py` stands in
  (no signal wire above Metal5).
- The ECO's first detailed route stops on DRT-1231 (pins without access
  point beside new cells), so the stage falls back to routing every signal
  net again from its guides; the stage takes about 95 minutes on 8 threads.
- Spare groups hold a plain flop clocked by `clk_core`, not a scan flop.
- About 6,800 tie cells, one for each flip-flop without a reset, are still
  unshared.
- Five mutants survive with reasons in `runs/mutants.rst`. The bench cannot
  make a macro fail BIST, so a lost BIST failure flag is not caught.
- The bank interlock cannot occur at any legal geometry while the solver
  takes under 1,024 cycles a zone (774 on average), so no chip run sees the
  hold itself.
- The offset port's hold multiplier is 3, not the plan's 2; the reason is in
  the specification and the SDC.

## Documents

- `doc/specification.rst`: the design, its budgets and floorplan.
- `doc/interface.rst`: ports, link, offset frame, SPI, registers, access
  rules and resets.
- `doc/arithmetic.rst`: the FP32 solver steps shared by model and RTL.
- `doc/design_review.rst`: review findings and what covers each.
- `doc/integration.rst`: pinout, supplies, clocks and bring-up.
- `runs/`: the run table and a record of each run that decided something.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it signs the design off. It also uses Yosys with
read_slang, Verilator, Icarus Verilog 13 or later (12 leaves the kit's flops
unknown), OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), KLayout, Python 3
with NumPy, and the IHP SG13G2 kit under `PDK_ROOT`.
`build/` holds every generated file and is not committed.

## Test command

```
make check
```

It runs the model's self-tests, checks that the committed cases match their
generator, runs `signoff` on lock, design, bench and mutants, takes the flow
through placement with its constraint and legality checks, runs
`signoff --early` on the placed database, holds the placement to the
floorplan and scan rules, and runs the scan-shift and four-state reset
simulations on the placed netlist. Each of the project's checks is also
shown failing on a damaged input. It takes about 40 minutes and ends with a
`passed, failed` count.

`make signoff` rebuilds the chip from a clean checkout: layout to the
filled GDS with seal ring, the ECO stage, the whole `signoff run`, and the
project's own checks on the final layout (scan shift, reset, utilization,
decap, spares, link clock insertion, floorplan rules and the strict antenna
deck), with their damaged inputs. The last run took about 1.5 hours for the
layout, 95 minutes for the ECO stage, 33 minutes for the sign-off run and
45 minutes for the own checks on 8 threads. Other targets: `make bench`, `make place`, `make grt`, `make gds`,
`make eco`, `make gate`, `make check-final`.
