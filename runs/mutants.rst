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
