Revision 2 ECO trials
=====================

Revision 2 (frame check byte, ID 0xC2C2) is made as a metal-only ECO on the
release 1.3.1 layout. The trials below ran on the eco variant of the
antenna trial's ``make eco``, whose routed DEF equals the twelfth sign-off
run's (78a6b7759936d60fd90e1b4c907cab1b), so they are trials on the
release 1.3.1 database itself. None of them is a sign-off run of revision 2.

Function
--------

``make rev2-src`` applies ``eco/rev2/rtl.patch`` and ``bench.patch`` to a
copy of the frozen sources. ``signoff run eco/rev2/signoff/ruffe_c2c.toml
--only lock,design,bench,mutants,coverage`` (-j 3) on 8fd04ad::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 341 s
    PASS  coverage     3 of 3 items passed, 343 s
    PASS  mutants      2 of 2 items passed, 690 s

Mutant 99 (the BIST failure flags cleared every cycle) is now caught by the
run ``mbist,bist_fault``, which holds one read-data bit of one macro model
stuck (``tb/sram_models.sv`` in the patched bench: the kit's core model with
a stuck-bit stage). Survivors 13, 18, 95, 104 and 106 remain, as listed in
``mutants.rst``. The model's self-test passes 25 of 25, and the 9 case
folders match their generator.

The change in spare cells
-------------------------

``eco/rev2/spare_eco.tcl`` on the release 1.3.1 database takes 10 s. It
finds 121 groups and 1,089 free spare cells, and maps
``eco/rev2/gates.tcl``, 72 cells: 11 clusters (eight check bits, the sampled
``frame_check``, CONTROL[3]) and single gates. The check bits' groups lie
136 to 291 um from their port registers; CONTROL[3] 85 um from the
register part.

The equivalence check of the patched netlist, before any routing, against
the synthesis of the revision 2 RTL (``signoff run ... --only
equiv,structure`` with files.odb on the patched database)::

    PASS  structure    7 of 7 items passed, 13 s
    PASS  equiv        6 of 6 items passed, 20 s

The rtl check of the same netlist against the revision 2 RTL failed::

    FAIL  rtl          5 of 6 items passed, 154 s
            fail registers: 25 of 8962 registers' next states differ from the RTL: u_core.u_solver.u_recip.quotient[0], ...
            note: 1 registers of the RTL have no partner: u_core.u_solver.u_recip.divisor[23]

``divisor[23]`` has no reset and is loaded with a constant 1; synthesis
removed it. The rtl check of the base netlist against the frozen RTL passes
(8851 of 8851 registers), but the revision 2 RTL against the base netlist
shows the same unpartnered register, and a ``[[retimed]]`` entry for it
fails because the random runs never move the reciprocal. The cause is not
found; this stays open.

Scan: every new flop joins a chain ahead of a flop on the same clock within
250 um (band_count, ofs_data, smoother state and difference registers and
``rd_data[4]``), 8 to 231 um away.

Routing
-------

Only the nets whose pins changed are to be routed again: 165 of them (the
new nets, the spare tie nets that lost loads, and the existing nets that
gained one, among them ``pad_ofs_strobe`` and ``pad_ofs_data[7:4]``).

