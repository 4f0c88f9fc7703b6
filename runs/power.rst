Ruffe-C2C power record
======================

Power on the workload, as the sign-off power check gives it: the final
layout with the sign-off extraction at typical (1.20 V, 25 C) and the
activity of the gate-level workload run. Release 1.3 aims at 44.0 mW in all
and 14.0 mW in the clock network (``[[goal]]`` entries on ``power_mw`` and
``clock_power_mw`` in the sign-off configuration).

Release 1.2
-----------

Eighth sign-off run (b04085f, 8 threads): 58.63 mW.

.. list-table:: Power by group (sign-off report)
   :header-rows: 1

   * - group
     - mW
   * - clock network
     - 29.43
   * - sequential
     - 20.59
   * - combinational
     - 5.69
   * - pads
     - 2.30
   * - macros
     - 0.61
   * - leakage (in the groups above)
     - 0.09

Every clock buffer was a sg13g2_buf_16 (2,843 in the chip, 27.37 mW). Of the
8,728 sg13g2_sdfrbpq_1 (19.78 mW), the 2,783 registers on the free
``clk_core`` tree took 15.6 mW and the 6,008 behind clock gates 4.6 mW. The
largest free group was the MAC lanes' pipeline (acc_old, product,
partial_sum, partial_carry: 990 registers, 6.3 mW), clocked every cycle while
a pixel is taken about once in 8.1 cycles.

The two tables below were made by ``python3 scripts/power_units.py`` from
that run's ``power/instances.tsv``.

.. list-table:: Power by kind
   :header-rows: 1

   * - kind
     - instances
     - mW
     - share
   * - clock tree buffers
     - 2,917
     - 27.35
     - 46.6%
   * - registers and latches
     - 8,890
     - 20.59
     - 35.1%
   * - other logic
     - 217,087
     - 7.16
     - 12.2%
   * - pads
     - 88
     - 2.30
     - 3.9%
   * - SRAMs
     - 12
     - 0.61
     - 1.0%
   * - hold delay cells
     - 2,545
     - 0.48
     - 0.8%
   * - clock gates
     - 68
     - 0.14
     - 0.2%
   * - total
     - 231,607
     - 58.63
     - 100%

.. list-table:: Power by unit
   :header-rows: 1

   * - unit
     - instances
     - mW
     - share
   * - shared tree
     - 1,120
     - 24.99
     - 42.6%
   * - u_mac_array
     - 4,484
     - 11.10
     - 18.9%
   * - unnamed cells
     - 218,180
     - 7.64
     - 13.0%
   * - u_solver
     - 1,162
     - 4.03
     - 6.9%
   * - u_link_rx
     - 1,789
     - 2.36
     - 4.0%
   * - pad ring
     - 88
     - 2.30
     - 3.9%
   * - u_density
     - 400
     - 2.23
     - 3.8%
   * - u_linebuf
     - 782
     - 1.70
     - 2.9%
   * - u_regs
     - 141
     - 0.71
     - 1.2%
   * - spare cells
     - 1,573
     - 0.63
     - 1.1%
   * - u_smoother
     - 1,654
     - 0.31
     - 0.5%
   * - u_mbist
     - 48
     - 0.25
     - 0.4%
   * - u_offset_tx
     - 37
     - 0.19
     - 0.3%
   * - u_gradient
     - 72
     - 0.14
     - 0.2%
   * - u_clkrst
     - 14
     - 0.04
     - 0.1%
   * - u_spi
     - 63
     - 0.01
     - 0.0%
   * - total
     - 231,607
     - 58.63
     - 100%

A unit's share counts its named registers, gates and macros and the tree
buffers of its gated nets; flat synthesis leaves most logic gates unnamed, so
they count apart.

Tree trials
-----------

Trees built on the eighth run's placement (``3_place.odb``) with
flow/trials/try.sh: the tree builder alone, without flow/post_cts.tcl and
without timing repair, measured with placement parasitics, power at typical
on the eighth run's activity and arrivals at slow. All trials share
``-sink_clustering_enable -repair_clock_nets -sink_clustering_size 8`` and,
unless noted, ``-distance_between_buffers 100``. Arrival is that of the
rising edge at ``clk_core`` register clock pins from the clock port.

