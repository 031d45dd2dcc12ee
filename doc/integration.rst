=======================
Albizia-LTM integration
=======================

Albizia-LTM is handed over as one hard block, ``ltm_top``, with its own clock tree,
power grid and scan chains. It takes four pixel stripes on its west edge, sends four
tone mapped stripes from its east edge and is programmed over APB on its south edge.
The block is 351.162 x 562.140 um (197,402 um2). It holds four placements of the lane
partition ``ltm_lane`` (241.866 x 103.680 um), one grid partition ``ltm_grid``
(73.440 x 220.320 um) and 8 gain banks. These are the frozen outlines, as the hand-off
abstracts give them. Signals are routed on M1 to M7 over the whole block, and
M8 and M9 carry its power mesh.

The ports, the stream protocol, the registers and what each reset does are given in
the interface description. These notes cover what the chip needs around the block as
built in run r55 (``runs/r55_clean_make.rst``), whose layouts were built by one ``make
signoff`` from an empty build folder at 88c65cf and whose sign-off and own checks ran
at 509183f in that build. Every figure here is r55's.

Every level passes sign-off. The design is still not signed off, and there is no
release:

* Flat clock skew is over its 100 ps at SS and FF (see Insertion delay and skew).
  Flat setup, flat hold and flat insertion pass.
* The block's timing model is optimistic against flat timing at three port groups (see
  Hand-off), so the chip must time the block flat or add those figures as margin.
* Read back with the handed-over ``shift`` SDC in OpenSTA, the top misses hold at SS,
  where sign-off passes (see Hand-off).

Every figure with an SRAM in its path is an estimate, because the SRAMs have
typical-only views.

Pins
====

Positions are the pin centres along the edge from the block's origin, in um (y on
the west and east edges, x on the south edge). The table is written from
r55's ``build/ltm_top/final.odb`` by ``scripts/handoff_pins.py``. The pins are fixed in
the floorplan. No pin is on the north edge.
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

The supplies are 65 VDD and 65 VSS straps on M9 in the abstract, each 1.7 um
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
     - 489.3 ps
     - 301.1 ps
   * - ``pclk``
     - 233.9 ps
     - 146.8 ps

These figures come from the top's sign-off, which times the block with a BUFx4 driver
on each clock port and the partitions' views. The top's port registers lie within
12.1 ps of the mean on ``clk`` and 75.3 ps on ``pclk`` at SS (limits 47.05 and
250 ps). The handed-over ``func`` SDC counts the port budgets from the register nearest
the mean at SS, and the ``shift`` SDC from a mean of its own (see Hand-off). Flat
timing in the hand-off check, with an ideal edge at the port and no driver, gives a
mean arrival of 471.7 and 299.6 ps for ``clk`` and 213.6 and 138.6 ps for ``pclk``, at
SS and FF.

Insertion delay and skew
------------------------

The plan allows 595 ps of insertion delay and 100 ps of skew over the block, at SS
with derates. Flat timing (``scripts/flat_timing.sh`` in the ``func`` mode on the
sign-off parasitics, ``runs/excerpts/r55_flat_insertion.txt``) measures, by group of
sinks:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Latest, SS
     - Earliest, SS
     - Latest, FF
     - Earliest, FF
   * - ``u_lane0``, ``u_lane3``
     - 542.5 ps
     - 406.8 ps
     - 362.3 ps
     - 259.5 ps
   * - ``u_lane1``, ``u_lane2``
     - 562.4 ps
     - 424.3 ps
     - 368.3 ps
     - 264.9 ps
   * - ``u_grid``
     - 513.5 ps
     - 362.3 ps
     - 342.8 ps
     - 254.7 ps
   * - the top's own registers
     - 586.5 ps
     - 370.4 ps
     - 359.1 ps
     - 230.2 ps
   * - gain banks
     - 493.4 ps
     - 384.8 ps
     - 308.1 ps
     - 236.2 ps
   * - block
     - 586.5 ps
     - 362.3 ps
     - 368.3 ps
     - 230.2 ps

The insertion is within 595 ps, and the skew over the block is 224.3 ps at SS and
138.1 ps at FF, against 100 ps. At SS the latest sinks are the top's refill crossbar
registers (``u_refill/u_crossbar/g_slot[1]``) and the earliest are the grid's RAM clock
pins. At FF the earliest are the top's refill queue registers and the latest lane 1's
accumulator write registers. Insertion and skew in the ``shift`` mode are not measured.

