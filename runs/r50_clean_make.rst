==========================================================================
r50: ``make signoff`` from a clean checkout after the sof window and reset mend
==========================================================================

r49 (``r49_clean_make.rst``) signed off the lane and the grid and left the top failing on slew. Its RTL
broke five rules of the interface at the top's ports, and two sign-off settings were weaker than the
requirements. This run builds every level again from the mended RTL and settings, so that one run gives
each level's verdict.

What changed
============

- Sof window (``rtl/lane/ltm_lane_input.sv``). A discard no longer arms a lane that has dropped a
  ``sof`` after an earlier discard and held none since, and a ``sof`` that reaches the head in the
  cycle of the discard is dropped instead of held. A lost stripe frame, or ``rst_n`` between two
  lanes' ``sof`` transfers, discarded every later frame before; now frame 2 starts on all lanes.
- Lane port reset (``ltm_lane.sv``, ``ltm_lane_input.sv``, ``ltm_lane_apply.sv``). ``pix_in_ready``
  and ``pix_out_valid`` also take the lane's pin reset, so no pixel moves on the fourth ``clk`` edge
  after ``rst_n`` falls, the edge on which the lane's logic is reset. Before, pixels moved on edges 3
  and 4.
- Long-line flag (``ltm_lane_input.sv``). The pixel at x = W-1 without ``eol`` raises the flag itself.
- Status crossing (``rtl/top/ltm_top_status.sv``, ``ltm_top_apb.sv``). ``rst_n`` no longer drops the
  status request or clears the gathered events, so the snapshot is stable while the ``pclk`` side
  loads it. The ``pclk`` side goes on acknowledging through a ``clk`` reset and takes the engine state
  only from the second snapshot after one.
- Shift SDC (``constraints/ltm_top.shift.sdc``). The scan ports of chains 5 to 7 are timed on
  ``pclk``, with hold, at SS and FF.
- IR analysis (``signoff/ltm_lane.toml``). Each line buffer gets 1.0 mW on top of its 3.0 mW of Liberty
  power. The other macros count their Liberty power, which is above the specified figure.

Each of the five RTL items has a check in the top testbench (``doc/testplan.rst``). Run on the RTL of
e4d4690 with the new testbench, each check fails:

.. list-table::
   :header-rows: 1

   * - Item
     - Run
     - Message on e4d4690's RTL
   * - lost stripe frame
     - ``sof_skew``
     - ``stripe 3 without frame 0: no complete output frame within 10000 cycles of the last frame sent``
   * - ``rst_n`` between two lanes' ``sof``
     - ``sof_skew``
     - ``rst_n between the sof transfers of two lanes: no complete output frame within 12000 cycles ...``
   * - ``sof`` with the discard
     - ``sof_skew``
     - ``lane 1 starts with R = 101 and 1 of 1 pixels not from frame 1 (R = 201)``
   * - lane port reset
     - every run
     - ``clk edge 4 after rst_n fell: lanes 1111 took and 1111 gave a pixel``
   * - long-line flag
     - ``stream``
     - ``FLAGS 00040 20 pclk cycles after lane 1 ended a line at x = W-1 without eol, long line not set``
   * - events through ``rst_n``
     - ``resets``
     - ``rst_n 0 cycles after a short line on lane 0: FLAGS 00000 20 pclk cycles after it, expected 00001``

At 5a23892, the first RTL mend, the last check still failed when ``rst_n`` fell 27 to 30 cycles after
the event (the bit came on the 21st ``pclk`` edge), because the ``pclk`` side did not acknowledge while
it saw the ``clk`` domain in reset. 75be702 mends that, and at 75be702 the whole top bench passes (16
items, ``signoff run signoff/ltm_top.toml -j 4 --only lock,design,bench``).

The run
=======

``make -j4 signoff PHYSICAL_THREADS=2 THREADS_ltm_lane=9 THREADS_ltm_grid=5 THREADS_ltm_top=13
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3 SIGNOFF_JOBS_ltm_top=10`` in a fresh clone with a new, empty build
folder and the lock folder beside it (``lock`` passes, 2 of 2 items). It began at 03:19 on 2b1f7fd. The
clone was moved on twice while the partitions were routed, each time before any stage that reads the
changed files:

- to 75be702 (testbench, model, documents and ``rtl/top/ltm_top_apb.sv``), after the top bench had shown
  the FLAGS miss above. Its make was stopped at 05:24, when the top's floorplan began, and started again.
  The lane's and the grid's stamps matched (their RTL and flow had not changed), so both were kept, and
  the top was synthesized again from the new RTL.
- to c823764 (sign-off power settings), after the grid's first sign-off ended in ERROR on ``power`` and
  ``ir``: ``power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero``.
  Sign-off takes no entry of zero, so only the line buffers' 1.0 mW is set. The grid's and the lane's
  sign-offs ran again in the restarted make.

Every result below therefore comes from the flow, constraints and RTL of c823764; 773eec2 after it
changes documents only.

