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
in the top, and each also has a short testbench of its own for what the top's ports
cannot show (see "Partition testbenches").

Stimulus is a fixed function of frame, lane, x, y and a seed through xorshift32,
with flat areas, ramps, isolated highlights and the extremes 0 and 4,095 mixed in.
Stalls and gaps come from a separate random stream, so they never change the image.
Short frames keep the runs fast. They use ``WIDTH = 4 CELL_W + 16`` with
``CELL_W >= 16 B``, and the workload run uses the full 1,936-pixel line.

Testbench runs
==============

Each run is selected with ``+test=NAME``. All runs together must finish in 40 s.
They do not at present. In the top's sign-off of r55 (``-j 12``) the twelve runs took
56 s in all. In ``signoff run signoff/ltm_top.toml --only lock,design,bench`` at
721b7ee on two cores, at a load average of about 12, they took 54 s and 699 us of
simulated time. The longest were ``commit`` (14.8 s, 192 us),
``resets`` (6.0 s, 76 us), ``stream`` (5.2 s, 72 us) and ``sof_skew`` (4.1 s, 60 us).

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
       on all. The last planned frame is also cut on lane 3 in its second line, and a
       fourth frame completes it, so that every lane pads a frame once and then
       starts a clean one. Checks the output geometry and the FLAGS bits. After
       ``rst_n`` and a commit, one more frame ends a line at x = W-1 without
       ``eol`` on three lanes: line 0 of lane 1 and the last line of lane 3 with the
       next ``sof`` at once, and line 1 of lane 2 with 16 excess pixels after a
       200-cycle gap. Each long-line bit must be in FLAGS at the 20th ``pclk`` edge
       after that pixel, and FLAGS must read 0x02260 after the frame.
     - finding 3
   * - ``resets``
     - Each reset alone in mid-traffic, both together, both release orders with long
       gaps, each reset at its minimum length, ``rst_n`` in mid-frame with valid
       held high, and a transfer offered in the first cycle after each reset ends.
       Gains after a reset in mid-frame are checked through the next frame. At the
       mid-frame ``rst_n`` every lane must take and give a pixel on the first two
       ``clk`` edges. The run ends with 16 trials at the default geometry, in each of
       which one lane's line 0 ends with ``eol`` at x = 10 and ``rst_n`` falls 0 to
       120 cycles later. That short-line bit must be in FLAGS at the 20th ``pclk``
       edge after the ``eol`` transfer and again after the start-up, and STATUS
       bit 2 must be 0 from 20 ``pclk`` cycles after ``rst_n`` falls until the
       start-up has ended and 1 20 ``pclk`` cycles after it.
     - findings 3, 4 and 5, second review 1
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
       frame. Three cases follow, in which the discarded frames are cut to their
       first 8 pixels:

       * At HEIGHT 2 stripe 3 lacks frame 0, and the ``sof`` of each frame is
         offered to all lanes in one cycle. Frame 2 must start on all lanes after
         two discards, with FLAGS bit 16 alone.
       * At HEIGHT 4 ``rst_n`` is held from 100 cycles after the ``sof`` transfer
         of lane 0, while lanes 1 to 3 offer theirs, and the streams go on. Lane 0
         is still dropping frame 1 at the second discard, and frame 2 must start on
         all lanes.
       * At HEIGHT 2 lane s takes its ``sof`` 2,048 + 3 j + s cycles after lane 0
         in trial j = 0 to 2, so that one lane's ``sof`` meets the discard. Every
         lane's output must start in the same cycle with frame 1.
     - second review 2
   * - ``registers``
     - Every register read at its reset value after both resets, written with random
       data and read back through its width, read at its reset value again after
       ``presetn`` alone, and written with the complement of the random data, so
       that every stored bit holds both values. A flat frame (lane s at luma
       960 + 1024 s) then runs with a random global curve at BLEND 0, and its update
       with FILTER_K 256 turns the gains of every vertex column that sees lane s
       alone into point 15 + 16 s of a random local curve, which no mean of a mixed
       frame reaches. A mixed frame at BLEND 128 then shows both curves.
     -
   * - ``counts``
     - Flat dark stripes in the lowest bin at CELL_H 16, so that the blurred counts
       pass 2^16. From line 1 on, lane s runs 3.5 CELL_W s cycles behind lane 0,
       so that neighbouring lanes evict the same word of a shared vertex column
       back to back. In frame 0 the last line is cut by the next ``sof`` on lane 2
       and is 23 pixels too long on lane 3, which FLAGS must show as a short line
       and a long line and nothing else. The lower half
       of frame 1 is bright and slices bins that frame 0 left empty, through a
       local curve that changes by 128 per step of the mean.
     - finding 2
   * - ``banks``
     - Mixed frames of 784 x 4 on all lanes over two frames, with a steep local
       curve, BLEND 256 and FILTER_K 160, so that the update blends the old gains
       that it reads from the banks into the new ones. A column that starts in bank
       6 or 7 wraps into the next address of banks 0 and 1. Each hand-written
       mutant of the arbiter's word-in-bank difference that changes a bank access,
       in a lane refill, a grid read or a grid write, changes pixels of frame 1.
     -

Throughout each run the testbench also checks that no port accepts a transfer while
its domain is in reset, and that no lane takes or gives a pixel from the fourth
``clk`` edge after ``rst_n`` falls until ``pix_in_ready`` rises again after the
release. A watchdog ends a run that hangs. Without output stalls it also checks that ``pix_in_ready`` is low from the second cycle after the input
transfer that completes a frame's last line until the frame's last output pixel,
while the lane generates its flush line and the update runs. The first cycle is
exempt because the registered ready may still let the skid buffer take one more
pixel. A frame whose last line was padded is not checked, because the skid buffer
also takes pixels during the padding.

