=================================================================================================
r53: ``make signoff`` at 62415b6 from an empty build, partition views over the input transition
=================================================================================================

r52 (``r52_slew_rules.rst``) passed ``electrical`` at every level, but flat timing missed setup at SS by
40.6 ps (r51: 20.8 ps), and its top had been placed and routed on r51's lane views. r53 is one ``make
signoff`` from a fresh clone of 62415b6 with an empty ``build/`` and the lock folder beside it.

``make -j4 signoff PHYSICAL_THREADS=2 THREADS_ltm_lane=9 THREADS_ltm_grid=5 THREADS_ltm_top=13
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3 SIGNOFF_JOBS_ltm_top=10``, started at 03:27.

Cause
=====

r52's worst flat path runs from the top's reset synchronizer ``u_clk_reset/stage2`` through ``u_refill``
and the BUFx2 wire buffer ``wire9056`` into the grid's ``gain_wr_ready`` pin (162.8 ps at SS) and on to
``u_grid/u_filter/write_col[3]``. The top's sign-off read +23.1 ps at that pin. The two differ because
the partitions' views came from ``write_timing_model`` with an ideal transition at every input and
without derates:

- the grid's input buffer ``input476`` and the path behind it are slower from a 162.8 ps edge than
  from an ideal one, and
- the grid's own data path and clock branch take the 5% OCV in flat timing, while the top's SDC derates
  no check arc of a partition.

Each setup and hold arc of a partition view was one number, so no repair at the top could see what a slow
net in front of a partition pin cost.

Fix
===

62415b6 makes every setup and hold arc of the lane's and the grid's views a table over the transition at
the pin (``constrained_pin_transition``, 0, 20, 40, 80, 160 and 320 ps). Each entry is the model's value
plus the change in the port's setup or hold requirement that the partition's own timing gives, with its
SDC's derates, when that transition is set on its inputs (``flow/lib/derated_arcs.tcl``, Input
transition and derates of the checks). For ``gain_wr_ready`` at SS the setup arc (data rising) goes from
107.1 ps to 135.0 ps at an ideal edge and 159.1 ps at 160 ps, and the hold arc from 145.7 ps to 163.4 ps
and 141.6 ps.

Read with the new views, r52's routed top (``scripts/top_on_views.tcl``,
``runs/excerpts/r52_top_on_mended_views.txt``):

.. list-table::
   :header-rows: 1

   * - Views
     - Worst setup, SS
     - TNS
     - ``u_grid/gain_wr_ready``
     - Hold into a partition, FF
   * - r52's
     - +15.7 ps
     - 0
     - +23.1 ps
     - +29.8 ps
   * - 62415b6's
     - -35.2 ps
     - -50.1 ps
     - -35.2 ps
     - +16.3 ps
   * - flat timing of r52
     - -40.6 ps
     - -101.9 ps
     - -40.6 ps (at ``write_col[3]``)
     - 

So the top's own timing now reads the path within 5.4 ps of flat timing, and the top's flow repairs it
from its floorplan on.

Times
=====

