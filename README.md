# Ruffe-C2C

Ruffe-C2C is the color-to-color register estimator of a digital web press's
inline verification system. A front-end FPGA streams each pixel's scan (RGB,
10 bits) and rendered reference (CMYK, 8 bits) over a 60 MHz link. The chip
converts the scan to density, forms ink gradients and residuals, sums 39
products a pixel into zones of 256 pixels by one band of lines, solves each
zone's 6x6 normal equations in FP32 for the C, M and Y offsets against K, and
sends the smoothed offsets to the head controller. It is one flat chip in IHP
SG13G2 at 120 MHz with 12 SRAM macros and 88 pads, configured over SPI.

<img src="doc/images/placed.png" width="420" alt="placed layout">

Placed layout of commit 18db136 (`make grt`): line-buffer rows at the top, the
zone banks at the bottom, the MAC array and solver in the channel between.

## Targets and results

The design is **not signed off**. Only the stages through global route have
been run. Each figure names the commit whose run made it.

| target | required | measured | run |
|---|---|---|---|
| throughput | 29.9 Mpixel/s or more | 29.999 Mpixel/s | bench `workload`, 18db136 |
| bench on RTL | 12 runs pass | 12 of 12 pass | `signoff --only lock,design,bench`, 18db136 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `signoff --only mutants`, 18db136 |
| coverage (from RTL freeze) | 90% lines and branches | 98.7% lines, 98.2% branches | `signoff --only coverage`, 18db136 |
| placed setup, func, slow | WNS no worse than -0.42 ns | 0.000 ns (worst +0.003) | `make place`, 18db136 |
| global-route overflow | 0 | 0 on every layer | `make grt`, 18db136 |
| utilization | die at 53% or the pad ring | 53.3% placed, die 2,723 um | `make check-floorplan`, 18db136 |
| cells | about 33,000 planned | 37,079 logic at synthesis, LANES 10 | `make synth`, 18db136 |
| timing closed in every mode, hold at fast | sign-off | not run | open |
| static IR drop | 1.6% at the workload power | not run | open |
| antennas, fill, DRC, LVS on the GDS | clean | no GDS yet | open |
| decap share, spares | half the free area, 2% within 250 um | not placed yet | open |
| BIST on the final netlist | passes | RTL only (`mbist` run) | open |

## What is open

- Clock trees, detailed routing, decap, spare groups, antenna repair, fill,
  seal ring and GDS, and with them the whole `signoff run` in every mode,
  are the next stage. The link clock insertion, the pause path and the SRAM
  read and hold paths are judged there.
- The planned 33,000 cells is exceeded at 10 lanes (see
  `runs/first_synthesis.rst`), so 10 lanes is kept. About 6,800 tie cells,
  one for each flip-flop without a reset, are still unshared.
- The aligned gap routes at up to 94% usage with no overflow, a thin margin
  (`runs/placement.rst`).
- The offset port's hold multiplier is 3, not the plan's 2; the reason is in
  the specification and the SDC.
- Six mutants survive with reasons in `runs/mutants.rst`. The bench cannot
  make a macro fail BIST, so a lost BIST failure flag is not caught.
- The bank interlock cannot occur at any legal geometry while the solver
  takes under 1,024 cycles a zone (774 on average), so no chip run sees the
  hold itself.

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
read_slang, Verilator, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`),
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit under `PDK_ROOT`.
`build/` holds every generated file and is not committed.

## Test command

```
make check
```

It runs the model's self-tests, checks that the committed cases match their
generator, runs `signoff` on lock, design, bench and mutants, takes the flow
through placement with its constraint and legality checks, runs
`signoff --early` on the placed database, and holds the placement to the
floorplan and scan rules, with each of those checks also shown failing on a
damaged input. It takes about 25 minutes on 4 threads and ends with a
`passed, failed` count. Other targets: `make bench`, `make cases`,
`make synth`, `make place`, `make grt`.
