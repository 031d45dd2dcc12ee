===================================================================
r51: ``make signoff`` from a clean checkout at one commit, d617eb4
===================================================================

r50 (``r50_clean_make.rst``) gave the partitions' verdicts on the mended RTL, but its clone was moved
on twice during the run and its top's flow ended in its ECO when the machine was replaced. r51 runs the
same command once, from a fresh clone of d617eb4 with an empty build folder and the lock folder beside
it, with nothing moved during the run. Its flow, constraints and RTL are c823764's, and 14b90c9 after
it changes records and documents only.

``make -j4 signoff PHYSICAL_THREADS=2 THREADS_ltm_lane=9 THREADS_ltm_grid=5 THREADS_ltm_top=13
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3 SIGNOFF_JOBS_ltm_top=10``, started at 08:09.

Times
=====

.. list-table::
   :header-rows: 1

   * - Level
     - Stages (wall clock)
   * - ``ltm_grid``
     - floorplan 08:09, detailed route 08:15 to 08:35, ECO rounds to 09:16 (the third ran no repair), GDS and views 09:18; sign-off to about 09:40
   * - ``ltm_lane``
     - floorplan 08:11, detailed route 08:21 to 08:51, three ECO rounds of 26, 22 and 26 minutes, GDS and views 10:10; sign-off from 10:10
   * - ``ltm_top``
     - floorplan 10:10, clock tree 10:30, global route 10:35, detailed route to 11:02, five ECO rounds of 63, 35, 29, 28 and 25 minutes, final stage 14:07, GDS and views 14:09; sign-off from 14:10

Partitions
==========

Both partitions gave r50's figures at every stage, as the same RTL, flow and thread counts should: the
grid's ECO rounds began at -7.1 / +3.8 and -15.9 / +3.5 ps and its final stage ended at +0.1 / +3.1 ps;
the lane's rounds began at -2.7 / -2.0, +7.6 / +3.7 and +21.6 / +4.4 ps, left 4, 28 and 34 pins over
the slew limit, and its final stage ended at +16.5 / +4.0 ps. Sign-off (``runs/excerpts/r51_ltm_grid_signoff.txt``,
``r51_ltm_lane_signoff.txt``) gives r50's verdicts and fail lines word for word, and ``--record`` left
``runs/signoff.csv`` unchanged:

- ``ltm_grid``: SIGNOFF PASS, 28 checks.
- ``ltm_lane``: SIGNOFF FAIL, 26 checks pass, ``electrical`` (3 pins at SS, 31 at FF, worst
  ``u_splat/entry[590]$_DFF_P_/SE`` 335.0 ps) and ``ir`` (VDD 0.567%, 3.97 mV at
  ``u_splat/u_accumulator/clkram_51164``) fail.

Lane IR drop
============

The lane's drop is local. In ``ir/VDD.voltage.csv`` of its sign-off, the two worst cells are the
accumulator's RAM clock buffers ``clkram_41163`` and ``clkram_51164`` (BUFx12f, 21.1 uW each in
``power/instances.tsv``), which ``flow/lib/cts.tcl`` places 2 um outside the macro at its two clock
pins. Both stand at x = 114.264 um on the rail at y = 66.96 um, at the row end beside the macro's halo.
The nearest M5 strap with a via stack to the rails is 1.6 um west (x = 112.66 um); the next, at 115.36
um, lies over the halo, where there are no rails. Away from that spot (3 um or more) the worst VDD point
is 1.78 mV (0.255%), again a pair of abutting clock buffers (``clkbuf_2_*_0_clkzone_6_net1151_regs`` at
136.67, 51.30 um). The strap pitch is therefore not what misses: a RAM clock buffer placed on a strap's
via column, or the two buffers on different rails, would take the worst point to about 0.26%. The flow
was not changed in this run.

