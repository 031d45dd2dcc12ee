=======================
Albizia-LTM integration
=======================

Albizia-LTM is handed over as one hard block, ``ltm_top``, with its own clock tree,
power grid and scan chains. It takes four pixel stripes on its west edge, sends four
tone mapped stripes from its east edge and is programmed over APB on its south edge.
The block is 351.162 x 562.140 um (197,402 um2). It holds four placements of the lane
partition ``ltm_lane`` (241.866 x 103.680 um), one grid partition ``ltm_grid``
(73.440 x 220.320 um) and 8 gain banks. These are the frozen outlines, as the hand-off
abstracts of r46 give them. Signals are routed on M1 to M7 over the whole block, and
M8 and M9 carry its power mesh.

The ports, the stream protocol, the registers and what each reset does are given in
the interface description. These notes cover what the chip needs around the block as
built in run r46 (``runs/r46_top_fourth_round.rst``): the lane's r45 database, the
grid's r43 database, and the top's database after its fourth ECO round and final stage,
with the flow at 0dec511. The lane passed sign-off in r45 and the grid in r43, each
with SIGNOFF PASS. In r46 the top's flow ends at setup +20.6 ps and hold +4.0 ps, with
no slew, capacitance or fanout violation, and the top's sign-off ends SIGNOFF PASS as
well (29 checks passed). Sign-off times the top on the partitions' views.

The design is not signed off, because the project's own checks of r46 fail, and there
is no release. These items are open:

* Flat setup at SS misses by 26.6 ps, from the top's reset synchronizer into the
  grid's filter.
* Flat hold in the ``shift`` mode misses by 9.7 ps at SS and 2.6 ps at FF. Read back
  with the handed-over ``shift`` SDC, the top misses hold by 27.09 ps at SS on
  ``scan_in[4]`` (see Hand-off).
* Flat insertion delay and skew are 696.0 and 325.1 ps at SS, against 595 and 100 ps.
* The grid's pins at its left and right edges are 0.048 um apart in places, where the
  project's floorplan check wants 0.096 um.
* The partitions' timing views are optimistic against flat timing. The top's own
  timing on them, and the block's Liberty model, are therefore optimistic at some port
  groups by up to 61.8 ps (see Hand-off).

Every figure with an SRAM in its path is an estimate, because the SRAMs have
typical-only views. A figure that r46 did not measure again is marked with the run it
comes from.

Pins
====

Positions are the pin centres along the edge from the block's origin, in um (y on
the west and east edges, x on the south edge). The table is written from
the r46 ``build/ltm_top/final.odb`` by ``scripts/handoff_pins.py``, and it is the same
as in r42, because the pins are fixed in the floorplan. No pin is on the north edge.
Lanes 0 and 1 are in the north and lanes 2 and 3 in the south, so each stripe's input
and output pins face each other across the block.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 70

   * - Edge
     - Position (um)
     - Layer
     - Ports
   * - west
     - 62.1 to 65.8
     - M4
     - pix_in_data[143:108]; pix_in_eol[3]; pix_in_ready[3]; pix_in_sof[3]; pix_in_valid[3]
   * - west
     - 177.7 to 181.4
     - M4
     - pix_in_data[107:72]; pix_in_eol[2]; pix_in_ready[2]; pix_in_sof[2]; pix_in_valid[2]
   * - west
     - 281.1
     - M4
     - rst_n
   * - west
     - 319.1
     - M4
     - clk
   * - west
     - 381.0 to 384.7
     - M4
     - pix_in_data[71:36]; pix_in_eol[1]; pix_in_ready[1]; pix_in_sof[1]; pix_in_valid[1]
   * - west
     - 496.6 to 500.3
     - M4
     - pix_in_data[35:0]; pix_in_eol[0]; pix_in_ready[0]; pix_in_sof[0]; pix_in_valid[0]
   * - east
     - 62.1 to 65.8
     - M4
     - pix_out_data[143:108]; pix_out_eol[3]; pix_out_ready[3]; pix_out_sof[3]; pix_out_valid[3]
   * - east
     - 177.7 to 181.4
     - M4
     - pix_out_data[107:72]; pix_out_eol[2]; pix_out_ready[2]; pix_out_sof[2]; pix_out_valid[2]
   * - east
     - 381.0 to 384.7
     - M4
     - pix_out_data[71:36]; pix_out_eol[1]; pix_out_ready[1]; pix_out_sof[1]; pix_out_valid[1]
   * - east
     - 496.6 to 500.3
     - M4
     - pix_out_data[35:0]; pix_out_eol[0]; pix_out_ready[0]; pix_out_sof[0]; pix_out_valid[0]
   * - south
     - 265.8 to 280.4
     - M5
     - apb_paddr[11:0]; apb_penable; apb_prdata[31:0]; apb_pready; apb_psel; apb_pslverr; apb_pstrb[3:0]; apb_pwdata[31:0]; apb_pwrite; pclk; presetn; scan_en; scan_in[37:14], scan_in[7:0]; scan_out[37:14], scan_out[7:0]; test_mode
   * - south
     - 342.6 to 343.6
     - M5
     - scan_in[13:8]; scan_out[13:8]