Partition clock latency
-----------------------

Each partition's SDC sets a source latency of 225 ps on its ``clk`` pin in both
modes, the top of the 215 to 225 ps window that the plan gives the trunk. The plan
gives the tree inside a partition 250 to 290 ps. Flat timing measures:

.. list-table::
   :header-rows: 1

   * - Partition
     - Port to ``clk`` pin, SS
     - Port to ``clk`` pin, FF
     - Mean inside, from the ``clk`` pin, SS and FF
   * - ``u_lane0``
     - 145.7 to 168.4 ps
     - 98.7 to 113.0 ps
     - 319.6 ps, 201.5 ps
   * - ``u_lane1``
     - 163.4 to 188.2 ps
     - 104.4 to 119.3 ps
     - 319.6 ps, 201.5 ps
   * - ``u_lane2``
     - 162.9 to 187.7 ps
     - 104.1 to 118.9 ps
     - 319.6 ps, 201.5 ps
   * - ``u_lane3``
     - 145.4 to 168.2 ps
     - 98.8 to 113.3 ps
     - 319.6 ps, 201.5 ps
   * - ``u_grid``
     - 245.8 to 296.6 ps
     - 182.7 to 222.8 ps
     - 244.5 ps, 167.5 ps

The trunk figures are the earliest and latest arrival at the cells on each
partition's ``clk`` pin, with derates. The inner means are those that the partition
views record (``mean_insertion_ps`` beside each view), and the lane's is over the
plan's 290 ps. The lanes' pins see 145.4 to 188.2 ps at SS, below the 225 ps of
source latency that their SDCs assume, and the grid's pin sees up to 296.6 ps, above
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

In both modes each ``scan_in`` and ``scan_out`` port is timed against the clock of its
chain, so that ``shift`` hold is checked at both ends of every chain.

In the top's sign-off, on the partitions' views, every port budget is met at every
corner and in both modes (36 of 36 slack items). The worst setup there is +13.6 ps at
SS, inside the block, and the worst hold +5.8 ps at FF, and no pin exceeds the 320 ps
slew limit. Flat timing meets every pixel, APB and scan budget in both modes at SS
and FF.

Partition ports
---------------

The partition SDCs budget the ports that face another partition against the mean
clock arrival: 400 ps of input delay and 663 ps of output delay in the ``func`` mode
and 5 ns in the ``shift`` mode, with minimum delays of 0. The lane's
``refill_rsp_*``, ``cfg_*``, ``lane_index`` and ``rst_n`` inputs are held from -10 ps,
because the top's flops that drive them may be clocked before the lane's mean. The
lane's pixel ports face the top's ports and get 436 ps in and 542 ps out on
``pix_in_*`` and ``pix_in_ready``, and 578 ps out and 496 ps in on ``pix_out_*`` and
``pix_out_ready``.

Flat timing across the partition pins, from the hand-off check
(``runs/excerpts/r55_handoff_check.txt``), gives the worst slack of all instances with
28 and 8 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - lane evictions to grid (``acc_*``)
     - 43.2 ps
     - 306.2 ps
     - 360.4 ps
     - 159.8 ps
   * - grid ``acc?_ready`` to lanes
     - 97.4 ps
     - 343.9 ps
     - 411.4 ps
     - 227.3 ps
   * - lane refill requests
     - 153.0 ps
     - 204.6 ps
     - 449.3 ps
     - 112.4 ps
   * - lane refill responses
     - 333.7 ps
     - 96.3 ps
     - 581.8 ps
     - 47.3 ps
   * - lane configuration inputs
     - 144.7 ps
     - 82.7 ps
     - 458.8 ps
     - 39.1 ps
   * - lane status outputs
     - 502.5 ps
     - 142.0 ps
     - 644.2 ps
     - 93.5 ps
   * - grid gain bank inputs
     - 8.2 ps
     - 110.1 ps
     - 323.3 ps
     - 27.5 ps
   * - grid gain bank outputs
     - 272.0 ps
     - 56.7 ps
     - 500.2 ps
     - 50.4 ps
   * - grid configuration inputs
     - 348.3 ps
     - 135.9 ps
     - 553.8 ps
     - 64.9 ps
   * - grid status outputs
     - 415.0 ps
     - 296.8 ps
     - 572.6 ps
     - 204.1 ps

