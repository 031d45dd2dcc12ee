====================================================
r44: the top on the r43 views, to its ECO (unfinished)
====================================================

The top rebuilt from synthesis with the scan chain change of commit df6d4bc, on the grid's r43 views and
the lane's views. It reached the first round of its ECO in this round's time and was stopped there, so it
has no final database and no sign-off: nothing here is a record of the top, whose record stays r42.

Commands, in the main tree:

- Floorplan to placement with ``PHYSICAL_THREADS=5`` on the partitions' placement views
  (``VIEW_SOURCE=4_place``), which carry the same LEF as their final views. Their stamps were then written
  as ``make`` computes them on the final views, as in r42, so a clean ``make`` rebuilds the top from its
  floorplan.
- The tree and global route with 8 threads, the detailed route with 12, on the lane's views written from
  its database after its first ECO round (final stage and views in a scratch tree): mean insertion 334.8
  ps at SS and 212.9 ps at FF, against 333.5 and 211.8 ps in the lane's final views.
- The ECO with 12 threads: its first round ran on those views too. Its second round was stopped while it
  ran, and ``make`` deleted the unfinished ``6_eco.odb`` with it (``.DELETE_ON_ERROR``): the first round's
  database is lost, its extracted SPEF kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - r42
     - r44
   * - gate moves kept, refused by the bound
     - 2, 10
     - 2, 10
   * - tree: setup WNS (ps), hold before repair WNS / TNS (ps)
     - -81.0, -121.3 / -10,636
     - -58.3, -121.3 / -10,236
   * - hold buffers at the tree, at global route
     - 3,365, 896
     - 3,269, 923
   * - lane clk pins after the tree at SS / FF (ps)
     - 220.3 to 222.3 / 145.1 to 153.6
     - 220.6 to 222.6 / 145.3 to 153.8
   * - own registers against the lanes' at SS / FF (ps)
     - 557.7 / 341.3 against 555.2 / 361.2
     - 557.7 / 341.3 against 556.4 / 362.4
   * - global route after repair: setup WNS / TNS (ps), hold (ps)
     - -33.8 / -43.6, +6.9
     - -27.1 / -41.9, +6.7
   * - detailed route
     - 0 markers after 8 rounds (23 minutes)
     - 0 markers (about 70 minutes, 12 threads beside the lane's ECO at 7)
   * - extracted route: setup, hold (ps)
     - -7.5, -26.2
     - +1.3, -20.8
   * - ECO round 1: slew buffers (nets split, made); hold buffers; after it: slew pins, setup, hold (ps)
     - 714 (384, 714); 103; 20, -1.8, -1.0
     - 718 (390, 718); 166; 27, -7.8, -2.9

The first round's global route of every net took about 45 minutes, single-threaded, and its detailed
route about 30: a round of the top's ECO takes over an hour on this machine with other runs beside it.

Port registers with the new chain ends
======================================

The top's port registers in ``func`` are the first and last flops of its five ``clk`` chains. Their
clock arrival at SS on the extracted detailed route, before the ECO (a probe of this run, reading
``eco/6_route.spef``): 546.7 to 585.5 ps, mean 561.8 ps, largest distance from the mean 23.7 ps, against
the port skew limit of 47.05 ps. In r42's sign-off the same measure read 95.2 ps, from
``u_config/g_point[35].u_entry/stored[20]``, now no chain end. The ECO leaves the clock tree's cells as
they are but routes its wires again, so this is an estimate of sign-off's figure, not a measurement.
