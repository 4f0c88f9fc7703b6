Releases
========

Each release of Ruffe-C2C is tagged, and its figures are those of the
sign-off run named in its section. No release is signed off, and from
release 1.2 on each ends SIGNOFF OPEN with only the routing check's
``tool:`` top_layer row open.

Revision 2 laid out afresh (not released)
-----------------------------------------

Revision 2's RTL and bench are the main sources, and ``make signoff`` lays
the chip out from them instead of rebuilding release 1.3.1 and patching it.
The metal-only ECO of releases 1.4 and 1.4.1 (``eco/rev2``) stays in the
tree, outside the build and CI, and runs at b242c7f. The layout carries
four repairs at the pins and one inside:

- **One-word lines.** The link receiver passes whole pixels only, so a line
  whose only word is its start word never reached the line buffer. A start
  word loaded over a held start word marks the next line start
  (``pix_cut``), a line start that leaves the receiver without being taken
  (link reset, enable clear, BIST) marks the line cut, and a held word
  beyond a complete line sets ``frame_error`` at once. Bench test
  ``broken_lines``.
- **band_sent at a pipeline reset.** The ``band_sent`` event register is on
  the chip reset alone. Bench test ``last_offset``.
- **SPI input edge.** ``spi_mosi`` and ``spi_cs_n`` are timed from the
  falling edge of ``spi_sclk``, and the hand-off read-back checks the edge.
- **Line faults reported once.** The line buffer reports a line's words
  beyond its end once, at the first of them, and not again until the next
  line start, so ``frame_error`` can be cleared, and ``irq`` drops, while
  the receiver holds a stray word. The receiver sets no status bit of its
  own, so a line start or page start after such a word, which follows a
  whole line, sets nothing, and a line cut short by a line start is reported
  once, when the start's pixel is taken. Bench test ``broken_lines``
  (``word_beyond_cleared``, ``word_beyond_then_start``,
  ``cut_line_cleared``).
- **Reset assertion paths.** Every signal that crosses from the link
  receiver's read side or the pipeline into another reset domain passes a
  hold mask, closed by the central part's ``link_hold`` or ``pipe_hold``
  register from the edge that sets the reset bit. ``make formal-reset-hold``
  proves the terms, and the own check ``make check-reset-arcs`` times the
  assertion with them.

The fifteenth sign-off run built it first (layout and ECO stage at 60827c4,
sign-off at 409bcb9) and ended **SIGNOFF FAIL** on the clock check's port
skew in the scan modes (1.363 and 1.381 ns against 1.2 ns at slow, on the
link FIFO's entries), with the reset assertion check failing (worst
-2.084 ns at slow). The sixteenth sign-off run built it with the hold masks
and the ECO stage's scan-mode tap of the link clock multiplexer (layout
and ECO stage at e446a11, sign-off at ec4a97c) and ended SIGNOFF OPEN. The
seventeenth sign-off run built it with the mend of words beyond a line, at
769fbd0, and ended SIGNOFF OPEN with every own check passing. The
eighteenth sign-off run built it with line faults reported once, at
adc1181. The sign-off command ends **SIGNOFF OPEN** with only the routing
check's ``tool:`` top_layer row open: setup +0.135 ns, hold +0.030 ns, port
skew in the scan modes 0.873 ns at most, power 39.13 mW, DRC, LVS and IR
pass. But ``make signoff`` fails on the own reset assertion check: two scan
inputs of chip-reset flops that follow pipeline flops in a chain miss setup
from ``pipe_reset`` at slow (worst -0.189 ns). Every other own check
passes. It is not released, and release 1.4.1 stays the last release.

Release 1.4.1
-------------

Release 1.4.1 is release 1.4 with a corrected hand-off, built from one
commit. The sign-off run's effective SDC carries its loads in fF with no
unit line, so a tool that read it with the kit's pF Liberty took the board
load of 5000 fF as 5,000 pF; the hand-off SDCs of releases 1.3 to 1.4 were
such copies. Each mode's SDC is now read in fF and written again in the
Liberty's units with ``set_units -time ns -capacitance pF``
(``flow/handoff/convert_sdc.tcl``), compared statement by statement with
the effective SDC (``flow/handoff/sdc_units.py``), and read back with the
kit's Liberty, where the clock periods, the load on every output and the
budgets of one port of each interface must equal the specification's
figures. The read-back fails on the effective SDC as it stands.

