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
finds 121 groups and 1,089 free spare cells, and maps the 46 cells of
``eco/rev2/gates.tcl``: 11 clusters (eight check bits, the sampled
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
   * - the same, 20 iterations, violations counted by kind
     - 17,531 nets
     - see below

The base's router ran Metal2 freely over the spare outputs, which had no
net, so a new net finds no via onto many of them while the other wires are
held. Releasing only the nets within 1 um of the changed pins removed every
violation at a pin; it reroutes 117 nets that the change does not touch,
clock nets among them, which the issue's rule ("only the nets that it
touched are routed again") does not allow, and the clock nets' new wires
move the tree's timing. The held copies are judged by the router as
special shapes, and nine pairs of them break its spacing rules where their
own wires did not.

Open
----

- The route of the touched nets alone does not close; the trial that
  closes reroutes 117 other nets.
- The rtl check's unpartnered ``divisor[23]``.
- No revision 2 layout has been through the final report, the GDS or a
  sign-off run, and the own checks have revision 2 patches only for the
  scan check (``eco/rev2/checks.patch``); the layout check's spare rules
  do not yet know used spares.
- ``make signoff`` still builds release 1.3.1 only.
