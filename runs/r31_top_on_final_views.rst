==================================
r31: the top on the final views
==================================

r30 built the top on the partitions' global-route views. Its detailed route began with 54,212 markers
and still had 2,517 after 14 rounds and three and a half hours, against 16,672 at the start of the
lane's. Two things set the top apart from the lane:

- The spine's busiest 10 um bins held 86% cells after placement at a target density of 0.70, and 95
  to 97% once the tree's hold buffers were in. Most markers were M2 end-of-line keep-outs (9,906) and
  M2 shorts (5,958), which is pin access in crowded rows.
- The top's own tree spread its registers over 245 ps at SS. The gated branches of the crossbar and the
  write path arrive last, since the tree builder counts each gate as a leaf and builds the gated subtree
  below it. The worst hold path before repair ran between two crossbar registers::

    u_sequencer/refill_count[1]/CLK                        241.9 ps (FF)
    u_refill/u_crossbar/g_reader[0].u_data/stored[122]/CLK 430.6 ps (FF)
    slack                                                  -44.8 ps

Tree trials
===========

Each trial ran the tree stage on r30's placement with 3 threads and stopped before repair. The
arrivals are those of the top's own registers (4,673 clock pins), from the flow's estimate.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Arrival at SS, min / mean / max (ps)
     - Arrival at FF, min / mean / max (ps)
     - Hold WNS / TNS before repair (ps)
   * - A
     - as r30 (``-no_insertion_delay``)
     - 429.8 / 523.0 / 675.1
     - 263.6 / 320.4 / 424.8
     - -198.2 / -12,407
   * - B
     - gates' subtree delays counted by the tree builder
     - 409.5 / 535.4 / 760.2
     - 261.1 / 337.8 / 461.2
     - -313.5 / -88,863
   * - C
     - as A with ``-balance_levels``
     - same as A
     - same as A
     - same as A
   * - D
     - as B with ``-balance_levels``
     - same as B
     - same as B
     - same as B
   * - E
     - as A, then each gate whose registers arrive over 25 ps after the own mean moved up one buffer
       level at a time while that helps (10 moves)
     - 432.3 / 519.9 / 570.1
     - 263.8 / 318.5 / 363.1
     - -107.4 / -9,465
   * - F
     - as E with a 10 ps threshold and up to 4 levels (51 moves)
     - 441.5 / 525.9 / 605.6
     - 268.4 / 321.8 / 377.4
     - -156.7 / -21,713

F moved more gates onto the upper nets and loaded them, so every branch below got later. E went into
``flow/ltm_top/clock.tcl``, and the placement density of the top went from 0.70 to 0.60.

Rebuild (r31)
=============

The top was built again from its floorplan with ``make PHYSICAL_THREADS=8 ltm_top-grt`` and then
``make PHYSICAL_THREADS=12 ltm_top-final``, on the views of the lane's r28 and the grid's r29 final
databases, each corner written in a session of its own. The tree moved 16 gates up the own tree. The
partitions' registers arrive at 522.0 to 528.1 ps at SS and 336.3 to 357.7 ps at FF, and the own
registers at 539.2 and 328.0 ps.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own figures)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - r30
   * - after the tree, before repair
     - -192.2
     - -110.5 (TNS -7,767)
     - 
   * - after the tree (3,336 hold buffers)
     - -167.2
     - +1.4
     - -53.1 / -5.5
   * - global route, before repair
     - -62.3
     - -25.9
     - -337.9 / -88.7
   * - global route, after repair (663 buffers, 543 hold buffers)
     - -55.8
     - +7.7
     - -234.6 / +2.3
   * - final
     - -78.0
     - -0.1
     - not routed

Detailed routing went from 25,145 markers to 6,846, 5,991, 445, 64, 47, 47 and 0 in 30 minutes with
12 threads. r30 had 54,212 after its first round and 2,517 after 14. Sign-off of r31 ended SIGNOFF FAIL
because four pending rows from r20 no longer matched anything (IR, the LVS short, both output-setup
rows). Its own misses were setup -78.0 ps on u_config's curve point select, hold -0.09 ps at FF, slew on
2,376 pins (the scan enable tree and the APB outputs, which repair at global route leaves alone while
scan_en is held constant), port skew, clock slew at TT, the die-area goal and DRC. IR drop, LVS, routing,
crossings, equivalence and gate-level simulation passed.

ECO (r32)
=========

The ECO stage now repairs the top as the grid: slew with scan free on the extracted routes, threshold
swaps for setup, hold buffers at a 5 ps margin, then every net routed again from the guides. It was run
in a scratch checkout on a copy of r31's routed database with ``PHYSICAL_THREADS=10``, and its database,
stamp, log and reports were copied into ``build/ltm_top``. The final and GDS stages then ran there.

::

  [INFO RSZ-0039] Resized 135 instances.
  [INFO RSZ-0038] Inserted 440 buffers in 352 nets.
  [INFO RSZ-0051] Resized 26 instances: 0 up, 0 up match, 0 down, 26 VT
  [INFO RSZ-0032] Inserted 16 hold buffers.
  6_eco: 591 cells new, moved or resized, 1099 nets to route again

The route went from 24,964 markers to 0 in 46 minutes on a loaded machine.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r31
     - r32
   * - setup at SS
     - -78.0 ps, 27 endpoints
     - -42.2 ps, 11 endpoints (pix_out_ready[0] into u_lane0)
   * - hold at FF
     - -0.09 ps, 1 endpoint
     - -2.1 ps, 1 endpoint
   * - slew pins over 320 ps at SS, func
     - 2,376
     - 635 (586 scan enable pins, 5 APB outputs)
   * - port skew at SS
     - 78.1 ps
     - 76.2 ps
   * - clock slew at TT
     - 242.4 ps, 9 pins
     - 248.5 ps, 9 pins

The grid's and the lane's ECO stages were not run again after the script changed. The grid's path
through it is unchanged, and the lane's still writes its routed database through.

Sign-off and own checks (r32)
=============================

``signoff run signoff/ltm_top.toml --record`` on r32 ended SIGNOFF OPEN with 23 checks passed in about
45 minutes, 44 of them in DRC (``runs/excerpts/r32_ltm_top_signoff.txt``). IR drop passed at 1.159% with
the bump array as sources, and LVS, routing, equivalence, crossings, gate-level simulation, coverage and
mutants passed. The open items are in ``signoff/pending``.

``scripts/own_checks_phys.sh --jobs 3`` took the flow's final netlists and SPEFs of r28, r29 and r32
(``runs/excerpts/r32_own_checks_phys.txt``):

.. list-table::
   :header-rows: 1

   * - Flat figure
     - r20
     - r32
   * - setup at SS, func
     - 
     - -52.5 ps, u_lane0/owned_last[7] to scan_out[14]
   * - hold at SS / FF, func
     - -83.7 / -125.6 ps
     - -37.7 ps from scan_in[2] / -3.2 ps
   * - insertion and skew at SS
     - 854.0 / 439.7 ps
     - 663.2 / 272.2 ps
   * - insertion and skew at FF
     - 563.3 / 279.7 ps
     - 404.7 / 155.5 ps
   * - hold buffer area, block
     - 5.80%
     - 6.57%

The floorplan check fails on the grid's left and right edge pins, 0.048 um apart against 0.096 um, and
the flat sessions in shift mode report 11 unconstrained endpoints (first u_apb/register_rst_delay_n).
Neither was looked into this round. The hand-off check on the r32 hand-off passed 72 items and failed 32,
all of them the top's Liberty model being optimistic against flat timing
(``runs/excerpts/r32_handoff_check.txt``).