Times: the grid to GDS and views at 04:33, the lane at 05:24 (three ECO rounds of 40, 25 and 22 minutes),
the top's floorplan from 05:25, global route at 05:55.

Lane and grid
=============

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup (ps)
     - Hold (ps)
   * - ``ltm_grid``
     - ECO rounds 1 and 2, before repair
     - -7.1, -15.9
     - +3.8, +3.5
   * - ``ltm_grid``
     - final stage
     - +0.1
     - +3.1
   * - ``ltm_lane``
     - ECO rounds 1 to 3, before repair
     - -2.7, +7.6, +21.6
     - -2.0, +3.7, +4.4
   * - ``ltm_lane``
     - final stage
     - +16.5
     - +4.0

The grid's RTL and flow are r49's, and every stage gave r49's figures. The lane's RTL changed, so its
flow took another course. Its ECO rounds left 4, 28 and 34 pins over the slew limit, where r49's left
none after the third round.

Sign-off (``runs/excerpts/r50_ltm_grid_signoff.txt``, ``r50_ltm_lane_signoff.txt``, figures in
``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, SS
     - Hold (worst corner)
     - IR drop
   * - ``ltm_grid`` (r49)
     - SIGNOFF PASS, 28 checks
     - +0.075 ps
     - +3.1 ps (FF)
     - 0.24%, Liberty power
   * - ``ltm_grid`` (r50)
     - SIGNOFF PASS, 28 checks
     - +0.075 ps
     - +3.1 ps (FF)
     - 0.24%, every RAM at 2.99 mW against 2.5 mW
   * - ``ltm_lane`` (r49)
     - SIGNOFF PASS, 28 checks
     - +27.8 ps
     - +5.9 ps (SS)
     - 0.46%, line buffers at 3.0 mW
   * - ``ltm_lane`` (r50)
     - **SIGNOFF FAIL**, 26 pass, ``electrical`` and ``ir`` fail
     - +17.8 ps
     - +4.0 ps (FF)
     - **0.567%**, line buffers at 4.0 mW

The lane fails two checks:

- ``electrical``: 3 pins over the 320 ps slew limit at SS and 31 at FF. At FF all 31 are ``SE`` pins of
  ``u_splat/entry`` registers, the worst 335.0 ps at ``u_splat/entry[590]``. They hang on ``net9899``, a
  scan enable branch of 79 loads driven by one BUFx24 (``wire9905``). At SS the three are inputs of
  hold buffers in ``u_prefilter`` (``hold2622/A`` 330.4 ps, ``hold2543/A`` 324.9 ps). The ECO's slew
  repair did not split the 79-load branch in its third round, which changed 11 cells, and nothing
  limits fanout (neither Liberty nor the SDC).
- ``ir``: VDD drops 0.567% (3.97 mV) against 0.5%, the worst at
  ``u_splat/u_accumulator/clkram_51164`` (114.264, 66.96), with each line buffer at the specified 4.0
  mW. r49's 0.46% had counted each at 3.0 mW. The lane's power rose from 30.2 to 34.4 mW, and its
  straps, sized for the workload's power (``doc/plan.rst``, Power grid sizing), were not changed.

The lane's other checks pass, among them setup and hold at every corner in both modes, port skew (30.2
ps), clock slew (48.3 ps at TT), DRC, LVS, the bench, gate-level simulation and mutants. The mutants
check lists four survivors: 0 (``ltm_lane_curve.sv:26``, ``curve_write`` stuck at 1), 102
(``ltm_lane_input.sv:354``, the reset state CLEAR turned into IDLE), 106 (``ltm_lane_vertex.sv:103``,
``starting`` reset inverted) and 107 (``ltm_lane_prefilter.sv:298``, ``~rst_n`` stuck at 1). No test
was added for them in this run.

Top
===

The top's flow, with 13 threads, from its floorplan at 05:25 on the partitions' final views of this run:
``5_cts`` -7.6 / +2.9 ps, ``6_grt`` -23.0 / +8.5 ps (r49: -21.3 / +2.4 and -14.1 / +6.5 ps), with no
global-route overflow; detailed route ended at 06:24. ECO round 1 began at -17.8 / -3.3 ps, gave no
clock driver a larger drive, changed 821 cells and routed 1,317 nets again, and ended at about 07:43 at a
utilization of 64.1%. The machine was replaced during round 2, which ended the run and its build folder,
so r50 gives the top no verdict and no flat figures.

Lane ECO on a copy
==================

On a copy of the lane's r50 database after its third ECO round, with 4 threads, a fourth round of
``flow/lib/eco.tcl`` (``ECO_ROUND=4``) left 3 pins over the slew limit, against the 34 that the third
round had left; a fifth began at +17.9 / +4.0 ps and had not ended when the machine was replaced. The
flow was not changed on it: two more lane rounds take about an hour on the path to the top.

CI
==

``bash .ci/run`` on a fresh clone of 773eec2, with an empty HOME and ``CI_CORES=4``, beside the top's flow:
17 passed, 0 failed, in 3,083 s.
