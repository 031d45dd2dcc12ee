# Albizia-LTM

Albizia-LTM is the local tone mapping engine of a TV picture processor. It takes the 8K frame as four
stripes of 1,936 pixels per line, one pixel per cycle per stripe at 1.0625 GHz (941 ps), and multiplies each
pixel by a gain sliced from a bilateral grid of the previous frame and blended with a global curve. It is
built in ASAP7 from three levels: the stripe lane `ltm_lane` (hardened once, placed four times), the grid
partition `ltm_grid` and the top `ltm_top` with the gain banks, the refill crossbar and the APB registers.
`LUMA_BINS` is 12, so the block holds 36 SRAM macros.

![Block after detailed routing, the ECO stage and the final stage (r47)](runs/pictures/ltm_top_final.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, integration notes
in `doc/integration.rst`, the hand-off notes in `doc/release_notes.rst`, the design review in
`doc/design_review.rst` and the test plan in `doc/testplan.rst`. Runs and their records are in `runs/`.

## Targets and results

The lane and the grid are signed off: `make -j4 signoff` from a clean checkout built both from their
RTL to SIGNOFF PASS twice, at a3618d8 (r48, record `runs/r48_clean_make.rst`) and at 5fa5e9a, whose
flow is a3618d8's, with the lock compared (r49, record `runs/r49_clean_make.rst`); `signoff run
--release` passes at both on r49's build. The top's r49 flow, from its floorplan on those partitions' views, ended its final stage at +7.6 ps of setup and +4.4 ps of hold; its sign-off had not ended when this was written, so the top has no verdict from a clean checkout, and its last SIGNOFF PASS is r46's, on a database that `make` cannot build again. The block as a whole is not signed off, and this is not a
release. Timing is at SS with 5% OCV and 28 ps setup uncertainty, 941 ps, on extracted parasitics of the
routed databases unless said otherwise. The SRAM views are typical only, so every figure with a macro in
its path is an estimate. The lane's figures come from its r45 and r48 sign-offs, the grid's from its r47
and r48 sign-offs, the top's from its r47 flow (r44's placement and five ECO rounds, see
`runs/r47_grid_pin_pitch.rst`) and its r46 sign-off, and the flat figures from
`scripts/own_checks_phys.sh` on the r47 databases, which were lost with their machine.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup | 941 ps at SS | grid +0.1 ps (r43: +4.7 ps); lane +27.8 ps; top +28.6 ps in its flow's final stage (r47; r46 sign-off: +20.6 ps, every port budget met); flat +0.3 ps, from lane 0's evictions into the grid (r46: -26.6 ps, from the top's reset synchronizer into the grid's filter) | r45, r47 |
| Hold, every corner and mode | no miss | grid +3.1 ps; lane +5.9 ps at SS, +11.2 ps at TT, +6.7 ps at FF; top +2.5 ps at FF in its flow's final stage (r47; r46 sign-off: +4.0 ps); flat **-16.5 ps at SS** in both modes, from the grid's `write_gains_n` outputs into the top's `u_refill/u_write_data` (r46: +3.0 ps), +2.5 ps at FF; on r46 the shift mode's -9.7 ps came from budgets counted without the registers behind the clock gates, and read with the mended check it is +3.0 ps | r45, r47 |
| APB clock, scan shift | 200 MHz asynchronous, 100 MHz | both modes timed in sign-off at every level; shift setup passes at the top (3,990.5 ps of slack at SS, flat) | r45, r47 |
| Throughput | at least 4.25 Gpixel/s | 4.2508 Gpixel/s | `+test=workload` |
| Pixel latency, fixed and equal on all lanes | at most 1,960 cycles, spread 0 | 1,956 cycles, spread 0 | `+test=workload` |
| Grid refill, uncontended | at most 6 cycles | 5 cycles on all 712 uncontended refills of the workload frame | `scripts/refill_latency.py` |
| Grid update | within 32,768 cycles | 17,226 cycles at 12 bins (grid alone) | r06 record |
| Eviction FIFO | no overflow | peak 21 of 24 entries at 12 bins | `python3 model/fifo_bound.py` |
| Clock to partition pins, inside partitions | at most 225 ps, 290 ps | lane pins 148.9 to 191.8 ps, grid pin 244.6 to 295.3 ps in flat timing at SS (early and late); lane registers 333.5 ps after their pin at SS (mean; plan 290 ps); lane port skew 43.00 ps at SS and top port skew 20.8 ps at SS (r46), within 47.05 ps | r45, r47 |
| Insertion delay, skew (flat) | at most 595 ps, 100 ps | **691.4 ps and 330.4 ps** at SS, 432.5 ps and 186.9 ps at FF (r46: 696.0 / 325.1 and 440.7 / 190.2 ps) | r47 |
| Hold buffers | under 10% of cell area | lane 6.69%, grid 2.59%, top 4.87%, block 6.05% | r47 |
| Pixel and APB port budgets | 376 / 518 ps, 50% of pclk | in the SDC; every port budget of the top met in sign-off at every corner | r47 |
| Partition utilization, channels | 52% at RTL freeze, 12 um | lane 50.1% (its frozen outline), grid 52.8% at floorplan; 11.88 um channels; every partition edge pin two tracks (0.096 um) or more from the next | r47 own checks, `doc/plan.rst` |
| SLVT share | at most 25% | lane 0.29%, grid 1.41%, top 2.44%, block 0.72% of cells | r47 |
| Routing layers | partitions M1 to M5, top M1 to M7 | every level routed with no marker; DRC and LVS pass at every level | r45, r47 |
| Static IR drop | 2.5% top, 0.5% each partition | top 1.91% (VDD) and 1.92% (VSS) in r46, fed from the bump array; grid 0.24% (VDD) and 0.23% (VSS); lane 0.46% (VDD) and 0.24% (VSS) | r47, r45 |
| Die area goal, frozen outline | lane 241.866 x 103.680 um, block 351.162 x 562.140 um | lane 25,077 um2 and top 197,402 um2, both their frozen outlines | r45, r47 |
| Cells at synthesis | plan 22,000 / 18,000 / 12,000 | lane 43,022, grid 18,483, top 32,918 | synthesis |
| Line and branch coverage | at least 90% | 99.4% of lines, 98.9% of branches | `scripts/coverage.py` |

## Status

Each level's verdict:
- `ltm_lane`: **SIGNOFF PASS** in r49, built by `make signoff` from a clean checkout
  (`runs/excerpts/r49_ltm_lane_signoff.txt`, figures in `runs/signoff.csv`): 28 checks pass, setup +27.8
  ps, hold +5.9 ps, IR drop 0.46%, port skew 43.0 ps, as in r45 and r48. Under `--release`: SIGNOFF PASS,
  29 checks (`runs/excerpts/r49_ltm_lane_release.txt`).
- `ltm_grid`: **SIGNOFF PASS** in r49, in the same run (`runs/excerpts/r49_ltm_grid_signoff.txt`): 28
  checks pass, setup +0.075 ps, hold +3.1 ps at FF, IR drop 0.24%, as in r47 and r48. Under `--release`:
  SIGNOFF PASS, 29 checks (`runs/excerpts/r49_ltm_grid_release.txt`). The paths through its RAMs are
  estimates on typical-only views.
- `ltm_top`: no verdict from a clean checkout. Its r48 flow was stopped in its first ECO round when its machine was replaced (`runs/r48_clean_make.rst`); its r49 flow ended its final stage at +7.6 ps setup and +4.4 ps hold, and its sign-off had not ended when this was written (`runs/r49_clean_make.rst`). Its last SIGNOFF PASS is r46's (29 checks, `runs/excerpts/r46_ltm_top_signoff.txt`), on r44's placement and four ECO rounds; its r47 sign-off was stopped before a verdict.

The project's own physical checks on the r47 databases (`scripts/own_checks_phys.sh --source flow`,
`runs/excerpts/r47_own_checks_phys.txt`) fail on flat hold at SS, -16.5 ps in both modes from the grid's
`write_gains_n` outputs into the top's `u_refill/u_write_data` (TNS -182.4 ps), and on flat insertion
691.4 ps and skew 330.4 ps at SS against 595 and 100 ps. Flat setup passes at both corners (+0.3 ps at
SS), flat hold passes at FF (+2.5 ps), and the shift mode's constraint check is clean. The floorplan
checks of all three levels, the hold-buffer share and the SLVT share pass.

The hand-off check on r47 (`scripts/handoff_check.sh`, `runs/excerpts/r47_handoff_check.txt`) ends
with 15 failed: the 12 model items, and 3 items that compare the partitions' views with the top's sign-off record, which that run never wrote. Every view reads back in the tool that takes it, and the SDCs give the project SDC's slack.
The 12 model items fail as on r46: the block's model equals the top timed on the partitions' views within
0.4 ps, and the rest is those views' own error.

Closed in r48 (record `runs/r48_clean_make.rst`):
- `make signoff` runs each level's sign-off as soon as its GDS is built, with a thread count per level
  (commit 08269f7), and from a clean checkout it builds the lane and the grid from their RTL to SIGNOFF
  PASS, with the figures of their last sign-offs.
- The partitions' min libraries take each output's earliest arrival with no load on it (commit a3618d8):
  the SDC's 10 fF had been counted in each arc and the top's load added again, which made the top's
  early arrivals about 10 ps late at SS, the larger part of the 15 ps by which the top's flow read hold
  better than flat timing at the grid's gain write outputs in r47.

Closed in r47 (record `runs/r47_grid_pin_pitch.rst`):
- The grid's edge pins stand two tracks apart: its west RAM column is spaced for the eviction pins it
  takes (commit f05b5d0). The grid's floorplan check passes, and the grid is signed off on it.
- Flat setup at SS passes (+0.3 ps, r46: -26.6 ps). On the reset path from the top's synchronizer into
  the grid's filter, the rebuilt grid's part is 30 ps shorter and its clock there 10 ps later: +14.4 ps.
- The flat check's shift mode counts its port budgets from every register, as the func mode does
  (commit 87cc445): on r46 its hold went from -9.7 to +3.0 ps at SS and its 11 constraint problems were
  D pins that capture nothing while SE is 1.
- The top's flow times hold on the partitions' earliest clock-to-output arcs, from a second library per
  corner (commit 0a58c07); sign-off still reads the first.

Open:
- Block: flat hold -16.5 ps at SS in r47 (the grid's gain write outputs into the top's refill write data;
  the grid's rebuild made those outputs about 20 ps faster, and the top's ECO, which timed the grid's
  single clock-to-output arc, saw no miss). The r48 top is built on the mended min libraries; its flat
  timing was not measured, since its flow was stopped in ECO round 1. Flat insertion (691.4 ps) and skew (330.4 ps) at SS (r47).
- The partitions' Liberty views carry no derates in their setup and hold arcs, the SDC's output load
  twice (their min libraries no longer, since r48) and ideal input transitions, and sign-off reads no min library for them. The top on them, and so
  the block's model, is optimistic against flat timing by up to 61.2 ps (scan inputs on `clk`, setup at
  SS); the chip must time the block flat. Derating their setup arcs was tried (r47) and not kept: the
  top's own budget reference then leaves the lanes' pixel inputs 12 ps short at SS.
- The handed-over shift SDC read in OpenSTA gives -27.5 ps of hold on `scan_in[4]` at SS, where
  sign-off passes: with `scan_en` held at the port, OpenSTA passes no clock through the clock gates, and
  the SDC's budgets count from the mean of the ungated registers (448.5 ps, against 526.1 ps in func).
- Release 1.0: `make signoff` from a clean checkout at one commit, with the misses above closed.

CI (`bash .ci/run`) ended 17 passed, 0 failed in 2,839 s on 4 cores (`CI_CORES=4`, beside the partitions'
flows of r48) on a fresh clone of a3618d8, with an empty HOME; later commits change only records,
documents and pictures.
The figures above come from the runs named in each row, with the flow at the commits given there.

## Building and testing

The test command is `bash .ci/run` from the repository root. It installs its Python packages, then runs
`signoff run --only lock,design,bench` and `--only mutants` for every level, the coverage script, synthesis
of every level, the flow of `ltm_lane` through global placement, the project's simulation checks (refill
latency, four-state reset, scan shift on the placed lane), `signoff run --early` on every level, the
floorplan check, the partition testbenches (`scripts/partition_benches.sh`), the model's tests and the
mutant equivalence proofs (`scripts/formal/prove_mutants.py`), and ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make synth` | synthesis of every level into `build/LEVEL/synth.v` |
| `make LEVEL-place` | floorplan, power grid, scan and global placement of a level (`ltm_top` builds the partitions' views first, each with a min library per corner that the top's flow reads for hold) |
| `make LEVEL-cts`, `LEVEL-grt`, `LEVEL-route` | clock tree with hold and setup repair; global route with setup and hold repair on its routes; fill and detailed route |
| `make LEVEL-final` | extraction, final database, netlist, SPEF and GDS of a level, with the clock leaves of port registers later than 95% of the port window after the mean swapped to a faster threshold flavor (`flow/lib/port_trim.tcl`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF (for the block also a min library per corner), netlist, SPEF and both SDCs of every level in `build/handoff/` |
| `make handoff-check` | reads every hand-off view back and times the block's model against flat timing |
| `make LEVEL-eco` | on the extracted routes of every level, with the SDC read again on them: slew repair (on the partitions in two passes, the second on placement estimates), the nets it split or made timed on placement estimates, setup repair by threshold swaps and sizes (on the partitions also by buffering and load splitting), hold buffers at a 10 ps margin (at the top whenever a path is inside it, and the nets that the slew repair made repaired again), every net routed again, and up to two more rounds (three at the top), each in its own session, while slew misses (at the top, or hold misses) remain; at the top the partitions' masters follow their views' LEF, and a round in which one changed routes every net again |
| `make LEVEL-check-floorplan` | holds the placed level to its floorplan and scan targets |
| `make -j4 signoff` | every level to GDS and its hand-off views, each level's `signoff run` as soon as its GDS is built (the top's after the partitions'; `SIGNOFF_JOBS`, `SIGNOFF_FLAGS=--record`), each run's exit status in `build/signoff_status`, then the project's own checks; `THREADS_LEVEL` gives a level its own thread count (r48 used 7, 8 and 10) |
| `scripts/own_checks_sim.sh` | refill latency, four-state reset and scan shift simulations |
| `scripts/own_checks_phys.sh` | flat timing across the levels, insertion and skew, hold buffers, SLVT share |
| `python3 scripts/formal/prove_mutants.py` | equivalence proofs of mutant survivors against the RTL |
| `python3 scripts/coverage.py` | line and branch coverage of the RTL from every bench run, bar 90% |
| `python3 tests/gen_expected.py` | regenerates the testbench's expected data from the model |
| `python3 model/fifo_bound.py` | eviction FIFO peak for 12, 16 and 20 bins |

A stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

Required tools: `signoff` (the project's sign-off command; only `SIGNOFF PASS` signs a level off), Yosys
with read_slang, SymbiYosys with Yices and `patch`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with numpy and pytest, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
