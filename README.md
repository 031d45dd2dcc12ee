# Albizia-LTM

Albizia-LTM is the local tone mapping engine of a TV picture processor. It takes the 8K frame as four
stripes of 1,936 pixels per line, one pixel per cycle per stripe at 1.0625 GHz (941 ps), and multiplies each
pixel by a gain sliced from a bilateral grid of the previous frame and blended with a global curve. It is
built in ASAP7 from three levels: the stripe lane `ltm_lane` (hardened once, placed four times), the grid
partition `ltm_grid` and the top `ltm_top` with the gain banks, the refill crossbar and the APB registers.
`LUMA_BINS` is 12, so the block holds 36 SRAM macros.

![Block after detailed routing, the ECO stage and the final stage (r45)](runs/pictures/ltm_top_final.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, integration notes
in `doc/integration.rst`, the design review in `doc/design_review.rst` and the test plan in
`doc/testplan.rst`. Runs and their records are in `runs/`.

## Targets and results

Two levels are signed off: the lane (r45, SIGNOFF PASS) and the grid (r43, SIGNOFF PASS). The top is
not signed off, and this is not a release. Timing is at SS with 5% OCV and 28 ps setup uncertainty, 941
ps, on extracted parasitics of the routed databases unless said otherwise. The SRAM views are typical
only, so every figure with a macro in its path is an estimate. The lane's figures come from its r45
sign-off (its r43 database with the final stage's port trim, flow at ad3f7ec), the grid's from its r43
sign-off (flow at 75444aa; its final database is unchanged byte for byte at ad3f7ec), and the top's from
its r45 sign-off and `scripts/own_checks_phys.sh` on the r45 databases (flow at ad3f7ec, the top's
placement and routes kept from r44, see `runs/r45_port_trim_and_top.rst`). The hand-off check was last
run on r42.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup | 941 ps at SS | grid +4.7 ps (r36: +1.3 ps); lane +27.8 ps; top +22.8 ps on its partitions' views, every port budget met (r42: +10.1 ps); flat -25.9 ps, from the top's reset synchronizer into the grid's filter (r42: -9.3 ps), then -11.1 ps on the same path and -6.8 ps from lane 0's accumulator valid into the grid's ingress | r43, r45 |
| Hold, every corner and mode | no miss | grid +2.8 ps (r36: +8.7 ps); lane +5.9 ps at SS, +11.2 ps at TT, +6.7 ps at FF (r43: +7.1 / +11.3 / +6.7 ps); top +5.4 ps at SS, +0.5 ps at TT, **-1.0 ps at FF** on one scan hop inside the refill crossbar, in both modes (r42: +3.7 ps at FF); flat +5.4 ps at SS and -1.0 ps at FF in the func mode, -9.6 ps at SS and -1.9 ps at FF in shift mode (r42: -15.7 and -1.2 ps) | r43, r45 |
| APB clock, scan shift | 200 MHz asynchronous, 100 MHz | both modes timed in sign-off at every level; shift setup passes at the top (3,990.2 ps of slack at SS, flat) | r43, r45 |
| Throughput | at least 4.25 Gpixel/s | 4.2508 Gpixel/s | `+test=workload` |
| Pixel latency, fixed and equal on all lanes | at most 1,960 cycles, spread 0 | 1,956 cycles, spread 0 | `+test=workload` |
| Grid refill, uncontended | at most 6 cycles | 5 cycles on all 712 uncontended refills of the workload frame | `scripts/refill_latency.py` |
| Grid update | within 32,768 cycles | 17,226 cycles at 12 bins (grid alone) | r06 record |
| Eviction FIFO | no overflow | peak 21 of 24 entries at 12 bins | `python3 model/fifo_bound.py` |
| Clock to partition pins, inside partitions | at most 225 ps, 290 ps | lane pins 220.3 to 222.3 ps, grid pin 307.3 ps at SS after the top's tree (placement estimates), 151.0 to 196.3 ps and 262.8 to 315.1 ps in flat timing; lane registers 333.5 ps after their pin at SS (mean; plan 290 ps); lane port skew 43.00 ps at SS (r43: 47.16 ps) and top port skew within the 47.05 ps window at every corner (r42: 95.2 ps) | r42, r45 |
| Insertion delay, skew (flat) | at most 595 ps, 100 ps | 689.5 ps and 324.0 ps at SS, 432.1 ps and 185.8 ps at FF (r42: 689.0 / 310.3 and 434.6 / 187.3 ps) | r45 |
| Hold buffers | under 10% of cell area | lane 6.69%, grid 2.18%, top 4.77%, block 6.00% | r45 |
| Pixel and APB port budgets | 376 / 518 ps, 50% of pclk | in the SDC; every port budget of the top met in sign-off at every corner | r45 |
| Partition utilization, channels | 52% at RTL freeze, 12 um | lane 50.1% (its frozen outline), grid 52.8% at floorplan; 11.88 um channels | r42 own checks, `doc/plan.rst` |
| SLVT share | at most 25% | lane 0.29%, grid 1.52%, top 2.26%, block 0.70% of cells | r45 |
| Routing layers | partitions M1 to M5, top M1 to M7 | every level routed with no marker; DRC and LVS pass at the grid (r43), the lane and the top (r45) | r43, r45 |
| Static IR drop | 2.5% top, 0.5% each partition | top passes in r45, fed from the bump array (r42: 1.91% VDD, 1.92% VSS); grid passes; lane 0.46% (VDD) and 0.24% (VSS) | r42, r43 |
| Die area goal, frozen outline | lane 241.866 x 103.680 um, block 351.162 x 562.140 um | lane 25,077 um2 and top 197,402 um2, both their frozen outlines | r43, r42 |
| Cells at synthesis | plan 22,000 / 18,000 / 12,000 | lane 43,022, grid 18,483, top 32,918 | synthesis |
| Line and branch coverage | at least 90% | 99.4% of lines, 98.9% of branches | `scripts/coverage.py` |

## Status

Signed off: the lane and the grid. Each level's verdict:
- `ltm_grid`: **SIGNOFF PASS** in r43 (rebuilt from synthesis, flow at 75444aa, verdict lines in
  `runs/excerpts/r43_ltm_grid_signoff.txt`, figures in `runs/signoff.csv`). All 28 checks pass: setup
  +4.7 ps and hold +2.8 ps at their worst corners, no slew or capacitance miss, IR, DRC, LVS,
  equivalence, gate-level simulation and mutants. The paths through its RAMs are estimates on
  typical-only views. At ad3f7ec its final stage runs the port trim, which finds nothing to trim; its
  final database, netlist, GDS and views are unchanged byte for byte.
- `ltm_lane`: **SIGNOFF PASS** in r45 (its r43 database with the final stage's port trim, flow at
  ad3f7ec, verdict lines in `runs/excerpts/r45_ltm_lane_signoff.txt`). All 29 checks pass: setup +27.8
  ps, hold +5.9 ps at SS, +11.2 ps at TT and +6.7 ps at FF in both modes, port skew 43.00 ps at SS
  against 47.05 ps (r43: 47.16 ps), slew and capacitance, routing, DRC, LVS, IR, gate-level simulation
  and mutants.
- `ltm_top`: not signed off. Its r45 sign-off (flow at ad3f7ec, on the lane's r45 and the grid's r43
  final views; `runs/r45_port_trim_and_top.rst`) passes setup (+22.8 ps at SS), port skew at every
  corner, every port budget, routing, LVS, IR, equivalence, gate-level simulation, mutants and power.
  It fails hold at FF (-1.0 ps, one scan hop inside the refill crossbar, in both modes), slew at 6 pins
  at SS and 1 at TT and FF, and the macros check on the partitions' abstracts, for which a pending row
  was added after the first run. The run with that row ended `SIGNOFF OPEN ltm_top (not signed off): 26 passed; open: macros, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record` (verdict lines in
  `runs/excerpts/r45_ltm_top_signoff.txt`).

The project's own physical checks ran on the r45 databases (`scripts/own_checks_phys.sh --source flow`,
`runs/excerpts/r45_own_checks_phys.txt`). They fail on flat timing (func SS setup -25.9 ps, from the
top's reset synchronizer into the grid's filter, and -6.8 ps from lane 0's accumulator valid into the
grid's ingress; hold -1.0 ps at FF, the crossbar's scan hop; shift hold -9.6 ps at SS and -1.9 ps at FF;
and 11 `check_setup` problems in shift mode from `u_apb/register_rst_delay_n`), on flat insertion 689.5
ps and skew 324.0 ps at SS against 595 and 100 ps, and on the grid's pin pitch at its left and right
edges (0.048 um against 0.096 um). The hold-buffer and SLVT shares and the lane's and the top's floorplan
checks pass. The hand-off check was last run on r42 (`runs/excerpts/r42_handoff_check.txt`), where it
failed 32 items, all of them the top's Liberty model against flat timing (optimistic by 9.9 to 122.4
ps), so the chip must time the block flat from the handed-over netlists and SPEFs.

