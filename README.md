# Albizia-LTM

Albizia-LTM is the local tone mapping engine of a TV picture processor. It takes the 8K frame as four
stripes of 1,936 pixels per line, one pixel per cycle per stripe at 1.0625 GHz (941 ps), and multiplies each
pixel by a gain sliced from a bilateral grid of the previous frame and blended with a global curve. It is
built in ASAP7 from three levels: the stripe lane `ltm_lane` (hardened once, placed four times), the grid
partition `ltm_grid` and the top `ltm_top` with the gain banks, the refill crossbar and the APB registers.
`LUMA_BINS` is 12, so the block holds 36 SRAM macros.

![Block after detailed routing, the ECO stage and the final stage (r53)](runs/pictures/ltm_top_final.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, integration notes
in `doc/integration.rst`, the hand-off notes in `doc/release_notes.rst`, the design review in
`doc/design_review.rst` and the test plan in `doc/testplan.rst`. Runs and their records are in `runs/`.

## Targets and results

The block is not signed off, and this is not a release. r55 (record `runs/r55_clean_make.rst`) is one
`make -j4 signoff` from a fresh clone of 88c65cf with an empty `build/` and the lock compared; it holds
the layout of ce69fb4 (the lane's input budgets for `pix_out_ready`, 496 ps, and `pix_in_*`, 436 ps, the
top's clock tree for its latest own registers, the lane's RAM clock buffers under the VDD straps and the
ECO's rounds on capacitance misses). In r55 the grid and the lane end **SIGNOFF PASS**, the lane's IR
drop now 0.256%. r55's top had not ended its flow when this README was written, so the top's figures
below are still r53's, a top built on r53's lane (`runs/r53_clean_make.rst`): SIGNOFF FAIL on `slack`,
-21.1 ps at `pix_out_ready[3]` into `u_lane3`, and flat timing on the flow's parasitics -11.1 ps on the
same path, with flat skew over its limit at SS and FF. r55's top began its ECO at +0.7 ps setup.

`make signoff` ends with a summary of every level's verdict line and of the project's own checks, and
exits 0 only when every level ends SIGNOFF PASS or OPEN and the own checks PASS or OPEN. An own check is
OPEN when each of its failures is a listed miss of `signoff/pending` (`flat.CHECK.ITEM`, with the miss's
figure in the row); the miss is still measured and printed with its figure at every run, and only PASS
everywhere signs the block off. The listed misses are the flat clock skew at SS and at FF.

Timing is at SS with 5% OCV and 28 ps setup uncertainty, 941 ps, on extracted parasitics of the routed
databases unless said otherwise. The SRAM views are typical only, so every figure with a macro in its
path is an estimate. Every figure comes from the run named in its row; r53's partitions are r52's databases, and r55's grid is r53's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup | 941 ps at SS | grid +0.1 ps, lane +8.2 ps in sign-off (r55); top **-21.1 ps** in sign-off (`pix_out_ready[3]` into `u_lane3`, 2 endpoints) and flat **-11.1 ps** at SS, TNS -305.1 ps, on the flow's parasitics (r53) | r55, r53 |
| Hold, every corner and mode | no miss | grid +3.1 ps at FF, lane +3.2 ps at FF and +18.6 ps at SS (r55); top +7.9 ps at FF, +17.8 ps at SS in sign-off; flat +5.0 ps at SS and +4.7 ps at FF in the `func` mode on the flow's parasitics | r55, r53 |
| APB clock, scan shift | 200 MHz asynchronous, 100 MHz | both modes timed in sign-off at every level, each scan port against the clock of its chain (the `pclk` chains 5 to 7 on `pclk`); the top's shift setup and hold at `scan_in[7:5]` and `scan_out[7:5]` pass on `pclk` at every corner | r52 |
| Throughput | at least 4.25 Gpixel/s | 4.2508 Gpixel/s | `+test=workload` |
| Pixel latency, fixed and equal on all lanes | at most 1,960 cycles, spread 0 | 1,956 cycles, spread 0 | `+test=workload` |
| Grid refill, uncontended | at most 6 cycles | 5 cycles on all 712 uncontended refills of the workload frame | `scripts/refill_latency.py` |
| Grid update | within 32,768 cycles | 17,226 cycles at 12 bins (grid alone) | r06 record |
| Eviction FIFO | no overflow | peak 21 of 24 entries at 12 bins | `python3 model/fifo_bound.py` |
| Clock to partition pins, port skew | at most 225 ps, 290 ps; 47.05 ps | lane port skew 30.2 ps and grid 17.0 ps at SS (r50); top 20.8 ps at SS (r46); lane pins 148.9 to 191.8 ps and grid pin 244.6 to 295.3 ps in flat timing at SS (r49) | r50, r46, r49 |
| Insertion delay, skew (flat) | at most 595 ps, 100 ps | **644.7 ps and 285.7 ps** at SS, 393.6 ps and **162.3 ps** at FF, on the flow's parasitics; the skew at SS and FF is a listed miss (`signoff/pending`) | r53 |
| Hold buffers | under 10% of cell area | lane 7.11%, grid 2.59%, top 4.03%, block 6.24% | r52 |
| Pixel and APB port budgets | 376 / 518 ps, 50% of pclk | in the SDC; r53's top misses the budget of `pix_out_ready[3]` into `u_lane3` by 21.1 ps at SS in sign-off, every other port budget met | r53 |
| Slew, every pin, corner and mode | 320 ps | `electrical` passes at every level; lane worst 300 ps at SS and grid 303.1 ps (r55), top in r53 | r55, r53 |
| Partition utilization, channels | 52% at RTL freeze, 12 um | lane 50.9% and grid 54.5% at placement; 11.88 um channels; every partition edge pin two tracks (0.096 um) or more from the next | r50, `doc/plan.rst` |
| SLVT share | at most 25% | lane 0.42%, grid 1.41%, top 2.18%, block 0.77% of cells | r52 |
| Routing layers | partitions M1 to M5, top M1 to M7 | every level routed with no marker; DRC and LVS pass at every level | r52 |
| Static IR drop, SRAMs at 4.0 / 2.5 / 2.0 mW | 2.5% top, 0.5% each partition | lane 0.256% on VDD (r55), with each line buffer at 4.0 mW; grid 0.24%, every RAM at its Liberty 2.99 mW; top 1.92% on VDD and 1.93% on VSS, every macro at no less than its specified power, fed from the bump array | r55, r52 |
| Die area goal, frozen outline | lane 241.866 x 103.680 um, block 351.162 x 562.140 um | lane 25,077 um2 and top 197,402 um2, both their frozen outlines | r50 |
| Cells at synthesis | plan 22,000 / 18,000 / 12,000 | lane 43,274, grid 18,483, top 32,846 | synthesis |
| Line and branch coverage | at least 90% | 99.7% of lines, 98.3% of branches (lane sign-off) | r50 |

## Status

Each partition's verdict in r55 (excerpts in `runs/excerpts/r55_*_signoff.txt`, figures in
`runs/signoff.csv`):
- `ltm_grid`: **SIGNOFF PASS**, 28 checks: setup +0.075 ps, hold +3.1 ps at FF, IR drop 0.24%, every
  recorded figure r53's. The paths through its RAMs are estimates on typical-only views.
- `ltm_lane`: **SIGNOFF PASS**, 28 checks: setup +8.2 ps at SS, hold +3.2 ps at FF, IR drop 0.256% on
  VDD with each line buffer at 4.0 mW, `electrical` 13 of 13 (worst slew `u_prefilter/wire774/A`, 300 ps
  at SS), DRC, LVS, the bench, gate-level simulation and mutants pass.

The top's verdict on record is r53's, on r53's lane: **SIGNOFF FAIL** on `slack`, -21.1 ps at SS at
`pix_out_ready[3]` into `u_lane3` (2 of 16,681 endpoints), and on `levels`, since r53's lane failed.
`electrical` 13 of 13, hold (+7.9 ps at FF), `corners`, `power`, `macros`, `clocks`, `sdc`, `gatesim`,
`ir` and `routing` passed. The verdict lines of r53's top DRC, LVS, mutants and `levels` checks are not
on record: the excerpt was taken before they were written.

The flow has no hand-written ECO or metal patch: every repair is a stage of `make`.

Open:
- The top on r55's lane: its flow, sign-off and the make's own checks had not ended when this README was
  written. r53's top missed setup by 21.1 ps in sign-off and 11.1 ps flat on `pix_out_ready[3]` into
  `u_lane3`; since 0c284bb the lane's SDC gives that input 496 ps and leaves the top 120 ps for its port
  buffer and wire, and r55's top began its ECO at +0.7 ps.
- The grid's ECO runs without the slew rules, so as to keep its signed-off database: its worst pin is a
  scan enable leaf of 75 loads at 303.1 ps, 17 ps inside the limit.
- Flat timing of r55 on the flow's parasitics (`runs/excerpts/r55_flat_flowcopy.txt`): setup +8.2 ps
  at SS, hold +3.2 ps at FF, insertion 586.5 ps at SS (limit 595 ps) pass; flat skew misses 100 ps at
  224.3 ps (SS) and 138.1 ps (FF), listed in `signoff/pending`, so the check ends FLAT TIMING OPEN. The
  make's own run of it on the sign-off parasitics had not ended.
- The partitions' views still take their clock pin with an ideal transition, and sign-off reads no min
  library for them. The hand-off check has not run on views with the tables; on r47's views the block's
  model was optimistic against flat timing by up to 61.2 ps (scan inputs on `clk`, setup at SS), so the
  chip must time the block flat.
- The handed-over shift SDC read in OpenSTA gave -27.5 ps of hold on `scan_in[4]` at SS (r47), where
  sign-off passes: with `scan_en` held at the port, OpenSTA passes no clock through the clock gates.
- The hand-off check, last run on r47 (`runs/excerpts/r47_handoff_check.txt`), ends with 15 failed: the
  12 model items and 3 items that compare the partitions' views with the top's sign-off record.
- The top testbench's twelve runs take 47 s in all (at 75be702 on 4 cores), over the 40 s of
  `doc/testplan.rst`.
- The lane's mutants check lists four survivors (r50). Two of them, global curve point 44's write stuck at
  1 and `u_input`'s reset state turned from CLEAR into IDLE, fail all three runs of the lane's partition
  testbench when written into a copy of the current RTL (`scripts/partition_benches.sh --rtl`), but the
  mutants check does not run that testbench. The start flag's reset value in `u_vertex` is proved
  equivalent, and the reset term of `u_prefilter`'s write half 1 clock gate is undecided
  (`doc/testplan.rst`, Mutant survivors).
- Release 1.0: `make signoff` from a clean checkout at one commit with SIGNOFF PASS at every level.

CI (`bash .ci/run`) ended 17 passed, 0 failed in 3,232 s on 2 cores (`CI_CORES=2`, beside r55's
partitions) on a fresh clone of 822b2c9, with an empty HOME; later commits change records and documents
only. The figures above come from the runs named in
each row.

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
| `make LEVEL-eco` | on the extracted routes of every level, with the SDC read again on them: slew repair (on the partitions in two passes, the second on placement estimates), the nets it split or made timed on placement estimates; on the lane and the top also every net held to 32 loads, each tie load more than 20 um from its tie cell given a tie cell of its own, each net still over the slew limit less the 30% margin repaired on its own with wire segments of at most 60 um or its driver given the next drive, and a slew pass after hold repair (`flow/lib/eco.tcl`, Slew rules); setup repair by threshold swaps and sizes (on the partitions also by buffering and load splitting), hold buffers at a 10 ps margin (at the top whenever a path is inside it, and the nets that the slew repair made repaired again), every net routed again, and up to two more rounds on the grid and four on the lane and the top, each in its own session, while slew misses (at the top, or hold misses) remain; at the top the partitions' masters follow their views' LEF, and a round in which one changed routes every net again |
| `make LEVEL-check-floorplan` | holds the placed level to its floorplan and scan targets |
| `make -j4 signoff` | every level to GDS and its hand-off views, each level's `signoff run` as soon as its GDS is built (the top's after the partitions'; `SIGNOFF_JOBS`, `SIGNOFF_FLAGS=--record`), each run's exit status in `build/signoff_status`, then the project's own checks and a summary of every verdict and listed miss; exit 0 when every level ends PASS or OPEN and the own checks PASS or OPEN; `THREADS_LEVEL` gives a level its own thread count (r53 used 9, 5 and 13) |
| `scripts/own_checks_sim.sh` | refill latency, four-state reset and scan shift simulations |
| `scripts/own_checks_phys.sh` | flat timing across the levels, insertion and skew, hold buffers, SLVT share; a failure listed in `signoff/pending` as `flat.CHECK.ITEM` is OPEN (`scripts/flat_summary.py`) |
| `python3 scripts/formal/prove_mutants.py` | equivalence proofs of mutant survivors against the RTL |
| `python3 scripts/coverage.py` | line and branch coverage of the RTL from every bench run, bar 90% |
| `python3 tests/gen_expected.py` | regenerates the testbench's expected data from the model |
| `python3 model/fifo_bound.py` | eviction FIFO peak for 12, 16 and 20 bins |

A stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

Required tools: `signoff` (the project's sign-off command; only `SIGNOFF PASS` signs a level off), Yosys
with read_slang, SymbiYosys with Yices and `patch`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with numpy and pytest, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
