=============================
Albizia-LTM hand-off notes
=============================

This is the hand-off of run r53 (``runs/r53_clean_make.rst``), not Release 1.0. r53 is one ``make
signoff`` from a fresh clone of 62415b6 with an empty build folder, the lock compared. The grid passes
sign-off and the lane fails it on IR drop alone, both from databases identical to r52's. The top fails
``slack`` on one port path into ``u_lane3`` and ``levels``, so the block is not signed off.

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
     - r53, byte for byte r52's
     - 62415b6
     - SIGNOFF FAIL, 27 checks pass, ``ir`` fails (``runs/excerpts/r53_ltm_lane_signoff.txt``)
   * - ``ltm_grid``
     - r53, byte for byte r52's and r51's
     - 62415b6
     - SIGNOFF PASS, 28 checks (``runs/excerpts/r53_ltm_grid_signoff.txt``)
   * - ``ltm_top``
     - r53, placed and routed on the r53 partitions' views
     - 62415b6
     - SIGNOFF FAIL, ``slack`` fails (``runs/excerpts/r53_ltm_top_signoff.txt``)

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
     - lane +15.1 ps, grid +0.1 ps, **top -21.1 ps**
     - r53
   * - hold, each level in sign-off
     - no miss
     - lane +5.8 ps, grid +3.1 ps, top +7.9 ps at FF
     - r53
   * - static IR drop, SRAMs at no less than their specified power
     - 2.5% top, 0.5% partitions
     - **lane 0.564%** VDD, grid 0.242%, top 1.92%
     - r53
   * - slew
     - 320 ps
     - no pin over at any level (``electrical`` passes)
     - r53
   * - flat setup and hold at SS, ``func`` mode, flow's parasitics
     - no miss
     - **setup -11.1 ps**, hold +5.0 ps
     - r53
   * - flat insertion and skew at SS, flow's parasitics
     - 595 ps, 100 ps
     - **644.7 ps, 285.7 ps**
     - r53
   * - throughput, latency
     - 4.25 Gpixel/s, 1,960 cycles
     - 4.2508 Gpixel/s, 1,956 cycles on every lane
     - workload test

Listed misses
=============

- The lane's static IR drop on VDD, 0.564% against 0.5%, at the accumulator's RAM clock buffer, with
  each line buffer at the specified 4.0 mW.
- The top misses setup by 21.1 ps at SS in sign-off on the port path from ``pix_out_ready[3]`` into
  ``u_lane3``, which the lane's view now charges with the transition at its pin and its derates. Flat
  timing misses the same path by 11.1 ps (TNS -305.1 ps), counting the port budget from a register 12 to
  13 ps earlier; flat insertion and skew are 644.7 and 285.7 ps at SS; flat hold passes.
- The flat clock skew at SS and FF is listed in ``signoff/pending`` (``flat.insertion.SS_skew`` and
  ``FF_skew``), so the make's own checks end OPEN on it and print its figure at every run; any other own
  check failure fails ``make signoff``.
- Since 62415b6 the partitions' setup and hold arcs are tables over the input transition with their
  derates. Their clock pin keeps an ideal transition, the library that sign-off and the hand-off take
  has no separate minimum clock-to-output, and it counts the SDC's output load twice. The hand-off check
  has not run on these views; on r47's views the block's model was optimistic against flat timing by up
  to 61.2 ps, so the chip must time the block flat from the handed-over netlists and SPEFs.
- The handed-over ``shift`` SDC, read in OpenSTA with the block's netlist and SPEF at SS, read -27.5 ps
  of hold on ``scan_in[4]`` in r47, where sign-off passed. With ``scan_en`` held at the port, OpenSTA
  passes no clock through the clock gates, and the port budgets count from a register near the mean of
  the ungated registers. The integration notes say how to time the mode in OpenSTA. The hand-off check
  was not run on r53.

What Release 1.0 needs
======================

- The listed misses fixed, with every own check passing and no row left in ``signoff/pending``.
- One ``make signoff`` from a clean checkout at the release commit, recorded in ``runs/``, with SIGNOFF PASS
  at every level, and ``signoff run --release`` at each level.
