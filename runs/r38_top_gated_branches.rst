==========================================================
r38: the top's gated branches lifted past long-leaf buffers
==========================================================

r37's route read hold -43.7 ps at SS and its ECO (r37c) left port skew at 259.2 ps, both at registers
of the crossbar's readers. This run finds the cause in the clock tree and rebuilds the top from its tree
(commit fe61c51), on the lane's r28 and the grid's r36 final views.

Cause
=====

Per clock gate, the mean arrival of its registers at SS after r37's tree, on placement estimates
(a probe of ``5_cts.odb``; the own tree's mean was 528.7 ps):

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Gate's clock pin (ps)
     - Registers' mean / latest (ps)
     - Gate driven by
   * - u_refill/u_crossbar/g_reader[3]
     - 192
     - 582.7
     - 765.1 / 782.1
     - a long-leaf buffer (clk_far3607)
   * - u_refill/u_crossbar/g_reader[0]
     - 192
     - 483.0
     - 628.6 / 677.7
     - a long-leaf buffer (clk_far3605)
   * - the other 72 gates
     - 19 to 192
     - 419 to 494
     - 502 to 562
     - tree buffers

The tree step that lifts a late gate up the own tree, one buffer level at a time, stopped at any driver
not named ``clkbuf_*``. The long-leaf step, which runs first, had put a BUFx4 in front of these two gates,
since each stood over 40 um from its leaf buffer, so neither was lifted. Both readers' chains start at
scan ports, which made a reader register the port-skew worst, and the paths into them the hold worst.

Change
======

``flow/ltm_top/clock.tcl``: every buffer of the own tree counts as a level for the lift, apart from the
trunk's root, hub, branch and pin buffers; a gate may move up to six levels (was three); a buffer left
with no load by a move is removed. ``flow/lib/eco.tcl``: the top's full global route after the ECO's
incremental one runs without ``-allow_congestion``, so that an overflow stops the stage, and its
misleading congestion line (r37c) is gone; its detailed route gets 40 iterations.

Build
=====

From the tree: 8 threads for the tree and global route, 12 for the route, 14 for the ECO and the final
stage. Times: tree 6 min, global route 3 min, route 21 min, the ECO's two rounds with the final stage and
GDS 46 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - r37
     - r38
   * - tree: gate moves, buffers removed
     - 8, none
     - 20, 3
   * - readers 3 and 0 after the tree, mean at SS (ps)
     - 765.1, 628.6
     - 484.7, 500.2
   * - latest register after the tree at SS (ps)
     - 821.5
     - 614.9
   * - own registers against the lanes' at SS / FF (ps)
     - 519.7 / 319.7 against 528.6 / 344.2
     - 521.9 / 318.5 against 528.6 / 344.2
   * - hold buffers: tree, global route
     - 4,556, 480
     - 2,914, 650
   * - global route after repair: setup WNS / TNS (ps), hold (ps)
     - -52.2 / -59.1, +2.3
     - -56.6 / -203.1 (scan_out[14] from u_lane0), +10.0
   * - detailed route
     - 0 markers
     - 0 markers
   * - extracted route: setup WNS / TNS (ps), hold (ps)
     - -45.9 / -284.6, -43.7
     - -2.9 / -2.9 (pix_out_ready[3] into u_lane3), -23.3
   * - ECO round 1: slew repair, setup repair, hold buffers
     - (r37c) 499 buffers, 40 resized, 277
     - 546 buffers in 368 nets, 7 resized, 250
   * - after round 1: setup (ps), hold (ps), slew pins
     - (r37c) -49.7, -22.7, 132
     - -6.6 / -12.8, -21.3, 56
   * - ECO round 2: slew repair, hold buffers; router
     - (r37c) 129 nets, 235; 3 markers after 20 iterations
     - 140 buffers in 123 nets, 301; 0 markers after 8 iterations
   * - final (flow): setup WNS / TNS (ps), hold (ps)
     - (r37c) -53.0 / -434.7, -18.2
     - -15.3 / -29.6 (scan_out[14]), -13.3

The full global route after each round's incremental one ended with no overflow (the stage now stops
otherwise). Round 1's router ended clean after 6 iterations, round 2's after 8.

Hold after the route misses inside the readers' own gated trees: at FF, g_reader[3]'s registers on one
long-leaf buffer (BUFx4, 74.9 ps behind a 32.8 fF wire) arrive 70 ps after those on its sibling, and the
scan chain links them. Each ECO round repairs hold to +10 ps, and its re-route of every net, clock nets
included, takes up to 31 ps of that back at FF (round 1: +10 ps repaired, -21.3 ps after its re-route,
on a pclk scan link whose capture clock moved).

Sign-off
========

``signoff run -j 10 --record signoff/ltm_top.toml`` on the final database, 47 minutes (verdict lines in
``runs/excerpts/r38_ltm_top_signoff.txt``, figures in ``runs/signoff.csv``): SIGNOFF FAIL, 23 checks
passed.

