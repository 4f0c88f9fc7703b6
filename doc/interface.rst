Ruffe-C2C interface
===================

Ruffe-C2C takes a pixel stream from the front-end FPGA over the pixel link,
sums gradient products over zones of 256 pixels by one band of lines, solves
each zone for six register offsets and sends the smoothed offsets to the head
controller over the offset port. The host configures it over SPI. This note
gives what is seen at the pins and in the registers, which is what the
testbench checks.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 120 MHz (25 MHz in scan shift and capture)
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``link_clk``
     - in
     -
     - link clock, 60 MHz, forwarded by the FPGA with the data
   * - ``link_data[31:0]``
     - in
     - ``link_clk``
     - link word; ``link_data[3:0]`` are the scan inputs in test mode
   * - ``link_frame[1:0]``
     - in
     - ``link_clk``
     - word code
   * - ``link_pause``
     - out
     - ``link_clk``
     - asks the FPGA to stop sending
   * - ``ofs_clk``
     - out
     -
     - ``clk_core`` divided by 4, forwarded with the offset data
   * - ``ofs_strobe``
     - out
     - ``ofs_clk``
     - high for every byte of an offset frame
   * - ``ofs_data[7:0]``
     - out
     - ``ofs_clk``
     - offset frame byte; ``ofs_data[3:0]`` are the scan outputs in test mode
   * - ``spi_sclk``
     - in
     -
     - SPI clock, up to 20 MHz, low while idle
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out, low while ``spi_cs_n`` is high
   * - ``irq``
     - out
     - ``clk_core``
     - interrupt, level, active high
   * - ``test_mode``
     - in
     - static
     - 1 selects scan test
   * - ``scan_en``
     - in
     - ``clk_core``
     - scan shift enable, used only while ``test_mode`` is 1
   * - ``bist_done``
     - out
     - ``clk_core``
     - memory BIST finished, static until the next start or reset
   * - ``bist_fail[11:0]``
     - out
     - ``clk_core``
     - memory BIST result, one bit a macro, valid while ``bist_done`` is 1

The three input clocks are asynchronous to each other. Every output drives
5 pF. In test mode (``test_mode`` 1) the ``link_clk`` and ``spi_sclk`` logic
runs on ``clk_core``, the reset synchronizers are bypassed, and every port
keeps its function apart from the scan pins, so ``link_pause`` follows its
FIFO rule on ``clk_core``.

Pixel link
----------

Every rising edge of ``link_clk`` carries one word and its code.

.. list-table::
   :header-rows: 1

   * - ``link_frame``
     - meaning
   * - 00
     - idle, the word is ignored
   * - 01
     - data word
   * - 10
     - first word of a line
   * - 11
     - first word of a page, which is also the first word of a line

A pixel is two words, the scan word and then the reference word. A line is
sent from pixel 0 upwards.

