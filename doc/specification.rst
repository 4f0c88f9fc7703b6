Ruffe-C2C specification
=======================

Ruffe-C2C measures color-to-color misregistration on a digital web press. The
front-end FPGA sends every pixel as its scan (RGB, 10 bits each) and its
rendered reference (CMYK, 8 bits each). We convert the scan to density through
a LUT, predict the density from the reference through a 3x4 ink matrix, and
keep the three residuals. From the reference we form the in-track and
cross-track gradients of C, M and Y, with K as the register reference. For
every pixel, 21 gradient cross-products and 18 gradient-residual products are
added into the sums of its zone, which is 256 pixels wide and one band of lines
high. At the end of a band the solver builds each zone's 6x6 normal equations,
weights each 2x2 ink block by the spectral coupling of its two inks, and
solves them in FP32 for six offsets. The smoother filters the offsets, and the
offset port sends them to the head controller, which turns them into firing
delays and image shifts.

The chip is one flat level in IHP SG13G2. The top module ``ruffe_c2c`` holds
the 88 pads and the core ``c2c_core``. What is seen at the pins and in the
registers is given in the Ruffe-C2C interface, which the testbench checks.

Rates
-----

The core clock runs at 120 MHz (8.333 ns). With ``LANES`` multipliers a pixel
takes ceil(39 / ``LANES``) cycles, because each pixel needs 39 products. At
the planned 10 lanes that is 4 cycles, or 33.33 ns a pixel, which is
30 Mpixel/s. The link carries two 32-bit words a pixel at 60 MHz, which is
also 30 Mpixel/s. At 2,048 pixels a line and 100 dpi that is 14,650 lines/s,
or about 220 m/min of web.

Because the core and the link run at the same pixel rate, the core must not
lose a cycle at a line, zone or band boundary. The link pause covers only the
difference between the two oscillators.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cycles a pixel
     - idle lane slots a pixel
     - core rate (Mpixel/s)
     - delivered (Mpixel/s)
   * - 8, 9
     - 5
     - 1, 6
     - 24
     - 24
   * - 10
     - 4
     - 1
     - 30
     - 30
   * - 11, 12
     - 4
     - 5, 9
     - 30
     - 30
   * - 13
     - 3
     - 0
     - 40
     - 30, link-limited

``LANES`` is a parameter of ``c2c_core``. The RTL supports ``LANES`` 10 to
13, because the line buffer's slot timer is two bits wide and cannot count the
five cycles a pixel of 8 and 9 lanes. The requirement accepts 8 to 13
lanes, but only 10 and 13 keep the link rate without paying for idle lanes.
After the first synthesis we keep whichever of 10 and 13 brings the design
nearer 33,000 cells, and record the count and the choice with that run. If
10 lanes is already over, the planned size is corrected and the function is
kept. The throughput goal stays at 30 Mpixel/s with either choice, because the
link caps it. The workload run measures it against a floor of 29.9 Mpixel/s,
which allows for the edges of the measured window.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
     - cells (estimate)
   * - Link receiver
     - ``c2c_link_rx``
     - capture flops, 32-entry by 34-bit asynchronous FIFO, frame decode,
       pause
     - 2,000
   * - Line buffers
     - ``c2c_linebuf``
     - addressing, read-data registers and write-data hold cells of the nine
       line-buffer macros
     - 2,600
   * - Density unit
     - ``c2c_density``
     - LUT port and lookups, ink matrix and LUT registers, ink-matrix
       prediction, three residuals
     - 2,000
   * - Gradient unit
     - ``c2c_gradient``
     - six gradients of C, M and Y
     - 1,000
   * - MAC array
     - ``c2c_mac_array``
     - ``LANES`` signed multipliers, 39 accumulators in two sets, zone-bank
       update, band handling
     - 13,000
   * - Solver
     - ``c2c_solver``
     - FP32 conversion, coupling weights, LDL^T factor and solve, pivot check
     - 8,000
   * - Smoother and offset port
     - ``c2c_smoother``, ``c2c_offset_tx``
     - filter of 48 offsets, frame to the head controller, ``ofs_clk``
       divider
     - 2,000
   * - SPI and registers
     - ``c2c_spi``, ``c2c_regs``
     - SPI slave, central register part (decode, access rules, status,
       interrupt) and register bus
     - 1,500
   * - Memory BIST
     - ``c2c_mbist``
     - March C- on all 12 macros through their BIST ports
     - 1,000
   * - Clocks, resets, test
     - ``c2c_clkrst``
     - reset synchronizers, test clock multiplexers, scan output selection
     - 500

The estimates add up to about 33,600 cells, which is the planned 33,000
within their accuracy. The MAC array dominates and moves with ``LANES``.

Every kit cell that the RTL names sits behind a wrapper:

- ``c2c_sram_512x32`` and ``c2c_sram_512x64`` hold the macro as ``u_macro``
  with its read-data register, BIST port and comparator, all three on a
  clock gate of their own.
- ``c2c_clock_gate`` holds sg13g2_slgcp_1, with ``scan_en`` as its test
  enable.
- ``c2c_sync`` is the two-flop synchronizer, and ``c2c_clock_mux`` the test
  clock multiplexer.

The pads are instantiated in ``ruffe_c2c`` only.

Pipeline
--------

While line n+1 streams in, the core processes line n. At pixel x it reads the
reference of line n (CMYK), the reference of line n-1 (CMY) and the scan of
line n, and writes the incoming words back at the same addresses, so the
buffers rotate in place and need no pointer swap. The cross-track gradient of
line n takes pixels x-1 and x+1 from a three-pixel shift register. The density
unit makes three LUT reads a pixel, one for each scan channel. The ink-matrix
multipliers and the MAC lanes are each split into two pipeline stages.

Lines, pages and bands
~~~~~~~~~~~~~~~~~~~~~~

The line and pixel counters follow the frame codes and never a free-running
count:

- Codes 10 and 11 both start a line. Code 11 also starts a page, so the first
  line of a page is a normal line and is never dropped.
- Only interior pixels are accumulated. The first and last pixel of a line,
  the first and last line of a page, and the first line after a
  resynchronization have no neighbour on one side and add nothing.
- A line is never held waiting for pixel x+1 of the next line. The last line
  of a page is known only when the next page starts. It is processed against
  the new page's first line and its products are discarded.
- After any reset, a BIST run, the setting of ``enable`` or a broken line,
  words are dropped until the next line start. Nothing is accumulated until
  two lines of the page are in the buffers, so unwritten buffer contents never
  reach a sum, in simulation or in silicon.
- A band counts accumulated lines only. Lines that add nothing do not count,
  and a band that is still open at the end of a page continues into the next
  page.
- A band that is open when a resynchronization, the clearing of ``enable``
  or a BIST start occurs is discarded. It is neither solved nor sent, and
  ``band_dropped`` is set. A BIST start is accepted only while the chip is
  idle, so in practice the clearing of ``enable`` has already discarded the
  band.

The link receiver pairs each scan word with the reference word after it and
passes whole pixels only. Beside the pixel it tells the line buffer when it
holds a scan word (``held_word``) and whether that word starts a line
(``held_start``), so that the line buffer also accounts for words that it
has not yet taken. The receiver sets no status bit for a line: the line
buffer reports each broken or too-long line once. A line whose only word is its
start word is then a broken line like any other:

- A start word loaded over a held start word gives the new line start
  ``pix_cut``, and the line buffer treats the lost line as broken, with
  ``frame_error``, a resynchronization and the discard of the open band.
- A line start still in the receiver, as a held start word or as a whole
  pixel not yet taken, that disappears at a link reset or through the
  receiver's discard term (``enable`` clear or BIST running) marks the line
  cut until the next line start, as for a line with pixels.
- A held word that is not a line start, while the line already has all its
  pixels, sets ``frame_error`` at once. The line buffer reports a line's
  words beyond its end once, at the first of them, held or taken as a whole
  pixel, and not again until the next line start, so the report is one
  pulse however long the receiver holds the word. A line start or page start
  that replaces such a word follows a whole line and is not a broken line.

MAC array and zone banks
~~~~~~~~~~~~~~~~~~~~~~~~

The MAC array takes the six gradients (9-bit signed) and the three residuals
(16-bit signed) as one registered operand bus, one valid cycle a processed
pixel. Lane l in phase k computes product p = k * ``LANES`` + l, so each of
the 39 accumulators has exactly one lane and one phase as its source and no
accumulator needs an adder tree.

One set of accumulators sums one zone's 256 pixels of a line. It then hands
over to the second set while its sums are added into the zone bank. That is
one read and one write a sum, 78 accesses in the next 1,024 cycles. Each
hand-over carries its bank number and a first-line flag. The first line of a
band writes the bank instead of adding, so the bank needs no clearing pass.

The banks ``u_zone0`` and ``u_zone1`` are used in turn. A bank closes only
after the zone-7 update of its last line has been written, about 100 cycles
after the band edge, and only then is it handed to the solver. If the solver
still holds the bank that the next band needs, the pipeline holds at the next
line start, the FIFO fills, ``link_pause`` rises and ``interlock`` is set.
With 2,048-pixel lines the band after next needs the bank no earlier than two
line times (16,384 cycles) after the band edge, and the solver releases it
after about 100 + 8 x 1,024 = 8,292 cycles, so the hold occurs only at short
geometries.