It was built by the fourteenth sign-off run, one ``make signoff``
(NUM_CORES=8) in a fresh clone of b242c7f that was not moved while it ran,
03:12 to 06:45 UTC, 18 of 18 steps passed. Its routed, final and revision 2
DEFs equal release 1.4's, every sign-off figure equals the thirteenth
run's, and the record check passed 20 of 20 against ``runs/signoff.csv``.
The verdict is SIGNOFF OPEN with 29 checks passed and only the routing
check's ``tool:`` top_layer row open. Release 1.4.1 is tag ``v1.4.1`` at
b242c7f in the checkout where it was made.

Release 1.4
-----------

Release 1.4 is revision 2 of the chip. Each offset frame may end with a
check byte (CONTROL[3] ``frame_check``, the XOR of the frame's bytes, so
that the head controller can reject a damaged frame), and ID reads 0xC2C2.
It is made as a **metal-only ECO** on the release 1.3.1 layout through its
spare groups. 81 spare cells are wired and 242 nets routed again, while
every cell of the base, its place and orientation, the fillers and the
decap are unchanged (the sign-off command's frozen check reads cells_added
0, cells_moved 0 and nets_rerouted 234, 15 of 15 items). The design is
still **not signed off**. The sign-off command ends **SIGNOFF OPEN** with
28 checks passed and only the routing check's ``tool:`` top_layer row open,
as in release 1.3.1.

.. image:: ../doc/images/rev2_change.png
   :width: 420
   :alt: revision 2 on the die

The change on the die, drawn by ``eco/rev2/picture.py`` from the release
run, shows the used spares (black), the patch's nets (red), the base nets
that gained or lost a pin (blue) and the nets moved off the used spare
outputs (green), beside the macros (grey). It lies at the east end,
between the offset sender and the register part.

It was built by one ``make signoff SIGNOFF_ARGS=--record`` (NUM_CORES=8) in
a fresh clone with no tags, an empty build folder and an empty HOME, from
22:41 to 02:34 UTC (3 h 53 min, the thirteenth run in `Sign-off runs
<signoff.rst>`__). The clone started at 3fb28a1 and was fast-forwarded to
0ccc425 while its base steps ran. The commits between them change only
``eco/rev2`` and documents, so the base was built from the same sources and
every revision 2 step ran at 0ccc425. The run rebuilt release 1.3.1's base
from the frozen sources, and its routed and final DEFs equal release
1.3.1's (``eco/rev2/base.md5``). Its checklist step failed, because the
checklist script read only the eco variant. After the fix (91e39cc),
``make checklist HANDOFF_VARIANT=rev2`` on the run's build gave 30 of 30
rows met in the `tapeout checklist <../doc/checklist.rst>`__. 16 of the
run's 17 steps passed.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.4
     - release 1.3.1
   * - sign-off verdict
     - OPEN, 28 passed, only ``tool:`` top_layer
     - OPEN, 27 passed, only ``tool:`` top_layer
   * - frozen base (cells, base layers, ports, pins, outline, held wires)
     - 15 of 15 items
     - not applicable
   * - equiv with the revision 2 synthesis; rtl with the revision 2 RTL
     - pass; pass (6 of 6)
     - not applicable; pass
   * - DRC, LVS, antenna on the filled GDS
     - pass, pass, pass
     - pass, pass, pass
   * - strict antenna deck
     - 0 markers
     - 0 markers
   * - power on the workload, at most 44.0 mW
     - 39.07 mW
     - 39.07 mW
   * - clock network power, at most 14.0 mW
     - 10.20 mW
     - 10.20 mW
   * - setup, worst mode and corner
     - +0.056 ns
     - +0.056 ns
   * - hold, worst mode and corner
     - +0.006 ns (a new scan link)
     - +0.033 ns
   * - scan chains
     - 2191/2191/2195/2197, imbalance 0.27%
     - 2191 each
   * - spares left
     - 2.88% of instances, every cell within 193.0 um
     - 3.06%, within 140.2 um
   * - tapeout checklist
     - 30 of 30 rows met
     - 30 of 30