.. list-table::
   :header-rows: 1

   * - word
     - bits
   * - scan
     - ``{2'b00, R[9:0], G[9:0], B[9:0]}``, reflectance
   * - reference
     - ``{C[7:0], M[7:0], Y[7:0], K[7:0]}``, ink coverage

Non-idle words go through a 32-entry FIFO. ``link_pause`` is registered on
``link_clk`` and is high while ten or fewer entries are free. The FPGA stops
within three link cycles of seeing it high, so a word at its input flop reaches
the pause flop within four cycles and the FIFO never overflows. A word written
into a full FIFO is lost and sets ``link_overflow`` in STATUS.

The receiver follows the codes:

- A word with code 10 or 11 starts a line. Code 11 also starts a page.
- A line has exactly ``256 * LINE_ZONES`` pixels. Words beyond that are
  dropped until the next line start. A too-long line sets ``frame_error``
  once.
- A line that is cut short by a line start, a page start, a link reset or the
  clearing of ``enable`` is a broken line. It sets ``frame_error`` and is
  treated as a resynchronization (below). A line start that cuts a line short
  begins the next line. A line cut by a link reset sets ``frame_error``, and
  ``band_dropped`` for its band, when the first line start after the reset is
  taken, or when ``enable`` is cleared, if that comes first.
- After a reset, a BIST run, the setting of ``enable`` or a broken line, words
  are dropped until the next line start. This is a resynchronization. Words
  dropped while the receiver waits for a line start set no status bit.

Processing
----------

While line n+1 streams in, line n is processed. For pixel x of line n and
each of the inks C, M and Y (``i`` = 0, 1, 2), the gradients are central
differences of the reference, 9-bit signed:

- in-track ``g[2i] = ref_i(n+1, x) - ref_i(n-1, x)``
- cross-track ``g[2i+1] = ref_i(n, x+1) - ref_i(n, x-1)``

Only interior pixels are accumulated: ``1 <= x <= W-2`` for a line of W
pixels, and only lines that have a line before and after them in the same page
with no resynchronization between. The first and last line of a page, and the
first line after a resynchronization, add nothing. Note that the last line of a
page is known only when the next page starts, so it is processed against the
new page's first line and then discarded.

Density and residuals
~~~~~~~~~~~~~~~~~~~~~

Each scan channel is converted to density by the LUT, indexed by the top nine
bits of the reflectance: ``dR = LUT[R[9:1]][29:20]``, ``dG = LUT[G[9:1]][19:10]``
and ``dB = LUT[B[9:1]][9:0]``. The ink matrix ``Mx[c][j]`` (channels c = R, G,
B and inks j = C, M, Y, K, 8-bit unsigned, in 1/64 density code per ink code)
predicts the density, and the residual is 16-bit signed::

    pred[c] = (Mx[c][0]*C + Mx[c][1]*M + Mx[c][2]*Y + Mx[c][3]*K + 32) >> 6
    res[c]  = d[c] - pred[c]

Zone sums
~~~~~~~~~

A zone is 256 pixels wide (``zone = x >> 8``), and ``LINE_ZONES`` zones make a
line. For each accumulated pixel the 39 products are added to the zone's sums:

- ``S[p]`` for p = 0 to 20, ``g[a] * g[b]`` over the pairs a <= b in the order
  (0,0), (0,1) ... (0,5), (1,1) ... (5,5)
- ``T[p]`` for p = 21 to 38, ``g[a] * res[c]`` with ``p = 21 + 3a + c``

A band is ``BAND_HEIGHT`` accumulated lines. Lines that add nothing are not
counted, and a band that is open at the end of a page continues into the next
page. Sums are exact two's-complement integers (S fits 32 bits, T fits 40
bits). At the end of a band the sums go to the solver. A band opens when the
line buffer takes pixel 1 of the line after the band's first line, and is
complete one pixel slot after the line buffer takes the last pixel of the line
after the band's last line. A band that was open when a resynchronization,
the clearing of ``enable`` or a BIST start occurred is discarded: it is
neither solved nor sent, ``band_dropped`` is set, and the next accumulated
line starts a new band.

If the solver still holds the zone bank that the next band needs, the pipeline
holds at the next line start and the FIFO fills until ``link_pause`` rises.
This sets ``interlock``. A bank is needed again two bands after it closed,
which is at least 2,048 cycles a zone later, so the hold cannot occur while
the solver takes at most 1,024 cycles a zone.

Solver
~~~~~~

Each zone's normal equations are built and solved in FP32 as given in the
specification (section Arithmetic). The six unknowns, in the order of the
gradients, are the C, M and Y offsets in-track and cross-track against K. Each
result is a 16-bit signed offset in 1/256 pixel. An unknown whose pivot fails
is removed: it gets no result and its valid bit is 0, and the other unknowns of
the zone are still solved.

Smoother
~~~~~~~~

Each of the 48 offsets (8 zones by 6) has a 24-bit state ``s`` in 1/65,536
pixel. For a valid result q, the first after a chip or pipeline reset sets
``s = q << 8``, and each later one applies::

    s = s + (((q << 8) - s) >>> SMOOTH_SHIFT)

where ``>>>`` is an arithmetic shift (rounding towards minus infinity). The
offset sent is ``s >>> 8``. An invalid result leaves ``s`` unchanged, so the
last value is sent again with its valid bit at 0. An offset that has never been
valid is sent as 0.

Offset port
-----------

