===================================================================
r49: ``make signoff`` from a clean checkout again, on a new machine
===================================================================

r48 (``r48_clean_make.rst``) built the lane and the grid to SIGNOFF PASS from a clean checkout at
a3618d8, and its top's flow was stopped in ECO round 1 when its machine was replaced; its build folder
went with it. This run repeats the same command on the new machine, so that one run at one commit gives
a verdict at every level, the flat checks and the hand-off.

The run
=======

``make -j4 signoff PHYSICAL_THREADS=2 THREADS_ltm_lane=7 THREADS_ltm_grid=8 THREADS_ltm_top=12
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3 SIGNOFF_JOBS_ltm_top=6`` in a fresh clone of 5fa5e9a (whose flow,
constraints, RTL and scripts are a3618d8's; the later commits change records and documents only), with
a new, empty build folder. The partitions have r48's thread counts; the top has 12 threads where r48's
had 10, since its r48 run has no result to repeat. The clone has the lock folder beside it, so every
sign-off run compares the lock (``lock`` passes, 2 of 2 items).

Times (wall clock, from 12:29): synthesis of the three levels 1 minute; the grid to GDS and views at
13:19, its sign-off from 13:19 to 13:44; the lane to GDS at 14:34 and views at 14:36 (detailed route 26
minutes, three ECO rounds of about 28 minutes each), its sign-off from 14:35 to 15:09; the top's
floorplan at 14:36, clock tree at 14:55, global route at 15:00. The top's four ECO rounds ran from 15:22 to 17:18 and its final stage ended at 17:19.

Lane and grid
=============

Both flows gave r48's figures at every stage (the same thread counts): the grid's ECO rounds from -7.1
and -15.9 ps to +0.1 / +3.1 ps in the final stage, the lane's from -0.7 / -10.0, +20.5 / -0.2 and
+27.1 / +6.5 ps to +27.8 / +6.0 ps. Their sign-offs (verdict lines in
``runs/excerpts/r49_ltm_grid_signoff.txt`` and ``r49_ltm_lane_signoff.txt``, figures in
``runs/signoff.csv``, which ``--record`` rewrote with the values it already held):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, SS
     - Hold (worst corner)
     - IR drop
     - Wall time
   * - ``ltm_grid``
     - SIGNOFF PASS, 28 checks
     - +0.075 ps
     - +3.1 ps
     - 0.24%
     - 36 minutes
   * - ``ltm_lane``
     - SIGNOFF PASS, 28 checks
     - +27.8 ps
     - +5.9 ps (SS)
     - 0.46%
     - 35 minutes

The grid was also run with ``signoff run -j 3 --release --out build/signoff_release/ltm_grid`` on the
same build, beside the lane's flow: **SIGNOFF PASS ltm_grid, 29 checks** under the release bars, the
``record`` check comparing its figures with ``runs/signoff.csv`` (``runs/excerpts/r49_ltm_grid_release.txt``).
The lane was run so too once its sign-off had ended (``--out build/signoff_release/ltm_lane``, beside
the top's flow): **SIGNOFF PASS ltm_lane, 29 checks** (``runs/excerpts/r49_ltm_lane_release.txt``).

The simulation checks (``scripts/own_checks_sim.sh ltm_lane ltm_grid``, run by hand once the
partitions' GDS was written, ahead of the run's own call at its end) passed: refill latency 5 cycles
at most on 712 uncontended refills, the four-state reset check in 3 release orders, and scan shift on
the final netlists of the lane (6 chains of 1,270 flops) and the grid (6 chains of 610 to 611).

Top
===

The top's flow, with 12 threads, from its floorplan on the partitions' final views:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - ``4_place``
     - -16.2
     -
     - placement estimates, as in r48
   * - ``5_cts``
     - -21.3
     - +2.4
     - as in r48
   * - ``6_grt``
     - -14.1
     - +6.5
     - as in r48
   * - detailed route
     -
     -
     - ended at 15:21, utilization 64.1%
   * - ECO round 1, before repair
     - -12.1
     - -4.1
     - as in r48; 818 slew buffers, 1,013 cells new, moved or resized, 1,591 nets routed again
   * - ECO round 2, before repair
     - -4.4
     - -1.3
     - 298 cells, 531 nets
   * - ECO round 3, before repair
     - +22.1
     - -3.0
     - 129 cells, 236 nets; 2 pins left over their slew limit
   * - ECO round 4, before repair
     - +18.7
     - +1.9
     - 81 cells, 150 nets; no global-route overflow
   * - final stage
     - +7.6
     - +4.4
     - at 17:19; the port trim found no port register later than 44.70 ps after the mean

The four ECO rounds took from 15:22 to 17:18 (45, 24, 24 and 25 minutes). The top's GDS was written at
17:20 and its views at 17:21, and its sign-off (``signoff run -j 6 --record``) started at 17:22.
Sign-off of the top
-------------------

``signoff run -j 6 --record`` from 17:22 to 18:30 (DRC 69 minutes of it, over 411 windows):
**SIGNOFF FAIL ltm_top (not signed off): 27 passed; failed: clocks, electrical**.

Two checks fail (``runs/excerpts/r49_ltm_top_signoff.txt``):

- ``electrical``: two data pins over the 320 ps slew limit. ``output441/A``, the output buffer of
  ``scan_out[21]``, has 339.0 ps at SS: its input net comes from ``wire9443``, a BUFx2 that the slew
  repair placed 46 x 117 um away. ``wire3395/A`` has 326.1 ps at SS (322.6 at TT, 322.4 at FF) at the end
  of a 143 um vertical wire from ``wire3396``, a BUFx16f. The ECO's fourth round began with two pins over
  their limit (its log: "round 3 left 2 pins over their slew limit", pins not named), and sign-off finds
  two: a driver too small for its wire in the first case, a wire too long for one stage in the second.
- ``clocks``: clock slew at TT 63.95 ps against 60 ps, on 7 of 6,889 clock pins, the worst at
  ``u_config/g_point[39].u_entry/stored[18]``. The top's flow has no check of clock slew at TT.

Setup and hold pass at every corner in both modes (``slack``, 36 items), as do IR drop, LVS, routing,
the benches and gate-level simulation.

Flat checks
-----------

``scripts/own_checks_phys.sh --jobs 3 --source flow`` ran by hand on the flow's final netlists and SPEF
once the top's final stage had ended, beside its sign-off (``runs/excerpts/r49_own_checks_phys.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - func, SS
     - -30.7 / -63.1
     - -8.8 / -10.9
   * - func, FF
     - +160.1 / 0
     - +4.4 / 0
   * - shift, SS
     - +3,965.6 / 0
     - -8.8 / -10.9
   * - shift, FF
     - +4,311.4 / 0
     - +4.4 / 0

- Setup at SS: -30.7 ps from the top's reset synchronizer ``u_clk_reset/stage2`` through
  ``u_refill/_3542_`` (AND2x4) into the grid's ``u_filter/write_col[3]``. The net from that AND into
  the grid's input buffer ``u_grid/input476`` has 226.9 ps of slew and 73.3 ps of wire. The grid's
  Liberty view, by which the top's flow and sign-off time this input, assumes an ideal transition at
  the pin, so neither saw the miss. This is the class of r46's -26.6 ps on the same path, which the
  grid's rebuild in r47 had turned to +0.3 ps on r44's top placement. The top placed anew from its
  floorplan puts the AND farther from the grid's pin.
- Hold at SS: -8.8 ps from ``scan_in[4]`` into ``u_status/u_status_ack_sync/sync_out`` (SI pin). The
  port reaches the flop through 35 ps of wire and no buffer. The flat check counts the port's minimum
  delay from its budget reference at 459.0 ps, and the flop's clock arrives at 565.1 ps. This is the
  path of r46's -8.4 ps at ``scan_in[4]``.
- Insertion and skew: 683.9 and 314.4 ps at SS, 415.9 and 172.9 ps at FF, against 595 and 100 ps
  (r47: 691.4 and 330.4 ps at SS).
- Hold buffers 6.02% of the block's cell area, SLVT 0.73% of its cells, and the floorplan check of every
  level: pass.

Not run
-------

The hand-off (``make handoff``) and its check, and the run's own call of the project's checks after
the sign-off runs, had not ended when this record was written; the flat figures above come from the
call by hand on the same build.
