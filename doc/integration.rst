=======================
Albizia-LTM integration
=======================

Albizia-LTM is handed over as one hard block, ``ltm_top``, with its own clock tree,
power grid and scan chains. It takes four pixel stripes on its west edge, sends four
tone mapped stripes from its east edge and is programmed over APB on its south edge.
The block is 351.162 x 562.140 um (197,402 um2). It holds four placements of the lane
partition ``ltm_lane`` (241.866 x 103.680 um), one grid partition ``ltm_grid``
(73.440 x 220.320 um) and 8 gain banks. These are the frozen outlines, as the hand-off
abstracts of r47 give them. Signals are routed on M1 to M7 over the whole block, and
M8 and M9 carry its power mesh.

The ports, the stream protocol, the registers and what each reset does are given in
the interface description. These notes cover what the chip needs around the block as
built in run r53 (``runs/r53_clean_make.rst``), one ``make signoff`` from a fresh
clone of 62415b6 with an empty build folder. Its partitions are byte for byte those
of r52. Other figures come from earlier runs, each named with its run. Commits 0c284bb
and ce69fb4 changed the lane's input budgets (``pix_out_ready`` 496 ps, ``pix_in_*``
436 ps), the top's clock tree and the lane's RAM clock buffers after r53; no run of
record of the whole block on that layout is in the repository yet (r55's partitions pass
sign-off, its top had not ended), so these notes stay r53's.

The design is not signed off, and there is no release. In r53 the grid passes
sign-off, the lane fails it on IR drop alone, and the top fails ``slack``:

* The lane's static IR drop on VDD is 0.564% against its 0.5%, with each line buffer
  at the specification's 4.0 mW (see Power).
* The top misses setup by 21.1 ps at SS on the port path from ``pix_out_ready[3]``
  into ``u_lane3``. No pin of any level is over the 320 ps slew limit. The top's hold
  (+7.9 ps at FF) and IR drop (1.92%) pass.
* Flat timing of r53, on the flow's parasitics, misses setup by 11.1 ps at SS (TNS
  -305.1 ps) on the same port path, and its insertion and skew are 644.7 and 285.7 ps
  at SS against 595 and 100 ps. Flat hold passes (+5.0 ps at SS, +4.7 ps at FF).
* The partitions' views still take their clock pin with an ideal transition, and the
  hand-off check has not run on the current views (see Hand-off).
* Read back with the handed-over ``shift`` SDC in OpenSTA, the top missed hold by
  27.51 ps at SS on ``scan_in[4]`` in r47 (see Hand-off).

Every figure with an SRAM in its path is an estimate, because the SRAMs have
typical-only views.

Pins
====

Positions are the pin centres along the edge from the block's origin, in um (y on
the west and east edges, x on the south edge). The table is written from
the r47 ``build/ltm_top/final.odb`` by ``scripts/handoff_pins.py``, and it is the same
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
     - 533.9 ps (r46)
     - 328.4 ps (r46)
   * - ``pclk``
     - 238.6 ps (r46)
     - 151.8 ps (r46)

These figures come from the top's sign-off of r46 (r47's was stopped before its
report), which times the block with a BUFx4 driver on each clock port and the
partitions' views. The top's port registers lay within 20.8 ps of the mean on ``clk``
and 85.0 ps on ``pclk`` at SS in r46 (limits 47.05 and 250 ps). The handed-over ``func`` SDC counts the port
budgets from the register nearest the mean at SS (526.1 ps for ``clk``), and the
``shift`` SDC from a mean of its own (see Hand-off). Flat timing in the hand-off check
of r47, with an ideal edge at the port and no driver, gives a mean arrival of 489.1 and
311.7 ps for ``clk`` and 218.0 and 143.5 ps for ``pclk``, at SS and FF.

Insertion delay and skew
------------------------

The plan allows 595 ps of insertion delay and 100 ps of skew over the block, at SS
with derates. Flat timing of r47 (``scripts/flat_timing.sh`` in the ``func`` mode,
``runs/excerpts/r47_own_checks_phys.txt``) measures more. By group of sinks:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Latest, SS
     - Earliest, SS
     - Latest, FF
     - Earliest, FF
   * - ``u_lane0``, ``u_lane3``
     - 583.8 ps
     - 419.4 ps
     - 378.6 ps
     - 268.7 ps
   * - ``u_lane1``, ``u_lane2``
     - 603.1 ps
     - 436.8 ps
     - 384.2 ps
     - 273.9 ps
   * - ``u_grid``
     - 512.1 ps
     - 361.0 ps
     - 341.2 ps
     - 253.3 ps
   * - the top's own registers
     - 691.4 ps
     - 404.4 ps
     - 432.5 ps
     - 245.6 ps
   * - gain banks
     - 519.9 ps
     - 426.2 ps
     - 324.8 ps
     - 263.2 ps
   * - block
     - 691.4 ps
     - 361.0 ps
     - 432.5 ps
     - 245.6 ps

