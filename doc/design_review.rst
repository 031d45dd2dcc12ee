=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and
read only the requirements and the plan. Each finding below came with a concrete
failing case. The plan now carries all fixes, and each finding names the testbench
run (``+test=NAME`` of the top testbench) or script that covers it. Entries marked
*planned* do not exist yet.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An eviction FIFO of B entries overflows. On the first line of a new vertex
       row, 15 new bins at the end of region 0 and 16 at the start of region 1 give
       31 evictions in 31 cycles against 4 drained, on all four lanes at once. The
       line wrap gives 32 in 48 and the end-of-frame sweep reads 80 words into 16
       entries.
     - serious
     - FIFO of 2 B entries, the sweep waits on a full FIFO, half a cell at least 8 B
       pixels (commit check), grid words of a vertex column kept together so that the
       lanes' columns fall in different macros. The plan proves a peak of at most
       2 B - floor(B/4).
     - ``+test=evict_burst`` (both bursts on all lanes, counts checked exactly
       through the next frame's gains), ``python3 model/fifo_bound.py`` (peaks 21,
       28 and 35 for 12, 16 and 20 bins), overflow assertion on the eviction
       FIFO in ``ltm_lane_splat``
   * - 2
     - An in-place ``[1 2 1]/4`` blur rounds count and sum apart. Fifteen pixels at
       luma 4,000 with empty neighbours end as count 1 and sum 7,500, a mean outside
       the curve's 12-bit index. Seven pixels end with count 0, and the top bin's z
       pass gives a mean of 5,054 that wraps to 958.
     - serious
     - Unnormalized ``[1 2 1]`` whose weight of 64 cancels in the divide, count 24
       bits and sum 36 bits, mean clamped to 4,095, defined result for a zero count.
     - ``+test=blur`` (isolated highlight vertex, top and bottom bins, full flat
       cell, gain grid compared exactly), ``tests/test_model.py``
   * - 3
     - Lanes that only count to the programmed geometry never recover. A reset at
       pixel (700, 1000), or one short line, shifts all later ``sof`` and ``eol`` flags
       by 700 pixels and stalls all lanes in mid-frame.
     - serious
     - Lanes hunt for ``sof`` after reset, restart x on ``eol`` and x and y on
       ``sof``, pad short lines and frames, drop excess, and record each case in
       FLAGS. The output always has the programmed geometry.
     - ``+test=stream`` (short and long lines and frames, ``sof`` in mid-line, on
       one lane and on all), ``+test=resets`` (``rst_n`` in mid-frame with valid
       held high)
   * - 4
     - Start-up deadlocks. With ``presetn`` released 10 us after ``rst_n``, the
       ``clk`` side's commit request after reset is lost while the APB side is in
       reset, and ``pix_in_ready`` waits for it forever. In the other order it waits
       for a frame boundary that never comes.
     - serious
     - The active configuration resets to the register defaults, the start-up
       waits for nothing in the ``pclk`` domain, and a commit with no frame in
       progress is copied at once.
     - ``+test=resets`` (both release orders with long gaps, each reset alone, a
       transfer in the first cycle after each reset, resets at their minimum length)
   * - 5
     - Automatic clock gating in synthesis ties the ICG test pin low and skips
       registers whose synchronous reset overrides the enable. In ``shift`` the
       gated registers lose bits, and through ``rst_n`` they keep stale state.
     - serious
     - Clock gates only through ``ltm_clock_gate`` with ``ENA = enable | reset`` and
       ``SE = scan_en``, and no automatic gating.
     - ``scripts/scan_shift.py`` (every chain of every level shifted in ``shift`` mode
       on the stitched netlist, bit for bit), ``scripts/reset_xcheck.py`` (four-state
       Icarus run, no control output unknown after reset, three release orders),
       ``+test=resets`` (reset under output backpressure)
   * - 6
     - The lane's west end cannot route. With four line buffers in a row in a 92 um
       lane, about 312 nets must pass in 8 um of strips, 388 tracks at 80%.
     - serious
     - Line buffers as two back-to-back pairs facing their controllers, lane height
       from the crossing-net count at no more than 60% of the strip tracks (100 um).
     - lane placement runs r02 to r08 with a global route of no overflow, lane
       height from the count of nets past the buffers (434 nets at 60% of the strip
       tracks give 103.68 um), ``scripts/check_floorplan.py`` in CI
   * - 7
     - "5 cycles" held for one vertex column only. A cell needs 4 columns, all four
       lanes cross cells on the same cycle (16 columns, 12 cycles), and above 16
       bins two columns cannot be read together.
     - moderate
     - A request is one vertex column, one per cycle per lane, and lane s starts 4 s
       cycles after the cell edge, so refills never contend.
     - ``scripts/refill_latency.py`` over every refill of the workload frame: 712
       uncontended refills of 768, all 5 cycles against 6. The 56 contended ones are the
       first cell's eight requests per lane after ``cfg_start``, which overlap because the
       lanes start only 4 cycles apart, and take up to 11 cycles.
   * - 8
     - ``presetn`` alone during a commit clears the request and the held registers
       on the same edge. A ``clk`` copy in that window takes a mix of bits (0x18F0
       from 0x870 and 0x10E0).
     - moderate
     - Copy in one ``clk`` cycle, ``presetn`` drops the request one ``pclk`` cycle
       before it resets the held registers, ``pclk`` at most a quarter of ``clk``.
     - ``+test=commit`` (``presetn`` in each ``pclk`` cycle of a commit, each
       register all old or all new)
   * - 9
     - Geometry checked one register at a time accepts a 480 x 547 cell, which wraps
       the 18-bit count, and a cell height of 400, which puts lines past vertex row 9.
     - moderate
     - Cross-register check at COMMIT, refused with ``apb_pslverr``.
     - ``+test=geometry`` (each illegal combination and the legal extremes)
   * - 10
     - A split of 250 + 300 ps against the mean leaves about 2 ps under 595 ps once
       the latest sink and the 5% late derate are counted.
     - moderate
     - Budget the latest derated sink, at most 225 ps to each partition pin and 290
       ps inside (541 ps derated).
     - ``scripts/clock_insertion.tcl`` in the flat sessions of
       ``scripts/own_checks_phys.sh``. On the first routed block (r19) it fails: 852.6 ps
       of insertion and 543.4 ps of skew at SS, the lanes' own trees taking up to about
       420 ps from their pins.
   * - 11
     - Two percent of IR drop for the top is not enough. The macros alone draw 115.5
       mW, and fed from one point per bump they take about 1.5%.
     - moderate
     - 2.5% for the top and 0.5% for each partition, top mesh fed along its straps
       under each bump.
     - ``signoff run`` IR check at each level (grid 0.76% and lane 0.97% against 0.5%
       in r16 and r17, each fed at its own M5 pins), workload power. The top is fed over
       its M9 strap pins, since no bump map is given to sign-off yet.
   * - 12
     - A delayed top branch built from cells meets 550 ps at SS but gives about 308
       ps at FF against 368 ps for partition sinks. The top launches 60 ps early and
       the near lanes' refill, ``cfg`` and ``acc`` paths miss hold by about 30 ps.
     - moderate
     - Delayed branch of the same buffered wire as the trunks, balanced at SS and
       FF, and a minimum input delay on the lane's refill and ``cfg`` inputs.
     - ``scripts/flat_timing.sh`` at SS and FF in both modes and
       ``scripts/hold_buffers.py``. On r19 hold fails by 217.8 ps at SS and 142.8 ps at
       FF from the grid's gain writes into the top's refill registers: the top's branch
       is balanced to the mean of all five partitions, and the grid's registers arrive
       about 73 ps before the lanes'. Hold buffers are 5.80% of the block's cell area.

