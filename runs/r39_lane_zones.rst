=================================================
r39: the lane on its frozen outline, tree by zones
=================================================

The lane's r28 sign-off left 14 router markers and 3 shorts in its south strip, IR drop of 0.98%, setup
misses on cfg_height (-128.1 ps) and scan_out[0] (-114.0 ps), 279 slew pins and a die-area goal under
its frozen outline. r34 had shown that the frozen outline, 241.866 x 103.680 um, clears the global
route's congestion but opens hold to -98.5 ps and setup to -206.8 ps at global route. This run finds the
cause of that in the clock tree, fixes it, and rebuilds the lane on the frozen outline.

Cause
=====

A probe compared each register's clock arrival at SS on the tree builder's placement estimate with the
same tree on the global routes (``6_grt_SS.spef``), on the frozen outline with the r28 flow (trial L2).
Three trees moved far more than the rest:

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers
     - Mean / largest change (ps)
   * - ungated register tree (``clk_regs``)
     - 952
     - +48.3 / +118.2
   * - ``u_prefilter/clk_step``
     - 511
     - +68.0 / +100.5
   * - ``u_prefilter`` half gates
     - 240
     - +45.9 / +47.6
   * - every other tree
     - 6,922
     - +9.4 to +27.4 / up to +32.0

The register tree's net ``clknet_2_0__leaf_clk_regs`` runs from a buffer at x 85 um, in the second
controller channel, to 15 leaf buffers at x 107 to 131 um, east of the third line buffer, and its loads
arrived 75 to 97 ps later than estimated. A line buffer blocks M1 to M4 over 84 um of the lane's height,
clock nets use M4 and M5, and M5 runs north to south, so such a net goes round through a strip above or
below the RAMs, which the estimate takes as a straight wire. The registers' spread at SS went from 82 ps
on the estimate to 163 ps on the global routes. Hold repair at global route then put four to seven hold
buffers on ``pix_in_valid`` ahead of the skid buffer's enable logic, and setup after repair was -179.5
ps on ``u_input/tail_data``.

Change
======

- ``flow/ltm_lane/floorplan.tcl``: the lane takes its frozen outline. The height derivation is kept as a
  report (105.840 um on this netlist).