Closed this round (record `runs/r45_port_trim_and_top.rst`):
- The final stage trims the clock leaves of late port registers (commit ad3f7ec): a register on a port
  path whose clock arrives more than 44.70 ps after the registers' mean has its leaf buffer swapped to a
  faster threshold flavor, with no change to placement or wires. On the lane five leaves went to SLVT,
  and the lane's port skew went from 47.16 to 43.00 ps at SS: the lane is signed off.
- The top ran its ECO's three rounds and its final stage on the lane's and the grid's final views. Its
  port skew, open since r38, passes in sign-off with its scan chains ending on ungated flops.

Open:
- Top: hold -1.0 ps at FF on one scan hop inside the refill crossbar. The ECO repairs hold only in a
  round whose worst slack is negative; the third round began at +0.5 ps, and its re-route took the hop
  to -1.0 ps. Repairing below the 10 ps margin in every round is the next change; it needs another ECO
  round of the top (about an hour) and was not run.
- Top: slew at 6 pins at SS (worst `scan_out[35]`'s port buffer input at 381.2 ps, then four of the
  grid's accumulator inputs), 1 at TT and FF.
- Top: its database was placed on the partitions' placement views, whose abstracts lack the SLVT implant
  obstructions of the final views and, for the lane, stop 0.216 um short of its north edge on M1 to M5;
  sign-off's macros check fails on those obstructions. A clean `make` places the top on the final views.
- Block: flat insertion (689.5 ps) and skew (324.0 ps) at SS, and the flat setup and shift-mode hold
  misses above.
- Grid: its edge pin pitch in the floorplan check.
- Hand-off views from the r45 databases and the hand-off check on them; release 1.0, which needs every
  level signed off.

CI (`bash .ci/run`) ended 17 passed, 0 failed in 3,071 s on 3 cores (`CI_CORES=3`, beside the top's ECO)
on a fresh clone of ad3f7ec, with an empty HOME; later commits change only records, documents, pictures
and `signoff/pending`.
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
| `make LEVEL-final` | extraction, final database, netlist, SPEF and GDS of a level, with the clock leaves of port registers later than 95% of the port window after the mean swapped to a faster threshold flavor (`flow/lib/port_trim.tcl`) |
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
