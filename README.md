# Albizia-LTM

Albizia-LTM is the local tone mapping engine of a TV picture processor. It takes the 8K frame as four
stripes of 1,936 pixels per line, one pixel per cycle per stripe at 1.0625 GHz (941 ps), and multiplies each
pixel by a gain sliced from a bilateral grid of the previous frame and blended with a global curve. It is
built in ASAP7 from three levels: the stripe lane `ltm_lane` (hardened once, placed four times), the grid
partition `ltm_grid` and the top `ltm_top` with the gain banks, the refill crossbar and the APB registers.
`LUMA_BINS` is 12, so the block holds 36 SRAM macros.

![Block after detailed routing and the ECO stage (r42)](runs/pictures/ltm_top_final.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, integration notes
in `doc/integration.rst`, the design review in `doc/design_review.rst` and the test plan in
`doc/testplan.rst`. Runs and their records are in `runs/`.

## Targets and results

One level is signed off: the grid (r43, SIGNOFF PASS). The lane is SIGNOFF OPEN on one item, port skew,
by 0.11 ps; the top is not signed off, and this is not a release. Timing is at SS with 5% OCV and 28 ps
setup uncertainty, 941 ps, on extracted parasitics of the routed databases unless said otherwise. The SRAM
views are typical only, so every figure with a macro in its path is an estimate. Every level was rebuilt
from synthesis in r43 (`runs/r43_rebuild_and_tree_trials.rst`): the grid's and the lane's figures come
from their r43 sign-off runs (flow at commit 75444aa). The top's figures still come from r42 (tree onward
at commit d512088, on the lane's r41 and the grid's r36 views), with `scripts/own_checks_phys.sh` and the
hand-off check on r42's databases; its rebuild on the r43 views (r44, with the scan chain change of
df6d4bc) was stopped in its ECO and is not a record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup | 941 ps at SS | grid +4.7 ps (r36: +1.3 ps); lane +27.8 ps (r41: +30.7 ps); top +10.1 ps on its partitions' views, every port budget met (r40: -8.2 ps); flat -9.3 ps, one path from the top's reset synchronizer into the grid (r38: -38.2 ps) | r43, r42 |
| Hold, every corner and mode | no miss | grid +2.8 ps (r36: +8.7 ps); lane +6.7 ps at FF, +11.3 ps at TT, +7.1 ps at SS (r41: -5.6 ps at FF); top +3.7 ps at FF, +12.0 ps at TT, +24.1 ps at SS (r40: -22.1 ps at FF); flat +1.4 ps at SS and +3.7 ps at FF in the func mode, -15.7 ps at SS (scan_in[4] into a late curve point register) and -1.2 ps at FF in shift mode | r43, r42 |
| APB clock, scan shift | 200 MHz asynchronous, 100 MHz | both modes timed in sign-off at every level; shift setup passes at the top (3,999.9 ps of slack at SS, flat) | r43, r42 |
| Throughput | at least 4.25 Gpixel/s | 4.2508 Gpixel/s | `+test=workload` |
| Pixel latency, fixed and equal on all lanes | at most 1,960 cycles, spread 0 | 1,956 cycles, spread 0 | `+test=workload` |
| Grid refill, uncontended | at most 6 cycles | 5 cycles on all 712 uncontended refills of the workload frame | `scripts/refill_latency.py` |
| Grid update | within 32,768 cycles | 17,226 cycles at 12 bins (grid alone) | r06 record |
| Eviction FIFO | no overflow | peak 21 of 24 entries at 12 bins | `python3 model/fifo_bound.py` |
| Clock to partition pins, inside partitions | at most 225 ps, 290 ps | lane pins 220.3 to 222.3 ps, grid pin 307.3 ps at SS after the top's tree (placement estimates), 151.0 to 196.3 ps and 262.8 to 315.1 ps in flat timing; lane registers 333.5 ps after their pin at SS (mean; plan 290 ps); lane port skew 47.16 ps at SS (r41: 58.1 ps) and top port skew 95.2 ps at SS against 47.05 ps | r42, r43 |
| Insertion delay, skew (flat) | at most 595 ps, 100 ps | 689.0 ps and 310.3 ps at SS, 434.6 ps and 187.3 ps at FF (r38: 626.3 / 258.0 and 392.9 / 164.2 ps) | r42 |
| Hold buffers | under 10% of cell area | lane 6.54%, grid 2.59%, top 4.90%, block 5.95% | r42 |
| Pixel and APB port budgets | 376 / 518 ps, 50% of pclk | in the SDC; every port budget of the top met in sign-off at every corner | r42 |
| Partition utilization, channels | 52% at RTL freeze, 12 um | lane 50.1% (its frozen outline), grid 52.8% at floorplan; 11.88 um channels | r42 own checks, `doc/plan.rst` |
| SLVT share | at most 25% | lane 0.30%, grid 1.49%, top 2.21%, block 0.70% of cells | r42 |
| Routing layers | partitions M1 to M5, top M1 to M7 | every level routed with no marker; DRC and LVS pass at the grid and the lane (r43), and at the top (r42) | r43, r42 |
| Static IR drop | 2.5% top, 0.5% each partition | top 1.91% (VDD) and 1.92% (VSS) fed from the bump array; grid passes; lane 0.46% (VDD) and 0.24% (VSS) | r42, r43 |
| Die area goal, frozen outline | lane 241.866 x 103.680 um, block 351.162 x 562.140 um | lane 25,077 um2 and top 197,402 um2, both their frozen outlines | r43, r42 |
| Cells at synthesis | plan 22,000 / 18,000 / 12,000 | lane 43,022, grid 18,483, top 32,918 | synthesis |
| Line and branch coverage | at least 90% | 99.4% of lines, 98.9% of branches | `scripts/coverage.py` |

