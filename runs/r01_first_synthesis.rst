==================================
r01: first synthesis and bin count
==================================

Each level was synthesized with ``flow/lib/synth.tcl`` (LVT, SS Liberty, flops on DFFHQNx1, delay-mapped
ABC script) at ``LUMA_BINS`` of 12, 16 and 20. The counts are in ``runs/first_synthesis.csv``.

.. list-table::
   :header-rows: 1

   * - Bins
     - ltm_lane
     - ltm_grid
     - ltm_top
     - In all (4 lanes)
   * - 12
     - 46,168
     - 19,648
     - 37,235
     - 241,555
   * - 16
     - 49,683
     - 19,937
     - 39,762
     - 258,431
   * - 20
     - 52,737
     - 21,045
     - 44,558
     - 276,551

Every level comes out above its plan (22,000, 18,000 and 12,000, 118,000 in all) at every bin count,
so 12 bins comes nearest at each level and in all, and we set ``LUMA_BINS`` to 12. The grid partition then
holds 8 fakeram_256x64 macros, and the block 36 macros.

The excess comes mostly from registers that the plan itself asks for and from the kit:

- Every ASAP7 scan flop has only an inverted output, so most of the 7,522 lane flops and 6,752 top flops
  carry an inverter (5,343 and 8,809 inverters).
- The lane holds 8 vertex columns of gains, its own 64-point curve and a 24-entry eviction FIFO in flops.
- The top holds both curves twice, once on the pclk side and once in the clk-side active copy, which is
  4,096 flops.
- The delay-mapped ABC script adds about 13% cells over the default one, which turned the grid's 36-bit
  accumulate back into a ripple chain 568 ps too slow.

The top's count without buffers and ties is 34,621, inside 1.5 times its cell setting of 24,000. Sizes at
16 bins are the first synthesis of the RTL as first written; the 12-bin figures above are the basis of the
floorplans in r02 onwards.