.. list-table::
   :header-rows: 1

   * - trial
     - further arguments
     - clock cells
     - clock mW
     - total mW
     - arrival ns
   * - s100
     - none (release 1.2)
     - 2,758 buf_16
     - 29.8
     - 58.7
     - 2.39 to 4.00
   * - a100
     - buffers buf_2, buf_4, buf_8; root buf_16
     - 605 buf_16, 2,153 buf_8
     - 18.1
     - 47.0
     - 2.54 to 4.20
   * - a200
     - as a100, 200 um
     - 853 buf_16, 1,631 buf_8
     - 18.8
     - 47.7
     - 2.30 to 3.89
   * - b100
     - buffers buf_2, buf_4; leaves buf_2; root buf_16
     - 605 buf_16, 1,193 buf_2, 960 buf_4
     - 10.9
     - 39.6
     - 2.97 to 5.24
   * - c150
     - buffers and leaves buf_4; root buf_16; 150 um
     - 573 buf_16, 2,037 buf_4
     - 14.3
     - 43.1
     - 2.79 to 4.85
   * - d150
     - buffers buf_2, buf_4, buf_8; tree buf_4; leaves buf_2; 150 um
     - 573 buf_16, 1,193 buf_2, 844 buf_4
     - 13.5
     - 42.2
     - 2.81 to 5.06
   * - e150
     - as d150, clusters up to 100 um across
     - 573 buf_16, 956 buf_2, 844 buf_4
     - 12.5
     - 41.1
     - 2.81 to 5.06
   * - f
     - as b100, balanced levels
     - as b100
     - 10.9
     - 39.6
     - as b100
   * - g
     - as b100, no dummy loads
     - as b100
     - 9.6
     - 38.3
     - 2.97 to 5.24
   * - h
     - as e150 with buffers buf_2, buf_4, balanced levels
     - 573 buf_16, 956 buf_2, 844 buf_4
     - 12.1
     - 40.8
     - 2.81 to 5.06
   * - i
     - buffers buf_2, buf_4, buf_8; tree buf_8; leaves buf_2; 150 um; balanced levels
     - 573 buf_16, 1,193 buf_2, 844 buf_8
     - 14.6
     - 43.3
     - 2.49 to 4.50
   * - j
     - as g, root buf_8
     - 1,193 buf_2, 960 buf_4, 605 buf_8
     - 9.2
     - 37.9
     - 2.89 to 4.90
   * - k
     - as g, root buf_4
     - 1,193 buf_2, 1,565 buf_4
     - 9.1
     - 37.8
     - 3.00 to 5.00
   * - l
     - as g, root buf_16, 200 um
     - 853 buf_16, 1,193 buf_2, 438 buf_4
     - 11.3
     - 40.0
     - 2.66 to 4.69

What the trials showed:

- s100 repeats the eighth run's tree stage (29.6 mW clock, 58.9 mW in all on
  its own ``4_1_cts.odb`` with this measure, against 29.43 and 58.63 mW at
  sign-off), so the measure tracks the sign-off check within 1%.
- The tree builder takes the strongest buffer it is given for leaves and
  branches (a100 used buf_8 everywhere): the buffer list and the leaf buffer
  must be named. Small leaves and branches (b100) take the clock network from
  29.8 to 10.9 mW.
- The buf_16 left in b100 are the roots and first level of each of the 85
  trees (one a clock gate): a buf_8 root (j) saves 0.4 mW and shortens the
  arrival by 0.34 ns; a buf_4 root (k) saves 0.2 mW more but lengthens it
  again.
- Dummy loads (909 in b100) cost 1.3 mW and did not change the arrivals (g).
  Balanced levels changed nothing (f). Wider clusters or 150 to 200 um
  between buffers let the builder pick larger cells and cost power (c150 to
  l).
- Every tree with small cells arrives later than release 1.2's (up to 1 ns
  at slow): a buf_2 stage is slower than a buf_16 one.

Trial j was then run as the flow's tree step (``do-4_1_cts`` at 8 threads,
with flow/post_cts.tcl: link port subtree, distant sinks, timing repair):

.. list-table::
   :header-rows: 1

   * - tree step
     - setup after repair
     - setup buffers
     - hold cells
   * - release 1.2 (eighth run)
     - -0.05 ns
     - 272
     - 2,080
   * - j
     - -0.19 ns
     - 419
     - 2,150
   * - j with flow/gate_balance.tcl
     - -0.05 ns
     - 164
     - 1,326

In j alone the worst paths ran from free lane registers (acc_old, arriving
4.35 ns) into the gated accumulators (3.35 ns): the gates sit on the short
tree that the builder makes for non-register sinks, so their branches came
up to 1.1 ns early. flow/gate_balance.tcl delays 28 gates by 141 sg13g2_buf_2
to the free registers' mean; the gated means then lay within 0.45 ns of it
and the hold cells fell by a third. With it the tree step measured 10.1 mW in
the clock network and 39.1 mW in all (``make tree-report`` on that
database). That is the tree of release 1.3.

