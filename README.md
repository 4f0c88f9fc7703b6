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

<img src="doc/images/routed.png" width="420" alt="routed layout"> <img src="doc/images/clock_tree.png" width="420" alt="clk_core clock tree">

Left: routed layout of the eco variant built by the twelfth sign-off run
(release 1.3.1, below; the eleventh run's pictures were byte for byte the same):
line buffers in rows A to C at the top, the zone banks on the south edge,
the MAC array and solver in channel 2 between them, the register box at the
east end of channel 1 beside the SPI pads, with the pad ring around. Right:
the `clk_core` tree of the same layout at slow (the flow's final report).
`doc/images/congestion.png` is the global-route map of the same run.

## Release 1.4

Release 1.4 is revision 2 of the chip: each offset frame may end with a
check byte (CONTROL[3] `frame_check`, the XOR of the frame's bytes, so that
the head controller can reject a damaged frame), and ID reads 0xC2C2. It is
made as a **metal-only ECO** on the release 1.3.1 layout through its spare
groups: 81 spare cells wired and 242 nets routed again, with every cell of
the base, its place and orientation, the fillers and the decap unchanged
(the sign-off command's frozen check: cells_added 0, cells_moved 0,
nets_rerouted 234, 15 of 15 items). The design is still **not signed
off**: the sign-off command ends **SIGNOFF OPEN** with 28 checks passed and
only the routing check's `tool:` top_layer row open, as in release 1.3.1.

<img src="doc/images/rev2_change.png" width="420" alt="revision 2 on the die">

The change on the die (`eco/rev2/picture.py`, from the release run): the
used spares (black), the patch's nets (red), the base nets that gained or
lost a pin (blue) and the nets moved off the used spare outputs (green),
beside the macros (grey), at the east end between the offset sender and
the register part.

It was built by one `make signoff SIGNOFF_ARGS=--record` (NUM_CORES=8) in
a fresh clone with no tags, an empty build folder and an empty HOME, 22:41
to 02:34 UTC (3 h 53 min, the thirteenth sign-off run in
`runs/signoff.rst`). The clone started at 3fb28a1 and was fast-forwarded
to 0ccc425 while its base steps ran; the commits between them change only
`eco/rev2` and documents, so the base was built from the same sources and
every revision 2 step ran at 0ccc425. The run rebuilt release 1.3.1's base
from the frozen sources, and its routed and final DEFs equal release
1.3.1's (`eco/rev2/base.md5`). Its checklist step failed, since the
checklist script read only the eco variant; after the fix (91e39cc),
`make checklist HANDOFF_VARIANT=rev2` on the run's build gave 30 of 30
rows met (`doc/checklist.rst`). 16 of its 17 steps passed.

| target | release 1.4 | release 1.3.1 |
|---|---|---|
| sign-off verdict | OPEN, 28 passed, only `tool:` top_layer | OPEN, 27 passed, only `tool:` top_layer |
| frozen base (cells, base layers, ports, pins, outline, held wires) | 15 of 15 items | not applicable |
| equiv with the revision 2 synthesis; rtl with the revision 2 RTL | pass; pass (6 of 6) | not applicable; pass |
| DRC, LVS, antenna on the filled GDS | pass, pass, pass | pass, pass, pass |
| strict antenna deck | 0 markers | 0 markers |
| power on the workload, at most 44.0 mW | 39.07 mW | 39.07 mW |
| clock network power, at most 14.0 mW | 10.20 mW | 10.20 mW |
| setup, worst mode and corner | +0.056 ns | +0.056 ns |
| hold, worst mode and corner | +0.006 ns (a new scan link) | +0.033 ns |
| scan chains | 2191/2191/2195/2197, imbalance 0.27% | 2191 each |
| spares left | 2.88% of instances, every cell within 193.0 um | 3.06%, within 140.2 um |
| tapeout checklist | 30 of 30 rows met | 30 of 30 |

The ECO record (`runs/rev2_record.rst`, `eco/rev2/record.py`) lists the
spares used by kind and distance, the scan joins, the nets routed again
and their wire, the frozen figures and the new paths' timing at slow and
fast; `runs/rev2.rst` has the twelve layout trials that led to it. The
frozen RTL, bench and flow are unchanged (the checklist script gained a
variant option whose default keeps the base's record): revision 2 lives in
`eco/rev2` as patches that `make rev2-src` applies to a copy, a gate list
for the spares, the ECO scripts and its own sign-off configuration
(`eco/rev2/signoff/ruffe_c2c.toml`, with a `[frozen]` table against the
base); the specification's section Revision 2 and the interface describe
the change, and `doc/design_review.rst` holds its review (C1 to C12).
`make signoff` builds release 1.4; `make signoff-base` signs off the base
alone, as release 1.3.1 was. Release 1.4 is tag `v1.4` in the checkout
where it was made.

## Release 1.3.1

Release 1.3.1 is release 1.3 with the ECO stage's antenna step: a diode
beside every gate pin within 3% of its antenna limit, then one more route
(`flow/eco.tcl`). It clears the 20 markers that the strict antenna deck
left in release 1.3, so the tapeout checklist (`doc/checklist.rst`) has 30
of 30 rows met. The design is still **not signed off**: the sign-off command
ends **SIGNOFF OPEN** with 27 checks passed and only the routing check's
`tool:` top_layer row open. Release 1.3.1 is tag `v1.3.1`; its layout is
the base of revision 2 (release 1.4, above).

It was built by one `make signoff SIGNOFF_ARGS=--record` (NUM_CORES=8) in
a fresh clone of e415ab5 with an empty build folder and an empty HOME (the
twelfth sign-off run in `runs/signoff.rst`, 3 h 26 min, 14 of 14 steps).
The base variant's routed DEF equals release 1.3's, and the ECO stage
placed six diodes in its first pass and read clean in its second.

| target | release 1.3.1 | release 1.3 |
|---|---|---|
| strict antenna deck on the filled GDS | 0 markers | 20 markers at two gate pins |
| tapeout checklist | 30 of 30 rows met | 29 of 30 |
| power on the workload, at most 44.0 mW | 39.07 mW | 39.07 mW |
| clock network power, at most 14.0 mW | 10.20 mW | 10.20 mW |
| setup, worst mode and corner | +0.056 ns | +0.056 ns |
| hold, worst mode and corner | +0.033 ns | +0.033 ns |
| ECO stage | 4,843 s, 2 passes | 4,357 s, 2 passes |

## Release 1.3 (previous)

Release 1.3 cuts the power on the workload from 58.63 to **39.07 mW** and the
clock network's from 29.43 to **10.20 mW**, both under their goals (44.0 and
14.0 mW, `[[goal]]` entries in `signoff/ruffe_c2c.toml`), and keeps every
target that release 1.2 met. The design is **not signed off**: the sign-off
command ends **SIGNOFF OPEN** with 27 checks passed and one open item, the
routing check's top_layer row, whose reason starts with `tool:`. Release
1.3 is tag `v1.3` on commit 3aaf3b8.

| target | release 1.3 | release 1.2 |
|---|---|---|
| power on the workload, at most 44.0 mW | 39.07 mW | 58.63 mW |
| clock network power, at most 14.0 mW | 10.20 mW | 29.43 mW |
| sequential / combinational / pads / macros | 20.39 / 5.57 / 2.29 / 0.61 mW | 20.59 / 5.69 / 2.30 / 0.61 mW |
| setup, worst mode and corner | +0.056 ns | +0.063 ns |
| hold, worst mode and corner | +0.033 ns | +0.031 ns |
| clock pin slew at typical, 150 ps | 119.6 ps (clocks 32 of 32) | 124.2 ps |
| clock cells at the tree stage | 1,334 buf_2, 1,102 buf_4, 611 buf_8, 2 buf_16 | 2,755 buf_16, 162 buf_8 |
| hold delay cells at the tree stage | 1,326 | 2,080 |
| ECO stage | 4,357 s, 2 passes (5,129 s in the first release 1.3 run) | 7,601 s, 3 passes |

What changed: the clock tree (plan in the specification's clock section,
`flow/config.mk`, `flow/post_cts.tcl`): sg13g2_buf_2 leaves for eight sinks,
sg13g2_buf_2 and buf_4 branches and repeaters every 100 um, sg13g2_buf_8
roots, no dummy loads, and `flow/gate_balance.tcl`, which delays the clock
gates' branches to the free registers' mean; and the ECO stage, which now
upsizes the drivers of clock pins over 120 ps at typical and checks the
150 ps limit (`flow/clock_slew.tcl`). The RTL is release 1.2's. The trials,
the three runs and the figures by group, kind and unit are in
`runs/power.rst`; `make tree-report` gives the tree's figures.

How the release was built: one `make signoff SIGNOFF_ARGS=--record`
(NUM_CORES=8), run without interruption in a fresh clone of 3bf9f8a with an
empty build folder and an empty HOME (the eleventh sign-off run in
`runs/signoff.rst`, 3 h 20 min), built the chip from the RTL to the filled
GDS with seal ring, ran the ECO stage (two passes), the sign-off command and
every own check, the hand-off views, the pinout and the checklist, and ended
with 14 of 14 steps passed. 3bf9f8a differs from the tag `v1.3` (3aaf3b8)
in documents and the wording of a pending row only. The run repeated the
first release 1.3 run exactly (the same routed DEF, figures, pictures and
`runs/signoff.csv`), which had reached the same layout in two invocations:
the layout step at 5b9a642 (the ninth sign-off run) and the later steps at
3aaf3b8.
`doc/checklist.rst` has 29 of 30 rows met: its antenna row is not met,
since the strict antenna deck left 20 markers on two gate pins (ratios
200.3 and 201.0 against 200), which `make check-antenna-strict` lets stand
under its allowance of 220 and the checklist counts as a miss (release 1.2
had none). A trial on a copy of this layout cleared them with two diodes
(see What is open).

The MAC lane pipeline behind two more clock gates (commit 1037199, the
tenth sign-off run) drew 36.43 mW but missed setup by 1.119 ns after
routing; it is reverted and listed as open.

## Release 1.2 (previous)

Release 1.2 also ended **SIGNOFF OPEN** with 27 checks passed and only the
`tool:` top_layer row open. It is tag `v1.2` on commit b04085f, and its
figures stand in the right column above and in `runs/signoff.rst`.

One `make signoff SIGNOFF_ARGS=--record` (NUM_CORES=8), run without
interruption in a fresh clone of b04085f with an empty build folder, built
the chip from the RTL to the filled GDS, ran the ECO stage, the sign-off
command and every own check, and ended with 14 of 14 steps passed in
3 h 54 min (the eighth sign-off run in `runs/signoff.rst`). Setup and hold
are met in every mode and corner (+0.063 ns and +0.031 ns), with no slew,
capacitance or fanout miss, no antenna net, DRC and LVS clean, and
its checklist had 30 of 30 rows met. The run repeated the seventh
run's layout exactly, so every figure below is the same in both.
Commits after b04085f add checks on the RTL (the formal checks, the BIST
window test and the bench run `cut_read`) and documents, and change no RTL,
constraint or flow file.

Release 1.1 (tag `v1.1`, fifth sign-off run, SIGNOFF OPEN with setup
-0.182 ns) and release 1.0 (tag `v1.0`, fourth run, SIGNOFF FAIL) are
superseded. The sixth run (7fdc346) ended SIGNOFF FAIL on one antenna net
that the ECO left, with setup -0.036 ns on a path carrying 45 chained
rebuffer cells, and the seventh reached this layout over four invocations
and a second `signoff run`; `runs/closure.rst` has the causes and fixes.

What chip integration receives is built by `make handoff` from the database,
GDS, extraction and SDC that the sign-off run judged (GDS with fill, pad ring
and seal ring, netlists with and without supply pins, LEF, Liberty at slow,
typical and fast, SPEF at each corner, the SDC of each mode), each read back
by a tool that uses it. None of these is committed. `doc/pinout.rst` (all 88
pads) and `doc/checklist.rst` (each tapeout target with its figure) are
generated from the release run by `scripts/pinout.py` and `scripts/checklist.py`,
and `doc/integration.rst` has the integration notes.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| outline | 7,980,000 to 8,010,000 um2 | 8,003,241 um2 (2,829 um square) | sign-off goals |
| throughput | 29.9 Mpixel/s or more | 29.999 Mpixel/s | sign-off bench `workload` |
| bench on RTL | all runs pass | 17 of 17 items | sign-off bench |
| gate-level bench | passes on both netlists | 24 of 24 items, four starts each | sign-off gatesim |
| mutants | 85% of all, 70% in control | 28 of 30 (93.3%), 16 of 20 (80%), 6 survivors in `runs/mutants.rst` | sign-off mutants |
| coverage | 90% lines and branches | 3 of 3 items (98.8% lines, 98.3% branches read in release 1.2; RTL and bench unchanged) | sign-off coverage |
| equivalence | final equals synthesized and RTL | 6 of 6 items | sign-off equiv |
| setup, func and bist, slow | 0 ns or better | met, worst +0.056 ns | sign-off slack |
| setup, shift and capture; typical and fast | 0 ns or better | met, worst +0.854 ns (shift and capture at slow) | sign-off slack |
| hold, every mode and corner | 0 ns or better | met, worst +0.033 ns (fast) | sign-off slack |
| slew, capacitance, fanout | within Liberty limits | met at slow, typical and fast (37 of 37 items) | sign-off electrical |
| port skew and clocks | 0.5 ns at the port registers, 150 ps clock slew | 32 of 32 items pass | sign-off clocks |
| power | 44.0 mW at most on the workload (release 1.3 goal) | 39.07 mW | sign-off power, goals |
| clock network power | 14.0 mW at most (release 1.3 goal) | 10.20 mW | sign-off power, goals |
| static IR drop | 1.6% at the workload power | 0.31% VDD, 0.27% VSS | sign-off ir |
| routing | no violation | rules pass; top_layer is a `tool:` row | sign-off routing |
| DRC on the GDS | no marker | 0 markers, main and density rules (extra rules off) | sign-off drc |
| LVS | clean | 24 of 24 items | sign-off lvs |
| antennas | no violation | 0 nets; strict deck 0 markers | sign-off antenna, `make check-antenna-strict` |
| memory BIST on the final netlist | every macro passes, a fault sets only its own bit | 12 of 12 fault runs and the clean run pass | `make gate-bist-faults`, eco netlist |
| link clock insertion | 3.5 ns at most | 0.86 to 1.52 ns at slow | `make check-clock-insertion` |
| decap | half the free row area | 60.4% | `make check-layout` |
| spares | 2% within 250 um | 3.06%, worst 140.2 um | `make check-layout` |
| tie cells | 8 loads within 80 um | 1,582 cells, at most 8 loads, farthest 47.9 um | `make check-layout` |
| utilization | 53% sizes the die | 49.8% placed | `make check-layout` |
| scan shift | four chains within 1% | 2191 x 4 flops, all bits out | `make gate`, eco netlist |
| reset, four-state | no unknown control output | 26 outputs known | `make gate`, eco netlist |
| access rules, design review R19 to R23 | each finding has a test or run | R20 and R22 pass, R19 proved for the line buffer, R23 passes at the pins | `make formal`, `make bist-window-rtl`, bench `cut_read` (RTL, after b04085f) |
| hand-off views | every view built and read back | passes | `make handoff`, eco variant |

All figures are from the twelfth sign-off run (one uninterrupted `make
signoff` of e415ab5, release 1.3.1, eco variant, ECO pass 2), but coverage,
as noted; earlier releases' are in `runs/signoff.rst`.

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
the fourth run's one setup miss. For release 1.3, commit 1037199 put the MAC lane
pipeline behind two clock gates for power, and commit 3aaf3b8 reverted it
after the tenth sign-off run missed setup with it, so the RTL of release 1.3
is that of release 1.2.

## What is open

- Release 1.4's hold margin is small: +0.006 ns at fast on the new scan
  link from `u_core.u_smoother.head_state[23]` into `spare_092_flop/SCD`,
  where the scan step's estimate from the base's timing was 0.110 ns (it
  leaves out the spare flop's own hold time and the new wire); release
  1.3.1 had +0.033 ns. It passes, but a metal-only ECO has no hold buffer
  to add.
- The hand-off SDC of every mode (`build/handoff/ruffe_c2c_MODE.sdc`,
  releases 1.3, 1.3.1 and 1.4) is the sign-off run's effective SDC, whose
  loads are in fF (`set_load -pin_load 5000.000000`) with no unit line; a
  session whose first Liberty is in pF, as the kit's are, reads 5,000 pF.
  The hand-off readback reads the SDC but does not check the loads. Found
  in release 1.4's new-path timing; not yet mended.
- Release 1.4's run was fast-forwarded from 3fb28a1 to 0ccc425 during its
  base steps (only `eco/rev2` and documents changed), and its checklist
  step failed on the script's fixed eco variant and was run again after
  the fix (91e39cc); a run of one commit from start to end has not been
  made.
- The routing check counts the bond pads' TopMetal2 pins as signal routing
  above Metal5 (a `tool:` row, tried again at signoff 1.6d in every run from
  the fourth to the twelfth, and alone with `signoff run --only routing`
  on the release 1.3 layout, 1,524 s, with the same 68 pins); `check_layout.py` stands in (no signal wire above Metal5).
  The requirements allow signal routing on Metal1 to Metal5 only, and the
  bond pads are the pad cells' own TopMetal2 shapes, not routing.
- The ECO stage took 4,357 s (73 minutes, two passes) on 8 threads in the
  eleventh run (5,129 s in the first release 1.3 run, beside other work), against the 25 minutes it aims at (127 in the eighth
  run). Its check no longer counts antenna diodes as fanout loads, which
  had made every pass of the eighth and ninth runs run; each pass still
  reroutes and extracts the whole chip.
- The global-route repair no longer buffers: removing its rebuffer chains
  crashed the router (signal 11 in removeNet), so buffering on failing
  paths rests on the clock-tree stage and the ECO. Its estimate went from
  -0.50 to -0.55 ns WNS, while the routed base variant read +0.064 ns.
- The ECO's retry of a failed pass without pin swaps (after the sixth run's
  signal 11 in the pin swap) has not been needed in a run yet.
- The clock gates' branches are delayed to the free registers' mean by
  `flow/gate_balance.tcl`, which only adds delay: a branch that the tree
  builder makes late, such as the `u_ref_a0` line buffer's, stays late
  (0.44 ns after the free mean at the tree stage of the release run). The
  trunk has no non-default rule; none was tried.
- The small-leaf tree moves more between the placement estimate and the
  routed wires than release 1.2's: the routed database read hold -0.489 ns
  at slow before the ECO, and 132 register clock pins over 150 ps at
  typical in the ninth run, which the ECO stage now mends by upsizing their
  drivers (74 in the release run).
- The MAC lane pipeline behind two more clock gates (commit 1037199) took
  the workload's power from 38.98 to 36.43 mW in the tenth sign-off run,
  but that layout missed setup by 1.119 ns on line-buffer-to-density paths
  and the clock checks; the change is reverted (3aaf3b8) and open.
- Design review R19 is proved only for the line buffer (`make formal`,
  the other units free inputs), and its first wording fails in the first
  four cycles of the enable clear. R20 is a structural depth check of plain
  register chains. R22 (`make bist-window-rtl`) and R23 (bench run
  `cut_read`) have runs on the RTL only. Under R21, a unit's setting is not
  visible at a pin within the 100 ns write budget.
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
placed netlist. Each of the project's checks is also shown failing on a
damaged input. A dry run of d931c80 in a clean clone with an empty HOME
(NUM_CORES=4) ended with 18 passed, 0 failed in 9 minutes.

`make signoff` builds release 1.4 from a clean checkout: the base's layout
to the filled GDS with seal ring and the ECO stage, the check that both
equal release 1.3.1's, revision 2's metal-only ECO, then the whole
`signoff run` on revision 2 and, beside it, the project's own checks on
its final layout from the patched copy (scan shift, reset,
BIST fault runs on every macro, utilization, decap, spares, tie cells, link
clock insertion, floorplan rules and the strict antenna deck) with their
damaged inputs, then `make handoff`, the pinout table and the checklist
record. In the eleventh sign-off run (8 threads, 3 h 20 min in all) the
layout step took 103 minutes (placement 5, clock tree 2, global route 9,
detailed route 78 with its antenna rounds, final report and GDS 5, the
flow's checks and pictures the rest), the ECO stage with its two passes and
checks 73 minutes, the sign-off run with the own checks beside it 22
minutes, and the hand-off, pinout and checklist 2 minutes. Other targets: `make bench`, `make place`, `make grt`,
`make gds`, `make eco`, `make gate`, `make check-final`, `make handoff`,
`make pinout`, `make checklist`.