The supplies are 65 VDD and 65 VSS straps on M9 in the r46 abstract, each 1.7 um
wide and running the full height of the block (y 0.261 to 561.879 um). Each net's
straps are 5.4 um apart, centred from x = 1.27 um (VSS) and x = 3.97 um (VDD). The
bumps sit between them (see Power).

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
     - 533.9 ps
     - 328.4 ps
   * - ``pclk``
     - 238.6 ps
     - 151.8 ps

These figures come from the top's sign-off of r46, which times the block with a BUFx4
driver on each clock port and the partitions' r45 and r43 views. The top's port
registers lie within 20.8 ps of the mean on ``clk`` and 85.0 ps on ``pclk`` at SS
(limits 47.05 and 250 ps). The handed-over ``func`` SDC counts the port budgets from
the register nearest the mean at SS, and the ``shift`` SDC from a mean of its own (see
Hand-off). Flat timing in the hand-off check of r46, with an ideal edge at the
port and no driver, gives a mean arrival of 491.7 and 314.2 ps for ``clk`` and 218.2
and 143.6 ps for ``pclk``, at SS and FF.

Insertion delay and skew
------------------------

The plan allows 595 ps of insertion delay and 100 ps of skew over the block, at SS
with derates. Flat timing of r46 (``scripts/flat_timing.sh`` in the ``func`` mode,
``runs/excerpts/r46_own_checks_phys.txt``) measures more. By group of sinks:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Latest, SS
     - Earliest, SS
     - Latest, FF
     - Earliest, FF
   * - ``u_lane0``, ``u_lane3``
     - 586.6 ps
     - 422.0 ps
     - 380.8 ps
     - 270.8 ps
   * - ``u_lane1``, ``u_lane2``
     - 605.7 ps
     - 439.4 ps
     - 386.3 ps
     - 275.9 ps
   * - ``u_grid``
     - 504.1 ps
     - 370.9 ps
     - 344.9 ps
     - 262.0 ps
   * - the top's own registers
     - 696.0 ps
     - 410.8 ps
     - 440.7 ps
     - 250.5 ps
   * - gain banks
     - 525.0 ps
     - 432.7 ps
     - 329.3 ps
     - 268.0 ps
   * - block
     - 696.0 ps
     - 370.9 ps
     - 440.7 ps
     - 250.5 ps

The skew over the block is 325.1 ps at SS and 190.2 ps at FF (r45: insertion 689.5
and 432.1 ps, skew 324.0 and 185.8 ps). At SS the latest sinks are the top's curve
point registers (``u_config/g_point[35]``, behind a clock gate), and at FF the
crossbar's reader 4 (``u_refill/u_crossbar/g_reader[4]``). The earliest sinks are the
grid's RAM clock pins at SS and the top's refill queue of lane 0 at FF
(``u_refill/g_lane[0].u_queue``). Insertion and skew in the ``shift`` mode are not
measured.

Partition clock latency
-----------------------

Each partition's SDC sets a source latency of 225 ps on its ``clk`` pin in both
modes, the top of the 215 to 225 ps window that the plan gives the trunk. The plan
gives the tree inside a partition 250 to 290 ps. Flat timing of r46 measures:

