# Albizia-LTM

Albizia-LTM is the local tone mapping engine of a TV picture processor. It takes the 8K frame as four
stripes of 1,936 pixels per line, one pixel per cycle per stripe at 1.0625 GHz (941 ps), and multiplies each
pixel by a gain sliced from a bilateral grid of the previous frame and blended with a global curve. It is
built in ASAP7 from three levels: the stripe lane `ltm_lane` (hardened once, placed four times), the grid
partition `ltm_grid` and the top `ltm_top` with the gain banks, the refill crossbar and the APB registers.
`LUMA_BINS` is 12, so the block holds 36 SRAM macros.

![Block after detailed routing, the ECO stage and the final stage (r49, from a clean checkout)](runs/pictures/ltm_top_final.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, integration notes
in `doc/integration.rst`, the hand-off notes in `doc/release_notes.rst`, the design review in
`doc/design_review.rst` and the test plan in `doc/testplan.rst`. Runs and their records are in `runs/`.

## Targets and results

The lane and the grid are signed off: `make -j4 signoff` from a clean checkout built both from their
RTL to SIGNOFF PASS twice, at a3618d8 (r48, record `runs/r48_clean_make.rst`) and at 5fa5e9a, whose
flow is a3618d8's, with the lock compared (r49, record `runs/r49_clean_make.rst`); `signoff run
--release` passes at both on r49's build. Those sign-offs analysed IR drop with each SRAM at its Liberty
power alone, which leaves each of the lane's line buffers 1.0 mW below the specification's 4.0 mW. IR
drop at the specification's SRAM power comes from the next full run. The top's r49 flow, from its floorplan on those partitions' views, met setup and hold
in sign-off at every corner (+7.6 ps setup at SS, +4.4 ps hold at FF), but its sign-off fails on two
data pins over the slew limit and on clock slew at TT (`runs/r49_clean_make.rst`), and flat timing of the
block misses setup by 30.7 ps and hold by 8.8 ps at SS. The block as a whole is not signed off, and this is not a
release. Timing is at SS with 5% OCV and 28 ps setup uncertainty, 941 ps, on extracted parasitics of the
routed databases unless said otherwise. The SRAM views are typical only, so every figure with a macro in
its path is an estimate. Every level's figures come from r49, one `make signoff` from a clean checkout (the flat figures from
`scripts/own_checks_phys.sh --source flow` on its build), unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup | 941 ps at SS | grid +0.1 ps; lane +27.8 ps; top +7.6 ps in sign-off, every port budget met; flat **-30.7 ps**, from the top's reset synchronizer through `u_refill` into the grid's filter, where the grid's view assumes an ideal input transition (r47 on r44's top placement: +0.3 ps) | r49 |
| Hold, every corner and mode | no miss | grid +3.1 ps at FF; lane +5.9 ps at SS, +11.2 ps at TT, +6.7 ps at FF; top +4.4 ps at FF in sign-off; flat **-8.8 ps at SS** in both modes, from `scan_in[4]` and `scan_in[2]` into `u_status/u_status_ack_sync` (2 endpoints, TNS -10.9 ps), +4.4 ps at FF; the grid's gain write outputs into the top's refill, -16.5 ps in r47, no longer miss. **Not measured**: shift hold at `scan_in[7:5]` and `scan_out[7:5]`, the `pclk` chains' ports, which r49 timed against `clk` with hold cut; the shift SDC now times them on `pclk` | r49 |
| APB clock, scan shift | 200 MHz asynchronous, 100 MHz | both modes timed in sign-off at every level, each scan port against the clock of its chain; shift setup passes (3,965.6 ps of slack at SS, flat) | r49 |
| Throughput | at least 4.25 Gpixel/s | 4.2508 Gpixel/s | `+test=workload` |
| Pixel latency, fixed and equal on all lanes | at most 1,960 cycles, spread 0 | 1,956 cycles, spread 0 | `+test=workload` |
| Grid refill, uncontended | at most 6 cycles | 5 cycles on all 712 uncontended refills of the workload frame | `scripts/refill_latency.py` |
| Grid update | within 32,768 cycles | 17,226 cycles at 12 bins (grid alone) | r06 record |
| Eviction FIFO | no overflow | peak 21 of 24 entries at 12 bins | `python3 model/fifo_bound.py` |
| Clock to partition pins, inside partitions | at most 225 ps, 290 ps | lane pins 148.9 to 191.8 ps, grid pin 244.6 to 295.3 ps in flat timing at SS (early and late); lane registers 333.5 ps after their pin at SS (mean; plan 290 ps); lane port skew 43.00 ps and grid 17.0 ps at SS (r49), top port skew 20.8 ps at SS (r46), within 47.05 ps | r45, r47, r49 |
| Insertion delay, skew (flat) | at most 595 ps, 100 ps | **683.9 ps and 314.4 ps** at SS, 415.9 ps and 172.9 ps at FF (r47: 691.4 / 330.4 and 432.5 / 186.9 ps) | r49 |
| Hold buffers | under 10% of cell area | lane 6.69%, grid 2.59%, top 4.68%, block 6.02% | r49 |
| Pixel and APB port budgets | 376 / 518 ps, 50% of pclk | in the SDC; every port budget of the top met in sign-off at every corner | r49 |
| Partition utilization, channels | 52% at RTL freeze, 12 um | lane 50.1% (its frozen outline), grid 52.8% at floorplan; 11.88 um channels; every partition edge pin two tracks (0.096 um) or more from the next | r47 own checks, `doc/plan.rst` |
| SLVT share | at most 25% | lane 0.29%, grid 1.41%, top 2.49%, block 0.73% of cells | r49 |
| Routing layers | partitions M1 to M5, top M1 to M7 | every level routed with no marker; DRC and LVS pass at every level | r49 |
| Static IR drop, SRAMs at 4.0 / 2.5 / 2.0 mW | 2.5% top, 0.5% each partition | **not analysed at the specification's SRAM power**; at the workload's Liberty power alone (3.0 mW per line buffer): top 1.91% (VDD), fed from the bump array; grid 0.24%; lane 0.46% | r49 |
| Die area goal, frozen outline | lane 241.866 x 103.680 um, block 351.162 x 562.140 um | lane 25,077 um2 and top 197,402 um2, both their frozen outlines | r45, r47 |
| Cells at synthesis | plan 22,000 / 18,000 / 12,000 | lane 43,022, grid 18,483, top 32,918 | synthesis |
| Line and branch coverage | at least 90% | 99.4% of lines, 98.9% of branches | `scripts/coverage.py` |

## Status

Each level's verdict:
- `ltm_lane`: **SIGNOFF PASS** in r49, built by `make signoff` from a clean checkout
  (`runs/excerpts/r49_ltm_lane_signoff.txt`, figures in `runs/signoff.csv`): 28 checks pass, setup +27.8
  ps, hold +5.9 ps, IR drop 0.46% (at the workload's SRAM power), port skew 43.0 ps, as in r45 and r48. Under `--release`: SIGNOFF PASS,
  29 checks (`runs/excerpts/r49_ltm_lane_release.txt`).
- `ltm_grid`: **SIGNOFF PASS** in r49, in the same run (`runs/excerpts/r49_ltm_grid_signoff.txt`): 28
  checks pass, setup +0.075 ps, hold +3.1 ps at FF, IR drop 0.24% (at the workload's SRAM power), as in r47 and r48. Under `--release`:
  SIGNOFF PASS, 29 checks (`runs/excerpts/r49_ltm_grid_release.txt`). The paths through its RAMs are
  estimates on typical-only views.
- `ltm_top`: **not signed off**. Its r49 sign-off (`runs/excerpts/r49_ltm_top_signoff.txt`) fails two checks, `electrical` and `clocks`, and ends **SIGNOFF FAIL ltm_top** (27 checks pass, DRC among them).
  Setup and hold pass at every corner in both modes (the `pclk` chains' scan ports aside, untimed for
  shift hold), and IR drop (1.91%, at the workload's SRAM power), LVS, routing, the benches and
  gate-level simulation pass. `electrical` fails on two data pins over the 320 ps slew limit
  (`output441/A`, the `scan_out[21]` output buffer, 339.0 ps at SS, fed by a BUFx2 repair buffer 46 x
  117 um away; `wire3395/A`, 326.1 ps at SS, at the end of a 143 um wire from a BUFx16f); the ECO's
  fourth round began with two pins over their limit and ended with no slew repair of its own; `clocks` fails on clock slew at TT, 63.95 ps against 60 ps on 7 of 6,889
  clock pins (worst `u_config/g_point[39].u_entry/stored[18]`). Its last SIGNOFF PASS is r46's, on r44's
  placement, which `make` cannot build again.

The project's own physical checks on r49's build (`scripts/own_checks_phys.sh --source flow`,
`runs/excerpts/r49_own_checks_phys.txt`) fail on flat timing at SS: setup -30.7 ps (TNS -63.1 ps) from
the top's reset synchronizer through `u_refill` into the grid's `u_filter`, on a net that reaches the
grid's pin with 226.9 ps of slew where the grid's view assumes an ideal transition; hold -8.8 ps in both
modes from `scan_in[4]` and `scan_in[2]` into `u_status/u_status_ack_sync`; and flat insertion 683.9 ps
and skew 314.4 ps at SS against 595 and 100 ps. Flat timing at FF passes (+160.1 / +4.4 ps) apart from
its skew (172.9 ps). The floorplan checks of all three levels, the hold-buffer share and the SLVT share
pass.

The hand-off check was last run on r47 (`scripts/handoff_check.sh`, `runs/excerpts/r47_handoff_check.txt`) ends
with 15 failed: the 12 model items, and 3 items that compare the partitions' views with the top's sign-off record, which that run never wrote. Every view reads back in the tool that takes it, and the SDCs give the project SDC's slack.
The 12 model items fail as on r46: the block's model equals the top timed on the partitions' views within
0.4 ps, and the rest is those views' own error.

Closed in r49 (record `runs/r49_clean_make.rst`):
- One `make signoff` from a clean checkout builds every level from its RTL, the top from its floorplan on
  the partitions' final views, in 5 hours on this machine. The lane and the grid end SIGNOFF PASS (28
  checks each, the lock compared) and SIGNOFF PASS under `signoff run --release` (29 checks each).
- Flat hold at the grid's gain write outputs (-16.5 ps at SS in r47) no longer misses: the top is now
  built on the min libraries of a3618d8.

Closed in r48 (record `runs/r48_clean_make.rst`):
- `make signoff` runs each level's sign-off as soon as its GDS is built, with a thread count per level
  (commit 08269f7), and from a clean checkout it builds the lane and the grid from their RTL to SIGNOFF
  PASS, with the figures of their last sign-offs.
- The partitions' min libraries take each output's earliest arrival with no load on it (commit a3618d8):
  the SDC's 10 fF had been counted in each arc and the top's load added again, which made the top's
  early arrivals about 10 ps late at SS, the larger part of the 15 ps by which the top's flow read hold
  better than flat timing at the grid's gain write outputs in r47.

Closed in r47 (record `runs/r47_grid_pin_pitch.rst`):
- The grid's edge pins stand two tracks apart: its west RAM column is spaced for the eviction pins it
  takes (commit f05b5d0). The grid's floorplan check passes, and the grid is signed off on it.
- Flat setup at SS passes (+0.3 ps, r46: -26.6 ps). On the reset path from the top's synchronizer into
  the grid's filter, the rebuilt grid's part is 30 ps shorter and its clock there 10 ps later: +14.4 ps.
- The flat check's shift mode counts its port budgets from every register, as the func mode does
  (commit 87cc445): on r46 its hold went from -9.7 to +3.0 ps at SS and its 11 constraint problems were
  D pins that capture nothing while SE is 1.
- The top's flow times hold on the partitions' earliest clock-to-output arcs, from a second library per
  corner (commit 0a58c07); sign-off still reads the first.

Open:
- The top's sign-off (r49): two data pins over the slew limit and clock slew at TT (above). The ECO's
  slew repair leaves a small repair buffer on a long wire and a single stage on a 143 um wire; the top's
  flow does not check clock slew at TT.
- Flat setup -30.7 ps and flat hold -8.8 ps at SS (r49), and flat insertion (683.9 ps) and skew (314.4
  ps) at SS. The setup miss is the views' ideal input transition below; the hold miss is the scan inputs'
  budget reference against the late clock of `u_status`'s synchronizer.
- The partitions' Liberty views carry no derates in their setup and hold arcs, the SDC's output load
  twice (their min libraries no longer, since r48) and ideal input transitions, and sign-off reads no min library for them. The top on them, and so
  the block's model, is optimistic against flat timing by up to 61.2 ps (scan inputs on `clk`, setup at
  SS); the chip must time the block flat. Derating their setup arcs was tried (r47) and not kept: the
  top's own budget reference then leaves the lanes' pixel inputs 12 ps short at SS.
- The handed-over shift SDC read in OpenSTA gives -27.5 ps of hold on `scan_in[4]` at SS, where
  sign-off passes: with `scan_en` held at the port, OpenSTA passes no clock through the clock gates, and
  the SDC's budgets count from the mean of the ungated registers (448.5 ps, against 526.1 ps in func).
- Shift hold at the `pclk` chains' scan ports (`scan_in[7:5]`, `scan_out[7:5]`) and static IR drop at
  the specification's SRAM power have not been measured at any level. The shift SDC times those ports
  against `pclk`, and the lane's sign-off adds 1.0 mW to each line buffer's Liberty power of 3.0 mW, so
  that every SRAM counts at no less than 4.0, 2.5 or 2.0 mW (`doc/integration.rst`, Power); the next full
  run gives both figures.
- Release 1.0: `make signoff` from a clean checkout at one commit, with the misses above closed.

CI (`bash .ci/run`) ended 17 passed, 0 failed in 2,839 s on 4 cores (`CI_CORES=4`, beside the partitions'
flows of r48) on a fresh clone of a3618d8, with an empty HOME; later commits change only records,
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
| `make LEVEL-place` | floorplan, power grid, scan and global placement of a level (`ltm_top` builds the partitions' views first, each with a min library per corner that the top's flow reads for hold) |
| `make LEVEL-cts`, `LEVEL-grt`, `LEVEL-route` | clock tree with hold and setup repair; global route with setup and hold repair on its routes; fill and detailed route |
| `make LEVEL-final` | extraction, final database, netlist, SPEF and GDS of a level, with the clock leaves of port registers later than 95% of the port window after the mean swapped to a faster threshold flavor (`flow/lib/port_trim.tcl`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF (for the block also a min library per corner), netlist, SPEF and both SDCs of every level in `build/handoff/` |
| `make handoff-check` | reads every hand-off view back and times the block's model against flat timing |
| `make LEVEL-eco` | on the extracted routes of every level, with the SDC read again on them: slew repair (on the partitions in two passes, the second on placement estimates), the nets it split or made timed on placement estimates, setup repair by threshold swaps and sizes (on the partitions also by buffering and load splitting), hold buffers at a 10 ps margin (at the top whenever a path is inside it, and the nets that the slew repair made repaired again), every net routed again, and up to two more rounds (three at the top), each in its own session, while slew misses (at the top, or hold misses) remain; at the top the partitions' masters follow their views' LEF, and a round in which one changed routes every net again |
| `make LEVEL-check-floorplan` | holds the placed level to its floorplan and scan targets |
| `make -j4 signoff` | every level to GDS and its hand-off views, each level's `signoff run` as soon as its GDS is built (the top's after the partitions'; `SIGNOFF_JOBS`, `SIGNOFF_FLAGS=--record`), each run's exit status in `build/signoff_status`, then the project's own checks; `THREADS_LEVEL` gives a level its own thread count (r48 used 7, 8 and 10) |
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