Ninth sign-off run: the tree (5b9a642)
--------------------------------------

One ``make signoff SIGNOFF_ARGS=--record`` (NUM_CORES=8) in a fresh clone of
5b9a642, 04:38 to 08:04 UTC: 14 steps, 13 passed, the sign-off step failed
on the clocks check alone. Its placement is the eighth run's (same netlist,
same threads), so its tree stage is the tree trial's.

.. list-table:: Tree stage (``make tree-report`` on ``4_cts.odb``, placement parasitics)
   :header-rows: 1

   * - figure
     - eighth run (release 1.2)
     - ninth run
   * - clock cells
     - 2,755 buf_16, 162 buf_8
     - 1,334 buf_2, 1,102 buf_4, 611 buf_8, 2 buf_16
   * - buffer levels to ``clk_core`` registers
     - 7 to 18
     - 10 to 18
   * - ``clk_core`` arrival at slow, min / mean / max
     - 2.391 / 3.181 / 4.202 ns
     - 3.886 / 4.217 / 5.154 ns
   * - ``clk_core`` spread at slow
     - 1.811 ns
     - 1.268 ns
   * - gated branches' means at slow
     - 2.396 to 3.966 ns
     - 3.951 to 4.775 ns
   * - ``link_clk`` arrival at slow, min / max
     - 2.750 / 4.478 ns
     - 3.444 / 5.316 ns
   * - hold delay cells
     - 2,080
     - 1,326
   * - clock network at typical (own activity)
     - 29.6 mW
     - 10.1 mW
   * - total at typical (own activity)
     - 58.9 mW
     - 39.1 mW

Further stages: global route read -0.32 ns WNS and -9.03 ns TNS after its
repair (eighth run -0.55 and -23.65); detailed routing ended clean, but the
router's antenna loop ran all five rounds on one net (101 minutes for the
layout step against 74). On the sign-off extraction the routed database read
setup -0.236 ns and hold -0.489 ns at slow and -0.170 ns at fast (eighth run
+0.064, -0.050 and -0.007): the small leaves move more between the placement
estimate and the routed wires. The ECO stage's first pass mended both
(setup +0.084, hold +0.029 and +0.017 ns, 78 hold cells); passes 2 and 3 ran
only for antenna diodes counted as fanout, 4,901 s in all (eighth run
7,601 s).

.. list-table:: Sign-off power (typical, workload)
   :header-rows: 1

   * - group
     - eighth run (mW)
     - ninth run (mW)
     - change
   * - clock network
     - 29.43
     - 10.11
     - -19.32
   * - sequential
     - 20.59
     - 20.39
     - -0.20
   * - combinational
     - 5.69
     - 5.57
     - -0.12
   * - pads
     - 2.30
     - 2.29
     - -0.01
   * - macros
     - 0.61
     - 0.61
     - 0
   * - total
     - 58.63
     - 38.98
     - -19.65 (-33.5%)

By kind (``scripts/power_units.py``): clock tree buffers 27.35 to 9.98 mW
(2,917 to 3,049 cells), registers and latches 20.59 to 20.39 mW, hold delay
cells 2,545 to 1,797 (0.48 to 0.37 mW). By unit, the shared tree went from
24.99 to 8.96 mW and the MAC array, whose gated branches hold most of the
gated tree, from 11.10 to 10.14 mW.

Both goals were met, and setup (+0.084 ns) and hold (+0.010 ns) in every
mode and corner, but the clocks check failed: 132 of 8,890 register clock
pins over 150 ps at typical, the worst 297 ps. They sit behind sg13g2_buf_2
leaves of the MAC accumulator gates (151 to 167 ps, eight pins each) and a
few trunk and gate-tree nets with long wires or diodes (171 to 329 ps). The
tree stage's estimate had every clock pin under 110 ps; the ECO check did
not look at clock pins. Commit 4dae6d7 adds the clock pin slew to the ECO
stage (flow/clock_slew.tcl): drivers of pins over 120 ps at typical are
upsized, and the check counts pins over 150 ps. On this run's result the
check read 134 pins (it also counts clock gate pins), and the repair
upsized 74 drivers and left none over 150 ps on the same wires. The check
also stops counting antenna diodes as fanout, which made passes 2 and 3 run.

Tenth sign-off run: the tree and the lane pipeline gates (1037199)
------------------------------------------------------------------

