# Ruffe-C2C

Ruffe-C2C is the color-to-color register estimator of a digital web press's
inline verification system. A front-end FPGA streams each pixel's scan (RGB,
10 bits) and rendered reference (CMYK, 8 bits) over a 60 MHz link. The chip
converts the scan to density, forms ink gradients and residuals, sums 39
products a pixel into zones of 256 pixels by one band of lines, solves each
zone's 6x6 normal equations in FP32 for the C, M and Y offsets against K, and
sends the smoothed offsets to the head controller. It is one flat chip in IHP
SG13G2 at 120 MHz with 12 SRAM macros and 88 pads on a 2,829 um die,
configured over SPI.

<img src="doc/images/routed.png" width="420" alt="routed layout">

Routed layout of the eco variant built by the fourth sign-off run (below):
line buffers in rows A to C at the top, the zone banks on the south edge,
the MAC array and solver in channel 2 between them, the register box at the
east end of channel 1 beside the SPI pads, with the pad ring around.
`doc/images/congestion.png` is the global-route map of the same run.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, which adds this section. Its figures come from the fourth
sign-off run: one uninterrupted `make signoff SIGNOFF_ARGS=--record`
(NUM_CORES=8) in a fresh clone of cad149d, pulled to 7fad7b9 while detailed
routing ran, so that the ECO stage, the own checks and the hand-off are those
of 7fad7b9 (the pull changed no input of the layout stages). Later commits
change documents and records only. `runs/signoff.rst` and `runs/closure.rst`
have the detail, and `runs/signoff.csv` was written by that run's
`--record`.

The design is **not signed off**. The sign-off command ended SIGNOFF FAIL
(23 checks passed; failed: gatesim, routing, drc; open: slack, electrical).
Setup misses by 0.058 ns on one endpoint, where the third run missed by
1.620 ns on five. The routing and DRC failures come from the ECO stage, which
ran its own extraction before writing the database and so lost the router's
patches; `flow/eco.tcl` now writes first, and that change has not been run.
The gate-level bench fails on the final netlist from its first random start.
Every miss stands in `signoff/pending` with its figure and cause. The 12
BIST fault runs on the final netlist pass, and `make handoff` built and read
back every view.

What chip integration receives is built by `make handoff` from the database,
GDS, extraction and SDC that the sign-off run judged (GDS with fill, pad ring
and seal ring, netlists with and without supply pins, LEF, Liberty at slow,
typical and fast, SPEF at each corner, the SDC of each mode), each read back
by a tool that uses it. None of these is committed. `doc/pinout.rst` (all 88
pads) and `doc/checklist.rst` (each tapeout target with its figure) are
generated from that run by `scripts/pinout.py` and `scripts/checklist.py`,
and `doc/integration.rst` has the integration notes.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| outline | 7,980,000 to 8,010,000 um2 | 8,003,241 um2 (2,829 um square) | sign-off goals, fourth run |
| throughput | 29.9 Mpixel/s or more | 29.999 Mpixel/s | sign-off bench `workload`, fourth run |
| bench on RTL | all runs pass | 17 of 17 items | sign-off run, fourth run |
| gate-level bench | passes on both netlists | 12 of 24 items: every run fails on the final netlist from the first random start | sign-off gatesim, eco variant |
| mutants | 26 of 30, 14 of 20 in control | passes (2 of 2 items), 5 survivors listed in `runs/mutants.rst` | sign-off run, fourth run |
| coverage | 90% lines and branches | passes (3 of 3 items) | sign-off run, fourth run |
| equivalence | final equals synthesized and RTL | 6 of 6 items, functional mode | sign-off run, fourth run |
| setup, func and bist, slow | 0 ns or better | -0.058 ns, one endpoint (`enable` into the density unit) | sign-off run, eco variant |
| hold, every mode and corner | 0 ns or better | met, worst +0.033 ns | sign-off run, eco variant |
| slew and capacitance | within Liberty limits | 11 SRAM input pins of `u_scan0` over slew at slow, one SRAM output 65.3 fF against 64 | sign-off run, eco variant |
| port skew and clocks | 0.5 ns at the port registers, 150 ps clock slew | 32 of 32 items pass | sign-off run, eco variant |
| power | on the workload | 58.0 mW | sign-off run, eco variant |
| static IR drop | 1.6% at the workload power | 0.49% VDD, 0.46% VSS | sign-off run, eco variant |
| routing | no violation | 9,565 Min_Area markers lost by the ECO's extraction; top_layer is a `tool:` row | sign-off run, eco variant |
| DRC on the GDS | no marker | 2 markers of M2.a, main and density rules (extra rules off) | sign-off run, eco variant |
| LVS | clean | 24 of 24 items | sign-off run, eco variant |
| antennas | no violation | passes; the strict deck did not run (below) | sign-off run, eco variant |
| memory BIST on the final netlist | every macro passes, a fault sets only its own bit | 12 of 12 fault runs and the clean run pass | `make gate-bist-faults`, eco netlist |
| link clock insertion | 3.5 ns at most | not run (below) | `make check-final`, eco variant |
| decap | half the free row area | 60.8% | `make check-final`, eco variant |
| spares | 2% within 250 um | 2.99%, worst 141.3 um; 20 spare tie loads over the 80 um tie bound | `make check-final`, eco variant |
| utilization | 53% sizes the die | 52.1% placed | `make check-final`, eco variant |
| scan shift | four chains within 1% | 2190, 2190, 2190, 2191 flops, all bits out | `make gate`, eco netlist |
| reset, four-state | no unknown control output | 26 outputs known | `make gate`, eco netlist |
| hand-off views | every view built and read back | passes | `make handoff`, eco variant |

