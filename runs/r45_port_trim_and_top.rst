=================================================================
r45: the lane's late port registers trimmed, and the top's ECO
=================================================================

The lane's r43 sign-off was open on one item: port skew, 47.16 ps at SS against 47.05 ps. This run adds a
step to the final stage that trims the clock leaves of late port registers (commit ad3f7ec), signs the
lane off on it, and takes the top from r44's detailed route through its ECO and final stage on the r43
views.

Lane: the cause
===============

A probe of the lane's r43 final database (``build/ltm_lane/final.odb`` with sign-off's ``SS.spef``, one
corner loaded) traced ``u_input/head_data[9]`` to the clock port: root buffer, four delay buffers, a
branch buffer, six more delay buffers, the zone 5 strip buffer at the south edge (33.5, 4.9 um), 76 um of
wire north to the zone's root buffer, and one of eight leaf buffers (``BUFx12f``, 13 to 18 registers).
The register's arrival at SS, midway between early and late as sign-off measures it, was 47.15 ps after
the mean of all 7,620 registers (580.79 ps), the same figure as sign-off's. Of the port registers, 56
stood more than 44.70 ps after the mean, under five leaf buffers: four of zone 5 (pixel head and tail
registers) and one of zone 3 (``flush_last``, ``owned_last``, ``width_last``, ``word_wrap``).

Trials B to E of r43 removed delay buffers on the tree's global routes and cost 1,000 to 2,200 hold
buffers. What is missing is a few picoseconds at the last stage, for a few dozen registers.

Lane: the fix
=============

``flow/lib/port_trim.tcl`` runs as a second session of the final stage, on the final database and its
extracted SPEF with both corners loaded and the SDC read on them. Every register on a port path whose
clock arrives later than 95% of the limit after the mean (the limit is 5% of the period, 47.05 ps, so
44.70 ps) has its leaf clock buffer swapped to the next faster threshold flavor (RVT to LVT, LVT to SLVT).
The flavors share footprint, pins and layout, so nothing is placed or routed again and the SPEF still
holds. The measure is taken again after each pass, three passes at most. Early registers are not trimmed.

On the lane (``make PHYSICAL_THREADS=3 build/ltm_lane/final.gds`` and its views, 9 minutes):

.. list-table::
   :header-rows: 1

   * - Pass
     - port registers over 44.70 ps
     - leaves swapped (LVT to SLVT)
   * - 1
     - 56
     - ``clkbuf_3_4__f``, ``clkbuf_3_5__f``, ``clkbuf_3_7__f`` of zone 5; ``clkbuf_3_5_0`` of zone 3
   * - 2
     - 2 (``head_data[2]``, ``tail_data[2]``, 44.71 and 44.77 ps)
     - ``clkbuf_3_6__f`` of zone 5
   * - after
     - 0
     -

A leaf so swapped brought its registers 4.7 to 5.9 ps earlier at SS. The flow's setup (+27.8 ps) and hold
(+6.0 ps) after the trim were those before it. The grid's trim found no late register, and its final
database, netlist, GDS and views came out identical byte for byte to r43's (the SPEF differs in its date
line only), so the grid's r43 sign-off stands for it.

Lane sign-off
=============

``signoff run -j3 signoff/ltm_lane.toml`` on the trimmed database, 75 minutes beside the top's ECO:
**SIGNOFF PASS ltm_lane**, 29 checks passed (verdict lines in
``runs/excerpts/r45_ltm_lane_signoff.txt``). A first run started before the lane's port skew row left
``signoff/pending``, passed port skew, and so failed the row ("nothing fails under the pending row"); it
was stopped, the row taken out, and the run made again.

.. list-table::
   :header-rows: 1

   * - Figure
     - r43
     - r45
   * - setup at SS (ps)
     - +27.8
     - +27.8
   * - hold at SS / TT / FF (ps)
     - +7.1 / +11.3 / +6.7
     - +5.9 / +11.2 / +6.7
   * - port skew (ps, limit 47.05)
     - 47.16 (SS)
     - 43.00
   * - mean clock latency / skew (ps)
     - not in the r43 excerpt
     - 580.7 / 82.4
   * - clock slew at TT (ps, limit 60)
     - not in the r43 excerpt
     - 34.95

Hold at SS fell by 1.2 ps: registers under the swapped leaves now launch earlier into their neighbours.

Top: ECO and final stage
========================

The top kept r44's database up to its detailed route (tree and routes built on the lane's views after its
first ECO round, mean insertion 1.3 ps over the lane's final views at SS, see r44) and ran its ECO again
from ``6_route.odb`` on the lane's and the grid's r43 final views, with ``PHYSICAL_THREADS=12`` and no
other physical run beside it: ``make PHYSICAL_THREADS=12 build/ltm_top/final.odb`` with every upstream
target kept by ``-o``. The final stage then ran with the port trim (``build/ltm_top/final.gds``, 12
minutes). A clean ``make`` rebuilds the top from its floorplan on the final views.

