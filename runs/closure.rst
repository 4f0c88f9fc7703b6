Closure on the 2,829 um outline
===============================

The fourth sign-off run is one uninterrupted ``make signoff
SIGNOFF_ARGS=--record`` (8 threads) in a fresh clone of cad149d, pulled to
7fad7b9 while detailed routing ran, so that its ECO stage and own checks are
those of 7fad7b9. The pull changed no input of the layout stages. This note
records each class of miss of the third sign-off run (eco variant of
f0cd5f0), its cause, the fix and the figures before and after, and, first,
what the fifth sign-off run changed and found.

Eighth sign-off run
-------------------

One uninterrupted ``make signoff SIGNOFF_ARGS=--record`` (8 threads) in a
fresh clone of b04085f repeated the seventh run's layout and figures exactly
and ended SIGNOFF OPEN with only the ``tool:`` top_layer row open
(``runs/signoff.rst``). It is release 1.2. No class of miss is left.

Seventh sign-off run
--------------------

``make signoff SIGNOFF_ARGS=--record`` (8 threads) in a fresh clone of
48e3947, brought to e9b19e3 over four invocations (``runs/signoff.rst``).

Rebuffer chains at global route (fba3ff9, 7b1cefc, e9b19e3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first fix (fba3ff9) removed the chains after the global-route repair,
as the clock-tree stage does. In the first invocation ``remove_buffers``
stopped on signal 11 right after ``[INFO FLW-0904] 117 chained rebuffer
cells removed``::

    2# grt::GlobalRouter::removeNet(odb::dbNet*)
    3# odb::dbNet::destroy(odb::dbNet*)
    4# odb::dbNet::mergeNet(odb::dbNet*)
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*)
    6# rsz::Resizer::removeBuffers(...)

The nets that the repair had made since the last full route were taken to
be unknown to the router, so 7b1cefc ran a full global route before the
removal; the second invocation stopped in the same place. The clock-tree
stage can remove chains because no global route exists in its session.
From e9b19e3 the global-route repair runs without buffering
(``-skip_buffering``: sizing, pin swaps, cloning and hold buffers). Its
figures against the sixth run's repair with buffering, both on global-route
parasitics:

