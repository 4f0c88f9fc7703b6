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

Routed layout of the eco variant built by the fifth sign-off run (below):
line buffers in rows A to C at the top, the zone banks on the south edge,
the MAC array and solver in channel 2 between them, the register box at the
east end of channel 1 beside the SPI pads, with the pad ring around.
`doc/images/congestion.png` is the global-route map of the same run.

## Release 1.1

Release 1.1 is the commit tagged `v1.1`, which adds this section; its
design, flow and checks are those of 585a3b4, and it changes documents and
records only. Its figures come from the fifth sign-off run, `make signoff
SIGNOFF_ARGS=--record` (NUM_CORES=8) in a fresh clone: invoked at 10df6ca,
it stopped at global route, and after two flow fixes the same command was
invoked again, redoing only the stages whose inputs had changed. Synthesis
to the clock tree are those of 10df6ca (585a3b4 leaves their inputs as they
were), global route to the GDS are f3b04b8's, the ECO stage be6842b's, and
the sign-off run, own checks and hand-off 585a3b4's. `runs/signoff.rst` and
`runs/closure.rst` have the detail, and `runs/signoff.csv` was written by
that run's `--record`.

The design is **not signed off**. The sign-off command ended **SIGNOFF
OPEN**: 26 checks passed, and the two open ones stand in `signoff/pending`.
Setup misses by 0.182 ns at slow on 3 endpoints in the functional and BIST
modes (below), which is not a `tool:` row. The other open item is the
routing check's top_layer row, a `tool:` row. Everything else passes:
gate-level bench on both netlists, electrical limits at every corner, hold,
DRC, LVS, antennas, IR drop, power, clocks and the outline. Of the own
checks, `check_layout.py` fails on 7 shared tie loads beyond 80 um; the rest
pass.

Release 1.0 (tag `v1.0`, fourth sign-off run) ended SIGNOFF FAIL and is
superseded.

After release 1.1, 47803e5 adds drive buffers to the ECO stage for the
stages that sizing cannot mend (the setup path above), and 1e65f97 shares
the tie cells again at the end of the global-route repair (the tie miss).
Neither has been through `make signoff`. As a trial, `flow/eco.tcl` of
47803e5 was run by hand once more on the release's eco variant, and a whole
`signoff run` (not `make signoff`, not recorded) on the result read setup
+0.020 ns and hold +0.031 ns, with every timing item, electrical, gatesim,
DRC and LVS passing; it ended SIGNOFF FAIL only on the setup pending row,
which had nothing under it, and on the record check, whose setup figure is
the release's (`runs/eco.rst`).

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
| outline | 7,980,000 to 8,010,000 um2 | 8,003,241 um2 (2,829 um square) | sign-off goals |
| throughput | 29.9 Mpixel/s or more | 29.999 Mpixel/s | sign-off bench `workload` |
| bench on RTL | all runs pass | 17 of 17 items | sign-off bench |
| gate-level bench | passes on both netlists | 24 of 24 items, four starts each | sign-off gatesim |
| mutants | 85% of all, 70% in control | 28 of 30 (93.3%), 16 of 20 (80%), 6 survivors in `runs/mutants.rst` | sign-off mutants |
| coverage | 90% lines and branches | 98.8% lines, 98.3% branches | sign-off coverage |
| equivalence | final equals synthesized and RTL | 6 of 6 items | sign-off equiv |
| setup, func and bist, slow | 0 ns or better | **-0.182 ns**, 3 endpoints, TNS -0.281 ns (line buffer to density unit across the wall) | sign-off slack |
| setup, shift and capture; typical and fast | 0 ns or better | met, worst +0.722 ns (shift and capture at slow) | sign-off slack |
| hold, every mode and corner | 0 ns or better | met, worst +0.031 ns (fast) | sign-off slack |
| slew, capacitance, fanout | within Liberty limits | met at slow, typical and fast (37 of 37 items) | sign-off electrical |
| port skew and clocks | 0.5 ns at the port registers, 150 ps clock slew | 32 of 32 items pass | sign-off clocks |
| power | on the workload | 58.6 mW | sign-off power |
| static IR drop | 1.6% at the workload power | 0.47% VDD, 0.41% VSS | sign-off ir |
| routing | no violation | rules pass; top_layer is a `tool:` row | sign-off routing |
| DRC on the GDS | no marker | 0 markers, main and density rules (extra rules off) | sign-off drc |
| LVS | clean | 24 of 24 items | sign-off lvs |
| antennas | no violation | 0 nets; strict deck 0 markers | sign-off antenna, `make check-antenna-strict` |
| memory BIST on the final netlist | every macro passes, a fault sets only its own bit | 12 of 12 fault runs and the clean run pass | `make gate-bist-faults`, eco netlist |
| link clock insertion | 3.5 ns at most | 0.78 to 1.39 ns at slow | `make check-clock-insertion` |
| decap | half the free row area | 60.9% | `make check-layout` |
| spares | 2% within 250 um | 2.96%, worst 140.2 um | `make check-layout` |
| tie cells | 8 loads within 80 um | **7 loads 86 to 116 um** from their shared tie cell | `make check-layout` |
| utilization | 53% sizes the die | 52.3% placed | `make check-layout` |
| scan shift | four chains within 1% | 2191 x 4 flops, all bits out | `make gate`, eco netlist |
| reset, four-state | no unknown control output | 26 outputs known | `make gate`, eco netlist |
| hand-off views | every view built and read back | passes | `make handoff`, eco variant |