.. list-table::
   :header-rows: 1

   * - ECO round
     - before: setup, hold (ps), slew pins
     - slew buffers (nets split, made)
     - hold buffers
     - cells changed, nets routed again
     - wall time
   * - 1
     - +1.3, -20.8, (not counted)
     - 718 (390, 718)
     - 166
     - 996, 1,583
     - 91 min
   * - 2
     - -8.3, -2.3, 23
     - 223 (146, 223)
     - 35
     - 357, 623
     - about 78 min
   * - 3
     - +3.7, +0.5, 3
     - 93 (63, 93)
     - none (hold +0.5 ps before it)
     - 94, 160
     - about 58 min
   * - final
     - +22.8, -1.0, 6
     -
     -
     -
     - 12 min

Every round's detailed route ended with no marker. The port trim found no port register later than 44.70
ps after the mean and swapped nothing. After the third round the flow reads 6 pins over the 320 ps slew
limit (worst ``output456/A``, a port buffer's input, at 381.2 ps, then ``u_grid/acc0_sum[4]`` at 340.1
ps and three more of the grid's accumulator inputs, and one crossbar gate at 322.0 ps) and hold at -1.0 ps
at FF on one endpoint, ``u_refill/u_crossbar/g_slot[0].u_data/stored[6]`` to
``g_slot[1].u_data/stored[98]/SI``, a scan hop inside the crossbar. A probe with the FF corner alone
loaded (final database, ``final.spef``) read the same -0.99 ps.

The hold miss has a cause in the ECO script: a round repairs hold only when its worst hold slack is
negative, and then to +10 ps. The third round began at +0.5 ps, so it inserted no hold buffer, and its
re-route of every net took the scan hop to -1.0 ps. Repairing whenever the worst slack is under the 10 ps
margin would have covered it; that change needs another ECO round of the top (about an hour here) and was
not made in this run.

Top sign-off
============

``signoff run -j10 --record signoff/ltm_top.toml`` on the final database, with the lane's r45 and the
grid's r43 sign-off runs under ``build/signoff``. Ahead of it, ``signoff/pending`` lost the top's port
skew row (the trim found no late port register, and r44's probe had read 23.7 ps) and its levels row
(both partitions pass), and its slew row was rewritten and a hold row added from the flow's final report.

The first run (``build/signoff/ltm_top``) passed setup, port skew, routing, LVS, IR, equivalence,
gate-level simulation, mutants and power, and was open on slew and hold under their rows. It failed the
macros check, which had no row: the partitions' LEFs in the top's database differ from the handed-over
views (below). A row for it was added and a second run started with its own folder
(``signoff run -j8 --record --out build/signoff_r45b/ltm_top``); in it the macros check read OPEN.
The first run was stopped in its DRC check after 125 minutes, once the second had passed its macros
check under the row; the two DRC checks side by side had slowed both. The second run ended ``SIGNOFF OPEN ltm_top (not signed off): 26 passed; open: macros, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record``
after 167m30.997s (its DRC check: ``PASS``; verdict lines in
``runs/excerpts/r45_ltm_top_signoff.txt``, figures in ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r42
     - r45
   * - setup at SS (ps)
     - +10.1
     - +22.8
   * - hold at SS / TT / FF (ps)
     - +24.1 / +12.0 / +3.7
     - +5.4 / +0.5 / -1.0 (one endpoint, in both modes)
   * - port skew
     - 95.2 ps at SS, open
     - passes at every corner
   * - slew pins over the limit at SS / TT / FF
     - 6 / 2 / 1
     - 6 / 1 / 1 (worst ``output456/A``, the input of ``scan_out[35]``'s port buffer, 381.2 ps at SS)

The macros check compares each partition's LEF as the top's database holds it with the handed-over view.
The top was floorplanned on the partitions' placement views (r44), and the abstracts differ in
obstructions alone, 516 and 726 items compared with pins and size equal: the final views add SLVTN and
SLVTP obstructions (the ECO's threshold swaps put SLVT cells into both partitions after placement), and
the lane's final abstract reaches 0.216 um further north on M1 to M5 and the LVT layers (103.649 against
103.433 um). r44's record said the placement views carry the same LEF as the final ones; that holds for
pins and size only. A clean ``make`` places the top on the final views, so the row added for it
(``ltm_top:macros:lef/*``) names a difference of this run's kept stages, not of the flow.

Own checks
==========

``scripts/own_checks_phys.sh --jobs 2 --source flow`` on the r45 databases, 20 minutes
(``runs/excerpts/r45_own_checks_phys.txt``): flat timing fails (func SS setup -25.9 ps from the top's
reset synchronizer into the grid's filter, r42: -9.3 ps; FF hold -1.0 ps, the crossbar hop; shift hold
-9.6 ps at SS and -1.9 ps at FF), flat insertion 689.5 ps and skew 324.0 ps at SS, the grid's edge pin
pitch fails as before; hold buffers (block 6.00% of cell area), SLVT share (0.70% of cells) and the
lane's and the top's floorplan checks pass.
