# Albizia-LTM

Albizia-LTM is the local tone mapping engine of a TV picture processor. It takes the 8K frame as four
stripes of 1,936 pixels per line, one pixel per cycle per stripe at 1.0625 GHz (941 ps), and multiplies each
pixel by a gain sliced from a bilateral grid of the previous frame and blended with a global curve. It is
built in ASAP7 from three levels: the stripe lane `ltm_lane` (hardened once, placed four times), the grid
partition `ltm_grid` and the top `ltm_top` with the gain banks, the refill crossbar and the APB registers.
`LUMA_BINS` is 12, so the block holds 36 SRAM macros.

![Block after detailed routing and the ECO stage (r38)](runs/pictures/ltm_top_final.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, integration notes
in `doc/integration.rst`, the design review in `doc/design_review.rst` and the test plan in
`doc/testplan.rst`. Runs and their records are in `runs/`.

## Targets and results

One level is signed off: the grid (r36, SIGNOFF PASS). The lane and the top are not, and this is not a
release. Timing is at SS with 5% OCV and 28 ps setup uncertainty, 941 ps, on extracted parasitics of the
routed databases unless said otherwise. The SRAM views are typical only, so every figure with a macro in
its path is an estimate. The figures come from the sign-off runs of the grid (r36, commit 26dec2c), the
lane (r28, commit 98ed002) and the top (r38, commit fe61c51, built on the lane's r28 and the grid's r36
final views), and from `scripts/own_checks_phys.sh` on the r28, r36 and r38 databases, unless a row names
another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup | 941 ps at SS | grid +1.3 ps; lane -128.1 ps (cfg_height[0], 16 endpoints) and -114.0 ps on scan_out[0]; top -8.1 ps on its partitions' views (scan_in[14] into u_lane0, 2 endpoints) and -4.2 ps on scan_out[14]; flat -38.2 ps (scan_in[14] into u_lane0's input registers) | r36, r28, r38 |
| Hold, every corner and mode | no miss | grid +8.7 ps; lane -3.1 ps at FF (1 endpoint); top -13.3 ps at FF (4 endpoints, one scan link into the crossbar), -10.4 ps at TT, -3.7 ps at SS; flat -13.3 ps at FF, -7.2 ps at SS in shift mode | r36, r28, r38 |
| APB clock, scan shift | 200 MHz asynchronous, 100 MHz | both modes timed in sign-off at every level; shift setup passes at the top (3,778 ps of slack at SS, flat) | r36, r28, r38 |
| Throughput | at least 4.25 Gpixel/s | 4.2508 Gpixel/s | `+test=workload` |
| Pixel latency, fixed and equal on all lanes | at most 1,960 cycles, spread 0 | 1,956 cycles, spread 0 | `+test=workload` |
| Grid refill, uncontended | at most 6 cycles | 5 cycles on all 712 uncontended refills of the workload frame | `scripts/refill_latency.py` |
| Grid update | within 32,768 cycles | 17,226 cycles at 12 bins (grid alone) | r06 record |
| Eviction FIFO | no overflow | peak 21 of 24 entries at 12 bins | `python3 model/fifo_bound.py` |
| Clock to partition pins, inside partitions | at most 225 ps, 290 ps | lane pins 217.1 to 219.0 ps, grid pin 291.1 ps at SS after the top's tree (placement estimates); lane registers 310 ps after their pin; lane port skew 57.3 ps and top port skew 56.3 ps at SS against 47.05 ps | r38, r28 |
| Insertion delay, skew (flat) | at most 595 ps, 100 ps | 626.3 ps and 258.0 ps at SS, 392.9 ps and 164.2 ps at FF (r20: 854.0 / 439.7 and 563.3 / 279.7 ps) | r38 |
| Hold buffers | under 10% of cell area | lane 7.56%, grid 2.59%, top 4.32%, block 6.63% | r38 |
| Pixel and APB port budgets | 376 / 518 ps, 50% of pclk | in the SDC; the top's output budgets miss by 4.2 ps at SS on scan_out[14] in sign-off | r38 |
| Partition utilization, channels | 52% at RTL freeze, 12 um | lane 52.7%, grid 52.8% at floorplan; 11.88 um channels | `doc/plan.rst` |
| SLVT share | at most 25% | lane 0.44%, grid 1.49%, top 2.14%, block 0.78% of cells | r38 |
| Routing layers | partitions M1 to M5, top M1 to M7 | grid and top routed with no marker, LVS passes at both; lane 14 router markers in one spot, 3 shorts (r28); top DRC: 28 M4 markers at (84, 231 to 235) um, which are the lane's own south-channel markers inside u_lane2, and no M9 marker | r36, r28, r38 |
| Static IR drop | 2.5% top, 0.5% each partition | top 1.37% fed from the bump array; grid passes; lane 0.98% VSS, 0.67% VDD | r38, r36, r28 |
| Die area goal, frozen outline | lane 241.866 x 103.680 um, block 351.162 x 562.140 um | lane 23,793 um2 against 24,951; top 178,609 um2 against 197,402, since it follows the lane's outline | r28, r38 |
| Cells at synthesis | plan 22,000 / 18,000 / 12,000 | lane 43,022, grid 18,483, top 32,918 | synthesis |
| Line and branch coverage | at least 90% | 99.4% of lines, 98.9% of branches | `scripts/coverage.py` |

