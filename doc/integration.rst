=======================
Albizia-LTM integration
=======================

Albizia-LTM is handed over as one hard block, ``ltm_top``, with its own clock tree,
power grid and scan chains. It takes four pixel stripes on its west edge, sends four
tone mapped stripes from its east edge and is programmed over APB on its south edge.
The block is 351.162 x 562.140 um (r20). It holds four placements of the lane
partition ``ltm_lane`` (241.866 x 103.680 um, r17), one grid partition ``ltm_grid``
(73.440 x 220.320 um, r16) and 8 gain banks. Signals are routed on M1 to M7 over the
whole block, and M8 and M9 carry its power mesh.

The ports, the stream protocol, the registers and what each reset does are given in
the interface description. These notes cover what the chip needs around the block.
No level is signed off yet, and the figures below are those of the current runs:
r17 for the lane, r16 for the grid partition and r20 for the top. Every figure with
an SRAM in its path is an estimate, because the SRAMs have typical-only views.

Pins
====

Positions are the pin centres along the edge from the block's origin, in um (y on
the west and east edges, x on the south edge). The table is written from
``build/ltm_top/final.odb`` by ``scripts/handoff_pins.py`` (r20). No pin is on the
north edge. Lanes 0 and 1 are in the north and lanes 2 and 3 in the south, so each
stripe's input and output pins face each other across the block.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 70

   * - Edge
     - Position (um)
     - Layer
     - Ports
   * - west
     - 496.6 to 500.3
     - M4
     - pix_in_data[35:0]; pix_in_eol[0]; pix_in_ready[0]; pix_in_sof[0]; pix_in_valid[0]
   * - west
     - 381.0 to 384.7
     - M4
     - pix_in_data[71:36]; pix_in_eol[1]; pix_in_ready[1]; pix_in_sof[1]; pix_in_valid[1]
   * - west
     - 319.1
     - M4
     - clk
   * - west
     - 281.1
     - M4
     - rst_n
   * - west
     - 177.7 to 181.4
     - M4
     - pix_in_data[107:72]; pix_in_eol[2]; pix_in_ready[2]; pix_in_sof[2]; pix_in_valid[2]
   * - west
     - 62.1 to 65.8
     - M4
     - pix_in_data[143:108]; pix_in_eol[3]; pix_in_ready[3]; pix_in_sof[3]; pix_in_valid[3]
   * - east
     - 496.6 to 500.3
     - M4
     - pix_out_data[35:0]; pix_out_eol[0]; pix_out_ready[0]; pix_out_sof[0]; pix_out_valid[0]
   * - east
     - 381.0 to 384.7
     - M4
     - pix_out_data[71:36]; pix_out_eol[1]; pix_out_ready[1]; pix_out_sof[1]; pix_out_valid[1]
   * - east
     - 177.7 to 181.4
     - M4
     - pix_out_data[107:72]; pix_out_eol[2]; pix_out_ready[2]; pix_out_sof[2]; pix_out_valid[2]
   * - east
     - 62.1 to 65.8
     - M4
     - pix_out_data[143:108]; pix_out_eol[3]; pix_out_ready[3]; pix_out_sof[3]; pix_out_valid[3]
   * - south
     - 265.8 to 280.4
     - M5
     - apb_paddr[11:0]; apb_penable; apb_prdata[31:0]; apb_pready; apb_psel; apb_pslverr;
       apb_pstrb[3:0]; apb_pwdata[31:0]; apb_pwrite; pclk; presetn; scan_en;
       scan_in[37:14], scan_in[7:0]; scan_out[37:14], scan_out[7:0]; test_mode
   * - south
     - 318.6 to 321.2
     - M5
     - scan_in[13:8]; scan_out[13:8]

In r20 the supplies are 16 VDD and 16 VSS straps on M9, each 1.6 um wide and running
the full height of the block (y 0.261 to 561.879 um), at a pitch of 21.6 um from
x = 5.47 um (VSS) and x = 7.87 um (VDD). They change with the bump array (see Power).

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - west, y = 319.1 um, M4
     - 941 ps (1.0625 GHz)
     - 10 ns
     - 28 ps, 8 ps
   * - ``pclk``
     - south, x = 274.4 um, M5
     - 5 ns
     - 10 ns
     - 28 ps, 8 ps

``pclk`` is asynchronous to ``clk`` and must never run faster than a quarter of the
``clk`` frequency, because the commit handshake relies on it to keep a configuration
copy atomic through an APB reset. Any slower ``pclk`` is allowed.

