Sign-off runs
=============

Fourteenth sign-off run (release 1.4.1, one commit)
---------------------------------------------------

One ``make signoff`` (NUM_CORES=8) in a fresh clone of b242c7f with no tags,
an empty build folder and an empty HOME, 03:12 to 06:45 UTC (3 h 33 min),
beside placement and global-route trials of the compact derivative at 6
threads. The clone was not moved while it ran. Without ``--record``, the
sign-off command's record check compared the run with ``runs/signoff.csv``
of the thirteenth run::

    PASS  layout  (5143 s)
    PASS  eco  (4999 s)
    PASS  base_match  (1 s)
    PASS  rev2_layout  (1011 s)
    PASS  rev2_match  (0 s)
    PASS  signoff_run  (1530 s)
    PASS  gate_scan_reset  (122 s)
    PASS  gate_negative  (125 s)
    PASS  gate_bist_faults  (92 s)
    PASS  gate_bist_negative  (73 s)
    PASS  layout_checks  (1167 s)
    PASS  layout_negative  (162 s)
    PASS  new_paths  (1 s)
    PASS  handoff  (107 s)
    PASS  handoff_negative  (5 s)
    PASS  pinout  (2 s)
    PASS  pinout_negative  (5 s)
    PASS  checklist  (0 s)

    18 passed, 0 failed