## Status

Signed off: the grid. Each level's verdict:
- `ltm_top`: SIGNOFF FAIL in r38 (commit fe61c51, recorded in `runs/signoff.csv`, verdict lines in
  `runs/excerpts/r38_ltm_top_signoff.txt`). 23 checks pass, among them slew and capacitance at every
  corner, clock slew, IR drop (1.37% on the bump array), LVS, routing, equivalence, gate-level
  simulation, crossings, coverage and mutants. Open, each in `signoff/pending`: setup -8.1 ps (2
  endpoints) and an output -4.2 ps, both on lane 0's scan chain ports; hold -13.3 ps at FF, -10.4 ps at
  TT and -3.7 ps at SS on one scan link; port skew 56.3 ps at SS; 28 M4 DRC markers at one spot inside lane 2, the lane's own; the
  die-area goal, and the lane's open verdict. The check `electrical` and one row of `clocks` fail only
  because r32's pending rows for slew had nothing left under them; those rows are removed.
- `ltm_grid`: **SIGNOFF PASS** in r36 (commit 26dec2c, verdict lines in
  `runs/excerpts/r36_ltm_grid_signoff.txt`, figures in `runs/signoff.csv`). All 28 checks pass: setup
  +1.3 ps and hold +8.7 ps at their worst corners, no slew or capacitance miss, IR, DRC, LVS,
  equivalence, gate-level simulation and mutants. The setup margin is thin (1.3 ps on the 663 ps output
  budget), and the paths through its RAMs are estimates on typical-only views.
- `ltm_lane`: SIGNOFF OPEN in r28 (commit 98ed002). 20 checks pass. Open: setup -128.1 ps (cfg_height[0])
  and scan_out[0] -114.0 ps, hold -3.1 ps at FF, port skew 57.3 ps, slew (279 pins at SS), one
  capacitance pin, IR 0.98%, the die-area goal, and 14 router markers in one spot of the south channel
  that give 3 shorts.

The project's own physical checks (r38, `runs/excerpts/r38_own_checks_phys.txt`) fail on flat timing
(above) and on the grid's pin pitch at its left and right edges (0.048 um, against 0.096 um), and they
report 11 unconstrained endpoints in shift mode (explained below). Flat setup misses on scan_in[14]
into lane 0, on the reset synchronizer's output into the grid and on pix_out_ready into the lanes
(-38.2 ps, 1,206 ps in all). The hand-off check (`runs/excerpts/r38_handoff_check.txt`) passes 72 items
and fails 32: the top's Liberty model is optimistic against flat timing by 11.5 to 134.7 ps at SS, so
the chip must time the block flat from the handed-over netlists and SPEFs.