.. list-table::
   :header-rows: 1

   * - trial
     - held wires
     - result
   * - the database, every other net special with its wires copied
     - 50,781 nets
     - 17 violations at spare outputs after 8 iterations, about a minute an
       iteration, then DRT-0300 (preferred access point not found)
   * - the same with the stored access points cleared
     - 50,781 nets
     - stopped in the detailed route (log lost to a second process)
   * - the patched DEF in a scratch session, nets within 30 um held
     - 4,251 nets
     - 19 violations, all Metal2 at spare outputs and a scan input
   * - held nets in those violations routed again
     - 4,959 nets
     - 47 violations and DRT-0206 (a pin of a rerouted hold-buffer net not
       reached)
   * - spares with a blocked output left out, patch made again
     - 4,251 nets
     - 19, then 25 violations at the next spares' outputs; not converging
   * - nets within 1 um of a changed pin routed again (117 nets, clock
       nets among them), 100 um held round the rest
     - 17,531 nets
     - 11 violations after 64 iterations (70 minutes), 9 of them between
       two held nets
   * - spares under a clock wire left out (105 cells); signal nets within
       0.5 um of a used spare output routed again (30 nets)
     - 9,410 nets
     - 12 violations after 20 iterations, every one a Metal2 spacing
       (0.04 to 0.2 um boxes) between a routed and a held net; 3 antenna
       violations (``rev2_not_check_state``, ``net23104`` and the net into
       ``wallbuf_92/A``)
   * - the same with antenna jumpers (``repair_antennas -jumper_only``)
       after the global route and after each detailed route
     - 9,410 nets
     - 2 jumpers; the antenna violations stayed at 1 to 2 and each further
       detailed route in the session ended with more violations (24, then
       36); stopped

The base's router ran Metal2 freely over the spare outputs, which had no
net, so a new net finds no via onto many of them while the other wires are
held. Moving the signal nets that lie within 0.5 um of a used spare output
(30 nets) and leaving out the spares under clock wires removed every
violation at a pin. What is left are spacing violations between the
routed nets and held wires, and the kit's deck finds them real (below).

The spliced database of the fifth trial (30,701 um of wire on the 195
routed nets, from the DEF) was read by ``signoff run ... --only
frozen,equiv,structure`` with files.odb on it::

    PASS  structure    7 of 7 items passed, 18 s
    PASS  equiv        6 of 6 items passed, 40 s
    FAIL  frozen       5 of 14 items passed, 64 s

The base_layers, ports, pins, pin_order and outline items passed with 0
changes (cells_added, cells_removed, cells_resized and cells_moved 0,
nets_rerouted 191). The layer items failed, since that run had no except
list: the changes on Metal1 to Metal5 and Via1 to Via4 are on the routed
nets. The configuration's except list is now written by
``eco/rev2/frozen_except.py`` from that route's lists: the patch's nets,
the spare tie nets, 39 base nets that gained or lost a pin, and the 27 of
the 30 nets moved off spare outputs whose wires came back different (the
other three came back on the same wires, and an except name that matches
no change fails the check). With it, on the trial's final database after
the flow's final report, GDS, fill and seal ring::

    PASS  frozen       15 of 15 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 324 s
    PASS  structure    7 of 7 items passed, 16 s
    FAIL  antenna      0 of 1 items passed, 38 s
            fail nets: 3 nets break an antenna rule: net23104 on Metal2 at wallbuf_92/A (ratio 532.18, at most 200.00), rev2_check7_port on Metal4 at u_core.u_offset_tx.ofs_data[7]$_DFFE_PN0P_/D (ratio 204.68, at most 200.00), rev2_not_check_state on Metal3 at spare_114_aoi21/B1 (ratio 281.94, at most 200.00)

So every held wire on Metal1 to Metal5 is unchanged, and so is every cell.
The same database failed the rest of what was run on it (``--only
parasitics,slack,electrical,routing``, 811 s)::

    FAIL  routing: 9 shorts, among them rev2_check0 to u_core.band_count[4] on Via1 and
          rev2_frame_check to u_core.smoother_reply_data[1] on Via1
    FAIL  parasitics: 13 of 50923 loaded nets have no or partial parasitics (net21734, net21841, ...)
    FAIL  electrical: slew at the port select (spare_094_mux2/S 2.827 ns, at most 2.507),
          fanout 17 at spare_103_inv/Y and place20116/X (at most 8)
    FAIL  slack: hold -0.050 ns at fast, u_core.u_smoother.state[594] to spare_113_flop/SCD
          (setup +0.056 ns)

