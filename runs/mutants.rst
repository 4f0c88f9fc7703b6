Mutants
=======

``signoff run --only mutants`` at commit 18db136 (the CI run of ``make
check``) catches 26 of the 30 mutants drawn over all modules (bar 26) and 18
of the 20 drawn in control logic (bar 14). Two control mutants were proved
to change no output and were replaced.

The first draw (commit 3feae80) caught only 21 of 30. Frames carry offsets in
1/256 pixel, which hides last-bit faults in the solver's FP32 add, multiply,
integer conversion and reciprocal. The case ``conditioning`` (nearly
collinear ink pairs, a pivot of exactly 2^28, exact conversion ties) makes
those faults reach the frame bytes, and the model's self-tests show each
planted fault changing them. A test-mode check in the ``spi`` run catches a
stuck test clock input, and resets during a solve in the ``singular`` run
cover the solver's state.

Survivors at 18db136, each traced at every output pin in all twelve runs
with no difference from the clean design:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no pin-level test catches it
   * - 11, ``~update_bank`` stuck at 1 in ``zone0_en``
     - The extra accesses reach bank 0 only while it is free, on words that
       the next band's first-line write replaces before any read.
   * - 15, first stage of the pipe reset synchronizer not reset
     - The pipe reset is released one core cycle earlier. Frames move by one
       ``ofs_clk`` period with the same bytes, and the specification sets no
       release latency that fine.
   * - 20, 22, a wrapper's BIST failure flag set to 0
     - Visible only when a macro fails BIST. The macro models never fail and
       the bench may not reach inside the chip.
   * - 95, solver ``stage`` not reset
     - Only the valid bit of the last stage loses its reset, and every use is
       gated by a flag that is still reset.
   * - 104, ``row != 5`` stuck at 1 in ``next_col``
     - The column counter reaches 6 in a state that never reads it, and
       leaving that state clears it.

These are weaknesses of the bench's reach, not of the design: 20 and 22 in
particular would need a macro model that can fail, which the gate-level runs
of the next stage could add.

Draw at 3bee67f
---------------

The macro clock gates changed the wrappers, so the draw changed too. ``signoff
run --only mutants,coverage`` at 3bee67f catches 28 of 30 over all modules
(93.3%) and 17 of 20 in control logic (85%, two others proved equivalent).
Coverage is 98.7% of lines and 98.2% of branches. The survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no pin-level test catches it
   * - 11, ``~update_bank`` stuck at 1 in ``zone0_en``
     - as 11 above
   * - 16, first stage of the pipe reset synchronizer not reset
     - as 15 above
   * - 95, solver ``stage`` not reset
     - as above
   * - 102, ``bist_clear`` inverted in a line-buffer wrapper's clock enable
     - The inverted term keeps the gate open except in the clear cycle, so
       only a BIST failure flag left set from an earlier run would show it.
       The macro models never fail, as for 20 and 22 above.
   * - 105, ``row != 5`` stuck at 1 in ``next_col``
     - as 104 above

Draw at e446a11 (sixteenth sign-off run)
----------------------------------------

The hold masks changed ``c2c_core``, ``c2c_regs`` and ``c2c_offset_tx``, and
the draw moved with them. The sixteenth sign-off run's mutant check (and the
CI run of ``make check`` at e446a11, which drew the same) catches 28 of 30
over all modules (93.3%) and 16 of 20 in control logic (80%, one other
proved equivalent). Coverage is 99.07% of lines and 98.62% of branches.
The survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no pin-level test catches it
   * - 13, ``~update_bank`` stuck at 1 in ``zone0_en``
     - as 11 above
   * - 18, first stage of the pipe reset synchronizer not reset
     - as 15 above
   * - 95, solver ``stage`` not reset
     - as above
   * - 101, ``bist_clear`` stuck at 0 as the clear of ``u_ref_b1``'s BIST
       failure flag
     - The flag is cleared only if it was set, and the bench's
       ``bist_fault`` run puts its faults in macros 8 and 6, never in
       ``u_ref_b1`` (macro 5), so the flag stays 0. A fault run through
       macro 5 followed by a clean run would catch it; no such bench test
       has been added yet.
   * - 106, ``bist_clear`` inverted in ``u_ref_b2``'s clock enable
     - as 102 above
   * - 108, ``row != 5`` stuck at 1 in ``next_col``
     - as 104 above

