=====================================================================================
r54: development runs of the lane's port budgets and the top's latest clock sinks
=====================================================================================

r54 is not a run of record. It is the set of development runs that found and tried the mends of
0c284bb, ce69fb4 and later commits named below, on one build folder that began empty at 8e2be7b (r53's
flow), with every stage redone only where its inputs changed. Its grid is r53's grid; its lane and top
are new layouts on the budgets given below. No ``make signoff`` at one commit from an empty build has run
on these mends yet, so no figure here stands in the README's table of results.

Thread counts are those of r53 (``PHYSICAL_THREADS=2 THREADS_ltm_lane=9 THREADS_ltm_grid=5
THREADS_ltm_top=13``, ``SIGNOFF_JOBS=3``), so that the partitions of a later run of record at the same
commit repeat these.

Why the top missed on ``pix_out_ready``
=======================================

The lane's SDC gave ``pix_out_ready`` 436 ps of input delay against the lane's mean clock arrival, 60 ps
over the top port's 376 ps, for the top's port buffer and its wire across the east column. The lane met
that budget with time to spare and its repair left the path from the pin slow: at placement the path to
``u_apply/pix_out_data[15]`` took 400 ps through NOR2x1 and BUFx2 gates with 175 ps edges, at +45.9 ps
(ideal clocks). The top's timing of that port path therefore carried the lane's slow internal path in the
lane view's setup arc (123.1 ps at SS in r53), and r53's top missed by 21.1 ps in sign-off. The same holds
for ``pix_in_*`` from the west ports, whose budget (400 ps) left the top 24 ps.

The lane's output registers are clocked about 66 ps before the lane's mean arrival (on the routes of the
trial below), so every path from ``pix_out_ready`` into them has that much less time than the budget
suggests.

.. list-table::
   :header-rows: 1

   * - Trial
     - Lane budget
     - What came out
   * - lane at 536 ps on ``pix_out_ready``
     - top share 160 ps
     - placement repair sized the path from 400 to 343 ps; after detailed routing the path missed by
       9.2 ps (``pix_out_data[14]``, data 294 ps, capture clock 66 ps before the mean); the ECO's first
       round ended at -24.1 ps and its second round's setup repair stopped with GRT-0703. Stopped.
   * - lane at 496 ps (0c284bb)
     - top share 120 ps
     - flow: global route +0.2 ps, ECO rounds began at -7.7 and -7.0 ps, final stage +6.3 ps. Sign-off:
       SIGNOFF FAIL, 27 passed; ``ir`` 0.569% at ``u_splat/u_accumulator/clkram_51164`` (r53: 0.564%),
       ``electrical`` 7 of 13 on one pin, ``u_prefilter/_5043_/Y`` (AOI21x1) at 24.25 fF against 23.04 fF
       at SS; setup +6.2 ps, hold +8.0 ps.
   * - top on the 496-ps lane (0c284bb's top flow, ce69fb4's ECO)
     - 
     - at the clock-tree stage, on placement estimates, ``pix_out_ready`` into the four lanes read +11.9
       to +18.5 ps, with the lane's arc at 78.7 ps for a 78.8 ps edge (r53: 123.1 ps); the ECO's first
       round began at -8.1 ps on ``pix_in_valid[3]`` into ``u_lane3`` and -7.3 ps on ``pix_in_valid[0]``
       (TNS -15.4 ps, no other endpoint), where the top's port buffer and 12 um of wire take about 37 ps
       against the 24 ps that the lane's budget leaves

The flow's own figures at the clock-tree and global-route stages of the top read its port paths against a
reference register chosen before any parasitics were loaded (the SDC is read with the database in
``flow/lib/corners.tcl``): at global route that register, ``u_config/cfg_lcurve_data[3]``, arrived at
584.2 ps at SS against a mean of 542.9 ps, so every input port path read about 41 ps worse there than
on a reference chosen on the estimated wires, and ``scan_in[14]`` into ``u_lane0`` read -95.1 ps at the
clock-tree stage. The ECO reads the SDC again on its extracted wires, where those paths met. The
figures of the clock-tree stage above carry the same offset. This is listed as a weakness of the flow,
not mended.

The top's latest own clock sinks
================================

Flat insertion and skew are set by the latest and earliest sinks over all levels. On a scratch top at the
clock-tree stage (partition views written from the partitions' clock-tree stage, placement estimates, own
registers only), the latest own registers were those behind the long-leaf buffers (``clk_far*``), which
hung one level below their leaf and arrived 33 to 40 ps after their leaf mates, and the crossbar slot
``u_refill/u_crossbar/g_slot[1]``, behind an own-tree BUFx8 whose 14 loads saw 99 ps of slew.
``flow/ltm_top/clock.tcl`` (0c284bb) now tries each far buffer on the net that feeds the leaf's buffer and
keeps it there when its registers then arrive nearer their leaf mates (14 of 16), and gives the buffer
with the most load slew on the latest own register's path the next drive while that register is more
than 40 ps after the own mean (twice: ``clkbuf_3_1_0_clk`` BUFx8 to BUFx16f).

.. list-table::
   :header-rows: 1

   * - Own registers, clock-tree stage
     - latest SS
     - earliest SS
     - latest FF
     - earliest FF
   * - before (r53's clock flow, scratch)
     - 647.2 ps
     - 465.2 ps
     - 401.9 ps
     - 292.0 ps
   * - after (0c284bb, scratch)
     - 595.5 ps
     - 454.1 ps
     - 372.6 ps
     - 286.9 ps
   * - after, top on the 496-ps lane's final views
     - 595.5 ps
     - 454.1 ps
     - 372.6 ps
     - 286.9 ps

The own registers' spread falls from 182 to 141 ps at SS and from 110 to 86 ps at FF. Flat insertion and
skew on routed databases were not measured in r54.

The mends of ce69fb4
====================

The top's ECO on the 496-ps lane began at -8.1 ps on ``pix_in_valid[3]`` into ``u_lane3`` (above), and
the 496-ps lane failed sign-off on IR drop and on one capacitance pin. ce69fb4 therefore gives the lane's
``pix_in_*`` inputs 436 ps (the top keeps 60 ps, where its port buffer and wire took about 37 ps), puts
each RAM clock buffer of the lane centred on the nearest VDD M5 strap outside its RAM, with a second
buffer of the same RAM one rail pair (0.54 um) away (``flow/lib/cts.tcl``, ``ram_buffers_on_straps``,
set by the lane only), and lets an ECO round start on a capacitance miss as on a slew miss, handing the
loads of a driver with no larger drive to a BUFx4f inserted beside it (``flow/lib/eco.tcl``).

A scratch lane at ce69fb4 (same thread counts, its own build folder) was taken as far as the ECO:

* clock tree: the accumulator's two RAM clock buffers moved to (112.158, 66.69) and (112.266, 67.5) um,
  under the strap, from the row end;
* ECO round 1 began at -14.8 ps (TNS -189.8 ps), inserted BUFx4f drivers on ``upper_luma[0]`` to
  ``upper_luma[3]`` and other nets whose drivers had no larger drive, and left 3 slew pins and no
  capacitance pin; round 2 began at -5.5 ps;
* ``signoff run --early`` on its placed database: SIGNOFF PARTIAL, exit 0.

Its final stage, IR drop and ``electrical`` verdict were not reached in r54, and no top was built on it.
