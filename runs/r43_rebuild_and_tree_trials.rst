=================================================================
r43: every level rebuilt from a clean build, and the lane's branches
=================================================================

The build folder was lost with its machine, so every level was built again from synthesis with the flow
of this commit range: the lane with the tree of commit 86dcfbf (trial L2 of r41) and an ECO of up to three
rounds, the grid with the same ECO, and the top with its scan chains ending on ungated flops. Four trials
tried to balance the lane's zones on their global routes after the tree; none was kept.

Commands, in the main tree (``build/`` a link to a cache folder):

- ``make -j3 synth`` (2 minutes 18 seconds).
- Lane: ``make PHYSICAL_THREADS=4 build/ltm_lane/6_route.odb`` (floorplan to global route 16.7 minutes,
  detailed route 71.6 minutes), then ``make PHYSICAL_THREADS=7 build/ltm_lane/final.gds`` and its views.
- Grid: ``make PHYSICAL_THREADS=6 build/ltm_grid/final.gds``, then its views.
- Top: floorplan to placement with ``PHYSICAL_THREADS=5`` on the partitions' placement views
  (``VIEW_SOURCE=4_place``), which carry the same LEF as their final views; see "Stamps" below.

Lane: the same tree as trial L2
===============================

The lane's floorplan to global route repeated trial L2 of r41 to the picosecond at 4 threads: after the
tree +5.0 ps of setup and -9.0 ps of hold (4,258 hold buffers), after global route +21.4 ps and +10.0 ps
(598 more).