``base_match`` found the base's routed and final DEFs equal to release
1.3.1's, and ``rev2_match`` (``md5sum -c eco/rev2/release.md5``) found
revision 2's final DEF equal to release 1.4's
(ea5baea950e0f02c4d68ba2523e2724b). The verdict::

    PASS  frozen       15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          24 of 24 items passed
    OPEN  routing      5 of 6 items passed
            fail top_layer: 68 nets above Metal5: ... [open: tool: ...]
    PASS  goals        5 of 5 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF OPEN ruffe_c2c (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, faults

Every figure equals the thirteenth run's: power 39.071 mW, setup +0.056 ns
(0.056111), hold +0.006 ns (0.005509), 96,864 timed endpoints. Own checks:
scan chains 2191/2191/2195/2197, reset-X pass, 12 of 12 BIST fault runs,
utilization 49.8%, decap 60.4%, spares 2.88% left within 193.0 um, link
clock insertion 0.86 to 1.52 ns at slow, the strict antenna deck pass. The
hand-off is the corrected one: each mode's SDC is written in pF with
``set_units -time ns -capacitance pF`` after a statement-by-statement
comparison with the effective SDC (``SDC UNITS PASS``, 26 loads from fF to
pF in each mode), and the read-back found the specification's clock
periods, 26 output loads of 5000 fF and the budgets of ``link_data[0]``,
``link_pause``, ``ofs_data[0]``, ``spi_mosi`` and ``spi_miso`` in all four
modes (``HANDOFF PASS: 14 views, 0 faults``). The hand-off negative cases
caught all four, among them the effective SDC as it stands::

    caught sdc_in_fF: FAIL SDC, mode func ruffe_c2c_func.sdc: load on bist_done read as 5e+06 fF, the specification's is 5000 fF

The checklist gave 30 of 30 rows met (``doc/checklist.rst``).

Thirteenth sign-off run (release 1.4, revision 2 as a metal-only ECO)
---------------------------------------------------------------------

One ``make signoff SIGNOFF_ARGS=--record`` (NUM_CORES=8) in a fresh clone
with no tags, an empty build folder and an empty HOME, 22:41 to 02:34 UTC
(3 h 53 min), beside trials at 4 to 8 threads. The clone began at 3fb28a1
and was fast-forwarded to 0ccc425 during the base's layout and ECO steps;
``git diff 3fb28a1 0ccc425`` touches only eco/rev2 and documents, so every
revision 2 step and the sign-off run ran at 0ccc425::

    PASS  layout  (5364 s)
    PASS  eco  (5640 s)
    PASS  base_match  (1 s)
    PASS  rev2_layout  (1055 s)
    PASS  signoff_run  (1818 s)
    PASS  gate_scan_reset  (124 s)
    PASS  gate_negative  (151 s)
    PASS  gate_bist_faults  (87 s)
    PASS  gate_bist_negative  (68 s)
    PASS  layout_checks  (1304 s)
    PASS  layout_negative  (163 s)
    PASS  new_paths  (0 s)
    PASS  handoff  (102 s)
    PASS  handoff_negative  (1 s)
    PASS  pinout  (2 s)
    PASS  pinout_negative  (7 s)
    FAIL  checklist  (0 s)
          FAULT the sign-off report does not list build/flow/results/ihp-sg13g2/ruffe_c2c/eco/6_final_filled.gds among its inputs
          FAULT the layout checks read .../rev2/6_final.odb, not the eco variant of this build
          MISSING memory BIST on the final netlist (signoff run, gatesim (bench run mbist))

    16 passed, 1 failed

``base_match`` is ``md5sum -c eco/rev2/base.md5``: the rebuilt base's
routed DEF (886e45071c61227f0ffa294329812e7a) and the ECO stage's final
DEF (78a6b7759936d60fd90e1b4c907cab1b) equal release 1.3.1's. The
revision 2 layout (``make rev2-layout``) wired 81 spares, routed 242 nets
in 2 passes (the region check after pass 1 sent 9 nets of 5 Metal2 pairs
on, the one after pass 2 found none) and released 10 held nets; its final
DEF equals the twelfth trial's (ea5baea950e0f02c4d68ba2523e2724b). The
checklist script read only the eco variant and a bench run named
``mbist``; after the fix (91e39cc, ``--variant``), ``make checklist
HANDOFF_VARIANT=rev2`` on the run's build gave 30 of 30 rows met. The
sign-off command's verdict on ``eco/rev2/signoff/ruffe_c2c.toml``::

    PASS  frozen       15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        84 of 84 items passed
    OPEN  routing      5 of 6 items passed
            fail top_layer: 68 nets above Metal5: ... [open: tool: ...]
    PASS  drc          3 of 3 items passed
    PASS  lvs          24 of 24 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF OPEN ruffe_c2c (not signed off): 28 passed; open: routing; not applicable: lock, rebuilt, levels, faults, record

Power 39.071 mW (clock network 10.204 mW), setup +0.056 ns (0.056111),
hold +0.006 ns (0.005509, fast, the new scan link into
``spare_092_flop/SCD``), 96,864 timed endpoints, 13,620 excepted (40 more
than release 1.3.1: the ten new scan flops), ``runs/signoff.csv``
recorded. The frozen check: cells_added, cells_removed, cells_resized and
cells_moved 0, nets_rerouted 234. Own checks, from the patched copy: scan
chains 2191/2191/2195/2197 (0.27%), reset-X pass, 12 of 12 BIST fault
runs, utilization 49.8%, 81 spares used and 2.88% left within 193.0 um,
link clock insertion 0.86 to 1.52 ns at slow, the strict antenna deck 0
markers, and every negative case caught (among them a record that names a
free spare as used). ``runs/rev2_record.rst`` is this run's ECO record.

Twelfth sign-off run (release 1.3.1, uninterrupted)
----------------------------------------------------

One ``make signoff SIGNOFF_ARGS=--record`` (NUM_CORES=8) in a fresh clone
of e415ab5 with an empty build folder and an empty HOME, 16:11 to 19:37 UTC
(3 h 26 min), beside trials at 4 threads::

    PASS  layout  (5532 s)
    PASS  eco  (4843 s)
    sign-off and own checks read the eco variant
    PASS  signoff_run  (1624 s)
    PASS  gate_scan_reset  (123 s)
    PASS  gate_negative  (120 s)
    PASS  gate_bist_faults  (86 s)
    PASS  gate_bist_negative  (64 s)
    PASS  layout_checks  (1161 s)
    PASS  layout_negative  (154 s)
    PASS  handoff  (94 s)
    PASS  handoff_negative  (1 s)
    PASS  pinout  (2 s)
    PASS  pinout_negative  (5 s)
    PASS  checklist  (1 s)

    14 passed, 0 failed

e415ab5 differs from the tag ``v1.3`` in the ECO stage's antenna step
(8b114d2), scripts under flow/trials and documents. The routed DEF of the
base variant has the same checksum as the eleventh run's
(886e45071c61227f0ffa294329812e7a). The ECO stage placed six diodes beside
the gate pins within 3% of their antenna limit in pass 1 (the highest ratio
then fell from 0.998 to 0.964 of the limit), left fast hold at -0.020 ns and
one capacitance violator, and pass 2 read clean. Its routed DEF
(78a6b7759936d60fd90e1b4c907cab1b) equals that of the antenna trial's
``make eco`` on a copy of the release 1.3 layout at 4 threads. The sign-off
command's verdict::

    PASS  electrical   37 of 37 items passed, 478 s
    PASS  slack        84 of 84 items passed, 503 s
    PASS  power        5 of 5 items passed, 533 s
    PASS  clocks       32 of 32 items passed, 590 s
    OPEN  routing      5 of 6 items passed, 833 s
            fail top_layer: 68 nets above Metal5: ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1571 s
    PASS  lvs          24 of 24 items passed, 1618 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN ruffe_c2c (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Power 39.068 mW, setup +0.056 ns (0.056124), hold +0.033 ns (0.032839),
29.999 Mpixel/s, 96,734 timed endpoints; against release 1.3 the setup
slack moved by -0.2 ps, hold by +0.015 ps and the cell area by 33 um2
(``runs/signoff.csv``, recorded). The strict antenna deck read 0 markers
on the filled GDS (20 in release 1.3). Own checks: utilization 49.8%, decap
60.4%, spares 3.06% within 140.2 um, 1,582 tie cells (at most 8 loads,
farthest 47.9 um), link clock insertion 0.86 to 1.52 ns at slow, 12 of 12
BIST fault runs. ``doc/checklist.rst`` is this run's, with 30 of 30 rows
met; the pinout and the four pictures in ``doc/images`` came out byte for
byte the same as the eleventh run's.

Eleventh sign-off run (release 1.3, uninterrupted)
---------------------------------------------------

One ``make signoff SIGNOFF_ARGS=--record`` (NUM_CORES=8) in a fresh clone
of 3bf9f8a with an empty build folder and an empty HOME, 10:52 to 14:12 UTC
(3 h 20 min), nothing else running beside it but trials at 4 threads::

    PASS  layout  (6185 s)
    PASS  eco  (4357 s)
    sign-off and own checks read the eco variant
    PASS  signoff_run  (1328 s)
    PASS  gate_scan_reset  (132 s)
    PASS  gate_negative  (138 s)
    PASS  gate_bist_faults  (88 s)
    PASS  gate_bist_negative  (63 s)
    PASS  layout_checks  (1165 s)
    PASS  layout_negative  (167 s)
    PASS  handoff  (105 s)
    PASS  handoff_negative  (1 s)
    PASS  pinout  (2 s)
    PASS  pinout_negative  (7 s)
    PASS  checklist  (0 s)

    14 passed, 0 failed

3bf9f8a has the build inputs of 3aaf3b8 (tag ``v1.3``); the commits between
change documents and the wording of the top_layer pending row. The routed
DEF of the base variant has the same checksum as the first release 1.3
run's (below), and the ECO stage went the same way: pass 1 upsized 74 clock
drivers and left fast hold at -0.018 ns and one capacitance violator, pass
2 read clean. The sign-off command's verdict::

    PASS  electrical   37 of 37 items passed, 320 s
    PASS  slack        84 of 84 items passed, 323 s
    PASS  clocks       32 of 32 items passed, 581 s
    PASS  power        5 of 5 items passed, 616 s
    OPEN  routing      5 of 6 items passed, 862 s
            fail top_layer: 68 nets above Metal5: ... [open: tool: ...]
    PASS  lvs          24 of 24 items passed, 1250 s
    PASS  drc          3 of 3 items passed, 1322 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN ruffe_c2c (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Every figure equals the first release 1.3 run's: power 39.068 mW (clock
network 10.195), setup +0.056 ns, hold +0.033 ns, 29.999 Mpixel/s, 96,734
timed endpoints; ``runs/signoff.csv`` as recorded is unchanged, and the
four pictures in ``doc/images`` are byte for byte the same. Own checks:
utilization 49.8%, decap 60.4%, spares 3.06% within 140.2 um, 1,582 tie
cells (at most 8 loads, farthest 47.9 um), link clock insertion 0.86 to
1.52 ns at slow, the strict antenna deck 20 markers (two gate pins at 200.3
and 201.0, under the allowance of 220), 12 of 12 BIST fault runs, 1,842
hold cells. ``doc/checklist.rst`` is this run's (29 of 30 rows met; the
antenna row is the miss); the pinout did not change.

First release 1.3 run (two invocations)
---------------------------------------

Two invocations of ``make signoff SIGNOFF_ARGS=--record`` (NUM_CORES=8) in
one clone. The first, in a fresh clone of 5b9a642 with an empty build folder
(the ninth sign-off run, 04:38 to 08:04 UTC), passed 13 of 14 steps; its
sign-off run ended SIGNOFF FAIL on the clocks check (132 of 8,890 register
clock pins over 150 ps at typical, worst 297 ps) with both power goals met,
setup +0.084 ns and hold +0.010 ns. The clone was then moved to 3aaf3b8,
which changes the ECO stage's scripts (clock pin slew repair and check) and
documents and leaves every input of the layout step as it was, and the
second invocation ran from 08:25 to 10:26 UTC::

    PASS  layout  (144 s)
    PASS  eco  (5129 s)
    sign-off and own checks read the eco variant
    PASS  signoff_run  (1846 s)
    PASS  gate_scan_reset  (272 s)
    PASS  gate_negative  (248 s)
    PASS  gate_bist_faults  (150 s)
    PASS  gate_bist_negative  (90 s)
    PASS  layout_checks  (1700 s)
    PASS  layout_negative  (294 s)
    PASS  handoff  (135 s)
    PASS  handoff_negative  (1 s)
    PASS  pinout  (3 s)
    PASS  pinout_negative  (8 s)
    PASS  checklist  (0 s)

    14 passed, 0 failed

The layout step kept the ninth run's routed database and redid only the
flow checks, the pictures and the GDS finish. The ECO stage's first pass
upsized 74 clock drivers (540 clock pins over 120 ps at typical) and left
fast hold at -0.018 ns and one capacitance violator; the second pass (12
cells) read clean. The sign-off command's verdict::

    PASS  electrical   37 of 37 items passed, 820 s
    PASS  slack        84 of 84 items passed, 821 s
    PASS  power        5 of 5 items passed, 836 s
    OPEN  routing      5 of 6 items passed, 1230 s
            fail top_layer: 68 nets above Metal5: bist_done on TopMetal2 at 672.000 105.000 um, ... [open: tool: ...]
    PASS  clocks       32 of 32 items passed, 1625 s
    PASS  drc          3 of 3 items passed, 1733 s
    PASS  lvs          24 of 24 items passed, 1764 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN ruffe_c2c (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures: power 39.068 mW (clock network 10.195, sequential 20.392,
combinational 5.574, pads 2.294, macros 0.613), setup +0.056 ns and hold
+0.033 ns worst over four modes and three corners, clock pin slew 119.6 ps,
IR drop 0.31% VDD, 29.999 Mpixel/s, die 8,003,241 um2, 96,734 timed
endpoints. Own checks: utilization 49.8%, decap 60.4%, spares 3.06% within
140.2 um, 1,582 tie cells with at most 8 loads and the farthest at 47.9 um,
link clock insertion 0.86 to 1.52 ns at slow, strict antenna deck 20
markers at two gate pins (two polygons each, five layers) at ratios of 200.3 and 201.0 (the help's allowance is
220), 12 of 12 BIST fault runs, scan 2,191 x 4 flops. ``make checklist``
rows are in ``doc/checklist.rst``; the pinout table is unchanged. This is
release 1.3 (tag ``v1.3`` on 3aaf3b8), with the caveat that the layout
step and the later steps ran in two invocations.

Tenth sign-off run
------------------

``make signoff SIGNOFF_ARGS=--record`` (NUM_CORES=6) in a fresh clone of
1037199 (the tree and the MAC lane pipeline gates), 04:43 to 08:26 UTC:
13 of 14 steps passed, the sign-off run ended SIGNOFF FAIL on slack (setup
-1.119 ns, 26 endpoints, ``u_ref_a0`` read registers to the density unit)
and clocks (140 clock pins over 150 ps, and port skew in capture mode,
1.369 ns against 1.2 at ``u_ref_a0``'s BIST fail register), with power
36.43 mW (clock network 9.44 mW). ``runs/power.rst`` has the detail.

Eighth sign-off run
-------------------

``make signoff SIGNOFF_ARGS=--record`` (NUM_CORES=8) was run once, without
interruption, in a fresh clone of b04085f with an empty build folder, from
20:19 to 00:13 UTC (3 h 54 min). It ended with all 14 steps passed::

    PASS  layout  (4425 s)
    PASS  eco  (7601 s)
    sign-off and own checks read the eco variant
    PASS  signoff_run  (1869 s)
    PASS  gate_scan_reset  (144 s)
    PASS  gate_negative  (133 s)
    PASS  gate_bist_faults  (98 s)
    PASS  gate_bist_negative  (71 s)
    PASS  layout_checks  (1459 s)
    PASS  layout_negative  (191 s)
    PASS  handoff  (111 s)
    PASS  handoff_negative  (1 s)
    PASS  pinout  (2 s)
    PASS  pinout_negative  (6 s)
    PASS  checklist  (0 s)

    14 passed, 0 failed

The sign-off command's verdict::

    PASS  electrical   37 of 37 items passed, 268 s
    PASS  slack        84 of 84 items passed, 270 s
    PASS  clocks       32 of 32 items passed, 640 s
    OPEN  routing      5 of 6 items passed, 1013 s
            fail top_layer: 68 nets above Metal5: bist_done on TopMetal2 at 672.000 105.000 um, ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1620 s
    PASS  lvs          24 of 24 items passed, 1862 s
    SIGNOFF OPEN ruffe_c2c (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in this clone, as in every earlier
sign-off run. In the project's workspace the function checks of ``make
check`` run it (2 of 2 items). This is the first
run in which one uninterrupted ``make signoff`` from a clean checkout gives
OPEN with only a ``tool:`` row, so it is release 1.2 (tag ``v1.2`` on
b04085f).

The run repeated the seventh run exactly. Its global route, detailed route
(46 min, 0 violations), the sign-off extraction before the ECO (setup +0.064
ns, hold -0.050 ns at slow and -0.007 ns at fast), the three ECO passes (33,
6 and 2 cells, the same checks after each, pass 3 picked) and every figure of
``runs/signoff.csv`` are the seventh run's: setup +0.063 ns and hold +0.031
ns worst over the four modes and three corners, power 58.63 mW, die
8,003,241 um2, 29.999 Mpixel/s, 96,750 timed endpoints. The own checks read
the same figures too: utilization 52.3%, decap 60.9%, spares 2.97% within
140.2 um, 1,582 tie cells with at most 8 loads and the farthest load at
68.5 um, no signal wire above Metal5, link clock insertion 0.78 to 1.42 ns at
slow, 0 strict antenna markers, 12 of 12 BIST fault runs. ``make checklist``
gave 30 of 30 rows met, and the pinout table is unchanged.

The ECO stage took 7,601 s against the seventh run's 6,797 s, with a CI dry
run and two verification jobs on the other cores for part of it.

The routing check's top_layer row was also run again with ``signoff run
--only routing`` on the seventh run's layout (1,471 s): the same 68 bond pad
pins on TopMetal2, the same ``tool:`` result.

Seventh sign-off run
--------------------

``make signoff SIGNOFF_ARGS=--record`` (NUM_CORES=8) in a fresh clone of
48e3947, invoked four times as the global-route repair was changed
(``runs/closure.rst``):

1. at 48e3947 (14:52 UTC): synthesis to the clock tree, then global route
   stopped on signal 11 in ``remove_buffers`` (the chain removal of fba3ff9).
2. at 7b1cefc (15:25): global route stopped in the same place. The
   invocation's eco step then built the global route again; the clone was
   pulled to e9b19e3 before that build reached its repair, so it ran
   e9b19e3's repair without buffering, and its detailed route followed.
3. at e9b19e3 (15:42): its layout step built the same global route beside
   invocation 2's in the same folder (both ended at WNS -0.55 ns, TNS
   -23.65 ns, 1,098 shared tie cells) and failed on renaming the shared log;
   its eco step started a second detailed route, which was stopped. The
   surviving detailed route (46 min, 0 violations, 0 antenna nets) wrote the
   routed database and failed on the same log rename, so invocation 2 ended
   with every step failed.
4. at e9b19e3 (16:58): redid the fill, final report and GDS of the base
   variant (485 s), the ECO stage (6,797 s), the sign-off run and the own
   checks, the hand-off, the pinout and the checklist.

Synthesis to the clock tree are those of 48e3947, whose inputs e9b19e3
leaves as they were; global route and detailed route are e9b19e3's. The
run is therefore not one uninterrupted invocation from a clean checkout.

The ECO stage ran three passes and picked the third (``runs/eco.rst``). The
sign-off run of invocation 4 ended SIGNOFF FAIL on one item only::

    FAIL  slack        84 of 85 items passed, 345 s
            fail pending/setup/*: nothing fails under the pending row ruffe_c2c:slack:setup/*: remove the row
    SIGNOFF FAIL ruffe_c2c (not signed off): 26 passed; failed: slack; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The setup row was removed (585df0e), the clone pulled to it, and ``signoff
run signoff/ruffe_c2c.toml -j 6 -D variant=eco --record`` run again on the
same layout (32 min), into a folder of its own that then took the place of
the first run's report for ``make checklist``::

    PASS  electrical   37 of 37 items passed, 355 s
    PASS  slack        84 of 84 items passed, 360 s
    PASS  clocks       32 of 32 items passed, 663 s
    OPEN  routing      5 of 6 items passed, 1058 s
            fail top_layer: 68 nets above Metal5: bist_done on TopMetal2 at 672.000 105.000 um, ... [open: tool: ...]
    PASS  gatesim      24 of 24 items passed, 1476 s
    PASS  lvs          24 of 24 items passed, 1850 s
    PASS  mutants      2 of 2 items passed, 1852 s
    PASS  drc          3 of 3 items passed, 1942 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN ruffe_c2c (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures: setup +0.063 ns and hold +0.031 ns worst over the four modes and
three corners, power 58.63 mW, die 8,003,241 um2, 29.999 Mpixel/s, 96,750
timed endpoints. ``runs/signoff.csv`` is this second run's ``--record``.
The only open item is the routing check's top_layer row, a ``tool:`` row
(tried again at signoff 1.6d, same result).

Own checks beside the first sign-off run, on the same layout: 11 of 11
passed. ``check_layout.py``: utilization 52.3%, decap 60.9%, spares 2.97%
within 140.2 um, 1,582 tie cells with at most 8 loads, farthest tie load
68.5 um, no signal wire above Metal5; link clock insertion 0.78 to 1.42 ns
at slow; final floorplan rules (four chains of 2,191 flops); the strict
antenna deck with 0 markers; scan shift and the four-state reset (26
outputs known) on the final netlist; 12 of 12 BIST fault runs with their
negative cases; all layout negative cases caught; ``make handoff`` built
and read back every view; the pinout table and its negative cases passed.
``make checklist`` on the second run's report: 30 of 30 rows met.

Sixth sign-off run
------------------

``make signoff SIGNOFF_ARGS=--record`` (NUM_CORES=8) in a fresh clone of
7fdc346; a first invocation at b66a147 was stopped in detailed routing once
``check_layout.py`` on its global route showed 90 tie cells that drove only
antenna diodes (``runs/closure.rst``), and the clone was laid anew. Changes
against the fifth run: the ECO stage loops up to three passes and
``flow/eco_pick.py`` keeps the first clean or the best pass, drive buffers on
the failing paths, and tie sharing that leaves antenna diodes out of the
groups.

Layout: 5,582 s to the filled GDS of the base variant (detailed route with
its antenna round about 75 min), no overflow, no router violation. ECO stage
4,016 s: pass 1 38 cells and 76 nets, pass 2 4 cells and 12 nets, 0 router
violations in both; pass 3 stopped on signal 11 in the resizer's pin swap
and was left out. The pick::

    pass 2: ECO CHECK MISS: slow setup -0.036 ns; pass 3 failed and was left out

The verdict was SIGNOFF FAIL, 25 checks passed; failed: antenna; open:
slack and routing. ::

    FAIL  antenna      0 of 1 items passed, 171 s
            fail nets: 1 nets break an antenna rule: u_core.u_linebuf.new_ref[9] on Metal2 at hold27959/A (ratio 426.74, at most 200.00)
    OPEN  slack        82 of 84 items passed, 269 s
            fail setup/func/slow_1p08V_125C: -0.035758 ns (at least 0), u_core.u_mac_array.g_lane[2].u_lane.product[1]$_DFF_P_/Q to u_core.u_mac_array.g_lane[2].u_lane.g_phase[0].g_sum.acc[2]$_DFF_P_/D; 2 of 18902 endpoints miss, by 0.06509 ns in all
            fail setup/bist/slow_1p08V_125C: [the same path and figures]
    OPEN  routing      5 of 6 items passed, 978 s
            fail top_layer: 68 nets above Metal5: bist_done on TopMetal2 at 672.000 105.000 um, ... [open: tool: ...]
    SIGNOFF FAIL ruffe_c2c (not signed off): 25 passed; failed: antenna; open: routing, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Both misses have their cause and fix in ``runs/closure.rst``: the ECO's
single antenna round left one net that its own routed check still reported
and that no check of the stage counted, and the worst setup path carried 45
chained rebuffer cells from the global-route repair. Passing among others:
electrical (37, no slew, capacitance or fanout miss at any corner), hold
(+0.032 ns), clocks (32), gatesim (24), drc (3, 0 markers), lvs (24), ir,
power (58.6 mW), goals (die 8,003,241 um2, 29.999 Mpixel/s).

Own checks beside it: 12 passed, ``layout_checks`` failed on the strict
antenna deck alone (12 markers, Ant.b on Metal2 to TopMetal2 at
(1399.34, 2146.03) and (1399.34, 2144.07) um, ratio 430.6, the net above).
``check_layout.py`` passed: utilization 52.3%, decap 60.9%, spares 2.96%
within 140.2 um, 1,582 tie cells with at most 8 loads, farthest tie load
68.5 um; link clock insertion 0.78 to 1.41 ns at slow; final floorplan rules
passed. All ten layout negative cases were caught.

Fifth sign-off run
------------------

``make signoff SIGNOFF_ARGS=--record`` (NUM_CORES=8) in a fresh clone,
invoked three times: at 10df6ca it stopped at global route (GRT-0116 in the
flow's incremental route), at b0e1970 on EST-0104 in the new repair hook, and
the third, at f3b04b8, ran to the end. The clone was pulled to be6842b
during detailed routing (the ECO stage and its check) and to 585a3b4 during
the ECO's second pass (the pending list only), so the ECO stage is
be6842b's and the sign-off, own checks and hand-off are 585a3b4's. Each invocation redid only
the stages whose inputs had changed; synthesis to the clock tree come from
the first, and 585a3b4 leaves their inputs as they were. Changes against the
fourth run: ``enable`` and ``bist_start`` registered at their units (R18),
the bench's offset port monitor waits for the first reset, spare groups firm
in their rows, SRAM wall buffers at ``sg13g2_buf_8``, the global-route repair
with full routes, and the ECO's electrical repair, sizing-only setup repair
and second pass (``runs/closure.rst``, ``runs/eco.rst``).

Layout: global route to the filled GDS of the base variant in 65 min, no
overflow, detailed route with no violation. The base variant read -0.120 ns
at slow in the sign-off extraction. ECO stage, 70 min: pass 1 38 cells and
81 nets, pass 2 5 cells and 18 nets, 0 router violations in both.

The verdict was SIGNOFF OPEN, 26 checks passed; open: slack and routing, both
on the pending list. Not applicable: lock (the clone has no shared lock
beside it; ``--only lock`` in the checkout passes), frozen, rebuilt, levels,
faults, record. ::

    OPEN  slack        82 of 84 items passed, 272 s
            fail setup/func/slow_1p08V_125C: -0.18161 ns (at least 0), u_core.u_linebuf.gap[0]$_DFFE_PN0P_/Q to u_core.u_density.pipe_index[2]$_DFF_PN0_/D; 3 of 18902 endpoints miss, by 0.2811 ns in all
            fail setup/bist/slow_1p08V_125C: -0.18161 ns (at least 0), [the same path]; 3 of 18886 endpoints miss, by 0.2811 ns in all
    OPEN  routing      5 of 6 items passed, 1069 s
            fail top_layer: 68 nets above Metal5: bist_done on TopMetal2 at 672.000 105.000 um, ... [open: tool: ...]
    PASS  electrical   37 of 37 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed, 1922 s
    PASS  lvs          24 of 24 items passed, 1664 s
    SIGNOFF OPEN ruffe_c2c (not signed off): 26 passed; open: routing, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Passing among others: bench (17), gatesim (24, both netlists, four starts
each), coverage, mutants, equiv (8,776 registers), electrical (no slew,
capacitance or fanout miss in any corner), clocks (32, port skew within
0.21 ns), hold (worst +0.031 ns at fast), power (58.6 mW), ir (0.47% VDD,
0.41% VSS), antenna, drc (591 rules and density, 0 markers), lvs (24),
goals (die 8,003,241 um2, 29.999 Mpixel/s).

Own checks beside it: scan chains 2191 x 4 with every bit out, 26 outputs
known after reset, 12 of 12 BIST fault runs and the clean run on the final
netlist with their 5 negative cases caught, link clock insertion 0.78 to
1.39 ns at slow, final floorplan rules, and the strict antenna deck with 0
markers. ``check_layout.py`` failed: 7 loads of shared tie cells
(``tie_hi_452`` and ``tie_hi_453``, reset pins of the link receiver's FIFO)
lie 86 to 116 um from their tie cell against the 80 um bound; decap 60.9%,
spares 2.96% within 140.2 um, utilization 52.3%. Of the layout negative
cases, ``far_spares`` was not caught, because its damage script could not
move the now firm spare cells (ODB-0359); with the damage fixed to free them
first, the case is caught on this layout (``caught far_spares: FAIL
clkfar_125 is 1408.7 um from the nearest spare group``). ``far_tie`` is
caught, but by the layout's own tie miss above rather than by its damage.
``make handoff`` built and read back every view, the pinout table and its
negative cases passed, and ``make checklist`` wrote ``doc/checklist.rst``
(29 of 30 rows met, timing not met).

Fourth sign-off run
-------------------

One uninterrupted ``make signoff SIGNOFF_ARGS=--record`` (NUM_CORES=8) in a
fresh clone of cad149d, pulled to 7fad7b9 while detailed routing ran, so
that the ECO stage and the own checks are those of 7fad7b9. Changes against
the third run: the register block split into a central part and unit
slices, the 2,829 um outline, wall buffers, shared tie cells, scan spare
flops and the incremental ECO stage (``runs/closure.rst``).

Layout (1 h 51 min): global route with no overflow (Metal2 28.1%, Metal3
25.0%) and -0.156 ns after its repair, detailed route with no violation.
The base variant read -0.246 ns at slow in the sign-off extraction, against
-2.291 ns in the third run. ECO stage (48 min): 23 cells changed, 54 nets
rerouted, 0 router violations.

The verdict was SIGNOFF FAIL, 23 checks passed; failed: gatesim (12 of 24,
every run on the final netlist from the first random start), routing (9,565
Min_Area markers that the ECO's extraction left, and the ``tool:`` top_layer
row), drc (two M2.a); open: slack (-0.058 ns, one endpoint) and electrical
(11 SRAM input pins of ``u_scan0`` over slew at slow, one SRAM output at
65.3 fF). Passing among others: bench (17), coverage, mutants, equiv,
crossings, clocks (32, port skew included), power (58.0 mW), ir (0.49%),
antenna, lvs (24), goals (die 8,003,241 um2).

Own checks beside it: scan chains 2190, 2190, 2190, 2191 with every bit out,
26 outputs known after reset, 12 of 12 BIST fault runs and the clean run on
the final netlist, their negative cases caught. ``check_layout.py`` failed
on 20 spare tie loads beyond 80 um (decap 60.8%, spares 2.99% within
141.3 um, utilization 52.1%), so the link clock insertion, final floorplan
and strict antenna checks did not run; 2 of 15 layout negative cases were
not caught. ``make handoff`` built and read back every view, the pinout
table and its negative cases passed, and the checklist script exited
non-zero (one figure read wrongly).

Third sign-off run
------------------

One uninterrupted ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
f0cd5f0 (NUM_CORES=8) built the layout (1 h 53 min), the ECO stage and the
eco variant's GDS with fill and seal ring, then ran the whole ``signoff
run`` on the eco variant and the own checks. Every mode and corner was read.
Changes against the second run: the register block held in a box beside
the gap's channel-2 mouth, design repair 20% inside the slew and capacitance
limits, distant clock sinks grouped within 60 um, and the 35 link port
registers listed under ``[[timing.offset]]``.

Layout: 58.3% utilization; placed timing without a failing path; global
route with no overflow (Metal2 31.0%, Metal3 27.4%) and -0.339 ns after its
repair; detailed route with no violation (1 h 05 min). A trial build of the
same commit gave the same global-route figures, so the flow repeats at 8
threads.

ECO stage::

    before the ECO     wns max -2.291   tns max -149.981   worst slack min -0.049
    after the repair   wns max  0.000   worst slack min 0.033 (its own estimate)
    [INFO FLW-0932] 117 cells changed, 1628 cells beside them
    [WARNING FLW-0933] detailed route stopped (DRT-1231): every signal net is routed again
    [INFO ANT-0002] Found 0 net violations.

The verdict was FAIL only on the pending row for clock slew, with nothing
left under it, which was then removed. Passing: design, size, structure,
antenna, placement, bench (17), equiv, crossings, parasitics, coverage,
corners, grid, macros, exceptions, constrained, sdc, gatesim (24), power
(54.4 mW), mutants, ir, rtl, lvs (23), drc (main and density rules; extra
rules off), goals; clocks passes everything but that row, port skew
included ("35 listed registers are not held to the mean arrival").

Misses, each in ``signoff/pending``:

- setup -1.620 ns at slow in func (5 endpoints, 2.918 ns in all) and bist
  (3), all into ``c2c_regs`` registers: ``lut_addr[0]`` to ``lut_addr[7]``
  -1.620, ``take_d1`` (line buffer) to ``ink_matrix[76]`` -0.675,
  ``cmd_addr[4]`` to ``lut_low[15]`` -0.433;
- slew on 27 pins at slow (``lut_low[15]/D`` 3.723 ns; SRAM ``u_ref_b2``
  ``A_ADDR[8]`` 2.275 ns against 0.595) and capacitance on 23 drivers
  (``pix_scan[4]`` 365 fF against 300);
- routing top_layer, the ``tool:`` row, unchanged at signoff 1.6d.

Why the register block still misses: the box became the hot spot of the
global-route congestion map, and after detailed routing nets inside it ran
2.5 to 4 times their half-perimeter (``_36169_``: 702 um routed for 276 um,
141 fF; ``_68520_``: 1,066 um for 255 um). Capacitance per micron of the
extraction matches the flow's layer values (median 0.179 fF/um at slow over
2,637 nets longer than 200 um), so the gap between the global-route
estimate and the extraction is the detour, not the RC. A trial that moved
the box 460 um east of the gap (global route only, 6 threads, not
committed) took the hot spot with it and read -0.512 ns at global route:
the box needs a lower density, not another place.

Own checks on the eco variant: scan chains 2119, 2119, 2119, 2120 with
every bit out; all 26 outputs known after reset; link insertion 0.785 to
1.468 ns at slow; decap 55.4%; spares 2.26%, worst 141.1 um; all 213
``u_regs`` registers in their box; no signal wire above Metal5; floorplan
rules pass; strict antenna deck on the filled GDS 0 markers; all 12
damaged inputs of the layout checks caught. ``make signoff`` ended with 6
steps passed and one failed, ``signoff_run``, for the FAIL verdict above.

Second sign-off run
-------------------

``make signoff`` in a fresh clone built the layout (3b8975a, resumed at
6635c6d after the spare coverage fix), the ECO stage (fe049a4) and the eco
variant's GDS with fill and seal ring, then ran the whole ``signoff run
--record`` on the eco variant and the own checks. Every mode and corner was
read. Changes against the first run: a 4.80 um gap between macro neighbours,
a link port subtree from the test multiplexer, a hold-only test clock in the
flow's SDC, buffers beside distant clock sinks, and an ECO stage that runs.

Layout: 57.8% utilization, global route with no overflow (Metal2 30.8%,
Metal3 26.8% usage), detailed route with no violation and no antenna
violation (56 minutes). After the tree, 1,280 hold buffers went in for the
functional and test clocks together.

ECO stage::

    before the ECO     wns max -2.504   worst slack min 0.004
    after the repair   wns max -0.267   worst slack min 0.032
    [INFO FLW-0932] 187 cells changed, 1934 cells beside them
    [ERROR DRT-1231] Pin clkbuf_1_1__f_u_core.u_linebuf.u_scan1.local_clk/X does not have access point
    [WARNING FLW-0933] detailed route stopped (DRT-1231): every signal net is routed again
    [INFO ANT-0002] Found 0 net violations.

The verdict was FAIL only on four pending rows with nothing left under them
(``link_pause`` output, hold, M1.b, NW.b1), which were then removed. Passing:
design, size, structure, antenna, bench (17), placement, equiv, coverage,
parasitics, crossings, corners, grid, constrained, exceptions, sdc, gatesim
(24), macros, mutants, power (54.2 mW), rtl, ir, lvs (23), goals; DRC clean on
the main and density rules, with the extra rules left out.

Misses, each in ``signoff/pending``:

- setup -1.045 ns at slow, 16 endpoints, ``cmd_addr[2]`` to ``rd_data[6]``;
- slew on 61 pins (worst 4.233 ns) and capacitance on 67 drivers (worst
  592 fF on ``sticky[5]``) at slow, SRAM ``A_DIN[3]`` 0.573 ns at typical;
- link port skew 1.452 ns at slow: ``link_pause`` register at 0.746 ns, the
  capture registers' mean at 2.197 ns;
- clock slew 165.8 ps on ``spare_045_flop/CLK`` at typical;
- routing top_layer, the ``tool:`` row, unchanged at signoff 1.6d.

Own checks on the eco variant: scan chains 2119, 2119, 2119, 2120 with every
bit out; all 26 outputs known after reset; link insertion 0.79 to 1.32 ns at
slow; decap 55.9%; spares 2.31%, worst 142.7 um; no signal wire above Metal5;
strict antenna deck 0 markers; floorplan rules pass; every damaged input
caught.

First sign-off run
------------------

The first whole ``signoff run`` was made on the routed base variant of the
layout built from commit aa2082c (RTL of 3bee67f): synthesis to detailed
routing with spares, decap and macro diodes, the flow's final report, and the
GDS with seal ring and fill from ``gds_finish.py``. It ran every check in the
four modes func, bist, shift and capture at the slow, typical and fast
corners. The configuration then gained the scan entry under ``[[inserted]]``
and lost a crossing name that the new netlist no longer has, and ``equiv``,
``rtl`` and ``crossings`` were run again with it (all three pass, compared in
the functional mode with ``scan_en`` and ``test_mode`` low). The verdict is OPEN: every
miss stands in ``signoff/pending``.

Routed trial
~~~~~~~~~~~~

A first detailed route of the placed run of 18db136 (46 minutes on 8
threads, no violation left) read -3.90 ns of setup at slow in the sign-off
run, against 0.000 at placement. Its worst nets were routed three to four
times their half-perimeter: a two-pin net of 262 um ran 970 um round the
zone macros. The placer had put 5,063 cells, solver registers among them,
in the south band below row D, and a macro row is a wall for north-south
wires because Metal5 runs horizontally. So rows A and D moved to the core
edges, the freed height went to channel 2 (now 856 um), and timing is
repaired again at global route, where the detours show.

::

    place22411  net22410  pins 8  hpwl 458.7 um  wire 1137.9 um
    _45343_     exp_diff[0]  pins 3  hpwl 425.1 um  wire 1022.7 um
    _45639_     _10478_   pins 2  hpwl 261.9 um  wire 970.4 um

What passed
~~~~~~~~~~~

The figures in ``runs/signoff.csv`` come from a ``--record`` run of the
timing, placement, power, IR, bench, coverage and size checks on the same
layout: setup slack -1.150 ns, hold slack -0.497 ns, 53.7 mW on the workload,
cell area 1.093 mm2 in a core of 3.993 mm2 and a die of 7.415 mm2.

lock, design, bench (17 items), coverage (98.7% lines, 98.2% branches),
mutants (28 of 30, 17 of 20 in control), gatesim (24 items, the bench on the
synthesized and final netlists from three random starts and all ones), size,
structure, crossings, equiv, rtl, placement, macros, grid, antenna, power,
ir, parasitics, corners, sdc, constrained and exceptions.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - worst (ns)
     - endpoints
     - where
   * - func and bist, slow
     - setup
     - -1.150
     - 21
     - SPI read-data multiplexer in ``c2c_regs``
   * - func and bist, slow
     - output setup
     - -0.132
     - 1
     - ``link_pause``
   * - func and bist, fast
     - hold
     - -0.016
     - 6
     - solver operand registers
   * - shift and capture, slow
     - hold
     - -0.497
     - 61
     - ``link_data`` inputs into the link capture registers
   * - shift and capture, fast
     - hold
     - -0.287
     - 33
     - SPI request toggle into its synchronizer, both on ``clk_core``

The read-data multiplexer path crosses from channel 1 to the registers it
reads in channel 2. Its two long nets (372 fF and 281 fF) hang on a
``buf_1`` and a ``nand2_1``, which take 1.8 ns and 3.5 ns at the slow corner.
Repair at global route saw them with global-route parasitics and left them.

``link_pause`` leaves through the 16 mA pad, which takes 3.6 ns into the 5 pF
board load at the slow corner. The tree builder balances its register with
the link FIFO's gated subtrees at about 2 ns, so the flow clocks that register
straight from the test clock multiplexer (0.99 ns). That leaves 0.13 ns
missing, and it puts the register 1.20 ns ahead of the mean of the link port
registers, against 0.5 ns in ``clocks``. The fix is a small tree for all 35
port registers from the multiplexer, which the plan asked for.

In test mode the link registers run on ``clk_core`` through the multiplexer
at the north-west corner, far from the ``clk_core`` pad at mid-east. Their
clock arrives later than in the functional mode, and the flow's constraints
do not time the test configuration, so hold repair never saw these paths.

The SRAM read paths meet setup with 0.552 ns at slow, and the macro inputs
meet hold with 0.011 ns at fast. The offset port meets its window with
7.94 ns of setup and 6.84 ns of hold slack at slow.

Electrical and clocks
~~~~~~~~~~~~~~~~~~~~~

- 60 pins over their slew limit at slow (worst 3.69 ns on a placement buffer)
  and 67 drivers over their capacitance limit (worst 567 fF against 300 fF).
  Four SRAM control pins are over the macro's slew limit at typical (worst
  ``A_WEN`` 0.638 ns against 0.476 ns).
- Clock slew at typical reaches 387 ps on 34 pins, the clock pins of spare
  flops that the tree builder reached with long wires.

Layout
~~~~~~

- DRC on the filled GDS: the front-end, density and five of the six extra
  rule tiles find nothing. The back-end rules find 804 M1.b markers and the
  well rules 8 NW.b1 markers, all on the seams where two SRAM macros abut in
  rows A and B (x = 926.4 and 1920.0 um). The macros' edge Metal1 and n-well
  need a gap between neighbours, which the floorplan script does not leave.
  The bond pads' Pad.fR markers are the kit's and are not counted. The last
  extra-rule tile had not ended after an hour when this was written.
- LVS passes all 22 items.

- The router's checker finds no violation; the top_layer item fails on the
  68 signal bond pads (see below).
- Decap fills 55.6% of the free row area outside hard blockages, 100 spare
  groups are 2.30% of the instances with every cell within 146 um, and the
  utilization is 58.0% (``make check-layout``).
- Link clock insertion at the port registers is 1.02 to 1.97 ns at slow,
  mean 1.92 ns, within 3.5 ns (``make check-clock-insertion``).
- The strict copy of the kit's antenna deck finds 10 markers on the filled
  GDS, all at ratio 202.4 against 200 on two gates at (1853, 1377), which may
  stand (``make check-antenna-strict``, about 45 minutes on a loaded
  machine). The routed trial without macro diodes had 48, up to 225.8.
- Scan shift finds chains of 2119, 2119, 2119 and 2120 flops with every bit
  out, and the four-state reset run finds all 26 outputs known
  (``make gate`` on the final netlist). The damaged inputs of every own check
  are caught (``make check-final-negative``, ``make gate-negative``).

The routing check counts each signal pad's bond pad pin on TopMetal2 as a net
above Metal5. No signal wire is routed above Metal5, which ``check_layout.py``
counts from the database (0 nets) and is shown failing on a TopMetal1 stripe
added to ``rst_n``. That item stands as a ``tool:`` row.

ECO stage
~~~~~~~~~

``make eco`` reads the sign-off extraction of the routed database and repairs
setup and hold with incremental routing. On this database it stops at the
first repair move with RSZ-0074: the global route of ``net18782`` reaches one
of its four pins, the far one being a clock gate's enable in the line
buffer. The final database keeps no global routes, and routing every net
globally again in the ECO session gives the same net the same fault.
Placement-based estimates together with the extraction stop with EST-0104,
and without a global route the resizer crashes in the router's net
callbacks. So no eco variant exists, and the misses above are those of the
routed base variant.
