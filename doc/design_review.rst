Ruffe-C2C design review
=======================

The plan was reviewed before design work by working concrete cases through it:
normal operation, limits, errors and mode changes, and the timing, area and
power budgets. Every finding below has a failing case, and the plan was fixed
before the RTL was written. Rows R14 to R17 come from a second pass over the
fixed plan. The last column shows whether the covering run has landed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - At x = 0 the shift register still holds the last pixel of the previous
       line, and a solid edge adds 64 false samples a band to zones 0 and 7.
       After reset, line 0 is processed against unwritten buffers.
     - serious
     - Counters follow the frame codes. Edge pixels and the first and last
       line of a page add nothing. After a reset, BIST or broken line, nothing
       is accumulated until two lines are buffered.
     - runs ``edges``, ``pages`` and ``reset_together``, gate-level runs from
       random memory contents
     - RTL runs pass; gate-level runs pass (sign-off gatesim, layout of
       aa2082c)
   * - R2
     - The last zone-7 update of a band runs about 80 cycles past the band
       edge, while the solver starts on the same single-port bank.
     - serious
     - Each hand-over carries its bank number and first-line flag. A bank
       closes after its last update write, and only then does the solver
       start.
     - runs ``workload`` and ``short`` with every frame exact, the MAC array's
       bank assertions
     - passes on RTL and on the synthesized and routed netlists from random
       and all-ones starts (sign-off gatesim, 24 items, layout of aa2082c)
   * - R3
     - ``spi_cs_n`` rising 5 to 25 ns after the last edge of a write clears
       the request toggle before the core has seen it, and the core takes the
       fall as a second request that writes 0 to address 0.
     - serious
     - ``spi_cs_n`` clears only the bit counter and shift register. The toggles
       and held data reset on ``rst_n`` alone, relying on an idle
       ``spi_sclk``.
     - runs ``spi`` and ``reset_together``
     - passes on RTL
   * - R4
     - 8 or 9 lanes give 24 Mpixel/s, 11 or 12 add idle lanes, and 13 gives
       40 Mpixel/s that the link cannot deliver.
     - serious
     - Only 10 or 13 lanes, whichever is nearer 33,000 cells at first
       synthesis. The goal stays at 30 Mpixel/s.
     - first synthesis cell count and lane choice, ``FIGURE mpixel_per_s`` of
       run ``workload``
     - done, see the first-synthesis record
   * - R5
     - A test clock multiplexer in the south band puts about 4 mm of wire and
       1.5 to 2 ns into ``link_clk``, where the pause path has about 1.1 ns
       for its whole tree.
     - serious
     - Each clock multiplexer and reset synchronizer is placed beside its
       clock's pad, the link ones in the north-west cluster.
     - placed timing of ``link_pause`` at slow, link clock insertion script
     - done: ``link_pause`` output +0.277 ns at slow and link hold pass,
       insertion at the port registers is 0.785 to 1.468 ns at slow, within
       3.5 ns, and port skew passes with the 35 port registers listed as
       clocked apart for pin timing (sign-off run, eco variant of f0cd5f0)
   * - R6
     - A 40 um pin-edge halo leaves no room for 64 read-data registers within
       50 um, and the fanout limit of 8 rules out one clock leaf for a macro
       and its registers.
     - serious
     - Registers within 150 um of the pins, 10 um pin-edge halo, a local
       clock subtree for each macro with at most 0.3 ns of skew.
     - placed timing of the SRAM reads at slow, floorplan check
     - read paths meet setup with 0.552 ns at slow on a clock gate per
       macro; floorplan check passes (layout of aa2082c)
   * - R7
     - The timer pairs a ``clk_core`` launch at 25 ns with the ``ofs_clk``
       capture at 33.3 ns, about -8 ns of slack against the 15 ns budget.
     - serious
     - A multicycle of 3 for setup in ``clk_core`` cycles, with its written
       reason. The hold multiplier is 3, not the planned 2, because the data
       must hold only against the ``ofs_clk`` rise one core cycle before its
       launch.
     - run ``offset_port`` and the port-window assertion in every run,
       sign-off timing of the port
     - bench passes; sign-off setup slack 7.94 ns and hold slack 6.84 ns at
       slow on the port (layout of aa2082c)
   * - R8
     - A 350 um spare grid leaves 247.5 um at the centre of a square, so a
       group moved off a macro or a cell in the gap exceeds 250 um.
     - serious
     - A grid of at most 200 um with extra groups in the spine, the gap's
       mouths and the margins, about 130 groups.
     - spare script (worst distance and share of instances)
     - 100 groups on the 200 um grid, 2.30% of instances, worst distance
       145.9 um (layout of aa2082c); fewer groups than the plan's 130, since
       the macro rows moved to the core edges
   * - R9
     - With 256-pixel lines and two-line bands the bank is needed again
       before an eight-zone solve ends, and a 1,800-pixel line leaves an
       8-pixel zone whose hand-over overtakes the previous update.
     - serious
     - Line length a multiple of 256, the solver handles only the zones
       present, and a bank interlock holds the pipeline with pause.
     - runs ``short`` and ``pause``
     - passes on RTL; the hold itself is not reached at any legal geometry
   * - R10
     - A BIST start in mid-line overwrites the line buffers and both banks,
       the port sends offsets solved from BIST data, and the LUT is left at
       zero.
     - serious
     - A BIST start is accepted only while idle and refused with a status bit
       otherwise. ``ofs_strobe`` stays low during BIST, and the LUT must be
       reloaded after it.
     - run ``mbist``
     - passes on RTL
   * - R11
     - A 60 um gap offers about 150 derated vertical tracks on Metal2 and
       Metal4, against about 200 wires.
     - serious
     - A 120 um gap with a hard placement blockage, buses registered at both
       mouths, BIST and other wires down the west spine.
     - global-route congestion map of the first placed run, with its
       overflow figure
     - no overflow; the gap reads 85.6% mean and 94.1% peak usage at 18db136;
       detailed routing ends with no violation (layout of aa2082c)
   * - R12
     - LUT writes pass through ``c2c_density``, which ``pipe_reset`` holds,
       and at 13 lanes the LUT is read in every cycle.
     - minor
     - The LUT port multiplexer and write path are outside the
       ``pipe_reset`` domain, and LUT accesses are refused unless idle.
     - run ``lut_refused``
     - passes on RTL
   * - R13
     - DIN hold of about 1.05 ns at slow against 0.45 ns of clock-to-Q needs
       about 600 delay cells that no budget held.
     - minor
     - Budgeted in the line-buffer estimate and placed beside the pin edges.
     - routed hold timing at slow on the macro inputs
     - macro inputs meet hold with 0.078 ns at slow and 0.011 ns at fast
       (layout of aa2082c)
   * - R14
     - When a pivot fails, the results of the whole zone are undefined, and
       the head controller applies them.
     - serious
     - Only the failed unknown is removed. The others are still solved, the
       smoother holds the removed offset, and the frame carries a valid bit
       for every offset.
     - run ``singular``
     - passes on RTL
   * - R15
     - A page code dropped the first line of the page, and a band open at a
       page boundary was neither closed nor continued by any rule.
     - serious
     - Code 11 is also a line start. A band counts accumulated lines only,
       and an unfinished band continues into the next page.
     - run ``pages``
     - passes on RTL
   * - R16
     - LUT writes and the setting of ``enable`` were accepted while BIST
       owned the macros, and a BIST start could overwrite an open band.
     - serious
     - While BIST runs, LUT and configuration accesses and the setting of
       ``enable`` are refused with ``refused``. BIST starts only when idle,
       so no band is open.
     - run ``mbist``
     - passes on RTL
   * - R17
     - ``pipe_reset`` reset the ``ofs_clk`` divider and the port registers, so
       the offset outputs could change outside their multicycle window.
     - minor
     - The divider and the port registers reset on ``rst_n`` alone.
       ``pipe_reset`` clears strobe and data only through the port's phase
       enable, at a byte boundary.
     - run ``offset_port`` and the port-window assertion
     - passes on RTL

