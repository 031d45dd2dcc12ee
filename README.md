# Albizia-LTM

Albizia-LTM is the local tone mapping engine of a TV picture processor. It takes the 8K frame as four
stripes of 1,936 pixels per line, one pixel per cycle per stripe at 1.0625 GHz (941 ps), and multiplies each
pixel by a gain sliced from a bilateral grid of the previous frame and blended with a global curve. It is
built in ASAP7 from three levels: the stripe lane `ltm_lane` (hardened once, placed four times), the grid
partition `ltm_grid` and the top `ltm_top` with the gain banks, the refill crossbar and the APB registers.
`LUMA_BINS` is 12, so the block holds 36 SRAM macros.

![Block after detailed routing, the ECO stage and the final stage (r46)](runs/pictures/ltm_top_final.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, integration notes
in `doc/integration.rst`, the hand-off notes in `doc/release_notes.rst`, the design review in
`doc/design_review.rst` and the test plan in `doc/testplan.rst`. Runs and their records are in `runs/`.

## Targets and results

Every level is signed off on its own final database: the lane (r45), the grid (r43) and the top (r46),
each SIGNOFF PASS. The block as a whole is not signed off, and this is not a release: the project's own
flat checks of the block fail on setup at SS, hold in the shift mode and insertion and skew, and the
grid's pin pitch fails its floorplan check. Timing is at SS with 5% OCV and 28 ps setup uncertainty, 941
ps, on extracted parasitics of the routed databases unless said otherwise. The SRAM views are typical
only, so every figure with a macro in its path is an estimate. The lane's figures come from its r45
sign-off (flow at ad3f7ec), the grid's from its r43 sign-off (flow at 75444aa; its final database is
unchanged byte for byte at ad3f7ec), the top's from its r46 sign-off (flow at e12cff4, the top's
placement kept from r44, see `runs/r46_top_fourth_round.rst`), and the flat figures from
`scripts/own_checks_phys.sh` on those databases (r46).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup | 941 ps at SS | grid +4.7 ps; lane +27.8 ps; top +20.6 ps on its partitions' views, every port budget met (r45: +22.8 ps); flat **-26.6 ps**, from the top's reset synchronizer into the grid's filter (r45: -25.9 ps), then -11.8 and -4.2 ps on the same path | r43, r45, r46 |
| Hold, every corner and mode | no miss | grid +2.8 ps; lane +5.9 ps at SS, +11.2 ps at TT, +6.7 ps at FF; top +26.3 ps at SS, +13.9 ps at TT, +4.0 ps at FF in both modes (r45: -1.0 ps at FF); flat +3.0 ps at SS and +4.0 ps at FF in the func mode, **-9.7 ps at SS and -2.6 ps at FF in the shift mode**, from `apb_pwdata[22]` into `u_apb`'s geometry registers, then -8.4 ps at SS from `scan_in[4]` (r45: -9.6 and -1.9 ps) | r43, r45, r46 |
| APB clock, scan shift | 200 MHz asynchronous, 100 MHz | both modes timed in sign-off at every level; shift setup passes at the top (3,990.6 ps of slack at SS, flat) | r43, r45, r46 |
| Throughput | at least 4.25 Gpixel/s | 4.2508 Gpixel/s | `+test=workload` |
| Pixel latency, fixed and equal on all lanes | at most 1,960 cycles, spread 0 | 1,956 cycles, spread 0 | `+test=workload` |
| Grid refill, uncontended | at most 6 cycles | 5 cycles on all 712 uncontended refills of the workload frame | `scripts/refill_latency.py` |
| Grid update | within 32,768 cycles | 17,226 cycles at 12 bins (grid alone) | r06 record |
| Eviction FIFO | no overflow | peak 21 of 24 entries at 12 bins | `python3 model/fifo_bound.py` |
| Clock to partition pins, inside partitions | at most 225 ps, 290 ps | lane pins 220.3 to 222.3 ps, grid pin 307.3 ps at SS after the top's tree (placement estimates, r42), 151.0 to 196.3 ps and 262.8 to 315.1 ps in flat timing (r42); lane registers 333.5 ps after their pin at SS (mean; plan 290 ps); lane port skew 43.00 ps at SS and top port skew 20.8 ps at SS, within 47.05 ps | r42, r45, r46 |
| Insertion delay, skew (flat) | at most 595 ps, 100 ps | **696.0 ps and 325.1 ps** at SS, 440.7 ps and 190.2 ps at FF (r45: 689.5 / 324.0 and 432.1 / 185.8 ps) | r46 |
| Hold buffers | under 10% of cell area | lane 6.69%, grid 2.18%, top 4.83%, block 6.01% | r46 |
| Pixel and APB port budgets | 376 / 518 ps, 50% of pclk | in the SDC; every port budget of the top met in sign-off at every corner | r46 |
| Partition utilization, channels | 52% at RTL freeze, 12 um | lane 50.1% (its frozen outline), grid 52.8% at floorplan; 11.88 um channels | r46 own checks, `doc/plan.rst` |
| SLVT share | at most 25% | lane 0.29%, grid 1.52%, top 2.38%, block 0.72% of cells | r46 |
| Routing layers | partitions M1 to M5, top M1 to M7 | every level routed with no marker; DRC and LVS pass at every level | r43, r45, r46 |
| Static IR drop | 2.5% top, 0.5% each partition | top 1.91% (VDD) and 1.92% (VSS), fed from the bump array; grid passes; lane 0.46% (VDD) and 0.24% (VSS) | r46, r43, r45 |
| Die area goal, frozen outline | lane 241.866 x 103.680 um, block 351.162 x 562.140 um | lane 25,077 um2 and top 197,402 um2, both their frozen outlines | r45, r46 |
| Cells at synthesis | plan 22,000 / 18,000 / 12,000 | lane 43,022, grid 18,483, top 32,918 | synthesis |
| Line and branch coverage | at least 90% | 99.4% of lines, 98.9% of branches | `scripts/coverage.py` |

