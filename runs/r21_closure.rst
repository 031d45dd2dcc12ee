=====================================
r21 to r27: closure by class of miss
=====================================

The first full pass (r13 to r20) left every level open. These runs attack the misses by class, each at
its cause, and judge each change at clock tree or global route before detailed routing. Trials ran on
copies of the databases outside ``build/``; the rebuilds (r24 on) ran the committed flow.

Slew: the lane's tie net (r21)
==============================

The worst of the lane's 1,976 slew misses in r17 sat on one net::

  Net u_apply/_1089_
   Pin capacitance: 686.798-864.978
   Number of loads: 990
  Driver pins
   u_apply/_2512_/L output (TIELOx1_ASAP7_75t_L)

Synthesis keeps the module hierarchy, and ``ltm_lane_compress`` takes the shifted partial products with
zero rows. Across the module boundary those zeros stay a tie net, and the compressor's gates on them stay
too. ``flow/lib/synth.tcl`` now flattens the compressor trees into their parents before mapping, where
the constants fold away. The lane went from 46,790 to 43,022 cells and from 6,545 to 5,886 um2 of logic at
synthesis; 92 registers that only ever held zeros (``b11_carry``, ``b11_sum`` bits) went with them.

RTL comparison: merged registers (r21)
======================================

The lane's ``rtl`` check proved 6,568 of 7,684 registers. The fine stage of Yosys's ``synth`` runs
``opt_merge``, which joined 29 registers that share a D input, for example::

  Cell `$auto$ff.cc:337:slice$7167' is identical to cell `$auto$ff.cc:337:slice$7178'.
    Redirecting output \Q: \width_last [0] = \owned_last [0]

The check finds no partner for the dropped register and so proves none of those it feeds (``u_input``,
then everything behind the prefilter's clock gate, 1,116 in all). The fine stage is now written out with
``opt -fast -keepdc`` after ``techmap``. On a trial netlist with the compressors flattened, the rtl check
proved 7,620 of 7,620 registers (it was 1,109 unproved without the change), for 29 more flops.

ECO stage on the routed lane (r21)
==================================

``flow/lib/eco.tcl`` was tried on a copy of the r17 lane's routed database (LVT only, 3 threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - extracted, before
     - -113.4
     - -125.6
   * - repair_design (63 slew nets, 12 buffers)
     - -60.4
     - 
   * - setup repair (22 resized, 13 pin swaps)
     - -23.4
     - 
   * - hold repair (861 buffers, margin 5 ps)
     - -80.7
     - +5.0
   * - setup repair again (67 resized)
     - -23.3
     - 

The incremental detailed route then ended with signal 11 after about 10 minutes in its first iteration,
with only the 754 changed nets unrouted. The stage now removes every signal wire and routes from the new
guides, as the first detailed route does.

Lane clock tree: sink clusters (r22)
====================================

The lane's tree was rebuilt from its r17 placement with three settings and measured at placement
parasitics, from the clk pin (less the 225 ps source latency):

.. list-table::
   :header-rows: 1

   * - Settings
     - Mean (ps)
     - Min (ps)
     - Max (ps)
     - Delay buffers
   * - clustering on (the flow's)
     - 374.2
     - 321.8
     - 417.5
     - 26
   * - diameter 20 um, size 12, balance levels
     - 367.3
     - 316.3
     - 453.5
     - 23
   * - balance levels, 30 um buffer distance
     - 378.0
     - 329.5
     - 421.2
     - 25

None moves the insertion by more than 10 ps. The builder places every clock gate at a leaf of the root's
tree and builds the gated tree below it; ``clk_pipe`` alone has 1,655 registers behind ``u_gate_pipe``.
The gated path then sets the insertion, and the 945 ungated registers get eight delay buffers at the root
to match::

  delaybuf_31_clk/Y ... delaybuf_38_clk/Y   (eight BUFx12f, 28.0 to 17.5 ps each)
  clkbuf_regs_0_clk/Y

Driving the large gates from the root is the change that the plan names next; it was not built.

Partition straps (r23)
======================

Signoff's own IR script, copied and run on copies of the routed partitions with their supply wiring
rebuilt at other M5 strap pitches and the instance powers of r16 and r17, gave:

.. list-table::
   :header-rows: 1

   * - Pitch (um)
     - Lane VDD / VSS
     - Grid VDD / VSS
     - Lane global route, setup WNS (ps)
     - Lane clock skew at global route (ps)
   * - 5.4
     - 0.86 / 0.97%
     - 0.76 / 0.58%
     - -115.9
     - not taken
   * - 2.7
     - 0.27 / 0.47%
     - 0.36 / 0.23%
     - -576.7 (clocks on M4-M5), -489.8 (M3-M5)
     - 661.7, 457.3
   * - 1.8
     - 0.32 / 0.31%
     - not run
     - -827.1 in the flow (3,280 overflow), -1,020.8 (M3-M5)
     - 507.8

The routing columns come from the lane's new clock-tree database with its straps replaced and a fresh
global route. The via stacks from the rails to every strap take M3 and M4 tracks along each strap; no
gcell overflowed at 2.7 um, but the clock and data routes detoured. The lane keeps 5.4 um and its IR miss;
the grid partition, whose global route at 2.7 um had no overflow and -13.5 ps, takes 2.7 um.

Rebuilds (r24 to r26)
=====================

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router markers
   * - r24
     - ltm_lane
     - global route / extracted before ECO / final after ECO
     - -155.8 / -117.7 / -845.7
     - -34.8 / -29.5 / -7.1
     - 16 after the first route
   * - r25
     - ltm_grid
     - final, sign-off recorded
     - -15.5 (scan_out[2], sign-off)
     - +1.3
     - 0
   * - r26
     - ltm_top
     - clock tree / extracted before ECO
     - -60.3 / -303.1
     - - / -88.9
     - not finished

r25 ended SIGNOFF OPEN with 25 checks passed and two misses listed. In r24 the ECO's repairs reached
hold +5.0 ps and left setup at -103.7 ps on scan_out[0] only, but the route after them, every net again
from new guides with overflow allowed, ended at -845.7 ps; that route is the next thing to look at, and
the lane was not run through sign-off. r26 was built on the lanes' views from r24's first route, with
the new trunk (lane pins at 215.9 to 217.6 ps and the grid's at 290.1 ps at SS, all partitions'
registers at 516.2 to 527.0 ps at SS and 326.1 to 361.7 ps at FF); its ECO stage had not finished when
the round ended.
