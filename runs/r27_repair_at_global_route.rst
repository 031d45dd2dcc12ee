======================================
r27 to r30: repair at global route
======================================

In r24 the lane lost 145 ps from the tree to global route (-11.2 to -155.8 ps setup, -0.8 to -34.8 ps
hold), and the ECO's full re-route after its repairs ended at -845.7 ps. The worst paths at global
route were the configuration inputs and the last flop of scan chain 0::

  cfg_height[2] (in)
  input60/Y (BUFx2_ASAP7_75t_L)        45.4 fF  203.9 ps slew   46.8 ps
  _511_/Y (OR5x1_ASAP7_75t_L)                                  397.9 ps
  height_last[12]$_DFF_P_/D                                    -155.8 ps slack

  owned_last[7]$_DFF_P_/QN ... output485/Y (BUFx12f_ASAP7_75t_SL) 189.5 ps   scan_out[0]   -128.1 ps

The four line buffers stand 84 um tall in a lane 103.7 um tall, and above them only M5, which runs
north and south, is free. Every east-west net crosses them in the two channels above and below. The
configuration pins sit on the south edge under the buffers, and their logic sits near the north edge.

Trials (r27)
============

Each trial started from a copy of r24's global-route database and ran with 8 threads. The figures are
at global-route parasitics after the trial's own re-route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Repair
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
   * - r24 as built
     - none
     - -155.8 / -6,913
     - -34.8
     - 159
   * - A
     - slew repair on the live global routes
     - stopped: GRT-0183, heap underflow in the maze router on a new buffer's net
     - 
     - 
   * - B
     - routes read back as SPEF; slew, setup, hold (0 ps margin, 343 buffers); full re-route
     - -445.3 / -6,938
     - -29.8
     - 159
   * - B15
     - as B with a 15 ps hold margin (3,484 buffers)
     - -1,048.1 / -97,044
     - -740.8
     - 1,393
   * - C
     - as B with a 5 ps hold margin (567 buffers); incremental re-route
     - -890.3 / -135,809
     - -3.5
     - 
   * - D
     - as C with setup repair by sizing only and a 1,000 um wire limit
     - -869.9 / -117,825
     - -3.5
     - 
   * - F
     - SPEF; threshold swaps only; hold 5 ps (534 buffers); incremental
     - -136.1 / -2,288
     - -3.1
     - 
   * - G
     - SPEF; sizing and threshold swaps; hold 5 ps (536 buffers); incremental
     - -114.3 / -1,324
     - -7.1
     - 
   * - H
     - sizing and threshold swaps on the live routes (68 up, 251 swaps); then SPEF hold 5 ps (523
       buffers); incremental
     - -106.3 / -200
     - -4.5
     - 

Every trial that added buffers on estimated parasitics got worse once the new nets were routed. In C
the repair put a long-wire buffer 38 um above the south edge, and the incremental router, with the south
channel full, took its input net west along M2 to x = 9.7 um, north past the first line buffer and back
east over the top: 90 fF and 1,081 ps on one net. In B15 the hold buffers filled gcells that the RAMs
leave without capacity, and a leaf clock net detoured for 652 ps. A net that repair touches also loses
its SPEF values and is estimated from placement again, so G's repair saw -11.4 ps where its routes gave
-114.3 ps. Repairs on the live global routes see each change routed, and sizing adds no net, so H is
the recipe that the global-route stage now runs (``flow/lib/grt.tcl``). Re-routing r24's own database
gave the same 159 overflow, so the overflow of B15 came from its buffers.

H's worst paths were scan_out[0] at -106.3 ps and cfg_height at -50.6 ps. Two changes go at those
causes. Each scan chain now ends on the flop nearest its scan_out pin (``flow/lib/scan.tcl``). Before,
the snake order ended it on whatever flop closed the last column. The port buffers are now BUFx6f
(``flow/lib/place.tcl``).

ECO on the routed lane
======================

On r24's routed lane, extracted (-117.7 ps), setup repair by threshold swaps alone reached -103.7 ps
in 9 s, with only scan_out[0] left and 85 cells swapped to SLVT. An L cell and its SL twin differ only
in their implant layers in the kit's LEF, and the deck has no width or spacing rule for those layers,
only one against overlap, so the wires stay. The ECO stage now swaps thresholds for setup, and adds hold
buffers with an incremental route of the changed nets only where the extracted routes still miss hold.
Without ``global_route -start_incremental`` first, the swap stopped the tool (signal 11 in the global
router's dirty-net callback).

Lane rebuilds (r28)
===================

The first rebuild took both changes above and the new global-route stage. Its clock tree came out
different, and at global route, before repair, the lane read -569.9 ps setup and -360.3 ps hold. The
worst hold path ended on a leaf of the prefilter's gated tree::

  clkbuf_leaf_31_u_prefilter/clk_step/Y (BUFx12f_ASAP7_75t_L)  67.4 fF
  u_prefilter/f3_out_rgb[27]$_DFF_P_/CLK                        1,014.4 ps slew, 338.1 ps of wire

Seventeen leaf nets had flops on both sides of a line buffer. A second build split each such leaf with a
buffer on the far side (18 buffers). The leaves were then short, but their parent nets crossed instead,
and one of them gave 324 ps from a BUFx8 to a leaf buffer (-579.7 ps setup, -296.9 ps hold before
repair). The repair then added 5,630 hold buffers and ended at -5,467.9 ps. Both builds were stopped
before detailed routing, and the split was taken out again.

The lane keeps the chains and port buffers that it had in r24. With those, its placement and tree are
r24's again (-11.2 ps and -0.8 ps after the tree, -155.8 ps and -34.8 ps at global route, 159 overflow,
all as in r24), and the new global-route stage brought it to -138.0 ps setup and -6.2 ps hold with 1,165
hold buffers at a 10 ps margin. The worst path is now the hold buffer that repair put on cfg_height[0]
ahead of the port's BUFx2, which still drives 47.5 fF into an OR5 (387 ps). The grid and the top keep
both changes.