The `Revision 2 ECO record <rev2_record.rst>`__ (``eco/rev2/record.py``)
lists the spares used by kind and distance, the scan joins, the nets routed
again and their wire, the frozen figures and the new paths' timing at slow
and fast. `Revision 2 ECO trials <rev2.rst>`__ has the twelve layout trials
that led to it. The frozen RTL, bench and flow are unchanged, except that
the checklist script gained a variant option whose default keeps the base's
record. Revision 2 lives in ``eco/rev2`` as patches that ``make rev2-src``
applies to a copy, a gate list for the spares, the ECO scripts and its own
sign-off configuration (``eco/rev2/signoff/ruffe_c2c.toml``, with a
``[frozen]`` table against the base). The specification's section Revision
2 and the interface describe the change, and the `design review
<../doc/design_review.rst>`__ holds its review (C1 to C12). ``make
signoff`` builds release 1.4, and ``make signoff-base`` signs off the base
alone, as release 1.3.1 was. Release 1.4 is tag ``v1.4`` in the checkout
where it was made.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 with the ECO stage's antenna step, which
places a diode beside every gate pin within 3% of its antenna limit and
then routes once more (``flow/eco.tcl``). It clears the 20 markers that the
strict antenna deck left in release 1.3, so the `tapeout checklist
<../doc/checklist.rst>`__ has 30 of 30 rows met. The design is still **not
signed off**. The sign-off command ends **SIGNOFF OPEN** with 27 checks
passed and only the routing check's ``tool:`` top_layer row open. Release
1.3.1 is tag ``v1.3.1``, and its layout is the base of revision 2 (release
1.4).

It was built by one ``make signoff SIGNOFF_ARGS=--record`` (NUM_CORES=8) in
a fresh clone of e415ab5 with an empty build folder and an empty HOME (the
twelfth run in `Sign-off runs <signoff.rst>`__, 3 h 26 min, 14 of 14
steps). The base variant's routed DEF equals release 1.3's, and the ECO
stage placed six diodes in its first pass and read clean in its second.

.. image:: ../doc/images/clock_tree.png
   :width: 420
   :alt: clk_core clock tree

The picture shows the ``clk_core`` tree of the eco variant from the
twelfth sign-off run at slow (the flow's final report). The eleventh run's
pictures were byte for byte the same, and ``doc/images/congestion.png`` is
the global-route map of the same run.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.3.1
     - release 1.3
   * - strict antenna deck on the filled GDS
     - 0 markers
     - 20 markers at two gate pins
   * - tapeout checklist
     - 30 of 30 rows met
     - 29 of 30
   * - power on the workload, at most 44.0 mW
     - 39.07 mW
     - 39.07 mW
   * - clock network power, at most 14.0 mW
     - 10.20 mW
     - 10.20 mW
   * - setup, worst mode and corner
     - +0.056 ns
     - +0.056 ns
   * - hold, worst mode and corner
     - +0.033 ns
     - +0.033 ns
   * - ECO stage
     - 4,843 s, 2 passes
     - 4,357 s, 2 passes

Release 1.3
-----------

Release 1.3 cuts the power on the workload from 58.63 to **39.07 mW** and
the clock network's from 29.43 to **10.20 mW**, both under their goals
(44.0 and 14.0 mW, ``[[goal]]`` entries in ``signoff/ruffe_c2c.toml``), and
keeps every target that release 1.2 met. The design is **not signed off**.
The sign-off command ends **SIGNOFF OPEN** with 27 checks passed and one
open item, the routing check's top_layer row, whose reason starts with
``tool:``. Release 1.3 is tag ``v1.3`` on commit 3aaf3b8.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.3
     - release 1.2
   * - power on the workload, at most 44.0 mW
     - 39.07 mW
     - 58.63 mW
   * - clock network power, at most 14.0 mW
     - 10.20 mW
     - 29.43 mW
   * - sequential / combinational / pads / macros
     - 20.39 / 5.57 / 2.29 / 0.61 mW
     - 20.59 / 5.69 / 2.30 / 0.61 mW
   * - setup, worst mode and corner
     - +0.056 ns
     - +0.063 ns
   * - hold, worst mode and corner
     - +0.033 ns
     - +0.031 ns
   * - clock pin slew at typical, 150 ps
     - 119.6 ps (clocks 32 of 32)
     - 124.2 ps
   * - clock cells at the tree stage
     - 1,334 buf_2, 1,102 buf_4, 611 buf_8, 2 buf_16
     - 2,755 buf_16, 162 buf_8
   * - hold delay cells at the tree stage
     - 1,326
     - 2,080
   * - ECO stage
     - 4,357 s, 2 passes (5,129 s in the first release 1.3 run)
     - 7,601 s, 3 passes

The release changes the clock tree and the ECO stage. The tree follows the
plan in the specification's section Clock tree (``flow/config.mk``,
``flow/post_cts.tcl``), with sg13g2_buf_2 leaves for eight sinks,
sg13g2_buf_2 and buf_4 branches and repeaters every 100 um, sg13g2_buf_8
roots and no dummy loads. ``flow/gate_balance.tcl`` delays the clock gates'
branches to the free registers' mean. The ECO stage now upsizes the drivers
of clock pins over 120 ps at typical and checks the 150 ps limit
(``flow/clock_slew.tcl``). The RTL is release 1.2's. The trials, the three
runs and the figures by group, kind and unit are in the `Ruffe-C2C power
record <power.rst>`__, and ``make tree-report`` gives the tree's figures.

