=======================================================
r37: the top with the APB block fenced under the grid
=======================================================

r35 routed clean, and then the ECO stage's full re-route left nets of u_apb and u_config at 1.3 to
1.7 ns of slew and setup at -508.8 ps (``runs/r35_top_eco_regression.rst``). This run looks for the
cause in the layout before the ECO, and rebuilds the top from its floorplan on the lane's r28 views and
the grid's r36 views.

Cause
=====

The nets that broke in r35 were short in their pins and long in their wires. ``u_config/net8689`` joins
a BUFx5 at (240.7, 255.4) um to three loads at (185, 264) um, 60 um apart, and was routed over a box
from (111, 128) to (248, 273) um: 115 um on M5, 138 um on M7, 182 um on M6, 81 fF in the SPEF. Its
slew was 987 ps. Three more nets of u_apb and the top, read from r35's final database, had 429 to
662 um of wire between pins 20 to 103 um apart, most of it on M6 and M7 over lanes 1 and 2.

The cells of the top's own logic sat in the spine, in its east end. By module, at r35's placement:

.. list-table::
   :header-rows: 1

   * - Module
     - Cell area (um2)
     - Centroid (um)
   * - u_apb
     - 1,441.7
     - (206, 265)
   * - u_config
     - 1,215.6
     - (212, 265)
   * - u_refill/u_crossbar
     - 1,087.3
     - (149, 266)
   * - u_refill and its lane queues and arbiter
     - 1,135.7
     - (173 to 254, 261 to 277)

The placement's congestion report held 464 regions with 609 overflows, all in x 200 to 215 um and
y 250 to 280 um, among nets of u_apb, u_config and u_refill. The ECO then put 800 buffers into that
area with every other cell locked, and the router's incremental global route ran with congestion
(GRT-0115) and detoured what it could not fit.

The plan puts the APB block and the curve registers in the east column, south of the grid, next to the
APB pins (``doc/plan.rst``, Floorplan). The placer runs with ``-skip_io``, so no pin pulls on them, and
u_apb followed its 2,155 nets into u_config instead. That column, 73 x 220 um, held almost no cells.
The same placement left each constant output's tie and buffer 433 um from its pin, which gave
apb_prdata[24] 1,572 ps of slew.

Changes
=======

- ``flow/ltm_top/floorplan.tcl``: two fences, which hold cells during global placement only (the place
  stage takes them away before repair, so that repair and clock buffers, which join no group, may stand
  anywhere):

  - ``apb_fence``, (250.7, 24.0) to (322.1, 245.6) um, the east column south of the grid less a strip
    along the south edge for the APB pins' port buffers: u_apb and u_apb_reset, 8,742 cells;
  - ``geometry_fence``, (44.1, 279.2) to (92.3, 298.2) um, above the first two bank pairs' inner banks
    and under lane 1's configuration pins: u_config/u_geometry, 219 cells.

- ``flow/ltm_top/place.tcl`` (new), sourced by the place stage after global placement: each constant
  output's tie and buffer are put at the pin before legalization, then the fences are removed.
- ``flow/lib/grt.tcl``: the top's slew repair at global route runs with scan_en and test_mode free.

Trials
======

Both ran in a scratch tree on the grid's r33 views, from the floorplan to global route, with 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - r35
     - trial 1: APB fence
     - trial 2: both fences
   * - placement overflow, regions
     - 609, 464
     - 0, 0
     - 0, 0
   * - global route after repair: setup WNS / TNS (ps), hold (ps)
     - -67.5 / -230.5, +1.5
     - -130.4 / -2,283.5, -12.3
     - -86.6 / -107.8, +0.2

With the APB fence alone, u_config followed u_apb east, to (266, 246) um, and its geometry registers
then missed the lanes' configuration pins by up to 130 ps (u_config/u_geometry/q[98] to
u_lane0/cfg_width[0] through seven buffers). The lanes' configuration pins sit 36 to 51 um from each
lane's west end on its spine-side edge, so the second fence holds the geometry registers there. The
curve registers (u_config/g_point) share 2,046 nets with u_apb and stay with it.

Trial 2 left 789 pins over the slew limit at global route, 731 of them scan enable pins: the slew repair
there ran under the functional case analysis, which makes scan_en a constant. With scan_en and
test_mode free, a rerun of trial 2's global route left 74, none on a scan enable.

Build
=====

The project's build, on the grid's r36 views: 8 threads to global route, 12 for the detailed route, 14
for the ECO and the final stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - r35
     - r37
   * - placement overflow, regions
     - 609, 464
     - 0, 0
   * - tree: gate moves, long leaves, port register delay buffers
     - 9, 5, 12
     - 8, 28, 9
   * - own registers against the lanes' at SS / FF (ps)
     - 540.9 / 329.9 against 527.4 / 343.2
     - 519.7 / 319.7 against 528.6 / 344.2
   * - global route after repair: setup WNS / TNS (ps), hold (ps), slew pins
     - -67.5 / -230.5, +1.5, 14 (apb_prdata up to 2,320 ps)
     - -52.2 / -59.1, +2.3, 7 (up to 375 ps)
   * - detailed route
     - 0 markers
     - 0 markers after 14 iterations
   * - extracted route: setup WNS / TNS (ps), hold (ps), slew pins
     - -83.2 / -898, -21.1
     - -45.9 / -284.6, -43.7, 244

