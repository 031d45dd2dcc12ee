=========================================
r40: the top on the lane's frozen outline
=========================================

With the lane on its frozen outline (r39), the top's floorplan, which follows the lane, takes the top's
own frozen outline, 351.162 x 562.140 um, with a spine of 75.90 um (39.72 um in r38). The top was rebuilt
from its floorplan on the lane's r39 views and the grid's r36 views (the grid's stages are stale by the
content of the shared scripts, whose changes do not touch the grid, and were not rebuilt).

Tree
====

The first two tree runs stopped in the step that balances the branches: "the trunk's hub drives no part
of the top's own tree". With the wider lane the hub stands in the spine's free stretch at about x 66 um,
38 um west of the lanes' clk pins, and the tree builder's root buffer of the own tree stood far from it,
so the hub's net was long enough for ``repair_clock_nets`` to put a repeater at the hub, which took the
own tree's root behind it with the branches. Marking the net dont_touch stopped the repair instead
(RSZ-3006). The own tree's root buffers now stand beside the hub (``flow/ltm_top/clock.tcl``), which
keeps that net short.

.. list-table::
   :header-rows: 1

   * - Stage
     - r38
     - r40
   * - lane clk pins after the tree at SS / FF (ps)
     - 217.1 to 219.0 (SS)
     - 219.4 to 221.4 / 144.6 to 153.1
   * - own registers against the lanes' at SS / FF (ps)
     - 521.9 / 318.5 against 528.6 / 344.2
     - 563.3 / 354.3 against 555.6 / 361.3
   * - gate moves up the own tree
     - 20
     - 84
   * - hold before repair at the tree (ps)
     - not recorded
     - -236.2, TNS -46,165
   * - hold buffers: tree, global route
     - 2,914, 650
     - 8,314, 3,642
   * - global route after repair: setup WNS / TNS (ps), hold (ps)
     - -56.6 / -203.1, +10.0
     - -103.2 / -1,533.6 (the refill arbiter, behind hold buffers), +8.5
   * - detailed route
     - 0 markers
     - 0 markers after 8 rounds (22 minutes, 12 threads)
   * - extracted route: setup WNS / TNS (ps), hold (ps)
     - -2.9 / -2.9, -23.3
     - -111.0 / -1,312.4, -8.8
   * - ECO round 1: hold buffers; after it: slew pins, setup (ps), hold (ps)
     - 250; 56, -6.6, -21.3
     - 344; 53, -31.4, -39.7
   * - ECO round 2: hold buffers; router
     - 301; 0 markers after 8 rounds
     - 621; 0 markers
   * - final (flow): setup WNS / TNS (ps), hold (ps)
     - -15.3 / -29.6, -13.3
     - -8.2 / -14.0, -22.1 / -310.1

The hold repairs at the tree and at global route put 2.9 and 5.6 times r38's buffers in, many of them on
the refill queue and arbiter paths, which then set the worst setup at global route. The own tree's gate
moves went from 20 to 84 on the taller spine. Neither was probed further in this run.

Build: 8 threads to global route, 12 for the route, 14 for the ECO, the final stage and the GDS.

Sign-off
========

``signoff run signoff/ltm_top.toml --record`` on the final database (flow at 003c507, lane r39, grid
r36): SIGNOFF FAIL with 23 checks passed (``runs/excerpts/r40_ltm_top_signoff.txt``). The DRC and
die-area rows of r38 had nothing left under them, so those checks read FAIL only for their stale rows;
the rows are removed, and ``slew`` and ``port_skew`` at every corner have rows of their own.

.. list-table::
   :header-rows: 1

   * - Item
     - r38
     - r40
   * - setup at SS
     - -8.1 ps, scan_in[14] into u_lane0 (2 endpoints)
     - -8.2 ps, u_refill/u_write_data to gain bank 0 (1 endpoint)
   * - outputs
     - -4.2 ps on scan_out[14]
     - pass
   * - hold
     - -13.3 ps at FF (4 endpoints)
     - -22.1 ps at FF (55 endpoints), on an APB curve scan link
   * - slew
     - none
     - 36 pins at SS, worst 506.1 ps at u_config's clock gates
   * - port skew
     - 56.3 ps at SS
     - 93.7 ps at SS, 76.2 ps at TT, 72.2 ps at FF
   * - DRC
     - 28 M4 markers inside u_lane2 (the lane's own)
     - pass
   * - die-area goal
     - 178,610 um2
     - 197,402 um2, the frozen outline
   * - IR drop
     - 1.37%
     - 1.92%, against 2.5%
   * - routing, LVS
     - pass
     - pass

The new slew and port-skew misses have one cause. The tree step's gate moves, 84 of them on the taller
spine, hung 31 of u_config's clock gates on one BUFx8 (``clkbuf_2_2_1_clk``), whose net spans 68 x 61
um, and a move is bounded only by the arrival it gains, not by the load it adds. Bounding the moves by
load is the next change to the top's tree. Not run on r40: the project's own flat checks and the hand-off
views and check, which still come from r38.