The release was built by one ``make signoff SIGNOFF_ARGS=--record``
(NUM_CORES=8), run without interruption in a fresh clone of 3bf9f8a with an
empty build folder and an empty HOME (the eleventh run in `Sign-off runs
<signoff.rst>`__, 3 h 20 min). It built the chip from the RTL to the filled
GDS with seal ring, ran the ECO stage (two passes), the sign-off command
and every own check, the hand-off views, the pinout and the checklist, and
ended with 14 of 14 steps passed. 3bf9f8a differs from the tag ``v1.3``
(3aaf3b8) in documents and the wording of a pending row only. The run
repeated the first release 1.3 run exactly (the same routed DEF, figures,
pictures and ``runs/signoff.csv``). That run had reached the same layout in
two invocations, the layout step at 5b9a642 (the ninth sign-off run) and
the later steps at 3aaf3b8.

Release 1.3's tapeout checklist has 29 of 30 rows met. Its antenna row is
not met, because the strict antenna deck left 20 markers on two gate pins
(ratios 200.3 and 201.0 against 200), which ``make check-antenna-strict``
lets stand under its allowance of 220 and the checklist counts as a miss
(release 1.2 had none). A trial on a copy of this layout cleared them with
two diodes, and release 1.3.1 clears them with the ECO stage's antenna
step.

The MAC lane pipeline behind two more clock gates (commit 1037199, the
tenth sign-off run) drew 36.43 mW but missed setup by 1.119 ns after
routing. It is reverted and listed as open.

Release 1.2
-----------

Release 1.2 also ended **SIGNOFF OPEN** with 27 checks passed and only the
``tool:`` top_layer row open. It is tag ``v1.2`` on commit b04085f, and its
figures stand in the right column of release 1.3's table and in `Sign-off
runs <signoff.rst>`__.

One ``make signoff SIGNOFF_ARGS=--record`` (NUM_CORES=8), run without
interruption in a fresh clone of b04085f with an empty build folder, built
the chip from the RTL to the filled GDS, ran the ECO stage, the sign-off
command and every own check, and ended with 14 of 14 steps passed in 3 h
54 min (the eighth sign-off run). Setup and hold are met in every mode and
corner (+0.063 ns and +0.031 ns), with no slew, capacitance or fanout miss,
no antenna net, DRC and LVS clean, and its checklist had 30 of 30 rows met.
The run repeated the seventh run's layout exactly, so every figure of
release 1.2 is the same in both runs. Commits after b04085f add checks on
the RTL (the formal checks, the BIST window test and the bench run
``cut_read``) and documents, and change no RTL, constraint or flow file.

Release 1.1 (tag ``v1.1``, fifth sign-off run, SIGNOFF OPEN with setup
-0.182 ns) and release 1.0 (tag ``v1.0``, fourth run, SIGNOFF FAIL) are
superseded. The sixth run (7fdc346) ended SIGNOFF FAIL on one antenna net
that the ECO left, with setup -0.036 ns on a path carrying 45 chained
rebuffer cells. The seventh reached this layout over four invocations and a
second ``signoff run``. `Closure on the 2,829 um outline <closure.rst>`__
has the causes and fixes.

What chip integration receives is built by ``make handoff`` from the
database, GDS, extraction and SDC that the sign-off run judged (GDS with
fill, pad ring and seal ring, netlists with and without supply pins, LEF,
Liberty at slow, typical and fast, SPEF at each corner, the SDC of each
mode), each read back by a tool that uses it. None of these is committed.
The `pinout <../doc/pinout.rst>`__ (all 88 pads) and the `tapeout checklist
<../doc/checklist.rst>`__ (each tapeout target with its figure) are
generated from the release run by ``scripts/pinout.py`` and
``scripts/checklist.py``, and the `integration notes
<../doc/integration.rst>`__ cover chip integration.

RTL freeze
----------

The RTL was frozen at commit 3bee67f, when the outline joined the locked
limits. Since then it has changed twice. In cad149d the register block was
split into a central part and unit slices after three layouts missed setup
in it (sign-off runs of aa2082c, fe049a4 and f0cd5f0), and in 10df6ca
``enable`` and ``bist_start`` were registered at their units (design review
R18) after the fourth run's one setup miss. For release 1.3, commit 1037199
put the MAC lane pipeline behind two clock gates for power, and commit
3aaf3b8 reverted it after the tenth sign-off run missed setup with it, so
the RTL of release 1.3 is that of release 1.2.
