# Albizia-LTM

Albizia-LTM is the local tone mapping engine of a TV picture processor. It takes the 8K frame as four
stripes of 1,936 pixels per line, one pixel per cycle per stripe at 1.0625 GHz (941 ps), and multiplies each
pixel by a gain sliced from a bilateral grid of the previous frame and blended with a global curve. It is
built in ASAP7 from three levels: the stripe lane `ltm_lane` (hardened once, placed four times), the grid
partition `ltm_grid` and the top `ltm_top` with the gain banks, the refill crossbar and the APB registers.
`LUMA_BINS` is 12, so the block holds 36 SRAM macros.

![Top level after global placement](runs/pictures/ltm_top_place.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, integration notes
in `doc/integration.rst`, the design review in `doc/design_review.rst` and the test plan in
`doc/testplan.rst`. Runs and their records are in `runs/`.

## Targets and results

Figures come from commit 8c3526a. Later commits change documents, the top's sign-off scan budget and the
view corners, none of which moves these figures. Placement figures are at SS with 5% OCV, 28 ps uncertainty and
ideal clocks, on placement parasitics; the SRAM views are typical only, so every figure with a macro in its
path is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, 5% OCV, 28 ps uncertainty | 941 ps, placed slack no worse than -47 ps at this stage | lane +3.6 ps, grid -4.0 ps, top +2.5 ps (ideal clocks, placement parasitics; estimate) | r07, r08, r12 |
| APB clock, scan shift | 200 MHz asynchronous, 100 MHz | constrained by mode; shift mode not yet timed at placement | constraints/ |
| Throughput | at least 4.25 Gpixel/s | 4.2508 Gpixel/s | `+test=workload` |
| Pixel latency, fixed and equal on all lanes | at most 1,960 cycles, spread 0 | 1,956 cycles, spread 0 | `+test=workload` |
| Grid refill, uncontended | at most 6 cycles | 5 cycles in the RTL design; the project's measuring script is not written yet | planned |
| Grid update | within 32,768 cycles | 17,226 cycles at 12 bins (grid alone) | r06 record |
| Eviction FIFO | no overflow | peak 21 of 24 entries at 12 bins | `python3 model/fifo_bound.py` |
| Insertion delay, skew | at most 595 ps, 100 ps | not measured: no clock tree yet | open |
| Hold buffers | under 10% of cell area | not measured: no hold repair yet | open |
| Pixel and APB port budgets | 376 / 518 ps, 50% of pclk | in the SDC, met at top placement | r12 |
| Partition utilization, channels | 52% at RTL freeze, 12 um | lane 52.7%, grid 52.8% at floorplan; 11.88 um channels | r07, r08, r12 |
| SLVT share | at most 25% | 0% (LVT only so far) | synthesis |
| Routing layers | partitions M1 to M5, top M1 to M7 | set in the flow; nothing routed yet | open |
| Static IR drop | 2.5% top, 0.5% each partition | not run | open |
| Cells at synthesis | plan 22,000 / 18,000 / 12,000 | lane 46,881, grid 18,628, top 32,884 | r01 and later |

## Status

The design is not signed off. The flow ends at global placement: no clock tree, routing, GDS or full
`signoff run` exists yet, and every check that needs them stands in `signoff/pending`.

Closed:
- RTL of all three levels at full size, `LUMA_BINS` set from the first synthesis (run r01).
- Bit-exact Python model (`model/`) and its unit tests.
- Top-level testbench with its own scoreboard, checked against the model: nine runs, all pass, about 26 s.
- Mutants of all three levels caught above the bars.
- Constraints by level and mode, synthesis, scan stitching, floorplans, power grids and global placement of
  every level.

Open:
- Clock trees, hold repair, detailed routing, GDS and the full `signoff run` at every level, with the
  project's own scripts (insertion and skew, hold-buffer area, refill latency, scan shift, four-state reset,
  flat timing). Until then the rows in `signoff/pending` stand.
- Sizes are about twice the plan at the lane and the top (run r01), so the outline (363.53 x 582.12 um at
  the top's floorplan) is to be fixed at RTL freeze.
- Coverage is not yet in CI; mutant survivors of the last runs are listed in `doc/testplan.rst`.

## Building and testing

The test command is `bash .ci/run` from the repository root. It installs its Python packages, then runs
`signoff run --only lock,design,bench` and `--only mutants` for every level, synthesis of every level, the
flow of `ltm_lane` through global placement, `signoff run --early` on every level, the floorplan check and
the model's tests, and ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make synth` | synthesis of every level into `build/LEVEL/synth.v` |
| `make LEVEL-place` | floorplan, power grid, scan and global placement of a level (`ltm_top` builds the partitions' views first) |
| `make LEVEL-check-floorplan` | holds the placed level to its floorplan and scan targets |
| `make signoff` | every level as far as the flow goes, then `signoff run` at every level |
| `python3 tests/gen_expected.py` | regenerates the testbench's expected data from the model |
| `python3 model/fifo_bound.py` | eviction FIFO peak for 12, 16 and 20 bins |

A stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

Required tools: `signoff` (the project's sign-off command; only `SIGNOFF PASS` signs a level off), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with numpy and pytest, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
