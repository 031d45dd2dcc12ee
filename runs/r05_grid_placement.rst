===========================
r05 and r06: grid placement
===========================

Both runs are global placement of ``ltm_grid`` at 12 bins (8 macros), 73.44 x 220.86 um, with the two macro
columns on the west and east edges and their pins facing a 40 um logic zone.

r05 started from the RTL as first written and missed by 128.5 ps (TNS -9,838 ps), on the blur's window add
into the macro write register and on the accumulate's forwarding select:

::

  Startpoint: u_blur/stage_read[2]$_DFF_P_
  Endpoint: u_memory/write_data[23]$_SDFFE_PP0P_

Synthesis buffers each 60-bit select as a chain of BUFx2 cells, about 330 ps, so the fixes take selects
out of the adder paths:

- Each blur line reads its first word twice and its last word again, so the reads replicate the edges and
  the edge select is gone. A registered partial sum (older word plus twice the newer) leaves one add.
- The accumulate computes both sums, read word plus increment and last write plus increment, and selects
  after the adders.
- Every output port has a flop of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst register to register (ps)
     - Update cycles at 12 bins
   * - r05
     - -128.5
     - -9,838
     - -128.5
     - 15,757
   * - r06
     - -41.6
     - -5,253
     - met
     - 17,226

The update takes 1,469 cycles more for the extra reads, well inside 32,768. In r06 the failing endpoints
are the ``gain_wr_*``, ``gain_rd_*`` and ``acc*_ready`` ports against their 663 ps output budget. r05 ran
on an earlier version of the flow in a copy of the project, so its figures are not comparable to the
letter. Overflow was 0 in r06.
