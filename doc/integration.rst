Ruffe-C2C integration notes
===========================

Ruffe-C2C is a square chip in IHP SG13G2 with 88 pads, 22 on each
edge: 68 signal pads and 20 supply pads. It sits between the front-end FPGA
(pixel link), the head controller (offset port) and the host (SPI and
``irq``). The port functions, registers and access rules are in the
Ruffe-C2C interface, and the budgets behind the figures below are derived in
the Ruffe-C2C specification.

Pinout
------

Every input uses sg13g2_IOPadIn, and every output uses sg13g2_IOPadOut16mA.
The pad instance is ``u_pad_<port>`` for a single-bit port and
``u_pad_<port>_<bit>`` for a bus bit. Each edge has 22 pad sites between two
corner cells. The order below is the one that the pad-ring script
(``flow/floorplan.py``) places. West and east are listed from south to north,
north and south from west to east.

.. list-table::
   :header-rows: 1

   * - edge
     - sites in order
   * - west
     - ``link_data[0]`` to ``[5]``, VDD, VSS, ``link_data[6]`` to ``[11]``,
       IOVDD, IOVSS, ``link_data[12]`` to ``[17]``
   * - north
     - ``link_clk``, ``link_pause``, ``link_frame[0]``, ``link_frame[1]``,
       ``link_data[18]`` to ``[21]``, VDD, VSS, ``link_data[22]`` to ``[27]``,
       IOVDD, IOVSS, ``link_data[28]`` to ``[31]``
   * - east
     - ``ofs_data[0]`` to ``[3]``, VDD, VSS, ``ofs_data[4]`` to ``[7]``,
       ``ofs_strobe``, ``clk_core``, ``ofs_clk``, IOVDD, IOVSS, ``irq``, VDD,
       VSS, ``spi_miso``, ``spi_mosi``, ``spi_cs_n``, ``spi_sclk``
   * - south
     - ``test_mode``, ``scan_en``, ``rst_n``, ``bist_done``, VDD, VSS,
       ``bist_fail[0]`` to ``[3]``, IOVDD, IOVSS, ``bist_fail[4]`` to ``[7]``,
       VDD, VSS, ``bist_fail[8]`` to ``[11]``

``link_clk`` and ``link_pause`` take the two north sites next to the
north-west corner, because the pause budget leaves about 1 ns for the link
clock tree. ``clk_core`` is at the middle of the east edge. In test mode
``link_data[3:0]`` are the scan inputs and ``ofs_data[3:0]`` the scan
outputs.

The Ruffe-C2C pinout lists all 88 pads with their numbers, bond pad
positions, pad cells and functions in the functional, scan shift and BIST
modes. It is written by ``make pinout`` from the final database, which also
compares every pad with the port table of the Ruffe-C2C interface and with
the order above, and fails on any difference. Pads are numbered clockwise
seen from above, from pad 1 at the south end of the west edge to pad 88 at
the west end of the south edge.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - net
     - nominal
     - pads
     - pad cell
     - instances
   * - VDD
     - 1.2 V (1.08 V at the slow corner)
     - 6: one each on west and north, two each on east and south
     - sg13g2_IOPadVdd
     - ``u_pad_vdd_w0``, ``u_pad_vdd_n0``, ``u_pad_vdd_e0``,
       ``u_pad_vdd_e1``, ``u_pad_vdd_s0``, ``u_pad_vdd_s1``
   * - VSS
     - 0 V
     - 6, beside the VDD pads
     - sg13g2_IOPadVss
     - ``u_pad_vss_w0`` and so on, as VDD
   * - IOVDD
     - 3.3 V
     - one on each edge
     - sg13g2_IOPadIOVdd
     - ``u_pad_iovdd_w``, ``_n``, ``_e``, ``_s``
   * - IOVSS
     - 0 V
     - one on each edge
     - sg13g2_IOPadIOVss
     - ``u_pad_iovss_w``, ``_n``, ``_e``, ``_s``