Clock arrival at the port
-------------------------

The port budgets count from the mean clock arrival at the block's registers and
macros, not from the clock port. The chip must therefore deliver ``clk`` to the
port earlier than to the registers of the neighbouring blocks by that mean arrival,
and ``pclk`` likewise.

.. list-table::
   :header-rows: 1

   * - Mean arrival after the port edge
     - SS
     - FF
   * - ``clk``
     - 569.1 ps
     - 359.2 ps
   * - ``pclk``
     - 364.4 ps
     - 236.3 ps

These figures come from flat timing of all levels in the hand-off check on r16, r17
and r20, with an ideal edge at the port. The top's sign-off times it with a BUFx4 driver on the port and counts from
the top's own registers, which puts the mean ``clk`` arrival at 625.0 ps at SS
(r20, written as a comment in the handed-over ``func`` SDC).

Insertion delay and skew
------------------------

The plan allows 595 ps of insertion delay and 100 ps of skew over the block, at SS
with derates. Flat timing of r20 with the partitions' r16 and r17 netlists and
parasitics (``scripts/flat_timing.sh``, in the ``func`` mode) measures far more:

.. list-table::
   :header-rows: 1

   * - Corner
     - Latest sink
     - Earliest sink
     - Skew
   * - SS
     - 854.0 ps
     - 414.3 ps
     - 439.7 ps
   * - FF
     - 563.3 ps
     - 283.6 ps
     - 279.7 ps

The insertion and skew in the ``shift`` mode are not yet measured.

Partition clock latency
-----------------------

Each partition's SDC sets a source latency of 225 ps on its ``clk`` pin in both
modes, the top of the 215 to 225 ps window that the plan gives the trunk. The plan
gives the tree inside a partition 250 to 290 ps. Flat timing of r20 measures:

.. list-table::
   :header-rows: 1

   * - Partition
     - Port to ``clk`` pin, SS
     - Port to ``clk`` pin, FF
     - Mean inside, from the ``clk`` pin, SS and FF
   * - ``u_lane0``
     - 251.3 to 296.5 ps
     - 158.7 to 190.2 ps
     - 314.7 ps, 197.3 ps (r17)
   * - ``u_lane1``
     - 273.6 to 321.3 ps
     - 168.9 to 201.3 ps
     - 314.7 ps, 197.3 ps (r17)
   * - ``u_lane2``
     - 267.6 to 314.2 ps
     - 169.1 to 201.6 ps
     - 314.7 ps, 197.3 ps (r17)
   * - ``u_lane3``
     - 242.0 to 285.9 ps
     - 156.8 to 188.0 ps
     - 314.7 ps, 197.3 ps (r17)
   * - ``u_grid``
     - 291.7 to 345.1 ps
     - 206.6 to 247.2 ps
     - 241.8 ps, 164.3 ps (r16)

The trunk figures are the earliest and latest arrival at the cells on each
partition's ``clk`` pin, with derates. The inner means are those that the partition
views were written with.

Port timing
===========

Block ports
-----------

Budgets are given against the mean clock arrival above, at SS in the ``func`` mode.
Pixel inputs are registered at the pin in the lanes, and each pixel output,
``pix_in_ready`` included, leaves a flop.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``pix_in_valid``, ``pix_in_data``, ``pix_in_sof``, ``pix_in_eol``,
       ``pix_out_ready``
     - 376 ps
     -
   * - ``pix_in_ready``, ``pix_out_valid``, ``pix_out_data``, ``pix_out_sof``,
       ``pix_out_eol``
     -
     - 518 ps
   * - ``apb_*``
     - 2.5 ns
     - 2.5 ns
   * - ``scan_in``, ``scan_out`` of chains 0 to 4 and 8 to 37 (``clk``)
     - 250 ps
     - 250 ps
   * - ``scan_in``, ``scan_out`` of chains 5 to 7 (``pclk``)
     - 2.5 ns
     - 2.5 ns
   * - every port in the ``shift`` mode
     - 5 ns
     - 5 ns

The block is timed with a BUFx4 driver on each input and 10 fF on each output.
Minimum input and output delays are 0. ``rst_n`` and ``presetn`` are asynchronous and
carry no budget, and ``scan_en`` and ``test_mode`` are static in each mode.