Second review
=============

A second reading of the plan found six more cases. Each one held for the plan as it
then stood. Cases 1, 2, 3, 5 and 6 are fixed as the review proposed, and case 4
is taken into the clock budget.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - #
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - The grid's count and sum words are cleared only at the end of an update. After
       power-up or a reset in mid-frame the first update divides stale sums by stale
       counts, and the temporal filter carries the error into later frames.
     - serious
     - Fixed. The grid partition clears all words after ``rst_n`` (all macros in
       parallel, 256 cycles) before it reports idle.
     - ``+test=resets`` (reset in mid-frame, gains checked after the next frame),
       gate-level runs from random memory contents
   * - 2
     - A reset between two lanes' ``sof`` transfers leaves one lane a frame behind
       for good. The update then mixes two frames and no status shows it.
     - serious
     - Fixed. A frame starts only when all four lanes hold its ``sof`` within the
       2,048-cycle sof window. Otherwise it is discarded on all lanes and FLAGS bit
       16 is set, and after at most two discards all lanes hold the ``sof`` of the
       same frame.
     - ``+test=sof_skew``: ``rst_n`` held from 100 cycles after lane 0's ``sof``
       transfer while lanes 1 to 3 offer theirs, at HEIGHT 4, after which frame 2
       must start on all lanes
   * - 3
     - A commit during the grid update is copied at once, so half the gain grid uses
       the old local curve and FILTER_K and half the new. A copy before the flush
       ends changes the global curve within the last line.
     - moderate
     - Fixed. A frame lasts from its start until the update and first-cell refill
       end, and inside it a copy is made only after all lanes are swept and before
       the update. A commit made during the update waits until the frame has ended.
     - ``+test=commit``
   * - 4
     - With derates the skew window is 51 ps, not 100, and an SRAM clock 40 ps early
       leaves 11 ps for all other spread. Each partition can meet a maximum-only
       budget while the flat skew fails.
     - serious
     - Taken into the clock budget. Each tree part has a minimum and a maximum
       nominal latency inside 464 to 515 ps, and a macro clock may be at most 15 ps
       early, with the rest of its hold from data delay.
     - ``scripts/clock_insertion.tcl`` and flat hold timing at SS and FF, both in
       ``scripts/own_checks_phys.sh``; the window is still missed (see the README)
   * - 5
     - The commit check accepts cells of 544 x 480 in a 1,936 stripe. The last region
       is then 16 pixels wide, the burst reaches about 46 evictions in 62 cycles, and
       column 1919 lies at cell position 3.53 while 1920 lies on vertex 4.
     - serious
     - Fixed. The check requires WIDTH = 4 CELL_W + 16 exactly.
     - ``+test=geometry``,
       ``python3 model/fifo_bound.py --bins 16 --cell-w 544 --width 1936 --cell-h 480``
       (peak 39 of 32, fails as expected)
   * - 6
     - The outcome of an APB write while a commit is pending is not defined, so RTL,
       tests and firmware can differ, and a waiting write could block the bus for a
       frame or more.
     - moderate
     - Fixed. Any write while a commit is pending completes at once with
       ``apb_pslverr`` and changes nothing. Reads still work and STATUS bit 0 shows
       the pending commit.
     - ``+test=commit``