and ``--only frozen,drc,lvs`` on its filled GDS (1,357 s)::

    PASS  frozen       15 of 15 items passed, 117 s
    FAIL  drc          3 of 5 items passed, 1321 s
            fail rule/M2.b: 15 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (2072.64, 1377.39) ...
            fail rule/V1.b: 1 of '5.19. V1.b : Min. Via1 space: 0.22 um' at (2422.56, 2087.93)
    FAIL  lvs          22 of 24 items passed, 1357 s
            fail opens: 13 opens: u_core.u_smoother.difference[24] is in 2 pieces, the smallest with spare_092_flop/SCD ...
            fail shorts: 9 shorts: u_core.u_offset_tx.next_byte[0] with clknet_leaf_43_u_core.u_smoother.ring_clk ...

The M2.b markers stand where the router left its spacing violations
against held wires, so those are real.

The causes found:

- The scan step moved the neighbours' scan input and enable nets onto the
  new flops but did not count them as touched, so they kept their old wires
  (open at the new pins, shorted at the old ones): the 13 partial nets are
  scan enables, and most shorts sit at a scan input. Fixed in
  ``spare_eco.tcl``; the scan step now also takes a neighbour only where
  its enable net stays within a fanout of 8.
- ``shown`` drove 16 pins and ``first_shown`` 9, and ``check_slot`` ran
  from an AOI21 to eight MUX2 selects across 300 um. ``gates.tcl`` now
  gives each check bit its own BUF of ``shown`` (the group's spare), drives
  the port selects from a BUF of ``check_slot``, and loads the sampled
  ``frame_check`` on ``not_first_shown``. The patched netlist passes equiv
  and structure again.
- The hold miss is a scan link of 130 um to a neighbour on another branch;
  not yet mended.

A sixth trial with these fixes (``make rev2-layout``, 8 threads, 20:53 to
21:13) touched 194 nets and moved 38 off spare outputs. Its patched netlist
passed equiv (6 of 6) and structure (7 of 7). The route ended with 24
router violations, all with a routed net, after three rounds of antenna
jumpers, and 3 antenna violations (among them ``rev2_check7_port`` at
``ofs_data[7]/D`` and ``rev2_not_check_state`` at ``spare_114_aoi21/B1``),
on 232 routed nets with 38,271 um of wire. ``finish.tcl`` stopped on the
antennas, so that layout has no GDS and no sign-off run. Each detailed
route after a round of jumpers ended with more violations than the one
before (12, 18, then 24), so the jumper rounds make the route worse.

A picture of that trial (``eco/rev2/picture.py``) showed it on the die; it
is replaced by ``doc/images/rev2_change.png`` from the release 1.4 run,
drawn the same way: the spare cells used (black), the patch's nets (red), the base
nets that gained or lost a pin (blue) and the nets moved off spare outputs
(green), beside the macros (grey). The change sits at the east end of the
die, between the offset sender's groups round the port registers and the
register part's two groups to the north, which the ``frame_check`` net
joins.

A note on the sixth trial: the growing counts (12, 18, 24) were the
router's own totals in one session. A second detailed route in the same
session kept the router's view of the first (the seventh trial's first
try stopped on DRT-0218 for every net released after the first route), so
the route now runs each pass in a session of its own.

Seventh to ninth trials
-----------------------