All figures are from the fifth sign-off run (eco variant; ECO stage of
be6842b, sign-off and own checks of 585a3b4).

DRC ran the kit's main and density rules. The extra rules are left out
(`decks.extra_rules = false`), as a release run does above 10,000 cells: in
the first sign-off run five of their six tiles were clean and the sixth had
not ended after an hour.

## RTL freeze

The RTL was frozen at commit 3bee67f, when the outline joined the locked
limits. Since then it has changed twice: in cad149d, to split the register
block into a central part and unit slices after three layouts missed setup
in it (sign-off runs of aa2082c, fe049a4 and f0cd5f0), and in 10df6ca, to
register `enable` and `bist_start` at their units (design review R18) after
the fourth run's one setup miss.

## What is open

- Setup: -0.182 ns at slow in the functional and BIST modes, on
  `u_core.u_linebuf.gap[0]` to `u_core.u_density.pipe_index[2]`. The path
  crosses the wall of rows B and C twice; a `sg13g2_o21ai_1` (the kit's only
  drive of it) drives 141 fF to a wall buffer at 2.11 ns of slew. Like R18 it
  is a combinational path from the line buffer to the density unit, and needs
  a register at the density unit's edge, or its cone kept on one side of the
  wall. Two MAC lane endpoints miss by about 0.05 ns, with up to 0.8 ns of
  clock skew between the main register tree and the accumulators behind
  their clock gates, which the tree builder does not balance.
- The ECO stage does not converge on setup: its passes went -0.120, -0.083,
  -0.182 ns on the sign-off extraction, because each net that it reroutes
  comes out slower than its estimate.
- Own check: 7 loads of the shared tie cells lie beyond the 80 um bound,
  moved by legalization after the clock tree and the global-route repair.
- The layout negative case `far_spares` was not caught in the run, because
  its damage could not move the firm spare cells. With the damage changed
  to free them first, the case is caught on the run's layout. `far_tie` is
  caught by the layout's own tie miss, not by its damage, while that miss
  stands.
- The ECO stage took 70 minutes on 8 threads, over the 25 it aims at.
- The routing check counts the bond pads' TopMetal2 pins as signal routing
  above Metal5 (a `tool:` row, tried again at signoff 1.6d); `check_layout.py`
  stands in (no signal wire above Metal5).
- Design review R19 to R23 rest on argument, not on proofs, and a unit's
  setting is not visible at a pin within the 100 ns write budget.
- Six mutants survive with reasons in `runs/mutants.rst`; the BIST fault
  runs catch one of them (99) outside the sign-off bench.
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
damaged input. A dry run of 1e65f97 in a clean clone with an empty HOME took
9 minutes with the flow on 4 threads beside an ECO trial on 6 threads, and
ended with 11 passed, 0 failed.

`make signoff` rebuilds the chip from a clean checkout: layout to the
filled GDS with seal ring, the ECO stage, then the whole `signoff run` and,
beside it, the project's own checks on the final layout (scan shift, reset,
BIST fault runs on every macro, utilization, decap, spares, tie cells, link
clock insertion, floorplan rules and the strict antenna deck) with their
damaged inputs, then `make handoff`, the pinout table and the checklist
record. In the fifth run on 8 threads, global route to the filled GDS took
65 minutes, the ECO stage with its check and second pass 70 minutes, the
sign-off run with the own checks beside it 33 minutes (strict antenna deck
included), and the hand-off 2 minutes; synthesis to the clock tree took
about 13 minutes in the first invocation. Other targets: `make bench`, `make place`, `make grt`,
`make gds`, `make eco`, `make gate`, `make check-final`, `make handoff`,
`make pinout`, `make checklist`.
