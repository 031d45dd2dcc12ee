=================================================================================
r55: make signoff from an empty build, ended at 509183f
=================================================================================

r55 is the run of record of the layout of ce69fb4: the lane's budgets of 496 ps on ``pix_out_ready``
and 436 ps on ``pix_in_*``, the lane's RAM clock buffers under the VDD straps, ECO rounds on
capacitance misses and the top's clock tree for its latest own registers. It is one ``make -j4
signoff`` in a fresh clone with an empty ``build/``, the lock compared, in two parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Commit
     - What ran
   * - 1, Dec 31 16:38 to about 00:30
     - 88c65cf
     - synthesis, the flow of every level to its final database, GDS and views, the hand-off, the
       partitions' sign-offs (both PASS) and the top's sign-off up to ``slack`` (every check PASS), when
       the session ended and stopped the make (exit 143)
   * - 2, Jan 1 01:42 to 04:27 (164 min 43 s)
     - 509183f
     - the same command in the same build, with more sign-off jobs (9, 5 and 12). Synthesis was kept by
       its content hash and every layout stage was up to date, so no layout was rebuilt. It wrote the
       hand-off views again, ran every level's sign-off in full, the own checks and the summary, and
       exited 0

::

    make -j4 signoff PHYSICAL_THREADS=2 THREADS_ltm_lane=9 THREADS_ltm_grid=5 THREADS_ltm_top=13 \
      SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3 SIGNOFF_JOBS_ltm_lane=9 SIGNOFF_JOBS_ltm_grid=5 \
      SIGNOFF_JOBS_ltm_top=12

509183f differs from 88c65cf in ``scripts/flat_summary.py`` and ``signoff/pending`` (the flat check's
rows are keyed ``flat.CHECK.ITEM``), its test and documents. No file that a layout stage reads
changed. Every verdict and figure below is part 2's.

Flow of part 1
==============

.. list-table::
   :header-rows: 1

   * - Level
     - Flow
   * - ``ltm_grid``
     - final stage 18:22, setup +0.1 ps
   * - ``ltm_lane``
     - placement +0.6 ps, global route -0.1 ps; ECO round 1 began at -14.8 ps (TNS -189.8 ps) and left 3
       slew pins, round 2 began at -5.5 ps and left none, rounds 3 to 5 ended at once; final stage
       +8.2 ps setup, +3.2 ps hold
   * - ``ltm_top``
     - floorplan 19:11, placement 19:28 (-20.4 ps), clock tree 19:47, global route 19:56 (-58.0 ps),
       detailed route 20:43; ECO round 1 began at +0.7 ps setup and -4.3 ps hold and left 9 slew pins
       and -41.4 ps hold (82 minutes), round 2 began at +11.3 ps and left 10 slew pins and -0.7 ps hold,
       round 3 began at +21.2 ps and left no slew or capacitance pin and +5.8 ps hold, round 4 ended at
       once; final stage 00:03, +13.6 ps setup and +5.8 ps hold on the flow's parasitics

Sign-off
========

Every level ends **SIGNOFF PASS** (``runs/excerpts/r55_ltm_*_signoff.txt``)::

    SIGNOFF PASS ltm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ltm_grid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ltm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ltm_lane``
     - ``ltm_grid``
     - ``ltm_top``
   * - setup at SS
     - +8.2 ps
     - +0.075 ps
     - +13.6 ps (``u_clk_reset/stage2`` to ``u_grid/gain_wr_ready``)
   * - hold at FF
     - +3.2 ps
     - +3.1 ps
     - +5.8 ps
   * - worst slew pin
     - 300.0 ps at SS
     - 303.1 ps at FF
     - 313.5 ps at SS (``u_grid/acc0_bin[4]``)
   * - port skew at SS
     - 30.6 ps (35.9 ps at FF)
     - 17.0 ps
     - 12.1 ps ``clk``, 75.3 ps ``pclk``
   * - static IR drop
     - 0.256% VDD, 0.205% VSS
     - 0.242% VDD, 0.230% VSS
     - 1.918% VDD, 1.927% VSS
   * - power at TT, workload
     - 34.38 mW
     - 30.52 mW
     - 195.72 mW
   * - DRC windows run
     - 55 of 275
     - 37 of 184
     - 411 of 2,052
   * - sign-off time
     - 1,584 s
     - 1,533 s
     - 6,381 s

