=======================
Albizia-LTM integration
=======================

Albizia-LTM is handed over as one hard block with its own clock tree, power grid and
scan chains. It takes four pixel stripes from the scaler on its west edge, sends
four tone mapped stripes to the panel pipeline from its east edge, and is programmed
over APB on its south edge. The block is about 300 x 480 um and routes signals on M1
to M7. M8 and M9 carry its power mesh.

The port list, the stream protocol, the registers and the reset behaviour are in the
interface description. These notes cover what the chip needs around the block.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Notes
   * - ``clk``
     - 1.0625 GHz (941 ps)
     - 100 MHz
     - enters on the west edge at the spine
   * - ``pclk``
     - 200 MHz (5 ns)
     - 100 MHz
     - asynchronous to ``clk``, enters on the south edge

``pclk`` must never run faster than a quarter of ``clk``. The commit handshake
depends on it to keep the configuration copy atomic through an APB reset. Any slower
``pclk`` is allowed.

The clock tree is built inside the block. From the ``clk`` port to any flop or
macro clock pin the insertion delay is at most 595 ps at SS with derates, and the
skew over the block at most 100 ps. The scaler and the panel pipeline build their
trees to the same 595 ps, so the port budgets below hold without extra margin and
the chip ``clk`` tree should reach the block port with the same arrival as those
neighbours.

Resets
======

``rst_n`` and ``presetn`` are active low and may be asserted and released
asynchronously and in either order. Each is synchronized inside the block, and each
domain starts on its own.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 64 ``clk`` cycles, and at least 3 ``pclk`` cycles
   * - ``presetn``
     - 8 ``pclk`` cycles

Both clocks must run while their resets are asserted, because all flops have a
synchronous reset. After ``rst_n`` the block clears its memories and raises
``pix_in_ready`` within 1,000 ``clk`` cycles, with the default configuration and
unity gain. Firmware needs no access before video starts. ``presetn`` alone leaves
video running.

Port timing
===========

Port budgets are given against the mean clock arrival at the block's port registers
in the functional mode, at SS. Pixel inputs are registered at the pin and each
pixel output, ``pix_in_ready`` included, leaves a flop.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - pixel inputs (``pix_in_valid``, ``pix_in_data``, ``pix_in_sof``,
       ``pix_in_eol``, ``pix_out_ready``)
     - 376 ps
     -
   * - pixel outputs (``pix_in_ready``, ``pix_out_valid``, ``pix_out_data``,
       ``pix_out_sof``, ``pix_out_eol``)
     -
     - 518 ps
   * - ``apb_*``
     - 2.5 ns (50% of ``pclk``)
     - 2.5 ns (50% of ``pclk``)
   * - ``scan_in``, ``scan_out`` in functional mode (chains 5 to 7 on ``pclk``
       at 2.5 ns)
     - 250 ps
     - 250 ps
   * - all ports in scan shift
     - 5 ns (50% of 10 ns)
     - 5 ns (50% of 10 ns)

The block is timed with a BUFx4 driver on each input and 10 fF on each output.
Minimum input and output delays are 0. ``rst_n`` and ``presetn`` are asynchronous and
carry no budget. ``scan_en`` and ``test_mode`` are static in each mode.

Scan and modes
==============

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

All flops are scan flops. There are 38 chains of at most 1,500 flops each on
``scan_in[37:0]`` and ``scan_out[37:0]``: [7:0] in the top, [13:8] in the grid
partition and six for each lane from bit 14 upward. No chain mixes ``clk`` and
``pclk``. The ASAP7 scan flop has only an inverting output, so a chain can invert
its data, and the pattern generator must take the chain list's polarity into
account. Chains 0 to 4 of the top hold ``clk`` flops and chains 5 to 7 ``pclk`` flops.
In ``test_mode`` the reset synchronizers and the partitions' reset registers are
bypassed and the reset pins act directly. Hold ``rst_n`` and ``presetn`` high while shifting.

Power
=====

The block has one supply (VDD) and ground (VSS). Its M8 and M9 mesh is fed from the
chip's bumps through stacked vias, along the mesh straps under each bump. Static IR
drop is limited to 3% on each rail, of which the top level of the block takes 2.5% and
each partition 0.5%. The drop of the chip grid up to the bumps must be counted outside these
figures.

The SRAMs draw 108 mW in the analysis at 12 bins (4.0 mW per 256x128, 2.5 mW per 256x64 and
2.0 mW per 128x64). Logic power is taken from the workload run's activity.

Layout
======

* Pixel inputs are on the west edge, pixel outputs on the east edge, and APB,
  ``pclk``, ``presetn`` and scan on the south edge. ``clk`` and ``rst_n`` enter on
  the west edge at the height of the spine.
* The block occupies M1 to M7 over its whole area. M8 and M9 hold the power mesh,
  which the chip grid connects to.

Hand-off views
==============

The Makefile builds these views from a clean checkout with the installed tools.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the block with its partitions merged
   * - LEF
     - abstract with pins, blockages on M1 to M7 and the M8 and M9 power pins
   * - Liberty
     - one timing model per corner (SS and FF), each written in its own session
   * - netlist
     - the final Verilog netlist of each level
   * - SPEF
     - extracted parasitics of each level and corner
   * - SDC
     - the ``func`` and ``shift`` constraints of each level

Estimates and open points
=========================

The following figures still rest on estimates and will change with the first full
layout:

* The macros have typical-only timing views, so they are timed with a 10% derate and
  all paths through them are estimates.
* The SRAM power figures above are planning values, not measured ones.
* Sizes, the outline and the lane height come from planning figures until the first
  synthesis and placement fix them at RTL freeze.
* Insertion delay, skew and hold come from budgets until flat timing of the routed
  levels measures them.
* The block is not signed off yet.
