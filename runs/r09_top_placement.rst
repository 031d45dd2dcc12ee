=========================
r09 to r12: top placement
=========================

The top is 363.53 x 582.12 um (1.6:1), with lanes 0 and 1, the spine of eight gain banks in four facing
pairs, and lanes 2 and 3 (mirrored in y) in the west column, 11.88 um channels, and the grid partition in the
east column. The partitions are placed as blocks from their abstracts and SS timing views, written from
each partition's placed database in a session of one corner.

r09: first placement
====================

The top's own refill queue missed by 187 ps at synthesis (read pointer into the entries), and the worst
placed endpoints were scan inputs and the start-up clear into the refill queues (-275 ps).

r10: top RTL pipelined
======================

The arbiter reads a registered candidate from each queue with its bank set worked out ahead, the start-up
clear and the grid write request come from flops, and registers whose readers can fold an inversion use
the flop's inverted output (4,100 inverters fewer). The top's own register paths then reach -2.7 ps, and the
logic cells fall from 34,566 to 30,221. What remained were nets between blocks and ports:

::

  Startpoint: scan_in[14] (input port clocked by clk)
  Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk)
       1  119.2   47.7   43.7  517.8 ^ input206/Y (BUFx24_ASAP7_75t_L)
                2936.8  973.2 1491.0 ^ u_lane0/scan_in[0] (ltm_lane)
                              -698.7   slack (VIOLATED)

The partitions' timing views carry no slew limit on their pins, so neither repair step saw the 2.9 ns slew
at the lane's pin and the 480 um net stayed unbuffered.

r11: slew limit
===============

With ``set_max_transition 320`` for the whole design the long nets are buffered, and the top reached
-178.3 ps. The failing paths were the scan inputs of lanes 0 and 1 (470 ps outside, 480 um from the south
edge) and the synchronized reset, one flop driving four lanes and the grid partition (-62 ps at lane 0).

r12: reset registers and scan budgets
=====================================

- Each partition registers ``rst_n`` at its pin, so the top's reset net ends on one flop per partition. The
  partitions now enter and leave reset one cycle after the top, and the testbench passes unchanged.
- In functional mode the scan pins are static test pins, so the top's clk-timed scan ports get 250 ps
  outside instead of 470. The shift mode still holds them to half its period.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Logic cells (synthesis)
   * - r09
     - -766.1
     - -33,464
     - 227
     - 34,621
   * - r10
     - -698.7
     - -4,570
     - 28
     - 30,221
   * - r11
     - -178.3
     - -1,076
     - 22
     - 30,221
   * - r12
     - +2.5
     - 0
     - 0
     - 30,221

Global routing overflow was 0 in every run. The figures rest on the partitions' placed views with ideal
clocks and on the typical-only SRAM views, so they are estimates until flat timing on routed, extracted
levels. Not run: clock trees, hold, routing, the shift mode at placement.

.. image:: pictures/ltm_top_place.png
