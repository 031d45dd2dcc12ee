=============================
Albizia-LTM hand-off notes
=============================

This is the hand-off of run r46, not Release 1.0. Every level is signed off on its own final database
(SIGNOFF PASS at ``ltm_lane``, ``ltm_grid`` and ``ltm_top``), but the project's own flat checks of the whole
block still fail, and ``make signoff`` has not been run from a clean checkout at one commit, as a release
needs. The block is therefore not signed off as a whole.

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
     - r45 (r43's routes with the final stage's port trim)
     - ad3f7ec
     - SIGNOFF PASS, 29 checks (``runs/excerpts/r45_ltm_lane_signoff.txt``)
   * - ``ltm_grid``
     - r43
     - 75444aa (unchanged byte for byte at ad3f7ec)
     - SIGNOFF PASS, 28 checks (``runs/excerpts/r43_ltm_grid_signoff.txt``)
   * - ``ltm_top``
     - r46 (r44's placement and routes, four ECO rounds)
     - e12cff4, model 0dec511
     - SIGNOFF PASS, 29 checks (``runs/excerpts/r46_ltm_top_signoff.txt``)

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
     - lane +27.8 ps, grid +4.7 ps, top +20.6 ps
     - r45, r43, r46
   * - hold, each level in sign-off
     - no miss
     - lane +5.9 ps, grid +2.8 ps, top +26.3 ps at SS, +4.0 ps at FF
     - r45, r43, r46
   * - static IR drop
     - 2.5% top, 0.5% partitions
     - top 1.91% VDD, 1.92% VSS; lane 0.46%, grid passes
     - r46, r45, r43
   * - flat setup, ``func`` at SS
     - no miss
     - -26.6 ps, from ``u_clk_reset/stage2`` into ``u_grid/u_filter/write_col[3]``
     - r46
   * - flat hold, ``shift`` at SS and FF
     - no miss
     - -9.7 ps and -2.6 ps, worst ``apb_pwdata[22]`` into ``u_apb``'s geometry registers
     - r46
   * - flat insertion and skew at SS
     - 595 ps, 100 ps
     - 696.0 ps, 325.1 ps
     - r46
   * - hold buffers, SLVT share
     - 10% of area, 25% of cells
     - 6.01%, 0.72%
     - r46
   * - throughput, latency
     - 4.25 Gpixel/s, 1,960 cycles
     - 4.2508 Gpixel/s, 1,956 cycles on every lane
     - workload test

Listed misses
=============

- Flat setup at SS, -26.6 ps on the path from the top's reset synchronizer into the grid's filter.
- Flat hold in the ``shift`` mode, -9.7 ps at SS and -2.6 ps at FF, from ``apb_pwdata[22]`` into
  ``u_apb``'s geometry registers, and at SS -8.4 ps from ``scan_in[4]`` into the first flop of chain 4
  (``u_sequencer/flag_events[15]``) and -1.7 ps from ``pix_in_sof[2]``.
- Flat insertion delay and skew, 696.0 ps and 325.1 ps at SS, against 595 ps and 100 ps.
- The grid's pins at its left and right edges stand 0.048 um apart, where the floorplan check wants
  0.096 um.
- The partitions' Liberty views carry no derates in their setup and hold arcs, no separate minimum
  clock-to-output, the SDC's output load twice, and ideal transitions at their inputs. The top timed on
  them, and the block's model, are optimistic against flat timing by up to 61.8 ps (setup requirement of
  the scan inputs on ``clk`` at SS), so the chip must time the block flat from the handed-over netlists
  and SPEFs.
- The handed-over ``shift`` SDC, read in OpenSTA with the block's netlist and SPEF at SS, reads -27.1 ps
  of hold on ``scan_in[4]``, where sign-off passes. Its port budgets count from a register near a mean
  arrival of 455.5 ps at SS, against 533.9 ps in the ``func`` mode. OpenSTA passes no clock through a clock
  gate whose test enable is held at 1, so with the ``shift`` SDC only 961 ``clk`` clock pins carry an
  arrival into that mean, against 4,673 with the ``func`` SDC.
- The top's stages up to its detailed route come from r44 and were placed on the partitions' placement
  views. A clean ``make`` builds it from its floorplan on the final views, which was not run.

What Release 1.0 needs
======================

- The listed misses fixed, with every own check passing.
- One ``make signoff`` from a clean checkout at the release commit, recorded in ``runs/``, with SIGNOFF PASS
  at every level, and ``signoff run --release`` at each level.
