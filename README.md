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

Routed layout of commit aa2082c (`make gds`, the flow's final report): line
buffers in rows A to C at the top, the zone banks on the south edge, the MAC
array and solver in channel 2 between them, with the pad ring around.

## Targets and results

The design is **not signed off**. The first whole `signoff run` ends OPEN:
every check ran in the modes func, bist, shift and capture at the slow,
typical and fast corners, and each miss stands in `signoff/pending` with its
figure. Each figure below names the commit whose layout or run made it;
`runs/signoff.rst` has the detail.

| target | required | measured | run |
|---|---|---|---|
| throughput | 29.9 Mpixel/s or more | 29.999 Mpixel/s | bench `workload`, 3bee67f |
| bench on RTL | all runs pass | 17 of 17 items | sign-off run, 3bee67f |
| gate-level bench | passes on both netlists | 24 of 24 items | sign-off gatesim, layout of aa2082c |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | sign-off run, 3bee67f |
| coverage | 90% lines and branches | 98.7% lines, 98.2% branches | sign-off run, 3bee67f |
| equivalence | final equals synthesized and RTL | 6 of 6 items each, functional mode | `signoff --only equiv,rtl`, aa2082c layout |
| setup, func, slow | 0 ns or better | -1.150 ns, 21 endpoints | sign-off run, aa2082c layout |
| `link_pause` output | 0 ns or better | -0.132 ns | sign-off run, aa2082c layout |
| hold, func, fast | 0 ns or better | -0.016 ns, 6 endpoints | sign-off run, aa2082c layout |
| hold, shift and capture | 0 ns or better | -0.497 ns at slow, 61 endpoints | sign-off run, aa2082c layout |
| static IR drop | 1.6% at the workload power | passes | sign-off run, aa2082c layout |
| routing | no violation | 0 router violations | sign-off run, aa2082c layout |
| DRC on the GDS | no marker | 812 markers at abutted SRAM seams (M1.b, NW.b1) | sign-off run, aa2082c layout |
| LVS | clean | 22 of 22 items | sign-off run, aa2082c layout |
| link clock insertion | 3.5 ns at most | 1.02 to 1.97 ns at slow | `make check-clock-insertion`, aa2082c |
| decap | half the free row area | 55.6% | `make check-layout`, aa2082c |
| spares | 2% within 250 um | 2.30%, worst 145.9 um | `make check-layout`, aa2082c |
| utilization | 53% sizes the die | 58.0% placed, die 2,723 um | `make check-layout`, aa2082c |
| scan shift | four chains within 1% | 2119, 2119, 2119, 2120 flops, all bits out | `make gate`, aa2082c netlist |
| reset, four-state | no unknown control output | 26 outputs known | `make gate`, aa2082c netlist |
| strict antenna deck | no ratio over 220 | 10 markers, all at 202.4 | `make check-antenna-strict`, aa2082c GDS |

## RTL freeze

The RTL is frozen at commit 3bee67f. From here on an RTL change needs a
reason from a report, a review or a failing test, given in its commit
message.

## What is open

- The ECO stage (`make eco`) stops on RSZ-0074 at its first repair move, so
  the signed-off layout is the routed base variant and the timing misses
  above stand. `runs/signoff.rst` gives the cause of each.
- The link port registers need a small clock tree of their own from the test
  clock multiplexer. Until then `link_pause` misses by 0.132 ns and its
  register sits 1.20 ns from the port registers' mean arrival.
- The flow's constraints do not time the test configuration, so hold in
  shift and capture is not repaired.
- SRAM macros that abut in rows A and B break M1.b and NW.b1 at their seams;
  the floorplan must leave a gap between them.
- Drivers over their slew and capacitance limits at slow, four SRAM pins over
  the macro's slew limit, and spare flop clock pins over 150 ps of slew.
- The routing check counts the bond pads' TopMetal2 pins as signal routing
  above Metal5; `check_layout.py` stands in (no signal wire above Metal5).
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
deck), with their damaged inputs. It takes about two and a half hours on 8
threads. Other targets: `make bench`, `make place`, `make grt`, `make gds`,
`make eco`, `make gate`, `make check-final`.