Up to the detailed route the top is the best it has been: no overflow, a clean route, and half r35's
worst setup miss and a third of its total. The constant outputs left the slew list (apb_prdata[24] had
2,320 ps at r35's global route). Setup after the route misses on 48 endpoints, the worst in the refill
queues (u_refill/g_lane[1].u_queue/candidate_banks[7] to u_refill/g_lane[2].u_queue/candidate_col[3]).
Hold misses by 43.7 ps at FF inside the crossbar's reader registers.

The ECO
=======

Two ECO runs started from this route. Neither was finished, and r37 was not signed off.

.. list-table::
   :header-rows: 1

   * - Step
     - r37a: ECO stage of commit a99db92
     - r37b: no estimate pass, swaps and sizes only
   * - slew repair on the extracted wires (30%)
     - 447 nets, 499 buffers, 114 resized
     - the same
   * - slew repair on placement estimates
     - 62 nets, 94 buffers
     - none
   * - setup repair
     - 25 resized, 1 buffer, +1.8 ps in its view
     - 40 resized, -0.7 ps in its view
   * - hold repair
     - 124 buffers on 192 endpoints
     - 277 buffers on 192 endpoints
   * - incremental global route of the re-route
     - ended with congestion (GRT-0115)
     - ended with congestion (GRT-0115)
   * - after the re-route: setup, slew pins
     - -2,842.2 ps, 175 up to 4,341 ps
     - -3,053.4 ps, 168 up to 4,363 ps
   * - round 2
     - stopped in setup repair: GRT-0703 after RSZ-2021 on a buffering move
     - stopped by hand

The worst nets are in the refill arbiter and the crossbar, in the spine's middle. Read from r37b's first
round, ``u_refill/u_arbiter/_0170_`` joins a register's QN at (169.8, 284.3) um, a scan input at (170.0,
284.9) um and the new wire buffer ``wire10828`` at (142.0, 284.6) um, all within 28 um. Its wire is
400.6 um on M2, 224.4 um on M3 and 71 um on M4 to M7, over a box from x 11.5 to 237.2 um and y 284.3 to
404.9 um: from the spine west to the die's edge margin, north, and back along the channel between lanes
0 and 1. In the SPEF it holds 119 fF, and the new buffer's input slew is 4.36 ns.

So the estimate pass was not the cause: without it (r37b) the same nets broke the same way, and the
first round's results differ by little. What both runs share with r35, and r32 did not have, is an
incremental global route that ended with congestion; the detailed router then followed its detours. The
route stage's own global route of the same placement had no overflow.

r37c, in a scratch tree with 14 threads, repeated r37b and added a full global route of every net after
the incremental one, as the global route stage does (``flow/lib/eco.tcl``, top only). That route took
2.5 minutes and needed 11 of its extra iterations, and ended with no overflow in its final table. (The
stage's line ``6_eco_reroute: 307 congested regions, total overflow 322`` is read from the router's
congestion file, which is written before the extra iterations: it is not the final state.) The
detailed route ended with no marker, and the first round's extracted result was sane:

.. list-table::
   :header-rows: 1

   * - After
     - setup WNS / TNS (ps)
     - hold (ps)
     - slew pins
   * - the route (r37)
     - -45.9 / -284.6
     - -43.7
     - 244
   * - r37c, ECO round 1
     - -49.7 / -257.4 (scan_out[14] from u_lane0)
     - -22.7
     - 132, up to 667 ps on crossbar inputs

The second round (129 slew pins repaired, 235 hold buffers) ended its detailed route with 8 markers
after 20 iterations, and the final stage read -53.0 ps / -434.7 ps and hold -18.2 ps. A sign-off run
of ten checks only, without DRC, IR and the logic checks (so no sign-off), on that final database
(verdict lines in ``runs/excerpts/r37c_ltm_top_signoff_only.txt``):

.. list-table::
   :header-rows: 1

   * - Item
     - r32 (sign-off)
     - r37c (ten checks)
   * - setup, SS
     - -42.2 ps, 11 endpoints
     - -22.7 ps, 37 endpoints (u_clk_reset/stage2 to u_grid/gain_wr_ready); output -11.2 ps on scan_out[14]
   * - hold, FF
     - -2.1 ps, 1 endpoint
     - -18.2 ps, 49 endpoints (crossbar slot to reader registers); -5.7 ps at TT, 1 endpoint
   * - slew pins over 320 ps, SS / FF
     - 635 / 777
     - 52 / 2, worst 582 ps at u_refill/u_crossbar/_09476_/A
   * - clock slew at TT
     - 9 pins, 248.5 ps
     - none
   * - port skew, SS
     - 76.2 ps
     - 259.2 ps: u_refill/u_crossbar/g_reader[3].u_data/stored[154] 781.5 ps against a mean of 522.2 ps
   * - routing, LVS
     - clean
     - 3 markers (two shorts) at (136.2 to 137.0, 248.4 to 250.3) um, so LVS fails

r37c is better than r32 on slew and setup and worse on hold, port skew and routing. Every wire,
the clock's too, is routed again in the ECO, and one port register's clock now arrives 259 ps late,
which points at a rerouted clock net; this was not read further. r37c is not the top's record.

The top's record stays r32.
