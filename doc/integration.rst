=======================
Albizia-LTM integration
=======================

Albizia-LTM is handed over as one hard block, ``ltm_top``, with its own clock tree,
power grid and scan chains. It takes four pixel stripes on its west edge, sends four
tone mapped stripes from its east edge and is programmed over APB on its south edge.
The block is 351.162 x 562.140 um (197,402 um2, r42), its frozen outline. It holds
four placements of the lane partition ``ltm_lane`` (241.866 x 103.680 um, its frozen
outline, r41), one grid partition ``ltm_grid``
(73.440 x 220.320 um, r36) and 8 gain banks. Signals are routed on M1 to M7 over the
whole block, and M8 and M9 carry its power mesh.

The ports, the stream protocol, the registers and what each reset does are given in
the interface description. These notes cover what the chip needs around the block.
Both partitions are signed off: the lane in r45 (SIGNOFF PASS, its r43 database with
the final stage's port trim) and the grid in r43 (SIGNOFF PASS). The top is not signed
off: its r45 sign-off, on those two partitions' final views, is open on slew (6 pins
at SS, worst ``scan_out[35]``'s port buffer at 381.2 ps) and on hold, -1.0 ps at FF on
one scan hop inside the refill crossbar (``runs/r45_port_trim_and_top.rst``). There is
no release. The project's own flat timing, insertion and skew were measured again on
the r45 databases (``runs/excerpts/r45_own_checks_phys.txt``): flat setup -25.9 ps at
SS, insertion 689.5 ps and skew 324.0 ps at SS. The hand-off views and their check
were last made on r42, built on the lane's r41 and the grid's r36. A figure that no
current run gives again is marked with the older run it comes from. Every figure
with an SRAM in its path is an estimate, because the SRAMs have typical-only views.

Pins
====

Positions are the pin centres along the edge from the block's origin, in um (y on
the west and east edges, x on the south edge). The table is written from
``build/ltm_top/final.odb`` by ``scripts/handoff_pins.py`` (r42). No pin is on the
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

In r42 the supplies are 65 VDD and 65 VSS straps on M9, each 1.7 um wide and running
the full height of the block (y 0.261 to 561.879 um). Each net's straps are 5.4 um
apart, centred from x = 1.27 um (VSS) and x = 3.97 um (VDD), as in the handed-over
LEF. The bumps sit between them (see Power).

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
     - 527.3 ps
     - 323.2 ps
   * - ``pclk``
     - 240.7 ps
     - 153.6 ps

These figures come from the top's sign-off of r42, which times the block with a
BUFx4 driver on each clock port and the partitions' r41 and r36 views. The
handed-over ``func`` SDC gives the SS figures in a comment and counts the port
budgets from the register nearest them. Flat timing in the hand-off check of r42,
with an ideal edge at the port and no driver, gives a mean arrival of 492.2 and
313.9 ps for ``clk`` and 220.3 and 145.3 ps for ``pclk``, at SS and FF.

Insertion delay and skew
------------------------

The plan allows 595 ps of insertion delay and 100 ps of skew over the block, at SS
with derates. Flat timing of r45 with the lane's r45 and the grid's r43 netlists and
parasitics (``scripts/flat_timing.sh``, in the ``func`` mode,
``runs/excerpts/r45_own_checks_phys.txt``) measures more; the r42 figures are beside:

.. list-table::
   :header-rows: 1

   * - Corner
     - Latest sink
     - Earliest sink
     - Skew
     - r42: latest, earliest, skew
   * - SS
     - 689.5 ps
     - 365.5 ps
     - 324.0 ps
     - 689.0, 378.6, 310.3 ps
   * - FF
     - 432.1 ps
     - 246.3 ps
     - 185.8 ps
     - 434.6, 247.3, 187.3 ps

Which sinks are latest and earliest, and the groups below, were read on r42 and not
again on r45.

At SS the latest sinks are in the top's curve point registers (``u_config``, behind
clock gates that arrive late, see the top's port skew below) and at FF in the
crossbar's reader 4 (``u_refill/u_crossbar/g_reader[4]``). The earliest sinks are
the grid's RAM clock pins at SS and the top's refill queue of lane 0 at FF
(``u_refill/g_lane[0].u_queue``). By group at SS, the lanes' registers arrive at 591.0
to 612.8 ps, the grid's at 512.2 ps latest, the top's own at 407.2 to 689.0 ps and
the gain banks at 428.4 to 515.1 ps.

The insertion and skew in the ``shift`` mode are not yet measured.