Line length (256 times ``LINE_ZONES``, 256 to 2,048 pixels) and band height
(2 to 64 accumulated lines) are registers with production reset values, so
the testbench can run whole bands quickly. Zones stay 256 pixels wide, so a
zone hand-over is always 1,024 cycles after the previous one.

The sums are exact. In a band of 64 lines a zone has at most 16,384 pixels,
so a sum of gradient products (each under 2^16 in magnitude) stays under 2^30
and fits 32 bits, and a sum of gradient-residual products (each under 2^23)
stays under 2^37 and fits 40 bits. Bank words are 64 bits.

Solver and smoother
~~~~~~~~~~~~~~~~~~~

The solver reads a closed bank zone by zone, at word address zone * 64 + p,
and uses the bank's spare words as scratch. It handles the zones present in
about 1,024 cycles each, so eight zones take 8,192 cycles, one line time. Its
FP32 multiplier and adder are pipelined three stages each, and the sequencer
waits out the latency between dependent operations, so there is no
single-cycle accumulate loop.

A pivot that fails the check removes only its own unknown. The other unknowns
of the zone are still solved, the removed offset gets its valid bit at 0 in
the frame, and the smoother holds that offset's last state. The exact steps
follow in the next section.

The smoother keeps a 24-bit state for each of the 48 offsets and applies the
first-order filter given in the Ruffe-C2C interface (section Smoother). The
offset port then sends one frame a solved band.

.. include:: arithmetic.rst

Memories
--------

Every macro is a single-port IHP SRAM with a BIST port. All twelve sit behind
the wrappers, which register the read data at the macro's pins, so read data
is valid two cycles after the request cycle.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - holds
     - words used
     - accesses a pixel group
     - ``bist_fail`` bit
   * - ``u_core/u_linebuf/u_ref_a0`` to ``u_ref_a3``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - line n CMYK, pixel x in macro x mod 4
     - 2,048
     - 1 read and 1 write each
     - 0 to 3
   * - ``u_core/u_linebuf/u_ref_b0`` to ``u_ref_b2``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - line n-1 CMY, four pixels in three words
     - 1,536
     - 1 read and 1 write each
     - 4 to 6
   * - ``u_core/u_linebuf/u_scan0``, ``u_scan1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - line n RGB, two pixels a word, pairs alternating
     - 1,024
     - 1 read and 1 write each
     - 7, 8
   * - ``u_core/u_density/u_lut``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - {dR, dG, dB}, 10 bits each, indexed by reflectance[9:1]
     - 512
     - 12 reads
     - 9
   * - ``u_core/u_mac_array/u_zone0``, ``u_zone1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 8 zones by 39 sums, one a word, then solver scratch
     - 312 and scratch
     - ping-pong
     - 10, 11

A pixel group is four pixels, 16 cycles at 10 lanes. The macro is
``u_macro`` inside each wrapper instance. ``A_BM`` and ``A_BIST_BM`` are tied
high because every write is a whole word, ``A_DLY`` is tied to 1, and
``A_BIST_CLK`` joins the macro's clock.

Note that at 13 lanes a pixel takes three cycles and the LUT is read in every
cycle, which is why host LUT accesses are allowed only while the chip is idle.
The LUT port multiplexer and write path sit outside the ``pipe_reset`` domain.

Read timing
~~~~~~~~~~~

The macro Liberty gives a clock-to-DOUT of 6.4 to 6.6 ns at the slow corner,
over the table's range of slew and load. The read-data register must capture
within the same 8.333 ns cycle:

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - period
     - 8.333
   * - setup uncertainty (3%)
     - -0.25
   * - clock-to-DOUT, 6.6 ns with 5% derate
     - -6.93
   * - setup of sg13g2_sdfrbp_1 at slow
     - -0.30
   * - left for wire and clock skew
     - 0.85

So the read-data registers are placed within 150 um of the macro's pins, and
the data goes nowhere else in that cycle. We give each macro and its
read-data registers a local clock subtree with at most 0.3 ns of skew between
the macro's clock pin and the registers, which leaves about 0.5 ns for the
wire. One shared leaf is not possible because the fanout limit of 8 is far
below a macro and its 32 or 64 registers. The pin-edge halo is 10 um so that
these registers fit beside the pins.

The subtree hangs below a clock gate in the wrapper (``u_clock_gate``), since
the tree builder gives a gated net a tree of its own and would otherwise put
all twelve macros on one macro tree, about 0.8 ns ahead of their registers.
The gate opens in the request cycle, in the cycle after a read for the
read-data register, and whenever BIST is enabled, checks or clears. So the
read-data register holds the last read through idle and write cycles without
relying on the macro output.

Write hold
~~~~~~~~~~

At the slow corner the macro needs about 1.05 ns of DIN hold and 0.85 ns of
address hold, against about 0.45 ns of clock-to-Q from the write registers.
Every macro input therefore needs about 0.6 ns of added delay. With 512 data
bits, 108 address bits and the controls, that is about 600 delay cells, which
are budgeted in the line-buffer estimate and placed beside the pin edges.

Access ownership
~~~~~~~~~~~~~~~~

The pipeline owns the macros while ``enable`` is set, and BIST owns all of
them while it runs. The host reaches only the LUT, and only while the chip is
idle (``enable`` clear and nothing in flight) and BIST is not running. Every
other LUT access and write of a configuration register is refused with the
``refused`` status bit, and a BIST start outside idle is refused with
``bist_refused``. Setting ``enable`` is refused only while BIST runs, and is
accepted at any other time, even while a band is still being solved. The full
rules are in the Ruffe-C2C interface, section Access rules, and the section
Registers below shows how the decode applies them.

Registers
---------

The register file is split. The central part ``c2c_regs`` (``u_core/u_regs``)
keeps the SPI handshake, the decode and the access rules, CONTROL, COMMAND,
STATUS, IRQ_MASK and ``irq``, and returns the read data through ``rd_data``
and ``ack_toggle``. Every configuration register sits in the unit that uses it,
behind a register bus, so that no path between the central part and a unit in
another region goes without a register at the unit's edge. As one block of 213
registers with a read multiplexer wired to every region, the register file
missed setup three times, by up to 1.62 ns, whether it was left scattered or
held in a box, because its wires converged wherever it stood.

Register structure
~~~~~~~~~~~~~~~~~~

- The central part broadcasts each accepted access to the units as
  ``bus_valid``, ``bus_write``, ``bus_address[4:0]`` and ``bus_data[15:0]``,
  all from registers. A refused access never reaches the bus.
- Each unit takes the bus into input registers of its own
  (``c2c_config_slice``), but only for its own addresses. This also keeps the
  flat synthesis from merging the input registers of all units into one set.
- Each unit answers through a reply register of its own (``reply_valid``,
  ``reply_data``), which holds 0 when the unit does not answer. The replies
  are ORed in ``c2c_core`` and registered again at the input of the central
  part. The central part acknowledges a bus access only after its reply, so
  accesses stay in SPI order.
- The control outputs ``enable``, ``link_reset``, ``pipe_reset`` and
  ``bist_start`` leave the central part from registers, and ``enable`` and
  ``bist_start`` pass one more register at the edge of the units that use
  them: the line buffer keeps its own copy of ``enable``, the link receiver
  registers its discard term (``enable`` clear or BIST running) in the same
  cycle, and the MBIST controller registers the start. So both units see
  ``enable`` change in the same cycle, one cycle after the central part.
  Everything that the central part reads from the units is registered at its
  input: the pipeline's idle terms, the six events, ``band_count`` and the
  BIST status. Each idle term is itself a register of its unit (the offset
  port's is registered in ``c2c_core``), so their AND shows all units as they
  were in one cycle.
- ``link_reset`` and ``pipe_reset`` drive only the reset synchronizers'
  asynchronous clears, so their domains' registers clear during the cycle
  after the bit is set, as late as the reset tree brings the clear (about
  5 ns at slow for ``pipe_rst_n``). No register of another reset domain reads
  such a domain directly. The central part keeps a hold term for each bit,
  ``link_hold`` and ``pipe_hold``: a register set at the same edge as the bit
  and cleared one cycle after it, while the synchronizer still holds the
  domain in reset. Every signal that crosses from the link receiver's read
  side (``linkc_rst_n``) or the pipeline (``pipe_rst_n``) into another reset
  domain passes a hold mask (``c2c_hold_mask``, one kit cell per bit, kept
  through synthesis), which gives the signal's reset value while the term is
  set: the receiver's discard term, ``pix_ready`` and ``resync`` (pipeline
  to receiver); ``pix_valid``, the line and page flags, ``pix_restart``,
  ``pix_cut`` and the held-word signals (receiver to line buffer); the
  receiver's overflow and frame error, the pipeline's events, idle terms and
  ``band_count`` (to the central part); the pipeline macros' BIST compare
  flags (to the MBIST controller); and, inside the offset sender, what
  ``band_sent``, the port registers and the port's idle term load from the
  frame sequence. A term is set only while its domain is in reset or
  entering it, and the masked values are the domain's reset values, so the
  function is that of an instant reset. In the cycle of the assertion the
  receiving registers take those values from the term's register, a path
  that standard timing covers; the path through the synchronizer's clear
  reaches them only through a closed mask. Our own check on the routed
  database (``make check-reset-arcs``) times the assertion paths with
  OpenSTA's preset and clear arcs enabled, each bit's hold term held at 1
  (``make formal-reset-hold`` proves the term set whenever its bit is), in
  func and bist at slow, typical and fast. Its slack must be 0 or more.