Closed this round (record `runs/r38_top_gated_branches.rst`):
- The top's late crossbar readers had a cause in its tree. The step that lifts a late clock gate up the
  own tree stopped at the long-leaf buffers, so readers 3 and 0 kept their registers 236 and 100 ps after
  the mean at SS, and their chains start at scan ports. Every own-tree buffer now counts as a level; the
  latest register after the tree went from 821.5 to 614.9 ps, hold buffers from 5,036 to 3,564 before
  the ECO, and the extracted route from -45.9 ps / -284.6 ps and hold -43.7 ps (r37) to -2.9 ps / -2.9 ps
  and hold -23.3 ps.
- The top's ECO (two rounds, each with a full global route that now must end without overflow) ends with
  no route marker, and sign-off reads (r32, then r38): setup -42.2 ps, then -8.1 ps; slew 635 pins, then
  none; clock slew at TT 248.5 ps, then a pass; port skew 76.2 ps, then 56.3 ps; DRC 89 markers, then 28.
  Hold is worse: -2.1 ps, then -13.3 ps at FF.
- r36 and r37 (previous round): the grid signs off, with buffering moves in its ECO's setup repair; the
  top's APB block and geometry registers are fenced during global placement, which took its placement
  overflow from 609 to 0.

Earlier rounds (records `runs/r33_grid_eco_slew.rst` to `runs/r35_top_eco_regression.rst` and before)
made the ECO's slew repair work on new nets, gave the top a mesh inside the deck's M9 width limit
(1.7 um straps; IR 1.17% and 1.37% on r35), took the lane to global route on its frozen outline (r34:
no overflow, but hold -98.5 ps), found the 11 unconstrained shift-mode endpoints to be the reset
synchronizers' first stages under set_max_delay, built the top on the partitions' final views, moved
the top's gated branches up its own tree, set its placement density to 0.60, and added the mutant
equivalence proofs to CI.

Open:
- Top: hold. Each ECO round repairs hold to +10 ps, and its re-route of every net, clock nets too,
  takes up to 31 ps of that back at FF; the worst link is inside the crossbar, where a gated tree's
  long-leaf buffer puts some registers 70 ps after their siblings at FF. A stage that mends the last
  misses and routes only their nets stopped in the router with DRT-1231 on an unchanged scan flop's pin,
  three times (r38). Feeding each long-leaf buffer from the net above its leaf took hold TNS after the
  route from -240.4 to -47.1 ps, but left scan_in[4] at -33.6 ps and setup at -16.7 ps (a trial to the
  route, not in the flow). Also open: scan_in[14] and scan_out[14] (the lane's chain end and 390 ps of wire to
  the ports), port skew at SS from u_config's curve registers, and 28 M4 markers at (84, 233) um, which lie inside u_lane2 at the lane's own south-channel markers. In
  flat timing pix_out_ready still misses into the lanes (-28.9 ps into u_lane2), where the 376 ps input
  budget and the lane's own input budget must be brought together, and so does the reset
  synchronizer's output into the grid (-34.0 ps).
- Lane: its clock tree around the line buffers (M4 is its only east-west clock layer and is blocked over
  them), the input hold budgets that load its input paths with hold buffers, cfg_height (a hold buffer
  and a BUFx2 port buffer drive 51.7 fF under the line buffers, and an OR5x1 then takes 365 ps), the
  chain end at scan_out[0], slew, IR, the south-channel markers and its outline (r34).
- Grid: its edge pin pitch in the floorplan check; its setup margin of 1.3 ps.
- Release 1.0: not made, since the lane and the top are not signed off.

CI (`bash .ci/run`) ended 17 passed, 0 failed in 548 s on 15 cores on a fresh clone of 8f8100e.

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
| `make LEVEL-eco` | on the extracted routes of the grid and the top: slew repair (on the grid in two passes, the second on placement estimates), setup repair by threshold swaps and sizes (on the grid also by buffering and load splitting), hold buffers, every net routed again, and a second round in its own session while slew misses remain; the lane passes through |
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