Top
===

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - ``5_cts``
     - -7.6
     - +2.9
     - as r50
   * - ``6_grt``
     - -23.0
     - +8.5
     - no overflow, as r50
   * - ECO round 1, before repair
     - -17.8
     - -3.3
     - left 20 slew pins, hold +3.5 ps with scan free
   * - ECO round 2, before repair
     - +4.3
     - +3.5
     - left 13 slew pins, hold -8.8 ps
   * - ECO round 3, before repair
     - +0.3
     - -8.8
     - left 3 slew pins, hold -4.2 ps
   * - ECO round 4, before repair
     - +13.0
     - -4.2
     - left 4 slew pins, hold +5.8 ps
   * - ECO round 5, before repair
     - +2.1
     - +5.8
     -
   * - final stage
     - +6.5
     - +7.1
     - utilization 64.1%, no clock net over 85 ps at its registers

The top's sign-off (``signoff run -j 10 --record``, ``runs/excerpts/r51_ltm_top_signoff.txt``) ran
from 14:10 to 15:04 (DRC 28 minutes of it) and ends **SIGNOFF FAIL ltm_top**: 27 checks pass, and
``electrical`` and ``levels`` fail. ``levels`` fails because the lane's sign-off fails.

``electrical`` finds 7 pins over the 320 ps slew limit in ``func`` and 3 in ``shift``, at every corner
(``timing/func/SS/max_slew.rpt``)::

    u_apb/_06264_/B          0.320000    0.452717   -0.132717 (VIOLATED)
    u_apb/_07594_/B          0.320000    0.452683   -0.132683 (VIOLATED)
    u_lane0/lane_index[0]    0.320000    0.346929   -0.026929 (VIOLATED)
    u_lane0/lane_index[1]    0.320000    0.346892   -0.026892 (VIOLATED)
    u_lane3/lane_index[1]    0.320000    0.345999   -0.025999 (VIOLATED)
    u_lane3/lane_index[0]    0.320000    0.345983   -0.025983 (VIOLATED)
    wire3475/A               0.320000    0.326136   -0.006136 (VIOLATED)

The first two are the loads in ``u_apb`` of ``net9``, the output of ``input9`` (BUFx6f), the input
buffer of ``apb_psel``. The ECO's fifth and last round began with 4 pins over the limit.

Setup (+6.5 ps) and hold (+7.1 ps) pass in both modes at SS, TT and FF, with the scan ports of chains
5 to 7 on ``pclk``, and so do clock slew, IR drop (1.92% on VDD and 1.93% on VSS in
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, every macro at no less than its specified power),
routing, DRC, LVS, the bench (16 of 16), gate-level simulation, equivalence, crossings and mutants.
``--record`` wrote the top's figures into ``runs/signoff.csv`` (power 195.68 mW against r49's 179.25).

Before and after
================

.. list-table::
   :header-rows: 1

   * - Level
     - r49 (RTL before the mends)
     - r51
   * - ``ltm_grid``
     - SIGNOFF PASS, IR 0.24% at Liberty power
     - SIGNOFF PASS, IR 0.24%, every RAM above its specified power
   * - ``ltm_lane``
     - SIGNOFF PASS, IR 0.46% at 3.0 mW per line buffer
     - **SIGNOFF FAIL**, IR 0.567% at 4.0 mW, 34 slew pins
   * - ``ltm_top``
     - SIGNOFF FAIL on 2 slew pins and clock slew at TT, ``pclk`` chain ports timed on ``clk``
     - **SIGNOFF FAIL** on 7 slew pins and ``levels``; clock slew passes, ``pclk`` chain ports timed on ``pclk`` with hold

The make's own checks then ran on r51's build (``runs/excerpts/r51_own_checks.txt``), and ``make``
ended with status 1 on them. Refill latency, four-state reset, scan shift through every chain of every
level, the hold-buffer and SLVT shares and the floorplan checks of all three levels pass. Flat timing
fails: setup -20.8 ps at SS (TNS -341.2 ps; r49 -30.7 ps), hold passes (+5.6 ps at SS, +4.0 ps at FF;
r49 -8.8 ps at SS), and insertion and skew are 648.4 and 289.9 ps at SS and 395.8 and 163.0 ps at FF,
against 595 and 100 ps. The paths of the setup miss were not read. The hand-off check was not run.
