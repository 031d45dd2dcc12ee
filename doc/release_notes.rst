=============================
Albizia-LTM hand-off notes
=============================

This is the hand-off of run r50 (``runs/r50_clean_make.rst``), not Release 1.0. r50 is one ``make
signoff`` from a clean checkout with the flow, constraints and RTL of c823764, the lock compared. The grid
passes sign-off there and the lane fails it. r50's top flow ended in its ECO when its machine was
replaced. r51 (``runs/r51_clean_make.rst``), the same command from a fresh clone of d617eb4, repeats the
partitions figure for figure and fails the top's sign-off on slew, so the block is not signed off.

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
     - r50, from its RTL
     - c823764
     - SIGNOFF FAIL, 26 checks pass, ``ir`` and ``electrical`` fail (``runs/excerpts/r50_ltm_lane_signoff.txt``)
   * - ``ltm_grid``
     - r50, from its RTL
     - c823764
     - SIGNOFF PASS, 28 checks (``runs/excerpts/r50_ltm_grid_signoff.txt``)
   * - ``ltm_top``
     - r51, from its floorplan on the partitions' r51 views
     - c823764
     - SIGNOFF FAIL, 27 checks pass, ``electrical`` (7 slew pins) and ``levels`` fail (``runs/excerpts/r51_ltm_top_signoff.txt``)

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
     - lane +17.8 ps, grid +0.1 ps, top +6.5 ps (r51)
     - r50
   * - hold, each level in sign-off
     - no miss
     - lane +4.0 ps, grid +3.1 ps at FF, top +7.1 ps (r51)
     - r50
   * - static IR drop, SRAMs at no less than their specified power
     - 2.5% top, 0.5% partitions
     - **lane 0.567%** VDD, grid 0.242%, top 1.92% (r51)
     - r50
   * - slew
     - 320 ps
     - **lane: 34 pins over**, worst 335.0 ps at FF; grid none; **top: 7 pins over** in r51, worst 452.7 ps at SS
     - r50
   * - flat setup and hold at SS, both modes
     - no miss
     - **setup -20.8 ps**, hold +5.6 ps
     - r51
   * - flat insertion and skew at SS
     - 595 ps, 100 ps
     - **648.4 ps, 289.9 ps**
     - r51
   * - throughput, latency
     - 4.25 Gpixel/s, 1,960 cycles
     - 4.2508 Gpixel/s, 1,956 cycles on every lane
     - workload test

Listed misses
=============

- The lane's static IR drop on VDD, 0.567% against 0.5%, at the accumulator, with each line buffer at
  the specified 4.0 mW.
- 34 pins of the lane over the 320 ps slew limit: 31 ``SE`` pins of ``u_splat/entry`` registers at FF on
  one scan enable branch of 79 loads driven by a BUFx24, and 3 hold buffer inputs in ``u_prefilter`` at
  SS.
- 7 pins of the top over the 320 ps slew limit (r51): the two loads in ``u_apb`` of the ``apb_psel``
  input buffer (452.7 ps at SS), the ``lane_index`` pins of lanes 0 and 3 (346.9 ps) and ``wire3475/A``
  (326.1 ps).
- Flat timing of r51 misses setup by 20.8 ps at SS (TNS -341.2 ps), with insertion and skew of 648.4
  and 289.9 ps at SS; flat hold passes.
- The partitions' Liberty views carry no derates in their setup and hold arcs, no separate minimum
  clock-to-output in the library that sign-off and the hand-off take, the SDC's output load twice, and
  ideal transitions at their inputs. The top timed on them, and the block's model, were optimistic against
  flat timing by up to 61.2 ps in r47 (setup requirement of the scan inputs on ``clk`` at SS), so the
  chip must time the block flat from the handed-over netlists and SPEFs.
- The handed-over ``shift`` SDC, read in OpenSTA with the block's netlist and SPEF at SS, read -27.5 ps
  of hold on ``scan_in[4]`` in r47, where sign-off passed. With ``scan_en`` held at the port, OpenSTA
  passes no clock through the clock gates, and the port budgets count from a register near the mean of
  the ungated registers. The integration notes say how to time the mode in OpenSTA. The hand-off check
  was not run on r50.

What Release 1.0 needs
======================

- The listed misses fixed, with every own check passing.
- One ``make signoff`` from a clean checkout at the release commit, recorded in ``runs/``, with SIGNOFF PASS
  at every level, and ``signoff run --release`` at each level.
