=====================
Albizia-LTM test plan
=====================

We verify the engine at the ports of ``ltm_top``. The top testbench (``tb/``) drives
all four stripes and the APB slave, and compares each output pixel and flag of
the four lanes with its own scoreboard, which is written from the specification. The
scoreboard is in turn checked against the reference model. For each run
``tests/gen_expected.py`` writes the model's checksums of each output frame and of
the gain grid after each update to ``tests/cases/NAME.hex``, and the testbench fails
when its scoreboard disagrees with them. The partitions are tested where they stand
in the top.

Stimulus is a fixed function of frame, lane, x, y and a seed through xorshift32,
with flat areas, ramps, isolated highlights and the extremes 0 and 4,095 mixed in.
Stalls and gaps come from a separate random stream, so they never change the image.
Short frames keep the runs fast. They use ``WIDTH = 4 CELL_W + 16`` with
``CELL_W >= 16 B``, and the workload run uses the full 1,936-pixel line.

Testbench runs
==============

Each run is selected with ``+test=NAME``. All runs together must finish in 40 s.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - What it does and checks
     - Review cases
   * - ``workload``
     - Full 1,936-pixel lines on all four lanes without stalls over three frames, so
       that an update and the next frame's slicing are checked. Prints
       ``FIGURE throughput_gpix_s`` (at least 4.25), ``FIGURE latency_cycles`` (at
       most 1,960) and ``FIGURE latency_spread_cycles`` (0), and gives the activity
       for power.
     -
   * - ``stalls``
     - Output backpressure and input gaps on all lanes. Output data and flags must
       stay stable while ``pix_out_valid`` is high and ``pix_out_ready`` low, and the
       image must not change.
     -
   * - ``evict_burst``
     - The two-region burst and the line-wrap burst on all lanes at the narrowest
       cell, over two frames. The counts are checked exactly through the next
       frame's gains.
     - finding 1
   * - ``blur``
     - An isolated highlight vertex, the top and bottom bins and a full flat cell.
       The gain grid is compared exactly after the update.
     - finding 2
   * - ``stream``
     - Short and long lines and frames and a ``sof`` in mid-line, on one lane and
       on all. Checks the output geometry and the FLAGS bits.
     - finding 3
   * - ``resets``
     - Each reset alone in mid-traffic, both together, both release orders with long
       gaps, each reset at its minimum length, ``rst_n`` in mid-frame with valid
       held high, and a transfer offered in the first cycle after each reset ends.
       Gains after a reset in mid-frame are checked through the next frame.
     - findings 3, 4 and 5, second review 1 and 2
   * - ``commit``
     - A commit during a frame, in blanking and while idle, each taking effect at its
       defined point. A write while a commit is pending is refused, reads still
       work, and STATUS bit 0 follows the commit. ``presetn`` is asserted in each
       ``pclk`` cycle of a commit, and each active register must then be all old
       or all new.
     - finding 8, second review 3 and 6
   * - ``geometry``
     - Each illegal combination of the commit check refused with ``apb_pslverr``
       and nothing changed, the legal extremes accepted, and the other error
       responses (unmapped address, write to ID or STATUS).
     - finding 9, second review 5
   * - ``sof_skew``
     - ``sof`` skews inside the window start the frame. A larger skew discards the
       frame on all lanes, sets FLAGS bit 16, and all lanes restart on the same
       frame.
     - second review 2

Throughout each run the testbench also checks that no port accepts a transfer while
its domain is in reset, and a watchdog ends a run that hangs.

Scripts
=======

.. list-table::
   :header-rows: 1
   :widths: 40 42 18

   * - Command
     - What it checks
     - State
   * - ``python3 -m pytest tests/test_model.py``
     - each step of the reference model against hand-computed cases, including
       the blur cases of finding 2 and the zero-count rule
     - exists
   * - ``python3 model/fifo_bound.py``
     - peak eviction FIFO occupancy for 12, 16 and 20 bins against 2 B (finding 1,
       second review 5)
     - exists
   * - ``python3 tests/gen_expected.py``
     - regenerates the expected checksums of all runs from the model
     - exists
   * - refill latency simulation
     - all refills of a frame, from request to data at the lane, at most 6 cycles
       (finding 7)
     - planned
   * - insertion and skew on flat timing
     - latest and earliest sink of both levels at SS and FF, against 595 ps and the
       51 ps nominal window (finding 10, second review 4)
     - planned
   * - flat timing
     - setup and hold in ``func`` and ``shift`` at SS and FF across all levels, on
       final netlists and parasitics (findings 10 and 12)
     - planned
   * - hold-buffer area
     - hold buffers under 10% of standard-cell area (finding 12)
     - planned
   * - scan shift simulation
     - a pattern shifted through each chain of the scan netlist (finding 5)
     - planned
   * - four-state reset simulation (Icarus)
     - no control output unknown after reset (finding 5)
     - planned
   * - floorplan and scan check
     - utilization, keep-outs, pin sides, macro orientation, chains and routing
       layers (finding 6)
     - planned
   * - SLVT share, utilization and channels
     - SLVT at most 25% of cells, 52% utilization, channels at most 12 um
     - planned

Each testbench run and script is shown to fail once on a bad input before it is
trusted, and the way it was shown is recorded with its run.

Sign-off checks
===============

``signoff run`` judges each level against its locked limits. It runs the testbench
on the RTL and on the netlists from random and all-ones starts (which fill the
macros with random contents), coverage of 90% of lines and branches, mutants,
equivalence, clock-domain crossings, timing in both modes at SS and FF, and the
layout checks. The testbench runs above are its input and the project adds no check
of its own to it. The scripts cover the targets that it does not measure.

What is not covered
===================

* The refill latency is seen at the ports only through its effect on the image,
  until the refill script exists. The FIFO level is checked by the overflow
  assertion in the lane, which all runs evaluate.
* The sof window is tested at skews clear of its edge, not at exactly 2,047 and
  2,048 cycles.
* Full 4,320-line frames are not simulated. The bench runs short frames with the
  real line width, and the eviction and blur cases at the smallest legal cells.

Mutant survivors
================

The mutant runs of every level pass their bars. These survivors of the last runs still need a test that
catches them:

- ``ltm_grid_filter``: the capture of FILTER_K inverted. Every run keeps FILTER_K for several updates.
- ``ltm_grid_blur``: bit 16 of a partial count stuck at 0. No run fills a vertex with 65,536 or more
  pixels, so a run with the largest legal cell is needed.
- ``ltm_grid_ingress``: the reset value of the ready register inverted (lanes 0 and 2).
- ``ltm_grid_divide``: bit 0 of a constant inverted in the remainder step.
- ``ltm_grid_accumulate``: the forwarding valid inverted, seen only from the top's bench.
- ``ltm_lane_input``: the reset state code, the frame-start case of the padding state and the
  accept condition of the run state.
- ``ltm_lane_vertex``: the reset value of the start flag and the waiting flag inverted.
- ``ltm_lane_prefilter``: the step input of the fresh flag stuck at 1.
- ``ltm_top_refill_arbiter``: a bit of the word-in-bank difference stuck at 0.
- ``ltm_top_gated_reg``: one bit of one global curve point stuck at 0, which a readback of random curve
  values would catch.
- ``ltm_top_refill``: the reset value of the grid write-full flag inverted.