The skew over the block is 330.4 ps at SS and 186.9 ps at FF (r46: insertion 696.0
and 440.7 ps, skew 325.1 and 190.2 ps). At SS the latest sinks are the top's curve
point registers (``u_config/g_point[35]``, behind a clock gate), and the earliest are
the grid's RAM clock pins; at FF the earliest sinks are the top's own. Insertion and
skew in the ``shift`` mode are not measured.

Partition clock latency
-----------------------

Each partition's SDC sets a source latency of 225 ps on its ``clk`` pin in both
modes, the top of the 215 to 225 ps window that the plan gives the trunk. The plan
gives the tree inside a partition 250 to 290 ps. Flat timing of r47 measures:

.. list-table::
   :header-rows: 1

   * - Partition
     - Port to ``clk`` pin, SS
     - Port to ``clk`` pin, FF
     - Mean inside, from the ``clk`` pin, SS and FF
   * - ``u_lane0``
     - 149.3 to 172.6 ps
     - 101.8 to 116.5 ps
     - 333.4 ps, 211.7 ps (r45)
   * - ``u_lane1``
     - 166.3 to 191.6 ps
     - 107.0 to 122.2 ps
     - 333.4 ps, 211.7 ps (r45)
   * - ``u_lane2``
     - 166.5 to 191.8 ps
     - 107.2 to 122.4 ps
     - 333.4 ps, 211.7 ps (r45)
   * - ``u_lane3``
     - 148.9 to 172.2 ps
     - 101.9 to 116.8 ps
     - 333.4 ps, 211.7 ps (r45)
   * - ``u_grid``
     - 244.6 to 295.3 ps
     - 181.3 to 221.2 ps
     - 244.5 ps, 167.5 ps (r47)

The trunk figures are the earliest and latest arrival at the cells on each
partition's ``clk`` pin, with derates. The inner means are those that the partition
views record (``mean_insertion_ps`` beside each view), and the lane's is over the
plan's 290 ps. The lanes' pins see 148.9 to 191.8 ps at SS, below the 225 ps of
source latency that their SDCs assume, and the grid's pin sees up to 295.3 ps, above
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
chain, so that ``shift`` hold is checked at both ends of every chain. The top's r51
sign-off times the six ports of chains 5 to 7 on ``pclk`` and passes setup and hold in
both modes at SS, TT and FF; the flat timing and hand-off figures of r46 and r47 in these
notes time those ports against ``clk`` with hold cut between the clocks.

In the top's r46 sign-off, on the partitions' views, every port budget is met at every
corner and in both modes (36 of 36 slack items). The worst setup there is +20.6 ps at
SS, the worst hold +4.0 ps at FF (an estimate, into a gain bank), and no pin exceeds
the 320 ps slew limit; r47's flow ends at +28.6 ps and +2.5 ps. Flat timing of r47 meets every pixel, APB and scan budget in
both modes at SS and FF, and misses only inside the block (below).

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

Flat timing across the partition pins, from the hand-off check of r47, gives the
worst slack of all instances with 28 and 8 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - lane evictions to grid (``acc_*``)
     - 0.3 ps
     - 350.5 ps
     - 356.8 ps
     - 200.6 ps
   * - grid ``acc?_ready`` to lanes
     - 86.2 ps
     - 321.4 ps
     - 402.0 ps
     - 214.0 ps
   * - lane refill requests
     - 156.5 ps
     - 164.8 ps
     - 449.0 ps
     - 110.7 ps
   * - lane refill responses
     - 318.8 ps
     - 103.5 ps
     - 574.2 ps
     - 57.5 ps
   * - lane configuration inputs
     - 164.0 ps
     - 135.5 ps
     - 458.8 ps
     - 47.5 ps
   * - lane status outputs
     - 377.3 ps
     - 116.4 ps
     - 581.0 ps
     - 84.6 ps
   * - grid gain bank inputs
     - 14.4 ps
     - 255.8 ps
     - 348.6 ps
     - 112.1 ps
   * - grid gain bank outputs
     - 295.4 ps
     - -16.5 ps
     - 518.7 ps
     - 9.5 ps
   * - grid configuration inputs
     - 262.4 ps
     - 186.8 ps
     - 510.0 ps
     - 92.1 ps
   * - grid status outputs
     - 466.5 ps
     - 274.4 ps
     - 580.7 ps
     - 199.4 ps

