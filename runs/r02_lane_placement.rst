==========================
r02 to r04: lane placement
==========================

All three runs are ``make ltm_lane-place`` at 12 bins on the floorplan of ``flow/ltm_lane/floorplan.tcl``
(245.27 x 98.82 um, 52.7% at the floorplan, line buffers as two back-to-back pairs, six scan chains of at
most 1,254 flops).

r02: the RTL as first written
=============================

::

  Startpoint: u_apply/u_lerp_blend/result[10]$_DFF_P_
  Endpoint: u_apply/b11_product[55]$_DFF_P_
                            -247.3   slack (VIOLATED)

156 endpoints failed. The apply stage multiplied each 12-bit channel by the 16-bit gain and added the
rounding in one cycle, about 30 gate levels. The lerps (bins, x, y, blend, curve) had the same shape, at
-177 to -85 ps, and the prefilter's half-word select fanned out through a deep buffer tree (-47 ps).

r03: pipelined arithmetic
=========================

- The apply multiply is reduced to a carry-save pair in one stage and added, rounded and saturated in the
  next (one more stage, latency W + 20).
- Every lerp reduces both weight products and the rounding half to carry-save form in its first stage, so
  its second stage is one add.
- The prefilter select is a registered one-hot, and the eviction port register is clock-gated by the FIFO pop,
  so ``acc_ready`` drives one gate enable instead of 53 loads.

Every register-to-register path then had at least +110 ps. The 35 failing endpoints were output ports whose
flops lay 100 to 200 um from their pins, and scan outputs of chains that ended far from their pins.

r04: pins under their registers
===============================

The eviction pins moved to 0.40 to 0.55 of the south edge, under the splat registers, the status pins to 0.29
to 0.36, under the input controller, and each chain's scan pins under its own strip of flops.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Cells (synthesis)
   * - r02
     - -247.3
     - -10,722
     - 156
     - 46,168
   * - r03
     - -92.6
     - -841
     - 35
     - 46,915
   * - r04
     - -24.8
     - -44
     - 2
     - 46,915

The two paths left in r04 end at ``scan_out[4]`` and ``scan_out[5]`` (-24.8 and -19.7 ps), inside the
-47 ps allowed at this stage. Overflow of the short global route was 0 in all three runs. Not run: clock
tree, hold, detailed routing.

.. image:: pictures/ltm_lane_place.png