- The bus registers and the units' settings are on ``core_rst_n``, with the
  reset values of the register map, and ``pipe_reset`` keeps them.

.. list-table::
   :header-rows: 1

   * - unit
     - holds
     - answers for
   * - ``c2c_density``
     - INK_RA to INK_BB, LUT_ADDR, LUT_WDATA_LO, the LUT host port
     - the same, LUT_RDATA_LO and LUT_RDATA_HI, and a LUT_WDATA_HI write
       once the word is written
   * - ``c2c_linebuf``
     - LINE_ZONES
     - LINE_ZONES
   * - ``c2c_mac_array``
     - BAND_HEIGHT, a copy of LINE_ZONES
     - BAND_HEIGHT
   * - ``c2c_solver``
     - PIVOT_SHIFT, a copy of the ink matrix
     - SOLVER[12:8]
   * - ``c2c_smoother``
     - SMOOTH_SHIFT
     - SOLVER[2:0], in the same cycle as the solver

The line buffer and the MAC array both use LINE_ZONES, and the density unit
and the solver both use the ink matrix. We give each user a copy of its own,
written by the same bus access, rather than one owner and a registered copy.
The copies then change in the same cycle and never differ, and no wire runs
between the two units, which sit in different rows. The copies cost 100
registers, as a registered copy would. A copy that answers no read is still
checked by the frames, because the MAC array's LINE_ZONES sets the frame
length and the solver's ink matrix sets the coupling weights.

Cycle counts
~~~~~~~~~~~~

Edges are counted in ``clk_core`` from the first edge that samples the
request toggle, which is the synchronizer's first stage:

.. list-table::
   :header-rows: 1

   * - access
     - in effect at edge
     - acknowledged at edge
   * - write of CONTROL, COMMAND, STATUS or IRQ_MASK
     - 4
     - 4
   * - read of a central register
     -
     - 4
   * - write of a unit's register
     - 6
     - 8
   * - read of a unit's register
     -
     - 8
   * - LUT_WDATA_HI write
     - 7, the LUT word
     - 11
   * - LUT read
     -
     - 11

Edges 1 and 2 are the synchronizer and edge 3 captures the request. The bus
registers load at edge 4, the unit's input registers at edge 5 and its reply
register at edge 6 (edge 9 for the LUT, whose word is in the wrapper's
read-data register from edge 8). The reply reaches the central part at edge
7 (10), which writes ``rd_data`` and toggles ``ack_toggle`` at edge 8 (11).
The bus adds two edges to a configuration write and three to a LUT read.

Edge 1 comes at most 8 ns (the bound on every crossing) plus one period after
the SPI edge, and one period later if the first stage resolves late, so edge
n is at most 8 + (n + 1) x 8.333 ns after the SPI edge.

- Write budget, 100 ns (12 core cycles) after the 32nd rising edge: a
  setting is in place at edge 6, at most 66 ns, and a LUT word at edge 7, at
  most 75 ns. A central register is written at edge 4, at most 50 ns, and
  ``irq`` follows at edge 5.
- Read budget: the request toggles at the 8th rising edge, and the SPI loads
  bit 15 at the 16th only if its synchronized acknowledge matches. The
  acknowledge synchronizer takes two of those eight periods, so ``ack_toggle``
  must arrive before the 14th edge, 300 ns (36 core cycles) after the 8th. A
  LUT read toggles it at edge 11, at most 108 ns, and ``rd_data`` is written
  in the same edge and held until the next request.

These bounds start at the SPI flop's clock. With about 3 ns of clock
insertion and the 8 ns bound on the acknowledge's return crossing, a unit's
setting is in place after about 69 ns and a LUT word after about 78 ns, and
a LUT read is acknowledged after about 119 ns against the 300 ns budget.

The testbench checks at the pins that ``irq`` follows an IRQ_MASK write and a
STATUS clear, and ``link_pause`` a ``link_reset`` write, within 100 ns of the
32nd edge, and every read it makes checks the read budget. A unit's setting
shows at no pin within 100 ns, so its write budget rests on the count above.

Access rules with late status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decode applies the access rules one edge after it captures a request,
from its own CONTROL bits and from the registered status. The pipeline status
reaches it two cycles after the state that it shows, and ``bist_running`` one
cycle after.

- No accepted access reaches a busy unit. A C access is accepted only when
  ``enable`` is clear now and every idle term was 1 two cycles ago. The units
  leave idle only by taking link words, which the line buffer does only while
  its copy of ``enable`` is set, and every hand-over between units is covered by the
  sender's or the receiver's term (a bank stays in the MAC array's term until
  the solver is done with it). This holds only because every idle term
  reaches the central part through the same number of registers (one in
  its unit, one in the central part); a register added to one term alone
  would open a one-cycle hole at a hand-over. So a pipeline that is idle with ``enable``
  clear stays idle for as long as ``enable`` stays clear. ``enable`` was clear
  three cycles earlier as well, so the line buffer's copy, one cycle behind,
  was clear when the idle terms were sampled, because it changes only in the decode of a
  CONTROL write, and two requests are at least eight ``spi_sclk`` periods
  (48 core cycles) apart, since frames never overlap. Clearing ``enable``
  starts the line buffer's discard of the open band one cycle later, about
  9 cycles after the write against the 48 to the next decode. The central
  part handles one request at a time, so ``enable`` cannot be set before the
  accepted write reaches the unit two edges later.
- A BIST start is issued by the decode itself and registered again at the
  controller, and ``bist_running`` shows in the central part three cycles
  after the start pulse, long before the next request can. No C access or setting of a CONTROL bit
  is therefore accepted while BIST runs. The reset bits that refuse a BIST
  start are the central part's own.
- The late status can only refuse more. An access that arrived in the first
  two cycles after the pipeline became idle, or the first cycle after BIST
  ended, would be refused. STATUS shows the same late view of ``idle`` and
  ``bist_running``, so a host that waits for them is never refused.
- No refusal is lost. ``refused`` and ``bist_refused`` are set in the decode
  cycle from the central part's own state, and a refused access never reaches
  the bus. The unit events are one-cycle pulses that pass two registers at the
  clock rate, so each one sets its sticky bit two cycles late but always. A
  write of 1 to clear a bit in that cycle leaves the arriving event set.
- The range checks of LINE_ZONES and BAND_HEIGHT are made in the decode,
  before the bus.
- A LUT_WDATA_HI write starts the host port in the density unit and steps
  LUT_ADDR in the same edge. The unit answers a LUT write once the word is
  written and a LUT read once the word is in the read-data register, so the
  next frame sees the stepped address and the new word. A refused LUT read
  and a read of LUT_WDATA_HI are answered with 0 by the central part.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - domain
   * - ``clk_core``
     - pad, mid-east
     - 8.333, 40 in shift and capture
     - everything but the two below
   * - ``link_clk``
     - pad, north edge next to the north-west corner
     - 16.667
     - capture flops, FIFO write side, pause
   * - ``spi_sclk``
     - pad, east
     - 50
     - SPI shift register and bit counter
   * - ``ofs_clk``
     - generated, ``clk_core`` / 4, at the ``ofs_clk`` output
     - 33.333
     - forwarded with the offset port

The three source clocks are asynchronous to each other. Data crosses between
them at these places only:

- the FIFO's Gray-coded pointers, each through a two-flop synchronizer
- the SPI request and acknowledge toggles, with the address and data held
  stable while the toggle crosses
- the reset synchronizers

Every crossing and asynchronous input is bounded by a maximum delay of 8 ns.
That is under one ``clk_core`` period, so held data has settled before its
toggle leaves the synchronizer.

Resets
~~~~~~

``rst_n`` asserts asynchronously everywhere. Its release is synchronized by a
two-flop synchronizer in ``clk_core`` and another in ``link_clk``, each placed
next to its clock's pad. The CONTROL bits ``link_reset`` and ``pipe_reset``
each reset one part of the core alone.

.. list-table::
   :header-rows: 1

   * - reset net
     - asserted by
     - released in
     - resets
   * - ``core_rst_n``
     - ``rst_n``
     - ``clk_core``
     - central register part, register bus and units' settings, LUT port,
       MBIST, ``ofs_clk`` divider, offset port registers and the ``band_sent``
       event register
   * - ``pipe_rst_n``
     - ``rst_n`` or ``pipe_reset``
     - ``clk_core``
     - line history, MAC array and bank state, solver, smoother, frame and
       band number
   * - ``linkc_rst_n``
     - ``rst_n`` or ``link_reset``
     - ``clk_core``
     - FIFO read side
   * - ``link_rst_n``
     - ``rst_n`` or ``link_reset``
     - ``link_clk``
     - capture flops, FIFO write side, ``link_pause`` (held at 1)
   * - ``spi_rst_n``
     - ``rst_n``
     - not synchronized
     - SPI toggles, held address and data, shift register