On the global routes of that tree (``6_grt_SS.spef`` read back, a probe of this run, at SS) the 7,620
registers arrive at a mean of 625.4 ps. The zone of 4,895 registers, fed straight from the root, is the
earliest (615.6 ps); zones 0 to 3 (1,050 registers, behind four shared delay buffers) stand at 648.1 to
658.1 ps, the 1,567 registers behind the root's gates at 634.6 ps, and zone 5 (108 registers, the pixel
input registers among them, behind ten delay buffers in all) at 680.7 ps. Zone 5 sets the lane's port
skew (47.3 ps against 47.05 ps in L2's sign-off).

Lane sign-off
=============

``signoff run -j 3 --record signoff/ltm_lane.toml`` on the final database, with the lane's hold row taken
out of ``signoff/pending`` ahead of the run (L2 had passed hold at every corner): setup +27.8 ps at SS,
hold +7.1 ps at SS, +11.3 ps at TT and +6.7 ps at FF in both modes (36 of 36 slack items), slew,
capacitance, routing, LVS, IR and gate-level simulation pass. Port skew at SS reads 47.16 ps against
47.05 ps: ``u_input/head_data[9]`` at 627.9 ps against a mean of 580.8 ps, 7 of 2,069 port registers;
TT and FF pass. Verdict lines in ``runs/excerpts/r43_ltm_lane_signoff.txt``.

Trials: delay buffers removed on the global routes
==================================================

Each trial, in a scratch tree from this run's placement, routes the built tree globally inside the tree
stage, times it at SS, and removes delay buffers from the root down while the registers below one arrive
later than a target by more than half its delay. The figures are the flow's own.

.. list-table::
   :header-rows: 1

   * - Trial
     - Rule
     - Removed
     - Hold buffers at the tree
     - After global route: setup, hold (ps)
   * - L2 (kept)
     - none
     - none
     - 4,258 (598 more at global route)
     - +21.4, +10.0
   * - B
     - all registers below, against the mean of all registers
     - 3 (``delaybuf_52``, ``_51``, ``_40``)
     - 6,140 (619 more)
     - +15.1, +5.1
   * - C
     - as B, and the tree stage's repairs on the global routes read back as SPEF
     - 3
     - 6,050
     - not run (after the tree: -3.9, -12.3)
   * - D
     - as B, only delay buffers that feed one zone
     - 7
     - 6,441
     - not run (after the tree: +2.0, -9.0)
   * - E
     - the port registers below (2,068, found by tracing from the ports), against their mean
     - 4 (``delaybuf_52``, ``_53``, ``_54``, ``_22``)
     - 5,293 (859 more)
     - -24.9, +6.1

Trial B balanced the zones on the global routes (zone means 628.2 to 651.9 ps, zone 5 at 638.6 ps,
against a mean of 637.1 ps), but every rule took 1,000 to 2,200 more hold buffers than L2's tree, and
E lost 46 ps of setup. Reading the repairs on the global routes (C) did not change the count, so the
count is not an artefact of placement estimates: a branch moved earlier on its routes gains hold misses
on the paths into the zones that stayed. The lane keeps L2's tree; zone 5's port skew stays open.

Grid: rebuilt, and signed off again
===================================

The grid with 6 threads, as in r36: after the tree -0.2 ps of setup and +7.8 ps of hold, after global
route +20.2 ps and +10.1 ps with no overflow. ECO round 1 from -15.6 ps and +3.6 ps on the extracted
route (232 slew buffers, re-route of 431 nets' pins), which left 10 slew pins; round 2 from -12.1 ps and
+3.1 ps (77 slew buffers) left none, so round 3 did not run. Final stage +4.8 ps and +2.8 ps.

Sign-off (``signoff run -j 4 --record signoff/ltm_grid.toml``, 31 minutes, verdict lines in
``runs/excerpts/r43_ltm_grid_signoff.txt``): **SIGNOFF PASS**, 28 checks pass. Setup +4.7 ps (r36: +1.3
ps), hold +2.8 ps (r36: +8.7 ps), cell area 3,265.3 um2, wire 221,307 um. The paths through its RAMs are
estimates on typical-only views.

Top: scan chains end on ungated flops
=====================================

``flow/lib/scan.tcl`` (commit df6d4bc): at the top, a chain's first flop is the ungated flop nearest its
``scan_in`` pin and its last the ungated flop nearest ``scan_out``; a chain with fewer than two ungated
flops takes them from another chain of its clock root. Chain 4 lay wholly among ``u_config``'s gated
curve registers and took two flops of ``u_sequencer`` from chain 2; chain 7 took two of ``u_apb``'s read
data registers from chain 5. All 16 ends are now ungated (``reports/scan_chains.rpt`` of the placement).
The lane and the grid keep their chains: the new code runs only at the top.

ECO: a third round
==================

``flow/physical.mk`` and ``flow/lib/eco.tcl`` (commit 75444aa): a third round runs, like the second, only
while slew misses remain. The lane's ECO with 7 threads, the flow's own figures (worst of SS and FF):

.. list-table::
   :header-rows: 1

   * - Round
     - Before: setup, hold (ps)
     - Slew repair: buffers (nets split, made)
     - Hold buffers
     - Slew pins left after the re-route
   * - 1
     - -0.7, -10.0 (-20.7 with scan free)
     - 213 (187, 213)
     - 456
     - 18
   * - 2
     - +20.5, -0.2
     - 25 (24, 25)
     - 110
     - 35
   * - 3
     - +27.1, +6.5
     - 8 (8, 8)
     - none
     - none in the final stage's report
   * - final
     - +27.8, +6.0
     -
     -
     -

Rounds 1 and 2 repeat trial L2's (r41) figure for figure. The third round's re-route took 25 minutes for
18 changed nets, since every wire is routed again. The grid's second round left no slew pin, so its
third did not run.

Stamps
======

The scan change (``flow/lib/scan.tcl``) is an input of every stage, and it came after the lane's and the
grid's stages up to the route had run; their code path is unchanged (the new code runs only at the top).
Their stamps were written as ``make`` computes them, so that the built stages are kept. The stamps hold
the thread count, and a first ``make PHYSICAL_THREADS=7`` for the lane's ECO therefore ran its floorplan
to placement again with 7 threads before it was stopped in the tree stage: the placed database came out
byte-identical to the 4-thread one (same checksum as the trials' copies), and the lane's tree, global
route and route databases are the 4-thread ones. The stamps were written again for 4 threads, and the
ECO ran with those stages held by ``make -o``. The grid's stamps hold 6 threads, the lane's ECO and final
stage 7.
