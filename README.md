# Albizia-LTM

Albizia-LTM is the local tone mapping engine of a TV picture processor. It takes the 8K frame as four
stripes of 1,936 pixels per line, one pixel per cycle per stripe at 1.0625 GHz (941 ps), and multiplies each
pixel by a gain sliced from a bilateral grid of the previous frame and blended with a global curve. It is
built in ASAP7 from three levels: the stripe lane `ltm_lane` (hardened once, placed four times), the grid
partition `ltm_grid` and the top `ltm_top` with the gain banks, the refill crossbar and the APB registers.
`LUMA_BINS` is 12, so the block holds 36 SRAM macros.

![Lane after detailed routing](runs/pictures/ltm_lane_final.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, integration notes
in `doc/integration.rst`, the design review in `doc/design_review.rst` and the test plan in
`doc/testplan.rst`. Runs and their records are in `runs/`.

## Targets and results

Figures come from commit 35d114b (RTL frozen at 1901f9a) for the partitions and r19, and from 872e8e8
for the top's r20. Later commits change documents, records, pending rows and the top's sign-off
configuration only. Timing is at SS with 5% OCV and 28 ps setup uncertainty, 941 ps, on extracted
parasitics of the routed databases unless said otherwise. The SRAM views are typical only, so every
figure with a macro in its path is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup | 941 ps at SS | grid -0.95 ps (2 endpoints), lane -113.4 ps (65 endpoints), top -43.3 ps through the partitions' views (25 endpoints); -113.4 ps flat, the lane's own path | r16, r17, r20 |
| Hold, every corner and mode | no miss | grid +3.3 ps, lane -125.6 ps at FF (286 endpoints), top -23.8 ps through the views; flat -83.7 ps at SS and -125.6 ps at FF | r16, r17, r20 |
| APB clock, scan shift | 200 MHz asynchronous, 100 MHz | both modes timed in sign-off; shift adds presetn to apb_pready at the top, -836 ps against the test bypass's bound | r16, r17, r20 |
| Throughput | at least 4.25 Gpixel/s | 4.2508 Gpixel/s | `+test=workload` |
| Pixel latency, fixed and equal on all lanes | at most 1,960 cycles, spread 0 | 1,956 cycles, spread 0 | `+test=workload` |
| Grid refill, uncontended | at most 6 cycles | 5 cycles on all 712 uncontended refills of the workload frame | `scripts/refill_latency.py` |
| Grid update | within 32,768 cycles | 17,226 cycles at 12 bins (grid alone) | r06 record |
| Eviction FIFO | no overflow | peak 21 of 24 entries at 12 bins | `python3 model/fifo_bound.py` |
| Clock to partition pins, inside partitions | at most 225 ps, 290 ps | top trunk 316 to 320 ps at SS; lane mean 314.7 ps, grid mean 241.8 ps from their clk pins at SS | r20, views |
| Insertion delay, skew (flat) | at most 595 ps, 100 ps | 854.0 ps insertion and 439.7 ps skew at SS, 563.3 and 279.7 ps at FF (r20) | `scripts/own_checks_phys.sh` |
| Hold buffers | under 10% of cell area | lane 6.11%, grid 2.19%, top 6.04%, block 5.80% | `scripts/own_checks_phys.sh` |
| Pixel and APB port budgets | 376 / 518 ps, 50% of pclk | in the SDC; the lane misses its status outputs by 75.9 ps | r17 |
| Partition utilization, channels | 52% at RTL freeze, 12 um | lane 52.7%, grid 52.8% at floorplan; 11.88 um channels | `doc/plan.rst`, RTL freeze |
| SLVT share | at most 25% | 0% (LVT only) | synthesis |
| Routing layers | partitions M1 to M5, top M1 to M7 | lane clean; grid 34 router markers at its south pins; top routed with no router marker, 20 DRC markers in its GDS where it meets the grid's south pins | r16, r17, r20 |
| Static IR drop | 2.5% top, 0.5% each partition | grid 0.76%, lane 0.97%, top 8.52% fed at its 16 M9 pins with no bump map | r16, r17, r20 |
| Cells at synthesis | plan 22,000 / 18,000 / 12,000 | lane 46,790, grid 18,508, top 32,884 | RTL freeze |
| Line and branch coverage | at least 90% | 99.4% of lines, 98.9% of branches | `scripts/coverage.py` |

## Status

No level is signed off. Every level has been taken to GDS and through a whole `signoff run`: the grid ends
SIGNOFF OPEN (r16) and the lane SIGNOFF OPEN (r17). The top's recorded run (r20) ends SIGNOFF FAIL, but
only on pending rows that no longer matched anything and on its crossing entries, which named nets rather
than the final netlist's registers. With the rows and entries mended, a run of those checks alone
(structure, crossings, equiv, macros, grid, routing, antenna, power, corners, parasitics, levels) passes
or stays within the rows. Each miss stands in `signoff/pending` with its figure. r19, the first routed top, gave some clock buffers their nets' names; r20
is the same flow with the names apart, and the flat figures come from it.

Closed:
- RTL of all three levels at full size, frozen with the measured outline (`doc/plan.rst`, RTL freeze):
  lane 241.866 x 103.680 um, grid partition 73.440 x 220.320 um, block 351.162 x 562.140 um.
- Bit-exact Python model (`model/`) and its unit tests.
- Top testbench with its own scoreboard, eleven runs, all pass; coverage in CI at 99.4% of lines and 98.9%
  of branches; mutants of all three levels caught above the bars.
- The project's own checks: refill latency, four-state reset and scan shift through every chain pass
  (`scripts/own_checks_sim.sh`, in CI on the placed lane); flat timing, insertion and skew, hold buffers and
  SLVT share run by `scripts/own_checks_phys.sh` (results in `runs/`). Its floorplan step fails on the
  top: `check_floorplan.py` loses each of the top's chains after its last flop, although the scan shift
  simulation passes all eight chains on the same netlist, so the tracing script needs mending.
- Scripted flow from synthesis to GDS, hand-off views (`make handoff`) and `make signoff`.

Open:
- Lane timing after routing (setup -113.4 ps, hold -125.6 ps, 1,976 pins over the slew limit): the flow
  has no repair on the routed database yet, and the prefilter's gated clock leaf takes 147 ps of wire.
- The top's trunk takes 316 to 320 ps to the partition pins against 225 ps, and the lane's own tree 314.7 ps
  on average against 290 ps.
- IR drop at every level (the top needs its bump map as sources), the grid's 34 router markers at its south-edge pins, the lane's port skew
  and clock slew. The lane's RTL-to-final register matching leaves 1,116 registers unproved (its
  synthesis-to-final equivalence and gate-level simulation pass).
- Mutant survivors listed in `doc/testplan.rst`.

## Building and testing

The test command is `bash .ci/run` from the repository root. It installs its Python packages, then runs
`signoff run --only lock,design,bench` and `--only mutants` for every level, the coverage script, synthesis
of every level, the flow of `ltm_lane` through global placement, the project's simulation checks (refill
latency, four-state reset, scan shift on the placed lane), `signoff run --early` on every level, the
floorplan check and the model's tests, and ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make synth` | synthesis of every level into `build/LEVEL/synth.v` |
| `make LEVEL-place` | floorplan, power grid, scan and global placement of a level (`ltm_top` builds the partitions' views first) |
| `make LEVEL-cts`, `LEVEL-grt`, `LEVEL-route` | clock tree with hold and setup repair, global route, fill and detailed route |
| `make LEVEL-final` | extraction, final database, netlist, SPEF and GDS of a level |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and both SDCs of every level in `build/handoff/` |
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