``spi_cs_n`` high clears only the SPI bit counter and shift register. The
toggles and held data reset on ``rst_n`` alone, so a write survives a rise of
``spi_cs_n`` at any time after its 32nd edge. ``spi_sclk`` is not
free-running, so both SPI releases rely on the clock being idle: low while
``spi_cs_n`` is high, and held low around the release of ``rst_n``. The
crossing entries for these resets give that reason.

The offset port registers, the ``band_sent`` event register and the
``ofs_clk`` divider reset on ``rst_n`` only. ``pipe_reset`` clears strobe and
data through the port's phase enable, so a frame cut by ``pipe_reset`` ends at
the next byte boundary and the port never changes outside its window. A
``pipe_reset`` at the edge that shows the last offset byte keeps that frame's
``band_sent``.

The minimum lengths are given in the Ruffe-C2C interface (section Resets). They
follow from the clocks that each reset must clear:

- ``rst_n`` low for 100 ns spans six ``link_clk`` and twelve ``clk_core``
  cycles, so both synchronizers and the FIFO pointers see it. The 100 ns of
  idle SPI before and after the release covers the unsynchronized SPI reset.
- ``link_reset`` and ``pipe_reset`` need four cycles of their clocks. Two SPI
  writes are at least 33 ``spi_sclk`` periods (1.65 us) apart, so a set and a
  clear of a CONTROL bit always last long enough.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - SDC
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - functional
     - 0
     - 0
     - ``clk_core``, ``link_clk``, ``spi_sclk``, ``ofs_clk``
   * - ``bist``
     - functional, BIST enable held at 1
     - 0
     - 0
     - as ``func``
   * - ``shift``
     - test
     - 1
     - 1
     - ``clk_core`` at 40 ns, reaching every register
   * - ``capture``
     - test
     - 1
     - free, with its input budget
     - ``clk_core`` at 40 ns

In test mode ``c2c_clkrst`` switches the ``link_clk`` and ``spi_sclk`` trees
to ``clk_core``, bypasses the reset synchronizers, and puts the scan chains on
the pins. Each clock multiplexer and reset synchronizer is placed beside its
clock's pad, the ``link_clk`` ones in the north-west cluster, because a detour
to the far side of the core would cost the pause path about 1.5 ns that it
does not have.

Clock tree
~~~~~~~~~~

Release 1.2 let the tree builder choose its cells, and it took sg13g2_buf_16
for every clock buffer: 2,843 of them drew 27.4 mW of the 58.6 mW on the
workload (Ruffe-C2C power record, release 1.2). Release 1.3 plans the tree
for power as below. The figures marked as expected come from trials of the
tree stage on release 1.2's placement at 8 threads, with placement
parasitics and the eighth sign-off run's activity (Ruffe-C2C power record,
tree trials); the record compares them with the tree stage and the sign-off
of the release run.

Sinks
  Registers by clock and core quadrant (the core is 2,109 um square, the
  ``clk_core`` pad at mid-east, the ``link_clk`` pad near the north-west
  corner, ``spi_sclk`` on the east edge):

  .. list-table::
     :header-rows: 1

     * - clock
       - north-west
       - north-east
       - south-west
       - south-east
       - other sinks
     * - ``clk_core``
       - 570
       - 991
       - 2,393
       - 3,719
       - 12 SRAM clock pins, the clock gates (68 in release 1.2, 70 with the
         lane pipeline gates)
     * - ``link_clk``
       - 1,149
       - 0
       - 0
       - 0
       - 32 FIFO entry gates; the port registers on their own subtree
     * - ``spi_sclk``
       - 0
       - 63
       - 0
       - 0
       - none
     * - ``ofs_clk``
       - 0
       - 0
       - 0
       - 0
       - forwarded to its pad only

  Of the ``clk_core`` registers, 2,783 are free (clocked every cycle) in
  release 1.2 and about 1,790 with the lane pipeline gates; the rest sit
  behind clock gates, 1,248 of them behind the smoother's ring gate and 1,140
  behind the MAC shadow gate.

Trunk
  The tree builder's H-tree from each clock's root, with a repeater every
  100 um (``-distance_between_buffers 100``), so that the 2.1 mm core is
  crossed in steps of one sg13g2_buf_4 each. The register tree of
  ``clk_core`` is rooted at a sg13g2_buf_8 beside its pad; the gates and the
  SRAMs hang on a second, shorter tree from the same pad, which the tree
  builder makes for sinks that are not registers. The trunk is routed with
  the default rule on Metal2 to Metal5: a non-default rule was not tried,
  since the macro rows already crowd Metal4 and Metal5.

Leaves
  One sg13g2_buf_2 for each cluster of at most eight sinks (the Liberty
  fanout limit of 8 binds clock nets too). A leaf's load is eight clock pins
  of about 3 fF and some 50 um of wire, far below what needs a buf_16. The
  branch buffers are sg13g2_buf_2 or sg13g2_buf_4, as the tree builder's
  characterization picks; each tree's root is a sg13g2_buf_8. No dummy loads
  are added (``-dont_use_dummy_load``). The distant-sink buffers and the
  fanout splits of flow/post_cts.tcl are sg13g2_buf_4; the ``link_clk`` port
  subtree keeps its sg13g2_buf_16 drive and sg13g2_buf_8 leaves.

Gated branches
  Each gated branch is built on its own below its gate, and its gate is a
  sink of the short tree, so its registers arrived up to 1.1 ns before the
  free registers' mean at slow in the first trial. After the tree,
  flow/gate_balance.tcl puts a chain of sg13g2_buf_2 (0.14 ns a stage at
  slow) in front of the clock pin of each ``clk_core`` gate whose registers'
  mean arrival lies a stage or more before the free registers' mean. The
  chain runs at the full clock rate, so it is placed ahead of the gate and
  costs little: 141 buffers on 28 gates in the trial. The SRAM clock pins
  are left early, since their read paths bind.