The route now runs in passes, each an OpenROAD session of its own
(``eco/rev2/route_passes.sh``, at most six): a pass's nets with an antenna
violation and both nets of each router violation go to the next pass, a
held net in such a violation is released and routed again, and the next
pass reads the DEF with the earlier passes' wires spliced in. The scan step
chooses each new flop's neighbour on the base's fast-corner clock arrivals
and scan-input hold slack (specification, section Revision 2). All three
trials ran on the release 1.3.1 database (the antenna trial's eco variant)
at 8 threads for the route.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - route
   * - seventh
     - route in passes, scan neighbours by clock arrival
     - 237 nets in 6 passes, 7 held nets released; 1 Metal2 spacing
       violation left between ``rev2_check1_n`` and
       ``rev2_not_check_state``. The two swapped in every pass: routed
       together, ``rev2_not_check_state`` broke the antenna rule (Metal3,
       ratio 211.7 at ``spare_114_aoi21/B1``, 501 um of wire between
       groups 093 and 114); routed alone, it met ``rev2_check1_n``.
   * - eighth
     - ``check_slot`` as NAND2 and NOR2, which the nearest free ones put
       in group 103 beside its BUF
     - 238 nets in 2 passes, 6 held nets released, no violation left
   * - ninth
     - the new flops' resets from reset nets with room (below)
     - 243 nets in 2 passes, 6 held nets released, no violation left
   * - tenth
     - the ID read's ``cmd_addr[1:0] == 0`` from the base's own NOR2
       (``_01973_``), since ``cmd_addr[0]`` drove eight loads
     - 237 nets in 2 passes, 5 held nets released, no violation left
   * - eleventh
     - the router's patch rectangles held with their nets (below)
     - 237 nets in 2 passes, 5 held nets released, no violation left
   * - twelfth
     - each pass's spliced result checked with the router's checker over
       the change's region, both nets of a violation routed again
     - 242 nets in 2 passes: the check after pass 1 sent 9 more nets on
       (the 5 Metal2 pairs below), pass 2 routed 19, and the check after
       it found no violation; 10 held nets released

The seventh trial's final database (after the final report, GDS, fill and
seal ring) was read by the sign-off command (``--only`` all but the
function checks, -j 4), stopped after 13 checks when the ninth trial was
ready::

    PASS  size, structure, antenna, placement, crossings, grid, corners, macros
    PASS  frozen       15 of 15 items passed, 207 s
    PASS  equiv        6 of 6 items passed, 325 s
    PASS  parasitics   3 of 3 items passed, 326 s
    PASS  slack        84 of 84 items passed, 331 s
    FAIL  electrical   17 of 37 items passed, 328 s
            fail fanout/func/slow_1p08V_125C: 3 pins over; worst place20116/X 17 (at most 8), place19877/X 9 (at most 8)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place20116/X 326.3 fF (at most 300)

The scan link's hold miss is gone (slack passes in every mode and corner).
The electrical misses were the new flops' resets: all nine flops of the
sender hung on ``next_byte[0]``'s reset buffer (net20115, 8 loads before)
and ``frame_check`` on ``enable``'s (net19876, 8 before). From the ninth
trial the check bits take their reset from a spare BUF on the buffer's
input net (net20128, 5 loads), ``check_on`` from its sibling net20114 (6
loads) and ``frame_check`` from net19884 (5 loads), all of the same reset.

The own checks on the seventh trial's layout, from the patched copy
(``make rev2-gate``, ``make rev2-layout-checks``)::

    GATE SCAN-SHIFT PASS: chains 2191/2191/2195/2197 flops, 8774 of 8774 scan flops, imbalance 0.27%
    GATE RESET-X PASS: 26 output pins ... known from cycle -12
    spares used by revision 2: 81 (aoi21 8, buf 9, flop 10, inv 5, mux2 10, nand2 10, nor2 11, oai21 8, xor2 10)
    spare share 2.88% (1480 of 51399 instances, minimum 2%)
    worst spare distance 192.6 um from _54934_ to group 094 (limit 250 um)
    LAYOUT CHECK PASS
    CLOCK INSERTION CHECK FAIL: no file constraints/func.sdc

The clock insertion check reads the SDC beside its own script, and the
copy had no constraints folder; ``eco/rev2/apply.sh`` now copies it.