Draw at 769fbd0 (seventeenth sign-off run)
------------------------------------------

The mend of words beyond a line changed ``c2c_linebuf`` only. The
seventeenth sign-off run drew the same 30 mutants over all modules and 20
in control logic as the sixteenth, none of them in the new ``beyond_seen``
term, and catches 28 of 30 (93.3%) and 16 of 20 (80%, one other proved
equivalent). The survivors are 13, 18, 95, 101, 106 and 108, for the
reasons in the table above. Coverage is 99.19% of lines and 98.77% of
branches.

Draw at adc1181 (eighteenth sign-off run)
-----------------------------------------

The receiver's line fault report was removed from ``c2c_link_rx`` and
``c2c_core``. The eighteenth sign-off run's mutant check catches 28 of 30
(93.3%) over all modules and 16 of 20 (80%) in control logic. Its survivors
are 13, 18, 95, 101, 106 and 108, the same mutants as in the seventeenth
(the same lines and terms), for the reasons in the table above. Coverage
is 99.19% of lines and 98.77% of branches.

Saturation of the integer conversion
------------------------------------

A mutant outside the sign-off draws, in ``c2c_fp_to_int``: ``huge =
exponent > 8'd126`` written as ``exponent > 8'd127``. It changes the output
only for a solved unknown x with 1 <= abs(x) < 2 (FP32 exponent 127), which
then converts to 0 or 1 in magnitude instead of saturating at 32767 or
-32768. No case reached that range: with the mutation written into a copy of
the RTL, ``signoff run signoff/ruffe_c2c.toml --only design,bench`` passed
every run of the twelve groups but the new one. The case ``offset_limits``
(``model/gen_cases.py``) scans a cyan ramp 415, -375, 210 and -690 pixels
off cross-track in its four zones, so that the solved cyan cross-track
unknowns are 1.34 and 1.40, -1.27 and -1.34 (exponent 127), 0.74 and 0.65
(exponent 126, below the limit) and -2.32 and -2.37 (exponent 128). The
bench run ``limits`` runs it in the ``singular,limits`` group. On the
mutated copy the group fails (``frame 0 byte 5 is 00, expected 7f``: zone
0's offset 0x0001 for 0x7fff, and zone 1's 0xffff for 0x8000); on the RTL
the bench passes 17 of 17 items.

BIST fault runs
---------------

The failure flags show only when a macro fails, so they are tested outside the
sign-off bench, in a test that may reach inside the chip. For each of the 12
macros in turn it forces one bit of the macro's ``A_DOUT`` pin for a whole
BIST run (stuck at 1 for even macro numbers and at 0 for odd ones, on a
different bit for every macro), and it adds one run without a fault. The chip
is driven through its pins with the sign-off bench's reset and SPI frames, at
``clk_core`` 8.333 ns and ``spi_sclk`` 50 ns. A run passes when ``bist_done``
rises 5,100 to 5,300 cycles after the start, the ``bist_fail`` pins and
BIST_FAIL hold exactly the faulty macro's bit (none in the clean run) and
STATUS.bist_pass agrees. The runs follow each other without a reset, so a flag
that a start leaves set shows in the next run.

.. list-table::
   :header-rows: 1

   * - command
     - build
     - result
   * - ``make bist-faults-rtl``
     - RTL, Verilator, kit cell and SRAM models
     - 13 runs pass, 36 to 64 s to compile on the shared machine, 1 s to
       simulate
   * - ``make gate-bist-faults NETLIST=...``
     - netlist, Icarus, two jobs
     - 13 runs pass on the routed eco netlist of the previous RTL, 9 s to
       compile, 413 s to simulate
   * - ``make gate-bist-faults-negative NETLIST=...``
     - damaged netlists and RTL
     - 5 of 5 caught: the u_zone1 flag tied low, the ``bist_fail[4]`` and
       ``[5]`` pads swapped, a renamed macro, a time-out, and the 512x64
       wrapper writing 0 into its flag

