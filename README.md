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

One level is signed off: the grid (r36, SIGNOFF PASS). The lane and the top are not, and this is not a
release. Timing is at SS with 5% OCV and 28 ps setup uncertainty, 941 ps, on extracted parasitics of the
routed databases unless said otherwise. The SRAM views are typical only, so every figure with a macro in
its path is an estimate. The figures come from the sign-off runs of the grid (r36, commit 26dec2c), the
lane (r41, ECO of commit dae1df4 on r39's route) and the top (r42, tree onward at commit d512088, built
on the lane's r41 and the grid's r36 final views; its floorplan to placement are r40's, since the lane's
LEF did not change), and from `scripts/own_checks_phys.sh` (commit 86dcfbf) and the hand-off check
(commit d6c05ec) on those databases, unless a row names another run. The flow has moved on since:
the lane's tree step of 86dcfbf and the ECO's second reading of the SDC (d512088) are not in the lane's
r41 database, so a clean `make` rebuilds the lane, and the top after it (see trial L2 in
`runs/r41_eco_split_nets.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup | 941 ps at SS | grid +1.3 ps; lane +30.7 ps (r39: +14.4 ps); top +10.1 ps on its partitions' views, every port budget met (r40: -8.2 ps); flat -9.3 ps, one path from the top's reset synchronizer into the grid (r38: -38.2 ps) | r36, r41, r42 |
| Hold, every corner and mode | no miss | grid +8.7 ps; lane -5.6 ps at FF (7 endpoints, all from input ports), -2.0 ps at TT, +0.3 ps at SS (r39: -19.0 ps at FF); top +3.7 ps at FF, +12.0 ps at TT, +24.1 ps at SS (r40: -22.1 ps at FF); flat +1.4 ps at SS and +3.7 ps at FF in the func mode, -15.7 ps at SS (scan_in[4] into a late curve point register) and -1.2 ps at FF in shift mode | r36, r41, r42 |
| APB clock, scan shift | 200 MHz asynchronous, 100 MHz | both modes timed in sign-off at every level; shift setup passes at the top (3,999.9 ps of slack at SS, flat) | r36, r41, r42 |
| Throughput | at least 4.25 Gpixel/s | 4.2508 Gpixel/s | `+test=workload` |
| Pixel latency, fixed and equal on all lanes | at most 1,960 cycles, spread 0 | 1,956 cycles, spread 0 | `+test=workload` |
| Grid refill, uncontended | at most 6 cycles | 5 cycles on all 712 uncontended refills of the workload frame | `scripts/refill_latency.py` |
| Grid update | within 32,768 cycles | 17,226 cycles at 12 bins (grid alone) | r06 record |
| Eviction FIFO | no overflow | peak 21 of 24 entries at 12 bins | `python3 model/fifo_bound.py` |
| Clock to partition pins, inside partitions | at most 225 ps, 290 ps | lane pins 220.3 to 222.3 ps, grid pin 307.3 ps at SS after the top's tree (placement estimates), 151.0 to 196.3 ps and 262.8 to 315.1 ps in flat timing; lane registers 333.9 ps after their pin at SS (plan 290 ps); lane port skew 58.1 ps at SS (trial L2: 47.3 ps) and top port skew 95.2 ps at SS against 47.05 ps | r42, r41 |
| Insertion delay, skew (flat) | at most 595 ps, 100 ps | 689.0 ps and 310.3 ps at SS, 434.6 ps and 187.3 ps at FF (r38: 626.3 / 258.0 and 392.9 / 164.2 ps) | r42 |
| Hold buffers | under 10% of cell area | lane 6.54%, grid 2.59%, top 4.90%, block 5.95% | r42 |
| Pixel and APB port budgets | 376 / 518 ps, 50% of pclk | in the SDC; every port budget of the top met in sign-off at every corner | r42 |
| Partition utilization, channels | 52% at RTL freeze, 12 um | lane 50.1% (its frozen outline), grid 52.8% at floorplan; 11.88 um channels | r42 own checks, `doc/plan.rst` |
| SLVT share | at most 25% | lane 0.30%, grid 1.49%, top 2.21%, block 0.70% of cells | r42 |
| Routing layers | partitions M1 to M5, top M1 to M7 | every level routed with no marker; DRC and LVS pass at the grid and the lane, and at the top (r42) | r36, r41, r42 |
| Static IR drop | 2.5% top, 0.5% each partition | top 1.91% (VDD) and 1.92% (VSS) fed from the bump array; grid passes; lane 0.46% (VDD) and 0.24% (VSS) | r42, r36, r41 |
| Die area goal, frozen outline | lane 241.866 x 103.680 um, block 351.162 x 562.140 um | lane 25,077 um2 and top 197,402 um2, both their frozen outlines | r41, r42 |
| Cells at synthesis | plan 22,000 / 18,000 / 12,000 | lane 43,022, grid 18,483, top 32,918 | synthesis |
| Line and branch coverage | at least 90% | 99.4% of lines, 98.9% of branches | `scripts/coverage.py` |

## Status

Signed off: the grid. Each level's verdict:
- `ltm_top`: SIGNOFF OPEN in r42 (tree onward at d512088, on the lane's r41 and the grid's r36 views,
  recorded in `runs/signoff.csv`, verdict lines in `runs/excerpts/r42_ltm_top_signoff.txt`). 26 (r40: 23)
  checks pass, among them setup and hold at every corner and in both modes (36 of 36 slack items), DRC,
  routing, LVS, IR, equivalence, gate-level simulation, mutants and the die-area goal. Open, each in
  `signoff/pending`: port skew (95.2 ps at SS; the top's port registers are its scan chains' ends, and
  chains 3 and 4 start and end on u_config's late gated registers), slew (6 pins at the grid's inputs,
  worst 394 ps at SS, left by the ECO's last re-route), and the lane's verdict.
- `ltm_grid`: **SIGNOFF PASS** in r36 (commit 26dec2c, verdict lines in
  `runs/excerpts/r36_ltm_grid_signoff.txt`, figures in `runs/signoff.csv`). All 28 checks pass: setup
  +1.3 ps and hold +8.7 ps at their worst corners, no slew or capacitance miss, IR, DRC, LVS,
  equivalence, gate-level simulation and mutants. The setup margin is thin (1.3 ps on the 663 ps output
  budget), and the paths through its RAMs are estimates on typical-only views.
- `ltm_lane`: SIGNOFF FAIL in r41 (ECO of dae1df4 on r39's route, verdict lines in
  `runs/excerpts/r41_ltm_lane_signoff.txt`), because its hold row had been taken out of
  `signoff/pending` ahead of the run; with the row back, slack and clocks read OPEN
  (`runs/excerpts/r41_lane_pending_rows_check.txt`), so the lane stands OPEN. 26 checks pass, among them
  setup (+30.7 ps), slew and capacitance, routing, DRC, LVS and IR (0.46%). Open: hold -5.6 ps at FF and
  -2.0 ps at TT on input ports (the ECO read the port budgets from a reference register chosen before
  any parasitics; fixed in the flow at d512088, after this database), and port skew 58.1 ps at SS (the
  prefilter's gated tree).
- Trial L2 of the lane (`runs/r41_eco_split_nets.rst`, the flow at 86dcfbf, not the lane's record): hold
  and setup pass at every corner in sign-off, and only two checks miss, port skew by 0.24 ps (47.29 ps,
  four pixel input registers) and slew at 11 scan enable pins at SS (worst 324.5 ps).

The project's own physical checks on r42, r41 and r36 (`runs/excerpts/r42_own_checks_phys.txt`) fail on
flat timing (above) and on the grid's pin pitch at its left and right edges (0.048 um, against 0.096 um);
the hold-buffer and SLVT shares and the lane's and the top's floorplan checks pass. The hand-off check on them
(`runs/excerpts/r42_handoff_check.txt`) passes 72 items and fails 32, all of them the top's Liberty model
against flat timing, optimistic by 9.9 to 122.4 ps, so the chip must time the block flat from the
handed-over netlists and SPEFs.

Closed this round (records `runs/r41_eco_split_nets.rst` and `runs/r42_top_on_lane_r41.rst`):
- The ECO's hold miss after its re-route had a cause other than the re-route. A probe of r39's clock
  arrivals before and after the ECO found them within 7.8 ps of each other. The ECO's slew repair splits
  nets and keeps their names, and the extracted parasitics read again after the repair still described
  the old wires: hold repair saw 55 ps on a scan flop's output that the routed net gives as 27.5 ps. The
  split and new nets are now left out of the extracted file (`flow/lib/spef_except.py`, with a test) and
  estimated from placement. The lane's ECO from r39's route then ended at +30.7 ps setup and +7.5 ps hold
  in the flow (r39: -2.4 and -19.0 ps).
- The flow read the port budgets from a reference register that the SDC chose when it was read with the
  database, before any parasitics: 16.5 ps after the routed tree's mean at FF on the lane. The ECO and
  the final stage now read the SDC again on the extracted wires. With both fixes the lane's trial L2
  passes hold at every corner in sign-off.
- The top's gate moves are bounded by slew (90 ps at SS on placement estimates). Hold buffers at the tree
  fell from 8,314 to 3,365 and at global route from 3,642 to 896, global route ends at -33.8 ps (r40:
  -103.2 ps), and the top's sign-off now passes setup and hold at every corner; its slew misses went from
  36 pins (506 ps) to 6 (394 ps), at other pins.
- The lane's gates moved into a strip are fed from above the delay buffers that the tree builder put
  ahead of them (commit 86dcfbf): in trial L2 the lane's port skew went from 58.1 to 47.3 ps.
- `doc/integration.rst` carries the r42 pin map, clock ports, flat insertion and partition latencies,
  flat timing and the lane's IR.

Open:
- Lane: rebuild with the committed flow (L2's tree and the ECO's SDC reading); then its port skew needs
  a few picoseconds more (zone 5, the pixel input registers, comes through the same delay buffer and five
  more), and slew needs a third ECO round while pins remain over the limit after a re-route.
- Top: port skew from the scan chains that start and end on u_config's gated registers (a chain end on
  an ungated flop, or a gate move that takes a buffer of its own); slew at the grid's inputs left by the
  ECO's last re-route (a third round); the block's flat insertion (689.0 ps) and skew (310.3 ps) at SS,
  over 595 and 100 ps; then a rebuild on the lane's next views.
- Grid: its edge pin pitch in the floorplan check; its setup margin of 1.3 ps. Its stages are stale by
  content, since scripts it shares changed without a change for the grid (the ECO's changes do touch its
  ECO stage), so a clean `make` rebuilds it; r36 stands.
- Release 1.0: not made, since the lane and the top are not signed off.

CI (`bash .ci/run`) ended 17 passed, 0 failed in 658 s on 15 cores on a fresh clone of 66efe1b, with an
empty HOME; later commits change only the README.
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
| `make LEVEL-eco` | on the extracted routes of every level, with the SDC read again on them: slew repair (on the partitions in two passes, the second on placement estimates), the nets it split or made timed on placement estimates, setup repair by threshold swaps and sizes (on the partitions also by buffering and load splitting), hold buffers at a 10 ps margin, every net routed again, and a second round in its own session while slew misses remain |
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