Every core supply pad must be bonded, because the static IR drop is signed off
with all twelve feeding the core ring.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - notes
   * - ``clk_core``
     - board oscillator
     - 120 MHz, 25 MHz in scan test
     - must run before ``rst_n`` is released
   * - ``link_clk``
     - front-end FPGA, forwarded with the link data
     - 60 MHz
     - the link side leaves reset only on its edges
   * - ``spi_sclk``
     - host
     - up to 20 MHz
     - low while idle
   * - ``ofs_clk``
     - chip output, ``clk_core`` / 4
     - 30 MHz, 50% duty
     - runs in every functional mode, low during ``rst_n``

The three input clocks are asynchronous to each other, and no phase relation
between them is assumed.

Board loads and budgets
-----------------------

Sign-off times the pins against the board that the constraints assume. The
board must stay within these figures, or the margins signed off do not
hold.

- Every output drives 5 pF, board trace and receiver included.
- Every input is driven like the kit's sg13g2_buf_4 with an ideal edge at
  its input, so the input pads see a strong driver.
- Cell and wire delays carry 5% of on-chip variation, early and late.
- Budgets count from the clock edge at its pin, so the clock pad and tree
  are inside every port path.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - reference
     - budget at the pins
     - uncertainty (setup)
   * - pixel link
     - ``link_data[31:0]``, ``link_frame[1:0]`` in
     - ``link_clk``, 16.667 ns
     - input delay 2.0 ns minimum, 10.8 ns maximum
     - 0.5 ns
   * -
     - ``link_pause`` out
     - ``link_clk``
     - output delay 10.8 ns maximum, 0 ns minimum
     - 0.5 ns
   * - offset port
     - ``ofs_data[7:0]``, ``ofs_strobe`` out
     - ``ofs_clk`` at its pin, 33.333 ns
     - output delay 15.0 ns maximum, 0 ns minimum
     - 1.0 ns
   * - SPI
     - ``spi_cs_n``, ``spi_mosi`` in
     - ``spi_sclk``, 50 ns
     - changed by the host 0 to 20.0 ns after the falling edge, sampled on
       the rising edge
     - 1.5 ns
   * -
     - ``spi_miso`` out
     - ``spi_sclk``
     - output delay 20.0 ns maximum, 0 ns minimum
     - 1.5 ns
   * - host and BIST status
     - ``irq``, ``bist_done``, ``bist_fail[11:0]`` out
     - none, asynchronous
     - at most 8 ns from the launching register, no hold
     -
   * - reset
     - ``rst_n`` in
     - none, asynchronous
     - at most 8 ns to every register it reaches
     -

``clk_core`` carries 0.25 ns of setup uncertainty at 120 MHz, and 1.2 ns
at 25 MHz in scan test, where the tester budgets of the section Scan test
apply. Hold uncertainty is 0.05 ns on every clock.

Resets
------

The chip reset sequence is:

#. Hold ``rst_n`` low for at least 100 ns while ``clk_core`` runs.
#. Keep ``spi_sclk`` low and ``spi_cs_n`` high from 100 ns before the release
   of ``rst_n`` to 100 ns after it. The SPI side has no clock of its own to
   synchronize its reset release.
#. Release ``rst_n``. The core leaves reset after two ``clk_core`` edges, and
   the link side after two ``link_clk`` edges. ``link_pause`` stays high until
   then, so the FPGA must run ``link_clk`` before it can send.

During ``rst_n`` the outputs are held: ``link_pause`` 1, ``ofs_clk``,
``ofs_strobe``, ``ofs_data``, ``spi_miso``, ``irq``, ``bist_done`` and
``bist_fail`` 0. SPI frames are ignored.

The host can also reset one part alone with the CONTROL bits, written once to
set and once to clear. Two SPI writes are always far enough apart for the
minimum length. Every CONTROL write sets all four bits, so in revision 2 each
write must carry the chosen ``frame_check`` in bit 3 (0x0009 rather than 0x0001
to set ``enable`` with the check byte on, for example), and unused bits must
be written as 0.

- ``link_reset`` clears the link receiver and the FIFO, and holds
  ``link_pause`` high while it lasts.
- ``pipe_reset`` clears the datapath, the banks' state, the solver, the
  smoother and the band number, and keeps the configuration and the LUT. A
  frame in progress ends at the next byte boundary, and ``ofs_clk`` keeps
  running.

After any reset the link resynchronizes at the next line start, so the FPGA
needs no special sequence.

SPI bring-up
------------