- ``flow/ltm_lane/clock.tcl``: the tree is split by zones between the full-height walls (the line
  buffers; the accumulator, 34 um tall, is no wall). Each zone's root sinks get a BUFx16f zone buffer in
  the south strip. A gate whose sinks lie in several zones (only ``clk_step``) moves into the strip
  nearer it with a zone buffer for every zone. That gate and every gate of more than 500 registers
  (``clk_pipe``) hang on the root ahead of the zone buffers. RAMs hang beside leaves that drive
  registers, not beside a gate (``flow/lib/cts.tcl``, by a setting of the lane's clock script).
- ``flow/lib/kit.tcl``: the lane's M5 straps at 2.7 um, as the grid's.
- ``flow/lib/scan.tcl``, ``flow/lib/place.tcl``: the lane's chains end on the flop nearest their
  ``scan_out`` pins, and its port buffers are BUFx6f, as at the other levels.
- ``flow/ltm_top/clock.tcl``: the own tree's root buffers stand beside the trunk's hub (r40).

Trials
======

Each trial ran from the floorplan (or from a copied placement where the placement was unchanged) to
global route with 4 threads. Figures are the flow's own: placement estimates up to the tree, global-route
parasitics after it. Hold buffers are those of the tree stage and of global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against r28's flow
     - Hold at global route before repair (ps)
     - Setup after repair (ps)
     - Hold after repair (ps)
     - Hold buffers
   * - r28
     - derived outline
     - -34.8
     - -138.0
     - -6.2
     - 8,045 + 1,165
   * - L1
     - frozen outline
     - -98.5
     - -206.8
     - -3.8
     - 7,088 + 4,230
   * - L2
     - L1, 2.7 um straps
     - -98.3
     - -179.5
     - -3.4
     - 7,097 + 4,017
   * - L3
     - L1, chain ends at their pins, BUFx6f port buffers
     - -109.6
     - -234.3
     - +0.8
     - 5,447 + 2,452
   * - L4, L6
     - L2, every gated net split by zones
     - not reached
     - not reached
     - not reached
     - repair stopped (RSZ-0060)
   * - L5
     - L2, root split by zones
     - -53.4
     - -109.9
     - -9.4
     - 7,852 + 1,289
   * - L7
     - L5 and L3
     - -52.3
     - -49.4
     - +9.9
     - 5,638 + 1,291
   * - L8
     - L7, ``clk_step`` split for its other zones only
     - -12.6
     - -557.7
     - +9.5
     - 5,016 + 387
   * - L9
     - L5, ``clk_step`` split for its other zones only
     - -111.1
     - -2,838.2
     - +1.7
     - 7,991 + 709
   * - L10
     - L7, ``clk_step`` moved into the strip, all its zones split
     - -34.6
     - -2.0
     - +2.1
     - 5,069 + 834
   * - r39
     - L10, ``clk_step`` and ``clk_pipe`` on the root, RAMs beside register leaves
     - -19.7
     - +22.5
     - +8.5
     - 4,464 + 595

In L4 and L6 the tree builder added 262 and 187 delay buffers to balance the zone branches of 35 gated
nets, and hold repair at the tree stopped at its buffer limit. In L8 the gate's own zone was left on the
gate, and on the global routes it arrived 40 ps after the zone branches; in L8 and L9 hold buffers from
the tree stage stood on nets that detour round a line buffer, and a BUFx2 on a 35 fF detour took 308 ps.
In L10 the two line buffers nearest ``clk_step`` were hung beside its gate, 180 ps before the registers,
and the lane's mean arrival was 42 ps later than in r39.

Register arrival at SS on the global routes, from the lane's ``clk`` port with 225 ps of source latency
(probe of ``5_cts.odb`` against ``grt/6_grt_SS.spef``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Mean (ps)
     - 1st to 99th percentile (ps)
     - Line buffers (ps)
   * - L2
     - 610.9
     - 554.8 to 717.7
     - not read
   * - L10
     - 639.0
     - 608.1 to 673.1
     - 455.7 to 674.7
   * - r39
     - 597.2
     - 563.1 to 646.1
     - 635.0 to 656.3

Build
=====

The lane was built in the main tree from the floorplan to global route with 4 threads (its databases
byte-identical to the trials' up to L10's global route), routed with 12 threads and passed through its
ECO with 6, in a scratch tree with the same scripts, since the ECO no longer passes the lane through.
The detailed route went from 16,842 markers after its first round to none after nine rounds (10 minutes
of routing).

.. list-table::
   :header-rows: 1

   * - Stage (flow's own figures, both corners)
     - Setup (ps)
     - Hold (ps)
   * - global route, after repair
     - +22.5
     - +8.5
   * - detailed route, extracted
     - +9.2
     - -1.0
   * - ECO: slew repair (317 pins, 213 buffers), hold repair at 10 ps (409 buffers), full re-route
     - -2.4
     - -19.0

The ECO's re-route went from 16,916 markers to none in eight rounds (18 minutes). It took the hold margin of 10 ps and 29 ps
more back at FF, as on the top, since every net is routed again, clock nets too. A second ECO run with
a 30 ps margin needed 2,721 hold buffers on 9,713 endpoints, moved 15,342 cells in legalization, and
its re-route stood at 99,808, 28,798 and 24,547 markers after its first three rounds; it was stopped,
and the flow keeps 10 ps.

The lane's mean clock insertion from its pin is 335.2 ps at SS, 256.6 ps at TT and 212.5 ps at FF (the
views' figures), against 310.2, 237.5 and 196.7 ps in r28 and the plan's 290 ps at SS.

Sign-off
========

``signoff run signoff/ltm_lane.toml --record`` on the final database (flow at 003c507): SIGNOFF OPEN
with 26 checks passed, against 20 in r28 (``runs/excerpts/r39_ltm_lane_signoff.txt``).

.. list-table::
   :header-rows: 1

   * - Item
     - r28
     - r39
   * - setup, worst corner
     - -128.1 ps (cfg_height), scan_out[0] -114.0 ps
     - +14.4 ps, every output inside its budget
   * - hold, worst corner
     - -3.1 ps at FF, 1 endpoint
     - -19.0 ps at FF, 13 endpoints (-15.0 at TT, -4.6 at SS)
   * - slew and capacitance
     - 279 pins at SS, 1 capacitance pin
     - none
   * - port skew at SS
     - 57.3 ps (TT and FF also over)
     - 51.7 ps, 18 of 2,069 port registers (TT and FF pass)
   * - routing, DRC, LVS
     - 14 markers, 3 shorts
     - pass
   * - IR drop
     - 0.98%
     - 0.46% (3.22 mV), against 0.5%
   * - die area
     - 23,793 um2
     - 25,077 um2, inside the frozen outline's 24,951 to 25,202 um2

Open: hold, where the worst path is a scan hop from ``u_curve`` into the prefilter's gated tree, and
port skew at SS, whose worst register is ``scan_out[0]``'s chain end in the same tree. That tree's
branches arrive up to 51 ps later on the global routes than the tree builder estimated, although its gate
and zone buffers stand in the north strip; the root tree that joins the south and north strips is the
likely cause, and it was not probed further. Not checked in this run: the project's own flat checks,
which need the top rebuilt on this lane.
