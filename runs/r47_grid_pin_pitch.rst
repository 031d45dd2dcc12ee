============================================================================================
r47: the grid's edge pins two tracks apart, the top on the new grid, flat shift-mode budgets
============================================================================================

Three items of r46 were taken up: the grid's pin pitch in the floorplan check (0.048 um at its left and
right edges, 0.096 um wanted), the flat check's ``shift`` sessions (hold -9.7 ps at SS and 11
``check_setup`` problems), and the partitions' timing views (optimistic against flat timing). The lane
(r45) is not touched.

Grid: pins two tracks apart
===========================

Cause. The grid's eviction pins (64 per lane, on M4) enter the west RAM column between its RAMs. The column
was spread evenly, which left 3.9 to 6.0 um between the keepouts, so the pin placer was run with one track
between pins (``pin_spacing 1``). The configuration and scan pins on the east edge were placed the same way.

Fix (``flow/ltm_grid/floorplan.tcl``, commit f05b5d0). Every placed pin keeps two tracks
(``pin_spacing 2``). The west column's gaps are sized for what they take: 4.0 um over the south strip
(lanes 3 and 2 enter below the first RAM, 12.2 um of pins in 14 um), 6.0 um for each middle gap, and
12.1 um below and above the last RAM for lanes 1 and 0 (6.1 um of pins inside 2 um keepouts and 2 um of
margin). The east column stays evenly spread. ``doc/plan.rst`` ("Grid") gives the same.

The grid was rebuilt from its floorplan in a scratch clone with its own build folder
(``make PHYSICAL_THREADS=8 build/ltm_grid/final.gds``, 79 minutes, synthesis kept), and its views written
there; the results were copied into the build folder and the floorplan stage's stamp written again for a
comment-only change of the floorplan script.

.. list-table::
   :header-rows: 1

   * - Flow figure (ps)
     - r43
     - r47
   * - after the tree, setup / hold
     - -0.2 / +7.8
     - +0.2 / +7.9
   * - after global route, setup
     - +20.2
     - +19.7
   * - ECO round 1 from (setup / hold)
     - -15.6 / +3.6
     - -7.1 / +3.8
   * - ECO round 2 from
     - -12.1 / +3.1
     - -15.9 / +3.5 (28 slew pins left by round 1)
   * - final stage, setup / hold
     - +4.8 / +2.8
     - +0.1 / +3.1

The floorplan check of the grid now passes every item (left edge 256 pins and right edge 50 pins on M4,
closest 0.096 um apart; utilization 52.8% at the floorplan, 54.5% placed).

Grid sign-off (``signoff run -j3 --record signoff/ltm_grid.toml``, 34 minutes beside the top's ECO):
**SIGNOFF PASS ltm_grid**, 28 checks (``runs/excerpts/r47_ltm_grid_signoff.txt``). Setup +0.075 ps at SS
(r43: +4.7 ps), hold +3.1 ps at FF (r43: +2.8 ps), IR drop 0.24% on VDD and 0.23% on VSS, cell area 3,293.3
um2 (r43: 3,265.3), wire 226,659 um (r43: 221,307). Setup passes by a tenth of a picosecond; the paths
through the RAMs are estimates on typical-only views.

Flat check, ``shift`` mode: budgets from every register
=======================================================

Cause. With SE held at 1, OpenSTA passes no clock through the kit's clock gate (ICG), and the registers
behind the gates have no arrival. ``scripts/flat_timing.tcl`` moved the ``scan_en`` constant from the port
to the scan flops' SE pins, but only after reading the SDC, whose port budgets had already been counted
from the mean of the ungated registers. In r46's flat ``shift`` sessions the pixel, APB and scan inputs
therefore counted from an earlier register than in the ``func`` mode, and hold missed at inputs
(``apb_pwdata[22]`` -9.7 ps, ``scan_in[4]`` -8.4 ps at SS).

Fix (commit 87cc445). In the ``shift`` mode the check traces the ``scan_en`` net from the port through its
buffers and inverters into every level, puts the constant on the scan flops' SE pins it reaches, and then
reads the SDC with its port line (``set_case_analysis 1 [get_ports scan_en]``) taken out, so that the
budgets count from the mean of every register, as in the ``func`` mode. The check stops if that line is
not there once or if ``scan_en`` reaches anything but a scan flop's or a clock gate's SE pin. The gates' SE
pins (832) and the D pins of the flops whose SE is held at 1 (11, all reached from ``rst_n`` or ``presetn``
under a ``set_max_delay``) are left aside in ``check_setup`` and counted in the report. The report names
each budget's reference register with the mean it was chosen from.

On the r46 databases (``scripts/flat_timing.sh --checks timing shift SS,FF`` with the flow's netlists and
parasitics, label ``s14shift``): the ``clk`` budgets count from ``u_lane1/u_curve/g_point[11].gain[10]``,
the mean of 38,852 clock pins at 500.0 ps, the same register as the ``func`` mode's; ``shift`` hold is
+3.0 ps at SS and +4.0 ps at FF (r46: -9.7 and -2.6 ps), and ``check_setup`` is clean. Run with the
``func`` SDC in the ``shift`` mode (label ``s14bad``), the check stops with ``no single line
'set_case_analysis 1 [get_ports scan_en]' to move to the scan flops`` and reports FAIL.
Trial: partition views with derated setup and hold arcs (not kept)
==================================================================

The hand-off check of r46 left the partitions' views optimistic against flat timing by up to 61.8 ps: their
setup and hold arcs carry no derates, and their clock-to-output arcs count the SDC's output load twice. A
trial wrote the lane's and the grid's views with the output load and port delays stripped from their SDC,
as the top's model already is, and with the setup and hold arcs moved by what the derates change at each
input (``flow/lib/derated_arcs.tcl`` on the partitions, clock-to-output arcs left to the top's own cell
derates, no min library). Each view session took 30 to 90 s with 2 threads; the LEF and the insertion
figures came out unchanged, and the grid's setup arcs moved by about 27 ps at SS (``124.20`` to
``151.73`` ps on its first input).

