===================================================================
r48: every level built by ``make signoff`` from a clean checkout
===================================================================

The build folder of r47 was lost with its machine, and with it the top's r47 database, which came from
r44's placement and five ECO rounds and which ``make`` cannot build again. The top's r47 sign-off run was
stopped in its DRC check before a verdict (``r47_grid_pin_pitch.rst``). This run builds every level from
its RTL with ``make signoff`` in a clean clone, on the partitions' final views, which the top's flow had
not yet been built on from its floorplan. It also carries one fix for the flat hold miss of r47.

Cause and fix: the partitions' min libraries
============================================

In r47 flat timing missed hold at SS by 16.5 ps from the grid's ``write_gains_n`` registers through its
gain write outputs into the top's ``u_refill/u_write_data``, while the top's flow, timed on the grid's
min library (commit 0a58c07), read -1.6 ps there. Of the 15 ps between them, about 10 ps is the output
load: ``write_timing_model`` builds each output's arc from the arrival under the partition SDC's 10 fF
(``set_load 10 [all_outputs]``) and then adds the top's own load again through the output driver's
table, so that an early arrival at the top is late by what the 10 fF costs.

Fix (``flow/lib/derated_arcs.tcl``, commit a3618d8): a partition's min library takes each output's
earliest arrival with no load on the outputs. OpenSTA keeps each net's reduced parasitics, port load
included, once it has made them, so the session reads the parasitics again after ``set_load 0``; without
that the new load changed no arrival. Measured on the grid's r48 ``6_grt`` database at SS with
``VIEW_SOURCE=6_grt`` in a scratch folder, before and after the change: the earliest arcs move 4.5 to
11.9 ps earlier (9.9 ps mean over 448 arcs, about 11 ps at ``gain_wr_data``), and the main library is
byte-identical. Directly, ``gain_wr_valid``'s earliest arrival at SS is 412.61 ps under 10 fF and 402.69
ps under none. Sign-off and the hand-off still read the main library alone.

The run
=======

``make -j4 signoff PHYSICAL_THREADS=2 THREADS_ltm_lane=7 THREADS_ltm_grid=8 THREADS_ltm_top=10
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3 SIGNOFF_JOBS_ltm_top=6`` in a fresh clone with a new, empty build
folder, started at 08269f7 (the ``signoff`` target that starts each level's sign-off once its layout is
built, and a thread count per level). Commit a3618d8, which changes only ``flow/lib/derated_arcs.tcl``,
was pulled into the clone 20 minutes in, before any view was written, so every result is a3618d8's. The
clone has no lock folder beside it, so the sign-off runs report ``lock`` as not applicable;
``signoff lock`` in the working tree passes (LOCK PASS).

Times (wall clock, from 07:53): synthesis of the three levels 3 minutes; the grid to GDS and views at
08:45 (route 10 minutes, three ECO rounds); the lane to GDS at 10:18 (detailed route 27 minutes, each of
its three ECO rounds routing every net again in about 25 minutes) and its views at 10:21; the top's
floorplan at 10:21.

Lane and grid
=============

The grid's flow gave the figures of r47 at every stage (the same thread count, 8): ECO rounds from -7.1
and -15.9 ps, final stage +0.1 / +3.1 ps. The lane's, at 7 threads where r43 had used 4 and then 7, ends
as r45 did: setup +27.8 ps and hold +6.0 ps in the final stage, 5 leaf buffers swapped by the port trim.

.. list-table::
   :header-rows: 1

   * - Flow figure (ps)
     - lane
     - grid
   * - after global route, setup / hold
     - +21.4 / +10.0
     - +19.7 / +10.2
   * - ECO rounds from (setup / hold)
     - -0.7 / -10.0, +20.5 / -0.2, +27.1 / +6.5
     - -7.1 / +3.8, -15.9 / +3.5
   * - final stage, setup / hold
     - +27.8 / +6.0
     - +0.1 / +3.1

Sign-off, each ``signoff run -j 3 --record`` started by ``make`` once the level's GDS was written
(verdict lines in ``runs/excerpts/r48_ltm_lane_signoff.txt`` and ``r48_ltm_grid_signoff.txt``; the
figures that ``--record`` wrote into the clone's ``runs/signoff.csv`` were lost with the machine, and the
table below is read from the sign-off output):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, SS
     - Hold (worst corner)
     - IR drop
     - Port skew
     - Wall time
   * - ``ltm_lane``
     - SIGNOFF PASS, 27 checks
     - +27.8 ps
     - +5.9 ps (SS)
     - 0.46%
     - 43.0 ps
     - 52 minutes
   * - ``ltm_grid``
     - SIGNOFF PASS, 27 checks
     - +0.075 ps
     - +3.1 ps (FF)
     - 0.24%
     - 17.0 ps
     - 31 minutes

Top
===

The top's flow ran from its floorplan at 10:21 on the partitions' final views, with 10 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - ``4_place``
     - -16.2
     -
     - placement estimates
   * - ``5_cts``
     - -21.3
     - +2.4
     -
   * - ``6_grt``
     - -14.1
     - +6.5
     - the worst path from ``scan_in[14]`` into ``u_lane0/scan_in[0]``, through the buffers of a long wire
   * - detailed route
     -
     -
     - 0 markers, at about 11:40
   * - ECO round 1, before repair
     - -12.1
     - -4.1
     - the worst hold not at the grid's gain write outputs, which the placement and clock tree stages had
       already repaired on the new min libraries
   * - ECO round 1, after setup repair
     - +12.3
     -
     - 818 slew buffers

The machine was replaced at about 12:10, while round 1 repaired hold, and the top's database, the flat
checks and the top's sign-off were lost before any of them ended. The partitions' figures above stand;
the top's r48 gives no verdict, and r49 (``r49_clean_make.rst``) runs the same command again from a clean
checkout.