The ninth trial's layout went through the whole sign-off configuration
(-j 6, 23:11 to 23:47)::

    SIGNOFF FAIL ruffe_c2c (not signed off): 25 passed; failed: rtl, routing, drc, lvs, electrical, record
    FAIL  electrical: fanout 9 at u_core.u_regs.cmd_addr[0]$_DFFE_PN0P_/Q (at most 8), every mode and corner
    FAIL  routing: 22 Metal2 spacing (_09136_ and u_core.ofs_data_func[0], _18189_ and rev2_check2, ...),
          1 short: net22739 to net23104 on Metal3 at 2424.965 1926.120 um
    FAIL  drc: 22 of M2.b, at the same places
    FAIL  lvs: 1 short, net23104 with net22739
    FAIL  rtl: 25 of 8962 registers' next states differ (u_recip.quotient[0], remainder[*]);
          1 register of the RTL has no partner: u_core.u_solver.u_recip.divisor[23]
    FAIL  record: excepted_endpoints 13620, recorded as 13580 (the recorded row is release 1.3.1's)
    PASS  frozen 15 of 15, equiv 6 of 6, slack 84 of 84 (hold +0.007 ns), bench 17 of 17,
          mutants, coverage, gatesim 24 of 24, power 5 of 5 (39.069 mW), antenna, parasitics

The router had reported no violation. Its held copies came from the wire
paths, and the router's patch rectangles (RECT in the DEF, 94,015 on the
die) are not on them: net22739 has a Metal3 patch from x 2424.87 to 2425.44
um, and net23104's new jog at x 2424.96 lay on it. From the eleventh trial
``eco/rev2/def_patches.py`` lists the patches of each pass's input DEF and
the route holds them; net23104 now turns at x 2424.00.

The eleventh trial's layout went through the whole configuration
(-j 6, 00:09 to 00:43)::

    SIGNOFF FAIL ruffe_c2c (not signed off): 28 passed; failed: routing, drc, record
    FAIL  routing: 5 Metal2 spacing: _32031_ and u_core.rd_data[3] at 2402.400 2092.205 um,
          rev2_shown and u_core.u_smoother.loaded[43] at 2261.280 1219.445 um, ...
    FAIL  drc: 5 of M2.b, at the same places
    FAIL  record: excepted_endpoints 13620, recorded as 13580
    PASS  frozen, equiv, rtl, lvs, electrical (37 of 37), slack (setup +0.056 ns, hold +0.006 ns),
          gatesim, bench, mutants, coverage, power (39.071 mW), ir, antenna, clocks, sdc and the rest

and every own check passed (scan, reset, BIST faults, layout, clock
insertion, strict antenna deck, and the negative cases of each). Each of
the 5 markers is between a routed net and a held wire that the route's
router had reported clean; the router's checker in a session of its own on
the spliced DEF (``eco/rev2/check_region.tcl``, 3 minutes) found the same
5, and from the twelfth trial the route sends both nets of each on.

The worst hold of the layout is a new scan link, ``head_state[23]`` into
``spare_092_flop/SCD``, +0.006 ns at fast, where the scan step had
estimated 0.110 ns from the base's timing; the estimate leaves out the
spare flop's own hold time and the new wire.

The rtl failure is the reciprocal's ``divisor[23]``: release 1.3's RTL
loads it with 1 at every start and gives it no reset, and synthesis made
it a constant, so the layout has no such register. For the base RTL the
check passes; for the revision 2 RTL it found no partner and let the
register read 0. The revision 2 RTL patch now writes the leading 1 as a
constant (specification, section Revision 2), and on the ninth trial's
netlist ``signoff run ... --only lock,design,bench,mutants,coverage,rtl``
(-j 4) passed: bench 17 of 17, coverage, rtl 6 of 6 (422 s), mutants.

Release 1.4
-----------

The twelfth trial's scripts, committed as 0ccc425, made release 1.4 in the
thirteenth sign-off run (``runs/signoff.rst``): the same final DEF as the
trial, SIGNOFF OPEN with only the ``tool:`` top_layer row, every own check
passing, and the ECO record ``runs/rev2_record.rst``.

Open
----

- The hold margin of the new scan link into ``spare_092_flop/SCD`` is
  +0.006 ns at fast; the scan step's estimate (0.110 ns) leaves out the
  spare flop's hold time and the new wire.
- The route moves 38 signal nets of the base off the used spare outputs
  (34 of them come back on other wires) and releases 10 held nets from
  spacing conflicts; all are in the except list with their reasons.
- The route's own router, with the other nets special, misses spacing to
  held wires that the region check then finds; the passes mend it, at
  about 3 minutes a check.