.. list-table::
   :header-rows: 1

   * - repair at global route
     - buffers in
     - sized
     - WNS at slow (ns)
     - TNS (ns)
     - rebuffer cells on the routed database
   * - with buffering (sixth run)
     - 239, 117 of them chained
     - 217
     - -0.513 (repair's last row); -0.50 after the repair
     - -21.6
     - 316, 117 chained
   * - sizing only (seventh run)
     - 0 setup, 441 hold
     - 264
     - -0.651 (repair's last row); -0.55 after the repair
     - -23.65
     - 79, none chained

On the routed base variant the sign-off extraction then read setup
+0.064 ns at slow before the ECO (sixth run: -0.248 ns), with hold -0.050 ns
at slow and -0.007 ns at fast and three electrical violators for the ECO to
mend.

The ECO: antenna diodes against the fanout limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage ran all three passes (6,797 s), each ended by the check with a
fanout buffer over its limits, and picked pass 3::

    ECO pass 1: ECO CHECK MISS: slow setup -0.226 ns, 1 capacitance violators, 2 fanout violators
    ECO pass 2: ECO CHECK MISS: 1 capacitance violators, 1 fanout violators
    ECO pass 3: ECO CHECK MISS: 1 capacitance violators, 1 fanout violators
    pass 3: ECO CHECK MISS: 1 capacitance violators, 1 fanout violators

Each pass's ``repair_design`` split a net over its fanout limit with a new
``fanout*`` buffer (pass 1 6 buffers in 5 nets, pass 2 3 in 2, pass 3 1 in
1), the new nets were routed, the routed check found an antenna violation
on one of them, and the repair put 5 and 1, 3, then 4 diodes on it, which
took the buffer over the limits again: after pass 1 ``fanout27438/X`` (a
``sg13g2_buf_1``) drove 12 loads at 1.245 ns of slew on the ``rst_n`` tree,
the -0.226 ns path (``rst_n`` to ``u_core.u_linebuf.u_scan0.rdata[2]``
``RESET_B``, 8 ns ``set_max_delay``); after pass 2 ``fanout27470/X`` drove 11
loads and 0.36 pF against 0.30; after pass 3 ``fanout27471/X`` 12 loads and
0.34 pF. Setup and hold were met from pass 2 on (+0.063 ns and +0.067 ns at
slow, +0.031 ns hold at fast). The antenna rounds now leave no violation
(pass 1: 3 nets, 5 diodes, 1 net, 1 diode, 0).

The check counts every load pin, diodes among them; the sign-off's
electrical check of the picked pass passed 37 of 37 items, so the check is
stricter here than the sign-off, and the two extra passes cost about an
hour. A trial of jumper-only antenna rounds before the diode rounds (pass 3
from pass 2's result, 6 threads, stopped in the detailed route of its first round) found the
one violation and inserted no jumper, so it was not committed. Open: the
ECO's fanout repair and antenna repair feed each other, and the stage took
113 minutes against the 25 it aims at.

Sixth sign-off run
------------------

``make signoff SIGNOFF_ARGS=--record`` (8 threads) in a fresh clone of
7fdc346 (``runs/signoff.rst``). It ended SIGNOFF FAIL on one antenna net,
with setup at -0.036 ns and the routing top_layer row open.

Tie cells that drove only diodes (7fdc346)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first invocation at b66a147 was stopped in detailed routing: on its
global-route database ``check_layout.py`` found 90 tie cells whose loads
were all antenna diodes. The tie sharing that runs again after the
global-route repair counted the 1,046 diodes that ``flow/macro_antenna.tcl``
puts beside SRAM pins as tie loads, since they stand on the nets of tied
SRAM inputs. ``flow/ties.tcl`` now leaves every cell whose master is an
antenna diode out of the groups and joins it to the new net of the nearest
pin of its old net (FLW-0964, and FLW-0963 as an error where none is left).
On that database the worst tie load was then 67.1 um; in the sixth run's
global route 68.5 um, and ``check_layout.py`` passed on its eco variant.

The ECO loop
~~~~~~~~~~~~

The stage now makes up to three passes, each from the one before, until
``flow/eco_check.tcl`` reads clean on the sign-off extraction
(``runs/eco.rst``). In this run::

    before  the  ECO:  slow setup -0.248  slow hold -0.037  fast setup 3.232  fast hold -0.017
    ECO pass 1: ECO CHECK MISS: slow setup -0.063 ns, 1 slew violators, 1 capacitance violators
    ECO pass 2: ECO CHECK MISS: slow setup -0.036 ns
    Signal 11 received
    pass 2: ECO CHECK MISS: slow setup -0.036 ns; pass 3 failed and was left out

Pass 3 stopped in ``repair_timing``'s pin swap (SwapPinsMove, then
``dbITerm::disconnect`` into the global router's ``addDirtyNet``). From
bcd15da a pass that fails is made once more without pin swaps
(``ECO_SKIP_PIN_SWAP = 1``); that retry has only been run on a stub.

Antenna net left by the ECO (fba3ff9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's antenna check failed ``u_core.u_linebuf.new_ref[9]`` at
``hold27959/A``, Metal2 ratio 426.74 against 200, and the strict antenna
deck marked the same place (ratio 430.6, 12 markers). Pass 2 rerouted that
net; its routed check found 2 nets, the single repair round put in 2
diodes, and after the route that followed the check still found 1
(``ANT-0002 Found 1 net violations``). Pass 1 had ended the same way
(3 nets, 4 diodes, 2 left). The diodes are placed from the global route's
view of the net, and the detailed route takes another path. Nothing counted
what was left: the stage passed, and ``eco_check.tcl`` read no antenna.
Now repair and route repeat up to ``ECO_ANTENNA_ROUNDS`` (4) rounds while
the routed check finds a violation (FLW-0939, FLW-0940), and
``eco_check.tcl`` runs ``check_antennas`` on the pass's result and counts
``N antenna violators`` as a miss, which ``eco_pick.py`` weighs with the
electrical violators (cases ``sixth_1``, ``sixth_2``, ``antenna`` and
``bad_antenna`` in ``tests/cases/eco_pick``; the old pattern refused four of
them).

Chained rebuffer cells on the worst path (fba3ff9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst path after the ECO, ``u_core.u_mac_array.g_lane[2].u_lane.product[1]``
to ``g_phase[0].g_sum.acc[2]`` (-0.036 ns), runs through 45
``rebuffer*`` cells in series, each driving only the next, 5.5 ns of its
10.1 ns arrival at slow; its logic is an XOR, an inverter, an OAI and an
XOR. The sizing-only ECO cannot mend that. The chains come from the
global-route repair: counted on the run's databases (each rebuffer cell
whose one load is another rebuffer cell), the clock-tree database had 79
rebuffer cells and none chained, the global-route database 316 with 117
chained, and the eco variant the same 316 and 117. The repair there gained
nothing for them (``-0.513`` ns WNS from its first to its last iteration,
239 buffers inserted). The clock-tree stage already removes chains and
repairs again without buffering; ``flow/grt_repair.tcl`` now does the same
after its timing repair, with a full global route of the joined nets
between the two repairs. The seventh sign-off run is the first with it.

Fifth sign-off run
------------------

``make signoff SIGNOFF_ARGS=--record`` (8 threads) in a fresh clone of
10df6ca, brought to 585a3b4 in three invocations of the same command. The
first stopped at global route and the second at the repair hook of the
global route (both below). Each later invocation redid only the stages whose
inputs had changed: synthesis to the clock tree are those of 10df6ca, whose
inputs 585a3b4 leaves as they were; global route to the GDS are f3b04b8's,
the ECO stage be6842b's, and the sign-off and own checks 585a3b4's
(``runs/signoff.rst``).
Global route to the finished GDS of the base variant took 65 min, the ECO
stage with its check and second pass 70 min.

Register ``enable`` and ``bist_start`` at their units (R18)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The line buffer registers ``enable``, the link receiver registers its discard
term in the same cycle, and the MBIST controller registers the start
(10df6ca, design review R18, the specification's access rules). The fourth
run's one setup miss, ``u_regs.enable`` to ``u_density.pipe_index[0]``, is no
longer among the fifth run's paths, but the worst path of the fifth run ends
at the same register from the line buffer's gap counter (Setup, below): the
register at the edge cut only the path from the register part. Bench 17 of 17, coverage 98.8% and
98.3%, mutants 28 of 30 and 16 of 20 in control (``runs/mutants.rst``).

The gate-level bench on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every final-netlist run of the fourth run failed at 0.0 ns with ``ofs_data
c0 with ofs_strobe low``. The offset port monitor judged the port at every
``ofs_clk`` edge, also at 0.0 ns, before ``rst_n`` had been driven low, when
a netlist's flops hold the simulator's random start values. The sign-off's
gate-level rules say that no output may be judged before reset has acted.
The monitor now starts at the first fall of ``rst_n``. On the trial rebuild
of 776b54d, ``signoff run --only gatesim`` passed all 24 runs on both
netlists.

Spare and shared tie cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare groups are snapped to row sites and made firm, but for the flop
(``flow/spares.tcl``). On the third-stage placement of 776b54d this took the
worst spare tie load from 127.8 um to 12.1 um. In the fifth run every spare
tie load is within bound (most loads 8 on ``spare_120_tielo2``), 121 groups,
2.96% of the instances, worst cell 140.2 um from a group.

The shared tie cells of the logic now miss instead: 7 loads of the link
receiver's FIFO (``g_entry[*].stored[28]`` reset pins) end 86 to 116 um from
``tie_hi_452`` and ``tie_hi_453``. Measured at each stage of the fifth run,
the worst tie load was 60.5 um after placement, 94.4 um after the clock tree
and 115.7 um after the global-route repair, so legalization round the
clock tree's and the repair's new buffers moved the registers. Sharing the
ties again at its end left the worst at 69.6 um with none over 80 um when
tried on the run's global-route database; that is not part of this run's
flow.

SRAM slew and the ECO's electrical repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trace is in ``runs/eco.rst``: the fourth run's SRAM slew misses were
made by the ECO's own design repair, which timed its new buffers by
wire-load models. Wall buffers that drive an SRAM pin now start at
``sg13g2_buf_8`` (43 of 261), and the ECO mends the violators of the
sign-off extraction by resizing or a buffer beside the pin. In the fifth
run the routed base variant had 4 violators; the ECO buffered all 4 and its
check after pass 2 found no slew, capacitance or fanout violator.

Global route
~~~~~~~~~~~~

The first invocation stopped on GRT-0116 in the flow's incremental route
after the timing repair (197 setup and 416 hold buffers). A full global
route of the same repaired database, written with ``-allow_congestion``,
had no overflow on any layer. The repair is now made in
``flow/grt_repair.tcl`` with a full route after each round
(``SKIP_INCREMENTAL_REPAIR = 1``). The second invocation stopped on EST-0104
in that hook, because the flow's antenna repair had run on the first route
before it; the antenna repair now comes last in the hook
(``SKIP_ANTENNA_REPAIR = 1``). In the third both full routes ended with no
overflow (Metal2 28.4%, Metal3 24.8%), 441 hold buffers and 150 diodes went
in, and the repair's own estimate read -0.52 ns and -23.5 ns TNS, worst on
the MAC lanes.

Setup
~~~~~

.. list-table::
   :header-rows: 1

   * - stage, slow corner, functional
     - fifth run
   * - global-route repair, its estimate
     - -0.513 ns, 88 endpoints
   * - routed base, sign-off extraction
     - -0.120 ns setup, -0.066 ns hold at slow, -0.054 ns hold at fast
   * - ECO pass 1, its estimate before routing
     - +0.061 ns (38 cells changed, 81 nets rerouted)
   * - ECO pass 1, sign-off extraction of the result
     - -0.083 ns, 1 capacitance and 1 fanout violator
   * - ECO pass 2, its estimate before routing
     - +0.052 ns (5 cells changed, 18 nets rerouted)
   * - ECO pass 2, sign-off extraction of the result
     - -0.182 ns, no electrical violator

The second pass made setup worse: the nets that it rerouted came out slower
than its estimate. The worst path after it runs from
``u_linebuf.gap[0]`` to ``u_density.pipe_index[2]`` and crosses the wall of
rows B and C twice: a ``sg13g2_nor2_2`` north of the wall drives 168 fF to
``wallbuf_6`` at the gap's south mouth (1.08 ns slew), the cone goes on
south of the wall, and a ``sg13g2_o21ai_1`` there drives 141 fF back to
``wallbuf_2`` at the north mouth (2.11 ns slew, 1.67 ns of delay) before
``pipe_index``. The kit has one drive of ``o21ai``, so the sizing-only
repair cannot mend it. Like R18, this is a combinational path from the line
buffer to the density unit across the floorplan; it needs a register at the
density unit's edge, or the cone kept on one side of the wall. The MAC lane
paths (-0.05 ns) have up to 0.8 ns of clock skew between the product
registers on the main register tree (3.4 ns insertion) and the accumulators
behind their clock gates (2.6 ns), which the tree builder does not balance.

Outline
-------

The locked limits now hold the die at 7,980,000 to 8,010,000 um2, set at RTL
freeze by 53% utilization of the third run's areas. ``flow/floorplan.py``
holds the die at 2,829 um (8,003,241 um2) and fits the rows into the largest
core that the ring leaves, 2,108.64 x 2,105.46 um. The extra width and
height were not spread evenly:

.. list-table::
   :header-rows: 1

   * - item
     - third run
     - fourth run
     - reason
   * - die
     - 2,731 um
     - 2,829 um
     - locked outline
   * - gap through rows B and C
     - 120 um
     - 160 um
     - 85.6% mean, 94.1% peak track usage at global route
   * - channel 1
     - 300 um
     - 360 um
     - densest region, congestion peak at its west end
   * - channel 2
     - 863 um
     - 901 um
     - the rest
   * - east strip beside rows A and B
     - 20 um
     - 83 um
     - the rest of the width, where the east pads enter
   * - register box
     - 300 x 200 um beside the gap, whole block
     - 200 x 150 um beside the SPI pads, central part
     - structure, below

A first trial on the new outline with the old register block (not
committed, placement to global route, 4 threads) put the block's box at the
east end of channel 1 and read -1.899 ns at global route. The worst path ran
from the solver's ink fetch, which global placement had drawn up to the
block's ink registers in channel 1, round the east end of the rows and down
to the solver in channel 2. The post-CTS repair of that trial strung 225
chained rebuffer cells, 61 of them on one MAC lane path.

Class 1: setup into the register block
--------------------------------------

Three placements of the single block had missed (scattered -1.150 ns,
-1.045 ns, boxed -1.620 ns), and a box 460 um further east took the hot spot
with it. The block's 213 registers and read multiplexer were wired to every
region, so its wires converged wherever it stood.

The fix is structural (cad149d): the central part keeps the SPI handshake,
decode, access rules, STATUS and IRQ, and each unit keeps the settings that
it uses behind a bus registered at both ends, with its replies, idle terms
and events registered at its edge. The specification's register structure,
cycle counts and access rules sections give the argument, and the
testbench's ``spi``, ``mbist``, ``reset_alone`` and ``lut_refused`` runs the
directed cases. An independent reading of the change found no fault at the
pins (findings R18 to R23 of the design review). ``enable`` and
``bist_start`` still reach their units without a register there (R18).

::

    [INFO FLW-0942] register block box 2248.3 2090.3 2448.5 2241.5 um: 141 registers and 320 logic cells on 39 rows of 12, 11728 of 30264 um2 (39%), fixed for global placement
    [INFO FLW-0952] wall buffers: 266 nets cross rows B and C, 193 through the gap, 7 round the west end, 66 round the east end
    [INFO FLW-0904] 0 chained rebuffer cells removed

.. list-table::
   :header-rows: 1

   * - stage, slow corner
     - third run (f0cd5f0)
     - fourth run
   * - after the clock tree
     - not recorded
     - -0.045 ns, ``link_pause`` output only
   * - global route, after repair
     - -0.339 ns, 50 endpoints
     - -0.156 ns, 20 endpoints (MAC lanes)
   * - sign-off, func and bist
     - -1.620 ns, 5 endpoints, all in ``c2c_regs``
     - -0.058 ns, 1 endpoint, ``enable`` to ``u_density.pipe_index[0]`` (R18)

Class 2: slew and capacitance
-----------------------------

``u_ref_b2`` ``A_ADDR[8]`` read 2.275 ns against the macro's 0.595 ns. Its
driver in the routed database was a ``sg13g2_buf_8`` (``wire26808``); the ECO
stage put a new ``sg13g2_buf_1`` (``wire27463``) 100 um up the net and left
it driving about 600 um through the gap to the macro, because it timed its
new nets by wire-load models. ``u_link_rx.pix_scan[4]`` drove 365 fF: it
runs from channel 1 to registers below row C, and its placement estimate
drew it straight across the wall of rows B and C, where the route must take
the gap. The ECO's own report still showed the ``pix_scan`` drivers over
their limit after its repair, and its full reroute lengthened them.

Fixes: every net across rows B and C gets a buffer at the far mouth of its
passage after global placement (``flow/wall_buffers.tcl``), so both halves
are estimated along their real route, and the ECO stage reroutes only the
nets that it touched.

.. list-table::
   :header-rows: 1

   * - slow corner
     - third run
     - fourth run
   * - pins over slew
     - 27 (worst ``A_ADDR[8]`` 2.275 ns)
     - 11, all inputs of ``u_scan0`` (worst ``A_BIST_ADDR[1]`` 1.081 ns)
   * - drivers over capacitance
     - 23 (worst ``pix_scan[4]`` 365 fF)
     - 1 (``u_scan1`` ``A_DOUT[53]`` 65.3 fF against 64)

Class 3: the ECO stage
----------------------

``runs/eco.rst`` has the cause of DRT-1231 and the fix. In the end-to-end
trial of the new stage on a copy of the third run's routed database (4
threads) the repair changed 69 cells, 178 nets were rerouted, and the router
went 1,616, 568, 559, 5, 0 violations with no DRT-1231. The routed antenna
check then found 5 nets, and the diode round routed once more (148, 2, 1, 0
violations); OpenRCX read +0.293 ns of setup slack at slow, and the stage
took 80 minutes on 4 threads. In the fourth run (8 threads, 48 minutes)::

    before  the  ECO:  slow setup -0.246  slow hold 0.071  fast setup 3.230  fast hold 0.006
    [INFO FLW-0932] pass 1: 23 cells new, moved or resized
    [INFO FLW-0931] pass 1: 54 nets rerouted
    [INFO FLW-0935] pass 1: 0 router violations, 0 unrouted nets
    pass  1,  extracted  after  routing:  slow setup 0.276  slow hold 0.137  fast setup 3.213  fast hold 0.028

The sign-off extraction of its result read -0.058 ns, so OpenRCX was again
optimistic, by 0.33 ns. The stage wrote the database after its own
extraction, which drops the router's patches: the sign-off routing check
found 9,565 Min_Area markers and DRC two M2.a markers on the eco variant.
``flow/eco.tcl`` now writes the database before it extracts and makes one
pass; that order has not been run yet.

Class 4: spare flops and tie cells
----------------------------------

The spare flop is a ``sg13g2_sdfrbp_1`` with D, SCD and SCE tied low and its
reset tied high, still clocked by ``clk_core``. Tie loads are shared after
global placement, at most 8 per tie cell within a box of 80 um
(``flow/ties.tcl``)::

    [INFO FLW-0951] tie cells: 6767 replaced by 1092 shared ones (6756 high and 10 low loads), 0 kept, widest group 79.0 um

At placement in a trial on the old RTL this took the standard cells from
51,334 to 45,629 and their area from 914,037 to 874,278 um2. The scan-shift
check now leaves the 121 spare scan flops out of its chain count.

What failed or went unchecked
-----------------------------

- The fourth run ended SIGNOFF FAIL on gatesim (every run on the final
  netlist fails at 0.0 ns from the first random start, not traced), routing
  and DRC (the ECO's lost patches), with setup and electrical open.
- ``check_layout.py`` failed on 20 spare tie loads beyond 80 um, so
  ``make check-final`` stopped before the link clock insertion, final
  floorplan and strict antenna checks. Two layout negative cases are no
  longer caught on the larger core.

- The CI dry run of cad149d failed ``gate_placed`` and the ``cut_chain``
  negative case, because the spare scan flops counted as missing from the
  chains. Fixed in b10e424 and rerun on that dry run's placed netlist.
- The first end-to-end trial of the new ECO stage stopped on EST-0104 with
  placement estimates set up under the sign-off extraction; they were
  dropped.
