======================================
r07 and r08: setup repair at placement
======================================

The placement stage ran ``repair_design`` only. We added ``repair_timing -setup`` after it, before
legalization, mainly for the top, where no net between two hardened blocks was buffered (r09). The lane and
grid partition were rerun with it, and with the reset registered at each partition's pin (r12).

.. list-table::
   :header-rows: 1

   * - Level
     - Before (run)
     - WNS / TNS before (ps)
     - After (run)
     - WNS / TNS after (ps)
   * - ltm_lane
     - r04
     - -24.8 / -44
     - r07
     - +3.6 / 0
   * - ltm_grid
     - r06
     - -41.6 / -5,253
     - r08
     - -4.0 / -4

The grid's last endpoint is ``scan_out[0]``, driven by a curve register 4.0 ps late against the 663 ps
output budget of a partition port. The lane's worst endpoints are the status ports (+3.6 ps). Overflow
stays 0 at both levels. Not run: clock tree, hold, routing.

.. image:: pictures/ltm_grid_place.png
