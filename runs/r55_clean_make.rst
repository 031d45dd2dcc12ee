=================================================================================
r55: one make signoff from an empty build at 88c65cf
=================================================================================

r55 is one ``make -j4 signoff`` in a fresh clone of 88c65cf with an empty ``build/`` and the lock
compared::

    make -j4 signoff PHYSICAL_THREADS=2 THREADS_ltm_lane=9 THREADS_ltm_grid=5 THREADS_ltm_top=13 \
      SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3 SIGNOFF_JOBS_ltm_top=10

88c65cf holds the layout of ce69fb4 (the lane's ``pix_out_ready`` budget of 496 ps and ``pix_in_*``
budget of 436 ps, the top's clock tree for its latest own registers, the lane's RAM clock buffers under
the VDD straps, ECO rounds on capacitance misses) and the make's new verdicts: the flat check's failures
by item, the listed misses of ``signoff/pending`` and the summary at the end of ``make signoff``. The
later commits change documents and records only. The run began at 16:38 and was not over when this
record was last written; what it had reached is below.

Partitions
==========

.. list-table::
   :header-rows: 1

   * - Level
     - Flow
     - Sign-off
   * - ``ltm_grid``
     - final stage 18:22; setup +0.1 ps; every figure that sign-off recorded equals r53's
     - **SIGNOFF PASS**, 28 checks: setup +0.075 ps, hold +3.1 ps at FF, IR drop 0.242%, power 30.52 mW,
       cell area 3,293.3 um2 (``runs/excerpts/r55_ltm_grid_signoff.txt``)
   * - ``ltm_lane``
     - placement +0.6 ps; global route -0.1 ps; ECO round 1 began at -14.8 ps (TNS -189.8 ps) and left 3
       slew pins and no capacitance pin, round 2 began at -5.5 ps and left none, rounds 3 to 5 ended at
       once; final stage +8.2 ps setup, +3.2 ps hold
     - **SIGNOFF PASS**, 28 checks, in 3,946 s: setup +8.2 ps at SS, hold +3.2 ps at FF; IR drop 0.256% on
       VDD (at a zone clock buffer, 136.674, 51.3 um) and 0.205% on VSS; ``electrical`` 13 of 13, worst
       slew ``u_prefilter/wire774/A`` 300 ps at SS, worst capacitance ``u_curve/_5161_/Y`` 15.32 fF at FF;
       clock slew 59.8 ps; power 34.38 mW; cell area 7,605.0 um2 (``runs/excerpts/r55_ltm_lane_signoff.txt``)

The lane's IR drop falls from 0.564% (r53) to 0.256%: its worst point is no longer the accumulator's RAM
clock buffer, which now stands under a VDD strap. The lane's ECO repeats the development lane of r54
round for round (the same slacks at the start of rounds 1 and 2).

Top
===

The top's flow began at 19:05 on the partitions' final views: floorplan 19:11, placement 19:28 (-20.4 ps),
clock tree 19:47, global route 19:56 (-58.0 ps, read against a reference register chosen before
parasitics, see r54), detailed route 20:43. ECO round 1 began at +0.7 ps setup and -4.3 ps hold
on the extracted routes and ran until 22:05 (82 minutes); it left 9 slew pins, no capacitance pin, no
clock net over 85 ps and a hold miss of -41.4 ps. Round 2 began at +11.3 ps setup and -41.4 ps hold
and ended at about 23:05 with 10 slew pins, no capacitance pin and -0.7 ps hold. Round 3 began at
+21.2 ps setup and -0.7 ps hold and left no slew or capacitance pin and +5.8 ps hold; round 4 ended at
once. The final stage ended at 00:03 with +13.6 ps setup and +5.8 ps hold on the flow's parasitics.
The top's sign-off and the make's own checks were still to run when this record was last written.

Flat timing on the flow's parasitics
====================================

``scripts/flat_timing.sh`` on r55's flow outputs (``build/{level}/final.v`` and ``final.spef``, label
``flowcopy``, func at SS and FF), beside the make, ended FLAT TIMING OPEN, exit 0
(``runs/excerpts/r55_flat_flowcopy.txt``): setup +8.2 ps at SS and +179.7 ps at FF, hold +8.4 ps at SS
and +3.2 ps at FF, all PASS; insertion 586.5 ps at SS (limit 595 ps) and 368.3 ps at FF, both met; skew
224.3 ps at SS and 138.1 ps at FF against 100 ps, the two listed misses, OPEN.