Partition clock latency
-----------------------

Each partition's SDC sets a source latency of 225 ps on its ``clk`` pin in both
modes, the top of the 215 to 225 ps window that the plan gives the trunk. The plan
gives the tree inside a partition 250 to 290 ps. Flat timing of r42 measures:

.. list-table::
   :header-rows: 1

   * - Partition
     - Port to ``clk`` pin, SS
     - Port to ``clk`` pin, FF
     - Mean inside, from the ``clk`` pin, SS and FF
   * - ``u_lane0``
     - 152.6 to 176.2 ps
     - 104.2 to 119.2 ps
     - 333.9 ps, 211.9 ps (r41)
   * - ``u_lane1``
     - 170.6 to 196.3 ps
     - 110.0 to 125.5 ps
     - 333.9 ps, 211.9 ps (r41)
   * - ``u_lane2``
     - 170.5 to 196.1 ps
     - 109.9 to 125.4 ps
     - 333.9 ps, 211.9 ps (r41)
   * - ``u_lane3``
     - 151.0 to 174.5 ps
     - 103.0 to 117.9 ps
     - 333.9 ps, 211.9 ps (r41)
   * - ``u_grid``
     - 262.8 to 315.1 ps
     - 195.9 to 236.9 ps
     - 232.6 ps, 163.1 ps (r36)

The trunk figures are the earliest and latest arrival at the cells on each
partition's ``clk`` pin, with derates. The inner means are those that the partition
views record (``mean_insertion_ps`` beside each view): the lane's is over the plan's
290 ps. In flat timing the lanes' pins see 151.0 to 196.3 ps at SS, below the 225 ps
of source latency that their SDCs assume; the trunk's figure in the top's own tree
stage, on placement estimates, is 220.3 to 222.3 ps (r42).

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

In the top's r42 sign-off, on the partitions' views, every port budget is met at
every corner and in both modes (36 of 36 slack items). Flat timing of r42 in the
``func`` mode at SS misses on one path only, inside the block (below), so the pixel
and APB budgets hold for the block as a whole there; in the ``shift`` mode at SS,
``scan_in[4]`` misses hold by 15.7 ps into a late curve point register.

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

Flat timing across the partition pins, from the hand-off check on r42 with the
lane's r41 and the grid's r36, gives the worst slack of all instances with 28 and
8 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - lane evictions to grid (``acc_*``)
     - 41.3 ps
     - 358.6 ps
     - 362.5 ps
     - 200.7 ps
   * - grid ``acc?_ready`` to lanes
     - 144.2 ps
     - 385.5 ps
     - 427.3 ps
     - 253.4 ps
   * - lane refill requests
     - 162.6 ps
     - 177.4 ps
     - 449.0 ps
     - 110.2 ps
   * - lane refill responses
     - 303.3 ps
     - 98.5 ps
     - 558.4 ps
     - 49.3 ps
   * - lane configuration inputs
     - 167.5 ps
     - 134.6 ps
     - 459.9 ps
     - 54.8 ps
   * - lane status outputs
     - 397.4 ps
     - 172.2 ps
     - 588.2 ps
     - 104.7 ps
   * - grid gain bank inputs
     - -9.3 ps
     - 217.0 ps
     - 322.2 ps
     - 98.8 ps
   * - grid gain bank outputs
     - 282.8 ps
     - 21.5 ps
     - 510.4 ps
     - 29.1 ps
   * - grid configuration inputs
     - 226.2 ps
     - 255.8 ps
     - 488.8 ps
     - 116.9 ps
   * - grid status outputs
     - 452.7 ps
     - 269.0 ps
     - 564.8 ps
     - 201.3 ps

The setup miss on the grid's gain bank inputs is on the path from the top's reset
synchronizer (``u_clk_reset/stage2``) to ``u_grid/u_filter/write_col[3]``, the block's
worst flat setup path.

Setup and hold of the whole block in flat timing of r45, with the lane's r45 and the
grid's r43 netlists and parasitics (``runs/excerpts/r45_own_checks_phys.txt``; r42's in
``runs/excerpts/r42_own_checks_phys.txt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - -25.9 ps (r42: -9.3)
     - 5.4 ps (r42: 1.4)
   * - ``func``
     - FF
     - 159.8 ps
     - -1.0 ps (r42: 3.7)
   * - ``shift``
     - SS
     - 3,990.2 ps
     - -9.6 ps (r42: -15.7)
   * - ``shift``
     - FF
     - 4,319.7 ps
     - -1.9 ps (r42: -1.2)