## Status

Each level's verdict:
- `ltm_grid`: **SIGNOFF PASS** in r43 (rebuilt from synthesis, flow at 75444aa, verdict lines in
  `runs/excerpts/r43_ltm_grid_signoff.txt`, figures in `runs/signoff.csv`). All 28 checks pass. The paths
  through its RAMs are estimates on typical-only views.
- `ltm_lane`: **SIGNOFF PASS** in r45 (its r43 database with the final stage's port trim, flow at
  ad3f7ec, `runs/excerpts/r45_ltm_lane_signoff.txt`). All 29 checks pass.
- `ltm_top`: **SIGNOFF PASS** in r46 (flow at e12cff4, on the lane's r45 and the grid's r43 final views,
  `runs/excerpts/r46_ltm_top_signoff.txt`, record `runs/r46_top_fourth_round.rst`). All 29 checks pass:
  setup +20.6 ps, hold +4.0 ps at FF (into an SRAM's address pin, an estimate), no slew miss (worst 318.4
  ps against 320 ps), port skew 20.8 ps, IR 1.92%, DRC, LVS and the macros check. Its stages up to its
  detailed route are r44's, placed on the partitions' placement views; a clean `make` builds it from its
  floorplan on the final views, which has not been run.

The project's own physical checks on the r46 databases (`scripts/own_checks_phys.sh --source flow`,
`runs/excerpts/r46_own_checks_phys.txt`) fail on flat timing (func SS setup -26.6 ps, from the top's
reset synchronizer into the grid's filter; shift hold -9.7 ps at SS and -2.6 ps at FF, from `apb_pwdata[22]`
into `u_apb`'s geometry registers, and -8.4 ps at SS from `scan_in[4]` into the first flop of chain 4; 11 `check_setup` problems in shift mode from
`u_apb/register_rst_delay_n`), on flat insertion 696.0 ps and skew 325.1 ps at SS against 595 and 100
ps, and on the grid's pin pitch at its left and right edges (0.048 um against 0.096 um). The hold-buffer
and SLVT shares and the lane's and the top's floorplan checks pass.