All figures are from the fourth sign-off run (eco variant, ECO stage of
7fad7b9 on the layout of cad149d).

DRC ran the kit's main and density rules. The extra rules are left out
(`decks.extra_rules = false`), as a release run does above 10,000 cells: in
the first sign-off run five of their six tiles were clean and the sixth had
not ended after an hour.

## RTL freeze

The RTL was frozen at commit 3bee67f, when the outline joined the locked
limits. Since then it has changed once, in cad149d, to split the register
block into a central part and unit slices after three layouts missed setup
in it (sign-off runs of aa2082c, fe049a4 and f0cd5f0).

## What is open

- Setup: -0.058 ns on `u_core.u_regs.enable` to
  `u_core.u_density.pipe_index[0]`. The register split left `enable` and
  `bist_start` without a register at their units (design review R18); that
  RTL change is the next one.
- Routing and DRC: the ECO stage's extraction dropped the router's patches
  (9,565 Min_Area markers, two M2.a). `flow/eco.tcl` now writes the database
  before extracting, not yet run.
- Gate-level bench on the final netlist: every run fails at 0.0 ns from the
  first random start (`ofs_data` nonzero with `ofs_strobe` low); not traced.
- Slew at the SRAM inputs of `u_scan0` (11 pins at slow) and one SRAM output
  just over its capacitance limit.
- The ECO stage took 48 minutes on 8 threads, over the 25 it aimed at: each
  router iteration sweeps the whole die, and the diode round routes again.
- Own checks: 20 tie loads of the spare groups lie over 80 um from their tie
  cell, and two layout negative cases (`crowded_core`, `overloaded_tie`) are
  no longer caught on the larger core. The checklist script read the layout
  checks' log wrongly ("read 6, not the eco variant") and exits non-zero.
  Because `check_layout.py` failed first, `make check-final` stopped before
  the link clock insertion, final floorplan and strict antenna checks, so
  those did not run on this layout.
- The routing check counts the bond pads' TopMetal2 pins as signal routing
  above Metal5 (a `tool:` row); `check_layout.py` stands in (no signal wire
  above Metal5).
- Design review R19 to R23 rest on argument, not on proofs, and a unit's
  setting is not visible at a pin within the 100 ns write budget.
- Five mutants survive with reasons in `runs/mutants.rst`.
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
- `doc/integration.rst`: supplies, clocks, bring-up, SPI sequences and board loads.
- `doc/pinout.rst`: the 88 pads, generated from the final database.
- `doc/checklist.rst`: the tapeout checklist with each target's figure, generated from the run.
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
generator, runs `signoff` on lock, design, bench, mutants and coverage and
the BIST fault runs on the RTL, and beside them takes the flow through
placement with its constraint and legality checks. On the placed database
it runs `signoff --early`, holds the placement to the floorplan and scan
rules, and runs the scan-shift and four-state reset simulations on the
placed netlist. Each of the project's checks is also shown failing on a
damaged input. A dry run of 7fad7b9 in a clean clone with an empty HOME took
24 minutes with the flow on 4 threads beside a layout run, and ended with 11
passed, 0 failed.

`make signoff` rebuilds the chip from a clean checkout: layout to the
filled GDS with seal ring, the ECO stage, then the whole `signoff run` and,
beside it, the project's own checks on the final layout (scan shift, reset,
BIST fault runs on every macro, utilization, decap, spares, tie cells, link
clock insertion, floorplan rules and the strict antenna deck) with their
damaged inputs, then `make handoff`, the pinout table and the checklist
record. The fourth run took 1 h 51 min for the layout, 48 minutes for the ECO stage, 55 minutes for the sign-off run with the own checks beside it, and 4 minutes for the hand-off on 8 threads. Other targets: `make bench`, `make place`, `make grt`,
`make gds`, `make eco`, `make gate`, `make check-final`, `make handoff`,
`make pinout`, `make checklist`.