## Status

Signed off: the grid. Each level's verdict:
- `ltm_grid`: **SIGNOFF PASS** in r43 (rebuilt from synthesis, flow at 75444aa, verdict lines in
  `runs/excerpts/r43_ltm_grid_signoff.txt`, figures in `runs/signoff.csv`). All 28 checks pass: setup
  +4.7 ps and hold +2.8 ps at their worst corners, no slew or capacitance miss, IR, DRC, LVS,
  equivalence, gate-level simulation and mutants. The paths through its RAMs are estimates on
  typical-only views.
- `ltm_lane`: SIGNOFF OPEN in r43 (rebuilt from synthesis, flow at 75444aa, verdict lines in
  `runs/excerpts/r43_ltm_lane_signoff.txt`). Setup (+27.8 ps), hold at every corner and in both modes (36
  of 36 slack items), slew and capacitance, routing, LVS and IR pass. Open, in `signoff/pending`: port
  skew, 47.16 ps at SS against 47.05 ps (7 of 2,069 port registers, the pixel input registers of zone 5).
- `ltm_top`: not signed off. Its last sign-off, r42 (tree onward at d512088, on the lane's r41 and the
  grid's r36 views, verdict lines in `runs/excerpts/r42_ltm_top_signoff.txt`), read SIGNOFF OPEN with 26
  checks passing, among them setup and hold at every corner and in both modes, DRC, routing, LVS, IR,
  equivalence, gate-level simulation, mutants and the die-area goal; open were port skew (95.2 ps at SS,
  from scan chains that started and ended on u_config's gated registers), slew (6 pins at the grid's
  inputs, worst 394 ps at SS) and the lane's verdict. Its rebuild on the r43 views (r44,
  `runs/r44_top_on_r43_views.rst`) was stopped in its ECO's second round and has no final database: after
  the first round the flow read -7.8 ps of setup, -2.9 ps of hold and 27 slew pins, and on its extracted
  route the port registers stood at most 23.7 ps from their mean at SS (r42: 95.2 ps), an estimate.

