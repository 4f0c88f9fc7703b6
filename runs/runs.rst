Runs
====

One row per run that reached a stage. Slack is setup at the slow corner in
the functional mode, with scan flops, clock gates, 5% OCV derates and the
specification's uncertainty, and ideal clocks before the tree. Hold before the
tree is not meaningful and is not listed. Cell counts leave out macros and
pads. From detailed routing on, slack and hold are the sign-off extraction's
at the slow and fast corners in the functional mode, and DRC counts the
router's violations.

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
   * - routed trial, outer bands kept, no repair at global route
     - 18db136
     - GDS
     - -3.896
     - -446.1
     - -0.184
     - 0
     - 0
     - not recorded
     -
   * - routed base, rows at the core edges, repair at global route
     - aa2082c
     - GDS, sign-off
     - -1.150
     - -10.35
     - -0.016
     - 0
     - 0
     - 56,602 placed
     - 58.0%
   * - eco variant, macro gaps, link subtree, test hold clock
     - fe049a4
     - GDS, sign-off
     - -1.045
     - -6.34
     - 0.009
     - 0
     - 0
     - 59,545 placed
     - 57.8%
   * - eco variant, register block box, repair margins
     - f0cd5f0
     - GDS, sign-off
     - -1.620
     - -2.92
     - 0.018
     - 0
     - 0
     - 60,767 placed
     - 58.3%
   * - eco variant, register split, 2,829 um die, wall buffers
     - cad149d, ECO of 7fad7b9
     - GDS, sign-off
     - -0.058
     - -0.058
     - 0.033
     - 0
     - 0 (router); 9,565 Min_Area after the ECO
     - 52,595 placed
     - 52.1%
   * - eco variant, unit-edge enable, firm spares, ECO second pass
     - 10df6ca to 585a3b4 (fifth sign-off run)
     - GDS, sign-off
     - -0.182
     - -0.281
     - 0.031
     - 0
     - 0
     - 53,145 placed
     - 52.3%
   * - eco variant, ECO loop and pick, tie sharing without diodes
     - 7fdc346 (sixth sign-off run)
     - GDS, sign-off
     - -0.036
     - -0.065
     - 0.032
     - 0
     - 0; one antenna net left by the ECO
     - 53,138 at the final check
     - 52.3%
   * - eco variant, no buffering in the global-route repair, antenna rounds
     - 48e3947 to e9b19e3, pending list of 585df0e (seventh sign-off run)
     - GDS, sign-off
     - +0.063
     - 0.000
     - 0.031
     - 0
     - 0
     - 52,907 at the final check
     - 52.3%
   * - eco variant, one uninterrupted make signoff (release 1.2)
     - b04085f (eighth sign-off run)
     - GDS, sign-off
     - +0.063
     - 0.000
     - 0.031
     - 0
     - 0
     - 52,907 at the final check
     - 52.3%
   * - eco variant, release 1.3 tree (sg13g2_buf_2 leaves, gate balance)
     - 5b9a642 (ninth sign-off run)
     - GDS, sign-off
     - +0.084
     - 0.000
     - 0.010
     - 0
     - 0
     - 54,502 at the final check (3,049 clock cells, 1,797 hold cells)
     - 49.8%
   * - eco variant, tree and lane pipeline gates
     - 1037199 (tenth sign-off run, 6 threads)
     - GDS, sign-off
     - -1.119
     - -5.778
     - 0.032
     - 0
     - 0
     - 55,010 at the final check (3,130 clock cells, 2,101 hold cells)
     - 49.9%
   * - eco variant, release 1.3 (ninth run's layout, ECO with clock pin slew repair)
     - 5b9a642 layout, 3aaf3b8 ECO and sign-off (release 1.3 run)
     - GDS, sign-off
     - +0.056
     - 0.000
     - 0.033
     - 0
     - 0
     - 54,554 at the final check (3,049 clock cells, 1,842 hold cells)
     - 49.8%
   * - eco variant, one uninterrupted make signoff (release 1.3)
     - 3bf9f8a (eleventh sign-off run)
     - GDS, sign-off
     - +0.056
     - 0.000
     - 0.033
     - 0
     - 0
     - 54,554 at the final check (3,049 clock cells, 1,842 hold cells)
     - 49.8%
   * - eco variant with the strict antenna diodes (release 1.3.1)
     - e415ab5 (twelfth sign-off run)
     - GDS, sign-off
     - +0.056
     - 0.000
     - 0.033
     - 0
     - 0
     - 51,399 instances in the spare check's count, as in release 1.3; 6 strict antenna diodes added by the ECO stage
     - 49.8%
   * - rev2 variant, metal-only ECO through 81 spares on release 1.3.1 (release 1.4)
     - 0ccc425 (thirteenth sign-off run)
     - GDS, sign-off
     - +0.056
     - 0.000
     - 0.006
     - 0
     - 0
     - 51,399 instances, 81 of them used spares (2.88% of spares left); 242 nets routed again
     - 49.8%
   * - rev2 variant rebuilt from one commit with the corrected hand-off (release 1.4.1)
     - b242c7f (fourteenth sign-off run)
     - GDS, sign-off
     - +0.056
     - 0.000
     - 0.006
     - 0
     - 0
     - 51,399 instances; final DEF equal to release 1.4's
     - 49.8%
   * - compact derivative trial 1 (spine 110, gap 140, channel 1 360 um)
     - 926bf94 with those values in flow/floorplan.py
     - global route
     - -1.562 (repair, then GRT-0232)
     -
     -
     - 1 gcell
     -
     - 46,646
     - 60.6%
   * - compact derivative trial 2 (spine 70, gap 180, channel 1 310 um)
     - 5a98351
     - global route
     - -0.79
     - -14.43
     -
     - 0
     -
     - 46,294
     - 60.5%
   * - compact derivative trial 3 (trial 2 with the solver's registers held in channel 2)
     - e456f4d
     - global route
     - -0.45
     - -9.44
     -
     - 0
     -
     - 47,034
     - 60.7%
   * - compact derivative, first make signoff-compact (trial 3's floorplan)
     - 2880805, ECO stage again at d2160bd
     - GDS, sign-off
     - -0.040
     -
     - 0.032
     - 0
     - 0
     - 53,766 instances
     - 63.7%
   * - fifteenth sign-off run (revision 2 laid out afresh with the receiver, band_sent and SPI repairs)
     - 60827c4 layout and ECO stage, 409bcb9 sign-off
     - GDS, sign-off
     - +0.082
     - 0
     - 0.033
     - 0
     - 0
     - 54,383 placed
     - 50.1%
   * - sixteenth sign-off run (reset hold masks, scan-mode link tap)
     - e446a11 layout and ECO stage, ec4a97c sign-off
     - GDS, sign-off
     - +0.106
     - 0
     - 0.019
     - 0
     - 0
     - 54,689 placed
     - 50.2%
   * - seventeenth sign-off run (words beyond a line reported once)
     - 769fbd0
     - GDS, sign-off
     - +0.005
     - 0
     - 0.028
     - 0
     - 0
     - 54,219 placed
     - 50.1%
   * - eighteenth sign-off run (line faults reported once)
     - adc1181
     - GDS, sign-off
     - +0.135
     - 0
     - 0.030
     - 0
     - 0
     - 54,532 placed
     - 50.1%
   * - nineteenth sign-off run (core rings 5 um apart), stopped in the ECO stage
     - edbb4db
     - detailed route (before the ECO stage)
     - +0.001
     - 0
     - -0.036
     - 0
     - 0
     - not recorded
     - not recorded

Records: ``first_synthesis.rst`` (lane count), ``placement.rst`` (the
placed runs, the accumulate path and the gap's routing), ``mutants.rst``
(the mutant draws and their survivors), ``signoff.rst`` (the whole
sign-off runs and their misses), ``power.rst`` (the power record and
the clock tree), ``closure.rst`` (the classes of misses on
the 2,829 um outline), ``eco.rst`` (the ECO stage), ``rev2.rst``
(revision 2's ECO trials) and ``compact.rst`` (the compact derivative's
floorplan trials).
