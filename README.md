# Albizia-LTM

Albizia-LTM is the local tone mapping engine of a TV picture processor. It takes the 8K frame as four
stripes of 1,936 pixels per line, one pixel per cycle per stripe at 1.0625 GHz (941 ps), and multiplies each
pixel by a gain sliced from a bilateral grid of the previous frame and blended with a global curve. It is
built in ASAP7 from three levels: the stripe lane `ltm_lane` (hardened once, placed four times), the grid
partition `ltm_grid` and the top `ltm_top` with the gain banks, the refill crossbar and the APB registers.
`LUMA_BINS` is 12, so the block holds 36 SRAM macros.

![Block after detailed routing and the ECO stage (r40)](runs/pictures/ltm_top_final.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, integration notes
in `doc/integration.rst`, the design review in `doc/design_review.rst` and the test plan in
`doc/testplan.rst`. Runs and their records are in `runs/`.

## Targets and results

One level is signed off: the grid (r36, SIGNOFF PASS). The lane and the top are not, and this is not a
release. Timing is at SS with 5% OCV and 28 ps setup uncertainty, 941 ps, on extracted parasitics of the
routed databases unless said otherwise. The SRAM views are typical only, so every figure with a macro in
its path is an estimate. The figures come from the sign-off runs of the grid (r36, commit 26dec2c), the
lane (r39, flow at 003c507) and the top (r40, flow at 003c507, built on the lane's r39 and the grid's
r36 final views), and from `scripts/own_checks_phys.sh` on the r28, r36 and r38 databases, unless a row
names another run. The flat figures, hold-buffer and SLVT shares and the hand-off check were not rerun
on r39 and r40, so they still rest on r28 and r38.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup | 941 ps at SS | grid +1.3 ps; lane +14.4 ps, every output inside its budget (r28: -128.1 ps on cfg_height[0], -114.0 ps on scan_out[0]); top -8.2 ps on its partitions' views (u_refill/u_write_data into gain bank 0, 1 endpoint), every output inside its budget (r38: -8.1 ps and -4.2 ps on scan_out[14]); flat (r38) -38.2 ps (scan_in[14] into u_lane0's input registers) | r36, r39, r40 |
| Hold, every corner and mode | no miss | grid +8.7 ps; lane -19.0 ps at FF (13 endpoints, a scan hop into the prefilter's gated tree), -15.0 ps at TT, -4.6 ps at SS; top -22.1 ps at FF (55 endpoints), -16.3 ps at TT, -6.6 ps at SS; flat (r38) -13.3 ps at FF, -7.2 ps at SS in shift mode | r36, r39, r40 |
| APB clock, scan shift | 200 MHz asynchronous, 100 MHz | both modes timed in sign-off at every level; shift setup passes at the top (3,778 ps of slack at SS, flat) | r36, r28, r38 |
| Throughput | at least 4.25 Gpixel/s | 4.2508 Gpixel/s | `+test=workload` |
| Pixel latency, fixed and equal on all lanes | at most 1,960 cycles, spread 0 | 1,956 cycles, spread 0 | `+test=workload` |
| Grid refill, uncontended | at most 6 cycles | 5 cycles on all 712 uncontended refills of the workload frame | `scripts/refill_latency.py` |
| Grid update | within 32,768 cycles | 17,226 cycles at 12 bins (grid alone) | r06 record |
| Eviction FIFO | no overflow | peak 21 of 24 entries at 12 bins | `python3 model/fifo_bound.py` |
| Clock to partition pins, inside partitions | at most 225 ps, 290 ps | lane pins 217.1 to 219.0 ps, grid pin 291.1 ps at SS after the top's tree (placement estimates); lane registers 335.2 ps after their pin at SS (r28: 310.2 ps); lane port skew 51.7 ps (TT and FF pass) and top port skew 93.7 ps at SS (r38: 56.3 ps) against 47.05 ps | r38, r39, r40 |
| Insertion delay, skew (flat) | at most 595 ps, 100 ps | 626.3 ps and 258.0 ps at SS, 392.9 ps and 164.2 ps at FF (r20: 854.0 / 439.7 and 563.3 / 279.7 ps) | r38 |
| Hold buffers | under 10% of cell area | lane 7.56%, grid 2.59%, top 4.32%, block 6.63% | r38 |
| Pixel and APB port budgets | 376 / 518 ps, 50% of pclk | in the SDC; every output of the top inside its budget in sign-off | r40 |
| Partition utilization, channels | 52% at RTL freeze, 12 um | lane 52.7%, grid 52.8% at floorplan; 11.88 um channels | `doc/plan.rst` |
| SLVT share | at most 25% | lane 0.44%, grid 1.49%, top 2.14%, block 0.78% of cells | r38 |
| Routing layers | partitions M1 to M5, top M1 to M7 | grid and top routed with no marker, LVS passes at both; lane routed with no marker, DRC and LVS pass (r39; r28 had 14 markers and 3 shorts); top routed with no marker, DRC and LVS pass (r38 had 28 M4 markers inside u_lane2, the lane's own) | r36, r39, r40 |
| Static IR drop | 2.5% top, 0.5% each partition | top 1.92% fed from the bump array (r38: 1.37%); grid passes; lane 0.46% on 2.7 um straps (r28: 0.98% on 5.4 um) | r40, r36, r39 |
| Die area goal, frozen outline | lane 241.866 x 103.680 um, block 351.162 x 562.140 um | lane 25,077 um2 and top 197,402 um2, both their frozen outlines (r28 and r38: 23,793 and 178,609 um2) | r39, r40 |
| Cells at synthesis | plan 22,000 / 18,000 / 12,000 | lane 43,022, grid 18,483, top 32,918 | synthesis |
| Line and branch coverage | at least 90% | 99.4% of lines, 98.9% of branches | `scripts/coverage.py` |

## Status

Signed off: the grid. Each level's verdict:
- `ltm_top`: SIGNOFF FAIL in r40 (flow at 003c507, built on the lane's r39 and the grid's r36 views,
  recorded in `runs/signoff.csv`, verdict lines in `runs/excerpts/r40_ltm_top_signoff.txt`). 23 checks
  pass, among them DRC, routing, LVS, IR (1.92%), capacitance, equivalence, gate-level simulation and
  mutants; the die-area goal now passes. Open, each in `signoff/pending`: setup -8.2 ps (1 endpoint into a
  gain bank), hold -22.1 ps at FF (55 endpoints), slew (36 pins at u_config's clock gates) and port skew
  (93.7 ps at SS), and the lane's open verdict. The checks `drc` and `goals` read FAIL in that run only
  because r38's rows had nothing left under them; those rows are removed, and a run of slack, clocks,
  electrical and levels with the new rows reads OPEN in each (`runs/excerpts/r40_pending_rows_check.txt`).
- `ltm_grid`: **SIGNOFF PASS** in r36 (commit 26dec2c, verdict lines in
  `runs/excerpts/r36_ltm_grid_signoff.txt`, figures in `runs/signoff.csv`). All 28 checks pass: setup
  +1.3 ps and hold +8.7 ps at their worst corners, no slew or capacitance miss, IR, DRC, LVS,
  equivalence, gate-level simulation and mutants. The setup margin is thin (1.3 ps on the 663 ps output
  budget), and the paths through its RAMs are estimates on typical-only views.
- `ltm_lane`: SIGNOFF OPEN in r39 (flow at 003c507, verdict lines in
  `runs/excerpts/r39_ltm_lane_signoff.txt`, figures in `runs/signoff.csv`). 26 checks pass (r28: 20),
  among them setup (+14.4 ps), slew and capacitance at every corner, routing, DRC, LVS, IR (0.46%) and
  the die-area goal. Open, each in `signoff/pending`: hold -19.0 ps at FF (13 endpoints) and port skew
  51.7 ps at SS, both in the prefilter's gated tree.

The project's own physical checks (r38, `runs/excerpts/r38_own_checks_phys.txt`) fail on flat timing
(above) and on the grid's pin pitch at its left and right edges (0.048 um, against 0.096 um), and they
report 11 unconstrained endpoints in shift mode (explained below). Flat setup misses on scan_in[14]
into lane 0, on the reset synchronizer's output into the grid and on pix_out_ready into the lanes
(-38.2 ps, 1,206 ps in all). The hand-off check (`runs/excerpts/r38_handoff_check.txt`) passes 72 items
and fails 32: the top's Liberty model is optimistic against flat timing by 11.5 to 134.7 ps at SS, so
the chip must time the block flat from the handed-over netlists and SPEFs.

Closed this round (record `runs/r39_lane_zones.rst`):
- The lane's hold and setup on its frozen outline had a cause in its clock tree. The line buffers wall
  the lane off, clock nets (M4 and M5) cross between the walls only through a strip above or below
  them, and the tree builder estimates straight wires: on the global routes the register tree arrived
  up to 97 ps later than estimated and the registers spread over 163 ps. The tree is now split by zones
  (a zone buffer per zone in the strip, the prefilter's gate moved into the north strip, the two largest
  gates on the root, RAMs hung only beside register leaves). Global route went from -179.5 ps to +22.5
  ps with hold +8.5 ps, in 12 recorded trials.
- The lane takes its frozen outline (241.866 x 103.680 um), 2.7 um straps, chains that end at their
  pins and BUFx6f port buffers, and its ECO no longer passes through: its route and the ECO's re-route
  both end with no marker. Its sign-off went from 20 to 26 checks passed; setup from -128.1 to +14.4 ps,
  slew from 279 pins to none, IR from 0.98% to 0.46%, and routing, DRC and LVS pass. Hold went from -3.1
  to -19.0 ps at FF: the ECO's re-route of every net takes 29 ps of its 10 ps margin back, and a 30 ps
  margin left a re-route that did not converge.
- The top, rebuilt on the new lane (record `runs/r40_top_on_frozen_lane.rst`), takes its frozen outline;
  its DRC passes, since the lane's south-strip markers are gone, and so does its die-area goal. The
  trunk's hub needed the own tree's root beside it: left where the tree builder put it, it drew a
  repeater that took the own tree behind the branches, and the tree stage stopped.
- The plan's clock and floorplan sections were reviewed for the change; the findings and their fixes
  are in `doc/design_review.rst` ("Lane outline and tree review").

Earlier rounds (records `runs/r38_top_gated_branches.rst` and before) moved the top's late clock
gates past its long-leaf buffers (r38: top setup -8.1 ps, slew none, port skew 56.3 ps), signed the grid
off with buffering in its ECO (r36), fenced the top's APB block (r37), made the ECO's slew repair work on new nets, gave the top a mesh inside the deck's M9 width limit
(1.7 um straps; IR 1.17% and 1.37% on r35), took the lane to global route on its frozen outline (r34:
no overflow, but hold -98.5 ps), found the 11 unconstrained shift-mode endpoints to be the reset
synchronizers' first stages under set_max_delay, built the top on the partitions' final views, moved
the top's gated branches up its own tree, set its placement density to 0.60, and added the mutant
equivalence proofs to CI.

Open:
- Top: the tree step's gate moves (84 on the taller spine) hung 31 of u_config's clock gates on one
  BUFx8, which gives the slew misses (506 ps) and the port skew (93.7 ps at SS); the moves need a load
  bound. Hold (-22.1 ps at FF): each ECO round repairs it to +10 ps and its re-route of every net, clock
  nets too, takes that back. The hold repairs at the tree and global route put in 2.9 and 5.6 times r38's
  buffers, which set the worst setup at global route (-103.2 ps); the ECO brings it to -8.2 ps.
  Feeding long-leaf buffers from the net above their leaf (a trial on r38, not in the flow) is still the
  lead for hold. The flat checks and hand-off views were not rerun on r40.
- Lane: hold (-19.0 ps at FF after the ECO's re-route) and port skew at SS (51.7 ps), both in the
  prefilter's gated tree, whose branches still arrive up to 51 ps later on the global routes than
  estimated; its mean insertion of 335.2 ps at SS, over the plan's 290 ps.
- Grid: its edge pin pitch in the floorplan check; its setup margin of 1.3 ps. Its stages are stale by
  content, since scripts it shares changed this round without a change for the grid, so a clean `make`
  rebuilds it; it was not rebuilt here, and r36 stands.
- Release 1.0: not made, since the lane and the top are not signed off.

CI (`bash .ci/run`) ended 17 passed, 0 failed in 575 s on 15 cores on a fresh clone of 1a6aaf6; later
commits change only the README.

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
| `make LEVEL-eco` | on the extracted routes of every level: slew repair (on the partitions in two passes, the second on placement estimates), setup repair by threshold swaps and sizes (on the partitions also by buffering and load splitting), hold buffers at a 10 ps margin, every net routed again, and a second round in its own session while slew misses remain |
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