.. list-table::
   :header-rows: 1

   * - Level
     - Stages (wall clock, each stage's log closing)
   * - ``ltm_grid``
     - synthesis and floorplan 03:27, detailed route to 03:47, ECO rounds to 04:23 (the third ran no repair), GDS and views 04:26; sign-off to about 04:40
   * - ``ltm_lane``
     - floorplan 03:29, detailed route to 04:00, ECO rounds of 28 and 28 minutes, rounds 3 to 5 ended at once (to 05:01), GDS and views 05:06; sign-off to about 05:55
   * - ``ltm_top``
     - floorplan 05:07, placement 05:23, clock tree 05:32, global route 05:40, detailed route to 06:13, five ECO rounds from 06:14 to 09:25 (the third to fifth took 30, 37 and 42 minutes), final stage 09:27, GDS and views about 09:32; sign-off from about 09:33

Partitions
==========

Both partitions came out of the empty build as r52's, byte for byte: every synthesis netlist, the lane's
floorplan, power grid and scan databases, and each partition's ``6_eco.odb`` and ``final.odb`` compare
equal to r52's (``cmp``). Their verdicts and figures are r52's:

- ``ltm_grid``: **SIGNOFF PASS**, 28 checks, setup +0.075 ps, hold +3.1 ps at FF, IR drop 0.24%
  (``runs/excerpts/r53_ltm_grid_signoff.txt``).
- ``ltm_lane``: **SIGNOFF FAIL**, 27 checks pass, ``ir`` fails at 0.564% on VDD; ``electrical`` 13 of
  13, setup +15.1 ps, hold +5.8 ps at FF, power 34.37 mW (``runs/excerpts/r53_ltm_lane_signoff.txt``).

Only their views differ from r52's, by the tables of 62415b6.

Top
===

.. list-table::
   :header-rows: 1

   * - ECO round
     - began at (setup / hold, hold with scan_en free)
     - what it did
     - pins over the limit after its re-route, hold with scan_en free
   * - 1
     - -7.0 / -3.6 ps (r52: -17.8 / -3.3)
     - 6 tie loads took a tie cell of their own; 101 fanout violations; 108 nets over 224 ps repaired on
       their own, none needing a larger driver; 21 hold buffers
     - 17, -41.7 ps
   * - 2
     - -21.7 / -41.7 ps
     - 9 nets repaired on their own; 53 hold buffers
     - 8, +6.0 ps
   * - 3
     - -22.3 / +6.0 ps
     - 7 nets repaired on their own; 17 hold buffers
     - 1, +4.2 ps
   * - 4
     - -24.4 / +4.2 ps
     - 4 nets repaired on their own; 29 hold buffers
     - 1, +6.7 ps
   * - 5
     - -21.8 / +6.7 ps
     - 4 nets repaired on their own; 14 hold buffers
     - 

The final stage ends at -21.2 / +7.8 ps at 64.2% utilization, with no pin over the slew limit in
``build/ltm_top/reports/final.electrical.rpt``. From the second round on, the worst path is the port path
from ``pix_out_ready[3]`` through the input buffer ``input197`` into ``u_lane3``:

.. code-block:: text

                      376.0  909.0 ^ input external delay
     1    2.6   16.3    4.6  913.5 ^ pix_out_ready[3] (in)
     1   17.7   14.6   16.7  930.2 ^ input197/Y (BUFx12f_ASAP7_75t_SL)
                77.6   25.0  955.2 ^ u_lane3/pix_out_ready (ltm_lane)
   ...
                     -123.1  930.8   library setup time
                             -24.4   slack (VIOLATED)

The lane's arc now counts its own input path with its derates and the 77.6 ps edge at the pin. The top's
ECO sizes and swaps thresholds only, and the input buffer is already a BUFx12f in SLVT, so no round
repaired it. Read with the same views, r52's routed top had the same path at -14.9 ps; r52's views had
read it at +18.6 ps.

Sign-off (``runs/excerpts/r53_ltm_top_signoff.txt``) fails ``slack``: setup in the ``func`` mode at SS
is -21.1 ps at ``pix_out_ready[3]`` to ``u_lane3/pix_out_ready``, 2 of 16,681 endpoints (r52: +15.7 ps,
on r52's views). ``electrical`` passes 13 of 13, and so do hold (+7.9 ps at FF, +17.8 ps at SS),
``corners``, ``power``, ``macros``, ``clocks`` and the other checks that had ended when this record was
written (DRC, LVS, mutants and `levels` were still running).

Flat timing
===========

``scripts/flat_timing.sh`` in the ``func`` mode at SS and FF, on the flow's final netlists and SPEFs
(``build/flat/flowcopy``, run beside the top's sign-off; the make's own checks read the sign-off runs'
parasitics and end after it, and had not ended when this record was written):

.. list-table::
   :header-rows: 1

   * - Figure
     - r51
     - r52
     - r53 (flow's parasitics)
   * - setup at SS, WNS / TNS
     - -20.8 / -341.2 ps
     - -40.6 / -101.9 ps
     - -11.1 / -305.1 ps
   * - hold at SS / FF
     - 
     - +18.4 / +4.7 ps
     - +5.0 / +4.7 ps
   * - insertion at SS / FF
     - 
     - 640.6 / 391.0 ps
     - 644.7 / 393.6 ps
   * - skew at SS / FF
     - 
     - 281.9 / 161.3 ps
     - 285.7 / 162.3 ps

The path into ``u_grid/gain_wr_ready`` is gone from the worst list: the top's flow saw it and repaired
it. The worst flat path is now the one that the top's sign-off fails, ``pix_out_ready[3]`` into
``u_lane3/u_apply/pix_out_data[15]``, at -11.1 ps. Flat timing counts the port budget from the register
nearest the mean arrival of every level's registers, and the top's SDC from the top's own registers, 12
to 13 ps later, so the top's own timing reads that path about 10 ps worse than flat timing.

Flat insertion and skew are 1 to 4 ps worse than r52's, so they miss the bound that their r52 figures set.
The top's tree was built anew on the new views, with the same balancing to the views' insertion.

What is still open
==================

- The top's port path ``pix_out_ready[3]`` into ``u_lane3`` misses setup by 21.1 ps in sign-off and
  11.1 ps flat. The top's ECO neither buffers nor can it touch the lane's input path. A repeater
  before the lane pin, or a lane budget for ``pix_out_ready`` that leaves the top its input buffer and
  wire, are the candidates; neither is in 62415b6.
- Flat insertion and skew (above).
- The lane's IR drop, 0.564%, as in r52.
