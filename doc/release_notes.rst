=============================
Albizia-LTM hand-off notes
=============================

This is the hand-off of run r47, not Release 1.0. The lane and the grid are signed off on their own final
databases (SIGNOFF PASS in r45 and r47). The top's r47 sign-off run was stopped in its DRC check, before a
verdict, when its machine was replaced; its r46 database passed. The project's own flat checks of the
whole block still fail, and ``make signoff`` has not been run from a clean checkout at one commit, as
a release needs. The block is therefore not signed off as a whole.

In r48 (``runs/r48_clean_make.rst``) ``make signoff`` from a clean checkout at a3618d8 built the lane and
the grid again from their RTL, and both passed sign-off (27 checks each, ``runs/excerpts/r48_ltm_lane_signoff.txt``
and ``r48_ltm_grid_signoff.txt``) with the figures of r45 and r47 below. The top's r48 flow was stopped in its first ECO round when its machine was replaced, before its sign-off and the flat checks.
In r49 (``runs/r49_clean_make.rst``) the same command at 5fa5e9a, whose flow is a3618d8's, gave both
partitions SIGNOFF PASS again (28 checks each, the lock compared) and SIGNOFF PASS under ``--release``
(29 checks each); the top's flow ended its final stage at +7.6 ps of setup and +4.4 ps of
hold, and its sign-off, which meets setup and hold at every corner, fails on two data pins over the
slew limit and on clock slew at TT; flat timing of the block misses setup by 30.7 ps and hold by 8.8 ps
at SS, and the flat insertion and skew at SS are 683.9 and 314.4 ps.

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
     - r47 (rebuilt from its floorplan, edge pins two tracks apart)
     - f05b5d0
     - SIGNOFF PASS, 28 checks (``runs/excerpts/r47_ltm_grid_signoff.txt``)
   * - ``ltm_top``
     - r47 (r44's placement, r46's four ECO rounds and a fifth on the r47 grid)
     - f05b5d0
     - no verdict: the sign-off run was stopped in its DRC check, before a verdict, when its machine was replaced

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
     - lane +27.8 ps, grid +0.1 ps, top +28.6 ps (r47 flow)
     - r45, r47
   * - hold, each level in sign-off
     - no miss
     - lane +5.9 ps, grid +3.1 ps, top +2.5 ps at FF (r47 flow)
     - r45, r47
   * - static IR drop
     - 2.5% top, 0.5% partitions
     - top 1.91% VDD, 1.92% VSS (r46); lane 0.46%, grid 0.24%
     - r47, r45
   * - flat setup, ``func`` at SS
     - no miss
     - +0.3 ps, from lane 0's evictions into the grid's ingress
     - r47
   * - flat hold at SS, both modes
     - no miss
     - -16.5 ps, from ``u_grid/u_filter/write_gains_n`` into ``u_refill/u_write_data``; +2.5 ps at FF
     - r47
   * - flat insertion and skew at SS
     - 595 ps, 100 ps
     - 691.4 ps, 330.4 ps
     - r47
   * - hold buffers, SLVT share
     - 10% of area, 25% of cells
     - 6.05%, 0.72%
     - r47
   * - edge pin pitch of the partitions
     - 0.096 um (floorplan check)
     - 0.096 um at every edge of every level
     - r47
   * - throughput, latency
     - 4.25 Gpixel/s, 1,960 cycles
     - 4.2508 Gpixel/s, 1,956 cycles on every lane
     - workload test

Listed misses
=============

- Flat hold at SS, -16.5 ps in both modes (total -182.4 ps), from the grid's gain write registers
  (``u_grid/u_filter/write_gains_n``) into the top's ``u_refill/u_write_data``. The grid's rebuild made these
  outputs about 20 ps faster, and the top's ECO timed the grid's single clock-to-output arc, its latest.
  The top's flow now reads a min library of each partition and sees -1.6 ps there; no ECO round has run
  on it.
- Flat insertion delay and skew, 691.4 ps and 330.4 ps at SS, against 595 ps and 100 ps.
- The partitions' Liberty views carry no derates in their setup and hold arcs, no separate minimum
  clock-to-output in the library that sign-off and the hand-off take, the SDC's output load twice, and
  ideal transitions at their inputs. The top timed on them, and the block's model, are optimistic against
  flat timing by up to 61.2 ps (setup requirement of the scan inputs on ``clk`` at SS), so the chip must
  time the block flat from the handed-over netlists and SPEFs.
- The handed-over ``shift`` SDC, read in OpenSTA with the block's netlist and SPEF at SS, reads -27.5 ps
  of hold on ``scan_in[4]``, where sign-off passes. With ``scan_en`` held at the port, OpenSTA passes no
  clock through the clock gates, and the port budgets count from a register near the mean of the ungated
  registers (448.5 ps at SS, against 526.1 ps in the ``func`` mode). The integration notes say how to time
  the mode in OpenSTA.
- The top's stages up to its detailed route come from r44 and were placed on the partitions' placement
  views. A clean ``make`` builds it from its floorplan on the final views, which was not run.

What Release 1.0 needs
======================

- The listed misses fixed, with every own check passing.
- One ``make signoff`` from a clean checkout at the release commit, recorded in ``runs/``, with SIGNOFF PASS
  at every level, and ``signoff run --release`` at each level.
