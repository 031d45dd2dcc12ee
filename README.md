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

No level is signed off, and this is not a release. Figures in the table above come from r16, r17 and
r20 unless this section gives newer ones.

This round (commits from f4944a1 on, records in `runs/r21_closure.rst`):
- Grid partition rebuilt and recorded (r25, commit 20cbb78): SIGNOFF OPEN with only two misses,
  scan_out[2] at -15.5 ps and 2 pins up to 334.8 ps of slew. Routing has no marker, LVS no short, DRC
  passes, IR passes with 2.7 um straps, setup passes inside the partition, hold +1.3 ps.
- Lane rebuilt through the new ECO stage (r24): the flow's own report after the ECO's second detailed
  route reads -845.7 ps setup and -7.1 ps hold, against -155.8 ps after global route and -117.7 ps
  extracted before the ECO. Routing every net again from new guides under allowed overflow made the
  timing far worse, so the ECO's route is the open problem; the lane was not run through sign-off.
- Top rebuilt through detailed route on the lanes' pre-ECO views with the new trunk (lane pins at 216
  to 218 ps, grid pin 290 ps, registers of all partitions within 11 ps at SS) and the bump-fed mesh;
  its ECO stage was still running when the round ended, so its final database, sign-off and the flat
  checks are from r20.
- Closed at the cause, pending a full run on rebuilt layouts: the lane's 990-load tie net (the
  compressors are flattened), the 1,116 unproved registers of the lane's rtl check (no register merging;
  proved on a trial netlist), the shift-mode presetn to apb_pready path (RTL, c2fded9), the grid's
  south-edge markers and short (r25), the top's chain tracing in `check_floorplan.py`.
- CI runs in four tracks side by side (about 10 minutes estimated on 15 cores, 15 passed on a fresh
  clone). The hand-off check (`make handoff-check`) reads every view back and finds the top's own
  Liberty model optimistic by up to 73.7 ps against flat timing.

Open:
- Lane: timing after the ECO's route, IR (0.97%, kept at 5.4 um straps because closer straps broke its
  global routes), port skew and clock slew, scan_out[0] (-103.7 ps, the chain's last flop far from its
  pin).
- Clock: the lanes' trees stay over their 290 ps window because every clock gate sits at a leaf of the
  root's tree (r22); flat insertion and skew are from r20 (854.0 and 439.7 ps).
- Top: final database, sign-off and flat checks on the new partitions; its bump array (54 um pitch)
  is a requirement on the chip stated in `doc/plan.rst`.
- The grid's floorplan check fails its pin pitch bar on the west and east edges (one track apart).
- Mutant survivors listed in `doc/testplan.rst`; new partition-level benches are not yet in.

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
| `make handoff-check` | reads every hand-off view back and times the block's model against flat timing |
| `make LEVEL-eco` | repair on the routed database's extracted parasitics, then global and detailed route again |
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