.. list-table::
   :header-rows: 1

   * - Partition
     - Port to ``clk`` pin, SS
     - Port to ``clk`` pin, FF
     - Mean inside, from the ``clk`` pin, SS and FF
   * - ``u_lane0``
     - 152.1 to 175.4 ps
     - 103.8 to 118.8 ps
     - 333.4 ps, 211.7 ps (r45)
   * - ``u_lane1``
     - 168.9 to 194.2 ps
     - 108.9 to 124.3 ps
     - 333.4 ps, 211.7 ps (r45)
   * - ``u_lane2``
     - 169.1 to 194.4 ps
     - 109.1 to 124.6 ps
     - 333.4 ps, 211.7 ps (r45)
   * - ``u_lane3``
     - 151.5 to 175.0 ps
     - 103.9 to 119.0 ps
     - 333.4 ps, 211.7 ps (r45)
   * - ``u_grid``
     - 255.6 to 307.1 ps
     - 191.0 to 231.7 ps
     - 231.9 ps, 162.6 ps (r43)

The trunk figures are the earliest and latest arrival at the cells on each
partition's ``clk`` pin, with derates. The inner means are those that the partition
views record (``mean_insertion_ps`` beside each view), and the lane's is over the
plan's 290 ps. The lanes' pins see 151.5 to 194.4 ps at SS, below the 225 ps of
source latency that their SDCs assume, and the grid's pin sees up to 307.1 ps, above
it.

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

In the top's r46 sign-off, on the partitions' views, every port budget is met at every
corner and in both modes (36 of 36 slack items). The worst setup there is +20.6 ps at
SS, the worst hold +4.0 ps at FF (an estimate, into a gain bank), and no pin exceeds
the 320 ps slew limit. Flat timing of r46 meets every pixel and APB budget in the
``func`` mode at SS and FF, and misses only inside the block (below). In the ``shift``
mode at SS it misses hold at four ports (below).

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

Flat timing across the partition pins, from the hand-off check of r46, gives the
worst slack of all instances with 28 and 8 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - lane evictions to grid (``acc_*``)
     - 6.9 ps
     - 336.0 ps
     - 345.3 ps
     - 189.7 ps
   * - grid ``acc?_ready`` to lanes
     - 111.6 ps
     - 363.8 ps
     - 401.4 ps
     - 235.5 ps
   * - lane refill requests
     - 174.2 ps
     - 142.5 ps
     - 463.5 ps
     - 107.8 ps
   * - lane refill responses
     - 318.8 ps
     - 109.6 ps
     - 575.8 ps
     - 62.2 ps
   * - lane configuration inputs
     - 181.2 ps
     - 136.5 ps
     - 465.8 ps
     - 49.6 ps
   * - lane status outputs
     - 374.8 ps
     - 107.7 ps
     - 573.1 ps
     - 78.4 ps
   * - grid gain bank inputs
     - -26.6 ps
     - 297.0 ps
     - 315.4 ps
     - 140.7 ps
   * - grid gain bank outputs
     - 313.2 ps
     - 3.0 ps
     - 520.7 ps
     - 15.1 ps
   * - grid configuration inputs
     - 220.4 ps
     - 198.9 ps
     - 484.7 ps
     - 94.6 ps
   * - grid status outputs
     - 460.6 ps
     - 280.8 ps
     - 569.3 ps
     - 208.4 ps

The setup miss on the grid's gain bank inputs is the block's worst flat setup path,
from the top's reset synchronizer (``u_clk_reset/stage2``) to
``u_grid/u_filter/write_col[3]``. The 3.0 ps of hold on the gain bank outputs is the
block's worst flat hold in the ``func`` mode at SS, from
``u_grid/u_filter/write_gains_n`` into the top's ``u_refill/u_write_data``.

Setup and hold of the whole block in flat timing of r46, with the lane's r45 and the
grid's r43 netlists and parasitics (``runs/excerpts/r46_own_checks_phys.txt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - -26.6 ps (r45: -25.9)
     - 3.0 ps (r45: 5.4)
   * - ``func``
     - FF
     - 159.7 ps
     - 4.0 ps (r45: -1.0)
   * - ``shift``
     - SS
     - 3,990.6 ps
     - -9.7 ps (r45: -9.6)
   * - ``shift``
     - FF
     - 4,320.0 ps
     - -2.6 ps (r45: -1.9)