At r20 the top on the partitions' views misses setup by 43.3 ps on
``pix_in_valid[3]`` into ``u_lane3`` and the output budget by 13.9 ps on
``pix_out_valid[1]``, so the pixel budgets above do not yet hold.

Partition ports
---------------

The partition SDCs budget the ports that face another partition against the mean
clock arrival: 400 ps of input delay and 663 ps of output delay in the ``func`` mode
and 5 ns in the ``shift`` mode, with minimum delays of 0. The lane's
``refill_rsp_*``, ``cfg_*``, ``lane_index`` and ``rst_n`` inputs are held from -10 ps,
because the top's flops that drive them may be clocked before the lane's mean. The
lane's pixel ports face the top's ports and get 400 ps in and 542 ps out on
``pix_in_*`` and ``pix_in_ready``, and 578 ps out and 436 ps in on ``pix_out_*`` and
``pix_out_ready``.

Flat timing across the partition pins, from the hand-off check on r16, r17 and r20,
gives the worst slack of all instances with 28 and 8 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - lane evictions to grid (``acc_*``)
     - -1.8 ps
     - 466.2 ps
     - 350.6 ps
     - 256.3 ps
   * - grid ``acc?_ready`` to lanes
     - 144.6 ps
     - 297.1 ps
     - 421.4 ps
     - 194.3 ps
   * - lane refill requests
     - 149.8 ps
     - 58.5 ps
     - 455.2 ps
     - 19.0 ps
   * - lane refill responses
     - 149.5 ps
     - 58.8 ps
     - 506.8 ps
     - 20.6 ps
   * - lane configuration inputs
     - 58.5 ps
     - 108.9 ps
     - 378.0 ps
     - 2.5 ps
   * - lane status outputs
     - 419.6 ps
     - 148.6 ps
     - 563.8 ps
     - 106.2 ps
   * - grid gain bank inputs
     - -60.5 ps
     - 319.5 ps
     - 302.2 ps
     - 165.4 ps
   * - grid gain bank outputs
     - 301.5 ps
     - -64.6 ps
     - 498.4 ps
     - -36.3 ps
   * - grid configuration inputs
     - 198.1 ps
     - 222.1 ps
     - 442.6 ps
     - 119.3 ps
   * - grid status outputs
     - 473.4 ps
     - 191.8 ps
     - 598.3 ps
     - 140.3 ps

Setup and hold of the whole block in flat timing of r20:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - -113.4 ps
     - -83.7 ps
   * - ``func``
     - FF
     - 154.2 ps
     - -125.6 ps
   * - ``shift``
     - SS
     - -836.3 ps
     - -83.7 ps
   * - ``shift``
     - FF
     - -608.4 ps
     - -125.6 ps

The worst setup and hold paths lie inside the lane. The ``shift`` setup miss is
``presetn`` to ``apb_pready`` through the test bypass.

Resets
======

``rst_n`` and ``presetn`` are active low, asynchronous at the pins and synchronized
inside the block, each in its own domain. They may be asserted and released in any
order and with any gap.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 64 ``clk`` cycles, and at least 3 ``pclk`` cycles
   * - ``presetn``
     - 8 ``pclk`` cycles

Both clocks must run while their resets are asserted, because every flop has a
synchronous reset. After ``rst_n`` the block clears its memories, loads unity gain
and the default configuration, and raises ``pix_in_ready`` within 1,000 ``clk``
cycles (about 300). Firmware needs no access before video starts. ``presetn`` alone
leaves video running.

Scan and test mode
==================

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 941 ps and 5 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns

Every flop is a scan flop. The chains are stitched by location after placement:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - ``scan_in`` and ``scan_out`` bits
     - Clock
     - Flops per chain
     - Run
   * - top
     - 5
     - [4:0]
     - ``clk``
     - 932
     - r20
   * - top
     - 3
     - [7:5]
     - ``pclk``
     - 738
     - r20
   * - grid partition
     - 6
     - [13:8]
     - ``clk``
     - 610 to 611
     - r16
   * - lane 0 to lane 3
     - 6 each
     - [19:14], [25:20], [31:26], [37:32]
     - ``clk``
     - 1,280 to 1,281
     - r17

No chain mixes ``clk`` and ``pclk`` flops or ends on the first flop of a
synchronizer. The ASAP7 scan flop has an inverting output, so a chain can invert its
data, and the pattern generator must take each chain's polarity from the netlist.
In ``test_mode`` the reset synchronizers and the partitions' reset registers are
bypassed and the reset pins act directly, so ``rst_n`` and ``presetn`` must be held
high while shifting. The clock gates pass the clock while ``scan_en`` is 1.