.. list-table::
   :header-rows: 1

   * - Item
     - r32 (sign-off)
     - r38 (sign-off)
   * - setup, SS
     - -42.2 ps, 11 endpoints (pix_out_ready[0] into u_lane0)
     - -8.1 ps, 2 endpoints (scan_in[14] into u_lane0/scan_in[0]); output -4.2 ps (u_lane0/scan_out[0] to
       scan_out[14])
   * - hold
     - -2.1 ps at FF, 1 endpoint
     - -13.3 ps at FF (4 endpoints), -10.4 ps at TT, -3.7 ps at SS, one scan link
       (u_config/cfg_lcurve_data[6] to u_refill/u_crossbar/g_reader[4].u_data/stored[112]/SI)
   * - slew and capacitance
     - 635 pins over at SS
     - none at any corner
   * - clock slew at TT
     - 248.5 ps on 9 pins
     - passes
   * - port skew
     - 76.2 ps at SS, 54.1 ps at TT
     - 56.3 ps at SS (u_config/g_point[12].u_entry/stored[6], 553.4 ps against a mean of 497.1 ps); TT and
       FF pass
   * - DRC
     - M9.W.5 (61), M4.AUX.3 (16), M4.S.1 (12)
     - M4.AUX.3 (16), M4.S.1 (12), at (84, 231 to 235) um
   * - routing, LVS, IR
     - pass
     - pass (IR on the 720 bump points)
   * - levels, die-area goal
     - open
     - open (the lane is SIGNOFF OPEN; 178,610 um2 against 197,402)

The check ``electrical`` fails only because its pending row has nothing left under it, and ``clocks``
likewise for its clock-slew row: both rows are removed. The hold row now covers every corner, and a row
for the output miss is added. r38 is the top's record.

A hold stage after the ECO (trial, not in the flow)
=================================================

A stage that puts hold buffers in on the ECO's routed database and routes only their nets, so that the
clock's wires stay, was tried on r38's ``6_eco.odb`` in a scratch tree (the script is not committed).

- With extraction in the same session, the router saw 94,007 markers at a tenth of its first pass:
  extraction drops the router's patches from the database in memory. Extraction then ran in a session
  of its own.
- Hold repair at a 10 ps margin: 98 endpoints, 22 hold buffers (101 new cells). The incremental global
  route ended with congestion (GRT-0116 without ``-allow_congestion``, GRT-0115 with it).
- With the 199 changed nets routed again, the detailed router stopped 70% into its first pass with
  DRT-1231, a pin without access point, on u_config/g_point[59].u_entry/stored[12]/SE. It stopped
  there again with the nets of every cell within 2 um of a new buffer routed again too (7,519 more
  nets), and again with a free site on each side of every new buffer, while its marker count rose to
  10,064. The pin's cell is not new and did not move; why it has no access point was not found.

A second trial gave the top's last ECO round a hold margin of 30 ps in place of 10 ps, in a scratch
tree from r38's route. Its first round matched r38's. Its second repaired 6,203 endpoints with 10,141
hold buffers, which would take the top far over the bound of 10% of cell area for hold buffers (4.32% in
r38), and it was stopped before its route.

A third trial went back to the tree. Each long-leaf buffer was fed from the net above its leaf, so that
its registers pass one buffer level, as their leaf's other registers do (scratch tree, 8 threads, from
r38's placement to the extracted route; the change is not committed).

.. list-table::
   :header-rows: 1

   * - After
     - r38
     - trial
   * - tree: hold buffers, setup WNS (ps)
     - 2,914, -243.2
     - 3,138, -192.9
   * - global route: setup WNS / TNS (ps), hold buffers
     - -56.6 / -203.1, 650
     - -37.2 / -37.2, 945
   * - extracted route: setup WNS / TNS (ps)
     - -2.9 / -2.9
     - -16.7 / -34.6
   * - extracted route: hold WNS / TNS (ps)
     - -23.3 / -240.4 (reader 3's own scan links)
     - -33.6 / -47.1 (scan_in[4] at SS; reader 3's worst link -2.0 ps)

The readers' own links nearly close, and the total hold miss falls to a fifth, but the worst miss moves
to the scan inputs and setup after the route is worse, so the trial was not carried through the ECO.

So the ECO stage is the top's last step, as before.

Open
====

- Hold: the ECO's re-route moves the clock, and the hold stage above stops in the router.
- scan_in[14] and scan_out[14]: both run between lane 0's chain pins and ports about 390 ps of wire
  away, and the lane's own chain end (its scan_out[0] miss) takes 706 ps.
- Port skew at SS: u_config/g_point[12]'s registers arrive 56 ps after the mean.
- M4 markers at (84, 231 to 235) um. They lie inside u_lane2, 0.3 to 4.6 um from its spine-side edge at
  x = 72 um in the lane's own coordinates, which is where the lane's r28 sign-off reports its own M4
  markers. The top's DRC runs on sampled windows, so r32 found them in lane 1 instead.
