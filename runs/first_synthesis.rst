First synthesis and the lane count
==================================

The plan fixes ``LANES`` at 10 or 13 after the first synthesis, whichever
brings the chip nearer 33,000 cells, and keeps 10 if 10 is already over. The
full RTL was counted at both lane counts in two ways. The flow's synthesis
(``make synth``: Yosys with read_slang, flat, the slow library, ABC with
``ABC_AREA = 1``) is the netlist that is placed and signed off, so its count
decides. Buffers that ABC inserts are left out, as ``REMOVE_ABC_BUFFERS``
removes them before placement. A plain Yosys mapping with the default ABC
script (``scripts/count_cells.sh``) was run first as a quick estimate and is
listed for comparison. Macros and pads are not counted in either.

.. list-table::
   :header-rows: 1

   * - LANES
     - flow synthesis, without buffers
     - flow synthesis, buffers
     - plain mapping (estimate)
   * - 10
     - 36,186
     - 9,094
     - 31,478
   * - 13
     - 39,464
     - 9,970
     - 33,982

Lines from the flow's synthesis report at 10 lanes::

    45380 3.24E+06 cells
     (of which 100 macros and pads, and 9,094 sg13g2_buf_*)

Decision: ``LANES`` is 10. The flow's count is over 33,000 already at 10
lanes, so 10 lanes is kept and the planned size is corrected to about 36,200
logic cells rather than cutting function. The plain mapping would have chosen
13 lanes (982 over against 1,522 under), which is why the bench was briefly run
at 13 lanes. It passed all twelve runs there too, link limited at
``FIGURE mpixel_per_s 29.999``.

Where the cells went, from the unit syntheses:

- The MAC array is about 15,200 cells at 10 lanes against its 13,000
  estimate. Each lane is about 1,260 cells, of which the Booth multiplier is
  about 650.
- The delay-oriented ABC script in the flow gives about 15% more cells than
  the plain mapping, mostly inverters (3,823 against 908 at 13 lanes).
- The link receiver (2,349) and the smoother with the offset port (2,161) are
  slightly over their estimates. The other units are under.

Placement adds the scan flops' area (not their number), one tie cell for
every flip-flop without a reset (about 6,600 at 13 lanes), the repair
buffers and the hold-delay cells on the SRAM inputs. The placed run reports
those.