The top's r46 final database, timed on those views in the ``func`` mode (a probe, one session per corner):

.. list-table::
   :header-rows: 1

   * - Corner
     - setup (ps), r46 views
     - setup (ps), trial views
     - hold (ps), both
   * - SS
     - +20.6
     - -12.0, ``pix_in_valid[3]`` into ``u_lane3`` (lane 0: -11.5)
     - +26.3
   * - TT
     - 
     - +124.4
     - +13.9
   * - FF
     - 
     - +170.1
     - +4.0

``u_grid/gain_wr_ready``, the end of the flat setup miss, went from +34.0 to +6.5 ps. On the pixel input
the trial views agree with flat timing: flat timing of the same databases (a probe with the flat check's
SPEF) reads +21.4 ps from ``pix_in_valid[3]`` to ``u_lane3/u_input/head_data[27]``, and the 33.4 ps between
the two is the budget reference. The top's SDC counts its port budgets from the register nearest the mean
of the top's own registers (``u_config/g_point[51].u_entry/stored[13]``, at 572.1 ps on the launch side),
since the partitions are blocks in its sessions; flat timing counts them from the mean of all registers
(``u_lane1/u_curve/g_point[11].gain[10]``, 536.7 ps), 35.4 ps earlier. In the top's terms the trial views
leave the lanes' pixel inputs 12 ps short at SS, where the top has only an input buffer and a hold buffer
(33.1 ps together) to work with. Landing them would turn the top's sign-off from PASS to FAIL on setup with
no cell change at the top that can recover it; the cure is in the clock plan (the top's registers' mean
against the lanes'), so the views were left as signed off.

Top: a fifth ECO round on the new grid
======================================

The grid's pins moved, so the top's routes to them had to be made again. ``flow/lib/views.tcl`` already
swaps a partition's master in the top's database for the handed-over abstract where they differ (r46); a
round of ``flow/lib/eco.tcl`` now routes every net again whenever a master was swapped in its session, and
a later round runs for that reason too (commit f05b5d0). The fifth round ran alone on r46's
``6_eco.odb`` with 12 threads (``ECO_ROUND=5`` and the flow's own command line, 56 minutes), then the
final stage with the port trim and the GDS (``make PHYSICAL_THREADS=12 build/ltm_top/final.gds`` with the
upstream targets kept by ``-o``, 10 minutes). From the round's log::

  views: 1 instances of ltm_grid took the master of build/ltm_grid/views/ltm_grid.lef (614 shapes differed)
  6_eco: round 4 left 0 pins over their slew limit; 1 partition instances took their views' abstract in this session
  6_eco: round 4 left a worst hold slack of -17.9 ps with scan_en and test_mode free
  6_eco_5_before: worst slack 20.6 ps, total negative slack 0.0 ps
  [INFO RSZ-0038] Inserted 33 buffers in 22 nets.
  6_eco: 20 nets split and 33 made by the slew repair, timed on placement estimates
  [INFO RSZ-0032] Inserted 24 hold buffers.
  6_eco: 83 cells new, moved or resized, 150 nets to route again
  6_eco: the full global route ended with no overflow

The figures before the round were read on r46's wires, which no longer met the grid's moved pins. The full
global route took 2 minutes, and the detailed route ended with no marker. The final stage read setup
+28.6 ps and hold +2.5 ps, and the port trim found no late port register.

Own checks and hand-off
=======================

``scripts/own_checks_phys.sh --jobs 2 --source flow`` on the r47 databases (lane r45), 18 minutes beside
the top's sign-off (``runs/excerpts/r47_own_checks_phys.txt``):

.. list-table::
   :header-rows: 1

   * - Flat figure
     - r46
     - r47
   * - ``func`` SS setup / hold (ps)
     - -26.6 / +3.0
     - +0.3 / -16.5
   * - ``func`` FF setup / hold (ps)
     - +159.7 / +4.0
     - +158.3 / +2.5
   * - ``shift`` SS / FF hold (ps)
     - -9.7 / -2.6 (+3.0 / +4.0 with the mended check)
     - -16.5 / +2.5
   * - ``shift`` constraint problems
     - 11
     - none (832 gate SE pins and 11 SE-held D pins left aside)
   * - insertion / skew at SS (ps, limits 595 / 100)
     - 696.0 / 325.1
     - 691.4 / 330.4
   * - insertion / skew at FF (ps)
     - 440.7 / 190.2
     - 432.5 / 186.9
   * - hold buffers, block (limit 10%)
     - 6.01%
     - 6.05%
   * - SLVT share of cells, block (limit 25%)
     - 0.72%
     - 0.72%
   * - grid floorplan check
     - FAIL (pin pitch)
     - PASS

Flat setup now passes at SS. Its worst path is lane 0's accumulator valid into the grid's ingress
(+0.3 ps). The reset path from ``u_clk_reset/stage2`` into ``u_grid/u_filter/write_col[3]``, the worst of
r46, reads +14.4 ps (a probe on the check's merged SPEF): the rebuilt grid's part of it arrives 30 ps
earlier (1,307.0 against 1,337.4 ps) and its clock at the filter 10 ps later.

Flat hold at SS now misses by 16.5 ps in both modes (total -182.4 ps), from the grid's gain write registers
(``u_grid/u_filter/write_gains_n[61]`` and others) through the grid's output buffers into the top's
``u_refill/u_write_data``. In r46 the same paths held +3.0 ps. The top's ECO times the grid by its view,
whose single clock-to-output arc is the latest, so it saw the paths with room to spare and put no buffer
on them. Read with the partitions' earliest arcs (commit 0a58c07, a probe of the top's final database on
its partitions' views), the top's own timing finds -1.6 ps at ``u_refill/u_write_data/stored[61]`` at SS,
and -0.2 ps at two more; the remaining 15 ps between that and flat timing was not traced. No ECO round has
run with the min libraries.

``make handoff`` from the r47 databases, then ``scripts/handoff_check.sh --jobs 2`` (15 minutes, beside the
top's sign-off): the 12 model items fail as in r46, within 1.4 ps of r46's figures, and the three items that
compare the partitions' views with the top's sign-off record failed only because that record was being
written (``runs/excerpts/r47_handoff_check.txt``). The handed-over ``shift`` SDC reads -27.51 ps of hold at
SS (r46: -27.09 ps).

Top sign-off
============

``signoff run -j10 --record signoff/ltm_top.toml`` on the final database, with the lane's r45 and the
grid's r47 views, beside the grid's sign-off, the own checks, the hand-off check and CI. The run's
progress lines showed these checks passing: lock, size, placement, structure, design, equiv, grid, bench,
crossings, coverage, parasitics, electrical, slack (36 of 36 items), corners, sdc, power, macros, gatesim,
mutants, ir, routing, lvs and rtl; the worst hold was +2.5 ps at FF (an estimate, into a gain bank). About
two hours in, while its DRC check ran, the machine was replaced, which stopped the run before it wrote a
verdict or its report, and took the build folder with it. There is no verdict for the top in r47, and no
figure of its sign-off beyond those lines; ``runs/signoff.csv`` has no row for it. The top's r47 database
came from r44's placement and five ECO rounds, and cannot be built again by ``make``; the next run builds
every level from a clean checkout instead.

Not done
========

- No ECO round has run with the partitions' min libraries, which would take the flat hold miss at the
  grid's gain write outputs into the top's repair; the remaining 15 ps between the top's own timing and flat
  timing there was not traced.
- The top's stages up to its detailed route are still r44's. A clean ``make`` builds it from its floorplan
  on the final views and runs four rounds, which was not run.
- The handed-over ``shift`` SDC keeps ``scan_en`` on the port, where OpenSTA times no register behind a
  clock gate; the hand-off SDC writer was not changed.
- No release: flat hold at SS and flat insertion and skew fail the project's own checks, and ``make
  signoff`` from a clean checkout was not run.