The hand-off check on r46 (`make handoff-check`, `runs/excerpts/r46_handoff_check.txt`) ends 78
passed, 12 failed. Every view reads back in the tool that takes it, the partitions' views are the files
that the top's sign-off read, and the SDCs give the project SDC's slack. The 12 failures are the block's
model against flat timing: the model now equals the top timed on the partitions' views within 0.4 ps,
and what remains is those views' own error (on r42, 32 failed, by up to 122.4 ps).

Closed this round (record `runs/r46_top_fourth_round.rst`):
- The top's ECO repairs hold inside its 10 ps margin in every round, repairs again the nets that its
  slew repair made, and has a fourth round (commit e12cff4). Top hold went from -1.0 to +4.0 ps at FF and
  its slew misses from 6 pins to none.
- Each session of the top brings the partitions' masters in its database to the handed-over views, and
  the fourth round routed every net on them: the macros check passes.
- The block's own Liberty model carries the derates, a min library per corner and no double-counted
  output load (commit 0dec511). It now equals the top timed on the partitions' views within 0.4 ps.

Open:
- Block: flat setup -26.6 ps at SS (reset synchronizer into the grid's filter), flat shift-mode hold
  -9.7 ps at SS (`apb_pwdata[22]`, then `scan_in[4]` at -8.4 ps), flat insertion (696.0 ps) and skew (325.1 ps) at SS.
- Grid: its edge pin pitch in the floorplan check.
- The partitions' Liberty views carry no derates in their setup and hold arcs, no separate minimum
  clock-to-output, the SDC's output load twice and ideal input transitions. The top on them, and so the
  block's model, is optimistic against flat timing by up to 61.8 ps (scan inputs on `clk`, setup at SS);
  the chip must time the block flat.
- The handed-over shift SDC read in OpenSTA gives -27.1 ps of hold on `scan_in[4]` at SS, where
  sign-off passes. Its budget reference sits near a mean arrival of 455.5 ps, against 533.9 ps in the
  func mode: OpenSTA passes no clock through a clock gate whose test enable is held at 1, so only 961
  of the 4,673 `clk` clock pins of the func mode carry an arrival into that mean.
- Release 1.0: `make signoff` from a clean checkout at one commit, with the misses above closed.

CI (`bash .ci/run`) ended 17 passed, 0 failed in 1,944 s on 8 cores (`CI_CORES=8`, beside the hand-off
check) on a fresh clone of 0dec511, with an empty HOME; later commits change only records, documents and
pictures.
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
| `make LEVEL-place` | floorplan, power grid, scan and global placement of a level (`ltm_top` builds the partitions' views first) |
| `make LEVEL-cts`, `LEVEL-grt`, `LEVEL-route` | clock tree with hold and setup repair; global route with setup and hold repair on its routes; fill and detailed route |
| `make LEVEL-final` | extraction, final database, netlist, SPEF and GDS of a level, with the clock leaves of port registers later than 95% of the port window after the mean swapped to a faster threshold flavor (`flow/lib/port_trim.tcl`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF (for the block also a min library per corner), netlist, SPEF and both SDCs of every level in `build/handoff/` |
| `make handoff-check` | reads every hand-off view back and times the block's model against flat timing |
| `make LEVEL-eco` | on the extracted routes of every level, with the SDC read again on them: slew repair (on the partitions in two passes, the second on placement estimates), the nets it split or made timed on placement estimates, setup repair by threshold swaps and sizes (on the partitions also by buffering and load splitting), hold buffers at a 10 ps margin (at the top whenever a path is inside it, and the nets that the slew repair made repaired again), every net routed again, and up to two more rounds (three at the top), each in its own session, while slew misses (at the top, or hold misses) remain; at the top the partitions' masters follow their views' LEF |
| `make LEVEL-check-floorplan` | holds the placed level to its floorplan and scan targets |
| `make signoff` | every level to GDS, `signoff run` at every level, then the project's own checks |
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
