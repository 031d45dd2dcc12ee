===========================================================================
r46: the top's fourth ECO round, its partitions' final abstracts and model
===========================================================================

The top's r45 sign-off was open on three items: hold at FF (-1.0 ps, one scan hop inside the refill
crossbar), slew at 6 pins, and the macros check, since the top's database held the partitions' placement
abstracts. This run adds a fourth ECO round to the top's flow, run on r45's ECO database, brings the
partitions' masters in the top's database to the handed-over views, and corrects the block's own timing
model. The lane (r45) and the grid (r43) are not touched.

Causes
======

- **Hold.** A round of ``flow/lib/eco.tcl`` repaired hold only when its worst slack was below 0 ps. The
  third round began at +0.5 ps, inserted no hold buffer, and its re-route of every net took the crossbar's
  scan hop to -1.0 ps at FF.
- **Slew.** At the top the nets that a round's slew repair split or made were estimated from placement
  but not repaired again, since the estimate pass of the partitions is left out there (r35, r37). The
  third round made 93 such nets, and its re-route left 6 pins over 320 ps, the worst the net from the
  wire buffer ``wire9945`` into the port buffer of ``scan_out[35]`` (381.2 ps).
- **Macros.** A database keeps the abstracts it was floorplanned with. The top's r44 database was
  floorplanned on the partitions' placement views, which have no SLVT implant obstructions, and the lane's
  M1 to M5 obstructions there stop 0.216 um short of its north edge.

Fixes (commit e12cff4)
======================

- At the top a round repairs hold whenever the worst hold slack, with ``scan_en`` and ``test_mode`` free,
  is under the 10 ps margin. The lane and the grid still repair only below 0 ps, as they were signed off.
- At the top the nets that the slew repair split or made are repaired again on their placement
  estimates, before the setup and hold repairs.
- The top's ECO has a fourth round, which runs while slew or hold misses remain after the third.
- ``flow/lib/views.tcl`` reads each partition's views LEF into a library of its own in every session of
  the top and compares size, obstructions and pins with the master in the database. Where they differ the
  instances take the views' master (``swapMaster``, same pins and size) and the old library is dropped;
  where they agree the new library is dropped. On r45's database 16 shapes of the lane and 2 of the grid
  differed, and the fourth round then routed every net against the final abstracts.

The fourth round ran alone on r45's ``6_eco.odb`` with 12 threads (``ECO_ROUND=4`` and the flow's own
command line for ``build/ltm_top/6_eco.odb``, 76 minutes), then the final stage with the port trim and
the GDS (``make PHYSICAL_THREADS=12 build/ltm_top/final.gds`` with the upstream targets kept by ``-o``,
12 minutes). From the round's log::

  views: 4 instances of ltm_lane took the master of build/ltm_lane/views/ltm_lane.lef (16 shapes differed)
  views: 1 instances of ltm_grid took the master of build/ltm_grid/views/ltm_grid.lef (2 shapes differed)
  6_eco: round 3 left 6 pins over their slew limit
  6_eco: round 3 left a worst hold slack of -1.0 ps with scan_en and test_mode free
  [INFO RSZ-0038] Inserted 63 buffers in 84 nets.
  6_eco: 45 nets split and 63 made by the slew repair, timed on placement estimates
  [INFO RSZ-0034] Found 39 slew violations.
  6_eco: worst hold slack -43.1 ps with scan_en and test_mode free
  [INFO RSZ-0032] Inserted 23 hold buffers.
  6_eco: 127 cells new, moved or resized, 228 nets to route again

The second slew pass found 39 nets over the 30% margin on their estimates and changed no cell. Hold read
-43.1 ps after the slew repair (``u_refill/u_crossbar/g_reader[2].u_data/stored[39]/SI``, a scan hop
whose net the repair had split and which was then timed on its placement estimate), and the hold repair
ended at +10.0 ps with 23 buffers. The full global route ended with no overflow, and the detailed route
went from 22,604 markers to none in its tenth iteration. The port trim found no late port register.