``ofs_clk`` is ``clk_core`` divided by 4, high for two core cycles and low for
two, and runs in every functional mode. ``ofs_data`` and ``ofs_strobe`` change
one core cycle after a rising edge of ``ofs_clk`` and only then, so the head
controller samples them on the next rising edge, 25 ns later. Every solved band
gives one frame, sent one byte per ``ofs_clk`` cycle with ``ofs_strobe`` high.
Between frames ``ofs_strobe`` and ``ofs_data`` are low.

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - band number, counting sent frames from 0 after a chip or pipeline reset
   * - 1
     - ``{4'b0000, zones[3:0]}``
   * - 2 + 13z
     - ``{2'b00, valid[5:0]}`` of zone z, bit k for offset k
   * - 3 + 13z + 2k
     - offset k of zone z, bits [15:8]
   * - 4 + 13z + 2k
     - offset k of zone z, bits [7:0]
   * - 2 + 13 * LINE_ZONES
     - check byte, only where CONTROL[3] ``frame_check`` was sampled 1 for the
       frame: the XOR of bytes 0 to 1 + 13 * LINE_ZONES

A frame has ``2 + 13 * LINE_ZONES`` bytes, or ``3 + 13 * LINE_ZONES`` with the
check byte. Offsets k = 0 to 5 are C in-track, C cross-track, M in-track, M
cross-track, Y in-track and Y cross-track.

Frame check byte (revision 2, ID 0xC2C2):

- The sender samples CONTROL[3] once a frame, in the core cycle after the
  frame's byte 0 is loaded into the port register, which is the only sampling
  point. A write of the bit during a frame therefore does not change that
  frame and acts from the next frame.
- With the bit sampled 1, the check byte follows the last offset byte in the
  next ``ofs_clk`` cycle with ``ofs_strobe`` high, and ``ofs_strobe`` falls
  after it. With the bit sampled 0 the frame is byte for byte and cycle for
  cycle that of revision 1 (ID 0xC2C1).
- ``band_sent`` in STATUS, BAND_COUNT and the band number count the frame at
  its last offset byte, one ``ofs_clk`` cycle before the check byte.
  ``idle`` stays 0 until the check byte has left the port.
- ``pipe_reset`` during a frame ends it at the next byte boundary, as for any
  frame. A reset while the last offset byte is on the port removes the check
  byte, and the frame keeps its ``band_sent``. A reset while the check byte is
  on the port leaves the frame complete, since the port register is kept. A
  chip reset clears CONTROL[3]; ``pipe_reset`` and ``link_reset`` keep it, as
  they keep every register but BAND_COUNT.
- No frame starts while BIST runs, so BIST never sees a check byte. In test
  mode (``test_mode`` 1) the sender's registers, the check register among
  them, are scan flops and the port shows the scan outputs as before.

SPI
---

SPI frames are 32 bits, most significant bit first, while ``spi_cs_n`` is low.
``spi_sclk`` is low while idle. The master changes ``spi_mosi`` and
``spi_cs_n`` after the falling edge of ``spi_sclk``, within 20 ns, and the chip
samples ``spi_mosi`` on the rising edge. The chip changes ``spi_miso`` just
after a rising edge, and the master samples it on the next rising edge.

.. list-table::
   :header-rows: 1

   * - frame bits
     - contents
   * - 31
     - 1 write, 0 read
   * - 30:24
     - register address
   * - 23:16
     - turnaround, ignored
   * - 15:0
     - write data (write), or read data on ``spi_miso`` (read)

Read data bit 15 is driven after the 16th rising edge, and ``spi_miso`` is 0
outside the 16 data bits of a read. A write takes effect in
the core within 100 ns after the 32nd rising edge. Raising ``spi_cs_n`` resets
only the bit counter and the shift register, so a write survives a rise of
``spi_cs_n`` at any time after the 32nd edge, and a write frame cut short
before it does nothing. A read acts from its 8th edge, when its address is
complete, so a read of LUT_RD_LO or LUT_RD_HI cut short after that edge is
still refused and sets ``refused`` while the LUT is busy. Frames may follow
each other with ``spi_cs_n`` high for one ``spi_sclk`` period.

Registers
---------

Registers are 16 bits. Unused bits read 0. Addresses not listed read 0 and
ignore writes. A write to a read-only register (R, or R, C) is ignored and
never refused.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - R
     - 0xC2C2
     - design identifier: 0xC2C2 for revision 2 (frame check byte), 0xC2C1
       for revision 1
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - [0] ``enable``, [1] ``link_reset``, [2] ``pipe_reset``,
       [3] ``frame_check`` (revision 2; reads 0 in revision 1)
   * - 0x02
     - COMMAND
     - W
     -
     - [0] ``bist_start``, reads 0
   * - 0x03
     - STATUS
     - R, W1C
     - 0x0001
     - see below
   * - 0x04
     - IRQ_MASK
     - RW
     - 0x0000
     - [15:4] enables for the sticky STATUS bits
   * - 0x05
     - BIST_FAIL
     - R
     - 0x0000
     - [11:0] as ``bist_fail``
   * - 0x06
     - LINE_ZONES
     - RW, C
     - 8
     - [3:0] zones a line, 1 to 8 (line length ``256 * LINE_ZONES``)
   * - 0x07
     - BAND_HEIGHT
     - RW, C
     - 64
     - [6:0] accumulated lines a band, 2 to 64
   * - 0x08
     - SOLVER
     - RW, C
     - 0x1402
     - [2:0] ``SMOOTH_SHIFT``, [12:8] ``PIVOT_SHIFT``
   * - 0x09
     - BAND_COUNT
     - R
     - 0x0000
     - [7:0] band number of the last frame sent
   * - 0x10
     - INK_RA
     - RW, C
     - 0x0840
     - [7:0] ``Mx[R][C]``, [15:8] ``Mx[R][M]``
   * - 0x11
     - INK_RB
     - RW, C
     - 0x4002
     - [7:0] ``Mx[R][Y]``, [15:8] ``Mx[R][K]``
   * - 0x12
     - INK_GA
     - RW, C
     - 0x400A
     - [7:0] ``Mx[G][C]``, [15:8] ``Mx[G][M]``
   * - 0x13
     - INK_GB
     - RW, C
     - 0x4008
     - [7:0] ``Mx[G][Y]``, [15:8] ``Mx[G][K]``
   * - 0x14
     - INK_BA
     - RW, C
     - 0x0C02
     - [7:0] ``Mx[B][C]``, [15:8] ``Mx[B][M]``
   * - 0x15
     - INK_BB
     - RW, C
     - 0x4040
     - [7:0] ``Mx[B][Y]``, [15:8] ``Mx[B][K]``
   * - 0x18
     - LUT_ADDR
     - RW
     - 0x0000
     - [8:0] LUT address
   * - 0x19
     - LUT_WDATA_LO
     - RW
     - 0x0000
     - [15:0] low half of the word to write
   * - 0x1A
     - LUT_WDATA_HI
     - W, C
     -
     - [13:0] high half; the write stores ``{HI, LO}`` at LUT_ADDR and
       increments LUT_ADDR
   * - 0x1B
     - LUT_RDATA_LO
     - R, C
     -
     - [15:0] of the LUT word at LUT_ADDR
   * - 0x1C
     - LUT_RDATA_HI
     - R, C
     -
     - [13:0] bits [29:16] of the LUT word at LUT_ADDR

STATUS bits [3:0] show the present state, and bits [15:4] are sticky, set by
the event and cleared by writing 1.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``idle``
     - ``enable`` is 0 and nothing is in flight: no band open, no bank held by
       the solver, no frame being sent
   * - 1
     - ``bist_running``
     - memory BIST is running
   * - 2
     - ``bist_done``
     - as the port
   * - 3
     - ``bist_pass``
     - ``bist_done`` is 1 and no macro failed
   * - 4
     - ``band_sent``
     - an offset frame was sent
   * - 5
     - ``band_dropped``
     - an open band was discarded
   * - 6
     - ``pivot_failed``
     - an unknown was removed by the pivot check
   * - 7
     - ``interlock``
     - the pipeline held for the zone bank
   * - 8
     - ``refused``
     - a write marked C, a LUT access or the setting of ``enable`` was
       refused
   * - 9
     - ``bist_refused``
     - a BIST start was refused
   * - 10
     - ``link_overflow``
     - a link word was lost
   * - 11
     - ``frame_error``
     - a line was broken or too long

``irq`` is high while any sticky bit and its IRQ_MASK bit are both 1.

Access rules
------------

Where two requests meet on one register or resource, the outcome is fixed:

- Writes of registers marked C (geometry, solver settings, ink matrix) and
  every LUT access are accepted only while ``idle`` is 1 and BIST is not
  running. Otherwise the access is refused: the register or LUT word keeps
  its value, a refused LUT read returns 0, a refused LUT_WDATA_HI write leaves
  LUT_ADDR unchanged, and ``refused`` is set. Reads of the other registers
  marked C are always answered. A write of LINE_ZONES outside 1 to 8 or of
  BAND_HEIGHT outside 2 to 64 is refused the same way. The check reads the
  field alone ([3:0], [6:0]), and higher bits are ignored.
- Setting ``enable``, ``link_reset`` or ``pipe_reset`` while BIST runs is
  refused the same way, because most of the macros' read-data and compare
  flops are in the ``pipe_reset`` domain. Clearing a bit is always accepted.
  A write whose decode falls within 3 core cycles after the rise of
  ``bist_done`` may still find BIST running and be refused, as STATUS shows
  at that time.
  Clearing ``enable`` discards the open band at once, and frames of bands
  that were already complete are still sent. With no complete band left,
  ``idle`` returns within 250 core cycles after the write that clears
  ``enable`` takes effect.
- ``bist_start`` is accepted only while ``idle`` is 1, BIST is not running
  and neither ``link_reset`` nor ``pipe_reset`` is set. Otherwise it is
  refused and ``bist_refused`` is set. A started BIST clears
  ``bist_done`` and ``bist_fail`` and runs March C- on all 12 macros, 5,120
  cycles of ``clk_core``. While it runs, link words are dropped, no frame is
  sent and ``ofs_strobe`` stays low. It leaves every macro at zero, so the LUT
  must be written again before ``enable`` is set.
- ``frame_check`` (CONTROL[3]) is taken from every CONTROL write, also while
  BIST runs and from a write whose other bits are refused, since the sender
  reads it only as a frame starts and no frame starts while BIST runs.
- ``link_reset`` and ``pipe_reset`` can be written at any time outside BIST.
  A register read returns the value before any write that the same access
  makes, and a read of STATUS during an update returns either the old or the
  new value of each bit.
- Two SPI frames never overlap, so register writes are applied in their SPI
  order.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
     - ports during the reset
   * - ``rst_n`` low
     - everything but the macros' contents
     - 100 ns, with ``spi_sclk`` low and ``spi_cs_n`` high from 100 ns before
       its release to 100 ns after
     - ``link_pause`` 1, ``ofs_strobe`` and ``ofs_data`` 0, ``ofs_clk`` low,
       ``spi_miso`` 0, ``irq`` 0, ``bist_done`` and ``bist_fail`` 0, SPI frames
       ignored
   * - ``link_reset`` 1
     - link receiver and FIFO
     - 4 cycles of ``link_clk`` and of ``clk_core``; two SPI writes are always
       further apart
     - ``link_pause`` 1, link words ignored
   * - ``pipe_reset`` 1
     - line history, MAC array, zone banks' state, solver, smoother, offset
       frame (its check byte and sampled ``frame_check`` included), band
       number, BAND_COUNT
     - 4 cycles of ``clk_core``
     - ``ofs_strobe`` and ``ofs_data`` 0, with ``ofs_clk`` running; words
       from the FIFO are dropped

The register file, the LUT and its write path, the SPI interface and the
``ofs_clk`` divider are kept by ``link_reset`` and ``pipe_reset``, except
BAND_COUNT, which ``pipe_reset`` clears to 0 until the next frame.
``pipe_reset`` discards the line in progress, the open band and a band being
solved without setting any sticky STATUS bit. A ``pipe_reset`` that arrives
during a frame ends it at the next byte boundary of ``ofs_clk``, so the port
never changes outside its window. After any reset ends, the next link word,
SPI frame or register access is handled normally, with a resynchronization on
the link.