Expected figures at the tree stage
  .. list-table::
     :header-rows: 1

     * - figure
       - release 1.2 (eighth run's tree stage)
       - plan (trial)
     * - clock buffers
       - 2,755 sg13g2_buf_16, 162 sg13g2_buf_8
       - about 1,330 buf_2, 1,100 buf_4, 610 buf_8, 2 buf_16
     * - levels to ``clk_core`` registers
       - up to 17 buffers
       - 10 to 18 buffers
     * - ``clk_core`` arrival at slow
       - 2.39 to 4.20 ns
       - about 3.9 to 5.2 ns (placement parasitics)
     * - ``clk_core`` register spread at slow
       - 1.81 ns
       - about 1.3 ns
     * - gated branches' means at slow
       - 2.40 to 3.97 ns (all registers' mean 3.18 ns)
       - within 0.45 ns of the free registers' mean
     * - hold delay cells after the tree's repair
       - 2,080
       - about 1,330
     * - clock network power at typical
       - 29.6 mW (29.43 mW at sign-off)
       - about 10 mW, under the goal of 14.0 mW
     * - total power at typical
       - 58.9 mW (58.63 mW at sign-off)
       - about 39 mW with the tree alone, under the goal of 44.0 mW

  The ``link_clk`` port registers keep their subtree and the specification's
  limit of 3.5 ns of insertion from the pad.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - dir
     - edge
     - budget in ``func`` and ``bist``
   * - Pixel link
     - ``link_clk``, ``link_data[31:0]``, ``link_frame[1:0]``
     - in
     - west, north
     - input delay 2.0 to 10.8 ns of ``link_clk`` at its pad
   * -
     - ``link_pause``
     - out
     - north, next to ``link_clk``
     - output delay 10.8 ns
   * - Offset port
     - ``ofs_clk``, ``ofs_strobe``, ``ofs_data[7:0]``
     - out
     - east
     - output delay 15 ns of ``ofs_clk`` at its pin
   * - SPI
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - in, out
     - east
     - inputs 0 to 20 ns after the falling edge, output delay 20 ns
   * - Host
     - ``irq``
     - out
     - east
     - level, asynchronous to the host
   * - Core clock
     - ``clk_core``
     - in
     - east, middle
     -
   * - Reset and test
     - ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - south
     -
   * - BIST status
     - ``bist_done``, ``bist_fail[11:0]``
     - out
     - south
     - static once done

Every output drives 5 pF in every mode and uses sg13g2_IOPadOut16mA, the
fastest output pad into that load (about 3.4 ns at the slow corner). Inputs
use sg13g2_IOPadIn (about 0.15 ns). In shift and capture every port with a
delay is timed against ``clk_core`` at its pad, as a tester drives it: inputs
2.0 to 10.0 ns and outputs 10.0 ns. Scan chains enter on ``link_data[3:0]``
and leave on ``ofs_data[3:0]``.

The budgets below come from the kit's Liberty tables at the slow corner
before any placement, so they are estimates until placed and routed timing
replaces them.

Link pause
~~~~~~~~~~

The FPGA needs ``link_pause`` 10.8 ns before its next ``link_clk`` edge. With
the 3% uncertainty of 0.5 ns, the pause must leave its pad
16.667 - 10.8 - 0.5 = 5.37 ns after the ``link_clk`` edge at its pad. The
path is the clock input pad, the clock tree, the pause flop, its wire and the
output pad:

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - allowed, after 5% late derate (5.37 / 1.05)
     - 5.11
   * - ``link_clk`` input pad
     - -0.15
   * - flop clock-to-Q
     - -0.40
   * - 16 mA output pad into 5 pF
     - -3.40
   * - left for the clock tree and the flop-to-pad wire
     - 1.16

So ``link_clk`` and ``link_pause`` take the two north pad sites next to the
north-west corner, and the capture flops, the FIFO write side, the pause flop,
the ``link_clk`` test multiplexer and the link reset synchronizer are
clustered there. We aim at about 0.6 ns of insertion at the port registers,
which leaves about 0.5 ns for the wire to the pause pad. The requirement's
3.5 ns insertion limit is only a ceiling here.

As built, the link port registers do not sit on the balanced link tree,
which reached them about 1 ns after the test clock multiplexer. The
multiplexer stands beside the pause flop and drives only that flop and one
buffer beside it. That buffer drives one leaf buffer for each group of at
most eight capture flops and a second buffer that takes the roots of the
rest of the link tree. The capture flops are thus one buffer level behind
the pause flop, and the pause path gets the shortest clock. The flow builds
this after the tree and before the timing repair.

In shift and capture the multiplexer passes ``clk_core`` from its test
input, so the whole link tree, about 1.9 ns deep at slow from the pause flop
to the FIFO entries behind their clock gates, must fit in the scan modes'
1.2 ns window on either side of the mean of all registers. The tree builder
hangs the test input on a leaf of the ``clk_core`` tree as if it were a
register, which in the fifteenth run put the FIFO entries 1.38 ns late. The
ECO stage therefore chooses the test input's tap on the extracted database:
a ``sg13g2_buf_8`` beside the driver of the ``clk_core`` tree net, and
``sg13g2_buf_2`` stages beside the multiplexer, whose arrival puts the
middle of the link tree's span on the mean (``flow/link_test_tap.tcl``).
The functional modes do not use the test input. The stage's wire model is
a fit to taps of 594 to 1,263 um, and in the sixteenth run a 1.9 mm tap
came out 0.93 ns earlier than it expected; the aim counts the 35 link port
registers, which the clock check's window leaves out. The aim and the model
are open. In the eighteenth run the stage hung the test input on a
``sg13g2_buf_8`` on a ``clk_core`` tree net with three ``sg13g2_buf_2``
stages (one in pass 1, two in pass 2). On the final extraction
(``flow/read_link_tap.tcl``) the FIFO entries lay +0.363 to +0.920 ns from
the register mean at slow, and every register in capture within 0.873 ns
of the mean, the latest a FIFO entry.

The port budgets count from the clock at its pin (pin timing), so these 35
registers are clocked apart from the rest of the link tree on purpose: at
slow they arrive at 0.75 to 1.3 ns, while the FIFO's 1,088 registers set the
tree's mean near 2.2 ns. The sign-off configuration lists them as registers
clocked apart for pin timing, with that reason, and does not hold them to
the 0.5 ns window round the tree's mean that applies to port registers
timed against the mean arrival.

Link inputs arrive at 10.8 ns plus 0.15 ns of pad and are captured at the next
edge plus the same insertion, so even from the far ends of both edges they
keep over 3 ns of setup slack. For hold at the fast corner, the 2.0 ns minimum
input delay exceeds the whole capture insertion, so no delay cells are needed.

The FIFO raises ``link_pause`` while ten or fewer of its 32 entries are free.
A word at the input flop reaches the pause flop within four link cycles, and
the FPGA stops within three cycles of seeing pause, so at most seven words
arrive after the fill that raised it. Three entries remain spare.

Offset port
~~~~~~~~~~~

The port registers run on ``clk_core`` with an enable, and ``ofs_data`` and
``ofs_strobe`` change one core cycle after ``ofs_clk`` rises. The head
controller samples them at the next rising edge, 33.333 - 8.333 = 25 ns after
the change. The 15 ns output delay leaves 10 ns, and after the 1.0 ns
uncertainty of ``ofs_clk`` about 9 ns for the clock-to-Q, the output pad
(3.4 ns) and the skew between the port registers and the divider flop. The
forwarded clock leaves through the same pad type, so the two pad delays
largely cancel.

The timer would pair a launch at the core edge just before the capture edge
with that capture, which leaves 8.3 ns against the 15 ns budget. The path from
the port registers to ``ofs_clk`` therefore carries a multicycle of 3 for setup
in ``clk_core`` cycles, with that reason written at the exception. The hold
multiplier is also 3, so that hold is checked against the ``ofs_clk`` rise one
core cycle before the launch, which is the edge the receiver samples last
before the data change. The conventional hold multiplier of 2 would check
against a rise at the launch edge itself, which the port registers never use,
and would ask for about 0.7 ns of needless delay at the fast corner. The testbench asserts in every run that the port changes only in
the core cycle after ``ofs_clk`` rises.

SPI
~~~

The chip changes ``spi_miso`` just after the rising edge at which the master
sampled the previous bit, and the master samples it at the next rising edge.
The output therefore has the whole 50 ns period: 50 - 20 - 1.5 (uncertainty) =
28.5 ns for the input pad, the tree, the flop and the output pad, about 4.5 ns
in all. A falling-edge launch would leave 25 - 20 - 1.5 = 3.5 ns, which the
output pad alone nearly uses up.

A mode-0 master changes ``spi_mosi`` and ``spi_cs_n`` after the falling edge,
within 20 ns, and the chip samples them on the rising edge. Their input delay
is therefore counted from the falling edge, which leaves 25 - 20 - 1.5 =
3.5 ns, plus the ``spi_sclk`` insertion at the shift register, for the input
pad, the wire and the setup (recovery for ``spi_cs_n``, which clears the bit
counter and the shift register).

Floorplan
---------

The die and the core are square. The requirement sets the die at RTL freeze
by 53% utilization (cells and macros over the core) or by the pad ring,
whichever is larger. The outline does not change after that.

Pad ring
~~~~~~~~

Each edge has 22 pad sites. The kit's pad cells are 80 um wide and 180 um
deep, and its corner cell is 180 um by 180 um. Outside the pads we keep the
platform's offsets of 70 um for the bond pads and 70 um for the seal ring, so
140 um a side. Inside the pads we keep 40 um for the core ring.

.. list-table::
   :header-rows: 1

   * - item
     - um
   * - 22 pads of 80 um
     - 1,760
   * - two corner cells of 180 um
     - 360
   * - pad ring edge
     - 2,120
   * - bond pads and seal ring, 2 x 140
     - 280
   * - smallest die edge for the pad ring
     - 2,400
   * - largest core edge inside that die, 2,400 - 2 x (140 + 180 + 40)
     - 1,680

Die at 53% utilization
~~~~~~~~~~~~~~~~~~~~~~

We sized the die before synthesis from 33,000 cells at 25 um2, which gave a
core of 1,973 um. The outline was then fixed at RTL freeze from the areas of
the third sign-off run, with every cell that the flow adds (scan flops, tie
and spare cells, buffers, clock tree) counted.

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - 8 macros of 416.64 x 191.34 (79,720 each)
     - 637,759
   * - 4 macros of 784.48 x 191.34 (150,102 each)
     - 600,410
   * - standard cells of the third sign-off run
     - 1,108,656
   * - cells and macros
     - 2,346,825
   * - core at 53%
     - 4,427,972

The core edge is then 2,104 um, and the die edge 2,104 + 2 x 362 = 2,829 um
(8.00 mm2). The pad ring alone would allow a core of 1,680 um, so utilization
sets the die. The floorplan script holds the die at 2,829 um and fits the
rows into the largest core that the ring leaves, 2,108.64 x 2,105.46 um.

Rows and channels
~~~~~~~~~~~~~~~~~

All macros keep R0 or MX, so their Metal4 supply pins stay vertical under the
horizontal Metal5 straps. Metal5 is horizontal, so a macro row blocks
north-south signals on every layer but Metal5. We pair the rows so that their
pins face a shared channel.

::

    north edge: link pads, link_clk and link_pause at the west end
   +------+-----------------------------------------------------+
   | NW   |   A0      A1      A2      A3     row A, R0, pins down
   | link |=== channel 1: FIFO read side, line-buffer control,
   +------+    gradient, density, MBIST, register box at the east end
   |      |   B0      B1   |gap|  B2      LUT   row B, MX, pins up
   | west |   S0           |gap|  S1            row C, R0, pins down
   | spine|=== channel 2: MAC lanes and accumulators, then solver,
   |      |    smoother and offset port at the east end
   |      |   Z0                  Z1            row D, MX, pins up
   +------+-----------------------------------------------------+
    west edge: link pads           east edge: ofs, SPI, clk_core

- The west spine, about 150 um wide, carries the west link inputs to the
  north-west cluster, the FIFO output down to both channels, and the MBIST
  broadcast (about 16 wires).
- One gap of 160 um, aligned through rows B and C, carries the scan read data
  north (60 bits) and the registered operand bus south (about 100 bits) on
  Metal2 and Metal4, the only vertical signal layers. At 120 um its global
  route used 85.6% of the tracks on average and 94.1% at its peak in the
  third sign-off run, so the larger outline widens it by a third. The gap
  holds a hard placement blockage, and both buses are registered at its
  mouths.
- The MAC lanes, the accumulators and the zone banks share channel 2, so the
  select network into the 39 accumulators crosses no macro.
- Neighbours in rows A and B stand 4.80 um apart, with the slot under a
  blockage. Abutted, the macros' edge Metal1 and n-wells broke Metal1 spacing
  (M1.b) and the 1.80 um n-well spacing between different nets (NW.b1) on
  every seam in the first sign-off run.
- Row B with the gap is the widest row: 4 x 416.64 + 2 x 4.80 + 160 + 2 x 20
  = 1,876 um, so with the spine and the east halo the rows need 2,046
  um. The remaining 63 um of the core's width stays at the east end, where
  the offset, SPI and clock pads enter.
- The four rows take 4 x 191.34 + 4 x 30 (halos) = 885 um of height. Rows A
  and D keep only their 20 um back halo to the core edge, because a macro row
  is a wall for north-south wires and logic beyond an outer row routes round
  its ends. Channel 1 holds the link FIFO and the line buffer's front end,
  the densest region of every placement so far, with its congestion peak at
  the west end beside the link pads. It grows from 300 um to 360 um, and
  channel 2 takes the remaining 901 um.
- Halos are 20 um in the gaps between macros and on the back edges, and 10 um
  on the pin edges, so that the read-data registers and write-data delay cells
  fit beside the pins.
- The solver, smoother and offset port sit at the east end of channel 2,
  beside Z1's pins and the offset pads. The core clock pad is at mid-east.
- The register block's central part (SPI handshake, decode, STATUS, IRQ and
  the access rules) takes a 200 x 150 um box at the east end of channel 1,
  20 um from the core edge and one row below row A's halo, beside the SPI
  pads. Each unit keeps the configuration registers that it uses, so only
  registered broadcast and return wires leave the box. In the third sign-off
  run the whole block (213 registers and 789 cells) sat in a 300 x 200 um
  box beside the gap, filled to 34%, and was still the routing hot spot:
  nets inside it routed 2.5 to 4 times their half-perimeter and setup missed
  by 1.620 ns at slow. The central part is laid out on a grid in its box in
  the order of a walk over its nets and held fixed while global placement
  places the rest round it, then freed for repair and detailed placement. A
  fence region would be simpler, but global placement counted the whole
  core's macros against the region's free area and diverged.

The floorplan script finds the macros by instance name and holds the channel
widths and row positions. The floorplan check holds the placed design to these
rules: utilization, halos and the gap blockage, pad edges, macro orientation
and rows, the spacing between neighbours in a row, scan and routing layers.

Power
-----

Core power enters at six VDD and six VSS pads: one pair each on the west and
north edges, two pairs each on the east and south edges. Each edge also has
one I/O supply pair. The core ring is on TopMetal1 and TopMetal2: two rings
10 um wide and 5 um apart, since the kit's rule TM2.bR asks for 5 um beside a
TopMetal2 line wider than 5 um over a parallel run of more than 50 um. Straps run
vertically on TopMetal1 and horizontally on TopMetal2, and the Metal1
followpins reach TopMetal1 through stacked vias. Each macro gets Metal5 straps
across its Metal4 supply pins, joined to TopMetal1. Signals route on Metal1 to
Metal5, with only Metal5 over the macros.

IR drop
~~~~~~~

The requirement allows 2% of static drop at 1.25 times the power of the
sustained workload. Static drop is proportional to current, so at the
workload's own power the limit is 2 / 1.25 = 1.6%, or 19.2 mV at the nominal
1.2 V. The chip is one level, so the whole 1.6% belongs to this grid, from the
supply pads to the cell rails. The workload run of the testbench gives the
activity.

Note that BIST accesses all 12 macros in every cycle, far more often than the
workload does, and its drop is not covered by this target.

Decap and spares
~~~~~~~~~~~~~~~~

Decap fills at least half of the row area left free after placement, and is
inserted before detailed routing. Rows under the macro halos and the gap take
no cell, so they do not count as free. Decap goes into the middle of each
free stretch of a row, three quarters of what lies beyond three sites at each
end, which leaves the ends for antenna diodes and ECO cells.

A spare group holds INV, BUF, NAND2, NOR2, AOI21, OAI21, MUX2, XOR2 and a
scan flop (sg13g2_sdfrbp_1), with tie cells of at most eight loads each. The
flop's D, SCD and SCE are tied low and its reset high, and it stays outside
the chains. It is clocked by ``clk_core``, since a tied clock would leave it
unclocked in every mode. The last sign-off run ended with about 57,500
instances, and shared tie cells (below) take about 5,700 of them out, which
leaves about 52,000. 2% of that is about 1,040 instances, so 100 groups of
thirteen cover it. They sit on a 200 um grid, where no point is farther than
200 / sqrt(2) = 141 um from a group. A group whose grid point falls on a
macro, a halo or the gap moves to the nearest free point, and groups are
added at the farthest cell until every cell is within 225 um, which leaves
25 um for legalization against the 250 um limit. Groups are placed after
global placement with their inputs tied, and a script measures the worst
cell-to-group distance. Each group stands in one row, from its point
eastwards over about 50 um, snapped to the row's sites, and all its cells but
the flop are firm, so that legalization moves the logic round the group
rather than the group apart; the point must lie in a row segment that holds
60 um, clear of any other group. Legalized like any cell, 20 of the groups'
tie loads had ended 80 to 128 um from their tie cell in the fourth sign-off
run.

Tied pins outside the spare groups are mostly the reset pins of flops that
have no reset in the RTL (about 5,700) and tied SRAM inputs (1,046). The
floorplan gives each its own tie cell, so that no constant net pulls cells
together in global placement. After global placement the loads of each kind
are shared out in groups of at most eight whose box spans at most 80 um in x
plus y (60 um where a macro pin is among them, because that tie cell is
pushed out of the halo), with one tie cell in the middle of each box. A tie
cell holds its net through a single output transistor, so no gate is wired
straight to a rail, and we keep that net small. Eight is the kit's default
fanout limit, which STA does not apply to a tie output, so the layout check
does. Every load must also lie within 80 um (x plus y) of its tie cell,
which leaves room for legalization and later repair. Antenna diodes on a tie
net are not counted as loads. A shared tie on a scan flop's reset is safe,
because that pin is constant in every mode.

.. list-table::
   :header-rows: 1

   * - after placement
     - one tie cell per pin
     - shared tie cells
   * - tie cells (spare groups included)
     - 7,167
     - 1,457
   * - most loads on a tie cell
     - 8
     - 8
   * - farthest tie load (x plus y)
     - 1,157 um, an SRAM pin
     - 57.9 um, an SRAM pin
   * - standard cells
     - 51,334
     - 45,629
   * - standard cell area
     - 914,037 um2
     - 874,278 um2
   * - spare share, worst distance
     - 2.53%, 141.6 um
     - 2.85%, 141.1 um

Test
----

Scan
~~~~

- Every flop becomes sg13g2_sdfrbp_1, in four chains balanced to within 1%
  and ordered by placement.
- A lockup latch goes wherever a chain passes between the functional clock
  trees.
- No chain ends on the first stage of a synchronizer.
- Clock gates are in the RTL through ``c2c_clock_gate``, with ``scan_en`` as
  the test enable.
- Shift runs at 25 MHz on the ``clk_core`` pad, in through ``link_data[3:0]``
  and out through ``ofs_data[3:0]``.
- In the test modes ``clk_core`` reaches the link and SPI trees through the
  test multiplexers, so paths between those trees and the core tree, which
  are crossings in the functional modes, need hold there. The flow's
  constraints add a hold-only test clock on the ``clk_core`` pin, once the
  tree is built, that passes the multiplexers, with the tester's 2.0 ns
  minimum input delay. The repair after the tree, at global route and in the
  ECO then mends those paths; the setup of the test modes is timed by the
  sign-off test constraints at 40 ns.

Memory BIST
~~~~~~~~~~~

``c2c_mbist`` runs March C- on all 12 macros at once through their BIST ports.
March C- is 10 operations a word, so 512 words take 5,120 cycles, or 42.7 us
at 120 MHz. The sequencer broadcasts the address, controls and pattern, and
each macro's comparator sits at its read-data register inside the wrapper.
``bist_done`` rises at the end and ``bist_fail[i]`` holds macro i's result, as
numbered in the memory table. Both stay static until the next start or reset,
and the results are also in STATUS and BIST_FAIL.

BIST is started over SPI and is accepted only while the chip is idle. While it
runs, link words are dropped, no frame starts, ``ofs_strobe`` stays low, and
LUT, configuration and ``enable`` accesses are refused. March C- leaves every
macro at zero, so the LUT must be written again before ``enable`` is set.

The macro models never fail, so the failure flags are checked by a fault test
of their own. It forces one read-data bit of one macro to a stuck 0 or 1 on its
``A_DOUT`` pin for a whole BIST run, once for each of the 12 macros, and adds
one run without a fault. Every run must end with ``bist_done`` high and with
exactly the faulty macro's bit set on the ``bist_fail`` pins and in BIST_FAIL,
so a lost, swapped or uncleared flag shows. The test runs on the RTL and on the
final netlist with the kit's cell and SRAM models.

Verification
------------

The specification, the Python reference model and the testbench come before
the RTL. The model follows the pipeline rules above and the Arithmetic section
step by step, with round to nearest even and denormals flushed, so it is exact
on the zone sums and matches every offset to the least significant bit. The
self-checking testbench is written from the Ruffe-C2C interface, compares
every frame byte with the model's, and checks the ports during and after every
reset.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - full 2,048-pixel lines of a high-detail form with two-line bands, every
       frame exact, no interlock, ``FIGURE mpixel_per_s``, activity for power
   * - ``mbist``
     - BIST start refused while streaming and while the last band is solved
       after ``enable`` is cleared, a start refused while a reset bit is held,
       a start in the first frame after idle accepted, LUT write and
       ``enable`` refused during BIST, reset bits refused during BIST, pass on
       all 12 macros in about 5,120 cycles, reload and run again
   * - ``reset_alone``
     - ``rst_n``, ``link_reset`` and ``pipe_reset`` each alone in mid-traffic,
       an access in the first cycle after each, ``link_pause`` high within
       100 ns of the write that sets ``link_reset``, then a clean case
   * - ``reset_together``
     - all resets together from a random state, ``rst_n`` falling in each
       cycle of an SPI crossing and released at swept ``link_clk`` phases
   * - ``spi``
     - reset values, back-to-back writes with ``spi_cs_n`` rising 5 ns and
       25 ns after the last edge, out-of-range geometry refused, LUT write and
       read-back, a C write in the frame right after the one that sets
       ``enable`` refused, cut frames, sticky bits, ``irq`` within 100 ns of
       the 32nd edge, and the link logic on ``clk_core`` in test mode;
       then ``cut_read``: LUT reads cut after 1 to 31 edges, refused while
       ``enable`` is set or BIST runs from the 8th edge on and harmless
       while idle, and cut writes that change nothing
   * - ``pause``
     - the pause rule against the FIFO fill with the core slower than the link
   * - ``short``
     - one zone and two-line bands, stray words before the first line start;
       the bank interlock cannot occur here, since a zone solves in under
       1,024 cycles
   * - ``edges``
     - solid edges at the line ends, which must add nothing
   * - ``offset_port``
     - ``pipe_reset`` in mid-frame, the cut at a byte boundary, the band
       number restarting
   * - ``lut_refused``
     - LUT and configuration accesses while running, and a C write while the
       last band is solved after ``enable`` is cleared, are refused and leave
       the table and the frames unchanged; a C write in the first frame after
       idle is accepted; LUT write and read-back while idle
   * - ``singular``
     - failed pivots, with the other unknowns solved and the valid bits; then
       the ``conditioning`` case, whose badly conditioned zones, power-of-two
       pivot and exact conversion ties carry last-bit FP32 faults into the
       frame bytes; then ``pipe_reset`` at four points of a solve; then
       ``limits``: the ``offset_limits`` case, a cyan ramp scanned hundreds of
       pixels off cross-track, whose solved cyan cross-track unknowns lie on
       both sides of the integer conversion's limits (1.34 and -1.27, FP32
       exponent 127, saturate to 32767 and -32768; 0.74 converts to 24172;
       -2.32 saturates), with ``SMOOTH_SHIFT`` 0 so that they reach the frame
       as solved and the cyan in-track unknown removed in every zone
   * - ``pages``
     - two pages of five lines, bands crossing the page boundary, written ink
       matrix and solver settings

