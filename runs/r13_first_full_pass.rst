=========================================
r13 to r20: first pass to GDS and sign-off
=========================================

The flow was taken past global placement for the first time: clock tree (``flow/lib/cts.tcl`` with
each level's ``clock.tcl``), global route (``grt.tcl``), fill and detailed route (``route.tcl``),
extraction and the final database (``final.tcl``), GDS (``scripts/stream_gds.sh``) and the partitions'
views from their routed databases. Every level was then run through ``signoff run`` in full. The runs
below are the ones that decided something, failures first.

Lane clock tree, RAM clocks on a trunk net (r13)
================================================

The RAMs' clock pins are taken off before the tree and hung on the register tree after it. The first
script took any net with a non-clock-buffer load for a leaf, and the tree's own delay buffers counted as
loads, so a line buffer hung on a first-level net::

  192.1   25.0   22.8  292.5 ^ clkbuf_1_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
         929.9  413.1  705.6 ^ u_prefilter/g_line[1].u_line/u_macro/clk (fakeram_256x128)
                     -277.6   slack (VIOLATED)
  [INFO RSZ-0032] Inserted 10598 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

A leaf is now a net with a load that is not a buffer or inverter, and each RAM gets a BUFx12f of its own
beside its clock pin, fed from the net above the nearest leaf. Worst hold before repair went from -277.6
to -90.8 ps, and hold repair finished with 8,621 buffers.

Grid detailed route, RAM pins off the tracks (r14)
==================================================

Detailed routing stopped on pins of every RAM::

  [ERROR DRT-0255] Maze Route cannot find path of net u_memory/macro_data\[463\] in worker of routeBox ( 15960 23940 ) ( 19950 27930 ).

The fakeram pins are 24 nm squares at a 48 nm pitch on M4, and a RAM placed at y = 120.42 um put them
halfway between the M4 tracks. ``place_block`` now moves every block by less than half a pitch so that
its first M4 pin is centred on an M4 track and its first M5 pin on an M5 track. The same holds the
partitions' pins on the top's tracks, lanes 2 and 3 mirrored included.

Lane global route and its repair (r15)
======================================

With the placer's layer adjustment of 0.25 the lane's global route ended with 488 overflow (338 on M2),
scattered in the prefilter. At 0.15 it ended with 25 to 28, all in the gcells at the line buffers' pin
edges, which the RAMs half cover (capacity 0 in the report). That overflow is let through to the
detailed router, which finished the lane with no violation. The repair on global routes that followed
(``repair_design`` and ``repair_timing`` between ``global_route -start_incremental`` and
``-end_incremental``) rerouted each new buffer's nets through those gcells and was stopped after an
hour. The stage now only reports, and the repairs after the tree, on placement parasitics, are the last.

Top clock tree (r18)
====================

With the partitions' clk pins among its sinks the tree builder left the parasitics in a state that every
later command refused::

  [ERROR EST-0104] inconsistent parasitics state

Insertion delay balancing on its own (without ``-no_insertion_delay``) did the same, and so did an
``insert_buffer`` right after a pin was connected in odb. The builder now makes only the top's own
trees, and ``flow/ltm_top/clock.tcl`` builds the trunk to the partitions and the banks' clock buffers in
odb, estimates, adds repeaters (``repair_clock_nets``), and then delays the early partition pins and the
top's own branch with BUFx4 cells until every partition pin is within 10 ps of the latest and the
top's registers arrive no earlier than the partitions' mean register arrival (pin arrival plus the
insertion that each view records).

Reading the top's SDC again after the tree stopped on ``scan_in[5] already has an input delay with a
reference pin``: the scan ports were given a clk budget and then a pclk one. Each port is now named once.

A trunk root at the middle of the five pins gave 304 to 312 ps at the partition pins at SS, over the 225
ps allowed, because the clk pin and the lanes are on the west side. The root now stands beside the pin.

Results
=======

Figures are the flow's own reports on extracted parasitics (SS and FF loaded together) and the sign-off
runs. The RAM views are typical only, so every figure with a RAM in its path is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router markers
     - Sign-off
   * - r16
     - ltm_grid
     - -5.5 flow, -0.95 sign-off
     - +3.4 flow
     - 34 after 20 iterations
     - SIGNOFF OPEN, see below
   * - r17
     - ltm_lane
     - -113.4 flow
     - -125.6 flow
     - 0
     - see below
   * - r19
     - ltm_top
     - -39.5 flow
     - -25.9 flow
     - 0
     - SIGNOFF FAIL (names)
   * - r20
     - ltm_top
     - -39.5 flow, -43.3 sign-off
     - -23.8 flow and sign-off
     - 0 (20 DRC markers in the GDS)
     - SIGNOFF FAIL as recorded, see below

The grid (r16) misses on five items only: the 34 router markers, all at the crowded south-edge pins and
one RAM pin, the one short they make in lvs, IR drop (0.76% on VDD against 0.5%, at the RAM clock
buffers), setup at SS by 0.95 ps on two endpoints, and the slew limit on 19 pins. Everything else,
equivalence, gate-level simulation, coverage, mutants, crossings, clocks and DRC of the GDS included,
passes.

The lane (r17) routed clean, but its timing fell from +6.7 / +3.5 ps after the tree to -113.4 / -125.6
ps once routed, with no repair on the routes. The hold miss sits on the prefilter's gated tree, whose
leaf net ``clkbuf_2_0_0_u_prefilter/clk_step`` carries 64 fF and adds 147 ps of wire delay on its way
around a line buffer. The setup miss runs from ``u_apply/advance`` through wires that the global route
lengthened (a 40 fF net at 197 ps slew). An ECO round on the routed database is the next step.

The first routed top (r19) gave some of its hand-made clock buffers the names of their own nets
(``clk_bank_0`` as both), so the written netlist declared a name twice and every check that reads it with
Yosys stopped::

  ERROR: Cannot add cell `\clk_bank_0' because a signal with the same name was already created

The nets now carry a ``_net`` suffix, and r20 is the same flow rebuilt from the tree. It routed with no
marker, and sign-off ends OPEN on timing (setup -43.3 ps into u_lane3's pixel input, hold -23.8 ps from
the grid's gain writes into the refill registers), the shift-mode bound on presetn to apb_pready,
slew on the APB read data, port skew, IR drop (8.5%, fed at its 16 M9 pins with no bump map), the
grid's short, and the partitions' open runs. Its structure and crossing entries were rewritten with the
final netlist's register names, and the unused APB bits listed. The recorded run read the pending rows
of the state before routing, so it ends SIGNOFF FAIL on rows that no longer matched. With the rows and
entries mended, a run of structure, crossings, equiv, macros, grid, routing, antenna, power, corners,
parasitics and levels alone passes every check but levels, which stays open on the partitions' runs.

Flat timing over the three levels (``scripts/own_checks_phys.sh``) on r19 read setup -60.9 ps and hold
-217.8 ps at SS, -142.8 ps at FF, insertion 852.6 ps and skew 543.4 ps at SS. On r20 it reads setup
-113.4 ps (the lane's own path), hold -83.7 ps at SS and -125.6 ps at FF, insertion 854.0 ps and skew
439.7 ps at SS, and 563.3 and 279.7 ps at FF. Hold buffers are 5.80% of the block's cell area and SLVT
cells 0%. The script's floorplan step fails on the top, whose chains ``check_floorplan.py`` loses after
their last flop; the scan shift simulation passes all eight on the same netlist. The top's own
branch is balanced to the mean of all five partitions, and the grid's registers arrive about 73 ps
before the lanes', so the grid's writes into the top's refill registers miss hold. Delaying the grid's
pin to the lanes' register arrival is the next step on the clock (r19 figures; on r20 the lane's own hold
misses dominate).

Not run: an ECO round on any level, and the IR analysis with the top's bump map.