The hold miss on the grid's gain bank outputs is the block's worst flat hold, from
``u_grid/u_filter/write_gains_n`` into the top's ``u_refill/u_write_data``, at SS in
both modes. The grid's rebuild (r47) made these outputs about 20 ps faster, and the
top's ECO, which timed the grid's single clock-to-output arc (its latest), saw no
miss. Lane 0's evictions into the grid's ingress are the block's worst flat setup
path. The gain bank inputs, among them ``gain_wr_ready`` from the top's reset
synchronizer, which missed by 26.6 ps in r46, now have 14.4 ps.

Setup and hold of the whole block in flat timing of r47, with the lane's r45 and the
grid's and top's r47 netlists and parasitics (``runs/excerpts/r47_own_checks_phys.txt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - 0.3 ps (r46: -26.6)
     - -16.5 ps (r46: 3.0)
   * - ``func``
     - FF
     - 158.3 ps
     - 2.5 ps (r46: 4.0)
   * - ``shift``
     - SS
     - 3,990.5 ps
     - -16.5 ps (r46: -9.7)
   * - ``shift``
     - FF
     - 4,319.9 ps
     - 2.5 ps (r46: -2.6)

The hold miss at SS is the same in both modes, on the grid's gain write outputs (above);
its total is -182.4 ps. The ``func`` hold at FF is 2.5 ps, from the crossbar's bank
address into gain bank 1, and is an estimate.

In the ``shift`` mode the flat check now counts the port budgets from the mean of every
register, as in the ``func`` mode (commit 87cc445). With ``scan_en`` held at 1 on the
port, OpenSTA passes no clock through the kit's clock gates; the check therefore puts
that constant on the SE pins of the scan flops before the SDC counts its budgets. Until
r46 it did so only afterwards, and the budgets counted from the ungated registers: the
``shift`` hold misses of r46 at ``apb_pwdata[22]`` (-9.7 ps), ``scan_in[4]`` (-8.4 ps)
and ``pix_in_sof[1]`` and ``[2]`` came from that, and on the r46 databases the mended
check reads +3.0 ps at SS and +4.0 ps at FF. The 11 ``check_setup`` problems of r46
were D pins of scan flops that capture nothing while SE is 1; the check now leaves them
aside and counts them, as it does the clock gates' SE pins.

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
     - 935 at most
     - r50
   * - top
     - 3
     - [7:5]
     - ``pclk``
     - 741 at most
     - r50
   * - grid partition
     - 6
     - [13:8]
     - ``clk``
     - 611 at most
     - r50
   * - lane 0 to lane 3
     - 6 each
     - [19:14], [25:20], [31:26], [37:32]
     - ``clk``
     - 1,271 at most
     - r50

The scan stages of r50 (``reports/scan_chains.rpt`` of each level) stitch 6,890 flops
in the top's 8 chains, 4,673 of them on ``clk`` and 2,217 on ``pclk``, 3,663 in the
grid's 6 and 7,621 in each lane's 6. The 30 partition chains pass from their
``scan_in`` ports through the five partitions to their ``scan_out`` ports.

No chain mixes ``clk`` and ``pclk`` flops or ends on the first flop of a
synchronizer, and the ports of each chain are timed against its clock in both modes.
Chains are numbered by clock name, ``clk`` first. The SDCs take chains 5 to 7 as the
``pclk`` chains, as the top's scan report of r50 gives them, which holds while the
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
     - Run
   * - top
     - 1.92%
     - 1.93%
     - 2.5%
     - r52
   * - lane
     - **0.564%**
     - 0.251%
     - 0.5%
     - r52
   * - grid partition
     - 0.242%
     - 0.230%
     - 0.5%
     - r52

The lane's worst VDD point lies at the accumulator macro's RAM clock buffer
(``u_splat/u_accumulator/clkram_51164``, at 114.3, 67.0 um).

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
three whole straps of either net and feeds the three of its own. The sign-off of r46
takes the 720 feed points of each net under the pads as ideal sources. The worst drop
of each net is in ``u_grid``, 13.4 mV on VDD and 13.5 mV on VSS (r46).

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

In r47 each partition's folder holds its nine files, seven of them copies of the
files in ``build/LEVEL``, and the top's folder holds twelve, ten of them copies of the
files in ``build/ltm_top``.

The handed-over SDCs fix the port budgets' reference register, the one nearest the
mean arrival at SS. They read back in OpenSTA with the netlist and SPEF and give
the same worst setup and hold slack at SS as the project SDC in both modes (hand-off
check of r47). For the top these are:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
   * - ``func``
     - 28.63 ps
     - 14.48 ps
   * - ``shift``
     - 4,105.51 ps
     - -27.51 ps

The ``shift`` hold miss is on ``scan_in[4]`` into the first flop of chain 4, timed on
the partitions' views. The ``shift`` SDC counts its budgets from the mean arrival in
that mode, 448.5 ps for ``clk`` and 164.3 ps for ``pclk`` at SS in r47, against
526.1 ps for ``clk`` in the ``func`` mode. Read in OpenSTA with the ``shift`` SDC, only
the registers outside the clock gates carry an arrival into that mean (961 of the
4,673 ``clk`` clock pins in r46), because OpenSTA passes no clock through a clock gate
whose test enable is held at 1. The top's sign-off times the gated registers and
passes ``shift`` hold. To time the ``shift`` mode in OpenSTA, put the ``scan_en``
constant on the SE pins of the scan flops that the port reaches instead of the port,
before the budgets are counted, as the project's flat check does
(``scripts/flat_timing.tcl``); flat timing done that way meets hold on this path.

Since 62415b6 the partitions' Liberty views, written from their final databases, have
setup and hold arcs that are tables over the transition at the pin, from an ideal edge to
320 ps, and carry the partitions' derates (``flow/lib/derated_arcs.tcl``), so the top
reads what a slow net in front of a partition input costs inside it. Read with these
views, r52's top missed setup at SS by 35.2 ps on the path that flat timing of r52
missed by 40.6 ps, where r52's views had read +23.1 ps on it
(``runs/excerpts/r52_top_on_mended_views.txt``). The views keep these faults:

* Their clock pin was characterized with an ideal transition.
* Their minimum clock-to-output equals their maximum. The top's flow reads a second
  library per corner with the earliest arcs (``read_liberty -min``); sign-off and the
  hand-off take the first alone.
* The SDC's output load is counted twice, once in the arrival and again through the
  arc's load axis (about 10 ps at SS).

The hand-off check compares the block's model with flat timing of all levels at every
port group, with every port 0 ps outside the clock edge at the port. It was last run
on r47, whose partition views had scalar, underated setup and hold arcs, and it has
not been run on views with the tables. The block's own model carries the derates, a
min library and outputs without the SDC's load, and on r47 it equalled the top timed
on the partitions' views within 0.4 ps on every item that failed, so these worst
differences of r47 are the partitions' share:

.. list-table::
   :header-rows: 1

   * - Model figure
     - Optimistic by, SS
     - Optimistic by, FF
     - Port group
   * - input setup requirement, too small
     - 61.2 ps
     - 43.1 ps
     - scan inputs on ``clk``
   * - input setup requirement, too small
     - 50.5 ps
     - 34.0 ps
     - pixel inputs
   * - input hold requirement, too small
     - 26.7 ps
     - 16.5 ps
     - pixel inputs
   * - input hold requirement, too small
     - 20.8 ps
     - 12.4 ps
     - scan inputs on ``clk``
   * - minimum clock-to-output, too large
     - 36.6 ps
     - 18.5 ps
     - scan outputs on ``clk``
   * - minimum clock-to-output, too large
     - 37.4 ps
     - 21.5 ps
     - pixel outputs

On the APB ports and the ``pclk`` scan ports, where the partitions' views play no
part, the model is within 1.4 ps of flat timing, and the maximum clock-to-output of
every group is within 1.4 ps or pessimistic (r47). On r42 the model was optimistic on
every port group, by up to 122.4 ps. Until the check has run on the current views, the
chip must time the block flat from the handed-over netlists and SPEFs, or add the
figures above as margin at those ports.
``make handoff-check`` fails on these figures (12 failed on r47, as on r46; the three items that compare the partitions' views with the top's sign-off record
failed too, since the top's r47 sign-off never wrote it).
Every other check of the three folders passes, including the read-back of every file
and the hashes of the partitions' views against the top's sign-off record.

