=====================================================
r36: buffering moves in the ECO's setup repair, grid
=====================================================

The grid's r33 sign-off had one open item: setup at SS, -18.0 ps on 7 of its 224 output endpoints
(u_filter/write_gains_n[27] to gain_wr_data[27]). Slew passed at every corner.

Cause
=====

The path is short in cells and long in wire. The register, an SDFHx1, drives four loads from its QN
pin (12.8 fF, 131.6 ps), one of them a chain of two BUFx2 wire buffers that the ECO's slew repair put
on the way to the output buffer::

    u_filter/write_gains_n[27]$_DFFE_PP_/QN  (SDFHx1)   4 loads, 12.8 fF, 166.3 ps slew, 131.6 ps
    wire2675/Y, wire2674/Y                   (BUFx2)    56.1 ps, 43.0 ps
    output616/Y                              (BUFx6f)   32.9 ps
    gain_wr_data[27]                                    -17.5 ps (flow), -18.0 ps (sign-off)

The ECO's setup repair could only swap thresholds and size cells up. Every cell on the path was SLVT
already, and sizing alone left it at -14.2 ps (r33d). The path needs its register's other loads split
off, or its wire buffers replaced.

Change
======

``flow/lib/eco.tcl``: the setup repair's move sequence is ``unbuffer, vt_swap, sizeup, buffer, split``
(was ``vt_swap, sizeup``). Every net is routed again once anything changes, so buffering costs no
extra route. Nothing else changed: the run starts from r29's routed database, as r33 did.

Run
===

Flow at 6 threads, first in a scratch tree and then again in the project's build, with the same
figures both times.

.. list-table::
   :header-rows: 1

   * - Step
     - r33c
     - r36
   * - round 1 setup repair (flow's view before the re-route)
     - 7 threshold swaps, -0.2 ps left
     - 11 buffers, +10.7 ps
   * - after round 1's re-route
     - -17.7 ps
     - -17.2 ps, gain_wr_data[45]
   * - round 2 setup repair
     - 4 threshold swaps, -17.7 ps left
     - 18 buffers and 1 size, +10.4 ps
   * - final, flow (SS setup / hold)
     - -17.5 / +8.7 ps
     - +2.0 / +8.7 ps, gain_wr_data[24]
   * - final, slew and capacitance misses (flow)
     - none
     - none

The first round's re-route again took about 27 ps from the outputs that it had just repaired: the
repair times its new buffers' nets with the wire load model (EST-0027), and the routes come out
longer. The second round's repair, on the first round's extracted wires, is what closes them.

Sign-off
========

``signoff run -j 6 --record signoff/ltm_grid.toml`` on the final database (verdict lines in
``runs/excerpts/r36_ltm_grid_signoff.txt``, figures in ``runs/signoff.csv``): **SIGNOFF PASS ltm_grid**,
28 checks passed, none open. Setup +1.26 ps at SS, hold +8.7 ps, no slew or capacitance miss at any
corner, 16,348 endpoints timed. The paths through the grid's RAMs are estimates, since the RAM views
are typical only.

The setup margin is thin: 1.26 ps on the output budget of 663 ps. The row of ``signoff/pending`` for
the grid's slack is removed.

The grid's timing views changed with it, so the top was built again on them (r37).