The whole bench stays under 40 s. Sign-off uses the installed ``signoff``
command with the locked limits, in the modes ``func``, ``bist``, ``shift`` and
``capture`` at the slow and fast corners. The project's own scripts cover what
the command does not measure: scan shift through every chain, a four-state
reset simulation in which no control output is unknown, link clock insertion,
utilization, decap share, spare coverage and distance, antennas on the final
GDS, and the floorplan rules.

Revision 2
----------

Revision 2 adds the frame check byte (CONTROL[3] ``frame_check``) and reads ID
0xC2C2. Its behaviour at the ports is in the Ruffe-C2C interface, sections
Offset port, Registers and Access rules. It is made as a metal-only ECO on the
release 1.3.1 layout, as it would be once the base layers' masks exist: every
cell of the base, its place and orientation, the fill and the decap stay, and
only metal and via shapes change.

Sources
~~~~~~~

Revision 2's RTL, bench and model are the main sources, and ``make
signoff`` lays them out afresh. The metal-only ECO that made releases 1.4
and 1.4.1 from release 1.3.1's sources is kept in eco/rev2, and runs at
commit b242c7f:

- ``rtl.patch`` and ``bench.patch``, the RTL and the bench, model and design
  file of revision 2 as patches on release 1.3.1's files. ``make rev2-src``
  applies them to a copy in build/rev2/src and writes its design file.