.. list-table::
   :header-rows: 1

   * - Flow, final report (SS and FF loaded)
     - r45
     - r46
   * - setup (ps)
     - +22.8
     - +20.6
   * - hold (ps)
     - -1.0
     - +4.0
   * - pins over their slew limit
     - 6
     - 0
   * - cell utilization of the core
     - 64.2%
     - 64.2%

Top sign-off
============

``signoff/pending`` lost its three rows (the top's hold, slew and macros) ahead of the run, since the flow
showed none of them (commit 32fdbac). ``signoff run -j10 --record signoff/ltm_top.toml`` on the final
database, with the lane's r45 and the grid's r43 runs under ``build/signoff``, alone on the machine apart
from the own checks (116 minutes, 96 of them in the DRC check): **SIGNOFF PASS ltm_top**, 29 checks
passed (verdict lines and the main items in ``runs/excerpts/r46_ltm_top_signoff.txt``, figures in
``runs/signoff.csv``). With the lane (r45) and the grid (r43), every level is now signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - r45
     - r46
   * - setup at SS (ps)
     - +22.8
     - +20.6, ``u_refill/g_lane[2].u_queue/candidate_valid`` to ``u_refill/u_arbiter/bank_address[15]``
   * - hold at SS / TT / FF (ps), both modes
     - +5.4 / +0.5 / -1.0
     - +26.3 / +13.9 / +4.0
   * - slew pins over 320 ps at SS / TT / FF
     - 6 / 1 / 1
     - 0 / 0 / 0 (worst ``output457/A`` at 318.4 ps at SS)
   * - port skew of ``clk`` at SS (ps, limit 47.05)
     - passes
     - 20.8
   * - clock slew at TT (ps, limit 60)
     - not in the r45 excerpt
     - 50.3
   * - IR drop VDD / VSS
     - passes
     - 1.91% / 1.92%
   * - macros check
     - open (placement abstracts)
     - passes, 15 items

The hold at FF (+4.0 ps) ends at an SRAM's address pin (``u_refill/g_bank[1].u_bank/u_macro/addr_in[1]``),
so it rests on the typical-only SRAM view and is an estimate. The worst slew pin sits 1.6 ps under the
limit.

The block's timing model
========================

The hand-off check of r42 found the top's Liberty model optimistic against flat timing on every port
group, by up to 122.4 ps. On r45's database the model's own part of it had three causes, all in how
``write_timing_model`` is used:

- It times the design with the SDC's derates taken out, so every arc lacked the 5% of its paths inside
  the top. A model written with and without ``set_timing_derate`` on a small test design was the same
  byte for byte.
- It gives each output one clock-to-output arc, from the latest arrival, which OpenSTA also uses for min
  analysis. For ``apb_pready`` at SS the model's minimum was 540.3 ps and flat timing's 396.5 ps.
- It counts the SDC's output load twice, once in the arrival and again through the arc's load axis,
  about 10 ps at SS.

The top's views session (commit 0dec511) strips the output load and the port delays from its SDC, times
every port with and without derates in the same session and moves each table by the difference
(``flow/lib/derated_arcs.tcl``), and writes ``ltm_top_CORNER_min.lib`` with the earliest clock-to-output
arrivals, for ``read_liberty -min``. The hand-off carries the three min libraries, and the check reads
them. The partitions' views are not changed: they were signed off as they are, the top was built on
them, and sign-off takes one Liberty file per corner for each partition.

``scripts/handoff_check.sh --only model`` on r46 (11 minutes): 12 items fail, against 32 on r42, and in
each the model equals the top timed on the partitions' views within 0.4 ps. What remains is the
partitions' views' own share: their setup and hold arcs carry no derates, their minimum clock-to-output
equals their maximum, their output load is counted twice and their inputs were characterized with ideal
transitions.

.. list-table::
   :header-rows: 1

   * - Model optimistic against flat timing (ps)
     - SS
     - FF
   * - pixel inputs, setup requirement
     - 50.4
     - 33.9
   * - pixel inputs, hold requirement
     - 26.7
     - 16.5
   * - pixel outputs, minimum clock-to-output
     - 37.4
     - 21.5
   * - scan inputs on ``clk``, setup requirement
     - 61.8
     - 44.3
   * - scan inputs on ``clk``, hold requirement
     - 20.6
     - 12.3
   * - scan outputs on ``clk``, minimum clock-to-output
     - 38.0
     - 19.1

The whole hand-off check, ``make PHYSICAL_THREADS=4 handoff-check`` on the hand-off made again from the r46
databases (22 minutes), ends 78 passed and 12 failed, the 12 above (``runs/excerpts/r46_handoff_check.txt``).
Every view reads back in the tool that takes it, the three min libraries included; the partitions' LEF,
GDS and Liberty files are the ones the top's sign-off read; and the handed-over SDCs give the project
SDC's slack at SS in both modes. The top's ``shift`` SDC reads -27.1 ps of hold there, on ``scan_in[4]``,
against sign-off's pass. Its budgets count from a register near a mean arrival of 455.5 ps at SS, against
533.9 ps in the ``func`` mode. OpenSTA passes no clock through a clock gate whose test enable is held at 1,
so the registers behind the gates drop out of that mean in the ``shift`` mode: a probe of the final
database with the arrival measure that the SDC sources counted 961 ``clk`` clock pins with an arrival under the
``shift`` SDC, against 4,673 under the ``func`` SDC. The fix belongs in how the ``shift`` SDC picks its
reference, and it was not made.

The same figures bound how optimistic the top's own timing on the partitions' views is at those ports.
Flat timing of the block (below) is the reference for them, and it passes at every port budget in the
``func`` mode; in the ``shift`` mode it misses hold at a few inputs.

Own checks
==========

``scripts/own_checks_phys.sh --jobs 2 --source flow`` on the r46 databases, 18 minutes, beside the top's
sign-off (``runs/excerpts/r46_own_checks_phys.txt``):

.. list-table::
   :header-rows: 1

   * - Flat figure
     - r45
     - r46
   * - ``func`` SS setup / hold (ps)
     - -25.9 / +5.4
     - -26.6 / +3.0
   * - ``func`` FF setup / hold (ps)
     - +159.8 / -1.0
     - +159.7 / +4.0
   * - ``shift`` SS / FF hold (ps)
     - -9.6 / -1.9
     - -9.7 / -2.6
   * - insertion / skew at SS (ps, limits 595 / 100)
     - 689.5 / 324.0
     - 696.0 / 325.1
   * - insertion / skew at FF (ps)
     - 432.1 / 185.8
     - 440.7 / 190.2
   * - hold buffers, block (limit 10%)
     - 6.00%
     - 6.01%
   * - SLVT share of cells, block (limit 25%)
     - 0.70%
     - 0.72%

Flat setup at SS still misses on the path from the top's reset synchronizer into the grid's filter. Flat
hold in the ``shift`` mode misses from ``apb_pwdata[22]`` into ``u_apb``'s geometry registers (-9.7 ps at
SS, -2.6 ps at FF), from ``scan_in[4]`` into the first flop of chain 4 (-8.4 ps at SS) and from
``pix_in_sof[1]`` and ``[2]`` (-1.5 and -1.7 ps at SS).
The ``shift`` sessions still report 11 ``check_setup`` problems from ``u_apb/register_rst_delay_n``. The
grid's pin pitch at its left and right edges (0.048 um, 0.096 um wanted) still fails the floorplan check.
None of these was worked on in this run.

Not done
========

- The top's stages up to its detailed route are still r44's, placed on the partitions' placement views;
  the fourth round re-routed every net on the final abstracts but did not place again. A clean ``make``
  builds the top from its floorplan on the final views and runs four rounds, which was not run.
- The partitions' views keep the faults above.
- No release: flat setup, flat ``shift`` hold, flat insertion and skew and the grid's pin pitch fail the
  project's own checks, and ``make signoff`` from a clean checkout was not run.
