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