- ``gates.tcl``, the change as gates of the spare kinds on the base netlist,
  and ``spare_eco.tcl``, which wires them into spare cells of the base.
- ``signoff/ruffe_c2c.toml``, the sign-off configuration of revision 2: the
  same limits, its own RTL and synthesis, and a ``[frozen]`` table against
  the base.

The RTL patch also writes the reciprocal's divisor as 23 fraction bits under
a constant leading 1. Release 1.3 held that 1 in a register without a reset,
loaded with 1 at every start; synthesis made it a constant, so the netlist,
and with it the layout, has no such register. The rtl check of the revision
2 RTL against the layout left that register without a partner (25 of the
reciprocal's registers then differed from arbitrary start states, where the
register read 0), while the same module passed for the base RTL. Written as
a constant, the RTL says what the netlist holds; the cells do not change.

The bench's cases of both revisions stand in tests/cases. Those of release 1.3
stay byte for byte; revision 2 adds ``frame_check_1zone`` and
``frame_check_8zones``, written by its model's generator.

The change in gates
~~~~~~~~~~~~~~~~~~~

The check register takes the port register's byte in the core cycle after
each slot that loaded a strobed byte (``shown``, divider state 10 with
``ofs_strobe`` high), which is one cycle of logic from existing registers. The
frame's byte 0 restarts it and samples CONTROL[3]. The state that sends the
check byte (SEND_CHECK, code 5) is the only one with bits 2 and 0 of
``next_byte`` set, and the sender's case statement already returns to idle
from code 5, so the only new transition is from the last offset byte, where
``frame_done`` is already a net. Synthesis of the whole new RTL changes about
270 cells across the sender and the register part, so the gates are written
by hand from these nets, and equivalence with that synthesis is the check.

.. list-table::
   :header-rows: 1

   * - function
     - gates
     - spares
   * - check bit (eight)
     - ``next = shown ? (check & ~first) ^ port : check`` as NOR2, XOR2,
       NAND2 and OAI21 on the flop's Q_N, with a BUF of ``shown`` of its
       own; the port register's new input ``check_slot ? check : old`` as a
       MUX2
     - one group each: flop, NOR2, XOR2, NAND2, OAI21, MUX2, BUF
   * - sampled ``frame_check``
     - MUX2 loaded where ``not_first`` is low
     - flop and MUX2 of one group
   * - resets of the new flops
     - the check bits from a BUF on the pipe reset's buffer net20128;
       ``check_on`` from net20114 and ``frame_check`` from net19884, reset
       buffers of the same resets with room under the fanout of eight
     - the nearest free BUF
   * - ``shown``, ``first``, ``check_slot``
     - AOI21 used as NAND2 or NOR2, and INV; ``check_slot`` as NAND2 of
       ``next_byte[2]`` and ``[0]`` and NOR2 with the slot, reaching the
       eight port selects through a BUF, so that no net has more than eight
       loads
     - leftovers of the groups above, and the nearest free NAND2, NOR2 and
       BUF
   * - next state at the last offset byte
     - ``next_byte[0]`` and ``[2]`` ORed with ``frame_done & check_on``
       (AOI21 and INV each)
     - leftovers of the groups above
   * - CONTROL[3]
     - MUX2 on the CONTROL write strobe that synthesis already has
     - flop and MUX2 of the group nearest the register part
   * - ID and read-back
     - ``rd_data[1:0]`` XORed with an ID read (NAND2 and NOR2 on the
       base's NOR2 of ``cmd_addr[1:0]``, since ``cmd_addr[0]`` already
       drives eight loads), and
       ``rd_data[3]`` ORed with a CONTROL read of the bit
     - NOR2, NAND2, XOR2, AOI21 and INV of the two nearest groups

A cluster's cells come from the nearest group that has all of them free, and a
single gate takes the nearest free spare of its kind. An input that a gate
leaves unused stays on its group's tie cell.

