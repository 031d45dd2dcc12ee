=============================
Albizia-LTM hand-off notes
=============================

This is the hand-off of run r52 (``runs/r52_slew_rules.rst``), not Release 1.0. r52 is one ``make
signoff`` from a fresh clone of 6964f53, the lock compared, on a copy of r51's build folder
(``runs/r51_clean_make.rst``), so that stages whose declared inputs were unchanged were kept. The grid
passes sign-off. The lane fails it on IR drop alone, and the top on ``levels`` alone, because the lane
fails, so the block is not signed off.

Contents
========

``make handoff`` writes ``build/handoff/LEVEL`` for ``ltm_lane``, ``ltm_grid`` and ``ltm_top``: GDS, LEF
abstract, Liberty models at SS, TT and FF, the final netlist, one SPEF for every corner and an SDC for the
``func`` and ``shift`` modes. The block's own model also has a library per corner for min analysis
(``ltm_top_SS_min.lib`` and the like). The files, and how each is made, are listed in the integration
notes, section Hand-off.

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Flow commit
     - Sign-off
   * - ``ltm_lane``
     - r52, from r51's routed database through the ECO
     - 6964f53
     - SIGNOFF FAIL, 27 checks pass, ``ir`` fails (``runs/excerpts/r52_ltm_lane_signoff.txt``)
   * - ``ltm_grid``
     - r51, from its RTL (r52 repeated its ECO byte for byte)
     - c823764, the same in effect at 6964f53
     - SIGNOFF PASS, 28 checks (``runs/excerpts/r52_ltm_grid_signoff.txt``)
   * - ``ltm_top``
     - r52, from r51's routed database (placed on r51's lane views) through the ECO, on the r52 lane
     - 6964f53
     - SIGNOFF FAIL, 28 checks pass, ``levels`` fails (``runs/excerpts/r52_ltm_top_signoff.txt``)

Figures
=======

Timing is at SS with 5% OCV and 28 ps of setup uncertainty, on extracted parasitics. The SRAM views are
typical only, so every figure with a macro in its path is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - setup, each level in sign-off
     - 941 ps at SS
     - lane +15.1 ps, grid +0.1 ps, top +15.7 ps
     - r52
   * - hold, each level in sign-off
     - no miss
     - lane +5.8 ps, grid +3.1 ps, top +9.0 ps at FF
     - r52
   * - static IR drop, SRAMs at no less than their specified power
     - 2.5% top, 0.5% partitions
     - **lane 0.564%** VDD, grid 0.242%, top 1.92%
     - r52
   * - slew
     - 320 ps
     - no pin over at any level; worst lane 300.0 ps, grid 303.1 ps, top 267.1 ps at SS
     - r52
   * - flat setup and hold at SS, both modes
     - no miss
     - **setup -40.6 ps**, hold +18.4 ps
     - r52
   * - flat insertion and skew at SS
     - 595 ps, 100 ps
     - **640.6 ps, 281.9 ps**
     - r52
   * - throughput, latency
     - 4.25 Gpixel/s, 1,960 cycles
     - 4.2508 Gpixel/s, 1,956 cycles on every lane
     - workload test

Listed misses
=============

- The lane's static IR drop on VDD, 0.564% against 0.5%, at the accumulator's RAM clock buffer, with
  each line buffer at the specified 4.0 mW.
- The top's stages from the power grid to detailed routing are r51's, placed on r51's lane views; only
  its ECO and later stages ran on the r52 lane.
- Flat timing of r52 misses setup by 40.6 ps at SS (TNS -101.9 ps), on a path from the top's reset
  synchronizer into the grid's filter through a grid input that the grid's view times with an ideal
  transition, with insertion and skew of 640.6 and 281.9 ps at SS; flat hold passes.
- The partitions' Liberty views carry no derates in their setup and hold arcs, no separate minimum
  clock-to-output in the library that sign-off and the hand-off take, the SDC's output load twice, and
  ideal transitions at their inputs. The top timed on them, and the block's model, were optimistic against
  flat timing by up to 61.2 ps in r47 (setup requirement of the scan inputs on ``clk`` at SS), so the
  chip must time the block flat from the handed-over netlists and SPEFs.
- The handed-over ``shift`` SDC, read in OpenSTA with the block's netlist and SPEF at SS, read -27.5 ps
  of hold on ``scan_in[4]`` in r47, where sign-off passed. With ``scan_en`` held at the port, OpenSTA
  passes no clock through the clock gates, and the port budgets count from a register near the mean of
  the ungated registers. The integration notes say how to time the mode in OpenSTA. The hand-off check
  was not run on r52.

What Release 1.0 needs
======================

- The listed misses fixed, with every own check passing.
- One ``make signoff`` from a clean checkout at the release commit, recorded in ``runs/``, with SIGNOFF PASS
  at every level, and ``signoff run --release`` at each level.
