Runs
====

One row per run that reached a stage. Slack is setup at the slow corner in
the functional mode, with scan flops, clock gates, 5% OCV derates and the
specification's uncertainty, and ideal clocks before the tree. Hold before the
tree is not meaningful and is not listed. Cell counts leave out macros and
pads. No run has reached detailed routing, so there is no DRC count yet.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - utilization
   * - first synthesis, 10 and 13 lanes
     - ad0429d
     - synthesis
     -
     -
     -
     -
     -
     - 36,186 / 39,464 logic
     -
   * - placement, 13 lanes
     - ad0429d
     - global route
     - -0.054
     - -0.074
     -
     - 0
     -
     - 52,495 placed
     - 53.8%
   * - placement, 10 lanes
     - b66700d
     - placement
     - -0.407
     - -9.623
     -
     -
     -
     - not recorded
     -
   * - placement, 10 lanes, early accumulator pick
     - 18db136
     - global route
     - 0.000 (worst +0.003)
     - 0.000
     -
     - 0
     -
     - 49,359 placed, 37,079 logic at synthesis
     - 53.3%

Records: ``first_synthesis.rst`` (lane count), ``placement.rst`` (the
placed runs, the accumulate path and the gap's routing), ``mutants.rst``
(the mutant draws and their survivors).
