===========================================
r33: slew repair on the grid's routed wires
===========================================

The grid's r29 sign-off had one open class: slew, 3 pins over 320 ps at SS (364.8 ps at output489/A)
and 19 at FF (326.8 ps) on the scan enable tree. The top's r32 had 635 pins over, 586 of them the test
enables of its clock gates. Both had been through the ECO stage, which repairs slew on the extracted
wires of the routed database and then routes every net again.

Cause
=====

The ECO's repair read the extracted SPEF, which holds only the nets that existed before the repair.
Every net that the repair made or split was timed with the wire load model instead (EST-0027 in the
log), so a new wire buffer looked free to drive anything. In r32 one of them, ``wire8125``, took 102
clock gates' test enables, and its net routed to 473 ps::

    BUFx24_ASAP7_75t_L wire8125 (.A(net3069), .Y(net8117));   102 loads, 473.0 ps at SS

A second effect showed on the grid: the full re-route that follows the repair lengthens some long nets,
and a wire-bound net reads slower at FF than at SS (313 and 334 ps on one scan enable net with 81
loads), so a pass that is clean at SS on the old wires can miss at FF on the new ones.

Changes
=======

All in ``flow/lib/eco.tcl`` and the ECO rule of ``flow/physical.mk``:

- a second slew pass on placement estimates of every net, after the pass on the SPEF, so that the new
  nets are buffered too; the SPEF is read again for the rest of the stage;
- a second round in a session of its own, which runs only while the first round's extracted wires
  still have slew misses (in the first session the router's placement estimate, once made, stopped the
  next repair with EST-0104);
- a slew margin of 30% (was 10%), a hold margin of 10 ps (was 5) and upsizing in the setup repair as
  well as threshold swaps.

Runs
====

Each run started from r29's routed database (``6_route.odb``). Figures are sign-off's where a sign-off
ran, else the flow's own on the final database.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Slew after round 1 (pins)
     - Slew at the end
     - Setup at SS (ps)
     - Hold (ps)
   * - r29
     - one pass on the SPEF, 10%
     - 
     - 3 at SS, 19 at FF (sign-off)
     - +0.13
     - +4.3
   * - r33a
     - two passes, 20%, one round
     - 
     - 2 at SS up to 336.5 ps (sign-off, stopped after its electrical check)
     - +2.3 (flow)
     - +8.7 (flow)
   * - r33b
     - two passes, 20%, two rounds
     - 2
     - 30 at FF up to 334.6 ps, none at SS (sign-off)
     - +10.1
     - +9.8
   * - r33c
     - two passes, 30%, two rounds
     - 13
     - none (sign-off)
     - -18.0, 7 output endpoints
     - +8.9 (flow)
   * - r33d
     - as r33c with upsizing in the setup repair
     - 44
     - 1 at 329.1 ps (flow)
     - -14.2 (flow)
     - +9.2 (flow)

r33b ran with 8 threads, r33c with 12 and with 6 (the same figures both times), r33d with 4 in a
scratch tree. r33c's sign-off is the grid's record of this round, and the top's r35 is built on its
views. It passes every check but one: setup at SS misses by 18.0 ps on 7 of the 224 output endpoints,
from u_filter/write_gains_n[27] to gain_wr_data[27], where the 30% margin put two BUFx2 wire buffers
(wire2675, wire2674) in front of the output buffer::

    u_filter/write_gains_n[27]/QN   654.7
    wire2675/Y (BUFx2, SL)          710.8
    wire2674/Y (BUFx2, SL)          753.8
    output616/Y (BUFx6f, SL)        786.8
    gain_wr_data[27]                787.7   required 770.2, slack -17.5 ps (flow)

A third session that only swapped thresholds on the final wires took r33d from -14.2 to -5.1 ps with
8 swaps, but the swapped cells' nets lost their wires, and the detailed route that should have
restored them started from 781,089 markers and was stopped. It is not in the flow.

Each full re-route moves the misses rather than removing them: the slew repair, the hold repair and the
setup repair each work on wires that the next route replaces. The lasting fix is at the source, where
the scan enable's tree and the long output nets are built at placement and global route.

Not checked: sign-off of r33a, r33d; hand-off views of r33c.
