# Albizia-LTM

Albizia-LTM is the local tone mapping engine of a TV picture processor. It takes the 8K frame as four
stripes of 1,936 pixels per line, one pixel per cycle per stripe at 1.0625 GHz (941 ps), and multiplies each
pixel by a gain sliced from a bilateral grid of the previous frame and blended with a global curve. It is
built in ASAP7 from three levels: the stripe lane `ltm_lane` (hardened once, placed four times), the grid
partition `ltm_grid` and the top `ltm_top` with the gain banks, the refill crossbar and the APB registers.
`LUMA_BINS` is 12, so the block holds 36 SRAM macros.

![Block after detailed routing, the ECO stage and the final stage (r55)](runs/pictures/ltm_top_final.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, integration notes
in `doc/integration.rst`, the hand-off notes in `doc/release_notes.rst`, the design review in
`doc/design_review.rst` and the test plan in `doc/testplan.rst`. Runs and their records are in `runs/`.

## Targets and results

Every figure below comes from r55 (record `runs/r55_clean_make.rst`). The layouts of r55 were built by
`make -j4 signoff` from a fresh clone of 88c65cf with an empty `build/`. The same command then ran to its
end at 509183f in that build, where every layout stage was up to date, so it wrote the hand-off views
again and ran every level's sign-off, the own checks and the summary. 509183f differs from 88c65cf only
in the flat check's pending keys, tests and documents. Later commits change documents and records only.

r55 ends with **SIGNOFF PASS** at all three levels. The own checks end **OPEN**, because the flat clock
skew misses its 100 ps at SS and FF, a listed miss of `signoff/pending`. `make signoff` therefore exits
0, but the block is not signed off and this is not a release.

Timing is at SS with 5% OCV and 28 ps setup uncertainty, 941 ps, on the sign-off runs' extracted
parasitics. The SRAM views are typical only, so every figure with a macro in its path is an estimate.

| Target | Limit | Measured (r55) |
|---|---|---|
| Main clock, setup | 941 ps at SS | sign-off: lane +8.2 ps, grid +0.1 ps, top +13.6 ps; flat +8.2 ps |
| Hold, every corner and mode | no miss | sign-off at FF: lane +3.2 ps, grid +3.1 ps, top +5.8 ps; flat +8.4 ps at SS and +3.2 ps at FF, both modes |
| APB clock, scan shift | 200 MHz asynchronous, 100 MHz | both modes timed at every level and corner in sign-off, 36 of 36 slack items pass at each level; `pclk` port registers within 75.3 ps of their mean at SS |
| Throughput | at least 4.25 Gpixel/s | 4.2508 Gpixel/s (`+test=workload`, sign-off goals) |
| Pixel latency, fixed and equal on all lanes | at most 1,960 cycles, spread 0 | 1,956 cycles, spread 0 |
| Grid refill, uncontended | at most 6 cycles | 5 cycles on all 712 uncontended refills of the workload frame (`scripts/refill_latency.py`) |
| Grid update | within 32,768 cycles | 17,000 to 17,048 cycles in the grid's partition testbench at 509183f |
| Eviction FIFO | no overflow | peak 21 of 24 entries at 12 bins (`python3 model/fifo_bound.py`) |
| Port skew at port registers | 47.05 ps (`clk`), 250 ps (`pclk`) | lane 35.9 ps (FF), grid 17.0 ps (SS), top 12.1 ps on `clk` and 75.3 ps on `pclk` (SS) |
| Clock to partition pins (plan) | 225 ps | lane pins 145.4 to 188.2 ps at SS; grid pin 245.8 to **296.6 ps**, over the plan's budget (flat) |
| Insertion delay, skew (flat) | at most 595 ps, 100 ps | 586.5 ps and **224.3 ps** at SS, 368.3 ps and **138.1 ps** at FF; the skew is a listed miss |
| Hold buffers | under 10% of cell area | lane 7.13%, grid 2.59%, top 4.36%, block 6.31% |
| Pixel and APB port budgets | 376 / 518 ps, 50% of pclk | in the SDC; every port budget met at every corner in both modes in the top's sign-off |
| Slew, every pin, corner and mode | 320 ps | `electrical` 13 of 13 at every level; worst pins: lane 300.0 ps, grid 303.1 ps, top 313.5 ps |
| Partition utilization, channels | 52% at RTL freeze, 12 um | lane 50.9% and grid 54.5% placed; 11.88 um channels (`doc/plan.rst`); every partition edge pin 0.096 um or more from the next; floorplan check passes at every level |
| SLVT share | at most 25% | lane 0.48%, grid 1.41%, top 2.09%, block 0.80% of cells |
| Routing layers, DRC, LVS | partitions M1 to M5, top M1 to M7 | every level routed with no router violation and no net above its top layer; DRC passes on the windows the deck ran (lane 55 of 275, grid 37 of 184, top 411 of 2,052); LVS passes at every level |
| Static IR drop, SRAMs at 4.0 / 2.5 / 2.0 mW | 2.5% top, 0.5% each partition | lane 0.256% (VDD), grid 0.242%, top 1.927% (VSS), every macro at no less than its specified power |
| Die area goal, frozen outline | lane 241.866 x 103.680 um, block 351.162 x 562.140 um | lane 25,077 um2 and top 197,402 um2, both their frozen outlines |
| Cells at synthesis | plan 22,000 / 18,000 / 12,000 | lane 43,274, grid 18,483, top 32,846 |
| Line and branch coverage | at least 90% | lane 99.7% / 98.3%, grid 99.0% / 97.6%, top 99.7% / 98.8% |

## Status

Sign-off verdicts of r55 (excerpts in `runs/excerpts/r55_*_signoff.txt`, figures in `runs/signoff.csv`):
- `ltm_lane`: **SIGNOFF PASS**, 28 checks.
- `ltm_grid`: **SIGNOFF PASS**, 28 checks.
- `ltm_top`: **SIGNOFF PASS**, 29 checks, `levels` included. The worst setup path at SS runs from
  `u_clk_reset/stage2` into `u_grid/gain_wr_ready`. The port path from `pix_out_ready[3]` into `u_lane3`
  is the worst at FF, at +209.5 ps.

The own checks of `make signoff` (`runs/excerpts/r55_own_checks.txt`): refill latency, four-state reset and
scan shift through every chain of every level PASS. Flat timing ends FLAT TIMING OPEN, with setup, hold
and insertion met and the skew at SS and FF a listed miss. Hold buffers, SLVT share and the floorplan check of every level PASS. The make ends OWN PHYSICAL CHECKS OPEN and
exits 0.

The flow has no hand-written ECO or metal patch: every repair is a stage of `make`.

Open:
- Flat clock skew, 224.3 ps at SS and 138.1 ps at FF against 100 ps (listed in `signoff/pending`). The
  grid's RAM clock pins are the earliest sinks (362.3 ps at SS), the top's crossbar registers the latest
  (586.5 ps), and the grid's clock pin sees up to 296.6 ps from the port against the plan's 225 ps.
- The grid's ECO runs without the slew rules, so as to keep its signed-off database. Its worst pin is a
  scan enable leaf of 75 loads at 303.1 ps, 17 ps inside the limit.
- Hand-off check (`make handoff-check`, `runs/excerpts/r55_handoff_check.txt`): 78 passed, 5 failed.
  The block's model is optimistic against flat timing in its minimum clock-to-output at the pixel outputs
  (22.5 ps at SS) and the `clk` scan outputs (27.1 ps), and in its setup requirement at the `clk` scan
  inputs (5.4 ps). The partitions' views take their clock pin with an ideal transition, and sign-off
  reads no min library for them. The chip must time the block flat or add these figures as margin.
- The handed-over `shift` SDC read in OpenSTA gives -45.6 ps of hold at SS, as the project SDC does
  there, where sign-off passes: with `scan_en` held at the port, OpenSTA passes no clock through the
  clock gates.
- The testbench runs take 52 to 58 s in all in r55's sign-offs, over the 40 s of `doc/testplan.rst`.
- Mutant survivors (r55): lane 4, grid 2, top 2. `doc/testplan.rst`, Mutant survivors, gives what each
  partition testbench and proof shows. The mutants check does not run the partition testbenches. The
  reset term of `u_prefilter`'s write half 1 clock gate is undecided, and the top's survivor in
  `u_refill.u_arbiter.eligible` (`first[1]` inverted) has not been analysed.
- Release 1.0: SIGNOFF PASS at every level and every own check PASS in one `make signoff` from a clean
  checkout, with no row left in `signoff/pending`.

CI (`bash .ci/run`) ended 17 passed, 0 failed in 2,012 s on 8 cores (`CI_CORES=8`) on a fresh clone of
141c47c with an empty HOME. Later commits change documents and one comment only.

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
| `make -j4 signoff` | every level to GDS and its hand-off views, each level's `signoff run` as soon as its GDS is built (the top's after the partitions'; `SIGNOFF_JOBS`, `SIGNOFF_FLAGS=--record`), each run's exit status in `build/signoff_status`, then the project's own checks and a summary of every verdict and listed miss; exit 0 when every level ends PASS or OPEN and the own checks PASS or OPEN; `THREADS_LEVEL` gives a level its own thread count (r55 used 9, 5 and 13) |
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