The lane was then routed (14 markers left after 20 rounds) and extracted at -127.4 ps setup and -5.2 ps
hold. Its ECO stage first added 95 slew buffers, 221 hold buffers and 14 resized cells. Locked in place,
the resized cells overlapped their neighbours (DPL-0033), so legalization now frees them. Routed again,
every net from new guides, the lane went from 18,374 markers to 366 in nine rounds and was stopped:
r24's ECO had ended the same way with 309. Threshold swaps alone (12 cells) left WNS at -127.4 ps, and
closing the global router's incremental mode after them took the wires off 23 nets (hold -60.7 ps once
extracted). The lane and the top now pass the ECO stage unchanged, and the lane's final database is its
first route:

.. list-table::
   :header-rows: 1

   * - Stage (flow's own figures)
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
   * - after the tree
     - -11.2 / -74
     - -0.8
   * - global route, before repair
     - -155.8 / -6,913
     - -34.8
   * - global route, after repair (319 resized, 1,165 hold buffers)
     - -138.0 / -1,044
     - -6.2
   * - final, extracted
     - -127.4 / -721
     - -5.2

The worst paths are scan_out[0] (-127.4 ps, the chain's last flop owned_last[7] far from its pin) and
cfg_height[0] into height_last (-114.7 ps, the hold buffer on the port ahead of a BUFx2 that drives the
wire under the line buffers).

Trunk and tree around the line buffers are the lane's open problem: M4 is the only east-west clock layer,
and it is blocked over the line buffers, so any clock net between two gaps detours through the channels
above and below them at about 15 ohm/um.

Grid rebuild and sign-off (r29)
===============================

The grid took every change: chains ending beside their scan_out pins, BUFx6f port buffers, repair at
global route and the ECO stage. Its global route read +3.7 ps and +3.9 ps hold before repair and +20.2 ps
and +10.1 ps after it, with no overflow.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own figures)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew misses
   * - extracted, before the ECO
     - -17.7 (gain_wr_data[21])
     - +3.6
     - 748 report lines, 724 of them scan enable pins
   * - after the ECO (67 slew buffers, 9 swaps, 30 hold buffers, every net routed again, 0 markers)
     - -1.8
     - +4.3
     - 22 report lines

The first ECO run with only the changed nets' wires removed stopped with signal 11 after track
assignment, and one with the slew repair after the threshold swaps stopped with RSZ-0074. The stage was
changed for both, as the commits say.

Sign-off (r29, ``signoff run signoff/ltm_grid.toml -j 4 --record``) ended SIGNOFF OPEN with 27 checks
passed. Setup is +0.13 ps, hold +4.3 ps, and scan_out[2] now passes. Slew is the only open item: 3 pins
over at SS (364.8 ps at output489/A, the port buffer that g_lane[3].u_ingress/ready_n drives) and 19 at
FF (up to 326.8 ps, scan enable pins and a wire buffer). The ECO's 10% slew margin did not cover what the
full route after it added.

Lane sign-off (r28)
===================

``signoff run signoff/ltm_lane.toml --record`` ran three times on the final lane. The first read 16,744
M2 minimum-area markers and as many corner-spacing markers: the ECO stage had extracted the database
before writing it, which drops the router's patches, and it now writes first. The second and third runs
read the routed lane as it is. The rtl check proves every register, so its r17 row is gone, and the lane's
clock slew at TT passes. What stays open, each with its row in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - r17
     - r28
   * - setup, func, SS
     - -113.4 ps, 65 endpoints
     - -128.1 ps, 16 endpoints (cfg_height[0]); -1.5 ps at TT
   * - output setup
     - -75.9 ps (sts_long_line)
     - -114.0 ps (scan_out[0])
   * - hold
     - -125.6 ps at FF, 286 endpoints
     - -3.1 ps at FF, 1 endpoint
   * - port skew
     - 94 to 102 ps
     - 57.3 ps at SS, 49.0 ps at FF
   * - slew at SS
     - 1,874 to 1,976 pins, 2.59 ns
     - 279 pins, 715.7 ps
   * - IR drop, VDD / VSS
     - 0.86% / 0.97%
     - 0.67% / 0.98%
   * - routing, LVS, DRC
     - clean
     - 14 markers, 3 shorts, at x 71.8 to 73.0 um, y 0.3 to 13.9 um

The die-area goal (23,793 um2 against the frozen outline's 24,951 um2) is also open: the lane kept its
floorplan this round.

Top rebuild (r30)
=================

The top was rebuilt with ``make VIEW_SOURCE=6_grt ltm_top-final``, on the partitions' views from their
global-route databases, so that it could start before they were routed. A trial of the new global-route
stage on r26's top had stayed at -168 ps with sizing alone, so the top also buffers for slew and setup
there: 845 buffers in 453 nets, 318 cells resized, 1,714 hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own figures)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - after the tree
     - -53.1
     - -5.5
   * - global route, before repair
     - -337.9
     - -88.7
   * - global route, after repair
     - -234.6
     - +2.3

Detailed routing started from 54,212 markers and was at 2,517 after 14 rounds, over three and a half
hours, when this record was written. The top was not finished, and its sign-off, flat timing and IR on
the bump-fed mesh were not run. A top for hand-off must be built again on the partitions' final views.