The port path from ``pix_out_ready[3]`` into ``u_lane3``, which failed the top's ``slack`` by 21.1 ps
at SS in r53, is no longer among the worst at SS and is the worst setup path at FF (+209.5 ps). In part
1 the top's sign-off had passed the same checks up to ``slack`` with the same figures.

Own checks
==========

``runs/excerpts/r55_own_checks.txt`` holds their lines, the summary and the exit status:

- Refill latency, four-state reset in three release orders and scan shift through every chain of every
  level: PASS.
- Flat timing on the sign-off parasitics: setup +8.2 ps at SS, hold +8.4 ps at SS and +3.2 ps at FF in
  both modes, insertion 586.5 ps at SS and 368.3 ps at FF, all PASS; skew 224.3 ps at SS and 138.1 ps
  at FF, OPEN as the listed misses ``flat.insertion.SS_skew`` and ``FF_skew``
  (``runs/excerpts/r55_flat_insertion.txt`` gives the groups of sinks).
- Hold buffers 7.13%, 2.59% and 4.36% of the lane's, grid's and top's cell area (6.31% of the block),
  SLVT 0.48%, 1.41% and 2.09% of cells: PASS.
- Floorplan check of every level: PASS.

::

    ltm_lane: SIGNOFF PASS ltm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    ltm_grid: SIGNOFF PASS ltm_grid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    ltm_top: SIGNOFF PASS ltm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    layouts, views and hand-off: PASS
    own simulation checks: PASS
    own physical checks: OWN PHYSICAL CHECKS OPEN

``make signoff`` exited 0. The flat check on the flow's parasitics in part 1
(``runs/excerpts/r55_flat_flowcopy.txt``) had given the same figures.

Hand-off check
==============

``make handoff-check`` ran after part 2 in the same build (18 min at 3 jobs) and ended with 78 passed
and 5 failed (``runs/excerpts/r55_handoff_check.txt``). The five are the block model's minimum
clock-to-output at the pixel outputs (22.5 ps optimistic at SS, 13.0 ps at FF) and the ``clk`` scan
outputs (27.1 and 11.2 ps), and its setup requirement at the ``clk`` scan inputs (5.4 ps at SS). Every
other model figure is within 2.8 ps of flat timing or pessimistic. Each handed-over SDC gives the same
worst setup and hold at SS in OpenSTA as the project SDC, the top's ``shift`` hold -45.57 ps with
both, since OpenSTA passes no clock through the clock gates with ``scan_en`` held at the port.

The grid partition's testbench, run at 509183f beside part 2 (``scripts/partition_benches.sh grid``),
passed its three runs, with grid updates of 17,000 to 17,048 cycles.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - r53 (62415b6)
     - r55
   * - top ``slack`` in sign-off, SS
     - -21.1 ps, FAIL
     - +13.6 ps
   * - lane IR drop, VDD
     - 0.564%, FAIL
     - 0.256%
   * - verdicts, lane / grid / top
     - FAIL / PASS / FAIL
     - PASS / PASS / PASS
   * - flat setup at SS
     - -11.1 ps (flow's parasitics)
     - +8.2 ps
   * - flat hold, SS / FF
     - +5.0 / +4.7 ps
     - +8.4 / +3.2 ps
   * - flat insertion and skew at SS
     - 644.7 ps, 285.7 ps
     - 586.5 ps, 224.3 ps
   * - flat skew at FF
     - 162.3 ps
     - 138.1 ps
   * - hand-off check
     - not run (r47: 15 failed)
     - 78 passed, 5 failed

Not done or open
================

- The block is not signed off: the flat skew misses 100 ps at SS and FF.
- DRC ran on a sample of windows at every level, as the notes above give; the rest were not checked.
- The run was not one uninterrupted make: part 1 was stopped at the session's end. Part 2 rebuilt no
  layout, so its verdicts are those of part 1's databases.