The grid's gain bank inputs carry the block's worst flat setup path, from the top's
reset synchronizer (``u_clk_reset/stage2``) into ``u_grid/u_filter/write_col[3]``.

Setup and hold of the whole block in flat timing on the sign-off netlists and
parasitics of every level (``runs/excerpts/r55_own_checks.txt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - 8.2 ps
     - 8.4 ps
   * - ``func``
     - FF
     - 179.7 ps
     - 3.2 ps
   * - ``shift``
     - SS
     - 3,989.4 ps
     - 8.4 ps
   * - ``shift``
     - FF
     - 4,364.5 ps
     - 3.2 ps

The hold at SS is from ``scan_in[2]`` into the status acknowledge synchronizer, and at
FF inside each lane, from ``u_prefilter/f2_first`` into ``u_rgb/taps[110]``, as in the
lane's own sign-off. No path has negative slack.

In the ``shift`` mode the flat check counts the port budgets from the mean of every
register, as in the ``func`` mode. With ``scan_en`` held at 1 on the port, OpenSTA
passes no clock through the kit's clock gates, so the check puts that constant on the
SE pins of the scan flops before the SDC counts its budgets. The D pins of scan flops,
which capture nothing while SE is 1, and the clock gates' SE pins are left aside and
counted.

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
   * - top
     - 5
     - [4:0]
     - ``clk``
     - 935 at most
   * - top
     - 3
     - [7:5]
     - ``pclk``
     - 741 at most
   * - grid partition
     - 6
     - [13:8]
     - ``clk``
     - 611 at most
   * - lane 0 to lane 3
     - 6 each
     - [19:14], [25:20], [31:26], [37:32]
     - ``clk``
     - 1,271 at most

The scan stages stitch 6,890 flops in the top's 8 chains, 4,673 of them on ``clk`` and
2,217 on ``pclk``, 3,663 in the grid's 6 and 7,621 in each lane's 6. The 30 partition
chains pass from their ``scan_in`` ports through the five partitions to their
``scan_out`` ports. The scan shift simulation of r55 shifts through every chain of every
level.

No chain mixes ``clk`` and ``pclk`` flops or ends on the first flop of a
synchronizer, and the ports of each chain are timed against its clock in both modes.
Chains are numbered by clock name, ``clk`` first. The SDCs take chains 5 to 7 as the
``pclk`` chains, as the top's scan report gives them, which holds while the
top's flops give ``pclk`` three of its eight chains. The ASAP7 scan flop has an inverting output, so a chain can invert its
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
   * - top
     - 1.918%
     - 1.927%
     - 2.5%
   * - lane
     - 0.256%
     - 0.205%
     - 0.5%
   * - grid partition
     - 0.242%
     - 0.230%
     - 0.5%

The lane's worst VDD point lies at a zone clock buffer (136.7, 51.3 um), and the top's
in ``u_grid``.

Each SRAM must count in the analysis with no less than the specification's power: 4.0 mW
per 256x128, 2.5 mW per 256x64 and 2.0 mW per 128x64, 108 mW for the 36 macros at 12
bins. The analysis takes each macro's Liberty power under the workload and adds the
configuration's ``power.macro_mw`` to it. Each macro's Liberty gives 1.345 pJ per clock
edge and 0.129 mW of leakage, so a macro whose clock runs in every cycle of the workload
counts 3.0 mW from its Liberty alone (see Power grid sizing in the plan). The line
buffers therefore get 1.0 mW more each, and the other macros, which count above their
figures, get none:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size
     - Specification
     - Added per instance
     - Instances
   * - ``fakeram_256x128`` (line buffers)
     - 256x128
     - 4.0 mW
     - 1.0 mW
     - 4 per lane, 16 in all
   * - ``fakeregfile_128x64`` (accumulator)
     - 128x64
     - 2.0 mW
     - none
     - 1 per lane, 4 in all
   * - ``fakeram_256x64`` (count and luma-sum grid)
     - 256x64
     - 2.5 mW
     - none
     - 8
   * - ``fakeram7_128x64`` (gain banks)
     - 128x64
     - 2.0 mW
     - none
     - 8

Only ``signoff/ltm_lane.toml`` sets ``power.macro_mw``, since sign-off takes no entry
of zero.

The top counts each partition instance with the power of that partition's own sign-off
run, its added power included. Each level's ``power/instances.tsv`` in its sign-off
folder gives every macro's power, so the 3.0 mW can be read there for each run.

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
three whole straps of either net and feeds the three of its own. The top's sign-off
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
     - timing model, one corner each, the top's with the SDC's derates, the partitions' with
       setup and hold arcs over the input transition and with their derates
     - ``write_timing_model`` on the final database and SPEF, once per corner, from the
       functional SDC without driving cells or source latency, and for the top also without
       output load or port delays. The top's tables are then moved by what the derates change
       at each port, and the partitions' setup and hold arcs by what the derates and each
       input transition change (``flow/lib/derated_arcs.tcl``).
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

Each partition's folder holds its nine files, seven of them copies of the files in
``build/LEVEL``, and the top's folder holds twelve, ten of them copies of the files in
``build/ltm_top``. The hand-off check of r55 (``runs/excerpts/r55_handoff_check.txt``)
reads every file back, and finds the partitions' views equal by hash to those that the
top's sign-off read.

The handed-over SDCs fix the port budgets' reference register, the one nearest the
mean arrival at SS. They read back in OpenSTA with the netlist and SPEF and give the
same worst setup and hold slack at SS as the project SDC in both modes. For the top
these are:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
   * - ``func``
     - 13.57 ps
     - 20.76 ps
   * - ``shift``
     - 4,063.06 ps
     - -45.57 ps

The ``shift`` SDC counts its budgets from the mean arrival in that mode, 419.4 ps for
``clk`` and 166.0 ps for ``pclk`` at SS, against 489.3 ps for ``clk`` in the ``func``
mode. Read in OpenSTA with the ``shift`` SDC, only the registers outside the clock
gates carry an arrival into that mean, because OpenSTA passes no clock through a clock
gate whose test enable is held at 1. That gives the hold miss above. The top's
sign-off times the gated registers and passes ``shift`` hold. To time the ``shift``
mode in OpenSTA, put the ``scan_en`` constant on the SE pins of the scan flops that the
port reaches instead of the port, before the budgets are counted, as the project's flat
check does (``scripts/flat_timing.tcl``). Flat timing done that way meets ``shift``
hold by 8.4 ps at SS.

The partitions' Liberty views, written from their final databases, have setup and hold
arcs that are tables over the transition at the pin, from an ideal edge to 320 ps, and
carry the partitions' derates (``flow/lib/derated_arcs.tcl``), so the top reads what a
slow net in front of a partition input costs inside it. The views keep these faults:

* Their clock pin was characterized with an ideal transition.
* Their minimum clock-to-output equals their maximum. The top's flow reads a second
  library per corner with the earliest arcs (``read_liberty -min``). Sign-off and the
  hand-off take the first alone.
* The SDC's output load is counted twice, once in the arrival and again through the
  arc's load axis (about 10 ps at SS).

The hand-off check compares the block's model with flat timing of all levels at every
port group, with every port 0 ps outside the clock edge at the port. The block's own
model carries the derates, a min library and outputs without the SDC's load. Its worst
differences, where it is optimistic, are:

.. list-table::
   :header-rows: 1

   * - Model figure
     - Optimistic by, SS
     - Optimistic by, FF
     - Port group
   * - minimum clock-to-output, too large
     - 27.1 ps
     - 11.2 ps
     - scan outputs on ``clk``
   * - minimum clock-to-output, too large
     - 22.5 ps
     - 13.0 ps
     - pixel outputs
   * - input setup requirement, too small
     - 5.4 ps
     - 2.8 ps
     - scan inputs on ``clk``

The top timed on the partitions' views is itself optimistic by 36.7 ps and 33.7 ps on
the two minimum clock-to-output rows at SS, so these differences are the partitions'
share. Every other figure of every group is within 2.8 ps of flat timing or
pessimistic, and on the APB ports and the ``pclk`` scan ports, where the partitions'
views play no part, within 1.5 ps. The chip must time the block flat from the
handed-over netlists and SPEFs, or add the figures above as margin at those ports.
``make handoff-check`` fails on the five items above (78 passed, 5 failed). Every other
check of the three folders passes.