Three setup paths miss at SS, all from ``u_clk_reset/stage2`` into the grid's filter
(``write_col[3]`` at -26.6 ps, ``write_col_n[3]`` at -11.8 ps and ``write_col[4]`` at
-4.2 ps). Lane 0's accumulator valid into the grid's ingress, which missed in r45,
now has 6.9 ps. The ``func`` hold at FF is 4.0 ps, from the crossbar's bank address
into gain bank 1, and is an estimate.

In the ``shift`` mode at SS hold misses on these paths:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Hold, SS
     - Hold, FF
   * - ``apb_pwdata[22]``
     - ``u_apb/g_geometry[4]`` and ``[5]`` byte 2, bit 6
     - -9.7 ps, -7.8 ps
     - -2.6 ps, -1.8 ps
   * - ``scan_in[4]``
     - ``u_sequencer/flag_events[15]``, the first flop of chain 4
     - -8.4 ps
     - met
   * - ``pix_in_sof[2]``
     - ``u_lane2/u_input/tail_sof`` and ``head_sof``
     - -1.7 ps, -1.4 ps
     - met
   * - ``pix_in_sof[1]``
     - ``u_lane1/u_input/tail_sof`` and ``head_sof``
     - -1.5 ps, -1.2 ps
     - met

The geometry registers sit behind clock gates, so they are clocked about 117 ps after
the ``pclk`` reference register. Flat timing in the ``shift`` mode also reports 11
problems in ``check_setup``, the first on ``u_apb/register_rst_delay_n``.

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
     - Database
   * - top
     - 5
     - [4:0]
     - ``clk``
     - 937 at most
     - r46
   * - top
     - 3
     - [7:5]
     - ``pclk``
     - 937 at most
     - r46
   * - grid partition
     - 6
     - [13:8]
     - ``clk``
     - 611 at most
     - r43
   * - lane 0 to lane 3
     - 6 each
     - [19:14], [25:20], [31:26], [37:32]
     - ``clk``
     - 1,270
     - r45

The physical checks of r46 read these databases and count 6,889 scan flops in the
top's 8 chains, 3,663 in the grid's 6 and 7,620 in each lane's 6. They do not split
the top's chains by clock. The 30 partition chains pass from their ``scan_in`` ports
through the five partitions to their ``scan_out`` ports. Chain 4 starts at
``u_sequencer/flag_events[15]``, whose ``shift`` hold from ``scan_in[4]`` is open
(see Port timing).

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
     - 1.91%
     - 1.92%
     - 2.5%
     - r46
   * - lane
     - 0.46%
     - 0.24%
     - 0.5%
     - r45
   * - grid partition
     - 0.24%
     - 0.23%
     - 0.5%
     - r43

The analysis takes 108 mW for the SRAMs at 12 bins (4.0 mW per 256x128, 2.5 mW per
256x64 and 2.0 mW per 128x64), which are planning values, and the logic power from
the workload run's activity.

Bump array and IR sources
-------------------------

The top's mesh is fed from an array of 60 bumps with 16 um pads on a 54 um pitch,
written by ``scripts/ir_bumps.py`` over the frozen outline. The bumps alternate
between VDD and VSS in both directions, and the bump at the lower left is VDD.

.. list-table::
   :header-rows: 1

   * - Bump centres
     - Positions (um)
   * - columns (x)
     - 32.32 to 302.32, 6 columns
   * - rows (y)
     - 35.112 to 521.112, 10 rows

