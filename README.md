# Albizia-LTM

Albizia-LTM is the local tone mapping engine of a TV picture processor. It takes the 8K frame as four
stripes of 1,936 pixels per line, one pixel per cycle per stripe at 1.0625 GHz (941 ps), and multiplies each
pixel by a gain sliced from a bilateral grid of the previous frame and blended with a global curve. It is
built in ASAP7 from three levels: the stripe lane `ltm_lane` (hardened once, placed four times), the grid
partition `ltm_grid` and the top `ltm_top` with the gain banks, the refill crossbar and the APB registers.
`LUMA_BINS` is 12, so the block holds 36 SRAM macros.

![Block after detailed routing and the ECO stage (r32)](runs/pictures/ltm_top_final.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, integration notes
in `doc/integration.rst`, the design review in `doc/design_review.rst` and the test plan in
`doc/testplan.rst`. Runs and their records are in `runs/`.

## Targets and results

No level is signed off, and this is not a release. Timing is at SS with 5% OCV and 28 ps setup
uncertainty, 941 ps, on extracted parasitics of the routed databases unless said otherwise. The SRAM views
are typical only, so every figure with a macro in its path is an estimate. The figures come from the sign-off
runs of the grid (r33, flow at commit 08d535a, sign-off at 5d15f54), the lane (r28, commit 98ed002) and
the top (r32, commit 1ca16ff, built on the lane's r28 and the grid's r29 final views), and from
`scripts/own_checks_phys.sh` on the r28, r29 and r32 databases, unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup | 941 ps at SS | grid -18.0 ps on 7 of 224 output endpoints (gain_wr_data[27]); lane -128.1 ps (cfg_height[0], 16 endpoints) and -114.0 ps on scan_out[0]; top -42.2 ps on its partitions' views (pix_out_ready[0] into u_lane0, 11 endpoints); flat -52.5 ps (u_lane0's scan chain end to scan_out[14]) | r33, r28, r32 |
| Hold, every corner and mode | no miss | grid +8.5 ps; lane -3.1 ps at FF (1 endpoint); top -2.1 ps at FF (1 endpoint); flat -37.7 ps at SS from scan_in[2], -3.2 ps at FF | r33, r28, r32 |
| APB clock, scan shift | 200 MHz asynchronous, 100 MHz | both modes timed in sign-off at every level; shift setup passes at the top (3,600 ps of slack at SS) | r33, r28, r32 |
| Throughput | at least 4.25 Gpixel/s | 4.2508 Gpixel/s | `+test=workload` |
| Pixel latency, fixed and equal on all lanes | at most 1,960 cycles, spread 0 | 1,956 cycles, spread 0 | `+test=workload` |
| Grid refill, uncontended | at most 6 cycles | 5 cycles on all 712 uncontended refills of the workload frame | `scripts/refill_latency.py` |
| Grid update | within 32,768 cycles | 17,226 cycles at 12 bins (grid alone) | r06 record |
| Eviction FIFO | no overflow | peak 21 of 24 entries at 12 bins | `python3 model/fifo_bound.py` |
| Clock to partition pins, inside partitions | at most 225 ps, 290 ps | lane pins 216.1 to 217.9 ps, grid pin 290.0 ps at SS after the top's tree; lane registers 310 ps after their pin; lane port skew 57.3 ps and top port skew 76.2 ps against 47.05 ps | r32, r28 |
| Insertion delay, skew (flat) | at most 595 ps, 100 ps | 663.2 ps and 272.2 ps at SS, 404.7 ps and 155.5 ps at FF (r20: 854.0 / 439.7 and 563.3 / 279.7 ps) | r32 |
| Hold buffers | under 10% of cell area | lane 7.56%, grid 2.25%, top 4.09%, block 6.57% | r32 |
| Pixel and APB port budgets | 376 / 518 ps, 50% of pclk | in the SDC; the top's output budgets pass in sign-off | r32 |
| Partition utilization, channels | 52% at RTL freeze, 12 um | lane 52.7%, grid 52.8% at floorplan; 11.88 um channels | `doc/plan.rst` |
| SLVT share | at most 25% | lane 0.44%, grid 0.59%, top 1.52%, block 0.61% of cells | r32 |
| Routing layers | partitions M1 to M5, top M1 to M7 | grid and top routed with no marker, LVS passes at both; lane 14 router markers in one spot, 3 shorts (r28); top DRC: 61 M9 width markers, one on each 4.4 um M9 strap of the supply mesh, and 28 M4 markers at (84, 300) um | r33, r28, r32 |
| Static IR drop | 2.5% top, 0.5% each partition | top 1.159% fed from the bump array; grid passes; lane 0.98% VSS, 0.67% VDD | r32, r33, r28 |
| Die area goal, frozen outline | lane 241.866 x 103.680 um, block 351.162 x 562.140 um | lane 23,793 um2 against 24,951; top 178,609 um2 against 197,402, since it follows the lane's outline | r28, r32 |
| Cells at synthesis | plan 22,000 / 18,000 / 12,000 | lane 43,022, grid 18,483, top 32,918 | synthesis |
| Line and branch coverage | at least 90% | 99.4% of lines, 98.9% of branches | `scripts/coverage.py` |

## Status