Clock plan review
=================

The clock plan was changed for closure: the trunk became a tree from a hub on the
spine, the grid's clock pin moved to its south-west corner, the grid's gain pins were
spread over its whole south edge, and the tree parts gained FF windows. A reviewer
who had no part in the change read the requirements, the plan, the constraints and
the clock scripts before the top was rebuilt. Findings 1, 2, 6, 7 and 9 were fixed
before that build.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 28 23

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 1
     - The trunk was balanced on M5 wire values but is routed on M6 and M7, about
       15 ps apart on a lane crossing, more than the trunk's 10 ps window.
     - must fix
     - The top's clock nets are estimated on M6 and M7.
     - per-partition pin and register arrivals in the flat insertion report
   * - 2
     - Balancing was done at SS only, with BUFx4 stacks that shrink at FF while wire
       does not, so the grid's registers would land about 15 ps late at FF.
     - must fix
     - Each delay buffer goes in only while it brings both the SS and the FF
       register arrival nearer the target, and the build log prints both.
     - flat hold at FF, the clock stage's log
   * - 3
     - The tree-part table does not describe the build: the grid's pin is delayed by
       the difference between the two trees and can pass 225 ps, the grid's tree is
       below its minimum and the lane's above its maximum, and both partition SDCs
       set one source latency.
     - must fix (plan)
     - The plan states that each partition's registers, not its pin, are balanced,
       and that the 225 ps source latency of the partition SDCs is the lanes'
       maximum. The trees' own windows stay open misses.
     - flat insertion report, partition sign-off clock latency
   * - 4
     - The SS window has about 1 ps of margin, and the table does not say that the
       flat figures count from the port's driving cell.
     - should fix
     - Stated in the plan.
     - flat insertion and skew at SS
   * - 5
     - Scaling FF by 0.66 rests on one sink; the parts' own ratios run from 0.61
       to 0.68 and wire does not scale.
     - should fix
     - The FF columns are marked as estimates, and balancing now measures FF
       directly.
     - flat timing at SS and FF
   * - 6
     - The top's own tree hung on the port net and shared no buffer with the trunk,
       so top to lane hold carried the full derate spread.
     - should fix
     - The own tree hangs on the trunk's hub, and its guard holds at SS and FF.
     - top sign-off hold, flat hold at FF
   * - 7
     - The hub and branch buffers were placed on a gain bank and its pin channel.
     - should fix
     - The hub goes into the free stretch of the spine's middle row nearest the
       lanes' clock pins, found from the banks' boxes.
     - clock stage placement check
   * - 8
     - The floorplan check still expects the grid's control pins on its south edge,
       and its pin pitch bar conflicts with the one-track eviction pins.
     - should fix
     - The check follows the new edges.
     - ``make ltm_grid-check-floorplan``
   * - 9
     - The grid's east pin range ran into the first east RAM, which blocks M4.
     - should fix
     - The range is derived from the south strip (2.2 to 11.0 um).
     - grid routing markers and LVS
   * - 10
     - The grid's clock pin sits in the most crowded corner of the top, beside the
       gain and eviction buses, with no non-default rule.
     - note
     - None yet.
     - top global-route congestion, routed against estimated clock length
   * - 11
     - The grid's pin edges are not written in the plan, and the top's M5 to M7
       straps contradict "M8 and M9 carry only power".
     - note
     - The plan's floorplan and power grid sections name both.
     - none needed
   * - 12
     - Port-register skew (5% of the period or 30 ps at every corner), the ``pclk``
       tree, the lane's internal skew and the 15 ps early macro clock have no target
       or check in the plan.
     - should fix
     - Listed as open misses with their figures.
     - partition and top sign-off clocks items, flat insertion report