Partition testbenches
=====================

Each hardened partition also has a testbench of its own, ``tb/ltm_lane_tb.sv`` and
``tb/ltm_grid_tb.sv``, for behaviour that the top hides: a port rule that the top's
other blocks never exercise, or a partition input that the top holds constant. Both
take their expected results from the engine of the top scoreboard
(``tb/ltm_tb_scoreboard.sv``), which every top run checks against the model's
checksums. Both check that no port accepts or offers a transfer from the third clock
edge of a reset (the partitions register their reset pin) and that every valid and
its data hold until ready. Each run ends with ``BENCH PASS``, or with ``BENCH FAIL``
and a non-zero exit.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What it does and checks
   * - ``ltm_lane_tb`` ``+test=frames +lane=1``, and ``+lane=0 +seed=5``
     - Starts the lane once ``sts_idle`` rises, three 784 x 6 frames with random
       gains in the grid that the refill responder serves (5 or 6 cycles, in
       order), new global curves and BLEND between frames, and input gaps and
       output stalls in the second frame, whose third line is short. Every output
       pixel and flag is compared with the engine, the evictions of each frame are
       summed per vertex and compared with the splat's counts and sums, and the
       status pulses with the stream's events. The curve bus carries random
       addresses and data in every cycle without a write. ``sts_idle`` must not rise
       within 128 cycles of the reset, because the 128 accumulator words are
       cleared one per cycle through one write port.
   * - ``ltm_lane_tb`` ``+test=drain +lane=3 +seed=2``
     - Cells of 200 x 2 pixels, a long line, ``acc_ready`` at the partition's
       slowest legal rate (one eviction in 8 cycles), a reset in mid-frame and a
       frame after it with stalls.
   * - ``ltm_grid_tb`` ``+test=traffic``, and ``+seed=3``
     - Evictions offered on all four ports through the reset and in its first
       cycle, then two updates of random evictions from each lane's own columns,
       with updates of one word of the shared columns 4, 8 and 12 from two lanes,
       one vertex of 250,000 pixels, and a random and then a ramp local curve
       loaded between bus cycles without a write. The old gains come back 1 to 8
       cycles after each read, and both gain ports see random ready. Each new gain
       column is compared with the engine's update of the old banks, every vertex
       must be read and written once per update, and an idle partition must take
       an eviction from a lane in any 8 cycles. ``cfg_filter_k`` changes while
       each update runs, and the update must use the value present with
       ``cfg_update``.
   * - ``ltm_grid_tb`` ``+test=resets +seed=2``
     - A reset in mid-traffic, after which only the evictions taken after it
       count, and a reset in mid-update, after which the banks stay part written and
       the next update starts from them.

In every lane run ``pix_in_ready`` must also stay low while the lane may not hunt:
from the reset until the eighth first-cell refill request after ``cfg_start``, from
the second cycle after a frame's last input pixel, and while ``sts_swept`` is high.
The first cycle after the last pixel is exempt because the ready flop may still be
high. A frame with output stalls is checked only from ``sts_swept``, because its
skid buffer may still take pixels after the frame.

The rule that the grid partition captures FILTER_K with ``cfg_update`` stands in its
RTL and not yet in the interface description. At the top FILTER_K cannot change
during an update, because a commit is copied only before ``cfg_update`` or after the
update has ended.

``scripts/partition_benches.sh`` builds both testbenches in Verilator without C++
optimization and makes the runs above. It prints one line per run and a last line
that starts with ``PASS`` or ``FAIL``, and it exits non-zero on a failed build, on a
run that fails, exits non-zero, runs past 120 s or prints no ``BENCH PASS``, and on a
missing tool. ``--rtl DIR`` builds from another copy of the RTL, and ``lane`` or
``grid`` selects one testbench. With ``--jobs 3`` the whole script takes about 32 s,
each build about 12 s and each run about a second. Loops stay rolled in the build,
because the grid testbench's C++ took over a minute to compile with them unrolled.
CI runs it at the end of the flow's track. The testbenches are
not in the sign-off configurations, so the ``signoff`` bench and mutant checks do not
run them.

The script was seen to fail on each mutant that "Mutant survivors" lists as caught
by a partition testbench, on a ``PATH`` without Verilator (``FAIL
partition_benches: missing tool: verilator``), on an RTL folder that does not exist,
and on the older Verilator 5.032 in ``/usr/bin``, which cannot parse the
scoreboard. Verilator's ``$finish`` returns to its caller, so ``finish_run``
returns after ``$finish``; without that a passing run would go on to print
``BENCH FAIL (0 errors)`` and reach the ``$fatal`` after it.

Scripts
=======

.. list-table::
   :header-rows: 1
   :widths: 40 42 18

   * - Command
     - What it checks
     - State
   * - ``scripts/partition_benches.sh``
     - the lane and grid partition testbenches (see "Partition testbenches")
     - exists
   * - ``python3 scripts/formal/prove_mutants.py``
     - the equivalence proofs of mutant survivors and their checks on mutants
       that are not equivalent (see "Equivalence proofs"), in CI
     - exists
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

Coverage
========

