Compact derivative floorplan trials
===================================

The compact derivative (the specification's section Compact derivative) is
judged at placement and global route before any detailed route. Each trial
is ``make compact-grt COMPACT_NUM_CORES=6`` on revision 2's synthesis
(820,675 um2 of cells at the floorplan, 38,147 cells), with the chip's flow
and the compact floorplan variant. The figures are read from the trial's own
logs and reports:

- placed timing is ``flow/place_timing.tcl`` in the functional mode at slow,
  with scan flops, clock gates, the SDC's derates and uncertainty and ideal
  clocks;
- crossing nets are ``flow/wall_crossings.py`` on the placed database
  (signal nets with pins on both sides of rows B and C);
- congestion by region is ``flow/congestion_regions.py`` on the global
  route heat map, the share of each tile's routing capacity in use;
- global route timing is the flow's own estimate after its repair, with
  propagated clocks and global-route parasitics.

The chip's figures for comparison come from release 1.4's base: placed
timing and global route from the fourteenth sign-off run, crossing nets,
unit areas and the heat map at global route from the thirteenth, and the
utilization from the thirteenth run's layout check of the final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - chip
     - trial 1
     - trial 2
     - trial 3
   * - spine, gap between halos, channel 1 (um)
     - 150, 160, 360
     - 110, 140, 360
     - 70, 180, 310
     - 70, 180, 310
   * - rows A and D from the west core edge (um)
     - as rows B and C
     - 150
     - 178.24
     - 178.24
   * - utilization at placement
     - 50.2% (final layout)
     - 60.6%
     - 60.5%
     - 60.7%
   * - placed setup slack, worst (ns)
     - +0.007
     - +0.025
     - +0.061
     - +0.035
   * - nets crossing the wall at placement
     - 277
     - 563
     - 457
     - 341
   * - solver cell area in channel 1 (of 68,004 um2 named)
     - 953
     - 47,844
     - 19,559
     - 0
   * - first global route: extra iterations to no overflow
     - 8
     - 28
     - 11
     - 11
   * - global route after repair
     - 0 overflow, -0.32 ns
     - failed, GRT-0232, 1 gcell over at the gap's south mouth
     - 0 overflow, -0.79 ns, TNS -14.43 ns
     - 0 overflow, -0.45 ns, TNS -9.44 ns
   * - total routing use, wirelength (last route)
     - 13.9%, 4.40 m
     - 22.7%, 5.37 m (first route)
     - 18.9%, 4.59 m
     - 20.0%, 4.82 m
   * - congestion, gap (mean, max)
     - 71.8%, 90.0%
     - no heat map
     - 89.7%, 97.1%
     - 75.3%, 94.1%
   * - congestion, channel 1 (mean; west 400 um)
     - 63.7%; 60.3%
     - no heat map
     - 68.9%; 65.7%
     - 66.3%; 55.9%
   * - congestion, channel 2 (mean)
     - 59.5%
     - no heat map
     - 66.1%
     - 70.0%

Trial 1
-------

Trial 1 ran before the plan's review ended. Its placement passed the flow
and floorplan checks (chains 2193/2194/2193/2194, 82 spare groups, the
farthest cell 205.2 um from one before legalization) and met setup with
ideal clocks. The wall, though, carried 563 nets, twice the chip's 277. Two
units had moved across it. The density and gradient units went into
channel 2, beside the LUT and the line n-1 buffers in row D, so the operand
bus stays in channel 2 and the line n and scan data cross instead. The
solver was split, 47,844 um2 of it in channel 1 next to the gap's north
mouth and the rest in channel 2.

The first global route needed 28 extra iterations (5,355 gcells over after
five, 28 after twenty). The repair then held at -1.562 ns on
``u_core.u_solver.operand_c[9]``, and its last route failed with GRT-0232
on one gcell at the gap's south mouth, where the zone banks' pins, the wall
buffers and the nets out of the gap meet (1,200 to 1,400 um east, 1,200 to
1,400 um north).

Trial 2
-------

Three changes, each from trial 1's reports and the review (D1, D7):

- The gap widens from 140 to 180 um between the halos, taking the 40 um
  from the spine (110 to 70 um to the macros), since the only overflow was
  at the gap's mouth and the crossing count doubled.
- Channel 1 narrows from 360 to 310 um, so that channel 2 grows from 670 to
  720 um. Channel 2 was where the solver lacked room; channel 1 held
  286,173 um2 of cells, 47,844 of them the solver's.
- Rows A and D start 178.24 um from the west core edge, so that their east
  halos meet the core edge: no 28 um strip is left for cells far from any
  spare group, and the link corner widens.

The crossing count fell to 457 and the solver's share in channel 1 to
19,559 um2. The global route ended with no overflow and 18.9% use, but the
gap runs at 89.7% on average, the plume below its south mouth reaches row
D (the heat map), and the estimate after repair is -0.79 ns. A session of
our own on the same database (global route again, its parasitics,
propagated clocks) reads -0.725 ns. The worst path runs inside the solver's
multiplier, from ``u_mul.s2_sig[5]`` through a hold buffer (1.56 ns on 189
fF) and a wall buffer to ``u_mul.y[2]``: the solver is still split across
the wall. The next worst are the solver's integer conversion, the density
unit's products and the MAC lanes' accumulators (-0.07 to -0.33 ns).

Trial 3
-------

One change, from trial 2's worst path: the solver's 1,076 registers are
held in a 600 x 360 um box in channel 2, below ``u_zone1`` east of the gap,
for global placement, as the register block's are in its box
(``flow/regs_region.tcl``, FLW-0942), and freed before repair and detailed
placement. The rest of the floorplan is trial 2's.

The solver now lies in channel 2 alone, and the wall carries 341 nets. The
global route ended with no overflow after 11 extra iterations, and the
estimate after repair is -0.45 ns (TNS -9.44 ns), against -0.32 ns (TNS
-9.03 ns) for the chip at the same stage; the chip's routed base read
+0.064 ns and its ECO stage closed it. The gap's mean use fell from 89.7% to
75.3%. The hot spot moved into channel 2 east of the gap, over the solver's
box, where 1,981 tiles of channel 2 are over 90% (888 in trial 2); no tile
overflows. The worst endpoints after the repair are the MAC lanes'
accumulators (-0.289 ns in its table, ``g_lane[2]`` phase 2). A session of
our own on the database (global route again, its parasitics, propagated
clocks) reads -0.363 ns (TNS -6.81 ns); its 40 worst endpoints are the MAC
lanes' accumulators, the solver's integer conversion (``u_from_int``), the
density unit's residual and products, and the BIST data into ``u_scan0``
(-0.065 ns). None is a path to or from row D or on the register bus.

Trial 3 meets the conditions for a detailed route (no overflow, timing near
the chip's at the same stage), so its floorplan is the one that ``make
signoff-compact`` builds.

The chip's flow with the derivative's changes
---------------------------------------------

The derivative's changes reach scripts that the chip runs too: the
floorplan script, the register box script (now a procedure that also holds
the solver), the spare script's share rule, the ECO stage's legalization
retry and the flow's sign-off configuration variables. ``make place``
(NUM_CORES=8) in a fresh clone of d2160bd gave stage databases with the
same checksums as the fourteenth sign-off run's, from synthesis to detailed
placement (the flow log's sha1 of ``1_synth``, ``2_1_floorplan``,
``2_2_floorplan_macro``, ``2_4_floorplan_pdn``, ``3_3_place_gp``,
``3_4_place_resized`` and ``3_5_place_dp``). Past placement the changes
are a retry that runs only when legalization fails, which it has not in any
chip run, and renamed make variables with the chip's values. No ``make
signoff`` has run at a commit with these changes.

First make signoff-compact
--------------------------

One ``make signoff-compact`` (NUM_CORES=6) in a fresh clone of 2880805 with
an empty build folder and an empty HOME, from 04:37 UTC, beside the
fourteenth sign-off run. Its ECO stage failed in both tries of pass 1: two
resized buffers under ``u_zone1``'s pin halo, on the solver box's top row,
found no room with every unchanged cell locked (DPL-0036). With the ECO
stage's legalization retry (d2160bd, which frees the logic cells within
20 um of each changed cell; 9,507 freed, 227 cells changed) the same clone,
fast-forwarded to d2160bd and run again from its layout, ended at 08:30::

    PASS  rev2_sources  (1 s)
    PASS  layout  (162 s, the first attempt's layout; 3,902 s when built)
    PASS  eco  (7159 s)
    FAIL  signoff_run  (1447 s)
    PASS  gate_scan_reset  (111 s)
    PASS  gate_negative  (118 s)
    PASS  gate_bist_faults  (66 s)
    PASS  gate_bist_negative  (35 s)
    PASS  layout_checks  (1070 s)
    PASS  layout_negative  (137 s)
    PASS  handoff  (119 s)
    PASS  handoff_negative  (6 s)
    PASS  pinout  (2 s)
    FAIL  checklist  (0 s, a number where the script expected text)

The routed base read -1.024 ns setup and -0.157 ns hold at fast before the
ECO stage (the chip's release runs read close to +0.06 ns). The ECO passes
read -0.537, -0.376 and -0.040 ns at slow on their own sign-off
extraction, and pass 3 was taken. The verdict::

    FAIL  slack        82 of 84 items passed
            fail setup/func/slow_1p08V_125C: -0.039872 ns, u_core.u_solver.fetch_ink[1]$_DFFE_PN0P_/Q to u_core.u_solver.u_from_int.s1_lead_zeros[0]$_SDFF_PP0_/D; 1 of 18923 endpoints miss
            fail setup/bist/slow_1p08V_125C: -0.039872 ns, the same path
    OPEN  routing      5 of 6 items passed (the bond pads, the tool: row)
    PASS  drc          3 of 3 items passed
    PASS  lvs          23 of 23 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    ERROR record       0 of 1 items passed (no row for ruffe_c2c_compact in runs/signoff.csv)
    SIGNOFF FAIL ruffe_c2c_compact (not signed off): 26 passed; failed: slack, record; open: routing

.. list-table::
   :header-rows: 1

   * - target
     - figure, first make signoff-compact
   * - die
     - 2,600 um square, 6,760,000 um2 (goal met)
   * - setup, worst mode and corner
     - -0.040 ns, one endpoint in the solver's integer conversion (func and bist, slow)
   * - hold, worst mode and corner
     - +0.032 ns
   * - power on the workload, clock network
     - 39.39 mW, 9.70 mW (goals 44.0 and 14.0 mW met)
   * - static IR drop
     - 0.31% (3.73 mV)
   * - DRC, LVS, antenna, strict antenna deck
     - pass, pass, pass, pass
   * - utilization, decap share
     - 63.7%, 53.2% of the free row area
   * - spares
     - 2.15% (1,157 of 53,766 instances, 89 groups), every cell within 241.3 um
   * - scan chains, reset, BIST fault runs
     - 2193/2194/2193/2194 (0.05%), 26 outputs known, 12 of 12
   * - link clock insertion at slow
     - 0.84 to 1.50 ns
   * - signal wires above Metal5
     - none
   * - hand-off views and their negative cases
     - 14 views pass; 4 of 4 cases caught

The miss is one path inside the solver, from its ink fetch register into
the integer conversion's leading-zero count, the same group of paths that
led trial 3's global route estimate. The record check needs a run with
``--record`` and a committed row; a release run of the derivative makes
both. The checklist script failed on a figure given as a number
(fixed after the run, in the commit that adds this record); run on this
build afterwards it gives 28 of 30 rows met, the timing row not met and
the outline row without a figure, since the derivative's outline goal
stands in its configuration and the script reads the limits' goals.