Every bump centre lies midway between a VSS and a VDD M9 strap, so each pad covers
three whole straps of either net and feeds the three of its own. The sign-off of r46
takes the 720 feed points of each net under the pads as ideal sources. The worst drop
of each net is in ``u_grid``, 13.4 mV on VDD and 13.5 mV on VSS.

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
     - timing model, one corner each, the top's with the SDC's derates
     - ``write_timing_model`` on the final database and SPEF, once per corner, from the
       functional SDC without driving cells or source latency, and for the top also without
       output load or port delays. The top's tables are then moved by what the derates change
       at each port (``flow/lib/derated_arcs.tcl``).
   * - ``ltm_top_SS_min.lib``, ``ltm_top_TT_min.lib``, ``ltm_top_FF_min.lib``
     - the top's model for min analysis, with the earliest derated clock-to-output arrivals,
       read with ``read_liberty -min``
     - ``flow/lib/derated_arcs.tcl`` in the same run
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

In r46 each partition's folder holds its nine files, seven of them copies of the
files in ``build/LEVEL``, and the top's folder holds twelve, ten of them copies of the
files in ``build/ltm_top``.

The handed-over SDCs fix the port budgets' reference register, the one nearest the
mean arrival at SS. They read back in OpenSTA with the netlist and SPEF and give
the same worst setup and hold slack at SS as the project SDC in both modes (hand-off
check of r46). For the top these are:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
   * - ``func``
     - 20.62 ps
     - 26.26 ps
   * - ``shift``
     - 4,122.17 ps
     - -27.09 ps

The ``shift`` hold miss is on ``scan_in[4]`` into the first flop of chain 4, timed on
the partitions' views. The ``shift`` SDC counts its budgets from the mean arrival in
that mode, 455.5 ps for ``clk`` and 164.7 ps for ``pclk`` at SS in r46, against
533.9 ps for ``clk`` in the ``func`` mode. Read in OpenSTA with the ``shift`` SDC, 961
``clk`` clock pins carry an arrival into that mean, against 4,673 with the ``func``
SDC, because OpenSTA passes no clock through a clock gate whose test enable is held at
1. The top's sign-off reads +26.3 ps of hold in the ``shift`` mode at SS. Flat timing
of r46 misses on the same path by 8.4 ps.

The partitions' Liberty views are those of their sign-off (lane r45, grid r43), and
they have these faults:

* Their setup and hold arcs have no derates. The top's SDC derates their
  clock-to-output arcs only.
* Their minimum clock-to-output equals their maximum.
* The SDC's output load is counted twice, once in the arrival and again through the
  arc's load axis (about 10 ps at SS).
* Their inputs were characterized with ideal transitions, so the setup arcs miss the
  slew that the top's drivers give at the partition pins.

The top timed on these views is therefore optimistic against flat timing of all
levels, at the ports that reach into a lane or the grid. The block's own model now
carries the derates, a min library and outputs without the SDC's load, and it equals
the top timed on the partitions' views within 0.4 ps on every item that fails, so what
remains is the partitions' share. With every port 0 ps outside the clock edge at the
port, the hand-off check of r46 finds these worst differences:

.. list-table::
   :header-rows: 1

   * - Model figure
     - Optimistic by, SS
     - Optimistic by, FF
     - Port group
   * - input setup requirement, too small
     - 61.8 ps
     - 44.3 ps
     - scan inputs on ``clk``
   * - input setup requirement, too small
     - 50.4 ps
     - 33.9 ps
     - pixel inputs
   * - input hold requirement, too small
     - 26.7 ps
     - 16.5 ps
     - pixel inputs
   * - input hold requirement, too small
     - 20.6 ps
     - 12.3 ps
     - scan inputs on ``clk``
   * - minimum clock-to-output, too large
     - 38.0 ps
     - 19.1 ps
     - scan outputs on ``clk``
   * - minimum clock-to-output, too large
     - 37.4 ps
     - 21.5 ps
     - pixel outputs

On the APB ports and the ``pclk`` scan ports, where the partitions' views play no
part, the model is within 1.3 ps of flat timing, and the maximum clock-to-output of
every group is within 1.3 ps or pessimistic (r46). On r42 the model was optimistic on
every port group, by up to 122.4 ps. The chip must time the block flat from the
handed-over netlists and SPEFs, or add the figures above as margin at those ports.
``make handoff-check`` fails on these figures (78 checks passed and 12 failed on r46).
Every other check of the three folders passes, including the read-back of every file
and the hashes of the partitions' views against the top's sign-off record.

