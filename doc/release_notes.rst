=============================
Albizia-LTM hand-off notes
=============================

This is the hand-off of run r55 (``runs/r55_clean_make.rst``), not Release 1.0. The layouts of r55 were
built by one ``make signoff`` from an empty build folder at 88c65cf, and the same command ran its
sign-offs, own checks and summary to the end at 509183f in that build, the lock compared, and exited 0.
Every level passes sign-off. The own checks end OPEN on one listed miss, the flat clock skew, so the
block is not signed off.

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
     - Sign-off
   * - ``ltm_lane``
     - r55
     - SIGNOFF PASS, 28 checks (``runs/excerpts/r55_ltm_lane_signoff.txt``)
   * - ``ltm_grid``
     - r55
     - SIGNOFF PASS, 28 checks (``runs/excerpts/r55_ltm_grid_signoff.txt``)
   * - ``ltm_top``
     - r55, placed and routed on the r55 partitions' views
     - SIGNOFF PASS, 29 checks (``runs/excerpts/r55_ltm_top_signoff.txt``)

Figures
=======

Timing is at SS with 5% OCV and 28 ps of setup uncertainty, on the sign-off runs' extracted parasitics.
The SRAM views are typical only, so every figure with a macro in its path is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured in r55
   * - setup, each level in sign-off
     - 941 ps at SS
     - lane +8.2 ps, grid +0.1 ps, top +13.6 ps
   * - hold, each level in sign-off
     - no miss
     - lane +3.2 ps, grid +3.1 ps, top +5.8 ps at FF
   * - static IR drop, SRAMs at no less than their specified power
     - 2.5% top, 0.5% partitions
     - lane 0.256%, grid 0.242%, top 1.927%
   * - slew
     - 320 ps
     - no pin over at any level (``electrical`` passes)
   * - flat setup and hold, both modes
     - no miss
     - setup +8.2 ps at SS, hold +8.4 ps at SS and +3.2 ps at FF
   * - flat insertion and skew
     - 595 ps, 100 ps
     - 586.5 ps and **224.3 ps** at SS, 368.3 ps and **138.1 ps** at FF
   * - throughput, latency
     - 4.25 Gpixel/s, 1,960 cycles
     - 4.2508 Gpixel/s, 1,956 cycles on every lane

Listed misses
=============

- The flat clock skew at SS and FF is over 100 ps. It is listed in ``signoff/pending``
  (``flat.insertion.SS_skew`` and ``FF_skew``), so the make's own checks end OPEN on it and print its
  figure at every run. Any other own check failure fails ``make signoff``.

Known faults of the hand-off
============================

- The hand-off check (``make handoff-check``, ``runs/excerpts/r55_handoff_check.txt``) ends with 78
  passed and 5 failed. The block's model is optimistic against flat timing in its minimum clock-to-output
  at the pixel outputs and the ``clk`` scan outputs, and in its setup requirement at the ``clk`` scan
  inputs, by up to 27.1 ps. The chip must time the block flat from the handed-over netlists and SPEFs, or
  add those figures as margin.
- The partitions' views take their clock pin with an ideal transition, and the library that sign-off and
  the hand-off take has no separate minimum clock-to-output and counts the SDC's output load twice.
- The handed-over ``shift`` SDC, read in OpenSTA with the block's netlist and SPEF, gives -45.57 ps of
  hold at SS, where sign-off passes. With ``scan_en`` held at the port, OpenSTA passes no clock through
  the clock gates, and the port budgets count from a register near the mean of the ungated registers.
  The integration notes say how to time the mode in OpenSTA.

What Release 1.0 needs
======================

- The flat skew within 100 ps, with every own check passing and no row left in ``signoff/pending``.
- One ``make signoff`` from a clean checkout at the release commit, recorded in ``runs/``, with SIGNOFF PASS
  at every level, and ``signoff run --release`` at each level.
