ECO stage on the routed database
================================

The ECO stage (``make eco``, ``flow/eco.tcl``) reads the routed database of
the base variant with the sign-off extraction at slow, typical and fast,
mends slew, capacitance, setup and hold with the resizer, legalizes the
changed cells and routes the touched nets again. It was run on copies of the
routed database of the third sign-off run (commit f0cd5f0), 4 threads, in a
work folder outside the build.

Cause of DRT-1231
-----------------

In the third sign-off run the first detailed route stopped at 20% of its
first iteration, and the stage then routed every signal net again::

    [INFO FLW-0932] 117 cells changed, 1628 cells beside them
    [INFO FLW-0931] 3120 nets rerouted
    [ERROR DRT-1231] Pin clkbuf_leaf_275_pad_clk_core_regs/X does not have access point
    [ERROR DRT-1231] Pin _43948_/Y does not have access point
    [WARNING FLW-0933] detailed route stopped (DRT-1231): every signal net is routed again

The repair alone was repeated on the copy and gave the same 117 changed
cells. 7 of the 11 pins were looked up (the other four have escaped names that
the lookup missed). All 7 lie on nets whose wires the stage had removed, and
none belongs to a changed cell. Three belong to cells beside a changed one
(for example ``_43948_``, 0.48 um from a new buffer), and the others sit 11
to 14 um from one, on nets that a changed cell shares. Five of the 11 pins
are clock buffer outputs.
The ``changed`` list was too wide as well. A cell counted as changed when the
net on any of its pins changed, so two SRAM macros, 13 antenna diodes and 12
scan flops whose D or Q net changed pulled in all of their nets, clock
leaves among them. Pin access itself was clean (``#stdCellPinNoAp = 0``).
The router failed while taking up the pins of nets that had lost their wires
in an area where the wires of kept nets still stand. It was not traced
further inside the router. Legalization was not the cause, since only the
changed cells moved.

Fix
---

- A net is routed again only when it is new, when its pins changed, or when
  one of its cells moved or changed master. Cells beside changed ones and
  nets whose only change is on another pin of the same cell keep their
  wires. On the copy this gives 703 nets (28 new, 46 with changed pins, 629
  on moved or resized cells), against 3,120.
- ``global_route`` routes only nets without detailed wires, so it routes
  exactly the touched nets (``Routed nets: 703``, 5 s). The detailed router
  runs its first three iterations in incremental mode on them.
- No diodes go in before the detailed route. Diodes are added only for nets
  that the routed antenna check finds, with every other cell locked, because
  the diode legalization of the old stage moved 10 cells that kept their
  wires.
- The stage fails (FLW-0934, FLW-0936) when the incremental route stops,
  leaves a router violation or leaves a net without wires. A full reroute
  runs only with ``ECO_FULL_REROUTE=1`` and prints FLW-0933 saying so.
- After the route the result is extracted with OpenRCX and the kit's rules,
  as in the flow's final report, and the worst setup and hold slack at slow
  and fast are printed next to the estimate from before the route. The
  fourth sign-off run showed that ``extract_parasitics`` drops the router's
  patches, so the database is now written before the extraction and the
  stage makes one pass.
- The resizer gets placement estimates under the sign-off extraction, so
  that it no longer times new nets by wire-load models (EST-0027).

Results
-------

The route figures come from the new touched-net rule and the incremental
route, run on the repaired database of the copy. The timing figures use the
flow's SDC.

.. list-table::
   :header-rows: 1

   * - figure
     - third sign-off run
     - copy, incremental route
   * - nets rerouted
     - 3,120, then all 56,464
     - 703
   * - DRT-1231 pins
     - 11
     - 0
   * - router violations after iterations 0, 1, 2, 3, 4
     - stopped in iteration 0, full reroute ended at 0
     - 2,784, 663, 588, 1, 0
   * - detailed route time
     - about 95 min at 8 threads
     - 41.7 min at 4 threads (pin access 7.7, iteration 0 13.6, iteration 1 14.6)
   * - antenna nets after the route
     - 0 (after two diode rounds)
     - 5 (no diode round run)
   * - slow setup slack, estimate before the route (ns)
     - 0.025 (wire-load models for new nets)
     - -0.253 (sign-off extraction and placement estimates)
   * - slow setup slack, extracted after the route (ns)
     - -1.620 (sign-off extraction)
     - 0.295 (OpenRCX)
   * - slow hold slack, extracted after the route (ns)
     - 0.075 (sign-off extraction)
     - 0.108 (OpenRCX)
   * - fast setup and hold slack, extracted after the route (ns)
     - 3.254 and 0.018 (sign-off extraction)
     - 3.240 and 0.029 (OpenRCX)

On the routed database of the base variant in the functional mode, OpenRCX
gives -1.240 ns of slow setup slack where the sign-off extraction gives
-2.010 ns. The extracted figure of the stage is therefore 0.77 ns optimistic
at slow, and a positive OpenRCX slack does not mean a passing sign-off.

Open items
----------

- The new ``flow/eco.tcl`` has not been run end to end. The figures above
  come from the same commands run in steps on the copy (repair, touched nets
  and route, then extraction in a separate session). The diode round, the
  second repair pass, the fill and the failure checks FLW-0934 and FLW-0936
  have not been exercised, and no negative case exists for them yet.
- The stage misses the 25 min target. The detailed route alone took 41.7 min
  at 4 threads, because every iteration sweeps the whole die even when only
  703 nets are open. The global router does not count the wires of kept nets
  (0.58% demand), so the guides of the touched nets run into them and
  iteration 0 ends with 2,784 violations. ``read_guides`` with
  ``global_route -start_incremental`` rerouted 0 nets on the copy and did not
  help.
- Laying OpenRCX values over the sign-off extraction for the rerouted nets
  alone does not work, because ``read_spef`` replaces every net of a corner
  (57,607 drivers were left unannotated). The stage therefore times its
  result on OpenRCX for all nets.
- Reading the functional SDC over the flow's SDC in the same session gave
  exactly the flow-SDC figures, so that report was dropped. The
  functional-mode slack of the result is left to the sign-off run.
- ``write_spef -nets`` stopped on signal 11 with the 703 net names.

Electrical repair, sizing-only setup repair and the second pass (be6842b)
-------------------------------------------------------------------------

The trace of the fourth run's electrical misses on the routed database of
776b54d (the same layout, rebuilt in a trial at 6 threads, which gave the
same ECO figures to the last digit: 23 cells, 54 nets, -0.246 ns before and
+0.276 ns extracted after) found the ECO itself at fault. Its design repair
timed the nets that it made by wire-load models::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 21 slew violations.
    [INFO RSZ-0038] Inserted 13 buffers in 24 nets.

so ``u_scan0``'s ``A_BIST_ADDR[1]`` was driven by a new ``sg13g2_buf_1``
(``wire26450``) placed beside the wall buffer, 528 um from the macro pin,
routed 538 um on Metal2 to Metal5, 1.08 ns of slew at slow against 0.595.
The routed base variant had a ``sg13g2_buf_2`` there, over 590 um.

Changes to ``flow/eco.tcl``:

- Before the design repair, every driver of a slew or capacitance violator
  on the sign-off extraction (pad cells left out) takes the strongest drive
  of its own function. That keeps the extracted wire, so the timing of the
  result is the sign-off extraction's. An SRAM output, a hold delay cell
  (which has one drive only) or a cell already at its strongest drive gets a
  ``sg13g2_buf_8`` beside its pin that takes over the old net. On the 776b54d
  database: 22 drivers, 12 resized, 10 buffered (9 of them hold delay cells
  on ``A_DIN`` pins of ``u_scan0`` and ``u_scan1``), and no violator left in
  the report that follows (``eco_electrical_after_1.txt``). The design repair
  then found only 2 fanout violations.
- The setup repair sizes and swaps pins only (``-skip_buffering
  -skip_gate_cloning -skip_buffer_removal``), with a free footprint and a
  0.05 ns margin, for the same reason: a resized cell keeps its extracted
  wires, a new buffer would be timed by wire-load models.
- ``flow/eco_check.tcl`` times the eco variant on the sign-off extraction of
  itself (``signoff run -D variant=eco --only parasitics``) with the ECO's
  corners and SDC. On the fourth run's eco variant it gives what the sign-off
  gave: slow setup -0.058 ns, 11 slew violators and one capacitance violator
  (``u_scan1`` ``A_DOUT[53]``). ``make eco`` runs it after pass 1 and, on a
  miss, makes pass 2 on the result with that extraction, then checks again
  for the record (``eco_check_1.txt``, ``eco_check_2.txt``).

This closes the gap between the stage's estimate and the sign-off extraction
for everything that the stage does not reroute, and measures what is left.

In the fifth sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~

On the routed base variant of the fifth run (8 threads), from the stage's
logs (``eco.log``, ``eco_2.log``, ``eco_check_1.log``, ``eco_check_2.log``)::

    before  the  ECO:  slow setup -0.120  slow hold -0.066  fast setup 3.235  fast hold -0.054
    [INFO FLW-0937] electrical repair: 4 drivers of violators, 0 resized to their strongest drive, 4 with a sg13g2_buf_8 beside them
    pass  1,  estimate  before  routing:  slow setup 0.061  slow hold 0.070  fast setup 3.235  fast hold 0.031
    [INFO FLW-0932] pass 1: 38 cells new, moved or resized
    [INFO FLW-0931] pass 1: 81 nets rerouted
    [INFO FLW-0935] pass 1: 0 router violations, 0 unrouted nets
    pass  1,  extracted  after  routing:  slow setup 0.117  slow hold 0.055  fast setup 3.218  fast hold 0.033
    ECO CHECK MISS: slow setup -0.083 ns, 1 capacitance violators, 1 fanout violators
    before  the  ECO:  slow setup -0.083  slow hold 0.076  fast setup 3.235  fast hold 0.031
    [INFO FLW-0937] electrical repair: 1 drivers of violators, 1 resized to their strongest drive, 0 with a sg13g2_buf_8 beside them
    pass  2,  estimate  before  routing:  slow setup 0.052  slow hold 0.076  fast setup 3.235  fast hold 0.031
    [INFO FLW-0932] pass 2: 5 cells new, moved or resized
    [INFO FLW-0931] pass 2: 18 nets rerouted
    [INFO FLW-0935] pass 2: 0 router violations, 0 unrouted nets
    pass  2,  extracted  after  routing:  slow setup 0.146  slow hold 0.054  fast setup 3.217  fast hold 0.033
    ECO CHECK MISS: slow setup -0.182 ns

Hold and the electrical limits are met on the sign-off extraction after
pass 1 and stay met. Setup is not: each pass's estimate before routing was
0.14 to 0.23 ns better than the sign-off extraction of its result, and
OpenRCX 0.20 to 0.33 ns better, so the rerouted nets come out slower than
both estimate them. Pass 2 made the worst path worse (-0.083 to -0.182 ns);
it is the path of ``runs/closure.rst`` (Setup), which crosses the wall of
rows B and C twice through a ``sg13g2_o21ai_1``, a cell with one drive
only. The whole stage took 70 minutes on 8 threads, against the 25 it aims
at. A further pass is not the fix: the path needs a register at the density
unit's edge, or its cone kept on one side of the wall.

Drive buffers (47803e5), trial after release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sizing-only repair cannot mend a stage whose cell has one drive. The
new step takes the worst path to each failing endpoint at slow and gives
every driver whose load sees more than 0.6 ns of slew its strongest drive,
or, with none stronger, a ``sg13g2_buf_8`` beside its pin that keeps the old
net. As a trial, ``flow/eco.tcl`` of 47803e5 was run once more (pass 3, 6
threads) on the fifth run's eco variant with that variant's sign-off
extraction, outside ``make eco``::

    before  the  ECO:  slow setup -0.182  slow hold 0.075  fast setup 3.234  fast hold 0.031
    [INFO FLW-0938] drive buffers: 3 failing paths, 2 drivers of slow loads, 0 resized to their strongest drive, 2 with a sg13g2_buf_8 beside them
    after  the  drive  buffers:  slow setup -0.052  slow hold 0.075  fast setup 3.234  fast hold 0.031
    pass  3,  estimate  before  routing:  slow setup 0.078  slow hold 0.075  fast setup 3.234  fast hold 0.031
    [INFO FLW-0932] pass 3: 5 cells new, moved or resized
    [INFO FLW-0931] pass 3: 13 nets rerouted
    [INFO FLW-0935] pass 3: 0 router violations, 0 unrouted nets
    pass  3,  extracted  after  routing:  slow setup 0.205  slow hold 0.055  fast setup 3.218  fast hold 0.033

``flow/eco_check.tcl`` on the sign-off extraction of the result (``signoff
run -D variant=eco3trial --only parasitics``)::

    slow setup 0.020 ns
    slow hold 0.076 ns
    fast setup 3.235 ns
    fast hold 0.031 ns
    slew violators 0, capacitance violators 0, fanout violators 0 (pad cells left out)
    ECO CHECK CLEAN

The same check had matched the sign-off's setup figure to the picosecond on
the fourth run's and the fifth run's eco variants. The step is in the ECO
stage from 47803e5 on, before the sizing; a whole ``make signoff`` with it has
not been run.

The result then went through the fill, the GDS and the seal ring as the
flow makes them (``do-6_report do-gds`` and ``make gds-finish`` for the
variant ``eco3trial``) and a whole ``signoff run -D variant=eco3trial`` (12
jobs, 29 min, no ``--record``)::

    PASS  electrical   37 of 37 items passed, 136 s
    FAIL  slack        84 of 85 items passed, 150 s
            fail pending/setup/*: nothing fails under the pending row ruffe_c2c:slack:setup/*: remove the row
    PASS  gatesim      24 of 24 items passed, 356 s
    OPEN  routing      5 of 6 items passed, 927 s
    PASS  lvs          24 of 24 items passed, 1340 s
    PASS  drc          3 of 3 items passed, 1418 s
    FAIL  record       19 of 20 items passed, 0 s
            fail setup_slack_ns: 0.020078, recorded as -0.18161 (within 0.167)
    SIGNOFF FAIL ruffe_c2c (not signed off): 27 passed; failed: slack, record; open: routing; not applicable: frozen, rebuilt, levels, faults

Every timing item passes (setup +0.020 ns, hold +0.031 ns); the slack check
fails only on the release's setup row, which had nothing under it, and the
record check on the release's recorded setup figure. This layout was made by
hand from the release's eco variant, so it is a trial and not a release:
the next ``make signoff`` from a clean checkout, with the drive buffers in
its ECO stage, decides.

Loop, pick and antenna rounds (b32f92b, bcd15da, fba3ff9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` now runs up to ``ECO_MAX_PASSES`` (3) passes, each from the
result and sign-off extraction of the one before, and stops at the first
whose check reads ``ECO CHECK CLEAN``. Each pass keeps its database in
``eco_pass<N>``, and ``flow/eco_pick.py`` picks the first clean pass, or
else the one with the fewest hold misses, electrical and antenna
violators, then the best worst setup slack, a tie going to the later pass;
it refuses a missing file or a line that it cannot parse (cases in
``tests/cases/eco_pick``, run by ``make eco-pick-cases`` in the landing
checks). A pass that fails is made once more with ``ECO_SKIP_PIN_SWAP = 1``;
one that fails twice is left out and named in ``eco_pick.txt``.

In the sixth sign-off run (7fdc346, 8 threads, 4,016 s for the stage):

.. list-table::
   :header-rows: 1

   * - pass
     - cells
     - nets rerouted
     - OpenRCX setup at slow (ns)
     - sign-off extraction check
   * - 1
     - 38
     - 76
     - +0.139
     - setup -0.063 ns, 1 slew and 1 capacitance violator
   * - 2
     - 4
     - 12
     - +0.164
     - setup -0.036 ns
   * - 3
     - stopped on signal 11 in the pin swap
     -
     -
     -

Both passes ended their routed antenna check with nets left (2, then 1)
after one repair round, which the sign-off's antenna check then failed. From
fba3ff9 repair and route repeat up to four rounds, and ``eco_check.tcl``
counts what is left as a miss (``runs/closure.rst``). The retry without pin
swaps (bcd15da) and the antenna rounds have not yet been run through a whole
``make signoff``.

In the seventh sign-off run (e9b19e3, 8 threads, 6,797 s for the stage),
before the ECO the sign-off extraction read setup +0.064 ns at slow, hold
-0.050 ns at slow and -0.007 ns at fast, and three electrical violators:

.. list-table::
   :header-rows: 1

   * - pass
     - cells
     - nets rerouted
     - antenna rounds (diodes)
     - OpenRCX setup at slow (ns)
     - sign-off extraction check
   * - 1
     - 33
     - 63
     - 2 (5, 1)
     - +0.204
     - setup -0.226 ns, 1 capacitance and 2 fanout violators
   * - 2
     - 6
     - 9
     - 1 (3)
     - +0.244
     - 1 capacitance and 1 fanout violator (setup +0.063 ns)
   * - 3
     - 2
     - 3
     - 1 (4)
     - +0.244
     - 1 capacitance and 1 fanout violator (setup +0.063 ns)

No pass stopped, and each pass's antenna rounds ended with no violation.
The violators after each pass were the fanout buffer that the pass's
``repair_design`` had made, loaded with the diodes of its own antenna round
(``runs/closure.rst``). The pick was pass 3 (fewest faults, a tie going to
the later pass); the sign-off's electrical check passed on it (37 of 37).

The eighth sign-off run (b04085f, 8 threads) repeated these three passes
exactly, with the same cells, nets, antenna rounds and checks, in 7,601 s.
The same two violators were left by the stage's own check, which counts
diode pins as loads, and the sign-off's electrical check passed (37 of 37).

Release 1.3: clock pin slew and diode loads
-------------------------------------------

With the release 1.3 tree (sg13g2_buf_2 leaves), the ninth sign-off run's
ECO stage met timing after its first pass but left 132 register clock pins
over the sign-off limit of 150 ps at typical, which its check did not read,
and ran passes 2 and 3 only because its check counted antenna diodes as
fanout loads (four clock trunk nets of 5 or 6 loads with 9 to 20 diodes,
and one signal net). Commit 4dae6d7 adds ``flow/clock_slew.tcl``: the
repair upsizes the drivers of clock pins over 120 ps at typical on the
sign-off extraction (one size step up to 1.6 times that aim, two up to 3
times), and the check counts clock pins over 150 ps and leaves out fanout
violators with at most 8 loads besides diodes. On the ninth run's result
the check read 134 pins over the limit and failed; in the release run the
first pass upsized 74 drivers, the second read clean, and the stage took
5,129 s against 4,901 (ninth run) and 7,601 (eighth run).

Trial: diodes for the strict antenna deck's markers
---------------------------------------------------

The strict antenna deck (``make check-antenna-strict``) left 20 markers
on the release 1.3 layout, Ant.b on Metal3 to TopMetal2 at cumulative
ratios of 201.0 and 200.3 against 200. They are two gate pins, each
marked twice (its two gate polygons): ``_43456_/A2`` (sg13g2_a22oi_1, net
``u_core.back_ref[66]``, Metal3 ratio 195.2) and
``u_core.u_mac_array.pixel_zone[2]$_DFF_P_/D`` (net ``wallbuf_169_net``,
Metal3 ratio 198.7). OpenROAD's ``check_antennas -net -verbose`` reads the
first at a cumulative Metal3 ratio of 199.6 against 200 and passes it, and
``repair_antennas -ratio_margin 5`` on the routed database found no
violation, so the ECO stage's antenna rounds never see these pins.

``flow/trials/strict_diodes.tcl`` (not part of the flow) puts one
sg13g2_antennanp beside each listed pin, legalizes it with every other
cell locked, routes the two nets again (the detailed router still walks
the whole chip: 464, 457 and 457 violations in its first three iterations, 1 in the
fourth, 0 in the fifth, about 35 minutes on 4 threads), fills and writes
the eco variant's database. It was run on a copy of the release 1.3 run's
build (eco variant, ECO pass 2), followed by ``make -f flow/flow.mk
eco-finish`` (report, GDS, fill and seal ring, 8 minutes), the strict deck
(22 minutes) and ``signoff run --only
slack,electrical,clocks,antenna,drc,lvs,power,goals,routing`` with its own
``--out`` (48 minutes on 3 threads):

- strict antenna deck: 0 markers (was 20);
- slack 84 of 84, setup +0.057 ns (was +0.056), hold +0.033 ns (same);
- electrical 37 of 37, clocks 32 of 32 (clock slew 119.6 ps), power 5 of 5
  (39.068 mW, clock network 10.196 mW), antenna, DRC (3 of 3) and LVS
  (24 of 24) pass; routing open only on the ``tool:`` top_layer row;
- goals: the two power goals pass; the throughput and outline goals had no
  figure, since ``--only`` left out the bench and size checks.

Antenna margin in the ECO stage
-------------------------------

OpenROAD's ``check_antennas -verbose`` over the whole release 1.3 layout
(7 s, a 156 MB report) gives every gate pin's ratios: the two marked pins
stand at 0.998 and 0.997 of their limit, the next at 0.995, 0.992, 0.984
and 0.974, and no other pin above 0.964. Both marked pins lie within 0.7%
of the deck's own ratio. So ``flow/eco.tcl`` now takes, after each pass's
antenna rounds, every gate pin within ``ECO_STRICT_ANTENNA_MARGIN`` (3%
unless set) of the limit that ``check_antennas`` applies, puts an
sg13g2_antennanp beside it (the trial's placement and legalization, every
other cell locked), routes those nets again, and reads the ratios once
more. A pin whose net has a diode gets a far higher limit (52,956 for the
first pin's Metal3 after the trial) and is not taken again.

``make -f flow/flow.mk eco`` with this stage on a copy of the release 1.3
run's build (its routed base variant, 4 threads, 140 minutes):

- pass 1: 6 pins within 3% (the two marked ones and the next four), 6
  diodes, 0 pins within 3% after the route (highest 0.964), 0 antenna
  violations, 0 router violations; its check read fast hold -0.020 ns and
  one capacitance violator (the release run's pass 1: -0.018 ns and one);
- pass 2: 0 pins within 3%, check clean, picked;
- the strict deck on pass 1's GDS and on the picked result's GDS: 0
  markers each;
- ``signoff run --only slack,electrical,clocks,antenna,drc,lvs,power,routing``
  on the picked result (8 threads, 27 minutes): slack 84 of 84 (setup
  +0.056 ns, hold +0.033 ns), electrical 37 of 37, clocks 32 of 32 (clock
  slew 119.6 ps), power 5 of 5 (39.068 mW, clock network 10.196 mW),
  antenna, DRC 3 of 3 and LVS 24 of 24 pass; routing is open only on the
  ``tool:`` top_layer row (SIGNOFF PARTIAL, as ``--only`` gives).

The stage is in the flow since the commit that adds this section, but no
whole ``make signoff`` has run it yet: release 1.3's layout has no such
diodes, and its checklist's antenna row stays not met.