Signed off: nothing. Each level's verdict:
- `ltm_top`: SIGNOFF OPEN in r32 (commit 1ca16ff, recorded in `runs/signoff.csv`, verdict lines in
  `runs/excerpts/r32_ltm_top_signoff.txt`). 23 checks pass, among them IR drop (1.159% on the bump
  array), LVS, routing, equivalence, gate-level simulation, crossings, coverage and mutants. Open, each in
  `signoff/pending`: setup -42.2 ps, hold -2.1 ps at FF (1 endpoint), slew on 635 pins (mostly the scan
  enable tree), port skew 76.2 ps, clock slew 248.5 ps at TT on 9 pins, DRC (M9 width at the spine and
  M4 at one spot), the die-area goal, and the partitions' open verdicts.
- `ltm_grid`: SIGNOFF OPEN in r33 (flow at 08d535a, sign-off at 5d15f54, verdict lines in
  `runs/excerpts/r33_ltm_grid_signoff.txt`). 28 checks pass, slew among them now at every corner. Open:
  setup at SS misses by 18.0 ps on 7 output endpoints (u_filter/write_gains_n[27] to gain_wr_data[27]),
  where the ECO's slew repair put two BUFx2 wire buffers.
- `ltm_lane`: SIGNOFF OPEN in r28 (commit 98ed002). 20 checks pass. Open: setup -128.1 ps (cfg_height[0])
  and scan_out[0] -114.0 ps, hold -3.1 ps at FF, port skew 57.3 ps, slew (279 pins at SS), one
  capacitance pin, IR 0.98%, the die-area goal, and 14 router markers in one spot of the south channel
  that give 3 shorts.

The project's own physical checks (r32, `runs/excerpts/r32_own_checks_phys.txt`) fail on flat timing
(above) and on the grid's pin pitch at its left and right edges (0.048 um, against 0.096 um), and they
report 11 unconstrained endpoints in shift mode (explained below). The hand-off check
(`runs/excerpts/r32_handoff_check.txt`) passes 72 items and fails 32: the top's Liberty model is
optimistic against flat timing by 10 to 126 ps at SS, so the chip must time the block flat from the
handed-over netlists and SPEFs.

Closed this round (records `runs/r33_grid_eco_slew.rst`, `runs/r34_lane_frozen_outline.rst`):
- The ECO stage found why its slew repair missed: the nets it made had no parasitics and were timed with
  the wire load model. It now repairs in two passes (extracted wires, then placement estimates of every
  net) at a 30% margin, runs a second round in a session of its own while slew misses remain, sizes
  cells up as well as swapping thresholds, and repairs hold at a 10 ps margin. The grid's slew passes at
  every corner (r33), where r29 had 3 pins over at SS and 19 at FF.
- The top's M9 straps are 1.7 um wide on a 5.4 um pitch, inside the deck's 2 um maximum (every 4.4 um
  strap of r32 broke it); long clock leaves get a buffer at their far registers; early port registers
  get delay buffers. These were built in the top's r35 on the grid's r33 views
  (`runs/r35_top_eco_regression.rst`). On r35 the deck finds no M9 marker, and IR passes at 1.17% (VDD)
  and 1.37% (VSS). The 28 M4 markers at (84, 300) um came back at the same place, so they have a fixed
  cause there. The new ECO stage took that top from -83.2 ps after routing to
  -508.8 ps, with u_apb nets at 1.3 to 1.7 ns of slew, so r35 was not signed off and the top's record
  stays r32. Each constant output's own tie did not help: the placer skips pins, and the ties stayed
  433 um from theirs.
- The lane on its frozen outline was taken to global route twice (r34): the congestion goes (159
  overflows to none), but hold at global route opens to -98.5 ps and setup after repair to -206.8 ps,
  so the lane stays at r28.
- The 11 unconstrained endpoints of the flat shift-mode check are the D pins of the reset synchronizers'
  first stages and of the partitions' reset pin registers, which rst_n and presetn reach under
  set_max_delay alone in the shift SDC.

Earlier rounds (records `runs/r31_top_on_final_views.rst` and before) built the top on the partitions'
final views, moved the top's gated branches up its own tree, set its placement density to 0.60, made
the ECO stage repair the top, and added the mutant equivalence proofs to CI.

Open:
- Lane: its clock tree around the line buffers (M4 is its only east-west clock layer and is blocked over
  them), the input hold budgets that load its input paths with hold buffers, the chain end at
  scan_out[0], cfg_height, slew, IR, the south-channel markers and its outline (r34).
- Grid: setup on 7 output endpoints after the ECO's re-route, and its edge pin pitch in the floorplan
  check. Each full re-route of the ECO moves a few slew or setup misses rather than removing them.
- Top: the ECO stage on the top (r35 regressed, see above), the constant outputs' ties placed at their
  pins, and every r32 row in `signoff/pending`. The top's setup miss on
  pix_out_ready into the lanes is not in its wiring, which takes the data to the lane's pin 34 ps
  after the port: the 376 ps input budget, the lane's clock at its pin and the setup in its timing
  model leave -42.2 ps (r32), so the budgets of the two levels must be brought together.
- Release 1.0: not made, since no level is signed off.

CI (`bash .ci/run`) ended 17 passed, 0 failed in 892 s on 15 cores on a fresh clone of 5d15f54.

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
| `make LEVEL-eco` | on the extracted routes of the grid and the top: slew repair in two passes, threshold swaps and upsizing for setup, hold buffers, every net routed again, and a second round in its own session while slew misses remain; the lane passes through |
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