Lane outline and tree review
============================

The lane moved to its frozen outline, its M5 straps to 2.7 um, its chains to end at
their pins, and its clock tree was split by zones (``runs/r39_lane_zones.rst``). A
reviewer who had no part in the change read the requirements, the plan, the
constraints and the clock, floorplan and scan scripts, and probed trial L10, the tree
before the root gates. Findings 1, 2 and 9 were fixed before the lane was routed. The fix
tried for finding 6 stopped the top's tree stage and was taken out, so it stays open.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 28 23

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 1
     - In L10 the lane's registers arrived 389 to 462 ps after the clk pin at SS,
       against the plan's 250 to 290 ps, since the zone branches of ``clk_step`` added
       a level that the tree builder matched elsewhere with delay buffers.
     - must fix
     - ``clk_step`` and ``clk_pipe`` hang on the root ahead of the zone buffers. The
       mean arrival on the global routes fell by 42 ps, below the tree without zones.
     - lane views' mean insertion, flat insertion report
   * - 2
     - Line buffers 2 and 3 were clocked about 150 ps before the earliest register,
       against the 15 ps allowed, since they hung beside the moved gate.
     - must fix
     - In the lane a net that drives only gates is no leaf for a RAM. The line
       buffers now arrive 635 to 656 ps, inside the registers' spread.
     - flat skew report, lane sign-off clocks
   * - 3
     - Moving ``u_prefilter/u_gate_step`` into the north strip is safe for its enable
       (setup +120.8 ps, hold +423.9 ps at SS in L10).
     - note
     - None needed.
     - lane sign-off setup and hold in both modes
   * - 4
     - The plan's new figures had no record in the repository, and the global-route
       result rested on one trial while two near neighbours failed badly.
     - must fix
     - ``runs/r39_lane_zones.rst`` lists every trial with its figures.
     - ``runs/index.rst``
   * - 5
     - The 2.7 um straps had no IR figure on the new layout, and the tree puts more
       clock cells in the strips, near the RAMs.
     - must fix
     - The lane's sign-off runs IR on the routed lane.
     - lane sign-off ``ir``
   * - 6
     - With the wider lane the trunk's hub sits about 38 um west of the lanes' clk
       pins, so the branches of lanes 0 and 3 would be about 166 um long and get a
       repeater that can land on lane 1 or 2.
     - should fix
     - Not made. With the branch buffers under their pins the hub's net grew long
       enough for a repeater, which took the own tree's root behind it, and the tree
       stage stopped (r40). The branches start at the hub as before.
     - top clock stage, flat insertion report
   * - 7
     - At the frozen height the nets past the line buffers take about 67% of the
       strips' tracks, against the plan's 60%.
     - should fix (plan)
     - The plan states that a global route without overflow stands for the rule on
       this outline.
     - lane global route
   * - 8
     - Port skew and the hold-buffer share of the new tree are not yet reported; the
       reviewer counted 8.2% hold buffers in L10.
     - note
     - Both are in the lane's sign-off and the hold-buffer script.
     - lane sign-off clocks, ``scripts/own_checks_phys.sh``
   * - 9
     - Plan text: the lane's tree paragraph still gave 320 ps and an unmade change,
       the zone buffers were said to sit near the clk pin, M4 was said to cross no
       wall, the drop table said the lanes keep 5.4 um, and the port budgets said
       every minimum delay is 0.
     - should fix
     - Each passage rewritten.
     - next plan review