In r45 the worst flat setup paths at SS are the top's reset synchronizer into the
grid's filter (-25.9 and -11.1 ps) and lane 0's accumulator valid into the grid's
ingress (-6.8 ps); the hold miss at FF in ``func`` is the refill crossbar's scan hop
that the top's sign-off also reports (-1.0 ps).

The worst setup path at SS runs from the top's reset synchronizer
(``u_clk_reset/stage2``) to ``u_grid/u_filter/write_col[3]``. The worst hold path in
the ``shift`` mode at SS runs from ``scan_in[4]`` to the first flop of chain 4,
``u_config/g_point[34].u_entry/stored[20]``, one of the late curve point registers, and
at FF from ``apb_pwdata[22]`` into ``u_apb``'s geometry registers. The flat sessions of the ``shift`` mode also report 11 problems in ``check_setup``, the
first on ``u_apb/register_rst_delay_n``.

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
     - 935 at most
     - r42
   * - top
     - 3
     - [7:5]
     - ``pclk``
     - 935 at most
     - r42
   * - grid partition
     - 6
     - [13:8]
     - ``clk``
     - 611 at most
     - r36
   * - lane 0 to lane 3
     - 6 each
     - [19:14], [25:20], [31:26], [37:32]
     - ``clk``
     - 1,270
     - r41

The physical checks of r42 give the scan flops and the longest chain of each level:
6,889 flops in the top's 8 chains (longest 935), 3,663 in the grid's 6 (longest 611)
and 7,620 in each lane's 6 (longest 1,270). They do not give the top's chains by clock. The top's chains 3 and 4 start and
end on ``u_config``'s gated curve point registers, which arrive late (see the top's
port skew).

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
     - r42
   * - lane
     - 0.46%
     - 0.24%
     - 0.5%
     - r41
   * - grid partition
     - 0.24%
     - 0.23%
     - 0.5%
     - r36

The analysis takes 108 mW for the SRAMs at 12 bins (4.0 mW per 256x128, 2.5 mW per
256x64 and 2.0 mW per 128x64), which are planning values, and the logic power from
the workload run's activity.

Bump array and IR sources
-------------------------

The top's mesh is fed from an array of 60 bumps with 16 um pads on a 54 um pitch,
written by ``scripts/ir_bumps.py``. The bumps alternate between VDD and VSS in both
directions, and the bump at the lower left is VDD.

.. list-table::
   :header-rows: 1

   * - Bump centres
     - Positions (um)
   * - columns (x)
     - 32.32 to 302.32, 6 columns
   * - rows (y)
     - 35.112 to 521.112, 10 rows

Every bump centre lies midway between a VSS and a VDD M9 strap, so each pad covers
three whole straps of either net and feeds the three of its own. The sign-off of r42
takes the feed points of each net under the pads as ideal sources and finds a static
drop of 1.91% (13.4 mV in ``u_grid``) on VDD and 1.92% (13.5 mV in ``u_grid``) on
VSS.

``scripts/ir_bumps.py`` lays the array out over the frozen outline (351.162 x
562.140 um), which is the block's outline since r40.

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
check on r42, with the lane's r41 and the grid's r36). The top's folder of r42 holds
the nine files above, and seven of them are copies of the files in
``build/ltm_top``.

The top's timing model is optimistic against flat timing of all levels, on every
port group at SS and FF. With every port 0 ps outside the clock edge at the port, the
hand-off check on r42 finds the worst differences below:

.. list-table::
   :header-rows: 1

   * - Model figure
     - Optimistic by, SS
     - Optimistic by, FF
     - Worst port group
   * - input setup requirement, too small
     - 96.9 ps
     - 71.1 ps
     - scan inputs on ``clk``
   * - input hold requirement, too small
     - 40.9 ps
     - 26.1 ps
     - scan inputs on ``clk``
   * - maximum clock-to-output, too small
     - 40.2 ps
     - 29.2 ps
     - scan outputs on ``clk``
   * - minimum clock-to-output, too large
     - 122.4 ps
     - 68.9 ps
     - APB outputs

Part of it comes from the partitions' views (up to 72.0 ps of setup requirement at
SS, on the scan inputs on ``clk``). The rest also shows on the APB ports and the
``pclk`` scan ports, where the views play no part. The chip must time the block flat
from the handed-over netlists and SPEFs, or add these figures as margin, until the
model is corrected. ``make handoff-check`` fails on it (72 checks passed, 32 failed
on r42, ``runs/excerpts/r42_handoff_check.txt``).