The project's own physical checks and the hand-off check were last run on r42, r41 and r36
(`runs/excerpts/r42_own_checks_phys.txt`, `runs/excerpts/r42_handoff_check.txt`), and not on r43: they
failed on flat timing (flat SS setup -9.3 ps, shift SS hold -15.7 ps, flat insertion 689.0 ps and skew
310.3 ps at SS) and on the grid's pin pitch at its left and right edges (0.048 um, against 0.096 um);
the hold-buffer and SLVT shares and the lane's and the top's floorplan checks passed. The hand-off check
failed 32 items, all of them the top's Liberty model against flat timing (optimistic by 9.9 to 122.4 ps),
so the chip must time the block flat from the handed-over netlists and SPEFs.

Closed this round (record `runs/r43_rebuild_and_tree_trials.rst`):
- Every level was rebuilt from synthesis on a new machine. The lane repeated trial L2 of r41 to the
  picosecond up to its ECO's second round.
- The ECO runs a third round while slew misses remain (commit 75444aa): the lane's second round left 35
  pins over the limit at SS and FF, the third repaired them, and the lane's slew now passes in sign-off
  (L2: 11 pins at SS).
- The lane's hold passes at every corner (r41: -5.6 ps at FF), with the ECO's SDC read on the extracted
  wires (d512088) now in its database.
- The grid passes sign-off on its rebuilt database, with 4.7 ps of setup (r36: 1.3 ps).
- The top's scan chains start and end on ungated flops (commit df6d4bc); at placement all 16 ends are
  ungated, where chains 3 and 4 of r42 ran to u_config's late gated registers. On r44's extracted route
  the port registers stand at most 23.7 ps from their mean at SS (r42's sign-off: 95.2 ps); sign-off has
  not measured it.

Tried and not kept: four rules that removed the lane's delay buffers on the tree's global routes (trials
B to E in r43). They balanced zone 5, but took 1,000 to 2,200 more hold buffers or lost 46 ps of setup.

Open:
- Lane: port skew by 0.11 ps at SS (zone 5, the pixel input registers, behind ten delay buffers).
- Top: rebuild on the r43 views to sign-off (r44 was stopped in its ECO, whose rounds take over an hour
  each at the top); then its port skew with the new chain ends in sign-off, the slew at the grid's inputs after the ECO's third round, the block's flat insertion (689.0 ps)
  and skew (310.3 ps) at SS, over 595 and 100 ps, and the flat and shift-mode misses above.
- Grid: its edge pin pitch in the floorplan check.
- Own checks and the hand-off check on the r43 and r44 databases.
- Release 1.0: not made, since the lane and the top are not signed off.

CI (`bash .ci/run`) ended 17 passed, 0 failed in 2,833 s on 4 cores (`CI_CORES=4`, the machine busy with
the top's ECO) on a fresh clone of f106435, with an empty HOME; later commits change only records,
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
| `make LEVEL-place` | floorplan, power grid, scan and global placement of a level (`ltm_top` builds the partitions' views first) |
| `make LEVEL-cts`, `LEVEL-grt`, `LEVEL-route` | clock tree with hold and setup repair; global route with setup and hold repair on its routes; fill and detailed route |
| `make LEVEL-final` | extraction, final database, netlist, SPEF and GDS of a level |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and both SDCs of every level in `build/handoff/` |
| `make handoff-check` | reads every hand-off view back and times the block's model against flat timing |
| `make LEVEL-eco` | on the extracted routes of every level, with the SDC read again on them: slew repair (on the partitions in two passes, the second on placement estimates), the nets it split or made timed on placement estimates, setup repair by threshold swaps and sizes (on the partitions also by buffering and load splitting), hold buffers at a 10 ps margin, every net routed again, and up to two more rounds, each in its own session, while slew misses remain |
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