The second sign-off run (eco variant of fe049a4) met hold in every mode and
corner, which R13's macro inputs are part of, and routed with no overflow
and no violation (R11).

R11 is covered only by layout. The congestion map is kept as a picture with
its overflow figure in the record of the first placed run. The rows
marked "layout of aa2082c" come from the first sign-off run, recorded in
``runs/signoff.rst``.

R4 depends on synthesis. The run that first synthesizes the full core records
the cell count at 10 lanes and the lane choice.

Register restructure
--------------------

The split of the register block into a central part and unit slices
(commit cad149d) changed the architecture, so it was read for faults by a
reviewer who had only the requirements, the specification and the change.
No fault was found that shows at the pins. The findings and what covers
them:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R18
     - ``enable`` reaches the line buffer and, through ``drop``, the link
       receiver's FIFO read side without a register at their edge, about
       1.9 mm from the register box, and ``bist_start`` reaches the MBIST
       controller the same way. Only the sign-off timing of the layout holds
       these paths.
     - risk
     - Changed after the fourth sign-off run, whose one setup miss
       (-0.058 ns, ``u_regs.enable`` to ``u_density.pipe_index[0]``) was
       this path: the line buffer registers ``enable``, the link receiver
       registers its discard term (``enable`` clear or BIST running) in the
       same cycle, and the MBIST controller registers ``bist_start``. The
       specification's access rules are argued again for the added cycle.
       ``link_reset`` and ``pipe_reset`` drive only the reset
       synchronizers' asynchronous clears, and their assertion reached
       registers of other reset domains through the synchronizers'
       clear-to-Q arcs, which standard timing does not trace. Since the
       sixteenth run every signal that crosses from the receiver's read
       side or the pipeline into another reset domain (the discard term
       among them) passes a hold mask that the central part's
       ``link_hold`` or ``pipe_hold`` register closes from the edge that
       sets the bit (specification, Register structure).
     - the bench's 17 runs (``lut_refused``: C writes refused while
       running and while the last band solves, accepted in the first frame
       after idle; ``mbist`` starts BIST; ``pause`` and ``offset_port``
       stop and restart the stream); the RTL BIST fault runs (13 of 13);
       sign-off setup in func and bist on the fifth run's layout; the own
       reset-arc timing check (``make check-reset-arcs``) for the assertion
       of ``link_reset`` and ``pipe_reset``, with the hold terms at 1, and
       ``make formal-reset-hold``, which proves each term set whenever its
       bit is (a copy whose term follows a cycle late fails it). No pin
       sequence can put a
       second request within 48 cycles of the CONTROL write, so no run
       places one in the cycle of the change.
     - the ``enable`` path is fixed in RTL (the fifth run's record); the
       assertion paths of ``link_reset`` and ``pipe_reset`` missed setup at
       slow in the fifteenth run (73 of 209 registers of other reset
       domains, worst -2.084 ns); with the hold masks the check passed in
       the sixteenth and seventeenth runs, and fails in the eighteenth: of
       57 endpoints of other reset domains, two scan inputs that follow
       pipeline flops in their chains miss setup at slow from
       ``pipe_reset`` (worst -0.189 ns), since the masks do not cover the
       scan connections; open
   * - R19
     - Clearing ``enable`` makes the line buffer busy for about 8 cycles
       (the discard of the open band), and in the cycle of the fall its idle
       term does not yet show it. The access rules' argument claimed that
       units leave idle only by taking link words.
     - note
     - The specification now states the bound: the next decode comes at
       least 48 cycles after the CONTROL write, against about 8 cycles of
       discard.
     - run ``lut_refused`` (a write in the first frame after idle is
       accepted and the frames stay exact); ``make formal`` proves on the
       line buffer and the central part, other units free, that with
       requests 48 cycles apart an allowed decode finds the line buffer
       quiet and that the discard is over 9 cycles after the clear.
       The property as first worded (``idle_seen && !enable`` implies no
       activity) fails in the first four cycles of the clear, while the
       line buffer's own copy of ``enable`` is still set, and holds from
       the fifth (``make formal-discard-row`` shows the trace)
     - proved for the line buffer; the other units are free inputs in the
       proof
   * - R20
     - The hand-over argument holds only because every idle term reaches
       the central part through the same number of registers. One more
       register on a single term opens a one-cycle hole.
     - note
     - The specification states the equal-depth condition.
     - ``make formal`` elaborates the top and fails unless each of the
       five units' idle terms passes exactly 2 registers to the decode;
       three damaged copies of the RTL (one register more or less on a
       term) are caught
     - passes on the RTL; only plain register chains are counted
   * - R21
     - The cycle counts start at the SPI flop's clock and leave out the
       clock insertion delays and the ``ack_toggle`` return crossing.
     - note
     - With about 3 ns of insertion and 8 ns of crossing the unit write
       takes about 69 ns and a LUT word about 78 ns against 100 ns, and the
       LUT read acknowledge about 119 ns against 300 ns. The specification
       gives these figures.
     - runs ``spi`` and ``lut_refused`` (central writes and every read
       checked at the pins)
     - unit writes are not visible at a pin within 100 ns
   * - R22
     - A CONTROL write that sets ``enable``, decoded in the cycle after
       ``bist_done`` rises, is refused, because the central part still sees
       BIST running.
     - note
     - This matches STATUS, so a host that polls STATUS is never refused.
       The interface now leaves the outcome free within 3 core cycles of the
       rise of ``bist_done``.
     - ``make bist-window-rtl`` (RTL, Verilator, inside the chip): the
       write is decoded at each core cycle from 4 before to 6 after the
       rise of ``bist_done``, one BIST run each; refused before the rise
       and in its first cycle, accepted from the cycle after, with STATUS
       agreeing at every step; two damaged copies of the central part are
       caught
     - passes on the RTL; no gate-level run
   * - R23
     - A read frame cut short after its 8th edge still performs its access,
       so a LUT read while busy sets ``refused``. The interface said that a
       frame cut short before the 32nd edge does nothing.
     - note
     - A read must start after the address to return data from the 16th
       edge, so this is kept. The interface now says that a read acts from
       its 8th edge.
     - bench run ``cut_read`` (in the ``spi`` entry): LUT reads cut
       after 1 to 31 edges set ``refused`` while busy from the 8th edge
       on and never below it, are harmless while idle, and cut writes
       change nothing; a copy that reads from the 9th edge passes the
       other runs and fails this one
     - passes on the RTL; a cut read while the last band is solved is
       not tried

Revision 2 review
-----------------

The frame check byte and the new ID (revision 2) were read for faults before
the layout work, from the requirements, the specification and the change
alone, commonest cases first. Each row has its failing case and the run that
shows it. The bench runs are those of the revision 2 bench (``make
rev2-function``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - C1
     - Every CONTROL write sets all four bits. A host that follows the
       integration notes' frames (0x81000001 to set ``enable``, reset bits
       written once to set and once to clear) turns the check byte off at
       its next write.
     - serious
     - The integration notes now say that each CONTROL write carries bit 3
       and that unused bits are written as 0, and give the frames with the
       bit set.
     - run ``frame_check``: CONTROL[3] read back alone and beside
       ``pipe_reset`` and ``link_reset``, cleared by a chip reset
     - passes on the RTL of revision 2
   * - C2
     - The integration notes told the consumer to take the frame length from
       byte 1 rather than from the fall of ``ofs_strobe``. A consumer that
       switches at the write misframes the frame that is under way, because
       the bit is sampled once a frame.
     - serious
     - A frame is the run of bytes with ``ofs_strobe`` high, and its length
       against byte 1 tells whether it has a check byte. No flag was added to
       the frame, since its format is fixed by the change request.
     - runs ``frame_check`` and ``check_cut``: the bit set and cleared in the
       middle of a frame, that frame unchanged and the next one changed;
       the bench monitor takes exactly one frame from each strobe run
     - passes on the RTL of revision 2
   * - C3
     - ``next_byte <= check_on ? SEND_CHECK : SEND_IDLE`` does not elaborate
       in Icarus 13 (explicit cast), so the four-state reset simulation could
       not run.
     - serious
     - Written as an if/else.
     - ``iverilog -g2012`` on the patched offset sender; the four-state
       reset simulation on the revision 2 netlist
     - Icarus elaborates the patched RTL; the gate-level run waits for the
       revision 2 layout
   * - C4
     - The first draft of the change edited the frozen RTL in rtl/, so make
       would have rebuilt the base with the change.
     - serious
     - The RTL and bench changes are patches in eco/rev2, applied to a copy
       (``make rev2-src``); rtl/, tb/ and model/ stay as released.
     - the release 1.3.1 layout rebuilt from rtl/ (same routed DEF)
     - rtl/ held release 1.3.1's sources through releases 1.4 and 1.4.1
       (b242c7f), whose runs rebuilt the base; revision 2 is the main
       source since 71ddd2e
   * - C5
     - The documents gave three sampling points for the bit. A write landing
       in the cycle where the strobe rises acts in that frame.
     - note
     - One definition: the core cycle after byte 0 enters the port register.
       The integration notes say that a frame starting within about 100 ns
       of the write may or may not follow it.
     - runs ``frame_check`` and ``check_cut`` write the bit in the middle of
       a frame; a write on the sampling cycle itself is not tried
     - passes on the RTL of revision 2
   * - C6
     - A ``pipe_reset`` while the last offset byte is on the port removes the
       check byte; the frame has every offset and is counted in
       ``band_sent``. A reset while the check byte is on the port leaves the
       frame complete. With the ``band_sent`` event register on the pipeline
       reset, a reset at the edge that shows the last offset byte clears the
       event, and that frame goes uncounted.
     - minor
     - The ``band_sent`` event register is on the chip reset alone. Both
       windows and their outcomes are written in the interface and the
       integration notes.
     - bench test ``last_offset``: the ``pipe_reset`` write aimed at eight
       core-cycle phases around the last offset byte with the check byte on
       and four with it off, with the frame's bytes, ``band_sent``,
       BAND_COUNT and the band number checked each time. Run ``check_cut`` puts one
       reset in the last offset byte and one in the check byte, and does not
       reach the edge that shows the last offset byte.
     - passes on the RTL, with 4 of the 8 aimed writes landing on the edge
       that shows the last offset byte; fails on the RTL with the register
       on the pipeline reset
   * - C7
     - The XOR check misses a data line stuck at 0, a line stuck at 1 in a
       frame with an even number of bytes, two errors in one bit column and
       bytes out of order.
     - note
     - This is what the requested XOR can detect. The integration notes list
       it.
     - none; a property of the check
     - not tested
   * - C8
     - A revision 1 host driver rejects ID 0xC2C2, and a driver that writes
       1s to unused CONTROL bits turns the check byte on.
     - note
     - The integration notes say how a driver tells the revisions apart and
       that unused bits are written as 0.
     - run ``frame_check`` reads ID 0xC2C2
     - passes on the RTL of revision 2; writing 1s to CONTROL[15:4] is not
       tried
   * - C9
     - The new registers stay outside the scan chains unless the ECO joins
       them, which the interface did not settle.
     - note
     - The ECO joins each new flop to a chain with metal only.
     - scan shift simulation on the revision 2 netlist (``make gate``)
     - waits for the revision 2 layout
   * - C10
     - The change needs 10 flops, 8 XOR and about 17 multiplexers, and each
       spare group has one of each, so groups up to about 300 um away are
       used.
     - note
     - The ECO script reports each spare used with its distance, and the
       new paths are timed on the sign-off extraction.
     - sign-off slack on the revision 2 layout
     - waits for the revision 2 layout
   * - C11
     - A multicycle written from the port registers without ``-to`` would
       relax the new path from the port registers to the check register.
     - note
     - None needed: the offset port's multicycles end at the output ports
       (``-to $offset_outputs`` in the interface constraints).
     - constraint text read; sign-off slack on the revision 2 layout
     - the constraint is as stated; slack waits for the layout
   * - C12
     - The integration notes gave 3.53 us for a frame at eight zones
       (3.57 us with the check byte), and the specification had no bench run
       for the bit.
     - note
     - Both documents are updated.
     - document text
     - done

Compact derivative review
-------------------------

The plan of the compact derivative (the specification's section Compact
derivative) was read for faults from the requirements and the specification
alone, commonest cases first. The first placement and global route trial ran
before this reading ended; its figures are named where they bear on a row.
Each row has its failing case and the trial or check that shows it
(``runs/compact.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - D1
     - Metal5 runs east-west, so wires cross rows B and C only on Metal2 and
       Metal4, through the gap, the spine and a 20.72 um east strip of halo.
       The chip crossed 277 nets through about 433 um of open wall (0.64 per
       um). The derivative's 563 crossing nets at placement need 1.81 per um
       through 310.7 um, 2.8 times the chip's density.
     - serious
     - Widen the gap from 140 to 180 um between the halos, taking 40 um
       from the spine. The gradient and density units settle in channel 2
       beside the line n-1 buffers and the LUT on their own, so the operand
       bus stays in channel 2.
     - crossing count at placement, global route overflow and congestion by
       region
     - trial 1 (140 um gap): 563 nets, GRT-0232 at the gap's south mouth;
       trial 3 (180 um gap, solver held in channel 2): 341 nets, no
       overflow, gap at 75.3% mean use
   * - D2
     - The requirement sets the chip's die by 53% utilization. At 2,600 um
       the derivative is at 58.4% at synthesis and about 63% with the chip's
       final cell area; at 53% it would need about 2,691 um.
     - note
     - The derivative's outline is its own goal (at most 6.76 mm2 in its
       configuration), and its locked limits hold no outline. The plan sizes
       it against the project's routability bound of 70%.
     - sign-off goals of the derivative; the floorplan check's utilization
     - plan text
   * - D3
     - The 63% counts macros against the whole core. The cells fill about
       50% of the area left free by macros, halos and the gap (34.5% on the
       chip), and a placement target of 0.72 lets hot spots pack tighter.
     - moderate
     - The floorplan check holds the core's utilization under the target
       density, so the target stays above 63%. The congestion by region at
       global route shows whether hot spots pack too tight.
     - congestion by region at global route
     - trial 3: channel 2 at 70.0% mean use, 1,981 tiles over 90%, none
       over 100%
   * - D4
     - Rows B and C end 0.72 um from the east core edge, so the east strip
       is 20.72 um of halo with no cell site. The register bus to the units
       in channel 2 (about 60 to 70 nets), east pads facing the wall and the
       ``clk_core`` trunk must use it unbuffered or go round through the gap.
     - moderate
     - None in the row widths, which leave 310.7 um for spine, gap and east
       strip together; the gap takes the bus. Placed and routed timing of
       the register bus shows the cost.
     - placed timing at slow; congestion of the east strip
     - open: no register-bus path among trial 3's worst at global route
   * - D5
     - ``clk_core`` enters at the middle of the east edge, which now faces
       row C. The root buffer stands in the north-east corner of channel 2,
       and the trunk into channel 1 crosses at least 443 um of wall with no
       buffer site.
     - moderate
     - The tree is built as for the chip; the clock arrival in each channel
       is read at the tree stage.
     - tree report of ``clk_core`` at slow, placed timing of crossing paths
     - open
   * - D6
     - The paths between row D and channel 1 (addresses and write data of
       the line n-1 buffers and the LUT, and the outputs of their read-data
       registers) run 1.5 to 2.5 mm and have no budget. A retiming register
       would change the RTL.
     - moderate
     - The read-data registers keep their 150 um from the pins; the other
       paths are read in placed and routed timing.
     - placed timing at slow, layout check of read-data register distance
     - open: no row D path among trial 3's worst at global route
   * - D7
     - Rows A and D ended 28.24 um from the east core halo, a strip too
       narrow for a spare group, with the register box in the corner of
       channel 1: a cell there would be about 312 um from a group. 80
       groups of 13 are exactly 2.0% of 52,000 instances.
     - moderate
     - Rows A and D start 178.24 um from the west core edge, so their east
       halos meet the core edge, which also widens the link corner to
       about 178 um. The spare script adds groups until every cell is within
       225 um and then until they hold 2.5% of the instances at placement.
     - layout check's spare distance and share
     - rows moved in trial 2; share open until the first final layout
   * - D8
     - The decap rule fills three quarters of each free stretch beyond three
       sites at each end, which reaches half of the free area only where
       stretches average 18 sites or more, less likely at 50% density.
     - moderate
     - Measured after the decap step.
     - layout check's decap share
     - open
   * - D9
     - Link pause: the pause pad sits 15 um nearer the corner, and the budget
       of about 1.16 ns leaves 0.41 ns for the register-to-pad wire as on the
       chip.
     - note
     - None needed.
     - placed timing of ``link_pause``; sign-off clocks and ports
     - open
   * - D10
     - No cell site lies beyond rows A and D, but pads do. At least 13 south
       pads face row D and run along its band to its ends. Row D's band is
       18.9 um after snapping to the cell rows, under the 20 um back halo
       (as on the chip).
     - note
     - None; the nets are repaired for slew and capacitance like any other.
     - placed slew and capacitance; sign-off electrical
     - open
   * - D11
     - 22 pads at 89.09 um leave 9.09 um between pad cells, filled by the
       ring's fillers. Rows A and D have three seams of 4.80 um as on the
       chip.
     - note
     - None; pad ring DRC and LVS judge the ring.
     - sign-off drc and lvs
     - open
   * - D12
     - The BIST controller is in channel 1, while the zone banks, the line
       n-1 buffers, the LUT and the 13 BIST output pads are across the wall.
     - note
     - Timed in the bist mode like the chip.
     - placed timing in the bist mode; BIST fault runs on the final netlist
     - open: trial 3 reads -0.065 ns at global route on the BIST data into
       ``u_scan0`` in the functional mode
   * - D13
     - IR drop: same pads and current, same strap pitch; the local current
       density rises by about 1.5 times.
     - note
     - None.
     - sign-off ir
     - open
   * - D14
     - Scan chains are ordered by placement distance, which ignores the
       wall, so a chain may zigzag through the gap.
     - note
     - Counted with the crossing nets, which include scan connections.
     - crossing count at placement; shift-mode hold at fast
     - open: counted in the 341 of trial 3; hold waits for the first final
       layout