Power
=====

The block has one supply (VDD) and one ground (VSS). Static IR drop is limited to 3%
on each rail, of which the top level takes 2.5% and each partition 0.5%. The drop
of the chip grid up to the bumps must be counted outside these figures.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD drop
     - VSS drop
     - Limit
     - Run
   * - top
     - 8.52%
     - 8.27%
     - 2.5%
     - r20
   * - lane
     - 0.86%
     - 0.97%
     - 0.5%
     - r17
   * - grid partition
     - 0.76%
     - 0.58%
     - 0.5%
     - r16

The analysis takes 108 mW for the SRAMs at 12 bins (4.0 mW per 256x128, 2.5 mW per
256x64 and 2.0 mW per 128x64), which are planning values, and the logic power from
the workload run's activity.

Bump array and IR sources (current state, to be updated)
--------------------------------------------------------

The bump array over the block is being designed. Sign-off of r20 feeds the top's mesh
along the full length of its 16 VDD and 16 VSS M9 strap pins, with no bump
positions, and the top's 8.52% drop rests on that assumption. The flow has since
been given a mesh for a 54 um bump array, with the bumps as sources in the top's
sign-off configuration (``scripts/ir_bumps.py``), but no routed run has it yet. This
section will be replaced by the bump map, the M9 straps under it and the IR figures
computed from them.

What the chip must not do
=========================

* Run ``pclk`` faster than a quarter of ``clk``.
* Stop either clock while its reset is asserted, or shorten a reset below the
  lengths above.
* Change ``scan_en`` or ``test_mode`` in the functional mode, or pull ``rst_n`` or
  ``presetn`` low while shifting.
* Route over the block on M1 to M7, or put anything on M8 and M9 there other than
  the connection to the block's M9 supply straps.

Hand-off
========

``make handoff`` writes one folder per level, ``build/handoff/LEVEL``, from the final
databases, and ``make handoff-check`` reads every file back with the tool that takes
it (``scripts/handoff_check.sh``). The partitions' views in the hand-off are the
files that the top was built and signed off with, checked by hash against the top's
sign-off record.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - File
     - Content
     - Made by
   * - ``LEVEL.gds``
     - layout; the top's takes in both partitions' layouts
     - ``scripts/stream_gds.sh`` from the final DEF, KLayout merge with the kit's cells
   * - ``LEVEL.lef``
     - abstract: pins, obstructions on M1 to M5 (partitions) or M1 to M9 (top), supply pins on
       M5 (partitions) or M9 (top)
     - ``write_abstract_lef`` on the final database
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model, one corner each
     - ``write_timing_model`` on the final database and SPEF, one session per corner, from the
       functional SDC without driving cells or source latency
   * - ``LEVEL.v``
     - final netlist; the top's instantiates ``ltm_lane`` and ``ltm_grid``
     - ``write_verilog`` in the final stage
   * - ``LEVEL.spef``
     - parasitics, one file for every corner, because the ASAP7 kit has a single set of
       extraction rules
     - ``extract_parasitics`` with the kit's ``rcx_patterns.rules`` in the final stage
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints by mode, standing alone: every budget and latency a number, every object by
       name, no sourced file, each exception with its reason
     - ``scripts/handoff_sdc.tcl``, which evaluates the project SDC on the final database at SS
       and writes out each constraint as applied
   * - ``SHA256SUMS``
     - hash of every file of the folder
     - ``sha256sum``

The handed-over SDCs fix the port budgets' reference register, the one nearest the
mean arrival at SS. They read back in OpenSTA with the netlist and SPEF and give the
same worst setup and hold slack at SS as the project SDC in both modes (hand-off
check on r16, r17 and r20).

The top's timing model is optimistic against flat timing of all levels. With every
port 0 ps outside the clock edge at the port, its input setup and hold requirements
are up to 73.7 ps and 51.4 ps too small and its minimum clock-to-output up to
169.3 ps too large at SS (52.9 ps, 34.1 ps and 92.0 ps at FF). Part of it comes
from the partitions' views (up to 51.6 ps of setup requirement at SS), and the rest
also shows on paths in the top's own logic, where the views play no part. The chip
must time the block flat from the handed-over netlists and SPEFs, or add these
figures as margin, until the model is corrected. ``make handoff-check`` fails on it.