``python3 scripts/coverage.py`` measures line and branch coverage of ``rtl/`` over
all runs of the top testbench. It builds the bench once with Verilator's
``--coverage-line``, with coverage off in ``tb/`` and ``sim/``, runs every plusargs
set of ``designs/ltm_top.json`` four at a time, merges the data with
``verilator_coverage`` and counts the points in ``rtl/``. Verilator puts a line
point on each block of statements and a branch point on each arm of an ``if``, of
a ``case`` and of a ``?:``. The instances of a module count as one, so a point is
reached when any instance reaches it. The script prints a table per file and the
totals, writes ``build/coverage/summary.txt`` with every point not reached and
annotated sources to ``build/coverage/annotated/``. It exits with 1 when either
figure is below 90%, and also when a tool is missing, a run fails or leaves no
data, a line of the data cannot be read or an exclusion matches nothing.
``--reuse`` counts the data of the last runs again without building, and ``--jobs``
sets the cores (4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Points
     - Reached
     - Bar
   * - lines
     - 318
     - 316 (99.4%)
     - 90%
   * - branches
     - 524
     - 518 (98.9%)
     - 90%

These figures come from the twelve runs listed above. Adding ``banks`` left them
unchanged. The build takes about 3
minutes on 4 cores of a loaded machine and the runs 10 to 15 s, so coverage adds
about 3.5 minutes to CI.

Exclusions stand in the script, each with its reason, and these are the only ones:

* ``ltm_lane_compress.sv``, the constant functions ``rows_after`` and
  ``layer_count`` and their loops (4 line points). They size the adder layers at
  elaboration and never run in simulation.

Points not reached:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Reason
   * - ``test_mode`` arm of the reset bypass in ``ltm_reset_sync.sv`` line 18,
       ``ltm_lane.sv`` line 80, ``ltm_grid.sv`` line 79 and ``ltm_top_apb.sv``
       line 56
     - The bench holds ``test_mode`` at 0, as the ``func`` mode does. Only the scan
       shift simulation on the netlists sets it.
   * - ``default`` arms of the state machines in ``ltm_grid_control.sv`` line 93
       and ``ltm_grid_filter.sv`` line 92
     - Every state code in use has its own arm.
   * - ``ltm_grid_filter.sv`` line 81, an old gain column ready while the
       collector still holds the previous one
     - No run reaches it. We have not shown whether any input can.
   * - ``ltm_top_sequencer.sv`` line 145, the drain step with a gain write still
       pending
     - No run reaches it. We have not shown whether any input can.

The script was seen to fail on each kind of bad input:

* ``--bar 100``: ``COVERAGE FAIL: line 99.37%, branch 98.85%, bar 100.0%``, exit 1
* one run's ``.dat`` moved away, ``--reuse``: ``COVERAGE ERROR: no coverage data
  from run test=blur``, exit 1
* a line of garbage appended to a ``.dat``: ``COVERAGE ERROR: ... merged.dat:909:
  unparsed field 'garbage'``, exit 1
* ``BENCH FAIL`` written into a run's log, ``--reuse``: ``COVERAGE ERROR: run
  test=blur: bench reported a failure``, exit 1
* ``PATH`` without Verilator: ``COVERAGE ERROR: missing tool: verilator``, exit 1
* an exclusion whose text is in no source line: ``COVERAGE ERROR: exclusions that
  match no point``, exit 1
* the first coverage build, before the bench fix below: every run failed, and the
  script stopped with exit 1 and named each run.

The APB tasks drive the slave's inputs on the falling ``pclk`` edge and take its
outputs as they stood on the falling edge before the completing rising edge. Driven
and read right after the rising edge, on which the slave's flops also sample and
update, they race: with coverage compiled into ``ltm_top_apb`` Verilator orders the
slave's flops first and every read returns 0.

What is not covered
===================

* The refill latency is seen at the ports only through its effect on the image,
  until the refill script exists. The FIFO level is checked by the overflow
  assertion in the lane, which all runs evaluate.
* The sof window is tested at skews of about 1,500 and 3,000 cycles and of exactly
  2,049 to 2,057 cycles, not at exactly 2,047 and 2,048 cycles.
* Full 4,320-line frames are not simulated. The bench runs short frames with the
  real line width, and the eviction and blur cases at the smallest legal cells.

Mutant survivors
================

The mutant runs of every level pass their bars. The survivors below were listed
after the last runs of every level, and the ``registers`` and ``counts`` runs were
written for them. We then reran the grid partition's mutants with both runs added
to the partition's runs, through a configuration under ``build/`` that differs from
``signoff/ltm_grid.toml`` only in that list. The lane's and the top's mutants were
not rerun. We also built a copy of the RTL under ``build/`` with each listed
survivor written in by hand behind a plusarg, as far as its text identifies it, and
ran all eleven runs on it. With no mutant switched on, all eleven pass.

.. list-table::
   :header-rows: 1

   * - ``ltm_grid`` mutants
     - All (bar 85%)
     - Control (bar 70%)
   * - before, nine runs
     - 26 of 30, 4 survivors
     - 19 of 20 (1 proved equivalent), 1 survivor
   * - with ``registers`` and ``counts``
     - 28 of 30, 2 survivors
     - 19 of 20 (1 proved equivalent), 1 survivor

For the partition testbenches we wrote each survivor that lies in a partition's
module into a copy of the RTL of its own, outside the repository, as far as the
text in ``build/signoff/NAME/mutants/mutants.csv`` identifies it, and ran
``scripts/partition_benches.sh --rtl COPY lane`` (or ``grid``) on it. A mutant of one
grid port was written into that port alone. Some were also run through the eleven
top runs. On the unchanged RTL every run passes. The ``signoff`` mutant check does
not run the partition testbenches, so these results stand only here.

The rows of ``ltm_lane_input`` (``frame_go``), ``ltm_lane_vertex``,
``ltm_lane_prefilter`` and ``ltm_top_refill_arbiter`` were taken up again later. We
wrote each of the lane's mutants into a copy of the RTL and ran
``scripts/partition_benches.sh --rtl COPY lane`` on it once more, and each still
passes all three runs. Where we take a mutant to be equivalent we tried to prove it
(see "Equivalence proofs"). For the arbiter we wrote the ``banks`` run (see
"Word-in-bank difference").

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Module
     - Survivor
     - Now
   * - ``ltm_grid_blur``
     - bit 16 of the partial count stuck at 0
     - Caught by ``counts`` in the mutant run and by hand. Its blurred counts reach
       73,728.
   * - ``ltm_grid_divide``
     - bit 0 of the remainder forced to 1 after the step that finds quotient bit 3
     - Caught by ``counts`` in the mutant run and by hand. The zero-count means of
       the bins that frame 1's bright half slices (2,234 to 3,350) are even, and the
       mutant makes them odd.
   * - ``ltm_grid_accumulate``
     - the forwarding valid inverted
     - Not drawn in the rerun. By hand, ``counts`` alone catches it.
   * - ``ltm_top_gated_reg``
     - one bit of one global curve point stuck at 0
     - By hand (point 5, bit 3, in the APB copy and in the active copy),
       ``registers`` and ``commit`` catch it. The readback of ``registers`` holds
       every bit of every curve entry at 0 and at 1.
   * - ``ltm_grid_curve``
     - bit 9 of local curve point 15 stuck at 0 (top's run)
     - Caught by hand. Of the top runs only ``registers`` catches it (pixel
       ``989ffffff`` for ``991ffffff``). ``ltm_grid_tb`` ``+test=traffic`` and
       ``+test=resets`` catch it, ``+test=traffic +seed=3`` does not.
   * - ``ltm_grid_filter``
     - the capture of FILTER_K inverted
     - Caught by all three ``ltm_grid_tb`` runs (``update 0 vertex (0, 0) bin 0:
       gain 17574, expected 22253``). The top cannot show it, because the active
       FILTER_K changes only at a copy and no copy falls inside a grid update.
   * - ``ltm_grid_ingress``
     - the reset value of the port's ready flop inverted (lanes 0 and 2)
     - Caught for each lane by all three ``ltm_grid_tb`` runs (``acc ready 0100
       while the partition is in reset``). At the top the lanes leave reset on the
       same cycle and offer no eviction before, so only a partition testbench can
       show it.
   * - ``ltm_lane_curve``
     - the write of global curve point 44 stuck at 1 (lane's run)
     - Caught by all three ``ltm_lane_tb`` runs (pixel ``ffffff186`` for
       ``ffffff182``), whose curve bus carries addresses and data without a write.
   * - ``ltm_lane_input``
     - the reset state code
     - Taken as a reset into the idle state. Caught by all three ``ltm_lane_tb``
       runs (``sts_idle 3 cycles after the reset, before the accumulator clear``).
       At the top the lane's clear ends before the grid partition's clear, which
       the sequencer waits for anyway.
   * - ``ltm_lane_input``
     - ``state_next == RUN`` stuck at 1 in the accept condition (lane 3 in the
       top's run)
     - Written into every lane. Caught by all three ``ltm_lane_tb`` runs
       (``pix_in_ready`` high while the lane clears its accumulator) and by ten of
       the eleven top runs, which see ``pix_in_ready`` high during the flush line.
   * - ``ltm_lane_input``
     - the ``frame_go`` condition of the held state, in the logic of the
       frame-padding flag (lane 3 in the top's run)
     - Written into every lane. Survives all three ``ltm_lane_tb`` runs and the
       eleven top runs. The mutant clears the flag in every held cycle without
       ``frame_go`` and keeps it on ``frame_go``. The lane
       registers ``cfg_frame_go``, and a legal pulse comes only while
       ``sts_sof_held`` is high, so every held state has such a cycle before
       ``frame_go`` and the flag is clear either way. Proved equivalent under that
       rule. Without the rule the proof's setup finds a difference on
       ``step_generated``, so a testbench could show the mutant only with an
       illegal pulse. An earlier reading of this survivor, the short-frame flag
       forced, is caught by ``counts``.
   * - ``ltm_lane_vertex``
     - the reset values of the start flag and of the waiting flag inverted
     - Each survives all three ``ltm_lane_tb`` runs. Neither flag acts while no
       refill is busy, and ``cfg_start`` sets both before the first request.
       Proved equivalent, each alone and both together.
   * - ``ltm_lane_prefilter``
     - the step input of the fresh flag stuck at 1 (top's run)
     - Survives all three ``ltm_lane_tb`` runs. The line buffer then repeats the
       access of a stalled pixel, which reads or writes the same word with the same
       data. Proved equivalent, with the line buffers modelled as in
       "Equivalence proofs".
   * - ``ltm_lane_prefilter``
     - the reset term of write half 1's clock-gate enable stuck at 1 (lane's run)
     - Survives all three ``ltm_lane_tb`` runs. Half 1 then loads in every cycle,
       but its source changes only on a step, and by our reading of the RTL the
       word that holds half 1 is written in the cycle after half 1 is captured,
       except at the start of a frame. There the step at x = 1 of line 0 writes
       word W / 2 - 2 from the pipeline's flush pixels, and with W a multiple of
       4 the mutant writes pixel W + 2 into it where the RTL writes W + 1. That
       word is read once in line 0, whose output is not valid, and written again
       at x = 1 of line 1 before it is read for a valid pixel. Undecided: a proof
       needs the line buffer's contents, and we have not made one.
   * - ``ltm_top_refill_arbiter``
     - a bit of the word-in-bank difference stuck at 0
     - Which bit, bank and requester were drawn is not known. Every instance
       that changes a bank access is caught by ``banks``, and the others,
       among them bit 2 everywhere, are proved equivalent (see "Word-in-bank
       difference").
   * - ``ltm_top_refill``
     - the reset value of the grid write-full flag inverted
     - Written in by hand it fails 9 of the 11 runs, so the listed survivor is
       another form of it or comes from an earlier RTL. The top's mutants were not
       rerun.

``signoff`` tries ``sof_skew`` before ``blur``. So that a mutant which stops the
grid update fails in ``sof_skew`` rather than running out of CPU time at the general
limit of 400,000 cycles, ``sof_skew`` waits at most 100,000 cycles at each step.

Word-in-bank difference
-----------------------

Word w of a vertex column lies in bank (f + w) mod 8, where f is the column's first
bank. For each of the six requesters (four lanes, the grid read and the grid write,
in that order) and each bank b, the arbiter forms the 3-bit difference w = b - f. It
adds 1 to the bank address when f + w > 7, so that a column that wraps past bank 7
reads its wrapped words one address higher, and for the grid write it registers w
to select the word that bank b is given. That makes 48 differences of 3 bits. A
column has three words, so w is at most 2 in every bank that the column occupies,
and bit 2 is 0 wherever w is used. Bit k stuck at 0 takes 2^k off w, which undoes
the wrap only in the banks below 2^k. So a reader's bit 0 matters in bank 0 alone
and its bit 1 in banks 0 and 1, while the grid write's bits 0 and 1 change the word
selected in every bank.

We wrote the stuck bit by hand into a copy of the RTL, selected at run time by
requester, bank and bit, and ran ``banks`` on every instance that changes a bank
access. The eleven earlier runs catch each of these too (``sof_skew`` or ``blur``
first, in the order we tried), so the listed survivor was one of the instances
that change nothing, or it came from an earlier RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 36 12 46

   * - Bit
     - Instances that change a bank access
     - Caught
     - Run and first failing message
   * - 0
     - 13: bank 0 of each reader, every bank of the grid write
     - 13 of 13
     - ``banks``, with the bit stuck in all 48 differences at once: ``frame 1
       lane 0 pixel (0, 0): got eol 0 sof 1 2e0bc9682, expected eol 0 sof 1
       2cfb8465c``
   * - 1
     - 18: banks 0 and 1 of each reader, every bank of the grid write
     - 18 of 18
     - ``banks``, all at once: ``frame 1 lane 0 pixel (0, 0): got eol 0 sof 1
       5b3fffce7, expected eol 0 sof 1 2cfb8465c``
   * - 2
     - none
     - no
     - Survives ``banks`` and the eleven other runs, stuck in all 48 differences
       at once. Proved equivalent.

The 113 instances that change nothing (bit 2 of all 48 differences, bit 0 of the
readers in banks 1 to 7 and bit 1 of the readers in banks 2 to 7) are proved
equivalent in one proof, ``word_in_bank_no_change`` (see "Equivalence proofs"). Its
diff gives the arbiter and ``ltm_top_refill`` three inputs that select a requester,
a bank and a bit, and sticks the selected bit only when the selection is one of the
113. The proof holds the three inputs at a free constant. With the other 31
instances in the diff instead (``word_in_bank_change``), the same setup finds a
difference in the write data of bank 7 at step 4.

Equivalence proofs
------------------

``python3 scripts/formal/prove_mutants.py`` reruns every proof of this section and
every check that a proof's setup can fail. Each mutant is a unified diff against
``rtl/`` in ``tests/cases/mutants/``. ``scripts/formal/proofs.toml`` gives each proof
its diff, its setup, its mode and depth and the outcome it must have. For each proof
the script copies ``rtl/`` to ``build/formal/NAME/`` and applies the diff there with
``patch`` and no fuzz. Every module of the changed files, and of the file of the
module under proof, is renamed to ``MODULE_mutant`` in the copy, so that Yosys can
read the unchanged RTL and the mutant side by side and flatten both into one pair.

Each proof runs SymbiYosys (``yosys-smtbmc`` with Yices) on the module that holds the
mutant, with the modules around it that the argument needs. An equivalence is proved
by k-induction in ``prove`` mode at depth 3 or 4. The unchanged RTL and the mutant
get the same inputs and start from the same state, and the proof asserts that every
output and every pair of twin registers are equal, except the registers named in the
table. For those it asserts lemmas that hold in both copies, which the same induction
proves. Macros are cut out. Their pins are compared as the macro model uses them
(enable and write, the address when enabled, the write data when writing), and both
copies read the same data, except in the fresh flag's proof (see below). Clock gates
are taken as clock enables, ``scan_en`` is held low, and the reset is asserted in the
first two cycles and free after them. An input that only the mutant has is held at a
free constant. A result counts only when both the base case and the induction step
pass. Each proof also has a check, run in ``bmc`` mode, that its setup can fail. The
check takes a mutant that is not equivalent under the same setup, or the proof's own
mutant without the rule, lemmas or free registers that the proof needs, and must
give a counterexample.

The script prints one line per proof, which starts with ``PASS`` or ``FAIL`` and
gives the proof's name, its outcome and its time. The outcome is ``proved
equivalent``, ``counterexample at step N on SIGNAL``, naming the first assertion that
fails, or ``undecided``. The last line starts with ``PASS prove_mutants`` or ``FAIL
prove_mutants``, and the script exits with 1 when any proof misses its outcome. An
undecided proof, a time-out (900 s per proof, ``--timeout``), a diff that does not
apply or changes a file the proof does not read, a failed netlist, a crash and a
missing tool (``yosys``, ``sby``, ``yosys-smtbmc``, ``yices-smt2``, ``patch``) all
fail. Names on the command line select proofs, and ``--expect NAME=equivalent`` (or
``=counterexample``) replaces a proof's expected outcome. ``--jobs`` sets the number
of solver processes (3). A ``prove`` run counts as two, because it checks the base
case and the induction step at once. With three jobs the whole script took 128 s on a
loaded machine (load average about 16 on 15 cores), and 125 s in a fresh clone. CI
does not run it. The times below come from the 128 s run.

.. list-table::
   :header-rows: 1
   :widths: 22 20 36 22

   * - Proof and mutant
     - Proved on
     - Registers left free, lemmas and rules
     - Result
   * - ``word_in_bank_no_change``, word-in-bank bit stuck at 0, the 113 instances
       above
     - ``ltm_top_refill`` (lane queues, grid buffers, arbiter, crossbar)
     - The arbiter's address and word registers. Each queue's candidate, and the
       grid read and write buffers while they hold a request, have a bank set that
       matches their first bank.
     - proved, 77 s
   * - ``vertex_starting_reset``, start flag reset value inverted
     - ``ltm_lane_vertex``
     - ``starting``. The copies agree on it while ``busy``.
     - proved, 3 s
   * - ``vertex_waiting_reset``, waiting flag reset value inverted
     - ``ltm_lane_vertex``
     - ``waiting`` and ``wait_count``. The copies agree on both while ``busy``.
     - proved, 4 s
   * - ``vertex_both_reset``, both reset values inverted
     - ``ltm_lane_vertex``
     - the registers and lemmas of the two rows above
     - proved, 4 s
   * - ``input_frame_go_held``, ``frame_go`` condition of the held state
     - ``ltm_lane_input`` with the lane's ``cfg_frame_go`` flop
     - ``pad_frame``. The copies agree on it outside the hunt and held states, and
       the mutant's is 0 in a held state while ``frame_go`` is high.
       ``sts_sof_held`` is high exactly in the held state. Rule: ``cfg_frame_go``
       only while ``sts_sof_held`` is high.
     - proved, 1 s
   * - ``prefilter_fresh_step``, fresh flag step input stuck at 1
     - ``ltm_lane_input`` with ``ltm_lane_prefilter``, line buffers modelled in the
       proof
     - ``fresh``, ``read_pending`` and the column clock-gate latches. The mutant's
       flags are high where the RTL's are. A stalled write has already written its
       word, and a stalled read has already captured it.
     - proved, 24 s (depth 4)
   * - write half 1's clock-gate enable stuck at 1
     - none
     - the line buffer's contents differ for part of a frame
     - undecided, no proof made

For the fresh flag the mutant makes more line-buffer accesses than the RTL, so the
proof keeps one memory per line buffer, written by the RTL's writes. It asserts that
the mutant makes every access of the RTL in the same cycle and that each other write
of the mutant stores the data that its word already holds, so that the mutant's line
buffers hold the same data as this memory. Each copy reads the memory when its macro
was enabled in the cycle before. Otherwise the model's read data are unknown, and the
proof takes the other copy's data, or one free value in both copies when neither was
enabled.

The checks that each setup can fail gave these counterexamples in the same run.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Check
     - Mutant and setup
     - Result
   * - ``word_in_bank_change``
     - the other 31 word-in-bank instances, setup of ``word_in_bank_no_change``
     - step 4 on the write data of bank 7, 66 s
   * - ``vertex_start_every_launch``
     - a copy that sets the start flag on every launch, setup of
       ``vertex_starting_reset``
     - step 3 on the lemma on ``starting``, 5 s
   * - ``vertex_wait_skipped``
     - a copy that never waits after a launch, setup of ``vertex_waiting_reset``
     - step 3 on the lemma on ``waiting``, 4 s
   * - ``vertex_both_start_every_launch``
     - the start flag set on every launch, setup of ``vertex_both_reset``
     - step 3 on the lemma on ``starting``, 3 s
   * - ``input_frame_go_held_no_rule``
     - the ``frame_go`` mutant without the rule and the lemmas
     - step 18 on ``step_generated``, 9 s
   * - ``prefilter_fresh_not_step``
     - a copy with ``fresh <= ~step``, setup of ``prefilter_fresh_step``
     - step 9 on the access check of line buffer 0, 52 s
   * - ``prefilter_fresh_step_plain``
     - the fresh flag mutant with every twin register compared and the read data
       shared
     - step 3 on ``fresh``, 5 s

The script was seen to fail on each kind of bad input:

* ``--expect vertex_start_every_launch=equivalent``, the whole script: ``FAIL
  vertex_start_every_launch: counterexample at step 3 on starting, expected proved
  equivalent, 4 s``, then ``FAIL prove_mutants: 1 of 13 proofs not as expected, 128
  s``, exit 1
* ``vertex_start_every_launch.diff`` proved in ``prove`` mode with the setup of
  ``vertex_starting_reset``: ``undecided (induction step fails at depth 3)``, exit 1
* a diff whose context no longer matches the RTL: ``not run (stale.diff does not
  apply, ...)``, exit 1
* ``--timeout 5`` on ``word_in_bank_no_change``: ``undecided (timed out after 5
  s)``, exit 1
* ``PATH`` without the tools: ``FAIL prove_mutants: missing tool: yosys, sby,
  yosys-smtbmc, yices-smt2``, exit 1

Own checks
==========

Three scripts cover what the testbench cannot see at the ports. Each one prints a
single line that starts with ``PASS`` or ``FAIL`` and carries its figure, and exits
non-zero on a miss or when it cannot run (a missing tool, file or log line, a crash
or a time-out). They keep their files in ``build/simchecks/``.
``scripts/own_checks_sim.sh`` runs all three, the scan shift on every level or on
the levels named on its command line.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Command
     - Result
     - Seen to fail
   * - ``python3 scripts/refill_latency.py``
     - pass: 768 refills in ``+test=workload``, 712 uncontended, all at 5 cycles
     - ``--log tests/cases/refill_late.log`` (one lone refill of 7 cycles), and a
       copy of the RTL with lane 2's responses two cycles late (176 uncontended
       refills at 7 cycles)
   * - ``python3 scripts/reset_xcheck.py``
     - fail: Icarus cannot elaborate the lane RTL
     - a copy of the RTL without the reset of ``pix_out_valid``, which the check
       names
   * - ``scripts/scan_shift.py LEVEL NETLIST``
     - fail at every level: each ``scan_out`` bit has two drivers in the written
       netlist
     - ``tests/cases/scan_gated_clock.v``, where chain 5 sits behind a clock gate
       with its test pin tied low (every bit of chain 5 unknown, chains 0 to 4 and
       the inverted chain 2 pass)

Refill latency
--------------

The script builds the top testbench with ``tb/ltm_tb_refill_monitor.sv``, a passive
module bound into ``ltm_top`` that logs the refill ports of the lanes and the grid's
gain reads and writes when the run is given ``+refill_log=FILE``. The signoff bench
does not compile it, so no existing run changes. The script runs ``+test=workload``
and then reads the log. Each response is matched to the oldest open request of its
lane, and its slot must agree.

A request reaches the arbiter in the cycle after it leaves its requester. We count
it as contended when another requester (a lane, a grid read or a grid write) sends
one in the same cycle, or when a contended request still waits for its grant then.
The grant of a contended request is taken as 4 cycles before its response, from the
registers that follow the grant. An uncontended request is judged only on its own
latency, so a refill path that is late by itself is not excused. The check fails
when an uncontended refill takes more than 6 cycles, when no refill or no
uncontended refill is seen, and on a response without a request, a wrong slot or a
request never answered.

.. list-table::
   :header-rows: 1

   * - Lane
     - Refills
     - Longest
     - Uncontended
     - Longest uncontended
   * - 0
     - 192
     - 11
     - 184
     - 5
   * - 1
     - 192
     - 8
     - 176
     - 5
   * - 2
     - 192
     - 11
     - 176
     - 5
   * - 3
     - 192
     - 7
     - 176
     - 5

All refills inside a frame are uncontended and take 5 cycles. The 56 contended ones
are the first-cell refills after ``cfg_start``, where each lane sends eight requests
and the lanes start only 4 s cycles apart, so their requests overlap. They take up
to 11 cycles, which the requirement allows. The Verilator build takes about 30 s on
two cores and the run about 14 s.

Four-state reset
----------------

``scripts/reset_xcheck.py`` compiles the ``ltm_top`` RTL, the macro and clock-gate
models of ``sim/`` and the bench ``scripts/reset_xcheck.sv`` in Icarus 13
(``-g2012``), so every register starts unknown. Both reset pins are low from time
zero, the inputs are idle and ``pix_out_ready`` is high. The outputs of each domain
are watched on every falling clock edge from the moment its pin has been low for the
minimum length (64 ``clk`` and 8 ``pclk`` cycles) until 2,000 ``clk`` cycles after
both releases. The run is made three times: both released at their minimum length,
``presetn`` released 10 us after ``rst_n``, and ``rst_n`` 10 us after ``presetn``.
Each run ends with APB reads of STATUS and ID.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Watched
   * - ``pix_in_ready``, ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol``,
       ``scan_out``
     - on ``clk``
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - on ``pclk``, ``apb_prdata`` because it is defined as 0 outside an access
   * - ``pix_out_data``
     - not watched, because it carries pipeline contents that no reset clears and
       means nothing while ``pix_out_valid`` is low

Icarus 13 rejects a loop's genvar as an array index when the same genvar appears
in the enable expression of a clock gate instance earlier in the loop, so each such
enable is a net of its own inside the loop. The check was seen to fail on an RTL
whose lane output register loaded ``pix_out_sof`` and ``pix_out_eol`` with the pixel
and had no reset: both flags were unknown on all lanes after reset. On the current
RTL, which resets them, the check passes in all three release orders,
with ``pix_in_ready`` rising 285 cycles after ``rst_n`` is released. The three runs
take about 40 s.

Scan shift
----------

``scripts/scan_shift.py LEVEL NETLIST`` takes a netlist that ``scripts/scan_shift.tcl``
writes from a database (``DATABASE`` and ``NETLIST`` in the environment).
``own_checks_sim.sh`` uses the level's most recently written stage database, or the
stage named by ``SCAN_STAGE``. The script first traces each chain back from
``scan_out[k]`` through the SI and QN pins, buffers and inverters to ``scan_in[k]``
and prints its length and inversion parity. It fails on a chain that cannot be
traced, holds no flop or starts at another scan input, and on a ``scan_out`` bit with
more than one driver.

It then simulates the netlist in Icarus with ``test_mode`` and ``scan_en`` at 1 and
both clocks together, and shifts a pseudo-random pattern, 200 bits longer than the
longest chain, through all chains at once. Each ``scan_out`` must give back every
bit after its chain's length, inverted by its parity. A wrong or unknown bit fails.
The cell models are written from the typical Liberty functions of the kit (flops
from their ``ff`` groups, clock-gate cells as a latch of ``ENA`` or ``SE``), since the
kit's own Verilog made the lane five times slower. The clock gate and the macros
use the models in ``sim/``. In the top the partitions are empty boxes, so the top's
own eight chains are shifted and the partitions' chains are checked on their own
netlists.

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Chains (flops each)
     - Result
   * - ``ltm_lane``
     - ``final``
     - 6 (1,280 or 1,281)
     - pass, 1,481 shift cycles, about 60 s
   * - ``ltm_grid``
     - ``final``
     - 6 (610 or 611)
     - pass, 811 shift cycles, about 15 s
   * - ``ltm_top``
     - ``final``
     - 5 on ``clk`` (932), 3 on ``pclk`` (738)
     - pass, 1,132 shift cycles, partitions as empty boxes

Stitching takes each ``scan_out`` bit off the ``TIELO`` that ties it in the RTL and
removes the tie's buffer and the tie with their net, so that each bit has one driver,
its chain. The check was seen to fail on netlists that kept that buffer, where each
``scan_out`` bit had two drivers. CI runs the check on the placed lane.

Physical checks
---------------

``scripts/own_checks_phys.sh`` runs the checks that ``signoff`` does not make, on the
sign-off runs' netlists and parasitics when every level has them, else on the flow's
``final.v`` and ``final.spef``. Anything missing fails. Each check's line in its report
reads PASS, OPEN (it exited 0 and its last line ends in OPEN, every failure a listed
miss) or FAIL, and the report ends with ``OWN PHYSICAL CHECKS PASS``, ``OPEN`` or
``FAIL``; the script exits with 1 on FAIL only. ``make signoff`` ends with a summary of
each level's verdict line, the own checks' verdicts and every listed miss with its
figure, and exits 0 only when every level ends SIGNOFF PASS or OPEN and the own checks
PASS or OPEN. Only PASS everywhere signs the block off.

* ``scripts/flat_timing.sh`` (with ``flat_timing.tcl`` and ``flat_timing.py``) links
  ``ltm_top`` flat in ``sta`` with the partitions' netlists, one session per mode and
  corner, and reports setup and hold. OpenSTA does not join parasitics across
  hierarchical pins, so a partition's SPEF read with ``-path`` loses every net through
  a partition pin. ``flat_timing.py`` therefore merges the top's SPEF and one copy of
  each partition's SPEF per instance into one file, joining each boundary net at the
  partition pin. In shift mode OpenSTA passes no clock through a clock gate whose SE is
  held at 1, so the flat session traces ``scan_en`` from the port through its buffers
  and inverters and sets the constant on the SE pins of the scan flops it reaches, and
  reads the SDC with its port line taken out, so that the port budgets count from the
  mean of every register. The clock gates' SE pins and the D pins of the flops whose SE
  is held are left aside in ``check_setup`` and counted. It fails on a cell without a
  model, a missing partition, an unannotated driver, a ``check_setup`` problem, an
  ``sta`` error, negative slack, and in shift mode on an SDC without exactly one
  ``set_case_analysis 1 [get_ports scan_en]`` line or a ``scan_en`` load that is neither
  a scan flop's nor a clock gate's SE.
* ``scripts/clock_insertion.tcl`` takes, in the functional sessions, the latest derated
  arrival at every ``clk`` flop and SRAM clock pin and the earliest, and fails above
  595 ps of insertion or 100 ps of skew, or on a sink that ``clk`` does not reach.
* Each failure of a session is written as ``FAIL ITEM: message``, where the item names
  what failed: ``MODE_CORNER_setup``, ``_hold`` or ``_inputs`` (a link, annotation,
  constraint or untimed-path problem) in the timing report, ``CORNER_insertion``,
  ``_skew`` or ``_sinks`` in the clock report; each report ends with its own RESULT
  line. ``scripts/flat_summary.py`` then reads every session's status, log, reports and
  figures. A session whose report has no RESULT line ended before its result (a crash
  or the time-out) and fails as such; a status that disagrees with the reports, an
  unexpected message in the log, a missing figure or an unparsed FAIL line fails too.
  Each table row takes its verdict from its own items, so a clock-tree miss does not
  mark the timing row of the same session. A setup, hold, insertion or skew failure
  whose item a row of ``signoff/pending`` lists (``flat.CHECK.ITEM``, ITEM may hold
  ``*``) is printed as OPEN with its figure and the row's reason; a session that can't
  run is never listed. The last line is ``FLAT TIMING PASS``, ``OPEN`` or ``FAIL``,
  and only FAIL exits with 1, as sign-off treats its own pending list. A listed row
  under which nothing failed is named in a NOTE line, to be taken out.
* ``scripts/hold_buffers.py`` gives hold-buffer area (the ``hold*`` cells of the
  repairs) against standard-cell area per level and for the block, limit 10%, and the
  SLVT share by count and area, limit 25%.
* ``scripts/check_floorplan.py`` covers utilization and channel widths.

Each was seen to fail on a bad input: a missing SPEF, a net deleted from a copy of
the lane's SPEF (four unannotated drivers), the grid's netlist left out, an SDC line
that ``sta`` rejects, 4,000 extra hold buffers in a copy of the grid database (10.36%)
and 8,000 SLVT buffers (27.17% of cells), and a missing database. The shift mode's
SDC guard was seen to fail on the ``func`` SDC given in its place (r47); the
``scan_en`` load guard was not tried on a bad netlist. ``tests/test_flat_summary.py``
runs the summary on copies of ``tests/cases/flat_summary`` (four passing sessions)
with a skew miss listed and unlisted, a report cut before its RESULT line, a status
that disagrees with the reports, an unexpected warning, missing figures, a FAIL line
without an item, a listed setup miss, a listed row that nothing fails under and
rows that can't be read or that list a session item; each bad input fails.
