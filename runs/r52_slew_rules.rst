==================================================================================
r52: ``make signoff`` at 6964f53, the ECO's slew rules on the lane and the top
==================================================================================

r51 (``r51_clean_make.rst``) failed sign-off's ``electrical`` check on 34 pins of the lane and 7 of the
top. 6964f53 changes the ECO of those two levels (``flow/lib/eco.tcl``, Slew rules; the Makefile gives
the lane the top's five rounds). r52 is one ``make signoff`` from a fresh clone of 6964f53, with the lock
folder beside it and ``build/`` a copy of r51's build folder, so that a stage whose declared inputs are
unchanged in content was kept.

``make -j4 signoff PHYSICAL_THREADS=2 THREADS_ltm_lane=9 THREADS_ltm_grid=5 THREADS_ltm_top=13
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3 SIGNOFF_JOBS_ltm_top=10``, started at 17:06.

What was kept, and what that means
==================================

- Every level's synthesis, and each partition's stages from the floorplan to detailed routing, were
  kept: their inputs are those of r51.
- The grid's ECO ran again, since ``flow/lib/eco.tcl`` changed, with its rules off as the file gives
  for the grid; its ``6_eco.odb`` came out byte for byte r51's, so its final stage, GDS and views were
  kept, and its sign-off ran again.
- The lane's ECO, final stage, GDS and views ran on the new rules.
- The top's floorplan ran again on the lane's new views and came out the same in content, and its power
  grid, scan, placement, clock tree, global route and detailed route stages were then kept on r51's
  databases. Those stages read the partitions' views too, but the Makefile of 6964f53 lists the views
  as inputs of the floorplan only, so they were placed and repaired on r51's lane views. The ECO and
  every later stage ran on the new views, and sign-off reads the new lane. 290dedb lists the views as
  inputs of every top stage; with it, a make on this build redoes the top from its power grid. That
  make, and one from an empty build, were not run.

Times
=====

.. list-table::
   :header-rows: 1

   * - Level
     - Stages (wall clock)
   * - ``ltm_grid``
     - ECO rounds 17:06 to 17:40 (the third ran no repair), kept from there on; sign-off 17:40 to 18:07
   * - ``ltm_lane``
     - ECO rounds of 25 and 25 minutes from 17:06, rounds 3 to 5 ended at once (17:57 to 18:01), final stage 18:02, GDS and views 18:07; sign-off 18:05 to 18:49
   * - ``ltm_top``
     - floorplan 18:07, ECO rounds of 65, 33, 30 and 31 minutes from 18:07, round 5 ended at once, final stage 20:49, GDS and views 20:57; sign-off from about 21:00

Lane
====

.. list-table::
   :header-rows: 1

   * - ECO round
     - began at (setup / hold)
     - what the slew rules did
     - pins over the limit after its re-route
   * - 1
     - -2.7 / -2.0 ps
     - 20 tie loads took a tie cell of their own (line buffer write data bits and ``u_coord``); 81 fanout
       violations (every net held to 32 loads); 81 nets over 224 ps repaired on their own, 71 of whose
       drivers took the next drive (the hold buffer chains of ``u_prefilter``, BUFx2 to BUFx3); 323 hold
       buffers, and the slew pass after them changed nothing
     - 2 (r51: 4)
   * - 2
     - +6.4 / +4.6 ps
     - 48 nets repaired on their own, 38 drivers the next drive
     - 0 (r51: 28)
   * - 3 to 5
     - 
     - none: nothing left to repair
     - 0 (r51's third round left 34)

The final stage ends at +15.2 / +5.8 ps (r51: +16.5 / +4.0). Sign-off
(``runs/excerpts/r52_ltm_lane_signoff.txt``): **SIGNOFF FAIL**, 27 checks pass, ``ir`` fails.
``electrical`` passes 13 of 13: the worst pin is ``u_prefilter/_6136_/A`` at 300.0 ps at SS, and at FF
``u_prefilter/hold2569/A`` at 228.3 ps (r51: 31 ``SE`` pins at FF up to 335.0 ps, 3 pins at SS up to
330.4 ps). Setup +15.1 ps, hold +5.8 ps at FF (r51: +17.8 / +4.0), power 34.37 mW at TT. IR drop on
VDD is 0.564% (3.95 mV at ``u_splat/u_accumulator/clkram_51164``, r51: 0.567%), the miss that r51's
record traces to the accumulator's two RAM clock buffers; 6964f53 does not touch it.

Grid
====

``runs/excerpts/r52_ltm_grid_signoff.txt``: **SIGNOFF PASS**, 28 checks, r51's verdicts and figures
(setup +0.075 ps, hold +3.1 ps at FF, IR drop 0.24%), from a database identical to r51's.

Top
===

.. list-table::
   :header-rows: 1

   * - ECO round
     - began at (setup / hold, hold with scan_en free)
     - what the slew rules did
     - pins over the limit after its re-route, hold
   * - 1
     - -17.8 / -3.3 ps (r51's)
     - 6 tie loads took a tie cell of their own (the ``lane_index`` pins of lanes 0 to 3); 102 fanout
       violations; 104 nets over 224 ps repaired on their own with 60 um segments, none needing a larger
       driver; 13 hold buffers
     - 26, hold -30.3 ps on a scan hop in ``u_refill/u_crossbar`` (r51: 20, +3.5 ps)
   * - 2
     - -12.6 / -30.3 ps
     - 14 nets repaired on their own; 45 hold buffers
     - 9, -4.2 ps (r51: 13, -8.8 ps)
   * - 3
     - -1.3 / -4.2 ps
     - 7 nets repaired on their own; 2 hold buffers
     - 1, +4.3 ps (r51: 3, -4.2 ps)
   * - 4
     - -3.7 / +4.3 ps
     - 5 nets repaired on their own; 34 hold buffers (the top repairs hold inside its 10 ps margin)
     - 0, +9.0 ps (r51: 4, +5.8 ps)
   * - 5
     - 
     - none: nothing left
     - (r51's fifth round left 7)

The final stage ends at +15.7 / +9.0 ps (r51: +6.5 / +7.1 ps), with no pin over the limit at SS or FF
in ``build/ltm_top/reports/final.electrical.rpt``, at 64.2% utilization.

Sign-off (``runs/excerpts/r52_ltm_top_signoff.txt``, 20:57 to 22:10): **SIGNOFF FAIL**, 28 checks pass,
``levels`` fails because the lane's sign-off fails. ``electrical`` passes 13 of 13: no pin over the
limit in either mode at SS, TT or FF, the worst ``u_grid/acc2_count[16]`` at 267.1 ps at SS (r51: 7 pins,
the worst 452.7 ps). Setup +15.7 ps at SS (``u_refill/u_arbiter/bank_address[1]``) and hold +9.0 ps at
FF in both modes (r51: +6.5 / +7.1), the ``pclk`` chains' scan ports on ``pclk``, clock slew, IR drop
1.918% VDD and 1.927% VSS, DRC (258 rules), LVS, the bench, gate-level simulation and mutants pass;
power 195.7 mW at TT. Every check that passed in r51 passes at every level.

Slew on routes against estimates
================================

``scripts/slew_estimates.tcl`` on r51's final databases, every net whose worst load reads over 150 ps,
routed against placement estimates of the same nets (scan_en free):

.. list-table::
   :header-rows: 1

   * - Level
     - Kind of net
     - Nets
     - Routed over estimated slew, median
     - Largest
   * - ``ltm_lane``
     - scan enable tree
     - 71
     - 1.86
     - 2.91
   * - ``ltm_lane``
     - other, farthest load over 100 um
     - 98
     - 1.12
     - 1.38
   * - ``ltm_lane``
     - other, within 100 um
     - 447
     - 2.20
     - 4.64
   * - ``ltm_top``
     - scan enable tree
     - 61
     - 1.89
     - 3.79
   * - ``ltm_top``
     - other, farthest load over 100 um
     - 235
     - 1.12
     - 2.09
   * - ``ltm_top``
     - other, within 100 um
     - 481
     - 1.16
     - 2.31

In both levels every net of more than 32 loads bar one was a scan enable leaf (108 of 109 in the lane,
107 of 108 at the top), of up to 99 loads from a BUFx24. The worst nets of r51's sign-off were of three
kinds: the lane's ``net9899``, a scan enable leaf of 79 loads that the third round made, 141.5 ps
estimated and 335.0 ps routed; nets that stayed over the limit less the 30% margin on their extracted
wires because repair judged them good on its own estimate (the lane's ``u_prefilter/net1601``, a BUFx2
into 3 loads 41 um away, 71.2 ps estimated and 330.4 ps routed; the top's ``net9``, the ``apb_psel``
input buffer's net over 209 um, 452.7 ps routed); and the top's tie nets ``_00_`` and ``_01_`` into the
lanes' ``lane_index`` pins over 213 um (351.8 ps), which repair leaves alone. The slew rules take each
kind in turn.

Trials that did not land
========================

Before 6964f53, each ECO round was tried with only the changed nets' wires taken off (the others kept),
on copies of r51's databases (lane round 4, top round 6, grid round 1). The detailed router routed every
net from its guides over the kept wires: its first iteration reached 1.5 million markers on the lane and
0.9 million on the top before the runs were stopped. The rounds route every net again, as before.

Own checks
==========

The make's own checks at the end of the run (``runs/excerpts/r52_own_checks.txt``): refill latency,
four-state reset, scan shift through every chain of every level, hold-buffer and SLVT shares and the
floorplan checks pass; flat timing fails. Flat setup is -40.6 ps at SS with TNS -101.9 ps (r51: -20.8,
TNS -341.2). Its worst path runs from ``u_clk_reset/stage2`` through ``u_refill`` and the BUFx2 wire
buffer ``wire9056`` (104.9 ps out, 163.0 ps at the grid pin after the wire) into ``u_grid/input476`` and
on to ``u_grid/u_filter/write_col[3]``; the grid's view gives that input an ideal transition, so the top's
sign-off, which meets setup by 15.7 ps, does not see it. Flat hold passes at +18.4 ps (SS) and +4.7 ps
(FF); insertion and skew are 640.6 and 281.9 ps at SS, 391.0 and 161.3 ps at FF. The make ends with
status 2.

CI
==

``bash .ci/run`` on a fresh clone of 290dedb with an empty HOME and ``CI_CORES=2``, beside the top's
ECO: 17 passed, 0 failed, in 3,228 s.
