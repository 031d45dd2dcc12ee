==============================================================
r35: the top on the grid's r33 views, and an ECO that broke it
==============================================================

The top was built again from its floorplan on the lane's r28 and the grid's r33 views, with the changes
of this round: M9 straps of 1.7 um on a 5.4 um pitch, a tie of its own for each constant output, a
buffer at far registers of long clock leaves, delay buffers ahead of early port registers, and the new
ECO stage (``runs/r33_grid_eco_slew.rst``). Stages ran with 8 threads to global route, 12 for the
detailed route and 14 for the ECO and the final stage.

Up to the route
===============

.. list-table::
   :header-rows: 1

   * - Stage
     - r31
     - r35
   * - tree: gate moves, long leaves, port register delay buffers
     - 16, -, -
     - 9, 5, 12
   * - own registers against the lanes' at SS / FF (ps)
     - 539.2 / 328.0 against 522.0-528.1 / 336.3-357.7
     - 540.9 / 329.9 against 527.4 / 343.2 (mean)
   * - global route, setup / hold after repair (ps)
     - -55.8 / +7.7
     - -67.5 / +1.5
   * - detailed route
     - 0 markers, 30 minutes
     - 0 markers
   * - extracted route, setup WNS / TNS, hold (ps)
     - -78.0 / -610, -0.1
     - -83.2 / -898, -21.1

The ties did not help. Placement runs with ``-skip_io``, so nothing pulls a cell toward a pin, and each
tie and its buffer stayed together at (327, 433) um, 433 um from their pins at the south edge:
apb_prdata[24] still had 1,572 ps of slew. The tie pair must be placed at its pin, not left to the
placer.

The ECO
=======

.. list-table::
   :header-rows: 1

   * - Step
     - r32 (one pass, 10%)
     - r35 round 1
     - r35 round 2
   * - slew repair
     - 354 nets, 440 buffers, 135 resized
     - 664 nets, 721 buffers, 285 resized, then 61 nets, 79 buffers
     - 410 nets, 180 buffers, 192 resized, then 5 nets
   * - setup repair
     - 26 swaps
     - 52 (13 up, 39 swaps), -58.4 to -28.1 ps
     - 104 (13 up, 91 swaps)
   * - hold buffers
     - 16
     - 7
     - 52
   * - after the re-route: setup, slew pins
     - -42.2 ps, 635 (sign-off)
     - -542.8 ps, 1,164 (flow)
     - -508.8 ps (flow)

The first round's re-route left nets in u_apb at 1.3 to 1.7 ns of slew that had been clean before it,
each driven through a chain of BUFx2 buffers that the repair had added (``load_slew8620`` took 474 ps
on one path into u_config/cfg_gcurve_data[11]). The second round did not recover them. On the grid the
same stage cleared slew (r33); on the top it is a regression, and the suspect is the second slew pass
on placement estimates, whose buffers are sized for wires that the top's routes then exceed. The
check of that, the first round of r32's form on r35's route, has not been run.

No sign-off run was recorded for r35. DRC and IR were run alone on its final database to judge the
new mesh (below). The top's record stays r32, on the grid's r29 views.

Mesh
====

``signoff run --only ir,drc`` on r35's final database, fed from the same bump array at the new feed
points, passed IR: a worst static drop of 1.17% on VDD and 1.37% on VSS (the analysis logs), against 2.5%
and r32's 1.159%: the narrower M9 straps cost about 0.2 points.

DRC on the same run passed the mesh: no M9.W.5 marker is left. The 16 M4.AUX.3 and 12 M4.S.1 markers
at (84, 300) um are there again, at the same place as in r32, so they come from something fixed in the
floorplan or the tree there, not from the router's chance. The deck ran on 368 of the die's 1,836
windows, as sign-off draws them.

