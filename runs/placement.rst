Placement and global route
==========================

The full chip went through floorplan, scan swap, power grid, placement with
repair at the slow and fast corners, the clock tree and global route with
``make grt`` (ORFS, 8 threads). The die is 2,723 um square with a core of
1,996.8 by 1,999.6 um. Row B with the aligned gap and the west spine sets the
core, not utilization (planned 50.9% at synthesis, 53.3% placed).

Accumulate path
---------------

At 13 lanes (commit ad0429d) the placed slack was -0.054 ns. Back at 10 lanes
(commit b66700d) every failing path ran from the MAC array's phase-keep
pipeline into the accumulators::

    -0.407     39      1.359  u_core.u_mac_array.keep_pipe[4] -> ...g_lane[3].u_lane.g_phase[2].g_sum.acc[31]
    -0.356     37      2.772  u_core.u_mac_array.keep_pipe[4] -> ...g_lane[5].u_lane.g_phase[2].g_sum.acc[32]

The keep bit fans out to every lane (1.4 to 2.8 ns of buffers), selects one
of the phase accumulators and then feeds a 33-bit adder in the same cycle.
The select moved a cycle ahead: each lane registers the old sum one cycle
before the add. That is safe because a phase's accumulator is written at most
once every ``PHASES`` cycles, and the bench passed unchanged. The next run
(commit 18db136) met setup::

    placed timing, mode func
    tns max 0.000
    wns max 0.000
    worst slack max 0.003
    209 setup paths, 0 failing

.. list-table::
   :header-rows: 1

   * - figure
     - b66700d
     - 18db136
   * - WNS (ns)
     - -0.407
     - 0.000
   * - TNS (ns)
     - -9.623
     - 0.000
   * - failing endpoints
     - 40 of the 209 reported
     - 0

Cells after placement at 18db136: 28,556 logic, 8,465 scan flops, 5,510
repair buffers, 6,767 tie cells, 56 clock gates and 5 lockup latches. Every
flip-flop without a reset gets its own tie-high cell on its reset pin, which
is about 5% of the cell area; sharing them is left for the next stage.

Gap routing (review R11)
------------------------

Global route ends with no overflow on any layer::

    Metal2          361872        102918           28.44%             0 /  0 /  0
    Metal3          641205        167374           26.10%             0 /  0 /  0
    Metal4          899656         86458            9.61%             0 /  0 /  0
    Metal5         1090626        104256            9.56%             0 /  0 /  0
    Total          2993359        461006           15.40%             0 /  0 /  0

The aligned gap through rows B and C is the busiest area. Over its 1,054
global-route tiles the heat map reads 85.6% usage on average and 94.1% at
most, with 336 tiles at 90% or more. It routes, but with little margin, so
any later bus added through the gap needs a wider gap. The picture of that
run is ``doc/images/congestion.png`` at 18db136 (the gap is the outlined
box); the file now holds the map of the routed base of aa2082c.

Not checked here
----------------

Hold with a built tree, the link clock insertion, the pause output path and
the SRAM read paths are judged on the clock-tree and routed stages, which
are the next work. The clock tree in this run exists only to reach global
route; its timing was not read.
