# Albizia-LTM

Albizia-LTM is the local tone mapping engine of a TV picture processor. It takes the 8K frame as four
stripes of 1,936 pixels per line, one pixel per cycle per stripe at 1.0625 GHz (941 ps), and multiplies each
pixel by a gain sliced from a bilateral grid of the previous frame and blended with a global curve. It is
built in ASAP7 from three levels: the stripe lane `ltm_lane` (hardened once, placed four times), the grid
partition `ltm_grid` and the top `ltm_top` with the gain banks, the refill crossbar and the APB registers.
`LUMA_BINS` is 12, so the block holds 36 SRAM macros.

![Block after detailed routing (r20)](runs/pictures/ltm_top_final.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, integration notes
in `doc/integration.rst`, the design review in `doc/design_review.rst` and the test plan in
`doc/testplan.rst`. Runs and their records are in `runs/`.

## Targets and results

No level is signed off, and this is not a release. Timing is at SS with 5% OCV and 28 ps setup
uncertainty, 941 ps, on extracted parasitics of the routed databases unless said otherwise. The SRAM views
are typical only, so every figure with a macro in its path is an estimate. The grid partition's figures
come from its sign-off run r29 (commit fbc006d), the lane's from its sign-off run r28 (commit 98ed002) and the top's from r20 unless the row
names a later run; see Status for what each run covers.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup | 941 ps at SS | grid +0.13 ps in sign-off; lane -128.1 ps in sign-off (cfg_height[0], 16 endpoints) and -114.0 ps on scan_out[0]; top -43.3 ps through the partitions' views (r20) | r29, r28, r20 |
| Hold, every corner and mode | no miss | grid +4.3 ps in sign-off; lane -3.1 ps at FF in sign-off (1 endpoint); top -23.8 ps through the views, flat -83.7 ps at SS and -125.6 ps at FF (r20) | r29, r28, r20 |
| APB clock, scan shift | 200 MHz asynchronous, 100 MHz | both modes timed in sign-off; the top's shift-mode path from presetn to apb_pready is removed in the RTL (c2fded9) but not yet timed on a routed top | r29, r20 |
| Throughput | at least 4.25 Gpixel/s | 4.2508 Gpixel/s | `+test=workload` |
| Pixel latency, fixed and equal on all lanes | at most 1,960 cycles, spread 0 | 1,956 cycles, spread 0 | `+test=workload` |
| Grid refill, uncontended | at most 6 cycles | 5 cycles on all 712 uncontended refills of the workload frame | `scripts/refill_latency.py` |
| Grid update | within 32,768 cycles | 17,226 cycles at 12 bins (grid alone) | r06 record |
| Eviction FIFO | no overflow | peak 21 of 24 entries at 12 bins | `python3 model/fifo_bound.py` |
| Clock to partition pins, inside partitions | at most 225 ps, 290 ps | new trunk: lane pins 215.9 to 217.6 ps, grid pin 290.1 ps at SS (r26); lane tree over its window (r22 trials, 367 to 378 ps mean); lane port skew 57.3 ps against 47.05 ps (r28) | r26, r22, r28 |
| Insertion delay, skew (flat) | at most 595 ps, 100 ps | 854.0 ps insertion and 439.7 ps skew at SS, 563.3 and 279.7 ps at FF; not yet measured on the new trunk | r20 |
| Hold buffers | under 10% of cell area | lane 6.11%, grid 2.19%, top 6.04%, block 5.80% | r20 |
| Pixel and APB port budgets | 376 / 518 ps, 50% of pclk | in the SDC; grid ports pass in r29 | r29 |
| Partition utilization, channels | 52% at RTL freeze, 12 um | lane 52.7%, grid 52.8% at floorplan; 11.88 um channels | `doc/plan.rst` |
| SLVT share | at most 25% | SLVT swaps at global route (lane 251 cells) and in the grid's ECO; not yet measured by `scripts/own_checks_phys.sh`, which needs the routed top (0% in r20) | r28, r29 |
| Routing layers | partitions M1 to M5, top M1 to M7 | grid routed with no marker, DRC and LVS pass (r29); lane 14 router markers in one spot, 3 shorts (r28); top 20 DRC markers where it met the old grid pins (r20) | r29, r28, r20 |
| Static IR drop | 2.5% top, 0.5% each partition | grid passes (2.7 um straps, r29); lane 0.98% VSS, 0.67% VDD (r28, 5.4 um straps); top 8.52% fed at 16 M9 pins (r20), new bump-fed mesh estimated at 1.72% | r29, r17, r20 |
| Cells at synthesis | plan 22,000 / 18,000 / 12,000 | lane 43,022, grid 18,483, top 32,918 | synthesis |
| Line and branch coverage | at least 90% | 99.4% of lines, 98.9% of branches | `scripts/coverage.py` |

## Status

Signed off: nothing. Each level's verdict:
- `ltm_grid`: SIGNOFF OPEN in r29 (commit fbc006d, recorded in `runs/signoff.csv`). 27 checks pass,
  among them slack, routing, DRC, LVS, IR, equivalence and crossings. Open: slew, 3 pins over 320 ps at
  SS (364.8 ps worst) and 19 at FF (326.8 ps), listed in `signoff/pending`. The record was made with the
  ECO script of 01e2b2d; rerun with the script of 606954f, the stage gave the same final database (the
  GDS stage found its inputs unchanged).
- `ltm_lane`: SIGNOFF OPEN in r28 (fourth run, from commit 98ed002, recorded in `runs/signoff.csv`).
  20 checks pass, among them rtl
  (every register proved, the r17 row is gone), equivalence, gate-level simulation, crossings and coverage.
  Open, each in `signoff/pending`: setup -128.1 ps (cfg_height[0], 16 endpoints) and scan_out[0]
  -114.0 ps, hold -3.1 ps at FF (1 endpoint), port skew 57.3 ps against 47.05 ps, slew (279 pins at SS,
  715.7 ps worst on the configuration nets) and one capacitance pin, IR 0.98%, the die area against the
  frozen outline, and 14 router markers, all but one in one spot of the south channel, that give 3
  shorts in LVS and DRC markers. The third sign-off run ended SIGNOFF FAIL only because the routing
  check's shorts item had no pending row, which now covers the whole check.
- `ltm_top`: rebuilt (r30) on the partitions' global-route views (`make VIEW_SOURCE=6_grt ltm_top-final`)
  with the new trunk, BUFx6f port buffers, chains ending beside their pins and repair at global route:
  -337.9 ps and -88.7 ps hold before that repair, -234.6 ps and +2.3 ps after it, no overflow. Its
  detailed route had not finished at this commit (2,517 markers after 14 rounds, r30), so its sign-off, the
  flat checks (`scripts/own_checks_phys.sh`) and the block-level figures above are still those of r20.

Closed this round (records `runs/r21_closure.rst`, `runs/r27_repair_at_global_route.rst`):
- Repair at global route: sizing and threshold swaps on the live routes, hold buffers on the routes
  read back as SPEF. Every variant that added buffers on estimates came out 445 to 1,048 ps worse once
  routed (r27).
- ECO stage: threshold swaps for setup keep every wire; buffers for slew and hold are added only where
  the extracted routes miss, and then every net is routed again from the guides (routing only the
  changed nets stops the router with signal 11).
- Scan chains of the grid and the top end beside their scan_out pins (grid scan_out[2] passes).
- Partition testbenches for the lane and the grid run in CI and kill 6 of the 10 listed mutant
  survivors written in by hand; 4 stay listed in `doc/testplan.rst` with their reason.
- Earlier this round: the lane's 990-load tie net, its unproved registers (no register merging), the
  shift-mode presetn to apb_pready path (c2fded9), the grid's south-edge markers and short.

Open:
- Lane: its clock tree around the line buffers. M4 is its only east-west clock layer and is blocked
  over them, so clock nets between gaps detour; two rebuilds with other chain ends and port buffers
  missed hold by 296 to 360 ps at global route (r28). The lane keeps r24's placement. IR 0.98% (r28).
- Top: detailed route and everything after it on the rebuilt partitions; setup at global route
  (-234.6 ps); IR on the bump-fed mesh (estimated 1.72%, r20's routed top read 8.52%).
- Clock: flat insertion and skew, port skew and clock slew are from r20.
- Release 1.0: not made, since no level is signed off.

## Building and testing

The test command is `bash .ci/run` from the repository root. It installs its Python packages, then runs
`signoff run --only lock,design,bench` and `--only mutants` for every level, the coverage script, synthesis
of every level, the flow of `ltm_lane` through global placement, the project's simulation checks (refill
latency, four-state reset, scan shift on the placed lane), `signoff run --early` on every level, the
floorplan check, the partition testbenches (`scripts/partition_benches.sh`) and the model's tests, and ends with a
line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make synth` | synthesis of every level into `build/LEVEL/synth.v` |
| `make LEVEL-place` | floorplan, power grid, scan and global placement of a level (`ltm_top` builds the partitions' views first) |
| `make LEVEL-cts`, `LEVEL-grt`, `LEVEL-route` | clock tree with hold and setup repair; global route with setup and hold repair on its routes; fill and detailed route |
| `make LEVEL-final` | extraction, final database, netlist, SPEF and GDS of a level |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and both SDCs of every level in `build/handoff/` |
| `make handoff-check` | reads every hand-off view back and times the block's model against flat timing |
| `make LEVEL-eco` | on the extracted routes: slew repair and hold buffers (then every net routed again), and threshold swaps for setup, which keep the wires |
| `make LEVEL-check-floorplan` | holds the placed level to its floorplan and scan targets |
| `make signoff` | every level to GDS, `signoff run` at every level, then the project's own checks |
| `scripts/own_checks_sim.sh` | refill latency, four-state reset and scan shift simulations |
| `scripts/own_checks_phys.sh` | flat timing across the levels, insertion and skew, hold buffers, SLVT share |
| `python3 scripts/coverage.py` | line and branch coverage of the RTL from every bench run, bar 90% |
| `python3 tests/gen_expected.py` | regenerates the testbench's expected data from the model |
| `python3 model/fifo_bound.py` | eviction FIFO peak for 12, 16 and 20 bins |

A stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

Required tools: `signoff` (the project's sign-off command; only `SIGNOFF PASS` signs a level off), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with numpy and pytest, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