The chip is a mode-0 SPI slave: ``spi_sclk`` is low while idle, and both sides
sample on the rising edge. A frame is 32 bits, most significant bit first. The
chip launches each ``spi_miso`` bit just after a rising edge, and the master
samples it at the next one. A write takes effect within 100 ns after the 32nd
rising edge, and ``spi_cs_n`` may rise again for as little as one
``spi_sclk`` period between frames.

Configuration is accepted only while STATUS.idle is 1 and BIST is not
running, so the host configures before setting ``enable``:

#. Read ID and check 0xC2C2 (0xC2C1 in revision 1), then check that STATUS reads 0x0001.
#. Run memory BIST if the test plan asks for it (next section). It leaves the
   LUT at zero, so it must come before the LUT load.
#. Load the LUT: write LUT_ADDR with 0, then for each of the 512 words write
   LUT_WDATA_LO and then LUT_WDATA_HI. The write of the high half stores the
   word and increments LUT_ADDR. At 20 MHz the 1,025 frames take about
   1.7 ms.
#. Write the ink matrix, INK_RA to INK_BB.
#. Write the geometry and solver settings: LINE_ZONES, BAND_HEIGHT and SOLVER.
#. Write IRQ_MASK, and clear the sticky bits by writing 0xFFF0 to STATUS.
#. Set CONTROL.enable, with CONTROL[3] ``frame_check`` in the same write
   where the head controller expects check bytes (revision 2).
#. Read STATUS and check that ``refused`` is 0. A set ``refused`` means that
   one of the writes above was made while the chip was not idle.

To change the configuration later, clear ``enable``, wait for STATUS.idle,
make the writes and set ``enable`` again. Clearing ``enable`` discards the
band in progress and sets ``band_dropped``, while frames of bands that were
already complete are still sent.

``irq`` is a level, active high, and stays high until the host clears the
sticky STATUS bit that caused it.

The frames of these sequences, as 32-bit words sent most significant bit
first (bit 31 set for a write, the address in bits 30:24, the data in bits
15:0), are:

.. list-table::
   :header-rows: 1

   * - step
     - frame
     - expected read data
   * - read ID
     - 0x00000000
     - 0xC2C2 (revision 2), 0xC2C1 (revision 1)
   * - read STATUS
     - 0x03000000
     - 0x0001 after reset
   * - write LUT_ADDR with 0
     - 0x98000000
     -
   * - write LUT_WDATA_LO, then LUT_WDATA_HI
     - 0x9900xxxx, then 0x9A00xxxx
     -
   * - clear the sticky bits
     - 0x8300FFF0
     -
   * - set CONTROL.enable
     - 0x81000001, or 0x81000009 with the check byte (revision 2)
     -
   * - clear CONTROL.enable
     - 0x81000000, or 0x81000008 keeping the check byte (revision 2)
     -
   * - write COMMAND with ``bist_start``
     - 0x82000001
     -
   * - read BIST_FAIL
     - 0x05000000
     - 0x0000 when every macro passed

Memory BIST
-----------

#. Clear CONTROL.enable and wait until STATUS.idle is 1.
#. Write COMMAND with ``bist_start`` set. STATUS.bist_running rises, or
   ``bist_refused`` is set if the chip was not idle.
#. Wait for ``bist_done``, at the pin or in STATUS. March C- takes 5,120
   cycles of ``clk_core``, 42.7 us at 120 MHz.
#. Read the result: STATUS.bist_pass, BIST_FAIL, or the ``bist_fail`` pins.
#. Load the LUT again before setting ``enable``.

While BIST runs, link words are dropped, no offset frame is sent and
``ofs_strobe`` stays low. ``bist_done`` and ``bist_fail`` stay static until
the next start or reset, so a tester can read the pins at leisure.

.. list-table::
   :header-rows: 1

   * - ``bist_fail`` bit
     - macro instance
   * - 0 to 3
     - ``u_core/u_linebuf/u_ref_a0`` to ``u_ref_a3``
   * - 4 to 6
     - ``u_core/u_linebuf/u_ref_b0`` to ``u_ref_b2``
   * - 7, 8
     - ``u_core/u_linebuf/u_scan0``, ``u_scan1``
   * - 9
     - ``u_core/u_density/u_lut``
   * - 10, 11
     - ``u_core/u_mac_array/u_zone0``, ``u_zone1``