Against the survivors above:

- 20 and 22 (a wrapper's failure flag set to 0) are caught. With the flag's
  set written as 0 in either wrapper, every fault run through that wrapper
  fails with ``bist_fail 000``.
- 102 (``bist_clear`` inverted in the wrapper's clock enable) is not caught.
  The RTL run with this change passes, because ``bist_en`` rises in the same
  cycle as ``bist_clear`` and keeps the gate open for the clear. It looks
  equivalent, which is not proved.
- 11, 15/16, 95 and 104/105 lie outside the BIST path and are not touched.

The sign-off mutant check does not read this test, so its counts above are
unchanged.

Draw at the register restructure
--------------------------------

The register file moved into the units behind a register bus, so the draw
changed where it falls on the new code. ``signoff run
signoff/ruffe_c2c.toml --only lock,design,bench,mutants,coverage``, on the
restructured RTL and bench over 7fb1f50, catches 28 of 30 over all modules
(93.3%) and 17 of 20 in control logic (85%, two others proved equivalent).
Coverage is 98.8% of lines and 98.2% of branches.

Eight mutants fell on the new register logic. Seven were caught (a stuck
reply bit, two stuck reply valids, a stuck unit access, a stuck LUT read
decode, a stuck MAC array answer and ``config_access`` stuck at 0), by
``lut_refused`` and ``short``. The eighth, ``state == EXECUTE`` stuck at 1
in the IRQ_MASK enable, was proved equivalent, since the held request writes
the same mask in every cycle.

The survivors are the five of the previous draw, renumbered:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no pin-level test catches it
   * - 13, ``~update_bank`` stuck at 1 in ``zone0_en``
     - as 11 above
   * - 18, first stage of the pipe reset synchronizer not reset
     - as 15 above
   * - 95, solver ``stage`` not reset
     - as above
   * - 104, ``bist_clear`` inverted in a line-buffer wrapper's clock enable
     - as 102 above
   * - 106, ``row != 5`` stuck at 1 in ``next_col``
     - as 104 of the first draw

Draw at the unit-edge registers (10df6ca)
-----------------------------------------

The registers that R18 of the design review asked for (``enable`` in the line
buffer, the discard term in the link receiver, ``bist_start`` in the MBIST
controller) changed the draw again. ``signoff run signoff/ruffe_c2c.toml
--only lock,design,bench,mutants,coverage`` at 10df6ca catches 28 of 30 over
all modules (93.3%, bar 85%) and 16 of 20 in control logic (80%, bar 70%,
one other proved equivalent). Coverage is 98.8% of lines and 98.3% of
branches. The survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no pin-level test catches it
   * - 13, ``~update_bank`` stuck at 1 in ``zone0_en``
     - as 11 of the first draw
   * - 18, first stage of the pipe reset synchronizer not reset
     - as 15 of the first draw
   * - 95, solver ``stage`` not reset
     - as 95 of the first draw
   * - 99, ``start_seen && !running`` stuck at 1 in ``bist_clear``
     - The wrappers' failure flags are cleared in every cycle, so a failing
       macro would never report. The macro models never fail, as for 20 and
       22 of the first draw. The RTL BIST fault runs catch it: with the
       mutation written into a copy of the RTL, ``make bist-faults-rtl``
       fails all 12 fault runs (``bist_fail 000``) and passes the clean run.
   * - 104, ``bist_clear`` inverted in a line-buffer wrapper's clock enable
     - as 102 of the draw at 3bee67f
   * - 106, ``row != 5`` stuck at 1 in ``next_col``
     - as 104 of the first draw

The sign-off mutant check does not read the BIST fault runs, so its counts
above stand as they are.