A first mapping made ``check_slot`` from two AOI21s, which the nearest
free ones put in groups 500 um of wire apart; that net broke the antenna
rule or met its neighbour's wire in every route pass. As NAND2 and NOR2 it
takes one group's free cells.

Scan
~~~~

Each new flop joins a chain with metal only: it takes the scan input and
enable of a flop on the same clock within 250 um, whose scan input comes from
another flop on that clock, and drives that input itself. The neighbour is
chosen on the base's own timing (fast corner, its final SDC and
extraction): the link into the new flop keeps the neighbour's scan-input
path and its hold slack, less the new flop's clock lateness over the
neighbour's, and the link out of it gains that lateness. The nearest
neighbour whose smaller estimate is at least 0.1 ns is taken, and without
one the best estimate. A first choice by tree branch alone left one link
from a gated branch to a flop on the register tree 0.27 ns late in clock
and 0.05 ns short of hold. Ten flops over four chains of 2,191 leave them
well within 1% of each other.

Routing
~~~~~~~

Only the nets whose pins the patch changed are routed again: the new nets,
the tie nets that lost a spare input, and the existing nets that gained a
load. A spare's output had no net in the base, so the base's router ran
Metal2 freely over it, and with the other wires held a new net then finds
no via onto it. Signal nets within 0.5 um of a used spare output are
therefore routed again too, and a spare under a clock wire is not used, so
that no clock net moves. The route runs in a session of its own on the
patched DEF, since on the database the router stopped on its stored pin
access (DRT-0300). Every other net is made special there, with its wires
copied as special shapes within 100 um of the routed nets' pins, so that
the router cannot move it, and only the routed nets' wires are put back
into the DEF. No diode can be added, so antennas are repaired with jumpers
to a higher layer only, in the global routes before the detailed route.

The route runs in passes, each in a session of its own
(``eco/rev2/route_passes.sh``, at most four). A pass's nets that break the
antenna rule, and both nets of each violation that its router leaves, go
to the next pass, whose jumpers keep a larger margin (20% more for each
pass). A held net in such a violation is released and routed again, if
all its pins are on standard cells; the record lists it. The next pass
reads the DEF with the earlier passes' wires spliced in, so that they are
held too. A second route in one session kept the router's view of the
first, and its new nets' guides reached no pin (DRT-0218).

The held copies carry each net's wires, vias and the router's patch
rectangles (``eco/rev2/def_patches.py``; the wire path that the copy walks
leaves the patches out). After each pass a session of its own reads the
spliced DEF with every net as it is and runs the router's checker
(``drt::check_drc``) over the region of the routed nets
(``eco/rev2/check_region.tcl``); both nets of each violation that involves
a routed net go to the next pass. The route's own router, with the other
nets special, missed some spacing to held wires that this check and the
sign-off DRC both find.

The ``[frozen]`` table keeps the base layers, ports, pins, pin order and
outline, and names the metal and via layers that the change uses, Metal1
to Metal5 and Via1 to Via4, so that their wires are held as well: only the
nets in its except list may change. That list is written by
``eco/rev2/frozen_except.py`` from the route's lists; in ``make
rev2-layout`` the same script fails if the route's lists no longer give the
committed list.

Compact derivative
------------------

The compact derivative ``ruffe_c2c_compact`` is revision 2 of the chip on a
square die of at most 2,600 um (6.76 mm2, 15.5% less than 8.00 mm2). It keeps
revision 2's function (the frame check byte, ID 0xC2C2, 10 MAC lanes), the 12
macros, the 88 pads in the same order on the same edges and the same supply
pads. It is a new mask set, so the chip's RTL is synthesized and laid out
afresh, and spare groups, decap
and tie cells are put in by the flow as for the chip. The chip's scripts build
it with ``RUFFE_VARIANT=compact`` (``flow/compact.mk``): the floorplan script
takes its own row plan, and every other script finds the rows, gap, wall and
register box from the floorplan's plan as before.

Area
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - um or um2
   * - die edge
     - 2,600
   * - pad ring, bond pads and seal ring, each side (as the chip)
     - 360
   * - core, 3,916 sites by 496 rows
     - 1,879.68 x 1,874.88
   * - core area
     - 3,524,143
   * - 8 macros of 416.64 x 191.34 and 4 of 784.48 x 191.34
     - 1,238,169
   * - standard cells of revision 2's synthesis, flops as scan flops
     - 820,675
   * - standard cells of the chip's final layout (tree, repair, spares,
       ties; no decap or fill)
     - 989,371
   * - utilization at synthesis, and with the chip's final cell area
     - 58.4%, 63.2%

The pad ring alone needs a 2,400 um die, so at 2,600 um each edge's 22 pads
stand 89.1 um apart instead of 99.5 um. The chip's final cell area is that of
release 1.4's layout check. The derivative adds the same kinds of cells, so we
expect it near 63%, under the project's routability bound of 70%, and give
global placement a target density of 0.72 instead of 0.60.

Rows
~~~~

The chip's rows do not fit. Its row B holds four small macros with the gap
and needs 2,046 um with the spine and the east halo. Four small macros side
by side need 1,681.44 um, which leaves 198 um of a 1,879.68 um core for a
spine, a gap and their halos, where the chip gives them 350 um. Two large
macros need 1,568.96 um and leave 310.72 um. So the wall between the two
channels, which must stay open at the gap, is made of the large macros, and
the small macros go end to end into the outer rows A and D, which need no
opening because no logic lies beyond them.

.. list-table::
   :header-rows: 1

   * - row
     - macros, west to east
     - orientation, pins toward
     - width used, um
   * - A
     - ``u_ref_a0`` to ``u_ref_a3``
     - R0, channel 1
     - 178.24 + 1,681.44 + 20 = 1,879.68
   * - B
     - ``u_scan0``, gap, ``u_scan1``
     - MX, channel 1
     - 70 + 784.48 + 220 + 784.48 + 20 = 1,878.96
   * - C
     - ``u_zone0``, gap, ``u_zone1``
     - R0, channel 2
     - as row B
   * - D
     - ``u_ref_b0`` to ``u_ref_b2``, ``u_lut``
     - MX, channel 2
     - as row A

The gap is 180 um between the halos (220 um from macro to macro), and the
spine beside rows B and C is 70 um to the macros. Rows A and D start
178.24 um from the west core edge, so that their east halos meet the core
edge and no strip is left there beyond the reach of a spare group, and the
north-west corner keeps 158 um for the link capture registers. The widths
come from the trials in ``runs/compact.rst``: the first trial's 140 um gap
overflowed at its south mouth.

From north to south the core's 1,874.88 um are 20 um of band, row A
(191.34 um), channel 1 (310 um from pin edge to pin edge, halos included),
row B, 40 um of back halos, row C, channel 2 (720 um), row D and 18.9 um
of band, with each row snapped to the standard-cell rows. Channel 1 is
50 um narrower than the chip's, because channel 2 holds the density and
gradient units as well as the MAC array, the solver and the smoother.

Data flow
~~~~~~~~~

The new rows change what crosses the wall. The scan buffers now face channel
1, so their read data stays there. The zone banks face channel 2 from row C,
next to the MAC array and the solver. The reference buffers of line n-1 and
the LUT face channel 2 from row D, so their read and write data cross the
wall through the gap: 96 bits of line n-1 CMY each way, the LUT's word and
index, and the addresses. Every macro's read data is registered beside its
pins (section Read timing), so each crossing starts at a register.

.. list-table::
   :header-rows: 1

   * - at placement
     - chip, release 1.4 base
     - derivative, trial 1
     - derivative, trial 2
   * - signal nets with pins on both sides of the wall
     - 277
     - 563
     - 457

The link FIFO and the line buffer's front end stay at the north-west, beside
the link pads, and the register box keeps its 200 x 150 um box at the east
end of channel 1, below row A's east end. The MAC lanes and accumulators sit
in channel 2 under the zone banks' pins, and the solver, smoother and offset
port at its east end beside the offset pads. Left free, global placement put
part of the solver in channel 1 beside the gap's north mouth, and its
multiplier paths then crossed the wall. So the solver's registers start in a
600 x 360 um box in channel 2, below ``u_zone1`` east of the gap, held there
for global placement in the way the register box is, and the solver's logic
is placed round them.

Power, clock and spares
~~~~~~~~~~~~~~~~~~~~~~~

The power grid keeps the chip's pitch (TopMetal1 and TopMetal2 straps every
75.6 um, Metal5 over the macros every 25.2 um) and its 12 core supply pads.
The chip's static drop was 0.31% of VDD against 1.6%. The derivative draws
about the same current from the same pads over shorter distances, so its
drop should not grow, and the sign-off IR check judges it.

``clk_core`` enters at the middle of the east edge as on the chip. The
farthest register is 1,880 um from the pad instead of 2,110 um, so the
clock trunk is shorter.

Spare groups start on the same 200 um grid and are added at the farthest
cell until every cell is within 225 um. On the smaller core that gives 81
groups of 13 cells with their ties, about 2.0% of the 52,000 instances that
the chip ends with, so groups are then added at the farthest cells until
they hold 2.5% of the instances at placement (about 89 groups). The chip's
121 groups already hold more, so its layout does not change.