The same make signoff on 1037199 (NUM_CORES=6, beside the ninth run),
04:43 to 08:26 UTC, with the MAC lanes' pipeline behind two new clock
gates. The free ``clk_core`` registers fell from 2,783 to 1,793; the tree
stage ended at -0.08 ns of setup with 1,076 hold cells (ninth run -0.05 ns
and 1,326). Global route read -0.49 ns, the routed database -0.391 ns on the
sign-off extraction, and the ECO passes -0.605, -1.039 and -1.120 ns: their
repairs estimated +0.052 ns before routing and lost it in the new routes,
on paths from the ``u_ref_a0`` line buffer's read registers (a gated branch
that arrives late, 1.37 ns after the ``clk_core`` mean in capture mode) to
the density unit. The sign-off run failed slack (-1.119 ns, 26 endpoints)
and clocks (140 clock pins over 150 ps, and port skew in capture mode),
with the goals met: 36.43 mW in all, 9.44 mW in the clock network,
sequential 18.36 mW (ninth run 20.39), MAC array 9.25 mW (10.14). The gates
save about 2.5 mW on the workload, but this layout does not close, so
commit 3aaf3b8 reverts them for release 1.3; they stay an open item.

Release 1.3 run (3aaf3b8)
-------------------------

The ninth run's layout with the ECO stage of 3aaf3b8, which upsizes the
drivers of clock pins over 120 ps at typical (``runs/signoff.rst``).
``make tree-report`` on the tree stage (placement parasitics) and on the
signed-off layout (the sign-off extraction), with the run's own activity:

.. list-table::
   :header-rows: 1

   * - figure
     - tree stage
     - sign-off layout
   * - clock cells
     - 1,334 buf_2, 1,102 buf_4, 611 buf_8, 2 buf_16
     - 1,266 buf_2, 1,162 buf_4, 617 buf_8, 4 buf_16 (74 upsized by the ECO)
   * - hold delay cells
     - 1,326
     - 1,842
   * - buffer levels to ``clk_core`` registers
     - 10 to 18
     - 10 to 18
   * - ``clk_core`` arrival at slow, min / mean / max
     - 3.886 / 4.217 / 5.154 ns
     - 3.439 / 3.948 / 4.961 ns
   * - ``clk_core`` spread at slow
     - 1.268 ns
     - 1.522 ns
   * - ``clk_core`` spread at typical
     - not read
     - 0.859 ns (2.107 to 2.966 ns)
   * - gated branches' means at slow
     - 3.951 to 4.775 ns
     - 3.447 to 4.764 ns
   * - ``link_clk`` arrival at slow, min / max
     - 3.444 / 5.316 ns
     - 2.719 / 4.651 ns (port registers 0.86 to 1.52 ns from the pin)
   * - clock network at typical
     - 10.1 mW
     - 10.3 mW (sign-off check 10.195 mW)
   * - total at typical
     - 39.1 mW
     - 39.0 mW (sign-off check 39.068 mW)

The sign-off power check read 39.068 mW in all (goal 44.0) and 10.195 mW in
the clock network (goal 14.0): 33.4% and 65.4% below release 1.2. Hold
cells, counted at each stage: 1,326 after the tree's repair (release 1.2:
2,080), 1,842 in the signed-off layout (2,545). The ECO stage took 5,129 s
in two passes (release 1.2: 7,601 s in three); its first pass upsized the
74 clock drivers and added hold cells for the routed clock's moves, and the
second read clean. The eleventh sign-off run, one uninterrupted ``make
signoff`` of 3bf9f8a (same build inputs), repeated these figures exactly
(the same routed DEF, 39.068 and 10.195 mW), with its ECO stage in 4,357 s.

What each step gained, on the workload at typical:

.. list-table::
   :header-rows: 1

   * - step
     - total mW
     - clock network mW
     - measured by
   * - release 1.2
     - 58.63
     - 29.43
     - eighth run, sign-off
   * - named small leaves and branches (trial b100)
     - 39.6
     - 10.9
     - tree trial
   * - no dummy loads, sg13g2_buf_8 roots (trial j)
     - 37.9
     - 9.2
     - tree trial
   * - post_cts (link subtree, distant sinks, fanout splits), gate balance and the tree's repair
     - 39.1
     - 10.1
     - tree stage, make tree-report
   * - routing, ECO with 74 clock drivers upsized
     - 39.07
     - 10.20
     - release run and eleventh run, sign-off
   * - lane pipeline gates (reverted)
     - 36.43
     - 9.44
     - tenth run, sign-off (setup missed)

``make tree-report`` figures are at the typical corner with the eighth or
the release run's activity as named, and the measure tracked the sign-off
check within 1% in every case read. The report files are not committed;
they are rebuilt by ``make tree-report`` after ``make signoff``.