Offset frame consumer
---------------------

The head controller samples ``ofs_strobe`` and ``ofs_data`` on the rising edge
of ``ofs_clk``. The chip changes them one ``clk_core`` cycle (8.3 ns) after
``ofs_clk`` rises, and only then, so the consumer sees them 25 ns before its
sampling edge at the pins. The design budget is an output delay of 15 ns, so
the consumer's setup time and the board skew between ``ofs_clk`` and the data
must stay within 15 ns. For hold, sign-off guarantees only that the data does
not change before the edge at the pins. By design it holds for about one core
cycle after the edge.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``ofs_clk`` period
     - 33.333 ns
   * - bytes a frame
     - 2 + 13 x LINE_ZONES, 106 at 8 zones; with CONTROL[3] ``frame_check``
       set, 3 + 13 x LINE_ZONES, 107 at 8 zones
   * - frame length at 8 zones
     - 3.53 us, 3.57 us with the check byte
   * - frames
     - one a solved band, 229 a second with 64-line bands at full rate
   * - latency after the last line of a band
     - about 100 + 1,024 x LINE_ZONES core cycles of solving, about 70 us at
       8 zones, then the smoother and the frame

A frame is a run of bytes with ``ofs_strobe`` high. Between frames strobe and
data are low. The byte layout is in the Ruffe-C2C interface, section Offset
port. The consumer must take these cases into account:

- An offset whose valid bit is 0 repeats the last smoothed value and should
  not be applied as new.
- A frame cut short by ``pipe_reset`` is shorter than 2 + 13 x LINE_ZONES
  bytes (3 + 13 x LINE_ZONES with the check byte) and should be discarded.
- A frame is the run of bytes with ``ofs_strobe`` high, and its length tells
  whether it carries a check byte: 2 + 13 x Z bytes without and 3 + 13 x Z
  with, Z being byte 1. The XOR of all the bytes of a frame with a check
  byte, the check byte included, is 0. A frame whose length fits neither, or
  whose XOR is not 0, should be discarded.
- ``frame_check`` is sampled once a frame, in the core cycle after byte 0
  enters the port register, so a frame that starts within about 100 ns of the
  write's 32nd SPI edge may or may not follow the new setting. The consumer
  therefore must not switch its expectation at the write, but read it from
  each frame's length.
- A ``pipe_reset`` while the last offset byte is on the port removes the
  check byte. The frame then has 2 + 13 x Z bytes with every offset present
  and is counted in ``band_sent``, so a consumer that expects check bytes
  should discard it. A ``pipe_reset`` while the check byte is on the port
  leaves the frame complete.
- The check byte finds an odd number of errors in one bit column. It does
  not find a data line stuck at 0, a line stuck at 1 where the frame has an
  even number of bytes (Z odd), two errors in one column, or bytes out of
  order.
- A host driver tells the revisions apart by ID: 0xC2C1 has no check byte and
  reads CONTROL[3] as 0, 0xC2C2 has it.
- After a chip reset or ``pipe_reset`` the band number in byte 0 starts again
  from 0.

Scan test
---------

For scan test the tester sets ``test_mode`` to 1 and drives ``clk_core`` at
25 MHz. ``scan_en`` selects shift. The four chains enter on ``link_data[3:0]``
and leave on ``ofs_data[3:0]``.

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - pad
     - scan output
     - pad
   * - 0
     - ``link_data[0]``
     - 1
     - ``ofs_data[0]``
     - 66
   * - 1
     - ``link_data[1]``
     - 2
     - ``ofs_data[1]``
     - 65
   * - 2
     - ``link_data[2]``
     - 3
     - ``ofs_data[2]``
     - 64
   * - 3
     - ``link_data[3]``
     - 4
     - ``ofs_data[3]``
     - 63

The scan clock is ``clk_core`` at pad 55, ``test_mode`` is pad 88 and
``scan_en`` pad 87. Inputs are timed at 2.0 to 10.0 ns and outputs
at 10.0 ns against ``clk_core`` at its pad. ``spi_cs_n`` must be held low
during scan test, because its high level clears the SPI bit counter and shift
register at once and test mode does not bypass that clear. ``rst_n`` stays
high while shifting. In the application ``test_mode`` and ``scan_en`` must be
tied low.
